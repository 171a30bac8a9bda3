#!/usr/bin/env python3
# Words: the block's LEF abstract, its GDS, its final DEF and the sign-off
# supply sources (TOML). Runs under the Python that has the klayout module.
import re
import sys
import tomllib

import klayout.db as db

# GDS layer numbers of the kit's stream map: drawing 0, pin 2, label 25
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
MACROS = {"RM_IHPSG13_1P_64x64_c2_bm_bist": 16, "RM_IHPSG13_1P_512x32_c2_bm_bist": 4}
SUPPLIES = ("VDD", "VSS")
errors = []


def fail(message):
    sys.exit(f"LEF FAIL: {message}")


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = layer = None
    in_obstruction = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None and not in_obstruction:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and words[0] in ("DIRECTION", "USE"):
                macro["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value), 3) for value in words[1:5])
                if pin:
                    macro["pins"][pin]["shapes"].append((layer, box))
                elif in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    if macro["size"] is None:
        fail(f"{path} has no SIZE")
    return macro


def read_def(path):
    die = None
    units = None
    pins = {}
    straps = {name: [] for name in SUPPLIES}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers)
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = {"name": words[1], "direction": None, "layer": None, "offset": None}
                    pins[words[1]] = current
                    found = re.search(r"DIRECTION (\w+)", line)
                    current["direction"] = found.group(1) if found else None
                found = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    current["layer"] = found.group(1)
                    current["offset"] = tuple(float(value) / units for value in found.groups()[1:])
                found = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    if found.group(3) != "N":
                        errors.append(f"DEF pin {current['name']} has orientation {found.group(3)}")
                    x, y = (float(value) / units for value in found.groups()[:2])
                    x1, y1, x2, y2 = current["offset"]
                    current["box"] = tuple(round(value, 3) for value in (x + x1, y + y1, x + x2, y + y2))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current = words[1]
                found = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and current in straps:
                    width, x1, y1, x2, y2 = (float(value) / units for value in found.groups())
                    straps[current].append((min(x1, x2) - width / 2, min(y1, y2), max(x1, x2) + width / 2,
                                            max(y1, y2)))
    if die is None or not pins:
        fail(f"{path} has no DIEAREA or no PINS")
    return die, pins, straps


def inside(inner, outer, margin=0.0005):
    return (inner[0] >= outer[0] - margin and inner[1] >= outer[1] - margin and inner[2] <= outer[2] + margin
            and inner[3] <= outer[3] + margin)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_lef.py BLOCK.lef BLOCK.gds FINAL.def POWER.toml")
    lef_path, gds_path, def_path, toml_path = sys.argv[1:]
    lef = read_lef(lef_path)
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    # AGAINST THE DEF
    die, def_pins, straps = read_def(def_path)
    if (round(die[2] - die[0], 3), round(die[3] - die[1], 3)) != (width, height) or die[:2] != (0.0, 0.0):
        errors.append(f"LEF size {width} x {height}, DEF die {die}")
    def_signals = {name for name, pin in def_pins.items() if name not in SUPPLIES}
    if set(signals) != def_signals:
        errors.append(f"signal pins only in the LEF: {sorted(set(signals) - def_signals)[:5]}, "
                      f"only in the DEF: {sorted(def_signals - set(signals))[:5]}")
    for name in sorted(set(signals) & def_signals):
        pin = signals[name]
        if pin["shapes"] != [(def_pins[name]["layer"], def_pins[name].get("box"))]:
            errors.append(f"pin {name}: LEF {pin['shapes']}, DEF {def_pins[name]['layer']} {def_pins[name].get('box')}")
        if pin["direction"] != def_pins[name]["direction"]:
            errors.append(f"pin {name}: LEF {pin['direction']}, DEF {def_pins[name]['direction']}")

    sources = tomllib.load(open(toml_path, "rb"))["power"]["sources"]
    if sorted(supplies) != sorted(SUPPLIES) or supplies["VDD"]["use"] != "POWER" or supplies["VSS"]["use"] != "GROUND":
        errors.append(f"supply pins {[(name, pin['use']) for name, pin in supplies.items()]}, expected VDD POWER and "
                      f"VSS GROUND")
    taps = []
    for name in SUPPLIES:
        shapes = supplies.get(name, {}).get("shapes", [])
        points = [(layer, round(x, 2), round(y, 2)) for layer, x, y in sources[name]]
        centres = [(layer, round((box[0] + box[2]) / 2, 2), round((box[1] + box[3]) / 2, 2)) for layer, box in shapes]
        if sorted(centres) != sorted(points):
            errors.append(f"{name} taps at {centres}, sign-off's sources at {points}")
        for layer, box in shapes:
            taps.append((name, layer, box))
            if not any(inside(box, strap) for strap in straps[name]):
                errors.append(f"{name} tap {box} lies on no TopMetal1 strap of {name} in the DEF")

    # OBSTRUCTIONS
    for layer in GDS_LAYERS:
        region = db.Region([db.DBox(*box).to_itype(0.001) for box in lef["obstructions"].get(layer, [])])
        open_area = db.Region(db.DBox(0, 0, width, height).to_itype(0.001)) - region
        holes = [(name, box) for name, tap_layer, box in taps if tap_layer == layer]
        expected = db.Region([db.DBox(*box).to_itype(0.001) for _, box in holes])
        if not (open_area ^ expected).is_empty():
            errors.append(f"obstruction on {layer} leaves {open_area.area() * 1e-6:.1f} um2 open, "
                          f"the taps on it are {expected.area() * 1e-6:.1f} um2")

    # AGAINST THE GDS
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != (0, 0, width, height):
        errors.append(f"GDS top cell {top.name} spans {box}, the LEF 0 0 {width} {height}")
    used = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        used[name] = used.get(name, 0) + instance.size()
    for macro, count in MACROS.items():
        cell = layout.cell(macro)
        shapes = 0
        if cell is not None:
            for index in [cell.cell_index()] + list(cell.called_cells()):
                shapes += sum(layout.cell(index).shapes(layer).size() for layer in layout.layer_indexes())
        if cell is None or used.get(macro, 0) != count or shapes < 1000:
            errors.append(f"macro {macro}: {used.get(macro, 0)} instances of {count}, {shapes} shapes in its layout")
        else:
            print(f"macro {macro}: {count} instances, {shapes} shapes in its layout")
    for name, pin in signals.items():
        for layer, lef_box in pin["shapes"]:
            number = GDS_LAYERS.get(layer)
            wanted = db.DBox(*lef_box)
            pins = layout.layer(number, 2)
            labels = layout.layer(number, 25)
            shape_found = any(shape.dbbox() == wanted for shape in
                              top.shapes(pins).each_overlapping(wanted))
            label_found = any(shape.is_text() and shape.text_string == name and wanted.contains(shape.text_dpos)
                              for shape in top.shapes(labels).each_overlapping(wanted.enlarged(0.01, 0.01)))
            if not shape_found or not label_found:
                errors.append(f"pin {name} on {layer} at {lef_box}: GDS pin shape {'found' if shape_found else 'missing'}, "
                              f"label {'found' if label_found else 'missing'}")
    metal = db.Region(top.begin_shapes_rec(layout.layer(GDS_LAYERS["TopMetal1"], 0)))
    for name, layer, tap in taps:
        if not (db.Region(db.DBox(*tap).to_itype(0.001)) - metal).is_empty():
            errors.append(f"{name} tap {tap} is not covered by TopMetal1 in the GDS")

    for error in errors[:20]:
        print(error)
    if errors:
        fail(f"{lef_path}: {len(errors)} differences")
    print(f"LEF PASS: {lef_path}, {width} x {height} um, {len(signals)} signal pins equal to the DEF and the GDS, "
          f"{len(taps)} supply taps on the DEF's straps and at sign-off's sources, obstructions on "
          f"{len(GDS_LAYERS)} layers open only at the taps")


if __name__ == "__main__":
    main()
