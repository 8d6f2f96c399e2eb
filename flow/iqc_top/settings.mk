DESIGN_NAME      = iqc_top

# CONSTRAINTS
SDC_FILE         = constraints/iqc_top_mode_a.sdc
SDC_REPORT_FILES = constraints/iqc_top_mode_a.sdc constraints/iqc_top_mode_b.sdc
CHECK_SDC_FILES  = constraints/iqc_top_mode_a.sdc constraints/iqc_top_mode_b.sdc \
                   constraints/iqc_top_shift_flow.sdc

# SYNTHESIS
SYNTH_EFFORT     = medium
# Balanced, as for the lane. Asked for area, synthesis also builds the
# balanced netlist and keeps it, because the area mapping rates 0.2% larger,
# so both goals give the same 43,883 cells: the same timing (+48.9 ps at
# global route), standard-cell power (43.6 mW at TT) and area (55.8%). The
# cells stand at half the bar of 88,000, so size asks for no area mapping.
SYNTH_GOAL       = balanced

# FLOORPLAN
# Utilization counts the lanes and memories with the cells.
CORE_UTILIZATION = 52
CORE_ASPECT      = 1.3
# The outline was derived this way from the synthesized area at RTL freeze
# and is held from then on (52.0% and 1:1.30).
CORE_SIZE        = 280.098 364.230
CORE_MARGIN      = 2.16
LANE_MASTER      = iqc_lane
BANK_MASTER      = fakeram_256x64
QUEUE_MASTER     = fakeregfile_128x64
LANE_PORTS       = smp%d_*
STRIP_WIDTH      = 10
LANE_CHANNEL     = 8
MACRO_HALO       = 2
BANK_OFFSET      = 12
BANK_CHANNEL     = 30
BANK_GAP         = 4
QUEUE_OFFSET     = 12
EGRESS_WIDTH     = 20
PINS_WEST        = clk_sa clk_sb
PINS_EAST        = eth_* clk_eth
PINS_NORTH       = ring_in_* ring_out_* clk_ring clk_core
PINS_SOUTH       = rst_*_n scan_mode scan_en scan_in* scan_out* clk_scan
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL   = M5

# POWER GRID
PDN_PIN_LAYER    = M7
PDN_M5_PITCH     = 5.4
PDN_M6_PITCH     = 5.4
PDN_M7_PITCH     = 10.8

# SCAN
SCAN_ENABLE      = scan_en
SCAN_IN          = scan_in
SCAN_OUT         = scan_out
SCAN_CHAINS      = 48
SCAN_CHAIN_FIRST = 96
# 17,905 flops on clk_core share its 42 chains, so a chain holds up to 427.
SCAN_MAX_LENGTH  = 430
SCAN_CLOCKS      = clk_core clk_sa clk_sb clk_eth clk_ring
SCAN_TEST_CLOCK  = clk_scan
SYNC_FIRST_STAGE = *.stage[0]*

# PLACEMENT
# Cells by instance name that keep to the west strip beside their lane (%d
# is the lane) and to the north-west corner above lane 0.
STRIP_CELLS      = u_smp_reg%d.* u_clk_unit%d.*
NORTH_WEST_CELLS = u_ring.*
PLACE_DENSITY    = 0.65
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# CLOCK TREE
TIMING_SDC_FILES = constraints/iqc_top_mode_a.sdc constraints/iqc_top_mode_b.sdc \
                   constraints/iqc_top_shift_flow.sdc
CTS_MAX_SKEW     = 50
CTS_BALANCE_TOLERANCE = 8
CTS_MACRO_CLOCK_PINS = fakeram_256x64/clk fakeregfile_128x64/rclk fakeregfile_128x64/wclk
SETUP_MARGIN     = 10
HOLD_MARGIN      = 20
# The routed layout is repaired down to this hold margin (ps).
ECO_HOLD_MARGIN  = 5
# Gates in the clock structure stay single, so no copies.
CTS_ARGS         = -no_gate_clones
# Only the registers that drive a gate's enable or its own clock stay off
# the tree. The legs' reset synchronizers on it overloaded the leaf of two
# leg gates (22 loads, 97 ps of slew at SS).
CTS_LOCAL_CELLS  = u_clk_unit*.u_sync_a.* u_clk_unit*.u_sync_b.* u_clk_unit*.enable_* \
                   u_clk_unit*.u_sync_active.* u_clk_unit*.u_sync_reset.*
# The sample clocks are left out of the balance. A delay at their roots
# would carry the lanes' sample registers, which sit another 180 ps behind
# the lane pin, past the insertion budget of 590 ps. So is clk_eth, whose
# gated read side comes about 70 ps behind its mean: balanced to the core's
# mean it reached 599 ps in flat timing.
CTS_BALANCE_CLOCKS = clk_core clk_ring
# The ring tree came out with leaves from 441 to 529 ps at SS around a mean
# of 477 ps, past the skew limit of 80 ps. Its leaves more than 25 ps ahead
# of the mean are raised.
CTS_LEAF_BALANCE = clk_ring
CTS_LEAF_SPREAD  = 25
# Each sample gate drives its lane's clk_smp pin and some 40 registers in
# the strip through one buffer.
CTS_SHORT_BRANCHES = u_clk_unit0.u_smp_gate.u_icg u_clk_unit1.u_smp_gate.u_icg \
                     u_clk_unit2.u_smp_gate.u_icg u_clk_unit3.u_smp_gate.u_icg
CTS_BRANCH_BUFFER = BUFx16f_ASAP7_75t_R
# Two buffers a branch, each at the centre of its half of the loads. On one
# buffer lane 0's 38 loads came to 69 ps of slew at TT after routing.
CTS_BRANCH_SPLIT = 2
# The sample gate drives the wire to that buffer. A gate of the smallest
# size gave 100 ps of slew there at SS and put the lanes' sample registers
# past the insertion budget.
CTS_BRANCH_GATE  = ICGx4_ASAP7_75t_R
# Each unit's leg gates are balanced at their lanes' port registers, which
# must arrive within the port skew limit of each sample clock.
CTS_UNIT_BALANCE = clk_sa u_clk_unit%d.u_leg_a.u_icg clk_sb u_clk_unit%d.u_leg_b.u_icg
CTS_UNIT_REGISTERS = u_smp_reg%d.*
# Clock pins may see at most 60 ps of slew at TT. The top's routed trees
# reached 128 ps on a long Ethernet leaf and 107 ps on the leaves that carry
# the clock units' registers, so drivers above 60 ps at SS before routing
# are made stronger in these steps.
CTS_SLEW_SIZES   = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
                   BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
CTS_MAX_SLEW     = 60
# Test clock inputs of the scan muxes, which are balanced to the latest.
SCAN_MUX_PINS    = u_scan_mux_core.u_mux/B1 u_scan_mux_sa.u_mux/B1 u_scan_mux_sb.u_mux/B1 \
                   u_scan_mux_eth.u_mux/B1 u_scan_mux_ring.u_mux/B1

# SPARE CELLS
# Added after stitching, in groups on a grid over the standard-cell area,
# each group with a tie cell that holds all its inputs low. The kit has no
# mux cell, so an AO22 with an inverter serves as one.
SPARE_CELLS       = NAND2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R \
                    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
                    OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
SPARE_TIE         = TIELOx1_ASAP7_75t_R
SPARE_GRID        = 5 6
