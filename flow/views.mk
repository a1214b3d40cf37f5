# Hand-off views of both revisions for chip integration

# Sources of each revision: the flow's final results and sign-off's extracted parasitics
VIEWS_FLOW_wdb = $(FLOW_WORK)/results/ihp-sg13g2/wdb/base
VIEWS_SIGNOFF_wdb = $(SIGNOFF_OUT)
VIEWS_FLOW_wdb_eco = $(FLOW_WORK)/results/ihp-sg13g2/wdb/eco
VIEWS_SIGNOFF_wdb_eco = build/signoff_eco

VIEW_LEVELS = wdb wdb_eco
VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
PIN_ORDER_DIR = build/pin_order
PIN_ORDER = doc/pin_order.csv

# Liberty of one corner: $(1) corner. The SRAM models stop at -55 C, which the fast view takes for -40 C.
views_liberty = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(1).lib \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(master)_$(subst _m40C,_m55C,$(1)).lib)

# Views of one revision: $(1) level. Every corner's Liberty is written in an OpenROAD session of its
# own with only that corner loaded, because with several corners loaded the model takes the slow
# clock-to-output for every corner and hides hold misses at the fast one.
define level_views
VIEWS_$(1) = $(addprefix $(VIEWS_DIR)/$(1)/wdb,.gds .odb .def .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/wdb_$(corner).lib $(VIEWS_DIR)/$(1)/wdb_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/wdb_$(mode).sdc)

.PHONY: views-$(1) check_lef-$(1)

views-$(1): $$(VIEWS_$(1)) check_lef-$(1)

$(VIEWS_DIR)/$(1)/wdb.gds: $(VIEWS_FLOW_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/wdb.odb: $(VIEWS_FLOW_$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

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

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/wdb_$(corner).lib): $(VIEWS_DIR)/$(1)/wdb_%.lib: \
  $(VIEWS_FLOW_$(1))/6_final.odb $(VIEWS_SIGNOFF_$(1))/parasitics/%.spef \
  constraints/wdb_func.sdc constraints/wdb_boundary.sdc scripts/write_views_timing.tcl
	mkdir -p $$(@D) $(VIEWS_WORK)/$(1)
	VIEWS_ODB=$$< VIEWS_SPEF=$(VIEWS_SIGNOFF_$(1))/parasitics/$$*.spef VIEWS_SDC=constraints/wdb_func.sdc \
	  VIEWS_LIBERTY="$$(call views_liberty,$$*)" VIEWS_LIBRARY=$(1)_$$* VIEWS_LIB=$$@ \
	  $$(OPENROAD) scripts/write_views_timing.tcl | tee $(VIEWS_WORK)/$(1)/wdb_$$*.log
	grep -q '^Wrote ' $(VIEWS_WORK)/$(1)/wdb_$$*.log

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/wdb_$(corner).spef): $(VIEWS_DIR)/$(1)/wdb_%.spef: \
  $(VIEWS_SIGNOFF_$(1))/parasitics/%.spef
	mkdir -p $$(@D)
	cp $$< $$@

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

$(PIN_ORDER_DIR)/$(1).csv: $(VIEWS_FLOW_$(1))/6_final.odb scripts/write_pin_order.tcl
	mkdir -p $$(@D)
	PIN_ORDER_ODB=$$< PIN_ORDER_OUTPUT=$$@ $$(OPENROAD) scripts/write_pin_order.tcl | tee $(PIN_ORDER_DIR)/$(1).log
	grep -q '^Wrote ' $(PIN_ORDER_DIR)/$(1).log
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

.PHONY: views check_lef check_lef_fails

views: $(addprefix views-,$(VIEW_LEVELS))

check_lef: $(addprefix check_lef-,$(VIEW_LEVELS))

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

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

.PHONY: pin-order pin-order-check pin-order-check-fails

# The base's pin order in build/, of which doc/pin_order.csv is a copy
pin-order: $(PIN_ORDER_DIR)/wdb.csv

# Both revisions must keep the committed pin order exactly.
pin-order-check: $(foreach level,$(VIEW_LEVELS),$(PIN_ORDER_DIR)/$(level).csv)
	tclsh scripts/compare_pin_order.tcl $(PIN_ORDER) $(PIN_ORDER_DIR)/wdb.csv | tee $(PIN_ORDER_DIR)/check_wdb.rpt
	tclsh scripts/compare_pin_order.tcl $(PIN_ORDER) $(PIN_ORDER_DIR)/wdb_eco.csv | tee $(PIN_ORDER_DIR)/check_wdb_eco.rpt

# The comparison on a copy of the committed order with core_clk and core_rst_n swapped, and on a missing file
pin-order-check-fails: $(PIN_ORDER_DIR)/wdb.csv
	awk -F, -v OFS=, '$$1 == "core_clk" { $$1 = "core_rst_n"; print; next } $$1 == "core_rst_n" { $$1 = "core_clk" } { print }' \
	  $(PIN_ORDER) > $(PIN_ORDER_DIR)/swapped.csv
	! tclsh scripts/compare_pin_order.tcl $(PIN_ORDER_DIR)/swapped.csv $(PIN_ORDER_DIR)/wdb.csv \
	  > $(PIN_ORDER_DIR)/check_swapped.rpt
	grep '^FAIL pin_order: 2 pins differ' $(PIN_ORDER_DIR)/check_swapped.rpt
	! tclsh scripts/compare_pin_order.tcl $(PIN_ORDER) $(PIN_ORDER_DIR)/missing.csv > $(PIN_ORDER_DIR)/check_missing.rpt
	grep '^FAIL setup: .*missing.csv' $(PIN_ORDER_DIR)/check_missing.rpt
