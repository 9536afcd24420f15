# Binning list writer

The binning list writer is the block of a tile-based mobile GPU that sorts the
primitives of a frame into the 1,024 bins of a 32 by 32 screen grid. It takes
one primitive a cycle from the setup and cull stage, appends its ID to the
list of every bin that its box covers, up to four bins a cycle in each of
eight slices, and writes the lists to memory as 32-byte groups on a 256-bit
AXI4 master at one beat a cycle. Software programs the heap and starts
flushes and memory BIST through an AXI4-Lite slave. The block is built in
ASAP7 for 850 MHz at SS, as a top level `bin_writer` with eight hardened
slices `bin_slice` and 64 two-port register-file macros.

![slice layout](runs/bin_slice_layout.png)

The routed slice of revision 2.1 (97.5 by 154.7 um): logic in the west band
and between the macro columns, the register files in two columns facing
west. The routed top is pictured in `doc/bin_writer.png`.

## RTL freeze

The RTL of revision 2.0 is frozen at commit 5324559: six staging slots a
lane with the slot accounting of release 1.1 (017dfc5, for the failing
slice-level rate cases) and a primitive queue of depth 8 (5324559, from the
depth sweep). Files under `rtl/` change after it only for a cause that a
report, a review or a failing test gives, and the commit names that cause.
Revision 2.1 changes the top's RTL at commit 3c8e004 for two defects that
the new port-rule tests (`tb/port_rules_tb.sv`) fail on: the heap interrupt
at a frame start that finds the heap exhausted again, and the AXI valids
while a reset pin is low. The slice's RTL is unchanged. The RTL of releases
1.0 and 1.1 was frozen at commit 0209f8f.

## Releases

Release 1.0 is commit e3c5e42, the last release that was signed off
(`runs/release_signoff.rst`, `doc/release.rst`). Release 1.1 is commit
339b391: the routed slice of release 1.0 changed by a functional ECO that
counts the staging slots more exactly (`runs/eco.rst`,
`runs/release11_signoff.rst`). It was not signed off, because three slots a
lane could not hold the slice-level rotation cases at 990 primitives per
1,000 cycles, and an ECO of the routed slice cannot add storage.

Revision 2.0 (commit 3651aa7, `runs/revision2_signoff.rst`) puts six slots
in every lane and the ECO's accounting in the RTL, and both levels are
implemented again on outlines derived from its synthesis (`doc/plan.rst`,
section Floorplan; `runs/revision2.rst`).

Revision 2.1, at the head, is revision 2.0 with the heap interrupt and the
AXI valids mended, and with a budget of 50 ps for the alignment of `clk_ctl`
to `clk_core` in the constraints (`runs/revision21_signoff.rst`). Its clean
run, `make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record` at
commit 1af5790 in a clean checkout with an empty build folder, gave SIGNOFF
PASS at both levels, the own checks passed, and the release runs of both
levels (`--release`, in the same build) passed too. It is not named a
release, because the outline goals are still to return to the locked
limits (Status).

Release 1.1's functional ECO no longer applies to the layout, and its patch
and scripts stay in `eco/release11/` and `tools/eco_release11/`; they run at
commit 339b391, where the rest of that flow stands.

## Targets and results

Figures name the run that gave them; runs/ holds the records. "Clean run" is
the run of revision 2.1 named above; "own checks" are the `make checks
check-slice-rate` that closed it. Figures from the register-file macros rest
on the kit's typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, slice | 1.176 ns at SS, 5% derates | met: setup +45.5 ps, hold +10.3 ps, all modes, SS and FF | clean run, slice |
| Clock, top | 1.176 ns / 2.352 ns | met: setup +63.9 ps, hold +9.9 ps, all modes, SS and FF; slices by their views; `clk_ctl` within 50 ps of `clk_core` | clean run, top |
| Clock, flat across the hierarchy | 1.176 ns | met in OpenSTA: setup +45.5 ps at SS, hold +9.9 ps at FF (func and capture); shift setup +3,505 ps, hold +10.9 ps at FF; crossings with `clk_ctl` 50 ps early or late: hold +21.1 ps, setup +94.4 ps | own checks, `make check-flat-timing` |
| Drain rate (`workload`: one quad in every slice with absolute entries, at eight places in turn; completions of every bin in lock step give less) | 990 beats per 1000 cycles | 995 | bench of both levels' clean runs |
| Peak rate (`peak`) | 990 primitives per 1000 cycles | 1000 in all three phases (repeated, alternating and rotating boxes) | bench of both levels' clean runs |
| Rotation over several rows at slice level | 990 primitives per 1000 cycles | met: 996, 998, 999, 1000, 991, 995, 1000 (release 1.1: 808 to 951) | `make check-slice-rate`, own checks |
| Rotation over rows of one slice at the top (13-wide boxes, 2,100 words) | no bar of the limits; 990 as for `peak` | 998 (2 rows), 994 (3), 988 (4), 991 (6), 805 to 806 (8) | `tests/top_rates.py`, `runs/top_rates.rst` |
| Skew in a slice | 80 ps | 47.5 ps (sign-off); flat 52.7 ps SS, 29.1 ps FF | clean run, slice; own checks |
| Skew across the hierarchy | 100 ps | 89.4 ps SS, 62.2 ps FF (func and capture), 68.7 ps in shift; 52.7 ps inside a slice | own checks, `make check-flat-timing` |
| SLVT share | 32% of cells | 2.2% (slice), 7.3% (top's own cells) | `make slice-layout-check`, `make top-layout-check` |
| Slice outline | 1.6:1, 52% start (the area goal waits for this revision's figure) | 97.470 x 154.710 um die (15,080 um2), 95.310 x 152.550 um core, 1.601:1, derived from the first synthesis | clean run, slice; `doc/plan.rst` |
| Die | derived from the slice (goal to return) | 476.226 x 355.860 um (169,470 um2), channels of 11.988 and 11.882 um | clean run, top |
| Slice layers | signals M1 to M6, a third of M6 kept | M2 to M6, no slice wire in the kept bands | `make slice-layout-check` |
| Top layers | signals to M7, M8 and M9 power only | M2 to M7 | `make top-layout-check` |
| Global route | no overflow | top: 1 gcell edge over by 1 track (open); slice: 3 gcell edges over by 1 track (open); detailed routing clears both | flow logs, `runs/revision21_signoff.rst` |
| IR drop, slice | 0.6% at the virus power | 0.213% (1.64 mV) VDD, 0.212% VSS, estimate | clean run, slice |
| IR drop, top | 1.8% | 0.842% (6.48 mV) VSS, 0.726% (5.59 mV) VDD at 191.1 mW, bumps at 50 um, estimate | clean run, top |
| Power, virus window at FF | about 200 mW | slice 23.25 mW; whole block 191.1 mW, estimate | clean runs |
| Coverage | 90% of lines and branches | slice 99.05% / 98.19%; top 99.22% / 98.45% | clean runs |
| Mutants | sign-off bars | slice 26 of 30, 18 of 20 control; top 26 of 30, 18 of 20 control | clean runs, `runs/mutants.rst` |
| Scan | 34 chains, shift through each | 34 chains pass on the final netlists (4 x 2,661 flops a slice, 2 top chains of 2,958) | own checks, `make check-scan` |
| Four-state reset | no control output unknown after reset | 0 unknown of 25,872 checks (top), 1,708 (slice), on the RTL and the final netlists | own checks, `make check-reset` |
| Memory BIST on netlists | clean pass, a stuck bit in each kind of macro found | pass on both final netlists (clean, and a stuck bit in a bin-state and in a group-buffer macro) | own checks, `make check-bist` |
| Queue index | read pointer below the depth in every bench run | 12 of 12 runs pass | own checks, `make check-queue-index` |
| Cells | about 25,000 a slice, 13,000 top, about 213,000 placed in all | 29,681 slice (36,518 placed), 11,919 top (19,559 placed); 311,703 placed in all (8 x 36,518 + 19,559), 46% over the estimate, from the six staging slots (`doc/plan.rst`) | clean run |

The own checks were each run once on a deliberately faulty input and failed
there (`runs/own_checks.rst`).

## Status

Revision 2.1 is signed off at both levels. Its clean run (commit 1af5790,
69 minutes) gave SIGNOFF PASS for the slice (27 checks passed) and for the
top (29 checks passed), and the own checks passed on its final netlists and
parasitics: scan shift through all 34 chains, the four-state reset, memory
BIST, the queue index check, the slice-level rotation cases, and flat timing
in OpenSTA (all six mode and corner runs and the four alignment runs of
`clk_ctl`). `runs/signoff.csv` holds the recorded figures. The release
runs in the same build gave SIGNOFF PASS at both levels (28 and 30 checks),
with every recorded figure equal.

Open, as `signoff/pending` lists:

- The slice's global route leaves three gcell edges over by one track at the
  lane 0 group buffer's pin edge, where the copies of lanes 2 and 3 cross
  the middle macro column on M6 (`runs/revision2.rst`).
- The top's global route leaves one gcell edge over by one track in the
  strip at the row channel, where the drain collectors crowd
  (`runs/revision21_signoff.rst`).

Detailed routing finds the tracks free in both. The goal is none.

Also open: the outline goals left the locked limits with the frozen
design's figures, and the derived ones (15,080 um2 for the slice, 169,470
um2 for the die, `doc/plan.rst`) are to return to them; the floorplan check
holds the 52% start meanwhile.

Known weaknesses: power, IR drop and macro timing rest on the kit's
typical-only register-file views; DRC ran on a sample of windows (36 of 160
in the slice, 346 of 1,728 at the top); the equivalence proofs of the slice
start from a four-cycle reset (`runs/equivalence.rst`); slice mutant 32 (the
issue stage's `seen` term of lane 1's hold check held at 0) survives: it
only adds holds, at most 3 primitives per 1,000 in the bench cases, and no
bench judges the rate that exactly; the other
survivors (slice 15, 16, 30, 99, 110; top 9, 19, 20, 25, 93, 105) are
argued invisible at the ports from the RTL (`runs/mutants.rst`); a copy of
the RTL whose lane 1 counts every request in flight as one of its bin in
the hold check passes the locked bench and is caught only by the stall
bench's coverage run (`runs/own_checks.rst`); at the top, boxes that rotate
over four rows of one slice give 988 primitives per 1,000 cycles and over
eight rows 805, below the 990 that `peak` holds (`runs/top_rates.rst`); the
cell counts are 46% over the specification's estimate of 213,000 placed
cells; CI's time depends on the machine's load (13.2 minutes for commit
2859612 with one three-minute top flow beside it, 29.9 minutes for commit
c3fcba3 beside a top sign-off, `runs/revision21_signoff.rst`); the bench
may list at most 12 runs, so the reset stimulus of release 1.0 went into
the `resets` run, and its window for top mutant 20 of release 1.0 depends on
the slices' timing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, wrappers, and the project's macro models |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, and the test inputs that the model generates |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: a small library and the stage scripts of each level |
| `scripts/` | the team's Python scripts (macro views, scan, checks, pictures) |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits, and the pending list |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review, integration notes |
| `runs/` | the table of runs and their records |

## Building and testing

Required tools: the installed `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`. Open tools (OpenROAD,
OpenSTA, KLayout, Verilator) do the rest.

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off of
the sources of both levels (lock, design, bench with the extra benches,
coverage, and the mutants of each level's draw), the bench with the
primitive queue's index check bound in, the slice-level rate cases, the
slice flow through global placement with its equivalence proof and floorplan
check, and the early constraint checks of both levels. Independent chains of
these steps run side by side, each with a fixed share of the machine's
threads (`CI_JOBS`, by default all of them; the flow keeps four), and the
run ends with a count of passed and failed steps.

`make` builds both levels from the RTL to GDS and collects their hand-off
views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) in
`build/handoff`. `make signoff` runs the sign-off command on the slice and
then on the top, one whole run at a time, and then the own checks on the
final netlists and the sign-off's parasitics: scan shift, the four-state
reset, memory BIST, flat timing in OpenSTA, the primitive queue's index
check and the slice-level rate cases (`make checks check-slice-rate`).
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. Stage targets:
`slice-synth` to `slice-final`, `slice-views`, `slice-layout-check`,
`top-synth` to `top-final`, `top-bumps`, `top-abstract` and
`top-layout-check`. build/ holds every generated file, and a stage runs
again only when the content of its inputs changes. The top's stages read the
slice's routed views; `SLICE_VIEWS='$(TOP)/views'` asks for rough views from
the slice's placement instead, for an early start.

Releases 1.0 and 1.1 build from their own commits: check out e3c5e42 or
339b391 in a clean clone and run `make signoff` there (release 1.1 also runs
its functional ECO, from `eco/` and `flow/bin_slice/functional_eco.tcl` of
that commit).

The SDC files source the sign-off command's SDC procedures (`/opt/signoff/sdc.tcl`)
for the port budgets, so that command must be installed where the
constraints are read.
