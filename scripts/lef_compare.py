#!/usr/bin/env python3
# ============================================================================
# lef_compare.py  Outline, pins and obstructions of two block abstracts
# ============================================================================

import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for block in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.group(1).split())))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not pins:
        sys.exit(f"{path}: no PIN")
    return (size.group(1), size.group(2)), pins, obstructions.group(1).split() if obstructions else []


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py RELEASED.lef NEW.lef")
    old_size, old_pins, old_obs = read_abstract(sys.argv[1])
    new_size, new_pins, new_obs = read_abstract(sys.argv[2])

    failures = []
    if old_size != new_size:
        failures.append(f"outline {old_size[0]} x {old_size[1]} became {new_size[0]} x {new_size[1]}")
    same = moved = 0
    for name, pin in sorted(old_pins.items()):
        if name not in new_pins:
            failures.append(f"pin {name} is gone")
        elif new_pins[name] != pin:
            moved += 1
            failures.append(f"pin {name} changed: {pin} became {new_pins[name]}")
        else:
            same += 1
    added = sorted(set(new_pins) - set(old_pins))
    if old_obs != new_obs:
        failures.append("the obstructions differ")

    print(f"outline     {new_size[0]} x {new_size[1]} um, {'as released' if old_size == new_size else 'changed'}")
    print(f"pins        {same} of {len(old_pins)} released pins unchanged, {moved} changed, "
          f"{len(old_pins) - same - moved} gone, {len(added)} added")
    for name in added:
        direction, shapes = new_pins[name]
        print(f"added       {name} {direction} " + " ".join(f"{layer} {box}" for layer, box in shapes))
    print(f"obstruction {'as released' if old_obs == new_obs else 'changed'}")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print("PASS  every released pin, the outline and the obstructions are unchanged")


if __name__ == "__main__":
    main()
