# Dunlin-FEC

Dunlin-FEC is a 512-bit multi-mode forward error correction encoder for one 400G carrier
of a coherent transponder DSP, in ASAP7 at 1.0625 GHz (941 ps). It takes client payload
on a valid/ready stream and sends 512 coded bits in every cycle (544 Gb/s) in one of
three product-like codes chosen in-band: a staircase code (SC), a continuously
interleaved BCH code (CI) and an oFEC-style code (OF). It is built as four hardened
encoder slices with four 256 x 128 SRAMs each, one hardened sequencer and a top level.

![Routed top level on the specification's area, run top_route_17c](doc/images/dunlin_fec_top_route_17c.png)

## Status

This revision is **not signed off**: at the top one item stays open, sign-off's static
IR drop, on a `tool:` row. Both partitions pass every sign-off check at their level
(SIGNOFF PASS in both modes: the slice's database of run slice_rebuild, the sequencer's
of run seq_pins_slew10, signed off again on the current RTL as runs so_slice_arm and
so_seq_arm), and so do their late revisions, which are the same databases signed off
again under configurations that freeze everything (runs slice_late_record and
seq_late_record).

The top level's database of record is run top_route_17c, on the specification's area
(357.696 x 233.280 um, 83,443.3 um2, 1.533:1). It is run top_route_13's routed database
taken through thirteen ECO rounds in steps: rounds 1 to 10 as run top_route_16b, round
11 with the partitions' hold derate at 0.90 (commit c4d8ce3), round 12 with the long
nets of a new cell's neighbours kept (commit 25723e1) and round 13 with the `scan_in`
ports' hold shift (commit 263eb19). Its sign-off (run so17c) ends **SIGNOFF OPEN with 30
checks passed**: setup and hold in both modes at SS, TT and FF (setup +10.6 ps at SS,
hold +4.0 ps at FF), slew, capacitance and fanout at every corner, clocks (every register
at a port within 39.1 ps of the mean arrival against 47.1 ps; clock slew within its
limit), gate-level simulation from sign-off's random power-up states, the die area goal,
routing, DRC (on the deck's 173 sampled windows), LVS, function, equivalence, coverage,
mutants, crossings, constraints, exceptions, placement, the grid, power, parasitics, the
partitions' levels and `record`. Open, on a row in `signoff/pending`:

- ir: sign-off's figure, 4.16% (VDD) and 4.18% (VSS) at the slice's centre pin row, a
  `tool:` row: the check feeds each slice's current into one node row at the centre of
  its supply pins, whatever the top's grid. The project's own check, which spreads each
  partition's power along its pins, stands in: 0.71% and 0.67% at the top, 1.47% and
  1.34% with the slice's own (against 1% and 3%).

The project's own checks pass on run top_route_17c: flat timing of the whole hierarchy
(worst hold +3.6 ps at the top, +6.1 ps in each slice and +7.9 ps in the sequencer, at
FF), scan shift through all eight chains, SLVT share, cells against the plan and IR drop
added over the levels. Rounds 11 to 13 closed two flat-timing hold misses that sign-off
does not see on the partitions' views: a path launched in a slice (-1.8 ps flat on run
top_route_16b, because the ECO's partition derate replaced the SDC's instead of adding
to it) and the `scan_in[4]` port path into `u_slice0` (-0.8 ps flat on run top_route_17b,
17 ps below the slice's view; the last round now repairs such port paths with their
minimum input delay lowered by 20 ps). Flat timing keeps counting a port's budget from
the mean clock arrival over the whole hierarchy, the stricter of the two references
(run record *Top level: the partitions' hold derate, and a crossing routed again beside
a hold buffer*).

The top's late revision (`make eco-late-dunlin_fec`: coded pins on the east edge,
client and coded budgets at 470 ps) on run top_route_17c is run top_late_17c. Its
report: 21 cells resized, 10 of them moved by legalization, none added (0.05% of the
top's cells, at most 10%), no register added or removed, the clock tree's 1,633 cells
and 1,551 nets unchanged (LATE REPORT PASS); client inputs +18.5 ps and coded outputs
+134.3 ps at 470 ps by the revision's own look. Its sign-off (run so_late17c,
`signoff/dunlin_fec_late.toml`) fails on slew: two input pins at SS read 328.7 ps
(`_24818_/A`) and 322.7 ps (`_25218_/A`) against 320 ps, while slack, clocks, frozen,
routing, LVS and the function checks pass. That revision's slew step looked only at the
coded output drivers, and the two pins were not traced to their nets. The late revision
of record therefore stays run top_late_16c, built on run top_route_16b, which lacks
rounds 11 to 13's 145 hold buffers (run so_late16c: SIGNOFF OPEN with 30 checks passed,
open on the `tool:` IR row alone). Flat timing has not been run on it. Its base reads
-1.8 ps of hold at FF flat on `u_output.check[261]`, and the revision keeps that path's
cells and wires, so the miss most likely stands in the revision too. It is listed in
`signoff/pending` (`dunlin_fec_late-flat-timing`). The late slew step now upsizes the
driver of every signal net over 288 ps, and `make signoff` runs flat timing and the
scan shift on both revisions (commit 8b880c3). Neither has yet run on a routed top (run
record *Late revision: the slew step on every signal net*).

A clean build (`SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1 make signoff NUM_CORES=8` in a fresh
clone, run record *Release build*) builds both revisions of every level from one
checkout. It takes about fifteen hours at 8 threads, longer than one working period, and
resumes where it stopped only on a machine that keeps its cache disk. The first two
such builds were lost with their machines, in the top's fifth and fourth ECO rounds. A
third started from commit 1426613. Its sequencer and slice repeat the earlier clean
builds' to the figure: the sequencer signs off (run so_seq_rel3, SIGNOFF PASS, the
figures of run seq_pins_slew10), and the slice passes every sign-off check (setup +14.2
ps, hold +0.8 ps at SS and +4.5 ps at FF) but `record`, since its cell area and wire
length lie 2.5% and 7% below run slice_rebuild's recorded figures; the build records
them. Its top repeats the second build's through global route (23,207 overflows in
both), so its first ECO round would stop on the same three scan pins without access
point as that build's did, at about three and a half hours of routes. The round now
frees those flops' nets before its first route (commit 5ac0f76), and it routed clean at
the first attempt in 73 minutes (round 1 in 2.5 hours against about 5). The ECO's setup
repair leaves pins unswapped (commit 4fed34a): a swap drops the swapped nets' extracted
wires in the repair's session (run swap_check). Swaps are not the whole cause of the
setup that every route takes from its repair's figure on the row registers: round 1
swapped no pin and its route still took `u_row.row_data[488]` from +86.3 ps to -39.3
ps at SS (run row_check). The FF-only hold repair put a hold buffer of 78.5 ps at SS on
its D input, and the east band's clock came 57 ps earlier once the route laid the
clock trunks again with the double spacing rule that round 1 gives them after it has
balanced the bands. Both stand in the flow (listed under Open below); this build runs
its commit's flow to the end.

The RTL was frozen at commit a825fbc. Two changes followed, each for a reason on record:
the FIFO keeps its read index once for every 64 bits of its head (commit 923d0d3,
design review IM-9), and the assertions' arming (commit 24a1157, after gate-level
simulation failed on one random power-up state in run so15c), each with the bench,
mutants and coverage passing on it. The figures below come from the runs named beside
them (`runs/runs.csv`), made from commits 8c3784a (slice), 4665995 (sequencer) and, for
the top, run top_route_17c: synthesis to detailed routing on the flow files of commit
a5cde17 with `CODED_STRIP=12.96 CODED_STRIP_CELLS=1`, ECO rounds 1 to 13 on the commits
named in its run records, sign-off (run so17c) at commit 263eb19. Each of its rounds ran
as the stage of its commit runs it; the flow at the head of the repository runs ten
rounds with the fixes of rounds 11 to 13, and its first run from a clean checkout is
the build under way.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner with 5% OCV | 941 ps | slice +0.05 ps setup, +5.9 ps hold; sequencer +29.0 ps setup, +7.4 ps hold; top +10.6 ps setup, +4.0 ps hold at the worst corner (all at sign-off); slew within its limit at every level | slice_rebuild, seq_pins_slew10, top_route_17c (so17c) |
| Coded bits a cycle (workload) | at least 512 | 512 | bench, workload run |
| Cells | about 121,000 as placed in all, within 25% | 123,729 as placed (+2.3%): slice 15,426 x 4, sequencer 19,321, top 42,704 own | slice_rebuild, seq_pins_slew10, top_route_17c (so17c) |
| SLVT share | at most 25% a level | slice 0.7%, sequencer 4 of 19,321 cells, top 0.6% (240 of 42,704) | slice_rebuild, seq_pins_slew10, top_route_17c (so17c) |
| Starting utilization | 52% in slices and sequencer | sequencer 51.8%; slice 45.8%, the highest at which it routes (open) | seq_pins_slew10, slice_util46, slice_rebuild |
| Channels | at most 12 um | 8.3 to 8.7 um | top_route_11 (the same outline as top_route_13b) |
| Outline | about 1.6:1, long sides north and south, at most 83,500 um2 | 357.7 x 233.3 um, 1.53:1, 83,443.3 um2 (design review IM-11) | top_route_17c (so17c) |
| Static IR drop | 3% a rail (2% a partition, 1% top) | slice 0.76%, sequencer 0.32% (sign-off); top 0.71% VDD and 0.67% VSS by the project's own check, which spreads each partition's power along its pins (1.47% and 1.34% with the slice's own); sign-off reads 4.16% (VDD) and 4.18% (VSS), a figure set by how it feeds the partitions (open, `tool:` row) | slice_rebuild, seq_pins_slew10, top_route_17c (so17c) |
| Routing | no overflow, no router violation | slice and sequencer 0 and 0; top 21,928 overflows at global route (in the north band and the channels, most within the router's reserve), no router violation after detailed routing and after each ECO round | slice_rebuild, seq_pins_slew10, top_route_13 and top_route_17c |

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
(scan shift on both revisions, four-state reset, floorplan, SLVT share, cells against the
plan, IR drop added over the levels, flat timing on both revisions of the top), and ends
with a summary. With `SIGNOFF_RELEASE=1`
it also runs `signoff run --release` for both revisions of every level. With
`SIGNOFF_RECORD=1` each level's sign-off renews its figures in `runs/signoff.csv`, which
sign-off's `record` check compares every later run with: a build whose figures moved
(a new flow or a first clean build) records them, the file is committed, and the next
`make signoff` is judged against it. The partitions' builds run side by side, each at
`NUM_CORES` threads, and a stopped `make signoff` resumes where it stopped when run
again on the same checkout (the top's ECO stage after its last finished round). It takes hours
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
  (SIGNOFF PASS, no cell disturbed, clock trees unchanged), and the top's, run
  top_late_16c, passes every check but the `tool:` IR row (run so_late16c; 18 cells
  resized, 0.04%, clock tree unchanged).
- The top on the specification's area (357.696 x 233.280 um, 83,443.3 um2): routing,
  DRC and LVS pass, setup and hold in both modes at every corner, slew, capacitance and
  fanout at every corner, the registers at ports within 47.1 ps of the mean clock
  arrival at every corner, and gate-level simulation (run top_route_17c, sign-off
  so17c; design review IM-8, IM-10 and IM-11), with flat timing of the whole hierarchy
  passing on it (hold misses of runs top_route_16b and top_route_17b closed in the ECO
  stage). The pass-through's crossings of S1,
  which no row lies under, kept slew misses through every earlier top (13 pins up to
  600.5 ps in run top_route_13b, 14 up to 428.3 ps in run top_route_15c) until the ECO
  stage moved them to M7 columns with room and gave them double spacing.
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
- The top's global route overflows about 18,000 times, in the north band on M4 and M6
  and in the channels on M5 and M7 where the crossbar runs down beside SEQ, while
  detailed routing ends clean. Most of it on M4 and M5 lies within the router's reserve
  (run record *Top level: where the global route overflows*). Neither place is relieved.
- The top's late revision (run top_late_17c) leaves 16 metal spacing markers in its
  detailed router's report (17 on run top_late_16c), all between a supply rail and a held
  clock wire (M1 and M2, at the FIFO entry clock nets and the south band's clock tap),
  because the revision may not reroute a clock net; sign-off's routing check and its DRC
  on the deck's 173 sampled windows do not report them.
- The top's database is run top_route_13's routed database taken through its ECO rounds
  in steps (runs top_route_13b, top_route_15c, top_route_16b, top_route_17,
  top_route_17b and top_route_17c), not one `make` from a clean checkout, though each
  round ran as the stage of its commit runs it. The current RTL synthesizes to
  equivalent netlists that differ from the databases' (the assertions' arming moves
  Yosys's numbering: 12,408 against 12,414 cells in the slice).
- The `scan_out` buffers are moved back beside their pins by the ECO stage; the stitch
  script leaves them where global placement put them.
- Sign-off's IR check feeds each slice's current into one node row at the centre of its
  supply pins and reads 4.16% (VDD) and 4.18% (VSS) at the top (runs so13b, so15d, so16b, so17c
  and the late revision's so_late16c, and with the tool's corrected notes, run
  so_ir_s13; 4.19% on the old outline), whatever the grid. The item stays open as a
  `tool:` row in `signoff/pending` for both revisions; the project's own check
  `make ir-dunlin_fec` stands in for the top's figure.
- The late revision of the top of record (run top_late_17c on run top_route_17c) fails
  sign-off's slew check on two pins at SS (328.7 and 322.7 ps against 320, run
  so_late17c); the late revision of record is run top_late_16c on the earlier base run
  top_route_16b, whose flat timing misses hold at FF by 1.8 ps and was never run on the
  revision (`signoff/pending`, `dunlin_fec_late-flat-timing`).
- The late slew step that repairs every signal net over 288 ps was tried only on the
  sequencer, with bars far below the limit. At 240 ps it resized six drivers and
  finished with the clock wires unchanged, leaving 51 router markers, all between held
  clock wires and supply rails, as the top's late route leaves too; at 100 ps (257
  cells) its route was stopped unfinished. It has not run on a routed top. It adds no
  repeater, so a net whose slew
  comes from its wire stays over the bar and is reported. Upsized drivers can lower the
  revision's hold at FF, which only flat timing of the revision would show.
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
- Release 1.0 has not been made. Two `make signoff` runs from a clean checkout were lost
  with their machines in the top's ECO stage; a third (commit 1426613 brought to
  5ac0f76, 8 threads) is under way (run record *Release build*) and was in the top's
  build when these figures were written. `signoff run --release` has not been run. The
  clean build's slice figures are not yet recorded in `runs/signoff.csv`, and its hold
  margin at FF (+4.5 ps) is below the 6 ps that flat timing has needed inside a slice.
  The top cannot give SIGNOFF PASS while sign-off's IR check stays as it is (`tool:`
  row).
