import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model.psf_model import (  # noqa: E402
    CODE_NONE,
    CODE_PLANE,
    CODE_RESERVED,
    CODE_ROW,
    COLORS,
    ERROR_NAMES,
    KERNEL_SIZE,
    REGION_ROWS,
    SLOTS,
    TAP_MAX,
    WORDS_PER_ROW,
    ZONES,
    PsfModel,
    pack_input_word,
    reset_zone_table,
    slots_to_srams,
)

SEED = 11

# One zone-table entry is rewritten over AXI before the first plane
ZONE_ENTRY = 5
ZONE_SLOT = 31

# The first plane has three whole rows and five words of row 3 before the next plane start pads it
SHORT_PLANE_ROWS = 3
SHORT_ROW_WORDS = 5

# The testbench holds this word back until the engine is empty. It keeps the zone of the word
# before it, so it needs no kernel load and shows the broadcast depth.
PAUSE_POSITION = (2, 7)


def intensity(rng):
    choice = rng.random()
    if choice < 0.1:
        return 0
    if choice < 0.2:
        return 65535
    return rng.randint(0, 65535) >> rng.randint(0, 3)


def word(rng, code, color=None, zone=None):
    # A new zone on every word, so every word needs its own kernel load
    color = rng.randrange(COLORS) if color is None else color
    zone = rng.randrange(ZONES) if zone is None else zone
    return pack_input_word([intensity(rng) for _ in range(4)], zone, color, code)


def make_input(rng):
    words = [word(rng, CODE_NONE), word(rng, CODE_RESERVED)]
    pause = 0

    # SHORT FIRST PLANE
    for row in range(SHORT_PLANE_ROWS):
        for index in range(WORDS_PER_ROW):
            code = CODE_NONE if index else (CODE_PLANE if row == 0 else CODE_ROW)
            if (row, index) == PAUSE_POSITION:
                pause = len(words)
                previous = words[-1]
                words.append(word(rng, code, color=(previous >> 68) & 3, zone=(previous >> 64) & 15))
            else:
                words.append(word(rng, code))
        if row == 1:
            words.append(word(rng, CODE_NONE))
    for index in range(SHORT_ROW_WORDS):
        words.append(word(rng, CODE_NONE if index else CODE_ROW))

    # WHOLE SECOND PLANE
    for row in range(REGION_ROWS):
        for index in range(WORDS_PER_ROW):
            code = CODE_NONE if index else (CODE_PLANE if row == 0 else CODE_ROW)
            if (row, index) == (20, 3):
                words.append(word(rng, code, color=3))
            else:
                words.append(word(rng, code))
    return words, pause


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)

    slots = [[[rng.randint(0, TAP_MAX) for _ in range(KERNEL_SIZE)] for _ in range(KERNEL_SIZE)] for _ in range(SLOTS)]
    zone_table = reset_zone_table()
    zone_table[ZONE_ENTRY] = ZONE_SLOT
    words, pause = make_input(rng)

    model = PsfModel(zone_table, slots)
    model.feed_all(words)
    expected = model.take_output()

    srams = slots_to_srams(slots)
    write_hex(out / "input.hex", words, 18)
    write_hex(out / "expected.hex", expected, 64)
    for k, image in enumerate(srams):
        write_hex(out / f"kernel_{k}.hex", image, 32)

    status = sum(1 << (8 + bit) for bit, name in enumerate(ERROR_NAMES) if name in model.status)
    summary = [len(words), len(expected), model.errors, status, model.planes_started, model.planes_completed,
               ZONE_ENTRY, ZONE_SLOT, pause]
    write_hex(out / "summary.hex", summary, 8)
    print(f"{len(words)} input words, {len(expected)} output words, {model.errors} error words, status {status:#x}")


if __name__ == "__main__":
    main()
