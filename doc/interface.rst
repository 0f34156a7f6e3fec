Interface specification
=======================

The block ``demosaic`` has two clock domains. The core (``clk``, 889 ps in
the 1.125 GHz grade and 800 ps in the 1.25 GHz grade)
receives raw pixels on the west edge and sends RGB on the east edge. The
register port (``reg_clk``, 4.0 ns) on the north edge is asynchronous to the
core. Configuration, commands and status cross between the two over
four-phase handshakes, so the port never waits on the pixel stream and the
core never waits on the port. This note gives what is seen at the pins and in
the registers, and the outcome wherever two requests can meet. The algorithm,
frame timing and latency are in the specification (Demosaic engine
specification).

Revisions
---------

Three revisions of the block exist, and revision 3 is the one that ships.
They have the same pins, outline, register map and pixel function, and
differ in the core reset, in frame control and in the ID register. Revision
2 is made from revision 1 by a change in the metal layers alone (see the
integration notes). Revision 3 is revision 2 with a change in frame control,
and every level of it is laid out anew on all layers.

=========== ============== ============ ================================================
revision    release        ID           core reset
=========== ============== ============ ================================================
1           1.3 and before 0x444D5301   follows the ``rst_n`` synchronizer, with
                                        ``rst_n`` low for at least 24 ``clk`` cycles
2           1.4 to 1.6     0x444D5302   held for 20 ``clk`` cycles after the
            (ECO 1)                     synchronizer, with ``rst_n`` low for at
                                        least 8
3           1.7            0x444D5303   as revision 2
=========== ============== ============ ================================================

In revisions 1 and 2, a FLUSH that meets a start of frame outside the
blanking has no effect, and pixels sampled while a taken flush waits out the
blanking of the frame before it raise no BLANK flag. Apart from that, all
three revisions behave alike wherever this note names no revision.

Ports
-----

Inputs are sampled on the rising edge of their clock. Both reset pins are
active low and may change at any time. They are synchronized inside and act
synchronously, so both clocks must run during either reset.

============== === ==== =========== ================================================
port           dir bits clock       meaning
============== === ==== =========== ================================================
``clk``        in  1                core clock, 889 ps (800 ps in the 1.25 GHz grade)
``rst_n``      in  1    (async)     core reset
``pix_data``   in  12   ``clk``     raw pixel
``pix_valid``  in  1    ``clk``     ``pix_data`` holds a pixel
``pix_sof``    in  1    ``clk``     first pixel of a frame (with ``pix_valid``)
``pix_eol``    in  1    ``clk``     last pixel of a row (with ``pix_valid``)
``rgb_data``   out 36   ``clk``     R in bits 35:24, G in 23:12, B in 11:0
``rgb_valid``  out 1    ``clk``     ``rgb_data`` holds a pixel
``rgb_sof``    out 1    ``clk``     first pixel of an output frame
``rgb_eol``    out 1    ``clk``     last pixel of an output row
``reg_clk``    in  1                register clock, 4.0 ns
``reg_rst_n``  in  1    (async)     register port reset
``reg_req``    in  1    ``reg_clk`` access request
``reg_we``     in  1    ``reg_clk`` 1 for a write, 0 for a read
``reg_addr``   in  8    ``reg_clk`` word address
``reg_wdata``  in  32   ``reg_clk`` write data
``reg_ack``    out 1    ``reg_clk`` access done, read data valid
``reg_rdata``  out 32   ``reg_clk`` read data
``test_mode``  in  1    (static)    1 in scan shift, 0 in functional and BIST use
``scan_en``    in  1    shift       scan enable
``scan_in``    in  12   shift       chain inputs
``scan_out``   out 12   shift       chain outputs, held low while ``test_mode`` is 0
``mbist_done`` out 1    ``reg_clk`` copy of BIST_STATUS.DONE
``mbist_fail`` out 1    ``reg_clk`` copy of BIST_STATUS.FAIL
============== === ==== =========== ================================================

The top has one parameter, ``DIRECTIONS`` (4 to 8, default 8), the number of
first-pass directions. It changes area only. Ports, latency and throughput
are the same for every value.

Pixel stream
------------

The input carries one pixel per ``clk`` cycle at most, with no backpressure.
Frames are W by H pixels with W even, 128 <= W <= 2048 and 8 <= H <= 8191,
and at least 8 cycles without ``pix_valid`` follow every ``pix_eol``. The
output carries the same markers. Output rows lag input rows by four, and the
last four rows of a frame leave while the first four rows of the next frame
arrive, or when FLUSH is written. Every output pixel is loaded into the output
register exactly 36 cycles after the edge that sampled its completing pixel.
The framing errors and their flags are listed under STATUS below, and their
effect on the stream is given in the specification (Frame timing and slots).

- ``rgb_sof`` and ``rgb_eol`` are low whenever ``rgb_valid`` is low.
  ``rgb_data`` is not defined while ``rgb_valid`` is low.
- The blanking after the last row of a frame is checked like that of any
  other row. A pixel 8 or fewer cycles after an end of line is a ``blank``
  error.
- Throughput is measured as the RGB pixels completed by the input rows of
  frames 2 to N of a back-to-back stream, per 1000 input pixels of those
  frames. A stream without loss gives 1000.

Register port
-------------

Protocol
~~~~~~~~

Every signal of the port is sampled and driven on the rising edge of
``reg_clk``. An access is a four-phase handshake:

1. The host raises ``reg_req`` with ``reg_addr``, ``reg_we`` and
   ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from then until the next access.
3. The host lowers ``reg_req``. Address and data may change from then on.
4. The block lowers ``reg_ack``. The host may then start the next access.

The port registers its inputs, so ``reg_ack`` rises at the ``reg_clk`` edge
that follows the edge that first samples ``reg_req`` high, unless the access
is held back as listed below, and falls at the edge that follows the edge
that first samples ``reg_req`` low. A held-back access is performed
as soon as its condition clears, and the host simply waits for ``reg_ack``.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Fields not listed read 0 and ignore writes.

======= ================ ====== ==========================================
address name             access reset value
======= ================ ====== ==========================================
0x00    ID               RO     0x444D5301 (revision 1)
                                0x444D5302 (revision 2)
                                0x444D5303 (revision 3)
0x01    CONTROL          RW     0x00000000
0x02    WIDTH            RW     0x00000780 (1920)
0x03    HEIGHT           RW     0x00000438 (1080)
0x04    THRESHOLD        RW     0x00000000
0x05    STATUS           mixed  0x00000000
0x06    BIST_CONTROL     WO     0x00000000
0x07    BIST_STATUS      RO     0x00000000
other   reserved                reads 0, writes ignored, always acknowledged
======= ================ ====== ==========================================

WIDTH, HEIGHT, THRESHOLD and CONTROL.PHASE are staging registers. Writing
them has no effect on the core until COMMIT is written.

CONTROL (0x01)

===== ========== ====== ====================================================
bits  field      access meaning
===== ========== ====== ====================================================
1:0   PHASE      RW     Bayer phase: 0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR
8     COMMIT     W1     send the staged set to the core, reads 0
9     FLUSH      W1     emit the rows pending from the last frame, reads 0
===== ========== ====== ====================================================

WIDTH (0x02) holds W in bits 11:0. HEIGHT (0x03) holds H in bits 12:0.
THRESHOLD (0x04) holds the first-pass threshold T1 in bits 11:0 and the
second-pass threshold T2 in bits 27:16.

STATUS (0x05)

===== ================= ====== =============================================
bits  field             access meaning
===== ================= ====== =============================================
0     EOL               W1C    end of line on a column other than W-1
1     LONG              W1C    a pixel at column W-1 without end of line
2     SOF               W1C    start of frame while a frame was received
3     BLANK             W1C    a pixel 8 or fewer cycles after an end of
                               line
4     WIDTH             W1C    start of frame of another width while rows
                               were pending, or too soon after an abandoned
                               wider frame
5     FLUSH             W1C    start of frame during a flush
6     COMMIT_ERROR      W1C    a COMMIT of an invalid set was refused
8     FRAME_SEQ         RO     sequence bit of the set of the last accepted
                               start of frame, 0 after a core reset
9     COMMIT_SEQ        RO     sequence bit of the last accepted COMMIT
10    CORE_CONFIG_VALID RO     the core holds a committed set
11    PENDING           RO     rows of a received frame wait for a start of
                               frame or FLUSH, 0 once one takes them
12    FLUSHING          RO     a flush is running
===== ================= ====== =============================================

BIST_CONTROL (0x06)

===== ========== ====== ====================================================
bits  field      access meaning
===== ========== ====== ====================================================
0     START      W1     start a March C- run on all 16 macros, reads 0
===== ========== ====== ====================================================

BIST_STATUS (0x07)

====== ========== ====== ===================================================
bits   field      access meaning
====== ========== ====== ===================================================
0      BUSY       RO     a run is in progress
1      DONE       RO     the run has finished, the fail bits are final
2      FAIL       RO     OR of bits 31:16
31:16  MACRO_FAIL RO     one bit per macro, set when that macro failed
====== ========== ====== ===================================================

Bit 16+i of BIST_STATUS belongs to macro i:

======= ==================================== =======
bit i   store and bank b                     macro
======= ==================================== =======
2b      raw store, bank b (0..3)             256x64
2b+1    raw store, bank b                    256x32
8+2b    color-difference store, bank b       256x128
9+2b    color-difference store, bank b       256x64
======= ==================================== =======

Access rules
~~~~~~~~~~~~

- A write to a read-only field, or to a reserved address, is acknowledged and
  has no effect. A read of a write-only field returns 0.
- A write of 1 to a W1C bit clears it. A write of 0 leaves it.
- A write to CONTROL writes PHASE and performs the commands whose bits are 1.
  A COMMIT takes the PHASE of its own write. COMMIT and FLUSH in one write
  are both performed.

An access is held back (``reg_ack`` stays low) in these cases only:

============================================ ===============================================
access                                       held back while
============================================ ===============================================
any                                          the register port is in reset
write to CONTROL with COMMIT = 1             the previous set is still being sent
                                             (at most 6 ``reg_clk`` cycles)
write to CONTROL with FLUSH = 1              the core is in reset, or the previous FLUSH
                                             has not yet completed its transfer
write to BIST_CONTROL                        the core is in reset
write to BIST_CONTROL with START = 1         also: no status word has arrived since the
                                             last reset of either domain, or the previous
                                             START has not yet completed its transfer
============================================ ===============================================

"The core is in reset" here means the register domain's synchronized copy of
the core's internal reset. In revision 1 it follows ``rst_n`` by up to four
``reg_clk`` cycles. In revisions 2 and 3 it is a copy of the held reset (see
Resets), so it rises up to four ``reg_clk`` cycles after ``rst_n`` falls and
falls up to 23 ``clk`` cycles plus three ``reg_clk`` cycles after ``rst_n``
rises.

Configuration
-------------

A COMMIT checks the staged set. A set with W odd, W < 128, W > 2048 or
H < 8 is refused: COMMIT_ERROR is set and nothing is sent. A valid set is
copied, with the next commit sequence bit, into a holding register.
COMMIT_SEQ shows that bit at once.

The holding register is sent to the core over a free-running handshake, so
it is sent again and again whether or not it changed. The core captures it
on the rising edge of each request, and applies the latest captured set at
the next start of frame. A frame runs with the set it started with until its
last output row.

- A start of frame sampled 32 or more ``clk`` cycles after the ``reg_clk``
  edge that raised ``reg_ack`` for the COMMIT runs with the new set. One
  sampled before that edge runs with the previous set. In between, either
  set may be used, and FRAME_SEQ tells which.
- The core refuses start of frame until it has captured a set after its
  reset. CORE_CONFIG_VALID shows whether it has.

Status
------

Status returns from the core over a second free-running handshake. The core
gathers every framing error event since the last word it sent, so no event
is lost, and the register domain ORs the flags of every word into STATUS. A
flag is readable at most 16 ``reg_clk`` cycles after the edge that sampled
the erroneous pixel, unless the core is reset within that time (see Core
reset alone). FRAME_SEQ, CORE_CONFIG_VALID, PENDING and FLUSHING are
copied from the latest word and lag the core by as much.

FLUSH
-----

A FLUSH write is sent to the core over its own four-phase handshake and
reaches frame control on the fourth or fifth ``clk`` edge after the
``reg_clk`` edge that acknowledges it. Pixels sampled up to the third of
those edges come before the command, and pixels from the sixth edge on come
after it. A pixel sampled on the edge at which the command arrives meets it
(see Requests that meet), so a pixel at the fourth edge comes before the
command or meets it, and one at the fifth meets it or comes after it.

The core takes the command while rows of a completely received frame are
pending, and runs the four rows from its own timing, 4(W+8) cycles, with
FLUSHING set. Edge t_eol samples the frame's last end of line. A FLUSH that
arrives while the frame is being received is held and taken at t_eol + 1.
The first flush slot is at the edge after the one at which the command is
taken, or at t_eol + 9 if that is later, so a held FLUSH starts at
t_eol + 9. Requests that meet gives the other cases.

Memory BIST
-----------

A START write clears DONE, FAIL and MACRO_FAIL, sets BUSY in the register
domain on the same edge that raises ``reg_ack``, and sends the start to the
core over its own four-phase handshake. The BIST controller takes the start
on the fourth or fifth ``clk`` edge after that ``reg_clk`` edge, and frame
control sees the run one edge later. Pixels sampled up to the fourth edge
therefore come before the run, pixels from the sixth edge on are ignored,
and a pixel at the fifth edge may fall on either side. Each start carries a
sequence bit, which the core echoes in every status word. BIST_STATUS is then updated only
from status words that echo the current start's bit, so a read at any time
after START never returns an earlier run. When the run ends, BUSY falls and
DONE rises with the final fail bits in the same word. ``mbist_done`` and
``mbist_fail`` are driven by the DONE and FAIL register bits themselves.

The run is March C- on the 256 words of all 16 macros in parallel, each bit
of a word written and compared with the same value::

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

That is 2,560 accesses at one per ``clk`` cycle. The first access waits 48
``clk`` cycles, because slots already in the pixel pipeline use the stores
for up to 36 cycles after the frame is abandoned, and the last comparison is
settled 2,613 ``clk`` cycles after the controller takes the start. DONE then
reaches BIST_STATUS over the status handshake (16 ``reg_clk`` cycles at
most, see Status). With the take at the fifth edge, that is 5 + 2,613 + 72 =
2,690 ``clk`` cycles at 889 ps from the START acknowledge (2,698 at 800 ps),
so DONE is readable within 2,700, against the 12,000 allowed.

A START during a run restarts the March from the first element, and only the
new run is reported. The run takes both stores. A frame in progress is
abandoned without a flag, pending rows are dropped, a flush in progress
stops, and pixels are ignored until the run ends and the next start of frame
arrives. The March overwrites the stores, but stale contents never reach the
output, because the top rows of every frame are mirrored.

Resets
------

Lengths
~~~~~~~

Each domain's reset pin passes a two-flop synchronizer, so the internal reset
rises and falls two or three cycles of its own clock after the pin. A change
crossing between domains is seen after at most three cycles of the receiving
clock (``clk`` 0.889 ns, or 0.8 ns in the 1.25 GHz grade, ``reg_clk`` 4 ns),
and one more cycle of the receiving logic acts on it.

Revision 1
^^^^^^^^^^

``rst_n`` must stay low for at least 24 ``clk`` cycles. Every core register
clears on the first edge, but the reset must also clear the three handshakes
from the register domain. During reset the core holds their acknowledges
high, and each register-side request must fall and be seen falling by the
core before the reset ends:

=============================================== =========
step                                            ns
=============================================== =========
acknowledge crosses to ``reg_clk`` (3 x 4.0)     12.0
register side lowers its request (1 x 4.0)        4.0
request falls across to ``clk`` (3 x 0.889)       2.7
total, internal reset high                       18.7
=============================================== =========

18.7 ns is 21 ``clk`` cycles. The pin synchronizer can shorten the internal
reset by one cycle, which gives 22, and 24 leaves a margin of two. The same
18.7 ns is more than two ``reg_clk`` periods, so the register domain always
sees the core reset.

In the 1.25 GHz grade the last step takes 2.4 ns (3 x 0.8), and the total
of 18.4 ns is 23 ``clk`` cycles, or 24 with the synchronizer. The minimum of
24 cycles still holds, with no margin. The bench's runs at 800 ps (own
check ``bench-grade``), whose resets last the minimum of 24 cycles unless a
case sets another length, pass. A chip on that grade should hold ``rst_n``
low for 26 cycles or more to keep the margin of two.

Revisions 2 and 3
^^^^^^^^^^^^^^^^^

``rst_n`` must stay low for at least 8 ``clk`` cycles, at either grade. A
five-bit count beside the pin synchronizer holds the core's internal reset:
the held reset rises one ``clk`` edge after the synchronized reset rises, and
falls on the 20th ``clk`` edge after the synchronized reset falls. Every core
register, the core's hold-off of the three handshakes and the register
domain's view of the core reset take the held reset, never the synchronizer
itself.

The held reset must stay high for the same 18.7 ns (18.4 ns in the 1.25 GHz
grade) as in the table above, which is 21 ``clk`` cycles at 889 ps and 23 at
800 ps. For an ``rst_n`` pulse of P cycles and a hold of N cycles, the
synchronizer's output is high for at least P - 1 cycles and the held reset,
which starts one edge later, for at least P - 2 + N:

=============================== ============ ============
figure                          889 ps       800 ps
=============================== ============ ============
held reset needed, cycles       21           23
shortest held reset, P=8, N=20  26           26
margin, cycles                  5            3
=============================== ============ ============

A margin of two cycles at 800 ps needs N of at least 19; the count is 20.
The count is a five-bit linear-feedback shift register (XNOR of bits 4 and
1 into bit 0, cleared to zero), which needs a single XOR gate, so that it
fits the spare cells beside the synchronizer. The held reset falls at the
edge that finds the count in its 19th state after the clear, the first in
which bits 4, 1 and 0 read 1, 0 and 0.
The held reset falls 22 or 23 ``clk`` cycles after ``rst_n`` rises, and the
register domain's view of it at most three ``reg_clk`` cycles after that. At
26 cycles, the shortest held reset is also longer than two ``reg_clk``
periods, so the register domain always sees the core reset. A longer
``rst_n`` pulse only lengthens the held reset.

``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles. The internal
register reset must last two edges: the first lowers the configuration
request, and the second returns the holding register to the reset set, which
must not change while a request is up. During the reset the register side
holds the status acknowledge high, which the core sees within 3.6 ns. The pin
synchronizer can shorten the internal reset by one cycle, which gives 3, and
4 leaves a margin of one.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears the pixel pipeline, the frame state, pending rows, a flush in
progress, the BIST controller and the core side of every handshake. Output
markers are low from the second ``clk`` edge after the internal reset rises
until the first pixel of a new frame. In revisions 2 and 3 the internal
reset is the held reset, which rises one ``clk`` edge after the synchronizer,
so the markers fall one cycle later than in revision 1.

- The registers keep their values. The free-running handshake sends the
  holding register again, and CORE_CONFIG_VALID reads 0 until it arrives.
- A start of frame sampled in the first 12 ``clk`` cycles after ``rst_n``
  rises is always ignored, and one sampled 32 or more cycles after it is
  accepted, if it is valid. In between either outcome is possible, depending
  on the phase of ``reg_clk``. When ``reg_rst_n`` is also low, count from the
  later of the two rising edges. These are revision 1's figures. In
  revisions 2 and 3 the internal reset falls exactly 20 ``clk`` cycles later
  after the same synchronizer, and every step from there to the capture (the
  register domain's view of the reset, the configuration transfer, the
  capture at a start of frame) is the same as in revision 1, so the bounds
  are 32 and 52 cycles after ``rst_n`` rises. When ``reg_rst_n`` is also
  low, they are the later of those and 12 and 32 cycles after ``reg_rst_n``
  rises.
- A START or FLUSH that was sent and not yet acted on is withdrawn, and never
  acts after the reset. A run in progress stops. BUSY, DONE, FAIL and
  MACRO_FAIL read 0, and ``mbist_done`` and ``mbist_fail`` are low, while the
  core is in reset and after it until the next START. PENDING, FLUSHING and
  CORE_CONFIG_VALID read 0 while the core is in reset.
- Framing flags already in STATUS stay set. A framing event sampled fewer
  than 16 ``reg_clk`` cycles (72 ``clk`` cycles at 889 ps, 80 at 800 ps)
  before ``rst_n`` falls may be lost, because the reset clears the word
  that the core is gathering and the status transfer in flight. So may an
  event sampled after ``rst_n`` falls and before the internal reset rises,
  2 or 3 ``clk`` cycles later in revision 1 and 3 or 4 in revisions 2 and
  3. An event sampled earlier is always in STATUS.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` returns every register to its reset value, including the
holding register and COMMIT_SEQ, and ``reg_ack`` is low from the fourth
``reg_clk`` edge after the pin falls until the first access after the reset.
FRAME_SEQ, CORE_CONFIG_VALID, PENDING and FLUSHING read 0 until the first
status word after the reset, at most 16 ``reg_clk`` cycles later.

- The core keeps running, and a frame in progress finishes with the set it
  started with. The reset set (1920 by 1080, phase 0, thresholds 0, sequence
  bit 0) is sent to the core. A start of frame sampled 32 or more ``clk``
  cycles after ``reg_rst_n`` rises runs with the reset set, one sampled
  before it falls with the earlier set, and one in between with either. The
  host must therefore COMMIT its own set again before the next frame.
- A START or FLUSH whose write was acknowledged before the reset still acts,
  because its request stays up for at least one ``reg_clk`` cycle.
- A run in progress continues in the core, but it is no longer reported.
  BIST_STATUS reads 0 until the next START, which restarts the run. A START
  write is held back until the first status word after the reset.
- Framing events that happened during the reset, or shortly before it, may
  appear in STATUS after it.

An access in progress when either reset rises follows the table below.

Requests that meet
------------------

=============================================== ============================================
case                                            outcome
=============================================== ============================================
access while ``reg_rst_n`` is low               not acknowledged. If ``reg_req`` is still
                                                high when the reset ends, the access is
                                                performed then, even if it was already
                                                acknowledged before the reset
access in the first cycle after                 performed normally
``reg_rst_n`` ends
access while ``rst_n`` is low                   performed normally, except the writes held
                                                back in the access rules
write to a staging register the core is using   no effect on the core until COMMIT; a frame
                                                in progress keeps its set
COMMIT against a start of frame                 as given under Configuration; FRAME_SEQ
                                                shows the set in use
COMMIT and FLUSH in one write                   both performed; the order in which they
                                                reach the core is free. The flush uses the
                                                set of the pending frame
FLUSH during a frame being received             taken when the frame has been received,
                                                dropped if that frame is abandoned
FLUSH meeting a start of frame, rows pending    if the start of frame is refused (WIDTH or
                                                BLANK), the FLUSH is taken and runs the
                                                pending rows. If it is accepted, it
                                                carries the rows, and the FLUSH is held
                                                and flushes the new frame's last four rows
                                                once that frame has been received. A start
                                                of frame that also has end of line drops
                                                the rows (EOL), and the FLUSH has no effect
FLUSH meeting a start of frame, nothing         held for the frame that the start of frame
pending                                         begins. One that cuts a frame being
                                                received (SOF) drops the FLUSH with that
                                                frame, and a refused one leaves the FLUSH
                                                without effect
FLUSH with no rows pending and no frame being   no effect
received, or during a run
start of frame during a flush                   refused, FLUSH flag set
start of frame 8 or fewer cycles after the      BLANK, and FLUSH as well if a FLUSH took
last end of line of a frame                     that frame's rows at an earlier edge. The
                                                start of frame is dropped and abandons
                                                nothing
START during a frame or a flush                 the frame or flush is abandoned without a
                                                flag, pending rows are dropped
START during a run                              the run restarts; only the new one is
                                                reported
START or FLUSH in flight at a core reset        withdrawn, with the same outcome in every
                                                cycle of the transfer
START, FLUSH or COMMIT written after ``rst_n``  revisions 2 and 3: a FLUSH is held back
rises and before the core leaves reset          until the register domain sees the held
                                                reset end, then performed, and finds no
                                                rows pending. A START is held back until
                                                then and until the first status word after
                                                it, then performed. A COMMIT is performed
                                                at once, and the core captures the set
                                                after its reset. Revision 1 has no held
                                                reset
W1C write meeting a new event on that flag      the flag stays set
status word meeting a START                     the START wins: BUSY 1, DONE and fail bits 0
store read against a pending write-back         the color-difference store never lets a
                                                read overtake a pending write-back to the
                                                same word (specification, section Line
                                                stores); the raw store never has both in
                                                one bank in one cycle
=============================================== ============================================
