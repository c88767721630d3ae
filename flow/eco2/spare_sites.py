# ------------------------------------------------------------------------------
# spare_sites.py    Sites of the spare cells and their tie cells
# ------------------------------------------------------------------------------
#
# Run as: openroad -exit -python flow/eco2/spare_sites.py START.odb MODULE.txt OUT.txt
#
# Each spare gets a tie cell of its own beside it in the same row, so that a
# tie net joins two neighbouring cells and never crosses the routing of the
# layout. A pair goes on free sites near its module's grid point where:
#   - the sites of both cells (and the padding of a padded spare) are free,
#     counting the padding of every padded cell of release 1.1;
#   - no held M1 shape of release 1.1 lies over the pair;
#   - no held M2 shape lies on the track of any M2 shape of the two cells;
#   - one M2 track, met by the tie pin and by every input of the spare, is
#     free of held M2 over the whole pair, for the tie net;
#   - each output of the spare meets another M2 track free of held M2 at the
#     pin, for the wire of a later fix.
# The held shapes are the wires of every signal and clock net of the start
# database. The script writes one line per cell; flow/eco2/spares.tcl creates
# the cells from it and checks the placement.

import math
import os
import re
import sys

import numpy as np
import odb

start, module_file, out_file = sys.argv[1:4]
access_file = sys.argv[4] if len(sys.argv) > 4 else None
flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

db = odb.dbDatabase.create()
odb.read_db(db, start)
block = db.getChip().getBlock()
tech = db.getTech()

# ==============================================================================
# Settings
# ==============================================================================

COLUMNS, ROWS = 13, 9          # grid of module points over the core
MARGIN = 72                    # clearance in x from held shapes, two M1 pitches
SEARCH_UM = (12.0, 24.0, 100.0)  # farthest a pair may sit from its grid point: first, then
                               # for a cell with no site in the first reach
TIE = {"low": ("TIELOx1_ASAP7_75t_L", "L"), "high": ("TIEHIx1_ASAP7_75t_L", "H")}

# Padding rule of flow/sched/setup.tcl, applied by flow/rules.tcl
rules = open(f"{flow_dir}/sched/setup.tcl").read()
PAD_MIN_PINS = int(re.search(r"set padding_min_pins\s+(\d+)", rules).group(1))
PAD_SITES = int(re.search(r"set padding_sites\s+(\d+)", rules).group(1))

# ==============================================================================
# Rows and sites
# ==============================================================================

rows = list(block.getRows())
site_w = rows[0].getSite().getWidth()
row_h = rows[0].getSite().getHeight()
core = block.getCoreArea()
x0, y0 = core.xMin(), core.yMin()
n_rows = (core.yMax() - y0) // row_h
n_sites = (core.xMax() - x0) // site_w + 1
dbu = block.getDbUnitsPerMicron()

occ = np.ones((n_rows, n_sites), dtype=np.int32)          # 1 = not free
row_orient = ["R0"] * n_rows
for row in rows:
    ox, oy = row.getOrigin()
    if (ox - x0) % site_w or (oy - y0) % row_h:
        sys.exit(f"row {row.getName()} off the site grid")
    r = (oy - y0) // row_h
    s = (ox - x0) // site_w
    occ[r, s:s + row.getSiteCount()] = 0
    row_orient[r] = row.getOrient()


def signal_pins(master):
    return sum(1 for t in master.getMTerms() if t.getSigType() not in ("POWER", "GROUND"))


def padded(master):
    return (not master.isBlock()) and signal_pins(master) >= PAD_MIN_PINS


pad_of = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name.startswith("FILLER"):
        continue
    if name not in pad_of:
        pad_of[name] = PAD_SITES if padded(master) else 0
    p = pad_of[name]
    box = inst.getBBox()
    r0 = max(0, (box.yMin() - y0) // row_h)
    r1 = min(n_rows - 1, (box.yMax() - 1 - y0) // row_h)
    s0 = max(0, (box.xMin() - x0) // site_w - p)
    s1 = min(n_sites - 1, (box.xMax() - 1 - x0) // site_w + p)
    if r1 >= r0 and s1 >= s0:
        occ[r0:r1 + 1, s0:s1 + 1] = 1
for blockage in block.getBlockages():
    box = blockage.getBBox()
    r0 = max(0, (box.yMin() - y0) // row_h)
    r1 = min(n_rows - 1, (box.yMax() - 1 - y0) // row_h)
    s0 = max(0, (box.xMin() - x0) // site_w)
    s1 = min(n_sites - 1, (box.xMax() - 1 - x0) // site_w)
    if r1 >= r0 and s1 >= s0:
        occ[r0:r1 + 1, s0:s1 + 1] = 1

# ==============================================================================
# Held shapes
# ==============================================================================

m2_layer = tech.findLayer("M2")
m1_layer = tech.findLayer("M1")
half_w2 = m2_layer.getWidth() // 2
space2 = m2_layer.getSpacing()
track_offsets = []               # M2 track centres inside a row, from its bottom
for grid in block.getTrackGrids():
    if grid.getTechLayer().getName() != "M2":
        continue
    for index in range(grid.getNumGridPatternsY()):
        origin, count, step = grid.getGridPatternY(index)
        if step != row_h:
            sys.exit("M2 tracks do not repeat with the row")
        offset = (origin - y0) % row_h
        if 0 < offset < row_h:
            track_offsets.append(offset)
track_offsets.sort()
n_tracks = len(track_offsets)

m1_held = np.zeros((n_rows, n_sites), dtype=np.int32)
m2_held = np.zeros((n_rows, n_tracks, n_sites), dtype=np.int32)


def sites_of(xa, xb):
    return max(0, (xa - MARGIN - x0) // site_w), min(n_sites - 1, (xb + MARGIN - x0) // site_w)


def hold_m2(xa, ya, xb, yb):
    s0, s1 = sites_of(xa, xb)
    r_lo = max(0, (ya - y0) // row_h - 1)
    r_hi = min(n_rows - 1, (yb - y0) // row_h + 1)
    for r in range(r_lo, r_hi + 1):
        base = y0 + r * row_h
        for t, off in enumerate(track_offsets):
            ty = base + off
            if ya < ty + half_w2 + space2 and yb > ty - half_w2 - space2:
                m2_held[r, t, s0:s1 + 1] = 1


def hold_m1(xa, ya, xb, yb):
    s0, s1 = sites_of(xa, xb)
    r0 = max(0, (ya - y0) // row_h)
    r1 = min(n_rows - 1, (yb - 1 - y0) // row_h)
    if r1 >= r0:
        m1_held[r0:r1 + 1, s0:s1 + 1] = 1


def hold_box(layer, box):
    name = layer.getName()
    if name == "M2":
        hold_m2(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    elif name == "M1":
        hold_m1(box.xMin(), box.yMin(), box.xMax(), box.yMax())


held_nets = 0
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    held_nets += 1
    path_itr.begin(net.getWire())
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bbox = shape.getBox()
                cx = (bbox.xMin() + bbox.xMax()) // 2
                cy = (bbox.yMin() + bbox.yMax()) // 2
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in ("M1", "M2"):
                        hold_box(layer, odb.Rect(cx + box.xMin(), cy + box.yMin(),
                                                 cx + box.xMax(), cy + box.yMax()))
            else:
                layer = shape.getTechLayer()
                if layer.getName() in ("M1", "M2"):
                    hold_box(layer, shape.getBox())

# ==============================================================================
# Pairs: a spare and its tie cell
# ==============================================================================


def master_shapes(master, orient):
    """Pins and obstructions of a master in a row of the given orientation:
    dict pin -> list of (layer, x0, y0, x1, y1), and obstruction list."""
    height = master.getHeight()

    def place(box):
        ya, yb = box.yMin(), box.yMax()
        if orient == "MX":
            ya, yb = height - yb, height - ya
        return (box.getTechLayer().getName() if box.getTechLayer() else "", box.xMin(), ya, box.xMax(), yb)

    pins = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[mterm.getName()] = (mterm.getIoType(), [place(b) for p in mterm.getMPins() for b in p.getGeometry()])
    obs = [place(b) for b in master.getObstructions()]
    return pins, obs


def covers(rects, ty):
    """Tracks at height ty that a pin meets with room for a via."""
    return any(layer in ("M1", "M2") and ya <= ty - half_w2 and yb >= ty + half_w2
               for layer, xa, ya, xb, yb in rects if layer in ("M1", "M2"))


valid_cache = {}

# Access points that the router took for the pins of each master, by
# orientation and offset to the M1 tracks, from flow/eco2/access.tcl on a
# first placement: the point that most instances of the class took
access = {}
if access_file:
    counts = {}
    for line in open(access_file):
        if line.startswith("#") or not line.strip():
            continue
        master, orient, phase, pin, x, y = line.split()[:6]
        key = (master, orient, int(phase), pin)
        counts.setdefault(key, {})
        counts[key][(int(x), int(y))] = counts[key].get((int(x), int(y)), 0) + 1
    for key, seen in counts.items():
        access[key] = max(seen, key=lambda point: (seen[point], point))
    if not access:
        sys.exit(f"no access points in {access_file}")


class Pair:
    """One arrangement of a spare and its tie: orientation, side of the tie."""

    def __init__(self, spare, level, orient, tie_left, use_access):
        self.spare = db.findMaster(spare)
        self.tie = db.findMaster(TIE[level][0])
        tie_pin = TIE[level][1]
        self.orient = orient
        self.tie_left = tie_left
        ws = self.spare.getWidth() // site_w
        wt = self.tie.getWidth() // site_w
        pad = PAD_SITES if padded(self.spare) else 0
        self.pad = pad
        # sites from the pair's first site: [tie][pad][spare][pad] or [pad][spare][pad][tie]
        if tie_left:
            self.tie_site = 0
            self.spare_site = wt + pad
        else:
            self.spare_site = pad
            self.tie_site = pad + ws + pad
        self.width = wt + ws + 2 * pad
        spare_pins, spare_obs = master_shapes(self.spare, orient)
        tie_pins, tie_obs = master_shapes(self.tie, orient)

        def shift(rects, site):
            return [(l, xa + site * site_w, ya, xb + site * site_w, yb) for l, xa, ya, xb, yb in rects]

        connected = [shift(tie_pins[tie_pin][1], self.tie_site)]
        named = [(self.tie, tie_pin, self.tie_site)]
        outputs = []
        for name, (io, rects) in spare_pins.items():
            if io == "INPUT":
                connected.append(shift(rects, self.spare_site))
                named.append((self.spare, name, self.spare_site))
            else:
                outputs.append(shift(rects, self.spare_site))
        m2_own = [r for rects in (connected + outputs) for r in rects if r[0] == "M2"]
        m2_own += [r for r in shift(spare_obs, self.spare_site) + shift(tie_obs, self.tie_site) if r[0] == "M2"]

        def site_span(xa, xb):
            # held shapes carry the margin already
            return (xa // site_w, (xb - 1) // site_w)

        # held M2 must be clear on the tracks of the cells' own M2 shapes
        self.must = []
        for l, xa, ya, xb, yb in m2_own:
            for t, off in enumerate(track_offsets):
                if ya < off + half_w2 + space2 and yb > off - half_w2 - space2:
                    self.must.append((t, *site_span(xa, xb)))
        # tie net track: met by every connected pin, free from first to last pin
        xs = [x for rects in connected for (l, xa, ya, xb, yb) in rects for x in (xa, xb)]
        span = site_span(min(xs), max(xs))
        self.trunk = []
        for t, off in enumerate(track_offsets):
            if all(covers(rects, off) for rects in connected):
                self.trunk.append((t, *span))
        # each output: tracks that meet it, clear at the pin
        self.outputs = []
        for rects in outputs:
            choices = []
            for t, off in enumerate(track_offsets):
                hits = [(xa, xb) for (l, xa, ya, xb, yb) in rects
                        if l in ("M1", "M2") and ya <= off - half_w2 and yb >= off + half_w2]
                if hits:
                    choices.append((t, *site_span(min(h[0] for h in hits), max(h[1] for h in hits))))
            self.outputs.append(choices)
        self.trunk_ok = bool(self.trunk) and all(self.outputs)
        # With the router's access points known, the track of each point must
        # be free of held M2 from the first point of the net to the last, for
        # each parity of the first site (which sets the cells' offset to the
        # M1 tracks, and so their access points).
        self.ap_must = None
        if use_access:
            self.ap_must = {}
            for parity in (0, 1):
                points = []
                for master, pin, cell_site in named:
                    phase = 18 if (parity + cell_site) % 2 else 0
                    key = (master.getName(), orient, phase, pin)
                    if key not in access:
                        points = None
                        break
                    ax, ay = access[key]
                    ty = ay if orient == "R0" else master.getHeight() - ay
                    if ty not in track_offsets:
                        points = None
                        break
                    points.append((track_offsets.index(ty), cell_site * site_w + ax))
                if points is None:
                    self.ap_must[parity] = None
                    continue
                lo = min(x for t, x in points) // site_w
                hi = max(x for t, x in points) // site_w
                self.ap_must[parity] = sorted(set((t, lo, hi) for t, x in points))

    def valid(self, r, stages=None):
        """Valid first sites of the pair in row r (boolean array over sites),
        kept until a pair is placed in that row."""
        row_cache = valid_cache.setdefault(r, {})
        if stages is None and id(self) in row_cache:
            return row_cache[id(self)]
        result = self.compute(r, stages)
        if stages is None:
            row_cache[id(self)] = result
        return result

    def compute(self, r, stages):
        n = n_sites
        ok = np.zeros(n, dtype=bool)
        if not self.trunk_ok or row_orient[r] != self.orient:
            return ok

        def window(arr, a, b):
            # sum of arr[s+a .. s+b] for each s, out-of-range counts as taken
            cs = np.concatenate(([0], np.cumsum(arr)))
            s = np.arange(n)
            lo = s + a
            hi = s + b
            good = (lo >= 0) & (hi <= n - 1)
            lo_c = np.clip(lo, 0, n)
            hi_c = np.clip(hi + 1, 0, n)
            total = cs[hi_c] - cs[lo_c]
            return np.where(good, total, 1)

        ok = window(occ[r], 0, self.width - 1) == 0
        if stages is not None:
            stages["free"] = stages.get("free", 0) + int(ok.sum())
        ok &= window(m1_held[r], 0, self.width - 1) == 0
        if stages is not None:
            stages["m1"] = stages.get("m1", 0) + int(ok.sum())
        for t, a, b in self.must:
            ok &= window(m2_held[r, t], a, b) == 0
        if stages is not None:
            stages["own_m2"] = stages.get("own_m2", 0) + int(ok.sum())
        for choices in self.outputs:
            out_ok = np.zeros(n, dtype=bool)
            for t2, a2, b2 in choices:
                out_ok |= window(m2_held[r, t2], a2, b2) == 0
            ok &= out_ok
        any_trunk = np.zeros(n, dtype=bool)
        for t, a, b in self.trunk:
            any_trunk |= window(m2_held[r, t], a, b) == 0
        if self.ap_must is None:
            return ok & any_trunk
        parity = np.arange(n) % 2
        tie = np.zeros(n, dtype=bool)
        for p in (0, 1):
            if self.ap_must[p] is None:
                cond = any_trunk
            else:
                cond = np.ones(n, dtype=bool)
                for t, a, b in self.ap_must[p]:
                    cond &= window(m2_held[r, t], a, b) == 0
            tie |= (parity == p) & cond
        return ok & tie

    def take(self, r, s):
        valid_cache.pop(r, None)
        occ[r, s:s + self.width] = 1
        for t, a, b in self.must:
            m2_held[r, t, max(0, s + a):s + b + 1] = 1


# ==============================================================================
# Grid points
# ==============================================================================

module = []
for line in open(module_file):
    if re.match(r"^\s*(#|$)", line):
        continue
    master, count, level = line.split()[:3]
    if db.findMaster(master) is None:
        sys.exit(f"spare module: no master {master}")
    module.append((master, int(count), level))

keepouts = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
            for b in block.getBlockages()]
keepouts += [(i.getBBox().xMin(), i.getBBox().yMin(), i.getBBox().xMax(), i.getBBox().yMax())
             for i in block.getInsts() if i.getMaster().isBlock()]


def kept_out(x, y):
    if not (core.xMin() <= x < core.xMax() and core.yMin() <= y < core.yMax()):
        return True
    return any(xa <= x <= xb and ya <= y <= yb for xa, ya, xb, yb in keepouts)


def free_point(x, y):
    best = None
    for xa, ya, xb, yb in keepouts:
        if not (xa <= x <= xb and ya <= y <= yb):
            continue
        for cx, cy in ((xa - 1, y), (xb + 1, y), (x, ya - 1), (x, yb + 1)):
            if kept_out(cx, cy):
                continue
            d = abs(cx - x) + abs(cy - y)
            if best is None or d < best[0]:
                best = (d, cx, cy)
    return None if best is None else best[1:]


pitch_x = core.dx() / COLUMNS
pitch_y = core.dy() / ROWS
points = []
for row in range(ROWS):
    for col in range(COLUMNS):
        x = round(core.xMin() + (col + 0.5) * pitch_x)
        y = round(core.yMin() + (row + 0.5) * pitch_y)
        moved = False
        if kept_out(x, y):
            p = free_point(x, y)
            if p is None:
                sys.exit(f"grid point ({x} {y}) has no free point near it")
            x, y = p
            moved = True
        points.append((f"spare_r{row}_c{col}", x, y, moved))
near = min(pitch_x, pitch_y) / 2
modules, dropped = [], []
for prefix, x, y, moved in points:
    if moved and any(not om and abs(ox - x) + abs(oy - y) < near for _, ox, oy, om in points):
        dropped.append(prefix)
        continue
    modules.append((prefix, x, y))

# ==============================================================================
# Placement
# ==============================================================================

# Each reach is tried first with the access points kept clear, then with a
# free track for the tie net only, where the access points are not known or
# no site keeps them clear.
pairs = {}
for master, count, level in module:
    pairs[master] = {}
    for use_access in ((True, False) if access else (False,)):
        pairs[master][use_access] = [Pair(master, level, o, left, use_access)
                                     for o in ("R0", "MX") for left in (True, False)]
    if not any(p.trunk_ok for p in pairs[master][False]):
        sys.exit(f"{master}: no track meets the tie pin and every input")
modes = [(reach, use_access) for reach in SEARCH_UM for use_access in ((True, False) if access else (False,))]

# larger cells first, since they need the longest free runs
order = sorted(module, key=lambda m: -db.findMaster(m[0]).getWidth())
lines = []
spread = {}
wide = []
unchecked = []


def place_near(gr, gs, master, search, use_access):
    best = None
    for dr in sorted(range(-search // row_h, search // row_h + 1), key=abs):
        r = gr + dr
        if not 0 <= r < n_rows:
            continue
        dy = abs(dr) * row_h
        if best is not None and dy >= best[0]:
            break
        for pair in pairs[master][use_access]:
            ok = pair.valid(r)
            if not ok.any():
                continue
            cand = np.nonzero(ok)[0]
            centre = cand + pair.width / 2.0
            dx = np.abs(centre - gs) * site_w
            k = int(np.argmin(dx))
            d = dx[k] + dy
            if d <= search and (best is None or d < best[0]):
                best = (d, r, int(cand[k]), pair)
    return best


for prefix, gx, gy in modules:
    gr = (gy - y0) // row_h
    gs = (gx - x0) // site_w
    far = 0
    for master, count, level in order:
        for index in range(count):
            for reach, use_access in modes:
                best = place_near(gr, gs, master, int(reach * dbu), use_access)
                if best is not None:
                    break
            if best is None:
                stages = {}
                search = int(SEARCH_UM[-1] * dbu)
                for dr in range(-search // row_h, search // row_h + 1):
                    if 0 <= gr + dr < n_rows:
                        for pair in pairs[master][False]:
                            stages["final"] = stages.get("final", 0) + int(pair.valid(gr + dr, stages).sum())
                print(f"{prefix} {master}: candidate sites by stage {stages}")
                sys.exit(f"{prefix}: no site for {master} {index} within {SEARCH_UM[-1]} um")
            if reach != SEARCH_UM[0]:
                wide.append(f"{prefix} {master} {best[0] / dbu:.2f}")
            if access and not use_access:
                unchecked.append(f"{prefix} {master} {best[0] / dbu:.2f}")
            d, r, s, pair = best
            pair.take(r, s)
            far = max(far, d)
            name = f"{prefix}_{master.split('_ASAP7')[0]}_{index}"
            y = y0 + r * row_h
            lines.append(f"spare {prefix} {name} {master} {x0 + (s + pair.spare_site) * site_w} {y} {pair.orient}"
                         f" {name}_tie{level[:2] if level == 'low' else 'hi'} {pair.tie.getName()}"
                         f" {x0 + (s + pair.tie_site) * site_w} {level}")
    spread[prefix] = far
    print(f"{prefix}: farthest pair {far / dbu:.2f} um", flush=True)

with open(out_file, "w") as out:
    out.write(f"# generated by flow/eco2/spare_sites.py from {start}\n")
    out.write(f"# grid {COLUMNS} x {ROWS}, dropped: {' '.join(dropped) or 'none'}; held nets {held_nets}\n")
    out.write("# module PREFIX GRID_X GRID_Y (dbu)\n")
    out.write("# spare PREFIX NAME MASTER X Y ORIENT TIE_NAME TIE_MASTER TIE_X LEVEL (dbu)\n")
    for prefix, gx, gy in modules:
        out.write(f"module {prefix} {gx} {gy}\n")
    out.write("\n".join(lines) + "\n")
print(f"spare_sites: {len(unchecked)} spares with access points not kept clear")
for item in unchecked:
    print(f"  {item}")
print(f"spare_sites: {len(wide)} spares beyond the first reach of {SEARCH_UM[0]} um")
for item in wide:
    print(f"  {item}")
print(f"spare_sites: {len(modules)} modules, {len(lines)} spares, dropped {len(dropped)}, "
      f"farthest pair {max(spread.values()) / dbu:.2f} um from its point")
for prefix in sorted(spread, key=lambda p: -spread[p])[:8]:
    print(f"  {prefix} {spread[prefix] / dbu:.2f} um")
