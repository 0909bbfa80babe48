Engine cycle model runs
=======================

The plan ran every window on one engine, with extra slots for a window that had survived 64 trees
or held the oldest ring column. A window that passes all 2048 trees then needs at least 4096
cycles on that engine's single fetch port, and while it runs it holds the oldest column, so the
ring stops admitting 48 columns later. With 1,950 such windows in each camera's frame, in every
49th window column of every band, and shallow windows around them so that the frame still averages
32 trees, the cycle model puts the frame pair at 39.1 ms against the 33.3 ms frame period. The
same pipeline also misses the rate target on the budget table (637.8 million fetches a second),
because its loop is 26 cycles rather than the 18 to 19 of the plan once the table port phase, the
address stages and a commit that closes timing are counted.

The fix has two parts. A help unit takes the window that holds the oldest column once it has
committed 64 trees and an engine has nothing to start, and hands its trees to idle engines in
chunks of 16. Each chunk comes back as a leaf sum and a bound, and the help unit applies them in
tree order, so the cascade test is exact; when a chunk holds the exit, its trees are claimed again
one at a time. Every engine also starts extra trees of its own windows that have committed 32
trees, and of the window holding the oldest column. With 16 home windows and 16 slots an engine,
the budget rate is 667.1 million a second and the deep case takes 27.2 ms.

Commands, from the repository root after ``make -C cyclemodel``; every one prints a ``summary``
line, collected by ``make -C cyclemodel run`` into ``build/cyclemodel/figures.txt``::

    build/cyclemodel/cyclemodel --workload budget
    build/cyclemodel/cyclemodel --workload budget --policy arch --slots 12 --spec-after 64 \
        --row-factor 1 --write-period 2
    build/cyclemodel/cyclemodel --workload deep     (and the same with the plan's options)
    build/cyclemodel/cyclemodel --workload lone     (one passing window a camera, others one tree)
    build/cyclemodel/cyclemodel --workload deeper   (geometric mean 64)

Lines from the reports::

    summary budget both rate_mps=667.1 time_ms=24.83 ring_blocked=12846 starved=50957 conflicts_pct=4.57
    summary budget arch rate_mps=637.8 time_ms=25.97 ring_blocked=1190 starved=154755 conflicts_pct=4.42
    summary deep both rate_mps=608.4 time_ms=27.22 ring_blocked=493894 starved=623761 conflicts_pct=3.90
    summary deep arch rate_mps=423.3 time_ms=39.13 ring_blocked=2390679 starved=2818800 conflicts_pct=2.08
    longest passing window 819 cycles (9.1 us)          (lone, design)
    longest passing window 4281 cycles (47.6 us)        (lone, plan)

============================================  ==========  ==========
Case                                          Plan        Design
============================================  ==========  ==========
budget rate, million fetches a second         637.8       667.1
budget frame pair                             25.97 ms    24.83 ms
deep frame pair                               39.13 ms    27.22 ms
lone passing window                           47.6 us     9.1 us
deeper frame pair (over budget)               48.82 ms    48.22 ms
============================================  ==========  ==========

The RTL was compared with the model on the same windows. The engine testbench writes the trees
evaluated by every window of its frames on the trained budget table, and ``tb/engines/compare_rate.py``
runs the model on that file with the band reader at 0.9 cells a cycle, like the testbench::

    make engines-test    two 320x256 frames:  RTL 581.7, model 588.4 million a second (0.989)
    make engines-rate    two 1280x720 frames: RTL 660.9, model 668.4 million a second (0.989)

The full-size pair averages 26.3 trees a window on the testbench's synthetic frames, and every one
of its 258,780 windows matched the reference model. The rate is low at 320x256 because most bands
there have few window rows and the ring writes dominate.

These runs leave some things out. The model assumes every band is ready in memory at the start of
the frame pair, so it measures the engines and the ring, not the arrival of bands during the frame
or the tail after the last line. The band reader is a fixed rate; at 0.55 cells a cycle, near what its
share of the SDRAM pair allows, the budget rate is 651.4 million a second (the frame pair takes
25.4 ms). Flushes are not modelled. Depths come from geometric distributions and from
the testbench's synthetic frames scored by the model; the street scenes of the trained tables were
not available to these runs.
