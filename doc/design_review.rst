Pattern generator design review
===============================

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Rows R1 to R10 are the faults found
in the plan, and rows S1 to S4 further failing cases that the specification
settles. Each fix is part of the Pattern generator specification, and no
requirement was eased.

+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| Case | Failing case                           | Severity | Fix                                    | Covered by                     |
+======+========================================+==========+========================================+================================+
| R1   | Strobe k+1 comes 470 us after strobe   | serious  | FLASH_PERMIT output. It rises 50 us    | planned top-level test         |
|      | k, 30 us after frame k's trailer. The  |          | after a good frame's trailer and falls | early_strobe                   |
|      | driver flashes frame k with too little |          | at every strobe and fault, and the     |                                |
|      | lead, and a DARK frame sent after the  |          | driver shows dark while it is low. The |                                |
|      | strobe is too late. A strobe at 430 us |          | frame and the rest of its stripe go    |                                |
|      | flashes a half-loaded frame.           |          | dark and the stripe is flagged.        |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| R2   | Frame k is late at a deadline of 450   | serious  | DEADLINE defaults to 445 us. ABORT is  | planned top-level test         |
|      | us. ABORT waits behind up to a row of  |          | injected at the serializer side of the | deadline                       |
|      | codes (1.7 us), so the DARK frame is   |          | code FIFOs, and ABORT plus DARK take   |                                |
|      | complete only at 450.2 to 452 us,      |          | under 2 us.                            |                                |
|      | inside the driver's 50 us lead.        |          |                                        |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| R3   | The sram domain is reset alone for 1   | serious  | An sram or rx reset, a dropped word or | planned top-level test resets  |
|      | us while stripe S+1 fills. About 30    |          | a FIFO overflow during a fill flags    |                                |
|      | words are lost, S+1 has already passed |          | the stripe in fill. Half ownership,    |                                |
|      | its CRC checks and is exposed with     |          | stripe state and flags live in the     |                                |
|      | stale pixels. Half ownership could     |          | ctrl domain, which only a board reset  |                                |
|      | also fall back to its reset value.     |          | clears.                                |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| R4   | pix is reset alone in frame 10. The    | serious  | A domain reset resets both sides of    | planned top-level test resets  |
|      | sram side's sent-row count stays at    |          | every crossing it touches, and both    |                                |
|      | 2,940 while the pix side's released    |          | are released together. Row FIFO and    |                                |
|      | count returns to 0, so every later     |          | row credit are also cleared at every   |                                |
|      | stripe starves or overruns the ring.   |          | stripe start.                          |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| R5   | Link A's clock stops 20 us before the  | serious  | Reception closes on both end-of-stripe | planned top-level test         |
|      | end of stripe S+1. Its end-of-stripe   |          | packets, on a later stripe number on   | rx_clock_stop                  |
|      | packet never comes, so the swap waits  |          | either link, or at the end of the old  |                                |
|      | for ever, or the next stripe's packet  |          | exposure. End-of-stripe packets carry  |                                |
|      | completes the wrong stripe.            |          | the stripe number. An incomplete       |                                |
|      |                                        |          | stripe is flagged.                     |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| R6   | A write floor of one slot in four      | serious  | Read bursts are capped at one source   | planned full-length run with   |
|      | gives 23.3 M words a second at 70%     |          | row (58 words) and writes take         | both links at line rate across |
|      | efficiency, below the 35.6 M line-rate |          | priority while a write FIFO holds more | a swap, reporting the peak     |
|      | input. An uncapped 110-row prefetch    |          | than 256 words. The specification      | write-FIFO level               |
|      | refill (91 us) then leaves a backlog   |          | derives the FIFO depth from the burst  |                                |
|      | of about 1,120 words, more than two    |          | length.                                |                                |
|      | 512-word FIFOs hold.                   |          |                                        |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| R7   | A 70-frame stripe is 112.5 Mbit. At    | serious  | The rasterizer rate needed for each    | planned full-length runs of    |
|      | exactly 3.15 Gb/s it takes 35.7 ms to  |          | stripe length is stated (48 frames at  | consecutive 70-frame stripes   |
|      | arrive, longer than the 35.5 ms of its |          | 3.15 Gb/s with the 288-row window,     | at 3.17 Gb/s with no dark      |
|      | predecessor's exposure, so frame 0 of  |          | 3.17 Gb/s for 70 frames, against 3.60  | frame, and at 3.15 Gb/s        |
|      | every such stripe is late.             |          | Gb/s of link payload). A late swap     | showing the late-swap fault    |
|      |                                        |          | sends the stripe dark and flags it     |                                |
|      |                                        |          | (LATE_SWAP).                           |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| R8   | The lead-in strobe of a stripe has no  | serious  | The board sends a DARK frame after     | planned top-level tests smoke  |
|      | frame of its own, so the driver        |          | every stripe's last frame and after    | (first stripe after reset) and |
|      | flashes whatever it still holds, the   |          | reset, and FLASH_PERMIT is low at the  | rot (two stripes)              |
|      | previous stripe's last frame or its    |          | lead-in strobe.                        |                                |
|      | power-up contents.                     |          |                                        |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| R9   | Stripe n+1's rotation, origin and      | serious  | Per-stripe registers and all tables    | planned top-level test rot     |
|      | tables can only be written while       |          | have two banks, switched with the      | (two stripes, different banks) |
|      | stripe n is exposed, so stripe n's     |          | half. An interrupt tells the           |                                |
|      | remaining frames would use them. The   |          | controller when a bank is idle.        |                                |
|      | gain and offset table alone takes 2.6  |          |                                        |                                |
|      | ms over SPI.                           |          |                                        |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| R10  | Only SRAM1 and SRAM2 had the extra     | minor    | Every slice has the same pipeline      | planned SRAM check of the      |
|      | pipeline register, so a read would     |          | depth in both directions.              | testbench on every SRAM word   |
|      | take pixels 0 to 5 from address A+1    |          |                                        |                                |
|      | and pixels 6 to 17 from A.             |          |                                        |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| S1   | A dose outside the level table (CS     | serious  | The corrected dose is clamped to       | model test                     |
|      | above L[31] or below L[0]) charges     |          | L[0]..L[31] before the residue is      | bright_area_leaves_no_residue  |
|      | every mirror with the difference,      |          | added, and the row residue B is        | (passes), planned top-level    |
|      | which is discharged as stray light     |          | clamped to -8,192..8,191, which bounds | test saturate                  |
|      | into the next dark area.               |          | abs(E) at 14,564.                      |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| S2   | A pix reset loses the strobe count, so | serious  | The strobe count and stripe position   | planned top-level test resets  |
|      | the next stripe is exposed one or more |          | live in the ctrl domain with their own |                                |
|      | strobes out of place.                  |          | strobe synchronizer and count through  |                                |
|      |                                        |          | every other domain's reset. pix        |                                |
|      |                                        |          | receives only frame starts. After a    |                                |
|      |                                        |          | pix reset the rest of the stripe is    |                                |
|      |                                        |          | dark and flagged, and the next stripe  |                                |
|      |                                        |          | starts at its own lead-in strobe.      |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| S3   | A bank can swap in while the           | serious  | COMMIT register, written last with the | planned top-level test rot     |
|      | controller is still loading it. A full |          | stripe number. A bank that is          |                                |
|      | load (594 grid values, 2,048 column    |          | uncommitted or committed for another   |                                |
|      | values, 32 levels at 32 SCK cycles     |          | number at the swap sends its whole     |                                |
|      | each at 10 MHz) takes 8.6 ms, longer   |          | stripe dark and flagged. Writes to the |                                |
|      | than a 10-frame stripe's 5.5 ms.       |          | bank in use are rejected.              |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+
| S4   | A strobe just before FLASH_PERMIT      | serious  | A strobe counts as good only if the    | planned top-level test         |
|      | rises gives a dark flash that nobody   |          | permit had been high for PERMIT_GUARD  | early_strobe                   |
|      | flags. The driver samples the permit   |          | (200 ns by default, more than the      |                                |
|      | at the strobe, but the sequencer sees  |          | strobe latency plus the driver's skew) |                                |
|      | the strobe about 0.15 us later, when   |          | when the strobe was detected. Any      |                                |
|      | the permit is already high.            |          | other strobe is early.                 |                                |
+------+----------------------------------------+----------+----------------------------------------+--------------------------------+

Two risks were not raised as faults, because no failure could be shown
without data sheet figures: the SRAM interface timing at 133 MHz and the
75 MHz error-diffusion loop on speed grade 7. They are covered by External
interface timing and by the out-of-context timing runs.
