"""Machakos-COR reference model"""

import random
from dataclasses import dataclass, field
from operator import mul

ROWS = 512
COLUMNS = 16
TILES = 8
TAPS = 28
NORMS = 3
LEVEL_ENTRIES = (16, 8, 4)
ENTRY_BITS = (4, 5, 6)
ENTRY_BASE = (0, 64, 104)
ACCUMULATOR_BITS = 44
ACCUMULATOR_MASK = (1 << ACCUMULATOR_BITS) - 1
WINDOW_LIMIT = 1 << 20
DEFAULT_LENGTH = 1024
SEQUENCE_MASK = 0xFFFF
OVERRUN_LIMIT = 255


class ModelMismatch(AssertionError):
    pass


# Tap table

@dataclass(frozen=True)
class Tap:
    level: int
    entry: int
    lag: int
    first: int


def tap_table():
    table = [Tap(0, i, i + 1, i + 1) for i in range(16)]
    table += [Tap(1, j, 17 + 2 * j, 18 + 2 * j) for j in range(8)]
    table += [Tap(2, m, 33 + 4 * m, 36 + 4 * m) for m in range(4)]
    return table


TAP_TABLE = tap_table()


def level_frame(level, n):
    if level == 0:
        return True
    if level == 1:
        return n % 2 == 1
    return n % 4 == 3


def tap_open(tap, n):
    return level_frame(tap.level, n) and n >= tap.first


def frame_code(n):
    if n > 51:
        return 48 + n % 4
    return n


def check_taps(taps):
    if not 20 <= taps <= TAPS:
        raise ValueError(f"TAPS_PER_COLUMN {taps} is outside 20 to 28")


# History word of one column

def history_fields(word):
    levels = []
    for level in range(3):
        bits = ENTRY_BITS[level]
        base = ENTRY_BASE[level]
        levels.append([(word >> (base + bits * k)) & ((1 << bits) - 1)
                       for k in range(LEVEL_ENTRIES[level])])
    return levels


def history_word(level0, level1, level2):
    word = 0
    for level, entries in enumerate((level0, level1, level2)):
        bits = ENTRY_BITS[level]
        for k, value in enumerate(entries):
            if not 0 <= value < 1 << bits:
                raise ValueError(f"level-{level} entry {k} = {value} does not fit {bits} bits")
            word |= value << (ENTRY_BASE[level] + bits * k)
    return word


def shift_history(word, n, count):
    level0 = word & (1 << 64) - 1
    level1 = (word >> 64) & (1 << 40) - 1
    level2 = (word >> 104) & (1 << 24) - 1

    # take coarse inputs from the word as read
    new0 = ((level0 << 4) | count) & (1 << 64) - 1
    new1 = level1
    new2 = level2
    if n % 2 == 1:
        pair = ((level0 >> 56) & 15) + (level0 >> 60)
        new1 = ((level1 << 5) | pair) & (1 << 40) - 1
    if n % 4 == 3:
        quad = ((level1 >> 30) & 31) + (level1 >> 35)
        new2 = ((level2 << 6) | quad) & (1 << 24) - 1
    return new0 | (new1 << 64) | (new2 << 104)


def current_values(word, count):
    level0 = history_fields(word)[0]
    c1 = count + level0[0]
    return count, c1, c1 + level0[1] + level0[2]


def tap_products(word, count, n):
    """Masked tap products and level sums of one pixel in frame n."""
    entries = history_fields(word)
    current = current_values(word, count)
    products = []
    for tap in TAP_TABLE:
        if tap_open(tap, n):
            products.append(current[tap.level] * entries[tap.level][tap.entry])
        else:
            products.append(0)
    for level in range(3):
        products.append(current[level] if level_frame(level, n) else 0)
    return products


def tile_history_word(word_even_column, word_odd_column):
    return word_even_column | (word_odd_column << 128)


# Frame-level core

# Each history entry sits in a 48-bit field, so that one multiply forms every
# product of a level and the column sums never carry into the next field
# (a tile's sum stays below 2^43 for any window up to 2^20 frames).
FIELD = 48
FIELD_MASK = (1 << FIELD) - 1
LEVEL_MASK = tuple((1 << FIELD * entries) - 1 for entries in LEVEL_ENTRIES)


def spread(values):
    word = 0
    for k, value in enumerate(values):
        word |= value << (FIELD * k)
    return word


def unspread(word, entries):
    return [(word >> (FIELD * k)) & FIELD_MASK for k in range(entries)]


def open_fields(count):
    return (1 << FIELD * count) - 1


def frame_masks(code):
    level0 = open_fields(min(code, 16))
    level1 = None
    level2 = None
    if code % 2 == 1:
        level1 = open_fields(min(8, max(0, (code - 18) // 2 + 1)))
    if code % 4 == 3:
        level2 = open_fields(min(4, max(0, (code - 36) // 4 + 1)))
    return level0, level1, level2


FRAME_MASKS = [frame_masks(code) for code in range(52)]


class Core:
    """History and accumulators of every pixel of the block."""

    def __init__(self, rows=ROWS, seed=0):
        self.rows = rows
        generator = random.Random(seed)
        pixels = rows * COLUMNS

        # fill the history with garbage from before the acquisition
        self.level0 = [spread(generator.randrange(16) for _ in range(16)) for _ in range(pixels)]
        self.level1 = [spread(generator.randrange(32) for _ in range(8)) for _ in range(pixels)]
        self.level2 = [spread(generator.randrange(64) for _ in range(4)) for _ in range(pixels)]
        self.restart()

    def restart(self):
        self.sum0 = [0] * COLUMNS
        self.sum1 = [0] * COLUMNS
        self.sum2 = [0] * COLUMNS
        self.norm0 = [0] * COLUMNS
        self.norm1 = [0] * COLUMNS
        self.norm2 = [0] * COLUMNS

    def row(self, r, n, counts):
        mask0, mask1, mask2 = FRAME_MASKS[frame_code(n)]
        history0 = self.level0
        history1 = self.level1
        history2 = self.level2
        sum0 = self.sum0
        sum1 = self.sum1
        sum2 = self.sum2
        norm0 = self.norm0
        norm1 = self.norm1
        norm2 = self.norm2
        width0, width1, width2 = LEVEL_MASK
        pixel = r * COLUMNS

        for column in range(COLUMNS):
            x = (counts >> (4 * column)) & 15
            old0 = history0[pixel]

            # level 0 every frame
            sum0[column] += x * (old0 & mask0)
            norm0[column] += x

            # level 1 on odd frames, level 2 on frames 3 mod 4
            if mask1 is not None:
                c1 = x + (old0 & FIELD_MASK)
                old1 = history1[pixel]
                sum1[column] += c1 * (old1 & mask1)
                norm1[column] += c1
                if mask2 is not None:
                    c2 = c1 + ((old0 >> FIELD) & FIELD_MASK) + ((old0 >> 2 * FIELD) & FIELD_MASK)
                    old2 = history2[pixel]
                    sum2[column] += c2 * (old2 & mask2)
                    norm2[column] += c2
                    quad = ((old1 >> 6 * FIELD) & FIELD_MASK) + (old1 >> 7 * FIELD)
                    history2[pixel] = ((old2 << FIELD) | quad) & width2
                pair = ((old0 >> 14 * FIELD) & FIELD_MASK) + (old0 >> 15 * FIELD)
                history1[pixel] = ((old1 << FIELD) | pair) & width1

            history0[pixel] = ((old0 << FIELD) | x) & width0
            pixel += 1

    def frame(self, n, rows):
        for r, counts in enumerate(rows):
            self.row(r, n, counts)

    def column_sums(self, column):
        values = unspread(self.sum0[column], 16)
        values += unspread(self.sum1[column], 8)
        values += unspread(self.sum2[column], 4)
        values += [self.norm0[column], self.norm1[column], self.norm2[column]]
        return values

    def results(self, taps=TAPS):
        tiles = []
        for tile in range(TILES):
            even = self.column_sums(2 * tile)
            odd = self.column_sums(2 * tile + 1)
            both = [(a + b) & ACCUMULATOR_MASK for a, b in zip(even, odd)]
            tiles.append(both[:taps] + both[TAPS:])
        return tiles

    def history_word(self, r, column):
        pixel = r * COLUMNS + column
        return history_word(unspread(self.level0[pixel], 16),
                            unspread(self.level1[pixel], 8),
                            unspread(self.level2[pixel], 4))


# Closed form from the formulas of x(n)

def closed_form(series, start, end):
    """Tap and level sums of one pixel over frames start to end - 1."""
    x = series
    pair = [0] + [x[n] + x[n - 1] for n in range(1, end)]
    quad = [0, 0, 0] + [x[n] + x[n - 1] + x[n - 2] + x[n - 3] for n in range(3, end)]
    sums = []

    # level 0, tap i adds x(n) x(n-1-i) from frame i + 1
    for i in range(16):
        lag = i + 1
        first = max(start, lag)
        sums.append(sum(map(mul, x[first:end], x[first - lag:end - lag])) if first < end else 0)

    # level 1 on odd n from frame 18 + 2j
    for j in range(8):
        lag = 17 + 2 * j
        first = max(start, 18 + 2 * j)
        first += 1 - first % 2
        sums.append(sum(map(mul, pair[first:end:2], pair[first - lag:end - lag:2])) if first < end else 0)

    # level 2 on n mod 4 = 3 from frame 36 + 4m
    for m in range(4):
        lag = 33 + 4 * m
        first = max(start, 36 + 4 * m)
        first += (3 - first % 4) % 4
        sums.append(sum(map(mul, quad[first:end:4], quad[first - lag:end - lag:4])) if first < end else 0)

    # level sums
    sums.append(sum(x[start:end]))
    first = start + 1 - start % 2
    sums.append(sum(pair[first:end:2]))
    first = start + (3 - start % 4) % 4
    sums.append(sum(quad[first:end:4]))
    return sums


def closed_form_tiles(series, start, end, rows=ROWS):
    tiles = []
    for tile in range(TILES):
        total = [0] * (TAPS + NORMS)
        for r in range(rows):
            for column in (2 * tile, 2 * tile + 1):
                pixel = closed_form(series[r * COLUMNS + column], start, end)
                total = [a + b for a, b in zip(total, pixel)]
        tiles.append([value & ACCUMULATOR_MASK for value in total])
    return tiles


# Stream level

@dataclass
class Window:
    first_frame: int
    length: int
    restarted: bool
    frames: int = 0
    sequence: int = 0
    stopped: bool = False
    overrun: bool = False
    overrun_count: int = 0
    skipped: bool = False
    end_cycle: int = 0
    sums: list = field(default_factory=list)


@dataclass
class StreamResult:
    windows: list
    framing_error: bool
    framing_errors: int
    overrun_count: int
    discarded: int

    def read_out(self):
        return [window for window in self.windows if not window.skipped]


def run_stream(rows, starts=(), stops=(), lengths=None, skipped=(), taps=TAPS,
               seed=0, correlate=True, cross_check=False):
    """Windows produced by a stream of (counts, frame_start) rows, one per clk edge.

    starts and stops hold the edges at which window_start and window_stop are
    high. lengths maps an edge to the window length that a configuration
    transfer delivers there; the core holds no configuration before the first
    entry. skipped holds the ordinals (0 for the first window end after reset)
    of the window ends that find the readout still busy. Readout timing and the
    FIFO are not modelled, so overrun happens only where skipped says so. The
    stream begins after a core reset, and resets, the ring and the status clear
    are not modelled.
    """
    check_taps(taps)
    starts = set(starts)
    stops = set(stops)
    lengths = {0: DEFAULT_LENGTH} if lengths is None else dict(lengths)
    skipped = set(skipped)
    for length in lengths.values():
        if not 1 <= length <= WINDOW_LIMIT:
            raise ValueError(f"window length {length} is outside 1 to 2^20")
    core = Core(seed=seed) if correlate else None
    series = None

    synced = False
    row = 0
    running = False
    waiting = False
    last = False
    pending = False
    restarted = False
    frame = 0
    window = None
    config = None
    ends = 0
    sequence = 0
    overrun_count = 0
    overrun = False
    framing_error = False
    framing_errors = 0
    discarded = 0
    windows = []

    for cycle, (counts, frame_start) in enumerate(rows):
        valid = False
        begin = False
        error = False

        # classify the row
        if synced:
            if frame_start:
                begin = True
                error = row != ROWS - 1
            elif row == ROWS - 1:
                error = True
                synced = False
            else:
                row += 1
                valid = True
        elif frame_start:
            synced = True
            begin = True
        if begin:
            row = 0
            valid = True

        # discard the window on a framing error
        # A missing frame start after row 511 of a window's last frame comes
        # after that window has ended, so only the window that follows is lost.
        if error:
            framing_error = True
            framing_errors += 1
            if running:
                if window is not None:
                    discarded += 1
                    window = None
                if last:
                    running = False
                    last = False
                else:
                    waiting = True

        # open a frame
        # The frame start of this edge begins a pending start before
        # window_stop acts, so a stop at that edge makes frame 0 the last frame.
        # An acquisition begun by a pending start at the resync row is a new
        # one, with restarted clear.
        opened = False
        if begin:
            if running and waiting:
                waiting = False
                restarted = True
                frame = 0
                opened = True
            elif running:
                frame += 1
                opened = window is None
            elif pending and config is not None:
                pending = False
                running = True
                restarted = False
                frame = 0
                opened = True
            if opened:
                window = Window(first_frame=frame, length=config, restarted=restarted)
                if correlate:
                    core.restart()
                if frame == 0 and cross_check and correlate:
                    series = [[] for _ in range(ROWS * COLUMNS)]

        # window_stop before window_start
        # A stop while the acquisition waits for the resync ends it, because
        # there is no frame to mark as its last.
        if cycle in stops:
            if running and waiting:
                running = False
                waiting = False
            elif running:
                last = True
            pending = False
        if cycle in starts and (not running or last):
            pending = True

        # accumulate a row of the acquisition
        if running and not waiting and valid:
            if correlate:
                core.row(row, frame, counts)
            if series is not None:
                base = row * COLUMNS
                for column in range(COLUMNS):
                    series[base + column].append((counts >> (4 * column)) & 15)

            # end the window with row 511 of its last frame
            count = frame - window.first_frame + 1
            if row == ROWS - 1 and (count == window.length or last):
                window.frames = count
                window.stopped = last and count < window.length
                window.sequence = sequence
                window.end_cycle = cycle
                if ends in skipped:
                    window.skipped = True
                    overrun_count = min(OVERRUN_LIMIT, overrun_count + 1)
                    overrun = True
                else:
                    window.overrun = overrun
                    window.overrun_count = overrun_count
                    overrun = False
                    if correlate:
                        window.sums = core.results(taps)
                        if cross_check:
                            check_window(window, core, series)
                windows.append(window)
                sequence = (sequence + 1) & SEQUENCE_MASK
                ends += 1
                window = None
                if last:
                    running = False
                    last = False

        # take a configuration transfer after the frame start of this edge
        if cycle in lengths:
            config = lengths[cycle]

    return StreamResult(windows, framing_error, framing_errors, overrun_count, discarded)


def check_window(window, core, series):
    start = window.first_frame
    end = start + window.frames
    expected = closed_form_tiles(series, start, end)
    actual = core.results(TAPS)
    for tile in range(TILES):
        for index in range(TAPS + NORMS):
            if expected[tile][index] != actual[tile][index]:
                raise ModelMismatch(
                    f"window {window.sequence} tile {tile} word {index}: shift rules give "
                    f"{actual[tile][index]}, closed form {expected[tile][index]}")


def frame_rows(count, frames, first=0):
    """Rows of frames first to first + frames - 1, count(frame, row) giving the 64-bit row."""
    for frame in range(first, first + frames):
        for r in range(ROWS):
            yield count(frame, r), r == 0


# Readout words

def header_word(window):
    word = 1 << 63
    word |= int(window.stopped) << 62
    word |= int(window.restarted) << 61
    word |= int(window.overrun) << 60
    word |= window.overrun_count << 48
    word |= window.sequence << 32
    word |= frame_code(window.first_frame) << 24
    word |= window.frames
    return word


def result_word(tile, index, value):
    return (tile << 53) | (index << 48) | (value & ACCUMULATOR_MASK)


def window_words(window):
    words = [header_word(window)]
    for tile, values in enumerate(window.sums):
        words += [result_word(tile, index, value) for index, value in enumerate(values)]
    return words


def readout_words(windows):
    words = []
    for window in windows:
        if not window.skipped:
            words += window_words(window)
    return words


def decode_header(word):
    return {
        "marker": word >> 63,
        "stopped": (word >> 62) & 1,
        "restarted": (word >> 61) & 1,
        "overrun": (word >> 60) & 1,
        "overrun_count": (word >> 48) & 0xFF,
        "sequence": (word >> 32) & 0xFFFF,
        "first_frame": (word >> 24) & 0x3F,
        "frames": word & 0x1FFFFF,
    }
