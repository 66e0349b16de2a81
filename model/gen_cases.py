#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes every testbench case under tests/cases
# ----------------------------------------------------------------------------
import argparse
import filecmp
import math
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import me_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
FIGURE_LANES = 10
SWEEP_LANES = (6, 8, 10, 12, 16)
UNIT_LANES = (6, 7, 8, 12, 16)
LAGS = (0, 1, 2, 4, 8)


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------
def pack_pixels(pixels):
    value = 0
    for k, pixel in enumerate(pixels):
        value |= int(pixel) << (8 * k)
    return value


def unpack_pixels(value, count):
    return [(value >> (8 * k)) & 0xFF for k in range(count)]


def twos(value, bits):
    return value & ((1 << bits) - 1)


def center_word(cx, cy):
    return twos(cx, 10) | (twos(cy, 10) << 16)


def result_word(sad, vx, vy, mb_x, mb_y):
    return (sad | (twos(vx, 12) << 16) | (twos(vy, 12) << 28)
            | (mb_x << 40) | (mb_y << 48))


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


# ----------------------------------------------------------------------------
# Synthetic pictures
# ----------------------------------------------------------------------------
def smooth(noise, passes):
    kernel = np.array([1, 4, 6, 4, 1], dtype=np.float64) / 16
    for _ in range(passes):
        noise = np.apply_along_axis(lambda v: np.convolve(v, kernel, mode="same"), 0, noise)
        noise = np.apply_along_axis(lambda v: np.convolve(v, kernel, mode="same"), 1, noise)
    return noise


def texture(rng, height, width):
    coarse = smooth(rng.normal(0.0, 1.0, (height, width)), 3)
    fine = smooth(rng.normal(0.0, 1.0, (height, width)), 1)
    picture = 128 + 60 * coarse / coarse.std() + 14 * fine / fine.std()
    return np.clip(np.rint(picture), 0, 255).astype(np.int64)


def sample(frame, rows, columns):
    rows = np.clip(rows, 0, frame.shape[0] - 1)
    columns = np.clip(columns, 0, frame.shape[1] - 1)
    return frame[np.ix_(rows, columns)]


def moved_frame(rng, reference, vectors, noise):
    """Current frame whose macroblock (x, y) is the reference moved by its vector."""
    height, width = vectors.shape[:2]
    current = np.zeros((16 * height, 16 * width), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            vx, vy = vectors[y, x]
            rows = np.arange(16 * y, 16 * y + 16) + vy
            columns = np.arange(16 * x, 16 * x + 16) + vx
            current[16 * y:16 * y + 16, 16 * x:16 * x + 16] = sample(reference, rows, columns)
    if noise:
        current = current + np.rint(rng.normal(0.0, noise, current.shape)).astype(np.int64)
    return np.clip(current, 0, 255)


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
def current_beats(current, width, height):
    beats = []
    for y in range(height):
        for x in range(width):
            block = current[16 * y:16 * y + 16, 16 * x:16 * x + 16]
            for row in block:
                beats.append(pack_pixels(row[:8]))
                beats.append(pack_pixels(row[8:]))
    return beats


def fill_beats(reference, width, height, centers):
    beats = []
    for y in range(height):
        cx, cy = centers[y]
        rows = np.arange(16 * y + cy - 16, 16 * y + cy + 31)
        for j in range(width + 4):
            columns = np.arange(16 * j - 32 + cx, 16 * j - 16 + cx)
            stripe = sample(reference, rows, columns)
            for row in stripe:
                beats.append(pack_pixels(row[:8]))
                beats.append(pack_pixels(row[8:]))
    return beats


def windows_from_fill(beats, width, height):
    """Rebuild every macroblock's 47 x 80 window from the delivered stripes."""
    per_stripe = 2 * model.WINDOW_ROWS
    windows = {}
    for y in range(height):
        stripes = []
        for j in range(width + 4):
            first = (y * (width + 4) + j) * per_stripe
            words = beats[first:first + per_stripe]
            stripe = np.array([unpack_pixels(words[2 * r], 8) + unpack_pixels(words[2 * r + 1], 8)
                               for r in range(model.WINDOW_ROWS)], dtype=np.int64)
            stripes.append(stripe)
        for x in range(width):
            windows[(x, y)] = np.concatenate(stripes[x:x + 5], axis=1)
    return windows


def currents_from_beats(beats, width, height):
    currents = {}
    for m in range(width * height):
        words = beats[32 * m:32 * m + 32]
        block = np.array([unpack_pixels(words[2 * r], 8) + unpack_pixels(words[2 * r + 1], 8)
                          for r in range(16)], dtype=np.int64)
        currents[(m % width, m // width)] = block
    return currents


# ----------------------------------------------------------------------------
# Frame cases
# ----------------------------------------------------------------------------
def run_frame(reference, current, width, height, centers):
    cur = current_beats(current, width, height)
    fill = fill_beats(reference, width, height, centers)
    windows = windows_from_fill(fill, width, height)
    currents = currents_from_beats(cur, width, height)

    blocks = []
    for y in range(height):
        for x in range(width):
            bound_table, sad_table = model.evaluate(windows[(x, y)], currents[(x, y)])
            sad, dx, dy = model.exhaustive(sad_table)
            pruned = {lanes: model.prune(bound_table, sad_table, lanes) for lanes in SWEEP_LANES}
            lagged = {lag: model.prune(bound_table, sad_table, FIGURE_LANES, lag) for lag in LAGS}
            for result in list(pruned.values()) + list(lagged.values()):
                if (result.sad, result.dx, result.dy) != (sad, dx, dy):
                    raise RuntimeError(f"pruning differs from exhaustive at mb ({x}, {y})")
            blocks.append({
                "x": x, "y": y, "sad": sad, "dx": dx, "dy": dy,
                "vx": centers[y][0] + dx, "vy": centers[y][1] + dy,
                "pruned": pruned, "lagged": lagged,
                "bound": bound_table, "sad_table": sad_table,
            })
    return cur, fill, blocks


def counter_figures(blocks, latencies):
    """Frame pass count and search floor at each lane-minimum latency.

    The search floor adds up, over the macroblocks, the cycles from search
    start to the last lane minimum.
    """
    passes = dict.fromkeys(latencies, 0)
    finish = dict.fromkeys(latencies, 0)
    for block in blocks:
        counts, lasts = model.timed_window(block["bound"], block["sad_table"], FIGURE_LANES, latencies)
        for latency in latencies:
            passes[latency] += counts[latency]
            finish[latency] += lasts[latency]
    return passes, finish


def figure(blocks, lanes=FIGURE_LANES, lag=0):
    if lag:
        passes = [block["lagged"][lag].passes for block in blocks]
    else:
        passes = [block["pruned"][lanes].passes for block in blocks]
    times = [model.search_cycles(p) for p in passes]
    return model.cycles_per_mb(times), sum(passes) / len(passes), times


def write_frame_case(folder, name, reference, current, width, height, centers, note, full=False):
    cur, fill, blocks = run_frame(reference, current, width, height, centers)
    folder.mkdir(parents=True, exist_ok=True)

    config = [width | (height << 16)] + [center_word(cx, cy) for cx, cy in centers]
    write_hex(folder / "config.hex", config, 8)
    write_hex(folder / "cur.hex", cur, 16)
    write_hex(folder / "fill.hex", fill, 16)
    results = [result_word(b["sad"], b["vx"], b["vy"], b["x"], b["y"]) for b in blocks]
    write_hex(folder / "result.hex", results, 16)

    latencies = list(model.CHECK_LATENCIES)
    passes, finish = counter_figures(blocks, latencies)
    frame_sad = model.frame_sad(results)
    write_hex(folder / "counters.hex",
              [FIGURE_LANES, latencies[0], len(latencies), finish[latencies[0]]]
              + [passes[latency] for latency in latencies] + [frame_sad], 8)

    rate, mean_passes, times = figure(blocks)
    lines = [
        f"Case {name}, generated by {GENERATOR}.",
        note,
        "",
        f"width_mb   {width}",
        f"height_mb  {height}",
        f"beats      cur {len(cur)}, fill {len(fill)}, results {len(results)}",
    ]
    for y, (cx, cy) in enumerate(centers):
        lines.append(f"center     row {y}: ({cx}, {cy})")
    lines += [
        "",
        f"Expected results and the model at SAD_LANES = {FIGURE_LANES} (ideal best at dispatch).",
        "",
        " mb_x mb_y    dx   dy  vector_x vector_y    sad  passes search_cycles",
    ]
    for block, time in zip(blocks, times):
        lines.append(f"{block['x']:5d} {block['y']:4d} {block['dx']:5d} {block['dy']:4d}"
                     f" {block['vx']:9d} {block['vy']:8d} {block['sad']:6d}"
                     f" {block['pruned'][FIGURE_LANES].passes:7d} {time:13d}")
    lines += [
        "",
        f"predicted cycles_per_mb at SAD_LANES = {FIGURE_LANES}: {rate:.1f} (rounded up {math.ceil(rate)})",
        f"mean passes per macroblock: {mean_passes:.2f}",
        "",
        f"Frame counters at SAD_LANES = {FIGURE_LANES} by lane-minimum latency (counters.hex).",
        "",
        " latency  passes  search_floor",
    ]
    for latency in latencies:
        lines.append(f"{latency:8d} {passes[latency]:7d} {finish[latency]:13d}")
    lines += ["", f"FRAME_SAD after the frame (last word of counters.hex): {frame_sad}"]
    if full:
        lines += workload_details(blocks, width)
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    return rate, mean_passes


def workload_details(blocks, width):
    lines = [
        "",
        "Two-stage schedule by lane count (ideal best at dispatch).",
        "",
        " lanes  passes_per_mb  cycles_per_mb",
    ]
    for lanes in SWEEP_LANES:
        rate, passes, _ = figure(blocks, lanes)
        lines.append(f"{lanes:6d} {passes:14.2f} {rate:14.1f}")
    lines += [
        "",
        "Cycle-by-cycle estimate: queue of ceil(16 / SAD_LANES) + 1 passes, lane minimum",
        f"used {model.PASS_CYCLES} + {model.SEARCH_LATENCY_CYCLES} cycles after its pass starts,"
        " search time from search start to the last lane minimum plus write stalls.",
        "",
        " lanes  passes_per_mb  cycles_per_mb",
    ]
    for lanes in SWEEP_LANES:
        passes, times = [], []
        for block in blocks:
            result, finish = model.prune_timed(block["bound"], block["sad_table"], lanes)
            if (result.sad, result.dx, result.dy) != (block["sad"], block["dx"], block["dy"]):
                raise RuntimeError(f"timed pruning differs from exhaustive at mb ({block['x']}, {block['y']})")
            passes.append(result.passes)
            times.append(finish + model.current_write_stalls(result.passes))
        lines.append(f"{lanes:6d} {np.mean(passes):14.2f} {model.cycles_per_mb(times):14.1f}")
    lines += [
        "",
        f"Sensitivity at SAD_LANES = {FIGURE_LANES} when the best at dispatch lags by n strips.",
        "",
        " lag  passes_per_mb  cycles_per_mb",
    ]
    for lag in LAGS:
        rate, passes, _ = figure(blocks, FIGURE_LANES, lag)
        lines.append(f"{lag:4d} {passes:14.2f} {rate:14.1f}")

    lines += [
        "",
        f"Timing assumptions: bound unit {model.BOUND_CYCLES} cycles"
        f" ({2048 // model.BOUND_CANDIDATES_PER_CYCLE} + {model.BOUND_STARTUP_CYCLES} start-up),"
        f" search {model.STRIP_ISSUE_CYCLES} + {model.PASS_CYCLES} x passes"
        f" + {model.SEARCH_LATENCY_CYCLES} latency + current-bank write stalls,"
        f" handover {model.HANDOVER_CYCLES} cycles per stage.",
        "",
        f"Accesses per bank and macroblock at SAD_LANES = {FIGURE_LANES}, mean and max over the frame.",
        "",
        " bank             mean     max",
    ]
    accesses = []
    for block in blocks:
        stripe = block["y"] * (width + 4) + block["x"]
        strip_passes = block["pruned"][FIGURE_LANES].strip_passes
        accesses.append(model.bank_accesses(strip_passes, block["x"], stripe))
    for bank in range(model.WINDOW_BANKS):
        values = [a["window_total"][bank] for a in accesses]
        lines.append(f" window_bank_{bank} {np.mean(values):8.1f} {max(values):7d}")
    for kind in ("window_search", "window_integral", "window_fill"):
        values = [max(a[kind]) for a in accesses]
        lines.append(f"  {kind:<15} {np.mean(values):8.1f} {max(values):7d}  (busiest bank)")
    for bank in range(4):
        values = [a["bound_reads"] + a["bound_writes"] for a in accesses]
        lines.append(f" bound_bank_{bank}  {np.mean(values):8.1f} {max(values):7d}")
    for bank in range(2):
        values = [a["current_reads"] + a["current_writes"] for a in accesses]
        lines.append(f" current_bank_{bank} {np.mean(values):7.1f} {max(values):7d}")
    return lines


# ----------------------------------------------------------------------------
# Case contents
# ----------------------------------------------------------------------------
def case_workload(folder):
    rng = np.random.default_rng(1001)
    width, height = 24, 3
    reference = texture(rng, 16 * height, 16 * width)
    vectors = np.zeros((height, width, 2), dtype=np.int64)

    # row 0: static background, a slow object, a pan
    vectors[0, 8:16] = (3, 1)
    vectors[0, 16:24] = (-6, 2)
    # row 1: static and moving alternate, outer strips at the end
    vectors[1, 1:16:2] = (9, -3)
    vectors[1, 18:21] = (-22, 4)
    vectors[1, 21:24] = (19, -2)
    # row 2: mixed motion
    vectors[2, 0:6] = (-4, -1)
    vectors[2, 6:9] = (24, 6)
    vectors[2, 9:12] = (-28, -9)
    vectors[2, 12:24:3] = (5, 5)
    vectors[2, 13:24:3] = (-11, 0)

    current = moved_frame(rng, reference, vectors, noise=1.5)
    centers = [(0, 0), (0, 0), (-2, 1)]
    note = ("Textured frame with static, moving and outer-strip macroblocks, static and"
            " moving alternating in row 1, Gaussian noise of 1.5 on the current frame.")
    return write_frame_case(folder, "workload", reference, current, width, height,
                            centers, note, full=True)


def case_random(folder):
    rng = np.random.default_rng(1002)
    width, height = 4, 2
    reference = rng.integers(0, 256, (16 * height, 16 * width))
    current = rng.integers(0, 256, (16 * height, 16 * width))
    note = "Independent uniform random pixels in both frames."
    return write_frame_case(folder, "random", reference, current, width, height,
                            [(0, 0), (3, -2)], note)


def case_ties(folder):
    rng = np.random.default_rng(1003)
    width, height = 3, 2
    frame_width = 16 * width
    period = rng.integers(0, 256, (16 * height, 3))
    reference = np.tile(period, (1, frame_width // 3))
    current = reference.copy()

    # macroblock (1, 0) is its reference moved by one column, so SAD 0 at
    # dx = -1 and dx = 2 and the order decides; (0, 0) and (2, 0) tie
    # inside the first strip
    rows = np.arange(16)
    current[0:16, 0:16] = sample(reference, rows, np.arange(0, 16) + 1)
    current[0:16, 16:32] = sample(reference, rows, np.arange(16, 32) - 1)

    # row 1: flat pictures
    reference[16:32, :] = 90
    current[16:32, 0:16] = 90
    current[16:32, 16:32] = 100
    current[16:32, 32:48] = 90
    note = ("Row 0: rows of a 3-column periodic pattern (SAD 0 at dx = -1 and dx = 2)."
            " Row 1: flat pictures in which every candidate ties.")
    return write_frame_case(folder, "ties", reference, current, width, height,
                            [(0, 0), (0, 0)], note)


def case_outer(folder):
    rng = np.random.default_rng(1004)
    width, height = 4, 2
    reference = texture(rng, 16 * height, 16 * width)
    vectors = np.array([[(-25, 3), (20, -5), (30, 12), (-32, -16)],
                        [(17, 0), (-17, 1), (31, 15), (-20, -8)]])
    current = moved_frame(rng, reference, vectors, noise=1.0)
    note = "True vectors in the outer strips (|dx| >= 17), so central passes run long."
    return write_frame_case(folder, "outer", reference, current, width, height,
                            [(0, 0), (0, 0)], note)


def case_mixed(folder):
    rng = np.random.default_rng(1005)
    width, height = 8, 2
    reference = texture(rng, 16 * height, 16 * width)
    vectors = np.zeros((height, width, 2), dtype=np.int64)
    vectors[0, 1::2] = (7, -4)
    vectors[1, 0::2] = (-13, 6)
    current = moved_frame(rng, reference, vectors, noise=1.5)
    note = "Static and moving macroblocks alternate along both rows."
    return write_frame_case(folder, "mixed", reference, current, width, height,
                            [(0, 0), (0, 0)], note)


def case_extreme(folder):
    width, height = 3, 1
    reference = np.full((16, 48), 255, dtype=np.int64)
    current = np.zeros((16, 48), dtype=np.int64)
    current[:, 16:32] = 255
    current[:, 32:48] = 128
    note = ("Reference all 255. Current all 0 (SAD 65280 everywhere), all 255 (SAD 0)"
            " and all 128 (every candidate equal).")
    return write_frame_case(folder, "extreme", reference, current, width, height,
                            [(0, 0)], note)


def case_centers(folder):
    rng = np.random.default_rng(1007)
    width, height = 3, 3
    reference = texture(rng, 16 * height, 16 * width)
    vectors = np.array([[(-12, 5), (-9, 2), (-3, 4)],
                        [(30, -10), (25, -15), (40, -20)],
                        [(-2, 1), (0, 0), (3, -3)]])
    current = moved_frame(rng, reference, vectors, noise=1.0)
    centers = [(-9, 5), (37, -21), (-512, 511)]
    note = "A different center in every row, negative and at the ends of the register range."
    return write_frame_case(folder, "centers", reference, current, width, height,
                            centers, note)


def periodic_tile(rng):
    """Tile of 4 rows by 3 columns whose neighbouring 4x4 block sums add up
    to a value with bit 1 set, at every column phase."""
    while True:
        tile = rng.integers(60, 201, (4, 3))
        sums = [int(sum(tile[:, (phase + k) % 3].sum() for k in range(4))) for phase in range(3)]
        if all((sums[phase] + sums[(phase + 1) % 3]) & 2 for phase in range(3)):
            return tile


def case_tight(folder):
    rng = np.random.default_rng(1009)
    width, height = 16, 17
    frame_width = 16 * width

    # row 0: flat current blocks over bands of low noise, full-range noise,
    # high noise and texture, so that every bound equals its SAD
    band = (np.arange(frame_width) // 16) % 4
    low = rng.integers(0, 4, (16, frame_width))
    full = rng.integers(0, 256, (16, frame_width))
    high = rng.integers(252, 256, (16, frame_width))
    textured = texture(rng, 16, frame_width)
    reference = np.zeros((16 * height, frame_width), dtype=np.int64)
    reference[0:16] = np.choose(band, [low, full, high, textured])
    current = np.zeros((16 * height, frame_width), dtype=np.int64)
    for x in range(width):
        current[0:16, 16 * x:16 * x + 16] = (0, 255, 0, 255, 0, 255, 1, 254)[x % 8]

    # row 1: pictures constant over aligned 4x4 blocks and vectors in steps
    # of 4, so that the bound equals the SAD at block-aligned candidates
    coarse = texture(rng, 16, frame_width).reshape(4, 4, frame_width // 4, 4).mean(axis=(1, 3))
    reference[16:32] = np.kron(np.rint(coarse).astype(np.int64), np.ones((4, 4), dtype=np.int64))
    vectors = [(4, 0), (-8, 4), (0, -4), (12, 8), (-20, -8), (28, 4), (0, 0), (-4, 12)]
    for x in range(width):
        vx, vy = vectors[x % 8]
        block = sample(reference, np.arange(16, 32) + vy, np.arange(16 * x, 16 * x + 16) + vx)
        offsets = np.kron(rng.integers(-2, 3, (4, 4)), np.ones((4, 4), dtype=np.int64))
        current[16:32, 16 * x:16 * x + 16] = np.clip(block + offsets, 0, 255)

    # rows 2 to 16: a reference periodic over 3 columns and 4 rows against
    # flat blocks outside its range. The SAD then depends on dx mod 3 alone
    # and equals the bound, so a third of all candidates tie with the best
    # and are dropped by exactly bound = best. The frame has more than 8,192
    # current beats.
    tile = periodic_tile(rng)
    rows = np.arange(32, 16 * height)
    columns = np.arange(frame_width)
    reference[32:] = tile[rows[:, None] % 4, columns[None, :] % 3]
    levels = (0, 255, 59, 201, 30, 230)
    for y in range(2, height):
        for x in range(width):
            current[16 * y:16 * y + 16, 16 * x:16 * x + 16] = levels[(x + y) % len(levels)]

    centers = [(0, 0), (0, 0), (0, 16)] + [(0, 0)] * (height - 3)
    note = ("Row 0: flat current blocks (0, 255, 1, 254) over low-noise, full-range, high-noise"
            " and textured bands, where every bound equals its SAD. Row 1: pictures constant"
            " over aligned 4x4 blocks, moved in steps of 4. Rows 2 to 16: flat current blocks"
            " against a reference periodic over 3 columns and 4 rows, where a third of the"
            " candidates tie with the best and bound equals SAD.")
    return write_frame_case(folder, "tight", reference, current, width, height, centers, note)


# ----------------------------------------------------------------------------
# Unit case for pruning_array and sad_array
# ----------------------------------------------------------------------------
UNIT_LAYOUT = """\
Every file holds the 8 macroblocks one after the other, in the order of the
table below, one hex word per line.

file          words per mb  bits  content
bounds.hex    128           256   bound word of strip 0..127 (strip-index order),
                                  bits [16p+15:16p] = bound of position p
window.hex    470           64    window row r (0..46), group i (0..9) at word
                                  10r + i, pixel k at bits [8k+7:8k]
current.hex   16            128   current row 0..15, pixel k at bits [8k+7:8k]
expected.hex  1             128   16-bit fields, bits [15:0] best SAD,
                                  [31:16] dx, [47:32] dy (two's complement),
                                  then ideal passes at SAD_LANES 6 [63:48],
                                  7 [79:64], 8 [95:80], 12 [111:96], 16 [127:112]

Word 0 of macroblock m is at line 128m (bounds), 470m (window), 16m (current)
and m (expected), counting from 0."""


def unit_blocks():
    rng = np.random.default_rng(1008)
    blocks = []

    # textured, true vector in the center strip
    window = texture(rng, 47, 80)
    current = window[16 + 2:16 + 18, 32 + 5:32 + 21] + np.rint(rng.normal(0, 1.5, (16, 16))).astype(np.int64)
    blocks.append(("textured, vector (5, 2)", window, np.clip(current, 0, 255)))

    # periodic rows, the first strip ties at p = 2, 5, 8, 11, 14
    period = rng.integers(0, 256, (47, 3))
    window = np.tile(period, (1, 27))[:, :80]
    current = window[16:32, 32 - 1:32 + 15]
    blocks.append(("3-column periodic rows, first strip ties", window, current))

    # flat, every candidate ties
    blocks.append(("flat 90 against 100", np.full((47, 80), 90), np.full((16, 16), 100)))

    # random, weak bounds, many strips with 13 to 16 survivors
    blocks.append(("random pixels", rng.integers(0, 256, (47, 80)), rng.integers(0, 256, (16, 16))))

    # outer strip
    window = texture(rng, 47, 80)
    current = window[16 - 7:16 + 9, 32 + 23:32 + 39] + np.rint(rng.normal(0, 1.0, (16, 16))).astype(np.int64)
    blocks.append(("textured, vector (23, -7)", window, np.clip(current, 0, 255)))

    # extreme values
    blocks.append(("reference 255, current 0", np.full((47, 80), 255), np.zeros((16, 16), dtype=np.int64)))

    # negative strip
    window = texture(rng, 47, 80)
    current = window[16 + 11:16 + 27, 32 - 30:32 - 14] + np.rint(rng.normal(0, 2.0, (16, 16))).astype(np.int64)
    blocks.append(("textured, vector (-30, 11)", window, np.clip(current, 0, 255)))

    # static with noise
    window = texture(rng, 47, 80)
    current = window[16:32, 32:48] + np.rint(rng.normal(0, 1.0, (16, 16))).astype(np.int64)
    blocks.append(("textured static with noise", window, np.clip(current, 0, 255)))
    return blocks


def case_unit_search(folder):
    folder.mkdir(parents=True, exist_ok=True)
    bounds_words, window_words, current_words, expected_words = [], [], [], []
    rows = []
    for name, window, current in unit_blocks():
        window = np.asarray(window, dtype=np.int64)
        current = np.asarray(current, dtype=np.int64)
        bound_table, sad_table = model.evaluate(window, current)
        sad, dx, dy = model.exhaustive(sad_table)
        passes = []
        first_strip = []
        for lanes in UNIT_LANES:
            result = model.prune(bound_table, sad_table, lanes)
            if (result.sad, result.dx, result.dy) != (sad, dx, dy):
                raise RuntimeError(f"pruning differs from exhaustive in unit case {name}")
            passes.append(result.passes)
            first_strip.append(result.strip_passes[0])

        for strip in range(model.STRIP_COUNT):
            dy_strip, sx = model.strip_dy(strip), model.strip_sx(strip)
            word = 0
            for p in range(16):
                word |= int(bound_table[dy_strip + 16, sx + p + 32]) << (16 * p)
            bounds_words.append(word)
        for r in range(model.WINDOW_ROWS):
            for i in range(model.WINDOW_GROUPS):
                window_words.append(pack_pixels(window[r, 8 * i:8 * i + 8]))
        for r in range(16):
            current_words.append(pack_pixels(current[r]))
        word = sad | (twos(dx, 16) << 16) | (twos(dy, 16) << 32)
        for k, count in enumerate(passes):
            word |= count << (48 + 16 * k)
        expected_words.append(word)

        first = model.strip_order()[0]
        first_sads = [int(sad_table[16 + model.strip_dy(first), 32 + model.strip_sx(first) + p])
                      for p in range(16)]
        ties = first_sads.count(min(first_sads))
        rows.append((name, sad, dx, dy, passes, first_strip[0], ties))

    write_hex(folder / "bounds.hex", bounds_words, 64)
    write_hex(folder / "window.hex", window_words, 16)
    write_hex(folder / "current.hex", current_words, 32)
    write_hex(folder / "expected.hex", expected_words, 32)

    lines = [
        f"Case unit_search, generated by {GENERATOR}.",
        "Inputs and expected outputs of pruning_array and sad_array for 8 macroblocks.",
        "",
        UNIT_LAYOUT,
        "",
        "Pass counts are the model's ideal (each strip pruned against the best after",
        "every earlier strip), so a design whose best arrives later runs more passes.",
        "",
        " mb  sad    dx   dy  passes at 6/7/8/12/16   first-strip passes at 6  first-strip minima  content",
    ]
    for m, (name, sad, dx, dy, passes, first6, ties) in enumerate(rows):
        counts = "/".join(str(p) for p in passes)
        lines.append(f" {m:2d} {sad:6d} {dx:4d} {dy:4d}  {counts:<22} {first6:24d} {ties:19d}  {name}")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
CASES = {
    "workload": case_workload,
    "random": case_random,
    "ties": case_ties,
    "outer": case_outer,
    "mixed": case_mixed,
    "extreme": case_extreme,
    "centers": case_centers,
    "tight": case_tight,
    "unit_search": case_unit_search,
}


def generate(out):
    out.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        build(out / name)


def compare(expected, actual):
    differences = []
    for name in CASES:
        left, right = expected / name, actual / name
        names = sorted({p.name for p in left.glob("*")} | {p.name for p in right.glob("*")})
        for file_name in names:
            a, b = left / file_name, right / file_name
            if not a.exists() or not b.exists() or not filecmp.cmp(a, b, shallow=False):
                differences.append(f"{name}/{file_name}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", type=Path)
    group.add_argument("--check", type=Path)
    args = parser.parse_args()

    if args.out:
        generate(args.out)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        differences = compare(fresh, args.check)
    for item in differences:
        print(f"differs from its generator: {item}")
    if differences:
        return 1
    print(f"all cases in {args.check} match {GENERATOR}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
