# functional ECO of the routed slice: the frozen RTL with the patches of
# eco/ is synthesized again and brought into the frozen slice's routed
# database, whose pins, outline, macros and grid stay as they are
ECO := $(BUILD)/bin_slice_eco
ECO_RTL := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_rtl_sources := $(sort $(wildcard rtl/*/*.sv rtl/*/*.v))
ECO_SLICE_RTL := $(patsubst rtl/%,$(ECO_RTL)/rtl/%,$(SLICE_RTL))
eco_env = RESULTS_DIR=$(ECO) REPORTS_DIR=$(ECO)/reports SDC_FILE=$(SLICE_SDC) MACROS="$(SLICE_MACROS)"

.PHONY: eco-rtl eco-synth eco-final eco-views eco-layout-check eco-equiv eco-signoff eco-checks
eco-rtl: $(ECO_RTL)/patched
eco-synth: $(ECO)/1_synth.v
eco-final: $(ECO)/6_final.gds $(ECO)/6_final.odb
eco-views: $(ECO)/views/bin_slice.lef
eco-layout-check: $(ECO)/reports/layout_check.txt
eco-equiv: $(ECO)/6_equiv.proved
eco-signoff: $(ECO)/reports/signoff.txt

# the patched copy of the RTL
$(ECO_RTL)/patched.hash: $(eco_rtl_sources) $(ECO_PATCHES) FORCE
	$(call inputs_hash,$(ECO_PATCHES))

$(ECO_RTL)/patched: $(ECO_RTL)/patched.hash
	rm -rf $(ECO_RTL)/rtl
	cp -r rtl $(ECO_RTL)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_RTL) < $$patch; done
	touch $@

$(ECO_SLICE_RTL): $(ECO_RTL)/patched

# synthesis of the patched slice as for the frozen one
$(ECO)/1_synth.hash: $(ECO_RTL)/patched $(ECO_SLICE_RTL) $(slice_sdc_files) $(slice_macro_libs) tools/synth.tcl FORCE
	$(call inputs_hash,$(SYNTH) $(slow_libs) $(dont_use))

$(ECO)/1_synth.v: $(ECO)/1_synth.hash
	mkdir -p $(ECO)/reports $(ECO)/logs
	$(SYNTH) top=bin_slice "rtl=$(ECO_SLICE_RTL)" sdc=$(SLICE_SDC) sdc_dirs=/opt/signoff \
	    "libs=$(slow_libs)" "macro_libs=$(slice_macro_libs)" "dont_use=$(dont_use)" \
	    netlist=$@ reports=$(ECO)/reports stages=$(ECO)/1_synth_stages threads=$(THREADS) \
	    2>&1 | tee $(ECO)/logs/1_synth.log

# the patched netlist with the frozen slice's scan chains
$(ECO)/1_synth_scan.v: $(ECO)/1_synth.v $(SLICE)/6_final.v scripts/eco_scan.py
	$(PYTHON) scripts/eco_scan.py --routed $(SLICE)/6_final.v --synth $< --out $@

# the edit of the routed database, its routing, repair and extraction
$(ECO)/6_final.hash: $(ECO)/1_synth_scan.v $(SLICE)/6_final.odb $(slice_sdc_files) $(slice_macro_libs) \
	    flow/bin_slice/functional_eco.tcl tools/pnr_eco.tcl $(slice_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs))

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO)/reports/6_final.clock.txt &: $(ECO)/6_final.hash
	$(eco_env) CORNERS="SS FF" PNR_SETTINGS=tools/pnr_eco.tcl FROZEN_DB=$(SLICE)/6_final.odb \
	    ECO_NETLIST=$(ECO)/1_synth_scan.v $(PNR) flow/bin_slice/functional_eco.tcl 2>&1 | tee $(ECO)/logs/6_final.log

$(ECO)/6_final.gds: $(ECO)/6_final.def scripts/def_to_gds.py
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $< --top bin_slice --out $@ \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(slice_lefs:%=--lef %) $(slice_gds:%=--gds %) --allow-empty 'fakeregfile_.*' \
	    2>&1 | tee $(ECO)/logs/6_final_gds.log

# timing views and abstract, one corner a session, from the frozen floorplan's plan
$(ECO)/2_floorplan.plan.tcl: $(SLICE)/2_floorplan.plan.tcl
	mkdir -p $(@D)
	cp $< $@

$(ECO)/views/views.hash: $(ECO)/6_final.odb $(ECO)/6_final.spef $(ECO)/2_floorplan.plan.tcl $(slice_sdc_files) \
	    $(slice_macro_libs) flow/bin_slice/views.tcl $(slice_flow) FORCE
	$(call inputs_hash,$(PNR))

$(ECO)/views/bin_slice.lef $(ECO)/views/bin_slice_SS.lib $(ECO)/views/bin_slice_TT.lib $(ECO)/views/bin_slice_FF.lib &: $(ECO)/views/views.hash
	for corner in SS TT FF; do \
	    $(eco_env) CORNERS=$$corner VIEWS_DIR=$(ECO)/views $(PNR) flow/bin_slice/views.tcl \
	    2>&1 | tee $(ECO)/logs/7_views_$$corner.log; \
	done

# skew, thresholds, utilization, pins and layers, as for the frozen slice,
# and the pins, macros and grid against the frozen layout
$(ECO)/reports/layout_check.txt: $(ECO)/6_final.def $(ECO)/reports/6_final.clock.txt $(ECO)/2_floorplan.plan.tcl \
	    $(SLICE)/6_final.def signoff/bin_slice.limits.toml scripts/check_layout.py scripts/check_floorplan.py \
	    scripts/eco_compare.py
	{ $(PYTHON) scripts/check_layout.py --def $(ECO)/6_final.def --plan $(ECO)/2_floorplan.plan.tcl \
	    --clock $(ECO)/reports/6_final.clock.txt --limits signoff/bin_slice.limits.toml \
	    $(slice_lefs:%=--lef %) && \
	  $(PYTHON) scripts/eco_compare.py --frozen $(SLICE)/6_final.def --eco $(ECO)/6_final.def; } | tee $@.new
	mv $@.new $@

# equivalence of the edited, routed netlist with the patched RTL, as for the
# placed frozen slice
eco_equiv = $(shell mkdir -p $(ECO) && realpath $(ECO))/equiv
$(ECO)/6_equiv.hash: $(ECO)/6_final.v $(ECO_RTL)/patched $(slice_macro_libs) $(EQUIV_JOB_TEMPLATE) tools/tools.mk \
	    scripts/drop_ports.py FORCE
	$(call inputs_hash,$(EQUIV) $(EQUIV_X) $(slow_libs))

$(ECO)/6_equiv.proved: $(ECO)/6_equiv.hash
	rm -rf $(eco_equiv) && mkdir -p $(eco_equiv)/in
	$(call EQUIV_REFERENCE,bin_slice,$(ECO_SLICE_RTL),$(slow_libs) $(slice_macro_libs),scan_out,$(eco_equiv)/in/reference.v)
	$(PYTHON) scripts/drop_ports.py $(ECO)/6_final.v $(eco_equiv)/in/netlist.v scan_out
	cp -r $(ECO)/1_synth_stages $(eco_equiv)/in/stages
	$(call EQUIV_JOB_FILE,$(EQUIV_JOB_TEMPLATE),$(eco_equiv)/job.yaml,bin_slice,$(abspath $(slow_libs) $(slice_macro_libs)),clk,scan_en: 0,in/stages,1800,$(THREADS),$(eco_equiv)/in/reference.v.findings,rst_n: 0,4)
	cd $(eco_equiv) && $(EQUIV) job.yaml 2>&1 | tee $(eco_equiv)/run.log
	touch $@

# sign-off of the edited slice, after the frozen slice's own
$(ECO)/reports/signoff.txt: $(ECO)/6_final.gds $(ECO)/6_final.def $(ECO)/views/bin_slice.lef \
	    $(ECO)/reports/layout_check.txt $(ECO)/6_equiv.proved $(ECO_RTL)/patched $(SLICE)/reports/signoff.txt FORCE
	signoff run signoff/bin_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $@.new
	mv $@.new $@

# the top with the edited slice: the top's own layout, the edited slice's
# GDS in the merge and its views in timing
TOP_ECO := $(BUILD)/bin_writer_eco
eco_top_gds_lefs := $(filter-out $(slice_view_lef),$(top_gds_lefs)) $(ECO)/views/bin_slice.lef
eco_top_gds_libraries := $(filter-out $(SLICE)/6_final.gds,$(top_gds_libraries)) $(ECO)/6_final.gds

.PHONY: eco-top-final eco-top-signoff
eco-top-final: $(TOP_ECO)/6_final.gds
eco-top-signoff: $(TOP_ECO)/reports/signoff.txt

$(TOP_ECO)/6_final.gds: $(TOP)/6_final.def $(ECO)/6_final.gds $(ECO)/views/bin_slice.lef scripts/top_gds.py
	mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	klayout -zz -r scripts/top_gds.py -rd def=$< -rd out=$@.new -rd top=bin_writer \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lefs=$(abspath $(eco_top_gds_lefs))" \
	    -rd "gds=$(abspath $(eco_top_gds_libraries))" -rd "empty=fakeregfile_*" 2>&1 | tee $(TOP_ECO)/logs/6_final_gds.log
	mv $@.new $@

# the top's abstract and timing views with the edited slice's views, one
# corner a session
$(TOP_ECO)/abstract/bin_writer.lef $(TOP_ECO)/abstract/bin_writer_SS.lib $(TOP_ECO)/abstract/bin_writer_TT.lib $(TOP_ECO)/abstract/bin_writer_FF.lib &: \
	    $(TOP)/6_final.odb $(TOP)/6_final.spef $(ECO)/views/bin_slice.lef $(ECO)/views/bin_slice_SS.lib \
	    flow/bin_writer/views.tcl $(top_sdc_files)
	mkdir -p $(TOP_ECO)/logs
	for corner in SS TT FF; do \
	    $(top_env) SLICE_LEF=$(ECO)/views/bin_slice.lef SLICE_LIB=$(ECO)/views/bin_slice_SS.lib \
	    CORNERS=$$corner VIEWS_DIR=$(TOP_ECO)/abstract $(PNR) flow/bin_writer/views.tcl \
	    2>&1 | tee $(TOP_ECO)/logs/7_views_$$corner.log; \
	done

.PHONY: eco-top-bumps-check
eco-top-bumps-check: $(TOP)/2_floorplan.bumps.toml
	tclsh flow/bin_writer/bump_sources.tcl $(TOP)/2_floorplan.bumps.toml signoff/bin_writer_eco.toml check

$(TOP_ECO)/reports/signoff.txt: $(TOP_ECO)/6_final.gds $(TOP)/6_final.def $(TOP)/reports/layout_check.txt \
	    $(ECO)/reports/signoff.txt eco-top-bumps-check FORCE
	signoff run signoff/bin_writer_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $@.new
	mv $@.new $@

# the own checks on the edited slice's netlists and the parasitics of its
# sign-off and of the top's with it
eco-checks: $(cell_models) $(ECO_RTL)/patched
	$(MAKE) check-scan check-reset check-bist check-flat-timing CHECKS=$(BUILD)/checks_eco \
	    SLICE_RTL="$(ECO_SLICE_RTL)" TOP_RTL="$(patsubst rtl/%,$(ECO_RTL)/rtl/%,$(TOP_RTL))" CHECK_SLICE_NETLIST=$(ECO)/6_final.v CHECK_TOP_NETLIST=$(TOP)/6_final.v \
	    FLAT_SLICE_NETLIST=$(BUILD)/signoff/bin_slice-eco/layout/final.v \
	    FLAT_SLICE_SPEF=$(BUILD)/signoff/bin_slice-eco/parasitics/@CORNER@.spef \
	    FLAT_TOP_NETLIST=$(BUILD)/signoff/bin_writer-eco/layout/final.v \
	    FLAT_TOP_SPEF=$(BUILD)/signoff/bin_writer-eco/parasitics/@CORNER@.spef
