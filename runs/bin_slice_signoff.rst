Slice sign-off of the routed layout
===================================

The whole sign-off of ``bin_slice`` ran on the routed slice with buffers on
every switching port (``make slice-final slice-views slice-layout-check``,
then ``signoff run signoff/bin_slice.toml -j 6 --record``). It took 39
minutes. Its figures are in ``runs/signoff.csv``.

Verdict: SIGNOFF FAIL, 25 checks passed, ``gatesim`` and ``mutants`` failed.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=bist,...: register 030 reads 00000000, expected 40000000
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of all modes and corners
     - +39.5 ps
   * - hold slack, worst
     - +10.6 ps
   * - clock skew / latency / slew at the clock pins
     - 36.7 ps / 236 ps / 41.0 ps
   * - power on the virus window (149 to 601 ns of ``workload``), FF
     - 21.9 mW, of which 12.4 mW macros (estimate: typical-only macro view)
   * - static drop at that power
     - 0.393% (3.03 mV), limit 0.6%
   * - utilization
     - 55.9%
   * - cells placed / synthesized
     - 26,331 / 21,195
   * - lines / branches covered
     - 99.0% / 97.4%
   * - mutants caught, all / control
     - 83.3% / 90.0%

The first whole run, before the port buffers, failed ``electrical``
(``port_buffers``: ``scan_out[2]`` left straight from the last flop of its
chain). The clock stage now buffers outputs as well as inputs; setup at SS
went from +51.8 to +28.7 ps in the flow, and +39.5 ps in sign-off.

The ``bist`` run failed in gate-level simulation because sign-off flattens the
slice netlist and renames ``u_lane2`` to ``u_u_lane2``, so the injected fault
named no macro. The macro models now compare instance names without
backslashes, spaces and ``u_`` prefixes, and the failing run passes on the
synthesized netlist from seed 1 when repeated by its command file. The whole
check has not been run again.

Five mutants survive in the slice's own draw: an inverted tail bit in the
first-write compare of ``bin_lane``, a reset value of ``read_addr``, the
credit of a chunk dropped while the free list is cleared, the pending-slot
choice of ``group_drain`` and the second-half select of ``bin_lane``. They
stand in ``signoff/pending``.

A check in the ``frames`` run then made the free-list credit mutant fail: it
raises ``HEAP_CHUNKS`` while a flush runs, so that refill chunks arrive while
the slices empty their free lists, and compares ``HEAP_NEXT`` after an idle
frame exactly. ``signoff run signoff/bin_slice.toml --only mutants`` on that
bench caught 26 of 30 (86.7%) and 18 of 20 in control logic (90%). The
survivors 14, 15, 27 and 31 are not visible at the ports as far as the RTL
was read: a tail bit of the first-write compare that only a bin pointing at
another bin's first chunk would show, a reset value masked by its valid bit,
a pending-slot choice that only delays reads, and a second-half write that a
later entry or the drain mask always covers.
