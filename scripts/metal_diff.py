#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"metal_diff: {message}", file=sys.stderr)
    sys.exit(1)


def routed_nets(path):
    """Each net's wiring as a set of (layer, shape) items, with vias under the layer they start on."""
    nets = {}
    name = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                nets[name] = set()
                continue
            match = re.match(r"\+?\s*(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(.*)$", stripped)
            if match and name is not None:
                layer, rest = match.groups()
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                via = re.search(r"\)\s*([A-Za-z]\w*)\s*;?\s*$", rest)
                shape = (tuple(points), via.group(1) if via else "")
                nets[name].add((layer, shape))
                if via:
                    nets[name].add(("via:" + via.group(1), shape))
    if not inside:
        fail(f"{path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets and layers whose wiring differs between two DEFs")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", help="nets that the ECO meant to change, one a line")
    args = parser.parse_args()

    before = routed_nets(args.before)
    after = routed_nets(args.after)
    touched = set()
    if args.touched:
        with open(args.touched) as handle:
            touched = {line.split()[1] for line in handle if line.startswith("net ")}

    changed = []
    layers = {}
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        if old == new:
            continue
        changed.append(name)
        for layer, _ in old ^ new:
            layers.setdefault(layer, set()).add(name)
    others = [name for name in changed if name not in touched]
    print(f"nets: {len(before)} before, {len(after)} after, {len(changed)} with other wiring, "
          f"{len(changed) - len(others)} of them touched by the ECO, {len(others)} moved by the router")
    for layer in sorted(layers):
        print(f"layer {layer}: {len(layers[layer])} nets changed")
    for name in others[:40]:
        print(f"moved {name}")
    if not changed:
        fail("no wiring changed, so the ECO did nothing or the files are the same")


if __name__ == "__main__":
    main()
