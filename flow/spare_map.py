#!/usr/bin/env python3
# Maps a gate-level change onto the free spare cells of a routed layout and writes the connections to make.
import argparse
import re
import sys
from collections import defaultdict, deque

OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
MAX_FANOUT = 8
FLOP_PENALTY = 400.0
LEFT_RADIUS = 500.0


def plain(name):
    return name.replace("\\", "")


# LAYOUT
class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        self.master = {}
        self.place = {}
        section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        for entry in re.split(r"\n\s*- ", section)[1:]:
            fields = entry.split()
            self.master[fields[0]] = fields[1]
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
            if found:
                self.place[fields[0]] = (int(found.group(1)) / self.dbu, int(found.group(2)) / self.dbu)
        self.by_plain = {plain(name): name for name in self.master}

        self.direction = {}
        self.pin_place = {}
        section = text[text.index("\nPINS"):text.index("\nEND PINS")]
        for entry in re.split(r"\n\s*- ", section)[1:]:
            name = entry.split()[0]
            self.direction[name] = re.search(r"DIRECTION (\w+)", entry).group(1)
            found = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if found:
                self.pin_place[name] = (int(found.group(1)) / self.dbu, int(found.group(2)) / self.dbu)

        self.pins = {}
        self.net_of = {}
        section = text[text.index("\nNETS"):text.index("\nEND NETS")]
        for entry in re.split(r"\n\s*- ", section)[1:]:
            name = entry.split()[0]
            head = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            self.pins[name] = pins
            for pin in pins:
                self.net_of[pin] = name
        self.net_by_plain = {plain(name): name for name in self.pins}

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.direction.get(pin) == "INPUT"
        return pin in OUTPUTS

    def driver(self, net):
        drivers = [pin for pin in self.pins.get(net, []) if self.is_output(*pin)]
        return drivers[0] if drivers else None

    def loads(self, net):
        return [pin for pin in self.pins.get(net, []) if not self.is_output(*pin)]

    def where(self, pin):
        inst, name = pin
        return self.pin_place[name] if inst == "PIN" else self.place[inst]

    def is_buffer(self, inst):
        return inst != "PIN" and re.match(r"sg13g2_buf_\d+$", self.master[inst]) is not None

    # How far a new load at (x, y) lies from the nearest pin of a net, whose wire already reaches there.
    def reach(self, net, x, y):
        return min(abs(px - x) + abs(py - y) for px, py in (self.where(pin) for pin in self.pins[net]))

    def is_inverter(self, inst):
        return inst != "PIN" and re.match(r"sg13g2_inv_\d+$", self.master[inst]) is not None

    # A signal and every copy of it behind buffers and pairs of inverters.
    def copies(self, net):
        found = []
        queue = deque([(net, False)])
        while queue:
            net, inverted = queue.popleft()
            if not inverted:
                found.append(net)
            for inst, pin in self.loads(net):
                if (self.is_buffer(inst) or self.is_inverter(inst)) and (inst, "X") in self.net_of:
                    queue.append((self.net_of[(inst, "X")], inverted))
                elif self.is_inverter(inst) and (inst, "Y") in self.net_of:
                    queue.append((self.net_of[(inst, "Y")], not inverted))
        return found

    def register(self, name):
        found = [inst for inst in self.master
                 if (plain(inst) == name or plain(inst).startswith(name + "$")) and "dfr" in self.master[inst]]
        if len(found) != 1:
            sys.exit(f"register {name}: {len(found)} flops match")
        return found[0]


# DECODE
# Truth tables over the bits of one register find the net that decodes one value of it.
GATES = {
    "inv": lambda p: ~p["A"], "buf": lambda p: p["A"],
    "nand2": lambda p: ~(p["A"] & p["B"]), "nand3": lambda p: ~(p["A"] & p["B"] & p["C"]),
    "nand4": lambda p: ~(p["A"] & p["B"] & p["C"] & p["D"]),
    "nor2": lambda p: ~(p["A"] | p["B"]), "nor3": lambda p: ~(p["A"] | p["B"] | p["C"]),
    "nor4": lambda p: ~(p["A"] | p["B"] | p["C"] | p["D"]),
    "and2": lambda p: p["A"] & p["B"], "and3": lambda p: p["A"] & p["B"] & p["C"],
    "and4": lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "or2": lambda p: p["A"] | p["B"], "or3": lambda p: p["A"] | p["B"] | p["C"],
    "or4": lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "xor2": lambda p: p["A"] ^ p["B"], "xnor2": lambda p: ~(p["A"] ^ p["B"]),
    "nand2b": lambda p: ~(~p["A_N"] & p["B"]), "nor2b": lambda p: ~p["A"] & p["B_N"],
    "nand3b": lambda p: ~(~p["A_N"] & p["B"] & p["C"]), "nor3b": lambda p: ~(p["A"] | p["B"]) & p["C_N"],
    "a21oi": lambda p: ~((p["A1"] & p["A2"]) | p["B1"]), "a21o": lambda p: (p["A1"] & p["A2"]) | p["B1"],
    "o21ai": lambda p: ~((p["A1"] | p["A2"]) & p["B1"]), "mux2": lambda p: (p["A0"] & ~p["S"]) | (p["A1"] & p["S"]),
    "a22oi": lambda p: ~((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
}


def decode(layout, register, value):
    bits = {}
    for inst in layout.master:
        found = re.match(re.escape(register) + r"\[(\d+)\]\$", plain(inst))
        if found and "dfr" in layout.master[inst]:
            bits[int(found.group(1))] = layout.net_of[(inst, "Q")]
    width = len(bits)
    if sorted(bits) != list(range(width)) or width > 16:
        sys.exit(f"register {register}: bits {sorted(bits)}")
    size = 1 << width
    full = (1 << size) - 1
    table = {}
    for index, net in bits.items():
        table[net] = sum(1 << word for word in range(size) if word >> index & 1)
    target = 1 << value
    frontier = list(bits.values())
    for _ in range(8):
        reached = []
        for net in frontier:
            for inst, pin in layout.loads(net):
                if inst == "PIN":
                    continue
                kind = re.sub(r"^sg13g2_|_\d+$", "", layout.master[inst])
                output = [p for p in OUTPUTS if (inst, p) in layout.net_of]
                if kind not in GATES or len(output) != 1 or layout.net_of[(inst, output[0])] in table:
                    continue
                inputs = {}
                for key in layout.net_of_inst(inst):
                    if key[1] not in OUTPUTS:
                        inputs[key[1]] = table.get(layout.net_of[key])
                if any(entry is None for entry in inputs.values()):
                    continue
                out_net = layout.net_of[(inst, output[0])]
                table[out_net] = GATES[kind](inputs) & full
                reached.append(out_net)
        frontier = reached
    found = [net for net, entry in table.items() if entry == target]
    if not found:
        sys.exit(f"no net decodes {register} == {value:#x}")
    return found


def pins_of_inst(layout):
    by_inst = defaultdict(list)
    for key in layout.net_of:
        by_inst[key[0]].append(key)
    layout.net_of_inst = lambda inst: by_inst[inst]


# CHANGE
def read_change(path):
    text = re.sub(r"//.*", "", open(path).read())
    ports = {}
    for direction, names in re.findall(r"\b(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)", text):
        ports[names] = direction
    cells = {}
    for master, name, body in re.findall(r"\b(sg13g2_\w+)\s+(\w+)\s*\((.*?)\);", text, re.S):
        cells[name] = (master, dict(re.findall(r"\.(\w+)\(([^()]*)\)", body)))
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--bindings", required=True)
    parser.add_argument("--chains", required=True, help="the stitch log, for the chain numbers")
    parser.add_argument("--prefix", required=True, help="start of every new net's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.layout)
    pins_of_inst(layout)
    ports, cells = read_change(args.change)

    # BINDINGS
    bindings = {}
    swaps = []
    for line in open(args.bindings):
        line = line.split("#")[0].split()
        if not line:
            continue
        port, kind, signal = line[0], line[1], " ".join(line[2:])
        if kind == "swap_tie":
            swaps.append(signal)
        else:
            bindings[port] = (kind, signal)
    signals = {}
    for port, (kind, signal) in bindings.items():
        if kind == "input":
            net = layout.net_of[("PIN", signal)]
            loads = layout.loads(net)
            if len(loads) != 1 or not layout.is_buffer(loads[0][0]):
                sys.exit(f"{signal}: the port has no input buffer")
            signals[port] = layout.copies(layout.net_of[(loads[0][0], "X")])
        elif kind == "port":
            signals[port] = [layout.net_of[("PIN", signal)]]
        elif kind == "output":
            # Taken ahead of the output buffer, since a port's net must meet nothing but its buffer.
            inst, pin = layout.driver(layout.net_of[("PIN", signal)])
            if not layout.is_buffer(inst):
                sys.exit(f"{signal}: the port has no output buffer")
            signals[port] = [net for net in layout.copies(layout.net_of[(inst, "A")])
                             if not any(other == "PIN" for other, _ in layout.pins[net])]
        elif kind == "register":
            signals[port] = layout.copies(layout.net_of[(layout.register(signal), "Q")])
        elif kind == "decode":
            register, value = signal.split()
            signals[port] = [copy for net in decode(layout, register, int(value, 0)) for copy in layout.copies(net)]
        elif kind == "register_d":
            signals[port] = [layout.net_of[(layout.register(signal), "D")]]
        elif kind == "clock_enable":
            # The enable of the clock gate that clocks a register, behind the tree's buffers.
            net = layout.net_of[(layout.register(signal), "CLK")]
            while layout.is_buffer(layout.driver(net)[0]):
                net = layout.net_of[(layout.driver(net)[0], "A")]
            inst, pin = layout.driver(net)
            if pin != "GCLK":
                sys.exit(f"{signal}: clock not from a clock gate")
            signals[port] = layout.copies(layout.net_of[(inst, "GATE")])
        elif kind not in ("spare_clock", "group_high"):
            sys.exit(f"binding of {port}: unknown kind {kind}")

    # SPARES
    # Free spares by kind. A host's flop_0 holds its group's gate shut and is never taken. A group that an earlier
    # change opened has its gate on a tie-high and no holder.
    holders = set()
    gates = {}
    already_open = set()
    for inst, master in layout.master.items():
        if inst.startswith("spare_") and inst.endswith("_gate"):
            gates[inst] = layout.net_of.get((inst, "GATE"))
            driver = layout.driver(gates[inst])
            if driver and layout.master[driver[0]] == "sg13g2_tiehi":
                already_open.add(inst)
            elif driver:
                holders.add(driver[0])
    free = defaultdict(list)
    for inst, master in layout.master.items():
        if not inst.startswith("spare_") or inst.endswith("_gate") or inst in holders:
            continue
        if "tie" in master:
            continue
        if any((inst, pin) in layout.net_of for pin in OUTPUTS):
            continue
        free[master].append(inst)

    def group_of(flop):
        net = layout.net_of[(flop, "CLK")]
        while True:
            inst, pin = layout.driver(net)
            if inst in gates:
                return inst
            if not layout.is_buffer(inst):
                sys.exit(f"{flop}: clock not from a spare gate")
            net = layout.net_of[(inst, "A")]

    # PLACEMENT OF THE CHANGE
    # Each cell of the change goes to the nearest free spare of its kind, seen from the pins that it joins, and the
    # choice is repeated until it settles. The two flops are kept in one group, so that one gate opens.
    def anchor(port):
        kind, signal = bindings[port]
        if kind in ("spare_clock", "group_high"):
            return None
        points = [layout.where(layout.driver(net)) for net in signals[port][:1]]
        if kind == "register_d":
            points = [layout.place[layout.register(signal)]]
        return points[0]

    wires = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            wires[net.strip()].append((name, pin))
    names = sorted(cells)
    spot = {}
    chosen = {}
    anchors = [point for port in bindings if (point := anchor(port)) is not None]
    centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    for _ in range(12):
        taken = set()
        flop_group = None
        for name in names:
            master, pins = cells[name]
            points = []
            for pin, net in pins.items():
                net = net.strip()
                if net in bindings:
                    point = anchor(net)
                    if point:
                        points.append(point)
                for other, _ in wires.get(net, []):
                    if other != name and other in spot:
                        points.append(spot[other])
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                if points else centre
            best = None
            for spare in free[master]:
                if spare in taken:
                    continue
                x, y = layout.place[spare]
                cost = abs(x - target[0]) + abs(y - target[1])
                if "dfr" in master and flop_group and group_of(spare) != flop_group:
                    cost += FLOP_PENALTY
                if "dfr" in master and already_open and group_of(spare) not in already_open:
                    cost += FLOP_PENALTY
                if best is None or cost < best[0]:
                    best = (cost, spare)
            if best is None:
                sys.exit(f"no free spare {master} for {name}")
            chosen[name] = best[1]
            taken.add(best[1])
            spot[name] = layout.place[best[1]]
            if "dfr" in master and flop_group is None:
                flop_group = group_of(best[1])
    flops = [name for name in names if "dfr" in cells[name][0]]
    opened = sorted({group_of(chosen[name]) for name in flops})

    # CONNECTIONS
    edits = []
    record = []
    loads_added = defaultdict(int)

    def pick(port, users):
        points = [layout.place[chosen[user]] for user in users]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        best = None
        for net in signals[port]:
            count = len(layout.loads(net)) + loads_added[net] + len(users)
            if count > MAX_FANOUT:
                continue
            cost = layout.reach(net, x, y)
            if best is None or cost < best[0]:
                best = (cost, net)
        if best is None:
            sys.exit(f"{port}: every copy of the signal is at the fanout limit")
        loads_added[best[1]] += len(users)
        return best[1]

    # A tie-high that already drives a net. Sign-off counts a cell whose every pin is open as absent from the start
    # layout, so the open tie-high beside a spare gate would read as an added cell once it drives anything.
    highs = [net for net in layout.pins if (driver := layout.driver(net)) and driver[0] != "PIN"
             and layout.master[driver[0]] == "sg13g2_tiehi" and not driver[0].startswith("spare_")]

    def high_net(gate, users):
        points = [layout.place[gate]] + [layout.place[chosen[user]] for user in users]
        best = None
        for net in highs:
            if len(layout.loads(net)) + loads_added[net] + len(users) + 1 > MAX_FANOUT:
                continue
            cost = sum(layout.reach(net, x, y) for x, y in points)
            if best is None or cost < best[0]:
                best = (cost, net)
        loads_added[best[1]] += len(users) + 1
        return best[1]

    net_name = {}
    for net, users in sorted(wires.items()):
        if net in ("1'b0",):
            continue
        if net in bindings:
            kind, signal = bindings[net]
            if kind == "spare_clock":
                continue
            if kind == "group_high":
                if len(opened) != 1:
                    sys.exit(f"the flops fall in {len(opened)} groups")
                readers = [user for user, pin in users if pin not in OUTPUTS]
                net_name[net] = high_net(opened[0], readers)
            elif ports.get(net) == "output":
                net_name[net] = args.prefix + re.sub(r"\[(\d+)\]", r"_\1", net)
            else:
                readers = [user for user, pin in users if pin not in OUTPUTS]
                net_name[net] = pick(net, readers)
        else:
            net_name[net] = args.prefix + re.sub(r"\[(\d+)\]", r"_\1", net)
    for name in names:
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            net = net.strip()
            if net == "1'b0" or net not in net_name:
                continue
            edits.append(("connect", chosen[name], pin, net_name[net]))
        record.append(f"spare {chosen[name]} {master} {name}")

    # Outputs of the change that replace a register's input: the register's pin moves to the change's net.
    for port, (kind, signal) in bindings.items():
        if kind == "register_d" and ports.get(port) == "output":
            edits.append(("connect", layout.register(signal), "D", net_name[port]))

    # GROUP
    high = net_name["tie_high"]
    for gate in opened:
        if gate in already_open:
            record.append(f"open {gate}")
            continue
        holder = layout.driver(gates[gate])[0]
        edits.append(("connect", gate, "GATE", high))
        edits.append(("disconnect", holder, "Q"))
        edits.append(("destroy", gates[gate]))
        record.append(f"opened {gate} {layout.driver(high)[0]} {holder}")

    # SCAN
    # Each new flop goes into the clk chain where it lengthens the stitching least: it takes the scan input of a
    # chain flop, and that flop takes its output. Its test enable comes from the nearest scan-enable buffer.
    chains = {}
    for port in (p for p in layout.direction if p.startswith("scan_out[")):
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        members = []
        net = layout.net_of[("PIN", port)]
        while True:
            inst, pin = layout.driver(net)
            inverted = False
            while layout.is_buffer(inst) or layout.is_inverter(inst):
                inverted ^= layout.is_inverter(inst)
                inst, pin = layout.driver(layout.net_of[(inst, "A")])
            if inverted:
                sys.exit(f"chain {index}: odd count of inverters before {inst}")
            if inst == "PIN":
                break
            members.append(inst)
            net = layout.net_of[(inst, "SCD")]
        chains[index] = members[::-1]

    def clock_root(inst):
        net = layout.net_of[(inst, "CLK")]
        while True:
            driver = layout.driver(net)
            if driver[0] == "PIN":
                return driver[1]
            inst = driver[0]
            net = layout.net_of.get((inst, "A")) or layout.net_of.get((inst, "CLK"))

    stitch_lengths = dict(re.findall(r"^chain (\d+): (\d+) flops$", open(args.chains).read(), re.M))
    for index, members in chains.items():
        if int(stitch_lengths.get(str(index), -1)) != len(members):
            sys.exit(f"chain {index}: {len(members)} flops traced, the stitch gave {stitch_lengths.get(str(index))}")
    enable_nets = [net for net in layout.copies(layout.net_of[("PIN", "scan_en")])]
    scan_net = {}
    for name in flops:
        flop = chosen[name]
        fx, fy = layout.place[flop]
        best = None
        for index, members in chains.items():
            if clock_root(members[0]) != "clk":
                continue
            for position, member in enumerate(members):
                data = scan_net.get(member, layout.net_of[(member, "SCD")])
                ax, ay = layout.where(layout.driver(data)) if layout.driver(data) else layout.place[member]
                bx, by = layout.place[member]
                cost = abs(fx - ax) + abs(fy - ay) + abs(fx - bx) + abs(fy - by) - abs(ax - bx) - abs(ay - by)
                if best is None or cost < best[0]:
                    best = (cost, index, position, member, data)
        _, index, position, member, data = best
        output = net_name.get(cells[name][1]["Q"].strip())
        edits.append(("connect", flop, "SCD", data))
        edits.append(("connect", member, "SCD", output))
        scan_net[member] = output
        chains[index].insert(position, flop)
        enable = None
        for net in enable_nets:
            if len(layout.loads(net)) + loads_added[net] >= MAX_FANOUT or not layout.driver(net):
                continue
            cost = layout.reach(net, fx, fy)
            if enable is None or cost < enable[0]:
                enable = (cost, net)
        loads_added[enable[1]] += 1
        edits.append(("connect", flop, "SCE", enable[1]))
        record.append(f"scan {flop} chain {index} position {position} before {member}")

    # REVISION
    for pair in swaps:
        insts = [inst for inst in layout.master if plain(inst).startswith(pair + ".")]
        value = [inst for inst in insts if plain(inst).endswith(".u_value")]
        opposite = [inst for inst in insts if plain(inst).endswith(".u_opposite")]
        if len(value) != 1 or len(opposite) != 1:
            sys.exit(f"{pair}: no tie pair")
        value, opposite = value[0], opposite[0]
        out_pin = [pin for pin in ("L_HI", "L_LO") if (value, pin) in layout.net_of][0]
        other_pin = "L_LO" if out_pin == "L_HI" else "L_HI"
        # The two ties trade nets, so that the unused one keeps its open net as before.
        net = layout.net_of[(value, out_pin)]
        spare_net = layout.net_of.get((opposite, other_pin))
        edits.append(("disconnect", value, out_pin))
        edits.append(("connect", opposite, other_pin, net))
        if spare_net:
            edits.append(("connect", value, out_pin, spare_net))
        record.append(f"revision {pair} {layout.master[value]} to {layout.master[opposite]}")

    # SPARES LEFT
    # Free spares of each kind within LEFT_RADIUS of the change's centre, for the next change in this area.
    used = set(chosen.values())
    points = [layout.place[spare] for spare in used]
    cx = sum(p[0] for p in points) / len(points)
    cy = sum(p[1] for p in points) / len(points)
    for master in sorted(free):
        near = [spare for spare in free[master] if spare not in used
                and abs(layout.place[spare][0] - cx) + abs(layout.place[spare][1] - cy) <= LEFT_RADIUS]
        record.append(f"left {master} {len(near)} within {LEFT_RADIUS:.0f} um of ({cx:.0f}, {cy:.0f}), "
                      f"{len(free[master]) - sum(spare in used for spare in free[master])} in all")

    # OUTPUTS
    with open(f"{args.out}/edits.tcl", "w") as file:
        for edit in edits:
            file.write(" ".join("{" + field + "}" for field in edit) + "\n")
    with open(f"{args.out}/chains.txt", "w") as file:
        for index in sorted(chains):
            file.write(f"chain {index}: {len(chains[index])} flops\n")
    with open(f"{args.out}/mapping.txt", "w") as file:
        file.write("\n".join(record) + "\n")
        for port, net in sorted(net_name.items()):
            file.write(f"net {port} {net}\n")
    print("\n".join(record))


if __name__ == "__main__":
    main()
