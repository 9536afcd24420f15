Binning list writer: design
===========================

The binning list writer (``bin_writer``) sorts the primitives of a frame into
the 1,024 bins of a 32 by 32 screen grid. For every bin it builds, in memory, a
list of the IDs of the primitives whose bounding box touches the bin. The
block takes one primitive a cycle from the setup and cull stage, appends it to
up to four bins a cycle in each of eight slices, and writes the lists out as
32-byte groups on a 256-bit AXI4 master at one beat a cycle. It is built in
ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C), as a top level with
eight hardened slices (``bin_slice``) and 64 two-port register-file macros.

What is seen at the ports and registers, including the list format in memory,
is given in *Binning list writer: ports and registers*. This document describes
how the block produces it.


Function and data flow
----------------------

A primitive word enters through a skid buffer in ``prim_input``. The top tests
the signed box, drops an empty or off-grid box, clamps the rest to the grid and
works out which slices the box covers. Each row of slices has one broadcast
register, which sends the primitive's ID and clamped box to the covered slices
of that row. A primitive is broadcast only when every slice it covers has a
credit.

Slice ``s`` owns the bins with ``(bx mod 4) + 4 * (by mod 2) == s``. Slices 0 to
3 own the even rows and form the south row of the floorplan, slices 4 to 7 the
odd rows and the north row. Inside a slice a bin has local coordinates
``lx = bx / 4`` (0 to 7) and ``ly = by / 2`` (0 to 15). Lane ``lx mod 4`` owns
it, at lane address ``ly * 2 + lx / 4`` (32 bins a lane). Each lane has one
bin-state macro (``fakeregfile_32x46``, one word a bin) and one group-buffer
macro (``fakeregfile_128x64``, four 64-bit words a bin, which hold the bin's
current 32-byte group).

The slice queues the primitive, converts its box to local coordinates and walks
it one row and one aligned quad of four lanes per cycle. A primitive that
covers four bins of a slice in one quad takes one cycle there. Each lane reads
the bin's state, forms the entry, writes it under a mask into the bin's group
and writes the new state back. A group is complete when its 16th halfword is
written. The lane then copies the group out of the group buffer into its
staging queue, and the slice sends it to the top over its drain link as two
128-bit flits. The top collects the flits into beats and writes each beat to
``HEAP_BASE + chunk * 512 + group * 32``.

The bin state is 46 bits.

.. list-table:: Bin state
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - tail chunk
     - 14
     - Chunk that holds the bin's next entry.
   * - position
     - 8
     - Next halfword in the tail chunk (0 to 253). The value 254 marks a list
       that was ended for lack of a chunk.
   * - last ID
     - 24
     - ID of the bin's last entry.

After a reset, after BIST and after a flush, the state of bin ``b`` is
``(b, 0, 0)``. A bin whose tail is its own first chunk and whose position is 0
has no entry in the frame, and its next entry is absolute. Hand-off chunks are
1024 or higher, which keeps this test from matching a later chunk.

Chunks come from a heap that ``chunk_alloc`` hands out in increasing order from
1024. Each slice keeps a free list of 16 chunks, which the top refills, and
deals them to its lanes as spares. When an entry reaches the end of a chunk,
the lane takes one of its spares, writes the link with the entry and carries on
in the new chunk.

Frames and the heap copy
~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts at the first cycle with ``prim_valid`` high while no frame is
open, or at a flush command while no frame is open. In that cycle the core
copies ``HEAP_BASE`` and ``HEAP_CHUNKS`` from the control registers, restarts
the allocator at chunk 1024 and enables the refill of the free lists. The free
lists have been empty since the flush that closed the last frame (or since the
reset), so every chunk dealt in the new frame comes from the new heap.
``prim_ready`` rises once the copy is taken. It does not wait for the refill,
because a lane without a spare chunk holds at issue like in any other frame.

The flush empties the free lists and the lane spares and does not refill them.
Chunks that were prefetched in the closing frame are never written, and the
next frame's allocator starts again at 1024.

The core keeps its copy of the heap for the whole frame. A ``HEAP_BASE``
write, a lower ``HEAP_CHUNKS`` value or a control reset in mid-frame has no
effect until the next frame. The one exception is a raise. An accepted
``HEAP_CHUNKS`` write whose value is above the core's copy is passed to the
core as an explicit update and raises the copy at once. This is the way out of
an exhausted heap.

Heap exhaustion and the flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The heap is exhausted when, in an open frame, the allocator reaches the
copied limit. ``STATUS.HEAP_EXHAUSTED`` is set then and stays set after the
flush and ``FLUSH_DONE``, until a raise or the next frame start, and
``IRQ_STATUS.HEAP`` is set when it begins, also at a frame start that finds
no chunk while the frame before ended exhausted. Lanes whose spares
run out hold at issue, the queues fill, and ``prim_ready`` falls.

A flush stops the primitive port, waits until the broadcast registers are
empty, and sends ``cmd_flush`` to every slice. Each slice waits until its queue
and lanes are empty and then walks all 128 bins, four lanes a cycle. The walk
appends the end marker to every bin through the normal lane pipeline, so
forwarding applies as for any append. Each bin's partial group is copied and
sent with its halfword mask. The walk needs a staging slot for every partial
group and is therefore paced by the link, which needs at least 256 cycles for
the 128 groups of a slice. The bin states are then reset by the
initialization walk, the free list and spares are emptied (each emptied
free-list slot returns its credit), and the slice pulses ``cmd_flush_done``.
The top waits for every slice, for empty drain buffers and for every write
response, then sets ``FLUSH_DONE`` and closes the frame.

A flush cannot wait for chunks while the heap is exhausted. The top raises
``fl_starve`` to the slices while both hold. A hand-off that finds no spare
then writes the all-ones link and sets the bin's position to 254. The entry
that found no room and every later append to that bin are dropped and reported
on ``cmd_dropped``, and the walk writes no end marker into the bin. Its last
group is complete and needs no partial write.


Units
-----

Top (``bin_writer``)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``prim_input``
     - Skid buffer on the 96-bit port, signed box test, clamp, coverage test
       for each slice, one broadcast register for each row of slices and one
       primitive credit counter for each slice.
   * - ``frame_ctrl``
     - Frame start and the heap copy, the flush sequence, the end of the
       bin-state initialization, ``DROPPED`` and the core's frame status.
   * - ``chunk_alloc``
     - Bump allocator over the core's heap copy. It refills the eight free
       lists one chunk a cycle in turn, against each slice's credits, and
       keeps the exhausted status and ``fl_starve``.
   * - ``drain_collect``
     - Two group slots for each slice's drain link, a round-robin arbiter over
       complete beats, the AXI4 address and data channels, the count of
       outstanding writes and the response errors.
   * - ``ctl_regs``
     - AXI4-Lite slave and registers in the control domain, ``ctl_irq``, and
       the hand-over of commands and heap updates to the core and of status
       back.
   * - ``bist_ctrl``
     - Starts the BIST of all slices while the core is idle and no frame is
       open, refuses it otherwise, and gathers the 64 fail bits.
   * - clock and reset cells
     - Root clock multiplexers, reset synchronizers and clock gates, each
       behind a wrapper (``clock_mux``, ``reset_sync``, ``clock_gate``).

Slice (``bin_slice``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``prim_queue``
     - Input register, local box, the queue of ``PRIM_QUEUE_DEPTH`` primitives
       and the credit return.
   * - ``bin_walker``
     - Row and quad walk, issue of up to four lane requests a cycle, all issue
       holds, the flush walk and the initialization walk.
   * - ``bin_lane`` (four)
     - Bin-state loop, entry encoding, group write under mask, write buffer,
       near-full flags, group copy and staging queue.
   * - ``free_list``
     - 16 chunks from the top, dealt to the lanes as spare chunks.
   * - ``group_drain``
     - Round-robin choice among the lanes' complete staging slots and the
       128-bit link to the top.
   * - ``slice_bist``
     - March C- over the eight macros through their wrappers, then the
       bin-state initialization.

The macros sit behind the wrappers ``bin_state_ram`` and ``group_ram``, which
also carry the BIST access. The slice learns its index from the tied input
``cmd_slice`` and needs it only to form global bin numbers.


Lane pipeline
-------------

A lane runs four stages, and the four lanes of a slice advance together.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - issue
     - The walker presents the bin's lane address to the read port of the
       bin-state macro. Every hold is decided here.
   * - read
     - The macro returns the bin state. It is corrected for recent writes and
       registered.
   * - update
     - The bin-state loop: choice of the registered state or the previous
       update, ID delta, entry kind, new position, chunk hand-off, entry data
       and halfword mask.
   * - write
     - The new state is written to the bin-state macro and the entry's first
       word to the group buffer. A completing request claims its staging slot
       and opens the group copy.

The bin-state loop
~~~~~~~~~~~~~~~~~~

An append must see every earlier append to its bin. The macro read is issued
three cycles before the write of the same request, and a read that meets a
write to the same word on the same edge returns the old word. The state of the
earlier request therefore comes from one of four places, depending on how many
cycles before it was issued.

.. list-table::
   :header-rows: 1

   * - Earlier request issued
     - Source of its state
   * - 1 cycle before
     - Bypass in the update stage from the previous cycle's update.
   * - 2 cycles before
     - Correction of the read register from the state being written in the
       read cycle.
   * - 3 cycles before
     - Correction from the state written in the cycle before the read cycle,
       which the macro read missed on the same edge.
   * - 4 or more cycles before
     - The macro read.

The address compares for the correction and for the bypass are made a stage
ahead from registered addresses, and the loop contains only the select. The
update stage holds the one-cycle loop from the registered state and the
forwarded update to the update register: the bypass select, the 24-bit delta
and its range test, the entry kind, the new position, the test for the chunk
end and the choice of the spare chunk. No hold is computed inside the loop.

Holds at issue
~~~~~~~~~~~~~~

The causes of a hold (a two-word entry, a completing group, a used spare) are
known only in the update stage, when up to three later requests have already
been issued. Every hold therefore acts at issue, is computed from registered
state, and leaves room for the requests in flight. Each lane judges the set of
its requests in the issue, read, update and write stages together with the
candidate, and any lane that fails holds the whole quad-row.

Each bin keeps a registered completion distance, the number of appends that
can at most be needed to complete its group: half the halfwords left in the
group, rounded up, counting up to halfword 254 in the last group of a chunk.
An append adds at most two halfwords, and a hand-off with a pad completes the
group by itself, so a bin with ``c`` requests in the set can complete at most
one group among them, and only if its distance is ``c`` or less. A request
in the write stage whose bin has no other request in the set is counted
exactly instead: its completion is known there (``write_complete``). A slot
that sends its second flit in this cycle counts as free, because it is free
before any request issued now can complete. The lane holds when:

* the bins that can complete among the set outnumber the lane's free staging
  slots (a flush marker counts as a completion);
* the bins in the last group of their chunk that can complete outnumber the
  lane's spare chunks, unless ``fl_starve`` is high;
* the write buffer's words, a spanning entry in the write stage and the
  requests in update, read and issue, plus the candidate, exceed the
  buffer's four words.

The walker also holds while its queue is empty, during the flush walk and
during initialization. By induction over the cycles, the completions,
hand-offs and buffer words that the set can produce never exceed what was free
when the set last grew.

Two-word entries and the write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most entries fall in one 64-bit word of the group buffer. Two cases span two
words. An absolute entry that starts at the last halfword of a word writes its
low half into the next word, and a hand-off with a pad writes the pad and the
link into word 63 of the old chunk and the entry into word 0 of the new one.
The write stage writes the first word and puts the second into the lane's write
buffer, which has four words and is emptied in cycles with no group write.

Each buffered word carries its group number. A late second word never
triggers an urgent read of its own group, and the copy of a group does not read
while the buffer holds a word, so that the copy sees the buffered words once
they have landed in the macro.

Group copy
~~~~~~~~~~

The group buffer holds one group slot a bin. Once a group is complete, the
bin's next appends write the next group into the same four words, and the
completed group must be copied to the staging queue first. All four words are
read from the group buffer, because the write data of the completing request
holds only its own entry.

A completion allocates a staging slot in the cycle of the completing write,
so reads start in the next cycle and word 3 is read after the completing
write has landed. The read port then serves the copies by two rules.

#. Urgent read. When the lane's write in this cycle goes to an unread word of
   a slot that holds an earlier group of the same bin (compared by group
   number), that word is read in the same cycle. The macro returns the old
   word.
#. Otherwise the read port reads the lowest unread word of the oldest slot,
   unless the write buffer holds a word. A flush group reads only up to its
   end marker.

A lane has one write port, so at most one urgent read is needed in a cycle,
and every word is read before a later write reaches it. The read data lands in
the slot two cycles after the read.

Staging queue
~~~~~~~~~~~~~

Each lane has a ring of six staging slots of 256 bits, with the group
address and the halfword mask. A slot is freed with the second flit of its
group. Each 64-bit word of a slot has its own clock gate, opened only in the
cycle in which the word's read data lands, so an idle slot draws no clock
power beyond its gate.

Several bins of a lane can reach the ends of their groups within a few
cycles of each other when boxes rotate over several rows, and the lane holds
the walker while the bins that can complete outnumber its free slots. Each
copy takes four reads on the lane's one read port, so a burst of completions
waits for the port. The slice-level rotation cases (``make
check-slice-rate``) set the slot count:

.. list-table:: Slice-level rotation cases against staging slots a lane
   :header-rows: 1

   * - Slots a lane
     - Lowest case
     - Cases below 990
   * - 3
     - 808
     - 6 of 7
   * - 4
     - 954
     - 2 of 7
   * - 5
     - 975
     - 2 of 7
   * - 6
     - 991
     - none

The figures are primitives per 1,000 cycles, with the slot accounting of
section Holds at issue. Six slots were run at the shipping queue depth of 8,
the others at 12 (*Functional ECO of the slice* and *Staging storage of
revision 2.0*, in runs/). With six slots the seven cases give 991 to 1,000.

A pool of slots shared by the four lanes was considered and not chosen. With
seven slots a lane, the four lanes together held at most 21 to 27 groups at
once in the seven cases, and with six slots 17 to 24, so a shared pool that
holds the rate saves little storage. It would also need the four lanes' possible
completions summed against one free count in the cycle of the hold, and a
four-way input select on every pooled word.

Six slots add 12 slots of 290 bits to the slice, about 3,500 registers, with
48 clock gates. The slice grows from 21,195 to about 29,600 cells after
synthesis, and its outline grows with it (section Floorplan).

Drain link
~~~~~~~~~~

``group_drain`` picks, round-robin, a lane whose oldest slot holds a complete
copy and sends the group as two flits in successive cycles, halfwords 0 to 7
with ``dr_last`` low and halfwords 8 to 15 with ``dr_last`` high. A slot also
counts as complete when words 0 to 2 have landed and word 3 lands in this
cycle, since the second flit reads word 3 one cycle later. Each flit
carries the group address ``{chunk, group}`` and its halfword mask. The link
sends only while it has a credit. The top grants two group slots after its
reset and returns a credit when a beat leaves a slot for the AXI4 port.


Free lists and the allocator
----------------------------

``chunk_alloc`` keeps the next chunk number and hands out one chunk a cycle,
in turn to the slices that have a free-list credit. Each slice grants 16
credits after its reset and one more for every chunk that leaves its free list.
The allocator stops at the core's copy of ``HEAP_CHUNKS``, and ``HEAP_NEXT``
shows its next chunk.

``free_list`` deals its chunks to the lanes, emptiest lane first, and each
lane keeps up to two spares. A request can take at most one chunk, because an
entry never crosses more than one chunk end. A lane that takes a chunk in its
update stage uses a spare it already holds, and the loop never waits for the
free list.

The slices together hold up to 192 chunks (16 in each free list and two spares
in each lane). These count against the heap although they may never be
written. Exhaustion can therefore be reported while the memory above the last
written chunk is still unused.

The rate is ample in normal traffic. With absolute entries in every cycle a
lane fills a chunk every 127 appends. A slice then needs about one chunk in 32
cycles and the block one in four, against one a cycle from the allocator.
Whole-screen primitives with large ID steps can bring all 128 bins of a slice
to the chunk end in one walk. The lanes then hold at issue until the refill
catches up, which costs rate but never data.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Relation
   * - ``core_clk``
     - ``clk_core``
     - 1.176 ns (850 MHz)
     - Clocks the top's core logic and, as ``clk``, the slices.
   * - ``ctl_clk``
     - ``clk_ctl``
     - 2.352 ns (425 MHz)
     - Divided by two outside the block, rising with every second rising edge
       of ``core_clk``. A generated clock of ``clk_core`` in the SDC.
   * - ``test_clk``
     - ``clk_test``
     - 10 ns (100 MHz)
     - Scan shift only, asynchronous to both.

``ctl_clk`` clocks only ``ctl_regs``. Its tree is balanced to the insertion
delay of the core tree. The paths between the two domains are timed as
ordinary synchronous paths of one core cycle, and no synchronizer is used.
The chip may deliver ``clk_ctl`` up to 50 ps before or after ``clk_core``
(integration notes, Clocks), and the SDC adds these 50 ps to the setup and
hold uncertainty of the paths between the two domains in both directions. A
command or a heap update that the control domain holds for one control cycle
is seen by the core in two core cycles, and the hand-over makes the core act on
it once.

Each root clock passes a ``clock_mux`` that selects ``test_clk`` when
``test_mode`` and ``scan_en`` are both high. In the mode ``shift``
(``test_mode`` 1, ``scan_en`` 1) every register runs on ``test_clk``. In
``capture`` (``test_mode`` 1, ``scan_en`` 0) the functional clocks make an
at-speed capture. ``scan_en`` changes only while all clocks are stopped, so
plain multiplexers serve at the roots. Every clock gate is an ICG cell whose
test enable is ``scan_en``.

All logic resets synchronously, because the kit's scan flops have no
asynchronous reset. Each reset pin feeds a ``reset_sync`` of two flops in its
own domain, bypassed by the pin when ``test_mode`` is high. The second flop of
the core synchronizer is the registered core reset. It drives the top's core
logic and the ``rst_n`` pins of all eight slices through one buffer tree, and
both levels leave reset on the same edge. It is not replicated, because
separate second stages could resolve a late pin edge in different cycles.

A synchronous reset cannot reach a register whose clock gate is closed. Each
``clock_gate`` wrapper therefore ORs its domain's reset into the enable.

While a domain is in reset, none of its ports accepts a transfer. The control
port also holds its readies low while the core is in reset or initializing,
since its commands act in the core. ``rst_core_n`` is the ARESETn of the AXI4
master, and the interconnect's port is reset with the core; ``rst_ctl_n`` is
that of the AXI4-Lite slave. Each ``reset_sync`` also gives a copy of the
port reset that is low while its pin is low, and the AXI valids of its port
(``axi_awvalid`` and ``axi_wvalid``, ``ctl_bvalid`` and ``ctl_rvalid``) are
gated with it, so that they fall with the pin; the readies follow the
synchronized port reset. After a core reset
the slices run the 32-cycle bin-state initialization, then grant their
credits (``PRIM_QUEUE_DEPTH + 1`` primitive slots and 16 free-list slots) one a
cycle. The top grants two drain slots to each slice in the same way. Neither
level needs a copy of the other's parameters.


Floorplan
---------

Slice
~~~~~

The slice is a rectangle of 1.6 to 1 with its long side vertical, sized for a
starting utilization of 52% (cells, taps and macros over the core area, after
scan insertion and before the clock tree). The outline is computed from the
first synthesis of the real RTL. The estimate below shows the derivation.

.. list-table:: Slice outline (estimate)
   :header-rows: 1

   * - Item
     - Area
   * - cells with one staging register and one buffer word a lane (about
       25,000 cells)
     - 3,500 um2
   * - two more staging slots in each lane (8 x 290 bits at 0.3645 um2 a scan
       flop)
     - 850 um2
   * - three more write-buffer words in each lane (12 x 80 bits)
     - 350 um2
   * - slot selection, merge and reservation logic
     - 300 um2
   * - four ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 1,124 um2
   * - four ``fakeregfile_32x46`` (6.08 x 16.8 um)
     - 408 um2
   * - total
     - 6,530 um2
   * - core area at 52%
     - 12,560 um2
   * - outline at 1.6 to 1
     - about 89 x 142 um

With the cell area of the original plan alone (3,500 um2) the same steps give
about 78 by 124 um. Each staging slot added to every lane costs about 420 um2
of cells and about 3 um of slice width.

The frozen RTL synthesized to 21,195 cells and gave an outline of 85.212 by
135.000 um (11,504 um2). Revision 2.0, with six staging slots a lane and a
primitive queue of depth 8, synthesizes to 29,689 cells, and the floorplan
script derives its outline from that netlist as follows.

.. list-table:: Slice outline of revision 2.0 (first synthesis)
   :header-rows: 1

   * - Item
     - Value
   * - cell area after synthesis
     - 5,149.6 um2
   * - growth from the scan flops
     - 775.9 um2
   * - register files (eight)
     - 1,532.2 um2
   * - tap cells (3,335)
     - 48.6 um2
   * - core area at 52%
     - 14,435 um2
   * - core at 1.6 to 1, on the site and row grid
     - 95.310 x 152.550 um
   * - die, with a core margin of 1.08 um
     - 97.470 x 154.710 um (15,080 um2)

The slice is 12.3 um wider and 19.7 um taller than the frozen one. The macro
columns keep their height of 100.8 um, so the rows north and south of them
grow from about 16 to 25.9 um.

The ports and the queue, walker, free list and drain link sit in a band along
the west edge. The eight macros stand in two columns, each with two lanes (two
group buffers above two bin-state macros, 100.8 um tall). Lanes 0 and 1 sit
west of the middle column and lanes 2 and 3 between the middle column and the
east column. All macros face west, toward their lane logic, with their pins on
M4 at their west edges. The macros are found by master name and lane index, and
their positions are computed from the outline. Rows beside a macro keep their
tap cells. A macro therefore stands either flush with a core edge or at least
14 um from it.

Slice signals route on M1 to M6. A third of the M6 tracks, in horizontal bands
spread over the whole height, carry no slice wiring. The bands are left open in
the slice's LEF for the top's wires. All ports lie on the west edge, grouped by
interface next to the unit that serves them, and ``clk`` is at mid-height.

Top
~~~

The top logic is placed in a strip about 20 um wide along the west edge, next
to the setup stage. The slices stand east of it in two rows of four, all in
orientation R0. Slice ``s`` is in column ``s mod 4`` (counted from the west)
and in the south row for ``s`` below 4. Plain channels of 10 um (12 um at most)
lie west of every slice and between the rows.

.. list-table:: Die size (estimate)
   :header-rows: 1

   * - Direction
     - Sum
     - Size
   * - width
     - strip 20 + 4 x (channel 10 + slice 89) + margin 4
     - about 420 um
   * - height
     - margin 5 + 142 + channel 10 + 142 + margin 5
     - about 305 um

With the original slice estimate the die is about 380 by 270 um.

The primitive stream, AXI4-Lite and test pins are on the west edge. The AXI4
master's pins are on the north edge above the strip and the first column.
Signals route on M1 to M7, and M8 and M9 carry only power.

Buses to the far slices of a row run east over the near slices on the kept M6
tracks and reach each slice's west edge through its channel, with M7 for the
vertical runs. The first column of a row is crossed by the wires of the three
far slices.

As built, a repeater stands in each channel that a link passes, at the height
of its slice pin, except the drain link's repeater in the first channel. That
one stands at the mean height of the collectors it feeds, at most 100 um from
the pin, because the collectors of both rows gather around the channel between
the rows. The top's global route keeps the wires between the repeaters on M6
and M7 in the channels as well, so that a link changes height on M7 over the
slices and leaves M2 to M5 of the channels and the strip to the strip's own
wires. With both, the top's global route ends with no overflow (*Top global
route*, in runs/).

Outlines as built
~~~~~~~~~~~~~~~~~

The floorplan scripts derive both outlines from the synthesized netlists.
The top's core is the strip of 20.034 um, four columns of a channel and a
slice, and a margin of 16.2 um on the east, and two rows of slices with a
margin of 16.2 um north and south and a channel of 11.88 um between them.
Both levels keep a core margin of 1.08 um on every side.

.. list-table:: Outlines of revision 2.0 and of the frozen RTL
   :header-rows: 1

   * - Item
     - Revision 2.0 (um)
     - Frozen RTL (um)
   * - ``bin_slice`` die
     - 97.470 x 154.710
     - 85.212 x 135.000
   * - ``bin_writer`` die
     - 476.226 x 355.860
     - 427.194 x 316.440
   * - slice origins, x (columns 0 to 3)
     - 33.102, 142.560, 252.018, 361.476
     - 33.102, 130.302, 227.502, 324.702
   * - slice origins, y (south and north row)
     - 17.280, 183.872
     - 17.280, 164.160
   * - channel west of each slice of columns 1 to 3
     - 11.988
     - 11.988
   * - channel between the rows
     - 11.882
     - 11.880

The die of revision 2.0 is 169,470 um2, against 135,181 um2 for the frozen
design. The outline goals of the limits held the frozen figures, and they
are to return with these.

.. list-table:: Wires crossing the first column of a row
   :header-rows: 1

   * - Group
     - Wires
   * - drain link of each far slice (``dr_*``, 157)
     - 471
   * - refill link (17), control and drop count (6), BIST (10), scan (8),
       broadcast valid and credit (2) of each far slice
     - 129
   * - shared broadcast data, ``rst_n``, ``test_mode``, ``scan_en``
     - 47
   * - total
     - 647

A slice 154.7 um tall has 2,417 M6 tracks at the 0.064 um pitch, of which 806
are kept (740 at the planned 142 um). The crossing uses about 80% of them. The channel between the rows
adds 156 tracks that the two rows share. At the original height of 124 um only
646 tracks are kept and the crossing needs the channel as well. This crossing
is the top's main congestion risk.

The core clock enters on the west edge and runs as a trunk along the channel
between the rows. No other pin stands within 8 um of its entry, where its root
and the strip's first clock buffers stand. A tap at each column feeds the
``clk`` pins of the two slices of that column. The strip's registers are
balanced to the slices' registers through the slices' timing views, and are
clocked no later than the slices, because flat timing reads the top's ports
against the whole block's mean clock arrival. The skew targets are 80 ps inside a slice
and 100 ps across the hierarchy, measured flat.

No register sits on the wires between the top and a slice. Each side drives
its outputs from registers and registers its inputs at once. A wire of up to
about 330 um then gets most of a cycle.


Power grid
----------

Each slice has M1 and M2 rails along the rows, vertical M5 straps that also
cross the macros' M4 supply stripes, and horizontal M6 straps that are its
supply pins. The M6 straps lie between the kept bands. The macros obstruct M1
to M4 only, and the M5 straps and the M6 bands run over them.

The top has vertical M7 straps that drop onto the slices' M6 pins and onto the
strip's grid, and a mesh of M8 and M9 that carries only power. The package's
C4 bumps sit at a 50 um pitch, VDD and VSS alternating in both directions. In
the IR analysis each bump is a source on the M9 strap under its centre. The
strap widths, pitches and via arrays are the project's own and are set from
the virus drop maps. The first top grid is a nearly full M8 and M9 mesh aligned
to the bumps, because the top's share of the drop cannot be met with a sparse
one.

The grid as built, layer by layer with its via arrays, is described in
*Binning list writer: power grid*. The hot spots of the virus drop, the fixes
and the drop maps before and after each are recorded in *Hot spots of the
virus drop*.


Budgets
-------

Bin-state loop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - clock period
     - 1,176
   * - less setup uncertainty
     - 1,141
   * - less scan flop clock-to-output and setup at SS, LVT (about 95)
     - 1,046
   * - divided by 1.05 for the late derate
     - 996

About 1,000 ps remain for the loop logic. The largest items are the 24-bit
delta with its range test and the position update, which is formed from both
possible entry sizes and selected by the entry kind. The macro read stays out
of the loop. The kit's view of the macros is typical-only and gives 218 ps
from clock to read data, 240 ps with the 10% derate used for the macros, so
the read stage has about 800 ps of slack for the correction select.

The loop's worst path, from the registered bin state back to itself, has
210 ps of slack at SS after placement and 116 ps on the extracted wires of the
final layout (the slice flow's ``3_place.loop.txt`` and ``6_final.loop.txt``
of the release build).

Rates and the drain
~~~~~~~~~~~~~~~~~~~

The AXI4 port carries 256 bits a cycle, 27.2 GB/s at 850 MHz. A slice's link
carries 128 bits a cycle (13.6 GB/s), one group in two cycles, and the eight
links together four times the port.

Four delta entries a cycle make 8 bytes a cycle, half a slice's link. Four
absolute entries make 16 bytes a cycle and fill it. Each chunk also carries a
4-byte link for 508 bytes of entries, which makes every stream 256/254 times
longer.

The ``peak`` run uses boxes 13 bins wide and one bin tall with delta entries,
in three phases: one box repeated, two boxes alternating between x 0..12 and x
16..28, and boxes rotating over several rows and columns.
``peak_prims_per_kcycle`` is the lowest rate of the three. Each box gives four
appends to one slice and three to each of three others, 26 bytes a primitive,
or 26.2 bytes a cycle with the links. That is 82% of the port's 32 bytes. The
port is never the limit, and the figure shows the slices' own holds. A pattern
that filled the port exactly could not reach 990, because of the links.

The ``workload`` run has two phases. In the first, every lane of slice 0
appends in every cycle, which is the activity that the IR analysis of a slice
needs. This phase gives the slice's activity for power. Its link cannot be
saturated at the same time. A box that reaches all four lanes of slice 0 in one
row is at least 13 bins wide and brings nine appends to slices 1 to 3 as well,
and with absolute entries alone such a primitive makes 52 bytes against the
port's 32 bytes a cycle. The phase therefore mixes one absolute step in six
into delta steps, about 30 bytes a primitive, and slice 0's link runs at about
60%.

In the second phase, every primitive covers one quad in every slice with
absolute entries, 128 bytes or four beats a primitive, at eight places in
turn. The drain is saturated, and a slice appends about one cycle in four.
This phase gives the top's activity and ``beats_per_kcycle``, which must
reach 990; the drain target is stated for this workload. Completions in
lock step lower it: where
every bin completes a group within the same few words, as in a sweep of all
32 quad positions in turn, the staging slots fill and the drain runs below
990.

The port limits a slice's steady share to well below its link, so a link is
busy only in bursts, when several groups complete together. Two drain slots
for each slice let a link send a group every two cycles in such a burst, as
long as a slot returns to the slice within four cycles of its first flit (two
flits, one cycle to leave the slot and one for the credit).

Primitive credit loop
~~~~~~~~~~~~~~~~~~~~~

A primitive credit passes five registers: the top's broadcast register, the
slice's input register, the queue, the slice's credit register and the top's
credit counter. A credit spent in one cycle can be spent again five cycles
later, and one primitive a cycle needs five credits. The input register holds
a primitive like a queue entry, and the slice grants ``PRIM_QUEUE_DEPTH + 1``
credits, which is five at the smallest legal depth of 4. The credits above five
(four at the shipping depth of 8) let the top keep sending while a slice
holds for a few cycles. The depth is fixed from the first synthesis's cell count, and
``tests/depth_sweep.py`` checks the peak pattern at depths 4, 8 and 12, because
the sign-off bench cannot override parameters.

With three staging slots a lane, the rotating phase of ``peak`` gave 902,
960 and 1,000 primitives per 1,000 cycles at depths 4, 8 and 12, because the
north slices' walkers held for slots while all eight slices contended for
the port (*Primitive queue depth*, section Where the queue fills). With six
slots every depth gives 1,000, and the slice-level rotation cases give 987
at depth 4 and at least 991 at 8 (*Staging storage of revision 2.0*). The
shipping depth is therefore 8, the smallest that holds both rates.

IR drop
~~~~~~~

The limit is 3% of the supply per rail at 1.25 times the virus power at the
fast corner (0.77 V), which is 23.1 mV. Static drop is linear in current, and
the analysis at the virus power itself must stay within 2.4% (18.5 mV). The
drops of the two levels add, and the budget is split between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.77 V
     - Path
   * - ``bin_writer``
     - 1.8%
     - 13.9 mV
     - bumps to the slices' M6 pins and to the strip's cells
   * - ``bin_slice``
     - 0.6%
     - 4.6 mV
     - the slice's M6 pins to its cells

The slice is analysed with the activity of the ``workload`` window in which
slice 0 appends in all four lanes every cycle. The top is analysed with the
window in which the drain is saturated, and the assembled top counts every
slice at its own run's power. Both use the limits above.

Each ``fakeregfile_128x64`` counts 2.0 mW and each ``fakeregfile_32x46``
0.8 mW at 850 MHz. The kit's macro Liberty carries placeholder internal power
of 1.345 pJ a clock edge, about 2.3 mW a clock pin. The run-time copy of the
Liberty drops it and the figures above are added to each macro.

.. list-table:: Virus power (estimate)
   :header-rows: 1

   * - Part
     - mW
   * - 32 group buffers at 2.0 mW
     - 64.0
   * - 32 bin-state macros at 0.8 mW
     - 25.6
   * - logic of eight slices with all lanes appending (estimate)
     - about 85
   * - top logic with the drain saturated (estimate)
     - about 25
   * - total (estimate)
     - about 200

About 200 mW at 0.77 V is 260 mA. A die of about 420 by 305 um carries about 48
bumps, 24 of them VDD, and each VDD bump feeds about 11 mA. A slice draws about
22 mW, about 28 mA, through its M6 pins.

The release runs measured 21.9 mW for a slice in its window, of which 12.4 mW
is in its macros, and 180.3 mW for the whole block. The drop is 1.80 mV (0.23%)
in the slice and 5.56 mV (0.72%) at the top, both estimates (*Release sign-off*, and
*Hot spots of the virus drop* for the maps).

Cell counts
~~~~~~~~~~~

The estimates are about 25,000 cells a slice and 13,000 at the top, about
213,000 placed cells for the whole block. The limits' ``cells`` value is the
planned count, which the size check allows up to 1.5 times. It is set at
twice each level's estimate (50,000 and 26,000) as a ceiling on synthesis, not
as a new estimate, and nothing in the design comes near it. The measured
counts stand beside the estimates in the measured results below.

Revision 2.1 leaves the estimates: its slice synthesizes to 29,681 cells
and places 36,518, and the block places 311,703 cells (8 x 36,518 and the
top's 19,559), 46% over the estimate. The cause is the six staging slots,
about 3,500 registers a slice with their clock gates, select and hold
buffers, which the slice-level rates need (section Staging queue). The
queue depth moves the slice by less than 1% (29,713 cells at depth 12).

Other targets
~~~~~~~~~~~~~

SLVT cells are limited to 32% of the cells at each level, and LVT is
unrestricted. The port budgets are those of the limits of each level and are
listed in *Binning list writer: integration notes*, section Port timing.


Measured results
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0 (release runs and checks)
     - Revision 2.1 (clean run and own checks)
   * - ``beats_per_kcycle`` (``workload``)
     - 990 or more
     - 995
     - 995
   * - ``peak_prims_per_kcycle`` (``peak``, lowest phase)
     - 990 or more
     - 1000
     - 1000
   * - slice-level rotation cases, lowest
     - 990 or more
     - 777
     - 991
   * - cells of a slice, of the top
     - about 25,000 and 13,000 planned
     - 21,195 and 11,917 synthesized, 26,283 and 19,336 placed, 229,600 placed
       in all
     - 29,681 and 11,919 synthesized, 36,518 and 19,559 placed, 311,703
       placed in all
   * - setup WNS, both levels, every mode
     - 0 or better
     - slice +57.5 ps, top +58.7 ps, flat +14.6 ps
     - slice +45.5 ps, top +63.9 ps, flat +45.5 ps
   * - skew inside a slice, across the hierarchy
     - 80 ps, 100 ps
     - 39.3 ps (slice's run), 77.9 ps (flat, SS), 42.1 ps in a slice (flat)
     - 47.5 ps (slice's run), 89.4 ps (flat, SS), 52.7 ps in a slice (flat)
   * - SLVT share
     - 32% at most
     - 2.8% (slice), 4.1% (top)
     - 2.2% (slice), 7.3% (top)
   * - IR drop, slice and top
     - 0.6%, 1.8%
     - 0.23%, 0.72% (estimates)
     - 0.21%, 0.84% (estimates)
