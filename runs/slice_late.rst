Slice: late revision and its sign-off
=====================================

The late change leaves the slice as it is. Its late revision is the finished database of
run slice_rebuild, which ``make eco-late-fec_slice`` copies into the flow variant
``late``, reports, streams and characterizes again (flow and configuration files of
commit b125a71, two threads, in a build folder of its own given by ``BUILD_DIR``; the
base was read in place through ``LATE_BASE_DIR``). The revision was then run through
every check of ``signoff/fec_slice_late.toml``, with ``-j 2``.

Start of the frozen check
-------------------------

The first sign-off run failed its frozen check at once, and was stopped there::

    ERROR frozen       0 of 1 items passed, 5 s
            error run: frozen.start is the final layout itself

The revision's ``6_final.odb`` has the same bytes as the base's, because nothing in it
changes. The start is now the base's own final DEF (``6_final.def``), which the flow
writes from the same database, and the run was started again.

Result
------

The run ends::

    SIGNOFF FAIL fec_slice_late (not signed off): 30 passed; failed: record; not applicable:
    antenna, rebuilt, levels

The only failing item is the record::

    ERROR record       0 of 1 items passed, 0 s error run: runs/signoff.csv has no row for
    fec_slice_late: run once with --record, and commit it

The configuration is new, so ``runs/signoff.csv`` has no row for it yet. The run was
not repeated with ``--record``, and the revision is not signed off until it is.

Every other check passed, frozen included (19 items: ports, netlist, clock tree, logic,
placement, base layers, pins, pin order, outline and each of M1 to M5 and V0 to V4 with
no change), and the goal on the disturbed share: 0 cells added, resized or moved of
15,430 placed, against at most 1%. The base's figures below are its rows in
``runs/signoff.csv`` and its IR figure in the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_rebuild (base)
     - slice_late
   * - Setup slack at SS (ps)
     - +0.05
     - +0.05
   * - Hold slack at FF (ps)
     - +5.9
     - +5.9
   * - Cell area (um2)
     - 2,387.7
     - 2,387.7
   * - Power (mW, workload)
     - 40.46
     - 40.46
   * - Static IR drop
     - 0.76%
     - 0.76%

``make eco-late-report-fec_slice`` (``late_report.txt`` in the level's build folder)
finds no cell added, removed, resized or moved, and the same clock tree: 417 cells, 273
nets and 2,134 sinks, no clock net with other wires in the final DEF, and the same
arrivals at every sink at SS, TT and FF. The 2,130 registers see 296.2 to 356.1 ps at SS
(mean 324.8 ps), 219.1 to 265.0 ps at TT and 175.2 to 219.6 ps at FF. The four SRAMs,
which the tree clocks ahead of the registers, see 201.7 to 222.5 ps at SS. The late
revision's abstract LEF has the base's md5 sum.

Recorded sign-off
-----------------

Run slice_late_record built the revision in the project's own build folder with ``make
eco-late-fec_slice`` (commit 3760020, two threads) and ran every check of
``signoff/fec_slice_late.toml`` with ``--record`` and ``-j 3``. It ends::

    SIGNOFF PASS fec_slice_late: 30 passed; not applicable: antenna, rebuilt, levels, record

The record row is the one this run wrote into ``runs/signoff.csv``, so the revision is
signed off at its level.

Not done
--------

