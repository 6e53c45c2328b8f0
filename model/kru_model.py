"""Bharal-KRU reference model"""

import math
from collections import deque, namedtuple

import fp

VECTORS = 4
TILE_LENGTH = 4096
BEAT_ELEMENTS = 16
ACCUMULATOR_BITS = 576
SEGMENT_BITS = 64
SEGMENTS = 9
FRACTION_BITS = 298
CHAIN_LIMIT = 1 << 21

# Opcodes
LOAD = 1
STORE = 2
DOT = 3
AXPY = 4
XPAY = 5
OPCODE_NAMES = {LOAD: "LOAD", STORE: "STORE", DOT: "DOT", AXPY: "AXPY", XPAY: "XPAY"}

# FLAGS register bits
FLAG_ERROR = 1 << 0
FLAG_DOT_NAN = 1 << 1
FLAG_DOT_INF = 1 << 2
FLAG_DOT_OVERFLOW = 1 << 3
FMA_FLAG_SHIFT = 4

# Raw flag word bits
RAW_NAN = 1 << 0
RAW_POS_INF = 1 << 1
RAW_NEG_INF = 1 << 2
RAW_OVERFLOW = 1 << 3
RAW_ERROR = 1 << 4

Command = namedtuple("Command", "opcode dst src keep raw reserved length scalar")
Outcome = namedtuple("Outcome", "store_beats return_beats")


def encode_command(opcode, dst=0, src=0, keep=False, raw=False, length=0, scalar=0, reserved=0):
    return (opcode << 60 | dst << 58 | src << 56 | int(keep) << 55 | int(raw) << 54
            | reserved << 45 | length << 32 | scalar)


def decode_command(word):
    return Command(
        opcode=word >> 60 & 0xF,
        dst=word >> 58 & 3,
        src=word >> 56 & 3,
        keep=bool(word >> 55 & 1),
        raw=bool(word >> 54 & 1),
        reserved=word >> 45 & 0x1FF,
        length=word >> 32 & 0x1FFF,
        scalar=word & 0xFFFFFFFF,
    )


def is_legal(command):
    if command.opcode not in OPCODE_NAMES:
        return False
    if command.length > TILE_LENGTH:
        return False
    if command.opcode != DOT and (command.keep or command.raw):
        return False
    return True


def beat_count(length):
    return math.ceil(length / BEAT_ELEMENTS)


def pack_beat(elements):
    beat = 0
    for k, element in enumerate(elements):
        beat |= element << (32 * k)
    return beat


def unpack_beat(beat):
    return [beat >> (32 * k) & 0xFFFFFFFF for k in range(BEAT_ELEMENTS)]


def product_terms(a, b):
    """Classify the FP32 product a*b as a special flag or an exact integer in units of 2^-298."""
    x = fp.decode32(a)
    y = fp.decode32(b)
    nans = (fp.QUIET_NAN, fp.SIGNALING_NAN)
    if x.kind in nans or y.kind in nans:
        return RAW_NAN, 0
    if x.kind == fp.INFINITY or y.kind == fp.INFINITY:
        if x.kind == fp.ZERO or y.kind == fp.ZERO:
            return RAW_NAN, 0
        return (RAW_NEG_INF if x.negative != y.negative else RAW_POS_INF), 0
    if x.kind == fp.ZERO or y.kind == fp.ZERO:
        return 0, 0
    magnitude = x.significand * y.significand << (x.exponent + y.exponent + FRACTION_BITS)
    return 0, -magnitude if x.negative != y.negative else magnitude


def signed_accumulator(total):
    """Reduce an exact sum to the signed value that the 576-bit accumulator holds."""
    wrapped = total & ((1 << ACCUMULATOR_BITS) - 1)
    if wrapped >> (ACCUMULATOR_BITS - 1):
        wrapped -= 1 << ACCUMULATOR_BITS
    return wrapped


def raw_segments(total):
    wrapped = total & ((1 << ACCUMULATOR_BITS) - 1)
    return [wrapped >> (SEGMENT_BITS * k) & ((1 << SEGMENT_BITS) - 1) for k in range(SEGMENTS)]


def resolve_dot(total, flags):
    """Return the FP64 pattern of a DOT from its exact sum and special flags."""
    if flags & RAW_NAN or (flags & RAW_POS_INF and flags & RAW_NEG_INF):
        return fp.FP64_QUIET_NAN
    if flags & RAW_POS_INF:
        return fp.FP64_POSITIVE_INFINITY
    if flags & RAW_NEG_INF:
        return fp.FP64_NEGATIVE_INFINITY
    return fp.fp64_from_fixed(signed_accumulator(total), -FRACTION_BITS)


class UnknownElement(Exception):
    """A command read an element that no LOAD has written since the model was built."""


class KruUnit:
    """The unit as seen at its ports and registers, one command at a time."""

    def __init__(self):
        # Tile contents are unknown until loaded, because the SRAM is not reset
        self.tile = [[None] * TILE_LENGTH for _ in range(VECTORS)]
        self.reset_core()

    def reset_core(self):
        self.chain_sum = 0
        self.chain_flags = 0
        self.chain_terms = 0
        self.flags = 0
        self.cmd_count = 0
        self.dot_count = 0
        self.error_count = 0

    def registers(self):
        return {
            "FLAGS": self.flags,
            "CMD_COUNT": self.cmd_count,
            "DOT_COUNT": self.dot_count,
            "ERROR_COUNT": self.error_count,
        }

    def read(self, vector, index):
        element = self.tile[vector][index]
        if element is None:
            raise UnknownElement("vector %d element %d read before any LOAD" % (vector, index))
        return element

    def execute(self, word, load_beats):
        """Run one command word. load_beats is a deque from which a LOAD takes its beats."""
        command = decode_command(word)
        self.cmd_count = (self.cmd_count + 1) & 0xFFFFFFFF

        # Reject illegal commands
        if not is_legal(command):
            self.flags |= FLAG_ERROR
            self.error_count = (self.error_count + 1) & 0xFFFFFFFF
            if command.opcode == DOT:
                self.dot_count = (self.dot_count + 1) & 0xFFFFFFFF
                if command.raw:
                    return Outcome([], [0] * SEGMENTS + [RAW_ERROR | RAW_NAN])
                return Outcome([], [fp.FP64_QUIET_NAN])
            return Outcome([], [])

        # Dispatch legal commands
        if command.opcode == LOAD:
            self.load(command, load_beats)
            return Outcome([], [])
        if command.opcode == STORE:
            return Outcome(self.store(command), [])
        if command.opcode == DOT:
            return Outcome([], self.dot(command))
        self.update(command)
        return Outcome([], [])

    def load(self, command, load_beats):
        vector = self.tile[command.dst]
        for b in range(beat_count(command.length)):
            if not load_beats:
                raise IndexError("LOAD needs more load beats than the stream holds")
            elements = unpack_beat(load_beats.popleft())
            for k, element in enumerate(elements):
                index = BEAT_ELEMENTS * b + k
                if index < command.length:
                    vector[index] = element

    def store(self, command):
        beats = []
        for b in range(beat_count(command.length)):
            elements = []
            for k in range(BEAT_ELEMENTS):
                index = BEAT_ELEMENTS * b + k
                elements.append(self.read(command.dst, index) if index < command.length else 0)
            beats.append(pack_beat(elements))
        return beats

    def dot(self, command):
        # Start a new chain unless keep continues the previous legal DOT
        if not command.keep:
            self.chain_sum = 0
            self.chain_flags = 0
            self.chain_terms = 0

        # Accumulate exact products and sticky specials
        for i in range(command.length):
            special, term = product_terms(self.read(command.dst, i), self.read(command.src, i))
            self.chain_flags |= special
            self.chain_sum += term

        # Count chain terms
        # Only the DOT that takes the chain past the limit sets FLAGS, so a flag cleared later in the chain stays
        # clear, while the raw overflow bit stays with every later DOT of the chain.
        self.chain_terms += command.length
        if self.chain_terms > CHAIN_LIMIT and not self.chain_flags & RAW_OVERFLOW:
            self.chain_flags |= RAW_OVERFLOW
            self.flags |= FLAG_DOT_OVERFLOW

        # Set result flags and return the chosen form
        result = resolve_dot(self.chain_sum, self.chain_flags)
        if result == fp.FP64_QUIET_NAN:
            self.flags |= FLAG_DOT_NAN
        elif result in (fp.FP64_POSITIVE_INFINITY, fp.FP64_NEGATIVE_INFINITY):
            self.flags |= FLAG_DOT_INF
        self.dot_count = (self.dot_count + 1) & 0xFFFFFFFF
        if command.raw:
            return raw_segments(self.chain_sum) + [self.chain_flags]
        return [result]

    def update(self, command):
        for i in range(command.length):
            y = self.read(command.dst, i)
            x = self.read(command.src, i)
            if command.opcode == AXPY:
                result, exceptions = fp.fma32(command.scalar, x, y)
            else:
                result, exceptions = fp.fma32(command.scalar, y, x)
            self.tile[command.dst][i] = result
            self.flags |= exceptions << FMA_FLAG_SHIFT


def run(words, load_beats, unit=None):
    """Run a command stream and return the store beats, return beats and final registers."""
    unit = unit or KruUnit()
    beats = deque(load_beats)
    store_beats = []
    return_beats = []
    for word in words:
        outcome = unit.execute(word, beats)
        store_beats += outcome.store_beats
        return_beats += outcome.return_beats
    if beats:
        raise ValueError("%d load beats left over" % len(beats))
    return store_beats, return_beats, unit.registers()
