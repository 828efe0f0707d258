# ----------------------------------------------------------------------
# test_model.py
# Reference model checks on the specification's examples
# ----------------------------------------------------------------------

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import keta_sfp_model as model  # noqa: E402


def row_of_hits(values, x0=10, y=12):
    energies = [0] * model.PIXELS
    for i, value in enumerate(values):
        energies[model.pixel_index(x0 + i, y)] = value
    return energies


def as_tuples(events):
    return [(model.pixel_position(e.pixel), e.energy, e.shared) for e in events]

# ----------------------------------------------------------------------
# Event examples
# ----------------------------------------------------------------------


def test_single_hit():
    events = model.find_events(row_of_hits([10]))
    assert as_tuples(events) == [((10, 12), 10, False)]


def test_group_10_6_3_drops_the_3():
    events = model.find_events(row_of_hits([10, 6, 3]))
    assert as_tuples(events) == [((10, 12), 16, True)]


def test_group_10_5_9_counts_the_5_twice():
    events = model.find_events(row_of_hits([10, 5, 9]))
    assert as_tuples(events) == [((10, 12), 15, True), ((12, 12), 14, True)]


def test_tie_goes_to_the_earlier_pixel():
    events = model.find_events(row_of_hits([7, 7]))
    assert as_tuples(events) == [((10, 12), 14, True)]


def test_vertical_tie_goes_to_the_row_above():
    energies = [0] * model.PIXELS
    energies[model.pixel_index(4, 7)] = 9
    energies[model.pixel_index(4, 8)] = 9
    assert as_tuples(model.find_events(energies)) == [((4, 7), 18, True)]


def test_sum_saturates_at_15_bits():
    energies = [0] * model.PIXELS
    for x in range(3):
        for y in range(3):
            energies[model.pixel_index(x + 5, y + 5)] = 16383 if (x, y) == (1, 1) else 16000
    events = model.find_events(energies)
    assert as_tuples(events) == [((6, 6), 32767, True)]


def test_corner_window_is_masked():
    energies = [0] * model.PIXELS
    energies[model.pixel_index(31, 31)] = 20
    energies[model.pixel_index(0, 0)] = 20
    events = model.find_events(energies)
    assert as_tuples(events) == [((0, 0), 20, False), ((31, 31), 20, False)]


def test_row_wrap_is_not_a_neighbour():
    energies = [0] * model.PIXELS
    energies[model.pixel_index(31, 3)] = 20
    energies[model.pixel_index(0, 4)] = 30
    events = model.find_events(energies)
    assert [e.shared for e in events] == [False, False]

# ----------------------------------------------------------------------
# Correction and binning
# ----------------------------------------------------------------------


@pytest.mark.parametrize("raw, entry, energy", [
    (1000, model.cal_entry(100, 1024, 0), 900),
    (50,   model.cal_entry(100, 1024, 0), 0),
    (1000, model.cal_entry(100, 2048, 0), 1800),
    (16383, model.cal_entry(0, 4095, 0), 16383),
    (1000, model.cal_entry(100, 1024, 200), 900),
    (150,  model.cal_entry(100, 1024, 51), 0),
    (151,  model.cal_entry(100, 1024, 51), 51),
    (101,  model.cal_entry(100, 512, 0), 0),
])
def test_correction(raw, entry, energy):
    assert model.correct(raw, entry) == energy


def test_binning():
    assert model.bin_of(99, 100, 2) is None
    assert model.bin_of(100, 100, 2) == 0
    assert model.bin_of(107, 100, 2) == 1
    assert model.bin_of(32767, 100, 2) == 31


def test_layout_spreads_a_row_over_all_banks():
    banks = {model.bank_of(model.pixel_index(x, 5)) for x in range(0, 32, 2)}
    assert banks == set(range(8))
    assert model.word_of(model.pixel_index(17, 31), 31) == (31 << 5) | (1 << 4) | (1 << 3) | 7


def test_row_wrap_shares_a_bank_in_rows_3_and_7():
    rows = [y for y in range(model.ROWS - 1)
            if model.bank_of(model.pixel_index(31, y)) == model.bank_of(model.pixel_index(0, y + 1))]
    assert rows == [3, 7, 11, 15, 19, 23, 27]


def test_pairs_eight_apart_share_a_bank():
    for y in range(model.ROWS):
        for k in range(8):
            first, _ = model.pair_pixels(16 * y + k)
            second, _ = model.pair_pixels(16 * y + k + 8)
            assert model.bank_of(first) == model.bank_of(second)

# ----------------------------------------------------------------------
# Records and dump stream
# ----------------------------------------------------------------------


def test_record_format():
    event = model.Event(model.pixel_index(3, 2), 1234, True)
    assert event.record() == (67 << 16) | (1234 << 1) | 1


def test_count_saturates():
    chip = model.Chip()
    chip.counts[9][3] = model.COUNT_MAX - 1
    event = model.Event(9, 40, False)
    chip.base, chip.shift = 28, 2
    assert chip.count_event(event) == 3
    assert chip.count_event(event) == 3
    assert chip.counts[9][3] == model.COUNT_MAX


def test_dump_stream():
    chip = model.Chip()
    chip.counts[5][7] = 42
    words = chip.dump_words()
    assert words[0] == 0x3FF0001
    assert len(words) == 1 + 32768
    assert words[1 + 5 * 32 + 7] == (5 << 16) | 42


def test_frame_counters_and_list():
    chip = model.Chip()
    chip.write_register(model.REG_CONTROL, model.CONTROL_ENABLE | model.CONTROL_LIST_ENABLE)
    chip.write_register(model.REG_BIN_CONFIG, model.bin_config(20, 1))
    chip.calibration = [model.cal_entry(0, 1024, 1)] * model.PIXELS
    raws = [0] * model.PIXELS
    raws[model.pixel_index(8, 8)] = 10
    raws[model.pixel_index(20, 20)] = 30
    chip.process_frame(raws)
    chip.process_frame(raws, pairs_sent=300)
    chip.process_frame(raws, pairs_sent=513)
    assert chip.frame_count == 2
    assert chip.read_register(model.REG_FRAME_ERRORS) == (1 << 16) | 1
    assert chip.event_count == 4
    assert chip.below_base == 2
    assert chip.counts[model.pixel_index(20, 20)][5] == 2
    assert len(chip.records) == 4

# ----------------------------------------------------------------------
# Registers and SPI fields
# ----------------------------------------------------------------------


def test_register_reset_values():
    chip = model.Chip()
    chip.chip_reset()
    for register in model.REGISTERS:
        assert chip.read_register(register.number) == register.reset


def test_bin_config_mask_and_w1c():
    chip = model.Chip()
    chip.write_register(model.REG_BIN_CONFIG, 0xFFFFFFFF)
    assert chip.read_register(model.REG_BIN_CONFIG) == 0x000F7FFF
    chip.spi_write(model.SPACE_HISTOGRAM, 0, 1)
    assert chip.read_register(model.REG_ERRORS) == model.ERRORS_BAD_COMMAND
    chip.write_register(model.REG_ERRORS, model.ERRORS_CAL_REFUSED)
    assert chip.read_register(model.REG_ERRORS) == model.ERRORS_BAD_COMMAND
    chip.write_register(model.REG_ERRORS, model.ERRORS_BAD_COMMAND)
    assert chip.read_register(model.REG_ERRORS) == 0


@pytest.mark.parametrize("read, space, length", [
    (False, model.SPACE_REGISTERS, 56),
    (True, model.SPACE_REGISTERS, 64),
    (True, model.SPACE_CALIBRATION, 168),
    (True, model.SPACE_HISTOGRAM, 64),
])
def test_transaction_lengths(read, space, length):
    assert len(model.spi_bits(read, space, 0x1234, 0xDEADBEEF)) == length


def test_histogram_read_address():
    chip = model.Chip()
    chip.counts[700][19] = 321
    assert chip.spi_read(model.SPACE_HISTOGRAM, model.histogram_address(700, 19)) == 321

# ----------------------------------------------------------------------
# Raw-height floor
# ----------------------------------------------------------------------


def floor_chip(raw_floor, entry=model.cal_entry(0, 1024, 1)):
    chip = model.Chip()
    chip.write_register(model.REG_CONTROL, model.CONTROL_ENABLE | model.CONTROL_LIST_ENABLE)
    chip.write_register(model.REG_RAW_FLOOR, raw_floor)
    chip.calibration = [entry] * model.PIXELS
    return chip


def raws_at(values):
    raws = [0] * model.PIXELS
    for (x, y), raw in values.items():
        raws[model.pixel_index(x, y)] = raw
    return raws


def test_floor_one_height_below_and_one_above_is_read():
    chip = floor_chip(200)
    events = chip.process_frame(raws_at({(10, 3): 150, (11, 3): 250}))
    assert as_tuples(events) == [((11, 3), 400, True)]


def test_floor_both_heights_below_are_no_hit():
    chip = floor_chip(200)
    raws = raws_at({(4, 3): 150, (20, 3): 199, (21, 3): 199, (0, 0): 50, (1, 0): 60})
    assert all(model.correct(raw, chip.calibration[0]) for raw in raws if raw)
    assert chip.process_frame(raws) == []
    assert chip.event_count == 0 and chip.frame_count == 1


def test_floor_skipped_pair_leaves_its_neighbours_alone():
    chip = floor_chip(200)
    raws = raws_at({(10, 3): 150, (11, 3): 250, (12, 3): 180, (10, 4): 100, (11, 4): 0})
    events = chip.process_frame(raws)
    assert as_tuples(events) == [((11, 3), 400, True)]


def test_floor_height_equal_to_floor_is_not_below():
    chip = floor_chip(200)
    events = chip.process_frame(raws_at({(26, 3): 200, (27, 3): 5}))
    assert as_tuples(events) == [((26, 3), 205, True)]


def test_floor_zero_skips_nothing():
    chip = floor_chip(0, model.cal_entry(0, 4095, 0))
    raws = raws_at({(6, 6): 1, (7, 6): 0, (20, 20): 1, (21, 20): 1})
    assert model.frame_energies(raws, chip.calibration, 0) == model.frame_energies(raws, chip.calibration)
    assert as_tuples(chip.process_frame(raws)) == [((6, 6), 3, False), ((20, 20), 6, True)]


def test_floor_register_mask_and_resets():
    chip = model.Chip()
    chip.write_register(model.REG_RAW_FLOOR, 0xFFFFFFFF)
    assert chip.read_register(model.REG_RAW_FLOOR) == 0x3FFF
    chip.write_register(model.REG_CONTROL, model.CONTROL_SOFT_RESET)
    assert chip.read_register(model.REG_RAW_FLOOR) == 0x3FFF
    chip.chip_reset()
    assert chip.read_register(model.REG_RAW_FLOOR) == 0


@pytest.mark.parametrize("entry", [
    model.cal_entry(0, 1024, 0),
    model.cal_entry(0, 1024, 1),
    model.cal_entry(130, 800, 60),
    model.cal_entry(255, 1299, 4),
    model.cal_entry(100, 3, 255),
    model.cal_entry(4095, 4095, 255),
    model.cal_entry(7, 1, 0),
    model.cal_entry(0, 0, 0),
])
def test_lowest_hit_raw_against_every_height(entry):
    hits = [raw for raw in range(model.RAW_MAX + 1) if model.correct(raw, entry)]
    assert model.lowest_hit_raw(entry) == (hits[0] if hits else None)


def test_host_floor_keeps_every_hit():
    rng = random.Random(12)
    calibration = [model.cal_entry(rng.randrange(130, 256), rng.randrange(800, 1300), rng.randrange(4, 60))
                   for _ in range(model.PIXELS)]
    raw_floor = model.host_raw_floor(calibration)
    assert raw_floor > 0
    raws = [rng.choice((0, 0, 0, rng.randrange(raw_floor - 20, raw_floor + 40))) for _ in range(model.PIXELS)]
    assert model.frame_energies(raws, calibration, raw_floor) == model.frame_energies(raws, calibration)
    skipped = [pair for pair in range(model.PAIRS)
               if model.pair_skipped(*(raws[p] for p in model.pair_pixels(pair)), raw_floor)]
    assert len(skipped) > model.PAIRS // 2
