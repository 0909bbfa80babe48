# mimulus-pdet

Production image of a two-camera pedestrian detector for city-bus blind-spot warning, in
Verilog, on a Lattice LFE5U-85F (speed grade 8, CABGA554) with a frozen board pinout. The unit
passes both live 1280x720 feeds to its video outputs with the newest detection boxes drawn on
them, and reports people to the vehicle controller through an SPI register port and mailbox.
Detection follows the aggregate channel features method: LUV, gradient magnitude and six
orientation channels in 4x4 cells, three computed octaves and seven resampled scales, 128x64
windows scored by 2048 depth-2 boosted trees with soft-cascade exit, and greedy suppression.

- `doc/specification.rst`: the design, its fixed-point arithmetic, the units and their budgets.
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
packs it for the device and runs the planted-fault checks. CI runs it through `.ci/run`, which
installs the Debian packages it uses. Runs outside CI:

| Command | What it does |
|---|---|
| `make tb-full` | full-length 1280x720 two-camera run on the budget table (about 17 minutes) |
| `make pnr-seeds GEOMETRY=full` | place and route of the whole image on four seeds, side by side |
| `make model` | Murphi models of the buffer ownership protocol and the ring pipeline |
| `make scenes tables rates` | synthetic scenes, both tree tables and the detection rates |
| `make -C cyclemodel run` | cycle model of the engines, crossbar and ring |
| `make cdc cdc-routed` | clock-crossing inventory and routed crossing delays |

## Status

Figures below name the commit and run they come from.

### Met

- Whole design at full size: two channel units, two resampler groups making the seven
  intermediate scales, the pyramid writer, band reader, scheduler, eight tree engines with
  2048-tree tables, two candidate units, the SDRAM pair controller, host port and mailbox, and
  two overlays, integrated in `rtl/top/pdet_top.v` on the frozen pins.
- Full-size run (`make tb-full`, commit 8c9fb91, `runs/simulation/`): four 1280x720 frames a
  camera on the budget table match the model bit for bit in 604,808 octave cells, every pyramid
  cell, 1,035,120 window scores, 218 candidates, 8 lists, 8 mailbox lists and every output pixel.
  Lists reach the mailbox at most 2.76 ms after their frame's last line (bound: one frame period).
  Video passes each camera in 4 pixel clocks (bound: two lines).
- Short top-level cases (`make tb-short`): harness, smoke, stalls, faults, resets and table pass
  every check, including every window score, candidate, list and output pixel.
- Tree tables (`runs/scenes/`): the budget table averages 24.36 trees a window on 120 full-size
  test frames (target at most 32), the deep table 58.99 (target at least 48). Recall 0.789 of the
  people a window can reach, 0.042 false positives a frame, measured by the model alone.
- Cycle model (`runs/cyclemodel/`): 667 million fetches a second sustained on the budget workload
  with every band in memory, and 27.2 ms for the frame pair of the deep-window case (33.3 ms
  bound).
- Murphi (`make model`, `runs/murphi/`): the buffer ownership model passes (14,966,835 states,
  136 s) and the ring model of `sched_ring.v` passes (457,560 states, 28 s); every planted
  protocol bug is found (`make model-planted`).
- Pin plan: 187 ports on their CABGA554 sites and banks; `make pincheck` fails on any moved,
  missing or re-typed pin (`tests/pins/`).
- SDRAM pair: 88.6% data-bus efficiency on the pyramid pattern (`make sdram-test`), against the
  70% the budget assumes; the bus model checks every device timing rule.
- Planted faults (`tests/mutants.tsv`, `make mutants`): rows 1 (pin move), 2, 4 and 7 are caught;
  rows 5 and 6 are listed as equivalent with their reasons; row 3 left the table when its line was
  rewritten.
- Every unit testbench passes bit-exact against the model (`make unit-tests`).

### Open

- Timing: no whole-image route meets the core or SDRAM clock yet (`runs/pnr/`). The first route
  (commit 12e3b8a) reached 77.8, 75.8 and 71.7 MHz on the core clock (target 90 MHz) and 87.7,
  102.7 and 101.4 MHz on the SDRAM clock (target 125 MHz) on seeds 2 to 4; both pixel clocks met
  75 MHz; seed 1 did not finish routing. The image fills 86% of the LUTs, 164 of 208 DP16KD and
  60 of 156 multipliers. The first round of fixes (local reset registers, a pad register stage,
  the scheduler's output slice) reached 76.1 and 73.0 MHz on the core clock and 102.9 and
  94.2 MHz on the SDRAM clock on seeds 1 and 2; the second round (capture and candidate slices,
  channel start flag, the committed RTL) reached 74.5 and 77.3 MHz and 118.5 and 96.7 MHz, with
  1,679 and 2,394 core endpoints still over 9 ns (`runs/pnr/`). Seeds 3 and 4 of the fixed
  netlist were not run.
- Sustained fetch rate measured in the full-size run: 608.2 million a second against 650.
- The video carries the list of frame N - 2, not of the previous frame: see Known issues.
- Release checks not yet run on the integrated image: the four-state Icarus run, the netlist
  smoke test and line coverage.

## Known issues

- **Previous-frame boxes.** The requirement that video carry the previous frame's boxes
  conflicts with the customer's own rate figures: no k = 0 band is complete before line 188, 42%
  of the windows become ready after line 540, and the last bands must be read back after the last
  line, so a list completes after the 1.33 ms vertical blanking (2.76 ms in the full-size run).
  The overlay draws the newest list complete at vertical sync, two frames old, and the mailbox
  header of each frame says which list was drawn. The mailbox bound, which carries the warning
  time, is met. The arithmetic is in the specification's latency section.
- **Core and SDRAM clocks not met** in any whole-image route (figures above). The worst
  paths were resets used in unit logic over long nets, the window admission between the
  scheduler and the engines, and the SDRAM controller's path to the pad registers.
- **Engines over their estimate and slow alone.** `detect_engines` takes 30,399 LUTs against the
  customer's estimate of 19,600 for engines and tables, and closes at 91.7 MHz out of context
  against 120 MHz (`make engines-timing`).
- **LUT count over the estimate.** The image uses 71,774 logic cells against the customer's
  estimate of 47,400; the estimate is neither padded nor cut to, and the largest differences are
  the engines, the channel units (14,832 for two) and the candidate units (3,329 each, sized for
  2048 candidates).
- **Block RAM over the estimate.** 164 against 144, from the channel line buffers, the
  2048-candidate stores and the capture FIFOs (specification, "Sizes, rates and margins").
- **Fetch rate.** 608.2 million a second measured in the full-size run against 650 million; the
  engines wait on the band reader while a frame is arriving.
- **Murphi models leave out** the second camera, the disable sequence and more than one row a
  frame in the buffer model, and the ring model uses 8 columns; `doc/spec/frames.rst` lists them.
- **Placement picture from a placement-only run.** nextpnr writes no routed design when a clock
  fails, so `runs/pnr/placement.png` comes from a separate placement-only run of the same netlist
  and seed, not from a routed result.
- **Resets still cross the die.** Synthesis merges some of the local reset registers, and one
  register per camera drives the channel unit, the resampler and the overlay (`runs/pnr/`).
- **Dropped-frame closes can overtake.** A dropped frame's close can reach the candidate unit
  after a later frame's close of the same camera, while that unit expects each camera's closes in
  frame order, and the scheduler's queue of dropped closes is shared by both cameras
  (`doc/spec/sched.rst`). No test has shown a wrong list from it yet.
- **Flow timing check lacks the capture clock.** `flow/timing_report.py` fails every routed run
  because `clk_capture` has no line in `flow/timing_targets.txt`; the capture clock itself passes
  (193 to 241 MHz against 125). `doc/spec/timing.rst` still gives the read delay before the pad
  register stage (now `READ_DELAY` 5).
- **SDRAM pair alone** reaches 157.3 MHz against the 167 MHz out-of-context target, on an
  eight-LUT burst decision.
- **SDRAM pad timing rests on assumed figures.** The read and write margins (1.23 ns smallest) use
  assumed board trace and device figures, marked in `doc/spec/timing.rst`.
- **Static placer on the channel unit alone.** Out of context, `--placer static` did not converge
  on the channel unit, so its unit figures come from the heap placer.
- **Reads above the plan.** The band reader reads each cell 2.77 times (plan 2.32), so detection
  reads 315 MB/s for both cameras; the SDRAM load is still about 49% of what the pair delivers.
- **Sensor input timing** depends on the clock insertion delay, which neither nextpnr nor the
  Trellis database gives; the budget holds if it lies between 0 and 5.65 ns.
