Run 17: setup through B0's lower decision
=========================================

B0 lowers the replay end point instead of restarting when a second request is
older than the end point and replay has not reached its group. The decision
gates ``restart``, which fans out to the speculative map's update, so it sits
on A0's tightest path: the accept root had 8.4 ps of slack before the ECO. All
figures below were taken on a copy of run 15's globally routed database
(``r15c``, after its hold pass; setup -5.4 ps at SS and hold +10.0 ps at FF as
loaded) with ``make b0-layout A0_DB=build/flow/results/asap7/rru/r15c/5_1_grt.odb``
at three threads. Global-route parasitics were read before
``global_route -start_incremental``, since after it every net that is not
routed again carries only its pin load (run 14's figures were read that way).

Cause
-----

The lower terms compare the request's word with the replay word of its bank
and with ``batches_left_q``. Taking the word and bank from A0's decode of
``request_group_q`` costs 590 ps from the flop (12 cells, four of them
buffers), and the terms then add 11 levels before ``restart``. On the first
form of the layout ECO, the worst path ran::

    u_ctrl.request_group_q[1] -> u_smap.map_q[18][1]   arrival 1,971.4  required 1,463.8 ps
      A0 decode of the request bank          12 cells   590 ps
      lower terms to restart                 11 cells   482 ps
      repair buffers, A0 restart tree        11 cells   432 ps

Only 74 ps of the path is wire, so sizing alone cannot close it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Form of the decision
     - Patch cells
     - Flops
     - New-path setup at SS
     - Hold at FF
     - State
   * - Word and bank from A0's decode; the layout ECO buffers and sizes the new
       logic with start cells held dont_touch
     - 74 (112 added after repair, 89 start cells with moved pins)
     - 0
     - -1,170.9 ps before repair, -507.7 ps after
     - +72.9 ps
     - in the repository
   * - Request's distance back from the end point (``next_group_q - 1``)
       against ``3 * batches_left_q`` and the end bank's place, from registers
       only
     - 173
     - 0
     - not measured (the layout run stopped on a dead mapped cell)
     - not measured
     - over the gate limit, not kept
   * - Bank (group mod 3) and word (``21 * R[4:0]`` modulo 32 with the bank's
       replay word) decoded inside the patch, with ``restart`` built as a NAND
       of A0's late accept input and a side term
     - 118
     - 0
     - -566.8 ps before repair, -298.6 ps after
     - +78.1 ps
     - over the gate limit, not kept

Each form was proved equal to the B0 RTL by the ABC check of the patch over all
4,936 endpoints, and the B0 bench passed 16 of 16 items. The second form rests
on facts about reachable states (``next_group_q`` is one past the end point
during replay, an accepted request lies between the head and the end point),
and was compared with the RTL only by simulation of 8 seeds of 4 million
cycles. Both faster forms break the specification's limit of under 100 gates
for the change. The repository keeps the first form, which meets the gate limit
and the 300-cell limit (201 added or moved) and misses setup.

The third form's worst path still spends 229 ps in the bank tree and 466 ps in
the bank mux, word sum and carry. Three flops holding the request's bank, loaded
beside ``request_group_q``, would take the bank tree off the path (an estimate
of about 230 ps), but not bring the cell count under 100, and they need flop
support in the layout ECO (a clock leaf, a scan position and a ``clock_tree``
exception) and a proof step for registers that B0's RTL does not have. That was
not tried.

Also in this run
----------------

- The layout ECO drops a cell from its new cells when the patch removes it
  again, which stopped the second form's run.
- ``b0_end_point`` gained a request checked in the cycle that replay addresses
  its batch (restart) against one in the next batch (lower), with the end point
  at each place in its batch, and end points at group 95 and just past the wrap
  to group 0.

Not run: detailed routing of any form (``make b0-route``), B0's sign-off, and
the fault checks of the patch and layout for the two forms that were not kept.
