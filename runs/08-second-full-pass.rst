Run 08: second pass through routing
===================================

Made with the RTL of commit 01e1a9a (recovery at slots without a destination,
flushes, and the AHB slave's exit from reset) and the flow of commit 5b206e1.
Against run 05 the flow adds the global-route reductions of run 06 and moves
each SRAM clock pin onto its own buffer after global routing. Placement density
stays at 0.62 (run 07).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS setup (ps)
     - TNS setup (ns)
     - WNS hold (ps)
     - Run time
   * - Synthesis
     - 108,714
     -
     -
     -
     - 9 min
   * - Detailed placement, ideal clocks
     - 111,375 with taps and macros
     - -39.6
     - -0.49
     - not timed
     - 33 min
   * - Clock tree and repair
     - 111,320
     - -1.5
     - -3.6
     - -62.8
     - 25 min
   * - Global routing and repair
     - 114,445
     - -67.7
     - -2.89
     - -37.1
     - 50 min
   * - SRAM clock buffers and hold pass
     - 114,966
     - see below
     - see below
     - see below
     - 9 min

Slack is from the flow's own reports at the slow corner for setup and at the
fast corner for hold, with placement or global-route parasitics. Global routing
ended with no overflow. Utilization was 51.3% after global routing.

The worst paths at global routing start at ports: ``rn_alloc_rec`` into the
share bits (``u_refcount.share_q``) and the map (``u_smap.map_q``), 67.7 ps
short::

    Startpoint: rn_alloc_rec[129] (input port clocked by core_clk)
    Endpoint: u_refcount.share_q[34]$_DFF_P_
     470.0  864.2 v input external delay
           1534.7   data arrival time
            -67.7   slack (VIOLATED)

SRAM clocks
-----------

On the clock-tree database the SRAM clocks arrived 38 to 59 ps after the flops'
mean at the slow corner (placement parasitics, ``scripts/measure_clocks.py``),
with the 5% allowance at 59 ps. Three ways of feeding each pin were measured on
that database:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin fed from
     - SRAM arrival, min / mean / max (ps)
     - Flops' mean (ps)
   * - Nearest leaf (run 05's way)
     - 406.2 / 419.2 / 440.1
     - 381.2
   * - Own BUFx12 on that leaf
     - 423.9 / 432.3 / 439.9
     - 381.0
   * - Own BUFx12 one level up
     - 395.6 / 415.2 / 423.3
     - 381.6
   * - Own BUFx12 two levels up (taken)
     - 386.1 / 395.0 / 401.5
     - 382.2

The step runs after global routing, in the hold pass (``flow/grt_hold.tcl``).

A fault in the hold pass
------------------------

The hold pass opens an incremental global route for the SRAM clock buffers
before it has estimated any parasitics. The estimate after that window timed
most nets without their wires. It read setup at +136.8 ps, where the stage had
ended at -67.7, and hold at -66.8 ps on 1,154 endpoints (SRAM write-data and
scan-in pins), which the pass then repaired. The pass ended with +13.3 ps setup
and +9.5 ps hold on that wrong estimate, with 512 cells added by the repair. A copy of the pass
that estimated first read -67.7 ps setup and -5.6 ps hold after the window.
Its hold repair then stopped with EST-0104 (inconsistent parasitics state), since
the buffers had been made with odb commands inside the window. The routed run
goes on from the first pass's database. The better home for the SRAM buffers is
the clock-tree hook, ahead of its repair, and that has not been tried.
