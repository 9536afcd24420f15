CHECKS ?= $(BUILD)/checks
CHECK_THREADS ?= 4
SIM_OPTIONS ?= $(call SIM_THREADS,$(CHECK_THREADS))

# netlists under test, the placed ones until the routed ones exist
CHECK_SLICE_NETLIST ?= $(SLICE)/3_place.v
CHECK_TOP_NETLIST ?= $(TOP)/3_place.v

cell_models := $(CHECKS)/cells/asap7_cells.v
macro_models := $(sort $(wildcard rtl/models/*.v))
simulation = --cells $(cell_models) --models $(macro_models) --simulator "$(SIM)" --simulator-options "$(SIM_OPTIONS)"

.PHONY: checks check-scan check-reset check-reset-rtl check-bist check-flat-timing check-flat-timing-estimate check-queue-index
checks: check-scan check-reset check-bist check-flat-timing check-queue-index

# the kit's RVT models under every threshold's names, without timing checks
$(cell_models): tests/scan/cell_models.py
	$(PYTHON) tests/scan/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

# scan shift through every chain of the slice, and of the top with the slices inside
check-scan: $(cell_models)
	$(PYTHON) tests/scan/scan_shift.py --top bin_slice --netlist $(CHECK_SLICE_NETLIST) \
	    --work $(CHECKS)/scan_slice $(simulation)
	$(PYTHON) tests/scan/scan_shift.py --top bin_writer --netlist $(CHECK_TOP_NETLIST) \
	    --slice-netlist $(CHECK_SLICE_NETLIST) --work $(CHECKS)/scan_top $(simulation)

# control outputs known after each reset, in four states
check-reset-rtl: $(cell_models)
	$(PYTHON) tests/xreset/xreset.py --top bin_slice --design $(SLICE_RTL) \
	    --work $(CHECKS)/reset_slice_rtl $(simulation)
	$(PYTHON) tests/xreset/xreset.py --top bin_writer --design $(SLICE_RTL) $(filter-out $(SLICE_RTL),$(TOP_RTL)) \
	    --work $(CHECKS)/reset_top_rtl $(simulation)

check-reset: check-reset-rtl
	$(PYTHON) tests/xreset/xreset.py --top bin_slice --design $(CHECK_SLICE_NETLIST) \
	    --work $(CHECKS)/reset_slice $(simulation)
	$(PYTHON) tests/xreset/xreset.py --top bin_writer --design $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) \
	    --work $(CHECKS)/reset_top $(simulation)

# every bench run with the primitive queue's index check bound in
check-queue-index: $(cell_models)
	$(PYTHON) tests/queue_index.py --work $(CHECKS)/queue_index $(simulation)

# memory test with no fault and with one stuck bit in each of two macros
check-bist: $(cell_models)
	$(PYTHON) tests/bist_netlist/bist_netlist.py --top bin_slice --design $(CHECK_SLICE_NETLIST) \
	    --work $(CHECKS)/bist_slice $(simulation)
	$(PYTHON) tests/bist_netlist/bist_netlist.py --top bin_writer --design $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) \
	    --work $(CHECKS)/bist_top $(simulation)

# flat timing of both levels at SS and FF in every mode, from the netlists
# and parasitics of the last sign-off run of each level
FLAT_MODES := func shift capture
FLAT_CORNERS := SS FF
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/bin_writer/layout/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/bin_slice/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/bin_writer/parasitics/@CORNER@.spef
FLAT_SLICE_SPEF ?= $(BUILD)/signoff/bin_slice/parasitics/@CORNER@.spef
FLAT_PARASITICS ?= extracted
FLAT_SKEW_HIERARCHY_PS ?= 100
FLAT_SKEW_SLICE_PS ?= 80
flat_env = MACROS="$(SLICE_MACROS)" FLAT_SKEW_HIERARCHY_PS=$(FLAT_SKEW_HIERARCHY_PS) \
	FLAT_SKEW_SLICE_PS=$(FLAT_SKEW_SLICE_PS)

# the two corners of a mode run side by side, each on half of CHECK_THREADS;
# every session runs, and any failure fails the target
FLAT_THREADS ?= 2
# the timing sessions run in OpenSTA with the netlists linked flat. The
# place-and-route tool's own timer, with the eight slices linked in one
# session, gave two of them arc delays that its own delay report in the same
# session does not give (a full adder's carry-in arc at 91.1 ps max and
# -12.6 ps min, against 56.8 ps in the other six and in the slice alone) and
# read setup at -22.3 ps; OpenROAD with the hierarchy kept left the top's
# parasitics off the nets that leave a slice (2.2 fF where the top's SPEF
# gives 14.3 fF) and read hold at -7.6 ps there (runs/release11_signoff.rst)
FLAT_STA ?= sta -no_splash -exit
define flat_runs
status=0; \
for mode in $(FLAT_MODES); do \
    sessions=""; \
    for corner in $(FLAT_CORNERS); do \
        $(flat_env) THREADS=$(FLAT_THREADS) FLAT_STEP=timing FLAT_MODE=$$mode FLAT_CORNER=$$corner \
        FLAT_REPORTS=$(1) FLAT_TOP_NETLIST=$(2) FLAT_SLICE_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_SLICE_SPEF=$(5) \
        FLAT_PARASITICS=$(6) FLAT_CLOCKS=$(7) \
        $(FLAT_STA) scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 & \
        sessions="$$sessions $$!"; \
    done; \
    for session in $$sessions; do wait $$session || status=1; done; \
    for corner in $(FLAT_CORNERS); do \
        if [ -s $(1)/$${mode}_$$corner.summary.txt ]; then \
            sed -n 's/^result /'"$$mode $$corner"': /p' $(1)/$${mode}_$$corner.summary.txt; \
        else \
            echo "$$mode $$corner: FAIL no result, see $(1)/$${mode}_$$corner.log"; status=1; \
        fi; \
    done; \
done; \
exit $$status
endef

check-flat-timing: $(slice_macro_libs)
	mkdir -p $(CHECKS)/flat
	rm -f $(CHECKS)/flat/*.summary.txt
	@$(call flat_runs,$(CHECKS)/flat,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_PARASITICS),propagated)

# the same from the placed databases, with wires estimated from placement; its
# figures are estimates, and with ideal clocks before the trees its skew is not
# measured (FLAT_ESTIMATE_CLOCKS=propagated once both levels have a tree)
FLAT_TOP_DB ?= $(TOP)/3_place.odb
FLAT_SLICE_DB ?= $(SLICE)/3_place.odb
FLAT_SLICE_VIEW ?= $(SLICE_VIEWS)/bin_slice_SS.lib
FLAT_ESTIMATE_CLOCKS ?= ideal
flat_estimate := $(CHECKS)/flat_estimate

check-flat-timing-estimate: $(slice_macro_libs)
	mkdir -p $(flat_estimate)
	rm -f $(flat_estimate)/*.summary.txt
	$(flat_env) THREADS=$(CHECK_THREADS) FLAT_STEP=estimate FLAT_REPORTS=$(flat_estimate) FLAT_DB=$(FLAT_SLICE_DB) \
	    FLAT_SDC=$(SLICE_SDC) FLAT_SPEF=$(flat_estimate)/bin_slice.spef \
	    $(PNR) scripts/flat_timing.tcl > $(flat_estimate)/estimate_slice.log 2>&1
	$(flat_env) THREADS=$(CHECK_THREADS) FLAT_STEP=estimate FLAT_REPORTS=$(flat_estimate) FLAT_DB=$(FLAT_TOP_DB) FLAT_BLOCK_LIB=$(FLAT_SLICE_VIEW) \
	    FLAT_SDC=$(TOP_SDC) FLAT_SPEF=$(flat_estimate)/bin_writer.spef \
	    $(PNR) scripts/flat_timing.tcl > $(flat_estimate)/estimate_top.log 2>&1
	@$(call flat_runs,$(flat_estimate),$(FLAT_TOP_DB:.odb=.v),$(FLAT_SLICE_DB:.odb=.v),$(flat_estimate)/bin_writer.spef,$(flat_estimate)/bin_slice.spef,estimate,$(FLAT_ESTIMATE_CLOCKS))

# rotation over several rows at slice level: every case of tests/cases/rotation in its own
# run, the lists checked by the testbench and each rate against the goal here; a patched
# copy of the RTL folder can stand in through RATE_RTL_DIR
RATE ?= $(BUILD)/slice_rate
RATE_RTL_DIR ?= rtl
RATE_THREADS ?= 2
RATE_TIMEOUT ?= 300
RATE_GOAL := 990
rate_cases := tests/cases/rotation/cases.svh
rate_sources = $(cell_models) $(sort $(wildcard $(RATE_RTL_DIR)/models/*.v)) $(RATE_RTL_DIR)/common/clock_gate.sv \
	$(sort $(wildcard $(RATE_RTL_DIR)/slice/*.sv)) tb/slice_rate_tb.sv

.PHONY: check-slice-rate
check-slice-rate: $(cell_models)
	mkdir -p $(RATE)
	printf '%s\n' $(abspath $(rate_sources)) > $(RATE)/sources.f
	@status=0; \
	for name in $$(sed -n 's/^ *"\([a-z0-9_]*\)": return .*/\1/p' $(rate_cases)); do \
	    log=$(RATE)/$$name.log; \
	    code=0; \
	    timeout $(RATE_TIMEOUT) $(SIM) $(call SIM_THREADS,$(RATE_THREADS)) -I . -f $(RATE)/sources.f \
	        --top slice_rate_tb +case=$$name > $$log 2>&1 || code=$$?; \
	    figure=$$(sed -n 's/^FIGURE rotation_prims_per_kcycle \([0-9]*\)$$/\1/p' $$log); \
	    if [ $$code -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|ERROR|[Aa]ssertion failed' $$log; then \
	        echo "$$name: FAIL, exit $$code, see $$log"; \
	        grep -E 'ERROR|[Aa]ssertion' $$log | head -n 3 || true; \
	        status=1; \
	    elif [ -z "$$figure" ]; then \
	        echo "$$name: FAIL, no figure, see $$log"; \
	        status=1; \
	    elif [ $$figure -lt $(RATE_GOAL) ]; then \
	        echo "$$name: FIGURE rotation_prims_per_kcycle $$figure, below $(RATE_GOAL)"; \
	        status=1; \
	    else \
	        echo "$$name: FIGURE rotation_prims_per_kcycle $$figure"; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "slice rate: PASS"; else echo "slice rate: FAIL"; fi; \
	exit $$status
