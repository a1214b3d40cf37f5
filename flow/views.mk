# Hand-off views of the routed block for chip integration

VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wdb_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wdb_$(corner).spef)
VIEWS = $(addprefix $(VIEWS_DIR)/wdb,.lef .v .gds .sdc) $(VIEW_LIBS) $(VIEW_SPEFS)
VIEW_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Liberty of one corner: $(1) corner. The SRAM models stop at -55 C, which the fast view takes for -40 C.
views_liberty = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(1).lib \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(master)_$(subst _m40C,_m55C,$(1)).lib)

.PHONY: views check_lef check_lef_fails

views: $(VIEWS) check_lef

# The abstract as OpenROAD writes it, with the notch obstructions, is kept for check_lef_fails.
$(VIEWS_DIR)/wdb.lef $(VIEWS_WORK)/wdb_abstract_notch.lef &: $(FLOW_RESULTS)/6_final.odb scripts/write_views_lef.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_LEF=$(VIEWS_DIR)/wdb.lef VIEWS_WORK=$(VIEWS_WORK) $(OPENROAD) scripts/write_views_lef.tcl \
	  | tee $(VIEWS_WORK)/wdb_lef.log
	grep -q '^Wrote ' $(VIEWS_WORK)/wdb_lef.log

$(VIEW_LIBS): $(VIEWS_DIR)/wdb_%.lib: $(FLOW_RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/%.spef \
  constraints/wdb_func.sdc constraints/wdb_boundary.sdc scripts/write_views_timing.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef VIEWS_SDC=constraints/wdb_func.sdc \
	  VIEWS_LIBERTY="$(call views_liberty,$*)" VIEWS_CORNER=$* VIEWS_LIB=$@ \
	  $(OPENROAD) scripts/write_views_timing.tcl | tee $(VIEWS_WORK)/wdb_$*.log
	grep -q '^Wrote ' $(VIEWS_WORK)/wdb_$*.log

$(VIEWS_DIR)/wdb.sdc: $(FLOW_RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
  constraints/wdb_func.sdc constraints/wdb_boundary.sdc scripts/write_views_sdc.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef VIEWS_SDC=constraints/wdb_func.sdc \
	  VIEWS_LIBERTY="$(SLOW_LIBERTY)" VIEWS_OUTPUT=$@ $(OPENROAD) scripts/write_views_sdc.tcl | tee $(VIEWS_WORK)/wdb_sdc.log
	grep -q '^Wrote ' $(VIEWS_WORK)/wdb_sdc.log

$(VIEWS_DIR)/wdb.v: $(FLOW_RESULTS)/6_final.v scripts/write_views_netlist.tcl
	mkdir -p $(VIEWS_DIR)
	tclsh scripts/write_views_netlist.tcl $< $@ $(VIEW_CELL_LEF)

$(VIEWS_DIR)/wdb.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_SPEFS): $(VIEWS_DIR)/wdb_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

check_lef: $(VIEWS_DIR)/wdb.lef $(VIEWS_DIR)/wdb.v
	mkdir -p $(VIEWS_WORK)
	tclsh scripts/check_lef.tcl $^ | tee $(VIEWS_WORK)/check_lef.rpt

# The check on the abstract as OpenROAD writes it (notch obstructions, no outline polygon, a
# TopMetal2 shape), on a copy without the record_start pin, and on a copy with a malformed line
check_lef_fails: $(VIEWS_DIR)/wdb.lef $(VIEWS_WORK)/wdb_abstract_notch.lef $(VIEWS_DIR)/wdb.v
	! tclsh scripts/check_lef.tcl $(VIEWS_WORK)/wdb_abstract_notch.lef $(VIEWS_DIR)/wdb.v \
	  > $(VIEWS_WORK)/check_lef_notch.rpt
	grep '^FAIL outline: 0 polygons on OVERLAP' $(VIEWS_WORK)/check_lef_notch.rpt
	grep '^FAIL notch: [1-9][0-9]* shapes inside the notch' $(VIEWS_WORK)/check_lef_notch.rpt
	grep '^FAIL topmetal2: [1-9][0-9]* shapes on' $(VIEWS_WORK)/check_lef_notch.rpt
	awk '/^  PIN record_start$$/, /^  END record_start$$/ { next } { print }' $(VIEWS_DIR)/wdb.lef \
	  > $(VIEWS_WORK)/wdb_no_record_start.lef
	! tclsh scripts/check_lef.tcl $(VIEWS_WORK)/wdb_no_record_start.lef $(VIEWS_DIR)/wdb.v \
	  > $(VIEWS_WORK)/check_lef_pin.rpt
	grep '^FAIL pins: 1 ports without a pin: record_start$$' $(VIEWS_WORK)/check_lef_pin.rpt
	sed '/^  OBS$$/a\    RECT 0 0 1 ;' $(VIEWS_DIR)/wdb.lef > $(VIEWS_WORK)/wdb_malformed.lef
	! tclsh scripts/check_lef.tcl $(VIEWS_WORK)/wdb_malformed.lef $(VIEWS_DIR)/wdb.v \
	  > $(VIEWS_WORK)/check_lef_parse.rpt
	grep '^FAIL parse: 1 unparsed, first line [0-9]*: RECT 0 0 1 ;$$' $(VIEWS_WORK)/check_lef_parse.rpt
