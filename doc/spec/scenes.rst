Synthetic scenes and tree tables
--------------------------------

The detector is trained and verified on street scenes that the project draws itself. A scene
generator (``tools/scenes/``, program ``pdet_scenes``) renders both cameras' video with the ground
truth of every person in it. A trainer (``pdet_train``) computes the model's own pyramid on those
frames and boosts the 2048 depth-2 trees of two tree tables, one at the budget of 32 trees a window
and one deeper. Detection rates come from the reference model alone: ``pdet_model`` scores the test
sequences with each table and ``pdet_rates`` matches its box lists against the truth.

Scene model
~~~~~~~~~~~

Each shot is a straight street drawn from one seed. The world holds a road with a dashed centre
line, edge lines and manhole covers, kerbs, paved pavements on both sides and two rows of buildings
of 2 to 7 floors (brick, render or glass, with window grids, shop fronts and sign bands). Street
furniture stands along the kerbs and façades: lamp posts, sign posts, bollards, bins, hydrants,
benches, planters and trees. Cars and vans are parked along both kerbs and a few cars drive in the
far lane. The background is ray cast per pixel with 2x2 samples. Objects are drawn far to near, the
vehicles as shaded boxes and everything else as upright figures scaled by their depth.

The cameras have no pitch or roll, so vertical lines stay vertical and the horizon is the image row
``cy``. Sizes scale with the frame height ``H``, so any width and height that are multiples of 16
can be drawn.

======  =============  ========  ========  =============  =======  =============  =================
Camera  View           Position  Mount     Yaw            Focal    Horizon row    Colour balance
======  =============  ========  ========  =============  =======  =============  =================
0       near side      x -1.2 m  2.3 m     35 deg +-4     0.97 H   0.30 H         warm (R 1.06, B 0.90)
1       rear           x -1.8 m  2.6 m     180 deg +-6    0.86 H   0.36 H         cool (R 0.93, B 1.10)
======  =============  ========  ========  =============  =======  =============  =================

Position x is across the street from the near kerb (road at negative x). The near-side camera looks
forward and across the near pavement, the rear camera down the street behind the bus.

People are articulated figures: head, neck, torso, two-segment arms and legs with feet, driven by a
walking phase that advances with the distance walked. Each one has its own stature (1.52 to 1.95 m,
one in ten a child of 1.05 to 1.45 m), build, skin, hair, clothing colours, trousers, shorts or a
skirt, and may carry a backpack or a bag or wear a hat. A shot places 6 to 12 people where it finds
room. Their height in pixels at the start is drawn log-uniformly from 128 to 720, which sets their
depth. They stand on the pavements, except for a quarter of the places drawn on the road, which are
kept for people crossing it. Everyone starts at least 0.7 m from everyone else and clear of
furniture and vehicles. Their starting boxes overlap by no more than 0.2 IoU, so groups form only
as they walk. Most walk along the street at 0.9 to 1.7 m/s, those on the road cross it, and about
one in six stands still facing anywhere. Some stand at the image edges and some are hidden in part
by vehicles, furniture and each other.

A person standing at feet row ``y`` with stature ``S`` is ``S / mount * (y - cy)`` pixels tall in
both cameras. Per-camera ground-plane gating can take its expected height bands from this
rule.

Lighting and sensor
~~~~~~~~~~~~~~~~~~~

Each shot has its own sun direction (elevation 20 to 60 degrees) and strength, and one shot in four
is overcast. Buildings cast shadows on the road and pavements, and people, trees and vehicles cast
their own. A cloud can pass during a shot and dim the sun by up to 70%, and the exposure drifts as a
sinusoid of 3% to 12% over 2 to 8 s. The sensor applies its colour balance, 18% vignetting at the
corners and BT.709 limited-range conversion with the chroma pair averaged. It adds noise of
``1 + 2.2 * sqrt(Y')`` levels on Y, 1.3 levels on Cb and Cr and a fixed column pattern of 0.5
levels, and clips Y to 16..235 and C to 16..240. All random draws come from the project's own
generator, so a seed gives the same video on every platform with the same floating-point results.

Files
~~~~~

A sequence ``NAME`` is four files. The video and its sidecar follow the specification's pixel
format, and the model reads them directly.

==============  ==============================================================================
File            Content
==============  ==============================================================================
``NAME.yc``     frames of ``height`` lines of ``width`` pixels, byte 0 Y, byte 1 C (Cb on even
                x, Cr on odd x)
``NAME.txt``    ``width height frames camera``
``NAME.gt``     one line a person a frame: ``frame camera x y w h``, integers
``NAME.vis``    one line for each line of ``NAME.gt``: the visible part of that person in percent
==============  ==============================================================================

The truth box is the full extent of the drawn figure, head to feet and arm to arm, and is not cut
to the image, so ``x`` and ``y`` can be negative near the edges. A person is listed when at least
20% of the figure's pixels are inside the image and not hidden. The visible part counts the
figure's pixels that survive clipping and occlusion against all its pixels. Frames are numbered
from 0 through all the shots of a file, and a new shot starts a new street.

Window convention and matching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A person fills 96 of the 128 window rows, centred, and the window is half as wide as it is tall.
A truth box of height ``h`` therefore becomes a window box of height ``4h/3`` and width
``2h/3`` with the same centre. A detection box (the specification's window
footprint) matches a person when its IoU with that window box is 0.5 or more. Detections are taken
in score order and each person is matched at most once, so a second box on the same person is a
false positive.

Recall is reported over every listed person and over the persons in range. A person is in range
when at least 50% of the figure is visible and some window of the pyramid (at the nearest positions
of each scale) meets the match rule against the person's window box. Many people cut by the
image edges and nearly all people taller than about 650 pixels are out of range, because every
window lies inside the image and the largest is 609 pixels tall.

Sequences
~~~~~~~~~

``make scenes`` writes the sequences below into ``build/scenes/`` (about 1.3 GB, 5 minutes with
``-j2``). Training and validation frames are 0.4 s apart, so that the people move between frames.
Test frames are 1/30 s apart, as the sensor sends them, and each test file is also a full-length
1280x720 input for the top-level testbench.

=============  ======  ======  =====  ================  ==========  ===============
Sequence       Camera  Seed    Shots  Frames per shot   Interval    Use
=============  ======  ======  =====  ================  ==========  ===============
train_cam0     0       100     30     8                 0.4 s       training
train_cam1     1       101     30     8                 0.4 s       training
validate_cam0  0       200     6      8                 0.4 s       thresholds
validate_cam1  1       201     6      8                 0.4 s       thresholds
test_cam0      0       300     4      15                1/30 s      rates
test_cam1      1       301     4      15                1/30 s      rates
=============  ======  ======  =====  ================  ==========  ===============

``make scene-cases`` writes the short testbench cases ``tests/cases/ci_cam0`` and ``ci_cam1``: 4
frames of 320x256 from seeds 400 and 401, with 3 to 5 people 85 to 125 pixels tall. Smaller people
are used there because at 256 lines a person taller than about 130 pixels has the feet below the
image, and the cases must produce boxes with both tables.

Training
~~~~~~~~

The trainer computes each frame's pyramid with ``pdet::compute_pyramid`` and keeps the smoothed
cells, so every feature it learns from is the byte that the engines will fetch. It then runs four
rounds of real AdaBoost (32, 128, 512 and 2048 trees), each from scratch on the samples gathered so
far.

1. Positives. Each person at least 70% visible is mapped to the scale ``k = round(4 log2(hw/128))``
   of its window box height ``hw``, and to the window position of that scale whose box has the best
   IoU with the window box. The window must exist and reach an IoU of 0.65. Each positive is also
   taken mirrored, with the columns reversed and orientation bins b and (6 - b) mod 6 swapped.
2. Negatives. 15,000 windows are drawn uniformly over all windows of the training frames, keeping
   those whose IoU with every person's window box is below 0.45.
3. Trees. Every node picks the feature and byte threshold that minimize
   ``sqrt(WL+ WL-) + sqrt(WR+ WR-)``, where the sides are ``value < t`` and ``value >= t``, the
   hardware's comparison. The root's left side feeds node 1 and its right side node 2. The split
   search uses the heaviest samples that carry 99% of the weight, and the leaves use all samples.
   A leaf is ``0.5 ln(W+/W-)``, clipped to 4, shrunk by 0.2 and quantized to 1/256, so one unit of
   real output is 256 in the accumulator. The weights are then updated from the quantized leaves.
4. Hard negatives. After each round but the last, every window of the training frames is scored
   with a constant exit at -256. Windows that pass with a positive score and an IoU below 0.45 with
   every person are taken, up to 25 a frame and 10,000 a round, and the negatives are capped at
   35,000.

Thresholds and soft cascade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detection threshold and the cascade are set on the validation frames, never on the test
frames.

1. Every validation window is scored with all 2048 trees, and the detection threshold is the lowest
   at which the model's candidate and suppression rules leave at most 0.1 false positives a frame.
2. The rejection trace is taken from the windows at or above that threshold that match a person:
   for each tree t, its value is the 0.5% quantile of those windows' scores after tree t.
3. Each table's cascade threshold for tree t is the trace less one offset, clamped to -65535 ..
   65535. The offset is found by bisection so that 150,000 windows drawn from the validation frames
   average 25 trees (budget table) or 60 trees (deep table), counting the exit tree.
4. The detection threshold is chosen again with each table's cascade by step 1. Both tables keep
   1986 in this run.

Both tables share their trees and differ only in the cascade field. ``make tables`` writes them
with ``TreeTable::save`` and installs ``table_budget.tbl``, ``table_deep.tbl`` and
``detection_thresholds.txt`` (the value for ``DET_THRESHOLD`` of each) in ``tests/cases/``. The run
takes about 9 minutes with two threads and about 1.4 GB of memory. Training is deterministic, and a
second run gives the same tables byte for byte.

Results
~~~~~~~

Training (``make tables``, record ``runs/scenes/training.rst``): 480 training frames gave 3,244
positive windows from 1,622 people and 32,744 negatives after mining. On the 96 validation frames
without a cascade:

==================  ==========  ======  ========
False per frame     Threshold   Recall  In range
==================  ==========  ======  ========
0.021               2681        0.566   0.742
0.094               1986        0.613   0.804
0.292               212         0.699   0.902
1.000               -1476       0.731   0.929
==================  ==========  ======  ========

Test rates (``make rates``, record ``runs/scenes/rates.rst``), both cameras, 120 frames of
1280x720 with 707 people of whom 478 are in range, every figure from ``pdet_model``:

======  =========  ======  ========  ===============  ===============  ===================
Table   Threshold  Recall  In range  False per frame  Trees a window   Worst frame (trees)
======  =========  ======  ========  ===============  ===============  ===================
budget  1986       0.535   0.789     0.042            24.36            30.02
deep    1986       0.535   0.789     0.042            58.99            70.36
======  =========  ======  ========  ===============  ===============  ===================

The budget table meets the limit of 32 trees a window on every test frame, not only on average.
On the short 320x256 cases the same tables average 45 and 86 trees a window because people cover
a larger share of their 8,224 windows. The budget applies to full-size frames only.

Table at the budget limit
~~~~~~~~~~~~~~~~~~~~~~~~~

A third table, ``tests/cases/table_limit.tbl``, loads the engines for the full-size testbench
cases. It is a load case and not a detector. It was tuned on the very frames that those cases send
(frames 0 to 11 of both test sequences), so its detection rates mean nothing and are not reported.

``tools/scenes/limit_table.py`` lowers every cascade threshold of the budget table by one offset
and keeps its trees, leaves and detection threshold. The offset is found by bisection so that the
24 frames average 31 trees a window as ``pdet_model`` counts them, and the generator fails unless
every frame lies between 30.0 and 32.0. The table format holds records only, so the generator
writes its name, the offset and the range into ``tests/cases/table_limit.txt``, the threshold file
that the limit cases read.

=====================  =======  ==================  ===========================
Table                  Offset   Trees a window      Threshold
=====================  =======  ==================  ===========================
``table_limit.tbl``    136      30.10 to 31.85      1986, as the budget table
=====================  =======  ==================  ===========================

The lowest frame is camera 1 frame 0 and the highest camera 0 frame 6. ``make limit-table``
regenerates both files in about two minutes.

Running the tools
~~~~~~~~~~~~~~~~~

Run the targets from the repository root. They build the model library and tool through
``make -C model`` when needed. Run ``make -j2 scenes`` first, because ``tables`` and ``rates``
otherwise draw their sequences one at a time.

================  ==========================================================================
Target            Result
================  ==========================================================================
``scenes``        training, validation and test sequences in ``build/scenes/``
``tables``        both tables, the report ``build/scenes/training.txt`` and the installed
                  copies in ``tests/cases/``
``rates``         model runs of the committed tables on the test sequences, with
                  ``build/scenes/rates_TABLE.txt`` and a list of missed people
                  (``rates_TABLE.misses``), failing when the budget table averages more than
                  32 trees a window, the deep table fewer than 48, or either finds nobody
``scene-cases``   the committed 320x256 testbench cases in ``tests/cases/``
``scenes-tools``  the three programs only
``limit-table``   the table at the budget limit and its threshold file in ``tests/cases/``
================  ==========================================================================

To look at a frame, convert it with ``tools/scenes/preview.py NAME FRAME OUT.ppm``, which draws the
truth boxes and, with ``--boxes``, detections given as ``frame x y w h`` lines.

Limits
~~~~~~

Of the 101 people in range that the budget table misses on the test sequences, 58 are cut by the
image edge, 19 overlap another person, 2 are hidden in part by objects and 22 stand alone in full
view. The detector is not trained on cut or heavily hidden people. All 5 false positives are second
boxes on people who are already matched, at a neighbouring scale with an IoU of 0.5 or less to the
first box, which the suppression rule of the specification keeps. The figures are simple and the
streets regular, so the rates say that the tables find people and exercise every stage of the
detector. They do not predict rates on real video.
