# synthesis: tools/synth.tcl takes key=value words
SYNTH := gatesyn tools/synth.tcl

# place and route: runs one flow script and exits, non-zero on a Tcl error
PNR := laypnr -no_splash -exit

# simulation
SIM := poppy sim

# simulator options for a pinned thread count: $(call SIM_THREADS,threads)
SIM_THREADS = --threads $(1) --build-threads $(1)

# equivalence, with the job written from a template
EQUIV := eqcheck --config
EQUIV_JOB_TEMPLATE := tools/eqcheck/netlist.yaml

tool_comma := ,
tool_space := $(subst ,, )

# reference of the RTL for the equivalence check, without the given outputs
# $(call EQUIV_REFERENCE,top,sources,libraries,removed outputs,file)
EQUIV_REFERENCE = gatesyn ref --top $(1) $(foreach lib,$(3),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) --findings $(5).findings -o $(5) $(2)

# unknown values of the reference: strict, the netlist has to agree whatever
# an x holds; findings, an x may take any value where the reference's findings
# show x, undriven, full_case or parallel_case lines. The proof starts from
# the reset, so an x that only a state unreachable from it can give (the
# slice's read past the last queue entry) still proves under strict.
EQUIV_X ?= strict

# the job file from its template; the job runs in a real folder, with no
# link on the way and its inputs one folder below
# $(call EQUIV_JOB_FILE,template,file,top,libraries,clocks,constants,hints,wall seconds,threads,findings,reset,reset cycles)
EQUIV_JOB_FILE = golden_x=free; \
	if [ '$(EQUIV_X)' = findings ] && grep -qE '^(x|undriven|full_case|parallel_case)\b' $(10); then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(3)|g' \
	-e 's|@LIBRARIES@|$(subst $(tool_space),$(tool_comma) ,$(strip $(4)))|' \
	-e 's|@CLOCKS@|$(subst $(tool_space),$(tool_comma) ,$(strip $(5)))|' \
	-e 's|@CONSTANTS@|$(6)|' \
	-e 's|@HINTS@|$(7)|' \
	-e 's|@WALL@|$(8)|' \
	-e 's|@THREADS@|$(9)|' \
	-e 's|@RESET@|$(11)|' \
	-e 's|@RESET_CYCLES@|$(12)|' \
	-e "s|@GOLDEN_X@|$$golden_x|" \
	$(1) > $(2)
