import sys
import unittest
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dot_id_model import (  # noqa: E402
    ADDR_COEF_A, ADDR_COEF_B, ADDR_COEF_C, ADDR_DISP_MAX, ADDR_DISP_MIN, ADDR_PATTERN,
    CameraDot, Candidate, Decoder, DotStore, PatternTable, RegisterFile, Settings,
    pack_table_high, pack_table_low, rectifier, relaxation_pass_two, row_binner,
    constellation_builder, score_issue, window_start, Constellation,
)

PIXEL = 16


def settings(values):
    registers = RegisterFile()
    registers.active.update(values)
    return Settings(registers.active)


def load_row(table, row, positions, best_slot, first_id):
    # every camera offset is 255 with empty neighbour rows, so a high half of 255s scores 0
    for slot in range(32):
        entry = row * 32 + slot
        if slot < len(positions):
            low = pack_table_low(positions[slot] * PIXEL, first_id + slot, 1)
            high = pack_table_high([255, 255, 255, 255 if slot == best_slot else 245])
        else:
            low, high = 0, 0
        table.write(2 * entry, low)
        table.write(2 * entry + 1, high)


class RectifierTest(unittest.TestCase):
    def test_product_shift_rounds_down(self):
        # 1.5 x 1.0625 px = 25.5 in 12.4 units, and -25.5 rounds towards minus infinity
        self.assertEqual(rectifier(17, 0, settings({ADDR_COEF_A: 0x18000})), (25, 0))
        self.assertEqual(rectifier(17, 0, settings({ADDR_COEF_A: 0x28000})), (-26, 0))

    def test_offset_is_signed(self):
        # B = -1/65536 and C = -1: (-1 >>> 16) + (-1) = -2, out of range
        xr, yr = rectifier(0, 1, settings({ADDR_COEF_A: 0, ADDR_COEF_B: 0x3FFFF, ADDR_COEF_C: 0xFFFFF}))
        self.assertEqual(xr, -2)
        self.assertIsNone(row_binner(xr, yr))

    def test_binning_fields(self):
        # xr 677.75 px and yr 1408 px: column 10, stored x 1355, row 11
        self.assertEqual(row_binner(0x2A5C, 0x5800), (11, 10, 1355))
        self.assertEqual(row_binner(0xFFFF, 0xFFFF), (31, 63, 8191))
        self.assertIsNone(row_binner(0x10000, 0))


class PlacementTest(unittest.TestCase):
    def place(self, column, xs, count):
        store = DotStore(Counter())
        return [store.take(5, column, xs) for _ in range(count)]

    def test_right_half_order(self):
        # xs 1380 is 690 px, right half of column 10
        cells = self.place(10, 1380, 6)
        self.assertEqual(cells, [(5, 10), (5, 11), (5, 12), (5, 9), (5, 8), "full"])

    def test_left_half_order(self):
        cells = self.place(10, 1300, 6)
        self.assertEqual(cells, [(5, 10), (5, 9), (5, 8), (5, 11), (5, 12), "full"])

    def test_edge_cells_are_skipped(self):
        self.assertEqual(self.place(0, 10, 4), [(5, 0), (5, 1), (5, 2), "full"])
        self.assertEqual(self.place(63, 8190, 4), [(5, 63), (5, 62), (5, 61), "full"])

    def test_three_dots_in_one_column(self):
        # 650, 690 and 670 px in column 10 take cells 10, 11 and 9
        store = DotStore(Counter())
        self.assertEqual([store.take(5, 10, xs) for xs in (1300, 1380, 1340)], [(5, 10), (5, 11), (5, 9)])
        self.assertEqual(store.row_cells(5), [(9, 1340), (10, 1300), (11, 1380)])

    def test_builder_follows_x_order(self):
        # a dot at 660 px in the next row sits between 650 and 670 px, not between the cells
        store = DotStore(Counter())
        for xs in (1300, 1380, 1340):
            store.take(5, 10, xs)
        store.take(6, 10, 1320)
        rows, unscored = constellation_builder(store, Counter())
        self.assertEqual([dot.xs for dot in rows[5]], [1300, 1340, 1380])
        self.assertEqual(rows[6][0].offsets, (10, 10, 255, 255))
        self.assertEqual((rows[6][0].previous_left, rows[6][0].previous_right), (0, 1))
        self.assertEqual(rows[5][1].offsets, (255, 255, 10, 255))

    def test_late_row(self):
        store = DotStore(Counter())
        store.take(8, 3, 100)
        self.assertEqual(store.take(5, 3, 100), "late")
        self.assertEqual(store.take(6, 3, 100), (6, 3))


class WindowTest(unittest.TestCase):
    def test_range_of_nine_dots_from_window_8(self):
        # slots 20 px apart from 100 px: slot 7 at 240, slot 15 at 400, slot 16 at 420
        table = PatternTable()
        load_row(table, 6, [100 + 20 * slot for slot in range(32)], 16, 601)
        fence_7, fence_15 = table.fences(6)
        self.assertEqual((fence_7, fence_15), (240 * PIXEL, 400 * PIXEL))

        # dot at 600 px with the range 175 to 350 px: candidates 250 to 425 px
        self.assertEqual(window_start(1200, fence_7, fence_15, 350 * PIXEL), 8)
        dot = Constellation(6, 0, 9, 1200, (255, 255, 255, 255), None, None)
        best, second = score_issue(dot, table, settings({ADDR_DISP_MIN: 175 * PIXEL, ADDR_DISP_MAX: 350 * PIXEL}), Counter())
        self.assertEqual((best.slot, best.id, best.score), (16, 617, 0))
        self.assertEqual((second.slot, second.score), (8, 10))

    def test_lower_limit_at_fence_keeps_slot_7(self):
        # slot 7 at 260 px and a lower limit of 258 px: window 0
        self.assertEqual(window_start(608 * 2, 260 * PIXEL, 400 * PIXEL, 350 * PIXEL), 0)
        self.assertEqual(window_start(610 * 2, 260 * PIXEL, 400 * PIXEL, 350 * PIXEL), 0)
        self.assertEqual(window_start(611 * 2, 260 * PIXEL, 400 * PIXEL, 350 * PIXEL), 8)
        self.assertEqual(window_start(750 * 2, 240 * PIXEL, 400 * PIXEL, 350 * PIXEL), 8)

    def test_negative_lower_limit(self):
        # 100 px less the reset DISP_MAX of 2047.94 px lies below a fence at 0
        self.assertEqual(window_start(200, 0, 0, 0x7FFF), 0)
        self.assertEqual(window_start(760 * 2, 240 * PIXEL, 400 * PIXEL, 350 * PIXEL), 16)

    def test_invalid_slots_fence_at_ffff(self):
        table = PatternTable()
        load_row(table, 2, [20 + 40 * slot for slot in range(12)], 2, 801)
        self.assertEqual(table.fences(2), (300 * PIXEL, 0xFFFF))
        self.assertEqual(window_start(4000, *table.fences(2), 0), 8)


class EgressTest(unittest.TestCase):
    def test_last_flag_and_marker(self):
        # C = -16 px, so a dot at x = 0 is out of range
        decoder = Decoder()
        decoder.registers.active[ADDR_COEF_C] = 0xFFF00
        load_row(decoder.table, 3, [1000], 0, 77)
        y = 3 * 2048 + 1024

        # the frame end moves to the stored dot: 1004 px, row 3, column 15, ID 77, confidence 12
        stored = decoder.process_frame([CameraDot(1020 * PIXEL, y, 0, False), CameraDot(0, y, 0, True)])
        self.assertEqual(stored.beats, [(2008 | 3 << 13 | 15 << 18 | 77 << 24 | 12 << 34, True)])

        # frame 1 stores nothing, so it ends with a marker carrying its frame number
        empty = decoder.process_frame([CameraDot(0, y, 0, True)])
        self.assertEqual(empty.beats, [(1 << 47 | 1 << 43, True)])


class ClaimTest(unittest.TestCase):
    def candidate(self, projector_id, disparity_pixels, score=0):
        return Candidate(True, projector_id, score, disparity_pixels * PIXEL, 0)

    def test_rules_in_order(self):
        invalid = Candidate(False, 0, 0, 0, 0)
        best = self.candidate(501, 260)
        second = self.candidate(502, 257)
        events = Counter()
        self.assertEqual(relaxation_pass_two(invalid, second, 1, 12, set(), 0, events), (0, 0))
        self.assertEqual(relaxation_pass_two(best, second, 1, 12, set(), 13, events), (0, 0))
        self.assertEqual(relaxation_pass_two(best, second, 1, 12, set(), 12, events), (501, 12))
        self.assertEqual(relaxation_pass_two(best, second, 1, 12, {501}, 0, events), (502, 6))
        self.assertEqual(relaxation_pass_two(best, second, 1, 1, {501}, 0, events), (502, 1))
        self.assertEqual(relaxation_pass_two(best, second, 0, 12, {501}, 0, events), (0, 0))
        self.assertEqual(relaxation_pass_two(best, second, 1, 12, {501, 502}, 0, events), (0, 0))
        self.assertEqual(relaxation_pass_two(best, invalid, 1, 12, {501}, 0, events), (0, 0))

    def test_three_dots_share_both_candidates(self):
        # dots at 460, 461 and 462 px against 501 at 200 px (score 0) and 502 at 203 px (score 8)
        decoder = Decoder()
        for address, data in ((ADDR_DISP_MIN, 175 * PIXEL), (ADDR_DISP_MAX, 350 * PIXEL)):
            decoder.write(address, data)
        decoder.registers.commit()
        for slot in range(32):
            entry = 14 * 32 + slot
            low, high = 0, 0
            if slot < 2:
                low = pack_table_low((200 + 3 * slot) * PIXEL, 501 + slot, 1)
                high = pack_table_high([255, 255, 255, 255 - 8 * slot])
            decoder.write(ADDR_PATTERN + 2 * entry, low)
            decoder.write(ADDR_PATTERN + 2 * entry + 1, high)
        y = 14 * 2048 + 1024
        dots = [CameraDot(x * PIXEL, y, 0, x == 462) for x in (460, 461, 462)]
        result = decoder.process_frame(dots)
        labels = [result.labels[outcome] for outcome in result.outcomes]

        # 460 px claims 501 with one supporter (15 + 2 - 3), 461 px takes 502 at half of
        # 15 (two supporters, clamped), 462 px finds both owned
        self.assertEqual(labels, [(501, 14), (502, 7), (0, 0)])

    def test_coefficient_write_clears_commit(self):
        registers = RegisterFile()
        registers.write(0x001, 3)
        self.assertEqual(registers.read(0x002, idle=False), 2)
        registers.write(ADDR_COEF_B, 5)
        self.assertEqual(registers.read(0x002, idle=False), 0)
        self.assertEqual(registers.read(0x001, idle=False), 1)
        self.assertEqual(registers.active[ADDR_COEF_A], 0x10000)


if __name__ == "__main__":
    unittest.main()
