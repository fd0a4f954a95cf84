Pattern generator specification
===============================

.. This is the working contract for every unit. Numbers here are binding for
   the RTL, the reference model and the testbench.

The board turns stripes of 64-level gray pixels into 5-bit drive codes for a
1,024 x 256 micromirror array, 2,000 frames a second. Eight lanes each own 128
mirror columns and produce one code per 75 MHz cycle.

Sizes
-----

=====================  ========  ==========================================
Name                   Value     Meaning
=====================  ========  ==========================================
MIRROR_COLS            1,024     mirror columns
LANES                  8         lanes, lane L owns columns 128L to 128L+127
LANE_COLS              128
FRAME_ROWS             256       mirror rows a frame (a build parameter; the
                                 CI testbench uses short frames of 16 rows)
WINDOW_COLS            148       stripe pixel columns 128L to 128L+147 kept
                                 by lane L
RING_ROWS              64        line-buffer ring depth in rows
STRIPE_WORDS           58        default row stride in words (register,
                                 1 to 64)
PIXELS_PER_WORD        18        6-bit pixels in a 108-bit word
=====================  ========  ==========================================

Lane arithmetic
---------------

All values are integers. ``>>`` on a signed value is an arithmetic shift
(floor division by a power of two). No step wraps for parameters inside the
limits below.

Coordinates
~~~~~~~~~~~

Mirror (c, r) of frame k (c in 0..1023, r in 0..FRAME_ROWS-1) maps to stripe
coordinates X and Y with 24 fractional bits::

  X = X0 + c*COS - r*SIN + 4*DX(c, r)
  Y = YB(k) + c*SIN + r*COS + 4*DY(c, r)
  YB(k) = Y0 + k*PITCH

X0, Y0 and PITCH are 40-bit two's complement registers in Q16.24. COS and SIN
are 32-bit two's complement registers in Q8.24 (cos(t) and sin(t) of the
stripe rotation t). The RTL accumulates these sums incrementally, which gives
exactly the same integers. Every intermediate fits in 40 bits signed.

DX and DY come from the distortion grid. The grid has 33 x 9 nodes, node (gr,
gc) sits at mirror (32*gc, 32*gr), and every node has two 16-bit two's
complement values GX and GY in Q4.12 pixels. With gc = c >> 5, fc = c & 31,
gr = r >> 5 and fr = r & 31::

  DX = (GX[gr][gc]*(32-fc) + GX[gr][gc+1]*fc)*(32-fr)
     + (GX[gr+1][gc]*(32-fc) + GX[gr+1][gc+1]*fc)*fr

and DY the same from GY. DX is in Q.22, so 4*DX is in Q.24 and no rounding
is involved.

Limits that the controller must keep (the board checks the ones marked *):

* \* abs(SIN) <= 167,772 (10 mrad),
* \* 16,776,376 <= COS <= 16,777,216,
* \* every grid value in -16,384..16,384 (4 pixels),
* ROW_OFS and ROW_COUNT cover every source row of the frame (see below).

Pixel fetch
~~~~~~~~~~~

::

  XI = X >> 24      FX = (X >> 16) & 255
  YI = Y >> 24      FY = (Y >> 16) & 255

The four neighbors are P(XI, YI), P(XI+1, YI), P(XI, YI+1) and P(XI+1, YI+1),
where P(col, row) is the stored 6-bit pixel, or 0 when any of these holds:

* col < 128L or col > 128L+147 (outside lane L's window),
* col >= 18*STRIPE_WORDS,
* row < WS(k) or row >= WS(k) + ROW_COUNT (outside the frame's row window),
* row < 0 or row >= STRIPE_ROWS.

The frame's row window starts at WS(k) = (YB(k) >> 24) + ROW_OFS. ROW_OFS
(signed 16-bit) and ROW_COUNT (1..1,024) are per-stripe registers. Their
defaults, -16 and 288, cover rotation up to 10 mrad of either sign,
distortion up to 4 pixels, the fraction of YB and the bilinear neighbor:
Y - (YB >> 24) lies between -14.3 and 270.3, so rows from -15 to 271 are
needed.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

::

  H0 = 256*P00 + FX*(P10 - P00)          P10 = P(XI+1, YI)
  H1 = 256*P01 + FX*(P11 - P01)          P01 = P(XI, YI+1)
  V  = 256*H0 + FY*(H1 - H0)             0 <= V <= 63*65,536
  DOSE = (65*V + 32,768) >> 16           0 <= DOSE <= 4,095

Dose correction
~~~~~~~~~~~~~~~

GAIN[c] is unsigned 16-bit Q2.14 (16,384 is unity). OFFSET[c] is signed
16-bit in dose units. The level table L[0..31] holds 12-bit levels::

  CORR = ((DOSE*GAIN[c] + 8,192) >> 14) + OFFSET[c]
  CS   = min(max(CORR, 0), 4,095)             corrected dose, for statistics
  A    = min(max(CS, L[0]), L[31])            dose fed to the halftoner

Clamping to the ends of the level table keeps a dose that no level can reach
from piling up residue (a dose above L[31] would otherwise charge every
mirror with the difference, to be discharged into the next dark area).

Halftoning
~~~~~~~~~~

The level table must be strictly increasing (L[q] > L[q-1]). A table that is
not is rejected at commit. The thresholds are::

  T[q] = L[q-1] + ((L[q] - L[q-1] + 1) >> 1)      q = 1..31

Each lane diffuses over its own 128 columns, j = c - 128L. For each row, j
runs from 0 to 127::

  U    = A[j] + B[j] + RC                 RC = 0 at j = 0
  Q    = number of q in 1..31 with U >= T[q]
  E    = U - L[Q]
  R    = (7*E) >> 4                        right share, becomes RC
  DL   = (3*E) >> 4                        down-left share
  D    = (5*E) >> 4                        down share
  DR   = E - R - DL - D                    down-right share

Q is the mirror's code. Shares that would leave the lane go straight down:
at j = 0 the down share becomes D + DL, and at j = 127 it becomes D + R + DR
and no right share is passed on. The residue for the next row is::

  S[j] = D'[j] + DL[j+1] + DR[j-1]        (terms outside 0..127 are 0)
  B[j] = min(max(S[j], -8,192), 8,191)

B is 0 for row 0 of every frame, and the shares of the last row are dropped.
The clamp of B bounds the loop: with abs(B) <= 8,192 and abs(RC) <= 7/16 of
the largest abs(E), abs(E) <= 14,564 (E = -14,564 is a fixed point when B stays at -8,192,
because R rounds down), so E fits 16 bits and U fits 16 bits. With a sensible level table the clamp never acts.
The model counts clamp events and reports them with the dose statistics.

Stripe buffer
-------------

The three SRAMs act as one 2M x 108 memory. Pixel p (0..17) of a word is bits
6p+5..6p. SRAM0 holds bits 35..0, SRAM1 71..36 and SRAM2 107..72. Address bit
20 selects the half. Row ``row``, word ``w`` of a stripe sits at
``half*2^20 + row*STRIPE_WORDS + w``.

Row stream
~~~~~~~~~~

For frame k of the stripe being exposed, the stripe buffer controller sends
rows n = 0..ROW_COUNT-1 of the window, stripe row WS(k)+n, each as
STRIPE_WORDS words in order. A row outside 0..STRIPE_ROWS-1 is sent as zero
words without an SRAM read. Frames follow each other without a gap, so the
rows of frame k+1 are prefetched as soon as the ring has room.

Rows are numbered from the start of the stripe: row sequence number
s = k*ROW_COUNT + n. A lane stores sequence s in ring slot s mod 64. A lane
releases rows in order; after finishing mirror row r of frame k it releases
every s below k*ROW_COUNT + (min over its columns of YI on row r) - WS(k),
and after its last row every s of frame k. The released count (the lowest
unreleased s) of the slowest lane goes back to the sram domain, Gray-coded.
The controller sends row s only when s < released + 64.

This is safe because Y rises by at least COS/2^24 - 0.25 > 0.74 per mirror
row for every mirror inside the limits above, so no later mirror row of the
frame needs a row below the current minimum.

Pipeline and frame timing
-------------------------

A frame takes 128*FRAME_ROWS lane cycles plus the pipeline latency, when
the ring is never empty. A lane stalls (holds its whole pipeline) when a
needed row has not arrived or its code FIFO is full.

Frames are paced by STROBE. Strobe 0 of a stripe (the lead-in) starts frame 0.
Strobe j (1 <= j < F) starts frame j, and the driver flashes frame j-1 at
it. At strobe F the driver flashes frame F-1 and the board sends a DARK
frame. A stripe of F frames therefore takes F+1 strobes, and the next strobe
is the next stripe's lead-in.

Timing registers count ctrl cycles (20 ns):

=============  =======  =============================================
Register       Default  Meaning
=============  =======  =============================================
DEADLINE       22,250   445 us from the strobe; the frame's trailer must
                        be sent by then or it is aborted and sent DARK
LEAD           2,500    50 us from the trailer of a good frame to
                        FLASH_PERMIT
PERMIT_GUARD   10       200 ns; a strobe is good only if FLASH_PERMIT has
                        been high this long when the strobe is detected
STROBE_FILTER  5        100 ns; STROBE must be stable this long
=============  =======  =============================================

Output link format
------------------

Each output link carries four lanes (link A lanes 0..3, columns 0..511; link
B lanes 4..7) on four data pairs and a forwarded 240 MHz clock. Pairs carry
8b/10b symbols at 480 Mb/s (48 M symbols a second), least significant bit
(a) first. Bytes of a packet are striped over the pairs: byte i goes on pair
i mod 4. A control code is sent on all four pairs in the same symbol slot.

=========  ====================================================
Symbol     Use
=========  ====================================================
K28.5      idle and comma
K27.7      start of frame (SOF), followed by the 8-byte header
K28.0      start of row (SOR), followed by 320 bytes of codes
K29.7      end of frame (EOF), followed by the 8-byte trailer
K30.7      ABORT, followed at once by a DARK frame
=========  ====================================================

Header bytes: h0 type (0x01 IMAGE, 0x02 DARK), h1 link (0 A, 1 B),
h2..h3 frame count (little-endian, counts every frame sent on the link since
reset, DARK included), h4..h5 stripe number, h6 frame index in the stripe,
h7 zero. A DARK frame has no rows. Trailer bytes: t0..t1 frame count, t2..t3
zero, t4..t7 CRC-32 (IEEE 802.3: polynomial 0x04C11DB7 reflected, initial
value 0xFFFFFFFF, final complement), sent least significant byte first, over
h0..h7 and every row byte in order.

A row of a link is 512 codes, lane 4*link + 0 first, each lane's 128 codes in
column order. Eight codes c0..c7 pack into five bytes as the 40-bit
little-endian value sum(ci << 5i).

Input link format
-----------------

Each input link has five data pairs and a forwarded 240 MHz clock, 8b/10b at
480 Mb/s, least significant bit first. Bytes of a packet are striped over the
five pairs, byte i on pair i mod 5. Idle is K28.5 on every pair. A packet
starts with a K-code on all five pairs in the same symbol slot, which is also
the deskew marker (pairs may be skewed by up to two symbols).

=========  =====================================================
Symbol     Use
=========  =====================================================
K28.5      idle and comma
K27.7      start of tile (SOT)
K29.7      end of stripe (EOS)
=========  =====================================================

Tile header (10 bytes, little-endian fields): stripe number (2), first word
column (1), width in words (1), first row (2), rows (2), tile sequence number
on this link (2). Then rows x width words, row-major, each word in 14 bytes
(the 108-bit word little-endian, the top four bits of byte 13 zero). Then a
CRC-32 (as above) over the header and the words, least significant byte
first. The packet ends after the CRC; the sender pads the last symbol slot
with K28.5.

End-of-stripe packet (10 bytes): stripe number (2), tiles sent on this link
for the stripe (4), stripe rows (2), zero (2), then its CRC-32.

SPI
---

SPI mode 0, MSB first, SCK up to 10 MHz. A transaction is framed by CS_N
low. The first 16 bits are the command: bit 15 is 1 for a write and 0 for a
read, bits 14..0 the word address. A write then carries 16-bit data words;
each further word goes to the next address. A read has 16 dummy bits and
then returns 16-bit data words from consecutive addresses. During the command
bits MISO returns the status of the previous transaction (bit 0 refused
because a domain was in reset, bit 1 write to an active bank rejected, bit 2
value out of range).

Register map
------------

Word addresses, 16-bit registers.

========  ===================  ==========================================
Address   Name                 Meaning
========  ===================  ==========================================
0x0000    ID                   reads 0x5A4D
0x0001    VERSION              design version
0x0002    CONTROL              bit 0 ENABLE, bit 1 CLEAR_FLAGS (W1)
0x0003    STATUS               domains in reset (bits 4..0: rx_a, rx_b,
                               sram, pix, tx), bit 8 fault pending,
                               bit 9 exposing, bit 10 exposure half
0x0004    IRQ_STATUS           write 1 to clear: bit 0 bank 0 idle, bit 1
                               bank 1 idle, bit 2 stripe flagged, bit 3
                               stripe done
0x0005    IRQ_ENABLE
0x0006    DEADLINE             see frame timing
0x0007    LEAD
0x0008    STROBE_FILTER
0x0009    PERMIT_GUARD
0x000A    STRIPE_WORDS         1..64, default 58
0x0010    FLAG_COUNT           entries in the flag log
0x0011    FLAG_STRIPE          stripe number of the oldest entry
0x0012    FLAG_CAUSE           cause bits of the oldest entry; a read pops
0x0018    FRAME_COUNT          frames started since reset
0x0020    DOMAIN_RESET         bits 4..0 hold rx_a, rx_b, sram, pix, tx in
                               reset while set
0x0100    bank 0 registers     per-stripe registers, below
0x0140    bank 1 registers
0x0200    bank 0 levels        L[0..31]
0x0220    bank 1 levels
0x0400    bank 0 grid          (gr*33 + gc)*2 + (0 for GX, 1 for GY)
0x0800    bank 1 grid
0x1000    bank 0 gain          GAIN[c]
0x1400    bank 0 offset        OFFSET[c]
0x1800    bank 1 gain
0x1C00    bank 1 offset
========  ===================  ==========================================

Per-stripe registers, offset from the bank base:

======  =============  ===============================================
Offset  Name           Meaning
======  =============  ===============================================
0x00    STRIPE_NUM     stripe number
0x01    FRAMES         frames in the stripe, 1..70
0x02    STRIPE_ROWS    rows in the stripe
0x03    COS_LO         COS bits 15..0
0x04    COS_HI         COS bits 31..16
0x05    SIN_LO
0x06    SIN_HI
0x07    X0_0           X0 bits 15..0
0x08    X0_1           X0 bits 31..16
0x09    X0_2           X0 bits 39..32 (sign in bit 7)
0x0A    Y0_0
0x0B    Y0_1
0x0C    Y0_2
0x0D    PITCH_0
0x0E    PITCH_1
0x0F    PITCH_2
0x10    ROW_OFS        signed
0x11    ROW_COUNT
0x1F    COMMIT         write STRIPE_NUM here last to commit the bank
0x20    BANK_STATUS    bit 0 committed, bit 1 in use, bit 2 error
======  =============  ===============================================
