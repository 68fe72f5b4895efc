#!/usr/bin/env python3
import argparse
import csv
import fnmatch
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts at the power corner")
    parser.add_argument("--limit", type=float, default=2.5, help="limit in percent of the supply")
    parser.add_argument("--exclude", action="append", default=[], help="instance pattern left out")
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
    print("ir_cells: FAIL" if failed else "ir_cells: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
