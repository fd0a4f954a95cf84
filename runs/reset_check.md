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
