Reference model
---------------

The reference model is a C++17 library (``libpdetmodel.a``) that computes, bit for bit, everything
the detector produces from a camera frame and a tree table: octave LUV images, the cells of all ten
scales, the smoothed cells, every window's score and exit tree, the candidates, the box list and
the output video. A command-line tool, ``pdet_model``, runs the library over one or two camera
sequences and writes every intermediate result to files, so that a testbench can compare the RTL
with it at any stage. Detection rates and the trees-per-window budget figure come from this model
alone.

Each stage is one function that follows its section of this specification literally, with integer
arithmetic only. The constants come from ``model/include/pdet/tables.h``, which
``tools/gen_tables.py`` generates together with the RTL tables, so the model and the RTL never
carry their own copies.

=========================================  ==========================  ==========================
Function                                   Section                     Source
=========================================  ==========================  ==========================
``ycbcr_to_luv``, ``color_convert``        Color conversion            ``model/src/channels.cpp``
``octave_downsample``                      Octave images               ``model/src/channels.cpp``
``pixel_channels``                         Smoothing and gradient,     ``model/src/channels.cpp``
                                           magnitude and orientation
``cell_sums``                              Cell sums and quantization  ``model/src/channels.cpp``
``resample_scale``                         Intermediate scales         ``model/src/pyramid.cpp``
``smooth_cells``                           Cell smoothing              ``model/src/pyramid.cpp``
``compute_pyramid``                        all of the above            ``model/src/pyramid.cpp``
``score_window``, ``score_all``            Tree table and scoring      ``model/src/scoring.cpp``
``collect_candidates``, ``select_boxes``   Candidates and boxes        ``model/src/boxes.cpp``
``draw_boxes``                             Overlay                     ``model/src/boxes.cpp``
``TreeTable::load``                        Tree table and scoring      ``model/src/table.cpp``
``VideoReader``, ``VideoWriter``           Pixel format                ``model/src/video.cpp``
=========================================  ==========================  ==========================

``score_all`` scores the windows of every scale in the order k, window row, window column, with
the tree features resolved once per scale into offsets in a planar copy of the smoothed cells.
``score_window`` is the plain form of the same rule and reads the cells directly. The smoke test
checks that both give the same score and exit tree for every window.

Building and linking
~~~~~~~~~~~~~~~~~~~~

The model builds with ``make -C model`` into ``build/model/``. The targets are listed below.

==========  ======================================================================
Target      Result
==========  ======================================================================
``lib``     ``build/model/libpdetmodel.a``
``tool``    ``build/model/pdet_model`` and the library
``smoke``   runs the smoke test described below and fails on any failed check
``speed``   times one 1280x720 frame through every stage with a 2048-tree table
``clean``   removes the objects, the library, the programs and the smoke-test files
==========  ======================================================================

To use the library, compile with ``-std=c++17 -I model/include``, include ``pdet/model.h`` and
link ``build/model/libpdetmodel.a``. The library is built with ``-O2`` and without OpenMP. OpenMP
is installed, but a library built with it would force ``-fopenmp`` on every program that links
it, and one frame is fast enough on one core (see the speed figure below).

Running the tool
~~~~~~~~~~~~~~~~

::

    build/model/pdet_model --table tests/cases/table_budget.tbl --threshold 0 --out OUT \
        tests/cases/ci_cam0.yc tests/cases/ci_cam1.yc

The tool reads the frames of each sequence in turn, runs every stage on each frame and prints
one line a frame with the trees per window, the candidates and the boxes. At the end it prints the
average number of trees evaluated per window over all frames and cameras, which is the figure that
the budget of 32 applies to.

============================  ==================================================================
Option                        Meaning
============================  ==================================================================
``--table FILE``              tree table in the text format (required)
``--threshold N``             detection threshold register, signed, compared with the 28-bit score
                              (required)
``--out DIR``                 output folder, created if missing (required)
``--frames N``                stop after N frames of each camera
``--dumps all|lists|none``    ``all`` writes every file below, ``lists`` only the candidates, the
                              list and the summary, ``none`` only the summaries
``--color Y,CB,CR``           box color, 63,102,240 (BT.709 red) by default
============================  ==================================================================

The camera number of each sequence comes from its sidecar, and two sequences of one camera are
refused. The frame number of a list is the frame's index in its sequence, counted from 0 as the
capture unit counts after its reset.

Output files
~~~~~~~~~~~~

For camera c and frame n, the tool writes the folder ``OUT/camc/frameNNNN/`` (n in four digits).
It also writes the output video ``OUT/camc.yc`` with its sidecar ``OUT/camc.txt``, in which frame
n carries the boxes of the list of frame n - 1 and frame 0 passes unchanged, and
``OUT/summary.txt`` with one line a frame and camera and the average trees per window on its last
line.

Every number in the binary files is little-endian.

==================  ==============================================================================
File                Layout
==================  ==============================================================================
``luvN.bin``        width and height (u32 each), then the L, U and V planes of octave N (0 to 2),
                    one byte a pixel, row by row
``cells.bin``       for k = 0 to 9: cells_w and cells_h (u32 each), then the cells row by row, ten
                    bytes a cell in the order L, U, V, M, O0 to O5. A row is the byte content of its
                    frame-buffer row without the padding of the last word.
``smoothed.bin``    the same layout after cell smoothing
``windows.bin``     window count (u32), then one 12-byte record a window in the order k, row, column:
                    k, row, column and exit tree (u16 each), score (i32). The exit tree is 2048
                    for a window that passed every tree.
``candidates.bin``  candidates arrived, candidates held and overflow flag (u32 each), then the held
                    candidates in the total order, 12 bytes each: k, row, column, zero (u16 each),
                    clamped score (i32)
``list.bin``        frame, status, flags (bit 0 candidate overflow, bit 1 box limit), candidates
                    held and box count (u32 each), then the boxes in the 96-bit format of the list
                    write port, 12 bytes each, byte 0 holding bits 7:0
``summary.txt``     ``key value`` lines: camera, frame, windows, trees, trees_per_window,
                    candidates_arrived, candidates, candidate_overflow, boxes, box_limit, then one
                    ``box x y w h score k`` line a box
==================  ==============================================================================

A full-size frame takes about 8.7 MB with ``--dumps all``, so use ``--dumps lists`` for long runs.

Video and table files
~~~~~~~~~~~~~~~~~~~~~

A video file holds its frames back to back, each ``height`` lines of ``width`` pixels, with byte 0
of a pixel Y and byte 1 C (Cb on even columns, Cr on odd ones). Its sidecar has the same name
with the extension replaced by ``.txt`` (``ci_cam0.yc`` and ``ci_cam0.txt``) and holds
``width height frames camera``. The reader refuses a sidecar that holds anything else, an odd
width, a camera other than 0 or 1, and a video file whose length differs from what the sidecar
gives. The tool also requires width and height to be multiples of 16.

A table file has exactly 2048 lines of 36 hex digits, the most significant digit first. Upper and
lower case digits are accepted and the newline after the last line is optional. Any other
character (a carriage return too), a line of another length, an empty line or a wrong line count
makes ``TreeTable::load`` fail with the file name and line number, and the table in memory is then
left unchanged. ``TreeTable::pack`` gives the record as 18 bytes with byte 0 holding bits 7:0, the
order of ``tbl_wr_data``.

Choices where the specification leaves room
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model makes the following choices. The testbenches and the RTL must make the same ones.

* The detection threshold is compared with the 28-bit score. The candidate then carries the score
  clamped to 24-bit signed, and the total order and the list compare clamped scores, so two
  candidates that clamp to the same value are ordered by scale, row and column.
* A window whose cascade test fails at tree 2047 has exit tree 2047 and is not a candidate.
* The candidate count of a list (``DetectionList::candidates``) is the number held, at most 2048.
  The number that arrived is kept as well (``candidates_arrived``), and the overflow flag is set
  when it exceeds 2048.
* The box-limit flag is set when the 64th box has been kept and at least one held candidate
  follows it, whether or not that candidate would have been suppressed.
* Boxes are cut to the image with a width or height of at least 0. No window of the product or
  the testbench geometry reaches the cut to 0.
* ``draw_boxes`` also clips to the frame, so a list from another geometry cannot write outside it.
* ``Geometry::make`` repeats the arithmetic of ``tools/gen_tables.py`` for any size. For
  1280x720 and 320x256 it gives the generated tables exactly, which the smoke test checks, and
  the tool uses the generated tables for those two sizes.

Smoke test and speed
~~~~~~~~~~~~~~~~~~~~

``make -C model smoke`` builds the tool and ``build/model/consistency`` and runs
``model/smoke/smoke.py``, which prints one line a check and ends with ``N passed, N failed``. It
does the following:

* checks ``Geometry::make`` against the generated tables, tree records through pack and unpack,
  and ``score_all`` against ``score_window`` on every window of a 320x256 frame
* generates two 320x256 cameras of two frames and a random table, runs the tool on both, checks
  the size and layout of every dump and checks the output video pixel for pixel against the
  previous frame's list drawn by the script
* recomputes the first frame of each camera with ``model/smoke/crosscheck.py``, a second
  implementation in Python with numpy of every stage (LUV planes, octave cells, resampling, cell
  smoothing, a sample of window scores, the candidates and the list)
* runs a table without cascade exit and a threshold below every score, so the keep overflows, and
  a 640x480 frame, a size outside the generated tables, on which the list reaches its 64-box limit
* feeds four malformed tables (a bad digit, a line of 37 characters, 2047 and 2049 lines) and a
  video shorter than its sidecar, each of which the tool must refuse with the right message

Note that the Python implementation was written by the model's author from the same reading of
this specification, so it catches coding slips but not a misreading. The unit tests in
``model/tests/`` are written independently from the specification. To see the smoke test fail,
run ``python3 model/smoke/smoke.py`` with ``--plant``, which changes one expected pixel of the
output video, or ``build/model/consistency --plant``, which changes one leaf in the table given to
``score_window``.

``make -C model speed`` runs one 1280x720 frame of a synthetic test card through every stage with
a 2048-tree table that has no cascade exit, so every window evaluates all 2048 trees. It reported
0.21 s for the pyramid and 1.13 s for all stages on one core of the shared build machine.
