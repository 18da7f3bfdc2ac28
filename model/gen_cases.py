# =============================================================================
# gen_cases.py    Yambio-ZVT testbench case generator
# =============================================================================

import argparse
import math
import os
import random
import sys
from collections import deque
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zvt_model as model

# Bench timing used for the cycle estimate
RING_CLOCK_RATIO  = 10.625
RING_LOAD_CYCLES  = 409 + 4
HANDSHAKE_WAIT    = 300
DECISION_LATENCY  = 2304
ADMISSION_LIMIT   = 18
SEARCH_DRAIN      = 24
SLOT_RELEASE      = 16

# Workload spacing after a walk
WALK_OVERHEAD     = 6
WALK_MARGIN       = 40

# Hop limit of the track frames
TRACK_HOPS        = 680

DEFAULT = model.Config.default()


# -----------------------------------------------------------------------------
# Clusters and frames
# -----------------------------------------------------------------------------

@dataclass
class Hit:
    side:   int
    row:    int
    pad:    int
    time:   int
    charge: int = 400


def cluster_word(hit):
    assert 0 <= hit.row < 256 and 0 <= hit.pad < 256 and 0 <= hit.time <= model.TIME_MAX
    return hit.charge << 31 | hit.side << 30 | hit.row << 22 | hit.pad << 14 | hit.time


def arrange(hits, rng=None, group_limit=None):
    # Side A first, rows descending, each group shuffled when rng is given
    groups = {}
    for hit in hits:
        groups.setdefault((hit.side, hit.row), []).append(hit)
    words = []
    for key in sorted(groups, key=lambda item: (item[0], -item[1])):
        members = groups[key]
        if rng is not None:
            rng.shuffle(members)
        if group_limit is not None:
            members = members[:group_limit]
        words.extend(cluster_word(hit) for hit in members)
    return words


def track(config, side, rows, pad, intercept, slope, rng=None, jitter=0, pad_steps=(0,)):
    # Straight line in drift time against radius, rows listed top down
    hits = []
    for row in rows:
        time = intercept + round(slope * config.radius(row))
        if rng is not None and jitter:
            time += rng.randint(-jitter, jitter)
        if not 0 <= time <= model.TIME_MAX or not 0 <= pad <= 255:
            break
        charge = rng.randint(60, 3000) if rng is not None else 400
        hits.append(Hit(side, row, pad, time, charge))
        if rng is not None:
            pad += rng.choice(pad_steps)
    return hits


def random_track(rng, config, side, intercept, length, pad_steps=(-1, 0, 0, 1), jitter=1):
    length = rng.randint(*length)
    top = rng.randint(length - 1, 151)
    rows = list(range(top, top - length, -1))
    pad = rng.randint(8, 247)
    for _ in range(20):
        slope = rng.randint(-24, 24) / 8
        times = [intercept + slope * config.radius(row) for row in rows]
        if min(times) > jitter and max(times) < model.TIME_MAX - jitter:
            return track(config, side, rows, pad, intercept, slope, rng, jitter, pad_steps)
    return []


def noise_hit(rng, side):
    return Hit(side, rng.randint(0, 151), rng.randint(0, 255), rng.randint(0, model.TIME_MAX),
               rng.randint(20, 400))


def event_frame(rng, config, size, sides=(0, 1), intercepts=None, noise=0.08,
                group_limit=8, length=(8, 40), pad_steps=(-1, 0, 0, 1), jitter=1):
    if intercepts is None:
        intercepts = {side: rng.randint(3000, 13000) for side in sides}
    hits = []
    while len(hits) < size * (1 - noise):
        side = rng.choice(sides)
        hits.extend(random_track(rng, config, side, intercepts[side], length, pad_steps, jitter))
    while True:
        words = arrange(hits, rng, group_limit)
        if len(words) >= size:
            break
        hits.append(noise_hit(rng, rng.choice(sides)))

    # Trim to size by removing clusters at random
    while len(words) > size:
        del words[rng.randrange(len(words))]
    return words


def short_track_frame(rng, config, blocks, sides=(0, 1), per_block=8, intercepts=None):
    # Three-row tracks in blocks separated by one empty row
    if intercepts is None:
        intercepts = {side: rng.randint(3000, 13000) for side in sides}
    hits = []
    for side in sides:
        for block in range(blocks):
            top = 151 - 4 * block
            rows = [top, top - 1, top - 2]
            for lane in range(per_block):
                pad = 6 + 31 * lane + rng.randint(0, 4)
                slope = rng.randint(-16, 16) / 8
                hits.extend(track(config, side, rows, pad, intercepts[side], slope, rng, 1))
    return arrange(hits, rng)


def track_blocks(config, count, prefix, side=0, lanes=8, top=151):
    # Three-row tracks, eight a row and a free row between blocks, below a
    # row of prefix singles
    hits = [Hit(side, top, 4 + 15 * lane, 3000) for lane in range(prefix)]
    first = top - 2 if prefix else top
    for number in range(count):
        block, lane = divmod(number, lanes)
        row = first - 4 * block
        hits.extend(track(config, side, [row, row - 1, row - 2], 10 + 30 * lane, 5000 + 40 * block, 1))
    return arrange(hits)


def start_motifs(config, side, count, top=151):
    # Sixteen clusters a motif, one motif every eight rows. The walk from
    # index 14 ends at index 11 while index 10 is open and index 9 is
    # claimed, so the next start is the second highest open index that the
    # start search reports, and the two segments after it would swap if the
    # search missed index 10.
    columns = {"a": 20, "b": 60, "c": 100, "d": 140, "e": 180, "f": 230}
    layout = ("f", "b", "abc", "abc", "ecad", "dc", "dc")
    hits = []
    for number in range(count):
        first = top - 8 * number
        for offset, names in enumerate(layout):
            row = first - offset
            for name in names:
                time = 4000 + 300 * number + 8 * (first - row) + 40 * "abcdef".index(name)
                hits.append(Hit(side, row, columns[name], time))
    return arrange(hits)


def walk_units(config, lengths, side=0, bottom_row=2, pad=100, intercept=6000, slope=1):
    # Units in walk order, so the first one walked sits lowest and arrives last
    hits = []
    row = bottom_row
    for length in lengths:
        rows = list(range(row + length - 1, row - 1, -1))
        hits.extend(track(config, side, rows, pad, intercept, slope))
        row += length + 1
    assert row <= 153, "walk units exceed the rows of one side"
    return arrange(hits)


# -----------------------------------------------------------------------------
# Configurations
# -----------------------------------------------------------------------------

def altered(config, radius_shift=0, pad_window=None, time_window=None, pitch=None,
            cluster_limit=None, hop_limit=None):
    regions = []
    for region in config.regions:
        regions.append(replace(
            region,
            radius0=region.radius0 + radius_shift,
            pad_window=region.pad_window if pad_window is None else pad_window,
            time_window=region.time_window if time_window is None else time_window,
            pitch=region.pitch if pitch is None else pitch))
    return model.Config(tuple(regions),
                        config.cluster_limit if cluster_limit is None else cluster_limit,
                        config.hop_limit if hop_limit is None else hop_limit)


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.configs = [DEFAULT]
        self.notes = {}

    def command(self, opcode, argument=0, data=0):
        self.commands.append((opcode, argument, data))

    def word(self, data, idle=0):
        self.command(model.OP_WORD, idle, data)

    def end_tag(self, idle=0):
        self.word(model.END_BIT, idle)

    def note(self, text):
        self.notes[self.ordinal()] = text

    def frame(self, words, idle=0, note=None):
        if note is not None:
            self.note(note)
        for position, data in enumerate(words):
            self.word(data, idle if position == 0 else 0)
        self.end_tag(0 if words else idle)

    def ordinal(self):
        return sum(1 for opcode, _, data in self.commands
                   if opcode == model.OP_WORD and data & model.END_BIT)

    def ring(self, config):
        if config not in self.configs:
            self.configs.append(config)
        self.command(model.OP_RING, self.configs.index(config))

    def core_reset(self, cycles=8):
        assert cycles >= 4
        self.command(model.OP_CRESET, cycles)

    def ring_reset(self, cycles=4):
        self.command(model.OP_RRESET, cycles)

    def wait(self, cycles):
        self.command(model.OP_WAIT, cycles)

    def seg_ready(self, mode, length=0):
        self.command(model.OP_SEGRDY, length << 16 | mode)

    def finish(self):
        self.command(model.OP_DRAIN)
        self.command(model.OP_END)
        self.results = model.run(self.commands, self.configs)
        return self

    def result(self, note):
        ordinal = next(key for key, value in self.notes.items() if value == note)
        return self.results[ordinal]


def require(condition, case, text):
    if not condition:
        sys.exit(f"gen_cases: case {case.name} misses its purpose: {text}")


def decided(case):
    return [result for result in case.results if result.decided]


def decision_field(result, lsb, width):
    return model.field_of(result.decision, lsb, width)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def walk_hops(config, words):
    frame = model.Frame(config)
    for data in words:
        frame.add(data)
    return model.walk(frame, model.search(frame)).hops


def case_workload():
    case = Case("workload", 101)
    frames = []
    for _ in range(25):
        size = case.rng.randint(150, 400)
        frames.append(event_frame(case.rng, DEFAULT, size))

    # A frame's slot is held until the walk of the frame two back has ended,
    # and walks take about 9/8 hops a cluster, one after another. Frames sent
    # back to back would therefore wait at their first word, and because
    # cl_ready is registered the first one or two words are taken before that
    # stall, so the wait would fall inside the span that cycles_per_kcluster
    # measures. Each frame is held back by a WAIT until that walk has ended,
    # from the model's hop counts: a walk starts once its end tag is in and
    # the previous walk is over, and takes its hops plus WALK_OVERHEAD.
    # WALK_MARGIN covers the end tag's way to the walk start and the slot
    # release. The sustained figure counts these waits.
    hops = [walk_hops(DEFAULT, words) for words in frames]
    time = 0
    walk_end = []
    case.end_tag()
    for number, words in enumerate(frames):
        if number >= 2 and walk_end[number - 2] > time:
            case.wait(walk_end[number - 2] - time)
            time = walk_end[number - 2]
        case.frame(words)
        time += len(words) + 1
        previous = walk_end[-1] if walk_end else 0
        walk_end.append(max(time + WALK_MARGIN, previous) + hops[number] + WALK_OVERHEAD)
    case.finish()

    frames = decided(case)
    require(len(frames) == 25, case, "25 decided frames")
    require(all(result.largest_window <= 8 for result in frames), case, "light windows")
    require(not any(result.walk.truncated for result in frames), case, "no truncation")
    require([result.walk.hops for result in frames] == hops, case, "hop counts")
    return case


def case_core_reset():
    case = Case("core_reset", 102)
    rng = case.rng
    loaded = altered(DEFAULT, radius_shift=96, time_window=80, cluster_limit=380)

    case.end_tag()
    case.ring(loaded)
    case.frame(event_frame(rng, loaded, 300))
    case.frame(event_frame(rng, loaded, 400), note="before reset")

    # Reset at cluster 200 of 400, after which the merger goes on with the frame
    words = event_frame(rng, loaded, 400)
    case.note("cut")
    for data in words[:200]:
        case.word(data)
    case.core_reset(8)
    for data in words[200:]:
        case.word(data)
    case.end_tag()

    case.frame(event_frame(rng, DEFAULT, 250), note="first after reset")
    case.frame(event_frame(rng, DEFAULT, 400), note="defaults")
    case.ring(loaded)
    case.frame(event_frame(rng, loaded, 300), note="reloaded")

    # Reset between frames, then a whole frame in discard state
    case.core_reset(6)
    case.frame(event_frame(rng, loaded, 120), note="discarded whole")
    case.frame(event_frame(rng, DEFAULT, 200))

    # Reset of an idle block, with every earlier decision released, then a
    # ring load offered in the first cycle after the reset ends
    case.wait(2400)
    case.core_reset(5)
    case.ring(loaded)
    case.end_tag()
    case.frame(event_frame(rng, loaded, 400), note="loaded after reset")
    case.frame(event_frame(rng, loaded, 250))
    case.finish()

    first = case.result("first after reset")
    require(decision_field(first, 26, 1) == 1 and first.sequence == 0, case, "discarded flag")
    require(not case.result("cut").decided, case, "cut frame gets no decision")
    require(not case.result("discarded whole").decided, case, "whole frame discarded")
    require(case.result("defaults").frame.config == DEFAULT, case, "defaults after reset")
    require(case.result("defaults").frame.cluster_drops == 0, case, "limit 512 after reset")
    require(case.result("before reset").frame.cluster_drops == 20, case, "limit 380 before reset")
    require(case.result("loaded after reset").frame.config == loaded, case, "reload after reset")
    return case


def case_ring_reset():
    case = Case("ring_reset", 103)
    rng = case.rng
    first = altered(DEFAULT, radius_shift=64, pad_window=1, time_window=48)
    second = altered(DEFAULT, radius_shift=-128, pad_window=3, time_window=96, cluster_limit=300)

    # Loaded right after a ring reset: bits 408 to 405 are 0 (hop limit up to 64),
    # so the result is the same however many of the first ring_en cycles fall
    # while the ring is still closed, because the reset value of bits 3:0 is 0.
    third = altered(DEFAULT, radius_shift=32, hop_limit=60)
    fourth = altered(DEFAULT, radius_shift=-64, pad_window=3, hop_limit=64)
    assert model.field_of(third.pack(), 405, 4) == 0
    assert model.field_of(fourth.pack(), 405, 4) == 0

    case.end_tag()
    case.ring(first)
    case.frame(event_frame(rng, first, 260))

    # Ring reset inside a frame after an odd count of updates
    words = event_frame(rng, first, 300)
    case.note("odd")
    for data in words[:150]:
        case.word(data)
    case.ring_reset(4)
    for data in words[150:]:
        case.word(data)
    case.end_tag()
    case.frame(event_frame(rng, first, 280), note="after odd")

    # Ring reset inside a frame after an even count of updates
    case.ring(second)
    case.frame(event_frame(rng, second, 320))
    words = event_frame(rng, second, 340)
    case.note("even")
    for data in words[:170]:
        case.word(data)
    case.ring_reset(6)
    for data in words[170:]:
        case.word(data)
    case.end_tag()
    case.frame(event_frame(rng, second, 330), note="after even")

    # Ring load in the first cycle after a ring reset, after even and odd counts
    case.ring_reset(4)
    case.ring(third)
    case.frame(event_frame(rng, third, 40, length=(3, 8)), note="third")
    case.frame(event_frame(rng, third, 200), note="third long")
    case.ring_reset(5)
    case.ring(fourth)
    case.frame(event_frame(rng, fourth, 48, length=(3, 8)), note="fourth")
    case.finish()

    require(case.result("after odd").frame.config == first, case, "odd keeps the update")
    require(case.result("after even").frame.config == second, case, "even keeps the update")
    require(case.result("after even").frame.cluster_drops == 30, case, "limit 300 in use")
    require(case.result("third long").walk.truncated, case, "hop limit 60 in use")
    require(case.result("fourth").frame.config == fourth, case, "fourth update in use")
    return case


def case_truncation():
    case = Case("truncation", 104)
    limited = replace(DEFAULT, hop_limit=40)
    single = replace(DEFAULT, hop_limit=1)
    tracks = replace(DEFAULT, hop_limit=TRACK_HOPS)

    case.end_tag()

    # Pairs of rows. Each failed two-cluster walk leaves its upper cluster to
    # start again, so 512 clusters need 1,280 hops.
    hits = []
    for side in (0, 1):
        for block in range(16):
            top = 151 - 3 * block
            for lane in range(8):
                pad = 10 + 30 * lane
                hits.extend(track(DEFAULT, side, [top, top - 1], pad, 5000 + 300 * side, 1))
    case.frame(arrange(hits), note="pairs")

    # 512 single clusters need exactly 1,024 hops
    hits = []
    for side in (0, 1):
        for block in range(32):
            row = 151 - 2 * block
            for lane in range(8):
                hits.append(Hit(side, row, 10 + 30 * lane, 4000 + 10 * block))
    case.frame(arrange(hits), note="singles")

    # One pair in place of two singles needs 1,025 hops, one beyond the limit
    hits = [hit for hit in hits if (hit.side, hit.row, hit.pad) != (0, 151, 10)]
    hits.append(Hit(0, 150, 10, 4010))
    case.frame(arrange(hits), note="one beyond")

    # Start order after a walk, at sixteen places a side
    hits = []
    for side in (0, 1):
        hits += start_motifs(DEFAULT, side, 16)
    case.frame(hits, note="start order")

    # Hop limit 40, units listed in walk order
    case.ring(limited)
    designs = (
        ("exact",   [5] * 6 + [1, 1]),
        ("between", [5] * 6 + [1, 1, 1]),
        ("start",   [5] * 5 + [2, 1, 1, 4]),
        ("cut 5",   [5] * 5 + [1, 1, 8]),
        ("cut 3",   [5] * 6 + [6]),
        ("cut 2",   [5] * 5 + [2, 1, 7]),
        ("cut 1",   [5] * 6 + [1, 3]),
    )
    for note, lengths in designs:
        case.frame(walk_units(limited, lengths), note=note)

    # Walks of eight: a track of 11 rows splits into 8 and 3
    case.frame(walk_units(limited, [11, 11, 5]), note="eight")

    # Frames of three-row tracks at exactly their hop limit, each shifted by
    # a row of singles, so that the middle clusters, whose claims wait for
    # the third, take every index from 8 to 499 between them
    case.ring(tracks)
    for prefix in (0, 8, 16):
        count = (TRACK_HOPS - 2 * prefix) // 4
        case.frame(track_blocks(tracks, count, prefix), note=f"tracks {prefix}")
    words = track_blocks(tracks, (TRACK_HOPS - 4) // 4, 0)
    words += arrange(track(tracks, 0, [60, 59], 10, 5000, 1))
    case.frame(words, note="tracks beyond")

    case.ring(single)
    case.frame(walk_units(single, [3]), note="limit 1")
    case.frame([], note="empty")
    case.finish()

    outcomes = {
        "pairs":         (True, "between"),
        "singles":       (False, None),
        "one beyond":    (True, "start"),
        "tracks 0":      (False, None),
        "tracks 8":      (False, None),
        "tracks 16":     (False, None),
        "tracks beyond": (True, 2),
        "exact":         (False, None),
        "between":       (True, "between"),
        "start":         (True, "start"),
        "cut 5":         (True, 5),
        "cut 3":         (True, 3),
        "cut 2":         (True, 2),
        "cut 1":         (True, 1),
        "limit 1":       (True, "start"),
        "empty":         (False, None),
    }
    for note, wanted in outcomes.items():
        walked = case.result(note).walk
        require((walked.truncated, walked.stop) == wanted, case,
                f"{note}: {walked.truncated, walked.stop} instead of {wanted}")
    require(case.result("singles").walk.hops == 1024, case, "singles need 1,024 hops")
    starts = [segment.walk.path[0] for segment in case.result("start order").segments]
    wanted = [16 * place + offset for place in reversed(range(32)) for offset in (15, 14, 10, 6)]
    require(starts == wanted, case, "start order: W0, W, then the open cluster beside W's end")
    middles = set()
    for prefix in (0, 8, 16):
        result = case.result(f"tracks {prefix}")
        require(result.walk.hops == TRACK_HOPS, case, f"tracks {prefix}: exactly at the limit")
        middles |= {segment.walk.path[1] for segment in result.segments}
    require(middles >= set(range(8, 500)), case, "middle clusters at indices 8 to 499")
    cut = case.result("cut 5").segments[-1]
    require(cut.walk.cut and len(cut.walk.path) == 5, case, "five-point cut segment")
    eight = [len(segment.walk.path) for segment in case.result("eight").segments]
    require(eight == [8, 3, 8, 3, 5], case, f"walks of eight {eight}")
    return case


def case_ring_update():
    case = Case("ring_update", 105)
    rng = case.rng
    narrow = altered(DEFAULT, pad_window=1, time_window=32)
    wide = altered(DEFAULT, radius_shift=200, pitch=10, pad_window=3, time_window=100,
                   hop_limit=300)
    limited = altered(DEFAULT, radius_shift=-100, cluster_limit=200)

    case.end_tag()
    case.frame(event_frame(rng, DEFAULT, 300))
    case.frame(event_frame(rng, DEFAULT, 512, group_limit=8), note="long walk")

    # Update sent right after the end tag of a long frame
    case.ring(narrow)
    case.frame(event_frame(rng, narrow, 300, pad_steps=(0,)), note="narrow")
    case.frame(event_frame(rng, narrow, 280, pad_steps=(0,)))

    # Update inside a frame, which keeps its own copy for search, walk and fit
    words = event_frame(rng, narrow, 420, pad_steps=(0,))
    case.note("split")
    for data in words[:120]:
        case.word(data)
    case.ring(wide)
    for data in words[120:]:
        case.word(data)
    case.end_tag()
    case.frame(event_frame(rng, wide, 420), note="wide")

    case.ring(limited)
    case.frame(event_frame(rng, limited, 260), note="limited")
    case.ring(DEFAULT)
    case.frame(event_frame(rng, DEFAULT, 260), note="default again")
    case.finish()

    split = case.result("split")
    require(split.frame.config == narrow and not split.walk.truncated, case, "split frame keeps copy")
    require(split.walk.hops > 300, case, "split frame would truncate at the new limit")
    require(case.result("wide").walk.truncated, case, "hop limit 300 in use")
    require(case.result("limited").frame.cluster_drops == 60, case, "cluster limit 200 in use")
    require(case.result("default again").frame.config == DEFAULT, case, "back to defaults")
    return case


def case_seg_stall():
    case = Case("seg_stall", 106)
    rng = case.rng

    case.end_tag()
    case.seg_ready(2, 600)
    for _ in range(3):
        case.frame(short_track_frame(rng, DEFAULT, 6))
    case.seg_ready(3)
    case.frame(short_track_frame(rng, DEFAULT, 7), note="blocked")
    case.frame(short_track_frame(rng, DEFAULT, 5))
    case.seg_ready(0)
    case.frame(short_track_frame(rng, DEFAULT, 6))
    case.seg_ready(1)
    case.frame(short_track_frame(rng, DEFAULT, 6))
    case.frame(event_frame(rng, DEFAULT, 300))
    case.seg_ready(2, 250)
    case.frame(short_track_frame(rng, DEFAULT, 8))
    case.seg_ready(0)
    case.frame(event_frame(rng, DEFAULT, 200))
    case.finish()

    require(len(case.result("blocked").segments) > 16, case, "FIFO overflow")
    return case


def dense_frame(rng, config, rows, per_row, side=0, top=151, duplicates=4):
    # Tracks spaced by 5 pads drift into each other's windows now and then
    intercept = rng.randint(5000, 9000)
    hits = []
    pad_steps = (-1, 0, 1) if per_row < 40 else (0,)
    for lane in range(per_row):
        pad = 5 * lane + 2 + 6 * (per_row < 40)
        slope = rng.randint(-16, 16) / 8
        rows_used = list(range(top, top - rows, -1))
        hits.extend(track(config, side, rows_used, pad, intercept, slope, rng, 2, pad_steps))

    # Equal copies give equal distances, ranked by entry
    for _ in range(duplicates):
        original = rng.choice(hits)
        hits.append(replace(original))
    return arrange(hits, rng)


def bundle(rng, config, side, top, rows, width, pad, intercept):
    # Parallel tracks one pad apart give up to five matches per probe, and
    # later walks find the best targets already claimed
    hits = []
    slope = rng.randint(-4, 4) / 8
    rows_used = list(range(top, top - rows, -1))
    for lane in range(width):
        hits.extend(track(config, side, rows_used, pad + lane, intercept, slope, rng, 16))
    return hits


def filled_bundle(rng, config, side, top, rows, fillers, width, intercept):
    # Flat tracks five pads apart come first in each row, so the bundle's
    # entries fall across two candidate sets and its best four are merged
    hits = []
    rows_used = list(range(top, top - rows, -1))
    for lane in range(fillers):
        hits.extend(track(config, side, rows_used, 140 + 5 * lane, intercept - 2000, 0))
    return hits + bundle(rng, config, side, top, rows, width, 40, intercept)


def window_sizes(config, side, top, sizes, intercept):
    # Flat tracks eight pads apart, one group per size
    hits = []
    for number, size in enumerate(sizes):
        for lane in range(size):
            hits.append(Hit(side, top - number, 4 + 8 * lane, intercept + 2 * lane))
    return hits


def edge_block(config, side, top, kind, beyond, sign):
    # Twelve columns, one per lane, each a window entry linked to the row
    # above and a probe at the window's edge or beyond it. Columns are 19
    # pads apart, and 1,150 time units apart for the pad tests.
    region = config.regions[config.region_of(top - 2)[0]]
    hits = []
    for lane in range(12):
        pad = 20 + 19 * lane
        time = 7000 if kind == "time" else 1000 + 1150 * lane
        hits.append(Hit(side, top, pad, time))
        hits.append(Hit(side, top - 1, pad, time))
        if kind == "time":
            time += sign * (region.time_window + beyond)
        else:
            pad += sign * (region.pad_window + beyond)
        hits.append(Hit(side, top - 2, pad, time))
        sign = -sign
    return hits


def edge_frames(config, tests):
    # Blocks of four rows, four to a region a side, twelve to a frame
    frames = []
    for first in range(0, len(tests), 12):
        hits = []
        slots = {}
        for region, kind, beyond, sign in tests[first:first + 12]:
            side, used = divmod(slots.get(region, 0), 4)
            slots[region] = slots.get(region, 0) + 1
            top = config.regions[region].first_row + 15 - 4 * used
            hits += edge_block(config, side, top, kind, beyond, sign)
        frames.append(arrange(hits))
    return frames


def edge_config():
    # Window values with their bits set and clear in turn
    time_windows = (64, 341, 682, 1023, 0, 1, 127, 512, 255, 1000)
    pad_windows = (2, 5, 10, 15, 0, 1, 7, 8, 3, 12)
    regions = tuple(replace(region, pad_window=pad, time_window=time)
                    for region, pad, time in zip(DEFAULT.regions, pad_windows, time_windows))
    return model.Config(regions)


def link_ranks(result):
    ranks = []
    for segment in result.segments:
        path = segment.walk.path
        for here, there in zip(path, path[1:]):
            ranks.append(result.links[here].index(there))
    return ranks


def blocked_ends(result):
    # Walks that stop with four valid links, all of them claimed
    count = 0
    for segment in result.segments:
        last = segment.walk.path[-1]
        if len(segment.walk.path) < model.WALK_MAX and len(result.links[last]) == model.LINKS:
            count += 1
    return count


def case_dense():
    case = Case("dense", 107)
    rng = case.rng
    small = replace(DEFAULT, cluster_limit=100)

    case.end_tag()
    case.frame(dense_frame(rng, DEFAULT, 12, 30), note="thirty")

    hits = bundle(rng, DEFAULT, 0, 120, 12, 7, 100, 5000)
    hits += bundle(rng, DEFAULT, 1, 60, 12, 7, 30, 8000)
    case.frame(arrange(hits, rng), note="bundle")

    # Windows at the lane boundaries for 8, 12 and 16 lanes. The window of 25
    # follows one of 26, whose last cluster stays in entry 25 and would match
    # the last probe below if that entry were read.
    for sizes in ([8, 9, 8], [12, 13, 12], [16, 17, 16], [26, 25, 26]):
        hits = window_sizes(DEFAULT, 0, 140, sizes, 4000)
        hits += window_sizes(DEFAULT, 1, 140, sizes, 9000)
        case.frame(arrange(hits), note=f"windows of {sizes[1]}")

    # Row 100 offered 55 clusters, 48 kept
    hits = []
    for lane in range(55):
        hits.append(Hit(0, 100, 4 * lane, 6000 + lane))
    for lane in range(44):
        hits.append(Hit(0, 99, 4 * lane + 1, 6010 + lane))
        hits.append(Hit(0, 98, 4 * lane + 2, 6020 + lane))
    case.frame(arrange(hits), note="overflow")

    # 530 offered, 512 kept
    words = dense_frame(rng, DEFAULT, 11, 48, duplicates=0)
    words += [cluster_word(Hit(0, 140, 7, 6000)), cluster_word(Hit(0, 140, 9, 6000))]
    case.frame(words, note="limit")

    case.frame(dense_frame(rng, DEFAULT, 8, 40, side=1, top=90), note="side c")

    # Bundles behind 5 to 13 other tracks in each row, so that a probe's
    # matches span two candidate sets and its links come from their merge
    for number, (fills, rows) in enumerate((((6, 9), 8), ((10, 12), 7), ((5, 8, 11), 5))):
        hits = []
        for place, fillers in enumerate(fills):
            top = 151 - (rows + 2) * place
            hits += filled_bundle(rng, DEFAULT, 0, top, rows, fillers, 7, 5000 + 500 * place)
            hits += filled_bundle(rng, DEFAULT, 1, top, rows, fillers + 1, 6, 8000 - 500 * place)
        case.frame(arrange(hits), note=f"merged {number}")

    # Differences at each window edge and one and two beyond it, in every
    # lane, under the defaults and under windows that differ by region
    default_tests = []
    for beyond in (0, 1, 2):
        for kind in ("time", "pad"):
            for sign in (1, -1):
                default_tests.append((len(default_tests) % 10, kind, beyond, sign))
    case.frame(*edge_frames(DEFAULT, default_tests), note="default edges")

    case.ring(small)
    case.frame(dense_frame(rng, small, 6, 30, duplicates=0), note="small limit")
    case.frame(event_frame(rng, small, 90))

    edges = edge_config()
    case.ring(edges)
    tests = [(region, kind, beyond, 1 - 2 * (beyond % 2))
             for region in range(10)
             for kind in ("time", "pad")
             for beyond in (0, 1, 2)]
    for number, words in enumerate(edge_frames(edges, tests)):
        case.frame(words, note=f"edges {number}")
    case.finish()

    # Each column links its window row, and its probe only at the edge
    for note, frame_tests in [("default edges", default_tests)] + [
            (f"edges {number}", tests[12 * number:12 * number + 12]) for number in range(5)]:
        result = case.result(note)
        at_edge = 12 * sum(1 for test in frame_tests if test[2] == 0)
        linked = sum(1 for links in result.links if links)
        require(linked == 12 * len(frame_tests) + at_edge and len(result.segments) == at_edge,
                case, f"{note}: {linked} links, {len(result.segments)} segments")

    windows = case.result("windows of 25")
    sizes = [len(group.members) for group in windows.frame.groups]
    last_probes = [cluster.index for cluster in windows.frame.clusters if cluster.row == 138 and cluster.pad == 204]
    require(sizes == [26, 25, 26] * 2 and len(last_probes) == 2
            and not any(windows.links[index] for index in last_probes), case, "window of 25, last probes unlinked")
    require(case.result("thirty").largest_window >= 30, case, "windows of 30")
    require(case.result("overflow").frame.cluster_drops == 7, case, "48 per group")
    require(case.result("overflow").largest_window == 48, case, "full window")
    limit = case.result("limit")
    require(limit.kept == 512 and limit.frame.cluster_drops == 18, case, "512 kept of 530")
    small_limit = case.result("small limit")
    require(small_limit.kept == 100 and small_limit.frame.cluster_drops == 80, case,
            "cluster limit 100")
    require(decision_field(small_limit, 27, 6) == 63, case, "cluster drops saturate")

    ranks = link_ranks(case.result("bundle"))
    require(max(ranks) >= 2 and blocked_ends(case.result("bundle")) > 0, case,
            f"claimed targets: ranks {sorted(set(ranks))}")
    matches = [len(links) for links in case.result("bundle").links]
    require(matches.count(model.LINKS) > 10, case, "probes with four links")
    ties = 0
    thirty = case.result("thirty")
    for probe in thirty.frame.clusters:
        above = thirty.frame.window(probe.group)
        if above is None:
            continue
        distances = [8 * abs(thirty.frame.clusters[i].pad - probe.pad)
                     + abs(thirty.frame.clusters[i].time - probe.time) for i in above.members]
        ties += len(distances) != len(set(distances))
    require(ties > 0, case, "equal distances")
    return case


def case_short_frames():
    case = Case("short_frames", 108)
    rng = case.rng

    case.end_tag()
    for number in range(44):
        kind = number % 4
        if kind == 0:
            case.frame([])
        elif kind == 1:
            case.frame([cluster_word(noise_hit(rng, rng.randint(0, 1)))])
        elif kind == 2:
            case.frame(walk_units(DEFAULT, [3], side=rng.randint(0, 1), bottom_row=rng.randint(0, 140),
                                  intercept=rng.randint(3000, 9000)))
        else:
            case.frame(event_frame(rng, DEFAULT, rng.randint(2, 9), length=(3, 6)))
    for _ in range(3):
        case.frame(event_frame(rng, DEFAULT, 220))
    case.finish()

    require(len(decided(case)) == 47, case, "47 decided frames")
    return case


def case_two_sided():
    case = Case("two_sided", 109)
    rng = case.rng

    case.end_tag()

    # Merger pauses inside a frame
    for data in event_frame(rng, DEFAULT, 300):
        case.word(data, rng.choice((0, 0, 0, 1, 4)))
    case.end_tag(2)

    # Tracks with row gaps
    hits = []
    for lane in range(8):
        rows = [row for row in range(140, 100, -1) if row % 7 != lane % 7]
        hits.extend(track(DEFAULT, lane % 2, rows, 20 + 28 * lane, 7000, 0.5))
    case.frame(arrange(hits, rng), note="gaps")

    # Side A ends at row 5, side C starts at row 4 in line with it
    hits = track(DEFAULT, 0, [7, 6, 5], 60, 5000, 1)
    hits += track(DEFAULT, 1, [4, 3, 2], 60, 5000, 1)
    hits += track(DEFAULT, 0, [40, 39, 38], 90, 5000, 1)
    hits += track(DEFAULT, 0, [30, 29, 28], 0, 5000, 1)
    hits += track(DEFAULT, 1, [30, 29, 28], 255, 5000, 1)
    case.frame(arrange(hits), note="adjacent")

    # Side A at row 152, taken as given, then side C from row 151
    hits = track(DEFAULT, 0, [154, 153, 152], 61, 6000, 0)
    hits += track(DEFAULT, 1, [151, 150, 149], 60, 6000, 0)
    case.frame(arrange(hits), note="above range")

    # Row up on one side is an order error, and the next row links to it
    hits = track(DEFAULT, 0, [50, 49, 48], 100, 4000, 1)
    upper = track(DEFAULT, 0, [60, 59, 58], 100, 4000, 1)
    case.frame(arrange(hits) + arrange(upper), note="row up")

    # Side A after side C is an order error, with no link across
    lower = track(DEFAULT, 1, [30, 29, 28], 70, 4000, 1)
    again = track(DEFAULT, 0, [27, 26, 25], 70, 4000, 1)
    case.frame(arrange(hits) + arrange(lower) + arrange(again), note="c then a")

    case.frame(event_frame(rng, DEFAULT, 280))
    case.frame(event_frame(rng, DEFAULT, 240, sides=(1,)))
    case.finish()

    for note in ("adjacent", "above range"):
        points = sorted(len(segment.walk.path) for segment in case.result(note).segments)
        require(max(points) == 3, case, f"{note}: no walk across sides")
    require(case.result("row up").frame.order_error, case, "row up flagged")
    require(len(case.result("row up").segments) == 2, case, "row up: two segments")
    require(case.result("c then a").frame.order_error, case, "C then A flagged")
    require(len(case.result("c then a").segments) == 3, case, "C then A: three segments")
    require(not case.result("gaps").frame.order_error, case, "gaps are no error")
    return case


def flat_units(config, side, intercept, count, top, slope=1, pad=40):
    # Integer slopes give exact lines and exact intercepts
    hits = []
    for number in range(count):
        rows = [top - 4 * number, top - 4 * number - 1, top - 4 * number - 2]
        hits.extend(track(config, side, rows, pad, intercept, slope))
    return hits


def case_odd_even():
    case = Case("odd_even", 110)
    rng = case.rng

    case.end_tag()
    for size in (301, 300, 1, 2, 3, 511, 512, 299, 298):
        case.frame(event_frame(rng, DEFAULT, size), idle=size % 3, note=f"size {size}")

    # Same histogram word in consecutive frames. Five votes go to bin 250, then
    # one to bin 250 and two to bin 600, so the second frame's peak is 600.
    hits = flat_units(DEFAULT, 0, 250 * 16 + 5, 5, 150)
    hits += flat_units(DEFAULT, 1, 100 * 16 + 2, 1, 150)
    case.frame(arrange(hits), note="votes 250")
    hits = flat_units(DEFAULT, 0, 250 * 16 + 9, 1, 150)
    hits += flat_units(DEFAULT, 0, 600 * 16 + 3, 2, 100)
    hits += flat_units(DEFAULT, 1, 100 * 16 + 7, 1, 150)
    case.frame(arrange(hits), note="votes 600")

    # One-sided and vote-less frames
    case.frame(event_frame(rng, DEFAULT, 201, sides=(0,)), note="a only")
    case.frame(event_frame(rng, DEFAULT, 200, sides=(1,)), note="c only")
    hits = []
    for lane in range(6):
        hits.extend(track(DEFAULT, lane % 2, [120, 119], 20 + 40 * lane, 5000, 1))
    case.frame(arrange(hits), note="pairs only")
    case.frame([], note="empty")
    case.frame(arrange(flat_units(DEFAULT, 1, 250 * 16, 3, 150)), note="c 250")
    case.finish()

    require(decision_field(case.result("votes 250"), 0, 11) == 350, case, "peak 250")
    votes = [segment.fit.bin for segment in case.result("votes 600").segments]
    require(sorted(votes) == [100, 250, 600, 600], case, f"votes {votes}")
    require(decision_field(case.result("votes 600"), 0, 11) == 700, case, "peak 600")
    require(decision_field(case.result("a only"), 22, 2) == 0b10, case, "side A peak only")
    require(decision_field(case.result("c only"), 22, 2) == 0b01, case, "side C peak only")
    require(decision_field(case.result("pairs only"), 22, 2) == 0b11, case, "no votes")
    require(decision_field(case.result("empty"), 22, 2) == 0b11, case, "empty")
    for size in (1, 3, 511):
        require(case.result(f"size {size}").kept == size, case, f"size {size}")
    return case


def tie_track(rng, config, side, rows, pad, intercept, even_below):
    # Search small time offsets on a line until the fit lands on a half
    radii = [config.radius(row) for row in rows]
    for _ in range(200000):
        slope = rng.randint(-16, 16) / 8
        base = intercept + rng.randint(-3, 3)
        times = [base + round(slope * radius) + rng.randint(-3, 3) for radius in radii]
        if not all(0 <= time <= model.TIME_MAX for time in times):
            continue
        result = model.fit(list(zip(radii, times)))
        if result.denominator == 0:
            continue
        if (2 * result.numerator) % result.denominator or result.numerator % result.denominator == 0:
            continue

        # Above an even value, rounding half to even would differ
        lower = result.numerator // result.denominator
        if even_below and lower % 2 != 0:
            continue
        return [Hit(side, row, pad, time) for row, time in zip(rows, times)]
    raise RuntimeError("no tie found")


def region_config():
    regions = (
        model.Region(10,  200,  6, 2, 64),
        model.Region(30,  400,  0, 2, 64),
        model.Region(50,  700, 10, 1, 40),
        model.Region(70,  900, 12, 2, 64),
        model.Region(90, 1200,  9, 2, 80),
        model.Region(110, 1500, 20, 3, 200),
        model.Region(130, 1900, 31, 2, 255),
        model.Region(140, 4095, 31, 15, 1023),
        model.Region(200, 101,  1, 2, 64),
        model.Region(255, 3000, 5, 2, 64),
    )
    return model.Config(regions)


def unsorted_config():
    # Region 9 starts at row 120, below region 8, so it takes every row from 120
    regions = list(DEFAULT.regions)
    regions[9] = model.Region(120, 2000, 4, 2, 64)
    regions[3] = model.Region(45, 600, 2, 2, 64)
    return model.Config(tuple(regions))


def high_config():
    # Every region starts at row 128 or above, twelve rows apart
    regions = tuple(model.Region(128 + 12 * k, 300 + 350 * k, 3 + 3 * k, 2, 64) for k in range(10))
    return model.Config(regions)


def case_fit_regions():
    case = Case("fit_regions", 111)
    rng = case.rng
    regions = region_config()
    shuffled = unsorted_config()
    high = high_config()

    case.end_tag()
    case.ring(regions)

    # Inside one region and across boundaries
    hits = []
    hits += track(regions, 0, [78, 77, 76, 75, 74, 73], 20, 5000, 1)
    hits += track(regions, 0, [72, 71, 70, 69, 68, 67], 40, 5000, 1)
    hits += track(regions, 0, [93, 92, 91, 90, 89, 88], 60, 5000, 0.5)
    hits += track(regions, 0, [113, 112, 111, 110, 109], 80, 5000, 0.5)
    hits += track(regions, 0, [145, 144, 143, 142, 141, 140, 139, 138], 100, 3000, 0.1)
    hits += track(regions, 1, [61, 60, 59, 58], 30, 9000, -1)
    hits += track(regions, 1, [52, 51, 50, 49, 48], 50, 9000, -0.2)
    case.frame(arrange(hits), note="boundaries")

    # Zero denominators from pitch 0 and from rows below region 0
    hits = []
    hits += track(regions, 0, [40, 39, 38, 37], 20, 5000, 1)
    hits += track(regions, 0, [8, 7, 6, 5], 40, 5000, 1)
    hits += track(regions, 0, [11, 10, 9, 8], 60, 5000, 1)
    hits += track(regions, 0, [32, 31, 30, 29, 28], 80, 5000, 0.5)
    case.frame(arrange(hits), note="zero d")

    # Out of range intercepts, both ends
    hits = []
    hits += track(regions, 0, [120, 119, 118], 20, -40, 2)
    hits += track(regions, 0, [100, 99, 98, 97], 60, 16390, -1)
    hits += track(regions, 1, [120, 119, 118], 20, 16383, 0)
    hits += track(regions, 1, [100, 99, 98], 60, 0, 0)
    hits += track(regions, 1, [80, 79, 78], 100, -1, 3)
    case.frame(arrange(hits), note="range")

    # Rounding ties, rows 152 to 255 taken as given
    hits = []
    spots = ((0, [75, 74, 73]), (0, [66, 65, 64]), (0, [118, 117, 116, 115]),
             (1, [75, 74, 73]), (1, [205, 204, 203]), (1, [22, 21, 20, 19]))
    for number, (side, rows) in enumerate(spots):
        hits += tie_track(rng, regions, side, rows, 20 + 40 * number, 4000 + 1500 * number,
                          number % 2 == 0)
    hits += track(regions, 0, [255, 254, 253], 200, 3000, 0)
    case.frame(arrange(hits), note="ties")

    # Pads 15 apart in the widest region
    hits = []
    for number, row in enumerate(range(160, 154, -1)):
        hits.append(Hit(0, row, 20 + 15 * number, 7000 + row))
    case.frame(arrange(hits), note="wide pads")

    # Over 63 segments in the pitch 0 region, none of which votes
    hits = []
    for side in (0, 1):
        for block in range(5):
            rows = [49 - 4 * block, 48 - 4 * block, 47 - 4 * block]
            for lane in range(8):
                hits.extend(track(regions, side, rows, 10 + 30 * lane, 5000 + 40 * lane, 1))
    case.frame(arrange(hits), note="many misses")

    case.frame(event_frame(rng, regions, 260, pad_steps=(0,), jitter=0))

    case.ring(shuffled)
    hits = []
    hits += track(shuffled, 0, [150, 149, 148, 147], 20, 6000, 1)
    hits += track(shuffled, 0, [122, 121, 120, 119, 118], 60, 6000, 0.05)
    hits += track(shuffled, 1, [60, 59, 58, 57], 30, 7000, 1)
    case.frame(arrange(hits), note="unsorted")
    case.frame(event_frame(rng, shuffled, 240))

    # Regions from row 128 up, with rows 152 to 255 taken as given
    case.ring(high)
    hits = []
    for k, region in enumerate(high.regions):
        rows = list(range(region.first_row + 5, region.first_row + 1, -1))
        hits += track(high, 0, rows, 20 + 22 * k, 2000 + 500 * k, 1)
        hits += track(high, 1, rows[:3], 30 + 22 * k, 12000 - 300 * k, -1)
    hits += track(high, 0, [100, 99, 98], 240, 5000, 1)
    case.frame(arrange(hits), note="high rows")
    case.finish()

    def crosses(result, segment):
        frame = result.frame
        return len({frame.config.region_of(frame.clusters[i].row)[0]
                    for i in segment.walk.path}) > 1

    boundaries = case.result("boundaries")
    crossing = [crosses(boundaries, segment) for segment in boundaries.segments]
    require(True in crossing and False in crossing, case, "inside and across regions")
    zero = [segment.fit.denominator == 0 for segment in case.result("zero d").segments]
    require(zero.count(True) == 2 and zero.count(False) == 2, case, f"zero denominators {zero}")
    intercepts = sorted(segment.fit.intercept for segment in case.result("range").segments)
    require(intercepts[0] < 0 and intercepts[-1] > model.TIME_MAX, case, f"range {intercepts}")
    require(0 in intercepts and model.TIME_MAX in intercepts, case, f"range ends {intercepts}")
    ties = [segment.fit for segment in case.result("ties").segments]
    halves = [item for item in ties if (2 * item.numerator) % item.denominator == 0
              and item.numerator % item.denominator != 0]
    require(len(halves) == 6, case, f"{len(halves)} ties")
    evens = [item for item in halves if (item.numerator // item.denominator) % 2 == 0]
    require(evens, case, "a tie above an even value")
    require(len(case.result("wide pads").segments) == 1, case, "pad window 15")
    require(decision_field(case.result("many misses"), 39, 6) == 63, case, "misses saturate")
    unsorted = case.result("unsorted")
    require(unsorted.frame.config.region_of(150)[0] == 9, case, "highest region wins")
    high_rows = case.result("high rows")
    voted = {high.region_of(high_rows.frame.clusters[segment.walk.path[0]].row)[0]
             for segment in high_rows.segments if segment.fit.voted}
    require(voted == set(range(10)), case, f"votes from regions {sorted(voted)}")
    return case


CASES = (
    case_workload,
    case_core_reset,
    case_ring_reset,
    case_truncation,
    case_ring_update,
    case_seg_stall,
    case_dense,
    case_short_frames,
    case_two_sided,
    case_odd_even,
    case_fit_regions,
)


# -----------------------------------------------------------------------------
# Cycle estimate
# -----------------------------------------------------------------------------

def search_extra(result, lanes):
    frame = result.frame
    extra = 0
    for probe in frame.clusters:
        above = frame.window(probe.group)
        if above is not None:
            extra += math.ceil(len(above.members) / lanes) - 1
    return extra


def estimate_cycles(case, lanes):
    # Rough schedule with one word a cycle, slots held until the walk ends,
    # the admission limit, and ring loads at a 100 MHz ring clock
    time = 0
    ordinal = 0
    discard = True
    in_frame = False
    slot = 0
    slot_free = [0, 0]
    follower_free = 0
    releases = deque()
    last_release = 0

    for opcode, argument, data in case.commands:
        if opcode == model.OP_WORD:
            time += argument & 0xFFFF
            is_end = bool(data & model.END_BIT)
            if discard:
                time += 1
                if is_end:
                    discard = False
                    ordinal += 1
                continue
            if not in_frame:
                time = max(time, slot_free[slot])
                in_frame = True
            while releases and releases[0] <= time:
                releases.popleft()
            if len(releases) >= ADMISSION_LIMIT:
                time = releases.popleft()
            time += 1
            if is_end:
                result = case.results[ordinal]
                time += search_extra(result, lanes)
                releases.append(time + DECISION_LATENCY)
                last_release = time + DECISION_LATENCY
                walk_start = max(time + SEARCH_DRAIN, follower_free)
                follower_free = walk_start + result.walk.hops + 4
                slot_free[slot] = follower_free + SLOT_RELEASE
                slot ^= 1
                in_frame = False
                ordinal += 1
        elif opcode == model.OP_RING:
            time += math.ceil(RING_LOAD_CYCLES * RING_CLOCK_RATIO) + HANDSHAKE_WAIT
        elif opcode == model.OP_CRESET:
            time += (argument & 0xFFFF) + 4
            discard = True
            in_frame = False
            slot = 0
            slot_free = [0, 0]
            follower_free = 0
            releases.clear()
        elif opcode == model.OP_RRESET:
            time += math.ceil((argument & 0xFFFF) * RING_CLOCK_RATIO)
        elif opcode == model.OP_WAIT:
            time += argument & 0xFFFFFFFF
        elif opcode == model.OP_DRAIN:
            time = max(time, last_release) + 1
    return time


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_file(path, lines):
    name = os.path.basename(path)
    with open(path, "w") as handle:
        handle.write(f"// {name} generated by model/gen_cases.py, do not edit\n")
        for line in lines:
            handle.write(line + "\n")
    return len(lines)


def write_case(case, directory, lanes):
    prefix = os.path.join(directory, case.name)
    segments, decisions = model.expected_lines(case.results)

    stim = [f"{opcode:02x}{argument:014x}{data:016x}" for opcode, argument, data in case.commands]
    configs = [f"{config.pack():0103x}" for config in case.configs]
    frames = []
    for result in case.results:
        value = 0
        if result.decided:
            value = result.kept
            value |= int(result.largest_window <= 8) << 16
            value |= int(result.largest_window > lanes) << 18
        frames.append(f"{value:016x}")

    counts = {
        "stim": write_file(prefix + ".stim", stim),
        "cfg":  write_file(prefix + ".cfg", configs),
        "seg":  write_file(prefix + ".seg", [f"{value:020x}" for value in segments]),
        "dec":  write_file(prefix + ".dec", [f"{value:016x}" for value in decisions]),
        "frm":  write_file(prefix + ".frm", frames),
    }
    return counts


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--lanes", type=int, default=8,
                        help="search lanes; larger windows mark a frame as stalling")
    default_directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default_directory, help="output folder")
    arguments = parser.parse_args()
    if not 8 <= arguments.lanes <= 16:
        parser.error("lanes must be 8 to 16")

    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    print(f"{'case':14s} {'stim':>6s} {'cfg':>4s} {'seg':>6s} {'dec':>5s} {'frm':>5s} {'cycles':>8s}")
    for build in CASES:
        case = build()
        counts = write_case(case, arguments.out, arguments.lanes)
        cycles = estimate_cycles(case, arguments.lanes)
        total += cycles
        print(f"{case.name:14s} {counts['stim']:6d} {counts['cfg']:4d} {counts['seg']:6d} "
              f"{counts['dec']:5d} {counts['frm']:5d} {cycles:8d}")
    print(f"{'total':14s} {'':6s} {'':4s} {'':6s} {'':5s} {'':5s} {total:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
