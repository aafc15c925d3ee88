SAIMAA_SDM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SAIMAA_SDM_HOOKS := $(SAIMAA_SDM_ROOT)/flow/saimaa_sdm
export FLOW_COMMON = $(SAIMAA_SDM_ROOT)/flow/common

export DESIGN_NAME = saimaa_sdm
export DESIGN_NICKNAME = saimaa_sdm
export PLATFORM = asap7

# threads
# Every stage runs at 8 threads: the routers and the placers give other results at other counts,
# and the signed-off databases were built at 8.
export NUM_CORES = 8

# design
SAIMAA_SDM_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(SAIMAA_SDM_ROOT)/designs/saimaa_sdm.json'))['files']))")
# The tile is a hardened block whose Liberty view stands for it. Its RTL is left out, since the front end
# otherwise hands the blackbox the generate names of the tile's body as parameters.
SAIMAA_SDM_RTL = $(foreach file,$(SAIMAA_SDM_FILES),$(if $(filter /%,$(file)),$(file),$(SAIMAA_SDM_ROOT)/$(file)))
export VERILOG_FILES = $(filter-out %/sdm_tile.sv,$(SAIMAA_SDM_RTL))
export VERILOG_INCLUDE_DIRS = $(SAIMAA_SDM_ROOT)/rtl
export SDC_FILE = $(SAIMAA_SDM_ROOT)/constraints/saimaa_sdm.func.sdc
export SAIMAA_SDM_SDC = $(SDC_FILE)
export FLOW_SCAN_EN_FREE = 1
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/rc.tcl

# synthesis
export CORNER = WC
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# macros
# TILE_VIEWS holds sdm_tile.lef and sdm_tile_{slow,fast}.lib from the tile build, or the placeholder.
export TILE_VIEWS ?= $(SAIMAA_SDM_ROOT)/build/saimaa_sdm/placeholder
export TILE_LEF = $(TILE_VIEWS)/sdm_tile.lef
export SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/sdm_tile_slow.lib $(SRAM_LIB)
# the tile's layout, merged into the top's GDS (the placeholder has none); the SRAMs are abstracts only
export ADDITIONAL_GDS = $(wildcard $(TILE_VIEWS)/6_final.gds)

# libraries: LVT first, SLVT where timing needs it
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/sdm_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/sdm_tile_fast.lib $(SRAM_LIB)

# floorplan
export DIE_AREA := $(shell TILE_LEF=$(TILE_LEF) SRAM_LEF=$(SRAM_LEF) tclsh $(SAIMAA_SDM_HOOKS)/geometry.tcl die)
export CORE_AREA := $(shell TILE_LEF=$(TILE_LEF) SRAM_LEF=$(SRAM_LEF) tclsh $(SAIMAA_SDM_HOOKS)/geometry.tcl core)
export FOOTPRINT_TCL = $(SAIMAA_SDM_HOOKS)/floorplan.tcl
# A row halo of 2.16 um on either side of a tile leaves no rows in the 4.32 um channels between tiles.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(SAIMAA_SDM_HOOKS)/post_floorplan.tcl
export PDN_TCL = $(SAIMAA_SDM_HOOKS)/pdn.tcl
export TOP_M7_OFFSET ?= 1.0

# placement
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(SAIMAA_SDM_HOOKS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SAIMAA_SDM_HOOKS)/post_detail_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SAIMAA_SDM_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(SAIMAA_SDM_HOOKS)/cts_post.tcl
# Margins for the flow's repairs, from the first routed top (run top-3): its routed setup came out 24 ps
# below the global route's estimate on the spine's long paths, slew on the reset tree's long wires 36% over
# the estimate, and flat timing saw paths into the tiles 5 to 6 ps worse in hold than the tile's view.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 30

# mean clock arrival at the tile's registers at the slow corner against the transition at its clock pin,
# pairs of ps from the tile's view session, or the placeholder's figure
TILE_LATENCY_FILE = $(TILE_VIEWS)/sdm_tile_clock_latency_slow.txt
export TILE_CLOCK_LATENCY_TABLE ?= $(if $(wildcard $(TILE_LATENCY_FILE)),$(strip $(shell cat $(TILE_LATENCY_FILE))),0 220)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(SAIMAA_SDM_HOOKS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SAIMAA_SDM_HOOKS)/pre_global_route.tcl

# final
export PRE_FINAL_REPORT_TCL = $(SAIMAA_SDM_HOOKS)/final_pre.tcl
export SKIP_REPORT_METRICS = 1
