# Glendive on ASAP7
export DESIGN_NAME = glendive
export DESIGN_NICKNAME = glendive_asap7
export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# DFFHQx4 has no scan twin, so it goes into DONT_USE_CELLS on make's command line
# (the platform file overwrites this variable).
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
export CORE_UTILIZATION = 0.58
export DIE_COUNTS_BUFFERS = 0
export DIE_ASPECT = 2.0
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t
export TRACKS_TCL = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
export TAP_DISTANCE = 25

# Scan
export SCAN_TWINS = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                    DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R:SDFHx1_ASAP7_75t_R \
                    DFFHQNx2_ASAP7_75t_R:SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R:SDFHx3_ASAP7_75t_R \
                    DFFHQNx1_ASAP7_75t_SL:SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL:SDFHx2_ASAP7_75t_SL \
                    DFFHQNx3_ASAP7_75t_SL:SDFHx3_ASAP7_75t_SL
export CLOCK_GATE_PATTERN = ICG*
export SCAN_ENABLE_PIN = SE
export SCAN_IN_PIN = SI
export SCAN_OUT_PIN = QN
export SCAN_CHAINS = 8

# Pins
export PIN_LAYER_WEST_EAST = M4
export PIN_LAYER_NORTH_SOUTH = M5
export CHAIN_PIN_PITCH = 0.432

# Corners and layers
SLOW_LIBS_VAR = WC_NLDM_LIB_FILES
FAST_LIBS_VAR = BC_NLDM_LIB_FILES
export SIGNAL_LAYERS = M2-M6
export CLOCK_LAYERS = M4-M6

# Placement
export PLACE_DENSITY = 0.66
export TREE_BUFFER = BUFx4f_ASAP7_75t_L
export TREE_FANOUT = 24
export TREE_THRESHOLD = 64

# Clock tree
export ROOT_GATE_OFFSET = 2.0
export CLOCK_RC_LAYER = M5
# The tree is built of SLVT buffers to keep the insertion delay under 350 ps at SS with margin
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL \
                  -sink_clustering_enable
export HOLD_MARGIN = 5
# The clock-tree stage repairs setup to zero here: global route repairs it again with SETUP_MARGIN
export CTS_SETUP_MARGIN = 0
# Repair may use every cell that the kit allows
export REPAIR_DONT_USE =
# Extra options of setup repair at the clock tree and global route
export REPAIR_SETUP_ARGS =
# Wire estimates as the platform gives them, which match sign-off's extraction here
export ESTIMATE_CAP_SCALE =
export ESTIMATE_VIA_RESISTANCE =
export REMOVE_BUFFER_CHAINS = 0
export GRT_BUFFER_CHAIN_MIN = 3
export EARLY_CLOCK_REGISTERS =
export EARLY_CLOCK_PIN =
export EARLY_CLOCK_LEVELS = 0
export EARLY_CLOCK_BUFFER =

# Routing
# Detailed routing runs on more threads than the other stages; a fixed count keeps runs repeatable
export ROUTE_THREADS = 8
export GRT_REPAIR_SETUP = 1
export SETUP_MARGIN = 3
export ANTENNA_MARGIN = 0
export ROUTE_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export ROUTE_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25

# ECO
# SLVT cells with slack to spare return to LVT, down to a point under the specification's 25%
export SLVT_TARGET = 24.0
export VT_SWAP_MARGIN = 5
# Shift-mode removal at the reset synchronizer misses by 44 ps at SS, so its reset pins get six buffers
export RESET_DELAY_CHAIN = BUFx2_ASAP7_75t_R 6
export RESET_DELAY_STAGE = eco
# No setup sizing after routing
export ECO_SETUP_MARGIN =
# Slew and hold repair on the routed parasitics of both corners: without it release 1.1's first layout missed
# the slow corner's slew limit on the long net from the last flop of a scan chain to its scan_out buffer
# (0.348 ns of 0.32) and fast-corner hold by 0.3 ps (scan_in[3], which the flow's constraints saw at +4.4 ps, as
# port budgets are counted differently) and 0.9 ps (rst_n in shift mode, which they do not time). At 6 ps the
# repair takes 24 endpoints. The slew margin is 20%, because the flow read that net's slew at 277 ps on the
# same parasitics where sign-off read 351 ps, and a margin of 10% left it alone (release 1.1's clean run).
export ECO_REPAIR = 1
export ECO_SLEW_MARGIN = 20
export ECO_HOLD_MARGIN = 6
# The first layout of release 1.2 left one register (rst_bank0) on a trunk net of the tree, whose far end reached
# 74.8 ps of clock-pin slew at the typical corner, against sign-off's 60 ps
export ECO_TRUNK_SINKS = 1
export RESET_PIN = RESETN
