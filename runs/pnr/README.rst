Whole-image place and route
===========================

These runs place and route ``pdet_top`` at the product geometry on the frozen pins, with the
static placer and the clock targets of ``flow/timing_targets.txt``. The figures are the
``Max frequency`` lines of the nextpnr log and the critical paths of its report. LUTs are the
``TRELLIS_COMB`` cells of the utilization report.

First run
---------

The first netlist was synthesized with ``make synth GEOMETRY=full`` and routed with
``make pnr-seeds GEOMETRY=full`` (``build/flow/full/sweep/seedN/pnr.log``). It filled 71,774
``TRELLIS_COMB`` (85%), 40,789 flip-flops, 1,565 ``TRELLIS_RAMW``, 164 of 208 DP16KD and 60
MULT18X18D. Every seed missed the core and sdram clocks. Seed 1 was stopped by hand in the router after 78
minutes and gave no routed figures.

==============  ==========  ==========  ==========  ==========
Clock           Target      Seed 2      Seed 3      Seed 4
==============  ==========  ==========  ==========  ==========
``clk_core``    90 MHz      77.81 MHz   75.75 MHz   71.68 MHz
``clk_sdram``   125 MHz     87.73 MHz   102.73 MHz  101.35 MHz
``CAM0_PCLK``   75 MHz      81.63 MHz   92.89 MHz   95.29 MHz
``CAM1_PCLK``   75 MHz      75.90 MHz   79.27 MHz   113.03 MHz
==============  ==========  ==========  ==========  ==========

nextpnr prints one critical path a clock, so each seed showed one core path and one sdram path.
All six ran between units placed far apart, and each began with a long route out of a register
into logic::

    seed 4 core   13.95 ns  cam[1].capture.monitor.lost -> camera_rst (3.19 ns route)
                            -> cam[1].channels.octave12.cell_valid (3.85 ns route)
                            -> cam[1].channels.out_fifo.count
    seed 3 core   13.20 ns  frames.ring.win_valid (3.83 ns route) -> engines.admit
                            -> engines.pick_engine (9 LUTs) -> engines.admit_entry
    seed 2 core   12.85 ns  engines.out_record -> cam[0].candidates (frame comparison, 5 LUTs)
                            -> cand_ready -> engines.out_load (2.60, 2.13 and 1.86 ns routes)
                            -> engines.out_record enable
    seed 2 sdram  11.40 ns  clocks.rst_sdram (3.47 ns route) -> memory.link_bridge
                            -> memory.controller burst decision -> issue_read (2.94 ns route)
                            -> memory.controller.read_inflight enable
    seed 3 sdram   9.73 ns  clocks.rst_sdram (2.29 ns route) -> memory.link_bridge
                            -> memory.wdata_fifo.rd_load -> rd_stored (8 LUTs)
    seed 4 sdram   9.87 ns  clocks.rst_sdram (2.62 ns route) -> memory.controller burst decision
                            -> issue_write (2.28 ns route) -> memory.controller.sdram_dqm

Causes and fixes
----------------

Resets were used as logic far from where they were made. ``camera_rst`` left ``capture_port``
from a gate, and ``rst_sdram`` came from the synchronizer by the PLLs straight into the
controller's command decision. The top level now gives every unit a local two-stage reset
register, ``capture_port`` registers ``camera_rst`` before it leaves, and ``sdram_pair`` passes
``sdram_rst`` through two flip-flops of its own.

The window stream crossed the die from the ring into nine LUTs of engine logic. The scheduler
now sends it through an output slice, so the ring's registers, the slice and the engines' input
can be placed apart with a whole period between each. A window in the slice counts as queued for
its frame, so a flush still waits until the engines have taken every window of the frame
(``make sched-test``, the lost, camreset, sdram and disable cases).

The candidate unit's ready came from the frame comparison of its store, so the engines' output
register waited on logic at the candidate unit. ``cand_ready`` now comes from an input register
in front of the store, and a close waits while that register holds a candidate of the closed
frame (``make candidates-test``, bounds unchanged).

The controller's registers for DQM and write data were pulled to the pins on the right edge
while the command decision sat near the top. ``sdram_pads`` now stages every command, mask, data
and enable bit once on the rising edge before the I/O cells, and ``READ_DELAY`` is 5, one more
than CAS latency + 1. The pads hold their registers in reset from the first cycle of
``rst_sdram`` until a cycle after the controller's delayed reset ends. The write data FIFO keeps
its read pointer plus one in a register, so its stored-word test compares two registers. The
same change applies to every asynchronous FIFO of the design.

First round of fixes
--------------------

The netlist with the fixes above was synthesized with ``make BUILD=build/closure synth pack
GEOMETRY=full`` and routed on seeds 1 and 2 side by side, each with the nextpnr command of
``pnr-seeds`` plus ``--sdf``. It filled 72,059 ``TRELLIS_COMB`` (86%) and 42,517 flip-flops, with
the same block RAMs, multipliers and LUT RAM.

==============  ==========  =================  ==========  ==========
Clock           Target      First run, worst   Seed 1      Seed 2
==============  ==========  =================  ==========  ==========
``clk_core``    90 MHz      71.68 MHz          76.07 MHz   72.96 MHz
``clk_sdram``   125 MHz     87.73 MHz          102.89 MHz  94.19 MHz
``CAM0_PCLK``   75 MHz      81.63 MHz          94.80 MHz   95.10 MHz
``CAM1_PCLK``   75 MHz      75.90 MHz          89.14 MHz   102.42 MHz
==============  ==========  =================  ==========  ==========

The critical paths moved but the core and sdram figures hardly did, so every long path was listed
from the routed delays. ``runs/pnr/sdf_paths.py`` reads the SDF that nextpnr writes, propagates
arrival times from every register to every register of the same clock and prints each endpoint
over a limit with its worst path, grouped by the units at its two ends. On seed 1 its worst core
path (13.15 ns) is the one nextpnr reports. The command was::

    python3 runs/pnr/sdf_paths.py build/closure/sweep/seed1/pdet_top.sdf \
        --clock clk_core=90 --clock clk_sdram=125 --clock CAM0_PCLK=75 --clock CAM1_PCLK=75 \
        --limit clk_core=9.0 --limit clk_sdram=6.4 --limit CAM0_PCLK=13.33 --limit CAM1_PCLK=13.33

Seed 1 had 1,744 core endpoints over 9.0 ns and 180 sdram endpoints over 6.4 ns, seed 2 had 2,740
and 194. No pixel clock endpoint was over its period. The worst groups of both seeds were:

==================================================  ===========  ===========  ===================
Start -> end                                        Seed 1 (ns)  Seed 2 (ns)  Cause
==================================================  ===========  ===========  ===================
``frames`` -> ``engines``                           13.15        11.41        window admission
                                                                              logic in the engines
``engines`` -> ``engines``                          12.10        11.62        engine logic
``cam[0].channels`` -> ``cam[0].capture``           under 9      13.71        ``cap_ready`` into
                                                                              the FIFO's RAM enable
``cam[0].channels`` -> ``cam[0].channels``          under 9      13.37        busy flag of the
                                                                              start decision
reset register -> ``frames``, ``engines``,          10.81        12.38        merged reset
``writer``, ``memory``                                                        registers
``cam[0].candidates`` -> ``cam[0].candidates``      9.99         12.18        suppression end test
``cam[0].channel_reset`` -> ``cam[0].resample``     9.03         11.77        one reset register
                                                                              for three units
``frames`` -> ``frames``                            10.74        10.62        close through the
                                                                              candidate frame test
``writer`` -> ``writer``                            9.93         10.55        group select
``memory.link_bridge`` -> ``memory.controller``     9.72         10.62        READ count across
                                                                              the right edge, sdram
``memory.controller`` -> ``memory.controller``      8.93         8.13         bank decision, sdram
==================================================  ===========  ===========  ===================

The local reset registers of the top level did not survive synthesis. ``reset_pipe`` puts
``keep`` on the register variable, which yosys does not carry to the flip-flop cells, so every
copy fed by ``rst_core`` was merged into one and ``cam[0].candidate_reset`` drives the scheduler,
the engines, the writer and the arbiter across the die. A test netlist showed that ``keep`` on
the ``always`` block keeps each copy.

Second round of fixes
---------------------

Four causes from that list were in the units of this record and were fixed:

* ``capture_port`` sends the capture stream through a two-entry output slice, so the channel
  unit's ready no longer reaches the FIFO's block RAM enable.
* The channel unit takes a frame start on a registered busy flag and its own copy of the clear.
* The candidate unit compares only the two low bits of the frame number before it takes a close.
* The SDRAM controller counts a READ in flight from the first stage of the strobe pipe, and its
  read FIFO check keeps room for one burst more than before to cover that cycle. The local reset registers of ``sdram_pair`` and
  ``sdram_pads`` carry ``keep`` on their ``always`` blocks.

The netlist was synthesized with ``make BUILD=build/closure/round2 synth pack GEOMETRY=full`` and
routed as before. It also holds the changes that other units made in the meantime, among them the
engines' registered window admission. It filled 73,612 ``TRELLIS_COMB`` (88%), 42,911 flip-flops,
1,541 ``TRELLIS_RAMW``, 164 DP16KD and 60 MULT18X18D.

==============  ==========  =================  ==========  ==========
Clock           Target      First run, worst   Seed 1      Seed 2
==============  ==========  =================  ==========  ==========
``clk_core``    90 MHz      71.68 MHz          74.53 MHz   77.33 MHz
``clk_sdram``   125 MHz     87.73 MHz          118.48 MHz  96.67 MHz
``CAM0_PCLK``   75 MHz      81.63 MHz          94.89 MHz   94.89 MHz
``CAM1_PCLK``   75 MHz      75.90 MHz          95.47 MHz   98.67 MHz
==============  ==========  =================  ==========  ==========

The strobe crossing into ``clk_capture`` took 2.85 and 3.00 ns against its 4.10 ns bound. The
window admission is at 9.86 ns at most, the capture stream at 9.67 ns, and the scheduler's close
logic (10.74 to 11.07 ns) now runs inside the scheduler without the candidate unit's frame test.
The SDF listing (same command) still has 1,679 and 2,394 core endpoints over 9.0 ns and 203 and 186 sdram
endpoints over 6.4 ns::

    seed 1 core   13.42 ns  frames.pick band choice -> frames.ring band geometry table
    seed 2 core   12.93 ns  cam[0].channel_reset (6.41 ns route) -> cam[0].resample
    seed 2 core   12.28 ns  cam[0].resample, 3.48 ns route inside the unit
    seed 1 core   12.18 ns  engines.g_engine[5] internal
    seed 2 core   11.04 ns  cam[0].candidate_reset -> engines
    seed 2 core   10.87 ns  writer group select
    seed 1 sdram   8.44 ns  memory.link_bridge -> burst decision -> issue_write -> sdram_dqm
    seed 2 sdram  10.34 ns  sdram reset register -> burst decision -> issue_write (2.32 ns route)
                            -> memory.controller.sdram_dqm

Out of context at a third above the product clocks, after the second round: ``capture_port``
184.6 MHz core and 203.6 MHz pixel clock (``make capture-timing``), ``candidate_unit`` 122.7 MHz
(``make candidates-timing``), ``sdram_pair`` 157.3 MHz against 167 MHz for ``sdram_clk``, which
fails (``make -f rtl/sdram/sdram.mk sdram-timing``). ``detect_sched`` was routed after the first
round only. Every unit testbench of a changed unit passed after each change: ``capture-test``,
``channels-test``, ``candidates-test``, ``sched-test`` and ``sdram-test``.

Open problems
-------------

Neither clock is met, and no seed was routed from a clean checkout. These causes remain:

* ``reset_pipe`` copies are merged by synthesis (see above), and one register per camera drives
  the channel unit, the resampler and the overlay, so resets still cross the die.
* The band choice of ``sched_pick`` reaches the ring's band geometry table without a register,
  because synthesis merged the table's address register into the table and moved it behind.
* The DQM register of the controller follows the burst decision and is placed by the DQM pins.
  Driving DQM from the current command's state, which the turnaround rules allow, would take the
  burst decision off that path.
* The resampler, the writer, the candidate suppression and the engines have internal paths of
  10 to 12 ns in the full image, mostly routing between distant parts of one unit.
* ``sdram_pair`` misses 167 MHz out of context on the burst decision (eight LUTs).

Not run: seeds 3 and 4 of either round, the top-level testbench on the changed units, the
netlist smoke test and a hold check beyond what nextpnr reports.

Third round: pipelined engines and kept reset copies
----------------------------------------------------

The third netlist holds the engines' pipelined control paths (``detect_engines`` at 116.2 MHz out
of context), ``keep`` on the ``always`` block of ``reset_pipe`` and a separate copy of each
camera's reset for the channel unit, the resampler, the overlay and the scheduler. It was
synthesized from commit 66ccf89 with those two top-level files changed and routed on seeds 1
and 2 with ``--sdf`` (seeds 3 and 4 were stopped in placement to free the machine). It filled
73,389 ``TRELLIS_COMB`` (87%), 42,880 flip-flops, 1,549 ``TRELLIS_RAMW``, 164 DP16KD and 60
MULT18X18D. nextpnr exited with an error on the failed clocks but wrote the routed design, the SDF
and the report.

===============  ==========  ====================  ==========  ==========
Clock            Target      Second round, best    Seed 1      Seed 2
===============  ==========  ====================  ==========  ==========
``clk_core``     90 MHz      77.33 MHz             85.71 MHz   86.84 MHz
``clk_sdram``    125 MHz     118.48 MHz            129.18 MHz  114.03 MHz
``clk_capture``  125 MHz     not reported          187.23 MHz  194.10 MHz
``CAM0_PCLK``    75 MHz      94.89 MHz             116.71 MHz  97.63 MHz
``CAM1_PCLK``    75 MHz      98.67 MHz             106.68 MHz  96.81 MHz
===============  ==========  ====================  ==========  ==========

``flow/hold_check.py`` passed on both seeds (worst slack 0.259 and 0.163 ns). The SDF listing at
a 10 ns limit counted 181 and 157 core endpoints and 13 and 68 sdram endpoints over 7.2 ns::

    seed 1 core   11.67 ns  frames.reader idle -> arrival -> ring abort -> chunk end
                            -> smoother skid (3.17 and 3.21 ns routes)
    seed 1 core   11.40 ns  cam[1].candidate_reset (2.98 ns route) -> engines output sequencing
    seed 2 core   11.52 ns  cam[1].candidate_reset -> engines, 140 endpoints
    seed 2 core   10.76 ns  cam[1].resample internal
    seed 1 core   10.73 ns  frames close timer -> kill status -> drain
    seed 2 sdram   8.77 ns  memory.capture link reset -> link bridge -> controller turnaround

The candidate unit gated its ready with its own reset, so that reset register drove the engines'
output logic across the die. The fourth netlist gives the candidate unit's two readies, and the
arbiter's read and write ports, copies of the reset placed by the unit on the other side, gives
the writer and the arbiter separate copies with the same delay, registers the overlay's pixel
reset and the video pads' reset by their own pins, and takes the resampler's, writer's,
scheduler's and controller's fixes of their unit records (``doc/spec/pyramid.rst``,
``doc/spec/sched.rst``, ``doc/spec/sdram.rst``). ``flow/reset_check.py`` fails on the second and
third netlists (one register drives the writer's and the arbiter's reset ports) and passes on the
fourth.

Fourth round: reset copies for the ports and the units' own fixes
-----------------------------------------------------------------

The fourth netlist was synthesized from the working tree of commit 1e04866 with the changes later
committed as 3b23ab1 and 29f1981 (engines of that moment, before their last crossbar change), and
routed on seeds 1 and 2. It filled 71,256 ``TRELLIS_COMB`` (85%), 43,331 flip-flops, 1,489
``TRELLIS_RAMW``, 164 DP16KD and 60 MULT18X18D. ``flow/reset_check.py`` passed on it with 28 reset
drivers, each serving one unit, and ``flow/hold_check.py`` passed on both seeds (worst slack 0.163
and 0.217 ns).

===============  ==========  ==========  ==========
Clock            Target      Seed 1      Seed 2
===============  ==========  ==========  ==========
``clk_core``     90 MHz      88.58 MHz   87.57 MHz
``clk_sdram``    125 MHz     115.13 MHz  147.80 MHz
``clk_capture``  125 MHz     236.41 MHz  236.29 MHz
``CAM0_PCLK``    75 MHz      110.18 MHz  105.12 MHz
``CAM1_PCLK``    75 MHz      107.76 MHz  89.02 MHz
===============  ==========  ==========  ==========

At a 10.5 ns limit the SDF listing counted 26 and 161 core endpoints, and 73 and 0 sdram endpoints
over 7.6 ns::

    seed 2 core   11.42 ns  engine output register -> candidate ready (camera select)
                            -> engines' 256-entry busy decode (4.62 ns route), 103 endpoints
    seed 1 core   11.29 ns  cam[1].resample reset register (3.30 ns route) -> row count enable
    seed 2 core   11.20 ns  cam[0].channels busy flag -> frame start -> octave pipeline clear
                            (3.88 and 4.80 ns routes)
    seed 2 core   11.11 ns  host.mailbox1 block RAM output (4.10 ns) -> header flags -> read data
    seed 1 core   10.82 ns  engine output marker -> candidate ready -> busy decode
    seed 1 sdram   8.69 ns  memory.capture link reset -> controller, 70 endpoints

The worst core path of both seeds ran from the candidate ready into the decode that retires a
window's sequence number. The engines now apply the retirement from a register a cycle later
(commit 84ecf63), which leaves the ready with the output register and the stage pointers only.
The other paths are single placements of long nets inside a unit and were left as they are.

Closing run: commit 84ecf63
----------------------------

The closing netlist is commit 84ecf63, synthesized once from a clean export of that commit with
``make synth pack GEOMETRY=full`` (the reset check passed: 28 reset drivers, each serving one
unit) and routed with ``make -j4 pnr-seeds GEOMETRY=full`` on seeds 1 to 4 side by side, with no
``--timing-allow-fail`` or allow-unconstrained option and the flow's 90-minute limit a seed. It
filled 71,261 ``TRELLIS_COMB`` (85%), 43,339 flip-flops, 1,489 ``TRELLIS_RAMW``, 164 of 208
DP16KD and 60 of 156 MULT18X18D. Each figure below comes from the seed's ``timing.txt`` and
``hold.txt``.

==================  ==========  ==========  ==========  ==========  ==========
Clock               Target      Seed 1      Seed 2      Seed 3      Seed 4
==================  ==========  ==========  ==========  ==========  ==========
``clk_core``        90 MHz      93.41 MHz   98.13 MHz   84.20 MHz   80.30 MHz
``clk_sdram``       125 MHz     134.84 MHz  82.59 MHz   137.01 MHz  134.66 MHz
``clk_capture``     125 MHz     247.59 MHz  242.25 MHz  269.32 MHz  228.21 MHz
``CAM0_PCLK``       75 MHz      117.36 MHz  96.92 MHz   85.70 MHz   116.18 MHz
``CAM1_PCLK``       75 MHz      123.75 MHz  89.38 MHz   99.54 MHz   100.68 MHz
sdram to capture    4.10 ns     2.55 ns     2.81 ns     2.51 ns     2.42 ns
Hold, worst slack   0 ns        0.217 ns    0.163 ns    0.163 ns    0.163 ns
Result                          PASS        FAIL        FAIL        FAIL
Minutes             90 at most  38.7        39.7        52.6        41.6
==================  ==========  ==========  ==========  ==========  ==========

The committed seed (1) meets every clock and hold. Its worst core path is the scheduler's enable
register into the frame status (10.71 ns, a 3.77 ns route), and its worst sdram path the
controller's bank conditions (7.42 ns). The worst path of each failing seed is one long placement
inside a unit:

* Seed 2, ``clk_sdram`` (12.11 ns): the capture side's link reset into the link bridge, the
  controller's slot flags and the write FIFO's full flag, into ``slot_count``, with routes of
  2.88, 3.56 and 3.72 ns across the memory unit. The link reset still reaches the slot count
  through the FIFO's valid, which ``doc/spec/sdram.rst`` lists among the remaining reset uses.
* Seed 4, ``clk_core`` (12.45 ns): the ring's retire pointer through eight LUTs into the column
  free flags (routes of 3.71, 1.76 and 1.77 ns inside ``frames.ring``).
* Seed 3, ``clk_core`` (11.88 ns): the scheduler's reset register through a 5.46 ns route into the
  arbiter's read-space test, its grant, the band reader's command ready and the reader's
  in-flight count. The band reader gates its command request with its own reset, so that reset
  again reaches the logic of the unit across the port, the case that the top level already
  solved for the candidate units and the arbiter with reset copies of their own.

None of these paths appeared in another seed. The cure for each is a register or a reset copy
(the link reset registered before the slot logic, the retire decision registered before the
column counts, a reset copy for the band reader's request placed by the arbiter). They were not
made in this round, because any RTL change would need the whole run and the long simulations
again. The release rule, every clock on the committed seed and on at least one of the three
others, is therefore not met: the committed seed passes and seeds 2, 3 and 4 each miss one clock.
``seed_summary.py`` ends the run with ``FAIL no other seed meets every target``.

``placement.png`` is the routed placement of seed 1 of the release run of commit 5cbea6e (below),
drawn by ``make pnr-seeds`` from ``routed.json``, one colour per unit: engines red, scheduler and band reader orange, channel units
blue, resamplers green, candidate units purple, writer brown, SDRAM pair yellow, host dark grey,
overlays pink, capture light green.

The routed crossing delays of the units come from ``make cdc-routed-units`` (each unit routed out
of context on the RTL of commit 84ecf63): every listed crossing is within its bound, 4 in the
reset bridge, 9 in the capture port, 15 in the overlay unit, 22 in the SDRAM pair and 4 in the host
(whose three SPI pin synchronizers start at ports and are not routed out of context). The
smallest slack is 3.19 ns, on the SDRAM pair's read strobe into ``clk_capture`` (0.91 ns against
4.10 ns). The whole-image list of ``tools/cdc/crossings.txt`` was completed after this run (83
crossings, ``make cdc-top``), and ``make cdc-routed-seeds`` then checked every crossing on the
routed SDF of each seed of this run. The smallest slacks were 1.553, 1.286, 1.589 and 1.683 ns on
seeds 1 to 4, all on the SDRAM pads' falling-edge launch into ``dq_release_q`` (bound 4.1 ns).
Without the phase crossings they were 4.000, 4.186, 3.524 and 4.569 ns, on the overlay's
``frame_draw`` word (bound 11.11 ns).

An experiment routed the same four placements with ``--router router2 --tmg-ripup``. After 46
minutes seeds 1 and 2 were still in timing rip-up with every net routed, and seeds 3 and 4 still
had overused wires, so the run was stopped and the flow keeps the default router.

Fifth round: the seed cures of the closing run
----------------------------------------------

The fifth netlist holds the three cures named above (commit d5e9597: the link reset registered
before the controller's slot logic, the ring's retire decision registered, and the band reader's
request gated by a reset copy of its own), the engines' oldest-window flag from each engine's
registered one-hot copy (commit 0e91816), the band reader's boundary store and the five-slot
mailbox. It is the tree of commit aa15146, synthesized and routed with ``make -j4 pnr-seeds
GEOMETRY=full`` into a build folder of its own, with no allow-fail option. The reset check passed
with 29 reset drivers, each serving one unit. It filled 72,236 ``TRELLIS_COMB`` (86%), 44,603
flip-flops, 1,490 ``TRELLIS_RAMW``, 165 of 208 DP16KD (one more for the boundary store) and 60
MULT18X18D.

==================  ==========  ==========  ==========  ==========  ==========
Clock               Target      Seed 1      Seed 2      Seed 3      Seed 4
==================  ==========  ==========  ==========  ==========  ==========
``clk_core``        90 MHz      87.26 MHz   89.74 MHz   93.46 MHz   93.81 MHz
``clk_sdram``       125 MHz     155.11 MHz  136.02 MHz  142.03 MHz  137.46 MHz
``clk_capture``     125 MHz     244.02 MHz  238.89 MHz  244.80 MHz  226.71 MHz
``CAM0_PCLK``       75 MHz      84.55 MHz   91.73 MHz   85.40 MHz   97.27 MHz
``CAM1_PCLK``       75 MHz      102.93 MHz  100.16 MHz  99.93 MHz   98.46 MHz
sdram to capture    4.10 ns     2.40 ns     2.43 ns     2.38 ns     2.51 ns
Hold, worst slack   0 ns        0.259 ns    0.163 ns    0.259 ns    0.259 ns
Result                          FAIL        FAIL        PASS        PASS
Minutes             90 at most  39          51          46          45
==================  ==========  ==========  ==========  ==========  ==========

Every path that failed a seed of the closing run is gone: no seed has an sdram endpoint over
7.4 ns in the SDF listing (``runs/pnr/sdf_paths.py`` with ``--limit clk_core=10.5 --limit
clk_sdram=7.4``), and the core endpoints over 10.5 ns fall into two groups::

    seed 1 core   11.46 ns  cam[0].resample.row_index -> octave decode (1.90 ns route)
                            -> new-frame check (2.16 ns route) -> slot check (2.57 ns route)
                            -> cam[0].resample.take_go, 1 endpoint
    seed 2 core   11.14 ns  host.mailbox0 box RAM output (4.10 ns) -> byte select (2.08 and
                            1.66 ns routes) -> host.mailbox0.rd_data, 3 endpoints
    seed 3 core   10.70 ns  the same mailbox path, 1 endpoint
    seed 4 core   10.66 ns  the same mailbox path, 1 endpoint

Neither is a reset used as logic or a ready gated across a port. The resampler's path is a decode
of a register that the new-frame check and the row load both read, placed at the far end of the
unit, and the mailbox's path starts at a block RAM without an output register. Both are fixed in
commit a9f6b9e: the resampler keeps the octave of the picked and read rows in registers of their
own, and the mailbox registers the selected byte before the choice between header, box and zero,
which costs a core cycle of the SPI fetch (``doc/spec/pyramid.rst``, ``doc/spec/host.rst``).

Release run: commit a9f6b9e
---------------------------

The release runs of commit a9f6b9e (``make release-runs``, a clone of the commit in an empty
folder) synthesized the image once and routed it with ``make -j4 pnr-seeds GEOMETRY=full`` beside
the long simulations. The reset check passed (29 reset drivers, each serving one unit). The image
filled 72,215 ``TRELLIS_COMB`` (86%), 44,648 flip-flops, 1,490 ``TRELLIS_RAMW``, 165 DP16KD and
60 MULT18X18D. Every seed missed at least one clock, and ``seed_summary.py`` ended the run with
``FAIL committed seed 1 is FAIL``.

==================  ==========  ==========  ==========  ==========  ==========
Clock               Target      Seed 1      Seed 2      Seed 3      Seed 4
==================  ==========  ==========  ==========  ==========  ==========
``clk_core``        90 MHz      83.51 MHz   97.89 MHz   87.30 MHz   92.46 MHz
``clk_sdram``       125 MHz     122.03 MHz  123.40 MHz  143.99 MHz  107.33 MHz
``clk_capture``     125 MHz     241.60 MHz  231.86 MHz  225.17 MHz  210.08 MHz
``CAM0_PCLK``       75 MHz      73.02 MHz   93.76 MHz   95.64 MHz   104.54 MHz
``CAM1_PCLK``       75 MHz      90.18 MHz   95.84 MHz   106.15 MHz  112.13 MHz
sdram to capture    4.10 ns     2.47 ns     2.95 ns     2.53 ns     2.47 ns
Hold, worst slack   0 ns        0.163 ns    0.217 ns    0.217 ns    0.163 ns
Result                          FAIL        FAIL        FAIL        FAIL
Minutes             90 at most  59.7        51.2        49.6        58.0
==================  ==========  ==========  ==========  ==========  ==========

The worst path of each failing clock::

    seed 1 core    11.98 ns  host.mailbox1 box RAM at (8,22), 4.10 ns clock to output
                             -> byte select at (92,23) (3.62 ns route) -> rd_box_byte at (35,21)
                             (2.59 ns route)
    seed 1 sdram    8.19 ns  memory.controller.read_room at (124,87) (2.91 ns route)
                             -> write_ok -> burst_go -> promote -> cur_act_ok at (124,23)
    seed 1 CAM0    13.69 ns  CAM0_DE input register -> overlay paint logic -> box_rd_en
                             (3.75 ns route) -> cam[0].overlay.ram at (69,46), clock enable
    seed 2 sdram    8.10 ns  memory.controller.read_room at (123,66) (2.90 ns route)
                             -> the same burst decision
    seed 3 core    11.45 ns  cam[1].resample.take_scale -> new-frame and slot checks
                             (1.85, 2.95 and 3.40 ns routes, x 111 -> 77 -> 18 -> 101) -> take_go
    seed 4 sdram    9.32 ns  memory.controller.slot_full -> spare_fill -> wdata_fifo.rd_load
                             (3.78 ns route) -> wdata_fifo RAM at (31,46), clock enable

Four of the six paths end at, or start from, a block RAM placed far from the logic on its other
port: the write data FIFO's RAM followed its core-side writer to x 31, the mailbox's box RAM sat
at the left edge while its byte select was in the middle of the die, and the overlay's box RAM
was 45 columns from the overlay. The ``read_room`` register follows the read FIFO's level, and so
the read FIFO's RAM. The resampler's path is the same new-frame check as in the fifth round,
spread over the whole width of the die. Commit 8b84b2d anchors the block RAMs of the SDRAM pair,
the overlays and the mailboxes inside rectangles by their readers (``constraints/anchors.txt``,
applied by ``flow/floorplan.py`` on every route), holds the mailbox box word a cycle before its
byte select at the same fetch latency, and registers the resampler's scale decode with its input
cell.

Release run: commit 8b84b2d
---------------------------

The release runs of commit 8b84b2d routed the image with the block RAM anchors of
``constraints/anchors.txt`` (``make -j4 pnr-seeds GEOMETRY=full`` in a clone of the commit with an
empty build folder, no allow-fail option). The reset check passed (29 reset drivers, each serving
one unit), and the pre-place script fixed the 12 block RAMs on every seed. The image filled 72,425
``TRELLIS_COMB`` (87%), 44,792 flip-flops, 165 DP16KD and 60 MULT18X18D.

==================  ==========  ==========  ==========  ==========  ==========
Clock               Target      Seed 1      Seed 2      Seed 3      Seed 4
==================  ==========  ==========  ==========  ==========  ==========
``clk_core``        90 MHz      93.58 MHz   84.28 MHz   84.71 MHz   86.17 MHz
``clk_sdram``       125 MHz     160.10 MHz  144.95 MHz  150.78 MHz  153.61 MHz
``clk_capture``     125 MHz     250.38 MHz  262.26 MHz  216.59 MHz  218.91 MHz
``CAM0_PCLK``       75 MHz      115.01 MHz  101.62 MHz  111.50 MHz  103.99 MHz
``CAM1_PCLK``       75 MHz      95.31 MHz   95.21 MHz   94.45 MHz   90.03 MHz
sdram to capture    4.10 ns     2.34 ns     2.47 ns     2.48 ns     2.41 ns
Hold, worst slack   0 ns        0.259 ns    0.163 ns    0.258 ns    0.259 ns
Result                          PASS        FAIL        FAIL        FAIL
Minutes             90 at most  48.9        41.7        38.1        40.4
==================  ==========  ==========  ==========  ==========  ==========

The committed seed meets every clock and hold, but no other seed does, and ``seed_summary.py``
ended with ``FAIL no other seed meets every target``. The anchors did what they were for: every
seed's ``clk_sdram`` rose to 144.95 MHz or more (107.33 to 143.99 MHz in the run of a9f6b9e), the
pixel clocks to 90.03 MHz or more, and no seed has an sdram endpoint over 7.4 ns. The core clock
now fails on two groups (SDF listing, core endpoints over 10.5 ns)::

    seed 1 core   10.69 ns  frames.win_valid (3.66 ns route) -> engines.admit (1.92 ns route)
                            -> g_engine[4].admit (3.25 ns route) -> window LUT RAM write enable,
                            16 endpoints, met
    seed 2 core   11.87 ns  the same admission path into g_engine[7], 56 endpoints
                  10.93 ns  writer -> writer, 2 endpoints
    seed 3 core   11.80 ns  the same admission path into g_engine[0] and [6], 174 endpoints
    seed 4 core   11.61 ns  writer.pick_local -> stream frame LUT RAM -> send_camera
                            -> half_behind reset, routes of 2.90, 2.52 and 2.26 ns, 13 endpoints

The window offer of the scheduler's output slice fans out through the engines' admission decision
to the window LUT RAM write enables of all eight engines, which spread over the right two thirds
of the die; three routes of 2 to 4 ns make the path. The cure is a register stage for the offer
inside the engines, by the admission logic, with the ready taken a cycle earlier; it changes the
engines' handshake and their cycle model, and was not built. The writer's path is its stream
select crossing the writer twice. Three rounds with fixes taken from the reports (commits aa15146,
a9f6b9e and 8b84b2d) have not met the rule on a second seed, so the miss is listed. The best
figures are seed 1 of this run (every clock and hold) and seeds 3 and 4 of the fifth round (every
clock and hold, commit aa15146, with seed 1 at 87.26 MHz).

Release run: commit 7dbab51
---------------------------

Commit 7dbab51 adds the band cut and its rests, the share rule and ``drop_new_frame`` to the
scheduler and the writer, and holds ``FAULT_CAUSE`` at 0 through a camera's bridge reset. The
release runs routed it as before (``make -j4 pnr-seeds GEOMETRY=full`` in a clone of the commit
with an empty build folder). The image filled 72,813 ``TRELLIS_COMB`` (87%), 45,241 flip-flops,
165 DP16KD and 60 MULT18X18D. A route of the same netlist made beforehand in the working checkout
gave the same figures on every seed.

==================  ==========  ==========  ==========  ==========  ==========
Clock               Target      Seed 1      Seed 2      Seed 3      Seed 4
==================  ==========  ==========  ==========  ==========  ==========
``clk_core``        90 MHz      101.48 MHz  86.80 MHz   100.10 MHz  99.35 MHz
``clk_sdram``       125 MHz     148.70 MHz  144.51 MHz  150.29 MHz  148.28 MHz
``clk_capture``     125 MHz     240.56 MHz  256.67 MHz  260.28 MHz  251.95 MHz
``CAM0_PCLK``       75 MHz      109.87 MHz  106.15 MHz  109.17 MHz  101.40 MHz
``CAM1_PCLK``       75 MHz      94.08 MHz   91.75 MHz   94.76 MHz   89.86 MHz
sdram to capture    4.10 ns     2.65 ns     2.94 ns     2.32 ns     2.81 ns
Hold, worst slack   0 ns        0.259 ns    0.163 ns    0.259 ns    0.259 ns
Result                          PASS        FAIL        PASS        PASS
Minutes             90 at most  24.3        24.6        23.9        23.2
==================  ==========  ==========  ==========  ==========  ==========

``seed_summary.py`` ended with ``PASS on seed 1 and on seeds 3 4``, so the committed seed and two
others meet every clock and hold. The runs took about 24 minutes each on this machine, against 38
to 49 for the release 1.0 routes on an earlier one. The worst core paths of the passing seeds run
inside the scheduler (seed 1, 9.85 ns into the walker's column flags), inside the host's SPI
address register (seed 3, 9.99 ns) and through the writer's stream select (seed 4, 10.06 ns).
Seed 2 misses on the close handshake::

    seed 2 core   11.52 ns  frames.close_frame (3.10 ns route) -> cam[1] and cam[0] candidates
                            close ready, 3 LUTs at x 9 to 13 (2.76 ns route) -> frames.close_issue
                            at x 72 -> close_pick -> close_wanted reset (1.17 ns route)

The candidate units' close ready is combinational from the close frame, and the two candidate
units were placed on the left edge while the scheduler sat right of the middle. A registered
close ready at the candidate units would cut the loop; it is not built. The engines' admission
broadcast, which failed three seeds of release 1.0, is not the worst path on any seed of this
run, but it is unchanged.

Release run: commit ba19b0e
---------------------------

Commit ba19b0e adds to the scheduler the cut of a slot band of the head's camera, the window
latency sample and the late and urgent frames (``doc/spec/sched.rst``). The release runs routed it
as before. The image filled 73,665 ``TRELLIS_COMB`` (88%), 45,504 flip-flops, 165 DP16KD and 60
MULT18X18D. A route of the same RTL made beforehand in the working checkout gave the same figures
on every seed.

==================  ==========  ==========  ==========  ==========  ==========
Clock               Target      Seed 1      Seed 2      Seed 3      Seed 4
==================  ==========  ==========  ==========  ==========  ==========
``clk_core``        90 MHz      94.82 MHz   83.02 MHz   93.03 MHz   91.63 MHz
``clk_sdram``       125 MHz     141.20 MHz  146.71 MHz  153.40 MHz  139.90 MHz
``clk_capture``     125 MHz     248.14 MHz  223.61 MHz  240.15 MHz  218.48 MHz
``CAM0_PCLK``       75 MHz      110.49 MHz  95.78 MHz   99.21 MHz   103.58 MHz
``CAM1_PCLK``       75 MHz      90.88 MHz   89.86 MHz   86.21 MHz   86.86 MHz
sdram to capture    4.10 ns     2.44 ns     2.56 ns     2.32 ns     2.59 ns
Hold, worst slack   0 ns        0.259 ns    0.259 ns    0.258 ns    0.163 ns
Result                          PASS        FAIL        PASS        PASS
Minutes             90 at most  66.8        70.2        58.2        59.6
==================  ==========  ==========  ==========  ==========  ==========

The committed seed and two others meet every clock and hold. The core clock kept less margin than
in the route of 7dbab51 (94.82 against 101.48 MHz on seed 1), and each route took more than twice
as long (the placer's estimates of ``clk_core`` were 60.10 to 75.69 MHz, and the routers ran
about 500,000 iterations). The runs shared the machine with the long cases, the coverage run and
the netlist simulation, so part of the time is load; the route in the working checkout, with less
beside it, took 53 to 64 minutes. The worst core paths::

    seed 1  10.55 ns  cam[0].channels.phase (1.11 ns route) -> p1_settled -> half2_free
                      (1.36 ns route) -> p1_issue (2.15 ns route) -> half2_fifo.stored
    seed 2  12.05 ns  frames.win_valid (3.97 ns route) -> engines.admit (1.65 ns route)
                      -> g_engine[2].admit (4.00 ns route) -> ring_ram write enable
    seed 3  10.75 ns  frames.late -> pick_valid -> frames.take (2.55 ns route)
                      -> pick.started count
    seed 4  10.91 ns  frames.win_valid (3.74 ns route) -> engines.admit (3.93 ns route)
                      -> latency sample start -> probe_count enable

Seed 2 misses on the engines' admission broadcast, the path that failed three seeds of release
1.0. Two of the passing seeds' worst paths are new: the late flag now gates the band choice's
take, and the latency sample starts on the engines' ready. Registering the admission before the
sample starts would take the engines' ready out of the second, and the late flag could be folded
into the registered eligibility one cycle earlier; neither is built, since the release seeds pass.

Release run: commit 5cbea6e
---------------------------

Commit 5cbea6e replaces the scheduler's window balance and flush credit with a 32-bit balance of
engine time and its two comparisons against the claim limit (``doc/spec/sched.rst``). The release
runs routed it as before. The image filled 73,701 ``TRELLIS_COMB`` (88%), 45,517 flip-flops, 165
DP16KD and 60 MULT18X18D.

==================  ==========  ==========  ==========  ==========  ==========
Clock               Target      Seed 1      Seed 2      Seed 3      Seed 4
==================  ==========  ==========  ==========  ==========  ==========
``clk_core``        90 MHz      99.29 MHz   86.87 MHz   100.93 MHz  95.88 MHz
``clk_sdram``       125 MHz     150.24 MHz  145.60 MHz  162.92 MHz  161.42 MHz
``clk_capture``     125 MHz     269.25 MHz  202.02 MHz  258.40 MHz  243.25 MHz
``CAM0_PCLK``       75 MHz      109.15 MHz  116.13 MHz  112.45 MHz  111.30 MHz
``CAM1_PCLK``       75 MHz      90.93 MHz   93.97 MHz   96.13 MHz   94.43 MHz
sdram to capture    4.10 ns     2.50 ns     2.57 ns     2.44 ns     2.43 ns
Hold, worst slack   0 ns        0.259 ns    0.217 ns    0.163 ns    0.259 ns
Result                          PASS        FAIL        PASS        PASS
Minutes             90 at most  31.6        28.8        33.9        31.9
==================  ==========  ==========  ==========  ==========  ==========

The committed seed and two others meet every clock and hold, with more core margin than the
routes of ba19b0e (99.29 against 94.82 MHz on seed 1), and the routes took 29 to 34 minutes
against 58 to 70, with the same runs beside them. The worst core paths, read from the nextpnr reports::

    seed 1  10.07 ns  cam[0].candidates.keep.merge_state -> store0 address (4.80 ns route)
                      -> store0 block RAM
    seed 2  11.51 ns  frames.state -> kill_now -> late (2.19 ns route) -> frames.take
                      (1.86 ns route) -> pick_rest -> pick.started count
    seed 3   9.91 ns  host.spi.bus_addr (3.83 ns route) -> mailbox read header
                      (3.97 ns route) -> host.regs.error_flags
    seed 4  10.43 ns  writer.send_index -> send_buffer (2.36 ns route) -> send_camera
                      (2.11 ns route) -> writer.half_behind reset

Seed 2 misses on the late flag's path into the band choice's take, the worst path of seed 3 in
the route of ba19b0e. The new balance is on none of the four worst paths. Folding the late flag
into the registered eligibility a cycle earlier would take it out of the take; it is not built,
since the release seeds pass.
