Top level: late revision on the specification's area (runs top_late_13a and top_late_13b)
==========================================================================================

The late change (coded pins to the east edge, client and coded budgets at 470 ps) as an
ECO of the top's finished base, on the new outline.

Run top_late_13a: the repair crash
----------------------------------

A trial of ``make eco-late-dunlin_fec`` (4 threads, commit c78a971) on run
top_route_13's two-round database, in a scratch build. Under the revision's constraints
the client inputs had +0.4 ps at SS on the base's extraction and +10.9 ps on placement
estimates once the pins had moved, below the 20 ps margin that the ECO repairs to
(``LATE_SETUP_MARGIN``). The first move of ``repair_timing`` stopped OpenROAD with a
segmentation fault in the global router's database callback
(``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), whether the move was a
threshold-voltage swap or a size-up. In scratch sessions on the same database:

- with every cell and net outside the port chains held (``setDoNotTouch``), with only
  the nets held, with only the cells held, with the holds read from a database written
  by an earlier session, and with the guides of every net cleared: the same crash;
- with nothing held: repair ran (1 buffer, 2 cells resized), but so did a slew repair
  of 54 buffers across the whole top, which the late change may not make;
- with ``global_route -start_incremental`` right after reading the base (and the
  holds kept): repair ran, 5 cells resized, client inputs +20.7 ps estimated.

The ECO now starts an incremental global route after reading the base and ends it once
the changed cells are placed (``flow/late/eco_top.tcl``, commit 4484632). The trial run
with that change swapped 4 port-chain cells (client inputs +23.3 ps estimated) and was
stopped in its detailed route to give the machine to the base's ECO stage.

Run top_late_13b
----------------

``make eco-late-dunlin_fec LATE_THREADS=6`` on commit 06abe0a, from run top_route_13b's
finished database (10:01 to 11:03):

- base under the revision's constraints: client inputs +9.1 ps, coded outputs +226.6 ps
  at SS; with the coded pins on the east edge (1.164 to 82.860 um from its south end)
  +1.7 and +170.9 ps on placement estimates;
- repair of the port chains (115,658 cells held): 7 cells resized, 6 of them to a faster
  threshold voltage; client inputs +21.9 ps estimated; 6 cells added or resized in all;
- route: 516 coded nets and the freed nets of coded registers 393 and 221 routed with
  the 1,547 routed clock nets held; 6,195, 342, 134, 18 and then 15 violations in the
  last passes, all metal spacing between a supply rail and a held clock wire (M1 and M2,
  at the FIFO entry clock nets and the south band's clock tap); every clock net's own
  wire put back unchanged;
- the revision's timing look (``scripts/late_change_trial.tcl`` on its extraction at
  SS): client inputs +23.0 ps, coded outputs +137.6 ps at 470 ps, coded port drivers at
  most 84.6 um from the east edge.

``make eco-late-report-dunlin_fec`` on the revision::

    resized                          6
    moved                            0
    disturbed, any of these          6  0.01% (at most 10%)
    registers added or removed       0
    Pins moved: 516 of 2115, coded_data 512, coded_mode 2, coded_sof 1, coded_valid 1
    cells 1629 (base 1629), nets 1547 (base 1547), sinks 8942
    cells or nets changed            0
    nets with other wires            0
    SS      late       8937   488.8   558.0   640.6   151.8      3.55
    LATE REPORT PASS dunlin_fec

The six resized cells are the client path's port buffers and four hold buffers behind
them, each moved to a faster threshold voltage or one size up in place; the clock tree's
cells, nets and wiring are those of the base, and the report reads its arrivals moved by
at most 3.55 ps at SS (not traced further).

Sign-off (run so_late13b)
-------------------------

``signoff run signoff/dunlin_fec_late.toml --record -j 8 --out build/so_late13b``, with
the late pending rows written for this base (the die area row taken out)::

    SIGNOFF OPEN dunlin_fec_late (not signed off): 28 passed; open: ir, clocks, electrical; not applicable: antenna, rebuilt, record

Frozen (clock tree, pins, outline and logic against the base), slack (30 of 30), goals
(3 of 3, the disturbed share among them), routing, DRC (173 sampled windows), LVS and the
function checks pass; the router's 15 spacing reports at the held clock wires are not
found by the routing check, nor by DRC on its sampled windows (the rest of the die was
not run). Open: electrical, 21 pins at SS (the base's 13 and 8 on coded
output drivers; 11 at TT and FF), clocks (the base's frozen tree: 358 of 2,103 registers
at ports beyond 47.1 ps at SS, up to 64.5 ps) and the ``tool:`` IR row.
