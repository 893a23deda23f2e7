from dataclasses import dataclass, field
from fractions import Fraction

# CONSTANTS

KIND_TOP = 0x1
KIND_BOTTOM = 0x2
KIND_DELTA = 0x3
KIND_ARRAY = 0x4
KIND_STRIPE_END = 0x5

COMMAND_SEGMENT = 0
COMMAND_STRIPE_END = 1
COMMAND_TABLE_WRITE = 2
COMMAND_TABLE_READ = 3

TILES = 4
LANES = 4
ROWS = 64
PIXELS = 64
SEGMENTS = PIXELS // 16
WORDS = ROWS * SEGMENTS

ONE = 1 << 22                    # one pixel in Q5.22
OFFSET_LOW = -4 * ONE
OFFSET_HIGH = 8 * ONE
FULL = 1 << 24                   # one square pixel in coverage units
COVERAGE_OFFSET = 20
DEVIATION_UNITS = 40
DEFAULT_FACTOR = 0x80


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap16(value):
    return signed(value, 16)


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


# INVERSE SLOPE

def inverse_slope(slope):
    magnitude = abs(slope)
    if magnitude == 0:
        return 0, 0
    shift = 16 - magnitude.bit_length()
    normalized = magnitude << shift
    return ceil_div(1 << 37, normalized), shift


# RECORDS

@dataclass(slots=True)
class Trapezoid:
    y_top: int
    y_bottom: int
    x_left: int
    x_right: int
    slope_left: int
    slope_right: int
    tag: int = 0
    continuation: int = 0


STRIPE_END = "stripe_end"


class Decoder:
    def __init__(self):
        self.pending_top = None
        self.base = None
        self.unknown = 0
        self.malformed = 0
        self.records = 0

    def record(self, word):
        """Decode one 64-bit record and return the trapezoids and stripe ends it sends on."""
        self.records += 1
        kind = (word >> 60) & 0xF
        out = []

        if self.pending_top is not None and kind != KIND_BOTTOM:
            self.malformed += 1
            self.pending_top = None

        if kind == KIND_TOP:
            self.pending_top = word
        elif kind == KIND_BOTTOM:
            if self.pending_top is None:
                self.malformed += 1
            else:
                top = self.pending_top
                self.pending_top = None
                trapezoid = Trapezoid(
                    y_top=signed(top >> 32, 16),
                    y_bottom=signed(top >> 16, 16),
                    x_left=signed(top, 16),
                    x_right=signed(word >> 32, 16),
                    slope_left=signed(word >> 16, 16),
                    slope_right=signed(word, 16),
                    tag=(top >> 53) & 0x3F,
                    continuation=(top >> 59) & 1,
                )
                self._accept(trapezoid, out)
        elif kind == KIND_DELTA:
            if self.base is None:
                self.malformed += 1
            else:
                base = self.base
                y_top = base.y_bottom
                trapezoid = Trapezoid(
                    y_top=y_top,
                    y_bottom=wrap16(y_top + ((word >> 48) & 0x7FF)),
                    x_left=wrap16(base.x_left + signed(word >> 36, 12)),
                    x_right=wrap16(base.x_right + signed(word >> 24, 12)),
                    slope_left=wrap16(base.slope_left + signed(word >> 12, 12)),
                    slope_right=wrap16(base.slope_right + signed(word, 12)),
                    tag=base.tag,
                    continuation=(word >> 59) & 1,
                )
                self._accept(trapezoid, out)
        elif kind == KIND_ARRAY:
            if self.base is None:
                self.malformed += 1
            else:
                out.extend(array_copies(self.base, word))
        elif kind == KIND_STRIPE_END:
            self.base = None
            out.append(STRIPE_END)
        else:
            self.unknown += 1
        return out

    def _accept(self, trapezoid, out):
        if trapezoid.y_bottom <= trapezoid.y_top:
            self.malformed += 1
            return
        self.base = trapezoid
        out.append(trapezoid)


def array_copies(base, word):
    count_x = ((word >> 54) & 0x3F) + 1
    count_y = ((word >> 48) & 0x3F) + 1
    pitch_x = signed(word >> 32, 16)
    pitch_y = signed(word >> 16, 16)
    copies = []
    for j in range(count_y):
        for i in range(count_x):
            if i == 0 and j == 0:
                continue
            copy = Trapezoid(
                y_top=wrap16(base.y_top + j * pitch_y),
                y_bottom=wrap16(base.y_bottom + j * pitch_y),
                x_left=wrap16(base.x_left + i * pitch_x),
                x_right=wrap16(base.x_right + i * pitch_x),
                slope_left=base.slope_left,
                slope_right=base.slope_right,
                tag=base.tag,
                continuation=0,
            )
            if copy.y_bottom > copy.y_top:
                copies.append(copy)
    return copies


# TILE COMMANDS

@dataclass(slots=True)
class TileCommand:
    kind: int = COMMAND_SEGMENT
    bank: int = 0
    addr: int = 0
    tag: int = 0
    hold: int = 0
    add: int = 0
    height: int = 256
    left_offset: int = 0
    right_offset: int = 0
    left_slope: int = 0
    right_slope: int = 0
    left_inverse: int = 0
    right_inverse: int = 0
    left_shift: int = 0
    right_shift: int = 0
    table_data: int = 0


@dataclass(slots=True)
class SegmentCommand:
    row: int
    segment: int
    hold: int
    add: int
    height: int
    x_left: int                  # Q.22 intercepts at the row's upper limit
    x_right: int
    slope_left: int
    slope_right: int
    inverse_left: tuple
    inverse_right: tuple
    tag: int


def clamp_offset(value):
    if value < OFFSET_LOW:
        return OFFSET_LOW
    if value > OFFSET_HIGH:
        return OFFSET_HIGH
    return value


# FEEDER

class Feeder:
    def __init__(self):
        self.previous = None
        self.mask = 0
        self.mask_row = None
        self.bank = 0
        self.clipped_continuations = 0

    def stripe_end(self):
        self.previous = None
        self.bank ^= 1

    def trapezoid(self, trapezoid):
        """Rows and segment commands of one trapezoid, in issue order."""
        previous = self.previous
        continues = (trapezoid.continuation == 1
                     and previous is not None
                     and trapezoid.y_top == previous.y_bottom
                     and (trapezoid.y_top & 0xFF) != 0)
        self.previous = trapezoid
        if continues and trapezoid.y_top < 0:
            self.clipped_continuations += 1

        first_row = max(0, trapezoid.y_top >> 8)
        last_row = min(ROWS - 1, ceil_div(trapezoid.y_bottom, 256) - 1)
        bottom_fraction = trapezoid.y_bottom & 0xFF
        slope_left = trapezoid.slope_left
        slope_right = trapezoid.slope_right
        inverse_left = inverse_slope(slope_left)
        inverse_right = inverse_slope(slope_right)
        x_left = trapezoid.x_left << 14
        x_right = trapezoid.x_right << 14

        commands = []
        for row in range(first_row, last_row + 1):
            upper = max(trapezoid.y_top, row << 8)
            lower = min(trapezoid.y_bottom, (row + 1) << 8)
            height = lower - upper
            left = x_left + slope_left * (upper - trapezoid.y_top)
            right = x_right + slope_right * (upper - trapezoid.y_top)

            x_min = min(left, left + slope_left * height)
            x_max = max(right, right + slope_right * height)
            first_pixel = max(0, x_min >> 22)
            last_pixel = min(PIXELS - 1, ceil_div(x_max, ONE) - 1)
            if first_pixel <= last_pixel:
                segments = range(first_pixel >> 4, (last_pixel >> 4) + 1)
            else:
                segments = range(0)

            hold = 1 if (row == last_row and bottom_fraction != 0) else 0
            # Held sums count only when they were kept for this very row.
            # A continuation whose shared edge lies above the stripe tile
            # starts at row 0 with nothing held for it.
            add_row = continues and row == first_row and self.mask_row == row
            row_mask = 0
            for segment in segments:
                row_mask |= 1 << segment
                add = 1 if (add_row and (self.mask >> segment) & 1) else 0
                commands.append(SegmentCommand(
                    row, segment, hold, add, height, left, right,
                    slope_left, slope_right, inverse_left, inverse_right,
                    trapezoid.tag))
            if hold:
                self.mask = (self.mask | row_mask) if add_row else row_mask
                self.mask_row = row
        return commands

    def tile_command(self, command, tile):
        """The tile command that tile k receives for one segment command."""
        origin = (16 * command.segment + LANES * tile) << 22
        return TileCommand(
            kind=COMMAND_SEGMENT,
            bank=self.bank,
            addr=4 * command.row + command.segment,
            tag=command.tag,
            hold=command.hold,
            add=command.add,
            height=command.height,
            left_offset=clamp_offset(command.x_left - origin),
            right_offset=clamp_offset(command.x_right - origin),
            left_slope=command.slope_left,
            right_slope=command.slope_right,
            left_inverse=command.inverse_left[0],
            right_inverse=command.inverse_right[0],
            left_shift=command.inverse_left[1],
            right_shift=command.inverse_right[1],
        )


# TILE ARITHMETIC

def boundary_areas(offset, slope, height, inverse, shift):
    """G(b) for b = 0 to LANES, in units of 2^-24 square pixel."""
    swept = slope * height
    row_height = height << 16
    half_floor = (height * (2 * offset + swept)) >> 7
    areas = []
    for boundary in range(LANES + 1):
        top = (boundary << 22) - offset
        bottom = top - swept
        if top <= 0 and bottom <= 0:
            areas.append(0)
        elif top >= 0 and bottom >= 0:
            areas.append(boundary * row_height - half_floor)
        else:
            distance = top if top > bottom else bottom
            crossing = ceil_div((distance << shift) * inverse, 1 << 21)
            if crossing > row_height:
                crossing = row_height
            areas.append(ceil_div(distance * crossing, 1 << 23))
    return areas


def lane_coverage(command):
    left = boundary_areas(command.left_offset, command.left_slope, command.height,
                          command.left_inverse, command.left_shift)
    right = boundary_areas(command.right_offset, command.right_slope, command.height,
                           command.right_inverse, command.right_shift)
    return [left[j + 1] - left[j] - right[j + 1] + right[j] + COVERAGE_OFFSET
            for j in range(LANES)]


def coverage_code(total):
    return min(255, (total + (1 << 15)) >> 16)


def dose_of(code, factor):
    return min(255, (code * factor + 64) >> 7)


@dataclass(slots=True)
class TileResult:
    kind: int
    bank: int
    addr: int
    data: int
    data_mask: int
    sums: list = field(default_factory=list)
    codes: list = field(default_factory=list)


class Tile:
    """One raster tile: held sums, dose table and the per-lane arithmetic."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.table = [DEFAULT_FACTOR] * 64
        self.held = [[0] * LANES for _ in range(SEGMENTS)]

    def command(self, command):
        if command.kind == COMMAND_TABLE_WRITE:
            self.table[command.tag] = command.table_data & 0xFF
            return TileResult(command.kind, command.bank, command.addr,
                              self.table[command.tag], 0xFF)
        if command.kind == COMMAND_TABLE_READ:
            return TileResult(command.kind, command.bank, command.addr,
                              self.table[command.tag], 0xFF)
        if command.kind == COMMAND_STRIPE_END:
            return TileResult(command.kind, command.bank, command.addr, 0, 0)

        held = self.held[command.addr & 3]
        factor = self.table[command.tag]
        data = 0
        sums = []
        codes = []
        for lane, coverage in enumerate(lane_coverage(command)):
            total = coverage + (held[lane] if command.add else 0)
            total = 0 if total < 0 else (FULL if total > FULL else total)
            if command.hold:
                held[lane] = total
            code = coverage_code(total)
            data |= dose_of(code, factor) << (8 * lane)
            sums.append(total)
            codes.append(code)
        return TileResult(command.kind, command.bank, command.addr, data,
                          (1 << (8 * LANES)) - 1, sums, codes)


# EXACT AREA

def exact_numerators(x, slope, height, first, count):
    """Exact G at absolute boundaries first..first+count, over magnitude * 2^31."""
    magnitude = abs(slope) or 1
    swept = slope * height
    x_bottom = x + swept
    middle = 2 * x + swept
    scale = magnitude * height
    values = []
    for boundary in range(first, first + count + 1):
        top = (boundary << 22) - x
        bottom = (boundary << 22) - x_bottom
        if top <= 0 and bottom <= 0:
            values.append(0)
        elif top >= 0 and bottom >= 0:
            values.append(scale * ((boundary << 23) - middle))
        else:
            distance = top if top > bottom else bottom
            values.append(distance * distance)
    return values, magnitude


def exact_pixel_areas(command, first_pixel, count):
    left, left_magnitude = exact_numerators(command.x_left, command.slope_left,
                                            command.height, first_pixel, count)
    right, right_magnitude = exact_numerators(command.x_right, command.slope_right,
                                              command.height, first_pixel, count)
    denominator = left_magnitude * right_magnitude << 31
    areas = []
    for i in range(count):
        numerator = ((left[i + 1] - left[i]) * right_magnitude
                     - (right[i + 1] - right[i]) * left_magnitude)
        areas.append(Fraction(numerator, denominator))
    return areas


def exact_code(area):
    area = min(max(area, Fraction(0)), Fraction(1))
    return min(255, (512 * area.numerator + area.denominator) // (2 * area.denominator))


class DeviationError(AssertionError):
    pass


class DeviationChecker:
    def __init__(self):
        self.codes = 0
        self.one_high = 0
        self.outside = []
        self.largest_parts = 1

    def check(self, code, area, parts, where):
        self.codes += 1
        self.largest_parts = max(self.largest_parts, parts)
        exact = exact_code(area)
        if code == exact:
            return True
        clamped = min(max(area, Fraction(0)), Fraction(1))
        gap = (exact + 1) - (256 * clamped + Fraction(1, 2))
        if code == exact + 1 and gap * 65536 < DEVIATION_UNITS * parts:
            self.one_high += 1
            return True
        self.outside.append((where, code, exact, area, parts))
        return False

    def summary(self):
        return (f"{self.codes} pixel codes checked, {self.one_high} one above the exactly "
                f"rounded code, {len(self.outside)} outside the known-deviation bound")

    def require(self):
        if self.outside:
            where, code, exact, area, parts = self.outside[0]
            raise DeviationError(
                f"{len(self.outside)} pixel codes outside the known-deviation bound; first at "
                f"{where}: computed {code}, exact {exact}, area {area} ({float(area):.9f}), "
                f"{parts} parts")


# CHIP

@dataclass(slots=True)
class StripeTile:
    words: list
    segments: int
    bank: int


class Chip:
    """Records in, bitmap words out, with the counts the testbenches compare."""

    def __init__(self, check=True):
        self.decoder = Decoder()
        self.feeder = Feeder()
        self.tiles = [Tile() for _ in range(TILES)]
        self.checker = DeviationChecker()
        self.check = check
        self.buffer = [[0] * PIXELS for _ in range(ROWS)]
        self.held_area = [[Fraction(0)] * 16 for _ in range(SEGMENTS)]
        self.held_parts = [[0] * 16 for _ in range(SEGMENTS)]
        self.stripes = []
        self.segments = 0
        self.total_segments = 0

    # RECORDS AND TABLE

    def record(self, word):
        for item in self.decoder.record(word):
            if item is STRIPE_END:
                self._stripe_end()
            else:
                self._trapezoid(item)

    def table_write(self, index, value):
        command = TileCommand(kind=COMMAND_TABLE_WRITE, tag=index & 0x3F,
                              table_data=value & 0xFF)
        for tile in self.tiles:
            tile.command(command)

    def table_read(self, index):
        command = TileCommand(kind=COMMAND_TABLE_READ, tag=index & 0x3F)
        return self.tiles[0].command(command).data

    @property
    def unknown(self):
        return self.decoder.unknown

    @property
    def malformed(self):
        return self.decoder.malformed

    # ROWS AND SEGMENTS

    def _trapezoid(self, trapezoid):
        for command in self.feeder.trapezoid(trapezoid):
            self._segment(command)

    def _segment(self, command):
        self.segments += 1
        self.total_segments += 1
        segment = command.segment
        row = self.buffer[command.row]
        codes = []
        for k, tile in enumerate(self.tiles):
            result = tile.command(self.feeder.tile_command(command, k))
            for lane in range(LANES):
                pixel = 16 * segment + LANES * k + lane
                dose = (result.data >> (8 * lane)) & 0xFF
                if dose > row[pixel]:
                    row[pixel] = dose
            codes.extend(result.codes)
        if self.check:
            self._check_codes(command, codes)

    def _check_codes(self, command, codes):
        segment = command.segment
        areas = exact_pixel_areas(command, 16 * segment, 16)
        held_area = self.held_area[segment]
        held_parts = self.held_parts[segment]
        for i in range(16):
            area = areas[i]
            parts = 1
            if command.add:
                area += held_area[i]
                parts += held_parts[i]
            if command.hold:
                held_area[i] = area
                held_parts[i] = parts
            self.checker.check(codes[i], area, parts,
                               f"stripe tile {len(self.stripes)} row {command.row} "
                               f"pixel {16 * segment + i}")

    def _stripe_end(self):
        words = []
        for address in range(WORDS):
            row = self.buffer[address >> 2]
            base = 16 * (address & 3)
            word = 0
            for i in range(16):
                word |= row[base + i] << (8 * i)
            words.append(word)
        self.stripes.append(StripeTile(words, self.segments, self.feeder.bank))
        self.buffer = [[0] * PIXELS for _ in range(ROWS)]
        self.segments = 0
        self.feeder.stripe_end()
        for tile in self.tiles:
            tile.command(TileCommand(kind=COMMAND_STRIPE_END))


# REGISTERS
# The register map of each revision of the specification. Revision A is
# release 1.2; revision B adds BMP_STALLS at 0x020 and changes nothing else.

REVISIONS = ("A", "B")
REVISION = "B"
ID_VALUE = 0x52415354
COUNT_BITS = 32
COUNT_MASK = (1 << COUNT_BITS) - 1
TABLE_BASE = 0x100
TABLE_END = 0x1FC
ADDRESS_BITS = 12


@dataclass(frozen=True, slots=True)
class Register:
    name: str
    address: int
    bits: int                    # the value's width, from bit 0
    access: str                  # "RW", "RO" or "W1C"
    reset: int
    revision: str                # the first revision that has it


REGISTERS = (
    Register("CTRL", 0x000, 1, "RW", 0, "A"),
    Register("STATUS", 0x004, 2, "RO", 0, "A"),
    Register("EVENTS", 0x008, 3, "W1C", 0, "A"),
    Register("IRQ_ENABLE", 0x00C, 3, "RW", 0, "A"),
    Register("RECORD_COUNT", 0x010, 32, "RO", 0, "A"),
    Register("STRIPE_COUNT", 0x014, 32, "RO", 0, "A"),
    Register("ERROR_COUNT", 0x018, 16, "RO", 0, "A"),
    Register("ID", 0x01C, 32, "RO", ID_VALUE, "A"),
    Register("BMP_STALLS", 0x020, 32, "RO", 0, "B"),
)


def registers(revision=REVISION):
    """The registers that a revision of the specification has, by address."""
    if revision not in REVISIONS:
        raise ValueError(f"no revision {revision!r}")
    return tuple(r for r in REGISTERS if REVISIONS.index(r.revision) <= REVISIONS.index(revision))


def register_named(name, revision=REVISION):
    for register in registers(revision):
        if register.name == name:
            return register
    raise KeyError(f"revision {revision} has no register {name}")


def decode_address(address, revision=REVISION):
    """The register, the table entry index, or None for an address outside the map.

    Addresses are bytes on the 12 address bits; the two low bits do not
    select a register."""
    if not 0 <= address < (1 << ADDRESS_BITS):
        raise ValueError(f"address 0x{address:X} has more than {ADDRESS_BITS} bits")
    word = address & ~3
    for register in registers(revision):
        if register.address == word:
            return register
    if TABLE_BASE <= word <= TABLE_END:
        return (word - TABLE_BASE) // 4
    return None


def outside_response(address, revision=REVISION):
    """(data, pslverr) of a read outside the map, or None for an address in it."""
    return None if decode_address(address, revision) is not None else (0, 1)


def revision_from_probe(pslverr):
    """The revision that a read of 0x020 identifies by its error response."""
    return "A" if pslverr else "B"


# BITMAP STALLS

def bmp_stall_counts(trace, count=0):
    """BMP_STALLS on the compute side after each clk edge of a trace.

    Each item is (bmp_valid, bmp_ready, reset) for one clk cycle, as seen at
    the edge that ends it; reset is true while the compute reset holds the
    count at 0. The count grows by one in a cycle with bmp_valid at 1 and
    bmp_ready at 0, and wraps from 0xFFFFFFFF to 0. count is its value before
    the first edge (0 after a reset)."""
    counts = []
    for valid, ready, reset in trace:
        if reset:
            count = 0
        elif valid and not ready:
            count = (count + 1) & COUNT_MASK
        counts.append(count)
    return counts


def bmp_stalls(trace, count=0):
    """BMP_STALLS after the last edge of a trace (see bmp_stall_counts)."""
    counts = bmp_stall_counts(trace, count)
    return counts[-1] if counts else count & COUNT_MASK


# STATUS SNAPSHOT
# A count read is the compute-side count at a clk edge at most this many
# apb_clk and clk periods before the apb_clk edge that ends the read's setup
# phase, while both domains have been out of reset that long. After an APB
# reset the copies read 0 until the first snapshot is copied, at most
# FIRST_SNAPSHOT periods after apb_rst_n rises (specification, section
# Status snapshot).

SNAPSHOT_AGE = (12, 8)           # (apb_clk periods, clk periods)
FIRST_SNAPSHOT = (8, 4)
APB_PERIOD_NS = 20.0
CLK_PERIOD_NS = 7.142


def periods_ns(periods, apb_period=APB_PERIOD_NS, clk_period=CLK_PERIOD_NS):
    apb_periods, clk_periods = periods
    return apb_periods * apb_period + clk_periods * clk_period


# RECORD ENCODING

def encode_top(y_top, y_bottom, x_left, tag=0, continuation=0, reserved=0):
    return ((KIND_TOP << 60) | ((continuation & 1) << 59) | ((tag & 0x3F) << 53)
            | ((reserved & 0x1F) << 48) | ((y_top & 0xFFFF) << 32)
            | ((y_bottom & 0xFFFF) << 16) | (x_left & 0xFFFF))


def encode_bottom(x_right, slope_left, slope_right, reserved=0):
    return ((KIND_BOTTOM << 60) | ((reserved & 0xFFF) << 48) | ((x_right & 0xFFFF) << 32)
            | ((slope_left & 0xFFFF) << 16) | (slope_right & 0xFFFF))


def encode_trapezoid(trapezoid, reserved_top=0, reserved_bottom=0):
    return [encode_top(trapezoid.y_top, trapezoid.y_bottom, trapezoid.x_left,
                       trapezoid.tag, trapezoid.continuation, reserved_top),
            encode_bottom(trapezoid.x_right, trapezoid.slope_left, trapezoid.slope_right,
                          reserved_bottom)]


def encode_delta(height, dx_left, dx_right, dslope_left, dslope_right, continuation=0):
    return ((KIND_DELTA << 60) | ((continuation & 1) << 59) | ((height & 0x7FF) << 48)
            | ((dx_left & 0xFFF) << 36) | ((dx_right & 0xFFF) << 24)
            | ((dslope_left & 0xFFF) << 12) | (dslope_right & 0xFFF))


def encode_array(count_x, count_y, pitch_x, pitch_y, reserved=0):
    return ((KIND_ARRAY << 60) | (((count_x - 1) & 0x3F) << 54) | (((count_y - 1) & 0x3F) << 48)
            | ((pitch_x & 0xFFFF) << 32) | ((pitch_y & 0xFFFF) << 16) | (reserved & 0xFFFF))


def encode_stripe_end(reserved=0):
    return (KIND_STRIPE_END << 60) | (reserved & ((1 << 60) - 1))


def q8(value):
    """Q8.8 raw value of an exactly representable number of pixels."""
    raw = value * 256
    if raw != int(raw):
        raise ValueError(f"{value} is not a Q8.8 value")
    return int(raw)


def q14(value):
    """2.14 raw value of an exactly representable slope."""
    raw = value * 16384
    if raw != int(raw):
        raise ValueError(f"{value} is not a 2.14 slope")
    return int(raw)


def trapezoid(y_top, y_bottom, x_left, x_right, slope_left=0, slope_right=0, tag=0,
              continuation=0):
    """A trapezoid given in pixels and slopes, converted to record fields."""
    return Trapezoid(q8(y_top), q8(y_bottom), q8(x_left), q8(x_right),
                     q14(slope_left), q14(slope_right), tag, continuation)
