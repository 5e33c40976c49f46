# Dunlin-FEC

Dunlin-FEC is a 512-bit multi-mode forward error correction encoder for one 400G carrier
of a coherent transponder DSP, in ASAP7 at 1.0625 GHz (941 ps). It takes client payload
on a valid/ready stream and sends 512 coded bits in every cycle (544 Gb/s) in one of
three product-like codes chosen in-band: a staircase code (SC), a continuously
interleaved BCH code (CI) and an oFEC-style code (OF). It is built as four hardened
encoder slices with four 256 x 128 SRAMs each, one hardened sequencer and a top level.

![Placed top level](doc/images/dunlin_fec_3_place.png)

## Status

This revision is **not signed off**. Every level is synthesized at full size and placed
on its designed floorplan; routing, GDS and the full sign-off run are the next work.
The figures below come from the runs named in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV | see runs | |
| Coded bits a cycle (workload) | at least 512 | | |
| Cells (all levels) | about 121,000 | | |
| SLVT share | at most 25% a level | | |
| Starting utilization | 52% in slices and sequencer | | |
| Channels | at most 12 um | | |
| Outline | about 1.6:1, long sides north and south | | |
| Static IR drop | 3% a rail (2% partition, 1% top) | not run | |

## Using it

The project needs the `signoff` command (the machine's sign-off tool), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. `build/` holds every output.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's self-checks, the four-state reset check, the sign-off
function checks (lock, design, bench, mutants) of every level, the slice's flow through
global placement with the floorplan rules, and the early constraint checks of every level.

Other targets are listed by `make help`. The documents are in `doc/`: the specification,
the interface notes, the floorplan and clocking notes, the verification guide and the
design review.

## Closed and open

Open items are listed in `signoff/pending` with their figures.
