# ==============================================================================
# test_model.py   Checks of the reference model and case files
# ==============================================================================

import filecmp
import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import osd_model as model

CASE_DIRECTORY = os.path.join(ROOT, "tests", "cases")


def window_of(rows, columns, llrs, syndrome_rows):
    lists = [model.encode_list(detectors) for detectors in columns]
    lists += [0] * (model.COLUMN_LIMIT - len(lists))
    syndrome = sum(1 << row for row in syndrome_rows)
    return model.Window(rows, len(columns), lists, syndrome, llrs)


# ------------------------------------------------------------------------------
# Hand-worked 4 x 6 window
# ------------------------------------------------------------------------------
#
# Original columns (rows) and LLRs, syndrome rows {0, 3}:
#   c0 {0,3} +10   c1 {0,1} -3   c2 {1} +10   c3 {2,3} +5   c4 {1,2} -3   c5 {0,2} 0
# Keys 138 125 138 133 125 128, so the sorted order is c1 c4 c5 c3 c0 c2.
#
#   p0 c1 {0,1}    pivot row 0, targets {1}, L 1. c5 -> {0,1,2}, c0 -> {0,1,3}, s -> {0,1,3}
#   p1 c4 {1,2}    pivot row 1, targets {2}, L 1. c5 -> {0,1}, c0 -> {0,1,2,3}, c2 -> {1,2},
#                  s -> {0,1,2,3}
#   p2 c5 {0,1}    no unpivoted row set: d0 = c5 {0,1}
#   p3 c3 {2,3}    pivot row 2, targets {3}, L 1. c0 -> {0,1,2}, c2 -> {1,2,3}, s -> {0,1,2}
#   p4 c0 {0,1,2}  no unpivoted row set: d1 = c0 {0,1,2}
#   p5 c2 {1,2,3}  pivot row 3, targets {1,2}, L 2. s[3] is 0, so s' = {0,1,2}
#
# Rank 4, two dependents held. Pivot columns by row: c1, c4, c3, c2.
#   {}        sT {0,1,2}  solution c1 c4 c3        score -1   (winner)
#   {d0}      sT {2}      solution c5 c3           score  5
#   {d1}      sT {}       solution c0              score 10
#   {d0,d1}   sT {0,1}    solution c5 c0 c1 c4     score  4
# Every other candidate names d2 to d7 and is invalid.
# Beats 0x0001 0x0004 0x8003, RESULT 0x00000204, SCORE 0x0003FFFF.
# Bound: ingress 19, prefix 260, scatter 12 + 19 = 31, elimination 74 + steps
# 6+6+1+6+1+6 = 26 (passes of one row cost 6) + tail 9 + 2 = 111, scoring 198,
# egress 4 + 3 = 7, total 626.

HAND_COLUMNS = [[0, 3], [0, 1], [1], [2, 3], [1, 2], [0, 2]]
HAND_LLRS = [10, -3, 10, 5, -3, 0]


class HandWorked(unittest.TestCase):
    def setUp(self):
        self.window = window_of(4, HAND_COLUMNS, HAND_LLRS, [0, 3])
        self.result = model.decode(self.window)

    def test_order(self):
        self.assertEqual(self.result.order, [1, 4, 5, 3, 0, 2])

    def test_steps(self):
        kinds = [(step.pivot, step.row, step.length) for step in self.result.steps]
        self.assertEqual(kinds, [(True, 0, 1), (True, 1, 1), (False, 0, 0),
                                 (True, 2, 1), (False, 0, 0), (True, 3, 2)])

    def test_reduction(self):
        self.assertEqual(self.result.rank, 4)
        self.assertEqual(self.result.dependents, [(5, 0b0011), (0, 0b0111)])
        self.assertEqual(self.result.syndrome, 0b0111)
        self.assertEqual(self.result.pivot_column, {0: 1, 1: 4, 2: 3, 3: 2})

    def test_scores(self):
        scores = {index: entry[0] for index, entry in enumerate(self.result.scores) if entry}
        self.assertEqual(scores, {0: -1, 1: 5, 2: 10, 9: 4})

    def test_output(self):
        self.assertEqual(self.result.winner, 0)
        self.assertEqual(self.result.beats, [0x0001, 0x0004, 0x8003])
        self.assertEqual(self.result.result, 0x00000204)
        self.assertEqual(self.result.score, 0x0003FFFF)

    def test_bound(self):
        bound = model.cycle_bound(self.window, self.result)
        self.assertEqual((bound["steps"], bound["waits"], bound["tail"]), (26, 0, 9))
        self.assertEqual(bound["elimination"], 109)
        self.assertEqual(bound["scatter"], 31)
        self.assertEqual(bound["total"], 624)


# ------------------------------------------------------------------------------
# Complement passes and pass length
# ------------------------------------------------------------------------------

def vector(rows):
    return sum(1 << row for row in rows)


def pivot_step(position, length):
    return model.Step(position, position, True, 0, 0, (0, 0), (False, False), length)


def dependent_step(position):
    return model.Step(position, position, False, 0, 0, (0, 0), (False, False), 0)


class ComplementPass(unittest.TestCase):
    # Column rows, pivot row; targets per bank, complement flags and L, worked by hand
    CASES = [
        (range(0, 40), 0, (39, 0), (True, False), 25),
        (range(0, 33), 0, (32, 0), (False, False), 32),
        (range(0, 34), 0, (33, 0), (True, False), 31),
        (list(range(0, 64)) + [64], 64, (64, 0), (True, False), 0),
        (range(0, 128), 5, (63, 64), (True, True), 1),
        (list(range(1, 4)) + list(range(64, 111)), 1, (2, 47), (False, True), 17),
        ([3, 70, 71], 3, (0, 2), (False, False), 2),
    ]

    def test_hand_lengths(self):
        for rows, row, counts, flags, length in self.CASES:
            column = vector(rows)
            written, complement = model.written_rows(column, row)
            targets = tuple(model.popcount(bank) for bank in model.bank_targets(column, row))
            self.assertEqual((targets, complement, model.pass_length(column, row)),
                             (counts, flags, length), f"pivot row {row}")

    def test_written_sets(self):
        rng = random.Random(12)
        for _ in range(2000):
            column = rng.getrandbits(model.ROW_LIMIT) | (1 << rng.randrange(model.ROW_LIMIT))
            row = rng.choice([bit for bit in range(model.ROW_LIMIT) if column >> bit & 1])
            written, complement = model.written_rows(column, row)
            for bank, targets in enumerate(model.bank_targets(column, row)):
                expected = ~targets & model.BANK_MASK if complement[bank] else targets
                self.assertEqual(written[bank], expected)
                self.assertLessEqual(model.popcount(written[bank]), model.HALF_BANK)
            self.assertEqual(model.pass_length(column, row), max(map(model.popcount, written)))

    def test_offset_words(self):
        # One column bank of 128 rows as stored words and offsets, against
        # plain row additions. Dense columns make many banks complemented.
        rng = random.Random(7)
        rows = [rng.getrandbits(model.BANK_COLUMNS) for _ in range(model.ROW_LIMIT)]
        stored = list(rows)
        offset = [0, 0]
        complemented = 0
        for bit in rng.sample(range(model.BANK_COLUMNS), 40):
            column = sum(((rows[row] >> bit) & 1) << row for row in range(model.ROW_LIMIT))
            if not column:
                continue
            pivot_row = rng.choice([row for row in range(model.ROW_LIMIT) if column >> row & 1])
            pivot_word = rows[pivot_row]
            for row in range(model.ROW_LIMIT):
                if column >> row & 1 and row != pivot_row:
                    rows[row] ^= pivot_word

            written, complement = model.written_rows(column, pivot_row)
            for bank in range(2):
                for index in range(model.BANK_ROWS):
                    if written[bank] >> index & 1:
                        stored[model.BANK_ROWS * bank + index] ^= pivot_word
                if complement[bank]:
                    offset[bank] ^= pivot_word
                    complemented += 1
            for row in range(model.ROW_LIMIT):
                self.assertEqual(stored[row] ^ offset[row // model.BANK_ROWS], rows[row])
        self.assertGreater(complemented, 10)

    def test_step_costs(self):
        steps = [pivot_step(0, 25), pivot_step(1, 1), pivot_step(2, 0), dependent_step(3), dependent_step(7)]
        self.assertEqual([model.step_cost(step) for step in steps], [29, 6, 6, 1, 3])


class WorstBound(unittest.TestCase):
    # Largest passes for 128 pivots of weight-five columns: 4, 8, 16, then 32
    LENGTHS = [4, 8, 16] + [32] * 125

    def elimination(self, pivot_positions):
        steps = []
        lengths = iter(self.LENGTHS)
        for position in range(model.COLUMN_LIMIT):
            if position in pivot_positions:
                steps.append(pivot_step(position, next(lengths)))
            else:
                steps.append(dependent_step(position))
        return model.elimination_cycles(steps)

    def test_arrangements(self):
        last = model.COLUMN_LIMIT - 1
        arrangements = [
            set(range(model.COLUMN_LIMIT - 128, model.COLUMN_LIMIT)),
            {8 * block + 7 for block in range(128)},
            {8 * block for block in range(127)} | {last},
            {8 * block + offset for block in range(0, 128, 8) for offset in range(8)} - {0} | {last},
        ]
        rng = random.Random(3)
        for _ in range(20):
            arrangements.append(set(rng.sample(range(last), 127)) | {last})
        for pivots in arrangements:
            costs, waits = self.elimination(pivots)
            pivot_costs = sum(length + model.PIVOT_OVERHEAD_CYCLES for length in self.LENGTHS)
            self.assertEqual(pivot_costs, 4540)
            self.assertLessEqual(costs - pivot_costs + waits, 2328)

    def test_total(self):
        # Specification terms of the worst window: scatter 2,067 + 3 x 718 + 765
        terms = [2055, 260, 2067 + 3 * 718 + 765, model.START_CYCLES, 4540, 2328,
                 model.TAIL_CYCLES, model.SCORING_CYCLES, model.EGRESS_CYCLES + 130]
        self.assertEqual(sum(terms), 14584)
        self.assertLess(sum(terms), 15000)


# ------------------------------------------------------------------------------
# Sort, placement and candidates
# ------------------------------------------------------------------------------

class Ordering(unittest.TestCase):
    def test_sort_ties(self):
        llrs = [5, -3, 5, -3, 127, -128]
        self.assertEqual(model.sort_order(llrs), [5, 1, 3, 0, 2, 4])

    def test_equal_keys(self):
        self.assertEqual(model.sort_order([7] * 20), list(range(20)))

    def test_placement(self):
        self.assertEqual(model.place(0), (0, 0))
        self.assertEqual(model.place(7), (0, 7))
        self.assertEqual(model.place(8), (1, 0))
        self.assertEqual(model.place(31), (3, 7))
        self.assertEqual(model.place(32), (0, 8))
        self.assertEqual(model.place(1023), (3, 255))
        self.assertEqual(model.local_bank(255), (3, 63))
        self.assertEqual(model.local_bank(70), (1, 6))
        seen = {model.place(position) for position in range(model.COLUMN_LIMIT)}
        self.assertEqual(len(seen), model.COLUMN_LIMIT)

    def test_candidate_order(self):
        order = model.candidates()
        self.assertEqual(len(order), 37)
        self.assertEqual(order[0], ())
        self.assertEqual(order[1:9], [(k,) for k in range(8)])
        self.assertEqual(order[9], (0, 1))
        self.assertEqual(order[15], (0, 7))
        self.assertEqual(order[16], (1, 2))
        self.assertEqual(order[36], (6, 7))

    def test_tie_goes_to_earlier(self):
        scores = [None, (4, [1]), (3, [2]), (3, [3])]
        self.assertEqual(model.choose_winner(scores), 2)


# ------------------------------------------------------------------------------
# Failure, empty correction and detector lists
# ------------------------------------------------------------------------------

class Outcomes(unittest.TestCase):
    def test_failure(self):
        # Row 2 is in no column but set in the syndrome
        result = model.decode(window_of(3, [[0], [0, 1], [1]], [1, 2, 3], [2]))
        self.assertTrue(result.failed)
        self.assertEqual(result.beats, [0xC000])
        self.assertEqual(result.result, 2 | (1 << 8) | (63 << 12) | (1 << 18))
        self.assertEqual(result.score, 0)

    def test_empty(self):
        result = model.decode(window_of(3, [[0], [1], [2], [0, 1]], [10, 20, 30, 40], []))
        self.assertEqual(result.winner, 0)
        self.assertEqual(result.beats, [0xA000])
        self.assertEqual(result.result, 3 | (1 << 8) | (1 << 19))
        self.assertEqual(result.score, 0)

    def test_list_fields(self):
        word = model.encode_list([3, 3, 40, 9])
        self.assertEqual(model.list_rows(word, 16), [3, 9])
        word = model.encode_list([1, 2, 3, 4, 5]) | 7
        self.assertEqual(model.list_rows(word, 16), [1, 2, 3, 4, 5])

    def test_stream_errors(self):
        window = window_of(4, HAND_COLUMNS, HAND_LLRS, [0, 3])
        beats = model.window_beats(window)
        _, short = model.decode_stream(4, 6, window.lists, beats[:-1], len(beats) - 2)
        self.assertEqual(short.errors, model.ERROR_STREAM_SHORT)
        self.assertEqual(short.beats, [0xC000])
        late = beats + [0x1234, 0x5678]
        _, long = model.decode_stream(4, 6, window.lists, late, len(late) - 1)
        self.assertEqual(long.errors, model.ERROR_STREAM_LONG)
        self.assertEqual(long.beats, [0x0001, 0x0004, 0x8003])


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

class Cases(unittest.TestCase):
    def test_regenerate(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.generate(directory, report=False)
            names = sorted(os.listdir(directory))
            self.assertEqual(names, sorted(name for name in os.listdir(CASE_DIRECTORY)
                                           if name.endswith((".hex", ".txt"))))
            for name in names:
                self.assertTrue(filecmp.cmp(os.path.join(directory, name),
                                            os.path.join(CASE_DIRECTORY, name), shallow=False), name)

    def test_replay(self):
        for name, _, _ in gen_cases.CASES:
            for number, window, result, beats, registers in model.run_case(
                    os.path.join(CASE_DIRECTORY, f"{name}.hex")):
                self.assertEqual(beats, result.beats, f"{name} window {number}")
                self.assertEqual(registers, (result.score << 32) | result.result, f"{name} window {number}")

    def test_late_rank(self):
        windows = list(model.run_case(os.path.join(CASE_DIRECTORY, "workload.hex")))
        steps = windows[1][2].steps
        pivots = [step.position for step in steps if step.pivot]
        self.assertEqual(pivots[-1], model.COLUMN_LIMIT - 1)
        self.assertEqual(len(pivots), model.ROW_LIMIT)

    def test_paired_pivots(self):
        windows = list(model.run_case(os.path.join(CASE_DIRECTORY, "review.hex")))
        rows = [step.row for step in windows[1][2].steps if step.pivot]
        self.assertEqual(rows, [row + half for row in range(64) for half in (0, 64)])

    def test_one_slice_scatter(self):
        windows = list(model.run_case(os.path.join(CASE_DIRECTORY, "heavy.hex")))
        order = windows[1][2].order
        slices = {model.place(order.index(column))[0] for column in range(256)}
        self.assertEqual(slices, {0})

    def test_directed(self):
        windows = list(model.run_case(os.path.join(CASE_DIRECTORY, "directed.hex")))
        self.assertEqual([window.rows for _, window, _, _, _ in windows[:8]], [16 * group + 8 for group in range(8)])

        # Slice 0 pivots row 6 at position 6 with row 7 also free
        step = windows[8][2].steps[6]
        self.assertEqual((model.place(step.position)[0], step.pivot, step.row), (0, True, 6))
        self.assertTrue(step.column >> 7 & 1)

        # The first eight dependents lie in slice 3 and d0 is an empty list
        result = windows[9][2]
        positions = [step.position for step in result.steps if not step.pivot][:8]
        self.assertEqual({model.place(position)[0] for position in positions}, {3})
        self.assertEqual(result.dependents[0][1], 0)

        # The elimination ends on the pivot of row 127, and every pivot is named
        for number in range(10, 18):
            result = windows[number][2]
            rows = [step.row for step in result.steps if step.pivot]
            self.assertEqual(rows, [row + half for row in range(64) for half in (0, 64)])
            self.assertTrue(result.steps[-1].pivot)
            self.assertEqual(len(result.beats), model.ROW_LIMIT + 2)

        pivots = [step.position for step in windows[18][2].steps if step.pivot]
        self.assertEqual(pivots, list(range(0, model.COLUMN_LIMIT, model.BLOCK)))


if __name__ == "__main__":
    unittest.main()
