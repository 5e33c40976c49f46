Slice: routability against starting utilization
===============================================

These three runs took the slice from synthesis through global routing with the flow of
the working tree at commit 9ccabb2, changing only the starting utilization
(``LEVEL_UTILIZATION`` on make's command line). Each ran on 4 threads under
``build/lead/sliceNN``. They ask one question: is the slice's overflow set by the
width of its logic column, and so by the utilization target?

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Core (um)
     - Global route overflow
     - Setup after global route (ps)
     - Hold after global route (ps)
   * - slice_util40
     - 40%
     - 58.806 x 186.300
     - 0 (M3 at 58%, M5 at 40%)
     - -71.4
     - +9.7
   * - slice_util46
     - 46%
     - 56.916 x 180.360
     - 0 (M3 at 63%, M5 at 54%)
     - -27.5
     - +9.6
   * - slice_util52
     - 52%
     - 55.404 x 175.500
     - not converged: stopped in its second round of extra iterations after 10 minutes
     -
     -

::

    slice_util46:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              127991         47009           36.73%             0 /  0 /  0
    M3              221565        139209           62.83%             0 /  0 /  0
    M4              163360         25828           15.81%             0 /  0 /  0
    M5              157376         84318           53.58%             0 /  0 /  0
    Total           670292        296364           44.21%             0 /  0 /  0

    slice_util52:
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

Diagnosis
---------

The slice's routing demand is set by its four SRAMs (1,070 signal pins, all on the
column side of the macros on M4) and by the 128-bit buses that run the length of the
column, not by its cell area. Above the SRAMs only M5 is free, and it runs vertically,
so all horizontal routing of the slice lies in the column between the two stacks. Going
from 46% to 52% takes 1.5 um off a column of about 20 um, and the global router no
longer converges.

The specification's 52% came from a planned slice of 23,000 cells in about 60 x 190 um.
The slice synthesized to 12,470 cells, so at 52% the core shrinks to 55 x 176 um, while
the SRAM pins and the bus widths stay as planned. The plan's own outline, 60 x 190 um,
is the 40% run.

The setup misses in both routed runs are the input-port paths described in
*Slice: clock tree and routing* (hold buffers on the inputs), not register-to-register
paths.

Outcome
-------

The starting-utilization target of 52% is not met by the slice: 46% is the highest of
these runs that routes. The miss stands in ``signoff/pending`` with this figure until
three well-founded attempts at 52% have been made or the target is changed.
