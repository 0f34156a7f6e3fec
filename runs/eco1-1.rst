eco1-1: the first metal-only ECO on both grades, in working builds
==================================================================

ECO 1 (revision 2) was built in a working build folder from commits
742fad0 to 75ee3cb, on each grade's routed database of release 1.3 as make
rebuilds it. Both bases were rebuilt first (synthesis to GDS, about 16
minutes side by side). Each ECO level was then synthesized from the patched
RTL with the base's script, the ECO stage made its edits and routed the
touched nets, and the partial sign-off ``--only logic,timing,layout,decks``
and the own checks were run on it. The sign-off of record is run release-5,
from a clean checkout.

ECO stage
---------

The comparison of the two syntheses found 9,802 registers in both, two of
them changed (``u_reg_block.rdata_q[0]`` and ``[1]``, the ID bits) and six
new (``u_rst_hold``), in both grades. The log of the 1.125 GHz grade::

    eco: BUF4 u_rst_hold.root on spare_c27_buf_x4_0, 18.2 um from its connections
    eco: FLOP u_rst_hold.hold_n_q on spare_c27_flop_0, 0.5 um from its connections
    eco: scan input of u_refine.own_scaled_9[17]$_DFF_P_ kept on the chain from _009031_
    eco: u_reg_block.rdata_q[0] mended at _050592_/A1 by NOR2 of net2072 _014517_
    eco: u_reg_block.rdata_q[1] mended at _050596_/A2 _050596_/A3 by XOR2 of _014560_ _014517_
    eco: edited layout netlist equals the new synthesis at 9808 registers and 86 outputs over 16384 random states
    eco: 19 spares in use, 29 nets new or changed, 112 edits

The 1.25 GHz grade used the same kinds (the held reset on
``spare_c29_flop_0``) and changed 30 nets. Four faults were found and
mended on the way:

- The router refused the first edit (``ODB-0370``, disconnect of a
  dont_touch instance): the spares and their tie nets are dont_touch. The
  stage now lifts the mark for each edit and sets it again.
- In the 1.25 GHz grade the stage's own check stopped the first mend of
  ``rdata_q[1]`` (``eco: CHECK FAIL register u_reg_block.rdata_q[1]``, ``the
  edited netlist differs from the new synthesis at 2 points``), and then no
  one-gate mend was found. First,
  57 and then 170 candidates fitted the search's random states by chance
  and failed on fresh ones, because the read of ID is rare among random
  states; each candidate is now checked on two other sets of states before
  it is taken. Second, that grade's synthesis has no decode of address 0 in
  bit 1's cone, since revision 1's ID bit 1 was 0; the search now also takes
  nets from the other changed registers' cones, and found an XOR2 of the
  old read value and bit 0's decode.
- The hand-off's scan walk stopped with ``scan path from _009031_ ends
  nowhere``. The chain left ``u_rst_sync.sync_q`` through six buffers of the
  reset tree (two inversions) into the scan input of
  ``u_refine.own_scaled_9[17]``, so moving the tree's root to the held reset
  had moved that scan path too. The stage now puts each scan input that was
  reached that way back onto the synchronizer's net (through a spare
  inverter where the path inverted; here it did not), and the chains and
  their order are those of the base.
- The four-state reset simulation failed on the ID, which it expected as
  revision 1's. It now takes the ID as a parameter.

Results
-------

Timing from the router's extraction (the stage's report), ps:

============ ================= ================= ================= =================
scene        1.125 GHz base    1.125 GHz ECO 1   1.25 GHz base     1.25 GHz ECO 1
============ ================= ================= ================= =================
func SS      setup +34.76      setup +34.55      setup +23.98      setup +23.98
func FF      hold +9.03        hold +9.03        hold +7.44        hold +7.85
shift FF     hold +9.03        hold +9.03        hold +7.44        hold +7.85
============ ================= ================= ================= =================

The partial sign-off passed at both ECO levels, among them::

    PASS  frozen       7 of 7 items passed, 191 s
    PASS  crossings    14 of 14 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  slack        54 of 54 items passed, 716 s
    PASS  routing      6 of 6 items passed, 1100 s

The own checks passed on the 1.125 GHz ECO level (floorplan with 19 spares
in use and 837 free, MBIST paths, shift constraints, scan shift of 12
chains and 9,916 flops, the reset simulation with an 8-cycle ``rst_n``, the
hand-off read-back), and bench-grade passed its 12 runs at 800 ps on the
1.25 GHz ECO level.

The GDS of the 1.125 GHz ECO level differs from the base's on 12 of 45
layers, M2 to M7 and V1 to V6 (``scripts/gds_layers.py``); M1 and every
layer below it are unchanged.

The patched bench on the base RTL
---------------------------------

The new cases were run once on the base RTL with the patched bench. The
regs and resets runs fail, and the ten others pass::

    register 00 reads 444d5301, expected 444d5302
    ID reads 444d5301 in the first cycle after reg_rst_n
    register 07 reads 00000001, expected 00000000          (14 times: STARTs that ran after the reset)
    START, rst_n -7880 ps after the request: BIST_STATUS 00000001, expected 00000000      (889 ps)
    START, rst_n -2050 ps after the request: trial failed                                 (800 ps)
    FLUSH written at edge 0 after rst_n acknowledged 14033 ps after it, in the held reset (889 ps)

The runs stop at 20 errors, so the R12 and R15 lines come from the same
cases run alone on a scratch copy without the cap. On the base RTL the R12
FLUSH, COMMIT and status trials and the R15 START and COMMIT cases pass, as
the base reaches those outcomes without a held reset.

Bench, coverage and mutants on revision 2
-----------------------------------------

``make bench GRADE=demosaic_eco1`` (the sign-off's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` on the patched copy) passed::

    PASS  coverage     5 of 5 items passed, 325 s
    PASS  bench        16 of 16 items passed, 329 s
    PASS  mutants      2 of 2 items passed, 480 s
        note: survivor 2 (all): .../eco1/src/rtl/raw_store.sv:56: u_raw_store.read_bank[1] inverted in 'read_bank == bank[1:0]', in the logic of u_raw_store.bank_read
        note: survivor 99 (control): .../eco1/src/rtl/mbist_collar.sv:57: u_rst_hold.hold_n_q stuck at 1 in 'if (rst) begin', in the logic of u_raw_store.g_bank[0].u_bank.u_collar.en_q

The two survivors are at the sites, and of the kinds, of the two equivalent
survivors of the base (Verification note, section Mutants); the second is
the collar enable's reset removed, which the draw now names by the held
reset's register. They were not co-simulated again.
