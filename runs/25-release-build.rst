Run 25: make signoff from a clean checkout
==========================================

What was run
------------

A clean clone of the repository, with ``build/`` linked to an empty folder,
ran ``make finish`` at commit a9d7c4a; no later commit changes an input of
the flow up to that stage. Its first detailed route was killed by the kernel for want
of memory while another sign-off run shared the machine, and ``make finish``
was started again from that stage. The clone was then brought to commit
2b06ddf, which changes no input of the flow up to ``make finish``, and ran
``make signoff``: the timing ECO with its slew stage (commit 3ae5189), the views, the scan
flush, the measurements and the sign-off of ``rru``, beside B0's synthesis,
patch and layout ECO, and then B0's detailed routing, views, scan flush,
measurements and sign-off.

The sign-off step of ``rru`` was stopped a minute after it started, because its
pending list still named the capacitance pin that the slew stage had removed.
An electrical-only run on the same database
(``signoff run signoff/rru.toml -D variant=eco --only electrical``) had just
reported the slew pins below, the pending list was corrected (commit
a853cf3), and the step's own command, ``signoff run signoff/rru.toml -D
variant=eco -j 4 --record``, was run again by hand in the clone.

The base layout
---------------

``make finish`` wrote a final database byte for byte equal to run 22's (both
SHA-256 ``fbf691fa...``), with the router's markers falling to 0 after nine
passes as in runs 21 and 22.

The timing ECO
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Slew stage: targets
     - 361 pins over a limit on 53 nets in sign-off's extraction of the base
       layout (360 over the slew limit, and ``_129188_/Y`` over its
       capacitance limit)
   * - Slew stage: repair
     - 59 cells added (49 by ``repair_design``; 10 that split the loads of
       ``net18728``, ``net14489`` and ``net14095``, which repair had left over
       the limit), 11 cells resized, 4 start cells moved by legalization; no
       target or changed net over a limit on global-route parasitics after the
       first round
   * - Slew stage: routing
     - 123 nets with their wires destroyed, 711 rerouted in all, 6,923 um of
       global route with no overflow; the router ended with 0 markers after
       eight passes (3,777, 770, 536, 33, 15, 14, 14 and 0) in 43 minutes at
       8 threads
   * - ``make wire-growth`` after the slew stage
     - 0 nets over 1.5 times and 20 um longer (``_046690_``, 176.9 um in run
       24, came out at 50.9 um, was 45.9 um); the nets in both databases
       5,435 um shorter in all; the reroute step was not needed
   * - Threshold voltage stage
     - 4 pins over a limit at its start, 3 drivers swapped; setup -88.47 ps at
       its start and +10.65 ps after three rounds, hold +1.19 ps; 7,443 cells
       SLVT (7.15% of 104,154 logic cells, 9.47% of cell area)

Sign-off of ``rru``
-------------------

::

    SIGNOFF OPEN rru (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record item is not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 22
     - Run 25
   * - Setup at SS / TT / FF
     - +5.5 / +167.9 / +248.8 ps
     - +6.5 / +167.5 / +248.0 ps
   * - Hold, least over corners and modes
     - +1.1 ps
     - +1.4 ps (FF)
   * - Pins over the 320 ps slew limit at SS / TT / FF
     - 182 / 142 / 172, worst 462.6 ps
     - 3 / 2 / 1, worst 344.6 ps at ``_150206_/A``
   * - Pins over their capacitance limit
     - 1 (``_129188_/Y``, 23.23 fF against 23.04 fF)
     - 0
   * - Power on the workload
     - 60.16 mW
     - 60.14 mW
   * - IR drop
     - 2.31% VDD, 2.65% VSS
     - 2.65% at most (18.5 mV); estimates, the macro has a typical-only view
   * - Clock skew at the flops, SS / FF (``make measure``)
     - 74.9 / 47.2 ps
     - 75.1 / 47.3 ps; port skew 38.0 ps and clock slew 50.4 ps in sign-off
   * - Cell area, utilization
     - 11,009.1 um2, 47.88%
     - 11,016.4 um2, 47.91%
   * - Routed wire
     - 932,074 um
     - 930,801 um, 1,408,410 vias

Routing, DRC, LVS, slack (36 of 36 items), clocks, power, IR, bench, coverage,
mutants, gate-level simulation and every other group passed. The scan flush
passed on every chain of the final netlist.

What is left, and why
---------------------

The three pins sit on one route. ``net15634`` ran 201.5 um from
``place15635`` (BUFx5) at x = 167.6 um to loads as far west as x = 35.7 um.
Repair put one repeater (``wire22239``, BUFx4f) beside the driver's end, at
x = 159.9 um, which still drives 164.6 um of wire to four loads, and the
global-route parasitics read it under the limit, so no later round took it.
This is the third attempt at the block's slew pins, after the rerouting ECO of
runs 19 and 20 and the threshold voltage ECO of run 22; it took them from 182
to 3 at SS and removed the capacitance pin. ``signoff/pending`` lists the three
pins with this cause.

B0
--

``make signoff`` then built B0 on A0's final database of this run, with the B0
scripts of commit a9565bd and the routing step of commit 98ee9d7, whose router
waited 8 minutes for memory while A0's sign-off ran. A slack and electrical
run on B0's final database (``--only electrical,slack``), while B0's views
were written, gave the figures of B0's pending setup rows (commit f2b92bf),
which the clone took before B0's sign-off started.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (on run 22's database)
     - Run 25
   * - Cells added, moved, removed, resized; flops
     - 114, 0, 0, 0; 0
     - 110, 0, 0, 0; 0 (89 start cells with moved pins)
   * - Proof
     - ABC, 4,936 endpoints equal to B0
     - ABC, 4,936 endpoints equal to B0
   * - Routing
     - 465 nets rerouted, 181 destroyed; 0 markers after five passes
     - 443 nets rerouted, 177 destroyed; 0 markers after eight passes
       (1,407, 336, 288, 43, 22, 11, 11 and 0), 38 minutes at 8 threads
   * - Setup at SS / TT / FF
     - -571.1 / -82.7 ps / met
     - -576.7 / -83.8 / +175.2 ps (514 endpoints at SS)
   * - Hold, least
     - +1.8 ps
     - +0.7 ps
   * - Slew pins at SS / TT / FF
     - A0's 182 / 142 / 172
     - A0's 3 / 2 / 1
   * - Power, IR drop (estimates)
     - not compared here
     - 60.13 mW, 2.65%

::

    SIGNOFF OPEN rru_b0 (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every frozen item passes (6 of 6), and ``eco_cells`` is 110 of 300. The scan
flush and the measurements passed on B0's netlist. ``make signoff`` ended with
``signoff: rru OPEN`` and ``signoff: rru_b0 OPEN`` and failed, as it must
while either level is open.

Release bars
------------

``signoff run signoff/rru.toml -D variant=eco --release`` on A0's database::

    SIGNOFF FAIL rru (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open, so the three slew pins fail there.

``signoff run signoff/rru_b0.toml --release`` on B0's database::

    SIGNOFF FAIL rru_b0 (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults
