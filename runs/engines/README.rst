Tree engine runs
================

Clock of the engines alone
--------------------------

``detect_engines`` must route at 120 MHz out of context, a third above the 90 MHz core clock,
because the whole image gives that much back to placement across the die. The run before this
record reached 116.2 MHz with two late endpoints, both in the engines' choice of the next tree
source: the entry flags went through the lowest-candidate carry chain into ``source_entry``
(8.61 ns). Two cache bank address inputs were at 8.15 ns.

The choice was made from registered masks and from the live entry flags, and the start compared
the chosen entry with the commit of the cycle before. The fix takes the flags out of both. The
masks are registered a phase ahead with the round-robin order already applied, and a tree whose
entry was closed in the two cycles since is started anyway and discarded at its commit, where the
entry is no longer live. The first testbench run of this change failed bit-exactness::

    FAIL: window camera 0 scale 0 row 6 col 31: exit 13 score -541, model exit 14 score -594

An entry released in the cycle after it finished could be started again and admitted to a new
window, whose score then took the old window's leaf. An entry is now released only when its
finished flag has been set for a cycle and no tree of it starts in that cycle.

With the choice fixed, the crossbar arbitration became the worst path, 7.97 ns from an engine's
request register into the port B grants, with seven LUT levels and more than 7 ns of routing. A
rewrite of the arbitration alone changed nothing but the placement, and the next run lost 10 MHz.
The structure was changed instead. The cache registers every request next to the arbiter
together with the pairwise bank comparisons, the priority order and the write hold of each
request's bank, so the arbitration starts from registers, and its grants are registered already
decoded by bank. A fetch now returns five cycles after the engine's request register instead of
four. The oldest-window flag, the fresh-window flag of the start and the help unit's handover
request were shortened with registered one-hot copies and a registered comparison.

Every run used ``make engines-timing`` (``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --placer static --freq 120``), with ``make
engines-test`` passing before each.

==============================================  =========  =========  ========  ======
Logic                                           Seed 1     Seed 2     Worst     COMB
==============================================  =========  =========  ========  ======
before this record                              116.2 MHz             8.61 ns   31,522
frame tag, choice from masks, decoded grants    125.5 MHz             7.97 ns   30,467
arbitration rewritten, latches                  114.8 MHz  115.1 MHz  8.71 ns   30,510
trees discarded, input register, latches        119.2 MHz  120.6 MHz  8.29 ns   30,141
comparisons registered at the input, latches    122.4 MHz  127.1 MHz  8.17 ns   30,591
arbitration indexed by loop variables           125.5 MHz  125.8 MHz  7.97 ns   30,519
==============================================  =========  =========  ========  ======

The rewritten arbitration numbered the other engines with a variable counted inside the loop, and
yosys turned that bit select into six latches. Verilator does not see the difference, so the
testbench passed, but the three runs marked "latches" timed a netlist with latches in the arbiter.
The select now uses the loop variables only, and ``tb/engines/timing_summary.py`` fails when the
synthesis log reports an inferred latch (checked on the third run's log, which it rejects with
"synthesis inferred 6 latches").

The first two runs routed seed 1 only. Lines from the last run::

    seed 1: Info: Max frequency for clock 'clk': 125.47 MHz (PASS at 120.00 MHz)
            worst path oldest_entry -> g_engine[*].engine.oldest_ready, 7.97 ns
            (1.65 ns logic, 6.32 ns routing)
    seed 2: Info: Max frequency for clock 'clk': 125.79 MHz (PASS at 120.00 MHz)
            worst path seq_head -> oldest_valid, 7.95 ns (1.65 ns logic, 6.30 ns routing)
    timing: 0 endpoints over 8.33 ns
    timing: TRELLIS_COMB 30519 (budget 19600 LUTs), TRELLIS_FF 12161, DP16KD 48 (budget 48), MULT18X18D 0
    timing: synthesis LUT4 19849, CCU2C 1946, TRELLIS_DPR16X4 895

The unit routes at 125.5 and 125.8 MHz alone, 4.6% above the 120 MHz target. The worst paths
left are the oldest-window lookup of the output stage (``seq_head`` through the 256-entry busy
flags and the owner RAM) and the engines' oldest-ready flag that it feeds, at 7.95 to 7.97 ns, three
quarters of it routing. ``make engines-timing`` still fails, because the unit takes 30,519 cells
against the 19,600 LUTs of its budget.

Wide LUTs and ABC9
------------------

The final logic was also mapped with ``synth_ecp5`` without ``-nowidelut`` (``make engines-timing
ENGINES_SEEDS=1 ENGINES_SYNTH=synth_ecp5``) and with ``-abc9`` (``make engines-area``)::

    synthesis (flat): LUT4 19962, CCU2C 1937, PFUMX 1836, L6MUX21 11   (-nowidelut: LUT4 19849)
    seed 1: Info: Max frequency for clock 'clk': 128.52 MHz (PASS at 120.00 MHz)
            worst path slot_first -> g_engine[*].engine.source_entry, 7.78 ns; cache.rsp_data 7.45 ns
    seed 2: timing: clock clk achieved 119.32 MHz against 120.0 MHz: FAILED
            timing:     8.38 ns     1  g_engine[*].engine.oldest_ready; cache.rsp_data 8.12 ns
    timing: TRELLIS_COMB 30614 (budget 19600 LUTs), TRELLIS_FF 12161

Seed 2 was routed by running the same nextpnr command on the wide netlist. Wide LUTs save no
area after packing and make the clock depend more on placement (128.5 and 119.3 MHz against 125.5
and 125.8 MHz), so the engines stay with ``-nowidelut``. With ``-abc9`` every module has exactly
the cells it has without it, because ``synth_lattice`` of yosys 0.69 maps with ``abc9 -W 300`` in
any case.

Rate and the scattered deep-window case
---------------------------------------

Both runs were made on the logic of the last row of the table above, with the testbench writing
the ring at 0.9 cells a cycle and the cycle model run by ``tb/engines/compare_rate.py`` on the same
windows.

``make engines-rate`` on the budget table at 1280x720::

    case budget: 258780 windows, 84 bands, 18526 ring columns, 26.29 trees a window
    case budget: 1865644 cycles from first admission to last done, 13605508 useful fetches,
                 656.3 million a second   (1852866 cycles and 660.9 before this record)
    compare_rate: RTL 656.3, cycle model 668.4 million fetches a second, ratio 0.982

``make engines-scattered`` runs the cycle model's deep case on the RTL. The testbench draws the
depths with the model's generator and seed, so its 3,900 passing windows and 16,561,648 useful
fetches are exactly those of ``cyclemodel --workload deep``. It writes each window's depth into nine
bytes of the ring and uses a table whose tree roots read them, and every score and exit matched
the reference model::

    case scattered: 258780 windows, 84 bands, 18526 ring columns, 32.00 trees a window
    case scattered: 2671768 cycles from first admission to last done, 16561648 useful fetches,
                    557.9 million a second
    summary file:.../full_scattered.txt both rate_mps=605.6 time_ms=27.35 ... conflicts_pct=3.90
    compare_rate: RTL 557.9, cycle model 605.6 million fetches a second, ratio 0.921
    compare_rate: frame pair 29.69 ms in the RTL, 27.35 ms in the cycle model, limit 33.3 ms

=============================================  ============  ============
Deep case, frame pair of both cameras          Cycle model   RTL
=============================================  ============  ============
random features, band reader 1.0 (reference)   27.22 ms
testbench table and depths, band reader 0.9    27.35 ms      29.69 ms
=============================================  ============  ============

The frame pair fits the 33.3 ms frame period with 11% to spare. The RTL is 8% slower than the
model here, against 2% on the budget table. The model has no crossbar input register, which explains
part of the gap. The rest grows with the number of passing windows spread over the engines, and
its cause was not traced further. The first version of the table read all
of a window's depth from one cell, so the roots of a deep window met in one bank on every engine
(16.5% conflicts, 32.56 ms); the nine depth bytes lie in nine banks, and the conflicts (3.90%) are
those of the model's random table.

Commit ``1e048662fa88d9f5970536e056287249fb6e1609`` with uncommitted engine changes.

Not run
-------

The runs leave out the arrival of bands during the frame, as the cycle model does, and no seed
other than 1 and 2 was routed. The whole image was neither simulated nor placed and routed with
this logic, and the top level still connects 16-bit frame numbers, so ``FRAME_BITS`` 2 was run only
in the engine testbench and the out-of-context runs. The per-seed exit status that
``make engines-timing`` now keeps was added after the last run and was checked with ``make -n``
only.

Final RTL, commit 84ecf63
-------------------------

Commit 84ecf63 applies a finished window's retirement to the 256-entry busy flags a cycle after
its output completes, because in the whole image the candidate ready reached that decode through
nine LUTs. The engine runs were repeated on it:

==========================  ===========================================================
Command                     Result
==========================  ===========================================================
``make engines-test``       passes, bit-exact; RTL 579.3 against 588.4 M/s (0.985)
``make engines-rate``       656.4 against 668.4 M/s (0.982) at 1280x720
``make engines-scattered``  29.71 ms against 27.35 ms in the cycle model, limit 33.3 ms
``make engines-timing``     seed 1 117.56 MHz, one endpoint late (the engines'
                            ``oldest_ready`` at 8.51 ns); seed 2 126.18 MHz;
                            30,539 ``TRELLIS_COMB``
==========================  ===========================================================

Seed 1 misses the 120 MHz of the unit target by one endpoint of the oldest-window flag, which the
earlier logic met at 7.97 ns on the same seed; the whole image met 90 MHz on its committed seed
with this RTL (``runs/pnr/``).

