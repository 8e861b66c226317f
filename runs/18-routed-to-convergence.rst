Run 18: run 15's layout routed to the end and signed off
=========================================================

Run 15's global routes (variant ``r15c``: tag-band placement, balanced clock
tree, M4 and M6 reductions of 0.20 and 0.05, hold pass done) went to the
detailed router again with the committed settings, and the router ran until it
stopped by itself. The third pass left nearly as many markers as the second,
but the fourth, the first that routes again only around the markers, removed
95% of them, and the ninth left none:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time (8 threads)
   * - 1
     - 49,705
     - 43 min
   * - 2
     - 13,424
     - 60 min
   * - 3
     - 12,287
     - 56 min
   * - 4
     - 586
     - 33 min
   * - 5
     - 65
     - 6 min
   * - 6 to 8
     - 30, 19, 19
     - 16 min
   * - 9
     - 0
     - 15 min

The router took 3 h 50 min and peaked at 32.7 GB. Filler, the final report,
extraction and GDS then took 15 minutes. The earlier runs were stopped after
their second pass (runs 09, 12) or in their third (run 15), so this is the first
layout of the block that the router finished.

Timing got worse in detailed routing. The flow's final report, with its own
extraction, reads::

    worst slack max -91.72
    worst slack min 0.9
    tns max -20941.4

against -5.4 ps and -0.02 ns on the global routes of the same layout after its
hold pass. The worst path is the request check of the replay control into the
speculative map (``u_ctrl.request_group_q[0]`` to ``u_smap.map_q[23][6]``),
through the accept gate and the ``restart`` buffers, which drive 28 and 90
loads. On its last net the slew reaches 168 ps with 53 ps of wire delay. The
global-route estimate does not see this, so repair at that stage had nothing to
act on.

Sign-off
--------

``signoff run signoff/rru.toml -D variant=r15c -j 8 --record`` took 38
minutes::

    SIGNOFF FAIL rru (not signed off): 23 passed; failed: routing, drc, lvs,
    slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

Routing, DRC and LVS failed only on run 12's pending rows, under which nothing
fails any more: no router marker, no short or open, the deck clean on its 56
sampled windows, and no LVS short or open. Hold, clock slew and port skew pass
in both modes at every corner. What fails:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 12 (two router passes)
     - Run 18
   * - Router markers
     - 10,725
     - 0
   * - DRC rules failing
     - 11
     - 0
   * - LVS shorts
     - 561
     - 0
   * - Setup, func, SS
     - -71.4 ps, 825 endpoints
     - -91.7 ps, 909 endpoints, 21.54 ns in all
   * - Output setup, func, SS
     - met
     - -35.2 ps on 8 of 253 (``rn_lkp_share``)
   * - Hold, least
     - -12.8 ps
     - +5.9 ps
   * - Slew over 320 ps, SS
     - 465 pins, worst 393.4 ps
     - 330 pins, worst 460.2 ps
   * - Capacitance
     - met
     - 1 pin, 23.23 fF against 23.04 fF
   * - Clock skew at the flops, SS / FF
     - 57.3 / 39.9 ps
     - 74.9 / 47.1 ps
   * - IR drop, VDD / VSS
     - 2.31 / 2.66%
     - 2.31 / 2.65%
   * - Power on the workload, TT
     - 58.67 mW
     - 59.79 mW

The skew, utilization (47.88%) and cell mix come from ``make measure`` on this
database, and the scan flush (``tests/scan/run.sh``) passed on its netlist,
with seven chains of 581 to 583 flops and one of 90. ``signoff/pending`` now
holds this run's items. IR drop and power rest on the macro's typical-only view
and are estimates.

Timing ECO
----------

``make eco``'s steps were run on this database with sign-off's own extraction.
Repair read the same -91.72 ps, inserted 36 buffers on 53 nets for slew and
capacitance, repaired setup to -4.55 ps and hold to +10.04 ps, with 470 cells
new or resized. Its legalization then stopped::

    [WARNING DPL-0011] Padding check failed (4).
     u_refcount.share_q\[216\]$_DFF_P_
    [ERROR DPL-0033] detailed placement checks failed.

Repair had sized up eight of the fixed share registers, which stayed fixed while
their neighbours were locked, so the wider cells broke the padding. The ECO now
frees a fixed cell that repair resized for its legalization and fixes it again
after. With that, legalization passed and 1,135 nets went back to the router.
The router's first pass visits the whole die. After 10 minutes it stood at 30%
with 4,614 markers and 33.4 GB, and the ECO was stopped there to free memory.
Its routing, and a sign-off run of its result, were not finished.

The hand-off views were written from this database with ``make views-write
FLOW_VARIANT=r15c`` in 11 minutes: GDS, abstract LEF, Liberty at the slow and
fast corners (one session each), netlist, SPEF and an SDC for each mode. Read on
the final layout, the func constraints give -91.7 ps of setup and +5.9 ps of
hold, as sign-off does, and the shift constraints +9.3 ps of hold.

Not run: a rebuild of this layout by ``make signoff`` from a clean checkout.
