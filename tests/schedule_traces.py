import argparse
import multiprocessing
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import schedule as model  # noqa: E402
import schedule_search as search  # noqa: E402

# cases a set: random, small fs, the S9 case and mixed at 32 lanes, random at 16 and at 40 lanes
SIZES = {
    "quick": dict(random=240, small_fs=240, lanes16=48, lanes40=48, review=8, mixed=48),
    "large": dict(random=1500, small_fs=3000, lanes16=400, lanes40=400, review=64, mixed=400),
}
RANDOM_SEED = 1000000          # the first seed of the search's random section
SMALL_FS_SEED = 3000000
MIXED_SEED = 1700000           # the first seed of the search's mixed section
LANE_SEED = {16: 4000000, 40: 5000000}
THREE_APPENDS = 1005055        # the random case that takes three spill entries at one edge
# group starts with shorter rows, which wait 8 to 10 with the rotation from row 0 alone
GROUP_STARTS = (("mixed", 1700631), ("legal", 3902537), ("legal", 3903104))


# CASES

def full_lanes(lanes):
    return (1 << lanes) - 1


def first_beat(count, lanes):
    return lambda index: full_lanes(lanes) if index else (1 << count) - 1


def small_fs_block(rng, repetition):
    """A block whose fillers start within the first 18 positions, in most draws."""
    while True:
        bg = rng.choice((1, 2))
        zc = rng.choice(search.LIFTING)
        n = (66 if bg == 1 else 50) * zc
        if n < 512:
            continue
        ncb = min(n, 4096) if rng.random() < 0.6 else rng.randrange(512, min(n, 4096) + 1)
        klen = (22 if bg == 1 else 10) * zc
        room = klen - 2 * zc
        if room > ncb:
            continue
        fs = rng.randrange(0, min(18, room + 1)) if rng.random() < 0.85 else rng.randrange(0, room + 1)
        fcount = room - fs
        qm = rng.choice(search.QMS)
        rv = rng.randrange(4)
        nprime = ncb - fcount
        if nprime < 512:
            continue
        lowest = -(-256 // qm)
        roll = rng.random()
        if repetition and roll < 0.5:
            e = rng.randrange(nprime // qm + 1, 3 * nprime // qm + 2) * qm
        elif roll < 0.75:
            e = rng.randrange(lowest, nprime // qm + 1) * qm
        else:
            e = max(lowest, nprime // qm - rng.randrange(0, 12)) * qm
        candidate = search.block(bg, zc, ncb, fcount, rv, qm, e)
        if candidate.legal() and (repetition or not candidate.rmw):
            return candidate


def random_case(seed, repetition, lanes, block_of):
    """Groups, lane pattern and announcement lead, drawn as in the search's random section."""
    rng = random.Random(seed)
    groups = []
    for _ in range(rng.randrange(1, 4)):
        first = block_of(rng, repetition)
        blocks = rng.randrange(1, 4)
        short = rng.randrange(0, blocks + 1)
        longer = search.block(first.bg, first.zc, first.ncb, first.fcount, first.rv, first.qm, first.e + first.qm)
        if longer.rmw != first.rmw:
            longer = first
        groups.append([first] * short + [longer] * (blocks - short))
    style = rng.randrange(3)
    first_lanes = rng.randrange(1, lanes + 1)
    density = rng.uniform(0.3, 1.0)
    lane_rng = random.Random(seed ^ 0x5A5A)
    full = full_lanes(lanes)

    def pattern(index):
        if style == 0:
            return full if index else (1 << first_lanes) - 1
        if style == 1:
            return sum(1 << lane for lane in range(lanes) if lane_rng.random() < density)
        return full if lane_rng.random() < 0.8 else lane_rng.randrange(full + 1)

    lead = 2 if rng.random() < 0.7 else None
    return groups, pattern, lead


def case_list(size):
    """(name, lanes, kind, argument) for every trace of a set."""
    counts = SIZES[size]
    cases = []
    for number in range(len(search.listed_cases())):
        cases.append(("listed_%02d" % number, 32, "listed", number))
    cases.append(("random_%d" % THREE_APPENDS, 32, "random", THREE_APPENDS))
    for number in range(len(search.sequence_cases())):
        cases.append(("sequence_%02d" % number, 32, "sequence", number))
    for kind, seed in GROUP_STARTS:
        cases.append(("%s_%d" % (kind, seed), 32, kind, seed))
    for index in range(counts["random"]):
        seed = RANDOM_SEED + index
        if seed != THREE_APPENDS:
            cases.append(("random_%d" % seed, 32, "random", seed))
    for index in range(counts["small_fs"]):
        cases.append(("small_fs_%d" % (SMALL_FS_SEED + index), 32, "small_fs", SMALL_FS_SEED + index))
    for seed in range(counts["review"]):
        cases.append(("review_s9_%d" % seed, 32, "review", seed))
    for index in range(counts["mixed"]):
        cases.append(("mixed_%d" % (MIXED_SEED + index), 32, "mixed", MIXED_SEED + index))
    for lanes in (16, 40):
        for index in range(counts["lanes%d" % lanes]):
            seed = LANE_SEED[lanes] + index
            cases.append(("random_%d" % seed, lanes, "random", seed))
    return cases


# TRACES

def describe(groups):
    return ";".join(",".join("%d/%d/%d/%d/%d/%d/%d" % (b.bg, b.zc, b.ncb, b.fcount, b.rv, b.qm, b.e)
                             for b in group) for group in groups)


def build(case):
    """Run the model on one case; write its trace unless the model reports an error."""
    name, lanes, kind, argument, folder = case
    trace = []
    options = dict(lanes=lanes, trace=trace)
    if kind in ("listed", "sequence"):
        listed = search.listed_cases() if kind == "listed" else search.sequence_cases()
        title, groups, first = listed[argument]
        options.update(lane_pattern=first_beat(first, lanes))
    elif kind == "legal":
        groups, pattern, lead = search.legal_case(argument)
        title = "legal %d" % argument
        options.update(lane_pattern=pattern, announce_lead=lead, seed=argument, cycle_limit=2000000)
        if any(block.rmw for group in groups for block in group):
            options.update(ready_model=search.ready_after_add)
    elif kind in ("review", "mixed"):
        if kind == "review":
            title, groups, pattern, lead = "design review S9", search.review_groups(), None, 2
        else:
            groups, pattern, lead, _ = search.mixed_case(argument)
            title = "mixed %d" % argument
        options.update(lane_pattern=pattern, announce_lead=lead, seed=argument,
                       ready_model=search.ready_after_add, cycle_limit=400000)
    else:
        # every fourth case may hold repetition blocks, as in the search's repetition section;
        # the three-append case is the search's own random case, without repetition
        repetition = argument % 4 == 3 and argument != THREE_APPENDS
        if kind == "random" and lanes == 32:
            groups, pattern, lead, _ = search.random_case(argument, repetition)
        else:
            block_of = small_fs_block if kind == "small_fs" else search.random_block
            groups, pattern, lead = random_case(argument, repetition, lanes, block_of)
        title = "%s %d" % (kind, argument)
        options.update(lane_pattern=pattern, announce_lead=lead, seed=argument)
        if repetition:
            options.update(ready_model=lambda rng: rng.randrange(2, 7), cycle_limit=400000)
    result = model.run(groups, **options)
    repetition = any(b.rmw for group in groups for b in group)
    writes = sum(len(item[3]) for item in trace)
    row = dict(name=name, lanes=lanes, title=title, groups=describe(groups), repetition=repetition,
               cycles=len(trace), writes=writes, values=result.values, wait=result.max_wait,
               errors=[str(error) for error in result.errors[:2]])
    if not result.errors:
        path = Path(folder) / str(lanes) / (name + ".trace")
        model.write_trace(trace, path, lanes)
    return row


def main():
    parser = argparse.ArgumentParser(description="Model traces of the write schedule for the RTL testbench")
    parser.add_argument("folder")
    parser.add_argument("--size", choices=sorted(SIZES), default="quick")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    folder = Path(args.folder)
    for lanes in (16, 32, 40):
        (folder / str(lanes)).mkdir(parents=True, exist_ok=True)
        for old in (folder / str(lanes)).glob("*.trace"):
            old.unlink()
    cases = [case + (str(folder),) for case in case_list(args.size)]
    with multiprocessing.Pool(args.workers) as pool:
        rows = pool.map(build, cases, chunksize=4)

    # One line a case; cases with a model error have no trace, since the RTL asserts on them.
    written = [row for row in rows if not row["errors"]]
    with open(folder / "cases.txt", "w") as out:
        for row in rows:
            out.write("%s %d %s cycles %d writes %d values %d wait %d repetition %d groups %s%s\n" % (
                row["name"], row["lanes"], "trace" if not row["errors"] else "skipped", row["cycles"],
                row["writes"], row["values"], row["wait"], row["repetition"], row["groups"],
                "" if not row["errors"] else " error " + " ".join(row["errors"])))
    for lanes in (16, 32, 40):
        here = [row for row in written if row["lanes"] == lanes]
        print("lanes %d: %d traces, %d cycles, %d writes" % (
            lanes, len(here), sum(row["cycles"] for row in here), sum(row["writes"] for row in here)))
    for row in rows:
        if row["errors"]:
            print("skipped %s (%s): model error %s" % (row["name"], row["groups"], " ".join(row["errors"])))
    print("%d traces written, %d skipped, %.0f s" % (len(written), len(rows) - len(written), time.time() - started))
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
