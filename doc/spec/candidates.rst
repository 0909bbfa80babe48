Candidate units
===============

Each camera has one ``candidate_unit`` in the core domain. It takes the candidates that the
engines report for its camera, keeps the 2048 best of every frame in the total order of
"Candidates and boxes", and at the frame's close rescales them to image coordinates, suppresses
overlaps greedily and writes the list of up to 64 boxes to the mailbox and the overlay. The list
must equal, bit for bit, that of the reference model's ``select_boxes``, which the testbench
checks.

========================  =================================================================
Module                    Contents
========================  =================================================================
``candidate_unit``        camera filter, close sequence, list publish
``candidate_keep``        two candidate stores, their staging buffers, insertion and merge
``candidate_suppress``    rescale, suppression against the kept boxes, list writes
========================  =================================================================

The geometry comes from ``geometry.vh``. You build the product unit with ``-Irtl/geometry/full``
and the 320x256 test unit with ``-Irtl/geometry/ci``. The parameter ``CAMERA`` (0 or 1) selects
the camera the instance serves.

Ports
-----

=========================  =====  ===  =========================================================
Port                       Width  Dir  Meaning
=========================  =====  ===  =========================================================
``clk``, ``rst``           1      in   core clock and its synchronous reset
``cand_valid``             1      in   candidate present
``cand_ready``             1      out  candidate taken, only when ``cand_camera`` is ``CAMERA``
``cand_camera``            1      in   camera of the candidate
``cand_frame``             2      in   two low bits of the frame number
``cand_scale``             4      in   k, 0 to 9
``cand_row``               8      in   window row in cells
``cand_col``               9      in   window column in cells
``cand_score``             24     in   clamped score, signed
``close_valid``            1      in   close present
``close_ready``            1      out  close taken, only when ``close_camera`` is ``CAMERA``
``close_camera``           1      in   camera of the frame
``close_frame``            16     in   frame number
``close_status``           3      in   0 good, 1 partial, 2 bad, 3 lost, 4 dropped
``list_wr_valid``          1      out  box write
``list_wr_index``          6      out  position of the box in the list
``list_wr_box``            96     out  box in the list port format
``list_publish``           1      out  list complete, one cycle
``list_pub_frame``         16     out  frame number of the list
``list_pub_status``        3      out  the close status
``list_pub_overflow``      1      out  more than 2048 candidates arrived
``list_pub_box_limit``     1      out  the 64th box was kept and a held candidate followed it
``list_pub_candidates``    12     out  candidates held, 0 to 2048
``list_pub_boxes``         7      out  boxes in the list, 0 to 64
=========================  =====  ===  =========================================================

The list ports carry the names and widths that the host and overlay units expect, so you connect
them one to one to ``list0_*`` or ``list1_*`` of ``host`` and to the overlay of the same camera. A
unit serves one camera, so the list ports have no camera field.

Because ``cand_ready`` and ``close_ready`` depend on the camera field, both units can sit on the
engines' single candidate stream and on one close stream. You broadcast valid and the data to both
and OR their ready outputs.

A candidate that is taken waits in one input register in front of the stores. ``cand_ready`` is
high while that register is empty, so it comes from a flip-flop and the camera field and does not
depend on the frame number or on the state of the stores. The register takes a candidate at most
every other cycle, which is far above the engines' rate below.

``close_status`` is three bits wide, one more than in the unit interfaces, so that the frame
control can close a frame the writer dropped. Statuses 2 to 7 publish an empty list with the status
passed through, so a dropped frame reaches the host's dropped counter through the normal list path.

Normal operation
----------------

Order key
~~~~~~~~~

Every candidate is stored as a 45-bit key that orders by plain unsigned comparison, smaller first.
Bit 44 is the score's sign bit and bits 43 to 21 are its other bits inverted, so a higher score
gives a smaller key. Bits 20 to 17 hold k, 16 to 9 the row and 8 to 0 the column. Two candidates
with equal keys are the same window and can take either order.

Keeping the best 2048
~~~~~~~~~~~~~~~~~~~~~

The unit has two stores of 2048 keys, and a frame uses the store of its frame number's parity.
Frame F can therefore collect while frame F - 1 is still being suppressed, and candidates of F and
F + 1 may arrive interleaved.

A store is kept sorted, best first. A new candidate is first inserted into a staging buffer of 16
keys for its store, also kept sorted. The insertion compares from the worst entry up and moves one
entry a cycle, so it takes at most 17 cycles. When a staging buffer is full, or when its frame
closes, the merge engine merges it into the store from the back. Each cycle it writes the worse of
the store's and the buffer's current entries one place further back in the same memory, which is
safe because the write position never falls below the next store entry to be read. Once the buffer
is empty, the rest of the store is already in place. When the store and the buffer together hold
more than 2048 keys, the first outputs of the merge, which are the worst, are dropped. The store
therefore holds the 2048 best of everything that arrived, whatever the order of arrival, and a
candidate that was dropped can never return.

The unit counts the candidates of each frame up to 2048 and sets the overflow flag when another
one arrives. The list reports the number held, which is the store's size after the last merge.

One merge engine serves both stores. A merge of a store with n entries and a buffer with m entries
keeps the engine busy for n + m + 5 cycles, at most 2069. A flush at a close goes before a full
buffer.

Closing a frame
~~~~~~~~~~~~~~~

When a close is taken, the unit waits for an insertion in progress, flushes the staging buffer of
the frame's store and then starts the suppression on that store. Candidates for the store wait
from the close until the list is published. When the list is published the store is freed for the
frame two later.

A good or partial close with candidates builds a list. A good or partial close of a frame that had
no candidates, and every close with status 2 or more, publishes an empty list at once, with zero
boxes, zero candidates and no flags. A bad, lost or dropped close also discards the candidates the
store holds for that frame.

The unit takes one close at a time. ``close_ready`` is low from a close until its list is published.
It is also low while the input register holds a candidate whose two frame bits equal the two low
bits of ``close_frame``, so the store has every candidate of the frame before its flush. Two bits
tell the closed frame from every other frame that can have candidates in flight (one before it,
and one or two after it in the early case below), so the candidates carry no more than that. A
store keeps the same two bits of its frame, and the flush compares them with the close. The
engines send a candidate's done report once the input register has taken it, so that wait takes
the place of the wait on ``cand_ready`` that the stream had before, and the close bound below
counts from the close taken.

Rescale and suppression
~~~~~~~~~~~~~~~~~~~~~~~

The suppression reads the store best first. For each candidate it computes the box with the
formulas of the specification, ``x = (col * q + 512) >> 10`` and ``y = (row * q + 512) >> 10``
with ``q = scale_box_q(k)``, the end of each side cut at ``IMAGE_WIDTH`` and ``IMAGE_HEIGHT``, and
the area. It then compares the box with the boxes kept so far, four a cycle, and drops it when any
of them gives ``3 * I > area_a + area_b``. A box that survives is written to the list at the next
index and added to the kept boxes. The unit stops after the last held candidate or after the 64th
box, and sets the box-limit flag when a held candidate follows the 64th box.

The four comparisons of a cycle use the four multipliers for the intersection areas. The height
of each overlap enters its multiplier tripled, so the product is already ``3 * I``. The same
multipliers compute the products for x and y and the area in cycles where no intersection is
multiplied. A candidate examined while K boxes are kept takes ``ceil(K / 4) + 4`` cycles, so a
candidate against 63 kept boxes takes 20 cycles. Its comparison pipeline has four stages (read the
kept boxes and bound the overlap, width and height, product, test), and the next candidate's first
read waits for the decision on the current one.

Each box write is one cycle of ``list_wr_valid``. ``list_publish`` follows the last write by at
least one cycle, and the fields of the publish are valid in its cycle. The mailbox and the overlay
take every write, so the list port has no ready.

Sizes and bounds
----------------

Memories
~~~~~~~~

A store holds 2048 keys of 45 bits, 92,160 bits, which is exactly five DP16KD blocks in the 2048x9
shape. The two stores take ten blocks. The plan gave the unit one block, which holds 409 keys,
against the 2021 candidates a frame that the budget of 32 trees a window allows (the review's row
D2). Both stores are needed so that a frame can collect while the previous one is suppressed, and
the store of one frame cannot be shared with its successor because the merge keeps it sorted in
place.

The memories are inferred with ``no_rw_check``, because a read never meets a write to the same
entry, and synthesis maps them to ten DP16KD with no collision logic.

The staging buffers (2 x 16 keys of 45 bits) and the kept boxes are LUT RAM, 24 and 64
``TRELLIS_DPR16X4`` cells. A kept box takes 64 bits, with x, y and the ends of both sides in 11
bits each and the area in 20. The kept boxes sit in four banks of 16 so that one read address gives
the four boxes of a cycle.

Candidate rate
~~~~~~~~~~~~~~

A candidate has passed all 2048 trees, which is 4096 feature fetches. Eight engines issue at most
eight fetches a cycle, so the engines can produce at most one candidate every 512 cycles on average
for both cameras together. Up to 96 windows can be in the engines at once, which bounds a burst.

The unit takes a candidate every 18 cycles while its staging buffer has room (17 cycles of
insertion and one cycle before the ready flag returns). Sixteen candidates and one merge of a full
store take at most 16 x 18 + 2069 = 2357 cycles, so a store takes at least one candidate every 148
cycles when every candidate overflows it, 3.5 times the engines' ceiling.

Stall bound
~~~~~~~~~~~

As long as the frame order below is kept, ``cand_ready`` stays low for at most 4,160 cycles
(46.2 us) while a candidate waits. The worst case is an insertion that fills the staging buffer of
the candidate's store (17 cycles), a merge of the other store that the engine started just before
(2069 cycles), the merge of the full buffer (2070 cycles with its start) and one cycle for the
ready flag, 4,157 cycles. The testbench fails if any candidate waits longer.

Close bound
~~~~~~~~~~~

A list is published at most 45,200 core cycles (502 us at 90 MHz) after its close is taken. The
frame control subtracts this from the frame period when it sets the close timer. The sum is:

* 19 cycles to take the close and wait for an insertion in progress,
* 4,139 cycles for a merge of the other store and the flush merge of this one,
* 2 cycles to start the suppression,
* 2048 x (16 + 4) + 7 = 40,967 cycles of suppression, with every held candidate examined against
  63 kept boxes and the publish that follows,

which is 45,127 cycles. The worst case of the suppression needs 63 boxes that survive and 1985
candidates that each overlap one of them. The testbench builds exactly this frame and fails if any
close takes longer than the bound.

Special cases
-------------

Frame order
~~~~~~~~~~~

The unit relies on the order that the frame control keeps:

* every candidate of a frame arrives before its close,
* a candidate of frame F + 2 arrives only after the close of frame F,
* closes of one camera come in frame order.

A candidate of F + 2 that arrives before F is published waits until F is published, and the
engines' stream waits with it. The testbench runs this case and it is not held to the stall bound.
A candidate of a frame that arrives after its close starts a new collection for that frame number,
which no later close would end, so the frame control must never send one.

Invalid candidates
~~~~~~~~~~~~~~~~~~

The box of a candidate whose row or column lies outside the windows of its scale, or whose scale is
10 or more, is not defined by the specification. The unit gives some box for it and goes on, but
no test offers such a candidate.

Resets
~~~~~~

A core reset empties both stores and the staging buffers, stops a merge or a suppression, and
drops the list being built without a publish. Only the control registers are reset. Keys, boxes
and the box and index fields of the list port keep stale values until they are next loaded, and
nothing reads them before that. The mailbox and the overlay's list side are in the same domain
and are reset with it. No candidate or close is taken while ``rst`` is high, and both
ports take transfers from the first cycle after it.

Verification
------------

``make candidates-test`` lints the unit with ``verilator -Wall`` for both geometries and runs
``tb/candidates/tb_candidates.cpp``, a Verilator testbench, at 320x256 and at 1280x720. It
compares every published list (frame, status, both flags, candidates held, box count and each box
word) with ``select_boxes`` of the reference model on the candidates offered for that frame, and
checks that the boxes are written at indices 0 to n - 1. Candidates arrive with random gaps. The
cases are:

* empty frames, small random sets, partial closes,
* 300 candidates with four distinct scores, offered in one order and then reversed,
* scores at both clamp limits,
* windows in the four corners of every scale, which reach the cut at the right and bottom edges,
* a grid of scale-0 windows that do not suppress each other (714 at 1280x720, 33 at 320x256) with
  the best scores, among 400 others, which reaches the box limit at 1280x720,
* 3200 candidates in rising order, falling order and random order, and frames of exactly 2048 and
  2049 candidates,
* the close worst case above,
* 14 back-to-back frames whose candidates overlap the previous frame's and arrive before its close,
  with bad, lost and dropped closes among them and the frame number wrapping from 65535 to 0,
* candidates of F + 2 offered before F is published,
* transfers of the other camera, which must never be taken,
* resets while candidates arrive, during a flush merge, during the suppression and while idle, each
  followed by a candidate and a close in the first cycle after the reset.

The testbench also records the longest wait of any candidate and the longest time from a close to
its list, and fails when either exceeds the bounds above. No candidate of the case with early
candidates of F + 2 is held to the stall bound, because such a candidate in the input register
stalls the whole stream until F is published.

A watchdog stops the run as soon as one handshake has waited twice its longest legal wait. A hang
then fails within about a second with the stalled handshake named, and a wait that only overruns a
bound still ends with its measured figure. The limits follow from the stall bound S and the close
bound C above, or from the values given with ``--stall-bound`` and ``--close-bound``.

=============================  =================================================  ===========
Handshake                      Longest legal wait                                 Watchdog
                                                                                  (cycles)
=============================  =================================================  ===========
candidate on offer             S                                                  8,320
early candidate of F + 2       2C + S, until the close of F is taken and its      189,120
                               list is published
close on offer                 C + S, for the list before it and a candidate of   98,720
                               its frame in the input register
list after its close           C                                                  90,400
=============================  =================================================  ===========

The message has the form ``FAIL watchdog: list_publish missing 90401 cycles after the close of
frame 1 was taken``, and the next line gives the state of the other handshakes.

.. list-table::
   :header-rows: 1

   * - Figure (``make candidates-test``, seed 1)
     - 320x256
     - 1280x720
   * - lists published and equal to the model
     - 65 of 65
     - 65 of 65
   * - longest ``cand_ready`` wait
     - 2,088 cycles
     - 2,088 cycles
   * - longest close to publish
     - 37,731 cycles
     - 42,397 cycles
   * - longest wait of an early candidate of F + 2
     - 28,923 cycles
     - 5,096 cycles
   * - longest wait of a close on offer
     - 29,732 cycles
     - 2,556 cycles

The small geometry has room for only 33 non-overlapping boxes of scale 0 in the worst-case frame,
so its longest close is shorter. Seeds 2 to 6 (``--seed=N``) were also run on both geometries and
passed. While the testbench held the candidates of F and F + 1 in the early case to the stall
bound, seeds 4 and 5 failed at 320x256 on a candidate of F + 1 that waited 30,193 and 28,240
cycles behind one of F + 2, on the unit before and after the changes under Resources and timing
alike. The earlier longest waits of 3,351 and 3,389 cycles came from the same case. With the
watchdog, seeds 2 to 6 passed again on both geometries. Their longest waits were 57,320 cycles for
an early candidate (320x256, seed 3) and 29,026 cycles for a close on offer, each under half its
watchdog limit.

``make candidates-mutants`` builds seven broken copies of the unit under ``build/`` and runs the
1280x720 testbench on each. It fails unless the testbench fails on every copy. The copies ignore
the fourth comparison lane, keep 2047 candidates, round x down, stop at 63 boxes, never set the
overflow flag, take a candidate in reset, and let the merge read past the first store entry. All
seven were caught. The copy that takes a candidate in reset used to remove the reset from the
ready of the stores, behind the input register. The testbench passed that copy, also on the unit
before the changes under Resources and timing, because the same reset clears the input register
and a candidate taken by the stores in reset changes no state. The copy now removes the reset from
``cand_ready``. Run with ``--close-bound=40000``, the 1280x720 testbench failed on the close
bound, and run with ``--close-bound=40000 --stall-bound=2000`` it also failed on the stall bound,
as it should. Run with ``--stall-bound=1000`` it stopped on the candidate watchdog at 2,001
cycles, and with ``--close-bound=20000`` on the list watchdog at 40,001 cycles.

Row 8 of the planted-fault table (``tests/mutants.tsv``) inverts the test that counts down the
phase of the suppression, so the first list with candidates is never published and the testbench
used to run without end. It now stops on the list watchdog 90,401 cycles after that close, and
``python3 tools/mutants.py run --only 8`` took 37 s including the builds. The planted-fault run
counts a fault as caught only when its check fails with a reported ``FAIL``. A check that reaches
its time-out, or stops on a build error, fails the row.

Resources and timing
--------------------

``make candidates-timing`` synthesizes ``candidate_unit`` at the product geometry with
``synth_ecp5 -nowidelut`` and places and routes it out of context at 120 MHz with the static
placer. The target also writes the cells of each module to ``stat_modules.txt``. LUTs are the
``TRELLIS_COMB`` cells of the nextpnr report, which include the LUT RAM. The first column is the
unit with the 16-bit frame number, the second the unit as it stands.

.. list-table::
   :header-rows: 1

   * - Figure (``make candidates-timing``)
     - Before
     - After
   * - LUTs
     - 3,327
     - 3,133
   * - FFs
     - 1,676
     - 1,640
   * - DP16KD, MULT18X18D
     - 10, 4
     - 10, 4
   * - ``candidate_keep`` LUT4, CCU2C, LUT RAM cells
     - 890, 131, 24
     - 806, 131, 24
   * - ``candidate_suppress`` LUT4, CCU2C, LUT RAM cells
     - 564, 357, 64
     - 518, 329, 64
   * - ``candidate_unit`` LUT4
     - 73
     - 72
   * - Core clock alone
     - 122.7 MHz
     - 139.4 MHz

The LUTs went down by these changes, none of which costs a cycle of the bounds above (the
testbench figures did not move):

* Candidates and stores carry two frame bits instead of 16, which takes three 16-bit comparisons
  and their registers out of the accept and flush logic.
* Only control registers are reset. The data of the suppression pipeline (about 930 bits) and the
  keys of the insertion and the merge (about 280) lost their reset, which also took the reset out
  of their load enables.
* The overlap height enters its multiplier tripled, so four 13-bit additions replace the four
  24-bit additions that formed ``3 * I`` after the product.

The unit stays well over the plan's 1,200 LUTs and one block per unit. The blocks follow from the
store size above. What is left serves the function. Most of the LUTs go to the four comparison
lanes (four 11-bit comparisons with their selects, two subtractions, a tripling, an addition and a
22-bit comparison each), to the kept-box and staging LUT RAM, and to the 45-bit key paths of the
insertion and the merge (six 45-bit selects and three 45-bit comparisons). Two lanes would halve
the lane logic, but by the sum above they would raise the close bound to about 77,900 cycles
(0.87 ms).

The first routed runs reached 81 to 119 MHz, and none of the fixes below costs a cycle of the
bounds above. The first run also carried read-during-write logic on both stores, which
``no_rw_check`` removed. The merge choice fed the store address, so it is now made one step ahead
from both possible successors. The overlap bound followed the kept-box read, so the box is now
complete a cycle earlier and the bound is taken at the read. The accept logic counted the
candidate in the cycle it was taken, and now only registers it. Synthesis had moved the factor
table of ``scale_box_q`` behind the store output by merging its address register, and the gated
address keeps it between registers. In the routed full image the engines' output register reached
its own load enable through the frame comparison of the store, so the input register described
under Ports now stands between them.

The routed full image then had the suppression's end test at 12.18 ns. It compared the box index
with the candidate count less one and the kept count with 63 before it ended the list. Both tests
are now registered as the box enters the pipeline, so the end takes a few gates after the keep
decision. Out of context the longest path (8.15 ns) ran from the held frame number through the
store's accept logic into the staging address, and two more followed once it was shortened: the
first read address of a merge, which subtracted one from the store count behind a select, and the
insertion scan, whose 45-bit comparison chose whether the read address stepped. The first address
is now kept as a register beside the count, and the scan steps its index and read address in
every cycle, because both are loaded again before they are next used. The longest path is now the
size of a merge, from the staging count through the sum and the 2048 limit into the merge's write
address (7.18 ns). The full image has not been routed again with these changes, and the unit was
placed and routed with the default seed only.
