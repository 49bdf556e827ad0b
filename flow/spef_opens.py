#!/usr/bin/env python3
"""Nets of a SPEF file whose resistor network does not join all their pins.

Usage: spef_opens.py FILE

Prints one line "open NET PIN..." for each net with two or more pins whose
*RES network leaves a pin apart from the others, then "nets: N, open: M".
The ECO rounds route such nets again. Any line that cannot be read stops the
script with an error, so that an unread file never counts as no opens.
"""
import sys


def read_nets(path):
    """Yield (net name, pins, resistor pairs) for each *D_NET of the file."""
    names = {}
    section = None
    net = None
    pins = []
    pairs = []
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            try:
                if head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    section = "net"
                    net = names.get(words[1], words[1])
                    pins, pairs = [], []
                elif head in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise ValueError("section outside a net")
                    section = head
                elif head == "*END":
                    if net is None:
                        raise ValueError("*END outside a net")
                    yield net, pins, pairs
                    net = None
                    section = None
                elif section == "map":
                    if head.startswith("*") and len(words) == 2:
                        names[head] = words[1]
                    else:
                        section = None
                elif section == "*CONN":
                    if head not in ("*I", "*P") or len(words) < 3:
                        raise ValueError("connection line")
                    pins.append(words[1])
                elif section == "*RES":
                    if len(words) != 4:
                        raise ValueError("resistor line")
                    float(words[3])
                    pairs.append((words[1], words[2]))
                elif section == "*CAP":
                    if len(words) not in (3, 4):
                        raise ValueError("capacitor line")
                    float(words[-1])
            except (ValueError, IndexError) as fault:
                sys.exit(f"{path}:{number}: cannot read ({fault}): {line.strip()}")
    if net is not None:
        sys.exit(f"{path}: net {net} has no *END")


def apart(pins, pairs):
    """Pins not joined to the first pin by the resistor network."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in pairs:
        parent[find(a)] = find(b)
    root = find(pins[0])
    return [pin for pin in pins[1:] if find(pin) != root]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    count = 0
    opens = 0
    for net, pins, pairs in read_nets(sys.argv[1]):
        count += 1
        if len(pins) < 2:
            continue
        left = apart(pins, pairs)
        if left:
            opens += 1
            print("open", net, " ".join(left))
    if count == 0:
        sys.exit(f"{sys.argv[1]}: no nets")
    print(f"nets: {count}, open: {opens}")


if __name__ == "__main__":
    main()
