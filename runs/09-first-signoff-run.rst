Run 09: padding, SRAM clock buffers in the tree's hook, first full sign-off run
==============================================================================

Made with the RTL of commit 01e1a9a and the flow of commit a7ed56b, from run
08's global placement (the global placer's settings did not change). Against
run 08 the flow:

- pads every cell by one site on each side in legalization
  (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), for M2 pin access;
- makes the SRAM clock buffers in the clock tree's hook, ahead of its repair,
  and no longer in the hold pass after global routing, which now estimates from
  the global routes before it repairs.

Detailed routing was stopped after its second pass by
``DETAILED_ROUTE_END_ITERATION=1`` on make's command line, so that the
layout could be finished and signed off however many markers were left. The
router ran at 12 threads, the other stages at 8 (4 for the finishing steps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS setup (ps)
     - TNS setup (ns)
     - WNS hold (ps)
     - Utilization
     - Run time
   * - Resizing and detailed placement, ideal clocks
     - -40.9
     - -0.55
     - not timed
     - 50%
     - 16 min
   * - Clock tree and repair
     - -6.2
     - -0.04
     - -14.5
     - 50%
     - 40 min
   * - Global routing and repair
     - -67.5
     - -10.66
     - +3.8
     - 51%
     - 84 min
   * - Hold pass
     - -67.5
     - -10.66
     - +10.0
     - 51%
     - 4 min

Slack is from the flow's own reports at the slow corner for setup and at the
fast corner for hold, with placement or global-route parasitics. Setup after
detailed placement is from ``make timing-place`` (48 failing endpoints; run 08
had -39.6 ps and 49). The padding moved cells 0.3 um on average (run 08: 0.2 um)
and raised the legalized wire length by 1.5%.

Against run 08, the hold picture after the tree is much better (-14.5 ps
against -62.8 ps), since repair now sees the SRAM clock buffers. The hold pass
after global routing found 14 endpoints below its 10 ps margin, the worst at
+3.8 ps, and added 14 buffers; run 08's faulty pass had timed most nets without
wires and added 512 cells. Global routing's repair reached -33.9 ps, and the
estimate after its last incremental route read -67.5 ps on 2,062 endpoints.

Detailed routing
----------------

The padding did not pay. The first pass left 41,092 markers, 2% fewer than run
08's 41,918, with 13,311 M2 end-of-line keep-outs (run 08: 14,433). It took 37
minutes at 12 threads (30.5 GB peak).
The second pass took 39 minutes and left 8,385 markers (run 08: 8,906), which
is where the router stopped:

.. list-table::
   :header-rows: 1

   * - Marker
     - M1
     - M2
     - M3
     - M4
     - M5 and M6
     - Vias
   * - End-of-line keep-out
     - 0
     - 2,937
     - 396
     - 725
     - 42
     - 0
   * - Metal spacing
     - 405
     - 154
     - 1,128
     - 194
     - 11
     - 0
   * - End of line
     - 0
     - 663
     - 112
     - 168
     - 10
     - 0
   * - Short
     - 0
     - 373
     - 215
     - 214
     - 8
     - 8
   * - Recheck
     - 2
     - 176
     - 147
     - 19
     - 0
     - 0
   * - Cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 277

One corner-spacing marker on M2 makes up the total. The routing step took
1 h 20 min at 12 threads with a 34.2 GB peak, and left 860,172 um of wire and
1,365,525 vias. In run 08's second-pass report the markers lie all over the
core, counted in 20 um squares: from 0 to 20 at the edges to 451 in the
middle, with no square that stands out. They come from the density of small
cells with M1 pins, not from one crowded spot.

Finish and views
----------------

Filler, the final report (with the extracted parasitics read for each corner),
the GDS, and the timing views of ``flow/views.tcl`` at SS and FF each in a
session of its own, followed. The flow's final report reads setup -81.5 ps
(TNS -12.53 ns) at SS and hold +4.7 ps at FF.

Measured on the routed database with the extracted parasitics
(``scripts/measure_clocks.py``, rising arrival at the clock pins, derates off)
and ``scripts/measure_cells.py``:

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``core_clk``, 4,030 flops
     - 324.6 / 347.8 / 407.8 (skew 83.2)
     - 185.9 / 204.4 / 252.1 (skew 66.2)
   * - ``core_clk``, 9 SRAMs
     - 341.4 / 348.7 / 357.7
     - 204.3 / 211.5 / 220.3
   * - ``core_clk``, 20 clock gates
     - 168.1 / 233.8 / 267.9
     - 99.7 / 139.1 / 159.4
   * - ``fabric_clk``, 90 flops
     - 146.9 / 161.7 / 167.3 (skew 20.4)
     - 85.2 / 91.8 / 95.1 (skew 9.9)

The ``core_clk`` tree has 449 buffers, 6 to 9 levels to the flops. The SRAMs
now arrive within 10 ps of the flops' mean. Standard cells take 11,834 um2
(110,973 cells, none SLVT, 23 RVT), and cells, taps and macros fill 51.25% of
the core. The scan flush (``tests/scan/run.sh --odb``) passed through all eight
chains of the final netlist in 338 s.

Sign-off run
------------

``signoff run signoff/rru.toml -D variant=r09 -j 8 --record``, both modes, all
checks. The tool's lines for the checks that did not pass::

    OPEN  size         1 of 2 items passed, 85 s
            fail cells: 98801 cells (at most 75000), buffers and ties aside; 100000 planned
    FAIL  lvs          6 of 7 items passed, 1086 s
            fail shorts: 390 shorts: VDD to VSS to _000446_ to _001247_, ... and 385 more
    FAIL  electrical   7 of 13 items passed, 1117 s
            fail slew/func/SS: 287 pins over; worst _153134_/B 0.4497 ns (at most 0.32), ...
            fail slew/func/TT: 153 pins over; worst _157829_/A1 0.3909 ns (at most 0.32), ...
            fail slew/func/FF: 180 pins over; worst _122444_/A2 0.409 ns (at most 0.32), ...
            (the same three in shift)
    FAIL  slack        34 of 36 items passed, 1124 s
            fail setup/func/SS: -0.081545 ns (at least 0), rn_alloc_rec[22] to u_refcount.share_q[57]$_DFF_P_/D; 646 of 8740 endpoints miss, by 12.46 ns in all
            fail output_setup/func/SS: -0.019869 ns (at least 0), u_refcount.share_q[248]$_DFF_P_/QN to rn_lkp_share[9]; 5 of 253 endpoints miss, by 0.05875 ns in all
    FAIL  clocks       13 of 16 items passed, 2218 s
            fail port_skew/func/SS/core_clk: 0.059728 ns (at most 0.0588), u_rmap.dst_q[13]$_DFF_P_/CLK at 0.4009, mean 0.3412; 12 of 1776 port registers over
            fail slew/func/TT: 69.687 ps (at most 60), u_refcount.pending_q[136]$_SDFF_PN1_/CLK; 2 of 4120 pins over
            fail slew/shift/TT: 69.687 ps (at most 60), u_refcount.pending_q[136]$_SDFF_PN1_/CLK; 2 of 4120 pins over
    FAIL  routing      4 of 34 items passed, 2883 s
            fail rules/Lef58EolKeepOut/M2: 2937 in .../routing/violations.txt: ...
            (28 more rule items, the router's 8,006 markers in all, and shorts: 767 shorts between nets)
    FAIL  drc          3 of 12 items passed, 2550 s
            fail rule/M4.AUX.3: 84 of 'M4 may not bend' ...
            (and M4.S.2 83, M4.S.1 64, V4.S.1-2-3 13, V3.S.2 6, V5.S.1-2-3 6, M5.S.2 4, M6.S.2 2, V3.S.1 1)
            note: the deck ran on 56 of the die's 276 windows; --seed draws others

The verdict::

    SIGNOFF FAIL rru (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold passes in both modes at every corner (+5.1 ps at FF, the least), and so
do lock, design, bench, coverage, mutants, placement, structure, grid, macros,
crossings, equiv, parasitics, corners, power, constrained, exceptions, sdc, ir,
gatesim, rtl and goals. Setup at TT and FF is met (+94.9 and +195.4 ps). Each
failure stands in ``signoff/pending`` with its figure. From the same run:

- Power on the workload at TT: 58.76 mW, of which 36.05 mW in the nine macros,
  counted at 4 mW each through the run-time macro Liberty, and 3.77 mW in the
  clock network. The macro figures rest on its typical-only view and are
  estimates.
- Static IR drop, fed at the M9 pins: 2.31% (16.2 mV) on VDD and 2.66%
  (18.6 mV) on VSS, both worst at an SRAM, against 3%. They rest on the macro's
  power and are estimates too.
- Mutants 93.3% (28 of 30) and 95% (19 of 20) of the control set; coverage
  99.12% of lines and 99.12% of branches.
- Wire: 860,173 um, with 7,529 um on M7; 1,365,525 vias.

``runs/signoff.csv`` holds the run's main figures, written by ``--record``.

Next
----

The layout picture shows why padding could not help: at a target density of
0.62 the global placer packs the logic into about three quarters of the core
and leaves the rest to filler, so the routed region runs near 62% and not at
the core's 51%. Every 20 um square of that region carries markers. Three ways
out, none tried yet:

- A target density at the core's utilization, with the timing-driven placer
  kept from breaking the refcount unit's structure, which is what went wrong
  at 0.56 in run 07.
- Fewer cells. The netlist has 98,801 logic cells against the specification's
  50,000 (the open size item), and the outline follows from them.
- Router settings, judged at the first pass, since neither padding nor the
  global-route reductions of run 06 moved the count by more than a few percent.

Setup after extraction starts at the ports, as in run 08: the capture flops of
``rn_alloc_rec`` paths are clocked before the flops' mean, which is the launch
reference, and the port paths carry hold buffers. A timing ECO on a layout with
thousands of markers was not tried, since its router would first have to clear
them.
