# ----------------------------------------------------------------------------
# test_model.py  Tests of the reference model
# ----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import me_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def periodic_case(seed):
    rng = np.random.default_rng(seed)
    period = rng.integers(0, 256, (model.WINDOW_ROWS, 3))
    window = np.tile(period, (1, 27))[:, :model.WINDOW_COLUMNS]
    current = window[16:32, 31:47]
    return window, current


def textured_case(seed, dx, dy, noise=1.5):
    rng = np.random.default_rng(seed)
    window = rng.integers(0, 256, (model.WINDOW_ROWS + 8, model.WINDOW_COLUMNS + 8)).astype(np.float64)
    kernel = np.ones(5) / 5
    for axis in (0, 1):
        window = np.apply_along_axis(lambda v: np.convolve(v, kernel, mode="same"), axis, window)
    window = np.clip(np.rint(window[4:-4, 4:-4]), 0, 255).astype(np.int64)
    current = window[dy + 16:dy + 32, dx + 32:dx + 48] + np.rint(rng.normal(0, noise, (16, 16)))
    return window, np.clip(current, 0, 255).astype(np.int64)


def random_case(seed):
    rng = np.random.default_rng(seed)
    return (rng.integers(0, 256, (model.WINDOW_ROWS, model.WINDOW_COLUMNS)),
            rng.integers(0, 256, (16, 16)))


# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
def test_strip_order_is_a_permutation_starting_at_the_center():
    order = model.strip_order()
    assert sorted(order) == list(range(model.STRIP_COUNT))
    assert order[:4] == [model.strip_index(0, 0), model.strip_index(0, -16),
                         model.strip_index(1, 0), model.strip_index(1, -16)]
    assert model.CENTER_OUT[0] == (0, 0)
    assert model.CENTER_OUT[16] == (-1, 0)


def test_strip_table_matches_its_generator():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_strip_order.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_periodic_tie_goes_to_the_earlier_strip():
    window, current = periodic_case(7)
    sad_table = model.sads(window, current)
    assert sad_table[16, 32 - 1] == 0
    assert sad_table[16, 32 + 2] == 0
    assert model.exhaustive(sad_table) == (0, 2, 0)
    bound_table = model.bounds(window, current)
    for lanes in range(model.LANES_MIN, model.LANES_MAX + 1):
        result = model.prune(bound_table, sad_table, lanes)
        assert (result.sad, result.dx, result.dy) == (0, 2, 0)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("seed", range(4))
def test_bound_never_exceeds_sad(seed):
    for window, current in (random_case(seed), textured_case(seed, 3, -2)):
        bound_table = model.bounds(window, current)
        sad_table = model.sads(window, current)
        assert bound_table.shape == sad_table.shape == (32, 64)
        assert np.all(bound_table <= sad_table)
        assert np.any(bound_table > 0)


def test_tables_match_direct_sums():
    window, current = random_case(11)
    bound_table = model.bounds(window, current)
    sad_table = model.sads(window, current)
    for dx, dy in ((-32, -16), (31, 15), (0, 0), (-7, 9)):
        block = window[dy + 16:dy + 32, dx + 32:dx + 48]
        assert sad_table[dy + 16, dx + 32] == np.abs(block - current).sum()
        assert sad_table[dy + 16, dx + 32] == model.sad_at(window, current, dx, dy)
        direct = sum(abs(int(block[4 * j:4 * j + 4, 4 * i:4 * i + 4].sum())
                         - int(current[4 * j:4 * j + 4, 4 * i:4 * i + 4].sum()))
                     for j in range(4) for i in range(4))
        assert bound_table[dy + 16, dx + 32] == direct


def test_extreme_sad():
    window = np.full((model.WINDOW_ROWS, model.WINDOW_COLUMNS), 255)
    current = np.zeros((16, 16), dtype=np.int64)
    sad_table = model.sads(window, current)
    assert model.exhaustive(sad_table) == (65280, 0, 0)


# ----------------------------------------------------------------------------
# Pruning
# ----------------------------------------------------------------------------
CASES = [random_case(21), textured_case(22, 5, 2), textured_case(23, -30, 11),
         textured_case(24, 23, -7), periodic_case(25)]


@pytest.mark.parametrize("lanes", range(model.LANES_MIN, model.LANES_MAX + 1))
def test_pruning_gives_the_exhaustive_result(lanes):
    for window, current in CASES:
        bound_table, sad_table = model.evaluate(window, current)
        expected = model.exhaustive(sad_table)
        for lag in (0, 1, 3, 17):
            result = model.prune(bound_table, sad_table, lanes, lag)
            assert (result.sad, result.dx, result.dy) == expected
            assert result.passes == sum(result.strip_passes)
            assert result.strip_passes[0] == -(-16 // lanes)


def test_lag_never_reduces_passes():
    window, current = textured_case(31, 19, -2)
    bound_table, sad_table = model.evaluate(window, current)
    counts = [model.prune(bound_table, sad_table, 12, lag).passes for lag in range(6)]
    assert counts == sorted(counts)


def test_lane_count_outside_range_is_refused():
    window, current = random_case(41)
    bound_table, sad_table = model.evaluate(window, current)
    for lanes in (5, 17):
        with pytest.raises(ValueError):
            model.prune(bound_table, sad_table, lanes)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
def test_alternating_macroblocks_cost_674_cycles():
    light = model.search_cycles(16, stalls=0)
    heavy = model.search_cycles(40, stalls=0)
    assert (light, heavy) == (394, 778)

    # an odd count of macroblocks gives whole light-heavy periods
    times = [light, heavy] * 20 + [light]
    assert model.cycles_per_mb(times, bound_cycles=570, handover=0) == pytest.approx(674.0)
    assert (light + heavy) / 2 == 586


def test_search_bound_limits_the_rate():
    light = model.search_cycles(2)
    rate = model.cycles_per_mb([light] * 9)
    assert rate == model.BOUND_CYCLES + model.HANDOVER_CYCLES
    heavy = model.search_cycles(60)
    assert model.cycles_per_mb([heavy] * 9) == heavy + model.HANDOVER_CYCLES


def test_write_stalls_stay_within_budget():
    for passes in (0, 1, 2, 16, 40, 384):
        assert 0 <= model.current_write_stalls(passes) <= 16
    assert model.current_write_stalls(0) == 0


def test_timed_pruning_is_exact_and_never_below_the_ideal():
    for window, current in CASES:
        bound_table, sad_table = model.evaluate(window, current)
        expected = model.exhaustive(sad_table)
        for lanes in (6, 7, 8, 12, 16):
            ideal = model.prune(bound_table, sad_table, lanes)
            timed, finish = model.prune_timed(bound_table, sad_table, lanes)
            assert (timed.sad, timed.dx, timed.dy) == expected
            assert timed.passes >= ideal.passes
            assert finish >= model.PASS_CYCLES * timed.passes


def test_timed_window_is_exact_and_never_below_the_ideal():
    window, current = textured_case(1011, -9, 4)
    bound_table, sad_table = model.evaluate(window, current)
    ideal = model.prune(bound_table, sad_table, 12).passes
    passes, finish = model.timed_window(bound_table, sad_table, 12)
    assert sorted(passes) == list(model.CHECK_LATENCIES)
    assert min(passes.values()) >= ideal
    for latency in model.CHECK_LATENCIES:
        result, last = model.prune_timed(bound_table, sad_table, 12, latency)
        assert passes[latency] == result.passes and finish[latency] == last


# ----------------------------------------------------------------------------
# Frame SAD register
# ----------------------------------------------------------------------------
def result_words(sads, frame=0):
    return [sad | (0x3FF << 16) | (index << 40) | (frame << 56) for index, sad in enumerate(sads)]


def run_frame_register(register, words, reads=()):
    """One transfer per edge, with a read of FRAME_SAD on the edges listed."""
    seen = {}
    register.edge(start=True)
    for index, word in enumerate(words):
        value = register.edge(word=word, last=index == len(words) - 1, read=index in reads)
        if index in reads:
            seen[index] = value
    return seen


def test_frame_sad_adds_the_sad_field_alone():
    words = result_words([65280, 0, 1, 300])
    assert model.frame_sad(words) == 65581
    assert model.frame_sad(result_words([7], frame=255)) == 7


def test_frame_sad_loads_at_the_last_transfer():
    register = model.FrameSadRegister()
    register.edge(start=True)
    register.edge(word=100)
    assert (register.frame_sad, register.sad_ready) == (0, False)
    register.edge(word=23, last=True)
    assert (register.running, register.frame_sad, register.sad_ready) == (123, 123, True)


def test_frame_sad_is_kept_through_the_next_frame():
    register = model.FrameSadRegister()
    run_frame_register(register, result_words([40, 2]))
    register.edge(start=True)
    assert (register.running, register.frame_sad, register.sad_ready) == (0, 42, True)
    register.edge(word=500)
    assert register.edge(read=True) == 42
    assert not register.sad_ready
    register.edge(word=6, last=True)
    assert (register.frame_sad, register.sad_ready) == (506, True)


def test_read_clears_sad_ready_except_in_the_load_cycle():
    register = model.FrameSadRegister()
    run_frame_register(register, result_words([10, 20]))
    seen = run_frame_register(register, result_words([1, 2, 3]), reads=(1, 2))
    assert seen == {1: 30, 2: 30}
    assert (register.frame_sad, register.sad_ready) == (6, True)
    assert register.edge(read=True) == 6
    assert not register.sad_ready
    assert register.edge(read=True) == 6


def test_core_reset_clears_and_register_reset_keeps():
    register = model.FrameSadRegister()
    run_frame_register(register, result_words([9, 9]))
    register.edge(start=True)
    register.edge(word=5)
    register.register_reset()
    assert (register.running, register.frame_sad, register.sad_ready) == (5, 18, True)
    register.core_reset()
    assert (register.running, register.frame_sad, register.sad_ready) == (0, 0, False)
    assert register.edge(read=True) == 0


def test_largest_frame_sum_fits_in_32_bits():
    assert model.MAX_MACROBLOCK_SAD == 65280
    assert model.MAX_FRAME_SAD == 4_244_832_000 < 2 ** model.FRAME_SAD_BITS
    # every 16-bit field value would fit too
    assert model.SAD_FIELD_MASK * model.MAX_FRAME_MACROBLOCKS < 2 ** model.FRAME_SAD_BITS

    window = np.full((model.WINDOW_ROWS, model.WINDOW_COLUMNS), 255)
    current = np.zeros((16, 16), dtype=np.int64)
    worst = model.exhaustive(model.sads(window, current))[0]
    words = [worst | (x << 40) | (y << 48) for y in range(255) for x in range(255)]
    assert model.frame_sad(words) == model.MAX_FRAME_SAD


def test_sum_past_32_bits_is_refused():
    register = model.FrameSadRegister()
    register.edge(start=True)
    for _ in range(65537):
        register.edge(word=0xFFFF)
    assert register.running == 2 ** 32 - 1
    with pytest.raises(OverflowError):
        register.edge(word=1)


def test_id_carries_revision_1():
    assert model.id_word(10) == 0x4D45_010A
