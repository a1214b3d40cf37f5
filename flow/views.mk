# Hand-off views of the three revisions for chip integration

# Sources of each revision: the flow's final results and sign-off's extracted parasitics
VIEWS_FLOW_wdb = $(FLOW_WORK)/results/ihp-sg13g2/wdb/base
VIEWS_SIGNOFF_wdb = $(SIGNOFF_OUT)
VIEWS_FLOW_wdb_eco = $(FLOW_WORK)/results/ihp-sg13g2/wdb/eco
VIEWS_SIGNOFF_wdb_eco = build/signoff_eco
VIEWS_FLOW_wdb_meco = $(FLOW_WORK)/results/ihp-sg13g2/wdb/meco
VIEWS_SIGNOFF_wdb_meco = build/signoff_meco

VIEW_LEVELS = wdb wdb_eco wdb_meco
VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
PIN_ORDER_DIR = build/pin_order
PIN_ORDER = doc/pin_order.csv
LEF_FRAME = doc/lef_frame.txt

# Liberty of one corner: $(1) corner. The SRAM models stop at -55 C, which the fast view takes for -40 C.
views_liberty = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(1).lib \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(master)_$(subst _m40C,_m55C,$(1)).lib)

# Timing model and model check sessions, two threads each and six side by side
MODEL_OPENROAD = timeout 600 openroad -no_init -threads 2 -exit
MODEL_STA = timeout 600 sta -no_init -threads 2 -exit
MODEL_JOBS = 6

# Views of one revision: $(1) level
define level_views
VIEWS_$(1) = $(addprefix $(VIEWS_DIR)/$(1)/wdb,.gds .odb .def .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/wdb_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/wdb_$(mode).sdc)

.PHONY: views-$(1) check_lef-$(1) lef-frame-$(1)

views-$(1): $$(VIEWS_$(1)) check_lef-$(1) lef-frame-$(1) check_model-$(1)

$(VIEWS_DIR)/$(1)/wdb.gds: $(VIEWS_FLOW_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

ifndef MODEL_INPUTS_READY
$(VIEWS_DIR)/$(1)/wdb.odb: $(VIEWS_FLOW_$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/wdb_$(corner).spef): $(VIEWS_DIR)/$(1)/wdb_%.spef: \
  $(VIEWS_SIGNOFF_$(1))/parasitics/%.spef
	mkdir -p $$(@D)
	cp $$< $$@
endif

$(VIEWS_DIR)/$(1)/wdb.def: $(VIEWS_FLOW_$(1))/6_final.def
	mkdir -p $$(@D)
	cp $$< $$@

# The abstract as OpenROAD writes it, with the notch obstructions, is kept for check_lef_fails.
$(VIEWS_DIR)/$(1)/wdb.lef $(VIEWS_WORK)/$(1)/wdb_abstract_notch.lef &: $(VIEWS_FLOW_$(1))/6_final.odb \
  scripts/write_views_lef.tcl
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	VIEWS_ODB=$$< VIEWS_LEF=$(VIEWS_DIR)/$(1)/wdb.lef VIEWS_WORK=$(VIEWS_WORK)/$(1) \
	  $$(OPENROAD) scripts/write_views_lef.tcl | tee $(VIEWS_WORK)/$(1)/wdb_lef.log
	grep -q '^Wrote ' $(VIEWS_WORK)/$(1)/wdb_lef.log

$(VIEWS_DIR)/$(1)/wdb.v: $(VIEWS_FLOW_$(1))/6_final.v scripts/write_views_netlist.tcl
	mkdir -p $$(@D)
	tclsh scripts/write_views_netlist.tcl $$< $$@ $(VIEW_CELL_LEF)

# Constraints of each mode as read on the layout at the slow corner
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/wdb_$(mode).sdc): $(VIEWS_DIR)/$(1)/wdb_%.sdc: \
  constraints/wdb_%.sdc $(VIEWS_FLOW_$(1))/6_final.odb $(VIEWS_SIGNOFF_$(1))/parasitics/slow_1p08V_125C.spef \
  constraints/wdb_boundary.sdc scripts/write_views_sdc.tcl
	mkdir -p $$(@D) $(VIEWS_WORK)/$(1)
	VIEWS_ODB=$(VIEWS_FLOW_$(1))/6_final.odb VIEWS_SPEF=$(VIEWS_SIGNOFF_$(1))/parasitics/slow_1p08V_125C.spef \
	  VIEWS_SDC=$$< VIEWS_LIBERTY="$$(SLOW_LIBERTY)" VIEWS_OUTPUT=$$@ \
	  $$(OPENROAD) scripts/write_views_sdc.tcl | tee $(VIEWS_WORK)/$(1)/wdb_$$*_sdc.log
	grep -q '^Wrote ' $(VIEWS_WORK)/$(1)/wdb_$$*_sdc.log

check_lef-$(1): $(VIEWS_DIR)/$(1)/wdb.lef $(VIEWS_DIR)/$(1)/wdb.v
	mkdir -p $(VIEWS_WORK)/$(1)
	tclsh scripts/check_lef.tcl $$^ | tee $(VIEWS_WORK)/$(1)/check_lef.rpt

# Outline and pin shapes as released in 1.2, the same at every level
lef-frame-$(1): $(VIEWS_DIR)/$(1)/wdb.lef $(LEF_FRAME) scripts/lef_frame.py
	mkdir -p $(VIEWS_WORK)/$(1)
	python3 scripts/lef_frame.py compare $$< $(LEF_FRAME) | tee $(VIEWS_WORK)/$(1)/lef_frame.rpt

$(PIN_ORDER_DIR)/$(1).csv: $(VIEWS_FLOW_$(1))/6_final.odb scripts/write_pin_order.tcl
	mkdir -p $$(@D)
	PIN_ORDER_ODB=$$< PIN_ORDER_OUTPUT=$$@ $$(OPENROAD) scripts/write_pin_order.tcl | tee $(PIN_ORDER_DIR)/$(1).log
	grep -q '^Wrote ' $(PIN_ORDER_DIR)/$(1).log
endef

# Timing model of one mode at one corner: $(1) level, $(2) corner, $(3) mode. It is written from the
# views' own database and parasitics in a session with only that corner loaded, because with several
# corners loaded the model takes the slow clock-to-output for every corner and hides hold misses at
# the fast one. write_timing_model's own output is kept in the work folder.
define model_view
$(VIEWS_DIR)/$(1)/wdb_$(3)_$(2).lib: $(VIEWS_DIR)/$(1)/wdb.odb $(VIEWS_DIR)/$(1)/wdb_$(2).spef \
  constraints/wdb_$(3).sdc constraints/wdb_boundary.sdc scripts/write_views_timing.tcl
	mkdir -p $$(@D) $(VIEWS_WORK)/$(1)
	VIEWS_ODB=$(VIEWS_DIR)/$(1)/wdb.odb VIEWS_SPEF=$(VIEWS_DIR)/$(1)/wdb_$(2).spef VIEWS_SDC=constraints/wdb_$(3).sdc \
	  VIEWS_LIBERTY="$$(call views_liberty,$(2))" VIEWS_LIBRARY=$(1)_$(3)_$(2) VIEWS_LIB=$$@ \
	  VIEWS_NOMINAL_LIB=$(VIEWS_WORK)/$(1)/wdb_$(3)_$(2)_nominal.lib \
	  $$(MODEL_OPENROAD) scripts/write_views_timing.tcl > $(VIEWS_WORK)/$(1)/wdb_$(3)_$(2).log 2>&1
	grep -q '^Wrote ' $(VIEWS_WORK)/$(1)/wdb_$(3)_$(2).log
endef

# Timing models against the routed block: both sides of one corner and mode, $(1) level, $(2) corner,
# $(3) mode. A session that fails or times out leaves no figure file, and the comparison fails on it.
define model_check_sessions
$(VIEWS_WORK)/$(1)/model_check/block_$(2)_$(3).fig: $(VIEWS_DIR)/$(1)/wdb.odb $(VIEWS_DIR)/$(1)/wdb_$(2).spef \
  constraints/wdb_$(3).sdc constraints/wdb_boundary.sdc scripts/check_model.tcl
	mkdir -p $$(@D)
	rm -f $$@
	-MODEL_SIDE=block MODEL_ODB=$(VIEWS_DIR)/$(1)/wdb.odb MODEL_SPEF=$(VIEWS_DIR)/$(1)/wdb_$(2).spef \
	  MODEL_LIBERTY="$$(call views_liberty,$(2))" MODEL_SDC=constraints/wdb_$(3).sdc MODEL_FIGURES=$$@ \
	  $$(MODEL_OPENROAD) scripts/check_model.tcl > $$(@:.fig=.log) 2>&1

$(VIEWS_WORK)/$(1)/model_check/model_$(2)_$(3).fig: $(VIEWS_DIR)/$(1)/wdb_$(3)_$(2).lib \
  constraints/wdb_$(3).sdc constraints/wdb_boundary.sdc scripts/check_model.tcl
	mkdir -p $$(@D)
	rm -f $$@
	-MODEL_SIDE=model MODEL_LIB=$(VIEWS_DIR)/$(1)/wdb_$(3)_$(2).lib MODEL_WRAPPER=$$(@:.fig=.v) \
	  MODEL_LIBERTY=$(STDCELL_LIB_DIR)/sg13g2_stdcell_$(2).lib MODEL_SDC=constraints/wdb_$(3).sdc MODEL_FIGURES=$$@ \
	  $$(MODEL_STA) scripts/check_model.tcl > $$(@:.fig=.log) 2>&1
endef

# Models and check of one revision: $(1) level
define level_model_check
MODEL_LIBS_$(1) = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/wdb_$(mode)_$(corner).lib))
MODEL_FIGURES_$(1) = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
  $(VIEWS_WORK)/$(1)/model_check/block_$(corner)_$(mode).fig $(VIEWS_WORK)/$(1)/model_check/model_$(corner)_$(mode).fig))
MODEL_INPUTS_$(1) = $(VIEWS_DIR)/$(1)/wdb.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/wdb_$(corner).spef)

.PHONY: model_files-$(1) model_sessions-$(1) check_model-$(1)

model_files-$(1): $$(MODEL_LIBS_$(1)) $$(MODEL_FIGURES_$(1))

# The sessions run in a make of their own, so that they stay six side by side with or without -j.
# That make would not inherit a -o of the caller, so it has no rule for the database and parasitics
# and takes them as the caller left them.
model_sessions-$(1): $$(MODEL_INPUTS_$(1))
	$$(MAKE) -j$(MODEL_JOBS) MODEL_INPUTS_READY=1 model_files-$(1)

check_model-$(1): model_sessions-$(1) scripts/compare_model.tcl
	tclsh scripts/compare_model.tcl $(1) $(VIEWS_WORK)/$(1)/model_check "$(VIEW_CORNERS)" "$(VIEW_MODES)" \
	  | tee $(VIEWS_WORK)/$(1)/model_check.rpt
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_model_check,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
  $(eval $(call model_view,$(level),$(corner),$(mode))) $(eval $(call model_check_sessions,$(level),$(corner),$(mode))))))

.PHONY: views check_lef check_lef_fails lef-frame-fails check_model check_model_fails

views: $(addprefix views-,$(VIEW_LEVELS))

check_lef: $(addprefix check_lef-,$(VIEW_LEVELS))

check_model: $(addprefix check_model-,$(VIEW_LEVELS))

# The check on the base's abstract as OpenROAD writes it (notch obstructions, no outline polygon, a
# TopMetal2 shape), on a copy without the record_start pin, and on a copy with a malformed line
BASE_VIEWS = $(VIEWS_DIR)/wdb
BASE_VIEWS_WORK = $(VIEWS_WORK)/wdb

check_lef_fails: $(BASE_VIEWS)/wdb.lef $(BASE_VIEWS_WORK)/wdb_abstract_notch.lef $(BASE_VIEWS)/wdb.v
	! tclsh scripts/check_lef.tcl $(BASE_VIEWS_WORK)/wdb_abstract_notch.lef $(BASE_VIEWS)/wdb.v \
	  > $(BASE_VIEWS_WORK)/check_lef_notch.rpt
	grep '^FAIL outline: 0 polygons on OVERLAP' $(BASE_VIEWS_WORK)/check_lef_notch.rpt
	grep '^FAIL notch: [1-9][0-9]* shapes inside the notch' $(BASE_VIEWS_WORK)/check_lef_notch.rpt
	grep '^FAIL topmetal2: [1-9][0-9]* shapes on' $(BASE_VIEWS_WORK)/check_lef_notch.rpt
	awk '/^  PIN record_start$$/, /^  END record_start$$/ { next } { print }' $(BASE_VIEWS)/wdb.lef \
	  > $(BASE_VIEWS_WORK)/wdb_no_record_start.lef
	! tclsh scripts/check_lef.tcl $(BASE_VIEWS_WORK)/wdb_no_record_start.lef $(BASE_VIEWS)/wdb.v \
	  > $(BASE_VIEWS_WORK)/check_lef_pin.rpt
	grep '^FAIL pins: 1 ports without a pin: record_start$$' $(BASE_VIEWS_WORK)/check_lef_pin.rpt
	sed '/^  OBS$$/a\    RECT 0 0 1 ;' $(BASE_VIEWS)/wdb.lef > $(BASE_VIEWS_WORK)/wdb_malformed.lef
	! tclsh scripts/check_lef.tcl $(BASE_VIEWS_WORK)/wdb_malformed.lef $(BASE_VIEWS)/wdb.v \
	  > $(BASE_VIEWS_WORK)/check_lef_parse.rpt
	grep '^FAIL parse: 1 unparsed, first line [0-9]*: RECT 0 0 1 ;$$' $(BASE_VIEWS_WORK)/check_lef_parse.rpt

# The frame comparison on copies of the base's LEF with core_clk moved east by one Metal2 track
# (0.48 um), without the record_start pin, and with a RECT of three numbers, and on a missing file
LEF_FRAME_FAILS = $(BASE_VIEWS_WORK)/lef_frame_fails

lef-frame-fails: $(BASE_VIEWS)/wdb.lef $(LEF_FRAME) scripts/lef_frame.py
	rm -rf $(LEF_FRAME_FAILS)
	mkdir -p $(LEF_FRAME_FAILS)
	awk '/^  PIN core_clk$$/ { inside = 1 } /^  END core_clk$$/ { inside = 0 } \
	  inside && $$1 == "RECT" { printf "        RECT %.3f %s %.3f %s ;\n", $$2 + 0.48, $$3, $$4 + 0.48, $$5; next } \
	  { print }' $(BASE_VIEWS)/wdb.lef > $(LEF_FRAME_FAILS)/wdb_moved.lef
	test $$(diff $(BASE_VIEWS)/wdb.lef $(LEF_FRAME_FAILS)/wdb_moved.lef | grep -c '^>') = 1
	! python3 scripts/lef_frame.py compare $(LEF_FRAME_FAILS)/wdb_moved.lef $(LEF_FRAME) > $(LEF_FRAME_FAILS)/moved.rpt
	grep '^FAIL pin core_clk: differs from the reference$$' $(LEF_FRAME_FAILS)/moved.rpt
	grep '^  LEF: *PORT core_clk 1 Metal2 RECT ' $(LEF_FRAME_FAILS)/moved.rpt
	grep '^LEF FRAME CHECK FAILED: 1 of 299 items differ$$' $(LEF_FRAME_FAILS)/moved.rpt
	awk '/^  PIN record_start$$/, /^  END record_start$$/ { next } { print }' $(BASE_VIEWS)/wdb.lef \
	  > $(LEF_FRAME_FAILS)/wdb_no_record_start.lef
	! python3 scripts/lef_frame.py compare $(LEF_FRAME_FAILS)/wdb_no_record_start.lef $(LEF_FRAME) \
	  > $(LEF_FRAME_FAILS)/missing_pin.rpt
	grep '^FAIL pin record_start: in the reference, missing from the LEF$$' $(LEF_FRAME_FAILS)/missing_pin.rpt
	sed '/^  PIN record_start$$/,/^  END record_start$$/ s/^\( *RECT .*\) [0-9.]* ;$$/\1 ;/' $(BASE_VIEWS)/wdb.lef \
	  > $(LEF_FRAME_FAILS)/wdb_malformed.lef
	! python3 scripts/lef_frame.py compare $(LEF_FRAME_FAILS)/wdb_malformed.lef $(LEF_FRAME) > $(LEF_FRAME_FAILS)/parse.rpt
	grep '^FAIL parse: .* line [0-9]*: unparsed: RECT [0-9. ]* ;$$' $(LEF_FRAME_FAILS)/parse.rpt
	! python3 scripts/lef_frame.py compare $(LEF_FRAME_FAILS)/missing.lef $(LEF_FRAME) > $(LEF_FRAME_FAILS)/missing_file.rpt
	grep '^FAIL setup: .*missing.lef' $(LEF_FRAME_FAILS)/missing_file.rpt

# The model check on copies of the base's slow functional model, one without the clock-to-output arc
# of capture_flag and one with the setup of record_start 0.1 ns longer, and on the block's figures
# with a malformed line
MODEL_FAILS = $(BASE_VIEWS_WORK)/model_check_fails
MODEL_FAILS_LIB = $(BASE_VIEWS)/wdb_func_slow_1p08V_125C.lib
MODEL_FAILS_BLOCK = $(BASE_VIEWS_WORK)/model_check/block_slow_1p08V_125C_func.fig
MODEL_FAILS_MODEL = $(BASE_VIEWS_WORK)/model_check/model_slow_1p08V_125C_func.fig

# Model side of the demonstration on a changed copy: $(1) case
define model_fails_session
	cp $(MODEL_FAILS_BLOCK) $(MODEL_FAILS)/$(1)/
	MODEL_SIDE=model MODEL_LIB=$(MODEL_FAILS)/$(1)/wdb_func_slow_1p08V_125C.lib \
	  MODEL_WRAPPER=$(MODEL_FAILS)/$(1)/model_slow_1p08V_125C_func.v \
	  MODEL_LIBERTY=$(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib MODEL_SDC=constraints/wdb_func.sdc \
	  MODEL_FIGURES=$(MODEL_FAILS)/$(1)/model_slow_1p08V_125C_func.fig \
	  $(MODEL_STA) scripts/check_model.tcl > $(MODEL_FAILS)/$(1)/model_slow_1p08V_125C_func.log 2>&1
	! tclsh scripts/compare_model.tcl wdb $(MODEL_FAILS)/$(1) slow_1p08V_125C func > $(MODEL_FAILS)/$(1).rpt
	grep '^MODEL CHECK FAILED$$' $(MODEL_FAILS)/$(1).rpt
endef

check_model_fails: model_sessions-wdb scripts/check_model.tcl scripts/compare_model.tcl
	rm -rf $(MODEL_FAILS)
	mkdir -p $(MODEL_FAILS)/arc $(MODEL_FAILS)/setup $(MODEL_FAILS)/parse
	awk '/^    pin\("capture_flag"\)/ { inside = 1 } inside && /^      timing\(\) \{$$/ { skip = 1 } !skip { print } \
	  skip && /^      \}$$/ { skip = 0; inside = 0 }' $(MODEL_FAILS_LIB) > $(MODEL_FAILS)/arc/wdb_func_slow_1p08V_125C.lib
	$(call model_fails_session,arc)
	grep '^FAIL missing: slow_1p08V_125C func sharp output_max core_clk capture_flag has no figure on the model side$$' \
	  $(MODEL_FAILS)/arc.rpt
	awk '/^    pin\(/ { inside = /"record_start"/ } \
	  inside && /timing_type : / { setup = /setup_rising/ } \
	  inside && setup && /^ *values\("-?[0-9.]+"\);$$/ { split($$0, parts, "\""); sub(/"[^"]*"/, sprintf("\"%.5f\"", parts[2] + 0.1)) } \
	  { print }' $(MODEL_FAILS_LIB) > $(MODEL_FAILS)/setup/wdb_func_slow_1p08V_125C.lib
	test $$(diff $(MODEL_FAILS_LIB) $(MODEL_FAILS)/setup/wdb_func_slow_1p08V_125C.lib | grep -c '^>') = 2
	$(call model_fails_session,setup)
	grep '^FAIL difference: slow_1p08V_125C func sharp setup core_clk record_start: ' $(MODEL_FAILS)/setup/differences.rpt
	sed 's/^sharp setup core_clk record_start .*/sharp setup core_clk record_start n\/a/' $(MODEL_FAILS_BLOCK) \
	  > $(MODEL_FAILS)/parse/block_slow_1p08V_125C_func.fig
	cp $(MODEL_FAILS_MODEL) $(MODEL_FAILS)/parse/
	! tclsh scripts/compare_model.tcl wdb $(MODEL_FAILS)/parse slow_1p08V_125C func > $(MODEL_FAILS)/parse.rpt
	grep '^FAIL parse: .*/block_slow_1p08V_125C_func.fig line [0-9]*: sharp setup core_clk record_start n/a$$' \
	  $(MODEL_FAILS)/parse.rpt

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

.PHONY: pin-order pin-order-check pin-order-check-fails

# The base's pin order in build/, of which doc/pin_order.csv is a copy
pin-order: $(PIN_ORDER_DIR)/wdb.csv

# Every revision must keep the committed pin order exactly.
pin-order-check: $(foreach level,$(VIEW_LEVELS),$(PIN_ORDER_DIR)/$(level).csv)
	tclsh scripts/compare_pin_order.tcl $(PIN_ORDER) $(PIN_ORDER_DIR)/wdb.csv | tee $(PIN_ORDER_DIR)/check_wdb.rpt
	tclsh scripts/compare_pin_order.tcl $(PIN_ORDER) $(PIN_ORDER_DIR)/wdb_eco.csv | tee $(PIN_ORDER_DIR)/check_wdb_eco.rpt
	tclsh scripts/compare_pin_order.tcl $(PIN_ORDER) $(PIN_ORDER_DIR)/wdb_meco.csv | tee $(PIN_ORDER_DIR)/check_wdb_meco.rpt

# The comparison on a copy of the committed order with core_clk and core_rst_n swapped, and on a missing file
pin-order-check-fails: $(PIN_ORDER_DIR)/wdb.csv
	awk -F, -v OFS=, '$$1 == "core_clk" { $$1 = "core_rst_n"; print; next } $$1 == "core_rst_n" { $$1 = "core_clk" } { print }' \
	  $(PIN_ORDER) > $(PIN_ORDER_DIR)/swapped.csv
	! tclsh scripts/compare_pin_order.tcl $(PIN_ORDER_DIR)/swapped.csv $(PIN_ORDER_DIR)/wdb.csv \
	  > $(PIN_ORDER_DIR)/check_swapped.rpt
	grep '^FAIL pin_order: 2 pins differ' $(PIN_ORDER_DIR)/check_swapped.rpt
	! tclsh scripts/compare_pin_order.tcl $(PIN_ORDER) $(PIN_ORDER_DIR)/missing.csv > $(PIN_ORDER_DIR)/check_missing.rpt
	grep '^FAIL setup: .*missing.csv' $(PIN_ORDER_DIR)/check_missing.rpt
