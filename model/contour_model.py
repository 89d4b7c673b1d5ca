#!/usr/bin/env python3
# Contour tracer reference model

import argparse
import sys

# Register map
CTRL = 0x000
THRESHOLD = 0x004
IRQ_ENABLE = 0x008
IRQ_STATUS = 0x00C
LINES = 0x010
RECORDS = 0x014
OVERFLOW_LINES = 0x018
DROPPED_WORDS = 0x01C
STATUS = 0x020
VERSION = 0x024
VERSION_VALUE = 0x00010000
VERSION_AREA_LIMIT = 0x00010001

# Area limits of CTRL bits 5:4, 0 for off
AREA_LIMITS = (0, 4096, 16384, 65536)

# Words before a limit change whose operations may still be in flight, with light traffic
IN_FLIGHT_WORDS = 48

# Sizes
WORDS_PER_LINE = 256
LINE_BUFFER_RUNS = 256
FRAGMENT_IDS = 256
RENAME_ENTRIES = 16
MASK32 = 0xFFFFFFFF

# Record fields: name, low bit, width, signed
FIELDS = [
    ("anchor_x", 0, 12, False),
    ("anchor_y", 12, 12, False),
    ("x_min", 24, 12, False),
    ("x_max", 36, 12, False),
    ("y_min", 48, 12, False),
    ("y_max", 60, 12, False),
    ("area", 72, 17, False),
    ("sum_dx", 89, 23, True),
    ("sum_dy", 112, 23, True),
    ("sum_dx2", 135, 29, False),
    ("sum_dy2", 164, 29, False),
    ("sum_dxdy", 193, 29, True),
    ("steps_even", 222, 10, False),
    ("steps_odd", 232, 10, False),
    ("open_ends", 242, 9, False),
    ("flag_overflow", 251, 1, False),
    ("flag_saturated", 252, 1, False),
    ("flag_merged", 253, 1, False),
    ("flag_oversize", 254, 1, False),
]
FIELD = {name: (low, width, signed) for name, low, width, signed in FIELDS}
MOMENTS = ("sum_dx", "sum_dy", "sum_dx2", "sum_dy2", "sum_dxdy")

AREA_MAX = (1 << 17) - 1
STEPS_MAX = (1 << 10) - 1
OPEN_ENDS_MAX = (1 << 9) - 1


class ModelError(Exception):
    pass


class TimingDependent(ModelError):
    pass


def field_mask(*names):
    mask = 0
    for name in names:
        low, width, _ = FIELD[name]
        mask |= ((1 << width) - 1) << low
    return mask


def fits(name, value):
    _, width, signed = FIELD[name]
    if signed:
        return -(1 << (width - 1)) <= value < (1 << (width - 1))
    return 0 <= value < (1 << width)


def mix32(value):
    # Hash shared with the testbench pixel synthesis
    h = value & MASK32
    h ^= h >> 16
    h = (h * 0x7FEB352D) & MASK32
    h ^= h >> 15
    h = (h * 0x846CA68B) & MASK32
    h ^= h >> 16
    return h


def synthesize_pixel(word_count, lane, defect, thresholds):
    # Return (test, reference, code) whose comparison gives defect
    h = mix32(((word_count & 0x0FFFFFFF) << 4) | lane)
    code = h & 3
    limit = thresholds[code]
    mode = (h >> 2) & 7
    base = (h >> 8) & 0xFF
    spread = (h >> 20) & 0xFF
    if defect:
        if limit >= 255:
            raise ModelError("defect pixel under threshold 255")
        diff = limit + 1 if mode == 0 else limit + 1 + spread % (255 - limit)
    else:
        diff = limit if mode == 0 else spread % (limit + 1)
    low = base % (256 - diff)
    if (h >> 5) & 1:
        return low + diff, low, code
    return low, low + diff, code


def compare(test, reference, codes, thresholds):
    # Comparator: 16 lanes, strictly greater than the selected threshold
    mask = 0
    for k in range(16):
        if abs(test[k] - reference[k]) > thresholds[codes[k]]:
            mask |= 1 << k
    return mask


def runs_of_masks(masks):
    runs = []
    start = None
    for word, mask in enumerate(masks):
        for k in range(16):
            x = 16 * word + k
            if (mask >> k) & 1:
                if start is None:
                    start = x
            elif start is not None:
                runs.append((start, x - 1))
                start = None
    if start is not None:
        runs.append((start, 16 * len(masks) - 1))
    return runs


def run_sums(xs, xe, ax):
    # n, sum u, sum u^2 for u = x - ax over the run
    n = xe - xs + 1
    lo = xs - ax
    hi = xe - ax
    s1 = (hi * (hi + 1) - (lo - 1) * lo) // 2
    s2 = (hi * (hi + 1) * (2 * hi + 1) - (lo - 1) * lo * (2 * lo - 1)) // 6
    return n, s1, s2


class Record:
    def __init__(self):
        self.values = {name: 0 for name, _, _, _ in FIELDS}
        self.close_tag = None
        self.close_line = None
        self.flagged_before_close = 0

    def __getitem__(self, name):
        return self.values[name]

    def __setitem__(self, name, value):
        self.values[name] = value

    def in_window(self):
        v = self.values
        ax, ay = v["anchor_x"], v["anchor_y"]
        return (v["x_min"] >= ax - 128 and v["x_max"] <= ax + 127 and
                v["y_min"] >= ay - 128 and v["y_max"] <= ay + 127)

    def set_moments(self, sums, hold_second=False):
        # Apply new sums unless the window or a field range is left
        if self["flag_saturated"]:
            return
        if hold_second:
            sums = tuple(sums[:2]) + tuple(self[name] for name in MOMENTS[2:])
        if not self.in_window() or not all(fits(n, s) for n, s in zip(MOMENTS, sums)):
            self["flag_saturated"] = 1
            return
        for name, value in zip(MOMENTS, sums):
            self[name] = value

    def pack(self):
        word = 0
        for name, low, width, _ in FIELDS:
            word |= (self.values[name] & ((1 << width) - 1)) << low
        return word


def check_oversize(record, limits):
    # Flag a record past the limit; limits holds every limit the operation may see
    past = {limit != 0 and record["area"] > limit for limit in limits}
    if len(past) > 1:
        raise TimingDependent("area %d meets a limit change in flight" % record["area"])
    if True in past:
        record["flag_oversize"] = 1


def unpack(word):
    values = {}
    for name, low, width, signed in FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    return values


# Accumulator operations
def op_start(y, xs, xe, overflow, limits=(0,)):
    record = Record()
    n, s1, s2 = run_sums(xs, xe, xs)
    record["anchor_x"] = xs
    record["anchor_y"] = y
    record["x_min"] = xs
    record["x_max"] = xe
    record["y_min"] = y
    record["y_max"] = y
    record["area"] = min(n, AREA_MAX)
    record["steps_even"] = min(n, STEPS_MAX)
    record["open_ends"] = 1
    record["flag_overflow"] = int(overflow)
    record.set_moments((s1, 0, s2, 0, 0))
    check_oversize(record, limits)
    return record


def op_add(record, y, xs, xe, pxs, pxe, overflow, limits=(0,)):
    held = record["flag_oversize"]
    ax, ay = record["anchor_x"], record["anchor_y"]
    n, s1, s2 = run_sums(xs, xe, ax)
    e = y - ay
    record["x_min"] = min(record["x_min"], xs)
    record["x_max"] = max(record["x_max"], xe)
    record["y_min"] = min(record["y_min"], y)
    if y > record["y_max"]:
        record["open_ends"] = 1
    else:
        record["open_ends"] = min(record["open_ends"] + 1, OPEN_ENDS_MAX)
    record["y_max"] = max(record["y_max"], y)
    record["area"] = min(record["area"] + n, AREA_MAX)
    for d in (abs(xs - pxs), abs(xe - pxe)):
        if d == 0:
            record["steps_even"] = min(record["steps_even"] + 1, STEPS_MAX)
        else:
            record["steps_odd"] = min(record["steps_odd"] + 1, STEPS_MAX)
            record["steps_even"] = min(record["steps_even"] + d - 1, STEPS_MAX)
    record["flag_overflow"] |= int(overflow)
    record.set_moments((record["sum_dx"] + s1,
                        record["sum_dy"] + n * e,
                        record["sum_dx2"] + s2,
                        record["sum_dy2"] + n * e * e,
                        record["sum_dxdy"] + e * s1),
                       hold_second=held)
    check_oversize(record, limits)


def op_fold(survivor, absorbed, overflow, limits=(0,)):
    s, a = survivor, absorbed
    held = s["flag_oversize"] or a["flag_oversize"]
    s["flag_oversize"] |= a["flag_oversize"]
    for name in ("x_min", "y_min"):
        s[name] = min(s[name], a[name])
    s["x_max"] = max(s["x_max"], a["x_max"])
    if a["y_max"] > s["y_max"]:
        s["open_ends"] = a["open_ends"]
    elif a["y_max"] == s["y_max"]:
        s["open_ends"] = min(s["open_ends"] + a["open_ends"], OPEN_ENDS_MAX)
    s["y_max"] = max(s["y_max"], a["y_max"])
    n = a["area"]
    s["area"] = min(s["area"] + a["area"], AREA_MAX)
    s["steps_even"] = min(s["steps_even"] + a["steps_even"], STEPS_MAX)
    s["steps_odd"] = min(s["steps_odd"] + a["steps_odd"], STEPS_MAX)
    s["flag_overflow"] |= a["flag_overflow"] | int(overflow)
    s["flag_merged"] = 1
    check_oversize(s, limits)
    if a["flag_saturated"]:
        s["flag_saturated"] = 1
        return
    d = a["anchor_x"] - s["anchor_x"]
    e = a["anchor_y"] - s["anchor_y"]
    sdx, sdy = a["sum_dx"], a["sum_dy"]
    s.set_moments((s["sum_dx"] + sdx + n * d,
                   s["sum_dy"] + sdy + n * e,
                   s["sum_dx2"] + a["sum_dx2"] + 2 * d * sdx + n * d * d,
                   s["sum_dy2"] + a["sum_dy2"] + 2 * e * sdy + n * e * e,
                   s["sum_dxdy"] + a["sum_dxdy"] + e * sdx + d * sdy + n * d * e),
                  hold_second=held)


class Tracer:
    # Join unit and accumulator at line level

    def __init__(self, rename_entries=RENAME_ENTRIES, release_lag=2):
        self.rename_entries = rename_entries
        self.release_lag = release_lag
        self.records = []
        self.reset()

    def reset(self):
        self.fragments = {}
        self.next_id = 0
        self.prev_runs = []
        self.prev_presence = set()
        self.rename = {}
        self.held = {}
        self.absorbed_pending = []
        self.closing = []
        self.ids_in_use = 0
        self.line_index = 0
        self.last_overflow = False
        self.overflow_lines = 0
        self.events = []

    def resolve(self, ident):
        ident = self.rename.get(ident, ident)
        if ident not in self.fragments:
            raise ModelError("line buffer entry names a fragment that is gone")
        return ident

    def release_closed(self, everything=False):
        keep = []
        for line in self.closing:
            if everything or line + self.release_lag < self.line_index:
                self.ids_in_use -= 1
            else:
                keep.append(line)
        self.closing = keep

    def allocate(self):
        # Closed IDs may or may not be back, depending on record timing
        pessimistic = FRAGMENT_IDS - self.ids_in_use
        optimistic = pessimistic + len(self.closing)
        if pessimistic > 0:
            self.ids_in_use += 1
            ident = self.next_id
            self.next_id += 1
            return ident
        if optimistic > 0:
            raise TimingDependent("line %d: a start depends on when records leave" % self.line_index)
        return None

    def line(self, y, runs, frame_first, close_tag, forced_overflow=False,
             run_limits=lambda xs, xe: (0,), close_limits=(0,)):
        prev = [] if frame_first else self.prev_runs
        after_overflow = self.last_overflow
        overflow = forced_overflow
        current = []
        presence = set()
        made = {}
        events = 0
        self.release_closed()

        for xs, xe in runs:
            if len(current) >= LINE_BUFFER_RUNS:
                overflow = True
                continue
            flag = overflow or after_overflow
            limits = run_limits(xs, xe)
            touching = [p for p in prev if p[0] <= xe + 1 and p[1] >= xs - 1]
            if not touching:
                ident = self.allocate()
                if ident is None:
                    overflow = True
                    continue
                self.fragments[ident] = op_start(y, xs, xe, flag, limits)
                events += 1
                survivor = ident
            else:
                pxs, pxe, pid = touching[0]
                survivor = self.resolve(pid)
                op_add(self.fragments[survivor], y, xs, xe, pxs, pxe, flag, limits)
                events += 1
                for pxs, pxe, pid in touching[1:]:
                    events += 1
                    absorbed = self.resolve(pid)
                    flag = overflow or after_overflow
                    if absorbed == survivor:
                        self.fragments[survivor]["flag_overflow"] |= int(flag)
                        check_oversize(self.fragments[survivor], limits)
                        continue
                    if len(self.held) + len(made) >= self.rename_entries:
                        overflow = True
                        continue
                    op_fold(self.fragments[survivor], self.fragments[absorbed], flag, limits)
                    del self.fragments[absorbed]
                    made[absorbed] = absorbed in presence
                    for key, target in self.rename.items():
                        if target == absorbed:
                            self.rename[key] = survivor
                    self.rename[absorbed] = survivor
                    for maps in (self.prev_presence, presence):
                        if absorbed in maps:
                            maps.discard(absorbed)
                            maps.add(survivor)
            current.append((xs, xe, survivor))
            presence.add(survivor)

        # Close fragments that lost their last run
        closing_flag = overflow or after_overflow
        for ident in sorted(self.prev_presence - presence):
            record = self.fragments.pop(ident)
            record["flag_overflow"] |= int(closing_flag)
            record.flagged_before_close = record["flag_oversize"]
            check_oversize(record, close_limits)
            record.close_tag = close_tag
            record.close_line = self.line_index
            self.records.append(record)
            self.closing.append(self.line_index)

        # Release rename entries and absorbed IDs
        for absorbed in list(self.held):
            del self.held[absorbed]
            del self.rename[absorbed]
            self.ids_in_use -= 1
        for absorbed, hold in made.items():
            if hold:
                self.held[absorbed] = True
            else:
                del self.rename[absorbed]
                self.ids_in_use -= 1

        self.prev_runs = current
        self.prev_presence = presence
        self.last_overflow = overflow
        self.overflow_lines += int(overflow)
        self.events.append(events)
        self.line_index += 1
        return overflow


class Stream:
    # Framing, enable, resets and counters around the tracer

    def __init__(self, rename_entries=RENAME_ENTRIES, release_lag=2, area_limit=False):
        self.tracer = Tracer(rename_entries, release_lag)
        self.area_limit = area_limit
        self.shadow_limit = 0
        self.drained = True
        self.last_line_late = False
        self.last_closed = []
        self.waiting_closes = []
        self.apb = {CTRL: 0, THRESHOLD: 0, IRQ_ENABLE: 0, IRQ_STATUS: 0}
        self.shadow_enable = 0
        self.loaded = False
        self.in_reset = False
        self.unsure = False
        self.force_next = False
        self.line_ends = 0
        self.word_count = 0
        self.open_line = None
        self.y = 0
        self.frame_first_pending = True
        self.counters = {LINES: 0, RECORDS: 0, OVERFLOW_LINES: 0, DROPPED_WORDS: 0}
        self.dropped_known = True
        self.sent_records = 0

    # Resets and configuration
    def pixel_reset(self):
        self.end_line_if_open(abandon=True)
        self.tracer.reset()
        self.shadow_limit = 0
        self.drained = True
        self.last_line_late = False
        self.last_closed = []
        self.in_reset = True
        self.loaded = False
        self.frame_first_pending = True
        self.counters = {LINES: 0, RECORDS: 0, OVERFLOW_LINES: 0, DROPPED_WORDS: 0}
        self.dropped_known = True
        self.sent_records = len(self.tracer.records)

    def pixel_release(self):
        # Words just after the release may or may not be counted
        self.in_reset = False
        self.loaded = False
        self.dropped_known = False

    def apb_reset(self):
        self.apb = {CTRL: 0, THRESHOLD: 0, IRQ_ENABLE: 0, IRQ_STATUS: 0}
        self.unsure = True

    def sync(self):
        # Configuration has landed in the pixel domain
        if self.in_reset:
            raise ModelError("sync while the pixel domain is in reset")
        enable = self.apb[CTRL] & 1
        if enable and not self.shadow_enable:
            self.frame_first_pending = True
        self.shadow_enable = enable
        self.load_limit(AREA_LIMITS[(self.apb[CTRL] >> 4) & 3])
        self.loaded = True
        self.unsure = False

    def load_limit(self, limit):
        # Operations in flight when a new limit lands may see either limit
        old = self.shadow_limit
        self.shadow_limit = limit
        waiting = self.waiting_closes
        self.waiting_closes = []
        for record in waiting:
            record["flag_oversize"] = record.flagged_before_close
            check_oversize(record, (limit,))
        if limit == old:
            return
        line = self.open_line
        if line is not None and not line["ignored"]:
            line["marks"].append((len(line["masks"]), limit))
            if len(line["masks"]) >= IN_FLIGHT_WORDS:
                return
        if self.drained:
            return
        if self.last_line_late:
            raise TimingDependent("a limit lands with runs of the line before in flight")
        for record in self.last_closed:
            if record not in waiting and not record.flagged_before_close:
                check_oversize(record, (old, limit))

    def hold_closes(self, records):
        # These closes wait for record-queue credit until the next limit has landed
        self.waiting_closes = list(records)

    def apb_write(self, addr, value):
        if addr == CTRL:
            self.apb[CTRL] = value & (0x31 if self.area_limit else 1)
        elif addr == THRESHOLD:
            self.apb[THRESHOLD] = value & MASK32
        elif addr == IRQ_ENABLE:
            self.apb[IRQ_ENABLE] = value & 3
        elif addr == IRQ_STATUS:
            self.apb[IRQ_STATUS] &= ~value & 3

    def register(self, addr):
        if addr in self.counters:
            if addr == DROPPED_WORDS and not self.dropped_known:
                return None
            if addr == RECORDS:
                return len(self.tracer.records) - self.sent_records
            return self.counters[addr]
        if addr == STATUS:
            return 0 if self.in_reset else 1
        if addr == VERSION:
            return VERSION_AREA_LIMIT if self.area_limit else VERSION_VALUE
        return self.apb.get(addr, 0)

    # Pixel words
    def drop(self, count=1):
        if self.in_reset:
            return
        self.counters[DROPPED_WORDS] += count
        self.apb[IRQ_STATUS] |= 2

    def word(self, mask, frame_start, line_start, line_end):
        self.word_count += 1
        if line_end:
            self.line_ends += 1
        if self.in_reset:
            return
        starts = frame_start or line_start
        if starts:
            self.end_line_if_open()
            if self.unsure:
                raise ModelError("a line starts before the configuration is known")
            if self.loaded and self.shadow_enable:
                first = frame_start or self.frame_first_pending
                self.frame_first_pending = False
                self.open_line = {"masks": [], "first": first, "ignored": False,
                                  "limit": self.shadow_limit, "marks": []}
            else:
                self.open_line = {"masks": [], "first": False, "ignored": True}
        if self.open_line is None:
            self.drop()
            return
        if self.open_line["ignored"]:
            self.drop()
        elif len(self.open_line["masks"]) >= WORDS_PER_LINE:
            self.drop()
        else:
            self.open_line["masks"].append(mask)
        if line_end:
            self.end_line_if_open()

    def end_line_if_open(self, abandon=False, forced_overflow=False):
        line = self.open_line
        self.open_line = None
        if line is None or line["ignored"] or abandon:
            return
        self.y = 0 if line["first"] else (self.y + 1) & 0xFFF
        runs = runs_of_masks(line["masks"])

        # Give each run the limits that its operations may see
        def run_limits(xs, xe):
            end_word = xe // 16 + (1 if xe % 16 == 15 else 0)
            limits = {line["limit"]}
            for word, limit in line["marks"]:
                if end_word >= word:
                    limits = {limit}
                elif end_word >= word - IN_FLIGHT_WORDS:
                    limits.add(limit)
            return tuple(limits)

        closed = len(self.tracer.records)
        overflow = self.tracer.line(self.y, runs, line["first"], self.line_ends,
                                    forced_overflow or self.force_next,
                                    run_limits, (self.shadow_limit,))
        self.last_closed = self.tracer.records[closed:]
        words = len(line["masks"])
        self.last_line_late = any(xe // 16 >= words - IN_FLIGHT_WORDS for _, xe in runs)
        self.drained = False
        self.force_next = False
        self.counters[LINES] += 1
        if overflow:
            self.counters[OVERFLOW_LINES] += 1
            self.apb[IRQ_STATUS] |= 1

    def wait_records(self):
        self.drained = True
        self.tracer.release_closed(everything=True)
        return len(self.tracer.records)


# Commands shared with the testbench
END, DATA, GAP, WAIT, WRITE, CHECK, MARK, SYNC = 0, 1, 2, 3, 4, 5, 6, 7
PX_RESET, PX_RELEASE, APB_RESET, APB_RELEASE, IRQ, READY, OVERFLOW = 8, 9, 10, 11, 12, 13, 14
FS, LS, LE = 8, 4, 2


def apply(stream, command):
    # Play one command through the model; WAIT returns the records so far
    kind = command[0]
    if kind == DATA:
        _, flags, count, mask = command
        for i in range(count):
            stream.word(mask,
                        bool(flags & FS) and i == 0,
                        bool(flags & LS) and i == 0,
                        bool(flags & LE) and i == count - 1)
    elif kind == WAIT:
        return stream.wait_records()
    elif kind == WRITE:
        if not command[1] & 8:
            stream.apb_write(command[2], command[3])
    elif kind == SYNC:
        stream.sync()
    elif kind == PX_RESET:
        stream.pixel_reset()
    elif kind == PX_RELEASE:
        stream.pixel_release()
    elif kind == APB_RESET:
        # A timed reset may follow a write that completes just before it
        if command[1] & 2:
            stream.apb_write(command[2] & 0xFFF, command[3])
        stream.apb_reset()
    elif kind == OVERFLOW:
        stream.force_next = True
    return None


def records_of_image(rows, rename_entries=RENAME_ENTRIES):
    # Records of one frame given as lists of runs, flushed by a frame start
    tracer = Tracer(rename_entries)
    for y, runs in enumerate(rows):
        tracer.line(y, runs, y == 0, y)
    tracer.line(0, [], True, len(rows))
    return tracer


def self_test():
    failures = 0

    def expect(label, values, **wanted):
        nonlocal failures
        for name, value in wanted.items():
            if values[name] != value:
                print("FAIL %s: %s is %d, expected %d" % (label, name, values[name], value))
                failures += 1
        print("checked %s" % label)

    # Single pixel
    tracer = records_of_image([[(5, 5)]])
    record = unpack(tracer.records[0].pack())
    expect("dot", record, anchor_x=5, anchor_y=0, x_min=5, x_max=5, area=1,
           sum_dx=0, sum_dx2=0, steps_even=1, steps_odd=0, open_ends=1,
           flag_merged=0, flag_overflow=0)

    # Three-pixel run over a two-pixel run shifted right by one
    tracer = records_of_image([[(10, 12)], [(11, 12)]])
    record = unpack(tracer.records[0].pack())
    # dx: 0,1,2 and 1,2 -> 6, squares 0,1,4,1,4 -> 10; dy: 0,0,0,1,1 -> 2
    # steps: top 3, left edge d=1 (odd 1, even 0), right edge d=0 (even 1)
    expect("step", record, anchor_x=10, anchor_y=0, x_min=10, x_max=12, y_min=0, y_max=1,
           area=5, sum_dx=6, sum_dy=2, sum_dx2=10, sum_dy2=2, sum_dxdy=3,
           steps_even=4, steps_odd=1, open_ends=1)

    # U shape: legs at x 0 and x 4 on lines 0 and 1, bottom x 0..4 on line 2
    tracer = records_of_image([[(0, 0), (4, 4)], [(0, 0), (4, 4)], [(0, 4)]])
    assert len(tracer.records) == 1
    record = unpack(tracer.records[0].pack())
    # left leg anchor (0,0): 2 px + bottom 5 px; right leg 2 px at dx 4
    # sum_dx = 0 + 10 + 8 = 18; sum_dy = 1 + 10 + 1 = 12
    # sum_dx2 = 30 + 32 = 62; sum_dy2 = 1 + 20 + 1 = 22; sum_dxdy = 20 + 4 = 24
    # steps: left leg 1 + 2, bottom d=0 and d=4 -> even 1 + 3, odd 1; right leg 1 + 2
    expect("U", record, anchor_x=0, anchor_y=0, x_min=0, x_max=4, y_max=2, area=9,
           sum_dx=18, sum_dy=12, sum_dx2=62, sum_dy2=22, sum_dxdy=24,
           steps_even=10, steps_odd=1, open_ends=1, flag_merged=1)

    # Arch with a dot between its legs: two records
    tracer = records_of_image([[(0, 4)], [(0, 0), (4, 4)], [(0, 0), (2, 2), (4, 4)]])
    areas = sorted(r["area"] for r in tracer.records)
    if areas != [1, 9]:
        print("FAIL arch: areas %s, expected [1, 9]" % areas)
        failures += 1
    print("checked arch with dot")

    # Survivor with a later anchor: dot at (6,0) absorbed into run (3..5, 1)
    # Line 1: (3,5) touches nothing on line 0? (6,0) touches x 5..7, so continue
    # Instead: line 0 dots at 0 and 6, line 1 run 1..5 -> survivor is fragment of x 0
    tracer = records_of_image([[(0, 0), (6, 6)], [(1, 5)]])
    record = unpack(tracer.records[0].pack())
    # pixels (0,0) (6,0) (1..5,1): sum_dx = 0 + 6 + 15 = 21, sum_dy = 5
    # sum_dx2 = 36 + 55 = 91, sum_dy2 = 5, sum_dxdy = 15
    expect("V", record, anchor_x=0, area=7, sum_dx=21, sum_dy=5, sum_dx2=91,
           sum_dy2=5, sum_dxdy=15, flag_merged=1)

    # Survivor anchored below and left of the absorbed fragment
    tracer = records_of_image([[(6, 6)], [(0, 0), (6, 6)], [(0, 6)]])
    record = unpack(tracer.records[0].pack())
    # anchor (0,1): dot (6,0) and (6,1) absorbed, (0,1) and (0..6, 2) kept
    expect("negative offset", record, anchor_x=0, anchor_y=1, y_min=0, area=10,
           sum_dx=33, sum_dy=6, sum_dx2=163, sum_dy2=8, sum_dxdy=15, flag_merged=1)

    # Wide start leaves the moment window
    tracer = records_of_image([[(0, 128)]])
    record = unpack(tracer.records[0].pack())
    expect("wide", record, area=129, sum_dx=0, sum_dx2=0, flag_saturated=1, steps_even=129)

    # Saturated record keeps moments, area and box go on
    tracer = records_of_image([[(200, 200)], [(200, 327)], [(60, 327)]])
    record = unpack(tracer.records[0].pack())
    # line 1 box 200..327 fits (dx 127), sums 8128 and 690880, dy 128, dy2 128, dxdy 8128
    expect("window", record, x_min=60, area=1 + 128 + 268, sum_dx=8128, sum_dx2=690880,
           sum_dy=128, sum_dy2=128, sum_dxdy=8128, flag_saturated=1)

    # Comparator against hand values
    thresholds = [10, 0, 200, 254]
    mask = compare([20, 5, 100, 0] + [0] * 12, [10, 4, 300 - 200, 255] + [0] * 12,
                   [0, 1, 2, 3] + [0] * 12, thresholds)
    if mask != 0b1010:
        print("FAIL comparator: mask %x, expected a" % mask)
        failures += 1
    print("checked comparator")
    for count in range(200):
        want = mix32(count) & 0xFFFF
        test, ref, codes = [], [], []
        for lane in range(16):
            t, r, c = synthesize_pixel(count, lane, (want >> lane) & 1, thresholds)
            test.append(t)
            ref.append(r)
            codes.append(c)
            if not (0 <= t <= 255 and 0 <= r <= 255):
                failures += 1
        if compare(test, ref, codes, thresholds) != want:
            print("FAIL synthesis at word %d" % count)
            failures += 1
    print("checked pixel synthesis")

    # Rename overflow: RENAME_ENTRIES U shapes pass, one more is flagged
    for count, flagged in ((4, False), (5, True)):
        legs = [[(8 * i, 8 * i), (8 * i + 4, 8 * i + 4)] for i in range(count)]
        bottom = [(8 * i, 8 * i + 4) for i in range(count)]
        tracer = Tracer(rename_entries=4)
        tracer.line(0, sum(legs, []), True, 0)
        overflow = tracer.line(1, bottom, False, 1)
        if overflow != flagged:
            print("FAIL rename overflow with %d merges" % count)
            failures += 1
    print("checked rename overflow")

    # Area limit of 5: the second line passes it and still adds its run
    tracer = Tracer()
    for y in range(3):
        tracer.line(y, [(0, 2)], y == 0, y, run_limits=lambda xs, xe: (5,), close_limits=(5,))
    tracer.line(0, [], True, 3)
    record = unpack(tracer.records[0].pack())
    expect("limit by a run", record, area=9, sum_dx=9, sum_dy=9, sum_dx2=10, sum_dy2=3,
           sum_dxdy=3, flag_oversize=1)

    # Area limit of 2 on the U shape: the bottom run passes it, the fold keeps the sums
    tracer = Tracer()
    rows = [[(0, 0), (4, 4)], [(0, 0), (4, 4)], [(0, 4)]]
    for y, runs in enumerate(rows):
        tracer.line(y, runs, y == 0, y, run_limits=lambda xs, xe: (2,), close_limits=(2,))
    tracer.line(0, [], True, 3)
    record = unpack(tracer.records[0].pack())
    expect("limit before a fold", record, area=9, sum_dx=18, sum_dy=12, sum_dx2=30,
           sum_dy2=21, sum_dxdy=20, flag_oversize=1, flag_merged=1)

    print("SELF-TEST %s" % ("PASS" if failures == 0 else "FAIL"))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Contour tracer reference model")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
