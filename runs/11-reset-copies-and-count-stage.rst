Run 11: reset copies and the new count stage, placed
=====================================================

Made with the RTL of commit 2156c02 and the flow of commit a0d4e47, from a new
synthesis, in the outline fixed at RTL freeze. Against run 09's RTL:

- each unit takes the core reset from a register of its own (commit 30092dd),
  since in run 07 the reset net from the synchronizer alone missed setup by
  389.6 ps on 829 endpoints of ``rru_replay_ctrl``;
- the counts' update stage registers first-slot flags and match counts by kind,
  and nets them after the register (commit 2156c02), since run 07's worst path
  ran from ``same_q`` to ``pending_q`` through 30 cells.

The flow is run 09's: timing- and routability-driven global placement at
density 0.62, with one site of padding in legalization.

Figures
-------

Setup at the slow corner after detailed placement, with ideal clocks
(``make timing-place``, functional mode):

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells at synthesis
     - Cell area placed (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - 09 (RTL of commit 01e1a9a)
     - 98,801
     - 12,155 (50%)
     - -40.9
     - -0.55
     - 48
   * - 11 (RTL of commit 2156c02)
     - 93,023
     - 11,351 (46%)
     - -30.5
     - -1.11
     - 97

The counts lost about 4,700 cells and the whole netlist 5,800. Setup is inside
the 5% of the period (59 ps) that a placement must meet before the clock tree.
The failing endpoints are port paths into the map (69, worst -30.5 ps from
``rn_alloc_rec[133]`` to ``u_smap.map_q[10][2]``), port paths into the counts
(19, -20.6 ps) and paths inside the counts (9, -30.1 ps). No path from a reset
copy fails, and no path ends in ``rru_replay_ctrl``::

    start unit -> end unit             worst (ps)  endpoints
    port -> u_smap                          -30.5         69
    u_refcount -> u_refcount                -30.1          9
    port -> u_refcount                      -20.6         19

Not run
-------

The clock tree, routing and sign-off were not run on this RTL. Whether the
changes let the density come down, which is what they are for, was not judged
here.
