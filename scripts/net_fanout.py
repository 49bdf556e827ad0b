#!/usr/bin/env python3
import json
import sys
from collections import Counter

design = json.load(open(sys.argv[1]))
module = design["modules"]["dmr_packer"]

# sinks per net, clock pins apart
sinks = Counter()
clock_nets = set()
for cell in module["cells"].values():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) != "input":
            continue
        for bit in bits:
            if isinstance(bit, int):
                sinks[bit] += 1
                if port == "CLK":
                    clock_nets.add(bit)

signal = [count for bit, count in sinks.items() if bit not in clock_nets]
print(f"signal nets {len(signal)}, sink pins {sum(signal)}, clock nets {len(clock_nets)}")
for limit in (16, 64):
    print(f"signal nets with fanout above {limit}: {sum(1 for count in signal if count > limit)}")
