"""Tests of the reference model"""

import random
import subprocess
import sys
from pathlib import Path

import pytest

from tsu_model import (
    ADDR_BATCH_SIZE, ADDR_CONTROL, ADDR_ERRORS, ADDR_HEIGHT, ADDR_ROOT, ADDR_STATUS, ADDR_VERSION,
    RESERVED_KEY, QUIET_CYCLES, Beat, Config, Intake, Registers, Result, TreeImage, answer, beat_queries,
    build_tree, child_index, copy_load_edge, core_copy_load_edge, inner_child_base, inner_keys, leaf_pairs, pack_inner,
    pack_leaf, parse_result, query_record, quiet_interval, result_record, search, search_path,
    split_batches, stored_batch_size, stored_height, version_word)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def pairs_for(count, seed=1):
    rng = random.Random(seed)
    keys = sorted(rng.sample(range(1, 1 << 31), count))
    return [(k, rng.getrandbits(32)) for k in keys]


# Node layout

def test_inner_layout():
    node = pack_inner([5, 9], 0x12345678)
    assert node & 0xFFFFFFFF == 5
    assert (node >> 32) & 0xFFFFFFFF == 9
    assert (node >> 64) & 0xFFFFFFFF == RESERVED_KEY
    assert (node >> 480) == 0x12345678
    assert inner_keys(node)[:3] == [5, 9, RESERVED_KEY]
    assert inner_child_base(node) == 0x12345678


def test_leaf_layout():
    node = pack_leaf([(7, 70), (8, 80)])
    assert node & 0xFFFFFFFF == 7
    assert (node >> 32) & 0xFFFFFFFF == 70
    assert (node >> 64) & 0xFFFFFFFF == 8
    assert (node >> 96) & 0xFFFFFFFF == 80
    assert leaf_pairs(node)[2] == (RESERVED_KEY, 0)
    assert node >> 512 == 0


# Search rule

def test_child_is_count_of_keys_not_above_query():
    node = pack_inner([10, 20, 30], 100)
    assert child_index(node, 0) == 0
    assert child_index(node, 10) == 1
    assert child_index(node, 29) == 2
    assert child_index(node, 0xFFFFFFFE) == 3


def test_child_index_wraps():
    image = TreeImage({5: pack_inner([10], 0xFFFFFFFF), 0xFFFFFFFF: pack_leaf([(1, 11)]),
                       0: pack_leaf([(10, 22)])})
    assert search(image, 5, 2, 10) == Result(0, 22, 1, 0)
    assert search(image, 5, 2, 1) == Result(0, 11, 1, 0)


def test_height_one_root_is_leaf():
    image = TreeImage({3: pack_leaf([(4, 44), (6, 66)])})
    assert search(image, 3, 1, 6, tag=9) == Result(9, 66, 1, 0)
    assert search(image, 3, 1, 5) == Result(0, 0, 0, 0)


def test_lowest_matching_pair_wins():
    image = TreeImage({0: pack_leaf([(9, 1), (4, 2), (9, 3)])})
    assert search(image, 0, 1, 9).value == 1


def test_reserved_key_reads_nothing():
    image = TreeImage({0: pack_leaf([(1, 1)])})
    assert search_path(image, 0, 1, RESERVED_KEY) == ([], (0, 0, 0))


def test_error_node_ends_walk():
    image = build_tree(pairs_for(200), 3, 40)
    path, _ = search_path(image, 40, 3, pairs_for(200)[150][0])
    image.errors.add(path[1])
    assert search(image, 40, 3, pairs_for(200)[150][0]) == Result(0, 0, 0, 1)
    assert search(image, 40, 3, pairs_for(200)[0][0]).error == 0


def test_built_tree_finds_every_key():
    pairs = pairs_for(700, seed=3)
    image = build_tree(pairs, 4, 0xFFFFFFF0, fanout=5, leaf_fill=6)
    for key, value in pairs:
        assert search(image, 0xFFFFFFF0, 4, key) == Result(0, value, 1, 0)
    present = {k for k, _ in pairs}
    for key in range(0, 1 << 31, 1 << 23):
        if key not in present:
            assert search(image, 0xFFFFFFF0, 4, key).found == 0


def test_deep_tree_uses_single_child_nodes():
    pairs = pairs_for(20)
    image = build_tree(pairs, 8, 1000)
    assert len(image.nodes) == 3 + 7
    assert search(image, 1000, 8, pairs[13][0]).value == pairs[13][1]


# Records and batching

def test_result_record_rules():
    assert parse_result(result_record(3, 0, 0, 1)) == Result(3, 0, 0, 1)
    with pytest.raises(ValueError):
        result_record(3, 5, 0, 0)
    with pytest.raises(ValueError):
        parse_result(1 << 50)


def test_absent_and_invalid_records_are_pads():
    data = 0
    for r in range(4):
        data |= query_record(r + 1, r, valid=int(r != 2)) << (64 * r)
    assert beat_queries(Beat(data)) == [(1, 0), (2, 1), (4, 3)]
    assert beat_queries(Beat(data, keep=0x7FFFFFFF)) == [(1, 0), (2, 1)]
    assert beat_queries(Beat(data, keep=0xFFFF00FF)) == [(1, 0), (4, 3)]


def test_batches_close_on_size_and_tlast():
    beats = [Beat(query_record(i, i)) for i in range(7)]
    beats[1].last = 1
    sizes = [len(b) for b in split_batches(beats, 8)]
    assert sizes == [2, 2, 2, 1]
    empty = [Beat(0, keep=0), Beat(query_record(5, 5), last=1)]
    assert split_batches(empty, 256) == [[(5, 5)]]


def test_answer_keeps_duplicate_tags_and_keys():
    image = TreeImage({0: pack_leaf([(1, 10)])})
    data = query_record(1, 7) | (query_record(1, 7) << 64)
    results = answer(image, [Beat(data, last=1)], 0, 1, 256)
    assert results == [Result(7, 10, 1, 0)] * 2


def query_beats(first_key, count, last=False):
    beats = []
    for b in range(count):
        data = 0
        for r in range(4):
            key = first_key + 4 * b + r
            data |= query_record(key, key & 0xFFFF) << (64 * r)
        beats.append(Beat(data, last=int(last and b == count - 1)))
    return beats


def test_intake_matches_split_without_commits():
    beats = [Beat(query_record(i, i), last=int(i % 5 == 4)) for i in range(23)]
    intake = Intake(Config(1, 0, 1, 16))
    for beat in beats:
        intake.take(beat)
    assert [queries for _, queries in intake.closed()] == split_batches(beats, 16)[:-1]
    assert intake.open


def test_enable_zero_closes_open_batch():
    pairs = [(k, 1000 + k) for k in range(1, 400)]
    image = build_tree(pairs, 3, 10)
    other = build_tree(pairs, 3, 500)
    image.nodes.update(other.nodes)
    regs = Registers()
    intake = Intake()

    # Take 100 queries of a 256-query batch, then commit ENABLE 0
    regs.write(ADDR_ROOT, 10)
    regs.write(ADDR_HEIGHT, 3)
    regs.write(ADDR_CONTROL, 3)
    regs.take_commit()
    intake.apply(regs.core)
    for beat in query_beats(1, 25):
        intake.take(beat)
    assert intake.closed() == []
    regs.write(ADDR_CONTROL, 2)
    regs.take_commit()
    intake.apply(regs.core)
    assert not intake.ready()
    assert [len(queries) for _, queries in intake.closed()] == [100]
    assert intake.answer(image) == [Result(k, 1000 + k, 1, 0) for k in range(1, 101)]

    # A held beat is refused until ENABLE is 1, then starts a batch on the new configuration
    held = query_beats(101, 1)[0]
    with pytest.raises(ValueError):
        intake.take(held)
    regs.write(ADDR_ROOT, 500)
    regs.write(ADDR_BATCH_SIZE, 16)
    regs.write(ADDR_CONTROL, 3)
    regs.take_commit()
    intake.apply(regs.core)
    intake.take(held)
    for beat in query_beats(105, 2):
        intake.take(beat)
    assert len(intake.closed()) == 1
    intake.take(query_beats(113, 1)[0])
    assert [(config.root, len(queries)) for config, queries in intake.closed()] == [(10, 100), (500, 16)]
    assert intake.answer(image)[100:] == [Result(k, 1000 + k, 1, 0) for k in range(101, 117)]


def test_enable_zero_at_boundary_closes_nothing():
    intake = Intake(Config(1, 0, 1, 8))
    for beat in query_beats(1, 2):
        intake.take(beat)
    intake.apply(Config(0, 0, 1, 8))
    intake.apply(Config(1, 0, 1, 8))
    for beat in query_beats(9, 2):
        intake.take(beat)
    assert [len(queries) for _, queries in intake.closed()] == [8, 8]


def test_enable_zero_mid_batch_with_source_offering():
    # Beats taken up to the cycle of the commit belong to the open batch, and the rest wait
    pairs = [(k, 2000 + k) for k in range(1, 300)]
    image = build_tree(pairs, 3, 10)
    intake = Intake(Config(1, 10, 3, 256))
    beats = query_beats(1, 61)
    for beat in beats[:13]:
        intake.take(beat)
    intake.apply(Config(0, 10, 3, 256))
    assert not intake.ready()
    assert [len(queries) for _, queries in intake.closed()] == [52]
    intake.apply(Config(1, 10, 3, 64))
    for beat in beats[13:]:
        intake.take(beat)
    assert [len(queries) for _, queries in intake.closed()] == [52, 64, 64, 64]
    assert intake.answer(image) == [Result(k, 2000 + k, 1, 0) for k in range(1, 245)]


# Quiet interval

def test_quiet_interval_without_beats():
    assert quiet_interval([]) == (QUIET_CYCLES, [])


def test_quiet_interval_restarts_at_every_dropped_beat():
    beats = [3 * n for n in range(512)]
    end, dropped = quiet_interval(beats)
    assert dropped == beats
    assert end == beats[-1] + 1 + QUIET_CYCLES
    assert end > 1024 + 1000


def test_quiet_interval_boundary():
    # A beat in the last quiet cycle restarts the count, and a beat one cycle later is taken
    assert quiet_interval([QUIET_CYCLES - 1]) == (2 * QUIET_CYCLES, [QUIET_CYCLES - 1])
    assert quiet_interval([QUIET_CYCLES, QUIET_CYCLES + 5]) == (QUIET_CYCLES, [])
    assert quiet_interval([0, 2000]) == (QUIET_CYCLES + 1, [0])


def test_quiet_interval_rejects_beat_before_release():
    with pytest.raises(ValueError):
        quiet_interval([-1])


# Registers

@pytest.mark.parametrize("written, stored", [(0, 1), (1, 1), (8, 8), (9, 8), (15, 8)])
def test_height_store(written, stored):
    assert stored_height(written) == stored


@pytest.mark.parametrize("written, stored",
                         [(0, 4), (3, 4), (6, 4), (255, 252), (256, 256), (300, 256)])
def test_batch_size_store(written, stored):
    assert stored_batch_size(written) == stored


def test_commit_takes_snapshot_once():
    regs = Registers()
    regs.write(ADDR_ROOT, 77)
    regs.write(ADDR_HEIGHT, 3)
    regs.write(ADDR_CONTROL, 3)
    assert regs.read(ADDR_CONTROL) == 3
    regs.write(ADDR_ROOT, 99)
    regs.write(ADDR_CONTROL, 2)
    assert regs.take_commit()
    assert (regs.core.enable, regs.core.root, regs.core.height) == (1, 77, 3)
    assert not regs.take_commit()
    assert regs.read(ADDR_CONTROL) == 0
    assert regs.read(ADDR_ROOT) == 99


def test_resets():
    regs = Registers()
    regs.write(ADDR_BATCH_SIZE, 64)
    regs.write(ADDR_CONTROL, 3)
    regs.take_commit()
    regs.count_stray(70000)
    regs.take_copy()
    assert regs.read(ADDR_STATUS) == 0xFFFF << 16
    regs.core_reset()
    regs.take_copy()
    assert regs.read(ADDR_STATUS) == 2
    assert regs.read(ADDR_BATCH_SIZE) == 64
    regs.write(ADDR_CONTROL, 2)
    regs.reg_reset()
    assert regs.pending is None
    assert regs.read(ADDR_BATCH_SIZE) == 256
    assert regs.read(0x0018) == 0


# STATUS and ERRORS

def result_beat(*errors):
    """Data and tkeep of a result beat whose record r has error errors[r]."""
    data = 0
    for r, error in enumerate(errors):
        data |= result_record(r + 1, 0, 0, error) << (64 * r)
    return data, 0xFFFF if len(errors) == 2 else 0x00FF


def counted(regs):
    regs.take_copy()
    return regs.read(ADDR_ERRORS)


def test_errors_count_one_or_two_records_a_beat():
    regs = Registers()
    assert regs.count_result_beat(*result_beat(1)) == 1
    assert counted(regs) == 1
    assert regs.count_result_beat(*result_beat(1, 1)) == 2
    assert counted(regs) == 3
    assert regs.count_result_beat(*result_beat(0, 1)) == 1
    assert regs.count_result_beat(*result_beat(1, 0)) == 1
    assert regs.count_result_beat(*result_beat(0, 0)) == 0
    assert regs.count_result_beat(*result_beat(0)) == 0
    assert counted(regs) == 5


def test_lone_record_counts_record_zero_alone():
    # The upper half of a one-record beat is not a result, whatever it holds
    regs = Registers()
    data = result_record(1, 0, 0, 1) | (result_record(2, 0, 0, 1) << 64)
    assert regs.count_result_beat(data, 0x00FF) == 1
    assert regs.count_result_beat(data & ~(1 << 49), 0x00FF) == 0
    assert counted(regs) == 1
    with pytest.raises(ValueError):
        regs.count_result_beat(data, 0xFF00)


def test_errors_saturate():
    regs = Registers()
    for _ in range(0x7FFF):
        regs.count_result_beat(*result_beat(1, 1))
    assert counted(regs) == 0xFFFE
    regs.count_result_beat(*result_beat(1, 1))
    assert counted(regs) == 0xFFFF
    regs.count_result_beat(*result_beat(1))
    assert counted(regs) == 0xFFFF
    assert regs.read(ADDR_ERRORS) >> 16 == 0


def test_core_reset_clears_errors_and_stray():
    regs = Registers()
    regs.count_result_beat(*result_beat(1, 1))
    regs.count_stray(3)
    assert counted(regs) == 2
    assert regs.read(ADDR_STATUS) == 3 << 16
    regs.core_reset()
    assert counted(regs) == 0
    assert regs.read(ADDR_STATUS) == 2
    regs.count_result_beat(*result_beat(1))
    assert counted(regs) == 1


def test_reg_reset_keeps_core_count_and_reads_zero_until_second_copy():
    regs = Registers()
    for _ in range(3):
        regs.count_result_beat(*result_beat(1, 1))
    regs.count_stray(5)
    assert counted(regs) == 6

    # N, then 0 through the dropped handshake, then N or more
    regs.reg_reset()
    assert regs.read(ADDR_ERRORS) == 0
    assert regs.read(ADDR_STATUS) == 0
    regs.count_result_beat(*result_beat(1))
    assert regs.read(ADDR_ERRORS) == 0
    assert not regs.take_copy()
    assert regs.read(ADDR_ERRORS) == 0
    assert regs.read(ADDR_STATUS) == 0
    assert counted(regs) == 7
    assert regs.read(ADDR_STATUS) == 5 << 16


def test_reads_during_core_reset_return_last_copy():
    regs = Registers()
    regs.count_result_beat(*result_beat(1, 1))
    regs.count_stray(7)
    regs.take_copy()
    regs.count_result_beat(*result_beat(1))

    # No copy is sent and no beat is taken during the reset
    regs.start_core_reset()
    assert not regs.take_copy()
    assert regs.read(ADDR_ERRORS) == 2
    assert regs.read(ADDR_STATUS) == 7 << 16
    with pytest.raises(ValueError):
        regs.count_result_beat(*result_beat(1))
    with pytest.raises(ValueError):
        regs.count_stray()
    regs.end_core_reset()
    assert regs.read(ADDR_ERRORS) == 2

    # The first copy after the reset has COUNT and STRAY at 0 and CONFIG_LOST set
    assert counted(regs) == 0
    assert regs.read(ADDR_STATUS) == 2


def test_both_resets_read_zero_until_second_copy_after_core_reset():
    regs = Registers()
    regs.count_result_beat(*result_beat(1))
    assert counted(regs) == 1
    regs.start_core_reset()
    regs.reg_reset()
    assert not regs.take_copy()
    assert regs.read(ADDR_ERRORS) == 0
    assert regs.read(ADDR_STATUS) == 0

    # The core's first handshake is the dropped one
    regs.end_core_reset()
    assert not regs.take_copy()
    assert regs.read(ADDR_STATUS) == 0
    assert regs.take_copy()
    assert regs.read(ADDR_ERRORS) == 0
    assert regs.read(ADDR_STATUS) == 2


def test_core_reset_after_dropped_handshake_was_acknowledged():
    regs = Registers()
    regs.count_result_beat(*result_beat(1, 1))
    regs.count_stray(3)
    assert counted(regs) == 2
    regs.reg_reset()
    assert not regs.take_copy()

    # The core's first handshake after its reset is loaded
    regs.start_core_reset()
    assert not regs.take_copy()
    assert regs.read(ADDR_STATUS) == 0
    regs.end_core_reset()
    assert regs.take_copy()
    assert regs.read(ADDR_ERRORS) == 0
    assert regs.read(ADDR_STATUS) == 2


def test_core_reset_clears_dropped_handshake_before_ack():
    regs = Registers()
    regs.count_result_beat(*result_beat(1, 1))
    regs.count_stray(3)
    assert counted(regs) == 2

    # The cleared handshake counts for nothing, so the core's first one is dropped
    regs.reg_reset()
    regs.start_core_reset()
    regs.end_core_reset()
    regs.count_stray()
    assert not regs.take_copy()
    assert regs.read(ADDR_STATUS) == 0
    assert regs.take_copy()
    assert regs.read(ADDR_STATUS) == 2 | (1 << 16)
    assert counted(regs) == 0


def test_second_reg_reset_drops_one_handshake():
    regs = Registers()
    regs.count_result_beat(*result_beat(1))
    regs.reg_reset()
    regs.reg_reset()
    assert not regs.take_copy()
    assert regs.take_copy()
    assert regs.read(ADDR_ERRORS) == 1
    regs.reg_reset()
    assert not regs.take_copy()
    assert counted(regs) == 1


def test_core_reset_alone_drops_no_handshake():
    regs = Registers()
    regs.count_result_beat(*result_beat(1))
    assert counted(regs) == 1
    regs.core_reset()
    assert regs.take_copy()
    assert regs.read(ADDR_STATUS) == 2
    assert regs.read(ADDR_ERRORS) == 0


# Copy load edge after a register reset

def first_edge_after(time, period, phase):
    edge = (time - phase) // period
    while phase + edge * period <= time:
        edge += 1
    return edge


def ninth_edge_after(time, period, phase):
    return first_edge_after(time, period, phase) + 8


@pytest.mark.parametrize("release, phase", [(1, 0), (12, 0), (40, 3700), (1000, 9999)])
def test_copy_load_after_register_reset_alone(release, phase):
    load = copy_load_edge(release, reg_phase=phase)
    assert load.edge == release + 11
    assert load.latest == release + 11
    assert load.zero_reads == range(release + 3, release + 12)


def test_copy_load_core_point_before_register_release():
    # Place the core's point before edge R + 2 at 320 ns
    release = 30
    for core_release in (150000, 240000, 251999):
        load = copy_load_edge(release, core_release, core_phase=core_release % 1000)
        assert (load.edge, load.latest) == (release + 11, release + 11)

    # Move the core's point into the next clk_reg cycles
    for core_release in (252001, 261999):
        load = copy_load_edge(release, core_release, core_phase=core_release % 1000)
        assert (load.edge, load.latest) == (release + 11, release + 11)
    load = copy_load_edge(release, 262500, core_phase=500)
    assert (load.edge, load.latest) == (release + 12, release + 12)


def test_copy_load_both_pins_rise_together_example():
    # Pins rise at 95.2 ns, clk_reg edges at 10 ns steps and clk edges at 0.3 ns past each ns
    release = first_edge_after(95200, 10000, 0)
    core_release = 1000 * first_edge_after(95200, 1000, 300) + 300
    assert (release, core_release) == (10, 95300)
    load = copy_load_edge(release, core_release, core_phase=300)
    assert load.edge == 25
    assert load.latest == 25
    assert load.zero_reads == range(13, 26)


def test_copy_load_both_pins_rise_together_sweep():
    # Keep pin times off the edges of both clocks
    cases = 0
    for reg_phase in range(0, 10000, 625):
        for core_phase in range(0, 1000, 125):
            for pin in range(200001, 220001, 1730):
                release = first_edge_after(pin, 10000, reg_phase)
                core_edge = first_edge_after(pin, 1000, core_phase)
                core_release = core_phase + core_edge * 1000
                core_start = core_release + 68 * 1000
                load = copy_load_edge(release, core_release, reg_phase=reg_phase,
                                      core_phase=core_phase)

                # The core's point is the later one
                assert core_start > reg_phase + (release + 2) * 10000
                assert load.edge == ninth_edge_after(core_start, 10000, reg_phase)
                assert load.edge in (release + 14, release + 15)
                assert load.zero_reads == range(release + 3, load.edge + 1)
                coincident = (core_start - reg_phase) % 10000 == 0
                assert load.latest == load.edge + int(coincident)
                cases += 1
    assert cases == 16 * 8 * 12


def test_copy_load_coincident_edge():
    # Edge R + 68 of clk at 170 ns lands on clk_reg edge 17
    load = copy_load_edge(10, 102000)
    assert (load.edge, load.latest) == (26, 27)
    assert load.zero_reads == range(13, 27)

    # A picosecond later the edges no longer meet
    load = copy_load_edge(10, 102001, core_phase=1)
    assert (load.edge, load.latest) == (26, 26)

    # A picosecond earlier clk_reg edge 17 is after the core's point
    load = copy_load_edge(10, 101999, core_phase=999)
    assert (load.edge, load.latest) == (25, 25)

    # The note also holds where the core's point meets edge R + 2
    load = copy_load_edge(10, 52000)
    assert (load.edge, load.latest) == (21, 22)


def test_copy_load_core_reset_during_dropped_handshake():
    # Core pin low from 135 ns to 172 ns, with edge R of clk at 172.5 ns
    release = 10
    core_release = 172500
    late = copy_load_edge(release, core_release, core_phase=500)
    early = copy_load_edge(release, core_release, acked_before_core_reset=True, core_phase=500)
    assert late.edge == 24 + 9
    assert early.edge == 24 + 3
    assert early.edge < late.edge
    assert early.zero_reads == range(13, 28)
    assert (late.latest, early.latest) == (late.edge, early.edge)

    # On a clk_reg edge both can come one edge later
    late = copy_load_edge(release, 172000)
    early = copy_load_edge(release, 172000, acked_before_core_reset=True)
    assert (late.edge, late.latest) == (33, 34)
    assert (early.edge, early.latest) == (27, 28)


# Copy load edge after a core reset alone

def test_core_copy_load_third_edge_after_core_point():
    # Edge R of clk at 102.5 ns puts edge R + 68 at 170.5 ns, just after clk_reg edge 17
    load = core_copy_load_edge(102500, core_phase=500)
    assert (load.edge, load.latest) == (20, 20)
    assert load.zero_reads == range(0)


def test_core_copy_load_coincident_edges():
    # clk_reg edges on clk edges from 8.5 ns, with the core's point at each clk edge of the
    # clk_reg cycle after edge 40
    for phase in range(10):
        core_start = 8500 + 40 * 10000 + phase * 1000
        load = core_copy_load_edge(core_start - 68000, reg_phase=8500, core_phase=500)
        assert load.edge == 43
        assert load.latest == 43 + int(phase == 0)


def test_core_copy_load_bad_inputs_are_refused():
    with pytest.raises(ValueError):
        core_copy_load_edge(102700, core_phase=500)
    with pytest.raises(ValueError):
        core_copy_load_edge(102500.0, core_phase=500)
    with pytest.raises(ValueError):
        core_copy_load_edge(102000, reg_period=21000)
    with pytest.raises(ValueError):
        core_copy_load_edge(102000, core_period=0)


def test_copy_load_bad_inputs_are_refused():
    with pytest.raises(ValueError):
        copy_load_edge(10, 102500)
    with pytest.raises(ValueError):
        copy_load_edge(10, acked_before_core_reset=True)
    with pytest.raises(ValueError):
        copy_load_edge(30, 250000, acked_before_core_reset=True)
    with pytest.raises(ValueError):
        copy_load_edge(10, reg_period=21000)
    with pytest.raises(ValueError):
        copy_load_edge(10.5)
    with pytest.raises(ValueError):
        copy_load_edge(10, 102000.0)
    assert copy_load_edge(10, reg_period=20000).edge == 21


def test_writes_to_status_and_errors_are_ignored():
    regs = Registers()
    regs.count_result_beat(*result_beat(1, 1))
    regs.count_stray(4)
    regs.take_copy()
    regs.write(ADDR_ERRORS, 0xFFFFFFFF)
    regs.write(ADDR_STATUS, 0xFFFFFFFF)
    assert regs.read(ADDR_ERRORS) == 2
    assert regs.read(ADDR_STATUS) == 4 << 16
    assert counted(regs) == 2
    assert regs.read(ADDR_STATUS) == 4 << 16
    regs.write(ADDR_ERRORS, 0)
    assert counted(regs) == 2


# VERSION

RELEASE_1_4 = (1, 4)


def version_regs():
    """Release 1.4 registers with STATUS, ERRORS and the stores away from their reset values."""
    regs = Registers(release=RELEASE_1_4)
    regs.write(ADDR_ROOT, 0xA5C30F96)
    regs.write(ADDR_HEIGHT, 5)
    regs.write(ADDR_BATCH_SIZE, 64)
    regs.write(ADDR_CONTROL, 3)
    regs.take_commit()
    regs.count_stray(3)
    regs.count_result_beat(*result_beat(1, 1))
    regs.take_copy()
    return regs


def test_version_reads_release_1_4():
    regs = Registers(release=RELEASE_1_4)
    word = regs.read(ADDR_VERSION)
    assert word == 0x0104
    assert (word >> 8) & 0xFF == 1
    assert word & 0xFF == 4
    assert word >> 16 == 0
    assert ADDR_VERSION == 0x0018


def test_version_is_zero_before_release_1_4():
    assert Registers().read(ADDR_VERSION) == 0
    assert Registers(release=(1, 3)).read(ADDR_VERSION) == 0
    assert version_word((1, 3)) == 0
    assert version_word(RELEASE_1_4) == 0x0104


def test_version_from_first_read_after_either_reset():
    regs = version_regs()
    regs.reg_reset()
    assert regs.read(ADDR_VERSION) == 0x0104
    regs.start_core_reset()
    assert regs.read(ADDR_VERSION) == 0x0104
    regs.end_core_reset()
    assert regs.read(ADDR_VERSION) == 0x0104
    regs.start_core_reset()
    regs.reg_reset()
    regs.end_core_reset()
    assert regs.read(ADDR_VERSION) == 0x0104


def test_writes_to_version_are_ignored():
    regs = version_regs()
    before = {addr: regs.read(addr) for addr in range(0, 0x20, 4)}
    for data in (0xFFFFFFFF, 0, 0x0000FEFB, 0x01040104):
        regs.write(ADDR_VERSION, data)
        assert regs.read(ADDR_VERSION) == 0x0104
    assert {addr: regs.read(addr) for addr in range(0, 0x20, 4)} == before
    assert regs.pending is None


def test_version_neighbours_read_as_specified():
    regs = version_regs()
    expected = {ADDR_STATUS: 3 << 16, ADDR_HEIGHT: 5}
    neighbours = [ADDR_VERSION ^ (1 << b) for b in range(16)]
    assert len(set(neighbours)) == 16
    for addr in neighbours:
        assert regs.read(addr) == expected.get(addr, 0), hex(addr)
        assert regs.read(ADDR_VERSION) == 0x0104
    assert regs.read(ADDR_ERRORS) == 2
    for addr in neighbours:
        if addr != ADDR_HEIGHT:
            regs.write(addr, 0xFFFFFFFF)
    assert [regs.read(addr) for addr in neighbours] == [expected.get(addr, 0) for addr in neighbours]
    assert regs.read(ADDR_VERSION) == 0x0104


def test_rdata_keeps_last_read_between_reads():
    regs = version_regs()
    assert regs.rdata == 0
    assert regs.read(ADDR_ROOT) == 0xA5C30F96
    assert regs.rdata == 0xA5C30F96

    # Writes, a write to VERSION included, and a core reset leave it
    regs.write(ADDR_VERSION, 0xFFFFFFFF)
    regs.write(ADDR_HEIGHT, 2)
    regs.core_reset()
    assert regs.rdata == 0xA5C30F96
    assert regs.read(ADDR_VERSION) == 0x0104
    assert regs.rdata == 0x0104
    regs.write(ADDR_VERSION, 0)
    regs.write(0x001C, 0xFFFFFFFF)
    assert regs.rdata == 0x0104
    assert regs.read(0x001C) == 0
    assert regs.rdata == 0


def test_register_reset_clears_rdata_until_first_read():
    regs = version_regs()
    regs.read(ADDR_VERSION)
    regs.reg_reset()
    assert regs.rdata == 0

    # A write after the release leaves it at 0, and the read held across the reset loads it
    regs.write(ADDR_VERSION, 0xFFFFFFFF)
    regs.write(ADDR_ROOT, 7)
    assert regs.rdata == 0
    assert regs.read(ADDR_VERSION) == 0x0104
    assert regs.rdata == 0x0104

    # A core reset alone clears nothing
    regs.start_core_reset()
    assert regs.rdata == 0x0104
    regs.end_core_reset()
    assert regs.read(ADDR_ROOT) == 7


def test_commit_held_across_core_reset_is_applied_as_it_ends():
    regs = Registers(release=RELEASE_1_4)
    regs.take_copy()
    regs.start_core_reset()
    regs.write(ADDR_ROOT, 0x1234)
    regs.write(ADDR_HEIGHT, 4)
    regs.write(ADDR_CONTROL, 3)
    assert regs.read(ADDR_CONTROL) == 3
    with pytest.raises(ValueError):
        regs.take_commit()
    assert regs.read(ADDR_VERSION) == 0x0104
    regs.end_core_reset()

    # The first copy can come before the commit, the next one follows it
    regs.take_copy()
    assert regs.read(ADDR_STATUS) == 2
    assert regs.take_commit()
    regs.take_copy()
    assert regs.read(ADDR_STATUS) == 0
    assert (regs.core.enable, regs.core.root, regs.core.height) == (1, 0x1234, 4)
    assert regs.read(ADDR_CONTROL) == 1


def test_commit_after_core_reset_is_applied():
    regs = Registers(release=RELEASE_1_4)
    regs.core_reset()
    regs.take_copy()
    assert regs.read(ADDR_STATUS) == 2
    regs.write(ADDR_CONTROL, 3)
    assert regs.take_commit()
    regs.take_copy()
    assert regs.read(ADDR_STATUS) == 0
    assert regs.core.enable == 1


def test_unknown_release_is_refused():
    for release in ((1, 2), (1, 5), (2, 0), "1.4", 14):
        with pytest.raises(ValueError):
            Registers(release=release)


# Bad input

def test_bad_inputs_are_refused():
    image = TreeImage({0: pack_leaf([(1, 1)])})
    with pytest.raises(ValueError):
        search(image, 0, 1, 1 << 32)
    with pytest.raises(ValueError):
        search(image, 0, 9, 1)
    with pytest.raises(ValueError):
        search(image, 1, 1, 1)
    with pytest.raises(ValueError):
        pack_inner([9, 5], 0)
    with pytest.raises(ValueError):
        split_batches([], 6)
    with pytest.raises(ValueError):
        build_tree(pairs_for(300), 2, 0, fanout=4)


def test_descending_keys_in_memory_are_refused():
    node = (5 << 32) | 9
    with pytest.raises(ValueError):
        child_index(node, 7)


# Cross-check case

def test_case_files_match_generator(tmp_path):
    generator = CASES / "gen_crosscheck.py"
    subprocess.run([sys.executable, str(generator), str(tmp_path)], check=True)
    for made in sorted(tmp_path.glob("crosscheck_*.hex")):
        assert made.read_text() == (CASES / made.name).read_text(), made.name
