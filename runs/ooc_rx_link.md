# rx_link out of context

One input-link receiver (`rx_link`: five aligners and decoders, deskew, deframer, CRC and the write-port stage) was synthesized with `synth_ecp5` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 160` by `syn/ooc/rx_link.sh`. The target is 160 MHz, a third above the 120 MHz rx clock. Seed 1 comes from the script, and seeds 2 to 4 were run by hand on the same netlist with the same options.

## Results

| Version | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|
| first | 1 | 94.64 | deframer slot check through take into the entry enables |
| CRC from XOR masks, registered FIFO fill flags | 1 | 100.91 | deskew RAM read, start-code match, pop |
| take from registers only, aligner cut select registered | 1 | 154.58 | row count of the header slot into the next state |
| deskew head register | 1 | 160.62 | take into the output register enables |
| words cut a cycle after take | 1 to 4 | 178.09, 172.89, 175.53, 167.98 | aligner count into the symbol cut (seed 1) |
| rewritten for Icarus (flat mask vectors) | 1 to 4 | 167.08, 163.75, 165.98, 151.15 | CRC XOR tree (seed 2), seed 4 fails |
| next state applied a cycle after take, CRC halves a cycle apart | 1 to 4 | 172.18, 183.25, 176.49, 179.63 | |
| final | 1 | 163.16 | drop into the notice count |
| final | 2 | 164.26 | |
| final | 3 | 170.82 | |
| final | 4 | 177.78 | |
| final, `--placer static` | 1 | 177.21 | |
| final, `--placer static` | 2 | 171.35 | |

The last two netlists differ only by a reset value on the stripe register, so the spread between them (up to 19 MHz on seed 2) is placement noise. We therefore give all four seeds for every late version.

Utilization of the final version, one link (nextpnr):

| Resource | Used | Two links | Customer's estimate, both links |
|---|---|---|---|
| TRELLIS_COMB (LUT4, including carry halves) | 2,624 | 5,248 | 3,000 LUTs |
| TRELLIS_FF | 1,181 | 2,362 | |
| TRELLIS_RAMW (LUT RAM, deskew FIFOs) | 15 | 30 | |
| DP16KD | 0 | 0 | 8 |
| MULT18X18D | 0 | 0 | 0 |

Synthesized alone, the parts take about 65 LUT4 for an aligner and 92 for a decoder (five of each), 319 for the deskew and 1,203 for the deframer. The deframer holds the 40-bit parallel CRC, the 5-to-1 byte window that cuts the 14-byte words, the 146-bit output register with its sources and the drop and notice logic. We are 75% over the estimate in LUTs and use no block RAM. We did not trim the design to meet the figure.

## Cause and fix

The first netlist reached 94.64 MHz, with 7.88 ns of a 10.57 ns path in routing:

```
Info: 2.69 ns logic, 7.88 ns routing
ERROR: Max frequency for clock 'clk': 94.64 MHz (FAIL at 160.00 MHz)
```

The slot decision (take) was ten LUTs deep and drove some 300 enables across the die. We rebuilt the receiver around one fact of the link. A slot is taken at most every other cycle, because the deskew loads only an empty slot register. The deframer now takes a slot on registered conditions alone, and a bad slot is taken as well, so only a few registers look at the error flags. The next state, the window shift, the CRC, the header fields and the word counters are applied in the cycle after take, while the slot register still holds the slot. The 40-bit CRC step is written as XOR masks that are computed when the design is elaborated, because the bit-serial loop came out nine LUTs deep, and its data and state halves are a cycle apart. In the deskew, pops and fill flags are registered and the FIFO head is a register read ahead of the pop, so no LUT RAM read sits on the pop path. Yosys folded the first version of that register into the RAM read port and moved it to the address side, which gave no gain, so the bypass is now decided from the fill level. The aligner registers the comma search and the next boundary, so its cut select is one LUT from its registers.

The final netlist meets 160 MHz on all four seeds with the default placer, with 2% to 11% to spare, and on two seeds with the static placer that the full-design flow uses. The worst paths are now mostly routing:

```
Info: 2.12 ns logic, 4.01 ns routing
Info: Max frequency for clock 'clk': 163.16 MHz (PASS at 160.00 MHz)
```

## Not covered

The static placer was run on two seeds only. Hold time is not reported out of context. The IDDRX2F gearing, the bit order it delivers and the crossing into the write FIFO belong to the top level and were not part of this run.

## Deframer next state registered (after a0fe4ce)

The data check gave every word its stripe row and column, and the deframer's next-state logic grew with them. On the release run of a0fe4ce rx_a missed 120 MHz on three seeds, on paths such as the tile width through the words-left test into `in_packet_bytes` (4 LUTs and 9.28 ns of routing), and out of context the receiver had little margin (HEAD of that tree, `syn/ooc/rx_link.sh`, seeds 1 to 4):

```
Info: Max frequency for clock 'clk': 162.73 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk': 160.85 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk': 176.21 MHz (PASS at 160.00 MHz)
ERROR: Max frequency for clock 'clk': 159.39 MHz (FAIL at 160.00 MHz)
```

The worst paths started at `multiplying` or `width`, went through `take` or the `has_words` test, and ended at the pad count or the slot-byte mask. We made the deframer's next state a plan that is formed in every cycle from registers and registered, and applied in the cycle after take (the second header slot's outcome, which depends on the slot itself, is chosen at the apply step). The wait for the start-address multiply is one register formed from the next values of `word_ends` and `multiplying`, so `take` is one LUT of four registers. The words-and-rows test, the pad count, the word cut from the window and the CRC's state half are registered as well. Each of these uses the fact that a slot is taken at most every other cycle, so the registers they read have not changed in the cycle before they are used. The eight link seeds and three reset seeds of `tests/unit/rx/run.sh` pass and write, refuse and drop the same word counts as before the change.

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| a0fe4ce's receiver | 162.73 | 160.85 | 176.21 | 159.39 | 2,746 | 1,279 |
| next state planned and registered | 175.72 | 173.34 | 171.61 | 168.10 | | |
| and pad count, word cut and CRC state half registered | 185.98 | 180.38 | 180.67 | 177.40 | 2,764 | 1,429 |

Figures in MHz, default placer, 160 MHz target. The worst path on every seed of the last row is the aligner's symbol cut into the decoder, not the deframer. The static placer and hold were not run out of context.

## Back-to-back packets (74fdc49)

Packets of one-word tiles sent back to back overran the deskew FIFOs of release 1.4. The deskew started a packet only while the deframer showed ready, and the deframer held ready low through the close and the result entry, about four cycles after each packet's last slot. With the start slot and two cycles a slot, a packet of N slots after its start code took 2N + 6 + W rx cycles, where W is the wait for the start-address multiply (2 at STRIPE_WORDS 58, 3 at 64), against 2.5(N + 1) on the wire. The ready wait is gone: the next start code is popped in the cycle after the close, the CRC state restarts at the first header slot, so the closed packet's compare is kept, and a word may end in the last multiply cycle.

| Packet | N | Wire (rx cycles) | Release 1.4, STRIPE_WORDS 4 / 58 / 64 | Now |
|---|---|---|---|---|
| end of stripe, or a tile with no words | 3 | 10 | 12 | 8 |
| one word | 6 | 17.5 | 18 / 20 / 21 | 14 / 15 / 16 |
| two words | 9 | 25 | 24 / 26 / 27 | 20 / 21 / 22 |
| three words | 12 | 32.5 | 30 / 32 / 33 | 26 / 27 / 28 |

A back-to-back harness built on tests/unit/rx/tb_rx_link.sv (outside the repository) ran every STRIPE_WORDS from 1 to 64, fixed and random tile shapes, end-of-stripe packets, 0 and 40 bits of pair skew, errors, random FIFO-full and forced take stalls. Release 1.4 failed 696 of 1,403 runs, among them every one-word, no-word and end-of-stripe case, and its fullest pair FIFO overflowed. The new RTL passed 2,054 of 2,054, with at most 5 symbols in a pair FIFO in steady traffic. The committed back-to-back unit cases and the top-level tests are recorded in runs/tb_system_short.md.

| Seed | Release 1.4 (MHz) | Now (MHz) |
|---|---|---|
| 1 | 185.98 | 180.93 |
| 2 | 180.38 | 180.96 |
| 3 | 180.67 | 167.87 |
| 4 | 177.40 | 191.42 |

Utilization of one link: TRELLIS_COMB 2,764 to 2,789, TRELLIS_FF 1,429 to 1,428, 15 LUT RAMs. The slowest seed's worst path runs from an aligner into its decoder, which did not change. A result entry is now loaded in the same cycle in which the next packet's header fields can be overwritten at the earliest, so there is no spare cycle there: a change that lengthened the close pipeline by one cycle would report the next packet's fields.
