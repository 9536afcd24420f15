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

## Targets and results

Figures name the run that gave them; runs/ holds the records. Figures from
the register-file macros rest on the kit's typical-only view and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, slice | 1.176 ns at SS, 5% derates | met: setup +39.5 ps, hold +10.6 ps, all modes, SS and FF | slice sign-off, `runs/bin_slice_signoff.rst` |
| Clock, top | 1.176 ns / 2.352 ns | met: setup +42.3 ps, hold +9.1 ps, all modes, SS and FF; slices by their views | top sign-off, `runs/bin_writer_signoff.rst` |
| Clock, flat across the hierarchy | 1.176 ns | met: setup +44.2 ps SS, hold +1.5 ps FF, all modes | `make check-flat-timing`, `runs/flat_timing.rst` |
| Drain rate (`workload`) | 990 beats per 1000 cycles | 995 | bench in both sign-off runs |
| Peak rate (`peak`) | 990 primitives per 1000 cycles | 1000 (repeated, alternating and rotating boxes) | bench in both sign-off runs |
| Skew in a slice | 80 ps | 36.7 ps (sign-off); 42.7 ps SS, 25.9 ps FF (flow) | slice sign-off, `make slice-layout-check` |
| Skew across the hierarchy | 100 ps | 75.2 ps SS, 63.9 ps FF (78.4 ps in shift at SS); 40.2 ps inside a slice | `make check-flat-timing`, `runs/flat_timing.rst` |
| SLVT share | 32% of cells | 2.1% (slice), 2.9% (top's own cells) | `make slice-layout-check`, `make top-layout-check` |
| Slice outline | 1.6:1, long side vertical, 52% start | 83.052 x 132.840 um core, 1.600:1, 55.9% final | slice sign-off, `doc/plan.rst` |
| Die | about 420 x 305 um | 427.194 x 316.440 um, slices in 11.99 um channels | top sign-off, `doc/plan.rst` |
| Slice layers | signals M1 to M6, a third of M6 kept | M2 to M6, no slice wire in the 22 kept bands | `make slice-layout-check` |
| Top layers | signals to M7, M8 and M9 power only | M2 to M7 | `make top-layout-check` |
| IR drop, slice | 0.6% at the virus power | 0.393% (3.03 mV), estimate | slice sign-off |
| IR drop, top | 1.8% | 0.723% (5.57 mV) at 180.5 mW, bumps at 50 um, estimate | top sign-off |
| Power, virus window at FF | about 200 mW | slice 21.9 mW; whole block 180.5 mW, estimate | sign-off runs |
| Coverage | 90% of lines and branches | slice 99.0% / 98.2%; top 99.2% / 98.4% | sign-off runs |
| Mutants | sign-off bars | slice 26 of 30, 18 of 20 control; top 28 of 30, 18 of 20 control | mutant check of both levels, `runs/mutants.rst` |
| Scan | 34 chains, shift through each | 34 chains pass on the routed netlists (4 x 1,820/1,821 flops a slice, 2 x 2,958 top) | `make check-scan` |
| Four-state reset | no control output unknown after reset | 0 unknown of 25,872 checks (top), 1,708 (slice), RTL and routed netlists | `make check-reset` |
| Memory BIST on netlists | clean pass, injected stuck bits found | pass on both routed netlists | `make check-bist` |
| Cells | about 25,000 a slice, 13,000 top | 21,195 slice (26,331 placed), 12,039 top (19,679 placed) | sign-off runs |

The own checks were each run once on a deliberately faulty input and failed
there (`runs/own_checks.rst`).

## Status

Both levels are routed to GDS from the frozen RTL and signed off: the
slice's whole sign-off run says SIGNOFF PASS (27 checks), and so does the
top's (29 checks), which counts the slice's run. The own checks pass on the
routed netlists, flat timing across the hierarchy included. In a second
clean checkout, `make handoff` built the same DEF and netlists of both levels
byte for byte, and `make signoff` then passed there too: SIGNOFF PASS for
the slice and the top, and every own check.

Open, as `signoff/pending` lists:

- The peak rate holds at the shipping `PRIM_QUEUE_DEPTH` of 12, but the
  rotating pattern falls to 902 and 960 at depths 4 and 8, because the north
  slices' walkers hold for up to 19 cycles while their staging slots drain
  through the shared AXI4 port (`runs/depth.rst`).

Known weaknesses: boxes that rotate over several rows of one slice give
896 to 919 primitives per 1,000 cycles in slice-level runs (897 in the first),
below the 990 of the `peak` patterns, because a lane holds the walker while
its completing bins outnumber its three free staging slots (`runs/depth.rst`,
and the Limits section of `doc/interface.rst`); power, IR drop and macro
timing rest on the kit's typical-only register-file views; DRC ran on a sample of windows (36 of 126
in the slice, 276 of 1,376 at the top); the slice's equivalence proof starts
from a four-cycle reset (`runs/equivalence.rst`); flat hold is +1.5 ps at FF;
mutant survivors are argued invisible at the ports from the RTL, not
proved (`runs/mutants.rst`).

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
KLayout, Verilator) do the rest.

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off of
the sources (lock, design, bench and mutants), the bench runs with the
primitive queue's index check bound in, the slice flow through global
placement with its equivalence proof and floorplan check, and the early
constraint checks of both levels, and ends with a count of passed and failed
steps.

`make` builds both levels from the RTL to GDS and collects the hand-off
views of each (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) in
`build/handoff`. `make signoff` runs the sign-off command on the slice and
then on the top, one whole run at a time, and then the own checks on the
routed netlists (`make checks`: scan shift, four-state reset, memory BIST,
flat timing, and the queue index check on the RTL). Stage targets: `slice-synth` to `slice-final`, `slice-views`,
`slice-layout-check`, `top-synth` to `top-final`, `top-abstract`,
`top-layout-check`. build/ holds every generated file, and a stage runs again
only when the content of its inputs changes.

The SDC files source the sign-off command's SDC procedures (`/opt/signoff/sdc.tcl`)
for the port budgets, so that command must be installed where the
constraints are read.
