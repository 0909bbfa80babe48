Detection rates of the committed tables
=======================================

The rates below were measured from the repository root with::

    make -j2 scenes
    make rates

``make rates`` runs, for each table, the model on both test sequences and matches its lists::

    build/model/pdet_model --table tests/cases/table_budget.tbl --threshold 1986 --dumps lists \
        --out build/scenes/rates_budget build/scenes/test_cam0.yc build/scenes/test_cam1.yc
    build/scenes/pdet_rates --runs build/scenes/rates_budget --label budget --max-trees 32 \
        --misses build/scenes/rates_budget.misses build/scenes/test_cam0 build/scenes/test_cam1

and the same for ``table_deep.tbl`` with ``--min-trees 48``. The thresholds come from
``tests/cases/detection_thresholds.txt``. Every figure is the model's: the trees a window are summed
from its per-frame summaries and the boxes are its final lists.

Output::

    table    camera frames  people  recall in_range  in_recall   false  per_frm trees/win worst_frm
    budget   0          60     292   0.579      217      0.774       1    0.017     23.71     30.02
    budget   1          60     415   0.504      261      0.801       4    0.067     25.00     28.33
    budget   both      120     707   0.535      478      0.789       5    0.042     24.36     30.02
    pdet_rates: budget passed its checks
    deep     0          60     292   0.579      217      0.774       1    0.017     58.52     70.36
    deep     1          60     415   0.504      261      0.801       4    0.067     59.45     64.68
    deep     both      120     707   0.535      478      0.789       5    0.042     58.99     70.36
    pdet_rates: deep passed its checks

``in_range`` counts the people at least half visible that some window can match, and
``in_recall`` is the recall over them. The test sequences hold 4 shots of 15 frames at 30 frames a
second for each camera (seeds 300 and 301). The model took 0.26 to 0.57 s a frame and the whole
target about 3 minutes, including a regeneration of the test sequences after the generator was
relinked. The regenerated sequences gave the same figures.

Both tables find the same people at the same threshold. The deep table's cascade thresholds lie below the budget
table's on every tree, so a window never exits earlier in it, and its extra depth goes into
windows that end up rejected by both. The budget
table stays at or below 32 trees a window on every one of the 120 frames.

Misses and false positives
--------------------------

Of the 101 people in range that the budget table misses, 58 are cut by the image edge (the
detector is trained on whole people only), 19 overlap another person, 2 are hidden in part by
furniture or vehicles and 22 stand alone in full view. The 5 false positives are all second boxes
on people, with an IoU of 0.51 to 0.73 to a person's window box, left by the suppression rule
(their IoU with the first box is 0.5 or less). This breakdown was computed once from
``rates_budget.misses`` and the model's lists and is not part of the target.

Checks seen to fail
-------------------

``pdet_rates`` was run on bad inputs, and each run failed with a message and exit status 1:

=========================================================  ==========================================
Bad input                                                  Message
=========================================================  ==========================================
deep table checked with ``--max-trees 32``                 ``FAILED, deep averages 58.99 trees a
                                                           window, above 32.00``
``trees`` line removed from one frame summary              ``summary.txt: windows or trees missing``
a frame folder removed                                     ``summary.txt: cannot open``
a truth line with a letter in it                           ``test_cam0.gt:3: bad line``
an extra or non-numeric visibility line                    ``line count does not match the truth``
=========================================================  ==========================================

The extra visibility line was at first accepted, and the reader was fixed to reject trailing values.
``make rates`` with the deep table's line removed from the thresholds file stopped with
``rates: no threshold for table_deep.tbl`` and a failed status.

Not run
-------

The rates were not measured on a second set of test seeds. The short 320x256 cases are not rated,
because they serve the testbench, and their depth (45.07 and 85.91 trees a window for the budget
and deep tables) is above the full-size figures because people fill more of their windows.
