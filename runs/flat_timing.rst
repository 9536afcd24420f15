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
