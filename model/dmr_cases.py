from dmr_model import (
    Case, SPACINGS, quiet_seed, profile_value, grant_word,
    RESET_ALL, RESET_CORE, RESET_REG, reset_lane as lane_reset, profile_readback,
    REG_GRANTS_DONE, REG_FRAMES_REFUSED, COUNTERS, lane_nibbles, symbol_samples,
    READY_HIGH, READY_LOW, READY_RANDOM, READY_STRETCH,
    DAMAGE_LOCK, DAMAGE_INFO, DAMAGE_TYPE,
    REG_STATUS, REG_STICKY, REG_IRQ_ENABLE, REG_PROFILE, REG_PILOT, REG_EXCLUDE, REG_SPACING,
    REG_COMMIT, REG_FRAMES_STORED, REG_GRANTS_DISCARDED, REG_DESKEW_ERRORS,
    STICKY_RING_OVERFLOW, STICKY_FRAME_ABANDONED, STICKY_GRANT_DISCARDED,
    STICKY_GRANT_REJECTED, STICKY_STAGING_BLOCKED, sticky_lane_full, sticky_lane_loss,
)

# lane clock and symbol timer of the runs that need no real line rate
FAST_LANE_PS = 16000
FAST_SYMBOL_50 = 4500
FAST_SYMBOL_25 = 9000

# lane clock at the real line rate
LANE_PS = 62490

LANE_STICKY = 0xFF00
LANE_RESETS = 0x3C

# lane cycles swept at the end of a symbol's samples
BUFFER_SWEEP_CYCLES = 10

# core_clk edges swept from the start of a hand-over, past the end of its status crossing
HANDOVER_SWEEP_EDGES = 24

# llr_ready high in three cycles of four, at random
READY_BUSY = 4

# lane cycles by which a frame-start marker trails the other lanes' with no idles before it;
# the late lane then passes about six sample entries in the hold, not ten, because a marker's
# four nibbles make one entry
HOLD_LAG = 10

# lane cycles that lane 0 waits after each symbol tick when symbols follow back to back; the tick
# falls just after a rising edge of lane_clk0, so lane 0 starts 11 to 12 lane cycles after the others
NO_IDLE_SKEW = 11
TICK_OFFSET_PS = 100
NO_IDLE_DRAIN_US = 300


def uniform(m, pilot, scale, length):
    return [profile_value(m, pilot, scale, length)] * 16


def mixed_profiles(shift):
    lengths = [1120, 33, 5940, 5, 1120, 100, 16200, 64, 777, 32, 2000, 40, 5940, 300, 16200, 8000]
    scales = [32, 17, 64, 255, 0, 8, 45, 128, 23, 99, 1, 200, 40, 70, 13, 160]
    values = []
    for n in range(16):
        k = (n + shift) % 16
        m = k % 8
        values.append(profile_value(m, (n + shift) % 4, scales[k], lengths[k]))
    return values


def quiet_everywhere(seed, places):
    while True:
        found = seed
        for symbol, lane in places:
            found = quiet_seed(found, 0, symbol, lane)
        if found == seed:
            return seed
        seed = found


def marker_offsets(nibbles):
    # bit offsets of every SYNC0, SYNC1, TYPE pattern, aligned or not
    bits = []
    for nibble in nibbles:
        bits.extend((nibble >> (3 - k)) & 1 for k in range(4))
    found = []
    for start in range(len(bits) - 11):
        values = [int("".join(str(b) for b in bits[start + 4 * k:start + 4 * k + 4]), 2) for k in range(3)]
        if values[0] == 0xE and values[1] == 0x4 and values[2] in (1, 2, 5, 6):
            found.append(start)
    return found


def false_frame_start(seed, symbol, lane, first, last):
    # a seed whose samples on this lane hold an aligned frame-start marker at a nibble from
    # first to last of the symbol, and no other marker pattern up to 20 nibbles past it
    while True:
        nibbles = lane_nibbles(lane, 0, 0, symbol_samples(seed, symbol, 0))
        offsets = marker_offsets(nibbles[4:last + 24])
        if len(offsets) == 1 and offsets[0] % 4 == 0:
            position = 4 + offsets[0] // 4
            if first <= position <= last and nibbles[position + 2] == 2:
                return seed, position, nibbles[position + 3]
        seed = (seed + 1) & 0xFFFF


def exclusion(seed, count, spacing):
    width = 256 if spacing == 0 else 512
    value = 0
    state = seed
    chosen = 0
    while chosen < count:
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        bit = (state >> 8) % width
        if not (value >> bit) & 1:
            value |= 1 << bit
            chosen += 1
    return value


def minislots(exclude, spacing=0):
    sizes = SPACINGS[spacing]
    kept = sizes["N"] - bin(exclude & ((1 << sizes["N"]) - 1)).count("1")
    return kept // sizes["Q"]


def workload():
    case = Case("workload", LANE_PS, 20000, 40000, "back-to-back 50 kHz frames at 4096-QAM")
    case.reset(RESET_ALL, first_access=False)
    case.tables(uniform(6, 0, 37, 16200))
    case.check_status(lanes=0)
    case.ready(READY_HIGH)
    frames = [case.frame(n) for n in range(2)]
    for index in frames:
        case.sync(index, 1)
        case.grant(index, 0, 32, 0x155 + index, 0)
    case.end_with_counters()
    return case


def spacing25():
    case = Case("spacing25", FAST_LANE_PS, FAST_SYMBOL_50, FAST_SYMBOL_25, "25 kHz frames")
    case.reset(RESET_ALL, first_access=False)
    profiles = [
        profile_value(6, 0, 40, 16200), profile_value(2, 1, 24, 1120),
        profile_value(4, 2, 30, 5940), profile_value(3, 3, 50, 700),
    ] + mixed_profiles(3)[4:]
    pilots = [0, 0x01000100, 0x80004000 | 0x00030000, 0x0000FFFF]
    case.tables(profiles, pilots, spacing=1)
    case.read(REG_SPACING)
    case.ready(READY_HIGH)
    case.frame(3, spacing=1)
    case.frame(4, spacing=1)
    case.gap(2)
    case.frame(5, spacing=1)
    case.sync(0, 1)
    case.read(REG_STATUS, 0xF)
    case.grant(3, 0, 3, 0x2001, 0, last=False)
    case.grant(3, 3, 2, 0x2002, 1, last=False)
    case.grant(3, 9, 2, 0x2003, 2, last=False)
    case.grant(3, 28, 4, 0x2004, 3)
    case.sync(0, 4)
    exclude = exclusion(77, 40, 1) | (0xFFFF << 496) | (1 << 255) | (1 << 256)
    top = minislots(exclude, 1)
    case.tables(profiles, pilots, exclude, spacing=1)
    case.sync(1, 1)
    case.grant(4, 0, 2, 0x2011, 1, last=False)
    case.grant(4, 2, 3, 0x2012, 0, last=False)
    case.grant(4, top - 4, 4, 0x2013, 3)

    # the third frame starts at slot 16, in the second row of banks
    case.grant(5, 1, 2, 0x2021, 2, last=False)
    case.grant(5, top - 3, 3, 0x2022, 0)
    case.end_with_counters()
    return case


def pilots():
    case = Case("pilots", FAST_LANE_PS, FAST_SYMBOL_50, FAST_SYMBOL_25, "exclusion maps and every pilot pattern")
    case.reset(RESET_ALL, first_access=False)
    profiles = [
        profile_value(2, 0, 30, 1120), profile_value(4, 1, 40, 5940),
        profile_value(6, 2, 25, 16200), profile_value(3, 3, 60, 500),
        profile_value(1, 2, 90, 200),
    ] + mixed_profiles(5)[5:]
    patterns = [0x000000C3, 0x00A50000, 0x00FF00FF, 0x00120048]
    exclude = exclusion(5, 23, 0) | 1 | (1 << 255)
    top = minislots(exclude)
    case.tables(profiles, patterns, exclude)
    for n in range(4):
        case.read(REG_PILOT + n)
    for n in range(8):
        case.read(REG_EXCLUDE + n)
    for address in (0x006, 0x00F, 0x024, 0x048, 0x7FF, 0xFFF):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.ready(READY_HIGH)
    case.frame(0)
    case.frame(1)
    case.sync(0, 1)
    case.grant(0, 0, 2, 0x301, 0, last=False)
    case.grant(0, 2, 2, 0x302, 1, last=False)
    case.grant(0, 4, 3, 0x303, 3, last=False)
    case.grant(0, 7, 1, 0x304, 2, last=False)
    case.grant(0, top - 3, 3, 0x305, 4)
    case.sync(0, 5)
    exclude = exclusion(9, 70, 0) | (0xFF << 248)
    top = minislots(exclude)
    case.tables(profiles, [0x00810081, 0x0F00F000, 0x00660000, 0x00000018], exclude)
    case.sync(1, 1)
    case.grant(1, 0, 2, 0x311, 3, last=False)
    case.grant(1, 5, 2, 0x312, 0, last=False)
    case.grant(1, 15, 3, 0x313, 1, last=False)
    case.grant(1, top - 2, 2, 0x314, 2)
    case.end_with_counters()
    return case


def profiles():
    case = Case("profiles", FAST_LANE_PS, FAST_SYMBOL_50, FAST_SYMBOL_25,
                "every modulation and codeword length, a profile change for every frame")
    case.reset(RESET_ALL, first_access=False)
    tables = [mixed_profiles(shift) for shift in (0, 6, 11)]
    case.tables(tables[0])
    for n in range(16):
        case.read(REG_PROFILE + n)
    case.ready(READY_HIGH)
    for n in range(3):
        case.frame(8 + n)
    grants = [
        [(0, 1, 1), (1, 2, 3), (3, 1, 9), (4, 2, 13), (6, 1, 0), (7, 3, 7), (10, 1, 4)],
        [(0, 9, 8)],
        [(31, 1, 6), (2, 2, 0), (4, 1, 5), (5, 4, 1), (9, 1, 10), (10, 2, 12), (12, 1, 15), (13, 1, 14),
         (20, 1, 2)],
    ]
    for index in range(3):
        case.sync(index, 1)
        for number, (first, count, profile) in enumerate(grants[index]):
            last = number == len(grants[index]) - 1
            case.grant(8 + index, first, count, 0x400 + 16 * index + number, profile, last)
        if index < 2:
            case.sync(index, 5)
            case.tables(tables[index + 1])
    case.end_with_counters()
    return case


def backpressure():
    case = Case("backpressure", FAST_LANE_PS, 5600, 11200, "llr_ready random, mostly high and held low")
    case.reset(RESET_ALL, first_access=False)
    profiles = mixed_profiles(1)
    profiles[7] = profile_value(6, 0, 50, 112)
    profiles[9] = profile_value(2, 0, 45, 33)
    case.tables(profiles)
    for n in range(2):
        case.frame(13 + n)
    case.gap(1)
    case.ready(READY_RANDOM)
    case.sync(0, 1)
    case.grant(13, 0, 3, 0x3A01, 1, last=False)
    case.grant(13, 3, 2, 0x3A02, 2)

    # short codewords with llr_ready mostly high stall the read pipeline with reads in flight
    case.sync(1, 1)
    case.ready(READY_BUSY)
    case.grant(14, 0, 28, 0x3A21, 9, last=False)
    case.grant(14, 28, 2, 0x3A22, 7, last=False)
    case.grant(14, 30, 2, 0x3A23, 12, last=False)
    case.sync_tick(72)
    case.drain()

    case.ready(READY_STRETCH)
    case.grant(14, 4, 3, 0x3A11, 5, last=False)
    case.grant(14, 10, 2, 0x3A12, 13)
    case.end_with_counters()
    return case


def reset_lane():
    # the reset must end in the idle gap after the samples, so the symbol is longer here
    case = Case("reset_lane", FAST_LANE_PS, 5400, 10800, "each lane reset alone, and resets across the buffers")
    case.reset(RESET_ALL, first_access=False)
    case.tables(mixed_profiles(4))
    case.ready(READY_HIGH)
    outcomes = ["abandoned", "stored", "abandoned", "stored"]
    for n, outcome in enumerate(outcomes):
        case.frame(n, outcome=outcome, symbol=5)
    for index in range(4):
        case.sync(index, 1)
        case.grant(index, 2 * index, 2, 0x500 + index, 2, last=False)
        case.grant(index, 20, 1, 0x510 + index, 3)
        if outcomes[index] == "abandoned":
            first_lane = 0 if index == 0 else 2
            case.reset_at(lane_reset(first_lane), index, 5, 245)
            if index == 0:
                buffer_sweep(case, index, 6, lane_reset(1))
            else:
                case.sync(index, 6)
                case.drain()
                buffer_sweep(case, index, 6, RESET_CORE)
            case.reset_at(lane_reset(first_lane + 1), index, 20, 245)
            case.sync(index, 21)
            case.check_status(lanes=0xF)
            if index == 2:
                buffer_sweep(case, index, 21, RESET_CORE | lane_reset(2))
    case.settle(sticky_mask=0xFFFF & ~LANE_STICKY)
    false_lock(case)
    relock_skew(case)

    # a frame whose marker reached the other buffers before the relock may be lost
    case.end_with_counters(sticky_mask=0xFFFF & ~LANE_STICKY, skip=("FRAMES_ABANDONED",))
    return case


def check_lane_full(case, reset_lanes):
    full = sum(sticky_lane_full(lane) for lane in range(4) if not reset_lanes & lane_reset(lane))
    case.read(REG_STICKY, full, expect=0)
    case.write(REG_STICKY, LANE_STICKY)


def relock_skew(case):
    # lane 0 is reset in the idles and locks on the next frame start while the other lanes
    # are skewed against it, so that marker reaches some buffers before lane 0's lock is seen
    case.part("relock_skew")
    case.write(REG_STICKY, LANE_STICKY)
    skews = [(4, 0, 4, 4), (4, 4, 4, 0), (4, 0, 0, 4), (2, 4, 0, 3), (3, 3, 0, 3)]
    before = case.frame(8, sent=1, outcome="abandoned", symbol=1)
    numbers = [(9, 10), (11, 12), (13, 14), (4, 5)]
    for trial, skew in enumerate(skews):
        for lane, nibbles in enumerate(skew):
            case.skew(lane, nibbles)
        final = trial == len(skews) - 1
        relock, taken = (1, 2) if final else numbers[trial]
        case.gap(1)
        case.frame(relock, sent=1, outcome="missed")
        if final:
            after = case.frame(taken)
        else:
            after = case.frame(taken, sent=1, outcome="abandoned", symbol=1)
        case.reset_at(lane_reset(0), before, 1, 20)
        case.sync(after, 0, offset_ns=3000)
        check_lane_full(case, lane_reset(0))
        before = after

    # the last frame after the relock is stored and served
    case.grant(2, 0, 3, 0xD21, 2, last=False)
    case.grant(2, 20, 2, 0xD22, 6)
    case.advance(case.frames[after]["end"])
    case.drain(500)
    for lane in range(4):
        case.skew(lane, 0)


def false_lock(case):
    # a lane released from reset inside sample data locks at its true slip on samples that
    # read as a frame-start marker, and every later marker checks out at that slip
    case.part("false_lock")
    lane = 2
    seed, _, info = false_frame_start(0x0700, 1, lane, 12, 19)
    number = 6 if info != 6 else 7
    cut = case.frame(5, seed=seed, sent=2, outcome="abandoned", symbol=0)
    taken = case.frame(number)

    # the reset ends about six nibbles into symbol 1, before the false marker
    symbol_nibbles = case.symbol_ns[0] * 1000 // FAST_LANE_PS
    case.reset_at(lane_reset(lane), cut, 0, symbol_nibbles + 6 - 1000 * 1000 // FAST_LANE_PS)

    # no other lane matches the false marker, so the wait drops it before lane 2's buffer fills
    case.sync(taken, 0, offset_ns=3000)
    check_lane_full(case, 0)

    # the next real frame start is taken
    case.sync(taken, 1)
    case.grant(number, 1, 3, 0xD61, 4, last=False)
    case.grant(number, 30, 2, 0xD62, 11)
    case.advance(case.frames[taken]["end"])
    case.drain(500)


def buffer_sweep(case, index, first, mask):
    # a reset in each lane cycle from eight sample words before the end of a symbol until
    # its last pointer update has crossed, one symbol each, while deskew waits for a frame
    # start; the next stored frame then shows that every buffer came back empty
    case.sync(index, first)
    case.write(REG_STICKY, LANE_STICKY)
    lanes = mask & LANE_RESETS
    loss = sum(sticky_lane_loss(lane) for lane in range(4) if lanes & lane_reset(lane))
    for k in range(BUFFER_SWEEP_CYCLES):
        grant = grant_word(3, 0, 1, 0x5C0 + 16 * index + k, 5, last=False) if mask & RESET_CORE else None
        case.reset_at(mask, index, first + k, 252 + k, first_access=mask & RESET_CORE != 0, grant=grant)
        case.sync(index, first + 1 + k)
        case.check_status()
        case.read(REG_STICKY, LANE_STICKY, expect=loss)
        case.write(REG_STICKY, LANE_STICKY)
        if mask & RESET_CORE:
            case.commit()


def reset_core_reg():
    case = Case("reset_core_reg", FAST_LANE_PS, FAST_SYMBOL_50, FAST_SYMBOL_25,
                "core and register-port resets, alone and in each cycle of a hand-over")
    case.reset(RESET_ALL, first_access=False)
    old = mixed_profiles(7)
    new = mixed_profiles(12)
    case.tables(old, (0x00030003, 0x00C00000, 0, 0x000F0000), exclusion(21, 12, 0))
    case.ready(READY_HIGH)
    for n in range(3):
        case.frame(4 + n)

    # core reset while frame 4 drains and frame 5 is written
    case.sync(0, 1)
    case.grant(4, 0, 8, 0x601, 2)
    case.sync(1, 0, offset_ns=3000)
    case.reset(RESET_CORE, grant=grant_word(6, 0, 1, 0x6FF, 1, False))
    case.read(REG_STATUS, 0x5)
    case.wait_ns(1500)
    case.read(REG_FRAMES_STORED, 0xFFFF)
    case.commit()
    case.read(REG_STATUS, 0x5)

    # core reset in each cycle of a hand-over, while no frame is written or stored
    for delay in range(24):
        case.handover_reset(RESET_CORE, delay, grant=grant_word(6, 1, 2, 0x610 + delay, 1, False))
        case.read(REG_STATUS, 0x5)
        case.commit()

    # register-port reset in each cycle of a hand-over; the staging then holds no pilots and no
    # exclusions, so the profiles are all that is written
    for delay in range(16):
        for n, value in enumerate(new):
            case.write(REG_PROFILE + n, value)
        case.handover_reset(RESET_REG, delay)
        case.read(REG_STATUS, 0x5)
    case.sync(2, 1)
    case.grant(6, 10, 2, 0x630, 3, last=False)

    # register-port reset alone in mid-traffic
    case.sync(2, 6)
    case.write(REG_IRQ_ENABLE, 0x3F)
    case.reset(RESET_REG)
    case.read(REG_IRQ_ENABLE)
    case.read(REG_PROFILE + 3)
    case.read(REG_STATUS, 0x5)
    case.grant(6, 20, 3, 0x631, 7)
    case.settle()
    register_reset_reads(case)
    case.end_with_counters()
    return case


def register_reset_reads(case):
    # a read presented during a register-port reset and held is answered from the core's
    # counters and set in force, never from reset values of the register port's copy
    case.part("reg_reset_read")
    case.reset(RESET_CORE)
    refused = case.frame(7, sent=1, outcome="cut")
    case.sync(refused, 0, offset_ns=3000)
    case.tables(mixed_profiles(2))
    case.reset_read(REG_FRAMES_REFUSED, 0xFFFF, expect=1)
    case.reset_read(REG_STATUS, expect=0xF6)
    if case.core.read(REG_STATUS) | 0xF0 != 0xF6 or case.core.read(REG_FRAMES_REFUSED) != 1:
        raise ValueError(f"{case.name}: the model disagrees with the expected reads")


def reset_sweep():
    case = Case("reset_sweep", FAST_LANE_PS, 5400, 10800,
                "each reset alone and all together from a random start, and in each cycle of a hand-over")

    # register-port reset alone from a random start
    case.random_inputs(3000)
    case.reset(RESET_REG)
    case.read(REG_IRQ_ENABLE, expect=0)
    case.read(REG_PROFILE + 5, expect=profile_readback(0))
    case.read(REG_PILOT + 2, expect=0)
    case.read(REG_EXCLUDE + 7, expect=0)
    case.read(REG_SPACING, expect=0)
    case.read(REG_STATUS, 0x1, expect=0)

    # core reset alone from a random start, with a grant offered during the reset
    case.random_inputs(3000)
    case.reset(RESET_CORE, grant=grant_word(1, 0, 1, 0x7F0, 0, False))
    case.wait_ns(1500)
    case.read(REG_STATUS, 0x7, expect=0)
    for number in range(len(COUNTERS)):
        case.read(REG_FRAMES_STORED + number, 0xFFFF, expect=0)

    # each lane reset alone from a random start; idles follow, so the lane stays unlocked
    for lane in range(4):
        case.random_inputs(3000)
        case.reset(lane_reset(lane))
        case.read(REG_STATUS, 0x10 << lane, expect=0)

    # all together from a random start
    case.random_inputs(4000)
    case.reset(RESET_ALL, grant=grant_word(1, 0, 2, 0x701, 6, False))
    case.read(REG_STATUS, 0xF)
    case.read(REG_STICKY)
    case.tables(mixed_profiles(9))
    case.ready(READY_HIGH)
    for n in range(3):
        case.frame(1 + n)
    case.sync(0, 1)
    case.grant(1, 4, 2, 0x702, 2)
    case.sync(1, 1)
    case.grant(2, 0, 2, 0x711, 3)
    case.sync(1, 12)
    case.drain()
    case.reset_at(RESET_ALL, 1, 13, 245, first_access=True, grant=grant_word(3, 8, 3, 0x721, 4, False))
    case.tables(mixed_profiles(9))
    case.sync(2, 1)
    case.grant(3, 0, 4, 0x731, 5)
    case.sync(2, 35, offset_ns=6000)
    case.advance(case.frames[2]["end"])
    case.drain()

    # every reset in each core cycle of a hand-over, from the request toggle to past the
    # status crossing that clears COMMIT_BUSY; the staging keeps its reset values after the
    # first register-port reset, so each COMMIT hands over the same tables
    case.write(REG_IRQ_ENABLE, 0xFF)
    for mask in (RESET_REG, RESET_CORE, RESET_CORE | RESET_REG, RESET_ALL):
        for edges in range(HANDOVER_SWEEP_EDGES):
            grant = grant_word(4, 0, 1, 0x740 + edges, 1, False) if mask & RESET_CORE else None

            # a hand-over that completes first, so the swept one does not follow a reset
            if mask == RESET_REG:
                case.commit()
            case.commit_reset(mask, edges, grant=grant)
            case.wait_ns(1000)
            case.read(REG_STATUS, 0x7)
            case.read(REG_FRAMES_STORED, 0xFFFF)
            case.read(REG_GRANTS_DONE, 0xFFFF)
            if mask & RESET_REG:
                case.read(REG_IRQ_ENABLE)
                case.write(REG_IRQ_ENABLE, 0xFF)
            if mask & RESET_CORE:
                case.commit()
                case.read(REG_STATUS, 0x7)

    # tables, a frame and its grants after the sweep
    case.tables(mixed_profiles(3))
    case.frame(4)
    case.sync(3, 1)
    case.grant(4, 2, 3, 0x751, 7, last=False)
    case.grant(4, 30, 2, 0x752, 9)
    case.end_with_counters(sticky_mask=0x00FF)
    return case


def overflow():
    case = Case("overflow", FAST_LANE_PS, FAST_SYMBOL_50, FAST_SYMBOL_25,
                "ring overflow and recovery, lost flags of repeated and refused numbers")
    case.reset(RESET_ALL, first_access=False)
    case.tables(uniform(2, 0, 20, 3000))
    case.ready(READY_HIGH)
    case.frame(0)
    case.frame(1, outcome="overflow", symbol=4)
    case.frame(2)
    case.sync(0, 1)
    case.grant(0, 0, 32, 0x801, 0)
    case.sync(0, 30)
    case.ready(READY_LOW)
    case.sync(1, 1)
    case.grant(1, 0, 2, 0x811, 0)
    case.sync(1, 8)
    case.read(REG_STICKY, STICKY_RING_OVERFLOW)
    case.ready(READY_HIGH)
    case.sync(2, 1)
    case.grant(2, 0, 4, 0x821, 0, last=False)
    case.ready(READY_RANDOM)
    case.grant(2, 28, 4, 0x822, 0)
    case.settle()
    case.ready(READY_HIGH)
    repeated_number(case)
    refused_number(case)
    case.end_with_counters()
    return case


def repeated_number(case):
    # a repeated number marks the other fifteen lost, and the frame start then clears the
    # next number, so a grant for it waits at the head for that frame
    case.part("repeated_number")
    case.frame(5, sent=1, outcome="cut")
    repeated = case.frame(5, sent=1, outcome="cut")
    coming = case.frame(6)
    case.sync(repeated, 0, offset_ns=3000)
    case.grant(6, 0, 4, 0xE61, 1, last=False)
    case.grant(6, 4, 4, 0xE62, 2, last=False)
    case.grant(6, 8, 4, 0xE63, 3)
    case.advance(case.frames[coming]["end"])
    case.drain(500)


def refused_number(case):
    # the refusal sets the flag of 11, so a grant for it is discarded while the ring is empty;
    # frame start 9 is skipped, and only frame start 10 can clear that flag before the grants
    # of the coming frame 11 reach the head
    case.part("refused_number")
    refused = case.frame(11, spacing=1, sent=1, outcome="cut")
    case.frame(8, sent=1, outcome="cut")
    before = case.frame(10, sent=1, outcome="cut")
    case.frame(11)
    case.sync(refused, 0, offset_ns=3000)
    case.grant(11, 0, 3, 0xEB0, 4, last=False)
    case.wait_ns(1500)
    case.read(REG_GRANTS_DISCARDED, 0xFFFF)
    case.sync(before, 0, offset_ns=3000)
    case.grant(11, 0, 4, 0xEB1, 6, last=False)
    case.grant(11, 4, 4, 0xEB2, 7, last=False)
    case.grant(11, 8, 4, 0xEB3, 8)
    case.advance(10 ** 9)
    counters = case.core.counters
    if (counters["GRANTS_DONE"], counters["GRANTS_DISCARDED"], counters["FRAMES_OVERFLOW"]) != (9, 2, 1):
        raise ValueError(f"{case.name}: the model does not serve the frames after the lost numbers")


def lane_errors():
    case = Case("lane_errors", FAST_LANE_PS, FAST_SYMBOL_50, FAST_SYMBOL_25,
                "loss of lock, corrupted markers, a lane outage and a late lane at a frame start, "
                "with and without idles")
    case.reset(RESET_ALL, first_access=False)
    case.tables(mixed_profiles(2))
    case.write(REG_IRQ_ENABLE, 0xFF00)
    case.ready(READY_HIGH)
    plan = [
        ("abandoned", DAMAGE_LOCK, 1, 6),
        ("abandoned", DAMAGE_INFO, 3, 9),
        ("stored", 0, 0, 0),
        ("abandoned", 0, 0, 20),
        ("missed", 0, 0, 0),
        ("stored", 0, 0, 0),
    ]
    full = sticky_lane_full(0) | sticky_lane_full(1) | sticky_lane_full(3)
    for n, (outcome, damage, lane, symbol) in enumerate(plan):
        seed = quiet_everywhere(0x1234 + n, [(20, 0), (28, 3)]) if n == 1 else None
        case.frame(n, seed=seed, damage=damage, lane=lane, symbol=symbol, outcome=outcome,
                   sticky=full if n == 3 else 0)

    # frame 1 also carries a bad TYPE on lane 0 and later on lane 3 after it is abandoned
    case.damage(1, 20, DAMAGE_TYPE, 0, sticky=sticky_lane_loss(0))
    case.damage(1, 28, DAMAGE_TYPE, 3, sticky=sticky_lane_loss(3))

    # lane 2 sends only idles from symbol 20 of frame 3 to symbol 10 of frame 4
    case.outage(2, 3, 20, 36 - 20 + 10)
    for index in range(len(plan)):
        case.sync(index, 1)
        case.grant(index, index, 2, 0x900 + index, index % 16, last=False)
        case.grant(index, 30, 2, 0x910 + index, 6)
        if index == 1:
            case.read(REG_STICKY, sticky_lane_loss(1) | STICKY_FRAME_ABANDONED)
            case.check_irq()
            case.write(REG_STICKY, 0xFFFF)
            case.check_irq()
        if index == 2:
            case.read(REG_STICKY, 0xFFFF)
            case.write(REG_STICKY, 0xFFFF)
            case.read(REG_STICKY, 0xFFFF)
    case.sync(5, 2)
    case.read(REG_STICKY, 0xF000)
    case.settle(sticky_mask=0x00FF)
    deskew_hold(case)
    case.settle(sticky_mask=0x00FF)
    skew_no_idles(case)
    case.end_with_counters(sticky_mask=0x00FF, timeout_us=NO_IDLE_DRAIN_US)
    return case


def deskew_hold(case):
    # lane 3 sends the last symbol before a frame start late enough to fill the idles, so it
    # still passes samples while the other lanes hold their frame-start markers in the wait
    case.part("deskew_hold")
    case.write(REG_STICKY, LANE_STICKY)
    cut = case.frame(6, sent=3, damage=DAMAGE_INFO, lane=1, symbol=1, outcome="abandoned")
    taken = case.frame(7)
    idles = case.symbol_ns[0] * 1000 // FAST_LANE_PS - SPACINGS[0]["N"] - 4
    case.sync(cut, 1)
    case.skew(3, idles + HOLD_LAG)
    case.sync(cut, 2)
    case.skew(3, 0)
    case.read(REG_DESKEW_ERRORS, 0xFFFF)

    # the frame start is taken after the hold, with no lane full and no further deskew error
    case.sync(taken, 1)
    case.read(REG_DESKEW_ERRORS, 0xFFFF)
    case.check_status()
    case.read(REG_STICKY, LANE_STICKY, expect=0)
    case.grant(7, 0, 2, 0xD71, 3, last=False)
    case.grant(7, 26, 3, 0xD72, 9)
    case.advance(case.frames[taken]["end"])
    case.drain(500)


def skew_no_idles(case):
    # lanes at the real line rate send symbols back to back, so lane 0 still passes the last samples
    # of the symbol before while the other lanes present a frame-start marker in the wait
    case.full_rate(LANE_PS, TICK_OFFSET_PS)
    case.skew(0, NO_IDLE_SKEW)
    no_idle_frames(case, "skew_no_idles", 0, 1)
    case.settle(sticky_mask=0x00FF, timeout_us=NO_IDLE_DRAIN_US)
    no_idle_frames(case, "skew_no_idles25", 1, 9)


def no_idle_frames(case, name, spacing, number):
    # after a reset the lanes lock on a symbol-start symbol and frame A is taken from the wait;
    # frame B's wrong INFO in its third symbol sends deskew back to the wait for frame C
    case.part(name)
    case.reset(RESET_ALL)
    case.tables(uniform(2, 0, 30, 1120), spacing=spacing)
    case.ready(READY_HIGH)
    lock = case.frame(number - 1, spacing, sent=1, first=SPACINGS[spacing]["K"] - 1, outcome="missed")
    taken = case.frame(number, spacing)
    case.frame(number + 1, spacing, damage=DAMAGE_INFO, lane=2, symbol=2, sent=4, outcome="abandoned")
    after_error = case.frame(number + 2, spacing)
    case.sync(lock, 0, offset_ns=3000)
    case.check_status()
    case.write(REG_STICKY, LANE_STICKY)

    # both frames are stored and served, with no lane full or lost
    owner = 0xF00 + 16 * number
    case.sync(taken, 1)
    case.grant(number, 0, 2, owner, 0, last=False)
    case.grant(number, 20, 3, owner + 1, 0)
    case.sync(after_error, 1)
    case.grant(number + 2, 4, 2, owner + 2, 0, last=False)
    case.grant(number + 2, 29, 3, owner + 3, 0)
    case.sync(after_error, SPACINGS[spacing]["K"] - 1, offset_ns=case.symbol_ns[spacing] + 1000)
    case.read(REG_STICKY, LANE_STICKY, expect=0)


def grants():
    case = Case("grants", FAST_LANE_PS, FAST_SYMBOL_50, FAST_SYMBOL_25,
                "empty, late, rejected and absent grants")
    case.reset(RESET_ALL, first_access=False)
    case.tables(mixed_profiles(8), exclude=exclusion(3, 9, 0))
    case.write(REG_IRQ_ENABLE, STICKY_GRANT_REJECTED | STICKY_GRANT_DISCARDED)
    case.ready(READY_HIGH)
    for n in (0, 1, 2, 3, 6):
        case.frame(n)
    case.sync(0, 1)
    case.grant(0, 0, 2, 0xA01, 0, last=False)
    case.grant(0, 4, 0, 0xA02, 0, last=False)
    case.grant(0, 29, 2, 0xA03, 1, last=False)
    case.grant(0, 30, 3, 0xA04, 2)
    case.sync(0, 3)
    case.check_irq()
    case.sync(1, 1)
    case.check_irq()
    case.read(REG_STICKY, STICKY_GRANT_REJECTED)
    case.write(REG_STICKY, STICKY_GRANT_REJECTED)
    case.check_irq()
    case.grant(1, 0, 0, 0xA11, 3)
    case.sync(3, 1, offset_ns=2000)
    case.grant(2, 1, 1, 0xA21, 4, last=False)
    case.grant(2, 0, 0, 0xA22, 0, last=False)
    case.grant(2, 20, 2, 0xA23, 5)
    case.grant(9, 0, 1, 0xA91, 6)
    for n in range(10):
        case.grant(3, n, 1, 0xA30 + n, n, last=n == 9)
    case.grant(4, 0, 1, 0xA41, 1)
    case.grant(5, 2, 1, 0xA51, 1)
    case.sync(4, 1)
    case.grant(6, 3, 2, 0xA61, 2, last=False)
    case.grant(6, 27, 2, 0xA62, 8, last=False)
    case.grant(6, 31, 0, 0xA63, 12, last=False)
    case.grant(6, 40, 1, 0xA64, 8)
    case.settle()
    stale_lost_flag(case)
    case.end_with_counters()
    return case


def stale_lost_flag(case):
    # number 2 is flagged lost at bring-up; sixteen frames later frame 2's grants reach the
    # head before its frame start, right behind the empty grant of an idle frame 1
    case.part("stale_lost_flag")
    case.reset(RESET_CORE)
    refused = case.frame(2, sent=1, outcome="cut")
    case.sync(refused, 0, offset_ns=3000)
    case.read(REG_FRAMES_REFUSED, 0xFFFF, expect=1)
    case.tables(uniform(2, 0, 24, 1500))
    case.read(REG_STATUS, 0x5, expect=0x4)
    for number in list(range(3, 16)) + [0]:
        case.frame(number, sent=1, outcome="cut")
    idle = case.frame(1)
    case.frame(2)
    following = case.frame(3)
    case.sync(idle, 1)
    case.grant(1, 0, 0, 0xC10, 0)
    case.grant(2, 0, 4, 0xC21, 0, last=False)
    case.grant(2, 4, 4, 0xC22, 0, last=False)
    case.grant(2, 8, 4, 0xC23, 0)
    case.sync(following, 1)
    case.grant(3, 0, 2, 0xC31, 0, last=False)
    case.grant(3, 30, 2, 0xC32, 0)
    case.advance(10 ** 9)
    counters = case.core.counters
    if (counters["GRANTS_DONE"], counters["GRANTS_DISCARDED"], counters["FRAMES_OVERFLOW"]) != (6, 0, 0):
        raise ValueError(f"{case.name}: the model does not serve frames 2 and 3")


def table_changes():
    case = Case("table_changes", FAST_LANE_PS, FAST_SYMBOL_50, FAST_SYMBOL_25,
                "exclusion map and spacing changes under traffic, a hand-over that waits")
    case.reset(RESET_ALL, first_access=False)
    first = mixed_profiles(10)
    second = mixed_profiles(13)
    third = mixed_profiles(15)
    case.tables(first, exclude=exclusion(11, 5, 0))
    case.ready(READY_HIGH)
    for number in (10, 11, 12, 13):
        case.frame(number)
    case.frame(14, spacing=1)
    case.sync(0, 5)
    case.tables(second, exclude=exclusion(12, 31, 0))
    case.read(REG_STATUS, 0x5)

    # frame 10 stays stored without grants while frame 11 is written, so both sets are in use
    case.sync(1, 1, offset_ns=300)
    case.tables(third, exclude=exclusion(13, 17, 0), commit=False)
    case.commit(wait=False)
    case.read(REG_STATUS, 0x1)
    case.write(REG_PROFILE + 1, profile_value(1, 0, 1, 32))
    case.write(REG_COMMIT, 1)
    case.read(REG_STICKY, STICKY_STAGING_BLOCKED)
    case.read(REG_PROFILE + 1)
    case.read(REG_STATUS, 0x1)

    # frame 10 must drain before frame 11 needs a fifth slot
    case.grant(10, 0, 2, 0xB01, 1, last=False)
    case.grant(10, 20, 1, 0xB02, 4)
    case.wait_idle()
    case.sync(1, 4)
    case.grant(11, 2, 2, 0xB11, 2)
    case.sync(2, 1)
    case.grant(12, 0, 2, 0xB21, 1, last=False)
    case.grant(12, 9, 2, 0xB22, 2)

    # spacing change while a frame is stored, the next 50 kHz frame is refused
    case.sync(2, 5)
    case.tables(third, exclude=exclusion(14, 60, 1), spacing=1)
    case.read(REG_STATUS, 0xD)
    case.sync(3, 1)
    case.grant(13, 0, 1, 0xB31, 5)
    case.sync(4, 1)
    case.read(REG_STATUS, 0xD)
    case.grant(14, 0, 3, 0xB41, 6, last=False)
    case.grant(14, 26, 3, 0xB42, 7)
    case.end_with_counters()
    return case


CASES = {
    "workload": workload,
    "spacing25": spacing25,
    "pilots": pilots,
    "profiles": profiles,
    "backpressure": backpressure,
    "reset_lane": reset_lane,
    "reset_core_reg": reset_core_reg,
    "reset_sweep": reset_sweep,
    "overflow": overflow,
    "lane_errors": lane_errors,
    "grants": grants,
    "table_changes": table_changes,
}


def build(names):
    for name in names or CASES:
        yield CASES[name]()
