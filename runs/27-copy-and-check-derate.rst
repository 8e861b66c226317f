Run 27: make signoff with the restart's new copy rule and the macro check derate
================================================================================

What was run
------------

A clean clone of the repository at commit 3ce9ec3, with ``build/`` linked to an
empty folder, ran ``make signoff`` at 8 threads. Commit 3ce9ec3 changes two
inputs of the flow. ``rru_rmap`` drives the restart's copy from the map with
the retire of the cycle applied, in place of its map registers, so the copy
mux of each of the 256 speculative map bits now follows the retire merge. Both
mode constraints add ``set_timing_derate -cell_check`` of 1.10 early and late
on ``fakeram_32x46``, which raises the macro's setup and hold requirements from
50 ps to 55 ps (checked in OpenSTA on the floorplan database, at the SS corner,
on ``wd_in[0]`` of one macro: 55.00 ps both, 50.00 ps both with the constraints
before).

The run stopped in the timing ECO, so ``make signoff`` signed off neither
level, built no B0 and wrote no view.

The base layout
---------------

Synthesis gave 102,186 cells in Yosys's count (run 26's RTL: 102,912 in sign-off's). Global routing had no
overflow, and the flow's repair left -0.22 ps of setup and +10.0 ps of hold at
that stage. The detailed router's markers after each pass were 52,446, 14,242,
13,792, 889, 108, 15, 9, 9 and 0, in 1 h 35 min (peak 34.0 GB); the flow's
final report gave ``wns max -113.69`` and ``tns max -43516.23`` (run 26's
base: -91.72 ps and -20.94 ns). The final database's SHA-256 begins
``4eea9cce96de27ae``.

A full ``signoff run signoff/rru.toml -D variant=base -j 4`` on the base
layout, run by hand in the clone after the timing ECO stopped:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 27 base
     - Run 21 (run 26's base layout)
   * - Setup at SS, func
     - -113.69 ps, ``u_rmap.ret_group[5]`` to ``u_smap.map_q[13][4]``;
       1,397 of 8,818 endpoints miss, 42.16 ns in all
     - -91.725 ps; 909 endpoints, 21.54 ns
   * - Output setup at SS
     - -31.2 ps at ``rn_lkp_share[9]``, 7 of 253
     - -35.21 ps, 8 of 253
   * - Hold, least
     - +3.9 ps (SS, from ``scan_in[4]``); no macro input among the worst
       paths under the 55 ps requirement
     - +5.9 ps
   * - Pins over the 320 ps slew limit, SS / TT / FF
     - 276 / 101 / 96, worst 399.7 ps at SS (``_198202_/A1``)
     - 330 at SS
   * - Clock slew
     - 90.9 ps at TT on 3 of 4,159 clock pins
       (``u_refcount.list_valid_q[1][9]``), over the 60 ps limit
     - met

::

    SIGNOFF FAIL rru (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, DRC, LVS, IR, power (59.69 mW), parasitics, bench, coverage, mutants,
gate-level simulation and the structural groups passed. The slack group failed
only on setup and output setup, and the electrical group only on slew. The
clock slew miss is new, since run 26's base layout met it. The record group
compares with run 26's figures in ``runs/signoff.csv`` and failed on setup
slack and wire length (975,315 um against 930,775 um), as a different layout
must; this run was not recorded. Cell area is 10,938 um2, and sign-off's
size check counts 102,177 synthesized cells.

The slew stage
--------------

The first pass found 279 pins over a limit on 55 nets in sign-off's extraction
of the base layout (run 26: 361 on 53). Repair added 56 cells, resized 6 and
moved 1, and global routing found none of the 117 changed nets over a limit.
Detailed routing then ran twice:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router markers after each pass
   * - 1
     - 3,761, 696, then DRT-1231 in the third pass (no access point on
       ``u_regs.counters[4].value[7]$_SDFF_PP0_/D``, a pin that the ECO did not
       touch); the wires of its net ``_005239_`` were destroyed
   * - 2
     - 4,372, 1,305, 1,186, then 611 in every later pass

The stage ended after 82 minutes with 611 markers, 424 of them on the nets of
the change: 224 metal spacing, 199 shorts, 127 end-of-line keep-out, 31 cut
spacing, 25 end-of-line spacing and 5 cut shorts, spread over the die; 187 of
them are against ``VDD`` or ``VSS``, several of those on the roots of gated
clock trees (``clknet_0_*``). The procedure went on without stopping. Run 26's
first pass, on another layout, ended at 0 after eight passes with no DRT-1231.
The cause of the stall was not found.

The second pass read sign-off's extraction of that result: setup -111.61 ps,
hold +0.34 ps, and one pin over the slew limit (``_101647_/A``, 324.3 ps on
``_002099_``). It stopped at once with ``eco_slew: no timing pin
u_rmap.map_q\[10\]\[4\]$_SDFF_PP0_/SI on _002099_``: the database keeps the
backslashes of the instance name and the timer drops them, so the lookup of
the load pin failed.

What it decided
---------------

Commit 6a0b829 mends the lookup (both keys drop the backslashes; on this run's
slew database all four pins of ``_002099_`` then match) and makes an ECO's
detailed route fail when markers are left, so that a stalled route stops
``make eco`` at once. The stall itself is open, so the RTL of commit 3ce9ec3
has no signed-off layout.
