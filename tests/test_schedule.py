import functools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import schedule as model  # noqa: E402
import schedule_search as search  # noqa: E402

FULL = (1 << 32) - 1


def first_lanes(count):
    return lambda index: FULL if index else (1 << count) - 1


def check_routing(result):
    """Every value is written once, at its own bank, address and byte, with its own value."""
    seen = set()
    for _, bank, addr, mask, data, _, ids in result.writes:
        for index, k in ids:
            block = result.blocks[index]
            position = block.position(k)
            word = position >> 3
            buffer = result.buffers[index]
            assert bank == (word + result.rotations[index]) & 31
            assert addr == (buffer << 4) | (word >> 5)
            assert mask >> (position & 7) & 1
            assert data[position & 7] == result.values_by_id[(index, k)] & 0xFF
            assert (index, k) not in seen
            seen.add((index, k))
    assert len(seen) == sum(block.e for block in result.blocks)


# POSITION FUNCTION

def test_k0_and_row_starts():
    block = model.Block(1, 44, 2904, 0, 1, 8, 2048)
    assert block.k0 == 748
    assert [block.row_start(i) for i in range(3)] == [748, 1004, 1260]


def test_three_run_positions():
    old = model.Block(1, 60, 3960, 0, 2, 2, 1984)
    assert old.k0 == 1980
    row_one = [old.position(k) for k in range(1, old.e, 2)]
    assert row_one[-8:] == [3956, 3957, 3958, 3959, 0, 1, 2, 3]
    assert [old.position(k) for k in range(1, 16, 2)] == list(range(2972, 2980))


def test_fillers_are_skipped():
    block = model.Block(2, 40, 2000, 37, 3, 6, 1938)
    positions = [block.position(k) for k in range(block.e)]
    assert len(set(positions)) == block.e
    assert not any(block.fs <= p < block.fs + block.fcount for p in positions)
    assert max(positions) < block.ncb


def test_repetition_covers_every_position():
    block = model.Block(1, 13, 858, 0, 1, 2, 1200)
    assert block.rmw
    positions = {block.position(k) for k in range(block.e)}
    assert len(positions) == block.nprime


def test_start_in_fillers_that_end_the_buffer():
    # design review S13: fs + F = Ncb and k0 in the filler range, so row 0 starts at 0, not at Ncb
    block = model.Block(1, 64, 1280, 256, 3, 2, 1024, klen=1408)
    assert (block.fs, block.k0, block.q0) == (1024, 1024, 0)
    assert [block.row_start(i) for i in range(2)] == [0, 512]
    result = model.run([[block] * 2], keep_writes=True)
    assert result.errors == []
    assert result.max_wait <= model.WAIT_LIMIT
    check_routing(result)


def test_predecessor():
    assert model.predecessor(0, 3960, 1200, 0) == 3959
    assert model.predecessor(1300, 3960, 1200, 100) == 1199
    assert model.predecessor(0, 3960, 3860, 100) == 3859
    assert model.predecessor(17, 3960, 1200, 100) == 16


# LISTED CASES

@pytest.mark.parametrize("case", search.listed_cases(), ids=lambda case: case[0])
def test_listed_case_meets_bound(case):
    name, groups, first = case
    result = model.run(groups, lane_pattern=first_lanes(first), keep_writes=True)
    assert result.errors == []
    assert result.max_wait <= model.WAIT_LIMIT
    assert result.max_latency <= 14
    assert result.max_spill <= model.SPILL
    assert result.max_appends <= model.APPENDS
    assert result.hold_cycles == 0
    check_routing(result)


def test_three_runs_in_one_beat():
    groups = [[model.Block(1, 60, 3960, 0, 2, 2, 1984)] * 2]
    source = model.Source(groups, first_lanes(16))
    beat = source.beats[62]
    rows = {}
    for _, (index, k) in beat:
        rows.setdefault((index, k % 2), []).append(source.blocks[index].position(k))
    assert rows[(0, 1)] == [3956, 3957, 3958, 3959, 0, 1, 2, 3]
    assert rows[(1, 1)] == list(range(2972, 2980))


def test_lanes_in_rank_order():
    groups = [[model.Block(1, 60, 3960, 0, 2, 2, 1984)] * 2]
    source = model.Source(groups, lambda index: 0x0F0F00F0)
    for chosen in source.beats:
        lanes = [lane for lane, _ in chosen]
        assert lanes == list(range(len(lanes)))
    beat = source.make_beat(source.beats[0], {0: 0, 1: 1}, lambda index, k: 0)
    assert [lane is not None for lane in beat.lanes] == [True] * 12 + [False] * 20


def test_third_run_of_a_row():
    # row 1 wraps and the next block starts within one beat
    groups = [[model.Block(1, 60, 3960, 0, 2, 2, 1984)] * 2]
    source = model.Source(groups, first_lanes(16))
    schedule = model.Schedule()
    beat = source.make_beat(source.beats[62], {0: 0, 1: 1}, lambda index, k: 0)
    words = schedule.decode(beat, 0)
    assert schedule.errors == []
    assert sorted({word.set for stream in words for word in stream}) == [0, 1, 2]


def test_full_rate_without_repetition():
    block = model.Block(2, 80, 4000, 0, 0, 4, 3968)
    result = model.run([[block] * 3])
    assert result.hold_cycles == 0
    assert result.values == 3 * 3968
    assert result.last_accept - result.first_accept + 1 == 3 * 3968 // 32


# CHECKS SEEN TO FAIL

def test_fixed_rotation_misses_bound(monkeypatch):
    # The plan before the review: no rotation, so row words of two blocks meet on one bank.
    monkeypatch.setattr(model.Schedule, "rot_new", lambda self: 0)
    result = model.run([[model.Block(1, 44, 2904, 0, 1, 8, 2048)] * 2])
    assert result.max_wait > model.WAIT_LIMIT
    assert result.late


def test_heads_alone_overflow():
    # R2 needs two spill entries in one stream
    groups = [[model.Block(1, 44, 2904, 0, 1, 8, 2048)] * 2, [model.Block(1, 44, 2904, 0, 1, 2, 448)] * 3]
    result = model.run(groups, spill=0)
    assert any(error[0] == "overflow" for error in result.errors)


def test_routing_check_catches_wrong_rotation():
    result = model.run([[model.Block(1, 44, 2904, 0, 1, 8, 2048)] * 2], keep_writes=True)
    result.rotations[1] = (result.rotations[1] + 1) & 31
    with pytest.raises(AssertionError):
        check_routing(result)


# RANDOM AND REPETITION

@pytest.mark.parametrize("seed", range(40))
def test_random_groups(seed):
    groups, pattern, lead, _ = search.random_case(seed)
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, keep_writes=True)
    assert result.errors == []
    assert result.max_wait <= model.WAIT_LIMIT
    check_routing(result)


@pytest.mark.parametrize("seed", range(12))
def test_repetition_completes(seed):
    groups, pattern, lead, _ = search.random_case(seed + 700, allow_repetition=True)
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, keep_writes=True,
                       ready_model=lambda rng: rng.randrange(2, 7), cycle_limit=400000)
    assert result.errors == []
    check_routing(result)


@pytest.mark.parametrize("seed", (0, 126))
def test_plain_words_before_adds(seed):
    # design review S9: with the oldest head first, block 0's last words wait 10 (seed 0) and 12 (seed 126)
    result = model.run(search.review_groups(), ready_model=search.ready_after_add, seed=seed, keep_writes=True,
                       cycle_limit=400000)
    assert result.errors == []
    assert result.late == []
    assert result.plain_wait <= model.WAIT_LIMIT
    check_routing(result)


@pytest.mark.parametrize("seed", range(8))
def test_mixed_groups(seed):
    groups, pattern, lead, _ = search.mixed_case(seed + 1700000)
    result = model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, keep_writes=True,
                       ready_model=search.ready_after_add, cycle_limit=400000)
    assert result.errors == []
    assert result.plain_wait <= model.WAIT_LIMIT
    check_routing(result)


def test_repetition_throttle_holds_input():
    block = model.Block(1, 13, 858, 0, 1, 2, 1200)
    result = model.run([[block]], ready_model=lambda rng: 4, keep_writes=True)
    assert result.errors == []
    assert result.hold_cycles > 0
    check_routing(result)


def edge4_cycles(trace):
    """Cycles in which each block has values at edge 4."""
    cycles = {}
    for cycle, item in enumerate(trace):
        if item[0] is not None:
            for index in {lane[5][0] for lane in item[0].lanes if lane is not None}:
                cycles.setdefault(index, []).append(cycle)
    return cycles


def test_plain_block_before_repetition_at_full_rate():
    # design review S8: the repetition group is announced during the plain block, which must
    # still take a beat a cycle; the hold starts from the first repetition value in flight
    plain = model.Block(1, 64, 4096, 0, 0, 2, 4096)
    repeating = model.Block(1, 64, 4096, 0, 0, 2, 4106)
    trace = []
    result = model.run([[plain], [repeating] * 2], announce_lead=None, trace=trace, keep_writes=True,
                       ready_model=search.ready_after_add, cycle_limit=400000)
    assert result.errors == []
    assert result.plain_wait <= model.WAIT_LIMIT
    check_routing(result)
    cycles = edge4_cycles(trace)
    assert cycles[0] == list(range(cycles[0][0], cycles[0][0] + 128))
    # the first repetition beat and the four behind it arrive before the hold takes effect, and no
    # beat comes in the six edges after them
    first = cycles[1][0]
    assert first == cycles[0][-1] + 1
    assert cycles[1][:5] == list(range(first, first + 5))
    assert cycles[1][5] >= first + 11


def test_idle_with_repetition_announced():
    # design review S11: a waiting repetition announcement runs the branch for three edges only
    schedule = model.Schedule()
    block = model.Block(1, 13, 858, 0, 1, 2, 1200)
    announce = model.announce_of(block)
    announce.serial = 1
    busy = []
    holds = []
    for cycle in range(40):
        _, hold, _ = schedule.step(cycle, None, announce, [1] * model.BANKS)
        busy.append(schedule.outputs["busy"])
        holds.append(hold)
    assert busy == [1, 1, 1] + [0] * 37
    assert not any(holds)


def test_pending_follows_last_commit():
    block = model.Block(1, 44, 2904, 0, 1, 8, 2048)
    trace = []
    model.run([[block]], trace=trace)
    last_write = max(cycle for cycle, item in enumerate(trace) if item[3])
    pending = [item[5][0] for item in trace]
    assert pending[last_write] == 1
    assert pending[last_write + 1] == 0
    assert not any(pending[last_write + 1:])


# QUEUE VARIANT

QUEUE_DEPTH = model.QUEUE_DEPTH


def queue_schedule(depth=QUEUE_DEPTH, heads=3):
    return functools.partial(model.QueueSchedule, depth=depth, assign=model.stream_by_word, heads=heads)


@pytest.mark.parametrize("case", search.listed_cases(), ids=lambda case: case[0])
def test_queue_listed_case_meets_bound(case):
    name, groups, first = case
    result = model.run(groups, lane_pattern=first_lanes(first), keep_writes=True, make_schedule=queue_schedule())
    assert result.errors == []
    assert result.max_wait <= model.WAIT_LIMIT
    assert result.max_latency <= 14
    assert result.max_spill <= QUEUE_DEPTH
    assert result.max_appends <= model.QUEUE_APPENDS
    assert result.hold_cycles == 0
    check_routing(result)


@pytest.mark.parametrize("seed", (0, 126))
def test_queue_plain_words_before_adds(seed):
    result = model.run(search.review_groups(), ready_model=search.ready_after_add, seed=seed, keep_writes=True,
                       cycle_limit=400000, make_schedule=queue_schedule())
    assert result.errors == []
    assert result.plain_wait <= model.WAIT_LIMIT
    check_routing(result)


def test_single_head_queue_waits_behind_its_head():
    # R1 at E 2040: a one-byte rest of row 1's word on bank 26 waits behind all seven other rows,
    # and the row's next words wait behind it
    groups = [[model.Block(1, 44, 2904, 0, 1, 8, 2040)] * 2]
    result = model.run(groups, make_schedule=queue_schedule(heads=1))
    assert result.errors == []
    assert result.plain_wait == 8
    assert ((0, 105), 8) in result.late


def test_shallow_queue_overflows():
    groups = [[model.Block(1, 44, 2904, 0, 1, 8, 2048)] * 2]
    result = model.run(groups, make_schedule=queue_schedule(depth=4))
    assert any(error[0] == "overflow" for error in result.errors)


def test_search_routing_check_catches_lost_value():
    search.configure(None, True)
    try:
        result = model.run([[model.Block(1, 44, 2904, 0, 1, 8, 2048)] * 2], **search.engine())
    finally:
        search.configure(None, False)
    assert search.routing_faults(result) == dict(lost=0, duplicated=0, misplaced=0)
    del result.writes[100]
    faults = search.routing_faults(result)
    assert faults["lost"] > 0


def test_search_slice():
    rng = random.Random(3)
    cases = search.sweep_cases(3)
    for case in rng.sample(cases, 30):
        summary = search.run_fixed(case)
        assert summary["errors"] == []
        assert summary["wait"] <= model.WAIT_LIMIT
        assert summary["spill"] <= model.SPILL
        assert summary["appends"] <= model.APPENDS


# RUNS PAST THE SECOND

EXTRA_RUN = [[model.Block(1, 12, 792, 239, 0, 2, 430), model.Block(1, 12, 792, 239, 0, 2, 2208)]]
APART = [[model.Block(2, 40, 1890, 319, 3, 4, 584), model.Block(2, 40, 1890, 319, 3, 4, 384)]]
REPEAT_APART = [[model.Block(1, 15, 864, 69, 0, 2, 616, klen=100), model.Block(1, 15, 864, 69, 0, 2, 3176, klen=100)]]
OUTSIDE = "outside the interface's legal range: the group's two lengths lie more than 4*Qm apart"


def test_extra_run_beat_has_three_runs_past_the_second():
    source = model.Source(EXTRA_RUN, lambda index: FULL, passes=False)
    beat = source.beats[13]
    rows = {}
    for _, (index, k) in beat:
        rows.setdefault((index, k % 2), []).append(source.blocks[index].position(k))
    assert rows[(1, 0)] == [0] + list(range(240, 248))
    assert rows[(1, 1)] == [790, 791, 0] + list(range(240, 246))
    assert model.beat_runs(source, 13) == (3, 3)
    result = model.run(EXTRA_RUN, make_source=functools.partial(model.Source, passes=False))
    assert result.errors[0][0] == "runs"


def test_extra_run_passes_fit_the_windows():
    # cut at the block boundary, then two values a pass, since fs is 1
    source = model.Source(EXTRA_RUN, lambda index: FULL)
    assert [len(beat) for beat in source.beats[13:16]] == [14, 2, 2]
    assert max(model.beat_runs(source, index)[0] for index in range(len(source.beats))) == 0
    assert model.pass_limit(EXTRA_RUN[0][1]) == 2
    result = model.run(EXTRA_RUN)
    assert result.errors == []


def test_lengths_apart_without_repetition_exceed_the_windows():
    # row 2 of E 584 ends on the wrap where row 3 of E 384 starts, and fs is 1
    assert not any(block.rmw for block in APART[0])
    source = model.Source(APART, lambda index: FULL)
    assert model.beat_runs(source, 18) == (3, 3)
    result = model.run(APART)
    assert result.errors[0][0] == "runs"


def test_runs_past_the_second_within_crossings():
    for seed in range(800000, 800090):
        summary = search.run_windows(seed)
        assert summary["bound"] == 0
        if summary["kind"] == 0:
            assert summary["worst"] <= 2


@pytest.mark.parametrize("groups, lanes", [
    (EXTRA_RUN, 32),
    pytest.param(APART, 32, marks=pytest.mark.xfail(strict=True, reason="design review S7, " + OUTSIDE)),
    (REPEAT_APART, 32),
    (REPEAT_APART, 16)], ids=["extra_run", "lengths_apart", "repetition_apart", "repetition_apart_16"])
def test_open_window_cases_finish(groups, lanes):
    result = model.run(groups, lane_pattern=lambda index: (1 << lanes) - 1, lanes=lanes)
    assert result.errors == []


# LEGAL GROUPS

ROW_ZERO = functools.partial(model.Schedule, anchor="first")    # rotation from row 0 alone
LEGAL_SEEDS = range(3900000, 3900160)


def random_counts(seed):
    rng = random.Random(seed)
    return lambda index: (1 << rng.randrange(0, 33)) - 1


def run_legal(seed, make_schedule):
    groups, pattern, lead = search.legal_case(seed)
    repetition = any(block.rmw for group in groups for block in group)
    return model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, keep_writes=True,
                     cycle_limit=2000000, make_schedule=make_schedule,
                     ready_model=search.ready_after_add if repetition else None)


def test_legal_groups_keep_the_length_rule():
    for seed in range(3900000, 3900400):
        groups, _, _ = search.legal_case(seed)
        for group in groups:
            lengths = sorted({block.e for block in group})
            qm = group[0].qm
            assert all(block.legal() and block.e <= search.E_MAX for block in group)
            assert all(block.e % qm == 0 for block in group)
            assert lengths[-1] - lengths[0] <= search.LAYERS * qm
            assert [block.e for block in group] == sorted(block.e for block in group)
            assert len({(b.bg, b.zc, b.ncb, b.fcount, b.klen, b.rv, b.qm) for b in group}) == 1


@pytest.mark.parametrize("seed", LEGAL_SEEDS)
def test_legal_groups_meet_bound(seed):
    result = run_legal(seed, None)
    assert result.errors == []
    assert result.plain_wait <= model.WAIT_LIMIT
    assert result.plain_latency <= 14
    check_routing(result)


def fixed_case(name):
    if name.startswith("S6"):
        return next((groups, lambda index: FULL, 2, 0, None) for title, groups, _ in search.sequence_cases()
                    if title == name)
    kind, seed = name.split()
    if kind == "legal":
        groups, pattern, lead = search.legal_case(int(seed))
        repetition = any(block.rmw for group in groups for block in group)
        return groups, pattern, lead, int(seed), search.ready_after_add if repetition else None
    if kind == "mixed":
        groups, pattern, lead, _ = search.mixed_case(int(seed))
        return groups, pattern, lead, int(seed), search.ready_after_add
    groups, pattern, lead, _ = search.random_case(int(seed))
    return groups, pattern, lead, int(seed), None


# within the length rule, the rotation from row 0 alone misses at a group start where the rows of
# the new group are shorter than those of the last block, and where an earlier such miss leaves
# words behind
ROTATION_MISSES = ["mixed 1700631", "S6 F 0 rv 2,2,2,1", "S6 F 832 rv 0,1,2,3", "legal 3902537", "legal 3903104"]


def run_fixed_case(name, make_schedule=None):
    groups, pattern, lead, seed, ready = fixed_case(name)
    return model.run(groups, lane_pattern=pattern, announce_lead=lead, seed=seed, ready_model=ready,
                     keep_writes=True, cycle_limit=400000, make_schedule=make_schedule)


@pytest.mark.xfail(strict=True, reason="rotation from row 0: a group start with shorter rows (write_latency_search)")
@pytest.mark.parametrize("name", ROTATION_MISSES)
def test_row_zero_rotation_at_group_start(name):
    result = run_fixed_case(name, ROW_ZERO)
    assert result.plain_wait <= model.WAIT_LIMIT


@pytest.mark.parametrize("name", ROTATION_MISSES)
def test_rotation_from_both_end_rows(name):
    result = run_fixed_case(name)
    assert result.errors == []
    assert result.plain_wait <= model.WAIT_LIMIT
    check_routing(result)


@pytest.mark.xfail(strict=True, reason="filler skip of one bank back inside an aligned block (write_latency_search)")
@pytest.mark.parametrize("make_schedule", [ROW_ZERO, None], ids=["row0", "ends"])
def test_filler_skip_in_aligned_block(make_schedule):
    result = run_fixed_case("random 1007752", make_schedule)
    assert result.plain_wait <= model.WAIT_LIMIT


def test_filler_skip_in_aligned_block_needs_a_wait_of_eight():
    # nine words of block 1 on one bank in one beat, row 0 on both sides of the filler skip and rows 1 to 7
    groups, pattern, _, _ = search.random_case(1007752)
    worst, where = search.least_wait(groups, pattern)
    assert worst == 8
    assert where[1] == 1 and where[3] == [2, 130, 162, 194, 226, 258, 290, 322, 354]


@pytest.mark.parametrize("seed", [3900109, 3905422])
def test_legal_repetition_beats_fit_the_windows(seed):
    groups, pattern, _ = search.legal_case(seed)
    offered = model.Source(groups, pattern, passes=False)
    assert max(model.beat_runs(offered, index)[0] for index in range(len(offered.beats))) > 2
    source = model.Source(groups, pattern)
    assert max(model.beat_runs(source, index)[0] for index in range(len(source.beats))) <= 2


# outside the interface's legal range: the rotation from both end rows brings E 2024 and 2016 after
# E 4096 to 14, but not 1688 and 1856, and the rotation from row 0 none of them
LENGTHS_APART = [
    pytest.param(second, make_schedule, id="%s-%d" % (name, second),
                 marks=[pytest.mark.xfail(strict=True, reason=OUTSIDE)] if name == "row0" or second in (1688, 1856) else [])
    for name, make_schedule in (("row0", ROW_ZERO), ("ends", None)) for second in (2024, 1688, 1856, 2016)]


@pytest.mark.parametrize("second, make_schedule", LENGTHS_APART)
def test_lengths_apart_meet_bound(second, make_schedule):
    # six groups of E 4096 then a far shorter block, at rv3 with k0 3465
    groups = [[model.Block(1, 63, 4096, 0, 3, 8, 4096, klen=4222), model.Block(1, 63, 4096, 0, 3, 8, second, klen=4222)]
              for _ in range(6)]
    result = model.run(groups, lane_pattern=random_counts(0), make_schedule=make_schedule)
    assert result.plain_latency <= 14
