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


Oldest-window offer, commit 0e91816
-----------------------------------------------

On commit 84ecf63 seed 1 missed the unit target by one endpoint. Every engine computed its
``oldest_ready`` flag from the central ``oldest_entry`` register, which indexed four 16-entry flag
vectors of the engine (valid, done, help, handover). The entry went through one LUT next to its
register, crossed the die to engine 4 in a 3.21 ns route, and then went through seven more LUT
levels::

    Info: Max frequency for clock 'clk': 117.56 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source oldest_entry_TRELLIS_FF_Q.Q
    Info:    routing  3.21  4.36 Net ... (66,71) -> (88,35)
    Info:      setup  0.00  8.51 Source g_engine[4].engine.oldest_ready_TRELLIS_FF_Q.DI
    Info: 1.84 ns logic, 6.67 ns routing
    timing:     8.51 ns     1  g_engine[*].engine.oldest_ready

The earlier logic met 120 MHz with the same path at 7.97 ns, so the retirement register of
84ecf63 only moved the placement. The engine already kept a registered one-hot copy of the oldest
entry for its start masks. The flag is now the AND-OR of that copy with the entry flags, all local
registers, so the long route ends at a register. The flag is a cycle later than before, and the
help unit now requires the oldest engine and entry to be unchanged over three cycles instead of
two, so the flag it sees still belongs to the target that it asks for. The change touches
``tree_engine.v`` and ``engine_help.v``. ``detect_engines.v`` is unchanged.

====================================  ================  ================
Figure                                84ecf63           Working tree
====================================  ================  ================
clock, seed 1                         117.56 MHz        130.96 MHz
clock, seed 2                         126.18 MHz        123.59 MHz
latest arrival, seed 1                8.51 ns           7.64 ns
latest arrival, seed 2                7.93 ns           7.90 ns
endpoints over 8.33 ns, seeds 1, 2    1, 0              0, 0
TRELLIS_COMB                          30,539            30,411
TRELLIS_FF                            12,169            12,176
``make engines-test``, budget case    579.3 M/s         581.4 M/s
``make engines-rate``                 656.4 M/s         656.9 M/s
``make engines-scattered``            29.71 ms          29.72 ms
====================================  ================  ================

``make engines-test`` passes bit-exact in all six cases, and the cycle model gives 588.4 M/s on
the budget case (ratio 0.988). The rate run gives 656.9 against 668.4 M/s in the model (0.983),
and the scattered case takes 29.72 ms against 27.35 ms, within the 33.3 ms limit. Lines from the
timing run::

    engines-timing: seed 1, nextpnr exit status 0
    timing: clock clk achieved 130.96 MHz against 120.0 MHz: met
    timing: 0 endpoints over 8.33 ns, the latest net arrival 7.64 ns
    engines-timing: seed 2, nextpnr exit status 0
    timing: clock clk achieved 123.59 MHz against 120.0 MHz: met
    timing: 0 endpoints over 8.33 ns, the latest net arrival 7.90 ns
    timing: TRELLIS_COMB 30411 (budget 19600 LUTs), TRELLIS_FF 12176, DP16KD 48 (budget 48), MULT18X18D 0
    timing: FAILED, LUTs over the budget

The worst path of seed 1 is now an engine's start masks into its source choice (2.46 ns logic,
5.18 ns routing). Seed 2 lost 2.6 MHz with placement, and its worst path runs from ``admit_ok`` to
the write enable of an engine's ring RAM (8.09 ns with setup, 6.89 ns of it routing), with the
crossbar return path into ``rsp_data`` at 7.90 ns. ``make engines-timing`` still exits with an
error, because the unit takes 30,411 cells against the 19,600 LUTs of its budget.

The same netlist was also routed on seeds 3 and 4 (``make engines-timing ENGINES_SEEDS="3 4"``).
Both meet the target, seed 3 at 123.85 MHz with the same ``admit_ok`` path as seed 2 (8.07 ns) and
seed 4 at 132.68 MHz (7.54 ns, entry flags into the start masks). The admission broadcast to the
engines' window RAMs is therefore the path with the least margin on three of the four seeds.

``make tb-short`` passed all seven cases (harness and six short cases) on the working tree with
this change. The whole image was not placed and routed with it.
