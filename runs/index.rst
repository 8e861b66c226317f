Runs
====

Each run below decided something, and has a record of its own. Slack is the
worst ``core_clk`` setup slack at the slow corner at the last stage reached. It
comes with placement parasitics and ideal clocks from ``make timing-place`` for
runs 01 to 04, 07, 11 and 13 and from the flow's resizing report for run 10, with
global-route parasitics and the built tree for runs 05, 08, 14, 15 and 17, and
after extraction from the routed layout for runs 09, 12, 18 to 22 and 24 to 29. Hold is the worst
hold slack at the fast corner there (for runs 18 to 22 and 24 to 29, the least over every corner). The DRC column gives the detailed router's own marker
count after its first pass, and after later passes where a run reached them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Synthesized cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Placed cell area (um2)
   * - `01 <01-first-placement.rst>`_
     - Detailed placement
     - 122,955
     - -568.3
     - -355.6
     - not run
     - not run
     - not run
     - 16,102
   * - `02 <02-lvt-area-mapping.rst>`_
     - Detailed placement
     - 104,335
     - -379.7
     - -161.8
     - not run
     - not run
     - not run
     - 11,584
   * - `03 <03-compares-ahead.rst>`_
     - Detailed placement
     - 107,125
     - -105.5
     - -12.6
     - not run
     - not run
     - not run
     - 11,772
   * - `04 <04-share-thermometer.rst>`_
     - Detailed placement
     - 108,482
     - -24.9
     - -0.48
     - not run
     - not run
     - not run
     - 11,491
   * - `05 <05-first-full-pass.rst>`_
     - Detailed routing, first pass (stopped in the second)
     - 108,343
     - -34.8
     - -2.13
     - +10.0
     - 0
     - 58,842
     - 11,727
   * - `06 <06-layer-adjustments.rst>`_
     - Global routing from the run-05 tree, no repair
     - 108,343
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 11,727
   * - `07 <07-placement-density.rst>`_
     - Detailed placement at density 0.56
     - 108,714
     - -488.2
     - -525.4
     - not run
     - not run
     - not run
     - not measured
   * - `08 <08-second-full-pass.rst>`_
     - Detailed routing, fourth pass (stopped); later routed through two passes and extracted (-106.0 ps)
     - 108,714
     - -67.7
     - -2.89
     - -37.1
     - 0
     - 41,918 (8,906 after the second, 7,874 after the third)
     - 12,285, macros included
   * - `09 <09-first-signoff-run.rst>`_
     - Routed through two detailed-route passes, GDS, full sign-off run
     - 108,714
     - -81.5
     - -12.53
     - +4.7
     - 0
     - 41,092 (8,385 after the second)
     - 12,447, macros included
   * - `10 <10-unit-regions.rst>`_
     - Resizing after global placement in unit regions (four pairs of trials)
     - 108,714
     - -1,620.1 (regions, timing-driven, buffers dropped)
     - -2,234.3
     - not run
     - not run
     - not run
     - not measured
   * - `11 <11-reset-copies-and-count-stage.rst>`_
     - Detailed placement of the RTL with reset copies and the new count stage,
       at density 0.62 and 0.56
     - 102,912
     - -30.5 / -46.6
     - -1.11 / -3.71
     - not run
     - not run
     - not run
     - 11,351 / 11,415
   * - `12 <12-clock-tree-and-routing.rst>`_
     - New clock tree, global routing by resistance, two detailed-route passes,
       full sign-off run
     - 102,912
     - -71.4
     - -15.92
     - -10.3
     - 0
     - 47,379 (10,725 after the second)
     - 11,696, macros included
   * - `13 <13-place-slices.rst>`_
     - Detailed placement with the register arrays fixed in tag slices (four
       tries, the last passing)
     - 102,912
     - -16.0
     - -0.07
     - not run
     - not run
     - not run
     - 11,394 (47%)
   * - `14 <14-b0-netlist-patch.rst>`_
     - B0 netlist patch and layout ECO through global routing
     - 91,885 (B0)
     - -671 (global routes, in session, misread; see the record)
     - not measured
     - -33.5 (in session, misread)
     - not measured
     - not run
     - 71 cells added
   * - `15 <15-balanced-tree-and-routing.rst>`_
     - Balanced clock tree, global routing with more of M4 and M6, two
       detailed-route passes
     - 102,912
     - -5.4
     - -0.02
     - +10.0
     - 0
     - 49,705 (13,424 after the second)
     - 11,714, macros included
   * - `16 <16-pin-access-windows.rst>`_
     - Three 25 um windows of run 15's global routes, first detailed-route pass
     - 102,912 (run 15)
     - not timed
     - not timed
     - not timed
     - 0 (run 15)
     - 814, 483 and 1,038 in windows A, B and C
     - not measured
   * - `17 <17-b0-restart-timing.rst>`_
     - B0 layout ECO through global routing on run 15's database, three forms
       of the lower decision
     - 91,885 (B0)
     - -507.7 (kept form; -298.6 for a form over the gate limit)
     - not measured
     - +72.9
     - not measured
     - not run
     - 112 cells added, 89 with moved pins
   * - `18 <18-routed-to-convergence.rst>`_
     - Run 15's layout routed with no marker left (nine passes), extraction,
       GDS and a full ``signoff run``
     - 102,912
     - -91.7
     - -21.54
     - +5.9
     - 0
     - 49,705 (0 after the ninth)
     - 11,009
   * - `19 <19-timing-eco-detours.rst>`_
     - Timing ECO of run 18 routed with no marker left (seven passes), GDS and
       a full ``signoff run``; B0 layout ECO on run 18's final database
     - 102,912
     - -314.4 (B0 new path: -558.9)
     - -132.4
     - +1.5
     - not measured
     - 14,582 (0 after the seventh)
     - 11,033
   * - `20 <20-timing-eco-global-route.rst>`_
     - Timing ECO of run 18 with guides from a global route, routed with no
       marker left (six passes), GDS and a full ``signoff run``
     - 102,912
     - -109.4
     - -22.62
     - -0.24
     - 0 (the ECO's nets)
     - 17,500 (0 after the sixth)
     - 11,033
   * - `21 <21-clean-rebuild.rst>`_
     - Run 18's layout rebuilt from a clean checkout by ``make finish``,
       routed with no marker left (nine passes), and a full ``signoff run``
     - 102,912
     - -91.7
     - -20.94
     - +5.9
     - 0
     - 49,705 (0 after the ninth)
     - 11,009
   * - `22 <22-threshold-voltage-eco.rst>`_
     - Run 21's layout rebuilt by ``make finish``, then ``make eco``: 7,705
       LVT cells swapped for SLVT twins with no wire changed, GDS and a full
       ``signoff run``
     - 102,912
     - +5.5
     - 0
     - +1.1
     - 0
     - 49,705 (0 after the ninth)
     - 11,009
   * - `23 <23-b0-routed.rst>`_
     - B0 layout ECO on run 22's database, routed with no marker left (five
       passes), GDS and a full ``signoff run`` on ``rru_b0``
     - 102,277 (B0)
     - -571.1
     - -235.5
     - +1.8
     - 0
     - 1,528 (0 after the fifth)
     - 11,025
   * - `24 <24-slew-stage.rst>`_
     - First form of the slew stage on run 21's layout (48 buffers, 108 nets
       routed again with no marker left after eight passes), the threshold
       voltage stage, GDS and a ``signoff run`` stopped after 16 groups
     - 102,912
     - +5.4
     - 0
     - +1.0
     - 0 (the ECO's nets)
     - 3,347 (0 after the eighth)
     - not measured
   * - `25 <25-release-build.rst>`_
     - ``make signoff`` from a clean checkout: run 22's base layout again (the
       same database), the slew stage (59 cells added, 123 nets routed again
       with no marker left after eight passes), the threshold voltage stage,
       GDS, views and a full ``signoff run`` on ``rru``; then B0 on that
       database, routed with no marker left (eight passes), and a full
       ``signoff run`` on ``rru_b0`` (setup -576.7 ps)
     - 102,912
     - +6.5
     - 0
     - +1.4
     - 0 (the ECO's nets)
     - 3,777 (0 after the eighth)
     - 11,016
   * - `26 <26-slew-split.rst>`_
     - ``make signoff`` from a clean checkout with the slew stage's second
       pass: run 22's base layout again (the same database), the first pass
       as in run 25, the second (5 cells added, 7 nets routed again with no
       marker left after seven passes), the threshold voltage stage, views and
       a full ``signoff run`` on ``rru`` (PASS); then B0 on that database,
       routed with no marker left (seven passes), and a full ``signoff run``
       on ``rru_b0`` (setup -575.1 ps)
     - 102,912
     - +5.5
     - 0
     - +0.8
     - 0 (the ECO's nets)
     - 3,777 and 259, in the two passes (0 after the eighth and the seventh)
     - 11,017
   * - `27 <27-copy-and-check-derate.rst>`_
     - ``make signoff`` from a clean checkout with the restart's new copy rule
       and the macro check derate: the base layout routed (nine passes) and
       signed off by hand (FAIL on setup, slew and clock slew; hold met with
       the 55 ps macro checks); the slew stage's first pass left 611 markers
       after a DRT-1231 retry, and its second stopped on a pin name; no ECO
       result, no B0
     - 102,177
     - -113.7
     - -42.16
     - +3.9
     - 0
     - 52,446 (0 after the ninth); 3,761 and 4,372 in the slew stage's two
       attempts (611 left)
     - 10,938
   * - `28 <28-slew-restart-and-clock-leaves.rst>`_
     - Timing ECO on run 27's base layout and A0 sign-off (PASS); the
       router restarted in a new session after DRT-1231; B0's patch not
       proved, no B0
     - 102,177
     - +10.0
     - 0
     - +0.4
     - 0
     - 3,561 in each session of the slew stage (0 after the seventh pass of
       the second)
     - 10,944
   * - `29 <29-b0-on-run-28.rst>`_
     - B0 on run 28's A0 database: the patch proved after the side loads
       were labelled by simulation, routed, a hold stage for a 0.43 ps scan
       miss, and B0's sign-off (OPEN on setup through the new decision)
     - 103,682 (B0)
     - -471.8
     - -174.7
     - +1.8
     - 0
     - 1,599 (0 after the seventh); 126 in the hold stage (0 after the sixth)
     - 10,961
