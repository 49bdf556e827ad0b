import argparse
import json
import re
import sys
import tomllib

GATES = {
    "$_AND_": ("A", "B"),
    "$_OR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_NAND_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"),
    "$_NOT_": ("A",),
    "$_BUF_": ("A",),
    "$_MUX_": ("A", "B", "S"),
}

# flip-flop types after techmap: clock polarity, then reset, value and enable
ASYNC_FF = re.compile(r"^\$_DFFE?_P([PN])[01]([PN]?)_$")
PLAIN_FF = re.compile(r"^\$_DFFE?_P([PN]?)_$")
SYNC_FF = re.compile(r"^\$_S(DFF|DFFE|DFFCE)_P[PN][01][PN]?_$")

CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
MEMORY = re.compile(r"^sky130_sram_")

# first flops of the two-flop synchronizers sample a signal of any phase by design
SYNCHRONIZER_SOURCES = ("dmr_sync.sv", "dmr_reset_sync.sv")


class Unreadable(Exception):
    pass


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        bits = net["bits"]
        source = net.get("attributes", {}).get("src", "").split(":")[0]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            label = name if len(bits) == 1 else f"{name}[{index + offset}]"
            names.setdefault(bit, []).append((name, label, source))
    return names


def instance_modules(hierarchy, top):
    modules = {"": top}
    stack = [("", top)]
    while stack:
        path, module = stack.pop()
        for cell_name, cell in hierarchy["modules"].get(module, {}).get("cells", {}).items():
            if cell["type"] in hierarchy["modules"] and not cell["type"].startswith("$"):
                child = f"{path}.{cell_name}" if path else cell_name
                modules[child] = cell["type"].split("$")[0]
                stack.append((child, cell["type"]))
    return modules


def register_name(candidates, source, modules):
    # the name in the instance whose module the register's source file holds
    source = source.split(":")[0].rsplit("/", 1)[-1]
    own = [candidate for candidate in candidates
           if modules.get(candidate[0].rpartition(".")[0], "") + ".sv" == source] or candidates
    own.sort(key=lambda candidate: (-candidate[0].count("."), len(candidate[0])))
    return own[0][0], own[0][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hierarchy", required=True, help="the same design before flattening")
    parser.add_argument("--config", help="sign-off configuration that declares the reset pins")
    parser.add_argument("--reset-pins", default="", help="comma-separated, when no configuration is given")
    args = parser.parse_args()

    try:
        failures = check(args)
    except Unreadable as error:
        print(f"FAIL rdc: {error}")
        return 1
    return 1 if failures else 0


def reset_pins_of(args):
    if not args.config:
        pins = [pin for pin in args.reset_pins.split(",") if pin]
        if not pins:
            raise Unreadable("no reset pins given")
        return set(pins)
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    pins = set()
    for crossing in config.get("crossing", []):
        if crossing.get("scheme") == "reset" and "func" in crossing.get("modes", ["func"]):
            pins.update(crossing["from"])
    if not pins:
        raise Unreadable(f"{args.config} declares no reset crossing in the func mode")
    return pins


def check(args):
    reset_pins = reset_pins_of(args)
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"netlist {args.netlist} cannot be read ({error})")

    names = bit_names(module)
    try:
        with open(args.hierarchy) as handle:
            modules = instance_modules(json.load(handle), args.top)
    except (OSError, ValueError) as error:
        raise Unreadable(f"hierarchy {args.hierarchy} cannot be read ({error})")

    def name_of(bit, source=""):
        if bit not in names:
            return f"<bit {bit}>", f"<bit {bit}>"
        return register_name(list(names[bit]), source, modules)

    # ports
    port_of = {}
    for port, info in module["ports"].items():
        if info["direction"] != "input":
            continue
        for bit in info["bits"]:
            if not isinstance(bit, str):
                port_of[bit] = port
    missing = reset_pins - set(module["ports"])
    if missing:
        raise Unreadable(f"reset pins {sorted(missing)} are not ports of {args.top}")

    # drivers and registers
    driver = {}
    registers = []
    clock_gates = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        source = cell.get("attributes", {}).get("src", "")
        if kind in GATES:
            driver[pins["Y"][0]] = ("gate", [pins[port][0] for port in GATES[kind]], kind)
            continue
        if CLOCK_GATE.match(kind):
            clock_gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0])
            continue
        if MEMORY.match(kind):
            for port, clock_port in (("dout0", "clk0"), ("dout1", "clk1")):
                clock = pins[clock_port][0]
                for bit in pins.get(port, []):
                    register = {"q": bit, "clock": clock, "reset": None, "inputs": [], "src": source, "memory": True}
                    driver[bit] = ("register", register)
                    registers.append(register)
            continue
        match = ASYNC_FF.match(kind)
        if match:
            reset = (pins["R"][0], match.group(1))
            inputs = [pins["D"][0]] + ([pins["E"][0]] if "E" in pins else [])
        elif PLAIN_FF.match(kind):
            reset = None
            inputs = [pins["D"][0]] + ([pins["E"][0]] if "E" in pins else [])
        elif SYNC_FF.match(kind):
            reset = None
            inputs = [pins["D"][0], pins["R"][0]] + ([pins["E"][0]] if "E" in pins else [])
        else:
            raise Unreadable(f"cell {cell_name} of type {kind} ({source}) cannot be classified")
        register = {"q": pins["Q"][0], "clock": pins["C"][0], "reset": reset, "inputs": inputs, "src": source}
        driver[pins["Q"][0]] = ("register", register)
        registers.append(register)

    # clock roots, through clock gates
    def clock_of(bit):
        enables = []
        while bit in clock_gates:
            bit, enable = clock_gates[bit]
            enables.append(enable)
        if bit not in port_of:
            raise Unreadable(f"clock net {name_of(bit)[0]} does not come from a clock pin")
        return port_of[bit], enables

    for register in registers:
        register["root"], register["gate_enables"] = clock_of(register["clock"])

    # reset pins that clear each register without a clock
    pins_memo = {}

    def cone_pins(bit, trail=()):
        if isinstance(bit, str):
            return frozenset()
        if bit in pins_memo:
            return pins_memo[bit]
        if bit in trail:
            raise Unreadable(f"combinational loop through {name_of(bit)[0]}")
        if bit in port_of:
            port = port_of[bit]
            if port not in reset_pins:
                raise Unreadable(f"reset cone reaches input {port}, which is no reset pin")
            result = frozenset([port])
        elif bit in driver and driver[bit][0] == "gate":
            result = frozenset()
            for source in driver[bit][1]:
                result |= cone_pins(source, trail + (bit,))
        elif bit in driver:
            result = register_pins(driver[bit][1], trail + (bit,))
        else:
            raise Unreadable(f"reset net {name_of(bit)[0]} has no driver")
        pins_memo[bit] = result
        return result

    def register_pins(register, trail=()):
        if register["reset"] is None:
            return frozenset()
        return cone_pins(register["reset"][0], trail)

    for register in registers:
        register["pins"] = register_pins(register)
        register["name"], register["label"] = name_of(register["q"], register["src"])

    # own reset of each clock, the one pin that alone clears registers of it
    # an unreset register counts as part of its clock's own reset domain, because
    # its value is used only under registers of that domain
    own_reset = {}
    for register in registers:
        if len(register["pins"]) == 1:
            own_reset.setdefault(register["root"], set()).update(register["pins"])
    for register in registers:
        if register["pins"] or register.get("memory"):
            register["domain"] = register["pins"]
            continue
        own = own_reset.get(register["root"], set())
        if len(own) != 1:
            raise Unreadable(f"clock {register['root']} has no single own reset ({sorted(own)}), so {register['label']} cannot be classified")
        register["domain"] = frozenset(own)

    # source classes reaching each net: (clock, reset pins)
    class_memo = {}

    def classes(bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if isinstance(top, str) or top in class_memo:
                stack.pop()
                continue
            kind = driver.get(top)
            if kind is None or kind[0] == "register":
                if kind is None:
                    class_memo[top] = frozenset()
                else:
                    register = kind[1]
                    class_memo[top] = frozenset([(register["root"], register["pins"])]) if register["pins"] else frozenset()
                stack.pop()
                continue
            pending = [source for source in kind[1] if not isinstance(source, str) and source not in class_memo]
            if pending:
                if len(stack) > 200000:
                    raise Unreadable("combinational cone too deep")
                stack.extend(pending)
                continue
            result = frozenset()
            for source in kind[1]:
                if not isinstance(source, str):
                    result |= class_memo[source]
            class_memo[top] = result
            stack.pop()
        return class_memo.get(bit, frozenset())

    def sources(bit, wanted):
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if isinstance(top, str) or top in seen:
                continue
            seen.add(top)
            kind = driver.get(top)
            if kind is None:
                continue
            if kind[0] == "register":
                register = kind[1]
                if (register["root"], register["pins"]) in wanted:
                    found.add(register["name"])
                continue
            if classes(top) & wanted:
                stack.extend(kind[1])
        return found

    # the rule
    # a register must not take data, an enable or a clock-gate enable from a register
    # of its own clock that a reset pin clears without the sink, because that source
    # changes at any phase of the clock while the sink keeps running. Declared
    # crossings join two clocks, so they never form such a pair.
    pairs = {}
    exempt = 0
    for sink in registers:
        if sink.get("memory"):
            continue
        inputs = sink["inputs"] + sink["gate_enables"]
        wanted = set()
        for bit in inputs:
            for root, pins in classes(bit):
                if root == sink["root"] and not pins <= sink["domain"]:
                    wanted.add((root, pins))
        if not wanted:
            continue
        if sink["name"].endswith(".stage1") and sink["src"].split(":")[0].endswith(SYNCHRONIZER_SOURCES):
            exempt += 1
            continue
        for bit in inputs:
            for source in sources(bit, wanted):
                key = (source, sink["name"])
                pairs.setdefault(key, (sink["root"], sink["domain"]))

    by_pins = {}
    for register in registers:
        by_pins.setdefault((register["root"], register["pins"]), 0)
        by_pins[(register["root"], register["pins"])] += 1
    print(f"{len(registers)} register bits by clock and clearing reset pins:")
    for (root, pins), count in sorted(by_pins.items(), key=lambda item: (item[0][0], sorted(item[0][1]))):
        print(f"  {root:10s} {','.join(sorted(pins)) or '-':40s} {count}")
    print(f"{exempt} synchronizer first-stage bits sample a racing source by design")

    # one line per source, generate indices folded
    source_pins = {register["name"]: register["pins"] for register in registers}
    grouped = {}
    for (source, sink), (root, domain) in sorted(pairs.items()):
        extra = ",".join(sorted(source_pins[source] - domain))
        grouped.setdefault((root, source, extra), set()).add(re.sub(r"\[\d+\]", "[*]", sink))
    for (root, source, extra), sinks in sorted(grouped.items()):
        print(f"RACE {root}: {source} (cleared by {extra}) -> {' '.join(sorted(sinks))}")
    if pairs:
        print(f"FAIL rdc: {len(pairs)} register pairs")
        return len(pairs)
    print("PASS rdc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
