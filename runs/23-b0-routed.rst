Run 23: B0 routed on A0's ECO database
======================================

What was run
------------

``make b0 NUM_CORES=4``, with the B0 scripts of commit a9565bd, on run 22's database
(``build/flow/results/asap7/rru/eco/6_final.odb``), the first time that B0 was
routed in detail: B0 synthesis, the netlist patch and its proof, the layout
ECO, ``make b0-route`` (changed in commit 5ce80c3 and not run before) and
``make b0-frozen``. Then ``make b0-except A0_RUN="run 22"``,
``signoff run signoff/rru_b0.toml -j 8``, the scan flush on B0's final
netlist, and the same sign-off again with ``--record`` to write B0's first
figures to ``runs/signoff.csv``. ``make views`` and ``make views-b0`` then wrote both revisions' views. B0's
measurements were not run.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Patch
     - 74 cells added, 0 flops, 89 start cells with moved pins, 0 removed
   * - Proof
     - ABC proved all 4,936 endpoints of the layout's netlist equal to B0
   * - After repair of the new logic
     - 114 cells added (74 and 40 buffers), no start cell moved, resized or
       removed; 9 start cells that buffering had resized were put back
   * - Routing
     - 465 nets rerouted, 181 of them with their wires destroyed first; the
       router ended with 0 markers after 54 minutes at 4 threads
       (1,528, 409, 384, 15 and 0 after its five passes)
   * - Frozen items
     - ``b0_frozen.py``: the 9 macros and the 591 clock cells with their 4,883
       sinks as in the start database, no new flop
   * - New-path setup at SS
     - -493.5 ps after repair on global routes; -571.1 ps in the flow's final
       report (TNS -235.5 ns), from ``u_ctrl.request_group_q[3]`` into
       ``u_smap``
   * - Hold at FF
     - +1.2 ps in the flow's final report

The worst path is the one that runs/17 analysed: A0's decode of the request's
bank and word, the lower terms, and A0's ``restart`` tree, which fans out to
the speculative map and the bank addresses. The threshold voltage ECO of A0
cut A0's part of it only a little (run 17 read -507.7 ps on global routes).

Sign-off
--------

::

    SIGNOFF FAIL rru_b0 (not signed off): 27 passed; failed: slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

The record check failed only because ``runs/signoff.csv`` had no row for
``rru_b0`` yet. Every frozen item passes with an empty except list (ports,
clock tree, pins, pin order, outline and placement against run 22's
database), and the ``eco_cells`` goal reads 114 of at most 300. Equivalence,
bench (16 items), coverage, mutants, gate-level simulation, routing, DRC, LVS,
clocks, IR (2.31% and 2.65%) and power (60.15 mW on ``b0_workload``, an
estimate) pass. The scan flush passed on all 8 chains.

.. list-table::
   :header-rows: 1

   * - Item
     - A0, run 22
     - B0, run 23
   * - Setup at SS, func
     - +5.5 ps
     - -571.1 ps, 509 of 8,818 endpoints, 235.5 ns in all
   * - Setup at TT, func
     - +167.9 ps
     - -82.7 ps, 283 endpoints
   * - Setup at FF, func
     - +248.8 ps
     - +169.4 ps
   * - Output setup at SS
     - +16.5 ps
     - +16.9 ps
   * - Hold at FF
     - +1.1 ps
     - +1.8 ps
   * - Slew and capacitance
     - 182 pins at SS, 1 capacitance pin
     - the same pins
   * - Cell area, wire
     - 11,009 um2, 932,074 um
     - 11,025 um2, 934,120 um

``signoff/pending`` lists B0's two setup items and A0's slew and capacitance
pins under ``rru_b0``. The run with ``--record`` then gave::

    SIGNOFF OPEN rru_b0 (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

with the same figures, and wrote B0's 17 rows to ``runs/signoff.csv``.

The picture ``23-b0-routed.png`` shows B0's routed layout in the colours of
``doc/placed.png``. The 114 new cells lie in the replay control's room
(30.996, 14.04 to 116.316, 39.42 um) and are not marked.
