from collections import Counter, namedtuple

import numpy as np

LANES = 4
LANE_COUNTS = (3, 4)
ENTRIES = 4                   # map entries in a beat, at both lane counts
SLOTS = 32
BANKS = 16
TILE_SIZE = 16
TILE_BYTES = 512
TILE_BEATS = 32
PIXEL_MASK = 0xFFF
ENTRY_MASK = 0xFFFFFFFF
WORD_MASK = (1 << 128) - 1

KIND_PIXEL = 0
KIND_FILL = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

OPCODE_PASS = 1
OPCODE_DEST = 2
OPCODE_STRIPE = 3

# Corner order is I00, I01, I10, I11 as (dx, dy)
CORNERS = ((0, 0), (1, 0), (0, 1), (1, 1))


# INTERPOLATION

def interpolate(i00, i01, i10, i11, a, b):
    top = (64 - a) * i00 + a * i01
    bottom = (64 - a) * i10 + a * i11
    return ((64 - b) * top + b * bottom + 2048) >> 12


def corner_weights(a, b):
    return ((64 - a) * (64 - b), a * (64 - b), (64 - a) * b, a * b)


def interpolate_from(read, a, b):
    """Interpolate with read(dx, dy) called only for corners of nonzero weight."""
    weights = corner_weights(a, b)
    total = 0
    for (dx, dy), weight in zip(CORNERS, weights):
        if weight:
            total += weight * read(dx, dy)
    return (total + 2048) >> 12


# QUADS, BANKS AND WORDS

def quad_of(x, y):
    return x >> 1, y >> 1


def bank_of(qx, qy):
    return (qx % 4) + 4 * (qy % 4)


def word_of(slot, qx, qy):
    return 4 * slot + 2 * (qy // 4) + qx // 4


def neighbour_slot(slot, neighbours, cross_x, cross_y):
    right, lower, lower_right = neighbours
    if cross_x and cross_y:
        return lower_right
    if cross_x:
        return right
    if cross_y:
        return lower
    return slot


def quad_window(slot, ox, oy, neighbours):
    """The four quads (slot, qx, qy) of the window of reference pixel (ox, oy)."""
    qx, qy = quad_of(ox, oy)
    window = []
    for dx, dy in CORNERS:
        x, y = qx + dx, qy + dy
        window.append((neighbour_slot(slot, neighbours, x == 8, y == 8), x % 8, y % 8))
    return window


def corner_location(slot, ox, oy, dx, dy, neighbours):
    """Slot and in-tile pixel position of corner (dx, dy) of reference pixel (ox, oy)."""
    x, y = ox + dx, oy + dy
    return neighbour_slot(slot, neighbours, x == TILE_SIZE, y == TILE_SIZE), x % TILE_SIZE, y % TILE_SIZE


def entry_claims(slot, ox, oy, a, b, neighbours):
    """Bank to word map of the quads that hold a corner of nonzero weight."""
    claims = {}
    for (dx, dy), weight in zip(CORNERS, corner_weights(a, b)):
        if weight:
            corner_slot, x, y = corner_location(slot, ox, oy, dx, dy, neighbours)
            qx, qy = quad_of(x, y)
            claims[bank_of(qx, qy)] = word_of(corner_slot, qx, qy)
    return claims


def lane_count(lanes=None):
    lanes = LANES if lanes is None else lanes
    if lanes not in LANE_COUNTS:
        raise ValueError(f"the engine is built for {' or '.join(map(str, LANE_COUNTS))} lanes, not {lanes}")
    return lanes


def group_sizes(width, lanes=None):
    """Entries in each issue group of a line. The last group is short when lanes does not divide width."""
    lanes = lane_count(lanes)
    return [lanes] * (width // lanes) + ([width % lanes] if width % lanes else [])


def bank_losers(claims):
    """For each lane's claims, whether it lost a bank. Each bank goes to the lowest lane claiming it."""
    granted = {}
    for lane_claims in claims:
        for bank, word in lane_claims.items():
            granted.setdefault(bank, word)
    return [any(granted[bank] != word for bank, word in lane_claims.items()) for lane_claims in claims]


# BIT FIELDS

def _put(value, lsb, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    return value << lsb


def _get(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# MAP STREAM ENTRIES

PIXEL_FIELDS = (("slot", 25, 5), ("ox", 21, 4), ("oy", 17, 4), ("a", 11, 6), ("b", 5, 6))

Entry = namedtuple("Entry", "kind slot ox oy a b")


def pixel_entry(slot, ox, oy, a, b):
    values = dict(slot=slot, ox=ox, oy=oy, a=a, b=b)
    entry = KIND_PIXEL << 30
    for name, lsb, width in PIXEL_FIELDS:
        entry |= _put(values[name], lsb, width, name)
    return entry


def fill_entry():
    return KIND_FILL << 30


def decode_entry(entry):
    return Entry(entry >> 30, *(_get(entry, lsb, width) for _, lsb, width in PIXEL_FIELDS))


def pack_beat(entries):
    if len(entries) != ENTRIES:
        raise ValueError(f"a beat holds {ENTRIES} entries, got {len(entries)}")
    beat = 0
    for index, entry in enumerate(entries):
        beat |= (entry & ENTRY_MASK) << (32 * index)
    return beat


def unpack_beat(beat):
    return [(beat >> (32 * index)) & ENTRY_MASK for index in range(ENTRIES)]


# CONFIGURATION BEATS

# (name, lsb, width, alignment bits) of each payload field
CONFIG_FIELDS = {
    OPCODE_PASS: (("src_base", 4, 31, 9), ("sched_base", 35, 36, 4),
                  ("sched_len", 71, 16, 0), ("pass_lines", 87, 16, 0)),
    OPCODE_DEST: (("dst_base", 4, 36, 4), ("dst_stride", 40, 16, 0)),
    OPCODE_STRIPE: (("x0", 4, 16, 0), ("y0", 20, 16, 0), ("width", 36, 9, 0), ("lines", 45, 16, 0)),
}


def config_beat(payload):
    entries = [(KIND_CONFIG << 30) | _get(payload, 30 * index, 30) for index in range(ENTRIES)]
    return pack_beat(entries)


def config_payload(beat):
    payload = 0
    for index, entry in enumerate(unpack_beat(beat)):
        payload |= (entry & 0x3FFFFFFF) << (30 * index)
    return payload


def encode_config(opcode, **values):
    payload = opcode
    for name, lsb, width, align in CONFIG_FIELDS[opcode]:
        value = values[name]
        if value % (1 << align):
            raise ValueError(f"{name} = {value:#x} is not {1 << align}-byte aligned")
        payload |= _put(value >> align, lsb, width, name)
    return config_beat(payload)


def pass_beat(src_base, sched_base, sched_len, pass_lines):
    return encode_config(OPCODE_PASS, src_base=src_base, sched_base=sched_base,
                         sched_len=sched_len, pass_lines=pass_lines)


def dest_beat(dst_base, dst_stride):
    return encode_config(OPCODE_DEST, dst_base=dst_base, dst_stride=dst_stride)


def stripe_beat(x0, y0, width, lines):
    if x0 % 8 or width % 8 or not 8 <= width <= 256 or lines < 1:
        raise ValueError(f"illegal stripe x0={x0} width={width} lines={lines}")
    return encode_config(OPCODE_STRIPE, x0=x0, y0=y0, width=width, lines=lines)


def decode_config(beat):
    """Opcode and field values of a configuration beat (None for a reserved opcode)."""
    payload = config_payload(beat)
    opcode = payload & 0xF
    if opcode not in CONFIG_FIELDS:
        return opcode, None
    return opcode, {name: _get(payload, lsb, width) << align
                    for name, lsb, width, align in CONFIG_FIELDS[opcode]}


def beat_kind(beat):
    """'config', 'pixel' or 'malformed'."""
    kinds = {entry >> 30 for entry in unpack_beat(beat)}
    if kinds == {KIND_CONFIG}:
        return "config"
    if kinds <= {KIND_PIXEL, KIND_FILL}:
        return "pixel"
    return "malformed"


# LOAD SCHEDULE

SCHEDULE_FIELDS = (("tile", 0, 24), ("slot", 24, 5), ("right", 29, 5), ("lower", 34, 5),
                   ("lower_right", 39, 5), ("after_lines", 44, 16))

ScheduleEntry = namedtuple("ScheduleEntry", [name for name, _, _ in SCHEDULE_FIELDS])


def encode_schedule_entry(entry):
    value = 0
    for name, lsb, width in SCHEDULE_FIELDS:
        value |= _put(getattr(entry, name), lsb, width, name)
    return value


def decode_schedule_entry(value):
    return ScheduleEntry(*(_get(value, lsb, width) for _, lsb, width in SCHEDULE_FIELDS))


def schedule_words(entries):
    encoded = [encode_schedule_entry(entry) for entry in entries]
    if len(encoded) % 2:
        encoded.append(0)
    return [encoded[k] | (encoded[k + 1] << 64) for k in range(0, len(encoded), 2)]


def read_schedule(memory, sched_base, sched_len):
    entries = []
    for index in range(sched_len):
        word = memory.get((sched_base >> 4) + index // 2, 0)
        entries.append(decode_schedule_entry((word >> (64 * (index % 2))) & ((1 << 64) - 1)))
    return entries


# TILES AND PLANES

def tile_words(pixels):
    """The 32 words of a 16x16 tile given as pixels[y][x] (16-bit containers)."""
    words = []
    for beat in range(TILE_BEATS):
        word = 0
        for half in range(2):
            quad = 2 * beat + half
            qx, qy = quad % 8, quad // 8
            for index, (dx, dy) in enumerate(CORNERS):
                word |= int(pixels[2 * qy + dy][2 * qx + dx]) << (64 * half + 16 * index)
        words.append(word)
    return words


def words_tile(words):
    pixels = np.zeros((TILE_SIZE, TILE_SIZE), dtype=np.int64)
    for beat, word in enumerate(words):
        for half in range(2):
            quad = 2 * beat + half
            qx, qy = quad % 8, quad // 8
            for index, (dx, dy) in enumerate(CORNERS):
                pixels[2 * qy + dy, 2 * qx + dx] = (word >> (64 * half + 16 * index)) & 0xFFFF
    return pixels


def plane_tiles(plane):
    """Tiles of a plane (rows x columns, both multiples of 16) in row-major tile order."""
    rows, columns = plane.shape
    if rows % TILE_SIZE or columns % TILE_SIZE:
        raise ValueError(f"plane {columns}x{rows} is not a whole number of tiles")
    tiles = []
    for ty in range(rows // TILE_SIZE):
        for tx in range(columns // TILE_SIZE):
            tiles.append(plane[16 * ty:16 * ty + 16, 16 * tx:16 * tx + 16])
    return tiles


def load_plane(memory, src_base, plane):
    for tile, pixels in enumerate(plane_tiles(plane)):
        for beat, word in enumerate(tile_words(pixels)):
            memory[(src_base + TILE_BYTES * tile) // 16 + beat] = word


def output_address(dst_base, dst_stride, x0, y0, line, x):
    return dst_base + 16 * dst_stride * (y0 + line) + 2 * (x0 + x)


# TRANSACTION MODEL

class CaseResult:
    def __init__(self):
        self.words = {}               # destination word index -> value
        self.masks = {}               # destination word index -> checked bits
        self.tile_reads = Counter()   # tile byte address -> bursts
        self.pass_errors = []
        self.undefined_reads = 0      # nonzero-weight corners read from an empty slot
        self.collisions = 0
        self.malformed = 0


class TransactionModel:
    """Pass-level behaviour of the engine: what is written, what is read, what is flagged.

    Every beat is taken in stream order and every line completes before the next one starts,
    so the model says nothing about timing. A load becomes visible to line y when its
    after_lines is at most y, which is what the issue rule guarantees for a valid schedule.
    The lane count changes only which entries share a group, and so which bank claims collide.
    """

    def __init__(self, memory, lanes=None):
        self.memory = memory
        self.lanes = lane_count(lanes)
        self.result = CaseResult()
        self.open = False

    def reset(self):
        """Engine reset: the open pass and every slot are forgotten, memory is kept."""
        self.open = False

    def run(self, stream):
        for beat in stream:
            self.beat(beat)
        return self.result

    def beat(self, beat):
        kind = beat_kind(beat)
        if not self.open:
            if kind == "config" and decode_config(beat)[0] == OPCODE_PASS:
                self._open_pass(decode_config(beat)[1])
            return
        if kind == "config":
            self._config(beat)
        elif kind == "pixel":
            self._pixels(beat)
        else:
            self._malformed()

    def _malformed(self):
        self.error = True
        self.result.malformed += 1

    # PASS CONTROL

    def _open_pass(self, fields):
        self.open = True
        self.error = False
        self.src_base = fields["src_base"]
        self.pass_lines = fields["pass_lines"]
        self.destination = None
        self.stripe = None
        self.stripe_line = 0
        self._start_line()
        self.line = 0
        self.slot_tiles = [None] * SLOTS
        self.slot_neighbours = [(0, 0, 0)] * SLOTS

        # The loader checks each entry when it is accepted, so every entry ahead of the first
        # failing one is still loaded. After a failure no pixel entry of the pass is defined.
        schedule = read_schedule(self.memory, fields["sched_base"], fields["sched_len"])
        self.loads = []
        self.schedule_failed = False
        for entry in schedule:
            if entry.after_lines >= self.pass_lines or (
                    self.loads and entry.after_lines < self.loads[-1].after_lines):
                self.schedule_failed = True
                self.error = True
                break
            self.loads.append(entry)
        self.next_load = 0

    def _close_pass(self):
        self._apply_loads(self.pass_lines)
        self.result.pass_errors.append(self.error)
        self.open = False

    def _apply_loads(self, line):
        while self.next_load < len(self.loads) and self.loads[self.next_load].after_lines <= line:
            entry = self.loads[self.next_load]
            address = self.src_base + TILE_BYTES * entry.tile
            words = [self.memory.get(address // 16 + beat, 0) for beat in range(TILE_BEATS)]
            self.slot_tiles[entry.slot] = words_tile(words) & PIXEL_MASK
            self.slot_neighbours[entry.slot] = (entry.right, entry.lower, entry.lower_right)
            self.result.tile_reads[address] += 1
            self.next_load += 1

    def _config(self, beat):
        opcode, fields = decode_config(beat)
        if opcode == OPCODE_DEST:
            self.destination = (fields["dst_base"], fields["dst_stride"])
        elif opcode == OPCODE_STRIPE and (self.stripe is None or self.stripe_line == self.stripe["lines"]):
            self.stripe = dict(fields, destination=self.destination)
            self.stripe_line = 0
            self._start_line()
        else:
            self._malformed()

    # PIXEL BEATS

    def _start_line(self):
        self.line_beat = 0
        self.line_pixel = 0
        self.waiting = []             # entries of the line not yet in a group

    def _pixels(self, beat):
        stripe = self.stripe
        if stripe is None or self.stripe_line == stripe["lines"]:
            self._malformed()
            return
        self._apply_loads(self.line)
        self.waiting.extend(unpack_beat(beat))
        self.line_beat += 1
        line_end = ENTRIES * self.line_beat >= stripe["width"]

        # Groups of the line, the last one short at the line end
        while len(self.waiting) >= self.lanes or (line_end and self.waiting):
            group, self.waiting = self.waiting[:self.lanes], self.waiting[self.lanes:]
            self._issue_group(group)

        if line_end:
            self._start_line()
            self.stripe_line += 1
            self.line += 1
            if self.line == self.pass_lines:
                self._close_pass()

    def _issue_group(self, group):
        stripe = self.stripe
        dst_base, dst_stride = stripe["destination"] or (0, 0)
        for value in self._interpolate_group(group):
            self._write_pixel(output_address(dst_base, dst_stride, stripe["x0"], stripe["y0"],
                                             self.stripe_line, self.line_pixel), value)
            self.line_pixel += 1

    def _interpolate_group(self, entries):
        entries = [decode_entry(entry) for entry in entries]
        claims = [entry_claims(entry.slot, entry.ox, entry.oy, entry.a, entry.b, self.slot_neighbours[entry.slot])
                  if entry.kind == KIND_PIXEL else {} for entry in entries]

        values = []
        for entry, lost in zip(entries, bank_losers(claims)):
            if entry.kind == KIND_FILL:
                values.append(0)
            elif lost:
                self.result.collisions += 1
                self.error = True
                values.append(None)
            elif self.schedule_failed:
                values.append(None)
            else:
                values.append(self._interpolate_entry(entry, self.slot_neighbours[entry.slot]))
        return values

    def _interpolate_entry(self, entry, neighbours):
        def read(dx, dy):
            slot, x, y = corner_location(entry.slot, entry.ox, entry.oy, dx, dy, neighbours)
            tile = self.slot_tiles[slot]
            if tile is None:
                raise LookupError
            return int(tile[y, x])

        try:
            return interpolate_from(read, entry.a, entry.b)
        except LookupError:
            self.result.undefined_reads += 1
            return None

    def _write_pixel(self, address, value):
        index, shift = address >> 4, 16 * ((address >> 1) & 7)
        field = 0xFFFF << shift
        word = self.result.words.get(index, 0) & ~field
        mask = self.result.masks.get(index, 0) & ~field
        if value is not None:
            word |= value << shift
            mask |= field
        self.result.words[index] = word
        self.result.masks[index] = mask


def run_stream(stream, memory, lanes=None):
    return TransactionModel(memory, lanes).run(stream)


# THROUGHPUT ESTIMATE

def issue_items(stream, lanes=None):
    """The stream in the fetcher's issue order.

    Yields (beat, None, False) for a beat that is not a pixel beat and (None, entries, line_end)
    for each group of pixel entries. Pixel beats ahead of any STRIPE beat count as lines of one beat.
    """
    lanes = lane_count(lanes)
    width = 0
    received = 0
    waiting = []
    for beat in stream:
        kind = beat_kind(beat)
        if kind != "pixel":
            if kind == "config":
                opcode, fields = decode_config(beat)
                if opcode == OPCODE_STRIPE:
                    width = fields["width"]
                    received = 0
                    waiting = []
            yield beat, None, False
            continue
        waiting.extend(unpack_beat(beat))
        received += ENTRIES
        line_end = received >= width
        while len(waiting) > lanes or (len(waiting) == lanes and not line_end):
            yield None, waiting[:lanes], False
            waiting = waiting[lanes:]
        if line_end:
            if width and len(waiting) != width % lanes and len(waiting) != lanes:
                raise ValueError(f"a line of {width} pixels left {len(waiting)} entries for its last group")
            yield None, waiting, True
            received = 0
            waiting = []


def ideal_cycles(stream, lanes=None):
    """Issue cycles of the pixel groups of a stream with no stall, one group a cycle."""
    return sum(1 for _, group, _ in issue_items(stream, lanes) if group is not None)


def estimate_cycles(stream, memory, read_latency=20, lanes=None):
    """Cycle estimate of a stream with every port always ready.

    One group or configuration beat a cycle, in-order loads, one read data beat a cycle shared
    by schedule and tile bursts, pending bits cleared one cycle after the last tile beat.
    Returns the cycle of the first and last output line completions and the number of stalled
    issue cycles after the first line of each pass. This is an estimate for sizing the cases,
    not a reference.
    """
    cycle = 0
    first_line_done = None
    last_line_done = 0
    stalls = 0
    items = list(issue_items(stream, lanes))
    position = 0
    data_free = 0
    while position < len(items):
        beat = items[position][0]
        opcode, fields = decode_config(beat) if beat is not None and beat_kind(beat) == "config" else (None, None)
        if opcode != OPCODE_PASS:
            position += 1
            cycle += 1
            continue

        # Pass setup and schedule fetch
        schedule = read_schedule(memory, fields["sched_base"], fields["sched_len"])
        pass_lines = fields["pass_lines"]
        valid = 0
        while valid < len(schedule) and schedule[valid].after_lines < pass_lines and (
                valid == 0 or schedule[valid].after_lines >= schedule[valid - 1].after_lines):
            valid += 1
        arrival = [max(cycle + read_latency, data_free) + index // 2 for index in range(len(schedule))]
        data_free = max(data_free, (arrival[-1] + 1) if arrival else cycle)
        position += 1
        cycle += 1

        pending = [None] * SLOTS           # after_lines of the pending load
        done_at = [0] * SLOTS              # cycle from which the slot's load is complete
        neighbours = [(0, 0, 0)] * SLOTS
        staged = [(0, 0, 0)] * SLOTS
        accepted = 0
        started = 0
        lines_read = 0
        line = 0
        progress = cycle
        while line < pass_lines and position < len(items):
            if cycle - progress > 100000:
                raise RuntimeError(f"estimate stuck at line {line} of a pass")

            # Loader
            released = accepted == valid < len(schedule)
            if accepted < valid and arrival[accepted] <= cycle:
                entry = schedule[accepted]
                if pending[entry.slot] is None:
                    pending[entry.slot] = entry.after_lines
                    staged[entry.slot] = (entry.right, entry.lower, entry.lower_right)
                    done_at[entry.slot] = None
                    accepted += 1
            if started < accepted and schedule[started].after_lines <= lines_read:
                entry = schedule[started]
                neighbours[entry.slot] = staged[entry.slot]
                data_free = max(cycle + read_latency, data_free) + TILE_BEATS
                done_at[entry.slot] = data_free + 1
                started += 1
            for slot in range(SLOTS):
                if pending[slot] is not None and done_at[slot] is not None and done_at[slot] <= cycle:
                    pending[slot] = None

            # Issue
            beat, group, line_end = items[position]
            if group is None:
                position += 1
                cycle += 1
                continue
            ready = released or accepted == valid or schedule[accepted].after_lines > line
            if ready and not released:
                for entry in map(decode_entry, group):
                    if entry.kind != KIND_PIXEL:
                        continue
                    for (dx, dy), weight in zip(CORNERS, corner_weights(entry.a, entry.b)):
                        if not weight:
                            continue
                        slot = corner_location(entry.slot, entry.ox, entry.oy, dx, dy,
                                               neighbours[entry.slot])[0]
                        if pending[slot] is not None and pending[slot] <= line:
                            ready = False
            if ready:
                progress = cycle
                position += 1
                if line_end:
                    line += 1
                    lines_read = line
                    last_line_done = cycle
                    if first_line_done is None:
                        first_line_done = cycle
            elif line > 0:
                stalls += 1
            cycle += 1
        while started < accepted:
            data_free = max(cycle + read_latency, data_free) + TILE_BEATS
            started += 1
    return first_line_done, last_line_done, stalls
