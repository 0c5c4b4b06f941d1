import argparse
import sys

from check_common import Report
from check_lef import CantRun, LefReader


def shapes_by_layer(shapes):
    layers = {}
    for layer, box in shapes:
        layers.setdefault(layer, set()).add(box)
    return layers


def microns(box, units):
    return "(" + " ".join(f"{value / units:g}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the revision's hand-off LEF")
    parser.add_argument("--reference", required=True, help="the hand-off LEF that it must match")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--items", default="size,pins,obstructions", help="what is compared, of size, pins and obstructions")
    arguments = parser.parse_args()
    items = arguments.items.split(",")

    report = Report(f"{arguments.lef} against {arguments.reference}")
    try:
        lef = LefReader(arguments.lef).read()
        reference = LefReader(arguments.reference).read()
    except CantRun as problem:
        report.judge("can't run", False, str(problem))
        report.finish()
    macros = []
    for reader in (lef, reference):
        if arguments.macro not in reader.macros:
            report.judge("can't run", False, f"{reader.path} has no MACRO {arguments.macro}")
            report.finish()
        macros.append(reader.macros[arguments.macro])
    macro, expected = macros
    if lef.units != reference.units:
        report.judge("can't run", False, f"database units {lef.units} and {reference.units}")
        report.finish()
    units = lef.units

    if "size" in items:
        report.judge("size", macro.size == expected.size and macro.origin == expected.origin,
                     f"{microns(macro.size, units)} at {microns(macro.origin, units)}, "
                     f"reference {microns(expected.size, units)} at {microns(expected.origin, units)}")

    if "pins" in items:
        missing = sorted(set(expected.pins) - set(macro.pins))
        extra = sorted(set(macro.pins) - set(expected.pins))
        changed = sorted(name for name in set(macro.pins) & set(expected.pins)
                         if macro.pins[name]["use"] != expected.pins[name]["use"]
                         or sorted(macro.pins[name]["shapes"]) != sorted(expected.pins[name]["shapes"]))
        detail = f"{len(macro.pins)} pins, {len(missing)} missing, {len(extra)} extra, {len(changed)} with other shapes or use"
        for label, names in (("missing", missing), ("extra", extra), ("changed", changed)):
            if names:
                detail += f"; {label}: {', '.join(names[:5])}" + (f" and {len(names) - 5} more" if len(names) > 5 else "")
        report.judge("pins", not (missing or extra or changed), detail)

    if "obstructions" in items:
        layers = shapes_by_layer(macro.obstructions)
        expected_layers = shapes_by_layer(expected.obstructions)
        for layer in sorted(set(layers) | set(expected_layers)):
            have = layers.get(layer, set())
            want = expected_layers.get(layer, set())
            report.judge(f"obstruction {layer}", have == want,
                         f"{len(have)} shapes, reference {len(want)}, {len(want - have)} missing, {len(have - want)} extra")
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
