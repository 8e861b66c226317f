# Recovery unit reference model

import copy
from dataclasses import dataclass, field

GROUPS = 96
REGISTERS = 32
TAGS = 256
SLOTS = 6
FLUSH_SLOT = 7
LOOKUPS = 18
SEGMENT = 32
LIST_DEPTH = 6
HANDOUT = 6
COUNT_MAX = 3

# known-bad behaviours, to show that the bench catches them
FAULTS = {
    "walk_without_bound": "the walk releases every slot from L up, so a group is walked twice",
    "share_ignores_flight": "the share bit counts only the settled count",
    "lookup_without_forward": "lookups miss the allocation of their own cycle",
    "ready_late": "rn_ready falls only in the second cycle after a request",
    "log_or_write": "the macro model ORs a write into the old word",
    "batch_past_end": "the last batch keeps the live slots of groups past the end point",
    "walk_resumes": "a new request leaves the walk where it was",
    "map_keeps_reset": "a core reset alone leaves the speculative map as it was",
    "reset_early": "the core enters and leaves reset a cycle early, as if the synchronizer reset every unit",
    "copy_before_retire": "a restart copies the retirement map without the retire of its own cycle",
}

EVENT_NAMES = ["recoveries", "rejected", "batches", "walk_reads",
               "allocations", "freed", "count_errors"]

REGISTER_ADDRESSES = {
    "ID": 0x000, "CTRL": 0x004, "STATUS": 0x008, "ERROR": 0x00C,
    "RECOVERIES": 0x010, "REJECTED": 0x014, "BATCHES": 0x018,
    "WALK_READS": 0x01C, "ALLOCATIONS": 0x020, "FREED": 0x024,
    "COUNT_ERRORS": 0x028, "SCRATCH": 0x02C,
}


def make_record(dst, new_tag, old_tag=0, move=0, valid=1):
    return (valid << 22) | (dst << 17) | (new_tag << 9) | (old_tag << 1) | move


def highest_slot(records):
    highest = 0
    for slot, record in enumerate(records):
        if record_fields(record)[0]:
            highest = slot + 1
    return highest


def record_fields(record):
    return ((record >> 22) & 1, (record >> 17) & 31, (record >> 9) & 255,
            (record >> 1) & 255, record & 1)


@dataclass
class CoreInputs:
    lookup: list = field(default_factory=lambda: [0] * LOOKUPS)
    alloc_valid: int = 0
    alloc_group: int = 0
    alloc_records: list = field(default_factory=lambda: [0] * SLOTS)
    retire_valid: list = field(default_factory=lambda: [0] * SLOTS)
    retire_dst: list = field(default_factory=lambda: [0] * SLOTS)
    retire_tag: list = field(default_factory=lambda: [0] * SLOTS)
    retire_group: int = 0
    retire_last: int = 0
    request_valid: int = 0
    request_group: int = 0
    request_slot: int = 0
    reset_n: int = 1
    test_mode: int = 0


@dataclass
class CoreOutputs:
    lookup_tag: list = None      # None where undefined
    lookup_share: list = None
    ready: int = None
    free_tags: list = None       # tags on ft_* from lane 0, None if undefined


@dataclass
class Replay:
    start: int
    origin: int
    group: int
    slot: int
    batches: int
    addressed: int = 0


class RecoveryUnit:
    """Core domain of the unit, one call of step() per core_clk cycle."""

    def __init__(self, rule="a0", replay_groups=3, faults=()):
        assert rule in ("a0", "b0")
        assert replay_groups in (3, 4)
        assert set(faults) <= set(FAULTS)
        self.rule = rule
        self.P = replay_groups
        self.faults = set(faults)
        self.cycle = 0
        # two synchronizer flops and the units' reset copies
        stages = 2 if "reset_early" in self.faults else 3
        self.sync = [None] * stages
        self.known = False
        self.log = [None] * GROUPS
        self.reset_state()
        self.known = False

    # reset values
    def reset_state(self):
        self.smap = list(range(REGISTERS))
        self.rmap = list(range(REGISTERS))
        self.count = [1 if t < REGISTERS else 0 for t in range(TAGS)]
        self.pending = [0 if t < REGISTERS else 1 for t in range(TAGS)]
        self.L = [0] * GROUPS
        self.W = [0] * GROUPS
        self.O = 0
        self.N = 0
        self.lists = [[] for _ in range(TAGS // SEGMENT)]
        self.stage_inc = []
        self.stage_dec = []
        self.walk_release = []
        self.stage_lanes = []
        self.walk_lanes = []
        self.last_lanes = []
        self.retire_q = None
        self.request_q = None
        self.replay = None
        self.in_flight = []
        self.walk_group = 0
        self.walk_from = None
        self.ready_q = 0
        self.free_q = []
        self.lookup_q = None
        self.share_q = None
        self.count_enable = 1
        self.error_bits = 0
        self.counters = {name: 0 for name in EVENT_NAMES}
        self.scratch = 0
        self.last_events = {}
        self.last_newly_free = 0
        self.last_walk_wait = False
        self.last_accepted = None
        self.last_restart = False
        self.last_walk_read = None
        self.last_alloc = None
        self.last_k = None

    # reset synchronizer and copies
    def in_reset(self):
        return self.sync[-1] == 0

    def sample_reset(self, reset_n):
        self.sync = [reset_n] + self.sync[:-1]

    def offset(self, group, origin=None):
        return (group - (self.O if origin is None else origin)) % GROUPS

    def live(self, group):
        return self.offset(group) < self.N

    def youngest(self):
        return (self.O + self.N - 1) % GROUPS

    def next_group(self):
        return (self.O + self.N) % GROUPS

    def walk_pending(self):
        return any(self.W[g] > self.L[g] for g in range(GROUPS))

    def replay_active(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        replay = self.replay
        if replay is None:
            return False
        last = replay.start + replay.batches + 1 if replay.batches else replay.start
        return replay.start <= cycle <= last

    def outputs(self):
        if not self.known or self.sync[-1] is None:
            return CoreOutputs()
        if self.in_reset():
            return CoreOutputs(self.lookup_q, self.share_q, 0, [])
        return CoreOutputs(self.lookup_q, self.share_q, self.ready_q,
                           list(self.free_q))

    # one core cycle
    def step(self, inputs):
        outputs = self.outputs()
        cycle = self.cycle
        self.last_events = {}
        self.last_newly_free = 0
        self.last_walk_wait = False
        self.last_accepted = None
        self.last_restart = False
        self.last_walk_read = None
        self.last_alloc = None
        self.last_k = None

        if self.sync[-1] is None:
            self.sample_reset(inputs.reset_n)
            self.cycle += 1
            return outputs

        if self.in_reset():
            kept = list(self.smap)
            self.reset_state()
            if "map_keeps_reset" in self.faults and self.known:
                self.smap = kept
            self.known = True
            self.lookup_q = None
            self.share_q = None
            self.sample_reset(inputs.reset_n)
            self.cycle += 1
            return outputs

        P = self.P
        O, N = self.O, self.N
        events = {name: 0 for name in EVENT_NAMES}
        errors = 0

        # retire registered last cycle
        retire = self.retire_q
        retire_release = []
        retire_lanes = []
        rmap_next = list(self.rmap)
        if retire is not None:
            written = {}
            for j in range(SLOTS):
                if retire["valid"][j]:
                    dst = retire["dst"][j]
                    retire_release.append(written.get(dst, self.rmap[dst]))
                    retire_lanes.append((SLOTS + j, retire_release[-1]))
                    written[dst] = retire["tag"][j]
            for dst, tag in written.items():
                rmap_next[dst] = tag

        # request check
        accepted = None
        if self.request_q is not None:
            group, slot = self.request_q
            oldest = O
            if retire is not None and retire["last"] and N > 0 and retire["group"] == O:
                oldest = (O + 1) % GROUPS
            if slot == FLUSH_SLOT:
                fits = group == oldest and self.offset(group) < N
            else:
                fits = self.offset(group) < N and slot < self.L[group]
            if fits:
                accepted = (group, slot)
                events["recoveries"] += 1
            else:
                events["rejected"] += 1

        # allocation
        alloc = None
        increments = []
        increment_lanes = []
        if inputs.alloc_valid and self.ready_q:
            group = (O + N) % GROUPS
            if inputs.alloc_group != group:
                errors |= 4
            alloc = (group, list(inputs.alloc_records))
            events["allocations"] += 1
            for slot, record in enumerate(inputs.alloc_records):
                valid, dst, new_tag, _, _ = record_fields(record)
                if valid:
                    increments.append(new_tag)
                    increment_lanes.append((slot, new_tag))

        # lookups
        forward = {}
        if alloc is not None:
            for record in alloc[1]:
                valid, dst, new_tag, _, _ = record_fields(record)
                if valid:
                    forward[dst] = new_tag
        if "lookup_without_forward" in self.faults:
            forward = {}
        lookup = [forward.get(index, self.smap[index]) for index in inputs.lookup]
        share = []
        for lane in range(SLOTS):
            for source in range(2):
                tag = lookup[3 * lane + source]
                refs = (self.count[tag] + self.stage_inc.count(tag)
                        + increments.count(tag))
                if "share_ignores_flight" in self.faults:
                    refs = self.count[tag]
                share.append(1 if refs <= 2 else 0)

        # restart or lower
        restart = False
        if accepted is not None:
            if self.rule == "b0" and self.can_lower(accepted, cycle):
                self.lower(accepted)
            else:
                restart = True
        if restart:
            group, slot = accepted
            k = 0 if slot == FLUSH_SLOT else self.offset(group) + 1
            batches = (k + P - 1) // P
            self.replay = Replay(cycle, O, group, slot, batches)
            self.last_k = k
            self.in_flight = []
            if "walk_resumes" not in self.faults or self.walk_from is None:
                self.walk_group = group
            self.walk_from = cycle + max(batches, 1)

        # batch address
        if (self.replay is not None
                and self.replay.addressed < self.replay.batches
                and cycle == self.replay.start + self.replay.addressed):
            self.in_flight.append((cycle + 2, self.batch_records(self.replay.addressed)))
            self.replay.addressed += 1
            events["batches"] += 1

        # walk visit
        walk_read = None
        walk_enabled = (self.walk_from is not None and cycle >= self.walk_from
                        and not restart)
        if walk_enabled and self.walk_pending():
            group = self.walk_group
            if self.W[group] == self.L[group]:
                self.walk_group = (group + 1) % GROUPS
            elif alloc is not None and alloc[0] % P == group % P:
                self.last_walk_wait = True
            else:
                walk_read = group
                released = []
                released_lanes = []
                bound = self.W[group]
                if "walk_without_bound" in self.faults:
                    bound = highest_slot(self.log[group])
                for slot in range(self.L[group], bound):
                    valid, _, new_tag, _, _ = record_fields(self.log[group][slot])
                    if valid:
                        released.append(new_tag)
                        released_lanes.append((2 * SLOTS + slot, new_tag))
                events["walk_reads"] += 1
                self.walk_group = (group + 1) % GROUPS

        # count update
        delta = {}
        for tag in self.stage_inc:
            delta[tag] = delta.get(tag, 0) + 1
        for tag in self.stage_dec:
            delta[tag] = delta.get(tag, 0) - 1
        saturated = False
        newly_free = []
        for tag, change in delta.items():
            before = self.count[tag]
            value = before + change
            if value > COUNT_MAX:
                value = COUNT_MAX
                errors |= 1
                saturated = True
            if value < 0:
                value = 0
                errors |= 2
                saturated = True
            if before > 0 and value == 0:
                newly_free.append(tag)
            self.count[tag] = value
        if saturated:
            events["count_errors"] += 1
        self.last_newly_free = len(newly_free)

        # free picker
        free_next = []
        empty = [len(entries) == 0 for entries in self.lists]
        for entries in self.lists:
            while entries and len(free_next) < HANDOUT:
                free_next.append(entries.pop(0))
        for segment, was_empty in enumerate(empty):
            if was_empty:
                picked = [t for t in range(segment * SEGMENT, (segment + 1) * SEGMENT)
                          if self.pending[t]][:LIST_DEPTH]
                for tag in picked:
                    self.pending[tag] = 0
                self.lists[segment] = picked
        for tag in newly_free:
            self.pending[tag] = 1
        if self.free_q:
            events["freed"] += len(self.free_q)

        # update stage
        self.stage_inc = increments
        self.stage_dec = retire_release + self.walk_release
        self.walk_release = released if walk_read is not None else []
        self.last_lanes = self.stage_lanes
        self.stage_lanes = increment_lanes + retire_lanes + self.walk_lanes
        self.walk_lanes = released_lanes if walk_read is not None else []

        # map writes
        if restart:
            # the copy takes rmap with this cycle's retire applied
            self.smap = list(self.rmap if "copy_before_retire" in self.faults else rmap_next)
        for write_cycle, records in self.in_flight:
            if write_cycle == cycle:
                for dst, new_tag in records:
                    self.smap[dst] = new_tag
        self.in_flight = [b for b in self.in_flight if b[0] > cycle]
        if alloc is not None:
            for record in alloc[1]:
                valid, dst, new_tag, _, _ = record_fields(record)
                if valid:
                    self.smap[dst] = new_tag
        self.rmap = rmap_next

        # log and group state
        if alloc is not None:
            group, records = alloc
            written = list(records)
            if "log_or_write" in self.faults and self.log[group] is not None:
                written = [a | b for a, b in zip(records, self.log[group])]
            if not inputs.test_mode:
                self.log[group] = written
            self.L[group] = SLOTS
            self.W[group] = SLOTS
            self.N += 1
        if accepted is not None:
            group, slot = accepted
            position = self.offset(group)
            flush = slot == FLUSH_SLOT
            for younger in range(position + 1, N):
                self.L[(O + younger) % GROUPS] = 0
            self.L[group] = 0 if flush else slot + 1
            self.N = position if flush else position + 1
        if walk_read is not None:
            self.W[walk_read] = self.L[walk_read]
        if retire is not None and retire["last"]:
            if N == 0 or retire["group"] != O:
                errors |= 4
            else:
                self.O = (retire["group"] + 1) % GROUPS
                self.N -= 1

        # replay end
        if self.replay is not None and not self.replay_active(cycle + 1):
            if cycle + 1 > self.replay.start + self.replay.batches + 1:
                self.replay = None

        # ready
        upcoming = self.next_group()
        request_seen = inputs.request_valid
        if "ready_late" in self.faults:
            request_seen = self.request_q is not None
        self.ready_q = int(not request_seen
                           and not restart
                           and not self.replay_active(cycle + 1)
                           and self.N < GROUPS
                           and self.W[upcoming] == self.L[upcoming])

        # port registers
        self.request_q = ((inputs.request_group, inputs.request_slot)
                          if inputs.request_valid else None)
        if any(inputs.retire_valid) or inputs.retire_last:
            self.retire_q = {"valid": list(inputs.retire_valid),
                             "dst": list(inputs.retire_dst),
                             "tag": list(inputs.retire_tag),
                             "group": inputs.retire_group,
                             "last": inputs.retire_last}
        else:
            self.retire_q = None
        self.lookup_q = lookup
        self.share_q = share
        self.free_q = free_next

        # registers
        self.error_bits |= errors
        if self.count_enable:
            for name, value in events.items():
                self.counters[name] = (self.counters[name] + value) & 0xFFFFFFFF
        self.last_events = events
        self.last_accepted = accepted
        self.last_restart = restart
        self.last_walk_read = walk_read
        self.last_alloc = alloc

        self.sample_reset(inputs.reset_n)
        self.cycle += 1
        return outputs

    # slot masks of batch j
    def batch_records(self, j):
        replay = self.replay
        end = self.offset(replay.group, replay.origin)
        kept = []
        for a in range(self.P):
            position = self.P * j + a
            group = (replay.origin + position) % GROUPS
            if position < end:
                mask = self.L[group]
            elif position == end:
                mask = replay.slot + 1
            elif "batch_past_end" in self.faults:
                mask = self.L[group]
            else:
                mask = 0
            if mask == 0:
                continue
            for slot in range(mask):
                valid, dst, new_tag, _, _ = record_fields(self.log[group][slot])
                if valid:
                    kept.append((dst, new_tag))
        return kept

    # B0 end-point rule
    def can_lower(self, request, cycle):
        replay = self.replay
        if replay is None or not self.replay_active(cycle) or request[1] == FLUSH_SLOT:
            return False
        j = cycle - replay.start
        if j >= replay.batches - 1:
            return False
        group, slot = request
        position = self.offset(group, replay.origin)
        end = self.offset(replay.group, replay.origin)
        older = position < end or (group == replay.group and slot < replay.slot)
        return older and position // self.P > j

    def lower(self, request):
        replay = self.replay
        group, slot = request
        position = self.offset(group, replay.origin)
        replay.group = group
        replay.slot = slot
        replay.batches = position // self.P + 1
        self.walk_group = group
        self.walk_from = replay.start + replay.batches

    # quiet when a repeat of the same inputs changes nothing
    def quiet(self, inputs):
        if not self.known or self.in_reset() is None:
            return False
        first = copy.deepcopy(self)
        outputs_a = first.step(inputs)
        second = copy.deepcopy(first)
        outputs_b = second.step(inputs)
        outputs_c = second.outputs()
        if not (outputs_a == outputs_b == outputs_c):
            return False
        if not (self.in_reset() == first.in_reset() == second.in_reset()):
            return False
        return (self.state_key() == first.state_key() == second.state_key()
                and self.register_values() == first.register_values()
                == second.register_values())

    def state_key(self):
        return (tuple(self.smap), tuple(self.rmap), tuple(self.count),
                tuple(self.pending), tuple(self.L), tuple(self.W), self.O, self.N,
                tuple(tuple(x) for x in self.lists), tuple(self.stage_inc),
                tuple(self.stage_dec), tuple(self.walk_release), self.ready_q,
                tuple(self.free_q), self.replay_active(), self.walk_pending(),
                tuple(self.in_flight), self.retire_q is None, self.request_q)

    # register file
    def status(self):
        ready = 0 if self.in_reset() else self.ready_q
        return (ready | (int(self.replay_active()) << 1)
                | (int(self.walk_pending()) << 2) | (self.O << 8) | (self.N << 16))

    def register_values(self):
        values = {
            "ID": 0x52525500 | (self.P << 4),
            "CTRL": self.count_enable,
            "STATUS": self.status(),
            "ERROR": self.error_bits,
            "SCRATCH": self.scratch,
        }
        for name in EVENT_NAMES:
            values[name.upper()] = self.counters[name]
        return values

    def read_register(self, address):
        word = (address >> 2) & 0x3FF
        for name, value in self.register_values().items():
            if REGISTER_ADDRESSES[name] >> 2 == word:
                return value
        return 0

    def write_register(self, address, data):
        word = (address >> 2) & 0x3FF
        if word == REGISTER_ADDRESSES["CTRL"] >> 2:
            self.count_enable = data & 1
            if data & 2:
                self.counters = {name: 0 for name in EVENT_NAMES}
        elif word == REGISTER_ADDRESSES["ERROR"] >> 2:
            self.error_bits &= ~data & 7
        elif word == REGISTER_ADDRESSES["SCRATCH"] >> 2:
            self.scratch = data & 0xFFFFFFFF
