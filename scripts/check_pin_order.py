#!/usr/bin/env python3
# Words: the pin order file and the block's LEF abstract.
import sys


def fail(message):
    sys.exit(f"PIN ORDER FAIL: {message}")


def lef_pins(path):
    size = None
    pins = {}
    pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": []}
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, [float(value) for value in words[1:5]]))
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "OBS":
            break
    if size is None:
        fail(f"{path} has no SIZE")
    return size, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pin_order.py PINS.txt BLOCK.lef")
    order_path, lef_path = sys.argv[1:]
    (width, height), pins = lef_pins(lef_path)

    # EDGES AND ORDER FROM THE LEF
    expected = {"north": [], "east": [], "south": [], "west": []}
    for name, pin in pins.items():
        if pin.get("USE") in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"LEF pin {name} has {len(pin['shapes'])} shapes")
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if abs(y2 - height) < 1e-6:
            edge, key = "north", x
        elif abs(y1) < 1e-6:
            edge, key = "south", x
        elif abs(x1) < 1e-6:
            edge, key = "west", -y
        elif abs(x2 - width) < 1e-6:
            edge, key = "east", -y
        else:
            fail(f"LEF pin {name} is on no edge")
        expected[edge].append((key, name, layer, round(x, 3), round(y, 3), pin.get("DIRECTION", "").lower()))

    # THE ORDER FILE
    listed = {"north": [], "east": [], "south": [], "west": []}
    for number, line in enumerate(open(order_path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) == 3 and words[1:] == ["-", "none"] and words[0] in listed:
            continue
        if len(words) != 8 or words[0] not in listed:
            fail(f"{order_path}:{number}: unparsed line: {line.rstrip()}")
        edge, order, name, interface, layer, x, y, direction = words
        if int(order) != len(listed[edge]) + 1:
            fail(f"{order_path}:{number}: {name} is number {order} on the {edge} edge, expected {len(listed[edge]) + 1}")
        listed[edge].append((name, layer, round(float(x), 3), round(float(y), 3), direction))

    errors = []
    for edge in expected:
        want = [entry[1:] for entry in sorted(expected[edge])]
        have = listed[edge]
        if want != have:
            first = next((i for i, (a, b) in enumerate(zip(want, have)) if a != b), min(len(want), len(have)))
            errors.append(f"{edge} edge: the LEF has {len(want)} pins, the order {len(have)}; first difference at "
                          f"position {first + 1}: LEF {want[first] if first < len(want) else None}, "
                          f"order {have[first] if first < len(have) else None}")
    for error in errors:
        print(error)
    if errors:
        fail(f"{order_path} differs from {lef_path} on {len(errors)} edges")
    print(f"PIN ORDER PASS: {order_path} equals {lef_path}: " +
          ", ".join(f"{edge} {len(listed[edge])}" for edge in listed))


if __name__ == "__main__":
    main()
