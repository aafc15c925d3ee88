TILE_WORK = $(CURDIR)/build/sdm_tile

# The platform sets DONT_USE_CELLS itself, so the list is given on make's command line. Every size below
# x1 is free. The delay cells stay out, so hold repair buffers with BUF cells. DFFHQx4 has no scan twin. The
# reasons for each entry are in the specification (Power).
TILE_DONT_USE = HB*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sdm_tile/config.mk \
  WORK_HOME=$(TILE_WORK) \
  RESULTS_DIR=$(TILE_WORK)/results \
  LOG_DIR=$(TILE_WORK)/logs \
  REPORTS_DIR=$(TILE_WORK)/reports \
  OBJECTS_DIR=$(TILE_WORK)/objects \
  DONT_USE_CELLS='$(TILE_DONT_USE)' \
  $(TILE_ARGS)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract tile-image

# Each stage runs again only when the content of its inputs, or an earlier stage's, has changed.
TILE_STAGE_RUN = $(PYTHON) scripts/stage.py
# The tile's own RTL files and the headers that they include, so that a change to the top's RTL leaves
# the tile's stages as they are.
TILE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/sdm_tile.json'))['files']))") \
  $(wildcard rtl/*.svh)
TILE_INPUTS = $(TILE_RTL) designs/sdm_tile.json\#files,inc flow/common scripts/stage.py constraints/sdm_tile.func.sdc \
  constraints/sdm_tile.shift.sdc $(filter-out %/abstract.tcl,$(wildcard flow/sdm_tile/*))
TILE_RESULTS = $(TILE_WORK)/results

tile-synth:
	$(TILE_STAGE_RUN) tile-synth --inputs $(TILE_INPUTS) --outputs $(TILE_RESULTS)/1_synth.odb \
	  -- $(TILE_ORFS) clean_synth synth

tile-floorplan:
	$(TILE_STAGE_RUN) tile-floorplan --inputs $(TILE_INPUTS) --after tile-synth \
	  --outputs $(TILE_RESULTS)/2_floorplan.odb -- $(TILE_ORFS) do-floorplan

tile-place:
	$(TILE_STAGE_RUN) tile-place --inputs $(TILE_INPUTS) --after tile-floorplan \
	  --outputs $(TILE_RESULTS)/3_place.odb -- $(TILE_ORFS) do-place

tile-cts:
	$(TILE_STAGE_RUN) tile-cts --inputs $(TILE_INPUTS) --after tile-place \
	  --outputs $(TILE_RESULTS)/4_cts.odb -- $(TILE_ORFS) do-cts

tile-route:
	$(TILE_STAGE_RUN) tile-route --inputs $(TILE_INPUTS) --after tile-cts \
	  --outputs $(TILE_RESULTS)/5_route.odb -- $(TILE_ORFS) do-route

tile-final:
	$(TILE_STAGE_RUN) tile-final --inputs $(TILE_INPUTS) --after tile-route \
	  --outputs $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds -- $(TILE_ORFS) do-finish do-gds

# one session for each corner, so that each view has its own clock to output
tile-abstract:
	$(TILE_STAGE_RUN) tile-abstract --inputs $(TILE_INPUTS) flow/sdm_tile/abstract.tcl --after tile-final \
	  --outputs $(TILE_RESULTS)/sdm_tile.lef $(TILE_RESULTS)/sdm_tile_slow.lib $(TILE_RESULTS)/sdm_tile_fast.lib \
	  -- bash -c "set -e; \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sdm_tile/abstract.tcl CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow; \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sdm_tile/abstract.tcl CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast; \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sdm_tile/abstract.tcl CORNERS=typical RUN_LOG_NAME_STEM=abstract_typical"

# picture of a stage's database, for example make tile-image TILE_STAGE=6_final
TILE_STAGE ?= 6_final
tile-image:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/saimaa_sdm/image.tcl \
	  TOP_IMAGE_ODB=$(TILE_WORK)/results/$(TILE_STAGE).odb TOP_IMAGE=$(TILE_WORK)/$(TILE_STAGE).png \
	  RUN_LOG_NAME_STEM=image_$(TILE_STAGE)
