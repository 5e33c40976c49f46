# Dunlin-FEC

Dunlin-FEC is a 512-bit multi-mode forward error correction encoder for one 400G carrier
of a coherent transponder DSP, in ASAP7 at 1.0625 GHz (941 ps). It takes client payload
on a valid/ready stream and sends 512 coded bits in every cycle (544 Gb/s) in one of
three product-like codes chosen in-band: a staircase code (SC), a continuously
interleaved BCH code (CI) and an oFEC-style code (OF). It is built as four hardened
encoder slices with four 256 x 128 SRAMs each, one hardened sequencer and a top level.

![Routed top level on the specification's area, run top_rel3](doc/images/dunlin_fec_release3.png)

## Status

This revision is **not signed off**. Its databases of record come from the third clean
build of `make signoff` (run record *Release build*): a fresh clone of commit 1426613,
brought during the build to commit 3c0cf48, whose flow files are those of the head of
the repository but for the late revision's slew step (commit 1945048, below), built at 8 threads with `SIGNOFF_RECORD=1` and without
`SIGNOFF_RELEASE`. Every figure in this section and the table below comes from that
build unless a run is named. The build's folders were lost when its machine was
replaced; its databases rebuild from commit 3c0cf48. A fourth clean build was lost with
its machine in its top's first ECO round, before any figure of its top. A fifth (a fresh
clone of commit e93b4cc, `SIGNOFF_RECORD=1 SIGNOFF_TOP_THREADS=12 make signoff
NUM_CORES=8`, taking the late slew step's second pass of commit b5a9ff8) was started at
14:27 UTC on the machine that replaced it; its partitions signed off with the third
build's figures to the digit, and its top repeated the third build's line for line
through the repair of the first ECO round, where the working period ended during that
round's route (run record *Release build*, Fifth build). No figure of its finished top
or late top exists.

- Sequencer (run so_seq_rel3b): SIGNOFF PASS, 27 checks passed; setup +29.0 ps at SS,
  hold +7.4 ps. Its late revision: SIGNOFF PASS, 29 passed.
- Slice (run so_slice_rel3b): SIGNOFF PASS, 28 checks passed; setup +14.2 ps and hold
  +0.8 ps at SS, hold +4.5 ps at FF. Its late revision: SIGNOFF PASS, 30 passed. The
  build recorded both partitions' figures in `runs/signoff.csv`.
- Top (run top_rel3, signed off as run so_top_rel3): **SIGNOFF OPEN with 29 checks
  passed**, open on sign-off's static IR drop alone, a `tool:` row (4.10% VDD and 4.12%
  VSS at the slice's centre pin row: the check feeds each slice's current into one node
  row at the centre of its supply pins, whatever the top's grid). Setup +30.6 ps at SS,
  hold +4.0 ps at FF in both modes; slew, capacitance and fanout at every corner;
  registers at ports within 31.5 ps of the mean clock arrival (47.1 ps allowed); DRC on
  the deck's sampled windows, LVS, routing (0 router violations), gate-level
  simulation, function, equivalence, coverage, mutants, crossings, constraints,
  exceptions, placement, the grid and power pass. The project's own IR check, which
  spreads each partition's power along its pins, stands in: 0.789% (VDD) and 0.725%
  (VSS) at the top, 1.544% and 1.352% with the slice's own (against 1% and 3%).
- The project's own checks pass on the base of every level: flat timing of the whole
  hierarchy (worst hold at FF +4.0 ps at the top, +5.3 ps in the slices and +7.9 ps in
  the sequencer; worst setup at SS +47.6 ps flat at the top), scan shift through all
  eight chains of the top and every chain of both partitions (and of both partitions'
  late revisions), floorplan, placement and supplies, four-state reset, SLVT share
  (0.6% at the top), cells against the plan (120,973 as placed against 121,000) and IR
  drop added over the levels.
- The top's late revision (run top_late_rel3: `make eco-late-dunlin_fec` on run
  top_rel3, with the coded pins on the east edge, client and coded budgets at 470 ps,
  and the slew step of commit 3c0cf48, which upsizes the driver of every signal net over
  288 ps) is the late revision of record. Flat timing of the whole hierarchy passes on it
  at SS and FF in both modes (run flat_late_rel3): worst hold at FF +4.0 ps at the top,
  +5.3 ps in the slices and +7.9 ps in the sequencer; worst setup at SS +36.9 ps flat,
  +21.0 ps on the partitions' views. Its sign-off **fails** (run so_top_late_rel3,
  SIGNOFF FAIL with 29 checks passed) on slew at SS at three pins of one net that a
  register drives: 330.3 ps at `_24820_/A` and 322.4 ps at `u_output.payload_delay[8]/SI`
  and at the QN of its driver `u_output.payload_delay[1681]`, against 320 ps. Setup
  +21.0 ps, hold +3.95 ps, the frozen items, clocks, DRC, LVS and routing pass, and IR
  is open on its `tool:` row. That slew step left 394 nets over its bar, each driven by
  a register or a partition, which it could not resize.
- The late revision's scan shift, its report of changed cells and clock nets, and the
  planted-fault checks of the third clean build have no result: the machine that held
  the build was replaced while the scan shift ran, and the build's databases, logs and
  the late top's sign-off record went with it. The figures above were copied from the
  build's reports while it ran (run record *Release build*).

The top's ECO stage ran its ten rounds: rounds 6 to 9 changed nothing and skipped the
router (commit 102b8a9), and the last round balanced the clock bands again once its
delay buffers took unused names (commit 1b46414). `make signoff` now runs the
partitions' sign-off chains beside the top's build and the top's base checks beside its
late revision's build (commits 102b8a9 and 3c0cf48).

The RTL was frozen at commit a825fbc. Two changes followed, each for a reason on record:
the FIFO keeps its read index once for every 64 bits of its head (commit 923d0d3,
design review IM-9), and the assertions' arming (commit 24a1157, after gate-level
simulation failed on one random power-up state in run so15c), each with the bench,
mutants and coverage passing on it. The figures below come from the third clean build
(commit 3c0cf48's flow, run record *Release build*), with its runs named beside them in
`runs/runs.csv`. The earlier top of record, run top_route_17c, was run
top_route_13's routed database taken through thirteen ECO rounds in steps; the clean
build made its top in one `make` and replaces it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner with 5% OCV | 941 ps | slice +14.2 ps setup, +0.8 ps hold; sequencer +29.0 ps setup, +7.4 ps hold; top +30.6 ps setup, +4.0 ps hold at the worst corner (all at sign-off); slew within its limit at every level | so_slice_rel3b, so_seq_rel3b, so_top_rel3 |
| Coded bits a cycle (workload) | at least 512 | 512 | bench, workload run |
| Cells | about 121,000 as placed in all, within 25% | 120,973 as placed (-0.02%): slice 14,845 x 4, sequencer 19,321, top 42,272 own | so_slice_rel3b, so_seq_rel3b, so_top_rel3 |
| SLVT share | at most 25% a level | slice 0.3% (46 of 14,845), sequencer 4 of 19,321 cells, top 0.6% (245 of 42,272) | so_slice_rel3b, so_seq_rel3b, so_top_rel3 |
| Starting utilization | 52% in slices and sequencer | sequencer 51.8%; slice 45.8%, the highest at which it routes (open) | seq_pins_slew10, slice_util46, slice_rebuild |
| Channels | at most 12 um | 8.3 to 8.7 um | top_route_11 (the same outline as top_route_13b) |
| Outline | about 1.6:1, long sides north and south, at most 83,500 um2 | 357.7 x 233.3 um, 1.53:1, 83,443.3 um2 (design review IM-11) | so_top_rel3 |
| Static IR drop | 3% a rail (2% a partition, 1% top) | slice 0.76% (VDD) and 0.63% (VSS), sequencer 0.32% (sign-off); top 0.789% VDD and 0.725% VSS by the project's own check, which spreads each partition's power along its pins (1.544% and 1.352% with the slice's own); sign-off reads 4.10% (VDD) and 4.12% (VSS), a figure set by how it feeds the partitions (open, `tool:` row) | so_slice_rel3b, so_seq_rel3b, so_top_rel3 |
| Routing | no overflow, no router violation | slice and sequencer 0 and 0; top 23,207 overflows at global route (in the north band and the channels, most within the router's reserve), no router violation after detailed routing and after each ECO round | so_slice_rel3b, so_seq_rel3b, top_rel3 |

The slice signs off with +14.2 ps of setup and +0.8 ps of hold at SS, and +4.5 ps of
hold at FF. Flat timing read the slices' worst hold at FF at +5.3 ps, 0.8 ps better than
the slice alone. These margins are thin, and any change to the slice can use them up.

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
top's setting of 20,000 allows 30,000 and its 23,112 synthesized cells (21,159 counted, run so_top_rel3)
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
(scan shift on both revisions, four-state reset, floorplan, SLVT share, cells against the
plan, IR drop added over the levels, flat timing on both revisions of the top), writes
the hand-off views of both revisions of the top, and ends with a summary. With `SIGNOFF_RELEASE=1`
it also runs `signoff run --release` for both revisions of every level. With
`SIGNOFF_RECORD=1` each level's sign-off renews its figures in `runs/signoff.csv`, which
sign-off's `record` check compares every later run with: a build whose figures moved
(a new flow or a first clean build) records them, the file is committed, and the next
`make signoff` is judged against it. The partitions' builds run side by side, each at
`NUM_CORES` threads; the top's build, its late revision and their sign-off run at
`SIGNOFF_TOP_THREADS` threads (`NUM_CORES` unless set), and a stopped `make signoff` resumes where it stopped when run
again on the same checkout (the top's ECO stage after its last finished round). Each
partition's sign-off, late revision and own checks run beside the top's build, and the
top's sign-off and base checks beside its late revision's build, at
`SIGNOFF_SIDE_THREADS` threads (4). It takes hours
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
  wrappers, frozen at commit a825fbc, with the two later changes named above.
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
  (SIGNOFF PASS, no cell disturbed, clock trees unchanged, in the third clean build).
- The top on the specification's area (357.696 x 233.280 um, 83,443.3 um2), built in
  one `make` from a clean checkout: routing, DRC and LVS pass, setup and hold in both
  modes at every corner, slew, capacitance and fanout at every corner, the registers at
  ports within 47.1 ps of the mean clock arrival at every corner, and gate-level
  simulation (run so_top_rel3; design review IM-8, IM-10 and IM-11), with flat timing
  of the whole hierarchy passing on it. The pass-through's crossings of S1, which no
  row lies under, are moved by the ECO stage to M7 columns with room and given double
  spacing.
- Hand-off views of both revisions (`make handoff-LEVEL [REVISION=late]`) and the
  integration notes for the chip team (*Dunlin-FEC integration notes*).
- The project's own checks: four-state reset, scan shift through every chain, one
  floorplan check (utilization, keep-outs, pins, outline, channels, layers, chains),
  supplies and macros, SLVT share, cells against the plan, the top's IR drop with the
  partitions' power spread along their pins, IR drop added over the levels and flat
  timing in sta, each seen to fail on a planted fault, and `make signoff`, which runs
  the scan shift on both revisions of every level and flat timing on both revisions of
  the top, and counts an own check whose miss stands in `signoff/pending` as open.

Open:

- The slice misses the 52% starting utilization: three attempts at 52.1% with the core
  height held, the best of which converges at global route and stops in the flow's
  repair (`signoff/pending`).
- The top's global route overflows 23,207 times (run top_rel3), in the north band on M4 and M6
  and in the channels on M5 and M7 where the crossbar runs down beside SEQ, while
  detailed routing ends clean. Most of it on M4 and M5 lies within the router's reserve
  (run record *Top level: where the global route overflows*). Neither place is relieved.
- The late revision of record (run top_late_rel3) ended its last route with 11 markers
  in the detailed router's report; they were not examined before the build was lost. The
  earlier late revisions' (16 on run top_late_17c, 17 on run top_late_16c) all lay
  between a supply rail and a held clock wire (M1 and M2, at the FIFO entry clock nets
  and the south band's clock tap), because the revision may not reroute a clock net;
  sign-off's routing check and its DRC on the deck's sampled windows passed on all three.
- The `scan_out` buffers are moved back beside their pins by the ECO stage; the stitch
  script leaves them where global placement put them.
- Sign-off's IR check feeds each slice's current into one node row at the centre of its
  supply pins and reads 4.10% (VDD) and 4.12% (VSS) at the top (run so_top_rel3; 4.16%
  and 4.18% on the earlier tops), whatever the grid. The item stays open as a `tool:`
  row in `signoff/pending` for both revisions; the project's own check
  `make ir-dunlin_fec` stands in for the top's figure.
- The late revision of record fails sign-off on slew at SS (run so_top_late_rel3, above):
  330.3 ps on one net that a register drives, against 320 ps. Its slew step upsized
  drivers only, and left 394 nets over its 288 ps bar, each driven by a register or a
  partition, which it may not resize. The step now also puts a repeater at the driver
  of such a net over 304 ps (`LATE_SLEW_BUFFER_BAR`, commit 1945048), and runs twice,
  the second pass on the extraction after the first pass's route, so that a repeater
  still over a bar is upsized (commit b5a9ff8). Both have run on the finished sequencer
  with lowered bars (runs slewtest5 and slewtest6, run record *Late revision: the slew
  step on every signal net*: five register-driven nets buffered, each fell, and the one
  left over the trial's bar fell under it in the second pass), and on no top. A net whose
  slew its wire sets, behind the largest buffer, is still only reported by the step. The
  miss stands in `signoff/pending` with its figure, and the late top stays failed until
  one is built with the step and signed off.
- The late revision's scan shift, its report of changed cells and clock nets, its flat
  timing on its own build's databases and the planted-fault checks of that build have
  no result, and its hand-off views were not written (the build was lost, above).
  `make signoff` now writes the hand-off views of both revisions of the top as its
  steps (commit e93b4cc). The
  earlier late revisions are not of record: run top_late_16c's base missed flat hold at
  FF by 1.8 ps, and run top_late_17c failed sign-off's slew on two pins.
- The top's ECO stage repairs hold at FF in a session that times FF alone, so a hold
  buffer can take a path's setup at SS (78.5 ps on `u_row.row_data[488]` in the third
  clean build's round 1, run row_check); the next round's setup repair wins it back, but
  the last round's route is followed by no repair. Its first round gives the clock
  trunks their double spacing rule after balancing the bands, so the route that follows
  moves the east band's clock 57 ps earlier, until the last round balances the bands
  again. Neither is mended: the trunks' rule would go before the base's detailed route,
  and the hold session would time SS beside FF.
- The modes use standard-like component codes and interleaves, not the standards' own
  formats (design review R2-1, open).
- Release 1.0 has not been made, and `signoff run --release` has not been run: it cannot
  pass while `signoff/pending` has rows. The top cannot give SIGNOFF PASS while
  sign-off's IR check stays as it is (`tool:` row).
- The final report of the third clean build's top was cut in its closing text reports by
  a restart of the build (its database, netlist, parasitics and GDS were written
  before; run record *Release build*).
