# ------------------------------------------------------------------
# eco_tapers.py  Trunk wire left narrow by the router, and its neighbours
# ------------------------------------------------------------------
"""Reads a routed DEF and the DEF of the start, and finds the ruled nets, new or
with a wire changed since the start, that the router wrote at minimum width
(TAPER) away from their own pins or in a piece longer than the clock check
allows. Tapered pieces joined by tapered vias form a group. A group within the
pin reach of one of the net's own Via1 access points is a pin access.

Writes one net name a line: each ruled net found, then every other net with
wire or a via pad on a routing layer within the margin of that net's wire.
Prints one line for each group found and a count."""

import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+)( TAPER)? \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\w+))?")
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
SUPPLIES = {"VDD", "VSS"}


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    return None


def read_nets(path):
    """Per net: rule flag, routing text and items (layer, tapered, x0, y0, x1, y1, via)."""
    nets = {}
    current = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                nets[current] = {"ruled": False, "text": [], "items": []}
            if current is None:
                continue
            net = nets[current]
            net["text"].append(text)
            if "NONDEFAULTRULE" in text:
                net["ruled"] = True
            match = SEGMENT.search(text)
            if not match:
                continue
            layer, taper, x0, y0, x1, y1, via = match.groups()
            x0, y0 = int(x0), int(y0)
            if x1 is not None:
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                net["items"].append((layer, bool(taper), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), None))
            elif via is not None:
                net["items"].append((layer, bool(taper), x0, y0, x0, y0, via))
    if not inside:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def taper_groups(items):
    """Groups of tapered pieces as a list of (length, longest piece, distance to the nearest Via1, first piece)."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    pieces = []
    pins = []
    for layer, taper, x0, y0, x1, y1, via in items:
        if via is None:
            if taper:
                parent[find((layer, x0, y0))] = find((layer, x1, y1))
                pieces.append((layer, x0, y0, x1, y1))
            continue
        layers = via_layers(via)
        if layers is None:
            continue
        if via.startswith("Via1"):
            pins.append((x0, y0))
        if taper:
            parent[find((layers[0], x0, y0))] = find((layers[1], x0, y0))

    members = {}
    for piece in pieces:
        members.setdefault(find((piece[0], piece[1], piece[2])), []).append(piece)
    groups = []
    for group in members.values():
        lengths = [((x1 - x0) + (y1 - y0)) / 1000.0 for _, x0, y0, x1, y1 in group]
        distance = min((max(x0 - x, x - x1, 0) + max(y0 - y, y - y1, 0)) / 1000.0
                       for x, y in pins for _, x0, y0, x1, y1 in group) if pins else float("inf")
        groups.append((sum(lengths), max(lengths), distance, group[0]))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--pin-reach", type=float, default=0.5, help="a group this near its net's Via1 is a pin access, um")
    parser.add_argument("--min-away", type=float, default=0.5, help="shortest group away from pins that counts, um")
    parser.add_argument("--max-taper", type=float, default=5.0, help="longest tapered piece at a pin, um")
    parser.add_argument("--margin", type=float, default=4.0, help="reach round the wire of a net found, um")
    parser.add_argument("--out", required=True, help="nets to route again")
    args = parser.parse_args()

    nets = read_nets(args.def_file)
    start = read_nets(args.start)
    changed = [name for name, net in nets.items()
               if net["ruled"] and (name not in start or start[name]["text"] != net["text"])]
    print(f"ruled nets new or with a changed wire: {len(changed)}")

    found = []
    for name in sorted(changed):
        hit = False
        for length, longest, distance, piece in taper_groups(nets[name]["items"]):
            at_pin = distance <= args.pin_reach
            if (at_pin and longest <= args.max_taper) or (not at_pin and length < args.min_away):
                continue
            hit = True
            print(f"{name}: {length:.2f} um tapered, longest piece {longest:.2f} um, {distance:.2f} um from a pin, "
                  f"at {piece[0]} ({piece[1] / 1000.0:.3f} {piece[2] / 1000.0:.3f})")
        if hit:
            found.append(name)

    margin = round(args.margin * 1000)
    boxes = {}
    for name in found:
        for layer, taper, x0, y0, x1, y1, via in nets[name]["items"]:
            layers = (layer,) if via is None else (via_layers(via) or ())
            for each in layers:
                boxes.setdefault(each, []).append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    neighbours = []
    for name, net in nets.items():
        if net["ruled"] or name in SUPPLIES:
            continue
        near = False
        for layer, taper, x0, y0, x1, y1, via in net["items"]:
            layers = (layer,) if via is None else (via_layers(via) or ())
            for each in layers:
                if any(x0 <= bx1 and x1 >= bx0 and y0 <= by1 and y1 >= by0 for bx0, by0, bx1, by1 in boxes.get(each, ())):
                    near = True
                    break
            if near:
                break
        if near:
            neighbours.append(name)

    with open(args.out, "w") as stream:
        for name in found + sorted(neighbours):
            stream.write(name + "\n")
    print(f"narrow ruled nets {len(found)}, nets near them {len(neighbours)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
