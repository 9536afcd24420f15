Top sign-off of the routed layout
=================================

The whole sign-off of ``bin_writer`` ran on the routed top of the frozen RTL,
with the eight slices by their own views and GDS and the slice's passing run
counted by the ``levels`` check (``make top-final top-layout-check``, then
``signoff run signoff/bin_writer.toml -j 8 --record``). It took 49 minutes,
most of it in ``drc``. Its figures are in ``runs/signoff.csv``.

Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen, antenna,
rebuilt, faults, record).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 376 s
   PASS  slack        54 of 54 items passed, 379 s
   PASS  crossings    6 of 6 items passed, 380 s
   PASS  gatesim      24 of 24 items passed, 1074 s
   PASS  ir           2 of 2 items passed, 1215 s
   PASS  mutants      2 of 2 items passed, 2589 s
   PASS  drc          3 of 3 items passed, 2920 s
           note: the deck ran on 276 of the die's 1376 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bin_writer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of all modes and corners
     - +42.3 ps (func and capture, SS)
   * - hold slack, worst
     - +9.1 ps (FF)
   * - clock skew / latency / slew at the top's own clock pins
     - 38.0 ps / 551 ps / 45.7 ps
   * - power on the virus window (712 to 3359 ns of ``workload``), FF
     - 180.5 mW, of which 175.3 mW in the slices, each at the 21.9 mW of its
       own run (estimate)
   * - static drop at that power, bumps at 50 um as sources
     - 0.723% (5.57 mV), limit 1.8% (estimate)
   * - die
     - 427.194 x 316.440 um
   * - cells synthesized / placed, registers (top only)
     - 12,039 / 19,679, 5,916
   * - lines / branches covered
     - 99.2% / 98.4%
   * - mutants caught, all / control
     - 90.0% (27 of 30) / 90.0%
   * - router violations / DRC markers judged
     - 0 / 0

The first whole run of this layout failed only ``mutants``, with 25 of 30
caught (83.3% against 85%). The resets run then gained an exact check of
the cycle at which ``prim_ready`` rises after a core reset and a whole frame
in capture mode, which catch the two survivors in the reset bypass and the
clock mux select; the layout was not changed. An earlier run on the layout
before the ECO round's slew repair failed ``electrical`` with 62 pins over
the slew limit behind hold cells on the drain links
(``bin_writer_layout.rst``).

Three mutants of the draw survive. The clamp of ``x0`` to 31 in
``prim_input`` (10) is reached only by a box with ``x0 > 31``, which is
dropped first. Two leave a slice register without its reset (20, 104), and
one holds a lane's level bit low (24); the bench does not reset the core
while those registers hold other values. These are arguments from the RTL,
not proofs.

Not judged here: the DRC deck ran on 276 of 1,376 windows, the slices are
traced to their pins in LVS and timed by their views (flat timing is in
``flat_timing.rst``), and power and drop rest on each slice's own estimate.
