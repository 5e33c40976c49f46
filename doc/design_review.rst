Dunlin-FEC design review
========================

The plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. Each finding below gives the failing case, its
severity, the fix now in the specification, and the test or run that covers it. Findings
DR-1 to DR-10 come from the first review of the plan and R2-1 to R2-5 from a second one.
IM-1 to IM-11 were found during implementation and reviewed the same way.
A finding marked open is not fixed in this revision.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A fixed zero at the top of the SC check chunk makes the used positions span
       degrees 0 to 1023. g(x) divides x^1023 + 1, so two positions share a syndrome and
       the component distance falls to 2. OF fails the same way.
     - serious
     - Unused check positions are the lowest degrees of the check chunk in every mode
       (*Dunlin-FEC specification*, Codeword).
     - The model's self-check (parity-check columns of all used positions distinct and
       nonzero, and seen to fail with the zeros at the top); the bench's syndrome check
       of every codeword in every run.
   * - DR-2
     - With R = 8 and writes in the slot's own cycle, SC cycles 504 to 509 ask one bank
       for a read and a write at once. With R + d odd, a CI check word ready in the
       boundary window can be written after its read.
     - serious
     - R = 5 and d = 4 (R + d odd); a check word waits for a free cycle on its bank; the
       specification states each mode's write-before-read margin (CI: 12 cycles).
     - An assertion in the slice that no bank gets a read and a payload write in one
       cycle; the SRAM model's assertion that no word is read before it is written
       again; both active in every bench run, across every mode change.
   * - DR-3
     - The parity-1 check word of a group is ready when the next group's first payload
       word is written, so two writes meet in one pair.
     - minor
     - A slice writes one payload word and one check word a cycle into different banks,
       with an address and write-data select a bank and a check word register for each
       parity.
     - The DR-2 assertions; the CI runs of three or more frames compared with the model.
   * - DR-4
     - After the last frame of a mode, a new mode with an all-zero frame n - 1 leaves the
       old mode's last payload frame in one codeword only.
     - serious
     - One closing frame in the old mode with all-zero payload precedes the first frame
       in the new mode.
     - The bench run of all six ordered mode changes, compared with the model.
   * - DR-5
     - A register behind a clock gate enabled only at frame starts misses a synchronous
       reset and keeps its old or random mode.
     - serious
     - Every gated bank with a reset takes (enable or reset) as its gate's enable.
     - The bench run that resets with no traffic (gate-level from random starts by the
       sign-off simulation); the four-state simulation with no control output unknown
       after reset.
   * - DR-6
     - With two reset stages, a registered client_ready can still be high at the edge
       where the FIFO takes reset.
     - minor
     - client_ready is cleared from reset stage 1.
     - The bench run with transfers offered in the first and last cycles of reset and in
       the first cycle after it.
   * - DR-7
     - A registered scan_en is itself a scan cell and turns shift into capture.
     - minor
     - clk and scan_en are exempt from the port-register rule; scan_en is a buffered
       static net.
     - The scan shift simulation through every chain at every level.
   * - DR-8
     - Two packets in a row with one pending slot, a packet in the last cycle of a frame
       naming the next frame, and five packets in a row.
     - minor
     - The specification gives every packet outcome, the minimum lead and the burst that
       the FIFO absorbs.
     - The bench run of packet cases, with outcomes and status flags checked.
   * - DR-9
     - Region sizes were derived from different cell-area figures.
     - minor
     - Every region is sized from the first synthesis at 52% starting utilization.
     - The floorplan check in CI, which reports each partition's starting utilization.
   * - DR-10
     - Crossbar pins in the middle of the sequencer's sides leave every crossbar net a
       north-south leg over the slices.
     - minor
     - The sequencer sits at the north end of the central column with its crossbar pins
       in its top rows, and the slices' mem and cross pins are on their north edges.
     - The first placed and globally routed top level, with its congestion map.
   * - R2-1
     - The modes do not use the standard component codes and interleaves (G.709.2
       staircase, oFEC), so a standard receiver cannot decode their frames.
     - serious, open
     - Open in this revision. The geometries follow the standards' constructions but not
       their frame formats, so that every codeword part is whole 32-bit chunks on the
       512-bit bus. Adopting the standards' codes changes the slot schedule, SRAM map,
       crossbar and sub-encoders, and needs the geometry to be derived again.
     - Not covered; listed as open in the README.
   * - R2-2
     - One FIFO underrun shifts every later client frame against the coded frames.
     - serious
     - Payload slot 0 takes only a client_sof word. After an underrun the rest of the
       frame is zero and the top hunts for the next client_sof.
     - The bench runs of underflow and of a misplaced client_sof.
   * - R2-3
     - If the closing frame is counted, a packet's frame number means a different client
       frame after each mode change.
     - serious
     - Frame numbers count client frames only; zero-filled and closing frames have none.
     - The bench run of all six ordered mode changes, each named by client frame number.
   * - R2-4
     - Holding client_ready low through the closing frame starves the new mode's first
       payload slots.
     - minor
     - During the closing frame only the FIFO reads stop, and client_ready follows FIFO
       space.
     - The bench's underflow run: the client drains the FIFO before a mode change and
       offers the new mode's first client frame three cycles into the closing frame; the
       words must be accepted at once and the frame carried with no zero payload word.
   * - R2-5
     - client_ready can rise while the partitions are still in reset, so a packet is lost.
     - serious
     - client_ready rises only in the cycle after every stage-3 register is released.
     - The bench run of reset in mid-traffic, with a transfer offered in every cycle
       around the release.
   * - IM-1
     - With the registered client_ready and the input register, a word reaches the FIFO
       head two cycles after it is accepted. A 4-entry FIFO then settles at two words in
       a run of payload slots, so two packets in a row force a zero payload word, not
       five as the plan intends.
     - minor
     - The FIFO has seven entries: four of lead over the slot schedule and three for the
       round trip of client_ready. The plan's 4-entry FIFO is changed accordingly.
     - The bench's packet run with a burst of five packets in a payload run.
   * - IM-2
     - The crossbar pins in the sequencer's top rows (the fix of DR-10) span 37.7 um of
       its west edge. Over a slice only M6 runs east-west at the top, and that height
       holds 483 free M6 tracks for the 512 nets of a side, before the global router's
       reserve.
     - serious
     - The crossbar pins stand over the sequencer's whole west and east edges (75.5 um,
       1,178 free M6 tracks). The nets then take a north-south leg over the slices on
       M7, which DR-10 avoided, beside the pass-through over S0 and S1.
     - Runs top_grt_seq and top_grt_seq_pins (global route of the top), the rebuilt
       sequencer's sign-off (run seq_pins_slew10) and the top's routed database.
   * - IM-3
     - Top-level chain c runs through the top's own flops and then into S0. The
       partition's scan inputs then carry a flop's output where the RTL has the scan
       port, and sign-off's equivalence check compares every partition input with the
       RTL in functional mode, so it fails on ``u_slice0/scan_in[0]`` to ``[7]``.
     - minor
     - Chain c runs from ``scan_in[c]`` through S0, S1, SEQ, S2 and S3 and then through
       the top's own flops to ``scan_out[c]``. Only the scan output ports are rewired.
     - The top's full sign-off on run top_route_4 (equiv and rtl failed) and the floorplan
       check's chain trace on the top's placed database.
   * - IM-4
     - With a north band of 20 um, the band's east-west wires (FIFO, row data, crossbar
       legs, payload) fill M4 and M6 to 100 to 120% of their tracks, and the band holds
       most of the top's congestion.
     - serious
     - The north band is 26 um high, which leaves the die at 366.3 x 235.4 um (1.56:1).
     - Placement probes top_grt_probe_4 and top_grt_probe_5 (run record *Top level:
       north band, clock groups and repair on a first global route*).
   * - IM-5
     - The slice grid's M6 straps stop below SEQ, so the slices' north part has no
       connection to the top's grid, and its current runs up to 80 um along the
       slice's 0.12 um M5 pins.
     - serious
     - The slice grid's M6 straps run over the whole slice.
     - The project's top IR check (``make ir-dunlin_fec``), which fails run top_route_4's
       database and is run on the present one.
   * - IM-6
     - With the coded registers along the east edge of the east column, all 516 coded
       outputs run down to the south-east corner and turn west along the south band to
       their pins, and the corner holds most of the top's overflow and every router
       violation, LVS short and DRC marker.
     - serious
     - The coded registers stand in a strip above their pins, from S3's west edge to
       the east edge, on the east band's clock tree and in its scan group.
     - Placement probes top_grt_probe_5 and top_grt_probe_7 and the routed run
       top_route_7 (run record *Top level: coded strip, chain ends and the ECO stage*).
   * - IM-7
     - Cut from the group order alone, two of the top's chains lie wholly in the east
       column and end 350 to 430 um from their ``scan_out`` pins on the west edge, which
       the functional mode times at 400 ps.
     - minor
     - Each chain ends on a reserved flop nearest its pin, outside the reset pipeline.
     - The top's sign-off slack check on run top_route_7 and the project's scan shift
       check on its final netlist.
   * - IM-8
     - Padding the clock tree's branches to their siblings' means leaves a band's
       earliest leaves early: the pass-through's input registers came 60.4 ps before the
       mean clock arrival, against 47.1 ps for registers at ports. Padded at placement,
       the south band's registers still came 76.1 ps early once routed (run
       top_route_7), and the north band's client and pass_out registers up to 58 ps late.
     - minor
     - The first ECO round starts with a clock balance on the extracted wires
       (``eco_clock.tcl``): each leaf whose earliest register at a port leads the mean by
       more than 30 ps gets delay buffers at its head, and each leaf whose latest one
       trails it by more is fed from the net above its parent buffer. After that the tree
       is left as it is. On run top_route_7's database it took the registers at ports from
       76.1 to 33.3 ps of the mean at SS, before rerouting.
     - The top's sign-off clocks check on run top_route_9d: registers at ports within
       47.1 ps of the mean at SS, TT and FF (it passes). The FF miss of run top_route_9c
       (48.0 ps on 9 coded registers) came from the lift, which hung nine leaf buffers on a
       delay buffer (BUFx4); the balance now gives such a buffer its parent's master
       (``eco_clock.tcl``), and run top_route_9d made that change as a hand edit
       (``eco_edits.tcl``). On the specification's area (run top_route_13b, sign-off
       so13b) clock slew passes everywhere and the port skew passes at TT and FF, but at
       SS 358 of 2,103 registers at ports lie up to 64.3 ps from the mean: the south
       band's clock trunk (about 195 um over the slices, 3.7 kOhm, no spacing rule) lost
       11 fF of coupling when the fourth ECO round routed nets beside it again, which
       brought that tree about 30 ps earlier after the balance of the first round. The
       ECO stage now gives each clock trunk a rule of double spacing on M4 to M7, and its
       last round balances the bands at their trunks before the leaves (runs
       top_route_15 and top_route_15b, run record *Top level: clock trunks, crossing
       repeaters and the bands' balance*). On run top_route_15c the sign-off clocks check
       passes at SS, TT and FF: registers at ports within 28.2 ps of the mean at SS (run
       so15d), and on the top's database, run top_route_16b, within 27.9, 28.8 and
       38.2 ps at SS, TT and FF (run so16b). Closed.
   * - IM-9
     - One read index register selects all 512 bits of the FIFO's head, so its nets span
       the north band and the row registers' setup misses by 28.6 ps at SS (run
       top_route_7).
     - minor
     - The FIFO keeps one copy of the read index for every 64 bits of the head, each
       placed by its own part of the read multiplexer (a change after the RTL freeze, for
       this reason).
     - The top's bench, mutants and coverage on the changed RTL (they pass), and its
       sign-off slack check on run top_route_9c, where no FIFO read path misses (the one
       setup miss left is a payload path, IM-10).
   * - IM-10
     - Repair puts a repeater on a wire's Steiner tree, which over a partition has no
       row, and the legalizer carries it to the nearest band: a BUFx2 so carried drove
       200 um across S3 at 860 ps of slew, one of 119 slew misses (run top_route_7).
       Moved to its driver as a BUFx16f, such a buffer still left 74 misses up to 1,220 ps
       and a setup miss of 102.7 ps (run top_route_9c), because the global router had put
       those nets 180 to 220 um on M2 and M3: in the channels, and in the 1 um strip along
       each slice's side that its abstract leaves unobstructed.
     - serious, closed
     - Long nets near the slew or setup limit get a BUFx6f every 60 um along the leg of an
       L that lies on rows (``band_repeaters``); every global route assigns layers by
       resistance; the ECO's global route closes M2, M3 and M5 in the channels and the
       strips, so that the crossings go to M7. In run top_route_9d the setup miss is gone
       (+25.2 ps at SS) and 7 slew misses remain, up to 440 ps: pass-through crossings of
       S1 on M7, where no row lies under the path. On the specification's area 13
       remain, up to 600.5 ps (run top_route_13b, sign-off so13b). A repeater at the
       corner of the L whose first leg runs along the driver's band
       (``crossing_site``) left 1 pin at 336.6 ps (run top_route_15); chosen at a lower
       bar of 160 ps, such repeaters bunched the pass-through's second-stage crossings
       over S1, which ran on M2 in the bands, and 16 pins read up to 521 ps (run
       top_route_15b); run top_route_15c ends with 14 pins up to
       428.3 ps (runs so15c and so15d): their M7 columns are full at S1's north edge, and
       the worst ran to a free column and back on M6 to M2. Moved to M7 columns with room
       they run straight, and 2 pins are left at 326.1 and 322.2 ps (run top_route_16);
       with double spacing on M6 and M7 for those crossings, none (run top_route_16b, run
       record *Top level: the assertions' arming, and the crossings moved to free M7
       columns*). Closed: sign-off's electrical check passes on run top_route_16b (run
       so16b).
     - The top's sign-off electrical and slack checks on run top_route_9d (slack passes,
       electrical open), and the ECO stage's checks per round (run record *Top level:
       repeaters at band sites and the layers of long nets*).
   * - IM-11
     - The die area of at most 83,500 um2 taken from the south band alone (17.28 um in
       place of 25.92 um) leaves the coded strip no rows above it, and the first global
       route overflows 24,845 times against 17,428, with -136 ps of hold at the coded
       registers (run top_route_8).
     - serious
     - Closed by run top_route_13b (sign-off so13b: die area 83,443.3 um2, routing, DRC,
       LVS and slack pass). The earlier top (run top_route_9d) kept the die at
       86,250.1 um2. The flow now takes the area from three places at once: the south
       band to 23.76 um, the channels to 8.32 um and the east column to 23.9 um (357.696
       x 233.280 um, 83,443.3 um2, 1.533:1). That outline routes with overflow like the
       old one, but 176 router violations stayed at the coded strip's west end, where the
       strip's feeding logic and hold buffers gathered (run top_route_11); with the strip
       started 4 um further east the crowding moved with it (957 violations after the
       detailed route, run top_route_12). The cells that gathered there were largely each
       coded register's own QN inverter, D buffer and multiplexer gate, which the strip
       kept out. With those 1,543 cells in the strip and the strip 12.96 um deep (band
       above it 10.8 um), run top_route_13 routed the corner clean (9 violations after the
       detailed route, none there; 0 after each ECO round), but its shortened ECO stage
       left setup, hold and slew misses. Its first ECO round taken through four more
       rounds at 4 ps (run top_route_13b) meets setup and hold at every corner.
     - Run top_route_8 and its congestion maps (run record *Top level: a south band of
       17.28 um*); run top_route_11 and its router reports (run record *Top level: the
       die at the specification's area*) and run top_route_12; runs top_route_13 and
       top_route_14 (run record *Top level: the coded strip with its own cells*); run
       top_route_13b and its sign-off so13b (run record *Top level: the ECO stage at 4 ps
       on the specification's area*).
