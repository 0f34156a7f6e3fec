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
