Functional ECO of the slice: staging-slot accounting
====================================================

Release 1.1 changes the routed, frozen slice by a functional ECO. Boxes that
rotate over several rows of one slice gave 888 to 921 primitives per 1,000
cycles at slice level, below the 990 of the ``peak`` patterns, because a lane
holds the walker while the bins that can complete outnumber its three free
staging slots. The ECO counts the slots more exactly and sends groups a cycle
sooner. It raises the slice-level rotation cases by 13 to 37 primitives per
1,000 cycles, but none of the rotations reaches 990: that needs six slots a
lane, which is storage, not logic that an ECO of the routed slice can take.

Cause
-----

The slice-level cases of ``tests/cases/rotation`` (``make
check-slice-rate``) were simulated with monitors bound into a scratch copy of
the bench. In the case with offsets three columns apart over three rows, the
walker held for 145 cycles, all of them in lanes 1 and 2 and all of them for
staging slots, none for the write buffer.

.. list-table:: Holds of lanes 1 and 2, frozen RTL, offsets 0 to 12 over three rows
   :header-rows: 1

   * - Possible completions
     - Free slots
     - Lane-cycles
   * - 1
     - 0
     - 15
   * - 2
     - 1
     - 67
   * - 3
     - 2
     - 35
   * - 4
     - 3
     - 30
   * - other
     -
     - 8

A slot took 8.3 cycles on average from its completion until all four words
had landed, and 2.5 more until its second flit. The copies are serialized:
each takes four reads on the lane's one read port, and a burst of
completions in one lane queues them. The link is not the limit, since it
sent 0.23 groups a cycle, and giving the link to a lane whose slots are all
taken gained nothing (try 2). With the slot hold removed and eight slots a
lane, the same runs reached 999 and 1000 and the slots held up to five and
six groups in one lane.

Tries
-----

Each try was simulated on the four rotations with the scratch bench, then
the chosen ones with the committed cases. Figures are primitives per 1,000
cycles.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Step 4, 3 rows
     - Step 3, 3 rows
     - Step 4, 2 rows
     - Step 3, 2 rows
     - Outcome
   * - frozen
     - none
     - 919
     - 901
     - 921
     - 888
     -
   * - 1
     - write stage counted exactly, the later requests of its bin take the
       distance of the state it writes, and a slot counts as free in the
       cycle of its second flit
     - 928
     - 920
     - 945
     - 910
     - dropped: the forwarding from ``write_state`` put 30 levels of logic
       before the hold, missed setup by 175 ps before repair and by 2.5 and
       13.3 ps after it in two edits
   * - 2
     - try 1, and the link goes first to a lane whose slots are all taken
     - 928
     - 920
     - 945
     - 912
     - dropped: no gain
   * - bound
     - try 1 with every append taken as one halfword (not safe: an absolute
       entry takes two)
     - 940
     - 928
     - 943
     - 921
     - shows that a finer hold rule alone cannot reach 990
   * - 3
     - write stage counted exactly only when its bin has no other request
       in flight, and a slot counts as free in the cycle of its second flit
     - 928
     - 919
     - 933
     - 907
     - met timing (+20.7 ps at SS in the flow)
   * - 4
     - try 3, and the first flit starts as word 3 lands
     - 932
     - 926
     - 951
     - 918
     - taken (``eco/slot_accounting.patch``)

With the rule of try 4, the slots were then widened in scratch copies of the
RTL, which is storage and not an ECO, to show what the figure needs.

.. list-table:: Committed cases (``make check-slice-rate``), rule of try 4
   :header-rows: 1

   * - Slots a lane
     - step4_rows3
     - step3_rows3
     - step4_rows2
     - step3_rows2
     - lanes_in_step
     - lane0_in_step
     - repeated
   * - 3 (frozen rule)
     - 919
     - 901
     - 921
     - 888
     - 777
     - 852
     - 1000
   * - 3 (release 1.1)
     - 932
     - 926
     - 951
     - 918
     - 808
     - 888
     - 1000
   * - 4
     - 954
     - 955
     - 1000
     - 1000
     - 994
     - 999
     - 1000
   * - 6
     - 1000
     - 1000
     - 1000
     - 1000
     - 994
     - 999
     - 1000

Five slots gave 975 and 982 on the two rotations over three rows. A fourth
slot in every lane is about 1,160 registers (256 data bits and the slot's
state, four times), 16% of the slice's 7,282, and six slots three times that.
They need clock gates, scan chains and room beside the macro columns, so the
slice would be placed and routed again. The ECO keeps the best logic fix.

The ECO
-------

``make eco-final`` applies the patches of ``eco/`` to a copy of the RTL
(``build/eco/rtl``), synthesizes the patched slice as the frozen one, and
gives the new netlist the frozen slice's four scan chains
(``scripts/eco_scan.py``): each register takes its routed cell and scan
input, and each scan output its chain's last register, in place of the tie
cells of synthesis. ``flow/bin_slice/functional_eco.tcl`` then edits the
frozen routed database (``build/bin_slice/6_final.odb``).

#. The fillers go, and an incremental global route opens.
#. The routed design takes on the new netlist. Registers, macros and ports
   pair by name, gates that still compute a needed signal stay, and the new
   gates go near their loads: 178 gates came and 77 inputs of kept gates
   moved, and no register, macro or port changed kind or name.
#. Every cell that is neither new nor resized is locked, the rest are
   legalized, and the locked cells get their own status back.
#. The changed nets are routed, globally and then in detail, and the layout
   is extracted and timed.
#. Setup, slew and hold are repaired on the extracted wires with a setup
   margin of 20 ps. Hold is repaired only where the edit left an end under
   the margin of 8 ps, since the repair also pads every narrowly met end
   (443 delay buffers on an edit that had left no end under it). A scan
   input that the edit left under 11 ps of hold, the frozen slice's worst
   end in the flow, gets one delay cell. The resized and new cells are
   legalized with the rest locked, and the changed nets routed again.
#. Fill, the router's check, the wiring check, the placement and supply
   checks, the database, DEF, netlist and SPEF follow; the GDS, the three
   Liberty views and the abstract come from the same scripts as for the
   frozen slice.

.. list-table:: The edit against the frozen slice (flow's reports, fill aside)
   :header-rows: 1

   * - Figure
     - Frozen
     - After the ECO
   * - Cells added / removed / resized
     -
     - 293 / 139 / 106, of 28,401
   * - Setup WNS at SS
     - +44.1 ps
     - -113.3 ps after the edit, +20.7 ps after the repair
   * - Hold WNS at FF
     - +11.6 ps
     - +11.6 ps; the edit had left the scan input of ``u_lane3.write_word[0]``
       at +8.7 ps, and its delay cell took it above the frozen worst
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Global route
     - 1 gcell edge over by 1 track at (51.3, 28.5) um, M6
     - the same after the edit; after the repair round 1 gcell edge over by
       1 track at (63.3, 75.2) um (4 wires on 3 tracks); detailed routing
       clears both

The edited slice's abstract is equal to the frozen one byte for byte, and
``scripts/eco_compare.py`` finds the die area, the PINS section, the eight
register files' places and the SPECIALNETS section equal to the frozen DEF.
That comparison failed on the first edit, which had left the register files
PLACED instead of FIXED (the lock was given back as PLACED); the script was
then run once more on a copy of the DEF with one register file moved by 10
database units, and failed there.

The equivalence check proved the edited, routed netlist equal to the patched
RTL (``make eco-equiv``, from a four-cycle reset with ``scan_en`` low, 4
threads, about 7 minutes): ``Verdict: EQUIVALENT (exit 0)``.

Sign-off of the edit
--------------------

The clean run of release 1.1 (``release11_signoff.rst``) built the ECO
from an empty build folder and gave the same edit, figure for figure: 293
cells added, 139 removed and 106 resized, ten cells moved and 983 nets
rerouted by the sign-off's count against the frozen DEF, and the pins, pin
order, outline and clock tree unchanged.

.. list-table:: Frozen and edited slice, sign-off figures of the clean run
   :header-rows: 1

   * - Figure
     - Frozen slice
     - Edited slice
   * - setup slack at SS, all modes
     - +57.5 ps
     - +34.4 ps
   * - hold slack at FF, all modes
     - +10.654 ps
     - +10.647 ps
   * - skew at the clock pins
     - 39.3 ps
     - 39.3 ps
   * - static drop at the virus power (estimate)
     - 0.2336% (1.80 mV)
     - 0.2338% (1.80 mV)
   * - power in the virus window at FF (estimate)
     - 21.92 mW
     - 21.93 mW
   * - cells synthesized, placed
     - 21,195, 26,283
     - 21,285, 26,437
   * - coverage of lines, branches
     - 99.04%, 98.18%
     - 99.05%, 98.19%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, on the rotation goal alone

The top with the edited slice kept its own figures (setup +48.9 ps, hold
+10.3 ps) and drops 0.724% at the virus load. Its sign-off is OPEN in the
levels check alone, since the edited slice's is OPEN.

The layout picture of the slice was drawn again from the edited GDS with
the same script and settings as ``bin_slice_layout.png`` (a scratch run):
1,542 of its 396,000 pixels differ from the frozen slice's, scattered
single pixels, and no change can be seen at its scale, so the committed
picture stands for both.

Flat timing with the edited slice first read setup -22.29 ps at SS, in two
of the eight slices, through a full adder whose arc delays the
place-and-route tool's timer held wrongly in those two copies; OpenSTA,
with the netlists linked flat, reads the hierarchy at the two levels' own
sign-off figures (``release11_signoff.rst``, Flat timing). A try with a setup margin of 50 ps in the ECO's repair did
not move that reading and was not kept.
