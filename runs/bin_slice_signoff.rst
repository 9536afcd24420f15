Slice sign-off of the routed layout
===================================

The whole sign-off of ``bin_slice`` ran on the routed slice of the frozen RTL
(``make slice-final slice-views slice-layout-check``, then ``signoff run
signoff/bin_slice.toml -j 8 --record``). It took 20 minutes. Its figures are
in ``runs/signoff.csv``.

Verdict: SIGNOFF PASS, 27 checks passed, 7 not applicable (frozen, antenna,
rebuilt, levels, goals, faults, record).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 271 s
   PASS  electrical   19 of 19 items passed, 270 s
   PASS  clocks       15 of 15 items passed, 884 s
   PASS  crossings    4 of 4 items passed, 192 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  drc          3 of 3 items passed, 971 s
           note: the deck ran on 36 of the die's 126 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  power        3 of 3 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1181 s
   SIGNOFF PASS bin_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of all modes and corners
     - +39.5 ps (func and capture, SS)
   * - hold slack, worst
     - +10.6 ps (FF)
   * - clock skew / latency / slew at the clock pins
     - 36.7 ps / 236 ps / 41.0 ps
   * - power on the virus window (149 to 601 ns of ``workload``), FF
     - 21.9 mW, of which 12.4 mW macros (estimate: typical-only macro view)
   * - static drop at that power
     - 0.393% (3.03 mV), limit 0.6% (estimate)
   * - die / core
     - 85.212 x 135.000 um / 83.052 x 132.840 um
   * - utilization
     - 55.9%
   * - cells placed / synthesized, registers
     - 26,331 / 21,195, 7,282
   * - lines / branches covered
     - 99.0% / 98.2%
   * - mutants caught, all / control
     - 86.7% (26 of 30) / 90.0% (18 of 20)

Two changes since the first whole run made it pass. The macro models now
compare instance names without backslashes, spaces and ``u_`` prefixes, since
sign-off flattens the slice netlist and the ``bist`` run's injected fault
named no macro. The concurrent assertions of the slice are armed by the
first reset, so that a random start state before the registered reset
arrives does not fire them.

The mutants that survive are listed by the check: an inverted tail bit in
the first-write compare of ``bin_lane`` (14), a reset value of ``read_addr``
masked by its valid bit (15), the pending-slot choice of ``group_drain``,
which only delays reads (27), and a second-half write of ``bin_lane`` that a
later entry or the drain mask always covers (31). They were argued from the
RTL to be invisible at the ports. That argument is a reading, not a proof.

Not judged here: the DRC deck ran on 36 of 126 windows, the register files
are black boxes in DRC and LVS, and power, drop and macro timing rest on the
kit's typical-only register-file views.
