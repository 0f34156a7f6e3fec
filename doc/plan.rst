Demosaic engine specification
=============================

The block ``demosaic`` turns a Bayer raw stream into RGB at one pixel per core
clock (``clk``, 889 ps, or 800 ps in the 1.25 GHz speed grade). Pixels enter
on the west edge, pass a raw line store and a first pass that estimates green
and a color difference for every site, then a color-difference store and a
second pass that refines both color differences and rebuilds RGB, and leave on
the east edge. A register port on its own clock (``reg_clk``, 4 ns,
asynchronous) sits on the north edge and the test pins on the south edge. The
block is flat, in ASAP7, with 16 single-port SRAM macros, memory BIST and full
scan.

Ports, registers and their outcomes are given in the interface specification.
This document gives the algorithm, the stores, the frame
timing, the latency, the clocking and the floorplan with the derivation of
its sizes.

Algorithm in fixed point
------------------------

Every value below is an integer. ``>>`` is a shift toward minus infinity
(arithmetic for signed values), ``|x|`` the absolute value and
``clip(x, lo, hi)`` saturation. The reference model implements exactly these formulas, and the RTL is bit-exact against it.

Sites and mirroring
~~~~~~~~~~~~~~~~~~~

Raw pixels are 12-bit unsigned. The Bayer phase ``phase[1:0]`` gives the
parity of the red row (``rr = phase[1]``) and of the red column
(``rc = phase[0]``): phase 0 is RGGB, 1 GRBG, 2 GBRG, 3 BGGR.

- A site (y, x) is red when ``y%2 == rr`` and ``x%2 == rc``, blue when
  ``y%2 != rr`` and ``x%2 != rc``, and green otherwise.
- Row y is a red row when ``y%2 == rr`` and a blue row otherwise. Each row
  carries one color-difference plane: R-G in red rows, B-G in blue rows.
- An index i outside 0..N-1 is mirrored: ``m(i) = -i`` for i < 0 and
  ``m(i) = 2(N-1) - i`` for i > N-1. Mirroring keeps parity, so site classes
  are unchanged. It applies to raw rows and columns in the first pass and to
  first-pass rows and columns in the second pass.

``P(dy, dx)`` is the raw value at ``(m(y+dy), m(x+dx))`` and ``c = P(0,0)``.

Weight reciprocal
~~~~~~~~~~~~~~~~~

``wrecip(x)`` for 8 <= x < 2^14 approximates 2^16 / x with a leading-one
position and a 16-entry table::

    n    = floor(log2(x))                      # 3..13
    i    = (x << 1 >> (n - 3)) & 15            # four bits below the leading one
    w    = WTAB[i] >> (n - 3)                  # 13-bit weight
    WTAB[i] = floor(2^17 / (16 + i + 0.5))     # 7943 .. 4161

The energy ``e`` of a direction becomes the weight
``wrecip(max(e - T, 0) + 8)``, where T is the pass's threshold register
(``t1`` in the first pass, ``t2`` in the second). Energies below the threshold
count as flat.

Normalizing reciprocal
~~~~~~~~~~~~~~~~~~~~~~

``nrecip(s)`` for 1 <= s < 2^16 is a table value and one Newton step::

    n   = floor(log2(s))                       # 0..15
    m   = s << (15 - n)                        # 2^15 <= m < 2^16
    j   = (m >> 9) & 63
    r0  = floor(2^31 / (2^15 + 512 j + 256))   # 16 bits, from a 64-entry table
    t   = (m * r0) >> 15
    r1  = (r0 * (2^17 - t)) >> 16              # 17 bits

``div(a, s)`` is then ``(a * r1 + 2^(15+n)) >> (16+n)`` for signed or unsigned
``a``, with n and r1 from ``nrecip(s)``. No long divider is used.

First pass
~~~~~~~~~~

The first pass gives every site a green value ``G`` and a color difference
``D`` in its row's plane.

At a red or blue site, ``DIRECTIONS`` candidates are formed, in the order N, S,
E, W, NE, SW, NW, SE (4 uses the first four). For an orthogonal direction with
unit offset u (N = (-1,0), S = (1,0), E = (0,1), W = (0,-1))::

    g_u = clip(P(u) + ((c - P(2u)) >> 1), 0, 4095)
    e_u = |P(u) - P(-u)| + |c - P(2u)|

For a diagonal direction with u = (uy, ux) (NE = (-1,1), SW = (1,-1),
NW = (-1,-1), SE = (1,1))::

    g_u = clip(((P(uy,0) + P(0,ux) + 1) >> 1) + ((c - P(2u)) >> 1), 0, 4095)
    e_u = |P(u) - P(-u)| + |c - P(2u)|

Each direction gets ``w_u = wrecip(max(e_u - t1, 0) + 8)``. With
``SW = sum(w_u)`` and ``SG = sum(w_u * g_u)``::

    G = clip(div(SG, SW), 0, 4095)
    D = c - G

At a green site ``G = c``, and the difference is formed from the two
horizontal neighbors, whose green is estimated from the same window::

    gl = (P(0,-2) + c + P(-1,-1) + P(1,-1) + 2) >> 2
    gr = (c + P(0,2) + P(-1,1) + P(1,1) + 2) >> 2
    D  = ((P(0,-1) - gl) + (P(0,1) - gr)) >> 1

D lies in -4095..4095 in both cases. A site's result depends on raw columns
up to its own plus two and raw rows up to its own plus two.

Color-difference code
~~~~~~~~~~~~~~~~~~~~~

D is stored as a 12-bit two's-complement code k. Small differences are exact,
large ones are kept in steps of 3, so no value is off by more than 1::

    encode:  k = v                              for -1024 <= v <= 1023
             k = 1024 + floor((v - 1024) / 3)   for v >= 1024
             k = -1025 - floor((-1025 - v) / 3) for v <= -1025
    decode:  v = k                              for -1024 <= k <= 1023
             v = 1025 + 3 (k - 1024)            for k >= 1024
             v = -1026 - 3 (-1025 - k)          for k <= -1025

The first pass emits the code, and the second pass decodes every difference it
reads, whether it comes from the store or from the current first-pass row. The
round trip of every value in -4095..4095 is within 1 and is idempotent. The
largest positive code decodes to 4094, so R = 4095 over G = 0 rebuilds as
4094.

Second pass
~~~~~~~~~~~

The second pass at output site (y, x) reads a 5x5 window of first-pass green
``Q(dy,dx)`` and decoded differences ``C(dy,dx)`` at mirrored positions. Rows
y-2 and y-1 hold differences already refined by the second pass (written back
to the store), rows y, y+1 and y+2 hold first-pass values. After mirroring,
a window row whose source row lies above the center reads the refined value
and every other row the first-pass value, which is what the store holds at
that time. At the top of a frame rows -2 and -1 read first-pass rows 2 and 1.
At the bottom, for y = H-1 rows H and H+1 read refined rows H-2 and H-3, and
for y = H-2 row H reads row H-2 itself, first-pass.

Rows y and y±2 carry the own plane of row y, rows y±1 the other plane. For
each of N, S, E and W (always four, whatever ``DIRECTIONS`` is)::

    eq_u  = |Q(0,0) - Q(u)| + |Q(0,0) - Q(2u)|
    v_u   = wrecip(max(eq_u - t2, 0) + 8)

    own_N = C(-2,0)    own_S = C(2,0)    own_E = C(0,1)    own_W = C(0,-1)
    oth_N = C(-1,0)    oth_S = C(1,0)
    oth_E = (C(-1,1) + C(1,1)) >> 1
    oth_W = (C(-1,-1) + C(1,-1)) >> 1

With ``SV = sum(v_u)``::

    own   = (C(0,0) + clip(div(sum(v_u * own_u), SV), -4095, 4095)) >> 1
    other = clip(div(sum(v_u * oth_u), SV), -4095, 4095)

``own`` is written back to the store, encoded, as row y's refined difference.
In a red row the red difference is ``own`` and the blue one ``other``; in a
blue row the reverse. The output is::

    R = clip(Q(0,0) + dR, 0, 4095)
    G = Q(0,0)
    B = clip(Q(0,0) + dB, 0, 4095)
    rgb_data = {R, G, B}          # R in bits 35:24

Refined differences reach later rows only through the store, so there is no
recurrence shorter than one line.

Frame timing and slots
----------------------

Frames and rows
~~~~~~~~~~~~~~~

A frame is W pixels by H rows, with W even and 128 <= W <= 2048, and
8 <= H <= 8191. Each row ends with ``pix_eol`` on its last pixel, and the
first pixel of a frame has ``pix_sof``. At least 8 cycles without a valid
pixel follow every end of line, including the last line of a frame. Gaps in
``pix_valid`` inside a row are allowed.

Output lags input by four rows. The last four output rows of a frame are
carried by the first four input rows of the next frame, which produce no
output of their own, so frames may follow each other with only the 8 line
blanking cycles between them. A frame that no other follows is emitted by the
FLUSH command. Each frame is computed with its own configuration, so its
output depends only on its own pixels and configuration set.

Slots
~~~~~

The pipeline advances one slot at a time. Every accepted pixel is a slot, and
four internal slots follow each end of line on the next four cycles
(columns W to W+3), whatever ``pix_valid`` does. The first pass of site column
j is done at the slot of column j+2, and the second pass of output column c at
the slot of column c+4, so each stage sees W+2 slots per line and the 8
blanking cycles leave room for both passes.

- The raw window of site (y, j) is formed at the slot of raw column j+2 in raw
  row y+2 (for y >= H-2, in the carrying row y+2-H of the next frame or of the
  flush).
- The second pass of output (r, c) runs at the slot of column c+4 in raw row
  r+4 (for r >= H-4, in carrying row r+4-H).
- Stages switch to the next frame's configuration at the row where they start
  on it.

Latency
~~~~~~~

The completing event of output pixel (r, c) is the slot of column c+4 in the
row that carries raw row r+4. Edge t is the rising edge of ``clk`` at which
the input register samples that slot's pixel; for an internal slot (c+4 >= W)
it is ``t_eol + (c + 4 - W + 1)``, where ``t_eol`` samples the end-of-line
pixel. The RGB pixel is loaded into the output register at edge ``t + 36``, so
``rgb_valid`` is high in the cycle after it. The latency is 36 cycles for
every pixel, whatever the gaps in ``pix_valid``. Flush rows run from the
block's own timing (see FLUSH), and their pixels follow the same 36 cycles
from the flush slot.

========================================================= ======
stage                                                     cycles
========================================================= ======
input register, raw column assembly, window load           3
first pass: energies and candidates, weights, sums,       13
normalization
color difference and code                                  2
color-difference column assembly and window load           2
second pass: weights, sums, normalization, refinement     11
RGB rebuild, clip, output register                         2
transport toward the east edge                             3
total                                                     36
========================================================= ======

Framing errors
~~~~~~~~~~~~~~

Each error sets its sticky flag in the status register and abandons the frame
being received. Abandoning also drops the rows of an earlier frame that this
frame was carrying.

- ``eol``: end of line on a pixel whose column is not W-1.
- ``long``: a pixel at column W-1 without end of line.
- ``sof``: start of frame while a frame is being received. The old frame is
  abandoned and the new one starts, as at any start of frame.
- ``blank``: a pixel 8 or fewer cycles after an end of line. The pixel is
  dropped.
- ``width``: a start of frame whose width differs from that of a frame with
  rows pending. The new frame is refused and the pending rows stay pending.
- ``flush``: a start of frame during a flush. The new frame is refused.

An output row that has already begun when a frame is abandoned is completed at
the output with filler pixels (``rgb_data`` = 0, ``rgb_valid`` = 1) at one per
cycle, the last one with ``rgb_eol``, so the marker protocol toward color
correction holds. The erroneous pixel's slot is not taken, nor any internal
slot at or after its edge. Every slot before it completes normally, and the
filler starts 36 cycles after the edge that sampled the erroneous pixel, after
the last of those pixels. For an error k cycles after an end of line (k <= 4),
the first slot not taken is column W+k-1 of that row. Output rows that had
sent no pixel are not sent, including rows of an earlier frame that the
abandoned one was carrying. A new frame's first output pixel comes at least
4(W+8)+40 cycles after its start of frame. The filler ends at most W_old + 34
cycles after the abandoning pixel, so only a frame narrower than about a
quarter of the abandoned one can reach it. Each abandon opens a refusal window
over the abandoning pixel and the W_old + 40 cycles after it, and a start of
frame inside the window is refused as a ``width`` error when the window's
width exceeds 4 W_new + 36. A start of frame that cuts a frame wider than
4 W_new + 36 is therefore refused itself, with both the ``sof`` and the
``width`` flag. An abandon while a window is open keeps the later of the two
ends and the larger of the two widths.

The window must outlive a later abandon because a frame taken inside it can be
abandoned before it sends anything. For example, a 2,048-pixel frame cut after
the first pixel of an output row fills until 2,082 cycles after the cut. A
504-pixel frame is taken at the cut, and a 128-pixel frame that cuts it 200
cycles later would send its first pixel 784 cycles after the first cut if only
the latest window counted.

After the last row of a frame a blank error abandons nothing, and that row's
internal slots are still taken. Outside a frame, which includes the time
after an error until the next start of frame, a pixel without start of frame
is ignored without a flag unless it is a blank error.

FLUSH
~~~~~

FLUSH emits the rows pending from a completely received frame. A flush runs
four rows of W slots at one per cycle, each followed by the four internal
slots and four idle cycles (W+8 cycles a row), with pixel data 0 written to
the raw store. When the command is taken, and the edge of the first flush
slot, are given in the interface specification (section FLUSH).

Memory BIST and the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A BIST run takes both stores. It abandons a frame in progress, as an error
does but without a flag, and drops pending rows, which the March patterns
overwrite. Pixels are ignored until the run ends and the next start of frame.

Line stores
-----------

Column pair k lives in bank ``k mod 4`` at address ``k / 4`` in both stores. A
2,048-pixel stripe is 1,024 pairs, exactly four banks of 256 words.

Raw store
~~~~~~~~~

A word holds the four previous rows of columns 2k and 2k+1, 96 bits. Row r
(0 the oldest, 3 the newest) of column 2k+h is at bits ``24r + 12h`` up. Bits
63:0 are in the bank's 256x64 macro and bits 95:64 in its 256x32 macro.

- Pair k is read at the slot of column 2k-1, one pixel ahead; pair 0 is read
  while the line has not begun (the next column expected is 0).
- Pair k is written back, shifted (oldest row dropped, the two new pixels
  added as the newest row), at the slot of column 2k+1.
- In one cycle a read and a write fall in different banks, and a bank is
  touched again only four pairs later, with or without gaps in ``pix_valid``.
- The store is never re-read for mirroring. The window takes mirrored columns
  from its own registers.

Color-difference store
~~~~~~~~~~~~~~~~~~~~~~

A word holds green (12 bits) and the difference code (12 bits) of four rows of
two columns, 192 bits. Row r (0 the oldest) of column 2k+h is at bits
``48r + 24h`` up, green in the upper 12 bits of the entry. Bits 127:0 are in
the bank's 256x128 macro and bits 191:128 in its 256x64 macro. The read word is held
beside the banks until the second pass has refined the center row of both
columns. It is then written back with the oldest row dropped, the refined
center row in place of its first-pass value, and the current first-pass row
added. Reads have priority, and a write waits for a free cycle of its bank.

Clocks and resets
-----------------

``clk`` runs the pixel pipeline, the stores and the BIST controller,
``reg_clk`` the register port. The two are asynchronous. Every crossing is a
two-flop synchronizer or a held word qualified by one (see the interface
specification). Both resets are synchronized inside and act synchronously,
because no ASAP7 scan flop has an asynchronous reset, so the clocks must run
during reset. Datapath registers carry no reset.

Floorplan
---------

Data flows west to east, and the floorplan follows the pipeline: the pixel
input, the raw store, the first pass, the color-difference store and the
second pass with the output registers at the east edge. The register port
is on the north edge and the test pins are on the south edge. Both speed
grades share the outline, regions and pins, and the compact derivative
keeps the plan on a smaller outline. This section derives the floorplan,
and the Floorplan note and the Compact floorplan note give the figures of
each outline on one page.

Figures from placement are those of run closure-2 (the 1.125 GHz grade's
layout of releases 1.1 and 1.2) unless a subsection names another run.
Release 1.3 adds spare cells to both grades (section Spare cells, run
closure-4), which changes the placement from there on but not the outline,
regions, macros or pins.

.. image:: ../runs/closure-2.png
   :width: 100%

Outline
~~~~~~~

The die is twice as wide as tall, sized at RTL freeze for 52% utilization
by cells, taps and macros, with every flop at the area of its scan twin.
That netlist held 7,415.1 um2 of cells, 198.1 um2 of taps and 12,640.3 um2
of macros (A = 20,253.5 um2), and the core margin is four rows (1.08 um)::

    (2H - 2.16)(H - 2.16) = A / 0.52 = 38,949 um2  ->  H = 141.17 um
    (141.17 - 2.16) / 0.27 = 514.9                 ->  515 rows, H = 141.21 um
    W = 2H = 282.42 um, 5,190 sites                ->  core 280.26 x 139.05 um

The floorplan stops if a netlist would need a core more than one point of
utilization away. In closure-2 the netlist (43,346 cells and 16 macros,
9,802 flops) fills 51.74% at the floorplan and 53.25% after repair.

Regions and macros
~~~~~~~~~~~~~~~~~~

The west strip and each channel are 14 um for a row with taps, plus the
2 um halos and two sites. The stores are as wide as their macros and
channels, and the remaining 74.68 um is split 51:30 between the passes.

=========== =============== ====== =============================================
region      x (um)          width  flops placed there in closure-2
=========== =============== ====== =============================================
west strip  1.08 - 17.19    16.11  the 15 pixel input registers at their pins,
                                   5 of frame control
raw store   17.19 - 103.56  86.38  first pass (1,759 of 2,008) and raw window
                                   (495) between the macro rows, raw capture
                                   registers (392) in the channels
first pass  103.56 - 150.58 47.02  refinement (1,720 of 2,035), frame control
                                   (622), color-difference window (473),
                                   register block (354) and BIST controller (55)
                                   at the north edge, the ``rst_n``
                                   synchronizer at the south edge
cd store    150.58 - 253.68 103.10 bank hold entries (1,540), capture registers
                                   (676), color-difference window (143)
second pass 253.68 - 281.34 27.66  bank hold entries (458) and capture registers
                                   (104), refinement (207), RGB rebuild (74),
                                   transport (76) and the 39 RGB output
                                   registers at their pins
=========== =============== ====== =============================================

Every macro has its signal pins on M4 along the long edge that faces a
channel. Both macros of a bank face one channel, where its 96-bit or 192-bit
word is read, selected for test and written back.

- The raw store lies next to the pixel input, with the window that its
  words feed in the 54.96 um band between its two macro rows.
- The color-difference store lies between the first pass, which writes it,
  and the second pass, which reads it and writes back. Each of its columns
  stacks two macros 0.528 um apart (11 M4 tracks), because abutted the
  upper one's lowest pin had no legal exit.
- The 12.50 um corridor above these columns is too low for a row with its
  halo, so it carries routing only.

The 1,312 test muxes stand within 3.8 um of the macro pins that they drive
(5.2 um in the 1.25 GHz grade of release 1.3, run closure-4).

Pins
~~~~

Every signal port is placed by the layout's own pin plan: the floorplan
script places the interface groups and the placement script adds the chain
pins once the chains are cut. No pin placer is used for signal ports, so the
positions depend only on the outline, the macro placement and, for the chain
pins, the first placement. The Integration notes (section Pins) give the
whole table, which the floorplan check and the hand-off read-back hold the
layout and the LEF to.

Each group is a row of slots at a pitch of 0.384 um. That is the smallest
common multiple of the M4 and M6 track pitches (48 and 64 nm give 192 nm)
that is at least one row (270 nm), so each port register can take its own
row beside its pin. On the west and east edges the slots alternate between
M4 and M6, so each layer has a pin every 0.768 um (16 M4 or 12 M6 tracks).
An M4 pin lies on its slot, an M6 pin on the M6 track nearest to its slot
(at most 32 nm away). On the north and south edges every slot is on an M5
track. Markers stand beside their data, and every bus runs in bit order from
the lower-left end of its edge.

========= ===== ================================================ ===== ====================== ========================
group     edge  ports in slot order                              slots extent (um)            centered on
========= ===== ================================================ ===== ====================== ========================
pixel     west  ``pix_valid``, ``pix_sof``, ``pix_eol``,         15    y 67.884 to 73.260     the raw window band
                ``pix_data[0]`` to ``[11]``                                                   (y 43.10 to 98.06)
RGB       east  ``rgb_valid``, ``rgb_sof``, ``rgb_eol``,         39    y 63.324 to 77.916     the core's middle
                ``rgb_data[0]`` to ``[35]``                                                   (y 70.61)
register  north ``reg_rst_n``, ``reg_req``, ``reg_we``,          79    x 112.092 to 142.044   the first pass
                ``reg_addr[0]`` to ``[7]``, ``reg_wdata[0]`` to                               (x 103.56 to 150.58)
                ``[31]``, free, ``reg_clk``, free, ``reg_ack``,
                ``reg_rdata[0]`` to ``[31]``
control   south ``rst_n``, free, ``clk``, free, ``test_mode``,   6     x 140.460 to 142.380   ``clk`` at the die's
                ``scan_en``                                                                   middle (x 141.228)
BIST      south ``mbist_done``, ``mbist_fail``                   2     x 127.020 to 127.404   the register group
chain k   south ``scan_in[k]``, ``scan_out[k]``                  2     x 45.996 to 258.732    chain k's flops
========= ===== ================================================ ===== ====================== ========================

- The pixel group faces the band between the raw store's macro rows, where
  the raw window and the writes into the raw store take the pixels.
- The RGB group faces the output registers of the second pass, which run
  the height of the core east of the color-difference store.
- The register port lies over the register block in the first pass. The
  seven ``reg_wdata`` bits that no register reads keep their slots in bus
  order.
- The clock, the core reset and the test controls serve the whole block and
  enter at the die's middle, with a free slot on either side of ``clk``.
  ``mbist_done`` and ``mbist_fail`` come from the register block, beside the
  BIST controller, and lie under the register group's middle.
- A chain's pins lie under the median of its flops at the first placement
  of the layout that the pin table was made from (release 1.1, 1.125 GHz
  grade), ``scan_in`` west of ``scan_out``, because the chain starts north
  up the west half of its slice and returns down the east half. Since then
  the placement stage takes each chain's pair from the committed pin table,
  so that every speed grade has the same pins; where a grade's placement
  puts a chain's median elsewhere, only that chain's end wires grow. The
  register chain (11) lies under the register group. A pair that would face a macro, with
  its halo, or come next to another pin takes the nearest free pair of
  slots, so no chain pin lies under the raw or color-difference macros that
  reach the south edge.

The port registers follow the pins. Each pixel and RGB port has a single
flop behind it (the pixel input registers and the last transport stage), and
each reset pin enters a two-flop synchronizer. After the first placement
these flops are placed at the core edge beside their pins and held there
through the timing-driven placement, so each interface has its registers at
the boundary, and the ``rst_n`` synchronizer sits at the south middle. The
chains are cut after this move, so the pixel registers join chain 0 and the
RGB registers chain 10 instead of the chains of the first pass, where the
placer had put them.

Power grid
~~~~~~~~~~

The grid has one domain and these straps:

- M1 rails of 0.018 um, doubled on M2
- M5 of 0.12 um at 5.4 um, and at 1.8 um over the macros
- M6 of 0.288 um and M7 of 0.544 um, both at 10.8 um
- M8 and M9 of 1.6 um at 21.6 um, the 13 M9 straps of each net being the
  supply pins

M7 is 17 times its 32 nm minimum width, because the kit allows no even
multiple and nothing over 0.64 um. In closure-2 the static drop with ideal
supplies at the M9 pins is 1.38% on VDD and 1.47% on VSS against 2%, worst
at raw bank 0's 256x32 macro. It rests on typical abstract macro views and
is an estimate.

Clocking
~~~~~~~~

``clk`` and ``reg_clk`` each have one tree. ``clk`` enters at the south
center and drives its tree from a root buffer at (143.4, 40.5). Each macro
clock pin gets a buffer of its own on the net of the nearest register leaf,
so every macro is clocked with its registers.
In closure-2 the tree builder placed 330 buffers (277 of them leaves) for
9,550 sinks, with a latency of 207 to 225 ps at the tree stage, and the 17
clock gates (each macro's capture gate and the BIST controller's) hang on
its upper branches. ``reg_clk`` enters on the north edge and drives a root
buffer below the register block (129.5, 108.5) with 9 leaf buffers.

Port registers on the west and east edges must arrive near the mean clock
arrival, which the port budgets count from. In shift mode both clocks run at
5 ns from the same tester clock.

The 1.25 GHz grade
~~~~~~~~~~~~~~~~~~

The 1.25 GHz grade (``demosaic_1250``) runs ``clk`` at 800 ps in the
functional and memory test modes and keeps everything else: ``reg_clk`` at
4.0 ns, shift at 5.0 ns, the port budgets in ns, the latency of 36 cycles,
the outline, the regions, the pin plan and the pin table. Only the grade's
constraints differ (``constraints/demosaic_1250``), and synthesis and every
layout stage read the period from them, so no flow setting holds a period.

Where it stood. Run grade1250-1 timed the layout of release 1.1 at 800 ps:
-49.6 ps worst slack, -8,212.8 ps in total, on 456 endpoints, in the
functional and memory test modes alike. Every failing path lies inside the
arithmetic of the two passes, and wires take under 1.5% of their arrival on
all classes but one (3.6%). Into the macros that layout keeps +30.6 ps, out
of them +463.3 ps, and no port path or crossing fails.

The plan, by class of failing path, with each class's worst slack in the
release 1.1 layout and in the grade's signed-off layout (run closure-3),
both at 800 ps and SS:

=========================================== ========== ========== =======================================
class (start unit to end unit, most levels) release    closure-3  what closes it
                                            1.1
=========================================== ========== ========== =======================================
first-pass divide: ``u_norm_recip`` to the  -49.6 ps   +50.0 ps   synthesis at 800 ps, which maps the
quotient registers (20)                                           arithmetic for the shorter period and
                                                                  puts SLVT on its late arcs
direction weights and products:             -45.8 ps   +30.3 ps   the same; full adders (FAx1, the only
``g_direction`` to the first pass (26)                            size) are the slowest arcs
refinement weights and products:            -42.6 ps   +26.6 ps   the same, and the flow's setup repair
``u_refine`` within (30)                                          after the tree and after routing
                                                                  (sizing, buffering, Vt swap)
refinement divide: ``u_refine.u_norm`` to   -38.1 ps   +38.2 ps   the same
``u_refine`` (22)
window to direction candidates:             -38.1 ps   +32.9 ps   the same
``u_raw_window`` to ``g_direction`` (22)
first pass to the direction units (26)      -36.3 ps   +49.1 ps   the same
color-difference window to refinement (18)  -24.7 ps   +67.3 ps   the same
frame control within (21)                   -21.2 ps   +100.1 ps  the same
color-difference store to window (21)       -9.0 ps    +45.4 ps   the same
=========================================== ========== ========== =======================================

The levers, in the order they were to be taken, each judged at placement
and after the tree before the next:

1. Threshold voltage and synthesis. Synthesis at the grade's period, with
   SLVT allowed at a price that keeps it to late arcs, then the flow's
   repair, which sizes, buffers and swaps Vt. The floorplan check counts
   the SLVT share of the final layout against the specification's 35%.
2. Sizing and buffering, in the flow's repair after placement, after the
   tree and after routing, with the margins of release 1.1: hold repair to
   10 ps after the tree and after routing, setup to 10 ps and 5 ps.
3. Placement. Not a lever here: the paths are cell delay, and the regions,
   the collars and the port registers at their pins stay as in release 1.1.
4. Useful skew. The tree launched the worst paths of release 1.1 20 to
   30 ps after their captures. A scripted stage after the tree could delay
   capture leaves with buffers on their leaf nets; it was held back for
   paths that the first two levers did not close.
5. RTL. Restructuring inside a stage, or moving logic between stages with
   the latency unchanged, only where the timing report shows that
   implementation cannot close a path.

Result. The first two levers closed every class, so useful skew and RTL
changes were not needed, and the grade has the same RTL as the 1.125 GHz
grade. Synthesis at 800 ps gave 44,417 cells (43,346 at 889 ps). The first
build met 800 ps by 53.5 ps at placement with ideal clocks (run
grade1250-1), and the signed-off layout (run closure-3) by +27.1 ps at SS,
with hold at +8.8 ps at FF and SLVT on 15.8% of the 51,720 placed cells
(4.7% in the 1.125 GHz grade). On the worst path to each of the 2,000 worst
endpoints, SLVT takes 53% of the cell arcs (37% on the failing paths of
release 1.1 at 800 ps) and full adders 27% (39%), and the data arrival of
the worst path fell from 731.8 ps to 592.5 ps. Wires take at most 3.0% of
the arrival in the classes inside the passes, and 6.3% from the
color-difference store to its window.

The macro paths rest on the platform's SRAM views, which are typical only
(0.7 V, 25 C) and get twice the cells' derate (10% late and early) in place
of an SS view. At 800 ps the functional paths into the macros keep +83.1 ps
in closure-3 (the memory test paths +249.7 ps, the paths out of the macros
+466.1 ps), which is 10.4% of the period against 13.5% (+119.6 ps of
889 ps) in release 1.1. Those figures are estimates: a real SRAM at SS has
a longer setup and clock-to-output than its typical view plus 10%, and the
margin left for that difference is smaller in this grade. The chip must
time the block with the memory vendor's SS views before it signs off the
1.25 GHz grade.

Scan
~~~~

Every flop is swapped to its scan twin after the floorplan and stitched by
location after the first placement into 12 chains. Chains 0 to 10 hold the
``clk`` flops and chain 11 the ``reg_clk`` flops, so no chain mixes clocks
and no lockup latch is needed. No chain ends on the first stage of a
synchronizer. ASAP7's scan flop has only QN, so each flop inverts the chain.

After the first placement, with the port registers moved to their pins
and, from release 1.3, the spares placed, the ``clk`` flops are cut west to
east into 11 slices of equal count, one chain each. Chain 11 holds the 252
``reg_clk`` flops (and the ``reg_clk`` spares). In closure-2 chains 0 to 9
hold 869 flops and chain 10 holds 860; with the spares (run closure-4)
they hold 878 and 876 in the 1.125 GHz grade and 879 and 870 in the
1.25 GHz grade, and chain 11 holds 260. Chains 1 and 2 lie in the raw
store, 4 and 5 in the first pass, 8 in the color-difference store, and 0
(with the pixel input registers in the west strip), 3, 6, 7, 9 and 10 span
a border. Chain 10 holds the RGB output registers, with 820 flops in the
second pass and 40 in the color-difference store.

Spare cells
~~~~~~~~~~~

From release 1.3 both grades carry spare cells, so that a late fix can be
made in the metal layers alone. They are added by a stage of the placement
script (``flow/spares.tcl``) on the first placement, before the chains are
cut, by a rule that names no cell of any planned change. The same rule
serves both grades, and the counts below differ between them only because
their first placements differ.

Kinds and counts. A cluster holds the kinds that a fix of control logic
is built from. Their counts follow the cell mix of the control logic in
the synthesized netlist: the registers of frame control, the register
block, the BIST controller and both reset synchronizers (the handshakes
lie inside these units), the logic in front of them back to the next
register or port, and the 1,312 test muxes. Each cell counts as the spare
kind of its family, and a cell with a non-inverted output (AND, OR, AO, OA)
counts an inverter as well, because a fix builds it from the inverting
kind. ``make spare-mix`` prints the mix and stops if the flow's settings
differ from the derived cluster. In the 1.125 GHz netlist it reads:

============ ======= ===== ==================
kind         counted share cells per cluster
============ ======= ===== ==================
inverter     3,177   46.2% 4 (INVx1 2, INVx4 2)
AOI22, OAI22 2,004   29.1% 3 (AOI22 2, OAI22 1)
scan flop    1,113   16.2% 2 (SDFHx1)
NOR2           265    3.9% 1
NAND2          192    2.8% 1
AOI21, OAI21   102    1.5% 2 (one each)
XOR2            22    0.3% 1
buffer           3    0.0% 2 (BUFx2, BUFx4)
============ ======= ===== ==================

Every kind is present once, the inverter and the buffer in two drives, and
the remaining cells of a 16-cell cluster go to the kinds by their share.
One TIELOx1 per cluster holds every spare input low, the scan flops' D
included, and the gate outputs stay open. The 1.25 GHz netlist gives the
same cluster. A cluster fills about 8.2 um of row, 2.2 um2.

Bound and pitch. Every register must have a spare of each kind within
30 um (Manhattan). A fix then adds at most 60 um of wire to a path, about
10 fF and 10 ps of wire delay at the platform's signal RC (32 ohm and
0.17 fF per um), which a fix with a spare of drive 4 can carry without a
repeater. Each region is cut into tiles whose width and height add up to
at most twice the reach, so no point of a tile is farther than the reach
from its centre. The reach is the bound less 4 um for the cluster's own
extent and the legalizer's moves. In a channel the cluster may take any
rows of the tile's middle half, so there the tile's width plus one and a
half times its height stays within twice the reach.

- The regions are found from the macros: the west strip, the band between
  the raw store's macro rows, the raw store's channels in each macro row,
  the first pass, the color-difference store's channels (up to the blocked
  corridor) and the second pass.
- A tile that holds 40 or more control flops at the first placement is
  halved across its longer side. That puts the extra clusters over frame
  control and the register block in the first pass.
- A cluster whose part of a tile holds 8 or more ``reg_clk`` flops gets two
  more scan flops on ``reg_clk``. Those lie at the register block.
- In a channel the cluster takes the least filled rows of its tile's
  middle half at the first placement, so it leaves the rows that a bank's
  word needs.
- Every cluster stays 2 um inside its region, which keeps it out of the
  halos, off the test muxes beside the macro pins (within 3.8 um of a
  macro) and clear of the port registers at the core edge.

============================= ============= =============
clusters (cells), closure-4   1.125 GHz     1.25 GHz
============================= ============= =============
west strip                    4 (68)        4 (68)
band between raw macro rows   8 (136)       8 (136)
raw store channels            8 (136)       9 (153)
first pass                    14 (246)      16 (280)
color-difference channels     13 (221)      12 (204)
second pass                   6 (102)       6 (102)
all                           53 (909)      55 (943)
============================= ============= =============

Count. The bound sets the number of clusters and the kinds set their size,
so the count is what the two give: 909 and 943 spares, 1.8% of the
placed cells of each grade (50,360 and 53,023 in run closure-4), about
120 and 125 um2. That is within the customary 1 to 2%
for a block whose control logic is a tenth of its cells. Fewer clusters
would break the bound, and a smaller cluster would drop a kind or leave a
single inverter. On the placed layouts of run closure-4 the farthest
register lies 25.5 um from a spare of its kind, and the farthest
``reg_clk`` register 27.1 um from a ``reg_clk`` spare flop (both in the
1.25 GHz grade).

Held in place. The spares are placed after the first placement, held
fixed through the timing-driven placement, so that the logic flows
around them, and legalized with the rest. Spare gates and tie cells are
marked dont_touch, so the repair neither removes nor resizes them. A spare
flop is not marked, because the tree builder stops on a marked sink. It is
kept because the repair removes no register and every scan flop is a
don't-use cell, so the repair has no cell to resize it to. The floorplan
check counts every spare by kind and cell on the final layout.

Cost. In run closure-4 the spares cost no timing at the binding corners:
setup at SS is +42.4 and +26.7 ps (+40.2 and +27.1 ps in release 1.2) and
hold at FF +8.8 and +8.2 ps (+7.6 and +8.8 ps), for the 1.125 GHz and
1.25 GHz grades. The final utilization rose to 53.45% and 54.10%, under
the check's 55%. The SLVT share rose to 8.5% and 18.2% (4.7% and 15.8%),
not because of the spares, which are LVT, but because the repair, which
sizes every cell together and swaps Vt both ways, took other choices on
the changed placement; the leakage at TT rose by under 1%. No test mux
lies within 4 um of a spare (cell origins), and the five muxes that moved
most from their release 1.2 places (1.0 to 2.4 um) lie 8.7 um or more from
the nearest spare. The farthest
mux stands 5.2 um from its pin in the 1.25 GHz grade and 3.8 um in the
1.125 GHz grade. The port registers are fixed while the spares are placed.

Scan. A spare flop takes the clock net of its region (``clk``, or
``reg_clk`` at the register block) before the tree is built, and
``scan_en``, and the chains are cut with the spares among the other flops.
In each grade the 11 ``clk`` chains then hold 870 to 879 flops and chain 11
holds 260 ``reg_clk`` flops, 252 of the design and 8 spares. A spare flop
that a fix uses is already scanned, and the chain keeps its length and
inversion.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (``demosaic_compact``, from release 1.5) is the
1.125 GHz grade on a smaller outline, for a chip that needs the block in
12% less area with the same function, clock, interfaces and pin sides. It is
laid out on all layers from the synthesis of the shipping revision
(revision 2 in release 1.5, revision 3 from release 1.7), with its own floorplan
settings (``flow/settings_compact.tcl``, which reads the base's and changes
only what this section derives). The scripts are those of the base, which
find the macros and regions by query, so the derivative takes no coordinate
from the base.

Outline. The die stays twice as wide as tall and must not exceed 35,100 um2.
The largest such die of whole core rows sets the outline, and the four-row
core margin stays::

    2H^2 <= 35,100 um2              ->  H <= 132.48 um
    (132.48 - 2.16) / 0.27 = 482.7  ->  482 rows, H = 132.30 um
    W = 2H = 264.60 um, 4,860 sites ->  core 262.44 x 130.14 um = 34,154.0 um2
    die 35,006.6 um2; 483 rows would give 132.57 x 265.14 um = 35,149.6 um2

The height is bounded from below by the color-difference columns: a 256x128
(84.0 um) under a 256x64 (42.0 um), 0.528 um apart and snapped to the M4
track grid, with the 2 um halo above them needs 128.55 um of core, or 477
rows. The 482 rows leave a corridor of
3.59 um above the columns, which is blocked for placement as in the base.

Utilization. Revision 2's netlist holds 7,328.2 um2 of cells with every flop
at its scan size, 165.2 um2 of taps (5,667) and 12,640.3 um2 of macros, so
it fills the core to 58.95% at the floorplan. The derivative's start target
is therefore 59.0% (the base's 52% cannot hold on this die), and the
floorplan stops if the netlist fills the outline of the area goal more than
a point away from it. The final figure is bounded as in the base, where the
check allows three points over the start target for spares, repair and the
clock tree, 1,169 um2 of the base's core. The same area over the
derivative's core is 3.42 points, so the final bound is 62.4%. The base used
1.71 points (666 um2) of its allowance in release 1.3, which would put the
derivative near 60.9%.

Regions. The stores keep their widths, because their macros and the 18.108
um channels (macro pins, test muxes, capture registers and hold buffers) set
them. The west strip is dropped: in the base it held only the 15 pixel input
registers and a few frame control flops (under 1% of its rows filled at
placement), so the raw store now stands flush with the core's west edge and
the pixel registers sit at the west end of the band between the raw macro
rows, which the pixel pins face. The logic width left over, 72.97 um, is
split 51:30 between the passes as in the base.

=========== =============== ====== ===========================================
region      x (um)          width  notes
=========== =============== ====== ===========================================
raw store   1.08 - 87.46    86.38  band between the macro rows 46.08 um high
                                   (43.104 to 89.184), 154 rows (41.58 um)
first pass  87.46 - 133.40  45.94  at least 34.4 um, so that the register
                                   group faces it alone
cd store    133.40 - 236.49 103.10 columns flush with the south edge, corridor
                                   of 3.59 um above them blocked
second pass 236.49 - 263.52 27.03
=========== =============== ====== ===========================================

Pins. The groups keep their sides, layers, order and slot pitch, and the
same rules place them on the new edges. The floorplan stops if a pin's slot
faces a macro with its halo, or a placement blockage, that lies nearer to
that edge than a tapped row (14 um), because the port's register and wires
would then have to go around it. The rules give:

- The pixel group spans y 63.47 to 68.84, in the middle of the band.
- The RGB group spans y 58.86 to 73.45, in the middle of the east edge.
- The register group spans x 95.44 to 125.39 (29.95 um) over the first pass,
  whose placeable width runs from 89.46 to 131.40 um beside the halos, so
  it keeps 6.0 um on either side. The group's 79 slots and the two halos
  need 34.34 um, so the floorplan stops on a first pass under 34.4 um.
- The die's middle (x 132.30) faces color-difference column A's halo, which
  starts at 131.40. The control group therefore goes west, slot by slot, to
  the nearest place that faces no macro: ``clk`` enters at x 130.00 and the
  group spans 129.23 to 131.15.
- The BIST pins lie under the register group's middle, and the chain pins
  under their chains' medians, with each pin's whole slot clear of the
  macros that reach the south edge and their halos. A chain keeps the side
  of the control and BIST groups that it has in the base's table, so that
  the order along every edge is the base's. Chain 6's median lies just west
  of the moved control group, so its pins go east of the group to the first
  free slots, in the channel east of column A.

The floorplan check compares the order of the ports along every edge with
the base's pin table.

The derivative's pin table (Integration notes, section Compact derivative)
is its contract.

Power grid. Layers, widths and pitches are those of the base. With the
base's M8 offset (5.0 um) the six pairs would cover the lower 116.4 um and
leave 13.74 um of core above the top pair, over the north raw row where the
base's drop is worst, against 4.20 um below the bottom pair. The derivative
centres its six M8 pairs on the core's height instead: the pairs span
(6 - 1) x 21.6 + 4.2 = 112.2 um, so the margin is 8.97 um at either end, the
VSS straps are centred at 10.85 + 21.6k um and the VDD straps 2.6 um above
them. Both raw rows are then reached alike, each with two pairs over it
(10.05 to 14.25 and 31.65 to 35.85 um in the south row, 96.45 to 100.65 and
118.05 to 122.25 um in the north row), and the floorplan stops if a raw row
has no M8 strap of either net over it. M9 keeps the base's offset and gives
12 straps per net.

Trial. Before the outline was written down, revision 2's netlist was placed
and globally routed on it and then taken to a routed layout and a whole
sign-off (run compact-1). At placement the worst setup slack was +41.9 ps
at SS with no failing endpoint, the first global route was short of 12,679
tracks on 6,270 gcell edges and had no overflow after three more
iterations, and the logic regions were filled to 19.7 to 53.6% of their
rows (the color-difference channels the most). The sign-off's static drop
on the routed trial layout was 1.215% on VDD and 1.347% on VSS, worst at
raw bank 2's 256x32 macro in the south row, against 1.386% and 1.474% in
revision 2 of the base.

What the chip must keep
~~~~~~~~~~~~~~~~~~~~~~~

The application processor carries three instances, each abutting defect
correction on the west and color correction on the east. The pixel and RGB
budgets count on that abutment.

- The LEF blocks M1 to M9 over the whole outline, so chip wires go around.
- The chip mesh must join the 13 M9 straps of each net (12 in the compact
  derivative).
- Instances stacked in a column need a routing channel between them for the
  register port and the test pins.
- Outline, pin edges, pin layers and pin positions are fixed. The pin table
  in the Integration notes is the contract, and the neighbors' facing pins
  must mirror the pixel and RGB groups in order and pitch.

RTL freeze
----------

The RTL is frozen at the commit that records run route-2, and the outline
with it (section Outline). The floorplan keeps this outline
and stops if a later netlist would need another size. From here on
an RTL change needs a reason from a report, a review finding or a failing
test.
