import subprocess
import sys
from pathlib import Path

from mre_model import Engine, make_descriptor
from support import offer_once, one_word_groups, open_engine

SCRIPT = Path(__file__).resolve().parents[2] / "model" / "crosscheck.py"

# One class-1 descriptor of 1,000 bytes to group 6, whose single copy goes to flow 3 and subscriber 2 of lane 0.
SETUP = """\
TRACE W 0000 00000001
TRACE W 9400 07ffffff
TRACE W 9404 07ffffff
TRACE W 8018 00000000
TRACE W 801c 00000000
TRACE W 9010 f0000000
TRACE W 9014 007fffff
TRACE W 0818 80000828
TRACE W 4140 00000403
TRACE W 4144 00000000
"""
DESCRIPTOR = "0087d02468acf006"
ACCEPT = f"TRACE A 501 {DESCRIPTOR}"
ENQUEUE = "TRACE E 514 0 003043e812345678"


def window(first=500, last=520, accept=501):
    lines = []
    for time in range(first, last + 1):
        valid = 1 if time == accept else 0
        lines.append(f"TRACE C {time} {valid} {DESCRIPTOR if valid else '0' * 16} f")
    return lines


def check(tmp_path, lines, *options):
    log = tmp_path / "bench.log"
    log.write_text("\n".join(lines) + "\n")
    completed = subprocess.run([sys.executable, str(SCRIPT), str(log), *options], capture_output=True, text=True)
    return completed.returncode, completed.stdout


def hand_log(accept=ACCEPT, enqueue=ENQUEUE):
    return ["- bench started"] + SETUP.splitlines() + window() + [accept, enqueue, "BENCH PASS"]


# HAND-WORKED LOG
def test_hand_worked_log_passes(tmp_path):
    code, output = check(tmp_path, hand_log(), "--num-classes", "8")
    assert code == 0, output
    assert output.splitlines()[-1] == "2 passed, 0 failed"


def test_class_count_is_read_from_package(tmp_path):
    code, output = check(tmp_path, hand_log())
    assert code == 0, output


def test_wrong_color_fails(tmp_path):
    code, output = check(tmp_path, hand_log(enqueue="TRACE E 514 0 003443e812345678"))
    assert code == 1
    assert "MISMATCH enqueue port 0 #0" in output
    assert output.splitlines()[-1] == "1 passed, 1 failed"


def test_late_enqueue_fails_and_shift_is_named(tmp_path):
    code, output = check(tmp_path, hand_log(enqueue="TRACE E 515 0 003043e812345678"))
    assert code == 1
    assert "shifted by 1 cycles" in output


def test_missing_and_extra_events_fail(tmp_path):
    lines = hand_log()
    lines.remove(ENQUEUE)
    assert check(tmp_path, lines)[0] == 1
    lines = hand_log() + ["TRACE E 516 2 003043e812345678"]
    assert check(tmp_path, lines)[0] == 1


# LOGS THAT CANNOT BE CHECKED
def test_empty_log_fails(tmp_path):
    code, output = check(tmp_path, [])
    assert code == 1
    assert "no trace lines" in output
    assert output.splitlines()[-1] == "0 passed, 1 failed"


def test_log_without_trace_lines_fails(tmp_path):
    assert check(tmp_path, ["BENCH PASS"])[0] == 1


def test_missing_log_fails(tmp_path):
    missing = tmp_path / "none.log"
    completed = subprocess.run([sys.executable, str(SCRIPT), str(missing)], capture_output=True, text=True)
    assert completed.returncode == 1


def test_unparsed_trace_line_fails(tmp_path):
    code, output = check(tmp_path, hand_log() + ["TRACE E 514 0 3043e812345678"])
    assert code == 1
    assert "unparsed" in output


def test_write_inside_window_fails(tmp_path):
    lines = hand_log()
    lines.insert(lines.index("TRACE C 510 0 0000000000000000 f"), "TRACE W 0000 00000001")
    code, output = check(tmp_path, lines)
    assert code == 1
    assert "inside the traced window" in output


def test_gap_in_window_fails(tmp_path):
    lines = hand_log()
    lines.remove("TRACE C 510 0 0000000000000000 f")
    assert check(tmp_path, lines)[0] == 1


def test_window_without_events_fails(tmp_path):
    lines = SETUP.splitlines() + window(accept=None)
    code, output = check(tmp_path, lines)
    assert code == 1
    assert "no accept or enqueue events" in output


# MODEL-GENERATED LOG
class RecordingEngine(Engine):
    def __init__(self, *arguments, **options):
        self.trace = []
        super().__init__(*arguments, **options)

    def apb_write(self, address, data):
        self.trace.append(f"TRACE W {address:04x} {data:08x}")
        super().apb_write(address, data)


def traced_workload():
    engine = open_engine(time=2000, flows=8, subscribers=8, kind=RecordingEngine)
    one_word_groups(engine)
    lines = list(engine.trace)
    offers = [(2000 + 2 * index, make_descriptor(index % 3, 64 + index, index, index % 8)) for index in range(60)]
    offer = offer_once(offers)
    for _ in range(200):
        time = engine.time
        descriptor = offer(time, engine.desc_ready())
        ready = 0xF if time % 7 else 0x5
        lines.append(f"TRACE C {time} {int(descriptor is not None)} {descriptor or 0:016x} {ready:x}")
        result = engine.step(descriptor is not None, descriptor or 0, ready)
        if result.accepted is not None:
            lines.append(f"TRACE A {time} {result.accepted:016x}")
        for port, word in result.transfers:
            lines.append(f"TRACE E {time} {port} {word:016x}")
    return lines


def test_model_generated_log_passes_and_one_changed_word_fails(tmp_path):
    lines = traced_workload()
    code, output = check(tmp_path, lines)
    assert code == 0, output
    passed = sum(1 for line in lines if line.startswith(("TRACE A", "TRACE E")))
    assert output.splitlines()[-1] == f"{passed} passed, 0 failed"

    index = next(i for i, line in enumerate(lines) if line.startswith("TRACE E") and " 2 " in line[8:])
    lines[index] = lines[index][:-1] + ("0" if lines[index][-1] != "0" else "1")
    code, output = check(tmp_path, lines)
    assert code == 1
    assert output.splitlines()[-1] == f"{passed - 1} passed, 1 failed"
