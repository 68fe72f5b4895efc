#!/usr/bin/python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mre_model import Engine, ModelError, Descriptor, decode_enqueue, NUM_SLICES

REPOSITORY = Path(__file__).resolve().parents[1]
FULL_REPORTS = 10
SHORT_REPORTS = 100

HEX4 = r"([0-9a-fA-F]{4})"
HEX8 = r"([0-9a-fA-F]{8})"
HEX16 = r"([0-9a-fA-F]{16})"
PATTERNS = {
    "W": re.compile(rf"TRACE W {HEX4} {HEX8}"),
    "C": re.compile(rf"TRACE C (\d+) ([01]) {HEX16} ([0-9a-fA-F])"),
    "A": re.compile(rf"TRACE A (\d+) {HEX16}"),
    "E": re.compile(rf"TRACE E (\d+) ([0-3]) {HEX16}"),
}


class TraceError(Exception):
    pass


def read_num_classes(package):
    text = package.read_text()
    match = re.search(r"NUM_CLASSES\s*=\s*(\d+)", text)
    if match is None:
        raise TraceError(f"no NUM_CLASSES in {package}")
    return int(match.group(1))


# PARSING
def parse(lines):
    records = []
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line.startswith("TRACE"):
            continue
        kind = line[6:7]
        pattern = PATTERNS.get(kind)
        match = pattern.fullmatch(line) if pattern else None
        if match is None:
            raise TraceError(f"line {number}: unparsed trace line: {line}")
        fields = match.groups()
        if kind == "W":
            records.append(("W", number, int(fields[0], 16), int(fields[1], 16)))
        elif kind == "C":
            records.append(("C", number, int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
        elif kind == "A":
            records.append(("A", number, int(fields[0]), int(fields[1], 16)))
        else:
            records.append(("E", number, int(fields[0]), int(fields[1]), int(fields[2], 16)))
    return records


def split_window(records):
    cycles = [r for r in records if r[0] == "C"]
    if not cycles:
        raise TraceError("no TRACE C lines, so there is no traced window")
    first_line = cycles[0][1]
    last_line = cycles[-1][1]
    writes = []
    late_writes = 0
    for record in records:
        if record[0] != "W":
            continue
        if record[1] < first_line:
            writes.append(record)
        elif record[1] > last_line:
            late_writes += 1
        else:
            raise TraceError(f"line {record[1]}: APB write inside the traced window")
    for previous, current in zip(cycles, cycles[1:]):
        if current[2] != previous[2] + 1:
            raise TraceError(f"line {current[1]}: cycle {current[2]} does not follow cycle {previous[2]}")
    return writes, cycles, late_writes


# PREDICTION
def predict(writes, cycles, num_classes):
    engine = Engine(num_classes, time=cycles[0][2])
    for _, _, address, data in writes:
        engine.apb_write(address, data)
    accepts = []
    enqueues = {port: [] for port in range(NUM_SLICES)}
    for _, _, time, valid, data, ready in cycles:
        result = engine.step(valid, data, ready)
        if result.accepted is not None:
            accepts.append((time, result.accepted))
        for port, word in result.transfers:
            enqueues[port].append((time, word))
    return accepts, enqueues


# COMPARISON
def describe_descriptor(data):
    descriptor = Descriptor(data)
    return (f"class {descriptor.class_code} length {descriptor.length} "
            f"pointer {descriptor.pointer:08x} group {descriptor.group}")


def describe_enqueue(data):
    fields = decode_enqueue(data)
    return (f"flow {fields['flow']} color {fields['color']} class {fields['class']} "
            f"length {fields['length']} pointer {fields['pointer']:08x}")


class Comparison:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.shifts = set()

    def report(self, title, expected, actual, describe):
        self.failed += 1
        if self.failed <= FULL_REPORTS:
            print(f"MISMATCH {title}")
            for label, event in (("model ", expected), ("design", actual)):
                if event is None:
                    print(f"  {label}: none")
                else:
                    print(f"  {label}: cycle {event[0]} data {event[1]:016x} ({describe(event[1])})")
        elif self.failed <= FULL_REPORTS + SHORT_REPORTS:
            print(f"MISMATCH {title}: model {format_event(expected)} design {format_event(actual)}")
        elif self.failed == FULL_REPORTS + SHORT_REPORTS + 1:
            print("further mismatches are counted but not listed")

    def sequence(self, title, expected, actual, describe):
        for index in range(max(len(expected), len(actual))):
            want = expected[index] if index < len(expected) else None
            got = actual[index] if index < len(actual) else None
            if want == got:
                self.passed += 1
                continue
            if want is not None and got is not None and want[1] == got[1]:
                self.shifts.add(got[0] - want[0])
            else:
                self.shifts.add(None)
            self.report(f"{title} #{index}", want, got, describe)


def format_event(event):
    if event is None:
        return "none"
    return f"{event[0]}:{event[1]:016x}"


def crosscheck(lines, num_classes):
    records = parse(lines)
    if not records:
        raise TraceError("no trace lines")
    writes, cycles, late_writes = split_window(records)
    first = cycles[0][2]
    last = cycles[-1][2]

    accepts, enqueues = predict(writes, cycles, num_classes)

    design_accepts = []
    design_enqueues = {port: [] for port in range(NUM_SLICES)}
    outside = 0
    for record in records:
        if record[0] not in "AE":
            continue
        if not first <= record[2] <= last:
            outside += 1
        elif record[0] == "A":
            design_accepts.append((record[2], record[3]))
        else:
            design_enqueues[record[3]].append((record[2], record[4]))

    print(f"traced window: cycles {first} to {last}, {len(writes)} APB writes applied")
    if late_writes:
        print(f"{late_writes} APB writes after the window were not modelled")
    if outside:
        print(f"{outside} design events outside the window were not compared")

    comparison = Comparison()
    comparison.sequence("accept", accepts, design_accepts, describe_descriptor)
    for port in range(NUM_SLICES):
        comparison.sequence(f"enqueue port {port}", enqueues[port], design_enqueues[port], describe_enqueue)

    if comparison.failed and len(comparison.shifts) == 1 and None not in comparison.shifts:
        print(f"every mismatch is the right data shifted by {comparison.shifts.pop()} cycles")
    if comparison.passed + comparison.failed == 0:
        print("no accept or enqueue events to compare")
        comparison.failed += 1
    return comparison.passed, comparison.failed


def main():
    parser = argparse.ArgumentParser(description="Compare a traced testbench log with the reference model.")
    parser.add_argument("log", type=Path)
    parser.add_argument("--num-classes", type=int)
    parser.add_argument("--package", type=Path, default=REPOSITORY / "rtl" / "mre_pkg.sv")
    arguments = parser.parse_args()

    passed, failed = 0, 0
    try:
        num_classes = arguments.num_classes or read_num_classes(arguments.package)
        with arguments.log.open(errors="replace") as log:
            passed, failed = crosscheck(log, num_classes)
    except (TraceError, ModelError, OSError) as error:
        print(f"crosscheck: {error}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
