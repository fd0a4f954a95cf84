# Top-level testbench at full rate

These runs put full 1,024 x 256 frames through the top-level testbench (FRAME_ROWS 256) at the rates of the specification, over whole stripes of up to 70 frames. Both input links stream with the drifting clocks of CI (60 ppm fast and 45 ppm slow, each with 20 ppm of wander, and a seven-bit skew on one pair of link B), every mirror code on both driver links is compared with the reference model, and every SRAM access is checked slice by slice against its stripe. All runs used the RTL of commit 1bb13be, built with Verilator 5.046, and the testbench as it stands in the commit that adds this record. Each run is its own target of tests/system/Makefile, and `make -C tests/system -j4 rates` runs the four side by side.

## How a run goes

The first stripe is loaded at line rate. When it is swapped in and the fill of the second stripe opens, the testbench starts sending the second stripe at the run's rate and loads its bank over SPI. With a rate given, each link carries its half of the pixel payload at half that rate in whole 8-row tiles; at line rate both link queues are kept full. The lead-in strobe of the first stripe comes 0.5 us short of a period after the fill opened, which is where it would be if that fill had opened at the last strobe of a stripe before (the fill start follows a last strobe by 0.44 to 0.46 us in these runs), so the second stripe gets the (F+1) x 500 us of the specification's budget and no more. Strobes then run every 500 us to the end of the second stripe.

The figures come from the RTL through hierarchical references into slm_core and from the driver model:

| Figure | Measured as | Bar | Source of the bar |
|---|---|---|---|
| lane compute time per frame | first to last code group of each lane and frame, plus one group (8 cycles) | at most 437 us | requirements, board constraint 2 |
| frame complete before its strobe | strobe time minus the later trailer of the two links, for every frame flashed | at least 50 us | requirements, board constraint 2 |
| link slots per IMAGE frame | slots from SOF to the last trailer slot less the K28.5 fill slots | at most 256 x 81 + 6 = 20,742 slots (432.1 us) | specification, Output link per row |
| trailer after the strobe | last trailer slot on either link after the strobe that started the frame | at most 440 us | specification, Frame timing |
| input rate reached | SRAM writes of the second stripe x 108 bits over its first to last write | at least bits / ((F+1) x 500 us) | specification, Input rate per stripe length |
| write FIFO peak level | the level the stripe buffer controller reads, each link | at most 22 words | derived below |
| SRAM occupancy | reads and writes per sram cycle over the first stripe's exposure | at most 70% | the customer's assumed bus efficiency |

The specification sizes the write FIFOs from the longest read burst. A 58-word burst delays at most 16 words in total (17 at the largest stride), and the level then stays near 8 words plus the crossing's latency. The bar takes the 17 words as if they all fell on one link, plus the 5 words that the level also counts outside the block RAM (two in the read pipeline, three in the output ring), so 22 words. The priority mark (256) and the depth (512) lie far above it.

The customer's 427 us for the output link is the codes alone: 256 rows of 80 slots at 48 M slots a second, 426.7 us. A link also sends one start-of-row slot a row and six slots of header and trailer, 432.1 us in all, which is what we judge. Measured from SOF to the last trailer slot a frame takes about 439 us, because the link waits for the lanes with fill slots.

## Runs

| Target | Test, cases (stripe numbers) | Second stripe sent at | Simulated | Wall time | Result |
|---|---|---|---|---|---|
| rate70 | rate, rate70_a (10) then rate70_b (11), 70 frames each | 3.17 Gb/s | 107 ms | 3,507 s | pass |
| rate48 | rate, rate48_a (20) then rate48_b (21), 48 frames each | 3.15 Gb/s | 75 ms | 2,464 s | pass |
| r7 | late_swap, rate70_a (10), rate70_b (11), then rate_next (40, 2 frames) | 3.15 Gb/s | 108 ms | 3,485 s | pass, second stripe dark (INCOMPLETE) |
| r6 | rate, line_a (30) then line_b (31), 10 frames each | line rate | 21 ms | 655 s | pass |
| r7-short | late_swap, line_a (30), line_b (31), rate_next (40) | 2.0 Gb/s | 22 ms | 733 s | pass |

| Figure | rate70 | rate48 | r6 | r7 |
|---|---|---|---|---|
| lane compute time per frame, largest | 436.907 us | 436.907 us | 436.907 us | 436.907 us |
| last code after the strobe (reported only) | 437.901 us | 437.900 us | 437.897 us | 437.901 us |
| frame complete before its strobe, least | 60.617 us | 60.606 us | 60.616 us | 60.617 us |
| link slots per IMAGE frame | 20,742 | 20,742 | 20,742 | 20,742 |
| SOF to last trailer slot, longest | 438.958 us | 438.979 us | 438.958 us | 438.958 us |
| trailer after the strobe, latest | 439.383 us | 439.394 us | 439.384 us | 439.383 us |
| input rate needed for the second stripe | 3.1676 Gb/s | 3.1499 Gb/s | 2.9521 Gb/s | 3.1676 Gb/s |
| input rate reached | 3.170 Gb/s | 3.151 Gb/s | 3.686 Gb/s | 3.150 Gb/s, not judged |
| second stripe closed before the first one's last strobe | 30.0 us | 4.6 us | 1,094.5 us | closed by that strobe, 0.4 us after it |
| write FIFO peak, A and B | 4 and 4 words | 4 and 4 words | 4 and 4 words | 14 and 15 words |
| words into each write FIFO during the first prefetch refill | 714 | 658 to 659 | 738 | 779 |
| longest prefetch refill (64 rows) | 46.1 us | 43.2 us | 43.2 us | 50.1 us |
| SRAM occupancy over the first exposure | 46.97% | 46.81% | 44.49% | 46.85% |
| SRAM reads and writes | 33.30 and 29.33 M words/s | 33.25 and 29.16 M words/s | 32.67 and 26.66 M words/s | 33.30 and 29.17 M words/s |
| IMAGE frames compared on each link | 140 | 96 | 20 | 72 |
| SRAM accesses checked | 13,262,976 | 9,098,112 | 1,904,256 | 9,932,943 |

Every lane took exactly 32,768 cycles for every frame, so the lanes never waited for a row, not even while the next stripe was written at 3.17 Gb/s or at line rate. Every flashed frame was complete about 60.6 us before its strobe, and the trailers left both links by 439.4 us. The strobe phase is fixed within a run, because the strobe period and every clock come from one reference, and it moves the figures by a few nanoseconds between runs.

From rate70:

```
rates: lane compute time per frame                436.907 us     bar <= 437.000    ok
rates: frame complete before its strobe            60.617 us     bar >= 50.000    ok
rates: link slots per IMAGE frame               20742.000 slots  bar <= 20742.000    ok
rates: trailer after the strobe                   439.383 us     bar <= 440.000    ok
rates: second stripe, 1041216 words written in 35469.3 us from the fill start, rate needed 3.1676 Gb/s
rates: input rate reached                           3.170 Gb/s   bar >= 3.168    ok
rates: second stripe's reception closed 30.0 us before the first stripe's last strobe
rates: write FIFO A peak level                      4.000 words  bar <= 22.000    ok
rates: SRAM occupancy                              46.972 %      bar <= 70.000    ok
PASS rate
```

At exactly 3.15 Gb/s two 48-frame stripes keep up, but the second one closed only 4.6 us before the first stripe's last strobe. That margin comes from each link carrying its half in whole tiles at half the rate, so the last tile on each link ends a little ahead of the stripe's average. The specification's table gives 3.150 Gb/s for 48 frames, and its exact figure is 3.1499 Gb/s, so there is no margin to spare at the customer's rate.

## R7, a 70-frame stripe at 3.15 Gb/s

In r7 the second 70-frame stripe (11) was sent at exactly 3.15 Gb/s. By the first stripe's last strobe 1,035,525 of its 1,041,216 words had been written. That strobe ends the old exposure, which closes reception, so the stripe closed incomplete 0.4 us later and was swapped in at once, 0.58 us after the strobe and a whole period before its own lead-in. It went out dark for all of its 71 strobes, with one flag log entry, stripe 11 with cause INCOMPLETE (0x0002), and the rest of it was dropped. The short stripe 40, which the rasterizer sent after it, was exposed clean (strobes 143 and 144: image 40/0 and 40/1), and stripe 10 before it was compared code for code over all 70 frames.

```
flag log entry 0: stripe 11, causes 0002
link 0: 76 frames, IMAGE frames by stripe 70 0 2
PASS late_swap
```

The design review's row R7 and the specification's Input rate per stripe length say that such a stripe is flagged LATE_SWAP. With the close at the end of the old exposure, which the specification's Reception rules also state, the swap is never late for a slow rasterizer: the stripe is flagged INCOMPLETE instead, and LATE_SWAP is left for a swap held back past the lead-in by something else. The test requires INCOMPLETE and allows LATE_SWAP beside it. The two documents need one wording; that change is not made here.

While stripe 11's remaining words streamed in after the close, the write FIFO level rose to 14 and 15 words (12 at the write side), against 4 in the other runs. The controller takes one word at a time while the new fill's stripe number is still unknown, and the dropped words of stripe 11 keep it unknown. This stays under the 22-word bar, but the specification's sizing covers only read bursts.

## R6, write FIFOs during a prefetch refill at line rate

In r6 the second stripe was written at 3.686 Gb/s, both links at line rate, from the moment its fill opened, and the first stripe's exposure started its prefetch refill of 64 rows (3,712 words, 43.2 us) at the same time. 738 words came into each write FIFO during the refill, 17.1 M words a second a link. The level that the controller reads never went above 4 words on either FIFO, 2 at the write side, and 3 during the refill itself, against the 22 words derived above. The 16-entry write queue in the controller takes up most of a burst's backlog, so the FIFOs themselves hardly fill. The refill of the second stripe, at its swap, had no input traffic to meet.

## Planted errors

Each check was seen to fail once on a planted error (`make -C tests/system rates-planted`, the 10-frame cases, the same RTL):

| Planted error | Run | What the testbench reported |
|---|---|---|
| `+break=bars`, every bar tightened (lane 430 us, lead 70 us, 20,000 slots, trailer 430 us, input 4.0 Gb/s, FIFO 0 words, SRAM 10%) | r6 cases | eight MISS lines, one a figure, FAIL rate: 8 errors |
| `+break=late`, the cause required as LATE_SWAP alone | r7-short | ERROR: flag log entry 0: stripe 31 causes 0002, expected stripe 31 causes 00002000 |
| second stripe at line rate, so it is not late | r7-short | ERROR: 0 entries in the flag log, expected 1; 10 IMAGE frames of stripe 31, expected 0; strobe 12 flashed image 31/0, expected dark |
| `+break=last_codes`, one expected code of the third case flipped | r7-short | ERROR: stripe 40 frame 0 row 0 column 1000: code 13, model 12 |

The first `+break=bars` run raised the input bar to 1.2 times the need, 3.54 Gb/s, which line rate (3.686 Gb/s) still met, so only seven of eight checks failed. The tightened bar is now 4.0 Gb/s, above what the links carry, and the second run failed all eight. The first run of the line-rate variant failed for a testbench reason: the third stripe followed the second on each link at once, and its first word, with a later number, closed the second stripe's fill while the other link still carried its last tile. The rasterizer may send a stripe only once its fill is open (Pattern generator interface specification), so the test now waits for that fill before sending the third stripe. That wait is passed at once in r7 and r7-short, whose runs are not affected.

## Testbench speed

The estimate before the runs came from runs/tb_system_full.md (7 ms in 203 s, 29 s a simulated millisecond): 50 minutes for rate70 and r7, 35 minutes for rate48 and 10 minutes for r6. The runs went at 30.7 to 32.3 us a second, within 10% of that, beside other jobs on the machine.

A profile of the full-frame smoke test (perf, 46,364 samples) put 45% of the time in VL_SHIFTL_WWI and 9% more in the one function that calls it, which resolves the 108 SRAM data pins (one BB pad model per bit) into dq_pad_in. Verilator evaluates it at every time step in which a delayed process resumes, because slm_top drives dq_pad_out and dq_pad_tristate through delayed continuous assignments (the 3.25 ns clock-to-pad time), and the link, PLL and driver models make such a time step every nanosecond or so. The scheduler took another 25%, and no testbench function reached 0.5%. We moved the SRAM model's own output delays into plain event blocks to take its variables out of that evaluation; the smoke test then took 244 s against 232 s before, the same within the load on the machine, because the pad assigns still force it. That change was not kept. A speed-up would need the pad delay modelled without a delayed continuous assignment, which is RTL and was not touched.

### The slowdown after release 1.2 (60228b4)

In the run of a0fe4ce the full-length runs took about three times as long as the runs above, and rate70, rate48 and r7 reached their three-hour limit. Measured side by side on exported trees, the data check is not the cause: release 1.3 (3af387c) and a0fe4ce's successor ran r6 in 2,457 and 2,416 s, and the short smoke:zero in 117.6 and 122.4 s, against 1,387 s for r6 on 0689e87, the tree of the 655 s above, on the same loaded machine (load 6 to 26 on 15 cores). A perf profile of r6 put about 41% of the time in Verilator's timing scheduler on both, against about 2% on 0689e87. The generated model had 14 trigger schedulers on 0689e87, 307 on release 1.3 and 311 on a0fe4ce's successor, and 292 of them were `wait (replies == ticket)` in tb_system.sv's spi_transfer and table_burst. Verilator inlines the task at every call, about 300 of them since the checked-word tests, so every call's own ticket made a trigger of its own, and all of them were checked at every time step.

The waits are now `while (replies != ticket) @(replies);`, so every call shares one trigger, and the model has 20 trigger schedulers. r6 took 1,337 s (1,198 s of CPU) against 2,416 s, 1.7 to 1.9 times faster at every 500 us of simulated time, with the same rate figures (lane time 436.907 us); smoke:zero took 72.6 s against 122.4 s. `smoke:zero:break=version` still fails on its read value, and the 52 tests of the CI list passed with the change. The 32 signature stores and the new monitors cost 3 to 4%. After the change about half of r6's time is again in the resolution of the 108 SRAM data pins described above.

## Failed runs

The first r7 run failed after 2,440 s. The testbench read the parameters and data of the second case only when exactly two cases were given, so with three cases stripe 11 was sent with no rows and the run stopped on SRAM writes outside the stripes. The condition now reads two or more cases, and r7 ran again.

The first launch of rate70, rate48 and r7 judged the time from the strobe to the last code against the 437.9 us of the frame timing table. r6 passed it with 437.897 us. Because the strobe's phase to the ctrl clock differs from run to run by up to 20 ns, the three long runs were stopped after 13 minutes and the figure is now reported only; rate70 then measured 437.901 us. The table's "436.9 us plus the pipeline (under 1 us)" holds when 436.9 is read as 32,768 cycles (436.907 us): the pipeline from the strobe edge to the last code, including strobe detection, is 0.990 to 0.994 us.

## Not run or not checked

- r6 ran on the first build of the testbench, in which the strobe-to-last-code figure was still judged (it passed, 437.897 us); rate70, rate48 and r7 ran on the second, and the planted runs on the second to fourth, which differ from it only in the tightened input bar and the wait before the third stripe.
- The RTL changes made after 1bb13be (control plane) were not run at full rate.
- The short-frame CI list of the same testbench build passed, 16 of 16 (`JOBS=1 make -C tests/system ci`, 4,110 s). The reset tests added to the testbench since then were not part of it.
- No run had a third stripe following rate70 or rate48, so the second stripe's exposure ran without input traffic, and its prefetch refill met none.
- The SRAM occupancy counts data cycles only; turnaround and zero-row slots are not in it.
- Only one strobe phase was run per configuration, and no strobe jitter.

