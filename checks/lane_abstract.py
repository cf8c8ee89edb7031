import argparse
import re
import sys

# The grade's lane must fit release 2.0's floorplan unchanged: the same size, every pin with its direction, use and
# shapes, the supply pins, and the same M6 obstructions, which leave the kept tracks free for the top.


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError("no macro in %s" % path)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError("no size in %s" % path)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes(pin))
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    layers = {}
    if obstruction:
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)*)", obstruction.group(1)):
            layers[layer] = sorted(re.findall(r"RECT\s+(.*?) ;", rects))
    return (size.group(1), size.group(2)), pins, layers


def shapes(block):
    found = []
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)*)", block):
        found.extend((layer, " ".join(rect.split())) for rect in re.findall(r"RECT\s+(.*?) ;", rects))
    return sorted(found)


# A bad copy for the check's own cases: one pin moved by one M3 track, or one more M6 obstruction.
def make_fault(reference, fault, output):
    text = open(reference).read()
    if fault == "pin":
        pin = re.search(r"(  PIN stat_busy\n.*?RECT\s+)(\S+)", text, re.S)
        text = text[:pin.start(2)] + "%.3f" % (float(pin.group(2)) + 0.048) + text[pin.end(2):]
    else:
        layer = text.index("LAYER M6 ;", text.index("  OBS"))
        text = text[:layer] + text[layer:].replace("RECT", "RECT  0.0 0.0 1.0 1.0 ;\n        RECT", 1)
    open(output, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("abstract")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--fault", choices=["pin", "obstruction"])
    arguments = parser.parse_args()
    if arguments.fault:
        make_fault(arguments.reference, arguments.fault, arguments.abstract)
        return 0
    try:
        reference = read_abstract(arguments.reference)
        abstract = read_abstract(arguments.abstract)
    except (OSError, ValueError) as error:
        print("lane_abstract %s: FAIL, %s" % (arguments.abstract, error))
        return 1

    faults = []
    if reference[0] != abstract[0]:
        faults.append("size %s by %s, not %s by %s" % (abstract[0] + reference[0]))
    for name in sorted(set(reference[1]) | set(abstract[1])):
        if name not in abstract[1]:
            faults.append("pin %s is missing" % name)
        elif name not in reference[1]:
            faults.append("pin %s is new" % name)
        elif reference[1][name] != abstract[1][name]:
            faults.append("pin %s differs" % name)
    if reference[2].get(arguments.layer) != abstract[2].get(arguments.layer):
        faults.append("the %s obstructions differ" % arguments.layer)
    if not reference[2].get(arguments.layer):
        faults.append("the reference has no %s obstruction" % arguments.layer)

    supplies = [name for name, pin in abstract[1].items() if pin[1] in ("POWER", "GROUND")]
    summary = "%d pins (%d supply), %d %s obstruction shapes" % (
        len(abstract[1]), len(supplies), len(abstract[2].get(arguments.layer, [])), arguments.layer)
    if faults:
        print("lane_abstract %s: FAIL, %s; %s" % (arguments.abstract, "; ".join(faults[:5]), summary))
        return 1
    print("lane_abstract %s: pass, the same as %s: size, %s" % (arguments.abstract, arguments.reference, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
