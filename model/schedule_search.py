import argparse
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


# RUNS

def describe(groups):
    return [[(b.bg, b.zc, b.ncb, b.fcount, b.rv, b.qm, b.e) for b in group] for group in groups]


def run_fixed(case):
    name, groups, first = case
    pattern = (lambda index: FULL if index else (1 << first) - 1)
    result = model.run(groups, lane_pattern=pattern, spill=16, appends=16)
    return summary(name, groups, result)


def run_random(seed):
    groups, pattern, lead, style = random_case(seed)
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, spill=16, appends=16)
    return summary("random %d" % seed, groups, result)


def ready_after_add(rng):
    # 1 to 5 low cycles after the grant
    return rng.randrange(2, 7)


def run_repetition(seed):
    groups, pattern, lead, style = random_case(seed, allow_repetition=True)
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, spill=16, appends=16,
                       ready_model=ready_after_add, cycle_limit=400000)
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
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, spill=16, appends=16,
                       ready_model=ready_after_add, cycle_limit=400000)
    return summary("%s %d" % (kind, seed), groups, result)


def summary(name, groups, result):
    repetition = any(b.rmw for group in groups for b in group)
    plain = not all(b.rmw for group in groups for b in group)
    return dict(name=name, groups=describe(groups), wait=result.max_wait, plain=plain, plain_wait=result.plain_wait,
                latency=result.max_latency,
                spill=result.max_spill, appends=result.max_appends, late=len(result.late), errors=[list(map(str, e)) for e in result.errors[:3]],
                repetition=repetition, values=result.values, cycles=result.cycles, holds=result.hold_cycles,
                rate=round(model.rate(result), 3))


def report(title, results):
    waits = Counter(r["plain_wait"] for r in results if r["plain"])
    spills = Counter(r["spill"] for r in results)
    appends = Counter(r["appends"] for r in results)
    print("%s: %d cases, %d values" % (title, len(results), sum(r["values"] for r in results)))
    print("  wait without repetition (cases by worst wait): %s" % dict(sorted(waits.items())))
    print("  spill entries needed: %s" % dict(sorted(spills.items())))
    print("  spill appends at one edge: %s" % dict(sorted(appends.items())))
    failures = [r for r in results if r["errors"] or (r["plain"] and r["plain_wait"] > model.WAIT_LIMIT)
                or r["spill"] > model.SPILL or r["appends"] > model.APPENDS]
    late = sum(r["late"] for r in results)
    if late:
        print("  values of blocks without repetition over the wait limit: %d" % late)
    print("  failing cases: %d" % len(failures))
    for r in failures[:12]:
        print("   ", r["name"], r["groups"], "wait", r["plain_wait"], "spill", r["spill"], "appends", r["appends"], r["errors"])
    return failures


def main():
    parser = argparse.ArgumentParser(description="Search of the write schedule model over the legal parameters")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--repetition", type=int, default=2000)
    parser.add_argument("--mixed", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip-dense", action="store_true")
    parser.add_argument("--stride", type=int, default=1, help="take every n-th sweep and dense case")
    parser.add_argument("--sections", default="listed,sweep,dense,random,repetition,mixed",
                        help="comma-separated sections to run")
    parser.add_argument("--out")
    args = parser.parse_args()

    started = time.time()
    sections = [("listed", run_fixed, listed_cases()),
                ("sweep", run_fixed, sweep_cases(args.seed)[::args.stride])]
    if not args.skip_dense:
        sections.append(("dense", run_fixed, dense_cases()[::args.stride]))
    sections.append(("random", run_random, range(args.seed * 10 ** 6, args.seed * 10 ** 6 + args.random)))
    sections.append(("repetition", run_repetition,
                     range(args.seed * 10 ** 6 + 500000, args.seed * 10 ** 6 + 500000 + args.repetition)))
    mixed = [("S9", seed) for seed in range(REVIEW_DRAWS)]
    mixed += [("mixed", seed) for seed in range(args.seed * 10 ** 6 + 700000, args.seed * 10 ** 6 + 700000 + args.mixed)]
    sections.append(("mixed", run_mixed, mixed))
    chosen = args.sections.split(",")
    unknown = set(chosen) - {title for title, _, _ in sections} - {"dense"}
    if unknown:
        parser.error("unknown sections: %s" % ", ".join(sorted(unknown)))
    sections = [section for section in sections if section[0] in chosen]

    results = {}
    failed = 0
    with multiprocessing.Pool(args.workers) as pool:
        for title, function, cases in sections:
            chunk = 8 if title != "listed" else 1
            results[title] = pool.map(function, cases, chunksize=chunk)
            failed += len(report(title, results[title]))
            print("  elapsed %.0f s" % (time.time() - started), flush=True)
    if args.out:
        Path(args.out).write_text(json.dumps(results))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
