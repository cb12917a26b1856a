#!/usr/bin/env python3
"""Nets of a SPEF file whose resistor network leaves pins apart from the driver, with those pins."""

import argparse
import re
import sys
from pathlib import Path


def open_nets(text):
    """Names of the nets whose pins fall into more than one connected group."""
    header = text.split("*PORTS")[0]
    names = dict(re.findall(r"^\*(\d+) (\S+)$", header, re.M))
    found = []
    for match in re.finditer(r"\*D_NET \*(\d+) \S+\n\*CONN\n(.*?)\*END", text, re.S):
        net, body = match.groups()
        connections, _, rest = body.partition("*CAP")
        pins = re.findall(r"^\*[IP] (\S+) [IOB]", connections, re.M)
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in re.findall(r"^\d+ (\S+) (\S+) \S+", rest.partition("*RES")[2], re.M):
            parent[root(first)] = root(second)
        if len(pins) > 1 and len({root(pin) for pin in pins}) > 1:
            drivers = [pin for pin, direction in re.findall(r"^\*[IP] (\S+) ([IOB])", connections, re.M) if direction == "O"]
            home = root(drivers[0]) if drivers else root(pins[0])
            apart = []
            for pin in pins:
                if root(pin) != home:
                    instance, _, terminal = pin.rpartition(":")
                    apart.append(f"{names.get(instance.lstrip('*'), instance)}/{terminal}")
            found.append((names.get(net, net), apart))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    args = parser.parse_args()
    for name, apart in open_nets(Path(args.spef).read_text()):
        print(name, *apart)
    return 0


if __name__ == "__main__":
    sys.exit(main())
