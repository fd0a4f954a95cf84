# slm_ctrl out of context

slm_ctrl holds the SPI port, the register file, the sequencer and the agents and crossings of all six domains, so we time it whole with one target per clock, a third above each domain's own: ctrl 67 MHz, pix 100 MHz, sram 178 MHz, tx, rx_a and rx_b 160 MHz. Each run was `SEEDS="1 2" syn/ooc/slm_ctrl.sh`, which synthesizes with `synth_ecp5` and places and routes with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context`, the clock targets coming from a pre-pack script.

## Results

| Version | Seeds | ctrl Fmax (MHz) | Lowest other clock | LUT4 total | of which logic | FF |
|---|---|---|---|---|---|---|
| bank registers in flops | 1 | 90.57 | pix 201.90 | 3,880 (from the Yosys cell count) | 3,004 | 4,123 |
| banks in distributed RAM, copied by a walker | 1, 2 | 90.60, 100.13 | sram 221.29 | 2,998 | 1,950 | 3,819 |
| timers compared for equality | 1, 2 | 90.28, 95.08 | sram 197.47 | 2,866 | 1,922 | 3,820 |
| both-link sums in the sram status window | 1, 2 | 94.70, 84.62 | sram 218.01 | 2,937 | 1,961 | 3,820 |
| final, sbuf's dropped-word count no longer a fill fault | 1, 2 | 94.67, 97.69 | sram 212.49 | 3,062 | 2,078 | 3,804 |

Utilization of the final version (nextpnr, seed 1):

| Resource | Used | Customer's estimate |
|---|---|---|
| LUT4 (2,078 logic, 552 carry, 288 distributed RAM, 144 RAM write ports) | 3,062 | 1,800 LUTs |
| TRELLIS_FF | 3,804 | |
| TRELLIS_RAMW (16 x 4 distributed RAM) | 72 | |
| DP16KD | 0 | 2 |

The estimate covers the sequencer, strobe and register bus. The figure above also holds the five agents, eleven four-phase handshakes (roughly 2,700 of the flops are their hold and destination registers and the agents' output registers), the two receive clock monitors and the 26 domain status registers. We report the whole and do not trim to the estimate.

## Cause and fix

Timing was never the problem, since every clock passed from the first run. The first netlist was large, though. Both banks of per-stripe registers sat in 576 flops, so the sequencer read its stripe's parameters through a 251-bit two-way mux, the swap decision through another, the commit check through a third, and the SPI read port through a 36-way word mux. We moved the banks into distributed RAM next to the level shadow. The walker that checks a bank at COMMIT (limits, COMMIT equal to STRIPE_NUM, level order, 50 cycles) now also copies the bank into a working set for the sequencer in 18 cycles at each swap. That took a third of the logic LUTs out. A strobe that arrives during the copy is counted and flags the stripe LATE_SWAP.

The next step replaced the greater-or-equal compares of the deadline, lead, filter and guard timers by equality with the counter that steps up from zero, which saved about 100 carry LUTs. After that we put back the sums over both links in SRAM_CRC_ERRORS and SRAM_LINK_ERRORS, as the interface specification states them. The last change is functional: sbuf's dropped-word count also counts words of older stripes, so only its overflow flag and the receivers' dropped-word counters now set DROP for the fill. The logic count rose by about 120 LUTs with this change, which we have not looked into.

```
Info: Max frequency for clock 'clk_ctrl': 94.67 MHz (PASS at 67.00 MHz)       final, seed 1
Info:   clk-to-q  0.46  0.46 Source u_regs.walk_index_TRELLIS_FF_Q.Q
Info: 3.65 ns logic, 6.91 ns routing
Info: Max frequency for clock 'clk_sram': 212.49 MHz (PASS at 178.03 MHz)
Info: Max frequency for clock  'clk_pix': 236.97 MHz (PASS at 100.00 MHz)
```

The ctrl critical path runs from the walker's index through the level RAM into the order compare of the commit check. The slowest ctrl figure of all runs, 84.62 MHz, had the same start point.

## Not checked

Only seeds 1 and 2 were run. nextpnr lists the ten cross-domain paths of the handshakes but does not time them against a target. Their bound comes from the handshake itself (the word is held for two destination cycles before it is sampled) and must be checked in the routed top level. The near side of each crossing leaves reset through a two-flop synchronizer and the far side through a reset synchronizer. Both were simulated, but neither reset path is timed here. Ports are not timed, and hold is not reported separately out of context.

## Checked SPI words (610d5df)

`OUT=... SEEDS="1 2 3" sh syn/ooc/slm_ctrl.sh` on the RTL of 141cc73 with only the new spi_slave, reg_file and slm_ctrl: ctrl 104.50, 104.64 and 106.94 MHz against 67 (107.91, 111.40 and 108.66 before), 4,127 LUT4 and 4,403 flops (+191 and +137). A first version had the FLAG_ACK compare (flag log read, compare, log count adder) as the worst path at 100.3 to 101.7 MHz; the compare now sits one cycle earlier in a flop. With the sequencer's geometry checks as well (seeds 1 and 2): 115.94 and 109.19 MHz. The SPI port's flops went into the I/O cells after these runs, so the unit was not timed with them.

## Fill start-over fix (b81c0a3)

Since the SPI port's flops went into their I/O cells (`syn_useioff`), nextpnr refused to pack slm_ctrl out of context ("Failed to pack flipflop 'u_spi.sck_pin_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC"), because there are no I/O cells out of context. The script printed two empty seed headings and ended with status 0. It now removes the attribute before synthesis and fails when a seed has no six clock figures, which it did on those two logs. On the RTL of b81c0a3 with `SEEDS="1 2"`:

| Seed | ctrl (67) | pix (100) | sram (178) | tx (160) | rx_a (160) | rx_b (160) |
|---|---|---|---|---|---|---|
| 1 | 100.19 | 204.33 | 208.81 | 390.32 | 355.11 | 369.14 |
| 2 | 106.20 | 191.68 | 214.87 | 382.70 | 337.72 | 361.93 |

Both seeds leave ctrl about a half above its clock. 4,691 LUT4 cells and 4,671 flops after packing (seed 1). These two runs shared the machine with a release run.
