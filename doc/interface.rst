Wallflower-RRU interface
========================

This page specifies what you see at the ports and registers of ``rru``, cycle by
cycle, so that you can verify the block from it. Cycle numbers count rising edges
of ``core_clk``. A value "in cycle c" is the value during the cycle that ends with
edge c, and a register written "at the end of cycle c" shows its new value in
cycle c+1. Widths are for ``REPLAY_GROUPS`` = 3, called P below.

Ports
-----

Lane-major buses hold lane 0 in the low bits. Lookup i is lane ``i / 3``, where
``i % 3`` is 0 for source 1, 1 for source 2 and 2 for the destination.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rn_lkp_idx``
     - in
     - 90
     - core
     - 18 architectural registers of 5 bits, lookup i in bits ``5i+4:5i``
   * - ``rn_lkp_tag``
     - out
     - 144
     - core
     - 18 tags of 8 bits, registered, lookup i in bits ``8i+7:8i``
   * - ``rn_lkp_share``
     - out
     - 12
     - core
     - Share bit of each source lookup, bit ``2*lane + source``, selected
       from registers by the registered lookup tag
   * - ``rn_alloc_valid``
     - in
     - 1
     - core
     - A rename group is allocated in this cycle
   * - ``rn_alloc_group``
     - in
     - 7
     - core
     - Index of the allocated group, 0 to 95
   * - ``rn_alloc_rec``
     - in
     - 138
     - core
     - Six 23-bit records, slot s in bits ``23s+22:23s``
   * - ``rn_ready``
     - out
     - 1
     - core
     - Allocations are accepted in this cycle
   * - ``rt_valid``
     - in
     - 6
     - core
     - Retire slot j is valid
   * - ``rt_dst``, ``rt_tag``
     - in
     - 30, 48
     - core
     - Destination and new tag of retire slot j
   * - ``rt_group``, ``rt_last``
     - in
     - 7, 1
     - core
     - Group of the retiring ops, and its last op retires in this cycle
   * - ``rc_valid``, ``rc_group``, ``rc_slot``
     - in
     - 1, 7, 3
     - core
     - Recovery request: the op at (group, slot) and every older op survive. Slot 7
       asks for a flush, in which no op of the group or after it survives
   * - ``ft_valid``, ``ft_tag``
     - out
     - 6, 48
     - core
     - Freed tags to the allocator, registered, filled from lane 0
   * - ``ahb_*``
     - 
     - 
     - fabric
     - AHB-Lite slave, 32-bit data, 12-bit address
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - 
     - 850 MHz clock, and its reset, active low, asynchronous at the pin
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1, 1
     - 
     - 400 MHz AHB clock, and its reset, active low, asynchronous at the pin
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - Scan shift enable, and test mode, which blocks log writes. Both 0 in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - Scan chains, seven on ``core_clk`` (0 to 6) and one on ``fabric_clk`` (7)

The record of one op is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 22
     - valid
   * - 21:17
     - destination register
   * - 16:9
     - new tag
   * - 8:1
     - old tag (logged, not interpreted)
   * - 0
     - move flag (logged, not interpreted)

The RRU keeps the old-tag and move fields in the log only. Reference counts are
taken from the maps and the new tags.

State
-----

The state that decides every output is listed here with its reset value.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Reset
   * - ``smap[r]``
     - Speculative map, 32 tags
     - ``r``
   * - ``rmap[r]``
     - Retirement map, 32 tags
     - ``r``
   * - ``count[t]``
     - Reference count of tag t, 0 to 3
     - 1 for t < 32, else 0
   * - ``pending[t]``
     - Tag t waits for the free picker
     - 1 for t >= 32, else 0
   * - ``L[g]``, ``W[g]``
     - Live count and walk bound of group g, 0 to 6. Slots ``0..L-1`` survive,
       slots ``L..W-1`` are squashed and not yet walked
     - 0, 0
   * - ``O``
     - Oldest live group
     - 0
   * - ``N``
     - Number of live groups, 0 to 96. The youngest is ``Y = (O + N - 1) mod 96``
     - 0
   * - log
     - Record of every slot of every group, in the macros
     - undefined

Offsets count in age order from O: ``off(g) = (g - O) mod 96``. A group g is
live when ``off(g) < N``.

Reset
-----

Each reset pin is sampled by two flops of its own clock. The fabric domain is in
reset in every cycle in which the second flop holds 0, so a fabric reset takes
effect two cycles after ``fabric_rst_n`` falls and ends two cycles after it
rises. In the core domain the second flop drives one reset register for each
unit, and the domain is in reset in every cycle in which these registers hold
the reset. A core reset therefore takes effect three cycles after
``core_rst_n`` falls and ends three cycles after it rises.

In each cycle in reset, every state above takes its reset value at the end of
the cycle, and in the core domain ``rn_ready`` and ``ft_valid`` are 0 and
``rc_*``, ``rt_*`` and ``rn_alloc_*`` are ignored. For ``core_rst_n`` first high in
cycle c, the core ports behave as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Core domain
   * - c, c+1, c+2
     - In reset
   * - c+3
     - First cycle out of reset. ``rn_ready`` is 0, and a retire or a request
       presented in this cycle is taken
   * - c+4
     - ``rn_ready`` is high unless a request of cycle c+3 holds it low

Each reset pin must stay low for at least three cycles of its own clock, so that
the domain is already in reset when the pin rises. Every pipeline register that
the state above depends on (port registers, the update stage, the picker lists
and the replay and walk state) is cleared by the reset as well.

A reset of one domain leaves the other running. The event counters and every
core register belong to the core domain, and the fabric domain holds only the AHB
slave and the ID register.

Rename
------

Lookups
~~~~~~~

For lookup i in cycle c, ``rn_lkp_tag`` in cycle c+1 gives:

* the new tag of the youngest slot of an allocation accepted in cycle c whose
  record is valid and whose destination equals ``rn_lkp_idx[i]``, or else
* ``smap[rn_lkp_idx[i]]`` in cycle c.

This holds in every cycle, whether or not ``rn_ready`` is high. In a cycle in
which replay writes the map, a lookup returns the map as it stood in that cycle.
Rename only uses lookups made while ``rn_ready`` is high.

For source lookup i (lane l, source j), ``rn_lkp_share[2l + j]`` in cycle c+1 is
1 when ``refs(T) <= 2``, where T is the tag that ``rn_lkp_tag`` gives for the
lookup, and ``refs(T)`` in cycle c is the sum of

* ``count[T]`` in cycle c,
* the increments of T waiting in the update stage in cycle c (those of the
  allocation accepted in cycle c-1), and
* the increments of T from the allocation accepted in cycle c.

Decrements waiting in the update stage are not subtracted. The block registers
the test ``refs(t) <= 2`` of every tag at the end of cycle c, and in cycle c+1
selects the bit of each source lookup with the registered ``rn_lkp_tag``, so
``rn_lkp_share`` settles later in the cycle than ``rn_lkp_tag``. Rename eliminates a
move only when the share bit of its source is 1, at most one move per tag in a
group, and only when no other group is allocated and no recovery request is made
between the lookup and the allocation. A count then never passes 3.

Allocation
~~~~~~~~~~

An allocation is accepted in cycle c when ``rn_alloc_valid`` and ``rn_ready``
are both high. Groups are allocated in order. The block writes group
``g = (Y + 1) mod 96`` and expects ``rn_alloc_group`` to equal it. When it does
not, the block records a protocol error and still writes group g. At the end of
cycle c:

* for every valid record, in slot order, ``smap[dst] = new tag``, so the
  youngest slot to a register wins;
* the six records are written to the log, group g in bank ``g mod P`` at word
  ``g div P``;
* ``L[g] = W[g] = 6``, and ``N`` grows by 1;
* an increment of each valid record's new tag enters the update stage.

``rn_alloc_valid`` in a cycle with ``rn_ready`` low is ignored.

Every slot counts toward L and W, whether or not its record is valid. A request
can therefore name an op that writes no register, such as a branch, and the valid
bit alone decides whether a record is replayed or walked.

Ready
~~~~~

``rn_ready`` is a register, forced to 0 in cycles in reset. It is high in cycle
c+1 exactly when cycle c+1 is out of reset and all of the following hold:

* the core domain is out of reset in cycle c,
* ``rc_valid`` was low in cycle c,
* no replay is in progress in cycle c+1 (see Recovery),
* ``N`` after cycle c is below 96, and
* the next group to allocate after cycle c, ``(Y + 1) mod 96``, has
  ``W = L`` after cycle c.

The walk can therefore hold rename off for a few cycles after a recovery, until
it has passed the next group.

Retire
------

``rt_*`` are registered at the end of cycle c and applied in cycle c+1. In slot
order, each valid slot j releases its old tag, which is ``rt_tag`` of the
youngest valid slot before j with the same destination, or else
``rmap[rt_dst[j]]`` in cycle c+1. The old tags enter the update stage as
decrements at the end of cycle c+1. At the end of cycle c+1, ``rmap[dst]`` takes
the tag of the youngest valid slot to each destination.

When ``rt_last`` is set, group ``rt_group`` has retired. At the end of cycle c+1,
``O = (rt_group + 1) mod 96`` and N falls by 1. A ``rt_last`` with N = 0, or with
``rt_group`` other than O, is recorded as a protocol error, and then O and N are
left as they were. ``L`` and ``W`` of the group are not changed.

Recovery
--------

Request check
~~~~~~~~~~~~~

``rc_*`` are registered at the end of cycle 0, and the request (G, s) is checked
in cycle 1 against the state of cycle 1, which includes an allocation of cycle 0
and excludes a retire of cycle 0 (that one is applied in cycle 1). The request
is accepted when ``off(G) < N`` and ``s < L[G]``, or when it is a flush (below).
Otherwise it is ignored, counted as rejected, and ``rn_ready`` is high again in
cycle 2 if nothing else holds it low. A request with ``rc_group`` above 95 is
ignored and counted as rejected.

An accepted request updates the group state at the end of cycle 1:
``L[G] = s + 1``, ``L[g] = 0`` for every live g with ``off(g) > off(G)``
(that is, ``off(G) < off(g) < N``), ``N = off(G) + 1``, and W is unchanged.
Groups that are not live keep their L, so a retired group is never walked. Squashed slots are thus exactly those
with ``L <= slot < W``. When a retire with ``rt_last`` is applied in the same
cycle 1, O also advances and N is reduced by 1 after that.

A flush
~~~~~~~

A request with ``s = 7`` is a flush. It squashes group G and every younger
group, so that no logged op survives, and it is used when the oldest op that has
not retired must itself be squashed (a fault on the first op of a group, say).
G must be the oldest live group after the retire of the check cycle, that is, O
of cycle 1, or ``O + 1`` when a retire with ``rt_last`` for group O is applied in
cycle 1. A flush is accepted when G is that group and is live. With no live
group there is nothing to squash, and the request is ignored like any other that
names no live op. The core must not retire a part of group G in the cycle before
a flush of G.

An accepted flush sets ``L = 0`` for G and every younger live group and leaves
``N = 0`` once the retire of the cycle is applied. It restarts with ``k = 0`` and
``n = 0``, so no batch is read, the copy alone gives ``smap``, and replay is in
progress in the restart cycle only. The walk starts at G in cycle
t+1, and ``rn_ready`` is high from cycle t+2 (cycle 3 for a request in cycle 0).

Restart and replay
~~~~~~~~~~~~~~~~~~

An accepted request restarts recovery in cycle 1 (the one exception is the B0
rule below). A restart in cycle t:

* copies ``rmap`` into ``smap`` at the end of cycle t, with the writes of the
  retire applied in cycle t,
* takes O of cycle t as the replay start O', sets the end point to (G, s) and
  sets ``k = off(G) + 1`` (0 for a flush) and ``n = ceil(k / P)`` batches,
* discards every batch addressed before cycle t, so no earlier batch writes the
  map after cycle t, and
* stops the walk and moves its start to G.

Batch j (j from 0 to n-1) holds groups ``O' + P*j + a`` for a from 0 to P-1, in
age order a, each from its own bank, and is addressed in cycle t+j. In cycle
t+j+1 the macros return the batch. Each group keeps the slots below its mask,
which is ``L[g]`` of cycle t+j for groups older than G, ``s + 1`` for G, and 0
for groups past G. A record is applied when it is valid and below its mask. The
kept records, 6P of them, are registered at the end of cycle t+j+1. In cycle
t+j+2, for every register r written by a kept record, ``smap[r]`` takes the new
tag of the youngest such record (the latest group, then the highest slot), at
the end of the cycle. A batch with no kept record for r leaves ``smap[r]`` as
it was.

The last batch is written at the end of cycle t+n+1, and ``rn_ready`` is high
from cycle t+n+2. Replay is in progress from cycle t through cycle t+n+1. For a
request in cycle 0, rename reads the recovered map in cycle ``n + 3``, which
meets the bound of ``ceil(k/3) + 3`` cycles. A full log (k = 96) is read in 32
cycles. With k = 96, lookups return the recovered map from cycle ``n + 3``, and
``rn_ready`` stays low until a retire leaves N below 96.

Lookups during replay follow the rule of Lookups, so they return the copy, and
then the map as each batch leaves it.

A second request
~~~~~~~~~~~~~~~~

A request that is accepted while a replay or a walk is in progress restarts in
its own check cycle, by the same rule. In A0 every accepted request restarts.

In B0, an accepted request (G2, s2) in check cycle t2 only lowers the end point
when all of the following hold in cycle t2:

* replay is still addressing batches, that is, the batch addressed in cycle t2
  is not the last,
* (G2, s2) is not a flush,
* (G2, s2) is older than the end point (G, s): ``off'(G2) < off'(G)``, or
  ``G2 = G`` and ``s2 < s``, where ``off'`` counts from O', and
* G2 lies in a batch after the one addressed in cycle t2.

Lowering sets the end point to (G2, s2) and the walk start to G2, keeps the
copy, O' and every batch in flight, and leaves replay to stop after the batch
that holds G2. The group state is updated as for any accepted request. Any
other accepted request restarts.

Requests in consecutive cycles are checked one after the other, each against the
state that the one before left.

The walk
~~~~~~~~

The walk returns the tags of squashed ops. It is enabled from the cycle after the
last batch is addressed (cycle t+n for a restart in cycle t, and t+1 after a
flush) up to the cycle
before the next restart, and it starts at the group G of the end point. Each enabled cycle, while some group has ``W > L``, the
walk visits one group V:

* if ``W[V] = L[V]``, it moves on to V+1;
* if an allocation is accepted in the same cycle into the bank of V, it waits
  and visits V again in the next cycle;
* otherwise it reads V from the log, sets ``W[V] = L[V]`` at the end of the
  cycle, and moves on to V+1.

Every valid record of a read group whose slot lies in ``L..W-1`` (the values
before the read) releases its new tag. The decrements enter the update stage at
the end of the cycle after the read. A walk read that has been made is never
discarded. The walk stops when no group has ``W > L``.

Reference counts
----------------

Count updates enter the update stage at the end of a cycle and change the counts
at the end of the next one. In a cycle the stage holds up to 18 updates: six
increments of an allocation, six decrements of a retire and six of a walk read.
For each tag, ``count`` takes ``count + increments - decrements``. A result over
3 leaves 3, and one below 0 leaves 0. Either case sets a sticky error bit, and
each cycle with such a case is counted. When a count that was above 0 ends at 0, ``pending`` of the
tag is set at the end of the same cycle.

Free picker
~~~~~~~~~~~

Tags are handed out in segments of 32 (tags ``32s`` to ``32s + 31``). Each
segment has a list of up to six candidate tags in ascending order. In each
cycle:

* the lists are read in segment order, and the first six entries, or fewer,
  are registered to ``ft_valid`` and ``ft_tag`` from lane 0 up, and removed from
  their lists;
* every segment whose list was empty at the start of the cycle takes its lowest
  six pending tags, or fewer, as its new list, and clears their ``pending``
  bits.

When a set and a clear of one ``pending`` bit meet in one cycle, the set wins.

A tag whose ``pending`` bit reads 1 in cycle c can join a list at the end of
cycle c and reach ``ft_*`` in cycle c+2. After reset, tags 32 to 255 are handed out in
about 40 cycles.

AHB-Lite
--------

The slave answers 32-bit accesses at word addresses ``ahb_haddr[11:2]``. Every
access with ``ahb_hsize`` other than 2 ends with an ERROR response, and nothing
is written. ID answers with no wait state. Every other register lives in the
core domain and is reached by a four-phase handshake, which holds
``ahb_hreadyout`` low for at most 5 ``fabric_clk`` periods plus 6 ``core_clk``
periods (7 ``fabric_clk`` cycles at the rated clocks), including the wait for
the acknowledge of the previous access to fall. Unmapped addresses read 0 and
ignore writes, and count as core registers for the reset rule below. ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` are
registered. An ERROR response is the usual two cycles, with ``ahb_hreadyout``
low and then high, and ``ahb_hresp`` high in both.

``ahb_hreadyout`` is low while the fabric domain is in reset. A transfer can still
be addressed to the slave in reset when ``ahb_hready`` comes from another slave,
and the slave records nothing of it. In the first cycle out of reset the slave
therefore ends any data phase that waits on it with an ERROR response, and a
write that ended so may or may not have taken effect. A write addressed while
the slave was in reset never does. When ``ahb_hready`` is high in that cycle, no
data phase waits on the slave, and a transfer addressed in that cycle or later
completes normally. When it is low, the slave gives the ERROR response in the next
two cycles, even if the data phase that waits belongs to another slave. A transfer
addressed in the first of these cycles, when that other slave's transfer ends,
completes normally.

Outside its own data phases the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low, so that it never holds a bus that combines the ready outputs of
its slaves. This holds in every cycle except those in reset, the first cycle out of
reset and the ERROR response after it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52525530
     - 31:8 0x525255, 7:4 ``REPLAY_GROUPS``, 3:0 zero
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - 0 COUNT_ENABLE (counters count when 1); 1 CLEAR (writing 1 clears every
       counter, reads 0). Bits 31:2 read 0 and ignore writes
   * - 0x008
     - STATUS
     - RO
     - 0x1 from the second cycle out of reset
     - 0 ``rn_ready``; 1 replay in progress (from the restart cycle through the
       last map write); 2 walk pending (some group has ``W > L``); 14:8 O;
       22:16 N
   * - 0x00C
     - ERROR
     - W1C
     - 0x0
     - 0 count overflow; 1 count underflow; 2 protocol error. An error of the
       cycle of a W1C write stays set
   * - 0x010
     - RECOVERIES
     - RO
     - 0
     - Accepted recovery requests
   * - 0x014
     - REJECTED
     - RO
     - 0
     - Ignored recovery requests
   * - 0x018
     - BATCHES
     - RO
     - 0
     - Batches addressed by replay
   * - 0x01C
     - WALK_READS
     - RO
     - 0
     - Groups read by the walk
   * - 0x020
     - ALLOCATIONS
     - RO
     - 0
     - Accepted allocations
   * - 0x024
     - FREED
     - RO
     - 0
     - Tags handed out on ``ft_*``
   * - 0x028
     - COUNT_ERRORS
     - RO
     - 0
     - Cycles in which some count saturated at 0 or 3
   * - 0x02C
     - SCRATCH
     - RW
     - 0
     - 32 bits with no function

The core side makes each access in one ``core_clk`` cycle, and a write takes
effect at the end of it. A read returns STATUS as it is in that cycle, bit 2 of
ERROR with the protocol errors up to the cycle before, and every counter other
than COUNT_ERRORS with the events up to two cycles before. Bits 0 and 1 of
ERROR hold the saturations of counts that changed up to three cycles before,
and COUNT_ERRORS those up to four cycles before.

The counters are 32 bits wide and wrap. They count events of the cycles in
which COUNT_ENABLE is 1. In a cycle with both an event and CLEAR, CLEAR wins.
Writes to read-only registers are ignored. A write to CTRL changes COUNT_ENABLE,
and CLEAR acts in the cycle of the write.

An access to a core register while the core domain is in reset, and one that a
core reset cuts off, ends with an ERROR response, and a write that ended so may
or may not have taken effect. The fabric side takes the core reset from one of
the core's reset registers through two flops of ``fabric_clk``, so it never sees
the core domain out of reset before the core registers are, and an access that
starts within two ``fabric_clk`` cycles after the core domain leaves reset can
still end with ERROR. A core reset shorter than three ``fabric_clk``
cycles may go unseen by the fabric side. An access in flight then completes
with OKAY, a write may or may not take effect, and the data of a read is
undefined.

After a fabric reset the slave waits until the acknowledge from the core side
reads low before it raises a new request. With clocks that meet the limit in
the integration notes (Clocks), an access cut off by a fabric reset therefore
cannot complete the next one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Allocation and walk on one bank in one cycle
     - The allocation writes and the walk reads that group one cycle later
   * - Lookup and allocation of the same cycle
     - The lookup returns the allocation's new tag (youngest slot wins)
   * - Several slots of one allocation to one register
     - The highest slot wins, in the map and in lookups
   * - Several slots of one retire to one register
     - The highest slot wins in ``rmap``, and each slot releases the tag of the
       one before it
   * - Allocation in the request's cycle
     - The group is logged and counted, then squashed by the request, and the
       walk returns its tags
   * - Retire in the request's cycle
     - Applied in the check cycle, and the copy holds its writes. O' is O
       before it, so the replay applies that group again, which gives the same
       result
   * - Retire in the copy's cycle
     - Applied in the next cycle, so the copy takes the map before it, and the
       replay applies the groups that it retires
   * - Retire during replay or walk
     - Applied as usual, since neither reads ``rmap``
   * - Requests in consecutive cycles
     - Checked in order, each in its own check cycle
   * - Second request during replay
     - A0 restarts. B0 lowers the end point or restarts, as above
   * - Second request during the walk
     - Restarts. Slots that the first request squashed and the walk has not read
       keep ``W > L``, so the new walk reads them
   * - Several count updates to one tag in a cycle
     - Summed in one step, with saturation at 0 and 3
   * - Request for an op that is not live
     - Ignored and counted as rejected, with ``rn_ready`` low for one cycle
   * - AHB access and core reset
     - ERROR response, as above
   * - Reset of one domain
     - The other domain runs on. The core domain sees a fabric reset only as a
       gap in accesses, and the fabric side answers ERROR for core registers
       while the core domain is in reset
