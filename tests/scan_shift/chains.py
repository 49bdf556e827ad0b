import re
import sys

CHAIN_CLOCKS = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "reg_clk"] + ["core_clk"] * 7
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            outputs[module] = set(re.findall(r"^\s*output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^]]*\]\s*)?(\w+)", body, re.M))
    return outputs


def read_netlist(path, outputs):
    with open(path) as source:
        text = source.read()
    body = text[text.index(");") + 2:text.rindex("endmodule")]

    # nets joined by assign statements share one representative
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = re.match(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$", statement)
        if match:
            alias[find(name(match.group(1)))] = find(name(match.group(2)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
        master, instance, connections = match.groups()
        if master not in outputs:
            raise ValueError(f"no model for cell {master} ({name(instance)})")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(" + IDENTIFIER + r")?\s*\)", connections):
            if net:
                pins[pin] = name(net)
        cells[name(instance)] = (master, pins)

    loads = {}
    drivers = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            net = find(net)
            pins[pin] = net
            if pin in outputs[master]:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return cells, loads, drivers, find


# scan endpoints reached from a net through buffers and inverters
def endpoints(net, invert, cells, loads, ports):
    found = []
    stack = [(net, invert)]
    seen = set()
    while stack:
        net, invert = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", ports[net], invert))
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if pin == "SCD":
                found.append(("flop", instance, invert))
            elif pin == "A" and BUFFER.search(master):
                stack.append((pins.get("X"), invert))
            elif pin == "A" and INVERTER.search(master):
                stack.append((pins.get("Y"), not invert))
    return found


# clock port of a pin, back through buffers, inverters and clock gates
def clock_port(net, cells, drivers, clock_pins):
    for _ in range(100):
        if net in clock_pins:
            return clock_pins[net]
        if net not in drivers:
            return None
        instance, _pin = drivers[net]
        master, pins = cells[instance]
        if "dlclkp" in master:
            net = pins.get("CLK")
        elif BUFFER.search(master) or INVERTER.search(master):
            net = pins.get("A")
        else:
            return None
    return None


def read_log(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"scan chain\s+(\d+) on (\S+)\s+(\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if len(lengths) != len(CHAIN_CLOCKS):
        raise ValueError(f"{path} reports {len(lengths)} chains, not {len(CHAIN_CLOCKS)}")
    return lengths


# flops from scan_in to scan_out, with the parity of the inverters on the way
def trace(chain, cells, loads, find, scan_out):
    net = find(f"scan_in[{chain}]")
    invert = False
    flops = []
    while True:
        found = endpoints(net, invert, cells, loads, scan_out)
        if len(found) != 1:
            return flops, invert, f"{len(found)} scan loads on net {net} after {len(flops)} flops"
        kind, target, invert = found[0]
        if kind == "port":
            return flops, invert, None if target == chain else f"ends on scan_out[{target}]"
        if target in flops:
            return flops, invert, f"loops back to {target}"
        flops.append(target)
        net = cells[target][1].get("Q")
        if net is None:
            return flops, invert, f"flop {target} has no Q net"


def main():
    netlist, log_path, args_path = sys.argv[1:4]
    outputs = read_outputs(sys.argv[4:])
    cells, loads, drivers, find = read_netlist(netlist, outputs)
    reported = read_log(log_path)

    scan_out = {find(f"scan_out[{chain}]"): chain for chain in range(len(CHAIN_CLOCKS))}
    clock_pins = {find(clock): clock for clock in set(CHAIN_CLOCKS)}
    arguments = []
    chained = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        flops, invert, problem = trace(chain, cells, loads, find, scan_out)
        chained.update(flops)
        if problem:
            print(f"chain {chain:2d}: {problem}")

        # a chain stays in its own clock domain
        strays = {}
        for flop in flops:
            port = clock_port(cells[flop][1].get("CLK"), cells, drivers, clock_pins)
            if port != clock:
                strays.setdefault(port or "no clock port", []).append(flop)
        for port, names in strays.items():
            print(f"chain {chain:2d}: {len(names)} flops on {port}, first {names[0]}")

        arguments += [
            f"+length{chain}={-1 if problem else len(flops)}",
            f"+reported{chain}={reported[chain][1] if reported[chain][0] == clock else -1}",
            f"+invert{chain}={int(invert)}",
            f"+traced{chain}={int(not problem and not strays)}",
        ]

    # every scan flop sits on one of the chains
    unchained = [instance for instance, (master, pins) in cells.items() if re.search(r"__se?df", master) and instance not in chained]
    if unchained:
        print(f"{len(unchained)} scan flops on no traced chain, first {unchained[0]}")
    arguments.append(f"+unchained={len(unchained)}")

    with open(args_path, "w") as args:
        args.write("\n".join(arguments) + "\n")


if __name__ == "__main__":
    main()
