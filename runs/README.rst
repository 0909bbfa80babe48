Run records
===========

Each folder holds the record of a run that decided something, failed ones included: the command,
the figures copied from the tools' reports, a small placement picture where the run placed the
design, and a few paragraphs on cause and fix. Logs, netlists and bitstreams are not kept here;
every run can be repeated from the committed files with the command its record names.

=====================  =========================================================================
Folder                 Runs
=====================  =========================================================================
``scenes/``            scene generation, training of both tables, detection rates
``cyclemodel/``        engine, crossbar and ring cycle model
``murphi/``            protocol model checking
``pnr/``               place and route of the whole image
``bands/``             band reader: fetch rate of the long cases and where the engines wait
``sched/``             frame control next to sensor faults, and the engine share with slow windows
``engines/``           tree engines alone: clock, fetch rate and the scattered deep-window case
``simulation/``        full-size and long top-level testbench cases
``release/``           line coverage, netlist smoke test and four-state run
=====================  =========================================================================
