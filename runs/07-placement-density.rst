Run 07: placement density 0.56
===============================

Made with the RTL of commit 01e1a9a and the flow of run 06, with
``PLACE_DENSITY`` lowered from 0.62 to 0.56. The aim was to spread cells to about
the core's utilization (48% at floorplan), so that detailed routing finds more
M2 pin access than in run 05. The run was stopped at the start of the clock tree
and placed again at 0.62 (run 08).

Setup at the slow corner after detailed placement, with ideal clocks
(``make timing-place``), and the global placer's own figure:

.. list-table::
   :header-rows: 1

   * - Density
     - Global placement WNS (ps)
     - Detailed placement WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - HPWL at overflow 0.19 (dbu)
   * - 0.56 (this run)
     - -586.2
     - -488.2
     - -525.4
     - 3,055
     - 662,472,051
   * - 0.62 (run 08, same RTL)
     - -39.1
     - -39.6
     - -0.49
     - 49
     - 633,701,606

The wire grew by only 4.5%, but the timing-driven placer lost the refcount
unit's structure. The worst path runs from ``u_refcount.same_q`` to
``u_refcount.pending_q`` through 30 cells. Single loads there carry 15 to 20 fF of
wire, with slews up to 264 ps::

    1   19.7  264.2  114.6  860.9 ^ _134956_/Y (NAND3x1_ASAP7_75t_L)
    1   15.8  204.6  107.9 1551.0 ^ _162394_/Y (OAI21x1_ASAP7_75t_L)
                            -488.2   slack (VIOLATED)

The core reset's fan-out to ``u_ctrl`` (829 endpoints, -389.6 ps) and the port
paths into ``u_regs`` and ``u_smap`` missed as well. The density stays at 0.62.
Routability is left to the global-route reductions of run 06.
