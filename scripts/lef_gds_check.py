#!/usr/bin/env python3
"""The abstract view against the layout.

Reads the block's LEF (as write_abstract_lef writes it: one MACRO, PIN ports
of RECTs, one OBS) and its GDS (as streamed from the final DEF with the
platform's layer map: metal n/0, pin n/251, label n/2, DIEAREA 235/0), and
checks that
  - the LEF's SIZE is the GDS's die area, and no GDS shape lies outside it;
  - every LEF pin rectangle is drawn in the GDS's metal on its layer, and
    every signal pin is marked there by a pin shape and named by a label on
    that layer;
  - every GDS pin shape is a rectangle of a LEF pin on the same layer
    (nothing missing from the LEF);
  - every GDS metal shape lies inside the LEF's obstructions or pins on its
    layer (what the LEF leaves free is free in the layout).
Prints one line per finding and a verdict, and exits non-zero on any miss,
on a layer or section it cannot find, or on a LEF line it cannot parse.
"""
import argparse
import re
import sys

import klayout.db as db

METALS = {f"M{n}": n * 10 if n > 2 else {1: 19, 2: 20}[n] for n in range(1, 10)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIEAREA = (235, 0)


def parse_lef(path):
    """SIZE, pins {name: {"use": str, "rects": [(layer, x1, y1, x2, y2)]}}, obs [(layer, ...)]"""
    text = open(path).read().splitlines()
    macro = None
    size = None
    pins = {}
    obs = []
    section = None  # None, "pin", "port", "obs"
    pin = None
    layer = None
    for number, raw in enumerate(text, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}:{number}: a second MACRO")
            macro = words[1]
        elif macro is None:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                continue
            raise ValueError(f"{path}:{number}: unexpected line before MACRO: {line}")
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN" and section is None:
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": None, "rects": []}
            section = "pin"
        elif key == "OBS" and section is None:
            section = "obs"
            layer = None
        elif key == "PORT" and section == "pin":
            section = "port"
            layer = None
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif key in ("SHAPE",) and section == "pin":
            continue
        elif key == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("port", "obs"):
            if layer is None:
                raise ValueError(f"{path}:{number}: RECT without LAYER")
            values = [float(v) for v in words[1:5]]
            if section == "port":
                pins[pin]["rects"].append((layer, *values))
            else:
                obs.append((layer, *values))
        elif key == "END":
            if section == "port" and len(words) == 1:
                section = "pin"
            elif section == "pin" and len(words) == 2 and words[1] == pin:
                section = None
            elif section == "obs" and len(words) == 1:
                section = None
            elif section is None and len(words) == 2 and words[1] == macro:
                macro_end = True
            elif section is None and words[1:] == ["LIBRARY"]:
                continue
            else:
                raise ValueError(f"{path}:{number}: unexpected END: {line}")
        elif key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO or no SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return macro, size, pins, obs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", help="write the findings here too")
    args = parser.parse_args()

    lines = []

    def say(text):
        lines.append(text)
        print(text, flush=True)

    failures = 0
    macro, size, pins, obs = parse_lef(args.lef)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(macro)
    if top is None:
        say(f"FAIL no cell {macro} in {args.gds}")
        return finish(lines, args, 1)
    dbu = layout.dbu

    def to_box(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    # outline
    outline = to_box(0, 0, *size)
    die = region(*DIEAREA)
    if die.is_empty():
        say(f"FAIL no die area (layer {DIEAREA[0]}/{DIEAREA[1]}) in the GDS")
        failures += 1
    elif die.bbox() != outline:
        say(f"FAIL die area {die.bbox()} in the GDS, SIZE {size[0]} x {size[1]} in the LEF")
        failures += 1
    else:
        say(f"ok   die area {size[0]} x {size[1]} um in both")
    extent = top.bbox()
    if not outline.contains(extent.p1) or not outline.contains(extent.p2):
        say(f"FAIL GDS shapes reach {extent}, outside the LEF's outline {outline}")
        failures += 1
    else:
        say(f"ok   every GDS shape within the outline ({extent})")

    # layers that the LEF names must be metals the map knows
    for name, info in pins.items():
        for rect in info["rects"]:
            if rect[0] not in METALS:
                say(f"FAIL pin {name} on layer {rect[0]}, which the layer map does not hold")
                failures += 1

    metal = {name: region(number, 0) for name, number in METALS.items()}
    for r in metal.values():
        r.merge()
    # block pins are top-cell shapes
    pin_shapes = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        pin_shapes[name] = db.Region() if index is None else db.Region(top.shapes(index))
    labels = {}
    for name, number in METALS.items():
        for datatype in (LABEL_DATATYPE, PIN_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            # block pin labels are top-cell shapes; the cells' own pin labels are not read
            for shape in top.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    labels.setdefault((name, text.string), []).append(db.Point(text.x, text.y))

    # LEF pins against the GDS
    signal_pins = 0
    pin_rects = {name: db.Region() for name in METALS}
    missing_metal = []
    missing_pin = []
    missing_label = []
    for name, info in sorted(pins.items()):
        if not info["rects"]:
            say(f"FAIL pin {name} has no rectangle in the LEF")
            failures += 1
            continue
        signal = info["use"] not in ("POWER", "GROUND")
        signal_pins += signal
        for layer, *values in info["rects"]:
            if layer not in METALS:
                continue
            box = to_box(*values)
            pin_rects[layer].insert(box)
            if not (db.Region(box) - metal[layer]).is_empty():
                missing_metal.append(f"{name} {layer} {values}")
            if signal:
                if not (db.Region(box) - pin_shapes[layer]).is_empty():
                    missing_pin.append(f"{name} {layer} {values}")
                named = [p for p in labels.get((layer, name), []) if box.contains(p)]
                if not named:
                    missing_label.append(f"{name} {layer} {values}")
    for kind, items in (("drawn in metal", missing_metal), ("marked by a pin shape", missing_pin),
                        ("named by a label", missing_label)):
        if items:
            failures += len(items)
            for item in items[:20]:
                say(f"FAIL pin rectangle not {kind} in the GDS: {item}")
            if len(items) > 20:
                say(f"FAIL ... and {len(items) - 20} more not {kind}")
        else:
            say(f"ok   every LEF pin rectangle {kind} in the GDS" + ("" if kind == "drawn in metal" else
                f" ({signal_pins} signal pins)"))

    # GDS pin shapes against the LEF
    extra = 0
    for layer in METALS:
        rest = pin_shapes[layer] - pin_rects[layer]
        if not rest.is_empty():
            extra += rest.count()
            for polygon in list(rest.each())[:10]:
                say(f"FAIL GDS pin shape on {layer} that no LEF pin holds: {polygon.bbox()}")
    if extra:
        failures += extra
    else:
        say("ok   every GDS pin shape is a LEF pin rectangle")

    # obstructions
    covered = {name: pin_rects[name].dup() for name in METALS}
    for layer, *values in obs:
        if layer in covered:
            covered[layer].insert(to_box(*values))
    for layer in METALS:
        free = metal[layer] - covered[layer]
        if free.is_empty():
            state = "no metal" if metal[layer].is_empty() else "all metal under OBS or pins"
            say(f"ok   {layer}: {state}")
        else:
            failures += 1
            say(f"FAIL {layer}: {free.count()} metal shapes outside the LEF's obstructions and pins, "
                f"first at {next(free.each()).bbox()}")

    return finish(lines, args, failures)


def finish(lines, args, failures):
    verdict = "LEF GDS PASS" if failures == 0 else f"LEF GDS FAIL ({failures} findings)"
    lines.append(verdict)
    print(verdict)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"LEF GDS FAIL: {error}")
        sys.exit(2)
