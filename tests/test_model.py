"""Hand-worked examples of the reference model, taken from the interface specification."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import wdb_model as model  # noqa: E402

OPEN_MASK = model.make_mask(0x00, 0xFF, 0xFF, 0x00)
EYE_MASK = model.make_mask(0x10, 0xF0, 0x60, 0xA0)
PASS_WORD = [0x40] * 16
FAIL_WORD = [0x40] * 15 + [0xF1]


def pack(samples):
    return sum(sample << (8 * lane) for lane, sample in enumerate(samples))


def record(first=PASS_WORD, rest=PASS_WORD):
    return [model.BusCycle(1, 1, pack(first))] + [model.BusCycle(1, 0, pack(rest)) for _ in range(255)]


def idle(count, start=0):
    return [model.BusCycle(0, start, 0) for _ in range(count)]


def failing():
    return record(first=FAIL_WORD)


def run(bus, control=model.RUN, masks=None, frames=(), tolerance_writes=(), drop_flag_clears=None):
    return model.simulate(masks or [EYE_MASK] * 256, control, bus, frames, tolerance_writes, drop_flag_clears)


# Envelope compare

@pytest.mark.parametrize("sample, fails", [
    (0x0F, True), (0x10, False), (0xF0, False), (0xF1, True),
    (0x5F, False), (0x60, True), (0xA0, True), (0xA1, False),
])
def test_compare_boundaries(sample, fails):
    assert model.sample_fails(sample, EYE_MASK) is fails


def test_empty_bands_and_end_codes():
    empty_by_one = model.make_mask(0x00, 0xFF, 0x81, 0x80)
    assert not model.sample_fails(0x80, empty_by_one)
    assert not model.sample_fails(0x81, empty_by_one)
    assert model.sample_fails(0x80, model.make_mask(0x00, 0xFF, 0x80, 0x80))

    assert not model.sample_fails(0x00, OPEN_MASK)
    assert not model.sample_fails(0xFF, OPEN_MASK)
    assert model.sample_fails(0x00, model.make_mask(0x00, 0xFF, 0x00, 0x05))
    assert model.sample_fails(0xFF, model.make_mask(0x00, 0xFF, 0xFA, 0xFF))
    assert model.sample_fails(0x00, model.make_mask(0x01, 0xFF, 0xFF, 0x00))
    assert model.sample_fails(0xFF, model.make_mask(0x00, 0xFE, 0xFF, 0x00))

    inverted_outer = model.make_mask(0x81, 0x80, 0xFF, 0x00)
    assert all(model.sample_fails(sample, inverted_outer) for sample in range(256))


# Capture flags and counters

def test_single_failing_record():
    result = run(idle(3) + failing())
    assert result.flags == [3 + 255 + 4]
    assert result.counters == {"RECORDS": 1, "KEPT": 1, "DROPPED": 0, "SHORT": 0}
    assert result.records[0].buffer == "A"
    assert result.records[0].taken == 262


def test_passing_record_without_and_with_keep_all():
    assert run(record()).flags == []
    assert run(record()).counters == {"RECORDS": 1, "KEPT": 0, "DROPPED": 0, "SHORT": 0}
    assert run(record(), control=model.RUN | model.KEEP_ALL).flags == [259]


def test_sustained_failures():
    # Buffer A is taken in 259 and free in 1283, so record 5 (choice in 1282) finds none
    result = run([cycle for _ in range(8) for cycle in failing()])
    assert result.flags == [259, 515, 1795]
    assert result.stored == [0, 1, 6]
    assert [item.taken for item in result.accumulation_order] == [259, 1283, 2307]
    assert result.counters == {"RECORDS": 8, "KEPT": 3, "DROPPED": 5, "SHORT": 0}


def test_choice_in_release_cycle():
    bus = [cycle for _ in range(5) for cycle in failing()] + idle(1) + failing()
    result = run(bus)
    assert result.records[5].start == 1281
    assert result.records[5].buffer == "A"
    assert result.flags == [259, 515, 1540]


def test_passing_record_frees_its_buffer():
    result = run(failing() + record() + failing() + failing())
    assert [item.buffer for item in result.records] == ["A", "B", "B", None]
    assert result.flags == [259, 771]
    assert result.counters == {"RECORDS": 4, "KEPT": 2, "DROPPED": 1, "SHORT": 0}


def test_preference_between_free_buffers():
    bus = failing() + idle(2000 - 256) + failing() + idle(4000 - 2256) + record() + failing()
    result = run(bus)
    assert [item.start for item in result.records] == [0, 2000, 4000, 4256]
    assert [item.buffer for item in result.records] == ["A", "B", "A", "A"]
    assert result.flags == [259, 2259, 4515]


# Record framing

def test_abandon_and_ignored_words():
    stray = [model.BusCycle(1, 0, pack(FAIL_WORD)) for _ in range(5)]
    cut = record(first=FAIL_WORD)[:100]
    single = record()[:1]
    full = record(rest=FAIL_WORD)
    full = full[:10] + idle(1, start=1) + full[10:]
    bus = stray + cut + single + full + stray[:3]

    result = run(bus)
    assert [item.outcome for item in result.records] == [model.SHORT, model.SHORT, model.STORED]
    assert result.records[2].start == 106
    assert result.flags == [106 + 256 + 4]
    assert result.counters == {"RECORDS": 1, "KEPT": 1, "DROPPED": 0, "SHORT": 2}
    assert result.image[0][0x40 >> 2] == 16
    assert result.image[1][0x40 >> 2] == 15
    assert result.image[1][0xF1 >> 2] == 1
    assert result.image[2][0xF1 >> 2] == 1


def test_abandoned_failing_records_are_never_kept():
    bus = record(first=FAIL_WORD)[:255] + record()[:1] + record()
    result = run(bus, control=model.RUN)
    assert result.counters == {"RECORDS": 1, "KEPT": 0, "DROPPED": 0, "SHORT": 2}
    assert result.flags == []


# Image, extrema and frame

def test_saturation():
    bus = []
    for _ in range(17):
        bus += record() + idle(1024 - 256)
    result = run(bus, control=model.RUN | model.KEEP_ALL)
    assert result.flags == [259 + 1024 * index for index in range(17)]
    assert result.image[7][0x40 >> 2] == 255
    assert sum(result.image[7]) == 255

    fifteen = run(bus[:15 * 1024], control=model.RUN | model.KEEP_ALL)
    assert fifteen.image[7][0x40 >> 2] == 240


def test_empty_columns():
    words = run(record() + failing()[:30]).frame()
    assert len(words) == 2112
    assert set(words[:2048]) == {0}
    assert set(words[2048:]) == {0x00FF00FF00FF00FF}


def test_frame_word_layout():
    masks = [OPEN_MASK] * 256
    masks[1] = model.make_mask(0x00, 0xFE, 0xFF, 0x00)
    columns = [[0x80] * 16 for _ in range(256)]
    columns[0] = [4 * lane for lane in range(16)]
    columns[1] = [0xFF] * 16
    columns[5] = [0x20] * 8 + [0x21] * 8
    bus = [model.BusCycle(1, int(column == 0), pack(columns[column])) for column in range(256)]

    words = run(bus, masks=masks).frame()
    assert words[0] == 0x0101010101010101
    assert words[1] == 0x0101010101010101
    assert words[2] == 0
    assert words[8 * 1 + 7] == 0x1000000000000000
    assert words[8 * 2 + 4] == 0x10
    assert words[8 * 5 + 1] == 0x10
    assert words[2048] == 0x80808080FFFF3C00
    assert words[2049] == 0x8080808021208080
    assert words[2111] == 0x8080808080808080


def test_frame_hold_takes_older_full_buffer_first():
    bus = [cycle for _ in range(8) for cycle in failing()]
    result = run(bus, frames=[(300, 3000)])
    assert result.stored == [0, 1, 6]
    assert [(item.index, item.buffer, item.taken) for item in result.accumulation_order] == [
        (0, "A", 259), (1, "B", 3000), (6, "A", 4024)]
    assert result.frame_images[0][0][0][0x40 >> 2] == 15
    assert result.image[0][0x40 >> 2] == 30


# Readout word timing

def always(cycle):
    return True


def stall(first, length):
    return lambda cycle: not first <= cycle < first + length


def test_readout_with_ready_held_high():
    valid, taken = model.readout_timing(100, always)
    assert valid == taken
    assert valid[:3] == [119, 120, 121]
    assert valid[2047] == 100 + 19 + 2047
    assert valid[2048] == 100 + 2070
    assert valid[2048] - valid[2047] - 1 == 3
    assert {valid[word] - valid[word - 1] for word in range(1, 2048)} == {1}
    assert {valid[word] - valid[word - 1] for word in range(2049, 2112)} == {8}
    assert taken[2111] == 100 + 2574


def test_image_resumes_without_gap_after_a_stall():
    for length in (1, 5, 6, 40):
        valid, taken = model.readout_timing(0, stall(119, length))
        assert valid[100] == 119
        assert taken[100] == 119 + length
        assert all(valid[word] == taken[word - 1] + 1 for word in range(1, 2048))


def test_extrema_after_a_stall():
    # Word 2060 turns valid in 2070 + 8 * 12 = 2166 and is held for 24 cycles.
    valid, taken = model.readout_timing(0, stall(2166, 24))
    assert valid[2060] == 2166
    assert [taken[word] - 2166 for word in range(2060, 2066)] == [24, 25, 26, 27, 32, 40]

    # Held for 60 cycles, the five words fetched meanwhile follow one a cycle.
    valid, taken = model.readout_timing(0, stall(2166, 60))
    assert [taken[word] - 2166 for word in range(2060, 2068)] == [60, 61, 62, 63, 64, 65, 68, 76]


def test_step_into_the_extrema_after_a_late_image_stall():
    # Word 2047 turns valid in 2066.
    steps = {}
    for length in (1, 3, 5, 8, 20):
        valid, taken = model.readout_timing(0, stall(2066, length))
        steps[length] = (taken[2047] - 2066, valid[2048] - 2066, valid[2049] - 2066)
    assert steps == {1: (1, 4, 12), 3: (3, 4, 12), 5: (5, 6, 12), 8: (8, 9, 12), 20: (20, 21, 22)}


def test_ready_low_before_the_first_word_changes_nothing():
    steady, _ = model.readout_timing(0, always)
    valid, _ = model.readout_timing(0, stall(0, 19))
    assert valid == steady


# Fail tolerance of the ECO revision

def tolerance(value):
    return model.RUN | (value << model.TOLERANCE_SHIFT)


def failing_samples(count, per_word=1, first_column=0):
    """A record whose failing samples sit per_word to a word from first_column on."""
    columns = [list(PASS_WORD) for _ in range(256)]
    column = first_column
    while count > 0:
        taken = min(per_word, count)
        columns[column][:taken] = [0xF1] * taken
        count -= taken
        column += 1
    return [model.BusCycle(1, int(index == 0), pack(samples)) for index, samples in enumerate(columns)]


@pytest.mark.parametrize("value", [1, 3, 7, 14])
def test_count_at_and_above_the_tolerance(value):
    result = run(failing_samples(value) + idle(1024) + failing_samples(value + 1, per_word=2), control=tolerance(value))
    assert [item.fail_count for item in result.records] == [value, value + 1]
    assert [item.outcome for item in result.records] == [model.PASSED, model.STORED]
    assert result.flags == [256 + 1024 + 255 + 4]


def test_tolerance_fifteen_needs_sixteen_samples():
    bus = failing_samples(15) + failing_samples(16, per_word=3) + failing_samples(16, per_word=16, first_column=9)
    result = run(bus, control=tolerance(15))
    assert [item.fail_count for item in result.records] == [15, 16, 16]
    assert [item.outcome for item in result.records] == [model.PASSED, model.STORED, model.STORED]
    assert result.flags == [256 + 255 + 4, 512 + 255 + 4]


def test_count_saturates_at_sixteen():
    every_sample = [model.BusCycle(1, int(index == 0), pack([0xF1] * 16)) for index in range(256)]
    result = run(every_sample, control=tolerance(15))
    assert result.records[0].fail_count == model.COUNT_LIMIT
    assert result.flags == [259]


def test_failures_in_column_255_only():
    bus = failing_samples(3, per_word=16, first_column=255)
    assert run(bus, control=tolerance(2)).flags == [255 + 4]
    assert run(bus, control=tolerance(3)).flags == []


def test_tolerance_zero_is_the_base():
    bus = failing() + record() + failing_samples(1, first_column=255) + failing_samples(16, per_word=16)
    base = run(bus)
    zero = run(bus, control=tolerance(0), tolerance_writes=[(300, 0)])
    assert zero.flags == base.flags == [259, 771]
    assert zero.counters["DROPPED"] == 1
    assert zero.counters == base.counters
    assert zero.frame() == base.frame()


def test_tolerance_taken_with_the_first_compare():
    # The record starting in 0 takes its tolerance in cycle 3, the next one in 259
    bus = failing_samples(2) + failing_samples(2) + failing_samples(2)
    writes = [(3, 1), (100, 2), (259, 1)]
    result = run(bus, control=tolerance(0), tolerance_writes=writes)
    assert [item.tolerance for item in result.records] == [1, 1, 1]
    assert result.flags == [259, 515]

    late = run(bus, control=tolerance(0), tolerance_writes=[(4, 1), (100, 2), (260, 1)])
    assert [item.tolerance for item in late.records] == [0, 2, 1]
    assert late.flags == [259, 771]


def test_keep_all_with_a_tolerance():
    result = run(record() + failing_samples(5), control=tolerance(9) | model.KEEP_ALL)
    assert [item.failed for item in result.records] == [False, False]
    assert result.flags == [259, 515]


def test_abandoned_record_over_its_tolerance_is_not_kept():
    bus = failing_samples(12, per_word=4)[:200] + failing_samples(4)
    result = run(bus, control=tolerance(4))
    assert [item.outcome for item in result.records] == [model.SHORT, model.PASSED]
    assert result.records[0].failed
    assert result.counters == {"RECORDS": 1, "KEPT": 0, "DROPPED": 0, "SHORT": 1}


# Drop flag of the metal-only revision

SUSTAINED = [cycle for _ in range(8) for cycle in failing()]


def test_drop_flag_set_by_the_first_drop():
    # Record 2 has its column 255 in 767 and is dropped, so the flag reads 1 from 772
    result = run(SUSTAINED, drop_flag_clears=[])
    assert [item.drop for item in result.records if item.drop is not None] == [771, 1027, 1283, 1539, 2051]
    assert result.drop_flag_changes == [(772, 1)]
    assert (result.drop_flag(771), result.drop_flag(772), result.drop_flag(5000)) == (0, 1, 1)


def test_drop_flag_clear_against_a_drop():
    assert run(SUSTAINED, drop_flag_clears=[770]).drop_flag_changes == [(772, 1)]
    assert run(SUSTAINED, drop_flag_clears=[771]).drop_flag_changes == [(772, 1)]
    after = run(SUSTAINED, drop_flag_clears=[772])
    assert after.drop_flag_changes == [(772, 1), (773, 0), (1028, 1)]
    assert (after.drop_flag(773), after.drop_flag(1027), after.drop_flag(1028)) == (0, 0, 1)


def test_drop_flag_stays_clear_without_a_drop():
    bus = failing() + idle(1100) + failing() + record()
    result = run(bus, drop_flag_clears=[300])
    assert result.counters["DROPPED"] == 0
    assert result.drop_flag_changes == []
    assert result.drop_flag(3000) == 0


def test_drop_flag_belongs_to_the_metal_only_revision():
    result = run(SUSTAINED)
    assert result.counters["DROPPED"] == 5
    assert result.drop_flag_changes is None
    with pytest.raises(ValueError):
        result.drop_flag(1000)
