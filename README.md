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

The routed slice (85.2 by 135.0 um): logic in the west band and between the
macro columns, the register files in two columns facing west. The routed
top is pictured in `doc/bin_writer.png`.

## RTL freeze

The RTL is frozen at commit 0209f8f. Files under `rtl/` change after it only
for a cause that a report, a review or a failing test gives, and the commit
names that cause.

## Releases

Release 1.0 is commit e3c5e42. Its figures come from the release runs of
that commit in a clean checkout (`runs/release_signoff.rst`), and
`doc/release.rst` lists the views, the figures, and what was run and what
was not. Since then the top's layout was changed to close its global route
(the links over the slices on M6 and M7, the pins kept clear of the clock's
entry) and its flat timing (the strip's clock balance, delay cells at the
ends behind the input ports and the control clock), and signed off again
(`runs/closure_signoff.rst`).

Release 1.1 changes the routed slice by a functional ECO, as a block takes
a fix after hand-off. Its baseline is commit ccbc1a6, which holds the frozen
design together with the slice-level rotation test and the equivalence runs
of the surviving mutants. From that commit on, `rtl/`, `tb/` and the flow
scripts of the frozen design are not edited, so that `make` rebuilds the
frozen databases bit for bit. The change is the patch in `eco/`, which
`make eco-rtl` applies to a copy of the RTL (`build/eco/rtl`). The frozen
slice's routed database takes on the patched logic in a scripted ECO stage
(`flow/bin_slice/functional_eco.tcl`), with the slice's pins, outline,
register files and power grid unchanged, so the top's layout does not move;
the top is signed off again with the edited slice's views and GDS. The ECO
counts the staging slots more exactly and sends a group a cycle sooner
(`runs/eco.rst`). It raises the slice-level rotation cases, but not to the
990 primitives per 1,000 cycles of the `peak` patterns: that takes six
staging slots a lane, which is storage that an ECO of the routed slice
cannot add. Release 1.1 is commit 339b391; its clean run and release run
are in `runs/release11_signoff.rst`, and it is not signed off (Status).
After it, flat timing moved to OpenSTA (`tests/checks.mk`), since the
place-and-route tool's timer gave wrong arc delays with eight slices linked.

## Targets and results

Figures name the run that gave them; runs/ holds the records. "Clean run" is
`make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` at commit
339b391 (release 1.1) in a clean checkout with an empty build folder
(`runs/release11_signoff.rst`): it built the frozen slice and signed it off,
applied the ECO, and signed off the edited slice and the top with it. "Own
checks" are the `make eco-checks` that followed; flat timing was then run
again in OpenSTA on the same netlists and parasitics. Where the
frozen slice differs, its figure follows in brackets. Figures from the
register-file macros rest on the kit's typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, slice | 1.176 ns at SS, 5% derates | met: setup +34.4 ps (frozen +57.5 ps), hold +10.6 ps, all modes, SS and FF | clean run, slice |
| Clock, top | 1.176 ns / 2.352 ns | met: setup +48.9 ps, hold +10.3 ps, all modes, SS and FF; slices by their views | clean run, top |
| Clock, flat across the hierarchy | 1.176 ns | met in OpenSTA: setup +34.4 ps SS, hold +10.3 ps FF (func and capture; shift passes too, hold +2.48 ps at FF); the place-and-route tool's timer read -22.3 ps setup (wrong arc delays, see Status) | own checks, `make check-flat-timing` |
| Drain rate (`workload`) | 990 beats per 1000 cycles | 995 | bench of both levels' clean runs |
| Peak rate (`peak`) | 990 primitives per 1000 cycles | 1000 (repeated, alternating and rotating boxes) | bench of both levels' clean runs |
| Rotation over several rows at slice level | 990 primitives per 1000 cycles (the edited slice's goal) | not met: 932, 926, 951, 918, 808, 888, 1000 (frozen 919, 901, 921, 888, 777, 852, 1000) | `make check-slice-rate`, `runs/eco.rst` |
| Skew in a slice | 80 ps | 39.3 ps (sign-off); SS 41.8 ps, FF 24.5 ps (flow) | clean run, slice |
| Skew across the hierarchy | 100 ps | 82.2 ps SS, 76.6 ps FF; 42.2 ps inside a slice | own checks, `make check-flat-timing` |
| SLVT share | 32% of cells | 3.0% (slice; frozen 2.8%), 7.5% (top's own cells) | `make eco-layout-check`, `make top-layout-check` |
| Slice outline | 11,400 to 11,600 um2, 1.6:1, 52% start | 85.212 x 135.000 um die (11,504 um2), 83.052 x 132.840 um core, 1.600:1, unchanged by the ECO | clean run, slice (goals, frozen check) |
| Die | at most 135,500 um2 | 427.194 x 316.440 um (135,181 um2), slices in 11.99 um channels | clean run, top (goals) |
| Slice layers | signals M1 to M6, a third of M6 kept | M2 to M6, no slice wire in the 22 kept bands | `make eco-layout-check` |
| Top layers | signals to M7, M8 and M9 power only | M2 to M7 | `make top-layout-check` |
| Global route | no overflow | top: none; slice: 1 gcell edge over by 1 track, cleared by detailed route (open; the ECO's route moved it) | flow logs, `runs/eco.rst`, `runs/top_global_route.rst` |
| IR drop, slice | 0.6% at the virus power | 0.234% (1.80 mV), estimate | clean run, slice |
| IR drop, top | 1.8% | 0.724% (5.57 mV) VSS, 0.565% (4.35 mV) VDD at 180.6 mW, bumps at 50 um, estimate | clean run, top |
| Power, virus window at FF | about 200 mW | slice 21.9 mW; whole block 180.6 mW, estimate | clean runs |
| Coverage | 90% of lines and branches | slice 99.0% / 98.2%; top 99.2% / 98.5% | clean runs |
| Mutants | sign-off bars | slice 26 of 30, 18 of 20 control; top 28 of 30, 18 of 20 control | clean runs, `runs/mutants.rst` |
| Scan | 34 chains, shift through each | 34 chains pass on the edited netlists (4 x 1,820/1,821 flops a slice, 2 top chains of 2,958) | own checks, `make check-scan` |
| Four-state reset | no control output unknown after reset | 0 unknown of 25,872 checks (top), 1,708 (slice), patched RTL and edited netlists | own checks, `make check-reset` |
| Memory BIST on netlists | clean pass, a stuck bit in each kind of macro found | pass on both edited netlists (clean, and a stuck bit in a bin-state and in a group-buffer macro) | own checks, `make check-bist` |
| Equivalence of the ECO | edited netlist equal to the patched RTL | EQUIVALENT, from a four-cycle reset with `scan_en` low | clean run, `make eco-equiv` |
| Queue index | read pointer below the depth in every bench run | 12 of 12 runs pass (frozen RTL) | `make check-queue-index` in CI |
| Cells | about 25,000 a slice, 13,000 top, about 213,000 placed in all | 21,285 slice (26,437 placed), 11,917 top (19,734 placed); 231,230 placed in all (8 x 26,437 + 19,734), 9% over the estimate | clean runs |

The own checks were each run once on a deliberately faulty input and failed
there (`runs/own_checks.rst`).

## Status

Release 1.1 (339b391) is not signed off. In its clean run the frozen slice
gave SIGNOFF PASS (28 checks), the edited slice SIGNOFF OPEN (28 checks
passed, open on the rotation goal alone) and the top with the edited slice
SIGNOFF OPEN (28 checks passed, open in the levels check alone, which reads
the edited slice's OPEN). Scan shift, the four-state reset and memory BIST
passed on the edited netlists. Flat timing failed there in the
place-and-route tool's timer (setup -22.29 ps at SS in two of the eight
slices), which held wrong arc delays for one full adder in those two copies;
in OpenSTA, with the netlists linked flat, func and capture pass at both corners (setup +34.4 ps at SS, hold +10.3 ps at FF, skew 82.2 ps) and shift passes too, hold +2.48 ps at FF, and the flat check now
runs there.
`runs/signoff.csv` holds the recorded figures. Release 1.0 (e3c5e42) is the
last release that was signed off.

Open, as `signoff/pending` lists:

- The slice-level rotation cases give 808 to 1000 primitives per 1,000
  cycles with the ECO, below 990 in six of seven cases: three staging slots
  a lane are too few for bursts of completions, and six reach 990. That is
  storage, which an ECO of the routed slice cannot add (`runs/eco.rst`).
- The sign-off command reads no FIGURE line of an extra bench, so the
  edited slice's goal row cannot be read there (`tool:` row; seen again with
  version 1.6d); `make check-slice-rate` stands in.
- The slice's global route leaves one gcell edge over by one track, which
  detailed routing clears; the goal is none.
- The rotating `peak` pattern falls to 902 and 916 at `PRIM_QUEUE_DEPTH` 4
  and 960 and 975 at depth 8 (frozen and edited), 1000 at the shipping 12
  (`runs/depth.rst`).

Known weaknesses: power, IR drop and macro timing rest on the kit's
typical-only register-file views; DRC ran on a sample of windows (36 of 126
in the slice, 276 of 1,376 at the top); the equivalence proofs of the slice
start from a four-cycle reset (`runs/equivalence.rst`); flat hold in
shift mode at FF is +2.48 ps, from the input port `prim_valid`; the surviving
mutants (slice 14, 15, 27, 31, 96, 102; top 10, 24, 93, 104) are argued
invisible at the ports from the RTL, and the equivalence check left all ten
undecided (`runs/mutants.rst`); the ECO's rate test is not in CI, which
already takes about 42 minutes at 6 threads; the place-and-route tool's
timer gave wrong arc delays in a flat run of eight linked slices, and the
flat figures of releases before 1.1 came from that timer; the bench may list
at most 12 runs, so the new reset stimulus went into the `resets` run, and
its window for top mutant 20 depends on the slices' timing.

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
the sources (lock, design, bench and mutants), applies the ECO's patches and
runs the design and bench checks of the edited slice, runs the bench with the
primitive queue's index check bound in, the slice flow through global
placement with its equivalence proof and floorplan check, and the early
constraint checks of both levels, and ends with a count of passed and failed
steps.

`make` builds both levels from the RTL to GDS, applies the functional ECO to
the routed slice, and collects the hand-off views of the edited slice and of
the top with it (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC)
in `build/handoff`. `make signoff` runs the sign-off command on the frozen
slice, on the edited slice (`signoff/bin_slice_eco.toml`) and on the top with
the edited slice (`signoff/bin_writer_eco.toml`), one whole run at a time,
and then the own checks on the edited netlists (`make eco-checks`: scan
shift, four-state reset, memory BIST and flat timing). `make signoff-frozen`
signs off the frozen slice and the top as released in 1.0, and runs `make
checks` on their netlists (the same checks and the queue index check).
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. Stage targets:
`slice-synth` to `slice-final`, `slice-views`, `slice-layout-check`,
`top-synth` to `top-final`, `top-abstract`, `top-layout-check`, and for the
ECO `eco-rtl`, `eco-synth`, `eco-final`, `eco-views`, `eco-layout-check`,
`eco-equiv`, `eco-top-final`. `make check-slice-rate` runs the slice-level
rotation cases, on `rtl/` or on the patched copy with
`RATE_RTL_DIR=build/eco/rtl`. build/ holds every generated file, and a stage
runs again only when the content of its inputs changes. The top's stages read
the slice's routed views; `SLICE_VIEWS='$(TOP)/views'` asks for rough views
from the slice's placement instead, for an early start.

The SDC files source the sign-off command's SDC procedures (`/opt/signoff/sdc.tcl`)
for the port budgets, so that command must be installed where the
constraints are read.
