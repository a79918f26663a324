from collections import deque
from dataclasses import dataclass

import numpy as np

# GEOMETRY
MAP_ROWS = 270
MAP_COLUMNS = 480
PITCH = 8
REGION_ROWS = 34
REGION_COLUMNS = 60
KERNEL_SIZE = 16
REGIONS_PER_WORD = 4
WORDS_PER_ROW = 15
WORDS_PER_PLANE = REGION_ROWS * WORDS_PER_ROW
OUTPUT_WORDS_PER_ROW = MAP_COLUMNS // 2
OUTPUT_WORDS_PER_PLANE = REGION_ROWS * OUTPUT_WORDS_PER_ROW

# KERNEL STORE
SLOTS = 36
COLORS = 3
ZONES = 12
TAP_MAX = 4095
INTENSITY_MAX = 65535
PIXEL_MAX = 65535
SRAM_COUNT = 4
SRAM_DEPTH = 256
SRAM_WIDTH = 128
WORDS_PER_SLOT = 6
ROWS_PER_SRAM = KERNEL_SIZE // SRAM_COUNT
ROW_BITS = KERNEL_SIZE * 12

# START CODES
CODE_NONE = 0b00
CODE_ROW = 0b01
CODE_RESERVED = 0b10
CODE_PLANE = 0b11

# ERROR BITS
SHORT_ROW = "SHORT_ROW"
LONG_ROW = "LONG_ROW"
SHORT_PLANE = "SHORT_PLANE"
OUTSIDE_PLANE = "OUTSIDE_PLANE"
RESERVED_CODE = "RESERVED_CODE"
BAD_SLOT = "BAD_SLOT"
ERROR_NAMES = (SHORT_ROW, LONG_ROW, SHORT_PLANE, OUTSIDE_PLANE, RESERVED_CODE, BAD_SLOT)


# ARITHMETIC

def product(intensity, tap):
    return (intensity * tap + 32) >> 6


def output_pixel(total):
    return min((total + 32) >> 6, PIXEL_MAX)


# INPUT WORDS

def pack_input_word(intensities, zone=0, color=0, code=CODE_NONE):
    if len(intensities) != REGIONS_PER_WORD:
        raise ValueError("an input word holds four intensities")
    word = 0
    for index, intensity in enumerate(intensities):
        if not 0 <= intensity <= INTENSITY_MAX:
            raise ValueError(f"intensity {intensity} is not u16")
        word |= intensity << (16 * index)
    word |= (zone & 0xF) << 64
    word |= (color & 0x3) << 68
    word |= (code & 0x3) << 70
    return word


def unpack_input_word(word):
    if not 0 <= word < 1 << 72:
        raise ValueError("an input word is 72 bits")
    intensities = [(word >> (16 * index)) & 0xFFFF for index in range(REGIONS_PER_WORD)]
    zone = (word >> 64) & 0xF
    color = (word >> 68) & 0x3
    code = (word >> 70) & 0x3
    return intensities, zone, color, code


def plane_words(intensity, zone=0, color=0):
    """Input words of one whole plane from a 34 x 60 intensity grid, one zone and color throughout."""
    words = []
    for row in range(REGION_ROWS):
        for index in range(WORDS_PER_ROW):
            if index > 0:
                code = CODE_NONE
            elif row == 0:
                code = CODE_PLANE
            else:
                code = CODE_ROW
            first = REGIONS_PER_WORD * index
            values = [int(intensity[row][column]) for column in range(first, first + REGIONS_PER_WORD)]
            words.append(pack_input_word(values, zone, color, code))
    return words


# ZONE TABLE

def reset_zone_table():
    return [color * ZONES + zone for color in range(COLORS) for zone in range(ZONES)]


def lookup_slot(zone_table, color, zone):
    """Return (slot, out_of_range). Color 3 or zone 12..15 falls back to slot 0."""
    if color >= COLORS or zone >= ZONES:
        return 0, True
    return zone_table[color * ZONES + zone], False


def check_zone_table(zone_table):
    if len(zone_table) != COLORS * ZONES:
        raise ValueError("the zone table has 36 entries")
    for entry in zone_table:
        if not 0 <= entry < SLOTS:
            raise ValueError(f"zone table entry {entry} is not a slot")


# KERNEL MEMORY LAYOUT

def check_slots(slots):
    taps = np.asarray(slots, dtype=np.int64)
    if taps.shape != (SLOTS, KERNEL_SIZE, KERNEL_SIZE):
        raise ValueError("the kernel store is 36 slots of 16 x 16 taps")
    if taps.min() < 0 or taps.max() > TAP_MAX:
        raise ValueError("kernel taps are u12")
    return taps


def slots_to_srams(slots):
    """Four SRAM images (4 x 256 words of 128 bits) holding the kernel store."""
    taps = check_slots(slots)
    srams = [[0] * SRAM_DEPTH for _ in range(SRAM_COUNT)]
    for sram in range(SRAM_COUNT):
        for slot in range(SLOTS):
            block = 0
            for quarter in range(ROWS_PER_SRAM):
                kernel_row = ROWS_PER_SRAM * sram + quarter
                for tap in range(KERNEL_SIZE):
                    block |= int(taps[slot, kernel_row, tap]) << (ROW_BITS * quarter + 12 * tap)
            for offset in range(WORDS_PER_SLOT):
                address = WORDS_PER_SLOT * slot + offset
                srams[sram][address] = (block >> (SRAM_WIDTH * offset)) & ((1 << SRAM_WIDTH) - 1)
    return srams


def srams_to_slots(srams):
    """Kernel store slots[s][r][n] read back from four SRAM images. Words 216..255 are ignored."""
    slots = [[[0] * KERNEL_SIZE for _ in range(KERNEL_SIZE)] for _ in range(SLOTS)]
    for sram in range(SRAM_COUNT):
        for slot in range(SLOTS):
            block = 0
            for offset in range(WORDS_PER_SLOT):
                block |= srams[sram][WORDS_PER_SLOT * slot + offset] << (SRAM_WIDTH * offset)
            for quarter in range(ROWS_PER_SRAM):
                kernel_row = ROWS_PER_SRAM * sram + quarter
                for tap in range(KERNEL_SIZE):
                    slots[slot][kernel_row][tap] = (block >> (ROW_BITS * quarter + 12 * tap)) & 0xFFF
    return slots


# OUTPUT WORDS

def pack_output_word(pixels):
    """pixels[k][r] is map column 2w+k, map row 8i+r."""
    word = 0
    for k in range(2):
        for r in range(PITCH):
            word |= int(pixels[k][r]) << (16 * (PITCH * k + r))
    return word


def unpack_output_word(word):
    return [[(word >> (16 * (PITCH * k + r))) & 0xFFFF for r in range(PITCH)] for k in range(2)]


def words_to_map(words):
    """Illumination map (272 x 480, rows 270 and 271 included) from one plane of output words."""
    if len(words) != OUTPUT_WORDS_PER_PLANE:
        raise ValueError("one plane is 8,160 output words")
    image = np.zeros((REGION_ROWS * PITCH, MAP_COLUMNS), dtype=np.int64)
    for index, word in enumerate(words):
        row, pair = divmod(index, OUTPUT_WORDS_PER_ROW)
        pixels = unpack_output_word(word)
        for k in range(2):
            image[PITCH * row:PITCH * (row + 1), 2 * pair + k] = pixels[k]
    return image


# STREAM MODEL

@dataclass(frozen=True)
class WordResult:
    taken: bool
    errors: frozenset
    padded_words: int = 0
    padded_rows: int = 0


class Plane:
    """Pixel sums of one plane, with the zone table and kernels copied at its plane start."""

    def __init__(self, zone_table, slots):
        self.zone_table = list(zone_table)
        self.taps = check_slots(slots).copy()

        # Kernels of the last region row and column reach rows 272..279 and columns 480..487.
        # They are summed here like any other pixel and never read out.
        rows = PITCH * (REGION_ROWS - 1) + KERNEL_SIZE
        columns = PITCH * (REGION_COLUMNS - 1) + KERNEL_SIZE
        self.sums = np.zeros((rows, columns), dtype=np.int64)

    def add_region(self, row, column, intensity, slot):
        products = (intensity * self.taps[slot] + 32) >> 6
        top = PITCH * row
        left = PITCH * column
        self.sums[top:top + KERNEL_SIZE, left:left + KERNEL_SIZE] += products

    def output_row(self, row):
        top = PITCH * row
        band = self.sums[top:top + PITCH, :MAP_COLUMNS]
        pixels = np.minimum((band + 32) >> 6, PIXEL_MAX)

        # Rows 270 and 271 are sent as zero
        for r in range(PITCH):
            if top + r >= MAP_ROWS:
                pixels[r, :] = 0

        words = []
        for pair in range(OUTPUT_WORDS_PER_ROW):
            columns = [pixels[:, 2 * pair + k].tolist() for k in range(2)]
            words.append(pack_output_word(columns))
        return words


class PsfModel:
    """Region port in, illumination words and error events out, one accepted word at a time."""

    def __init__(self, zone_table=None, slots=None):
        self.zone_table = reset_zone_table() if zone_table is None else list(zone_table)
        self.slots = np.zeros((SLOTS, KERNEL_SIZE, KERNEL_SIZE), dtype=np.int64) if slots is None else slots
        self.errors = 0
        self.status = set()
        self.planes_started = 0
        self.planes_completed = 0
        self.plane = None
        self.row = 0
        self.words_in_row = 0
        self.output = deque()

    @property
    def in_plane(self):
        return self.plane is not None

    def feed(self, word):
        intensities, zone, color, code = unpack_input_word(word)
        raised = set()
        taken = False
        padded_words = 0
        padded_rows = 0

        if code == CODE_RESERVED:
            raised.add(RESERVED_CODE)

        elif code == CODE_PLANE:
            if self.in_plane:
                padded_words = self._pad_row()
                padded_rows = self._pad_plane()
                if padded_words:
                    raised.add(SHORT_ROW)
                if padded_rows:
                    raised.add(SHORT_PLANE)
            self._start_plane()
            taken = True

        elif code == CODE_ROW:
            if not self.in_plane:
                raised.add(OUTSIDE_PLANE)
            else:
                last_row = self.row == REGION_ROWS - 1
                padded_words = self._pad_row()
                if padded_words:
                    raised.add(SHORT_ROW)
                if last_row:
                    raised.add(OUTSIDE_PLANE)
                else:
                    self.row += 1
                    self.words_in_row = 0
                    taken = True

        else:
            if not self.in_plane:
                raised.add(OUTSIDE_PLANE)
            elif self.words_in_row == WORDS_PER_ROW:
                raised.add(LONG_ROW)
            else:
                taken = True

        # Only a word that joins the plane looks up a slot, so a dropped word never raises BAD_SLOT
        if taken:
            if self._take(intensities, color, zone):
                raised.add(BAD_SLOT)

        if raised:
            self.errors += 1
            self.status |= raised
        return WordResult(taken, frozenset(raised), padded_words, padded_rows)

    def feed_all(self, words):
        return [self.feed(word) for word in words]

    def take_output(self):
        words = list(self.output)
        self.output.clear()
        return words

    # PLANE STATE

    def _start_plane(self):
        check_zone_table(self.zone_table)
        self.plane = Plane(self.zone_table, self.slots)
        self.planes_started += 1
        self.row = 0
        self.words_in_row = 0

    def _take(self, intensities, color, zone):
        slot, out_of_range = lookup_slot(self.plane.zone_table, color, zone)
        first_column = REGIONS_PER_WORD * self.words_in_row
        for index, intensity in enumerate(intensities):
            self.plane.add_region(self.row, first_column + index, intensity, slot)
        self.words_in_row += 1
        if self.words_in_row == WORDS_PER_ROW:
            self._finish_row()
        return out_of_range

    def _finish_row(self):
        self.output.extend(self.plane.output_row(self.row))
        if self.row == REGION_ROWS - 1:
            self.plane = None
            self.planes_completed += 1

    def _pad_row(self):
        # Padding regions have zero intensity, so they add nothing and need no slot
        missing = WORDS_PER_ROW - self.words_in_row
        if missing:
            self.words_in_row = WORDS_PER_ROW
            self._finish_row()
        return missing

    def _pad_plane(self):
        rows = 0
        while self.in_plane:
            self.row += 1
            self.words_in_row = WORDS_PER_ROW
            self._finish_row()
            rows += 1
        return rows


def run_plane(words, zone_table=None, slots=None):
    """Output words and per-word results of a word list fed to a fresh model."""
    model = PsfModel(zone_table, slots)
    results = model.feed_all(words)
    return model.take_output(), results, model
