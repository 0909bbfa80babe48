# mimulus-pdet

Production image of a two-camera pedestrian detector for city-bus blind-spot warning, in
Verilog, on a Lattice LFE5U-85F (speed grade 8, CABGA554) with a frozen board pinout. The unit
passes both live 1280x720 feeds to its video outputs with the newest detection boxes drawn on
them, and reports people to the vehicle controller through an SPI register port and mailbox.
Detection follows the aggregate channel features method: LUV, gradient magnitude and six
orientation channels in 4x4 cells, three computed octaves and seven resampled scales, 128x64
windows scored by 2048 depth-2 boosted trees with soft-cascade exit, and greedy suppression.

This is release 1.2, made from commit ba19b0e. Every full-size figure below comes from the release
runs of that commit, made once from a clean checkout into an empty build folder
(`make release-runs`), unless it names another commit. Later commits change documents and run
records only. Release 1.2 mends the engine share of release 1.1 (commit 7dbab51) while a band of
the head's camera waits behind it, and starts no window that a frame's timer would flush.

- `doc/specification.rst`: the design, its fixed-point arithmetic, the units, their budgets and
  resources, the floorplan, the clock and reset plan, the timing budgets and the release checks.
- `doc/interface.rst`: the interface guide: ports and pins, sensor and video timing, SPI protocol,
  registers, mailbox, interrupts, bring-up, and the outcome wherever two requests meet.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/`: records of the runs that decided something, with their figures.

## Test command

```
make test
```

`make test` checks the generated constant tables and the pin table, builds and tests the bit-exact
reference model, checks the pin map against the frozen list, lints the top level, runs every unit
testbench and the eighteen short top-level cases at 320x256, checks the whole-image crossing list and
the SPI pin budget check against planted faults, compares the register map of the interface guide
with the host RTL and the testbench, synthesizes the whole 1280x720 design, checks that no reset
register serves two units, packs it for the device and runs the planted-fault table. CI runs it
through `.ci/run`, which installs the Debian packages it uses. Runs outside CI:

| Command | What it does |
|---|---|
| `make release-runs RELEASE_FOLDER=DIR` | every release run below on one commit (`RELEASE_COMMIT`, default `HEAD`), cloned into an empty folder, several side by side; 69 minutes for release 1.1, 168 for release 1.2 |
| `make -j4 pnr-seeds GEOMETRY=full` | place and route of the whole image on seeds 1 to 4 side by side, each with the clock, hold, crossing and picture checks |
| `make pnr GEOMETRY=full`, `make bit-seeds` | the committed seed alone; the bitstream of the committed seed of the last four-seed run |
| `make tb-long` | the five long full-size cases (`tb-limit-inphase`, `tb-limit-phase`, `tb-budget-long`, `tb-deep-full`, `tb-cut-full`, one target each, 45 to 59 minutes each in the release runs of ba19b0e, five side by side) |
| `make tb-full` | the four-frame full-size case on the budget table |
| `make tb-share-sweep` | the engine share of `deep-share` at camera offsets of 0.9 to 1.7 ms in steps of 0.025 ms and of both return cases in steps of 0.05 and 0.1 ms, 59 short cases, with a table of every figure in `build/tb/ci/share_sweep.txt` |
| `make coverage`, `make netlist-smoke`, `make four-state` | line coverage, the smoke case on the synthesized netlist, the four-state Icarus run |
| `make model`, `make model-planted` | Murphi models of the buffer ownership protocol and the ring pipeline, and their planted bugs |
| `make cdc-top`, `make cdc-routed-seeds` | the whole-image crossing list against the netlist, and every crossing's routed delay on each seed |
| `make spi-budget-seeds` | the SPI pin budget recomputed from each seed's routed SDF against the interface guide |
| `make floorplan-report SEED=1` | each unit's region from the routed placement, written to `doc/spec/floorplan_regions.rst` |
| `make engines-rate`, `make engines-scattered` | the engines alone: fetch rate and the scattered deep-window case |
| `make scenes tables rates limit-table` | synthetic scenes, the tree tables, the detection rates and the limit table |
| `make -C cyclemodel run` | cycle model of the engines, crossbar and ring |
| `make unit-resources` | the resource table of `doc/spec/unit_resources.rst` |

## Status of release 1.2

### Met

- **Every clock and hold on the committed seed and two others** (`make -j4 pnr-seeds
  GEOMETRY=full`, release runs of ba19b0e, `runs/pnr/`): seed 1 routes `clk_core` at 94.82 MHz
  (target 90), `clk_sdram` at 141.20 MHz (125), `clk_capture` at 248.14 MHz (125) and the pixel
  clocks at 110.49 and 90.88 MHz (75), with hold met (worst slack 0.259 ns) and the
  SDRAM-to-capture crossing at 2.44 ns (limit 4.10 ns), with no allow-fail option. Seeds 3 and 4
  also meet every clock and hold (`clk_core` 93.03 and 91.63 MHz); seed 2 misses `clk_core` at
  83.02 MHz (see Known issues). The image fills 73,665 `TRELLIS_COMB` (88%), 45,504 flip-flops,
  165 of 208 DP16KD and 60 MULT18X18D. The route anchors twelve block RAMs by their readers
  (`constraints/anchors.txt`) and places everything else freely.
- **Every clock crossing listed, synchronized and bounded.** `tools/cdc/crossings.txt` lists all
  83 crossings of the image with their clocks, signals, synchronizer kind and routed bound, and
  `make cdc-top` passes on the release netlist; it fails on an unlisted crossing and on a
  synchronizer of another kind (`make cdc-selftest-top`, in `make test`) and on a planted
  unsynchronized crossing in the whole image (`make cdc-plant-top`). `make cdc-routed-seeds`
  checks every crossing's routed delay against its bound on each seed: all 83 are within their
  bounds on seeds 1 to 4, with the smallest slack 1.508 ns (the SDRAM pads' falling-edge launch,
  bound 4.1 ns). The arithmetic is in the specification's clock section.
- **Interface budgets** for both sensor inputs, both video outputs, the SDRAM read, write and
  command paths and the SPI port, with every assumed board or device figure marked and the place
  where it would be measured (`doc/spec/timing.rst`). `make spi-budget-seeds` recomputes the SPI
  figures from each routed seed's SDF against the interface guide: every seed passes (smallest
  margin 2.362 ns, MISO hold on seed 3).
- **Hand-off:** the pin and bank plan (every port with pin, bank, bank voltage, I/O standard,
  direction, drive and slew, held by `make pincheck` and `tools/pin_table.py --check`), the clock
  and reset plan (every clock with its source, frequency, phase and PLL settings, every reset with
  its synchronizer, delay and units), the floorplan (each unit's region from the routed placement
  of the release seed, `doc/spec/floorplan_regions.rst`, generated by `make floorplan-report
  SEED=1` from ba19b0e), and the interface guide.
- **Long full-size cases** (`make tb-long`, ba19b0e, `runs/release/`): on the limit table (30.1
  to 31.9 trees a window) and on the budget table, twelve 1280x720 frames a camera, cameras in
  phase and 0.37 frame periods apart, every frame closes good and matches the model bit for bit in
  1,814,424 octave cells, 3,105,360 window scores, 814 candidates, 44 mailbox lists and every
  output pixel. Lists reach the mailbox at most 5.05 ms after the last line (bound 33.3 ms), every
  good list stays readable for at least 65.9 ms, and video passes in 4 pixel clocks. On the deep
  table seven frames a camera close partial with each camera given 49.7 to 50.3% of each frame
  pair's windows, all 1,953,998 reported window scores match, and lists arrive within 31.99 ms. A 75 ms cut of camera 1's clock is flagged after 232 us, the camera recovers
  without a reset, and camera 0 closes all 11 frames good. The only failed check is the listed
  fetch rate.
- **Four-frame full-size case** (`make tb-full`, ba19b0e): every check of four frames a camera on
  the budget table passes except the listed fetch rate (615.5 million a second); all eight frames
  close good with 129,390 windows each.
- **Short top-level cases** (`make tb-short`, in `make test`, ba19b0e): harness, smoke, stalls,
  faults, resets, table, kept, follow-fault, cause-reset, deep-share, deep-share-0.9,
  deep-share-1.4, deep-share-1.7, return-share and return-share-early pass every check. `kept`
  runs a good frame followed once by a bad frame and once by a dropped frame; the host reads the
  good list after the close that follows it and again as the previous list, and the overlay draws
  its boxes. It fails on the RTL before the fix (commit d5e9597), as design review row D9 records.
- **A fault after a good frame leaves that frame good.** In `follow-fault` a good frame followed
  by two lines with no VSYNC, or by a 3-clock VSYNC a few clocks after its last line, closes good
  with every window scored 427 to 472 us after its last line, the faulty frame closes bad with
  `FAULT_CAUSE` 4 or 5, and the next frame is dropped. On release 1.0 both good frames closed
  partial at their 1 ms timer. Frame control now refuses only frames that start while an untaken
  frame's buffer is held (`drop_new_frame`), so the held frame's last cells are still written
  (`runs/sched/`).
- **`FAULT_CAUSE` is 0 after a reset of a camera without a clock.** In `cause-reset`
  `CAMERA_STATUS` reads 0x01 after a requested core reset and after `HOST_RESET_N` with the
  camera's pixel clock stopped (0x31 on release 1.0).
- **The cameras share the engines when windows outlast a band** (design review D6,
  `doc/spec/sched.rst`, "Band choice" and "Late and urgent frames", `runs/sched/`). The ring cuts
  the head band when the other camera has been owed windows for a sixteenth of `CLOSE_TIMER`,
  together with a band of the head's camera in the reader's slot, and hands both back. Frame
  control starts no window that its frame's timer would flush, and serves first a frame that can
  take only one more engine fill. With every window 2048 trees, camera 0 scores 53.7% of the
  windows of frames 1 to 3 in `deep-share` (camera 1 1.17 ms behind), 46.1, 46.6 and 53.3% at
  0.9, 1.4 and 1.7 ms (54.4, 54.4 and 40.6% on release 1.1), and after camera 1 returns from a
  stopped clock 53.8% of the windows given and of those scored in both `return-share` cases
  (scored 59.7 and 65.6% on release 1.1). No frame of these cases is killed with a window in the
  engines. In the scheduler testbench `deep_share` gives camera 0 50.7%, and `slot_share` gives
  an owed camera a window within 22,667 cycles (bound 35,600; 82,600 to 87,300 on release 1.1).
- **Release checks** (`runs/release/`, ba19b0e): line coverage of the short cases 96.2% of the RTL
  lines (4,978 of 5,174, bar 90%); the four-state Icarus run shows all 23 control outputs known
  from 0.071 us after power-up and every SDRAM command's address known. The bitstream of the
  committed seed packs with `ecppack` (1,810,455 bytes compressed, not committed). The smoke case
  passes every check on the synthesized netlist with the device's cell models (21.42 ms simulated
  in 5,929 s).
- **Engines alone** (ba19b0e and `runs/engines/`): the fetch rate of the engines alone at full
  size is 656.9 million a second against the cycle model's 668.4. The scattered deep-window case
  takes 29.72 ms on the RTL engines against 27.35 ms in the cycle model and the 33.3 ms bound.
  `detect_engines` routes alone at 130.96, 123.59, 123.85 and 132.68 MHz on seeds 1 to 4 (commit
  0e91816, target 120).
- **Units alone at a third above their clocks** (records in the units' sections of `doc/spec/`):
  `host` 139.3 MHz, `resample_group` 146.7 and 146.9 MHz and `pyramid_writer` 152.7 and 149.5 MHz
  (commit 8b84b2d); `detect_sched` with the band reader 129.40, 123.66 and 125.90 MHz on seeds 1
  to 3 (commit 9943a39, worst path of seed 2 in the band smoother); `pyramid_writer` 146.80 and 144.38 MHz, the band reader 132.84 MHz and
  `capture_port` 185.80 MHz core and 198.45 MHz pixel clock (commit 523d21e, sources unchanged
  since); `overlay_unit` 159.6 MHz core and 132.0 MHz pixel clock and `sdram_pair` 177.8 and 182.0
  MHz on `sdram_clk` against 167 (commit aa15146); channel unit 137.1 and 143.1 MHz (commit
  1e04866); candidate unit 139.4 MHz (commit 29f1981).
- **A good list is never hidden by the close that follows it** (design review D9, now major). The
  mailbox keeps the newest and the previous good or partial list of each camera, each readable for
  at least one frame period; a bad, lost or dropped close reaches the host as `CLOSE_FRAME`,
  `CLOSE_STATUS`, its counter and the list interrupt; the overlay keeps drawing the newest good or
  partial list under the age rule. `make host-test` soaks the mailbox with 200 frames of random
  and held reads.
- **SDRAM request in the first cycle after an SDRAM reset:** the reset bench of `make sdram-test`
  holds a client request across the end of `rst_sdram` and checks that it is not taken during the
  reset, not lost, and completes with the right data; it fails on a planted port that accepts
  during reset.
- **Murphi** (`make model`, ba19b0e): the buffer ownership model passes with 18,274,209 states
  (220 s) and the ring model of `sched_ring.v`, with its registered retire decision, with 434,259
  states (29 s); all eight planted protocol bugs of `make model-planted` are found (run on the
  same RTL).
- **One reset register per unit:** `make synth` runs `flow/reset_check.py`, which passes on the
  release netlist (29 reset drivers, each serving one unit) and fails on a planted tie.
- **Tree tables** (`runs/scenes/`): the budget table averages 24.36 trees a window on 120
  full-size test frames (target at most 32), the deep table 58.99 (target at least 48). Recall
  0.789 of the people a window can reach, 0.042 false positives a frame, measured by the model.
- **Pin plan:** 187 ports on their CABGA554 sites and banks; `make pincheck` fails on any moved,
  missing or re-typed pin.
- **SDRAM pair:** 88.6% data-bus efficiency on the pyramid pattern (`make sdram-test`), against
  the 70% the budget assumes; the bus model checks every device timing rule.
- **Planted faults** (`tests/mutants.tsv`, `make mutants`): rows 1 (pin move), 2, 4, 7 and 8 are
  caught, row 8 by the candidate testbench's watchdog (`FAIL watchdog: list_publish missing ...`
  in under a minute); row 6 is listed as equivalent with its reason; rows 3 and 5 left the table
  when their lines were removed from the RTL. A row that times out or ends with no FAIL line
  fails.
- Every unit testbench passes bit-exact against the model (`make unit-tests`).

### Not met

- **Sustained fetch rate at full size:** 637.7 million fetches a second on the limit table in both
  phases and 615.6 on the budget table (615.5 in `make tb-full`), against 650 million a second.
  Listed misses in `tests/known_misses.txt`; see Known issues.
- **Previous-frame boxes:** the video carries the list of frame N - 2, not of the previous frame.
  See Known issues.
- **LUT and block RAM estimates:** 70,180 LUTs and 165 block RAMs against the customer's 47,400
  and 144. See Known issues.

## Known issues

- **Core clock on seed 2, and slimmer core margins.** Seed 2 of the release route misses
  `clk_core` at 83.02 MHz on the engines' window admission broadcast (12.05 ns, routes of 3.97 and
  4.00 ns), the path that failed three seeds of release 1.0; on release 1.1 it missed on the close
  handshake. Seeds 1, 3 and 4 meet every clock, so the committed seed and two others pass, but at
  94.82, 93.03 and 91.63 MHz against 101.48, 100.10 and 99.35 MHz on release 1.1. Two of those
  worst paths are new with the late and urgent frames: the late flag gates the band choice's take
  (seed 3, 10.75 ns), and the latency sample starts on the engines' ready (seed 4, 10.91 ns).
  Registering the admission before the sample and folding the late flag into the registered
  eligibility would take both out; neither is built. The routes took 58 to 70 minutes each in the
  release runs, against about 24 for release 1.1, with 90 minutes allowed (`runs/pnr/`).
- **Fetch rate.** 637.7 million fetches a second on the limit table in both phases and 615.6 on
  the budget table (release runs of ba19b0e, as on 7dbab51), against 650 million a second. Every frame still
  completes at the limit. The band reader keeps each row's boundary cells between chunks (design
  review D10), which raised the limit case from 634.2 and the budget case from 606.6 (commit
  84ecf63). Stall counts of the long cases on commit aa15146 (`runs/bands/fetch_rate.rst`) put
  most of the remaining gap in cycles where the reader moves words at its top rate after the
  64-column ring has capped its lead; only 1.1 to 1.2% of the busy cycles wait on the ring limit
  itself. A deeper ring or a client port of more than one word a cycle would each help; neither is
  built, and which one alone reaches 650 was not simulated.
- **Engine share by whole fills.** With windows that outlast a band, the engines pass between the
  cameras by whole engine fills (133 windows, 0.75 ms, in the short cases), so three frames of one
  camera may be given one fill more than the other's: camera 0's scored share of frames 1 to 3
  lies near 46 or 54% rather than 50% (46.1 to 54.3% at camera offsets of 0.9 to 1.7 ms, eight of
  them probed in a copy of the testbench, `runs/sched/`), inside the check's 45 to 55% with little
  room. An urgent frame keeps the head without a share cut until it turns late, which may hold an
  owed camera past the share wait by up to one window latency; the scheduler testbench's wait
  bound does not allow for that, and no seed of `slot_share` came near it (longest wait 22,667
  cycles against 35,600). A frame that would have scored its last windows within an eighth of a
  latency of its timer closes partial instead, and a band whose last window was admitted in the
  cycles before its frame turned late is not counted done. Each cut also re-reads up to 64
  columns of the rest; at the budget no band holds the head for the 2 ms wait of the reset
  `CLOSE_TIMER`, so no cut happens there.
- **Engine flush not reached by the short cases.** Since no frame of the short cases is now
  killed with a window in the engines, the engines' flush sequence (`detect_engines.v`, 21 lines)
  is not run in the coverage of the short cases (83.1% of that file, 96.2% of all RTL lines); the
  engines testbench still flushes frames with windows in flight.
- **Previous-frame boxes.** The requirement that video carry the previous frame's boxes conflicts
  with the customer's own rate figures: no k = 0 band is complete before line 188, 42% of the
  windows become ready after line 540, and the last bands must be read back after the last line,
  so a list completes after the 1.33 ms vertical blanking (up to 5.2 ms in the long cases). The
  overlay draws the newest good or partial list complete at vertical sync, two frames old, and the
  mailbox header of each frame says which list was drawn. The mailbox bound, which carries the
  warning time, is met. The arithmetic is in the specification's latency section.
- **LUT count over the estimate.** The units take 70,180 LUTs against the customer's estimate of
  47,400 (`doc/spec/unit_resources.rst`, generated from the RTL of the release, with the cause of
  each row's difference in the specification's resources section), and the release image packs
  into 73,665 `TRELLIS_COMB`. The largest differences are the window cache and band reader (10,444
  against 3,000 for the writer row), the engines (23,822 against 18,000), the channel units
  (14,270 for two against 11,600) and the candidate units (5,684 against 2,400, sized for 2048
  candidates). The estimate is neither padded nor cut to.
- **Block RAM over the estimate.** 165 against 144, from the channel line buffers, the
  2048-candidate stores, the capture FIFOs and the band reader's boundary store (specification,
  "Sizes, rates and margins").
- **Few placement constraints.** The units are placed without regions: anchoring the block RAMs of
  every unit made the placer's estimate worse on every clock, and region placement of the whole
  image did not finish legalisation (`doc/spec/floorplan.rst`). Only twelve block RAMs are
  anchored. The hand-off floorplan records where each unit lands on the release seed.
- **Crossing check limits.** `make cdc-top` checks the structure of each crossing (kind,
  synchronizer, signals) but not the protocol that holds a quasi-static word still, which rests on
  the specification's argument and the unit testbenches. Where the SDF has no setup check (a
  flop's direct M input), the routed check bounds the path delay alone.
- **Interface budgets rest on assumed figures.** The SDRAM read and write margins (0.85 ns
  smallest) use assumed board trace and device figures, marked in `doc/spec/timing.rst`. The
  sensor input budget depends on the global clock's insertion delay, which neither nextpnr's SDF
  and report nor the Trellis database gives; it holds if that delay lies between 0 and 5.65 ns.
  The SPI figures of the interface guide follow from SPI routes budgeted at 4.5 to 8.5 ns, and
  `make spi-budget-seeds` checks them on every seed. An earlier version of the guide gave one
  route's own figures (MISO held 36 ns, valid 53 ns), which seed 2 of the route of aa15146 missed;
  the guide now gives 33 and 56 ns.
- **Murphi models leave out** the second camera, the disable sequence and more than one row a
  frame in the buffer model, and the ring model uses 8 columns; `doc/spec/frames.rst` lists them.
  Neither model has the band cut and its rest, the slot cut, or late and urgent frames, and the
  buffer model's writer discards by `drop_buffer` alone, without `drop_new_frame`.
- **Mailbox under a long read.** A read that holds its select while three or more good or partial
  lists of its camera are published loses the oldest of them, because the mailbox has five slots
  (the interface guide says so). At 30 frames a second that needs a select held for about two
  frame periods.
- **Checks not seen failing.** The SDRAM reset bench's checks of a ready with no word owed, error
  data, the reset count, the re-initialisation order and FIFO overflow fail on planted faults in
  `make sdram-test`. Its checks of `port_up` during reset and of the memory's re-initialisation
  fail only on broken expectations, because no one-line plant provokes them, and its checks of a
  read word with no read outstanding, differing `port_up` outputs, a command taken while `port_up`
  is low outside a reset and the bus model stopping the run were never seen failing. That the
  FIFOs hold their valid low in the first cycle of a link reset was confirmed by reading the RTL
  only. `make regmap-check` compares the register map of the guide, the RTL and
  `tb/top/host_map.h` by address, size and access, not by bit position, reset value or clear rule.
  `make sdram-timing` counts on nextpnr's exit code for a missed clock, which was not seen
  failing.
- **Build folders.** `BUILD=` does not move the reference model's library, which `tb/top/top.mk`,
  `rtl/video/video.mk` and `model/Makefile` keep in `build/model`, and two unit makefiles give its
  recipe twice, which make reports as a warning.
- **Release check limits.** The four-state run covers the power-up reset with idle sensors; no
  fault was planted in the synthesized netlist itself; a reset left off a state register whose
  unknown value falls into a `case` default is not caught by the units' reset tests.
- **Case limits of the new short cases.** `cause-reset` checks `FAULT_CAUSE` after a requested
  core reset and after `HOST_RESET_N` with the pixel clock stopped, but not after a power-up with
  random flip-flop values, because Verilator's random start also scrambles the reset
  synchronizers and stops the bench. `follow-fault` drives VSYNC for 40 clocks with the first DE
  1,078 clocks after it and the bench's pixel clock offsets, not exactly the lines of the defect
  report. In the pyramid unit testbench a refused frame's first cell never met chunks of the held
  frame still waiting on the same scale, so that order was not exercised.
- **SDRAM phase and window bench.** With the cross-bank buffer spread now charged, the first write
  word keeps 0.85 ns at the 0.4 ns capture phase, and a 0.2 ns phase would leave 1.05 ns as the
  smallest SDRAM margin (`doc/spec/timing.rst`, worked out, not routed or simulated); the phase is
  unchanged. The SDRAM read window bench (`sdram-window`) still runs the corners without the
  0.100 ns pad route and the 0.050 ns input route that the budget now adds.
- **Slim unit margins.** `detect_engines` alone reaches 123.59 and 123.85 MHz on seeds 2 and 3, 3%
  above its 120 MHz unit target, on the admission broadcast and the crossbar's response data.
- **Static placer on the channel unit alone.** Out of context, `--placer static` did not converge
  on the channel unit, so its unit figures come from the heap placer.
- **Candidate stall bound.** The candidate testbench does not hold the early frame F + 2 case to
  the stall bound, because a candidate of F + 2 in the input register stalls the next F + 1
  candidate (`doc/spec/candidates.rst`).
- **Release run record.** The release script ran every run of ba19b0e in one clone and ended
  with `release: PASS` after 2 hours 48 minutes (`runs/release/`); its last stage (crossing, SPI,
  floorplan and bitstream runs) was also run by hand in the same clone while the netlist
  simulation still ran; the script's own `cdc-top` and `bit-seeds` then found those results up
  to date, and its other runs of that stage gave the same figures. `make unit-resources`, `make model-planted` and the
  units' out-of-context timing are not part of the release runs; they were run on the same RTL
  outside the script, and the figures of units whose sources did not change name earlier commits.
