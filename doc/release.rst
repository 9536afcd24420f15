Binning list writer: releases
=============================

Revision 2.1
------------

Revision 2.1 is the head. It is revision 2.0 with two port defects mended
in the top's RTL (the heap interrupt at a frame start that finds the heap
exhausted again, and ``axi_awvalid``, ``axi_wvalid``, ``ctl_bvalid`` and
``ctl_rvalid`` while their reset pin is low) and a budget of 50 ps for the
alignment of ``clk_ctl`` to ``clk_core`` in the top's constraints. The slice
is that of revision 2.0. Its clean run at commit 1af5790 gave SIGNOFF PASS
at both levels, the own checks passed, and the release runs of both levels
in the same build gave SIGNOFF PASS (*Revision 2.1: two port defects and
the control clock's alignment*, in runs/). It is not named a release: the
outline goals are still to return to the locked limits, and the global
routes of both levels leave a few gcell edges over by one track, which
detailed routing clears.

.. list-table:: Figures of the clean run of revision 2.1
   :header-rows: 1

   * - Figure
     - ``bin_slice``
     - ``bin_writer``
   * - verdict, release run
     - SIGNOFF PASS, 27 checks; 28 at the release bars
     - SIGNOFF PASS, 29 checks; 30 at the release bars
   * - setup at SS / hold at FF
     - +45.5 ps / +10.3 ps
     - +63.9 ps / +9.9 ps
   * - virus power, drop
     - 23.25 mW, 0.213% (estimate)
     - 191.1 mW, 0.842% (estimate)
   * - cells after synthesis / placed
     - 29,681 / 36,518
     - 11,919 / 19,559

Revision 2.0
------------

Revision 2.0 followed release 1.1. It gives each lane six staging
slots with the slot accounting of release 1.1 in the RTL, a primitive queue
of depth 8, and outlines derived from its synthesis (97.470 by 154.710 um
for the slice and 476.226 by 355.860 um for the die). Its clean run at
commit 3651aa7 gave SIGNOFF PASS at both levels, and the own checks passed
(*Sign-off of revision 2.0*, in runs/), and the slice's release run gave
SIGNOFF PASS. It is not a release: the top's release run was not made, the slice's global route leaves three gcell edges over
by one track, and the outline goals are still to return to the limits.
``make`` builds its hand-off views under ``build/handoff`` as for the
releases below, from ``build/bin_slice`` and ``build/bin_writer``.

.. list-table:: Figures of the clean run of revision 2.0
   :header-rows: 1

   * - Figure
     - ``bin_slice``
     - ``bin_writer``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS / hold at FF
     - +45.5 ps / +10.3 ps
     - +42.1 ps / +10.0 ps
   * - virus power, drop
     - 23.25 mW, 0.213% (estimate)
     - 191.1 mW, 0.777% (estimate)
   * - cells after synthesis / placed
     - 29,681 / 36,518
     - 11,878 / 20,128

Release 1.1
-----------

Release 1.1 of ``bin_writer`` is commit 339b391. It holds release 1.0's
frozen design with the top's closure work since then (the top's clean
global route and flat timing), and a functional ECO of the routed slice that
counts its staging slots more exactly and sends a group a cycle sooner
(*Functional ECO of the slice*, in runs/). The ECO's baseline is commit
ccbc1a6; the patch in ``eco/`` is applied to a copy of the RTL, and the
frozen slice's routed database takes on the patched logic, with its pins,
outline, register files and power grid unchanged. Every figure below comes
from the runs of commit 339b391 in a clean checkout with an empty build
folder (*Release 1.1 sign-off*, in runs/).

Release 1.1 is not signed off. The edited slice's sign-off is SIGNOFF OPEN
on one goal, the slice-level rotation rate of at least 990 primitives per
1,000 cycles: the sign-off command reads no FIGURE line of an extra bench,
and the rate itself stays below 990 (808 to 1000 over the seven cases),
since it needs six staging slots a lane where the slice has three. The top
with the edited slice is then OPEN in its levels check, which asks for the
slice's SIGNOFF PASS. Every other check passed at both levels.

Views
~~~~~

``make handoff`` (part of ``make``) builds the views under
``build/handoff``, in the same way as for release 1.0 (*Binning list
writer: integration notes*, section Hand-off views).

.. list-table::
   :header-rows: 1

   * - View
     - ``bin_slice``
     - ``bin_writer``
   * - GDS
     - the edited, routed slice, register files as empty cells
     - the top's routed layout with the eight edited slices merged
   * - LEF
     - abstract of the edited slice, equal byte for byte to release 1.0's
     - abstract of the block, written with the edited slice's views
   * - Liberty
     - SS, TT and FF of the edited slice, one session a corner
     - SS, TT and FF with the edited slice's views, one session a corner
   * - netlist, SPEF
     - the edited slice's final database, extraction with the kit's rules
     - the top's own netlist and extraction, unchanged by the ECO
   * - SDC
     - ``func``, ``shift``, ``capture``, unchanged
     - ``func``, ``shift``, ``capture``, unchanged

Figures
~~~~~~~

From the clean run's sign-off reports; where the frozen slice differs, its
figure stands beside the edited one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``bin_slice`` (edited; frozen)
     - ``bin_writer`` with the edited slice
   * - setup slack, all modes, SS and FF
     - 0 or better at 1.176 ns
     - +34.4 ps; +57.5 ps
     - +48.9 ps, flat +34.4 ps (OpenSTA)
   * - hold slack
     - 0 or better
     - +10.647 ps; +10.654 ps
     - +10.3 ps, flat +10.3 ps in func and capture, +2.48 ps in shift
       (OpenSTA)
   * - skew
     - 80 ps in a slice, 100 ps flat
     - 39.3 ps
     - 82.2 ps flat at SS
   * - drain rate, peak rate
     - 990 each
     - 995, 1000
     - 995, 1000
   * - slice-level rotation rate (``make check-slice-rate``)
     - 990 (goal of the edited slice)
     - 808 to 1000, six of seven cases below 990; frozen 777 to 1000
     - 
   * - power in the virus window at FF (estimate)
     - about 200 mW in all
     - 21.93 mW; 21.92 mW
     - 180.6 mW
   * - static drop at that power (estimate)
     - 0.6%, 1.8%
     - 0.234% (1.80 mV)
     - 0.724% (5.57 mV)
   * - die
     - 11,400 to 11,600 um2, at most 135,500 um2
     - 85.212 x 135.000 um
     - 427.194 x 316.440 um
   * - cells synthesized, placed
     - about 25,000 and 13,000, 213,000 placed in all
     - 21,285, 26,437; 21,195, 26,283
     - 11,917, 19,734; 231,230 placed in all
   * - ECO counts against the frozen slice
     - recorded
     - 293 added, 139 removed, 106 resized, 10 moved, 983 nets rerouted
     - 
   * - coverage of lines, branches
     - 90%
     - 99.0%, 98.2%
     - 99.2%, 98.5%
   * - mutants caught, all and control
     - sign-off bars
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - global-route overflow
     - none
     - one gcell edge by one track (the ECO's, at 63.3, 75.2 um; the
       frozen slice's at 51.3, 28.5 um), cleared by detailed route
     - none

What was run
~~~~~~~~~~~~

In a clean checkout of commit 339b391 with an empty build folder, ``make
signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` built the frozen
slice, signed it off (SIGNOFF PASS), applied the ECO and proved it equal to
the patched RTL, signed off the edited slice (SIGNOFF OPEN) and the top with
it (SIGNOFF OPEN), and ran the own checks on the edited netlists: scan
shift through all 34 chains, the four-state reset and memory BIST passed,
and flat timing, in the place-and-route tool's timer, failed at SS (*Release
1.1 sign-off*, Flat timing). Flat timing was then run in OpenSTA, with the
netlists linked flat, on the same netlists and parasitics: func and capture passed at SS and FF (setup +34.43 ps, hold +10.31 ps, skew 82.2 ps across the hierarchy and 42.2 ps inside a slice), and shift passed too (hold +2.48 ps at FF, from the input port prim_valid). ``signoff run
signoff/bin_slice_eco.toml -j 8 --release`` ran once on the edited slice in
the same checkout: SIGNOFF FAIL, 29 checks passed, failed in goals alone (the rotation goal, which the command does not read; at a release no pending row applies). CI (``.ci/run``) passed on commit
339b391 in a clean checkout with an empty home folder, 10 steps, in 42
minutes at 6 threads beside the sign-off run.

What was not run, and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The release run of the top (``signoff run signoff/bin_writer_eco.toml
  --release``) was not run: its levels check reads the edited slice's
  report, which is OPEN, so it cannot pass until the slice's goal is met or
  read.
* The edited slice's goal of 990 primitives per 1,000 cycles on the
  slice-level rotation cases is not met (808 to 1000) and is not read by the
  sign-off command (a ``tool:`` row of ``signoff/pending``). Six staging
  slots a lane would meet it; that is storage, which an ECO of the routed
  slice cannot add (*Functional ECO of the slice*).
* A fresh ``make signoff`` with flat timing in OpenSTA was not run
  as one command; the flat runs above used the clean run's sign-off
  netlists and parasitics.
* The ten surviving mutants stay undecided by the equivalence check
  (*Mutant survivors of both levels*).
* The slice's global route leaves one single-track overflow, now at another
  place; detailed routing clears it.
* As for release 1.0, the register files are the kit's placeholders with
  typical-only views, the DRC deck ran on the sampled windows, and the
  slice's equivalence proofs start from a four-cycle reset.


Release 1.0
-----------

Release 1.0 of ``bin_writer`` is commit e3c5e42. It holds the frozen RTL of
both levels, the routed layouts of the slice and the top, and their hand-off
views. Every figure below comes from the release runs of that commit in a
clean checkout (*Release sign-off*, in runs/).


Views
~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
