# ==============================================================================
# osd_model.py   Reference model of the OSD decode
# ==============================================================================

from dataclasses import dataclass, field

ROW_LIMIT = 128
COLUMN_LIMIT = 1024
SLICES = 4
BLOCK = 8
BANK_ROWS = 64
BANK_COLUMNS = 64
BANK_MASK = (1 << BANK_ROWS) - 1
HALF_BANK = BANK_ROWS // 2
HELD_LIMIT = 8
SYNDROME_BEATS = 2
LLRS_PER_BEAT = 8
FAILED_WINNER = 63

# ------------------------------------------------------------------------------
# Stream and register encodings
# ------------------------------------------------------------------------------

CORR_LAST = 1 << 15
CORR_FAILURE = 1 << 14
CORR_EMPTY = 1 << 13

ERROR_STREAM_SHORT = 1 << 4
ERROR_STREAM_LONG = 1 << 5

# ------------------------------------------------------------------------------
# Phase costs at WINDOW_DEPTH 8
# ------------------------------------------------------------------------------

INGRESS_CYCLES_PER_KEY = 2
INGRESS_EXTRA_CYCLES = 7
PREFIX_CYCLES = 260
SCATTER_CYCLES_PER_COLUMN = 2
SCATTER_EXTRA_CYCLES = 19
START_CYCLES = 74
PIVOT_OVERHEAD_CYCLES = 4
SHORT_PIVOT_CYCLES = 6
DEPENDENT_CYCLES = 1
BLOCK_END_DEPENDENT_CYCLES = 3
TAIL_CYCLES = 9
SCORING_CYCLES = 198
EGRESS_CYCLES = 4
WINDOWS_PER_SLICE = 32

# A refill reads from cycle 2 after its start, and every pass holds refill
# reads off from its cycle 3 to its cycle L + 3. A row that a pass writes is
# read no earlier than cycle L + 8 of that pass. The search follows 6 cycles
# after the last read, one more than the RTL takes.
REFILL_READS = BANK_ROWS
REFILL_FIRST_READ = 2
REFILL_HOLD_FIRST = 3
REFILL_HOLD_EXTRA = 3
REFILL_PENDING_READ = 5
REFILL_SEARCH_DELAY = 6


def popcount(value):
    return bin(value).count("1")


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def row_mask(rows):
    return (1 << rows) - 1


# ------------------------------------------------------------------------------
# Detector lists
# ------------------------------------------------------------------------------

def encode_list(detectors):
    if len(detectors) > 5:
        raise ValueError("a detector list holds at most five rows")
    word = len(detectors)
    for index, row in enumerate(detectors):
        word |= (row & 0x7F) << (3 + 7 * index)
    return word


def list_rows(word, rows):
    count = min(word & 0x7, 5)
    found = []
    for index in range(count):
        row = (word >> (3 + 7 * index)) & 0x7F
        if row < rows and row not in found:
            found.append(row)
    return found


def list_vector(word, rows):
    vector = 0
    for row in list_rows(word, rows):
        vector |= 1 << row
    return vector


# ------------------------------------------------------------------------------
# Sort and placement
# ------------------------------------------------------------------------------

def sort_key(llr):
    return (llr + 128) & 0xFF


def sort_order(llrs):
    return sorted(range(len(llrs)), key=lambda column: (sort_key(llrs[column]), column))


def place(position):
    block = position // BLOCK
    slice_number = block % SLICES
    local = BLOCK * (block // SLICES) + position % BLOCK
    return slice_number, local


def local_bank(local):
    return local // BANK_COLUMNS, local % BANK_COLUMNS


# ------------------------------------------------------------------------------
# Window and result records
# ------------------------------------------------------------------------------

@dataclass
class Window:
    rows: int
    columns: int
    lists: list
    syndrome: int
    llrs: list


@dataclass
class Step:
    position: int
    original: int
    pivot: bool
    row: int
    column: int
    targets: tuple
    complement: tuple
    length: int


@dataclass
class Decode:
    order: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    rank: int = 0
    pivot_column: dict = field(default_factory=dict)
    dependents: list = field(default_factory=list)
    syndrome: int = 0
    scores: list = field(default_factory=list)
    winner: int = FAILED_WINNER
    failed: bool = True
    solution: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    result: int = 0
    score: int = 0
    errors: int = 0

    @property
    def held(self):
        return len(self.dependents)


# ------------------------------------------------------------------------------
# Elimination
# ------------------------------------------------------------------------------

def bank_targets(column, row):
    targets = column & ~(1 << row)
    return targets & BANK_MASK, (targets >> BANK_ROWS) & BANK_MASK


def written_rows(column, row):
    """Row masks written in each bank, and the complement flags, for a pivot on row."""
    written = []
    complement = []
    for targets in bank_targets(column, row):
        flipped = popcount(targets) > HALF_BANK
        complement.append(flipped)
        written.append(~targets & BANK_MASK if flipped else targets)
    return tuple(written), tuple(complement)


def pass_length(column, row):
    written, _ = written_rows(column, row)
    return max(popcount(rows) for rows in written)


def eliminate(window, order):
    mask = row_mask(window.rows)
    vectors = [list_vector(window.lists[column], window.rows) for column in order]
    syndrome = window.syndrome & mask
    pivoted = 0
    rank = 0
    steps = []
    pivot_column = {}
    dependents = []

    for position, original in enumerate(order):
        column = vectors[position]
        free = column & ~pivoted & mask

        if free:
            row = lowest_bit(free)
            targets = column & ~(1 << row)
            counts = tuple(popcount(bank) for bank in bank_targets(column, row))
            _, complement = written_rows(column, row)
            length = pass_length(column, row)
            steps.append(Step(position, original, True, row, column, counts, complement, length))

            # Gauss-Jordan update of every later column and the syndrome
            for later in range(position + 1, len(vectors)):
                if (vectors[later] >> row) & 1:
                    vectors[later] ^= targets
            if (syndrome >> row) & 1:
                syndrome ^= targets
            pivoted |= 1 << row
            pivot_column[row] = original
            rank += 1
        else:
            steps.append(Step(position, original, False, 0, column, (0, 0), (False, False), 0))
            if len(dependents) < HELD_LIMIT:
                dependents.append((original, column))

        if rank == window.rows and len(dependents) == HELD_LIMIT:
            break

    return steps, rank, pivot_column, dependents, syndrome


# ------------------------------------------------------------------------------
# Candidates and scoring
# ------------------------------------------------------------------------------

def candidates():
    found = [()]
    found += [(first,) for first in range(HELD_LIMIT)]
    found += [(first, second) for first in range(HELD_LIMIT) for second in range(first + 1, HELD_LIMIT)]
    return found


def score_candidates(window, decode):
    mask = row_mask(window.rows)
    pivoted = 0
    for row in decode.pivot_column:
        pivoted |= 1 << row

    scores = []
    for members in candidates():
        if any(member >= decode.held for member in members):
            scores.append(None)
            continue
        syndrome = decode.syndrome
        for member in members:
            syndrome ^= decode.dependents[member][1]
        if syndrome & ~pivoted & mask:
            scores.append(None)
            continue
        solution = [decode.dependents[member][0] for member in members]
        solution += [decode.pivot_column[row] for row in range(window.rows) if (syndrome >> row) & 1]
        scores.append((signed16(sum(window.llrs[column] for column in solution)), solution))
    return scores


def choose_winner(scores):
    winner = None
    for index, entry in enumerate(scores):
        if entry is None:
            continue
        if winner is None or entry[0] < scores[winner][0]:
            winner = index
    return winner


def correction_beats(solution, failed):
    if failed:
        return [CORR_LAST | CORR_FAILURE]
    if not solution:
        return [CORR_LAST | CORR_EMPTY]
    beats = [column & 0x3FF for column in solution]
    beats[-1] |= CORR_LAST
    return beats


def register_values(decode):
    length = len(decode.solution)
    empty = not decode.failed and length == 0
    winner = FAILED_WINNER if decode.failed else decode.winner
    score = 0 if decode.failed else decode.scores[decode.winner][0]
    result = (decode.rank & 0xFF) | (decode.held << 8) | (winner << 12)
    result |= int(decode.failed) << 18
    result |= int(empty) << 19
    return result, (score & 0xFFFF) | (length << 16)


# ------------------------------------------------------------------------------
# Decode of one window
# ------------------------------------------------------------------------------

def decode(window):
    result = Decode()
    result.order = sort_order(window.llrs[:window.columns])
    steps, rank, pivot_column, dependents, syndrome = eliminate(window, result.order)
    result.steps = steps
    result.rank = rank
    result.pivot_column = pivot_column
    result.dependents = dependents
    result.syndrome = syndrome

    result.scores = score_candidates(window, result)
    winner = choose_winner(result.scores)
    if winner is None:
        result.failed = True
        result.winner = FAILED_WINNER
        result.solution = []
    else:
        result.failed = False
        result.winner = winner
        result.solution = result.scores[winner][1]

    result.beats = correction_beats(result.solution, result.failed)
    result.result, result.score = register_values(result)
    return result


def failed_window():
    result = Decode()
    result.beats = correction_beats([], True)
    result.result, result.score = register_values(result)
    return result


# ------------------------------------------------------------------------------
# BP stream
# ------------------------------------------------------------------------------

def beat_count(columns):
    return SYNDROME_BEATS + (columns + LLRS_PER_BEAT - 1) // LLRS_PER_BEAT


def window_beats(window, filler=None):
    """Beats of a window; filler(index) gives the unused LLR fields, else 0."""
    beats = [window.syndrome & ((1 << 64) - 1), (window.syndrome >> 64) & ((1 << 64) - 1)]
    for first in range(0, window.columns, LLRS_PER_BEAT):
        beat = 0
        for offset in range(LLRS_PER_BEAT):
            column = first + offset
            if column < window.columns:
                value = window.llrs[column] & 0xFF
            else:
                value = filler(column) & 0xFF if filler else 0
            beat |= value << (8 * offset)
        beats.append(beat)
    return beats


def window_from_beats(rows, columns, lists, beats):
    syndrome = beats[0] | (beats[1] << 64)
    llrs = []
    for column in range(columns):
        beat = beats[SYNDROME_BEATS + column // LLRS_PER_BEAT]
        value = (beat >> (8 * (column % LLRS_PER_BEAT))) & 0xFF
        llrs.append(value - 256 if value & 0x80 else value)
    return Window(rows, columns, lists, syndrome & row_mask(rows), llrs)


def decode_stream(rows, columns, lists, beats, last):
    """Decode of the beats up to and including the one with bp_last at index last."""
    expected = beat_count(columns)
    if last < expected - 1:
        result = failed_window()
        result.errors = ERROR_STREAM_SHORT
        return None, result
    window = window_from_beats(rows, columns, lists, beats[:expected])
    result = decode(window)
    if last > expected - 1:
        result.errors = ERROR_STREAM_LONG
    return window, result


# ------------------------------------------------------------------------------
# Decode-cycle bound
# ------------------------------------------------------------------------------

def scatter_cycles(window, order):
    """Scatter with a slice that takes its next list once the last one's bank writes are issued."""
    position_of = [0] * window.columns
    for position, original in enumerate(order):
        position_of[original] = position

    issue = 0
    slice_free = [0] * SLICES
    for original in range(window.columns):
        slice_number, _ = place(position_of[original])
        start = max(issue, slice_free[slice_number])
        detectors = list_rows(window.lists[original], window.rows)
        low = sum(1 for row in detectors if row < BANK_ROWS)
        writes = max(low, len(detectors) - low)
        slice_free[slice_number] = start + writes
        issue = start + SCATTER_CYCLES_PER_COLUMN
    return max([issue] + slice_free) + SCATTER_EXTRA_CYCLES


def step_cost(step):
    if step.pivot:
        if step.length >= 2:
            return step.length + PIVOT_OVERHEAD_CYCLES
        return SHORT_PIVOT_CYCLES
    if step.position % BLOCK == BLOCK - 1:
        return BLOCK_END_DEPENDENT_CYCLES
    return DEPENDENT_CYCLES


def refill_ready(start, holds):
    """First cycle in which a refill started at start lets its slice search."""
    cycle = start + REFILL_FIRST_READ
    reads = 0
    for first, last in sorted(holds):
        if last < cycle:
            continue
        free = max(0, first - cycle)
        if reads + free >= REFILL_READS:
            break
        reads += free
        cycle = last + 1
    last_read = cycle + REFILL_READS - reads - 1

    # A pass that marks rows pending before the last read can hold that read
    # until after its own writes, and the next pass can mark the row again.
    for first, last in sorted(holds):
        if last > first and first <= last_read:
            last_read = max(last_read, last + REFILL_PENDING_READ)
    return last_read + REFILL_SEARCH_DELAY


def elimination_cycles(steps):
    """Step costs and refill waits from the first search to the end of the last step."""
    now = 0
    costs = 0
    waits = 0
    holds = []
    refills = {}
    for step in steps:
        slice_number, local = place(step.position)
        if step.position % BLOCK == 0 and slice_number in refills:
            ready = refill_ready(refills.pop(slice_number), holds)
            if ready > now:
                waits += ready - now
                now = ready
        if step.pivot:
            holds.append((now + REFILL_HOLD_FIRST, now + step.length + REFILL_HOLD_EXTRA))
            oldest = min(refills.values(), default=now)
            holds = [hold for hold in holds if hold[1] >= oldest]
        last_of_window = step.position % BLOCK == BLOCK - 1
        if last_of_window and local // BLOCK < WINDOWS_PER_SLICE - 1:
            refills[slice_number] = now
        cost = step_cost(step)
        costs += cost
        now += cost
    return costs, waits


def cycle_bound(window, result):
    costs, waits = elimination_cycles(result.steps)
    tail = TAIL_CYCLES if result.steps else 0
    phases = {
        "ingress": INGRESS_CYCLES_PER_KEY * window.columns + INGRESS_EXTRA_CYCLES,
        "prefix": PREFIX_CYCLES,
        "scatter": scatter_cycles(window, result.order),
        "elimination": START_CYCLES + costs + waits + tail,
        "scoring": SCORING_CYCLES,
        "egress": EGRESS_CYCLES + len(result.beats),
    }
    phases["total"] = sum(phases.values())
    phases.update({"steps": costs, "waits": waits, "tail": tail})
    return phases


# ------------------------------------------------------------------------------
# Case file reader
# ------------------------------------------------------------------------------

TAG_CONFIG = 0x01
TAG_MATRIX = 0x02
TAG_WINDOW = 0x03
TAG_EXPECT = 0x04
TAG_ERRORS = 0x05
TAG_END = 0xFF


def run_case(path):
    """Replays a case file; yields (window number, window, decode, expected beats, expected registers)."""
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]

    rows, columns = ROW_LIMIT, COLUMN_LIMIT
    lists = [0] * COLUMN_LIMIT
    index = 0
    number = 0
    pending = None
    while index < len(words):
        tag = words[index] >> 56
        head = words[index]
        index += 1
        if tag == TAG_CONFIG:
            columns = head & 0xFFF
            rows = (head >> 16) & 0xFF
        elif tag == TAG_MATRIX:
            count = head & 0x7FF
            first = (head >> 16) & 0x3FF
            for offset in range(count):
                lists[(first + offset) % COLUMN_LIMIT] = words[index + offset] & ((1 << 39) - 1)
            index += count
        elif tag == TAG_WINDOW:
            count = head & 0xFF
            last = (head >> 8) & 0xFF
            beats = words[index:index + count]
            index += count
            pending = decode_stream(rows, columns, list(lists), beats, last)
        elif tag == TAG_EXPECT:
            count = head & 0xFF
            beats = [word & 0xFFFF for word in words[index:index + count]]
            registers = words[index + count]
            index += count + 1
            window, result = pending
            yield number, window, result, beats, registers
            number += 1
        elif tag == TAG_ERRORS:
            pass
        elif tag == TAG_END:
            break
        else:
            raise ValueError(f"unknown tag {tag:#x} at word {index - 1}")


def main():
    import sys

    for path in sys.argv[1:]:
        for number, window, result, beats, registers in run_case(path):
            agrees = beats == result.beats and registers == (result.score << 32 | result.result)
            bound = cycle_bound(window, result)["total"] if window else 0
            print(f"{path} window {number}: rank {result.rank} held {result.held} "
                  f"winner {result.winner} beats {len(result.beats)} bound {bound} "
                  f"{'agrees' if agrees else 'DIFFERS'}")


if __name__ == "__main__":
    main()
