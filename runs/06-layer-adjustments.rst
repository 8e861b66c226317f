Run 06: global-route capacity on the low layers
===============================================

Made on the clock-tree database of run 05, to move wires off M2 before the next
detailed route. Run 05's first detailed-route pass left 58,842 markers, most of
them on M2, where global routing had used 62% of the tracks while M5 carried 18%
and M7 2%. The stock flow reduces every layer's capacity by 25% for the global
router. Two sets of reductions were tried, each from the same database, and
judged by the overflow that the global router reports while it iterates.

A first attempt set the reductions in ``FASTROUTE_TCL``. The flow reads that
file at floorplan and keeps the setting in the database, so the global route
from the clock-tree database still showed 25% on every layer, and it was
stopped. The reductions now go in ``PRE_GLOBAL_ROUTE_TCL``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Reduction on M2 / M3 / M4 / M5 / M6 / M7
     - Overflowed gcells after 5 / 10 / 15 extra iterations
     - Outcome
   * - 0.25 on every layer (run 05)
     - 7 / 2 / 0
     - No overflow, 58,842 detailed-route markers after the first pass
   * - 0.50 / 0.35 / 0.35 / 0.10 / 0.15 / 0.10
     - 1,239 / 659 / 585
     - Stopped at extra iteration 16 of 30, not converging
   * - 0.40 / 0.30 / 0.30 / 0.10 / 0.15 / 0.10
     - 136 / 55 / 4
     - No overflow after 17 extra iterations (global route alone, 6 threads)

The first set leaves M2 with 450,000 tracks for a demand of about 420,000 in
run 05, which is too little once the pins' own stubs are counted, and the
router could not clear the overflow. The second set converged, and moved about
a fifth of the M2 demand up:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, run 05 (tracks)
     - Demand, second set (tracks)
     - Usage of the reduced capacity, second set
   * - M2
     - 422,556
     - 346,240
     - 65.7%
   * - M3
     - 394,358
     - 386,764
     - 48.2%
   * - M4
     - 368,700
     - 381,266
     - 63.4%
   * - M5
     - 117,241
     - 197,653
     - 27.0%
   * - M6
     - 191,661
     - 250,108
     - 51.4%
   * - M7
     - 8,048
     - 36,202
     - 6.1%

Total wire length grew from 1,071,277 um to 1,140,233 um. ``flow/grt_pre.tcl``
now holds the second set.

Not checked
-----------

Timing repair after global routing and detailed routing were not run with
either set, so the effect on the detailed-route markers is not known yet.
