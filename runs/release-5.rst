release-5: sign-off of release 1.4, all four levels, from one clean checkout
============================================================================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
b5868f0 with an empty build folder. It synthesized and laid out both base
grades, synthesized revision 2's patched RTL, ran the ECO stage on each
grade's routed base, and then signed off the four levels two at a time
(bases first), each followed by the project's own checks. The layouts
(final DEFs) of all four levels are byte for byte those of the working
builds of run eco1-1, and the base grades' routed databases are those that
the same files built before, so make rebuilds release 1.3 as released.
``.ci/run`` passed in 13.4 minutes with an empty HOME on commit ed012ff,
which differs from b5868f0 only in documents.

Verdicts
--------

=================== ============================================================ ==================
level               sign-off (``--record``)                                      own checks
=================== ============================================================ ==================
demosaic            SIGNOFF PASS, 29 passed; N/A frozen, antenna, rebuilt,       all 7 passed
                    levels, record
demosaic_1250       SIGNOFF PASS, 29 passed; N/A as above                        all 7 passed
demosaic_eco1       SIGNOFF PASS, 30 passed (frozen and goals included); N/A     all 7 passed
                    antenna, rebuilt, levels, record
demosaic_1250_eco1  SIGNOFF PASS, 30 passed; N/A as above                        all 7 passed
=================== ============================================================ ==================

``record`` is not applicable in a run that writes runs/signoff.csv. The
base levels' figures came out as those already in the file, which did not
change for them; the ECO levels' 32 figures are new rows.

Excerpt of the 1.25 GHz ECO level's report::

    PASS  frozen       7 of 7 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 934 s
    PASS  slack        54 of 54 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 2536 s
            note: the deck ran on 87 of the die's 435 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2604 s
            note: survivor 2 (all): .../eco1/src/rtl/raw_store.sv:56: u_raw_store.read_bank[1] inverted in 'read_bank == bank[1:0]', ...
            note: survivor 99 (control): .../eco1/src/rtl/mbist_collar.sv:57: u_rst_hold.hold_n_q stuck at 1 in 'if (rst) begin', ... u_collar.en_q
    SIGNOFF PASS demosaic_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

and of its own checks::

    spares in use: 19 (inv_x1 1, inv_x4 0, buf_x2 0, buf_x4 1, nand2 1, nor2 3, aoi21 2, oai21 0, aoi22 3, oai22 0, xor2 2, flop 6, reg_flop 0)
    reset_x_sim: PASS, 6705 samples known after reset
    bench-grade: 12 runs at clk 0.8 ns, pass
    scan_shift_sim: PASS, 12 chains hold all 9920 flops
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback

Before and after, 1.125 GHz grade
---------------------------------

Release 1.3 (level ``demosaic``) against ECO 1 (``demosaic_eco1``), both
from this run. The reset paths are those from the register that drives
the core reset tree, timed by ``make reset-paths`` (an own timer session on
the sign-off's SS extraction, without the 5% OCV derate that the sign-off's
slack check applies). The macro paths are from ``make macro-paths``.

.. Written by scripts/eco_compare.py from the sign-off reports and the ECO logs.

================================================= ====================================================================================== ===================================================================================
figure                                            demosaic                                                                               demosaic_eco1                                                                      
================================================= ====================================================================================== ===================================================================================
setup func SS (ps)                                +42.4                                                                                  +42.6                                                                              
hold func SS (ps)                                 +25.1                                                                                  +25.1                                                                              
setup func TT (ps)                                +275.0                                                                                 +275.0                                                                             
hold func TT (ps)                                 +15.7                                                                                  +15.7                                                                              
setup func FF (ps)                                +389.4                                                                                 +389.3                                                                             
hold func FF (ps)                                 +8.8                                                                                   +8.8                                                                               
setup mbist SS (ps)                               +42.4                                                                                  +42.6                                                                              
hold mbist SS (ps)                                +25.1                                                                                  +25.1                                                                              
setup mbist TT (ps)                               +275.0                                                                                 +275.0                                                                             
hold mbist TT (ps)                                +15.7                                                                                  +15.7                                                                              
setup mbist FF (ps)                               +389.4                                                                                 +389.3                                                                             
hold mbist FF (ps)                                +8.8                                                                                   +8.8                                                                               
setup shift SS (ps)                               +1836.7                                                                                +1835.3                                                                            
hold shift SS (ps)                                +25.1                                                                                  +25.1                                                                              
setup shift TT (ps)                               +2009.5                                                                                +2009.0                                                                            
hold shift TT (ps)                                +15.7                                                                                  +15.7                                                                              
setup shift FF (ps)                               +2104.6                                                                                +2104.0                                                                            
hold shift FF (ps)                                +8.8                                                                                   +8.8                                                                               
reset paths, worst setup SS (ps)                  +224.3 (u_rst_sync.sync_q$_DFF_P_, 481 endpoints)                                      +150.2 (spare_c27_flop_0, 482 endpoints)                                           
worst setup path, func SS                         0.042433 ns, u_refine.u_norm.error_2[1]$_DFF_P_/QN to u_refine.u_norm.r1[14]$_DFF_P_/D 0.042551 ns, u_refine.u_norm.r1[3]$_DFF_P_/QN to u_refine.other_low_8[33]$_DFF_P_/D
worst hold path, func FF                          0.008768 ns, u_refine.width_q[6][5]$_DFF_P_/QN to u_refine.width_q[5][8]$_DFF_P_/SI    0.008768 ns, u_refine.width_q[6][5]$_DFF_P_/QN to u_refine.width_q[5][8]$_DFF_P_/SI
ports, worst output setup, SS                     0.38059 ns, transport_data[2][31]$_DFF_P_/QN to rgb_data[31]                           0.38104 ns, transport_data[2][31]$_DFF_P_/QN to rgb_data[31]                       
ports, worst output hold, FF                      0.044356 ns, transport_data[2][10]$_DFF_P_/QN to rgb_data[10]                          0.044355 ns, transport_data[2][10]$_DFF_P_/QN to rgb_data[10]                      
macro paths, func SS (ps)                         into macros 108.7 from macros 553.3 whole design 41.9                                  into macros 108.7 from macros 553.3 whole design 42.0                              
macro paths, mbist SS (ps)                        into macros 241.4 from macros 553.3 whole design 41.9                                  into macros 241.4 from macros 553.3 whole design 42.0                              
clock skew (ps)                                   34.2                                                                                   34.2                                                                               
port skew (ps)                                    23.2                                                                                   23.2                                                                               
wire length (um)                                  370,366                                                                                370,581                                                                            
vias                                              499,173                                                                                499,329                                                                            
DRC violations                                    0                                                                                      0                                                                                  
router violations                                 0                                                                                      0                                                                                  
power (mW)                                        105.28                                                                                 105.30                                                                             
IR drop, worst rail (%)                           1.474                                                                                  1.474                                                                              
placed cells                                      50,360                                                                                 50,360                                                                             
utilization (%)                                   53.45                                                                                  53.45                                                                              
frozen: cells_added                               -                                                                                      0                                                                                  
frozen: cells_removed                             -                                                                                      0                                                                                  
frozen: cells_moved                               -                                                                                      0                                                                                  
frozen: cells_resized                             -                                                                                      0                                                                                  
frozen: nets_rerouted                             -                                                                                      29                                                                                 
spares used                                       0                                                                                      19 (aoi21 2, aoi22 3, buf_x4 1, flop 6, inv_x1 1, nand2 1, nor2 3, xor2 2)         
spares free (hand-off map, tie cells not counted) 856                                                                                    837                                                                                
GDS layers that differ                            -                                                                                      12 of 45 layers differ (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)            
sign-off verdict                                  PASS                                                                                   PASS                                                                               
================================================= ====================================================================================== ===================================================================================

Before and after, 1.25 GHz grade
--------------------------------

.. Written by scripts/eco_compare.py from the sign-off reports and the ECO logs.

================================================= ================================================================================================= =================================================================================================
figure                                            demosaic_1250                                                                                     demosaic_1250_eco1                                                                               
================================================= ================================================================================================= =================================================================================================
setup func SS (ps)                                +26.7                                                                                             +26.7                                                                                            
hold func SS (ps)                                 +23.5                                                                                             +24.1                                                                                            
setup func TT (ps)                                +245.3                                                                                            +245.2                                                                                           
hold func TT (ps)                                 +15.4                                                                                             +15.4                                                                                            
setup func FF (ps)                                +315.7                                                                                            +315.9                                                                                           
hold func FF (ps)                                 +8.2                                                                                              +8.2                                                                                             
setup mbist SS (ps)                               +26.7                                                                                             +26.7                                                                                            
hold mbist SS (ps)                                +23.5                                                                                             +24.1                                                                                            
setup mbist TT (ps)                               +245.3                                                                                            +245.2                                                                                           
hold mbist TT (ps)                                +15.4                                                                                             +15.4                                                                                            
setup mbist FF (ps)                               +315.7                                                                                            +315.9                                                                                           
hold mbist FF (ps)                                +8.2                                                                                              +8.2                                                                                             
setup shift SS (ps)                               +1886.8                                                                                           +1885.9                                                                                          
hold shift SS (ps)                                +23.5                                                                                             +24.1                                                                                            
setup shift TT (ps)                               +2011.8                                                                                           +2012.0                                                                                          
hold shift TT (ps)                                +15.4                                                                                             +15.4                                                                                            
setup shift FF (ps)                               +2082.0                                                                                           +2082.2                                                                                          
hold shift FF (ps)                                +8.2                                                                                              +8.2                                                                                             
reset paths, worst setup SS (ps)                  +194.5 (u_rst_sync.sync_q$_DFF_P_, 481 endpoints)                                                 +124.0 (spare_c29_flop_0, 482 endpoints)                                                         
worst setup path, func SS                         0.026693 ns, u_refine.t2_1[3]$_DFF_P_/QN to u_refine.excess_2[1][3]$_DFF_P_/D                     0.026693 ns, u_refine.t2_1[3]$_DFF_P_/QN to u_refine.excess_2[1][3]$_DFF_P_/D                    
worst hold path, func FF                          0.00819 ns, u_reg_block.cfg_width[11]$_DFFE_PP_/QN to u_first_pass.green_site_delay[6]$_DFF_P_/SI 0.00819 ns, u_reg_block.cfg_width[11]$_DFFE_PP_/QN to u_first_pass.green_site_delay[6]$_DFF_P_/SI
ports, worst output setup, SS                     0.29786 ns, transport_data[2][30]$_DFF_P_/QN to rgb_data[30]                                      0.29878 ns, transport_data[2][30]$_DFF_P_/QN to rgb_data[30]                                     
ports, worst output hold, FF                      0.042061 ns, transport_data[2][0]$_DFF_P_/QN to rgb_data[0]                                       0.041891 ns, transport_data[2][0]$_DFF_P_/QN to rgb_data[0]                                      
macro paths, func SS (ps)                         into macros 78.6 from macros 469.2 whole design 26.7                                              into macros 78.5 from macros 469.2 whole design 26.7                                             
macro paths, mbist SS (ps)                        into macros 233.9 from macros 469.2 whole design 26.7                                             into macros 233.9 from macros 469.2 whole design 26.7                                            
clock skew (ps)                                   29.5                                                                                              29.4                                                                                             
port skew (ps)                                    19.2                                                                                              19.2                                                                                             
wire length (um)                                  381,367                                                                                           381,611                                                                                          
vias                                              522,247                                                                                           522,400                                                                                          
DRC violations                                    0                                                                                                 0                                                                                                
router violations                                 0                                                                                                 0                                                                                                
power (mW)                                        115.09                                                                                            115.10                                                                                           
IR drop, worst rail (%)                           1.628                                                                                             1.628                                                                                            
placed cells                                      53,023                                                                                            53,023                                                                                           
utilization (%)                                   54.10                                                                                             54.10                                                                                            
frozen: cells_added                               -                                                                                                 0                                                                                                
frozen: cells_removed                             -                                                                                                 0                                                                                                
frozen: cells_moved                               -                                                                                                 0                                                                                                
frozen: cells_resized                             -                                                                                                 0                                                                                                
frozen: nets_rerouted                             -                                                                                                 30                                                                                               
spares used                                       0                                                                                                 19 (aoi21 2, aoi22 3, buf_x4 1, flop 6, inv_x1 1, nand2 1, nor2 3, xor2 2)                       
spares free (hand-off map, tie cells not counted) 888                                                                                               869                                                                                              
GDS layers that differ                            -                                                                                                 12 of 45 layers differ (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)                          
sign-off verdict                                  PASS                                                                                              PASS                                                                                             
================================================= ================================================================================================= =================================================================================================

The reset paths lose 74 ps (1.125 GHz) and 71 ps (1.25 GHz) to the spare
BUFx4 and the 18 um to the tree's root, and keep +150.2 and +124.0 ps. The
worst setup and hold slack of every mode and corner lies elsewhere and is
within 1.4 ps of the base's (1.125 GHz) and 0.9 ps (1.25 GHz) (review row
R16).

Views
-----

Each ECO level's hand-off views were written and read back like the base's.
Compared with the base grade's views in this build folder:

- ``demosaic.lef`` is byte for byte the base's, in both grades.
- ``scan_chains.txt``, ``scan_order.txt``, ``mbist_status.txt`` and the
  three mode SDCs are byte for byte the base's, in both grades.
- ``spare_cells.txt`` has the base's rows with the ``use`` column added; 19
  rows name a use.
- ``demosaic.gds`` differs from the base's on 12 of 45 layers, M2 to M7 and
  V1 to V6, in both grades (``scripts/gds_layers.py``). M1, V0 and every
  layer below are unchanged::

      layer    name                   base    revised      xor um2
      20/0     M2                   719524     719611        0.791
      40/0     M4                   196417     196536        3.180
      50/0     M5                   101442     101536        4.932
      gds_layers: 12 of 45 layers differ (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7)
      gds_layers: pass, only metal and via layers differ

  The comparison was seen to fail on the two base grades' GDS, whose
  placements differ: ``gds_layers: FAIL, 8 layers other than metal and via
  differ`` (Gate, GCut, Active, LIG, LISD, SDT, SLVT, LVT).
- The netlist, SPEF and Liberty views are new, since nets changed.

The layout picture of the 1.125 GHz ECO level with the spares in use is
runs/release-5-spares.png, and of the 1.25 GHz level
runs/release-5-spares-1250.png (green: in use).

What failed or went unchecked
-----------------------------

- Not applicable: ``antenna`` (the kit has no antenna rules), ``rebuilt`` and
  ``levels`` (no committed views or hardened blocks), ``record`` (written),
  and ``frozen`` at the base levels, which freeze nothing.
- The DRC deck ran on 87 of the 435 windows. The SRAM paths, the power and
  the IR drop rest on typical-only abstract SRAM views and are estimates.
- The two mutant survivors on revision 2 are at the sites of the base's two
  equivalent survivors and were not co-simulated again.
- The cell-count guard of the ECO stage was seen to fail once, on the
  edits of the 1.125 GHz grade with one placed buffer added by hand
  (``eco: 543470 cells before the change, 543471 after``); an unplaced one
  stopped the filler step first (``DPL-0405``). The sign-off's frozen
  check, which judges the same, was not given a bad layout in this run.

Release run
-----------

After this record was committed (3b2480d), the same checkout was pulled
forward and ``make signoff SIGNOFF_ARGS=--release`` was run. The layouts,
views and syntheses were up to date by their content stamps, so only the
sign-off and the own checks ran again. All four levels gave SIGNOFF PASS
with the release bars (nothing open), the record check comparing each
level's figures with runs/signoff.csv, and every own check passed::

    SIGNOFF PASS demosaic: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS demosaic_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS demosaic_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS demosaic_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    own checks passed: check-floorplan-final check-mbist check-shift-constraints scan-sim-final reset-sim bench-grade handoff-readback   (each level)

``.ci/run`` passed on 3b2480d with an empty HOME in 18.5 minutes, beside the
release run.
