# PLATFORM
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set PLACE_SITE asap7sc7p5t
set VT_FLAVORS {L SL}
set MACRO_MASTERS {fakeram7_256x32 fakeram_256x64 fakeram_256x128}

# FLOORPLAN
set CORE_UTILIZATION 52
# Outline frozen at RTL freeze, from the 52% sizing of that netlist. The
# floorplan still derives the size and stops if the netlist no longer fits it
# within a point of utilization.
set FROZEN_DIE_HEIGHT 141.21
set CORE_ASPECT_RATIO 2.0          ;# die width over height
set CORE_MARGIN 1.08               ;# four rows between die and core
set MACRO_HALO 2.0
set MIN_ROW_WIDTH 14.0             ;# narrower rows beside a macro get no tap
set WEST_STRIP 16.0
set CHANNEL_WIDTH 18.0
# Share of the logic width that goes to the first pass, between the stores.
# The rest lies east of the color-difference store.
set FIRST_PASS_SHARE [expr {51.0 / 81.0}]
set TAPCELL_DISTANCE 25
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L

# PINS
set PIN_LAYERS_WEST_EAST {M4 M6}
set PIN_LAYERS_NORTH_SOUTH {M5}

# POWER GRID
set PDN_PIN_LAYER M9
set PDN_MACRO_LAYER M4

# SCAN
set SCAN_CHAINS 12
set SCAN_CHAIN_MAX 1100
set SCAN_REG_CHAIN 11              ;# the chain of the reg_clk flops
set SCAN_FIRST_STAGE_PATTERN {*meta_q*}
set SCAN_GATE_CELL AND2x2_ASAP7_75t_L
set SCAN_ENABLE_LEAF_FANOUT 32
set TEST_MODE_LEAF_FANOUT 3

# PLACEMENT
set PLACE_DENSITY 0.62
# Repair adds no flop (scan twins come only from the swap), clock gate, latch
# or weak cell.
set DONT_USE_CELLS {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set SLVT_SHARE_MAX 0.35

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# SPARE CELLS
# The cluster's kinds and counts follow the cell mix of the control logic
# (Specification, section Spare cells). Kind, cell, count.
set SPARE_CLUSTER {
  inv_x1 INVx1_ASAP7_75t_L   2
  inv_x4 INVx4_ASAP7_75t_L   2
  buf_x2 BUFx2_ASAP7_75t_L   1
  buf_x4 BUFx4_ASAP7_75t_L   1
  nand2  NAND2x1_ASAP7_75t_L 1
  nor2   NOR2x1_ASAP7_75t_L  1
  aoi21  AOI21x1_ASAP7_75t_L 1
  oai21  OAI21x1_ASAP7_75t_L 1
  aoi22  AOI22x1_ASAP7_75t_L 2
  oai22  OAI22x1_ASAP7_75t_L 1
  xor2   XOR2x2_ASAP7_75t_L  1
  flop   SDFHx1_ASAP7_75t_L  2
}
set SPARE_FLOP_CELL SDFHx1_ASAP7_75t_L
set SPARE_REG_CLK_PER_CLUSTER 2
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_L
set SPARE_BOUND 30.0               ;# um from any register to a spare of each kind
set SPARE_PLAN_MARGIN 4.0          ;# cluster extent and legalization
set SPARE_CLUSTER_WIDTH 4.0
set SPARE_CLUSTER_ROWS 4
set SPARE_KEEPOUT 2.0              ;# from a region's edge: test muxes, port registers
set SPARE_CONTROL_UNITS {u_frame_ctrl.* u_reg_block.* u_mbist_ctrl.* u_rst_sync.* u_reg_rst_sync.*}
set SPARE_CONTROL_FLOPS 40         ;# control flops that make a tile two clusters
set SPARE_REG_CLK_FLOPS 8          ;# reg_clk flops near a cluster that give it reg_clk flops
