# top level
TOP := $(BUILD)/bin_writer
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/bin_writer/func.sdc
top_sdc_files = $(wildcard $(dir $(TOP_SDC))*.sdc)
top_flow := flow/bin_writer/setup.tcl $(wildcard flow/lib/*.tcl)

# the slice's views: rough ones from its placement until its own are written
SLICE_VIEWS ?= $(TOP)/views
slice_view_lef = $(SLICE_VIEWS)/bin_slice.lef
slice_view_lib = $(SLICE_VIEWS)/bin_slice_SS.lib
top_env = RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) MACROS= \
	SLICE_LEF=$(slice_view_lef) SLICE_LIB=$(slice_view_lib)

.PHONY: top-views top-synth top-floorplan top-place top-bumps top-early
top-views: $(TOP)/views/bin_slice.lef
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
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

# the grid's bump sources into the sign-off configuration, after a change of the grid
top-bumps: $(TOP)/2_floorplan.bumps.toml
	tclsh flow/bin_writer/bump_sources.tcl $(TOP)/2_floorplan.bumps.toml signoff/bin_writer.toml

# the top's constraints on its netlist, or on its placed layout with
# TOP_EARLY=$(TOP)/3_place.def, with the slice's views given
TOP_EARLY ?= $(TOP)/1_synth.v
$(TOP)/reports/early.txt: $(TOP_EARLY) $(slice_view_lef) $(slice_view_lib) $(top_sdc_files) signoff/bin_writer.toml FORCE
	mkdir -p $(@D)
	signoff run signoff/bin_writer.toml --early $(TOP_EARLY) -D slice_views=$(SLICE_VIEWS) -j $(THREADS) \
	    2>&1 | tee $@.new
	mv $@.new $@
