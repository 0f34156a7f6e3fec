handoff-1: hand-off views read back
===================================

The hand-off views were written again from the signed-off layout of commit
2cf8ceb (route-2, clean-1), with the new hand-off and read-back scripts, and
read back as the chip team will read them. The layout stamps matched their
inputs, so no stage before the hand-off ran. The GDS merge ran again because
its script is dated later than the copied GDS, and it gave the same layout.

``make handoff`` took one minute and ``make handoff-readback`` four, both on
four threads. The read-back passes::

    readback layout: 163 LEF pins on their GDS shapes, outline 282.42 x 141.21 um
    readback view func slow: 262 port arcs, no faults
    readback view shift slow: 302 port arcs, no faults
    readback netlist func slow: 161 ports, no faults
    readback netlist shift slow: 161 ports, no faults

What the read-back does
-----------------------

- KLayout reads the LEF, with the kit's layer map, and the GDS in one fresh
  session. Every LEF pin must have a pin shape on the same layer at the same
  place in the GDS, with a label of its name, and drawn metal under it. No
  GDS pin may lack a LEF pin, and the LEF size must equal the GDS die area.
- The open timer (``sta``) reads the netlist, the SPEF of the corner and the
  stand-alone SDC of the mode, for every mode and corner. Any message while
  reading is a fault, as is a ``source`` line or a path into a tool folder in
  the SDC, a failed ``check_setup`` and a port that is neither a clock,
  constant, unconnected nor on a timed path.
- A second timer session reads each Liberty view alone, inside a shell with
  one instance of the block. Its pins must equal the netlist ports, and its
  conditions must equal those of the corner's cell libraries. Clocks,
  drivers, loads and constant ports come from the block's SDC, every port
  delay is 0, and the clocks are propagated.
- The last step requires every port that the netlist times to have an arc of
  the same side (setup or clock-to-output, hold or minimum delay) in the
  view, and the reverse.

Timing views at typical conditions
----------------------------------

The first read-back of the views failed on every view::

    fault view conditions (temperature, voltage) 25.0 0.7, the corner's libraries 100.0 0.63

The views are characterized with the corner's libraries, but they carried
the conditions of the macros' typical views. A chip tool that scales delays
between conditions would have rescaled every figure. The hand-off script now
writes the corner's conditions into each view after it is written.

====== ======================== ========================
view   before                   after
====== ======================== ========================
SS     0.70 V, 25 C             0.63 V, 100 C
FF     0.70 V, 25 C             0.77 V, 0 C
====== ======================== ========================

The mbist mode now has its own views at both corners. Its port figures equal
those of func, as expected, since the two modes differ only inside the block.

Ideal clocks hide the insertion delay
-------------------------------------

With ideal clocks the timer takes the view's clock tree out of every arc.
The clock-to-output delay of ``rgb_valid`` at SS read 105.7 ps that way and
305.4 ps with propagated clocks, against a clock tree of about 190 ps inside
the block. The read-back therefore propagates the clocks, as the Integration
notes (section Pins) require of the chip.

Results
-------

Block slack in ps. The read-back uses the SPEF of the hand-off, and sign-off
its own extraction, which explains the few ps between them.

====== ====== ============== ============= ============== =============
mode   corner read-back      read-back     sign-off       sign-off
              setup          hold          setup          hold
====== ====== ============== ============= ============== =============
func   SS     +28.8          +19.3         +34.5          +21.8
func   FF     +387.6         +6.0          +390.6         +7.5
mbist  SS     +28.8          +19.3         +34.5          +21.8
mbist  FF     +387.6         +6.0          +390.6         +7.5
shift  SS     +1,985.0       +19.3         +1,982.2       +21.8
shift  FF     +2,163.1       +6.0          +2,154.4       +7.5
====== ====== ============== ============= ============== =============

Port timing of the func views in ps. For inputs the first figure of a corner
is the largest setup time and the second the largest hold time, both at the
pin against the edge at the clock pin. For outputs they are the largest and
the smallest clock-to-output delay. The last two columns are the worst port
slack through the netlist, setup at SS and hold at FF.

==================================================== =========== ====== ===== ===== ===== ======== =======
ports                                                clock       SS     SS    FF    FF    slack SS hold FF
==================================================== =========== ====== ===== ===== ===== ======== =======
``pix_*``                                            ``clk``     -25.3  107.3 -27.6 76.8  +347.4   +7.4
``rgb_*``                                            ``clk``     388.7  288.1 215.6 166.8 +280.3   +58.8
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` ``reg_clk`` 45.5   18.0  18.2  20.2  +1,856.5 +7.2
``reg_ack``, ``reg_rdata``                           ``reg_clk`` 201.7  172.4 111.2 97.1  +1,828.5 +48.5
``reg_rst_n``                                        ``reg_clk`` -7.3   none  -8.6  none  +1,862.7 none
``rst_n``                                            ``clk``     -107.8 none  -73.0 none  +636.3   none
``scan_in[10:0]``                                    ``clk``     none   117.5 none  77.0  none     +6.0
``scan_in[11]``                                      ``reg_clk`` none   27.2  none  20.8  none     +6.4
``mbist_done``, ``mbist_fail``                       ``reg_clk`` 288.0  220.0 155.5 128.9 +1,238.3 +78.6
==================================================== =========== ====== ===== ===== ===== ======== =======

In func ``test_mode``, ``scan_en`` and ``scan_out`` are constant and have no
arc. The scan inputs have hold arcs alone, because their setup is judged in
shift. The resets have setup arcs alone, from their ``set_max_delay`` bound.
The shift views add setup arcs on the scan inputs (largest -6.7 ps at SS) and
clock-to-output arcs on the scan outputs (419.9 ps at SS).

Checks seen to fail
-------------------

Each check was run once on a bad copy of the views (``READBACK_FROM``):

======================================= =====================================================================
bad input                               report
======================================= =====================================================================
LEF without ``pix_data[3]``             ``pin pix_data[3]: labelled in the GDS, missing from the LEF``
func SDC naming a missing pin           ``Warning 363: ... pin 'u_refine.no_such_flop/D' not found.``
mbist SDC with a ``source`` line        ``stand-alone SDC: source /opt/signoff/sdc.tcl``
SS view with ``pix_eol`` renamed        ``port pix_eol of the netlist has no pin in the view``
view report without one output arc      ``func FF rgb_valid: netlist setup slack 429.4, view arc out_max missing``
first views of this run                 the conditions fault above
======================================= =====================================================================

Listed, not counted
-------------------

- In shift, 154 endpoints behind the BIST controller's clock gate are
  untimed in the open timer, which passes no edge through a gate whose test
  enable is held at 1. Sign-off times them. A chip team that times shift
  with the open timer will not see these paths either.
- ``reg_wdata[31:28]`` and ``reg_wdata[15:13]`` are read by no register, so
  the router gave them no wire. Their pins stand in the GDS on the pin layer
  alone, without metal, and they have no arc in the views.

Not checked
-----------

- The scan and MBIST maps are traced in the final database and were not
  read back against the delivered netlist. The scan shift simulation follows
  the chain report of the layout, not the map of the hand-off.
- The LVS netlist was not compared with the GDS outside sign-off.
- The views were not compared with a flat chip run. Exceptions given with
  ``-to`` or ``-through`` are left out of them.
- The reference pins of the port delays in the SDC are chosen at SS.
- The SS and FF parasitics come from one process model and differ in name
  only.
- The abstract blocks M9 over the whole outline, around the supply pins. It
  was not read by a chip router.
- Every figure through a macro rests on the typical-only SRAM views and is
  an estimate.
