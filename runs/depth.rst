Queue depth from the first synthesis
====================================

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
comes nearest, so the default is 12. The peak rate does not depend on the
depth, because the input register counts as a slot and the slice grants
``PRIM_QUEUE_DEPTH + 1`` credits (``tests/depth_sweep.py`` checks this).
