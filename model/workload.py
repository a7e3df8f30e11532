# Sustained stencil workload

import math
import random

# Register map
STATE_OPS = 0x000
STATE_REF = 0x004
COMMIT = 0x080
FLUSH = 0x084

# Compare functions and operations
NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)
KEEP, ZERO, REPLACE, INCR_SAT, DECR_SAT, INVERT, INCR_WRAP, DECR_WRAP = range(8)

# Screen region resident in the cache
REGION_TILE_X = 32
REGION_TILE_Y = 48
REGION_TILES = 16
TILE_PIXELS = 8
QUAD_PIXELS = 2

# Sample offsets of 4x MSAA in sixteenths of a pixel
SAMPLE_OFFSETS = ((-2, -6), (6, -2), (-6, 2), (2, 6))

LINK_BEATS_PER_TILE = 8

# Share of rows in which one lane helps the walker of another
MEETING_SHARE = 0.08

# Quad order in a tile: 2x2 blocks of quads, so that consecutive quads rotate through the four banks
QUAD_ORDER = tuple(
    ((block >> 1) * 2 + (inner >> 1)) * 4 + (block & 1) * 2 + (inner & 1)
    for block in range(4)
    for inner in range(4)
)


def face(func, sfail, zfail, zpass, ref, read_mask, write_mask):
    return {"func": func, "sfail": sfail, "zfail": zfail, "zpass": zpass,
            "ref": ref, "read_mask": read_mask, "write_mask": write_mask}


def state_writes(slot, front, back):
    events = []
    for index, values in enumerate((front, back)):
        base = 0x10 * slot + 0x8 * index
        ops = values["func"] | values["sfail"] << 4 | values["zfail"] << 8 | values["zpass"] << 12
        ref = values["ref"] | values["read_mask"] << 8 | values["write_mask"] << 16
        events.append({"kind": "reg_write", "addr": base + STATE_OPS, "data": ops})
        events.append({"kind": "reg_write", "addr": base + STATE_REF, "data": ref})
    return events


def commit(slot):
    return {"kind": "reg_write", "addr": COMMIT, "data": slot}


class Scene:
    """Depth and material of the opaque geometry behind the stencil draws."""

    def __init__(self, rng):
        self.boxes = []
        for material in range(2, 8):
            width = rng.randint(14, 34)
            height = rng.randint(14, 34)
            left = rng.uniform(0, 128 - width)
            top = rng.uniform(0, 128 - height)
            depth = rng.uniform(0.30, 0.48)
            self.boxes.append((left, top, left + width, top + height, depth, material))

    def surface(self, x, y):
        for left, top, right, bottom, depth, material in self.boxes:
            if left <= x < right and top <= y < bottom:
                return depth, material
        return 0.62 + 0.0009 * y + 0.03 * math.sin(x / 19.0), 1


class Layer:
    """One rasterized primitive group: a convex outline at one facing and depth plane."""

    def __init__(self, outline, back, slot, depth, ref_sel=0):
        self.outline = outline
        self.back = back
        self.slot = slot
        self.depth = depth
        self.ref_sel = ref_sel
        self.edges = []
        count = len(outline)
        for index in range(count):
            x0, y0 = outline[index]
            x1, y1 = outline[(index + 1) % count]
            self.edges.append((y0 - y1, x1 - x0, x0 * y1 - x1 * y0))

    def inside(self, x, y):
        return all(a * x + b * y + c > 0 for a, b, c in self.edges)

    def bounds(self):
        xs = [x for x, _ in self.outline]
        ys = [y for _, y in self.outline]
        return min(xs), min(ys), max(xs), max(ys)


def jitter(rng, outline, amount=2.0):
    return [(x + rng.uniform(-amount, amount), y + rng.uniform(-amount, amount)) for x, y in outline]


def plane(z0, gx, gy):
    return lambda x, y: z0 + gx * x + gy * y


def quad_samples(tile_x, tile_y, quad):
    quad_x = quad & 3
    quad_y = quad >> 2
    for pixel in range(4):
        px = tile_x * TILE_PIXELS + quad_x * QUAD_PIXELS + (pixel & 1)
        py = tile_y * TILE_PIXELS + quad_y * QUAD_PIXELS + (pixel >> 1)
        for sample, (ox, oy) in enumerate(SAMPLE_OFFSETS):
            yield 4 * pixel + sample, px + 0.5 + ox / 16.0, py + 0.5 + oy / 16.0


def rasterize_tile(layer, scene, local_x, local_y):
    quads = []
    for quad in QUAD_ORDER:
        left = local_x * TILE_PIXELS + (quad & 3) * QUAD_PIXELS
        top = local_y * TILE_PIXELS + (quad >> 2) * QUAD_PIXELS
        corners = ((left, top), (left + 2, top), (left, top + 2), (left + 2, top + 2))
        if any(all(a * x + b * y + c <= 0 for x, y in corners) for a, b, c in layer.edges):
            continue
        cov = 0
        zpass = 0
        ref = [0] * 16
        for index, x, y in quad_samples(local_x, local_y, quad):
            if not layer.inside(x, y):
                continue
            cov |= 1 << index
            depth, material = scene.surface(x, y)
            if layer.depth(x, y) < depth:
                zpass |= 1 << index
            if layer.ref_sel:
                ref[index] = material << 5
        if cov:
            quads.append({
                "tile_x": REGION_TILE_X + local_x,
                "tile_y": REGION_TILE_Y + local_y,
                "quad": quad,
                "cov": cov,
                "zpass": zpass,
                "back": layer.back,
                "slot": layer.slot,
                "ref_sel": layer.ref_sel,
                "ref": ref,
            })
    return quads


def layer_rows(layer, scene, rng):
    left, top, right, bottom = layer.bounds()
    first_x = max(0, int(left // TILE_PIXELS) & ~1)
    first_y = max(0, int(top // TILE_PIXELS) & ~1)
    last_x = min(REGION_TILES - 1, int(right // TILE_PIXELS))
    last_y = min(REGION_TILES - 1, int(bottom // TILE_PIXELS))

    # Walk 2x2-tile blocks in raster order, lane l taking the tile at position l of each block
    streams = [[] for _ in range(4)]
    for block_y in range(first_y, last_y + 1, 2):
        for block_x in range(first_x, last_x + 1, 2):
            for position in range(4):
                tile_x = block_x + (position & 1)
                tile_y = block_y + (position >> 1)
                streams[position] += rasterize_tile(layer, scene, tile_x, tile_y)

    # Deal rows, letting a lane help another walker now and then and at the end of the layer
    cursors = [0] * 4
    rows = []
    while any(cursors[lane] < len(streams[lane]) for lane in range(4)):
        lanes = [None] * 4
        taken = [0] * 4
        joining_lane = rng.randrange(4) if rng.random() < MEETING_SHARE else None
        for lane in range(4):
            source = lane
            if lane == joining_lane or cursors[lane] + taken[lane] >= len(streams[lane]):
                left_over = [len(streams[other]) - cursors[other] - taken[other] for other in range(4)]
                left_over[lane] = -1 if lane == joining_lane else left_over[lane]
                source = max(range(4), key=lambda other: left_over[other])
                if left_over[source] <= 0:
                    source = lane
            index = cursors[source] + taken[source]
            if index < len(streams[source]):
                lanes[lane] = streams[source][index]
                taken[source] += 1
        for lane in range(4):
            cursors[lane] += taken[lane]
        rows.append({"kind": "row", "lanes": lanes})
    return rows


def build(seed):
    rng = random.Random(seed)
    scene = Scene(rng)

    # Draw state of the five slots in use
    clear = face(ALWAYS, REPLACE, REPLACE, REPLACE, 0, 0xFF, 0xFF)
    volume_front = face(ALWAYS, KEEP, DECR_WRAP, KEEP, 0, 0x1F, 0x1F)
    volume_back = face(ALWAYS, KEEP, INCR_WRAP, KEEP, 0, 0x1F, 0x1F)
    material = face(ALWAYS, KEEP, KEEP, REPLACE, 0, 0xFF, 0xE0)
    light_api = face(EQUAL, ZERO, ZERO, ZERO, 0, 0x1F, 0x1F)
    light_shader = face(EQUAL, ZERO, ZERO, ZERO, 0, 0xFF, 0x1F)
    pass_front = face(ALWAYS, KEEP, KEEP, INCR_WRAP, 0, 0x1F, 0x1F)
    pass_back = face(ALWAYS, KEEP, KEEP, DECR_WRAP, 0, 0x1F, 0x1F)

    events = []
    draws = []

    def draw(name, layers):
        rows = []
        for layer in layers:
            rows += layer_rows(layer, scene, rng)
        draws.append(name)
        events.extend(rows)

    # Warm-up: load every slot, then clear the region, which fills all 256 tiles
    events += state_writes(0, clear, clear)
    events += state_writes(1, volume_front, volume_back)
    events += state_writes(2, material, material)
    events += state_writes(3, light_api, light_api)
    events += state_writes(4, light_shader, light_shader)
    for slot in range(5):
        events.append(commit(slot))
    full = [(0, 0), (128, 0), (128, 128), (0, 128)]
    draw("clear", [Layer(full, 0, 0, plane(0.0, 0.0, 0.0))])

    events.append({"kind": "mark", "name": "start"})

    # Material mask from the shader-exported reference
    hexagon = jitter(rng, [(4, 30), (60, 2), (124, 20), (126, 92), (70, 126), (2, 110)])
    draw("material", [Layer(hexagon, 0, 2, plane(0.0, 0.0, 0.0), ref_sel=1)])

    # Light 1: depth-fail shadow volumes, back faces first
    volumes = [
        [(10, 20), (60, 8), (70, 50), (18, 62)],
        [(55, 60), (110, 55), (120, 100), (62, 115)],
        [(15, 75), (45, 70), (50, 120), (8, 125)],
    ]
    for index, outline in enumerate(volumes):
        outline = jitter(rng, outline)
        near = rng.uniform(0.25, 0.40)
        far = near + rng.uniform(0.20, 0.30)
        tilt = rng.uniform(-0.0015, 0.0015)
        draw("light 1 volume %d" % (index + 1), [
            Layer(outline, 1, 1, plane(far, tilt, 0.0)),
            Layer(outline, 0, 1, plane(near, tilt, 0.0)),
        ])

    # Light 1: shade where the low bits are zero, and clear them
    light = jitter(rng, [(6, 6), (122, 10), (118, 118), (14, 122)])
    draw("light 1", [Layer(light, 0, 3, plane(0.35, 0.0, 0.0))])

    # Light 2 switches slot 1 to depth-pass volumes
    events += state_writes(1, pass_front, pass_back)[0::2]
    events.append(commit(1))

    # Light 2: depth-pass shadow volumes, front faces first
    volumes = [
        [(82, 10), (126, 18), (124, 58), (88, 52)],
        [(92, 70), (125, 66), (122, 118), (98, 110)],
    ]
    for index, outline in enumerate(volumes):
        outline = jitter(rng, outline, 1.0)
        near = rng.uniform(0.25, 0.40)
        far = near + rng.uniform(0.20, 0.30)
        draw("light 2 volume %d" % (index + 1), [
            Layer(outline, 0, 1, plane(near, 0.0, 0.0)),
            Layer(outline, 1, 1, plane(far, 0.0, 0.0)),
        ])

    # Light 2: shade where the material matches, with the shader-exported reference
    light = jitter(rng, [(2, 2), (72, 4), (64, 126), (2, 124)])
    draw("light 2", [Layer(light, 0, 4, plane(0.35, 0.0, 0.0), ref_sel=1)])

    events.append({"kind": "mark", "name": "end"})

    # Write back every dirty tile and wait
    events.append({"kind": "reg_write", "addr": FLUSH, "data": 0})
    events.append({"kind": "wait_idle"})
    return events, draws


def sustained(seed=1):
    events, _ = build(seed)
    return events


def cache_walk(quads, resident):
    """Count tile visits, misses and link beats of quads taken in order."""
    visits = 0
    misses = 0
    read_beats = 0
    write_beats = 0
    last = [None] * 4
    for quad in quads:
        tile = (quad["tile_x"], quad["tile_y"])
        pipe = (quad["tile_y"] & 1) << 1 | (quad["tile_x"] & 1)
        slot = ((quad["tile_y"] >> 1) & 7) << 3 | ((quad["tile_x"] >> 1) & 7)
        if last[pipe] != tile:
            visits += 1
            last[pipe] = tile
        held = resident.get((pipe, slot))
        if held is None or held[0] != tile:
            misses += 1
            read_beats += LINK_BEATS_PER_TILE
            if held is not None and held[1]:
                write_beats += LINK_BEATS_PER_TILE
        resident[(pipe, slot)] = (tile, True)
    return visits, misses, read_beats, write_beats


def describe(seed=1):
    events, draws = build(seed)
    parts = {"warm-up": [], "measured": [], "after": []}
    part = "warm-up"
    counts = {name: {"rows": 0, "quads": 0, "reg_writes": 0, "meeting_rows": 0} for name in parts}
    for event in events:
        if event["kind"] == "mark":
            part = "measured" if event["name"] == "start" else "after"
            continue
        if event["kind"] == "reg_write":
            counts[part]["reg_writes"] += 1
            continue
        if event["kind"] != "row":
            continue
        quads = [quad for quad in event["lanes"] if quad is not None]
        pipes = [(quad["tile_y"] & 1) << 1 | (quad["tile_x"] & 1) for quad in quads]
        counts[part]["rows"] += 1
        counts[part]["quads"] += len(quads)
        if len(set(pipes)) < len(pipes):
            counts[part]["meeting_rows"] += 1
        parts[part].extend(quads)

    resident = {}
    figures = {"seed": seed, "draws": len(draws), "draw_names": draws}
    for name in ("warm-up", "measured"):
        visits, misses, read_beats, write_beats = cache_walk(parts[name], resident)
        entry = dict(counts[name])
        entry["tile_visits"] = visits
        entry["misses"] = misses
        entry["hit_rate"] = round(1.0 - misses / visits, 4) if visits else 1.0
        entry["read_beats"] = read_beats
        entry["write_beats"] = write_beats
        entry["meeting_share"] = round(entry["meeting_rows"] / entry["rows"], 4) if entry["rows"] else 0.0
        figures[name] = entry

    dirty = sum(1 for _, is_dirty in resident.values() if is_dirty)
    figures["flush"] = {"reg_writes": counts["after"]["reg_writes"], "tiles": dirty,
                        "write_beats": dirty * LINK_BEATS_PER_TILE}
    figures["rows"] = sum(entry["rows"] for entry in counts.values())
    figures["quads"] = sum(entry["quads"] for entry in counts.values())
    figures["tile_visits"] = figures["warm-up"]["tile_visits"] + figures["measured"]["tile_visits"]
    figures["expected_hit_rate"] = figures["measured"]["hit_rate"]
    figures["link_beats"] = {
        "read": figures["warm-up"]["read_beats"] + figures["measured"]["read_beats"],
        "write": figures["warm-up"]["write_beats"] + figures["measured"]["write_beats"]
        + figures["flush"]["write_beats"],
    }
    return figures
