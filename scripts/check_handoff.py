#!/usr/bin/env python3
import argparse
import filecmp
import re
import sys
from pathlib import Path

import klayout.db as db

DESIGN = "raritan_dmr"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
RESETS = ["rst_core_n", "rst_reg_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
CLOCKS = ["core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "reg_clk"]
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
EDGES = [
    (re.compile(r"lane_data\d"), "west"),
    (re.compile(r"(grant|llr)_"), "east"),
    (re.compile(r"(cfg_|core_clk|lane_clk|reg_clk|rst_|scan_|test_mode)"), "south"),
]
# The clock report times each clock pin behind the port's buf_2 and with OCV, the timing
# models with neither. With the derate applied to a model, the report must exceed it by
# the driver's delay alone, alike on every clock and on both edges at one corner.
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
DRIVER_NS = (0.0, 0.25)
DRIVER_SPREAD_NS = 0.05
CONDITIONS = {"ss_100C_1v60": (100.0, 1.60), "tt_025C_1v80": (25.0, 1.80), "ff_n40C_1v95": (-40.0, 1.95)}

findings = []


def finding(text):
    findings.append(text)
    print(f"FAIL {text}")


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(word) for word in words[1:5])))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    blocked = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                blocked.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, blocked


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [side for side, touches in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0),
                                         ("north", y1 >= height)) if touches]
    return sides[0] if len(sides) == 1 else None


def check_lef(lef, sram_lef):
    size, pins, blocked = read_lef(lef)
    if size is None or not pins:
        finding(f"{lef.name}: no SIZE or no pins")
        return None, {}, None
    width, height = size
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    for name, shapes in sorted(signals.items()):
        if len(shapes) != 1:
            finding(f"{lef.name}: pin {name} has {len(shapes)} shapes")
            continue
        layer, *rect = shapes[0]
        side = edge_of(rect, width, height)
        wanted = next((edge for pattern, edge in EDGES if pattern.match(name)), None)
        if wanted is None:
            finding(f"{lef.name}: pin {name} belongs to no interface")
        elif side != wanted:
            finding(f"{lef.name}: pin {name} on the {side} edge, not the {wanted}")
        if layer not in ("met1", "met2", "met3", "met4"):
            finding(f"{lef.name}: pin {name} on {layer}, outside met1 to met4")
        elif side in ("south", "north") and layer not in ("met2", "met4"):
            finding(f"{lef.name}: pin {name} on {layer}, not a vertical layer")
        elif side in ("east", "west") and layer not in ("met1", "met3"):
            finding(f"{lef.name}: pin {name} on {layer}, not a horizontal layer")
    for supply in ("VPWR", "VGND"):
        shapes = pins.get(supply, (None, []))[1]
        if not shapes or any(shape[0] != "met5" for shape in shapes):
            finding(f"{lef.name}: supply pin {supply} missing or not on met5")
    for layer in ("met1", "met2", "met3", "met4"):
        if (0.0, 0.0, width, height) not in blocked.get(layer, []):
            finding(f"{lef.name}: {layer} is not obstructed over the whole block")
    straps = [shape[1:] for supply in ("VPWR", "VGND") for shape in pins.get(supply, (None, []))[1]]
    for gap in blocked.get("met5", []):
        if any(gap[0] < strap[2] and strap[0] < gap[2] and gap[1] < strap[3] and strap[1] < gap[3] for strap in straps):
            finding(f"{lef.name}: a met5 obstruction covers a supply strap at {gap}")
    if straps and len(blocked.get("met5", [])) != len(straps) - 1:
        finding(f"{lef.name}: {len(blocked.get('met5', []))} met5 obstructions for {len(straps)} straps")
    sram_size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", sram_lef.read_text(), re.M)
    print(f"lef: {len(signals)} signal pins, {len(straps)} met5 supply straps, {width} x {height} um")
    return size, signals, (float(sram_size.group(1)), float(sram_size.group(2)))


def check_gds(gds, flow_gds, size, signals, sram_size):
    if not filecmp.cmp(gds, flow_gds, shallow=False):
        finding(f"{gds.name} differs from {flow_gds}, which sign-off's DRC and LVS judge")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != DESIGN:
        finding(f"{gds.name}: top cells {[cell.name for cell in top]}")
        return
    top = top[0]
    box = top.dbbox()
    if size and (abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01):
        finding(f"{gds.name}: {box.width():.2f} x {box.height():.2f} um against the LEF's {size[0]} x {size[1]}")
    sram = layout.cell(SRAM)
    if sram is None:
        finding(f"{gds.name}: no cell {SRAM}")
    else:
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == SRAM)
        drawn = sum(sram.shapes(index).size() for index in layout.layer_indexes()) + sram.child_cells()
        sram_box = sram.dbbox()
        sides = sorted((round(sram_box.width(), 2), round(sram_box.height(), 2)))
        if placed != 10:
            finding(f"{gds.name}: {placed} SRAM instances, not 10")
        if drawn == 0:
            finding(f"{gds.name}: the SRAM cell is empty, its layout was not merged")
        if sides != sorted((round(sram_size[0], 2), round(sram_size[1], 2))):
            finding(f"{gds.name}: SRAM cell of {sides} um against its LEF's {sram_size}")
        print(f"gds: {placed} SRAM instances, SRAM cell with {drawn} shapes and cells, {sides} um")
    labels = {}
    for name, number in METALS.items():
        for datatype in (5, 16):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_dpos))
    for pin, shapes in sorted(signals.items()):
        layer, x0, y0, x1, y1 = shapes[0]
        inside = [place for metal, place in labels.get(pin, [])
                  if metal == layer and x0 - 0.005 <= place.x <= x1 + 0.005 and y0 - 0.005 <= place.y <= y1 + 0.005]
        if not inside:
            finding(f"{gds.name}: no {layer} label {pin} inside its LEF pin")
    for supply in ("VPWR", "VGND"):
        if not any(metal == "met5" for metal, _ in labels.get(supply, [])):
            finding(f"{gds.name}: no met5 label {supply}")
    extra = sorted(set(labels) - set(signals) - {"VPWR", "VGND"})
    if extra:
        finding(f"{gds.name}: labels without a LEF pin: {extra[:5]}")
    print(f"gds: {len(labels)} labelled nets in the top cell")


def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"module {DESIGN}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        return None
    ports = set()
    for direction, low, high, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if low:
                ports.update(f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1))
            else:
                ports.add(name)
    return ports


def check_netlists(views, signals):
    plain = netlist_ports(views / f"{DESIGN}.v")
    powered = netlist_ports(views / f"{DESIGN}_pg.v")
    if plain is None or powered is None:
        finding("netlist: module raritan_dmr not found")
        return
    if plain != set(signals):
        finding(f"{DESIGN}.v: ports differ from the LEF's signal pins by {sorted(plain ^ set(signals))[:5]}")
    if powered != set(signals) | {"VPWR", "VGND"}:
        finding(f"{DESIGN}_pg.v: ports differ from the LEF's pins by {sorted(powered ^ (set(signals) | {'VPWR', 'VGND'}))[:5]}")
    print(f"netlists: {len(plain)} ports, {len(powered)} with the supplies")


def check_spef(views):
    totals = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.spef"
        design = None
        nets = 0
        capacitance = 0.0
        with path.open() as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    nets += 1
                    capacitance += float(line.split()[2])
                elif line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
        if design != DESIGN or nets == 0:
            finding(f"{path.name}: design {design}, {nets} nets")
        totals[corner] = (nets, capacitance)
        print(f"spef {corner}: {nets} nets, {capacitance:.1f} of total capacitance")
    if len({nets for nets, _ in totals.values()}) != 1:
        finding(f"spef: net counts differ between corners {totals}")
    slow, typical, fast = (totals[corner][1] for corner in CORNERS)
    if not slow > typical > fast:
        finding("spef: total capacitance is not highest at max RC and lowest at min RC")


def check_sdc(views, signals):
    for mode in MODES:
        path = views / f"{DESIGN}_{mode}.sdc"
        text = path.read_text()
        for word in ("get_pins", "get_cells", "get_nets", "reference_pin"):
            if word in text:
                finding(f"{path.name}: names {word}")
        clocks = re.findall(r"^create_clock .*-name (\S+)", text, re.M)
        if sorted(clocks) != sorted(CLOCKS):
            finding(f"{path.name}: clocks {clocks}")
        ports = re.findall(r"get_ports (?:\{([^}]+)\}|([^\s\]]+))\]", text)
        names = {name for braced, bare in ports for name in (braced or bare).split()}
        unknown = sorted(name for name in names if name not in signals)
        if unknown:
            finding(f"{path.name}: ports not in the LEF: {unknown[:5]}")
        for port in RESETS:
            exceptions = [line.split()[0] + (" -hold" if " -hold" in line else "")
                          for line in text.splitlines()
                          if re.search(rf"get_ports \{{?[^\]]*\b{port}\b", line)
                          and line.startswith(("set_false_path", "set_max_delay"))]
            if "set_false_path -hold" not in exceptions or not {"set_max_delay", "set_false_path"} & set(exceptions):
                finding(f"{path.name}: reset pin {port} is timed as a synchronous input ({exceptions or 'no exception'})")
        delays = len(re.findall(r"^set_(input|output)_delay ", text, re.M))
        print(f"sdc {mode}: {len(clocks)} clocks, {delays} port delays")


def report_insertion(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 6 and words[0] in CLOCKS and words[1] == "func" and words[2] in CORNERS:
            figures[(words[0], words[2])] = (float(words[4]), float(words[5]))
    return figures


def liberty_insertion(text, clock):
    pin = re.search(rf"pin\s*\(\s*\"?{clock}\"?\s*\)\s*\{{(.*?)\n    \}}", text, re.S)
    if not pin:
        return {}
    found = {}
    for side in ("min", "max"):
        value = re.search(rf"timing_type\s*:\s*{side}_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{{\s*"
                          r"values\s*\(\s*\"\s*([-\d.eE]+)", pin.group(1))
        if value:
            found[side] = float(value.group(1))
    return found


def clock_to_output(text):
    starts = [match for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)]
    delays = {}
    for match, following in zip(starts, starts[1:] + [None]):
        body = text[match.end():following.start() if following else len(text)]
        if match.group(1) != "pin" or not re.search(r"direction\s*:\s*output", body):
            continue
        for clock, value in re.findall(r"related_pin\s*:\s*\"(\w+)\"\s*;\s*timing_type\s*:\s*rising_edge\s*;\s*"
                                       r"cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\([^)]*\)\s*;\s*values\s*\(\s*\"\s*([-\d.eE]+)",
                                       body):
            delays[(match.group(2), clock)] = float(value)
    return delays


def check_liberty(views, clock_report):
    report = report_insertion(clock_report) if clock_report.exists() else {}
    if not report:
        finding(f"{clock_report}: no functional insertion delays to compare with")
    latest = {}
    outputs = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        text = path.read_text()
        if not re.search(rf"cell\s*\(\s*\"?{DESIGN}\"?\s*\)", text):
            finding(f"{path.name}: no cell {DESIGN}")
            continue
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        conditions = (float(temperature.group(1)), float(voltage.group(1))) if temperature and voltage else None
        if conditions != CONDITIONS[corner]:
            finding(f"{path.name}: written at {conditions} (temperature, voltage), not at {CONDITIONS[corner]}")
        outputs[corner] = clock_to_output(text)
        print(f"lib {corner}: {len(outputs[corner])} clock-to-output arcs")
        if not outputs[corner]:
            finding(f"{path.name}: no clock-to-output arcs")
        offsets = []
        for clock in CLOCKS:
            insertion = liberty_insertion(text, clock)
            if set(insertion) != {"min", "max"}:
                finding(f"{path.name}: clock pin {clock} without its rising clock tree paths")
                continue
            latest[(clock, corner)] = insertion["max"]
            print(f"lib {corner}: {clock} insertion {insertion['min']:.3f} to {insertion['max']:.3f} ns")
            if (clock, corner) not in report:
                finding(f"{clock_report.name}: no {clock} figures at {corner}")
                continue
            earliest, last = report[(clock, corner)]
            offsets += [(clock, "late", last - insertion["max"] * LATE_DERATE),
                        (clock, "early", earliest - insertion["min"] * EARLY_DERATE)]
        for clock, side, offset in offsets:
            if not DRIVER_NS[0] <= offset <= DRIVER_NS[1]:
                finding(f"{path.name}: {clock} {side} insertion lies {offset:+.3f} ns from the clock report")
        if offsets:
            spread = max(offset for _, _, offset in offsets) - min(offset for _, _, offset in offsets)
            print(f"lib {corner}: clock report exceeds the model by {min(o for _, _, o in offsets):.3f} "
                  f"to {max(o for _, _, o in offsets):.3f} ns")
            if spread > DRIVER_SPREAD_NS:
                finding(f"{path.name}: offsets from the clock report spread over {spread:.3f} ns")
        arcs = len(re.findall(r"timing_type\s*:\s*\"?setup_rising", text))
        print(f"lib {corner}: {arcs} setup arcs")
        if arcs == 0:
            finding(f"{path.name}: no setup arcs")
    for clock in CLOCKS:
        values = [latest.get((clock, corner)) for corner in CORNERS]
        if None not in values and not values[0] > values[1] > values[2]:
            finding(f"lib: {clock} insertion does not fall from ss to tt to ff: {values}")
    if len(outputs) == len(CORNERS):
        arcs = set.intersection(*(set(delays) for delays in outputs.values()))
        if arcs != set(outputs[CORNERS[0]]):
            finding("lib: the corners have different clock-to-output arcs")
        unordered = sorted(arc for arc in arcs if not outputs[CORNERS[0]][arc] > outputs[CORNERS[1]][arc] > outputs[CORNERS[2]][arc])
        if unordered:
            pin, clock = unordered[0]
            finding(f"lib: {len(unordered)} clock-to-output delays do not fall from ss to tt to ff, such as {clock} to {pin}: "
                    f"{[outputs[corner][unordered[0]] for corner in CORNERS]} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--flow", type=Path, required=True)
    parser.add_argument("--clock-report", type=Path, required=True)
    arguments = parser.parse_args()
    views = arguments.views
    size, signals, sram_size = None, {}, None
    checks = [
        lambda: check_lef(views / f"{DESIGN}.lef", arguments.flow / "views" / f"{SRAM}.lef"),
        lambda: check_gds(views / f"{DESIGN}.gds", arguments.flow / "6_final.gds", size, signals, sram_size),
        lambda: check_netlists(views, signals),
        lambda: check_spef(views),
        lambda: check_sdc(views, signals),
        lambda: check_liberty(views, arguments.clock_report),
    ]
    for index, check in enumerate(checks):
        try:
            result = check()
            if index == 0:
                size, signals, sram_size = result
        except (OSError, ValueError, AttributeError, TypeError, IndexError, RuntimeError) as error:
            finding(f"unread view: {error}")
    print(f"hand-off check: {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
