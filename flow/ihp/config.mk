# Glendive on IHP SG13G2
export DESIGN_NAME = glendive
export DESIGN_NICKNAME = glendive_ihp
export PLATFORM = ihp-sg13g2

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 6024
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export CORE_UTILIZATION = 0.58
export DIE_COUNTS_BUFFERS = 1
export DIE_ASPECT = 2.0
export CORE_MARGIN = 7.56
export PLACE_SITE = CoreSite
export TRACKS_TCL = $(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl

# Scan
export SCAN_TWINS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export CLOCK_GATE_PATTERN = sg13g2_*lgcp*
export SCAN_ENABLE_PIN = SCE
export SCAN_IN_PIN = SCD
export SCAN_OUT_PIN = Q
export SCAN_CHAINS = 8

# Pins
export PIN_LAYER_WEST_EAST = Metal3
export PIN_LAYER_NORTH_SOUTH = Metal2
export CHAIN_PIN_PITCH = 4.8

# Corners and layers
SLOW_LIBS_VAR = SLOW_LIB_FILES
FAST_LIBS_VAR = FAST_LIB_FILES
export SIGNAL_LAYERS = Metal2-Metal4
export CLOCK_LAYERS = Metal2-Metal4

# Placement
export PLACE_DENSITY = 0.66
export TREE_BUFFER = sg13g2_buf_4
# Fanout 8 is the Liberty limit here. Only the largest nets get a tree, since each level costs about 0.18 ns
# and the nets of 64 to 256 sinks sit on the postcursor's critical paths.
export TREE_FANOUT = 8
export TREE_THRESHOLD = 256

# Clock tree
export ROOT_GATE_OFFSET = 15.0
export CLOCK_RC_LAYER = Metal4
export CTS_ARGS = -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
export HOLD_MARGIN = 0.05
# The clock tree's estimates read setup about 0.3 ns better than global route's
export CTS_SETUP_MARGIN = 0.5
# Placement's repair built the select nets' trees of sg13g2_buf_1, at 0.55 ns a level once routed
export REPAIR_DONT_USE = sg13g2_buf_1
export REPAIR_SETUP_ARGS =
# Sign-off extracts with the platform's rules, scales capacitance by 1.12 at the slow corner and 0.88 at
# the fast one, and gives each via the technology LEF's 20 ohm (the platform's estimate takes 2)
export ESTIMATE_CAP_SCALE = slow 1.12 fast 0.88
export ESTIMATE_VIA_RESISTANCE = 0.020
# Setup repair at the clock tree strung up to 20 single-fanout buffers in series on the postcursor paths:
# the tree stage removes such chains and repairs again without buffering. At global route the repair strung
# 35, 17 and 10 of them within 60 um (release 1.1's first run, -0.509 ns), where pairs can be wire repeaters,
# so that stage removes chains of three or more.
export REMOVE_BUFFER_CHAINS = 1
export GRT_BUFFER_CHAIN_MIN = 3
# The postcursor's tap select and rounding steps launch every path that repair cannot close (the
# rounding of all six taps): they take their clock four buffers up the gated tree, which keeps the
# spread of arrivals under 0.6 ns (five buffers up made it 0.626 ns at the slow corner). The LMS
# coefficient select (update) launched the third pass's only setup miss, -0.090 ns at sign-off's slow corner
export EARLY_CLOCK_REGISTERS = u_pc/stage[4] u_pc/step_a u_pc/step_b u_lms/update
export EARLY_CLOCK_PIN = CLK
export EARLY_CLOCK_LEVELS = 4
export EARLY_CLOCK_BUFFER = sg13g2_buf_4

# Routing
# Detailed routing runs on more threads than the other stages; a fixed count keeps runs repeatable
export ROUTE_THREADS = 8
export GRT_REPAIR_SETUP = 1
export SETUP_MARGIN = 0.05
export ANTENNA_MARGIN = 20
export ROUTE_FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
export ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15

# ECO
# One threshold-voltage flavour, so no swap
export SLVT_TARGET =
export VT_SWAP_MARGIN = 0
# Removal at the reset synchronizer in shift mode at the fast corner missed by 10.5 ps (second pass).
# The chain goes in at the clock-tree stage, ahead of the antenna repair at global route: put in by the
# ECO stage, its input net missed the antenna ratio (437.6 against 200, third pass)
export RESET_DELAY_CHAIN = sg13g2_buf_2 3
export RESET_DELAY_STAGE = cts
# Setup sizing on the routed database, timed as sign-off times it: the third and fourth passes missed by
# 0.090 and 0.046 ns on the LMS coefficient select, through single-drive gates on nets of 0.13 pF
export ECO_SETUP_MARGIN = 0.05
# No slew or hold repair after routing: sign-off found neither short, and the sizing keeps hold above its floor
export ECO_REPAIR = 0
export ECO_SLEW_MARGIN = 0
export ECO_TRUNK_SINKS = 0
export ECO_HOLD_MARGIN = 0
export RESET_PIN = RESET_B
