import random

import pytest

import tsu_model as model


def make_tile(depths, descending=False, sequence=3, index=0x1234, **options):
    entries = [(depth, number & 0xFF) for number, depth in enumerate(depths)]
    return model.Tile(sequence, index, descending, entries, **options)


def arrivals(result):
    return [arrival for arrival, _ in result.order]


def depths_out(tile, result):
    return [tile.entries[arrival][0] for arrival in arrivals(result)]


# ENTRY FORMAT
def test_entry_fields():
    word = model.entry_word(0xABCDEF, 0x5A, 0x01234567)
    assert word & 0xFFFFFF == 0xABCDEF
    assert word >> 24 & 0xFF == 0x5A
    assert word >> 32 == 0x01234567


def test_pointer_round_trip():
    for sequence, arrival in [(0, 0), (1, 1023), (0xFFFF, 1099), (517, 256)]:
        assert model.decode_pointer(model.pointer(sequence, arrival)) == (sequence, arrival)


# ORDER INSIDE A TILE
def test_ascending_order():
    tile = make_tile([5, 3, 9, 1])
    result = model.sort_tile(tile)
    assert depths_out(tile, result) == [1, 3, 5, 9]
    assert not result.error


def test_descending_order_and_depth_restored():
    tile = make_tile([5, 3, 9, 1], descending=True)
    result = model.sort_tile(tile)
    assert depths_out(tile, result) == [9, 5, 3, 1]
    assert [word & 0xFFFFFF for word in result.entries] == [9, 5, 3, 1]


def test_eight_equal_depths_keep_arrival_order():
    for descending in (False, True):
        result = model.sort_tile(make_tile([7] * 8, descending))
        assert arrivals(result) == list(range(8))


def test_ties_stay_in_arrival_order():
    tile = make_tile([4, 2, 4, 2, 4, 1])
    assert arrivals(model.sort_tile(tile)) == [5, 1, 3, 0, 2, 4]
    tile = make_tile([4, 2, 4, 2, 4, 1], descending=True)
    assert arrivals(model.sort_tile(tile)) == [0, 2, 4, 1, 3, 5]


def test_spilled_equal_depths_keep_arrival_order():
    result = model.sort_tile(make_tile([0x123456] * 300))
    assert result.spills == 1
    assert arrivals(result) == list(range(300))


def test_merge_matches_stable_sort():
    generator = random.Random(11)
    for _ in range(30):
        count = generator.randint(0, 1024)
        depths = [generator.randrange(16) for _ in range(count)]
        descending = generator.random() < 0.5
        result = model.sort_tile(make_tile(depths, descending))
        key = (lambda number: -depths[number]) if descending else (lambda number: depths[number])
        assert arrivals(result) == sorted(range(count), key=key)


def test_spill_points():
    assert [model.spill_count(count) for count in [0, 256, 257, 512, 513, 768, 769, 1024]] == [0, 0, 1, 1, 2, 2, 3, 3]


# DROPS AND ERRORS
def test_entries_past_1024_are_dropped():
    tile = make_tile(list(range(1100, 0, -1)))
    result = model.sort_tile(tile)
    assert result.dropped == 76
    assert result.error
    assert len(result.order) == 1024
    assert sorted(arrivals(result)) == list(range(1024))
    assert result.spills == 3


def test_exactly_1024_is_no_error():
    result = model.sort_tile(make_tile([1] * 1024))
    assert result.dropped == 0
    assert not result.error


def test_failed_spill_write_drops_its_run():
    tile = make_tile(list(range(600)), write_errors={1})
    result = model.sort_tile(tile)
    assert result.error
    assert sorted(arrivals(result)) == list(range(256)) + list(range(512, 600))


def test_failed_read_delivers_returned_data():
    depths = [number % 5 for number in range(300)]
    tile = make_tile(depths, read_errors={(0, 2)})
    result = model.sort_tile(tile)
    clean = model.sort_tile(make_tile(depths))
    assert result.error
    assert arrivals(result) == arrivals(clean)
    run = model.stable_run([(number, depths[number], False) for number in range(256)], False)
    corrupted = {run[position][0] for position in range(64, 96)}
    for (arrival, flag), word, plain in zip(result.order, result.entries, clean.entries):
        assert flag == (arrival in corrupted)
        assert word == (plain ^ (model.CORRUPT_MASK << 32) if flag else plain)


def test_counters():
    tiles = [make_tile([1] * 1100, sequence=0), make_tile([2] * 600, sequence=1, write_errors={0}, read_errors={(1, 3)}),
             make_tile([], sequence=2)]
    assert model.counters(tiles) == {"tiles_in": 3, "tiles_out": 3, "dropped": 76, "axi_errors": 9, "spills": 5}


# BEATS
def test_binner_beats_and_forms():
    assert [keep for _, keep, _ in model.binner_beats(make_tile([]))] == [0b00]
    assert [keep for _, keep, _ in model.binner_beats(make_tile([1, 2, 3]))] == [0b11, 0b01]
    forms = {model.LAST_EMPTY_BEAT: 0b00, model.LAST_KEEP_10: 0b10}
    for form, keep in forms.items():
        beats = model.binner_beats(make_tile([1, 2], last_form=form))
        assert [beat[1] for beat in beats] == [0b11, keep]
        assert [beat[2] for beat in beats] == [False, True]
        assert len(model.entries_from_beats(beats)) == 2


def test_egress_packing():
    beats = model.egress_beats(7, [10, 11, 12], True)
    assert [(beat["keep"], beat["last"], beat["error"]) for beat in beats] == [(0b11, False, False), (0b01, True, True)]
    assert beats[0]["data"] == 10 | (11 << 64)
    assert all(beat["tile"] == 7 for beat in beats)
    empty = model.egress_beats(9, [], False)
    assert [(beat["keep"], beat["last"], beat["error"], beat["tile"]) for beat in empty] == [(0b00, True, False, 9)]


def test_stream_keeps_tile_order():
    tiles = [make_tile([3, 1], sequence=0, index=5), make_tile([], sequence=1, index=6),
             make_tile([2], sequence=2, index=7)]
    beats = model.run_stream(tiles)
    assert [beat["tile"] for beat in beats] == [5, 6, 7]


# DIRECTION SAMPLED AT A TILE'S FIRST BEAT
def test_direction_change_inside_a_tile_waits_for_the_next():
    assert model.sampled_directions([3, 2, 2], [(0, 1, True)]) == [False, True, True]
    assert model.sampled_directions([3, 2, 2], [(1, 0, True), (2, 1, False)]) == [False, True, True]


# CASE FILES
@pytest.mark.parametrize("name", sorted(model.CASES))
def test_case_file_round_trip(tmp_path, name):
    model.write_cases(tmp_path, [name])
    tiles, expected = model.read_case(tmp_path / f"{name}.hex")
    original = model.make_case(name)
    assert len(tiles) == len(original)
    for tile, first, (order, error) in zip(tiles, original, expected):
        assert tile.entries == first.entries
        assert tile.descending == first.descending
        assert tile.write_errors == first.write_errors
        assert tile.read_errors == first.read_errors
        result = model.sort_tile(tile)
        assert order == result.order
        assert error == result.error


def test_committed_cases_are_current():
    from pathlib import Path
    directory = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name in model.CASES:
        lines = model.case_lines(name, model.CASES[name][1], model.make_case(name))
        assert (directory / f"{name}.hex").read_text() == "\n".join(lines) + "\n", name
