import collections
import re
import sys

# Where the global routes of the top run: the nets that cross the spine at each cut, the moved result buses by layer and
# place, and the vertical M7 use over each lane's result pins.
# Usage: python3 flow/bus_routes.py TOP.guide TOP.def LANE.lef [BUS_NETS.txt]
# The bus list holds one line a net, the name of the lane whose bus it carries and then the net's name.

guide_path, def_path, lef_path = sys.argv[1:4]
bus_path = sys.argv[4] if len(sys.argv) > 4 else None

lef = open(lef_path).read()
size = re.search(r"MACRO smj_lane\b.*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
lane_width, lane_height = (round(float(value) * 1000) for value in size.groups())


def pin_span(pattern):
    xs = []
    for name, body in re.findall(r"\n  PIN (\S+)(.*?)\n  END \1", lef, re.S):
        if re.fullmatch(pattern, name):
            for x0, x1 in re.findall(r"RECT\s+([\d.]+) [\d.]+ ([\d.]+) [\d.]+", body):
                xs += [round(float(x0) * 1000), round(float(x1) * 1000)]
    return min(xs), max(xs)


result_pins = pin_span(r"res_\w+(\[\d+\])?")
stream_pins = pin_span(r"(outer|inner)_\w+(\[\d+\])?")

# the lane's free M6 tracks in its own frame: tracks of the top's grid that no M6 shape of the abstract touches
m6_bars = []
for body in re.findall(r"\n  (?:OBS|PIN \S+)(.*?)\n  END", lef, re.S):
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+[\d.]+ ([\d.]+) [\d.]+ ([\d.]+)", line)
        if found and layer == "M6":
            m6_bars.append((round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000)))
m6_pitch, m6_half_width = 64, 16
m6_offset = (sum(min(m6_bars)) // 2) % m6_pitch
free_tracks = [y for y in range(m6_offset, lane_height - m6_half_width + 1, m6_pitch)
               if y >= m6_half_width and not any(y0 < y + m6_half_width and y1 > y - m6_half_width for y0, y1 in m6_bars)]

lanes = {}
for name, x, y in re.findall(r"\n\s*- (u_lane_\d+) smj_lane \+ FIXED \( (\d+) (\d+) \)", open(def_path).read()):
    lanes[int(name.rsplit("_", 1)[1])] = (int(x), int(y), int(x) + lane_width, int(y) + lane_height)
if len(lanes) != 8:
    sys.exit(f"{def_path}: {len(lanes)} lanes placed, 8 expected")
spine = (lanes[4][3], lanes[0][1])
orientations = dict(re.findall(r"\n\s*- u_lane_(\d+) smj_lane \+ FIXED \( \d+ \d+ \) (\w+)", open(def_path).read()))
lane_tracks = {}
for k, (lx0, ly0, lx1, ly1) in lanes.items():
    mirrored = orientations[str(k)] in ("FS", "MX")
    lane_tracks[k] = [ly1 - y if mirrored else ly0 + y for y in free_tracks]
rows = {"upper": (lanes[0][1], lanes[0][3]), "lower": (lanes[4][1], lanes[4][3])}

# cuts across the spine: the channel west of each lane and the middle of each lane's stream pins
cuts = []
for k in (1, 2, 3):
    cuts.append((f"channel west of lanes {k} and {k + 4}", (lanes[k - 1][2] + lanes[k][0]) // 2))
    cuts.append((f"stream slices of lanes {k} and {k + 4}", lanes[k][0] + sum(stream_pins) // 2))
cuts.sort(key=lambda cut: cut[1])

bus_of = {}
if bus_path:
    for line in open(bus_path):
        if line.strip():
            bus, net = line.split()
            bus_of[net] = bus

horizontal = {"M2", "M4", "M6", "M8"}
crossing = collections.defaultdict(set)
lengths = collections.defaultdict(float)
m7_nets = collections.defaultdict(set)
bus_m6 = set()
gcell = None
net = None
for line in open(guide_path):
    fields = line.split()
    if len(fields) == 1 and fields[0] not in "()":
        net = fields[0]
        continue
    if len(fields) != 5:
        continue
    x0, y0, x1, y1 = map(int, fields[:4])
    layer = fields[4]
    gcell = min(x1 - x0, y1 - y0)
    y_middle = (y0 + y1) / 2
    if layer in horizontal and spine[0] < y_middle < spine[1]:
        for label, x in cuts:
            if x0 < x < x1:
                crossing[label].add(net)
                crossing[(label, layer)].add(net)
    if layer == "M7":
        for k, (lx0, ly0, lx1, ly1) in lanes.items():
            px0, px1 = lx0 + result_pins[0], lx0 + result_pins[1]
            if x1 > px0 and x0 < px1 and y1 > ly0 and y0 < ly1 and y1 - y0 > gcell:
                m7_nets[k].add(net)
    if gcell is None or gcell > min(x1 - x0, y1 - y0):
        gcell = min(x1 - x0, y1 - y0)
    if net in bus_of and layer == "M6" and not spine[0] < y_middle < spine[1]:
        for column in range(x0 // gcell, x1 // gcell):
            bus_m6.add((net, y0 // gcell, column))
    if net in bus_of:
        bus = bus_of[net]
        length = (x1 - x0 - gcell) if layer in horizontal else (y1 - y0 - gcell)
        if length <= 0:
            continue
        place = "spine" if spine[0] < y_middle < spine[1] else "rows"
        lengths[(bus, layer, place)] += length / 1000

print(f"Spine {spine[0] / 1000:.3f} to {spine[1] / 1000:.3f} um, {(spine[1] - spine[0]) / 1000:.3f} um high")
print("Nets across the spine, both rows, on M2, M4 and M6:")
for label, x in cuts:
    layers = ", ".join(f"{layer} {len(crossing[(label, layer)])}" for layer in ("M2", "M4", "M6"))
    print(f"  {label} (x {x / 1000:.1f} um): {len(crossing[label])} ({layers})")

m7_pitch = 64
print("Nets with vertical M7 over the lanes' result pins:")
for k in sorted(lanes):
    tracks = (result_pins[1] - result_pins[0]) // m7_pitch
    print(f"  lane {k}: {len(m7_nets[k])} nets on {tracks} M7 tracks, straps included")

if bus_of:
    print("Moved buses, wire in the lane rows (over lanes and channels) and in the spine, um:")
    for bus in sorted(set(bus_of.values())):
        nets = sum(1 for name in bus_of if bus_of[name] == bus)
        parts = []
        for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
            for place in ("rows", "spine"):
                length = lengths[(bus, layer, place)]
                if length >= 0.5:
                    parts.append(f"{layer} {place} {length:.0f}")
        print(f"  {bus}: {nets} nets; " + ", ".join(parts))

if bus_of:
    # moved wires in each gcell over a lane against the reserved tracks whose centre lies in that gcell row
    tracks = collections.Counter()
    columns = {}
    for k, (lx0, ly0, lx1, ly1) in lanes.items():
        for y in lane_tracks[k]:
            tracks[(y // gcell, lx0 // gcell)] += 1
        columns[k] = (lx0 // gcell, lx1 // gcell)
    over = 0
    worst = 0
    for (row, column), count in collections.Counter(cell[1:] for cell in bus_m6).items():
        for k, (c0, c1) in columns.items():
            if c0 <= column < c1 and lanes[k][1] <= row * gcell < lanes[k][3]:
                free = tracks[(row, c0)]
                if count > free:
                    over += 1
                    worst = max(worst, count - free)
    print(f"Moved wires on M6 over the lanes: {over} gcells hold more than their reserved tracks, by {worst} at most")
