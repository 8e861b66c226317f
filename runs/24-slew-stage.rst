Run 24: slew stage of the timing ECO
====================================

What was run
------------

The slew and capacitance pins of run 22 sit on nets whose drivers are SLVT
already, so the threshold voltage ECO can't reach them; they need buffers and
new wires. A slew stage (``flow/eco_slew.tcl``) now runs ahead of the threshold
voltage stage in ``make eco``. Its first form was run by hand, as the flow
variant ``slew``, on run 21's layout as ``make finish`` had rebuilt it for run
22 (``base/6_final.odb``), with sign-off's extraction of that layout from run
22. The threshold voltage stage of commit 4500164 then ran on its result, with
sign-off's extraction of the new layout (``signoff run ... -D variant=slew
--only parasitics``), followed by the flow's final report and the GDS.
``signoff run signoff/rru.toml -D variant=eco -j 2`` judged the result; it was
stopped after 16 of its groups had reported (below), to free memory for
another flow run. Later forms were run to global routing only
(``ECO_SLEW_STOP_AFTER_GRT``), each on the same start; one of them crashed in
``insert_buffer`` (signal 11 in the naming of the new cell), which the script
now avoids by naming each buffer and net itself.

The first form
--------------

Every net that carries a pin over its slew or capacitance limit in sign-off's
extraction is a target. Every other net, and every cell that is not on a
target net, is set dont_touch, and ``repair_design`` runs with slew and
capacitance margins of 30% and 20%, since it places its buffers by estimated
wires. New and resized cells are legalized with all other cells locked, the
wires of every net whose pins changed are destroyed, and those nets are routed
globally and in detail with the rest in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Targets
     - 360 pins over the slew limit on 52 nets (the capacitance pin was not
       found, below)
   * - Repair
     - 48 buffers added, 11 cells resized, 4 start cells moved by
       legalization (no register resized: their masters were barred)
   * - Routing
     - 108 nets with their wires destroyed, 610 rerouted in all; the router
       ended with 0 markers after eight passes (3,347, 704, 502, 3, 2, 1, 1
       and 0) in 37 minutes at 8 threads
   * - ``make wire-growth``
     - failed: ``_046690_`` at 176.9 um, was 45.9 um, the only net over 1.5
       times and 20 um longer; all nets in both databases 4,779 um shorter
   * - Threshold voltage stage
     - setup -89.01 ps at its start, +5.05 ps after three rounds; 7,494 cells
       SLVT (7.20% of 104,143)

Sign-off of the first form::

    PASS  slack        36 of 36 items passed
    OPEN  electrical   1 of 13 items passed
        fail slew/func/SS: 22 pins over; worst place15675/A 0.3794 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst _129188_/Y 23.33 fF (at most 23.04)
        fail slew/func/TT: 22 pins over; worst _153625_/A1 0.3555 ns (at most 0.32)
        fail slew/func/FF: 52 pins over; worst _153625_/A1 0.3661 ns (at most 0.32)

Setup was +5.4 ps at SS, +167.4 ps at TT and +247.3 ps at FF, and hold +1.0 ps
at FF, the least in either mode (from the slack items of the sign-off's timing
runs). Lock, size, structure, design, grid, equiv, lvs, crossings, placement,
power, macros, ir, parasitics, corners and bench passed before the run was
stopped.
Drc, routing, clocks and the other groups did not report. So the first form
took the slew pins from run 22's 182, 142 and 172 at SS, TT and FF to 22, 22
and 52, with every setup and hold item passing, and left the capacitance pin.

Causes of what was left, and the changes
----------------------------------------

- **The capacitance pin was never a target.** ``report_check_types
  -max_slew -max_capacitance -violators`` lists no pin over its capacitance
  limit on this layout, while the same report without ``-violators`` gives
  ``_129188_/Y`` at 23.55 fF against 23.04 fF, VIOLATED. Both ECO stages now
  read the full report (``-max_count``) and keep its VIOLATED lines. The
  threshold voltage stage read the same short list in run 22.
- **Repair left three nets over the limit.** ``repair_design`` judges slew on
  the extraction but plans on estimated wires. It left ``net18728`` (112 loads,
  the buffer of ``rn_lkp_idx[75]``), ``net14489`` and ``net14095`` as they
  were. A net that repair leaves unchanged and still over a limit now has its
  loads halved across the longer side of their box until no group has more
  than 16, and each group gets a BUFx4 at its centre (one group: beside the
  driver). ``net18728`` became 8 groups.
- **The global route doubled the capacity reduction.** With the routed wires
  in place, the ECO's global route read 213,578 tracks of M2 against 526,847
  in the layout's own route, and the flow's layer adjustments then reserved
  40% of what was left. The guides of ``_046690_`` ran from y = 69.5 um to the
  north edge and back, and the router followed them. With no adjustment in the
  ECO's route the same net's guide ran straight along M6, and the changed net
  that stayed over 320 ps on global-route parasitics (``net22230``, 212.7 um
  for 87 um of span, the net of ``place15675/A``) no longer did.
- **A net the router still detours** is routed once more: ``make eco`` lists
  the nets that ``make wire-growth`` finds and ``flow/eco_reroute.tcl`` routes
  them again with the rest in place, then ``make wire-growth`` runs again and
  fails if any is still over. On this layout the rerouted guide of
  ``_046690_`` was 57 um; the detailed route of that step was not run here.
- Later rounds, up to three, repair the target and changed nets that
  global-route parasitics still find over a limit.

The last form to global routing found 361 pins on 53 nets, added 59 buffers
(8 of them for ``net18728``), resized 11 cells, changed 123 nets, and left no
target or changed net over a limit on global-route parasitics after its first
round. Its detailed route and sign-off are those of the next run.

The check was seen to fail on a bad input: ``make wire-growth`` failed on the
first form's layout, as above.
