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
timing, the latency, the clocking and the plan of the floorplan, whose
figures are in the Floorplan note.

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
- ``blank``: a pixel fewer than 8 cycles after an end of line. The pixel is
  dropped.
- ``width``: a start of frame whose width differs from that of a frame with
  rows pending. The new frame is refused and the pending rows stay pending.
- ``flush``: a start of frame during a flush. The new frame is refused.

After an error, pixels are ignored until the next start of frame. An output
row that has already begun is completed at the output with filler pixels
(``rgb_data`` = 0, ``rgb_valid`` = 1) at one per cycle, the last one with
``rgb_eol``, so the marker protocol toward color correction holds. The erroneous
pixel's slot is not taken, nor any internal slot at or after its edge. Every
slot before it completes normally, and the filler starts 36 cycles after the
edge that sampled the erroneous pixel, after the last of those pixels. For an
error k cycles after an end of line (k <= 4), the first slot not taken is
column W+k-1 of that row. Output rows that had sent no pixel are not sent,
including rows of an earlier frame that the abandoned one was carrying.
A new frame's first output pixel comes at least 4(W+8)+40 cycles after its
start of frame. The filler ends at most W_old + 34 cycles after the abandoning
pixel, so only a frame narrower than about a quarter of the abandoned one can
reach it. Each abandon opens a refusal window over the W_old + 40 cycles after
the abandoning pixel, and a start of frame inside the window is refused as a
``width`` error when the window's width exceeds 4 W_new + 36. An abandon while
a window is open keeps the later of the two ends and the larger of the two
widths.

The window must outlive a later abandon because a frame taken inside it can be
abandoned before it sends anything. For example, a 2,048-pixel frame cut after
the first pixel of an output row fills until 2,082 cycles after the cut. A
504-pixel frame is taken at the cut, and a 128-pixel frame that cuts it 200
cycles later would send its first pixel 784 cycles after the first cut if only
the latest window counted.

FLUSH
~~~~~

FLUSH emits the rows pending from a completely received frame. The core takes
the command when no frame is being received; with no rows pending it does
nothing. A flush runs four rows of W slots at one per cycle, each followed by
the four internal slots and four idle cycles (W+8 cycles a row), with pixel
data 0 written to the raw store. A start of frame during the flush is a
``flush`` error.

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
is on the north edge and the test pins are on the south edge. The Floorplan
note derives the outline (section Outline), gives the regions, the macro
places, the channels and the north corridor (section Regions and macros),
the pins (section Pins) and the power grid with its static drop (section
Power grid).

Clocking
~~~~~~~~

``clk`` and ``reg_clk`` each have one tree. The Floorplan note (section
Clocks and scan chains) gives their entry points and how the macro clock
pins join the ``clk`` tree. Port registers on the west and east edges must
arrive near the mean clock arrival, which the port budgets count from. In
shift mode both clocks run at 5 ns from the same tester clock.

Scan
~~~~

Every flop is swapped to its scan twin after the floorplan and stitched by
location after the first placement into 12 chains. Chains 0 to 10 hold the
``clk`` flops and chain 11 the ``reg_clk`` flops, so no chain mixes clocks
and no lockup latch is needed. No chain ends on the first stage of a
synchronizer. ASAP7's scan flop has only QN, so each flop inverts the chain.
The Floorplan note (section Clocks and scan chains) gives the order of the
chains across the regions.

RTL freeze
----------

The RTL is frozen at the commit that records run route-2, and the outline
with it (Floorplan note, section Outline). The floorplan keeps this outline
and stops if a later netlist would need another size. From here on
an RTL change needs a reason from a report, a review finding or a failing
test.
