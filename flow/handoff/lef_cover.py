#!/usr/bin/env python3
"""Cover obstructions of an abstract LEF, with the pins cut out.

write_abstract_lef -bloat_occupied_layers covers each layer the block uses
with one obstruction over the whole block, pins included, so a router above
can't reach a pin on a covered layer. This script cuts each pin shape out of
the cover on the pin's layer, grown by one routing pitch of that layer, and
writes the LEF again. Layers without a pin keep their cover as it is.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"lef_cover: {message}")


def routing_pitches(tech_lef):
    """{layer: pitch in um} of the routing layers; the larger value where a layer has two."""
    pitches = {}
    layer = None
    routing = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "PITCH" and layer and routing and layer not in pitches:
            pitches[layer] = max(float(value) for value in words[1:] if re.match(r"^[\d.]+$", value))
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    if not pitches:
        fail(f"{tech_lef}: no routing layer with a pitch")
    return pitches


def subtract(cover, holes):
    """Rectangles of cover less the union of holes, by vertical slabs."""
    x1, y1, x2, y2 = cover
    clipped = [(max(x1, a), max(y1, b), min(x2, c), min(y2, d)) for a, b, c, d in holes
               if a < x2 and c > x1 and b < y2 and d > y1]
    edges = sorted({x1, x2, *[h[0] for h in clipped], *[h[2] for h in clipped]})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((h[1], h[3]) for h in clipped if h[0] <= left and h[2] >= right)
        free = []
        bottom = y1
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y2:
            free.append((bottom, y2))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="abstract LEF with cover obstructions")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from views import ViewError, read_lef
    try:
        macro = read_lef(args.lef)
    except ViewError as error:
        fail(str(error))
    pitches = routing_pitches(args.tech_lef)

    holes = {}
    for name, pin in macro["pins"].items():
        for layer, (a, b, c, d) in pin["shapes"]:
            if layer not in pitches:
                fail(f"pin {name} is on {layer}, which has no routing pitch")
            grow = pitches[layer]
            holes.setdefault(layer, []).append((a - grow, b - grow, c + grow, d + grow))

    text = Path(args.lef).read_text()
    match = re.search(r"^(\s*)OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not match:
        fail(f"{args.lef}: no OBS section")
    indent = match.group(1)
    lines = [f"{indent}OBS"]
    counts = {}
    for layer, rects in macro["obstructions"].items():
        lines.append(f"{indent}  LAYER {layer} ;")
        kept = []
        for rect in rects:
            kept += subtract(rect, holes.get(layer, [])) if layer in holes else [rect]
        for a, b, c, d in kept:
            lines.append(f"{indent}   RECT  {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;")
        counts[layer] = len(kept)
    lines.append(f"{indent}END")
    out = text[:match.start()] + "\n".join(lines) + text[match.end():]
    Path(args.out).write_text(out)
    cut = ", ".join(f"{layer} {counts[layer]} rectangles" for layer in sorted(holes))
    print(f"lef_cover: wrote {args.out}; pins cut out on {cut}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
