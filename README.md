# mimulus-pdet

Production image of a two-camera pedestrian detector for city-bus blind-spot warning, in
Verilog, on a Lattice LFE5U-85F (speed grade 8, CABGA554) with a frozen board pinout. The unit
draws boxes on both live 1280x720 feeds and reports people to the vehicle controller over SPI.

- `doc/specification.rst`: the design, its fixed-point arithmetic and the units' documents.
- `doc/interface.rst`: ports, timing, SPI protocol, registers and mailbox.
- `doc/design_review.rst`: faults found in the plan, their fixes and covers.
- `runs/`: records of the runs that decided something.

## Test command

```
make test
```

`make test` regenerates and checks the constant tables, builds and tests the reference model,
checks the pin map, lints, runs the unit testbenches and the short top-level testbench,
synthesizes the whole design, packs it for the device and runs the planted-fault checks. CI runs
it through `.ci/run`. Runs outside CI:

| Command | What it does |
|---|---|
| `make model` | Murphi models of the buffer ownership protocol and the ring pipeline |
| `make pnr-seeds` | place and route on the four seeds |
| `make tb-full` | full-length 1280x720 two-camera run |
| `make scenes tables rates` | synthetic scenes, tree tables and detection rates |

## Status

Work in progress. The README lists what is met and what is open, with the commit and run each
figure comes from, as results arrive.

## Known issues

- The units are being integrated into the top level; the full detection path has not yet run
  end to end.
