Wallflower-RRU integration
==========================

``rru`` is a flat hard block in ASAP7, 225.342 x 115.020 um, with its signal
pins on the north and west edges and its supply pins on M9. You place it from
its abstract LEF and time it from its Liberty views, one for the slow corner and
one for the fast corner. Signals inside the block route on M2 to M7, and M8 and
M9 carry its power grid.

A0 is signed off. Run 28 is its layout: the base layout that ``make
signoff`` routed in run 27 from a clean checkout at commit 3ce9ec3, and the
timing ECO (``make eco``) of commit 8e74aa7 on it. The slew stage buffers
only the nets over the slew or capacitance limit and moves the clock pins over
the clock slew limit to a nearer leaf of their own tree, and routes only those
nets; the threshold voltage stage swaps LVT cells for SLVT twins of the same
footprint. It is clean in routing, DRC and LVS, and meets setup, hold, slew and
capacitance at every corner in both modes (see Status). Every measured figure
on this page is from run 28's database, whose views ``make views`` writes.

Run 28's RTL restarts by copying the retirement map with the retire of its own
cycle (interface page, Restart and replay), so that a flush of the group after
a retiring one keeps that retire's writes, and its constraints raise the setup
and hold requirements at the SRAM macro inputs by 10% (Port budgets). Release
1.0's views (run 26) have neither: that layout loses those writes and can hand
out a tag that is still mapped. B0 is built on run 28's database in run 29
but is not signed off (see Revision B0).

Pins
----

Every rename, retire, recovery and free-tag pin is on the north edge, in the
rename stage's bit order, so that each lane's pins sit over its own logic. The
AHB-Lite, clock, reset and scan pins are on the west edge. The order inside each
edge is given on the Pin order page, and the floorplan places the pins from that
page, spread evenly along the core.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layers
     - Pitch
   * - North, west to east
     - Lanes 0 to 5 of ``rn_*``, ``rt_*`` and ``ft_*``, then the group-wide
       ``rn_alloc_valid``, ``rn_alloc_group``, ``rn_ready``, ``rt_group``,
       ``rt_last`` and ``rc_*``
     - 550
     - M5 and M7, alternating
     - 0.402 um
   * - West, north to south
     - ``ahb_*``, ``core_clk``, ``fabric_clk``, ``core_rst_n``,
       ``fabric_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 108
     - M4 and M6, alternating
     - 1.025 um
   * - South and east
     - None. The nine SRAM macros sit in one row along the south core edge
     - 0
     -
     -
   * - Supply
     - ``VDD`` and ``VSS``, ten shapes each (see Power grid)
     - 2
     - M9
     - 21.6 um per pair

Port widths and the meaning of each port are given on the interface page
(Ports). ``scan_en`` and ``test_mode`` must be tied to 0 in functional use.

Clocks
------

The block has two clocks, which are asynchronous to each other, and every
crossing between them is made inside the block. In functional use the
``core_clk`` period must be at most half the ``fabric_clk`` period, because the
register bridge relies on it after a fabric reset. ``fabric_clk`` can stop while
no transfer is addressed to the slave, and the core domain runs on.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Drives
     - Skew at the flops, SS / FF
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - Every unit but the AHB slave, and the nine macros
     - 34.1 / 22.4 ps
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - The AHB slave and the fabric side of the register bridge
     - 17.9 / 8.1 ps

Each clock has its own tree of BUFx12 LVT buffers, built by the block's flow.
The skews and insertion delays were measured on the routed database of run
28 with the flow's extracted parasitics and no derates (``make measure``).
From the clock pin, ``core_clk`` reaches its flops after 349.8 to 383.9 ps at
SS (mean 366.5 ps) and 201.0 to 223.4 ps at FF (mean 211.2 ps), and its
macros after 347.9 to 368.9 ps and 202.6 to 215.7 ps; ``fabric_clk`` reaches
its flops after 139.0 to 156.9 ps at SS (mean 152.2 ps) and 80.6 to 88.7 ps at
FF (mean 86.0 ps). The insertion delay is already inside the Liberty views, so balance
your tree to the clock pins of the block and not to its registers.

Resets and synchronizers
------------------------

Both resets are active low and asynchronous at the pins. Each pin is sampled by
a two-flop synchronizer on its own clock, and the synchronized reset is used
synchronously, so the clock of a domain must run while its reset is low. A
reset of one domain leaves the other running, and you need not order the two.

The reset timing below is as the interface page (Reset) gives it, and that page
is the reference when the two differ.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing
   * - Pin falls
     - The reset takes effect three ``core_clk`` cycles later in the core
       domain and two ``fabric_clk`` cycles later in the fabric domain
   * - Pin held low
     - At least three cycles of the domain's clock, so that the domain is in
       reset before the pin rises
   * - Pin rises
     - The reset ends three ``core_clk`` cycles later in the core domain and
       two ``fabric_clk`` cycles later in the fabric domain
   * - First core cycle out of reset
     - A retire or a recovery request on the pins is taken
   * - Second core cycle out of reset
     - ``rn_ready`` can first be high
   * - After a core reset
     - Tags 32 to 255 are handed out on ``ft_*`` in about 40 cycles
   * - Core reset seen by the AHB slave
     - Only when ``core_rst_n`` stays low for at least three ``fabric_clk``
       cycles. An access to a core register while the core is in reset ends
       with an ERROR response
   * - Fabric reset
     - ``ahb_hreadyout`` is low while the fabric domain is in reset

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Input
     - Clock
     - Use
   * - ``u_core_reset.u_sync``
     - ``core_rst_n``
     - ``core_clk``
     - Core domain reset
   * - ``u_fabric_reset.u_sync``
     - ``fabric_rst_n``
     - ``fabric_clk``
     - Fabric domain reset
   * - ``u_bridge.u_request_sync``
     - Bridge request from the AHB slave
     - ``core_clk``
     - Starts one register access on the core side
   * - ``u_bridge.u_ack_sync``
     - Bridge acknowledge
     - ``fabric_clk``
     - Ends the access on the AHB side
   * - ``u_bridge.u_core_reset_sync``
     - Synchronized core reset
     - ``fabric_clk``
     - Lets the AHB slave answer ERROR for core registers

Each reset pin is constrained as an input of its own clock with 40% of the
period outside the block, and its path to the synchronizer is held to one
period of that clock. Hold is not checked on either reset pin.

Timing views
------------

``make views`` writes the hand-off views of the final layout into
``build/views``. ``make views-b0`` writes the same views of the B0 layout into
``build/views/b0``, with ``rru_b0`` in place of ``rru`` in each file name. The
cell in every view is ``rru`` at both revisions.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rru.gds``
     - Layout
   * - ``rru.lef``
     - Abstract with the pins and an obstruction over the whole block on M1
       to M9
   * - ``rru_slow.lib``
     - Timing model at SS (0.63 V, 100 C), with the extracted parasitics
   * - ``rru_fast.lib``
     - Timing model at FF (0.77 V, 0 C), with the extracted parasitics
   * - ``rru.v``
     - Final netlist
   * - ``rru.spef``
     - Extracted parasitics
   * - ``rru_func.sdc``, ``rru_shift.sdc``
     - Block constraints of the functional and the shift mode

Each Liberty model is written in an OpenROAD session of its own, since with both
corners loaded the fast model took the slow corner's clock-to-output delays. The
models are written with propagated clocks, with no source latency, and without
the constraints' driving cells. You therefore give your own source latency at
the clock pins and your own drivers at the inputs, and the block's insertion
delay is counted once.

The SDC files are written by the flow from the block's constraints of each
mode, read on the final layout with its parasitics at both corners. Each port
budget names the register nearest the mean clock arrival as its reference pin,
so the files load without the sign-off command, but only with the netlist in
the same folder.

Port budgets
~~~~~~~~~~~~

A budget is the time that the logic and wires outside the block may take. It
counts from the mean arrival of the clock at the block's registers, not from
the clock pin. An input must therefore be stable no later than the budget after
the edge reaches the registers, and an output leaves you the budget to your
capturing register. The minimum delay of every port is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in func
     - Budget in shift
   * - ``rn_lkp_idx``, ``rn_alloc_valid``, ``rn_alloc_group``,
       ``rn_alloc_rec`` in, ``rn_lkp_tag``, ``rn_lkp_share``, ``rn_ready``
       out
     - ``core_clk``
     - 470 ps
     - 4 ns
   * - ``rt_*`` and ``rc_*`` in, ``ft_*`` out
     - ``core_clk``
     - 590 ps
     - 4 ns
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.25 ns
     - 4 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 470.4 ps (40%)
     - 4 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 1 ns (40%)
     - 4 ns

Both modes set 35 ps of setup uncertainty and 8 ps of hold uncertainty, a 5%
derate early and late on cells and nets, a BUFx4_ASAP7_75t_R driver at every
input and 5 fF on every output. The SRAM macros are derated by 10% each way,
since their Liberty has only a typical view. The clock-to-output delay is
scaled by 0.9 early and 1.1 late, and the setup and hold requirements at the
macro inputs are both raised by 10%, to 55 ps against the view's 50 ps.

The retire and recovery inputs are registered at the pins, and the rename
inputs have about 590 ps of logic inside the block. In run 28 every output
meets its budget, the least by 26.7 ps at ``rn_lkp_share`` (see Status).

Scan
~~~~

In shift mode (``scan_en`` and ``test_mode`` at 1) the block has eight chains.
Chains 0 to 6 run on ``core_clk`` and chain 7 on ``fabric_clk``, and every chain
inverts its data, since the scan flop has only an inverted output. In run 28 the
core chains hold 581 to 583 flops and the fabric chain 90, and a flush passed
through all eight on the routed netlist.

Power grid
----------

The grid has M1 and M2 rails under every cell row, M5 and M6 straps, M7
straps, and M8 and M9 straps over the whole core. An extra M8 pair runs along
the macro row, and each macro gets four M5 straps per rail onto its M4 supply
stripes. The block's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Shapes
     - Width
     - Extent in y
     - Centres in x
   * - ``VDD``
     - 10 vertical M9 straps
     - 1.6 um
     - 2.151 to 112.869 um
     - 16.16 um and every 21.6 um up to 210.56 um
   * - ``VSS``
     - 10 vertical M9 straps
     - 1.6 um
     - 2.151 to 112.869 um
     - 12.96 um and every 21.6 um up to 207.36 um

Each ``VSS`` strap lies west of its ``VDD`` strap with a gap of 1.6 um. M9 is the block's top
supply layer and the abstract obstructs M1 to M9, so your grid reaches the pins
from the Pad layer through V9, or continues your own M9 straps onto them.
Connect every shape of both rails and spread the vias along its length,
because the IR figures below hold each shape at the ideal supply.

IR drop
-------

The block's drop is a static estimate from its M9 pins, with all ten shapes of
each rail held at the ideal supply. Whatever your grid drops up to those pins
adds to it at every cell and macro of the block.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block
     - Limit
     - Left for your grid within 3%
   * - ``VDD``
     - 2.31% (16.2 mV)
     - 3% (21 mV)
     - 0.69% (4.8 mV)
   * - ``VSS``
     - 2.65% (18.6 mV)
     - 3% (21 mV)
     - 0.35% (2.4 mV)

Both figures are from the sign-off run of run 28, at 0.7 V. They rest on the
macros' power, which is itself an estimate.

Estimates
---------

The kit's fakeram_32x46 has a typical Liberty view only, and power analysis
counts each macro at the configured 4 mW. The figures below depend on that
view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - How the typical view enters
   * - Timing of every path that starts or ends at a macro, at SS and FF, in
       flat timing and in both Liberty models
     - The typical view is used at every corner with a 10% derate each way,
       about 240 ps clock to output at SS, and 55 ps of setup and of hold at
       the macro inputs
   * - Block power, 60.15 mW on the workload at TT (run 28)
     - 36 mW of it is the nine macros at the configured 4 mW each
   * - IR drop on both rails
     - Each macro draws its configured 4 mW

Revision B0
-----------

B0 changes one recovery rule in ``rru_replay_ctrl`` as an ECO on the routed A0
database. The ports, their widths and their timing budgets are those of A0, so
you integrate B0 with the same pins, grid and constraints. Run 29 built B0
on run 28's A0 database: 128 cells added and none of A0's moved, proved equal
to B0's synthesis, routed with no router marker, and every frozen item as in
A0. It misses setup by 471.8 ps at the slow corner and 22.9 ps at the typical
one, on the path through its new decision into the speculative map, so it is
not signed off ("SIGNOFF OPEN rru_b0 (not signed off): 28 passed; open:
slack"). Everything else passes, hold included (+1.8 ps at FF). Use B0's
views for floorplanning and timing budgets only, not as a layout to tape out.

.. list-table::
   :header-rows: 1

   * - Item
     - In B0
   * - Ports, pin shapes, pin order and edges
     - As A0, checked against the A0 database
   * - Die and core outline
     - As A0, checked against the A0 database
   * - Clock tree (its cells, their places and sinks)
     - As A0, checked against the A0 database
   * - Macros
     - Where A0 placed them
   * - Standard cells
     - At most 300 added or moved in all, checked against the A0 database

At the ports, B0 differs only in a second recovery request that arrives while
replay is still addressing batches. In A0 every accepted request restarts. In
B0 an accepted request that is older than the current end point, is not a
flush, and lies in a batch not yet addressed lowers the end point instead.
Replay then stops after the batch that holds the new end point and nothing is
read twice, so ``rn_ready`` can rise earlier than in A0 and the BATCHES counter
counts fewer batches. Lookups made while ``rn_ready`` is low can also return
other tags, which rename does not use. The interface page (A second request)
gives the rule in full.

Status
------

Run 28's sign-off, ``signoff run signoff/rru.toml -D variant=eco -j 4
--record`` on the final database of the timing ECO, ended with the verdict
"SIGNOFF PASS rru: 28 passed". The figures below are from run 28 (base layout
of run 27, RTL and flow of commit 3ce9ec3; ECO of commit 8e74aa7, variant
``eco``) unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Made by
   * - Die, core
     - 225.342 x 115.020 um, 221.022 x 110.700 um
     - Outline fixed at RTL freeze
   * - Logic cells at synthesis
     - 92,551 (102,177 with buffers and ties)
     - Run 27's synthesis of the RTL of commit 3ce9ec3, ``signoff run``
       (size)
   * - Standard cells routed, utilization
     - 103,186, 47.61% of the core with taps and macros; 9,836 SLVT (9.53%),
       23 RVT, the rest LVT
     - Run 28, routed database, ``make measure``
   * - Setup, func
     - +10.0 ps at SS, +169.1 ps at TT, +247.3 ps at FF
     - Run 28, ``signoff run``
   * - Output setup at SS
     - +26.7 ps (``rn_lkp_share``)
     - Run 28, ``signoff run``
   * - Hold
     - Met, +0.4 ps at the least, on a scan path at FF; the macro inputs held
       to 55 ps
     - Run 28, ``signoff run``
   * - core_clk skew at the flops, SS / FF
     - 34.1 / 22.4 ps
     - Run 28, ``make measure``
   * - Port register skew and clock slew
     - Met at every corner, port skew 17.1 ps at SS, clock slew 51.3 ps at TT
     - Run 28, ``signoff run``
   * - Slew and capacitance
     - No pin over 320 ps or over its capacitance limit at any corner; worst
       slew 319.7 ps at SS (``_101647_/A``), within 0.3 ps of the limit; worst
       capacitance 18.57 fF against 23.04 fF
     - Run 28, ``signoff run``
   * - Routing, DRC, LVS
     - No router marker, short or open; the deck's rules clean; no LVS short
       or open
     - Run 28, ``signoff run``
   * - IR drop
     - 2.65% at most, 18.6 mV (an estimate: the macro has a typical-only view)
     - Run 28, ``signoff run``
   * - Power on the workload at TT
     - 60.15 mW (an estimate, for the same reason)
     - Run 28, ``signoff run``

Before the ECO, run 27's base layout missed setup by 113.7 ps at SS and output
setup by 31.2 ps, with 276 pins over the slew limit and 3 clock pins over the
clock slew limit. The views of ``make views``
hold SLVT cells, so the GDS merge and any flat timing of the block need the
SLVT cell library beside the LVT and RVT ones.
