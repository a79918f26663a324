import random
import sys
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import make_vectors  # noqa: E402
from model.psf_model import (  # noqa: E402
    BAD_SLOT,
    CODE_NONE,
    CODE_PLANE,
    CODE_RESERVED,
    CODE_ROW,
    KERNEL_SIZE,
    LONG_ROW,
    OUTPUT_WORDS_PER_PLANE,
    OUTPUT_WORDS_PER_ROW,
    OUTSIDE_PLANE,
    RESERVED_CODE,
    SHORT_PLANE,
    SHORT_ROW,
    SLOTS,
    SRAM_COUNT,
    SRAM_DEPTH,
    PsfModel,
    output_pixel,
    pack_input_word,
    plane_words,
    product,
    run_plane,
    slots_to_srams,
    srams_to_slots,
    unpack_output_word,
    words_to_map,
)

FULL_INTENSITY = 65535
FULL_TAP = 4095


# HELPERS

def blank_grid():
    return np.zeros((34, 60), dtype=np.int64)


def uniform_slots(tap):
    return np.full((SLOTS, KERNEL_SIZE, KERNEL_SIZE), tap, dtype=np.int64)


def plane_map(grid, slots, zone_table=None):
    words, results, model = run_plane(plane_words(grid), zone_table, slots)
    assert model.errors == 0
    return words_to_map(words)


def row_words(row, intensity, count=15, zone=0, color=0):
    first = CODE_PLANE if row == 0 else CODE_ROW
    words = []
    for index in range(count):
        code = first if index == 0 else CODE_NONE
        words.append(pack_input_word([intensity] * 4, zone, color, code))
    return words


def full_plane(intensity=0):
    words = []
    for row in range(34):
        words += row_words(row, intensity)
    return words


def reference_pixel(grid, slot_of_region, slots, map_row, column):
    total = 0
    for i in range(34):
        for j in range(60):
            r = map_row - 8 * i
            n = column - 8 * j
            if 0 <= r < 16 and 0 <= n < 16:
                total += product(int(grid[i][j]), int(slots[slot_of_region(i, j)][r][n]))
    return 0 if map_row >= 270 else output_pixel(total)


# ARITHMETIC AND GEOMETRY

def test_single_region_hand_values():
    slots = np.zeros((SLOTS, 16, 16), dtype=np.int64)
    for r in range(16):
        for n in range(16):
            slots[0][r][n] = 256 * r + 16 * n + 3
    grid = blank_grid()
    grid[0][0] = 50000
    words, _, _ = run_plane(plane_words(grid), None, slots)
    image = words_to_map(words)

    # Tap (0, 0) is 3: 50000*3 + 32 = 150032, >> 6 = 2344. Then 2344 + 32 = 2376, >> 6 = 37.
    assert image[0, 0] == 37
    assert words[0] & 0xFFFF == 37

    # Tap (3, 5) is 851: 50000*851 + 32 = 42550032, >> 6 = 664844 (the product rounds up).
    # Then 664844 + 32 = 664876, >> 6 = 10388. Column 5 is the odd column of word 2.
    assert image[3, 5] == 10388
    assert (words[2] >> (16 * (8 + 3))) & 0xFFFF == 10388

    # Tap (15, 15) is 4083: 50000*4083 + 32 = 204150032, >> 6 = 3189844. Then 3189876 >> 6 = 49841.
    assert image[15, 15] == 49841

    assert image[16, 0] == 0
    assert image[0, 16] == 0
    assert np.count_nonzero(image) == 256


def test_off_map_columns_do_not_alias():
    grid = blank_grid()
    grid[0][59] = FULL_INTENSITY
    image = plane_map(grid, uniform_slots(FULL_TAP))

    # One full-scale product is (65535*4095 + 32) >> 6 = 4193216, and (4193216 + 32) >> 6 = 65519
    assert np.all(image[0:16, 472:480] == 65519)
    assert np.all(image[8:24, 0:8] == 0)
    assert np.count_nonzero(image) == 16 * 8


def test_four_kernels_saturate():
    grid = blank_grid()
    for i in (0, 1):
        for j in (0, 1):
            grid[i][j] = FULL_INTENSITY
    image = plane_map(grid, uniform_slots(FULL_TAP))

    full_product = product(FULL_INTENSITY, FULL_TAP)
    assert full_product == 4193216
    assert 4 * full_product < 1 << 24
    assert np.all(image[8:16, 8:16] == 65535)
    assert image[0, 0] == 65519


def test_rows_270_and_271_are_zero():
    grid = np.full((34, 60), 40000, dtype=np.int64)
    words, _, _ = run_plane(plane_words(grid), None, uniform_slots(2000))
    last_row = words[33 * OUTPUT_WORDS_PER_ROW:]
    assert len(last_row) == OUTPUT_WORDS_PER_ROW
    for word in last_row:
        for column in unpack_output_word(word):
            assert column[6] == 0
            assert column[7] == 0
            assert all(value > 0 for value in column[:6])


def test_random_plane_against_direct_sum():
    rng = random.Random(3)
    slots = [[[rng.randint(0, FULL_TAP) for _ in range(16)] for _ in range(16)] for _ in range(SLOTS)]
    zone_table = [rng.randrange(SLOTS) for _ in range(36)]
    grid = [[rng.randint(0, FULL_INTENSITY) >> 2 for _ in range(60)] for _ in range(34)]
    zone = 5
    color = 2
    image = words_to_map(run_plane(plane_words(grid, zone, color), zone_table, slots)[0])

    slot = zone_table[color * 12 + zone]
    points = [(0, 0), (7, 479), (8, 8), (269, 479), (270, 3), (271, 200), (135, 240)]
    points += [(rng.randrange(272), rng.randrange(480)) for _ in range(40)]
    for map_row, column in points:
        assert image[map_row, column] == reference_pixel(grid, lambda i, j: slot, slots, map_row, column)


def test_one_tap_lsb_changes_the_output():
    grid = blank_grid()
    grid[10][20] = FULL_INTENSITY
    slots = uniform_slots(2000)
    changed = slots.copy()
    changed[0][4][9] += 1
    image = plane_map(grid, slots)
    other = plane_map(grid, changed)

    difference = np.argwhere(image != other)
    assert difference.tolist() == [[8 * 10 + 4, 8 * 20 + 9]]

    wrong = image.copy()
    wrong[84, 169] += 1
    try:
        assert np.array_equal(wrong, image)
    except AssertionError:
        return
    raise AssertionError("a one-LSB error went unseen")


def test_input_word_layout():
    word = pack_input_word([1, 2, 3, 4], zone=5, color=2, code=CODE_ROW)
    assert word == 0x65_0004_0003_0002_0001


# INPUT RULES

def test_short_row_is_padded():
    model = PsfModel(slots=uniform_slots(1000))
    words = row_words(0, 30000, count=10) + row_words(1, 0)
    results = model.feed_all(words)

    assert results[10].errors == {SHORT_ROW}
    assert results[10].taken
    assert results[10].padded_words == 5
    assert model.errors == 1

    model.feed_all(sum((row_words(row, 0) for row in range(2, 34)), []))
    image = words_to_map(model.take_output())
    assert image[0, 8 * 39] > 0
    assert image[0, 8 * 41] == 0
    assert image[0, 8 * 45] == 0
    assert model.planes_completed == 1
    assert model.errors == 1


def test_long_row_word_is_dropped():
    words = full_plane(20000)
    extra = pack_input_word([60000] * 4)
    words.insert(15 * 3 + 15, extra)  # after word 14 of row 3
    output, results, model = run_plane(words, None, uniform_slots(500))
    clean, _, _ = run_plane(full_plane(20000), None, uniform_slots(500))

    assert results[60].errors == {LONG_ROW}
    assert not results[60].taken
    assert model.errors == 1
    assert output == clean


def test_short_plane_is_padded():
    model = PsfModel(slots=uniform_slots(1000))
    words = sum((row_words(row, 10000) for row in range(5)), [])
    model.feed_all(words)
    completed_rows = model.take_output()
    assert len(completed_rows) == 5 * OUTPUT_WORDS_PER_ROW

    result = model.feed(row_words(0, 10000)[0])
    assert result.errors == {SHORT_PLANE}
    assert result.padded_words == 0
    assert result.padded_rows == 29
    first = completed_rows + model.take_output()
    assert len(first) == OUTPUT_WORDS_PER_PLANE
    image = words_to_map(first)
    assert image[39, 100] > 0
    assert np.all(image[48:, :] == 0)

    # Partial row and missing rows in one word raise two bits and one count
    model.feed_all(row_words(0, 10000)[1:] + row_words(1, 10000, count=4))
    result = model.feed(row_words(0, 0)[0])
    assert result.errors == {SHORT_ROW, SHORT_PLANE}
    assert result.padded_words == 11
    assert result.padded_rows == 32
    assert model.errors == 2
    assert model.planes_started == 3
    assert model.planes_completed == 2


def test_short_plane_without_next_plane_start_waits():
    model = PsfModel(slots=uniform_slots(1000))
    words = sum((row_words(row, 10000) for row in range(3)), [])
    model.feed_all(words + row_words(3, 10000, count=5))
    assert model.in_plane
    assert len(model.take_output()) == 3 * OUTPUT_WORDS_PER_ROW

    model.feed(row_words(0, 0)[0])
    assert len(model.take_output()) == 31 * OUTPUT_WORDS_PER_ROW


def test_outside_plane_before_first_plane_start():
    model = PsfModel()
    results = model.feed_all([pack_input_word([1000] * 4), pack_input_word([1000] * 4, code=CODE_ROW)])
    assert [result.errors for result in results] == [{OUTSIDE_PLANE}, {OUTSIDE_PLANE}]
    assert not any(result.taken for result in results)
    assert model.errors == 2
    assert model.planes_started == 0
    assert model.take_output() == []


def test_outside_plane_after_complete_plane():
    model = PsfModel(slots=uniform_slots(100))
    model.feed_all(full_plane(1000))
    assert not model.in_plane
    assert len(model.take_output()) == OUTPUT_WORDS_PER_PLANE

    results = model.feed_all([pack_input_word([1000] * 4), pack_input_word([1000] * 4, code=CODE_ROW)])
    assert [result.errors for result in results] == [{OUTSIDE_PLANE}, {OUTSIDE_PLANE}]
    assert model.errors == 2
    assert model.take_output() == []


def test_row_start_after_short_last_row_completes_plane():
    model = PsfModel(slots=uniform_slots(100))
    words = full_plane(1000)[:-3]
    model.feed_all(words)
    assert len(model.take_output()) == 33 * OUTPUT_WORDS_PER_ROW

    result = model.feed(pack_input_word([1000] * 4, code=CODE_ROW))
    assert result.errors == {SHORT_ROW, OUTSIDE_PLANE}
    assert not result.taken
    assert result.padded_words == 3
    assert model.errors == 1
    assert model.planes_completed == 1
    assert not model.in_plane
    assert len(model.take_output()) == OUTPUT_WORDS_PER_ROW


def test_reserved_code_has_no_other_effect():
    reserved = pack_input_word([65535] * 4, zone=14, color=3, code=CODE_RESERVED)
    words = full_plane(3000)
    words.insert(0, reserved)  # idle
    words.insert(8, reserved)  # inside row 0
    words.insert(17, reserved)  # row 0 full
    words.append(reserved)  # after the plane
    output, results, model = run_plane(words, None, uniform_slots(700))
    clean, _, _ = run_plane(full_plane(3000), None, uniform_slots(700))

    for index in (0, 8, 17, len(words) - 1):
        assert results[index].errors == {RESERVED_CODE}
        assert not results[index].taken
    assert model.errors == 4
    assert model.status == {RESERVED_CODE}
    assert output == clean


def test_bad_color_and_bad_zone_use_slot_zero():
    slots = uniform_slots(4000)
    slots[0][:, :] = 100
    zone_table = list(range(36))

    for zone, color in ((3, 3), (12, 1), (15, 0)):
        model = PsfModel(zone_table, slots)
        words = full_plane(0)
        words[15 * 2 + 1] = pack_input_word([20000] * 4, zone, color, CODE_NONE)  # row 2, regions 4..7
        results = model.feed_all(words)
        assert results[31].errors == {BAD_SLOT}
        assert results[31].taken
        assert model.errors == 1
        image = words_to_map(model.take_output())
        # Map pixel (16, 32) is covered by region (2, 4) alone
        assert image[16, 32] == output_pixel(product(20000, 100))

    model = PsfModel(zone_table, slots)
    words = full_plane(0)
    words[31] = pack_input_word([20000] * 4, 11, 2, CODE_NONE)
    model.feed_all(words)
    assert model.errors == 0
    assert words_to_map(model.take_output())[16, 32] == output_pixel(product(20000, 4000))


def test_zone_table_and_kernels_taken_at_plane_start():
    model = PsfModel(slots=uniform_slots(1000))
    words = full_plane(8000)
    model.feed_all(words[:20])
    model.slots = uniform_slots(3000)
    model.zone_table = [35] * 36
    model.feed_all(words[20:])
    first = model.take_output()
    assert first == run_plane(full_plane(8000), None, uniform_slots(1000))[0]

    model.feed_all(full_plane(8000))
    second = model.take_output()
    assert second == run_plane(full_plane(8000), None, uniform_slots(3000))[0]
    assert first != second


# WORD COUNT

def test_full_plane_word_count():
    output, _, model = run_plane(full_plane(1234), None, uniform_slots(321))
    assert len(output) == 8160
    assert model.planes_started == 1
    assert model.planes_completed == 1


def test_two_planes_back_to_back():
    output, _, model = run_plane(full_plane(1234) + full_plane(4321), None, uniform_slots(321))
    assert len(output) == 16320
    assert model.planes_completed == 2
    assert model.errors == 0


# MEMORY LAYOUT

def test_kernel_memory_round_trip():
    rng = random.Random(11)
    slots = [[[rng.randint(0, FULL_TAP) for _ in range(16)] for _ in range(16)] for _ in range(SLOTS)]
    srams = slots_to_srams(slots)
    assert len(srams) == SRAM_COUNT
    assert all(len(sram) == SRAM_DEPTH for sram in srams)
    assert all(word == 0 for sram in srams for word in sram[216:])
    assert srams_to_slots(srams) == slots


def test_kernel_memory_bit_position():
    slots = np.zeros((SLOTS, 16, 16), dtype=np.int64)
    slots[1][5][2] = 0xABC

    # Row 5 is row 1 of SRAM 1, so bit 192 + 24 = 216 of slot 1, which is bit 88 of word 7
    srams = slots_to_srams(slots)
    assert srams[1][7] == 0xABC << 88
    assert sum(1 for sram in srams for word in sram if word) == 1


# VECTOR FILES

def test_case_files_match_model():
    for name, text in make_vectors.render_plane_a().items():
        path = ROOT / "tests" / "cases" / name
        assert path.read_text() == text, f"{name} is stale, rerun {make_vectors.COMMAND}"

    _, _, words, expected, results, model = make_vectors.build_plane_a()
    assert len(expected) == OUTPUT_WORDS_PER_PLANE
    assert len(words) == 506
    flagged = {index: set(result.errors) for index, result in enumerate(results) if result.errors}
    assert flagged == {266: {SHORT_ROW}, 377: {BAD_SLOT}, 433: {BAD_SLOT}}
    assert all(result.taken for result in results)
    assert model.errors == 3
    assert model.status == {SHORT_ROW, BAD_SLOT}
    assert model.planes_started == 1
    assert model.planes_completed == 1


# PLAIN RUNNER

def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAILED {name}")
            traceback.print_exc(file=sys.stdout)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
