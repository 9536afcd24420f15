Sign-off after the closure work
===============================

The head of the closure work (commit 25f1251) was built and signed off in a
clean checkout of the repository, with an empty build folder and 8 threads.
The slice's sources and flow are those of release 1.0, and its layout came
out the same, figure for figure. The top's layout differs from release 1.0
in four ways (``top_global_route.rst``, ``flat_timing.rst``): the links over
the slices are globally routed on M6 and M7, the first-channel drain
repeaters may stand up to 100 um from their pins, no pin stands within 8 um
of the core clock's entry, and the strip's clock is balanced no later than
the slices, with delay cells at 51 ends behind the input ports and the
control clock. Power, drop and the timing of paths through the register
files rest on the kit's typical-only register-file views and are estimates.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - build of both levels
     - ``make handoff THREADS=8``
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both
       levels, 11 minutes
   * - sign-off, recorded, and the own checks
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS for the slice (28 checks) and the top (29 checks), which
       wrote ``runs/signoff.csv``; then every own check passed: scan shift
       (34 chains), four-state reset, memory BIST, flat timing in six mode
       and corner runs, queue index (12 runs); 1 hour 40 minutes for the sign-off of both
       levels and the checks after it

Two clean runs came before this one, at 18dd6f4 and 21b0a96. The first
passed the sign-off command at both levels and failed flat timing (skew
101.3 ps at SS, hold -8.51 ps at FF); the second was stopped in the slice's
sign-off once a scratch check with the sign-off's parasitics had shown flat
hold at -4.34 ps at FF on the same layout (``flat_timing.rst``).

The flow's own figures of the top in this run: global route with no
overflow, after the first route and after the repair round (8,333,561
tracks, 15.95% used); detailed routing with no violation; the routed repair
ended at +47.8 ps setup at SS and +10.4 ps hold at FF on its extraction,
after a second round for one hold miss.

Slice
-----

.. code-block:: text

   setup/func/SS      0.05752 ns (at least 0), cmd_slice[2] to u_free_list.spare_chunk[30]$_DFFE_PP_/D
   hold/func/FF       0.010654 ns (at least 0), u_lane1.level[42]$_SDFFE_PP1P_/QN to u_prim_queue.g_entry[3].stored[29]$_DFF_P_/SI
   setup/shift/SS     5.4165 ns (at least 0), cmd_slice[2] to u_free_list.spare_chunk[30]$_DFFE_PP_/D
   hold/shift/FF      0.010654 ns (at least 0), u_lane1.level[42]$_SDFFE_PP1P_/QN to u_prim_queue.g_entry[3].stored[29]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.024079 ns (at most 0.0588), u_drain.slot_end[30]$_SDFFE_PP0P_/CLK at 0.2144, mean 0.2385; 0 of 2438 port registers over
   slew/func/TT       41.313 ps (at most 60), u_lane3.g_buffer[3].stored_addr[4]$_DFF_P_/CLK; 0 of 7282 pins over
   drop/VDD           0.23364 % (at most 0.6), 1.8 mV at clkbuf_leaf_1_clk (40.284, 80.19)
   drop/VSS           0.21922 % (at most 0.6), 1.69 mV at clkbuf_leaf_48_clk (41.58, 31.86)
   goals/die_area_um2/min 11504 (at least 11400)
   goals/die_area_um2/max 11504 (at most 11600)
   SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Skew at the clock pins is 39.3 ps, power in the virus window at FF 21.9 mW,
line and branch coverage 99.0% and 98.2%, and the mutant check catches 26 of
30 and 18 of 20 in control logic. The DRC deck ran on 36 of the die's 126
windows, as the command samples them, with no violation. Every figure is
that of release 1.0.

Top
---

.. code-block:: text

   setup/func/SS      0.048902 ns (at least 0), axi_wready to u_drain_collect.u_beat_gate.u_icg/ENA
   hold/func/FF       0.010314 ns (at least 0), u_drain_collect.axi_wdata[236]$_DFF_P_/QN to u_drain_collect.axi_wdata[97]$_DFF_P_/SI
   setup/shift/SS     6.0649 ns (at least 0), ctl_arvalid to u_ctl_regs.ctl_rdata[6]$_SDFFE_PP0P_/D
   hold/shift/FF      0.010314 ns (at least 0), u_drain_collect.axi_wdata[236]$_DFF_P_/QN to u_drain_collect.axi_wdata[97]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.010965 ns (at most 0.0588), u_prim_input.skid_word[2]$_DFF_P_/CLK at 0.5674, mean 0.5783; 0 of 609 port registers over
   port_skew/func/SS/ctl_clk 0.0018693 ns (at most 0.1176), u_ctl_reset.port_stage_n$_DFF_P_/CLK at 0.5612, mean 0.5594; 0 of 97 port registers over
   slew/func/TT       37.018 ps (at most 60), u_drain_collect.g_slice[4].g_slot[0].low_mask[4]$_DFF_P_/CLK; 0 of 5916 pins over
   drop/VDD           0.56506 % (at most 1.8), 4.35 mV at u_slice4 (75.708, 232.4)
   drop/VSS           0.72312 % (at most 1.8), 5.57 mV at u_slice0 (75.708, 85.904)
   levels/bin_slice   build/signoff/bin_slice/report.json says PASS
   goals/bench_beats_per_kcycle 995 (at least 990)
   goals/bench_peak_prims_per_kcycle 1000 (at least 990)
   goals/die_area_um2 1.3518e+05 (at most 1.355e+05)
   SIGNOFF PASS bin_writer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup fell from +58.7 ps at release 1.0 to +48.9 ps, at the AXI4 write
ready input into the drain collector's beat clock gate. The slices count in
the top's timing by their views and in its drop at the power of the slice's
own run. Power in the window with the drain saturated is 180.5 mW at FF,
coverage 99.2% of lines and 98.4% of branches, and the mutant check catches
28 of 30 and 18 of 20 in control logic. The DRC deck ran on 276 of the die's
1,376 windows with no violation. The top has 11,917 synthesized and 19,734
placed cells (19,336 at release 1.0), and 7.5% of them are SLVT (4.1%).

Flat timing
-----------

``make checks`` timed the routed top with the eight routed slices from the
sign-off runs' netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
     - Skew, whole hierarchy (limit 100 ps)
   * - func, SS
     - +20.9 ps
     - +28.8 ps
     - 82.0 ps
   * - func, FF
     - +206.9 ps
     - +4.1 ps
     - 76.5 ps
   * - capture, SS
     - +20.9 ps
     - +28.8 ps
     - 82.0 ps
   * - capture, FF
     - +206.9 ps
     - +4.1 ps
     - 76.5 ps
   * - shift, SS
     - +3,627.5 ps
     - +28.8 ps
     - 82.0 ps
   * - shift, FF
     - +3,796.8 ps
     - +7.3 ps
     - 76.5 ps

Skew inside a slice is 42.1 ps at SS (limit 80 ps). The worst hold at FF is
inside slice 3, at the lane 3 group buffer's write data (+4.12 ps), as at
release 1.0; the ends behind the top's input ports and the control clock
now read +8.05 ps or more (``u_chunk_alloc.limit[14]``, -4.34 ps before the
delay cells on the scratch layout).
