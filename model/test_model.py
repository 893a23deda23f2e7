#!/usr/bin/env python3
import random
import sys
import traceback
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rast_model as rm
from rast_model import trapezoid as trap

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# HELPERS

def render(shapes, table=None):
    chip = rm.Chip()
    for index, value in (table or {}).items():
        chip.table_write(index, value)
    for shape in shapes:
        for word in rm.encode_trapezoid(shape):
            chip.record(word)
    chip.record(rm.encode_stripe_end())
    return chip


def pixel(chip, row, column, stripe=0):
    word = chip.stripes[stripe].words[4 * row + column // 16]
    return (word >> (8 * (column % 16))) & 0xFF


def decode(words):
    decoder = rm.Decoder()
    out = []
    for word in words:
        out.extend(decoder.record(word))
    return decoder, out


def segment_command(shape, row):
    feeder = rm.Feeder()
    return [command for command in feeder.trapezoid(shape) if command.row == row]


# ROUNDING CASES

@test
def r2_left_edge_codes_two():
    chip = render([trap(20, 24, 0.90625, 40, 0.75, 0)])
    assert pixel(chip, 20, 0) == 2, pixel(chip, 20, 0)
    command = segment_command(trap(20, 24, 0.90625, 40, 0.75, 0), 20)[0]
    assert rm.exact_pixel_areas(command, 0, 1)[0] == Fraction(3, 512)


@test
def right_edge_entering_at_10_90625_codes_255():
    chip = render([trap(30, 34, -5, 10.90625, 0, 0.75)])
    assert pixel(chip, 30, 10) == 255, pixel(chip, 30, 10)
    assert pixel(chip, 30, 9) == 255


@test
def r1_seam_row_is_full_across_pixels_2_to_29():
    chip = render([trap(0.5, 10.5, 16, 16, -1.5, 1.5),
                   trap(10.5, 20, 1, 31, 0, 0, continuation=1)])
    row = [pixel(chip, 10, column) for column in range(64)]
    assert all(value == 255 for value in row[2:30]), row
    assert row[1] < 255 and row[30] < 255 and row[0] == 0 and row[31] == 0, row


@test
def r1_seam_without_continuation_keeps_the_maximum():
    chip = render([trap(0.5, 10.5, 16, 16, -1.5, 1.5),
                   trap(10.5, 20, 1, 31, 0, 0, continuation=0)])
    assert pixel(chip, 10, 15) == 128


@test
def three_part_row_is_full_where_covered():
    chip = render([trap(4, 10.25, 20, 40, tag=1),
                   trap(10.25, 10.5, 4, 44, -1, 1, tag=1, continuation=1),
                   trap(10.5, 16, 12, 56, 0.5, -0.25, tag=1, continuation=1)])
    row = [pixel(chip, 10, column) for column in range(64)]
    assert all(value == 255 for value in row[20:40]), row
    assert row[19] < 255 and row[40] < 255, row


@test
def three_part_flags_and_mask():
    feeder = rm.Feeder()
    first = [c for c in feeder.trapezoid(trap(4, 10.25, 20, 40)) if c.row == 10]
    second = feeder.trapezoid(trap(10.25, 10.5, 4, 44, -1, 1, continuation=1))
    third = [c for c in feeder.trapezoid(trap(10.5, 16, 12, 56, 0.5, -0.25, continuation=1))
             if c.row == 10]
    assert [(c.segment, c.hold, c.add) for c in first] == [(1, 1, 0), (2, 1, 0)]
    assert [(c.segment, c.hold, c.add) for c in second] == [(0, 1, 0), (1, 1, 1), (2, 1, 1)]
    assert [(c.segment, c.hold, c.add) for c in third] == [(0, 0, 1), (1, 0, 1), (2, 0, 1),
                                                          (3, 0, 0)]


@test
def late_continuation_matches_the_early_one():
    early = render([trap(0.5, 10.5, 16, 16, -1.5, 1.5),
                    trap(10.5, 20, 1, 31, 0, 0, continuation=1)])
    late = rm.Chip()
    for word in rm.encode_trapezoid(trap(0.5, 10.5, 16, 16, -1.5, 1.5)):
        late.record(word)
    late.table_write(63, 0x55)
    for word in rm.encode_trapezoid(trap(10.5, 20, 1, 31, 0, 0, continuation=1)):
        late.record(word)
    late.record(rm.encode_stripe_end())
    assert early.stripes[0].words == late.stripes[0].words


@test
def continuation_rules():
    feeder = rm.Feeder()
    feeder.trapezoid(trap(2, 5.5, 0, 20))
    flags = {c.add for c in feeder.trapezoid(trap(5.5, 8, 0, 20, continuation=1)) if c.row == 5}
    assert flags == {1}
    feeder.trapezoid(trap(10, 12, 0, 20))
    flags = {c.add for c in feeder.trapezoid(trap(12, 14, 0, 20, continuation=1))}
    assert flags == {0}, "a y_top without fraction is no continuation"
    feeder.trapezoid(trap(20, 22.5, 0, 20))
    feeder.stripe_end()
    flags = {c.add for c in feeder.trapezoid(trap(22.5, 24, 0, 20, continuation=1))}
    assert flags == {0}, "a stripe end breaks a continuation"
    feeder.trapezoid(trap(30, 32.5, 0, 20))
    flags = {c.add for c in feeder.trapezoid(trap(32.75, 34, 0, 20, continuation=1))}
    assert flags == {0}, "y_top must equal the previous y_bottom"


@test
def empty_hold_row_clears_the_mask():
    feeder = rm.Feeder()
    feeder.trapezoid(trap(40, 42.5, 2, 14))
    assert feeder.trapezoid(trap(50, 55.5, 2, 6, -2, -2))[-1].row < 55
    commands = feeder.trapezoid(trap(55.5, 58, 1, 15, continuation=1))
    assert all(c.add == 0 for c in commands)


# GEOMETRY

@test
def rows_heights_and_empty_ranges():
    feeder = rm.Feeder()
    commands = feeder.trapezoid(trap(-1.5, 2.25, 2, 12))
    assert [(c.row, c.height) for c in commands] == [(0, 256), (1, 256), (2, 64)]
    assert feeder.trapezoid(trap(10, 12, -10, -2)) == []
    assert feeder.trapezoid(trap(10, 12, 64, 70)) == []
    assert feeder.trapezoid(trap(62.5, 80, 0, 1))[-1].row == 63
    commands = feeder.trapezoid(trap(5, 6, 15.5, 16.25, 0, 0))
    assert [c.segment for c in commands] == [0, 1]
    commands = feeder.trapezoid(trap(5, 6, 16, 16.0, -0.25, 0.5))
    assert [c.segment for c in commands] == [0, 1]


@test
def intercepts_are_clamped_and_relative():
    feeder = rm.Feeder()
    command = feeder.trapezoid(trap(0, 1, -20, 40))[0]
    tiles = [feeder.tile_command(command, k) for k in range(4)]
    assert [t.left_offset for t in tiles] == [rm.OFFSET_LOW] * 4
    assert [t.right_offset for t in tiles] == [rm.OFFSET_HIGH] * 4
    command = feeder.trapezoid(trap(0, 1, 5.5, 40))[0]
    assert feeder.tile_command(command, 1).left_offset == int(1.5 * rm.ONE)


@test
def clamp_changes_no_coverage():
    rng = random.Random(3)
    for _ in range(3000):
        height = rng.randint(1, 256)
        slope = rng.randint(-32768, 32767)
        offset = rng.randint(-40 * rm.ONE, 40 * rm.ONE)
        inverse, shift = rm.inverse_slope(slope)
        clamped = rm.clamp_offset(offset)
        full = rm.boundary_areas(offset, slope, height, inverse, shift)
        short = rm.boundary_areas(clamped, slope, height, inverse, shift)
        assert ([full[b + 1] - full[b] for b in range(4)]
                == [short[b + 1] - short[b] for b in range(4)])


@test
def inverse_slope_range():
    for magnitude in list(range(1, 70000, 97)) + [1, 2, 32767, 32768]:
        if magnitude > 32768:
            continue
        m, z = rm.inverse_slope(magnitude)
        assert (1 << 21) < m <= (1 << 22), magnitude
        assert (1 << 15) <= magnitude << z < (1 << 16)
        assert rm.inverse_slope(-magnitude) == (m, z)
    assert rm.inverse_slope(0) == (0, 0)
    assert rm.inverse_slope(-32768) == (1 << 22, 0)


@test
def dose_rounding_and_saturation():
    assert rm.dose_of(255, 0x80) == 255
    assert rm.dose_of(128, 0xC8) == 200
    assert rm.dose_of(255, 0x19) == 50
    assert rm.dose_of(1, 0x40) == 1
    assert rm.dose_of(1, 0x3F) == 0
    assert rm.dose_of(200, 0xFF) == 255
    assert rm.coverage_code(rm.FULL) == 255
    assert rm.coverage_code((1 << 15) - 1) == 0
    assert rm.coverage_code(1 << 15) == 1


@test
def drain_order_puts_pixel_16s_plus_i_in_byte_i():
    chip = render([trap(3, 4, 37, 38)])
    words = chip.stripes[0].words
    assert words[4 * 3 + 2] == 0xFF << (8 * 5)
    assert sum(1 for word in words if word) == 1


@test
def table_write_orders_with_segments():
    chip = rm.Chip()
    for word in rm.encode_trapezoid(trap(0, 1, 0, 16, tag=4)):
        chip.record(word)
    chip.table_write(4, 0x40)
    assert chip.table_read(4) == 0x40
    for word in rm.encode_trapezoid(trap(1, 2, 0, 16, tag=4)):
        chip.record(word)
    chip.record(rm.encode_stripe_end())
    assert pixel(chip, 0, 3) == 255 and pixel(chip, 1, 3) == 128


@test
def segment_count_skips_empty_rows():
    chip = render([trap(0, 4, 0, 64), trap(10, 12, -10, -1), trap(20, 21, 30, 40)])
    assert chip.total_segments == 16 + 0 + 2
    assert chip.stripes[0].segments == 18


# DEVIATION CHECK

@test
def deviation_checker_rejects_a_wrong_code():
    command = segment_command(trap(20, 24, 0.90625, 40, 0.75, 0), 20)[0]
    area = rm.exact_pixel_areas(command, 0, 1)[0]
    checker = rm.DeviationChecker()
    assert checker.check(2, area, 1, "pixel 0")
    assert not checker.check(3, area, 1, "pixel 0 one high, far from a threshold")
    assert not checker.check(1, area, 1, "pixel 0 low")
    try:
        checker.require()
    except rm.DeviationError as error:
        assert "2 pixel codes outside" in str(error), error
    else:
        raise AssertionError("the checker accepted a wrong code")


@test
def deviation_checker_allows_one_high_just_below_a_threshold():
    checker = rm.DeviationChecker()
    below = (Fraction(5) - Fraction(1, 2) - Fraction(30, 65536)) / 256
    assert checker.check(5, below, 1, "inside the bound")
    assert checker.one_high == 1
    further = (Fraction(5) - Fraction(1, 2) - Fraction(41, 65536)) / 256
    assert not checker.check(5, further, 1, "outside for one part")
    assert checker.check(5, further, 2, "inside for two parts")
    assert checker.check(255, Fraction(3, 2), 1, "clamped at one pixel")


@test
def random_trapezoids_stay_inside_the_bound():
    rng = random.Random(9)
    chip = rm.Chip()
    for index in range(300):
        y_top = rng.randint(-256, 60 * 256)
        shape = rm.Trapezoid(y_top, y_top + rng.randint(1, 1500), rng.randint(-512, 15000), 0,
                             rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                             rng.randint(0, 63), rng.randint(0, 1))
        shape.x_right = shape.x_left + rng.randint(0, 5000)
        for word in rm.encode_trapezoid(shape):
            chip.record(word)
        if index % 50 == 49:
            chip.record(rm.encode_stripe_end())
    chip.checker.require()
    assert chip.checker.codes > 10000


# TILE

@test
def tile_holds_and_adds_per_segment():
    tile = rm.Tile()
    quarter = dict(height=64, left_offset=rm.OFFSET_LOW, right_offset=rm.OFFSET_HIGH)
    first = tile.command(rm.TileCommand(addr=41, hold=1, **quarter))
    assert first.codes == [64] * 4
    other = tile.command(rm.TileCommand(addr=42, hold=1, height=256,
                                        left_offset=rm.OFFSET_LOW, right_offset=rm.OFFSET_HIGH))
    assert other.codes == [255] * 4
    tile.command(rm.TileCommand(kind=rm.COMMAND_TABLE_WRITE, tag=3, table_data=0x40))
    second = tile.command(rm.TileCommand(addr=45, hold=1, add=1, **quarter))
    assert second.codes == [128] * 4, "segment 1 is held apart from segment 2"
    third = tile.command(rm.TileCommand(addr=45, add=1, tag=3, **quarter))
    assert third.codes == [192] * 4 and third.data == 0x60606060
    fourth = tile.command(rm.TileCommand(addr=45, add=1, **quarter))
    assert fourth.codes == [192] * 4, "a command without hold leaves the held sum"
    read = tile.command(rm.TileCommand(kind=rm.COMMAND_TABLE_READ, tag=3))
    assert (read.data, read.data_mask) == (0x40, 0xFF)


# RECORDS

@test
def reserved_bits_are_ignored():
    shape = trap(2, 6, 4, 12, 0.25, -0.5, tag=7)
    plain = decode(rm.encode_trapezoid(shape))[1]
    marked = decode(rm.encode_trapezoid(shape, reserved_top=0x1F, reserved_bottom=0xFFF))[1]
    assert plain == marked
    words = rm.encode_trapezoid(shape) + [rm.encode_array(2, 1, 256, 0, reserved=0xFFFF),
                                          rm.encode_stripe_end(reserved=(1 << 60) - 1)]
    decoder, out = decode(words)
    assert len(out) == 3 and out[-1] is rm.STRIPE_END and decoder.base is None


@test
def record_malformed_rules():
    good = rm.encode_trapezoid(trap(2, 6, 4, 12))
    cases = [
        ([rm.encode_bottom(0, 0, 0)], 0, 1, 0),
        ([rm.encode_delta(256, 0, 0, 0, 0)], 0, 1, 0),
        ([rm.encode_array(2, 2, 256, 256)], 0, 1, 0),
        ([good[0], good[0], good[1]], 0, 1, 1),
        ([good[0], rm.encode_stripe_end()], 0, 1, 0),
        ([good[0], 0x9 << 60, good[1]], 1, 2, 0),
        (good + [good[0], rm.encode_delta(256, 0, 0, 0, 0)], 0, 1, 2),
        (rm.encode_trapezoid(trap(5, 5, 0, 1)), 0, 1, 0),
        (rm.encode_trapezoid(trap(100, -100, 0, 1)), 0, 1, 0),
        (rm.encode_trapezoid(trap(5, 4, 0, 1)) + [rm.encode_delta(256, 0, 0, 0, 0)], 0, 2, 0),
        (good + rm.encode_trapezoid(trap(5, 4, 0, 1)) + [rm.encode_delta(256, 0, 0, 0, 0)],
         0, 1, 2),
        (good + [rm.encode_delta(0, 0, 0, 0, 0)], 0, 1, 1),
        (rm.encode_trapezoid(trap(127, 127.5, 0, 1)) + [rm.encode_delta(0x7FF, 0, 0, 0, 0)],
         0, 1, 1),
        (good + [rm.encode_stripe_end(), rm.encode_delta(256, 0, 0, 0, 0)], 0, 1, 1),
        ([kind << 60 for kind in (0, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15)], 11, 0, 0),
    ]
    for words, unknown, malformed, trapezoids in cases:
        decoder, out = decode(words)
        sent = sum(1 for item in out if item is not rm.STRIPE_END)
        assert (decoder.unknown, decoder.malformed, sent) == (unknown, malformed, trapezoids), \
            ([hex(w) for w in words], decoder.unknown, decoder.malformed, sent)


@test
def delta_builds_on_the_base():
    words = rm.encode_trapezoid(trap(2, 6, 4, 12, 0.25, -0.25, tag=9))
    words.append(rm.encode_delta(0x180, -256, 512, 100, -2048, continuation=1))
    _, out = decode(words)
    delta = out[1]
    assert (delta.y_top, delta.y_bottom) == (rm.q8(6), rm.q8(6) + 0x180)
    assert (delta.x_left, delta.x_right) == (rm.q8(3), rm.q8(14))
    assert (delta.slope_left, delta.slope_right) == (4096 + 100, -4096 - 2048)
    assert (delta.tag, delta.continuation) == (9, 1)


@test
def array_copy_order():
    words = rm.encode_trapezoid(trap(2, 4, 1, 3, tag=5, continuation=1))
    words.append(rm.encode_array(3, 2, rm.q8(10), rm.q8(20)))
    decoder, out = decode(words)
    offsets = [((t.x_left - rm.q8(1)) // 256, (t.y_top - rm.q8(2)) // 256) for t in out[1:]]
    assert offsets == [(10, 0), (20, 0), (0, 20), (10, 20), (20, 20)], offsets
    assert all(t.continuation == 0 and t.tag == 5 for t in out[1:])
    assert decoder.base == out[0]


@test
def array_copies_wrap_and_skip():
    words = rm.encode_trapezoid(trap(110, 126, -120, -110))
    words.append(rm.encode_array(4, 3, rm.q8(127), rm.q8(1)))
    decoder, out = decode(words)
    assert decoder.malformed == 0
    copies = out[1:]
    assert all(t.y_bottom > t.y_top for t in copies)
    assert [t.y_top for t in copies] == [rm.q8(110)] * 3 + [rm.q8(111)] * 4
    assert copies[2].x_left == rm.wrap16(rm.q8(-120) + 3 * rm.q8(127)) == rm.q8(5)


# REGISTERS

@test
def register_map_of_each_revision():
    names_a = [r.name for r in rm.registers("A")]
    names_b = [r.name for r in rm.registers("B")]
    assert names_b == names_a + ["BMP_STALLS"], names_b
    assert [r.address for r in rm.registers("B")] == list(range(0x000, 0x024, 4))
    stalls = rm.register_named("BMP_STALLS")
    assert (stalls.address, stalls.bits, stalls.access, stalls.reset, stalls.revision) == \
        (0x020, 32, "RO", 0, "B")
    for revision in rm.REVISIONS:
        assert rm.register_named("ID", revision).reset == 0x52415354
    assert rm.registers() == rm.registers(rm.REVISION) == rm.registers("B")
    try:
        rm.register_named("BMP_STALLS", "A")
    except KeyError:
        pass
    else:
        raise AssertionError("revision A has no BMP_STALLS")


@test
def addresses_outside_the_map():
    for revision in rm.REVISIONS:
        for address in range(0x000, 0x020, 4):
            assert isinstance(rm.decode_address(address, revision), rm.Register)
        for address in list(range(0x024, 0x100, 4)) + list(range(0x200, 0x1000, 4)):
            assert rm.decode_address(address, revision) is None, (revision, hex(address))
            assert rm.outside_response(address, revision) == (0, 1)
        assert rm.decode_address(0x100, revision) == 0
        assert rm.decode_address(0x1FC, revision) == 63
        assert rm.outside_response(0x01C, revision) is None
    assert rm.decode_address(0x020, "A") is None
    assert rm.decode_address(0x020, "B").name == "BMP_STALLS"
    assert rm.decode_address(0x023, "B").name == "BMP_STALLS"
    assert rm.decode_address(0x024, "B") is None


@test
def probe_of_0x020_tells_the_revisions_apart():
    for revision in rm.REVISIONS:
        response = rm.outside_response(0x020, revision)
        pslverr = response[1] if response else 0
        assert rm.revision_from_probe(pslverr) == revision
    assert rm.outside_response(0x020, "A") == (0, 1)


# BITMAP STALLS

@test
def stalls_count_valid_without_ready():
    trace = [(0, 0, 0), (1, 0, 0), (1, 0, 0), (1, 1, 0), (0, 1, 0), (1, 0, 0), (0, 0, 0),
             (1, 1, 0)]
    assert rm.bmp_stall_counts(trace) == [0, 1, 2, 2, 2, 3, 3, 3]
    assert rm.bmp_stalls(trace) == 3
    assert rm.bmp_stalls([]) == 0


@test
def stalls_wrap_from_all_ones_to_zero():
    trace = [(1, 0, 0), (1, 1, 0), (1, 0, 0), (1, 0, 0)]
    assert rm.bmp_stall_counts(trace, 0xFFFFFFFE) == [0xFFFFFFFF, 0xFFFFFFFF, 0, 1]
    assert rm.bmp_stalls([(1, 0, 0)], 0xFFFFFFFF) == 0


@test
def compute_reset_clears_the_stalls():
    trace = [(1, 0, 0), (1, 0, 1), (1, 0, 1), (0, 0, 1), (1, 0, 0), (1, 1, 0)]
    assert rm.bmp_stall_counts(trace, 0x1234) == [0x1235, 0, 0, 0, 1, 1]
    assert rm.bmp_stalls([(1, 0, 1)], 0xFFFFFFFF) == 0


@test
def stalls_match_a_random_trace():
    rng = random.Random(17)
    trace = [(rng.randint(0, 1), rng.randint(0, 1), int(rng.random() < 0.01))
             for _ in range(5000)]
    count = 0xFFFFFF00
    for (valid, ready, reset), value in zip(trace, rm.bmp_stall_counts(trace, count)):
        count = 0 if reset else (count + (valid and not ready)) % (1 << 32)
        assert value == count


@test
def snapshot_bounds_in_nanoseconds():
    assert abs(rm.periods_ns(rm.SNAPSHOT_AGE) - 297.136) < 1e-9
    assert abs(rm.periods_ns(rm.FIRST_SNAPSHOT) - 188.568) < 1e-9


# RUNNER

def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
