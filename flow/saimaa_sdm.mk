TOP_WORK = $(CURDIR)/build/saimaa_sdm

# Tile views: the tile build's abstract once it exists, else a placeholder of the planned outline.
TOP_PLACEHOLDER = $(TOP_WORK)/placeholder
TOP_TILE_BUILD = $(CURDIR)/build/sdm_tile/results
TOP_TILE_READY = $(wildcard $(TOP_TILE_BUILD)/sdm_tile.lef $(TOP_TILE_BUILD)/sdm_tile_slow.lib $(TOP_TILE_BUILD)/sdm_tile_fast.lib)
TOP_TILE_VIEWS ?= $(if $(word 3,$(TOP_TILE_READY)),$(TOP_TILE_BUILD),$(TOP_PLACEHOLDER))

# The platform sets DONT_USE_CELLS itself, so the list is given on make's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/saimaa_sdm/config.mk \
  WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_WORK)/results \
  LOG_DIR=$(TOP_WORK)/logs \
  REPORTS_DIR=$(TOP_WORK)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
  $(TOP_ARGS)

.PHONY: top-placeholder top-synth top-floorplan top-place top-cts top-route top-eco top-final top-image

$(TOP_PLACEHOLDER)/sdm_tile.lef: flow/saimaa_sdm/tile_placeholder.tcl
	tclsh $< $(TOP_PLACEHOLDER)

top-placeholder: $(TOP_PLACEHOLDER)/sdm_tile.lef

# Each stage runs again only when the content of its inputs, or an earlier stage's, has changed. The tile's
# views count among the inputs of every stage.
TOP_STAGE_RUN = $(PYTHON) scripts/stage.py
TOP_STAGE_HOOKS = $(wildcard flow/saimaa_sdm/eco* flow/saimaa_sdm/final_pre.tcl flow/saimaa_sdm/image.tcl)
TOP_TILE_FILES = $(wildcard $(addprefix $(TOP_TILE_VIEWS)/,sdm_tile.lef sdm_tile_slow.lib sdm_tile_fast.lib \
  sdm_tile_clock_latency_slow.txt 6_final.gds))
TOP_INPUTS = rtl designs/saimaa_sdm.json\#files,inc flow/common scripts/stage.py constraints/saimaa_sdm.func.sdc \
  constraints/saimaa_sdm.shift.sdc $(filter-out $(TOP_STAGE_HOOKS),$(wildcard flow/saimaa_sdm/*)) $(TOP_TILE_FILES)
TOP_RESULTS = $(TOP_WORK)/results

top-synth: $(if $(filter $(TOP_PLACEHOLDER),$(TOP_TILE_VIEWS)),top-placeholder)
	$(TOP_STAGE_RUN) top-synth --inputs $(TOP_INPUTS) --outputs $(TOP_RESULTS)/1_synth.odb \
	  -- $(TOP_ORFS) clean_synth synth

top-floorplan:
	$(TOP_STAGE_RUN) top-floorplan --inputs $(TOP_INPUTS) --after top-synth \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb -- $(TOP_ORFS) do-floorplan

top-place:
	$(TOP_STAGE_RUN) top-place --inputs $(TOP_INPUTS) --after top-floorplan \
	  --outputs $(TOP_RESULTS)/3_place.odb -- $(TOP_ORFS) do-place

top-cts:
	$(TOP_STAGE_RUN) top-cts --inputs $(TOP_INPUTS) --after top-place \
	  --outputs $(TOP_RESULTS)/4_cts.odb -- $(TOP_ORFS) do-cts

top-route:
	$(TOP_STAGE_RUN) top-route --inputs $(TOP_INPUTS) --after top-cts \
	  --outputs $(TOP_RESULTS)/5_3_fillcell.odb -- $(TOP_ORFS) do-route

# ECO on the routed database against its extracted parasitics, 5_3_fillcell.odb to 5_route.odb. A pass
# repairs with margins of 15 ps of setup and 12 ps of hold when the flow's extracted slack is under the goal
# of 5 ps of setup or hold, or a clock pin misses its slew limit; the hold repair keeps the setup margin.
# The ECO reads the port budgets from the register that sign-off picks at each corner, so its last
# extraction and sign-off read the same slack (eco_budgets.tcl). A second pass mends what the first one's
# new clock nets did to hold, since the first times them without wires (run signoff-2: hold -7.6 ps behind a
# clock leaf's new buffer). A pass took 40 to 55 minutes in runs signoff-2 to signoff-9, a retry after
# DRT-1231 included. A third pass runs only when the second leaves the goal unmet: the second pass's port
# step can add clock buffers of its own (registers that capture an input path with little setup), and those
# are timed without wires until the next extraction.
ECO_PASSES = 3
ECO_SETUP_GOAL = 5
ECO_HOLD_GOAL = 5
TOP_ECO_FILES = $(wildcard flow/saimaa_sdm/eco*)
top-eco:
	$(TOP_STAGE_RUN) top-eco --inputs $(TOP_INPUTS) $(TOP_ECO_FILES) --after top-route \
	  --outputs $(TOP_RESULTS)/5_route.odb -- env \
	  ORFS_RUN="$(TOP_ORFS) ECO_CLOCK_SLEW=55 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=12" ECO_LOG_DIR=$(TOP_WORK)/logs \
	  $(PYTHON) flow/saimaa_sdm/eco_driver.py $(TOP_RESULTS) $(ECO_PASSES) $(ECO_SETUP_GOAL) $(ECO_HOLD_GOAL)

top-final:
	$(TOP_STAGE_RUN) top-final --inputs $(TOP_INPUTS) flow/saimaa_sdm/final_pre.tcl --after top-eco \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds -- $(TOP_ORFS) do-finish do-gds

# picture of a stage's database, for example make top-image TOP_STAGE=2_floorplan
TOP_STAGE ?= 3_place
top-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/saimaa_sdm/image.tcl \
	  TOP_IMAGE_ODB=$(TOP_WORK)/results/$(TOP_STAGE).odb TOP_IMAGE=$(TOP_WORK)/$(TOP_STAGE).png \
	  RUN_LOG_NAME_STEM=image_$(TOP_STAGE)
