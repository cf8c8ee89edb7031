import re
import sys

# Horizontal top-level wires on the lanes' reserved layer, over the lanes and in the spine between the two rows.
# Usage: python3 flow/over_lane_wires.py TOP.def [LAYER]

path = sys.argv[1]
layer = sys.argv[2] if len(sys.argv) > 2 else "M6"
lane_width, lane_height = 139320, 69660
text = open(path).read()

lanes = []
for x, y in re.findall(r"\n\s*- u_lane_\d+ smj_lane \+ FIXED \( (\d+) (\d+) \)", text):
    lanes.append((int(x), int(y), int(x) + lane_width, int(y) + lane_height))
if len(lanes) != 8:
    sys.exit(f"{path}: {len(lanes)} lanes placed, 8 expected")
rows = sorted({(y0, y1) for _, y0, _, y1 in lanes})
spine = (rows[0][1], rows[1][0])

nets_start = text.index("\nNETS ")
nets = text[nets_start:text.index("\nEND NETS", nets_start)]
over_nets = set()
over_length = 0
spine_length = 0
total_length = 0
segment = re.compile(r"(?:ROUTED|NEW) " + layer + r" (?:\d+ )?\( (\d+) (\d+)[^)]*\) \( (\d+|\*) (\d+|\*)[^)]*\)")
# Each net's closing newline is left to the next net's match, since consuming it skipped every other net.
for name, body in re.findall(r"\n\s*- (\S+)(.*?);(?=\n)", nets, re.S):
    for x0, y0, x1, y1 in segment.findall(body):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if y0 != y1:
            continue
        low, high = min(x0, x1), max(x0, x1)
        total_length += high - low
        for lx0, ly0, lx1, ly1 in lanes:
            if ly0 <= y0 <= ly1:
                covered = max(0, min(high, lx1) - max(low, lx0))
                if covered > 0:
                    over_nets.add(name)
                    over_length += covered
        if spine[0] < y0 < spine[1]:
            spine_length += high - low

print(f"{layer} wires of the top: {total_length / 1000:.1f} um in all")
print(f"over the lanes: {len(over_nets)} nets, {over_length / 1000:.1f} um")
print(f"in the spine ({spine[0] / 1000:.3f} to {spine[1] / 1000:.3f} um): {spine_length / 1000:.1f} um")
