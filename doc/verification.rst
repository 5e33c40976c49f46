Dunlin-FEC verification
=======================

The top-level testbench ``tb/dunlin_fec_tb.sv`` drives one ``dunlin_fec`` through its
ports and judges every output cycle against *Dunlin-FEC specification* and *Dunlin-FEC
interface*. It does not look inside the design. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``, and every error line gives the cycle, the frame and the expected and
actual values.

Running the bench
-----------------

The sign-off tool builds the bench with Verilator and runs it once for each run listed
in ``design.json``:

.. code-block:: sh

   signoff run signoff/dunlin_fec.toml --only bench

You can also build it yourself with ``verilator --binary --timing`` and start it from the
repository root with ``+test=NAME`` and ``+period_ns=0.941``. The backpressure run also
takes ``+seed=N``. The bench stops itself with an error if a run is still busy after
60,000 cycles, or 120,000 cycles in the packets run, which is the longest at about
57,000 cycles.

Checks in every run
-------------------

The bench drives random ``pass_in`` in every cycle and expects it on ``pass_out`` two
cycles later. It also drives random data, ``client_sof`` and ``client_cfg`` while
``client_valid`` is low, which the block must ignore.

``coded_valid`` must rise together with ``coded_sof`` and then stay high until the next
reset. While it is low, ``coded_data``, ``coded_sof`` and ``coded_mode`` must be zero.
The bench cuts the coded stream into frames at ``coded_sof`` and checks that each frame
has the length of its mode and one mode throughout.

The syndrome checker rebuilds the rows of each coded frame from the slot order and forms
every row codeword from the previous coded frame and the row itself. It divides the
codeword by g(x) with its own GF(2) arithmetic and expects a zero remainder and zero
fixed bits in the check chunk. The previous frame is taken as all zero for the first
frame after reset and for the first frame of a new mode. At start-up the bench also
checks that each g(x) in the specification is the product of its minimal polynomials.

The payload-order check keeps every client word that was accepted and matches the
payload slots of each coded frame against it. A coded frame either carries no client
frame, or it carries the next client frame from its first word on, in order. Zero fill
is accepted only where the specification allows it, and words are skipped only where
the specification discards them. Every client frame that was sent must be carried by
the end of the run. At each reset, every word accepted and not yet carried by a complete
coded frame is added to the words that reset discards, together with those accepted in
the first two cycles of reset, and none of them may appear afterwards.

The bench keeps its own copy of the packet outcome table and of the frame sequence. It
predicts which frames are closing frames and the mode of every frame, and it checks
``status_pending``, ``status_sync`` and ``status_frame`` in the middle of each frame.
``status_pending`` must fall within 24 cycles after the first frame in the new mode
begins, and not before it.

A packet is judged 12 cycles after it is accepted, once ``coded_data`` has shown every
take of payload slot 0 that could have reached the mode controller ahead of it. The
specification does not give the cycle in which a packet reaches the controller, so when
a take or the start of the new mode's first frame falls inside the windows below, the
bench allows both outcomes. It then waits 24 cycles and takes the one that
``status_pending``, ``status_cfg_error`` and ``status_cfg_overrun`` show, and the frame
sequence that follows must match it. If neither outcome shows, the run fails.

Timing rules and margins
~~~~~~~~~~~~~~~~~~~~~~~~

The bench checks the delays that the interface notes give for the status outputs and
the first frame after reset within these windows, not at their exact cycles:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Earliest cycle a word accepted in cycle a can be on ``coded_data``
     - a + 8, with a tolerance of 2 cycles
   * - Cycle in which a payload slot seen on ``coded_data`` in cycle x took the FIFO head
     - x - 6
   * - Word counted as present in the FIFO for a slot taking the head in cycle x
     - accepted in cycle x - 4 or earlier; accepted after x means absent
   * - Change of a sticky status bit, ``status_sync`` or ``status_frame`` after the
       FIFO take or packet that causes it
     - at most 24 cycles
   * - ``client_ready`` low after ``rst_n`` is first sampled low in cycle A, for a reset
       of L cycles
     - cycles A + 2 to A + L + 3
   * - ``coded_valid`` low during the same reset
     - cycles A + 4 to A + L + 3
   * - Status bits cleared
     - by cycle A + L + 4
   * - Take of payload slot 0 in cycle x counted for a packet accepted in cycle a
     - surely if x <= a - 2, never if x >= a + 4, either in between; never for a
       ``client_sof`` word behind the packet in the client stream
   * - Change pending for a packet accepted in cycle a, with the new mode's first frame
       beginning in cycle T (its slot 0 on ``coded_data`` in T + 7)
     - surely if T >= a + 6, no longer if T <= a - 2, either in between
   * - ``status_pending`` falls after the new mode's first frame begins in cycle T
     - in cycles T to T + 24
   * - Words accepted into an empty FIFO with ``client_valid`` held high while nothing is
       taken
     - exactly 7, in consecutive cycles

A zero payload word where the word arrived within the tolerance is accepted as an
underflow, but it is then not required to set ``status_underflow``.

Vectors
-------

The vector runs read ``tests/cases/NAME_stim.hex``, ``NAME_coded.hex`` and
``NAME_len.hex``, written by the reference model's case generator. The bench sends the
stimulus with ``client_valid`` high and compares every coded word from the coded frame
that carries client frame 0. A missing or short file fails the run.

Throughput figure
-----------------

The workload run prints ``FIGURE coded_bits_per_cycle``. It counts the coded bits of the
coded frames that carry client frames 1 onwards and divides them by the cycles from the
start of the frame that carries client frame 1 to the end of the last one. With frames
back to back the figure is 512.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - workload
     - 14 SC client frames with ``client_valid`` always high, compared word by word with
       the vectors; the throughput figure
   * - steady_ci
     - a change to CI before client frame 0, then steady CI traffic, against the vectors
   * - steady_of
     - the same for OF
   * - mode_pairs
     - the six ordered mode changes SC, CI, OF, SC, OF, CI, SC, each with its closing
       frame, against the vectors
   * - packets
     - the packet outcome table, each case after its own reset: a change followed by a
       second packet in the next cycle (overrun, first change kept); a packet equal to
       the current mode; a packet after the last word of client frame 1 naming frame 2
       (too near); mode 3 sent with ``client_sof``; a past frame number; four packets in
       a row in a run of payload slots (no zero payload word); five packets of mixed
       outcomes in a row (underflow in client frame 1, both packet flags, one change);
       a change to OF for client frame 2 sent at 12 offsets from 8 cycles before to 19
       cycles after the commit point of the frame that takes client frame 1 (accepted
       before that take, too near after it); a second change sent at 8 offsets from 20
       cycles before to 3 cycles after the start of the new mode's first frame (overrun
       before it, a new change after it)
   * - underflow
     - the client stops for 40 cycles inside client frame 1, then sends the rest of it;
       zero fill to the end of the coded frame, ``status_underflow``, hunting and the next
       client frame at the start of a coded frame; a client frame that arrives after
       payload slot 0; the client idle after the last word before an SC to CI and a CI to
       OF change, then the new mode's first client frame offered three cycles into the
       closing frame with ``client_valid`` held high (first word accepted at once, seven
       words in the closing frame, the frame taken at the new mode's first payload slot 0
       with no zero payload word and no underflow)
   * - sof_error
     - stray words before client frame 0; a client frame one word short and, after a
       reset, one word long; zero fill, ``status_sof_error`` and realignment
   * - reset_mid
     - a two-cycle reset in mid-traffic and one in a closing frame, with transfers
       offered in the first and last cycles of reset and the cycle after; before the
       second reset the FIFO is empty and five words are accepted in the cycles just
       before it, so that seven words are accepted and must be discarded; the
       ``client_ready`` and ``coded_valid`` windows, status cleared, the pending change
       dropped and clean traffic afterwards
   * - reset_idle
     - two-cycle resets with no traffic; no unknown output, zero coded frames in SC,
       ``coded_valid`` rising the same number of cycles after each reset
   * - backpressure
     - random one-cycle gaps in ``client_valid`` (3% to 8% from ``+seed``) and now and
       then a pause of 8 to 40 cycles, SC then OF, with no vectors

Coverage
--------

The sign-off tool measures line and branch coverage of the RTL over all runs together.
Both arms of each ``if`` and ``?:`` and every ``case`` item count as branches, and the
instances of a module count as one. Each level must reach 90% of its lines and of its
branches, and CI checks this at every level together with the bench and the mutants. To
measure one level, run:

.. code-block:: sh

   signoff run signoff/fec_slice.toml --only coverage --out build/cov/fec_slice

``coverage/uncovered.txt`` in the output folder lists every line and branch that no run
reached.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``fec_slice``
     - 111 of 112 (99.1%)
     - 30 of 31 (96.8%)
   * - ``fec_seq``
     - 182 of 182 (100%)
     - 43 of 43 (100%)
   * - ``dunlin_fec``
     - 471 of 471 (100%)
     - 119 of 119 (100%)

The figures come from the function sign-off run of each level
(``--only lock,design,bench,mutants,coverage``) at commit 0d49f16, with the ten runs
listed above.

The one point left open in the slice is the ``default`` arm of the data-term ``case`` in
``fec_subencoder``, which only mode code 3 selects. No input of the top reaches it,
because the sequencer rejects mode 3 in every packet and every register that carries the
mode from the sequencer to the slice resets to SC. The top level therefore excludes it in
``signoff/dunlin_fec.toml``, with that reason. The slice level still counts it, because
the slice's own ``row_mode`` port can carry any code.

Assertions in the RTL
---------------------

Three modules carry immediate assertions, which the bench runs count as failures and
synthesis drops (``chformal -remove`` in ``flow/common/synth.tcl``): the slice checks
its bank rules (no read and payload write on one bank in a cycle, a slot with t = 0 only
after a check or idle slot of its parity, no check word overwritten while pending), the
sub-encoder checks that the parities alternate, and the top's FIFO checks that a push
always finds room. Each arms only once reset has acted: ``reset_n`` low for two cycles
in a row, the minimum reset length of *Dunlin-FEC specification* (Reset). Until
commit 24a1157 one low cycle armed them, and in the gate-level run with the first of
sign-off's random power-up states on run top_route_15c (sign-off so15c) the top's reset
pipeline gave the slice one such cycle before the chip's reset arrived: the checks armed
and read the slice's two-cycle payload delay before any reset had flushed it. A probe
run with a print in a scratch copy of the slice found the cause; the assertion's
condition is unchanged. The change is outside synthesis, but it moves Yosys's internal
numbering, so a synthesis of the current RTL maps the slice to 12,408 cells and the top
to 23,112, where the databases of record, built before it, have 12,414 and 23,106; the
netlists are equivalent, and sign-off proves each database's netlist against the
current RTL (``rtl`` and ``equiv``).

Four-state reset check
----------------------

Verilator has two states, so the bench cannot show an unknown output. The script
``scripts/xcheck_reset.sh`` covers that (design review DR-5). Yosys reads the RTL and
flattens it to generic cells, and Icarus Verilog simulates it from an all-unknown start,
with ``rst_n`` low for the minimum two cycles and no traffic. Four cycles after the
release, every control output (``client_ready``, ``coded_valid``, ``coded_sof``,
``coded_mode`` and every ``status_*`` bit) and ``coded_data`` must be known in each of
the next 1,200 cycles, and ``coded_valid`` must rise. The script prints ``XCHECK PASS`` or
``XCHECK FAIL``:

.. code-block:: sh

   scripts/xcheck_reset.sh

The clock gate cell is simulated by the model in ``tests/models``, which opens its latch
while the clock is low, as the cell does. The sign-off configuration plants the fault
``tests/faults/xcheck_lost_reset.patch``, which drops the reset of one sticky status
bit, and the check must then fail. It runs on the RTL only; the netlists are held to
random starts by the sign-off tool's gate-level runs, in two states.

Project checks of the netlists and layouts
------------------------------------------

These scripts cover what the sign-off tool does not check. Each prints a line for every
item it checked, exits non-zero on a miss or on anything that it cannot read or run, and
is seen to fail on a planted fault. The floorplan and placed checks read the flow's
databases. The SLVT, cell, IR drop and flat timing checks read each level's sign-off run
under ``build/signoff/LEVEL`` (``report.json``, ``layout/final.odb``, ``layout/final.v``
and ``parasitics/CORNER.spef``), and ``SIGNOFF_DIR`` points them to another folder.
``make signoff`` runs the scan shift on both revisions of every level and flat timing on
both revisions of the top, each on that revision's own netlists and sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Script
     - What it holds
     - Planted fault
   * - ``scripts/xcheck_reset.sh``
     - no control output unknown after the minimum reset (above)
     - ``tests/faults/xcheck_lost_reset.patch``
   * - ``scripts/scan_shift.sh [--revision late] LEVEL``
     - every chain traced from ``scan_in[c]`` to ``scan_out[c]``, every SE pin fed from
       ``scan_en`` through buffers only, the top's chains through the partitions in
       floorplan order, and a shift of an LFSR stream through all eight chains in Icarus
       (*tests/scan* user guide)
     - ``tests/scan/lost_scan_enable.patch``
   * - ``scripts/check_floorplan.tcl`` (``make check-floorplan-LEVEL``)
     - starting utilization within 1 point of 52% in the slice and the sequencer,
       macros inside the core and on a row, keep-outs, pin groups on their edges and
       layers, the sequencer's crossbar pins, every port on the die's edge, SRAM
       facing, the top's outline, partition order, mirroring and channels, routing and
       supply pin layers, SLVT share at placement, eight chains with every flop in
       exactly one, ``scan_en`` off the SI pins and on every clock gate
     - ``tests/signoff_faults/move_pin.tcl``: ``mem_word[0]`` of the sequencer moved to
       the north edge; ``widen_channel.tcl``: S3 moved 12 um east (21.4 um channel);
       ``stretch_die.tcl``: the top's die 30 um taller (1.41:1); a copy of
       ``signoff/pending`` that lists the sequencer's utilization, which passes
   * - ``scripts/check_placed.tcl``
     - every supply pin on a supply net of its kind, every macro fixed inside the die, on
       the grid and clear of the others
     - the slice's placed database from before the flow tied the supplies of the cells
       that placement adds (2,264 loose pins)
   * - ``scripts/check_slvt.tcl``
     - SLVT at most 25% of the standard cells of each level's layout
     - ``tests/signoff_faults/swap_slvt.tcl``: every third cell of the sequencer
       swapped to SLVT (33.3%)
   * - ``scripts/count_cells.tcl``
     - standard cells as placed over the hierarchy within 25% of the plan's 121,000
     - ``tests/signoff_faults/drop_cells.tcl``: three quarters of the slice's cells
       removed (73,804 cells, -39.0%)
   * - ``scripts/check_ir.py``
     - static IR drop of the worst partition plus the top's (from ``scripts/top_ir.tcl``)
       at most 3% on each rail
     - ``tests/signoff_faults/raise_drop.py``: the slice's VDD drop set to 2.6% in a
       copy of its report
   * - ``scripts/top_ir.tcl`` (``make ir-dunlin_fec``)
     - static IR drop of the routed top at most 1% on each rail, with each partition's
       power spread along its supply pins (below)
     - ``tests/signoff_faults/cut_straps.tcl``: the M6 straps and their vias removed
       over the slices' north half; ``drop_power.py``: the sequencer's ``power_mw``
       removed from a copy of its report
   * - ``scripts/flat_timing.py [--revision late]``
     - no negative setup or hold slack in the flat hierarchy at the slow and the fast
       corner in every mode, every driven net with its parasitics, and every level's
       sign-off run made from that revision's configuration
     - the sequencer's layout netlist with every LVT cell swapped to RVT (-208.9 ps of
       setup); the base's sign-off runs given as the late revision's

``tests/signoff_faults/run_faults.sh`` makes each of the eleven faults in that folder under
``build/signoff_faults``, from the placed sequencer and top and from the present sign-off
runs, and expects its check to fail with the line given there. It prints ``N faults seen
to fail, M not`` and fails if any check passes its fault or a fault cannot be made. Set
``TOP_PLACED_DIR`` to take the top's faults from another placed database, and
``FLAT_TOP`` to time the flat fault under a level other than the top, and ``TOP_FINAL_DIR``
to cut the straps of another routed top.

Floorplan rules
~~~~~~~~~~~~~~~

The starting utilization is the standard-cell area of the scan netlist over the core
area less the macros' area, read from the run's ``2_floorplan.odb``. The slice is sized
at 46%, and its miss is listed in ``signoff/pending`` under the key
``fec_slice-starting-utilization``. A miss listed there under the check's own key is
reported as ``OPEN`` and does not fail the check, while a listed item that passes fails
it, so that the row is removed once the slice meets 52%. Set ``PENDING_FILE`` to read
another list.

The sequencer's ``mem_word`` and ``cross_chunk`` pins are on M4 and cover its west edge
(slices 0 and 1) and its east edge (slices 2 and 3) from 1.0 um above the south end to
1.0 um below the north end. The end pins must lie within 0.5 um of those points, which
covers half a pin step and the snap to the track, and slice 0 (west) and slice 3 (east)
must be the northern group of their edge. The top's die must be 1.52 to 1.68 times as
wide as it is high, which puts the long sides north and south, and every channel between
two partitions must be at most 12 um wide.

Cells and IR drop
~~~~~~~~~~~~~~~~~

The cell count takes the CORE cells of each level's layout, so fill, taps and the
partitions themselves are left out, and adds four slices, the sequencer and the top's own
cells. The plan's 121,000 (23,000 a slice, 19,000 for the sequencer and 10,000 for the top)
was made before synthesis, and every region was sized from its own first synthesis
instead, so the count is held to the plan only within 25% either way. The script prints
each level's count beside its size as corrected from synthesis (slice 15,400, sequencer
19,300, top 39,100), the sum and the difference.

The IR drop check reads the worst static drop of each rail from the ``ir`` items of each
partition's ``report.json`` and the top's from the ``drop.json`` that ``make
ir-dunlin_fec`` writes (below). The sign-off tool holds a partition to 2% on its own.
This check adds the worse of the two partitions to the top, rail by rail, and holds the
sum to 3%. It fails if a level has no measured drop for a rail.

The sign-off tool's top figure ties each partition's supply pins to one node at their
mid-height, so the whole slice current runs through a short M5 stub and reads as about 4%.
``make ir-dunlin_fec`` measures the top's share instead with ``scripts/top_ir.tcl``, which
solves VDD and VSS on the routed top with the sign-off tool's layer resistances and
every M7 supply pin held at the rail, as a bump grid over every strap would. Each
partition draws its ``power_mw`` from its own ``report.json``, spread over 20 shadow
rows along its supply pins (a row ties a slice's M5 pins together every 9.1 um of its
height), and the top's cells draw the top's power less its partitions, shared out in
proportion to their OpenSTA power at TT. The script prints the worst partition row and
the worst top cell of each rail and ends with ``top IR: PASS`` or ``top IR: FAIL``; it
fails on more than ``IR_LIMIT_PCT`` (1%) and on a missing report, figure, SPEF or SDC.
Set ``IR_ODB``, ``IR_SPEF``, ``IR_SDC`` and ``IR_POWER`` (a folder of sign-off runs) to
check another database.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.py`` reads the top's ``[[macro]]`` and ``[[mode]]`` entries from
``signoff/dunlin_fec.toml``. It starts one ``sta`` session (``scripts/flat_timing.tcl``)
for each mode at the slow (SS) and the fast (FF) corner, which reads every level's
``layout/final.v``, links ``dunlin_fec``, and reads the top's SPEF and each block's SPEF
under every instance of the block (``read_spef -path``). The mode's SDC is read as
listed, with the tree built. Each session writes the worst setup and hold slack of every
region (each partition instance and the top's own logic) and the worst paths to
``build/flat/dunlin_fec``, and the script prints each region's slack beside its level's
own figure in ``report.json``:

.. code-block:: sh

   scripts/flat_timing.py
   scripts/flat_timing.py --top fec_seq --corners SS --modes func

With ``--revision late`` it reads ``signoff/dunlin_fec_late.toml`` and the runs
``build/signoff/LEVEL_late`` of every level, and writes to ``build/flat/dunlin_fec_late``.
The scan shift takes the same option and then simulates the late revision's final
netlists under ``build/scan/LEVEL_late``.

The run fails on negative slack, on a session that stops, on any driven net without
its full parasitics, and on a sign-off run whose configuration is not the revision's. A net that crosses into a partition is joined at the partition's
pin only if the top's SPEF reaches that pin, so a missing piece shows up only as a driver
without parasitics. Note that the port budgets then count from the mean clock arrival
at every register of the hierarchy, not at the top's own registers only. The SEQ
libraries are read from a copy under ``build/flat`` without the clock gate's condition on
ENA and SE, because OpenSTA passes no clock through a gate whose SE is held at 1 in the
shift mode.

Timed on its own, the sequencer's sign-off run gives the same figures as its report
(+25.6 ps setup and +6.7 ps hold at SS in func), and the slice's comes within 0.5 ps.

Full sign-off
~~~~~~~~~~~~~

``make signoff`` builds the slice and the sequencer to GDS with their abstracts, then the
top, through the stage targets (``make abstract-LEVEL`` and ``make final-LEVEL``). It
then runs ``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL`` in full for each
level, the partitions first, then the scan shift, floorplan and placed checks at every
level, the four-state reset check, the four layout checks above and the planted faults.
A build that fails skips its level's sign-off run and, for a partition, the top's build,
and each skipped step counts as failed. Every step's log is kept under
``build/signoff_all``, and the run ends with a table of the steps and the line
``SIGNOFF ALL: N passed, M open, K failed``. It exits non-zero if any step failed. A step
is open when the sign-off tool ends with ``SIGNOFF OPEN`` or the floorplan check
reports an open item.

The stage targets rerun only what changed, so on a clean checkout ``make signoff``
builds everything, which takes several hours. It uses ``NUM_CORES`` threads.

The SRAM model ``tb/fakeram_256x128.sv`` also fails any read of a word that was not
written since its last read, which ``tests/faults/sram_wrong_address.patch`` shows.

Not covered
-----------

``status_frame`` is not run through its wrap from 65,535 to 0, because that needs
65,536 client frames, about 2.6 million SC cycles, which does not fit the time budget of
the bench. The packet distance D is computed modulo 2^16 by the bench all the same.

Surviving mutants
-----------------

Six mutants survive the mutant check. Each sits in logic that repeats a zero or an
enable that another part of the design already provides, so no input sequence makes it
visible at the ports, and no test is added for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the ports cannot show it
   * - ``rtl/fec_top_row.sv:34``, ``u_row.row_valid[3]`` stuck at 1, and
       ``rtl/fec_top_row.sv:35``, ``u_sync.slot_valid`` stuck at 1 in the logic of
       ``u_row.row_valid``
     - ``row_valid`` is high in every cycle from the first slot after reset until the
       next reset, because frames run back to back. The mutants differ only in the up to
       18 idle cycles after reset, in which the slice absorbs idle slots with zero
       payload. These write zero to address 0 of pair 0 and to addresses 0 to 2 of
       pair 1, and the two idle slots with t = C - 1 load check words for address 3 of
       pair 1 and the ``check_chunk`` register. Frame 0 reads nothing and writes every
       word of pair 0, and frame 1, which is always an SC frame (normal or closing),
       writes every word of pair 1 before it is read. The first check slot of frame 0
       reloads ``check_chunk``, and its slots with t = 0 restart every codeword with the
       taps closed, so the state that the idle slots leave is never used. A reset in
       those cycles clears the waiting check words. Note that the sub-encoder's
       assertion that parities alternate fires on both mutants in an RTL run, but it is
       not part of the bench's verdict, and the netlist that the mutant check simulates
       has no assertions.
   * - ``rtl/fec_slice.sv:113``, ``!row_last_q`` stuck at 1 in the logic of
       ``payload_early_q``
     - The top already sends ``row_data`` as zero in every slot that takes no word,
       which includes every check slot, so the mask repeats a zero.
   * - ``rtl/fec_slice.sv:229``, ``row_last_q`` stuck at 0 in ``!row_last_q`` in the
       logic of ``payload_hit``
     - Check slots then also write their zero payload into bank e of their pair, at
       address mC + C - 1 in cycle T + 4. That is the address of the slot's own check
       word, which is written in T + 6 or later and so replaces the zero before any read.
       The extra write needs the bank in a cycle in which no check word is yet waiting
       for it, and it never meets a read, since R + d is odd.
   * - ``rtl/fec_subencoder.sv:118``, ``gen_lane[3].u_subencoder.valid_q`` stuck at 1
     - ``valid_q`` only enables the clock gate of the state file. It is low only in the
       idle cycles after reset, and every codeword restarts from the data term at t = 0,
       so state written in those cycles is never used.
   * - ``rtl/fec_seq_crossbar.sv:70``, ``!select_zero`` stuck at 1 in the logic of
       ``u_crossbar.cross_chunk``
     - A frame with an all-zero frame n - 1 presents no reads, and the slices mask idle
       banks to zero, so the tile loaded for such a frame is already zero. Before the
       first slot the tile holds stale data, but the slices take no slot then, so the
       cross chunks are not absorbed.
