Run 16: M2 end-of-line keep-outs inside AO221 and AO32 cells
==============================================================

The detailed router's first pass on run 15's layout (variant ``r15c``) left
49,705 markers, and 17,160 of them were M2 end-of-line keep-outs::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    eolKeepOut           0  17160      0   1682      0   3000
    Recheck              9   4669      0   3055      0   1289
    EOL                  0   3368      0    487      0    593
    Short                0   2979     65    610     20   1447

A full pass takes 46 to 66 minutes, so the cause was looked for in test windows
of about 25 by 25 um, cut out of ``r15c``'s globally routed database after its
hold pass. Each window keeps the standard cells that lie wholly inside it and the
power grid; the macros, ports and nets left with fewer than two pins are
removed. The window is then routed with the block's global-routing layers and
reductions, and the router stops after its first pass (or third, where noted),
at three threads. The scripts are in ``scripts/route_window`` (``run.sh``
cuts, routes and classifies; ``split_cells.tcl`` is the variant below). No timing
is loaded, so no net is treated as critical or as a clock.

.. list-table::
   :header-rows: 1

   * - Window
     - Area (um)
     - Cells
     - AO221x1 / AO32x1
     - Note
   * - A
     - x 150-175, y 85-110
     - 3,618
     - 117 / 101
     - densest logic
   * - B
     - x 125-150, y 0-25
     - 1,615
     - 56 (and 5 AO221x2) / 13
     - SRAM read data, macros removed
   * - C
     - x 50-75, y 45-70
     - 3,369
     - 19 / 29
     - average density

Cause
-----

The router reports each tip-to-tip conflict as three markers, the gap and its
two long edges, so the block's 17,160 keep-out markers are about 5,700
conflicts. Paired with the nearest pin of each of their two nets, nearly all
lie between two input pins of the same cell. None lay between two cells, which
is why one site of padding never lowered them:

.. list-table::
   :header-rows: 1

   * - Window
     - Conflicts
     - Within one cell
     - Between two cells
     - V2 or wire only
   * - A
     - 139
     - 114
     - 0
     - 25
   * - B
     - 72
     - 62
     - 0
     - 10
   * - C
     - 119
     - 109
     - 0
     - 10

Most are two V1 landings on one M2 track at neighbouring inputs, one poly pitch
(54 nm) apart. A landing is 28 nm wide, which leaves 26 nm between the tips
against the 31 nm keep-out. The inputs of AO221 and AO32 are M1 bars that can
each take a V1 on only three or four M2 tracks. Pin access itself finds a
pattern without a conflict (every pin had an access point, 6,817 via and 113
planar points on the block), but the first pass prices a violation low and
often lands neighbouring inputs on the same track. The later passes clear most
such landings, except inside AO221x1 and AO32x1, where every escape crosses the
next pin. After the third pass in window A, 21 of the 27 keep-out conflicts
left were inside these two cells.

Conflicts within one cell per instance, in the first pass:

.. list-table::
   :header-rows: 1

   * - Master
     - A
     - B
     - C
   * - AO221x1
     - 0.50
     - 0.46
     - 0.42
   * - AO221x2
     -
     - 0.60 (5 cells)
     -
   * - AO32x1
     - 0.16
     - 0.23
     - 0.38
   * - OA211x2
     - 0.13
     - 0.15
     - 0.05
   * - AO21x1
     - 0.03
     - 0.04
     - 0.06

AO21x1 has a low rate but is the most common cell (16,131 instances), and it
gives most of window C's conflicts. Scan flops and the clock tree's BUFx12 were
involved in 3 markers in all, since their pins reach five or six tracks.

Experiments
-----------

First-pass markers, total and M2 keep-outs. "Split" replaces each AO221 by two
AO21x1 and each AO32 by an AND3x1 and an AO21x1, placed side by side and
legalized with the flow's padding. It stands in for barring the cells in
synthesis.

.. list-table::
   :header-rows: 1

   * - Window
     - Setting
     - Total
     - M2 keep-outs
   * - A
     - as placed
     - 814
     - 417
   * - A
     - padding of 2 sites, legalized again
     - 881
     - 432
   * - A
     - cells spread by a quarter in x
     - 780
     - 399
   * - A
     - via in pin on M1 only
     - 861
     - 444
   * - A
     - ``-min_access_points 5``
     - 795
     - 423
   * - A
     - M2 reduction 0.25 / 0.55 / 0.70
     - 993 / 703 / 653
     - 498 / 336 / 321
   * - A
     - AO221x1 and AO32x1 split
     - 581
     - 267
   * - A
     - split, M2 reduction 0.55
     - 463
     - 216
   * - B
     - as placed / AO221 split
     - 483 / 441
     - 216 / 129
   * - C
     - as placed / split (48 cells)
     - 1,038 / 1,072
     - 357 / 366

Over three passes, window A went from 814, 163 and 149 markers as placed to 581,
95 and 32 with the split, and window B from 43 to 19 after its third pass.
Window C, with few of these cells, moved by a few percent either way, which is
the noise of a small change. Padding, spreading and the access options do not
change the geometry inside a cell, and none helped. A larger M2 reduction
removes markers of M2 wiring between pins, but not the conflicts inside cells
(window A's third pass 149 against 133 at 0.55), and on the block it would take
M2 from 61.7% to about 82% used.

The rows for windows A, B and C as placed and split, and window A's three
passes, were run again with the committed scripts and gave the same counts. The
other rows come from the first runs of the study with earlier copies of the
same scripts.

Next
----

Barring AO221x1, AO221x2, AO32x1 and AO32x2 (``DONT_USE_CELLS``) acts on the
cause. Scaled from windows A and B by the 2,664 AO221x1 and 2,861 AO32x1 of the
block, the first pass would lose 4,000 to 6,000 markers and stay far above
10,000, since that pass accepts violations by design. The gain is expected in
the later passes. Run 18 has since shown that the router clears the block's
markers without the change, in nine passes, of which the second to fourth took
2.5 hours, so the change would shorten routing rather than make it possible.

A trial build of the block with the four masters added to ``DONT_USE_CELLS``
(variant ``ao16``) ran from synthesis through global routing and its hold pass,
at four threads where the committed flow pins eight, so its figures judge the
change but are not the flow's own. It is not committed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15 (``r15c``)
     - Trial ``ao16``
   * - Synthesized cells, area
     - 102,921, 10,918.6 um2
     - 105,693, 11,061.6 um2 (1,134 AOI221x1 against 775)
   * - Setup after placement
     - -16.0 ps, TNS -0.07 ns
     - -25.0 ps, TNS -0.52 ns
   * - Global routing overflow, M2 usage
     - 0, 61.7%
     - 0, 63.4%
   * - Setup and hold after the hold pass
     - -5.4 ps, +10.0 ps
     - +0.01 ps, +10.03 ps

Its detailed routing was not run.

Not tested: the routing of the trial build and the pin access of the cells
that synthesis picks in their place (AOI221x1 among them), and clock nets, which
the windows routed as signals. The change needs a rebuild from synthesis, about
1.5 h to global routing and then the router's passes.
