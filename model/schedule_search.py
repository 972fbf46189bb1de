import argparse
import functools
import json
import multiprocessing
import random
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import schedule as model  # noqa: E402

QMS = (2, 4, 6, 8)
LIFTING = sorted({a * 2 ** j for a in (2, 3, 5, 7, 9, 11, 13, 15) for j in range(8) if a * 2 ** j <= 384})
FULL = (1 << 32) - 1
REVIEW_DRAWS = 200     # ready seeds of the design review S9 case in the mixed section
MISSES = (("random", 1007752), ("mixed", 1700631))    # cases over the wait limit with the rotation from row 0

# scheduler of the worker processes: None for the present one, else the queue variant's options
QUEUE = None
CHECK_ROUTING = False
ANCHOR = "ends"


def full_buffers():
    """(bg, zc, ncb) with the full circular buffer of at most 4,096 positions."""
    for bg in (1, 2):
        for zc in LIFTING:
            n = (66 if bg == 1 else 50) * zc
            if 512 <= n <= 4096:
                yield bg, zc, n


def block(bg, zc, ncb, fcount, rv, qm, e):
    return model.Block(bg, zc, ncb, fcount, rv, qm, e)


def group_of(bg, zc, ncb, fcount, rv, qm, e):
    """A group of short, short and long blocks, cut to blocks without repetition."""
    lengths = [e, e, e + qm]
    blocks = [block(bg, zc, ncb, fcount, rv, qm, length) for length in lengths]
    return [b for b in blocks if not b.rmw]


# CASES

def listed_cases():
    cases = []
    for e in (2048, 2040, 2056, 2064):
        cases.append(("R1 Qm 8 E %d" % e, [[block(1, 44, 2904, 0, 1, 8, e)] * 2], 32))
    for e in (1536, 1542):
        cases.append(("R1 Qm 6 E %d" % e, [[block(1, 44, 2904, 0, 1, 6, e)] * 2], 32))
    cases.append(("R2 Qm 2 E 530", [[block(1, 40, 2640, 0, 0, 2, 530)] * 3], 32))
    cases.append(("R2 Qm 8 E 2048 then Qm 2 E 448",
                  [[block(1, 44, 2904, 0, 1, 8, 2048)] * 2, [block(1, 44, 2904, 0, 1, 2, 448)] * 3], 32))
    cases.append(("R13 Qm 8 E 848", [[block(1, 13, 858, 0, 1, 8, 848)] * 3], 32))
    cases.append(("three runs, Qm 2 E 1984", [[block(1, 60, 3960, 0, 2, 2, 1984)] * 3], 16))
    return cases


def sweep_lengths(nprime, qm, rng):
    lowest = -(-256 // qm) * qm
    highest = nprime // qm * qm
    lengths = set()
    for step in range(4):
        lengths.add(lowest + step * qm)
        lengths.add(highest - step * qm)
    # rows that meet on one bank: E/Qm a multiple of 256 positions, and its neighbours
    for multiple in range(1, 17):
        for offset in (-2, -1, 0, 1, 2):
            lengths.add((256 * multiple + offset) * qm)
    for _ in range(24):
        lengths.add(rng.randrange(lowest // qm, highest // qm + 1) * qm)
    return sorted(e for e in lengths if lowest <= e <= highest)


def sweep_cases(seed):
    """Every full buffer, every rv and Qm, F = 0, a structured set of E, first beat 32 and 16 lanes."""
    rng = random.Random(seed)
    cases = []
    for bg, zc, ncb in full_buffers():
        for rv in range(4):
            for qm in QMS:
                for e in sweep_lengths(ncb, qm, rng):
                    first = 32 if rng.random() < 0.5 else rng.randrange(1, 32)
                    group = group_of(bg, zc, ncb, 0, rv, qm, e)
                    cases.append(("sweep", [group], first))
    return cases


def dense_cases():
    """Every E for four buffers, every rv and Qm."""
    cases = []
    for bg, zc, ncb in ((1, 44, 2904), (1, 60, 3960), (2, 80, 4000), (1, 13, 858)):
        for rv in range(4):
            for qm in QMS:
                lowest = -(-256 // qm) * qm
                for e in range(lowest, ncb // qm * qm + 1, qm):
                    longer = block(bg, zc, ncb, 0, rv, qm, e + qm)
                    second = longer if not longer.rmw else block(bg, zc, ncb, 0, rv, qm, e)
                    cases.append(("dense", [[block(bg, zc, ncb, 0, rv, qm, e), second]], 32))
    return cases


def random_block(rng, allow_repetition=False):
    while True:
        bg = rng.choice((1, 2))
        zc = rng.choice(LIFTING)
        n = (66 if bg == 1 else 50) * zc
        if n < 512:
            continue
        ncb = min(n, 4096) if rng.random() < 0.6 else rng.randrange(512, min(n, 4096) + 1)
        klen = (22 if bg == 1 else 10) * zc
        fcount = 0 if rng.random() < 0.4 else rng.randrange(0, klen - 2 * zc + 1)
        qm = rng.choice(QMS)
        rv = rng.randrange(4)
        nprime = ncb - fcount
        if nprime < 512 or klen - 2 * zc > ncb:
            continue
        lowest = -(-256 // qm)
        roll = rng.random()
        if allow_repetition and roll < 0.5:
            e = rng.randrange(nprime // qm + 1, 3 * nprime // qm + 2) * qm
        elif roll < 0.75:
            e = rng.randrange(lowest, nprime // qm + 1) * qm
        else:
            e = max(lowest, nprime // qm - rng.randrange(0, 12)) * qm
        candidate = block(bg, zc, ncb, fcount, rv, qm, e)
        if candidate.legal() and (allow_repetition or not candidate.rmw):
            return candidate


def group_like(rng, first):
    """One to three blocks of the first block's length and Qm more, alike in repetition."""
    blocks = rng.randrange(1, 4)
    short = rng.randrange(0, blocks + 1)
    longer = block(first.bg, first.zc, first.ncb, first.fcount, first.rv, first.qm, first.e + first.qm)
    if longer.rmw != first.rmw:
        longer = first
    return [first] * short + [longer] * (blocks - short)


def lane_style(rng, seed):
    style = rng.randrange(3)
    first_lanes = rng.randrange(1, 33)
    density = rng.uniform(0.3, 1.0)
    lane_rng = random.Random(seed ^ 0x5A5A)

    def pattern(index):
        if style == 0:
            return FULL if index else (1 << first_lanes) - 1
        if style == 1:
            return sum(1 << lane for lane in range(32) if lane_rng.random() < density)
        return FULL if lane_rng.random() < 0.8 else lane_rng.randrange(FULL + 1)

    lead = 2 if rng.random() < 0.7 else None
    return pattern, lead, style


def random_case(seed, allow_repetition=False):
    rng = random.Random(seed)
    groups = [group_like(rng, random_block(rng, allow_repetition)) for _ in range(rng.randrange(1, 4))]
    pattern, lead, style = lane_style(rng, seed)
    return groups, pattern, lead, style


def repetition_block(rng):
    while True:
        candidate = random_block(rng, allow_repetition=True)
        if candidate.rmw:
            return candidate


def split_group(rng):
    """Short blocks of the longest E without repetition, then long blocks, Qm longer, that repeat."""
    base = random_block(rng)
    e = base.nprime // base.qm * base.qm
    short = block(base.bg, base.zc, base.ncb, base.fcount, base.rv, base.qm, e)
    longer = block(base.bg, base.zc, base.ncb, base.fcount, base.rv, base.qm, e + base.qm)
    blocks = rng.randrange(2, 5)
    count = rng.randrange(1, blocks)
    return [short] * count + [longer] * (blocks - count)


def mixed_case(seed):
    """A group whose short and long blocks differ in repetition, or a pair of groups that do."""
    rng = random.Random(seed)
    kind = rng.randrange(4)
    if kind == 0:
        groups = [split_group(rng)]
    elif kind == 1:
        groups = [split_group(rng), group_like(rng, random_block(rng, allow_repetition=True))]
        if rng.random() < 0.5:
            groups.reverse()
    elif kind == 2:
        groups = [group_like(rng, random_block(rng)), group_like(rng, repetition_block(rng))]
    else:
        groups = [group_like(rng, repetition_block(rng)), group_like(rng, random_block(rng))]
    pattern, lead, style = lane_style(rng, seed)
    return groups, pattern, lead, kind


def sequence_cases():
    """Design review S6: four groups of two blocks of E 2048 back to back, with rv changing."""
    cases = []
    for fcount in (0, 128, 448, 832):
        for order in ((1, 1, 1, 2), (1, 2, 1, 2), (0, 1, 2, 3), (2, 2, 2, 1)):
            groups = [[block(1, 54, 3564, fcount, rv, 8, 2048)] * 2 for rv in order]
            cases.append(("S6 F %d rv %s" % (fcount, ",".join(map(str, order))), groups, 32))
    return cases


def window_case(seed):
    """A group for the beat analysis: kind 0 without repetition and lengths at most 4 Qm apart, kind 1
    without repetition and lengths drawn apart, kind 2 with repetition. fs is mostly below 17, so that
    the wrap and the filler skip can fall within one row's values of a beat."""
    rng = random.Random(seed)
    kind = seed % 3
    while True:
        bg = rng.choice((1, 2))
        zc = rng.choice(LIFTING)
        n = (66 if bg == 1 else 50) * zc
        if n < 512:
            continue
        ncb = min(n, 4096) if rng.random() < 0.3 else rng.randrange(512, min(n, 4096) + 1)
        klen = (22 if bg == 1 else 10) * zc
        fs = rng.randrange(0, 17) if rng.random() < 0.8 else rng.randrange(0, klen - 2 * zc + 1)
        fcount = klen - 2 * zc - fs
        qm = rng.choice(QMS)
        rv = rng.randrange(4)
        nprime = ncb - fcount
        if fcount < 0 or fs + fcount > ncb or nprime < 512:
            continue
        lowest = -(-256 // qm)
        # compact offset of the wrap or the filler skip from the start
        start = block(bg, zc, ncb, fcount, rv, qm, lowest * qm).q0
        meet = (rng.choice((0, fs)) - start) % nprime
        if kind == 0:
            rows = rng.randrange(lowest, nprime // qm + 1)
            other = rows + rng.randrange(-4, 5)
        elif kind == 1 and rng.random() < 0.5:
            rows = rng.randrange(lowest, nprime // qm + 1)
            other = rng.randrange(lowest, nprime // qm + 1)
        elif kind == 1:
            # row i of one length ends where row b of the other starts, at a jump
            tail = rng.randrange(1, qm + 1)
            head = rng.randrange(1, qm)
            rows = max(1, meet + rng.randrange(-2, 3)) // tail
            other = max(1, meet + rng.randrange(-2, 3)) // head
            if rng.random() < 0.5:
                rows, other = other, rows
        elif rng.random() < 0.5:
            rows = rng.randrange(nprime // qm + 1, 3 * nprime // qm + 2)
            other = rows + rng.randrange(-4, 5)
        else:
            # rows that meet each jump within a few values of each other
            rows = nprime * rng.randrange(1, 4) + rng.randrange(-4, 5)
            other = rows + rng.randrange(-4, 5)
        blocks = [block(bg, zc, ncb, fcount, rv, qm, length * qm) for length in (rows, other)]
        if all(b.legal() and b.e <= 65528 and b.rmw == (kind == 2) for b in blocks):
            break
    count = rng.randrange(2, 5)
    short = rng.randrange(1, count)
    pattern, _, _ = lane_style(rng, seed)
    return kind, [[blocks[0]] * short + [blocks[1]] * (count - short)], pattern


def run_windows(seed):
    """Runs past a row's second in each beat, against the two windows of the decode."""
    kind, groups, pattern = window_case(seed)
    source = model.Source(groups, pattern)
    worst = 0
    over = 0
    bound = 0
    for index in range(len(source.beats)):
        past, crossings = model.beat_runs(source, index)
        worst = max(worst, past)
        over += past > 2
        bound += past > crossings
    return dict(name="windows %d" % seed, kind=kind, groups=describe(groups), worst=worst, over=over, bound=bound,
                beats=len(source.beats))


def report_windows(results):
    titles = ("without repetition, lengths at most 4 Qm apart", "without repetition, lengths apart",
              "with repetition")
    failures = []
    for kind, title in enumerate(titles):
        cases = [r for r in results if r["kind"] == kind]
        print("  %s: %d cases, %d beats, cases by most runs past a row's second in one beat: %s"
              % (title, len(cases), sum(r["beats"] for r in cases), dict(sorted(Counter(r["worst"] for r in cases).items()))))
        failures += [r for r in cases if r["over"] or r["bound"]]
    print("  beats with more runs past the second than jump crossings: %d" % sum(r["bound"] for r in results))
    print("  failing cases: %d" % len(failures))
    for r in failures[:12]:
        print("   ", r["name"], r["groups"], "beats over two windows", r["over"], "worst", r["worst"])
    return failures


# LEAST WAIT OF ALIGNED ROWS

def least_wait(groups, pattern, lanes=32):
    """Least worst wait that any write schedule can give, with the bank of each word fixed by its buffer.

    The words of one block on one bank that take values in one beat need a write each, and a bank takes
    one a cycle, so n of them leave one waiting n - 1 cycles. Blocks without repetition only."""
    source = model.Source(groups, pattern, lanes)
    worst = 0
    where = None
    for index, chosen in enumerate(source.beats):
        words = {}
        for _, (block_index, k) in chosen:
            block = source.blocks[block_index]
            if not block.rmw:
                word = block.position(k) // 8
                words.setdefault((block_index, word % model.BANKS), set()).add(word)
        for (block_index, bank), found in words.items():
            if len(found) - 1 > worst:
                worst = len(found) - 1
                where = (index, block_index, bank, sorted(found))
    return worst, where


def aligned_case(seed):
    """A legal group without repetition whose rows lie within three values of a multiple of 256, with full
    beats after a first beat of 1 to 32 values. Three draws in four take Qm 8."""
    rng = random.Random(seed)
    while True:
        bg, zc, ncb, fcount, klen = legal_buffer(rng)
        qm = rng.choice((2, 4, 6, 8)) if seed % 4 == 0 else 8
        rv = rng.randrange(4)
        top = (ncb - fcount) // qm // 256
        if top < 1:
            continue
        rows = 256 * rng.randrange(1, top + 1) + rng.randrange(-3, 4)
        rows = max(-(-256 // qm), min(rows, (ncb - fcount) // qm - 4))
        lengths = (rows * qm, (rows + rng.randrange(0, LAYERS + 1)) * qm)
        blocks = [model.Block(bg, zc, ncb, fcount, rv, qm, e, klen) for e in lengths]
        if all(b.legal() and not b.rmw for b in blocks):
            count = rng.randrange(2, 5)
            short = rng.randrange(1, count)
            first = rng.randrange(1, 33)
            return [[blocks[0]] * short + [blocks[1]] * (count - short)], first


def aligned_pattern(first):
    return lambda index: (1 << 32) - 1 if index else (1 << first) - 1


def run_bound(seed):
    groups, first = aligned_case(seed)
    worst, where = least_wait(groups, aligned_pattern(first))
    return dict(name="aligned %d" % seed, qm=groups[0][0].qm, groups=describe(groups), first=first, worst=worst,
                where=where)


def report_bound(results, runs=12):
    print("bound: %d cases" % len(results))
    for qm in sorted({r["qm"] for r in results}):
        cases = [r for r in results if r["qm"] == qm]
        print("  Qm %d: %d cases, by least wait: %s" % (qm, len(cases), dict(sorted(Counter(r["worst"] for r in cases).items()))))
    failures = [r for r in results if r["worst"] > model.WAIT_LIMIT]
    print("  cases whose least wait is over %d: %d" % (model.WAIT_LIMIT, len(failures)))
    for r in failures[:runs]:
        seed = int(r["name"].split()[1])
        groups, first = aligned_case(seed)
        result = model.run(groups, lane_pattern=aligned_pattern(first))
        print("   ", r["name"], r["groups"], "first beat", r["first"], "least wait", r["worst"], "at beat, block, bank, words",
              r["where"], "model wait", result.plain_wait, "latency", result.plain_latency)
    return failures


# LEGAL GROUPS

LAYERS = 4                  # a group's two lengths lie at most LAYERS*Qm apart (TS 38.212 section 5.4.2.1)
E_MAX = 65528
LEGAL_VALUES = 150000       # values a legal case holds at most, to bound its run time
LEGAL_REPEATS = 40000       # values of repetition blocks a legal group holds at most (one beat in seven cycles)


def legal_buffer(rng):
    """bg, zc, ncb, fcount and klen of a legal descriptor, with the filler range often near position 0."""
    while True:
        bg = rng.choice((1, 2))
        zc = rng.choice(LIFTING)
        n = (66 if bg == 1 else 50) * zc
        if n < 512:
            continue
        ncb = min(n, 4096) if rng.random() < 0.5 else rng.randrange(512, min(n, 4096) + 1)
        klen = (22 if bg == 1 else 10) * zc
        room = klen - 2 * zc
        roll = rng.random()
        if roll < 0.3:
            fcount = 0
        elif roll < 0.5:
            fcount = rng.randrange(0, room + 1)
        elif roll < 0.75:
            fcount = room - (rng.randrange(0, 18) if rng.random() < 0.8 else rng.randrange(0, room + 1))
        else:
            # K off its usual value, with fs drawn first
            fs = rng.randrange(0, 18) if rng.random() < 0.6 else rng.randrange(0, ncb + 1)
            fcount = rng.randrange(0, ncb - fs + 1)
            klen = fs + fcount + 2 * zc
        fs = klen - 2 * zc - fcount
        if fcount < 0 or fs < 0 or fs + fcount > ncb or ncb - fcount < 512:
            continue
        return bg, zc, ncb, fcount, klen


def legal_rows(rng, buffer, rv, qm):
    """Values a row of the short blocks: uniform, near N', on one bank, a row end on a jump, or repeating."""
    bg, zc, ncb, fcount, klen = buffer
    probe = model.Block(bg, zc, ncb, fcount, rv, qm, 256 * qm, klen)
    nprime = probe.nprime
    lowest = -(-256 // qm)
    highest = nprime // qm
    roll = rng.random()
    if roll < 0.25:
        rows = rng.randrange(lowest, highest + 1)
    elif roll < 0.4:
        rows = highest - rng.randrange(-1, 8)
    elif roll < 0.55:
        rows = 256 * rng.randrange(1, 17) // rng.choice((1, 2, 4)) + rng.randrange(-3, 4)
    elif roll < 0.75:
        # row i ends, or row i + 1 starts, next to the wrap or the filler skip
        jump = rng.choice((0, probe.fs))
        meet = (jump - probe.q0) % nprime + nprime * rng.randrange(0, 2)
        rows = max(1, meet + rng.randrange(-3, 4)) // rng.randrange(1, qm + 1)
    elif roll < 0.85:
        rows = rng.randrange(highest + 1, 3 * highest + 2)
    else:
        # repeating rows that meet the jumps together: E/Qm near a multiple of N'
        rows = nprime * rng.randrange(1, 4) // rng.choice((1, 1, 2, qm)) + rng.randrange(-4, 5)
    return max(lowest, min(rows, E_MAX // qm - LAYERS))


def legal_group(rng, previous=None):
    """A group within the length rule: Cs blocks of E_short, then blocks of E_short + n*Qm, n up to LAYERS.

    previous, where given, is the buffer, Qm and lengths of a group to repeat with a new rv."""
    if previous is None:
        buffer = legal_buffer(rng)
        qm = rng.choice(QMS)
        rv = rng.randrange(4)
        short = legal_rows(rng, buffer, rv, qm) * qm
        lengths = (short, short + rng.randrange(0, LAYERS + 1) * qm)
    else:
        buffer, qm, lengths = previous
        rv = rng.randrange(4)
    bg, zc, ncb, fcount, klen = buffer
    roll = rng.random()
    count = rng.randrange(1, 4) if roll < 0.6 else rng.randrange(4, 9) if roll < 0.85 else rng.randrange(9, 17)
    limit = LEGAL_REPEATS if lengths[1] > ncb - fcount else LEGAL_VALUES
    count = max(1, min(count, limit // lengths[1]))
    cs = rng.randrange(0, count + 1)
    blocks = [model.Block(bg, zc, ncb, fcount, rv, qm, e, klen) for e in lengths]
    return [blocks[0]] * cs + [blocks[1]] * (count - cs), (buffer, qm, lengths)


def legal_case(seed):
    """One to three legal groups. A following group has new parameters, or keeps the buffer and lengths
    with a new rv and Qm, as back-to-back transport blocks do."""
    rng = random.Random(seed)
    groups = []
    group, previous = legal_group(rng)
    groups.append(group)
    for _ in range(rng.choice((0, 1, 1, 2))):
        if sum(b.e for g in groups for b in g) > LEGAL_VALUES:
            break
        group, previous = legal_group(rng, previous if rng.random() < 0.35 else None)
        groups.append(group)
    style = rng.randrange(4)
    first_lanes = rng.randrange(1, 33)
    density = rng.uniform(0.3, 1.0)

    def pattern(index):
        # a function of the beat alone, so that two sources of the case see the same lanes
        lane_rng = random.Random(seed * 7919 + index)
        if style == 0:
            return FULL if index else (1 << first_lanes) - 1
        if style == 1:
            return sum(1 << lane for lane in range(32) if lane_rng.random() < density)
        if style == 2:
            return FULL if lane_rng.random() < 0.8 else lane_rng.randrange(FULL + 1)
        return (1 << lane_rng.randrange(0, 33)) - 1

    lead = 2 if rng.random() < 0.7 else None
    return groups, pattern, lead


def run_legal(seed):
    groups, pattern, lead = legal_case(seed)
    source = model.Source(groups, pattern)
    past = max(model.beat_runs(source, index)[0] for index in range(len(source.beats)))
    repetition = any(b.rmw for group in groups for b in group)
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, cycle_limit=2000000,
                       ready_model=ready_after_add if repetition else None, **engine())
    record = summary("legal %d" % seed, groups, result)
    record.update(past=past, plain_latency=result.plain_latency)
    return record


def report_legal(results, entries=model.SPILL, appends_limit=model.APPENDS):
    failures = report("legal", results, entries, appends_limit)
    plain = [r for r in results if r["plain"]]
    print("  latency without repetition (cases by worst): %s" % dict(sorted(Counter(r["plain_latency"] for r in plain).items())))
    print("  cases by most runs past a row's second in one beat: %s" % dict(sorted(Counter(r["past"] for r in results).items())))
    for title, chosen in (("without repetition", [r for r in results if not r["repetition"]]),
                          ("with repetition", [r for r in results if r["repetition"]])):
        print("  %s: %d cases, %d over the wait limit, %d with runs past the decode's windows"
              % (title, len(chosen), sum(r["plain"] and r["plain_wait"] > model.WAIT_LIMIT for r in chosen),
                 sum(r["past"] > 2 for r in chosen)))
    return failures


# RUNS

def configure(queue, check_routing, anchor="ends"):
    global QUEUE, CHECK_ROUTING, ANCHOR
    QUEUE = queue
    CHECK_ROUTING = check_routing
    ANCHOR = anchor


def engine():
    """Keyword arguments of model.run for the scheduler under study."""
    options = dict(keep_writes=CHECK_ROUTING)
    if QUEUE is None:
        options["make_schedule"] = functools.partial(model.Schedule, 16, 16, anchor=ANCHOR)
    else:
        settings = dict(QUEUE)
        if settings.get("assign") == "word":
            settings["assign"] = model.stream_by_word
        elif "assign" in settings:
            settings["assign"] = model.stream_of
        options["make_schedule"] = functools.partial(model.QueueSchedule, **settings)
    return options


def routing_faults(result):
    """Values lost, written twice, or written at another bank, address or byte or with another value."""
    seen = Counter()
    misplaced = 0
    for _, bank, addr, mask, data, _, ids in result.writes:
        for index, k in ids:
            seen[(index, k)] += 1
            block = result.blocks[index]
            position = block.position(k)
            word = position >> 3
            if (bank != (word + result.rotations[index]) & 31 or addr != (result.buffers[index] << 4) | (word >> 5)
                    or not mask >> (position & 7) & 1
                    or data[position & 7] != result.values_by_id[(index, k)] & 0xFF):
                misplaced += 1
    expected = sum(block.e for block in result.blocks)
    lost = expected - len(seen)
    duplicated = sum(count - 1 for count in seen.values())
    return dict(lost=lost, duplicated=duplicated, misplaced=misplaced)


def describe(groups):
    return [[(b.bg, b.zc, b.ncb, b.fcount, b.rv, b.qm, b.e) for b in group] for group in groups]


def run_fixed(case):
    name, groups, first = case
    pattern = (lambda index: FULL if index else (1 << first) - 1)
    result = model.run(groups, lane_pattern=pattern, **engine())
    return summary(name, groups, result)


def run_random(seed):
    groups, pattern, lead, style = random_case(seed)
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, **engine())
    return summary("random %d" % seed, groups, result)


def ready_after_add(rng):
    # 1 to 5 low cycles after the grant
    return rng.randrange(2, 7)


def run_repetition(seed):
    groups, pattern, lead, style = random_case(seed, allow_repetition=True)
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, ready_model=ready_after_add,
                       cycle_limit=400000, **engine())
    return summary("repetition %d" % seed, groups, result)


def review_groups():
    """Design review S9: two blocks of E 2008 and 2016 where N' is 2010, so the second repeats."""
    return [[block(1, 32, 2112, 102, 2, 8, 2008), block(1, 32, 2112, 102, 2, 8, 2016)]]


def run_mixed(case):
    kind, seed = case
    if kind == "S9":
        groups, pattern, lead = review_groups(), (lambda index: FULL), 2
    else:
        groups, pattern, lead, _ = mixed_case(seed)
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, ready_model=ready_after_add,
                       cycle_limit=400000, **engine())
    return summary("%s %d" % (kind, seed), groups, result)


def run_named(case):
    kind, seed = case
    return run_random(seed) if kind == "random" else run_mixed(case)


def summary(name, groups, result):
    repetition = any(b.rmw for group in groups for b in group)
    plain = not all(b.rmw for group in groups for b in group)
    faults = routing_faults(result) if CHECK_ROUTING and not result.errors else {}
    return dict(name=name, groups=describe(groups), wait=result.max_wait, plain=plain, plain_wait=result.plain_wait,
                latency=result.max_latency,
                spill=result.max_spill, appends=result.max_appends, late=len(result.late), errors=[list(map(str, e)) for e in result.errors[:3]],
                repetition=repetition, values=result.values, cycles=result.cycles, holds=result.hold_cycles,
                merges=result.merges, faults=faults, late_values=[[list(vid), wait] for vid, wait in result.late[:4]],
                rate=round(model.rate(result), 3))


def report(title, results, entries=model.SPILL, appends_limit=model.APPENDS):
    waits = Counter(r["plain_wait"] for r in results if r["plain"])
    spills = Counter(r["spill"] for r in results)
    appends = Counter(r["appends"] for r in results)
    store = "spill entries" if QUEUE is None else "queue entries"
    print("%s: %d cases, %d values" % (title, len(results), sum(r["values"] for r in results)))
    print("  wait without repetition (cases by worst wait): %s" % dict(sorted(waits.items())))
    print("  %s needed: %s" % (store, dict(sorted(spills.items()))))
    print("  %s taken at one edge: %s" % (store, dict(sorted(appends.items()))))
    print("  merges into older entries: %d" % sum(r["merges"] for r in results))
    plain_holds = sum(1 for r in results if not r["repetition"] and r["holds"])
    print("  cases without repetition that held the input: %d" % plain_holds)
    if CHECK_ROUTING:
        faults = Counter()
        for r in results:
            faults.update(r["faults"])
        print("  values lost, duplicated, misplaced: %d, %d, %d"
              % (faults["lost"], faults["duplicated"], faults["misplaced"]))
    failures = [r for r in results if r["errors"] or (r["plain"] and r["plain_wait"] > model.WAIT_LIMIT)
                or r["spill"] > entries or r["appends"] > appends_limit or any(r["faults"].values())
                or (not r["repetition"] and r["holds"])]
    late = sum(r["late"] for r in results)
    if late:
        print("  values of blocks without repetition over the wait limit: %d" % late)
    print("  failing cases: %d" % len(failures))
    for r in failures[:12]:
        print("   ", r["name"], r["groups"], "wait", r["plain_wait"], "entries", r["spill"], "appends", r["appends"],
              "late", r["late"], r["late_values"], r["errors"], r["faults"])
    return failures


def main():
    parser = argparse.ArgumentParser(description="Search of the write schedule model over the legal parameters")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--repetition", type=int, default=2000)
    parser.add_argument("--mixed", type=int, default=2000)
    parser.add_argument("--windows", type=int, default=3000)
    parser.add_argument("--legal", type=int, default=4000)
    parser.add_argument("--bound", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip-dense", action="store_true")
    parser.add_argument("--stride", type=int, default=1, help="take every n-th sweep and dense case")
    parser.add_argument("--sections", default="listed,sweep,dense,random,repetition,mixed",
                        help="comma-separated, from listed, sequences, misses, windows, legal, bound, sweep, dense, random, "
                             "repetition, mixed")
    parser.add_argument("--queue", action="store_true", help="run the queue variant in place of heads and spill stores")
    parser.add_argument("--depth", type=int, default=model.QUEUE_DEPTH, help="queue entries a stream (queue variant)")
    parser.add_argument("--queue-appends", type=int, default=model.QUEUE_APPENDS,
                        help="queue entries a stream takes at one edge (queue variant)")
    parser.add_argument("--merge", choices=("after_grant", "behind_head"), default="after_grant")
    parser.add_argument("--assign", choices=("quarter", "word"), default="quarter",
                        help="streams of Qm 2 and 4 by bank quarter, as now, or by word")
    parser.add_argument("--heads", type=int, default=1, help="arbitrating entries a queue")
    parser.add_argument("--compact", action="store_true",
                        help="the oldest entries arbitrate and a granted one leaves at once, in place of ring slots")
    parser.add_argument("--remainders", type=int, default=0,
                        help="entries beside each queue for the rest of a word granted at the same edge")
    parser.add_argument("--gap", type=int, default=model.ROT_GAP, help="least rotation gap")
    parser.add_argument("--anchor", choices=model.ANCHORS, default="ends",
                        help="rows that set a new block's rotation")
    parser.add_argument("--check-routing", action="store_true",
                        help="check that every value is written once at its bank, address and byte")
    parser.add_argument("--out")
    args = parser.parse_args()

    # the search records needs against large stores and checks them against the chosen sizes
    if args.queue:
        queue = dict(depth=64, appends=64, merge=args.merge, assign=args.assign, heads=args.heads,
                     ring=not args.compact, remainders=args.remainders, least_gap=args.gap)
        entries, appends = args.depth, args.queue_appends
    else:
        queue = None
        entries, appends = model.SPILL, model.APPENDS
        if args.gap != model.ROT_GAP:
            parser.error("--gap needs --queue")
    configure(queue, args.check_routing, args.anchor)

    started = time.time()
    wanted = args.sections.split(",")
    if args.skip_dense and "dense" in wanted:
        wanted.remove("dense")
    base = args.seed * 10 ** 6
    mixed = [("S9", seed) for seed in range(REVIEW_DRAWS)]
    mixed += [("mixed", seed) for seed in range(base + 700000, base + 700000 + args.mixed)]
    known = dict(
        listed=(run_fixed, listed_cases()),
        sequences=(run_fixed, sequence_cases()),
        misses=(run_named, list(MISSES)),
        windows=(run_windows, range(base + 800000, base + 800000 + args.windows)),
        legal=(run_legal, range(base + 900000, base + 900000 + args.legal)),
        bound=(run_bound, range(base + 600000, base + 600000 + args.bound)),
        sweep=(run_fixed, sweep_cases(args.seed)[::args.stride]),
        dense=(run_fixed, dense_cases()[::args.stride]) if "dense" in wanted else None,
        random=(run_random, range(base, base + args.random)),
        repetition=(run_repetition, range(base + 500000, base + 500000 + args.repetition)),
        mixed=(run_mixed, mixed))
    unknown = [title for title in wanted if title not in known]
    if unknown:
        parser.error("unknown sections: %s" % ", ".join(unknown))
    sections = [(title,) + known[title] for title in wanted]

    results = {}
    failed = 0
    with multiprocessing.Pool(args.workers, initializer=configure, initargs=(queue, args.check_routing, args.anchor)) as pool:
        for title, function, cases in sections:
            chunk = 8 if title not in ("listed", "sequences", "misses") else 1
            results[title] = pool.map(function, cases, chunksize=chunk)
            if title == "windows":
                print("%s: %d cases" % (title, len(results[title])))
                failed += len(report_windows(results[title]))
            elif title == "legal":
                failed += len(report_legal(results[title], entries, appends))
            elif title == "bound":
                failed += len(report_bound(results[title]))
            else:
                failed += len(report(title, results[title], entries, appends))
            print("  elapsed %.0f s" % (time.time() - started), flush=True)
    if args.out:
        Path(args.out).write_text(json.dumps(dict(options=vars(args), results=results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
