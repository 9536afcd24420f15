Binning list writer: design review
==================================

The plan was reviewed twice by reading, before design work and again after its
first fixes. Each review worked concrete cases through the plan and reported
only faults that it could show. Rows 1 to 14 come from the first review and
rows 15 to 20 from the second. Every case held for the plan as it then stood,
and the design follows the fix given. Bench runs are named by their test,
sign-off runs by level and check.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two primitives one bin wide and two or three tall on one column append
       to a bin two or three cycles apart. The second read of the bin-state
       macro misses the first write, an entry is lost and the position
       advances once. A flush walk two cycles after a burst fails the same way.
     - Serious
     - The read register is corrected from the states written in the read
       cycle and in the cycle before. The update stage keeps its single bypass
       from the previous update.
     - ``forward``
   * - 2
     - Holds acted at issue, but their causes are known only at update. One
       primitive a cycle on one quad completes four groups while two more
       appends to each bin are in flight, which overwrite the unread groups.
       127 whole-screen primitives with large ID steps bring all 128 bins to
       the chunk end in one walk, and requests in flight find no chunk.
     - Serious
     - Every hold acts at issue from registered state and leaves room for the
       requests in flight. Two-word entries go through the write buffer, each
       lane keeps spare chunks, and a completed group is copied before a later
       write reaches it (rows 15 and 20).
     - ``span``, ``chunks``, assertion in bin_lane that no write reaches an
       uncopied group word
   * - 3
     - With one group slot a bin and a 64-bit link, the repeated peak pattern
       reached about 500 primitives per 1,000 cycles against 990.
     - Serious
     - Completed groups are staged in each lane, and the link is 128 bits wide
       with two flits a group.
     - ``peak``
   * - 4
     - With ``HEAP_CHUNKS`` at 1,200 the 177th new chunk stalls a lane, the
       queue fills, and the flush waits for an empty queue forever.
     - Serious
     - Exhaustion stalls and interrupts, and software may raise the limit. A
       flush while exhausted ends each starved list with the all-ones link and
       counts the dropped appends.
     - ``heap``
   * - 5
     - Chunks left in the free lists at the end of a frame are handed out
       again after the allocator restarts, so two lists link to one chunk.
       Without a restart the heap shrinks every frame.
     - Serious
     - The flush empties every free list and spare. The allocator restarts at
       1024 at the next frame start (row 19).
     - ``frames``, with the testbench's check that no chunk is linked from two
       lists
   * - 6
     - The primitive credit loop passes five registers, not four. At
       ``PRIM_QUEUE_DEPTH`` 4 a slice takes four primitives in five cycles,
       800 per 1,000 cycles.
     - Serious
     - The slice's input register counts as a slot, and the slice grants
       ``PRIM_QUEUE_DEPTH + 1`` credits.
     - ``peak``, ``tests/depth_sweep.py`` at depths 4, 8 and 12
   * - 7
     - A BIST after reset ends with a read-zero pass, and the next frame
       appends every bin into chunk 0. A BIST in mid-traffic overwrites staged
       groups.
     - Serious
     - BIST starts only while the core is idle and no frame is open, is
       refused and flagged otherwise, and ends with the bin-state
       initialization.
     - ``bist``
   * - 8
     - Clamping before the empty test gives an off-grid box entries. The box
       x0 = 40, x1 = 50 clamps to column 31.
     - Moderate
     - The signed box is tested before it is clamped.
     - ``frames``, ``random``
   * - 9
     - A reset of one domain reached the other. A flush written while the
       core is in reset was lost, a control reset in mid-frame moved the heap,
       and the slices left reset a cycle after the top and lost a refill.
     - Moderate
     - The control readies are low while either domain is in reset or the
       core initializes. The core copies the heap at frame start. Top and
       slices share one registered reset.
     - ``resets``
   * - 10
     - A core reset alone pairs an accepted AW whose W is pending with the
       next W beat.
     - Moderate
     - ``rst_core_n`` is the ARESETn of the AXI4 master and resets the
       interconnect's port. The bench resets its slave with it.
     - ``resets``
   * - 11
     - An ICG enable at X or 0 at power-up keeps the registers behind it from
       seeing the synchronous reset.
     - Moderate
     - Each clock-gate wrapper ORs its domain's reset into the enable.
     - four-state simulation after reset
   * - 12
     - The kit's simulation models of both macros ignore the write mask or
       have other ports.
     - Moderate
     - The project's own models write under the mask and return the old word
       when a read meets a write to it.
     - ``bist``, ``forward``, ``span``, ``bin_slice`` macros
   * - 13
     - A peak pattern that fills the AXI4 port exactly cannot reach 990,
       because chunk links take 2 of every 256 halfwords.
     - Moderate
     - The peak boxes are 13 by 1 bins, 26 bytes a primitive.
     - ``peak``
   * - 14
     - The top's share of the drop (1.8%) holds only with a nearly full M8
       and M9 mesh at the estimated 200 mW.
     - Moderate
     - The first grid is a dense M8 and M9 mesh aligned to the bumps.
     - ``bin_writer`` ir
   * - 15
     - Primitives 1, 2 and 40000 each cover bins (0,0) and (0,2), two rows of
       lane 0 in slice 0. Both bins stand at halfword 3 and need absolute
       entries that span words 0 and 1. In the second write cycle both need the
       one-word buffer and the write port, and a halfword is lost. Holding
       issue is too late with three requests in flight.
     - Serious
     - The write buffer has four words, and issue holds while its words plus
       the spanning entry in the write stage and every request in flight
       could exceed them. Buffered words are written in free write cycles and
       carry their group number, and a copy does not read while the buffer
       holds a word.
     - ``span``, assertions ``buffer_room`` and ``read_after_write`` in the
       slice
   * - 16
     - Boxes alternating between x 0..12 and x 16..28 in row 0 make each lane
       of slice 0 complete two groups in successive requests. With one staging
       register a lane, the second waits at least seven cycles, and 32
       primitives take 39 cycles, 820 per 1,000.
     - Serious
     - Each lane has a staging queue of three slots, and each bin a registered
       completion distance. Issue holds only when the bins that can complete
       among the requests in flight outnumber the free slots. Rotations over
       several rows with many bins in step stay below 990 (897 for five x
       offsets over three rows, in a slice-level run of the RTL), because the
       lane holds the walker while its completing bins outnumber its free
       slots, and are an open weakness.
     - ``peak`` with repeated, alternating and rotating boxes: 1000, 1000 and
       1000 per 1,000 cycles; assertion ``slot_room`` in the slice
   * - 17
     - In the virus run a primitive makes four AXI4 beats, so each slice
       appends one cycle in four. The lane logic and its clock buffers are
       analysed at a quarter of their activity, and a slice can pass its 0.6%
       and exceed it in silicon.
     - Serious
     - ``workload`` has two phases. The slice's power comes from the phase in
       which slice 0 appends in all four lanes every cycle, the top's from the
       phase with the drain saturated. Both levels are analysed with the same
       limits, and the assembled top counts every slice at that power.
     - ``workload``, ``bin_slice`` power and ir (0.39%); ``bin_writer`` ir is
       not run yet, because the top is not routed
   * - 18
     - A frame starts with ``HEAP_CHUNKS`` at 1,100 and is exhausted. Software
       writes 2,048, but the allocator keeps the copy made at frame start, so
       the frame never resumes.
     - Serious
     - An accepted ``HEAP_CHUNKS`` write above the core's copy raises the copy
       at once. Lower values, ``HEAP_BASE`` writes and control resets wait for
       the next frame.
     - ``heap``, ``resets``
   * - 19
     - Frame 1 uses ``HEAP_CHUNKS`` 4,096, and its flush refills the free lists
       with chunks 1,024 to 1,151 before ``FLUSH_DONE``. Frame 2 sets 1,040 and
       a new base, and chunks 1,040 to 1,151 are written beyond the new heap.
     - Serious
     - A frame starts at the first ``prim_valid`` (or flush command) while no
       frame is open. The heap copy is made then, the allocator restarts at
       1024 and the free lists are refilled from the new limit. The flush
       empties the free lists and does not refill them.
     - ``frames``
   * - 20
     - Deltas at halfwords 12, 13 and 14 come from earlier requests and the
       delta at 15 completes the group. Word 3 taken from the write data holds
       only halfword 15, and the beat leaves with three wrong halfwords.
     - Serious
     - All four words are read from the group buffer, word 3 after the
       completing write has landed. A word that a later write is about to
       overwrite is read in the same cycle and gets the old word.
     - ``span``, ``forward``, assertion ``copied_before_write`` in the slice

Review of the slot-accounting ECO
---------------------------------

The functional ECO of release 1.1 (``eco/slot_accounting.patch``) was
reviewed against the specification and the patch alone, before its sign-off.
Five cases were worked through the patched RTL cycle by cycle and then
simulated: a bin completing a group while the same bin has further requests
in flight, a flush marker with every slot taken, a chunk hand-off with no
spare chunk, a core reset in the middle of a slot's copy from the group
buffer, and the bin-state loop's one-cycle forwarding with the new rule in
the same cycle. The early first flit was also checked against urgent reads of
word 3, the write buffer and groups ended by a marker in word 3. Every case
held. The simulations ran the top's bench and 12 more random streams, and a
slice-level stress bench with aimed core resets, throttled chunks and drain
stalls (1,470 runs, 4,426 frames, no list error, assertion or hang); mutants
of the new accounting were caught there.

One finding changed the patch. The draft relaxed the ``slot_room``
assertion to allow a completion in the cycle in which the full ring frees a
slot. That cannot happen: a request completing in cycle T was admitted in
T-4 against the slots free then, plus one leaving, and the completions of
the older requests in the set keep ``slot_count`` at 2 or less at every
completion. The stress runs saw none. The assertion keeps its original
strength, and the comment on the free count says why a leaving slot counts.
Two other findings need no change: a flush marker alone in the write stage
now counts 1 where it counted by its distance, which is harmless because
markers never overlap appends, and a completing hand-off in the write stage
is still counted against the spare chunks, although its spare is already
taken.

Not checked by the review: synthesis, timing, equivalence, gate-level
simulation and scan of the ECO (those are in ``runs/eco.rst``), a proof of
the new rule, two staging slots, other queue depths, and ``fl_starve``
raised outside a flush.

Review of the staging storage of revision 2.0
---------------------------------------------

The six staging slots of revision 2.0, the slot accounting folded into the
RTL, and the derived slice outline and top die were reviewed against the
specification and the change alone. Nine cases were worked through the RTL
cycle by cycle: a burst of completions in one lane with every slot taken and
completions in all four lanes in one cycle, a bin completing a group with
further requests in flight, a flush with every slot taken and a hand-off
with no spare, a core reset in the middle of a copy, the bin-state loop's
forwarding with the write-stage count in the same cycle, scan and clock
gating of the new registers, the slice outline, the top die, and the virus
power against the IR split. A slice-level stress bench of four lanes and the
drain, with models of the macros and of the walker, checked every drained
group halfword by halfword against the group-buffer writes (718 runs,
including 82 mid-copy resets, 24 flushes with all 24 slots taken, and a soak
of about 120,000 groups). Two deliberate faults in ``group_drain`` were
caught there. No fault was found in the RTL. The findings concern the
floorplan figures and their description.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The floorplan counts each lane's logic by instance name, but gates lose
       their names in synthesis, so the area between the macro columns was
       given 1,269 um2, less than the registers of lanes 2 and 3 alone after
       scan (1,732 um2). Taken at face value, that region would start near
       72%.
     - Medium
     - The placer does not keep the split: the placed slice holds 52.0% west
       of the middle column and 49.0% between the columns. A split in
       proportion to each lane's registers moved the middle column one strap
       pitch west and raised the global-route overflow from 3 to 5 edges,
       so it was not kept (*Staging storage of revision 2.0*).
     - slice placement, ``runs/revision2.rst``
   * - 22
     - The queue depth of the reviewed files was still 12.
     - Low
     - The depth of 8 is a later commit of the revision. The four chains at
       depth 8 are listed in the scan check.
     - ``make check-scan``
   * - 23
     - The cell area of the outline (5,149.6 um2) did not follow from the
       synthesis report (6,580 um2).
     - Low
     - The synthesis report includes the eight register files (1,532.2 um2),
       which the derivation counts on their own line (section Floorplan of
       the plan).
     - floorplan check, start utilization
   * - 24
     - The sizes leave the specification's estimates: about 29,700 cells a
       slice against about 25,000.
     - Low
     - The figures and their cause stand in the plan's cell counts and in
       the README's targets table.
     - clean run, cell counts
   * - 25
     - 26 kept M6 bands of 32 tracks every 96 need 155.65 um, more than the
       slice's height.
     - Low
     - The last band ends at the die's north edge, with 21 tracks. The 647
       wires that cross the first column need 80% of the kept tracks.
     - slice LEF, top global route

Two notes need no change. The check that ``SLOTS`` lies between 1 and 7 runs
in simulation only, and ``STAGING_SLOTS`` is fixed at 6 in the slice. The
stress bench's own rates are not comparable with the rate cases, and the
review did not reproduce those.

Not checked by the review: the walker, queue, free list, BIST and top RTL,
static timing, synthesis, placement, power and IR drop (the power and drop
in case 9 are a proportional bound of 0.28% in the slice and 0.87% at the
top), and scan stitching.
