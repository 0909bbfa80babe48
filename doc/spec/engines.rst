Tree engines, window cache and tree tables
==========================================

``detect_engines`` scores every window that the scheduler admits. It holds the 64-column ring of
smoothed cells in 16 block RAMs, eight tree engines that fetch single features from the ring
through a pipelined crossbar, two copies of the 2048-tree table, and a help unit that lends idle
engines to the window holding the oldest ring column. Each window leaves the unit as one done
report, after its candidate when it has one. The arithmetic is that of the specification's section
"Tree table and scoring", and every score is accumulated in tree order, so the result never
depends on timing.

=====================  ==================================================================
Module                 Contents
=====================  ==================================================================
``detect_engines``     admission, oldest-window tracking, output stage, flush sequence
``tree_engine``        one engine: 16 home windows, 16 tree slots, commit pipeline
``engine_help``        target choice, chunk claims, summary combining, reruns
``window_cache``       16 cache banks, write placement, crossbar, return path
``tree_tables``        two table copies, read ports shared by engine pairs, write port
=====================  ==================================================================

Ports
-----

Everything is in the core domain. The streams follow the unit interfaces of the specification.

==================  ===  ======  ================================================================
Port                Dir  Width   Meaning
==================  ===  ======  ================================================================
``clk``, ``rst``    in   1       core clock and its synchronous reset
``cache_wr_*``      in   6/6/80  ring cell from the band reader: ``col``, ``row``, ``data``
``cache_wr_ready``  out  1       high in every cycle out of reset
``win_*``           in           window from the scheduler, fields of the unit interfaces
``win_ready``       out  1       an engine has a free home window
``done_valid``      out  1       one cycle per finished window, at most one a cycle
``done_ring_col``   out  6       ring column of the window's first cell column
``done_camera``     out  1
``done_frame``      out  2       frame tag of the window
``flush_valid``     in   1       one-cycle request to abandon every window of a frame
``flush_camera``    in   1
``flush_frame``     in   2       frame tag to abandon
``flush_done``      out  1       one cycle after the last done report of the flushed frame
``cand_*``          out          candidate, fields of the unit interfaces, score clamped to 24 bits
``cand_ready``      in   1
``det_threshold``   in   24      signed detection threshold, quasi-static
``tbl_wr_*``        in           table record: ``addr`` 11 bits, ``data`` 144 bits
``tbl_wr_ready``    out  1       high only while ``engines_idle`` is set
``engines_idle``    out  1       no window anywhere in the unit
==================  ===  ======  ================================================================

The frame fields (``win_frame``, ``done_frame``, ``flush_frame``, ``cand_frame``) carry a tag of
``FRAME_BITS`` bits, the low bits of the frame number. The image sets it to 2, and the engine
targets of the makefile pass the same value (``ENGINES_FRAME_BITS``).

Frame tag
~~~~~~~~~

Frame F of camera c uses pyramid buffer 2c + F[0] ("Frame control and band scheduler", section
"Frame buffers"), and a buffer is freed only after every window of its frame is done. At most two
frames of a camera, F and F + 1, therefore have windows in the engines at once, and the engines'
own flush would need only F[0]. The candidate stream needs one bit more. The candidate unit can
still hold the store of frame F when the first candidate of F + 2 arrives, and it tells the two
apart by the two low bits of the frame number ("Candidate units", section "Closing a frame"). The
tag is therefore two bits wide, and it is the only frame number that the window word, the finish
records and the candidates carry.

For simulation the module also holds the ``report_*`` signals that the top-level testbench
expects (``doc/spec/verification.rst``), plus ``report_flushed``. They go with the done report
and carry the window's scale, row, column, score and exit tree. Synthesis removes them.

Window cache
------------

The ring holds 64 columns of 47 cell rows of ten bytes, 30,080 bytes in all. Each bank is a
DP16KD used as 1024 words of 18 bits on both ports, a word holding one channel pair (channels
2p and 2p+1 in bits 7:0 and 16:9). Pair ``p`` of the cell at ring column ``c`` and ring row ``r``
is placed at::

    bank = (c + r + p) mod 16
    word = (c >> 4) * 235 + r * 5 + p

so a bank uses 940 of its 1024 words. A feature (channel ``ch``, row ``y``, column ``x``) of a
window at ring column ``C`` and ring row ``R`` is read from ``c = (C + x) mod 64``, ``r = R + y``,
``p = ch >> 1``, and the byte is chosen by ``ch & 1``. A channel of 10 or more is fetched like any
other and then read as 0.

Both ports of every bank serve reads. The band reader writes one cell per accepted transfer, and
``cache_wr_ready`` is high whenever the unit is out of reset. A cell accepted in cycle ``t`` is
written in cycle ``t + 3`` on port B of its five banks, and the arbitration of cycle ``t + 2``
leaves port B of those banks out. Writing a column in row order moves the five banks by one each cycle.
At the budget the band reader needs about 0.28 cells a cycle, so the writes take about 4% of the
read ports.

Crossbar
--------

Each engine presents at most one fetch a cycle. The cache registers the requests of all engines
next to the arbiter, because the placer puts the engines far from it. For every bank, the first
requester in a rotating priority order takes port A and the second takes port B unless a write
holds it. The grants are registered already decoded by bank, so the address of each bank port is
an AND-OR of the granted words. A request that loses is reported two cycles after the engine's
request register and presented again in the next cycle, ahead of the engine's other requests. A
granted fetch returns its byte to the engine five cycles after the request register: one cycle
for the input register, one for the arbitration, one for the bank address, one for the bank and
one for its output register and the return multiplexer.

Engines
-------

An engine holds up to 16 home windows and 16 tree slots. Slots are allocated and committed in
order, so a slot waits for the ones before it, and the score of each window is updated in tree
order. A slot holds one tree of one window from its start to its commit.

The engine may start a tree every second cycle, in its phase of the table port it shares with its
neighbour. It takes, in this order:

1. the next tree of a chunk that it has claimed from the help unit;
2. the next tree of a home window that has no tree in flight;
3. one more tree of the window that holds the oldest ring column, if that window is its own;
4. one more tree of a home window that has committed 32 trees.

Cases 3 and 4 start trees before the previous one has passed the cascade test. Trees behind an
exit are fetched and then discarded at the commit.

The source is chosen in the cycle before the engine's phase, from candidate masks registered in
the phase before with the round-robin order already applied, so neither the choice nor the start
reads an entry flag. A commit, a handover probe or the start of tree 2047 in the two cycles
between the masks and the start can close the chosen entry. Its tree then starts anyway and is
discarded at its commit, where the entry is no longer live, like a tree behind an exit. To keep
such a tree from reaching a window admitted later into the same entry, an entry is released only
when its finished flag has been set for a cycle, nothing of it is in flight and no tree of it
starts in that cycle. Tree pointers are written in the cycle after the start, and the commit that
tests for the last tree in flight also counts a start still being written. The round-robin order
of each source moves at a start and reaches the masks one start later, so an extra tree of a
window can start twice in a row. This changes which window gets a start, never a score.

=============================  =====  ==============================================
Step                           Cycle  Notes
=============================  =====  ==============================================
start, table address           0      engine's phase only
table record                   3      output register of the table block
root request register          6      bank and word computed in two stages
root request arbitrated        7      in the crossbar's input register
root byte                      11     threshold test, child chosen
child request register         15
child byte, leaf index         20
commit stage                   21     leaf chosen, tree order kept by the slot order
score read                     22     bypass from the two commits ahead chosen
score added, cascade tested    23
window updated                 24
next tree of the window        28     a home window with one tree in flight
=============================  =====  ==============================================

A window with one tree in flight therefore runs a tree every 28 cycles. The 16 slots cover a loop
of 32 cycles at one start every two cycles, which leaves room for lost requests. The score of a
window is kept in 28 bits. A tree that reaches the adder one or two cycles after another tree of
the same window takes that tree's score from a bypass, because the score RAM is read a cycle
before the adder and written a cycle after it.

Help unit
---------

A window that passes every tree needs 4096 fetches. On its own engine it takes at least 4096
cycles (45.5 us), and while it runs it holds the oldest ring column, so the ring admits windows of
only 48 more columns. When those are scored, the other engines run dry. The help unit lends them
to that window.

When an engine has nothing to start and the oldest admitted window has committed 64 trees, the
help unit asks the window's engine to hand it over. The engine stops starting trees for it and,
at the commit of its last tree in flight, sends the next tree index, the score and the window
fields. The entry is then free. The help unit hands out chunks of 16 consecutive trees, one claim
a cycle, to engines that have nothing to start. It sees the engines' requests a cycle late, so it
skips an engine granted in the last two cycles. An engine holds at most two chunks, and at most
15 claims are open between the combining point and the next claim. No chunk is claimed in a
cycle that applies a summary or drops a flushed target, so a claim never meets a rewind. A summary
is stored a cycle after it is taken and counts as outstanding until then.

The output stage finds the oldest admitted window from the admission sequence numbers. A number is
marked busy at admission and cleared a cycle after the window's done report, and the head moves
past cleared numbers. The oldest window's engine and entry are registered from the head and
registered again in every engine as a one-hot entry. From that copy the engine offers the window
to the help unit while it is live, not handed over and past 64 trees. The offer therefore belongs
to the oldest window of two cycles before, and the help unit asks for a handover only when the
engine and entry have not changed for three cycles. A stale target changes which window is
helped, never a score, because the engine hands over whatever window holds the entry at the probe
and cancels the request when the entry is not live.

An engine runs a chunk's trees at full rate, with no cascade test, and commits them in order into
a summary: the sum ``P`` of the chunk's leaves and the bound ``M``, the largest value of
``cascade(t) - P(t)`` over the chunk's trees with an enabled test, where ``P(t)`` sums the leaves up
to and including tree ``t``. The window exits inside the chunk exactly when ``S < M`` for the score
``S`` before the chunk. The help unit combines summaries in claim order:

* if the window does not exit, ``S`` becomes ``S + P`` and the next summary follows;
* if it exits, the help unit waits for every open chunk to come back, drops them, and claims the
  trees again from the chunk's first tree in chunks of one tree, so the exit tree and the score at
  the exit are found exactly;
* after tree 2047 the window has passed with score ``S``.

The help unit then sends the window's finish record to the output stage. Only one window is helped
at a time.

Tree tables
-----------

Each table copy is 16 DP16KD of 2048 words of 9 bits, block ``k`` holding bits ``9k+8..9k`` of the
144-bit record. Port A of copy ``c`` serves engines ``4c`` and ``4c+1``, port B engines ``4c+2``
and ``4c+3``. Engines with an even number start trees in even cycles, the others in odd cycles,
and each port shows the address of the engine whose phase has just passed. A table write goes to
port A of both copies in the cycle after it is accepted, and ``tbl_wr_ready`` is high only while
the unit is idle.

Candidates and done reports
---------------------------

Finished windows leave the engines and the help unit as finish records. An engine shows a record
a cycle after it queues it. A registered round-robin grant moves one record a cycle into a
four-entry staging queue, and the output register takes the head. A grant is given only while the
queue holds two records or fewer, which leaves room for the record of the grant before it. A record of a window that passed all 2048 trees with a score at or above ``det_threshold``
is a candidate. It is presented on ``cand_*`` with the score clamped to 24 bits, and its done
report follows in the cycle after it is accepted. Any other record gives its done report in the
cycle after it reaches the output register. Done reports leave at one a cycle when no candidate
waits.

Flush
-----

``flush_valid`` starts a flush of the frame (camera, frame number). Every engine scans its 16 home
windows through its commit pipeline, marks those of the frame finished and sends a finish record
for each. The help unit drops a window of the frame that it holds, also with a finish record. It
compares a window handed over during the flush two cycles after it arrives, so the markers wait
for six cycles after the last engine has finished its scan. Trees of flushed windows that are
still in flight are discarded at their commit. After the scans, each engine and the help unit send
a marker behind their records, and ``flush_done`` is raised in the cycle after the ninth marker
passes the output stage, so it follows the last done report of the frame. A flush requested while
another is in progress is held and started afterwards. The unit holds one such request.

Reset
-----

``rst`` clears every window, slot, claim and queue. Windows in flight are lost without a done
report, so the scheduler must be reset with the unit. The ring and the tables keep their contents.
During reset ``win_ready``, ``cache_wr_ready``, ``tbl_wr_ready``, ``cand_valid`` and ``done_valid``
are low. ``cache_wr_ready`` and ``win_ready`` rise within two cycles after reset ends.

Throughput
----------

The cycle model in ``cyclemodel/`` follows this design cycle by cycle: the engines with their
slots, home windows and start rules, the crossbar with its banks and write slots, the help unit,
and the ring with column admission and retirement. It has no crossbar input register, so its
fetches return one cycle earlier and its lost requests are presented one cycle earlier than in the
RTL. On the engine testbench's windows this leaves the RTL about 1% below the model. It runs a frame pair of both cameras at
1280x720, bands alternating between the cameras, with every band ready in memory. The band
reader writes a cell a cycle when the ring has room unless a lower rate is given. Window depths
come from geometric distributions or from a file that the engine testbench writes from the
reference model. The figures below come from ``make -C cyclemodel run``, which writes them to
``build/cyclemodel/figures.txt``. The architecture's plan (12 slots per engine, extra slots after
64 trees or for the oldest window, no help) is run as ``--policy arch`` for comparison.

==============================================  ============  ============
Case (frame pair, both cameras)                 Design        Plan
==============================================  ============  ============
budget, geometric depths of mean 32: rate       667.1 M/s     637.8 M/s
budget: frame pair time                         24.83 ms      25.97 ms
deep, 1,950 passing windows a camera: time      27.22 ms      39.13 ms
lone passing window among one-tree windows      9.1 us        47.6 us
deeper, geometric mean 64: time                 48.22 ms      48.82 ms
==============================================  ============  ============

The deep case places 1,950 windows that pass every tree in each camera's frame, spread over every
49th window column of every band, with shallow windows around them so that the frame still
averages 32 trees. Under the plan the frame pair takes 39.1 ms against 33.3 ms, and with the help
unit 27.2 ms. A single passing window among windows that exit at the first tree finishes in 9.1 us
instead of 47.6 us. The RTL runs the same depths in ``make engines-scattered`` with a table of
its own, on which the cycle model gives 27.35 ms. The RTL takes 29.69 ms, 8% longer, and fits the
33.3 ms frame period. The deeper table is over the budget in both, and its frames close partial.

The same run gives the reasons for the sizes. Each line changes one parameter of the design on
the budget case.

==============================================  ============
Change                                          Rate
==============================================  ============
none                                            667.1 M/s
12 slots an engine                              664.2 M/s
12 home windows an engine                       633.5 M/s
8 home windows an engine                        502.3 M/s
engines 0 to 3 on port A only, 4 to 7 on B      597.4 M/s
bank hash with 7 times the row                  667.3 M/s
a cell written every second cycle               644.0 M/s
band reader at 0.55 cells a cycle               651.4 M/s
help unit without extra trees on home engines   605.8 M/s
==============================================  ============

Sixteen slots gain little over twelve, but the slot state sits in 16-deep LUT RAM either way.
Home windows and the full crossbar are what the rate needs. The band reader's own rate matters in
bands with few window rows: at 0.55 cells a cycle, about what its share of the SDRAM pair allows,
the engines wait for ring writes often enough to bring the average to 651.4 M/s, and the deep case
to 28.3 ms. The frame pair still fits in the frame period.

Verification
------------

``make engines-test`` lints the RTL (Verilator ``-Wall`` and yosys ``read_verilog``), builds the
Verilator testbench ``tb/engines/`` with the project's cell models (``tb/models/ecp5_cells.v``)
against the reference model library and runs six cases on two
320x256 frames, one a camera, drawn by the testbench. Each case loads its table through the table
port, writes every band of both cameras into the ring from the model's smoothed cells, and admits
windows in column order once their columns are written, retiring a column when every window that
uses it is done. Candidates are stalled 30% of the time and ring writes pause 10% of the time.

============  ===================================================================================
Case          Table and events
============  ===================================================================================
budget        trained budget table
deep          trained deeper table
deepwin       budget table with cascade tests only at trees 300 and 1400, so many windows pass
              every tree and the help unit and its reruns are used
flush         as deepwin, camera 1's frame flushed after 150 of its windows are done
flushhelp     as deepwin, flushed while the help unit holds a window, whose frame is flushed
reset         budget table, ``rst`` for six cycles after 3,000 windows with every input valid, then
              the whole case again from the first cycle after reset without reloading the table
============  ===================================================================================

Every done report must belong to an admitted window and come once. For each window that was not
flushed, the exit tree and the score must equal ``score_window`` of the model, and a candidate
must have come before the done exactly when the window passed with a score at or above the
threshold, with the clamped score. Flushed windows must belong to the flushed frame, every window
of that frame admitted before the flush must be reported before ``flush_done``, and none after it.
At the end every window must be done and ``engines_idle`` must be set. During a reset no port may
be ready and no done or candidate may appear. The testbench reads the help unit's state and the
``report_*`` signals through Verilator's public access (``tb/engines/engines.vlt``).

The testbench measures the fetch rate on the budget case (useful fetches from the first admission
to the last done report) and ``tb/engines/compare_rate.py`` runs the cycle model on the same
windows and table, with the band reader at 0.9 cells a cycle like the testbench. The test fails
if the RTL is more than 10% below the model. ``make engines-rate`` does the same on a full-size
frame pair and also requires 650 million a second.

``make engines-scattered`` runs the deep case of the cycle model on the RTL at full size, outside
CI. The testbench draws the depths exactly as the cycle model's ``--workload deep`` does (1,950
passing windows a camera in every 49th window column, a geometric crowd around them, the model's
generator and seed) and writes them into the ring itself. The root of tree t compares channel
t % 9 of the window's cell in column 0 and row 2 (t % 9) with t / 9 + 1, and a failed root ends the
window with a large negative leaf, so those nine bytes set each window's depth. Each byte belongs
to one window, and the nine lie in different banks, so a deep window's roots spread over the banks
as a trained table's do. The testbench checks with the reference model that every window ends at
its drawn depth (``--corrupt depth`` flips one byte and the check fails), then runs the frame pair
with every score and exit compared as in the other cases. ``compare_rate.py`` runs the cycle model on the
same depths and table and fails if the RTL is more than 10% below it or if the frame pair takes
longer than the 33.3 ms frame period at 90 MHz.

Resources and timing
--------------------

The unit must route at 120 MHz alone, a third above the 90 MHz core clock, because the whole image
gives that much back to placement across the die. ``make engines-timing`` synthesizes
``detect_engines`` alone with ``synth_ecp5 -nowidelut`` and ``FRAME_BITS`` 2, then places and
routes it out of context on seeds 1 and 2 side by side with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static --freq 120``. ``tb/engines/timing_summary.py``
reads each log and JSON report, lists the registers whose inputs arrive later than 8.33 ns, and
compares the results with the unit's budget. ``ENGINES_SEEDS`` and ``ENGINES_SYNTH`` change the
seeds and the synthesis command. ``make engines-area`` synthesizes with the hierarchy kept, and
``tb/engines/area_summary.py`` lists the cells of each module.

==================  ===========  ===========  ==================================================
Figure              Before       Now          Budget
==================  ===========  ===========  ==================================================
clock, seed 1       116.2 MHz    131.0 MHz    120 MHz
clock, seed 2                    123.6 MHz    120 MHz
TRELLIS_COMB        31,522       30,411       19,600 (18,000 engines, 1,600 tables and sequencer)
TRELLIS_FF          11,818       12,176
DP16KD              48           48           48 (16 cache, 32 tables)
MULT18X18D          0            0
==================  ===========  ===========  ==================================================

The clock target is met on both seeds and the LUT budget is not. The split by module below counts
LUT4 equivalents: two for each carry cell and six for each 16x4 LUT RAM, as nextpnr packs them.
"Before" is the logic with 16-bit frame numbers at 116.2 MHz, and "now" the logic of the 125.5 MHz
run.

==================  ======  ========  ========  ======  ======  =======  =======
Module              Copies  LUT4 eq.  LUT4 eq.  FF      FF      LUT RAM  LUT RAM
                            before    now       before  now     before   now
==================  ======  ========  ========  ======  ======  =======  =======
``tree_engine``     8       2,570     2,515     1,275   1,271   108      101
``window_cache``    1       5,386     5,396     839     1,351   0        0
``engine_help``     1       1,754     1,596     416     389     39       35
``detect_engines``  1       2,431     2,298     489     433     56       52
``tree_tables``     1       67        67        157     157     0        0
total                       30,198    29,473    12,101  12,498  959      895
==================  ======  ========  ========  ======  ======  =======  =======

The frame tag takes 14 bits out of every window word, finish record, staging entry and flush
comparison. In an engine this removes four of the 24 LUT RAMs of the finish queue and three of the
14 of the window RAM, and the help unit and the output stage each lose four LUT RAMs and the
matching width of their record selects. Together the LUT4 equivalents fall by 725 (2.4%). The
crossbar's input register, its registered comparisons and the grants decoded by bank add 512
registers to the cache, and its LUTs stay level because the address steering no longer decodes
banks.

The eight engines still take more than the whole budget. Their slot and window state sits in 101
LUT RAMs of 16x4 each, about 600 cells an engine, and the crossbar steers 8 requesters to 32 bank
ports and 32 ports back to 8 engines. The cycle model shows that the sizes that cost the most are
the ones the rate needs: 12 home windows an engine lose 5% of the rate and port groups 10%.

The current logic, with the retirement register and the engines' own oldest-window offer, gives
2,472 to 2,486 LUT4 equivalents an engine, 1,601 for ``engine_help``, 2,265 for
``detect_engines`` and 29,161 in all, with 12,513 registers.

Wide multiplexers and ABC9
~~~~~~~~~~~~~~~~~~~~~~~~~~

The project maps with ``synth_ecp5 -nowidelut``, so every multiplexer wider than 4:1 is built from
levels of LUT4. Without ``-nowidelut``, yosys may pack 8:1 and 16:1 multiplexers into LUT4 pairs
with PFUMX and L6MUX21 cells, which nextpnr places in the same slice. The crossbar's return path,
which picks one of 32 bytes for each engine, and the engines' 16-entry flag selects are the
multiplexer-heavy parts. Both mappings were run on the logic of the 125.5 MHz run.

=========================================  ==================  ==================
Figure                                     ``-nowidelut``      wide LUTs
=========================================  ==================  ==================
LUT4, flat synthesis                       19,849              19,962
PFUMX / L6MUX21, flat synthesis            0 / 0               1,836 / 11
``window_cache`` LUT4 eq., hierarchy kept  5,396               6,645
``tree_engine`` LUT4 eq., hierarchy kept   2,512 to 2,517      2,707 to 2,815
TRELLIS_COMB after packing                 30,519              30,614
clock, seeds 1 and 2                       125.5, 125.8 MHz    128.5, 119.3 MHz
worst endpoint, seeds 1 and 2              7.97, 7.95 ns       7.78, 8.38 ns
``cache.rsp_data`` latest, seeds 1 and 2   7.62, 7.34 ns       7.45, 8.12 ns
=========================================  ==================  ==================

Packed by nextpnr, the wide mapping costs 95 more cells (0.3%), much less than the synthesis with
the hierarchy kept suggests, because in the flat netlist yosys builds the wide selects with PFUMX
and hardly any L6MUX21. It saves no area, and its clock spreads further with placement: seed 1
gains 3 MHz and seed 2 loses 6.5 MHz and misses 120 MHz, with the return path into ``rsp_data``
0.78 ns later than without wide LUTs. ``detect_engines`` therefore stays with
``synth_ecp5 -nowidelut``, like the rest of the image.

``-abc9`` changes nothing with the installed yosys (0.69), whose ``synth_lattice`` maps every
design with ``abc9 -W 300`` already: with and without the option the netlists have the same cells
in every module.

Timing history
~~~~~~~~~~~~~~

Each change below was made without a change of results (``make engines-test`` after every change,
``make engines-rate`` and ``make engines-scattered`` on the final logic). Every run used the
commands of ``make engines-timing`` and reports its worst path, and from the 112.9 MHz run on, the
number of late endpoints.

=========  ====================================================  =====================================
Clock      Worst path                                            Change before the next run
=========  ====================================================  =====================================
53.7 MHz   output-stage round robin (modulo arithmetic) into     registered grant, staging queue,
           the engines' finish queues                            round robins on masks
54.6 MHz   help unit: 128-way select of the engines' help flags  flags registered
81.2 MHz   the same select, now from registers                   each engine reports its oldest window
83.7 MHz   help unit: combining compare and add into its state   one more stage
87.0 MHz   engine: cascade compare into the finish queue         compare moved a stage earlier
80.4 MHz   engine: 16-way entry flag select into the finish      liveness registered a stage earlier
           queue
84.7 MHz   engine: score read and bypass select into the adder   separate score-read stage
78.4 MHz   help unit: flush compare into its combining state     match registered
91.7 MHz   engine: 16-way entry flag select at the tree start    source chosen from open entries, with
                                                                 the flags of the commit in that cycle
71.5 MHz   engine: that commit into the choice of the source     commit compared at the start instead;
                                                                 chunk ends counted down, finish flag
                                                                 registered, four-entry staging queue,
                                                                 help requests registered
90.4 MHz   admission: entry decode of the chosen engine, shared  each engine offers its own first free
           by yosys between engines placed far apart             entry; cascade tested on each bypass
                                                                 source in parallel
100.1 MHz  engine: summary room into the commit and slot count   room conditions registered; one-hot
                                                                 picks for admission, output stage
                                                                 and help unit
108.6 MHz  engine: fresh-score select into the cascade compare   select after the compare; start masks
                                                                 with the order of the last start
105.7 MHz  engine: flush match into the finish queue's adder     finish flag without the adder, slot
                                                                 done cleared at commit, leaf index in
                                                                 LUT RAM, tree pointers written a cycle
                                                                 after the start
112.3 MHz  engine: tree-2047 hold into the start and slot count  next head's done flag registered, help
                                                                 head flags registered
112.9 MHz  engine: finish count adder (15 endpoints late)        queue counts from pointers, help flush
                                                                 match a cycle after arrival
115.6 MHz  help unit: summary take into the arrival flags        taken summary registered before it is
           (5 late)                                              stored
107.3 MHz  help unit: claim into the arrival flags (16 late)     no claim while a summary is applied,
                                                                 arrivals cleared after a drain
117.4 MHz  help unit: claim into the live flags (9 late)         live flag set a cycle after the claim,
                                                                 engine idle registered
120.1 MHz  help unit: handover arrival into the combining        declarations and comments moved, no
           sequence (0 late)                                     change of logic
116.2 MHz  engine: entry flags through the lowest-candidate      choice from registered masks, closures
           carry chain into the source choice (2 late)           compared at the start; oldest window
                                                                 copied into each engine; cache grants
                                                                 decoded by bank; two-bit frame tag
125.5 MHz  crossbar: arbitration into the port B grants          arbitration counted in two groups
           (0 late, 7.97 ns)
114.8 MHz  engine: closure compare at the start into the slot    trees of closed entries started and
           count (5 late)                                        discarded; picks registered; crossbar
                                                                 input register
119.2 MHz  engine: oldest-window flag (0 late, 8.25 ns)          bank comparisons, priority order and
                                                                 write hold registered at the crossbar
                                                                 input; one-hot source and oldest entry;
                                                                 help unit steady flag registered
122.4 MHz  admission: engines' free flags into the pick          other engines indexed by loop variables
           (0 late, 8.17 ns)                                     only, so no latch is inferred
125.5 MHz  output stage: oldest-window lookup into the engines'  retirement applied from a register,
           oldest-ready flag (0 late, 7.97 ns; seed 2 125.8)     for the candidate ready of the whole
                                                                 image
117.6 MHz  engine: central oldest entry through a 16-way select  ready flag from the engine's one-hot
           of four entry flags into the oldest-ready flag        copy, help unit target held for three
           (1 late, 8.51 ns; seed 2 126.2)                       cycles
131.0 MHz  engine: start masks into the source choice            none, the target is met on both seeds
           (0 late, 7.64 ns; seed 2 123.6)
=========  ====================================================  =====================================

The figures vary by a few megahertz from run to run with placement, so from the 114.8 MHz run on
every run routed seeds 1 and 2, and the table gives seed 1. The 114.8, 119.2 and 122.4 MHz runs
synthesized the arbitration with six latches, because a bit select indexed by a variable counted
inside the loop is not resolved by yosys, so their figures belong to a different netlist.
``timing_summary.py`` now fails on any latch in the synthesis log.

In the 117.6 MHz run the oldest entry crossed the die to engine 4 in a 3.21 ns route, and the
select of the entry flags that it indexed took seven more LUT levels (8.51 ns, 6.67 ns of it
routing).
The engine now offers the oldest window from its own registered one-hot copy, so the offer is an
AND-OR of local registers and the long route ends at a register.

The last run meets 120 MHz on seed 1 with 9.1% to spare and on seed 2 with 3.0%. The worst path of
seed 1 runs from an engine's start masks into its source choice (7.64 ns). On seed 2 it runs from
``admit_ok`` to the write enable of an engine's ring RAM (8.09 ns with setup, 6.89 ns routing), and
the crossbar return path into ``rsp_data`` arrives at 7.90 ns. Seeds 3 and 4 reach 123.9 and
132.7 MHz on the same netlist, seed 3 with the ``admit_ok`` path as its worst (8.07 ns). The
admission broadcast and the return path are the next to pipeline if the whole image needs more
margin.
