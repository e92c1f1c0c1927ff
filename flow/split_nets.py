#!/usr/bin/env python3
import argparse
import sys


def split_nets(path):
    names = {}
    split = []
    net = None
    section = None
    pins = []
    parent = {}

    def find(node):
        root = node
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(node, node) != root:
            parent[node], node = root, parent[node]
        return root

    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
                continue
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                net, section, pins, parent = words[1], None, [], {}
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                parts = {}
                for pin in pins:
                    parts.setdefault(find(pin), []).append(pin)
                if len(parts) > 1:
                    smallest = min(parts.values(), key=len)
                    cells = sorted({names.get(pin.split(":")[0], pin.split(":")[0]) for pin in smallest})
                    split.append((names.get(net, net), len(pins), len(parts), cells))
                net, section = None, None
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                pins.append(words[1])
            elif net is not None and section == "*RES" and len(words) >= 4:
                parent[find(words[1])] = find(words[2])
    if net is not None:
        raise OSError(f"{path} ends inside net {net}")
    return split


def main():
    parser = argparse.ArgumentParser(description="Nets whose extracted resistor network leaves pins apart.")
    parser.add_argument("spef")
    parser.add_argument("--list", help="write the split nets' names to this file")
    arguments = parser.parse_args()

    split = split_nets(arguments.spef)
    if arguments.list:
        with open(arguments.list, "w") as output:
            output.write("".join(f"{name} {' '.join(cells)}\n" for name, _, _, cells in split))
    for name, pins, parts, cells in split:
        print(f"split net {name}: {pins} pins in {parts} parts, the smallest on {' '.join(cells)}")
    print(f"{len(split)} nets of {arguments.spef} are split")
    sys.exit(1 if split else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, UnicodeDecodeError) as error:
        print(f"SPLIT NETS ERROR: {error}")
        sys.exit(2)
