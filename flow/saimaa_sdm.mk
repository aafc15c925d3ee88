TOP_WORK = $(CURDIR)/build/saimaa_sdm
TOP_CORES ?= $(if $(NUM_CORES),$(NUM_CORES),4)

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
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
  $(TOP_ARGS)

.PHONY: top-placeholder top-synth top-floorplan top-place top-cts top-route top-eco top-final top-image

$(TOP_PLACEHOLDER)/sdm_tile.lef: flow/saimaa_sdm/tile_placeholder.tcl
	tclsh $< $(TOP_PLACEHOLDER)

top-placeholder: $(TOP_PLACEHOLDER)/sdm_tile.lef

top-synth: $(if $(filter $(TOP_PLACEHOLDER),$(TOP_TILE_VIEWS)),top-placeholder)
	$(TOP_ORFS) clean_synth synth

top-floorplan:
	$(TOP_ORFS) do-floorplan

top-place:
	$(TOP_ORFS) do-place

top-cts:
	$(TOP_ORFS) do-cts

top-route:
	$(TOP_ORFS) do-route

# ECO on the routed database against its extracted parasitics: 5_3_fillcell.odb to 5_route.odb
top-eco:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/saimaa_sdm/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

top-final:
	$(TOP_ORFS) do-finish do-gds

# picture of a stage's database, for example make top-image TOP_STAGE=2_floorplan
TOP_STAGE ?= 3_place
top-image:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/saimaa_sdm/image.tcl \
	  TOP_IMAGE_ODB=$(TOP_WORK)/results/$(TOP_STAGE).odb TOP_IMAGE=$(TOP_WORK)/$(TOP_STAGE).png \
	  RUN_LOG_NAME_STEM=image_$(TOP_STAGE)
