SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export VT_ORDER := LVT SLVT RVT
export MACRO_LIB_DIR := $(BUILD)/lib
export THREADS

# standard cells at the slow corner in threshold order, macros last
slow_libs := $(foreach vt,$(VT_ORDER),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
dont_use := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF*

.PHONY: all ci ci-flow FORCE
# both levels to GDS and the hand-off views of each
all: handoff
# CI shares the machine's threads out among its chains; the flow inside it
# keeps a pinned thread count of its own
CI_JOBS ?= $(shell nproc)
ci:
	$(PYTHON) tests/run_ci.py --jobs $(CI_JOBS)

# content stamps: a stage's .hash file holds a hash of its inputs' contents
# and of the words given, and is rewritten only when that hash changes, so
# a stage reruns on a change of content and not of date
define inputs_hash
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# macro views without internal power
$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/macro_lib.py
	$(PYTHON) scripts/macro_lib.py $< $@

# slice
SLICE := $(BUILD)/bin_slice
# the slice uses the clock-gate wrapper alone of the common modules
SLICE_RTL ?= rtl/common/clock_gate.sv $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC ?= constraints/bin_slice/func.sdc
SLICE_MACROS := fakeregfile_32x46 fakeregfile_128x64
slice_macro_libs := $(SLICE_MACROS:%=$(BUILD)/lib/%.lib)
slice_sdc_files = $(wildcard $(dir $(SLICE_SDC))*.sdc)
slice_flow := flow/bin_slice/setup.tcl $(wildcard flow/lib/*.tcl)
slice_env = RESULTS_DIR=$(SLICE) REPORTS_DIR=$(SLICE)/reports SDC_FILE=$(SLICE_SDC) MACROS="$(SLICE_MACROS)"

.PHONY: slice-synth slice-floorplan slice-place slice-equiv slice-check
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb
slice-equiv: $(SLICE)/4_equiv.proved
slice-check: $(SLICE)/reports/floorplan_check.txt

$(SLICE)/1_synth.hash: $(SLICE_RTL) $(slice_sdc_files) $(slice_macro_libs) tools/synth.tcl FORCE
	$(call inputs_hash,$(SYNTH) $(slow_libs) $(dont_use))

$(SLICE)/1_synth.v: $(SLICE)/1_synth.hash
	mkdir -p $(SLICE)/reports $(SLICE)/logs
	$(SYNTH) top=bin_slice "rtl=$(SLICE_RTL)" sdc=$(SLICE_SDC) sdc_dirs=/opt/signoff \
	    "libs=$(slow_libs)" "macro_libs=$(slice_macro_libs)" "dont_use=$(dont_use)" \
	    netlist=$@ reports=$(SLICE)/reports stages=$(SLICE)/1_synth_stages threads=$(THREADS) \
	    2>&1 | tee $(SLICE)/logs/1_synth.log

$(SLICE)/2_floorplan.hash: $(SLICE)/1_synth.v $(slice_sdc_files) $(slice_macro_libs) flow/bin_slice/floorplan.tcl $(slice_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs))

$(SLICE)/2_floorplan.odb $(SLICE)/2_floorplan.def $(SLICE)/2_floorplan.plan.tcl &: $(SLICE)/2_floorplan.hash
	$(slice_env) $(PNR) flow/bin_slice/floorplan.tcl 2>&1 | tee $(SLICE)/logs/2_floorplan.log

$(SLICE)/3_place.hash: $(SLICE)/2_floorplan.odb $(slice_sdc_files) $(slice_macro_libs) flow/bin_slice/place.tcl $(slice_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs))

$(SLICE)/3_place.odb $(SLICE)/3_place.def $(SLICE)/3_place.v $(SLICE)/3_1_scan.def &: $(SLICE)/3_place.hash
	$(slice_env) $(PNR) flow/bin_slice/place.tcl 2>&1 | tee $(SLICE)/logs/3_place.log

# clock tree, routing and the final layout are repaired at the slow and the
# fast corner together
slice_late_env = $(slice_env) CORNERS="SS FF"

.PHONY: slice-cts slice-route slice-final slice-views slice-layout-check slice-signoff slice-pictures signoff
slice-cts: $(SLICE)/4_cts.odb
slice-route: $(SLICE)/5_route.odb
slice-final: $(SLICE)/6_final.gds $(SLICE)/6_final.odb
slice-views: $(SLICE)/views/bin_slice.lef
slice-layout-check: $(SLICE)/reports/layout_check.txt
slice-signoff: $(SLICE)/reports/signoff.txt
slice-pictures: runs/bin_slice_layout.png runs/bin_slice_drop_VDD.png runs/bin_slice_drop_VSS.png

$(SLICE)/4_cts.hash: $(SLICE)/3_place.odb $(slice_sdc_files) $(slice_macro_libs) flow/bin_slice/clock.tcl $(slice_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs))

$(SLICE)/4_cts.odb $(SLICE)/4_cts.def $(SLICE)/4_cts.v &: $(SLICE)/4_cts.hash
	$(slice_late_env) $(PNR) flow/bin_slice/clock.tcl 2>&1 | tee $(SLICE)/logs/4_cts.log

$(SLICE)/5_route.hash: $(SLICE)/4_cts.odb $(slice_sdc_files) $(slice_macro_libs) flow/bin_slice/route.tcl $(slice_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs))

$(SLICE)/5_route.odb $(SLICE)/5_route.def $(SLICE)/5_route.v &: $(SLICE)/5_route.hash
	$(slice_late_env) $(PNR) flow/bin_slice/route.tcl 2>&1 | tee $(SLICE)/logs/5_route.log

# timing repair on extracted wires, and routing of what it changed
$(SLICE)/5_2_eco.hash: $(SLICE)/5_route.odb $(slice_sdc_files) $(slice_macro_libs) flow/bin_slice/eco.tcl $(slice_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs))

$(SLICE)/5_2_eco.odb $(SLICE)/5_2_eco.def $(SLICE)/5_2_eco.v &: $(SLICE)/5_2_eco.hash
	$(slice_late_env) $(PNR) flow/bin_slice/eco.tcl 2>&1 | tee $(SLICE)/logs/5_2_eco.log

$(SLICE)/6_final.hash: $(SLICE)/5_2_eco.odb $(slice_sdc_files) $(slice_macro_libs) flow/bin_slice/finish.tcl $(slice_flow) FORCE
	$(call inputs_hash,$(PNR) $(slow_libs))

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef $(SLICE)/reports/6_final.clock.txt &: $(SLICE)/6_final.hash
	$(slice_late_env) $(PNR) flow/bin_slice/finish.tcl 2>&1 | tee $(SLICE)/logs/6_final.log

# the layout with the cells' own layouts; the register files have none and
# stay black boxes
slice_gds := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE)/6_final.gds: $(SLICE)/6_final.def scripts/def_to_gds.py
	$(KLAYOUT_PYTHON) scripts/def_to_gds.py --def $< --top bin_slice --out $@ \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(slice_lefs:%=--lef %) $(slice_gds:%=--gds %) --allow-empty 'fakeregfile_.*' \
	    2>&1 | tee $(SLICE)/logs/6_final_gds.log

# timing views, one corner a session, and the abstract
$(SLICE)/views/views.hash: $(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE)/2_floorplan.plan.tcl $(slice_sdc_files) \
	    $(slice_macro_libs) flow/bin_slice/views.tcl $(slice_flow) FORCE
	$(call inputs_hash,$(PNR))

$(SLICE)/views/bin_slice.lef $(SLICE)/views/bin_slice_SS.lib $(SLICE)/views/bin_slice_TT.lib $(SLICE)/views/bin_slice_FF.lib &: $(SLICE)/views/views.hash
	for corner in SS TT FF; do \
	    $(slice_env) CORNERS=$$corner VIEWS_DIR=$(SLICE)/views $(PNR) flow/bin_slice/views.tcl \
	    2>&1 | tee $(SLICE)/logs/7_views_$$corner.log; \
	done

# skew, thresholds, utilization, pins and layers of the routed slice
$(SLICE)/reports/layout_check.txt: $(SLICE)/6_final.def $(SLICE)/reports/6_final.clock.txt $(SLICE)/2_floorplan.plan.tcl \
	    signoff/bin_slice.limits.toml scripts/check_layout.py scripts/check_floorplan.py
	$(PYTHON) scripts/check_layout.py --def $(SLICE)/6_final.def --plan $(SLICE)/2_floorplan.plan.tcl \
	    --clock $(SLICE)/reports/6_final.clock.txt --limits signoff/bin_slice.limits.toml \
	    $(slice_lefs:%=--lef %) | tee $@.new
	mv $@.new $@

# sign-off of the slice; it needs about 20 GB and runs with fewer cores than
# the flow
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=
$(SLICE)/reports/signoff.txt: $(SLICE)/6_final.gds $(SLICE)/6_final.def $(SLICE)/views/bin_slice.lef \
	    $(SLICE)/reports/layout_check.txt FORCE
	signoff run signoff/bin_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $@.new
	mv $@.new $@

# pictures of the slice and of its drop at the virus load, from the last
# sign-off run; FF is the power corner, at 0.77 V
runs/bin_slice_layout.png: $(SLICE)/6_final.gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $< --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	    --out $@ --width 500 --show 20/0 30/0 40/0 50/0 60/0 100/0 235/0

runs/bin_slice_drop_%.png: $(BUILD)/signoff/bin_slice/ir/%.voltage.csv scripts/drop_map.py
	$(KLAYOUT_PYTHON) scripts/drop_map.py --voltages $< --supply 0.77 $(if $(filter VSS,$*),--ground) \
	    --title "bin_slice $* virus drop (estimate)" --out $@

# equivalence of the placed, scan-stitched netlist with the RTL; the scan
# outputs are taken off both sides and scan_en is held low. The proof starts
# from rst_n held low for four cycles, the shortest reset that the interface
# allows.
slice_equiv = $(shell mkdir -p $(SLICE) && realpath $(SLICE))/equiv
$(SLICE)/4_equiv.hash: $(SLICE)/3_place.v $(SLICE_RTL) $(slice_macro_libs) $(EQUIV_JOB_TEMPLATE) tools/tools.mk scripts/drop_ports.py FORCE
	$(call inputs_hash,$(EQUIV) $(EQUIV_X) $(slow_libs))

$(SLICE)/4_equiv.proved: $(SLICE)/4_equiv.hash
	rm -rf $(slice_equiv) && mkdir -p $(slice_equiv)/in
	$(call EQUIV_REFERENCE,bin_slice,$(SLICE_RTL),$(slow_libs) $(slice_macro_libs),scan_out,$(slice_equiv)/in/reference.v)
	$(PYTHON) scripts/drop_ports.py $(SLICE)/3_place.v $(slice_equiv)/in/netlist.v scan_out
	cp -r $(SLICE)/1_synth_stages $(slice_equiv)/in/stages
	$(call EQUIV_JOB_FILE,$(EQUIV_JOB_TEMPLATE),$(slice_equiv)/job.yaml,bin_slice,$(abspath $(slow_libs) $(slice_macro_libs)),clk,scan_en: 0,in/stages,600,$(THREADS),$(slice_equiv)/in/reference.v.findings,rst_n: 0,4)
	cd $(slice_equiv) && $(EQUIV) job.yaml 2>&1 | tee $(slice_equiv)/run.log
	touch $@

# a changed copy of the slice's RTL (an rtl folder, COPY_RTL) synthesized in
# COPY_DIR and proved against COPY_GOLDEN with the job of slice-equiv
COPY_RTL ?=
COPY_GOLDEN ?= rtl
COPY_DIR ?=
COPY_WALL ?= 1800
copy_dir = $(shell mkdir -p $(COPY_DIR) && realpath $(COPY_DIR))
.PHONY: slice-equiv-copy
slice-equiv-copy: $(slice_macro_libs)
	test -d '$(COPY_RTL)' && test -n '$(COPY_DIR)'
	rm -rf $(copy_dir)/equiv && mkdir -p $(copy_dir)/equiv/in $(copy_dir)/reports
	$(SYNTH) top=bin_slice "rtl=$(patsubst rtl/%,$(COPY_RTL)/%,$(SLICE_RTL))" sdc=$(SLICE_SDC) sdc_dirs=/opt/signoff \
	    "libs=$(slow_libs)" "macro_libs=$(slice_macro_libs)" "dont_use=$(dont_use)" \
	    netlist=$(copy_dir)/1_synth.v reports=$(copy_dir)/reports stages=$(copy_dir)/equiv/in/stages threads=$(THREADS) \
	    2>&1 | tee $(copy_dir)/synth.log
	$(call EQUIV_REFERENCE,bin_slice,$(patsubst rtl/%,$(COPY_GOLDEN)/%,$(SLICE_RTL)),$(slow_libs) $(slice_macro_libs),scan_out,$(copy_dir)/equiv/in/reference.v)
	$(PYTHON) scripts/drop_ports.py $(copy_dir)/1_synth.v $(copy_dir)/equiv/in/netlist.v scan_out
	$(call EQUIV_JOB_FILE,$(EQUIV_JOB_TEMPLATE),$(copy_dir)/equiv/job.yaml,bin_slice,$(abspath $(slow_libs) $(slice_macro_libs)),clk,scan_en: 0,in/stages,$(COPY_WALL),$(THREADS),$(copy_dir)/equiv/in/reference.v.findings,rst_n: 0,4)
	cd $(copy_dir)/equiv && $(EQUIV) job.yaml 2>&1 | tee run.log

slice_lefs := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(SLICE_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

$(SLICE)/reports/floorplan_check.txt: $(SLICE)/3_place.def $(SLICE)/3_1_scan.def $(SLICE)/2_floorplan.plan.tcl \
	    flow/bin_slice/setup.tcl signoff/bin_slice.limits.toml scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --def $(SLICE)/3_place.def --scan-def $(SLICE)/3_1_scan.def \
	    --plan $(SLICE)/2_floorplan.plan.tcl --setup flow/bin_slice/setup.tcl \
	    --limits signoff/bin_slice.limits.toml $(slice_lefs:%=--lef %) | tee $@.new
	mv $@.new $@

# what CI runs: the slice through global placement with its checks, the
# equivalence of that netlist and the floorplan check
ci-flow: slice-place slice-equiv slice-check

include flow/bin_writer/bin_writer.mk
include tests/checks.mk

# sign-off of the slice and of the top, one whole run at a time, then the
# project's own checks on the final netlists and the sign-off's parasitics
.PHONY: signoff
signoff: slice-signoff top-signoff
	$(MAKE) checks check-slice-rate CHECK_SLICE_NETLIST=$(SLICE)/6_final.v CHECK_TOP_NETLIST=$(TOP)/6_final.v

# hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist,
# SPEF and constraints
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: $(SLICE)/6_final.gds $(SLICE)/6_final.v $(SLICE)/6_final.spef $(SLICE)/views/bin_slice.lef \
	    $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP_ABSTRACT)/bin_writer.lef
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/bin_slice $(HANDOFF)/bin_writer
	cp $(SLICE)/6_final.gds $(HANDOFF)/bin_slice/bin_slice.gds
	cp $(SLICE)/6_final.v $(HANDOFF)/bin_slice/bin_slice.v
	cp $(SLICE)/6_final.spef $(HANDOFF)/bin_slice/bin_slice.spef
	cp $(SLICE)/views/bin_slice.lef $(SLICE)/views/bin_slice_SS.lib $(SLICE)/views/bin_slice_TT.lib \
	    $(SLICE)/views/bin_slice_FF.lib $(HANDOFF)/bin_slice/
	cp constraints/bin_slice/*.sdc $(HANDOFF)/bin_slice/
	cp $(TOP)/6_final.gds $(HANDOFF)/bin_writer/bin_writer.gds
	cp $(TOP)/6_final.v $(HANDOFF)/bin_writer/bin_writer.v
	cp $(TOP)/6_final.spef $(HANDOFF)/bin_writer/bin_writer.spef
	cp $(TOP_ABSTRACT)/bin_writer.lef $(TOP_ABSTRACT)/bin_writer_SS.lib $(TOP_ABSTRACT)/bin_writer_TT.lib \
	    $(TOP_ABSTRACT)/bin_writer_FF.lib $(HANDOFF)/bin_writer/
	cp constraints/bin_writer/*.sdc $(HANDOFF)/bin_writer/
	ls -l $(HANDOFF)/bin_slice $(HANDOFF)/bin_writer
