Sequencer: clock tree, routing and abstract
===========================================

Run seq_route took the placed sequencer of run seq_place through the clock tree,
routing, the final database and its abstract, with the flow settings of the slice's
clock tree runs (run record *Slice: clock tree and routing*). The sequencer has no
macro, so only the port registers' leaves are fed one buffer higher (56 of 91 leaves).
Nothing needed fixing.

The flow's own lines::

    [INFO FLW-0914] 1093 port registers, 56 of their leaves clocked 1 buffers early
    [INFO RSZ-0046] Found 1021 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1742 hold buffers.
    worst slack max 21.03
    worst slack min 9.63
    Total           567814        160297           28.23%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 99 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

The global route has no overflow and takes 2 s. Detailed routing converged in six
iterations (4,845, 317, 187, 14, 3 and 0 violations) in 9 minutes on 8 threads.

Sign-off of the final database (groups timing, layout and routing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +18.9 ps
   * - Hold slack, func, FF
     - +2.9 ps
   * - Clock skew / port skew
     - 52.6 ps / 24.3 ps
   * - Clock slew
     - 26.4 ps
   * - Mean clock arrival SS / TT / FF
     - 201.1 / 147.8 / 117.2 ps
   * - Cells / cell area / utilization
     - 18,574 / 2,367.9 um2 / 56.2%
   * - SLVT
     - 4 of 18,566 cells (0.0%)
   * - Router violations
     - 0
   * - Power / IR drop
     - 12.65 mW / 0.42%

The one failure is the sdc check in the shift mode::

    fail input_delay/shift: cfg_frame[0], cfg_frame[10], cfg_frame[11] and 538 more: no [[timing.port]] gives input_ns

The sign-off configuration gives port budgets for the func mode only, while the shift
SDC sets the same 700 ps delays, drivers and loads on scan_clk. Either the configuration
gets an entry for the shift mode or the shift SDC drops the port delays. Both belong to
the sign-off configuration's owner.

The flow's hold margin of 10 ps left 2.9 ps at sign-off, so the flow's estimate was
about 7 ps optimistic.

The abstract has one LEF and a Liberty view for each of SS, TT and FF, each written in a
session of its own from the SDC without its port drivers. The clock to ``slot_valid`` at
the smallest load is 324, 233 and 182 ps.

Not checked: drc and lvs (not run), the scan shift by simulation.

Hold contract
-------------

Run seq_contract timed the routed sequencer of seq_route again, with the SDCs that carry
the interface's hold contract (inputs ``-min 20``, outputs ``-min -20``), through
``signoff run signoff/fec_seq.toml --only timing``::

    PASS  slack        30 of 30 items passed
    figures: period_ns=0.941 setup_slack_ns=0.018912 hold_slack_ns=0.003633

Every output already holds 20 ps after the mean arrival, so the database and the abstract
were not rebuilt. Hold slack rose from +2.9 to +3.6 ps, as the inputs now count on 20 ps.
