# top level
TOP := $(BUILD)/bin_writer
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/bin_writer/func.sdc
top_sdc_files = $(wildcard $(dir $(TOP_SDC))*.sdc)
# the router's own settings for the top stand with the tools
TOP_PNR_SETTINGS ?= tools/pnr_settings_top.tcl
top_flow := flow/bin_writer/setup.tcl $(wildcard flow/lib/*.tcl) $(TOP_PNR_SETTINGS)

# the slice's views: its own routed ones; for an early start of the top
# before the slice is routed, rough ones from its placement are asked for
# with SLICE_VIEWS='$(TOP)/views'
# The choice is made once, on the command line: chosen by whether the
# slice's views existed when make read this file, a fresh checkout named the
# rough views in the top's stage hashes while the recipes, run later, read
# the routed ones, and the next make call rebuilt the top from synthesis.
SLICE_VIEWS ?= $(SLICE)/views
slice_view_lef = $(SLICE_VIEWS)/bin_slice.lef
slice_view_lib = $(SLICE_VIEWS)/bin_slice_SS.lib
top_env = RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) MACROS= \
	SLICE_LEF=$(slice_view_lef) SLICE_LIB=$(slice_view_lib) PNR_SETTINGS=$(TOP_PNR_SETTINGS)

.PHONY: top-views top-synth top-floorplan top-place top-clock top-global-route top-route top-final top-bumps top-early
top-views: $(TOP)/views/bin_slice.lef
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-clock: $(TOP)/4_cts.odb
top-global-route: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.gds
top-early: $(TOP)/reports/early.txt

$(TOP)/views/views.hash: $(SLICE)/3_place.odb $(SLICE)/2_floorplan.plan.tcl $(slice_sdc_files) $(slice_macro_libs) \
	    flow/bin_writer/slice_views.tcl $(wildcard flow/lib/*.tcl) FORCE
	$(call inputs_hash,$(PNR) $(SLICE_SDC))

$(TOP)/views/bin_slice.lef $(TOP)/views/bin_slice_SS.lib $(TOP)/views/bin_slice_TT.lib $(TOP)/views/bin_slice_FF.lib &: $(TOP)/views/views.hash
	mkdir -p $(TOP)/logs
	for corner in SS TT FF; do \
	    CORNER=$$corner VIEWS_DIR=$(TOP)/views SLICE_DB=$(SLICE)/3_place.odb SLICE_PLAN=$(SLICE)/2_floorplan.plan.tcl \
	    SLICE_SDC=$(SLICE_SDC) MACROS="$(SLICE_MACROS)" $(PNR) flow/bin_writer/slice_views.tcl \
	    2>&1 | tee $(TOP)/logs/views_$$corner.log; \
	done

$(TOP)/1_synth.hash: $(TOP_RTL) $(top_sdc_files) $(slice_view_lib) tools/synth.tcl FORCE
	$(call inputs_hash,$(SYNTH) $(slow_libs) $(dont_use))

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	mkdir -p $(TOP)/reports $(TOP)/logs
	$(SYNTH) top=bin_writer "rtl=$(TOP_RTL)" sdc=$(TOP_SDC) sdc_dirs=/opt/signoff \
	    "libs=$(slow_libs)" "macro_libs=$(slice_view_lib)" "dont_use=$(dont_use)" \
	    netlist=$@ reports=$(TOP)/reports stages=$(TOP)/1_synth_stages threads=$(THREADS) \
	    2>&1 | tee $(TOP)/logs/1_synth.log

$(TOP)/2_floorplan.hash: $(TOP)/1_synth.v $(top_sdc_files) $(slice_view_lef) $(slice_view_lib) \
	    flow/bin_writer/floorplan.tcl flow/bin_writer/grid.tcl $(top_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs))

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def $(TOP)/2_floorplan.bumps.toml &: $(TOP)/2_floorplan.hash
	$(top_env) $(PNR) flow/bin_writer/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log

$(TOP)/3_place.hash: $(TOP)/2_floorplan.odb $(top_sdc_files) $(slice_view_lef) $(slice_view_lib) \
	    flow/bin_writer/place.tcl $(top_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs))

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.v &: $(TOP)/3_place.hash
	$(top_env) $(PNR) flow/bin_writer/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log

# clock tree and after it every stage repairs both corners
top_corners := SS FF

$(TOP)/4_cts.hash: $(TOP)/3_place.odb $(top_sdc_files) $(slice_view_lef) $(slice_view_lib) \
	    flow/bin_writer/clock.tcl $(top_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs) $(top_corners))

$(TOP)/4_cts.odb $(TOP)/4_cts.def $(TOP)/4_cts.v &: $(TOP)/4_cts.hash
	$(top_env) CORNERS="$(top_corners)" $(PNR) flow/bin_writer/clock.tcl 2>&1 | tee $(TOP)/logs/4_cts.log

$(TOP)/5_1_grt.hash: $(TOP)/4_cts.odb $(top_sdc_files) $(slice_view_lef) $(slice_view_lib) \
	    flow/bin_writer/global_route.tcl $(top_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs) $(top_corners))

$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.def $(TOP)/5_1_grt.v &: $(TOP)/5_1_grt.hash
	$(top_env) CORNERS="$(top_corners)" $(PNR) flow/bin_writer/global_route.tcl 2>&1 | tee $(TOP)/logs/5_1_grt.log

$(TOP)/5_route.hash: $(TOP)/5_1_grt.odb $(top_sdc_files) $(slice_view_lef) $(slice_view_lib) \
	    flow/bin_writer/route.tcl $(top_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs) $(top_corners))

$(TOP)/5_route.odb $(TOP)/5_route.def $(TOP)/5_route.v &: $(TOP)/5_route.hash
	$(top_env) CORNERS="$(top_corners)" $(PNR) flow/bin_writer/route.tcl 2>&1 | tee $(TOP)/logs/5_route.log

# slew repaired once more on the extracted wires of the routed layout
$(TOP)/5_3_eco.odb $(TOP)/5_3_eco.def $(TOP)/5_3_eco.v &: $(TOP)/5_route.odb flow/bin_writer/eco.tcl
	$(top_env) CORNERS="$(top_corners)" $(PNR) flow/bin_writer/eco.tcl 2>&1 | tee $(TOP)/logs/5_3_eco.log

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/5_3_eco.odb flow/bin_writer/final.tcl
	$(top_env) $(PNR) flow/bin_writer/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log

# the top's GDS with the cells' and the slices' layouts; the register files
# inside the slices have none
top_gds_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(slice_view_lef)
top_gds_libraries := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/6_final.def $(SLICE)/6_final.gds scripts/top_gds.py
	klayout -zz -r scripts/top_gds.py -rd def=$< -rd out=$@.new -rd top=bin_writer \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lefs=$(abspath $(top_gds_lefs))" \
	    -rd "gds=$(abspath $(top_gds_libraries))" -rd "empty=fakeregfile_*" 2>&1 | tee $(TOP)/logs/6_final_gds.log
	mv $@.new $@

# picture of the routed top for the documents
doc/bin_writer.png: $(TOP)/6_final.def flow/bin_writer/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ WIDTH=800 SLICE_LEF=$(slice_view_lef) \
	    openroad -no_splash -exit flow/bin_writer/picture.tcl 2>&1 | tee $(TOP)/logs/picture.log

# the grid's bump sources into the sign-off configuration, after a change of the grid
top-bumps: $(TOP)/2_floorplan.bumps.toml
	tclsh flow/bin_writer/bump_sources.tcl $(TOP)/2_floorplan.bumps.toml signoff/bin_writer.toml

# sign-off reads the sources from its configuration, so the top's sign-off
# stops where they differ from the grid that was built
.PHONY: top-bumps-check
top-bumps-check: $(TOP)/2_floorplan.bumps.toml
	tclsh flow/bin_writer/bump_sources.tcl $(TOP)/2_floorplan.bumps.toml signoff/bin_writer.toml check

# the top's constraints on its netlist, or on its placed layout with
# TOP_EARLY=$(TOP)/3_place.def, with the slice's views given
TOP_EARLY ?= $(TOP)/1_synth.v
$(TOP)/reports/early.txt: $(TOP_EARLY) $(slice_view_lef) $(slice_view_lib) $(top_sdc_files) signoff/bin_writer.toml FORCE
	mkdir -p $(@D)
	signoff run signoff/bin_writer.toml --early $(TOP_EARLY) -D slice_views=$(SLICE_VIEWS) -j $(THREADS) \
	    2>&1 | tee $@.new
	mv $@.new $@

# SLVT share, utilization, pin sides and routing layers of the routed top
top_cell_lefs := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(slice_view_lef)
.PHONY: top-layout-check top-abstract top-signoff top-pictures
top-layout-check: $(TOP)/reports/layout_check.txt
$(TOP)/reports/layout_check.txt: $(TOP)/6_final.def signoff/bin_writer.limits.toml scripts/check_top_layout.py \
	    scripts/check_layout.py scripts/check_floorplan.py
	$(PYTHON) scripts/check_top_layout.py --def $< --limits signoff/bin_writer.limits.toml \
	    $(top_cell_lefs:%=--lef %) | tee $@.new
	mv $@.new $@

# the top's abstract and timing views for the hand-off, one corner a session
TOP_ABSTRACT := $(TOP)/abstract
top-abstract: $(TOP_ABSTRACT)/bin_writer.lef
$(TOP_ABSTRACT)/bin_writer.lef $(TOP_ABSTRACT)/bin_writer_SS.lib $(TOP_ABSTRACT)/bin_writer_TT.lib $(TOP_ABSTRACT)/bin_writer_FF.lib &: \
	    $(TOP)/6_final.odb $(TOP)/6_final.spef flow/bin_writer/views.tcl $(top_sdc_files)
	for corner in SS TT FF; do \
	    $(top_env) CORNERS=$$corner VIEWS_DIR=$(TOP_ABSTRACT) $(PNR) flow/bin_writer/views.tcl \
	    2>&1 | tee $(TOP)/logs/7_views_$$corner.log; \
	done

# sign-off of the top, after the slice's own, which it counts (check levels)
$(TOP)/reports/signoff.txt: $(TOP)/6_final.gds $(TOP)/6_final.def $(TOP)/reports/layout_check.txt \
	    $(SLICE)/reports/signoff.txt top-bumps-check FORCE
	signoff run signoff/bin_writer.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $@.new
	mv $@.new $@
top-signoff: $(TOP)/reports/signoff.txt

# drop maps of the top at the virus load, from its last sign-off run
top-pictures: doc/bin_writer.png runs/bin_writer_drop_VDD.png runs/bin_writer_drop_VSS.png
runs/bin_writer_drop_%.png: $(BUILD)/signoff/bin_writer/ir/%.voltage.csv scripts/drop_map.py
	$(KLAYOUT_PYTHON) scripts/drop_map.py --voltages $< --supply 0.77 $(if $(filter VSS,$*),--ground) \
	    --title "bin_writer $* virus drop (estimate)" --out $@
