#!/usr/bin/env python3
"""Fernbird-MCFI test case generator."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mcfi_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

POISON = 0xDEADBEEF_DEADBEEF_DEADBEEF_DEADBEEF
STREAM_BEATS = 8192
MEMORY_WORDS = 32768
EXPECTED_WORDS = 131072
FRAME_WORDS = 4
EVENT_WORDS = 4
MAX_FRAMES = 64
MAX_EVENTS = 32
STATIC_TIME = 7
REGION_TIME_STEP = 20

# event kinds and their fields, as the testbench decodes them
EVENT_RESET = 1
EVENT_REGION = 2
EVENT_STALL = 3
EVENT_RASTER = 4
EVENT_SCAN = 5
EVENT_RESPONSE = 6
TRIGGER_DELAY = 0
TRIGGER_BEAT = 1
TRIGGER_READ = 2
TRIGGER_FRAME_EVENT = 3
TRIGGER_MID_BURST = 4
TRIGGER_ADDRESS_WAIT = 5
TRIGGER_BEFORE_EDGE = 6
TRIGGER_BEFORE_EVENT = 7
RESET_PROC = 1
RESET_FAB = 2
RESET_PIX = 4
RESET_ALL = 7
RESET_OVERLAP = 8
HOLD_ARREADY = 16
HOLD_READ_DATA = 32
STALE_ERROR = 64
FLAG_SET = 128
SCAN_CAPTURE = 256
ONE_BEAT = 0x10000
STALL_LATE = 0x10000
STALL_PAST_EVENT = 0x20000
ALL_RESPONSES = (model.RESPONSE_OKAY, model.RESPONSE_EXOKAY, model.RESPONSE_SLVERR, model.RESPONSE_DECERR)
GOOD_RESPONSES = (model.RESPONSE_OKAY, model.RESPONSE_EXOKAY)
ERROR_RESPONSES = (model.RESPONSE_SLVERR, model.RESPONSE_DECERR)

SMALL_RASTER = dict(H_ACTIVE=24, H_TOTAL=56, H_SYNC_START=36, H_SYNC_END=44,
                    V_ACTIVE=24, V_TOTAL=36, V_SYNC_START=27, V_SYNC_END=30)
WIDE_RASTER = dict(H_ACTIVE=683, H_TOTAL=750, H_SYNC_START=700, H_SYNC_END=720,
                   V_ACTIVE=24, V_TOTAL=36, V_SYNC_START=27, V_SYNC_END=29)
SHORT_RASTER = dict(H_ACTIVE=32, H_TOTAL=56, H_SYNC_START=40, H_SYNC_END=48,
                    V_ACTIVE=16, V_TOTAL=28, V_SYNC_START=18, V_SYNC_END=21)


def response_setting(codes, percent):
    """Setting word of the testbench's read slave: a bit for each code, and the percent of beats that take one."""
    model.check(0 <= percent <= 100 and codes, "a response setting needs codes and a percent")
    return sum(1 << code for code in codes) | percent << 8


class Random:
    """xorshift64*, so that the cases never depend on the Python version."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 0x632BE59BD9B4E019) & 0xFFFFFFFFFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & 0xFFFFFFFFFFFFFFFF
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & 0xFFFFFFFFFFFFFFFF

    def bits(self, count):
        return self.next() >> (64 - count) if count else 0

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent


# Synthetic pictures

def mix(*values):
    h = 0x811C9DC5
    for value in values:
        h = ((h ^ (value & 0xFFFFFFFF)) * 0x01000193) & 0xFFFFFFFF
        h ^= h >> 15
        h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
        h ^= h >> 12
    return h


def value_noise(u, v, spacing, seed):
    cell_u, fraction_u = divmod(u, spacing)
    cell_v, fraction_v = divmod(v, spacing)
    corners = [mix(seed, cell_u + du, cell_v + dv) & 0xFF for dv in (0, 1) for du in (0, 1)]
    top = corners[0] * (spacing - fraction_u) + corners[1] * fraction_u
    bottom = corners[2] * (spacing - fraction_u) + corners[3] * fraction_u
    return (top * (spacing - fraction_v) + bottom * fraction_v) // (spacing * spacing)


class Scene:
    """Textured background on a pan with one object on its own motion."""

    def __init__(self, seed, pan, object_motion, object_box):
        self.seed = seed
        self.pan = pan
        self.object_motion = object_motion
        self.object_box = object_box

    def object_origin(self, time):
        x, y, _, _ = self.object_box
        return x + self.object_motion[0] * time, y + self.object_motion[1] * time

    def in_object(self, x, y, time):
        origin_x, origin_y = self.object_origin(time)
        _, _, width, height = self.object_box
        return origin_x <= x < origin_x + width and origin_y <= y < origin_y + height

    def luma(self, x, y, time):
        if self.in_object(x, y, time):
            origin_x, origin_y = self.object_origin(time)
            u, v = x - origin_x, y - origin_y
            stripes = 60 if ((u + 2 * v) // 3) % 2 else 0
            return 150 + stripes + (mix(self.seed + 7, u, v) & 15)
        u = x - self.pan[0] * time
        v = y - self.pan[1] * time
        level = value_noise(u, v, 8, self.seed) * 3 // 4 + 16
        if ((u // 5) + (v // 7)) % 4 == 0:
            level += 40
        level += (mix(self.seed + 1, u, v) & 31) - 16
        return model.clamp(level, 0, 255)

    def chroma(self, x, y, time):
        u = x - self.pan[0] * time
        v = y - self.pan[1] * time
        kind = x & 1
        return model.clamp(96 + value_noise(u, v, 16, self.seed + 3 + kind) // 4
                           + (mix(self.seed + 5, u, v, kind) & 7), 0, 255)

    def pixel(self, x, y, time):
        return (self.chroma(x, y, time) << 8) | self.luma(x, y, time)

    def vector(self, bx, by, time, random):
        """Estimated quarter-pel motion of a block from film frame time to time + 1."""
        x, y = 8 * bx + 4, 8 * by + 4
        motion = self.object_motion if self.in_object(x, y, time) else self.pan
        if random.chance(6):
            return random.between(-2048, 2047), random.between(-2048, 2047), random.between(0, 4)
        return (4 * motion[0] + random.between(-3, 3),
                4 * motion[1] + random.between(-3, 3),
                random.between(0, 15))


# Stream packets

class Stream:
    def __init__(self, random):
        self.random = random
        self.beats = []

    def junk(self, bits):
        return self.random.bits(bits)

    def add(self, data, last):
        self.beats.append((data & 0xFFFFFFFFFFFFFFFF, last))
        return len(self.beats) - 1

    def sync(self):
        return self.add(self.junk(56), True)

    def config(self, index, value, junk_mask, disguise=False):
        """Add a configuration packet. A disguised payload carries the start-of-frame type in bits 63:56."""
        self.add((model.TYPE_CONFIG << 56) | ((index & 0xFF) << 48) | self.junk(48), False)
        data = (value & ~junk_mask & 0xFFFFFFFF) | (self.junk(32) & junk_mask)
        high = (model.TYPE_START << 24) | self.junk(24) if disguise else self.junk(32)
        return self.add((high << 32) | data, True)

    def statistics(self, diff_same, diff_adj):
        self.add((model.TYPE_STATISTICS << 56) | self.junk(56), False)
        return self.add((self.junk(16) << 48) | ((diff_adj & 0xFFFFFF) << 24) | (diff_same & 0xFFFFFF), True)

    def start(self):
        return self.add((model.TYPE_START << 56) | self.junk(56), True)

    def vector(self, mvx, mvy, confidence):
        header = self.add((model.TYPE_VECTOR << 56) | self.junk(56), False)
        self.add((self.junk(36) << 28) | ((confidence & 0xF) << 24) | ((mvy & 0xFFF) << 12) | (mvx & 0xFFF), True)
        return header

    def malformed(self, kind):
        """Add one malformed packet and a vector packet that any reading of the drop rule drops."""
        first = len(self.beats)
        if kind == "unknown":
            self.add((0x7F << 56) | self.junk(56), True)
        elif kind == "unknown_long":
            self.add((0x90 << 56) | self.junk(56), False)
            self.add(self.junk(64), False)
            self.add(self.junk(64), True)
        elif kind == "early_last":
            self.add((model.TYPE_CONFIG << 56) | (0x05 << 48) | self.junk(48), True)
        elif kind == "long_vector":
            self.add((model.TYPE_VECTOR << 56) | self.junk(56), False)
            self.add(self.junk(64), False)
            self.add(self.junk(64), True)
        elif kind == "start_without_last":
            self.add((model.TYPE_START << 56) | self.junk(56), False)
            self.add(self.junk(64), True)
        elif kind == "short_vector":
            self.add((model.TYPE_VECTOR << 56) | self.junk(56), True)
        elif kind == "long_statistics":
            self.add((model.TYPE_STATISTICS << 56) | self.junk(56), False)
            self.add(self.junk(64), False)
            self.add(self.junk(64), True)
        else:
            raise ValueError(kind)
        self.vector(self.random.between(-2048, 2047), self.random.between(-2048, 2047), 15)
        return first


# Registers written before every frame, with junk above each field
REGISTER_JUNK = {
    "FRAME_BLOCKS": 0xFFFFFF00, "FRAME_STRIPS": 0xFFFFFF80, "FB_BASE": 0x00000FFF,
    "FB_SIZE": 0x00000FFF, "FB_STRIDE": 0xFFFF001F, "GAIN": 0xFFFFFE00, "BLEND_MODE": 0xFFFFFFFE,
    "CADENCE_THRESHOLD": 0xFF000000, "H_ACTIVE": 0xFFFFF800, "H_TOTAL": 0xFFFFF800,
    "H_SYNC_START": 0xFFFFF800, "H_SYNC_END": 0xFFFFF800, "V_ACTIVE": 0xFFFFF800,
    "V_TOTAL": 0xFFFFF800, "V_SYNC_START": 0xFFFFF800, "V_SYNC_END": 0xFFFFF800,
}


class Case:
    def __init__(self, name, title, seed, blocks, strips, raster, region=0, fb_base=0x10000000,
                 stride_units=None, fb_pages=None, threshold=0x400, sync=True):
        self.name = name
        self.title = title
        self.random = Random(seed)
        self.stream = Stream(Random(seed + 1))
        self.blocks = blocks
        self.strips = strips
        self.raster = dict(raster)
        self.first_raster = dict(raster)
        self.region = region
        self.current_region = region
        self.fb_base = fb_base
        minimum_units = (8 * blocks + 15) // 16
        self.stride = 32 * (stride_units or minimum_units)
        self.picture_bytes = (8 * strips * self.stride + 4095) // 4096 * 4096
        self.fb_size = 4096 * fb_pages if fb_pages else self.picture_bytes
        model.check(self.fb_size >= self.picture_bytes, "%s: frame buffer smaller than its picture" % name)
        self.threshold = threshold
        self.scene = Scene(seed, (self.random.between(-3, 3), self.random.between(-2, 2)),
                           (self.random.between(-6, 6), self.random.between(-3, 3)),
                           (self.random.below(max(1, 8 * blocks - 16)), self.random.below(max(1, 8 * strips - 12)),
                            min(24, 8 * blocks // 2), min(16, 8 * strips // 2)))
        self.frames = []
        self.events = []
        self.field = 0
        self.low_position = self.random.below(5)
        self.settings = dict(stream_gap=20, arready_low=20, read_idle=10, latency=200, jitter=20,
                             workload=0, watchdog=1000, responses=0)
        self.static_bases = set()
        self.register_beats = {}
        if sync:
            self.stream.sync()

    # Statistics for the current region's pulldown, with a share of broken fields
    def statistics(self, count, broken_percent=0):
        period = 2 if self.current_region else 5
        for _ in range(count):
            position = self.field % period
            low = position == self.low_position % period
            if broken_percent and self.random.chance(broken_percent):
                low = not low
            small = self.random.below(self.threshold)
            large = self.threshold + self.random.below(0x800000)
            quiet = self.random.below(0x800000) + self.threshold
            if self.current_region:
                self.stream.statistics(quiet, small if low else large)
            else:
                self.stream.statistics(small if low else large, quiet)
            self.field += 1

    def configure(self, gain, blend_mode, fb_base, extra_writes=(), lead=(), omit=(), disguise=()):
        values = dict(FRAME_BLOCKS=self.blocks, FRAME_STRIPS=self.strips, FB_BASE=fb_base,
                      FB_SIZE=self.fb_size, FB_STRIDE=self.stride, GAIN=gain, BLEND_MODE=blend_mode,
                      CADENCE_THRESHOLD=self.threshold, **self.raster)
        indexes = {model.REGISTERS[index][0]: index for index in model.REGISTERS}
        order = [indexes[name] for name in lead]
        order += [index for index in sorted(model.REGISTERS) if index not in order]
        self.register_beats = {}
        for index in order:
            name = model.REGISTERS[index][0]
            if name in omit:
                continue
            self.register_beats[name] = len(self.stream.beats)
            self.stream.config(index, values[name], REGISTER_JUNK[name], name in disguise)
        for index, value in extra_writes:
            self.stream.config(index, value, 0)

    def region_spacing(self):
        # Frames take turns over three sets of buffers with other pictures, so that no three frames in a row look alike.
        return 4 * self.fb_size

    def frame(self, gain=256, blend_mode=0, fields=1, broken_percent=0, fb_base=None, static=False,
              truncate_after=None, extra_vectors=0, extra_writes=(), before=(), configure=True, lead=(),
              omit=(), inside=None, disguise=(), vectors=None, scattered=False):
        """Add a frame's packets. inside is (vector, malformed kind, fields, writes) placed among its vectors."""
        stream = self.stream
        first = len(stream.beats)
        for kind in before:
            stream.malformed(kind)
        if fb_base is None:
            fb_base = self.fb_base + (len(self.frames) % 3) * self.region_spacing()
        if static:
            self.static_bases.add(fb_base)
        if configure:
            self.configure(gain, blend_mode, fb_base, extra_writes, lead, omit, disguise)
        else:
            self.register_beats = {}
        registers = dict(self.register_beats)
        self.statistics(fields, broken_percent)
        sof = stream.start()

        time = len(self.frames) // 5
        if scattered:
            vectors = self.scattered_vectors()
        elif vectors is None:
            vectors = [self.scene.vector(number % self.blocks, number // self.blocks, time, self.random)
                       for number in range(self.blocks * self.strips)]
        model.check(len(vectors) == self.blocks * self.strips, "%s: frame needs its vectors" % self.name)
        headers = []
        for number, vector in enumerate(vectors):
            if truncate_after is not None and number == truncate_after:
                stream.malformed("unknown")
            if inside is not None and number == inside[0]:
                stream.malformed(inside[1])
                self.statistics(inside[2])
                for index, value in inside[3]:
                    stream.config(index, value, 0)
            headers.append(stream.vector(*vector))
        for _ in range(extra_vectors):
            stream.vector(*self.scene.vector(0, 0, time, self.random))

        self.frames.append(dict(first=first, sof=sof, end=len(stream.beats), vectors=vectors,
                                headers=headers, static=static, registers=registers, late=False))

    def scattered_vectors(self):
        """Vectors of noisy content: each differs from its left and upper neighbours by 128 pixels or more."""
        vectors = []
        for number in range(self.blocks * self.strips):
            neighbours = [vectors[number - 1]] if number % self.blocks else []
            if number >= self.blocks:
                neighbours.append(vectors[number - self.blocks])
            while True:
                mvx = self.random.between(-2048, 2047)
                mvy = self.random.between(-2048, 2047)
                if all(max(abs(mvx - x), abs(mvy - y)) >= 512 for x, y, _ in neighbours):
                    break
            vectors.append((mvx, mvy, self.random.between(0, 15)))
        return vectors

    def event(self, kind, beat, trigger=0, cycles=0, delay=0, flags=0, length=0, region=None):
        model.check(kind != EVENT_RESET or not flags & SCAN_CAPTURE or flags & RESET_ALL == RESET_ALL,
                    "a scan capture is followed by all three resets")
        self.events.append(dict(kind=kind, beat=beat, trigger=trigger, cycles=cycles, delay=delay,
                                flags=flags, length=length, region=region))
        if kind == EVENT_REGION:
            self.current_region = region

    def reset_in(self, frame, vector, part=0, **fields):
        """A reset with the source held inside the given frame's vectors."""
        beat = self.frames[frame]["headers"][vector] + part
        check_beat = beat - self.frames[frame]["sof"]
        model.check(check_beat >= 24, "reset stop before the frame surely started")
        model.check(vector < len(self.frames[frame]["headers"]) - 1, "no vector after the stop")
        self.event(EVENT_RESET, beat, **fields)

    def reset_before(self, frame, **fields):
        """A reset with the source held after the last beat before the given frame's packets."""
        model.check(frame > 0, "no frame before the stop")
        self.event(EVENT_RESET, self.frames[frame]["first"] - 1, **fields)

    def reset_in_register(self, frame, name, **fields):
        """A reset with the source held after the header of one configuration packet of a frame."""
        self.event(EVENT_RESET, self.frames[frame]["registers"][name], **fields)

    def region_after(self, frame, region):
        self.event(EVENT_REGION, self.frames[frame]["end"] - 1, region=region)

    def stall(self, frame, line, lines, late=False):
        """Stall AXI from the given line of the frame's display; a late frame must still be unfinished at its end."""
        model.check(not late or line + lines < self.raster["V_ACTIVE"], "a late frame's stall ends before its last line")
        self.frames[frame]["late"] = late
        self.event(EVENT_STALL, frame, trigger=line, flags=lines | (STALL_LATE if late else 0))

    def stall_past_event(self, frame, line, delay):
        """Stall AXI from the given line of vertical blanking ahead of the frame's display until delay ns
        after the frame start event that ends the frame, so that the frame is late."""
        model.check(self.raster["V_ACTIVE"] <= line < self.raster["V_TOTAL"], "the stall starts in vertical blanking")
        self.frames[frame]["late"] = True
        self.event(EVENT_STALL, frame, trigger=line, delay=delay, flags=STALL_LATE | STALL_PAST_EVENT)

    def scan_pause(self, frame, length):
        """Raise scan_mode with scan_clk held low for length ns during the display of the given frame."""
        self.event(EVENT_SCAN, frame, flags=length)

    def responses(self, codes, percent, after_frames=0):
        """Answer read beats from now on with the given codes in percent of them, and OKAY otherwise."""
        self.event(EVENT_RESPONSE, after_frames, flags=response_setting(codes, percent))

    def response_beat(self, codes, most_beats, after_frames=0):
        """Answer one read beat, up to most_beats beats later at random, with one of the codes."""
        model.check(most_beats < 256, "a coded beat lies within 255 beats")
        self.event(EVENT_RESPONSE, after_frames, trigger=most_beats, flags=ONE_BEAT | response_setting(codes, 100))

    def raster_after(self, frame, raster):
        """Write a new raster with the next frame's configuration, once the given frame is displayed."""
        model.check(not any(event["kind"] == EVENT_RASTER for event in self.events), "one raster change a case")
        model.check(all(raster[name] == self.raster[name] for name in ("H_ACTIVE", "V_ACTIVE")),
                    "a raster change keeps the active area")
        model.check(frame == len(self.frames) - 1, "the raster changes after the last frame so far")
        self.raster = dict(raster)
        self.event(EVENT_RASTER, self.frames[frame]["end"] - 1, flags=frame)


# Model run over a case

def next_packet(beats, beat):
    """First beat of the packet after the given accepted beat."""
    while not beats[beat][1]:
        beat += 1
    return beat + 1


def check_response_events(case):
    """A response event that waits for frames must not wait behind the next stop of the source."""
    for number, event in enumerate(case.events):
        if event["kind"] != EVENT_RESPONSE or event["beat"] == 0:
            continue
        later = [other["beat"] for other in case.events[number + 1:]
                 if other["kind"] in (EVENT_RESET, EVENT_REGION, EVENT_RASTER)]
        model.check(not later or case.frames[event["beat"] - 1]["end"] <= later[0],
                    "%s: event %d waits for frames behind the next stop" % (case.name, number))


def run_model(case):
    check_response_events(case)
    block = model.Mcfi(case.region)
    beats = case.stream.beats
    stops = {event["beat"]: event for event in case.events if event["kind"] in (EVENT_RESET, EVENT_REGION)}
    beat = 0
    while beat < len(beats):
        data, last = beats[beat]
        block.feed(data, last, beat)
        event = stops.get(beat)
        following = beat + 1
        if event and event["kind"] == EVENT_REGION:
            block.set_region(event["region"])
        elif event:
            mask = event["flags"] & RESET_ALL
            if mask & RESET_PROC:
                # A fab reset restarts the source at a packet, a proc reset alone leaves it where it stopped.
                block.proc_reset(mid_packet=not last and not mask & RESET_FAB)
            elif mask & RESET_FAB:
                block.fab_reset()
            if mask & RESET_PIX:
                block.pix_reset()
            if mask & RESET_FAB:
                following = next_packet(beats, beat)
        beat = following
    return block


def build_memory(case, frames):
    plan = {}
    for frame, record in zip(frames, case.frames):
        if record["static"]:
            times = (STATIC_TIME, STATIC_TIME)
        else:
            region = (frame["prev_base"] - case.fb_base) // case.region_spacing()
            times = (frame["film_frame"] + REGION_TIME_STEP * region,
                     frame["film_frame"] + 1 + REGION_TIME_STEP * region)
        for base, time in zip((frame["prev_base"], frame["next_base"]), times):
            model.check(plan.get(base, time) == time, "buffer 0x%x holds two pictures" % base)
            plan[base] = time

    memory = model.Memory()
    tile_width = (8 * case.blocks + 15) // 16 * 16
    for base, time in sorted(plan.items()):
        for y in range(8 * case.strips):
            for x in range(tile_width):
                memory.write_pixel(base + y * case.stride + 2 * x, case.scene.pixel(x, y, time))
    return memory


def generate(case):
    block = run_model(case)
    frames = block.frames
    model.check(len(frames) == len(case.frames), "%s: %d frames started, %d sent"
                % (case.name, len(frames), len(case.frames)))
    memory = build_memory(case, frames)
    shuffle = Random(len(case.frames) + 99)

    expected = []
    incomplete = []
    changes = [event["flags"] for event in case.events if event["kind"] == EVENT_RASTER]
    for frame, record in zip(frames, case.frames):
        raster = case.raster if changes and frame["index"] > changes[0] else case.first_raster
        model.check(frame["raster"] == raster, "frame %d has another raster than planned" % frame["index"])
        complete = len(frame["vectors"]) == case.blocks * case.strips
        if complete:
            model.check(frame["vectors"] == [tuple(v) for v in record["vectors"]],
                        "frame %d vectors differ from the sent ones" % frame["index"])
        incomplete.append(not complete)
        expected.append(model.display_frame(memory, frame, record["vectors"], shuffle.next))
        model.check(not record["late"] or not model.late_frame_may_show(expected[-1], expected[-1], raster),
                    "%s: frame %d would not show that it is late" % (case.name, frame["index"]))

    # The testbench tells frames apart by their pixels only.
    for number in range(1, len(expected)):
        for earlier in range(max(0, number - 2), number):
            model.check(expected[number] != expected[earlier],
                        "%s: frames %d and %d look alike" % (case.name, earlier, number))
    return block, memory, [pair for frame in expected for pair in frame], incomplete


# Files

HEADER = "// Generated by model/gen_cases.py from the reference model; do not edit.\n"


def write_words(path, lines):
    with open(path, "w") as handle:
        handle.write(HEADER)
        handle.writelines(line + "\n" for line in lines)


def write_case(case, folder=CASES_DIR):
    block, memory, expected, incomplete = generate(case)
    frames = block.frames
    directory = os.path.join(folder, case.name)
    os.makedirs(directory, exist_ok=True)
    raster = case.first_raster
    beats = case.stream.beats

    model.check(len(beats) <= STREAM_BEATS, "stream too long")
    model.check(len(expected) <= EXPECTED_WORDS, "expected pairs too many")
    model.check(len(frames) <= MAX_FRAMES and len(case.events) <= MAX_EVENTS, "too many frames or events")

    # Map each frame buffer's picture into the image, so that buffers far apart keep the file small.
    memory_base = case.fb_base
    model.check(min(memory.words) * 16 >= memory_base, "picture below the first frame buffer")
    spacing = case.fb_size
    length = case.picture_bytes

    def image_index(word):
        segment, within = divmod(word * 16 - memory_base, spacing)
        model.check(within < length, "picture word beyond its frame buffer's segment")
        return segment * (length // 16) + within // 16

    image = {image_index(word): value for word, value in memory.words.items()}
    span = max(image) + 1
    model.check(span <= MEMORY_WORDS, "memory image too large")

    settings = case.settings
    setup = [
        (case.region, "region_sel at start"),
        (len(frames), "frames"),
        (len(beats), "stream beats"),
    ] + [(raster[name], name) for name in model.RASTER_NAMES] + [
        (memory_base, "memory base address"),
        (span, "memory words"),
        (len(case.events), "events"),
        (settings["stream_gap"], "stream gap percent"),
        (settings["arready_low"], "arready low percent"),
        (settings["read_idle"], "read data idle percent"),
        (settings["latency"], "read latency ns"),
        (settings["jitter"], "read latency jitter ns"),
        (settings["workload"], "vectors timed for the workload figure"),
        (settings["watchdog"], "watchdog us"),
        (raster["V_ACTIVE"] * raster["H_ACTIVE"], "pairs a frame"),
        (spacing, "memory segment spacing bytes"),
        (length, "memory segment length bytes"),
    ] + [(case.raster[name], name + " after the raster event") for name in model.RASTER_NAMES] + [
        (settings["responses"], "read responses"),
    ]
    write_words(os.path.join(directory, "setup.hex"),
                ["%08x // %02d %s" % (value, index, name) for index, (value, name) in enumerate(setup)])

    write_words(os.path.join(directory, "stream.hex"),
                ["%x%016x" % (int(last), data) for data, last in beats])

    lines = []
    previous = None
    for index in sorted(image):
        if previous is None or index != previous + 1:
            lines.append("@%x" % index)
        value = image[index]
        model.check(value != POISON, "picture word equals the poison pattern")
        lines.append("%032x" % value)
        previous = index
    write_words(os.path.join(directory, "memory.hex"), lines)

    write_words(os.path.join(directory, "expected.hex"), ["%08x" % pair for pair in expected])

    lines = []
    for number, (frame, record) in enumerate(zip(frames, case.frames)):
        lines += ["%08x // frame %d first beat" % (record["first"], number),
                  "%08x // start-of-frame beat" % record["sof"],
                  "%08x // end beat" % record["end"],
                  "%08x // flags: incomplete, late" % (int(incomplete[number]) | int(record["late"]) << 1)]
    write_words(os.path.join(directory, "frames.hex"), lines)

    lines = []
    for number, event in enumerate(case.events):
        trigger = event["trigger"] | (event["cycles"] << 8) | (event["delay"] << 16)
        if event["kind"] == EVENT_RESET:
            parameter = event["flags"] | (event["length"] << 16)
        elif event["kind"] == EVENT_REGION:
            parameter = event["region"]
        else:
            parameter = event["flags"]
        lines += ["%08x // event %d kind" % (event["kind"], number),
                  "%08x // stop beat or frame" % event["beat"],
                  "%08x // trigger" % trigger,
                  "%08x // parameter" % parameter]
    write_words(os.path.join(directory, "events.hex"), lines)

    with open(os.path.join(directory, "README"), "w") as handle:
        handle.write("Generated by model/gen_cases.py from the reference model; do not edit.\n\n")
        handle.write(case.title + "\n\n")
        for frame in frames:
            handle.write("frame %2d: gain %3d phase %3d film %d blend %d confidence %2d vectors %d\n"
                         % (frame["index"], frame["gain"], frame["phase"], frame["film_frame"],
                            frame["blend_mode"], frame["confidence"], len(frame["vectors"])))
    return frames, incomplete


# Cases

def small_case(name, title, seed, **fields):
    fields.setdefault("blocks", 6)
    fields.setdefault("strips", 3)
    fields.setdefault("raster", SMALL_RASTER)
    return Case(name, title, seed, **fields)


def case_workload():
    case = Case("workload", "Full-width workload at 120 Hz, then a static picture at gain 0.",
                1001, 171, 3, WIDE_RASTER, fb_base=0x20000000)
    case.statistics(90)
    case.frame(gain=256, blend_mode=0)
    static_base = case.fb_base + 2 * case.fb_size
    case.frame(gain=0, blend_mode=0, fb_base=static_base, static=True)
    case.settings.update(stream_gap=0, arready_low=10, read_idle=5, jitter=20, workload=171, watchdog=2500)
    return case


def case_whole_100():
    # The second frame at phase 64 shows each block that the fill budget fetches co-located.
    case = Case("whole_100", "Full-width whole frames at 100 Hz, the second at phase 64.", 1002, 171, 3,
                WIDE_RASTER, region=1, fb_base=0x08000000)
    case.statistics(40)
    case.frame(gain=200, blend_mode=1)
    case.frame(gain=256, blend_mode=0)
    case.settings.update(stream_gap=5, arready_low=10, read_idle=5, watchdog=2500)
    return case


def case_basic_120():
    case = small_case("basic_120", "Small frames at 120 Hz over every phase, and a new raster from frame 5.", 1003)
    case.statistics(85)
    for number in range(8):
        case.frame(gain=(256, 256, 192, 256, 64, 256, 128, 256)[number], blend_mode=number % 2,
                   fields=number % 2, broken_percent=5)
        if number == 4:
            case.raster_after(4, dict(H_ACTIVE=24, H_TOTAL=50, H_SYNC_START=30, H_SYNC_END=41,
                                      V_ACTIVE=24, V_TOTAL=34, V_SYNC_START=25, V_SYNC_END=29))
    case.settings.update(watchdog=600)
    return case


def case_basic_100():
    # FB_SIZE of 0x2a5 pages sets offset bits 0 to 10 over its multiples.
    case = small_case("basic_100", "Small frames at 100 Hz with a wide stride, large frame buffers and heavy "
                      "AXI back-pressure.", 1004, blocks=5, strips=4, region=1, fb_base=0x80004000,
                      stride_units=5, fb_pages=0x2A5,
                      raster=dict(H_ACTIVE=20, H_TOTAL=52, H_SYNC_START=30, H_SYNC_END=40,
                                  V_ACTIVE=32, V_TOTAL=44, V_SYNC_START=34, V_SYNC_END=36))
    case.statistics(24)
    for number in range(8):
        case.frame(gain=(256, 256, 100, 256, 256, 0, 256, 256)[number], blend_mode=(number // 2) % 2,
                   fields=1, broken_percent=10)
    case.scan_pause(5, 300)
    case.settings.update(stream_gap=50, arready_low=60, read_idle=50, jitter=300, watchdog=800)
    return case


def case_region_switch():
    case = small_case("region_switch", "Region switches between 120 Hz and 100 Hz during frames.", 1005)
    case.statistics(60)
    for number in range(3):
        case.frame(gain=256, blend_mode=0, fields=1)
    case.region_after(2, 1)
    for number in range(3):
        case.frame(gain=256, blend_mode=1, fields=8)
    case.region_after(5, 0)
    for number in range(2):
        case.frame(gain=256, blend_mode=0, fields=12)
    case.settings.update(watchdog=700)
    return case


def case_malformed():
    raster = dict(H_ACTIVE=18, H_TOTAL=52, H_SYNC_START=30, H_SYNC_END=38,
                  V_ACTIVE=26, V_TOTAL=38, V_SYNC_START=28, V_SYNC_END=31)
    case = small_case("malformed", "Malformed packets, extra vectors and an active area beyond the frame.",
                      1006, blocks=4, strips=3, raster=raster)
    case.statistics(40)
    case.frame(extra_writes=((0x08, 0x12345678), (0xFF, 0), (0x1F, 0x55)))
    case.frame(before=("unknown",), extra_vectors=3, blend_mode=1)
    case.frame(before=("early_last", "long_vector"), truncate_after=7)
    case.frame(before=("start_without_last", "long_statistics", "unknown_long"), gain=180)
    case.frame(extra_writes=((0x18, 0x7), (0x0F, 0x3)), extra_vectors=1)
    case.frame(before=("unknown",), blend_mode=1)
    case.frame()
    case.settings.update(stream_gap=30, watchdog=600)
    return case


def case_resets():
    case = small_case("resets", "Each domain reset alone in mid-traffic.", 1007)
    case.statistics(60)
    for number in range(12):
        case.frame(gain=256, blend_mode=number % 2, fields=12)
    case.reset_in(1, 12, 0, trigger=TRIGGER_DELAY, delay=300, flags=RESET_PROC | HOLD_READ_DATA)
    case.reset_in(3, 13, 0, trigger=TRIGGER_MID_BURST, flags=RESET_FAB)
    case.reset_in(5, 12, 1, trigger=TRIGGER_DELAY, delay=18000, flags=RESET_PIX)
    case.reset_in(7, 12, 0, trigger=TRIGGER_ADDRESS_WAIT, flags=RESET_PROC | HOLD_ARREADY)
    case.reset_in(9, 14, 0, trigger=TRIGGER_DELAY, delay=16000, flags=RESET_PROC)
    case.settings.update(watchdog=1000)
    return case


def case_reset_sweep():
    raster = dict(H_ACTIVE=32, H_TOTAL=56, H_SYNC_START=40, H_SYNC_END=48,
                  V_ACTIVE=16, V_TOTAL=28, V_SYNC_START=18, V_SYNC_END=21)
    case = small_case("reset_sweep", "Resets of 150 ns, alone and together, across each crossing.",
                      1008, blocks=8, strips=2, raster=raster)
    case.statistics(40)
    masks = (RESET_PROC, RESET_FAB, RESET_PIX, RESET_ALL)
    plan = []
    for trigger in (TRIGGER_BEAT, TRIGGER_READ, TRIGGER_FRAME_EVENT):
        for cycles in range(4):
            plan.append((trigger, cycles, masks[(trigger + cycles) % 4], 0))
    plan.append((TRIGGER_DELAY, 0, RESET_ALL | RESET_OVERLAP, 4000))
    plan.append((TRIGGER_DELAY, 0, RESET_ALL, 6000))

    frames = 2 * len(plan) + 1
    for number in range(frames):
        case.frame(gain=256, blend_mode=number % 2, fields=8)
    for number, (trigger, cycles, mask, delay) in enumerate(plan):
        case.reset_in(2 * number, 12 + number % 3, number % 2, trigger=trigger, cycles=cycles,
                      delay=delay, flags=mask, length=150)
    case.settings.update(stream_gap=10, arready_low=10, read_idle=10, watchdog=2000)
    return case


def case_reset_edges():
    case = small_case("reset_edges", "Resets asserted just before a fab_clk edge that carries a read address or a "
                      "read beat.", 1011)
    case.statistics(60)
    for number in range(12):
        case.frame(gain=256, blend_mode=number % 2, fields=12)
    case.reset_in(1, 12, 0, trigger=TRIGGER_BEFORE_EDGE, cycles=1, delay=1, flags=RESET_PROC)
    case.reset_in(3, 13, 1, trigger=TRIGGER_BEFORE_EDGE, cycles=5, delay=0, flags=RESET_PROC, length=150)
    case.reset_in(5, 12, 0, trigger=TRIGGER_BEFORE_EDGE, cycles=9, delay=1, flags=RESET_PROC | HOLD_READ_DATA)
    case.reset_in(7, 14, 0, trigger=TRIGGER_BEFORE_EDGE, cycles=2, delay=0, flags=RESET_FAB)
    case.reset_in(9, 12, 1, trigger=TRIGGER_BEFORE_EDGE, cycles=3, delay=1, flags=RESET_PROC, length=150)
    case.settings.update(stream_gap=10, arready_low=20, read_idle=10, watchdog=1000)
    return case


def case_packet_resume():
    gain_index = [index for index in model.REGISTERS if model.REGISTERS[index][0] == "GAIN"][0]
    case = small_case("packet_resume", "Configuration and start-of-frame as the first packets after power-up and "
                      "after each reset, a reset inside a configuration packet, and packets after a malformed "
                      "vector.", 1012, sync=False)
    for number in range(15):
        fields = dict(gain=256, blend_mode=number % 2, fields=10)
        if number in (0, 2, 4, 8, 10):
            fields.update(lead=("FB_BASE",))
        if number == 6:
            fields.update(configure=False, fields=0)
        if number == 11:
            fields.update(lead=("GAIN",), disguise=("GAIN",))
        if number == 12:
            fields.update(inside=(9, "long_vector", 10, ((gain_index, 128),)))
        if number == 13:
            fields.update(omit=("GAIN",))
        case.frame(**fields)
    case.reset_before(2, trigger=TRIGGER_DELAY, delay=2000, flags=RESET_PROC)
    case.reset_before(4, trigger=TRIGGER_DELAY, delay=2000, flags=RESET_FAB)
    case.reset_before(6, trigger=TRIGGER_DELAY, delay=2000, flags=RESET_FAB)
    case.reset_before(8, trigger=TRIGGER_DELAY, delay=2000, flags=RESET_ALL)
    case.reset_before(10, trigger=TRIGGER_DELAY, delay=2000, flags=RESET_PIX)
    case.reset_in_register(11, "GAIN", trigger=TRIGGER_DELAY, delay=2000, flags=RESET_PROC)
    case.settings.update(stream_gap=20, watchdog=1200)
    return case


def case_release_event(name="release_event", seed=1019, region=0):
    # The release of proc_rst_n alone lies 3.2, 3.5 and 3.8 pix_clk periods before the edge of a frame
    # start event, so that pix_proc_rst_n leaves reset at that edge, four edges after the release.
    case = small_case(name, "A proc reset alone released three to four pix_clk periods before the edge of a frame "
                      "start event, at %s Hz." % ("100" if region else "120"), seed, region=region)
    case.statistics(60 if region == 0 else 24)
    for number in range(8):
        case.frame(gain=256, blend_mode=number % 2, fields=12)
    for frame, tenths in ((2, 32), (4, 35), (6, 38)):
        case.reset_before(frame, trigger=TRIGGER_BEFORE_EVENT, cycles=tenths, flags=RESET_PROC, length=223)
    case.settings.update(stream_gap=20, watchdog=800)
    return case


def case_release_event_100():
    return case_release_event("release_event_100", 1020, region=1)


def case_scan_capture():
    case = small_case("scan_capture", "Scan capture with the stream and AXI idle, then all three resets.", 1018)
    case.statistics(60)
    for number in range(5):
        case.frame(gain=256, blend_mode=number % 2, fields=12)
    case.reset_before(3, trigger=TRIGGER_DELAY, delay=2000, flags=RESET_ALL | SCAN_CAPTURE)
    case.settings.update(stream_gap=20, watchdog=600)
    return case


def case_tall():
    raster = dict(H_ACTIVE=8, H_TOTAL=16, H_SYNC_START=10, H_SYNC_END=13,
                  V_ACTIVE=272, V_TOTAL=284, V_SYNC_START=274, V_SYNC_END=277)
    case = small_case("tall", "Narrow frames 34 strips tall, so that windows start below line 255.", 1010,
                      blocks=2, strips=34, raster=raster)
    case.statistics(60)
    for number in range(2):
        case.frame(gain=256, blend_mode=number % 2, fields=1)
    case.settings.update(watchdog=400)
    return case


def case_scattered():
    # The production line and vertical blanking, so that each strip after the first has its eight line times.
    raster = dict(H_ACTIVE=683, H_TOTAL=750, H_SYNC_START=700, H_SYNC_END=720,
                  V_ACTIVE=32, V_TOTAL=54, V_SYNC_START=36, V_SYNC_END=40)
    case = Case("scattered", "Full-width frames of scattered vectors at 120 Hz, every block far from its neighbours.",
                1011, 171, 4, raster, fb_base=0x30000000)
    case.statistics(90)
    case.frame(gain=256, blend_mode=0, scattered=True)
    case.frame(gain=256, blend_mode=1, scattered=True, fb_base=case.fb_base + 2 * case.fb_size)
    case.settings.update(stream_gap=0, arready_low=10, read_idle=5, jitter=20, watchdog=2400)
    return case


def narrow_raster(blocks):
    """The production line time and 22 lines of vertical blanking, for a frame of two strips."""
    return dict(H_ACTIVE=4 * blocks, H_TOTAL=750, H_SYNC_START=4 * blocks + 10, H_SYNC_END=4 * blocks + 30,
                V_ACTIVE=16, V_TOTAL=38, V_SYNC_START=20, V_SYNC_END=24)


def case_narrow_scattered(name="narrow_scattered", seed=1018, blocks=101, region=0, raster=None):
    # Reads answered after 200 ns with arready and rvalid high, the conditions of the stated throughput.
    case = Case(name, "Frames %d blocks wide of random vectors on the production line time, reads answered "
                "after 200 ns." % blocks, seed, blocks, 2, raster or narrow_raster(blocks), region=region,
                fb_base=0x38000000, stride_units=max(86, (blocks + 1) // 2))
    case.statistics(90 if region == 0 else 40)
    for number in range(3):
        vectors = [(case.random.between(-2047, 2047), case.random.between(-2047, 2047), case.random.between(0, 15))
                   for _ in range(blocks * 2)]
        case.frame(gain=256, blend_mode=number % 2, vectors=vectors)
    case.settings.update(stream_gap=0, arready_low=0, read_idle=0, latency=200, jitter=0, watchdog=1600 if region == 0 else 1900)
    return case


def case_mixed_pan(name="mixed_pan", seed=1022, blocks=146, random_percent=64, latency=199):
    # A smooth pan with a step by column and by strip, and blocks of random vectors among it: blocks of
    # the pan after a random block, and co-located blocks, take entries that blocks ahead still pin.
    raster = dict(H_ACTIVE=4 * blocks, H_TOTAL=750, H_SYNC_START=4 * blocks + 10, H_SYNC_END=4 * blocks + 30,
                  V_ACTIVE=24, V_TOTAL=46, V_SYNC_START=28, V_SYNC_END=32)
    case = Case(name, "Frames %d blocks wide of a smooth pan with %d%% of the blocks on random vectors, on the "
                "production line time, reads answered after %d ns." % (blocks, random_percent, latency), seed, blocks, 3,
                raster, fb_base=0x48000000, stride_units=96)
    case.statistics(90)
    for number in range(2):
        step_x = case.random.between(-2, 2)
        step_y = case.random.between(-1, 1)
        vectors = [(72 + step_x * (block % blocks) + case.random.between(-6, 6),
                    37 + step_y * (block // blocks) + case.random.between(-6, 6), case.random.between(0, 15))
                   for block in range(blocks * 3)]
        chosen = list(range(blocks * 3))
        for index in range(len(chosen) - 1, 0, -1):
            other = case.random.below(index + 1)
            chosen[index], chosen[other] = chosen[other], chosen[index]
        for block in chosen[:len(chosen) * random_percent // 100]:
            vectors[block] = (case.random.between(-1266, 1266), case.random.between(-1266, 1266), vectors[block][2])
        case.frame(gain=256, blend_mode=number % 2, vectors=vectors)
    case.settings.update(stream_gap=0, arready_low=0, read_idle=0, latency=latency, jitter=0, watchdog=1600)
    return case


def case_underflow():
    case = small_case("underflow", "AXI stalled for a strip, then clean frames.", 1009)
    case.statistics(80)
    for number in range(5):
        case.frame(gain=256, blend_mode=number % 2, fields=1)
    case.stall(2, 1, 16)
    case.settings.update(watchdog=500)
    return case


def case_pins():
    # Every second block's window sits 10 rows above its left neighbour's in one of the caches, so
    # its top tiles map to the entries of that neighbour's bottom tiles while the neighbour is read.
    raster = dict(H_ACTIVE=24, H_TOTAL=56, H_SYNC_START=36, H_SYNC_END=44,
                  V_ACTIVE=32, V_TOTAL=44, V_SYNC_START=35, V_SYNC_END=38)
    case = small_case("pins", "Windows that take the entry of the bottom tile of the block being read, "
                      "with reads answered at once.", 1011, blocks=6, strips=4, raster=raster)
    case.statistics(80)
    for number, phase in enumerate(model.PHASES[5]):
        shift = -40 * 256 // (256 - phase) if phase < 128 else 40 * 256 // phase
        vectors = [(case.random.between(-3, 3), shift if block % 2 else 0, case.random.between(0, 15))
                   for block in range(case.blocks * case.strips)]
        case.frame(gain=256, blend_mode=number % 2, fields=1, vectors=vectors)
    case.settings.update(stream_gap=0, arready_low=0, read_idle=0, latency=0, jitter=0, watchdog=400)
    return case


def case_late_frame():
    # At the first late frame's end some of its vectors are still in the stream. At the second
    # the parser has taken them all, and only queued vectors and checked blocks are left.
    raster = dict(H_ACTIVE=24, H_TOTAL=56, H_SYNC_START=36, H_SYNC_END=44,
                  V_ACTIVE=64, V_TOTAL=76, V_SYNC_START=67, V_SYNC_END=70)
    case = small_case("late_frame", "AXI stalled until frames are late at the frame start event, each "
                      "followed by exact frames.", 1012, blocks=6, strips=8, raster=raster)
    case.statistics(80)
    for number in range(7):
        case.frame(gain=256, blend_mode=number % 2, fields=1)
    case.stall(1, 1, 59, late=True)
    case.stall(4, 33, 29, late=True)
    case.settings.update(watchdog=800)
    return case


def case_late_scattered():
    # Scattered vectors fill the vector pipeline with blocks that wait for their tiles when the stall
    # outlasts the frame, so blocks of the late frame are still in it when the next frame starts.
    raster = dict(H_ACTIVE=683, H_TOTAL=750, H_SYNC_START=700, H_SYNC_END=720,
                  V_ACTIVE=16, V_TOTAL=38, V_SYNC_START=20, V_SYNC_END=24)
    case = Case("late_scattered", "Full-width frames of random vectors, the second late after an AXI stall "
                "that ends just after its frame start event.", 1019, 171, 2, raster, fb_base=0x40000000)
    case.statistics(90)
    for number in range(3):
        vectors = [(case.random.between(-2047, 2047), case.random.between(-2047, 2047), case.random.between(0, 15))
                   for _ in range(case.blocks * case.strips)]
        case.frame(gain=256, blend_mode=number % 2, vectors=vectors)
    line = raster["V_ACTIVE"] + 1 + case.random.below(17)
    case.stall_past_event(1, line, case.random.below(2001))
    case.settings.update(stream_gap=0, arready_low=0, read_idle=0, latency=200, jitter=0, watchdog=1500)
    return case


def error_case(name, title, seed, frames):
    """Short frames answered OKAY or EXOKAY, for the cases of the read error flag."""
    case = small_case(name, title, seed, blocks=8, strips=2, raster=SHORT_RASTER)
    case.statistics(40)
    for number in range(frames):
        case.frame(gain=256, blend_mode=number % 2, fields=8)
    case.settings.update(stream_gap=10, arready_low=10, read_idle=10, watchdog=400,
                         responses=response_setting(GOOD_RESPONSES, 25))
    return case


def case_error_codes():
    case = error_case("error_codes", "SLVERR and DECERR at random beats, each after a fab reset, then all four "
                      "codes at random.", 1013, 4)
    case.response_beat((model.RESPONSE_SLVERR,), 40)
    case.reset_in(0, 12, 0, trigger=TRIGGER_DELAY, delay=1000, flags=RESET_FAB | FLAG_SET)
    case.response_beat((model.RESPONSE_DECERR,), 40)
    case.reset_in(2, 13, 1, trigger=TRIGGER_DELAY, delay=1000, flags=RESET_FAB | FLAG_SET)
    case.responses(ALL_RESPONSES, 12)
    return case


def case_okay_only():
    return error_case("okay_only", "Read beats answered OKAY or EXOKAY only.", 1014, 2)


def case_error_stale():
    # Without held read data the rest of the burst comes during the proc reset, with it after.
    case = error_case("error_stale", "Errors on beats of reads issued before a proc reset, during and after it.",
                      1015, 6)
    case.reset_in(0, 12, 0, trigger=TRIGGER_MID_BURST, flags=RESET_PROC | STALE_ERROR)
    case.reset_in(2, 13, 1, trigger=TRIGGER_DELAY, delay=1000, flags=RESET_FAB | FLAG_SET)
    case.reset_in(4, 14, 0, trigger=TRIGGER_MID_BURST, flags=RESET_PROC | HOLD_READ_DATA | STALE_ERROR)
    return case


def case_error_hold():
    case = error_case("error_hold", "The error flag kept through a proc reset and a pix reset.", 1016, 4)
    case.response_beat(ERROR_RESPONSES, 20)
    case.reset_in(0, 12, 0, trigger=TRIGGER_DELAY, delay=1000, flags=RESET_PROC | FLAG_SET)
    case.reset_in(2, 13, 1, trigger=TRIGGER_DELAY, delay=6000, flags=RESET_PIX | FLAG_SET)
    return case


def case_error_clear():
    case = error_case("error_clear", "The error flag cleared by a fab reset, then set by the next error beat "
                      "a frame later.", 1017, 4)
    case.response_beat(ERROR_RESPONSES, 20)
    case.reset_in(0, 12, 0, trigger=TRIGGER_DELAY, delay=1000, flags=RESET_FAB | FLAG_SET)
    case.response_beat(ERROR_RESPONSES, 20, after_frames=2)
    return case


CASES = (case_workload, case_whole_100, case_basic_120, case_basic_100, case_region_switch,
         case_malformed, case_resets, case_reset_sweep, case_underflow, case_tall, case_reset_edges,
         case_packet_resume, case_scan_capture, case_release_event, case_release_event_100, case_pins, case_late_frame, case_late_scattered,
         case_scattered, case_narrow_scattered, case_mixed_pan, case_error_codes, case_okay_only, case_error_stale, case_error_hold, case_error_clear)


def self_check():
    random = Random(5)
    for blocks in (2, 3, 5, 6, 8, 171):
        model.check_strip_addressing(blocks, 8, random.next)
    print("strip addressing checked for B = 2, 3, 5, 6, 8 and 171 over eight strips")


def main():
    self_check()
    for build in CASES:
        case = build()
        frames, incomplete = write_case(case)
        excused = [number for number, flag in enumerate(incomplete) if flag]
        print("%-14s %3d frames, %5d beats, %2d events, incomplete frames %s"
              % (case.name, len(frames), len(case.stream.beats), len(case.events), excused or "none"))


if __name__ == "__main__":
    main()
