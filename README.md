# mimulus-pdet

Production image of a two-camera pedestrian detector for city-bus blind-spot warning, in
Verilog, on a Lattice LFE5U-85F (speed grade 8, CABGA554) with a frozen board pinout. The unit
passes both live 1280x720 feeds to its video outputs with the newest detection boxes drawn on
them, and reports people to the vehicle controller through an SPI register port and mailbox.
Detection follows the aggregate channel features method: LUV, gradient magnitude and six
orientation channels in 4x4 cells, three computed octaves and seven resampled scales, 128x64
windows scored by 2048 depth-2 boosted trees with soft-cascade exit, and greedy suppression.

This is release 1.3, made from commit 5cbea6e. Every full-size figure below comes from the release
runs of that commit, made once from a clean checkout into an empty build folder
(`make release-runs`), unless it names another commit. Later commits change documents, run
records and the known-miss list only. Release 1.3 mends the engine share of release 1.2 (commit
ba19b0e) at camera offsets where an urgent frame took the fill that the balance owed the other
camera: the balance counts engine time, and an urgent frame goes first only while the other camera
is owed no more than half a fill. The release script ended with `release: FAIL`, on the camera
share of `deep-full`'s first partial frame pair (see Not met).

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
| `make release-runs RELEASE_FOLDER=DIR` | every release run below on one commit (`RELEASE_COMMIT`, default `HEAD`), cloned into an empty folder, several side by side; 69 minutes for release 1.1, 168 for release 1.2, 75 for release 1.3 |
| `make -j4 pnr-seeds GEOMETRY=full` | place and route of the whole image on seeds 1 to 4 side by side, each with the clock, hold, crossing and picture checks |
| `make pnr GEOMETRY=full`, `make bit-seeds` | the committed seed alone; the bitstream of the committed seed of the last four-seed run |
| `make tb-long` | the five long full-size cases (`tb-limit-inphase`, `tb-limit-phase`, `tb-budget-long`, `tb-deep-full`, `tb-cut-full`, one target each, 19 to 23 minutes each in the release runs of 5cbea6e, five side by side) |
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

## Status of release 1.3

### Met

- **Every clock and hold on the committed seed and two others** (`make -j4 pnr-seeds
  GEOMETRY=full`, release runs of 5cbea6e, `runs/pnr/`): seed 1 routes `clk_core` at 99.29 MHz
  (target 90), `clk_sdram` at 150.24 MHz (125), `clk_capture` at 269.25 MHz (125) and the pixel
  clocks at 109.15 and 90.93 MHz (75), with hold met (worst slack 0.259 ns) and the
  SDRAM-to-capture crossing at 2.50 ns (limit 4.10 ns), with no allow-fail option. Seeds 3 and 4
  also meet every clock and hold (`clk_core` 100.93 and 95.88 MHz); seed 2 misses `clk_core` at
  86.87 MHz (see Known issues). The image fills 73,701 `TRELLIS_COMB` (88%), 45,517 flip-flops,
  165 of 208 DP16KD and 60 MULT18X18D. The route anchors twelve block RAMs by their readers
  (`constraints/anchors.txt`) and places everything else freely.
- **Every clock crossing listed, synchronized and bounded.** `tools/cdc/crossings.txt` lists all
  83 crossings of the image with their clocks, signals, synchronizer kind and routed bound, and
  `make cdc-top` passes on the release netlist; it fails on an unlisted crossing and on a
  synchronizer of another kind (`make cdc-selftest-top`, in `make test`) and on a planted
  unsynchronized crossing in the whole image (`make cdc-plant-top`). `make cdc-routed-seeds`
  checks every crossing's routed delay against its bound on each seed: all 83 are within their
  bounds on seeds 1 to 4, with the smallest slack 1.529 ns (the SDRAM pads' falling-edge launch,
  bound 4.1 ns). The arithmetic is in the specification's clock section.
- **Interface budgets** for both sensor inputs, both video outputs, the SDRAM read, write and
  command paths and the SPI port, with every assumed board or device figure marked and the place
  where it would be measured (`doc/spec/timing.rst`). `make spi-budget-seeds` recomputes the SPI
  figures from each routed seed's SDF against the interface guide: every seed passes (smallest
  margin 0.564 ns, MOSI setup before the SCLK rise on seed 2).
- **Hand-off:** the pin and bank plan (every port with pin, bank, bank voltage, I/O standard,
  direction, drive and slew, held by `make pincheck` and `tools/pin_table.py --check`), the clock
  and reset plan (every clock with its source, frequency, phase and PLL settings, every reset with
  its synchronizer, delay and units), the floorplan (each unit's region from the routed placement
  of the release seed, `doc/spec/floorplan_regions.rst`, generated by `make floorplan-report
  SEED=1` from 5cbea6e), and the interface guide.
- **Long full-size cases** (`make tb-long`, 5cbea6e, `runs/release/`): on the limit table (30.1
  to 31.9 trees a window) and on the budget table, twelve 1280x720 frames a camera, cameras in
  phase and 0.37 frame periods apart, every frame closes good and matches the model bit for bit in
  1,814,424 octave cells, 3,105,360 window scores, 814 candidates, 44 mailbox lists and every
  output pixel. Lists reach the mailbox at most 5.03 ms after the last line (bound 33.3 ms), every
  good list stays readable for at least 65.4 ms, and video passes in 4 pixel clocks. On the deep
  table the frames from frame 2 on close partial, all 1,953,768 reported window scores match, and
  lists arrive within 31.99 ms; its camera share fails on the first partial pair (see Not met). A
  75 ms cut of camera 1's clock is flagged after 232 us, the camera recovers without a reset, and
  camera 0 closes all 11 frames good. Apart from `deep-full`'s share, the only failed check is the
  listed fetch rate.
- **Four-frame full-size case** (`make tb-full`, 5cbea6e): every check of four frames a camera on
  the budget table passes except the listed fetch rate (615.5 million a second); all eight frames
  close good with 129,390 windows each.
- **Short top-level cases** (`make tb-short`, in `make test`, 5cbea6e): harness, smoke, stalls,
  faults, resets, table, kept, follow-fault, cause-reset, deep-share, deep-share-0.9,
  deep-share-0.97, deep-share-1.4, deep-share-1.455, deep-share-1.7, return-share,
  return-share-early and return-share-1.15 pass every check. `kept`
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
  `doc/spec/sched.rst`, "Band choice" and "Late and urgent frames", `runs/sched/`). The balance
  counts engine time, the windows of each camera in the engines while the other camera has a band
  waiting. The ring cuts the head band once the other camera has been owed engine time for a
  sixteenth of `CLOSE_TIMER`, together with a band of the head's camera in the reader's slot, and
  hands both back. Frame control starts no window that its frame's timer would flush, and serves
  first a frame that can take only one more engine fill unless the other camera is owed more than
  half a fill. With every window 2048 trees, `make tb-share-sweep` gives camera 0 45.2 to 53.9% of
  the windows scored in frames 1 to 3 at all 33 camera offsets from 0.9 to 1.7 ms in steps of
  0.025 ms (46.0 to 61.5% with seven offsets outside 45 to 55% on release 1.2). The short cases
  `deep-share-0.97`, `deep-share-1.455` and `return-share-1.15` give 50.0, 50.6 and 49.8% (58.1,
  58.2 and 61.2% on release 1.2), and the return cases pass at 24 of the sweep's 26 offsets (see
  Known issues). No frame of these cases is killed with a window in the engines. In the scheduler
  testbench `deep_share` gives camera 0 50.2%, and `slot_share` gives an owed camera a window
  within 31,276 cycles (bound 35,600).
- **Release checks** (`runs/release/`, 5cbea6e): line coverage of the short cases 95.9% of the RTL
  lines (4,959 of 5,170, bar 90%); the four-state Icarus run shows all control outputs known from
  0.060 us after power-up and every SDRAM command's address known. The bitstream of the committed
  seed packs with `ecppack` (1,795,515 bytes compressed, not committed). The smoke case passes
  every check on the synthesized netlist with the device's cell models (21.195 ms simulated in
  1,780 s).
- **Engines alone** (5cbea6e and `runs/engines/`): the fetch rate of the engines alone at full
  size is 656.9 million a second against the cycle model's 668.4. The scattered deep-window case
  takes 29.72 ms on the RTL engines against 27.35 ms in the cycle model and the 33.3 ms bound.
  `detect_engines` routes alone at 130.96, 123.59, 123.85 and 132.68 MHz on seeds 1 to 4 (commit
  0e91816, target 120).
- **Units alone at a third above their clocks** (records in the units' sections of `doc/spec/`):
  `host` 139.3 MHz, `resample_group` 146.7 and 146.9 MHz and `pyramid_writer` 152.7 and 149.5 MHz
  (commit 8b84b2d); `detect_sched` with the band reader 122.09 MHz on seed 1 (commit 5cc8364,
  worst path in the band smoother; 129.40, 123.66 and 125.90 MHz on seeds 1 to 3 at 9943a39); `pyramid_writer` 146.80 and 144.38 MHz, the band reader 132.84 MHz and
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
- **Murphi** (`make model`, 5cbea6e): the buffer ownership model passes with 18,274,209 states
  (220 s) and the ring model of `sched_ring.v`, with its registered retire decision, with 434,259
  states (17 s); all eight planted protocol bugs of `make model-planted` were found on the RTL of
  ba19b0e (not run on 5cbea6e; the models are unchanged).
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
- **Camera share of `deep-full`'s first partial frame pair:** camera 0 is given 98,981 windows and
  camera 1 119,506 in frame 2 (45.3%), more than the case's 9,760 apart; the later pairs lie within
  6,986. Listed in `tests/known_misses.txt` from commit 6a04e74 on, after the release runs. See
  Known issues, "Windows of unequal scenes".
- **Engine share after a return at two offsets:** `return-share-1.500` and `return-share-1.550` of
  `make tb-share-sweep` give camera 0 43.9 and 55.9% of the windows given and scored (listed). See
  Known issues.
- **LUT and block RAM estimates:** 70,249 LUTs and 165 block RAMs against the customer's 47,400
  and 144. See Known issues.

## Known issues

- **Core clock on seed 2.** Seed 2 of the release route misses `clk_core` at 86.87 MHz on the
  late flag's path into the band choice's take (11.51 ns, routes of 2.19 and 1.86 ns), the worst
  path of seed 3 in the route of release 1.2, where seed 2 missed on the engines' admission
  broadcast. Seeds 1, 3 and 4 meet every clock at 99.29, 100.93 and 95.88 MHz. Folding the late
  flag into the registered eligibility a cycle earlier would take that path out; it is not built.
  The routes took 29 to 34 minutes each in the release runs, with 90 minutes allowed
  (`runs/pnr/`).
- **Fetch rate.** 637.7 million fetches a second on the limit table in both phases and 615.6 on
  the budget table (release runs of 5cbea6e, as on 7dbab51; 637.8 in the in-phase case), against 650 million a second. Every frame still
  completes at the limit. The band reader keeps each row's boundary cells between chunks (design
  review D10), which raised the limit case from 634.2 and the budget case from 606.6 (commit
  84ecf63). Stall counts of the long cases on commit aa15146 (`runs/bands/fetch_rate.rst`) put
  most of the remaining gap in cycles where the reader moves words at its top rate after the
  64-column ring has capped its lead; only 1.1 to 1.2% of the busy cycles wait on the ring limit
  itself. A deeper ring or a client port of more than one word a cycle would each help; neither is
  built, and which one alone reaches 650 was not simulated.
- **Engine share by whole fills, and after a return.** With windows that outlast a band, the
  engines pass between the cameras by whole engine fills (133 windows, 0.75 ms, in the short
  cases), so three frames of one camera may be given one fill more than the other's, about 7% of
  their windows. The sweep's figures lean towards camera 1, the later camera (20 of 33 offsets at
  45.2 to 47.0%). In a traced run the stretches in which only one camera had bands were used
  unequally: the last fill of a camera 1 frame runs on into the stretch in which only camera 0 has
  bands, and the balance repays camera 0 for it in contended time but does not count the stretches
  in which only one camera waits. After a return from a stopped clock, the share misses at two
  of the sweep's 26 return offsets, `return-share-1.500` (43.9% to camera 0) and
  `return-share-1.550` (55.9%), both listed in `tests/known_misses.txt`. Eighteen rules were swept
  (`runs/sched/`); each rule that counted admissions left at least two deep-share offsets outside
  45 to 55%, and the two ways tried of counting camera 1's idle-stretch time each missed elsewhere.
  A frame that would have scored its last windows within an eighth of a latency of its timer
  closes partial instead, and a band whose last window was admitted in the cycles before its frame
  turned late is not counted done. Each cut also re-reads up to 64 columns of the rest; at the
  budget no band holds the head for the 2 ms wait of the reset `CLOSE_TIMER`, so no cut happens
  there.
- **Windows of unequal scenes.** The balance shares engine time, so when one camera's windows
  take longer than the other's, that camera is given fewer windows. In `deep-full` the first frame
  pair to close partial gives camera 0 98,981 windows and camera 1 119,506, outside the case's
  bound of 9,760 apart (release 1.2: 49.7 to 50.3% of every pair), and every later pair gives
  camera 1 1,033 to 6,986 more; the check is listed in `tests/known_misses.txt`. That camera 0's
  windows of the deep table take longer is inferred from those pairs, not measured. Holding the
  balance within 256 window latencies brought the first pair to 109,481 and 108,655, but it and a
  bound of 1,024 each put three offsets of the share sweep outside 45 to 55% (down to 30.3%), and
  dropping a camera's claim when its frame closes good left the pair at 98,981 and 120,458 (both in
  a scratch copy, not committed). No bound is built. The 32-bit balance also keeps engine time
  from long stretches of complete frames.
- **Engine flush not reached by the short cases.** Since no frame of the short cases is now
  killed with a window in the engines, the engines' flush sequence (`detect_engines.v`, 21 lines)
  is not run in the coverage of the short cases (83.1% of that file, 95.9% of all RTL lines); the
  engines testbench still flushes frames with windows in flight.
- **Previous-frame boxes.** The requirement that video carry the previous frame's boxes conflicts
  with the customer's own rate figures: no k = 0 band is complete before line 188, 42% of the
  windows become ready after line 540, and the last bands must be read back after the last line,
  so a list completes after the 1.33 ms vertical blanking (up to 5.2 ms in the long cases). The
  overlay draws the newest good or partial list complete at vertical sync, two frames old, and the
  mailbox header of each frame says which list was drawn. The mailbox bound, which carries the
  warning time, is met. The arithmetic is in the specification's latency section.
- **LUT count over the estimate.** The units take 70,249 LUTs against the customer's estimate of
  47,400 (`doc/spec/unit_resources.rst`, generated from the RTL of the release, with the cause of
  each row's difference in the specification's resources section), and the release image packs
  into 73,701 `TRELLIS_COMB`. The largest differences are the window cache and band reader (10,480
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
  Neither model has the band cut and its rest, the slot cut, late and urgent frames or the share
  balance, and the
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
- **Release run record.** The release script ran every run of 5cbea6e in one clone and ended
  with `release: FAIL` after 1 hour 15 minutes (`runs/release/`): every run exited 0 but
  `tb-long`, on `deep-full`'s camera share, which that commit did not yet list. `make
  unit-resources` and `detect_sched`'s out-of-context timing are not part of the release runs;
  they were run outside the script on the same RTL (commits 58d977c and 5cc8364), and `make
  model-planted` was not run for this release. A clean clone of 5cbea6e passed `.ci/run` with an
  empty HOME in 14 minutes. The figures of units whose sources did not change name earlier
  commits.