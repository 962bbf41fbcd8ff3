# Ouse-LSU flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME = lsu
export DESIGN_NICKNAME = lsu
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/lsu_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/lsu_shift.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# synthesis
# LVT gives the flops and clock buffers. SLVT stays out of synthesis and
# placement, so that its share is left for the 850 MHz ECO, and RVT must
# be loaded because every input is driven by BUFx2_ASAP7_75t_R.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1219.5

# floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN = 2.16

# The outline and pins of the signed-off database (release 1.1) stay for
# later netlists: the core in um, and the pin table (make pin-table).
export CORE_WIDTH = 241.218
export CORE_HEIGHT = 185.760
export PIN_TABLE = $(PROJECT_DIR)/flow/pins.tsv

# macro placement
export DATA_BANK_MASTER = fakeram_256x128
export TAG_BANK_MASTER = fakeram7_64x256
export DATA_BANK_CHANNEL = 15
export MACRO_HALO = 2
export MIN_MACRO_GAP = 14

# pins
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5 M7
export PINS_WEST = ld0_* ld1_* st_* sd_* ldres0_* ldres1_* stres_*
export PINS_NORTH = dtlb_*
export PINS_EAST = l2_*
export PINS_SOUTH = rob_* ring_* scan_* clk rst_n

# scan flop replacement
export SCAN_FLOP_MASTER = SDFH
export SCAN_SKIP_PATTERN = *stage1_reg*

# power grid
export CORE_STRAP_PITCH = 10.8
export MACRO_STRAP_PITCH = 4.0
export MESH_PITCH = 10.0
export MESH_WIDTH = 2.0
export STACK_ROWS = 3

# taps
export TAP_DISTANCE = 25

# placement and routing layers
# The cells fill 35% of the area that the banks leave free at placement
# and 40% once the tree, hold and repair buffers are in. A target of 0.48
# spreads them over the free area and leaves room for those buffers.
export PLACE_DENSITY = 0.48
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree and timing repair
# Both corners carry the SRAMs' typical view, since the SRAMs have no
# other.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CTS_BUFFER = BUFx12f_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
# Hold margin at FF. The route lost about 4 ps of hold from the tree to
# global route, and each picosecond of margin costs about 500 scan hops.
export HOLD_SLACK_MARGIN = 10
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_RING_STEP = 16
# Leaf nets whose registers span more than this, in um of width plus
# height, are split by location.
export CTS_LEAF_SPAN = 30

# supply bumps, for the drop analysis
export BUMP_PITCH = 50
export BUMP_PAD = 16

# global route
# M2 and M3 keep half and 60% of their tracks for global routes, so that
# the detailed router has room for pin access there; the first pass to
# the GDS had half of its violations on M2.
export GRT_M6_ADJUSTMENT = 0.05
export GRT_LAYER_ADJUSTMENTS ?= M2 0.5 M3 0.4

# Global route must end without overflow, and repairs the design on the
# routed lengths (GRT_REPAIR = 0 leaves the repairs out, for a quick
# look at congestion). The detailed router runs until it converges, or
# stops after the pass numbered DETAILED_ROUTE_END_ITERATION if that is
# set (0 is the first pass).
export GRT_ALLOW_CONGESTION ?= 0
export GRT_CONGESTION_ITERATIONS ?= 30
export GRT_REPAIR ?= 1
# Slew margin of the global route's repair, in percent of the limit
# (see flow/global_route.tcl).
export GRT_SLEW_MARGIN ?= 20

# The finish fills the post-route stage's database. FINISH_INPUT =
# 5_2_route finishes the routed database without that repair.
export FINISH_INPUT ?= 5_3_post_route

# The post-route stage's input
export POST_ROUTE_START ?= 5_2_route

# post-route repair by Vt swap on sign-off's parasitics
# (flow/post_route.tcl, flow/post_route_hold.tcl)
# Drivers of pins over this slew at SS go to SLVT. Sign-off's limit is
# the Liberty's 320 ps.
export POST_ROUTE_MAX_SLEW ?= 300
export POST_ROUTE_SETUP_MARGIN ?= 5
# Cells with less setup slack than this at SS keep their flavour when a
# hold session slows the cells on a short path.
export POST_ROUTE_SETUP_RESERVE ?= 60
# Hold margin of the post-route sessions. Chip-level timing can read hold
# inside a block several picoseconds worse than the block alone, since
# the clock port sees another slew and load there, so the block keeps
# 8 ps at each corner where a swap can give it.
export POST_ROUTE_HOLD_MARGIN ?= 8
# Registers that launch a path still under the margin go one flavour
# slower (flow/post_route_hold.tcl).
export POST_ROUTE_SLOW_REGISTERS ?= 1
# A swap from LVT to SLVT gains about this share of a cell's delay at SS.
export POST_ROUTE_SWAP_GAIN ?= 15
# Clock buffers above a register that still misses hold with its data
# path at the slowest flavour go to SLVT, up to this many levels. Six
# reach into the ring clock's delay chain, which sets the ring tree's
# arrival against the core tree's in shift mode.
export POST_ROUTE_CLOCK_LEVELS ?= 6
# Port registers that arrive more than this many ps after the mean clock
# arrival at SS, as the session's timer gives arrivals (with the late
# derate: sign-off's figures are about 1.08 times smaller), get SLVT
# clock cells above them. Sign-off's limit is 5% of the period (61.0 ps
# at 820 MHz, 58.8 ps at 850 MHz).
export POST_ROUTE_PORT_SKEW ?= 45
