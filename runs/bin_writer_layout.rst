Top layout, first full pass
===========================

The top was taken from its floorplan through placement, the clock tree,
global and detailed routing, a repair round on extracted wires, fill and the
GDS merge with the slices' GDS, with 4 threads. It first placed against rough
slice views made from the slice's placed database (setup +121 ps, hold
-18.9 ps with ideal clocks), and then against the routed slice's views.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Global-route overflow
     - Result
   * - 1
     - 5.4 um margins
     - 139,214 (M6 69,375)
     - worst over column 0, 650%
   * - 2
     - 16.2 um margins north and south, M6 and M7 adjustment 0.05
     - 48,403
     - south row clean; north-west corner of slice 4 at 1,336%
   * - 3
     - AXI4 pins over the strip only
     - 63,549
     - worse; reverted
   * - 4
     - rows kept in 12 um channels, one repeater a far link in each channel
       at the slice pin's height, crosstalk repair off, AXI4 pins back over
       the strip and the first column
     - 716 after repair (1,223 first pass)
     - detailed route with 0 violations

The cause of the overflow in tries 1 to 3 was the repair buffers of the links
to the far slices, which could only be legalized into the margins and the row
channel, so that the links zigzagged through the north-west corner. The
router's crosstalk repair added about 10,000 buffers at global route on top.
In try 4 each far link gets its repeaters in the channels next to the slices
that it passes, and the wires between them are held. The 716 overflows left
lie in one band of the strip at y 143 to 153 um, just south of the row
channel, on M3 and M5: the upright traffic between the two rows.

Hold buffers fell from 2,344 (plus 2,000 to 6,800 more at global route) to
854. 91% sat on scan-in pins, because chains stitched by location hopped
between clock-gate branches; the top's two chains are now stitched again by
clock-tree leaf after the tree. Delay cells serve hold repair only.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - after the clock tree
     - +8.4 ps
     - +42.3 ps
     - +284 ps
     - +19.5 ps
   * - after global route
     - +25.4 ps
     - +24.5 ps
     - +216 ps
     - +3.3 ps
   * - after routing and the repair round, extracted
     - +75.8 ps
     - +13.9 ps
     - +256 ps
     - +9.2 ps

Sign-off's timing and layout groups (``--only`` runs) on this layout: slack,
electrical, parasitics, clocks, corners, placement, grid, macros, routing,
power and ir pass. The first of those runs, before the repair round, failed
electrical with 49 slew misses on scan-enable pins of the drain buffers and
103 ports without a buffer; the repair round sized 35 repeaters and buffered
every port. Clock skew 32 ps and latency 535 ps at the top's own registers.
The static drop is 0.72% (5.56 mV on VSS, 4.35 mV on VDD) at 180 mW, each
slice counted at the 21.9 mW of its own run; each slice's current enters at
one point, so the figure is an estimate. The worst drop lies in the repeater
rows of the first two channels (``bin_writer_drop_VSS.png``).

Not judged in these runs: drc, lvs, levels and the function and logic
groups, and skew across the hierarchy measured flat (about 99 ps at SS from
the slices' views, against 100 ps).

Second pass, frozen RTL
-----------------------

The reset synchronizers' test bypass is now built from kept kit cells, which
changed the top's netlist and so the whole layout (``make top-final``, 8
threads, about 8 minutes). Two flow changes followed from flat timing.

Flat timing read 105.7 ps of skew across the hierarchy at SS on the first
layout of this pass. The tree stage had delayed the two slices of a column
with one buffer at the south slice's pin, and its wire over the row channel
made the north row about 60 ps later at the tree and 25 to 47 ps later when
routed. Each slice now gets its own delay buffer beside its pin, and the tap
balance takes the later slice of each column. At the tree stage the eight
pins then lie within 9.5 ps (355.2 to 364.7 ps).

The same layout missed hold at SS by 2.3 ps on two ends (the core reset
into the control registers) once extracted, which global routing's
estimates had passed. The routed ECO stage now also repairs hold on the
extracted wires, with ``scan_en`` free so that shift paths count (23 ends,
368 delay cells). Sign-off's electrical check then found 62 pins over the
slew limit behind those delay cells on the long drain links, so slew is now
repaired after hold with a 20 ps margin (55 buffers), and every link
repeater whose wire reads over 280 ps gets the strongest buffer (114). The
stage stops if a slew or capacitance miss remains. 585 cells changed, and
detailed routing of their nets ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - after the clock tree
     - +18.3 ps
     - +30.9 ps
     - +252 ps
     - +12.1 ps
   * - after global route and its repair
     - -12.4 ps
     - +9.9 ps
     - +185 ps
     - -6.8 ps
   * - after routing and the ECO round, extracted
     - +41.4 ps
     - +17.8 ps
     - +225 ps
     - +9.0 ps

Global routing left 1,544 overflows, again in the strip south of the row
channel, and detailed routing cleared them. The routed top has 164,112
instances (19,679 logic cells besides fill, taps and the slices). The own
layout check (``make top-layout-check``) passes: SLVT 2.9% of the top's
cells, 9.6% of the core outside the slices in cells, 280 pins on the west
edge and 350 AXI4 pins on the north edge west of 118.3 um, signals on M2 to
M7 only.
