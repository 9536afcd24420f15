Release 1.1 sign-off
====================

Commit 339b391 was cloned into a clean checkout with an empty build folder
and built and signed off there in one command, ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` (10:44 to 13:52 UTC on
2026-12-21). It built the frozen slice, signed it off, applied the ECO to
the routed slice and proved it, signed off the edited slice, built the top
with the edited slice's views and GDS, signed off the top, and then ran the
own checks on the edited netlists. Power, drop and the timing of paths
through the register files rest on the kit's typical-only register-file
views and are estimates.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - frozen slice, RTL to GDS and views
     - the frozen databases; the sign-off figures below equal release 1.0's
     - 2
   * - sign-off of the frozen slice (``signoff/bin_slice.toml``, recorded)
     - SIGNOFF PASS, 28 checks
     - 45
   * - the ECO (``make eco-final``, views, ``make eco-equiv``)
     - 293 cells added, 139 removed, 106 resized; the equivalence check
       proved the edited netlist equal to the patched RTL (``Verdict:
       EQUIVALENT``)
     - 10
   * - sign-off of the edited slice (``signoff/bin_slice_eco.toml``,
       recorded)
     - SIGNOFF OPEN, 28 checks passed, open on the goal row
       ``bench_min_rotation_prims_per_kcycle`` alone
     - 45
   * - the top with the edited slice: the frozen top's stages, the GDS
       with the edited slices merged, the top's views
     - the top's own layout as at the closure head
     - 8
   * - sign-off of the top with the edited slice
       (``signoff/bin_writer_eco.toml``, recorded)
     - SIGNOFF OPEN, 28 checks passed, open in ``levels`` alone (the
       edited slice's report says OPEN)
     - 73
   * - own checks on the edited netlists (``make eco-checks``)
     - scan shift through all 34 chains, the four-state reset on the RTL and
       the netlists of both levels, and memory BIST (clean, and a stuck bit
       in each kind of macro) passed; flat timing failed at SS in ``func``
       and ``capture`` (setup -22.29 ps), see below
     - 4

The verdict lines:

.. code-block:: text

   SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bin_slice-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bin_writer-eco (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The open goal row is the one that ``signoff/pending`` lists with a reason
that begins with ``tool:``: the command reads no FIGURE line of an extra
bench. Its message in this run, with version 1.6d of the command, was
"this run measured no figure bench_min_rotation_prims_per_kcycle". The rate
itself is below the goal in six of seven cases (``make
check-slice-rate``, ``eco.rst``).

Edited slice
------------

.. code-block:: text

   setup/func/SS      0.034428 ns (at least 0), u_lane0.update_addr[3]$_SDFF_PP0_/QN to u_prim_queue.credit_owed[4]$_SDFF_PP0_/D
   hold/func/FF       0.010647 ns (at least 0), u_lane1.level[42]$_SDFFE_PP1P_/QN to u_prim_queue.g_entry[3].stored[29]$_DFF_P_/SI
   setup/shift/SS     5.4157 ns (at least 0), cmd_slice[2] to u_lane2.write_state[31]$_DFF_P_/D
   hold/shift/FF      0.010647 ns (at least 0), u_lane1.level[42]$_SDFFE_PP1P_/QN to u_prim_queue.g_entry[3].stored[29]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.024098 ns (at most 0.0588), u_drain.slot_end[30]$_SDFFE_PP0P_/CLK at 0.2143, mean 0.2384; 0 of 2438 port registers over
   slew/func/TT       41.315 ps (at most 60), u_lane3.g_buffer[3].stored_addr[4]$_DFF_P_/CLK; 0 of 7282 pins over
   drop/VDD           0.23377 % (at most 0.6), 1.8 mV at clkbuf_leaf_1_clk (40.284, 80.19)
   drop/VSS           0.21922 % (at most 0.6), 1.69 mV at clkbuf_leaf_48_clk (41.58, 31.86)
   frozen             ports, pins, pin_order, outline, clock_tree: 0 changes each
   frozen figures     cells_added 293, cells_removed 139, cells_resized 106, cells_moved 10, nets_rerouted 983
   goals              die_area_um2 11504 (at least 11400, at most 11600); bench_min_rotation_prims_per_kcycle not measured (open, tool)

Skew at the clock pins is 39.3 ps, power in the virus window at FF 21.93
mW, line and branch coverage 99.05% and 98.19% (99.0% and 98.2% by the
design's own bench alone, which is what binds at a release), and the mutant
check catches 26 of 30 and 18 of 20 in control logic. The DRC deck ran on
36 of the die's 126 windows with no violation. The frozen slice's run gave
setup +57.5 ps, hold +10.654 ps, drop 0.234%, 21.92 mW and the same
coverage and mutant counts.

Top with the edited slice
-------------------------

.. code-block:: text

   setup/func/SS      0.048902 ns (at least 0), axi_wready to u_drain_collect.u_beat_gate.u_icg/ENA
   hold/func/FF       0.010314 ns (at least 0), u_drain_collect.axi_wdata[236]$_DFF_P_/QN to u_drain_collect.axi_wdata[97]$_DFF_P_/SI
   setup/shift/SS     6.0649 ns (at least 0), ctl_arvalid to u_ctl_regs.ctl_rdata[6]$_SDFFE_PP0P_/D
   hold/shift/FF      0.010314 ns (at least 0), u_drain_collect.axi_wdata[236]$_DFF_P_/QN to u_drain_collect.axi_wdata[97]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.010965 ns (at most 0.0588), u_prim_input.skid_word[2]$_DFF_P_/CLK at 0.5674, mean 0.5783; 0 of 609 port registers over
   drop/VDD           0.56545 % (at most 1.8), 4.35 mV at u_slice4 (75.708, 232.4)
   drop/VSS           0.72351 % (at most 1.8), 5.57 mV at u_slice0 (75.708, 85.904)
   levels             bin_slice: build/signoff/bin_slice-eco/report.json says OPEN
   goals              995 (at least 990), 1000 (at least 990), 1.3518e+05 (at most 1.355e+05)

Power in the window with the drain saturated is 180.6 mW at FF, coverage
99.2% of lines and 98.5% of branches, and the mutant check catches 28 of 30
and 18 of 20 in control logic. The DRC deck ran on 276 of the die's 1,376
windows with no violation, and the GDS holds every wire, via, pin and cell
of the database. Placed cells: 8 x 26,437 in the slices and 19,734 at the
top, 231,230 in all.

Flat timing
-----------

The own checks' flat timing links the routed top with eight copies of the
edited slice from the sign-off's netlists and parasitics. In this run it
was timed in the place-and-route tool's own timer, as for release 1.0, and
read setup -22.29 ps at SS in ``func`` and ``capture``, in slices 5 and 0
alone, on paths into ``u_prim_queue.count`` and ``credit_owed`` through
the carry-in of a full adder (``_27976_``); the other four runs passed.

The same path reads +34.06 ps in slice 3 of the same session and in the
slice alone with the same parasitics. In slices 5 and 0 the timer held
arc delays for that adder's carry-in to sum output of up to 91.1 ps late
and down to -12.6 ps early, where its own delay report for the same arc in
the same session, with the same input slew (49.07 ps) and load (1.53 fF),
gives 56.8 ps, as it does in the other six slices. Running the full delay
calculation again in the session left the figures as they were. The same
script in OpenROAD's timer reads +34.43 ps at SS for the whole hierarchy,
the slice's own sign-off figure, with the table delays in every slice.
OpenROAD keeps the hierarchy, though, and there it left the top's
parasitics off the nets that leave a slice: the output buffer of
``u_slice4/u_drain.dr_data[74]`` drove 2.17 fF with no wire delay into
the top's registers, where the top's SPEF gives that net 14.3 fF, and
hold at FF read -7.58 ps on such paths; in shift mode it found no arrival
at the test clock's registers and read their skew as infinite. OpenSTA with
the netlists linked flat and each slice's SPEF read under its instance
path gives the table delays in every slice and the top's parasitics on
those nets, and its worst hold at FF, +10.31 ps, is the top's own sign-off
path and figure. Flat timing now runs in OpenSTA (``tests/checks.mk``,
``FLAT_STA``; ``scripts/flat_timing.tcl`` reads no LEF and links the
design flat). Its runs on this clean run's netlists and parasitics, each
mode and corner in a session of its own:

.. list-table:: Flat timing in OpenSTA, release 1.1 clean run's sign-off netlists and parasitics
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
     - Skew, whole hierarchy (limit 100 ps)
     - Skew inside a slice (limit 80 ps)
   * - func and capture, SS
     - +34.43 ps
     - +28.74 ps
     - 82.2 ps
     - 42.2 ps
   * - func and capture, FF
     - +236.82 ps
     - +10.31 ps
     - 76.6 ps
     - 25.0 ps
   * - shift, SS
     - +3,627 ps
     - +29.57 ps
     - 63.5 ps (test clock)
     - 25.6 ps
   * - shift, FF
     - +3,796 ps
     - +2.48 ps
     - 57.1 ps
     - 17.5 ps

The worst setup path at SS is the slice's own (``u_lane0.update_addr[3]``
to ``u_prim_queue.credit_owed[4]``, +34.43 ps, as in the slice's sign-off),
and the worst hold path at FF the top's own (``axi_wdata[236]`` to the scan
input of ``axi_wdata[97]``, +10.31 ps, as in the top's sign-off). In the
first runs of the shift mode, clock pins that the test clock does not reach
read their arrival as -inf in OpenSTA, which the script took for a time and
read as an infinite skew; it now leaves them out as it did INF.

A try that raised the ECO's setup margin from 20 to 50 ps, with the
repair's area weighting raised, reached +30.2 ps at SS in the flow, and the
place-and-route tool's flat timing, with the flow's own parasitics of the
slice, still read -25.6 ps in slice 5 on the same adder, so the figure
followed the timer and not the slack in hand (a scratch run).
The try was not kept; the ECO stage is the one that was signed off.
