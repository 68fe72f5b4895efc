#!/usr/bin/env python3
"""Checks that a block's new abstract fits a layout routed against its old one.

    lef_within.py OLD.lef NEW.lef

The top's routed database holds the abstract that it was routed against.
A new abstract of the same block may stand in for it without routing the
top again only if every pin is drawn as before and every obstruction of the
new abstract lies inside an obstruction of the old one on the same layer,
so that no wire of the top can meet a shape of the new block. Exits 0 with
'lef_within: pass', or 1 with each difference.
"""
import re
import sys


def read_lef(path):
    """Returns (size, pins, obstructions): pins maps a pin's name to its
    text, obstructions maps a layer to its rectangles."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"lef_within: FAIL cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise SystemExit(f"lef_within: FAIL {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    pins = {pin: " ".join(pin_body.split())
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.M | re.S)}
    obs = re.search(r"^\s*OBS$(.*?)^\s*END$", body, re.M | re.S)
    obstructions = {}
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and layer is not None:
                obstructions[layer].append(tuple(float(v) for v in words[1:5]))
            else:
                raise SystemExit(f"lef_within: FAIL {path}: unread line in OBS: {line.strip()}")
    if not pins:
        raise SystemExit(f"lef_within: FAIL {path}: no pin found")
    return name, size.group(1) if size else None, pins, obstructions


def inside(rect, outer):
    return (outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3])


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 1
    old_name, old_size, old_pins, old_obs = read_lef(argv[1])
    new_name, new_size, new_pins, new_obs = read_lef(argv[2])
    faults = []
    if old_name != new_name:
        faults.append(f"macro {new_name} is not {old_name}")
    if old_size != new_size:
        faults.append(f"size {new_size} is not {old_size}")
    for pin in sorted(set(old_pins) | set(new_pins)):
        if old_pins.get(pin) != new_pins.get(pin):
            faults.append(f"pin {pin} differs")
    for layer, rects in sorted(new_obs.items()):
        for rect in rects:
            if not any(inside(rect, outer) for outer in old_obs.get(layer, [])):
                faults.append(f"obstruction {rect} on {layer} lies outside the old abstract's")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"lef_within: FAIL, {len(faults)} differences")
        return 1
    pins = len(new_pins)
    rects = sum(len(r) for r in new_obs.values())
    print(f"lef_within: pass, {pins} pins as before, {rects} obstructions inside the old ones")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
