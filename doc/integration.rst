Binning list writer: integration notes
======================================

``bin_writer`` is one block per GPU. It sits beside the setup and cull stage,
takes its primitive stream, and writes the bin lists to memory through one
AXI4 write master. Software controls it through an AXI4-Lite slave and one
interrupt. The ports, registers and list format are specified in *Binning list
writer: ports and registers*. These notes give what the chip must provide and
what it receives.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Requirement
   * - ``clk_core``
     - 850 MHz
     - Core clock, timed at 1.176 ns at the slow corner.
   * - ``clk_ctl``
     - 425 MHz
     - The core clock divided by two outside the block, rising with every
       second rising edge of ``clk_core``.
   * - ``clk_test``
     - 100 MHz
     - Scan shift clock, asynchronous to both. Used only while
       ``test_mode`` is high.

The block times ``clk_ctl`` as a clock generated from ``clk_core``, and the
paths between the two domains as single-cycle paths of the core clock. The
chip must deliver the two clocks to the block's pins with the divider's output
edge aligned to the core clock edge within 50 ps either way, at SS and at FF
alike: a rising edge of ``clk_ctl`` may reach its pin up to 50 ps before or
after the rising edge of ``clk_core`` that it goes with. The constraints add
these 50 ps to the setup and hold uncertainty of every path between the two
domains, in both directions, and the block meets setup and hold with them
at SS and FF. Flat timing with ``clk_ctl`` moved 50 ps either way, and the
uncertainty removed, leaves at least 21 ps of hold on every crossing path
(``runs/revision21_signoff.rst``). A larger offset can lose a flush command or an interrupt without an error, or return a
register read that mixes two values. The block balances its control tree to
its core tree from the pins on. ``clk_ctl`` must not be gated or stretched apart
from ``clk_core`` while either reset is released.


Resets
------

``rst_core_n`` and ``rst_ctl_n`` are active low and asynchronous at the pins.
Each is synchronized by two flops of its own clock. It acts two clock edges
after the pin falls and ends two edges after the pin rises. The clocks must
run while a reset is asserted, and each reset must stay low for at least four
cycles of its own clock.

``rst_core_n`` is also the ARESETn of the AXI4 master. The interconnect's
slave port facing the block must be reset by the same signal, because a core
reset forgets every write that is outstanding and drops a pending handshake.
``axi_awvalid`` and ``axi_wvalid`` are low while the pin is low, from the pin
itself. ``rst_ctl_n`` is the ARESETn of the AXI4-Lite slave in the same way:
``ctl_bvalid`` and ``ctl_rvalid`` are low while it is low.

At power-up both resets are asserted together. They may be released in either
order. After ``rst_core_n`` is released the block initializes its bin states
for 32 core cycles, and ``STATUS.CORE_READY`` then rises. The control port
holds its readies low until both domains are out of reset and the
initialization is over. Software can therefore simply wait for its first
access to complete.

A core reset alone ends the frame in progress and leaves its lists incomplete
in memory. A control reset alone returns the registers to their reset values
and leaves a frame in progress running with the heap it copied. The effects of
each reset alone are specified in *Binning list writer: ports and registers*,
section Resets of one domain.


Port timing
-----------

The budgets below are the external share of the cycle at each port, counted
from the mean clock arrival at the block's registers. Each port is specified
with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Inputs
     - Outputs
   * - ``prim_*``
     - west
     - ``core_clk``
     - 530 ps
     - 650 ps
   * - ``axi_*``
     - north
     - ``core_clk``
     - 590 ps
     - 650 ps
   * - ``ctl_*``
     - west
     - ``ctl_clk``
     - 940 ps
     - 940 ps
   * - ``scan_*``
     - west
     - ``test_clk``
     - 3.0 ns
     - 3.0 ns

``test_mode`` and ``scan_en`` are static in functional operation.


Primitive port
--------------

The port is a valid and ready handshake with a 96-bit word. The block accepts
one word a cycle while the drain keeps pace. ``prim_ready`` can fall at any
time (a full slice queue, an exhausted heap, a flush, BIST), and the setup
stage must hold the word until it is accepted. The first word offered while no
frame is open starts a frame and is accepted a few cycles later, after the
heap registers are copied. Bit 88 of the word (``eof``) closes the frame after
its primitive.


AXI4 write master
-----------------

The master only writes. Its read channels are absent and must be tied off at
the interconnect.

* Every write is a single 32-byte beat (``awlen`` 0, ``awsize`` 5,
  ``awburst`` INCR, ``wlast`` 1) to a 32-byte aligned 40-bit address.
* There is one ID, and the ID signals are left out. The interconnect ties the
  ID to a constant.
* Address and data are offered in the same cycle, and each channel holds its
  valid until its own handshake. The slave may accept them in either order.
* At most 255 writes are outstanding. At one beat a cycle this covers a write
  response latency of up to 253 cycles (297 ns), counted from the W handshake
  to the B handshake, with no loss of rate: a write counts as outstanding
  from the cycle in which the master loads it.
* ``axi_bready`` is high outside reset.
* Complete groups are written with all strobes. The last group of each list
  is written with strobes up to its end marker.
* Writes to different groups can complete in any order, and no byte is written
  twice in a frame. The memory system may therefore reorder the block's writes
  freely.

A response other than OKAY is counted in ``AXI_ERRORS`` and raises
``IRQ_STATUS.AXI``. The block carries on, and the lists of that frame may be
incomplete. Software should treat the frame as lost and check the address map
and ``HEAP_BASE``.

The port must sustain one beat a cycle (27.2 GB/s) for the block to bin at
its full rate when primitives cover many bins. A slower port only lowers the
rate.


AXI4-Lite control port and interrupt
------------------------------------

The slave runs on ``clk_ctl`` with a 12-bit address and 32-bit data, and takes
one write and one read at a time. Write strobes act bytewise. An address that
no register decodes answers SLVERR. ``ctl_irq`` is a level on ``clk_ctl``,
high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. Bits are cleared by
writing 1 to them.


Software sequence for a frame
-----------------------------

#. Wait until ``STATUS.CORE_READY`` is set and ``STATUS.FRAME_OPEN`` is clear.
#. Write ``HEAP_BASE_LO``, ``HEAP_BASE_HI`` and ``HEAP_CHUNKS`` while no frame
   is open. The heap starts at ``HEAP_BASE`` (512-byte aligned) and holds
   ``HEAP_CHUNKS`` chunks of 512 bytes. The first 1,024 chunks hold the head
   of each bin's list, so the smallest heap is 512 KiB and the largest (16,384
   chunks) is 8 MiB.
#. Set ``IRQ_ENABLE`` for ``FLUSH``, ``HEAP`` and ``AXI``.
#. Send the primitives. The first one opens the frame and copies the heap
   registers.
#. End the frame with ``eof`` on the last primitive, or by writing 1 to
   ``CTRL.FLUSH`` after the last one has been accepted.
#. Wait for ``IRQ_STATUS.FLUSH`` or for ``STATUS.FLUSH_DONE``. The lists are
   then in memory, with every write response received.
#. Read ``DROPPED`` (it must be 0 unless the heap was exhausted at the flush),
   ``PRIMS`` and ``AXI_ERRORS``, and clear ``IRQ_STATUS``.

The lists of a frame are read from memory starting at chunk ``b`` for bin
``b`` and following the link in halfwords 254 and 255 of each chunk. A list
ends at the end marker ``0xffff`` or, after an exhausted flush, at the
all-ones link. The heap registers of the next frame may be written as soon as
``FLUSH_DONE`` is set. The new values take effect at the first primitive of
that frame.


Heap exhaustion
---------------

When the allocator reaches ``HEAP_CHUNKS``, ``STATUS.HEAP_EXHAUSTED`` and
``IRQ_STATUS.HEAP`` are set. The block goes on until the spare chunks held in
the slices are used, then ``prim_ready`` stays low. Software has two choices.

* Raise ``HEAP_CHUNKS``. A value above the current limit takes effect at once,
  and binning resumes. The new chunks must follow the old ones in memory,
  because ``HEAP_BASE`` cannot change within a frame.
* Flush. Each list that needed a chunk ends with the all-ones link, and the
  appends that found no room are counted in ``DROPPED``.

The slices prefetch up to 192 chunks, which may remain unwritten at the end of
the frame. A heap sized for the expected lists should include that margin.


Memory BIST
-----------

BIST tests all 64 macros with March C-. Software starts it by writing 1 to
``CTRL.BIST`` while no frame is open and the core is idle. Otherwise the
request is refused and ``STATUS.BIST_REFUSED`` is set. While BIST runs,
``STATUS.BIST_BUSY`` is set, the control port still answers reads, and no
primitive should be offered. March C- makes ten accesses to each word, and a
run takes in the order of 1,300 core cycles for the 128-word macros. At the
end ``STATUS.BIST_DONE`` and ``IRQ_STATUS.BIST`` are set, and a 1 in
``BIST_FAIL0`` or ``BIST_FAIL1`` marks a failing macro (bit ``8s + m``: macro
``m`` of slice ``s``, bin-state macros 0 to 3 and group buffers 4 to 7). BIST
leaves the bin states initialized, and a frame can follow at once. Lists
already in memory are not touched.


Scan
----

The block has full scan in 34 chains, four through each slice and two through
the top (``scan_in[33:0]``, ``scan_out[33:0]``). In shift (``test_mode`` 1,
``scan_en`` 1) every register runs on ``clk_test``. In capture (``test_mode``
1, ``scan_en`` 0) the functional clocks make an at-speed capture. ``scan_en``
may change only while all clocks are stopped. The resets come straight from
their pins while ``test_mode`` is high. The kit's scan flop has only an
inverted output, and the chains contain inversions.


Power and bumps
---------------

The block has one supply pair, VDD and VSS, with no power domains. It needs the
package's C4 bumps at a 50 um pitch over its whole area, VDD and VSS
alternating in both directions. The block's grid ends on M9 under the bumps,
and M8 and M9 carry only power. The array is centred on the die, 9 columns by
7 rows from (13.597, 8.220) um, with 32 VDD and 31 VSS bumps. The M9 straps
come in pairs of both nets that straddle each bump column, so the 16 um pad of
every bump lies over three 2 um M9 straps of its own net, which the package's
bump connects to. *Binning list writer: power grid* gives the straps and vias
of every layer.

The static drop inside the block, from the bumps to every cell, is signed off
within 3% of the supply at 1.25 times the power-virus power at the fast corner.
The drop in the package and board is outside this budget. The virus power is
estimated at about 200 mW (about 260 mA at 0.77 V), with 89.6 mW of it in the
macros. The measured figure stands in the project's run records.

The 64 macros are the kit's register-file placeholders (``fakeregfile_32x46``
and ``fakeregfile_128x64``). They have abstracts and timing views but no
layout. The GDS holds an empty cell for each, which must be replaced by
real macros of the same size and pins before tape-out.


Hand-off views
--------------

``make handoff`` (also plain ``make``) builds the views of both levels from a
clean checkout and writes them under ``build/handoff/bin_writer/`` and
``build/handoff/bin_slice/``. Both levels have every view below.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed layout. The top's GDS includes the eight slices.
   * - LEF
     - The abstract with pins and obstructions. The slice's abstract leaves
       the kept M6 bands open for the top's wires.
   * - Liberty
     - Timing views at SS, TT and FF, one file a corner, each written in a
       session of its own and without port drivers. The Liberty views model
       the functional mode; shift and capture are timed from the netlist,
       SPEF and their SDC.
   * - netlist
     - The final Verilog netlist with scan, clock gates and macros.
   * - SPEF
     - Parasitics of the final layout, from the kit's one set of extraction
       rules, which serves every corner.
   * - SDC
     - Constraints for each mode (``func``, ``shift``, ``capture``) with the
       files that they source. They read the port budgets through the sign-off
       command's SDC procedures, ``/opt/signoff/sdc.tcl``.

The views come from the routed layout of each level. The GDS merges the
router's DEF with the kit's cell layouts, the LEF and Liberty are written by
the router from the final database and its SPEF, one corner a session, and the
SPEF comes from the router's extraction with the kit's rules. The netlist is
the final database's, and the SDC files are those that the sign-off runs read.

The grid's strap and via plan is described in *Binning list writer: power
grid*. The drop maps, and the timing and IR summaries of the release run, are
kept in the project's run records.


Estimates
---------

The kit's register-file views are typical-only and carry placeholder power.
Every figure that depends on the macros is therefore an estimate: the macros'
timing at SS and FF (their typical view with a 10% derate), the virus power
(the macros counted at 2.0 mW and 0.8 mW each), and the static drop maps and
figures that rest on that power. The GDS holds empty cells for the macros, so
the layout checks see their abstracts only. Real macros of the same size and
pins must replace them, and timing and drop must be checked again with their
views.
