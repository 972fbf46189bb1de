#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

# ASAP7 cell names end in the threshold: _ASAP7_75t_R, _L or _SL.
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps and fillers carry no logic and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_masters(path):
    declared = None
    masters = []
    inside = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("-"):
                match = DEF_COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed component: {line.strip()}")
                masters.append(match.group(2))
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        raise ValueError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def verilog_masters(path):
    masters = []
    with open_text(path) as handle:
        for line in handle:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a DEF or a flat netlist.")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("design", help="DEF (.def, .def.gz) or flat Verilog netlist (.v, .v.gz)")
    args = parser.parse_args()

    name = args.design[:-3] if args.design.endswith(".gz") else args.design
    try:
        masters = def_masters(args.design) if name.endswith(".def") else verilog_masters(args.design)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"check_vt: FAIL {error}")
        return 1

    counts = collections.Counter()
    physical = 0
    macros = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            if "ASAP7" in master:
                print(f"check_vt: FAIL cell {master} has no known threshold")
                return 1
            macros[master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[VT_NAMES[match.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"check_vt: FAIL no standard cells in {args.design}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    print(f"check_vt: {args.design}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"  {vt:5s} {counts[vt]:8d}  {100.0 * counts[vt] / total:5.1f}%")
    print(f"  cells {total:8d} (without {physical} taps and fillers and {sum(macros.values())} macros)")
    print(f"FIGURE slvt_share_percent {share:.2f}")
    if share > args.limit:
        print(f"check_vt: FAIL SLVT share {share:.2f}% is above {args.limit:g}%")
        return 1
    print(f"check_vt: PASS SLVT share {share:.2f}%, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
