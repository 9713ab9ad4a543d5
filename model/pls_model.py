#!/usr/bin/env python3
"""Reference model of BICHIR-PLS.

The conversions follow *BICHIR-PLS interface*, section "Pixel format rules", and are
computed in exact rational arithmetic. The store model follows the sections "Shader
request port", "Shader response port" and "Tile jobs" of the same page.
"""

import argparse
import random
import struct
import sys
from fractions import Fraction

UNORM8 = 0
SNORM8 = 1
UNORM16 = 2
FLOAT16 = 3
FLOAT32 = 4
UINT8 = 5
UINT16 = 6
UINT32 = 7
SINT8 = 8
SINT16 = 9
SINT32 = 10
R11G11B10F = 11
RGB10A2 = 12

FORMAT_NAMES = {
    UNORM8: "UNORM8",
    SNORM8: "SNORM8",
    UNORM16: "UNORM16",
    FLOAT16: "FLOAT16",
    FLOAT32: "FLOAT32",
    UINT8: "UINT8",
    UINT16: "UINT16",
    UINT32: "UINT32",
    SINT8: "SINT8",
    SINT16: "SINT16",
    SINT32: "SINT32",
    R11G11B10F: "R11G11B10F",
    RGB10A2: "RGB10A2",
}

FP32_ONE = 0x3F800000
FP32_QNAN = 0x7FC00000
FP32_INF = 0x7F800000

PIXELS = 1024
PIXEL_BYTES = 16
BUFFERS = 2
TILE_SIDE = 32


# field layout

def channel_bytes(fmt):
    if fmt in (UNORM8, SNORM8, UINT8, SINT8):
        return 1
    if fmt in (UNORM16, FLOAT16, UINT16, SINT16):
        return 2
    return 4


def channel_count(chan):
    return {0: 1, 1: 2, 2: 4}[chan]


def variable_bytes(fmt, chan):
    if fmt in (R11G11B10F, RGB10A2):
        return 4
    return channel_bytes(fmt) * channel_count(chan)


def field_width(fmt, index):
    """Width in bits of the field of channel `index`."""
    if fmt in (UNORM8, SNORM8, UINT8, SINT8):
        return 8
    if fmt in (UNORM16, FLOAT16, UINT16, SINT16):
        return 16
    if fmt in (FLOAT32, UINT32, SINT32):
        return 32
    if fmt == R11G11B10F:
        return (11, 11, 10, 0)[index]
    if fmt == RGB10A2:
        return (10, 10, 10, 2)[index]
    return 0


def packed_position(fmt, index):
    """Bit position of a channel inside the 32-bit word of a packed format."""
    if fmt == R11G11B10F:
        return (0, 11, 22, 32)[index]
    return (0, 10, 20, 30)[index]


def descriptor_valid(fmt, chan, offset):
    if fmt > RGB10A2 or chan > 2:
        return False
    if fmt in (R11G11B10F, RGB10A2) and chan != 2:
        return False
    size = variable_bytes(fmt, chan)
    return offset % size == 0 and offset + size <= PIXEL_BYTES


# exact arithmetic helpers

def round_half_even(x):
    """Nearest integer to the Fraction x, ties to even."""
    floor = x.numerator // x.denominator
    rest = x - floor
    if rest > Fraction(1, 2):
        return floor + 1
    if rest < Fraction(1, 2):
        return floor
    return floor + (floor & 1)


def floor_log2(x):
    """Largest e with 2**e <= x, for a positive Fraction x."""
    e = x.numerator.bit_length() - x.denominator.bit_length()
    while Fraction(2) ** e > x:
        e -= 1
    while Fraction(2) ** (e + 1) <= x:
        e += 1
    return e


def encode_float(x, exponent_bits, mantissa_bits):
    """Unsigned float encoding of the Fraction x >= 0, rounded to nearest even.

    A value that rounds beyond the largest finite gives infinity, and a value below
    the normal range gives a subnormal or zero.
    """
    bias = (1 << (exponent_bits - 1)) - 1
    exponent_all_ones = (1 << exponent_bits) - 1
    if x == 0:
        return 0
    e = max(floor_log2(x), 1 - bias)
    significand = round_half_even(x / Fraction(2) ** (e - mantissa_bits))
    if significand == 1 << (mantissa_bits + 1):
        significand >>= 1
        e += 1
    if significand < 1 << mantissa_bits:
        return significand
    biased = e + bias
    if biased >= exponent_all_ones:
        return exponent_all_ones << mantissa_bits
    return (biased << mantissa_bits) | (significand - (1 << mantissa_bits))


def decode_float(bits, exponent_bits, mantissa_bits):
    """('nan' | 'inf' | 'finite', magnitude Fraction) of an unsigned float encoding."""
    bias = (1 << (exponent_bits - 1)) - 1
    exponent = (bits >> mantissa_bits) & ((1 << exponent_bits) - 1)
    mantissa = bits & ((1 << mantissa_bits) - 1)
    if exponent == (1 << exponent_bits) - 1:
        return ("nan" if mantissa else "inf"), None
    if exponent == 0:
        return "finite", Fraction(mantissa) * Fraction(2) ** (1 - bias - mantissa_bits)
    significand = mantissa | (1 << mantissa_bits)
    return "finite", Fraction(significand) * Fraction(2) ** (exponent - bias - mantissa_bits)


def fp32_decode(bits):
    """(kind, sign, magnitude) of an FP32 bit pattern; subnormals at their value."""
    kind, magnitude = decode_float(bits & 0x7FFFFFFF, 8, 23)
    return kind, (bits >> 31) & 1, magnitude


def fp32_encode(sign, magnitude):
    """FP32 bits of sign and a Fraction magnitude, rounded to nearest even."""
    return (sign << 31) | encode_float(magnitude, 8, 23)


def fp32_from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# pack: shader value to stored field

def pack_unorm(value, width):
    kind, sign, magnitude = fp32_decode(value)
    if kind == "nan" or sign:
        return 0
    if kind == "inf" or magnitude >= 1:
        return (1 << width) - 1
    return round_half_even(magnitude * ((1 << width) - 1))


def pack_snorm8(value):
    kind, sign, magnitude = fp32_decode(value)
    if kind == "nan":
        return 0
    if kind == "inf" or magnitude >= 1:
        magnitude = Fraction(1)
    level = round_half_even(magnitude * 127)
    if sign:
        level = -level
    return level & 0xFF


def pack_float16(value):
    kind, sign, magnitude = fp32_decode(value)
    if kind == "nan":
        return 0x7E00
    if kind == "inf":
        return (sign << 15) | 0x7C00
    return (sign << 15) | encode_float(magnitude, 5, 10)


def pack_small_float(value, mantissa_bits):
    kind, sign, magnitude = fp32_decode(value)
    if kind == "nan":
        return 0x3F << (mantissa_bits - 1)
    if sign:
        return 0
    if kind == "inf":
        return 0x1F << mantissa_bits
    return encode_float(magnitude, 5, mantissa_bits)


def pack_uint(value, width):
    return min(value & 0xFFFFFFFF, (1 << width) - 1)


def pack_sint(value, width):
    number = to_signed(value, 32)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, number)) & ((1 << width) - 1)


def pack(fmt, index, value):
    """Stored field of one channel, right-aligned, for the 32-bit shader value."""
    value &= 0xFFFFFFFF
    if fmt == UNORM8:
        return pack_unorm(value, 8)
    if fmt == SNORM8:
        return pack_snorm8(value)
    if fmt == UNORM16:
        return pack_unorm(value, 16)
    if fmt == FLOAT16:
        return pack_float16(value)
    if fmt in (FLOAT32, UINT32, SINT32):
        return value
    if fmt == UINT8:
        return pack_uint(value, 8)
    if fmt == UINT16:
        return pack_uint(value, 16)
    if fmt == SINT8:
        return pack_sint(value, 8)
    if fmt == SINT16:
        return pack_sint(value, 16)
    if fmt == R11G11B10F:
        if index == 3:
            return 0
        return pack_small_float(value, 6 if index < 2 else 5)
    if fmt == RGB10A2:
        return pack_unorm(value, 2 if index == 3 else 10)
    return 0


# unpack: stored field to shader value

def unpack_unorm(code, width):
    return fp32_encode(0, Fraction(code, (1 << width) - 1))


def unpack_snorm8(code):
    level = to_signed(code, 8)
    if level == -128:
        level = -127
    return fp32_encode(1 if level < 0 else 0, Fraction(abs(level), 127))


def unpack_float(code, sign, mantissa_bits):
    kind, magnitude = decode_float(code, 5, mantissa_bits)
    if kind == "nan":
        return FP32_QNAN
    if kind == "inf":
        return (sign << 31) | FP32_INF
    return fp32_encode(sign, magnitude)


def unpack(fmt, index, field):
    """32-bit shader value of one channel from its right-aligned field."""
    width = field_width(fmt, index)
    code = field & ((1 << width) - 1)
    if fmt == UNORM8:
        return unpack_unorm(code, 8)
    if fmt == SNORM8:
        return unpack_snorm8(code)
    if fmt == UNORM16:
        return unpack_unorm(code, 16)
    if fmt == FLOAT16:
        return unpack_float(code & 0x7FFF, code >> 15, 10)
    if fmt in (FLOAT32, UINT32, SINT32, UINT8, UINT16):
        return code
    if fmt in (SINT8, SINT16):
        return to_signed(code, width) & 0xFFFFFFFF
    if fmt == R11G11B10F:
        if index == 3:
            return FP32_ONE
        return unpack_float(code, 0, 6 if index < 2 else 5)
    if fmt == RGB10A2:
        return unpack_unorm(code, width)
    return 0


# variable access on a 16-byte pixel

def read_variable(pixel, fmt, chan, offset):
    """The four 32-bit channels that a shader read of the variable returns."""
    channels = [0, 0, 0, 0]
    if fmt in (R11G11B10F, RGB10A2):
        word = int.from_bytes(pixel[offset:offset + 4], "little")
        for index in range(4):
            width = field_width(fmt, index)
            field = (word >> packed_position(fmt, index)) & ((1 << width) - 1)
            channels[index] = unpack(fmt, index, field)
        return channels
    size = channel_bytes(fmt)
    for index in range(channel_count(chan)):
        start = offset + index * size
        field = int.from_bytes(pixel[start:start + size], "little")
        channels[index] = unpack(fmt, index, field)
    return channels


def write_variable(pixel, fmt, chan, offset, channels):
    """Write the variable of the pixel (a bytearray) from four 32-bit channels."""
    if fmt in (R11G11B10F, RGB10A2):
        word = 0
        for index in range(4):
            word |= pack(fmt, index, channels[index]) << packed_position(fmt, index)
        pixel[offset:offset + 4] = (word & 0xFFFFFFFF).to_bytes(4, "little")
        return
    size = channel_bytes(fmt)
    for index in range(channel_count(chan)):
        start = offset + index * size
        pixel[start:start + size] = pack(fmt, index, channels[index]).to_bytes(size, "little")


# port-level store model

def quad_pixel(quad, lane):
    x = 2 * (quad & 0xF) + (lane & 1)
    y = 2 * (quad >> 4) + (lane >> 1)
    return y * TILE_SIDE + x


class Descriptor:
    def __init__(self, fmt=0, chan=0, offset=0, valid=False):
        self.fmt = fmt
        self.chan = chan
        self.offset = offset
        self.valid = valid

    @classmethod
    def from_register(cls, word):
        return cls(word & 0xF, (word >> 4) & 0x3, (word >> 8) & 0xF, bool(word >> 31))


class PixelStore:
    """Two tile buffers of 1,024 pixels of 16 bytes."""

    def __init__(self):
        self.buffers = [[bytearray(PIXEL_BYTES) for _ in range(PIXELS)] for _ in range(BUFFERS)]

    def shader_write(self, buffer, quad, coverage, descriptor, data):
        """data[lane][channel] of 32 bits. Returns (err, response data)."""
        zero = [[0] * 4 for _ in range(4)]
        if not descriptor.valid:
            return True, zero
        for lane in range(4):
            if coverage >> lane & 1:
                pixel = self.buffers[buffer][quad_pixel(quad, lane)]
                write_variable(pixel, descriptor.fmt, descriptor.chan, descriptor.offset, data[lane])
        return False, zero

    def shader_read(self, buffer, quad, coverage, descriptor):
        """Returns (err, data[lane][channel])."""
        data = [[0] * 4 for _ in range(4)]
        if not descriptor.valid:
            return True, data
        for lane in range(4):
            if coverage >> lane & 1:
                pixel = self.buffers[buffer][quad_pixel(quad, lane)]
                data[lane] = read_variable(pixel, descriptor.fmt, descriptor.chan, descriptor.offset)
        return False, data

    def tile_store(self, buffer, memory, base, pitch, whole, descriptor=None,
                   surface_fmt=0, surface_chan=0):
        """Write the buffer to the surface in memory (a dict of byte address to byte)."""
        bpp = PIXEL_BYTES if whole else variable_bytes(surface_fmt, surface_chan)
        for y in range(TILE_SIDE):
            for x in range(TILE_SIDE):
                pixel = self.buffers[buffer][y * TILE_SIDE + x]
                if whole:
                    surface = bytes(pixel)
                else:
                    channels = read_variable(pixel, descriptor.fmt, descriptor.chan,
                                             descriptor.offset)
                    surface = bytearray(bpp)
                    write_variable(surface, surface_fmt, surface_chan, 0, channels)
                address = base + y * pitch + x * bpp
                for number, byte in enumerate(surface):
                    memory[address + number] = byte

    def tile_load(self, buffer, memory, base, pitch, whole, descriptor=None,
                  surface_fmt=0, surface_chan=0):
        """Fill the buffer from the surface in memory; absent bytes read as 0."""
        bpp = PIXEL_BYTES if whole else variable_bytes(surface_fmt, surface_chan)
        for y in range(TILE_SIDE):
            for x in range(TILE_SIDE):
                address = base + y * pitch + x * bpp
                surface = bytes(memory.get(address + number, 0) for number in range(bpp))
                pixel = self.buffers[buffer][y * TILE_SIDE + x]
                if whole:
                    pixel[:] = surface
                else:
                    channels = read_variable(surface, surface_fmt, surface_chan, 0)
                    write_variable(pixel, descriptor.fmt, descriptor.chan, descriptor.offset,
                                   channels)


# self-test

HAND_CHECKED = [
    ("unpack", UNORM8, 0, 0x01, 0x3B808081),
    ("unpack", UNORM8, 0, 0xFF, 0x3F800000),
    ("unpack", UNORM8, 0, 0x80, 0x3F008081),
    ("unpack", SNORM8, 0, 0x80, 0xBF800000),
    ("unpack", SNORM8, 0, 0x81, 0xBF800000),
    ("unpack", SNORM8, 0, 0x7F, 0x3F800000),
    ("unpack", SNORM8, 0, 0x01, 0x3C010204),
    ("unpack", UNORM16, 0, 0x0001, 0x37800080),
    ("unpack", RGB10A2, 0, 0x001, 0x3A802008),
    ("unpack", RGB10A2, 3, 0x1, 0x3EAAAAAB),
    ("unpack", RGB10A2, 3, 0x2, 0x3F2AAAAB),
    ("unpack", FLOAT16, 0, 0x3C00, 0x3F800000),
    ("unpack", FLOAT16, 0, 0x0001, 0x33800000),
    ("unpack", FLOAT16, 0, 0x8000, 0x80000000),
    ("unpack", FLOAT16, 0, 0xFC00, 0xFF800000),
    ("unpack", FLOAT16, 0, 0xFE01, 0x7FC00000),
    ("unpack", FLOAT16, 0, 0x7BFF, 0x477FE000),
    ("unpack", R11G11B10F, 0, 0x3C0, 0x3F800000),
    ("unpack", R11G11B10F, 2, 0x1E0, 0x3F800000),
    ("unpack", R11G11B10F, 0, 0x001, 0x35800000),
    ("unpack", R11G11B10F, 2, 0x3E1, 0x7FC00000),
    ("unpack", R11G11B10F, 3, 0x000, 0x3F800000),
    ("unpack", SINT8, 0, 0x80, 0xFFFFFF80),
    ("unpack", SINT16, 0, 0x8001, 0xFFFF8001),
    ("unpack", UINT8, 0, 0xFFFFFF80, 0x00000080),
    ("unpack", 13, 0, 0x12345678, 0x00000000),
    ("pack", FLOAT16, 0, 0x477FF000, 0x7C00),
    ("pack", FLOAT16, 0, 0x477FEFFF, 0x7BFF),
    ("pack", FLOAT16, 0, 0xC77FF000, 0xFC00),
    ("pack", FLOAT16, 0, 0x33000000, 0x0000),
    ("pack", FLOAT16, 0, 0x33000001, 0x0001),
    ("pack", FLOAT16, 0, 0x33C00000, 0x0002),
    ("pack", FLOAT16, 0, 0x387FC000, 0x03FF),
    ("pack", FLOAT16, 0, 0x387FE000, 0x0400),
    ("pack", FLOAT16, 0, 0xFFC00001, 0x7E00),
    ("pack", FLOAT16, 0, 0x80000001, 0x8000),
    ("pack", UNORM8, 0, 0x3F000000, 0x80),
    ("pack", UNORM8, 0, 0x3EFFFFFF, 0x7F),
    ("pack", UNORM8, 0, 0x3F800000, 0xFF),
    ("pack", UNORM8, 0, 0xBF800000, 0x00),
    ("pack", UNORM8, 0, 0x7FC00000, 0x00),
    ("pack", UNORM16, 0, 0x3F000000, 0x8000),
    ("pack", SNORM8, 0, 0xBF800000, 0x81),
    ("pack", SNORM8, 0, 0xC0000000, 0x81),
    ("pack", SNORM8, 0, 0x3F000000, 0x40),
    ("pack", SNORM8, 0, 0xBF000000, 0xC0),
    ("pack", SNORM8, 0, 0x80000000, 0x00),
    ("pack", R11G11B10F, 0, 0x3F800000, 0x3C0),
    ("pack", R11G11B10F, 2, 0x3F800000, 0x1E0),
    ("pack", R11G11B10F, 0, 0x477EFFFF, 0x7BF),
    ("pack", R11G11B10F, 0, 0x477F0000, 0x7C0),
    ("pack", R11G11B10F, 2, 0x477DFFFF, 0x3DF),
    ("pack", R11G11B10F, 2, 0x477E0000, 0x3E0),
    ("pack", R11G11B10F, 1, 0xBF800000, 0x000),
    ("pack", R11G11B10F, 1, 0x7FC00000, 0x7E0),
    ("pack", R11G11B10F, 2, 0xFFC00000, 0x3F0),
    ("pack", R11G11B10F, 3, 0x3F800000, 0x000),
    ("pack", RGB10A2, 3, 0x3F000000, 0x2),
    ("pack", RGB10A2, 0, 0x3F000000, 0x200),
    ("pack", UINT8, 0, 0x00000100, 0xFF),
    ("pack", SINT8, 0, 0xFFFFFF7F, 0x80),
    ("pack", SINT16, 0, 0x00008000, 0x7FFF),
    ("pack", SINT16, 0, 0xFFFFFFFF, 0xFFFF),
    ("pack", 15, 0, 0x3F800000, 0x0),
]


def check_hand_values():
    failures = 0
    for direction, fmt, index, given, expected in HAND_CHECKED:
        function = pack if direction == "pack" else unpack
        result = function(fmt, index, given)
        if result != expected:
            print(f"{direction} {FORMAT_NAMES.get(fmt, fmt)} index {index} of {given:#x}: "
                  f"{result:#x}, expected {expected:#x}")
            failures += 1
    return failures, len(HAND_CHECKED)


def check_round_trips():
    """pack(unpack(c)) gives c back for every code of the formats with a unique code."""
    failures = 0
    checks = 0
    cases = [(UNORM8, 0, 8), (SNORM8, 0, 8), (RGB10A2, 0, 10), (RGB10A2, 3, 2),
             (FLOAT16, 0, 16), (R11G11B10F, 0, 11), (R11G11B10F, 2, 10)]
    for fmt, index, width in cases:
        for code in range(1 << width):
            expected = code
            if fmt == SNORM8 and code == 0x80:
                expected = 0x81
            if fmt == FLOAT16 and (code & 0x7C00) == 0x7C00 and code & 0x3FF:
                expected = 0x7E00
            if fmt == R11G11B10F and code >> (width - 5) == 0x1F and code & ((1 << (width - 5)) - 1):
                expected = 0x1F << (width - 5) | 1 << (width - 6)
            checks += 1
            if pack(fmt, index, unpack(fmt, index, code)) != expected:
                print(f"round trip {FORMAT_NAMES[fmt]} index {index} code {code:#x} fails")
                failures += 1
    for code in range(0, 1 << 16, 7):
        checks += 1
        if pack(UNORM16, 0, unpack(UNORM16, 0, code)) != code:
            print(f"round trip UNORM16 code {code:#x} fails")
            failures += 1
    return failures, checks


def check_against_host(seed=1):
    """Compare FP16 and normalized conversions with the host's IEEE arithmetic."""
    failures = 0
    checks = 0
    generator = random.Random(seed)
    for _ in range(20000):
        bits = generator.getrandbits(32)
        if generator.random() < 0.7:
            bits = (bits & 0x807FFFFF) | (generator.randrange(90, 150) << 23)
        kind, _, _ = fp32_decode(bits)
        if kind == "nan":
            continue
        single = fp32_to_float(bits)
        try:
            half = struct.unpack("<H", struct.pack("<e", single))[0]
        except OverflowError:
            half = 0x7C00 | (bits >> 31) << 15
        checks += 1
        if pack(FLOAT16, 0, bits) != half:
            print(f"FLOAT16 pack of {bits:#010x}: {pack(FLOAT16, 0, bits):#06x}, host {half:#06x}")
            failures += 1
    for code in range(1 << 16):
        if (code & 0x7C00) == 0x7C00 and code & 0x3FF:
            continue
        checks += 1
        single = struct.unpack("<e", struct.pack("<H", code))[0]
        if unpack(FLOAT16, 0, code) != fp32_from_float(single):
            print(f"FLOAT16 unpack of {code:#06x} differs from the host")
            failures += 1

    # a double quotient rounds to the same FP32 here, because c / (2^n - 1) never
    # comes within 2^-53 of an FP32 tie
    for fmt, index, width in ((UNORM8, 0, 8), (UNORM16, 0, 16), (RGB10A2, 1, 10), (RGB10A2, 3, 2)):
        for code in range(1 << width):
            checks += 1
            if unpack(fmt, index, code) != fp32_from_float(code / ((1 << width) - 1)):
                print(f"{FORMAT_NAMES[fmt]} unpack of {code:#x} differs from the host")
                failures += 1
    for code in range(256):
        checks += 1
        level = max(to_signed(code, 8), -127)
        if unpack(SNORM8, 0, code) != fp32_from_float(level / 127):
            print(f"SNORM8 unpack of {code:#x} differs from the host")
            failures += 1
    return failures, checks


def check_store():
    """A shader write and read and a tile store and load through a surface."""
    failures = 0
    store = PixelStore()
    memory = {}
    rgba = Descriptor(UNORM8, 2, 4, True)
    half = Descriptor(FLOAT16, 1, 0, True)
    data = [[fp32_from_float(0.25 * lane), fp32_from_float(0.5), FP32_ONE, 0] for lane in range(4)]
    err, _ = store.shader_write(0, 0x21, 0b1011, rgba, data)
    failures += err
    err, result = store.shader_read(0, 0x21, 0b1111, rgba)
    expected = [[unpack(UNORM8, 0, pack(UNORM8, 0, value)) for value in data[lane]] for lane in range(4)]
    expected[2] = [0, 0, 0, 0]
    failures += err or result != expected
    err, result = store.shader_read(0, 0x21, 0b1111, Descriptor(UNORM8, 2, 4, False))
    failures += not err or any(any(lane) for lane in result)
    store.shader_write(0, 0x21, 0b0001, half, [[fp32_from_float(-2.0), FP32_QNAN | 5, 0, 0]] * 4)
    pixel = store.buffers[0][quad_pixel(0x21, 0)]
    failures += bytes(pixel[0:4]) != bytes([0x00, 0xC0, 0x00, 0x7E])
    failures += pixel[4:8] != bytes([0, 0x80, 0xFF, 0])
    store.tile_store(0, memory, 0x1000, 0x100, False, rgba, R11G11B10F, 2)
    address = 0x1000 + 4 * 0x100 + 3 * 4
    word = int.from_bytes(bytes(memory[address + n] for n in range(4)), "little")
    failures += word != (0x340 | 0x380 << 11 | 0x1E0 << 22)
    store.tile_load(1, memory, 0x1000, 0x100, False, Descriptor(FLOAT16, 2, 8, True), R11G11B10F, 2)
    failures += store.buffers[1][4 * 32 + 3][8:16] != bytes([0, 0x34, 0, 0x38, 0, 0x3C, 0, 0x3C])
    failures += store.buffers[1][0][8:16] != bytes([0, 0, 0, 0, 0, 0, 0, 0x3C])
    store.tile_store(0, memory, 0x8000, 16 * 32, True)
    store.tile_load(1, memory, 0x8000, 16 * 32, True)
    failures += store.buffers[1] != store.buffers[0]
    if failures:
        print("store model check fails")
    return int(failures), 8


def self_test():
    total_failures = 0
    total_checks = 0
    for check in (check_hand_values, check_round_trips, check_against_host, check_store):
        failures, checks = check()
        total_failures += failures
        total_checks += checks
    print(f"model: {total_checks - total_failures} passed, {total_failures} failed")
    return 1 if total_failures else 0


def main():
    parser = argparse.ArgumentParser(description="BICHIR-PLS reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--pack", nargs=3, metavar=("FMT", "INDEX", "VALUE"),
                        help="print the field of a shader value (hex)")
    parser.add_argument("--unpack", nargs=3, metavar=("FMT", "INDEX", "FIELD"),
                        help="print the shader value of a field (hex)")
    arguments = parser.parse_args()
    if arguments.pack:
        fmt, index, value = (int(text, 0) for text in arguments.pack)
        print(f"{pack(fmt, index, value):08x}")
    if arguments.unpack:
        fmt, index, field = (int(text, 0) for text in arguments.unpack)
        print(f"{unpack(fmt, index, field):08x}")
    if arguments.self_test:
        return self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
