VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_WORK ?= $(CURDIR)/build/views_work
VIEWS_CORES ?= 4
VIEWS_CORNERS = slow typical fast
VIEWS_COMMA = ,
VIEWS_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain),$(VIEWS_COMMA) working tree dirty)

VIEWS_TOP_INPUTS = $(addprefix $(TOP_WORK)/results/,6_final.odb 6_final.gds 6_final.v 6_final.spef)
VIEWS_TILE_INPUTS = $(addprefix $(TILE_WORK)/results/,6_final.odb 6_final.gds 6_final.v 6_final.spef \
  sdm_tile.lef sdm_tile_slow.lib sdm_tile_typical.lib sdm_tile_fast.lib)

# The top's configuration names no typical libraries: the platform's, the tile's typical view and the SRAM's.
VIEWS_TOP_TYPICAL = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(TILE_VIEWS)/sdm_tile_typical.lib $$(SRAM_LIB)'

define views_newline


endef

# one openroad session with a level's flow settings, timed, its log in VIEWS_WORK
# $(call views_session,LEVEL_ORFS,NAME,SCRIPT,ENVIRONMENT,MAKE_VARIABLES)
define views_session
@start=$$(date +%s); \
	$(4) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) $(1) run RUN_SCRIPT=$(CURDIR)/scripts/$(3) \
	  LOG_DIR=$(VIEWS_WORK) RUN_LOG_NAME_STEM=$(2) NUM_CORES=$(VIEWS_CORES) $(5) > $(VIEWS_WORK)/$(2).out 2>&1; \
	status=$$?; \
	echo "views: $(2) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(VIEWS_WORK)/times; \
	grep -h -E "^(VIEWS|LOOP_REPORT) " $(VIEWS_WORK)/$(2).out || true; \
	if [ $$status -ne 0 ]; then tail -20 $(VIEWS_WORK)/$(2).out; exit 1; fi
endef

LOOP_REPORT ?= $(VIEWS_DIR)/loop_paths.rpt
LOOP_REPORT_SDC ?= $(CURDIR)/constraints/saimaa_sdm.func.sdc

.PHONY: views loop-report

views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)

	@# inputs from make signoff, each derived file no older than its database
	@for file in $(VIEWS_TOP_INPUTS) $(VIEWS_TILE_INPUTS); do \
	  test -s $$file || { echo "views: missing $$file"; exit 1; }; \
	done
	@test "$(abspath $(TOP_TILE_VIEWS))" = "$(abspath $(TOP_TILE_BUILD))" || \
	  { echo "views: the top's flow would read the placeholder tile views"; exit 1; }
	@for file in 6_final.gds 6_final.v 6_final.spef sdm_tile.lef sdm_tile_slow.lib sdm_tile_typical.lib \
	  sdm_tile_fast.lib; do \
	  test ! $(TILE_WORK)/results/$$file -ot $(TILE_WORK)/results/6_final.odb || \
	    { echo "views: $(TILE_WORK)/results/$$file is older than its database"; exit 1; }; \
	done
	@for file in 6_final.gds 6_final.v 6_final.spef; do \
	  test ! $(TOP_WORK)/results/$$file -ot $(TOP_WORK)/results/6_final.odb || \
	    { echo "views: $(TOP_WORK)/results/$$file is older than its database"; exit 1; }; \
	done

	@# mean clock arrivals and the constraints as read, one session a mode and corner
	$(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(TOP_ORFS),top_$(mode)_$(corner),views_constraints.tcl,VIEWS_MODE=$(mode) VIEWS_SDC=$(CURDIR)/constraints/saimaa_sdm.$(mode).sdc,CORNERS=$(corner) $(VIEWS_TOP_TYPICAL))$(views_newline)))
	$(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(TILE_ORFS),tile_$(mode)_$(corner),views_constraints.tcl,VIEWS_MODE=$(mode) VIEWS_SDC=$(CURDIR)/constraints/sdm_tile.$(mode).sdc,CORNERS=$(corner))$(views_newline)))

	@# standalone constraints, one file a mode and corner
	@for design in saimaa_sdm sdm_tile; do \
	  for mode in func shift; do \
	    for corner in $(VIEWS_CORNERS); do \
	      tclsh scripts/views_sdc.tcl $(VIEWS_WORK)/$$design.$$mode $$corner constraints/$$design.$$mode.sdc \
	        $(VIEWS_DIR)/$$design.$$mode.$$corner.sdc "$(VIEWS_COMMIT)" || exit 1; \
	    done; \
	  done; \
	done

	@# each standalone file read alone, against the committed constraints' slacks at SS and FF
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call views_session,$(TOP_ORFS),top_$(mode)_$(corner)_check,views_constraints.tcl,VIEWS_MODE=$(mode) VIEWS_STANDALONE=1,CORNERS=$(corner))$(views_newline)))
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call views_session,$(TILE_ORFS),tile_$(mode)_$(corner)_check,views_constraints.tcl,VIEWS_MODE=$(mode) VIEWS_STANDALONE=1,CORNERS=$(corner))$(views_newline)))

	@# timing models of the top, one session a corner
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(TOP_ORFS),top_liberty_$(corner),views_liberty.tcl,,CORNERS=$(corner) $(VIEWS_TOP_TYPICAL))$(views_newline))

	@# abstract of the top and the pin tables
	$(call views_session,$(TOP_ORFS),top_abstract,views_abstract.tcl)
	$(call views_session,$(TOP_ORFS),top_pins,views_pins.tcl,VIEWS_ODB=$(TOP_WORK)/results/6_final.odb VIEWS_PINS=$(VIEWS_DIR)/saimaa_sdm_pins.rst)
	$(call views_session,$(TILE_ORFS),tile_pins,views_pins.tcl,VIEWS_ODB=$(TILE_WORK)/results/6_final.odb VIEWS_PINS=$(VIEWS_DIR)/sdm_tile_pins.rst)

	@# layouts, the tile's abstract and timing models, netlists and parasitics as the flow wrote them
	cp $(TOP_WORK)/results/6_final.gds $(VIEWS_DIR)/saimaa_sdm.gds
	cp $(TILE_WORK)/results/6_final.gds $(VIEWS_DIR)/sdm_tile.gds
	cp $(TILE_WORK)/results/sdm_tile.lef $(VIEWS_DIR)/sdm_tile.lef
	cp $(TILE_WORK)/results/sdm_tile_slow.lib $(TILE_WORK)/results/sdm_tile_typical.lib \
	  $(TILE_WORK)/results/sdm_tile_fast.lib $(VIEWS_DIR)/
	cat $(TOP_WORK)/results/6_final.v $(TILE_WORK)/results/6_final.v > $(VIEWS_DIR)/saimaa_sdm.v
	cp $(TILE_WORK)/results/6_final.v $(VIEWS_DIR)/sdm_tile.v
	cp $(TOP_WORK)/results/6_final.spef $(VIEWS_DIR)/saimaa_sdm.spef
	cp $(TILE_WORK)/results/6_final.spef $(VIEWS_DIR)/sdm_tile.spef
	@test "$$(grep -c '^module ' $(VIEWS_DIR)/saimaa_sdm.v)" = 2 || { echo "views: saimaa_sdm.v must hold two modules"; exit 1; }

	@# merged layout against the tile's own
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/views_gds.py --notes $(VIEWS_WORK)/gds.notes \
	  --top $(VIEWS_DIR)/saimaa_sdm.gds $(VIEWS_DIR)/saimaa_sdm.lef $(VIEWS_DIR)/saimaa_sdm.v \
	  --tile $(VIEWS_DIR)/sdm_tile.gds $(VIEWS_DIR)/sdm_tile.lef; \
	status=$$?; \
	echo "views: gds check took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(VIEWS_WORK)/times; \
	exit $$status

	$(MAKE) --no-print-directory loop-report LOOP_REPORT=$(VIEWS_DIR)/loop_paths.rpt \
	  LOOP_REPORT_SDC=$(CURDIR)/constraints/saimaa_sdm.func.sdc
	$(PYTHON_EXE) scripts/views_manifest.py $(VIEWS_DIR) $(VIEWS_WORK)

# the modulator's loop paths on the routed top, at SS, checked against every exception in the constraints
loop-report:
	mkdir -p $(VIEWS_WORK)
	$(call views_session,$(TOP_ORFS),loop_report,loop_report.tcl,LOOP_REPORT=$(abspath $(LOOP_REPORT)) LOOP_REPORT_SDC=$(abspath $(LOOP_REPORT_SDC)) LOOP_REPORT_WORK=$(VIEWS_WORK),CORNERS=slow)
