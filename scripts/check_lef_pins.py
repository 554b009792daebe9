#!/usr/bin/env python3
import argparse
import sys


def read_macro(path):
    macro = {"size": None, "pins": {}, "obstructions": set()}
    pin = None
    port = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]

            # PINS
            if keyword == "PIN" and pin is None:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
            elif pin is not None:
                if keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    port = True
                elif keyword == "END" and port:
                    port = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    pin["shapes"].add((layer, *rectangle(words)))

            # OUTLINE AND OBSTRUCTIONS
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "OBS":
                in_obstruction = True
            elif in_obstruction and keyword == "END":
                in_obstruction = False
            elif in_obstruction and keyword == "LAYER":
                layer = words[1]
            elif in_obstruction and keyword == "RECT":
                macro["obstructions"].add((layer, *rectangle(words)))
    if pin is not None:
        sys.exit(f"FAIL lef-pins: {path} ends inside pin {pin['name']}")
    if macro["size"] is None or not macro["pins"]:
        sys.exit(f"FAIL lef-pins: {path} has no macro size or no pins")
    return macro


# Coordinates are compared in database units (1 nm), so that 35.5 and 35.500 agree.
def rectangle(words):
    return tuple(round(float(value) * 1000) for value in words[1:5])


def shape_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({x0 / 1000:g} {y0 / 1000:g}) ({x1 / 1000:g} {y1 / 1000:g})"


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def supply_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}


def main():
    parser = argparse.ArgumentParser(description="Compare the signal pins of an abstract LEF with a reference LEF.")
    parser.add_argument("reference", help="LEF whose signal pins are kept")
    parser.add_argument("lef", help="LEF to check")
    parser.add_argument("--show", type=int, default=5, help="differing pins listed by name")
    args = parser.parse_args()

    reference = read_macro(args.reference)
    checked = read_macro(args.lef)
    expected = signal_pins(reference)
    found = signal_pins(checked)

    # SIGNAL PINS
    faults = []
    for name in sorted(set(expected) - set(found)):
        faults.append(f"{name} is missing")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{name} is new")
    for name in sorted(set(expected) & set(found)):
        old = expected[name]
        new = found[name]
        if old["direction"] != new["direction"]:
            faults.append(f"{name} is {new['direction']}, was {old['direction']}")
        elif old["use"] != new["use"]:
            faults.append(f"{name} has use {new['use']}, was {old['use']}")
        elif old["shapes"] != new["shapes"]:
            gone = ", ".join(shape_text(shape) for shape in sorted(old["shapes"] - new["shapes"]))
            added = ", ".join(shape_text(shape) for shape in sorted(new["shapes"] - old["shapes"]))
            faults.append(f"{name} has {added or 'no shape'}, was {gone or 'no shape'}")

    # OTHER DIFFERENCES
    # These are listed for the integration notes and do not fail the check.
    if reference["size"] != checked["size"]:
        print("INFO size {:g} x {:g} um, was {:g} x {:g} um".format(*checked["size"], *reference["size"]))
    else:
        print("INFO size {:g} x {:g} um, unchanged".format(*checked["size"]))
    old_layers = sorted({shape[0] for shape in reference["obstructions"]})
    new_layers = sorted({shape[0] for shape in checked["obstructions"]})
    if reference["obstructions"] != checked["obstructions"]:
        print(f"INFO obstructions: {len(checked['obstructions'])} shapes on {' '.join(new_layers)}, "
              f"were {len(reference['obstructions'])} shapes on {' '.join(old_layers)}")
    else:
        print(f"INFO obstructions unchanged: {len(checked['obstructions'])} shapes on {' '.join(new_layers)}")
    old_supplies = supply_pins(reference)
    new_supplies = supply_pins(checked)
    for name in sorted(set(old_supplies) | set(new_supplies)):
        if name not in new_supplies:
            print(f"INFO supply pin {name} is missing")
        elif name not in old_supplies:
            print(f"INFO supply pin {name} is new")
        elif old_supplies[name]["shapes"] != new_supplies[name]["shapes"]:
            print(f"INFO supply pin {name}: {len(new_supplies[name]['shapes'])} shapes, "
                  f"were {len(old_supplies[name]['shapes'])}, on "
                  f"{' '.join(sorted({shape[0] for shape in new_supplies[name]['shapes']}))}")
        else:
            print(f"INFO supply pin {name} unchanged: {len(new_supplies[name]['shapes'])} shapes")

    # VERDICT
    if faults:
        for fault in faults[:args.show]:
            print(f"FAIL lef-pins: {fault}")
        if len(faults) > args.show:
            print(f"FAIL lef-pins: {len(faults) - args.show} more pins differ")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in found.values())
    print(f"PASS lef-pins: {len(found)} signal pins with {shapes} shapes equal those of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
