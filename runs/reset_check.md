# Reset crossing check

`tools/reset_check.py` reads the Yosys JSON netlist that `make synth` writes. It finds every reset synchronizer output (reset_sync and reset_sync_req, by the source attribute of their flops), takes the leaves of the cone on their asynchronous inputs as each reset's asynchronous sources, and traces each reset forward through logic and through the flops that it clears asynchronously (LSR to Q), the path of the fault where link A's out_count made rd_empty. An endpoint is safe when a reset whose asynchronous sources include all of the source's clears it, asynchronously, synchronously or as a clear folded into LUTs (ternary evaluation). One-bit synchronizer inputs are listed as crossings. A multi-bit synchronizer that takes a reset's pointer jump is accepted only when the far side's reset_sync_req, requested by that reset's own domain, clears both stages and every flop between the synchronizer and any logic outside that reset. Anything else is a violation, and so is a netlist that cannot be read, holds no reset synchronizer or holds a cell kind the tool does not know.

| Netlist | Violations (endpoint bits) | Contained bus bits | Time |
|---|---|---|---|
| release 1.4 (fe24e6c, `make synth`) | 3,547 in 74 groups, 3,196 distinct bits | - | 4 s |
| working tree with the far-side resets only (sync-asserted crossing sides) | 688: 212 Gray pointer bits taken by the far side's synchronizer, 476 handshake status words | - | 5 s |
| the same with the contained-bus rule | 162, all bus captures reaching a block RAM enable or the released count's decode through logic | 50 | 4 s |
| b06539b (flags and levels in flops, handshake word without reset), CI of 4ae46e9 | 0 | 212 | 4.5 s |

Release 1.4's list holds both crossings of the fault. Link A's read-side reset (u_rst_wfa_sram) reaches u_wfb's head and out_count and sbuf_rx's allow, turn, word_valid, word and word_link:

```
VIOLATION u_core.u_rst_wfa_sram (...) -> u_core.u_wfb.head[0-1] TRELLIS_FF CE ..., own reset u_core.u_rst_wfb_sram
VIOLATION u_core.u_rst_codes_tx (...) -> 8 flops ... at rtl/out/frame_asm.sv:141, own reset u_core.u_rst_asm
```

All 3,547 follow the same pattern: the write FIFOs' read sides (1,162, the link pick and the other FIFO above among them) and write sides into the deframers (230), the code FIFOs' read side into the frame assembler's lane state and the block RAMs (1,168) and write side into the block RAMs (192), the row FIFO and released count (319), and the ctrl handshakes' status words (476).

tests/tools/reset_check_test.sh synthesizes the planted designs of tests/cases/reset_crossing and passes only when each gives its expected result: a correct design with an OR of resets, a folded synchronous clear and a one-bit synchronizer passes, and so does a FIFO pair whose far side holds a bus capture; the rx-to-other-link case, the code-FIFO case, a bus capture with a combinational path out, one with a synchronous clear, one whose far request comes from an unrelated reset, one asserted a cycle late, a variant without the folded clear, one without the OR, an unknown cell kind and a netlist without a reset synchronizer each fail with their own message, 14 cases in 12 s. The test failed as it should with the tool missing (17 failures), the tool crashing (19), a stub that always passes (19) and yosys off the PATH (23), and five deliberately weakened versions of the tool each failed the cases they should.

## Crossing sides with synchronous clears (release 1.6)

The crossing sides of release 1.6 have no asynchronous reset: each flop takes
its side's clear on the LSR pin in synchronous mode, requested through a
two-flop synchronizer by its own domain's reset and the far domain's
(doc/clock_reset_plan.rst, Crossing resets). The check therefore judges a
flop that a domain reset reaches between clock edges by its synchronous
clear. A crossing-side flop passes only when a request synchronized from a
reset with the same sources clears it, and the report gives the latency (at
most four edges here). Its outputs are followed on, since it can hold a
corrupted value until the clear acts. A Gray pointer that a clear moves at a
clock edge counts as a launch from the request's source, and the capture side
must be cleared by a request from the same source, with every flop past the
synchronizer forced to its reset value and one stage more in the bus
synchronizer than in the request's. The asynchronous form of release 1.5
stays accepted, with at least as many bus stages as request stages.

| Netlist | Violations | Bus synchronizers contained | Launches contained | Time |
|---|---|---|---|---|
| release 1.4 | 3,555 (8 more than the committed tool: the lanes' afull_q behind code_afull, found now that outputs are followed) | - | - | 5 s |
| release 1.5 (4ae46e9) | 0 | 23 of 23, 212 bits | 65: 42 by the asynchronous far reset, 23 by the own reset | 5 s |
| dee210f (clear in the LUTs) | 0 | 23 of 23 | 65: 42 synchronous, 23 own reset | 5 s |
| be4cf46 (release 1.6) | 0 | 23 of 23, 212 bits | 99, all by synchronous clears (34 launched by a reset between edges, 65 by a clear) | 5.3 s |

On be4cf46, 901 register bits are cleared at a clock edge on a request that
follows the reset that reaches them, 177 are held at the next edge by a clear
in their data path (the lanes' min_level, bc_valid and lane_rst), and 18,420
pass by the rule for registers without reset in a domain that the reset holds
whole. Four other bus synchronizers (three SRAM read stages dq_fall of 36
bits and u_ctrl.u_down) are moved by no reset or clear and are not checked.

The planted cases follow the new ports and add NO_OWN (a side whose own
domain reset is missing from its requests, 10 violations), SHORT (a
two-stage pointer synchronizer, 21), MISS (one flop past the synchronizer
not cleared, 12), UNRELATED (a request from the wrong reset, 9) and FOLLOW (a
consumer with another reset behind a cleared flop). 24 runs with 50
expectations pass in about 31 s. Run again with each case given a wrong
netlist, all 24 exit-status checks and 43 of the 50 patterns failed; the
other 7 were seen failing against a second wrong case's log.

Not checked: that a consumer held by the same reset stays in reset for the
four-edge latency (it holds for any reset input of one cycle or more), and
that the eight-cycle hold outlasts the far side's pointer jump at every clock
ratio, which doc/clock_reset_plan.rst derives by hand. Only one level of
input cone behind a pointer flop is examined for a launch. Some expectations
depend on Yosys's register names.
