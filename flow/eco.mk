# ---------------------------------------------------------------------------
# ECO revision: the patched RTL resynthesized, and its cones patched into the signed-off base layout
# ---------------------------------------------------------------------------

# The base layout that the ECO starts from, and the ECO's own results
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wdb/base
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wdb/eco
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/wdb/eco
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/wdb/eco
ECO_STAMPS = $(FLOW_WORK)/stamps/eco
ECO_RTL_FILES = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/wdb_eco.json"))["files"]))' 2>/dev/null))
ECO_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) \
  WDB_VERILOG_FILES="$(ECO_RTL_FILES)" WDB_ROOT=$(CURDIR)

.PHONY: eco-synth eco-patch eco-apply eco-route eco-finish

eco-patch: $(ECO_STAMPS)/patch.done
eco-apply: $(ECO_STAMPS)/apply.done
eco-route: $(ECO_STAMPS)/route.done
eco-finish: $(ECO_STAMPS)/finish.done

# Synthesis of the patched RTL, with the base's settings; its netlist is sign-off's files.synth
eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_VARIANT=eco RTL_FILES="$(ECO_RTL_FILES)"

# Constraints of the ECO revision on its synthesized netlist, for CI
.PHONY: eco-signoff-early
eco-signoff-early: eco-synth
	signoff run signoff/wdb_eco.toml --early $(ECO_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff_eco_early

# Functional patch: the cones of every register, SRAM pin or output whose function changed
$(ECO_STAMPS)/patch.inputs: FORCE | eco-synth finish
	$(call content_stamp,$(BASE_RESULTS)/6_final.v $(BASE_RESULTS)/6_final.def $(ECO_RESULTS)/1_2_yosys.v \
	  flow/eco/cone_patch.py,Floorplan)

$(ECO_STAMPS)/patch.done: $(ECO_STAMPS)/patch.inputs
	$(PYTHON) flow/eco/cone_patch.py --base $(BASE_RESULTS)/6_final.v --def $(BASE_RESULTS)/6_final.def \
	  --new $(ECO_RESULTS)/1_2_yosys.v --liberty $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out $(ECO_RESULTS)/eco_patch.tcl --remap $(ECO_RESULTS)/patch_mapping | tee $(ECO_REPORTS)/eco_patch.rpt
	touch $@

# The patch's self-check on a patch without its first rewired input
.PHONY: eco-patch-fails
eco-patch-fails: $(ECO_STAMPS)/patch.done
	! $(PYTHON) flow/eco/cone_patch.py --base $(BASE_RESULTS)/6_final.v --def $(BASE_RESULTS)/6_final.def \
	  --new $(ECO_RESULTS)/1_2_yosys.v --liberty $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out $(ECO_STAMPS)/eco_patch_dropped.tcl --remap $(ECO_STAMPS)/patch_mapping_dropped --drop-rewire \
	  > $(ECO_REPORTS)/eco_patch_fails.rpt
	grep 'ECO PATCH FAIL: patch self-check: 1 compared inputs still differ' $(ECO_REPORTS)/eco_patch_fails.rpt

# The patch on the base's final database: new cells placed, clock leaves and scan chains joined
$(ECO_STAMPS)/apply.inputs: FORCE | $(ECO_STAMPS)/patch.done
	$(call content_stamp,$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.spef $(ECO_RESULTS)/eco_patch.tcl \
	  $(CONSTRAINTS) flow/eco/wdb_eco_flow.sdc flow/eco/write_sdc.tcl flow/eco/apply_patch.tcl,Floorplan)

$(ECO_STAMPS)/apply.done: $(ECO_STAMPS)/apply.inputs
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_base.odb
	cp $(BASE_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final_base.spef
	ECO_BASE=6_final_base.odb $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/write_sdc.tcl RUN_LOG_NAME_STEM=5_1_eco_sdc
	ECO_BASE=6_final_base.odb ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl ECO_OUTPUT=5_2_route_patched.odb \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply_patch.tcl RUN_LOG_NAME_STEM=5_2_route_patch
	grep -q 'write_db .*/5_2_route_patched.odb' $(ECO_LOGS)/5_2_route_patch.log
	touch $@

# Repair and incremental routing in two rounds of flow/route_eco.tcl: the first routes the new nets,
# the second repairs what their extracted wires show. The setup margin is 0.45 ns here, against the
# base's 0.2 ns, because the new capture-loop paths run long wires: on E7 the worst of them read
# +0.292 ns on this nominal extraction and -0.015 ns at sign-off's maximum RC.
ECO_LAYOUT_RUN = ECO_SETUP_MARGIN=0.45 $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl

define eco_layout_round
	ECO_STEP=extract ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(ECO_LAYOUT_RUN) RUN_LOG_NAME_STEM=5_2_route_eco$(1)_extract
	ECO_STEP=repair ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(ECO_LAYOUT_RUN) RUN_LOG_NAME_STEM=5_2_route_eco$(1)
	grep -q 'write_db .*/$(3)' $(ECO_LOGS)/5_2_route_eco$(1).log
endef

$(ECO_STAMPS)/route.inputs: FORCE | $(ECO_STAMPS)/apply.done
	$(call content_stamp,$(ECO_RESULTS)/5_2_route_patched.odb flow/route_eco.tcl flow/sram_diodes.tcl flow/eco.mk,Finish)

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.inputs
	$(call eco_layout_round,1,5_2_route_patched.odb,5_2_route_eco1.odb)
	$(call eco_layout_round,2,5_2_route_eco1.odb,5_2_route.odb)
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(ECO_STAMPS)/finish.inputs: FORCE | $(ECO_STAMPS)/route.done
	$(call content_stamp,$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc flow/final_report.tcl,)

$(ECO_STAMPS)/finish.done: $(ECO_STAMPS)/finish.inputs
	$(ECO_ORFS) do-finish do-gds
	$(MAKE) --no-print-directory variant-clock-report FLOW_VARIANT=eco
	touch $@

# Clock report of a variant's final layout
.PHONY: variant-clock-report
variant-clock-report:
	$(call clock_report,6_final.odb,6_final.spef,6_final)

# ---------------------------------------------------------------------------
# Sign-off of the ECO revision, and the project's own checks on its layout
# ---------------------------------------------------------------------------

ECO_SIGNOFF_OUT ?= build/signoff_eco
# The ECO revision's capture loop is timed against the clock: the period less the setup
# uncertainty and the registers' setup (see doc/plan.rst, ECO revision)
ECO_LOOP_BUDGET_NS = 8.1
ECO_CAPTURE_LOOP = LOOP_ODB=$(ECO_SIGNOFF_OUT)/layout/final.odb LOOP_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
  LOOP_SDC=constraints/wdb_func.sdc LOOP_LIBS="$(SLOW_LIBS)" LOOP_BUDGET_NS=$(ECO_LOOP_BUDGET_NS) $(OPENROAD) scripts/capture_loop.tcl
ECO_GRID_CHECK = GRID_START=$(BASE_RESULTS)/6_final.odb GRID_FINAL=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/check_grid_frozen.tcl
ECO_SPARE_CHECK = SPARE_START=$(BASE_RESULTS)/6_final.odb SPARE_LATER=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/check_spares.tcl

.PHONY: signoff-eco eco-checks eco-scan-shift-sim eco-four-state eco-capture-loop eco-check-floorplan eco-grid eco-grid-fails \
  eco-spares eco-spares-fails

signoff-eco: eco-finish
	signoff run signoff/wdb_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)
	$(MAKE) -j1 --no-print-directory eco-checks

eco-checks: eco-patch-fails eco-scan-shift-sim eco-four-state eco-capture-loop eco-check-floorplan eco-grid eco-grid-fails \
  eco-spares eco-spares-fails eco-antenna-strict

# Strict antenna check of the ECO revision's GDS (scripts/antenna_strict.py)
.PHONY: eco-antenna-strict
eco-antenna-strict: eco-finish
	$(ANTENNA_STRICT) $(ECO_RESULTS)/6_final.gds wdb $(ECO_REPORTS)/antenna_strict

eco-scan-shift-sim: eco-finish
	$(SCAN_SIM) $(ECO_RESULTS)/6_final.v $(FLOW_WORK)/scan_shift_sim/eco

eco-four-state: eco-finish
	scripts/four_state_reset.sh $(ECO_RESULTS)/6_final.v build/four_state_eco

eco-capture-loop:
	$(ECO_CAPTURE_LOOP) | tee build/capture_loop_eco.rpt

# Floorplan, pins, macros, chains, routing layers and no TopMetal2, on the routed ECO layout
eco-check-floorplan: eco-finish
	CHECK_ROUTED=1 CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_PLAN=flow/floorplan_plan.tcl CHECK_CONFIG=flow/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(ECO_REPORTS)/check_floorplan.rpt

# The power grid against the base's, and the same check with one strap taken out
eco-grid: eco-finish
	$(ECO_GRID_CHECK) | tee $(ECO_REPORTS)/check_grid.rpt

eco-grid-fails: eco-finish
	! GRID_DAMAGE=1 $(ECO_GRID_CHECK) > $(ECO_REPORTS)/check_grid_fails.rpt
	grep 'FAIL grid: 1 shapes of the start are missing' $(ECO_REPORTS)/check_grid_fails.rpt

# Every spare of the base with its master, place and nets, and the same check with one spare taken
# out of the ECO layout
eco-spares: eco-finish
	$(ECO_SPARE_CHECK) | tee $(ECO_REPORTS)/check_spares.rpt

eco-spares-fails: eco-finish
	! SPARE_REMOVE=spare_cluster00_nand2 $(ECO_SPARE_CHECK) > $(ECO_REPORTS)/check_spares_fails.rpt
	grep 'FAIL spare_presence: 1 of [0-9]* spares of the start missing from the later database spare_cluster00_nand2' \
	  $(ECO_REPORTS)/check_spares_fails.rpt
