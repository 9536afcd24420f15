Binning list writer: ports and registers
========================================

The binning list writer (``bin_writer``) takes the primitive stream of the
setup and cull stage and writes, for each of the 1,024 bins of the screen, a
linked list of the IDs of the primitives that touch the bin. This page gives
what can be seen at the ports and registers of ``bin_writer`` and of its
hardened slice ``bin_slice``. It is the reference for the testbench and the
reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock ``core_clk``, 850 MHz (1.176 ns).
   * - ``clk_ctl``
     - in
     - Control clock ``ctl_clk``, 425 MHz, divided by two from the core clock
       outside the block and rising with every second rising edge of
       ``clk_core``. It clocks only the AXI4-Lite slave and its registers.
   * - ``clk_test``
     - in
     - Scan shift clock ``test_clk``, 100 MHz, asynchronous to both.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is also the
       ARESETn of the AXI4 write master: ``axi_awvalid`` and ``axi_wvalid``
       are low while it is low.
   * - ``rst_ctl_n``
     - in
     - Control reset, active low, asynchronous at the pin. It is also the
       ARESETn of the AXI4-Lite slave: ``ctl_bvalid`` and ``ctl_rvalid`` are
       low while it is low.
   * - ``test_mode``
     - in
     - 0 in functional operation. 1 in the scan modes.
   * - ``scan_en``
     - in
     - Scan shift enable. It changes only while all clocks are stopped.
   * - ``scan_in[33:0]``, ``scan_out[33:0]``
     - in, out
     - 34 scan chains. Chains ``4s`` to ``4s+3`` run through slice ``s``,
       chains 32 and 33 through the top.

Each reset pin is synchronized by two flip-flops of its own clock, so a
reset takes effect two clock edges after the pin falls and ends two edges
after it rises; only the AXI valids named above follow the pin itself. A
reset pulse must last at least four cycles of its clock. All registers reset
synchronously. ``prim_ready`` is first sampled high at the 41st rising edge
of ``clk_core`` after ``rst_core_n`` rises, so a word offered from the
release is accepted at that edge.

While ``test_mode`` is 1 and ``scan_en`` is 0 (capture), the block runs on
``clk_core`` and ``clk_ctl`` as in functional operation, and each reset acts
straight from its pin, without the synchronizer, so ``prim_ready`` is first
high at the 39th edge, and the handshakes have no extra cycle after a reset
ends (``axi_bready`` rises in the cycle in which ``rst_core_n`` rises).
``clk_test`` clocks both domains only while ``scan_en`` is 1.

Primitive stream
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``prim_valid``
     - in
     - A primitive word is offered.
   * - ``prim_data[95:0]``
     - in
     - The primitive word.
   * - ``prim_ready``
     - out
     - The word is accepted in a cycle where ``prim_valid`` and
       ``prim_ready`` are both high.

.. list-table:: Primitive word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:89
     - reserved
     - Ignored.
   * - 88
     - ``eof``
     - End of frame. The word's primitive is binned, and a flush follows it.
   * - 87:64
     - ``id``
     - Primitive ID. IDs increase within a frame, modulo 2**24.
   * - 63:48
     - ``x0``
     - Left bin column, signed.
   * - 47:32
     - ``y0``
     - Top bin row, signed.
   * - 31:16
     - ``x1``
     - Right bin column, signed, inclusive.
   * - 15:0
     - ``y1``
     - Bottom bin row, signed, inclusive.

A box is dropped, with no entry, when ``x1 < 0``, ``x0 > 31``, ``x0 > x1``,
``y1 < 0``, ``y0 > 31`` or ``y0 > y1``, all tested on the signed
coordinates. Otherwise each coordinate is clamped to 0..31 and the primitive
is appended to the list of every bin ``(bx, by)`` with ``x0 <= bx <= x1`` and
``y0 <= by <= y1``. A dropped word with ``eof`` set still starts the flush.

``prim_ready`` is low while the core is in reset, during the bin-state
initialization after a core reset and after BIST, during BIST, during a
flush, and in the cycles in which a frame starts (below).

Lists in memory
---------------

Bin ``b = by * 32 + bx`` owns the list that starts at halfword 0 of chunk
``b``. A chunk is 512 bytes at byte address ``HEAP_BASE + chunk * 512``, and
holds 256 halfwords, little-endian. Halfwords 0 to 253 hold entries, and
halfwords 254 and 255 hold the link to the next chunk of the list: the 32-bit
byte offset of that chunk from ``HEAP_BASE``, low half at halfword 254. Chunks
1024 and up are taken from the heap in increasing order by the allocator, but
which bin gets which chunk depends on timing.

.. list-table:: Halfwords of a list
   :header-rows: 1

   * - Halfword
     - Meaning
   * - ``0x0001`` to ``0x7fff``
     - Delta entry: this ID minus the bin's previous ID.
   * - ``{1'b1, 7'b0, id[23:16]}``, then ``id[15:0]``
     - Absolute entry, two halfwords.
   * - ``0x0000``
     - Pad, only at halfword 253 of a chunk.
   * - ``0xffff``
     - End of list.

The first entry of a bin in a frame is absolute. A later entry is a delta
entry when ``(id - previous id) mod 2**24`` lies in 1 to 32,767, and absolute
otherwise.

Entries of one bin are written in the order of the primitives. The end
marker never takes a link: a marker at halfword 253 is the last halfword
written in its chunk. When an entry
fills halfword 253, or an absolute entry fills halfwords 252 and 253, the link
is written with the entry and the list goes on at halfword 0 of a new chunk.
An absolute entry that would start at halfword 253 leaves a pad there, the
link follows, and the entry takes halfwords 0 and 1 of the new chunk.

Memory is written in 32-byte groups, one AXI4 beat each, at
``HEAP_BASE + chunk * 512 + group * 32``. A group is written when its 16th
halfword is written, with all strobes set. The flush writes the end marker
at each bin's position and then writes the bin's last group with strobes set
for the halfwords up to and including the marker. No byte is written twice in
a frame, and writes of different groups come in any order.

Frames, flush and heap
----------------------

A frame starts with the first primitive word offered (``prim_valid`` high)
while no frame is open, or with a flush command while no frame is open, in
both cases only while the core is ready (``STATUS.CORE_READY``) and no BIST
runs. A BIST request in the cycle in which a frame starts is refused, and a
``CTRL`` write with both ``FLUSH`` and ``BIST`` set while no frame is open runs
the flush and refuses the BIST request.
At the start of a frame the core copies ``HEAP_BASE`` and ``HEAP_CHUNKS``,
restarts the allocator at chunk 1024, clears ``DROPPED`` and ``PRIMS``, and
begins to refill the eight slices' free lists from the copied heap. The word
that started the frame is accepted in a later cycle. A register write in the
same control cycle as the start of a frame may or may not reach the copy.

The flush starts with a write of 1 to ``CTRL.FLUSH`` or after a word with
``eof``. It stops the primitive port, bins every accepted primitive, writes
the end marker of every bin (an empty bin's list is the marker alone),
writes every partial group, waits for every write response, resets every
bin to its first chunk, empties the free lists, sets ``STATUS.FLUSH_DONE``
and closes the frame. A flush command during a flush, during BIST or while
the core is in reset or initializing has no effect. No word is accepted
after a word with ``eof`` until its flush ends. A word accepted up to the
fourth core edge after the edge that accepts the later of the
``CTRL.FLUSH`` write's address and data belongs to the frame being flushed,
and no later word is accepted until the flush ends.

The heap holds chunks 0 to ``HEAP_CHUNKS - 1``. ``STATUS.HEAP_EXHAUSTED`` is
set when, in an open frame, the allocator's next chunk reaches the core's
copy of ``HEAP_CHUNKS``, and ``IRQ_STATUS.HEAP`` is set when it becomes
set. Appends that need a new chunk then wait once the slices' spare chunks
are used up, which stops the primitive port in turn. With ``HEAP_CHUNKS`` at
1,024 or below the heap has no chunk to hand out, and both bits are set when
the frame starts, also when the frame before ended exhausted.
``STATUS.HEAP_EXHAUSTED`` stays set after the flush and ``FLUSH_DONE``, and
is cleared only by a write that raises the core's copy, or when the next
frame starts. Write addresses are computed
modulo 2**40. A
write to ``HEAP_CHUNKS`` during a frame that raises it above the core's copy
raises the copy at once, and binning resumes. A lower value, a write to
``HEAP_BASE`` and a control reset change nothing until the next frame.

A flush while the heap is exhausted cannot wait for chunks. An append that
needs a new chunk then writes the all-ones link ``0xffff, 0xffff`` in place
of a chunk offset, which ends the bin's list. An entry that fits before the
link is still written, and a pad is written at halfword 253 where an absolute
entry would start there. The entry that finds no room, and every later
append to an ended bin, is dropped and counted in ``DROPPED``. An ended bin
gets no end marker.

Memory BIST
-----------

A write of 1 to ``CTRL.BIST`` while no frame is open and the core is idle
runs a March C- test over the 64 macros. Otherwise the request is refused,
and ``STATUS.BIST_REFUSED`` is set. During BIST ``prim_ready`` is low and the
control port answers reads. BIST ends with the bin-state initialization, then
sets ``STATUS.BIST_DONE`` and ``IRQ_STATUS.BIST``, and records a failing macro
as a 1 in ``BIST_FAIL0`` or ``BIST_FAIL1``, which are cleared when an accepted
BIST starts. During BIST, including the bin-state initialization that ends it,
the control port accepts reads and writes and ``CORE_READY`` stays high.

.. list-table:: BIST result bits
   :header-rows: 1

   * - Bit ``8s + m`` of ``{BIST_FAIL1, BIST_FAIL0}``
     - Macro
   * - ``m`` = 0 to 3
     - Bin-state macro of lane ``m`` of slice ``s``.
   * - ``m`` = 4 to 7
     - Group-buffer macro of lane ``m - 4`` of slice ``s``.

AXI4 write master
-----------------

Every write is a single beat: ``awlen`` 0, ``awsize`` 5 (32 bytes),
``awburst`` INCR, ``wlast`` 1, with one ID, so the ID signals are left out.
Address and data are offered together, and each channel holds its valid
until its own handshake. At most 255 writes are outstanding. A response other
than OKAY increments ``AXI_ERRORS`` and sets ``STATUS.AXI_ERROR`` and
``IRQ_STATUS.AXI``, and binning goes on.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - Write address handshake.
   * - ``axi_awaddr[39:0]``
     - out
     - Group address, 32-byte aligned.
   * - ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
     - out
     - 0, 5 and INCR (1).
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - Write data handshake.
   * - ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``, ``axi_wlast``
     - out
     - One group. ``wlast`` is 1.
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - in, out, in
     - Write response. ``axi_bready`` is high outside reset.

While the core is in reset ``axi_awvalid``, ``axi_wvalid`` and
``axi_bready`` are low, and writes that were outstanding are forgotten.

AXI4-Lite control slave
-----------------------

The slave runs on ``ctl_clk``, with a 12-bit address and 32-bit data, and
takes one write and one read at a time. A write takes ``ctl_wstrb``
bytewise. Bits 1:0 of ``ctl_awaddr`` and ``ctl_araddr`` are ignored. An address that no register decodes answers SLVERR, and a write to
it changes nothing. A write to a read-only register answers OKAY and changes
nothing. The readies ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` are
low while either domain is in reset and while the core initializes its bin
states. ``ctl_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is
set.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
   * - ``ctl_awvalid``, ``ctl_awready``, ``ctl_awaddr[11:0]``
     - in, out, in
   * - ``ctl_wvalid``, ``ctl_wready``, ``ctl_wdata[31:0]``, ``ctl_wstrb[3:0]``
     - in, out, in, in
   * - ``ctl_bvalid``, ``ctl_bready``, ``ctl_bresp[1:0]``
     - out, in, out
   * - ``ctl_arvalid``, ``ctl_arready``, ``ctl_araddr[11:0]``
     - in, out, in
   * - ``ctl_rvalid``, ``ctl_rready``, ``ctl_rdata[31:0]``, ``ctl_rresp[1:0]``
     - out, in, out, out
   * - ``ctl_irq``
     - out

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x424c5701
     - Block identifier and version.
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``FLUSH``, bit 1 ``BIST``: a write of 1 issues the command.
       Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``FLUSH_DONE``, bit 1 ``FRAME_OPEN``, bit 2 ``FLUSHING``,
       bit 3 ``HEAP_EXHAUSTED``, bit 4 ``BIST_BUSY``, bit 5 ``BIST_DONE``,
       bit 6 ``BIST_REFUSED``, bit 7 ``AXI_ERROR``, bit 8 ``CORE_READY``.
   * - 0x00c
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``FLUSH``, bit 1 ``HEAP``, bit 2 ``BIST``, bit 3 ``AXI``.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - The same bits.
   * - 0x014
     - ``HEAP_BASE_LO``
     - RW
     - 0
     - Bits 31:9 of ``HEAP_BASE``. Bits 8:0 read 0.
   * - 0x018
     - ``HEAP_BASE_HI``
     - RW
     - 0
     - Bits 7:0 are bits 39:32 of ``HEAP_BASE``.
   * - 0x01c
     - ``HEAP_CHUNKS``
     - RW
     - 16384
     - Bits 14:0, read back as written. Values above 16,384 act as 16,384,
       values below 1,024 as 1,024.
   * - 0x020
     - ``HEAP_NEXT``
     - RO
     - 1024
     - The allocator's next chunk.
   * - 0x024
     - ``DROPPED``
     - RO
     - 0
     - Appends dropped in this frame (16 bits, saturating).
   * - 0x028
     - ``PRIMS``
     - RO
     - 0
     - Primitive words accepted in this frame (32 bits).
   * - 0x02c
     - ``AXI_ERRORS``
     - RO
     - 0
     - Write responses other than OKAY since the core reset (16 bits,
       saturating).
   * - 0x030
     - ``BIST_FAIL0``
     - RO
     - 0
     - Failing macros of slices 0 to 3.
   * - 0x034
     - ``BIST_FAIL1``
     - RO
     - 0
     - Failing macros of slices 4 to 7.

``STATUS.FLUSH_DONE`` is set at the end of a flush and cleared at the start of
the next frame. ``BIST_DONE`` is cleared when BIST starts and
``BIST_REFUSED`` when an accepted BIST starts. ``AXI_ERROR`` is cleared by
the core reset. ``CORE_READY`` is high when the core is out of reset and
initialized. The status registers that the core keeps (``STATUS`` bits 0 to
8, ``HEAP_NEXT``, ``DROPPED``, ``PRIMS``, ``AXI_ERRORS``, ``BIST_FAIL*``) are
reset by the core reset, the others by the control reset. The core sets an
``IRQ_STATUS`` bit at the first or second control edge after its event, and a
W1C write executed at that control edge leaves the bit set.

Resets of one domain
--------------------

A core reset alone ends the frame, the flush and BIST, forgets outstanding
AXI4 writes and clears the bins, free lists and core status. The control
registers keep their values, so the next frame copies the same heap. The
control readies fall at the next control edge after the core reset takes
effect, and stay low until the bin-state initialization is over. After either
reset ends, the handshakes of its ports stay low for one more cycle of their
domain. A transaction already accepted completes normally, and a command that
was accepted before the core reset and had not reached the core is lost.

A control reset alone returns the control registers to their reset values
and cancels a transaction in progress on the control port. An event while the
control domain is in reset sets no ``IRQ_STATUS`` bit. The core goes on
with its frame, flush or BIST and keeps the heap that it copied, and the
reset value of ``HEAP_CHUNKS`` does not raise the core's copy.

Bin-state initialization takes 32 core cycles after a core reset and after
BIST. During it ``prim_ready`` is low, and after a core reset the control
readies are low too.

Slice ports
-----------

``bin_slice`` owns the bins with ``(bx mod 4) + 4 * (by mod 2) == s``. Slices
0 to 3 form the south row and share one broadcast bus, slices 4 to 7 the north
row. All ports lie on the slice's west edge. Every link uses credits that the
receiver grants: after its reset the receiver pulses its credit signal once
for every slot that it has, and then once for every slot that it frees. No
register lies on these wires between the top and the slice. The slice
registers ``fl_valid``, ``fl_chunk``, ``fl_starve``, ``cmd_flush``,
``bist_start`` and ``dr_credit`` at its edge and acts on them a cycle later,
and drives every output from a register. ``cmd_flush`` acts only while the
slice is initialized, and ``bist_start`` only while it is idle; otherwise they
are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - ``core_clk`` in the functional modes, ``test_clk`` in shift.
   * - ``rst_n``
     - in
     - The top's registered core reset, active low, synchronous.
   * - ``cmd_slice[2:0]``
     - in
     - The slice's index ``s``, tied at the top.
   * - ``bc_valid``
     - in
     - A primitive for this slice is on ``bc_data``.
   * - ``bc_data[43:0]``
     - in
     - ``{id[23:0], x0[4:0], y0[4:0], x1[4:0], y1[4:0]}``, the clamped box.
       The top sends it only to slices that the box covers.
   * - ``bc_credit``
     - out
     - One primitive slot freed. The slice grants ``PRIM_QUEUE_DEPTH + 1``.
   * - ``fl_valid``, ``fl_chunk[13:0]``
     - in
     - One chunk for the free list.
   * - ``fl_credit``
     - out
     - One free-list slot freed. The slice grants 16. During a flush the
       slice empties its free list and spares, drops every chunk that it
       samples at the first three edges after the edge that samples
       ``cmd_flush_done`` high, and keeps those from the fourth on; it pulses
       one credit for each chunk emptied or dropped. The top sends no
       chunk to a slice from the cycle after it samples that slice's
       ``cmd_flush_done`` until the next frame starts.
   * - ``fl_starve``
     - in
     - A flush is waiting while the heap is exhausted: an append that needs
       a chunk and finds none ends its list.
   * - ``dr_valid``
     - out
     - A flit of a group is on the drain link.
   * - ``dr_data[127:0]``
     - out
     - Halfwords 0 to 7 of the group in the first flit, 8 to 15 in the second.
   * - ``dr_addr[17:0]``
     - out
     - ``{chunk, group}``.
   * - ``dr_mask[7:0]``
     - out
     - Halfword mask of the flit. Halfwords outside the mask are zero.
   * - ``dr_last``
     - out
     - The second flit of a group.
   * - ``dr_credit``
     - in
     - One group slot freed at the top. The top grants 2.
   * - ``cmd_flush``
     - in
     - Pulse: begin the flush once the queue is empty.
   * - ``cmd_flush_done``
     - out
     - Pulse: the end markers and partial groups have left on the link and
       the bins and free list are reset.
   * - ``cmd_idle``
     - out
     - The bins are initialized and the queue, the lanes and the link are
       empty. Low while ``rst_n`` is low, during the bin-state
       initialization and during BIST.
   * - ``cmd_dropped[2:0]``
     - out
     - Appends dropped in this cycle, 0 to 4.
   * - ``bist_start``
     - in
     - Pulse: run BIST on the slice's eight macros.
   * - ``bist_done``
     - out
     - Pulse: BIST and the bin-state initialization are over.
   * - ``bist_fail[7:0]``
     - out
     - Failing macros, valid from ``bist_done`` to the next ``bist_start``.
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - The slice's four scan chains.

Limits
------

``prim_ready`` stays high at one primitive a cycle for boxes up to 13 bins
wide and one row tall in the three phases of the bench's ``peak`` run, 800
words each: one box repeated, two boxes alternating, and eight places over
four rows (1000 primitives per 1,000 cycles). With alternating boxes
``prim_ready`` can fall for two cycles where two bins of a lane reach the
ends of their chunks together, because the lane's hold counts the request in
the write stage, whose hand-off has already taken its spare, as a second
possible hand-off; the queue absorbs the first such holds, and 2,100 words
alternating between x 0..12 and x 16..28 of one row, IDs in steps of 1, give
998 primitives per 1,000 cycles (``tests/top_rates.py``,
``runs/top_rates.rst``). At the top, 13-wide boxes that rotate over rows
``y0``, ``y0 + 2``, ... of one slice row (box ``n`` on row ``y0 + 2 (n mod
R)``, IDs in steps of 1, 2,100 words, x offsets 0 to 3) give 998 primitives
per 1,000 cycles for R = 2, 994 for 3, 988 for 4, 991 for 6 and 805 to 806
for 8 (same run): two, three and six rows hold 990, four rows come 2 short of
it, and eight rows, whose bins of one lane complete in lock step, lose a
fifth. Boxes that
rotate over several rows of one slice bring several bins of a lane to the
ends of their groups within a few cycles of each other. Each lane has six
staging slots for such bursts, and the slice-level rotation cases (``make
check-slice-rate``) give 991 to 1,000 primitives per 1,000 cycles. A lane
holds the walker only while the bins that can complete outnumber its free
slots. The hold counts a request in the write stage that is alone in its bin
by its own completion, and counts a slot as free in the cycle of its second
flit. The shipping ``PRIM_QUEUE_DEPTH`` is 8. The ``peak`` pattern gives 1000
at depths 4, 8 and 12 (``tests/depth_sweep.py``), and the slice-level
rotation cases need 8 (987 at depth 4).
