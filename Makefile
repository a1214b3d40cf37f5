# Subotica-WDB

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

PYTHON ?= python3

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
FLOORPLAN_SCRIPTS = flow/outline.tcl flow/floorplan_plan.tcl flow/floorplan.tcl flow/tracks.tcl flow/routing_layers.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/rows.tcl flow/grid.tcl

# A stage's input list is rewritten only when the content of its inputs changes, so
# make's date test on it rebuilds the stage after a real change and never after a touch.
# The second argument names the last section of flow/config.mk that the stage reads.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; sed '/^# $(2)/,$$d' flow/config.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth floorplan place check_floorplan check_floorplan_fails place_image flow_clean

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done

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
	$(call content_stamp,$(FLOW_RESULTS)/2_floorplan.odb $(CONSTRAINTS) flow/report_place.tcl,Clock tree)

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.inputs
	$(ORFS) do-place
	cat $(FLOW_REPORTS)/3_place_summary.rpt
	touch $@

# Floorplan check on the placed database, and its demonstration on a plan with a wrong orientation
CHECK_FLOORPLAN = CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

check_floorplan: place
	CHECK_PLAN=flow/floorplan_plan.tcl $(CHECK_FLOORPLAN) | tee $(FLOW_REPORTS)/check_floorplan.rpt

check_floorplan_fails: place
	sed 's/^\(  bank_0 .*\)MX$$/\1R0/' flow/floorplan_plan.tcl > $(FLOW_STAMPS)/wrong_orientation_plan.tcl
	! CHECK_PLAN=$(FLOW_STAMPS)/wrong_orientation_plan.tcl $(CHECK_FLOORPLAN) > $(FLOW_REPORTS)/check_floorplan_fails.rpt
	grep 'FAIL macro_orientation: bank_0 is MX, planned R0' $(FLOW_REPORTS)/check_floorplan_fails.rpt
	grep 'FLOORPLAN CHECK FAILED' $(FLOW_REPORTS)/check_floorplan_fails.rpt

SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
IMAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(addprefix $(SRAM_LEF_DIR)/,$(addsuffix .lef,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist))

place_image: place
	mkdir -p $(FLOW_WORK)/images
	$(OPENROAD) <(echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_RESULTS)/3_place.def")
	klayout -zz -r flow/place_image.py -rd width=1600 -rd def_file=$(FLOW_RESULTS)/3_place.def \
	  -rd image=$(FLOW_WORK)/images/$(FLOW_VARIANT)_place.png -rd lefs="$(IMAGE_LEFS)"

flow_clean:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/wdb/$(FLOW_VARIANT) $(FLOW_STAMPS)
