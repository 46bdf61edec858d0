from collections import Counter, namedtuple

import numpy as np

import ldc_model as model

Stripe = namedtuple("Stripe", "x0 y0 width lines")
Destination = namedtuple("Destination", "base stride")


class MapCompileError(ValueError):
    pass


class SlotOverflowError(MapCompileError):
    pass


class BankCollisionError(MapCompileError):
    pass


def fixed_point(coordinate):
    """Round a source coordinate in pixels to the map's 1/64 pixel steps."""
    return np.floor(np.asarray(coordinate, dtype=np.float64) * 64 + 0.5).astype(np.int64)


def stripe_layout(plane_width, lines, width, y0=0):
    """Stripes of the given width side by side over a plane, the last one narrower if needed."""
    stripes = []
    x0 = 0
    while x0 < plane_width:
        stripes.append(Stripe(x0, y0, min(width, plane_width - x0), lines))
        x0 += width
    return stripes


class CompiledPass:
    def __init__(self):
        self.stream = []
        self.schedule = []
        self.pass_lines = 0
        self.peak_slots = 0
        self.tile_reads = Counter()
        self.pixels = 0
        self.fills = 0


# WARP SAMPLING

class _Line:
    def __init__(self, warp, source_size, stripe, line):
        source_width, source_height = source_size
        xs = stripe.x0 + np.arange(stripe.width, dtype=np.int64)
        ys = np.full(stripe.width, stripe.y0 + line, dtype=np.int64)
        sx, sy = warp(xs, ys)
        sx = np.broadcast_to(np.asarray(sx, dtype=np.int64), xs.shape)
        sy = np.broadcast_to(np.asarray(sy, dtype=np.int64), xs.shape)
        self.rx, self.ry = sx >> 6, sy >> 6
        self.a, self.b = sx & 63, sy & 63

        # Corners (I00, I01, I10, I11) and which of them carry weight
        step_x = (self.a > 0).astype(np.int64)
        step_y = (self.b > 0).astype(np.int64)
        self.cx = np.stack([self.rx, self.rx + step_x, self.rx, self.rx + step_x], axis=1)
        self.cy = np.stack([self.ry, self.ry, self.ry + step_y, self.ry + step_y], axis=1)
        weighted = np.stack([np.ones_like(step_x), step_x, step_y, step_x & step_y], axis=1) > 0

        self.fill = ((self.rx < 0) | (self.ry < 0)
                     | (self.rx + step_x >= source_width) | (self.ry + step_y >= source_height))
        self.used = weighted & ~self.fill[:, None]
        tiles_x = -(-source_width // model.TILE_SIZE)
        self.tiles = np.where(self.used, (self.cy >> 4) * tiles_x + (self.cx >> 4), -1)

    def tiles_in_order(self):
        """Tiles this line reads, in the order its beats first need them."""
        flat = self.tiles.reshape(-1)
        flat = flat[flat >= 0]
        tiles, first = np.unique(flat, return_index=True)
        return [int(tile) for tile in tiles[np.argsort(first, kind="stable")]]


# SLOT ALLOCATION

def _allocate(lifetimes, lead_lines):
    """Scan-line allocation: a load goes into the slot whose tile was last needed earliest.

    lifetimes holds [stripe, tile, first_line, last_line] in the order lines first need the
    tiles. Returns (slot, after_lines) for each one. after_lines is the line after the last
    use of the slot's previous tile (0 for an empty slot), kept monotonic, and delayed to
    first_line - lead_lines when a lead is given.
    """
    last_use = [-1] * model.SLOTS
    placed = []
    after = 0
    for _, _, first_line, last_line in lifetimes:
        slot = min(range(model.SLOTS), key=lambda candidate: (last_use[candidate], candidate))
        if last_use[slot] >= first_line:
            raise SlotOverflowError(f"no free slot for a tile first used at line {first_line}")
        after = max(after, last_use[slot] + 1)
        if lead_lines is not None:
            after = max(after, first_line - lead_lines)
        last_use[slot] = last_line
        placed.append((slot, after))
    return placed


def _peak(lifetimes, pass_lines):
    live = np.zeros(pass_lines + 1, dtype=np.int64)
    for _, _, first_line, last_line in lifetimes:
        live[first_line] += 1
        live[last_line + 1] -= 1
    live = np.cumsum(live)
    line = int(np.argmax(live))
    return int(live[line]), line


# BANK CLAIMS

def _check_banks(line, slot_of_tile, global_line, lanes):
    corner_slots = np.where(line.used, slot_of_tile[np.maximum(line.tiles, 0)], -1)
    qx, qy = line.cx >> 1, line.cy >> 1
    banks = np.where(line.used, (qx & 3) + 4 * (qy & 3), -1)
    words = 4 * corner_slots + 2 * ((qy & 7) >> 2) + ((qx & 7) >> 2)

    # Groups of lanes consecutive pixels, the short last group padded with claims of no bank
    groups = -(-banks.shape[0] // lanes)
    padding = ((0, groups * lanes - banks.shape[0]), (0, 0))
    banks = np.pad(banks, padding, constant_values=-1).reshape(groups, lanes, 4)
    words = np.pad(words, padding, constant_values=-1).reshape(groups, lanes, 4)
    for first in range(lanes):
        for second in range(first + 1, lanes):
            same_bank = (banks[:, first, :, None] == banks[:, second, None, :]) & (banks[:, first, :, None] >= 0)
            clash = same_bank & (words[:, first, :, None] != words[:, second, None, :])
            if clash.any():
                group = int(np.nonzero(clash.any(axis=(1, 2)))[0][0])
                bank = int(banks[group, first][clash[group].any(axis=1)][0])
                raise BankCollisionError(
                    f"line {global_line} group {group}: lanes {first} and {second} claim bank {bank}"
                    f" at different words")


# COMPILER

def compile_pass(warp, source_size, stripes, *, src_base, sched_base, destination,
                 lead_lines=None, check_banks=True, lanes=None):
    """Compile one pass of a warp into its map stream and load schedule.

    warp(x, y) takes arrays of output coordinates and returns the source coordinates of
    those pixels in 1/64 pixel steps (integers), so the low six bits are the weights a and b.
    source_size is (width, height) of the source plane in pixels. destination is a
    Destination for the whole pass, or a list with one per stripe, in which case a DEST beat
    is placed ahead of every stripe whose destination differs from the one in force.

    A pixel with any corner of nonzero weight outside the source plane becomes a fill entry
    (value 0). Coordinates are never clamped.

    Tiles are loaded in the order the lines first need them, following the scan-line
    algorithm of "Image Cache for FPGA-based Real-time Image Warping", section III.2. Each
    stripe loads its own copy of every tile it uses, so a seam tile is read once by each
    stripe. The schedule runs across all stripes, and slots are empty only at pass start.
    Raises SlotOverflowError when more than 32 tiles are live on one line and
    BankCollisionError when two lanes of an issue group claim one bank at different words
    (unless check_banks is False, which is only meant for building the collision test case).
    A group holds lanes consecutive pixels of a line (model.LANES by default), so the
    stream is the same for every lane count and only the collision check differs.
    """
    lanes = model.lane_count(lanes)
    source_width, source_height = source_size
    tiles_x = -(-source_width // model.TILE_SIZE)
    tile_count = tiles_x * -(-source_height // model.TILE_SIZE)
    destinations = destination if isinstance(destination, list) else [destination] * len(stripes)
    if len(destinations) != len(stripes):
        raise ValueError("one destination per stripe is needed")
    for stripe in stripes:
        if stripe.x0 % 8 or stripe.width % 8 or not 8 <= stripe.width <= 256 or stripe.lines < 1:
            raise MapCompileError(f"illegal stripe {stripe}")

    # Sample the warp and find each stripe's tile lifetimes
    sampled = []
    lifetimes = []
    global_line = 0
    for index, stripe in enumerate(stripes):
        live = {}
        for line_index in range(stripe.lines):
            line = _Line(warp, source_size, stripe, line_index)
            sampled.append((index, global_line, line))
            for tile in line.tiles_in_order():
                if tile not in live:
                    live[tile] = [index, tile, global_line, global_line]
                    lifetimes.append(live[tile])
                live[tile][3] = global_line
            global_line += 1
    pass_lines = global_line
    if pass_lines >= 1 << 16:
        raise MapCompileError(f"{pass_lines} lines do not fit a pass")

    compiled = CompiledPass()
    compiled.pass_lines = pass_lines
    compiled.peak_slots, peak_line = _peak(lifetimes, pass_lines) if lifetimes else (0, 0)
    if compiled.peak_slots > model.SLOTS:
        raise SlotOverflowError(
            f"warp needs {compiled.peak_slots} slots at line {peak_line}, the cache has {model.SLOTS}")

    # Slots, load times and neighbours
    placed = _allocate(lifetimes, lead_lines)
    slot_of = {}
    for (stripe_index, tile, _, _), (slot, _) in zip(lifetimes, placed):
        slot_of[(stripe_index, tile)] = slot
        compiled.tile_reads[tile] += 1
    for (stripe_index, tile, _, _), (slot, after) in zip(lifetimes, placed):
        tx = tile % tiles_x

        def neighbour(offset_x, offset_y):
            if tx + offset_x >= tiles_x or tile + offset_y * tiles_x >= tile_count:
                return slot
            return slot_of.get((stripe_index, tile + offset_x + offset_y * tiles_x), slot)

        compiled.schedule.append(model.ScheduleEntry(
            tile=tile, slot=slot, right=neighbour(1, 0), lower=neighbour(0, 1),
            lower_right=neighbour(1, 1), after_lines=after))

    # Map stream
    compiled.stream.append(model.pass_beat(src_base, sched_base, len(compiled.schedule), pass_lines))
    current = None
    for stripe_index, stripe in enumerate(stripes):
        if destinations[stripe_index] != current:
            current = destinations[stripe_index]
            compiled.stream.append(model.dest_beat(current.base, current.stride))
        compiled.stream.append(model.stripe_beat(*stripe))

        lookup = np.full(tile_count, -1, dtype=np.int64)
        for (owner, tile), slot in slot_of.items():
            if owner == stripe_index:
                lookup[tile] = slot
        for owner, global_line, line in sampled:
            if owner != stripe_index:
                continue
            if check_banks:
                _check_banks(line, lookup, global_line, lanes)
            slots = lookup[np.maximum(line.tiles[:, 0], 0)]
            entries = ((slots << 25) | ((line.rx & 15) << 21) | ((line.ry & 15) << 17)
                       | (line.a << 11) | (line.b << 5))
            entries = np.where(line.fill, model.fill_entry(), entries)
            compiled.pixels += entries.size
            compiled.fills += int(line.fill.sum())
            for first in range(0, entries.size, model.ENTRIES):
                compiled.stream.append(model.pack_beat([int(entry) for entry in entries[first:first + model.ENTRIES]]))
    return compiled


def widest_stripes(warp, source_size, plane_width, lines):
    """The widest side-by-side stripe layout (a multiple of 8, at most 256) that fits the slots."""
    for width in range(256, 7, -8):
        stripes = stripe_layout(plane_width, lines, width)
        try:
            compile_pass(warp, source_size, stripes, src_base=0, sched_base=0,
                         destination=Destination(0, 0), check_banks=False)
        except SlotOverflowError:
            continue
        return stripes
    raise SlotOverflowError("the warp fits the slots at no stripe width")
