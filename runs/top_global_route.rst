Top global route
================

The top's global route (``flow/bin_writer/global_route.tcl``) routes the
strip, the channels and the links over the slices before detailed routing.
On the layout of the second pass it left 1,529 overflows after its repair
round (1,605 in the first pass), and detailed routing cleared them. The
first fix moved the repeaters of the drain links and left 271 in the release
build. The second (section "Links on M6 and M7") keeps the links over the
slices on M6 and M7 at global route and leaves none.

Cause
-----

The overflow was upright (M3 1,070, M5 157, M7 141) in one band of the strip
and of the first channel, y 144 to 153 um, just south of the row channel.
The global route named its tightest area over the west edge of slice 0:

.. code-block:: text

   Tightest area (33.1, 148.2) (35.3, 150.5) um: 175% of what detailed
   routing can fill; 2.4% of the die is above 100%.
   violation type: Vertical congestion
       srcs: net:_07034_ net:_07047_ net:_07105_ net:_07112_ net:_07436_
             net:link_repeater_net1466 net:link_repeater_net1474
             net:link_repeater_net326 net:link_repeater_net390
       comment: capacity:8 usage:9 congestion:1
       bbox = (33.0600, 149.3400) - (33.6300, 149.9100) on Layer -

Over the slice only M7 runs upright there, so a few wires fill it. The
route guides of that layout were counted across the line y = 148.2 um west
of x = 45 um: 1,425 upright crossings. Of these, 477 carried the south row's
drain data into its collectors, 164 the north row's drain data, 116 the
collectors' outputs and 101 clocks.

Two things put the drain data into that band. The drain collectors of every
slice sit around the row channel (those of slices 0 to 3 from y 101 to
224 um, median 162 um), because the select logic that follows them mixes
both rows and feeds the AXI4 pins on the north edge. And every repeater of a
far slice's drain link stood at its slice pin's height, the one in the first
channel included. A link of the south row therefore reached the first
channel at its pin (y 89 to 149 um) and then turned north to its collectors;
where the kept M6 bands over slice 0 were full it took the row channel, came
down the first channel or the west edge of slice 0 and went up again. Of the
516 links from the second channel to the first in the south row, 134 crossed
the band on the way in, and 209 of the 486 wires from the first channel into
the strip crossed it again on the way out.

Fix
---

The repeater of a drain link in the first channel now stands at the mean
height of the strip loads it feeds, taken from the first placement, within
the rows' span and at most 50 um from its pin's height
(``flow/bin_writer/place.tcl``). The others keep their pin's height. A link
then changes height over the slices on M7, in the far channels or across the
row channel, where there is room, and enters the strip nearer to its
collectors. Unbounded, it brought the overflow to 73 (28 with the pin
spacing below), but the routed ECO round then stopped on 11 slew misses (326
to 447 ps against 320 ps) at first-channel repeaters whose links changed
height by 134 to 199 um, and with a bound of 100 um on one miss (403 ps).
The bound of 50 um gives up part of the gain for that.

The pins of the top now keep 0.25 um apart (``place_pins -min_distance`` in
``flow/bin_writer/floorplan.tcl``). At the least spacing the 107 pins of the
control port stood within 7 um of the west edge (y 156.3 to 163.3 um), and
most of the 73 overflows then left were single M2 and M4 tracks among their
wires and the clock nets there. They now spread from y 152 to 316 um. The
AXI4 pins still fit west of 118.3 um (x 30.2 to 118.2 um).

Results
-------

Overflows of the final global route, after its repair round, per layer.
The first column is the layout of the second pass (logs and reports kept in
``/var/cache/blw/grt/before``), the second that of both changes
(``make top-final THREADS=6``, ``build/bin_writer``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M2
     - 42
     - 6
   * - M3
     - 1,070
     - 100
   * - M4
     - 52
     - 32
   * - M5
     - 157
     - 20
   * - M6
     - 67
     - 1
   * - M7
     - 141
     - 8
   * - total (first route)
     - 1,529 (1,605)
     - 167 (182)
   * - tightest area
     - 175% at (33.1, 148.2)
     - 113% at (11.4, 139.1)
   * - die above 100%
     - 2.4%
     - 1.0%
   * - global-route wire length
     - 882,505 um
     - 802,729 um
   * - global-route run time (second route)
     - 50 s
     - 39 s

The goal of no overflow at global route is not reached. The 167 overflows
left lie on 166 gcell edges, none over by more than 2 tracks: upright in the
first channel where it meets the north row (x 20 to 30 um, y 160 to 170 um),
which the links bounded at 50 um now climb, and among the strip's own cells
and clock nets beside the row channel. The router reports free tracks on
all of them and ends its rounds early there (round 26 of 50, and of 100 when
given 100).

Detailed routing of that layout ended with 0 violations (712,050 um,
364,880 vias, 74 s, against 765,696 um, 379,456 vias and 101 s before), and
so did the ECO round's routing of the cells it changed. Slack in ps, from
``build/bin_writer/reports/5_route.timing.txt`` and ``5_3_eco.timing.txt``
(extracted wires):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - after global route, before
     - -12.4
     - +9.9
     - +185
     - -6.8
   * - after global route, after
     - +12.4
     - +29.2
     - +214
     - +0.3
   * - routed, before the ECO round
     - +49.0
     - +21.0
     - +246
     - +10.9
   * - after the ECO round, before
     - +41.4
     - +17.8
     - +225
     - +9.0
   * - after the ECO round, after
     - +33.1
     - +21.2
     - +247
     - +11.6

The ECO round then stopped on one slew miss, at ``link_repeater2144/A``
(412.6 ps against 320 ps). Its link changes height by the full 50 um, from
the repeater west of slice 5 at y 274.9 um to the first channel at
224.6 um. Its slew on the routed wires before the round was 112 ps. The
round's incremental global route left 83 overflows and led the link round
them, and the new wire missed. The round now checks slew on its own extracted
wires and, where a link repeater's wire misses, upsizes that repeater and
routes the touched nets once more (``flow/bin_writer/eco.tcl``). On this
layout the second round upsized the one repeater, and the stage ended with no
slew or capacitance miss, setup +33.1 ps at SS and hold +11.6 ps at FF.

Release build
-------------

In the release build (a clean checkout, the slice with its second M5 strap
set, ``make handoff THREADS=8``) the same scripts give 271 overflows after
the repair round (M2 10, M3 151, M4 65, M5 17, M6 3, M7 25), tightest at
(18.2, 164.2) um with 113% and 0.8% of the die above 100%. They lie in the
same two places. Detailed routing cleared them, the ECO round needed one
round (11 repeaters upsized), and the final stage reads setup +51.3 ps at SS
and hold +9.7 ps at FF on extracted wires. The slice's own global route
leaves one gcell edge over by one track. The goal of no overflow at the top's
global route stayed open in ``signoff/pending`` until the second fix.

Links on M6 and M7
------------------

The 271 overflows of the release layout were read from its congestion
report and its route guides (``make handoff THREADS=8`` at 27fb8ca gives the
same layout and the same 271). By place and direction, in tracks:

.. list-table::
   :header-rows: 1

   * - Where
     - Direction
     - Overflow
   * - first channel, y 160 to 170 um
     - upright
     - 130
   * - strip, y 150 to 170 um
     - upright
     - 62
   * - row channel over the first column (x 40 to 56 um)
     - along it
     - 54
   * - strip, y 155 to 170 um
     - across
     - 21
   * - others
     -
     - 4

The guides show what fills these places. Of the 459 nets that crossed the
line x = 45 um inside the row channel, 441 were links: the wires from the
second-channel repeaters to the first-channel ones. 260 of them belonged to
the south row and ended at first-channel repeaters at or north of the row
channel, since their collectors stand there. Of the 536 nets that crossed
y = 164 um upright in the first channel, 313 were links: 196 from the
second channel, 80 from the first-channel repeaters into the strip and 37
from the first channel eastward. Over the slices a link can use only the
kept M6 bands and M7. In the channels and the row channel the global route
let it take M2 to M5 as well, and that was the shorter way for a link that
changes height near the row channel. So the links climbed where the strip's
own wires and the first channel's repeaters need the lower layers.

Fix
~~~

- The wires of the links over the slices (the nets between two repeaters,
  or between a slice pin and a repeater, which placement already holds with
  dont_touch; 3,534 of them) are globally routed on M6 and M7 alone, also in
  the channels (``hold_links_high`` in the router's settings, called from
  ``flow/bin_writer/global_route.tcl``). They now change height on M7 over
  the slices, where that layer was 9% used.
- Detailed routing held to these layers went wrong: 59,305 violations in
  its first pass, 53,407 left when the router gave up. So the layers are
  given back before detailed routing (``release_links``), which follows the
  guides: 7,655 violations in its first pass, then none. The routed repair's
  incremental global route keeps the links on M6 and M7 the same way.
- With the links on M6 and M7, 3 overflows were left (M2 1, M5 1, M6 1), one
  track each. Two were in the strip at y 164 to 169 um, among the wires from
  the first-channel repeaters to their collectors. The third was in the
  lowest kept M6 band of slice 4, which three links and the slice's
  test_mode pin shared. The first-channel repeater may now stand up to
  100 um from its pin's height instead of 50 um (``flow/bin_writer/place.tcl``),
  so that more links reach their collectors' height before they enter the
  strip. That left none. Unbounded, 2 were left, and the routed repair then
  stopped on slew misses. At 100 um, 229 of the 1,032 links across the
  first column change height by more than 75 um, and the routed repair
  upsizes 11 repeaters.
- The routed repair's slew round (``repair_design``) sized for slew alone.
  On this layout it put an INVx1 and a BUFx2 where an INVx3 drove the long
  wire to ``axi_wstrb[8]`` and ``[9]``, and setup there fell from +97 to
  +18 ps. A setup repair by cell sizes alone now follows it, up to 40 ps
  (7 cells resized, 6 up and 1 down).

Results
~~~~~~~

Scratch runs of the stage scripts from the same floorplan, the top's final
global route after its repair round:

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow
     - Global route: setup SS / hold FF (ps)
     - Routed: setup SS / hold FF (ps)
     - After the routed repair (ps)
   * - release layout (links on any layer, bound 50 um)
     - 271 (M2 10, M3 151, M4 65, M5 17, M6 3, M7 25)
     - +23.6 / +3.6
     - +48.4 / +9.7
     - +51.4 / +9.7
   * - links on M6 and M7, bound 50 um
     - 3
     - +51.8 / -2.5
     - +43.3 / +1.0
     - +48.1 / +15.2
   * - links on M6 and M7, bound 100 um
     - 0
     - +44.0 / -3.0
     - +49.4 / +3.2
     - +18.2 / +7.8 without the sizing round, +54.7 / +7.8 with it
   * - links on M6 and M7, unbounded
     - 2
     - +10.4 / -1.9
     - +28.0 / +1.3
     - stopped on 3 slew misses (up to 357 ps at ``link_repeater513/A``)

The hold misses after global route are at the control port and its
crossing into the core clock (``ctl_wstrb[0]``, ``heap_base``), which the
routed repair mends on the extracted wires. Global-route wire length rose
from 797,542 um to 828,895 um with the links on M6 and M7, and to
843,199 um with the bound of 100 um. Detailed
routing of the chosen layout ended with no violation. The global route's own
estimate still names a tightest area, (33.1, 199.5) um over the west edge of
slice 4 where the links enter the kept M6 bands beside the slice's pins, at
133% of what detailed routing can fill, and 1.3% of the die above 100%
(113% and 0.9% on the release layout).

The strip's clock and the pins at its entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fresh run of that layout failed flat timing (``flat_timing.rst``), and
the strip's clock now waits for the slices by one delay buffer less. That
one buffer changed the placement's repairs, and the global route then left
3 overflows (M2 1, M4 1, M5 1), each one track, at x 10.3 to 11.4 um and
y 151.6 to 158.5 um. That is where the core clock enters at the row
channel, with the clock's root and the strip's first clock buffers. The
nets over those edges were port wires (``ctl_araddr[3]`` to ``[5]``,
``ctl_rready``, ``ctl_rdata``, ``prim_valid``, ``prim_ready``, ``scan_en``,
``scan_in[8]``), clock nets and strip wires. Routing the 50 nets through
those edges once more, incrementally, with the rest in place, left the same
3. So the 0 of the layout above held only by a narrow margin.

No other pin now stands within 8 um of the core clock's entry
(``flow/bin_writer/floorplan.tcl``). The global route then ends with no
overflow, after the first route and after the repair round alike. On that
scratch build, setup after global route was +13.1 ps at SS with one hold
miss of 0.4 ps at FF, and the routed repair ended at +47.9 ps setup and
+10.4 ps hold. The repair now works with a hold margin of 10 ps, because
the sign-off read the top's hold at +0.53 ps where the routed repair had
read +7.8 ps with a margin of 3. Hold misses left after its routing get a
second round (``ctl_rready`` to ``ctl_rvalid`` ended at -1.37 ps after the
first).

The clean run at 25f1251 (``closure_signoff.rst``) gave the same: no
overflow after the first route and after the repair round, no violation in
detailed routing, and the sign-off command's routing check passed.

Tried and dropped on the same layout: links on M5 to M7 (139 overflows,
since the climbs came back to M5 in the first channel); links on M4 to M7
(116 overflows, and detailed routing held to the layers began with 90,594
violations); M6 and M7 counted with a reserve of 0.15 instead of 0.05 (39
overflows); 100 rounds of the global route (it stops after three rounds with
no gain, 3 left); a placement blockage of at most 45% density over the strip
at y 156 to 174 um (7 overflows).

Tries
-----

Each try ran from placement to the global route (``make top-global-route
THREADS=6``), overflows after the repair round.

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow
     - Result
   * - placement that swells cells where routes crowd, with the global
       route's layer adjustments
     - 1,503
     - the crossing traffic stays; dropped
   * - collectors fenced in the east 12.3 um of the strip, south and north
       of the row channel's middle by row
     - 3,055 (M4 1,325, M2 845)
     - their outputs crowd the strip sideways; dropped
   * - first-channel repeater at its loads' height, south row up to the
       north row's edge, north row down to the south row's edge
     - 940 (M4 588, M2 286)
     - the row channel over slice 0 overflows
   * - the same, each row within its own height
     - 1,260
     - the upright band returns
   * - the same, south row up to the north row's edge, north row within
       its own height
     - 719
     -
   * - the same, south row unbounded, north row within its own height
     - 470
     -
   * - the same, within the rows' span
     - 73
     -
   * - and pins 0.25 um apart
     - 28
     - kept
   * - and placement that swells cells where routes crowd
     - 81
     - dropped
   * - and 100 rounds of the global route
     - 28
     - no change; dropped
   * - unbounded, routed
     - 28
     - ECO round stops on 11 slew misses (326 to 447 ps)
   * - bounded at 100 um from the pin, routed
     - 44
     - ECO round stops on 1 slew miss (403 ps)
   * - bounded at 50 um from the pin, routed
     - 167
     - ECO round stops on 1 slew miss (413 ps); kept

The slice's own global route (``build/bin_slice/logs/5_route.log``, not run
again) reports 3 gcell edges over the adjusted capacity by 3 tracks, all
with free tracks.

Not run on the bound tries
--------------------------

The final stage, the GDS merge, ``make top-layout-check`` and
``signoff run signoff/bin_writer.toml --only slack,electrical,clocks`` were
not run on the new layout, since the ECO round stopped. The sign-off's
timing and the flat skew across the hierarchy are therefore unchecked, and
so is the die area, which the floorplan leaves as it was (the outline code
is unchanged). Open points: the slew of first-channel repeaters whose links
change height (a stronger repeater, or the change split over two channels),
and the 167 overflows left, which point at the first channel where it meets
the north row.
