# ---------------------------------------------------------------------------
# Metal-only revision: the sticky drop flag, built from the base's spares in wires and vias alone
# ---------------------------------------------------------------------------

MECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wdb/meco
MECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/wdb/meco
MECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/wdb/meco
MECO_STAMPS = $(FLOW_WORK)/stamps/meco
MECO_RTL_FILES = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/wdb_meco.json"))["files"]))' 2>/dev/null))
MECO_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=meco NUM_CORES=$(NUM_CORES) \
  WDB_VERILOG_FILES="$(MECO_RTL_FILES)" WDB_ROOT=$(CURDIR)
MECO_PATCH = $(PYTHON) flow/meco/spare_patch.py --base $(BASE_RESULTS)/6_final.v --def $(BASE_RESULTS)/6_final.def \
  --new $(MECO_RESULTS)/1_2_yosys.v --liberty $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: meco-synth meco-patch meco-patch-fails meco-route meco-finish

meco-patch: $(MECO_STAMPS)/patch.done
meco-route: $(MECO_STAMPS)/route.done
meco-finish: $(MECO_STAMPS)/finish.done

# Synthesis of the metal-only RTL, with the base's settings; its netlist is sign-off's files.synth
# and the reference of the patch's self-check
meco-synth: meco-src
	$(MAKE) --no-print-directory synth FLOW_VARIANT=meco RTL_FILES="$(MECO_RTL_FILES)"

# Constraints of the metal-only revision on its synthesized netlist, for CI
.PHONY: meco-signoff-early
meco-signoff-early: meco-synth
	signoff run signoff/wdb_meco.toml --early $(MECO_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff_meco_early

# The change mapped onto the spares nearest the register file
$(MECO_STAMPS)/patch.inputs: FORCE | meco-synth finish
	$(call content_stamp,$(BASE_RESULTS)/6_final.v $(BASE_RESULTS)/6_final.def $(MECO_RESULTS)/1_2_yosys.v \
	  flow/meco/spare_patch.py flow/eco/cone_patch.py,Floorplan)

$(MECO_STAMPS)/patch.done: $(MECO_STAMPS)/patch.inputs
	mkdir -p $(MECO_REPORTS)
	$(MECO_PATCH) --out $(MECO_RESULTS)/spare_patch.tcl | tee $(MECO_REPORTS)/spare_patch.rpt
	touch $@

# The patch's self-check on a patch with one wrong gate
meco-patch-fails: $(MECO_STAMPS)/patch.done
	! $(MECO_PATCH) --out $(MECO_STAMPS)/spare_patch_wrong.tcl --wrong-gate > $(MECO_REPORTS)/spare_patch_fails.rpt
	grep 'MECO PATCH FAIL: patch self-check: u_register_file.drop_flag D differs' $(MECO_REPORTS)/spare_patch_fails.rpt

# The patch on a copy of the base's final database, routed as flow/meco/route.tcl does, written as
# the fill stage of the meco variant
$(MECO_STAMPS)/route.inputs: FORCE | $(MECO_STAMPS)/patch.done
	$(call content_stamp,$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/5_route.sdc $(MECO_RESULTS)/spare_patch.tcl \
	  flow/meco/route.tcl flow/global_route.tcl,Finish)

$(MECO_STAMPS)/route.done: $(MECO_STAMPS)/route.inputs
	mkdir -p $(MECO_LOGS)
	cp $(BASE_RESULTS)/6_final.odb $(MECO_RESULTS)/6_final_base.odb
	cp $(BASE_RESULTS)/5_route.sdc $(MECO_RESULTS)/5_route.sdc
	MECO_BASE=6_final_base.odb MECO_PATCH=$(MECO_RESULTS)/spare_patch.tcl MECO_OUTPUT=6_1_fill.odb \
	  $(MECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/meco/route.tcl RUN_LOG_NAME_STEM=6_0_meco_route
	grep -q 'write_db .*/6_1_fill.odb' $(MECO_LOGS)/6_0_meco_route.log
	cp $(MECO_RESULTS)/5_route.sdc $(MECO_RESULTS)/6_1_fill.sdc
	touch $@

$(MECO_STAMPS)/finish.inputs: FORCE | $(MECO_STAMPS)/route.done
	$(call content_stamp,$(MECO_RESULTS)/6_1_fill.odb $(MECO_RESULTS)/6_1_fill.sdc flow/final_report.tcl,)

$(MECO_STAMPS)/finish.done: $(MECO_STAMPS)/finish.inputs
	$(MECO_ORFS) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory variant-clock-report FLOW_VARIANT=meco
	touch $@

# ---------------------------------------------------------------------------
# Sign-off of the metal-only revision, and the project's own checks on its layout
# ---------------------------------------------------------------------------

MECO_SIGNOFF_OUT ?= build/signoff_meco
MECO_CAPTURE_LOOP = LOOP_ODB=$(MECO_SIGNOFF_OUT)/layout/final.odb LOOP_SPEF=$(MECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
  LOOP_SDC=constraints/wdb_func.sdc LOOP_LIBS="$(SLOW_LIBS)" $(OPENROAD) scripts/capture_loop.tcl
MECO_GRID_CHECK = GRID_START=$(BASE_RESULTS)/6_final.odb GRID_FINAL=$(MECO_RESULTS)/6_final.odb $(OPENROAD) scripts/check_grid_frozen.tcl
# Spares that the patch and the antenna rounds used, whose nets may change
MECO_USED_SPARES = grep -h -e '^MECO gate' -e '^MECO flag register' -e '^MECO antenna:' $(MECO_REPORTS)/spare_patch.rpt \
  $(MECO_LOGS)/6_0_meco_route.log | grep -o 'spare_cluster[0-9]*_[a-z0-9_]*' | sort -u | tr '\n' ' '

.PHONY: signoff-meco meco-checks meco-scan-shift-sim meco-four-state meco-capture-loop meco-check-floorplan meco-grid \
  meco-masks meco-masks-fails meco-spares

signoff-meco: meco-finish
	signoff run signoff/wdb_meco.toml -j $(SIGNOFF_JOBS) --out $(MECO_SIGNOFF_OUT)
	$(MAKE) -j1 --no-print-directory meco-checks

meco-checks: meco-patch-fails meco-scan-shift-sim meco-four-state meco-capture-loop meco-check-floorplan meco-grid \
  meco-masks meco-masks-fails meco-spares meco-antenna-strict

# Strict antenna check of the metal-only revision's GDS (scripts/antenna_strict.py)
.PHONY: meco-antenna-strict
meco-antenna-strict: meco-finish
	$(ANTENNA_STRICT) $(MECO_RESULTS)/6_final.gds wdb $(MECO_REPORTS)/antenna_strict

meco-scan-shift-sim: meco-finish
	$(SCAN_SIM) $(MECO_RESULTS)/6_final.v $(FLOW_WORK)/scan_shift_sim/meco

meco-four-state: meco-finish
	scripts/four_state_reset.sh $(MECO_RESULTS)/6_final.v build/four_state_meco

meco-capture-loop:
	$(MECO_CAPTURE_LOOP) | tee build/capture_loop_meco.rpt

meco-check-floorplan: meco-finish
	CHECK_ROUTED=1 CHECK_USED_SPARES="$$($(MECO_USED_SPARES))" CHECK_ODB=$(MECO_RESULTS)/6_final.odb CHECK_PLAN=flow/floorplan_plan.tcl CHECK_CONFIG=flow/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(MECO_REPORTS)/check_floorplan.rpt

meco-grid: meco-finish
	$(MECO_GRID_CHECK) | tee $(MECO_REPORTS)/check_grid.rpt

# GDS layers that differ from the base's GDS: the masks that the change needs. The grid's layers
# above Metal4 must not be among them.
MECO_MASKS = $(PYTHON_EXE) scripts/gds_layers.py --lyp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

meco-masks: meco-finish
	$(MECO_MASKS) --held TopMetal1,TopVia1 $(BASE_RESULTS)/6_final.gds $(MECO_RESULTS)/6_final.gds \
	  | tee $(MECO_REPORTS)/masks.rpt

# The same comparison with Metal2 held, which the change's wires must break
meco-masks-fails: meco-finish
	! $(MECO_MASKS) --held Metal2 $(BASE_RESULTS)/6_final.gds $(MECO_RESULTS)/6_final.gds > $(MECO_REPORTS)/masks_fails.rpt
	grep '^FAIL held: Metal2 differs' $(MECO_REPORTS)/masks_fails.rpt

# Every spare of the base with its master and place, and its nets unless the change used it
meco-spares: meco-finish
	SPARE_START=$(BASE_RESULTS)/6_final.odb SPARE_LATER=$(MECO_RESULTS)/6_final.odb SPARE_CHANGED="$$($(MECO_USED_SPARES))" \
	  $(OPENROAD) scripts/check_spares.tcl | tee $(MECO_REPORTS)/check_spares.rpt
