Slice layout, first full pass
=============================

The slice was taken from the placed database through the clock tree, global
and detailed routing, a repair round on extracted wires, the final database
and GDS, and the timing views. Every stage repairs at SS and FF together
(``CORNERS="SS FF"``), with 8 threads. The figures are the flow's own, from
placement estimates, global routes or extraction by the router's rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
     - TNS
     - Overflow
     - Router violations
     - Utilization
   * - clock tree and repair (``4_cts``)
     - 40 s
     - +48.1 / +171.9
     - +24.1 / +8.0
     - 0
     -
     -
     - 55%
   * - global route and repair (``5_1_grt``)
     - 35 s
     - +38.0 / +178.0
     - +24.8 / +9.1
     - 0
     - 0
     -
     - 55%
   * - detailed route with fill (``5_route``)
     - 37 s
     - +51.7 / +182.5
     - +24.1 / +5.3
     - 0
     -
     - 0
     - 55%
   * - repair on extracted wires (``5_2_eco``) and final (``6_final``)
     - 31 s
     - +51.8 / +182.5
     - +30.0 / +11.5
     - 0
     -
     - 0
     - 55.7%

Hold is read with ``scan_en`` left free before the final stage, so the shift
paths count too. The final line is the functional mode. The skew of the clock
pins, registers and register files together, is 42.1 ps at SS and 25.2 ps at
FF on extracted wires, with a latency of 234 to 276 ps at SS. SLVT cells are
3.2% of the logic.

Findings of the pass
--------------------

The detailed router found no access to any pin of the eight register files
(DRT-0073, 1,448 pins). Their pins lie on M4 tracks only when a column starts
on a multiple of 0.048 um from the die's origin, and the columns started on a
multiple from the core's edge, 1.08 um in. The floorplan now rounds the
column's origin on the die's grid, and the router finishes with no violation.

Taken off the root before the tree and hung on the nearest leaf nets after
it, the register files' clock pins (25 fF each) came 160 ps after the
registers at SS, and hold repair needed over 5,000 buffers. Left on the root,
the tree builder balances them with the registers (200 to 248 ps against 240
to 275 ps at SS), so they stay there.

The final stage first timed the design without the extracted wires
(extraction reaches the timer only through a SPEF), which showed 13 false
hold misses at FF. It now reads its own SPEF back. The repair on extracted
wires added 483 hold buffers where the global routes had read hold up to
17 ps too well.

Sign-off's first run with ``--only slack,electrical,clocks`` passed all 54
slack items and failed ``port_buffers``: 24 inputs met logic with no buffer.
The clock stage now buffers the inputs and keeps the buffers.
