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
camera. The band reader reads each cell 2.77 times on average (``doc/spec/bands.rst``): the 31
rows shared by successive bands, the row above and below for smoothing, and the neighbouring
columns and whole words of each 16-column chunk. That is 157.8 MB/s a camera. Both cameras need
430 MB/s. The pair moves 1,000 MB/s at 125 MHz, and the SDRAM testbench measured 88.6% data-bus
efficiency on the pyramid pattern (``make sdram-test``), so the load is about 49% of what the
pair delivers, against the 70% the plan assumed.

Block RAM and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit's block RAM count follows from its storage arithmetic in its own section. The whole
image at 1280x720 synthesizes to 164 DP16KD of 208 and 60 MULT18X18D of 156 (``make synth
GEOMETRY=full``).

===================================  ======  ======  ==========================================
Unit                                 Copies  DP16KD  Storage
===================================  ======  ======  ==========================================
Channel unit                         2       56      line buffers packed to bit capacity
Resampler group                      2       16      three source rows per octave
Pyramid writer                       1       4       50 staging words for each of 20 streams
Band reader                          1       2       512-word receive buffer
Window cache and tree tables         1       48      16 cache banks, two 2048x144 table copies
Candidate unit                       2       20      two stores of 2048 x 45 bits each
SDRAM pair                           1       4       command, write and read FIFOs
Capture                              2       6       one line of pixels across the crossing
Overlay                              2       4       box lists
Host port and mailbox                1       4       two lists a camera
Total                                        164
===================================  ======  ======  ==========================================

The customer's estimate was 144 blocks. The largest differences are the channel units (the
estimate did not carry the octave-1 and octave-2 line buffers, finding R11), the candidate stores
sized for 2048 candidates (finding D2) and the capture FIFOs. The count is neither padded nor cut
to match the estimate.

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
