# ===========================================================================
# test_model.py : hand-worked checks of the reference model
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scd_model as model


def tables_with(source, desc_word, list_base, words):
    tables = model.Tables()
    tables.p[source] = desc_word
    for k, word in enumerate(words):
        tables.l[(list_base + k) % model.LIST_WORDS] = word
    return tables


def test_numbering():
    assert model.bank_of(0x155) == 5
    assert model.index_of(0x155) == 0x15
    assert [model.bank_of(t) for t in range(14, 18)] == [14, 15, 0, 1]


def test_descriptor_fields():
    word = model.descriptor(0x1234, 0x2AB, 37, bitmap=True, reserved=1)
    assert word == 0x1234 | 0x2AB << 14 | 37 << 24 | 1 << 30 | 1 << 31
    fields = model.Descriptor.decode(word)
    assert (fields.weight_base, fields.list_base, fields.length, fields.bitmap) == (0x1234, 0x2AB, 37, True)


def test_wrapping_segment():
    tables = tables_with(7, model.descriptor(100, 40, 1), 40, [model.segment(1020, 8)])
    for j in range(8):
        tables.set_weight(100 + j, j + 3)
    updates = model.spike_updates(tables, 7, ts=9)
    assert [t for t, _ in updates] == [1020, 1021, 1022, 1023, 0, 1, 2, 3]
    assert [u.weight for _, u in updates] == [3, 4, 5, 6, 7, 8, 9, 10]
    assert updates[4][1] == model.Update(0, 0, 7, 9)
    assert updates[0][1] == model.Update(0, 63, 3, 9)


def test_descending_segments():
    words = [model.segment(500, 3), model.segment(400, 3), model.segment(300, 2)]
    tables = tables_with(1, model.descriptor(0, 0, 3), 0, words)
    for j in range(8):
        tables.set_weight(j, 15 - j)
    updates = model.spike_updates(tables, 1, ts=0)
    assert [t for t, _ in updates] == [500, 501, 502, 400, 401, 402, 300, 301]
    assert [u.weight for _, u in updates] == [15, 14, 13, 12, 11, 10, 9, 8]


def test_counts_zero_and_above_neuron_space():
    words = [model.segment(10, 0), model.segment(1018, 1030, spare=0x7FF)]
    tables = tables_with(2, model.descriptor(0, 0, 2), 0, words)
    targets = model.emission(tables, 2).targets
    assert len(targets) == 1030
    assert targets[:8] == [1018, 1019, 1020, 1021, 1022, 1023, 0, 1]
    assert targets[1024:] == [1018, 1019, 1020, 1021, 1022, 1023]


def test_list_address_wrap():
    words = [model.segment(16 * k, 1) for k in range(4)]
    tables = tables_with(3, model.descriptor(0, 1022, 4), 1022, words)
    assert tables.l[1022] == words[0] and tables.l[1] == words[3]
    assert model.emission(tables, 3).targets == [0, 16, 32, 48]


def test_weight_index_wrap():
    tables = tables_with(4, model.descriptor(16382, 0, 1), 0, [model.segment(5, 4)])
    tables.w[2047] = 0xAB000000
    tables.w[0] = 0x00000021
    updates = model.spike_updates(tables, 4, ts=1)
    assert [u.weight for _, u in updates] == [0xB, 0xA, 0x1, 0x2]


def test_bitmap_windows():
    mask = 1 << 3 | 1 << 7
    words = [mask, 1 << 0 | 1 << 31, 1 << 4]
    tables = tables_with(5, model.descriptor(0, 8, 3, bitmap=True), 8, words)
    result = model.emission(tables, 5)
    assert result.targets == [96, 127, 228]
    assert not result.format_error


def test_bitmap_extra_and_missing_words():
    extra = tables_with(6, model.descriptor(0, 0, 4, bitmap=True), 0, [1 << 2, 1, 0xFFFFFFFF, 0x5])
    result = model.emission(extra, 6)
    assert result.targets == [64]
    assert result.format_error

    missing = tables_with(6, model.descriptor(0, 0, 2, bitmap=True), 0, [0b1011, 0x3])
    result = model.emission(missing, 6)
    assert result.targets == [0, 1]
    assert not result.format_error

    mask_only = tables_with(6, model.descriptor(0, 0, 1, bitmap=True), 0, [0xFFFFFFFF])
    result = model.emission(mask_only, 6)
    assert result.targets == [] and not result.format_error


def test_partial_grant_window():
    bits = sum(1 << b for b in (0, 1, 2, 3, 4, 16, 17, 18))
    tables = tables_with(8, model.descriptor(0, 0, 2, bitmap=True), 0, [1, bits])
    groups = model.lane_groups(tables, 8, 8)
    assert [[model.bank_of(t) for t in g] for g in groups] == [[0, 1, 2, 3, 4, 0, 1, 2]]
    assert model.collision_bounds(tables, 8, 8) == (1, 1)


def test_run_length_packing():
    words = [model.segment(0, 4), model.segment(100, 4), model.segment(200, 4)]
    tables = tables_with(9, model.descriptor(0, 0, 3), 0, words)
    groups = model.lane_groups(tables, 9, 8)
    assert groups == [[0, 1, 2, 3, 100, 101, 102, 103], [200, 201, 202, 203]]
    assert model.collision_bounds(tables, 9, 8) == (0, 0)


def test_run_length_split_bounds():
    words = [model.segment(0, 1), model.segment(16, 1), model.segment(32, 6)]
    tables = tables_with(12, model.descriptor(0, 0, 3), 0, words)
    assert model.collision_bounds(tables, 12, 8) == (0, 2)
    long_word = [model.segment(0, 4), model.segment(16, 12)]
    tables = tables_with(13, model.descriptor(0, 0, 2), 0, long_word)
    assert model.collision_bounds(tables, 13, 8) == (0, 1)


def test_bitmap_word_groups():
    tables = tables_with(10, model.descriptor(0, 0, 3, bitmap=True), 0, [0b11, 0xFFFFF, 0x3])
    sizes = [len(g) for g in model.lane_groups(tables, 10, 8)]
    assert sizes == [8, 8, 4, 2]


def test_same_bank_lanes():
    words = [model.segment(16 * k + 3, 1) for k in range(8)]
    tables = tables_with(11, model.descriptor(0, 0, 8), 0, words)
    assert model.collision_bounds(tables, 11, 8) == (0, 7)
    assert model.collision_bounds(tables, 11, 4) == (0, 6)


def test_bitmap_bounds_fixed():
    words = [1, 0x000F000F]
    tables = tables_with(14, model.descriptor(0, 0, 2, bitmap=True), 0, words)
    assert [model.collision_bounds(tables, 14, lanes) for lanes in (4, 5, 8)] == [(0, 0), (1, 1), (1, 1)]


def test_strobes():
    tables = model.Tables()
    tables.write(0x1004, 0x11223344)
    tables.write(0x1004, 0xAABBCCDD, strobes=0b0101)
    assert tables.l[1] == 0x11BB33DD
    tables.write(0x3FFC, 0xFFFFFFFF, strobes=0b1000)
    assert tables.w[2047] == 0xFF000000


def test_bank_order_across_spikes():
    tables = model.Tables()
    tables.p[0] = model.descriptor(0, 0, 1)
    tables.p[1] = model.descriptor(8, 1, 1)
    tables.l[0] = model.segment(16, 2)
    tables.l[1] = model.segment(0, 1)
    result = model.run(tables, [(0, 4), (1, 5)])
    assert result.banks[0] == [model.Update(0, 1, 0, 4), model.Update(1, 0, 0, 5)]
    assert result.banks[1] == [model.Update(0, 1, 0, 4)]
    assert result.updates == 3 and result.spikes == 2


if __name__ == "__main__":
    checks = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for check in checks:
        check()
    print("%d model checks passed" % len(checks))
