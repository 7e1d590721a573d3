"""Nets with routing inside given boxes (used by flow/eco_route.tcl).

usage: slot_nets.py DEF LAYERS BOX...
LAYERS is a comma-separated list of routing layers (M1,M2,...); each BOX is "xmin,ymin,xmax,ymax" in database
units. A net is listed when one of its wire segments on those layers, or a via with a cut between two of them or
into the lowest layer above them, overlaps a box. Segments count with half a wire width (the DEF's default
extension) at each side; vias with 25 nm all round, the reach of the platform's via enclosures. Every net name
is printed once, as the DEF writes it. Unparsed routing lines stop the script with an error.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, layers = sys.argv[1], sys.argv[2].split(",")
    boxes = [tuple(int(v) for v in box.split(",")) for box in sys.argv[3:]]
    numbers = sorted(int(layer[1:]) for layer in layers)
    # A via VIAab joins layers Ma and Mb; it reaches into the boxes if either of its layers is closed.
    closed_cuts = {a for a in range(1, numbers[-1] + 1) if a in numbers or a + 1 in numbers}

    def overlaps(xa, ya, xb, yb, reach):
        lx, hx = min(xa, xb) - reach, max(xa, xb) + reach
        ly, hy = min(ya, yb) - reach, max(ya, yb) + reach
        return any(hx > x0 and lx < x1 and hy > y0 and ly < y1 for x0, y0, x1, y1 in boxes)

    segment = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) (?:TAPER |TAPERRULE \S+ |STYLE \d+ )*\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\S+) (\S+) (?:-?\d+ )?\)")
    via = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) (?:TAPER |TAPERRULE \S+ |STYLE \d+ )*\( (-?\d+) (-?\d+) (?:-?\d+ )?\) (\S+)")
    rect = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) (?:TAPER |TAPERRULE \S+ |STYLE \d+ )*\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    found = []
    in_nets = False
    net = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
                continue
            if "ROUTED" not in line and not line.lstrip().startswith("NEW"):
                continue
            hit = False
            match = rect.search(line)
            if match:
                layer = match.group(1)
                x, y = int(match.group(2)), int(match.group(3))
                dx0, dy0, dx1, dy1 = (int(match.group(i)) for i in range(4, 8))
                hit = layer in layers and overlaps(x + dx0, y + dy0, x + dx1, y + dy1, 0)
            else:
                match = segment.search(line)
                if match:
                    layer = match.group(1)
                    xa, ya = int(match.group(2)), int(match.group(3))
                    xb = xa if match.group(4) == "*" else int(match.group(4))
                    yb = ya if match.group(5) == "*" else int(match.group(5))
                    hit = layer in layers and overlaps(xa, ya, xb, yb, 12)
                else:
                    match = via.search(line)
                    if not match:
                        sys.exit(f"slot_nets.py: unparsed routing line: {line.strip()}")
                    cut = re.match(r"VIA(\d)(\d)", match.group(4))
                    if not cut:
                        sys.exit(f"slot_nets.py: via {match.group(4)} has no layer numbers in its name")
                    x, y = int(match.group(2)), int(match.group(3))
                    hit = int(cut.group(1)) in closed_cuts and overlaps(x, y, x, y, 25)
            if hit and net not in found:
                found.append(net)
    if not in_nets:
        sys.exit("slot_nets.py: no NETS section")
    for name in found:
        print(name)


if __name__ == "__main__":
    main()
