LANES        ?= 1
NUM_CORES    ?= 8
FLOW_VARIANT ?= base
BUILD        ?= build

FLOW_WORK   = $(CURDIR)/$(BUILD)/flow
RESULTS     = $(FLOW_WORK)/results/ihp-sg13g2/palermo_peq/$(FLOW_VARIANT)
LOGS        = $(FLOW_WORK)/logs/ihp-sg13g2/palermo_peq/$(FLOW_VARIANT)
REPORTS     = $(FLOW_WORK)/reports/ihp-sg13g2/palermo_peq/$(FLOW_VARIANT)
ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
              FLOW_VARIANT=$(FLOW_VARIANT) LANES=$(LANES) NUM_CORES=$(NUM_CORES)
OPENROAD    = openroad -no_init -no_splash -threads 4 -exit
export TMPDIR = /tmp

include flow/config.mk

.PHONY: ci model-test bench synth floorplan place global-place cts route final views \
        ci-flow early check-floorplan utilization cell-count lanes-count place-report \
        layout-image signoff eco

# CI
# The README's test command. Model and cases first, then the function checks
# beside the flow through placement with its constraint and floorplan checks.
# The flow runs in a make of its own, because the flow's makefile does not
# build in parallel.
ci: model-test
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory ci-flow > $(BUILD)/ci_flow.log 2>&1 & flow=$$!; \
	status=0; \
	$(MAKE) --no-print-directory bench || status=1; \
	wait $$flow || status=1; \
	cat $(BUILD)/ci_flow.log; \
	exit $$status

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/make_cases.py --check

bench:
	signoff run signoff/palermo_peq.toml -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# FLOW STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# VIEWS
# The hand-off views of the ECO database, all in one folder. Each timing
# model is written in a session of its own with one corner and its SPEF, from
# the mode's SDC without the driving cell and without the output load, both
# of which write_timing_model would count into every arc: with the SDC's
# 10 fF on the outputs, each output table read 10 fF more load than its
# index, and the slow models of run full-9 gave clock-to-output 0.033 to
# 0.047 ns over the database. Four sessions run at a time, one thread each.
VIEWS          = $(CURDIR)/$(BUILD)/views
VIEWS_ODB     ?= $(ECO_RESULTS)/6_final.odb
VIEWS_INPUT    = $(patsubst %/,%,$(dir $(VIEWS_ODB)))
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEWS_SPEF_slow = $(VIEWS_INPUT)/6_final_slow.spef
VIEWS_SPEF_typ  = $(VIEWS_INPUT)/6_final.spef
VIEWS_SPEF_fast = $(VIEWS_INPUT)/6_final_fast.spef
VIEWS_INPUTS   = $(VIEWS_ODB) $(VIEWS_INPUT)/6_final.gds $(VIEWS_SPEF_slow) $(VIEWS_SPEF_typ) $(VIEWS_SPEF_fast)
PYTHON_EXE    ?= python3

.PHONY: views-check
views:
	@for file in $(VIEWS_INPUTS); do \
	  [ -f $$file ] || { echo "views: $$file is missing; build the ECO database first (make eco)"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	cp $(VIEWS_INPUT)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	for corner in slow typ fast; do \
	  case $$corner in slow) spef=$(VIEWS_SPEF_slow);; typ) spef=$(VIEWS_SPEF_typ);; fast) spef=$(VIEWS_SPEF_fast);; esac; \
	  cp $$spef $(VIEWS)/$(DESIGN_NAME)_$$corner.spef; \
	done
	for mode in func shift; do \
	  grep -q '^set_driving_cell' constraints/$$mode.sdc || { echo "views: no set_driving_cell in $$mode.sdc"; exit 1; }; \
	  grep -q '^set_load' constraints/$$mode.sdc || { echo "views: no set_load in $$mode.sdc"; exit 1; }; \
	  grep -v -e '^set_driving_cell' -e '^set_load' constraints/$$mode.sdc > $(VIEWS)/work/$${mode}_model.sdc; \
	done
	FLOW_DIR=$(CURDIR)/flow ODB=$(VIEWS_ODB) LEF_OUTPUT=$(VIEWS)/$(DESIGN_NAME).lef \
	  NETLIST_OUTPUT=$(VIEWS)/$(DESIGN_NAME).v SUPPLY_NETLIST_OUTPUT=$(VIEWS)/$(DESIGN_NAME)_pg.v \
	  $(VIEWS_OPENROAD) scripts/views/abstract.tcl > $(VIEWS)/work/abstract.log 2>&1
	FLOW_DIR=$(CURDIR)/flow ODB=$(VIEWS_ODB) OUTPUT=$(VIEWS)/integration_tables.rst \
	  $(VIEWS_OPENROAD) scripts/views/integration_tables.tcl > $(VIEWS)/work/integration_tables.log 2>&1
	printf '%s\n' "slow func" "slow shift" "typ func" "typ shift" "fast func" "fast shift" | \
	xargs -P 4 -L 1 sh -c 'corner=$$0; mode=$$1; \
	  case $$corner in slow) libs=$$SLOW_LIB_FILES;; typ) libs=$$TYP_LIB_FILES;; fast) libs=$$FAST_LIB_FILES;; esac; \
	  CORNER=$$corner MODE=$$mode ODB=$(VIEWS_ODB) SPEF=$(VIEWS)/$(DESIGN_NAME)_$$corner.spef LIB_FILES="$$libs" \
	    SDC=$(VIEWS)/work/$${mode}_model.sdc \
	    REFERENCE_OUTPUT=$(VIEWS)/work/$${mode}_$${corner}_references.txt \
	    OUTPUT=$(VIEWS)/$(DESIGN_NAME)_$${mode}_$$corner.lib \
	    $(VIEWS_OPENROAD) scripts/views/timing_model.tcl > $(VIEWS)/work/model_$${mode}_$$corner.log 2>&1 || \
	  { echo "views: timing model $$mode $$corner failed, see $(VIEWS)/work/model_$${mode}_$$corner.log"; exit 255; }'
	for mode in func shift; do \
	  tclsh scripts/views/export_sdc.tcl constraints/$$mode.sdc $(VIEWS)/work/$${mode}_slow_references.txt \
	    $(VIEWS)/$(DESIGN_NAME)_$$mode.sdc || exit 1; \
	done
	$(MAKE) --no-print-directory views-check

# The port figures of the database are timed on the exported SDC, so that
# it is read once before hand-off. The LEF's pins must equal release 1.1's,
# whose list is committed, so that the block drops into 1.1's place.
views-check:
	for mode in func shift; do \
	  grep -v '^set_driving_cell' $(VIEWS)/$(DESIGN_NAME)_$$mode.sdc > $(VIEWS)/work/$${mode}_check.sdc || exit 1; \
	done
	printf '%s\n' func shift | xargs -P 2 -I MODE sh -c \
	  'ODB=$(VIEWS_ODB) SPEF=$(VIEWS)/$(DESIGN_NAME)_slow.spef LIB_FILES="$$SLOW_LIB_FILES" SDC=$(VIEWS)/work/MODE_check.sdc \
	    OUTPUT=$(VIEWS)/work/port_timing_MODE_slow.txt \
	    $(VIEWS_OPENROAD) scripts/views/port_timing.tcl > $(VIEWS)/work/port_timing_MODE.log 2>&1 || \
	  { echo "views-check: port timing MODE failed, see $(VIEWS)/work/port_timing_MODE.log"; exit 255; }'
	$(PYTHON_EXE) scripts/views/check_views.py $(VIEWS)
	python3 scripts/views/lef_pins.py compare scripts/views/release_1.1_pins.txt $(VIEWS)/$(DESIGN_NAME).lef

# CI
# Through detailed placement, because the keep-out rules judge legal
# placement: after global placement the port buffers still overlap the notch.
# Then the constraints and taps by signoff's early run, then the floorplan and
# scan rules.
ci-flow: place
	$(MAKE) --no-print-directory early PLACED_ODB=$(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(RESULTS)/3_place.odb

PLACED_ODB ?= $(RESULTS)/3_place.odb

early:
	signoff run signoff/palermo_peq.toml --early $(PLACED_ODB)

# PROJECT CHECKS
check-floorplan:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) \
	$(OPENROAD) scripts/check_floorplan.tcl

utilization:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb ODB=$(PLACED_ODB) $(OPENROAD) scripts/utilization.tcl

cell-count:
	ODB=$(RESULTS)/1_synth.odb $(OPENROAD) scripts/cell_count.tcl

place-report:
	ODB=$(PLACED_ODB) $(OPENROAD) scripts/placed_report.tcl > $(REPORTS)/placed_timing.txt
	tail -n 12 $(REPORTS)/placed_timing.txt

LAYOUT_PNG ?= $(REPORTS)/placed_layout.png
layout-image:
	ODB=$(PLACED_ODB) PNG=$(LAYOUT_PNG) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl

# Each lane count is synthesized once in a flow variant of its own.
lanes-count:
	for lanes in 1 2 3; do \
	  $(MAKE) --no-print-directory synth cell-count LANES=$$lanes FLOW_VARIANT=lanes$$lanes || exit 1; \
	done

# OWN TIMING CHECKS
# One session for each corner and mode. The final database is read with the
# SPEF of the corner where the ECO stage wrote one, earlier ones with wire RC
# estimated from placement.
TIMING_ODB     ?= $(firstword $(wildcard $(FLOW_WORK)/results/ihp-sg13g2/palermo_peq/eco/6_final.odb \
                    $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb))
OWN_REPORTS     = $(REPORTS)/own
TIMING_CORNERS  = slow typ fast
TIMING_MODES    = func shift

.PHONY: hold-area typical-hold clock-report

hold-area: CHECK_CORNERS = $(TIMING_CORNERS)
clock-report: CHECK_CORNERS = $(TIMING_CORNERS)
typical-hold: CHECK_CORNERS = typ

hold-area typical-hold clock-report:
	@mkdir -p $(OWN_REPORTS)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(TIMING_MODES); do \
	    report=$(OWN_REPORTS)/$(subst -,_,$@)_$${corner}_$${mode}.txt; \
	    spef=""; \
	    case "$(TIMING_ODB)" in */6_final.odb) \
	      spef=$(dir $(TIMING_ODB))6_final.spef; \
	      if [ -f $(dir $(TIMING_ODB))6_final_$$corner.spef ]; then spef=$(dir $(TIMING_ODB))6_final_$$corner.spef; fi;; \
	    esac; \
	    CORNER=$$corner MODE=$$mode ODB=$(TIMING_ODB) SPEF=$$spef \
	      $(OPENROAD) scripts/$(subst -,_,$@).tcl > $$report 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|Error)' $$report || { echo "$$report: no verdict"; status=1; }; \
	  done; \
	done; \
	exit $$status

# OWN SIMULATIONS
# The four-state run reads the synthesized netlist and the final database,
# because a clock-tree fault shows only in the second.
.PHONY: scan-shift four-state
SIM_ODB ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb $(RESULTS)/6_final.odb $(RESULTS)/3_place.odb))
scan-shift:
	RESULTS=$(RESULTS) tests/scan_shift/run.sh $(SIM_ODB)

four-state:
	RESULTS=$(RESULTS) tests/four_state/run.sh
	RESULTS=$(RESULTS) tests/four_state/run.sh $(SIM_ODB)

# ECO
# A round on the final database, in a flow variant of its own. The base
# database is extracted at the sign-off RC of each corner, judged one corner
# a session, repaired where it misses and finished again (final report and
# GDS) as the variant's 6_final. Sign-off reads that variant.
ECO_VARIANT  = eco
ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/palermo_peq/$(ECO_VARIANT)
ECO_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/palermo_peq/$(ECO_VARIANT)
ECO_RENAMED  = $(ECO_RESULTS)/6_0_renamed.odb
ECO_REPAIR  ?= 0
RC_slow      = 1.11
RC_fast      = 0.89
# The repair round judges the slow corner at 1.15 times nominal RC, because
# sign-off's own extraction read a RAM output 0.3% over its limit where the
# round saw it within (u_line_ram2 A_DOUT[27], 64.16 fF against 64).
ECO_RC_slow  = 1.15
RCX_RULES    = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
ECO_ENV      = RCX_RULES=$(RCX_RULES) CONSTRAINTS_DIR=$(CURDIR)/constraints FLOW_DIR=$(CURDIR)/flow

eco: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_ENV) ECO_INPUT=$(RESULTS)/6_final.odb ECO_RENAMED=$(ECO_RENAMED) ECO_RC_SCALE=$(ECO_RC_slow) \
	  ECO_SPEF_OUTPUT=$(ECO_RESULTS)/6_0_slow.spef $(OPENROAD) flow/eco_extract.tcl > $(ECO_REPORTS)/extract_slow.log 2>&1
	$(ECO_ENV) ECO_INPUT=$(ECO_RENAMED) ECO_RC_SCALE=$(RC_fast) \
	  ECO_SPEF_OUTPUT=$(ECO_RESULTS)/6_0_fast.spef $(OPENROAD) flow/eco_extract.tcl > $(ECO_REPORTS)/extract_fast.log 2>&1
	for corner in slow fast; do \
	  $(ECO_ENV) ECO_INPUT=$(ECO_RENAMED) ECO_SPEF=$(ECO_RESULTS)/6_0_$$corner.spef ECO_CORNER=$$corner \
	    $(OPENROAD) flow/eco_check.tcl > $(ECO_REPORTS)/check_$$corner.log 2>&1 || exit 1; \
	done
	grep -h "^ECO " $(ECO_REPORTS)/check_slow.log $(ECO_REPORTS)/check_fast.log
	$(ECO_ENV) ECO_INPUT=$(ECO_RENAMED) ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_SPEF_SLOW=$(ECO_RESULTS)/6_0_slow.spef ECO_SPEF_FAST=$(ECO_RESULTS)/6_0_fast.spef \
	  ECO_DRC_REPORT=$(ECO_REPORTS)/eco_drc.rpt ECO_REPAIR=$(ECO_REPAIR) ECO_RESIZE_SLEW=0.3 ECO_SLEW_MARGIN=5 ECO_CAP_MARGIN=5 \
	  ECO_SETUP=$$(awk '/^ECO slow setup slack/ { print $$5 }' $(ECO_REPORTS)/check_slow.log) \
	  ECO_HOLD=$$(awk '/^ECO fast hold slack/ { print $$5 }' $(ECO_REPORTS)/check_fast.log) \
	  ECO_SLEW_MISSES=$$(awk '/^ECO slow slew misses/ { print $$5 }' $(ECO_REPORTS)/check_slow.log) \
	  ECO_CAP_MISSES=$$(awk '/^ECO slow capacitance misses/ { print $$5 }' $(ECO_REPORTS)/check_slow.log) \
	  $(OPENROAD) flow/eco.tcl > $(ECO_REPORTS)/eco.log 2>&1
	grep -h "FLW-09[68][0-9]" $(ECO_REPORTS)/eco.log
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	for corner in slow fast; do \
	  $(ECO_ENV) ECO_INPUT=$(ECO_RESULTS)/6_final.odb ECO_RC_SCALE=$$(if [ $$corner = slow ]; then echo $(RC_slow); else echo $(RC_fast); fi) \
	    ECO_SPEF_OUTPUT=$(ECO_RESULTS)/6_final_$$corner.spef $(OPENROAD) flow/eco_extract.tcl > $(ECO_REPORTS)/extract_final_$$corner.log 2>&1 || exit 1; \
	done

# SIGN-OFF
# The whole rebuild, the sign-off command in both modes at every corner, then
# the project's own checks. A failing part does not stop the others.
OWN_CHECKS = check-floorplan utilization hold-area typical-hold clock-report scan-shift four-state

signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	status=0; \
	signoff run signoff/palermo_peq.toml -j $(NUM_CORES) --record || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PLACED_ODB=$(ECO_RESULTS)/6_final.odb || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

# RELEASES
# A released design is rebuilt from its commit in a folder of its own, by
# that commit's own command: make signoff for 1.0, 1.2 and 1.3, make
# eco-signoff for 1.1.
# RELEASE_TARGET names another target of the commit (eco-synth gives 1.1's
# synthesized netlist in a minute).
RELEASE_COMMIT_1.0  = e54edbb2f6c24139402b42c36bdcf0353074505f
RELEASE_COMMIT_1.1  = cf62e279e8395a37047a2ad9d7c58fd911ae7e07
RELEASE_COMMIT_1.2  = 27fb06fe1e46b38478e183df7dd9d506d24e869e
RELEASE_COMMIT_1.3  = 5c2d3fdb7cd705caf791a7cde3ab24540808a4b8
RELEASE_DEFAULT_1.0 = signoff
RELEASE_DEFAULT_1.1 = eco-signoff
RELEASE_DEFAULT_1.2 = signoff
RELEASE_DEFAULT_1.3 = signoff
RELEASE            ?= 1.3
RELEASE_TARGET     ?= $(RELEASE_DEFAULT_$(RELEASE))
RELEASE_TREE        = $(BUILD)/release_$(RELEASE)/tree

.PHONY: release
release:
	@[ -n "$(RELEASE_COMMIT_$(RELEASE))" ] || { echo "release: no release $(RELEASE) (1.0, 1.1, 1.2 or 1.3)"; exit 1; }
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_TREE)
	$(MAKE) -C $(RELEASE_TREE) --no-print-directory $(RELEASE_TARGET) NUM_CORES=$(NUM_CORES)

# POWER ESTIMATE
# The workload's activity on a database's netlist, then power by kind, unit
# and tree level at the typical corner (scripts/power). A database after the
# tree is read with placement parasitics, which read release 1.0's tree
# within 0.5% of its routed sign-off figure (run power-probe-1).
POWER_ODB  ?= $(RESULTS)/4_cts.odb
POWER_SPEF ?=
POWER_DIR   = $(CURDIR)/$(BUILD)/power/$(FLOW_VARIANT)_$(notdir $(basename $(POWER_ODB)))

.PHONY: power-estimate
power-estimate:
	scripts/power/workload_activity.sh $(POWER_ODB) $(POWER_DIR)
	ODB=$(POWER_ODB) SAIF=$(POWER_DIR)/workload.saif SPEF=$(POWER_SPEF) OUTPUT=$(POWER_DIR)/power.txt \
	  INSTANCES=$(POWER_DIR)/instances.tsv $(OPENROAD) scripts/power/power_report.tcl > $(POWER_DIR)/power.log 2>&1 || \
	  { tail -n 5 $(POWER_DIR)/power.log; exit 1; }
	head -n 30 $(POWER_DIR)/power.txt
