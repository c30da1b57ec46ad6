#!/usr/bin/env python3
import math
import os
import re
import sys

good_path, out = sys.argv[1], sys.argv[2]
with open(good_path) as file:
    good = file.read().split("\n")

components = good.index(next(line for line in good if line.startswith("COMPONENTS ")))
components_end = good.index("END COMPONENTS")
pins = good.index(next(line for line in good if line.startswith("PINS ")))
specialnets = good.index(next(line for line in good if line.startswith("SPECIALNETS ")))
nets = good.index(next(line for line in good if line.startswith("NETS ")))
component = re.compile(r"^    - (\S+) (\S+) (.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$")


def find(start, end, test):
    for index in range(start, end):
        if test(good[index]):
            return index
    raise SystemExit(f"no line for the case in {good_path}")


def write(name, lines):
    with open(os.path.join(out, f"{name}.def"), "w") as file:
        file.write("\n".join(lines))


def changed(index, text):
    lines = list(good)
    lines[index] = text
    return lines


def with_components(extra):
    lines = good[:components_end] + extra + good[components_end:]
    count = int(lines[components].split()[1]) + len(extra)
    lines[components] = f"COMPONENTS {count} ;"
    return lines


def logic_cell(line):
    found = component.match(line)
    return found and re.match(r"sg13g2_(a22oi|nand4|nor2|nand2)_1$", found.group(2)) and int(found.group(4)) < 900000


# A logic cell moved 25 um, farther than the limit.
index = find(components + 1, components_end, logic_cell)
name, master, head, x, y, tail = component.match(good[index]).groups()
write("moved_far", changed(index, f"    - {name} {master} {head}{int(x) + 25000} {y}{tail}"))

# A logic cell with another function.
other = "sg13g2_nand2_1" if master != "sg13g2_nand2_1" else "sg13g2_nor2_1"
write("function_changed", changed(index, f"    - {name} {other} {head}{x} {y}{tail}"))

# A logic cell removed.
write("cell_removed", good[:index] + good[index + 1:])

# A component line that the check cannot read.
write("unparsed", changed(index, good[index].replace("+ PLACED", "+ PLACD")))

# Buffers for 4% of the cells added, which is over the budget of 3%.
counted = sum(1 for line in good[components + 1:components_end] if "sg13g2_fill_" not in line)
extra = [f"    - fault_buffer_{number} sg13g2_buf_1 + PLACED ( {30000 + 1920 * (number % 400)} "
         f"{26460 + 3780 * (number // 400)} ) N ;" for number in range(math.ceil(0.04 * counted))]
write("added_many", with_components(extra))

# A gate added, which is no buffer.
write("added_gate", with_components(["    - fault_gate sg13g2_nand2_1 + PLACED ( 30240 26460 ) N ;"]))

# A buffer added inside the keep-out.
blockage = next(line for line in good if re.match(r"^\s*- PLACEMENT RECT", line))
kx, ky = re.findall(r"-?\d+", blockage)[:2]
inside = f"( {int(kx) + 9600} {int(ky) + 7560} )"
write("keepout_cell", with_components([f"    - fault_buffer sg13g2_buf_1 + PLACED {inside} N ;"]))

# A macro shifted by one site.
index = find(components + 1, components_end, lambda line: " RM_IHPSG13_" in line and "+ FIXED" in line)
name, master, head, x, y, tail = component.match(good[index]).groups()
write("macro_moved", changed(index, f"    - {name} {master} {head}{int(x) + 480} {y}{tail}"))

# A clock buffer made larger.
index = find(components + 1, components_end, lambda line: re.match(r"^    - clkbuf_leaf_\S+ sg13g2_buf_4 ", line))
write("tree_cell_resized", changed(index, good[index].replace(" sg13g2_buf_4 ", " sg13g2_buf_8 ", 1)))

# A pin moved along its edge.
index = find(pins + 1, len(good), lambda line: "+ PLACED (" in line)
x, y = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", good[index]).groups()
write("pin_moved", changed(index, good[index].replace(f"( {x} {y} )", f"( {x} {int(y) + 420} )", 1)))

# A strap of the grid made narrower.
index = find(specialnets + 1, len(good), lambda line: re.match(r"^\s*NEW Metal5 \d+ ", line))
width = good[index].split()[2]
write("grid_changed", changed(index, good[index].replace(f"Metal5 {width}", f"Metal5 {int(width) - 10}", 1)))

# A register taken from one leaf of the clock tree to another.
leaves = [index for index in range(nets + 1, len(good))
          if good[index].startswith("    - clknet_leaf_") and " CLK )" in good[index]]
first, second = leaves[0], leaves[1]
sink = re.search(r" \( (\S+) CLK \)", good[first]).group(0)
lines = list(good)
lines[first] = lines[first].replace(sink, "", 1)
lines[second] = re.sub(r"^(    - \S+)", lambda found: found.group(1) + sink, lines[second], count=1)
write("clock_leaf", lines)
