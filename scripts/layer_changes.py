#!/usr/bin/env python3
"""Count the routing shapes that differ between two DEF files, by layer."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def shapes_of(path):
    """Return {(section, net): [shape, ...]} for NETS and SPECIALNETS."""
    nets = {}
    section = None
    name = None
    text = []

    def close():
        if name is not None:
            nets[(section, name)] = split_shapes(" ".join(text))

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                section = stripped.split()[0]
                name = None
                text = []
                continue
            if stripped in ("END NETS", "END SPECIALNETS"):
                close()
                section = None
                name = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                close()
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
    if section is not None:
        sys.exit(f"layer_changes: {path} ends inside {section}")
    return nets


def split_shapes(text):
    """One entry per wire segment or via: (layer, kind, coordinates)."""
    shapes = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        tokens = part.split(";")[0].split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        points = POINT.findall(rest)
        via = re.search(r"\)\s*([A-Za-z_][\w\[\]]*)\s*(?:N|S|E|W|FN|FS|FE|FW)?\s*$", rest)
        mask = re.sub(r"^\d+(\.\d+)?\s+", "", rest)
        if via and not via.group(1).startswith("RECT"):
            shapes.append((via.group(1), "via", mask))
        if len(points) >= 2 or "RECT" in rest:
            shapes.append((layer, "wire", mask))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = shapes_of(args.before)
    after = shapes_of(args.after)
    if not before or not after:
        sys.exit("layer_changes: a DEF holds no NETS section")

    removed = collections.Counter()
    added = collections.Counter()
    changed_nets = collections.Counter()
    for key in set(before) | set(after):
        old = collections.Counter(before.get(key, []))
        new = collections.Counter(after.get(key, []))
        if old == new:
            continue
        changed_nets[key[0]] += 1
        for shape, count in (old - new).items():
            removed[(key[0], shape[0], shape[1])] += count
        for shape, count in (new - old).items():
            added[(key[0], shape[0], shape[1])] += count

    print(f"nets with changed routing: {changed_nets['NETS']} signal, {changed_nets['SPECIALNETS']} special")
    print(f"{'section':12} {'layer':10} {'kind':5} {'removed':>8} {'added':>8}")
    for key in sorted(set(removed) | set(added)):
        print(f"{key[0]:12} {key[1]:10} {key[2]:5} {removed[key]:8} {added[key]:8}")


if __name__ == "__main__":
    main()
