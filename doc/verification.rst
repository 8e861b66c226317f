Wallflower-RRU verification
===========================

The block is verified against the reference model in ``model/rru_model.py``,
which was written from the interface specification and steps the core domain
cycle by cycle. ``model/gen_cases.py`` plays a rename stage and a reorder buffer
against the model, keeps their rules (groups in order, allocation only while
``rn_ready`` is high, at most one eliminated move per tag in a group and only on a
share bit of 1, retire in order), and writes each case to ``tests/cases`` as
stimulus, expected outputs, a mask of undefined outputs and a list of AHB
transfers. The testbench ``tb/rru_tb.sv`` drives the vectors, compares every
output in every cycle, runs the AHB transfers from its own fabric-side process,
and ends with BENCH PASS or BENCH FAIL. Its bus has one other slave, and the
slave of the current data phase drives ``ahb_hready``. In every cycle outside the
slave's own data phases the bench checks that ``ahb_hreadyout`` is high and
``ahb_hresp`` low, except in reset and in the cycles that answer it.

You regenerate the cases with ``python3 model/gen_cases.py`` from the project
root. The generator fails when a case misses a goal it was written for, or when
the model hands out on ``ft_*`` a tag that either map still holds (tags released
by a deliberate protocol error aside). ``--fault NAME`` makes cases from a model
with a known fault, so that you can see the bench fail.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``workload``
     - Sustained rename, retire and recovery traffic. Prints the full replay
       length and the latency excess, and gives the activity for power
   * - ``recovery``
     - Requests at slots 0 and 5, k = 1, second requests during replay and
       during the walk, the scenarios of R1, R6 and R7. A window of twelve
       groups, each cut at an even slot, slides once around the log, so that
       every group is replayed with an odd L in the head batch and in a later
       batch, where its top kept slot is the last write of its register
   * - ``collisions``
     - Allocation against the walk on one bank, requests in consecutive cycles,
       retire in the request's and the copy's cycles, allocation in the
       request's cycle. After a core reset, a flush of group 1 beside the
       retire of group 0, each with one op (r5 and r6), where the generator
       also checks that r5 reads group 0's tag from the third cycle after the
       request and that r5's old tag is handed out once
   * - ``full_log``
     - A request with 96 surviving groups, and three references to one tag
   * - ``reset_core``
     - Core reset alone during replay, walk and tag hand-out. Counted from the
       cycle in which ``core_rst_n`` rises, a retire and a request in the last
       cycle in reset and in the first cycle out of it, and an allocation in the
       first cycle with ``rn_ready`` high
   * - ``reset_fabric``
     - Fabric reset pulses during AHB traffic, and a transfer in the first fabric
       cycle after the reset. Transfers on either side of another slave's
       transfer, which inserts up to 15 wait states, or spans a fabric reset and
       ends 0 to 6 cycles after the pin rises
   * - ``registers``
     - Every register read and written, ERROR for sizes other than a word and for
       core registers while the core is in reset
   * - ``random_requests``, ``random_moves``
     - Random traffic with frequent requests, and with moves over a small pool of
       registers
   * - ``shared_tags``
     - Long random traffic that passes every tag through every update lane, with
       several updates of one tag in one cycle. It ends with allocations that
       eliminate a move of a shared tag in the cycle after the walk reads a
       squashed move of the same tag, so that the increment and the decrement meet
       in the update stage, in all 36 pairs of allocation and walk slots. The two
       references left are then released one retire apart
   * - ``walk_bounds``
     - Even and odd walk bounds in every group, and a retire meeting a move or a
       walk of one shared tag in all slot pairs

The eleven runs take about 7 s of simulation together (6.9 s in the bench check
on commit bdec84a). The bench check takes at most twelve runs, and the B0 bench
already has twelve, so a new case has to join an existing run. On the RTL of
commit 01e1a9a the sign-off command measured 99.12% of lines and 99.12% of
branches, and its mutant draw caught 28 of 30 over all modules and 19 of 20 in
control logic. On commit 10e0a96, whose RTL is that of commit 8ebf6a3, it
measured 99.15% of lines and 99.10% of branches, and its mutant draw caught 28
of 30 and 19 of 20. On commit a34c368 (the RTL of commit 3ce9ec3) it measured
the same four figures.

Netlist and layout tests
------------------------

Three scripts of the project check what the sign-off command does not. Each was
run once on a bad input and failed there.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Bad input that it failed on
   * - ``tests/scan/run.sh``
     - Traces the eight chains from ``scan_in`` to ``scan_out`` in the netlist,
       then shifts a PRBS pattern of the chain's length plus 64 bits through
       each in Icarus at 100 MHz with ``scan_en`` and ``test_mode`` high, and
       compares every bit that leaves the chain, allowing for the inversion of
       SDFH's QN
     - ``--break 3`` rewires one SI pin of chain 3, and the trace and the flush
       both fail (313 of 641 bits wrong)
   * - ``scripts/measure_clocks.py``
     - Insertion delay and skew of each clock at the flops, macros and clock
       gates, one corner a session
     - The placed database before the tree, on which no register has a clock
       buffer
   * - ``scripts/measure_cells.py``
     - Threshold voltage mix by count and area, and the utilization
     - The synthesized database, with no cell placed, and a copy with an
       ``INVx2_ASAP7_75t_SRAM`` cell

On the routed netlist of run 26 the flush passed on all chains: seven
``core_clk`` chains of 581 to 583 flops and one ``fabric_clk`` chain of 90. The
kit's RVT models stand in for the LVT cells, which have the same logic, and
each scan flop gets a 50 ps clock-to-output delay so that the zero-delay clock
tree does not race.

The B0 revision is checked by the same bench on a patched copy of the RTL
(``make b0-function``). Six cases from the model with the B0 rule replace their
A0 versions where the outcome differs, and ``b0_end_point`` drives requests that
lower the end point twice in one replay, at the last batch and across the
bank's word wrap. It also checks a request in the cycle that replay addresses
its batch, which restarts, against one in the next batch, which lowers, with
the end point at each place in its batch, and end points at group 95 and just
past the wrap to group 0. On the B0 RTL of commit a34c368 the sign-off command
measured 99.15% of lines and 99.10% of branches, with mutants at 28 of 30 and
20 of 20 (``make b0-function``).

Known weaknesses
----------------

The mutants below survive. None of them changes an output under the rules that
rename and the reorder buffer keep, as far as the reasoning below goes. A
proof was not attempted.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no legal test shows it
   * - Bridge access strobe repeated while acknowledge is high
     - The repeated access writes the same value, or clears the same bits, in a
       cycle the specification leaves open. Only a core reset ending in one
       exact core cycle would show it
   * - ``rn_ready`` ignoring ``W > L`` of the next group
     - The walk starts at the request group two cycles before ``rn_ready`` can
       rise and then stays ahead of allocation, so the next group is never
       pending while rename waits for it
   * - Bit 9 of the RECOVERIES counter (control draw)
     - Needs 512 accepted requests in one run, longer than the runs

The B0 draw leaves the first two, and its control draw caught every mutant.
The two mutants in the draw that reach the share flag through ``held``, the
staged-increment term of the share flag in ``rru_refcount``, are caught in both
revisions by ``shared_tags`` and its B0 copy.

Of the 153 pairs of update lanes that can carry one tag in one cycle,
``shared_tags`` and ``walk_bounds`` together cover all 153, and the generator
prints the count. Random traffic leaves 30 of the 36 allocation-and-walk pairs,
which need a move of a tag in the cycle after the walk reads a squashed copy of
it, and the sweep at the end of ``shared_tags`` reaches all 36. The generator
stops when the sweep misses one. A copy of the RTL in which the first-slot flags
of walk slots 1, 2 and 4 ignore the allocation lanes passed every run except
``collisions`` before the sweep was added, and now also fails ``shared_tags`` in
the sweep, which sees the tag handed out on ``ft_tag`` one cycle early. The same
change on every walk slot already failed ``workload``, ``collisions`` and
``shared_tags``.

No bench runs at ``REPLAY_GROUPS`` = 4. A trial build of the bench with the
parameter at 4, on cases from the model at 4, disagreed with the model from the
first replay in ten of the eleven runs, with the RTL before and after the change
to the restart's copy alike. The cause was not traced. The flush beside a retire
passed there on the current RTL and failed on the one before the change.

The bench reads the counters only when the core side is quiet, so the cycle in
which an event is counted is not checked. The minimum reset pulse of three
cycles is assumed by the bench and not tested below it.
