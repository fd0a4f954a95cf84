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

## Resets of the receive domains, an uncommitted bank and the permit guard

Four tests were added and the whole list of 16 was run again on the RTL of commit 330652b (free-running lane stages behind the fetch stage, FIFO output buffers, per-lane frame parameters) with these tests' testbench. All 16 passed, with wall times of 225 to 619 s on a loaded machine.

| Test | Cases | What it does | Result |
|---|---|---|---|
| rxa_reset, rxb_reset | zero, short_rot, then zero again as stripe 3 | resets the domain alone through DOMAIN_RESET in the middle of the link's second tile of stripe 2 while stripe 1 is exposed; reads the link's tile count in reset (refused) and as the first access after the release; checks the link counters, the flag log and the flashes, then exposes stripe 3 code for code | pass |
| uncommitted | zero, short_rot, then zero as stripe 8 | withdraws bank 0's commit with a write, so stripe 1 swaps in dark (UNCOMMITTED); writes to bank 0 while it is in use are refused and counted; bank 1 is committed for stripe 7 while stripe 2 arrives (STRIPE); stripe 8 is exposed clean | pass |
| permit_guard | short_rot | one strobe 80 ns after FLASH_PERMIT rises (good) and one 40 ns after the next rise (inside PERMIT_GUARD, EARLY); FLASH_PERMIT is low 0.2 us after every strobe | pass |

```
rxa_reset     flag log: stripe 2, causes 0402 (RX_RESET, INCOMPLETE)
              strobe 0: dark  1..2: image 1/0, 1/1  3..7: dark  8..9: image 3/0, 3/1  10: dark
uncommitted   flag log: stripe 1, causes 0800 (UNCOMMITTED); stripe 7, causes 0004 (STRIPE)
              strobe 0..7: dark  8..9: image 8/0, 8/1
permit_guard  flag log: stripe 2, causes 0040 (EARLY)
              strobe 0: dark  1..2: image 2/0, 2/1  3..4: dark
```

Each new check was seen to fail on a planted error (`+break=`): no reset written (rxa, rxb: the in-reset refusal, the link counters, the flag entry and the codes fail), a read while still in reset, a release after the tile, both links reset, COMMIT not equal to STRIPE_NUM for the repeat (bank status and flag log fail), the commit not withdrawn, writes sent to the idle bank (the refusal and REJECT_COUNT fail), bank 1 left uncommitted (cause 0800 instead of 0004), the permit-fall limit at 0 ns, and the two permit-guard strobes moved to the other side of the window.

## Back-to-back tiles, wide row windows and power-up values

Three faults of release 1.4 each got a test, written from the specification, that fails on a copy of release 1.4's RTL (fe24e6c) and passes on 43f5949 (74fdc49 receiver, adee092 row credit, 43f5949 bank register defaults). Both copies were built outside the working tree with the same testbench.

| Test | Case | What it checks | Release 1.4 | 43f5949 |
|---|---|---|---|---|
| back_to_back, tile_words=1, link=0 (CI) | narrow4: STRIPE_WORDS 4, 48 rows, 192 one-word tiles on link A, no idle slot, end-of-stripe packet right after the last tile | fill closed complete with every word written, SRAM_DROPPED, SRAM_CRC_ERRORS and SRAM_LINK_ERRORS 0, link counters, every code, empty flag log | FAIL: 176 of 192 words, 16 link errors, stripe dark with causes 0003 | pass, 43 s |
| back_to_back, tile_words=2, link=1 (CI) | wide64: STRIPE_WORDS 64, 24 rows, 768 two-word tiles on link B with pair skew | the same | FAIL: link B loses alignment, 301 link errors, its end-of-stripe packet never taken and the fill never closes | pass, 49 s |
| window, lead_in=swap and lead_in=late (CI) | window100: 16-row frames, 2 frames, ROW_OFS -3, ROW_COUNT 100, 5 mrad | every code, no flag log entry (no DEADLINE); in RTL, the ring still filling at the lead-in for swap and full for late | FAIL: frame 1 dark, causes 0020 (DEADLINE) | pass, 56 s and 59 s |
| window, both lead-ins (make full, `window-full`) | window_full: 256-row frames, ROW_COUNT 359, 6 mrad | the same | FAIL: DEADLINE, the row stream stops at 18,850 items | pass, 164 s and 181 s, 41,644 items |
| smoke, power-up read (every smoke test) | all 18 bank registers, COMMIT and BANK_STATUS of both banks, right after reset, against the Power-up column | 40 registers | RTL: pass; gate level on the short-frame netlist of syn/gate.ys: FAIL, offsets 01, 04, 10 and 11 read 0000 in both banks (8 errors, 1,315 s) | gate level: pass, 0 of 40 differ (1,320 s) |
| tb_rx_link `+back_to_back=W` (unit) | 200 tiles, an end-of-stripe packet and one more tile, no idle, at width:STRIPE_WORDS 1:64, 2:64, 3:64, 2:58, 1:4 and 1:1 | every word and counter | FAIL: deskew errors, 256 to 529 errors a shape | pass |

The swap variant strobes 28 us after STATUS first shows the stripe armed, the earliest lead-in at which the specification promises frame 0 on time (Frame values). At that point the ring held 49 of 64 rows (short frames) and 52 of 64 (full frames), so frame 0 still waits for rows, and its frame-end release jumps past the rows sent. On 16-row frames the strobes come 150 us apart: the lanes take a 58-word row in about 0.77 us, so a 100-row window does not fit the 45 us deadline of the 60 us period. A planted wrong expected value (`+break=power_up`, ROW_COUNT 289) fails the power-up check on offset 11 of both banks. With the tests in, the CI top-level list passed 57 of 57 in 504 s (the four new tests 43 to 59 s each, the power-up read about 3 s a smoke test).

Not covered: each top-level back-to-back test runs one stride on one link, the other shapes only in the unit test; the power-up read runs in smoke tests only; the back-to-back and window tests did not run at gate level.

## Not covered

Consecutive 70-frame stripes at line rate (R6, R7) and frames of 256 rows (see the full-frame run). A strobe just before FLASH_PERMIT rises is not tested, because the rise cannot be predicted from the ports to better than about 100 ns; the 60 to 80 ns after the rise, where the outcome depends on the detection delay, is not tested either. In the receive-domain resets the earliest SPI read comes about 1.7 us after the release, so the 0.3 us in which status reads of that domain are still refused is not hit, and a start of tile in the very first rx cycle cannot be timed from the ports. An rx reset with no fill open is not tested. The pix, tx and sram reset tests clear their expected strobe record and read the ID register, which lies outside the reset domain, as their first access.
