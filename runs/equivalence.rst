Equivalence of the slice
========================

The equivalence check proves the placed, scan-stitched netlist of
``bin_slice`` against a reference written from the RTL (``make slice-equiv``,
part of ``make ci``). Until now the check let every unknown value of the
reference take any value, because the reference's findings showed unknowns.
The check that CI runs now starts from the reset and reads unknowns strictly:
the netlist must agree with the reference whatever an unknown holds.

Cause
-----

The findings of the reference list unknowns of two kinds. Constant unknowns
fill the default arms of the state decoders in ``bin_walker`` and
``slice_bist``, and the strict proof below shows that none of them reaches an
output after a reset. The other kind is the read of the queue head in
``prim_queue`` (``rtl/slice/prim_queue.sv``, line 135)::

   assign head = entry[read_pointer];

At the shipping ``PRIM_QUEUE_DEPTH`` of 12 the pointer has four bits and the
array twelve entries, so a pointer of 12 to 15 reads past the end. The
reference gives an unknown there, the netlist whatever the synthesis chose.
The findings mark ``u_prim_queue.head`` as unknown and warn that the read of
``entry`` can pass the end of ``[0:11]``. The lines are kept in
``tools/excerpts/slice_equivalence.txt``.

No input reaches the read. ``read_pointer`` is reset to 0, changes only on a
pop, and wraps from ``DEPTH - 1`` to 0, so after a reset it stays within 0 to
11 whatever the traffic. A pop needs a non-zero ``count``, and ``count``
never exceeds ``DEPTH`` because a push waits while the queue is full. The
argument needs the reset. Without it a flip-flop can power up at 12 to 15,
which is why an unconstrained proof cannot use it. The RTL was left
unchanged.

Assertion
---------

``tb/prim_queue_checks.sv`` binds ``prim_queue_checks`` to every
``prim_queue`` and asserts ``read_in_range`` (``read_pointer < DEPTH``) in
every cycle from the first reset on, outside reset. It was first added to the
bench files of both levels (``designs/bin_slice.json``,
``designs/bin_writer.json``). The sign-off's bench run passed with it, but
its design check refuses a bench that reaches inside the design
(``bench/inside`` on the ``bind``), so the check now runs as a project check
of its own: ``make check-queue-index`` runs every bench run of
``designs/bin_writer.json`` in the simulator with the bound check
(``tests/queue_index.py``). It is part of ``make checks`` and of ``make ci``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make check-queue-index THREADS=2 CHECK_THREADS=2``, RTL as committed
     - 12 of 12 runs BENCH PASS, no index check failure, 94 s
   * - ``tests/queue_index.py ... --replace rtl/slice/prim_queue.sv=$WORK/prim_queue.sv
       --only +test=peak``, with a scratch copy whose read pointer counts on
       past 11
     - ``read_in_range`` failed from 122.9 ns on in ``u_slice0`` to
       ``u_slice3``, in every cycle with the pointer past 11; BENCH FAIL, exit 1
   * - ``signoff run signoff/bin_slice.toml --only bench -j 2``, out
       ``/var/cache/blw/eq/so_bench``, with the check in the bench files
     - bench PASS, 15 of 15 items in 118 s, peak 1000 in all three patterns
   * - ``signoff run signoff/bin_slice.toml --only lock,design -j 2``, out
       ``/var/cache/blw/eq/so_design``
     - with the check in the bench files: design FAIL, ``bench/inside``;
       without: PASS, 14 of 14 items
   * - ``tests/depth_sweep.py --threads 2``, builds of depths 8 and 12 (made
       while the check was in the bench files)
     - no assertion failed

Proof
-----

The job now names ``rst_n`` as the reset, held low for four cycles, the
shortest core reset that the ports and registers page allows (Clocks and
resets). ``scan_en`` is held low as before.

.. list-table::
   :header-rows: 1

   * - Unknowns
     - Reset
     - Result
     - Time (two threads)
   * - any value (before)
     - none
     - equivalent, exit 0
     - 13 s
   * - strict
     - none
     - no answer, exit 2: no relation between the registers found, and the
       report asks for the reset
     - 504 s (budget 600 s)
   * - strict (now)
     - ``rst_n`` low, 4 cycles
     - equivalent, exit 0
     - 265 s

The passing proof reports registers free, ``scan_en`` held at 0, a run that
starts from the four-cycle reset, and no don't-care on unknowns. CI runs this
proof, because it no longer needs the don't-care and covers all behaviour after
a reset. It is the one committed in the Makefile and ``tools/tools.mk``.
``EQUIV_X=findings`` brings back the old reading for a comparison.

Command::

   make slice-equiv THREADS=2

The proof was run on the placed netlist of this checkout's build, from the
frozen RTL. CI runs it with eight threads, which was not timed here. The reset assumption means the proof says nothing about the
cycles before the first reset, which the functional modes never use. The
gate-level bench runs of the sign-off were not run here, and the index
check runs on the RTL only.
