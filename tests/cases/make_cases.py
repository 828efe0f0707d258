#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py
# Writes the chip testbench vector files from the model
# ----------------------------------------------------------------------

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import keta_sfp_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF

# ----------------------------------------------------------------------
# Frame descriptions
# ----------------------------------------------------------------------
# The bench builds every pair from the frame table: explicit pixels from
# the pixel table win, pattern pixels (alternate pixels of alternate
# rows) take the next xorshift32 value, every other pixel is 0. An entry
# is sent as many times as its repeat count, and with the jitter flag its
# gap is drawn at random up to the gap field on each repeat. The pause
# flag puts one idle cycle ahead of the second pair of every row.

FLAG_IDLE     = 1 << 0
FLAG_JITTER   = 1 << 1
FLAG_PATTERN  = 1 << 2
FLAG_COLUMN   = 1 << 3
FLAG_ROW      = 1 << 4
FLAG_PAUSE    = 1 << 5


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


class Frame:
    def __init__(self, pairs=model.PAIRS, gap=0, idle=False, pattern=None, sparse=None, role="exact",
                 repeats=1, jitter=False, pause=False):
        self.pairs = pairs
        self.gap = gap
        self.idle = idle
        self.pause = pause
        self.repeats = repeats
        self.jitter = jitter
        self.pattern = pattern
        self.sparse = dict(sparse or {})
        self.role = role

    def raws(self):
        raws = [0] * model.PIXELS
        if self.pattern:
            column, row, seed, low, mask = self.pattern
            state = seed
            for p in range(model.PIXELS):
                x, y = model.pixel_position(p)
                if x % 2 == column and y % 2 == row:
                    state = xorshift32(state)
                    raws[p] = low + (state & mask)
        for p, raw in self.sparse.items():
            raws[p] = raw
        return raws

    def word(self):
        flags = (FLAG_IDLE if self.idle else 0) | (FLAG_JITTER if self.jitter else 0)
        flags |= FLAG_PAUSE if self.pause else 0
        seed = low = mask = 0
        if self.pattern:
            column, row, seed, low, mask = self.pattern
            flags |= FLAG_PATTERN | (FLAG_COLUMN if column else 0) | (FLAG_ROW if row else 0)
        return ((self.repeats << 96) | (seed << 64) | (low << 48) | (mask << 32) | (flags << 24)
                | (self.gap << 12) | self.pairs)


def pattern_frame(rng, low=400, mask=0x1FFF, gap=0, role="exact", phase=None):
    seed = rng.randrange(1, 1 << 32)
    column, row = phase if phase else (rng.randrange(2), rng.randrange(2))
    return Frame(gap=gap, pattern=(column, row, seed, low, mask), role=role)

# ----------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------
# Event roles: exact (listed, counted, binned), optional (any of the
# three may be missing), absent (never seen), cleared (listed and
# counted, binned counts wiped), during (listed and counted, binned
# count may or may not survive), droppable (may be left out of the list
# while a dump holds records back).


class Expectation:
    def __init__(self, base, shift, list_enable):
        self.base = base
        self.shift = shift
        self.list_enable = list_enable
        self.raw_floor = 0
        self.records = []
        self.low = {}
        self.high = {}
        self.counter_low = {}
        self.counter_high = {}
        for number in (model.REG_FRAME_COUNT, model.REG_FRAME_ERRORS, model.REG_EVENT_COUNT,
                       model.REG_BELOW_BASE, model.REG_LIST_DROPS):
            self.counter_low[number] = 0
            self.counter_high[number] = 0
        for n in range(model.BANKS):
            self.counter_low[model.REG_DROP_COUNT0 + n] = 0
            self.counter_high[model.REG_DROP_COUNT0 + n] = 0

    def add_counter(self, number, low, high):
        self.counter_low[number] += low
        self.counter_high[number] += high

    def reset_counters(self):
        for number in self.counter_low:
            self.counter_low[number] = 0
            self.counter_high[number] = 0

    def add_event(self, event, role):
        if role == "absent":
            return
        certain = role != "optional"
        if self.list_enable:
            flags = 2 if role == "optional" else 1 if role == "droppable" else 0
            self.records.append((flags, event.record()))
        self.add_counter(model.REG_EVENT_COUNT, int(certain), 1)
        bin_number = model.bin_of(event.energy, self.base, self.shift)
        if bin_number is None:
            self.add_counter(model.REG_BELOW_BASE, int(certain), 1)
            return
        cell = (event.pixel, bin_number)
        if role in ("exact", "droppable"):
            self.low[cell] = self.low.get(cell, 0) + 1
        if role in ("exact", "droppable", "optional", "during"):
            self.high[cell] = self.high.get(cell, 0) + 1

    def add_frame(self, frame, calibration, role=None, event_role=None, events=None):
        role = role or frame.role
        if role == "ignored":
            return []
        if frame.pairs < model.PAIRS:
            self.add_counter(model.REG_FRAME_ERRORS, 1, 1)
            role = "optional"
        else:
            if frame.pairs > model.PAIRS:
                self.add_counter(model.REG_FRAME_ERRORS, 1 << 16, 1 << 16)
            self.add_counter(model.REG_FRAME_COUNT, 1, 1)
        if events is None:
            events = model.find_events(model.frame_energies(frame.raws(), calibration, self.raw_floor))
        for event in events:
            self.add_event(event, event_role(event) if event_role else role)
        return events

    def add_frames(self, frame, calibration):
        events = None
        for _ in range(frame.repeats):
            events = self.add_frame(frame, calibration, events=events)

    def clear_histograms(self):
        self.low = {}
        self.high = {}

    def hist_table(self):
        cells = sorted(set(self.low) | set(self.high))
        return [(p, b, self.low.get((p, b), 0), self.high.get((p, b), 0)) for p, b in cells]

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------


def write_table(folder, name, digits, entries, script_note):
    if len(entries) > LIMITS[name]:
        raise ValueError(f"{folder.name}/{name} has {len(entries)} entries, the bench holds {LIMITS[name]}")
    path = folder / name
    lines = [f"// Generated by tests/cases/make_cases.py ({script_note}); do not edit",
             f"{len(entries):0{digits}x}"]
    lines += [f"{value:0{digits}x}" for value in entries]
    path.write_text("\n".join(lines) + "\n")


# Table sizes of the bench
LIMITS = {"setup.hex": 15, "cal.hex": 1024, "frames.hex": 63, "pixels.hex": 8191, "records.hex": 4095,
          "hist.hex": 4095, "hist_final.hex": 4095, "counters.hex": 31, "regs.hex": 31}


def write_case(name, setup, calibration_writes, frames, expectation, extra_hist=None, regs=None):
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    note = f"run {name}"
    write_table(folder, "setup.hex", 8, setup, note)
    write_table(folder, "cal.hex", 12, [(p << 32) | entry for p, entry in calibration_writes], note)
    write_table(folder, "frames.hex", 28, [f.word() for f in frames], note)
    sparse = []
    for index, frame in enumerate(frames):
        for p in sorted(frame.sparse):
            sparse.append((index << 24) | (p << 14) | frame.sparse[p])
    write_table(folder, "pixels.hex", 9, sparse, note)
    write_table(folder, "records.hex", 7,
                [(flags << 26) | record for flags, record in expectation.records], note)
    write_table(folder, "hist.hex", 12,
                [(p << 37) | (b << 32) | (low << 16) | high for p, b, low, high in expectation.hist_table()],
                note)
    if extra_hist is not None:
        write_table(folder, "hist_final.hex", 12,
                    [(p << 37) | (b << 32) | (low << 16) | high for p, b, low, high in extra_hist], note)
    counters = [(number << 64) | (expectation.counter_low[number] << 32) | expectation.counter_high[number]
                for number in sorted(expectation.counter_low)]
    write_table(folder, "counters.hex", 18, counters, note)
    if regs is not None:
        write_table(folder, "regs.hex", 18, regs, note)

# ----------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------


def random_calibration(rng, pixels):
    table = {}
    for p in pixels:
        table[p] = model.cal_entry(rng.randrange(0, 256), rng.randrange(800, 1300), rng.randrange(4, 60))
    return table


def unit_calibration(pixels, threshold=1):
    return {p: model.cal_entry(0, 1024, threshold) for p in pixels}


def calibration_list(table):
    calibration = [0] * model.PIXELS
    for p, entry in table.items():
        calibration[p] = entry
    return calibration


def used_pixels(frames):
    pixels = set()
    for frame in frames:
        raws = frame.raws()
        pixels.update(p for p in range(model.PIXELS) if raws[p])
    return sorted(pixels)


def setup_words(base, shift, list_enable, *parameters):
    control = model.CONTROL_ENABLE | (model.CONTROL_LIST_ENABLE if list_enable else 0)
    return [model.bin_config(base, shift), control] + list(parameters)

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------


def case_workload():
    rng = random.Random(101)
    frames = [pattern_frame(rng, gap=4 if i == 0 else 0) for i in range(12)]
    table = random_calibration(rng, range(model.PIXELS))
    calibration = calibration_list(table)
    expectation = Expectation(64, 9, True)
    for frame in frames:
        expectation.add_frame(frame, calibration)
    write_case("workload", setup_words(64, 9, True, 2, 11), sorted(table.items()), frames, expectation)


def sparse_frame(hits, gap=0):
    sparse = {}
    for x, y, raw in hits:
        place(sparse, x, y, raw)
    return Frame(sparse=sparse, gap=gap)


def case_idle():
    # After the idle window every frame, access and reset meets sleeping
    # groups. Frame 0 has a hit in its first pair, frame 1 a single hit,
    # frames 2 to 4 follow a datapath, chip and shifter reset.
    frames = [
        sparse_frame(((0, 0, 500), (20, 10, 700), (5, 25, 900))),
        sparse_frame(((17, 13, 640),)),
        sparse_frame(((3, 0, 300), (30, 30, 800))),
        sparse_frame(((2, 0, 420), (31, 31, 1000))),
        sparse_frame(((9, 9, 555),)),
    ]
    table = {p: model.cal_entry(20, 1024, 8) for p in used_pixels(frames)}
    calibration = calibration_list(table)
    expectation = Expectation(64, 5, True)
    for index, frame in enumerate(frames):
        if index in (2, 3):
            expectation.reset_counters()
        expectation.add_frame(frame, calibration)
    write_case("idle", setup_words(64, 5, True), sorted(table.items()), frames, expectation)


def sparse_random_frame(rng, hits, low=400, high=9000, noise=0, gap=0, idle=False, role="exact"):
    sparse = {}
    for p in rng.sample(range(model.PIXELS), hits + noise):
        sparse[p] = rng.randrange(low, high)
    for p in list(sparse)[hits:]:
        sparse[p] = rng.randrange(1, 120)
    return Frame(gap=gap, idle=idle, sparse=sparse, role=role)


def case_partial():
    rng = random.Random(303)
    frames = [sparse_random_frame(rng, 10, gap=4 if i == 0 else 0) for i in range(12)]
    table = random_calibration(rng, used_pixels(frames))
    for p, entry in table.items():
        offset, gain, threshold = model.cal_fields(entry)
        table[p] = model.cal_entry(max(offset, 130), gain, threshold)
    calibration = calibration_list(table)
    raw_floor = model.host_raw_floor(table.values())
    expectation = Expectation(64, 9, False)
    expectation.raw_floor = raw_floor
    for frame in frames:
        expectation.add_frame(frame, calibration)
    assert expectation.hist_table() == hist_without_floor(frames, calibration, 64, 9)
    write_case("partial", setup_words(64, 9, False, 2, 11, raw_floor), sorted(table.items()), frames, expectation)


def hist_without_floor(frames, calibration, base, shift):
    expectation = Expectation(base, shift, False)
    for frame in frames:
        expectation.add_frame(frame, calibration)
    return expectation.hist_table()


def case_random():
    rng = random.Random(404)
    frames = []
    for i in range(8):
        frames.append(sparse_random_frame(rng, 300, low=300, high=16383, noise=40, gap=4 if i == 0 else 0,
                                          idle=i % 2 == 1))
    table = random_calibration(rng, range(model.PIXELS))
    calibration = calibration_list(table)
    expectation = Expectation(32, 9, True)
    for frame in frames:
        expectation.add_frame(frame, calibration)
    write_case("random", setup_words(32, 9, True), sorted(table.items()), frames, expectation)


def place(sparse, x, y, raw):
    sparse[model.pixel_index(x, y)] = raw


def queue_frames(rng, count, base, shift):
    # Bank 4 takes the last pair of rows 3, 11, 19 and 27 and the first
    # pair of the next row. Events leave the window 17 pairs late, so the
    # pause puts the second event two cycles behind the first, and it waits
    # in its queue for that write while the bank 5 event beside it, with a
    # bin of another word and lane, is binned. The extra bank 4 hit keeps
    # the waiting events three entries apart, so sixteen reach every entry.
    frames = []
    for _ in range(count):
        sparse = {}
        for row in (3, 11, 19, 27):
            waiting_bin = rng.randrange(32)
            beside_bin = waiting_bin ^ rng.choice((0b00101, 0b01010, 0b10111, 0b11110))
            place(sparse, 30, row, energy_in_bin(rng, rng.randrange(32), base, shift))
            place(sparse, 0, row + 1, energy_in_bin(rng, waiting_bin, base, shift))
            place(sparse, 2, row + 1, energy_in_bin(rng, beside_bin, base, shift))
            place(sparse, 6, row + 4, energy_in_bin(rng, rng.randrange(32), base, shift))
            banks = [model.bank_of(model.pixel_index(x, y)) for x, y in ((30, row), (0, row + 1), (2, row + 1))]
            assert banks == [4, 4, 5] and model.bank_of(model.pixel_index(6, row + 4)) == 4
        frame = Frame(sparse=sparse, gap=2, pause=True)
        events = model.find_events(frame.raws())
        assert len(events) == len(sparse) and not any(event.shared for event in events)
        frames.append(frame)
    return frames


def case_shapes():
    # Unit calibration, so each raw value is its energy
    corners = {}
    for x, y in ((0, 0), (31, 0), (0, 31), (31, 31), (15, 0), (0, 14), (31, 17), (20, 31)):
        place(corners, x, y, 40 + x + y)
    for i, raw in enumerate((10, 6, 3)):
        place(corners, 4 + i, 4, raw)
    for i, raw in enumerate((10, 5, 9)):
        place(corners, 12 + i, 4, raw)
    for i, raw in enumerate((7, 7)):
        place(corners, 20 + i, 4, raw)
    place(corners, 26, 3, 9)
    place(corners, 26, 4, 9)
    for x, y, raw in ((4, 9, 30), (4, 10, 20), (5, 10, 25), (6, 10, 50)):
        place(corners, x, y, raw)
    for x, y, raw in ((10, 9, 33), (11, 9, 33), (10, 10, 33), (11, 10, 33)):
        place(corners, x, y, raw)
    for x, y, raw in ((17, 9, 60), (18, 10, 61), (19, 11, 62), (1, 20, 2)):
        place(corners, x, y, raw)
    for x in range(3, 30, 4):
        place(corners, x, 31, 100 + x)
    special = {
        (24, 14): (model.cal_entry(100, 1024, 51), 151),
        (27, 14): (model.cal_entry(100, 1024, 51), 150),
        (24, 17): (model.cal_entry(100, 1024, 0), 100),
        (27, 17): (model.cal_entry(200, 4095, 0), 150),
        (14, 24): (model.cal_entry(3, 1500, 1), 10),
        (17, 24): (model.cal_entry(0, 100, 0), 10),
        (7, 20):  (model.cal_entry(0, 4095, 1), 5000),
        (1, 1):   (model.cal_entry(100, 1024, 200), 250),
    }
    for (x, y), (_, raw) in special.items():
        if (x, y) != (1, 1):
            place(corners, x, y, raw)
    first_row = {}
    for x in range(3, 30, 4):
        place(first_row, x, 0, 120 + x)
    place(first_row, 8, 1, 77)
    gapped = {}
    for x, y, raw in ((9, 12, 16383), (10, 12, 16383), (11, 12, 16383), (9, 13, 16383),
                      (10, 13, 16383), (11, 13, 16383), (9, 14, 16383), (10, 14, 16383), (11, 14, 16383),
                      (25, 25, 16383), (1, 1, 250)):
        place(gapped, x, y, raw)
    short = {}
    for x, y, raw in ((5, 2, 300), (20, 6, 301), (7, 15, 302), (22, 25, 303)):
        place(short, x, y, raw)
    after_short = {}
    for x, y, raw in ((5, 2, 310), (6, 2, 200), (20, 6, 311), (22, 25, 313)):
        place(after_short, x, y, raw)
    long_frame = {}
    place(long_frame, 31, 31, 500)
    place(long_frame, 30, 31, 400)
    after_long = {}
    place(after_long, 0, 0, 501)
    place(after_long, 1, 0, 502)
    disabled = {}
    place(disabled, 16, 16, 1234)
    frames = [
        Frame(sparse=disabled, gap=4, role="ignored"),
        Frame(sparse=corners, gap=8),
        Frame(sparse=first_row, gap=0),
        Frame(sparse=gapped, gap=37, idle=True),
        Frame(sparse=short, pairs=300, gap=0),
        Frame(sparse=after_short, gap=0),
        Frame(sparse=long_frame, pairs=513, gap=3),
        Frame(sparse=after_long, gap=0),
    ]
    frames += queue_frames(random.Random(505), 4, 4, 2)

    # The last two frames carry the same hits, the first with RAW_FLOOR at
    # 200 and the second with it back at 0. Unit calibration makes every
    # skipped pixel one that would have been a hit.
    floor_frame = len(frames)
    floor_hits = {}
    for x, y, raw in ((0, 0, 50), (1, 0, 60), (4, 3, 150), (10, 3, 150), (11, 3, 250), (12, 3, 180),
                      (10, 4, 100), (20, 3, 199), (21, 3, 199), (26, 3, 200), (27, 3, 5), (16, 16, 5000),
                      (8, 20, 199), (9, 20, 3), (8, 21, 201), (30, 31, 10), (31, 31, 300)):
        place(floor_hits, x, y, raw)
    frames += [Frame(sparse=floor_hits, gap=0), Frame(sparse=floor_hits, gap=0)]
    table = unit_calibration(used_pixels(frames))
    for (x, y), (entry, _) in special.items():
        table[model.pixel_index(x, y)] = entry
    calibration = calibration_list(table)
    expectation = Expectation(4, 2, True)
    for index, frame in enumerate(frames):
        expectation.raw_floor = SHAPES_FLOOR if index == floor_frame else 0
        events = expectation.add_frame(frame, calibration)
        if index == floor_frame:
            assert [(model.pixel_position(e.pixel), e.energy, e.shared) for e in events] == [
                ((11, 3), 400, True), ((26, 3), 205, True), ((16, 16), 5000, False), ((8, 21), 201, False),
                ((31, 31), 310, True)]
    write_case("shapes", setup_words(4, 2, True, floor_frame, SHAPES_FLOOR), sorted(table.items()), frames,
               expectation)


SHAPES_FLOOR = 200


def case_spi():
    hits = {}
    for x, y, raw in ((3, 3, 100), (9, 3, 2000), (20, 20, 5000), (30, 28, 16000)):
        place(hits, x, y, raw)
    frames = [Frame(sparse=hits, gap=4)]
    table = unit_calibration(used_pixels(frames))
    calibration = calibration_list(table)
    expectation = Expectation(0, 9, True)
    for frame in frames:
        expectation.add_frame(frame, calibration)
    regs = [(r.number << 64) | (r.reset << 32) | r.write_mask for r in model.REGISTERS]
    write_case("spi", setup_words(0, 9, True), sorted(table.items()), frames, expectation, regs=regs)


def case_calibration():
    # Pixel 800 gets a new entry in frame 3 and uses it from frame 4. The
    # write to pixel 201 is refused. Pixel 901 is changed in frame 8 and
    # uses it from frame 9.
    rng = random.Random(707)
    first_pixel, refused_pixel, third_pixel = 800, 201, 901
    frames = []
    for i in range(10):
        frame = sparse_random_frame(rng, 40, gap=4 if i == 0 else 0)
        frame.sparse[first_pixel] = 0 if i == 3 else 3000
        frame.sparse[refused_pixel] = 3000
        frame.sparse[third_pixel] = 0 if i == 8 else 3000
        for p in (first_pixel, refused_pixel, third_pixel):
            for q in model.neighbours(p):
                frame.sparse.pop(q, None)
        frames.append(frame)
    table = random_calibration(rng, used_pixels(frames))
    old = {p: model.cal_entry(100, 1024, 10) for p in (first_pixel, refused_pixel, third_pixel)}
    new = {first_pixel: model.cal_entry(200, 2048, 10),
           refused_pixel: model.cal_entry(0, 512, 10),
           third_pixel: model.cal_entry(1000, 2048, 10)}
    table.update(old)
    calibration = calibration_list(table)
    expectation = Expectation(64, 9, True)
    for i, frame in enumerate(frames):
        if i == 4:
            calibration[first_pixel] = new[first_pixel]
        if i == 9:
            calibration[third_pixel] = new[third_pixel]
        expectation.add_frame(frame, calibration)
    setup = setup_words(64, 9, True, first_pixel, new[first_pixel], refused_pixel, new[refused_pixel],
                        third_pixel, new[third_pixel], old[refused_pixel])
    write_case("calibration", setup, sorted(table.items()), frames, expectation)


def case_dump():
    # Frames 0 to 3 before the dump, 4 to 7 while it starts, 8 and 9 after
    rng = random.Random(808)
    frames = [sparse_random_frame(rng, 60, gap=4 if i == 0 else 0) for i in range(10)]
    frames[8].gap = 20
    table = random_calibration(rng, used_pixels(frames))
    calibration = calibration_list(table)
    before = Expectation(64, 9, True)
    for frame in frames[:4]:
        before.add_frame(frame, calibration)
    during = Expectation(64, 9, True)
    for frame in frames[:8]:
        during.add_frame(frame, calibration)
    expectation = Expectation(64, 9, True)
    for i, frame in enumerate(frames):
        expectation.add_frame(frame, calibration, role="droppable" if 4 <= i < 8 else "exact")
    # The final table is whole, for the dumps after the traffic. The SPI
    # reads take every step-th entry of it.
    final = expectation.hist_table()
    dump_cells = sorted(set(before.low) | set(during.low))
    expectation.low = {cell: before.low.get(cell, 0) for cell in dump_cells}
    expectation.high = {cell: during.low.get(cell, 0) for cell in dump_cells}
    expectation.counter_low[model.REG_LIST_DROPS] = 0
    expectation.counter_high[model.REG_LIST_DROPS] = sum(1 for flags, _ in expectation.records if flags == 1)
    write_case("dump", setup_words(64, 9, True, 4, 8), sorted(table.items()), frames, expectation,
               extra_hist=final)


def case_clear():
    # Frames 0 and 1 come before the clear, 2 to 19 while it sweeps and 20
    # and 21 after it. The three groups use separate bins of the same words,
    # so a stale write-back shows. One phase of the pattern keeps the
    # calibration to 256 pixels.
    rng = random.Random(909)
    frames = []
    for i in range(22):
        if i < 2:
            low, mask, role = 600, 0x1FF, "cleared"
        elif i < 20:
            low, mask, role = 1700, 0x1FF, "during"
        else:
            low, mask, role = 3000, 0x1FF, "exact"
        frames.append(pattern_frame(rng, low=low, mask=mask, gap=4 if i == 0 else 0, role=role, phase=(1, 0)))
    table = {p: model.cal_entry(rng.randrange(0, 64), 1024, rng.randrange(4, 60)) for p in used_pixels(frames)}
    calibration = calibration_list(table)
    expectation = Expectation(512, 9, False)
    for frame in frames:
        expectation.add_frame(frame, calibration)
    write_case("clear", setup_words(512, 9, False, 2, 20), sorted(table.items()), frames, expectation)


def case_resets():
    # Frame 1 takes a soft reset near pair 290, frame 3 a chip reset near
    # pair 200; hits after those points never count. A second soft reset
    # with no traffic comes just before frame 5.
    def hits(rows, energy_base):
        sparse = {}
        for k, y in enumerate(rows):
            place(sparse, (7 * k + 3) % 32, y, energy_base + 13 * k)
        return sparse

    frames = [
        Frame(sparse=hits(range(2, 30, 3), 400), gap=4),
        Frame(sparse={**hits((2, 4, 6, 8, 10), 500), **hits((24, 26, 28, 30), 600)}, gap=0),
        Frame(sparse=hits(range(1, 31, 3), 700), gap=0),
        Frame(sparse={**hits((2, 4, 6), 800), **hits((16, 20, 24), 900)}, gap=0),
        Frame(sparse=hits(range(0, 32, 4), 1000), gap=0),
        Frame(sparse=hits(range(3, 32, 4), 1100), gap=0),
    ]
    table = unit_calibration(used_pixels(frames), threshold=5)
    calibration = calibration_list(table)
    expectation = Expectation(16, 4, True)

    def before_reset(limit_row):
        return lambda event: "optional" if model.pixel_position(event.pixel)[1] < limit_row else "absent"

    # Frames 6 on: each reset cuts a frame whose two rows before the reset
    # point hold a hit on every even pixel, so the row buffers, queues and
    # list FIFO are full when it strikes, and a probe frame with hits in
    # rows 0 and 1 follows. Then one frame is sent after each of a sweep
    # of datapath resets, from inside the reset to after its end. The
    # reset points share two pairs of rows, which keeps the calibration
    # load short, and the datapath resets come late in their frames,
    # since their 56-bit write starts 284 pairs ahead.
    rng = random.Random(1212)
    chip_points = (16 * 9, 16 * 9 + 7, 16 * 31 + 15)
    soft_points = (16 * 31 + 3, 16 * 31 + 10)
    probe = {}
    for x, y, raw in ((0, 0, 40), (5, 0, 60), (6, 1, 45), (13, 0, 70), (31, 0, 50), (20, 1, 80), (31, 31, 90)):
        place(probe, x, y, raw)

    def flood(point):
        row = point // 16
        sparse = {}
        for y in (row - 2, row - 1):
            for x in range(0, model.COLUMNS, 2):
                place(sparse, x, y, rng.randrange(300, 900))
        if row + 6 < model.ROWS:
            place(sparse, 5, row + 6, 333)
            place(sparse, 20, row + 6, 444)
        return Frame(sparse=sparse, gap=0)

    cut_frames = []
    for point in chip_points + soft_points:
        cut_frames += [flood(point), Frame(sparse=probe, gap=0)]
    sweep = {}
    for x, y, raw in ((0, 0, 70), (9, 14, 71), (30, 31, 72)):
        place(sweep, x, y, raw)
    frames += cut_frames + [Frame(sparse=sweep, gap=0)]
    table = unit_calibration(used_pixels(frames), threshold=5)
    calibration = calibration_list(table)
    expectation = Expectation(16, 4, True)

    expectation.add_frame(frames[0], calibration)
    expectation.add_frame(frames[1], calibration, event_role=before_reset(12))
    expectation.reset_counters()
    expectation.add_frame(frames[2], calibration)
    soft_counters = dict(expectation.counter_low)
    expectation.add_frame(frames[3], calibration, event_role=before_reset(8))
    expectation.reset_counters()
    expectation.add_frame(frames[4], calibration)
    for k, point in enumerate(chip_points + soft_points):
        slack = 0 if point in chip_points else 2
        expectation.add_frame(frames[6 + 2 * k], calibration, event_role=before_reset(point // 16 + 2 + slack))
        expectation.reset_counters()
        expectation.add_frame(frames[7 + 2 * k], calibration)
    sweep_events = expectation.add_frame(frames[-1], calibration, role="optional")
    for _ in range(SWEEP_STEPS - 1):
        expectation.add_frame(frames[-1], calibration, role="optional")
    expectation.reset_counters()
    expectation.add_frame(frames[5], calibration)

    # Counters read after frame 2 and the reset points go in the set-up table
    setup = setup_words(16, 4, True, soft_counters[model.REG_FRAME_COUNT], soft_counters[model.REG_EVENT_COUNT],
                        *chip_points, *soft_points, len(sweep_events))
    write_case("resets", setup, sorted(table.items()), frames, expectation)


SWEEP_STEPS = 12


def energy_in_bin(rng, bin_number, base, shift):
    return base + (bin_number << shift) + rng.randrange(1 << shift)


def case_counts():
    # Banks 0 and 4 get both of their pixels in every row, which puts the
    # last pair of rows 3 and 7 (mod 8) and the first pair of the next row
    # in one bank on consecutive cycles. Along each bank's events the lanes
    # alternate between 0 or 1 and 2 or 3, so an update that leaves its
    # queue with the next update's lane lands in a count that stays 0.
    # Entries 0 to 2 run during the clear on odd columns, the rest on even
    # columns. Dumps start at entries 5 and 15 while frames go on. The four
    # heavy cells pass 1,024 counts, one in each lane.
    rng = random.Random(1111)
    base, shift = 64, 5
    dump_entries = (5, 15)
    queue_banks = (0, 4)
    heavy = {(8, 2): 3, (14, 13): 4, (22, 21): 9, (12, 28): 14}
    for (x, y) in heavy:
        assert model.bank_of(model.pixel_index(x, y)) not in queue_banks

    def bank_hits(column_parity):
        sparse = {}
        for bank in queue_banks:
            for y in range(model.ROWS):
                first_pair = (bank ^ y) & 7
                for lane_class, pair in enumerate((first_pair, first_pair + 8)):
                    bin_number = 4 * rng.randrange(8) + 2 * lane_class + rng.randrange(2)
                    place(sparse, 2 * pair + column_parity, y, energy_in_bin(rng, bin_number, base, shift))
        return sparse

    frames = [Frame(sparse=bank_hits(1), gap=31, jitter=True, role="during", repeats=6) for i in range(3)]
    for i in range(27):
        sparse = bank_hits(0)
        for (x, y), bin_number in heavy.items():
            place(sparse, x, y, energy_in_bin(rng, bin_number, base, shift))
        frames.append(Frame(sparse=sparse, gap=31, jitter=True, repeats=42 if i == 26 else 40))

    table = unit_calibration(used_pixels(frames))
    calibration = calibration_list(table)
    for frame in frames:
        events = model.find_events(model.frame_energies(frame.raws(), calibration))
        assert len(events) == len(frame.sparse) and not any(event.shared for event in events)
    before = Expectation(base, shift, False)
    for frame in frames[:dump_entries[0]]:
        before.add_frames(frame, calibration)
    expectation = Expectation(base, shift, False)
    for frame in frames:
        expectation.add_frames(frame, calibration)
    final = expectation.hist_table()
    heavy_cells = []
    for (x, y), bin_number in sorted(heavy.items()):
        pixel = model.pixel_index(x, y)
        count = expectation.low[(pixel, bin_number)]
        assert count >= 1024 and count == expectation.high[(pixel, bin_number)]
        heavy_cells.append((pixel << 21) | (bin_number << 16) | count)
    expectation.low = {cell: before.low.get(cell, 0) for cell in expectation.high}
    setup = setup_words(base, shift, False, *dump_entries, *heavy_cells)
    write_case("counts", setup, sorted(table.items()), frames, expectation, extra_hist=final)


def case_mbist():
    # Frame 0 runs before the self-test and leaves counts in every bank, so
    # each bank's read-data register holds a word that is not a solid
    # pattern. Frame 1 follows the new calibration and clear after it.
    frames = [
        sparse_frame([(2 * bank, 0, 300 + 40 * bank) for bank in range(8)]),
        sparse_frame(((14, 0, 610), (6, 9, 470), (29, 30, 350))),
    ]
    table = {p: model.cal_entry(10, 1024, 4) for p in used_pixels(frames)}
    calibration = calibration_list(table)
    expectation = Expectation(64, 5, False)
    expectation.add_frame(frames[0], calibration)
    read_cells = [(p, b) for p, b, _, _ in expectation.hist_table()]
    assert sorted({model.bank_of(p) for p, _ in read_cells}) == list(range(8))
    expectation.clear_histograms()
    expectation.add_frame(frames[1], calibration)
    setup = setup_words(64, 5, False, *[(p << 5) | b for p, b in read_cells])
    write_case("mbist", setup, sorted(table.items()), frames, expectation)


def main():
    case_workload()
    case_idle()
    case_partial()
    case_random()
    case_shapes()
    case_spi()
    case_calibration()
    case_dump()
    case_clear()
    case_resets()
    case_mbist()
    case_counts()


if __name__ == "__main__":
    main()
