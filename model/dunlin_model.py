#!/usr/bin/env python3
# Dunlin-FEC reference model

import argparse
import sys
from dataclasses import dataclass, field
from typing import List, Optional

CHUNK = 32
CHUNK_MASK = (1 << CHUNK) - 1
LANES = 16
SLICES = 4
SUBENCODERS = LANES // SLICES
BUS = LANES * CHUNK
SLICE_BUS = SUBENCODERS * CHUNK
FRAME_BITS = 16
FRAME_COUNT = 1 << FRAME_BITS

SC, CI, OF = 0, 1, 2
MODE_BAD = 3
MODE_NAMES = {SC: "SC", CI: "CI", OF: "OF"}


# GF(2) polynomials, bit i is the coefficient of x^i

def degree(value):
    return value.bit_length() - 1


def poly_mul(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        right >>= 1
    return product


def poly_mod(value, modulus):
    modulus_degree = degree(modulus)
    while value.bit_length() > modulus_degree:
        value ^= modulus << (value.bit_length() - 1 - modulus_degree)
    return value


# GF(2^m) arithmetic

def gf_mul(left, right, field_poly):
    return poly_mod(poly_mul(left, right), field_poly)


def gf_pow(base, exponent, field_poly):
    result = 1
    while exponent:
        if exponent & 1:
            result = gf_mul(result, base, field_poly)
        base = gf_mul(base, base, field_poly)
        exponent >>= 1
    return result


def element_order(element, field_poly):
    order, value = 1, element
    while value != 1:
        value = gf_mul(value, element, field_poly)
        order += 1
    return order


def minimal_polynomial(power, field_poly):
    # collect the conjugates of alpha^power
    conjugates = []
    value = gf_pow(0b10, power, field_poly)
    while value not in conjugates:
        conjugates.append(value)
        value = gf_mul(value, value, field_poly)

    # multiply out the product of (y + beta), coefficient k of y^k in coeffs[k]
    coeffs = [1]
    for beta in conjugates:
        shifted = [0] + coeffs
        for index, coeff in enumerate(coeffs):
            shifted[index] ^= gf_mul(coeff, beta, field_poly)
        coeffs = shifted
    if any(coeff not in (0, 1) for coeff in coeffs):
        raise ArithmeticError(f"minimal polynomial of alpha^{power} is not binary")
    return sum(coeff << index for index, coeff in enumerate(coeffs))


# Fast reduction, 16 bits a step

class Reducer:
    def __init__(self, generator):
        self.generator = generator
        self.degree = degree(generator)
        table = [0] * (1 << 16)
        for bit in range(16):
            table[1 << bit] = poly_mod(1 << (bit + self.degree), generator)
        for value in range(1, 1 << 16):
            low = value & -value
            if value != low:
                table[value] = table[low] ^ table[value ^ low]
        self.table = table

    def reduce(self, value):
        gen_degree = self.degree
        table = self.table
        while value.bit_length() > gen_degree:
            shift = max(value.bit_length() - gen_degree - 16, 0)
            top = value >> (shift + gen_degree)
            value ^= (top << (shift + gen_degree)) ^ (table[top] << shift)
        return value


# Modes

@dataclass(frozen=True)
class Mode:
    code: int
    name: str
    chunks: int
    check_bits: int
    field_poly: int
    even_factor: bool
    minimal_spec: tuple
    generator_spec: int

    @property
    def width(self):
        return CHUNK * self.chunks

    @property
    def zeros(self):
        return CHUNK - self.check_bits

    @property
    def slots(self):
        return 2 * self.chunks * self.chunks

    @property
    def payload_words(self):
        return 2 * self.chunks * (self.chunks - 1)

    @property
    def span(self):
        return 2 * CHUNK * self.chunks - self.zeros

    @property
    def natural_length(self):
        return (1 << degree(self.field_poly)) - 1


MODES = {
    SC: Mode(SC, "SC", 16, 31, 0x409, True, (0x409, 0x40F, 0x50D), 0xF1FB3335),
    CI: Mode(CI, "CI", 12, 30, 0x409, False, (0x409, 0x40F, 0x50D), 0x50A91113),
    OF: Mode(OF, "OF", 8, 28, 0x211, True, (0x211, 0x259, 0x331), 0x17A37D8B),
}


def derive_generator(mode):
    minimal = tuple(minimal_polynomial(power, mode.field_poly) for power in (1, 3, 5))
    if minimal != mode.minimal_spec:
        raise ArithmeticError(f"{mode.name}: minimal polynomials "
                              f"{[hex(m) for m in minimal]} differ from the specification")
    generator = 0b11 if mode.even_factor else 1
    for factor in minimal:
        generator = poly_mul(generator, factor)
    if generator != mode.generator_spec:
        raise ArithmeticError(f"{mode.name}: g(x) = {generator:#x} differs from the "
                              f"specification's {mode.generator_spec:#x}")
    if degree(generator) != mode.check_bits:
        raise ArithmeticError(f"{mode.name}: g(x) has degree {degree(generator)}, "
                              f"r = {mode.check_bits}")
    return generator


GENERATORS = {code: derive_generator(mode) for code, mode in MODES.items()}
REDUCERS = {code: Reducer(generator) for code, generator in GENERATORS.items()}


def mode_of(mode):
    return mode if isinstance(mode, Mode) else MODES[mode]


# Slots and bus order

def slot_position(mode, slot):
    mode = mode_of(mode)
    group, rest = divmod(slot, 2 * mode.chunks)
    chunk, parity = divmod(rest, 2)
    return group, chunk, parity


def payload_position(mode, index):
    mode = mode_of(mode)
    group, rest = divmod(index, 2 * (mode.chunks - 1))
    chunk, parity = divmod(rest, 2)
    return group, chunk, parity


def lane_row(group, lane, parity):
    return CHUNK * group + 2 * lane + parity


def row_chunks(row, count):
    return [(row >> (CHUNK * index)) & CHUNK_MASK for index in range(count)]


def join_chunks(chunks):
    return sum(chunk << (CHUNK * index) for index, chunk in enumerate(chunks))


def frame_words(mode, rows):
    mode = mode_of(mode)
    words = []
    for slot in range(mode.slots):
        group, chunk, parity = slot_position(mode, slot)
        word = 0
        for lane in range(LANES):
            row = rows[lane_row(group, lane, parity)]
            word |= ((row >> (CHUNK * chunk)) & CHUNK_MASK) << (CHUNK * lane)
        words.append(word)
    return words


def words_to_frame(mode, words):
    mode = mode_of(mode)
    chunks = [[0] * mode.chunks for _ in range(mode.width)]
    for slot, word in enumerate(words):
        group, chunk, parity = slot_position(mode, slot)
        for lane in range(LANES):
            chunks[lane_row(group, lane, parity)][chunk] = (word >> (CHUNK * lane)) & CHUNK_MASK
    return [join_chunks(row) for row in chunks]


# Codewords

def transpose(rows, width):
    text = [format(row, f"0{width}b")[::-1] for row in rows]
    return [int("".join(column)[::-1], 2) for column in zip(*text)]


def prev_columns(mode, prev_rows):
    mode = mode_of(mode)
    if prev_rows is None:
        return [0] * mode.width
    return transpose(prev_rows, mode.width)


def cross_column(mode, row, chunk):
    mode = mode_of(mode)
    if mode.code != CI:
        return row
    group, offset = divmod(row, CHUNK)
    return CHUNK * ((group + chunk) % mode.chunks) + (offset + chunk) % CHUNK


def cross_part(mode, columns, row):
    mode = mode_of(mode)
    return [(columns[cross_column(mode, row, chunk)] >> (CHUNK * chunk)) & CHUNK_MASK
            for chunk in range(mode.chunks)]


def codeword(cross, own):
    # Chunk q lands at degree 32(2C - 1 - q), so the check chunk is at degree 0.
    value = 0
    for chunk in list(cross) + list(own):
        value = (value << CHUNK) | chunk
    return value


def check_chunk(mode, cross, payload):
    mode = mode_of(mode)
    information = codeword(cross, payload)
    parity = REDUCERS[mode.code].reduce(information << mode.check_bits)
    return parity << mode.zeros


def horner_check(mode, cross, payload):
    mode = mode_of(mode)
    reducer = REDUCERS[mode.code]
    state = 0
    for chunk in range(mode.chunks):
        data = cross[chunk] << (CHUNK * (mode.chunks - 1))
        if chunk > 0:
            data ^= payload[chunk - 1]
        state = reducer.reduce((state << CHUNK) ^ (data << mode.check_bits))
    return state << mode.zeros


def encode_frame(mode, payload, prev_rows=None):
    mode = mode_of(mode)
    if len(payload) != mode.payload_words:
        raise ValueError(f"{mode.name} frame needs {mode.payload_words} payload words, "
                         f"got {len(payload)}")

    # spread the payload words over the rows
    chunks = [[0] * mode.chunks for _ in range(mode.width)]
    for index, word in enumerate(payload):
        group, chunk, parity = payload_position(mode, index)
        for lane in range(LANES):
            chunks[lane_row(group, lane, parity)][chunk] = (word >> (CHUNK * lane)) & CHUNK_MASK

    # add the check chunk of every row
    columns = prev_columns(mode, prev_rows)
    for row in range(mode.width):
        cross = cross_part(mode, columns, row)
        chunks[row][-1] = check_chunk(mode, cross, chunks[row][:-1])
    return [join_chunks(row) for row in chunks]


def syndromes(mode, rows, prev_rows=None):
    mode = mode_of(mode)
    reducer = REDUCERS[mode.code]
    columns = prev_columns(mode, prev_rows)
    return [reducer.reduce(codeword(cross_part(mode, columns, row),
                                    row_chunks(rows[row], mode.chunks)))
            for row in range(mode.width)]


# DR-1 parity-check columns

def used_degrees(mode, zeros_on_top=False):
    mode = mode_of(mode)
    top = 2 * CHUNK * mode.chunks
    if zeros_on_top:
        return list(range(mode.check_bits)) + list(range(CHUNK, top))
    return list(range(mode.zeros, top))


def dr1_check(mode, zeros_on_top=False):
    mode = mode_of(mode)
    generator = GENERATORS[mode.code]
    seen = {}
    column = 1
    used = set(used_degrees(mode, zeros_on_top))
    for position in range(max(used) + 1):
        if position in used:
            if column == 0:
                return False, f"degree {position} has a zero parity-check column"
            if column in seen:
                return False, (f"degrees {seen[column]} and {position} share the "
                               f"parity-check column {column:#x}")
            seen[column] = position
        column = poly_mod(column << 1, generator)
    return True, f"{len(seen)} distinct nonzero columns"


# SRAM words and read crossbar

def memory_word(mode, rows, slice_index, group, chunk, parity):
    word = 0
    for row_index in range(SUBENCODERS):
        row = CHUNK * group + 8 * slice_index + 2 * row_index + parity
        word |= ((rows[row] >> (CHUNK * chunk)) & CHUNK_MASK) << (CHUNK * row_index)
    return word


def memory_address(mode, group, chunk):
    return group * mode_of(mode).chunks + chunk


def read_chunk(mode, group, chunk):
    mode = mode_of(mode)
    return (group + chunk) % mode.chunks if mode.code == CI else group


def tile_cross_chunks(mode, prev_rows, group, chunk, parity):
    mode = mode_of(mode)
    if prev_rows is None:
        return [0] * LANES

    # read both words of the tile from every slice
    column_chunk = read_chunk(mode, group, chunk)
    read = [sum(memory_word(mode, prev_rows, slice_index, chunk, column_chunk, word_parity)
                << (SLICE_BUS * slice_index) for slice_index in range(SLICES))
            for word_parity in (0, 1)]

    # assemble and rotate the tile
    tile = []
    for index in range(CHUNK):
        slice_index, row_index, word_parity = index // 8, (index % 8) // 2, index % 2
        value = (read[word_parity] >> (SLICE_BUS * slice_index + CHUNK * row_index)) & CHUNK_MASK
        if mode.code == CI:
            value = ((value >> chunk) | (value << (CHUNK - chunk))) & CHUNK_MASK
        tile.append(value)

    # take column 2k + e for lane k
    lanes = []
    for lane in range(LANES):
        bit = 2 * lane + parity
        lanes.append(sum(((tile[index] >> bit) & 1) << index for index in range(CHUNK)))
    return lanes


# Client transfers

@dataclass(frozen=True)
class Transfer:
    data: int
    sof: bool = False
    cfg: bool = False

    @property
    def flags(self):
        return int(self.sof) | (int(self.cfg) << 1)

    def line(self):
        return f"{self.flags:02x}{self.data:0128x}"


# FIFO empty in the next slot that looks at the head
EMPTY = "empty"


def packet(mode_code, frame, filler=0, sof=False):
    data = (filler & ~((0xFFFF << 16) | 0x3)) | ((frame % FRAME_COUNT) << 16) | (mode_code & 0x3)
    return Transfer(data & ((1 << BUS) - 1), sof=sof, cfg=True)


def packet_fields(transfer):
    return transfer.data & 0x3, (transfer.data >> 16) & 0xFFFF


def client_frame(words):
    return [Transfer(word, sof=(index == 0)) for index, word in enumerate(words)]


def zero_fill(mode, words, first_zero):
    count = mode_of(mode).payload_words
    kept = list(words[:first_zero])
    return kept + [0] * (count - len(kept))


# Packet rules

CFG_ERROR = "cfg_error"
CFG_OVERRUN = "cfg_overrun"
NO_EFFECT = "no_effect"
ACCEPTED = "pending"


def judge_packet(mode_code, frame, next_frame, current_mode, pending):
    distance = (frame - next_frame) % FRAME_COUNT
    if mode_code == MODE_BAD:
        return CFG_ERROR
    if distance == 0 or distance >= FRAME_COUNT // 2:
        return CFG_ERROR
    if pending:
        return CFG_OVERRUN
    if mode_code == current_mode:
        return NO_EFFECT
    return ACCEPTED


# Frame sequencing

@dataclass
class CodedFrame:
    mode: int
    closing: bool
    number: Optional[int]
    payload: List[int]
    prev_zero: bool
    rows: List[int] = field(repr=False)
    underflow: bool = False
    sof_error: bool = False

    def words(self):
        return frame_words(self.mode, self.rows)

    def lines(self):
        lines = []
        for slot, word in enumerate(self.words()):
            flags = int(slot == 0) | (self.mode << 1)
            lines.append(f"{flags:02x}{word:0128x}")
        return lines

    def label(self):
        name = MODE_NAMES[self.mode]
        if self.closing:
            return f"{name} closing"
        if self.number is None:
            return f"{name} zero"
        return f"{name} #{self.number}"


@dataclass
class PacketOutcome:
    index: int
    mode: int
    frame: int
    next_frame: int
    outcome: str


class Sequencer:
    def __init__(self):
        self.mode = SC
        self.pending = None
        self.switch = False
        self.next = 0
        self.sync = False
        self.prev = None
        self.outcomes = []
        self.stream = []
        self.position = 0

    def run(self, transfers):
        self.stream = list(transfers)
        self.position = 0
        frames = []
        self._judge_packets()
        while self.position < len(self.stream):
            frames.append(self._frame())
        return frames

    def _judge_packets(self):
        while self.position < len(self.stream):
            item = self.stream[self.position]
            if item is EMPTY or not item.cfg:
                return
            mode_code, frame = packet_fields(item)
            outcome = judge_packet(mode_code, frame, self.next, self.mode,
                                   self.pending is not None)
            self.outcomes.append(PacketOutcome(self.position, mode_code, frame,
                                               self.next, outcome))
            if outcome == ACCEPTED:
                self.pending = (mode_code, frame)
            self.position += 1

    def _head(self):
        return self.stream[self.position] if self.position < len(self.stream) else None

    def _pop(self):
        self.position += 1
        self._judge_packets()

    def _commit(self):
        if self.switch:
            self.mode = self.pending[0]
            self.pending = None
            self.switch = False
            self.prev = None
            return False
        if self.pending is not None and self.next == self.pending[1]:
            self.switch = True
            return True
        return False

    def _frame(self):
        closing = self._commit()
        mode = MODES[self.mode]
        payload = [0] * mode.payload_words
        number = None
        underflow = sof_error = False

        # walk the slots of the frame
        for slot in range(mode.slots if not closing else 0):
            group, chunk, parity = slot_position(mode, slot)
            index = None
            if chunk < mode.chunks - 1:
                index = 2 * (mode.chunks - 1) * group + 2 * chunk + parity
            head = self._head()

            # hunting: take a client_sof word in payload slot 0, drop other words
            if not self.sync:
                if head is None:
                    continue
                if head is EMPTY:
                    self._pop()
                elif index == 0 and head.sof:
                    payload[0] = head.data
                    number = self.next
                    self.next = (self.next + 1) % FRAME_COUNT
                    self.sync = True
                    self._pop()
                elif not head.sof:
                    self._pop()
                continue

            # in sync: every payload slot takes the head
            if index is None:
                continue
            if head is None or head is EMPTY:
                if head is EMPTY:
                    self._pop()
                underflow = True
                self.sync = False
            elif index == 0:
                self.sync = head.sof
                sof_error = not head.sof
                if head.sof:
                    payload[0] = head.data
                    number = self.next
                    self.next = (self.next + 1) % FRAME_COUNT
                self._pop()
            elif head.sof:
                sof_error = True
                self.sync = False
            else:
                payload[index] = head.data
                self._pop()

        rows = encode_frame(mode, payload, self.prev)
        coded = CodedFrame(mode.code, closing, number, payload, self.prev is None, rows,
                           underflow, sof_error)
        self.prev = rows
        return coded


def sequence(transfers):
    sequencer = Sequencer()
    frames = sequencer.run(transfers)
    return frames, sequencer.outcomes


# Vector files

def parse_line(text):
    text = text.strip()
    if len(text) != 130:
        raise ValueError(f"line has {len(text)} hex digits, expected 130")
    return int(text[:2], 16), int(text[2:], 16)


def read_hex(path):
    lines = []
    with open(path) as handle:
        for raw in handle:
            text = raw.split("//")[0].strip()
            if text:
                lines.append(parse_line(text))
    return lines


def check_coded_lines(lines):
    problems = []
    frames = []
    position = 0
    prev = None
    prev_mode = None
    while position < len(lines):
        flags, _ = lines[position]
        mode_code = (flags >> 1) & 0x3
        if not flags & 1:
            problems.append(f"line {position}: expected coded_sof at a frame start")
            break
        if mode_code not in MODES:
            problems.append(f"line {position}: invalid mode code {mode_code}")
            break
        mode = MODES[mode_code]
        block = lines[position:position + mode.slots]
        if len(block) < mode.slots:
            problems.append(f"line {position}: {mode.name} frame cut short at {len(block)} words")
            break
        for offset, (word_flags, _) in enumerate(block):
            if word_flags != (int(offset == 0) | (mode_code << 1)):
                problems.append(f"line {position + offset}: flags {word_flags:#04x}")
        if mode_code != prev_mode:
            prev = None
        rows = words_to_frame(mode, [data for _, data in block])
        bad = [row for row, value in enumerate(syndromes(mode, rows, prev)) if value]
        if bad:
            problems.append(f"frame {len(frames)} ({mode.name}, line {position}): "
                            f"{len(bad)} rows with a nonzero syndrome, first row {bad[0]}")
        frames.append(mode.name)
        prev, prev_mode = rows, mode_code
        position += mode.slots
    return frames, problems


# Command line

def show_info():
    for mode in MODES.values():
        minimal = " ".join(f"{value:#x}" for value in mode.minimal_spec)
        print(f"{mode.name}: code {mode.code}, W {mode.width}, C {mode.chunks}, "
              f"r {mode.check_bits}, z {mode.zeros}, {mode.slots} cycles, "
              f"{mode.payload_words} payload words, span {mode.span}, "
              f"m1 m3 m5 {minimal}, g(x) {GENERATORS[mode.code]:#x}")
    return 0


def show_syndromes(path):
    frames, problems = check_coded_lines(read_hex(path))
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{path}: {len(frames)} frames ({' '.join(frames)}), {len(problems)} problems")
    return 1 if problems or not frames else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Dunlin-FEC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("info", help="print the modes and generator polynomials")
    syndrome = commands.add_parser(
        "syndrome", help="check every codeword of a coded word file (NAME_coded.hex format); "
        "the first frame and every frame after a mode change use an all-zero frame n - 1")
    syndrome.add_argument("path")
    args = parser.parse_args(argv)
    if args.command == "info":
        return show_info()
    return show_syndromes(args.path)


if __name__ == "__main__":
    sys.exit(main())
