#!/usr/bin/env python3
import argparse
import os
import sys

MASK32 = 0xFFFFFFFF

# per spacing: samples per symbol, symbols per frame, slot words, slots, minislot width
SPACINGS = {
    0: {"N": 256, "K": 36, "W": 128, "NS": 40, "Q": 8},
    1: {"N": 512, "K": 18, "W": 256, "NS": 20, "Q": 16},
}

ID_VALUE = 0x52440001

REG_ID = 0x000
REG_STATUS = 0x001
REG_STICKY = 0x002
REG_IRQ_ENABLE = 0x003
REG_COMMIT = 0x004
REG_SPACING = 0x005
REG_PROFILE = 0x010
REG_PILOT = 0x020
REG_EXCLUDE = 0x030
REG_FRAMES_STORED = 0x040
REG_FRAMES_OVERFLOW = 0x041
REG_FRAMES_ABANDONED = 0x042
REG_FRAMES_REFUSED = 0x043
REG_DESKEW_ERRORS = 0x044
REG_GRANTS_DISCARDED = 0x045
REG_GRANTS_REJECTED = 0x046
REG_GRANTS_DONE = 0x047

COUNTERS = [
    "FRAMES_STORED", "FRAMES_OVERFLOW", "FRAMES_ABANDONED", "FRAMES_REFUSED",
    "DESKEW_ERRORS", "GRANTS_DISCARDED", "GRANTS_REJECTED", "GRANTS_DONE",
]

STICKY_RING_OVERFLOW = 1 << 0
STICKY_FRAME_ABANDONED = 1 << 1
STICKY_FRAME_REFUSED = 1 << 2
STICKY_GRANT_DISCARDED = 1 << 3
STICKY_GRANT_REJECTED = 1 << 4
STICKY_STAGING_BLOCKED = 1 << 5


def sticky_lane_loss(lane):
    return 1 << (8 + lane)


def sticky_lane_full(lane):
    return 1 << (12 + lane)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# demapping

def metrics(y):
    values = [y]
    for k in range(1, 6):
        values.append((1 << (7 - k)) - abs(values[-1]))
    return values


def scale_llr(metric, scale):
    value = (scale * metric) >> 5
    return max(-31, min(31, value))


def demap(i, q, m, scale):
    return ([scale_llr(v, scale) for v in metrics(i)[:m]]
            + [scale_llr(v, scale) for v in metrics(q)[:m]])


# profiles as the register port stores them

def profile_fields(value):
    m = value & 7
    if m == 0:
        m = 1
    if m == 7:
        m = 6
    length = (value >> 16) & 0x3FFF
    if length < 32:
        length = 32
    return {
        "m": m,
        "pilot": (value >> 4) & 3,
        "scale": (value >> 8) & 0xFF,
        "length": length,
    }


def profile_value(m, pilot, scale, length):
    return (m & 7) | ((pilot & 3) << 4) | ((scale & 0xFF) << 8) | ((length & 0x3FFF) << 16)


def profile_readback(value):
    fields = profile_fields(value)
    return profile_value(fields["m"], fields["pilot"], fields["scale"], fields["length"])


# lane samples

def sample(seed, symbol, subcarrier):
    x = (seed * 0x9E3779B1 + symbol * 0x85EBCA6B + subcarrier * 0xC2B2AE35) & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x & 0xFFFF


def symbol_samples(seed, symbol, spacing):
    return [sample(seed, symbol, c) for c in range(SPACINGS[spacing]["N"])]


def lane_nibbles(lane, marker_type, info, samples):
    shift = 12 - 4 * lane
    return [0xE, 0x4, marker_type, info] + [(s >> shift) & 0xF for s in samples]


def marker_type(spacing, frame_start):
    return (4 if spacing else 0) | (2 if frame_start else 1)


def false_lock(nibbles):
    bits = []
    for nibble in nibbles:
        bits.extend((nibble >> (3 - k)) & 1 for k in range(4))
    for start in range(len(bits) - 11):
        values = [int("".join(str(b) for b in bits[start + 4 * k:start + 4 * k + 4]), 2) for k in range(3)]
        if values[0] == 0xE and values[1] == 0x4 and values[2] in (1, 2, 5, 6):
            return True
    return False


def quiet_seed(seed, spacing, symbol, lane):
    # a seed whose samples hold no marker pattern on this lane, so a lane that loses lock at the
    # symbol's marker searches through them without a false lock
    while True:
        nibbles = [3, 0] + lane_nibbles(lane, 0, 0, symbol_samples(seed, symbol, spacing))[4:] + [0, 0]
        if not false_lock(nibbles):
            return seed
        seed = (seed + 1) & 0xFFFF


def phy_words(nibbles, slip):
    words = []
    previous = 0
    for nibble in nibbles:
        window = (previous << 4) | nibble
        words.append((window >> slip) & 0xF)
        previous = nibble
    return words


def receive_slip(words):
    # marker search over every slip position, as a lane receiver does it
    for index in range(1, len(words) - 3):
        for slip in range(4):
            nibbles = []
            for k in range(3):
                window = (words[index + k - 1] << 4) | words[index + k]
                nibbles.append((window >> (4 - slip)) & 0xF)
            if nibbles[0] == 0xE and nibbles[1] == 0x4 and nibbles[2] in (1, 2, 5, 6):
                return slip, index
    return None, None


# ring write

def compact(samples, exclude):
    return [s for i, s in enumerate(samples) if not (exclude >> i) & 1]


def pack_words(compacted):
    words = []
    for k in range(0, len(compacted), 2):
        low = compacted[k]
        high = compacted[k + 1] if k + 1 < len(compacted) else 0
        words.append((high << 16) | low)
    return words


def minislot_count(compacted_count, spacing):
    return compacted_count // SPACINGS[spacing]["Q"]


def slot_location(slot, spacing):
    return slot % 10, (slot // 10) * SPACINGS[spacing]["W"]


# read side

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def pair_order(spacing):
    pairs = SPACINGS[spacing]["Q"] // 2
    bits = 2 if spacing == 0 else 3
    return [bit_reverse(j, bits) for j in range(pairs)]


def read_sequence(spacing, first, count):
    sizes = SPACINGS[spacing]
    symbols = sizes["K"]
    pairs = sizes["Q"] // 2
    order = pair_order(spacing)
    for minislot in range(first, first + count):
        for j in range(pairs):
            for t in range(symbols):
                yield (t + j) % symbols, minislot * pairs + order[j], order[j]


def grant_llrs(words, spacing, first, count, m, scale, pilot_pattern):
    llrs = []
    for symbol, address, pair in read_sequence(spacing, first, count):
        word = words[symbol][address]
        for half in range(2):
            position = 2 * pair + half + (16 if symbol & 1 else 0)
            if (pilot_pattern >> position) & 1:
                continue
            value = (word >> (16 * half)) & 0xFFFF
            llrs.extend(demap(signed8(value >> 8), signed8(value), m, scale))
    return llrs


def beats(llrs, cw_length, owner):
    result = []
    for start in range(0, len(llrs), cw_length):
        codeword = llrs[start:start + cw_length]
        for offset in range(0, len(codeword), 32):
            chunk = codeword[offset:offset + 32]
            result.append((len(chunk), chunk, owner, offset == 0, offset + 32 >= len(codeword)))
    return result


def beat_data(llrs):
    value = 0
    for k, llr in enumerate(llrs):
        value |= (llr & 0x3F) << (6 * k)
    return value


def grant_word(frame, first, count, owner, profile, last=True):
    return ((frame & 0xF) | ((1 if last else 0) << 7) | ((first & 0x3F) << 8)
            | ((count & 0x7F) << 16) | ((owner & 0x3FFF) << 32) | ((profile & 0xF) << 48))


def grant_fields(word):
    return {
        "frame": word & 0xF,
        "last": (word >> 7) & 1,
        "first": (word >> 8) & 0x3F,
        "count": (word >> 16) & 0x7F,
        "owner": (word >> 32) & 0x3FFF,
        "profile": (word >> 48) & 0xF,
    }


def frame_words(seed, spacing, exclude):
    words = []
    compacted_count = 0
    for symbol in range(SPACINGS[spacing]["K"]):
        compacted = compact(symbol_samples(seed, symbol, spacing), exclude)
        compacted_count = len(compacted)
        words.append(pack_words(compacted))
    return words, minislot_count(compacted_count, spacing)


class TableSet:
    def __init__(self, profiles, pilots, exclude):
        self.profiles = profiles
        self.pilots = pilots
        self.exclude = exclude


class Staging:
    def __init__(self):
        # the reset value of a profile is what a write of 0 stores
        self.profiles = [profile_readback(0)] * 16
        self.pilots = [0] * 4
        self.exclude = [0] * 16
        self.spacing = 0

    def exclude_map(self):
        value = 0
        for n, word in enumerate(self.exclude):
            value |= word << (32 * n)
        return value

    def table_set(self):
        return TableSet([profile_fields(v) for v in self.profiles], list(self.pilots), self.exclude_map())


class Core:
    """Frame store, table sets, grant queue and the register view, in event order."""

    def __init__(self):
        self.groups = []
        self.sticky = 0
        self.irq_enable = 0
        self.staging = Staging()
        self.reset_core()

    # resets

    def reset_core(self):
        self.counters = {name: 0 for name in COUNTERS}
        self.sets = [None, None]
        self.in_force = 0
        self.valid = False
        self.busy = False
        self.handover = None
        self.spacing = 0
        self.pending_spacing = None
        self.writing = None
        self.stored = None
        self.lost = [False] * 16
        self.previous_number = None
        self.queue = []

    def reset_reg(self):
        self.staging = Staging()
        self.sticky = 0
        self.irq_enable = 0
        self.busy = False
        self.handover = None

    # register port

    def write(self, address, value):
        staged = (address == REG_SPACING or REG_PROFILE <= address < REG_PROFILE + 16
                  or REG_PILOT <= address < REG_PILOT + 4 or REG_EXCLUDE <= address < REG_EXCLUDE + 16)
        if staged and self.busy:
            self.sticky |= STICKY_STAGING_BLOCKED
            return
        if address == REG_STICKY:
            self.sticky &= ~value
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0xFFFF
        elif address == REG_COMMIT:
            if value & 1 and not self.busy:
                self.busy = True
                self.handover = (self.staging.table_set(), self.staging.spacing)
                self.try_handover()
        elif address == REG_SPACING:
            self.staging.spacing = value & 1
        elif REG_PROFILE <= address < REG_PROFILE + 16:
            self.staging.profiles[address - REG_PROFILE] = profile_readback(value)
        elif REG_PILOT <= address < REG_PILOT + 4:
            self.staging.pilots[address - REG_PILOT] = value
        elif REG_EXCLUDE <= address < REG_EXCLUDE + 16:
            self.staging.exclude[address - REG_EXCLUDE] = value

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return ((1 if self.busy else 0) | (self.in_force << 1) | ((1 if self.valid else 0) << 2)
                    | (self.spacing << 3))
        if address == REG_STICKY:
            return self.sticky
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_SPACING:
            return self.staging.spacing
        if REG_PROFILE <= address < REG_PROFILE + 16:
            return self.staging.profiles[address - REG_PROFILE]
        if REG_PILOT <= address < REG_PILOT + 4:
            return self.staging.pilots[address - REG_PILOT]
        if REG_EXCLUDE <= address < REG_EXCLUDE + 16:
            return self.staging.exclude[address - REG_EXCLUDE]
        if REG_FRAMES_STORED <= address <= REG_GRANTS_DONE:
            return self.counters[COUNTERS[address - REG_FRAMES_STORED]] & 0xFFFF
        return 0

    def irq(self):
        return (self.sticky & self.irq_enable) != 0

    def count(self, name, sticky=0):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF
        self.sticky |= sticky

    # tables

    def set_in_use(self, index):
        return ((self.writing is not None and self.writing["set"] == index)
                or (self.stored is not None and self.stored["set"] == index))

    def try_handover(self):
        if not self.busy:
            return
        target = 1 - self.in_force
        if self.set_in_use(target):
            return
        table_set, spacing = self.handover
        self.sets[target] = table_set
        self.in_force = target
        self.valid = True
        self.pending_spacing = spacing if spacing != self.spacing else None
        self.busy = False
        self.handover = None

    # write side

    def frame_start(self, number, spacing, seed):
        if self.writing is not None:
            self.abandon()
        if self.previous_number is not None:
            missed = (self.previous_number + 1) & 15
            while missed != number:
                self.lost[missed] = True
                missed = (missed + 1) & 15
        self.previous_number = number

        # grants come in frame order, so a grant for the next number is for the coming frame
        self.lost[(number + 1) & 15] = False
        if self.pending_spacing is not None and self.stored is None:
            self.spacing = self.pending_spacing
            self.pending_spacing = None
        if not self.valid or spacing != self.spacing or self.pending_spacing is not None:
            self.lost[number] = True
            self.count("FRAMES_REFUSED", STICKY_FRAME_REFUSED)
            return False
        self.lost[number] = False
        self.writing = {"number": number, "spacing": spacing, "seed": seed, "set": self.in_force}
        return True

    def abandon(self, deskew=False):
        if deskew:
            self.count("DESKEW_ERRORS")
        if self.writing is None:
            return
        self.lost[self.writing["number"]] = True
        self.count("FRAMES_ABANDONED", STICKY_FRAME_ABANDONED)
        self.writing = None
        self.try_handover()

    def overflow(self):
        if self.writing is None:
            return
        self.lost[self.writing["number"]] = True
        self.count("FRAMES_OVERFLOW", STICKY_RING_OVERFLOW)
        self.writing = None
        self.try_handover()

    def frame_end(self):
        if self.writing is None:
            return
        frame = self.writing
        words, minislots = frame_words(frame["seed"], frame["spacing"], self.sets[frame["set"]].exclude)
        frame["words"] = words
        frame["minislots"] = minislots
        self.stored = frame
        self.writing = None
        self.count("FRAMES_STORED")

    # read side

    def grant(self, word):
        self.queue.append(word)

    def service(self):
        while self.queue:
            fields = grant_fields(self.queue[0])
            stored = self.stored
            if stored is not None and stored["number"] == fields["frame"]:
                self.queue.pop(0)
                self.serve(fields)
            elif self.lost[fields["frame"]] or stored is not None:
                self.queue.pop(0)
                self.count("GRANTS_DISCARDED", STICKY_GRANT_DISCARDED)
            else:
                break

    def serve(self, fields):
        frame = self.stored
        if fields["first"] + fields["count"] > frame["minislots"]:
            self.count("GRANTS_REJECTED", STICKY_GRANT_REJECTED)
        else:
            self.count("GRANTS_DONE")
            if fields["count"]:
                table_set = self.sets[frame["set"]]
                profile = table_set.profiles[fields["profile"]]
                llrs = grant_llrs(frame["words"], frame["spacing"], fields["first"], fields["count"],
                                  profile["m"], profile["scale"], table_set.pilots[profile["pilot"]])
                self.groups.append({
                    "frame": frame["number"],
                    "owner": fields["owner"],
                    "samples": fields["count"] * SPACINGS[frame["spacing"]]["Q"] * SPACINGS[frame["spacing"]]["K"],
                    "m": profile["m"],
                    "beats": beats(llrs, profile["length"], fields["owner"]),
                })
        if fields["last"]:
            self.stored = None
            self.try_handover()


# stimulus for the testbench

OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT_IDLE = 0x03
OP_FRAME = 0x04
OP_SYNC = 0x05
OP_GRANT = 0x06
OP_WAIT = 0x07
OP_READY = 0x08
OP_DRAIN = 0x09
OP_RESET = 0x0A
OP_CUT = 0x0B
OP_LANES = 0x0C
OP_RANDOM = 0x0D
OP_IRQ = 0x0E
OP_HANDOVER_RESET = 0x0F
OP_GAP = 0x11
OP_OUTAGE = 0x12
OP_RESET_AT = 0x13
OP_DAMAGE = 0x14
OP_COMMIT_RESET = 0x15
OP_SKEW = 0x16
OP_RESET_READ = 0x17
OP_PART = 0x18
OP_FULL_RATE = 0x19
OP_END = 0xFF

DAMAGE_NONE = 0
DAMAGE_LOCK = 1
DAMAGE_INFO = 2
DAMAGE_TYPE = 3

READY_HIGH = 1
READY_LOW = 0
READY_RANDOM = 2
READY_STRETCH = 3

RESET_CORE = 1
RESET_REG = 2


def reset_lane(lane):
    return 4 << lane


RESET_ALL = 0x3F

# core_clk edges from the reg_clk edge that raises cfg_ack of a COMMIT to the edge that
# puts the copied set in force, when that set is free: the copy at the fourth, then three
HANDOVER_APPLY_EDGES = 7
# the cancel of a register-port reset reaches the hand-over through two core_clk flops,
# so only a reset asserted before the first edge after the copy cancels it
HANDOVER_CANCEL_EDGES = 5
RESET_FIRST_ACCESS = 0x100
RESET_GRANT = 0x200


class Case:
    """Builds one run: bench commands, and the model's view of them in the same order."""

    def __init__(self, name, lane_period_ps, symbol_ns_50, symbol_ns_25, description):
        self.name = name
        self.description = description
        self.core = Core()
        self.commands = []
        self.frames = []
        self.tick = 0
        self.position = 0
        self.lane_period_ps = lane_period_ps
        self.symbol_ns = {0: symbol_ns_50, 1: symbol_ns_25}
        self.command(OP_LANES, lane_period_ps, symbol_ns_50, symbol_ns_25)

    def command(self, op, a=0, b=0, c=0):
        self.commands.append((op & 0xFF, a & 0xFFFFFF, b & MASK32, c & 0xFFFFFFFFFFFFFFFF))

    # register port

    def write(self, address, value):
        self.command(OP_WRITE, address, value)
        self.core.write(address, value)

    def read(self, address, mask=MASK32, expect=None):
        if expect is None:
            expect = self.core.read(address)
        self.command(OP_READ, address, expect & mask, mask)

    def tables(self, profiles, pilots=(0, 0, 0, 0), exclude=0, spacing=0, commit=True):
        for n, value in enumerate(profiles):
            self.write(REG_PROFILE + n, value)
        for n, value in enumerate(pilots):
            self.write(REG_PILOT + n, value)
        for n in range(16):
            self.write(REG_EXCLUDE + n, (exclude >> (32 * n)) & MASK32)
        self.write(REG_SPACING, spacing)
        if commit:
            self.commit()

    def commit(self, wait=True):
        self.write(REG_COMMIT, 1)
        if wait:
            self.wait_idle()

    def wait_idle(self):
        self.command(OP_WAIT_IDLE)
        if self.core.busy:
            raise ValueError(f"{self.name}: the hand-over cannot finish at this point")

    def check_counters(self, skip=()):
        self.wait_ns(1500)
        for number, name in enumerate(COUNTERS):
            if name not in skip:
                self.read(REG_FRAMES_STORED + number, 0xFFFF)

    def check_status(self, lanes=0xF):
        self.read(REG_STATUS, 0xD)
        self.command(OP_READ, REG_STATUS, lanes << 4, 0xF0)

    def settle(self, sticky_mask=0xFFFF, timeout_us=3000, skip=()):
        self.advance(10 ** 9)
        self.drain(timeout_us)
        self.check_counters(skip)
        self.read(REG_STICKY, sticky_mask)
        self.check_status()

    def end_with_counters(self, sticky_mask=0xFFFF, timeout_us=3000, skip=()):
        self.settle(sticky_mask, timeout_us, skip)
        self.command(OP_END)

    def reset_read(self, address, mask=MASK32, expect=None):
        # the read is held through a register-port reset and taken after it
        self.core.reset_reg()
        if expect is None:
            expect = self.core.read(address)
        self.command(OP_RESET_READ, address, expect & mask, mask)

    def part(self, name):
        # the bench names the part in its messages
        text = name.encode()[:15].rjust(15, b"\0")
        value = int.from_bytes(text, "big")
        self.command(OP_PART, value >> 96, value >> 64, value)

    # lanes

    def frame(self, number, spacing=0, seed=None, damage=DAMAGE_NONE, lane=0, symbol=0, outcome="stored", sticky=0,
              sent=0, first=0):
        # a frame that sends fewer symbols than K is cut by the next frame start or a reset, and one
        # that starts at a later symbol than 0 has no frame start, so the write side never sees it
        if seed is None:
            seed = (len(self.frames) * 7919 + number * 104729 + sum(self.name.encode())) & 0xFFFF
        if sent and outcome == "stored":
            raise ValueError(f"{self.name}: a frame cut short is never stored")
        if first and outcome != "missed":
            raise ValueError(f"{self.name}: a frame without its frame start is always missed")
        start = self.tick
        self.tick += sent or SPACINGS[spacing]["K"] - first
        self.frames.append({
            "number": number, "spacing": spacing, "seed": seed, "start": start,
            "end": self.tick, "outcome": outcome, "damage_symbol": symbol,
            "sticky": sticky | (sticky_lane_loss(lane) if damage in (DAMAGE_LOCK, DAMAGE_TYPE) else 0),
        })
        self.command(OP_FRAME, number | (spacing << 4) | (damage << 8) | (lane << 12) | (symbol << 16), seed,
                     sent | (first << 16))
        return len(self.frames) - 1

    def full_rate(self, lane_period_ps, offset_ps):
        # from here on every lane runs at this period, the symbol ticks follow every 260 (516)
        # lane cycles at offset_ps after a rising edge of lane_clk0, and a skew counts from the tick
        self.lane_period_ps = lane_period_ps
        for spacing, sizes in SPACINGS.items():
            self.symbol_ns[spacing] = -(-(sizes["N"] + 4) * lane_period_ps // 1000)
        self.command(OP_FULL_RATE, lane_period_ps, offset_ps)

    def skew(self, lane, nibbles):
        # lane words of later symbols start this many lane cycles late
        self.command(OP_SKEW, lane, nibbles)

    def damage(self, frame_index, symbol, kind, lane, sticky=0):
        frame = self.frames[frame_index]
        self.command(OP_DAMAGE, kind | (lane << 4), frame["start"] + symbol)
        frame["sticky"] |= sticky

    def gap(self, symbols):
        self.tick += symbols
        self.command(OP_GAP, symbols)

    def advance(self, tick):
        # events at one symbol boundary: the frame that ends is stored before the next one starts,
        # and the grant queue is served after both
        events = []
        for index, frame in enumerate(self.frames):
            if frame["outcome"] == "missed":
                continue
            if not frame.get("done_start") and frame["start"] <= tick:
                events.append((frame["start"], 1, index, "start"))
            if not frame.get("done_end"):
                if frame["outcome"] == "stored" and frame["end"] <= tick:
                    events.append((frame["end"], 0, index, "end"))
                cut_at = frame["start"] + frame["damage_symbol"]
                if frame["outcome"] not in ("stored", "cut") and cut_at < tick:
                    events.append((cut_at, 2, index, "damage"))
        events.sort()
        for number, (position, _, index, kind) in enumerate(events):
            frame = self.frames[index]
            if kind == "start":
                frame["done_start"] = True
                frame["accepted"] = self.core.frame_start(frame["number"], frame["spacing"], frame["seed"])
            elif kind == "end":
                frame["done_end"] = True
                if frame.get("accepted") and self.core.writing is not None \
                        and self.core.writing["number"] == frame["number"]:
                    self.core.frame_end()
            else:
                frame["done_end"] = True
                self.core.sticky |= frame["sticky"]
                if frame.get("accepted"):
                    if frame["outcome"] == "overflow":
                        self.core.overflow()
                    elif frame["outcome"] == "abandoned":
                        self.core.abandon(deskew=True)
                elif frame["outcome"] == "abandoned":
                    self.core.count("DESKEW_ERRORS")
            following = events[number + 1] if number + 1 < len(events) else None
            if not (kind == "end" and following and following[0] == position and following[3] == "start"):
                self.core.service()
        self.core.service()

    def sync(self, frame_index, symbol=0, offset_ns=1000):
        tick = self.frames[frame_index]["start"] + symbol
        self.command(OP_SYNC, tick, offset_ns)
        self.advance(tick)

    def sync_tick(self, tick, offset_ns=1000):
        self.command(OP_SYNC, tick, offset_ns)
        self.advance(tick)

    def grant(self, frame, first, count, owner, profile, last=True):
        word = grant_word(frame, first, count, owner, profile, last)
        self.command(OP_GRANT, 0, 0, word)
        self.core.grant(word)
        self.core.service()

    def ready(self, mode):
        self.command(OP_READY, mode)

    def wait_ns(self, nanoseconds):
        self.command(OP_WAIT, 0, nanoseconds)

    def drain(self, timeout_us=2000):
        self.command(OP_DRAIN, len(self.core.groups), timeout_us)

    def reset(self, mask, length_ns=1000, first_access=True, grant=None):
        flags = mask | (RESET_FIRST_ACCESS if first_access else 0) | (RESET_GRANT if grant is not None else 0)
        self.command(OP_RESET, flags, length_ns, grant or 0)
        self.apply_reset(mask, grant)

    def reset_at(self, mask, frame_index, symbol, nibble, first_access=False, grant=None):
        tick = self.frames[frame_index]["start"] + symbol
        flags = mask | (RESET_FIRST_ACCESS if first_access else 0) | (RESET_GRANT if grant is not None else 0)
        self.command(OP_RESET_AT, flags | (nibble << 12), tick, grant or 0)
        self.advance(tick)
        self.apply_reset(mask, grant)

    def handover_reset(self, mask, delay_cycles, length_ns=1000, grant=None):
        self.write(REG_COMMIT, 1)
        flags = (mask | RESET_FIRST_ACCESS | (RESET_GRANT if grant is not None else 0)
                 | (delay_cycles << 16))
        self.command(OP_HANDOVER_RESET, flags, length_ns, grant or 0)
        self.apply_reset(mask, grant)

    def commit_reset(self, mask, edges, length_ns=1000, first_access=True, grant=None):
        flags = (mask | (RESET_FIRST_ACCESS if first_access else 0) | (RESET_GRANT if grant is not None else 0)
                 | (edges << 16))
        self.command(OP_COMMIT_RESET, flags, length_ns, grant or 0)

        # a register-port reset before the first edge after the copy cancels the hand-over
        if mask & RESET_CORE or edges >= HANDOVER_CANCEL_EDGES:
            self.core.write(REG_COMMIT, 1)
        self.apply_reset(mask, grant)

    def apply_reset(self, mask, grant=None):
        if mask & RESET_CORE:
            self.command(OP_CUT, len(self.core.groups))
            self.core.reset_core()
        if mask & RESET_REG:
            self.core.reset_reg()
        if grant is not None:
            self.core.grant(grant)
            self.core.service()

    def outage(self, lane, frame_index, symbol, ticks):
        tick = self.frames[frame_index]["start"] + symbol
        self.command(OP_OUTAGE, lane, tick, ticks)

    def random_inputs(self, nanoseconds):
        self.command(OP_RANDOM, 0, nanoseconds)

    def check_irq(self):
        self.command(OP_IRQ, 1 if self.core.irq() else 0)

    # files

    def stimulus_lines(self, how):
        lines = [f"// generated by model/dmr_model.py ({how}), {self.description}"]
        lines.append(f"{len(self.commands):032x}")
        for op, a, b, c in self.commands:
            lines.append(f"{op:02x}{a:06x}{b:08x}{c:016x}")
        return lines

    def beat_lines(self, how):
        rows = []
        for group_index, group in enumerate(self.core.groups):
            measure = 1 if group["samples"] == 9216 and group["m"] == 6 else 0
            for count, llrs, owner, first, last in group["beats"]:
                rows.append((group_index | (measure << 30), owner, first, last, count, beat_data(llrs)))
        lines = [f"// generated by model/dmr_model.py ({how}), {len(self.core.groups)} grants with LLRs"]
        lines.append(f"{len(rows):064x}")
        for group_index, owner, first, last, count, data in rows:
            tags = (group_index << 32) | (owner << 8) | (int(last) << 7) | (int(first) << 6) | count
            lines.append(f"{tags:016x}{data:048x}")
        return lines


def write_case(case, directory, how):
    os.makedirs(directory, exist_ok=True)
    stimulus = os.path.join(directory, f"{case.name}_stimulus.hex")
    expected = os.path.join(directory, f"{case.name}_beats.hex")
    with open(stimulus, "w") as handle:
        handle.write("\n".join(case.stimulus_lines(how)) + "\n")
    with open(expected, "w") as handle:
        handle.write("\n".join(case.beat_lines(how)) + "\n")
    return stimulus, expected


def main():
    parser = argparse.ArgumentParser(description="Raritan-DMR reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    cases = commands.add_parser("cases", help="write the testbench stimulus and expected beats")
    cases.add_argument("--out", default="tests/cases")
    cases.add_argument("names", nargs="*")

    demap_parser = commands.add_parser("demap", help="LLRs of one sample")
    demap_parser.add_argument("i", type=int)
    demap_parser.add_argument("q", type=int)
    demap_parser.add_argument("m", type=int)
    demap_parser.add_argument("scale", type=int)

    args = parser.parse_args()
    if args.command == "demap":
        print(" ".join(str(v) for v in demap(args.i, args.q, args.m, args.scale)))
        return 0

    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import dmr_cases
    for case in dmr_cases.build(args.names):
        how = f"python3 model/dmr_model.py cases {case.name}"
        stimulus, expected = write_case(case, args.out, how)
        rows = sum(len(g["beats"]) for g in case.core.groups)
        print(f"{case.name}: {len(case.commands)} commands, {len(case.core.groups)} groups, {rows} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
