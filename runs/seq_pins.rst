Sequencer: crossbar pins over the whole edges
=============================================

The sequencer's ``mem_word`` and ``cross_chunk`` pins were moved from the top half of its
west and east edges to the whole edges, 1.0 um from each end, in the same order and on
M4, so that the top's 512 crossbar nets on each side have twice the M6 tracks to reach
them (run record *Top level: crossbar routing*). The outline stays 58.698 x 77.490 um. The
sequencer was rebuilt from its floorplan on the synthesis netlist of run seq_signoff
(``make abstract-fec_seq``, 4 threads, about 23 minutes a run) and signed off in full
(``signoff run signoff/fec_seq.toml -j 4 --record``, about 12 minutes).

Cause
-----

Run seq_pins, with the shared hold margin of 10 ps, passed every check but kept only
+3.9 ps of hold at the fast corner, on the ``mem_word`` inputs, against the 4 ps that a
block keeps for flat timing at the top::

    Startpoint: mem_word[192] (input port clocked by core_clk)
    Endpoint: u_crossbar.word[192]$_DFF_P_
                                            0.0039   slack (MET)

The flow's repair had aimed at 10 ps (+9.99 ps after the tree), so it read hold about
6 ps better than sign-off. Run seq_pins_hold15 repaired hold to 15 ps from the same placement. Hold rose
to +7.9 ps, but two select nets of 90 and 95 sinks (``net1706`` and ``net1815``, each
driven by one BUFx10 of placement repair) then broke the slew limit at the fast corner::

    FAIL  electrical   11 of 13 items passed, 128 s
          fail slew/func/FF: 35 pins over; worst _23497_/A1 0.332 ns (at most 0.32), _23370_/A1 0.3319 ns (at most 0.32)

The same nets had reached 308 ps in run seq_pins. That sign-off run was stopped after
its timing, routing and logic checks, since the layout had to be rebuilt anyway.

Fix
---

Run seq_pins_slew10 keeps the 15 ps hold margin and adds a slew margin of 10% to
repair_design (``flow/fec_seq/config.mk``), rebuilt from placement. Global-route repair
then buffered one net, and the worst slew at the fast corner fell to 299 ps::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    SIGNOFF PASS fec_seq: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record

``record`` reads N/A because the run wrote ``runs/signoff.csv`` itself. The planted scan
fault was caught, and drc ran on 36 of the 48 windows with no marker outside the stock
rules.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - seq_signoff (top half)
     - seq_pins
     - seq_pins_hold15
     - seq_pins_slew10
   * - Hold margin, slew margin in the flow
     - 10 ps, none
     - 10 ps, none
     - 15 ps, none
     - 15 ps, 10%
   * - Global-route usage
     - 154,212 (27.2%)
     - 135,059 (23.8%)
     - 138,429 (24.4%)
     - 138,429 (24.4%)
   * - Hold buffers, tree and global route
     - 1,045 + 73
     - 1,020 + 140
     - 2,527 + 95
     - 2,527 + 95
   * - Detailed-route iterations to no violation
     - 4
     - 5
     - 5
     - 5
   * - Setup slack, SS (ps)
     - +25.6
     - +26.6
     - +30.3
     - +29.0
   * - Hold slack, FF (ps)
     - +4.7
     - +3.9
     - +7.9
     - +7.4
   * - Worst slew, FF (ps)
     -
     - 308
     - 332
     - 299
   * - Cell area (um2)
     - 2,314.7
     - 2,314.4
     - 2,421.0
     - 2,421.4
   * - Wire length (um)
     - 89,893
     - 78,982
     -
     - 80,809
   * - Power, workload (mW)
     - 12.28
     - 12.04
     -
     - 12.49
   * - Mean clock arrival SS / TT / FF (ps)
     - 200.9 / 147.8 / 117.4
     - 199.9 / 147.1 / 116.9
     -
     - 200.6 / 147.6 / 117.3
   * - Sign-off
     - PASS
     - PASS
     - electrical FAIL, stopped
     - PASS

Spread over the whole height, the crossbar registers need 12% less routing and wire
than in the top half (M5 wire fell from 7,384 to 2,349 um). The hold margin costs 1,462
more hold buffers and 107 um2 (4.6%), and 0.45 mW. The mean arrivals above are sign-off's,
with the SDC's BUFx4 on ``clk``. From the pin, as the abstract gives them beside its
views, they are 185.2, 137.7 and 110.6 ps.

Not checked
-----------

- A hold margin of 12 or 13 ps, which would likely keep 4 ps at sign-off with fewer
  buffers, was not tried.
- The top has not been routed on the new abstract, and flat timing of the sequencer in
  the top has not run.
- The IR drop was read with ideal supplies on the sequencer's own M6 pins (0.32%).
