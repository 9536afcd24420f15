Mutant survivors of both levels
===============================

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic at each level, and runs the bench on each. The
slice's mutants are drawn in ``dut.u_slice0`` and the top's anywhere in
``bin_writer``, and both levels run the same bench through the top's ports.
A mutant is caught when a run fails or hangs. The whole sign-off runs of
both levels left six survivors in the slice's draw and five in the top's.
This record gives the stimulus that now catches one of them, the reason
why each of the others cannot be caught at the ports, and the equivalence
checks run on the ten that are left.

Each survivor was first read in the RTL as the check draws it. The check
mutates one cell of the elaborated design, so a mutant inside a loop or a
lane belongs to one lane, one slot or one register alone. The place was
read from the check's mutated netlist (``mutants/mutated.v`` in its output
folder), where every mutant is gated by its number. That netlist was then
simulated with the testbench on streams aimed at each survivor, in a scratch
copy outside the repository, to confirm the reading.

Buffer count without reset
--------------------------

Top mutant 20 removes the reset of ``buffer_count`` in lane 3 of slice 2
(``rtl/slice/bin_lane.sv``, line 369). The head and tail pointers of the
lane's write buffer keep their reset. During a reset the mutant buffer goes
on popping one word a cycle, because ``write_group`` is cleared. A buffer
that holds four words when the reset starts therefore still holds one after
a reset of four cycles, the shortest pulse that the ports allow. That word
is popped in the first cycle after the reset and moves the head one entry
ahead of the tail. From then on every second half of a spanning entry in
that lane is written one span late, and the drain sends its group without
it. The resets run reset the core only with pulses of 12 cycles or more,
which drain any buffer, so the mutant survived.

The resets run now ends with eight core resets of four cycles in frame 4 of
``tests/cases/resets``. Every word of that frame covers the bins of rows 0
to 7, and after two delta entries every entry is absolute, so that every
lane spans a word at every other entry and its buffer fills. Each reset
falls a fixed number of cycles after the first word of the frame is
accepted, 22 for the first and one more for each next one, and each is
followed by frame 5 (12 words of the same kind), whose lists, ``PRIMS``,
``DROPPED`` and ``HEAP_NEXT`` are checked as in every other frame. The
window was found with a sweep in the scratch copy, which printed the
buffer's count at the first reset edge. The reset 25 cycles after the first
word meets four words in the buffer of slice 2's lane 3, so the window
covers three cycles either side. The testbench itself reads only the ports.
The run now takes 19,577 cycles instead of 7,374, and its watchdog was
raised to 60,000 cycles.

The mutation was also applied by hand to a scratch copy of the RTL, with
the reset of ``buffer_count`` kept in every lane except lane 3 of slice 2,
and the resets run was simulated there with the simulator of
``tools/tools.mk`` (``SIM``), two-state with every register starting at
zero.

.. code-block:: sh

   cd $WORK/h20 && $(SIM) $(call SIM_THREADS,1) $(cell_models) rtl/models/*.v \
       rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv tb/axi_memory.sv tb/bin_writer_tb.sv \
       +test=resets +period_ns=1.176

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench
     - Result
   * - clean
     - new resets run
     - BENCH PASS, 19,577 cycles
   * - hand mutant 20
     - new resets run
     - BENCH FAIL, ``bin 158: halfword 16 (chunk 158, 16) is 8000, expected 45c2``
   * - hand mutant 20
     - resets run before the change
     - BENCH PASS
   * - check's netlist, mutant 20
     - new resets run
     - BENCH FAIL, the same first line

Bin 158 is bin (30, 4), in lane 3 of slice 2. The bench passes in the
sign-off command's Verilator build of both levels
(``signoff run signoff/bin_slice.toml --only bench -j 3 --out
/var/cache/blw/mut/so_bench_slice``, 15 of 15 items, and the same for
``bin_writer`` into ``so_bench_top``, 17 of 17 items). The resets run took
2.6 s there, and the bench's ``seconds`` entry of both designs was raised
from 17 to 20.

No new bench run was added. The sign-off command accepts at most twelve
runs, and both designs already list twelve (a design with a thirteenth
failed the ``design`` check: ``13 runs (at most 12)``). The new stimulus is
therefore a phase of the resets run.

Survivors that change no port
-----------------------------

The other survivors of both draws cannot change a port that the bench
checks, for the reasons below. Each was simulated from the check's netlist
on the new resets run and on streams aimed at it in the scratch copy, and
each passed there as it did in the check. These are readings of the RTL with
simulations in support, not proofs, and the equivalence check below decided
none of them.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no port changes
   * - slice 14
     - ``bin_lane.sv:205``, bit 36 of ``write_state`` (tail bit 4)
       inverted in the first-write compare of lane 1
     - The compare is used only in the cycle after a request to the same
       bin, on the state just written for that bin. That state has position
       0 only after a hand-off to a spare chunk, whose number is 1,024 or
       more, or after an end marker, which no append to the same bin follows
       within the frame. A tail of ``{4'd0, bin}`` at position 0, with or
       without bit 4 inverted, is never met there.
   * - slice 15
     - ``bin_lane.sv:150``, reset value of ``read_addr`` in lane 0 is 8
       instead of 0
     - ``read_addr``, and ``update_addr`` and ``write_addr`` behind it, reach
       the memories, the completions, the levels and the hold check only
       with their valid bits, which reset to 0. The first request after the
       reset loads its own address.
   * - slice 27
     - ``group_drain.sv:103``, pending choice of lane 1 at slot 1 and ring
       step 2 inverted
     - The term is the first candidate of the loop, so any valid slot with
       words left to read overrides it. It adds reads of slot 1 only while
       slot 1 is free and still has unread words, which is the case only in
       the first cycles after a core reset, within the 32 cycles of bin-state
       initialization. A completion that claims the slot later sets its
       issued and landed bits anew.
   * - slice 31
     - ``bin_lane.sv:220``, ``append & !use_delta`` stuck at 1 in the
       second-half write of lane 3
     - The extra halfword goes to the position after a delta entry or an end
       marker, in the same word. The bin's next entry, pad or end marker
       writes that halfword before the group can complete, and after an end
       marker the drain sends it as zero with its strobes off.
   * - slice 96
     - ``prim_queue.sv:108``, reset input of the clock gate of queue entry 8
       held inactive
     - Entry 8 then keeps its contents through a reset. It has no reset of
       its own, and the queue reads it only after a push has written it.
   * - slice 102
     - ``group_drain.sv:92``, ``group_write && slot_valid`` stuck at 1 for
       slot 0 of lane 3
     - For a valid slot the term only reads a finished word early. A free
       slot 0 has unread words only between a core reset and the first
       completion of lane 3, which always claims slot 0. In that time no
       group above number 0 is written, so the term can only read the free
       slot on a stale buffer entry, and the claim sets its bits anew. The
       same fault on slot 2 of any lane is caught by a burst on one bin
       after a reset, because a slot 2 not yet claimed outranks a valid
       slot 0 in the urgent choice.
   * - top 10
     - ``prim_input.sv:114``, clamp of ``x0`` above 31 gives 30
     - A box with ``x0 > 31`` is dropped, so its clamped box is never
       loaded.
   * - top 24
     - ``bin_lane.sv:407``, bit 0 of the level of bin 12 in slice 1, lane 0
       (bin (1, 12)) held at 0
     - The level feeds only the hold check, and a lower level only counts
       more possible completions and hand-offs. It can delay an issue until
       the requests to that bin in flight are written, and never changes
       what is written. No run and no stream around bin (1, 12) showed a
       change of even one cycle, and no port rule bounds such a delay.
   * - top 93
     - ``bin_lane.sv:351``, reset input of the clock gate of write-buffer
       entry 1 in slice 3, lane 1 held inactive
     - As slice 96: the entry keeps its contents through a reset and is read
       only after a push.
   * - top 104
     - ``bin_lane.sv:279``, ``write_span`` of slice 3, lane 0 without reset
     - ``write_span`` follows the update stage, which the reset clears at its
       first edge, so it is 0 from the second reset cycle on. Its one extra
       push falls in a cycle in which the buffer itself is held in reset.

Equivalence checks of the survivors
-----------------------------------

Each of the ten survivors was then given to the equivalence check. The
mutant was applied by hand to a copy of ``rtl/`` outside the repository, in
the one lane, slot or register that the check's mutated netlist gates, and
the copy was synthesized with the synthesis script as ``make slice-synth``
runs it, its stages kept as hints. The netlist of the mutated copy is the
candidate and the reference of the frozen RTL the golden side, so every
start of the mutant must act as a start of the frozen design. The job is
that of ``make slice-equiv``: the scan outputs are taken off both sides,
``scan_en`` is held at 0, the proof starts from ``rst_n`` held low for four
cycles, and unknowns of the reference are read strictly. The register-file
macros are boxes compared at their pins. ``make slice-equiv-copy`` runs
these steps for one copy.

.. code-block:: sh

   make slice-equiv-copy BUILD=$WORK/build THREADS=1 COPY_RTL=$WORK/s14/rtl \
       COPY_DIR=$WORK/s14 COPY_WALL=900

Top mutants 24, 93 and 104 lie inside one slice and change nothing outside
it, so they were checked at the slice level, with the mutation in the named
lane of ``bin_slice``. Such a proof leaves every input of the slice free, so
it would hold for each of the eight instances. The top's synchronizer only
delays ``rst_core_n``, so a four-cycle pulse there holds each slice's
``rst_n`` low for four cycles too. Top mutant 10 lies in ``prim_input``,
outside the slices, and was checked on the top. There the slices were read
as cells of their Liberty view and compared at their pins, both clocks were
listed with the control rule off, and both resets were named with four
cycles. The job lines and the verdicts are kept in
``tools/excerpts/mutant_equivalence.txt``.

.. list-table:: Changes in the copies
   :header-rows: 1

   * - Level, number
     - Line changed in the copy
   * - slice 14
     - ``bin_lane.sv:205``, the first-write compare reads ``write_state``
       with bit 36 inverted where ``LANE`` is 1
   * - slice 15
     - ``bin_lane.sv:152``, ``read_addr`` resets to 8 where ``LANE`` is 0
   * - slice 27
     - ``group_drain.sv:103``, the slot term inverted for lane 1, step 2,
       slot 1
   * - slice 31
     - ``bin_lane.sv:220``, ``append & !use_delta`` replaced by 1 where
       ``LANE`` is 3
   * - slice 96
     - ``prim_queue.sv:108``, reset input of the gate 0 for entry 8
   * - slice 102
     - ``group_drain.sv:92``, ``group_write[l] && slot_valid[l][s]``
       replaced by 1 for lane 3, slot 0
   * - top 10
     - ``prim_input.sv:127``, ``x0_clamped`` is 30 for ``x0`` above 31
       (the other three clamps unchanged)
   * - top 24
     - ``bin_lane.sv:452``, the hold check reads ``level`` with bit 36
       cleared where ``LANE`` is 0
   * - top 93
     - ``bin_lane.sv:351``, reset input of the gate 0 for buffer entry 1
       where ``LANE`` is 1
   * - top 104
     - ``bin_lane.sv:283``, ``write_span`` loads ``span_word |
       span_chunk`` during reset where ``LANE`` is 0

The first runs gave no proof and no difference at a port.

.. list-table:: First runs, one thread and 900 s each (slice 14: four threads, 1,800 s)
   :header-rows: 1

   * - Level, number
     - Result
     - Time
   * - slice 14
     - no answer, exit 2: no relation between the registers found, no run
       that reaches a difference, 19 compare points open
     - 1,708 s
   * - slice 15
     - difference, exit 1, at ``waddr_in[5]`` of lane 0's group buffer
     - 284 s
   * - slice 27
     - difference, exit 1, at ``ren_in`` of lane 1's group buffer
     - 379 s
   * - slice 31
     - difference, exit 1, at ``wmask_in[63]`` of lane 3's group buffer
     - 313 s
   * - slice 96
     - no answer, exit 2, as slice 14, 343 points open
     - 882 s
   * - slice 102
     - difference, exit 1, at ``ren_in`` of lane 3's group buffer
     - 410 s
   * - top 10
     - difference, exit 1, at ``bc_data[15]`` of slice 0
     - 92 s
   * - top 24
     - no answer, exit 2, as slice 14, 710 points open
     - 882 s
   * - top 93
     - difference, exit 1, at ``waddr_in[6]`` of lane 1's group buffer
     - 305 s
   * - top 104
     - difference, exit 1, at ``waddr_in[6]`` of lane 0's group buffer
     - 282 s

Every difference lies at a box pin. A box pin is compared in every cycle,
whether or not the macro or the slice uses it, so these differences do not
show that a port can change. They fall into three kinds:

- An address pin of a write port (slice 15, top 93, top 104). The macro
  models ignore the address while the write enable is low.
- An access that the mutant adds. Slice 27 and slice 102 read one more word
  (``ren_in``), and slice 31 writes one more halfword (``wmask_in``). The
  readings above predict these accesses and say why they never reach a
  port. A check that stops at the macro's pins cannot follow the word
  through the macro.
- Top 10 changes bit 15 of the broadcast word (bit 0 of ``x0``) during the
  reset, while every ``bc_valid`` is low. The box register and the link
  registers load during a reset.

The run of top 104 was repeated with a trace of the difference. In it
``rst_n`` falls for single cycles after the first reset, and the
difference follows such a pulse. The job holds only the first reset to four
cycles, but the interface allows no pulse shorter than four cycles (Clocks
and resets in the ports and registers page).

Two changes were therefore made to both sides of a second round of runs, in
the copies only:

- Masked macro pins. The wrappers ``bin_state_ram`` and ``group_ram`` drive
  the read address to 0 while the read enable is low, and the write address,
  data and mask to 0 while the write enable is low. The macro models do not
  read these pins then, so the change alters no port.
- Legal resets. ``bin_slice`` holds its internal reset low for three cycles
  after ``rst_n`` rises, from a two-bit counter, so every reset inside the
  slice lasts four cycles or more, and every pulse that the interface allows
  is still possible.

The golden side is then the reference of a copy of the frozen RTL with the
same changes (``COPY_GOLDEN=$WORK/maskr/rtl``, or ``$WORK/mask/rtl`` with
the masks alone).

.. list-table:: Second runs, one thread each
   :header-rows: 1

   * - Level, number
     - Copies
     - Result
     - Time
   * - slice 15
     - masked
     - no answer, exit 2: no relation between the registers found, 605
       compare points open, the first the read pins of lane 0's group buffer
     - 881 s of 900
   * - slice 15
     - masked, legal resets
     - no answer, exit 2, 16,030 points open
     - 1,169 s of 1,200
   * - slice 96
     - masked, legal resets
     - no answer, exit 2, 604 points open
     - 1,170 s of 1,200
   * - top 24
     - masked, legal resets
     - no answer, exit 2, 778 points open
     - 1,170 s of 1,200
   * - top 93
     - masked, legal resets
     - no answer, exit 2, 605 points open
     - 1,170 s of 1,200
   * - top 104
     - masked, legal resets
     - no answer, exit 2, 605 points open
     - 1,174 s of 1,200

The differences at the write addresses of slice 15, top 93 and top 104 are
gone in these runs, but no run ended in a proof. The open points include
pins of lanes that the mutant does not touch, such as lane 0's read pins
for top 93, so the search found no relation at all and not only none for the
mutated lane.

Three runs without a mutant show how far the jobs themselves reach:

.. list-table:: Runs without a mutant
   :header-rows: 1

   * - Golden side
     - Candidate
     - Result
     - Time
   * - frozen RTL
     - unchanged copy of ``rtl/``
     - equivalent, exit 0
     - 552 s with synthesis, one thread
   * - frozen RTL with masks and legal resets
     - the same copy
     - equivalent, exit 0
     - 595 s with synthesis, one thread
   * - frozen top RTL, slices as cells
     - unchanged copy of the top's RTL
     - equivalent, exit 0
     - 18 s

The slice's job therefore proves the unchanged slice within the budgets used
here, and the search gives up only where a mutant changes the registers'
behaviour. The top's job, which lists two clocks, reports its reset as
applied with no clock tick counted. That start is weaker than the slice's
four cycles, and the result of top 10 does not rest on it, because its
difference lies at a slice's pin.

The no-answer verdicts propose that the registers without a reset be chosen
after the reset, a weaker start than the project's. Slice 15, slice 96 and
top 104 were run once more that way, on the masked copies with legal
resets. None ended in a proof (exit 2 after 1,165 to 1,169 s of 1,200, with
no relation found), so that start is not what the search lacks, and it was
not used further.

Result
~~~~~~

No survivor was proved equivalent and none was killed. All ten stay
undecided at the ports, and the readings in the table above stand as
readings. No difference at a port was found by any run, and every
difference found lay at a box pin, as above. A proof at the ports would
need the macros' contents in the check instead of boxes, and for top 10 the
slices' logic as well. Neither was tried. No stimulus was added, so the
bench, the design files and the check figures below are unchanged.

Check figures
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Caught, all
     - Caught, control
     - Survivors
   * - slice
     - last whole sign-off
     - 86.7% (26 of 30)
     - 90.0% (18 of 20)
     - 14, 15, 27, 31, 96, 102
   * - slice
     - this change
     - 86.7% (26 of 30)
     - 90.0% (18 of 20)
     - 14, 15, 27, 31, 96, 102
   * - top
     - last whole sign-off
     - 90.0% (27 of 30)
     - 90.0% (18 of 20)
     - 10, 20, 24, 93, 104
   * - top
     - this change
     - 93.3% (28 of 30)
     - 90.0% (18 of 20)
     - 10, 24, 93, 104

The runs of this change were ``signoff run signoff/bin_slice.toml --only
mutants -j 3 --out /var/cache/blw/mut/so_mut_slice`` (479 s) and the same for
``signoff/bin_writer.toml`` into ``/var/cache/blw/mut/so_mut_top`` (1,012 s).
The figures before them are those of the last whole sign-off runs of both
levels (``runs/bin_slice_signoff.rst``, ``runs/bin_writer_signoff.rst``).
Both draws kept their numbers. Mutant 20 is now caught by the resets run,
with the first line shown above.

.. code-block:: text

   20,all,caught,test=resets,"rtl/slice/bin_lane.sv:369: u_slice0.u_bist.rst_n stuck at 1 as the
   condition of 'if (!rst_n) begin', in the logic of u_slice2.u_lane3.buffer_count"

The check itself proved seven mutants of the draws to change no output and
replaced them, in the runs before and after alike: slice 0, 7, 24 and 100
(``head_end``, the BIST counter, ``pending`` and the pending ring term of
``group_drain``) and top 22, 91 and 92 (the pad term of the second-half
write, ``flush_bin`` and ``init_seen`` of the walker).

Open points
-----------

The reset window of the resets run rests on the present timing of the
slices. A change that moves the cycle at which lane 3 of slice 2 holds four
words by more than three cycles would let mutant 20 pass again without any
run failing. Mutant 24 changes timing only, and the bench has no rule to
judge it by. The equivalence check decided none of the ten survivors
(Equivalence checks of the survivors), so their reasons remain readings of
the RTL.

Only the ``design``, ``lock``, ``bench`` and ``mutants`` checks were run
with the changed resets run. Coverage and the gate-level runs of ``gatesim``
on both netlists, which repeat every bench run from random and all-ones
starts, were not run with it.

Revision 2.0
------------

The slice's draw in the clean run of revision 2.0 (``make signoff`` at
commit 3651aa7, *Sign-off of revision 2.0*) caught 26 of 30 mutants and 18 of
20 in control logic, with three and two more proved equivalent by the check.
The draw is made anew on the changed RTL, so its numbers differ from those
above.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Reading
   * - 15
     - ``bin_lane.sv:205``, bit 36 of ``write_state`` inverted in the
       first-write compare of lane 1
     - slice 14 above, unchanged
   * - 16
     - ``bin_lane.sv:150``, reset value of ``read_addr`` in lane 0
     - slice 15 above, unchanged
   * - 30
     - ``bin_lane.sv:220``, ``append & !use_delta`` stuck at 1 in lane 3
     - slice 31 above, unchanged
   * - 32
     - ``bin_lane.sv:445``, in lane 1's hold check, the ``seen`` term of
       the request in the issue stage held at 0
     - not caught: the hold counts that request's bin twice, so it can only
       hold more often and lose rate, never admit a completion without a
       slot (below)
   * - 99
     - ``group_drain.sv:191``, reset input of the clock gate of word 1 of
       slot 3 in lane 3 held inactive
     - as slice 96 above: the word has no reset of its own and is read only
       after its read data has landed
   * - 110
     - ``group_drain.sv:104``, the ring term of the pending choice stuck at
       1 for one step and slot
     - the term changes only which slot's unread word is read next; every
       word is still read, and the urgent rule reads a word that a later
       write is about to reach in that cycle (see below)

The hold check counts, for each request of the set, whether its bin can
complete among the set, and ``seen`` keeps a bin from being counted again
for a later request of the same bin. Mutant 32 forces ``seen`` of lane 1's
issue stage to 0: the mutation cell in the check's mutated netlist ANDs the
OR of the three same-bin compares of the issue stage against the write,
update and read stages with the mutant's select. A bin with requests in an
earlier stage and in issue is then counted twice, so the lane holds when
the completing bins equal its free slots as well as when they outnumber
them. The mutant can only add holds, and no group or list changes. A copy
of the RTL with that one change ran all seven cases of both benches, and
the check's mutated netlist with mutant 32 selected ran ``step4_rows2``,
``step4_rows3`` and ``repeated`` of both; the two gave the same figures in
those six runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Committed RTL
     - Mutant 32
   * - ``step4_rows2``, rate bench
     - 999
     - 998
   * - ``step4_rows3``, stall bench
     - 862
     - 861
   * - ``repeated``, stall bench
     - 880
     - 877

The other six rate cases and five stall cases of the copy gave the committed RTL's figures. Every
rate case stays at 990 or more, so the rate bench, which judges only the
lists, and ``make check-slice-rate``, which judges the 990, both pass.
Catching it at the ports needs a cycle-exact rate for a case in which one
lane's free slots often equal its completing bins, which the plan does not
give, so mutant 32 stays a listed miss.

The extra benches caught no mutant beyond the design's own bench in this
draw: the check gives 86.7% and 90.0% for the own bench alone too.

The top's draw in the same run caught 26 of 30 and 18 of 20, with one and
two more proved equivalent. Survivors 9 (the clamp of ``x0``), 25 (a level
bit of slice 1, lane 0), 93 (the reset input of a write-buffer clock gate)
and 105 (``write_span`` without reset) are the kinds of top 10, 24, 93 and
104 above, with the same readings. Survivors 19 and 20 change the ring terms
of the pending choice in one slice (``group_drain.sv:79`` and ``:104``), as
slice survivor 110 does. These three change only which slot's unread word
the read port takes next. Every such word is still read, one a cycle, and a
word that a later group's write is about to reach is read by the separate
urgent rule in that cycle, so the order can delay a group's first flit but
never change its words. They were simulated only in the check's own runs.


Revision 2.1
------------

The clean run of revision 2.1 (commit 1af5790, *Revision 2.1: two port
defects and the control clock's alignment*) drew the same mutants at both
levels and left the same survivors: slice 15, 16, 30, 32, 99 and 110, and
top 9, 19, 20, 25, 93 and 105, with 26 of 30 and 18 of 20 caught at each
level. One mutant of the top's draw lies on a line that commit 3c8e004
changed (mutant 2, ``ctl_regs.sv:107``, ``~have_data`` inverted in
``ctl_wready``), and it was caught; none changes the gating of the valids
or the clearing of the heap event's edge register, which
``tb/port_rules_tb.sv`` tests.
