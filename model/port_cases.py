import argparse
import os

from . import cases
from . import lea_model
from . import link as framing
from . import marker
from .link import DOWN, UP, Epoch, Link

MADE_BY = "// made by python3 -m model.port_cases"

# params.hex words of the port testbench's runs, above the layout that they share with the main testbench
P_FRAME_CYCLES = 32
P_DOWN_MARKER = 34
P_UP_MARKER = 35
P_CALIBRATION = 36
P_FIRST_EPISODE = 37
# the marker pair's frame, the lane status once every lane has locked again, and per lane the pair's two offsets
P_PAIR_FRAME = 40
P_PAIR_STATUS = 41
P_PAIR_OFFSETS = 44
# the model-checked runs: two LANE_STATUS checks of three words each (lane << 24 | slot on that lane, value, mask)
P_MODEL_STATUS = 48
# the control reset sweep's marker slots of frame 0 on lanes 0 and 3, its lane status and its frame count
P_SWEEP_DOWN_MARKER = 56
P_SWEEP_UP_MARKER = 57
P_SWEEP_STATUS = 58
P_SWEEP_FRAMES = 59
# lane resets of the model-checked runs (lane << 28 | rclk cycles << 24 | slot on that lane)
P_MODEL_RESETS = 60
# a mask of the lanes whose LANE_DROPPED must read 0 at the end of a model-checked run
P_MODEL_NO_DROPS = 54

MAX_SLOTS = 65536
MAX_CODEWORDS = 2048

# The testbench runs clk_core at 0.889017 ns (865 cycles in 769 lane words of 1.0 ns, 0.015% below 1.125 GHz), so
# that every frame repeats the timing of the one before to the picosecond.
FRAME_CYCLES = 865


def one_error_plan(link, direction, frame, index, lanes, clean):
    # every result then raises an error event, which marks the cycle of the result at the ports
    return cases.choose_errors(link.random, clean, 1, list(range(cases.rs.N)))


def drop_cycle_link(name, seed, down_lanes, up_lanes, up_shift):
    # A transition in every frame, so that every frame starts a window on every ring. The up frames follow the down
    # frames by up_shift slots, which sets where each direction's drops fall against the other's window starts.
    # The seven episodes take frames 4 to 16, and the frames after them are spare for drops placed again.
    frames = 30
    down_skew = {lane: skew for lane, skew in zip(down_lanes, (3, 0, 6))}
    up_skew = {lane: skew for lane, skew in zip(up_lanes, (0, 5, 2))}
    up_origin = cases.DOWN_ORIGIN + up_shift
    slots = up_origin + framing.FRAME_WORDS * frames + 64
    link = Link(name, slots, seed, cases.PERIODS_FS)
    for lane, offset in enumerate((4, 8, 15, 16)):
        link.set_clock(lane, 0, cases.NOMINAL, offset)
    link.error_plan = one_error_plan
    link.add_direction(DOWN, cases.DOWN_ORIGIN, down_skew, [Epoch(f, f + 1, down_lanes) for f in range(frames)])
    link.add_direction(UP, up_origin, up_skew, [Epoch(f, f + 1, up_lanes) for f in range(frames)])
    link.finish()
    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    params[P_FRAME_CYCLES] = FRAME_CYCLES
    params[P_DOWN_MARKER] = link.frame_slot(cases.DOWN_ORIGIN, down_skew, 0, 0)
    params[P_UP_MARKER] = link.frame_slot(up_origin, up_skew, 0, 3)
    params[P_CALIBRATION] = 2
    params[P_FIRST_EPISODE] = 4
    return link, model, params


def case_drop_cycle():
    # 3+1. At 26 slots a down first beat arrives 129 cycles and an up result 130 cycles ahead of a window start.
    return drop_cycle_link("drop_cycle", 1515, (0, 1, 2), (3,), 26)


def case_drop_cycle_turned():
    # 1+3. At 25 slots an up first beat arrives 129 cycles and a down result 130 cycles ahead of a window start.
    return drop_cycle_link("drop_cycle_turned", 1616, (0,), (3, 2, 1), 25)


def paired_marker(upper, distance):
    # a good alignment marker whose bits distance..39 are the low bits of the marker above it
    for info in range(0, 256, 2):
        lower = marker.check_byte(info) << 32 | info << 24 | marker.SYNC
        if marker.is_good(lower) and lower >> distance == upper & ((1 << (framing.WORD_BITS - distance)) - 1):
            return lower
    raise ValueError(f"no good marker lies {distance} bits below {upper:010x}")


# per lane the bit offset of its words and that of the pair's lower marker, which the alignment marker overlaps
PAIR_OFFSETS = {0: (36, 3), 1: (39, 2), 2: (38, 5), 3: (35, 0)}


def case_marker_pair():
    # 2+2 with alignment markers only after frame 0. Every lane retrains in frame 2 and then sees, at its own
    # offset, a good marker one word ahead of frame 3's marker. Frame 3's marker is damaged, so that it cannot
    # restart this candidate, which then finds no good marker at the slot before frame 4's marker and is dropped.
    # That marker shares its window with a good marker at a lower offset, which the lane takes. The slot of that
    # candidate in frame 5 holds no good marker, but frame 5's alignment marker in the same window restarts it, so
    # the alignment markers of frames 5, 6 and 7 lock the lane. The model sees aligned words only and misses the
    # lower marker, so the testbench matches packets by their data and takes the lock from LANE_STATUS.
    frames = 10
    pair = 4
    down_skew = {0: 2, 1: 0}
    up_skew = {3: 0, 2: 3}
    up_origin = cases.DOWN_ORIGIN + 20
    slots = up_origin + framing.FRAME_WORDS * frames + 64
    link = Link("marker_pair", slots, 1717, cases.PERIODS_FS)
    for lane, (upper, _) in PAIR_OFFSETS.items():
        link.set_clock(lane, 0, cases.NOMINAL, upper)
    link.error_plan = one_error_plan
    places = {}
    for direction, origin, skew, lanes in ((DOWN, cases.DOWN_ORIGIN, down_skew, (0, 1)),
                                           (UP, up_origin, up_skew, (3, 2))):
        link.damaged += [(direction, pair - 1, lane) for lane in lanes]
        link.add_direction(direction, origin, skew, [Epoch(0, frames, lanes)])
        for position, lane in enumerate(lanes):
            places[lane] = (direction, position, len(lanes), origin, skew)
    for lane, (_, _, _, origin, skew) in places.items():
        retrain = link.frame_slot(origin, skew, pair - 2, lane) + 400
        link.hold_invalid(lane, retrain, retrain + 100)
    link.finish()

    # the lower marker's low bits are the top bits of the word ahead of the alignment marker
    for lane, (direction, position, count, origin, skew) in places.items():
        upper, lower = PAIR_OFFSETS[lane]
        distance = upper - lower
        stream = link.lanes[lane]
        candidate = link.frame_slot(origin, skew, pair - 1, lane) - 1
        stream.word[candidate] = marker.encode(0, direction, position, count)
        second = link.frame_slot(origin, skew, pair, lane)
        below = paired_marker(stream.word[second], distance) & ((1 << distance) - 1)
        kept = stream.word[second - 1] & ((1 << (framing.WORD_BITS - distance)) - 1)
        stream.word[second - 1] = kept | below << (framing.WORD_BITS - distance)
        link.false_markers += [(lane, candidate, "candidate"), (lane, second, "pair")]
    link._check_no_accidental_markers()

    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    params[P_DOWN_MARKER] = link.frame_slot(cases.DOWN_ORIGIN, down_skew, 0, 0)
    params[P_UP_MARKER] = link.frame_slot(up_origin, up_skew, 0, 3)
    params[P_PAIR_FRAME] = pair
    params[P_PAIR_STATUS] = cases.lane_status([(0, 1), (3, 2)])
    for lane, (upper, lower) in PAIR_OFFSETS.items():
        params[P_PAIR_OFFSETS + lane] = upper << 8 | lower
    return link, model, params


def model_status(params, index, lane, slot, value, mask=cases.FULL_STATUS_MASK):
    base = P_MODEL_STATUS + 3 * index
    params[base] = lane << 24 | slot
    params[base + 1] = value
    params[base + 2] = mask


def model_resets(params, resets):
    for index, (lane, slot, cycles) in enumerate(resets):
        params[P_MODEL_RESETS + index] = lane << 28 | cycles << 24 | slot


def leave_lane(link, lane, last_slot, retrain, period, offset):
    # the lane delivers its marker slot up to the raw word that holds its last bit, then retrains at a new offset
    start = last_slot + 1 + link.trailing_words(lane, last_slot)
    link.hold_invalid(lane, start, start + retrain)
    link.set_clock(lane, start + retrain // 2, period, offset)


def fill_leaving_slot(link, lane, slot, word):
    stream = link.lanes[lane]
    if not stream.valid[slot] or stream.kind[slot] != "filler":
        raise ValueError(f"{link.name}: lane {lane} slot {slot} is no leaving marker slot")
    stream.word[slot] = word
    stream.kind[slot] = "marker"


MODEL_ORIGIN = cases.DOWN_ORIGIN
# the other direction's frames start this many slots later, so that a turned lane has retrained before them
TURN_DISTANCE = 430
LEAVE_RETRAIN = 300


# Lane 3's skew in up for each of its epochs there. The slot of a lane that is the latest of its direction reaches
# its head in the release cycle or one cycle after it, as the clock phases fall, so each content is sent once at a
# skew at which it comes after the release and once at one at which it comes in the release cycle. The skews were
# found by RTL simulation of this bench, whose clock phases repeat exactly.
LEAVE_SKEWS = (39, 40, 44, 42, 41, 40)
LEAVE_CONTENTS = (marker.encode(1, UP, 2, 3), marker.encode(1, UP, 2, 3), marker.encode(0, UP, 2, 3),
                  marker.encode(0, UP, 2, 3), marker.encode(1, DOWN, 1, 2), marker.encode(1, DOWN, 1, 2))
LEAVE_OFFSETS = (5, 29, 12, 33, 1, 20)


def case_leave_slot():
    # 1+3 to 2+2 six times. Lane 3, at offset 17 and about 40 words behind lanes 0 and 1, leaves up with a good
    # marker in its last slot: a transition marker of its old place, an alignment marker of its old place, or a
    # transition marker of its new place in down. It goes back to up by 2+2 to 1+3 between the turns.
    rounds = len(LEAVE_SKEWS)
    frames = 4 * rounds
    down_skew = {2: 0, 3: 9}
    down_origin = MODEL_ORIGIN + TURN_DISTANCE
    slots = down_origin + framing.FRAME_WORDS * frames + 64
    link = Link("leave_slot", slots, 1818, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.NOMINAL, 9)
    link.set_clock(1, 0, cases.NOMINAL, 30)
    link.set_clock(2, 0, cases.SLOW, 4)
    link.set_clock(3, 0, cases.NOMINAL, 17)
    link.error_plan = one_error_plan

    # up turns at frames 2, 6, 10, ..., down gains lane 3 in the same frames and loses it two frames later
    turns = [4 * index + 2 for index in range(rounds)]
    up_skews = [{0: 0, 1: 2, 3: skew} for skew in LEAVE_SKEWS]
    for index, turn in enumerate(turns):
        first = 0 if index == 0 else turn - 1
        link.add_direction(UP, MODEL_ORIGIN, up_skews[index], [
            Epoch(first, turn, (0, 1, 3)), Epoch(turn, turn + 3 if index + 1 < rounds else frames, (0, 1))])
        link.add_direction(DOWN, down_origin, down_skew, [
            Epoch(0 if index == 0 else turn - 2, turn, (2,)), Epoch(turn, turn + 2, (2, 3))])
    for index, turn in enumerate(turns):
        leave = link.frame_slot(MODEL_ORIGIN, up_skews[index], turn, 3)
        leave_lane(link, 3, leave - 1, LEAVE_RETRAIN, cases.SLOW, LEAVE_OFFSETS[index])
        if index + 1 < rounds:
            leave = link.frame_slot(down_origin, down_skew, turn + 2, 3)
            leave_lane(link, 3, leave - 1, cases.RETRAIN_SLOTS, cases.NOMINAL, 17)
    link.finish()
    for index, turn in enumerate(turns):
        fill_leaving_slot(link, 3, link.frame_slot(MODEL_ORIGIN, up_skews[index], turn, 3), LEAVE_CONTENTS[index])
    link._check_no_accidental_markers()
    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    split = cases.lane_status([(2, 3), (0, 1)])
    model_status(params, 0, 0, link.frame_slot(MODEL_ORIGIN, up_skews[0], turns[0] + 1, 0) + 300, split)
    model_status(params, 1, 0, link.frame_slot(MODEL_ORIGIN, up_skews[-1], frames - 1, 0) + 300, split)
    return link, model, params


def case_stale_relock():
    # 2+2 to 3+1. Lane 3 leaves up at offset 0 with a transition marker of its old place as its whole last word,
    # and comes back at offset 17 to join down by its transition marker after some idle words.
    frames = 8
    turn = 2
    up_skew = {2: 0, 3: 6}
    down_skew = {0: 0, 1: 4, 3: 12}
    down_origin = MODEL_ORIGIN + TURN_DISTANCE
    slots = down_origin + framing.FRAME_WORDS * frames + 64
    link = Link("stale_relock", slots, 1919, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.FAST, 11)
    link.set_clock(1, 0, cases.FAST, 26)
    link.set_clock(2, 0, cases.SLOWER, 33)
    link.set_clock(3, 0, cases.SLOWER, 0)
    link.error_plan = one_error_plan
    link.add_direction(UP, MODEL_ORIGIN, up_skew, [Epoch(0, turn, (2, 3)), Epoch(turn, frames, (2,))])
    link.add_direction(DOWN, down_origin, down_skew, [Epoch(0, turn, (0, 1)), Epoch(turn, frames, (0, 1, 3))])
    leave = link.frame_slot(MODEL_ORIGIN, up_skew, turn, 3)
    leave_lane(link, 3, leave - 1, LEAVE_RETRAIN, cases.FAST, 17)
    link.finish()
    fill_leaving_slot(link, 3, leave, marker.encode(1, UP, 1, 2))
    link._check_no_accidental_markers()
    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    three_one = cases.lane_status([(0, 1, 3), (2,)])
    model_status(params, 0, 0, link.frame_slot(down_origin, down_skew, turn, 0) + 300, three_one)
    model_status(params, 1, 0, link.frame_slot(down_origin, down_skew, frames - 1, 0) + 300, three_one)
    return link, model, params


def case_late_lock():
    # 2+2. Down lane 1 retrains in place for 30 cycles in frame 1, sees the alignment marker M1 of frame 2,
    # retrains again for 200 cycles 300 words later, so that M2 comes 569 valid words after M1, and then M3
    # and M4 come 769 words apart. It must lock at M4, in frame 5.
    frames = 7
    lane = 1
    down_skew = {0: 3, 1: 0}
    up_skew = {2: 0, 3: 5}
    up_origin = MODEL_ORIGIN + 300
    slots = up_origin + framing.FRAME_WORDS * frames + 64
    link = Link("late_lock", slots, 2020, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.SLOWER, 14)
    link.set_clock(1, 0, cases.SLOWER, 21)
    link.set_clock(2, 0, cases.SLOW, 7)
    link.set_clock(3, 0, cases.SLOW, 36)
    link.error_plan = one_error_plan
    link.add_direction(DOWN, MODEL_ORIGIN, down_skew, [Epoch(0, frames, (0, 1))])
    link.add_direction(UP, up_origin, up_skew, [Epoch(0, frames, (2, 3))])
    first_gap = link.frame_slot(MODEL_ORIGIN, down_skew, 1, lane) + 400
    link.hold_invalid(lane, first_gap, first_gap + 30)
    second_gap = link.frame_slot(MODEL_ORIGIN, down_skew, 2, lane) + 300
    link.hold_invalid(lane, second_gap, second_gap + 200)
    link.finish()
    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    model_status(params, 0, lane, link.frame_slot(MODEL_ORIGIN, down_skew, 4, lane) + 100, 0, 1 << (16 + lane))
    model_status(params, 1, lane, link.frame_slot(MODEL_ORIGIN, down_skew, 5, lane) + 100,
                 cases.lane_status([(0, 1), (2, 3)]))
    return link, model, params


def case_damaged_transition():
    # 1+3 to 2+2 three times. Lane 2 leaves up and joins lane 0 in down, whose transition marker is damaged: first
    # lane 0's marker reaches its head 11 words ahead of lane 2's, then 11 words after it, and last 60 words
    # (about 68 core cycles) ahead of it, so that lane 2's good marker comes inside the 74-cycle hold of a set of
    # repeats but after 66 cycles. Between the first two turns up gains lane 2 back while both its staying lanes'
    # transition markers are damaged.
    frames = 12
    down_origin = MODEL_ORIGIN + TURN_DISTANCE
    up_skew = {1: 0, 2: 5, 3: 3}
    slots = down_origin + framing.FRAME_WORDS * frames + 64
    link = Link("damaged_transition", slots, 2121, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.SLOW, 23)
    link.set_clock(1, 0, cases.NOMINAL, 3)
    link.set_clock(2, 0, cases.NOMINAL, 15)
    link.set_clock(3, 0, cases.NOMINAL, 38)
    link.error_plan = one_error_plan
    link.damaged += [(DOWN, 2, 0), (DOWN, 6, 0), (DOWN, 10, 0), (UP, 5, 1), (UP, 5, 3)]
    link.add_direction(UP, MODEL_ORIGIN, up_skew, [
        Epoch(0, 2, (1, 2, 3)), Epoch(2, 5, (1, 3)), Epoch(5, 6, (1, 2, 3)), Epoch(6, 9, (1, 3)),
        Epoch(9, 10, (1, 2, 3)), Epoch(10, frames, (1, 3))])
    damaged_first = {0: 20, 2: 31}
    good_first = {0: 20, 2: 9}
    late_second = {0: 20, 2: 80}
    link.add_direction(DOWN, down_origin, damaged_first, [Epoch(0, 2, (0,)), Epoch(2, 4, (0, 2)), Epoch(4, 6, (0,))])
    link.add_direction(DOWN, down_origin, good_first, [Epoch(6, 8, (0, 2)), Epoch(8, 10, (0,))])
    link.add_direction(DOWN, down_origin, late_second, [Epoch(10, frames, (0, 2))])
    for frame, offset in ((2, 28), (6, 6), (10, 11)):
        leave = link.frame_slot(MODEL_ORIGIN, up_skew, frame, 2)
        cases.turn_lane(link, 2, leave - 1, cases.SLOW, offset)
    cases.turn_lane(link, 2, link.frame_slot(down_origin, damaged_first, 4, 2) - 1, cases.NOMINAL, 15)
    cases.turn_lane(link, 2, link.frame_slot(down_origin, good_first, 8, 2) - 1, cases.NOMINAL, 30)
    link.finish()
    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    split = cases.lane_status([(0, 2), (1, 3)])
    model_status(params, 0, 0, link.frame_slot(down_origin, damaged_first, 3, 0) + 300, split)
    model_status(params, 1, 0, link.frame_slot(down_origin, good_first, 7, 0) + 300, split)
    return link, model, params


def case_leave_lock():
    # 2+2 to 3+1 and back. Lane 0, at offset 34 and 40 words behind lane 2 in up, is reset in mid-frame, so that it
    # is still retraining when it leaves up a round later with a good transition marker of its old place in its
    # last slot, which it takes as a single-marker lock. It joins down at offset 13, again 40 words behind, and is
    # reset there three rounds before it leaves, so that its last slot, an alignment marker of its old place, is
    # the third marker of its candidate.
    frames = 9
    turn = 2
    back = 7
    up_skew = {2: 0, 0: 40}
    down_skew = {1: 0, 3: 5, 0: 40}
    down_origin = MODEL_ORIGIN + TURN_DISTANCE
    slots = down_origin + framing.FRAME_WORDS * frames + 64
    link = Link("leave_lock", slots, 2222, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.SLOW, 34)
    link.set_clock(1, 0, cases.NOMINAL, 22)
    link.set_clock(2, 0, cases.SLOW, 7)
    link.set_clock(3, 0, cases.NOMINAL, 30)
    link.error_plan = one_error_plan
    link.add_direction(UP, MODEL_ORIGIN, up_skew, [
        Epoch(0, turn, (2, 0)), Epoch(turn, back + 1, (2,)), Epoch(back + 1, frames, (2, 0))])
    link.add_direction(DOWN, down_origin, down_skew, [
        Epoch(0, turn, (1, 3)), Epoch(turn, back, (1, 3, 0)), Epoch(back, frames, (1, 3))])
    leave_up = link.frame_slot(MODEL_ORIGIN, up_skew, turn, 0)
    leave_lane(link, 0, leave_up - 1, LEAVE_RETRAIN, cases.NOMINAL, 13)
    leave_down = link.frame_slot(down_origin, down_skew, back, 0)
    leave_lane(link, 0, leave_down - 1, cases.RETRAIN_SLOTS, cases.SLOW, 34)
    link.finish()
    fill_leaving_slot(link, 0, leave_up, marker.encode(1, UP, 1, 2))
    fill_leaving_slot(link, 0, leave_down, marker.encode(0, DOWN, 2, 3))
    link._check_no_accidental_markers()
    resets = [(0, cases.mid_codeword(link, MODEL_ORIGIN, up_skew, turn - 1, 0, 2, 13), 3),
              (0, cases.mid_codeword(link, down_origin, down_skew, back - 3, 0, 3, 25), 2)]
    model = lea_model.BlockModel(link, lane_resets=[(lane, slot, slot + cycles) for lane, slot, cycles in resets])
    params = cases.base_params(link, model)
    model_resets(params, resets)
    model_status(params, 0, 1, link.frame_slot(down_origin, down_skew, turn, 1) + 300,
                 cases.lane_status([(1, 3, 0), (2,)]))
    model_status(params, 1, 1, link.frame_slot(down_origin, down_skew, frames - 1, 1) + 300,
                 cases.lane_status([(1, 3), (2, 0)]))
    return link, model, params


def case_stale_window():
    # 2+2 to 3+1. Lane 2, at offset 0 and the latest lane of up, is reset in mid-frame and leaves up a round later
    # while it is still retraining. Its last slot, a transition marker of its old place, is its whole last word,
    # which the first window after the gap holds in its lower half. It comes back at offset 17 and joins down by
    # its transition marker after some idle words.
    frames = 5
    turn = 2
    reset_cycles = 1
    up_skew = {2: 30, 3: 0}
    down_skew = {0: 0, 1: 4, 2: 12}
    down_origin = MODEL_ORIGIN + TURN_DISTANCE
    slots = down_origin + framing.FRAME_WORDS * frames + 64
    link = Link("stale_window", slots, 2323, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.FAST, 11)
    link.set_clock(1, 0, cases.FAST, 26)
    link.set_clock(2, 0, cases.SLOWER, 0)
    link.set_clock(3, 0, cases.SLOWER, 33)
    link.error_plan = one_error_plan
    link.add_direction(UP, MODEL_ORIGIN, up_skew, [Epoch(0, turn, (2, 3)), Epoch(turn, frames, (3,))])
    link.add_direction(DOWN, down_origin, down_skew, [Epoch(0, turn, (0, 1)), Epoch(turn, frames, (0, 1, 2))])
    leave = link.frame_slot(MODEL_ORIGIN, up_skew, turn, 2)
    leave_lane(link, 2, leave - 1, LEAVE_RETRAIN, cases.FAST, 17)
    link.finish()
    fill_leaving_slot(link, 2, leave, marker.encode(1, UP, 0, 2))
    link._check_no_accidental_markers()
    reset = cases.mid_codeword(link, MODEL_ORIGIN, up_skew, turn - 1, 2, 2, 13)
    model = lea_model.BlockModel(link, lane_resets=[(2, reset, reset + reset_cycles)])
    params = cases.base_params(link, model)
    model_resets(params, [(2, reset, reset_cycles)])
    three_one = cases.lane_status([(0, 1, 2), (3,)])
    model_status(params, 0, 0, link.frame_slot(down_origin, down_skew, turn, 0) + 300, three_one)
    model_status(params, 1, 0, link.frame_slot(down_origin, down_skew, frames - 1, 0) + 300, three_one)
    return link, model, params


def case_damaged_gain():
    # 3+1 to 2+2: lane 1 leaves down and joins up, where both transition markers, lane 3's and its own, are
    # damaged. Lane 1 locks only at up's third round after that. Then 2+2 to 1+3, with good markers, and 1+3 to 2+2:
    # lane 2 leaves up and joins down, where both transition markers, lane 0's and its own, are damaged.
    frames = 10
    gain_up = 2
    lose_down = 4
    gain_down = 6
    down_origin = MODEL_ORIGIN + TURN_DISTANCE
    up_skew = {3: 0, 1: 6, 2: 3}
    down_skew = {1: 0, 2: 8, 0: 4}
    slots = down_origin + framing.FRAME_WORDS * frames + 64
    link = Link("damaged_gain", slots, 2424, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.NOMINAL, 19)
    link.set_clock(1, 0, cases.NOMINAL, 5)
    link.set_clock(2, 0, cases.NOMINAL, 27)
    link.set_clock(3, 0, cases.SLOW, 12)
    link.error_plan = one_error_plan
    link.damaged += [(UP, gain_up, 3), (UP, gain_up, 1), (DOWN, gain_down, 0), (DOWN, gain_down, 2)]
    link.add_direction(UP, MODEL_ORIGIN, up_skew, [
        Epoch(0, gain_up, (3,)), Epoch(gain_up, lose_down + 1, (3, 1)), Epoch(lose_down + 1, gain_down, (3, 1, 2)),
        Epoch(gain_down, frames, (3, 1))])
    link.add_direction(DOWN, down_origin, down_skew, [
        Epoch(0, gain_up - 1, (1, 2, 0)), Epoch(gain_up - 1, lose_down, (2, 0)), Epoch(lose_down, gain_down, (0,)),
        Epoch(gain_down, frames, (0, 2))])
    cases.turn_lane(link, 1, link.frame_slot(down_origin, down_skew, gain_up - 1, 1) - 1, cases.SLOW, 31)
    cases.turn_lane(link, 2, link.frame_slot(down_origin, down_skew, lose_down, 2) - 1, cases.SLOW, 14)
    cases.turn_lane(link, 2, link.frame_slot(MODEL_ORIGIN, up_skew, gain_down, 2) - 1, cases.NOMINAL, 36)
    link.finish()
    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    model_status(params, 0, 0, link.frame_slot(down_origin, down_skew, lose_down + 1, 0) + 300,
                 cases.lane_status([(0,), (3, 1, 2)]))
    model_status(params, 1, 0, link.frame_slot(down_origin, down_skew, frames - 1, 0) + 300,
                 cases.lane_status([(0, 2), (3, 1)]))
    return link, model, params


def case_damaged_round():
    # 2+2, lane 2 46 words behind lane 1 in up, where both alignment markers of one round are damaged. Then 2+2 to
    # 3+1: lane 2 leaves up and joins down 46 words behind lane 0, and all three markers of a later down round are
    # damaged. The lane set does not change, so both frames are decoded.
    frames = 7
    damaged_up = 1
    turn = 3
    damaged_down = 5
    down_origin = MODEL_ORIGIN + TURN_DISTANCE
    up_skew = {1: 0, 2: 46}
    down_skew = {0: 0, 3: 5, 2: 46}
    slots = down_origin + framing.FRAME_WORDS * frames + 64
    link = Link("damaged_round", slots, 2525, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.SLOWER, 25)
    link.set_clock(1, 0, cases.NOMINAL, 2)
    link.set_clock(2, 0, cases.NOMINAL, 18)
    link.set_clock(3, 0, cases.SLOWER, 37)
    link.error_plan = one_error_plan
    link.damaged += [(UP, damaged_up, 1), (UP, damaged_up, 2)] + [(DOWN, damaged_down, lane) for lane in (0, 3, 2)]
    link.add_direction(UP, MODEL_ORIGIN, up_skew, [Epoch(0, turn, (1, 2)), Epoch(turn, frames, (1,))])
    link.add_direction(DOWN, down_origin, down_skew, [Epoch(0, turn, (0, 3)), Epoch(turn, frames, (0, 3, 2))])
    cases.turn_lane(link, 2, link.frame_slot(MODEL_ORIGIN, up_skew, turn, 2) - 1, cases.SLOWER, 9)
    link.finish()
    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    model_status(params, 0, 0, link.frame_slot(down_origin, down_skew, damaged_up, 0) + 300,
                 cases.lane_status([(0, 3), (1, 2)]))
    model_status(params, 1, 0, link.frame_slot(down_origin, down_skew, damaged_down, 0) + 300,
                 cases.lane_status([(0, 3, 2), (1,)]))
    params[P_MODEL_NO_DROPS] = 0b1111
    return link, model, params


def _marker_slot(link, direction, frame, lane):
    return next(entry["slots"][lane] for entry in link.frames[direction] if entry["frame"] == frame)


PAUSE_CYCLES = 3
# a lane reset this many words before the lane's next marker
PAUSE_RESET_LEAD = 580


def case_offset0_pause():
    # 2+2, traffic running. Down lane 2, at offset 0, is reset three times, and each time a short valid-low pause
    # follows one of the three markers after the reset: the first, the second, and the third. A candidate
    # crosses the pause at offset 0, so the lane locks at the third marker in the first two parts; the third
    # marker takes no lock in the first window after the pause, so the lane locks three markers later.
    frames = 19
    lane = 2
    parts = ((1, 2), (6, 8), (11, 14))
    down_skew = {2: 0, 0: 5}
    up_skew = {1: 0, 3: 6}
    up_origin = MODEL_ORIGIN + 300
    slots = up_origin + framing.FRAME_WORDS * frames + 64
    link = Link("offset0_pause", slots, 2626, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.NOMINAL, 21)
    link.set_clock(1, 0, cases.SLOW, 9)
    link.set_clock(2, 0, cases.NOMINAL, 0)
    link.set_clock(3, 0, cases.SLOW, 30)
    link.error_plan = one_error_plan
    link.add_direction(DOWN, MODEL_ORIGIN, down_skew, [Epoch(0, frames, (2, 0))])
    link.add_direction(UP, up_origin, up_skew, [Epoch(0, frames, (1, 3))])
    link.finish()
    for _, paused in parts:
        pause = _marker_slot(link, DOWN, paused, lane) + 1
        for _ in range(PAUSE_CYCLES):
            link.insert_invalid(lane, pause)
    link._check_no_accidental_markers()
    resets = [(lane, _marker_slot(link, DOWN, reset_frame + 1, lane) - PAUSE_RESET_LEAD, 2 + index % 2)
              for index, (reset_frame, _) in enumerate(parts)]
    model = lea_model.BlockModel(link, lane_resets=[(reset_lane, slot, slot + cycles)
                                                    for reset_lane, slot, cycles in resets])
    params = cases.base_params(link, model)
    model_resets(params, resets)
    two_two = cases.lane_status([(2, 0), (1, 3)])
    model_status(params, 0, 0, _marker_slot(link, DOWN, 4, 0) + 300, two_two)
    model_status(params, 1, 0, _marker_slot(link, DOWN, 9, 0) + 300, two_two)
    return link, model, params


# Lane 1's marker slot in up's turn frame comes this many words before the down markers of lanes 2 and 0
TURN_REPEATS_DISTANCE = 105
# lane 1's retraining in slots of about 1 ns: in the second turn one idle word follows it before the marker
TURN_REPEATS_RETRAIN = (95, 104)


def case_turn_repeats():
    # 2+2 to 3+1 twice, with a turn back between. Down is lanes 2 and 0, aligned; up is lanes 1 and 3, lane 3 60
    # words behind lane 1. Lane 1 turns from up to down while lane 3's transition marker is damaged, so that lane
    # 1 stays in up's map until up times out, and down's transition markers on lanes 2 and 0 are damaged. In the
    # first turn lane 1 retrains for 95 ns and its good down marker comes 60 words behind theirs; in the second it
    # retrains for 104 ns, comes 2 words behind them, and locks while it is still in up's map. Down loses both
    # transition frames and decodes nothing that the link did not send.
    frames = 11
    turns = (2, 8)
    back = 5
    up_skew = {1: 0, 3: 60}
    down_origin = MODEL_ORIGIN + TURN_REPEATS_DISTANCE
    down_skews = ({2: 0, 0: 0, 1: 60}, {2: 0, 0: 0, 1: 2})
    slots = down_origin + framing.FRAME_WORDS * frames + 64
    link = Link("turn_repeats", slots, 2727, cases.PERIODS_FS)
    link.set_clock(0, 0, cases.NOMINAL, 14)
    link.set_clock(1, 0, cases.NOMINAL, 26)
    link.set_clock(2, 0, cases.NOMINAL, 8)
    link.set_clock(3, 0, cases.SLOW, 35)
    link.error_plan = one_error_plan
    for turn in turns:
        link.damaged += [(UP, turn, 3), (DOWN, turn, 2), (DOWN, turn, 0)]
    link.add_direction(UP, MODEL_ORIGIN, up_skew, [
        Epoch(0, turns[0], (1, 3)), Epoch(turns[0], back + 1, (3,)), Epoch(back + 1, turns[1], (1, 3)),
        Epoch(turns[1], frames, (3,))])
    link.add_direction(DOWN, down_origin, down_skews[0], [
        Epoch(0, turns[0], (2, 0)), Epoch(turns[0], back, (2, 0, 1)), Epoch(back, turns[1], (2, 0))])
    link.add_direction(DOWN, down_origin, down_skews[1], [Epoch(turns[1], frames, (2, 0, 1))])
    for turn, retrain, offset in zip(turns, TURN_REPEATS_RETRAIN, (17, 33)):
        leave_lane(link, 1, link.frame_slot(MODEL_ORIGIN, up_skew, turn, 1) - 1, retrain, cases.NOMINAL, offset)
    cases.turn_lane(link, 1, link.frame_slot(down_origin, down_skews[0], back, 1) - 1, cases.NOMINAL, 26)
    link.finish()
    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    three_one = cases.lane_status([(2, 0, 1), (3,)])
    model_status(params, 0, 0, link.frame_slot(down_origin, down_skews[0], turns[0] + 1, 0) + 300, three_one)
    model_status(params, 1, 0, link.frame_slot(down_origin, down_skews[1], turns[1] + 1, 0) + 300, three_one)
    return link, model, params


def case_ctl_reset_sweep():
    # 2+2 in steady traffic. The up frames lag the down frames by half a frame, so that one direction or the
    # other rebuilds the map every 384 words after a clear. The map sweep waits one such round after each point
    # that clears and starts only after the counter sweep, so the SS timing simulation ends the sweeps near slot
    # 36,000. Sixty frames leave them up to slot 45,000 and keep the codewords within MAX_CODEWORDS.
    frames = 60
    down_skew = {0: 3, 1: 0}
    up_skew = {3: 0, 2: 4}
    up_origin = cases.DOWN_ORIGIN + framing.FRAME_WORDS // 2
    slots = up_origin + framing.FRAME_WORDS * frames + 64
    link = Link("ctl_reset_sweep", slots, 1818, cases.PERIODS_FS)
    for lane, offset in enumerate((6, 21, 0, 33)):
        link.set_clock(lane, 0, cases.NOMINAL, offset)
    link.error_plan = one_error_plan
    link.add_direction(DOWN, cases.DOWN_ORIGIN, down_skew, [Epoch(0, frames, (0, 1))])
    link.add_direction(UP, up_origin, up_skew, [Epoch(0, frames, (3, 2))])
    link.finish()
    model = lea_model.BlockModel(link)
    params = cases.base_params(link, model)
    params[P_SWEEP_DOWN_MARKER] = link.frame_slot(cases.DOWN_ORIGIN, down_skew, 0, 0)
    params[P_SWEEP_UP_MARKER] = link.frame_slot(up_origin, up_skew, 0, 3)
    params[P_SWEEP_STATUS] = cases.lane_status([(0, 1), (3, 2)])
    params[P_SWEEP_FRAMES] = frames
    return link, model, params


CASES = {
    "drop_cycle": case_drop_cycle,
    "drop_cycle_turned": case_drop_cycle_turned,
    "marker_pair": case_marker_pair,
    "leave_slot": case_leave_slot,
    "stale_relock": case_stale_relock,
    "late_lock": case_late_lock,
    "damaged_transition": case_damaged_transition,
    "leave_lock": case_leave_lock,
    "stale_window": case_stale_window,
    "damaged_gain": case_damaged_gain,
    "damaged_round": case_damaged_round,
    "offset0_pause": case_offset0_pause,
    "turn_repeats": case_turn_repeats,
    "ctl_reset_sweep": case_ctl_reset_sweep,
}


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(MADE_BY + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, folder):
    link, model, params = CASES[name]()
    if link.slots > MAX_SLOTS:
        raise ValueError(f"{name}: {link.slots} slots exceed {MAX_SLOTS}")
    if max(len(link.codewords[direction]) for direction in (DOWN, UP)) > MAX_CODEWORDS:
        raise ValueError(f"{name}: too many codewords")
    os.makedirs(folder, exist_ok=True)
    for lane, stream in enumerate(link.lanes):
        write_hex(os.path.join(folder, f"lane{lane}.hex"),
                  [int(stream.valid[slot]) << 40 | stream.word[slot] for slot in range(link.slots)], 11)
    clock = [lane << 28 | period << 24 | offset << 16 | slot
             for lane, stream in enumerate(link.lanes) for slot, period, offset in stream.clock]
    write_hex(os.path.join(folder, "clock.hex"), clock + [0xFFFFFFFF], 8)
    for direction in (DOWN, UP):
        records = [cases.codeword_record(expected) for expected in model.expected[direction]] or [0]
        write_hex(os.path.join(folder, f"{framing.DIRECTION_NAMES[direction]}.hex"), records, 64)
    write_hex(os.path.join(folder, "params.hex"), [params.get(index, 0) for index in range(64)], 8)
    return link


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        link = write_case(name, os.path.join(arguments.out, name))
        print(f"{name}: {link.slots} slots, {len(link.codewords[DOWN])} down and {len(link.codewords[UP])} up codewords")


if __name__ == "__main__":
    main()
