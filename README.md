# Dunlin-FEC

Dunlin-FEC is a 512-bit multi-mode forward error correction encoder for one 400G carrier
of a coherent transponder DSP, in ASAP7 at 1.0625 GHz (941 ps). It takes client payload
on a valid/ready stream and sends 512 coded bits in every cycle (544 Gb/s) in one of
three product-like codes chosen in-band: a staircase code (SC), a continuously
interleaved BCH code (CI) and an oFEC-style code (OF). It is built as four hardened
encoder slices with four 256 x 128 SRAMs each, one hardened sequencer and a top level.

![Routed top level after its ECO round, with no router violation (run top_route_7)](doc/images/dunlin_fec_6_final.png)

## Status

This revision is **not signed off**. Both partitions pass every sign-off check at their
level (SIGNOFF PASS in both modes: the slice in run slice_rebuild, the sequencer in run
seq_pins_slew10). The top level is built to a GDS by the flow's stages alone, including
its own global-route repair and ECO stages (`make final-dunlin_fec`, run top_route_7).
Its full sign-off run ends SIGNOFF OPEN, not signed off: 26 checks pass, among them
function, equivalence, coverage, mutants, gate-level simulation, crossings, constraints,
exceptions, placement, the grid, power, routing, parasitics, DRC and LVS; timing on a
few endpoints, slew on 119 pins, clock skew at the registers at ports and clock slew at
some FIFO registers, and sign-off's IR figure do not, and each is listed below and in
`signoff/pending`.
The RTL is frozen at commit a825fbc: from there on an RTL change needs a reason from a
report, a review or a failing test. The figures below come from the runs named beside
them (`runs/runs.csv`), made from commits 8c3784a (slice), 4665995 (sequencer) and,
for the top, run top_route_7: its stages up to detailed routing ran on the flow files of
commit 300d225 and its ECO stage on those of commit 136aa77.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner with 5% OCV | 941 ps | slice +0.05 ps setup, +5.9 ps hold; sequencer +29.0 ps setup, +7.4 ps hold (both at sign-off); top -28.6 ps setup at SS on 1 register endpoint, hold -7.9 ps at SS on 2 endpoints and -5.2 ps at FF on 15, 119 slew misses (open) | slice_rebuild, seq_pins_slew10, top_route_7 |
| Coded bits a cycle (workload) | at least 512 | 512 | bench, workload run |
| Cells | about 121,000 as placed in all, within 25% | 120,084 as placed (-0.8%): slice 15,426 x 4, sequencer 19,321, top 39,059 own | slice_rebuild, seq_pins_slew10, top_route_7 |
| SLVT share | at most 25% a level | slice 0.7%, sequencer 4 of 19,321 cells, top 1.2% | slice_rebuild, seq_pins_slew10, top_route_7 |
| Starting utilization | 52% in slices and sequencer | sequencer 51.8%; slice 45.8%, the highest at which it routes (open) | seq_pins_slew10, slice_util46, slice_rebuild |
| Channels | at most 12 um | 10.0 to 10.4 um | top_route_7 |
| Outline | about 1.6:1, long sides north and south | 366.3 x 235.4 um, 1.56:1, with a 26 um north band in place of the plan's 20 (design review IM-4) | top_route_7 |
| Static IR drop | 3% a rail (2% a partition, 1% top) | slice 0.76%, sequencer 0.32% (sign-off); top 0.83% VDD and 0.78% VSS by the project's own check, which spreads each partition's power along its pins (1.58% and 1.45% with the slice's own); sign-off reads 4.19%, a figure set by how it feeds the partitions (open, `tool:` row) | slice_rebuild, seq_pins_slew10, top_route_7 |
| Routing | no overflow, no router violation | slice and sequencer 0 and 0; top 18,086 overflows at global route, 4 router violations after detailed routing and none after the ECO round | slice_rebuild, seq_pins_slew10, top_route_7 |

The slice signs off with +0.05 ps of setup at SS (run slice_rebuild). This is a very
thin margin, and any change to the slice or its constraints can use it up. The slice
keeps its hold margin on purpose. Its ECO rounds repair hold to 6 ps (`ECO_HOLD_MARGIN`),
because flat timing reads hold inside a block 4 to 6 ps worse than the block alone.

The specification's cell target is the total as placed over the hierarchy, about
121,000, which `scripts/count_cells.tcl` measures in `make signoff`. The plan split it
before synthesis as 23,000 a slice, 19,000 for the sequencer and 10,000 for the top.
Each level was then sized from its own synthesis, which gives about 15,400 a slice,
19,300 for the sequencer and 39,100 for the top's own cells as placed. The slice came in
below the first split, because its remainder matrices map into compact XOR trees. The
top came in above it, mostly for its 8,900 port, FIFO and delay-line flip-flops, the
inverters that the QN-only flip-flops need, and the 7,054 hold buffers after its tree
and 589 in its ECO round (run top_route_7). Nothing is padded or cut.

The `cells` setting in each level's limits file is a different figure. Sign-off's size
check allows up to 1.5 times it in synthesized cells, buffers and ties aside, so the
top's setting of 20,000 allows 30,000 and its 22,998 synthesized cells (21,048 counted)
pass (*Dunlin-FEC floorplan and clocking*, Cell counts).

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
`make handoff-LEVEL` writes a finished level's GDS, abstract LEF, one Liberty view a
corner, netlist, SPEF, each mode's SDC and a manifest under `build/handoff/base/LEVEL`,
and `make handoff-LEVEL REVISION=late` does the same for the late revision
(*Dunlin-FEC integration notes*). `make eco-late-LEVEL` builds a level's late revision
from its finished base, and `make eco-late-report-LEVEL` lists the cells and clock
nets that it changed.

`make help` lists the flow targets (`make STAGE-LEVEL`). The documents are in `doc/`:
*Dunlin-FEC specification*, *Dunlin-FEC interface*, *Dunlin-FEC floorplan and clocking*,
*Dunlin-FEC verification*, *Dunlin-FEC design review* and *Dunlin-FEC integration notes*.

## Closed and open

Closed in this revision:

- The specification, interface notes, review table, reference model and test vectors.
- The RTL of all three levels, one module per file, with SRAMs and clock gates behind
  wrappers, frozen at commit a825fbc.
- The testbench: 10 runs, all passing at every level, with 99 to 100% of lines and
  branches covered and the mutants within their bars (the surviving mutants are
  explained in the verification guide; the top's two are equivalent at its ports).
  Coverage runs in CI.
- Both partitions, built by `make abstract-LEVEL` from a clean checkout with no hand
  step and signed off in every mode (SIGNOFF PASS), with their abstracts and hand-off
  views. The slice's ECO rounds are a flow stage.
- The top's flow from synthesis to GDS: the coded registers in a strip above their
  pins, a clock tree for each band with long tree nets split and early branches and
  leaves padded, partitions fed from the tree net that balances them, scan chains
  stitched by clock group behind the partitions and ending beside their pins, repair on
  a first global route before the final one, and an ECO stage (`make final-dunlin_fec`).
  Run top_route_7 ran its ECO stage three times on one routed database, as two flow
  bugs showed themselves, and was moved to `build/dunlin_fec` with its GDS merged again
  there (run record *Top level: coded strip, chain ends and the ECO stage*).
- The top's sign-off checks for function, equivalence with the RTL, coverage, mutants,
  gate-level simulation, crossings, constraints, exceptions, placement, the grid,
  power, routing, parasitics, DRC (on the deck's 178 sampled windows) and LVS (traced
  to the cells' pins, since the kit has no LVS deck) pass (run top_route_7).
- The project's own checks: four-state reset, scan shift through every chain, one
  floorplan check (utilization, keep-outs, pins, outline, channels, layers, chains),
  supplies and macros, SLVT share, cells against the plan, the top's IR drop with the
  partitions' power spread along their pins, IR drop added over the levels and flat
  timing in sta, each seen to fail on a planted fault, and `make signoff`.

Open:

- The top misses setup by 28.6 ps at SS on one row-register endpoint (the FIFO's read
  select) and hold by up to 7.9 ps on 2 pass-through endpoints at SS and 5.2 ps on 15
  endpoints at FF (the worst a shift path in a FIFO entry), after one ECO round. That
  round's repair buffers on nets that cross a slice are legalized into the nearest band,
  up to 200 um from their loads, and 119 pins break the slew limit. A second ECO round (`ECO_ROUNDS = 2`) is in the flow
  but has not been run (run record *Top level: coded strip, chain ends and the ECO
  stage*).
- Registers at ports reach up to 76.1 ps from the mean clock arrival at SS against 47.1
  ps (the pass-through's input registers, whose south-band tree comes out early once
  routed), and 79 FIFO clock pins exceed the 60 ps clock slew bar at TT (111.9 ps).
  Padding the early leaves at placement (10 nets) did not reach the routed spread.
- The `scan_out` buffers are moved back beside their pins by the ECO stage; the stitch
  script leaves them where global placement put them.
- Flat timing of the whole hierarchy (`scripts/flat_timing.py`, run top_route_7) fails
  only on the top's own misses, the same as sign-off's. Inside the partitions it passes:
  hold inside the slices reads +6.1 ps at FF, 0.2 ps better than a slice alone, where
  run top_route_5's top left -3.3 ps inside `u_slice0`.
- Sign-off's IR check feeds each slice's current into one node row at the centre of its
  supply pins and reads 4.19% at the top, whatever the grid. The item stays open as a
  `tool:` row in `signoff/pending`; the project's own check `make ir-dunlin_fec`
  stands in for the top's figure.
- The slice misses the 52% starting utilization: at 52% its global route does not
  converge, at 46% it routes cleanly (`signoff/pending`, run record *Slice: routability
  against starting utilization*).
- The modes use standard-like component codes and interleaves, not the standards' own
  formats (design review R2-1).
- The late-change ECO (coded bus on the east edge, client inputs at 470 ps) has not
  started. The trial of its budgets on the routed top (`make late-trial`, run
  top_route_7) leaves 104.2 ps on the client inputs and 238.5 ps on the coded outputs at
  SS, with every coded driver within 89.8 um of the east edge (37.4 ps, 160.1 ps and
  84.2 um in run top_route_5).
