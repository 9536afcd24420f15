Hot spots of the virus drop
===========================

The static drop of both levels was mapped at the virus power at FF (0.77 V)
with the IR check of sign-off, and each hot spot was traced to the supply path
that feeds it. The power and the drop rest on the kit's typical-only
register-file views and on the macro power that the plan adds to them, so
every drop figure here is an estimate. The strap and via plan as built is in
*Binning list writer: power grid*.

Runs
----

Every run is ``signoff run signoff/LEVEL.toml --only power,ir`` into its own
folder under ``/var/cache/blw/ir/``. The top's runs take the slice's views
from a copy of the views that the top was built with
(``-D slice_views=...``), and each counts every slice at the 21.91 mW of the
last whole slice sign-off. That sign-off holds only while the slice's GDS is
the one it judged, so during the top's runs the slice GDS of that sign-off
(``build/handoff/bin_slice/bin_slice.gds``) stood at
``build/bin_slice/6_final.gds``. In ``so_top_0`` it did not, the slices
counted nothing (5.25 mW in all), and the run was repeated as ``so_top_0b``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Layout
     - Threads
   * - ``so_slice_0``
     - slice
     - the last full build, before any fix
     - ``-j 4``
   * - ``so_slice_1``
     - slice
     - second M5 strap set (``make slice-final slice-views THREADS=2``)
     - ``-j 2``
   * - ``so_slice_2``
     - slice
     - second M5 strap set and the loop's clock buffers spread (withdrawn)
     - ``-j 4``
   * - ``so_top_0b``
     - top
     - the last full build, before any fix
     - ``-j 2``
   * - ``so_top_1``
     - top
     - channel straps in all four channels (``make top-final THREADS=2``),
       slice views as before
     - ``-j 2``

Slice hot spots
---------------

``so_slice_0`` gives 2.87 mV on VDD and 3.03 mV on VSS (0.39%), both at the
bin-state macros. The worst pins of the voltage tables
(``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``), fill and taps left out:

.. code-block:: text

   u_lane1.u_state_ram.u_macro      48.836   24.864  3.026 mV   (VSS)
   u_lane3.u_state_ram.u_macro      81.092   24.864  3.021 mV
   u_lane2.u_state_ram.u_macro      81.092   41.664  2.907 mV
   u_lane0.u_state_ram.u_macro      48.836   41.664  2.905 mV
   clkbuf_0__07734_                 38.232   23.760  2.693 mV
   clkbuf_0__07729_                 37.098   23.760  2.663 mV
   u_lane1.u_update_gate.u_icg      36.423   23.760  2.271 mV
   clkbuf_0__07731_                 68.958   23.490  2.314 mV   (VDD)
   clkbuf_0__07732_                 43.092   17.010  2.254 mV   (VDD)

Bin-state macros
   The four ``fakeregfile_32x46`` (0.94 mW each) are 6.08 um wide and met a
   single M5 strap pair, about 0.7 um inside their east edge. All of a
   macro's current went through the two-cut M4 to M5 vias on its 11 supply
   stripes into that one strap, and from there through the two-cut M5 to M6
   vias of the nearest M6 pins. The group buffers, wider and with twice the
   stripes, met two pairs and stayed at 1.2 mV.

Lane logic beside the macro columns
   The update and the bypass (previous) registers of a lane's bin-state loop
   are clocked by one BUFx10 each, behind the lane's ``u_update_gate`` and
   ``u_previous_gate``. Both buffers of a lane and both gates stand within
   3 um on one rail, next to the read and update logic (lane 1 at
   x 36 to 39 um, y 23.8 um, lane 3 at x 68 to 72 um, y 23.5 um, and the
   walker's ``update_id`` buffer at the corner of the middle column). Their
   rails ran 5.376 um between M5 straps of their net, and most of the drop
   there is along the M1 and M2 rails.

Slice fix
---------

A second M5 strap set, at the same pitch and half a pitch over, was added to
the slice grid (``flow/bin_slice/floorplan.tcl``). The macro columns, the M6
pins, the kept bands and the 251 signal pins stay where they were (the pin
section of the DEF is unchanged). Each bin-state macro now meets two strap
pairs and each group buffer three, and the rails run 2.688 um between
straps.

.. list-table:: Slice, before and after (drop estimates)
   :header-rows: 1

   * - Figure
     - Before (``so_slice_0``)
     - Second M5 set (``so_slice_1``)
   * - worst drop VDD / VSS
     - 2.87 / 3.03 mV (0.39%)
     - 1.80 / 1.69 mV (0.23%)
   * - bin-state macros, VSS
     - 2.91 to 3.03 mV
     - 1.26 to 1.31 mV
   * - loop clock buffers (eight BUFx10), worst of VDD and VSS
     - 1.78 to 2.69 mV
     - 0.91 to 1.21 mV
   * - global route
     - 3 gcell edges over by 3 tracks, all with free tracks
     - 1 gcell edge over by 1 track
   * - router violations (route, then eco)
     - 0, 0
     - 0, 0
   * - setup SS / FF (ps, final-stage report)
     - +28.7 / +172.1
     - +44.1 / +177.9
   * - hold SS / FF (ps)
     - +31.0 / +11.7
     - +33.3 / +11.6

The before column of the flow figures comes from the logs and reports of the
last full build, the after column from the rebuild (``THREADS=2``). The
global placement was the same in both (the pin section of the DEF and the
loop buffers' places did not change), so the timing differences come from
the clock stage's repair and from routing. ``make slice-layout-check`` passed on the rebuilt slice (skew
41.8 ps SS, kept M6 bands clear).

After the strap fix the worst slice drop is at clock buffers that drive the
macros' clock pins and at leaf buffers of the main tree
(``clkbuf_leaf_1_clk`` 1.80 mV VDD, ``clkbuf_leaf_48_clk`` 1.69 mV VSS),
all within 0.6% (4.6 mV) with room to spare.

.. image:: hot_spots_slice_VSS_before.png
.. image:: hot_spots_slice_VSS_strap.png

The VDD maps are ``hot_spots_slice_VDD_before.png`` and
``hot_spots_slice_VDD_strap.png``.

Loop clock buffers, withdrawn
-----------------------------

The clock stage of the slice (``flow/bin_slice/clock.tcl``) was made to move
each of the eight loop clock buffers, right after the tree is built, to the
middle of the 46 flops it drives and to keep 20 free sites on each side of
it. They moved by about 1 um, and the two buffers of lane 1 stood 2.3 um
apart instead of 1.1 um. The slice with this change was built by make from
its clock stage on with ``THREADS=2``, its GDS and views with ``THREADS=4``,
on top of the strap fix.

.. list-table:: Slice with the strap fix, without and with the spread buffers (drop estimates)
   :header-rows: 1

   * - Figure
     - Strap fix (``so_slice_1``)
     - Spread buffers too (``so_slice_2``)
   * - worst drop VDD / VSS
     - 1.80 / 1.69 mV
     - 1.96 / 1.76 mV (``clkbuf_leaf_1_clk``, ``clkbuf_leaf_74_clk``)
   * - loop clock buffers, worst of VDD and VSS
     - 0.91 to 1.21 mV
     - 0.74 to 1.23 mV
   * - global route, router violations
     - 1 edge over by 1 track; 0, 0
     - 1 edge over by 1 track; 0, 0
   * - setup SS / FF (ps)
     - +44.1 / +177.9
     - +48.7 / +184.5
   * - hold SS / FF (ps)
     - +33.3 / +11.6
     - +31.5 / +11.8

Once the rails were halved, the buffers' own drop was no longer set by their
neighbours, and moving them gained nothing at the worst of them, while the
rebuilt clock stage left the level's worst 0.16 mV higher elsewhere. The
change was withdrawn, and the slice's clock stage is as it was.
``make slice-layout-check`` passed on that slice too (skew 42.0 ps SS).

Top hot spots
-------------

``so_top_0b`` (180.51 mW) repeats the figures of the last sign-off: 4.35 mV
on VDD and 5.57 mV on VSS (0.72%). Worst pins by region, fill and taps left
out:

.. code-block:: text

   VSS slice instances                5.57 mV u_slice0 (75.7, 85.9)
   VSS channel west of column 1       3.83 mV link_repeater1746 (125.1, 88.6)
   VSS channel between rows           3.60 mV clock_trunk_middle (172.7, 158.2)
   VSS channel west of column 2       2.75 mV clock_slice_delay5796 (226.0, 84.8)
   VDD slice instances                4.35 mV u_slice4 (75.7, 232.4)
   VDD channel west of column 1       3.90 mV link_repeater1011 (124.9, 88.8)
   VDD channel west of column 2       2.80 mV clock_slice_delay5800 (226.0, 231.9)

Repeater rows in the channels
   The channels west of columns 1 and 2 hold the link repeaters and the
   clock delay cells of the slices. Their rails meet M5 straps every
   2.16 um, but the grid kept M6 out of the channels (they lead the top's M6
   wires to the slices' west pins), and M5 and M7 both run north to south,
   so the M5 straps reached M6 only in the margins and in the channel
   between the rows. Halfway up a row of slices the current ran about 70 um
   along a 0.12 um strap. The channel west of column 0 borders the strip's
   grid and stayed below 2.3 mV.

Slices
   The analysis hangs a slice's whole current (28.4 mA) on its M6 pins at
   the slice's centre line, so the worst top figure is the point where each
   pin meets it, about 25 um from the nearest bump of its net. It follows the
   way the slices are modelled rather than a cell of the top, and no grid
   change was made for it.

Top fix, withdrawn
------------------

M6 straps were laid across each channel west of a slice at the heights of
that slice's own M6 pins, which the slice keeps free of signal pins, 0.2 um
clear of the slices on both sides, with the M5 to M6 and M6 to M7 via arrays
of the top's grid on every strap of their net that they crossed
(``flow/bin_writer/grid.tcl``, 352 straps). The M8 and M9 mesh did not
change, and the bump sources written by the grid stage matched those in
``signoff/bin_writer.toml``. The top was rebuilt from its floorplan against
the slice views it was built with before (``make -o
build/bin_slice/views/views.hash top-final THREADS=2``).

The straps did what they were for: the repeater rows west of columns 1 and 2
fell to 2.2 mV. They also raised the global route overflow by 45% and cost
5 ps of setup at SS. To tell that from run-to-run change, the old grid was
built again with the same scripts and ``THREADS=2`` in a scratch folder up
to global route: it gave the same 1,529 tracks and the same timing report as
the last build. The placement stage gave the same places with either grid,
but in the second try below the clock stage placed 1,969 cells differently
from the old grid's build, since its repair moves cells off the rails that
sag most. A second try left the channel beside the strip out, where the
links to all four columns fan out on M6 (264 straps). Its global route was
close to the old one, but the eco stage stopped on slew misses at link repeaters
and drain registers (worst 441 ps against 320 ps at ``link_repeater749``). Both tries
were withdrawn, and the top's grid is as it was.

.. list-table:: Top, before and with channel straps (drop estimates)
   :header-rows: 1

   * - Figure
     - Before (``so_top_0b``)
     - All four channels (``so_top_1``)
     - Columns 1 to 3
   * - worst drop VDD / VSS
     - 4.35 / 5.57 mV (0.72%), at ``u_slice4`` and ``u_slice0``
     - 4.35 / 5.56 mV, same places
     - not run
   * - channel west of column 1, VDD / VSS
     - 3.90 / 3.83 mV (``link_repeater1011``, ``link_repeater1746``)
     - 2.16 / 1.75 mV
     - not run
   * - channel west of column 2, VDD / VSS
     - 2.80 / 2.75 mV (clock delay cells)
     - 2.21 / 1.71 mV
     - not run
   * - global route overflow (final report)
     - 1,529 tracks, 1 edge short of tracks
     - 2,215 tracks, none short
     - 1,618 tracks, 1 edge short
   * - router violations (route, then eco)
     - 0, 0
     - 0, 0
     - 0, eco stopped on slew misses
   * - setup SS / FF (ps, eco-stage report)
     - +41.4 / +225.1
     - +36.3 / +228.1
     - +17.4 / +247.1 (before the stop)
   * - hold SS / FF (ps)
     - +17.8 / +9.0
     - +18.9 / +8.3
     - +24.1 / +12.1

.. image:: hot_spots_top_VSS_before.png
.. image:: hot_spots_top_VSS_channels.png

The VDD maps are ``hot_spots_top_VDD_before.png`` and
``hot_spots_top_VDD_channels.png``. The slices stand blank in the top's maps,
and the dot in each is the point where its current is hung.

Without the straps the top stays at 5.57 mV, 0.72%, within its 1.8%. The
channel between the rows is the next spot after the repeater rows (3.6 mV at
``clock_trunk_middle``).

Not run
-------

* The slice and the top were not measured together. Each top run counted the
  slices at the power of the last whole slice sign-off, which needs that
  sign-off's GDS, so the top was analysed with the slice as it was before the
  slice fix. A whole sign-off of the rebuilt slice, then a rebuild and a
  sign-off of the top against its views, are still to come.
* ``signoff ... --only slack`` was not run. The timing figures are those of
  the flows' own reports.
* The columns-1-to-3 try stopped at the eco stage, so it got no drop run.
* ``build/bin_writer`` holds that stopped try and ``build/bin_slice`` the
  slice with the withdrawn clock change. ``make slice-final slice-views``
  rebuilds the slice from its clock stage, and ``make top-final`` then
  synthesizes the top again against the slice's new views.
