Run 22: threshold voltage ECO of the routed layout
==================================================

What was run
------------

``make finish`` rebuilt run 21's layout on an empty build folder (variant
``base``, 8 threads, the same router markers pass by pass, ``wns max -91.72``
and ``tns max -20941.38`` in the flow's final report). The timing ECO of runs 19
and 20 (``flow/eco_timing.tcl``, kept in commit 6b4060f) was replaced by
``flow/eco_vt.tcl`` (commit 4500164), and
``make eco`` then ran on that layout: the sign-off command's extraction
(``--only parasitics``), the swap, the flow's final report, the GDS and
``make wire-growth``. ``signoff run signoff/rru.toml -D variant=eco -j 8
--record`` judged the result, and ``make measure`` and ``make scan-flush`` ran
on it. The first ``make eco`` stopped after the extraction, since the ECO's
settings were not yet in ``flow/config.mk``. The steps after the extraction
were then run by hand with the target's commands and the same SPEF.

Cause and fix
-------------

Runs 19 and 20 repaired setup on the routed layout by sizing and buffering,
and each lost the gain when the changed nets were routed again (62 and 33 nets
detoured). An SLVT cell of ASAP7 has its LVT twin's footprint, pins and
obstructions. The two LEF files differ only in the implant layers, so a swap
changes no wire and needs no routing. The ECO reads sign-off's SPEF at SS and
FF and, round by round, swaps every LVT cell on the worst path to each endpoint
with less than 10 ps of setup slack. A cell is swapped only while each of its
pins keeps 10 ps of hold slack at FF, and no cell that drives a clock net is
swapped. The drivers of pins over their slew or capacitance limit are swapped
next, and cells on any failing hold path are swapped back. The session fails
if SLVT passes 25% of the logic cells.

The ECO session reported::

    eco_vt: setup round 1, 1215 endpoints under 10 ps, 7608 cells swapped
    eco_vt: setup round 2, 9 endpoints under 10 ps, 52 cells swapped
    eco_vt: setup round 3, 1 endpoints under 10 ps, 0 cells swapped
    eco_vt: 20 cells on failing paths kept for hold
    eco_vt: 340 pins over a limit, 45 drivers swapped
    eco_vt: hold round 1, 0 failing endpoints, 0 cells swapped back
    eco_vt: 7705 cells swapped to SLVT, 7705 of 104095 logic cells SLVT (7.40%)

The swap took 6 minutes, the final report 8 minutes. ``make wire-growth``
found no routed net changed (``0 nets over 1.5 times and 20.0 um longer``).

Two earlier forms of the ECO were run on the same layout and not kept. The
first swapped only combinational cells on failing paths (5,095 cells). Sign-off
found setup at -1.9 ps on 3 port paths (``rn_alloc_rec[89]`` to
``u_smap.rn_lkp_tag[102]``) that the ECO's own session read as met, which the
10 ps setup margin now covers. The second allowed flops as well and was
stopped for that margin before sign-off. The share check was seen to fail on a
bad input: on the flow's gcd example, mapped to LVT and 516 ps short of its
own clock, the session swapped 156 of 376 cells and stopped with ``SLVT share
41.49% is over 25%``.

Sign-off
--------

::

    SIGNOFF FAIL rru (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack check fails only on the four pending rows of runs 18 and 20, under
which nothing fails any more. Every setup, output and hold item passes. With
those rows removed and the slew and capacitance rows below added,
``signoff run ... -D variant=eco --only slack,electrical`` gave ``PASS slack
36 of 36 items passed`` and ``OPEN electrical``. The full run was not repeated
with the new list.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 21 (layout before the ECO)
     - Run 22
   * - Setup at SS, func
     - -91.7 ps, 909 endpoints
     - +5.5 ps (``rn_alloc_rec[127]`` to ``u_smap.map_q[2][3]``)
   * - Output setup at SS
     - -35.2 ps on 8 of 253
     - +16.5 ps
   * - Setup at TT and FF
     - met
     - +167.9 and +248.8 ps
   * - Hold at FF, both modes
     - +5.9 ps
     - +1.1 ps (``u_refcount.share_q[19]`` to a scan input)
   * - Slew over 320 ps, SS / TT / FF
     - 330 / 151 / 176 pins, worst 460.2 ps
     - 182 / 142 / 172 pins, worst 452.2 / 449.2 / 462.6 ps
   * - Capacitance
     - 1 pin, ``_129188_/Y`` 23.23 fF against 23.04 fF
     - the same
   * - Power on the workload
     - 59.79 mW
     - 60.16 mW
   * - IR drop, VDD / VSS
     - 2.31% / 2.65%
     - 2.31% / 2.65%
   * - core_clk skew at the flops, SS / FF (``make measure``)
     - 74.9 / 47.1 ps (run 18)
     - 74.9 / 47.2 ps
   * - SLVT share (``make measure``)
     - 0%
     - 7.4% of cells, 9.8% of cell area

Routing, DRC, LVS, clocks, port skew, IR and the rest pass as before. The scan
flush passed on all 8 chains of the ECO's netlist. Power and IR drop are
estimates, since the macro has a typical-only view.

What stays open
---------------

The pins over the slew limit sit on nets whose drivers are SLVT already. A
report of the ECO's database in a session with sign-off's SPEF (not kept in
the repository) put the flow's 212 pins at SS on 23 nets. Two are nets of the
``scan_en`` buffer tree (70 pins, 87 and 59 loads), one is the buffer of
``rn_lkp_idx[75]`` (30 pins, 113 loads), and most others are decode selects
of 15 to 18 loads. The capacitance pin's driver, an AOI21x1, was kept for hold,
and its SLVT twin has the same 23.04 fF limit. These need buffering or a
larger size, and so routing of the changed nets again.

A trial on a copy of this ECO's database, with a session script that is not in
the repository, held every other net and cell ``dont_touch`` and ran
``repair_design`` on the 23 nets alone. It inserted 9 buffers, and 18 nets lost
their wires, for 1,292 um of new global route with no overflow. Before routing,
one pin (``_134995_/A3``, 386.7 ps) stayed over the slew limit, and
``repair_design`` left the capacitance pin as it was. The trial was not routed
in detail, so its slack is not known.

``measure_clocks.py`` read only LVT and RVT Liberty before this run, and on
the ECO's database it missed the 1,171 SLVT flops (2,898 flops traced). It
reads SLVT too now, and traced 4,069.
