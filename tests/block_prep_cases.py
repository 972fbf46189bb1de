import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import schedule as model  # noqa: E402
import schedule_search as search  # noqa: E402

QM_CODE = {2: 0, 4: 1, 6: 2, 8: 3}


def group(bg, zc, ncb, fcount, rv, qm, e_short, e_long, short_count, blocks, klen=0):
    short = model.Block(bg, zc, ncb, fcount, rv, qm, e_short, klen)
    longer = model.Block(bg, zc, ncb, fcount, rv, qm, e_long, klen)
    return [short] * short_count + [longer] * (blocks - short_count)


def listed():
    """Start positions at the edges of the filler range and the buffer."""
    groups = []
    # design review S13: the fillers end the buffer and k0 lies among them
    for qm in (2, 4, 6, 8):
        e = 1024 - 1024 % qm
        groups.append(group(1, 64, 1280, 256, 3, qm, e, e + qm, 1, 2, klen=1408))
    groups.append(group(1, 64, 1280, 256, 3, 2, 2048, 4096, 1, 3, klen=1408))
    # fillers to the end of the buffer with k0 below them, and a full buffer with fillers inside
    groups.append(group(1, 64, 1280, 256, 1, 8, 1024, 1024, 2, 2, klen=1408))
    groups.append(group(1, 16, 1056, 80, 1, 2, 512, 976, 1, 2))
    # fillers from position 0
    groups.append(group(2, 64, 3200, 512, 2, 4, 2048, 2052, 1, 2))
    assert all(block.legal() for blocks in groups for block in blocks)
    return groups


def drawn(rng):
    """A random legal group, with the fillers made to end the buffer in half of the draws with fillers."""
    while True:
        first = search.random_block(rng, allow_repetition=True)
        if first.fcount and rng.random() < 0.5:
            # Ncb = K - 2Zc puts the last filler at Ncb - 1
            ncb = first.klen - 2 * first.zc
            first = model.Block(first.bg, first.zc, ncb, first.fcount, first.rv, first.qm, first.e, first.klen)
        blocks = rng.randrange(1, 4)
        short_count = rng.randrange(0, blocks + 1)
        candidate = group(first.bg, first.zc, first.ncb, first.fcount, first.rv, first.qm, first.e,
                          first.e + first.qm, short_count, blocks, first.klen)
        if all(block.legal() for block in candidate):
            return candidate


def line(blocks):
    """Descriptor fields, then each block's row starts and last position as the model gives them."""
    first = blocks[0]
    lengths = sorted({block.e for block in blocks})
    short_count = sum(1 for block in blocks if block.e == lengths[0]) if len(lengths) > 1 else len(blocks)
    e_long = lengths[-1]
    fields = [QM_CODE[first.qm], first.ncb, first.k0, first.fs, first.fcount, lengths[0], e_long,
              short_count, len(blocks) - 1]
    for block in blocks:
        fields += [int(block.rmw)] + [block.row_start(i) for i in range(8)] + [block.position(block.e - 1)]
    return " ".join(str(field) for field in fields)


def main():
    parser = argparse.ArgumentParser(description="Row starts of block preparation from the model")
    parser.add_argument("path")
    parser.add_argument("--random", type=int, default=400)
    parser.add_argument("--seed", type=int, default=6000000)
    args = parser.parse_args()

    groups = listed()
    rng = random.Random(args.seed)
    groups += [drawn(rng) for _ in range(args.random)]
    with open(args.path, "w") as out:
        out.write("# written by tests/block_prep_cases.py from model/schedule.py\n")
        for blocks in groups:
            out.write(line(blocks) + "\n")
    print("%d groups, %d with the fillers at the end of the buffer and k0 among them" % (
        len(groups), sum(1 for blocks in groups
                         if blocks[0].fcount and blocks[0].fs + blocks[0].fcount == blocks[0].ncb
                         and blocks[0].k0 >= blocks[0].fs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
