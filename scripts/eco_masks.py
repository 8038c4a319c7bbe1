"""Wires and vias by layer that differ between two routed DEFs of one design."""

import argparse
import collections
import re

VIA = re.compile(r"^VIA(\d)\d")


def routes(path):
    """Every routed element of every regular net, with the layer it is on."""
    shapes = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        net = None
        text = []
        for line in stream:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                statement = " ".join(text)
                for element in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
                    element = element.split(" + ")[0].rstrip(" ;")
                    words = element.split()
                    layer = words[0]
                    last = words[-1]
                    match = VIA.match(last)
                    if match:
                        layer = f"V{match.group(1)}"
                    shapes.add((layer, net, element))
                net = None
                text = []
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()

    start = routes(arguments.start)
    final = routes(arguments.final)
    removed = collections.Counter(layer for layer, _, _ in start - final)
    added = collections.Counter(layer for layer, _, _ in final - start)
    nets = {net for _, net, _ in start ^ final}

    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    layers = sorted(set(removed) | set(added), key=lambda name: order.index(name) if name in order else 99)
    print(f"eco_masks nets_differing {len(nets)}")
    for layer in order:
        print(f"eco_masks {layer:3s} removed {removed.get(layer, 0):5d} added {added.get(layer, 0):5d}")
    for layer in layers:
        if layer not in order:
            print(f"eco_masks {layer} removed {removed.get(layer, 0)} added {added.get(layer, 0)}")


if __name__ == "__main__":
    main()
