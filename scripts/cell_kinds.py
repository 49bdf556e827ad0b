import re
import sys

# kinds by cell name, first match wins
KINDS = [
    ("flip-flops", r"^(s?df|s?edf)"),
    ("clock gates", r"^s?dlclkp"),
    ("buffers", r"^(buf|clkbuf)_"),
    ("inverters", r"^(inv|clkinv)_"),
    ("multiplexers", r"^mux"),
    ("xor, xnor, majority, adders", r"^(xor|xnor|maj3|fa|ha)"),
    ("tie cells", r"^conb"),
    ("other logic", r""),
]
PREFIX = "sky130_fd_sc_hd__"


def kind_of(cell):
    for kind, pattern in KINDS:
        if re.match(pattern, cell):
            return kind
    return "other logic"


# cell areas from the Liberty, since stat rounds its area column
liberty_areas = {}
cell = None
for line in open(sys.argv[2]):
    found = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
    if found:
        cell = found.group(1)
    found = re.match(r"^\s*area\s*:\s*([0-9.]+)", line)
    if found and cell is not None:
        liberty_areas.setdefault(cell, float(found.group(1)))

# yosys stat text: a section per module, then one line per cell type
# (count, area of all of them, name); the design hierarchy summary is skipped
modules = {}
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"^=== (.*) ===$", line.strip())
    if heading:
        module = None if heading.group(1) == "design hierarchy" else heading.group(1)
        if module is not None:
            modules[module] = {}
        continue
    fields = line.split()
    if module is not None and len(fields) == 3 and fields[2].startswith(PREFIX):
        number = int(fields[0])
        modules[module][fields[2][len(PREFIX):]] = (number, number * liberty_areas[fields[2]])
if not modules:
    sys.exit(f"no module statistics in {sys.argv[1]}")

units = {}
kinds = {kind: [0, 0.0] for kind, _ in KINDS}
buffers = {}
for name, counts in modules.items():
    unit = name.lstrip("\\").split("$")[0]
    entry = units.setdefault(unit, [0, 0, 0.0])
    entry[0] += 1
    for cell, (number, area) in counts.items():
        entry[1] += number
        entry[2] += area
        kind = kind_of(cell)
        kinds[kind][0] += number
        kinds[kind][1] += area
        if kind == "buffers":
            buffers[cell] = buffers.get(cell, 0) + number

print(f"{'module':<20} {'copies':>6} {'cells':>7} {'area (um2)':>11}")
for unit, (copies, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{unit:<20} {copies:>6} {cells:>7} {area:>11.0f}")
print()

print(f"{'kind':<30} {'cells':>7} {'area (um2)':>11}")
for kind, (cells, area) in kinds.items():
    print(f"{kind:<30} {cells:>7} {area:>11.0f}")
print(f"{'standard cells':<30} {sum(entry[0] for entry in kinds.values()):>7} {sum(entry[1] for entry in kinds.values()):>11.0f}")
print("buffers by cell: " + ", ".join(f"{cell} {number}" for cell, number in sorted(buffers.items())))
