Release checks
==============

Release 1.3: commit 5cbea6e
---------------------------

``make release-runs RELEASE_FOLDER=<empty folder> RELEASE_COMMIT=5cbea6e`` cloned commit 5cbea6e
into an empty folder and ran every release run there, several side by side, from 20:46 to 22:02
UTC, and the script ended with ``release: FAIL`` after 1 hour 15 minutes. Every run exited 0 but
``tb-long``, whose ``deep-full`` case failed the camera share check (below). The other long cases
and ``tb-full`` exit 0 because their only failed check is the fetch rate listed in
``tests/known_misses.txt``.

==========================================  =========  ==================================================
Command                                     Minutes    Result
==========================================  =========  ==================================================
``make -j4 test``                           11         passes, the eighteen short cases included
``make model``                              3          both models pass (18,274,209 and 434,259 states)
``make four-state``                         3          passes with Icarus 13, every control output
                                                       known from 0.060 us at the latest
``make -j4 pnr-seeds GEOMETRY=full``        34         seeds 1 (committed), 3 and 4 pass every clock
                                                       and hold; seed 2 misses ``clk_core``
                                                       (``runs/pnr/``)
``make tb-long TB_JOBS=5``                  23         fails: ``deep-full`` misses the camera share
                                                       of its first partial frame pair (below);
                                                       ``cut-full`` passes and the three others fail
                                                       only on the listed fetch rate
``make tb-full``                            11         every check but the listed fetch rate
``make coverage RELEASE_JOBS=4``            17         4,959 of 5,170 RTL lines (95.9%), bar 90%
``make netlist-smoke``                      54         passes: the cell model test, then every check
                                                       of ``smoke`` on the netlist (21.195 ms
                                                       simulated in 1,780 s)
``make engines-scattered``                  1          passes: 29.72 ms for the frame pair (bound
                                                       33.3 ms), RTL 557.2 against the cycle model's
                                                       605.6 million fetches a second
``make engines-rate``                       1          passes: RTL 656.9 against the cycle model's
                                                       668.4 million fetches a second (ratio 0.983)
``make cdc-top``                            1          passes, 83 crossings listed and found
``make cdc-routed-seeds``                   1          every crossing within its bound on all four
                                                       seeds, smallest slack 1.605, 1.529, 1.660 and
                                                       1.668 ns (the SDRAM pads' falling-edge launch)
``make spi-budget-seeds``                   1          every seed passes, smallest margin 0.564 ns
                                                       (seed 2, MOSI setup before the SCLK rise)
``make floorplan-report SEED=1``            1          ``doc/spec/floorplan_regions.rst``
``make bit-seeds GEOMETRY=full``            1          ``ecppack`` packs seed 1 into a 1,795,515-byte
                                                       compressed bitstream (not committed)
``make tb-share-sweep TB_JOBS=8``           11         passes: 33 ``deep-share`` offsets at 45.2 to
                                                       53.9%, 24 of 26 return offsets within 45 to
                                                       55% and the two others listed (below)
==========================================  =========  ==================================================

The ``deep-full`` case closes every frame from frame 2 on partial, and all 1,953,768 reported
window scores match the model. Its camera share check fails on frame 2, the first pair to close
partial: camera 0 was given 98,981 windows and camera 1 119,506 (45.3%), more than the 9,760
allowed. The later pairs lie within 6,986 of each other (release 1.2: 49.7 to 50.3% of every
pair). The share balance now counts engine time, so the camera whose windows take longer is given
fewer of them (``runs/sched/``). The commit of this run
did not list the check; ``tests/known_misses.txt`` lists it from commit 6a04e74 on, together with
the two return offsets of the share sweep.

The share sweep (``make tb-share-sweep``, the table of ``tb/top/share_table.py``) gave, for
``deep-share`` at each offset in ms, the windows scored by camera 0 and camera 1 in frames 1 to 3,
camera 0's share and the windows admitted to each camera in frames 0 to 5::

    0.900    803    804   50.0%  396/266 266/267 268/268 269/269 381/267 266/268
    0.925    804    805   50.0%  386/267 267/268 268/268 269/269 397/267 266/267
    0.950    804    804   50.0%  396/266 267/267 268/268 269/269 263/397 263/264
    0.975    804    803   50.0%  396/266 267/267 268/268 269/268 263/397 263/267
    1.000    799    925   46.3%  397/266 267/267 269/268 263/390 267/266 268/268
    1.025    784    911   46.3%  397/266 267/267 249/378 268/266 247/268 263/396
    1.050    794    933   46.0%  397/266 268/267 263/269 263/397 263/264 269/269
    1.075    795    933   46.0%  402/266 268/267 264/269 263/397 264/264 268/268
    1.100    851    800   51.5%  397/267 188/397 394/134 269/269 263/397 263/264
    1.125    776    928   45.5%  402/266 249/268 263/396 264/264 267/268 263/396
    1.150    789    923   46.1%  397/267 263/265 263/394 263/264 269/269 263/397
    1.175    786    926   45.9%  402/267 263/265 259/397 264/264 267/269 250/396
    1.200    790    927   46.0%  397/267 263/266 263/397 264/264 268/269 263/396
    1.225    798    906   46.8%  397/267 263/374 268/265 267/267 267/268 264/396
    1.250    790    929   46.0%  402/267 263/268 263/397 264/264 263/374 267/265
    1.275    791    932   45.9%  397/267 263/272 263/396 265/264 263/374 268/266
    1.300    794    912   46.5%  398/267 264/381 263/264 267/267 263/396 264/264
    1.325    796    913   46.6%  398/267 264/382 264/264 268/267 265/387 264/264
    1.350    792    959   45.2%  398/267 265/384 264/264 263/311 267/268 264/396
    1.375    791    904   46.7%  374/380 264/264 264/265 263/375 263/264 253/397
    1.400    791    890   47.1%  374/377 264/264 264/362 263/264 267/268 264/396
    1.425    929    803   53.6%  374/268 394/269 267/266 268/268 263/396 264/264
    1.450    793    925   46.2%  375/396 264/264 265/265 264/396 264/264 264/374
    1.475    905    902   50.1%  374/267 394/264 247/374 264/264 264/374 263/264
    1.500    796    905   46.8%  375/380 264/264 268/377 264/264 264/265 263/394
    1.525    779    923   45.8%  507/265 250/264 135/396 394/263 264/264 278/269
    1.550    911    924   49.6%  375/268 396/264 267/266 248/394 264/269 264/374
    1.575    792    923   46.2%  527/253 134/396 264/264 394/263 264/264 263/375
    1.600    793    902   46.8%  394/394 264/264 265/374 264/264 264/265 264/396
    1.625    901    791   53.3%  394/394 264/264 374/263 263/264 269/270 263/394
    1.650    923    792   53.8%  395/396 264/264 265/265 394/263 264/264 264/393
    1.675    923    791   53.9%  395/396 264/264 265/264 394/263 264/264 264/394
    1.700    902    791   53.3%  395/394 264/264 374/263 264/264 264/374 263/264

and for the return cases the windows given to camera 0 and camera 1 over the counted frames,
camera 0's share of them and of the windows scored::

    return-share       0.900  given   802 /   803  50.0%  scored  50.0%
    return-share       0.950  given   804 /   803  50.0%  scored  50.0%
    return-share       1.000  given   804 /   802  50.1%  scored  50.1%
    return-share       1.050  given   786 /   895  46.8%  scored  46.8%
    return-share       1.100  given   707 /   803  46.8%  scored  46.8%
    return-share       1.150  given   799 /   804  49.8%  scored  49.8%
    return-share       1.200  given   794 /   932  46.0%  scored  46.0%
    return-share       1.250  given   793 /   850  48.3%  scored  48.3%
    return-share       1.300  given   893 /   806  52.6%  scored  52.6%
    return-share       1.350  given   793 /   927  46.1%  scored  46.1%
    return-share       1.400  given   923 /   926  49.9%  scored  49.9%
    return-share       1.450  given   825 /   928  47.1%  scored  47.1%
    return-share       1.500  given   791 /  1012  43.9%  scored  43.9%  listed miss
    return-share       1.550  given  1014 /   800  55.9%  scored  55.9%  listed miss
    return-share       1.600  given   791 /   922  46.2%  scored  46.2%
    return-share       1.650  given   775 /   910  46.0%  scored  46.0%
    return-share       1.700  given   793 /   922  46.2%  scored  46.2%
    return-share-early 0.900  given   803 /   803  50.0%  scored  50.0%
    return-share-early 1.000  given   799 /   801  49.9%  scored  49.9%
    return-share-early 1.100  given   776 /   799  49.3%  scored  49.3%
    return-share-early 1.200  given   774 /   913  45.9%  scored  45.9%
    return-share-early 1.300  given   790 /   924  46.1%  scored  46.1%
    return-share-early 1.400  given   791 /   934  45.9%  scored  45.9%
    return-share-early 1.500  given   912 /   795  53.4%  scored  53.4%
    return-share-early 1.600  given   793 /   920  46.3%  scored  46.3%
    return-share-early 1.700  given   793 /   901  46.8%  scored  46.8%

All 33 ``deep-share`` offsets lie within 45 to 55% (45.2 to 53.9%). The return cases lie within
them at 24 of 26 offsets; ``return-share-1.500`` and ``return-share-1.550`` are listed misses.

In the long cases whose frames all close good every frame matches the model bit for bit (3,105,360
window scores each on the limit and budget tables), lists reach the mailbox at most 5.03 ms after
the last line, and the fetch rates are 637.8 and 637.7 million a second on the limit table (in
phase and apart) and 615.6 on the budget table (615.5 in ``tb-full``). In ``cut-full`` camera 1 is
flagged lost 232 us after the cut. The routes, the long cases and the netlist simulation took about
half as long as in the release runs of ba19b0e.

Release 1.2: commit ba19b0e
---------------------------

``make release-runs RELEASE_FOLDER=<empty folder> RELEASE_COMMIT=ba19b0e`` cloned commit ba19b0e
into an empty folder and ran every release run there, several side by side, from 18:35 to 21:23
UTC. Every run exited 0 and the script ended with ``release: PASS``. The long full-size cases and
``tb-full`` exit 0 because their only failed check is the fetch rate listed in
``tests/known_misses.txt``. While the netlist simulation still ran, the runs of the script's last
stage were also started by hand in the same clone, one after another. Afterwards the script's
``cdc-top`` and ``bit-seeds`` found their results up to date and did nothing, and its
crossing-delay, SPI budget, floorplan and engine-rate runs gave the same figures.

==========================================  =========  ==================================================
Command                                     Minutes    Result
==========================================  =========  ==================================================
``make -j4 test``                           23         passes, the fifteen short cases included
``make model``                              4          both models pass (18,274,209 and 434,259 states)
``make four-state``                         6          passes with Icarus 13, all 23 control outputs
                                                       known from 0.071 us at the latest
``make -j4 pnr-seeds GEOMETRY=full``        71         seeds 1 (committed), 3 and 4 pass every clock
                                                       and hold; seed 2 misses ``clk_core``
                                                       (``runs/pnr/``)
``make tb-long TB_JOBS=5``                  58         ``deep-full`` and ``cut-full`` pass, the three
                                                       others fail only on the listed fetch rate
``make tb-full``                            29         every check but the listed fetch rate
``make coverage RELEASE_JOBS=4``            27         4,978 of 5,174 RTL lines (96.2%), bar 90%
``make netlist-smoke``                      143        passes: the cell model test, then every check
                                                       of ``smoke`` on the netlist (21.42 ms
                                                       simulated in 5,929 s)
``make engines-scattered``                  1          passes: 29.72 ms for the frame pair (bound
                                                       33.3 ms), RTL 557.2 against the cycle model's
                                                       605.6 million fetches a second
``make engines-rate``                       1          passes: RTL 656.9 against the cycle model's
                                                       668.4 million fetches a second (ratio 0.983)
``make cdc-top``                            1          passes, 83 crossings listed and found
``make cdc-routed-seeds``                   1          every crossing within its bound on all four
                                                       seeds, smallest slack 1.660, 1.542, 1.781 and
                                                       1.508 ns (the SDRAM pads' falling-edge launch)
``make spi-budget-seeds``                   1          every seed passes, smallest margin 2.362 ns
                                                       (seed 3, MISO held)
``make floorplan-report SEED=1``            1          ``doc/spec/floorplan_regions.rst``
``make bit-seeds GEOMETRY=full``            1          ``ecppack`` packs seed 1 into a 1,810,455-byte
                                                       compressed bitstream (not committed)
==========================================  =========  ==================================================

The runs took longer than those of release 1.1 on the same kind of machine: the routes 58 to 70
minutes each against about 24, and the long cases 45 to 59 minutes against 23 to 31, with five
long cases, four routes, four coverage jobs and the netlist simulation side by side. The figures
of the long cases whose frames all close good, of ``tb-full``, of the engines and of the four-state
run are the same as on release 1.1; ``deep-full``, whose frames close partial, now reports
1,953,998 window scores (1,954,216 on release 1.1), each camera given 49.7 to 50.3% of each frame
pair's windows.

The coverage run finds 83.1% of ``rtl/engines/detect_engines.v``: the 21 lines of the engines'
flush sequence no longer run in the short cases, because frame control now starts no window that
a timer kill would flush, and ``deep-share`` was the case that flushed windows in the engines. The
other files under 90% are the CI geometry header (69.9%) and the band smoother (81.6%), as before.
``SDRAM_BA`` and ``SDRAM_DQM`` carry unknown values between commands after 22 us in the
four-state run, which it reports as a note.

Also run on the RTL of this commit, outside the script: ``make model-planted`` (all eight planted
bugs found), ``make unit-resources`` (``doc/spec/unit_resources.rst``, 70,180 LUTs) and
``detect_sched`` alone at 120 MHz (129.40, 123.66 and 125.90 MHz on seeds 1 to 3).

Release 1.1: commit 7dbab51
---------------------------

``make release-runs RELEASE_FOLDER=<empty folder> RELEASE_COMMIT=7dbab51`` cloned commit 7dbab51
into an empty folder and ran every release run there, several side by side, from 03:02 to 04:11
UTC. Every run exited 0 and the script ended with ``release: PASS``. The long full-size cases and
``tb-full`` exit 0 because their only failed check is the fetch rate listed in
``tests/known_misses.txt``.

==========================================  =========  ==================================================
Command                                     Minutes    Result
==========================================  =========  ==================================================
``make -j4 test``                           15         passes, the ten short cases included
``make model``                              3          both models pass (18,274,209 and 434,259 states)
``make four-state``                         4          passes with Icarus 13, all 23 control outputs
                                                       known from 0.071 us at the latest
``make -j4 pnr-seeds GEOMETRY=full``        25         seeds 1 (committed), 3 and 4 pass every clock
                                                       and hold; seed 2 misses ``clk_core``
                                                       (``runs/pnr/``)
``make tb-long TB_JOBS=5``                  31         ``deep-full`` and ``cut-full`` pass, the three
                                                       others fail only on the listed fetch rate
``make tb-full``                            14         every check but the listed fetch rate
``make coverage RELEASE_JOBS=2``            21         4,968 of 5,108 RTL lines (97.3%), bar 90%
``make netlist-smoke``                      52         passes: the cell model test, then every check
                                                       of ``smoke`` on the netlist (21.42 ms
                                                       simulated in 1,942 s)
``make engines-scattered``                  1          passes: 29.72 ms for the frame pair (bound
                                                       33.3 ms), RTL 557.2 against the cycle model's
                                                       605.6 million fetches a second
``make engines-rate``                       1          passes: RTL 656.9 against the cycle model's
                                                       668.4 million fetches a second (ratio 0.983)
``make cdc-top``                            1          passes, 83 crossings listed and found
``make cdc-routed-seeds``                   1          every crossing within its bound on all four
                                                       seeds, smallest slack 1.445, 1.412, 1.785 and
                                                       1.666 ns (the SDRAM pads' falling-edge launch)
``make spi-budget-seeds``                   1          every seed passes, smallest margin 1.117 ns
                                                       (seed 4, MISO held)
``make floorplan-report SEED=1``            1          ``doc/spec/floorplan_regions.rst``
``make bit-seeds GEOMETRY=full``            1          ``ecppack`` packs seed 1 into a 1,792,121-byte
                                                       compressed bitstream (not committed)
==========================================  =========  ==================================================

The files under 90% of the coverage run are the CI geometry header (69.9%) and the band smoother
(81.6%, its skid register). The engines (96.8%) and the mailbox (95.0%) now pass the bar, because
``deep-share`` flushes frames with windows in the engines and ``follow-fault`` publishes lists
next to faulty frames. As in release 1.0, ``SDRAM_BA`` and ``SDRAM_DQM`` carry unknown values
between commands after 22 us in the four-state run, which it reports as a note.

Also run on the RTL of this commit, outside the script: ``make model-planted`` (all eight planted
bugs found), ``make unit-resources`` (``doc/spec/unit_resources.rst``) and the units' out-of-context
timing of ``detect_sched``, the band reader, the pyramid writer and the capture port. The machine
was faster than the one of release 1.0, so the minutes above are not comparable with those below.

Release 1.0: commit 8b84b2d
---------------------------

``make release-runs RELEASE_FOLDER=<empty folder> RELEASE_COMMIT=8b84b2d`` cloned commit 8b84b2d
into an empty folder and ran every release run there, several side by side. The runs of stage 3
(``engines-rate``, ``cdc-top``, ``cdc-routed-seeds``, ``spi-budget-seeds``, ``floorplan-report``
and the bitstream) were also started by hand in the same clone with the same make commands while
the netlist smoke test was still running, so that their results came earlier. The script then ran
them itself, and every one passed again. Its summary ends with ``release: FAIL`` because
``pnr-seeds`` exits 2 on the seeds other than the committed one.

==========================================  =========  ==================================================
Command                                     Minutes    Result
==========================================  =========  ==================================================
``make -j4 test``                           23         passes, the seven short cases included
``make model``                              4          both models pass (18,274,209 and 434,259 states)
``make four-state``                         7          passes with Icarus 13, all 23 control outputs
                                                       known from 0.071 us at the latest
``make -j4 pnr-seeds GEOMETRY=full``        50         seed 1 (committed) passes every clock and hold;
                                                       seeds 2 to 4 miss ``clk_core`` (``runs/pnr/``)
``make tb-long TB_JOBS=5``                  46         ``deep-full`` and ``cut-full`` pass, the three
                                                       others fail only on the listed fetch rate
``make tb-full``                            22         every check but the listed fetch rate
``make coverage RELEASE_JOBS=2``            23         4,826 of 5,031 RTL lines (95.9%), bar 90%
``make netlist-smoke``                      106        passes: the cell model test, then every check
                                                       of ``smoke`` on the netlist (21.45 ms
                                                       simulated in 4,228 s)
``make engines-scattered``                  1          passes: 29.72 ms for the frame pair (bound
                                                       33.3 ms), RTL 557.2 against the cycle model's
                                                       605.6 million fetches a second
``make engines-rate``                       1          passes: RTL 656.9 against the cycle model's
                                                       668.4 million fetches a second (ratio 0.983)
``make cdc-top``                            1          passes, 83 crossings listed and found
``make cdc-routed-seeds``                   2          every crossing within its bound on all four
                                                       seeds, smallest slack 1.764, 1.635, 1.623 and
                                                       1.688 ns (the SDRAM pads' falling-edge launch)
``make spi-budget-seeds``                   2          every seed passes, smallest margin 2.242 ns
``make floorplan-report SEED=1``            1          ``doc/spec/floorplan_regions.rst``
``make bit-seeds GEOMETRY=full``            1          ``ecppack`` packs seed 1 into a 1,779,312-byte
                                                       compressed bitstream (not committed)
==========================================  =========  ==================================================

The files under 90% of the coverage run are the CI geometry header (69.9%, the constants of scales
that the 320 x 256 image does not use), the band smoother (81.6%, its skid register), the engines
(83.1%, the flush sequence, which the engine testbench covers) and the mailbox (84.2%, the held
lists behind a locked read, which the host testbench's soak covers). ``SDRAM_BA`` and
``SDRAM_DQM`` carry unknown values between commands after 22 us in the four-state run, which the
run reports as a note: no device samples them then, and every command that reads them sees known
values.

The same runs on commit a9f6b9e, the first release candidate, gave the same simulation and check
results, but every seed missed a clock (``runs/pnr/``, section "Release run: commit a9f6b9e"), and
``tb-long`` stopped at once in that run because ``tb-long`` and ``tb-full`` built the full-size
scenes at the same time. The release script now builds them once in its first stage.


The runs below used one copy of the design, taken at 22:57 UTC from the working tree at commit
66ccf89 with uncommitted changes in ``rtl/common/reset_pipe.v`` and ``rtl/top/pdet_top.v`` (a
local reset register for each user of a camera reset) and the release files of
``flow/release.mk`` and ``tb/release/``. The copy was placed in a folder of its own so that the
runs saw one state of the RTL while other changes went on. The four-state run and the coverage
were repeated on a second copy, taken at 00:33 UTC at commit 1e04866 with uncommitted changes
in 15 RTL files.

Runs on commit 84ecf63
----------------------

The release checks were run again on clean exports of commit 84ecf63, the RTL of the closing
place-and-route run, each in its own build folder, while the long full-size cases and the routes
ran beside them. The four-state run used the testbench of commit b51fd86, which only moves the
declarations of its command tables ahead of their use so that Icarus 13 elaborates it.

================================  ===========================================================
Command                           Result
================================  ===========================================================
``make coverage RELEASE_JOBS=2``  passes: 4717 of 4903 RTL lines (96.2 %), all six cases pass
``make four-state``               passes with Icarus 13: all 23 control outputs known from
                                  0.071 us in 380,000 samples, and the address pins known at
                                  the LOAD MODE and PRECHARGE commands of the run
``make netlist-smoke``            passes: the cell model test, then every check of ``smoke`` on
                                  the netlist (21.45 ms simulated in 2,304 s)
================================  ===========================================================

The files under 90 % are the CI geometry header (69.9 %, the constants of scales that the
320 x 256 image does not use), the band smoother (81.1 %, its skid register, which fills only when
the window cache's write port refuses a cell while one is on offer) and ``detect_engines.v``
(83.1 %, the whole flush sequence: no short case flushes a frame in the engines, which the engine
testbench covers with two flushes in mid-window). The lines are listed in
``build/release/coverage/uncovered.txt`` of the run. ``SDRAM_BA`` and ``SDRAM_DQM`` carry unknown
values between commands after 22 us, which the run reports as a note: no device samples them
then, and every command that reads them sees known values.

The earlier runs below were made on older copies of the design and are kept for their fixes.

Line coverage
-------------

Command: ``make coverage RELEASE_JOBS=1``. The testbench of ``tb/top/`` was built with
``--coverage-line`` at 320 x 256, and the build and the six short cases, one after the other,
took 51 minutes on a loaded machine. Every case passed its own checks.

::

    coverage: smoke.log: tb: smoke: PASS
    coverage: resets.log: tb: resets: PASS
    coverage: table.log: tb: table: PASS
    coverage: rtl/bands/band_smoother.v                     74      60    81.1%
    coverage: rtl/engines/detect_engines.v                 121     100    82.6%
    coverage: total 4653 of 4826 RTL lines, 96.4% (at least 90% needed)
    coverage: passed

The bar of 90 % is met. The files with uncovered lines are listed below by unit, with what the
lines do and the test that would reach them. Every other file of ``flow/files.f`` is fully covered,
and ``clock_forward.v``, ``clock_reset.v``, ``host.v``, ``overlay_unit.v`` and ``pdet_top.v``
hold no line points, because they only connect cells and units.

==========  ===============================  =====  =====  ========  ====================================
Unit        File                             Lines  Hit    Coverage  Uncovered lines
==========  ===============================  =====  =====  ========  ====================================
Geometry    ``geometry/ci/geometry.vh``        156    109    69.9 %  20, 37, 49-54, 66-71, 88, 95, 99,
                                                                     103, 105, 112, 116, 120, 122, 129,
                                                                     133, 137, 139, 149-156, 163, 167,
                                                                     171, 173, 180, 184, 188, 190, 197,
                                                                     201, 205, 207
Bands       ``band_smoother.v``                 74     60    81.1 %  194-200, 209-215
Engines     ``detect_engines.v``               121    100    82.6 %  299-301, 304-313, 316-320, 324,
                                                                     326-327
Scheduler   ``detect_sched.v``                 264    243    92.0 %  318, 353-355, 430, 443-447, 449,
                                                                     528-531, 536-541
Pyramid     ``pyramid_writer.v``               259    246    95.0 %  73-84, 426
Engines     ``engine_help.v``                  147    140    95.2 %  198-200, 208, 313-314, 316
Host        ``spi_port.v``                      84     80    95.2 %  125-127, 152
Engines     ``tree_engine.v``                  423    408    96.5 %  657-659, 661-662, 704, 820, 825-827,
                                                                     829-831, 843-844
Channels    ``channel_unit.v``                 185    179    96.8 %  151-152, 160-162, 207
Host        ``host_regs.v``                    219    212    96.8 %  182, 187, 326, 419-420, 426-427
SDRAM       ``sdram_arbiter.v``                 89     87    97.8 %  196, 210
Candidates  ``candidate_keep.v``               194    190    97.9 %  277, 343, 358, 396
Host        ``mailbox.v``                      104    102    98.1 %  125-126
Candidates  ``candidate_unit.v``                70     69    98.6 %  207
Scheduler   ``sched_pick.v``                    78     77    98.7 %  61
Scheduler   ``sched_ring.v``                   164    162    98.8 %  212-213
Candidates  ``candidate_suppress.v``           193    191    99.0 %  203, 343
Bands       ``band_reader.v``                  169    168    99.4 %  256
Video       ``overlay.v``                      222    221    99.5 %  326
SDRAM       ``sdram_controller.v``             252    251    99.6 %  510
Pyramid     ``resample_group.v``               386    385    99.7 %  108
==========  ===============================  =====  =====  ========  ====================================

Files are under ``rtl/`` in the folder of their unit, and line numbers are those of the copy.

Most of the misses fall into a few groups:

* Frame flush and dropped frames. The flush of a killed buffer through the engines
  (``detect_engines.v`` 299-327, ``tree_engine.v`` 657-662 and 825-844, ``engine_help.v`` 198-208
  and 313-316, ``detect_sched.v`` 528-541) and the queue of dropped frame starts
  (``detect_sched.v`` 318-355 and 430-449, ``mailbox.v`` 125) never run. A short case that cuts a
  sensor clock or sends a bad frame while windows of that frame are still in the engines would
  reach the flush, and one that starts frames faster than the buffers are freed would reach the
  drops.
* Resets in mid-traffic. The SDRAM arbiter's draining of writes and reads granted before a link
  reset (``sdram_arbiter.v`` 196, 210) and the read error of the ring (``sched_ring.v`` 212-213)
  were not reached by the one reset of the SDRAM domain in the ``resets`` case. A reset placed
  while band reads and pyramid writes are granted and not yet finished would reach them.
* Back-pressure on the band smoother. The skid register of ``band_smoother.v`` (194-215) is
  never filled, because the window cache always accepts the smoother's cells at 320 x 256. A case
  that holds the cache write port would cover it.
* The CI geometry. ``geometry.vh`` holds default branches and the entries of scales that the
  320 x 256 frame does not have, and ``pyramid_writer.v`` 73-84 picks cell groups for columns
  from 80 up, which the CI frame never reaches. These lines are reached only at full size.
* Rare host and sensor events. An SPI command byte that is neither read nor write
  (``spi_port.v`` 125-127), writes to the sensor power-down registers at 0x85 and 0xC5
  (``host_regs.v`` 182, 187), the LED counters, which wrap only after 2^27 core clocks
  (``host_regs.v`` 419-427), and a frame that the channel unit abandons and skips
  (``channel_unit.v`` 151-162, 207).
* Default branches of state machines, and limits that the short scenes never reach
  (``candidate_keep.v`` 277 at 2048 candidates of one frame).

On the second copy, with the testbench of that copy, the total was
4715 of 4901 lines (96.2 %), with the same misses and ``channel_octave.v`` at 93.1 %, but the
``faults`` case failed one check on that copy:

::

    tb: FAIL mailbox lists: camera 0 sensor frame 4 list was never read from the mailbox
    tb: mailbox lists                        18        4  FAIL
    coverage: total 4715 of 4901 RTL lines, 96.2% (at least 90% needed)

The failure was not traced, because that copy held changes still in progress.

``make coverage-plant`` ran the report on the counters of the ``harness`` case alone, which
simulates no design. The report failed as it must:

::

    coverage: total 485 of 4826 RTL lines, 10.0% (at least 90% needed)
    coverage: FAILED, 10.0% is below 90%
    coverage-plant: passed, the report failed the harness-only counters

Four-state run
--------------

Command: ``make four-state``. The Icarus on the path (13.0) stopped at elaboration with 185
errors, all from names used before their declaration, which IEEE 1800-2017 section 6.5 forbids
and Icarus 13 enforces. yosys and Verilator accept these uses. The 29 names in six files were:

=======================================  =========================================================
File                                     Names used before their declaration (first use line)
=======================================  =========================================================
``rtl/channels/channel_color.v``         ``red_chroma``, ``green_blue``, ``green_red``,
                                         ``blue_chroma`` (83 to 86)
``rtl/pyramid/pyramid_writer.v``         ``send_state``, ``SEND_IDLE``, ``send_index`` (196)
``rtl/sdram/sdram_controller.v``         ``discard`` (626)
``rtl/sched/detect_sched.v``             ``reader_busy`` (554), ``ring_win_valid``,
                                         ``ring_win_ready``, ``ring_win`` (613 to 615)
``rtl/engines/engine_help.v``            ``combine_apply``, ``flushed`` (121)
``rtl/engines/tree_engine.v``            ``w2_finishes``, ``w2_valid``, ``w2_probe``,
                                         ``PROBE_HANDOVER``, ``live``, ``w2_tag`` (225 to 227),
                                         ``w2_last``, ``finish_count``, ``x_valid``, ``x_chunk``,
                                         ``x_last`` (511 to 516), ``home_commit`` (576),
                                         ``start_entry``, ``started_home``, ``started_entry``
                                         (618, 619)
=======================================  =========================================================

The run was then made with Icarus 12.0, the Debian package in ``/usr/bin``, which accepts them:
``make four-state ICARUS_BIN=/usr/bin/``. It took 8 minutes 43 seconds. Every control output was
known from 0.071 us at the latest and stayed known in all 380,000 samples from 22 us to 402 us,
but the run failed on the check of the SDRAM address at each command:

::

    four-state: SDRAM_CKE          0.060 us            -            -          0  pass
    four-state: SPI_MISO           0.071 us            -            -          0  pass
    four-state: HOST_IRQ_N         0.071 us            -            -          0  pass
    four-state: note, data output SDRAM_BA has X or Z in 380000 samples from 22.000 us
    four-state: LOAD MODE command with BA xx and A 0000000110001 at 210.480 us
    four-state: LOAD MODE           1 commands,      1 with an unknown address from 210.480 us  FAIL
    four-state: PRECHARGE           1 commands, address known  pass
    four-state: 2769 of 5146 registers unknown at the end
    four-state: FAIL, 1 control outputs or SDRAM commands unknown after 22.000 us

The bank pins of the LOAD MODE command of the SDRAM initialization come from ``cur_bank`` of
``rtl/sdram/sdram_controller.v`` (``issue_bank`` at line 269), which has no reset and is first
loaded by the first access. The devices need BA at 0 for this command. At power-up GSR clears the
register, so the first initialization is correct on the board, but after a reset of the SDRAM
domain alone the command carries the bank of the last access. The fix is to drive
``issue_bank`` to zero while ``mode_go`` is asserted, or to reset ``cur_bank``. The SDRAM bus
model of the testbench does not check BA on LOAD MODE (the ``3'b000`` branch of the command
decoder in ``tb/sdram/sdram_device.sv``), so the top-level cases cannot see it.

On the second copy the run took 10 minutes and gave the same result: all 23
control outputs known from 0.071 us, and the one LOAD MODE command at 210.480 us with
``SDRAM_BA`` unknown. 2951 of 5259 registers were unknown at the end.

Most of the 2769 registers still unknown at the end hold data that no valid bit has yet
qualified: the DQ pad registers of ``sdram_pads``, which sample the floating bus, the output
latches of the table block RAMs, the pipeline registers of the tree engines and the resampler
line store. They were not traced one by one.

Command: ``make four-state-plant ICARUS_BIN=/usr/bin/``. With ``state <= S_POWER;`` removed from
the reset of the SDRAM sequencer in a copy of ``rtl/sdram/sdram_controller.v``, the command pins
stayed unknown in every sample and the target passed:

::

    four-state: SDRAM_CKE          0.060 us    22.000 us   401.999 us     380000  FAIL
    four-state: SDRAM_WE_N         0.060 us    22.000 us   401.999 us     380000  FAIL
    four-state: FAIL, 5 control outputs or SDRAM commands unknown after 22.000 us
    four-state-plant: passed, the missing reset shows on SDRAM_CKE

The check of the address at each command has no planted fault of its own. It was seen to fail
on the real fault above.

Netlist smoke test
------------------

Command: ``make netlist-smoke RELEASE_JOBS=1``. The cell model test ran first and passed:

::

    model-test: 200000 cycles compared, 0 mismatches
    model-test: PASS

Synthesis at 320 x 256 with the testbench's modules kept took 9 minutes. The product netlist,
synthesized in the same way without kept modules, is given beside it for comparison. Every cell
type has a simulation model:

===================  =============  =======
Cell                 Smoke netlist  Product
===================  =============  =======
``LUT4``             43,202         43,171
``TRELLIS_FF``       43,212         43,105
``CCU2C``            7,493          7,516
``TRELLIS_DPR16X4``  1,545          1,545
``DP16KD``           106            106
``DP16KD_WIDE``      28             28
``MULT18X18D``       60             60
``BB``               64             64
``ODDRX1F``          4              4
``EHXPLLL``          2              2
===================  =============  =======

yosys warned of drivers conflicting with a constant on ``half`` of ``rtl/pyramid/pyramid_writer.v``,
an integer loop index shared by the combinational block at line 346 and the clocked block at
line 560. ``half`` is read only inside the two loops, which synthesis unrolls, so the register
with the conflicting drivers should drive nothing. This was not checked in the netlist, and each
block should have an index of its own.

Verilator turned the netlist into 207 C++ files of 200 MB in 12 minutes. A first build at
``-O2`` was stopped at the start of compilation to save time, and the target now compiles the
code that runs once at ``-O0`` and the rest at ``-O1``. With these flags the build took 37 minutes
on one core. No build at ``-O2`` was finished, so the time saved is not known.

The ``smoke`` case was then run on the netlist with ``tb/top/run_cases.py``, the last step of
the target, while the product netlist was synthesized beside it. The build of the testbench had
been finished by running the make file that Verilator wrote, with the flags of the target,
rather than by Verilator again. The case passed every check in 4900 seconds (81.7 minutes),
against 232 seconds for the same case at RTL in the coverage build:

::

    tb:   fetch rate while any window is in flight: 561.6 million a second (2952228 fetches in 5.257 ms)
    tb: octave cells                      53768        0  pass
    tb: window scores                     32896        0  pass
    tb: candidates                          146        0  pass
    tb: output video sync               2974756        0  pass
    tb: output video pixels                   8        0  pass
    tb: smoke: 21.454 ms simulated in 4899.7 s
    tb: smoke: PASS

Every count and figure of the check table, the list latencies and the fetch rate are the same as
in the RTL run, cycle for cycle as far as the testbench can see.

Cell model plants
~~~~~~~~~~~~~~~~~

The model test was run twice more, each time with one model replaced by a faulty copy through
``NETLIST_MODELS``, and failed both times:

=======================================================  ======================================
Copy                                                     Result
=======================================================  ======================================
``MULT18X18D`` model that treats ``A`` as unsigned       FAIL, 99,705 of 200,000 cycles differ
``DP16KD_WIDE`` model with the 18-bit halves of its      FAIL, 3,703 of 200,000 cycles differ
initial words swapped
=======================================================  ======================================

No fault was planted in the netlist itself, so the smoke case on the netlist has not been seen
to fail on a wrong netlist. Such a run needs a new synthesis, build and case, about three hours
on one core of this machine, and it did not fit.

What failed or was not checked
------------------------------

* ``make four-state`` fails with the Icarus on the path until the names in the table above are
  declared before their use, and it fails with Icarus 12 until the LOAD MODE command drives
  ``SDRAM_BA`` to zero.
* Only the ``smoke`` case ran on the netlist, and the netlist was simulated without delays.
* The four-state run covers one reset from power-up with idle sensors. It does not reset one
  domain alone, so the stale bank after an SDRAM reset was inferred from the RTL, not seen.
* Coverage counts lines, not branches or toggles, and only at 320 x 256.
* No run was made from a clean checkout. The netlist smoke test and the planted faults ran on
  the first copy only, and no run used the full-size testbench.
* The ``faults`` case failed on the second copy (mailbox lists) and was not traced.
