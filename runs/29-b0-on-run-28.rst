Run 29: B0 on run 28's A0 database
==================================

What was run
------------

A clone of the repository, with ``build/`` holding run 28's A0 (final database
of the ``eco`` variant) and the B0 synthesis that run 28 had made of the head
RTL, ran ``make b0-patch``, ``make b0-layout`` and ``make signoff-b0`` (B0's
detailed routing, views, scan flush, measurements and ``signoff run
signoff/rru_b0.toml --record``) at commit 0c37231. The clone moved to commit
bb54197 while the router ran, so the sign-off step read its B0 configuration,
whose only change is the regenerated comment of the empty [frozen] except
list. The hold stage of commit 0472dd0 (``make b0-hold``) followed, then the
rest of ``make signoff-b0`` by hand: views, scan flush, measurements and
sign-off. Everything ran at 8 threads.

Why run 28's patch failed
-------------------------

The root of A0's accept tree is a NAND of two nets, and B0's restart needs the
restart form of one of them, that net without lower. Gates that AND both nets
on their own pins get the restart form there. Every other load of that side
net was left on its accept form. On run 28's netlist one such load,
``_165134_/A2`` (AO32), ANDs the side net with a copy of the other input that
is not in its buffer tree, and feeds ``u_smap.map_q[29][2]``. Left on accept,
it kept A0's next state in cycles where B0 lowers, so the patch's own
simulation and ABC both refuted that endpoint in all six rounds. More cycles
could not help, since no label on the side net came from simulation.

Commit 0c37231 labels each load of the side net by moving it alone to the side
without lower, as the accept loads are labelled. One that no cycle moves stays
on accept, so a counterexample from ABC can still move it in a later round.
The root's driver itself keeps the accept form. The patch then matched B0 in
simulation and ABC proved all 4,936 endpoints in round 1::

    root driver input _032068_: side loads by role: accept 4, restart 112
    patch: 80 cells added (0 flops), 94 cells moved, 0 cells removed, 94 pins reconnected; added + moved = 174
    simulation: 0 of 4936 endpoints differ from B0 []
    ABC proves all 4936 endpoints of the patched A0 equal to B0 in round 1

The fault mode's wrong patch
----------------------------

``make b0-patch-fault`` must see ABC refute a patch with one accept load moved
to restart. With the first accept load in name order, ``_121251_/B``, ABC
proved the wrong patch equal to B0, so the target failed: that load's two
forms differ in no reachable state. Commit bb54197 takes the first accept load
whose move the simulation sees at an endpoint (``_122214_/B``), and ABC then
refuted ``u_ctrl.group_live_q[55]``. ``make b0-layout-fault`` (A0's netlist
unpatched) was refuted at three address pins of
``u_log.bank[0].sram[1].u_macro.u_ram``.

Layout and routing
------------------

The layout ECO legalized the 80 new cells at most 1.97 um from their targets,
and ABC proved the globally routed database's netlist equal to B0. Its own
timing, on global-route parasitics, read the new decision's paths at
-567.8 ps before repair and -362.0 ps after, at SS, with hold at 70.6 ps on
the new paths and 0.3 ps overall. Detailed routing ended at 0 markers after
1,599, 451, 360, 18, 1, 1 and 0 (32 minutes), with 126 cells added and 546
nets rerouted. Macros and clock tree matched A0's.

First sign-off of B0
--------------------

::

    SIGNOFF FAIL rru_b0 (not signed off): 28 passed; failed: slack

Setup missed by 471.9 ps at SS (715 endpoints) and 23.0 ps at TT (11), both
through the new decision and both listed in ``signoff/pending``. Hold missed by
0.43 ps at FF in both modes, on the scan path from
``u_refcount.count_q[2][5]`` to ``u_refcount.pending_q[66]``/SI, which run 28's
A0 met. B0's route rerouted 546 nets, A0's own among them; which wire moved
this path was not traced. Everything else passed, with ``eco_cells`` at 126.

Hold stage
----------

``make b0-hold`` (commit 0472dd0) reads sign-off's extraction of B0's final
database and puts a BUFx2 in front of each register input under 1 ps of hold
slack at FF whose setup slack is over 100 ps, then routes the changed nets::

    b0_hold: u_refcount.pending_q[66]$_SDFF_PP1_/SI at -0.43 ps of hold slack, 1010.1 ps of setup slack
    b0_hold: u_refcount.walk_tag_q[33]$_DFF_P_/SI at 0.37 ps of hold slack, 970.9 ps of setup slack
    b0_hold: 4 nets to route again: _001532_ _002998_ b0_hold_net_122338 b0_hold_net_222339

Its first session stopped at legalization, since the script passed the
buffers' timing objects instead of their names and the detailed placer left
both buffers on their registers (DPL-0033). The second session routed the four nets to 0 markers after 126, 96,
97, 6, 6 and 0 (39 minutes), and the final database's macros and clock tree
still matched A0's.

Sign-off of B0
--------------

``signoff run signoff/rru_b0.toml --record``::

    SIGNOFF OPEN rru_b0 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Setup still misses by 471.8 ps at SS (716 endpoints, 174.7 ns in all) and
22.9 ps at TT (11 endpoints), on ``u_ctrl.request_group_q[4]`` to
``u_smap.map_q[0][4]``, and is +211.5 ps at FF. Hold is +1.8 ps at FF, on the
scan path into ``u_refcount.pending_q[110]``. Slew, capacitance, clock slew
(51.3 ps), port skew (16.8 ps), routing, DRC, LVS, IR (2.65%) and power
(60.14 mW) pass, and ``frozen`` finds ports, pins, outline, clock tree and
placement as in A0. The scan flush passed on all 8 chains. ``make measure``:
core_clk skew 34.7 / 22.2 ps at SS / FF, insertion 366.6 / 211.2 ps mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (release 1.0)
     - Run 29, first sign-off
     - Run 29, after the hold stage
   * - Setup at SS / TT (ps)
     - -575.1 / -82.8
     - -471.9 / -23.0
     - -471.8 / -22.9
   * - Endpoints missing setup at SS
     - 513
     - 715
     - 716
   * - Hold at FF (ps)
     - +0.3
     - -0.43
     - +1.8
   * - ``eco_cells``
     - 110
     - 126
     - 128

Not done
--------

A0 and B0 come from separate steps on run 27's base layout, not from one
``make signoff`` of a clean checkout. B0's setup through its new decision is
still open.
