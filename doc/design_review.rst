Design review
=============

The architecture was reviewed before design work by working concrete cases through it: rates,
buffer depths, clock crossings, resources and pins. Each row below is a fault that a case showed,
with its fix and the test or run that must cover it. Rows D1 to D6 come from a second reading of
the plan against the requirements, in which nothing was run. Rows D7 to D11 are faults of the plan
that the whole-image routes, the full-size cases and the release checks showed. The status of each cover is kept in
the README's known issues until the cover has run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With one read port per bank, eight fetches a cycle find 6.45 distinct banks of 16 on
       average, which settles at 0.79 fetches per engine per cycle (569 million a second)
       against the 620 million needed. Windows of one column on the same tree also meet on one
       bank.
     - major
     - Both ports of every cache bank serve reads. The band reader takes write cycles from
       them on a fixed schedule.
     - Cycle model (``runs/cyclemodel/``) and the fetch rate measured by the engine testbench
       and the full-size run, each at 650 million a second or more.
   * - R2
     - Octave-0 line buffers in the 2048x9 shape need 20 block RAMs where the camera had 18,
       and cell smoothing of ten scales needs 14.4 more, for about 193 of 208 in all.
     - major
     - Line buffers are packed to bit capacity, cell smoothing moves into the band reader,
       and every unit's block count is derived from its line arithmetic.
     - The RAM table of each unit document checked against its synthesis report.
   * - R3
     - An edge at 15 degrees with magnitude 200 gives 3200 in one bin of a hard-binned cell,
       where the reference splits 1600 into each of the 0 and 30 degree bins.
     - major
     - Linear split between the two nearest bins in the model and the RTL (specification,
       "Magnitude and orientation").
     - Model unit tests ``orientation_split`` (exact half split at 15 degrees) and
       ``r3_edge_cells`` (ramps at 0, 15.3 and 30.3 degrees with hand-computed cell bytes).
   * - R4
     - The overlay switched lists at the first active line, so row 0 of a frame came from the
       outgoing list while the mailbox named the new one.
     - minor
     - The list index is handed over at vertical sync.
     - Overlay testbench case with a box touching row 0 across a list change.
   * - R5
     - No band of k = 0 is complete before line 188, and 42% of the windows become ready after
       line 540, so about 3 million fetches wait at the last line and a list completes about
       5 ms after it, outside the 1.33 ms vertical blanking.
     - minor
     - The arithmetic is recorded in the specification and the README. The mailbox bound is
       kept and the overlay draws the newest list complete at vertical sync.
     - Full-size run reports the age of the list drawn on every output frame and the time
       from each last line to its list.
   * - R6
     - A reset of the sdram domain alone cleared its write pointer while the core held its
       read pointer, so the core saw 23 entries in a 16-entry FIFO and waited for lost reads.
       The command FIFO accepted commands during the reset, and PLL lock was not in the reset
       chain.
     - critical
     - Both sides of each FIFO reset together through a handshake, ports are not ready until
       the far side is out of reset, lock enters every reset synchronizer, and lost reads
       complete with an error.
     - SDRAM unit testbench resets, and the top-level ``resets`` case, each domain alone in
       mid-traffic with an access in the first cycle after the reset ends.
   * - R7
     - A frame with a missing HSYNC ends after 719 lines, but the close timer started only at
       line 720, so its buffer stayed held and every second frame was dropped.
     - major
     - A frame closes on any end. A bad frame closes at once, its bands are removed and its
       buffer is released when its reads drain.
     - Top-level ``faults`` case: a short frame followed by normal frames, each published.
   * - R8
     - Clearing the enable left deep windows in slots for up to 364 us while a table record
       could arrive over SPI after 28 us, mixing two tables in one frame.
     - major
     - Disabling drains the engines, closes open frames as partial and sets a detection-idle
       bit. Table writes are accepted only while it is set.
     - Host testbench and top-level ``table`` case: a write during detection is rejected, a
       reload after idle matches the model on the new table.
   * - R9
     - Releasing a lost camera's ring columns at the flag let the band reader refill them
       under up to 64 slots, and removing all its bands discarded the previous frame's tail,
       whose cells were already in SDRAM.
     - major
     - Only the frame being captured closes as lost, earlier frames finish, and the lost
       frame's slots are flushed before its columns are released.
     - Ring Murphi model, frame-control testbench, and the top-level ``faults`` case with a
       clock cut in mid-frame while the previous tail is scored.
   * - R10
     - With data valid from 10.9 to 16.2 ns and the capture edge 5.5 ns after a main edge, two
       bits of one word routed at 2 ns and 3 ns reach the main clock a cycle apart.
     - major
     - The read-capture transfer is a listed crossing with a small FIFO, and its bound is
       derived from the phase offset with the assumed figures marked.
     - SDRAM timing budget in ``doc/spec/timing.rst``, the capture-window sweep of the SDRAM
       testbench, and the routed crossing check (``make cdc-routed``) of the release run.
   * - R11
     - The line buffers worked from the DP16KD shapes needed about 180 of 208 blocks against a
       budget of 144, and the octave scales had no cell-row storage.
     - critical
     - As R2.
     - As R2, and the utilization of the whole image in each place-and-route record.
   * - R12
     - Eight slots on an 18 to 19 cycle loop give 583 to 590 million fetches a second before
       discarded speculation.
     - major
     - Twelve slots per engine, enough for a 24-cycle loop.
     - As R1, with the routed loop length recorded.
   * - R13
     - After the last line 15,326 windows a camera remain, 1.36 ms even at the 720 million
       peak, plus 0.73 ms to read back the last bands, against 1.33 ms of blanking, so the
       video cannot carry the previous frame's boxes.
     - major
     - As R5. The conflict with the customer's rate figures is recorded.
     - As R5.
   * - D1
     - One window that passes all 2048 trees holds its first ring column for 45.5 us on one
       engine, so the 64-column ring admits only 48 later columns and seven engines run dry.
       With 1,950 such windows a camera, the frame pair takes 39 ms against 33.3 ms.
     - major
     - Idle engines take trees of the window that holds the oldest ring column (see
       ``doc/spec/engines.rst``).
     - Cycle model deep-window case before the RTL, and the engine testbench with a deep table.
   * - D2
     - Up to 2,021 windows a frame can pass every tree within the budget, while one block RAM
       holds about 550 candidates, and no overflow rule existed, so the model and the RTL
       would differ.
     - major
     - Each candidate unit keeps exactly the 2048 best in the total order and flags overflow.
       The model does the same.
     - Candidate testbench with more than 2048 candidates, in both arrival orders.
   * - D3
     - An SDRAM reset cleared queued pyramid writes of a frame still being captured, which had
       no read outstanding, and the frame was published as good on mixed data.
     - major
     - An SDRAM reset closes every open frame of both cameras as bad, including frames being
       written, and writing restarts at each camera's next frame start.
     - Top-level ``resets`` case, SDRAM reset during the writing of a frame.
   * - D4
     - Nothing made a list expire, so after detection was disabled or a camera was lost and
       recovered, old boxes stayed on live video.
     - major
     - A list more than two frames older than the output frame is not drawn, and the overlay
       list is cleared when detection is disabled or the camera is lost.
     - Overlay testbench case with an old list, and the top-level ``faults`` case.
   * - D5
     - Two overlapping windows with equal scores arrived in an order set by engine timing, so
       the surviving box depended on the run.
     - major
     - One total order for keep, sort and suppression: score, then scale, row and column.
     - Candidate testbench with equal scores in both arrival orders, and the model unit test.
   * - D6
     - With a table of 96 trees a window and camera 1 one millisecond behind camera 0, the
       close-time order gave camera 1 about 2.6% of its frame's fetches.
     - major
     - When both cameras have ready bands, engine time is shared equally, and close-time order
       applies within each camera. A band that holds the ring's head while the other camera is
       owed windows is cut, with a band of the same camera behind it, and the rest is read again
       later. No window is started that its frame's timer would flush, and a frame that can take
       only one more engine fill goes first, unless the other camera is owed more than half a
       fill.
     - Frame-control testbench equal-share cases with an over-budget table (``share``,
       ``deep_share``, ``slot_share``) and the top-level cases with windows that outlast a band,
       camera 1 0.9 to 1.7 ms behind (``deep-share``, ``-0.9``, ``-0.97``, ``-1.4``, ``-1.455``,
       ``-1.7``, and ``make tb-share-sweep`` in steps of 0.025 ms) or back from a stopped clock
       (``return-share``, ``return-share-early``, ``return-share-1.15`` and the sweep's return
       offsets), each scored share 45 to 55%.
   * - D7
     - Synthesis merged the per-unit reset registers of the plan into one, and units that gated a
       ready with their own reset carried that reset into the logic of the unit across the
       port, so reset nets crossed the die (11.4 ns paths at 90 MHz).
     - major
     - Every unit, and every ready that another unit sees, takes its own kept reset register of
       the same delay. ``flow/reset_check.py`` fails ``make synth`` when one register drives the
       reset ports of two units.
     - ``make synth`` (reset check), seen failing on the second and third whole-image netlists
       and on a planted tie in ``flow/test_checks.py``.
   * - D8
     - Both cameras shared one queue of dropped-frame closes, and buffer closes went ahead of
       drops, so a dropped frame's close could reach the candidate unit after a later close of
       the same camera.
     - major
     - Each camera has its own queue, and its closes leave in frame-start order whatever their
       status.
     - Scheduler testbench case ``overtake``, seen failing on the previous RTL; buffer model with
       the order rule and a planted overtaking close.
   * - D9
     - With closes in frame order, a bad, lost or dropped frame's empty list follows the good list
       of the frame before it within a few cycles. The mailbox keeps the newest list, so the host
       cannot read the good list, and the overlay draws the empty one. A partial list can also be
       published 33.3 ms after its frame's last line and replaced by the next good list a few ms
       later.
     - major
     - A bad, lost or dropped list is status only (``CLOSE_FRAME``, ``CLOSE_STATUS``, counters,
       ``LISTn``). The mailbox keeps the newest and the previous good or partial list, so each
       stays readable for at least 33.3 ms, in the same block RAMs. The overlay keeps the newest
       good or partial list and never draws a list on its own frame.
     - Top-level ``kept`` case of ``make tb-short``. Built against the RTL of commit d5e9597, it
       fails ``kept list``, ``previous list``, ``close status`` and ``kept boxes drawn`` ("camera 0
       newest list is frame 3 with status 2, expected good frame 2", "camera 0 output frame 4
       carries the list of frame 3, expected the list of frame 2"). ``faults`` checks that every
       good or partial list is read and stays readable for a frame period. The host testbench
       soak checks at every read that the newest and previous good or partial lists are shown,
       with reads held across one to three publishes, and was seen failing on four planted
       mailbox faults. Overlay testbench case with status lists after a good list.
   * - D10
     - The band reader moves one 64-bit word a cycle, 0.667 cells, and the engines wait on it while
       a frame arrives, so the sustained fetch rate at full size is 607 to 637 million a second
       against the 650 million of the budget.
     - major
     - The reader keeps each row's two boundary cells and the start of the next cell between
       chunks in a store of one block RAM, so a row of 16 cells reads 20 words instead of 24
       (0.8 cells a cycle, 2.33 reads a cell). On commit aa15146 the rate is 637.6 million a
       second in ``make tb-limit-inphase`` (634.2 on 84ecf63), 615.4 in ``make tb-budget-long``
       (606.6) and 615.5 in ``make tb-full``. The engines still wait on the reader in stretches
       of shallow windows inside a band, after the 64-column ring has capped its lead. A deeper
       ring or a client port of more than one word a cycle is still open.
     - Fetch rate of the long full-size cases, a listed miss. The cell check of ``make
       bands-test`` covers the store and was seen failing on a row fetched twice.
   * - D11
     - The SDRAM controller put the bank of the last command on ``BA`` during LOAD MODE, which is
       unknown after power-up.
     - minor
     - LOAD MODE drives ``BA`` 0, and the SDRAM bus model rejects any other value.
     - Four-state run and ``make sdram-test``, seen failing on a planted bank.

