"""Reference model tests"""

import math
import random
import tempfile
import time
import unittest
from pathlib import Path

import correlator_model as model
import make_cases

ROWS = model.ROWS
TAP27 = model.TAP_TABLE[27]


def say(text):
    print(text, flush=True)


def detail(text):
    print(f"    {text}", flush=True)


def single_pixel_taps(shift, series, write_or=False):
    """Tap and level sums of one pixel from the history word, starting from an empty word."""
    word = 0
    sums = [0] * (model.TAPS + model.NORMS)
    for n, x in enumerate(series):
        products = model.tap_products(word, x, n)
        sums = [a + b for a, b in zip(sums, products)]
        written = shift(word, n, x)
        word = word | written if write_or else written
    return sums


def grid_aligned_shift(word, n, count):
    """Coarsening on the grid of the current value, for comparison only."""
    level0 = word & (1 << 64) - 1
    level1 = (word >> 64) & (1 << 40) - 1
    level2 = (word >> 104) & (1 << 24) - 1
    new0 = ((level0 << 4) | count) & (1 << 64) - 1
    new1 = level1
    new2 = level2
    if n % 2 == 1:
        pair = ((level0 >> 52) & 15) + ((level0 >> 56) & 15)
        new1 = ((level1 << 5) | pair) & (1 << 40) - 1
    if n % 4 == 3:
        quad = ((level1 >> 30) & 31) + (level1 >> 35)
        new2 = ((level2 << 6) | quad) & (1 << 24) - 1
    return new0 | (new1 << 64) | (new2 << 104)


def impulse_series(first, distance):
    series = [0] * (first + distance + 8)
    series[first] = 1
    series[first + distance] = 1
    return series


def bin_covers(tap, first, second):
    """True if some frame of the tap has second in its current bin and first in its entry bin."""
    width = 1 << tap.level
    for n in range(second, second + width):
        if model.tap_open(tap, n) and 0 <= n - tap.lag - first < width:
            return True
    return False


def impulse_taps(shift, phases=range(52, 56)):
    return {(first, distance): single_pixel_taps(shift, impulse_series(first, distance))
            for first in phases for distance in range(1, 49)}


def lags_seen(table):
    """Distances that give a nonzero tap at every phase, and at any phase."""
    every = [set(range(1, 49)) for _ in model.TAP_TABLE]
    anywhere = [set() for _ in model.TAP_TABLE]
    for (first, distance), sums in table.items():
        for t in range(model.TAPS):
            if sums[t]:
                anywhere[t].add(distance)
            else:
                every[t].discard(distance)
    return every, anywhere


def stream_rows(frame_lengths, counts=lambda frame, row: 0):
    """Rows of frames with the given lengths, each opened by a frame start, and the first edge of each."""
    rows = []
    edges = []
    for frame, length in enumerate(frame_lengths):
        edges.append(len(rows))
        rows += [(counts(frame, r), r == 0) for r in range(length)]
    return rows, edges


def ones(frame, row):
    return 0x1111111111111111


def random_counts(seed):
    generator = random.Random(seed)
    table = {}

    def counts(frame, row):
        if (frame, row) not in table:
            table[frame, row] = generator.getrandbits(64)
        return table[frame, row]
    return counts


def open_frames(tap, start, end):
    return sum(1 for n in range(start, end) if model.tap_open(tap, n))


def headers(result):
    return [model.decode_header(model.header_word(window)) for window in result.read_out()]


class LagTable(unittest.TestCase):

    def test_lag_table(self):
        say("tap table: lags 1 to 16, 17 to 31 odd, 33 to 45 step 4, deepest entry 48 frames back")
        lags = [tap.lag for tap in model.TAP_TABLE]
        self.assertEqual(lags, list(range(1, 17)) + list(range(17, 32, 2)) + list(range(33, 46, 4)))
        deepest = max(tap.lag + (1 << tap.level) - 1 for tap in model.TAP_TABLE)
        self.assertEqual(deepest, 48)

    def test_r1_impulse_lags(self):
        say("R1: impulse pairs at n = 52 to 55 and n + d, d = 1 to 48, word-level shift rules")
        table = impulse_taps(model.shift_history)
        for (first, distance), sums in table.items():
            for t, tap in enumerate(model.TAP_TABLE):
                self.assertEqual(bool(sums[t]), bin_covers(tap, first, first + distance),
                                 f"tap {t}, impulses at {first} and {first + distance}")
        every, anywhere = lags_seen(table)
        for t, tap in enumerate(model.TAP_TABLE):
            self.assertEqual(every[t], {tap.lag}, f"tap {t}")
        detail("lags seen at every phase: " + " ".join(str(min(s)) for s in every))
        reach = max(max(s) for s in anywhere)
        detail(f"longest distance seen: {reach} (tap {[t for t, s in enumerate(anywhere) if reach in s]})")
        self.assertEqual(reach, 48)
        self.assertIn(48, anywhere[27])
        self.assertEqual(sorted(anywhere[27]), list(range(42, 49)))

    def test_r1_core_matches_word_rule(self):
        say("R1: the frame-level core gives the same impulse taps as the word-level rule")
        for first in range(52, 56):
            for group in range(6):
                distances = [1 + 8 * group + k for k in range(8)]
                core = model.Core(rows=1, seed=first)

                # put one impulse pair in column 2k of each tile k
                for n in range(first + 56):
                    word = 0
                    for tile, distance in enumerate(distances):
                        if n in (first, first + distance):
                            word |= 1 << (4 * 2 * tile)
                    core.row(0, n, word)
                results = core.results()
                for tile, distance in enumerate(distances):
                    expected = single_pixel_taps(model.shift_history, impulse_series(first, distance))
                    self.assertEqual(results[tile][:model.TAPS], expected[:model.TAPS],
                                     f"impulses at {first} and {first + distance}")

    def test_grid_aligned_stops_at_44(self):
        say("R1: a grid-aligned coarsening reaches lag 44 and counts lag 16 twice")
        every, anywhere = lags_seen(impulse_taps(grid_aligned_shift))
        lags = [min(s) if s else None for s in every]
        detail("grid-aligned lags: " + " ".join(str(lag) for lag in lags))
        self.assertEqual(lags[15], 16)
        self.assertEqual(lags[16], 16)
        self.assertEqual(max(lag for lag in lags if lag), 44)
        self.assertEqual(max(max(s) for s in anywhere), 47)


class HistoryAndCore(unittest.TestCase):

    def test_history_word_layout(self):
        say("history word: core word equals the word-level rule frame by frame, entries hold x(n-1-i)")
        rows = 2
        core = model.Core(rows=rows, seed=7)
        words = [core.history_word(r, c) for r in range(rows) for c in range(model.COLUMNS)]
        counts = random_counts(3)
        series = [[] for _ in words]
        for n in range(70):
            for r in range(rows):
                row_word = counts(n, r)
                core.row(r, n, row_word)
                for c in range(model.COLUMNS):
                    pixel = r * model.COLUMNS + c
                    x = (row_word >> (4 * c)) & 15
                    words[pixel] = model.shift_history(words[pixel], n, x)
                    series[pixel].append(x)
                    self.assertEqual(core.history_word(r, c), words[pixel], f"frame {n} pixel {pixel}")

            # check the word as read in frame n + 1
            read = n + 1
            for pixel, word in enumerate(words):
                level0, level1, level2 = model.history_fields(word)
                x = series[pixel]
                for i in range(16):
                    if read - 1 - i >= 0:
                        self.assertEqual(level0[i], x[read - 1 - i])
                if read % 2 == 1 and read >= 32:
                    for j in range(8):
                        self.assertEqual(level1[j], x[read - 17 - 2 * j] + x[read - 18 - 2 * j])
                if read % 4 == 3 and read >= 48:
                    for m in range(4):
                        self.assertEqual(level2[m], sum(x[read - 33 - 4 * m - k] for k in range(4)))
        word = model.tile_history_word(words[0], words[1])
        self.assertEqual(word & (1 << 128) - 1, words[0])
        self.assertEqual(word >> 128, words[1])

    def test_shift_rules_match_closed_form(self):
        say("shift rules against the closed form, windows of 1 to 64 frames, random counts and garbage")
        rows = 2
        counts = random_counts(11)
        core = model.Core(rows=rows, seed=5)
        series = [[] for _ in range(rows * model.COLUMNS)]
        start = 0
        checked = 0
        for length in (1, 2, 3, 5, 7, 13, 30, 64):
            core.restart()
            for n in range(start, start + length):
                for r in range(rows):
                    row_word = counts(n, r)
                    core.row(r, n, row_word)
                    for c in range(model.COLUMNS):
                        series[r * model.COLUMNS + c].append((row_word >> (4 * c)) & 15)
            expected = model.closed_form_tiles(series, start, start + length, rows=rows)
            self.assertEqual(core.results(), expected, f"window of frames {start} to {start + length - 1}")
            checked += 1
            start += length
        detail(f"{checked} windows up to frame {start - 1} agree")

    def test_masking_frame_by_frame(self):
        say("masking: every tap adds on exactly the frames of its rule, garbage in the history")
        core = model.Core(rows=1, seed=9)
        previous = core.results()[0]
        added = [[] for _ in range(model.TAPS)]
        for n in range(64):
            core.row(0, n, ones(n, 0))
            now = core.results()[0]
            for t in range(model.TAPS):
                if now[t] != previous[t]:
                    added[t].append(n)
            previous = now
        for t, tap in enumerate(model.TAP_TABLE):
            self.assertEqual(added[t], [n for n in range(64) if model.tap_open(tap, n)], f"tap {t}")
        detail(f"lag-45 tap adds on frames {added[27]}")
        self.assertEqual(added[27], [51, 55, 59, 63])

    def test_masking_after_restart(self):
        say("masking after a framing restart: 64-frame window, counts 15 before the restart and 1 after")
        lengths = [512] * 10 + [200] + [512] * 64
        rows, edges = stream_rows(lengths, lambda frame, row: 0xFFFFFFFFFFFFFFFF if frame < 10 else ones(frame, row))
        result = model.run_stream(rows, starts=[edges[1]], lengths={0: 64}, seed=4)
        windows = result.read_out()
        self.assertEqual(len(windows), 1)
        window = windows[0]
        self.assertTrue(window.restarted)
        self.assertEqual(window.frames, 64)
        products = (1, 4, 16)
        for tile in range(model.TILES):
            for t, tap in enumerate(model.TAP_TABLE):
                expected = open_frames(tap, 0, 64) * products[tap.level] * 2 * ROWS
                self.assertEqual(window.sums[tile][t], expected, f"tile {tile} tap {t}")
        detail(f"lag-45 tap of every tile = {window.sums[0][27]} (4 frames x 16 x 1024 pixels)")
        self.assertEqual(window.sums[0][27], 65536)

    def test_garbage_does_not_matter(self):
        say("garbage: two different history contents before the acquisition give the same words")
        rows, edges = stream_rows([512] * 7, random_counts(21))
        words = []
        for seed in (1, 2):
            result = model.run_stream(rows, starts=[edges[0]], lengths={0: 3}, seed=seed)
            words.append(model.readout_words(result.windows))
        self.assertEqual(len(words[0]), 2 * 249)
        self.assertEqual(words[0], words[1])

    def test_r2_falling_counts(self):
        say("R2: falling counts on one pixel, a model that ORs writes gives a different answer")
        series = [15 - n % 16 for n in range(64)]
        replace = single_pixel_taps(model.shift_history, series)
        ored = single_pixel_taps(model.shift_history, series, write_or=True)
        closed = model.closed_form(series, 0, 64)
        self.assertEqual(replace, closed)
        self.assertNotEqual(ored, closed)
        detail(f"lag-1 tap: replace {replace[0]}, closed form {closed[0]}, OR writes {ored[0]}")
        self.assertNotEqual(ored[0], closed[0])

        # the single-frame example: lag-1 entry 5, then count 2
        word = model.shift_history(0, 0, 5)
        written = model.shift_history(word, 1, 2)
        self.assertEqual(model.history_fields(written)[0][:2], [2, 5])
        self.assertEqual(model.history_fields(word | written)[0][0], 7)

        # the falling pixel in the frame-level core
        core = model.Core(rows=1, seed=6)
        for n, x in enumerate(series):
            core.row(0, n, x << (4 * 3))
        self.assertEqual(core.results()[1], closed)


class Accumulators(unittest.TestCase):

    @staticmethod
    def level_frames(start, end, period, first):
        """Frames n in start to end - 1 with n >= first and n mod period = period - 1."""
        low = max(start, first)
        if low >= end:
            return 0
        if period == 1:
            return end - low
        offset = period - 1
        count_below = lambda limit: (limit - offset + period - 1) // period if limit > offset else 0
        return count_below(end) - count_below(low)

    def worst_case(self, start, end, rows=ROWS, count=15):
        values = []
        for tap in model.TAP_TABLE:
            level_count = count << tap.level
            frames = self.level_frames(start, end, 1 << tap.level, tap.first)
            values.append(frames * level_count * level_count * 2 * rows)
        for level in range(3):
            frames = self.level_frames(start, end, 1 << level, 0)
            values.append(frames * (count << level) * 2 * rows)
        return values

    def test_worst_case_fits_44_bits(self):
        say("44 bits: all counts 15 over 2^20 frames, by formula")
        largest = 0
        for start in (0, 1, 2, 3, 48, 49, 50, 51, 1 << 20):
            values = self.worst_case(start, start + model.WINDOW_LIMIT)
            largest = max(largest, max(values))
        detail(f"largest sum {largest} (2^{math.log2(largest):.2f}), limit 2^44 = {1 << 44}")
        self.assertLess(largest, 1 << 43)
        self.assertLess(2 ** 20 * 512 * 2 * 63 * 63, 1 << 43)
        self.assertEqual(largest, (1 << 18) * 60 * 60 * 2 * ROWS)

    def test_worst_case_formula_matches_core(self):
        say("44 bits: the formula agrees with the core for all counts 15, windows 0-59 and 60-99")
        core = model.Core(rows=1, seed=8)
        for start, end in ((0, 60), (60, 100)):
            core.restart()
            for n in range(start, end):
                core.row(0, n, 0xFFFFFFFFFFFFFFFF)
            for tile in core.results():
                self.assertEqual(tile, self.worst_case(start, end, rows=1))


class Windows(unittest.TestCase):

    def test_window_length_one(self):
        say("window length 1: six windows, level sums on their own frames only")
        rows, edges = stream_rows([512] * 8, random_counts(31))
        result = model.run_stream(rows, starts=[edges[1]], stops=[edges[7] + 10], lengths={0: 1},
                                  seed=3, cross_check=True)
        found = headers(result)
        self.assertEqual([h["first_frame"] for h in found], [0, 1, 2, 3, 4, 5])
        self.assertEqual({h["frames"] for h in found}, {1})
        self.assertEqual([h["stopped"] for h in found], [0] * 6)
        for window in result.read_out():
            n = window.first_frame
            for tile in window.sums:
                self.assertEqual(tile[model.TAPS + 1] != 0, n % 2 == 1, f"level-1 sum, frame {n}")
                self.assertEqual(tile[model.TAPS + 2] != 0, n % 4 == 3, f"level-2 sum, frame {n}")
                self.assertEqual([t for t in range(model.TAPS) if tile[t]], list(range(min(n, 16))))

    def test_window_length_two(self):
        say("window length 2: four windows, checked against the closed form")
        rows, edges = stream_rows([512] * 10, random_counts(32))
        result = model.run_stream(rows, starts=[edges[0]], stops=[edges[8]], lengths={0: 2},
                                  seed=3, cross_check=True)
        found = headers(result)
        self.assertEqual([h["first_frame"] for h in found], [0, 2, 4, 6])
        self.assertEqual([h["frames"] for h in found], [2, 2, 2, 2])
        self.assertEqual([h["sequence"] for h in found], [0, 1, 2, 3])
        for window in result.read_out():
            self.assertTrue(all(tile[model.TAPS + 1] for tile in window.sums))

    def test_window_stop_closes_window(self):
        say("window_stop: stop in frame 12 closes the second 8-frame window after 5 frames")
        rows, edges = stream_rows([512] * 16, random_counts(33))
        result = model.run_stream(rows, starts=[edges[0] + 5], stops=[edges[13] + 77],
                                  lengths={0: 8}, seed=3, cross_check=True)
        found = headers(result)
        self.assertEqual([(h["first_frame"], h["frames"], h["stopped"]) for h in found],
                         [(0, 8, 0), (8, 5, 1)])
        self.assertEqual(result.windows[-1].end_cycle, edges[13] + 511)

    def test_window_stop_at_window_end(self):
        say("window_stop in the window's last frame, and with its last row: frame count as set, bit 62 clear")
        for stop_row in (0, 300, 511):
            rows, edges = stream_rows([512] * 12)
            result = model.run_stream(rows, starts=[edges[0]], stops=[edges[8] + stop_row],
                                      lengths={0: 4}, correlate=False)
            found = headers(result)
            self.assertEqual([(h["frames"], h["stopped"]) for h in found], [(4, 0), (4, 0)], f"row {stop_row}")
            self.assertFalse(result.windows[-1].skipped)

    def test_first_frame_reduction(self):
        say("first frame: 17-frame windows give 0 17 34 51 48 49 50 51")
        rows, edges = stream_rows([512] * 140)
        result = model.run_stream(rows, starts=[edges[0]], stops=[edges[136]], lengths={0: 17},
                                  correlate=False)
        codes = [h["first_frame"] for h in headers(result)]
        self.assertEqual(codes, [0, 17, 34, 51, 48, 49, 50, 51])
        for n in range(300):
            code = model.frame_code(n)
            self.assertLessEqual(code, 51)
            self.assertEqual(code % 4, n % 4)
            self.assertEqual(model.FRAME_MASKS[code], model.frame_masks(n), f"frame {n}")

    def test_new_length_applies_next_window(self):
        say("window length: a transfer during a window applies from the next window, and at a first frame takes the old length")
        rows, edges = stream_rows([512] * 20)
        result = model.run_stream(rows, starts=[edges[0]], stops=[edges[15]],
                                  lengths={0: 4, edges[2] + 9: 3, edges[8]: 2}, correlate=False)
        found = headers(result)
        self.assertEqual([(h["first_frame"], h["frames"]) for h in found],
                         [(0, 4), (4, 3), (7, 3), (10, 2), (12, 2), (14, 1)])
        self.assertEqual(found[-1]["stopped"], 1)

    def test_no_configuration_keeps_start_pending(self):
        say("configuration: a start stays pending and frame starts pass until a transfer arrives")
        rows, edges = stream_rows([512] * 8)
        result = model.run_stream(rows, starts=[edges[0] + 3], stops=[edges[6]],
                                  lengths={edges[3] + 1: 2}, correlate=False)
        self.assertEqual([w.end_cycle for w in result.windows], [edges[5] + 511, edges[6] + 511])


class Acquisitions(unittest.TestCase):

    def test_back_to_back(self):
        say("back to back: stop and start at one edge, the next acquisition begins the next frame with frame 0")
        rows, edges = stream_rows([512] * 12, ones)
        result = model.run_stream(rows, starts=[edges[1], edges[6] + 40], stops=[edges[6] + 40],
                                  lengths={0: 4}, seed=2, cross_check=True)
        windows = result.read_out()
        self.assertEqual([(w.sequence, w.first_frame, w.frames, w.stopped, w.restarted) for w in windows],
                         [(0, 0, 4, False, False), (1, 4, 1, True, False), (2, 0, 4, False, False)])
        self.assertEqual(windows[2].end_cycle, edges[10] + 511)

        # the new acquisition masks its lags again
        self.assertEqual(windows[2].sums[0][0], 3 * 2 * ROWS)
        self.assertEqual(windows[2].sums[0][3], 0)

    def test_start_stop_separate_edges(self):
        say("back to back: stop then start in one frame gives the same windows as one edge")
        outcomes = []
        for stop, start in ((40, 40), (40, 300), (10, 511)):
            rows, edges = stream_rows([512] * 12)
            result = model.run_stream(rows, starts=[edges[1], edges[6] + start], stops=[edges[6] + stop],
                                      lengths={0: 4}, correlate=False)
            outcomes.append([(w.first_frame, w.frames, w.end_cycle) for w in result.windows])
        self.assertEqual(outcomes[0], outcomes[1])
        self.assertEqual(outcomes[0], outcomes[2])

    def test_start_then_stop_cancels(self):
        say("window_stop cancels a pending start, start and stop at one edge with no acquisition starts one")
        rows, edges = stream_rows([512] * 6)
        result = model.run_stream(rows, starts=[edges[1] + 3], stops=[edges[1] + 9], lengths={0: 2},
                                  correlate=False)
        self.assertEqual(result.windows, [])
        result = model.run_stream(rows, starts=[edges[1] + 3], stops=[edges[1] + 3], lengths={0: 2},
                                  correlate=False)
        self.assertEqual([(w.first_frame, w.frames) for w in result.windows], [(0, 2), (2, 2)])

        # take a stop with the frame start that begins a pending start as the acquisition's last frame
        result = model.run_stream(rows, starts=[edges[1] + 3], stops=[edges[2]], lengths={0: 2},
                                  correlate=False)
        self.assertEqual([(w.first_frame, w.frames, w.stopped) for w in result.windows], [(0, 1, True)])
        detail("a stop at the edge where a pending start begins gives a one-frame acquisition")

    def test_start_during_running_acquisition(self):
        say("window_start during a running acquisition has no effect")
        rows, edges = stream_rows([512] * 10)
        result = model.run_stream(rows, starts=[edges[0], edges[3] + 5], stops=[edges[6]],
                                  lengths={0: 3}, correlate=False)
        self.assertEqual([(w.first_frame, w.frames) for w in result.windows], [(0, 3), (3, 3)])


class FramingErrors(unittest.TestCase):

    def test_early_frame_start(self):
        say("early frame start: window discarded, restart at that row with the restarted flag")
        rows, edges = stream_rows([512] * 6 + [300] + [512] * 9, random_counts(41))
        result = model.run_stream(rows, starts=[edges[0] + 1], lengths={0: 4}, seed=1, cross_check=True)
        self.assertTrue(result.framing_error)
        self.assertEqual(result.framing_errors, 1)
        self.assertEqual(result.discarded, 1)
        windows = result.read_out()
        self.assertEqual([(w.sequence, w.first_frame, w.restarted) for w in windows],
                         [(0, 0, False), (1, 0, True), (2, 4, True)])
        self.assertEqual(windows[1].end_cycle, edges[10] + 511)

    def test_missing_frame_start(self):
        say("missing frame start: one error, unsynchronized until the next frame start, restart there")
        rows, edges = stream_rows([512] * 5 + [512 + 100] + [512] * 6, random_counts(42))
        result = model.run_stream(rows, starts=[edges[0]], lengths={0: 4}, seed=1, cross_check=True)
        self.assertEqual(result.framing_errors, 1)
        self.assertEqual(result.discarded, 1)
        windows = result.read_out()
        self.assertEqual([(w.sequence, w.first_frame, w.restarted) for w in windows],
                         [(0, 0, False), (1, 0, True)])
        self.assertEqual(windows[1].end_cycle, edges[9] + 511)

    def test_late_frame_start_in_window_last_frame(self):
        say("late frame start after the last row of a window: the window has ended and is read out")
        rows, edges = stream_rows([512] * 3 + [512 + 7] + [512] * 5)
        result = model.run_stream(rows, starts=[edges[0]], lengths={0: 3}, correlate=False)
        self.assertEqual(result.framing_errors, 1)
        self.assertEqual(result.discarded, 0)
        self.assertEqual([(w.sequence, w.first_frame, w.restarted) for w in result.windows],
                         [(0, 0, False), (1, 0, True)])

    def test_error_in_last_frame_of_window(self):
        say("early frame start in the last frame of a window: the window is discarded")
        rows, edges = stream_rows([512] * 8 + [511] + [512] * 4)
        result = model.run_stream(rows, starts=[edges[0]], lengths={0: 4}, correlate=False)
        self.assertEqual(result.discarded, 1)
        self.assertEqual([(w.first_frame, w.restarted) for w in result.windows], [(0, False), (0, True)])

    def test_error_ends_stopped_acquisition(self):
        say("framing error with the last frame set: the acquisition ends, a pending start begins at the resync row")
        rows, edges = stream_rows([512] * 5 + [250] + [512] * 4)
        result = model.run_stream(rows, starts=[edges[0], edges[5] + 20], stops=[edges[5] + 10],
                                  lengths={0: 2}, correlate=False)
        self.assertEqual([(w.sequence, w.first_frame, w.frames, w.restarted) for w in result.windows],
                         [(0, 0, 2, False), (1, 2, 2, False), (2, 0, 2, False), (3, 2, 2, False)])
        self.assertEqual(result.windows[2].end_cycle, edges[7] + 511)
        self.assertEqual(result.discarded, 1)

        rows, edges = stream_rows([512] * 5 + [250] + [512] * 4)
        result = model.run_stream(rows, starts=[edges[0]], stops=[edges[5] + 10],
                                  lengths={0: 2}, correlate=False)
        self.assertEqual(len(result.windows), 2)

    def test_stop_while_waiting_for_resync(self):
        say("window_stop while unsynchronized after a missing frame start: the acquisition ends")
        rows, edges = stream_rows([512] * 3 + [512 + 50] + [512] * 4)
        result = model.run_stream(rows, starts=[edges[0]], stops=[edges[3] + 530],
                                  lengths={0: 4}, correlate=False)
        self.assertEqual(result.framing_errors, 1)
        self.assertEqual(result.windows, [])

    def test_error_without_acquisition(self):
        say("framing error with no acquisition: sticky bit only, rows before the first frame start ignored")
        rows = [(0, False)] * 300
        more, edges = stream_rows([100] + [512] * 3)
        rows += more
        result = model.run_stream(rows, starts=[300 + edges[1] + 5], lengths={0: 1}, correlate=False)
        self.assertTrue(result.framing_error)
        self.assertEqual(result.framing_errors, 1)
        self.assertEqual([(w.first_frame, w.restarted, w.end_cycle) for w in result.windows],
                         [(0, False, 300 + edges[2] + 511), (1, False, 300 + edges[3] + 511)])


class Readout(unittest.TestCase):

    def test_overrun_and_sequence(self):
        say("overrun: ends 1 and 2 skipped, next header has bit 60 and count 2, numbers go on")
        rows, edges = stream_rows([512] * 7)
        result = model.run_stream(rows, starts=[edges[0]], lengths={0: 1}, skipped={1, 2},
                                  correlate=False)
        found = headers(result)
        self.assertEqual([(h["sequence"], h["overrun"], h["overrun_count"]) for h in found],
                         [(0, 0, 0), (3, 1, 2), (4, 0, 2), (5, 0, 2)])
        self.assertEqual(result.overrun_count, 2)

    def test_overrun_count_saturates(self):
        say("overrun: the count saturates at 255")
        rows, edges = stream_rows([512] * 300)
        result = model.run_stream(rows, starts=[edges[0]], lengths={0: 1}, skipped=range(1, 290),
                                  correlate=False)
        found = headers(result)
        self.assertEqual(found[1]["sequence"], 290)
        self.assertEqual(found[1]["overrun_count"], 255)
        self.assertEqual(found[1]["overrun"], 1)

    def test_discarded_takes_no_number(self):
        say("sequence numbers: discarded windows take none, skipped ones do, across acquisitions")
        rows, edges = stream_rows([512] * 4 + [100] + [512] * 8)
        result = model.run_stream(rows, starts=[edges[0], edges[10]], stops=[edges[8]],
                                  lengths={0: 2}, skipped={2}, correlate=False)
        self.assertEqual([(w.sequence, w.skipped) for w in result.windows],
                         [(0, False), (1, False), (2, True), (3, False)])

    def test_word_fields(self):
        say("readout words: header and result fields, 249 words with 28 taps, 185 with 20")
        window = model.Window(first_frame=55, length=1 << 20, restarted=True, frames=1 << 20,
                              sequence=0xABCD, stopped=True, overrun=True, overrun_count=200)
        word = model.header_word(window)
        self.assertEqual(word, (1 << 63) | (1 << 62) | (1 << 61) | (1 << 60) | (200 << 48)
                         | (0xABCD << 32) | (51 << 24) | (1 << 20))
        self.assertEqual(model.result_word(7, 30, (1 << 44) - 1), (7 << 53) | (30 << 48) | ((1 << 44) - 1))

        rows, edges = stream_rows([512] * 3, random_counts(51))
        full = model.run_stream(rows, starts=[edges[0]], lengths={0: 2}, seed=1)
        short = model.run_stream(rows, starts=[edges[0]], lengths={0: 2}, seed=1, taps=20)
        words = model.window_words(full.windows[0])
        self.assertEqual(len(words), 249)
        self.assertEqual(len(model.window_words(short.windows[0])), 185)
        for tile in range(model.TILES):
            self.assertEqual(short.windows[0].sums[tile],
                             full.windows[0].sums[tile][:20] + full.windows[0].sums[tile][28:])
        for index, word in enumerate(words[1:]):
            self.assertEqual(word >> 56, 0)
            self.assertEqual((word >> 53) & 7, index // 31)
            self.assertEqual((word >> 48) & 31, index % 31)
            self.assertEqual((word >> 44) & 15, 0)


class Cases(unittest.TestCase):

    def test_r1_case_identifies_lags(self):
        say("r1_impulse case: every tile tap counts the pixels whose distance its bin covers")
        files = make_cases.make_case("r1_impulse", 1, 0, 112, 1, 28, cross_check=False)
        lines = files["r1_impulse.expect.hex"].splitlines()[2:]
        words = [int(line, 16) for line in lines]
        for tile in range(model.TILES):
            for t, tap in enumerate(model.TAP_TABLE):
                covered = 0
                for r in range(ROWS):
                    for column in (2 * tile, 2 * tile + 1):
                        distance = 1 + (r + 7 * column) % 48
                        covered += bin_covers(tap, 52, 52 + distance)
                word = words[1 + tile * 31 + t]
                self.assertEqual(word & model.ACCUMULATOR_MASK, covered, f"tile {tile} tap {t}")
            self.assertEqual([w & model.ACCUMULATOR_MASK for w in words[1 + tile * 31 + 28:1 + tile * 31 + 31]],
                             [2048, 2048, 2048])
        lost = [tap for tap in model.TAP_TABLE if bin_covers(tap, 52, 100)]
        detail(f"distance 48 from frame 52 falls in {len(lost)} taps, since 52 mod 4 = 0")
        self.assertEqual(lost, [])

    def test_taps_from_configuration(self):
        say("case generator: TAPS_PER_COLUMN from the RTL configuration, clear failures otherwise")
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "correlator_config.vh"
            self.assertEqual(make_cases.read_taps(path), 28)
            path.write_text("// sizes\n`define CORRELATOR_TAPS_PER_COLUMN 24 // planned\n")
            self.assertEqual(make_cases.read_taps(path), 24)
            for text in ("`define CORRELATOR_TAPS_PER_COLUMN\n", "`define CORRELATOR_TAPS_PER_COLUMN (20+4)\n",
                         "`define TAPS 24\n", "`define CORRELATOR_TAPS_PER_COLUMN 32\n"):
                path.write_text(text)
                with self.assertRaises(make_cases.CaseError):
                    make_cases.read_taps(path)

    def test_patterns(self):
        say("case patterns: impulse distances 1 to 48, falling pixel 15 down to 0")
        distances = set()
        for row in range(ROWS):
            for column in range(model.COLUMNS):
                frames = [f for f in range(130) if make_cases.count(1, 0, f, row, column)]
                self.assertEqual(frames[0], make_cases.FIRST_FRAME + 52)
                distances.add(frames[1] - frames[0])
        self.assertEqual(distances, set(range(1, 49)))
        falling = [make_cases.count(2, 2, f, 5, 3) for f in range(4, 24)]
        self.assertEqual(falling[:16], list(range(15, -1, -1)))
        self.assertEqual(make_cases.count(2, 2, 9, 5, 4), make_cases.count(0, 2, 9, 5, 4))

    def test_case_file_format(self):
        say("case files: title line, five parameters, 249 words of 16 hex digits (r2_falling)")
        began = time.monotonic()
        files = make_cases.make_case("r2_falling", 2, 2, 40, 1, 28, cross_check=False)
        params = files["r2_falling.params.hex"].splitlines()
        expect = files["r2_falling.expect.hex"].splitlines()
        self.assertEqual(params[0], make_cases.TITLE)
        self.assertEqual(params[2:], ["00000002", "00000002", "00000028", "00000001", "0000001c"])
        self.assertEqual(expect[0], make_cases.TITLE)
        self.assertTrue(expect[1].startswith("// "))
        self.assertEqual(len(expect), 2 + 249)
        self.assertTrue(all(len(line) == 16 and int(line, 16) >= 0 for line in expect[2:]))
        header = model.decode_header(int(expect[2], 16))
        self.assertEqual((header["frames"], header["first_frame"], header["stopped"]), (40, 0, 0))
        detail(f"made in {time.monotonic() - began:.1f} s")


if __name__ == "__main__":
    unittest.main(verbosity=2)
