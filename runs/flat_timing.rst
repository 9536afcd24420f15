Flat timing across the hierarchy
================================

``make check-flat-timing`` times the routed top with the eight routed slices
in place of their views, from the netlists and parasitics that sign-off
extracted (``build/signoff/*/layout/final.v`` and ``parasitics/CORNER.spef``),
in every mode at SS and FF. Skew is the spread of the rising clock arrivals at
all registers, over the whole hierarchy and inside each slice. The figures
below come from ``make checks`` after the passing sign-off runs of both
levels of the first full pass (``bin_slice_signoff.rst``,
``bin_writer_signoff.rst``); the flat timing part takes about 2.5 minutes.
The figures of release 1.0 are in ``release_signoff.rst``, section Flat
timing. Scan shift, four-state reset and memory
BIST passed in the same call on the routed netlists.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
     - Skew, whole hierarchy (limit 100 ps)
     - Skew in a slice (limit 80 ps)
   * - func, SS
     - +44.2 ps
     - +18.8 ps
     - 75.2 ps
     - 40.2 ps
   * - func, FF
     - +195.8 ps
     - +1.5 ps
     - 63.9 ps
     - 26.5 ps
   * - capture, SS
     - +44.2 ps
     - +18.8 ps
     - 75.2 ps
     - 40.2 ps
   * - capture, FF
     - +195.8 ps
     - +1.5 ps
     - 63.9 ps
     - 26.5 ps
   * - shift, SS
     - +3,568 ps
     - +24.7 ps
     - 78.4 ps
     - 40.2 ps
   * - shift, FF
     - +3,732 ps
     - +2.0 ps
     - 63.9 ps
     - 26.5 ps

The worst hold path runs from the top's ``scan_in[3]`` through the slice's
input buffer and three hold buffers into the first scan flop of slice 0,
with the port's input delay at the clock edge. Hold inside a slice reads a
few ps less here than in the slice's own run (+10.6 ps), as expected for
flat timing.

Before the per-slice clock balance the same check read 105.7 ps of skew at
SS on the first layout of the frozen RTL, and before the routed hold repair
it read -0.57 ps of hold in shift mode at FF (``bin_writer_layout.rst``).

After the links moved to M6 and M7
----------------------------------

The first fresh run after the links of the top were kept on M6 and M7 at
global route (commit 18dd6f4, ``make handoff`` and ``make signoff`` in a
clean checkout, 8 threads) passed the sign-off command at both levels, and
the own checks then failed in flat timing alone:

.. code-block:: text

   func SS: FAIL core_clk skew 101.3 ps over all, limit 100
   func FF: FAIL hold slack -8.51 ps
   shift SS: FAIL test_clk skew 101.3 ps over all, limit 100
   shift FF: FAIL hold slack -7.08 ps

The skew ran from ``u_slice3/u_drain.slot_end[30]`` (551.4 ps) to a
collector in the strip (652.7 ps); the worst hold path ran from the
``prim_valid`` input to ``u_prim_input.prims[4]``. The port's input delay
counts from the whole block's mean clock arrival, which the slices'
registers set, and the strip's registers were clocked 398.9 ps after the
edge at FF. The cause was the balance of the strip's clock against the
slices in ``flow/bin_writer/clock.tcl``: with the new placement a third
delay buffer took the strip from 11.6 ps before the slices to 4.7 ps after
them at placement (the release layout ended 6.4 ps before them). The
sign-off's extraction also read the strip's clock later than the flow's
own: the same netlists with the flow's parasitics gave 88.8 ps of skew and
+0.23 ps of hold.

The strip now waits only while one buffer more leaves it no later than the
slices. On a scratch build of that change, with the sign-off command's
parasitics (``--only parasitics``), the check gave 84.6 ps of skew at SS and
+4.12 ps of hold at FF, where the worst hold path is inside slice 3 as in
release 1.0.

With the pins then kept clear of the clock's entry (``top_global_route.rst``)
the layout changed again, and the same scratch check, with the sign-off's
parasitics, read -4.34 ps at FF at ``u_chunk_alloc.limit[14]`` (from
``u_ctl_regs.heap_chunks[14]``, control clock to core clock) and -6.03 ps in
shift mode at ``u_prim_input.prims[4]`` (from ``prim_valid``). Skew was
82.0 ps at SS. The top's own timing read these ends at +22.6 and +10.4 ps:
flat timing clocks the strip 25.6 ps later at FF at ``limit[14]``, because
the trunk drives the slices' own trees there instead of their views, and it
takes the port budgets from a mean arrival that the slices' registers set.
A hold margin of 10 ps in the routed repair did not reach them. The routed
repair now puts one delay cell ahead of each end that the input ports or
the control clock reach with less than 40 ps of hold in its own timing and
at least 100 ps of setup at SS (51 ends on that layout).

The clean run at 25f1251 (``closure_signoff.rst``) passed all six runs of
the check: setup +20.9 ps at SS, hold +4.12 ps at FF (inside slice 3) and
+7.3 ps in shift mode, skew 82.0 ps at SS and 76.5 ps at FF across the
hierarchy and 42.1 ps inside a slice. The ends behind the input ports and
the control clock read +8.05 ps or more at FF.
