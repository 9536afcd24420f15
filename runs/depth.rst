Primitive queue depth
=====================

The slice was synthesized at the slow corner with ``PRIM_QUEUE_DEPTH`` set to
4, 8 and 12 (``make slice-synth`` on a copy of ``bin_slice.sv`` with another
default, three threads each). The counts are of the synthesized netlist,
before scan insertion, taps and repair.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area (um2, cells and macros)
   * - 4
     - 20,816
     - 6,965
     - 4,910
   * - 8
     - 21,161
     - 7,124
     - 4,982
   * - 12
     - 21,203
     - 7,282
     - 5,024

Each queue entry costs about 40 registers, so the depth moves the slice by
less than 2%. All three stay below the planned 25,000 cells, and depth 12
comes nearest.

Peak rate against depth
-----------------------

The peak rate does depend on the depth. The input register counts as a slot
and the slice grants ``PRIM_QUEUE_DEPTH + 1`` credits, but that only sets
how long a stall of the slice's walker the queue can hide. The rotating
pattern of the ``peak`` run holds the walkers of the north slices for up to
19 cycles, and only depth 12 covers that. ``tests/depth_sweep.py`` builds
the bench with each depth and runs ``peak``. Its builds, and every other
scratch file below, were kept outside the repository, written ``$WORK``.

.. code-block:: sh

   python3 tests/depth_sweep.py --threads 2 --build $WORK/sweep

.. list-table::
   :header-rows: 1

   * - Depth
     - Repeated
     - Alternating
     - Rotating
     - Run time
   * - 4
     - 1000
     - 1000
     - 902
     - 207 s
   * - 8
     - 1000
     - 1000
     - 960
     - 227 s
   * - 12
     - 1000
     - 1000
     - 1000
     - 221 s

The script ends with ``FAIL: depths [4, 8] below 990 primitives per 1000
cycles``. The shipping depth of 12 meets the goal, so the default stays at
12, and depths 4 and 8 are not usable at the peak.

The sweep was repeated on the slice of release 1.1, whose slot-accounting ECO
frees staging slots sooner (*Functional ECO of the slice*), with the patched
copy of the RTL that ``make eco-rtl`` writes:

.. code-block:: sh

   python3 tests/depth_sweep.py --threads 2 --build $WORK/sweep_eco --design designs/bin_writer_eco.json

.. list-table::
   :header-rows: 1

   * - Depth
     - Rotating, release 1.0
     - Rotating, release 1.1
     - Run time
   * - 4
     - 902
     - 916
     - 348 s
   * - 8
     - 960
     - 975
     - 514 s
   * - 12
     - 1000
     - 1000
     - 511 s

It ends with the same ``FAIL: depths [4, 8]``. The repeated and alternating
phases gave 1000 at every depth, as before (``peak.log`` of each depth).

Where the queue fills
~~~~~~~~~~~~~~~~~~~~~

Waveforms of the ``peak`` run were dumped at depths 4 and 8 with the
simulator, from a copy of ``bin_slice.sv`` with another default and a dump
module of its own, both in ``$WORK``, with the bench's sources, two threads
and ``+test=peak +period_ns=1.176``. The command lines are kept in
``tools/excerpts/depth_waveforms.txt``.

The simulator gives the same figures as the sweep (902 and 960). The
rotating phase was measured over the same window as the bench, primitives
1,664 to 2,383. Only the north slices (4 to 7, odd rows) ever stall.

.. list-table::
   :header-rows: 1

   * - Depth
     - Window
     - Port refused
     - Walker stalls, slice 4 / 5 / 6 / 7
     - Queue full, slice 4
   * - 4
     - 797 cycles
     - 78 cycles (6 x 13)
     - 6 x 19 / 6 x 12 / 6 x 13 / 6 x 14 cycles
     - 78 cycles
   * - 8
     - 749 cycles
     - 30 cycles (6 x 5)
     - the same
     - 30 cycles

The sequence is the same in each of the six stalls. The first stall at depth
4 runs as follows, in cycles of the run.

#. The bins of rows 1 and 3 are empty when the rotating phase starts. Each
   lane of a north slice serves four of them, each gets one delta entry in
   eight primitives, and so all four reach the ends of their groups
   together, once every 128 primitives. In the south slices the bins of row
   0 still hold the entries of the first two phases, so their group ends
   fall apart. In cycles 1810 to 1814 every lane of slice 4 completes three
   groups, and all twelve staging slots are taken.
#. The walker of slice 4 holds from cycle 1811 for 19 cycles, because the
   lanes' possible completions exceed their free slots. Slices 5 to 7 hold
   for 12 to 14 cycles, since they have three active lanes to slice 4's four.
#. The slots drain slowly. All eight slices ask for the AXI4 port in the
   same cycles, the port takes one group a cycle round-robin, and so each
   slice gets one group in eight cycles. Slice 4's drain credits come back
   in cycles 1819, 1827 and 1835, once every eight cycles, not every five.
#. The slice still receives every other primitive. Its queue fills in cycle
   1818, the top's credit count for it stays at 0 from 1818 to 1831, the box
   register waits and ``prim_ready`` is low from 1820 to 1832, 13 cycles.
#. The walker resumes in cycle 1830, the queue pops once a cycle, and the
   credits return two cycles later.

At depth 8 the nine credits last eight cycles longer, and the port is refused
for 5 cycles a stall. At depth 12 the thirteen credits outlast the 19-cycle
stall.

Rotation over several rows at slice level
-----------------------------------------

The specification gives 897 primitives per 1,000 cycles for five x offsets
over three rows in a slice-level run (``doc/plan.rst``, Staging queue).
That run is not in the repository, and its exact offsets are not given. It
was repeated with a slice-level bench of its own in ``$WORK``, which drives
``bin_slice`` (slice 0) like the top: box credits, chunks on demand, two
drain credits and a drain slot taken in the cycle after the last flit.
Boxes 13 columns wide and one row tall rotate over five x offsets and three
rows, with IDs in steps of 1, and the rate is taken over primitives 64 to
1,104 of 1,120. The depth was set in a copy of ``bin_slice.sv``.

.. list-table::
   :header-rows: 1

   * - x offsets
     - Rows
     - Drain credits
     - Depth 4
     - Depth 8
     - Depth 12
   * - 0, 4, 8, 12, 16
     - 0, 2, 4
     - 2
     - 913
     - 916
     - 919
   * - 0, 4, 8, 12, 16
     - 0, 2, 4
     - 3 or 4
     -
     -
     - 925
   * - 0, 3, 6, 9, 12
     - 0, 2, 4
     - 2
     - 896
     - 898
     - 901
   * - 0, 3, 6, 9, 12
     - 0, 2, 4
     - 3 or 4
     -
     -
     - 902

Offsets three columns apart give 896 to 901, around the specification's 897.
The depth moves the slice-level figure by at most 5, because the bench
offers a primitive in every cycle, so the queue has no idle cycles in which
to catch up after a stall.

In the run at depth 12 with offsets 0 to 16, the walker holds for 106 of
1,137 cycles, in stalls of 1 to 9 cycles, mostly on one lane at a time. Of
115 lane-cycles of hold, the blocked lane had all three slots taken in 18. In
73 it had one or two taken, at least one of them still being copied from the
group buffer (four reads on its one read port), and in 15 none. The lane
holds because the bins that can complete among its requests in flight
outnumber its free slots, and the rotation brings several bins of a lane to
the ends of their groups within a few cycles of each other. The link sent
0.23 groups a cycle on average. Three or four drain credits in place of two
gain only 1 to 6 primitives per 1,000, so the link's credit loop, which the
specification names as the cause, is not the main limit. The figure comes
from the three staging slots of a lane together with the cautious hold
rule. The holds with no slot taken were not examined further (the hold rule
also counts the write buffer and the spare chunks).

The sweep's builds, the dump module and the scripts that read the waveforms
stayed in ``$WORK`` and are not committed. No RTL was changed.

Committed slice-level cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice-level bench is committed as ``tb/slice_rate_tb.sv``, and its cases are
generated by ``tests/rotation_cases.py`` into
``tests/cases/rotation/cases.svh``. It drives ``bin_slice`` as above, sends
1,200 primitives and takes the rate over primitives 64 to 1,184. That window
gives the depth-12 figures of the table above. Over primitives 64 to 1,104 of
1,120, the scratch bench gives 913 for offsets 0 to 16, not 919.

After the last primitive the bench flushes the slice, rebuilds the slice's
128 lists from the drain's flits, and compares every halfword, link and end
marker with the IDs that it sent, encoded as the reference model encodes
them. Each list's length is also compared with the model's. A run prints
``FIGURE rotation_prims_per_kcycle`` and ends with ``BENCH PASS`` when the
lists are right, whatever the rate. ``make check-slice-rate`` runs every case
with two threads and fails when a run fails or a rate is below 990.
``RATE_RTL_DIR`` names another RTL folder for a patched copy.

Two cases were added in which four bins of a lane, in rows 0, 2, 4 and 6,
take their entries in step and reach the ends of their groups within four
cycles. In ``lanes_in_step`` this happens in all four lanes, and in
``lane0_in_step`` (boxes one bin wide at x 0) in lane 0 alone, with the link
otherwise idle. The ``repeated`` case sends one box in every cycle, so its
appends pass through the lanes' forwarding, and it shows that the bench
itself can reach 1,000.

.. list-table:: ``make check-slice-rate`` on the frozen RTL
   :header-rows: 1

   * - Case
     - Box width
     - x offsets
     - Rows
     - Primitives per 1,000 cycles
   * - ``step4_rows3``
     - 13
     - 0, 4, 8, 12, 16
     - 0, 2, 4
     - 919
   * - ``step3_rows3``
     - 13
     - 0, 3, 6, 9, 12
     - 0, 2, 4
     - 901
   * - ``step4_rows2``
     - 13
     - 0, 4, 8, 12, 16
     - 0, 2
     - 921
   * - ``step3_rows2``
     - 13
     - 0, 3, 6, 9, 12
     - 0, 2
     - 888
   * - ``lanes_in_step``
     - 13
     - 0
     - 0, 2, 4, 6
     - 777
   * - ``lane0_in_step``
     - 1
     - 0
     - 0, 2, 4, 6
     - 852
   * - ``repeated``
     - 13
     - 0
     - 0
     - 1000

The table comes from ``make check-slice-rate BUILD=$WORK/build`` at commit
9cf3527. The target ends with ``slice rate: FAIL``, because six cases are
below 990.
Every run passed its list check. The seven runs, each of which builds the
bench, took 5 s together. Built by Verilator with ``--binary --timing
--assert``, the bench gives the same seven figures, after a build of 28 s
and runs of 0.3 s together. In a scratch copy whose ``signoff/bin_slice.toml``
listed the bench as an ``[[extra_bench]]`` with the seven cases, the
sign-off's coverage check (``--only coverage``) ran all seven to ``BENCH
PASS`` with the same figures. The repository's configuration does not list
it.

A monitor bound into the lanes of a scratch build counted the cycles in which
a lane's possible completions exceeded its free staging slots. The excess is
at most one, because the count covers only the candidate and the requests in
flight.

.. list-table:: Cycles with more possible completions than free slots
   :header-rows: 1

   * - Case
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Longest stretch
   * - ``step4_rows3``
     - 8
     - 35
     - 83
     - 31
     - 9 cycles
   * - ``step3_rows3``
     - 0
     - 127
     - 20
     - 0
     - 6 cycles
   * - ``step4_rows2``
     - 10
     - 51
     - 40
     - 20
     - 9 cycles
   * - ``step3_rows2``
     - 8
     - 125
     - 26
     - 0
     - 10 cycles
   * - ``lanes_in_step``
     - 192
     - 228
     - 288
     - 328
     - 14 cycles
   * - ``lane0_in_step``
     - 204
     - 0
     - 0
     - 0
     - 7 cycles

In every such cycle the walker held on that lane. The checks were seen to
fail on scratch copies of the RTL. With the chunk hand-off moved one halfword
early in ``bin_lane.sv``, every case failed its list check (for example
``bin 12: halfword 256 (chunk 1031, 2) is 0003, expected 0006``). With every
lane's free slots reported as three in ``group_drain.sv``, every run failed on
the RTL's ``slot_room`` assertion. With the lane's forwarding of the bin
state removed, the ``repeated`` case failed its list check and the six
rotating cases passed, because their successive primitives fall in different
rows.
