# ----------------------------------------------------------------------
# keta_sfp_model.py
# Keta-SFP reference model of the whole chip
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Array and frame sizes
# ----------------------------------------------------------------------

COLUMNS         = 32
ROWS            = 32
PIXELS          = COLUMNS * ROWS
PAIRS           = PIXELS // 2
BINS            = 32
BANKS           = 8
WORDS_PER_BANK  = 1024

RAW_MAX         = (1 << 14) - 1
ENERGY_MAX      = (1 << 14) - 1
EVENT_MAX       = (1 << 15) - 1
COUNT_MAX       = (1 << 16) - 1

DUMP_HEADER     = 0x3FF0001
DUMP_WORDS      = PIXELS * BINS

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

REG_ID            = 0x00
REG_CONTROL       = 0x01
REG_BIN_CONFIG    = 0x02
REG_STATUS        = 0x03
REG_ERRORS        = 0x04
REG_FRAME_COUNT   = 0x05
REG_FRAME_ERRORS  = 0x06
REG_EVENT_COUNT   = 0x07
REG_BELOW_BASE    = 0x08
REG_LIST_DROPS    = 0x09
REG_MBIST_RESULT  = 0x0A
REG_RAW_FLOOR     = 0x0B
REG_DROP_COUNT0   = 0x10

ID_VALUE          = 0x4B535001

CONTROL_ENABLE      = 1 << 0
CONTROL_LIST_ENABLE = 1 << 1
CONTROL_SOFT_RESET  = 1 << 2
CONTROL_DUMP        = 1 << 3
CONTROL_CLEAR       = 1 << 4
CONTROL_MBIST       = 1 << 5
CONTROL_COMMANDS    = CONTROL_SOFT_RESET | CONTROL_DUMP | CONTROL_CLEAR | CONTROL_MBIST

RAW_FLOOR_MASK      = 0x3FFF

ERRORS_CAL_REFUSED  = 1 << 0
ERRORS_REFUSED      = 1 << 1
ERRORS_BAD_COMMAND  = 1 << 2

SPACE_REGISTERS   = 0
SPACE_CALIBRATION = 1
SPACE_HISTOGRAM   = 2

DUMMY_BITS = {SPACE_REGISTERS: 8, SPACE_CALIBRATION: 112, SPACE_HISTOGRAM: 8}


@dataclass(frozen=True)
class Register:
    number: int
    name: str
    access: str
    reset: int
    write_mask: int


# Write masks cover the plain read/write bits only; command bits are
# handled apart because they clear themselves.
REGISTERS = [
    Register(REG_ID,           "ID",           "RO",  ID_VALUE, 0),
    Register(REG_CONTROL,      "CONTROL",      "RW",  0,        CONTROL_ENABLE | CONTROL_LIST_ENABLE),
    Register(REG_BIN_CONFIG,   "BIN_CONFIG",   "RW",  0,        0x000F7FFF),
    Register(REG_STATUS,       "STATUS",       "RO",  0,        0),
    Register(REG_ERRORS,       "ERRORS",       "W1C", 0,        0x7),
    Register(REG_FRAME_COUNT,  "FRAME_COUNT",  "RO",  0,        0),
    Register(REG_FRAME_ERRORS, "FRAME_ERRORS", "RO",  0,        0),
    Register(REG_EVENT_COUNT,  "EVENT_COUNT",  "RO",  0,        0),
    Register(REG_BELOW_BASE,   "BELOW_BASE",   "RO",  0,        0),
    Register(REG_LIST_DROPS,   "LIST_DROPS",   "RO",  0,        0),
    Register(REG_MBIST_RESULT, "MBIST_RESULT", "RO",  0,        0),
    Register(REG_RAW_FLOOR,    "RAW_FLOOR",    "RW",  0,        RAW_FLOOR_MASK),
] + [
    Register(REG_DROP_COUNT0 + n, f"DROP_COUNT{n}", "RO", 0, 0) for n in range(BANKS)
]

# ----------------------------------------------------------------------
# Pixel geometry and memory layout
# ----------------------------------------------------------------------


def pixel_index(x, y):
    return COLUMNS * y + x


def pixel_position(pixel):
    return pixel % COLUMNS, pixel // COLUMNS


def pair_pixels(pair):
    y = pair // 16
    x = 2 * (pair % 16)
    return pixel_index(x, y), pixel_index(x + 1, y)


def bank_of(pixel):
    x, y = pixel_position(pixel)
    return ((x >> 1) & 7) ^ (y & 7)


def word_of(pixel, bin_number):
    x, y = pixel_position(pixel)
    return (y << 5) | (((x >> 4) & 1) << 4) | ((x & 1) << 3) | (bin_number >> 2)


def lane_of(bin_number):
    return bin_number & 3

# ----------------------------------------------------------------------
# Correction
# ----------------------------------------------------------------------


def cal_entry(offset, gain, threshold):
    return ((offset & 0xFFF) << 20) | ((gain & 0xFFF) << 8) | (threshold & 0xFF)


def cal_fields(entry):
    return (entry >> 20) & 0xFFF, (entry >> 8) & 0xFFF, entry & 0xFF


def correct(raw, entry):
    offset, gain, threshold = cal_fields(entry)
    difference = max(raw - offset, 0)
    energy = min((difference * gain) >> 10, ENERGY_MAX)
    if energy >= 1 and energy >= threshold:
        return energy
    return 0


def pair_skipped(raw_even, raw_odd, raw_floor):
    return raw_even < raw_floor and raw_odd < raw_floor


# A skipped pair is not read from the calibration memory, so both of its
# pixels are no hit whatever their entries hold.
def frame_energies(raws, calibration, raw_floor=0):
    energies = [0] * PIXELS
    for pair in range(PAIRS):
        even, odd = pair_pixels(pair)
        if pair_skipped(raws[even], raws[odd], raw_floor):
            continue
        energies[even] = correct(raws[even], calibration[even])
        energies[odd] = correct(raws[odd], calibration[odd])
    return energies


def lowest_hit_raw(entry):
    """Smallest raw height that the entry turns into a hit, or None."""
    offset, gain, threshold = cal_fields(entry)
    if gain == 0:
        return None
    level = max(threshold, 1)
    raw = offset + ((level << 10) + gain - 1) // gain
    return raw if raw <= RAW_MAX else None


def host_raw_floor(entries):
    """RAW_FLOOR at the lowest raw height that any of the entries can turn into a hit."""
    raws = [raw for raw in (lowest_hit_raw(entry) for entry in entries) if raw is not None]
    return min(raws + [RAW_MAX])

# ----------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------


@dataclass(frozen=True)
class Event:
    pixel: int
    energy: int
    shared: bool

    def record(self):
        return (self.pixel << 16) | (self.energy << 1) | int(self.shared)


def neighbours(pixel):
    x, y = pixel_position(pixel)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dx == 0 and dy == 0:
                continue
            nx, ny = x + dx, y + dy
            if 0 <= nx < COLUMNS and 0 <= ny < ROWS:
                yield pixel_index(nx, ny)


def find_events(energies):
    events = []
    for p in range(PIXELS):
        energy = energies[p]
        if energy == 0:
            continue
        hit_neighbours = [q for q in neighbours(p) if energies[q] > 0]
        beaten = any(energies[q] > energy or (energies[q] == energy and q < p)
                     for q in hit_neighbours)
        if beaten:
            continue
        total = energy + sum(energies[q] for q in hit_neighbours)
        events.append(Event(p, min(total, EVENT_MAX), bool(hit_neighbours)))
    return events

# ----------------------------------------------------------------------
# Binning
# ----------------------------------------------------------------------


def bin_of(energy, base, shift):
    if energy < base:
        return None
    return min((energy - base) >> shift, BINS - 1)


def bin_config(base, shift):
    return (base & 0x7FFF) | ((shift & 0xF) << 16)

# ----------------------------------------------------------------------
# SPI transaction bits
# ----------------------------------------------------------------------


def spi_command(read, space):
    return (0x80 if read else 0) | ((space & 3) << 4)


def spi_bits(read, space, address, data=0):
    command = spi_command(read, space)
    head = [(command >> (7 - i)) & 1 for i in range(8)]
    head += [(address >> (15 - i)) & 1 for i in range(16)]
    if read:
        return head + [0] * (DUMMY_BITS[space] + 32)
    return head + [(data >> (31 - i)) & 1 for i in range(32)]


def histogram_address(pixel, bin_number):
    return (pixel << 5) | bin_number


def saturate(value, limit):
    return min(value, limit)

# ----------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------


@dataclass
class Chip:
    """Chip state at frame granularity with bank queues that never overflow."""

    calibration: list = field(default_factory=lambda: [0] * PIXELS)
    counts: list = field(default_factory=lambda: [[0] * BINS for _ in range(PIXELS)])
    control: int = 0
    base: int = 0
    shift: int = 0
    errors: int = 0
    frame_count: int = 0
    short_frames: int = 0
    long_frames: int = 0
    event_count: int = 0
    below_base: int = 0
    list_drops: int = 0
    drop_count: list = field(default_factory=lambda: [0] * BANKS)
    mbist_result: int = 0
    raw_floor: int = 0
    records: list = field(default_factory=list)
    cal_pending: bool = False

    # Resets

    def chip_reset(self):
        self.control = 0
        self.base = 0
        self.shift = 0
        self.errors = 0
        self.mbist_result = 0
        self.raw_floor = 0
        self.cal_pending = False
        self.datapath_reset()

    def datapath_reset(self):
        self.frame_count = 0
        self.short_frames = 0
        self.long_frames = 0
        self.event_count = 0
        self.below_base = 0
        self.list_drops = 0
        self.drop_count = [0] * BANKS

    # Registers

    def read_register(self, number):
        if number == REG_ID:
            return ID_VALUE
        if number == REG_CONTROL:
            return self.control
        if number == REG_BIN_CONFIG:
            return bin_config(self.base, self.shift)
        if number == REG_STATUS:
            return int(self.cal_pending) << 5
        if number == REG_ERRORS:
            return self.errors
        if number == REG_FRAME_COUNT:
            return self.frame_count & 0xFFFFFFFF
        if number == REG_FRAME_ERRORS:
            return (self.long_frames << 16) | self.short_frames
        if number == REG_EVENT_COUNT:
            return self.event_count & 0xFFFFFFFF
        if number == REG_BELOW_BASE:
            return self.below_base
        if number == REG_LIST_DROPS:
            return self.list_drops
        if number == REG_MBIST_RESULT:
            return self.mbist_result
        if number == REG_RAW_FLOOR:
            return self.raw_floor
        if REG_DROP_COUNT0 <= number < REG_DROP_COUNT0 + BANKS:
            return self.drop_count[number - REG_DROP_COUNT0]
        return 0

    def write_register(self, number, value):
        if number == REG_CONTROL:
            self.control = value & (CONTROL_ENABLE | CONTROL_LIST_ENABLE)
            if value & CONTROL_SOFT_RESET:
                self.datapath_reset()
            if value & CONTROL_CLEAR:
                self.clear()
        elif number == REG_BIN_CONFIG:
            self.base = value & 0x7FFF
            self.shift = (value >> 16) & 0xF
        elif number == REG_ERRORS:
            self.errors &= ~value & 0x7
        elif number == REG_RAW_FLOOR:
            self.raw_floor = value & RAW_FLOOR_MASK

    def spi_write(self, space, address, data):
        if space == SPACE_REGISTERS:
            self.write_register(address & 0xFF, data)
        elif space == SPACE_CALIBRATION:
            self.calibration[address & 0x3FF] = data & 0xFFFFFFFF
        else:
            self.errors |= ERRORS_BAD_COMMAND

    def spi_read(self, space, address):
        if space == SPACE_REGISTERS:
            return self.read_register(address & 0xFF)
        if space == SPACE_CALIBRATION:
            return self.calibration[address & 0x3FF]
        if space == SPACE_HISTOGRAM:
            return self.counts[(address >> 5) & 0x3FF][address & 31]
        return 0

    # Histograms

    def clear(self):
        self.counts = [[0] * BINS for _ in range(PIXELS)]

    def count_event(self, event):
        bin_number = bin_of(event.energy, self.base, self.shift)
        if bin_number is None:
            self.below_base = saturate(self.below_base + 1, 0xFFFFFFFF)
            return None
        cell = self.counts[event.pixel]
        cell[bin_number] = saturate(cell[bin_number] + 1, COUNT_MAX)
        return bin_number

    def dump_words(self):
        words = [DUMP_HEADER]
        for p in range(PIXELS):
            for b in range(BINS):
                words.append((p << 16) | self.counts[p][b])
        return words

    # Frames

    def process_frame(self, raws, pairs_sent=PAIRS):
        """Take one frame of raw pulse heights; pairs_sent above 512 makes a long frame."""
        if not self.control & CONTROL_ENABLE:
            return []
        if pairs_sent < PAIRS:
            self.short_frames = saturate(self.short_frames + 1, 0xFFFF)
            return []
        if pairs_sent > PAIRS:
            self.long_frames = saturate(self.long_frames + 1, 0xFFFF)
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        events = find_events(frame_energies(raws, self.calibration, self.raw_floor))
        for event in events:
            self.event_count = (self.event_count + 1) & 0xFFFFFFFF
            self.count_event(event)
            if self.control & CONTROL_LIST_ENABLE:
                self.records.append(event.record())
        return events
