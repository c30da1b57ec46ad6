import os
import re
import statistics
import sys

# CORNERS
# Voltage (V) and temperature (C) of each corner's standard-cell library.
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
KEEPOUT_CLOSED = ["Metal1", "Metal2", "Metal3", "Metal4"]
PIN_LAYERS = {"west": {"Metal3", "Metal5"}, "east": {"Metal3", "Metal5"}, "south": {"Metal2", "Metal4"}}
CLOCKS = ["clk", "axi_aclk"]
SHIFT_PERIOD = 20.0

# Share of its clock's period that each port side leaves outside the block in the functional mode. The shift mode
# leaves half of its period on every port.
OUTSIDE_SHARE = {"west": 0.5, "east": 0.4, "south": 0.5}

failures = []


def report(ok, view, text):
    print(f"{'PASS' if ok else 'FAIL'} {view}: {text}")
    if not ok:
        failures.append(view)


def side_of(name):
    if name.startswith(("pair_", "entropy_")):
        return "west"
    if name.startswith(("intra_", "vector_")):
        return "east"
    return "south"


# The AXI domain has a scan chain of its own, on whichever scan port the stitching gave it, so a scan output may
# launch from either clock.
def clocks_of(name):
    if name.startswith("scan_"):
        return set(CLOCKS)
    return {"axi_aclk"} if name.startswith(("s_axi_", "axi_")) else {"clk"}


def bits(direction, width, name):
    if not width:
        return {name: direction}
    high, low = (int(value) for value in width.strip("[]").split(":"))
    return {f"{name}[{index}]": direction for index in range(min(high, low), max(high, low) + 1)}


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0


# The parts of a box that no rectangle covers, found column by column between the rectangles' x edges.
def open_parts(box, rectangles):
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rectangles]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    edges = sorted({box[0], box[2]} | {r[0] for r in clipped} | {r[2] for r in clipped})
    parts = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        reached = box[1]
        for bottom, top in spans + [(box[3], box[3])]:
            if bottom > reached:
                parts.append((left, reached, right, bottom))
            reached = max(reached, top)
    return parts


# LAYOUT
# The routed DEF gives the ports, their shapes and the die that every view is compared with.
def read_layout(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    keepout = re.search(r"^\s+- LAYER Metal1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not (die and units and design and pins_section and keepout):
        sys.exit(f"VIEWS FAIL {path}: no DIEAREA, UNITS, DESIGN, PINS or Metal1 keep-out")
    scale = int(units.group(1))
    pins = {}
    for entry in re.split(r"^\s+- ", pins_section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x, y = int(place.group(1)), int(place.group(2))
            shapes.append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
        pins[name] = {"direction": direction.lower(), "shapes": shapes, "supply": "SPECIAL" in entry}
    # Instances and routed nets, with DEF's escapes removed so that names compare with the netlist and the SPEF.
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (components and nets):
        sys.exit(f"VIEWS FAIL {path}: no COMPONENTS or NETS")
    cells = {name.replace("\\", ""): master for name, master
             in re.findall(r"^\s+- (\S+) (\S+)", components.group(1), re.M) if "_fill_" not in master}
    routed = {entry.split()[0].replace("\\", "") for entry in re.split(r"^\s+- ", nets.group(1), flags=re.M)[1:]
              if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry)}
    return {"design": design.group(1), "scale": scale, "die": tuple(int(value) for value in die.groups()),
            "keepout": tuple(int(value) for value in keepout.groups()), "pins": pins, "cells": cells,
            "routed": routed}


# NETLIST
def check_netlist(path, layout):
    text = open(path).read()
    header = re.search(rf"^module {layout['design']} \(", text, re.M)
    if not header or not text.rstrip().endswith("endmodule"):
        report(False, os.path.basename(path), f"no module {layout['design']} closed by endmodule")
        return set()
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);", text, re.M):
        ports.update(bits(direction, width, name))
    signals = {name: pin["direction"] for name, pin in layout["pins"].items() if not pin["supply"]}
    instances = re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\(", text[header.end():], re.M)
    fill = sum(1 for master, _ in instances if "_fill_" in master)
    # Every placed cell but fill is in the netlist under its own name and master, and nothing else is.
    cells = {name.lstrip("\\"): master for master, name in instances}
    missing = sorted(set(layout["cells"]) - set(cells))
    extra = sorted(set(cells) - set(layout["cells"]))
    masters = sorted(name for name in set(cells) & set(layout["cells"]) if cells[name] != layout["cells"][name])
    # Antenna diodes load a port but time nothing, so they do not count as a reader.
    loaded = set()
    for master, body in re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\S+)\s*\((.*?)\);", text[header.end():], re.M | re.S):
        if "antenna" not in master:
            loaded.update(connection.strip() for connection in re.findall(r"\.\w+\(([^()]*)\)", body))
    differences = [f"{len(missing)} placed cells missing ({', '.join(missing[:3])})" if missing else "",
                   f"{len(extra)} cells not placed ({', '.join(extra[:3])})" if extra else "",
                   f"{len(masters)} cells of another master ({', '.join(masters[:3])})" if masters else ""]
    differences = [item for item in differences if item]
    ok = ports == signals and fill == 0 and len(instances) > 0 and not differences
    report(ok, os.path.basename(path),
           f"{len(ports)} ports against {len(signals)} in the layout, {len(instances)} instances, {fill} fill, "
           + ("; ".join(differences) if differences else "every one placed with its master"))
    return {name for name, direction in signals.items() if direction == "input" and name in loaded}


# TIMING MODELS
def read_liberty(path):
    library, voltage, temperature, depth = None, None, None, 0
    pins, pin, arc = {}, None, None
    for line in open(path):
        stripped = line.strip()
        match = re.match(r"library \((\S+)\) \{", stripped)
        if match:
            library = match.group(1)
        match = re.match(r"nom_(voltage|temperature) : (-?[\d.]+);", stripped)
        if match and match.group(1) == "voltage":
            voltage = float(match.group(2))
        elif match:
            temperature = float(match.group(2))
        match = re.match(r'pin\("(\S+)"\) \{', stripped)
        if match:
            pin = pins.setdefault(match.group(1), {"direction": None, "clock": False, "arcs": [], "depth": depth})
        elif pin is not None and depth == pin["depth"] + 1:
            match = re.match(r"direction : (\w+);", stripped)
            if match:
                pin["direction"] = match.group(1)
            if stripped == "clock : true;":
                pin["clock"] = True
            if stripped == "timing() {":
                arc = {"related": None, "type": None, "early": False, "delay": None}
                pin["arcs"].append(arc)
        elif arc is not None:
            match = re.match(r'related_pin : "(\S+)";', stripped)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r"timing_type : (\w+);", stripped)
            if match:
                arc["type"] = match.group(1)
            if stripped.startswith("sdf_cond"):
                arc["early"] = True
            match = re.match(r'values\("(-?[\d.]+)', stripped)
            if match and arc["delay"] is None and arc["type"] == "rising_edge":
                arc["delay"] = float(match.group(1))
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin["depth"]:
            pin, arc = None, None
        elif arc is not None and depth <= pin["depth"] + 1:
            arc = None
    return {"library": library, "voltage": voltage, "temperature": temperature, "pins": pins, "closed": depth == 0}


def check_liberty(path, corner, layout, loaded):
    view = os.path.basename(path)
    model = read_liberty(path)
    problems = []
    if not model["closed"]:
        problems.append("unbalanced braces")
    if model["library"] != f"{layout['design']}_{corner}":
        problems.append(f"library {model['library']}")
    if (model["voltage"], model["temperature"]) != CORNERS[corner]:
        voltage, temperature = CORNERS[corner]
        problems.append(f"{model['voltage']} V {model['temperature']} C, not {voltage} V {temperature} C")
    signals = {name: pin for name, pin in layout["pins"].items() if not pin["supply"]}
    missing = [name for name in signals if name not in model["pins"]]
    if missing:
        problems.append(f"{len(missing)} ports missing ({', '.join(sorted(missing)[:4])})")
    constrained, launched, delays = 0, 0, []
    for name, port in signals.items():
        pin = model["pins"].get(name)
        if pin is None:
            continue
        if pin["direction"] != port["direction"]:
            problems.append(f"{name} is {pin['direction']}")
            continue
        arcs = [(arc["related"], arc["type"]) for arc in pin["arcs"]]
        if name in CLOCKS:
            if not pin["clock"]:
                problems.append(f"{name} is no clock")
        elif port["direction"] == "output":
            late = [arc["delay"] for arc in pin["arcs"] if arc["type"] == "rising_edge" and not arc["early"]
                    and arc["related"] in clocks_of(name) and arc["delay"] is not None]
            if late:
                launched += 1
                delays.append(max(late))
            else:
                problems.append(f"{name} has no arc from {' or '.join(sorted(clocks_of(name)))}")
        elif name in loaded and name != "scan_en" and not name.startswith("scan_in"):
            # scan_en is held at 0 in the functional mode, and scan_in only feeds the first flop of each chain, so
            # neither needs an arc there.
            clock = clocks_of(name).pop()
            if (clock, "setup_rising") in arcs and (clock, "hold_rising") in arcs:
                constrained += 1
            else:
                problems.append(f"{name} has no setup and hold against {clock}")
    median = statistics.median(delays) if delays else None
    figures = (f"{len(model['pins'])} pins, {constrained} inputs with setup and hold, {launched} outputs, "
               f"median clock to output {median:.3f} ns" if median else "no clock to output")
    report(not problems, view, "; ".join(problems[:6]) if problems else figures)
    return median


# ABSTRACT
def read_lef(path, scale):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro or not text.rstrip().endswith("END LIBRARY"):
        return None
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin_body)
        pins[name] = {"use": use.group(1) if use else None, "shapes": read_shapes(pin_body, scale)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    return {"name": macro.group(1), "class": re.search(r"CLASS (\w+)", body).group(1),
            "size": tuple(round(float(value) * scale) for value in size.groups()) if size else None,
            "pins": pins, "obstructions": read_shapes(obstruction.group(1), scale) if obstruction else []}


def read_shapes(text, scale):
    shapes, layer = [], None
    for line in text.splitlines():
        match = re.match(r"\s+LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s+RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", line)
        if match:
            shapes.append((layer, tuple(round(float(value) * scale) for value in match.groups())))
    return shapes


def check_lef(path, layout):
    view = os.path.basename(path)
    abstract = read_lef(path, layout["scale"])
    if abstract is None:
        report(False, view, "no MACRO or no END LIBRARY")
        return
    problems = []
    width, height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    if abstract["name"] != layout["design"] or abstract["class"] != "BLOCK" or abstract["size"] != (width, height):
        problems.append(f"MACRO {abstract['name']} CLASS {abstract['class']} SIZE {abstract['size']}")
    sides = {"west": 0, "east": 0, "south": 0}
    for name, port in layout["pins"].items():
        pin = abstract["pins"].get(name)
        if pin is None:
            problems.append(f"no pin {name}")
            continue
        if sorted(pin["shapes"]) != sorted(port["shapes"]):
            problems.append(f"{name} differs from the layout")
        if port["supply"]:
            expected = "POWER" if name == "VDD" else "GROUND"
            if pin["use"] != expected or {layer for layer, _ in pin["shapes"]} != {"TopMetal1"}:
                problems.append(f"{name} is not a {expected} pin on TopMetal1")
            continue
        side = side_of(name)
        edge = {"west": lambda box: box[0] == 0, "east": lambda box: box[2] == width,
                "south": lambda box: box[1] == 0}[side]
        if not any(layer in PIN_LAYERS[side] and edge(box) for layer, box in pin["shapes"]):
            problems.append(f"{name} is not on the {side} edge")
        else:
            sides[side] += 1
    extra = set(abstract["pins"]) - set(layout["pins"])
    if extra:
        problems.append(f"{len(extra)} pins not in the layout")

    # Every layer up to TopMetal1 is closed outside the keep-out, Metal1 to Metal4 are closed over it too, and
    # TopMetal2 is left to the top level. Areas are exact, in square database units.
    layers = {layer for layer, _ in abstract["obstructions"]}
    if "TopMetal2" in layers:
        problems.append("TopMetal2 obstructed")
    keepout = layout["keepout"]
    square = layout["scale"] ** 2
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    open_over = {}
    for layer in OBSTRUCTED:
        parts = open_parts((0, 0, width, height), [box for name, box in abstract["obstructions"] if name == layer])
        inside = sum(overlap(part, keepout) for part in parts)
        outside = sum((part[2] - part[0]) * (part[3] - part[1]) for part in parts) - inside
        open_over[layer] = inside / keepout_area
        if outside:
            problems.append(f"{layer} open over {outside / square:.2f} um2 outside the keep-out")
        if layer in KEEPOUT_CLOSED and inside:
            problems.append(f"{layer} open over {inside / square:.2f} um2 of the keep-out")
    straps = {name: len(abstract["pins"].get(name, {"shapes": []})["shapes"]) for name in ("VDD", "VSS")}
    report(not problems, view, "; ".join(problems[:6]) if problems else
           f"{width / layout['scale']:.2f} x {height / layout['scale']:.2f} um, {sum(sides.values())} signal pins "
           f"(west {sides['west']}, east {sides['east']}, south {sides['south']}), "
           f"VDD {straps['VDD']} and VSS {straps['VSS']} straps on TopMetal1, keep-out closed on Metal1 to Metal4, "
           f"open over {100 * open_over['Metal5']:.0f}% on Metal5 and {100 * open_over['TopMetal1']:.0f}% on TopMetal1")


# PARASITICS
# The corners of one extraction differ in their capacitance unit, and each file is held to the layout's routed nets.
def check_spef(path, layout):
    data = open(path, "rb").read()
    design = re.search(rb'^\*DESIGN "(\S+)"', data, re.M)
    design = design.group(1).decode() if design else None
    unit = re.search(rb"^\*C_UNIT ([\d.]+) (PF|FF)", data, re.M)
    scale = float(unit.group(1)) * (1.0 if unit.group(2) == b"PF" else 1e-3) if unit else 0.0
    ends = data.count(b"\n*END")
    ports = re.search(rb"^\*PORTS\n(.*?)\n\n", data, re.M | re.S)
    ports = {line.split()[0].decode() for line in ports.group(1).splitlines()} if ports else set()
    names = {key: name for key, name in re.findall(rb"^\*(\d+) (\S+)$", data[:data.find(b"*PORTS")], re.M)}
    nets, capacitance = set(), 0.0
    for name, total in re.findall(rb"^\*D_NET \*?(\S+) ([\d.eE+-]+)", data, re.M):
        nets.add(names.get(name, name).decode().replace("\\", ""))
        capacitance += float(total)
    signals = {name for name, pin in layout["pins"].items() if not pin["supply"]}
    unrouted = layout["routed"] - nets
    foreign = nets - layout["routed"]
    ok = design == layout["design"] and len(nets) > 0 and len(nets) == ends and data.rstrip().endswith(b"\n*END") \
        and ports == signals and scale > 0 and not unrouted and not foreign
    report(ok, os.path.basename(path),
           f"design {design}, {len(nets)} nets, {ends} closed, {len(ports)} ports, "
           f"{len(unrouted)} of the layout's {len(layout['routed'])} routed nets missing, {len(foreign)} not in it, "
           f"{capacitance * scale:.1f} pF")
    return len(nets), capacitance * scale


# CONSTRAINTS
# Each port's delay names its own clock, with the side's share of that clock's period as its largest delay and 0 as
# its least.
def check_sdc(path, layout, periods, shares, case):
    text = open(path).read()
    clocks = {name: float(period) for name, period
              in re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    delays = {}
    for value, clock, bound, names in re.findall(
            r"^set_(?:input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
            r"\[get_ports \{(.+?)\}\]$", text, re.M):
        for name in names.split():
            delays.setdefault(name, []).append((bound, clock, float(value)))
    # The functional mode holds scan_en at 0. The shift mode (case None) leaves it free with its port budget.
    cases = re.findall(r"^set_case_analysis (\S+) \[get_ports \{scan_en\}\]", text, re.M)
    held = cases == [str(case)] if case is not None else not cases
    signals = {name for name, pin in layout["pins"].items() if not pin["supply"]} - set(CLOCKS)
    unconstrained = signals - set(delays)
    outside, off = {}, []
    for name in sorted(signals & set(delays)):
        clock = "axi_aclk" if name.startswith(("s_axi_", "axi_")) else "clk"
        budget = shares[side_of(name)] * periods[clock]
        for bound, named, value in delays[name]:
            expected = budget if bound == "max" else 0.0
            if named != clock or abs(value - expected) > 1e-3:
                off.append(f"{name} -{bound} {value:.2f} ns on {named}")
        outside[side_of(name) if clock == "clk" else "AXI"] = budget
    ok = all(abs(clocks.get(name, 0) - period) < 1e-4 for name, period in periods.items()) and held \
        and not unconstrained and not off
    report(ok, os.path.basename(path),
           f"clocks {', '.join(f'{name} {period:.2f} ns' for name, period in clocks.items())}, "
           f"scan_en {'held at ' + ', '.join(cases) if cases else 'free'}, {len(signals) - len(unconstrained)} "
           f"of {len(signals)} ports with a delay, "
           + (f"{len(off)} off their share ({'; '.join(off[:3])})" if off else
              "outside the block " + ", ".join(f"{side} {budget:.2f} ns" for side, budget in sorted(outside.items()))))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: views_check.py VIEW_FOLDER ROUTED_DEF PERIOD_NS")
    folder, def_path, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    layout = read_layout(def_path)
    top = layout["design"]
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_func.sdc", f"{top}_shift.sdc"] + \
        [f"{top}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    view = {name: os.path.join(folder, name) for name in names}
    absent = [name for name in names if not os.path.isfile(view[name]) or os.path.getsize(view[name]) == 0]
    for name in absent:
        report(False, name, "missing or empty")
    if absent:
        print(f"VIEWS FAIL {len(failures)}")
        sys.exit(1)

    gds = os.path.join(os.path.dirname(def_path), "final.gds")
    same = os.path.isfile(gds) and open(gds, "rb").read() == open(view[f"{top}.gds"], "rb").read()
    report(same, f"{top}.gds", f"{os.path.getsize(view[f'{top}.gds'])} bytes, "
           f"{'the same as' if same else 'differs from'} {gds}")
    check_lef(view[f"{top}.lef"], layout)
    loaded = check_netlist(view[f"{top}.v"], layout)
    delays = {corner: check_liberty(view[f"{top}_{corner}.lib"], corner, layout, loaded) for corner in CORNERS}
    parasitics = {corner: check_spef(view[f"{top}_{corner}.spef"], layout) for corner in CORNERS}
    nets = {corner: count for corner, (count, _) in parasitics.items()}
    capacitance = {corner: total for corner, (_, total) in parasitics.items()}
    ordered = capacitance["slow"] > capacitance["typ"] > capacitance["fast"]
    report(len(set(nets.values())) == 1 and ordered, "parasitics",
           f"{'the same' if len(set(nets.values())) == 1 else 'different'} nets at every corner ({nets['slow']}), "
           f"capacitance " + ", ".join(f"{corner} {total:.1f} pF" for corner, total in capacitance.items())
           + ("" if ordered else ", not falling from slow to fast"))
    check_sdc(view[f"{top}_func.sdc"], layout, {"clk": period, "axi_aclk": 2 * period}, OUTSIDE_SHARE, 0)
    check_sdc(view[f"{top}_shift.sdc"], layout, {"clk": SHIFT_PERIOD, "axi_aclk": SHIFT_PERIOD},
              dict.fromkeys(OUTSIDE_SHARE, 0.5), None)

    # A model written with several corners loaded takes the slow clock to output at every corner, so each corner
    # must be at least a tenth faster than the one below it.
    slow, typ, fast = delays["slow"], delays["typ"], delays["fast"]
    ordered = None not in (slow, typ, fast) and fast < 0.9 * typ and typ < 0.9 * slow
    report(ordered, "corners", "median clock to output " +
           ", ".join(f"{corner} {delay:.3f} ns" if delay else f"{corner} none" for corner, delay in delays.items()))

    print(f"VIEWS {'FAIL ' + str(len(failures)) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main()
