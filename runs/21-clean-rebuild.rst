Run 21: A0 rebuilt from a clean checkout
========================================

What was run
------------

``make finish`` with ``build/`` linked to an empty folder, from the RTL, flow
and constraints of commit 5c5b2db (the RTL of commit 2156c02 and the flow of
commit a260e83, unchanged since run 18), at 8 threads, variant ``base``. Then
``make macro-liberty`` and ``signoff run signoff/rru.toml -D variant=base -j 8``
without ``--record``, since ``make signoff`` signs off the timing ECO's layout
(run 20), not this one. The timing ECO, B0 and the views were not run.

Stage times (the flow's own table)
----------------------------------

Synthesis 3 min 46 s, floorplan 1 min 36 s, global placement 7 min 53 s,
resizing 2 min 21 s, detailed placement 2 min 56 s, clock tree 10 min 33 s,
global route 14 min 3 s, detailed route 1 h 33 min 8 s (peak 33.4 GB), final
report 6 min 44 s; 2 h 23 min 35 s in all. Run 18's detailed route of the same
layout took 3 h 50 min (peak 32.7 GB).

The detailed router's markers after each pass were 49,705, 13,424, 12,287,
586, 65, 30, 19, 19 and 0: nine passes, the same counts as run 18's.

Flow's final report
-------------------

::

    tns max -20941.38
    wns max -91.72

Run 18 gave -91.7 ps and -20.94 ns.

Sign-off
--------

::

    SIGNOFF FAIL rru (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 18's: setup -91.725 ps at SS in func (909 of 8,818
endpoints, 21.54 ns), output setup -35.21 ps on 8 of 253, hold +5.889 ps,
330 pins over the 320 ps slew limit at SS (worst 460.2 ps at place19216/A),
power 59.786 mW, cell area 11,009 um2, wire 932,074 um.
Routing, DRC, LVS, clocks, IR and the rest pass. The slack check also fails
the pending rows of hold, which list run 20's -0.24 ps miss and have nothing
failing under them on this layout.

What it decided
---------------

The flow rebuilds run 18's routed layout from committed files with the same
figures at sign-off, so ``make finish`` is repeatable at 8 threads. Open items
are those of runs 18 and 20, in ``signoff/pending``.
