"""Fernbird-MCFI reference model."""

BLANK_PIXEL = 0x8010
BLANK_PAIR = 0x80108010

TYPE_START = 0x01
TYPE_CONFIG = 0x02
TYPE_STATISTICS = 0x03
TYPE_VECTOR = 0x04
PACKET_BEATS = {TYPE_START: 1, TYPE_CONFIG: 2, TYPE_STATISTICS: 2, TYPE_VECTOR: 2}

# index: (name, reset value, decode of the written word)
REGISTERS = {
    0x00: ("FRAME_BLOCKS", 171, lambda data: data & 0xFF),
    0x01: ("FRAME_STRIPS", 96, lambda data: data & 0x7F),
    0x02: ("FB_BASE", 0, lambda data: data & 0xFFFFF000),
    0x03: ("FB_SIZE", 0x00204 << 12, lambda data: data & 0xFFFFF000),
    0x04: ("FB_STRIDE", 86 << 5, lambda data: data & 0xFFE0),
    0x05: ("GAIN", 256, lambda data: data & 0x1FF),
    0x06: ("BLEND_MODE", 0, lambda data: data & 0x1),
    0x07: ("CADENCE_THRESHOLD", 0x000400, lambda data: data & 0xFFFFFF),
    0x10: ("H_ACTIVE", 683, lambda data: data & 0x7FF),
    0x11: ("H_TOTAL", 750, lambda data: data & 0x7FF),
    0x12: ("H_SYNC_START", 700, lambda data: data & 0x7FF),
    0x13: ("H_SYNC_END", 720, lambda data: data & 0x7FF),
    0x14: ("V_ACTIVE", 768, lambda data: data & 0x7FF),
    0x15: ("V_TOTAL", 790, lambda data: data & 0x7FF),
    0x16: ("V_SYNC_START", 772, lambda data: data & 0x7FF),
    0x17: ("V_SYNC_END", 776, lambda data: data & 0x7FF),
}
REGISTER_INDEX = {name: index for index, (name, _, _) in REGISTERS.items()}
RASTER_NAMES = ("H_ACTIVE", "H_TOTAL", "H_SYNC_START", "H_SYNC_END",
                "V_ACTIVE", "V_TOTAL", "V_SYNC_START", "V_SYNC_END")

# AXI read responses; both error codes have bit 1 set
RESPONSE_OKAY = 0
RESPONSE_EXOKAY = 1
RESPONSE_SLVERR = 2
RESPONSE_DECERR = 3

PHASES = {5: (0, 51, 102, 154, 205), 4: (0, 64, 128, 192)}

LUMA_TAPS = ((0, 64, 0, 0),
             (-4, 54, 16, -2),
             (-4, 36, 36, -4),
             (-2, 16, 54, -4))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# Register file

class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {name: reset for name, reset, _ in REGISTERS.values()}

    def write(self, index, data):
        if index in REGISTERS:
            name, _, decode = REGISTERS[index]
            self.values[name] = decode(data)

    def __getitem__(self, name):
        return self.values[name]

    def raster(self):
        return {name: self.values[name] for name in RASTER_NAMES}


# Cadence detector

class CadenceDetector:
    def __init__(self, region):
        self.region = region
        self.reset()

    def reset(self):
        self.field = 0
        self.position = 0
        self.count = 0

    def set_region(self, region):
        if region != self.region:
            self.region = region
            self.reset()

    def period(self):
        return 2 if self.region else 5

    def update(self, diff_same, diff_adj, threshold):
        low = (diff_adj if self.region else diff_same) < threshold
        if low and self.field == self.position:
            self.count = min(self.count + 1, 16)
        elif low:
            self.position = self.field
            self.count = 0
        elif self.field == self.position:
            self.count = 0
        self.field = (self.field + 1) % self.period()

    def confidence(self):
        return self.count


# Phase scheduler

class PhaseScheduler:
    def __init__(self, region):
        self.region = region
        self.reset()

    def reset(self):
        self.phase_index = 0
        self.film_frame = 0

    def set_region(self, region):
        if region != self.region:
            self.region = region
            self.phase_index = 0

    def divisions(self):
        return 4 if self.region else 5

    def start_frame(self, registers, confidence):
        divisions = self.divisions()
        base = registers["FB_BASE"]
        size = registers["FB_SIZE"]
        frame = {
            "prev_base": (base + (self.film_frame % 4) * size) & 0xFFFFFFFF,
            "next_base": (base + ((self.film_frame + 1) % 4) * size) & 0xFFFFFFFF,
            "phase": PHASES[divisions][self.phase_index],
            "gain": (confidence * registers["GAIN"]) >> 4,
            "phase_index": self.phase_index,
            "film_frame": self.film_frame,
            "region": self.region,
        }
        self.phase_index += 1
        if self.phase_index == divisions:
            self.phase_index = 0
            self.film_frame += 1
        return frame


# Packet parser

class PacketParser:
    """Decodes beats into packets. The caller keeps the frames."""

    def __init__(self):
        self.reset()

    def reset(self, mid_packet=False):
        """Start at a header, or drop up to s_last when the reset cut a packet at the stream port."""
        self.dropping_beats = mid_packet
        self.dropping_vectors = True
        self.header = None
        self.malformed = 0

    def abandon(self):
        self.dropping_vectors = True

    def _malformed(self, last):
        self.malformed += 1
        self.header = None
        self.dropping_beats = not last
        self.dropping_vectors = True
        return None

    def feed(self, data, last):
        """Return (type, header, payload) for a complete packet, else None."""
        if self.dropping_beats:
            if last:
                self.dropping_beats = False
            return None

        if self.header is None:
            kind = data >> 56
            if kind not in PACKET_BEATS:
                return self._malformed(last)
            if PACKET_BEATS[kind] == 1:
                if not last:
                    return self._malformed(last)
                return self._take(kind, data, None)
            if last:
                return self._malformed(last)
            self.header = data
            return None

        header = self.header
        self.header = None
        if not last:
            return self._malformed(last)
        return self._take(header >> 56, header, data)

    def _take(self, kind, header, payload):
        if kind == TYPE_START:
            self.dropping_vectors = False
        elif kind == TYPE_VECTOR and self.dropping_vectors:
            return None
        return (kind, header, payload)


def decode_vector(payload):
    return (signed(payload, 12), signed(payload >> 12, 12), (payload >> 24) & 0xF)


# Block: the stream side of the model

class Mcfi:
    """Packet stream to frame descriptors, in stream order."""

    def __init__(self, region=0):
        self.region = region
        self.registers = RegisterFile()
        self.cadence = CadenceDetector(region)
        self.scheduler = PhaseScheduler(region)
        self.parser = PacketParser()
        self.frames = []
        self.current = None
        self.threshold = self.registers["CADENCE_THRESHOLD"]
        self.axi_error = 0

    def _abandon(self):
        self.current = None
        self.parser.abandon()

    def proc_reset(self, mid_packet=False):
        self.registers.reset()
        self.cadence.reset()
        self.scheduler.reset()
        self.parser.reset(mid_packet)
        self.current = None
        self.threshold = self.registers["CADENCE_THRESHOLD"]

    def fab_reset(self):
        self.parser.reset()
        self.current = None
        self.axi_error = 0

    def read_beat(self, response):
        """A read beat taken at the pins, stale or not; its data is used as it is."""
        check(response in (RESPONSE_OKAY, RESPONSE_EXOKAY, RESPONSE_SLVERR, RESPONSE_DECERR),
              f"read response {response} is not a two-bit code")
        if response in (RESPONSE_SLVERR, RESPONSE_DECERR):
            self.axi_error = 1

    def pix_reset(self):
        self._abandon()

    def set_region(self, region):
        self.region = region
        self.cadence.set_region(region)
        self.scheduler.set_region(region)

    def feed(self, data, last, beat_index=None):
        packet = self.parser.feed(data, last)
        if packet is None:
            return
        kind, header, payload = packet

        if kind == TYPE_CONFIG:
            self.registers.write((header >> 48) & 0xFF, payload & 0xFFFFFFFF)
        elif kind == TYPE_STATISTICS:
            self.cadence.update(payload & 0xFFFFFF, (payload >> 24) & 0xFFFFFF, self.threshold)
        elif kind == TYPE_START:
            self._start_frame(beat_index)
        elif kind == TYPE_VECTOR:
            frame = self.current
            if frame is None or len(frame["vectors"]) == frame["blocks"] * frame["strips"]:
                return
            frame["vectors"].append(decode_vector(payload))

    def _start_frame(self, beat_index):
        registers = self.registers
        frame = self.scheduler.start_frame(registers, self.cadence.confidence())
        self.threshold = registers["CADENCE_THRESHOLD"]
        frame.update({
            "index": len(self.frames),
            "sof_beat": beat_index,
            "confidence": self.cadence.confidence(),
            "blocks": registers["FRAME_BLOCKS"],
            "strips": registers["FRAME_STRIPS"],
            "stride": registers["FB_STRIDE"],
            "blend_mode": registers["BLEND_MODE"],
            "raster": registers.raster(),
            "vectors": [],
        })
        self.frames.append(frame)
        self.current = frame


# Memory image

class Memory:
    """Sparse little-endian byte memory in 16-byte words."""

    def __init__(self):
        self.words = {}

    def write_pixel(self, address, value):
        word, offset = divmod(address, 16)
        data = self.words.get(word, 0)
        shift = offset * 8
        data &= ~(0xFFFF << shift)
        data |= (value & 0xFFFF) << shift
        self.words[word] = data

    def read_pixel(self, address):
        check(address % 2 == 0, "odd pixel address 0x%x" % address)
        word, offset = divmod(address, 16)
        check(word in self.words, "read of unwritten memory at 0x%x" % address)
        return (self.words[word] >> (offset * 8)) & 0xFFFF


# Vectors and windows

def scale_component(mv, gain, phase):
    scaled = (mv * gain + 128) >> 8
    previous = (scaled * phase + 128) >> 8
    return -previous, scaled - previous


def window_origin(block, offset, limit):
    return clamp(8 * block + (offset >> 2) - 1, 0, limit - 11)


def read_window(memory, base, stride, wx, wy):
    return [[memory.read_pixel(base + (wy + row) * stride + 2 * (wx + column))
             for column in range(11)] for row in range(11)]


# Fill budget

FILL_BUDGET = 1120
FILL_RESERVE = 6
FILL_EXPENSIVE = 16
FILL_EXPENSIVE_RESERVE = 7
FILL_SURCHARGE = 10


def window_tiles(wx, wy):
    """Tiles that the hit check compares for a window, as (tx, ty)."""
    columns = (wx >> 4, (wx >> 4) + 1) if wx % 16 >= 6 else (wx >> 4,)
    return [(tx, ty) for ty in range(wy >> 1, (wy >> 1) + 6) for tx in columns]


def block_windows(frame, bx, by, vector):
    """Top-left pixels of the previous and next windows of a block."""
    mvx, mvy, _ = vector
    previous_x, next_x = scale_component(mvx, frame["gain"], frame["phase"])
    previous_y, next_y = scale_component(mvy, frame["gain"], frame["phase"])
    return [(window_origin(bx, offset_x, 8 * frame["blocks"]), window_origin(by, offset_y, 8 * frame["strips"]))
            for offset_x, offset_y in ((previous_x, previous_y), (next_x, next_y))]


def allocate_tiles(tags, windows):
    """Allocate the tiles of a block's windows that miss in the entries; return their number."""
    return len(allocate_entries(tags, windows))


def allocate_entries(tags, windows):
    """Allocate the tiles of a block's windows that miss in the entries; return those entries."""
    allocated = []
    for which, (wx, wy) in enumerate(windows):
        for tx, ty in window_tiles(wx, wy):
            entry = (which, ty % 8, tx % 8)
            if tags.get(entry) != (tx, ty):
                tags[entry] = (tx, ty)
                allocated.append(entry)
    return allocated


def covered_entries(windows):
    """Entries that a block's windows cover, and so pin until the block has issued."""
    return {(which, ty % 8, tx % 8) for which, (wx, wy) in enumerate(windows) for tx, ty in window_tiles(wx, wy)}


def charge(allocated, recent):
    """Tiles charged for a check: its allocations, and the surcharge when one of them takes an entry
    that one of the four blocks checked before it covers, so that the check may wait for that block."""
    waits = any(entry in covered for covered in recent for entry in allocated)
    return len(allocated) + (FILL_SURCHARGE if waits else 0)


def continues(window, earlier):
    """A window continues an earlier block's when it starts up to two tile columns right and one tile row apart."""
    return 0 <= (window[0] >> 4) - (earlier[0] >> 4) <= 2 and abs((window[1] >> 1) - (earlier[1] >> 1)) <= 1


def fetched_vectors(frame, vectors):
    """Vectors as the fetch engine uses them: a block whose misses would overrun its strip's budget takes (0, 0)."""
    blocks = frame["blocks"]
    tags = {}
    recent = []
    spent = 0
    fetched = []
    for number, vector in enumerate(vectors):
        by, bx = divmod(number, blocks)
        if bx == 0:
            spent = 0
            history = []
        left = blocks - 1 - bx
        trial = dict(tags)
        windows = block_windows(frame, bx, by, vector)
        allocated = allocate_entries(trial, windows)
        cost = charge(allocated, recent)
        scattered = history and not all(any(continues(window, earlier[which]) for earlier in history)
                                        for which, window in enumerate(windows))
        expensive = len(allocated) > FILL_EXPENSIVE or scattered
        over = spent + cost + FILL_RESERVE * left > FILL_BUDGET
        expensive_over = expensive and spent + cost + FILL_SURCHARGE + FILL_EXPENSIVE_RESERVE * left > FILL_BUDGET
        history = [windows] + history[:1]
        if over or expensive_over:
            vector = (0, 0, vector[2])
            windows = block_windows(frame, bx, by, vector)
            trial = dict(tags)
            cost = charge(allocate_entries(trial, windows), recent)
        tags = trial
        recent = [covered_entries(windows)] + recent[:3]
        spent += cost
        fetched.append(vector)
    return fetched


# Interpolators

def interpolate_luma(window, x, y, fx, fy):
    horizontal = LUMA_TAPS[fx]
    vertical = LUMA_TAPS[fy]
    rows = [sum(horizontal[tap] * (window[y + row][x + tap] & 0xFF) for tap in range(4))
            for row in range(4)]
    total = sum(vertical[row] * rows[row] for row in range(4))
    return clamp((total + 2048) >> 12, 0, 255)


def interpolate_chroma(window, wx, x, y, fx, fy):
    first = x + 1 if (wx + x + 1) % 2 == x % 2 else x
    weight = 4 * (x + 1 - first) + fx
    rows = [(8 - weight) * (window[y + row][first] >> 8) + weight * (window[y + row][first + 2] >> 8)
            for row in (1, 2)]
    total = (4 - fy) * rows[0] + fy * rows[1]
    return (total + 16) >> 5


# Blender

def blend(previous_luma, previous_chroma, next_luma, next_chroma, confidence, gain, phase, mode):
    phase_weight = (phase + 2) >> 2
    near_weight = 64 if phase_weight >= 32 else 0
    difference = abs(previous_luma - next_luma)
    reliability = min(confidence + 1, 16 - min(16, difference >> 3))
    motion_weight = (reliability * phase_weight + (16 - reliability) * near_weight + 8) >> 4
    fallback_weight = phase_weight if mode else near_weight
    weight = (gain * motion_weight + (256 - gain) * fallback_weight + 128) >> 8
    luma = (previous_luma * (64 - weight) + next_luma * weight + 32) >> 6
    chroma = (previous_chroma * (64 - weight) + next_chroma * weight + 32) >> 6
    return (chroma << 8) | luma


# Frame rendering

def render_block(memory, frame, bx, by, vector):
    mvx, mvy, confidence = vector
    width = 8 * frame["blocks"]
    height = 8 * frame["strips"]
    previous_x, next_x = scale_component(mvx, frame["gain"], frame["phase"])
    previous_y, next_y = scale_component(mvy, frame["gain"], frame["phase"])

    predictions = []
    for base, offset_x, offset_y in ((frame["prev_base"], previous_x, previous_y),
                                     (frame["next_base"], next_x, next_y)):
        wx = window_origin(bx, offset_x, width)
        wy = window_origin(by, offset_y, height)
        window = read_window(memory, base, frame["stride"], wx, wy)
        fx = offset_x & 3
        fy = offset_y & 3
        predictions.append([[(interpolate_luma(window, x, y, fx, fy),
                              interpolate_chroma(window, wx, x, y, fx, fy))
                             for x in range(8)] for y in range(8)])

    previous, following = predictions
    return [[blend(previous[y][x][0], previous[y][x][1], following[y][x][0], following[y][x][1],
                   confidence, frame["gain"], frame["phase"], frame["blend_mode"])
             for x in range(8)] for y in range(8)]


def render_frame(memory, frame, vectors):
    blocks = frame["blocks"]
    strips = frame["strips"]
    check(len(vectors) == blocks * strips, "frame needs %d vectors" % (blocks * strips))
    check(0 <= frame["gain"] <= 256, "gain %d beyond 1.0" % frame["gain"])
    picture = [[0] * (8 * blocks) for _ in range(8 * strips)]
    for number, vector in enumerate(fetched_vectors(frame, vectors)):
        by, bx = divmod(number, blocks)
        block = render_block(memory, frame, bx, by, vector)
        for y in range(8):
            picture[8 * by + y][8 * bx:8 * bx + 8] = block[y]
    return picture


# Strip buffer

class StripBuffer:
    """In-place strip buffer with the writer's and reader's modular accumulators."""

    BANK_SLOTS = 512
    BANKS = 3

    def __init__(self, blocks):
        self.blocks = blocks
        self.elements = 8 * blocks
        self.modulus = self.elements - 1
        check(self.elements <= self.BANK_SLOTS * self.BANKS, "strip of %d elements" % self.elements)
        self.slots = [None] * self.elements
        self.unread = [False] * self.elements
        self.writer_strip = 0
        self.writer_element = 0
        self.writer_stride = 1
        self.writer_address = 0
        self.reader_strip = 0
        self.reader_element = 0
        self.reader_stride = 8 % self.modulus
        self.reader_address = 0

    def _next(self, address, stride):
        address += stride
        return address - self.modulus if address >= self.modulus else address

    def slot_location(self, slot):
        return slot // self.BANK_SLOTS, slot % self.BANK_SLOTS

    def write_slot(self):
        if self.writer_element == self.elements - 1:
            return self.elements - 1
        return self.writer_address

    def read_slot(self):
        if self.reader_element == self.elements - 1:
            return self.elements - 1
        return self.reader_address

    def write_element_for(self, raster_element):
        if raster_element == self.elements - 1:
            return self.elements - 1
        return 8 * raster_element % self.modulus

    def can_write(self):
        if self.writer_strip == 0:
            return True
        taken = self.reader_element if self.reader_strip == self.writer_strip - 1 else (
            self.elements if self.reader_strip >= self.writer_strip else 0)
        return self.writer_element < taken

    def can_read(self):
        if self.reader_strip < self.writer_strip:
            return True
        if self.reader_strip > self.writer_strip:
            return False
        return self.write_element_for(self.reader_element) < self.writer_element

    def write(self, data):
        strip, element = self.writer_strip, self.writer_element
        slot = self.write_slot()
        expected = self.elements - 1 if element == self.elements - 1 else (
            element * pow(8, strip, self.modulus) % self.modulus)
        check(slot == expected, "writer slot %d, formula %d" % (slot, expected))
        check(not self.unread[slot], "strip %d element %d overwrites unread slot %d" % (strip, element, slot))
        self.slots[slot] = (strip, element, data)
        self.unread[slot] = True

        self.writer_address = self._next(self.writer_address, self.writer_stride)
        self.writer_element += 1
        if self.writer_element == self.elements:
            self.writer_element = 0
            self.writer_address = 0
            self.writer_stride = self.writer_stride * 8 % self.modulus
            self.writer_strip += 1

    def read(self):
        strip, element = self.reader_strip, self.reader_element
        slot = self.read_slot()
        expected = self.elements - 1 if element == self.elements - 1 else (
            element * pow(8, strip + 1, self.modulus) % self.modulus)
        check(slot == expected, "reader slot %d, formula %d" % (slot, expected))
        content = self.slots[slot]
        wanted = (strip, self.write_element_for(element))
        check(self.unread[slot] and content is not None and content[:2] == wanted,
              "strip %d raster element %d reads slot %d holding %s, wanted %s"
              % (strip, element, slot, content and content[:2], wanted))
        self.unread[slot] = False

        self.reader_address = self._next(self.reader_address, self.reader_stride)
        self.reader_element += 1
        if self.reader_element == self.elements:
            self.reader_element = 0
            self.reader_address = 0
            self.reader_stride = self.reader_stride * 8 % self.modulus
            self.reader_strip += 1
        return content[2]


def block_elements(picture, strip, blocks):
    """Elements of one strip in block order: element i = 8 * column + row."""
    elements = []
    for column in range(blocks):
        for row in range(8):
            line = picture[8 * strip + row]
            elements.append(tuple(line[8 * column:8 * column + 8]))
    return elements


def pass_strip_buffer(picture, blocks, strips, random_source):
    """Send a frame through the strip buffer in a random legal order; return its lines."""
    buffer = StripBuffer(blocks)
    pending = [block_elements(picture, strip, blocks) for strip in range(strips)]
    lines = [[] for _ in range(8 * strips)]
    elements = 8 * blocks

    while buffer.reader_strip < strips:
        writable = buffer.writer_strip < strips and buffer.can_write()
        readable = buffer.can_read()
        check(writable or readable, "strip buffer deadlock at strip %d" % buffer.reader_strip)
        if writable and (not readable or random_source() & 1):
            buffer.write(pending[buffer.writer_strip][buffer.writer_element])
        else:
            strip, element = buffer.reader_strip, buffer.reader_element
            row, _ = divmod(element, blocks)
            lines[8 * strip + row].extend(buffer.read())

    check(all(len(line) == elements for line in lines), "strip buffer lost elements")
    return lines


# Raster output

def raster_pairs(picture, blocks, strips, raster):
    """Expected pix_data of every active pair of one displayed frame."""
    pairs = []
    width = 8 * blocks
    for line in range(raster["V_ACTIVE"]):
        for pair in range(raster["H_ACTIVE"]):
            if line < 8 * strips and 2 * pair + 1 < width:
                row = picture[line]
                pairs.append(row[2 * pair] | (row[2 * pair + 1] << 16))
            else:
                pairs.append(BLANK_PAIR)
    return pairs


def late_frame_may_show(expected, shown, raster):
    """Whether a frame still unfinished at the frame start event may show these pairs.

    Every element of four pairs is shown whole or blank, and the elements that
    were not read before the event stay blank, the frame's last element among them.
    """
    width = raster["H_ACTIVE"]
    if len(shown) != len(expected):
        return False
    pictured = [index for index, pair in enumerate(expected) if pair != BLANK_PAIR]
    if pictured and shown[pictured[-1]] != BLANK_PAIR:
        return False
    for line in range(len(expected) // width):
        for element in range(width // 4):
            group = range(line * width + 4 * element, line * width + 4 * element + 4)
            blank = [shown[index] == BLANK_PAIR for index in group if expected[index] != BLANK_PAIR]
            if any(blank) and not all(blank):
                return False
            if not any(blank) and any(shown[index] != expected[index] for index in group):
                return False
    return True


def display_frame(memory, frame, vectors, random_source):
    """Render a frame, pass it through the strip buffer and give its displayed pairs."""
    picture = render_frame(memory, frame, vectors)
    lines = pass_strip_buffer(picture, frame["blocks"], frame["strips"], random_source)
    check(lines == picture, "strip buffer output differs from the rendered frame")
    return raster_pairs(lines, frame["blocks"], frame["strips"], frame["raster"])


def check_strip_addressing(blocks, strips, random_source, orders=("writer", "reader", "random")):
    """Replay the strip buffer for one width with writer-first, reader-first and random orders."""
    for order in orders:
        buffer = StripBuffer(blocks)
        while buffer.reader_strip < strips:
            writable = buffer.writer_strip < strips and buffer.can_write()
            readable = buffer.can_read()
            check(writable or readable, "deadlock, B = %d" % blocks)
            if order == "writer":
                choose_write = writable
            elif order == "reader":
                choose_write = not readable
            else:
                choose_write = writable and (not readable or random_source() & 1)
            if choose_write:
                buffer.write((buffer.writer_strip, buffer.writer_element))
            else:
                strip = buffer.reader_strip
                data = buffer.read()
                check(data[0] == strip, "strip mismatch")
