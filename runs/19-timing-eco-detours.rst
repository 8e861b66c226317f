Run 19: timing ECO of run 18, routed and signed off, and B0 on a routed start
============================================================================

Timing ECO
----------

The steps of ``make eco`` (commit d7ad883) ran on run 18's final database
(variant ``r15c``) as the flow variant ``eco``, with sign-off's own extraction
of that layout (``signoff run signoff/rru.toml -D variant=r15c --only
parasitics``). In one session, ``flow/eco_timing.tcl`` read the slow-corner
SPEF, started an incremental global route, repaired slew and capacitance, setup
and hold, legalized only the new and resized cells, dropped the wires of every
net whose pins changed, ended the incremental global route and ran the detailed
router on the whole database.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Read as loaded
     - setup -91.72 ps, hold +0.91 ps, TNS -20.94 ns
   * - ``repair_design``
     - 52 slew and 1 capacitance violations found; 36 buffers on 53 nets, 1 resize
   * - ``repair_timing -setup``
     - 885 endpoints; 417 resized, 46 pin swaps, 12 clones, 1 split; stopped at
       -4.55 ps (RSZ-0062)
   * - ``repair_timing -hold``
     - 67 endpoints; 63 hold buffers, +10.04 ps
   * - Legalization
     - 470 cells new or resized (8 fixed share registers freed), largest move 6.7 um
   * - Nets routed again
     - 1,135

Repair sized and buffered with ``EST-0027`` (no estimated parasitics), so the
nets that it changed carried no wire while it worked.

The detailed router ran in its incremental mode, in which the first three
passes route only nets without wires. It still visits the whole die in each of
them:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time (8 threads)
   * - 1
     - 14,582
     - 35 min
   * - 2
     - 973
     - 35 min
   * - 3
     - 539
     - 13 min
   * - 4
     - 7
     - 8 min
   * - 5 to 7
     - 3, 3, 0
     - 4 min

The router took 1 h 35 min and peaked at 37.5 GB. ``check_antennas`` found no
violation, so the antenna loop did not run. The final report and GDS took
15 minutes. The flow's final report then read setup -310.0 ps, hold +1.5 ps and
TNS -128.97 ns.

Sign-off
--------

``signoff run signoff/rru.toml -D variant=eco -j 8 --record`` took 31 minutes::

    SIGNOFF FAIL rru (not signed off): 26 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS pass. So do hold (+1.5 ps least), clock slew and port
skew.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 18
     - Run 19 (ECO)
   * - Setup, func, SS
     - -91.7 ps, 909 endpoints, 21.54 ns
     - -314.4 ps, 1,828 endpoints, 132.4 ns
   * - Setup, func, TT / FF
     - met
     - -142.4 ps (89 endpoints) / -41.4 ps (1)
   * - Output setup, func, SS
     - -35.2 ps, 8 of 253
     - -0.9 ps, 1 of 253
   * - Slew over 320 ps, SS
     - 330 pins, worst 460.2 ps
     - 234 pins, worst 744.5 ps
   * - Capacitance
     - 1 pin over
     - met
   * - Hold, least
     - +5.9 ps
     - +1.5 ps

The worst path at SS runs from ``rn_alloc_valid`` to the enable of
``u_refcount.u_share_gate``. The flow's report shows 76 ps, 131 ps and 53 ps of
wire delay on three of its nets. The ECO had rerouted all three, and each came
out longer than run 18's wire. The wire lengths were read from both databases
with odb:

.. list-table::
   :header-rows: 1

   * - Net
     - Run 18 (um)
     - Run 19 (um)
   * - ``net19354`` (``place19355`` to ``place19354`` and 6 more loads)
     - 76.0
     - 197.2
   * - ``net16897`` (``place16898``, 18 loads)
     - 132.0
     - 232.4
   * - ``net16898``
     - 71.6
     - 102.5
   * - ``u_refcount.u_share_gate.enable``
     - 95.9
     - 142.4

Each net's wire follows its guides, and the guides are the ones that detour:
``net19354`` has 35 M2 guides, 76 um of M5 and 84 um of M7 in run 19, against
8, 9 um and 26 um in run 18. The incremental global route was started before
repair with none of the flow's capacity reductions, and on this database it
routed the changed nets around the usage of all the others.

The ECO therefore lost more on the rerouted nets than repair had gained. The
figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept, since
run 18 remains the better layout. ``signoff/pending`` is unchanged.

What changed (commit 6b4060f): the ECO no longer starts an incremental global
route. After repair and legalization it runs ``global_route`` with the flow's
own layers, capacity reductions and arguments. On a database whose other nets
are routed, that routes only the nets without wires. It then reports the
rerouted nets that grew most against their wires before the ECO. Run 20 is that
ECO.

B0 layout ECO on a routed start
-------------------------------

``make b0-patch`` and ``make b0-layout NUM_CORES=2`` ran with ``A0_DB`` set to
run 18's final database, the first time that the B0 scripts started from a
routed layout. B0 synthesis (``THREADS=2 make b0-synth``) took 8 minutes.

- The patch is as in run 17: 74 cells added, 0 flops, 89 cells with moved pins,
  0 removed. ABC proved it equal to B0, and the written database
  (``6_0_grt.v``, all 4,936 endpoints in 503 s).
- ``b0_frozen.py`` found the 9 macros and the 591 clock cells with their 4,883
  sinks as in the start database, with no new flop.
- After repair, 112 cells were added and no start cell was changed. New-path
  setup at SS was -558.9 ps (-1,233.1 ps before repair) and hold at FF +73.5 ps.
- The layout session read A0 at -5.4 ps of setup and +10.0 ps of hold, which
  are run 15's global-route figures. It estimates every net from global routes,
  where run 18's sign-off read -91.7 ps. On a routed start, its start slack is
  therefore not sign-off's.

``make b0-route`` was not run. Its detailed routing needs the memory that the
timing ECO's router held.
