Sign-off of revision 2.0
========================

Revision 2.0 was built and signed off in one clean run: commit 3651aa7,
cloned with an empty build folder, and

.. code-block:: text

   make -j2 signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

from 19:06 to 21:47 (161 minutes) on the project's 15-core machine. The run built
the slice from its RTL to GDS and signed it off, built the top on the
slice's routed views beside that sign-off and signed it off, and then ran
the own checks on both final netlists. A CI run (``.ci/run`` with an empty
HOME, in another clean clone of the same commit) ran beside it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bin_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bin_writer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``record`` check renewed ``runs/signoff.csv`` and compared nothing,
since ``--record`` was given. The top's ``levels`` check read the slice's
report (``build/signoff/bin_slice/report.json says PASS``) and its
``goals`` check the two rates of the limits (995 beats and 1000 primitives
per 1,000 cycles).

.. list-table:: Figures of the clean run
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, worst of all modes at SS
     - +45.5 ps
     - +42.1 ps
   * - hold, worst of all modes at FF
     - +10.3 ps
     - +10.0 ps
   * - clock skew (sign-off)
     - 47.5 ps
     - 47.4 ps
   * - cells after synthesis / placed
     - 29,681 / 36,518
     - 11,878 / 20,128
   * - registers
     - 10,644
     - 5,916
   * - die
     - 97.470 x 154.710 um
     - 476.226 x 355.860 um
   * - utilization
     - 56.1%
     - 74.4% (slices counted as macros)
   * - virus power at FF
     - 23.25 mW (12.42 mW in the register files)
     - 191.1 mW, the eight slices included
   * - static drop at that power
     - 0.213% VDD, 0.212% VSS (1.64 mV)
     - 0.726% VDD, 0.777% VSS (5.98 mV)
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
typical-only macro views and are estimates. The slice's drop needed no new
hot-spot fix: the grid and straps of the frozen slice, which the floorplan
script derives from the outline, gave 0.213% against 0.6% on the larger
slice, and the top's 0.777% stands against 1.8%. The drop maps of this run
are ``bin_slice_drop_VDD.png``, ``bin_slice_drop_VSS.png``,
``bin_writer_drop_VDD.png`` and ``bin_writer_drop_VSS.png``, and the layout
pictures ``bin_slice_layout.png`` and ``doc/bin_writer.png``.

The survivors of both draws and the new stall bench are described in
*Mutant survivors of both levels*, section Revision 2.0.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, slice
     - 4 chains of 2,661 flops, PASS
   * - scan shift, top with eight slices
     - 34 chains (32 of 2,661 and the top's two), PASS
   * - four-state reset
     - 0 unknown of 1,708 checks (slice) and of 25,872 (top), PASS
   * - memory BIST on the netlists
     - clean pass and a stuck bit found in a bin-state and a group-buffer
       macro, at both levels, PASS
   * - queue index
     - 12 of 12 bench runs, PASS
   * - slice-level rotation cases
     - 996, 998, 999, 1000, 991, 995 and 1000, PASS
   * - flat timing in OpenSTA
     - all six runs PASS: func and capture setup +36.5 ps at SS, hold +8.7
       ps at FF, skew 90.9 ps across the hierarchy and 52.7 ps inside a slice
       (SS); shift setup +3,486 ps, hold +10.8 ps at FF

Global route
------------

The slice's global route left three gcell edges over by one track each at
the lane 0 group buffer's pin edge, which detailed routing cleared (router
clean); the tries are in *Staging storage of revision 2.0*. The top's global
route ended with no overflow; the incremental route of its routed ECO
stage left one edge over by one track, also cleared by detailed routing.

Not run
-------

The slice's release run, ``signoff run signoff/bin_slice.toml --release
-j 8`` in the clean run's build (21:50 to 22:35), gave ``SIGNOFF PASS
bin_slice: 28 passed``, with ``record`` comparing 25 of 25 figures equal to
those of the clean run. The top's release run was not made, and the
outline goals are not yet back in the limits. CI took 25.5 minutes (10 of
10 steps) while this run's slice sign-off used eight jobs beside it; with
the mutants given three quarters of the threads (commit f49a8b7) it took
16.3 minutes beside this run's flat timing.
