Project checks on bad inputs
============================

Each of the project's own checks of ``bin_slice`` and ``bin_writer`` was run
once on a copy of its input with one deliberate fault, and once on the good
input, to show that it fails where it should. The copies and all outputs were
kept in a scratch folder outside ``build/``, written ``$WORK`` below, and the
results under ``build/`` were only read.

The layout checks were called with the recipe lines of the Makefile, with the
DEF replaced by the faulty copy and the report written to ``$WORK``.

.. code-block:: sh

   python3 scripts/check_floorplan.py --def $WORK/floorplan/3_place.def \
       --scan-def build/bin_slice/3_1_scan.def --plan build/bin_slice/2_floorplan.plan.tcl \
       --setup flow/bin_slice/setup.tcl --limits signoff/bin_slice.limits.toml $(slice_lefs:%=--lef %)
   python3 scripts/check_layout.py --def $WORK/layout/6_final_m7.def \
       --plan build/bin_slice/2_floorplan.plan.tcl --clock build/bin_slice/reports/6_final.clock.txt \
       --limits signoff/bin_slice.limits.toml $(slice_lefs:%=--lef %)
   python3 scripts/check_top_layout.py --def $WORK/top_layout/6_final_pin.def \
       --limits signoff/bin_writer.limits.toml $(top_cell_lefs:%=--lef %)

The simulation checks were run through their make targets, with the routed
netlists as in ``make signoff``.

.. code-block:: sh

   make check-scan CHECKS=$WORK/checks CHECK_THREADS=4 THREADS=4 \
       CHECK_SLICE_NETLIST=$WORK/scan/bin_slice_broken_chain.v CHECK_TOP_NETLIST=build/bin_writer/6_final.v
   make check-reset CHECKS=$WORK/checks CHECK_THREADS=4 THREADS=4 \
       CHECK_SLICE_NETLIST=$WORK/xreset/bin_slice_no_reset.v CHECK_TOP_NETLIST=build/bin_writer/6_final.v
   make check-bist CHECKS=$WORK/checks CHECK_THREADS=4 THREADS=4 \
       CHECK_SLICE_NETLIST=build/bin_slice/6_final.v CHECK_TOP_NETLIST=build/bin_writer/6_final.v \
       macro_models="rtl/models/fakeregfile_128x64.v $WORK/bist/fakeregfile_32x46.v"

The good runs used the same lines on ``build/bin_slice/3_place.def``,
``build/bin_slice/6_final.def``, ``build/bin_writer/6_final.def``, the two
``6_final.v`` netlists and the models in ``rtl/models/``. Every bad run exited
with code 1 (make with code 2), and every good run with code 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing line
     - Good input
   * - ``scripts/check_floorplan.py``
     - Pin ``bc_valid`` of ``3_place.def`` placed at x 5.034 um instead of
       0.034 um.
     - ``FAIL  pin side  1 faults, such as bc_valid at x 5.000, off the west edge``
     - floorplan check passed
   * - ``scripts/check_layout.py``
     - One M4 segment of net ``_00001_`` in ``6_final.def`` moved to M7.
     - ``FAIL  routing layers  1 shapes on M7``
     - layout check passed
   * - ``scripts/check_layout.py``
     - One M6 segment of net ``_00301_`` moved from y 36.112 um into the kept
       band from 36.864 to 38.880 um.
     - ``FAIL  kept M6 bands  1 M6 shapes in kept bands, such as on _00301_``
     - layout check passed
   * - ``scripts/check_top_layout.py``
     - Pin ``axi_awvalid`` of the top's ``6_final.def`` placed 10 um below
       the north edge.
     - ``FAIL  pin sides  1 faults, such as axi_awvalid at y 306.440, off the north edge``
     - layout check passed
   * - ``scripts/check_top_layout.py``
     - One M7 segment of net ``_00012_`` in the top's ``6_final.def`` moved
       to M8.
     - ``FAIL  routing layers  1 shapes on M8``
     - layout check passed
   * - ``tests/scan/scan_shift.py``
     - The SI pin of scan flop ``cmd_dropped[0]`` in the slice netlist
       connected to the flop's own D net.
     - ``FAIL chain 2 stops at AO33x2_ASAP7_75t_R _33282_ pin Y``, and
       ``FAIL 20 scan flops on no chain``
     - scan shift PASS for the slice (4 chains) and the top (34 chains)
   * - ``tests/xreset/xreset.py``
     - The D pin of register ``u_walker.flush_done``, which drives
       ``cmd_flush_done``, connected to its own QN in the slice netlist.
     - ``FAIL unknown cmd_flush_done from cycle 13``, 244 of 1708 checks
       unknown
     - reset PASS for the RTL and the netlists of both levels, 0 unknown
   * - ``tests/bist_netlist/bist_netlist.py``
     - Model of ``fakeregfile_32x46`` with its stuck bit removed, so that
       the injected fault never shows.
     - ``FAIL stuck0: fail bits 00, expected 02``
     - memory test PASS for both levels, fail bits as expected in all
       three runs
   * - ``flow/bin_writer/bump_sources.tcl`` with ``check`` (``make top-bumps-check``)
     - The first VDD source of ``signoff/bin_writer.toml`` moved from x
       18.365 to 18.366 um.
     - ``the bump sources differ from the grid stage's
       build/bin_writer/2_floorplan.bumps.toml; run make top-bumps``, make
       exit 2
     - ``bump sources equal those of build/bin_writer/2_floorplan.bumps.toml``
   * - ``scripts/flat_timing.tcl``
     - Copy of the top's routed netlist with the clock pin of ``u_slice3``
       moved ahead of the trunk root, func mode at SS.
     - ``func SS: FAIL core_clk skew 254.3 ps over all, limit 100``
     - all six mode and corner runs PASS (skew 69.3 ps at SS)
   * - ``tests/queue_index.py``
     - Copy of ``prim_queue.sv`` whose read pointer counts on past 11, in
       place of the source (``--replace``), ``peak`` run only.
     - ``FAIL  +test=peak ... exit 1, 99584 index check failures``
     - queue index check PASS, 12 of 12 runs
   * - ``scripts/flat_timing.tcl`` in OpenSTA, netlists linked flat
     - The release 1.1 clean run's sign-off netlists and parasitics, func
       mode at FF, with the limit of skew across the hierarchy set to 50 ps
       (``FLAT_SKEW_HIERARCHY_PS=50``).
     - ``func FF: FAIL core_clk skew 76.6 ps over all, limit 50``
     - all six mode and corner runs at the limits (``release11_signoff.rst``)
   * - ``scripts/flat_timing.tcl``
     - The slice's SPEF named at a path that does not exist.
     - ``func SS: FAIL no result``, after ``STA-1640 cannot read``
     - as above
   * - ``tb/slice_stall_tb.sv`` (an extra bench of the slice's sign-off)
     - Copy of the RTL with every same-bin compare of lane 1's hold check
       removed, case ``step4_rows3``.
     - ``BENCH FAIL``, with wrong lists and ``slot_room`` failing
     - ``BENCH PASS`` on all seven cases of the committed RTL, rate about 860
   * - ``tb/port_rules_tb.sv``, run ``heap_irq`` (an extra bench of the
       top's sign-off)
     - The RTL of 2de0d22, before the mend of the heap interrupt.
     - ``BENCH FAIL``, 8 errors: IRQ_STATUS 0 and ``ctl_irq`` low at the start
       of the frames after the first with HEAP_CHUNKS at 1,024 or below
     - ``BENCH PASS`` on the RTL of 3c8e004
   * - ``tb/port_rules_tb.sv``, run ``aresetn``
     - The RTL of 2de0d22, before the AXI valids were gated with the pins.
     - ``BENCH FAIL``, 40 errors: ``axi_awvalid`` and ``axi_wvalid`` high at
       two core edges with ``rst_core_n`` low, ``ctl_rvalid`` and
       ``ctl_bvalid`` at three control edges with ``rst_ctl_n`` low
     - ``BENCH PASS`` on the RTL of 3c8e004
   * - ``scripts/flat_timing.tcl``, the paths between ``ctl_clk`` and
       ``core_clk`` with ``clk_ctl`` 50 ps early and late
     - The layout of revision 2.0 (built again from 2de0d22), the flow's own
       netlists and SPEF, func at SS and FF, ``FLAT_CTL_ALIGNMENT_PS=50``.
     - ``func SS: FAIL hold slack -22.34 ps from core_clk to ctl_clk with
       ctl_clk at 50 ps``; at FF -19.76 ps the same way and -4.97 ps from
       ``ctl_clk`` to ``core_clk`` with ``ctl_clk`` at -50 ps
     - see ``runs/revision21_signoff.rst``
   * - CI's ``slice-sources`` step (``signoff run signoff/bin_slice.toml
       --only lock,design,bench,coverage``)
     - Copy of the RTL whose lane 1 counts every request in flight as one of
       its bin in the hold check (``LANE == 2'd1 ||`` in place of the
       same-bin compare of ``rtl/slice/bin_lane.sv``).
     - lock, design and bench PASS; coverage FAIL: ``run case=step3_rows3 of
       slice_stall_tb does not pass``, the drain's ``slot_room`` assertion of
       lane 1 failing
     - every step passes on the committed RTL (``runs/revision21_signoff.rst``)

The flat timing runs used the flow's own netlists and parasitics
(``build/bin_writer/6_final.v`` and ``.spef``, the same of the slice) in
place of the sign-off copies, with ``FLAT_MODES=func FLAT_CORNERS=SS``.

Two limits of these runs are noted. The broken scan chain was caught by the
script's trace of the netlist, before any shift, so the comparison of
shifted bits was not itself shown to fail on a chain that the trace passes.
The simulation targets stop at their first failing level, so the faulty
slice netlists were run at the slice level only and not inside the top.
