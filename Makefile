# pondweed_qm build

NUM_CORES ?= 12
FLOW_VARIANT ?= base
WORK_HOME = build/flow
RESULTS = $(WORK_HOME)/results/asap7/pondweed_qm/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/pondweed_qm/$(FLOW_VARIANT)
STAMPS = $(WORK_HOME)/settings/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 is the one flip-flop without a scan twin. OA211x2, AO221x1, AO222x2 and AO32x1
# put three or four short inputs on neighbouring M1 columns; on the second release run's
# global route they were 12% of the cells and over a third of the detailed router's
# markers in a cropped window, and swapping two of them cut the window's violations by 18%
# (run record "Second release run").
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
  OA211x2_ASAP7_75t_* AO221x1_ASAP7_75t_* AO222x2_ASAP7_75t_* AO32x1_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

SIGNOFF_OUT ?= build/signoff

RTL = $(wildcard rtl/*.sv)
SDC = $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan global_place place cts grt route final eco eco2 eco2-slew signoff handoff ci-flow ci-checks early check-floorplan model bench unit
all: place

# Stage settings
# Each stage depends on its own lines of flow/config.mk, so that an edit of a later
# stage's setting does not rerun synthesis.
synth_settings = DESIGN_NAME PLATFORM VERILOG_FILES SDC_FILE MACROS ADDITIONAL_LEFS ADDITIONAL_LIBS \
  ASAP7_USE_VT CORNER CORNERS WC_LIB_FILES BC_LIB_FILES SYNTH_HDL_FRONTEND SYNTH_SCRIPT SYNTH_ARGS \
  ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS
floorplan_settings = DIE_AREA CORE_AREA POST_FLOORPLAN_TCL IO_CONSTRAINTS MACRO_PLACEMENT_TCL PDN_TCL MACRO_PLACE_HALO \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAPCELL_TCL FASTROUTE_TCL
place_settings = PLACE_PINS_ARGS POST_GLOBAL_PLACE_TCL GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN PLACE_DENSITY PLACE_DENSITY_LB_ADDON POST_DETAIL_PLACE_TCL \
  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT

$(STAMPS)/%.settings: flow/config.mk
	@mkdir -p $(@D)
	@grep -E '^(export +)?($(subst $() ,|,$(strip $($*_settings)))) *[?:]?=' flow/config.mk > $@.new || true
	@echo "DONT_USE_CELLS = $(DONT_USE_CELLS)" >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Stage inputs
# Each stage also depends on the content of its scripts and sources, not on their dates,
# so a fresh checkout over a kept build folder redoes only the stages whose inputs
# changed. The stamp is rewritten only when a checksum differs.
synth_inputs = $(RTL) flow/synth.tcl
netlist_inputs = $(SDC)
floorplan_inputs = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_insert.tcl flow/fastroute.tcl
place_inputs = flow/scan_insert.tcl flow/global_place_post.tcl
detail_inputs = flow/connect_supplies.tcl
cts_inputs = flow/cts.tcl flow/post_cts.tcl flow/delay_trim.tcl flow/scan_reorder.tcl $(SDC)
final_inputs = flow/final.tcl
drt_inputs = flow/pre_route.tcl flow/route.tcl
eco_inputs = flow/eco_extract.tcl flow/eco.tcl
eco2_slew_inputs = flow/eco2_common.tcl flow/eco2_extract.tcl flow/eco2_slew.tcl
eco2_vt_inputs = flow/eco2_common.tcl flow/eco2_extract.tcl flow/eco2_vt.tcl

.PHONY: FORCE
$(STAMPS)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha1sum $($*_inputs) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Synthesis
# The netlist does not depend on the SDC, which is read when the netlist becomes a database.
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.inputs $(STAMPS)/synth.settings
	$(ORFS) do-yosys-canonicalize do-yosys
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/netlist.inputs
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan, pins, macros, taps, power grid and the scan flop swap
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.inputs $(STAMPS)/floorplan.settings
	$(ORFS) do-floorplan

# Global placement and scan stitching
global_place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.inputs $(STAMPS)/place.settings
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Resizing and detailed placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/detail.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, routing, fill, final report and GDS
cts_settings = CELL_PAD_IN_SITES_DETAIL_PLACEMENT PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING PQ_SDC HOLD_SLACK_MARGIN CTS_ARGS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE
route_settings = SKIP_INCREMENTAL_REPAIR CELL_PAD_IN_SITES_DETAIL_PLACEMENT ENABLE_RESISTANCE_AWARE
drt_settings = PRE_DETAIL_ROUTE_TCL
final_settings = PRE_FINAL_REPORT_TCL GDS_ALLOW_EMPTY

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.inputs $(STAMPS)/cts.settings
	$(ORFS) do-4_1_cts do-4_cts

# Detailed routing runs alone on the machine (36.6 GB at the peak of the third release
# run's first pass), so it takes its own thread
# count.
ROUTE_CORES ?= 15
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.settings
	rm -f $(RESULTS)/5_2_route_partial.odb
	$(ORFS) do-5_1_grt

# Detailed routing runs in steps (flow/route.tcl). A stage that would pass
# ROUTE_BUDGET_MIN minutes stops after a step and writes 5_2_route_partial.odb, and the
# next make route goes on from it. A new global route discards that database.
ROUTE_BUDGET_MIN ?= 420
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/drt.settings $(STAMPS)/drt.inputs
	test ! -f $(LOGS)/5_2_route.log || mv $(LOGS)/5_2_route.log $(LOGS)/5_2_route.previous.log
	$(ORFS) NUM_CORES=$(ROUTE_CORES) ROUTE_BUDGET_MIN=$(ROUTE_BUDGET_MIN) run RUN_SCRIPT=flow/route.tcl RUN_LOG_NAME_STEM=5_2_route
	grep -q '^route: step' $(LOGS)/5_2_route.log
	test -f $@
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.inputs $(STAMPS)/final.settings
	$(ORFS) do-finish do-gds

# Timing ECO on the routed database, into a variant of its own
# The routed database, its SDC and the synthesised netlist are copied into the results of
# the _eco variant, flow/eco.tcl repairs and reroutes there, and the final stage follows.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/pondweed_qm/$(ECO_VARIANT)
eco: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.inputs
	mkdir -p $(ECO_RESULTS) $(WORK_HOME)/logs/asap7/pondweed_qm/$(ECO_VARIANT)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_eco_start.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(STAMPS)/final.inputs $(STAMPS)/final.settings
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds

# Second ECO round on the first round's routed result, into a variant of its own
# Two steps, each on an extraction of the database it starts from, made in a session of
# its own. flow/eco2_slew.tcl (make eco2-slew) splits wide nets over the slew limit by
# location and routes the touched nets again, at a fixed thread count so that the route
# repeats; its route takes about two and a half hours at ten threads. flow/eco2_vt.tcl
# then repairs setup by threshold-voltage swaps, which change no wire, on the database
# that ECO2_FROM names (the slew step's result), and writes the round's 5_route.odb; the
# final stage follows.
ECO2_VARIANT = $(FLOW_VARIANT)_eco2
ECO2_RESULTS = $(WORK_HOME)/results/asap7/pondweed_qm/$(ECO2_VARIANT)
ECO2_CORES ?= 10
ECO2_FROM ?= $(ECO2_RESULTS)/5_eco2_slew.odb
eco2: $(ECO2_RESULTS)/6_final.gds
eco2-slew: $(ECO2_RESULTS)/5_eco2_slew.odb
$(ECO2_RESULTS)/5_eco2_slew.odb: $(ECO_RESULTS)/5_route.odb $(STAMPS)/eco2_slew.inputs
	mkdir -p $(ECO2_RESULTS) $(WORK_HOME)/logs/asap7/pondweed_qm/$(ECO2_VARIANT)
	rm -f $(addprefix $(ECO2_RESULTS)/,5_eco2_start.spef 5_eco2_slew.odb)
	cp $(ECO_RESULTS)/5_route.odb $(ECO2_RESULTS)/5_eco_start.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_eco_start.sdc
	ECO2_DB=5_eco_start ECO2_SPEF=5_eco2_start $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=flow/eco2_extract.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract
	test -s $(ECO2_RESULTS)/5_eco2_start.spef
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(ECO2_CORES) run RUN_SCRIPT=flow/eco2_slew.tcl RUN_LOG_NAME_STEM=5_5_eco2_slew
	test -f $@
$(ECO2_RESULTS)/5_route.odb: $(ECO2_FROM) $(STAMPS)/eco2_vt.inputs
	mkdir -p $(ECO2_RESULTS) $(WORK_HOME)/logs/asap7/pondweed_qm/$(ECO2_VARIANT)
	rm -f $(addprefix $(ECO2_RESULTS)/,5_eco2_vt_start.spef 5_route.odb)
	cp $(ECO2_FROM) $(ECO2_RESULTS)/5_eco2_vt_start.odb
	cp $(basename $(ECO2_FROM)).sdc $(ECO2_RESULTS)/5_eco2_vt_start.sdc
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO2_RESULTS)/1_2_yosys.v
	ECO2_DB=5_eco2_vt_start ECO2_SPEF=5_eco2_vt_start $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=flow/eco2_extract.tcl RUN_LOG_NAME_STEM=5_6_eco2_extract
	test -s $(ECO2_RESULTS)/5_eco2_vt_start.spef
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=flow/eco2_vt.tcl RUN_LOG_NAME_STEM=5_6_eco2_vt
	test -f $@
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb $(STAMPS)/final.inputs $(STAMPS)/final.settings
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-finish do-gds

# Sign-off
# The whole sign-off run on the routed design in both modes, with the project's own checks
# on the same results beside it. The clock-slew check reads sign-off's parasitics, so it
# follows the run. Every part always runs, and the target fails if any one failed.
# The design that is signed off and handed over is the second ECO round's result: routing,
# the first ECO round, then the slew and setup steps of the second.
# The run writes its figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_CHECKS = $(filter-out check-clock-slew,$(OWN_CHECKS))
signoff: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/pondweed_qm.toml -D variant=$(ECO2_VARIANT) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_JOBS) --record \
	  > $(SIGNOFF_OUT)/full.log 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(SIGNOFF_CHECKS)" CHECK_RESULTS=$(ECO2_RESULTS) \
	  CHECK_ODB=$(ECO2_RESULTS)/6_final.odb CHECK_POWER_NETLIST=$(ECO2_RESULTS)/6_final.v \
	  CHECK_POWER_SPEF=$(ECO2_RESULTS)/6_final.spef || status=1; \
	wait $$signoff_job || status=1; \
	tail -n 40 $(SIGNOFF_OUT)/full.log; \
	$(MAKE) --no-print-directory check-clock-slew CHECK_CLOCK_ODB=$(ECO2_RESULTS)/6_final.odb \
	  CHECK_SPEF_DIR=$(SIGNOFF_OUT)/full/parasitics || status=1; \
	$(MAKE) --no-print-directory handoff handoff-check FINAL_RESULTS=$(ECO2_RESULTS) HANDOFF=build/handoff/$(ECO2_VARIANT) || status=1; \
	exit $$status

# Hand-off views
# Into build/handoff/VARIANT: GDS, the netlist with and without supply pins, the abstract
# LEF, the SDC of each mode and a Liberty model and SPEF for each corner, and the three
# power reports. The SPEF is sign-off's extraction and the power reports come from
# check-power-ratio on the final netlist and SPEF, so both must have run.
# The SDC is written at each corner, because the register nearest the mean clock
# arrival, from which the port budgets count, differs between corners. Each model is
# written in a session of its own with only its corner loaded, because with both
# corners loaded the fast model took the slow corner's clock-to-output.
FINAL_RESULTS ?= $(RESULTS)
HANDOFF ?= build/handoff/$(FLOW_VARIANT)
HANDOFF_SPEF ?= $(SIGNOFF_OUT)/full/parasitics
HANDOFF_POWER ?= build/checks/power_ratio
HANDOFF_CORNERS = SS TT FF
ORFS_PRINT = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk
corner_libs = $$($(ORFS_PRINT) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: *//' | tr '\n' ' ')
liberty_SS = $(call corner_libs,WC)
liberty_TT = $(call corner_libs,TC)
liberty_FF = $(call corner_libs,BC)

.PHONY: handoff-check
handoff: $(FINAL_RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/check $(HANDOFF)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_SPEF)/$$corner.spef || { echo "handoff: no $$corner SPEF in $(HANDOFF_SPEF), run make signoff first"; exit 1; }; \
	done
	grep -q '^POWER_RATIO' $(HANDOFF_POWER)/power.log || { echo "handoff: no power reports in $(HANDOFF_POWER), run make check-power-ratio first"; exit 1; }

	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/pondweed_qm.gds
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF)/pondweed_qm.v
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF)/$$corner.spef $(HANDOFF)/pondweed_qm_$$corner.spef; done

	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in SS) libs="$(liberty_SS)";; TT) libs="$(liberty_TT)";; FF) libs="$(liberty_FF)";; esac; \
	  for mode in func shift; do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_ODB=$(FINAL_RESULTS)/6_final.odb \
	      HANDOFF_SPEF=$(HANDOFF_SPEF)/$$corner.spef HANDOFF_DIR=$(HANDOFF) \
	      openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$${mode}_$$corner.log 2>&1 \
	      || { echo "handoff: $$mode SDC at $$corner failed, see $(HANDOFF)/logs/sdc_$${mode}_$$corner.log"; exit 1; }; \
	  done; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in SS) libs="$(liberty_SS)";; TT) libs="$(liberty_TT)";; FF) libs="$(liberty_FF)";; esac; \
	  HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_ODB=$(FINAL_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_SPEF)/$$corner.spef \
	    HANDOFF_DIR=$(HANDOFF) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/handoff_model.tcl \
	    > $(HANDOFF)/logs/model_$$corner.log 2>&1 || { echo "handoff: $$corner model failed, see $(HANDOFF)/logs/model_$$corner.log"; exit 1; }; \
	done

	for run in workload partial idle; do \
	  { grep "^$$run " $(HANDOFF_POWER)/power.log; grep '^POWER_RATIO' $(HANDOFF_POWER)/power.log; } > $(HANDOFF)/power_$$run.rpt; \
	  test $$(wc -l < $(HANDOFF)/power_$$run.rpt) -eq 2 || { echo "handoff: no $$run line in $(HANDOFF_POWER)/power.log"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-check

# Read-back of the hand-off views
# LEF and GDS in KLayout against the database's outline and pins, each corner's timing
# model in sta against the netlist with its SPEF, and the netlist with SPEF and the
# written functional SDC against sign-off's setup and hold slack.
handoff-check:
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in SS) libs="$(liberty_SS)";; TT) libs="$(liberty_TT)";; FF) libs="$(liberty_FF)";; esac; \
	  for view in netlist model constraints; do \
	    CHECK_VIEW=$$view CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_NETLIST=$(HANDOFF)/pondweed_qm.v \
	      CHECK_SPEF=$(HANDOFF)/pondweed_qm_$$corner.spef CHECK_MODEL=$(HANDOFF)/pondweed_qm_$$corner.lib \
	      CHECK_WRAPPER=$(HANDOFF)/check/model_top.v CHECK_SDC=$(HANDOFF)/pondweed_qm_func_$$corner.sdc \
	      CHECK_OUT=$(HANDOFF)/check/arcs_$${corner}_$$view.tsv \
	      sta -no_init -threads $(NUM_CORES) -exit scripts/handoff_check.tcl > $(HANDOFF)/logs/check_$${corner}_$$view.log 2>&1 \
	      || { echo "handoff-check: sta failed on the $$view at $$corner, see $(HANDOFF)/logs/check_$${corner}_$$view.log"; status=1; }; \
	  done; \
	done; \
	$$PYTHON_EXE scripts/handoff_check.py $(HANDOFF) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(SIGNOFF_OUT)/full/report.json \
	  > $(HANDOFF)/check/readback.txt || status=1; \
	cat $(HANDOFF)/check/readback.txt; \
	exit $$status

# Checks in CI
# The flow through placement in a variant of its own, without the metrics reports of
# each stage, then the design checks on its database (both modes side by side) and the
# early sign-off run on it.
ci-flow:
	$(MAKE) ci-checks early FLOW_VARIANT=ci SKIP_REPORT_METRICS=1

ci-checks: $(RESULTS)/3_place.odb
	CI_MODE=shift CI_ODB=$< openroad -no_init -no_splash -exit flow/ci_checks.tcl > $(LOGS)/ci_checks_shift.log 2>&1 & \
	shift_job=$$!; \
	CI_MODE=func CI_ODB=$< openroad -no_init -no_splash -exit flow/ci_checks.tcl; func_status=$$?; \
	wait $$shift_job; shift_status=$$?; \
	grep "CI CHECK" $(LOGS)/ci_checks_shift.log; \
	test $$func_status -eq 0 -a $$shift_status -eq 0

early: $(RESULTS)/3_place.odb
	signoff run signoff/pondweed_qm.toml -D variant=$(FLOW_VARIANT) --early $< --out $(SIGNOFF_OUT)/early

# Floorplan rules (outline, utilisation, keep-outs, pin sides, macro orientation, chains,
# routing layers) on the placed database, read against this flow's own settings
check-floorplan: $(RESULTS)/3_place.odb
	ODB=$< FLOW_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

# Models, testbench and unit tests
model:
	$(MAKE) -C model

bench:
	signoff run signoff/pondweed_qm.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 8

unit:
	bash tests/unit/run.sh

# Project checks that sign-off does not make
-include scripts/checks.mk
