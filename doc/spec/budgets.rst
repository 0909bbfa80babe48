Sizes, rates and margins
------------------------

The figures below are derived from the geometry and the arithmetic above. Where a figure was
measured, the run that produced it is named.

Fetch rate
~~~~~~~~~~

A frame has 129,390 windows. At the customer's budget of 32 trees a window, with two fetches a
tree, both cameras at 30 frames a second need 129,390 x 32 x 2 x 30 x 2 = 497 million fetches a
second. Eight engines at 90 MHz issue at most 720 million. The design target is 650 million
sustained, which leaves the engines below 77% busy at the budget.

==========================================  ================  ====================================
Figure                                      Value             Source
==========================================  ================  ====================================
Fetches needed at the budget                497 M/s           arithmetic above
Fetches needed, trained budget table        378 M/s           24.36 trees a window, ``make rates``
Engine peak                                 720 M/s           8 engines, one fetch a cycle
Sustained, budget workload                  666.6 M/s         cycle model, ``runs/cyclemodel/``
Sustained, 1,950 deep windows a camera      27.2 ms a pair    cycle model, deep case
==========================================  ================  ====================================

SDRAM traffic
~~~~~~~~~~~~~

The writer stores every cell once: 189,934 cells of 10 bytes, 30 times a second, is 57.0 MB/s a
camera. The band reader reads each cell 2.33 times on average (``doc/spec/bands.rst``): the 31
rows shared by successive bands, the row above and below for smoothing, and the whole words at the
ends of each row of a 16-column chunk, whose boundary cells the reader keeps for the next chunk.
That is 132.8 MB/s a camera. Both cameras need 380 MB/s. The pair moves 1,000 MB/s at 125 MHz,
and the SDRAM testbench measured 88.6% data-bus efficiency on the pyramid pattern (``make
sdram-test``), so the load is about 43% of what the pair delivers, against the 70% the plan
assumed.

Block RAM and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit's block RAM count follows from its storage arithmetic in its own section. The whole
image at 1280x720 synthesizes to 165 DP16KD of 208 and 60 MULT18X18D of 156 (``make synth
GEOMETRY=full``).

===================================  ======  ======  ==========================================
Unit                                 Copies  DP16KD  Storage
===================================  ======  ======  ==========================================
Channel unit                         2       56      line buffers packed to bit capacity
Resampler group                      2       16      three source rows per octave
Pyramid writer                       1       4       50 staging words for each of 20 streams
Band reader                          1       3       512-word receive buffer, boundary store
Window cache and tree tables         1       48      16 cache banks, two 2048x144 table copies
Candidate unit                       2       20      two stores of 2048 x 45 bits each
SDRAM pair                           1       4       command, write and read FIFOs
Capture                              2       6       one line of pixels across the crossing
Overlay                              2       4       box lists
Host port and mailbox                1       4       five list slots a camera
Total                                        165
===================================  ======  ======  ==========================================

The customer's estimate was 144 blocks. The largest differences are the channel units (the
estimate did not carry the octave-1 and octave-2 line buffers, finding R11), the candidate stores
sized for 2048 candidates (finding D2) and the capture FIFOs. The count is neither padded nor cut
to match the estimate.

Resources by unit
~~~~~~~~~~~~~~~~~

The table below sets each row of the customer's unit estimate against the logic that the design
spends on it. ``make unit-resources`` synthesizes ``pdet_top`` at 1280x720 with every unit kept as
its own module (``synth_ecp5 -nowidelut -noflatten``), and ``flow/unit_resources.py`` adds up the
cells of the instances that make each row and writes the table. Run it again after any RTL change.
The script fails if an instance is missing, if a cell type is not counted, or if the rows do not
cover every cell of the design exactly once.

LUTs count a LUT4 as one, a carry cell (CCU2C) as two and a 16x4 LUT RAM (TRELLIS_DPR16X4) as six,
which is what nextpnr packs them into (four storage LUTs and the two LUTs of the write-port slice).
FFs are TRELLIS_FF cells and LUT RAM counts TRELLIS_DPR16X4 cells. The estimates are the customer's
totals over all copies.

.. include:: unit_resources.rst

Two effects separate the total from the routed image. Synthesis with the hierarchy kept cannot
merge logic across unit boundaries, so it gives slightly more LUTs than the flat netlist (69,525
against 68,318 by the same count, within 2%, for the RTL of the second round of timing fixes in
``runs/pnr/``, which differed between the two runs only in its reset registers). nextpnr then adds a feed cell at each end of most carry chains, which no unit owns
(5,292 in that netlist), so its routed image held 73,612 ``TRELLIS_COMB`` (88% of 83,640).

===========================================  ==============================================================
Customer row                                 Instances of ``pdet_top``
===========================================  ==============================================================
Capture, color and three-octave channels     ``cam[k].capture`` without its clock monitor,
                                             ``cam[k].channels``, the camera pads and their reset registers
Intermediate-scale resampler                 ``cam[k].resample``
Pyramid writer and window caches             ``writer``, ``frames.reader`` (band reader), ``engines.cache``
Tree engine with cascade exit                ``engines`` without the cache and the tables (eight
                                             ``tree_engine``, ``engine_help``, admission and output stage)
Tree tables and sequencer                    ``engines.tables``, ``frames`` without the band reader
                                             (frame control, ``sched_pick``, ``sched_ring``)
Candidate rescale, sort, suppression         ``cam[k].candidates``
SDRAM pair controller and arbiter            ``memory``, ``sdram`` (pad registers)
Box overlay                                  ``cam[k].overlay`` and the video reset registers
Host registers, mailbox, clock monitors      ``host``, ``clocks`` (PLLs and reset synchronizers),
                                             ``cam[k].capture.monitor``
===========================================  ==============================================================

The difference in each row has its own cause. The sub-unit figures in the list come from the
table of commit 1e04866, before the band reader's boundary store, the engines' registered
oldest-window copies and the five-slot mailbox.

* **Capture and channels**, 2,670 LUTs, 26 blocks and 6 multipliers over. The estimate did not
  carry the octave-1 and octave-2 pipeline (``octave12``, 2,190 LUTs and 11 blocks a camera,
  finding R11). The color stage (``channel_color``) takes 13 of each camera's 21 multipliers and
  each octave pipeline 4. The capture FIFOs add 3 blocks a camera.
* **Resampler**, 876 LUTs, 2 blocks and 26 multipliers under. The design has one group a camera
  for all seven scales instead of six copies, so the interpolator and the three-row source ring
  (8 blocks, the least that holds 1,680 cells) are shared.
* **Writer and window caches**, 7,366 LUTs and 7 blocks over. The window cache (5,396 LUTs) is
  mostly its crossbar from eight engines to 16 banks and back, which the estimate did not carry,
  and the band reader (2,470 LUTs and 2 blocks, now with a third block for its boundary store) is
  counted in this row.
* **Tree engines**, 5,822 LUTs over and 40 blocks under. Each engine keeps the state of its twelve
  slots and windows in 108 LUT RAMs (648 LUTs an engine), and the help unit, admission and output
  stage add 4,190 LUTs to the 20,608 of the eight engines. The estimate's 40 blocks sit in the tree
  tables instead.
* **Tables and sequencer**, 3,913 LUTs and 14 blocks over. The scheduler's ring-column counters,
  band tables and frame control take 4,191 LUTs. The table is held twice (32 blocks), because every
  engine reads a 144-bit record for every two feature fetches. The slot cut, the window latency
  sample and the late and urgent frames of ``doc/spec/sched.rst`` raised the row from 4,716 to
  5,480 LUTs (commits 7dbab51 and 6b0f8b5): the four 24-bit timer comparisons against each of the
  two limits, the latency counter and the one-hot count updates of a handed-back band. The
  engine-time balance, 32 bits with its two 32-bit comparisons against the claim limit, replaced
  the 14-bit window balance and the flush credit and took the row to 5,513 (commit 58d977c).
* **Candidate units**, 3,284 LUTs and 18 blocks over. Each unit stores 2048 keys of 45 bits twice
  (ten blocks, finding D2), and its four comparison lanes, the 45-bit key paths and 88 LUT RAMs
  for the staging buffers and kept boxes take most of the LUTs.
* **SDRAM pair**, 376 LUTs and 4 blocks under. The command and capture queues fit in LUT RAM, so
  only the write and read FIFOs use blocks.
* **Overlays**, 146 LUTs under and on the block estimate.
* **Host**, 1,072 LUTs and 2 blocks over. The status snapshot and its byte multiplexer take most of
  ``host_regs`` (916 LUTs), and each mailbox needs a 72-bit write port, so two blocks a camera.
  The five list slots of each mailbox and their headers added about 440 LUTs.

Latency
~~~~~~~

Video passes each camera in 4 pixel clocks (``tb-short``, smoke case). The mailbox bound is one
frame period from a frame's last line. The close timer (register ``CLOSE_TIMER``, 32.0 ms after
reset) plus the candidate unit's worst close-to-publish time of 0.50 ms stays below the 33.3 ms
frame period.

The requirement that the video carry the previous frame's boxes conflicts with the customer's own
rate figures. No band of k = 0 is complete before line 188 (its last band needs cell row 179,
and the first band needs rows 0 to 47, which arrive with line 188 plus the channel pipeline), and
the small scales complete only at the end of the frame, so 42% of a frame's windows become ready
after line 540. With the cameras in phase, the 16.6 million fetches of a budget frame pair arrive
between lines 188 and 720, about 700 million a second against the 650 million the engines
sustain, so about 3 million fetches still wait at the last line. The last bands must also be read
back (at least 31 cell rows of every column, 512 KB a camera, 1.46 ms for both at 700 MB/s). The
list of frame N is then complete a few milliseconds after its last line, inside the mailbox bound
but after the 1.33 ms of vertical blanking. The overlay draws the newest list that is complete at
vertical sync, which at the budget is the list of frame N - 1 on frame N + 1. The mailbox header of
every frame says which list was drawn on it. The README lists this requirement as not met.
