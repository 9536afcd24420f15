Staging storage of revision 2.0
===============================

Revision 2.0 gives each lane six staging slots in place of three and folds
the slot accounting of release 1.1 (*Functional ECO of the slice*) into the
RTL. The slice-level rotation cases then give 991 to 1,000 primitives per
1,000 cycles at the new queue depth of 8, where release 1.1 gave 808 to 951.

Slots a lane
------------

Scratch copies of the RTL with the release 1.1 accounting were simulated on
the seven cases of ``tests/cases/rotation`` (``make check-slice-rate
RATE_RTL_DIR=...``), with a monitor in ``group_drain`` that counted the
slots held in each lane and in all four together. The queue depth was 12.

.. list-table:: Rotation cases against slots a lane, depth 12
   :header-rows: 1

   * - Case
     - 5 slots
     - 6 slots
     - 7 slots
     - Most held together, 6 slots
   * - step4_rows3
     - 975
     - 1000
     - 1000
     - 17
   * - step3_rows3
     - 982
     - 1000
     - 1000
     - 20
   * - step4_rows2
     - 1000
     - 1000
     - 1000
     - 22
   * - step3_rows2
     - 1000
     - 1000
     - 1000
     - 23
   * - lanes_in_step
     - 994
     - 994
     - 994
     - 24
   * - lane0_in_step
     - 999
     - 999
     - 999
     - 23
   * - repeated
     - 1000
     - 1000
     - 1000
     - 24

With seven slots a lane, up to 21 to 27 of the 28 slots were held at once.
The two cases over three rows, which miss 990 with five slots, held at most
17 and 20 of 24 with six. Cases that keep every lane busy (``lanes_in_step``,
``repeated``) fill nearly all slots. A pool shared by the four lanes would
therefore need close to the same number of slots, and was not built.

Primitive queue depth
---------------------

With six slots the depth was swept again: the top-level ``peak`` run by
``tests/depth_sweep.py --depths N --threads 2`` (one process for each depth)
and the slice-level cases with the depth set in a scratch copy of
``bin_slice.sv``.

.. list-table:: Depth against the rates, six slots a lane
   :header-rows: 1

   * - Depth
     - ``peak`` (top)
     - Slice-level cases, lowest
     - Cases below 990
   * - 4
     - 1000
     - 987 (``lanes_in_step``)
     - 1
   * - 8
     - 1000
     - 991 (``lanes_in_step``)
     - none
   * - 12
     - 1000
     - 994 (``lanes_in_step``)
     - none

The rotating ``peak`` phase, which gave 902 and 960 at depths 4 and 8 with
three slots, now holds 1000 at every depth: the north slices' walkers no
longer wait for slots while the AXI4 port is contended. Depth 8 is the
smallest that holds both rates, and the shipping depth is 8. The slice then
synthesizes to 29,689 cells (10,644 registers, 6,580 um2) against 29,713
at depth 12.

The slice-level figures at depth 8 are those of ``make check-slice-rate`` on
the committed RTL: 996, 998, 999, 1000, 991, 995 and 1000 in the order of the
table above.

Global route of the larger slice
--------------------------------

The first layout of the revision (slice flow at commit 5324559) met timing
(setup +35.8 ps at SS, hold +10.3 ps at FF in the flow), but its global route
left 12 gcell edges over the adjusted capacity after the first route and 7
after repair, against one on the frozen slice. All of them lay on the west
edge of the middle macro column, between y = 46 and 114 um, over or at the
pin edge of the lane 0 group buffer and the upper bin-state macro.

Over a macro only M6 runs horizontally. The copies of lanes 2 and 3 start at
the east column's pins and end at the drain link in the west band, so they
must cross the middle column. 613 nets had pins on both sides of it in the
placed slice, against 506 on the frozen slice, and 500 of them crossed over
the column rather than through the rows north and south of it. The placer
put the lane 2 and 3 slot registers on both sides, and the gated clocks of
their words crossed too, three of the eight nets in each of the last
crowded gcells.

Each try was run in its own checkout from the slice's floorplan or
placement to global route, and the edges are counted after the first route
and after repair.

.. list-table:: Tries on the slice's global route
   :header-rows: 1

   * - Try
     - Edges over
     - Outcome
   * - stock (M2 to M6 reserve 0.25)
     - 12, 7
     - baseline
   * - routability-driven timing placement
     - 12, 7
     - no change: the placer's estimate stayed under its target
   * - lane 2 and 3 slot registers fenced between the columns
     - route failed
     - 2,904 nets then crossed the column, since the select stayed west
   * - each lane's slot and flit-half select kept apart in synthesis
     - 12, 12
     - no gain
   * - M6 reserve 0.15, the rest 0.25
     - 4, 3
     - kept: detailed route clean, setup +37.3 ps, hold +11.7 ps
   * - macro columns flush with the south core edge
     - 149
     - dropped
   * - drain cells counted as west logic, west share up to 0.8
     - 13 (0.25), 9 (0.15)
     - dropped
   * - a 10.8 um channel between the group buffers and the bin-state macros
     - 64, 48 (0.25); 16, 18 (0.15)
     - dropped
   * - lane 2 and 3 slot registers fenced north of the columns
     - 2,224
     - dropped
   * - M6 reserve 0.10
     - 3, 2
     - not kept: it lowers the count by the measure alone

The slice keeps an M6 reserve of 0.15. The kept bands are blocked from the
floorplan on, so a third of M6 is already out of its capacity, and over the
macros M6 has no pin access to reserve for. Three edges remain over by one
track each, at the lane 0 group buffer's pin edge (x = 55.3 to 56.4 um,
y = 103 to 108 um), and detailed routing finds the tracks free. The goal of
no overflow is not met, and the item stays in ``signoff/pending``.
