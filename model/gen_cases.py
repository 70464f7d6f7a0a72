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
        self.properties = []
        self.notes = []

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

    def expect(self, window, kind, positions, label, **expected):
        """Records a property of one window that check_case confirms from the written file."""
        self.properties.append((window, kind, list(positions), label, expected))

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
# Complement passes
# ------------------------------------------------------------------------------

BANK_MASK = (1 << model.BANK_ROWS) - 1
HALF_BANK = model.BANK_ROWS // 2


def bank_targets(step):
    targets = step.column & ~(1 << step.row)
    return model.popcount(targets & BANK_MASK), model.popcount(targets >> model.BANK_ROWS)


def pass_shape(step):
    """Targets per row bank, complement flags and the pass length of a pivot step."""
    counts = bank_targets(step)
    flags = tuple(count > HALF_BANK for count in counts)
    length = max(min(count, model.BANK_ROWS - count) for count in counts)
    return counts, flags, length


def pivot_numbers(result):
    numbers = {}
    for step in result.steps:
        if step.pivot:
            numbers[step.position] = len(numbers)
    return numbers


def describe_pass(step, number):
    (count0, count1), (flag0, flag1), length = pass_shape(step)
    slice_number = model.place(step.position)[0]
    complemented = {(False, False): "none", (True, False): "bank 0", (False, True): "bank 1",
                    (True, True): "banks 0 and 1"}[(flag0, flag1)]
    return (f"step {step.position} (pivot {number}, slice {slice_number}) row {step.row} "
            f"(bank {step.row // model.BANK_ROWS}): t0 {count0} t1 {count1} complemented {complemented} "
            f"L {length}")


# ------------------------------------------------------------------------------
# Worst-case window
# ------------------------------------------------------------------------------

WORST_SEED = 0x5A17
WORST_SAMPLES = 3000
WORST_ATTEMPTS = 3
WORST_BANK_OF_SLICE = (0, 0, 0, 1)
WORST_SUM_FLOOR = 3800


def worst_position(original):
    """Sorted position of original column j under key (j mod 256) / 8."""
    return 32 * ((original % 256) // 8) + model.BLOCK * (original // 256) + original % model.BLOCK


def bank_pivot_column(rng, reduced, pivoted, samples):
    """Seeded search for the five rows whose reduced column gives the longest pass."""
    heavy = sorted(range(model.BANK_ROWS), key=lambda row: -model.popcount(reduced[row]))[:12]
    best = None
    for trial in range(samples):
        if trial % 3 == 0:
            rows = rng.sample(range(model.BANK_ROWS), 5)
        elif trial % 3 == 1:
            rows = rng.sample(heavy, 5)
        else:
            rows = rng.sample(heavy, 3)
            rows += rng.sample([row for row in range(model.BANK_ROWS) if row not in rows], 2)
        vector = 0
        for row in rows:
            vector ^= reduced[row]
        if not vector & ~pivoted:
            continue
        count = model.popcount(vector) - 1
        score = (min(count, model.BANK_ROWS - count), count > HALF_BANK)
        if best is None or score > best[0]:
            best = (score, sorted(rows), vector)
    return best


def bank_sequence(rng, count, pivot_indices, samples):
    """Weight-five columns of one row bank: pivots from the search, dependents from earlier pivots.

    reduced[j] is the reduced form of unit column j, so a column's reduced vector is the XOR of
    its rows' entries, and a pivot on row r with targets w adds w to every entry with bit r set.
    """
    reduced = [1 << row for row in range(model.BANK_ROWS)]
    pivoted = 0
    pivots = []
    columns = []
    total = 0
    for index in range(count):
        if index in pivot_indices:
            (length, _), rows, vector = bank_pivot_column(rng, reduced, pivoted, samples)
            free = vector & ~pivoted
            row = model.lowest_bit(free)
            targets = vector & ~(1 << row)
            for entry in range(model.BANK_ROWS):
                if (reduced[entry] >> row) & 1:
                    reduced[entry] ^= targets
            pivoted |= 1 << row
            pivots.append(rows)
            columns.append(rows)
            total += length
            continue

        # Dependent: three earlier pivot columns with a weight-five sum, else a copy of one
        rows = None
        for _ in range(200 if len(pivots) >= 3 else 0):
            vector = 0
            for picked in rng.sample(pivots, 3):
                for row in picked:
                    vector ^= 1 << row
            if model.popcount(vector) == 5:
                rows = [row for row in range(model.BANK_ROWS) if (vector >> row) & 1]
                break
        columns.append(rows if rows is not None else list(rng.choice(pivots)))
    return columns, total


def worst_case_window(seed=WORST_SEED, samples=WORST_SAMPLES, attempts=WORST_ATTEMPTS):
    """Full rank at the last column, weight five, and a held scatter run in every slice.

    Column j has key (j mod 256) / 8, so original columns 256s to 256s + 255 sort into slice s,
    and all five detectors of a slice's columns lie in one row bank. Bank 1 (slice 3) takes its
    last pivot at position 1,023.
    """
    rng = random.Random(seed)
    positions = [[], []]
    for position in range(FULL_COLUMNS):
        positions[WORST_BANK_OF_SLICE[model.place(position)[0]]].append(position)

    # Pivot places: bank 0 four at the start then every twelfth, bank 1 every fourth and the last
    pivot_indices = (set(range(4)) | {12 * step for step in range(1, 61)},
                     {4 * step for step in range(63)} | {len(positions[1]) - 1})

    sorted_lists = [0] * FULL_COLUMNS
    for bank in range(2):
        best = None
        for _ in range(attempts):
            columns, total = bank_sequence(rng, len(positions[bank]), pivot_indices[bank], samples)
            if best is None or total > best[1]:
                best = (columns, total)
        for position, rows in zip(positions[bank], best[0]):
            sorted_lists[position] = model.encode_list([model.BANK_ROWS * bank + row for row in rows])

    lists = [0] * FULL_COLUMNS
    llrs = [0] * FULL_COLUMNS
    for original in range(FULL_COLUMNS):
        lists[original] = sorted_lists[worst_position(original)]
        llrs[original] = (original % 256) // model.BLOCK - 128
    window = model.Window(FULL_ROWS, FULL_COLUMNS, lists, 0, llrs)
    window.syndrome = pivot_sum_syndrome(window)
    return window


def worst_case_figures(window, result):
    pivots = [step for step in result.steps if step.pivot]
    lengths = [pass_shape(step)[2] for step in pivots]
    bound = model.cycle_bound(window, result)
    return {
        "sum_length": sum(lengths),
        "long_passes": sum(1 for length in lengths if 30 <= length <= 32),
        "complemented": sum(1 for step in pivots if any(pass_shape(step)[1])),
        "steps": bound["steps"],
        "waits": bound["waits"],
        "scatter": bound["scatter"],
        "bound": bound["total"],
    }


# ------------------------------------------------------------------------------
# Complement windows
# ------------------------------------------------------------------------------

OTHER_BANK_COUNTS = (32, 33, 63, 64, 44, 54)
LOADING_FIRST_BLOCK = 12


def copies(rng, built, count, pool=None):
    """Dependents: copies of columns already built, which reduce to one pivoted row."""
    pool = built if pool is None else pool
    return [list(rng.choice(pool)) for _ in range(count)]


def bank_one_counts_window(rng, columns=160):
    """Bank 1 filled by a chain, then pivots in bank 0 with t1 of 32, 33, 63, 64 and more.

    After the chain, unit column 64 + k reduces to rows 64 + k to 127, so the list {r, 128 - t}
    pivots on row r with exactly t targets in bank 1.
    """
    built = chain(64, 64)
    marks = []
    for row, count in enumerate(OTHER_BANK_COUNTS):
        marks.append((len(built), count))
        built.append([row, 2 * model.BANK_ROWS - count])
    last = len(built)
    built.append([model.BANK_ROWS])
    while len(built) < columns:
        built.append(random_column(rng, model.BANK_ROWS, 3, 5))
    sorted_lists = [model.encode_list(rows) for rows in built]
    return arranged_window(rng, FULL_ROWS, sorted_lists, sorted_keys(rng, columns), 4), marks, last


def bank_zero_counts_window(rng, columns=160):
    """Bank 0 filled by a chain and the pivot of row 63, then pivots in bank 1 with t0 of 32, 33, 63, 64.

    Once row 63 is pivoted, unit column 0 reduces to {63}, unit column k to rows 0 to k - 1 and 63,
    and unit column 63 to all of bank 0.
    """
    built = chain(0, 64)
    built.append([0])
    marks = []
    for offset, count in enumerate(OTHER_BANK_COUNTS):
        row = model.BANK_ROWS + offset
        marks.append((len(built), count))
        if count == 64:
            built.append([row, 63])
        elif count == 63:
            built.append([0, 63, row])
        else:
            built.append([0, count, row])
    while len(built) < columns:
        built.append(random_column(rng, model.BANK_ROWS, 3, 5, pool=list(range(model.BANK_ROWS, FULL_ROWS))))
    sorted_lists = [model.encode_list(rows) for rows in built]
    return arranged_window(rng, FULL_ROWS, sorted_lists, sorted_keys(rng, columns), 4), marks


def loading_window(rng, columns=256):
    """Pivots with all 64 rows of bank 1 set and 21 targets in bank 0, each a few steps after the
    previous block's slice has started a refill, so that slice's window loads across the pass."""
    built = chain(64, 64) + chain(40, 21)
    pivots = list(built)
    places = {8 * block + block % model.BLOCK for block in range(LOADING_FIRST_BLOCK, columns // model.BLOCK)}
    marks = []
    row = 0
    while len(built) < columns:
        if len(built) in places:
            marks.append(len(built))
            built.append([row, 40, model.BANK_ROWS])
            pivots.append(built[-1])
            row += 1
        else:
            built += copies(rng, built, 1, pivots)
    sorted_lists = [model.encode_list(rows) for rows in built]
    return arranged_window(rng, FULL_ROWS, sorted_lists, sorted_keys(rng, columns), 4), marks


def unconfigured_window(rng, rows=100, columns=120):
    """ROWS 100: a chain fills rows 64 to 99, and the complemented passes of bank 1 write rows
    100 to 127. One list in three names a row at or above ROWS, and the syndrome sets such rows."""
    built = chain(64, rows - 64)
    marks = [len(built), len(built) + 1, len(built) + 2]
    built += [[0, 64], [1, 67], [64]]
    while len(built) < columns:
        built.append(random_column(rng, model.BANK_ROWS, 2, 4))
    for index, detectors in enumerate(built):
        if index % 3 == 0 and len(detectors) < 5:
            detectors.append(rng.randrange(rows, FULL_ROWS))
    sorted_lists = [model.encode_list(detectors) for detectors in built]
    lists, llrs = arrange(rng, sorted_lists, sorted_keys(rng, columns))
    syndrome = error_syndrome(rng, rows, lists, llrs, 3) | (rng.getrandbits(FULL_ROWS) & ~model.row_mask(rows))
    return model.Window(rows, columns, lists, syndrome, llrs), marks


def small_rank_window(rng, rows=40, columns=60):
    """ROWS 40: a chain over rows 0 to 39, then the pivot of row 39 with 39 targets, which writes
    the pivot row and the unconfigured rows 40 to 63. Full rank comes at position 39."""
    built = chain(0, rows) + [[0]]
    while len(built) < columns:
        detectors = random_column(rng, rows, 2, 4)
        if len(built) % 2 == 0:
            detectors.append(rng.randrange(rows, FULL_ROWS))
        built.append(detectors)
    sorted_lists = [model.encode_list(detectors) for detectors in built]
    lists, llrs = arrange(rng, sorted_lists, sorted_keys(rng, columns))
    syndrome = error_syndrome(rng, rows, lists, llrs, 3) | (rng.getrandbits(FULL_ROWS) & ~model.row_mask(rows))
    return model.Window(rows, columns, lists, syndrome, llrs), rows


def both_banks_window(rng, columns=136):
    """Chains in both banks taken in turn, then one pivot with t0 63 and t1 64 as the last pivot,
    so both banks end the window complemented. The rest are dependents."""
    low = chain(0, 64)
    high = chain(64, 64)
    built = [rows for pair in zip(low, high) for rows in pair]
    last = len(built)
    built.append([0, model.BANK_ROWS])
    built += copies(rng, built[:last], columns - len(built))
    sorted_lists = [model.encode_list(rows) for rows in built]
    return arranged_window(rng, FULL_ROWS, sorted_lists, sorted_keys(rng, columns), 3), last


def rising_chain(rows):
    """Columns that pivot on rows[0], rows[1] and so on, each with the next row as its one target.

    Row rows[k] then holds the sum of rows[0] to rows[k], so unit column rows[0] reduces to all of them.
    """
    return [[rows[index], rows[index + 1]] for index in range(len(rows) - 1)]


LATE_CHAIN_ROWS = list(range(64, 121))
LATE_PIVOT = 528
LATE_REFILL_PIVOTS = [490 + 32 * step for step in range(7)]


def late_collar_window(rng):
    """Full size, rank below ROWS past position 528.

    Rows 64 to 120 are chained, so {64} pivots on row 120 at position 56 with 56 targets and bank 1
    runs complemented once. Position 528 (slice 2, collar 2) holds {69, 127}: its window is loaded
    long after that pass, and every one of its bank 1 rows depends on the offset word that the pass
    set. Rows 0 to 6 pivot in slice 1 at positions 490 + 32k, three steps after slice 0 has started
    to load each of its windows in collar 2.
    """
    built = rising_chain(LATE_CHAIN_ROWS) + [[LATE_CHAIN_ROWS[0]]]
    pool = list(built)
    complemented = len(built) - 1
    late = {LATE_PIVOT: [69, FULL_ROWS - 1]}
    for row, position in enumerate(LATE_REFILL_PIVOTS):
        late[position] = [row]
    while len(built) < FULL_COLUMNS:
        built.append(late.get(len(built)) or list(rng.choice(pool)))
    sorted_lists = [model.encode_list(rows) for rows in built]
    lists, llrs = arrange(rng, sorted_lists, sorted_keys(rng, FULL_COLUMNS))
    syndrome = error_syndrome(rng, FULL_ROWS, lists, llrs, 3)
    syndrome ^= model.list_vector(model.encode_list(late[LATE_PIVOT]), FULL_ROWS)
    return model.Window(FULL_ROWS, FULL_COLUMNS, lists, syndrome, llrs), complemented


LONE_ROWS = list(range(64, 97)) + [114]
LONE_PIVOT = 65


def lone_search_window(rng, columns=192):
    """A pivot searched right after a lone dependent of its own slice, with exactly one of rows
    114 and 115 set and 33 targets in bank 1.

    The chain over rows 64 to 96 and 114 makes {64} reduce to all 34 rows, with row 114 free. It
    lies at position 65 in slice 0, after the dependent at 64, which slice 0 searches alone because
    its block before ended at 39. The rest are dependents.
    """
    built = rising_chain(LONE_ROWS)
    pool = list(built)
    while len(built) < LONE_PIVOT:
        built += copies(rng, pool, 1)
    built.append([LONE_ROWS[0]])
    built += copies(rng, pool, columns - len(built))
    sorted_lists = [model.encode_list(rows) for rows in built]
    return arranged_window(rng, FULL_ROWS, sorted_lists, sorted_keys(rng, columns), 3)


def shared_word_keys(rng, columns):
    """Keys in beats of eight: 2i and 2i + 1 side by side, runs of one key, and the end keys."""
    keys = []
    while len(keys) < columns:
        pair = 2 * rng.randrange(128)
        pattern = (len(keys) // model.LLRS_PER_BEAT) % 6
        if pattern == 0:
            keys += [pair, pair + 1] * 4
        elif pattern == 1:
            keys += [pair + 1, pair] * 4
        elif pattern == 2:
            keys += [pair, pair, pair + 1, pair + 1] * 2
        elif pattern == 3:
            keys += [pair] * 16 + [pair + 1] * 8
        elif pattern == 4:
            keys += [pair + 1] * 3 + [pair] * 5
        else:
            keys += [0, 1, 255, 254, 1, 0, 254, 255]
    return keys[:columns]


def one_word_keys(rng, columns):
    """Every key is 2i or 2i + 1, in runs of 1 to 24 that alternate."""
    pair = 2 * rng.randrange(128)
    keys = []
    key = pair
    while len(keys) < columns:
        keys += [key] * rng.randint(1, 24)
        key ^= 1
    return keys[:columns]


def keyed_window(rng, keys, rows=FULL_ROWS):
    columns = len(keys)
    lists = padded(random_lists(rng, rows, columns))
    llrs = [key - 128 for key in keys]
    syndrome = error_syndrome(rng, rows, lists, llrs, 4)
    return model.Window(rows, columns, lists, syndrome, llrs)


def key_figures(llrs):
    keys = [model.sort_key(llr) for llr in llrs]
    shared = 0
    for first in range(0, len(keys), model.LLRS_PER_BEAT):
        beat = keys[first:first + model.LLRS_PER_BEAT]
        shared += sum(1 for left, right in zip(beat, beat[1:]) if left != right and left // 2 == right // 2)
    run = longest = 1
    for left, right in zip(keys, keys[1:]):
        run = run + 1 if left == right else 1
        longest = max(longest, run)
    return shared, longest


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

    # Long passes and held scatter runs, built from a seed of its own
    window = worst_case_window()
    number = case.windows
    result = case.add("worst case", window)
    figures = worst_case_figures(window, result)
    case.expect(number, "worst", [], "full rank at the last column, held scatter in every slice",
                sum_length=WORST_SUM_FLOOR)
    case.notes.append(f"workload window {number}: worst case, sum of L {figures['sum_length']}, "
                      f"{figures['long_passes']} passes of L 30 to 32, {figures['complemented']} complemented, "
                      f"step costs {figures['steps']}, refill waits {figures['waits']}, "
                      f"scatter {figures['scatter']}, model bound {figures['bound']}")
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


def complement():
    rng = random.Random(0x4307)
    case = CaseFile("complement")

    # Bank 1 complemented, counts 32 to 64, pivot row in either bank
    window, marks, last = bank_one_counts_window(rng)
    number = case.windows
    case.add("bank 1 counts", window)
    case.expect(number, "pass", [31], "t1 32, not complemented", t1=32, comp1=False, bank=1)
    case.expect(number, "pass", [32], "t1 33, pivot row in the complemented bank", t1=33, comp1=True, bank=1)
    case.expect(number, "consecutive", [32, 33], "two consecutive pivots complemented in bank 1", comp=1)
    case.expect(number, "pass", [62], "t1 63, pivot row in the complemented bank", t1=63, comp1=True, bank=1)
    for position, count in marks:
        case.expect(number, "pass", [position], f"t1 {count}, pivot row in the other bank",
                    t1=count, comp1=count > HALF_BANK, bank=0)
    case.expect(number, "pass", [last], "t1 63 after the counts, pivot row in the complemented bank",
                t1=63, comp1=True, bank=1)

    # Bank 0 complemented, counts 32 to 64, pivot row in either bank
    window, marks = bank_zero_counts_window(rng)
    number = case.windows
    case.add("bank 0 counts", window)
    case.expect(number, "pass", [31], "t0 32, not complemented", t0=32, comp0=False, bank=0)
    case.expect(number, "consecutive", [32, 33], "two consecutive pivots complemented in bank 0", comp=0)
    case.expect(number, "pass", [63], "t0 63, pivot row 63 in the complemented bank", t0=63, comp0=True, bank=0)
    for position, count in marks:
        case.expect(number, "pass", [position], f"t0 {count}, pivot row in the other bank",
                    t0=count, comp0=count > HALF_BANK, bank=1)

    # Finding A-1: t1 64 while another slice's window loads
    window, marks = loading_window(rng)
    number = case.windows
    case.add("t1 64 across a refill", window)
    for position in marks:
        block = position // model.BLOCK
        if model.BLOCK * (block - 1) + model.BLOCK * model.SLICES < window.columns:
            case.expect(number, "loading", [position], "t1 64 with nothing to write, previous slice refilling",
                        t0=21, t1=64, length=21)
        else:
            case.expect(number, "pass", [position], "t1 64 with nothing to write", t0=21, t1=64, length=21)

    # Offset words cleared between windows with different matrices
    window, last = both_banks_window(rng)
    number = case.windows
    case.add("both banks complemented last", window)
    case.expect(number, "pass", [last], "t0 63 and t1 64, the last pivot of the window",
                t0=63, t1=64, comp0=True, comp1=True, bank=0)
    case.add("random after complemented banks", random_window(rng, FULL_ROWS, 256))
    case.expect(number, "cleared", [number + 1], "next window loads a different matrix")

    # ROWS below 128
    window, marks = unconfigured_window(rng)
    number = case.windows
    case.add("ROWS 100", window)
    case.expect(number, "consecutive", [32, 33], "two consecutive pivots complemented in bank 1", comp=1)
    for position, count, bank in zip(marks, (36, 33, 35), (0, 0, 1)):
        case.expect(number, "unconfigured", [position],
                    f"t1 {count}, complemented pass writes rows 100 to 127 among others",
                    t1=count, comp1=True, bank=bank)
    window, rows = small_rank_window(rng)
    number = case.windows
    case.add("ROWS 40", window)
    case.expect(number, "unconfigured", [rows - 1], "t0 39, writes row 39 and rows 40 to 63",
                t0=39, comp0=True, bank=0)

    # Histogram words shared by two keys
    number = case.windows
    case.add("keys sharing words", keyed_window(rng, shared_word_keys(rng, 512)))
    case.expect(number, "keys", [], "keys 2i and 2i + 1 in one beat, runs of one key", pairs=64, run=16)
    number = case.windows
    case.add("keys of one word", keyed_window(rng, one_word_keys(rng, 512)))
    case.expect(number, "keys", [], "keys 2i and 2i + 1 only, in runs", pairs=8, run=16)

    # Offset words read after the search has passed sorted position 512
    window, complemented = late_collar_window(rng)
    number = case.windows
    case.add("bank 1 offset read in collar 2", window)
    case.expect(number, "pass", [complemented], "t1 56, pivot row 120 in the complemented bank",
                t1=56, comp1=True, bank=1)
    case.expect(number, "late", [complemented, LATE_PIVOT],
                "pivot in slice 2 collar 2 on bank 1 rows that the offset word changed", slice=2, collar=2, bank=1)
    for position in LATE_REFILL_PIVOTS:
        case.expect(number, "refill", [position], "pivot in bank 0 while slice 0 loads a window of collar 2",
                    slice=0, collar=2)

    # Head counts taken from slot 1
    number = case.windows
    case.add("pivot after a lone dependent", lone_search_window(rng))
    case.expect(number, "lone", [LONE_PIVOT], "t1 33 with row 114, right after a lone dependent in slice 0",
                t1=33, comp1=True, bank=1)
    return case


# ------------------------------------------------------------------------------
# Property check
# ------------------------------------------------------------------------------

def check_pass(step, expected):
    if not step.pivot:
        return "is a dependent"
    (count0, count1), (flag0, flag1), length = pass_shape(step)
    if (step.targets, step.complement, step.length) != ((count0, count1), (flag0, flag1), length):
        return f"the model gives {step.targets} {step.complement} L {step.length}"
    found = {"t0": count0, "t1": count1, "comp0": flag0, "comp1": flag1,
             "length": length, "bank": step.row // model.BANK_ROWS}
    wrong = [f"{key} {found[key]} (expected {value})" for key, value in expected.items() if key in found
             and found[key] != value]
    return ", ".join(wrong)


def check_property(windows, number, kind, positions, expected):
    _, window, result, _, _ = windows[number]
    steps = {step.position: step for step in result.steps}
    missing = [position for position in positions if kind != "cleared" and position not in steps]
    if missing:
        return f"step {missing[0]} is not searched"

    if kind == "pass":
        return check_pass(steps[positions[0]], expected)

    if kind == "consecutive":
        first, second = positions
        between = [step for step in result.steps if first < step.position < second and step.pivot]
        flags = [steps[position].pivot and pass_shape(steps[position])[1][expected["comp"]] for position in positions]
        if between or not all(flags):
            return "the two pivots are not consecutive complemented passes"
        return ""

    if kind == "unconfigured":
        bank = next(bank for bank in range(2) if f"comp{bank}" in expected)
        if window.rows >= model.BANK_ROWS * (bank + 1):
            return f"bank {bank} has no unconfigured row"
        if any(step.pivot and step.row >= window.rows for step in result.steps):
            return "an unconfigured row is pivoted"
        return check_pass(steps[positions[0]], expected)

    if kind == "loading":
        position = positions[0]
        refill = model.BLOCK * (position // model.BLOCK) - 1
        if refill not in steps or position - refill > model.BLOCK:
            return "no refill starts within a block before the pass"
        if refill + 1 + model.BLOCK * (model.SLICES - 1) >= window.columns:
            return "the refilling slice has no next window"
        return check_pass(steps[position], expected)

    if kind == "cleared":
        _, following, _, _, _ = windows[positions[0]]
        last = [step for step in result.steps if step.pivot][-1]
        if not all(pass_shape(last)[1]):
            return "the last pivot does not complement both banks"
        if following.lists[:following.columns] == window.lists[:following.columns]:
            return "the next window has the same matrix"
        return ""

    if kind == "late":
        first, late = positions
        bank = expected["bank"]
        if not steps[first].pivot or not pass_shape(steps[first])[1][bank]:
            return f"the first step is not a pivot that complements bank {bank}"
        slice_number, local = model.place(late)
        if (slice_number, local // model.BANK_COLUMNS) != (expected["slice"], expected["collar"]):
            return f"position {late} lies in slice {slice_number} collar {local // model.BANK_COLUMNS}"
        if not steps[late].pivot or not bank_targets(steps[late])[bank]:
            return f"the late step is not a pivot with targets in bank {bank}"

        # The late column must hold the first pivot row when that pass runs
        vector = model.list_vector(window.lists[result.order[late]], window.rows)
        for step in result.steps:
            if step.position >= first:
                break
            if step.pivot and (vector >> step.row) & 1:
                vector ^= step.column & ~(1 << step.row)
        if not (vector >> steps[first].row) & 1:
            return "the pivot word of the complemented pass is 0 at the late column"
        return ""

    if kind == "refill":
        position = positions[0]
        block = position // model.BLOCK
        loading = block - 1 + model.SLICES
        if model.place(model.BLOCK * (block - 1))[0] != expected["slice"] or position % model.BLOCK > 2:
            return "the step does not follow the last block of the loading slice"
        if model.place(model.BLOCK * loading)[1] // model.BANK_COLUMNS != expected["collar"]:
            return "the window being loaded is not in the collar"
        if model.BLOCK * block - 1 not in steps or not steps[position].pivot or steps[position].row >= model.BANK_ROWS:
            return "no pivot in bank 0 while the window loads"
        return ""

    if kind == "lone":
        position = positions[0]
        previous = steps.get(position - 1)
        if model.place(position)[0] != 0 or position % model.BLOCK != 1 or previous is None or previous.pivot:
            return "the pivot does not follow a lone dependent of slice 0"
        if ((steps[position].column >> 114) & 1) == ((steps[position].column >> 115) & 1):
            return "rows 114 and 115 are not exactly one set"
        return check_pass(steps[position], expected)

    if kind == "keys":
        shared, longest = key_figures(window.llrs)
        if shared < expected["pairs"] or longest < expected["run"]:
            return f"{shared} shared-word neighbours and a longest run of {longest}"
        return ""

    if kind == "worst":
        pivots = [step for step in result.steps if step.pivot]
        if result.rank != FULL_ROWS or pivots[-1].position != FULL_COLUMNS - 1 or result.held != model.HELD_LIMIT:
            return "full rank is not reached at the last column with eight dependents held"
        position_of = {original: position for position, original in enumerate(result.order)}
        for original in range(FULL_COLUMNS):
            rows = model.list_rows(window.lists[original], window.rows)
            slice_number = model.place(position_of[original])[0]
            if len(rows) != 5 or slice_number != original // 256 or \
                    {row // model.BANK_ROWS for row in rows} != {WORST_BANK_OF_SLICE[slice_number]}:
                return f"column {original} breaks the held scatter"
        figures = worst_case_figures(window, result)
        if figures["sum_length"] < expected["sum_length"]:
            return f"sum of L {figures['sum_length']} (expected at least {expected['sum_length']})"
        return ""

    return f"unknown property {kind}"


def check_case(case, path):
    """Replays a written case file and confirms every recorded property; returns the failures."""
    windows = list(model.run_case(path))
    failures = []
    for number, kind, positions, label, expected in case.properties:
        problem = check_property(windows, number, kind, positions, expected)
        if problem:
            failures.append(f"{case.name} window {number} {positions}: {label}: {problem}")
    return failures


def property_report(case, path):
    windows = list(model.run_case(path))
    lines = []
    for number, kind, positions, label, expected in case.properties:
        _, window, result, _, _ = windows[number]
        if kind in ("pass", "unconfigured", "loading", "consecutive", "late", "refill", "lone"):
            numbers = pivot_numbers(result)
            steps = {step.position: step for step in result.steps}
            for position in positions:
                lines.append(f"{case.name} window {number}: {label}: "
                             f"{describe_pass(steps[position], numbers.get(position))}")
        elif kind == "keys":
            shared, longest = key_figures(window.llrs)
            lines.append(f"{case.name} window {number}: {label}: {shared} shared-word neighbours in beats, "
                         f"longest run {longest}")
        elif kind == "cleared":
            lines.append(f"{case.name} window {number}: {label} (window {positions[0]})")
    return lines


# Case file name, builder and the bench run that reads it
CASES = [
    ("smoke", smoke, "smoke"),
    ("workload", workload, "workload"),
    ("review", review, "review"),
    ("stream", stream, "stream"),
    ("heavy", heavy, "heavy"),
    ("directed", directed, "review"),
    ("complement", complement, "complement"),
]


def generate(directory=CASE_DIRECTORY, report=True):
    os.makedirs(directory, exist_ok=True)
    index = []
    failures = []
    for name, builder, run in CASES:
        case = builder()
        path = os.path.join(directory, f"{name}.hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/gen_cases.py from fixed seeds; do not edit\n")
            handle.write(case.text())
        index.append(f"{name}.hex {run}\n")
        failures += check_case(case, path)
        if report:
            for number, label, result, bound in case.bounds:
                figure = bound["total"] if bound else "-"
                print(f"{name:10s} {number:2d}  {label:32s} rank {result.rank:3d}  held {result.held}  "
                      f"winner {result.winner:2d}  beats {len(result.beats):3d}  bound {figure}")
            for line in case.notes + property_report(case, path):
                print(line)
    with open(os.path.join(directory, "index.txt"), "w") as handle:
        handle.write("# Generated by model/gen_cases.py; case file and bench run\n")
        handle.write("".join(index))

    # A case that lost its property fails the generation
    if failures:
        raise SystemExit("case properties lost:\n" + "\n".join(failures))


if __name__ == "__main__":
    generate()
