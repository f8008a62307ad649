import argparse
import os

from . import galois as gf
from . import lea_model
from . import link as framing
from . import reed_solomon as rs
from . import marker
from .link import DOWN, UP, Epoch, Link

MADE_BY = "// made by python3 -m model.cases"

PERIODS_FS = [999_700, 999_900, 1_000_000, 1_000_100, 1_000_300]
FAST, SLOWER, NOMINAL, SLOW, SLOWEST = range(5)

MAX_SLOTS = 16384
MAX_CODEWORDS = 1024

DOWN_ORIGIN = 40
UP_ORIGIN = 340
RETRAIN_SLOTS = 120

# params.hex layout, shared with the testbench
P_MAGIC = 0
P_SLOTS = 1
P_DOWN_CODEWORDS = 2
P_UP_CODEWORDS = 3
P_WINDOW = 4
P_EVENT = 5
P_EVENT_END = 6
P_EVENT_LANE = 7
P_CLEAR_SLOT = 9
P_DOWN_DECODED = 10
P_UP_DECODED = 11
P_DOWN_UNCORRECTABLE = 12
P_UP_UNCORRECTABLE = 13
P_EXACT = 14
P_PERIODS = 16
# each LANE_STATUS check takes three words from its slot index on: lane-0 slot, value and mask
P_STATUS_SLOT = 24
P_STATUS2_SLOT = 27
P_SECOND_EVENT = 30
P_SECOND_LANE = 31
P_STATUS3_SLOT = 33
P_SHORT_RESETS = 40
SHORT_RESETS = 8
P_CLEARS = 48
CLEARS = 8
P_DROP_PAUSE = 56
# lane-0 slots of the drop trigger run's phases, and its reset windows
P_DROP_PHASES = 40
P_DROP_CAPTURE = 42
P_DROP_READBACK = 43
P_DROP_CTL_RESET = 44
P_DROP_CORE_RESET = 46
P_DROP_LANE_RESET = 48
P_DROP_RECOVERED = 50
# each minimum-width reset takes four words: port and slot, then a LANE_STATUS check once traffic has recovered
P_MIN_RESETS = 40
MIN_RESETS = 6
PORT_CTL = 4
PORT_CORE = 5
FULL_STATUS_MASK = 0x077F_FFFF
MAGIC = 0x1EA0_0000


def lane_status(directions, locked=(0, 1, 2, 3)):
    # one tuple of lanes in position order for down, then one for up
    value = 0
    for direction, lanes in enumerate(directions):
        for position, lane in enumerate(lanes):
            value |= (0b1000 | direction << 2 | position) << (4 * lane)
        value |= len(lanes) << (20 if direction == DOWN else 24)
    for lane in locked:
        value |= 1 << (16 + lane)
    return value


def set_status(params, slot, directions, locked=(0, 1, 2, 3), mask=None, second=False, third=False):
    base = P_STATUS3_SLOT if third else P_STATUS2_SLOT if second else P_STATUS_SLOT
    params[base] = slot
    params[base + 1] = lane_status(directions, locked)
    params[base + 2] = FULL_STATUS_MASK if mask is None else mask


def choose_errors(rng, clean, errors, allowed, branch=None):
    if errors == 0:
        return []
    while True:
        indices = rng.sample(allowed, errors)
        injected = [(index, rng.randrange(1, 256)) for index in indices]
        if errors <= 2:
            return injected
        received = list(clean)
        for index, value in injected:
            received[index] ^= value
        decoded = rs.decode(received)
        # a miscorrected pattern would test nothing beyond one or two errors
        if decoded.uncorrectable and (branch is None or decoded.branch == branch):
            return injected


def solve(matrix, target):
    rows = [list(row) + [value] for row, value in zip(matrix, target)]
    size = len(rows)
    for column in range(size):
        pivot = next(row for row in range(column, size) if rows[row][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf.divide(1, rows[column][column])
        rows[column] = [gf.multiply(value, scale) for value in rows[column]]
        for row in range(size):
            if row != column and rows[row][column]:
                factor = rows[row][column]
                rows[row] = [value ^ gf.multiply(factor, pivot_value)
                             for value, pivot_value in zip(rows[row], rows[column])]
    return [row[size] for row in rows]


def single_beyond_codeword(rng):
    # four errors whose syndromes equal one error at a locator past index 0, which the decoder must refuse
    exponent = rng.randrange(rs.N, gf.ORDER)
    magnitude = rng.randrange(1, 256)
    target = [gf.multiply(magnitude, gf.alpha(exponent * j)) for j in range(rs.PARITY)]
    indices = rng.sample(range(rs.N), rs.PARITY)
    matrix = [[gf.alpha((rs.N - 1 - index) * j) for index in indices] for j in range(rs.PARITY)]
    return list(zip(indices, solve(matrix, target)))


def symbols_on(lanes, lane):
    position = lanes.index(lane)
    return [index for index in range(rs.N) if index % len(lanes) == position]


def random_plan(weights):
    def plan(link, direction, frame, index, lanes, clean):
        rng = link.random
        errors = rng.choices([0, 1, 2, 3], weights=weights)[0]
        return choose_errors(rng, clean, errors, list(range(rs.N)))
    return plan


def base_params(link, model):
    params = {
        P_MAGIC: MAGIC,
        P_SLOTS: link.slots,
        P_DOWN_CODEWORDS: len(link.codewords[DOWN]),
        P_UP_CODEWORDS: len(link.codewords[UP]),
        P_WINDOW: 1024,
        P_DOWN_DECODED: len(model.decoded(DOWN)),
        P_UP_DECODED: len(model.decoded(UP)),
        P_DOWN_UNCORRECTABLE: sum(1 for e in model.decoded(DOWN) if e.decoded.uncorrectable),
        P_UP_UNCORRECTABLE: sum(1 for e in model.decoded(UP) if e.decoded.uncorrectable),
        P_EXACT: int(model.is_exact()),
    }
    for code, period in enumerate(PERIODS_FS):
        params[P_PERIODS + code] = period
    return params


RARE_BRANCHES = {
    (DOWN, 2, 5): "zero_locator",
    (DOWN, 3, 7): "single_inconsistent",
    (DOWN, 4, 9): "double_root",
    (DOWN, 5, 11): "single_out_of_range",
    (UP, 2, 3): "zero_locator",
    (UP, 3, 4): "single_inconsistent",
    (UP, 4, 6): "single_out_of_range",
}


def workload_plan(link, direction, frame, index, lanes, clean):
    rng = link.random
    branch = RARE_BRANCHES.get((direction, frame, index))
    if branch == "single_out_of_range":
        return single_beyond_codeword(rng)
    if branch:
        return choose_errors(rng, clean, 3, list(range(rs.N)), branch)
    errors = rng.choices([0, 1, 2, 3], weights=[40, 30, 25, 5])[0]
    return choose_errors(rng, clean, errors, list(range(rs.N)))


def case_workload():
    frames = 15
    slots = DOWN_ORIGIN + framing.FRAME_WORDS * frames + 64
    link = Link("workload", slots, 101, PERIODS_FS)
    link.set_clock(0, 0, FAST, 0)
    link.set_clock(1, 0, NOMINAL, 13)
    link.set_clock(2, 0, SLOWEST, 29)
    link.set_clock(3, 0, SLOWER, 38)
    link.error_plan = workload_plan
    link.add_direction(DOWN, DOWN_ORIGIN, {0: 0, 1: 9, 2: 23}, [Epoch(0, frames, (0, 1, 2))])
    link.add_direction(UP, DOWN_ORIGIN + 20, {3: 5}, [Epoch(0, frames, (3,))])
    link.finish()
    model = lea_model.BlockModel(link)
    params = base_params(link, model)
    params[P_EVENT] = 600
    params[P_EVENT_END] = 10_000
    set_status(params, 1000, [(0, 1, 2), (3,)])
    return link, model, params


def transition_plan(boundaries):
    # errors in the last two codewords before and the first two after each transition, light elsewhere
    def plan(link, direction, frame, index, lanes, clean):
        rng = link.random
        per_frame = framing.DATA_WORDS // framing.words_per_codeword(len(lanes))
        near = ((direction, frame) in boundaries and index < 2) or \
               ((direction, frame + 1) in boundaries and index >= per_frame - 2)
        if near:
            errors = [2, 1, 3, 2][index % 4] if index < 2 else [1, 2][index % 2]
            return choose_errors(rng, clean, errors, list(range(rs.N)))
        errors = rng.choices([0, 1, 2], weights=[70, 20, 10])[0]
        return choose_errors(rng, clean, errors, list(range(rs.N)))
    return plan


def turn_lane(link, lane, last_slot, new_period, new_offset):
    start = last_slot + 1 + link.trailing_words(lane, last_slot)
    link.hold_invalid(lane, start, start + RETRAIN_SLOTS)
    link.set_clock(lane, start + RETRAIN_SLOTS // 2, new_period, new_offset)


def case_transition():
    slots = UP_ORIGIN + framing.FRAME_WORDS * 6 + 80
    link = Link("transition", slots, 202, PERIODS_FS)
    down_skew = {0: 3, 1: 0, 2: 17}
    up_skew = {2: 11, 3: 0}
    link.set_clock(0, 0, SLOWER, 5)
    link.set_clock(1, 0, SLOWER, 0)
    link.set_clock(2, 0, SLOWEST, 36)
    link.set_clock(3, 0, SLOWEST, 12)
    link.error_plan = transition_plan({(UP, 1), (DOWN, 2), (DOWN, 4), (UP, 4)})
    link.add_direction(DOWN, DOWN_ORIGIN, down_skew, [
        Epoch(0, 2, (1, 0)), Epoch(2, 4, (1, 0, 2)), Epoch(4, 6, (0, 1))])
    link.add_direction(UP, UP_ORIGIN, up_skew, [
        Epoch(0, 1, (3, 2)), Epoch(1, 4, (3,)), Epoch(4, 6, (2, 3))])
    up_leave = link.frame_slot(UP_ORIGIN, up_skew, 1, 2) - 1
    turn_lane(link, 2, up_leave, SLOWER, 21)
    down_leave = link.frame_slot(DOWN_ORIGIN, down_skew, 4, 2) - 1
    turn_lane(link, 2, down_leave, SLOWEST, 3)
    link.finish()
    model = lea_model.BlockModel(link)
    params = base_params(link, model)
    set_status(params, DOWN_ORIGIN + framing.FRAME_WORDS * 3 + 300, [(1, 0, 2), (3,)])
    set_status(params, UP_ORIGIN + framing.FRAME_WORDS * 4 + 300, [(0, 1), (2, 3)], second=True)
    return link, model, params


def case_skew():
    slots = UP_ORIGIN + framing.FRAME_WORDS * 4 + 100
    link = Link("skew", slots, 303, PERIODS_FS)
    down_skew = {0: 0, 1: 64, 2: 64}
    up_skew = {2: 64, 3: 0}
    link.set_clock(0, 0, FAST, 9)
    link.set_clock(1, 0, FAST, 33)
    link.set_clock(2, 0, SLOWEST, 0)
    link.set_clock(3, 0, SLOWEST, 19)
    link.error_plan = random_plan([60, 25, 15, 0])
    link.add_direction(DOWN, DOWN_ORIGIN, down_skew, [Epoch(0, 2, (0, 1)), Epoch(2, 4, (0, 1, 2))])
    link.add_direction(UP, UP_ORIGIN, up_skew, [Epoch(0, 1, (2, 3)), Epoch(1, 4, (3,))])
    up_leave = link.frame_slot(UP_ORIGIN, up_skew, 1, 2) - 1
    turn_lane(link, 2, up_leave, FAST, 27)
    link.finish()
    model = lea_model.BlockModel(link)
    params = base_params(link, model)
    set_status(params, DOWN_ORIGIN + framing.FRAME_WORDS * 3 + 200, [(0, 1, 2), (3,)])
    return link, model, params


def case_backpressure():
    frames = 4
    slots = DOWN_ORIGIN + framing.FRAME_WORDS * frames + 64
    link = Link("backpressure", slots, 404, PERIODS_FS)
    link.set_clock(0, 0, NOMINAL, 4)
    link.set_clock(1, 0, NOMINAL, 8)
    link.set_clock(2, 0, SLOW, 15)
    link.set_clock(3, 0, FAST, 16)
    link.error_plan = random_plan([50, 25, 20, 5])
    link.add_direction(DOWN, DOWN_ORIGIN, {0: 2, 1: 0, 2: 5}, [Epoch(0, frames, (2, 0, 1))])
    link.add_direction(UP, DOWN_ORIGIN + 30, {3: 0}, [Epoch(0, frames, (3,))])
    link.finish()
    model = lea_model.BlockModel(link)
    params = base_params(link, model)
    params[P_EVENT] = 500
    params[P_EVENT_END] = DOWN_ORIGIN + framing.FRAME_WORDS * (frames - 1)
    set_status(params, 300, [(2, 0, 1), (3,)])
    return link, model, params


def drop_order_plan(first_frame):
    # from first_frame on every codeword has one error, so that its result shows as an error event
    def plan(link, direction, frame, index, lanes, clean):
        if frame >= first_frame:
            return choose_errors(link.random, clean, 1, list(range(rs.N)))
        errors = link.random.choices([0, 1, 2, 3], weights=[50, 25, 20, 5])[0]
        return choose_errors(link.random, clean, errors, list(range(rs.N)))
    return plan


def case_drop_order():
    # 3+1 for the back-pressure stalls, then 2+2, then silence and two more 2+2 frames. A one-lane direction
    # has three idle cycles ahead of every first beat, and each of them sends a queued result once a skid entry
    # is free, so no codeword opens there while a result waits. Both directions therefore have two lanes for the
    # drop orders. A whole drop whose result is lost can only be followed by an opened codeword when the gap
    # between them is longer than the locator latency, which the silence gives.
    turn = 4
    pause = 11
    resume = 12
    frames = 14
    slots = UP_ORIGIN + framing.FRAME_WORDS * frames + 64
    link = Link("drop_order", slots, 1313, PERIODS_FS)
    link.set_clock(0, 0, NOMINAL, 4)
    link.set_clock(1, 0, NOMINAL, 8)
    link.set_clock(2, 0, SLOW, 15)
    link.set_clock(3, 0, FAST, 16)
    link.error_plan = drop_order_plan(turn)
    down_skew = {0: 2, 1: 0, 2: 5}
    up_skew = {2: 7, 3: 0}
    link.add_direction(DOWN, DOWN_ORIGIN, down_skew, [
        Epoch(0, turn, (2, 0, 1)), Epoch(turn, pause, (0, 1)), Epoch(resume, frames, (0, 1))])
    link.add_direction(UP, UP_ORIGIN, up_skew, [
        Epoch(0, turn, (3,)), Epoch(turn, pause, (3, 2)), Epoch(resume, frames, (3, 2))])
    down_leave = link.frame_slot(DOWN_ORIGIN, down_skew, turn, 2) - 1
    turn_lane(link, 2, down_leave, SLOW, 27)

    # every lane falls silent after its last marker slot before the pause
    for lane, origin, skew in [(0, DOWN_ORIGIN, down_skew), (1, DOWN_ORIGIN, down_skew),
                               (2, UP_ORIGIN, up_skew), (3, UP_ORIGIN, up_skew)]:
        last = link.frame_slot(origin, skew, pause, lane) - 1
        link.hold_invalid(lane, last + 1 + link.trailing_words(lane, last),
                          link.frame_slot(origin, skew, resume, lane) - framing.LEAD_IN)
    link.finish()
    model = lea_model.BlockModel(link)
    params = base_params(link, model)
    params[P_EVENT] = 500
    params[P_EVENT_END] = link.frame_slot(DOWN_ORIGIN, down_skew, turn + 1, 0)
    # lane-0 and lane-3 slots of the last data word before the pause and of the first marker after it
    params[P_DROP_PAUSE] = link.frame_slot(DOWN_ORIGIN, down_skew, pause, 0) - 1
    params[P_DROP_PAUSE + 1] = link.frame_slot(DOWN_ORIGIN, down_skew, resume, 0)
    params[P_DROP_PAUSE + 2] = link.frame_slot(UP_ORIGIN, up_skew, pause, 3) - 1
    params[P_DROP_PAUSE + 3] = link.frame_slot(UP_ORIGIN, up_skew, resume, 3)
    set_status(params, UP_ORIGIN + 300, [(2, 0, 1), (3,)])
    set_status(params, link.frame_slot(DOWN_ORIGIN, down_skew, turn + 1, 0) + 300, [(0, 1), (3, 2)], second=True)
    return link, model, params


def case_drop_trigger():
    # 2+2 with transitions at the capture and held frames. Drops lead the capture frame's markers by 50 slots, so
    # that its windows start inside the trigger wait, and the held frame's windows must then leave them in place.
    capture = 10
    held = 12
    frames = 21
    up_origin = DOWN_ORIGIN + 20
    down_skew = {0: 2, 1: 0}
    up_skew = {2: 4, 3: 0}
    slots = up_origin + framing.FRAME_WORDS * frames + 64
    link = Link("drop_trigger", slots, 1414, PERIODS_FS)
    link.set_clock(0, 0, NOMINAL, 4)
    link.set_clock(1, 0, NOMINAL, 8)
    link.set_clock(2, 0, SLOW, 15)
    link.set_clock(3, 0, FAST, 16)
    link.error_plan = random_plan([55, 30, 15, 0])
    link.add_direction(DOWN, DOWN_ORIGIN, down_skew, [
        Epoch(0, capture, (0, 1)), Epoch(capture, held, (0, 1)), Epoch(held, frames, (0, 1))])
    link.add_direction(UP, up_origin, up_skew, [
        Epoch(0, capture, (3, 2)), Epoch(capture, held, (3, 2)), Epoch(held, frames, (3, 2))])
    link.finish()

    def frame_start(frame):
        return link.frame_slot(DOWN_ORIGIN, down_skew, frame, 0)

    capture_slot = frame_start(capture) - 50
    ctl_reset = frame_start(15) + 300
    core_reset = frame_start(16) + 380
    # the lane reset is counted on lane 1 itself
    lane_reset = link.frame_slot(DOWN_ORIGIN, down_skew, 18, 1) + 410
    model = lea_model.BlockModel(link, core_resets=[(core_reset, core_reset + 40)],
                                 lane_resets=[(1, lane_reset, lane_reset + 30)], drop_triggers=[capture_slot])
    params = base_params(link, model)
    params[P_EVENT_LANE] = 1
    params[P_DROP_PHASES] = frame_start(1) + 100
    params[P_DROP_PHASES + 1] = frame_start(2) + 100
    params[P_DROP_CAPTURE] = capture_slot
    params[P_DROP_READBACK] = frame_start(held) + 400
    params[P_DROP_CTL_RESET] = ctl_reset
    params[P_DROP_CTL_RESET + 1] = ctl_reset + 30
    params[P_DROP_CORE_RESET] = core_reset
    params[P_DROP_CORE_RESET + 1] = core_reset + 40
    params[P_DROP_LANE_RESET] = lane_reset
    params[P_DROP_LANE_RESET + 1] = lane_reset + 30
    params[P_DROP_RECOVERED] = frame_start(17) + 200
    return link, model, params


def three_one(name, seed, frames, core_resets=(), lane_resets=(), down_skew=None):
    slots = DOWN_ORIGIN + framing.FRAME_WORDS * frames + 64
    link = Link(name, slots, seed, PERIODS_FS)
    link.set_clock(0, 0, SLOWER, 20)
    link.set_clock(1, 0, FAST, 1)
    link.set_clock(2, 0, NOMINAL, 39)
    link.set_clock(3, 0, SLOW, 26)
    link.error_plan = random_plan([55, 25, 15, 5])
    link.add_direction(DOWN, DOWN_ORIGIN, down_skew or {0: 6, 1: 0, 2: 14}, [Epoch(0, frames, (0, 1, 2))])
    link.add_direction(UP, DOWN_ORIGIN + 150, {3: 0}, [Epoch(0, frames - 1, (3,))])
    link.finish()
    model = lea_model.BlockModel(link, core_resets=core_resets, lane_resets=lane_resets)
    return link, model


def case_reset_core():
    start = DOWN_ORIGIN + framing.FRAME_WORDS + 380
    end = start + 40
    # Resets shorter than a core period follow, one before each of six lane-0 markers and each at another phase
    # of the lane clocks. Lane 0 is the late lane, so a FIFO that replays old words after such a reset holds its
    # marker past the deskew wait.
    down_skew = {0: 48, 1: 0, 2: 20}
    short = [DOWN_ORIGIN + framing.FRAME_WORDS * frame + down_skew[0] - before
             for frame, before in zip(range(3, 9), (110, 133, 156, 179, 122, 145))]
    link, model = three_one("reset_core", 505, 10, core_resets=[(start, end)] + [(slot, slot + 1) for slot in short],
                            down_skew=down_skew)
    params = base_params(link, model)
    params[P_EVENT] = start
    params[P_EVENT_END] = end
    for index, slot in enumerate(short):
        params[P_SHORT_RESETS + index] = slot
    # the map is empty until the next markers, while every front end stays locked
    set_status(params, end + 40, [(), ()])
    set_status(params, short[-1] + 40, [(), ()], third=True)
    set_status(params, DOWN_ORIGIN + framing.FRAME_WORDS * 8 + 300, [(0, 1, 2), (3,)], second=True)
    return link, model, params


def case_reset_ctl():
    link, model = three_one("reset_ctl", 606, 3)
    params = base_params(link, model)
    params[P_EVENT] = DOWN_ORIGIN + framing.FRAME_WORDS + 300
    params[P_EVENT_END] = params[P_EVENT] + 30
    set_status(params, 400, [(0, 1, 2), (3,)])
    return link, model, params


def case_reset_lane():
    start = DOWN_ORIGIN + framing.FRAME_WORDS + 410
    end = start + 30
    link, model = three_one("reset_lane", 707, 6, lane_resets=[(1, start, end)])
    params = base_params(link, model)
    params[P_EVENT] = start
    params[P_EVENT_END] = end
    params[P_EVENT_LANE] = 1
    # lanes 0 and 2 may keep their entries while the direction is inactive
    set_status(params, end + 40, [(), (3,)], locked=(0, 2, 3), mask=FULL_STATUS_MASK & ~0x0F0F)
    set_status(params, DOWN_ORIGIN + framing.FRAME_WORDS * 4 + 300, [(0, 1, 2), (3,)], second=True)
    return link, model, params


def mid_codeword(link, origin, skew, frame, lane, count, index):
    per_lane = framing.words_per_codeword(count)
    return link.frame_slot(origin, skew, frame, lane) + 1 + per_lane * index + per_lane // 2


MIN_WINDOW = 8


def case_reset_min():
    frames = 16
    turn = 12
    up_origin = DOWN_ORIGIN + 150
    down_skew = {0: 6, 1: 0, 2: 14}
    up_skew = {2: 30, 3: 0}
    slots = up_origin + framing.FRAME_WORDS * frames + 64
    link = Link("reset_min", slots, 1212, PERIODS_FS)
    link.set_clock(0, 0, SLOWER, 20)
    link.set_clock(1, 0, FAST, 1)
    link.set_clock(2, 0, NOMINAL, 39)
    link.set_clock(3, 0, SLOW, 26)
    link.error_plan = random_plan([55, 25, 15, 5])

    # the link turns from 3+1 to 2+2 in the frame after the lane 0 reset, so that lane 0 relocks on the
    # transition marker only if its reset left it retraining
    link.add_direction(DOWN, DOWN_ORIGIN, down_skew, [Epoch(0, turn, (0, 1, 2)), Epoch(turn, frames, (0, 1))])
    link.add_direction(UP, up_origin, up_skew, [Epoch(0, turn, (3,)), Epoch(turn, frames, (3, 2))])
    leave = link.frame_slot(DOWN_ORIGIN, down_skew, turn, 2) - 1
    turn_lane(link, 2, leave, SLOWER, 21)
    link.finish()

    # lane resets fall in mid-codeword, and the slot of each is counted on its own lane
    resets = [
        (PORT_CTL, link.frame_slot(DOWN_ORIGIN, down_skew, 1, 0) + 300, 2),
        (3, mid_codeword(link, up_origin, up_skew, 2, 3, 1, 5), 5),
        (1, mid_codeword(link, DOWN_ORIGIN, down_skew, 5, 1, 3, 25), 8),
        (2, mid_codeword(link, DOWN_ORIGIN, down_skew, 8, 2, 3, 25), 11),
        (0, mid_codeword(link, DOWN_ORIGIN, down_skew, 11, 0, 3, 25), turn),
        (PORT_CORE, mid_codeword(link, DOWN_ORIGIN, down_skew, 13, 0, 2, 16), 14),
    ]
    core_slot = resets[-1][1]
    model = lea_model.BlockModel(link, core_resets=[(core_slot, core_slot + 1)],
                                 lane_resets=[(port, slot, slot + 1) for port, slot, _ in resets if port < 4])

    params = base_params(link, model)
    for index, (port, slot, recovered) in enumerate(resets):
        base = P_MIN_RESETS + 4 * index
        directions = [(0, 1, 2), (3,)] if recovered < turn else [(0, 1), (3, 2)]
        params[base] = port << 24 | slot
        params[base + 1] = link.frame_slot(DOWN_ORIGIN, down_skew, recovered, 0) + 300
        params[base + 2] = lane_status(directions)
        params[base + 3] = FULL_STATUS_MASK

    # the counters, bins and windows start again at the core reset, which comes last
    after = [e for d in (DOWN, UP) for e in model.decoded(d) if e.codeword.first_slot() > core_slot]
    params[P_WINDOW] = MIN_WINDOW
    params[P_DOWN_DECODED] = sum(1 for e in after if e.codeword.direction == DOWN)
    params[P_UP_DECODED] = sum(1 for e in after if e.codeword.direction == UP)
    params[P_DOWN_UNCORRECTABLE] = sum(1 for e in after if e.codeword.direction == DOWN and e.decoded.uncorrectable)
    params[P_UP_UNCORRECTABLE] = sum(1 for e in after if e.codeword.direction == UP and e.decoded.uncorrectable)
    counts = {}
    for lane in range(4):
        taken = [charged for _, charged, expected in model.lane_codewords(lane)
                 if expected.codeword.first_slot() > core_slot]
        counts[lane] = [sum(taken[start:start + MIN_WINDOW])
                        for start in range(0, len(taken) - MIN_WINDOW + 1, MIN_WINDOW)]
    return link, model, params, counts


def histogram_plan(link, direction, frame, index, lanes, clean):
    rng = link.random
    if frame >= 4:
        # the second phase has one corrected symbol on lane 0 in every down codeword
        if direction == DOWN:
            return choose_errors(rng, clean, 1, symbols_on(lanes, 0))
        return []
    # ten codewords that fill exactly one window of lane 0 with twenty corrected symbols, the last bin at any size
    if direction == DOWN and frame == 1 and 12 <= index < 22:
        return choose_errors(rng, clean, 2, symbols_on(lanes, 0))
    if index % 11 == 7:
        return choose_errors(rng, clean, 3, list(range(rs.N)))
    errors = rng.choices([0, 1, 2], weights=[45, 35, 20])[0]
    return choose_errors(rng, clean, errors, list(range(rs.N)))


HISTOGRAM_WINDOW = 10


def case_histogram():
    phase_frames = 3
    # the gap leaves time to read every bin before the second phase starts
    second = phase_frames + 4
    slots = DOWN_ORIGIN + framing.FRAME_WORDS * (second + 2) + 64
    link = Link("histogram", slots, 808, PERIODS_FS)
    link.set_clock(0, 0, NOMINAL, 2)
    link.set_clock(1, 0, SLOWER, 17)
    link.set_clock(2, 0, FAST, 30)
    link.set_clock(3, 0, SLOW, 11)
    link.error_plan = histogram_plan
    down_skew = {0: 0, 1: 4, 2: 8}
    link.add_direction(DOWN, DOWN_ORIGIN, down_skew,
                       [Epoch(0, phase_frames, (0, 1, 2)), Epoch(second, second + 2, (0, 1, 2))])
    link.add_direction(UP, DOWN_ORIGIN + 100, {3: 0},
                       [Epoch(0, phase_frames, (3,)), Epoch(second, second + 2, (3,))])
    first_end = link.frame_slot(DOWN_ORIGIN, down_skew, phase_frames, 0)
    # every lane falls silent after its last marker slot, or its front end would keep writing filler
    for lane, origin, skew in [(0, DOWN_ORIGIN, down_skew), (1, DOWN_ORIGIN, down_skew),
                               (2, DOWN_ORIGIN, down_skew), (3, DOWN_ORIGIN + 100, {3: 0})]:
        last = link.frame_slot(origin, skew, phase_frames, lane) - 1
        link.hold_invalid(lane, last + 1 + link.trailing_words(lane, last),
                          link.frame_slot(origin, skew, second, lane) - framing.LEAD_IN)
    link.finish()
    model = lea_model.BlockModel(link, window_length=HISTOGRAM_WINDOW)
    params = base_params(link, model)
    first = [e for d in (DOWN, UP) for e in model.decoded(d) if e.codeword.frame < phase_frames]
    params[P_WINDOW] = HISTOGRAM_WINDOW
    params[P_EVENT] = first_end + 200
    params[P_CLEAR_SLOT] = link.frame_slot(DOWN_ORIGIN, down_skew, second + 1, 0)
    params[P_DOWN_DECODED] = sum(1 for e in first if e.codeword.direction == DOWN)
    params[P_UP_DECODED] = sum(1 for e in first if e.codeword.direction == UP)
    params[P_DOWN_UNCORRECTABLE] = sum(1 for e in first if e.codeword.direction == DOWN and e.decoded.uncorrectable)
    params[P_UP_UNCORRECTABLE] = sum(1 for e in first if e.codeword.direction == UP and e.decoded.uncorrectable)
    counts = {}
    for lane in range(4):
        taken = [charged for _, charged, expected in model.lane_codewords(lane) if expected.codeword.frame < phase_frames]
        counts[lane] = [sum(taken[start:start + HISTOGRAM_WINDOW])
                        for start in range(0, len(taken) - HISTOGRAM_WINDOW + 1, HISTOGRAM_WINDOW)]
    return link, model, params, counts


def trace_plan(traced, before):
    # traced: two corrected symbols on one lane in every codeword of a frame. before: the last codeword of a
    # frame, whose words are the 16 before the next window on that lane.
    def plan(link, direction, frame, index, lanes, clean):
        rng = link.random
        per_frame = framing.DATA_WORDS // framing.words_per_codeword(len(lanes))
        for traced_direction, traced_frame, lane in traced:
            if direction == traced_direction and frame == traced_frame:
                return choose_errors(rng, clean, 2, symbols_on(lanes, lane))
        marked = [lane for before_direction, before_frame, lane in before
                  if direction == before_direction and frame == before_frame and index == per_frame - 1]
        if marked:
            return [(rng.choice(symbols_on(lanes, lane)[-24:]), rng.randrange(1, 256)) for lane in marked[:2]] \
                if len(marked) > 1 else choose_errors(rng, clean, 2, symbols_on(lanes, marked[0])[-24:])
        errors = rng.choices([0, 1, 2], weights=[60, 30, 10])[0]
        return choose_errors(rng, clean, errors, list(range(rs.N)))
    return plan


def trace_link(name, seed, turns):
    # with one turn the joining lane comes late, so the other lanes' last codeword is decoded while their
    # markers wait and its records arrive before the window starts
    down_skew = {0: 0, 1: 5, 2: 12 if turns > 1 else 60}
    up_skew = {2: 3, 3: 0}
    down_epochs = [Epoch(0, 2, (0, 1)), Epoch(2, 4 if turns > 1 else 3, (0, 1, 2))]
    up_epochs = [Epoch(0, 1, (2, 3)), Epoch(1, 4 if turns > 1 else 3, (3,))]
    if turns > 1:
        down_epochs.append(Epoch(4, 5, (0, 1)))
        up_epochs.append(Epoch(4, 5, (2, 3)))
    end_frame = down_epochs[-1].end_frame
    slots = UP_ORIGIN + framing.FRAME_WORDS * end_frame + 400
    link = Link(name, slots, seed, PERIODS_FS)
    link.set_clock(0, 0, NOMINAL, 10)
    link.set_clock(1, 0, NOMINAL, 0)
    link.set_clock(2, 0, SLOW, 25)
    link.set_clock(3, 0, SLOW, 35)
    if turns > 1:
        link.error_plan = trace_plan([(DOWN, 4, 0), (UP, 4, 2)], [(DOWN, 3, 2)])
    else:
        link.error_plan = trace_plan([(DOWN, 2, 2)], [(DOWN, 1, 0), (DOWN, 1, 1)])
    link.add_direction(DOWN, DOWN_ORIGIN, down_skew, down_epochs)
    link.add_direction(UP, UP_ORIGIN, up_skew, up_epochs)
    up_leave = link.frame_slot(UP_ORIGIN, up_skew, 1, 2) - 1
    turn_lane(link, 2, up_leave, NOMINAL, 14)
    if turns > 1:
        down_leave = link.frame_slot(DOWN_ORIGIN, down_skew, 4, 2) - 1
        turn_lane(link, 2, down_leave, SLOW, 6)
    link.finish()
    return link, down_skew, up_skew


def case_trace():
    link, down_skew, up_skew = trace_link("trace", 909, 2)
    trigger = link.frame_slot(UP_ORIGIN, up_skew, 4, 3) + 100
    model = lea_model.BlockModel(link, trigger_slot=trigger)
    params = base_params(link, model)
    params[P_EVENT] = trigger
    set_status(params, DOWN_ORIGIN + framing.FRAME_WORDS * 2 + 300, [(0, 1, 2), (3,)])
    return link, model, params


def case_trace_idle():
    link, down_skew, up_skew = trace_link("trace_idle", 1010, 1)
    model = lea_model.BlockModel(link)
    params = base_params(link, model)
    params[P_EVENT] = link.slots - 200
    return link, model, params


FALSE_TRANSITION = marker.encode(1, UP, 0, 1)
FALSE_SHIFTED = marker.encode(1, DOWN, 1, 3)


def single_error_plan(first_frame, otherwise):
    # every down codeword from first_frame on decodes as one error, so that the codeword ahead of an abandoned
    # one does too
    def plan(link, direction, frame, index, lanes, clean):
        if direction == DOWN and frame >= first_frame:
            return choose_errors(link.random, clean, 1, list(range(rs.N)))
        return otherwise(link, direction, frame, index, lanes, clean)
    return plan


def case_markers():
    down_skew = {0: 0, 1: 7, 2: 15}
    up_skew = {2: 0, 3: 4}
    # the last frames each carry one clear-lane-map command, in mid-frame for both directions
    clear_frames = range(7, 7 + CLEARS)
    down_frames = clear_frames[-1] + 2
    slots = UP_ORIGIN + framing.FRAME_WORDS * down_frames + 200
    link = Link("markers", slots, 1111, PERIODS_FS)
    link.set_clock(0, 0, SLOWER, 6)
    link.set_clock(1, 0, SLOWER, 2)
    link.set_clock(2, 0, NOMINAL, 22)
    link.set_clock(3, 0, NOMINAL, 5)
    link.error_plan = single_error_plan(clear_frames[0], random_plan([60, 25, 15, 0]))

    # a good transition marker at the locked offset but off the marker index, and one at another bit offset
    up_lanes = (2, 3)
    link.force_lane_bits(UP, 0, 3, up_lanes, up_lanes.index(3), 4, 0, FALSE_TRANSITION)
    first_up = link.frame_slot(UP_ORIGIN, up_skew, 0, 3) + 1 + 3 * framing.words_per_codeword(2) + 4
    link.false_markers.append((3, first_up, "locked offset"))
    down_lanes = (0, 1)
    link.force_lane_bits(DOWN, 0, 5, down_lanes, 0, 7, 17, FALSE_SHIFTED)
    first_down = link.frame_slot(DOWN_ORIGIN, down_skew, 0, 0) + 1 + 5 * framing.words_per_codeword(2) + 7
    link.false_markers.append((0, first_down, "offset 17"))

    link.damaged.append((DOWN, 2, 0))
    link.add_direction(DOWN, DOWN_ORIGIN, down_skew, [Epoch(0, 2, (0, 1)), Epoch(2, down_frames, (0, 1, 2))])
    link.add_direction(UP, UP_ORIGIN, up_skew, [Epoch(0, 1, (2, 3)), Epoch(1, down_frames, (3,))])
    up_leave = link.frame_slot(UP_ORIGIN, up_skew, 1, 2) - 1
    turn_lane(link, 2, up_leave, SLOWER, 30)

    drop = link.frame_slot(DOWN_ORIGIN, down_skew, 3, 1) + 1 + 5 * framing.words_per_codeword(3) + 7
    link.hold_invalid(1, drop, drop + 60)
    # the lone up lane also drops out in mid-codeword, and while it relocks an invalid cycle carries half of a
    # good marker that must not move its candidate offset
    lone_drop = link.frame_slot(UP_ORIGIN, up_skew, 2, 3) + 1 + 5 * framing.words_per_codeword(1) + 20
    link.hold_invalid(3, lone_drop, lone_drop + 50)
    link.finish()
    link.plant_hidden_marker(3, link.frame_slot(UP_ORIGIN, up_skew, 3, 3) + 300, marker.encode(1, UP, 0, 1), 20)
    # lane 0 must still lock on its first marker when an invalid cycle splits it
    link.insert_invalid(0, link.frames[DOWN][0]["slots"][0] + 1)
    clears = [DOWN_ORIGIN + framing.FRAME_WORDS * frame + 400 for frame in clear_frames]
    model = lea_model.BlockModel(link, map_clears=clears)
    params = base_params(link, model)
    for index, slot in enumerate(clears):
        params[P_CLEARS + index] = slot
    params[P_EVENT] = drop
    params[P_EVENT_LANE] = 1
    params[P_SECOND_EVENT] = lone_drop
    params[P_SECOND_LANE] = 3
    set_status(params, DOWN_ORIGIN + framing.FRAME_WORDS * 6 + 300, [(0, 1, 2), (3,)])
    return link, model, params


CASES = {
    "workload": case_workload,
    "transition": case_transition,
    "skew": case_skew,
    "backpressure": case_backpressure,
    "reset_core": case_reset_core,
    "reset_ctl": case_reset_ctl,
    "reset_lane": case_reset_lane,
    "reset_min": case_reset_min,
    "histogram": case_histogram,
    "trace": case_trace,
    "trace_idle": case_trace_idle,
    "markers": case_markers,
    "drop_order": case_drop_order,
    "drop_trigger": case_drop_trigger,
}


def codeword_record(expected):
    codeword = expected.codeword
    value = codeword.identifier & 0xFFFF
    decoded = expected.decoded
    if decoded is not None:
        value |= decoded.count << 16
        value |= int(decoded.uncorrectable) << 18
    value |= expected.status << 20
    value |= (codeword.count & 3) << 22
    value |= int(codeword.index == 0) << 24
    for position, lane in enumerate(codeword.lanes):
        value |= lane << (26 + 2 * position)
        value |= codeword.start[position] << (32 + 16 * position)
    for slot, (lane, index, magnitude) in enumerate(expected.charged):
        base = 128 + 32 * slot
        value |= index << base | magnitude << (base + 8) | lane << (base + 16) | 1 << (base + 18)
    value |= expected.lanes_mask << 96
    value |= len(codeword.injected) << 100
    value |= (codeword.frame & 0xFF) << 104
    return value


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(MADE_BY + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, folder):
    built = CASES[name]()
    link, model, params = built[:3]
    counts = built[3] if len(built) > 3 else None
    if link.slots > MAX_SLOTS:
        raise ValueError(f"{name}: {link.slots} slots exceed {MAX_SLOTS}")
    for direction in (DOWN, UP):
        if len(link.codewords[direction]) > MAX_CODEWORDS:
            raise ValueError(f"{name}: too many codewords")
    os.makedirs(folder, exist_ok=True)

    for lane, stream in enumerate(link.lanes):
        write_hex(os.path.join(folder, f"lane{lane}.hex"),
                  [int(stream.valid[slot]) << 40 | stream.word[slot] for slot in range(link.slots)], 11)

    clock = []
    for lane, stream in enumerate(link.lanes):
        for slot, period, offset in stream.clock:
            clock.append(lane << 28 | period << 24 | offset << 16 | slot)
    clock.append(0xFFFFFFFF)
    write_hex(os.path.join(folder, "clock.hex"), clock, 8)

    for direction in (DOWN, UP):
        records = [codeword_record(expected) for expected in model.expected[direction]] or [0]
        write_hex(os.path.join(folder, f"{framing.DIRECTION_NAMES[direction]}.hex"), records, 64)

    table = [params.get(index, 0) for index in range(64)]
    write_hex(os.path.join(folder, "params.hex"), table, 8)

    histogram = [0] * 256
    if counts:
        for lane in range(4):
            for window, count in enumerate(counts[lane][:63]):
                histogram[lane * 64 + window] = count
            histogram[lane * 64 + 63] = min(len(counts[lane]), 63)
    write_hex(os.path.join(folder, "hist.hex"), histogram, 8)

    trace = []
    for lane in range(4):
        entries = model.trace(lane) if name.startswith("trace") or model.drop_triggers else None
        for entry in range(lea_model.TRACE_ENTRIES):
            item = entries[entry] if entries else None
            if item is None:
                trace.append(0)
                continue
            trace.append(item["word"] | int(item["marker"]) << 40 | int(item["good"]) << 41
                         | item["flags"] << 42 | 1 << 48)
    write_hex(os.path.join(folder, "trace.hex"), trace, 16)
    return link, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        link, model = write_case(name, os.path.join(arguments.out, name))
        statuses = {}
        for direction in (DOWN, UP):
            for expected in model.expected[direction]:
                statuses[expected.status] = statuses.get(expected.status, 0) + 1
        print(f"{name}: {link.slots} slots, {len(link.codewords[DOWN])} down and "
              f"{len(link.codewords[UP])} up codewords, status counts {statuses}")


if __name__ == "__main__":
    main()
