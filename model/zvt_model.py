# =============================================================================
# zvt_model.py    Yambio-ZVT bit-exact reference model
# =============================================================================

import argparse
import sys
from dataclasses import dataclass, field

# Ring layout
RING_BITS         = 409
REGIONS           = 10
REGION_BITS       = 39
CLUSTER_LIMIT_LSB = 390
HOP_LIMIT_LSB     = 399

# Frame and walk sizes
CLUSTER_LIMIT_MAX = 512
HOP_LIMIT_MAX     = 1024
GROUP_LIMIT       = 48
LINKS             = 4
WALK_MAX          = 8
SEGMENT_MIN       = 3

# Fit and histogram
TIME_MAX          = 16383
BIN_WIDTH         = 16
COUNT_MAX         = 65535
FLAG_COUNT_MAX    = 63

# Stimulus opcodes
OP_WORD           = 0x01
OP_RING           = 0x02
OP_CRESET         = 0x03
OP_RRESET         = 0x04
OP_WAIT           = 0x05
OP_SEGRDY         = 0x06
OP_DRAIN          = 0x07
OP_END            = 0xFF

END_BIT           = 1 << 63


def field_of(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Region:
    first_row:   int
    radius0:     int
    pitch:       int
    pad_window:  int
    time_window: int


# Region field positions within each 39-bit entry: (name, lsb, width)
REGION_FIELDS = (
    ("first_row",    0,  8),
    ("radius0",      8, 12),
    ("pitch",       20,  5),
    ("pad_window",  25,  4),
    ("time_window", 29, 10),
)


@dataclass(frozen=True)
class Config:
    regions:       tuple
    cluster_limit: int = CLUSTER_LIMIT_MAX
    hop_limit:     int = HOP_LIMIT_MAX

    @classmethod
    def default(cls):
        regions = tuple(Region(16 * k, 256 + 128 * k, 8, 2, 64) for k in range(REGIONS))
        return cls(regions)

    @classmethod
    def unpack(cls, value):
        regions = []
        for k in range(REGIONS):
            base = REGION_BITS * k
            values = {name: field_of(value, base + lsb, width) for name, lsb, width in REGION_FIELDS}
            regions.append(Region(**values))
        cluster_limit = field_of(value, CLUSTER_LIMIT_LSB, 9) + 1
        hop_limit = field_of(value, HOP_LIMIT_LSB, 10) + 1
        return cls(tuple(regions), cluster_limit, hop_limit)

    def pack(self):
        assert len(self.regions) == REGIONS
        assert 1 <= self.cluster_limit <= CLUSTER_LIMIT_MAX
        assert 1 <= self.hop_limit <= HOP_LIMIT_MAX
        value = 0
        for k, region in enumerate(self.regions):
            base = REGION_BITS * k
            for name, lsb, width in REGION_FIELDS:
                item = getattr(region, name)
                assert 0 <= item < (1 << width), (name, item)
                value |= item << (base + lsb)
        value |= (self.cluster_limit - 1) << CLUSTER_LIMIT_LSB
        value |= (self.hop_limit - 1) << HOP_LIMIT_LSB
        return value

    def region_of(self, row):
        # Highest region index whose first row is not above the row. A row
        # below every region is taken as the first row of region 0.
        for k in reversed(range(REGIONS)):
            if self.regions[k].first_row <= row:
                return k, row
        return 0, self.regions[0].first_row

    def radius(self, row):
        k, row_used = self.region_of(row)
        region = self.regions[k]
        return region.radius0 + region.pitch * (row_used - region.first_row)


# -----------------------------------------------------------------------------
# Frame input
# -----------------------------------------------------------------------------

@dataclass
class Cluster:
    index: int
    side:  int
    row:   int
    pad:   int
    time:  int
    group: int


@dataclass
class Group:
    side:    int
    row:     int
    members: list = field(default_factory=list)


class Frame:

    def __init__(self, config):
        self.config        = config
        self.clusters      = []
        self.groups        = []
        self.cluster_drops = 0
        self.order_error   = False

    def add(self, word):
        time = field_of(word, 0, 14)
        pad  = field_of(word, 14, 8)
        row  = field_of(word, 22, 8)
        side = field_of(word, 30, 1)

        # Drops
        if len(self.clusters) >= self.config.cluster_limit:
            self.cluster_drops += 1
            return
        previous = self.groups[-1] if self.groups else None
        same_group = previous is not None and previous.side == side and previous.row == row
        if same_group and len(previous.members) >= GROUP_LIMIT:
            self.cluster_drops += 1
            return

        # New group and order check
        if not same_group:
            if previous is not None:
                row_up = previous.side == side and row > previous.row
                c_then_a = previous.side == 1 and side == 0
                if row_up or c_then_a:
                    self.order_error = True
            self.groups.append(Group(side, row))

        index = len(self.clusters)
        self.clusters.append(Cluster(index, side, row, pad, time, len(self.groups) - 1))
        self.groups[-1].members.append(index)

    def window(self, group_number):
        # Previous group, only when on the same side and exactly one row up
        if group_number == 0:
            return None
        group = self.groups[group_number]
        above = self.groups[group_number - 1]
        if above.side == group.side and above.row == group.row + 1:
            return above
        return None

    def largest_window(self):
        sizes = [0]
        for number in range(len(self.groups)):
            above = self.window(number)
            if above is not None:
                sizes.append(len(above.members))
        return max(sizes)


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def search(frame):
    links = []
    for probe in frame.clusters:
        above = frame.window(probe.group)
        if above is None:
            links.append([])
            continue
        k, _ = frame.config.region_of(probe.row)
        region = frame.config.regions[k]

        matches = []
        for entry, target in enumerate(above.members):
            candidate = frame.clusters[target]
            pad_difference = abs(candidate.pad - probe.pad)
            time_difference = abs(candidate.time - probe.time)
            if pad_difference <= region.pad_window and time_difference <= region.time_window:
                distance = 8 * pad_difference + time_difference
                matches.append((distance, entry, target))

        # Rank by distance, ties to the lower entry
        matches.sort()
        links.append([target for _, _, target in matches[:LINKS]])
    return links


def link_record(frame, links, index):
    record = 0
    for rank, target in enumerate(links[index]):
        record |= (target | 1 << 9) << (10 * rank)

    # Block bits stay 0 when the cluster has no window group
    group_number = frame.clusters[index].group
    above = frame.window(group_number)
    if above is not None:
        record |= field_of(above.members[0], 6, 3) << 40
        if group_number >= 2:
            before = frame.groups[group_number - 2]
            record |= field_of(before.members[0], 6, 3) << 43
    return record


# -----------------------------------------------------------------------------
# Walk
# -----------------------------------------------------------------------------

@dataclass
class Walk:
    path: list
    cut:  bool


@dataclass
class WalkResult:
    walks:     list
    hops:      int
    truncated: bool
    # Where the hop limit fell: None (frame finished), "between" (after a
    # complete walk, with a start still needed), "start", or the count of
    # clusters visited by the cut walk
    stop:      object = None


def trace(start, links, claimed):
    path = [start]
    while len(path) < WALK_MAX:
        step = None
        for target in links[path[-1]]:
            if not claimed[target]:
                step = target
                break
        if step is None:
            break
        path.append(step)
    return path


def walk(frame, links):
    count = len(frame.clusters)
    hop_limit = frame.config.hop_limit
    claimed = [False] * count
    walks = []
    hops = 0

    start = count - 1
    while start >= 0:
        if claimed[start]:
            start -= 1
            continue
        path = trace(start, links, claimed)

        # Hop limit: one hop for the start, one per visited cluster. A limit
        # met exactly at the end of a walk leaves that walk whole (cut 0).
        if hops + len(path) + 1 > hop_limit:
            visited = hop_limit - hops - 1
            if visited < 0:
                stop = "between"
            elif visited == 0:
                stop = "start"
            else:
                stop = visited
            if visited >= SEGMENT_MIN:
                walks.append(Walk(path[:visited], True))
            return WalkResult(walks, hop_limit, True, stop)

        hops += len(path) + 1
        if len(path) >= SEGMENT_MIN:
            for index in path:
                claimed[index] = True
            walks.append(Walk(path, False))
        start -= 1

    return WalkResult(walks, hops, False)


# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------

def round_half_away(numerator, denominator):
    assert denominator > 0
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


@dataclass
class Fit:
    numerator:   int
    denominator: int
    intercept:   int
    voted:       bool

    @property
    def bin(self):
        return self.intercept // BIN_WIDTH


def fit(points):
    n = len(points)
    sum_r = sum(r for r, _ in points)
    sum_t = sum(t for _, t in points)
    sum_rr = sum(r * r for r, _ in points)
    sum_rt = sum(r * t for r, t in points)

    numerator = sum_t * sum_rr - sum_r * sum_rt
    denominator = n * sum_rr - sum_r * sum_r
    if denominator == 0:
        return Fit(numerator, denominator, 0, False)
    intercept = round_half_away(numerator, denominator)
    voted = 0 <= intercept <= TIME_MAX
    return Fit(numerator, denominator, intercept, voted)


# -----------------------------------------------------------------------------
# Segments and decision
# -----------------------------------------------------------------------------

@dataclass
class Segment:
    walk:  Walk
    side:  int
    fit:   Fit
    word:  int


def segment_word(frame, walk_item, result, sequence):
    first = frame.clusters[walk_item.path[0]]
    last = frame.clusters[walk_item.path[-1]]
    word = 0
    if result.voted:
        word |= result.intercept
        word |= 1 << 14
    word |= first.side << 15
    word |= first.row << 16
    word |= last.row << 24
    word |= len(walk_item.path) << 32
    word |= first.index << 36
    word |= int(walk_item.cut) << 45
    word |= (sequence & 3) << 46
    return word


def peak(histogram):
    # Highest count, ties to the lower bin
    if not histogram:
        return None
    return min(histogram, key=lambda bin_number: (-histogram[bin_number], bin_number))


def decision_word(bin_a, bin_c, truncated, order_error, discarded, cluster_drops,
                  vote_misses, sequence):
    word = 0
    if bin_a is not None and bin_c is not None:
        word |= (bin_a + bin_c) & 0x7FF
        word |= ((bin_a - bin_c) & 0x7FF) << 11
    word |= int(bin_a is None) << 22
    word |= int(bin_c is None) << 23
    word |= int(truncated) << 24
    word |= int(order_error) << 25
    word |= int(discarded) << 26
    word |= min(cluster_drops, FLAG_COUNT_MAX) << 27
    word |= min(vote_misses, FLAG_COUNT_MAX) << 39
    word |= (sequence & 7) << 45
    return word


@dataclass
class FrameResult:
    ordinal:        int
    kept:           int  = 0
    largest_window: int  = 0
    decided:        bool = False
    frame:          Frame = None
    links:          list = None
    walk:           WalkResult = None
    segments:       list = field(default_factory=list)
    decision:       int  = 0
    sequence:       int  = 0


def process_frame(frame, sequence, discarded, ordinal):
    links = search(frame)
    walked = walk(frame, links)

    segments = []
    histograms = ({}, {})
    vote_misses = 0
    for walk_item in walked.walks:
        side = frame.clusters[walk_item.path[0]].side
        points = [(frame.config.radius(frame.clusters[i].row), frame.clusters[i].time)
                  for i in walk_item.path]
        result = fit(points)
        if result.voted:
            histogram = histograms[side]
            histogram[result.bin] = min(histogram.get(result.bin, 0) + 1, COUNT_MAX)
        else:
            vote_misses += 1
        word = segment_word(frame, walk_item, result, sequence)
        segments.append(Segment(walk_item, side, result, word))

    decision = decision_word(peak(histograms[0]), peak(histograms[1]), walked.truncated,
                             frame.order_error, discarded, frame.cluster_drops,
                             vote_misses, sequence)
    return FrameResult(ordinal, len(frame.clusters), frame.largest_window(), True, frame,
                       links, walked, segments, decision, sequence)


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Block:

    def __init__(self, configs):
        self.configs = configs
        self.results = []
        self.ordinal = 0
        self.core_reset()

    def core_reset(self):
        # Power-up behaves as a core reset and discards up to the first end tag
        self.working = Config.default()
        self.sequence = 0
        self.discard = True
        self.discarded_flag = False
        self.frame = None

    def ring_update(self, number):
        self.working = self.configs[number]

    def word(self, data):
        is_end = bool(data & END_BIT)

        # Discard state after a core reset
        if self.discard:
            if is_end:
                self.discard = False
                self.discarded_flag = True
                self.results.append(FrameResult(self.ordinal))
                self.ordinal += 1
            return

        # Slot copy of the configuration at the first word
        if self.frame is None:
            self.frame = Frame(self.working)

        if not is_end:
            self.frame.add(data)
            return

        result = process_frame(self.frame, self.sequence, self.discarded_flag, self.ordinal)
        self.results.append(result)
        self.sequence += 1
        self.discarded_flag = False
        self.frame = None
        self.ordinal += 1

    def command(self, opcode, argument, data):
        if opcode == OP_WORD:
            self.word(data)
        elif opcode == OP_RING:
            self.ring_update(argument & 0xFF)
        elif opcode == OP_CRESET:
            self.core_reset()
        elif opcode in (OP_RRESET, OP_WAIT, OP_SEGRDY, OP_DRAIN, OP_END):
            pass
        else:
            raise ValueError(f"unknown opcode {opcode:#04x}")


def run(commands, configs):
    block = Block(configs)
    for opcode, argument, data in commands:
        block.command(opcode, argument, data)
        if opcode == OP_END:
            break
    return block.results


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_stim(path):
    commands = []
    for value in read_hex_lines(path):
        opcode = field_of(value, 120, 8)
        argument = field_of(value, 64, 56)
        data = field_of(value, 0, 64)
        commands.append((opcode, argument, data))
    return commands


def expected_lines(results):
    segments = []
    decisions = []
    for result in results:
        if not result.decided:
            continue
        for segment in result.segments:
            segments.append(result.ordinal << 64 | segment.word)
        # Segment drops depend on seg_ready timing and are written as 0
        decisions.append(result.ordinal << 48 | result.decision)
    return segments, decisions


def check_case(prefix):
    configs = [Config.unpack(value) for value in read_hex_lines(prefix + ".cfg")]
    results = run(read_stim(prefix + ".stim"), configs)
    segments, decisions = expected_lines(results)
    failures = 0
    for suffix, expected in ((".seg", segments), (".dec", decisions)):
        found = read_hex_lines(prefix + suffix)
        if found == expected:
            continue
        failures += 1
        line = next((i for i, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                    min(len(found), len(expected)))
        print(f"{prefix}{suffix}: data line {line} differs ({len(found)} lines, model {len(expected)})")
    return failures


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def cluster(side, row, pad, time):
    return side << 30 | row << 22 | pad << 14 | time


def frame_of(config, words):
    frame = Frame(config)
    for word in words:
        frame.add(word)
    return frame


def selftest():
    passed = 0
    failed = 0

    def expect(name, found, wanted):
        nonlocal passed, failed
        if found == wanted:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name}: got {found!r}, expected {wanted!r}")

    default = Config.default()

    # Rounding, ties away from zero
    expect("round 5/2", round_half_away(5, 2), 3)
    expect("round -5/2", round_half_away(-5, 2), -3)
    expect("round 3/6", round_half_away(3, 6), 1)
    expect("round -3/6", round_half_away(-3, 6), -1)
    expect("round 7/3", round_half_away(7, 3), 2)
    expect("round -8/3", round_half_away(-8, 3), -3)

    # Default ring layout
    packed = default.pack()
    expect("ring radius0[1]", field_of(packed, 39 + 8, 12), 384)
    expect("ring time_window[9]", field_of(packed, 39 * 9 + 29, 10), 64)
    expect("ring hop_limit-1", field_of(packed, 399, 10), 1023)
    expect("ring round trip", Config.unpack(packed), default)

    # Default radius is continuous across regions: 256 + 8 * row
    expect("radius row 15", default.radius(15), 376)
    expect("radius row 16", default.radius(16), 384)
    expect("radius row 151", default.radius(151), 1464)

    # Rows 2, 1, 0 at radius 272, 264, 256 with t = r + 744:
    # N = 3024 * 209216 - 792 * 798464 = 285696, D = 384, q = 744, bin 46
    line = fit([(256, 1000), (264, 1008), (272, 1016)])
    expect("fit line N", line.numerator, 285696)
    expect("fit line D", line.denominator, 384)
    expect("fit line q", (line.intercept, line.voted, line.bin), (744, True, 46))

    # t = 1000, 996, 1001: N = 377280, D = 384, N/D = 982.5 rounds to 983
    tie = fit([(256, 1000), (264, 996), (272, 1001)])
    expect("fit tie N", tie.numerator, 377280)
    expect("fit tie q", (tie.intercept, tie.bin), (983, 61))

    # Bin mapping and range
    expect("bin 15", fit([(0, 15), (1, 15), (2, 15)]).bin, 0)
    expect("bin 16", fit([(0, 16), (1, 16), (2, 16)]).bin, 1)
    expect("bin 16383", fit([(0, 16383), (1, 16383), (2, 16383)]).bin, 1023)
    expect("q above range", fit([(0, 16384), (1, 16384), (2, 16384)]).voted, False)
    expect("q below range", fit([(10, 0), (11, 5), (12, 10)]).intercept, -50)
    expect("pitch 0", fit([(500, 10), (500, 20), (500, 30)]).voted, False)

    # Walk order: side A, rows 12 to 9, equal times.
    # Cluster 3 ties at distance 8 between entries 1 and 2 and takes 1.
    # Walks: 5 alone (2 hops), 4-3-1-0 (5 hops, segment), 2 alone (2 hops).
    words = [cluster(0, 12, 50, 1000), cluster(0, 11, 50, 1000), cluster(0, 11, 52, 1000),
             cluster(0, 10, 51, 1000), cluster(0, 9, 51, 1000), cluster(0, 9, 90, 1000)]
    frame = frame_of(default, words)
    links = search(frame)
    expect("links", links, [[], [0], [0], [1, 2], [3], []])
    walked = walk(frame, links)
    expect("walk paths", [w.path for w in walked.walks], [[4, 3, 1, 0]])
    expect("walk hops", (walked.hops, walked.truncated), (9, False))
    expect("link record 3", link_record(frame, links, 3), (2 | 1 << 9) << 10 | 1 | 1 << 9)

    # Segment of that walk: radii 328 to 352, flat time, q = 1000, bin 62
    result = process_frame(frame, 5, False, 0)
    expect("segment word", result.segments[0].word,
           1000 | 1 << 14 | 9 << 16 | 12 << 24 | 4 << 32 | 4 << 36 | 1 << 46)

    # Truncation of the same frame at each hop limit
    outcomes = {}
    for hop_limit in (9, 8, 7, 6, 5, 2, 1):
        limited = frame_of(Config(default.regions, 512, hop_limit), words)
        walked = walk(limited, search(limited))
        outcomes[hop_limit] = (walked.truncated, walked.stop,
                               [(w.path, w.cut) for w in walked.walks])
    expect("hop limit 9", outcomes[9], (False, None, [([4, 3, 1, 0], False)]))
    expect("hop limit 8", outcomes[8], (True, "start", [([4, 3, 1, 0], False)]))
    expect("hop limit 7", outcomes[7], (True, "between", [([4, 3, 1, 0], False)]))
    expect("hop limit 6", outcomes[6], (True, 3, [([4, 3, 1], True)]))
    expect("hop limit 5", outcomes[5], (True, 2, []))
    expect("hop limit 2", outcomes[2], (True, "between", []))
    expect("hop limit 1", outcomes[1], (True, "start", []))

    # Side change from A at row 4 to C at row 151, one pad apart, makes no link
    frame = frame_of(default, [cluster(0, 5, 61, 100), cluster(0, 4, 61, 100),
                               cluster(1, 151, 60, 100), cluster(1, 150, 60, 100)])
    expect("side change links", search(frame), [[], [0], [], [2]])
    expect("side change order", frame.order_error, False)

    # Order errors: row up on one side, and side A after side C
    frame = frame_of(default, [cluster(0, 50, 10, 100), cluster(0, 60, 10, 100)])
    expect("row up", frame.order_error, True)
    frame = frame_of(default, [cluster(1, 50, 10, 100), cluster(0, 40, 10, 100)])
    expect("C then A", frame.order_error, True)

    # Drops: cluster limit and 48 per group
    frame = frame_of(Config(default.regions, 3), [cluster(0, 9, p, 0) for p in range(5)])
    expect("cluster limit", (len(frame.clusters), frame.cluster_drops), (3, 2))
    frame = frame_of(default, [cluster(0, 9, p, 0) for p in range(50)] + [cluster(0, 8, 0, 0)])
    expect("group limit", (len(frame.clusters), frame.cluster_drops), (49, 2))

    # Decision: peaks 46 and 61, time 107, z = -15
    word = decision_word(46, 61, False, False, True, 70, 2, 9)
    expect("decision", word, 107 | (0x7F1 << 11) | 1 << 26 | 63 << 27 | 2 << 39 | 1 << 45)
    expect("no peak", decision_word(None, 3, True, False, False, 0, 0, 0), 1 << 22 | 1 << 24)

    # Peak ties go to the lower bin
    expect("peak tie", peak({700: 2, 300: 2, 900: 1}), 300)

    print(f"selftest: {passed} passed, {failed} failed")
    return failed == 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Yambio-ZVT reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked examples")
    parser.add_argument("--check", metavar="PREFIX", action="append", default=[],
                        help="recompute PREFIX.seg and PREFIX.dec from PREFIX.stim and PREFIX.cfg")
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.check:
        parser.error("nothing to do")

    ok = True
    if arguments.selftest:
        ok = selftest() and ok
    for prefix in arguments.check:
        failures = check_case(prefix)
        print(f"check {prefix}: {'fail' if failures else 'pass'}")
        ok = ok and failures == 0
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
