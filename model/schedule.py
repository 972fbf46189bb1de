import random
from dataclasses import dataclass, field

STREAMS = 8
COLUMNS = 8
BANKS = 32
AGE_MAX = 15
WAIT_LIMIT = 7
SPILL = 4            # spill entries a stream
APPENDS = 3          # spill entries a stream can take at one edge
QUEUE_DEPTH = 7      # entries of a stream queue (queue variant with three arbitrating slots)
QUEUE_APPENDS = 4    # queue entries a stream can take at one edge (queue variant)
ROT_GAP = 2          # least banks from the old block's row 0 tail to the new block's row 0 head
HOLD_HISTORY = 6     # a hold window needs ws_hold high for this many cycles, the current one included
QM_CODE = {2: 0, 4: 1, 6: 2, 8: 3}
ANCHORS = ("first", "ends")    # rows that set a new block's rotation: row 0, or row 0 and the last row


# POSITION FUNCTION

def k0_of(bg, zc, ncb, rv):
    # TS 38.212 table 5.4.2.1-2
    if bg == 1:
        n, factors = 66 * zc, (0, 17, 33, 56)
    else:
        n, factors = 50 * zc, (0, 13, 25, 43)
    return (factors[rv] * ncb // n) * zc


@dataclass
class Block:
    bg: int
    zc: int
    ncb: int
    fcount: int
    rv: int
    qm: int
    e: int
    klen: int = 0

    def __post_init__(self):
        if not self.klen:
            self.klen = (22 if self.bg == 1 else 10) * self.zc
        self.fs = self.klen - 2 * self.zc - self.fcount
        self.nprime = self.ncb - self.fcount
        self.k0 = k0_of(self.bg, self.zc, self.ncb, self.rv)
        self.q0 = self.compact(self.k0) % self.nprime     # fs is N' where the fillers end the buffer
        self.rmw = self.e > self.nprime
        self.rows = self.e // self.qm

    def legal(self):
        return (self.nprime >= 512 and self.fs >= 0 and self.fs + self.fcount <= self.ncb
                and self.ncb <= 4096 and self.e % self.qm == 0 and self.e >= 256)

    def compact(self, p):
        if p < self.fs:
            return p
        if p >= self.fs + self.fcount:
            return p - self.fcount
        return self.fs

    def expand(self, c):
        return c if c < self.fs else c + self.fcount

    def position(self, k):
        i = k % self.qm
        j = k // self.qm
        return self.expand((self.q0 + i * self.rows + j) % self.nprime)

    def row_start(self, i):
        return self.position(i) if i < self.qm else 0


def pass_limit(block):
    """Values of a repeating block in one beat: each row takes at most the shorter jump length."""
    jump = min(block.fs, block.nprime - block.fs)
    if block.fcount == 0 or jump >= 16 or block.qm * max(jump, 1) >= 32:
        return 32
    return block.qm * max(jump, 1)


def predecessor(pos, ncb, fs, fcount):
    # compact-order predecessor of a position outside the filler range
    if fcount and pos == fs + fcount:
        return fs - 1
    if pos == 0:
        return fs - 1 if (fcount and fs + fcount == ncb) else ncb - 1
    return pos - 1


def virtual_tail(announce):
    """Row 0's last position as if the row ran on from its start without wrap or filler skip.

    The rows of one block are evenly spaced in compact order, so this keeps every row but the
    one that holds the wrap in step with its own tail, whichever row that is."""
    def compact(p):
        return p - announce.fcount if p >= announce.fs + announce.fcount else p
    nprime = announce.ncb - announce.fcount
    start = announce.row_start[0]
    spacing = compact(announce.row_start[1]) - compact(start)
    if spacing <= 0:
        spacing += nprime
    return start + spacing - 1


def row_tails(announce):
    """Words of every row's start and of its tail as if the row ran on without wrap or filler skip."""
    tail = virtual_tail(announce)
    spacing = tail + 1 - announce.row_start[0]
    rows = 2 * (announce.qm + 1)
    starts = [announce.row_start[i] >> 3 for i in range(rows)]
    tails = [(announce.row_start[i] + spacing - 1) >> 3 for i in range(rows)]
    return starts, tails


def rotation_gap(ncb, least=ROT_GAP):
    """Banks between the old block's row 0 tail and the new block's row 0 head.

    Rows past the wrap sit `shift` banks off the others, in both blocks, so the gap must not
    put either group of new heads within one bank of either group of old tails."""
    shift = -(ncb >> 3) & 31
    near = set()
    for centre in (0, shift, -shift):
        near.update((centre + delta) & 31 for delta in (-1, 0, 1))
    for gap in range(least, 32):
        if gap not in near:
            return gap
    return least


def stream_of(qm_code, row, bank):
    if qm_code == 0:
        return 4 * row + (bank >> 3)
    if qm_code == 1:
        return 2 * row + ((bank >> 3) & 1)
    return row


def stream_by_word(qm_code, row, bank):
    # consecutive words of a row alternate between its streams
    if qm_code == 0:
        return 4 * row + (bank & 3)
    if qm_code == 1:
        return 2 * row + (bank & 1)
    return row


# INPUT TRACE

@dataclass
class Beat:
    lanes: list            # per lane: None or (slot, pos, value, row, col_low, value_id)
    blk: list              # per slot: None or dict(buf, qm, rmw, first, last)


@dataclass
class Announce:
    qm: int
    rmw: int
    length: int
    ncb: int
    fs: int
    fcount: int
    row_start: list
    serial: int = 0      # counts loads of the announcement; its low bit is the toggle


def announce_of(block):
    return Announce(QM_CODE[block.qm], int(block.rmw), block.e, block.ncb, block.fs, block.fcount,
                    [block.row_start(i) for i in range(8)])


class Source:
    """Front end stand-in: values in rank order, positions, buffers and announcements.

    groups: list of lists of Block; lane_pattern(beat_index_in_group) gives a lane mask whose
    count of set lanes is the number of values offered in that beat, on lanes 0 upwards.
    With passes, an offered beat is cut as the front end cuts it: at a block's end where either
    block repeats, and in a repeating block at its pass limit, the rest following as further beats.
    """

    def __init__(self, groups, lane_pattern, lanes=32, passes=True):
        self.lanes = lanes
        self.items = []       # (block_index, k) per value in input order, grouped by beat
        self.blocks = []
        self.beats = []
        for group in groups:
            beat_in_group = 0
            values = []
            for block in group:
                index = len(self.blocks)
                self.blocks.append(block)
                values.extend((index, k) for k in range(block.e))
            cursor = 0
            while cursor < len(values):
                mask = lane_pattern(beat_in_group)
                beat_in_group += 1
                # the front end presents the offered values in rank order
                count = min(bin(mask & ((1 << lanes) - 1)).count("1"), len(values) - cursor)
                offered = values[cursor:cursor + count]
                cursor += count
                while offered:
                    cut = self.cut(offered) if passes else len(offered)
                    self.beats.append(list(enumerate(offered[:cut])))
                    offered = offered[cut:]
        self.value_count = sum(b.e for b in self.blocks)

    def cut(self, offered):
        """Values of the first pass of an offered beat (front end, passes of a repeating block)."""
        block = self.blocks[offered[0][0]]
        own = sum(1 for index, _ in offered if index == offered[0][0])
        cut = len(offered)
        if own < len(offered) and (block.rmw or self.blocks[offered[own][0]].rmw):
            cut = own
        if block.rmw:
            cut = min(cut, pass_limit(block))
        return cut

    def make_beat(self, chosen, buffers, value_base):
        lanes = [None] * self.lanes
        block_ids = []
        for lane, (index, k) in chosen:
            if index not in block_ids:
                block_ids.append(index)
        assert len(block_ids) <= 2
        # a beat never holds two groups, so both block slots share Qm
        assert len({self.blocks[index].qm for index in block_ids}) <= 1
        blk = [None, None]
        for slot, index in enumerate(block_ids):
            block = self.blocks[index]
            ks = [k for _, (b, k) in chosen if b == index]
            blk[slot] = dict(buf=buffers[index], qm=QM_CODE[block.qm], rmw=int(block.rmw),
                             first=int(0 in ks), last=int(block.e - 1 in ks), block=index)
        for lane, (index, k) in chosen:
            slot = block_ids.index(index)
            block = self.blocks[index]
            value = value_base(index, k)
            lanes[lane] = (slot, block.position(k), value, k % block.qm, (k // block.qm) % 16,
                           (index, k))
        return Beat(lanes, blk)


def beat_runs(source, index):
    """Runs past a row's second and jump crossings of beat `index` of a source.

    A crossing is a pair of consecutive values of one row in one block slot whose positions are
    not consecutive, so each crossing starts a run. The numbering is that of Schedule.decode."""
    chosen = source.beats[index]
    block_ids = []
    for _, (block_index, _) in chosen:
        if block_index not in block_ids:
            block_ids.append(block_index)
    rows = {}
    for _, (block_index, k) in chosen:
        block = source.blocks[block_index]
        rows.setdefault(k % block.qm, []).append((block_ids.index(block_index), block.position(k)))
    past = 0
    crossings = 0
    for values in rows.values():
        runs = []
        for slot, pos in values:
            if runs and runs[-1][0] == slot and runs[-1][1] + 1 == pos:
                runs[-1] = (slot, pos)
                continue
            if runs and runs[-1][0] == slot:
                crossings += 1
            runs.append((slot, pos))
        first = sum(1 for slot, _ in runs if slot == 0)
        past += max(0, max(1, first) + len(runs) - first - 2)
    return past, crossings


# SCHEDULER

class Entry:
    __slots__ = ("bank", "addr", "mask", "data", "rmw", "age", "meta")

    def __init__(self, bank, addr, rmw):
        self.bank = bank
        self.addr = addr
        self.mask = 0
        self.data = [0] * 8
        self.rmw = rmw
        self.age = 0
        self.meta = []   # (value_id, arrival_cycle), model only

    def key(self):
        return (self.bank, self.addr)


class Word(Entry):
    __slots__ = ("stream", "set")


class Schedule:
    """One head entry a stream slot, which arbitrates, and a spill store a stream behind the heads."""

    assign = staticmethod(stream_of)

    def __init__(self, spill=SPILL, appends=APPENDS, least_gap=ROT_GAP, anchor="ends"):
        self.anchor = anchor
        self.spill_size = spill
        self.appends = appends
        self.least_gap = least_gap
        self.max_spill = 0
        self.max_appends = 0
        self.merges = 0              # words merged into an entry made at an earlier edge
        self.heads = [[None] * COLUMNS for _ in range(STREAMS)]
        self.spill = [[] for _ in range(STREAMS)]
        self.rot = [0] * 4
        self.announced = Announce(0, 0, 0, 0, 0, 0, [0] * 8)   # first stage, as received
        self.ann_start_word = 0      # row 0 first word of the announced block, low bits
        self.ann_tail_word = 31      # row 0 last word of the announced block, low bits
        self.ann_gap = least_gap
        self.tail_bank = 31          # bank of row 0's last word in the current block
        self.ann_starts = [0] * 8
        self.ann_tails = [31] * 8
        self.tail_banks = [31] * 8
        self.open = [0] * 4
        self.rmw_open = 0
        self.hold = 0
        self.hold_history = 0        # previous HOLD_HISTORY-1 values of ws_hold
        self.toggle_seen = 0
        self.settle = [0, 0]
        self.errors = []
        self.outputs = {}

    def entries(self):
        for row in self.heads:
            for head in row:
                if head is not None:
                    yield head
        for store in self.spill:
            yield from store

    def rot_new(self):
        offset = (self.tail_bank - self.ann_start_word) & 31
        if self.anchor == "ends" and len(self.ann_starts) == len(self.tail_banks):
            # the last row sets the rotation where it would come nearer its own tail than row 0
            last = (self.tail_banks[-1] - self.ann_starts[-1]) & 31
            if 1 <= (last - offset) & 31 <= 15:
                offset = last
        return (offset + self.ann_gap) & 31

    def decode(self, beat, cycle):
        """Words of a beat per stream, in lane order of their runs.

        A run is a row's values in lane order with consecutive positions in one block slot. A row's
        runs take sets 0, 1 and 2 in lane order, except that block slot 1's first run takes set 1
        where slot 0 has no value of the row. Runs past the second of their row take sets 2 and
        3, at most one each a beat. Words of set 3 go to the spill store only."""
        streams = [[] for _ in range(STREAMS)]
        if beat is None:
            return streams
        rot_new = self.rot_new()
        rows = {}
        for lane in beat.lanes:
            if lane is not None:
                rows.setdefault(lane[3], []).append(lane)
        extra = 0
        for row in sorted(rows):
            runs = []
            for lane in rows[row]:
                if runs and runs[-1][-1][0] == lane[0] and runs[-1][-1][1] + 1 == lane[1]:
                    runs[-1].append(lane)
                else:
                    runs.append([lane])
            # block slot 1's runs follow slot 0's, and never take set 0
            first = [run for run in runs if run[0][0] == 0]
            numbers = list(range(len(first)))
            numbers += list(range(max(1, len(first)), max(1, len(first)) + len(runs) - len(first)))
            for number, run in zip(numbers, runs):
                if number < 2:
                    run_set = number
                else:
                    # runs past a row's second share two windows of the beat, in row order
                    run_set = 2 + extra
                    extra += 1
                    if run_set > 3:
                        self.errors.append(("runs", cycle, row))
                        continue
                blk = beat.blk[run[0][0]]
                rot = rot_new if blk["first"] else self.rot[blk["buf"]]
                words = {}
                for _, pos, value, _, _, vid in run:
                    word = pos >> 3
                    if word not in words:
                        bank = (word + rot) & 31
                        entry = Word(bank, (blk["buf"] << 4) | (word >> 5), blk["rmw"])
                        entry.stream = self.assign(blk["qm"], row, bank)
                        entry.set = run_set
                        words[word] = entry
                    entry = words[word]
                    entry.mask |= 1 << (pos & 7)
                    entry.data[pos & 7] = value & 0xFF
                    entry.meta.append((vid, cycle + 1))
                for entry in words.values():
                    streams[entry.stream].append(entry)
        for words in streams:
            words.sort(key=lambda entry: entry.set)
        return streams

    @staticmethod
    def priority(entry):
        # plain words go ahead of adds, which can hold the bank for several cycles
        return (not entry.rmw, entry.age)

    def arbitrate(self, ready):
        grants = [None] * BANKS       # bank -> stream
        for column in range(COLUMNS):
            best = {}
            for stream in range(STREAMS):
                entry = self.heads[stream][column]
                if entry is None or not ready[entry.bank]:
                    continue
                current = best.get(entry.bank)
                if current is None or self.priority(entry) > self.priority(self.heads[current][column]):
                    best[entry.bank] = stream
            for bank, stream in best.items():
                grants[bank] = stream
        return grants

    @staticmethod
    def mergeable(entry, word):
        if entry.key() != word.key():
            return False
        return not (entry.rmw and entry.mask & word.mask)

    @staticmethod
    def merge(entry, word):
        entry.mask |= word.mask
        for byte in range(8):
            if word.mask >> byte & 1:
                entry.data[byte] = word.data[byte]
        entry.meta.extend(word.meta)

    def busy(self, beat, announce, flight):
        # a new announcement keeps the branch running for three edges, repetition values in flight throughout
        new = announce is not None and (announce.serial & 1) != self.toggle_seen
        return int(beat is not None or new or any(self.settle) or flight
                   or any(self.open) or bool(self.rmw_open) or bool(self.hold)
                   or any(True for _ in self.entries()))

    def granted_entry(self, stream, bank):
        return self.heads[stream][bank & 7]

    def update(self, stream, granted, words, cycle):
        """Edge update of one stream's heads and spill store, granted being the banks it won."""
        heads = self.heads[stream]
        spill = self.spill[stream]
        granted = {bank & 7 for bank in granted}
        for column in range(COLUMNS):
            if column in granted:
                heads[column] = None
            if heads[column] is not None:
                heads[column].age = min(heads[column].age + 1, AGE_MAX)
        for entry in spill:
            entry.age = min(entry.age + 1, AGE_MAX)
        # the oldest spill entry moves up when its column's head is free
        if spill and heads[spill[0].bank & 7] is None:
            heads[spill[0].bank & 7] = spill[0]
            del spill[0]
        waiting = {entry.bank & 7 for entry in spill}
        youngest = spill[-1] if spill else None
        fresh = {id(word) for word in words}
        appended = []
        for word in words:
            column = word.bank & 7
            head = heads[column]
            if word.set < 3 and head is not None and self.mergeable(head, word):
                self.merges += id(head) not in fresh
                self.merge(head, word)
            elif word.set < 3 and head is None and column not in waiting:
                heads[column] = word
            elif youngest is not None and youngest.bank & 7 == column and self.mergeable(youngest, word):
                self.merges += 1
                self.merge(youngest, word)
            else:
                appended.append(word)
                waiting.add(column)
        # the spill store takes words by set, then by column, and set 3 in run order
        appended.sort(key=lambda entry: (entry.set, entry.bank & 7 if entry.set < 3 else 0))
        self.max_appends = max(self.max_appends, len(appended))
        if len(appended) > self.appends:
            self.errors.append(("appends", cycle, stream))
        spill.extend(appended)
        self.max_spill = max(self.max_spill, len(spill))
        if len(spill) > self.spill_size:
            self.errors.append(("overflow", cycle, stream))
            del spill[self.spill_size:]

    def step(self, cycle, beat, announce, ready, flight=False):
        """One clock cycle: outputs in this cycle, then the edge at its end.

        flight: a beat between edges 2 and 4 holds values of a repetition block.
        Returns (writes, ws_hold, ws_pending), writes a list of (bank, entry)."""
        ws_hold = self.hold
        self.outputs = dict(rot=list(self.rot), busy=self.busy(beat, announce, flight))
        grants = self.arbitrate(ready)
        writes = []
        for bank, stream in enumerate(grants):
            if stream is not None:
                writes.append((bank, self.granted_entry(stream, bank)))

        pending = list(self.open)
        any_entry = False
        any_rmw_entry = False
        for entry in self.entries():
            pending[entry.addr >> 4] = 1
            any_entry = True
            any_rmw_entry = any_rmw_entry or bool(entry.rmw)
        if beat is not None:
            for blk in beat.blk:
                if blk is not None:
                    pending[blk["buf"]] = 1

        # hold for repetition blocks: one beat in flight at a time, from the first repetition value past edge 2
        beat_rmw = beat is not None and any(b is not None and b["rmw"] for b in beat.blk)
        throttle = flight or beat_rmw or self.rmw_open or any_rmw_entry
        history_full = ws_hold and self.hold_history == (1 << (HOLD_HISTORY - 1)) - 1
        window = history_full and not any_entry and beat is None
        hold_next = int(bool(throttle) and not window)

        # EDGE
        words = self.decode(beat, cycle)
        granted = [set() for _ in range(STREAMS)]
        for bank, stream in enumerate(grants):
            if stream is not None:
                granted[stream].add(bank)
        for stream in range(STREAMS):
            self.update(stream, granted[stream], words[stream], cycle)

        if beat is not None:
            for blk in beat.blk:
                if blk is None:
                    continue
                if blk["first"]:
                    self.rot[blk["buf"]] = self.rot_new()
                    rot = self.rot_new()
                    self.tail_bank = (self.ann_tail_word + rot) & 31
                    self.tail_banks = [(tail + rot) & 31 for tail in self.ann_tails]
                self.open[blk["buf"]] = 0 if blk["last"] else 1
                if blk["rmw"]:
                    self.rmw_open = 0 if blk["last"] else 1
        # announcement in two register stages
        self.ann_start_word = (self.announced.row_start[0] >> 3) & 31
        self.ann_tail_word = (virtual_tail(self.announced) >> 3) & 31
        self.ann_gap = rotation_gap(self.announced.ncb, self.least_gap)
        self.ann_starts, self.ann_tails = row_tails(self.announced)
        if announce is not None:
            self.announced = announce
        toggle = announce.serial & 1 if announce is not None else self.toggle_seen
        new = int(announce is not None and toggle != self.toggle_seen)
        self.settle = [new, self.settle[0]]
        self.toggle_seen = toggle
        self.hold_history = ((self.hold_history << 1) | ws_hold) & ((1 << (HOLD_HISTORY - 1)) - 1)
        self.hold = hold_next
        return writes, ws_hold, pending


# QUEUE VARIANT

class QueueSchedule(Schedule):
    """One queue of words a stream in age order, whose oldest entries alone arbitrate.

    A beat's words of a stream go to the tail in run order, and a word merges into the tail
    where the tail holds its word. With merge "after_grant" the tail must survive this cycle's
    grant, and with "behind_head" it must not be an arbitrating entry at all. heads sets the
    arbitrating entries. With ring, the queue is a ring of slots from the head pointer, the first
    heads slots arbitrate, a granted slot behind the head stays empty until the head passes it,
    and a word of the granted tail's word refills its slot. Without ring, the oldest heads
    entries arbitrate and a granted entry leaves at once.

    remainders gives each stream that many entries beside the queue, which arbitrate too. The
    rest of a word whose entry was granted at the same edge takes a free one of them, so that it
    does not hold up the words behind it in the queue."""

    def __init__(self, depth=QUEUE_DEPTH, appends=QUEUE_APPENDS, merge="after_grant", assign=stream_of,
                 heads=1, ring=True, remainders=0, least_gap=ROT_GAP):
        super().__init__(0, appends, least_gap)
        assert merge in ("behind_head", "after_grant")
        self.depth = depth
        self.merge_rule = merge
        self.assign = assign
        self.head_count = heads
        self.ring = ring
        self.remainder_count = remainders
        self.queues = [[] for _ in range(STREAMS)]     # empty ring slots are None
        self.rests = [[] for _ in range(STREAMS)]
        self.chosen = [None] * BANKS
        self.max_queue = 0
        self.max_rests = 0

    def entries(self):
        for queue, rests in zip(self.queues, self.rests):
            yield from (entry for entry in queue if entry is not None)
            yield from rests

    def arbitrating(self, queue):
        if self.ring:
            return [entry for entry in queue[:self.head_count] if entry is not None]
        return queue[:self.head_count]

    def arbitrate(self, ready):
        self.chosen = [None] * BANKS
        for stream, queue in enumerate(self.queues):
            offered = {}
            for entry in self.arbitrating(queue) + self.rests[stream]:
                # a younger entry waits behind an older one of its bank
                other = offered.get(entry.bank)
                if other is None or entry.age > other.age:
                    offered[entry.bank] = entry
            for bank, entry in offered.items():
                if not ready[bank]:
                    continue
                current = self.chosen[bank]
                if current is None or self.priority(entry) > self.priority(current[1]) \
                        or self.priority(entry) == self.priority(current[1]) and stream < current[0]:
                    self.chosen[bank] = (stream, entry)
        return [None if item is None else item[0] for item in self.chosen]

    def granted_entry(self, stream, bank):
        return self.chosen[bank][1]

    def update(self, stream, granted, words, cycle):
        """Edge update of one stream's queue, granted being the banks it won."""
        queue = self.queues[stream]
        rests = self.rests[stream]
        tail = queue[-1] if queue else None
        arbitrating = self.arbitrating(queue)
        taken = [self.chosen[bank][1] for bank in granted]
        queue[:] = [None if any(item is entry for entry in taken) else item for item in queue]
        if not self.ring:
            queue[:] = [item for item in queue if item is not None]
        rests[:] = [item for item in rests if not any(item is entry for entry in taken)]
        for entry in queue + rests:
            if entry is not None:
                entry.age = min(entry.age + 1, AGE_MAX)

        tail_taken = tail is not None and any(tail is entry for entry in taken)
        if tail is None:
            target = None
        elif self.merge_rule == "behind_head":
            target = None if any(tail is entry for entry in arbitrating) else tail
        else:
            target = None if tail_taken else tail

        appended = 0
        for word in words:
            rest = next((entry for entry in rests if self.mergeable(entry, word)), None)
            if target is not None and self.mergeable(target, word):
                self.merges += target is tail
                self.merge(target, word)
            elif rest is not None:
                self.merges += 1
                self.merge(rest, word)
            elif tail_taken and word.key() == tail.key() and len(rests) < self.remainder_count:
                rests.append(word)
            elif self.ring and tail_taken and queue and queue[-1] is None and word.key() == tail.key():
                # the granted tail's slot takes the rest of its word
                queue[-1] = word
                target = word
            else:
                queue.append(word)
                appended += 1
                target = word
            tail_taken = False
        while queue and queue[0] is None:
            del queue[0]

        self.max_appends = max(self.max_appends, appended)
        if appended > self.appends:
            self.errors.append(("appends", cycle, stream))
        self.max_queue = max(self.max_queue, len(queue))
        self.max_rests = max(self.max_rests, len(rests))
        self.max_spill = self.max_queue
        if len(queue) > self.depth:
            self.errors.append(("overflow", cycle, stream))
            del queue[self.depth:]


# SIMULATION

@dataclass
class Result:
    cycles: int = 0
    values: int = 0
    max_wait: int = 0
    plain_wait: int = 0          # over values of blocks without repetition
    max_latency: int = 0
    plain_latency: int = 0
    max_spill: int = 0
    max_appends: int = 0
    merges: int = 0
    hold_cycles: int = 0
    errors: list = field(default_factory=list)
    late: list = field(default_factory=list)
    first_accept: int = 0
    last_accept: int = 0
    writes: list = field(default_factory=list)
    rotations: dict = field(default_factory=dict)
    values_by_id: dict = field(default_factory=dict)
    blocks: list = field(default_factory=list)
    buffers: dict = field(default_factory=dict)


def run(groups, lane_pattern=None, ready_model=None, announce_lead=2, seed=0, keep_writes=False,
        cycle_limit=200000, lanes=32, trace=None, spill=SPILL, appends=APPENDS, make_schedule=None,
        make_source=None):
    """Drive the schedule from a source, with in_valid held high.

    make_schedule, where given, returns the scheduler in place of Schedule(spill, appends), and
    make_source the source in place of Source(groups, lane_pattern, lanes)."""
    if lane_pattern is None:
        full = (1 << lanes) - 1
        lane_pattern = lambda index: full
    rng = random.Random(seed)
    source = (make_source or Source)(groups, lane_pattern, lanes)
    schedule = make_schedule() if make_schedule is not None else Schedule(spill, appends)
    result = Result()

    # buffers: lowest clean, taken at the first value, freed at once after the last commit
    buffers = {}
    buffer_busy = [False] * 4
    outstanding = {}           # block -> values not yet committed
    next_beat = 0
    accept_edge = {}           # value_id -> edge
    not_ready = [0] * BANKS

    def value_base(index, k):
        value = rng.randrange(-31, 32)
        if keep_writes:
            result.values_by_id[(index, k)] = value
        return value

    cycle = 0
    last_write = 0
    front = {}                 # edge at which a beat reaches edge 4 -> Beat
    first_edge4 = {}           # block -> edge of its first beat at edge 4
    while True:
        if cycle > cycle_limit:
            result.errors.append(("timeout", cycle))
            break
        beat_here = front.get(cycle)
        # announcement: the next block whose first beat has not reached edge 4
        announce = None
        for index, block in enumerate(source.blocks):
            edge = first_edge4.get(index)
            if edge is None or edge >= cycle:
                if announce_lead is None and index > 0 and index - 1 not in first_edge4:
                    break
                if (announce_lead is None and index - 1 in first_edge4 and first_edge4[index - 1] < cycle) \
                        or index == 0 and announce_lead is None \
                        or edge is not None and edge - announce_lead <= cycle:
                    announce = announce_of(block)
                    announce.serial = index + 1
                break

        ready = [1] * BANKS
        if ready_model is not None:
            for bank in range(BANKS):
                ready[bank] = 0 if not_ready[bank] > 0 else 1

        # beats accepted at edges cycle-3 and cycle-2 lie between edges 2 and 4
        flight = any(edge in front and any(b is not None and b["rmw"] for b in front[edge].blk)
                     for edge in (cycle + 1, cycle + 2))

        writes, ws_hold, pending = schedule.step(cycle, beat_here, announce, ready, flight)
        if keep_writes and beat_here is not None:
            for blk in beat_here.blk:
                if blk is not None and blk["first"]:
                    result.rotations[blk["block"]] = schedule.rot[blk["buf"]]
        if trace is not None:
            trace.append((beat_here, announce, ready, [(bank, entry.addr, entry.mask, list(entry.data), entry.rmw)
                                                       for bank, entry in writes],
                          ws_hold, pending, schedule.outputs, int(flight)))
        if schedule.errors:
            break
        if ws_hold:
            result.hold_cycles += 1
        for bank, entry in writes:
            commit = cycle + 2
            for vid, arrival in entry.meta:
                wait = cycle - arrival
                latency = commit - accept_edge[vid]
                result.max_wait = max(result.max_wait, wait)
                result.max_latency = max(result.max_latency, latency)
                if not source.blocks[vid[0]].rmw:
                    result.plain_wait = max(result.plain_wait, wait)
                    result.plain_latency = max(result.plain_latency, latency)
                    if wait > WAIT_LIMIT:
                        result.late.append((vid, wait))
                outstanding[vid[0]] -= 1
            if keep_writes:
                result.writes.append((cycle, bank, entry.addr, entry.mask, list(entry.data), entry.rmw,
                                      [vid for vid, _ in entry.meta]))
            if ready_model is not None and entry.rmw:
                not_ready[bank] = ready_model(rng)
        for bank in range(BANKS):
            if not_ready[bank] > 0:
                not_ready[bank] -= 1

        # in_ready at the edge after the next one follows ws_hold now
        accept_at = cycle + 2
        if not ws_hold and next_beat < len(source.beats):
            chosen = source.beats[next_beat]
            blocks_here = []
            for _, (index, k) in chosen:
                if index not in blocks_here:
                    blocks_here.append(index)
            for index in blocks_here:
                if index not in buffers:
                    free = [b for b in range(4) if not buffer_busy[b]]
                    if not free:
                        break
                    buffers[index] = free[0]
                    buffer_busy[free[0]] = True
                    outstanding[index] = source.blocks[index].e
            else:
                beat = source.make_beat(chosen, buffers, value_base)
                for lane in beat.lanes:
                    if lane is not None:
                        accept_edge[lane[5]] = accept_at
                        result.values += 1
                if next_beat == 0:
                    result.first_accept = accept_at
                result.last_accept = accept_at
                front[accept_at + 4] = beat
                for slot in beat.blk:
                    if slot is not None and slot["first"]:
                        first_edge4[slot["block"]] = accept_at + 4
                next_beat += 1
        for index, count in list(outstanding.items()):
            if count == 0:
                buffer_busy[buffers[index]] = False
                del outstanding[index]
        cycle += 1
        if writes:
            last_write = cycle
        if next_beat >= len(source.beats) and not outstanding and cycle > max(front, default=0) + 2 \
                and cycle > last_write + 3:
            break
    result.cycles = cycle
    result.blocks = source.blocks
    result.buffers = buffers
    result.errors.extend(schedule.errors)
    result.max_spill = schedule.max_spill
    result.max_appends = schedule.max_appends
    result.merges = schedule.merges
    return result


def rate(result):
    span = result.last_accept - result.first_accept + 1
    return result.values / span if span > 0 else 0.0


def write_trace(trace, path, lanes=32):
    """Text trace for the RTL testbench: one input line and one expected line a cycle."""
    toggle = 0
    with open(path, "w") as out:
        out.write(f"{lanes} {len(trace)}\n")
        for beat, announce, ready, writes, hold, pending, outputs, flight in trace:
            fields = [int(beat is not None)]
            for lane in range(lanes):
                item = beat.lanes[lane] if beat is not None else None
                if item is None:
                    fields += [0, 0, 0, 0, 0, 0]
                else:
                    slot, pos, value, row, col_low, _ = item
                    fields += [1, slot, pos, value & 0xFF, row, col_low]
            for slot in range(2):
                blk = beat.blk[slot] if beat is not None else None
                if blk is None:
                    fields += [0, 0, 0, 0, 0, 0]
                else:
                    fields += [1, blk["buf"], blk["qm"], blk["rmw"], blk["first"], blk["last"]]
            # the front end holds its load toggle between announcements
            if announce is None:
                fields += [0] * 15 + [toggle]
            else:
                toggle = announce.serial & 1
                fields += [1, announce.qm, announce.rmw, announce.length, announce.ncb, announce.fs,
                           announce.fcount] + announce.row_start + [toggle]
            fields += [flight, sum(bit << bank for bank, bit in enumerate(ready))]
            out.write("I " + " ".join(str(f) for f in fields) + "\n")
            expect = [hold, sum(bit << b for b, bit in enumerate(pending)), outputs["busy"]] + outputs["rot"]
            expect += [len(writes)]
            for bank, addr, mask, data, rmw in writes:
                word = sum(byte << (8 * b) for b, byte in enumerate(data) if mask >> b & 1)
                expect += [bank, addr, mask, word, rmw]
            out.write("E " + " ".join(str(f) for f in expect) + "\n")
