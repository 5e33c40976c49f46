Sequencer: late revision and its sign-off
=========================================

The late change leaves the sequencer as it is. Its late revision is the finished
database of run seq_pins_slew10, which ``make eco-late-fec_seq`` copies into the flow
variant ``late``, reports, streams and characterizes again (flow and configuration files
of commit b125a71, two threads, in a build folder of its own given by ``BUILD_DIR``; the
base was read in place through ``LATE_BASE_DIR``). The revision was then run through
every check of ``signoff/fec_seq_late.toml``, with ``-j 2``.

Start of the frozen check
-------------------------

The revision's ``6_final.odb`` has the same bytes as the base's, and sign-off refuses a
start that is the final layout itself (seen on the slice, run record *Slice: late
revision and its sign-off*). The start is the base's own final DEF (``6_final.def``),
which the flow writes from the same database. A first run of the frozen, placement and
goals checks alone ended ``SIGNOFF PARTIAL`` with all three passed.

Result
------

The run ends::

    SIGNOFF FAIL fec_seq_late (not signed off): 29 passed; failed: record; not applicable:
    macros, antenna, rebuilt, levels

The only failing item is the record::

    ERROR record       0 of 1 items passed, 0 s error run: runs/signoff.csv has no row for
    fec_seq_late: run once with --record, and commit it

The configuration is new, so ``runs/signoff.csv`` has no row for it yet. The run was
not repeated with ``--record``, and the revision is not signed off until it is.

Every other check passed, frozen included (21 items: ports, netlist, clock tree, logic,
placement, base layers, pins, pin order, outline and each of M1 to M6 and V0 to V5 with
no change), the goal on the disturbed share (0 cells added, resized or moved of 19,321
placed, against at most 1%), and the planted scan fault, which the scan shift check
caught on the revision's own netlist. The base's figures below are its rows in
``runs/signoff.csv`` and its IR figure in the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - seq_pins_slew10 (base)
     - seq_late
   * - Setup slack at SS (ps)
     - +29.0
     - +29.0
   * - Hold slack at FF (ps)
     - +7.4
     - +7.4
   * - Cell area (um2)
     - 2,421.4
     - 2,421.4
   * - Power (mW, workload)
     - 12.49
     - 12.49
   * - Static IR drop
     - 0.32%
     - 0.32%

``make eco-late-report-fec_seq`` (``late_report.txt`` in the level's build folder) finds
no cell added, removed, resized or moved, and the same clock tree: 229 cells (34 of them
the tree builder's load cells with open outputs), 195 nets and 2,877 sinks, no clock net
with other wires in the final DEF, and the same arrivals at every sink at SS, TT and FF.
At SS the sinks see 192.2 to 244.2 ps (mean 215.4 ps), at TT 140.0 to 179.6 ps and at FF
110.4 to 142.4 ps. The late revision's abstract LEF has the base's md5 sum.

Recorded sign-off
-----------------

Run seq_late_record built the revision in the project's own build folder with ``make
eco-late-fec_seq`` (commit 3760020, two threads) and ran every check of
``signoff/fec_seq_late.toml`` with ``--record`` and ``-j 3``. It ends::

    SIGNOFF PASS fec_seq_late: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

The record row is the one this run wrote into ``runs/signoff.csv``, so the revision is
signed off at its level.

Not done
--------

