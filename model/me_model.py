# ----------------------------------------------------------------------------
# me_model.py  Reference model of the motion search
# ----------------------------------------------------------------------------
import math
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Search geometry
# ----------------------------------------------------------------------------
MB_SIZE = 16
WINDOW_ROWS = 47
WINDOW_COLUMNS = 80
WINDOW_GROUPS = 10
DX_MIN, DX_MAX = -32, 31
DY_MIN, DY_MAX = -16, 15
STRIP_COUNT = 128
STRIP_STARTS = (-32, -16, 0, 16)
INITIAL_BEST = 65535
LANES_MIN, LANES_MAX = 6, 16

# ----------------------------------------------------------------------------
# Timing assumptions (core_clk cycles)
# ----------------------------------------------------------------------------
BOUND_CANDIDATES_PER_CYCLE = 4
BOUND_STARTUP_CYCLES = 18
BOUND_CYCLES = 2048 // BOUND_CANDIDATES_PER_CYCLE + BOUND_STARTUP_CYCLES
STRIP_ISSUE_CYCLES = 128
PASS_CYCLES = 16
SEARCH_LATENCY_CYCLES = 10
HANDOVER_CYCLES = 2

# Lane-minimum latencies whose pass counts the testbench accepts. The RTL
# matched the timed estimate exactly at 4 to 7 on every frame case; the
# range leaves one cycle below that and five above for a deeper SAD pipeline.
CHECK_LATENCIES = range(3, 13)

# The first pass reads the current banks this many cycles after search start.
# Rows of the next macroblock arrive one per two beats from then on.
FIRST_READ_CYCLE = 4
CURRENT_ROW_CYCLES = 2
CURRENT_WRITE_BUFFER = 2

# The integral stage reads every window word twice (add and subtract of the
# vertical box sums), which is the plan's upper count.
INTEGRAL_READS_PER_WORD = 2
WINDOW_BANKS = 6
RING_STRIPES = 12
RING_GROUPS = 24


# ----------------------------------------------------------------------------
# Center-out order
# ----------------------------------------------------------------------------
def strip_index(dy, sx):
    return (dy + 16) * 4 + (sx + 32) // 16


def strip_dy(strip):
    return strip // 4 - 16


def strip_sx(strip):
    return (strip % 4) * 16 - 32


def strip_key(strip):
    dy = strip_dy(strip)
    sx = strip_sx(strip)
    outer = 1 if sx in (-32, 16) else 0
    return (abs(dy) + 8 * outer, outer, dy < 0, sx < 0)


def strip_order():
    return sorted(range(STRIP_COUNT), key=strip_key)


def positions(strip):
    if strip_sx(strip) < 0:
        return list(range(15, -1, -1))
    return list(range(16))


def center_out():
    order = []
    for strip in strip_order():
        for p in positions(strip):
            order.append((strip_sx(strip) + p, strip_dy(strip)))
    return order


CENTER_OUT = center_out()
ORDER_DY = np.array([dy for dx, dy in CENTER_OUT]) + 16
ORDER_DX = np.array([dx for dx, dy in CENTER_OUT]) + 32


# ----------------------------------------------------------------------------
# Sums, bounds and SAD
# ----------------------------------------------------------------------------
def block_sums(block):
    block = np.asarray(block, dtype=np.int64)
    return block.reshape(4, 4, 4, 4).sum(axis=(1, 3))


def box_sums(window):
    window = np.asarray(window, dtype=np.int64)
    views = np.lib.stride_tricks.sliding_window_view(window, (4, 4))
    return views.sum(axis=(2, 3))


def bounds(window, current):
    """Bound of every candidate, indexed [dy + 16, dx + 32]."""
    boxes = box_sums(window)
    cur = block_sums(current)
    total = np.zeros((32, 64), dtype=np.int64)
    for bj in range(4):
        for bi in range(4):
            ref = boxes[4 * bj:4 * bj + 32, 4 * bi:4 * bi + 64]
            total += np.abs(ref - cur[bj, bi])
    return total


def sads(window, current):
    """Exact SAD of every candidate, indexed [dy + 16, dx + 32]."""
    window = np.asarray(window, dtype=np.int64)
    current = np.asarray(current, dtype=np.int64)
    views = np.lib.stride_tricks.sliding_window_view(window, (16, 16))[:32, :64]
    return np.abs(views - current).sum(axis=(2, 3))


def sad_at(window, current, dx, dy):
    window = np.asarray(window, dtype=np.int64)
    block = window[dy + 16:dy + 32, dx + 32:dx + 48]
    return int(np.abs(block - np.asarray(current, dtype=np.int64)).sum())


# ----------------------------------------------------------------------------
# Exhaustive search
# ----------------------------------------------------------------------------
def exhaustive(sad_table):
    """First minimum in center-out order, as (sad, dx, dy)."""
    ordered = sad_table[ORDER_DY, ORDER_DX]
    first = int(np.argmin(ordered))
    dx, dy = CENTER_OUT[first]
    return int(ordered[first]), dx, dy


# ----------------------------------------------------------------------------
# Pruning schedule
# ----------------------------------------------------------------------------
@dataclass
class PruneResult:
    sad: int
    dx: int
    dy: int
    passes: int
    survivors: int
    strip_passes: list = field(default_factory=list)


def prune(bound_table, sad_table, lanes, lag=0):
    """Strip pruning with the best known at dispatch.

    lag = 0 prunes each strip against the best after every earlier strip
    (the ideal). lag = n prunes it against the best after all strips but the
    n dispatched just before it, as when their lane minima are still in flight.
    """
    if not LANES_MIN <= lanes <= LANES_MAX:
        raise ValueError(f"lanes {lanes} outside {LANES_MIN}..{LANES_MAX}")
    if lag < 0:
        raise ValueError("lag must not be negative")

    best = INITIAL_BEST
    best_dx = best_dy = None
    history = []
    passes = 0
    survivors = 0
    strip_passes = []
    for rank, strip in enumerate(strip_order()):
        seen = history[rank - lag - 1] if rank - lag - 1 >= 0 else INITIAL_BEST
        if lag == 0:
            seen = best
        dy = strip_dy(strip)
        sx = strip_sx(strip)
        alive = [p for p in positions(strip)
                 if bound_table[dy + 16, sx + p + 32] < seen]
        count = math.ceil(len(alive) / lanes)
        strip_passes.append(count)
        passes += count
        survivors += len(alive)

        # passes in lane order, held best updated only when strictly smaller
        for start in range(0, len(alive), lanes):
            group = alive[start:start + lanes]
            values = [int(sad_table[dy + 16, sx + p + 32]) for p in group]
            lane = int(np.argmin(values))
            if values[lane] < best:
                best = values[lane]
                best_dx = sx + group[lane]
                best_dy = dy
        history.append(best)

    return PruneResult(best, best_dx, best_dy, passes, survivors, strip_passes)


def prune_timed(bound_table, sad_table, lanes, lane_min_latency=None):
    """Strip pruning cycle by cycle, with the pass queue and a late best.

    One strip is compared per cycle while the queue of ceil(16 / lanes) + 1
    passes can take its worst case. Passes start back to back, and a pass's
    lane minimum reaches the comparators PASS_CYCLES + lane_min_latency
    cycles after its start, in time for the strip compared in that cycle.
    Returns the result and the cycle of the last lane minimum.
    """
    if not LANES_MIN <= lanes <= LANES_MAX:
        raise ValueError(f"lanes {lanes} outside {LANES_MIN}..{LANES_MAX}")
    if lane_min_latency is None:
        lane_min_latency = SEARCH_LATENCY_CYCLES
    worst = math.ceil(16 / lanes)
    capacity = worst + 1

    order = strip_order()
    queue = []
    arrivals = {}
    best = INITIAL_BEST
    best_dx = best_dy = None
    engine_free = 0
    rank = 0
    passes = 0
    survivors = 0
    strip_passes = []
    cycle = 0
    last = 0
    while rank < STRIP_COUNT or queue or any(t >= cycle for t in arrivals):
        for values, dx_list, dy in arrivals.pop(cycle, []):
            lane = int(np.argmin(values))
            if values[lane] < best:
                best = values[lane]
                best_dx = dx_list[lane]
                best_dy = dy
            last = cycle

        if queue and cycle >= engine_free:
            values, dx_list, dy = queue.pop(0)
            engine_free = cycle + PASS_CYCLES
            arrivals.setdefault(cycle + PASS_CYCLES + lane_min_latency, []).append((values, dx_list, dy))

        if rank < STRIP_COUNT and len(queue) + worst <= capacity:
            strip = order[rank]
            dy = strip_dy(strip)
            sx = strip_sx(strip)
            alive = [p for p in positions(strip) if bound_table[dy + 16, sx + p + 32] < best]
            count = math.ceil(len(alive) / lanes)
            for start in range(0, len(alive), lanes):
                group = alive[start:start + lanes]
                queue.append(([int(sad_table[dy + 16, sx + p + 32]) for p in group],
                              [sx + p for p in group], dy))
            strip_passes.append(count)
            passes += count
            survivors += len(alive)
            rank += 1
            last = max(last, cycle)
        cycle += 1

    return PruneResult(best, best_dx, best_dy, passes, survivors, strip_passes), last + 1


def timed_window(bound_table, sad_table, lanes, latencies=CHECK_LATENCIES):
    """Passes and search finish of one macroblock at each accepted latency."""
    passes = {}
    finish = {}
    expected = exhaustive(sad_table)
    for latency in latencies:
        result, last = prune_timed(bound_table, sad_table, lanes, latency)
        if (result.sad, result.dx, result.dy) != expected:
            raise RuntimeError(f"timed pruning at latency {latency} differs from exhaustive")
        passes[latency] = result.passes
        finish[latency] = last
    return passes, finish


# ----------------------------------------------------------------------------
# Search stage timing
# ----------------------------------------------------------------------------
def current_write_stalls(passes):
    """Search cycles lost to current-bank writes of the next macroblock.

    Rows arrive every CURRENT_ROW_CYCLES from search start. A row is written
    in a cycle without a search read, and a full buffer takes the next cycle
    and holds the search for it.
    """
    reads_left = PASS_CYCLES * passes
    pending = 0
    arrived = 0
    written = 0
    stalls = 0
    cycle = 0
    while written < MB_SIZE:
        wants_read = cycle >= FIRST_READ_CYCLE and reads_left > 0
        if pending >= CURRENT_WRITE_BUFFER or (pending and not wants_read):
            pending -= 1
            written += 1
            stalls += wants_read
        elif wants_read:
            reads_left -= 1
        if arrived < MB_SIZE and cycle % CURRENT_ROW_CYCLES == CURRENT_ROW_CYCLES - 1:
            arrived += 1
            pending += 1
        cycle += 1
    return stalls


def search_cycles(passes, stalls=None):
    if stalls is None:
        stalls = current_write_stalls(passes)
    return STRIP_ISSUE_CYCLES + PASS_CYCLES * passes + SEARCH_LATENCY_CYCLES + stalls


# ----------------------------------------------------------------------------
# Two-stage schedule
# ----------------------------------------------------------------------------
def two_stage(search_times, bound_cycles=BOUND_CYCLES, handover=HANDOVER_CYCLES):
    """Finish cycle of every search with the bound unit one macroblock ahead.

    The bound of m starts when the bound of m-1 is done and the search of m-2
    (its bound region) is done. The search of m starts when the bound of m
    and the search of m-1 are done.
    """
    count = len(search_times)
    bound_done = [0] * count
    search_done = [0] * count
    for m in range(count):
        start = bound_done[m - 1] if m >= 1 else 0
        if m >= 2:
            start = max(start, search_done[m - 2])
        bound_done[m] = start + handover + bound_cycles
        start = bound_done[m]
        if m >= 1:
            start = max(start, search_done[m - 1])
        search_done[m] = start + handover + search_times[m]
    return search_done


def cycles_per_mb(search_times, bound_cycles=BOUND_CYCLES, handover=HANDOVER_CYCLES):
    done = two_stage(search_times, bound_cycles, handover)
    if len(done) < 2:
        return float(done[0]) if done else 0.0
    return (done[-1] - done[0]) / (len(done) - 1)


# ----------------------------------------------------------------------------
# Memory accesses per bank
# ----------------------------------------------------------------------------
def window_bank(group, row):
    return (group + row) % WINDOW_BANKS


def search_bank_reads(strip_passes, base_stripe):
    counts = [0] * WINDOW_BANKS
    for strip, passes in zip(strip_order(), strip_passes):
        if not passes:
            continue
        first = (2 * base_stripe + 2 * (strip % 4)) % RING_GROUPS
        dy_index = strip // 4
        for row in range(dy_index, dy_index + 16):
            for offset in range(4):
                counts[window_bank((first + offset) % RING_GROUPS, row)] += passes
    return counts


def integral_bank_reads(base_stripe):
    counts = [0] * WINDOW_BANKS
    for offset in range(WINDOW_GROUPS):
        group = (2 * base_stripe + offset) % RING_GROUPS
        for row in range(WINDOW_ROWS):
            counts[window_bank(group, row)] += INTEGRAL_READS_PER_WORD
    return counts


def fill_bank_writes(ring_stripes):
    counts = [0] * WINDOW_BANKS
    for stripe in ring_stripes:
        for group in (2 * stripe, 2 * stripe + 1):
            for row in range(WINDOW_ROWS):
                counts[window_bank(group, row)] += 1
    return counts


def bank_accesses(strip_passes, mb_x, global_stripe):
    """Accesses per bank for one macroblock.

    global_stripe is the frame stripe number of the window's first stripe.
    The fill brings one stripe per macroblock, or five at a row start.
    """
    base = global_stripe % RING_STRIPES
    passes = sum(strip_passes)
    if mb_x == 0:
        new = [(global_stripe + k) % RING_STRIPES for k in range(5)]
    else:
        new = [(global_stripe + 4) % RING_STRIPES]
    search = search_bank_reads(strip_passes, base)
    integral = integral_bank_reads(base)
    fill = fill_bank_writes(new)
    window = [search[k] + integral[k] + fill[k] for k in range(WINDOW_BANKS)]
    return {
        "window_search": search,
        "window_integral": integral,
        "window_fill": fill,
        "window_total": window,
        "bound_reads": STRIP_COUNT,
        "bound_writes": STRIP_COUNT,
        "current_reads": MB_SIZE * passes,
        "current_writes": MB_SIZE,
    }


# ----------------------------------------------------------------------------
# One macroblock
# ----------------------------------------------------------------------------
def evaluate(window, current):
    window = np.asarray(window)
    current = np.asarray(current)
    if window.shape != (WINDOW_ROWS, WINDOW_COLUMNS):
        raise ValueError(f"window shape {window.shape}")
    if current.shape != (MB_SIZE, MB_SIZE):
        raise ValueError(f"current shape {current.shape}")
    bound_table = bounds(window, current)
    sad_table = sads(window, current)
    return bound_table, sad_table


# ----------------------------------------------------------------------------
# Frame SAD register
# ----------------------------------------------------------------------------
ID_CODE = 0x4D45
REVISION = 1
SAD_FIELD_MASK = 0xFFFF
FRAME_SAD_BITS = 32
MAX_MACROBLOCK_SAD = MB_SIZE * MB_SIZE * 255
MAX_FRAME_MACROBLOCKS = 255 * 255
MAX_FRAME_SAD = MAX_MACROBLOCK_SAD * MAX_FRAME_MACROBLOCKS


def id_word(lanes):
    return (ID_CODE << 16) | (REVISION << 8) | lanes


class FrameSadRegister:
    """Running sum, FRAME_SAD and SAD_READY, one core_clk edge at a time.

    A read returns FRAME_SAD as it was before the edge. The specification
    leaves no room for a wrap, so a sum that reaches 2^32 is refused rather
    than cut to 32 bits.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.running = 0
        self.frame_sad = 0
        self.sad_ready = False

    def register_reset(self):
        """A register reset leaves the running sum, FRAME_SAD and SAD_READY."""

    def edge(self, start=False, word=None, last=False, read=False):
        value = self.frame_sad
        if start:
            self.running = 0
        if word is not None:
            self.running += word & SAD_FIELD_MASK
            if self.running >= 1 << FRAME_SAD_BITS:
                raise OverflowError(f"frame sum {self.running} needs more than {FRAME_SAD_BITS} bits")
        if word is not None and last:
            self.frame_sad = self.running
            self.sad_ready = True
        elif read:
            self.sad_ready = False
        return value if read else None


def frame_sad(words):
    """FRAME_SAD after a frame whose result words are transferred in order."""
    register = FrameSadRegister()
    register.edge(start=True)
    for index, word in enumerate(words):
        register.edge(word=word, last=index == len(words) - 1)
    return register.frame_sad
