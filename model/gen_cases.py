# ==============================================================================
# gen_cases.py   Generator of the testbench case files
# ==============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import osd_model as model

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FULL_ROWS = model.ROW_LIMIT
FULL_COLUMNS = model.COLUMN_LIMIT


# ------------------------------------------------------------------------------
# Case file writer
# ------------------------------------------------------------------------------

def tag_word(tag, value=0):
    return (tag << 56) | value


class CaseFile:
    def __init__(self, name):
        self.name = name
        self.words = []
        self.lists = [None] * model.COLUMN_LIMIT
        self.bounds = []
        self.windows = 0

    def load(self, lists, columns):
        changed = [index for index in range(columns) if self.lists[index] != lists[index]]
        if not changed:
            return
        first, last = changed[0], changed[-1]
        self.words.append(tag_word(model.TAG_MATRIX, (last - first + 1) | (first << 16)))
        for index in range(first, last + 1):
            self.words.append(lists[index])
            self.lists[index] = lists[index]

    def add(self, label, window, beats=None, last=None, filler=None):
        """Appends one CONFIG/MATRIX/WINDOW/EXPECT/ERRORS group and returns the model's decode."""
        self.words.append(tag_word(model.TAG_CONFIG, window.columns | (window.rows << 16)))
        self.load(window.lists, window.columns)

        if beats is None:
            beats = model.window_beats(window, filler)
        if last is None:
            last = len(beats) - 1
        self.words.append(tag_word(model.TAG_WINDOW, len(beats) | (last << 8)))
        self.words.extend(beats)

        decoded_window, result = model.decode_stream(window.rows, window.columns, window.lists, beats, last)
        self.words.append(tag_word(model.TAG_EXPECT, len(result.beats)))
        self.words.extend(result.beats)
        self.words.append((result.score << 32) | result.result)
        self.words.append(tag_word(model.TAG_ERRORS, result.errors))

        bound = model.cycle_bound(decoded_window, result) if decoded_window else None
        self.bounds.append((self.windows, label, result, bound))
        self.windows += 1
        return result

    def text(self):
        words = self.words + [tag_word(model.TAG_END)]
        return "".join(f"{word:016x}\n" for word in words)


# ------------------------------------------------------------------------------
# Matrix and LLR builders
# ------------------------------------------------------------------------------

def random_column(rng, rows, low=2, high=5, pool=None):
    pool = list(range(rows)) if pool is None else pool
    weight = min(rng.randint(low, high), len(pool))
    return sorted(rng.sample(pool, weight))


def random_lists(rng, rows, columns, low=2, high=5):
    return [model.encode_list(random_column(rng, rows, low, high)) for _ in range(columns)]


def random_llrs(rng, columns, low=-40, high=127):
    return [rng.randint(low, high) for _ in range(columns)]


def error_syndrome(rng, rows, lists, llrs, faults, pool_size=96):
    """Syndrome of a few faults drawn among the least reliable columns."""
    order = model.sort_order(llrs)
    pool = order[: max(faults, min(pool_size, len(order)))]
    syndrome = 0
    for column in rng.sample(pool, faults):
        syndrome ^= model.list_vector(lists[column], rows)
    return syndrome


def arrange(rng, sorted_lists, keys, originals=None):
    """Places columns given in sorted order at original indices so that the sort restores the order."""
    columns = len(sorted_lists)
    if originals is None:
        originals = list(range(columns))
        rng.shuffle(originals)
    originals = list(originals)

    # Equal keys sort by original index, so each run of equal keys is renumbered in ascending order
    start = 0
    while start < columns:
        end = start
        while end < columns and keys[end] == keys[start]:
            end += 1
        originals[start:end] = sorted(originals[start:end])
        start = end

    lists = [0] * model.COLUMN_LIMIT
    llrs = [0] * columns
    for position in range(columns):
        lists[originals[position]] = sorted_lists[position]
        llrs[originals[position]] = keys[position] - 128
    assert model.sort_order(llrs) == originals
    return lists, llrs


def padded(lists):
    return list(lists) + [0] * (model.COLUMN_LIMIT - len(lists))


def random_window(rng, rows, columns, low=2, high=5, faults=4, llr_low=-40, llr_high=127):
    lists = padded(random_lists(rng, rows, columns, low, high))
    llrs = random_llrs(rng, columns, llr_low, llr_high)
    syndrome = error_syndrome(rng, rows, lists, llrs, faults)
    return model.Window(rows, columns, lists, syndrome, llrs)


def fault_window(rng, rows, columns, faults, noise_low=1):
    """Faults get negative LLRs and give the syndrome; other columns lie in noise_low to 127."""
    lists = padded(random_lists(rng, rows, columns))
    llrs = random_llrs(rng, columns, noise_low, 127)
    syndrome = 0
    for column in rng.sample(range(columns), faults):
        llrs[column] = rng.randint(-128, -1)
        syndrome ^= model.list_vector(lists[column], rows)
    return model.Window(rows, columns, lists, syndrome, llrs)


# ------------------------------------------------------------------------------
# Structured windows
# ------------------------------------------------------------------------------

def late_rank_window(rng):
    """Full size; the last row appears only in the least reliable column."""
    last_row = FULL_ROWS - 1
    lists = [model.encode_list(random_column(rng, last_row)) for _ in range(FULL_COLUMNS)]
    llrs = random_llrs(rng, FULL_COLUMNS, -128, 126)
    column = rng.randrange(FULL_COLUMNS - 1)
    lists[column] = model.encode_list(sorted(random_column(rng, last_row, 1, 4) + [last_row]))
    llrs[column] = 127
    syndrome = error_syndrome(rng, FULL_ROWS, lists, llrs, 5)
    return model.Window(FULL_ROWS, FULL_COLUMNS, lists, syndrome, llrs)


def tied_weight_five_window(rng, llr=35):
    lists = random_lists(rng, FULL_ROWS, FULL_COLUMNS, 5, 5)
    llrs = [llr] * FULL_COLUMNS
    syndrome = error_syndrome(rng, FULL_ROWS, lists, llrs, 3)
    return model.Window(FULL_ROWS, FULL_COLUMNS, lists, syndrome, llrs)


def sorted_keys(rng, columns, low=0, high=255):
    return sorted(rng.randint(low, high) for _ in range(columns))


def arranged_window(rng, rows, sorted_lists, keys, faults, originals=None):
    lists, llrs = arrange(rng, sorted_lists, keys, originals)
    syndrome = error_syndrome(rng, rows, lists, llrs, faults)
    return model.Window(rows, len(sorted_lists), lists, syndrome, llrs)


def chain(first_row, length):
    """Columns that pivot on rows first_row + length - 1 down to first_row, each pass one row longer."""
    top = first_row + length
    return [[top - 2 - step, top - 1 - step] for step in range(length - 1)]


def long_pass_window(rng):
    """Full size; bank 0 is built up by a chain, then every bank 1 pivot has 64 targets in bank 0."""
    last_row = FULL_ROWS - 1
    columns = chain(0, 64) + [[63]]
    columns += [[0, row] for row in range(64, last_row)]
    while len(columns) < FULL_COLUMNS - 1:
        columns.append(random_column(rng, last_row))
    columns.append([0, last_row])
    sorted_lists = [model.encode_list(rows) for rows in columns]
    return arranged_window(rng, FULL_ROWS, sorted_lists, sorted_keys(rng, FULL_COLUMNS), 5)


def one_slice_scatter_window(rng):
    """Full size; original columns 0 to 255 all sort into slice 0, five rows each in bank 0."""
    slice_positions = [position for position in range(FULL_COLUMNS) if model.place(position)[0] == 0]
    other_positions = [position for position in range(FULL_COLUMNS) if model.place(position)[0] != 0]
    heavy = list(range(len(slice_positions)))
    light = list(range(len(slice_positions), FULL_COLUMNS))
    rng.shuffle(heavy)
    rng.shuffle(light)

    originals = [0] * FULL_COLUMNS
    sorted_lists = [0] * FULL_COLUMNS
    for position, original in zip(slice_positions, heavy):
        originals[position] = original
        sorted_lists[position] = model.encode_list(sorted(rng.sample(range(model.BANK_ROWS), 5)))
    for position, original in zip(other_positions, light):
        originals[position] = original
        sorted_lists[position] = model.encode_list(random_column(rng, FULL_ROWS))

    # One key per block of eight keeps every tie inside a block
    keys = [2 * (position // model.BLOCK) for position in range(FULL_COLUMNS)]
    return arranged_window(rng, FULL_ROWS, sorted_lists, keys, 4, originals)


def interleaved_chain_window(rng, columns=256):
    """Chains in both row banks taken in turn, so long passes alternate between the banks."""
    low = chain(0, 64)
    high = chain(64, 64)
    built = [rows for pair in zip(low, high) for rows in pair]
    while len(built) < columns:
        built.append(random_column(rng, FULL_ROWS))
    sorted_lists = [model.encode_list(rows) for rows in built]
    return arranged_window(rng, FULL_ROWS, sorted_lists, sorted_keys(rng, columns), 4)


def paired_pivot_window(rng, columns=136):
    """Rows a and a + 64 pivot on consecutive steps, in that order for every a."""
    built = []
    pivoted = []
    for row in range(model.BANK_ROWS):
        for target in (row, row + model.BANK_ROWS):
            extra = rng.sample(pivoted, min(len(pivoted), rng.randint(1, 4)))
            built.append(sorted([target] + extra))
            pivoted.append(target)
    while len(built) < columns:
        built.append(random_column(rng, FULL_ROWS))
    sorted_lists = [model.encode_list(rows) for rows in built]
    return arranged_window(rng, FULL_ROWS, sorted_lists, sorted_keys(rng, columns), 4)


def full_rank_lists(rng, rows, columns):
    """The first rows lists are independent; the rest are random."""
    chosen = []
    basis = {}
    while len(chosen) < rows:
        detectors = random_column(rng, rows)
        vector = model.list_vector(model.encode_list(detectors), rows)
        while vector:
            top = vector.bit_length() - 1
            if top not in basis:
                basis[top] = vector
                chosen.append(detectors)
                break
            vector ^= basis[top]
    chosen += [random_column(rng, rows) for _ in range(columns - rows)]
    return padded([model.encode_list(detectors) for detectors in chosen])


def alternating_llrs(rng, columns):
    first, second = rng.sample(range(-128, 128), 2)
    llrs = [first if column % 2 == 0 else second for column in range(columns // 2)]
    run = 16
    llrs += [first if (column // run) % 2 == 0 else second for column in range(columns - len(llrs))]
    return llrs


def format_window(rng):
    """Ignored fields: rows at or above ROWS, repeated rows, counts 6 and 7, syndrome and LLR padding."""
    rows, columns = 20, 45
    lists = []
    for column in range(columns):
        detectors = random_column(rng, rows)
        if column % 5 == 1:
            detectors.append(rng.randrange(rows, FULL_ROWS))
        if column % 5 == 2 and len(detectors) < 5:
            detectors.append(detectors[0])
        word = model.encode_list(detectors[:5])
        if column % 5 == 3:
            word = model.encode_list(random_column(rng, rows, 5, 5)) | rng.choice((6, 7))
        lists.append(word)
    llrs = random_llrs(rng, columns)
    lists = padded(lists)
    syndrome = error_syndrome(rng, rows, lists, llrs, 3) | (rng.getrandbits(FULL_ROWS) & ~model.row_mask(rows))
    return model.Window(rows, columns, lists, syndrome, llrs)


def rank_deficient_window(rng, rows=16, columns=40):
    """The top row is in no column but is set in the syndrome, so no candidate is valid."""
    lists = padded([model.encode_list(random_column(rng, rows - 1)) for _ in range(columns)])
    llrs = random_llrs(rng, columns)
    syndrome = error_syndrome(rng, rows, lists, llrs, 2) | (1 << (rows - 1))
    return model.Window(rows, columns, lists, syndrome, llrs)


def pivot_sum_syndrome(window):
    """Sum of every pivot column, so the order-zero solution names every pivot row."""
    plain = model.decode(model.Window(window.rows, window.columns, window.lists, 0, window.llrs))
    syndrome = 0
    for column in plain.pivot_column.values():
        syndrome ^= model.list_vector(window.lists[column], window.rows)
    return syndrome


def pivots_first_keys(rng, pivots, columns):
    """Negative keys for the first pivots positions and positive ones after, so order zero wins."""
    low = sorted(rng.randint(0, 127) for _ in range(pivots))
    high = sorted(rng.randint(129, 255) for _ in range(columns - pivots))
    return low + high


def staircase_window(rng):
    """Full size; block k pivots on a new row at its first column, so pivots reach position 1,016."""
    order = [block // 2 + model.BANK_ROWS * (block % 2) for block in range(FULL_ROWS)]
    weights = [0, 1, 2, 3, 4, 5, 0]
    built = []
    for block in range(FULL_ROWS):
        earlier = order[:block]

        # Weight-one pivots in every other block of slice 3
        extra = 0 if block % 8 == 3 else rng.randint(0, 4)
        built.append(sorted([order[block]] + rng.sample(earlier, min(len(earlier), extra))))

        # The first eight dependents are empty, so every candidate keeps every pivot
        for mate in range(1, model.BLOCK):
            if block == 0 or (block == 1 and mate == 1):
                built.append([])
                continue
            pool = order[:block + 1]
            weight = weights[(block + mate) % len(weights)]
            built.append(sorted(rng.sample(pool, min(len(pool), weight))))

    sorted_lists = [model.encode_list(rows) for rows in built]
    lists, llrs = arrange(rng, sorted_lists, sorted_keys(rng, FULL_COLUMNS))
    window = model.Window(FULL_ROWS, FULL_COLUMNS, lists, 0, llrs)
    window.syndrome = pivot_sum_syndrome(window)
    return window


def paired_pivot_sum_window(rng, shift):
    """Rows a and a + 64 pivot on consecutive steps, the last pivot ends the elimination, and the
    correction names all 128 pivots.

    Eight empty lists come first and are the dependents held. Most passes are empty, and every third
    pair starts with a pass of one row, so the steps move against the table's own timing. The first
    pivot of the last pair has a pass of shift rows.
    """
    built = [[] for _ in range(model.HELD_LIMIT)]
    for row in range(model.BANK_ROWS):
        first = [row]
        if row == model.BANK_ROWS - 1:
            first += rng.sample(range(row), shift)
        elif row > 0 and row % 3 == 0:
            first.append(rng.randrange(row))
        built.append(sorted(first))
        built.append([row + model.BANK_ROWS])
    sorted_lists = [model.encode_list(rows) for rows in built]
    lists, llrs = arrange(rng, sorted_lists, sorted_keys(rng, len(built)))
    window = model.Window(FULL_ROWS, len(built), lists, 0, llrs)
    window.syndrome = pivot_sum_syndrome(window)
    return window


def first_row_window(rng, rows=16, columns=40):
    """Slice 0 searches a column whose free rows in rows 0 to 7 are exactly 6 and 7."""
    built = []
    for row in range(rows):
        if row == 6:
            built.append([6, 7])
        elif row == 7:
            built.append([3, 7])
        else:
            built.append(sorted([row] + rng.sample(range(row), min(row, rng.randint(0, 2)))))
    while len(built) < columns:
        built.append(random_column(rng, rows))
    sorted_lists = [model.encode_list(detectors) for detectors in built]
    keys = pivots_first_keys(rng, rows, columns)
    lists, llrs = arrange(rng, sorted_lists, keys)
    window = model.Window(rows, columns, lists, 0, llrs)
    window.syndrome = pivot_sum_syndrome(window)
    return window


def empty_dependent_window(rng, rows=24, columns=40):
    """Slice 3 holds the first eight dependents, d0 an empty list that the winner names."""
    built = [sorted([row] + rng.sample(range(row), min(row, rng.randint(0, 3)))) for row in range(rows)]
    built.append([])
    while len(built) < columns:
        built.append(random_column(rng, rows))
    sorted_lists = [model.encode_list(detectors) for detectors in built]
    keys = pivots_first_keys(rng, rows + 1, columns)
    lists, llrs = arrange(rng, sorted_lists, keys)
    window = model.Window(rows, columns, lists, 0, llrs)
    window.syndrome = pivot_sum_syndrome(window)
    return window


def row_limit_window(rng, rows, extra=12):
    """Full rank below ROWS; every syndrome bit set, and one list in four with a row at or above ROWS."""
    columns = rows + extra
    lists = full_rank_lists(rng, rows, columns)
    for column in range(columns):
        detectors = model.list_rows(lists[column], rows)
        if len(detectors) < 5 and column % 4 == 0:
            detectors.append(rng.randrange(rows, FULL_ROWS))
            lists[column] = model.encode_list(detectors)
    llrs = random_llrs(rng, columns, -60, 127)
    return model.Window(rows, columns, lists, model.row_mask(FULL_ROWS), llrs)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def smoke():
    rng = random.Random(0x5301)
    case = CaseFile("smoke")
    case.add("small random", random_window(rng, 16, 40, faults=2))
    case.add("small random", random_window(rng, 16, 40, faults=3))
    case.add("full faults", fault_window(rng, FULL_ROWS, FULL_COLUMNS, 4))
    return case


def workload():
    rng = random.Random(0x5702)
    case = CaseFile("workload")
    case.add("full faults", fault_window(rng, FULL_ROWS, FULL_COLUMNS, 5))
    case.add("late rank", late_rank_window(rng))
    case.add("full random", random_window(rng, FULL_ROWS, FULL_COLUMNS, faults=6, llr_low=-128))
    case.add("tied weight five", tied_weight_five_window(rng))
    case.add("full faults and noise", fault_window(rng, FULL_ROWS, FULL_COLUMNS, 6, noise_low=-20))
    return case


def review():
    rng = random.Random(0x5203)
    case = CaseFile("review")

    # DR-1 and DR-2
    case.add("DR-1 interleaved chains", interleaved_chain_window(rng))
    case.add("DR-2 paired pivots", paired_pivot_window(rng))

    # DR-3 and DR-4 on one random matrix
    base = random_window(rng, FULL_ROWS, FULL_COLUMNS)
    lists = base.lists

    def keyed(label, llrs, faults=4):
        syndrome = error_syndrome(rng, FULL_ROWS, lists, llrs, faults)
        case.add(label, model.Window(FULL_ROWS, FULL_COLUMNS, lists, syndrome, llrs))

    keyed("DR-3 all keys equal", [-5] * FULL_COLUMNS)
    keyed("DR-3 alternating keys", alternating_llrs(rng, FULL_COLUMNS))
    keyed("DR-4 every LLR 0", [0] * FULL_COLUMNS)
    keyed("DR-4 every LLR +1", [1] * FULL_COLUMNS)
    keyed("DR-4 negative keys", random_llrs(rng, FULL_COLUMNS, -128, -1))
    keyed("DR-4 positive keys", random_llrs(rng, FULL_COLUMNS, 0, 127))

    # DR-5 after a window that held eight dependents
    rows = 16
    lists = full_rank_lists(rng, rows, rows + 7)
    for extra in (0, 1, 7):
        columns = rows + extra
        llrs = random_llrs(rng, columns, -60, 127)
        syndrome = error_syndrome(rng, rows, lists, llrs, 2)
        case.add(f"DR-5 rank plus {extra}", model.Window(rows, columns, lists, syndrome, llrs))

    # DR-7 and the list format
    lists = padded(random_lists(rng, FULL_ROWS, 256, 5, 5))
    llrs = random_llrs(rng, 256)
    case.add("DR-7 weight five", model.Window(FULL_ROWS, 256, lists, error_syndrome(rng, FULL_ROWS, lists, llrs, 4), llrs))
    case.add("list format", format_window(rng), filler=lambda column: rng.getrandbits(8))

    # DR-8
    window = random_window(rng, 16, 40)
    case.add("DR-8 zero syndrome", model.Window(16, 40, window.lists, 0, [127] * 40))
    case.add("DR-8 no valid candidate", rank_deficient_window(rng))
    return case


def stream():
    rng = random.Random(0x5304)
    case = CaseFile("stream")

    window = random_window(rng, 16, 40, faults=2)
    beats = model.window_beats(window)
    case.add("bp_last one beat early", window, beats=beats[:-1])
    case.add("normal after short", random_window(rng, 16, 40, faults=2))

    window = random_window(rng, 16, 40, faults=3)
    beats = model.window_beats(window) + [rng.getrandbits(64), rng.getrandbits(64)]
    case.add("bp_last two beats late", window, beats=beats)
    case.add("normal after long", random_window(rng, 16, 40, faults=2))
    return case


def heavy():
    rng = random.Random(0x4805)
    case = CaseFile("heavy")
    case.add("long passes", long_pass_window(rng))
    case.add("one-slice scatter", one_slice_scatter_window(rng))
    return case


def directed():
    rng = random.Random(0x4406)
    case = CaseFile("directed")

    # ROWS of 16g + 8 separate every row from the row eight above or below it
    for group in range(FULL_ROWS // 16):
        rows = 16 * group + 8
        case.add(f"ROWS {rows}", row_limit_window(rng, rows))

    case.add("first free rows 6 and 7", first_row_window(rng))
    case.add("empty dependent in slice 3", empty_dependent_window(rng))
    for shift in range(8):
        case.add(f"paired pivots, shift {shift % 4}", paired_pivot_sum_window(rng, shift % 4))
    case.add("staircase", staircase_window(rng))
    return case


# Case file name, builder and the bench run that reads it
CASES = [
    ("smoke", smoke, "smoke"),
    ("workload", workload, "workload"),
    ("review", review, "review"),
    ("stream", stream, "stream"),
    ("heavy", heavy, "heavy"),
    ("directed", directed, "review"),
]


def generate(directory=CASE_DIRECTORY, report=True):
    os.makedirs(directory, exist_ok=True)
    index = []
    for name, builder, run in CASES:
        case = builder()
        with open(os.path.join(directory, f"{name}.hex"), "w") as handle:
            handle.write("// Generated by model/gen_cases.py from fixed seeds; do not edit\n")
            handle.write(case.text())
        index.append(f"{name}.hex {run}\n")
        if report:
            for number, label, result, bound in case.bounds:
                figure = bound["total"] if bound else "-"
                print(f"{name:9s} {number:2d}  {label:24s} rank {result.rank:3d}  held {result.held}  "
                      f"winner {result.winner:2d}  beats {len(result.beats):3d}  bound {figure}")
    with open(os.path.join(directory, "index.txt"), "w") as handle:
        handle.write("# Generated by model/gen_cases.py; case file and bench run\n")
        handle.write("".join(index))


if __name__ == "__main__":
    generate()
