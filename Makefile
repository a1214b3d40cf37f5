# Subotica-WDB

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

PYTHON ?= python3
comma := ,

# ---------------------------------------------------------------------------
# Physical flow (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------

NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wdb/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/wdb/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/wdb/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# RTL from the design description; RTL_FILES on the command line replaces it
RTL_FILES ?= $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/wdb.json"))["files"]))' 2>/dev/null))

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) WDB_VERILOG_FILES="$(RTL_FILES)"
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

CONSTRAINTS = flow/wdb_flow.sdc $(wildcard constraints/*.sdc)
MODE_SDC = constraints/wdb_func.sdc constraints/wdb_shift.sdc
GRT_SCRIPTS = flow/pre_global_route.tcl flow/global_route.tcl flow/layer_rc.tcl flow/sram_diodes.tcl
SRAM_MASTERS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SLOW_LIBERTY = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(master)_slow_1p08V_125C.lib)
FAST_LIBERTY = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(master)_fast_1p32V_m55C.lib)
FLOORPLAN_SCRIPTS = flow/outline.tcl flow/floorplan_plan.tcl flow/floorplan.tcl flow/tracks.tcl flow/routing_layers.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/sram_ties.tcl flow/rows.tcl flow/grid.tcl

# A stage's input list is rewritten only when the content of its inputs changes, so
# make's date test on it rebuilds the stage after a real change and never after a touch. Each make
# writes its own temporary list, because the revisions' checks run side by side.
# The second argument names the section of flow/config.mk after the last one that the stage
# reads, or is empty for all of it.
define content_stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(1) | sed 's| .*/| |'; $(if $(2),sed '/^# $(2)/$(comma)$$d',cat) flow/config.mk; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# Clock report of a stage's database at both corners in each mode: $(1) database, $(2) SPEF or
# empty for placement estimates, $(3) report name
define clock_report
	for mode in $(MODE_SDC); do for corner in slow fast; do \
	  libs="$(SLOW_LIBERTY)"; test $$corner = slow || libs="$(FAST_LIBERTY)"; \
	  WDB_ROOT=$(CURDIR) REPORT_ODB=$(FLOW_RESULTS)/$(1) REPORT_SPEF=$(if $(2),$(FLOW_RESULTS)/$(2)) \
	    REPORT_SDC=$$mode REPORT_CORNER=$$corner REPORT_LIBERTY="$$libs" \
	    $(OPENROAD) scripts/clock_report.tcl > $(FLOW_REPORTS)/$(3)_clock_$$(basename $$mode .sdc)_$$corner.rpt \
	    || { cat $(FLOW_REPORTS)/$(3)_clock_$$(basename $$mode .sdc)_$$corner.rpt; exit 1; }; \
	done; done
	grep -h '^CLOCK' $(FLOW_REPORTS)/$(3)_clock_*.rpt
endef

.PHONY: synth floorplan place cts grt route eco finish check_floorplan check_floorplan_fails place_image route_image flow_clean

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
finish: $(FLOW_STAMPS)/finish.done

$(FLOW_STAMPS)/synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "No RTL: designs/wdb.json is missing, or give RTL_FILES"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(CONSTRAINTS),Floorplan)

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.inputs: FORCE | $(FLOW_STAMPS)/synth.done
	$(call content_stamp,$(FLOW_RESULTS)/1_2_yosys.v $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS),Placement)

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.inputs: FORCE | $(FLOW_STAMPS)/floorplan.done
	$(call content_stamp,$(FLOW_RESULTS)/2_floorplan.odb $(CONSTRAINTS) flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl \
	  flow/report_place.tcl,Clock tree)

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.inputs
	$(ORFS) do-place
	cat $(FLOW_REPORTS)/3_place_summary.rpt
	touch $@

$(FLOW_STAMPS)/cts.inputs: FORCE | $(FLOW_STAMPS)/place.done
	$(call content_stamp,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(CONSTRAINTS) \
	  flow/clock_tree.tcl flow/post_cts.tcl flow/layer_rc.tcl,Global route)

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.inputs
	$(ORFS) do-cts
	$(call clock_report,4_cts.odb,,4_cts)
	touch $@

$(FLOW_STAMPS)/grt.inputs: FORCE | $(FLOW_STAMPS)/cts.done
	$(call content_stamp,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(GRT_SCRIPTS),Detailed route)

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.inputs
	$(ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.inputs: FORCE | $(FLOW_STAMPS)/grt.done
	$(call content_stamp,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc,Finish)

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.inputs
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_pre_eco.odb
	touch $@

# Repair on the routed layout (flow/route_eco.tcl), in three rounds of extraction in one session and
# repair and incremental routing in a second, then fill
$(FLOW_STAMPS)/eco.inputs: FORCE | $(FLOW_STAMPS)/route.done
	$(call content_stamp,$(FLOW_RESULTS)/5_2_route_pre_eco.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/route_eco.tcl flow/sram_diodes.tcl,Finish)

ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl

# eco_round: $(1) round, $(2) input database, $(3) output database
define eco_round
	ECO_STEP=extract ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(ECO_RUN) RUN_LOG_NAME_STEM=5_2_route_eco$(1)_extract
	ECO_STEP=repair ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(ECO_RUN) RUN_LOG_NAME_STEM=5_2_route_eco$(1)
	grep -q 'write_db .*/$(3)' $(FLOW_LOGS)/5_2_route_eco$(1).log
endef

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.inputs
	$(call eco_round,1,5_2_route_pre_eco.odb,5_2_route_eco1.odb)
	$(call eco_round,2,5_2_route_eco1.odb,5_2_route_eco2.odb)
	$(call eco_round,3,5_2_route_eco2.odb,5_2_route.odb)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_STAMPS)/finish.inputs: FORCE | $(FLOW_STAMPS)/eco.done
	$(call content_stamp,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc flow/final_report.tcl,)

$(FLOW_STAMPS)/finish.done: $(FLOW_STAMPS)/finish.inputs
	$(ORFS) do-finish do-gds
	$(call clock_report,6_final.odb,6_final.spef,6_final)
	touch $@

# Floorplan check on the placed database, and its demonstration on a plan with a wrong orientation
CHECK_FLOORPLAN = CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

check_floorplan: place
	CHECK_PLAN=flow/floorplan_plan.tcl $(CHECK_FLOORPLAN) | tee $(FLOW_REPORTS)/check_floorplan.rpt

check_floorplan_fails: place
	sed -e 's/^\(  bank_0 .*\)MX$$/\1R0/' -e 's/^set utilization_target 52.0$$/set utilization_target 40.0/' \
	  -e 's/^set spare_share {2.0 3.0}$$/set spare_share {0.5 1.0}/' -e 's/^set spare_reach 300.0$$/set spare_reach 50.0/' \
	  flow/floorplan_plan.tcl > $(FLOW_STAMPS)/wrong_plan.tcl
	! CHECK_PLAN=$(FLOW_STAMPS)/wrong_plan.tcl $(CHECK_FLOORPLAN) > $(FLOW_REPORTS)/check_floorplan_fails.rpt
	grep 'FAIL macro_orientation: bank_0 is MX, planned R0' $(FLOW_REPORTS)/check_floorplan_fails.rpt
	grep 'FAIL utilization: ' $(FLOW_REPORTS)/check_floorplan_fails.rpt
	grep 'FAIL spare_share: .*(plan 0.5% to 1.0%)' $(FLOW_REPORTS)/check_floorplan_fails.rpt
	grep 'FAIL spare_reach: .*(at most 50)' $(FLOW_REPORTS)/check_floorplan_fails.rpt
	grep 'FLOORPLAN CHECK FAILED' $(FLOW_REPORTS)/check_floorplan_fails.rpt

# Placement check for CI: the constraints of every mode, macro legality and supply connections,
# and its demonstration on a database with known faults and a constraint that names nothing
CHECK_PLACE = WDB_ROOT=$(CURDIR) CHECK_LIBERTY="$(SLOW_LIBERTY)" $(OPENROAD) scripts/check_place.tcl
BAD_PLACE = $(FLOW_STAMPS)/bad_place

.PHONY: check_place check_place_fails ci-place

check_place: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC="$(MODE_SDC) flow/wdb_flow.sdc" $(CHECK_PLACE) \
	  | tee $(FLOW_REPORTS)/check_place.rpt

check_place_fails: place
	mkdir -p $(BAD_PLACE)
	GOOD_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(BAD_PLACE)/3_place.odb $(OPENROAD) scripts/make_bad_place.tcl
	{ echo "source $(CURDIR)/constraints/wdb_func.sdc"; echo "set_false_path -to [get_pins u_no_such_register/D]"; } \
	  > $(BAD_PLACE)/wdb_func.sdc
	! CHECK_ODB=$(BAD_PLACE)/3_place.odb CHECK_SDC=$(BAD_PLACE)/wdb_func.sdc $(CHECK_PLACE) > $(FLOW_REPORTS)/check_place_fails.rpt
	grep 'FAIL macro_overlap: u_density_accumulator.u_bank_0.u_macro and u_density_accumulator.u_bank_3.u_macro overlap' \
	  $(FLOW_REPORTS)/check_place_fails.rpt
	grep 'FAIL supply_pins: 1 supply pins' $(FLOW_REPORTS)/check_place_fails.rpt
	grep 'FAIL sdc_names: wdb_func.sdc: [1-9]' $(FLOW_REPORTS)/check_place_fails.rpt
	grep 'FAIL constrained: wdb_func.sdc: 1 unconstrained' $(FLOW_REPORTS)/check_place_fails.rpt
	! CHECK_ODB=$(BAD_PLACE)/3_place.odb CHECK_PLAN=flow/floorplan_plan.tcl CHECK_CONFIG=flow/config.mk $(OPENROAD) \
	  scripts/check_floorplan.tcl > $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL scan_chain: chain [0-6] on core_clk: .* to no port' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL scan_coverage' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL forbidden_layers: 1 shapes on TopMetal2' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'spare_cluster01 lacks {{nor2 sg13g2_nor2_1}} and has {}' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL spare_count: ' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'spare_cluster03_inv0 lies in the routing channel' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'spare_cluster04_inv0 lies within 5.0 um of u_extrema_tracker' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL spare_keepout: [1-9][0-9]* spares within 5.0 um of an SRAM, [1-9][0-9]* in one of' \
	  $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL spare_dont_touch: 1 of [0-9]* gates, diodes and ties .* 1 of [0-9]* flops with it' \
	  $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL spare_ties: 1 gate inputs off' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'spare_cluster05_flop0/CLK comes from sg13g2_slgcp_1' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL spare_clock: 1 of' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL spare_scan_enable: 1 of' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL spare_reset: 1 of' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL spare_data: 1 of' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'spare_cluster00_reg_flop1 is on chains {}' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt
	grep 'FAIL spare_scan: ' $(FLOW_REPORTS)/check_floorplan_bad_place.rpt

ci-place: check_place check_floorplan

# Scan shift simulation of the final netlist, and its demonstration on a copy with one scan input cut
SCAN_SIM = NUM_CORES=$(NUM_CORES) scripts/scan_shift_sim

.PHONY: scan_shift_sim scan_shift_sim_fails

scan_shift_sim: finish
	$(SCAN_SIM) $(FLOW_RESULTS)/6_final.v $(FLOW_WORK)/scan_shift_sim/$(FLOW_VARIANT)

scan_shift_sim_fails: finish
	mkdir -p $(FLOW_WORK)/scan_shift_sim
	awk '/\.SCD\(/ && ++seen == 1000 { sub(/\.SCD\([^)]*\)/, ".SCD()") } { print }' $(FLOW_RESULTS)/6_final.v \
	  > $(FLOW_WORK)/scan_shift_sim/$(FLOW_VARIANT)_cut.v
	! $(SCAN_SIM) $(FLOW_WORK)/scan_shift_sim/$(FLOW_VARIANT)_cut.v $(FLOW_WORK)/scan_shift_sim/$(FLOW_VARIANT)_cut \
	  > $(FLOW_WORK)/scan_shift_sim/$(FLOW_VARIANT)_cut.log
	grep '^FAIL chain' $(FLOW_WORK)/scan_shift_sim/$(FLOW_VARIANT)_cut.log

SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
IMAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(addprefix $(SRAM_LEF_DIR)/,$(addsuffix .lef,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist))

place_image: place
	mkdir -p $(FLOW_WORK)/images
	$(OPENROAD) <(echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_RESULTS)/3_place.def")
	klayout -zz -r flow/place_image.py -rd width=1600 -rd def_file=$(FLOW_RESULTS)/3_place.def \
	  -rd image=$(FLOW_WORK)/images/$(FLOW_VARIANT)_place.png -rd lefs="$(IMAGE_LEFS)"

route_image: finish
	mkdir -p $(FLOW_WORK)/images
	klayout -zz -r flow/layout_image.py -rd width=1600 -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd image=$(FLOW_WORK)/images/$(FLOW_VARIANT)_route.png

# Strict antenna check of a level's GDS, with the SRAMs' own wire and gates (scripts/antenna_strict.py),
# and its demonstration on a probe layout of one SRAM (scripts/antenna_probe.py): of its three wires,
# only the long one without a diode may be marked
ANTENNA_THREADS ?= 4
ANTENNA_STRICT = python3 scripts/antenna_strict.py --threads $(ANTENNA_THREADS)
.PHONY: antenna-strict antenna-strict-fails

antenna-strict: finish
	$(ANTENNA_STRICT) $(FLOW_RESULTS)/6_final.gds wdb $(FLOW_REPORTS)/antenna_strict

antenna-strict-fails:
	rm -rf build/antenna_probe
	mkdir -p build/antenna_probe
	klayout -b -r scripts/antenna_probe.py -rd out=build/antenna_probe/probe.gds
	! $(ANTENNA_STRICT) build/antenna_probe/probe.gds antenna_probe build/antenna_probe > build/antenna_probe/check.log
	grep -c '^GATE at .*: Ant.b_Metal2 ratio 450.3 against 200;' build/antenna_probe/check.log | grep -qx 2
	grep 'FAIL antenna_strict: 2 gates over the limit' build/antenna_probe/check.log

flow_clean:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/wdb/$(FLOW_VARIANT) $(FLOW_STAMPS)

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

.PHONY: capture-loop capture-loop-fails clock-report-fails ci model-test bench trace-compare trace-compare-fails four-state four-state-final four-state-fails signoff-function signoff-early

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	tb/run_bench.sh build
	tb/run_bench.sh run

# Port trace of the current RTL against the trial RTL, cycle for cycle. Every comparison keeps its
# benches and traces in one cache under the digest of their inputs, so a side that another comparison
# has built and run is read back, not built again.
TRACE_CACHE = $(CURDIR)/build/trace/cache

trace-compare:
	$(PYTHON) scripts/trace_compare.py --cache $(TRACE_CACHE)

# The same comparison on a copy whose readout issues reads against five places, not six:
# the trace must differ.
trace-compare-fails:
	rm -rf build/trace/slower_readout && mkdir -p build/trace/slower_readout
	cp -r rtl designs build/trace/slower_readout/
	sed -i 's/localparam int CREDITS = 6;/localparam int CREDITS = 5;/' build/trace/slower_readout/rtl/wdb_readout.sv
	! $(PYTHON) scripts/trace_compare.py --cache $(TRACE_CACHE) build/trace/slower_readout > build/trace/slower_readout.log
	grep 'TRACE FAIL: port traces differ' build/trace/slower_readout.log

# Four-state simulation of the synthesized netlist, and of a copy whose flops have lost their resets
four-state: synth
	scripts/four_state_reset.sh $(FLOW_RESULTS)/1_2_yosys.v build/four_state

# The same on the final netlist, clock tree, repair buffers and scan included
four-state-final: finish
	scripts/four_state_reset.sh $(FLOW_RESULTS)/6_final.v build/four_state_final

four-state-fails: synth
	mkdir -p build/four_state_bad
	sed "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/g" $(FLOW_RESULTS)/1_2_yosys.v > build/four_state_bad/no_reset.v
	! scripts/four_state_reset.sh build/four_state_bad/no_reset.v build/four_state_bad
	grep -q '^FOUR-STATE FAIL$$' build/four_state_bad/run.log

# Capture loop against the plan's 4.75 ns, on sign-off's layout and extracted parasitics
SIGNOFF_OUT ?= build/signoff_full
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,256x32 256x64 512x64 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(master)_c2_bm_bist_slow_1p08V_125C.lib)

CAPTURE_LOOP = LOOP_ODB=$(SIGNOFF_OUT)/layout/final.odb LOOP_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
  LOOP_SDC=constraints/wdb_func.sdc LOOP_LIBS="$(SLOW_LIBS)" $(OPENROAD) scripts/capture_loop.tcl

capture-loop:
	$(CAPTURE_LOOP) | tee build/capture_loop.rpt

# The same measurement against a budget of 3 ns, which the loop cannot meet
capture-loop-fails:
	! LOOP_BUDGET_NS=3.0 $(CAPTURE_LOOP) > build/capture_loop_fails.rpt
	grep '^LOOP FAIL$$' build/capture_loop_fails.rpt

# Clock report of the tree's database under a clock-path slew limit of 50 ps, which no tree meets
clock-report-fails: cts
	{ echo "source $(CURDIR)/constraints/wdb_func.sdc"; echo "set_max_transition 0.05 -clock_path [all_clocks]"; } \
	  > $(FLOW_STAMPS)/tight_clock_slew.sdc
	! WDB_ROOT=$(CURDIR) REPORT_ODB=$(FLOW_RESULTS)/4_cts.odb REPORT_SDC=$(FLOW_STAMPS)/tight_clock_slew.sdc \
	  REPORT_CORNER=slow REPORT_LIBERTY="$(SLOW_LIBERTY)" $(OPENROAD) scripts/clock_report.tcl > $(FLOW_REPORTS)/clock_report_fails.rpt
	grep 'FAIL clock_slew: core_clk' $(FLOW_REPORTS)/clock_report_fails.rpt
	grep 'CLOCK REPORT FAILED' $(FLOW_REPORTS)/clock_report_fails.rpt

signoff-function:
	signoff run signoff/wdb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_function

signoff-early: ci-place
	signoff run signoff/wdb.toml --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff_early

# The README's test command. The layout checks run in a make of their own, whose chain through
# placement is the longest and must never wait for a job slot, and the function checks and trace
# comparisons run beside it.
CI_JOBS ?= 5

.PHONY: ci-checks ci-layout
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-checks

ci-checks: ci-layout eco-signoff-function meco-signoff-function signoff-function eco-signoff-early \
  meco-signoff-early trace-compare trace-compare-fails eco-trace-compare eco-trace-compare-fails meco-trace-compare meco-trace-compare-fails \
  model-test antenna-strict-fails

ci-layout:
	$(MAKE) --no-print-directory -j4 signoff-early ci-place check_floorplan check_floorplan_fails check_place_fails \
	  four-state four-state-fails

# ---------------------------------------------------------------------------
# Sign-off of the base revision: every stage to GDS, the command, and the project's own checks
# ---------------------------------------------------------------------------

.PHONY: signoff check_floorplan_routed

# The two revisions start from the base's final database and run side by side with its own checks.
.PHONY: signoff-base-checks
signoff: finish
	signoff run signoff/wdb.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)
	$(MAKE) -j3 signoff-base-checks signoff-eco signoff-meco
	$(MAKE) views-wdb_eco views-wdb_meco pin-order-check

signoff-base-checks:
	$(MAKE) -j1 scan_shift_sim scan_shift_sim_fails four-state four-state-final four-state-fails capture-loop capture-loop-fails \
	  clock-report-fails check_floorplan_routed views-wdb check_lef_fails lef-frame-fails check_model_fails pin-order-check-fails \
	  antenna-strict antenna-strict-fails

# Floorplan check on the routed base layout: utilization is given, not judged
check_floorplan_routed: finish
	CHECK_ROUTED=1 CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_PLAN=flow/floorplan_plan.tcl CHECK_CONFIG=flow/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(FLOW_REPORTS)/check_floorplan_routed.rpt

# Hand-off views of both revisions and the pin order
include flow/views.mk
include eco/eco.mk
include meco/meco.mk
include flow/eco.mk
include flow/meco.mk
