SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
NUM_CORES ?= 4
export NUM_CORES

.PHONY: all check-model vectors bench mutants coverage early floorplan-check vt-share fourstate ci signoff release views power-report glitch clean

all: views

include flow/sdm_tile.mk
include flow/saimaa_sdm.mk
include flow/views.mk

# reference model and vectors

check-model:
	$(PYTHON) model/test_numerics.py
	$(PYTHON) model/sdm_model.py --check

vectors:
	$(PYTHON) model/make_vectors.py

# four-state simulation from reset (Icarus)

fourstate:
	bash scripts/fourstate.sh

# sign-off command, one folder per partial run

SIGNOFF_OUT := build/signoff

bench:
	signoff run signoff/saimaa_sdm.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/saimaa_sdm.toml --only mutants -j 4 --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run signoff/saimaa_sdm.toml --only coverage --out $(SIGNOFF_OUT)/coverage
	signoff run signoff/sdm_tile.toml --only coverage --out $(SIGNOFF_OUT)/coverage_tile

early:
	signoff run signoff/sdm_tile.toml --early build/sdm_tile/results/3_place.odb --out $(SIGNOFF_OUT)/sdm_tile.early
	signoff run signoff/saimaa_sdm.toml --early build/saimaa_sdm/results/3_place.odb --out $(SIGNOFF_OUT)/saimaa_sdm.early

VT_TILE_ODB ?= build/sdm_tile/results/6_final.odb
VT_TOP_ODB ?= build/saimaa_sdm/results/6_final.odb

vt-share:
	ODB=$(VT_TILE_ODB) openroad -exit -no_init scripts/check_vt_share.tcl
	ODB=$(VT_TOP_ODB) openroad -exit -no_init scripts/check_vt_share.tcl

floorplan-check:
	openroad -exit -no_init scripts/check_floorplan_tile.tcl
	openroad -exit -no_init scripts/check_floorplan_top.tcl

# flows through global placement; the top uses the placeholder tile views

tile-placed:
	$(MAKE) tile-synth
	$(MAKE) tile-floorplan
	$(MAKE) tile-place

top-placed:
	$(MAKE) top-synth
	$(MAKE) top-floorplan
	$(MAKE) top-place

# CI: the model and the bench first, then the mutants and both flows side by side

ci:
	$(MAKE) check-model
	$(MAKE) fourstate
	$(MAKE) bench
	$(MAKE) -j 4 mutants coverage tile-placed top-placed NUM_CORES=4
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) vt-share VT_TILE_ODB=build/sdm_tile/results/3_place.odb VT_TOP_ODB=build/saimaa_sdm/results/3_place.odb

# the project's own checks on the final databases, each run even when another fails (make -k)

OWN_CHECKS = check-fourstate check-scan-tile check-scan-top check-flat-timing check-loop-paths \
  vt-share floorplan-final
.PHONY: own-checks $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

check-fourstate:
	bash scripts/fourstate.sh

check-scan-tile:
	bash scripts/scan_shift.sh tile

check-scan-top:
	bash scripts/scan_shift.sh top

check-flat-timing:
	sh scripts/flat_timing.sh

check-loop-paths:
	sta -no_init -no_splash -exit scripts/loop_paths.tcl

floorplan-final:
	TILE_ABSTRACT=1 openroad -exit -no_init scripts/check_floorplan_tile.tcl
	TOP_ODB=build/saimaa_sdm/results/6_final.odb openroad -exit -no_init scripts/check_floorplan_top.tcl

# power by unit, group, component and threshold voltage, and the clock gates' enable rates, from each
# level's final database and sign-off's power run
POWER_OUT := build/power

power-report:
	mkdir -p $(POWER_OUT)
	ODB=build/sdm_tile/results/6_final.odb OUT=$(POWER_OUT)/sdm_tile.groups.tsv \
	  openroad -exit -no_init scripts/power_groups.tcl
	ODB=build/saimaa_sdm/results/6_final.odb OUT=$(POWER_OUT)/saimaa_sdm.groups.tsv \
	  openroad -exit -no_init scripts/power_groups.tcl
	$(PYTHON) scripts/power_breakdown.py --level sdm_tile --config signoff/sdm_tile.toml \
	  --signoff $(SIGNOFF_OUT)/sdm_tile --groups $(POWER_OUT)/sdm_tile.groups.tsv > $(POWER_OUT)/sdm_tile.txt
	$(PYTHON) scripts/power_breakdown.py --level saimaa_sdm --config signoff/saimaa_sdm.toml \
	  --signoff $(SIGNOFF_OUT)/saimaa_sdm --tile-signoff $(SIGNOFF_OUT)/sdm_tile \
	  --groups $(POWER_OUT)/saimaa_sdm.groups.tsv > $(POWER_OUT)/saimaa_sdm.txt
	$(PYTHON) scripts/clock_gating.py --build build --out $(POWER_OUT)/gating --rtl HEAD

# glitch power in the tile: tile 0's ports from the workload replayed into the signed-off netlist with and
# without its TT delays, over 1,024 clocks of the steady state
glitch:
	bash scripts/glitch.sh build $(POWER_OUT)/glitch

# every level from a clean checkout to GDS, the command on each level, the own checks and the views
signoff:
	bash scripts/signoff_all.sh

# the release bars on both levels, one after the other (two sign-off runs at once ran out of memory), after
# make signoff at the same commit
release:
	signoff run signoff/sdm_tile.toml -j 4 --release --out build/signoff/sdm_tile.release
	signoff run signoff/saimaa_sdm.toml -j 8 --release --out build/signoff/saimaa_sdm.release

clean:
	rm -rf build/*
