Release sign-off
================

Release 1.0 was built and signed off in a clean checkout of the repository,
with an empty build folder and 8 threads, in two steps. The figures of both
levels and the excerpts below come from the release runs of commit e3c5e42.
Power, drop and the timing of paths through the register files rest on the
kit's typical-only register-file views and are estimates.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Result
   * - build of both levels
     - d85d4bf
     - ``make handoff THREADS=8``
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both
       levels, 10 minutes
   * - sign-off, recorded
     - d85d4bf
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS for the slice (28 checks) and the top (29 checks), which
       wrote ``runs/signoff.csv``; the own checks then failed in flat timing
       alone (shift, FF, hold -0.77 ps)
   * - the top's routed repair, final stage, GDS and views again
     - e3c5e42
     - the recipe lines of the top's stages from ``5_3_eco`` on
     - a delay cell ahead of each of the 32 slice scan inputs; no slew or
       capacitance miss, setup +51.4 ps at SS and hold +9.7 ps at FF in the
       flow's own report
   * - release run of the slice
     - e3c5e42
     - ``signoff run signoff/bin_slice.toml -j 8 --release``
     - SIGNOFF PASS, 29 checks, record within its bars
   * - release run of the top
     - e3c5e42
     - ``signoff run signoff/bin_writer.toml -j 8 --release``
     - SIGNOFF PASS, 30 checks, record within its bars
   * - own checks on the routed netlists
     - e3c5e42
     - ``make checks CHECK_SLICE_NETLIST=build/bin_slice/6_final.v CHECK_TOP_NETLIST=build/bin_writer/6_final.v``
     - every check passed: scan shift (34 chains), four-state reset, memory
       BIST, flat timing in six mode and corner runs, queue index (12 runs)

The slice's layout is the one of the first step, since the fix touched only
the top's routed repair. The sign-off command does not take ``--release``
and ``--record`` together, so the top's release run compares its figures
with those that the recorded run of the unfixed top wrote, within the
record's bars.

The flat hold miss of the first step was at the first scan flop of two slice
chains, on the paths from the slices' ``scan_in`` pins (slice 0 fed from the
top's ``scan_in[3]``, -0.77 ps, and slice 4, -0.28 ps). The slice's timing
view read those pins' hold about 4 ps better than the flat netlist with both
parasitics does. Each
slice scan input now has one ``HB1xp67`` ahead of it at the top, on nets
that carry the shift path alone.

Slice
-----

.. code-block:: text

   setup/func/SS      0.05752 ns (at least 0), cmd_slice[2] to u_free_list.spare_chunk[30]$_DFFE_PP_/D
   hold/func/FF       0.010654 ns (at least 0), u_lane1.level[42]$_SDFFE_PP1P_/QN to u_prim_queue.g_entry[3].stored[29]$_DFF_P_/SI
   setup/shift/SS     5.4165 ns (at least 0), cmd_slice[2] to u_free_list.spare_chunk[30]$_DFFE_PP_/D
   hold/shift/FF      0.010654 ns (at least 0), u_lane1.level[42]$_SDFFE_PP1P_/QN to u_prim_queue.g_entry[3].stored[29]$_DFF_P_/SI
   clocks/slew/func/TT 41.313 ps (at most 60), u_lane3.g_buffer[3].stored_addr[4]$_DFF_P_/CLK; 0 of 7282 pins over
   ir/drop/VDD        0.23364 % (at most 0.6), 1.8 mV at clkbuf_leaf_1_clk (40.284, 80.19)
   ir/drop/VSS        0.21922 % (at most 0.6), 1.69 mV at clkbuf_leaf_48_clk (41.58, 31.86)
   goals              11504 (at least 11400), 11504 (at most 11600)
   SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Skew at the clock pins is 39.3 ps, power in the virus window at FF 21.9 mW,
line and branch coverage 99.0% and 98.2%, and the mutant check catches 26 of
30 and 18 of 20 in control logic. The DRC deck ran on 36 of the die's 126
windows, as the command samples them, with no violation.

Top
---

.. code-block:: text

   setup/func/SS      0.058684 ns (at least 0), axi_wready to u_drain_collect.slot_full[3]$_SDFFE_PP0P_/D
   hold/func/FF       0.009545 ns (at least 0), u_ctl_regs.heap_chunks[14]$_SDFFE_PP1P_/QN to u_ctl_regs.heap_chunks[9]$_SDFFE_PP0P_/SI
   setup/shift/SS     6.0052 ns (at least 0), ctl_arvalid to u_ctl_regs.ctl_rdata[6]$_SDFFE_PP0P_/D
   clocks/port_skew/func/SS/core_clk 0.010225 ns (at most 0.0588), u_prim_input.main_word[39]$_DFF_P_/CLK at 0.5531, mean 0.5634
   ir/drop/VDD        0.56494 % (at most 1.8), 4.35 mV at u_slice4 (75.708, 232.4)
   ir/drop/VSS        0.7226 % (at most 1.8), 5.56 mV at u_slice0 (75.708, 85.904)
   levels             build/signoff/bin_slice/report.json says PASS
   goals              995 (at least 990), 1000 (at least 990), 1.3518e+05 (at most 1.355e+05)
   SIGNOFF PASS bin_writer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slices count in the top's timing by their views and in its drop at the
power of the slice's own run. The worst drop is where the analysis hangs each
slice's current on its M6 pins at the slice's centre line (*Hot spots of the
virus drop*). Power in the window with the drain saturated is 180.3 mW at
FF, coverage 99.2% of lines and 98.4% of branches, and the mutant check
catches 28 of 30 and 18 of 20 in control logic. The DRC deck ran on 276 of
the die's 1,376 windows with no violation.

Flat timing
-----------

``make checks`` timed the routed top with the eight routed slices from the
release runs' netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
     - Skew, whole hierarchy (limit 100 ps)
   * - func and capture, SS
     - +14.6 ps
     - +26.6 ps
     - 77.9 ps
   * - func and capture, FF
     - +213.0 ps
     - +4.1 ps
     - 71.3 ps
   * - shift, SS
     - +3,578 ps
     - +26.6 ps
     - 77.9 ps
   * - shift, FF
     - +3,786 ps
     - +6.0 ps
     - 71.3 ps

Skew inside a slice is 42.1 ps at SS (limit 80 ps). The worst setup path at
SS is the output ``axi_awaddr[9]`` from its register in the drain collector
(+14.6 ps). Flat timing gives the output budget against the clock as it
arrives in the flat netlist, while the top's own run counts it from the
mean arrival at the port registers, so the two slacks differ, and this one
was not read further.
