Run 05: first pass through the clock tree and routing
=====================================================

Made with the RTL of commit 924f8d3, in which the bridge's held address,
direction and write data lost their reset, and the flow of commit 7ec43ac. It
is the first run past detailed placement: port buffers and SRAM clock pins are
handled in the clock-tree hooks, the constraints are read again once the tree is
built, setup and hold are repaired at the slow and fast corners, and a hold pass
of its own follows global routing.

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
     - 108,343 (4,118 flops, 23 clock gates)
     -
     -
     -
     - 9 min
   * - Detailed placement, ideal clocks
     - 110,316 with taps and macros
     - -28.8
     - -0.52
     - not timed
     - 36 min
   * - Clock tree and repair
     -
     - -5.0
     - -0.01
     - -55.0
     - 23 min
   * - Global routing and repair
     -
     - -34.8
     - -2.13
     - -76.6
     - 60 min
   * - Hold pass after global routing
     - 113,716 with taps and macros
     - -34.8
     - -2.13
     - +10.0
     - 6 min

Slack is from the flow's own reports at the slow corner for setup and at the
fast corner for hold, with placement or global-route parasitics, so it is an
estimate ahead of extraction. The SRAM timing rests on the macro's typical-only
view with a 10% derate, so every figure that ends at a macro is an estimate too.
Global routing ended with no overflow (M2 62% used, M4 55%, M6 45%).

Clock trees
-----------

Measured with ``scripts/measure_clocks.py`` on the clock-tree database, latest
rising arrival at the clock pins, placement parasitics, derates off:

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Pins
     - Slow min / mean / max (ps)
     - Fast min / mean / max (ps)
     - Skew at the flops, slow / fast (ps)
   * - ``core_clk`` flops
     - 4,029
     - 353.6 / 383.1 / 416.5
     - 222.2 / 244.8 / 277.7
     - 62.9 / 55.5
   * - ``core_clk`` SRAM macros
     - 9
     - 394.5 / 416.0 / 453.5
     - 255.0 / 272.9 / 307.3
     -
   * - ``core_clk`` clock gates
     - 20
     - 209.5 / 267.2 / 298.7
     - 141.9 / 174.3 / 191.6
     -
   * - ``fabric_clk`` flops
     - 89
     - 168.0 / 174.7 / 179.8
     - 96.9 / 101.1 / 104.6
     - 11.8 / 7.7

The ``core_clk`` tree has 437 BUFx12 buffers and 6 to 9 levels to the flops.
The ungated registers arrive later than the gated ones, since the tree builder
delays their branch to balance it against the clock gates. Each SRAM hangs on
the nearest leaf of the ungated tree, and that leaf can lie up to 48 um away,
so the macros arrive 33 ps after the flops' mean and up to 70 ps after it at
the slow corner. A trial on the same database that gave each macro its own
BUFx12 beside its clock pin, fed from the branch above the leaf, brought the
latest macro to 438 ps (55 ps after the mean). That change is not in this run.

Cells and utilization
---------------------

From ``scripts/measure_cells.py`` on the database after the hold pass:
110,553 standard cells with 11,727 um2, all LVT but the 23 RVT clock gates, so
the SLVT share is 0%. With 92 um2 of taps and 613 um2 of macros the core of
24,467 um2 is 50.8% used.

Hold at the SRAM inputs
-----------------------

After the tree the stage's repair left hold misses of up to -55 ps, and after
global routing -77 ps, all on SRAM write-data pins fed straight from the rename
pins:

.. code-block:: text

   rn_alloc_rec[132] (in)                       226.9   (input delay 0 at the mean arrival)
   input114, place21382                         292.5
   u_log.bank[2].sram[2] wd_in[40]              295.5
   macro clock at the pin                       291.8
   uncertainty and library hold time            +58.0
   slack                                        -54.3

The repair command fixes setup first and then stopped on these pins, although
each has about 470 ps of setup slack. A separate ``repair_timing -hold`` on the
same database fixed all of them, with 50 buffers on the tree database and 14 on
the global-route one, so ``flow/grt_hold.tcl`` now runs after global routing.

Netlist against the synthesized one
-----------------------------------

The logic checks of the sign-off command were run on the global-route database
through a scratch configuration, since the routed one was not ready:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail loop: 5 combinational loops not listed ...: (port_buffer_scan_out_0_), ...
   FAIL  equiv        4 of 7 items passed
         fail registers: 15 of 4118 registers' next states differ ...: u_refcount.ft_tag[11], ...
   FAIL  gatesim      11 of 22 items passed
         fail final/test=workload: ... MISMATCH cycle 13 vector 13 ft_tag ...
   PASS  crossings    10 of 10 items passed

Timing repair had named a new net after the port ``scan_out[6]`` while the port
sat on the net of its own buffer. A netlist written from the database joins
the two, which shorts the buffer's input to its output and puts the chain's
last flop, ``u_refcount.ft_tag[42]``, in a loop. Five scan outputs were hit.
Renaming each such net clears it, and with that done on the same database:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  gatesim      22 of 22 items passed, 416 s
   PASS  rtl          6 of 6 items passed, 910 s

``flow/final_pre.tcl`` now renames these nets before the final database and
netlist are written, and ``flow/cts_pre.tcl`` buffers an output port on the
port's own net, so that a later run does not make them.

Detailed routing
----------------

The first pass of the detailed router took 52 minutes at 8 threads and left
58,842 markers, and the second pass had reached 10% after 11 minutes, so the
run was stopped there:

.. code-block:: text

   Viol/Layer        M1     V1     M2     V2     M3     V3     M4     M5     M6
   EOL                0      0   4261      0    940      0    588     21      2
   Metal Spacing    399      0   1706      0   2891      0    980     68     45
   Recheck            8      0   5147      0   3489      0   1244    342    128
   Short              0      1   6577    197   1253     33   1253     83    242
   eolKeepOut         0      0  19866      0   3125      0   2814    123      6

Most markers are on M2 and M3, where global routing had used 62% and 45% of the
tracks, while M5 carried 18% and M7 2%. The global router's stock adjustment is
0.25 on every layer, which leaves it free to fill M2 up to the pins' own
needs. Run 06 reserves more of M2 to M4 (``flow/grt_pre.tcl``), so that the
long connections move up.

Not checked
-----------

Extraction, sign-off timing, power, IR drop, DRC and LVS, the scan flush of the
final netlist and the hand-off views need a routed layout and have not been
run.
