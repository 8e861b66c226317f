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
and +9.5 ps hold on that wrong estimate, with 512 cells added by the repair. A
copy of the pass that estimated first read -67.7 ps setup and -5.6 ps hold after
the window. Its hold repair then stopped with EST-0104 (inconsistent parasitics
state), since the buffers had been made with odb commands inside the window.
Detailed routing started from the database of the faulty pass. The better home for the SRAM buffers is
the clock-tree hook, ahead of its repair, and that has not been tried.

Checks on the global-route database
-----------------------------------

The sign-off command's logic and placement checks were run on the database
after the hold pass, through a configuration that points at it and names no
GDS (``--only equiv,rtl,gatesim,structure,crossings,placement,macros``). No net
carried a port's name, so none was renamed. All seven checks passed::

    PASS  placement    4 of 4 items passed, 53 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  crossings    10 of 10 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  macros       7 of 7 items passed, 286 s
    PASS  gatesim      22 of 22 items passed, 542 s
    PASS  rtl          6 of 6 items passed, 1069 s

The scan flush (``tests/scan/run.sh --odb``) shifted a pattern through all eight
chains of the same database in 193 s, with no mismatch and no unknown bit.
The chains hold 575 to 577 flops on ``core_clk`` and 90 on ``fabric_clk``.

Clock trees
-----------

Measured on the database after the hold pass with placement parasitics
(``scripts/measure_clocks.py``, rising arrival at the clock pins, derates off):

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``core_clk``, 4,030 flops
     - 357.0 / 382.2 / 420.8 (skew 63.7)
     - 222.9 / 244.2 / 279.6 (skew 56.7)
   * - ``core_clk``, 9 SRAMs
     - 386.1 / 395.0 / 401.5
     - 253.9 / 262.3 / 268.4
   * - ``core_clk``, 20 clock gates
     - 207.2 / 268.4 / 300.4
     - 138.9 / 175.9 / 193.7
   * - ``fabric_clk``, 90 flops
     - 157.0 / 173.6 / 179.4 (skew 22.4)
     - 91.8 / 100.8 / 104.4 (skew 12.6)

The cells are 99.9% LVT by area (the 23 clock gates are RVT, and no cell is SLVT),
and cells, taps and macros fill 51.45% of the core (``scripts/measure_cells.py``).

Detailed routing
----------------

The first pass took 48 minutes at 8 threads (29.9 GB peak). It left 41,918
markers, against 58,842 in run 05, and M2 still holds most of them:

.. list-table::
   :header-rows: 1

   * - Marker
     - M1
     - M2
     - M3
     - M4
     - M5 to M7
     - Vias
   * - End-of-line keep-out
     - 0
     - 14,433
     - 1,628
     - 1,821
     - 155
     - 0
   * - Recheck
     - 11
     - 4,754
     - 3,367
     - 1,285
     - 522
     - 0
   * - Short
     - 0
     - 3,062
     - 608
     - 928
     - 410
     - 162
   * - End of line
     - 0
     - 2,700
     - 493
     - 359
     - 36
     - 0
   * - Metal spacing
     - 556
     - 974
     - 2,104
     - 736
     - 107
     - 0
   * - Cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 706

One corner-spacing marker on M4 makes up the total. The wire came to 848,827 um, with 164,458 um on M2 and 6,636 um on M7, and
1,367,901 vias. The second pass took 50 minutes (31.9 GB peak) and left 8,906
markers: 2,979 end-of-line keep-outs on M2, 1,254 metal spacings on M3, 921
end-of-line keep-outs on M4 and 423 metal spacings on M1 are the largest groups.
The third pass took 40 minutes and left 7,874, so the router is no longer
clearing markers quickly. The run was stopped in the fourth pass, so this run has
no routed database, no extraction and no full sign-off run.

Routed to the end of the second pass
------------------------------------

After run 09's flow changes, run 08's global-route database was routed again
with ``DETAILED_ROUTE_END_ITERATION=1`` on make's command line, so that the
router stops after its second pass. That repeated the first two passes exactly
(41,918 and 8,906 markers), in 2 h 16 min at 8 threads (33.4 GB peak). Filler,
the final report (27 min), the GDS and both timing views followed, from the
flow of commit 013fad5 with the final-report hook of run 09 added.

With the extracted parasitics read for each corner (``make timing-place`` with
``TIMING_DB``, ``TIMING_SDC`` and ``TIMING_SPEF``), setup at SS is -106.0 ps
with 991 failing ``core_clk`` endpoints and -29.87 ns TNS; hold at FF is
-11.1 ps. With ``scan_en`` and ``test_mode`` at 0 it is -100.4 ps on 853
endpoints. Global routing had estimated -67.7 ps. Nearly all of the worst
paths start at ports:

.. list-table::
   :header-rows: 1

   * - Start unit to end unit (functional mode)
     - Worst (ps)
     - Endpoints
   * - ports to ``u_refcount``
     - -100.4
     - 251
   * - ports to ``u_smap``
     - -95.2
     - 341
   * - ``u_ctrl`` to ``u_smap``
     - -44.2
     - 22
   * - ``u_ctrl`` to ``u_ctrl``
     - -42.9
     - 118
   * - ``u_refcount`` to ``u_refcount``
     - -33.1
     - 91

The worst path, ``rn_alloc_rec[35]`` to ``u_refcount.share_q[241]``, passes
three hold buffers that were added after the clock tree (about 65 ps), before
the port's own buffer. The database has 2,036 cells named ``hold*`` after the
tree and 3,498 after the hold pass, and its capture flop is clocked 34 ps before the launch reference, the
flops' mean arrival::

     1    0.5    8.8   22.8  851.9 v hold24955/Y (BUFx2_ASAP7_75t_L)
     1    0.5    8.7   20.8  872.8 v hold24784/Y (BUFx2_ASAP7_75t_L)
     1    0.7    9.2   21.1  893.9 v hold24956/Y (BUFx2_ASAP7_75t_L)
                      357.6  357.6   clock network delay (propagated)
                      323.3 1499.3   clock network delay (propagated)
                            -100.4   slack (VIOLATED)

A full ``signoff run`` on this layout (``-D variant=p08``) was started beside
run 09's detailed routing and stopped after 14 minutes, when memory ran out
for both. By then lock, design, structure, placement, grid and equiv had
passed, and size was open as listed.

Next
----

M2's end-of-line keep-out is a pin-access problem between abutting cells. It
is not a shortage of tracks, since global routing had no overflow. Lowering
the density spread the cells but broke timing (run 07). The next step to try
is padding of one site on each side of every cell in global and detailed
placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``, both 0 so far), which leaves room
between neighbours' pins, judged at the first detailed-route pass. The SRAM
clock buffers should move into the clock-tree hook ahead of its repair, so the
hold pass times real wires again.
