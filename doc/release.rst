Binning list writer: release 1.0
================================

Release 1.0 of ``bin_writer`` is commit e3c5e42. It holds the frozen RTL of
both levels, the routed layouts of the slice and the top, and their hand-off
views. Every figure below comes from the release runs of that commit in a
clean checkout (*Release sign-off*, in runs/).


Views
-----

``make handoff`` builds the views of both levels under ``build/handoff``.
*Binning list writer: integration notes*, section Hand-off views, says how
each is made.

.. list-table::
   :header-rows: 1

   * - View
     - ``bin_slice``
     - ``bin_writer``
   * - GDS
     - routed slice, register files as empty cells
     - routed top with the eight slices
   * - LEF
     - abstract with the kept M6 bands open
     - abstract of the block
   * - Liberty
     - SS, TT and FF, one session a corner
     - SS, TT and FF, one session a corner
   * - netlist, SPEF
     - final database, extraction with the kit's rules
     - final database, extraction with the kit's rules
   * - SDC
     - ``func``, ``shift``, ``capture``
     - ``func``, ``shift``, ``capture``


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``bin_slice``
     - ``bin_writer``
   * - setup slack, all modes, SS and FF
     - 0 or better at 1.176 ns
     - +57.5 ps
     - +58.7 ps, flat +14.6 ps
   * - hold slack
     - 0 or better
     - +10.7 ps
     - +9.5 ps, flat +4.1 ps
   * - skew
     - 80 ps in a slice, 100 ps flat
     - 39.3 ps
     - 77.9 ps flat at SS
   * - drain rate, peak rate
     - 990 each
     - 995, 1000
     - 995, 1000
   * - power in the virus window at FF (estimate)
     - about 200 mW in all
     - 21.9 mW
     - 180.3 mW
   * - static drop at that power (estimate)
     - 0.6%, 1.8%
     - 0.23% (1.80 mV)
     - 0.72% (5.56 mV)
   * - die
     - 11,400 to 11,600 um2, at most 135,500 um2
     - 85.212 x 135.000 um
     - 427.194 x 316.440 um
   * - cells synthesized, placed
     - about 25,000 and 13,000, 213,000 placed in all
     - 21,195, 26,283
     - 11,917, 19,336; 229,600 placed in all
   * - SLVT share
     - 32% at most
     - 2.8%
     - 4.1%
   * - coverage of lines, branches
     - 90%
     - 99.0%, 98.2%
     - 99.2%, 98.4%
   * - mutants caught, all and control
     - sign-off bars
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - global-route overflow
     - none
     - one gcell edge by one track
     - 271, cleared by detailed route

The drop maps of the release runs are ``runs/bin_slice_drop_*.png`` and
``runs/bin_writer_drop_*.png``.


What was run
------------

The release checkout was cloned from the repository with an empty build
folder. ``make handoff`` built both levels from the RTL (10 minutes at 8
threads), and ``make signoff`` with ``--record`` signed off the slice and then
the top, both SIGNOFF PASS. The own checks that followed failed in flat
timing alone: hold at FF in shift mode read -0.77 ps at the first scan flop
of two slice chains. The top's routed repair now puts a delay cell ahead of
each slice scan input, and the top's stages from the routed repair on were
run again in the same checkout. Each level then had one release run of the
sign-off command (``--release``), and ``make checks`` ran on the routed
netlists and the release runs' parasitics: scan shift through all 34 chains,
the four-state reset run, memory BIST with a clean pass and a stuck bit in
each kind of macro, the queue index check, and flat timing at SS and FF in
every mode. All passed. CI (``.ci/run``) passed on commit 0f63b20, which
holds the same scripts, with 4 threads.


What was not run, and what is open
----------------------------------

* The top's global route leaves 271 overflows, which detailed routing
  clears (*Top global route*). The goal of none is open.
* The rotating ``peak`` pattern needs the shipping ``PRIM_QUEUE_DEPTH`` of 12
  and gives 902 and 960 at depths 4 and 8 (*Primitive queue depth*).
* Boxes rotating over several rows of one slice give 896 to 919 primitives
  per 1,000 cycles in slice-level runs, below the ``peak`` patterns' 990
  (*Binning list writer: ports and registers*, section Limits).
* The register files are the kit's placeholders, with typical-only timing
  views, placeholder power and no layout. Macro timing, power and drop are
  estimates, and the GDS holds empty cells for them.
* The DRC deck ran on a sample of windows, as the sign-off command draws
  them (36 of 126 in the slice, 276 of 1,376 at the top), and no other draw was
  run.
* The slice's equivalence proof starts from a four-cycle reset
  (*Equivalence of the slice*).
* Surviving mutants (slice 14, 15, 27, 31, 96 and 102, top 10, 24, 93 and
  104) are argued from the RTL to change no output that the bench reads, and
  none of those arguments is proved (*Mutant survivors of both levels*).
* A fresh ``make signoff`` after the fix was not run. The slice's layout of
  the release is the one that the recorded run signed off, and the top's
  was rebuilt from its routed repair in the same checkout.
