Sequencer: crossbar paths
=========================

This reading names the crossbar's worst paths in the routed sequencer of run seq_route
(``6_final.odb`` with its extracted ``6_final.spef``), read in OpenROAD with the LVT
slow-corner Liberty and the functional SDC. The clock is ideal here, so the figures
show the logic and wire depth of each stage, not the sign-off slack, which run
seq_route gives with the built tree (+18.9 ps, on port paths).

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst endpoint
     - Arrival (ps)
     - Slack (ps)
   * - Tile load with the CI rotation
     - ``u_crossbar.tile[36]``
     - 630.7
     - 253.0
   * - Column select into ``cross_chunk``
     - ``u_crossbar.cross_chunk[155]``
     - 450.1
     - 422.0

::

    u_crossbar.tile[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  883.77  630.74  253.02 (MET)
    u_crossbar.cross_chunk[155]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  872.12  450.11  422.01 (MET)

The column select is limited by the fanout of ``select_parity`` (512 loads through three
buffer levels, 276 ps before the last gate). The rotation stage is the deeper of the two
and keeps a quarter of the period. Neither needs an RTL change. The slice's parity loop
keeps over 230 ps (run slice_map_lvt).
