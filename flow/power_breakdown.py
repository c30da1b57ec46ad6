#!/usr/bin/env python3

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import time

CLOCK_PORTS = ("clk", "axi_aclk")
TOLERANCE = 0.001
HELD_TOGGLES = 0.01  # Q toggles per clock cycle under which a flop counts as holding its value
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna|tap|tie)")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_\w*lgcp")
GROUPS = ("SRAM macros", "clock tree buffers", "clock gates", "flop clock pins", "other sequential",
          "combinational", "other (fill, tap, antenna, tie)")

TCL = r"""namespace eval ::so {}
proc plain {object} { string map {\\ {}} [get_full_name $object] }

# LIBRARIES AND LAYOUT
foreach library {@LIBS@} { read_liberty $library }
read_db {@ODB@}

# PARASITICS
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {@SPEF@}] 1]
read_spef {@SPEF@}
sta::set_path_divider /

# PORTS AND ACTIVITY
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {@PORTS@}
source {@ANNOTATE@}
set dump [open {@DUMP@} w]

# SIGN-OFF POWER
foreach inst [sta::network_leaf_instances] {
    puts $dump [join [list power [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}

# CELLS AND CONNECTIVITY
foreach cell [get_lib_cells */*] {
    puts $dump [join [list cell [get_name $cell] [get_property $cell is_buffer] [get_property $cell is_inverter] [get_property $cell is_memory]] \t]
}
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        puts $dump [join [list pin [plain $inst] [get_property $pin lib_pin_name] [get_property $pin direction] [plain [$pin net]]] \t]
    }
}
foreach port {@CLOCK_PORTS@} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    puts $dump [join [list root $port [string map {\\ {}} [$net getName]] [lindex $::so::activity($port) 0]] \t]
}

# FLOP PINS
set flops [all_registers -cells -edge_triggered]
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lassign [get_property $pin activity] density duty origin
        puts $dump [join [list flop_pin [plain $inst] [get_property $pin lib_pin_name] [get_property $pin is_register_clock] $density $origin] \t]
    }
}

# CLOCK PINS ALONE
# Each pin keeps its annotated duty, so that state-dependent internal power and leakage stay as in the workload.
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} continue
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($key)]} { error "no annotated activity on $key" }
        set_power_activity -pins $pin -density 0 -duty [lindex $::so::activity($key) 1]
    }
}
foreach inst $flops {
    puts $dump [join [list clock_pin [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
puts $dump end
close $dump
"""


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def mw(watts):
    return watts * 1e3


# SIGN-OFF SETUP
# The sign-off script names its inputs by absolute path. Paths inside its own folder are moved to the folder
# given, so that a copied or relocated sign-off folder is read in place.
def signoff_setup(folder):
    text = open(need(os.path.join(folder, "power", "power.tcl"))).read()
    settings = dict(re.findall(r"^set ::so::(\w+) (.*)$", text, re.M))
    for key in ("here", "libs", "odb", "spef", "annotate"):
        if key not in settings:
            fail(f"power.tcl sets no ::so::{key}")
    old_root = os.path.dirname(settings["here"].strip('"'))

    def moved(path):
        if path.startswith(old_root + "/"):
            path = os.path.join(folder, path[len(old_root) + 1:])
        return need(path)

    libraries = [moved(path) for path in re.findall(r'"([^"]+)"', settings["libs"])]
    if not libraries:
        fail("power.tcl lists no Liberty file")
    return {
        "libs": libraries,
        "odb": moved(settings["odb"].strip('"')),
        "spef": moved(settings["spef"].strip('"')),
        "annotate": moved(settings["annotate"].strip('"')),
        "ports": need(os.path.join(folder, "power", "ports.sdc")),
    }


# SIGN-OFF INSTANCE POWER
def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            try:
                if len(fields) != 6:
                    raise ValueError(line)
                rows[fields[0]] = (fields[1], *(finite(value) for value in fields[2:6]))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_report(path):
    figures = json.load(open(need(path))).get("figures", {})
    names = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return figures


# OPENROAD SESSION
def run_openroad(setup, output):
    dump = os.path.join(output, "session.tsv")
    script = TCL
    for key, value in (("LIBS", " ".join(setup["libs"])), ("ODB", setup["odb"]), ("SPEF", setup["spef"]),
                       ("PORTS", setup["ports"]), ("ANNOTATE", setup["annotate"]), ("DUMP", dump),
                       ("CLOCK_PORTS", " ".join(CLOCK_PORTS))):
        script = script.replace(f"@{key}@", value)
    tcl_path = os.path.join(output, "session.tcl")
    with open(tcl_path, "w") as tcl:
        tcl.write(script)
    if os.path.exists(dump):
        os.remove(dump)

    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", tcl_path]
    started = time.time()
    with open(os.path.join(output, "session.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=output, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            fail("openroad timed out after 3600 s")
    seconds = time.time() - started
    if result.returncode != 0:
        fail(f"openroad exited with {result.returncode}, see {output}/session.log")
    return dump, seconds


def read_session(path):
    session = {"power": {}, "clock_pin": {}, "cell": {}, "pins": collections.defaultdict(list),
               "root": {}, "flop_pins": collections.defaultdict(dict)}
    complete = False
    with open(need(path)) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                tag = fields[0]
                if tag in ("power", "clock_pin") and len(fields) == 7:
                    session[tag][fields[1]] = (fields[2], *(finite(value) for value in fields[3:7]))
                elif tag == "cell" and len(fields) == 5:
                    session["cell"][fields[1]] = {"buffer": fields[2] == "1", "inverter": fields[3] == "1",
                                                  "memory": fields[4] == "1"}
                elif tag == "pin" and len(fields) == 5:
                    session["pins"][fields[1]].append((fields[2], fields[3], fields[4]))
                elif tag == "root" and len(fields) == 4:
                    session["root"][fields[1]] = (fields[2], finite(fields[3]))
                elif tag == "flop_pin" and len(fields) == 6:
                    if fields[5] != "user":
                        fail(f"{path}:{number}: pin {fields[2]} of {fields[1]} has {fields[5]} activity, not annotated")
                    session["flop_pins"][fields[1]][fields[2]] = (fields[3] == "1", finite(fields[4]))
                elif tag == "end" and len(fields) == 1:
                    complete = True
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not complete:
        fail(f"{path} ends early")
    return session


# CLOCK NETWORK
def trace_clocks(session, flops, cells):
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for inst, pins in session["pins"].items():
        for pin, direction, net in pins:
            if direction == "input":
                loads[net].append((inst, pin))
            elif direction == "output":
                outputs[inst].append(net)

    tree = {}
    flop_clock = {}
    macro_clock = {}
    other_loads = collections.Counter()
    sinks = set()
    queue = collections.deque()
    for port in CLOCK_PORTS:
        if port not in session["root"]:
            fail(f"session names no net for clock port {port}")
        queue.append((session["root"][port][0], port, 0, False))
    while queue:
        net, root, level, gated = queue.popleft()
        for inst, pin in loads[net]:
            cell = cells[inst]
            kind = session["cell"].get(cell)
            if inst in flops and flops[inst]["clock_pin"] == pin:
                flop_clock[inst] = (root, gated)
                sinks.add((inst, pin))
            elif CLOCK_GATE_CELLS.match(cell) and pin == "CLK":
                sinks.add((inst, pin))
                if inst not in tree:
                    tree[inst] = {"kind": "gate", "root": root, "level": level, "gated": gated}
                    queue.extend((output, root, level + 1, True) for output in outputs[inst])
            elif kind and (kind["buffer"] or kind["inverter"]):
                if inst not in tree:
                    tree[inst] = {"kind": "buffer", "root": root, "level": level, "gated": gated}
                    queue.extend((output, root, level + 1, gated) for output in outputs[inst])
            elif kind and kind["memory"]:
                macro_clock[inst] = root
                sinks.add((inst, pin))
            else:
                other_loads[f"{cell}/{pin}"] += 1

    for inst, node in tree.items():
        driven = [load for net in outputs[inst] for load in loads[net]]
        node["fanout"] = len(driven)
        node["leaf"] = any(load in sinks for load in driven)

    # Buffers that feed spare cells alone count with the spares.
    for inst, node in tree.items():
        reached = set()
        stack = [inst]
        while stack:
            current = stack.pop()
            for net in outputs[current]:
                for load, _ in loads[net]:
                    if load in tree and tree[load]["kind"] == "buffer":
                        stack.append(load)
                    else:
                        reached.add(load)
        node["spare_only"] = bool(reached) and all(load.startswith("spare_") for load in reached)
    return tree, flop_clock, macro_clock, other_loads, loads, outputs


# UNITS
def hierarchical_unit(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) == 2 else None


def assign_units(instances, tree, flops, loads, outputs, session):
    unit = {}
    pending = []
    for name, (cell, *_) in instances.items():
        if name in tree and tree[name]["kind"] == "buffer":
            unit[name] = "spares" if tree[name]["spare_only"] else "clock tree"
        elif name.startswith("spare_"):
            unit[name] = "spares"
        elif hierarchical_unit(name):
            unit[name] = hierarchical_unit(name)
        elif name.startswith("scan_enable_buffer"):
            unit[name] = "scan enable"
        elif PHYSICAL_CELLS.match(cell) and not cell.startswith("sg13g2_tie"):
            unit[name] = "physical"
        elif name in flops:
            unit[name] = "top"
        else:
            pending.append(name)

    # Unnamed logic and repair buffers go to the unit that they feed, else to the one that feeds them.
    drivers = collections.defaultdict(list)
    for inst, nets in outputs.items():
        for net in nets:
            drivers[net].append(inst)
    by_connection = set(pending)
    for neighbours in (
        lambda inst: [load for net in outputs[inst] for load, _ in loads[net]],
        lambda inst: [driver for _, direction, net in session["pins"][inst] if direction == "input"
                      for driver in drivers[net]],
    ):
        changed = True
        while changed:
            changed = False
            for inst in pending:
                votes = collections.Counter(unit[other] for other in neighbours(inst)
                                            if other in unit and unit[other] != "physical")
                if votes:
                    unit[inst] = max(sorted(votes), key=votes.get)
                    changed = True
            pending = [inst for inst in pending if inst not in unit]
    for inst in pending:
        unit[inst] = "top"
    return unit, by_connection


# TABLES
def table(headers, rows, left=(0,)):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [str(value).ljust(widths[column]) if column in left else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def number(value, digits=3):
    return f"{round(value, digits) + 0.0:.{digits}f}"


def tsv(headers, rows):
    return "\n".join("\t".join(str(value) for value in row) for row in [headers] + rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off workload power down by group and unit.")
    parser.add_argument("signoff_folder")
    parser.add_argument("output_folder")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.signoff_folder)
    output = os.path.abspath(arguments.output_folder)

    # INPUTS
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    figures = read_report(os.path.join(folder, "report.json"))
    setup = signoff_setup(folder)
    os.makedirs(output, exist_ok=True)

    # RERUN
    dump, seconds = run_openroad(setup, output)
    session = read_session(dump)
    if set(session["power"]) != set(instances):
        fail(f"the rerun holds {len(session['power'])} instances, instances.tsv {len(instances)}")
    signoff_total = sum(row[4] for row in instances.values())
    rerun_total = sum(row[4] for row in session["power"].values())
    rerun_error = abs(rerun_total - signoff_total) / signoff_total
    if not rerun_error <= TOLERANCE:
        fail(f"the rerun gives {mw(rerun_total):.4f} mW, instances.tsv {mw(signoff_total):.4f} mW")

    # FLOPS
    cells = {name: row[0] for name, row in instances.items()}
    flops = {}
    for inst, pins in session["flop_pins"].items():
        clock_pins = [pin for pin, (is_clock, _) in pins.items() if is_clock]
        if len(clock_pins) != 1 or inst not in session["clock_pin"]:
            fail(f"flop {inst} has clock pins {clock_pins}")
        # A spare flop leaves Q unconnected, and such a pin has no activity.
        if "Q" not in pins and not inst.startswith("spare_"):
            fail(f"flop {inst} has no Q activity")
        flops[inst] = {"clock_pin": clock_pins[0], "q_density": pins["Q"][1] if "Q" in pins else 0.0,
                       "clock_internal": session["clock_pin"][inst][1],
                       "clock_switching": session["clock_pin"][inst][2]}
    tree, flop_clock, macro_clock, other_loads, loads, outputs = trace_clocks(session, flops, cells)
    unit, by_connection = assign_units(instances, tree, flops, loads, outputs, session)

    # GROUPS
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))

    def add(group, inst, internal, switching, leakage):
        entry = sums[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        by_unit[unit[inst]][group] += internal + switching + leakage

    for name, (cell, internal, switching, leakage, _) in instances.items():
        if cell.startswith("RM_IHPSG13_"):
            add("SRAM macros", name, internal, switching, leakage)
        elif CLOCK_GATE_CELLS.match(cell):
            add("clock gates", name, internal, switching, leakage)
        elif name in tree:
            add("clock tree buffers", name, internal, switching, leakage)
        elif name in flops:
            flop = flops[name]
            add("flop clock pins", name, flop["clock_internal"], flop["clock_switching"], 0.0)
            add("other sequential", name, internal - flop["clock_internal"], switching - flop["clock_switching"],
                leakage)
        elif PHYSICAL_CELLS.match(cell):
            add("other (fill, tap, antenna, tie)", name, internal, switching, leakage)
        else:
            add("combinational", name, internal, switching, leakage)

    group_total = sum(sum(sums[group][1:]) for group in GROUPS)
    report_total = figures["power_mw"] / 1e3
    check_error = max(abs(group_total - signoff_total) / signoff_total,
                      abs(group_total - report_total) / report_total)

    out = []
    out.append(f"Sign-off folder {folder}")
    out.append(f"Rerun: openroad -no_splash -no_init -threads 1 -exit {output}/session.tcl ({seconds:.0f} s)")
    out.append(f"Rerun total {mw(rerun_total):.4f} mW against instances.tsv {mw(signoff_total):.4f} mW "
               f"({100 * rerun_error:.5f} %, limit {100 * TOLERANCE} %)")
    out.append("")
    out.append("POWER BY GROUP (mW)")
    rows = []
    for group in GROUPS:
        count, internal, switching, leakage = sums[group]
        leakage_text = "-" if group == "flop clock pins" else number(mw(leakage), 4)
        rows.append([group, count, number(mw(internal)), number(mw(switching)), leakage_text,
                     number(mw(internal + switching + leakage))])
    clock_network = sum(sum(sums[group][1:]) for group in GROUPS[1:4])
    rows.append(["clock network (tree, gates, flop clock pins)", "", "", "", "", number(mw(clock_network))])
    internal, switching, leakage = (sum(sums[group][column] for group in GROUPS) for column in (1, 2, 3))
    rows.append(["leakage total", "", "", "", number(mw(leakage), 4), ""])
    rows.append(["sum of groups", "", number(mw(internal)), number(mw(switching)), number(mw(leakage), 4),
                 number(mw(group_total), 4)])
    out.append(table(["group", "cells", "internal", "switching", "leakage", "total"], rows))
    out.append(f"Check: groups {mw(group_total):.4f} mW, instances.tsv {mw(signoff_total):.4f} mW, "
               f"report.json {figures['power_mw']:.4f} mW, largest difference {100 * check_error:.5f} %")
    out.append("Flop leakage is counted under other sequential. The clock-pin share is each flop's internal and "
               "switching power with every non-clock pin held at zero activity.")
    out.append(f"report.json groups: clock {figures['clock_power_mw']:.3f}, sequential "
               f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
               f"macro {figures['macro_power_mw']:.3f} mW")
    out.append("")

    # UNIT TABLE
    units = sorted(by_unit, key=lambda name: -sum(by_unit[name].values()))
    short = ("SRAM", "tree", "gates", "flop clk", "other seq", "comb", "other")
    rows = [[name] + [number(mw(by_unit[name][group])) for group in GROUPS] +
            [number(mw(sum(by_unit[name].values())))] for name in units]
    rows.append(["total"] + [number(mw(sum(by_unit[name][group] for name in units))) for group in GROUPS] +
                [number(mw(group_total))])
    out.append("POWER BY UNIT (mW)")
    out.append(table(["unit", *short, "total"], rows))
    with open(os.path.join(output, "units.tsv"), "w") as handle:
        handle.write(tsv(["unit", *GROUPS, "total"],
                         [[name] + [f"{mw(by_unit[name][group]):.6f}" for group in GROUPS] +
                          [f"{mw(sum(by_unit[name].values())):.6f}"] for name in units]))
    out.append("")

    # UNIT ASSIGNMENT
    kinds = collections.defaultdict(collections.Counter)
    kind_power = collections.defaultdict(float)
    for name in instances:
        if unit[name] == hierarchical_unit(name):
            continue
        kind = re.sub(r"\d+", "N", name)
        kinds[kind][unit[name]] += 1
        kind_power[kind] += instances[name][4]
    rows = []
    for kind in sorted(kinds, key=lambda kind: -sum(kinds[kind].values())):
        places = ", ".join(f"{place} {count}" for place, count in kinds[kind].most_common())
        rows.append([kind, sum(kinds[kind].values()), number(mw(kind_power[kind])), places])
    out.append("UNIT ASSIGNMENT OF NAMES WITHOUT HIERARCHY")
    out.append("Hierarchical names go to their first component. Traced clock buffers form 'clock tree', spare_* "
               "and the buffers that feed spares alone 'spares',")
    out.append("scan_enable_buffer_* 'scan enable', fill and antenna cells 'physical', flops outside any unit 'top'. "
               f"The other {len(by_connection)} cells")
    out.append("go to the unit that most of their loads belong to, else to that of their drivers.")
    out.append(table(["name pattern", "cells", "mW", "units"], rows, left=(0, 3)))
    out.append("")

    # FLOPS BY CLOCKING
    cycles = {port: session["root"][port][1] / 2 for port in CLOCK_PORTS}
    stats = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, flop in flops.items():
        root, gated = flop_clock.get(name, (None, False))
        state = "gated" if gated else "free" if root else "unclocked"
        toggles = flop["q_density"] / cycles[root] if root else 0.0
        stats[unit[name]][state].append((instances[name][4], flop["clock_internal"] + flop["clock_switching"],
                                         toggles))

    def summary(entries):
        if not entries:
            return ["0", "", "", ""]
        count = len(entries)
        return [count, number(1e6 * sum(entry[0] for entry in entries) / count, 3),
                number(1e6 * sum(entry[1] for entry in entries) / count, 3),
                number(sum(entry[2] for entry in entries) / count, 4)]

    rows = []
    for name in sorted(stats, key=lambda name: -sum(len(entries) for entries in stats[name].values())):
        free = stats[name]["free"]
        held = sum(1 for entry in free if entry[2] < HELD_TOGGLES)
        rows.append([name, *summary(stats[name]["gated"]), *summary(free), held, len(stats[name]["unclocked"])])
    everything = {state: [entry for name in stats for entry in stats[name][state]] for state in ("gated", "free")}
    rows.append(["total", *summary(everything["gated"]), *summary(everything["free"]),
                 sum(1 for entry in everything["free"] if entry[2] < HELD_TOGGLES),
                 sum(len(stats[name]["unclocked"]) for name in stats)])
    out.append("FLOPS BY CLOCKING (uW per flop, Q toggles per cycle of the flop's root clock)")
    out.append(table(["unit", "gated", "uW", "clk uW", "Q/cyc", "free", "uW", "clk uW", "Q/cyc",
                      f"held<{HELD_TOGGLES}", "no clock"], rows))
    out.append("")

    # FREE-RUNNING REGISTERS
    registers = collections.defaultdict(list)
    for name, flop in flops.items():
        root, gated = flop_clock.get(name, (None, False))
        if root and not gated:
            register = "spare flops" if name.startswith("spare_") else re.sub(r"(\[\d+\])?\$_DFF\w*$", "", name)
            registers[register].append((flop["clock_internal"] + flop["clock_switching"],
                                        flop["q_density"] / cycles[root]))
    rows = []
    for register, entries in registers.items():
        toggles = sum(entry[1] for entry in entries) / len(entries)
        held = sum(1 for entry in entries if entry[1] < HELD_TOGGLES)
        rows.append([register, len(entries), held, sum(entry[0] for entry in entries), toggles])
    rows.sort(key=lambda row: -row[3] * row[2] / row[1])
    out.append("FREE-RUNNING REGISTERS WITH THE MOST CLOCK-PIN POWER ON HELD BITS (top 20)")
    out.append(table(["register", "bits", "held", "clk mW", "Q/cyc"],
                     [[row[0], row[1], row[2], number(mw(row[3]), 4), number(row[4], 4)] for row in rows[:20]]))
    out.append("")

    # CLOCK TREE
    buffers = {name: node for name, node in tree.items() if node["kind"] == "buffer"}
    rows = []
    for cell in sorted({cells[name] for name in buffers}):
        row = [cell]
        for leaf in (True, False):
            members = [name for name, node in buffers.items() if cells[name] == cell and node["leaf"] == leaf]
            power = sum(instances[name][4] for name in members)
            fanout = sum(buffers[name]["fanout"] for name in members) / len(members) if members else 0.0
            row += [len(members), number(mw(power)), number(fanout, 1)]
        rows.append(row)
    totals = ["total"]
    for leaf in (True, False):
        members = [name for name, node in buffers.items() if node["leaf"] == leaf]
        fanout = sum(buffers[name]["fanout"] for name in members) / len(members) if members else 0.0
        totals += [len(members), number(mw(sum(instances[name][4] for name in members))), number(fanout, 1)]
    rows.append(totals)
    out.append("CLOCK TREE BUFFERS (leaf: drives a flop, clock gate or SRAM clock pin)")
    out.append(table(["cell", "leaf", "mW", "fanout", "upper", "mW", "fanout"], rows))
    leaf_switching = sum(instances[name][2] for name, node in buffers.items() if node["leaf"])
    gate_switching = sum(instances[name][2] for name, node in tree.items() if node["kind"] == "gate")
    out.append(f"Leaf nets, switching power of their leaf buffers: {mw(leaf_switching):.3f} mW; "
               f"gate output nets: {mw(gate_switching):.3f} mW")
    for port in CLOCK_PORTS:
        members = [node for node in tree.values() if node["root"] == port]
        levels = max((node["level"] for node in members), default=-1) + 1
        gates = sum(1 for node in members if node["kind"] == "gate")
        clocked = sum(1 for root, _ in flop_clock.values() if root == port)
        macros = sum(1 for root in macro_clock.values() if root == port)
        behind = [name for name, node in buffers.items() if node["root"] == port and node["gated"]]
        out.append(f"{port}: {len(members) - gates} buffers and inverters, {gates} clock gates, {levels} levels, "
                   f"{clocked} flops, {macros} SRAM clock pins; {len(behind)} buffers behind a clock gate "
                   f"take {mw(sum(instances[name][4] for name in behind)):.3f} mW")
    unclocked = sorted(name for name in flops if name not in flop_clock)
    gates_off_tree = sorted(name for name, cell in cells.items() if CLOCK_GATE_CELLS.match(cell) and name not in tree)
    out.append(f"Flops off the traced clocks: {', '.join(unclocked[:4]) or 'none'}"
               f"{' ...' if len(unclocked) > 4 else ''}")
    out.append(f"Clock gates off the traced clocks: {', '.join(gates_off_tree[:4]) or 'none'}"
               f"{' ...' if len(gates_off_tree) > 4 else ''}")
    out.append("Other loads on clock nets: " +
               (", ".join(f"{key} {count}" for key, count in other_loads.most_common()) or "none"))

    text = "\n".join(out) + "\n"
    with open(os.path.join(output, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    if not check_error <= TOLERANCE:
        fail(f"the groups add up to {mw(group_total):.4f} mW, off the sign-off total by {100 * check_error:.4f} %")


if __name__ == "__main__":
    main()
