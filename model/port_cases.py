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

MAX_SLOTS = 32768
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
    frames = 20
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


CASES = {
    "drop_cycle": case_drop_cycle,
    "drop_cycle_turned": case_drop_cycle_turned,
    "marker_pair": case_marker_pair,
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
