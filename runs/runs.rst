Runs
====

One row for each run that decided something. Times are wall-clock on the
project's 15-core machine; slack in ps, negative where missed. The records
named in the last column give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS / TNS (SS)
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - depth sweep
     - slice
     - synthesis
     - met (estimate)
     -
     -
     -
     - 4,910 to 5,024
     - ``depth.rst``
   * - first placement
     - slice
     - placement
     - +66.9 / 0
     - -8.7 (ideal clocks)
     -
     -
     - 11,504 die
     - ``bin_slice_layout.rst``
   * - first full pass
     - slice
     - GDS, sign-off
     - +39.5 / 0
     - +10.6
     - 0
     - 0
     - 11,504 die, 4,550 cells
     - ``bin_slice_layout.rst``, ``bin_slice_signoff.rst``
   * - first placement
     - top
     - placement, ideal clocks
     - +121 / 0
     - -18.9 (ideal clocks)
     -
     -
     - 405.8 x 291.1 um die
     - ``bin_writer_layout.rst``
   * - clock tree
     - top
     - clock tree
     - +32.7 / 0
     - +6.9
     -
     -
     - 419.4 x 314.8 um die
     - ``bin_writer_layout.rst``
   * - global route, three tries
     - top
     - global route
     - -381 (with congestion allowed)
     - -28
     - 139,214; 48,403; 63,549
     -
     - 419.4 x 314.8 um die
     - ``bin_writer_layout.rst``
   * - routed, fourth floorplan
     - top
     - GDS; timing and layout groups of sign-off
     - +75.8 / 0
     - +9.2
     - 716 (cleared by detailed route)
     - 0
     - 427.2 x 316.4 um die
     - ``bin_writer_layout.rst``
   * - second pass, frozen RTL
     - slice
     - GDS, whole sign-off: PASS
     - +39.5 / 0
     - +10.6
     - 0
     - 0
     - 11,504 die, 4,575 cells
     - ``bin_slice_signoff.rst``
   * - first layout of the frozen RTL
     - top
     - GDS; flat timing
     - +17.2 / 0 (flow); flat skew 105.7 ps
     - +6.9 (flow)
     - cleared by detailed route
     - 0
     - 427.2 x 316.4 um die
     - ``bin_writer_layout.rst``
   * - per-slice clock balance, routed hold and slew ECO
     - top
     - GDS, whole sign-off: PASS
     - +42.3 / 0
     - +9.1
     - 1,544 (cleared by detailed route)
     - 0
     - 427.2 x 316.4 um die
     - ``bin_writer_layout.rst``, ``bin_writer_signoff.rst``
   * - flat timing of both routed levels
     - both
     - all modes, SS and FF
     - +44.2 / 0; skew 75.2 ps
     - +1.5
     -
     -
     -
     - ``flat_timing.rst``
   * - equivalence from the reset, unknowns strict
     - slice
     - placement, equivalence (265 s, two threads)
     -
     -
     -
     -
     -
     - ``equivalence.rst``
   * - peak rate against queue depth
     - both
     - bench ``peak`` at depths 4, 8 and 12
     -
     -
     -
     -
     -
     - ``depth.rst``
   * - directed reset phase in the ``resets`` run
     - both
     - mutant check of each level
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - second M5 strap set in the slice grid
     - slice
     - GDS, power and IR groups of sign-off
     - +44.1 / 0
     - +11.6
     - 1 (one edge by one track)
     - 0
     - 11,504 die; drop 1.80 mV (0.23%), estimate
     - ``hot_spots.rst``
   * - M6 straps across the top's channels (withdrawn)
     - top
     - GDS, power and IR groups of sign-off
     - +36.3 / 0
     -
     - 2,215
     - 0
     - drop at the repeater rows 3.90 to 2.16 mV, estimate
     - ``hot_spots.rst``
   * - loop clock buffers moved to their flops (withdrawn)
     - slice
     - GDS, power and IR groups of sign-off
     - +48.7 / 0
     - +31.5 (SS)
     -
     -
     - worst drop 1.96 mV, estimate
     - ``hot_spots.rst``
   * - first-channel drain repeaters at their collectors' height, pins
       0.25 um apart, second routed repair round
     - top
     - GDS
     - +33.1 / 0
     - +11.6
     - 167 (from 1,529)
     - 0
     - 427.2 x 316.4 um die
     - ``top_global_route.rst``
   * - release checkout, recorded sign-off (d85d4bf)
     - both
     - GDS, whole sign-off: PASS at both levels; flat hold -0.77 ps (shift,
       FF)
     - +57.5 / 0 (slice); +59.5 / 0 (top)
     - +10.7; +9.5
     - 1 edge; 271
     - 0
     - 11,504 and 135,181 um2 die
     - ``release_signoff.rst``
   * - scan-entry delay cells, release runs (e3c5e42)
     - both
     - GDS, release sign-off: PASS at both levels; own checks pass
     - +57.5 / 0 (slice); +58.7 / 0 (top); flat +14.6
     - +10.7; +9.5; flat +4.1
     - 1 edge; 271
     - 0
     - 229,600 placed cells in all
     - ``release_signoff.rst``
   * - links over the slices on M6 and M7 at global route, first-channel
       repeaters within 50 um of their pins (scratch run of the stage
       scripts)
     - top
     - routed repair
     - +48.1 / 0
     - +15.2
     - 3 (from 271)
     - 0
     - 427.2 x 316.4 um die
     - ``top_global_route.rst``
   * - the same within 100 um, sizing after the routed repair's slew round
       (scratch run of the stage scripts)
     - top
     - routed repair
     - +54.7 / 0
     - +7.8
     - 0
     - 0
     - 427.2 x 316.4 um die
     - ``top_global_route.rst``
   * - clean checkout, recorded sign-off (18dd6f4)
     - both
     - GDS, whole sign-off: PASS at both levels; own checks fail in flat
       timing (skew 101.3 ps at SS, hold -8.51 ps at FF)
     - +57.5 / 0 (slice); +59.7 / 0 (top)
     - +10.7; +0.5
     - 1 edge; 0
     - 0
     - 229,839 placed cells in all
     - ``flat_timing.rst``
   * - the strip's clock one delay buffer shorter (scratch run, flat timing
       with the sign-off's parasitics)
     - top
     - routed repair, flat timing
     - flat +25.8
     - flat +4.1
     - 3
     - 
     - 
     - ``flat_timing.rst``, ``top_global_route.rst``
   * - pins 8 um clear of the clock's entry, hold margin 10 ps and a second
       round (scratch run)
     - top
     - routed repair, flat timing
     - +47.9 / 0; flat +9.2
     - +10.4; flat -6.0 (shift)
     - 0
     - 0
     - 
     - ``flat_timing.rst``, ``top_global_route.rst``
   * - a delay cell at 51 ends behind the input ports and the control clock
       (scratch run)
     - top
     - routed repair, flat timing: all six runs pass
     - +47.8 / 0; flat +20.9
     - +10.4; flat +4.1
     - 0
     - 0
     - 
     - ``flat_timing.rst``
   * - clean checkout, recorded sign-off (25f1251)
     - both
     - GDS, whole sign-off: PASS at both levels; every own check passes
     - +57.5 / 0 (slice); +48.9 / 0 (top); flat +20.9
     - +10.7; +10.3; flat +4.1
     - 1 edge; 0
     - 0
     - 229,998 placed cells in all
     - ``closure_signoff.rst``
   * - functional ECO, first try: write stage counted exactly with the
       written state forwarded (scratch run)
     - slice
     - ECO, repair, detailed route
     - -175.9 / -34,779 after the edit; -2.5 / -4.5 and -13.3 / -119.3
       after repair in two runs
     - +11.8
     - 1 edge
     - 0
     - 
     - ``eco.rst``
   * - functional ECO with the slot-accounting patch (``make eco-final``)
     - slice
     - ECO, repair, detailed route
     - -113.3 / -10,394 after the edit, +20.7 / 0 after repair
     - +8.7, +11.6 with one scan input padded
     - 1 edge (another than the frozen one)
     - 0
     - 293 cells added, 139 removed, 106 resized
     - ``eco.rst``
   * - edited slice, first whole sign-off (without the scan input's pad)
     - slice
     - whole sign-off: FAIL in goals and record
     - +34.4 / 0
     - +7.5 (a scan input)
     - 
     - 0
     - 26,436 placed cells
     - ``eco.rst``
   * - release 1.1 clean run at 339b391: ``make signoff`` with
       ``--record``
     - slice, ECO, top
     - whole sign-off of the frozen slice (PASS), the edited slice (OPEN,
       goal) and the top with it (OPEN, levels); own checks
     - +57.5 frozen, +34.4 edited, +48.9 top / 0
     - +10.654, +10.647, +10.314
     - slice 1 edge (cleared in detail); top 0
     - 0 in the sampled windows
     - 26,437 placed a slice, 231,230 in all
     - ``release11_signoff.rst``
   * - flat timing of that run in the place-and-route tool's timer
     - flat
     - own check
     - -22.29 at SS in slices 5 and 0 (wrong arc delays of one full adder)
     - +4.75
     - 
     - 
     - 
     - ``release11_signoff.rst``
   * - ECO with a setup margin of 50 ps (scratch run, not kept)
     - slice
     - ECO, repair, detailed route
     - +30.2 / 0 in the flow; flat -25.6 in the same timer
     - +11.6
     - 
     - 0
     - 293 added, 139 removed, 151 resized
     - ``release11_signoff.rst``
   * - flat timing of that run in OpenROAD with the hierarchy kept
     - flat
     - own check
     - +34.43 at SS
     - -7.58 at FF (top's parasitics missing on the slices' output nets)
     - 
     - 
     - 
     - ``release11_signoff.rst``
   * - flat timing of that run in OpenSTA, linked flat
     - flat
     - own check
     - +34.43 at SS (func, capture), shift +3,627
     - +10.31 at FF (func, capture), shift +2.48
     - 
     - 
     - 
     - ``release11_signoff.rst``
   * - release run of the edited slice (``--release``)
     - slice
     - whole sign-off at the release bars: SIGNOFF FAIL, in goals alone
       (29 checks passed)
     - +34.4 / 0
     - +10.647
     - 
     - 0 in the sampled windows
     - 
     - ``release11_signoff.rst``
   * - revision 2.0, six slots a lane: slot sweep of 5, 6 and 7 slots in
       scratch copies, then the depth sweep at 4, 8 and 12
     - slice, top bench
     - simulation
     - 
     - 
     - 
     - 
     - 
     - ``revision2.rst``
   * - revision 2.0, first layout (commit 5324559)
     - slice
     - GDS (flow)
     - +35.8 / 0
     - +10.3
     - 12, then 7 after repair
     - router clean
     - 15,080 die
     - ``revision2.rst``
   * - nine tries on the slice's global route, each in its own checkout
     - slice
     - global route
     - 
     - 
     - 2,904 nets across (fence) to 3
     - 
     - 
     - ``revision2.rst``
   * - M6 reserve 0.15 (commit 5970d34)
     - slice
     - GDS (flow)
     - +37.3 / 0
     - +11.7
     - 4, then 3 after repair
     - router clean
     - 15,080 die
     - ``revision2.rst``
   * - top on the larger slice (commit 8c02d9f)
     - top
     - GDS (flow)
     - +40.3 / 0 after the routed ECO stage (-23.1 at global route)
     - +10.45
     - 2 after repair
     - router clean
     - 169,470 die
     - ``revision2_signoff.rst``
   * - top pins half a micron apart (commit 662a378)
     - top
     - GDS (flow)
     - +40.0 / 0 after the routed ECO stage
     - +10.1
     - 0 at global route, 1 in the ECO stage's incremental route
     - router clean
     - 169,470 die
     - ``revision2_signoff.rst``
   * - whole sign-off of the slice in the working build (commit 8c02d9f)
     - slice
     - sign-off: SIGNOFF FAIL in ``record`` alone, against the frozen
       design's recorded figures
     - +45.5
     - +10.3
     - 
     - 0 in the sampled windows
     - 
     - ``revision2_signoff.rst``
   * - mutants of the slice with the stall bench (``--only mutants``)
     - slice
     - sign-off, mutants alone: 26 of 30, 18 of 20
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - clean run of revision 2.0 (commit 3651aa7, ``make -j2 signoff
       THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, 161 minutes)
     - slice
     - GDS, sign-off: SIGNOFF PASS, 27 checks
     - +45.5 / 0
     - +10.3
     - 3 edges over by one track (flow)
     - 0 in 36 of 160 windows
     - 15,080 die
     - ``revision2_signoff.rst``
   * - the same run
     - top
     - GDS, sign-off: SIGNOFF PASS, 29 checks
     - +42.1 / 0
     - +10.0
     - 0 at global route
     - 0 in 346 of 1,728 windows
     - 169,470 die
     - ``revision2_signoff.rst``
   * - own checks of that run, flat timing in OpenSTA
     - flat
     - own checks: all PASS
     - +36.5 at SS
     - +8.7 at FF
     - 
     - 
     - 
     - ``revision2_signoff.rst``
   * - release run of the slice (``--release``) in the clean run's build
     - slice
     - whole sign-off at the release bars: SIGNOFF PASS, 28 checks
     - +45.5 / 0
     - +10.3
     - 
     - 0 in the sampled windows
     - 
     - ``revision2_signoff.rst``
   * - first top run of revision 2.1 (commit 3c8e004 on the slice of
       revision 2.0)
     - top
     - GDS, sign-off: SIGNOFF FAIL, ``electrical`` (``port_buffers``:
       ``axi_wready`` unbuffered)
     -
     -
     - 13 edges over by one track (flow)
     -
     - 169,470 die
     - ``revision21_signoff.rst``
   * - clean run of revision 2.1 (commit 1af5790, ``make signoff THREADS=8
       SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record``, 69 minutes)
     - slice
     - GDS, sign-off: SIGNOFF PASS, 27 checks
     - +45.5 / 0
     - +10.3
     - 3 edges over by one track (flow)
     - 0 in 36 of 160 windows
     - 15,080 die
     - ``revision21_signoff.rst``
   * - the same run
     - top
     - GDS, sign-off: SIGNOFF PASS, 29 checks
     - +63.9 / 0
     - +9.9
     - 1 edge over by one track (flow)
     - 0 in 346 of 1,728 windows
     - 169,470 die
     - ``revision21_signoff.rst``
   * - own checks of that run, flat timing in OpenSTA with the alignment
       runs
     - flat
     - own checks: all PASS
     - +45.5 at SS
     - +9.9 at FF
     -
     -
     -
     - ``revision21_signoff.rst``
   * - top with routability-driven global placement, on the clean run's
       slice
     - top
     - routing (flow)
     - +9.3 / 0 at global route
     - -8.4 at global route
     - 1 edge over by one track, the same edge
     -
     - 169,470 die
     - ``revision21_signoff.rst``
   * - release runs of revision 2.1 (``--release``) in the clean run's
       build
     - slice
     - whole sign-off at the release bars: SIGNOFF PASS, 28 checks
     - +45.5 / 0
     - +10.3
     -
     - 0 in the sampled windows
     -
     - ``revision21_signoff.rst``
   * - the same
     - top
     - whole sign-off at the release bars: SIGNOFF PASS, 30 checks
     - +63.9 / 0
     - +9.9
     -
     - 0 in the sampled windows
     -
     - ``revision21_signoff.rst``
   * - top with the drain collectors' flops padded, on the clean run's
       slice
     - top
     - global route (flow)
     - -1.4 / -1.4 at global route
     - -0.9 at global route
     - 98 edges over by one track
     -
     - 169,470 die
     - ``revision21_signoff.rst``
