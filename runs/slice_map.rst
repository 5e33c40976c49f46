Slice mapping: ABC script and Vt
================================

Three runs took the encoder slice (RTL of commit d46b0cb) from synthesis to detailed
placement with the same floorplan scripts, to choose how ABC maps the logic. All three
keep the empty adder map and ``-noabc``. The slack is the slow corner's, with ideal
clocks and placement parasitics. Hold is shown before the clock tree and its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - ABC script
     - Mapped Vt
     - Cells after synthesis
     - Scan cell area (um2)
     - WNS (ps)
     - Worst path between registers (ps)
     - SLVT after placement
   * - slice_map_area
     - area (``ABC_AREA = 1``)
     - LVT and SLVT
     - 16,418
     - 2,470.5
     - +29.7
     - +270
     - 20.7%
   * - slice_map_delay
     - delay
     - LVT and SLVT
     - 12,447
     - 2,137.4
     - +13.6
     - +284
     - 22.7%
   * - slice_map_lvt
     - delay
     - LVT
     - 12,470
     - 2,130.8
     - +24.7
     - +237
     - 0%

The worst path in every run is a port path, where the 700 ps budget leaves 213 ps.
In slice_map_lvt it runs from a cross chunk register to a scan output::

    Startpoint: cross_q[79]$_DFF_P_
    Endpoint: scan_out[4] (output port clocked by core_clk)
         7   14.5  188.0  131.1  131.1 ^ cross_q[79]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    5.3   40.4   56.7  187.8 ^ scan_out_4_buffer/Y (BUFx2_ASAP7_75t_L)
                                  24.7   slack (MET)

The parity loop keeps over 230 ps at the slow corner in all three runs::

    Startpoint: gen_lane[1].u_subencoder.state_older[4]$_DFF_P_
    Endpoint: check_chunk[39]$_DFF_P_
                                 237.0   slack (MET)

Diagnosis. The area script mapped the sub-encoders' XOR matrices into 30% more cells and
16% more area than the delay script, for no gain between registers. With both Vt
libraries open, ABC took SLVT for a fifth of the cells although no path needed them,
which leaves little room below the 25% limit once repair adds its own.

Fix. The flow maps with the delay script on LVT alone (``ABC_AREA = 0``,
``SYNTH_FIRST_VT = 1``), so that only repair takes SLVT, and only where a path needs it.
This is slice_map_lvt, the slice's current placement.

Not checked: synthesis without ``-noabc``, and the slack after the clock tree.
