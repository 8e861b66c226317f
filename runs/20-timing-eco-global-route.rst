Run 20: timing ECO with guides from a global route, routed and signed off
=========================================================================

The timing ECO of run 19 ran again on run 18's final database (variant
``r15c``), as the flow variant ``eco2``, with ``flow/eco_timing.tcl`` of commit
6b4060f. Repair and legalization were as in run 19, step for step: 36 slew
buffers on 53 nets, 417 resizes, 46 pin swaps, 12 clones, 1 load split and 63
hold buffers. It read -4.55 ps of setup and +10.04 ps of hold with the changed
nets unwired, moved no cell more than 6.7 um, and left 1,135 nets to route.

What changed is how those nets got their guides. No incremental global route
was started. After legalization the session ran ``global_route`` with the
flow's layers, capacity reductions (``flow/grt_pre.tcl``) and arguments. On a
database whose other nets are routed, it routed only the 1,135 nets without
wires: 59,979 um in 2 min 46 s, with no overflow. Its usage map held those nets
alone (4.0% of the capacity), so it did not see the routed wires that the
detailed router must then go around.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time (8 threads)
   * - 1
     - 17,500
     - 30 min
   * - 2
     - 1,523
     - 24 min
   * - 3
     - 882
     - 11 min
   * - 4
     - 36
     - 7 min
   * - 5, 6
     - 5, 0
     - 2 min

The router took 1 h 15 min and peaked at 34.8 GB. ``check_antennas`` found no
violation. The flow's final report read setup -109.4 ps, hold -0.2 ps and TNS
-20.83 ns.

Detours
-------

``scripts/wire_growth.py`` (``make wire-growth``, commit df37d4a) compares each
net's routed length with run 18's:

.. list-table::
   :header-rows: 1

   * - Against run 18
     - Run 18 itself
     - Run 19
     - Run 20
   * - Nets with another length
     - 0
     - 1,441
     - 1,877
   * - New nets
     - 0
     - 112
     - 112
   * - Wire on the nets in both
     - +0.0 um
     - +3,276.9 um
     - -578.8 um
   * - Nets over 1.5 times and 20 um longer
     - 0 (exit 0)
     - 62 (exit 1)
     - 33 (exit 1)

The global route halved the detours but did not remove them. Among run 20's 33
is the worst path's first net, ``_001118_``, the output of
``u_merge.stage_low_q[7][5]``: 64.3 um in run 18 and 174.8 um here. Repair had
sized up its scan load ``u_merge.stage_high_q[13][3]`` (SDFHx1 to SDFHx2), so
the net was routed again, and the flop's output slew reached 413.6 ps on it.

The session's own growth report printed "0 rerouted nets over 1.5 times and 20
um longer". It read ``dbWire length``, which counts the wire's encoding entries,
not its length. In Tcl, ``getLength`` returns a pointer, so the report was
removed from the session (commit e969737), and ``make eco`` runs ``make
wire-growth`` after the GDS instead. The ECO as committed was not run again
after that removal.

Sign-off
--------

``signoff run signoff/rru.toml -D variant=eco2 -j 8 --record``:

    SIGNOFF FAIL rru (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run 18
     - Run 19
     - Run 20
   * - Setup, func, SS
     - -91.7 ps, 909 endpoints, 21.54 ns
     - -314.4 ps, 1,828, 132.4 ns
     - -109.4 ps, 904, 22.62 ns
   * - Setup, func, TT / FF
     - met
     - -142.4 / -41.4 ps
     - met
   * - Output setup, func, SS
     - -35.2 ps, 8 of 253
     - -0.9 ps, 1 of 253
     - -20.4 ps, 2 of 253
   * - Hold, FF, both modes
     - +5.9 ps least
     - +1.5 ps least
     - -0.24 ps on 1 endpoint
   * - Slew over 320 ps, SS / TT / FF
     - 330 / 151 / 176 pins, worst 460.2 ps
     - 234 / 172 / 193 pins, worst 744.5 ps
     - 136 / 91 / 81 pins, worst 598.2 ps
   * - Capacitance
     - 1 pin over
     - met
     - met

The worst setup path runs from ``u_merge.stage_low_q[7][5]`` through the map's
enable logic to ``u_smap.u_map_gate``. The hold miss is
``u_smap.map_q[31][1]`` to the scan input of ``u_rmap.map_q[1][5]``.

``make measure FLOW_VARIANT=eco2`` and the scan flush (``make scan-flush
FLOW_VARIANT=eco2``: all 8 chains in 125 s, SCAN FLUSH PASS) passed.

Reading
-------

The ECO repairs on the sign-off parasitics, but every net that it changes is
timed without wire until it is routed again, and routing again in this
crowded layout lengthens some of them. Repair's -4.55 ps became -109.4 ps. The
next round has to keep repair off long routed nets, or time its changes with
their routes, and the gain has to be read on the routed result before it is
kept.
