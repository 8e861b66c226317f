Run 14: B0 netlist patch by named nets
======================================

B0 turns the replay control's ``restart = accept`` into
``restart = accept & ~lower`` and adds a ``lower`` branch to the remaining
batch count (``eco/b0_replay_ctrl.patch``). In A0's flat netlist ``accept`` and
``restart`` are one buffer tree, and the restart term reaches about 500
endpoints: every map bit, the merge, the control and the macro addresses. Two
earlier patches failed the 300-cell goal. Copying the fan-in cones of the
changed registers from B0's synthesis added 3,624 cells, since resynthesis
restructures every cone behind ``restart``. A patch that moved pins without
knowing which loads were restart loads added 1,083 cells, and ABC refuted it.

Method
------

B0's synthesis keeps ``accept``, ``restart``, ``lower`` and ``lower_left`` as
named nets (``(* keep *)`` in the B0 patch). ``eco/b0_patch.py`` then:

- writes the netlist of A0's database (``make b0-netlist``) and finds the
  accept tree in it by simulation signatures. It is rooted at a NAND2, so it
  carries the inverse of ``accept``;
- judges every load of the tree as an accept load or a restart load by random
  simulation against B0, and gives loads that no cycle exercises the role of the
  endpoints they reach;
- maps the lower term, the restart gate and the count mux onto A0's own nets
  (``eco/b0_lower.v``), clones the one load that serves both roles, and picks
  the cheapest set of pins to move in the buffer tree;
- proves every endpoint of the patched netlist against B0's synthesis with ABC
  (``cec``), with registers, macros and clock gates cut. An undecided proof
  fails the script.

``eco/b0_layout.tcl`` (``make b0-layout``) applies the patch to the routed
database: it creates the cells, reconnects the pins by name, legalizes the new
cells with every start cell locked, destroys the wires of changed nets only, and
routes them globally. It then proves the database's own netlist again and runs
``eco/b0_frozen.py``, the project's check of macros and clock tree against the
start database.

Figures
-------

On run 12's routed database (variant ``r13``) and, for the mechanics, on its
globally routed variant ``r12``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r12``
     - ``r13``
   * - Cells added
     - 71
     - 71
   * - Cells whose pins moved
     - 100
     - 100
   * - Cells removed, flops added
     - 0, 0
     - 0, 0
   * - Nets routed again (new and changed)
     - 133
     - 132
   * - Start cells moved by legalization
     - 0
     - 0
   * - Endpoints proved equal to B0
     - 4,936
     - 4,936
   * - Macros, clock cells and sinks unchanged
     - 9, 505, 4,798
     - 9, 505, 4,798

The 171 cells added or changed are inside the 300-cell goal. On the synthesized
netlist of run 11 the same method gave 70 cells added and 210 moved; the flow's
repair merges the accept tree into fewer, larger nets, so fewer pins move on the
routed database. One repair buffer has to be cloned, which gives the 71st cell.
The 8 scan outputs are left out of the proof, since the layout drives them from
the chains while the RTL ties them low, so 4,936 of 4,944 endpoints are
compared. Each proof took 10 to 14 minutes.

The fault checks were seen to fail: moving one accept load to the restart net
(``make b0-patch-fault``) is refuted at ``u_ctrl.next_word_q[1]``, the
unpatched netlist (``make b0-layout-fault``) is refuted in 1.5 minutes, and
``b0_frozen.py`` fails on a copy with one macro and one clock buffer moved. The
``[frozen]`` except list is empty, written by ``eco/b0_except.py``, because the
ECO moves and removes no start cell.

Not finished
------------

- Detailed routing of the patched database was started with two threads and
  stopped after 12 minutes, before its first pass reached 10%, to leave memory
  to the sign-off run. No B0 GDS exists, and ``signoff run signoff/rru_b0.toml``
  has not been run on a layout.
- Setup on the new logic misses badly. With global-route parasitics, the worst
  slack read -671 ps in the ECO's session on ``r13`` and -1,008 ps in a fresh
  session on ``r12``, against -184.5 ps before the ECO. The restart and lower
  terms add about 12 logic levels, and two new nets drive 48 and 28 loads from
  an INVx1 and an OR2x2 without buffering. The new cells need buffering and
  sizing in the layout ECO.
- The in-session readings above were taken after ``global_route
  -start_incremental``. From then on, every net that is not routed again
  carries only its pin load, so the launch clocks read early and both figures
  are wrong. Read before the incremental route, the unrepaired patch gives
  -1,043.0 ps of setup and +71.6 ps of hold on run 15's globally routed
  ``base`` database (A0 as loaded: -5.4 ps and +10.0 ps). The -33.5 ps hold
  figure below came from the same reading.
- Hold read -33.5 ps in the ECO's session on ``r13``. On ``r12`` the same
  reading was -35.5 ps in session and +10 ps in a fresh session. A fresh
  reading on ``r13`` was not taken.
- Whether sign-off's ``[frozen]`` placement check counts fill cells that the ECO
  removes and places again was not checked.
