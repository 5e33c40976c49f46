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
seq_pins_slew10), and so do their late revisions, which are the same databases signed
off again under configurations that freeze everything (runs slice_late_record and
seq_late_record). The top level's latest signed-off database is run top_route_9d (record
*Top level: repeaters at band sites and the layers of long nets*): run top_route_9c's
routed database taken through three more rounds of the top's ECO stage (rounds 3 to 5,
flow commits b8de521 to 883972a). Its full sign-off (run so9d) passes 25 checks, among
them timing in both modes at SS, TT and FF (setup +25.2 ps, hold +4.0 ps), the skew of
the registers at ports at every corner, function, equivalence, coverage, mutants,
gate-level simulation, crossings, constraints, exceptions, placement, the grid, power,
routing, DRC (on the deck's 178 sampled windows), LVS and levels. Open are slew on 7
pins (pass-through crossings of a slice, up to 440 ps), one clock pin at 66.4 ps of
slew at TT, the die area and sign-off's IR figure, each listed below and in
`signoff/pending`. The run's verdict reads FAIL only because the pending row for slack,
which it no longer needed, was still listed; the row is now removed.

The top's late revision, built from run top_route_9d by `make eco-late-dunlin_fec` with
no cell disturbed and every clock net unchanged, signs off OPEN (run so_late9d_g3, 27
passed): routing and DRC pass, and what stays open is the base's items and 13 more slew
pins on the coded output drivers, each on a `dunlin_fec_late:*` row.

The flow's settings have moved on since run top_route_9d, so `make` no longer rebuilds
that database. The top's outline in the flow is now the specification's area (357.696 x
233.280 um, 83,443.3 um2, 1.533:1: a south band of 23.76 um, channels of 8.32 um and an
east column of 23.9 um). Its first builds (runs top_route_11 and top_route_12) could not
finish routing at the west end of the coded strip, where each coded register's own QN
inverter, D buffer and multiplexer gate, kept out of the strip, gathered with the hold
buffers. The strip now holds those cells and is 12.96 um deep (commit 2a1d4af), and the
next build, run top_route_13, routed that corner clean: its detailed route ended with 9
violations, none at the strip, and both ECO rounds routed to 0 (run record *Top level:
the coded strip with its own cells*). Its stage was shortened to two rounds to fit the
session, and the second round's hold margin of 12 ps at FF, meant to absorb the last
route's shift, added 2,275 cells whose route left setup at -64.1 ps at SS, hold at
-10.7 ps at FF and 41 slew pins. Sign-off's reading of it (run so13, on the flow of
commit 2a1d4af with `ECO_ROUNDS=2` on make's command line) ends SIGNOFF FAIL with 26
checks passed: the die area goal (83,443 um2), routing, DRC and LVS pass, every clocks
item passes, and slack, electrical and the `tool:` IR figure do not. It is not signed
off; the flow's last-round margin is back at 4 ps and its ECO stage at four rounds, which
no build on this outline has yet run.

The RTL was frozen at commit a825fbc. One change followed, for the reason given in design
review IM-9: the FIFO keeps its read index once for every 64 bits of its head (commit
923d0d3, with the bench, mutants and coverage passing on it). The figures below come from
the runs named beside them (`runs/runs.csv`), made from commits 8c3784a (slice),
4665995 (sequencer) and, for the top, run top_route_9d: its stages up to detailed
routing ran on the flow files of commit 56d94a4 (run top_route_9), its first two ECO
rounds on those of commits 9f509ab and 246b69f (runs top_route_9b and top_route_9c) and
its rounds 3 to 5 on those of commits b8de521, 434781d and 883972a.

![Routed top level, run top_route_9d](doc/images/dunlin_fec_top_route_9d.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner with 5% OCV | 941 ps | slice +0.05 ps setup, +5.9 ps hold; sequencer +29.0 ps setup, +7.4 ps hold; top +25.2 ps setup, +4.0 ps hold at the worst corner (all at sign-off); top 7 slew misses at SS, up to 440 ps (open) | slice_rebuild, seq_pins_slew10, top_route_9d |
| Coded bits a cycle (workload) | at least 512 | 512 | bench, workload run |
| Cells | about 121,000 as placed in all, within 25% | 123,273 as placed (+1.9%): slice 15,426 x 4, sequencer 19,321, top 42,248 own | slice_rebuild, seq_pins_slew10, top_route_9d |
| SLVT share | at most 25% a level | slice 0.7%, sequencer 4 of 19,321 cells, top 0.8% | slice_rebuild, seq_pins_slew10, top_route_9d |
| Starting utilization | 52% in slices and sequencer | sequencer 51.8%; slice 45.8%, the highest at which it routes (open) | seq_pins_slew10, slice_util46, slice_rebuild |
| Channels | at most 12 um | 10.0 to 10.5 um (signed-off top); 8.3 to 8.7 um on the flow's present outline | top_route_9d, top_route_11 |
| Outline | about 1.6:1, long sides north and south, at most 83,500 um2 | signed-off top 366.3 x 235.4 um, 1.56:1, 86,250.1 um2 (open); the flow's present outline 357.7 x 233.3 um, 1.53:1, 83,443.3 um2, which routes with no violation but is not yet signed off (design review IM-11) | top_route_9d, top_route_13 |
| Static IR drop | 3% a rail (2% a partition, 1% top) | slice 0.76%, sequencer 0.32% (sign-off); top 0.89% VDD and 0.87% VSS by the project's own check, which spreads each partition's power along its pins (1.65% and 1.54% with the slice's own); sign-off reads 4.19%, a figure set by how it feeds the partitions (open, `tool:` row) | slice_rebuild, seq_pins_slew10, top_route_9d |
| Routing | no overflow, no router violation | slice and sequencer 0 and 0; top 17,911 overflows at global route (in the north band and the channels, most within the router's reserve), no router violation after detailed routing and after each ECO round | slice_rebuild, seq_pins_slew10, top_route_9d |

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
inverters that the QN-only flip-flops need, and the 6,203 hold buffers after its tree
and 1,159 in its two ECO rounds (run top_route_9c; 7,054 and 589 in run top_route_7).
Nothing is padded or cut.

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
in full at every level, builds each level's late revision from it and signs that off
too with its report of changed cells and clock nets, then runs the project's own checks
(scan shift, four-state reset, floorplan, SLVT share, cells against the plan, IR drop
added over the levels, flat timing), and ends with a summary. With `SIGNOFF_RELEASE=1`
it also runs `signoff run --release` for both revisions of every level. It takes hours
and runs outside CI.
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
- The late change as an ECO revision: `make eco-late-LEVEL` builds each level's
  revision from its finished base, with its own sign-off configuration
  (`signoff/LEVEL_late.toml`: the same locked limits, a frozen table against the base,
  the revision's 470 ps budgets and the share of cells disturbed held to 10% at the
  top and 1% in a partition) and a report of the cells disturbed and each clock tree
  before and after (`make eco-late-report-LEVEL`). Both partitions' revisions sign off
  (SIGNOFF PASS, no cell disturbed, clock trees unchanged).
- Hand-off views of both revisions (`make handoff-LEVEL [REVISION=late]`) and the
  integration notes for the chip team (*Dunlin-FEC integration notes*).
- The project's own checks: four-state reset, scan shift through every chain, one
  floorplan check (utilization, keep-outs, pins, outline, channels, layers, chains),
  supplies and macros, SLVT share, cells against the plan, the top's IR drop with the
  partitions' power spread along their pins, IR drop added over the levels and flat
  timing in sta, each seen to fail on a planted fault, and `make signoff`.

Open:

- Slew on the top (run top_route_9d): 7 pins over the 320 ps limit at SS (14 at FF), up
  to 440 ps, all on pass-through nets that cross slice S1 from the south band to the north
  band on M7, where no row lies under the path for a repeater. The ECO stage now gives
  long nets repeaters at band sites, assigns layers by resistance and keeps the channels
  and the slices' unobstructed side strips off M2, M3 and M5, which took the top from 74
  misses up to 1,220 ps and a 102.7 ps setup miss to these 7; a 160 nm wire on M7 did not
  route (design review IM-10, open).
- One clock pin at 66.4 ps of slew at TT against 60 (``u_row.row_data[132]``, 31 um from
  its leaf buffer on a leaf cut by count). The tree stage now cuts leaves by width and the
  ECO stage holds clock pins to 25 um of their leaf buffer; neither has run on the top's
  signed-off database yet. On run top_route_13, which has both, sign-off's reading passes
  every clocks item at SS, TT and FF (run so13, not a sign-off). The registers at ports are within 47.1 ps of the mean at every
  corner (design review IM-8, closed).
- Flat timing of the whole hierarchy (`scripts/flat_timing.py`, run top_route_9d) fails on
  one endpoint: hold at FF on ``u_output.check[403]``, -3.3 ps, against +4.0 ps on the
  partitions' timing views. The ECO's hold repair now counts the partitions' arcs 5% early
  (about 10 ps at FF); that has not run on the signed-off database yet.
- The die area: the signed-off top has 86,250.1 um2 against at most 83,500. The slice
  does not route at 52% (run record *Slice: three attempts at 52%*), and a south band of
  17.28 um crowds the coded strip (run top_route_8). The flow's present outline
  (83,443.3 um2) left router violations at the coded strip's west end until the strip
  held each coded register's own cells (runs top_route_11 and top_route_12); with them,
  run top_route_13 routes clean, but its shortened ECO stage left setup, hold and slew
  misses, so no database on this outline is signed off yet (design review IM-11).
- The slice misses the 52% starting utilization: three attempts at 52.1% with the core
  height held, the best of which converges at global route and stops in the flow's
  repair (`signoff/pending`).
- The top's global route overflows about 18,000 times, in the north band on M4 and M6
  and in the channels on M5 and M7 where the crossbar runs down beside SEQ, while
  detailed routing ends clean. Most of it on M4 and M5 lies within the router's reserve
  (run record *Top level: where the global route overflows*). Neither place is relieved.
- The top's late revision (`make eco-late-dunlin_fec`, run top_late_9d_guides3 on run
  top_route_9d, commit 2d7b456) moves the 516 coded pins to the east edge with no cell
  disturbed. The clock nets are held by withholding their global-route guides, so the
  router checks new wires against them under the full rule set and leaves them as they
  are, and each net's own wire is put back afterwards: the late report finds every clock
  net, its cells and its wiring unchanged (LATE REPORT PASS), and sign-off's routing and
  DRC checks find nothing on it (the 69 spacing violations of the earlier hold with
  special wires are gone). Both buses meet 470 ps at SS. It carries the base's open items
  and 20 slew pins at SS (the base's 7 and coded output drivers that now reach the east
  edge); rows `dunlin_fec_late:*` in `signoff/pending`, run record *Top level: late
  revision with the clock wires held*. Its sign-off (run so_late9d_g3, `--record`):
  SIGNOFF OPEN, 27 passed, open only on listed rows: ir, clocks, electrical, goals.
- The top's signed-off database is run top_route_9c's routed database taken through more
  ECO rounds, not one `make` from a clean checkout. The rebuild on the old outline (run
  top_route_10) was stopped in its first ECO round to give the machine to the first
  build on the specification's area (run top_route_11, not signed off, see above).
- The `scan_out` buffers are moved back beside their pins by the ECO stage; the stitch
  script leaves them where global placement put them.
- Sign-off's IR check feeds each slice's current into one node row at the centre of its
  supply pins and reads 4.19% at the top, whatever the grid. The item stays open as a
  `tool:` row in `signoff/pending`; the project's own check `make ir-dunlin_fec`
  stands in for the top's figure.
- The modes use standard-like component codes and interleaves, not the standards' own
  formats (design review R2-1, open).
- Release 1.0 has not been made: no `make signoff` from a clean checkout has given SIGNOFF
  PASS at every level, and `signoff run --release` has not been run.
