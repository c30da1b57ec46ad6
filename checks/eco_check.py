#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
UNCOUNTED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}


class Unparsed(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# The writer escapes brackets in some names and not in others, so names are compared without backslashes.
def plain(name):
    return name.replace("\\", "")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Unparsed(f"statement without its ';': {' '.join(text)[:80]}")


def read_def(path):
    design = {"path": path, "sections": {}, "components": {}, "nets": {}}
    with open(path) as file:
        lines = iter(file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                design["dbu"] = int(words[3])
            elif keyword in ("DIEAREA", "ROW"):
                design["sections"].setdefault("outline and rows", []).append(line.strip())
            elif keyword in ("PINS", "BLOCKAGES", "SPECIALNETS"):
                body = []
                for line in lines:
                    if line.startswith(f"END {keyword}"):
                        break
                    body.append(line.strip())
                design["sections"][keyword.lower()] = body
            elif keyword == "COMPONENTS":
                read_components(lines, design["components"])
            elif keyword == "NETS":
                read_nets(lines, design["nets"])
    for part in ("dbu", "components", "nets"):
        if not design.get(part):
            raise Unparsed(f"{path} has no {part}")
    for part in ("outline and rows", "pins", "blockages", "specialnets"):
        if part not in design["sections"]:
            raise Unparsed(f"{path} has no {part}")
    return design


def read_components(lines, components):
    def section():
        for line in lines:
            if line.startswith("END COMPONENTS"):
                return
            yield line
        raise Unparsed("COMPONENTS has no end")

    pattern = re.compile(r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|FIRM|COVER)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;$")
    for statement in statements(section()):
        found = pattern.match(statement)
        if not found or found.group(6) not in ORIENTS:
            raise Unparsed(f"component not read: {statement[:80]}")
        name, master, status, x, y, orient = found.groups()
        components[plain(name)] = (master, status, int(x), int(y), orient)


# Only the head of each net is kept: its name, its connections and its use, not its wires.
def read_nets(lines, nets):
    head = None
    for line in lines:
        if line.startswith("END NETS"):
            if head is not None:
                raise Unparsed("NETS ends inside a net")
            return
        text = line.strip()
        if head is None:
            if not text.startswith("- "):
                raise Unparsed(f"net not read: {text[:80]}")
            head = []
        if head is not False:
            wiring = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
            head.append(text[:wiring.start()] if wiring else text)
            if wiring or text.endswith(";"):
                name, use, pins = read_net_head(" ".join(head))
                nets[name] = (use, pins)
                head = False
        if text.endswith(";"):
            head = None
    raise Unparsed("NETS has no end")


def read_net_head(text):
    found = re.match(r"^-\s+(\S+)\s*(.*)$", text)
    if not found:
        raise Unparsed(f"net not read: {text[:80]}")
    name, rest = found.groups()
    use = re.search(r"\+\s+USE\s+(\w+)", rest)
    connections = rest.split("+", 1)[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections).strip():
        raise Unparsed(f"connections of {name} not read: {connections[:80]}")
    return plain(name), use.group(1) if use else "SIGNAL", frozenset((plain(inst), pin) for inst, pin in pins)


def box(masters, component, dbu):
    master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--share", type=float, required=True, help="largest share of cells added or moved, in percent")
    parser.add_argument("--move", type=float, required=True, help="largest displacement, in um")
    parser.add_argument("--added", default="", help="masters that may be added, as patterns")
    parser.add_argument("--list-moved", help="file that gets the names of the moved cells, one a line")
    options = parser.parse_args()

    try:
        masters = read_lefs(options.lef)
        base = read_def(options.base)
        eco = read_def(options.eco)
    except (OSError, Unparsed, ValueError, IndexError) as error:
        print(f"ECO FAIL input not read: {error}")
        return 1

    faults = []
    for design in (base, eco):
        unknown = {c[0] for c in design["components"].values()} - masters.keys()
        if unknown:
            print(f"ECO FAIL input not read: masters without a LEF in {design['path']}: {sorted(unknown)[:5]}")
            return 1
    dbu = base["dbu"]
    if eco["dbu"] != dbu:
        faults.append("units differ")

    # FLOORPLAN, PINS AND GRID
    for part in ("outline and rows", "pins", "blockages", "specialnets"):
        if base["sections"][part] != eco["sections"][part]:
            faults.append(f"{part} changed")

    # CELLS
    def counted(component):
        return masters[component[0]]["class"] not in UNCOUNTED_CLASSES

    base_cells = {name: c for name, c in base["components"].items() if counted(c)}
    eco_cells = {name: c for name, c in eco["components"].items() if counted(c)}
    added = sorted(eco_cells.keys() - base_cells.keys())
    removed = sorted(base_cells.keys() - eco_cells.keys())
    moved = []
    resized = []
    largest = (0, "")
    for name in base_cells.keys() & eco_cells.keys():
        before, after = base_cells[name], eco_cells[name]
        if before[0] != after[0]:
            resized.append(name)
            if re.sub(r"_\d+$", "", before[0]) != re.sub(r"_\d+$", "", after[0]):
                faults.append(f"{name} changed from {before[0]} to {after[0]}, another function")
        if before[2:] != after[2:]:
            moved.append(name)
            distance = (abs(after[2] - before[2]) + abs(after[3] - before[3])) / dbu
            largest = max(largest, (distance, name))
    if removed:
        faults.append(f"{len(removed)} cells removed, such as {removed[0]}")
    for name in added:
        master = eco_cells[name][0]
        allowed = masters[master]["class"] == "CORE ANTENNACELL"
        if not allowed and not any(fnmatch.fnmatchcase(master, pattern) for pattern in options.added.split()):
            faults.append(f"{name} added as {master}, which is not a buffer")
    if largest[0] > options.move:
        faults.append(f"{largest[1]} moved {largest[0]:.2f} um, over {options.move:g} um")
    disturbed = len(added) + len(moved)
    share = 100.0 * disturbed / len(base_cells)
    if share > options.share:
        faults.append(f"{disturbed} cells added or moved, {share:.2f}% of {len(base_cells)}, over {options.share:g}%")

    # MACROS AND KEEP-OUT
    macros = [name for name, c in base["components"].items() if masters[c[0]]["class"].startswith("BLOCK")]
    for name in macros:
        if eco["components"].get(name) != base["components"][name]:
            faults.append(f"macro {name} changed")
    keepouts = []
    for line in base["sections"]["blockages"]:
        found = re.match(r"^-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found:
            keepouts.append(tuple(int(value) for value in found.groups()))
    for name in added + moved:
        x1, y1, x2, y2 = box(masters, eco_cells[name], dbu)
        for kx1, ky1, kx2, ky2 in keepouts:
            if x1 < kx2 and kx1 < x2 and y1 < ky2 and ky1 < y2:
                faults.append(f"{name} placed in the keep-out")

    # CLOCK TREE
    clock_nets = {name: pins for name, (use, pins) in base["nets"].items() if use == "CLOCK"}
    tree_cells = set()
    for name, pins in clock_nets.items():
        after = eco["nets"].get(name)
        if after is None or after[0] != "CLOCK" or after[1] != pins:
            faults.append(f"clock net {name} changed")
        for inst, pin in pins:
            component = base["components"].get(inst)
            if component and pin in masters[component[0]]["outputs"]:
                tree_cells.add(inst)
    for name, (use, pins) in eco["nets"].items():
        if use == "CLOCK" and name not in clock_nets:
            faults.append(f"clock net {name} added")
    for name in sorted(tree_cells):
        if eco["components"].get(name) != base["components"][name]:
            faults.append(f"clock tree cell {name} changed")

    if options.list_moved:
        with open(options.list_moved, "w") as listing:
            listing.writelines(f"{name}\n" for name in sorted(moved))

    figures = (f"added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}, "
               f"largest displacement {largest[0]:.2f} um, disturbed {disturbed} of {len(base_cells)} ({share:.2f}%), "
               f"{len(macros)} macros, {len(clock_nets)} clock nets, {len(tree_cells)} tree cells")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"ECO FAIL {figures}; {len(faults)} faults, first: {faults[0]}")
        return 1
    print(f"ECO PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
