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

The routed slice (84.8 by 134.5 um): logic in the west band and between the
macro columns, the register files in two columns facing west.

## Targets and results

Figures name the run that gave them; runs/ holds the records. Figures from
the register-file macros rest on the kit's typical-only view and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, slice | 1.176 ns at SS, 5% derates | met: setup +39.5 ps, hold +10.6 ps, all modes, SS and FF | slice sign-off, `runs/bin_slice_signoff.rst` |
| Clock, top | 1.176 ns / 2.352 ns | routed: setup +75.8 ps SS, hold +9.2 ps FF (flow); sign-off slack passes, slices by their views | top layout, `runs/bin_writer_layout.rst` |
| Drain rate (`workload`) | 990 beats per 1000 cycles | 995 | bench, sign-off of the sources |
| Peak rate (`peak`) | 990 primitives per 1000 cycles | 1000 (repeated, alternating and rotating boxes) | bench, sign-off of the sources |
| Skew in a slice | 80 ps | 36.7 ps (sign-off), 42.7 ps SS (flow) | slice sign-off, `scripts/check_layout.py` |
| Skew across the hierarchy | 100 ps | about 99 ps SS from the slices' views; 126.9 ps flat on the earlier clock-tree top: open | `scripts/flat_timing.tcl` |
| SLVT share | 32% of cells | 2.1% (slice) | `scripts/check_layout.py` |
| Slice outline | 1.6:1, long side vertical, 52% start | 82.7 x 132.3 um core, 1.601:1, 51.8% start, 55.9% final | `make slice-check`, slice sign-off |
| Slice layers | signals M1 to M6, a third of M6 kept | M2 to M6, 704 of 2,101 M6 tracks kept (33.5%) | `scripts/check_layout.py` |
| IR drop, slice | 0.6% at the virus power | 0.393% (3.0 mV), estimate | slice sign-off |
| IR drop, top | 1.8% | 0.72% (5.6 mV) at 180 mW, estimate | top ir, `runs/bin_writer_layout.rst` |
| Cells | about 25,000 a slice, 13,000 top | 21,195 slice, 11,949 top (synthesis) | `runs/depth.rst`, slice sign-off |
| Power, slice virus window | | 21.9 mW at FF, estimate | slice sign-off |

## Status

Both levels are routed to GDS. The design is not signed off, and
`signoff/pending` lists what is open.

- Slice: the whole sign-off of the routed layout passed every check but
  gate-level simulation, whose failing run is mended in the macro models
  and not yet judged again (`runs/bin_slice_signoff.rst`). Mutants, run
  again after a new check, catch 26 of 30.
- Top: a whole sign-off of the routed layout passed slack, electrical,
  clocks, sdc, constrained, exceptions, routing, lvs, grid, placement,
  macros, power, ir, bench, coverage, equiv and rtl. It failed crossings
  (the raw core reset reaches clock-gate enables through the synchronizer's
  merged bypass), gate-level simulation (a slice assertion is live before
  reset from a random start) and structure (a stale allowance, since
  removed and passed in a run of its own). Its mutants passed; its drc had
  not ended when this was written.
- Flat timing across the hierarchy was run only on the top before routing
  (126.9 ps of skew against 100).
- The peak rate holds at the shipping `PRIM_QUEUE_DEPTH` of 12, but the
  rotating pattern falls to 902 and 960 at depths 4 and 8.
- The locked limits give 50,000 planned cells for the slice and 26,000 for
  the top, twice the requirements' estimates of 25,000 and 13,000. They are
  copied unchanged, and the figure is open with the limits' owner.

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
the sources (lock, design, bench and mutants), the slice flow through global
placement with its equivalence proof and floorplan check, and the early
constraint checks of both levels, and ends with a count of passed and failed
steps.

Other targets: `make slice-final` and `make slice-views` (slice GDS, DEF,
LEF and Liberty), `make slice-signoff`, `make top-place`, `make top-clock`,
`make checks` (scan shift, four-state reset, BIST on netlists, flat timing).
build/ holds every generated file.
