"""Cycle-level reference model of Brocket-MCE: mapper, queues, arbiter and the channel schedulers.

The model follows the Brocket-MCE interface specification. Where it leaves a latency
to the implementation, we take the RTL's value and keep it in one of the constants
below, so that a figure can be rerun with other numbers.
"""

from collections import deque
from dataclasses import dataclass, field

CHANNELS = 8
BANKS = 24
SEQ_W = 9
SEQ_MOD = 1 << SEQ_W
EPOCH_W = 5
EPOCH_MOD = 1 << EPOCH_W
EPOCH_SPAN = EPOCH_MOD // 2
SEQ_HOLD = 224
HOLD_LIMIT = 1024
SYNC_LAT = 10
SYNC_NOTICE = 3
RESET_WAIT = 480
CONFIG_ARBITER = 6
CONFIG_PARTITION = 8
ARBITER_RESET_SLOTS = 16

# Latencies the specification leaves open, as the RTL has them
STREAM_BUFFER = 2
STAGING_DEPTH = 4
ACCEPT_TO_PICK = 3
PICK_TO_WRITE = 2
PICK_TO_HEAD = 3
CREDIT_TO_PICK = 3
HOLD_DELAY = 3

PARAMETERS = ["tRCD", "tRP", "tRAS", "tRC", "tRRD", "tFAW", "tCCD", "tWTR",
              "tWR", "tRTP", "tREFI", "tRFC", "act_budget", "act_window"]
WIDTHS = [6, 6, 7, 7, 5, 7, 4, 5, 6, 5, 13, 9, 7, 5]
RESET_VALUES = {"tRCD": 32, "tRP": 32, "tRAS": 64, "tRC": 96, "tRRD": 16, "tFAW": 64,
                "tCCD": 8, "tWTR": 16, "tWR": 32, "tRTP": 16, "tREFI": 6240, "tRFC": 480,
                "act_budget": 8, "act_window": 16}


def stamp_older(a, b):
    """True when stamp a is older than stamp b, as the partition compares them."""
    return 1 <= (b - a) % SEQ_MOD < SEQ_MOD // 2


def entry_older(a_epoch, a_stamp, b_epoch, b_stamp):
    """The age matrix's compare: epoch first, and the stamp only within one epoch."""
    epoch_distance = (b_epoch - a_epoch) % EPOCH_MOD
    if epoch_distance:
        return epoch_distance < EPOCH_SPAN
    return (b_stamp - a_stamp) % SEQ_MOD < SEQ_MOD // 2


def request_packet(write, tag, row, bank, channel, column):
    return (int(write) << 62) | (tag << 52) | (row << 17) | (bank << 11) | (channel << 8) | column


def config_packet(name, value):
    index = PARAMETERS.index(name)
    return (1 << 63) | (index << 48) | (value & 0xFFFF)


def decode(packet, banks=BANKS):
    if packet >> 63:
        index = (packet >> 48) & 0xF
        if index >= len(PARAMETERS):
            return ("ignored",)
        value = (packet & 0xFFFF) % (1 << WIDTHS[index])
        return ("config", PARAMETERS[index], value)
    return ("request", bool((packet >> 62) & 1), (packet >> 52) & 0x3FF, (packet >> 17) & 0x7FFF,
            ((packet >> 11) & 0x3F) % banks, (packet >> 8) & 0x7, packet & 0xFF)


@dataclass
class Request:
    write: bool
    tag: int
    row: int
    bank: int
    channel: int
    column: int
    accepted: int
    order: int
    ready_at: int = 0
    stamp: int = -1
    epoch: int = -1
    issued: int = -1


@dataclass
class Command:
    edge: int
    channel: int
    op: str
    bank: int = 0
    row: int = 0
    column: int = 0
    tag: int = 0


@dataclass
class Stats:
    max_trail: int = 0
    max_behind_trail: int = 0
    max_open_trail: int = 0
    max_head_spread: int = 0
    max_epoch_span: int = 0
    rank_errors: list = field(default_factory=list)
    hold_cycles: int = 0
    freezes: list = field(default_factory=list)
    freeze_waits: list = field(default_factory=list)
    late_holds: list = field(default_factory=list)
    cancelled: list = field(default_factory=list)


class Clocks:
    """Divided-clock phase as the core logic counts it, with sync realignment."""

    def __init__(self):
        self.base = 0
        self.syncs = []

    def sync(self, edge):
        self.syncs.append(edge)

    def realign(self, edge):
        for t in self.syncs:
            if edge == t + SYNC_LAT:
                self.base = edge

    def phase(self, edge):
        for t in self.syncs:
            if edge == t + SYNC_LAT - 1:
                return None
        return (edge - self.base) % 4

    def frozen(self, edge):
        return any(t + SYNC_NOTICE <= edge < t + SYNC_LAT for t in self.syncs)


class Partition:
    """One channel's queue refill, heads, timers and issue select."""

    def __init__(self, block, channel):
        self.block = block
        self.channel = channel
        self.banks = block.banks
        self.reset(0)

    def reset(self, release):
        banks = self.banks
        self.queue = [deque() for _ in range(banks)]
        self.occupancy = [0] * banks
        self.push_notices = deque()
        self.mirror = 0
        self.in_flight = [False] * banks
        self.refills = []
        self.candidate = []
        self.pick_first = 0
        self.head = [None] * banks
        self.next = [None] * banks
        self.open_row = [None] * banks
        self.col_after = [0] * banks
        self.pre_after = [0] * banks
        self.act_after = [0] * banks
        self.ref_after = 0
        self.col_free = 0
        self.read_free = 0
        self.act_slots = []
        self.act = None
        self.col_vector = []
        self.row_vector = []
        self.col_staged = None
        self.row_pending = None
        self.waiting_reset = True
        self.release = release
        self.refresh_due_at = None
        self.hold_out = False
        self.hold_count = 0
        self.epoch = 0
        self.behind = [False] * banks
        self.behind_seq = 0
        self.promote_check = None
        self.older = [set() for _ in range(banks)]
        self.hold_line = deque([False] * self.block.hold_delay)

    # Readiness

    def refresh_pending(self, edge):
        return self.refresh_due_at is not None and self.refresh_due_at <= edge

    def col_ready(self, bank, slot, now):
        request = self.head[bank]
        if request is None or self.open_row[bank] != request.row:
            return False
        if self.col_after[bank] > slot or self.col_free > slot:
            return False
        if not request.write and self.read_free > slot:
            return False
        return not self.refresh_pending(now) and not self.waiting_reset

    def act_allowed(self, bank, slot):
        if self.act_after[bank] > slot or self.ref_after > slot:
            return False
        recent = sorted(self.act_slots)
        if any(start + rrd > slot for start, rrd, _ in recent):
            return False
        if len(recent) >= 4 and recent[-4][0] + recent[-4][2] > slot:
            return False
        return True

    def row_candidates(self, slot, now):
        if self.waiting_reset or self.refresh_pending(now):
            return []
        found = []
        for bank in range(self.banks):
            request = self.head[bank]
            if request is None or (self.act and self.act["bank"] == bank):
                continue
            if self.open_row[bank] is None:
                if (self.act is None or self.act["slot"] < slot) and self.act_allowed(bank, slot):
                    found.append((bank, "ACT"))
            elif self.open_row[bank] != request.row and self.pre_after[bank] <= slot:
                found.append((bank, "PRE"))
        return found

    # Stamps and seq_hold

    def hold_wanted(self):
        """From the state before the edge: the next seq_hold as the stamps
        want it (the hold limit aside), whether a marked bank's behind_seq
        wants it, and which heads are of the open epoch.

        A head of the open epoch counts by its own stamp. A request behind a
        closed entry is not a head, so it counts by behind_seq, the mirror at
        the last push seen while no bank was marked.
        """
        stats = self.block.stats
        reached = False
        current = [False] * self.banks
        for bank, request in enumerate(self.head):
            if request is not None and request.epoch == self.epoch:
                current[bank] = True
                trail = (self.mirror - request.stamp) % SEQ_MOD
                if trail >= SEQ_MOD // 2:
                    self.check_open_stamp(bank)
                stats.max_trail = max(stats.max_trail, trail)
                stats.max_open_trail = max(stats.max_open_trail, trail)
                reached |= trail >= SEQ_HOLD
            elif request is not None or self.in_flight[bank] or self.occupancy[bank]:
                self.check_window(bank)
                self.check_open_stamp(bank)
        late = False
        if any(self.behind):
            trail = (self.mirror - self.behind_seq) % SEQ_MOD
            stats.max_behind_trail = max(stats.max_behind_trail, trail)
            late = trail >= SEQ_HOLD
        return reached or late, late, current

    def live(self, bank):
        """The bank's requests that the partition has counted, oldest first."""
        entries = [self.head[bank], self.next[bank]]
        entries += [request for _, b, request in self.refills if b == bank]
        entries += list(self.queue[bank])[:self.occupancy[bank]]
        return [request for request in entries if request is not None]

    def check_window(self, bank):
        """Stop when a head's epoch is 16 or more behind the open one, and keep
        the widest span of the oldest live request of each bank."""
        request = self.head[bank]
        if request is not None:
            age = (self.epoch - request.epoch) % EPOCH_MOD
            if age >= EPOCH_SPAN:
                raise AssertionError(f"channel {self.channel} bank {bank}: head epoch {request.epoch} "
                                     f"outside the window of epoch {self.epoch}")
        elif self.in_flight[bank]:
            request = next(r for _, b, r in self.refills if b == bank)
        elif self.queue[bank]:
            request = self.queue[bank][0]
        if request is not None:
            span = (self.epoch - request.epoch) % EPOCH_MOD
            stats = self.block.stats
            stats.max_epoch_span = max(stats.max_epoch_span, span)

    def check_open_stamp(self, bank):
        """Stop when the oldest counted request of the open epoch in a bank
        trails the mirror by 256 or more, where its stamp would compare as
        younger than the newest one."""
        request = self.head[bank]
        if request is None or request.epoch != self.epoch:
            if request is None and not self.in_flight[bank] and not self.occupancy[bank]:
                return
            request = next((r for r in self.live(bank) if r.epoch == self.epoch), None)
            if request is None:
                return
        trail = (self.mirror - request.stamp) % SEQ_MOD
        if trail >= SEQ_MOD // 2:
            raise AssertionError(f"channel {self.channel} bank {bank}: request of tag {request.tag} trails "
                                 f"the stamp mirror by {trail} in the open epoch {self.epoch}")
        stats = self.block.stats
        stats.max_open_trail = max(stats.max_open_trail, trail)

    def freeze_waits(self):
        """Why a freeze cannot happen on this edge: a head holds the epoch
        that the new one would alias, or a bank has entries but no head."""
        aliased = (self.epoch + 1 - EPOCH_SPAN) % EPOCH_MOD
        waits = ()
        if any(r is not None and r.epoch == aliased for r in self.head):
            waits += ("alias",)
        if any(self.head[b] is None and (self.occupancy[b] or self.in_flight[b]) for b in range(self.banks)):
            waits += ("unheaded",)
        return waits

    def rank(self, bank, heads, skip):
        """Order a written head against the heads before the edge in the age matrix.

        Every verdict must follow the true arrival order. The head spread
        counts the pairs of one epoch, which the stamps decide.
        """
        written = self.head[bank]
        stats = self.block.stats
        for other_bank, other in enumerate(heads):
            if other is None or other_bank == bank or other_bank in skip:
                continue
            verdict = entry_older(written.epoch, written.stamp, other.epoch, other.stamp)
            if verdict:
                self.older[other_bank].add(bank)
                self.older[bank].discard(other_bank)
            else:
                self.older[bank].add(other_bank)
                self.older[other_bank].discard(bank)

            spread = abs(written.order - other.order)
            if written.epoch == other.epoch:
                stats.max_head_spread = max(stats.max_head_spread, spread)
            if verdict != (written.order < other.order):
                stats.rank_errors.append((self.channel, written.tag, other.tag, spread))

    def check_total(self):
        """Stop when the age matrix does not order the heads totally.

        A head promoted on this edge is left out, because its pairs are only
        compared on the next one.
        """
        heads = {b for b, request in enumerate(self.head) if request is not None} - {self.promote_check}
        counts = sorted(len(self.older[b] & heads) for b in heads)
        if counts != list(range(len(heads))):
            raise AssertionError(f"channel {self.channel}: age matrix holds a cycle among the heads")

    def oldest(self, banks):
        """The one bank of banks that no other of them precedes in the age matrix."""
        among = set(banks)
        first = [b for b in banks if not self.older[b] & among]
        if len(first) != 1:
            raise AssertionError(f"channel {self.channel}: age matrix gives {first} as oldest of {sorted(among)}")
        return first[0]

    # One core edge

    def edge(self, n, phase, frozen):
        block = self.block
        leaving = []

        # Vectors loaded on this edge, from the state before it
        next_col = []
        next_row = []
        if phase is not None and not frozen:
            if phase in (0, 2):
                slot = n + 2
                next_col = [b for b in range(self.banks) if self.col_ready(b, slot, n - 1)]
            if phase == 3:
                next_row = self.row_candidates(n + 5, n - 1)

        # Order state before the edge, as the age matrix and seq_hold read it.
        # A hold that has lasted HOLD_LIMIT cycles ends only by a freeze, and
        # the freeze waits while a head holds the epoch that the new one would
        # alias, or while a bank has entries queued but no head.
        hold_next, late, current = self.hold_wanted()
        heads_before = list(self.head)
        joined = [bank for edge, bank, _ in self.push_notices if edge <= n and not current[bank]
                  and (self.head[bank] is not None or self.occupancy[bank] or self.in_flight[bank])]
        marked = any(self.behind)
        expired = self.hold_out and self.hold_count == HOLD_LIMIT - 1
        freeze = False
        if expired:
            waits = self.freeze_waits()
            freeze = not waits
            if waits:
                block.stats.freeze_waits.append((self.channel, n, waits))

        # Refill candidates for the pick on the next edge. The RTL registers
        # them, so a place freed by a promotion is seen one edge late, while a
        # refill landing on this edge is already counted.
        landing = {bank for land, bank, _ in self.refills if land == n}
        candidate = []
        for b in range(self.banks):
            if self.occupancy[b] == 0:
                continue
            if b in landing:
                if self.head[b] is None:
                    candidate.append(b)
            elif not self.in_flight[b] and (self.head[b] is None or self.next[b] is None):
                candidate.append(b)

        # Commands leaving on this edge
        if self.col_staged and self.col_staged[0] == n:
            request = self.col_staged[1]
            op = "WR" if request.write else "RD"
            leaving.append(Command(n, self.channel, op, request.bank, request.row,
                                   request.column, request.tag))
            request.issued = n
            self.col_staged = None
        if self.row_pending and self.row_pending[0] == n:
            _, op, bank = self.row_pending
            leaving.append(Command(n, self.channel, op, bank if op == "PRE" else 0))
            self.row_pending = None
        if self.act and self.act["slot"] == n and self.act["granted"]:
            leaving.append(Command(n, self.channel, "ACT", self.act["bank"], self.act["row"]))

        # Column select for the slot on the next edge
        promoted = None
        if phase in (1, 3) and not frozen:
            ready = [b for b in self.col_vector if self.head[b] is not None]
            if ready:
                bank = self.oldest(ready)
                request = self.head[bank]
                slot = n + 1
                timing = block.timing_for(slot)
                self.col_staged = (slot, request)
                self.col_free = slot + timing["tCCD"]
                if request.write:
                    self.read_free = max(self.read_free, slot + timing["tWTR"])
                    self.pre_after[bank] = max(self.pre_after[bank], slot + timing["tWR"])
                else:
                    self.pre_after[bank] = max(self.pre_after[bank], slot + timing["tRTP"])
                promoted = bank

        # act_grant loads one edge before the row slot
        if phase == 3 and self.act and self.act["slot"] == n + 1 and self.act["granted"]:
            self.open_row[self.act["bank"]] = self.act["row"]

        # Row decision for the slot four edges on
        if phase == 0 and not frozen:
            self.row_decision(n)

        # Refill lands, next entry promoted
        landed = {}
        keep = []
        for land, bank, request in self.refills:
            if land == n:
                landed[bank] = request
            else:
                keep.append((land, bank, request))
        self.refills = keep
        refilled = None
        promotion = None
        for bank in set(landed) | ({promoted} if promoted is not None else set()):
            arrived = landed.get(bank)
            if bank == promoted:
                self.head[bank] = self.next[bank]
                self.next[bank] = None
                if self.head[bank] is None:
                    self.head[bank] = arrived
                    if arrived is not None:
                        refilled = bank
                else:
                    promotion = bank
                    if arrived is not None:
                        self.next[bank] = arrived
            elif self.head[bank] is None:
                self.head[bank] = arrived
                refilled = bank
            elif self.next[bank] is None:
                self.next[bank] = arrived
            else:
                raise AssertionError(f"channel {self.channel} bank {bank}: refill with head and next full")
            if arrived is not None:
                self.in_flight[bank] = False

        # Age matrix. A refill is compared on its landing edge, a promoted
        # head one edge later, and a refill on that edge wins.
        ranked = self.promote_check is not None or refilled is not None
        if self.promote_check is not None:
            self.rank(self.promote_check, heads_before, {refilled})
        if refilled is not None:
            self.rank(refilled, heads_before, {promoted})
        self.promote_check = promotion
        if ranked:
            self.check_total()

        # One bank picked for refill, rotating
        picked = None
        for step in range(self.banks):
            bank = (self.pick_first + step) % self.banks
            if bank in self.candidate:
                if self.occupancy[bank] == 0 or self.in_flight[bank]:
                    raise AssertionError(f"channel {self.channel} bank {bank}: stale refill candidate")
                request = self.queue[bank].popleft()
                self.occupancy[bank] -= 1
                self.in_flight[bank] = True
                self.refills.append((n + PICK_TO_HEAD, bank, request))
                block.credit_return(self.channel, bank, n + CREDIT_TO_PICK)
                self.pick_first = (bank + 1) % self.banks
                picked = bank
                break
        self.candidate = [b for b in candidate if b != picked]

        # Push notices counted. behind_seq takes the mirror of a push seen
        # while no bank was marked.
        while self.push_notices and self.push_notices[0][0] <= n:
            _, bank, request = self.push_notices.popleft()
            if freeze:
                raise AssertionError(f"channel {self.channel}: push notice on the freeze edge {n}")
            if request.epoch != self.epoch:
                raise AssertionError(f"channel {self.channel} bank {bank}: push of epoch {request.epoch} "
                                     f"counted in epoch {self.epoch}")
            self.occupancy[bank] += 1
            if not marked:
                self.behind_seq = self.mirror
            self.mirror = (self.mirror + 1) % SEQ_MOD

        # Banks marked with a request of the open epoch behind a closed head,
        # or behind entries that have no head yet
        if freeze:
            self.behind = [False] * self.banks
        else:
            for b in joined:
                self.behind[b] = True
            if marked:
                for b in range(self.banks):
                    if current[b]:
                        self.behind[b] = False

        # Epoch count and hold limit
        if freeze:
            self.epoch = (self.epoch + 1) % EPOCH_MOD
            block.stats.freezes.append((self.channel, n, self.epoch))
        if not self.hold_out:
            self.hold_count = 0
        elif not expired:
            self.hold_count += 1
        if late and not self.hold_out:
            block.stats.late_holds.append((self.channel, n))
        self.hold_out = (hold_next or expired) and not freeze

        # seq_hold towards the mapper
        self.hold_line.append(self.hold_out)
        self.hold_line.popleft()

        if phase in (0, 2):
            self.col_vector = next_col
        if phase == 3:
            self.row_vector = next_row
        return leaving

    def row_decision(self, n):
        slot = n + 4
        timing = self.block.timing_for(slot)

        if self.act and self.act["slot"] == n:
            if self.act["granted"]:
                self.act = None
            elif self.refresh_pending(n - 1) or self.block.clocks.frozen(n + 1):
                # A cancelled ACT takes its timings with it, and the same
                # decision edge goes on to choose the PREA or REF that is due.
                self.block.stats.cancelled.append((self.channel, n, self.act["bank"]))
                self.undo_act()
                self.act = None
            else:
                # A denied ACT goes again ahead of anything else. No other ACT
                # can have left in between, so its timing still holds.
                self.undo_act()
                self.raise_act(self.act["bank"], self.act["row"], slot)
                return

        if self.waiting_reset:
            if slot >= self.release + RESET_WAIT:
                self.row_pending = (slot, "PREA", 0)
                self.waiting_reset = False
                for bank in range(self.banks):
                    self.open_row[bank] = None
                    self.act_after[bank] = max(self.act_after[bank], slot + RESET_VALUES["tRP"])
                self.ref_after = max(self.ref_after, slot + RESET_VALUES["tRP"])
            return

        if self.refresh_pending(n - 1):
            if self.act:
                return
            open_banks = [b for b in range(self.banks) if self.open_row[b] is not None]
            if open_banks:
                if all(self.pre_after[b] <= slot for b in open_banks):
                    self.row_pending = (slot, "PREA", 0)
                    for bank in range(self.banks):
                        self.open_row[bank] = None
                        self.act_after[bank] = max(self.act_after[bank], slot + timing["tRP"])
                    self.ref_after = max(self.ref_after, slot + timing["tRP"])
            elif self.ref_after <= slot and all(after <= slot for after in self.act_after):
                self.row_pending = (slot, "REF", 0)
                self.refresh_due_at = None
                self.ref_after = slot + timing["tRFC"]
                for bank in range(self.banks):
                    self.act_after[bank] = max(self.act_after[bank], slot + timing["tRFC"])
            return

        candidates = {bank for bank, _ in self.row_vector}
        for bank, op in sorted(self.row_vector, key=lambda c: len(self.older[c[0]] & candidates)):
            request = self.head[bank]
            if request is None:
                continue
            if op == "ACT" and self.act is None and self.open_row[bank] is None:
                self.raise_act(bank, request.row, slot)
                return
            if (op == "PRE" and self.open_row[bank] not in (None, request.row)
                    and self.pre_after[bank] <= slot):
                self.row_pending = (slot, "PRE", bank)
                self.open_row[bank] = None
                self.act_after[bank] = max(self.act_after[bank], slot + timing["tRP"])
                return

    def raise_act(self, bank, row, slot):
        timing = self.block.timing_for(slot)
        self.act = {"bank": bank, "row": row, "slot": slot, "granted": None,
                    "saved": (self.col_after[bank], self.pre_after[bank], self.act_after[bank])}
        self.col_after[bank] = slot + timing["tRCD"]
        self.pre_after[bank] = max(self.pre_after[bank], slot + timing["tRAS"])
        self.act_after[bank] = max(self.act_after[bank], slot + timing["tRC"])
        self.act_slots.append((slot, timing["tRRD"], timing["tFAW"]))
        self.act_slots = self.act_slots[-4:]

    def undo_act(self):
        bank = self.act["bank"]
        self.col_after[bank], self.pre_after[bank], self.act_after[bank] = self.act["saved"]
        self.act_slots = [entry for entry in self.act_slots if entry[0] != self.act["slot"]]


class Block:
    """The top: two stream ports, mapper, queue SRAMs, arbiter, and eight partitions."""

    def __init__(self, timing=None, banks=BANKS, hold_delay=HOLD_DELAY):
        self.banks = banks
        self.epb = 128 // banks
        self.hold_delay = hold_delay
        self.clocks = Clocks()
        self.stats = Stats()
        self.commands = [[] for _ in range(CHANNELS)]
        self.accepted = []
        self.order = [0] * CHANNELS
        self.last_granted = CHANNELS - 1
        self.partitions = [Partition(self, c) for c in range(CHANNELS)]
        self.reset(0)
        for name, value in (timing or {}).items():
            self.timing[name] = value
            self.history[name] = [(0, value)]

    def credit_return(self, channel, bank, edge):
        self.credit_events.append((edge, channel, bank))

    def timing_for(self, edge):
        """The timing set that the partitions apply to a command launched at edge."""
        values = {}
        for name, entries in self.history.items():
            value = entries[0][1]
            for start, later in entries:
                if start > edge:
                    break
                value = later
            values[name] = value
        return values

    def ready(self, stream, n):
        # A configuration packet costs its stream one idle cycle
        return (n > self.release and len(self.streams[stream]) < STREAM_BUFFER
                and self.config_edge[stream] != n - 1)

    def offer(self, n, stream, packet):
        """Offer a packet on a stream at edge n. True when it is transferred."""
        if not self.ready(stream, n):
            return False
        self.accepted.append((n, stream, packet))
        if packet >> 63:
            self.config_edge[stream] = n
            self.configure(n, stream, packet)
        else:
            self.streams[stream].append((n, stream, packet))
        return True

    def configure(self, n, stream, packet):
        kind = decode(packet, self.banks)
        if kind[0] != "config":
            return
        _, name, value = kind
        later = 1 if stream == 1 and self.config_edge[0] == n else 0
        self.config_events.append((n + CONFIG_ARBITER + later, name, value))
        self.history[name].append((n + CONFIG_PARTITION + later, value))
        self.history[name].sort(key=lambda entry: entry[0])

    def sync(self, n):
        self.clocks.sync(n)

    def count_refresh(self, n):
        interval = self.timing["tREFI"]
        if n <= self.release or self.refresh_count + 1 >= interval:
            self.refresh_count = 0
        else:
            self.refresh_count += 1
        if n < self.release:
            return
        point = interval // 8
        for partition in self.partitions:
            if self.refresh_count == partition.channel * point and partition.refresh_due_at is None:
                partition.refresh_due_at = n

    def arbiter(self, n):
        slot = n + 2
        asking = [c for c in range(CHANNELS)
                  if self.partitions[c].act and self.partitions[c].act["slot"] == slot]
        if not asking:
            return
        window = self.timing["act_window"]
        used = sum(self.grants.get(slot - 4 * k, 0) for k in range(1, window))
        room = self.timing["act_budget"] - used
        if (slot - self.release) // 4 < ARBITER_RESET_SLOTS or self.clocks.frozen(n):
            room = 0
        granted = 0
        start = self.last_granted
        for step in range(1, CHANNELS + 1):
            channel = (start + step) % CHANNELS
            if channel in asking:
                ok = granted < room
                self.partitions[channel].act["granted"] = ok
                if ok:
                    granted += 1
                    self.last_granted = channel
        self.grants[slot] = granted

    def mapper(self, n):
        for event in [e for e in self.credit_events if e[0] <= n]:
            self.credit_events.remove(event)
            self.credits[event[1]][event[2]] += 1

        # Lane pick: stamp, epoch, credit and ring place. The SRAM write and
        # the push notice follow PICK_TO_WRITE edges later. The lane counts
        # the cycles of each hold, saturating at HOLD_LIMIT, and steps its
        # epoch on the first edge after a hold that reached the limit, which
        # the partition can only have ended by a freeze.
        for channel in range(CHANNELS):
            partition = self.partitions[channel]
            picks = self.lane_picks[channel]
            while picks and picks[0] < n - 1:
                picks.popleft()
            if partition.hold_line[0]:
                if self.lane_hold_run[channel] == HOLD_LIMIT - 1:
                    self.lane_ending[channel] = True
                else:
                    self.lane_hold_run[channel] += 1
                self.stats.hold_cycles += 1
                continue
            if self.lane_ending[channel]:
                self.lane_epoch[channel] = (self.lane_epoch[channel] + 1) % EPOCH_MOD
            self.lane_hold_run[channel] = 0
            self.lane_ending[channel] = False
            fifo = self.staging[channel]
            if fifo and fifo[0].ready_at <= n and self.credits[channel][fifo[0].bank] > 0:
                request = fifo.popleft()
                self.credits[channel][request.bank] -= 1
                request.stamp = self.stamp[channel]
                request.epoch = self.lane_epoch[channel]
                self.stamp[channel] = (self.stamp[channel] + 1) % SEQ_MOD
                partition.queue[request.bank].append(request)
                partition.push_notices.append((n + PICK_TO_WRITE + 1, request.bank, request))
                picks.append(n)

        # Stream takes. Each stream offers its two waiting requests, oldest
        # first, and gives at most one per edge. A request goes when its
        # channel has room and no older request for that channel, in either
        # stream, stays behind. The stream with the oldest waiting request
        # decides first. The other may then pass the request that the first
        # takes on this edge, with room for both. A picked entry keeps its
        # staging place for two more edges, as the lane's fill count does.
        waiting = [[entry for entry in stream if entry[0] < n][:2] for stream in self.streams]
        if not waiting[0] and not waiting[1]:
            return
        fill = [len(self.staging[c]) + len(self.lane_picks[c]) for c in range(CHANNELS)]
        lead = 0 if waiting[0] and not (waiting[1] and waiting[1][0][:2] < waiting[0][0][:2]) else 1

        def choose(side, passed, lead_channel):
            own = waiting[side]
            for index, entry in enumerate(own):
                channel = self.packet_channel(entry[2])
                if index == 1 and self.packet_channel(own[0][2]) == channel:
                    continue
                if any(other_index != passed and other[:2] < entry[:2] and self.packet_channel(other[2]) == channel
                       for other_index, other in enumerate(waiting[1 - side])):
                    continue
                if fill[channel] + (2 if channel == lead_channel else 1) <= STAGING_DEPTH:
                    return index
            return None

        first = choose(lead, None, None)
        first_channel = None if first is None else self.packet_channel(waiting[lead][first][2])
        second = choose(1 - lead, first, first_channel)
        for side, index in ((lead, first), (1 - lead, second)):
            if index is None:
                continue
            entry = waiting[side][index]
            self.streams[side].remove(entry)
            edge, _, packet = entry
            _, write, tag, row, bank, channel, column = decode(packet, self.banks)
            if self.last_taken[channel] is not None and entry[:2] < self.last_taken[channel]:
                raise AssertionError(f"channel {channel}: request of edge {edge} stream {side} taken after "
                                     f"a younger one of edge {self.last_taken[channel][0]}")
            self.last_taken[channel] = entry[:2]
            request = Request(write, tag, row, bank, channel, column, edge, self.order[channel],
                              ready_at=n + ACCEPT_TO_PICK - 1)
            self.order[channel] += 1
            self.staging[channel].append(request)

    def packet_channel(self, packet):
        return (packet >> 8) & 0x7

    def step(self, n):
        due = [e for e in self.config_events if e[0] <= n]
        for event in sorted(due, key=lambda e: e[0]):
            self.timing[event[1]] = event[2]
        self.config_events = [e for e in self.config_events if e[0] > n]

        self.count_refresh(n)
        self.clocks.realign(n)
        phase = self.clocks.phase(n)
        frozen = self.clocks.frozen(n)
        self.arbiter(n)
        for partition in self.partitions:
            for command in partition.edge(n, phase, frozen):
                self.commands[command.channel].append(command)
        self.mapper(n)

    def reset(self, release):
        """Reset released at edge release. The DRAM die keeps its state."""
        self.release = release
        self.streams = [deque(), deque()]
        self.config_edge = [None, None]
        self.staging = [deque() for _ in range(CHANNELS)]
        self.lane_picks = [deque() for _ in range(CHANNELS)]
        self.credits = [[self.epb] * self.banks for _ in range(CHANNELS)]
        self.credit_events = []
        self.config_events = []
        self.timing = dict(RESET_VALUES)
        self.history = {name: [(release, value)] for name, value in RESET_VALUES.items()}
        self.grants = {}
        self.stamp = [0] * CHANNELS
        self.lane_epoch = [0] * CHANNELS
        self.lane_hold_run = [0] * CHANNELS
        self.lane_ending = [False] * CHANNELS
        self.last_taken = [None] * CHANNELS
        self.refresh_count = 0
        for partition in self.partitions:
            partition.reset(release)

    def column_order(self, channel):
        return [c.tag for c in self.commands[channel] if c.op in ("RD", "WR")]


def run_trace(trace, cycles, timing=None, syncs=()):
    """Drive a trace of (earliest edge, stream, packet) in order per stream.

    Returns the block after `cycles` edges. Each stream offers its next packet
    from its earliest edge on and holds it until it is taken.
    """
    block = Block(timing)
    pending = [deque(sorted((t, p) for t, s, p in trace if s == k)) for k in (0, 1)]
    syncs = set(syncs)
    for n in range(cycles):
        if n in syncs:
            block.sync(n)
        for stream in (0, 1):
            if pending[stream] and pending[stream][0][0] <= n:
                if block.offer(n, stream, pending[stream][0][1]):
                    pending[stream].popleft()
        block.step(n)
    return block


def check_dram(block, timing=None):
    """DRAM rules at the command ports of every channel, with one timing set."""
    t = dict(RESET_VALUES)
    t.update(timing or {})
    banks = block.banks
    problems = []
    never = -10 ** 9
    for channel, commands in enumerate(block.commands):
        open_row = [None] * banks
        last_act = [never] * banks
        last_pre = [never] * banks
        last_read = [never] * banks
        last_write = [never] * banks
        acts = [never] * 4
        last_col = never
        last_wr_any = never
        last_ref = never

        def fail(command, rule):
            problems.append(f"channel {channel} edge {command.edge} {command.op} bank "
                            f"{command.bank}: {rule}")

        def precharge(command, bank):
            if command.edge - last_act[bank] < t["tRAS"]:
                fail(command, "tRAS")
            if command.edge - last_read[bank] < t["tRTP"]:
                fail(command, "tRTP")
            if command.edge - last_write[bank] < t["tWR"]:
                fail(command, "tWR")
            open_row[bank] = None
            last_pre[bank] = command.edge

        for command in sorted(commands, key=lambda c: (c.edge, c.op not in ("RD", "WR"))):
            bank = command.bank
            if command.op in ("RD", "WR"):
                if open_row[bank] != command.row:
                    fail(command, "bank not open on the row")
                if command.edge - last_act[bank] < t["tRCD"]:
                    fail(command, "tRCD")
                if command.edge - last_col < t["tCCD"]:
                    fail(command, "tCCD")
                if command.op == "RD" and command.edge - last_wr_any < t["tWTR"]:
                    fail(command, "tWTR")
                last_col = command.edge
                if command.op == "RD":
                    last_read[bank] = command.edge
                else:
                    last_write[bank] = command.edge
                    last_wr_any = command.edge
            elif command.op == "ACT":
                if open_row[bank] is not None:
                    fail(command, "ACT to an open bank")
                if command.edge - last_pre[bank] < t["tRP"]:
                    fail(command, "tRP")
                if command.edge - last_act[bank] < t["tRC"]:
                    fail(command, "tRC")
                if command.edge - acts[-1] < t["tRRD"]:
                    fail(command, "tRRD")
                if command.edge - acts[0] < t["tFAW"]:
                    fail(command, "tFAW")
                if command.edge - last_ref < t["tRFC"]:
                    fail(command, "tRFC")
                open_row[bank] = command.row
                last_act[bank] = command.edge
                acts = acts[1:] + [command.edge]
            elif command.op == "PRE":
                precharge(command, bank)
            elif command.op == "PREA":
                for b in range(banks):
                    if open_row[b] is not None:
                        precharge(command, b)
                    last_pre[b] = command.edge
            elif command.op == "REF":
                if any(row is not None for row in open_row):
                    fail(command, "REF with a bank open")
                if command.edge - max(last_act) < t["tRC"]:
                    fail(command, "tRC before REF")
                if command.edge - max(last_pre) < t["tRP"]:
                    fail(command, "tRP before REF")
                if command.edge - last_ref < t["tRFC"]:
                    fail(command, "tRFC")
                last_ref = command.edge
    return problems
