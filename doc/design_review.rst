Wallflower-RRU design review
============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case. The
table gives the fix that the plan and the specification now carry, and the test
or run that shows it fixed. Test names are runs of the top-level testbench
(``+test=NAME``), whose vectors come from the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A group with branches in slots 1 and 3 and a move in slot 4 that shares
       T2. Recovery at (G, 3) walks slots 4 and 5, then recovery at (G, 1)
       walks slot 4 again and frees T2 while r2 still maps to it
     - serious
     - Live count L and walk bound W per group. A request sets L only, and the
       walk covers slots L to W-1 and then sets W = L
     - ``recovery``: the same two requests, checked on ``ft_*`` and the share
       bits
   * - R2
     - Three eliminated moves from r1 give T1 a fourth reference, which a 2-bit
       count cannot hold
     - serious
     - ``rn_lkp_share`` per source lookup, 1 at two references or fewer,
       counting the lookup cycle's allocations. Rename eliminates at most one
       move per tag per group, only on a 1
     - ``full_log`` (share bit 0 at three references), ``random_moves``
   * - R3
     - Group B is looked up in the cycle that group A allocates and misses A's
       write
     - serious
     - Lookups forward the same cycle's allocation, youngest slot first
     - Every run checks ``rn_lkp_tag`` every cycle; ``recovery`` looks up a
       group in its predecessor's allocation cycle
   * - R4
     - A registered ``rn_ready`` falls only two cycles after the request, so
       rename allocates while batch 0 reads every bank
     - serious
     - The ready flop takes ``rc_valid`` from the pin, so ``rn_ready`` is low
       from the cycle after the request
     - Every run checks ``rn_ready`` every cycle and drives allocations while
       it is low
   * - R5
     - The kit's macro model ORs a write into the old word, so a word rewritten
       96 groups later reads back merged
     - serious
     - The project's own macro model overwrites, and sign-off names it as the
       macro's model
     - Every run wraps the group index and replays or walks rewritten words
   * - R6
     - With P = 3, O = 0 and request (0, 5), batch 0 writes the squashed groups
       1 and 2 into the map
     - serious
     - The request sets L = 0 for younger live groups before batch 0 is masked,
       and each batch's masks come from L and the end point
     - ``recovery``: request (O, 5) with two younger groups writing the same
       registers
   * - R7
     - A second request arrives while the walk is past its group, and the walk
       resumes past it, so squashed tags leak
     - serious
     - The walk restarts at the request group after every accepted request and
       visits every group with W > L. Rename is held off a group with W > L
     - ``recovery`` and ``collisions``: second requests during the walk
   * - R8
     - In B0, lowering the end point must not copy or discard, but the copy and
       the discard were driven from the request inside the map and merge
     - serious
     - One restart signal from ``rru_replay_ctrl`` drives the copy, the discard
       and the walk restart. B0 changes only the choice between restart and
       lowering
     - Structure of ``rru_replay_ctrl``
   * - R9
     - With ``core_rst_n`` asserted alone, gated map flops keep old tags while
       the counts mark tags 32 to 255 free
     - serious
     - Every clock gate has the domain's synchronized reset ORed into its enable
     - ``reset_core``: core reset during replay, walk and tag hand-out, then
       the map must read back as the identity
   * - R10
     - A macro at 4 mW drops about 40 mV from a distant M8 strap, against
       21 mV allowed, and the macro power was counted twice
     - serious
     - An M8 pair along the macro row, four M5 straps per rail over each macro,
       and a run-time macro Liberty without internal power
     - The static IR run of ``signoff run`` on run 09's routed block: 2.31% on
       VDD and 2.66% on VSS, under 3% (estimates, since the macro has a
       typical-only view)
   * - R11
     - A fabric reset pulse with acknowledge high lets the next access take the
       old acknowledge and old data
     - minor
     - After a fabric reset the slave waits for acknowledge to read low before
       it raises a request
     - ``reset_fabric``
   * - R12
     - A request for an op that an earlier request squashed replays squashed
       groups
     - minor
     - The request updates Y and L in the cycle after it, and a request outside
       the live range or at ``s >= L`` is ignored and counted
     - ``random_requests`` and ``recovery`` (requests for ops that are not live)
   * - R13
     - The budget table assumed 1,020 ps for register to register logic at SS
     - minor
     - Budgets recomputed with SDFH clock to QN and the 5% derate (about 950 ps)
     - The plan's Sizes and margins, and the placed timing run
   * - R14
     - The cell estimate and the first outline were too small, and twelve
       macros did not fit one row at P = 4
     - minor
     - Estimates and outline recomputed, and P = 4 uses two rows of six
     - The first synthesis run in the run records
   * - R15
     - A single-stage first-six picker over 256 bits is about 30 gate levels
     - minor
     - Two-stage picker: 32-tag segments keep lists of six, then the first six
       entries in segment order
     - ``workload`` (224 tags handed out after reset) and the placed timing run

Later cases
-----------

A later reading of the plan against the requirements found the cases below.
Each was worked through the specification and the RTL of the time, and each now
has a directed test in the case named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - With P = 3, after the log has wrapped, only group 10 is live, and groups
       11 and 12 still hold retired records with L = W = 6. Request (10, 5)
       reads all three in batch 0, and a mask taken from L alone applies the
       retired records over the recovered map
     - serious
     - None needed in the specification or RTL, which already mask every group
       of the last batch past the end point to 0 by its place after O'
     - ``recovery`` (wrapped end point)
   * - R17
     - Group 7 writes registers in slots 0 to 4 and holds a branch in slot 5.
       With L set from the highest valid record, L = 5 and a request at the
       branch (7, 5) is ignored, so rename goes on with wrong-path mappings
     - serious
     - Every allocation sets L = W = 6, and the valid bit alone says whether a
       slot holds a mapping
     - ``recovery`` (request at a slot without a destination, and at a group
       with no valid record)
   * - R18
     - A fault on the first op of group O must squash every logged op. The
       port names the youngest survivor, which lies in a retired group, so no
       request could recover the map
     - serious
     - Slot 7 asks for a flush of the oldest live group after the retire of
       the check cycle: the map is copied from ``rmap``, no batch is read and
       the walk starts at that group
     - ``recovery`` (flush alone, beside a retire, during a replay, and three
       that are ignored)
   * - R19
     - With ``ahb_hready`` from another slave, a write addressed while the
       fabric side is still in reset is not recorded, and its data phase ends
       with OKAY once ``ahb_hreadyout`` rises, so the write is lost
     - moderate
     - In the first cycle out of reset, with ``ahb_hready`` low, the slave
       ends the waiting data phase with ERROR
     - ``reset_fabric`` (writes addressed in both reset cycles and in the
       first cycle out)
   * - R20
     - If W = L were set only once the walk's decrements are made, the walk
       could hold ``rn_ready`` low past the latency bound
     - serious
     - None needed. W = L is set at the end of the walk's read cycle, so the
       group after the end point is free in cycle ``n + 2`` and ``rn_ready``
       rises in cycle ``n + 3``
     - Every case: the generator stops when ``rn_ready`` rises later than
       ``ceil(k/3) + 3`` cycles after an accepted request with fewer than 96
       live groups, and the testbench checks each marked bound

Later changes
-------------

Two changes after the first full pass altered the architecture: the core reset
now reaches each unit through a register of its own, and the reference counts'
update stage registers match counts rather than pairwise compares. Both were
reviewed in the same way, by a reviewer with only the requirements, the plan,
the interface specification and the changes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - Allocation and walk decrements of one tag in one stage cycle were driven
       in few slot pairs, so 30 of the 153 update-lane pairs were never met.
       After reset, slot 0 allocates tag 5 while a walk read returns tag 5 in
       slot 0: the count must stay 1, and a walk lane that ignores the
       allocation lanes in its first-slot flag frees tag 5 onto ``ft_tag`` two
       cycles later
     - moderate
     - A directed sweep that meets an allocation and the walk read of a
       squashed move of the same tag in every slot pair
     - ``shared_tags``: all 36 slot pairs and 153 of 153 lane pairs, and the
       generator stops on a missed pair
   * - R22
     - The seven core reset copies are top-level registers of no unit, so the
       floorplan rules that name units do not place them. A copy left beside
       the synchronizer would rebuild run 07's net from the west strip to 829
       control endpoints
     - moderate
     - The placer puts each copy at the centre of its own unit's loads.
       ``flow/regions.tcl`` puts each copy in its unit's region
     - Placement of run 11: no path from a reset copy among the 97 failing
       endpoints
   * - R23
     - The verification page names the surviving share-flag mutants by a line
       of ``rru_refcount.sv`` that now holds other logic
     - minor
     - Name the staged-increment term (``held``) instead of a line
     - The mutant run of the merged RTL (28 of 30 and 19 of 20)
