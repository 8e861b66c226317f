Run 26: make signoff with the slew stage's second pass
======================================================

What was run
------------

A clean clone of the repository at commit 0b48ad3, with ``build/`` linked to an
empty folder, ran ``make signoff``. Commit 0b48ad3 gives the slew stage of
``make eco`` a second pass: the first pass (flow variant ``slew``) is run 25's
slew stage, and the second (flow variant ``slew2``) reads sign-off's extraction
of the first pass's result and splits by place every net still over a limit.
Each net's loads are grouped within a 40 um box, each group gets a buffer at
its centre, and each buffer is fed from the driver through repeaters at most
60 um apart. The first pass's pins over a limit sat on nets that
``repair_design`` had planned on estimated wires: in run 25 it put one
repeater beside the driver's end of a 201.5 um net, which then drove 164.6 um
of routed wire (sign-off's extraction gives that wire about 47 ohm/um, against
the 32 ohm/um that repair assumes).

While A0's views were written, an electrical-only run
on A0's final database (``signoff run signoff/rru.toml -D variant=eco --only
electrical``) found no pin over a limit and failed only on the six pending rows
of run 25's slew pins, under which nothing failed any more. The rows were
removed (commit 5792fe5) and the clone brought to that commit, which changes no
input of the flow. The sign-off step of ``rru`` had started nine minutes before
and had read the old list, so it ended with ``SIGNOFF FAIL`` on those six rows
alone; its own command, ``signoff run signoff/rru.toml -D variant=eco -j 4
--record --out build/signoff/rru``, was run again by hand in the clone after
B0's detailed routing.

The base layout and the first pass
----------------------------------

``make finish`` wrote a final database with the SHA-256 of runs 22 and 25
(``fbf691fac1ceeccb...``; their records keep the first eight digits); the router's markers fell to 0 after nine passes.
The first slew pass repeated run 25's slew stage: 361 pins over a limit on 53
nets, 59 cells added, 11 resized, 4 moved, 123 nets with their wires destroyed
and 711 rerouted, and the router's markers fell 3,777, 770, 536, 33, 15, 14,
14, 0 in 37 minutes at 8 threads. ``make wire-growth`` found no net over 1.5
times and 20 um longer.

The second pass
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Targets
     - 3 pins over a limit on 2 nets in sign-off's extraction of the first
       pass's result: ``net22233`` (driven by the first pass's repeater
       ``wire22239`` at x = 159.9 um, loads at x = 35.7, 60.7, 150.0 and
       152.9 um) and ``net18417`` (driver at x = 85.7 um, loads at 130.9 and
       169.1 um); cell origins, read from the ``slew`` database with
       OpenROAD's Python
   * - Split
     - ``net22233``: 2 groups, the far one behind a buffer at (48.2, 66.7) fed
       through a repeater at (103.8, 66.2), the near one behind a buffer at
       (151.4, 65.6); ``net18417``: 1 group, behind a buffer at (150.0, 59.4)
       fed through a repeater at (117.1, 61.8) (cell origins in um, read
       from the ``slew2`` database with OpenROAD's Python)
   * - Change
     - 5 cells added (BUFx4), none resized or moved; 7 nets with their wires
       destroyed, 123 rerouted in all; no target or changed net over a limit
       on global-route parasitics
   * - Routing
     - markers 259, 149, 147, 4, 1, 1, 0 in 26 minutes at 8 threads
   * - ``make wire-growth``
     - 0 nets over 1.5 times and 20 um longer; the nets in both databases
       232.5 um shorter in all
   * - Threshold voltage stage
     - no pin over a limit at its start (worst slew 319.3 ps at
       ``_102957_/A``); setup -88.18 ps at its start and +10.42 ps after three
       rounds, hold +0.83 ps; 7,441 cells SLVT (7.14% of 104,159 logic cells)

Sign-off of ``rru``
-------------------

The run that ``make signoff`` started, with the old pending list::

    SIGNOFF FAIL rru (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its electrical group passed every slew and capacitance item at every corner in
both modes, and failed only on the six items ``pending/slew/...``: "nothing
fails under the pending row ... remove the row". The same command, run again
by hand in the clone with the pending list of commit 5792fe5, beside B0's
views and sign-off::

    SIGNOFF PASS rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv`` (``--record``). The figures below
are the same in both runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 25
     - Run 26
   * - Setup at SS / TT / FF
     - +6.5 / +167.5 / +248.0 ps
     - +5.5 / +167.7 / +247.7 ps
   * - Hold, least over corners and modes
     - +1.4 ps
     - +0.8 ps (FF, ``u_smap.map_q[31][1]`` to ``u_rmap.map_q[1][5]``, a scan path)
   * - Pins over the 320 ps slew limit at SS / TT / FF
     - 3 / 2 / 1, worst 344.6 ps
     - 0 / 0 / 0; worst 319.9 ps at ``_102957_/A`` (SS), 311.6 ps (TT),
       318.6 ps (FF)
   * - Pins over their capacitance limit
     - 0
     - 0; worst 19.93 fF against 23.04 fF
   * - Power on the workload
     - 60.14 mW
     - 60.14 mW
   * - IR drop (estimates, the macro has a typical-only view)
     - 2.65% at most
     - 2.31% VDD, 2.65% VSS (18.5 mV)
   * - Cell area, utilization
     - 11,016.4 um2, 47.91%
     - 11,016.9 um2, 47.91%
   * - Routed wire
     - 930,801 um, 1,408,410 vias
     - 930,775 um, 1,408,557 vias

Routing, DRC, LVS, slack (36 of 36 items), clocks, power, IR, bench, coverage,
mutants, gate-level simulation and every other group passed.

The worst slew pin at SS, ``_102957_/A``, is within 0.2 ps of the limit; the
second pass did not target it, since it was under the limit in the first
pass's extraction too (319.3 ps before the threshold voltage stage). A change
of extraction or of a neighbouring wire could take it over.

B0
--

``make signoff`` then built B0 on A0's final database of this run, with the
same B0 scripts as run 25 (commit a9565bd, routing step of commit 98ee9d7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Cells added, moved, removed, resized; flops
     - 110, 0, 0, 0; 0 (89 start cells with moved pins)
     - 110, 0, 0, 0; 0 (89 start cells with moved pins)
   * - Proof
     - ABC, 4,936 endpoints equal to B0
     - ABC, 4,936 endpoints equal to B0
   * - Routing
     - 443 nets rerouted, 177 destroyed; 0 markers after eight passes
     - 374 nets rerouted, 177 destroyed; markers 1,441, 324, 311, 22, 3, 3,
       0 in 30 minutes at 8 threads; 0 on the nets of the change
   * - Setup at SS / TT / FF
     - -576.7 / -83.8 / +175.2 ps
     - -575.1 / -82.8 / +175.6 ps (513 endpoints at SS, 243 at TT), all
       from ``u_ctrl.request_group_q[3]``
   * - Hold, least
     - +0.7 ps
     - +0.3 ps (FF, a scan path)
   * - Slew pins at SS / TT / FF
     - A0's 3 / 2 / 1
     - 0 / 0 / 0, worst 319.9 ps at SS as in A0
   * - Power, IR drop (estimates)
     - 60.13 mW, 2.65%
     - 60.13 mW, 2.65%
   * - Cells, utilization (``make measure``)
     - not compared here
     - 104,269 standard cells, 7,441 SLVT, 47.97%

::

    SIGNOFF OPEN rru_b0 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Every frozen item passes (6 of 6; 9 macros and 591 clock cells with 4,883
sinks compared by ``eco/b0_frozen.py``, 0 new flops on the tree), and
``eco_cells`` is 110 of 300. The scan flush passed on all 8 chains of B0's
netlist, and the measurements ran. ``make signoff`` ended with ``signoff: rru
PASS`` (read from the report of the hand run above, which had replaced the
first one's) and ``signoff: rru_b0 OPEN``, and failed, as it must while
either level is open. B0's only open item is the setup miss through its new
decision, which runs 17 and 19 describe; A0's slew pins no longer come with it.

Release bars
------------

Both were run in the clone at commit 3c7286b, which changes no input of the
flow, side by side, each with an ``--out`` of its own.

``signoff run signoff/rru.toml -D variant=eco --release`` on A0's database::

    SIGNOFF PASS rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rru_b0.toml --release`` on B0's database::

    SIGNOFF FAIL rru_b0 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

B0's slack group fails on setup at SS and TT (34 of 36 items), the two rows
that ``signoff/pending`` lists; the release bars leave nothing open.
