Band reader fetch rate
======================

The sustained fetch rate at full size missed the 650 million a second of the budget because the
band reader could not keep the engines fed while a frame arrives. The reader moved one 64-bit word
a cycle and read 24 words for a row of 16 cells, which is 0.667 cells a cycle. The boundary store
("Band reader", section "Boundary store") keeps the two cells left of each chunk and the start of
its first cell, so an inner row reads 20 words and the ceiling is 0.8 cells a cycle.

Runs on commit aa15146
----------------------

The cases ran in an export of commit aa15146 (``git archive``), which holds the boundary store,
with its own build folder. The export's testbench wrapper had the counters described below added.
``make tb-limit-inphase`` and ``make tb-budget-long`` ran side by side, and ``make tb-full`` ran
beside them, on a shared machine.

=========================  ================  =========  ===========  ==========  =======
Target                     Result            Simulated  Fetches      Busy        Wall
=========================  ================  =========  ===========  ==========  =======
``make tb-full``           fail, fetch rate  218.2 ms   46,503,212   75.552 ms   1,288 s
``make tb-limit-inphase``  listed miss       435.1 ms   192,418,922  301.774 ms  2,757 s
``make tb-budget-long``    listed miss       435.4 ms   141,294,210  229.593 ms  2,725 s
=========================  ================  =========  ===========  ==========  =======

Every other check passed. In both long cases twelve frames a camera closed good and matched the
model (1,814,424 octave cells, 3,105,360 window scores, 814 candidates, 24 published lists), and
the video delay stayed at 4 pixel clocks. The reader took 13,275,792 words in each long case and
4,425,264 in ``tb-full`` (four frames a camera), each 553,158 words a frame as in the unit
testbench.

===========================  ===============  ===============  =================================
Case                         84ecf63          aa15146          Target
===========================  ===============  ===============  =================================
``make tb-limit-inphase``    634.2 M/s        637.6 M/s        650 M/s
``make tb-limit-phase``      634.6 M/s        not run          650 M/s
``make tb-budget-long``      606.6 M/s        615.4 M/s        650 M/s
``make tb-full``             not run          615.5 M/s        650 M/s
===========================  ===============  ===============  =================================

The store raised the rate by 3.4 million a second on the limit table and by 8.8 million on the
budget table, and every case still misses 650 million.

Where the engines wait
----------------------

To find the cause, the three runs used a copy of the testbench wrapper with passive counters on
the engines' window port and on the reader's state, printed at the end of the run. The copy is not
kept in the repository and changes no signal of the design. Each core cycle with a window in the
engines is counted once, in the first row that applies.

===========================================  ===========  =================  ===============
Core cycles with a window in the engines     ``tb-full``  ``limit-inphase``  ``budget-long``
===========================================  ===========  =================  ===============
all                                          6,799,716    27,159,636         20,663,410
window offered and refused, engines full     77.2%        83.6%              77.4%
window offered and taken                     15.2%        11.4%              15.0%
no window, reader moving words of a row      5.41%        3.38%              5.28%
no window, reader waiting on ``ring_limit``  1.12%        1.12%              1.22%
no window, reader idle                       0.72%        0.23%              0.73%
no window, other reader states               0.37%        0.23%              0.37%
===========================================  ===========  =================  ===============

The engines alone would reach 666 to 671 million a second, the rate over the cycles in which a
window was offered. The cycles without a window cost all of the gap, and most of them fall while
the reader is moving the words of a row at its ceiling. Leaving out only those cycles would give
650.7 million in ``tb-full``, 660.0 on the limit table and 649.7 on the budget table. Leaving out
only the cycles in which the reader waits on ``ring_limit`` would give 622.5, 644.8 and 623.0.

The reader is not held back by the SDRAM pair or the cache. In its rows its descriptor queue was
full in 90% of the cycles, its receive buffer was empty with rows queued in less than 2% of its
busy cycles, and the cache never refused a cell. Over its busy time the reader waited on
``ring_limit`` in 47% (``tb-full``) to 62% (limit table) of the cycles, but those waits cost
little. In more than 97% of them a window was on offer, and the unpacker keeps draining
the queued rows while the reader waits.

A second run of ``make tb-full`` with two more counters split the 468,588 cycles in which no
window was offered while the reader was busy. The run gave the same rate and the same counts as the
first.

=================================================================  ==========  ======
No window offered, reader busy (``make tb-full``)                  Cycles      Share
=================================================================  ==========  ======
all                                                                468,588     100%
reader on the band that the walker admits                          466,651     99.6%
reader in chunk 0 of its band                                      16,046      3.4%
reader in chunk 1                                                  89,382      19.1%
reader in chunk 2 or later                                         363,160     77.5%
reader already held by ``ring_limit`` earlier in the same band     418,378     89.3%
=================================================================  ==========  ======

The reader was held by ``ring_limit`` in all 336 bands of the run. The engines therefore wait in
stretches of shallow windows inside a band, after deep stretches in which the reader had time to
spare but no room in the 64-column ring to run further ahead. The design review row D10 gave the
ring depth as the remaining limit. The counts agree that the reader's lead is capped by the ring,
but the cycles are lost while the reader moves words at its ceiling, so a client port of more than
one word a cycle would cut them as well. Which of the two alone reaches 650 million was not
simulated. A stretch of shallow windows longer than any lead still needs a reader above 0.8 cells
a cycle.

The unit itself passed ``make bands-test`` on the same export (seeds 1 and 2 at 320x256, seed 3
at 1280x720, every planted fault caught) and ``make bands-timing`` on four placer seeds.

======  ===========  ==============================================================
Seed    clk          Critical path
======  ===========  ==============================================================
1       128.65 MHz   vertical stage, row-memory read to output register, 7.77 ns
2       134.73 MHz   same path, 7.42 ns
3       130.96 MHz   same path, 7.64 ns
4       129.27 MHz   same path, 7.74 ns
======  ===========  ==============================================================

Each seed meets the 120 MHz that leaves a third of margin on the 90 MHz core clock. The unit uses
3,123 LUTs, 1,653 flip-flops, 59 LUT RAMs and 3 DP16KD on every seed.

Not run
-------

``make tb-limit-phase``, ``tb-deep-full`` and ``tb-cut-full`` were not run on aa15146. The
counters were not run on 84ecf63, so the split of the waiting cycles before the store is known
only from the earlier count in "Frame control and band scheduler", section "Fetch rate while a
frame arrives". No change to the ring
or the client port was built or simulated.
