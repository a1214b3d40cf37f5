"""Cycle-level reference model of the capture, accumulation and frame of Subotica-WDB."""

from dataclasses import dataclass, field

COLUMNS = 256
SAMPLES_PER_WORD = 16
IMAGE_ROWS = 64
ROW_SHIFT = 2
ROWS_PER_WORD = 8
CELL_LIMIT = 255
EMPTY_MINIMUM = 0xFF
EMPTY_MAXIMUM = 0x00
IMAGE_WORDS = COLUMNS * IMAGE_ROWS // ROWS_PER_WORD
FRAME_WORDS = IMAGE_WORDS + COLUMNS // 4

CHOICE_LATENCY = 2
OUTCOME_LATENCY = 3
TOLERANCE_LATENCY = 3
FLAG_LATENCY = 4
ACCUMULATE_CYCLES = 1024

FIRST_FETCH_CYCLES = 15
PAIR_FETCH_CYCLES = 2
EXTREMA_FETCH_CYCLES = 8
FETCH_AHEAD_WORDS = 6
IMAGE_WORD_LATENCY = 4
EXTREMA_WORD_LATENCY = 7

RUN = 0x1
KEEP_ALL = 0x2
TOLERANCE_SHIFT = 8
TOLERANCE_MASK = 0xF
COUNT_LIMIT = 16

FREE = "free"
FILLING = "filling"
FULL = "full"
ACCUMULATING = "accumulating"

STORED = "stored"
DROPPED = "dropped"
PASSED = "passed"
SHORT = "short"
OPEN = "open"


def word_samples(data):
    return [(data >> (8 * lane)) & 0xFF for lane in range(SAMPLES_PER_WORD)]


def mask_fields(mask):
    return (mask & 0xFF, (mask >> 8) & 0xFF, (mask >> 16) & 0xFF, (mask >> 24) & 0xFF)


def make_mask(outer_minimum, outer_maximum, inner_low, inner_high):
    return outer_minimum | (outer_maximum << 8) | (inner_low << 16) | (inner_high << 24)


def sample_fails(sample, mask):
    outer_minimum, outer_maximum, inner_low, inner_high = mask_fields(mask)
    if sample < outer_minimum or sample > outer_maximum:
        return True
    return inner_low <= sample <= inner_high


def word_fails(data, mask):
    return any(sample_fails(sample, mask) for sample in word_samples(data))


def word_fail_count(data, mask):
    return sum(1 for sample in word_samples(data) if sample_fails(sample, mask))


def control_tolerance(control):
    return (control >> TOLERANCE_SHIFT) & TOLERANCE_MASK


@dataclass
class BusCycle:
    valid: int
    start: int
    data: int


@dataclass
class Record:
    index: int
    start: int
    words: list = field(default_factory=list)
    word_cycles: list = field(default_factory=list)
    last: int = None
    abandoned: int = None
    fail_count: int = 0
    tolerance: int = 0
    failed: bool = False
    kept: bool = False
    buffer: str = None
    outcome: str = OPEN
    flag: int = None
    drop: int = None
    taken: int = None
    released: int = None
    frame: int = None

    @property
    def complete(self):
        return self.last is not None


@dataclass
class Buffer:
    name: str
    state: str = FREE
    record: Record = None
    full_from: int = None
    free_at: int = None


@dataclass
class Result:
    records: list
    flags: list
    counters: dict
    image: list
    minimum: list
    maximum: list
    accumulation_order: list
    frame_images: list
    drop_flag_changes: list = None

    @property
    def stored(self):
        return [record.index for record in self.records if record.outcome == STORED]

    def drop_flag(self, cycle):
        """STATUS bit 11 of the metal-only revision as a read in this cycle finds it."""
        if self.drop_flag_changes is None:
            raise ValueError("only the metal-only revision has the drop flag: give drop_flag_clears")
        value = 0
        for first, flag in self.drop_flag_changes:
            if first <= cycle:
                value = flag
        return value

    def frame(self, number=-1):
        return frame_words(*self.frame_images[number])


def tolerance_at(cycle, control, tolerance_writes):
    """The tolerance that CONTROL holds in a cycle, after the writes that landed by then."""
    tolerance = control_tolerance(control)
    for landed, value in tolerance_writes:
        if landed <= cycle:
            tolerance = value
    return tolerance


def parse_records(bus, masks, control, tolerance_writes=()):
    """Split the bus into records by the acceptance and abandon rules."""
    records = []
    current = None
    run = bool(control & RUN)
    keep_all = bool(control & KEEP_ALL)

    for cycle, word in enumerate(bus):
        if not (word.valid and run):
            continue

        if word.start:
            if current is not None and not current.complete:
                current.abandoned = cycle
                current.outcome = SHORT
            current = Record(index=len(records), start=cycle)
            current.tolerance = tolerance_at(cycle + TOLERANCE_LATENCY, control, tolerance_writes)
            records.append(current)
        elif current is None or current.complete:
            continue

        column = len(current.words)
        current.words.append(word.data)
        current.word_cycles.append(cycle)
        count = current.fail_count + word_fail_count(word.data, masks[column])
        current.fail_count = min(COUNT_LIMIT, count)
        current.failed = current.fail_count > current.tolerance
        if column == COLUMNS - 1:
            current.last = cycle
            current.kept = current.failed or keep_all

    return records


def schedule_buffers(records, frames=()):
    """Buffer choice, capture flags and accumulator takes, cycle by cycle."""
    buffers = {"A": Buffer("A"), "B": Buffer("B")}

    # The preference between two free buffers starts as if B had the last kept record.
    last_kept_buffer = "B"
    accumulator_free_at = 0
    accumulation_order = []

    choices = {record.start + CHOICE_LATENCY: record for record in records}
    outcomes = {}
    for position, record in enumerate(records):
        if record.complete:
            outcomes.setdefault(record.last + OUTCOME_LATENCY, []).append(record)
        elif record.abandoned is not None:
            # The abandoned buffer is released before the next record's choice.
            following = records[position + 1]
            outcomes.setdefault(following.start + CHOICE_LATENCY, []).append(record)

    last_event = max(list(choices) + list(outcomes) + [resume for _, resume in frames] + [0])
    cycle = 0
    while True:
        pending_full = any(buffer.state == FULL for buffer in buffers.values())
        busy = any(buffer.state == ACCUMULATING for buffer in buffers.values())
        if cycle > last_event and not pending_full and not busy:
            break

        # Accumulation ends
        for buffer in buffers.values():
            if buffer.state == ACCUMULATING and buffer.free_at == cycle:
                buffer.record.released = cycle
                buffer.state = FREE
                buffer.record = None

        # Outcome of the previous record
        for record in outcomes.get(cycle, []):
            buffer = buffers[record.buffer] if record.buffer else None
            if record.outcome == SHORT:
                if buffer is not None:
                    buffer.state = FREE
                    buffer.record = None
                continue
            if record.kept and buffer is not None:
                record.outcome = STORED
                record.flag = record.last + FLAG_LATENCY
                buffer.state = FULL
                buffer.full_from = record.flag
                last_kept_buffer = buffer.name
            elif record.kept:
                record.outcome = DROPPED
                record.drop = record.last + FLAG_LATENCY
            else:
                record.outcome = PASSED
                if buffer is not None:
                    buffer.state = FREE
                    buffer.record = None

        # Accumulator takes the older full buffer
        held = any(request <= cycle < resume for request, resume in frames)
        if accumulator_free_at <= cycle and not held:
            ready = [buffer for buffer in buffers.values()
                     if buffer.state == FULL and buffer.full_from <= cycle]
            if ready:
                buffer = min(ready, key=lambda item: item.full_from)
                buffer.state = ACCUMULATING
                buffer.free_at = cycle + ACCUMULATE_CYCLES
                buffer.record.taken = cycle
                buffer.record.frame = sum(1 for request, _ in frames if request <= cycle)
                accumulator_free_at = buffer.free_at
                accumulation_order.append(buffer.record)

        # Buffer choice of a record start
        record = choices.get(cycle)
        if record is not None:
            free = [name for name, buffer in buffers.items() if buffer.state == FREE]
            if len(free) == 2:
                chosen = "A" if last_kept_buffer == "B" else "B"
            elif free:
                chosen = free[0]
            else:
                chosen = None
            if chosen is not None:
                buffers[chosen].state = FILLING
                buffers[chosen].record = record
            record.buffer = chosen

        cycle += 1

    return accumulation_order


def accumulate(image, minimum, maximum, words):
    for column, data in enumerate(words):
        for sample in word_samples(data):
            row = sample >> ROW_SHIFT
            image[column][row] = min(CELL_LIMIT, image[column][row] + 1)
            minimum[column] = min(minimum[column], sample)
            maximum[column] = max(maximum[column], sample)


def empty_image():
    image = [[0] * IMAGE_ROWS for _ in range(COLUMNS)]
    minimum = [EMPTY_MINIMUM] * COLUMNS
    maximum = [EMPTY_MAXIMUM] * COLUMNS
    return image, minimum, maximum


def frame_words(image, minimum, maximum):
    words = []
    for column in range(COLUMNS):
        for group in range(IMAGE_ROWS // ROWS_PER_WORD):
            word = 0
            for offset in range(ROWS_PER_WORD):
                word |= image[column][ROWS_PER_WORD * group + offset] << (8 * offset)
            words.append(word)

    for quad in range(COLUMNS // 4):
        word = 0
        for offset in range(4):
            column = 4 * quad + offset
            word |= minimum[column] << (16 * offset)
            word |= maximum[column] << (16 * offset + 8)
        words.append(word)

    return words


def drop_flag_changes(drops, clears):
    """Cycles from which STATUS bit 11 of the metal-only revision reads a new value.

    A drop registered in cycle D sets the flag from D + 1. A STATUS write with bit 11 set,
    performed in cycle W, clears it from W + 1, except that a drop in W leaves it set.
    """
    drops = set(drops)
    changes = []
    value = 0
    for cycle in sorted(drops | set(clears)):
        new = 1 if cycle in drops else 0
        if new != value:
            changes.append((cycle + 1, new))
            value = new
    return changes


def simulate(masks, control, bus, frames=(), tolerance_writes=(), drop_flag_clears=None):
    """Run a bus trace from the first cycle after initialization to the idle accumulator.

    Each frame is given as the cycle from which its request is pending in the core
    and the cycle in which the accumulator may take a buffer again, because neither
    the register-port crossing nor the length of a frame is fixed in cycles. The
    last of the returned frame images is the one requested after the bus has ended.

    CONTROL bits 11:8 give the fail tolerance of the ECO revision, 0 in the base. A
    tolerance write is given as the cycle from which CONTROL holds it and its value.

    The metal-only revision adds the sticky drop flag in STATUS bit 11. For it, give
    drop_flag_clears, the cycles in which a STATUS write with bit 11 set is performed, and the
    result then answers drop_flag(cycle). The base and the ECO revision leave it None.
    """
    if len(masks) != COLUMNS:
        raise ValueError("need 256 mask words")
    bus = [word if isinstance(word, BusCycle) else BusCycle(*word) for word in bus]
    frames = sorted(frames)

    records = parse_records(bus, masks, control, sorted(tolerance_writes))
    accumulation_order = schedule_buffers(records, frames)

    frame_images = [empty_image() for _ in range(len(frames) + 1)]
    for record in accumulation_order:
        accumulate(*frame_images[record.frame], record.words)
    image, minimum, maximum = frame_images[-1]

    counters = {
        "RECORDS": sum(1 for record in records if record.complete),
        "KEPT": sum(1 for record in records if record.outcome == STORED),
        "DROPPED": sum(1 for record in records if record.outcome == DROPPED),
        "SHORT": sum(1 for record in records if record.outcome == SHORT),
    }
    flags = sorted(record.flag for record in records if record.flag is not None)
    changes = None
    if drop_flag_clears is not None:
        changes = drop_flag_changes([record.drop for record in records if record.drop is not None], drop_flag_clears)
    return Result(records, flags, counters, image, minimum, maximum, accumulation_order, frame_images, changes)


def readout_timing(start, ready, words=FRAME_WORDS):
    """Cycles in which each frame word turns valid and is taken.

    start is the cycle in which the frame starts, and ready(cycle) gives rd_ready.
    """
    fetched = []
    valid = []
    taken = []
    for word in range(words):
        # A fetch waits until it leaves at most FETCH_AHEAD_WORDS words fetched and not taken.
        last_fetched = word | 1 if word < IMAGE_WORDS else word
        if last_fetched >= FETCH_AHEAD_WORDS:
            free_from = taken[last_fetched - FETCH_AHEAD_WORDS] + 1
        else:
            free_from = 0

        if word == 0:
            fetch = start + FIRST_FETCH_CYCLES
        elif word < IMAGE_WORDS and word % 2:
            fetch = fetched[-1]
        elif word <= IMAGE_WORDS:
            fetch = max(fetched[-1] + PAIR_FETCH_CYCLES, free_from)
        else:
            fetch = max(fetched[-1] + EXTREMA_FETCH_CYCLES, free_from)
        fetched.append(fetch)

        if word >= IMAGE_WORDS:
            earliest = fetch + EXTREMA_WORD_LATENCY
        else:
            earliest = fetch + IMAGE_WORD_LATENCY + word % 2
        cycle = max(earliest, taken[-1] + 1) if taken else earliest
        valid.append(cycle)

        while not ready(cycle):
            cycle += 1
        taken.append(cycle)

    return valid, taken

