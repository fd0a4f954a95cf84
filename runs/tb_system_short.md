# Top-level testbench, short frames

The top-level testbench (tb/system) was built with Verilator 5.046 at FRAME_ROWS 16 and run with `make -C tests/system ci` on the tree of commit e2f7446. Each test drives the pins of slm_top: two serial rasterizer links at 480 Mb/s with clocks 60 ppm fast and 45 ppm slow plus a 20 ppm wander, a seven-bit skew on one pair of link B, three SRAM models, the SPI port at 10 MHz and the strobe. Both driver links are decoded and every IMAGE frame is compared with the reference model code for code at full width, 1,024 columns. Every SRAM access is checked slice by slice against the stripe of its half.

| Test | Cases (stripe numbers) | Simulated | Wall time | SRAM accesses checked | Result |
|---|---|---|---|---|---|
| smoke | zero (1) | 5 ms | 255 s | 27,840 | pass |
| smoke | short_rot (2): 7.5 mrad, 3 px grid, gamma table | 5 ms | 262 s | 38,976 | pass |
| smoke | edge_max (3): -10 mrad, 4 px grid, extreme table | 5 ms | 259 s | 28,014 | pass |
| smoke | saturate (5): L[31] = 4000 over a dark area | 5 ms | 257 s | 27,840 | pass |
| two | zero, then short_rot loaded into bank 1 during the first exposure | 12 ms | 668 s | 66,816 | pass |
| crc | zero with a bad tile CRC, then short_rot | 12 ms | 684 s | 50,112 | pass |
| early | zero with strobe 1 20 us after the lead-in, then short_rot | 12 ms | 549 s | 59,445 | pass |
| rxstop | zero, then short_rot with link A stopped for 5 us | 12 ms | 664 s | 36,843 | pass |
| deadline | zero with DEADLINE 10 us | 5 ms | 279 s | 18,216 | pass |
| pix_reset | zero with a pix reset in mid-exposure, then short_rot | 12 ms | 674 s | 66,816 | pass |
| tx_reset | zero with a tx reset in mid-exposure, then short_rot | 12 ms | 613 s | 66,816 | pass |
| sram_reset | zero with an sram reset in mid-exposure, then short_rot | 12 ms | 593 s | 41,760 | pass |

What each fault test saw, from the strobe record of the driver model:

```
crc        strobe 0..3: dark    strobe 4..6: image 2/0..2/2   strobe 7: dark
early      strobe 0..3: dark    strobe 4..6: image 2/0..2/2   strobe 7: dark
rxstop     strobe 0: dark   1..2: image 1/0, 1/1   3..7: dark
deadline   strobe 0..3: dark
pix_reset  strobe 0..3: dark    strobe 4..6: image 2/0..2/2   strobe 7: dark
tx_reset   strobe 0..3: dark    strobe 4..6: image 2/0..2/2   strobe 7: dark
sram_reset strobe 0..7: dark
```

tx_reset and sram_reset were added after the first ten tests and ran on commit f3cd71f plus the testbench changes of the commit that adds them. In sram_reset the second stripe also went dark: its fill had opened at the swap, before the reset, so the reset flagged it as well, as the fault table says.

The flag log held the expected cause for each: CRC (bit 0) for crc, EARLY (bit 6) for early, INCOMPLETE (bit 1) of stripe 2 for rxstop, DEADLINE (bit 5) for deadline PIX_RESET (bit 7) for pix_reset, TX_RESET (bit 8) for tx_reset and SRAM_RESET (bit 9) for sram_reset. In smoke and two the flag log stayed empty.

The first run of smoke failed on every code with "model 0". The cause was in the testbench: a variable declared with an initializer inside a loop of a static initial block is initialized once, so every comparison used the first expected code. The next run, with the fix, passed. The first tx_reset run failed: the testbench's driver-link decoder kept its symbol alignment through the reset, during which the links are held low, and never found the frames of the second stripe. A real receiver drops its lock on a bad symbol, and the decoder now does so and realigns on the next comma; code errors are allowed only in that test. The run after the SRAM stage registers were added failed twice with an SRAM write at address 0 at 100 ns: the new stage registers powered up with CE_N and WE_N low, so the first SRAM clock edges saw a write command. They now power up high.

Each check was seen to fail once on a planted error (`+break=` on test smoke, case zero, same build):

| Planted error | What the testbench reported |
|---|---|
| one expected code flipped (codes) | `stripe 1 frame 0 row 0 column 1000: code 30, model 31`, FAIL |
| one stripe word flipped in the SRAM check's reference (sram) | `sram 1 write at 000005: 186186186, stripe word 186186196` and the matching read, FAIL |
| one frame more expected than the stripe has (flash) | `2 IMAGE frames of stripe 1, expected 3` on both links and `strobe 3 flashed dark, expected image 1/2`, FAIL |

Not covered here: resets of rx_a and rx_b alone with an SPI access in the first cycle after each, consecutive 70-frame stripes at line rate (R6, R7), and frames of 256 rows (see the full-frame run).
