Binning list writer: power grid
===============================

The block has one supply pair, VDD and VSS, at 0.77 V at the power corner
(FF). The package's C4 bumps sit over the whole die at a 50 um pitch and feed
an M8 and M9 mesh that carries only power. Vertical M7 straps take the supply
from the mesh down to the top's own grid in the strip and the channels and to
the M6 supply pins of the eight slices. Inside a slice, M6 straps (the pins)
feed vertical M5 straps, which feed the M1 and M2 rails of the rows and the
M4 supply stripes of the register-file macros.

Every figure below names the run that gave it. Runs whose output folder is
named (``so_...``) are ``signoff run ... --only power,ir`` runs, and their
folders are listed in ``runs/hot_spots.rst``. The power and the drop rest on
the kit's typical-only register-file views and on the macro power that the
plan adds to them, so they are estimates.


Budget and currents
-------------------

The limit is 3% of the supply on each net at 1.25 times the virus power, or
2.4% at the virus power itself. *Binning list writer: design*, section IR
drop, gives 1.8% of it (13.9 mV) to the top and 0.6% (4.6 mV) to the slice.
The slice's share covers the path from its M6 pins to its cells and macros,
the top's share the path from the bumps to the slices' M6 pins and to the
cells of the strip and the channels.

.. list-table:: Currents at the virus power, FF, 0.77 V (estimates)
   :header-rows: 1

   * - Item
     - Power
     - Current on each net
     - Run
   * - whole block
     - 180.5 mW
     - 234 mA
     - ``so_top_0b``
   * - one VDD bump (32 of them) / one VSS bump (31)
     -
     - 7.3 mA / 7.6 mA
     - ``so_top_0b``, bump array below
   * - one slice (workload window with all four lanes appending)
     - 21.9 mW
     - 28.4 mA
     - ``so_slice_0``
   * - one ``fakeregfile_128x64`` (2.0 mW added to the Liberty's 0.16 mW)
     - 2.16 mW
     - 2.8 mA
     - ``so_slice_0``
   * - one ``fakeregfile_32x46`` (0.8 mW added to the Liberty's 0.14 mW)
     - 0.94 mW
     - 1.22 mA
     - ``so_slice_0``

The slice draws its 28.4 mA over a core of 11,030 um2 (83.052 by
132.840 um), 2.6 uA/um2 on average, and its 44 M6 pins (22 of each net) cover the full height at a
6.144 um pitch. The sign-off analysis of the slice holds each pin at the
supply, so the slice's share is spent on M5, the vias and the rails. The top
analysis feeds each bump as a source on the M9 straps under its pad and
hangs each slice's current on its M6 pins at the slice's centre line.


Slice (``bin_slice``)
---------------------

The grid is built by the floorplan script of the slice
(``flow/bin_slice/floorplan.tcl``). Positions are strap centres and count
from the slice's lower left corner.

.. list-table:: Slice straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - First VDD / VSS (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (each net)
     - on the cell rows
     - rails, cut around the macros' halo
   * - M5, first set
     - vertical
     - 0.120, 0.072 apart
     - 5.376 (112 M5 tracks)
     - 2.220 / 2.412
     - also crosses the macros' M4 stripes, about 1.7 um east of the group
       buffers' pin edge
   * - M5, second set
     - vertical
     - 0.120, 0.072 apart
     - 5.376
     - 4.908 / 5.100
     - halfway between the first set; hot-spot addition
   * - M6
     - horizontal
     - 0.288, 0.096 apart
     - 6.144 (96 M6 tracks)
     - 3.728 / 4.112 (track 58 and 64 of each period)
     - the slice's supply pins, full width

The macro columns stand a whole number of 5.376 um pitches apart, so the M5
straps cross every macro column at the same place. The second set keeps that
pitch and the column positions, and it leaves the M6 pins and the signal
pins where they were.

.. list-table:: Slice via arrays
   :header-rows: 1

   * - Layers
     - Array
     - Where
   * - M1 to M2
     - one row of 0.018 um cuts at a 0.036 um pitch along the rail
     - every rail
   * - M2 to M5
     - stacked: 3 cuts (M2 to M3), 2 (M3 to M4), 2 (M4 to M5)
     - every rail under an M5 strap of its net
   * - M4 to M5
     - 2 cuts
     - every macro supply stripe under an M5 strap of its net
   * - M5 to M6
     - 1 by 2 cuts of 0.024 by 0.288 um, cut pitch 0.08 by 0.322 um
     - every crossing of M5 and M6 straps of one net

Kept M6 bands
~~~~~~~~~~~~~

The M6 tracks of the slice are counted in periods of 96 from 0.016 um above
the die's edge, at the 0.064 um pitch. The lowest 32 tracks of every period
carry nothing of the slice: 22 bands of 2.016 um, one third of M6, open in
the slice's LEF for the top's wires. The M6 straps and the west pins lie in
the other 64 tracks, and the pins keep clear of the straps.

Sizes
~~~~~

The sizes below are hand calculations from the currents above and the
kit's sheet resistances, which the sign-off analysis uses. A rail pair (M1
and M2 in parallel, 27.9 ohm/um) serves half a row on each side, 1.4 uA/um
at the average density. Fed at both ends of a span L between straps of its
net, it drops i r L^2 / 8 in the middle: 0.14 mV for L = 5.376 um and
0.035 mV for 2.688 um. Where the lane logic, its clock gates and its clock
buffers are dense, the current is many times the average. With the first
set alone, the loop's clock buffers beside the macro columns saw up to
2.7 mV in ``so_slice_0``, and with both sets 1.2 mV in ``so_slice_1``.

A ``fakeregfile_32x46`` is 6.08 um wide and met one strap pair of the first
set. Its 1.22 mA then left through the 11 two-cut M4 to M5 vias of one strap
and through that strap's two-cut vias up to M6, 3.03 mV in ``so_slice_0``,
the highest drop in the slice. With the second set, each bin-state macro
meets two strap pairs and each group buffer three, and the bin-state macros
fell to 1.31 mV in ``so_slice_1``.

A strap of the M5 set carries the current of a 2.688 um wide column between
two M6 pins 6.144 um apart, about 42 uA at the average density. At
3.86 ohm/um and fed from both ends, that is below 0.1 mV, and the M5 to M6
vias (5.9 ohm a crossing) add about 0.25 mV at the average density.


Top (``bin_writer``)
--------------------

The top's grid is built by ``flow/bin_writer/grid.tcl``. Positions are strap
centres and count from the die's lower left corner.

.. list-table:: Top straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - First VDD / VSS (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (each net)
     - on the cell rows
     - strip, channels, margins
   * - M5
     - vertical
     - 0.120, 0.96 apart
     - 2.16
     - 2.70 / 1.62
     - strip, channels, margins; not over the slices
   * - M6
     - horizontal
     - 0.288, 1.872 apart
     - 4.32
     - 3.78 / 1.62
     - strip, margins and the channel between the rows; not over the slices
       nor in the channels west of them
   * - M7
     - vertical
     - 0.544, 2.156 apart
     - 5.4
     - 5.13 / 2.43
     - whole die, over the slices too
   * - M8
     - horizontal
     - 2.0, 1.125 apart
     - 6.25
     - 0.488 / 3.613
     - whole die
   * - M9
     - vertical
     - 2.0, 1.125 apart
     - 6.25
     - 5.865 / 2.740
     - whole die

.. list-table:: Top via arrays
   :header-rows: 1

   * - Layers
     - Array
     - Where
   * - M1 to M2, M2 to M5
     - as in the slice
     - rails under M5 straps
   * - M5 to M6
     - 1 by 2 cuts, as in the slice
     - strip, margins and the channel between the rows
   * - M6 to M7
     - 4 by 7 cuts of 0.032 um at a 0.078 um pitch
     - the top's M6 straps and the slices' M6 pins under M7
   * - M7 to M8
     - 26 by 7 cuts at a 0.078 um pitch
     - every crossing of one net
   * - M8 to M9
     - 17 by 18 cuts of 0.04 um at a 0.114 um pitch
     - every crossing of one net

Bumps
~~~~~

The bump array is centred on the die: 9 columns by 7 rows at 50 um from
(13.597, 8.220) um, VDD and VSS alternating in both directions, 32 VDD and 31
VSS bumps. Each M8 and M9 strap pair straddles a bump column or row, so every
bump stands over straps of both nets, and the 16 um pad of a bump lies over
three M9 straps of its net. The grid stage writes one source on each of these
three straps at the bump's height (``build/bin_writer/2_floorplan.bumps.toml``),
and ``make top-bumps`` copies them into the sign-off configuration. The mesh
was not changed by the hot-spot fixes, so the sources stayed the same.

Sizes
~~~~~

The top carries 234 mA on each net, 7.3 mA a VDD bump. The mesh
is nearly full because the bumps of one net stand 70.7 um apart on the
diagonal: each net's straps cover 32% of M8 and of M9, 1.25 ohm a square in
each direction. The cells of the strip and the margins, which sit on the
mesh through short local straps, see 1.9 to 2.3 mV in ``so_top_0b``.

A slice takes its 28.4 mA through the M7 straps over it, 16 of each net, each
with a 4 by 7 cut array on every one of the slice's 22 pins of its net, so
the vias carry about 80 uA each.

The repeater rows in the channels west of the slices carry the links to the
far slices. Their rails meet M5 straps every 2.16 um, but those straps reach
M6 only in the margins and in the channel between the rows, up to 70 um
away, because M6 in these channels is left to the top's wires into the
slices' west pins. That makes the channels west of columns 1 and 2 the
worst logic of the top, 3.8 to 3.9 mV in ``so_top_0b``, well inside the
top's share.

The worst figure of the top, 5.57 mV on VSS at ``u_slice0`` in
``so_top_0b``, is where the analysis hangs a slice's whole current on its M6
pins, at the slice's centre line. It comes from the model of the slices and
not from a cell of the top.

In the clean run of revision 2.1 the channel west of column 1 is the worst
place of the top: 6.48 mV on VSS at a link repeater (x 136.9, y 89.1 um),
0.84% against the top's 1.8% (``runs/bin_writer_drop_VSS.png``, an
estimate, like every drop figure).


Hot-spot additions
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Addition
     - Script
     - Record
   * - slice
     - second M5 strap set, half a pitch over
     - ``flow/bin_slice/floorplan.tcl``
     - ``runs/hot_spots.rst``
   * - slice
     - none kept in the clock stage; the loop's clock buffers were moved to
       the middle of their flops, which gained nothing once the rails were
       halved
     - ``flow/bin_slice/clock.tcl``
     - ``runs/hot_spots.rst``
   * - top
     - none kept; M6 straps across the channels were built, measured and
       withdrawn for their global route cost
     - ``flow/bin_writer/grid.tcl``
     - ``runs/hot_spots.rst``

The channel straps crossed each channel at the heights of the slice's own M6
pins, which the slice keeps free of signal pins, with the grid's M5 to M6 and
M6 to M7 arrays on every strap of their net. In ``so_top_1`` they brought the
repeater rows west of column 1 from 3.9 to 2.2 mV, but the global route
overflow of the top rose from 1,529 to 2,215 tracks, and the worst figure of
the level did not change. They wait for the channels' global route to have
room.
