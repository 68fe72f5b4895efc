#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys


def worst_drop(path, supply, ground, exclude):
    worst = None
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path}: header {reader.fieldnames} lacks {sorted(needed)}")
        for row in reader:
            rows += 1
            if any(fnmatch.fnmatchcase(row["Instance"], pattern) for pattern in exclude):
                continue
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}, line {reader.line_num}: no voltage in {row}")
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if rows == 0:
        raise ValueError(f"{path}: no rows")
    if worst is None:
        raise ValueError(f"{path}: every row is excluded")
    return worst


def drop_near(path, supply, ground, box):
    worst = None
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if row["Instance"].startswith("u_slice"):
                continue
            x = float(row["X location"])
            y = float(row["Y location"])
            if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                continue
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise ValueError(f"{path}: no instance of the top within the box {box}")
    return worst


def die_size(def_path):
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return x1 - x0, y1 - y0
    raise ValueError(f"{def_path}: no DIEAREA")


def placed_blocks(def_path, master):
    units = None
    blocks = {}
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(rf"\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, x, y, orient = match.groups()
                if orient not in ("N", "FN", "S", "FS"):
                    raise ValueError(f"{def_path}: {name} stands in orientation {orient}")
                blocks[name] = (int(x), int(y))
    if units is None or not blocks:
        raise ValueError(f"{def_path}: no units or no instance of {master}")
    return units, blocks


# SLICE EDGES
# Sign-off's voltage file holds one node for each slice, where the command
# draws the slice's whole power. The nearest points to the slice's supply
# pins that it also holds are the top's own cells in the band around the
# slice's outline, fed by the same straps. Their worst drop, with the
# slice's own worst drop from its sign-off run added, is judged against the
# limit of both levels together.
def slice_edges(args):
    failed = False
    try:
        width, height = die_size(args.slice_def)
        units, blocks = placed_blocks(args.top_def, "mre_slice")
    except (OSError, ValueError, TypeError) as error:
        print(f"FAIL slice edges: {error}")
        return True
    print(f"slice edges: the top's own cells within {args.edge:g} um of each slice's outline, "
          f"with the slice's own worst drop added, at most {args.total_limit}% together")
    for net, ground in (("VDD", False), ("VSS", True)):
        try:
            own = worst_drop(f"{args.slice_ir_dir}/{net}.voltage.csv", args.supply, ground, [])
        except (OSError, ValueError, TypeError) as error:
            print(f"FAIL {net} slice: {error}")
            failed = True
            continue
        own_percent = 100.0 * own[0] / args.supply
        for name in sorted(blocks):
            x, y = blocks[name]
            box = ((x - args.edge * units) / units, (y - args.edge * units) / units,
                   (x + width + args.edge * units) / units, (y + height + args.edge * units) / units)
            try:
                drop, instance, px, py = drop_near(f"{args.ir_dir}/{net}.voltage.csv", args.supply, ground, box)
            except (OSError, ValueError, KeyError, TypeError) as error:
                print(f"FAIL {net} {name}: {error}")
                failed = True
                continue
            percent = 100.0 * drop / args.supply
            total = percent + own_percent
            verdict = "PASS" if total <= args.total_limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {net} {name}: {percent:.2f}% at {instance} ({px}, {py}), "
                  f"{total:.2f}% with the slice's own {own_percent:.2f}%, at most {args.total_limit}%")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts at the power corner")
    parser.add_argument("--limit", type=float, default=2.5, help="limit in percent of the supply")
    parser.add_argument("--exclude", action="append", default=[], help="instance pattern left out")
    parser.add_argument("--top-def", help="the top's DEF, for the slices' places")
    parser.add_argument("--slice-def", help="the slice's DEF, for its outline")
    parser.add_argument("--slice-ir-dir", help="the slice's own sign-off ir folder")
    parser.add_argument("--edge", type=float, default=10.0, help="band around each slice's outline in um")
    parser.add_argument("--total-limit", type=float, default=3.0, help="limit of the two levels together in percent")
    args = parser.parse_args()

    failed = False
    for net, ground in (("VDD", False), ("VSS", True)):
        path = f"{args.ir_dir}/{net}.voltage.csv"
        try:
            drop, instance, x, y = worst_drop(path, args.supply, ground, args.exclude)
        except (OSError, ValueError) as error:
            print(f"FAIL {net}: {error}")
            failed = True
            continue
        percent = 100.0 * drop / args.supply
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net}: {percent:.2f}% ({1000 * drop:.1f} mV) at {instance} ({x}, {y}), "
              f"at most {args.limit}%")
    if args.top_def:
        failed |= slice_edges(args)
    print("ir_cells: FAIL" if failed else "ir_cells: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
