# Dunlin-FEC

Dunlin-FEC is a 512-bit multi-mode forward error correction encoder for one 400G carrier
of a coherent transponder DSP, in ASAP7 at 1.0625 GHz (941 ps). It takes client payload
on a valid/ready stream and sends 512 coded bits in every cycle (544 Gb/s) in one of
three product-like codes chosen in-band: a staircase code (SC), a continuously
interleaved BCH code (CI) and an oFEC-style code (OF). It is built as four hardened
encoder slices with four 256 x 128 SRAMs each, one hardened sequencer and a top level.

![Routed top level, not yet clean (run top_route_4)](doc/images/dunlin_fec_6_final.png)

## Status

This revision is **not signed off**. Both partitions pass every sign-off check at their
level (SIGNOFF PASS in both modes: the slice in run slice_rebuild, the sequencer in run
seq_pins_slew10). The top level is taken through its own clock plan and routing to a GDS
(run top_route_4), but its routing does not converge and its timing after routing is not
repaired; its full sign-off run has not been made, and its known misses are listed below
and in `signoff/pending`.
The RTL is frozen at commit a825fbc: from there on an RTL change needs a reason from a
report, a review or a failing test. The figures below come from the runs named beside
them (`runs/runs.csv`), made from commits 8c3784a (slice), 4665995 (sequencer) and
cd1d1d6 (top).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner with 5% OCV | 941 ps | slice +0.05 ps setup, +5.9 ps hold; sequencer +29.0 ps setup, +7.4 ps hold (both at sign-off); top -347.7 ps setup at SS and -106.3 ps hold, with 554 slew misses, from sign-off's timing checks alone on a database with no repair after the tree's (open) | slice_rebuild, seq_pins_slew10, top_route_4 |
| Coded bits a cycle (workload) | at least 512 | 512 | bench, workload run |
| Cells | about 121,000 (slice 23,000, sequencer 19,000, top 10,000) | about 122,400 as placed: slice 15,430 x 4, sequencer 19,321, top 41,390 own at global route, 12,217 of them hold buffers (the top misses its 20,000 ceiling) | slice_rebuild, seq_pins_slew10, top_route_1 |
| SLVT share | at most 25% a level | slice 0.7%, sequencer 4 of 19,321 cells, top 52 of 41,390 cells | slice_rebuild, seq_pins_slew10, top_route_1 |
| Starting utilization | 52% in slices and sequencer | sequencer 51.8%; slice 45.8%, the highest at which it routes (open) | seq_pins_slew10, slice_util46, slice_rebuild |
| Channels | at most 12 um | 10.0 to 10.4 um | top_route_1 |
| Outline | about 1.6:1, long sides north and south | 366.3 x 229.0 um, 1.60:1 | top_route_1 |
| Static IR drop | 3% a rail (2% a partition, 1% top) | slice 0.76%, sequencer 0.32% (sign-off); top 0.29% VDD and 0.32% VSS in the flow's own report, fed over all its straps, not by sign-off (estimate) | slice_rebuild, seq_pins_slew10, top_route_4 |
| Routing | no overflow, no router violation | slice and sequencer 0 and 0; top 11,253 overflows at global route and 700 violations after six detailed-routing rounds (open) | slice_rebuild, seq_pins_slew10, top_route_4 |

The slice's cell count came in below the plan, because its remainder matrices map into
compact XOR trees; the top's own count is above the plan, mostly for its 8,900 port,
FIFO and delay-line flip-flops, the inverters that the QN-only flip-flops need, and the
hold buffers of its interface and scan paths. Nothing is padded or cut (*Dunlin-FEC
floorplan and clocking*).

## Using it

The project needs these tools on the machine: the `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. `build/` holds every output.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's self-checks, the four-state reset check, the sign-off
function checks (lock, design, bench, mutants, coverage) at every level, the slice's flow
through global placement with its floorplan check, and the early constraint checks of
every level, and ends with a count of passed and failed steps.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off tool
in full at every level and then the project's own checks (scan shift, four-state reset,
floorplan, SLVT share, cells against the plan, IR drop added over the levels, flat
timing), and ends with a summary. It takes hours and runs outside CI.
`make handoff-LEVEL` gathers a level's GDS, LEF, Liberty views, netlist, SPEF and SDC.

`make help` lists the flow targets (`make STAGE-LEVEL`). The documents are in `doc/`:
*Dunlin-FEC specification*, *Dunlin-FEC interface*, *Dunlin-FEC floorplan and clocking*,
*Dunlin-FEC verification* and *Dunlin-FEC design review*.

## Closed and open

Closed in this revision:

- The specification, interface notes, review table, reference model and test vectors.
- The RTL of all three levels, one module per file, with SRAMs and clock gates behind
  wrappers, frozen at commit a825fbc.
- The testbench: 10 runs, all passing at every level, with 99 to 100% of lines and
  branches covered and the mutants within their bars (the six surviving mutants are
  explained in the verification guide). Coverage runs in CI.
- Both partitions, built by `make abstract-LEVEL` from a clean checkout with no hand
  step and signed off in every mode (SIGNOFF PASS), with their abstracts and hand-off
  views. The slice's ECO rounds are a flow stage.
- The top's clock plan: a tree for each band, early branches padded to their siblings,
  and each partition's clock pin fed from the tree net that balances its registers with
  the top's within 27 ps at both corners (run record *Top level: clock tree and
  partition clocks*).
- The project's own checks: four-state reset, scan shift through every chain, one
  floorplan check (utilization, keep-outs, pins, outline, channels, layers, chains),
  supplies and macros, SLVT share, cells against the plan, IR drop added over the levels
  and flat timing in sta, each seen to fail on a planted fault, and `make signoff`.

Open:

- The top level does not route cleanly: ten global-route rounds leave 11,253 overflows,
  mostly M4 and M6 in the north band and where the crossbar enters the channels, and
  six detailed-routing rounds leave 700 violations (run record *Top level: routing on
  the rebuilt partitions*). Its timing after routing is not repaired, and its full
  sign-off run, flat timing, IR drop and the late-change trial have not run on it.
- Sign-off's timing checks on the routed top also fail on clock skew at the port
  registers (90.5 ps at SS against 47.1 ps), clock slew on 30 FIFO registers at TT, and
  16 unconstrained check registers behind the slices' fixed-zero check bits
  (`signoff/pending`).
- The top needs 12,217 hold buffers after its tree: about 3,200 on scan paths between
  registers of different clock-gate trees, which the stitch by location puts side by
  side, and most of the rest on interface paths to the partitions, whose clocks share
  little of the tree with the top's registers. The top's own cells (41,390) miss the
  20,000 ceiling.
- The slice misses the 52% starting utilization: at 52% its global route does not
  converge, at 46% it routes cleanly (`signoff/pending`, run record *Slice: routability
  against starting utilization*). Its setup margin at sign-off is +0.05 ps.
- The modes use standard-like component codes and interleaves, not the standards' own
  formats (design review R2-1).
- The late-change ECO (coded bus on the east edge, client inputs at 470 ps) has not
  started. Its SDC (`constraints/dunlin_fec_late_func.sdc`) and the trial on the routed
  top (`make late-trial`) are written.
