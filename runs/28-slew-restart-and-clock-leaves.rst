Run 28: the timing ECO on run 27's base layout, with the router restarted in a new session
=========================================================================================

What was run
------------

A clone of the repository at commit 8e74aa7, with ``build/`` holding run 27's
base layout (RTL and flow of commit 3ce9ec3, final database SHA-256
``4eea9cce96de27ae``), ran ``make eco-run``, then ``make signoff-a0``,
``make views-write FLOW_VARIANT=eco`` and ``make picture``, at 8 threads.
Commits 55f10aa, b2806af and 8e74aa7 change only the ECO: a detailed route
that stops with DRT-1231 lists the pin's net and the pass runs again in a new
session (``scripts/eco_retry.sh``), and the slew stage moves register clock
pins over 65 ps at SS to the nearest leaf of their own clock gate.

What was found
--------------

- Run 27's stall: a second ``detailed_route`` in the same session kept the
  stopped route's state. Its first pass began at the stopped route's 611
  markers and its 64 passes ended on the same 611.
- Slew stage, first pass: 279 pins over a limit on 55 nets, and three clock
  pins of ``clknet_leaf_6_u_refcount.list_clk`` at 83.8 to 103.0 ps at SS.
  They moved to ``clknet_leaf_20`` and ``clknet_leaf_16`` of the same gate,
  whose drivers stand 5.7 to 8.9 um from them. 56 cells added, 6 resized,
  1 moved; 121 nets with their wires destroyed, 653 rerouted.
- Session 1 stopped with DRT-1231 on ``u_regs.counters[4].value[7]``
  (net ``_005239_``) after markers 3,561 and 677 (31 min). Session 2
  destroyed that net's wires and routed to 0 markers: 3,561, 677, 503, 28,
  9, 9, 0 (43 min). No net grew over 1.5 times and 20 um.
- Second pass: no pin over a limit and no clock pin over 65 ps.
- Threshold voltage stage: setup +10.0 ps, hold +0.4 ps in its own timing;
  9,836 cells SLVT (9.53%).
- A first trial (commit b2806af) put the far clock pins behind a BUFx12
  instead. The buffer and its 120 um input wire made
  ``u_refcount.list_valid_q[1][9]`` 84 ps later at FF, and four hold paths
  into the three flops fell to -34 ps. That result was not signed off.

Sign-off of A0
--------------

``signoff run signoff/rru.toml -D variant=eco -j 4 --record``::

    SIGNOFF PASS rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +10.0 / +169.1 / +247.3 ps at SS / TT / FF; output setup +26.7 ps;
hold +0.36 ps at FF (scan path into ``u_refcount.walk_tag_q[33]``); no slew
or capacitance pin over (worst 319.7 ps at SS); clock slew 51.3 ps at TT;
port skew 17.1 ps; routing, DRC and LVS clean; IR 2.31% / 2.65%; power
60.15 mW. The scan flush passed on all 8 chains. ``make measure``: core_clk
skew 34.1 / 22.4 ps at SS / FF, insertion 366.5 / 211.2 ps mean.

B0
--

``make b0-place`` stopped in ``make b0-patch``: no patch proved equal to B0
in six rounds. ABC refuted ``u_smap.map_q[29][2]`` in every round, and the
patch's own simulation showed the same endpoint. B0 was not laid out, routed
or signed off on this database. Its cause was not traced.
