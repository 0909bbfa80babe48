# mimulus-pdet

Production image of a two-camera pedestrian detector for city-bus blind-spot warning, in
Verilog, on a Lattice LFE5U-85F (speed grade 8, CABGA554) with a frozen board pinout. The unit
passes both live 1280x720 feeds to its video outputs with the newest detection boxes drawn on
them, and reports people to the vehicle controller through an SPI register port and mailbox.
Detection follows the aggregate channel features method: LUV, gradient magnitude and six
orientation channels in 4x4 cells, three computed octaves and seven resampled scales, 128x64
windows scored by 2048 depth-2 boosted trees with soft-cascade exit, and greedy suppression.

- `doc/specification.rst`: the design, its fixed-point arithmetic, the units, their budgets and
  resources, the floorplan, the timing budgets and the release checks.
- `doc/interface.rst`: ports and pins, sensor and video timing, SPI protocol, registers, mailbox.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/`: records of the runs that decided something, with their figures.

## Test command

```
make test
```

`make test` checks the generated constant tables, builds and tests the bit-exact reference
model, checks the pin map against the frozen list, lints the top level, runs every unit
testbench and the short top-level testbench at 320x256, synthesizes the whole 1280x720 design,
checks that no reset register serves two units, packs it for the device and runs the
planted-fault checks. CI runs it through `.ci/run`, which installs the Debian packages it uses.
Runs outside CI:

| Command | What it does |
|---|---|
| `make -j4 pnr-seeds GEOMETRY=full` | place and route of the whole image on seeds 1 to 4 side by side, each with the clock, hold and picture checks |
| `make pnr GEOMETRY=full` | the committed seed alone |
| `make tb-long` | the five long full-size cases (`tb-limit-inphase`, `tb-limit-phase`, `tb-budget-long`, `tb-deep-full`, `tb-cut-full`, one target each, 40 to 60 minutes each) |
| `make tb-full` | the four-frame full-size case on the budget table |
| `make coverage`, `make netlist-smoke`, `make four-state` | release checks: line coverage, smoke case on the netlist, four-state Icarus run |
| `make model` | Murphi models of the buffer ownership protocol and the ring pipeline |
| `make scenes tables rates limit-table` | synthetic scenes, the tree tables, the detection rates and the limit table |
| `make -C cyclemodel run` | cycle model of the engines, crossbar and ring |
| `make cdc cdc-routed` | clock-crossing inventory and routed crossing delays |
| `make unit-resources` | the resource table of `doc/spec/unit_resources.rst` |

## Status

Figures below name the commit and run they come from.

### Met

- **Every clock met on the committed seed** (closing run, commit 84ecf63, `runs/pnr/`): seed 1
  routes `clk_core` at 93.41 MHz (target 90), `clk_sdram` at 134.84 MHz (125), `clk_capture` at
  247.59 MHz (125) and the pixel clocks at 117.36 and 123.75 MHz (75), with hold met (worst slack
  0.217 ns) and the SDRAM-to-capture crossing at 2.55 ns (limit 4.10 ns), with no allow-fail
  option. The image fills 71,261 `TRELLIS_COMB` (85%), 164 of 208 DP16KD and 60 MULT18X18D.
- Whole design at full size: two channel units, two resampler groups making the seven
  intermediate scales, the pyramid writer, band reader, scheduler, eight tree engines with
  2048-tree tables, two candidate units, the SDRAM pair controller, host port and mailbox, and
  two overlays, integrated in `rtl/top/pdet_top.v` on the frozen pins.
- Long full-size cases (`make tb-long`, commit 84ecf63, `runs/simulation/`): on a table at 30.1
  to 31.9 trees a window (a load case made by `tools/scenes/limit_table.py`), twelve 1280x720
  frames a camera, cameras in phase and 0.37 frame periods apart, every frame closes good and
  matches the model bit for bit in 1,814,424 octave cells, 3,105,360 window scores, 814
  candidates, 24 lists, 24 mailbox lists and every output pixel. Lists reach the mailbox at most
  5.22 ms after the last line (bound 33.3 ms), video passes in 4 pixel clocks (bound two lines).
  The budget table gives the same with at most 3.04 ms. On the deep table frames 2 to 8 close
  partial, all 1,950,285 reported window scores and every partial list match, lists arrive within
  31.99 ms, the cameras share the engines equally and video never slips. A 75 ms cut of camera 1's
  clock is flagged after 168 us, the camera recovers at a frame start without a reset and draws
  no old box, and camera 0 closes all 11 frames good.
- Short top-level cases (`make tb-short`, commit 84ecf63): harness, smoke, stalls, faults, resets
  and table pass every check, including a pixel on the first pixel clock after each camera reset.
- Units alone at a third above their clocks, each on the commit that last changed it (records
  in the units' sections of `doc/spec/`): `detect_engines` 126.2 MHz on seed 2 (commit 84ecf63;
  seed 1 reaches 117.6 MHz, see Known issues), channel unit 137.1 and 143.1 MHz, resampler 145.2
  and 146.3, writer 152.7 and 149.5 (commit 1e04866), scheduler 133.1 and band reader 133.6
  (commit 3b23ab1), candidate unit 139.4 (commit 29f1981), SDRAM pair 176.1 and 180.2 MHz on
  `sdram_clk` against 167 with the FIFO write-side change of 29f1981, routed before the LOAD MODE
  bank change of the same commit.
- One reset register per unit: `make synth` runs `flow/reset_check.py`, which passes on the
  closing netlist (28 reset drivers, each serving one unit) and fails on the earlier netlists and
  on a planted tie.
- Engines (commit 84ecf63, `runs/engines/`): the fetch rate at full size is 656.4 million a
  second against the cycle model's 668.4, and the scattered deep-window case takes 29.71 ms on
  the RTL engines (cycle model 27.35 ms, bound 33.3 ms).
- Release checks (`runs/release/`): line coverage of the short cases 96.2% of the RTL lines
  (commit 84ecf63, bar 90%); the four-state Icarus run shows every one of 23 control outputs known
  from 0.071 us after power-up and every SDRAM command's address known (commit 84ecf63);
  the smoke case passes every check on the synthesized netlist with the device's cell models
  (commit 84ecf63, 21.45 ms simulated in 2,304 s).
- Tree tables (`runs/scenes/`): the budget table averages 24.36 trees a window on 120 full-size
  test frames (target at most 32), the deep table 58.99 (target at least 48). Recall 0.789 of the
  people a window can reach, 0.042 false positives a frame, measured by the model alone.
- Murphi (`make model`, `runs/murphi/`): the buffer ownership model, which now checks each
  camera's close order, passes (18,274,209 states, 189 s) and the ring model of `sched_ring.v`
  passes (350,646 states, 23 s); all seven planted protocol bugs are found (commit 3b23ab1).
- Pin plan: 187 ports on their CABGA554 sites and banks; `make pincheck` fails on any moved,
  missing or re-typed pin (`tests/pins/`).
- SDRAM pair: 88.6% data-bus efficiency on the pyramid pattern (`make sdram-test`), against the
  70% the budget assumes; the bus model checks every device timing rule and the bank at LOAD MODE.
- Planted faults (`tests/mutants.tsv`, `make mutants`): rows 1 (pin move), 2, 4, 7 and 8 are
  caught; row 6 is listed as equivalent with its reason; rows 3 and 5 left the table when their
  lines were removed from the RTL, which `tools/mutants.py` now reports for equivalent rows too.
- Every unit testbench passes bit-exact against the model (`make unit-tests`).

### Open

- The release asks for every clock on the committed seed and on at least one of three others.
  In the closing run (commit 84ecf63) seed 1 meets every clock, but seeds 2, 3 and 4 each miss
  one: `clk_sdram` 82.59 MHz on seed 2, `clk_core` 84.20 MHz on seed 3 and 80.30 MHz on seed 4
  (`runs/pnr/`).
- Sustained fetch rate at full size: 634.2 and 634.6 million a second on the limit table, 606.6 on
  the budget table, against 650 (listed misses in `tests/known_misses.txt`).
- The video carries the list of frame N - 2, not of the previous frame: see Known issues.

## Known issues

- **Clocks on the other seeds of the closing run.** Seed 2 misses `clk_sdram` (82.59 MHz) on a
  placement of the link reset into the controller's slot count, seed 3 misses `clk_core`
  (84.20 MHz) on the scheduler's reset reaching the arbiter's grant through the band reader's
  command request, and seed 4 misses `clk_core` (80.30 MHz) on the ring's retire pointer into its
  column flags. Each is one long route that the other seeds did not have; the fixes (the link
  reset registered before the slot logic, a reset copy for the band reader's request, the retire
  decision registered) are not built (`runs/pnr/`). Since the first route (71.7 to 77.8 MHz on
  the core clock), five rounds of fixes brought the seeds to the figures above.
- **Fetch rate.** 634.2 and 634.6 million a second in the limit cases and 606.6 on the budget
  table against 650 million. The band reader moves one word a cycle while the engines wait for
  the bands of an arriving frame. Keeping each row's boundary cells between chunks, a wider client
  port or a deeper ring would raise it; none is built. Every frame still completes at the limit.
- **Previous-frame boxes.** The requirement that video carry the previous frame's boxes
  conflicts with the customer's own rate figures: no k = 0 band is complete before line 188, 42%
  of the windows become ready after line 540, and the last bands must be read back after the last
  line, so a list completes after the 1.33 ms vertical blanking (up to 5.2 ms in the long cases).
  The overlay draws the newest list complete at vertical sync, two frames old, and the mailbox
  header of each frame says which list was drawn. The mailbox bound, which carries the warning
  time, is met. The arithmetic is in the specification's latency section.
- **A good list hidden by the next frame's empty one.** Closes of a camera now leave in frame
  order, so a bad, lost or dropped frame's empty list follows the good list before it within a
  few cycles. The mailbox keeps the newest list, so the host cannot read the good one (`SEQUENCE`
  counts it) and the overlay draws the empty one (`doc/design_review.rst` row D9).
- **No SDRAM access in the first cycle after an SDRAM reset.** The `resets` case places a host
  access after the core reset and a pixel after each camera reset, but no SDRAM request in the
  first SDRAM cycle after an SDRAM reset: forcing one onto a client port in Verilator left the
  forced value on the net after its release.
- **LUT count over the estimate.** The units take 68,850 LUTs against the customer's estimate of
  47,400 (`doc/spec/unit_resources.rst`, generated from the RTL as it stood after commit 1e04866,
  with the cause of each row's difference in the specification's resources section), and the
  closing image packs into 71,261 `TRELLIS_COMB`; the largest differences are the engines (30,519 against
  19,600 for engines and tables), the channel units (14,172 for two) and the candidate units
  (3,133 each, sized for 2048 candidates). The estimate is neither padded nor cut to.
- **Block RAM over the estimate.** 164 against 144, from the channel line buffers, the
  2048-candidate stores and the capture FIFOs (specification, "Sizes, rates and margins").
- **Floorplan not used.** `flow/floorplan.py` applies regions or block anchors from
  `constraints/floorplan.txt`; anchoring made the placer's estimate worse on every clock, and
  region placement of the whole image did not finish legalisation, so the flow leaves it off
  (`doc/spec/floorplan.rst`).
- **Top-level crossing list incomplete.** `tools/cdc/crossings.txt` lists only the reset
  synchronizers of `pdet_top`, so `make cdc-top` reports the other 79 crossings of the image as
  unlisted. Each unit's crossings are listed and routed out of context (`make cdc-routed-units`),
  and the one timed crossing of the top level is checked on every route.
- **Murphi models leave out** the second camera, the disable sequence and more than one row a
  frame in the buffer model, and the ring model uses 8 columns; `doc/spec/frames.rst` lists them.
- **SDRAM pad timing rests on assumed figures.** The read and write margins (1.23 ns smallest) use
  assumed board trace and device figures, marked in `doc/spec/timing.rst`.
- **Sensor input timing** depends on the clock insertion delay, which neither nextpnr nor the
  Trellis database gives; the budget holds if it lies between 0 and 5.65 ns.
- **Reads above the plan.** The band reader reads each cell 2.77 times (plan 2.32), so detection
  reads 315 MB/s for both cameras; the SDRAM load is still about 49% of what the pair delivers.
- **Release check limits.** The four-state run covers the power-up reset with idle sensors; no
  fault was planted in the synthesized netlist itself; no short top-level case flushes a frame in
  the engines (the engine testbench does); a reset left off a state register whose
  unknown value falls into a `case` default is not caught by the units' reset tests.
- **Engines alone on seed 1.** On commit 84ecf63 `make engines-timing` reaches 117.6 MHz on seed 1
  (the oldest-window flag at 8.51 ns, one endpoint) and 126.2 MHz on seed 2, against the unit
  target of 120 MHz; the earlier logic reached 125.5 MHz on seed 1.
- **Static placer on the channel unit alone.** Out of context, `--placer static` did not converge
  on the channel unit, so its unit figures come from the heap placer.
- **Candidate testbench without a watchdog.** With planted row 8 (a phase test of the suppression
  flipped) `make candidates-test` did not finish in 15 minutes, where it normally finishes within about a minute;
  `tools/mutants.py` counts the row caught at its 300 s time-out, because no failure message
  says why.
- **Candidate stall bound.** The candidate testbench does not hold the early frame F + 2 case to
  the stall bound, because a candidate of F + 2 in the input register stalls the next F + 1
  candidate (`doc/spec/candidates.rst`).
