export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export TILE_HOOKS = $(PROJECT_ROOT)/flow/sdm_tile

# threads
# Every stage runs at 8 threads: the routers and the placers give other results at other counts,
# and the signed-off databases were built at 8.
export NUM_CORES = 8

# design
export PLATFORM = asap7
export DESIGN_NAME = sdm_tile
TILE_JSON = $(PROJECT_ROOT)/designs/sdm_tile.json
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(TILE_JSON)))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(*json.load(open(sys.argv[1]))["inc"])' $(TILE_JSON)))
export TILE_SDC = $(PROJECT_ROOT)/constraints/sdm_tile.func.sdc
export SDC_FILE = $(TILE_SDC)
export FLOW_SCAN_EN_FREE = 1

# libraries: LVT first, SLVT where timing needs it
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# read only when the typical timing view is written
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/rc.tcl

# synthesis
export CORNER = WC
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# The carry-save adders are flattened into their parents, so that the constants of the Booth
# rows fold away. Kept apart, they left about 3,000 gates on tie cells.
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# Adders go to carry-lookahead logic rather than the platform's FAx1 and HAxp5 cells, which
# are too slow for this clock at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# ABC maps to LVT only and the repairs swap SLVT in where a path needs it. Offered both, ABC took SLVT as
# freely as LVT, and the placed tile was 37.5% SLVT against the limit of 35% (run area-1).
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export ABC_AREA = 0

# floorplan
export TILE_UTILIZATION = 56
export TILE_ASPECT_RATIO = 1.5
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_HOOKS)/outline.tcl
export FOOTPRINT_TCL = $(TILE_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_HOOKS)/post_floorplan.tcl
export TILE_M6_PERIOD = 12
export TILE_M6_RESERVED = 4
export TILE_M6_FIRST = 4
export TILE_M6_STRAP_PERIODS = 8
export PDN_TCL = $(TILE_HOOKS)/pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export TILE_SCAN_COLUMN = 4.32
export POST_GLOBAL_PLACE_TCL = $(TILE_HOOKS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_HOOKS)/post_detail_place.tcl

# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_HOOKS)/post_cts.tcl
# Power recovery after the tree: every logic cell to its smallest size, the repairs then give drive back.
# Synthesis already maps with the sizes below x1, and the recovery still took 1.0 mW (2.4%) off the estimate
# at the workload after the tree (run area-1). An empty list leaves the recovery out.
export TILE_RECOVERY_CELLS = *xp*_ASAP7* *x1p*_ASAP7*
# A downsized driver is given drive back where its slew exceeds 60% of the 320 ps limit. At the limit
# itself, an INVxp67 on 19 loads (205 ps) and a NOR2xp33 on 8 (300 ps) cost the worst path its margin.
export TILE_RECOVERY_SLEW_MARGIN = 40
export HOLD_SLACK_MARGIN = 10
# The repairs after the tree and at global route leave 10 ps of setup, because routing took about 5 ps
# from the global route's figure (runs/signoff-8.rst). Floorplan repair keeps the stock margin of 0.
export TILE_SETUP_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TILE_HOOKS)/pre_global_route.tcl
