DESIGN_NAME      = iqc_lane

# CONSTRAINTS
# Mode A has the shorter sample period, so it drives synthesis and placement.
SDC_FILE         = constraints/iqc_lane_mode_a.sdc
SDC_REPORT_FILES = constraints/iqc_lane_mode_a.sdc constraints/iqc_lane_mode_b.sdc
CHECK_SDC_FILES  = constraints/iqc_lane_mode_a.sdc constraints/iqc_lane_mode_b.sdc \
                   constraints/iqc_lane_shift_flow.sdc

# SYNTHESIS
SYNTH_EFFORT     = medium
SYNTH_GOAL       = balanced

# FLOORPLAN
# The core is sized from the synthesized area with the scan flops already
# counted, so utilization holds after the swap.
CORE_UTILIZATION = 56
CORE_ASPECT      = 0.5
# The outline was derived this way from the synthesized area at RTL freeze
# and is held from then on (55.7% and 1.99:1).
CORE_SIZE        = 130.194 65.340
CORE_MARGIN      = 1.08
PINS_WEST        = clk_smp smp_t* clk_sel_b smp_active
PINS_EAST        = clk_core fifo_* core_active
PINS_NORTH       = clk_ring ring_in_*
PINS_SOUTH       = rst_*_n ring_out_* scan_en scan_in* scan_out*
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL   = M5

# POWER GRID
# Rails on M1 and M2 and straps on M5 and M6. The M6 straps are the block's
# supply pins, on which the top's M7 grid lands.
PDN_PIN_LAYER    = M6
PDN_M5_PITCH     = 5.4
PDN_M6_PITCH     = 5.4

# SCAN
SCAN_ENABLE      = scan_en
SCAN_IN          = scan_in
SCAN_OUT         = scan_out
SCAN_CHAINS      = 24
SCAN_CHAIN_FIRST = 0
SCAN_MAX_LENGTH  = 400
SCAN_CLOCKS      = clk_smp clk_core clk_ring
SCAN_TEST_CLOCK  = clk_scan
SYNC_FIRST_STAGE = *.stage[0]*

# PLACEMENT
PLACE_DENSITY    = 0.65
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# CLOCK TREE
# Every stage from the tree on is timed and repaired in these modes, each at
# the slow and the fast corner. The flow's shift file leaves scan_en free so
# that shift hold is repaired.
TIMING_SDC_FILES = constraints/iqc_lane_mode_a.sdc constraints/iqc_lane_mode_b.sdc \
                   constraints/iqc_lane_shift_flow.sdc
# The lane's share of the insertion delay is 260 ps and its skew limit 80 ps
# per domain. The tree builder is held to 50 ps to leave room for routing.
CTS_MAX_SKEW     = 50
# Trees are balanced to the latest one's mean latency within this much (ps).
CTS_BALANCE_TOLERANCE = 8
SETUP_MARGIN     = 10
# Routing took 10 ps of hold slack from the scan inputs' paths between the
# global route and extraction, so repair keeps twice that in hand.
HOLD_MARGIN      = 20
# The routed layout is repaired down to this hold margin (ps).
ECO_HOLD_MARGIN  = 5
