Pattern generator specification
===============================

The board sits between the rasterizer and the driver of a 1,024 x 256
micromirror array. It takes stripes of 64-level gray pixels over two input
links, keeps them in an external SRAM stripe buffer and turns every 1,024 x
256 frame into 5-bit drive codes, 2,000 frames a second. The FPGA is an
LFE5U-85F, speed grade 7, in the CABGA554 package.

Eight identical lanes do the arithmetic. Lane L owns mirror columns 128L to
128L+127 and produces one code per 75 MHz cycle, so a frame takes 32,768
cycles (436.9 us). For every mirror a lane maps the mirror into the stripe
through the stripe's rotation and a distortion grid, interpolates the four
surrounding pixels, applies a per-column gain and offset, and quantizes the
result to one of 32 levels by error diffusion inside its own 128 columns. Two
output links carry the codes to the driver, link A for lanes 0 to 3 and link B
for lanes 4 to 7.

The three SRAMs act as one 2M x 108 memory split into two halves. One half
fills from the rasterizer while the lanes read the other. All stripe
bookkeeping (half ownership, stripe numbers, reception state, strobe count and
the flag log) lives in the ctrl domain, which only a board reset clears. The
other five clock domains can each be reset alone without losing it.

The machine's controller sets the board up through an SPI register port. Port
formats, pins and registers are given in the Pattern generator interface
specification, and the SRAM and link pin timing in External interface timing.

Sizes
-----

===============  ==========  ================================================
Name             Value       Meaning
===============  ==========  ================================================
MIRROR_COLS      1,024       mirror columns
LANES            8           lane L owns columns 128L to 128L+127
LANE_COLS        128
FRAME_ROWS       256         mirror rows a frame (a build parameter, the CI
                             testbench uses 16)
WINDOW_COLS      148         stripe pixel columns 128L to 128L+147 kept by
                             lane L
RING_ROWS        64          line-buffer ring depth in rows
STRIPE_WORDS     58          row stride in words (register, 1 to 64)
PIXELS_PER_WORD  18          6-bit pixels in a 108-bit word
GRID             33 x 9      distortion grid nodes, one every 32 mirrors
LEVELS           32          drive codes and level table entries
===============  ==========  ================================================

The default stride of 58 words is 1,044 pixels, the 1,024 mirror columns plus
a margin of 10 pixels on each side. Down one column X moves by at most 2.55
pixels of rotation (255 rows at 10 mrad), 0.13 pixels of stage yaw (128 rows
either side of the field centre at 1 mrad) and 4 pixels of distortion, so with
X0 at 10 pixels every mirror needs stripe columns 3 to 1,041. The same sum
sets WINDOW_COLS. Lane L needs columns 128L+3 to 128L+144 with X0 at 10
pixels. They lie inside its 148 columns for any X0 from 6.8 to 13.3 pixels,
where the window without yaw allowed 6.6 to 13.4.

Lane arithmetic
---------------

Every value below is an integer and the RTL, the reference model and the
testbench compute exactly these integers. ``>>`` on a signed value is an
arithmetic shift (floor division by a power of two). No step wraps for
parameters inside the limits listed at the end of this section.

Coordinates
~~~~~~~~~~~

Mirror (c, r) of frame k, with c in 0..1023 and r in 0..FRAME_ROWS-1, maps to
stripe coordinates X and Y with 24 fractional bits::

  X     = X0_k + c*COS_k - r*SIN_k + 4*DX(c, r)
  Y     = YB_k + c*SIN_k + r*COS_k + 4*DY(c, r)

X0, Y0 and PITCH are 40-bit two's complement values in Q16.24. COS and SIN are
32-bit two's complement values in Q8.24, cos(t) and sin(t) of the stripe
rotation t. YAW[k] is the stage yaw of frame k, a signed 16-bit angle in units
of 2^-24 rad (0.06 urad) from the stripe's yaw table. The frame values are::

  DC    = (YAW[k]*COS) >> 24            DS    = (YAW[k]*SIN) >> 24
  COS_k = COS - DS                      SIN_k = SIN + DC
  X0_k  = X0 + 512*DS + 128*DC          YB_k  = YB(k) - 512*DC + 128*DS
  YB(k) = Y0 + k*PITCH

This is a first-order rotation of frame k by its yaw about the field centre,
mirror (512, 128), where the stage position is measured. At 1 mrad it differs
from an exact rotation by less than 0.0003 pixel at the field corners, far
below the 1/256 pixel of the interpolation fraction. A table of zeros gives
COS_k = COS, SIN_k = SIN, X0_k = X0 and YB_k = YB(k), the coordinates of a
board without yaw. For example, YAW[k] = 16,777 (1 mrad) with COS = 2^24 and
SIN = 0 gives DC = 16,777 and DS = 0, so the frame turns by 1 mrad and its
rows move by -0.5 pixel at the left edge of the field and +0.5 pixel at the
right edge.

The RTL builds these sums incrementally, one add a mirror on each axis, and
gets the same integers. Every intermediate fits 40 bits signed.

DX and DY come from the distortion grid. Node (gr, gc) sits at mirror (32gc,
32gr) and holds two 16-bit two's complement values GX and GY in Q4.12 pixels.
With gc = c >> 5, fc = c & 31, gr = r >> 5 and fr = r & 31::

  DX = (GX[gr][gc]*(32-fc)   + GX[gr][gc+1]*fc)   * (32-fr)
     + (GX[gr+1][gc]*(32-fc) + GX[gr+1][gc+1]*fc) * fr

DY is formed the same way from GY. DX is in Q.22, so 4*DX is in Q.24 and no
rounding is involved.

Pixel fetch
~~~~~~~~~~~

::

  XI = X >> 24      FX = (X >> 16) & 255
  YI = Y >> 24      FY = (Y >> 16) & 255

The four neighbors are P(XI, YI), P(XI+1, YI), P(XI, YI+1) and P(XI+1, YI+1).
P(col, row) is the stored 6-bit pixel, or 0 when any of these holds:

* col < 128L or col > 128L+147 (outside lane L's window),
* col >= 18*STRIPE_WORDS,
* row < WS(k) or row >= WS(k) + ROW_COUNT (outside the frame's row window),
* row < 0 or row >= STRIPE_ROWS.

The frame's row window starts at WS(k) = (YB(k) >> 24) + ROW_OFS. ROW_OFS
(signed 16-bit) and ROW_COUNT (1 to 1,024) are per-stripe registers. The
window is formed from YB(k) and not from YB_k. The stripe buffer controller
forms the same WS(k) for the row stream on its own, and the two must agree
row for row, so the yaw never moves the window. Its shift of YB_k is counted
as skew in the sums below.

We size the default window from the largest rotation, yaw and distortion.
Relative to YB(k) >> 24, the fraction of YB(k) adds 0 to 1 row. The skew
across a mirror row, c*SIN_k - 512*DC = c*SIN + (c - 512)*DC, adds at most
1,023*SIN + 511*DC, which is 10.74 rows of either sign at 10 mrad of rotation
and 1 mrad of yaw (DS is at most 167 units, 0.00001 rows, and is left out of
these sums). r*COS_k adds 0 to 255 and 4*DY adds -4 to +4. Y therefore lies between -14.75 and 270.75
rows, YI between -15 and 270, and with the bilinear neighbor rows -15 to 271
are needed. The window ROW_OFS = -16, ROW_COUNT = 288 covers rows -16 to 271,
one spare row at the top and none at the bottom. Every frame of a stripe reads
288 source rows.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

With P00 = P(XI, YI), P10 = P(XI+1, YI), P01 = P(XI, YI+1) and P11 =
P(XI+1, YI+1)::

  H0   = 256*P00 + FX*(P10 - P00)
  H1   = 256*P01 + FX*(P11 - P01)
  V    = 256*H0 + FY*(H1 - H0)             0 <= V <= 63*65,536
  DOSE = (65*V + 32,768) >> 16             0 <= DOSE <= 4,095

DOSE is 65 times the interpolated pixel value, so pixel value 63 gives dose
4,095.

Dose correction
~~~~~~~~~~~~~~~

GAIN[c] is unsigned 16-bit Q2.14 (16,384 is unity). OFFSET[c] is signed 16-bit
in dose units. The level table L[0..31] holds 12-bit levels and L[0] is the
dark level::

  CORR = ((DOSE*GAIN[c] + 8,192) >> 14) + OFFSET[c]
  CS   = min(max(CORR, 0), 4,095)          corrected dose, for statistics
  A    = min(max(CS, L[0]), L[31])         dose fed to the halftoner

A is clamped to the ends of the level table before any residue is added. A
dose that no level can reach would otherwise charge every mirror with the
difference, to be discharged into the next dark area as stray light. The
halftoner relies on this clamp, so L[0] <= A <= L[31] is a precondition of the
next step.

Halftoning
~~~~~~~~~~

The level table must be strictly increasing (L[q] > L[q-1]). A bank whose table
is not is refused at commit. The thresholds are::

  T[q] = L[q-1] + ((L[q] - L[q-1] + 1) >> 1)       q = 1..31

T[0] is not used. A value exactly halfway between two levels goes to the upper
one (with L[4] = 100 and L[5] = 130, T[5] = 115, and U = 115 gives Q = 5).

Each lane diffuses over its own 128 columns, j = c - 128L, and every frame
starts with zero residue. For each row, j runs from 0 to 127::

  U  = A[j] + B[j] + RC                    RC = 0 at j = 0
  Q  = number of q in 1..31 with U >= T[q]
  E  = U - L[Q]
  R  = (7*E) >> 4                          right share, becomes RC
  DL = (3*E) >> 4                          down-left share
  D  = (5*E) >> 4                          down share
  DR = E - R - DL - D                      down-right share

Q is the mirror's code. Shares that would leave the lane go straight down, so
no residue is lost and lanes never exchange data. At j = 0 the down share
becomes D' = D + DL, at j = 127 it becomes D' = D + R + DR and no right share
is passed on, and elsewhere D' = D. The residue for the next row is::

  S[j] = D'[j] + DL[j+1] + DR[j-1]         terms outside 0..127 are 0
  B[j] = min(max(S[j], -8,192), 8,191)

B is 0 for row 0 of every frame and the shares of the last row are dropped.

The clamp of B bounds the loop. With abs(B) <= 8,192 and RC at most 7/16 of
the previous E, the error stays within -14,564 <= E <= 14,561. The lower end
is a fixed point (E = -8,192 + ((7*E) >> 4) at E = -14,564, because R rounds
down), so E and U fit 16 bits signed. With a sensible level table the clamp
never acts. The reference model counts every time it acts (clamp events) and
reports the count with the dose statistics.

Limits
~~~~~~

The controller must keep these limits. The board checks the ones marked with
an asterisk, when the value is written or when the bank is committed:

* \* abs(SIN) <= 167,772 (10 mrad),
* \* 16,776,376 <= COS <= 16,777,216,
* \* abs(YAW[k]) <= 16,777 (1 mrad) for k = 0..FRAMES-1,
* \* every grid value in -16,384..16,384 (4 pixels),
* \* levels strictly increasing, each 0..4,095,
* \* FRAMES 1..70 and ROW_COUNT 1..1,024,
* \* STRIPE_ROWS * STRIPE_WORDS <= 1,048,576 (one half), at the swap,
* \* STRIPE_ROWS <= 32,768 (the signature stores), at the commit,
* every X and Y of every frame within 40 bits signed,
* X0 from 6.8 to 13.3 pixels, so that every lane's window holds its columns
  (see Sizes),
* ROW_OFS and ROW_COUNT cover every source row of the frame,
* ROW_OFS >= -40 (see Line-buffer ring),
* \* STRIPE_ROWS equal to the rows that the rasterizer sends for the stripe,
  at the swap.

The yaw limit is checked on its own and not summed with SIN, so every stripe
that a board without yaw accepts is still accepted with any legal yaw table.
The window and ring sums above hold with 10 mrad of rotation and 1 mrad of
yaw together.

Stripe buffer
-------------

Layout
~~~~~~

Pixel p (0..17) of a word is bits 6p+5..6p. SRAM0 holds bits 35..0 (pixels 0
to 5), SRAM1 bits 71..36 and SRAM2 bits 107..72. Address bit 20 selects the
half. Word w of stripe row ``row`` sits at ``half*2^20 + row*STRIPE_WORDS +
w``. A half holds 1,048,576 words, so a 58-word stripe can have 18,078 rows. A
stripe of F frames with the usual pitch of 256 rows has (F-1)*256 + 288 rows,
which limits F to 70 (17,952 rows).

Halves and banks
~~~~~~~~~~~~~~~~

The receiver owns one half (the fill half) and the lanes read the other (the
exposure half). The per-stripe registers and all tables (grid, gain, offset,
levels and yaw) have two banks, and bank b always goes with half b. After a board
reset stripes alternate between half and bank 0 and half and bank 1, starting
with 0. A swap hands the fill half to the lanes and opens the other half for
the next stripe. It happens when both of these hold:

* reception of the fill stripe has closed,
* the previous exposure has taken all of its F+1 strobes (or there is none).

A swap never waits on a link, because reception closes at the end of the old
exposure at the latest. A swap also never happens in the same ctrl cycle as a
strobe. The strobe is counted first.

Every stripe needs its own commit. The controller loads the idle bank while
the previous stripe is exposed and then writes the stripe number to the bank's
COMMIT register last. The board checks the bank's limits and level order at
the commit. When a bank leaves use at the end of its stripe, the board clears
its commit and raises the bank-idle interrupt. The table contents stay, so a
table that does not change need not be written again.

A full load of one bank is 594 grid values, 2,048 gain and offset values, 32
levels, 18 bank registers, up to 70 yaw entries and COMMIT, 2,763 words. Sent
as seven bursts at 10 MHz it takes 2,763 x 24 SCK cycles plus seven command
words, 6.65 ms, longer than the 5.5 ms of a 10-frame stripe, so a load can
still be running when the swap comes. The swap therefore checks the bank. If it is not committed, or was
committed for another stripe number than the one received, the whole stripe is
sent dark and flagged. A write to the bank that is in use is rejected and has
no effect, and any write to the idle bank withdraws its commit. So does a
failed SPI check that may have reached the idle bank, which also fails the
bank's next COMMIT (Pattern generator interface specification, SPI port).

Reception
~~~~~~~~~

A fill opens at the swap with an expected stripe number, one more than the
stripe just swapped in (the number its bank was committed for, or the number
received for an uncommitted bank), or 0 after a board reset. Stripe numbers
are 16 bits and compared modulo 2^16, so "at or above" means a difference
below 32,768. Words are taken from the two link FIFOs in turn and judged in
order:

* The first word with a number at or above the expected one sets the fill
  stripe. Link error words carry no number and are only counted.
* Words with lower numbers are dropped and counted.
* Words with the fill stripe's number are written to the fill half.
* A word with a later number on either link closes reception.
* The second end-of-stripe packet (one from each link) closes reception.
* The end of the old exposure closes reception.

Reception closes complete only when every one of these holds: both
end-of-stripe packets arrived with good CRCs, no tile failed its CRC, no link
error was seen, neither write FIFO overflowed, each link's good-tile count
equals the tile count in its end-of-stripe packet, the two packets give the
same row count, and the number of words written equals that row count times
STRIPE_WORDS. Any other close flags the stripe (cause INCOMPLETE, with CRC,
DROP or the reset causes where they apply).

Stripe geometry
~~~~~~~~~~~~~~~

A complete close only shows that the right number of words arrived. The
geometry checks show that they form the stripe that the bank was committed
for, with every word on its own address, and any failure sends the whole
stripe dark with cause GEOMETRY. The rules are listed in the Pattern generator
interface specification, section Stripe geometry. They are judged in three
places:

* The receiver judges each tile's column bound against its copy of
  STRIPE_WORDS when it takes the header, and passes the result and the tile's
  row end (first row + rows) to the stripe buffer controller with the tile's
  end.
* The stripe buffer controller keeps the highest row end of the fill and two
  40-bit sums, that of the half addresses it writes and that of the word count
  before each write (0 + 1 + ... + N-1 = N(N-1)/2 after N words). At the
  close it compares the row end with the end-of-stripe rows and, when the word
  count matches, the two sums, and reports one geometry bit with the fill
  state.
* The sequencer judges the end-of-stripe rows against the bank's STRIPE_ROWS,
  STRIPE_ROWS x STRIPE_WORDS against the half, and STRIPE_WORDS against the
  fill's copy, at the swap. It forms the size by shift and add from the
  STRIPE_ROWS that the last commit check took and the fill's copy, so the swap
  waits until 20 ctrl cycles (0.4 us) have passed since the commit state of
  the fill bank, that STRIPE_ROWS or the copy last changed, and until a cycle
  after the close. A commit check that ends just before the swap can
  therefore delay it by up to 0.4 us.

Each fill takes its own copy of STRIPE_WORDS when it opens, and the stripe is
exposed with that copy, so a change of the register never reaches a stripe
that is already being received or exposed. If the register changes before the
fill has taken a word, the fill starts again with the new value. Later the
stripe keeps its copy and fails at its swap, because the receivers compute
addresses with the register as written.

For example, a 544-row stripe at 64 words needs 34,816 words, and its address
sum is 34,816 x 34,815 / 2 = 606,059,520. A header that gives a tile of 8 rows
(512 words) the first row 64 in place of 128 moves that sum by 512 x 4,096 =
2,097,152 while the count and both bounds still hold. Two misplaced tiles
whose moves cancel exactly are not caught.

Row stream
~~~~~~~~~~

For frame k of the stripe being exposed, the stripe buffer controller sends
rows n = 0..ROW_COUNT-1 of the window, stripe row WS(k)+n, each as
STRIPE_WORDS words in order. A row outside 0..STRIPE_ROWS-1 is sent as zero
words without an SRAM access. Frames follow each other without a gap, so the
rows of frame k+1 are prefetched as soon as the ring has room.

The row sequencer offers each row into a one-row register as soon as the ring
has a slot for it (s < released + 64), at most once every four sram cycles,
and the row counts as sent from that offer. The word stage takes the offered
row in the cycle in which it pushes the last word of the row before, or at
once when it is idle, and then pushes one word a cycle while the read queue
has room. Rows of 4 or more words therefore follow each other without a lost
cycle, and shorter rows come at most once every four cycles. For example,
three frames of 288 rows of 58 words, read without a stall, take 50,112 words
in 50,126 cycles from the exposure start (the row sequencer alone; once the
row FIFO is full, reads follow the lanes at one word a pix cycle).

Line-buffer ring
~~~~~~~~~~~~~~~~

Rows are numbered from the start of the stripe's exposure with the sequence
number s = k*ROW_COUNT + n. Every lane stores sequence s in ring slot s mod
64, keeping the nine source words that cover its 148-pixel window. A lane
releases rows in order. After finishing mirror row r of frame k it releases
every s below k*ROW_COUNT + m - WS(k), where m is the lowest YI of its columns
on row r, and after its last row it releases every s of frame k. The released
count (the lowest unreleased s) of the slowest lane goes back to the sram
domain, and the stripe buffer controller sends row s only when s < released +
64. A slot is therefore rewritten only after every lane has released its old
row.

Release is safe because Y rises by more than 0.74 rows from one mirror row to
the next. COS_k/2^24 is at least 0.99994, and the grid can change 4*DY by at
most 8 pixels over 32 mirror rows (0.25 rows a mirror row). So YI never falls
down a column, and no later mirror row of the frame needs a row below the
current minimum.

We size the ring from the spread of rows that are held at once. At one mirror
row the rows needed across all columns spread over 1,023*SIN_k, 11.25 rows at
10 mrad of rotation and 1 mrad of yaw, plus 8 rows of distortion. YI then
takes at most 21 values, and with the neighbor 22 rows are held. The frame
boundary is the tightest point, because the row stream sends every row of
frame k's window before the first row of frame k+1. Take SIN > 0. On the last
mirror row of frame k, Y lies at least 250.47 rows above YB(k) >> 24 (254.98
rows of 255*COS_k, less 0.51 of yaw skew at c = 0 and 4 of distortion), so
the rows held run from window row 266 to 287, 22 rows. On the first mirror
row of frame k+1, Y lies below 15.74 rows (1 of fraction, 10.74 of rotation
and yaw, 4 of distortion), so window rows 0 to 32 are needed, 33 rows. With
SIN < 0 the split is 32 and 23 rows. Either way at most 55 of the 64 slots
are in use, so the rows for a frame's first mirror row are in the ring before
the last row of the previous frame is finished, and the lanes never wait at a
frame start. Inside a frame 42 slots are left for prefetch, which covers the
write turns of the SRAM arbiter. Without yaw the figures are the same except
for 22 rows on the first mirror row with SIN < 0 and 43 slots of prefetch.

The same sums set two limits on other windows. The frame boundary needs
ROW_COUNT - 233 slots whatever ROW_OFS is, so a window of more than 297 rows
makes the lanes wait at every frame start. The first mirror row needs window
rows up to 16 - ROW_OFS, and below ROW_OFS = -47 they no longer fit in 64
slots at once, so the ring deadlocks. We keep ROW_OFS at -40 or above to leave
a margin. The board checks neither.

SRAM arbitration
~~~~~~~~~~~~~~~~

Reads take the bus by default. A read burst is at most one source row, and
after each row that ends with writes waiting the writes get a turn of up to
one row's worth of cycles (STRIPE_WORDS). Writes also take priority while
either write FIFO holds more than 256 words. The bus idles one cycle at every
change of direction.

We size the write FIFOs from the longest read burst. A burst of 58 words lasts
0.44 us including the turnaround (0.48 us at the largest stride of 64). The
two links carry at most 3.84 Gb/s, which is 35.6 M words a second even if
every 108-bit word took only 108 bits on the wire. A burst therefore delays at
most 16 words in total (17 at the largest stride), about 8 on each link. The
write turn after the burst drains them at up to 100 M words a second from each
FIFO (three words in four sram cycles, the rate of the FIFO's read side), while
at most 17.8 M a second come in on each link. The level of a write FIFO thus
stays near 8 words plus the crossing's few words of latency. With 512 words
and priority at 256, a FIFO would need 16 read bursts in a row without a write
turn to reach the priority mark, which the arbiter never allows. A write FIFO
that is ever full flags the stripe in fill (cause DROP).

The row broadcast FIFO (sram to pix) is 512 words deep. Reads stop while it is
within the SRAM read pipeline's depth plus a few words of full, so every read
already issued has room.

Protocol model check
~~~~~~~~~~~~~~~~~~~~

Half ownership and the close of reception are checked with two Murphi models
in ``formal/``, which ``make model`` runs with rumur outside CI. The first,
``stripe_buffer.m``, works at the level of messages. It has the two links with
their tiles and end-of-stripe packets, the fill and exposure state of the
sequencer with the swap and the bank commit, the command crossing to the sram
domain, the fill of the stripe buffer controller with its write queue, the two
SRAM halves, and resets of rx_a, rx_b and sram. A link can deliver a packet,
corrupt it or drop it, and a link in reset loses its packets. A command that
the stripe buffer controller does not expect in its present state is an error.
The second, ``sbuf_rx_pipeline.m``, follows the word pipeline of the stripe
buffer controller cycle by cycle. A word is picked from a link FIFO, its
stripe number is compared with the fill state in the next cycle, and the
result is acted on in the cycle after that. The model has the stall of the RTL
while the fill stripe is unknown and its kill of a word compared in the cycle
of a fill start, and no other stall or bypass.

==================  ========  ====================================================
Property            Run       Checked
==================  ========  ====================================================
ownership           safety    no write lands in a half while the row stream reads
                              it or while an unflagged stripe is exposed from it,
                              and no exposure starts on the half being filled
data                safety    when a frame of an unflagged stripe is built, every
                              word of its half holds that stripe's good data
order               safety    a swap takes the expected stripe number or a
                              later one
progress            progress  from every state, once resets and link faults stop,
                              an unflagged stripe is exposed again
no wait on a link   silent    from every state, once the rasterizer falls silent
                              and resets stop, the next stripe is still swapped
                              in, unless no exposure is running that could end
                              the fill (the first stripe after a board reset)
decision            pipeline  every word is acted on as the fill state of that
                              cycle decides
queue               pipeline  a queued word belongs to the fill that judged it,
                              the close is posted only with the queue empty,
                              and the queue does not overflow
==================  ========  ====================================================

We use the smallest sizes at which requests collide. Each link carries one
tile of one word, so both links write into every fill and their end-of-stripe
packets race. A stripe has one frame, so its only strobes are the lead-in and
the last one. The write queue holds one word, and one domain at a time is in
reset. Stripe numbers run from two below to two above the expected one and are
compared as integers, which is what the compare modulo 2^16 gives for numbers
this close. The pipeline model has stripe numbers 0 and 1, a write queue of
7 entries, which keeps the margin of 6 entries that the RTL leaves, and the
push that the arbiter's queue count sees one cycle late.

==========  ===========  ============  ======
Run         States       Rules fired   Time
==========  ===========  ============  ======
safety      9,993,626    74,834,327    42 s
progress    977,204      6,792,932     28 s
silent      5,126,368    42,157,694    154 s
pipeline    7,299,575    91,150,370    84 s
==========  ===========  ============  ======

The times are for six threads, except the pipeline model's, which is for
three. ``make model`` then runs copies of the models
with one planted fault each (for example tiles written to the other half, or a
missing stall in the pipeline) and fails unless every copy fails with its own
message. The planted copies run on one thread, because with several threads
the first violated assertion can differ from run to run. The whole target
takes about fifteen minutes.

To keep each run under five minutes the models leave out what cannot change
the order of events at the halves. The link FIFOs only delay words in order,
so a packet goes straight to the stripe buffer controller, and a late packet
is simply sent later. A status snapshot is read as the present state of the
controller, because snapshots follow each other far faster than commands. The
row stream, the SRAM arbiter and the lanes are left out, and so are the
exposure faults (deadline, early strobe, pix and tx resets), which only turn
the rest of a stripe dark, and the bank write checks, which the controller is
taken to pass. The close timeout is taken to run out only when nothing in
flight would close the fill first. The progress and silent runs leave out the
SRAM contents, which no decision reads, and the progress run also leaves out
rx resets, which lose packets and flag the fill as dropped packets do. The
pipeline model leaves out error words, which it only counts, and the
completeness checks, and it accepts a command from the crossing in any cycle,
more often than the crossing can deliver one.

The specification did not state the following rules, which the models needed.
The RTL follows them and they are part of this specification:

* The sequencer uses the fill status of the stripe buffer controller only once
  a status snapshot shows the latest fill start that the sequencer sent (each
  snapshot carries a count of fill starts). An older snapshot still shows the
  last fill. Run without this rule, the sequencer takes the number of the
  stripe just swapped in as that of the new fill and later swaps it in again.
* When the end of the old exposure closes reception and the stripe buffer
  controller has not confirmed the close 100 us later, the sequencer takes
  reception as closed incomplete. While the sram domain is in reset it does so
  at once. Without this timeout the silent run finds a state from which no
  swap comes.
* A fill start always ends the previous fill of the controller, even one that
  is still open. Words of the old fill that are already queued are still
  written to the old half. This happens only after a close by the timeout, and
  the stripe swapped into that half is then dark, so nothing reads those
  words.
* The end of the old exposure also reaches the controller when its fill has
  already closed, which is the normal case when reception completes early. It
  is then ignored.
* A link error word carries no stripe number, so it flags whatever fill is
  open when it is taken, even if it came from an earlier stripe.

Neither model finds a fault in ownership, data, order or progress. The message
model first stopped on two commands that we had marked as unexpected, and they
led to the third and fourth rules above:

=============================  ===============================================  ========================
Case                           Trace                                            Test
=============================  ===============================================  ========================
end of exposure at a closed    reception of the next stripe completes, then     none needed, this is
fill                           the last strobe of the exposure sends the end    the normal flow
                               of the exposure to the closed fill
fill start at an open fill     a fill start that an sram reset asked for        ctrl unit testbench,
                               leaves only after the last strobe of the         sram_reset_last_strobe:
                               stripe, so it carries reception as ended and     the end of the reset is
                               the new fill in the controller never arms. The   swept over eleven ctrl
                               timeout closes reception 100 us later, and the   cycles around the last
                               next fill start finds that fill still open. In   strobe; one step takes
                               the RTL this needs the last strobe in the last   the timeout, and every
                               ctrl cycle in which the sequencer still sees     step checks the flags,
                               sram in reset.                                   the swap and the next
                                                                                good stripe
=============================  ===============================================  ========================

Stripe buffer data check
------------------------

The checks of the links, the SPI port and the stripe geometry all act before
a word reaches the SRAM pins. The data check covers the stripe buffer itself:
a data or address line that is stuck or bridged on the board, a read capture
that is marginal on a real SRAM, and a write that does not land. The stripe
buffer controller keeps a signature of every stripe row as the row is
written, forms the same signature again whenever the row stream reads the row
back, and marks a row whose two signatures differ. A frame built from a marked
row never gets a good trailer, and its stripe is flagged.

Row signatures
~~~~~~~~~~~~~~

A word at column c of its row (0 to 63) with data d[107:0] contributes::

  S(c, d) = CRC(c, d) * alpha^c

CRC(c, d) is CRC-8 with the polynomial x^8 + x^5 + x^3 + x^2 + x + 1 (0x2F),
initial value 0, no reflection and no final XOR, over the 114 bits c[5], c[4],
..., c[0], d[107], d[106], ..., d[0] in that order. The product is taken in
GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
alpha = x (0x02), which is a primitive element, so alpha^c has order 255 and
multiplying by it is one constant 8 x 8 XOR matrix for each column. A row's
signature is the XOR of the contributions of its words, so it does not depend
on the order in which they are written. With initial value 0 every step is
linear over GF(2), and the signature of data with an error E is the signature
of the data XOR that of E alone.

In the fill, the receiver gives each word its stripe row (the tile's first row
plus the row in the tile) and its column (the tile's first word column plus
the word in the tile row), and the stripe buffer controller adds the word's
contribution into that row's entry in the signature store of the fill half as
it queues the word for the SRAMs. In the exposure, for every row that the row
stream reads from the SRAMs, the controller forms the signature of the
captured words, with the column equal to the word's place in the row, and
compares it with the row's entry of the exposure half's store when the row's
last word is in. A row outside 0..STRIPE_ROWS-1, which the row stream sends as
zero words without an SRAM access, is never checked.

``tools/signature_tables.py`` prints the matrix of alpha^c for every column,
the contribution of every message bit in every column (``--contributions``),
the signature of a given word (``--word``) and the worked example below
(``--example``). ``--check`` repeats the detection figures of the next section,
and ``tests/tools/signature_tables_test.sh`` compares the tool with a
reference of its own.

What the check finds
~~~~~~~~~~~~~~~~~~~~

A row passes with wrong data exactly when the XOR over its columns of
CRC(0, E_c) * alpha^c is zero, where E_c is the error in the word at column c.
The cases that matter follow from that rule:

* One word. CRC-8 with 0x2F has a Hamming distance of 4 up to 119 bits, so
  every error of one, two or three bits in a word, and every burst of up to
  eight bits, gives a nonzero CRC. alpha^c is never zero, so the row fails.
* The same error in every word of a row. The difference is CRC(0, E) * (1 +
  alpha + ... + alpha^(n-1)) for n words. That sum is (alpha^n + 1) / (alpha +
  1), which is zero only when n is a multiple of 255, so it is nonzero for
  every row of up to 64 words, and indeed up to 254. The same holds for a run
  of n consecutive columns from any column s, because the run's sum is
  alpha^s times the sum above. A data line stuck in a uniform field puts the
  same error in every word.
* Errors spread over several words with no such structure escape about one
  time in 256. A slice captured a cycle late is such a case. The error of each
  word is then the XOR of its own and the previous word's bits in that slice,
  and the weights keep these errors from cancelling in pairs. Every row that
  differs from word to word in that slice carries such errors, so a stripe
  passes only if each of those rows escapes.
* The same error E in a set of columns escapes exactly when the weights
  alpha^c of those columns sum to zero, that is when the polynomial made of
  x^c for each column of the set is a multiple of x^8 + x^4 + x^3 + x^2 + 1.
  No set of two columns does this. 198 of the 41,664 sets of three columns in
  0..63 do (the first is 0, 1 and 25, because alpha^25 = alpha + 1), 2,453 of
  the 635,376 sets of four, and the field polynomial itself gives the set 0,
  2, 3, 4 and 8.
* A word read from a wrong address (an address line fault) carries the other
  address's data, so it is an error E = d XOR d' in that word and is found as
  above. A word that holds the same data gives the right image anyway. An
  address line fault misplaces words in many rows at once, and a stripe passes
  only if every one of them does.

For example, take SRAM0's DQ5 stuck at 0 in a uniform field at level 63 with
58 words a row. Data bit 5 is the top bit of pixel 0, so every word reads
0x...FDF in place of 0x...FFF and pixel 0 reads 31 in every word, which is
every 18th column of the image. The error alone has CRC(0, E) = 0x73. The
contributions are:

======  =======  ============  ============  ==========
Column  alpha^c  Written       Read          Difference
======  =======  ============  ============  ==========
0       0x01     0xC9          0xBA          0x73
1       0x02     0x39          0xDF          0xE6
2       0x04     0xE1          0x30          0xD1
3       0x08     0x3D          0x82          0xBF
4       0x10     0x48          0x2B          0x63
8       0x1D     0xA8          0xD6          0x7E
57      0xBA     0xAA          0x69          0xC3
row              0x2A          0x72          0x58
======  =======  ============  ============  ==========

The weights of columns 0 to 57 sum to 0xD3, and 0x73 * 0xD3 = 0x58, so every
row of the field fails. Without the weights the 58 equal differences would
cancel, since their number is even. The same error in columns 0, 2, 3, 4 and 8
alone gives the differences 0x73, 0xD1, 0xBF, 0x63 and 0x7E, whose XOR is
zero, because alpha^8 = alpha^4 + alpha^3 + alpha^2 + 1. That row reads 0x2A,
as written, and passes.

Signature stores
~~~~~~~~~~~~~~~~

Each half has its own store of 32,768 entries of 8 bits, indexed by stripe
row, in 16 EBRs of 2,048 x 9. The fill adds into the store of the fill half
and the row check reads the store of the exposure half. The stores take 32
EBRs, and the wider write FIFO words that carry the row and column take two
more. The commit rule STRIPE_ROWS <= 32,768 follows from the store size. It
binds only stripes narrower than 32 words, because a stripe of 32 words or
more reaches the end of the half (1,048,576 words) first.

The accumulation is a read-modify-write pipeline that takes one word every
sram cycle and forwards its results, so any sequence of rows adds up
correctly, including the same row in consecutive cycles and two links whose
one-word tiles alternate between rows. The last contribution of a fill is in
the store before the fill's close is posted, so the first row check of the
exposure sees it.

An entry must read zero at its row's first write in a fill, whatever earlier
stripes left in it. Each store therefore has a dirty bit, set by every
accumulation and by an sram reset, and a dirty store is cleared in bulk. The
clear writes zeros to all 2,048 addresses of the store's 16 EBRs in parallel,
which takes 2,048 sram cycles, and the store is then clean. The clear of the
store of half H starts, if that store is dirty, when:

(a) the row stream has finished the last row of its stripe in half H and the
    last check result is in,
(b) the sequencer stops the exposure of half H (SRAM_EXPO_STOP with half H),
    once the reads in flight are flushed,
(c) an sram reset is released, for both stores,
(d) a fill of half H starts while its store is dirty (a fill that starts
    again).

A store is never cleared while the row stream reads it. A fill takes no word
from the write FIFOs while its store clears, and the words wait there. The
clear of each store shows in the sram status, and the check's counters
(failed rows, first failure) are cleared only by an sram reset.

When the clear ends
~~~~~~~~~~~~~~~~~~~

A clear takes 2,048 cycles of 7.5 ns, 15.36 us. In normal operation it ends
long before the half's next fill opens. The half is freed at the swap, which
comes at the last strobe of its stripe (strobe F). The row stream runs up to
64 rows ahead of the lanes (Line-buffer ring), so it reads the stripe's last
row, and rule (a) starts the clear, before the lanes finish frame F-1, under
437.9 us after strobe F-1. A nominal strobe F comes 500 us after strobe F-1,
about 62 us later, so the clear has ended about 47 us before the swap. A good
strobe F comes at least LEAD after the frame's trailer, so with the default
LEAD of 50 us the clear ends at least 34 us before any swap that is not
brought forward.

An early strobe brings the swap forward. The stripe then goes dark and the
clear starts when its SRAM_EXPO_STOP arrives (rule (b)), or at the new fill's
start at the latest (rule (d)), once the reads in flight are flushed. The fill
can therefore wait up to 15.36 us plus those few cycles, under 16 us in all,
and so does a fill after an sram reset. The links carry at most 3.70 Gb/s of
pixels after the 14-byte packing of each word (Budgets), 17.1 M words a second
on each link, so at most 274 words a link arrive during the wait. Each write
FIFO holds 512 words, so no word is lost. The level can pass the priority mark
of 256 words, and writes then take the bus until both FIFOs are below it again
(SRAM arbitration).

Acting on a failure
~~~~~~~~~~~~~~~~~~~

A frame whose lanes used a row that failed its check must never get a good
trailer, so the result travels in band with the data and no race against the
trailer decides it. The row's last word carries the failure flag into the row
FIFO, and the write of the broadcast stream is delayed as needed so that the
flag is known when that word is written. Every lane takes the flag. A flag on
a row of frame f marks frame f in each lane: at once if the lane is working
on frame f or has already finished it, and otherwise from the lane's start of
frame f (a row prefetched for the next frame). From then on, until the next
stripe clear, abort or reset, every group of eight codes that the lane pushes
into its code FIFO is marked bad (CODE_BAD), and the frame assembler frames it
like any other group. A frame that holds such a group on either link is ended
with ABORT and a DARK frame on both links in place of its trailer, as a
sequencer abort of that frame would be. It is not counted as an IMAGE frame,
FLASH_PERMIT never rises for it, and the tx status counts it as a data abort.

Neither link may have sent the trailer when the other link takes a CODE_BAD
group, so each link holds the EOF slot of an IMAGE frame until both links have
taken every group of that frame. The link that gets there first sends K28.5
fill slots at the slot rate, as it does for a group missing inside a row, and
both links then send EOF and the trailer in the same slot. The hold costs only
the time by which the links are apart, and the pair is complete exactly when
the later link alone would have completed it. The links must also be at the
end of the same frame (stripe number and index). Both take frames in one order
and an ABORT ends the frame in flight on both, so they are. If they ever waited
at the ends of different frames, both would hold their trailers until the next
ABORT. The close case is a CODE_BAD group that is the last group of a
frame. Its ABORT is pending in both links two tx cycles after the step that
took it, while the EOF slot starts two or three cycles after that step and its
release is planned a cycle later, so the kill is never planned after the
release and takes precedence over it.

The driver therefore sees the bad frame on both links as its header and some
or all of its rows, possibly followed by fill slots, then K30.7 in place of a
later row slot or of the EOF slot, and at once a DARK frame with the bad
frame's stripe number and index. There is no trailer of the frame on either
link, so the driver never shows it. The code FIFOs are flushed up to the next
frame's start, and the next frame goes out whole on both links.

The sequencer flags the stripe with cause 15 SRAM_DATA when, while the stripe
is exposed and not yet dark, the tx count of data aborts or the sram count of
failed rows changes. It then logs the stripe once and sends the rest of it
dark, as for any exposure fault: FLASH_PERMIT stays low, the row stream is
stopped (which starts the store's clear by rule (b)) and the lanes abort.
Because of the second count, a failed row of a frame whose codes were already
complete without it still flags the stripe and darkens the frames after it.
The count usually arrives first, since it crosses in the next status snapshot,
and the going dark then also aborts the frame in progress, even when that frame
did not use the failed row (a row prefetched for the next frame). The rows of
frame 0 are read before the lead-in strobe, so a failure among them makes the
stripe dark before any frame starts. The links then carry DARK frames only,
with no ABORT, because no frame was begun.

The aborted frame is not also reported late. If SRAM_DATA and DEADLINE arise
in the same ctrl cycle, the entry holds SRAM_DATA alone. If another cause has
already made the stripe dark in an earlier cycle, that entry stands alone and
nothing is added. SRAM_DATA in the same cycle as EARLY or a reset cause gives
one entry with every bit.

The number of failed rows since the last sram reset, and the half and stripe
row of the first failure with a valid bit, are kept for service and read
through the SPI port. The first failure is held until the controller clears it
with a write, because reads have no side effects (Pattern generator interface
specification, Domain status registers). The reference model and every code
of a good stripe are unchanged by the check.

Frame sequencing
----------------

Strobes
~~~~~~~

Frames are paced by STROBE, and the strobe count and stripe position live in
the ctrl domain with their own strobe synchronizer. They count through a reset
of any other domain. The pix domain receives only frame-start commands.

The first strobe of a stripe (the lead-in) starts frame 0. Strobe j, for j in
1..F-1, starts frame j, and the driver flashes frame j-1 at it. At strobe F
the driver flashes frame F-1 and the board sends a DARK frame. A stripe of F
frames therefore takes F+1 strobes, and the next strobe is the next stripe's
lead-in. Because the board sends a DARK frame after the last frame of every
stripe and after every board reset, the driver holds a dark frame at every
lead-in strobe.

If the swap has not happened when a stripe's lead-in strobe arrives, the
strobes are still counted from that lead-in. The late stripe is sent dark and
flagged (cause LATE_SWAP) but keeps its F+1 strobes, so the stripe after it
starts at its own lead-in strobe.

Frame values
~~~~~~~~~~~~

The sequencer forms COS_k, SIN_k, X0_k and YB_k of each frame in the ctrl
domain and hands them to the lanes with the frame start, next to WS(k). DC and
DS are formed together by shift and add in 16 cycles, and the sums take two
more. Frame k+1's values are formed as soon as frame k's start has been handed
to the lanes, so they are ready about 0.5 us later, long before strobe k+1.
A frame start waits for its values, which could only delay it if two strobes
came less than 0.5 us apart.

Frame 0 has no previous frame, so its values are formed as the last step of
the working-set load at the swap, which then takes about 0.8 us. A lead-in
strobe that comes before they are ready makes a late swap (LATE_SWAP) like
any other, and the stripe is sent dark. The stripe after it starts at frame 0
with its own YAW[0], and so does every stripe after a pix reset.

The rows of frame 0 are read from about 1.6 us after the swap, once the
working-set load and the stripe clear have ended. At the largest stride a row
and the write turn after it take up to 130 sram cycles (64 reads, a turn of 64
cycles and the idle cycles), so window rows 0 to 32 are in the ring up to
33.5 us after the swap (1.6 us, then 32 x 130 + 64 cycles of 7.5 ns and the
read pipeline). The lanes start frame 0 about 0.25 us after its strobe and
wait for those rows, and the trailer, under 440 us after the strobe without
the wait, passes the default DEADLINE of 445 us once the wait exceeds 5 us. A
lead-in strobe less than 28 us after the swap can make frame 0 late
(DEADLINE), because frame 0 waits for the rows of its first mirror row, which
are read after the working-set load.

Timing registers
~~~~~~~~~~~~~~~~

The timing registers count ctrl cycles of 20 ns.

=============  =======  ========  =============================================
Register       Default  Time      Meaning
=============  =======  ========  =============================================
DEADLINE       22,250   445 us    from strobe detection to the latest trailer
                                  of the frame, seen in the ctrl domain
LEAD           2,500    50 us     from the trailer of a good frame to
                                  FLASH_PERMIT
PERMIT_GUARD   10       200 ns    how long FLASH_PERMIT must have been high
                                  when a strobe is detected
STROBE_FILTER  5        100 ns    how long STROBE must be stable to count
=============  =======  ========  =============================================

A strobe is detected 2 to 3 ctrl cycles (synchronizer) plus STROBE_FILTER
cycles after its rising edge at the pin, at most 160 ns with the defaults.
PERMIT_GUARD must exceed that delay by the driver's own skew, so it must be at
least STROBE_FILTER + 5.

Each count is compared with its register as reached or passed, so a value
written while the count runs takes effect at once. For example, DEADLINE
lowered to 10,000 while a frame is 12,000 cycles old makes that frame late at
once, instead of after 63,536 more cycles (1.27 ms) when the 16-bit count
would come round to it.

Frame timing
~~~~~~~~~~~~

Frame k is built from strobe k and the driver flashes it at strobe k+1, which
needs the frame complete 50 us before. The lanes therefore have 450 us after a
nominal strobe. The deadline sits 5 us earlier so that a DARK frame sent in
place of a late frame is still complete 50 us before a nominal strobe.

===============================================  ===========================
Event                                            Time after strobe k
===============================================  ===========================
strobe detected, FLASH_PERMIT falls              under 0.2 us
lanes start frame k                              about 0.25 us
last code leaves the lanes                       436.9 us plus the pipeline
                                                 (under 1 us)
trailer sent on both links                       under 440 us
deadline (DEADLINE default)                      445 us
DARK frame complete if the deadline was missed   under 447 us
FLASH_PERMIT rises for a good frame              trailer plus 50 us, under
                                                 490 us
strobe k+1 (nominal)                             500 us
===============================================  ===========================

FLASH_PERMIT
~~~~~~~~~~~~

The board cannot recall a frame that is already in the driver, and it cannot
see an early strobe before it arrives. FLASH_PERMIT closes that gap. It rises
LEAD after the ctrl domain has seen the trailer of a good IMAGE frame on both
links, falls at every strobe, and stays low for DARK frames, for the rest of a
flagged stripe and while the fault-pending flag is set. The driver shows the
all-dark frame whenever FLASH_PERMIT is low at its strobe.

The fault-pending flag is set with every flag log entry and cleared only when
the controller writes CLEAR_FLAGS. The controller must therefore read the log
and clear the flag before the next stripe's first permit is due (frame 0's
trailer plus LEAD). Otherwise that stripe's strobes count as early and it is
flagged as well.

The driver samples the permit at the strobe edge, but the sequencer sees the
strobe up to 160 ns later. A permit that rose inside that gap would give a
dark flash that nobody flags. A strobe therefore counts as good only if the
permit had been high for PERMIT_GUARD when the strobe was detected. With the
defaults a permit that rose 80 ns or more before the strobe edge reached the
pin always counts, and one that rose less than 60 ns before never does. Every
other strobe after the lead-in is early. An early strobe is flashed dark by
the driver, and the frame it ends and the rest of its stripe are handled as
late (cause EARLY).

Deadline and ABORT
~~~~~~~~~~~~~~~~~~

A frame whose trailer has not been seen in the ctrl domain DEADLINE cycles
after its strobe was detected is late. The sequencer then sends an ABORT
request to the tx domain. ABORT is injected at the serializer side of the code
FIFOs, so it does not queue behind a row of codes. The DARK frame follows at
once and the code FIFOs are flushed up to the next frame's start. The rest of
the stripe is sent dark and flagged (cause DEADLINE).

Each output link plans every step in the tx cycle before it and holds the plan
in flops (which lane heads it pops, and whether it kills a frame, starts one,
sends a row slot or the last trailer slot), so that the enables of its wide
registers come from a flop. A DARK or ABORT request is first taken into each
link's own request flop, and only that flop enters the plan. The request
therefore acts at the first step that loads its slot three or more tx cycles
after the frame assembler has registered it. Steps are two or three cycles
apart, so K30.7 goes into the first or second slot after the request, 3 to 5
cycles after it. The DARK frame fills the next six slots, and its last slot is
loaded at most 20 tx cycles (0.17 us) after the request. With the crossing
from ctrl (at most 70 ns) and the strobe detection (at most 160 ns), the DARK
frame is complete well inside the 2 us that the frame timing allows. The
top-level test deadline measures it against those 2 us, counted from the
strobe edge plus DEADLINE.

Both links take a request at the same step. A frame whose start-of-frame
codes stand at all four lane heads in the cycle in which the request is
registered can still be started by the next step. With ABORT that frame is
killed at the step after, so K30.7 follows its SOF slot, and with DARK it goes
out whole ahead of the DARK frame. The frame counters and last_info follow a
link's last trailer slot by two tx cycles, and TX_BUSY stays high until they
have been updated.

The flush pops a lane at most every third tx cycle (40 M words a second),
because each stop decision comes from a registered compare of a head that has
not moved for a cycle. A lane writes at most 9.4 M code groups a second, so a
full code FIFO of 128 entries is emptied within about 4.3 us, long before the
next frame's start can arrive.

Faults and resets
-----------------

Every fault makes the affected frames go out dark, holds FLASH_PERMIT low for
them, flags the stripe for rewrite with an entry in the flag log, and raises
the stripe-flagged interrupt. A flagged stripe is rewritten whole, so every
later frame of it is sent dark as well. The board then carries on with the
next stripe without a reset.

===============  ==================================  ========================  ==============================
Cause bit        Failing case                        Detected                  Frames that go dark
===============  ==================================  ========================  ==============================
0 CRC            tile CRC error, or link decode or   receiver, stripe buffer   the whole stripe in fill
                 framing error                       controller
1 INCOMPLETE     missing tile or word, an            stripe buffer             the whole stripe in fill
                 end-of-stripe packet with a bad     controller, at the swap
                 CRC, reception closed incomplete
                 or empty
2 STRIPE         received stripe number is not the   at the swap               the whole stripe in fill
                 committed one
3 CLOCK          receive clock lost while the fill   clock monitor (ctrl)      the whole stripe in fill
                 was open
4 DROP           dropped word or write FIFO          receiver, stripe buffer   the whole stripe in fill
                 overflow                            controller
4 DROP           row broadcast FIFO overflow         stripe buffer controller  the rest of the stripe being
                                                                               exposed
5 DEADLINE       frame trailer not seen by DEADLINE  sequencer                 that frame (DARK) and the rest
                                                                               of the stripe
6 EARLY          strobe before FLASH_PERMIT had      sequencer                 that frame (dark through the
                 been high for PERMIT_GUARD                                    permit) and the rest of the
                                                                               stripe
7 PIX_RESET      pix domain reset                    reset controller          the rest of the stripe being
                                                                               exposed
8 TX_RESET       tx domain reset                     reset controller          the rest of the stripe being
                                                                               exposed
9 SRAM_RESET     sram domain reset                   reset controller          the rest of the stripe being
                                                                               exposed, and the whole stripe
                                                                               in fill or closed and waiting
                                                                               for its swap
10 RX_RESET      rx_a or rx_b reset while the fill   reset controller          the whole stripe in fill
                 was open
11 UNCOMMITTED   bank not committed at the swap      at the swap               the whole stripe
12 PARAMS        bank out of limits, levels not      at the commit, reported   the whole stripe
                 increasing, COMMIT not equal to     at the swap
                 STRIPE_NUM, bank marked by a
                 failed SPI check, or a table with
                 a hole
13 LATE_SWAP     lead-in strobe came before the      at the swap               the whole stripe
                 swap had finished
14 GEOMETRY      stripe rows, stripe size, tile      receiver, stripe buffer   the whole stripe
                 bounds, address sum or the          controller, at the swap
                 STRIPE_WORDS copy disagree with
                 the bank
15 SRAM_DATA     a row read back from the SRAMs      stripe buffer             the frame built from the row
                 failed its signature check          controller, lanes,        (ABORT and DARK) and the rest
                                                     frame assembler,          of the stripe
                                                     sequencer
===============  ==================================  ========================  ==============================

The stripe that is being exposed while a receive clock is lost was received in
full and checked before its exposure began, so its frames are not affected. We
read the customer's "frame built after a lost receive clock" as a frame built
from a stripe whose reception saw the loss.

Flag log
~~~~~~~~

The flag log holds up to 32 entries, each with a stripe number and the cause
bits above. A stripe is logged once, either at the swap with every fill cause
seen so far, or when its exposure first goes dark with the causes of that
moment. A stripe that was dark from its swap gets no second entry. The entry
names the stripe number that its bank was committed for (the number received,
for an uncommitted bank), so a STRIPE entry gives the number that the
controller expected, not the one that arrived.
When the log is full, further entries are dropped and the overflow bit is
set, but the fault-pending flag and the FAULT pin still rise. Register access is described
in the Pattern generator interface specification.

Reads of the log change nothing. The controller reads an entry with a burst
of FLAG_STRIPE and FLAG_CAUSE (24 + 2 x 24 SCK cycles, 7.2 us at 10 MHz),
reads it again if a CRC failed, and removes it by writing its stripe number
to FLAG_ACK (48 cycles, 4.8 us). With the CS_N times of both transactions an
entry takes about 12.4 us, and a burst read of FLAG_COUNT before it adds 2.4
us.

Domain resets
~~~~~~~~~~~~~

Each clock domain has its own reset synchronizer with asynchronous assert and
synchronous release. A domain is reset by RESET_N, by loss of lock of the PLL
that clocks it, or by its DOMAIN_RESET register bit. An rx domain is also held
in reset while its receive clock is lost (no edge for 1 us) and until it has
been back and stable for 100 us. The ctrl domain is reset only by RESET_N or
loss of PLL_PIX lock, and either of them resets every other domain as well,
so a ctrl reset is a board reset.

A reset of one domain also resets both sides of every crossing it touches.
Each side of a FIFO crossing is cleared synchronously at its own clock edges.
Its own domain's reset and the far domain's reset each pass a two-flop
synchronizer first, so the side is cleared at the third edge of its clock
after either reset asserts, or at the fourth after a metastable first stage.
A reset therefore reaches a crossing side only at that side's clock edges,
along paths timed with that side's clock. The pointer and count
synchronizers have three stages, one more than the request's, so that a
pointer that jumps as the far side enters reset reaches no flop before the
clear holds it. Both sides enter reset within 60 ns
of each other (the ctrl side of a handshake takes the domain reset through a
two-flop synchronizer as well), and both are released within ten cycles of
their own clocks (three for a handshake) after the later of the two resets
ends, so FIFO pointers and
the row credit always restart together at zero. The row FIFO, the released
count and the code FIFOs are also cleared at every stripe start, before
prefetch. While a domain is in reset, every port in front of it refuses
transfers. SPI accesses that need it return the refused status, and link words
for it are dropped and the stripe is flagged.

==========  ============================  ======================  ==============================  ============================
Domain      State lost                    Stripes flagged         Crossings reset with it         Refused meanwhile
==========  ============================  ======================  ==============================  ============================
rx_a, rx_b  comma alignment, deskew,      the stripe in fill, if  the link's write FIFO to sram,  link input ignored, reads of
            packet in progress, link      its reception was       its handshakes with ctrl        the link's status registers
            counters, words in the        open (RX_RESET, and                                     refused
            write FIFO                    CLOCK after a clock
                                          loss)
sram        fill and exposure state,      the stripe in fill, a   both write FIFOs, the row       SRAMs deselected and DQ
            write queue, words in both    closed fill waiting     FIFO to pix, the released       released, link words dropped
            write FIFOs and the row       for its swap, and the   count from pix, its handshakes  at the write FIFOs, reads of
            FIFO, both signature stores   rest of the stripe      with ctrl                       the sram status refused
            and the check counters        being exposed
                                          (SRAM_RESET)
pix         lane pipelines, ring, row     the rest of the stripe  the row FIFO, the released      table writes and reads of
            residue, frame parameters     being exposed           count, the eight code FIFOs,    the pix status refused,
            (tables and levels are kept)  (PIX_RESET)             its handshakes with ctrl        frame starts dropped
tx          framer, CRC, link frame       the rest of the stripe  the eight code FIFOs, its       data pairs held low, reads
            counts, words in the code     being exposed           handshakes with ctrl            of the tx status refused
            FIFOs                         (TX_RESET)
ctrl        everything (board reset)      none, the flag log is   every crossing                  every SPI access
                                          cleared
==========  ============================  ======================  ==============================  ============================

The strobe count is kept through every reset except a board reset, so after a
pix, tx or sram reset the rest of the stripe stays dark, the strobes still
count, and the next stripe starts at its own lead-in strobe. After a tx reset
the first frame on the links is DARK. After an sram reset an open fill is
started again, but the stripe in it stays flagged under its own number, even
when none of its words come again and the fill ends empty. A fill that the
sequencer opens while sram is still in reset, at a swap during a long reset,
is flagged as well (SRAM_RESET), so a reset across the end of an exposure can
leave three stripes dark. An sram reset also loses the row signatures of a
stripe whose fill has closed and which waits for its swap, so that stripe is
flagged SRAM_RESET too. Both signature stores are cleared in the 2,048 sram
cycles (15.36 us) after the release, and a fill takes no word until its store
is clear (Stripe buffer data check). A table word that was in the ctrl to pix
crossing when pix entered reset, or that is refused while pix is in reset,
leaves a hole in its table. Every COMMIT of that bank then fails (cause PARAMS
at the swap) until the table has been written again in full. An rx reset while
no fill is open flags nothing.

An sram reset clears the stripe buffer controller's command register at
once, but not the two pad stages and the I/O registers behind it, which have
no reset. The commands already in them still reach the SRAMs. These are at
most three commands, issued in the last three sram cycles before the reset
asserted, and the SRAMs take them at their first three clock edges after it,
so within 22.5 ns. Every write among them goes to the fill half with its own
data, because a write's drive slot is cleared only together with its command
register. Its word lies in the stripe in fill, which the reset flags. A read
among them is harmless, because the read tags are cleared and its word is
dropped. From the fourth SRAM clock edge until the release the SRAMs see no
command.

Clocks and crossings
--------------------

Clocks
~~~~~~

==========  ===========  ======================================  =====================================
Clock       Frequency    Source                                  Drives
==========  ===========  ======================================  =====================================
ref         25 MHz       oscillator on a PLL input ball, bank 0  the three PLLs
sram        133.33 MHz   PLL_SRAM, VCO 800 MHz divided by 6      stripe buffer controller, SRAM output
                                                                 registers and forwarded SRAM clocks
sram_rd     133.33 MHz   PLL_SRAM second output, 6.25 ns after   I/O-cell registers of the SRAM data
                         sram                                    pins, capture and write data
pix         75 MHz       PLL_PIX, VCO 600 MHz divided by 8       lanes, row and code FIFO sides
ctrl        50 MHz       PLL_PIX, divided by 12                  SPI port and the I/O registers of
                                                                 its pins, register file, sequencer,
                                                                 clock monitors
tx          120 MHz      PLL_TX (VCO 480 MHz) 240 MHz edge       output framing and serializers
                         clocks, CLKDIVF by 2
rx_a, rx_b  120 MHz      each link's forwarded 240 MHz clock,    deserializers, decoders, deframers
                         ECLKSYNCB and CLKDIVF by 2
==========  ===========  ======================================  =====================================

All clocks except rx_a and rx_b come from the one 25 MHz reference, so the
rates between pix, tx and sram are exact and do not drift.

Crossing instances
~~~~~~~~~~~~~~~~~~

The dual-clock FIFOs pass Gray-coded pointers through three-flop
synchronizers. The reader takes words from a small ring of flops in front of
the block RAM, and a read only moves the ring's head. The write FIFOs and the
code FIFOs, whose readers run at 133 and 120 MHz, read their block RAMs
through the output registers, so the RAM's 4.85 ns clock-to-output time never
meets a route. Every FIFO's full flag and its reader's view of the block
RAM's contents come from flops, and the write FIFOs and the row FIFO write
their block RAMs from a register stage and show the reader their pointers one
write cycle later, so no decision of the link receivers or the stripe buffer
controller meets a block RAM or a pointer through logic. The flags in flops
also keep a pointer that a synchronizer takes while the far side enters reset
away from the block RAM enables (Domain resets).

The four-phase handshakes hold their word until the acknowledge returns,
deliver it within one source cycle and three destination cycles, and take a
new word at most every seven cycles of each clock. A FIFO's latency bound
holds for a word written into an empty FIFO, from the write clock edge that
takes the word to the read clock edge after which the reader sees it
(rd_empty low). The released count's bound runs from the pix edge at which
the count steps to the sram edge after which the sram side shows it.

======================  ===================================  ====================================  ==================
Crossing                Carries                              Structure                             Latency bound
======================  ===================================  ====================================  ==================
rx_a to sram            data, tile, end-of-stripe and error  dual-clock FIFO, 512 words            70 ns
                        words of link A, in order
rx_b to sram            the same for link B                  dual-clock FIFO, 512 words            70 ns
sram to pix             broadcast row words, with the row    dual-clock FIFO, 512 words            95 ns
                        check flag on a row's last word
pix to sram             released row count (24 bits)         Gray-coded count, three-flop          55 ns
                                                             synchronizer, one step a pix cycle
pix to tx               code groups, marked bad after a      eight dual-clock FIFOs, 128 entries   70 ns
                        failed row, and frame starts, one    each
                        FIFO a lane
ctrl to pix             frame start with the frame values,   four-phase handshakes (two)           60 ns, one word
                        stripe clear, abort, table writes                                          per 240 ns
pix to ctrl             status snapshot                      four-phase handshake                  75 ns
ctrl to sram and back   fill, exposure and check             four-phase handshakes                 70 ns, one word
                        acknowledge commands, status                                               per 200 ns
                        snapshot with the check results
ctrl to tx and back     DARK and ABORT requests, status      four-phase handshakes                 70 ns, one word
                        snapshot                                                                   per 200 ns
ctrl to rx and back     STRIPE_WORDS, link status snapshot   four-phase handshakes, one pair a     70 ns, one word
                                                             link                                  per 200 ns
pins to ctrl            SCK, CS_N, MOSI                      two-flop synchronizers, the first     60 ns
                                                             flop in each pin's input register
pins to ctrl            STROBE                               two-flop synchronizer and glitch      160 ns with the
                                                             filter of STROBE_FILTER cycles        default filter
pins to every domain    RESET_N and the PLL lock outputs     reset synchronizer per domain         3 cycles of each
                                                                                                   clock
ctrl to every domain    DOMAIN_RESET requests                reset synchronizer per domain         3 cycles of each
                                                                                                   clock
rx to sram and back     own and far domain reset of each     two-flop synchronizer into the        4 cycles of each
                        write FIFO side                      side's synchronous clear              clock
pix to sram and back    own and far domain reset of each     two-flop synchronizer into the        4 cycles of each
                        side of the row FIFO and released    side's synchronous clear              clock
                        count, stripe clear of the sram side
pix to tx and back      own and far domain reset of each     two-flop synchronizer into the        4 cycles of each
                        code FIFO side, stripe clear of the  side's synchronous clear              clock
                        tx side
domains to ctrl         domain reset state                   two-flop synchronizers                60 ns
rx clocks to ctrl       clock activity (a 1/16 divider bit)  two-flop synchronizer                 loss seen within
                                                                                                   1 us
sram_rd to sram         captured SRAM read data              related clocks of one PLL, timed,     fixed, 9 sram
                                                             not synchronized                      cycles from the
                                                                                                   read command
sram to sram_rd         SRAM write data and enables          related clocks of one PLL, timed,     6.25 ns
                                                             not synchronized
======================  ===================================  ====================================  ==================

The FIFO and count bounds follow from the stages that a pointer passes. The
pointer reaches the first synchronizer flop through a route that the crossing
check holds within one period of the faster clock, and that flop takes it at
most one read cycle later. The other two synchronizer stages, the flop that
holds the reader's view of the block RAM, the block RAM read and the ring's
count add five read cycles. An output register adds one read cycle more, and
a register stage on the write side one write cycle. The released count passes
its Gray register on pix, the route, three synchronizer stages and an output
register on sram. At the nominal clocks the worst cases are these:

=================  ==========================================  ==========
Crossing           Cycles                                      Worst case
=================  ==========================================  ==========
write FIFOs        1 rx, 7 sram and the route                  68.3 ns
row FIFO           1 sram, 6 pix and the route                 95.0 ns
released count     1 pix, 4 sram and the route                 50.8 ns
code FIFOs         7 tx and the route                          66.7 ns
=================  ==========================================  ==========

The stripe buffer data check adds no crossing. Its flag travels in band in
the row and code FIFOs, its acknowledge as a command of the ctrl to sram
handshake, and its results in the sram status snapshot.

The sram_rd path is timed as a pair of related clocks (falling-edge sram
register 5.0 ns after sram_rd, then the rising edge 3.75 ns later), as set out
in External interface timing.

The first flop of each SPI synchronizer is the input register of its pin, and
MISO leaves from the output register of its own pin on ctrl. The port's timing
at the balls therefore rests on fixed I/O routes, and External interface
timing, section SPI port, gives its budget.

Budgets
-------

Input rate per stripe length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stripe of F frames must be received during its predecessor's exposure, which
lasts F+1 strobe periods when consecutive stripes have the same length, so it
must arrive within (F+1)*500 us. With a pitch of 256 rows and the default
window, the stripe has rows = (F-1)*256 + 288 and bits =
rows*STRIPE_WORDS*108. The rasterizer must then deliver pixel payload at bits
/ ((F+1)*500 us), with STRIPE_WORDS = 58:

======  =======  ==========  ==============
F       Rows     Mbit        Rate, Gb/s
======  =======  ==========  ==============
1       288      1.80        1.80
2       544      3.41        2.27
5       1,312    8.22        2.74
10      2,592    16.24       2.95
20      5,152    32.27       3.07
30      7,712    48.31       3.12
40      10,272   64.34       3.14
48      12,320   77.17       3.150
49      12,576   78.78       3.151
60      15,392   96.42       3.16
70      17,952   112.45      3.17
======  =======  ==========  ==============

At the customer's 3.15 Gb/s the rasterizer keeps up with stripes of up to 48
frames. Longer stripes need up to 3.17 Gb/s. The links carry 3.84 Gb/s of
bytes after 8b/10b, 3.70 Gb/s of pixels after the 14-byte packing of each
108-bit word (108/112), and 3.60 Gb/s after packet overhead even if every tile
is a single row of 58 words (at most 23 bytes of start code, header, CRC and
padding per tile). Every stripe length therefore fits. A stripe that arrives
too slowly is still in reception when its predecessor's exposure ends. That
end closes reception (Reception rules), so the stripe is flagged INCOMPLETE,
swapped in and sent dark for all its F+1 strobes, and the stripe after it
starts at its own lead-in strobe. LATE_SWAP is the cause only when the swap
is held back past the lead-in strobe for another reason.

Output link per row
~~~~~~~~~~~~~~~~~~~

One row of one link is 512 codes, 320 bytes or 80 symbol slots on four pairs,
plus the start-of-row slot, so 81 slots. The lanes deliver a row every 128 pix
cycles (1.7067 us), in which a pair carries 81.92 symbols at 48 M symbols a
second. The margin is 0.92 slots a row (1.1%). It is exact because pix and tx
come from one reference. When a lane's code group is late the link sends a
fill slot inside the row, and the frame header, trailer and idle go between
frames. A whole frame on one link is 256*81 + 6 slots, 432.1 us, under the
lanes' 436.9 us.

SRAM occupancy
~~~~~~~~~~~~~~

=====================  =====================================  ================
Stream                 Arithmetic                             M words/s
=====================  =====================================  ================
writes                 256 rows x 58 words x 2,000 frames     29.7
reads                  288 rows x 58 words x 2,000 frames     33.4
total                                                         63.1
bus                    133.33 MHz, one word a cycle           133.3
=====================  =====================================  ================

The total is 47% of the bus, or 68% of the 93.3 M words a second left at the
customer's assumed 70% efficiency. In the customer's units it is 6.8 Gb/s of
data, 9.7 Gb/s at 70% efficiency, out of 14.4 Gb/s. The read figure is a 12.5%
stripe overlap (288 rows a frame for 256 of pitch) where the customer's
estimate assumed 10%.

Resources
~~~~~~~~~

The estimates are the customer's per-unit figures. The device has 83,640 LUTs,
208 EBRs and 156 multipliers.

=======================================  =====  ==========  =========  =========  ===========
Unit                                     Count  LUTs each   EBRs each  Mult each  Achieved
=======================================  =====  ==========  =========  =========  ===========
Link receiver, deframing, CRC            1      3,000       8          0          see runs/
Stripe buffer SRAM controller            1      3,500       12         0          see runs/
Coordinate generator                     8      1,600       2          4          see runs/
Bilinear interpolator with line buffers  8      1,700       8          4          see runs/
Dose correction and halftoner            8      1,500       2          2          see runs/
Frame assembler and driver link          1      3,200       8          0          see runs/
Sequencer, strobe, register bus          1      1,800       2          0          see runs/
Total                                           49,900      126        80         see runs/
Share of the device                             60%         61%        51%
=======================================  =====  ==========  =========  =========  ===========

After packing, release 1.1 took 70,442 LUT cells, 52,284 flops, 134 block
RAMs and 49 multipliers (seed 1 of its release run), and the netlist of
6c7d3ca, with the checked SPI words and the geometry checks, 71,670 LUT cells
and 53,055 flops (seed 1 of its batch). Release 1.2 takes 71,906 LUT cells,
53,096 flops, 134 block RAMs and 48 multipliers after placement (seed 1 of
its release run). The runs are recorded in runs/pnr_full.md.

The stripe buffer data check may add at most 34 EBRs and 2,000 LUT sites to
release 1.3, and no multiplier or pin. The two signature stores take 32 EBRs
and the wider write FIFOs one each, so the design takes at most 168 of the
208 EBRs with the 134 of release 1.3. Its logic in the sram domain is
registered away from the read capture and the arbiter, and the stripe buffer
controller must still reach 178 MHz out of context.

Reference model
---------------

The reference model (``model/``) is C++ and bit-exact for coordinates,
interpolation, dose correction and halftoning. The testbench compares every
mirror code with it, and the dose statistics come from it.

Case folders
~~~~~~~~~~~~

A case is a folder of plain text files. ``tools/gen_case.py`` writes one from
a ``tests/cases/*.cfg`` description. Signed values are decimal. Trailing
blanks and CR are stripped, the final newline is optional, and a blank line in
the middle of a file is an error.

==================  ==========================================================
File                Contents
==================  ==========================================================
params.txt          lines ``NAME value`` in any order: STRIPE_NUM, FRAMES,
                    STRIPE_ROWS, STRIPE_WORDS, COS, SIN, X0, Y0, PITCH,
                    ROW_OFS, ROW_COUNT and FRAME_ROWS (multiple of 8, 8 to
                    256). A missing, repeated or unknown name is an error.
stripe.hex          STRIPE_ROWS x STRIPE_WORDS lines, row-major, each a
                    108-bit word as 27 hex digits, most significant first
grid.txt            594 values in the order (gr*33 + gc)*2 + comp, comp 0 for
                    GX and 1 for GY
gain.txt            1,024 values
offset.txt          1,024 values
levels.txt          32 values
yaw.txt             exactly FRAMES values, YAW[0] to YAW[FRAMES-1]. The file
                    must be present, with zeros for a stripe without yaw.
spi_bank0.hex,      the SPI writes that load the case into bank 0 or 1, lines
spi_bank1.hex       ``aaaa dddd`` in hex, ending with the COMMIT write
spi_global.hex      the STRIPE_WORDS write
==================  ==========================================================

The SPI files write the bank registers, levels, grid, gain, offset and the
FRAMES entries of the yaw table at the addresses of the register map, and
COMMIT last. The yaw entries are written even when they are all zero. 40-bit
values are written as bits 15..0, 31..16 and 39..32, and ROW_OFS, offsets,
grid values and yaw entries as 16-bit two's complement.

The model also checks a case against the limits above, and in addition that
STRIPE_NUM is 0..65,535, ROW_OFS fits 16 bits, X0, Y0 and PITCH fit 40 bits,
and X0_k, YB_k and every X and Y of a full 256-row frame fit 40 bits. Because
the yaw gives each frame its own values, this is checked for every frame of
the stripe.

Command line
~~~~~~~~~~~~

::

  slm_model --case DIR [--frames A:B] [--codes FILE] [--stats FILE]

``--frames A:B`` runs frames A to B-1 and ``--frames A`` frame A alone, and
without it every frame is run. The codes file has one line per mirror row,
1,024 two-digit lowercase hex codes separated by single spaces, in the order
(frame - A)*FRAME_ROWS*1,024 + row*1,024 + column. The model exits with status
2 on invalid input and gives the reason on stderr.

Dose statistics
~~~~~~~~~~~~~~~

The statistics file starts with the case, the frame range and the level table,
then gives for every frame:

===================  =========================================================
Figure               Definition
===================  =========================================================
mirrors              mirrors in the frame
mean error           mean of L[Q] - CS over the frame
RMS error            square root of the mean of (L[Q] - CS)^2
clamp events         times the residue clamp of B acted
max abs(E)           largest abs(E) in the frame
window misses        neighbor fetches inside the stored stripe that were
                     zeroed by the lane window or by the row window, counted
                     separately
histogram            mirrors at each code Q, 32 bins
column means         mean L[Q] of each mirror column, eight lines of 128, one
                     a lane
===================  =========================================================

CS is the corrected dose saturated to 12 bits, before the level clamp, so the
dose error includes what the level table cannot reach.
