#!/usr/bin/env python3
"""Mask layers whose shapes differ between a base DEF and a changed one"""

import argparse
import re
import sys
from collections import Counter

VIA_LAYERS = re.compile(r"\+ LAYERS (\S+) (\S+) (\S+)")
VIA_RECT = re.compile(r"\+ RECT (\S+)")


def sections(text):
    """Split a DEF into its named sections and the lines around them"""
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if match:
            found[name] = match.group(1)
    return found


def via_layers(vias_text, tech_vias):
    """Layers of each via the DEF defines, and of the technology's own vias"""
    layers = dict(tech_vias)
    for entry in vias_text.split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        match = VIA_LAYERS.search(entry)
        if match:
            layers[name] = set(match.groups())
        else:
            layers[name] = set(VIA_RECT.findall(entry))
    return layers


def net_shapes(nets_text):
    """Each net's wires, vias and patches, with every point written out in full"""
    shapes = {}
    for entry in nets_text.split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        items = Counter()
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", entry, re.S)
        if routed:
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
            rule = rule.group(1) if rule else ""
            for segment in re.split(r"\bNEW\b", routed.group(1)):
                segment = segment.split("+")[0]
                words = segment.replace("(", " ( ").replace(")", " ) ").split()
                words = [word for k, word in enumerate(words) if word != "TAPER" and (k == 0 or words[k - 1] != "TAPERRULE")]
                words = [word for word in words if word != "TAPERRULE"]
                if not words:
                    continue
                layer = words[0]
                points = []
                rest = []
                index = 1
                while index < len(words):
                    if words[index] == "(":
                        end = words.index(")", index)
                        points.append(words[index + 1:end])
                        index = end + 1
                    else:
                        rest.append(words[index])
                        index += 1
                full = []
                last = None
                for point in points:
                    if last is not None:
                        point = [last[k] if k < len(point) and point[k] == "*" else point[k] for k in range(len(point))]
                    full.append(tuple(point))
                    last = point
                if "RECT" in rest:
                    items[("patch", layer, full[0], tuple(full[1]) if len(full) > 1 else ())] += 1
                    continue
                if len(full) >= 2:
                    for first, second in zip(full, full[1:]):
                        items[("wire", layer, rule, first, second)] += 1
                via = [word for word in rest if word not in ("MASK",) and not word.isdigit()]
                if via:
                    items[("via", via[-1], full[-1])] += 1
                elif len(full) < 2:
                    raise ValueError(f"net {name}: cannot read segment '{segment.strip()}'")
        shapes[name] = items
    return shapes


def layer_order(layer):
    """Metal and cut layers from the bottom up"""
    return (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--list", action="store_true", help="print the name of every net that differs")
    parser.add_argument("--routed", help="file of the nets that the change routed, one a line")
    parser.add_argument("--removed", help="file of the nets that the change removed, one a line")
    parser.add_argument("--change", help="change file, whose layers lines give some nets their own layers")
    parser.add_argument("--layers", default="M2-M4", help="routing layers of the other routed nets")
    args = parser.parse_args()

    tech_vias = {}
    lef = open(args.tech_lef).read()
    for match in re.finditer(r"^VIA (\S+).*?^END \1", lef, re.S | re.M):
        tech_vias[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M))

    base = sections(open(args.base).read())
    changed = sections(open(args.changed).read())
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in base or name not in changed:
            print(f"eco-layers: FAIL section {name} is missing")
            return 1
        state = "same" if base[name] == changed[name] else "DIFFERENT"
        print(f"eco-layers: section {name} {state}")
    layers = via_layers(base.get("VIAS", ""), tech_vias)
    layers.update(via_layers(changed.get("VIAS", ""), tech_vias))

    base_nets = net_shapes(base["NETS"])
    changed_nets = net_shapes(changed["NETS"])
    removed = Counter()
    added = Counter()
    changed_nets_by_layer = {}
    names = sorted(set(base_nets) | set(changed_nets))
    differing = 0
    net_changes = {}
    for name in names:
        before = base_nets.get(name, Counter())
        after = changed_nets.get(name, Counter())
        if before == after:
            continue
        differing += 1
        net_layers = set()
        net_changes[name] = net_layers
        for items, tally in ((before - after, removed), (after - before, added)):
            for item, count in items.items():
                if item[0] == "via":
                    if item[1] not in layers:
                        print(f"eco-layers: FAIL via {item[1]} of net {name} has no known layers")
                        return 1
                    item_layers = layers[item[1]]
                else:
                    item_layers = {item[1]}
                for layer in item_layers:
                    tally[layer] += count
                    net_layers.add(layer)
                    changed_nets_by_layer.setdefault(layer, set()).add(name)
        if args.list:
            print(f"eco-layers: net {name} differs on {' '.join(sorted(net_layers, key=layer_order))}")
    print(f"eco-layers: {differing} nets differ, {len(set(changed_nets) - set(base_nets))} new, "
          f"{len(set(base_nets) - set(changed_nets))} removed")
    # Hold every net that differs to the change's own lists and layers
    faults = []
    if args.routed or args.removed:
        routed = set(open(args.routed).read().split()) if args.routed else set()
        gone = set(open(args.removed).read().split()) if args.removed else set()
        own = {}
        if args.change:
            for line in open(args.change):
                words = line.split()
                if words[:1] == ["layers"] and len(words) == 3:
                    own[words[1]] = words[2]
        for name in sorted(set(base_nets) - set(changed_nets)):
            if name not in gone:
                faults.append(f"net {name} is gone, but the change removed no such net")
        for name in sorted(gone - (set(base_nets) - set(changed_nets))):
            faults.append(f"net {name} is listed as removed, but the changed DEF holds it")
        for name, layers_changed in sorted(net_changes.items()):
            if name in gone:
                continue
            if name not in routed:
                faults.append(f"net {name} differs on {' '.join(sorted(layers_changed, key=layer_order))}, "
                              f"but the change did not route it")
                continue
            top = int(re.sub(r"\D", "", own.get(name, args.layers).split("-")[-1]))
            above = [layer for layer in layers_changed
                     if int(re.sub(r"\D", "", layer)) > top or (layer.startswith("V") and int(re.sub(r"\D", "", layer)) >= top)]
            if above:
                faults.append(f"net {name} differs on {' '.join(sorted(above, key=layer_order))}, above its layers "
                              f"{own.get(name, args.layers)}")
        for fault in faults:
            print(f"eco-layers: FAIL {fault}")
    for layer in sorted(set(removed) | set(added), key=layer_order):
        print(f"eco-layers: {layer}: {removed[layer]} shapes removed, {added[layer]} added, "
              f"on {len(changed_nets_by_layer[layer])} nets")
    if not removed and not added:
        print("eco-layers: no routing shape differs")
    if args.routed or args.removed:
        if faults:
            print(f"eco-layers: FAIL {len(faults)} faults")
            return 1
        print("eco-layers: PASS every net that differs is one that the change routed or removed, within its layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
