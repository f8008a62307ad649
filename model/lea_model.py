from dataclasses import dataclass, field

from . import link as framing
from . import marker
from . import reed_solomon as rs

REQUIRED = 0
LOST = 1
MAYBE = 2
ABANDONED = 3

TRACE_ENTRIES = 256
TRACE_PRE_WORDS = 16
# an idle ring waits 128 core cycles for a window after a trigger, about 113 lane slots
TRIGGER_WAIT_SLOTS = 113

# slots of lane time that the block may take to act on an asynchronous event
LANE_RESET_SYNC = 4
CORE_FLUSH_SLACK = 12
REMOVAL_MARGIN = 8
RESET_MARGIN = 160
# the bench issues a clear-lane-map command up to this many slots after its nominal slot
CLEAR_SLACK = 64


@dataclass
class FifoWord:
    slot: int
    word: int
    marker_slot: bool
    good: bool


@dataclass
class Expected:
    codeword: framing.Codeword
    status: int = LOST
    decoded: rs.Decoded = None
    charged: list = field(default_factory=list)

    @property
    def lanes_mask(self):
        mask = 0
        for lane, _, _ in self.charged:
            mask |= 1 << lane
        return mask


def _in_ranges(slot, ranges):
    return any(start <= slot < end for start, end in ranges)


def _offset_at(stream, slot):
    offset = 0
    for start, _, value in sorted(stream.clock):
        if start <= slot:
            offset = value
    return offset


def front_end(stream, lane_resets, core_resets):
    written = []
    locked = False
    retraining = True
    index = 0
    misses = 0
    good_run = 0
    since_good = None
    reset_ranges = [(start, end + LANE_RESET_SYNC) for start, end in lane_resets]
    flush_ranges = [(start, end + CORE_FLUSH_SLACK) for start, end in core_resets]
    # A marker is seen only when the next valid word arrives, so invalid cycles right after the marker that
    # takes the lock come before the lock and do not undo it.
    locked_across = set()
    locking_slot = None

    for slot in range(len(stream)):
        if _in_ranges(slot, reset_ranges):
            locked = False
            retraining = True
            good_run = 0
            since_good = None
            locking_slot = None
            continue
        # a three-marker candidate survives invalid cycles, which carry no word
        if not stream.valid[slot]:
            if locking_slot is None:
                locked = False
                retraining = True
            else:
                locked_across.add(locking_slot)
            continue
        locking_slot = None

        word = stream.word[slot]
        if locked:
            index = (index + 1) % framing.FRAME_WORDS
            marker_slot = index == 0
            good = marker_slot and marker.is_good(word)
            if marker_slot:
                misses = 0 if good else misses + 1
            if misses == 4:
                raise ValueError("a case lost lock by missed markers, which the model leaves undefined")
            if not _in_ranges(slot, flush_ranges):
                written.append(FifoWord(slot, word, marker_slot, good))
            continue

        if since_good is not None:
            since_good += 1
        take = False
        # At offset 0 a marker in the last word before a gap is judged only in the first window after it, where it
        # may start or advance a candidate but takes no lock; as a third marker it leaves no candidate.
        stale = _offset_at(stream, slot) == 0 and slot + 1 < len(stream) and not stream.valid[slot + 1]
        if marker.is_good(word):
            if retraining and marker.decode(word)["transition"] and not stale:
                take = True
            elif good_run and since_good == framing.FRAME_WORDS:
                good_run += 1
                take = good_run == 3 and not stale
                if good_run == 3 and stale:
                    good_run = 0
            else:
                good_run = 1
            since_good = 0
        if take:
            locked = True
            retraining = False
            index = 0
            misses = 0
            good_run = 0
            since_good = None
            locking_slot = slot
            if not _in_ranges(slot, flush_ranges):
                written.append(FifoWord(slot, word, True, True))
    # an aligned word is complete only when the next raw word arrives, so a word followed by an invalid slot, a
    # lane reset or a flush never reaches the FIFO
    def completed(word):
        following = word.slot + 1
        while word.slot in locked_across and following < len(stream) and not stream.valid[following]:
            following += 1
        return (following < len(stream) and stream.valid[following]
                and not _in_ranges(following, reset_ranges) and not _in_ranges(following, flush_ranges))
    return [word for word in written if completed(word)]


class BlockModel:
    def __init__(self, link, core_resets=(), lane_resets=(), window_length=1024, trigger_slot=None, map_clears=(),
                 drop_triggers=()):
        self.link = link
        self.core_resets = list(core_resets)
        self.map_clears = list(map_clears)
        self.lane_resets = list(lane_resets)
        self.window_length = window_length
        self.trigger_slot = trigger_slot
        # slots of stream drops while CONTROL[3] is set, each a trigger like the software one
        self.drop_triggers = list(drop_triggers)
        self.fifo = []
        self.written = []
        for lane in range(4):
            resets = [(start, end) for reset_lane, start, end in self.lane_resets if reset_lane == lane]
            words = front_end(link.lanes[lane], resets, self.core_resets)
            self.fifo.append(words)
            self.written.append({word.slot: word for word in words})
        self.expected = {direction: [Expected(codeword) for codeword in link.codewords[direction]]
                         for direction in (framing.DOWN, framing.UP)}
        self.map_entry = [None] * 4
        self._lane_map()
        self._decode()

    def _disruption(self, lane, first, last):
        # first slot in [first, last] whose word on this lane never reached the FIFO, with its cause
        for start, end in self.core_resets:
            if first <= start <= last:
                return start, "core"
        for reset_lane, start, end in self.lane_resets:
            if reset_lane == lane and first <= start <= last:
                return start, "lane_reset"
        for slot in self.map_clears:
            if first <= slot <= last:
                return slot, "clear"
        # an invalid slot carries no word, so it is no gap in the lane's words
        stream = self.link.lanes[lane]
        for slot in range(first, last + 1):
            if slot not in self.written[lane] and stream.valid[slot]:
                return slot, "removed"
        return None

    def _lane_map(self):
        # Rounds of both directions in the order of their first marker, because a set of repeats alone is taken
        # only while every lane is in the map, so one direction's set depends on the other's map.
        rounds = sorted(((min(frame["slots"].values()), direction, frame)
                         for direction in (framing.DOWN, framing.UP) for frame in self.link.frames[direction]),
                        key=lambda item: (item[0], item[1]))
        by_frame = {direction: {} for direction in (framing.DOWN, framing.UP)}
        for direction in (framing.DOWN, framing.UP):
            for expected in self.expected[direction]:
                by_frame[direction].setdefault(expected.codeword.frame, []).append(expected)
        previous_marker = -1
        # lanes of a direction stopped inside a frame, with the slot of the stop, until which they are mapped
        stopped = {}
        # the marker slot of each lane's last release into the map
        mapped_at = [None] * 4

        for earliest, direction, frame in rounds:
            for start in [start for start, _ in self.core_resets] + self.map_clears:
                if previous_marker < start <= earliest:
                    self.map_entry = [None] * 4
                    stopped = {}
            previous_marker = earliest

            marker_slots = frame["slots"]
            candidates = []
            repeats = 0
            complete = True
            for lane in frame["lanes"]:
                word = self.written[lane].get(marker_slots[lane])
                if word is None or not word.marker_slot:
                    complete = False
                    continue
                if word.good:
                    fields = marker.decode(word.word)
                    if fields["direction"] == direction:
                        candidates.append((lane, fields["position"], fields["count"]))
                elif self.map_entry[lane] and self.map_entry[lane][0] == direction:
                    candidates.append((lane, self.map_entry[lane][1], self.map_entry[lane][2]))
                    repeats += 1
            count = len(frame["lanes"])
            positions = sorted(position for _, position, _ in candidates)
            complete = (complete and len(candidates) == count
                        and all(entry_count == count for _, _, entry_count in candidates)
                        and positions == list(range(count)))
            # a lane out of the map, or mapped but unlocked since its release into the map, may be joining behind
            # damaged transition markers
            free = [lane for lane in range(4)
                    if (self.map_entry[lane] is None and stopped.get(lane, earliest) <= earliest)
                    or (self.map_entry[lane] is not None and self._unlocked(lane, mapped_at[lane], earliest))]
            if repeats == len(candidates) and free:
                complete = False

            self._unmap(direction)
            if not complete:
                for expected in by_frame[direction].get(frame["frame"], []):
                    expected.status = LOST
                continue
            for lane, position, entry_count in candidates:
                self.map_entry[lane] = (direction, position, entry_count)
                mapped_at[lane] = marker_slots[lane]

            stop = None
            per_lane = framing.words_per_codeword(count)
            for lane in frame["lanes"]:
                first = marker_slots[lane] + 1
                found = self._disruption(lane, first, first + framing.DATA_WORDS - 1)
                if found is None:
                    continue
                slot, cause = found
                offset = slot - first
                if stop is None or offset < stop[0]:
                    stop = (offset, cause, slot)

            for expected in by_frame[direction].get(frame["frame"], []):
                codeword = expected.codeword
                if stop is None:
                    expected.status = REQUIRED
                    continue
                offset, cause, slot = stop
                first_offset = codeword.index * per_lane
                last_offset = first_offset + per_lane - 1
                if cause == "removed":
                    if last_offset < offset - REMOVAL_MARGIN:
                        expected.status = REQUIRED
                    elif first_offset < offset:
                        expected.status = ABANDONED if first_offset <= offset - 1 <= last_offset else MAYBE
                    else:
                        expected.status = LOST
                else:
                    slack = CLEAR_SLACK if cause == "clear" else CORE_FLUSH_SLACK
                    if codeword.last_slot() < slot - RESET_MARGIN:
                        expected.status = REQUIRED
                    elif codeword.first_slot() >= slot + slack:
                        expected.status = LOST
                    else:
                        expected.status = MAYBE
            if stop is not None:
                for lane in frame["lanes"]:
                    stopped[lane] = stop[2]
                self._unmap(direction)

    def _unlocked(self, lane, first, last):
        # an invalid slot or a lane reset after the slot first and before the slot last unlocks the lane
        stream = self.link.lanes[lane]
        if any(reset_lane == lane and first < start < last for reset_lane, start, _ in self.lane_resets):
            return True
        return any(not stream.valid[slot] for slot in range(first + 1, min(last, len(stream))))

    def _unmap(self, direction):
        for lane in range(4):
            if self.map_entry[lane] and self.map_entry[lane][0] == direction:
                self.map_entry[lane] = None

    def _decode(self):
        for direction in (framing.DOWN, framing.UP):
            for expected in self.expected[direction]:
                if expected.status == LOST:
                    continue
                codeword = expected.codeword
                expected.decoded = rs.decode(codeword.received)
                expected.charged = [(codeword.lane_of(index), index, value)
                                    for index, value in expected.decoded.errors]

    def decoded(self, direction):
        return [expected for expected in self.expected[direction] if expected.status == REQUIRED]

    def is_exact(self):
        return all(expected.status in (REQUIRED, LOST)
                   for direction in self.expected for expected in self.expected[direction])

    def lane_codewords(self, lane):
        # decoded codewords in which the lane took part, in the order the counters see them
        taken = []
        for direction in (framing.DOWN, framing.UP):
            for expected in self.decoded(direction):
                codeword = expected.codeword
                if lane in codeword.lanes:
                    position = codeword.lanes.index(lane)
                    charged = sum(1 for charged_lane, _, _ in expected.charged if charged_lane == lane)
                    taken.append((codeword.start[position], charged, expected))
        taken.sort(key=lambda item: item[0])
        return taken

    def window_counts(self, lane, window_length=None):
        length = window_length or self.window_length
        counts = [charged for _, charged, _ in self.lane_codewords(lane)]
        return [sum(counts[start:start + length]) for start in range(0, len(counts) - length + 1, length)]

    def histogram(self, lane, bins, window_length=None, preset=None):
        result = list(preset) if preset else [0] * bins
        for count in self.window_counts(lane, window_length):
            bin_index = min(count, bins - 1)
            result[bin_index] = min(result[bin_index] + 1, (1 << 24) - 1)
        return result

    def first_trigger(self):
        triggers = self.drop_triggers + ([] if self.trigger_slot is None else [self.trigger_slot])
        return min(triggers) if triggers else None

    def trace(self, lane):
        # the first trigger freezes the latest window that started before the end of its wait
        words = self.fifo[lane]
        trigger = self.first_trigger()
        starts = [index for index, word in enumerate(words)
                  if word.marker_slot and word.good and marker.decode(word.word)["transition"]
                  and (trigger is None or word.slot < trigger + TRIGGER_WAIT_SLOTS)]
        if not starts:
            return None
        start = starts[-1]
        first = start - TRACE_PRE_WORDS
        if first + TRACE_ENTRIES > len(words):
            raise ValueError(f"lane {lane}: the traced window is not complete in this case")

        # the records of a lane's latest 16 words are kept, so the words before the marker carry their flags
        # even when their codeword was decoded before the window opened
        flags = {}
        for direction in (framing.DOWN, framing.UP):
            for expected in self.decoded(direction):
                codeword = expected.codeword
                for charged_lane, index, _ in expected.charged:
                    if charged_lane != lane:
                        continue
                    _, slot, symbol_slot = codeword.word_of(index)
                    flags[slot] = flags.get(slot, 0) | (1 << symbol_slot)

        entries = []
        for entry in range(TRACE_ENTRIES):
            position = first + entry
            if position < 0:
                entries.append(None)
                continue
            word = words[position]
            entries.append({
                "word": word.word,
                "marker": word.marker_slot,
                "good": word.good,
                "flags": flags.get(word.slot, 0),
                "slot": word.slot,
            })
        return entries
