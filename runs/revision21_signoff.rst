Revision 2.1: two port defects and the control clock's alignment
================================================================

Revision 2.1 is revision 2.0 with three changes to the top's RTL and
constraints (commit 3c8e004) and one to the top's clock stage (commit
1af5790, section First top layout); the slice's RTL, constraints and flow
are unchanged.

What changed
------------

Heap interrupt at an exhausted frame start. ``chunk_alloc`` made the
``HEAP`` event from the rise of ``exhausted = ~chunk_left``. After a frame
that ended exhausted, ``chunk_left`` stayed 0 through the flush, and a frame
start with ``HEAP_CHUNKS`` at 1,024 or below loaded 0 into it again, so no
rise came: from the second such frame on, ``IRQ_STATUS.HEAP`` stayed 0 and
``ctl_irq`` low, and software that waited for the interrupt waited for ever.
The edge register is now cleared at a frame start. No other event of the
block is made from a level (``flush_event``, ``bist_event`` and the AXI
error event are pulses).

AXI valids during reset. ``reset_sync`` gave the ports a reset that fell
only behind its two synchronizer flops, so ``axi_awvalid`` and
``axi_wvalid`` stayed high for two core edges after ``rst_core_n`` fell,
and ``ctl_rvalid`` and ``ctl_bvalid`` for three control edges after
``rst_ctl_n`` fell. Each ``reset_sync`` now also gives ``valid_rst_n``, the
port reset gated with the pin, and those four valids are gated with it.
The readies keep the synchronized port reset, so the handshakes still stay
low for one cycle after a reset ends. The new paths from each pin to its
valids are bounded by a cycle of the port's clock less its output budget
(``constraints/bin_writer/reset.sdc``).

Alignment of ``clk_ctl``. The constraints now let ``clk_ctl`` reach its pin
up to 50 ps before or after ``clk_core`` at every corner: 50 ps are added to
the setup and hold uncertainty of the paths between the two clocks, in both
directions (``constraints/bin_writer/clocks.sdc``), and the integration
notes state the figure. ``scripts/flat_timing.tcl`` also times those paths
with the control clock's source latency at +50 and -50 ps and the
inter-clock uncertainty removed.

Tests before and after
----------------------

``tb/port_rules_tb.sv``, an extra bench of the top's sign-off, failed on the
RTL of 2de0d22 and passes on that of 3c8e004: ``heap_irq`` with 8 errors,
``aresetn`` with 40 (``own_checks.rst``). The flat timing's alignment runs
failed on the layout of revision 2.0, built again from 2de0d22 (hold -22.3 ps
at SS and -19.8 ps at FF from ``core_clk`` to ``ctl_clk`` with ``clk_ctl``
50 ps late, -5.0 ps at FF the other way with it 50 ps early, the flow's own
SPEF), and passed on the first layout of revision 2.1 with the flow's SPEF (hold +48.0 ps at SS
and +21.4 ps at FF, setup +47.1 ps at SS from ``ctl_clk`` to ``core_clk``
with ``clk_ctl`` late).

Synthesis of the top with a bound of 500 ps from the pins to the valids, as
for the synchronizers' first stages, missed by 514 ps: a bound on a path to
an output counts the output budget in, so the bound is a cycle of the port's
clock. With it the synthesis estimate met the core clock by 1 ps, on the
path from ``heap_chunks`` in the control domain to ``chunk_left``, which
carries the 50 ps.

First top layout
----------------

The first top run of revision 2.1 (the top from its synthesis on the
slice of revision 2.0, which the changes leave as it was) gave SIGNOFF FAIL
on one item of ``electrical``, ``port_buffers``: ``axi_wready`` reached its
flops with no buffer. The placement had buffered every port, and the setup
repair of the clock stage removed that buffer, since, unlike placement and
global route, it ran without ``-skip_buffer_removal``. With that option
(commit 1af5790) the buffer stays, and the run below was made from that
commit.

The first layout's global route also left 13 gcell edges over by one track
on M6, at the boundary of the strip and slice 4 (x about 32.5 um, y 166 to
245 um), against none on revision 2.0. The layout of the run below leaves
one edge (section Global route).

Clean run
---------

Revision 2.1 was built and signed off in one clean run: commit 1af5790,
whose design files are those of the head, cloned with an empty build
folder, and

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record

from 14:42 to 15:51 (69 minutes) on the project's 15-core machine. The flow
took the slice to GDS in one minute and the top in three, the slice's
sign-off 12 minutes, the top's 20, and the own checks 32.

.. code-block:: text

   SIGNOFF PASS bin_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bin_writer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's RTL, constraints and flow are those of revision 2.0, and its
figures came out equal to those of the clean run of revision 2.0. The top's ``bench`` check ran the extra bench
``port_rules_tb`` (``heap_irq``, ``aresetn``) beside the locked bench, 17
items in all.

.. list-table:: Figures of the clean run
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, worst of all modes at SS
     - +45.5 ps
     - +63.9 ps (``axi_bresp[1]`` to ``axi_errors``)
   * - hold, worst of all modes at FF
     - +10.3 ps
     - +9.9 ps
   * - hold at SS
     - +26.2 ps
     - +22.1 ps (``flush_pulse`` to the next flop's scan input)
   * - clock skew (sign-off)
     - 47.5 ps
     - 63.2 ps
   * - cells after synthesis / placed
     - 29,681 / 36,518
     - 11,919 / 19,559
   * - registers
     - 10,644
     - 5,916
   * - virus power at FF
     - 23.25 mW (12.42 mW in the register files)
     - 191.1 mW, the eight slices included
   * - static drop at that power
     - 0.213% VDD, 0.212% VSS (1.64 mV)
     - 0.726% VDD, 0.842% VSS (6.48 mV, at a link repeater)
   * - coverage, lines / branches
     - 99.05% / 98.19%
     - 99.22% / 98.45%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - DRC in the sampled windows
     - 0 (36 of 160 windows)
     - 0 (346 of 1,728 windows)

Power, drop and the paths through the register files rest on the kit's
typical-only macro views and are estimates. The survivors are those of
revision 2.0 (slice 15, 16, 30, 32, 99, 110; top 9, 19, 20, 25, 93, 105),
described in *Mutant survivors of both levels*.

In func the top's worst output setup at every corner runs from the core's
port reset flop through the new gate to ``axi_awvalid`` (+103.1 ps at SS).
In shift, where each reset acts from its pin, the worst output setup is
``rst_ctl_n`` to ``ctl_wready`` at SS (+3,505 ps) and ``rst_core_n`` to
``axi_awvalid`` at TT and FF. The crossing paths carry
the 50 ps of alignment, and the top's worst hold at SS is one of them
(``flush_pulse``, +22.1 ps).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, slice
     - 4 chains of 2,661 flops, PASS
   * - scan shift, top with eight slices
     - 34 chains (32 of 2,661 and the top's two of 2,958), PASS
   * - four-state reset
     - 0 unknown of 1,708 checks (slice) and of 25,872 (top), PASS
   * - memory BIST on the netlists
     - clean pass and a stuck bit found in a bin-state and a group-buffer
       macro, at both levels, PASS
   * - flat timing in OpenSTA, func
     - setup +45.5 ps at SS, hold +9.9 ps at FF and +22.2 ps at SS; skew
       89.4 ps across the hierarchy at SS, 62.2 ps at FF, 52.7 ps inside a
       slice (SS), PASS
   * - flat timing, alignment runs (``clk_ctl`` 50 ps early and late)
     - worst hold +21.1 ps at FF (``ctl_clk`` to ``core_clk``, ``clk_ctl``
       early) and +37.2 ps at FF the other way (late); worst setup +94.4 ps
       at SS (``ctl_clk`` to ``core_clk``, late), PASS
   * - flat timing, shift
     - setup +3,505 ps at SS, hold +10.9 ps at FF, skew 68.7 ps (SS), PASS
   * - flat timing, capture
     - setup +45.5 ps at SS, hold +9.9 ps at FF, PASS
   * - queue index
     - 12 of 12 bench runs, PASS
   * - slice-level rotation cases
     - 996, 998, 999, 1000, 991, 995 and 1000, PASS

Global route
------------

The slice's global route left the three gcell edges of revision 2.0, over
by one track each at the lane 0 group buffer's pin edge, which detailed
routing cleared. The top's global route left one edge over by one track,
where revision 2.0 left none:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Horizontal congestion
       comment: capacity:17 usage:18 congestion:1
       bbox = (13.6800, 185.2500) - (14.2500, 185.8200) on Layer -

The edge lies in the strip at the row channel, near the west edge, where
the drain collectors' staging flops and their output select crowd (376
cells, 200 of them flops, in x 8 to 20 um and y 180 to 191 um). Its 18 nets
are the collectors' scan links and data inputs, two leaf clock nets, two
link repeaters and three select nets of 35 to 50 pins. Two tries were run
on the clean run's slice, from placement on, and neither was kept:

.. list-table::
   :header-rows: 1

   * - Try
     - Global route
     - Timing at global route
   * - second global placement routability-driven
     - the same edge, with the same nets
     - hold at FF -8.4 ps (30 ends)
   * - the collectors' flops padded by two sites on each side in the
       second global placement
     - 98 edges over by one track; the report's sample lies near the
       east edge of slices 0 and 4 (x 126 to 130 um) and at the strip's
       boundary with slice 4 (x 32.5 um)
     - setup at SS -1.4 ps, hold at FF -0.9 ps

Detailed routing cleared the edge of the clean run, and the routed ECO
stage's incremental route left two edges over by one track each, which it
cleared too. The item stands in ``signoff/pending`` as ``top_global_route``.

CI
--

CI (``make ci``, ``tests/run_ci.py``) now also runs coverage at both levels
and the slice's bench, extra benches and mutants: each level's sources step
is ``signoff run --only lock,design,bench,coverage``, and each level's
mutants run as a chain of their own. A run of ``.ci/run`` in a clean clone
of commit c3fcba3, with an empty HOME, beside a top sign-off at 14 jobs,
passed 11 of 11 steps in 29.9 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - slice flow through placement, equivalence and floorplan check
     - 180
   * - queue index check
     - 466
   * - slice-level rate cases
     - 11
   * - top sources (lock, design, bench, coverage)
     - 848
   * - slice sources
     - 697
   * - slice mutants
     - 1,449
   * - top mutants
     - 1,688
   * - slice early checks
     - 1,292
   * - top synthesis and early checks
     - 54 and 264

The same command in a clean clone of commit 2859612, with one top flow of
three minutes beside it and the machine otherwise idle, passed 11 of 11
steps in 792 seconds (13.2 minutes); the top's mutants took 791 s, the
slice's 505 s, the slice's early checks 340 s, the top's sources 231 s and
the slice's 205 s.

A copy of the RTL whose lane 1 counts every request in flight as one of its
bin in the hold check passed lock, design and bench of the slice's sources
step and failed its coverage run, on ``step3_rows3`` of the stall bench
(``own_checks.rst``).

Release runs
------------

In the clean run's build, after its own checks:

.. code-block:: text

   signoff run signoff/bin_slice.toml --release -j 14     (15:55 to 16:08)
   SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/bin_writer.toml --release -j 14    (16:08 to 16:31)
   SIGNOFF PASS bin_writer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared 25 of 25 figures of the slice and 26 of 26 of the top
equal to those that the clean run wrote, and coverage and mutants passed
with the design's own bench alone (lines 99.1% and 99.2%, branches 98.2%
and 98.5%, mutants 86.7% and 90.0% of control at both levels).

Not run
-------

DRC ran on the sampled windows alone (36 of 160 in the slice, 346 of 1,728
at the top). The outline goals are not yet back in the locked limits.
