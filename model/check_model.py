#!/usr/bin/env python3
# Dunlin-FEC model self-checks

import os
import random
import sys
import time
import traceback
from dataclasses import replace

# Report a model that cannot load as a failure, not as a crash.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
try:
    import dunlin_model as fec
    import gen_cases
except Exception as error:
    traceback.print_exc()
    print(f"FAIL import: {error}")
    print("0 passed, 1 failed")
    sys.exit(1)

CHECKS = []
TIME_LIMIT = 30


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def random_payload(rng, mode):
    return [rng.getrandbits(fec.BUS) for _ in range(fec.MODES[mode].payload_words)]


# Codes

@check
def field_polynomials():
    for poly in (0x409, 0x211):
        order = fec.element_order(0b10, poly)
        expect(order == (1 << fec.degree(poly)) - 1, f"alpha has order {order} in {poly:#x}")
    return "x^10 + x^3 + 1 and x^9 + x^4 + 1 are primitive"


@check
def generator_polynomials():
    for mode in fec.MODES.values():
        expect(fec.derive_generator(mode) == mode.generator_spec, f"{mode.name} g(x)")

    # see a wrong table value rejected
    wrong = replace(fec.MODES[fec.SC], generator_spec=0xF1FB3337)
    try:
        fec.derive_generator(wrong)
    except ArithmeticError:
        pass
    else:
        raise AssertionError("a wrong g(x) was accepted")
    return ", ".join(f"{mode.name} {fec.GENERATORS[code]:#x}" for code, mode in fec.MODES.items())


@check
def mode_table():
    table = {
        fec.SC: (512, 512, 480, 6.67, 1023, 510.0),
        fec.CI: (384, 288, 264, 9.09, 766, 498.7),
        fec.OF: (256, 128, 112, 14.29, 508, 476.0),
    }
    for code, (width, cycles, payload, overhead, span, rate) in table.items():
        mode = fec.MODES[code]
        expect(mode.width == width, f"{mode.name} W")
        expect(mode.slots == width * width // 512 == cycles, f"{mode.name} cycles")
        expect(mode.payload_words == payload, f"{mode.name} payload words")
        expect(round(100 * (cycles / payload - 1), 2) == overhead, f"{mode.name} overhead")
        expect(mode.span == span <= mode.natural_length, f"{mode.name} span")
        expect(round(544 * payload / cycles, 1) == rate, f"{mode.name} payload rate")
    return "W, cycles, payload words, overhead, span and payload rate agree"


@check
def dr1_distinct_columns():
    for mode in fec.MODES.values():
        passed, detail = fec.dr1_check(mode)
        expect(passed, f"{mode.name}: {detail}")
    return "every used degree has its own nonzero parity-check column in SC, CI and OF"


@check
def dr1_zeros_on_top():
    results = {}
    for mode in fec.MODES.values():
        passed, detail = fec.dr1_check(mode, zeros_on_top=True)
        results[mode.name] = (passed, detail)
        print(f"    zeros on top, {mode.name}: {'passes' if passed else 'fails'} ({detail})")

    # CI is shortened to 768 of 1023, so even that layout keeps the columns distinct
    expect(not results["SC"][0] and not results["OF"][0], "SC and OF must fail")
    expect(results["CI"][0], "CI has no repeated column below degree 1023")
    return "fails for SC and OF as expected, CI holds because of its shortening"


# Encoding and syndromes

@check
def encode_and_syndromes():
    rng = random.Random(11)
    for code, mode in fec.MODES.items():
        prev = None
        for _ in range(3):
            rows = fec.encode_frame(mode, random_payload(rng, code), prev)
            expect(not any(fec.syndromes(mode, rows, prev)), f"{mode.name} nonzero syndrome")
            zero_mask = (1 << mode.zeros) - 1
            expect(all((fec.row_chunks(row, mode.chunks)[-1] & zero_mask) == 0 for row in rows),
                   f"{mode.name} fixed zeros are set")
            prev = rows
    return "three chained frames a mode have all-zero syndromes and fixed zeros"


@check
def syndrome_flags_one_flipped_bit():
    rng = random.Random(12)
    flips = 0
    for code, mode in fec.MODES.items():
        prev = fec.encode_frame(mode, random_payload(rng, code))
        rows = fec.encode_frame(mode, random_payload(rng, code), prev)
        last = (mode.chunks - 1) * fec.CHUNK
        positions = [0, last, last + mode.zeros, mode.width - 1] + \
                    [rng.randrange(mode.width) for _ in range(4)]
        for column in positions:
            row = rng.randrange(mode.width)
            bad = list(rows)
            bad[row] ^= 1 << column
            expect(fec.syndromes(mode, bad, prev)[row] != 0,
                   f"{mode.name} flip at row {row} column {column} not seen")
            flips += 1

        # flip a bit of frame n - 1, seen in the row that holds it in its cross part
        bad_prev = list(prev)
        bad_prev[rng.randrange(mode.width)] ^= 1 << rng.randrange(mode.width)
        expect(sum(1 for value in fec.syndromes(mode, rows, bad_prev) if value) == 1,
               f"{mode.name} flip in frame n - 1 not seen in exactly one row")
        flips += 1

    # flip every bit of one OF row in turn
    mode = fec.MODES[fec.OF]
    rows = fec.encode_frame(mode, random_payload(rng, fec.OF))
    for column in range(mode.width):
        bad = list(rows)
        bad[5] ^= 1 << column
        expect(fec.syndromes(mode, bad)[5] != 0, f"OF flip at column {column} not seen")
        flips += 1
    return f"{flips} single-bit flips, each gives a nonzero syndrome"


@check
def cross_parts_cover_frame_once():
    for mode in fec.MODES.values():
        for chunk in range(mode.chunks):
            columns = {fec.cross_column(mode, row, chunk) for row in range(mode.width)}
            expect(len(columns) == mode.width, f"{mode.name} chunk {chunk} repeats a column")
    return "for every row group each column is read by exactly one row"


@check
def bus_order():
    rng = random.Random(13)
    for code, mode in fec.MODES.items():
        payload_slots = [fec.slot_position(mode, slot) for slot in range(mode.slots)
                         if fec.slot_position(mode, slot)[1] < mode.chunks - 1]
        expect(len(payload_slots) == mode.payload_words, f"{mode.name} payload slot count")
        for index, position in enumerate(payload_slots):
            expect(fec.payload_position(mode, index) == position,
                   f"{mode.name} payload slot {index}")
        rows = fec.encode_frame(mode, random_payload(rng, code))
        expect(fec.words_to_frame(mode, fec.frame_words(mode, rows)) == rows,
               f"{mode.name} word round trip")

        # check payload word j against lane k of its slot
        payload = random_payload(rng, code)
        words = fec.frame_words(mode, fec.encode_frame(mode, payload))
        for index, word in enumerate(payload):
            group, chunk, parity = fec.payload_position(mode, index)
            slot = 2 * mode.chunks * group + 2 * chunk + parity
            expect(words[slot] == word, f"{mode.name} payload word {index} not in slot {slot}")
    return "payload word j fills payload slot j, lane k carries row 32m + 2k + e"


@check
def tile_path_and_horner():
    rng = random.Random(14)
    for code, mode in fec.MODES.items():
        prev = fec.encode_frame(mode, random_payload(rng, code))
        rows = fec.encode_frame(mode, random_payload(rng, code), prev)
        columns = fec.prev_columns(mode, prev)
        for slot in range(mode.slots):
            group, chunk, parity = fec.slot_position(mode, slot)
            lanes = fec.tile_cross_chunks(mode, prev, group, chunk, parity)
            for lane in range(fec.LANES):
                row = fec.lane_row(group, lane, parity)
                cross = fec.cross_part(mode, columns, row)
                expect(lanes[lane] == cross[chunk],
                       f"{mode.name} slot {slot} lane {lane}: tile path differs")
        for row in range(mode.width):
            cross = fec.cross_part(mode, columns, row)
            chunks = fec.row_chunks(rows[row], mode.chunks)
            expect(fec.horner_check(mode, cross, chunks[:-1]) == chunks[-1],
                   f"{mode.name} row {row}: Horner check chunk differs")
    return "SRAM words, tile rotation and the 64-bit Horner step match the frame encoder"


@check
def last_check_word_first_read():
    expected = {fec.SC: 505, fec.CI: 17, fec.OF: 121}
    for code, mode in fec.MODES.items():
        last = mode.chunks - 1
        slots = [slot for slot in range(mode.slots)
                 if fec.slot_position(mode, slot)[1] == last
                 and fec.read_chunk(mode, fec.slot_position(mode, slot)[0], last) == last]
        expect(min(slots) - 5 == expected[code], f"{mode.name} first read at F + {min(slots) - 5}")
        expect(fec.memory_address(mode, last, last) == mode.chunks * mode.chunks - 1,
               f"{mode.name} address")
    return "first reads at F + 505, F + 17 and F + 121"


# Packets and sequencing

@check
def packet_rules():
    cases = [
        ((fec.MODE_BAD, 5, 0, fec.SC, True), fec.CFG_ERROR),
        ((fec.CI, 5, 5, fec.SC, False), fec.CFG_ERROR),
        ((fec.CI, 4, 5, fec.SC, False), fec.CFG_ERROR),
        ((fec.CI, 5 + 32768, 5, fec.SC, False), fec.CFG_ERROR),
        ((fec.CI, 5 + 32767, 5, fec.SC, False), fec.ACCEPTED),
        ((fec.CI, 0, 65535, fec.SC, False), fec.ACCEPTED),
        ((fec.CI, 6, 5, fec.SC, True), fec.CFG_OVERRUN),
        ((fec.SC, 6, 5, fec.SC, True), fec.CFG_OVERRUN),
        ((fec.SC, 6, 5, fec.SC, False), fec.NO_EFFECT),
        ((fec.OF, 6, 5, fec.CI, False), fec.ACCEPTED),
    ]
    for arguments, outcome in cases:
        got = fec.judge_packet(*arguments)
        expect(got == outcome, f"judge_packet{arguments} = {got}, expected {outcome}")
    return f"{len(cases)} outcomes, including wrap and order of the rules"


def of_frames(rng, count):
    return [fec.client_frame(random_payload(rng, fec.OF)) for _ in range(count)]


def labels(frames):
    return [frame.label() for frame in frames]


@check
def mode_change_sequence():
    rng = random.Random(15)
    frames = of_frames(rng, 3)
    sc_frame = [fec.Transfer(rng.getrandbits(fec.BUS), sof=index == 0) for index in range(480)]
    ci_words = random_payload(rng, fec.CI)

    # change to OF for frame 1, a second packet while pending, then CI for frame 4
    stream = [fec.packet(fec.OF, 1)] + sc_frame + [fec.packet(fec.CI, 2)] + frames[0]
    stream += frames[1] + [fec.packet(fec.CI, 4, filler=rng.getrandbits(fec.BUS), sof=True)]
    stream += frames[2] + fec.client_frame(ci_words)
    coded, outcomes = fec.sequence(stream)
    expect([item.outcome for item in outcomes] ==
           [fec.ACCEPTED, fec.CFG_OVERRUN, fec.ACCEPTED], f"outcomes {outcomes}")
    expect(labels(coded) == ["SC #0", "SC closing", "OF #1", "OF #2", "OF #3", "OF closing",
                             "CI #4"], f"frames {labels(coded)}")

    # closing frame carries zero payload over the last frame of the old mode
    closing = coded[5]
    expect(not any(closing.payload) and not closing.prev_zero, "closing frame content")
    expect(closing.rows == fec.encode_frame(fec.OF, [0] * 112, coded[4].rows),
           "closing frame encoding")
    expect(coded[6].prev_zero and coded[6].rows == fec.encode_frame(fec.CI, ci_words),
           "first CI frame must use an all-zero frame n - 1")
    return "SC, OF, CI with closing frames, zero cross after each change"


@check
def rejected_packets():
    rng = random.Random(16)
    frames = of_frames(rng, 4)
    sc_frame = [fec.Transfer(rng.getrandbits(fec.BUS), sof=index == 0) for index in range(480)]

    # packet inside frame N - 1 and packet right after it are too near
    stream = sc_frame[:10] + [fec.packet(fec.OF, 1)] + sc_frame[10:] + [fec.packet(fec.OF, 1)]
    stream += [fec.Transfer(word.data, sof=word.sof) for word in sc_frame]
    coded, outcomes = fec.sequence(stream)
    expect([item.outcome for item in outcomes] == [fec.CFG_ERROR, fec.CFG_ERROR],
           f"too near: {outcomes}")
    expect(labels(coded) == ["SC #0", "SC #1"], f"too near frames {labels(coded)}")

    # packet during the closing frame while the change is pending
    stream = [fec.packet(fec.OF, 1)] + sc_frame + [fec.packet(fec.CI, 3)] + frames[0]
    stream += frames[1] + frames[2]
    coded, outcomes = fec.sequence(stream)
    expect([item.outcome for item in outcomes] == [fec.ACCEPTED, fec.CFG_OVERRUN],
           f"overrun: {outcomes}")
    expect(labels(coded) == ["SC #0", "SC closing", "OF #1", "OF #2", "OF #3"],
           f"overrun frames {labels(coded)}")

    # packet with mode 3 and packet to the current mode
    stream = [fec.packet(fec.MODE_BAD, 1), fec.packet(fec.SC, 1)] + sc_frame + sc_frame
    coded, outcomes = fec.sequence(stream)
    expect([item.outcome for item in outcomes] == [fec.CFG_ERROR, fec.NO_EFFECT],
           f"bad and same mode: {outcomes}")
    expect(labels(coded) == ["SC #0", "SC #1"], f"bad and same mode frames {labels(coded)}")
    return "too near, overrun while pending, mode 3 and same mode leave the frames alone"


@check
def underflow_and_misplaced_sof():
    rng = random.Random(17)
    mode = fec.MODES[fec.OF]
    switch = [fec.packet(fec.OF, 1)]
    sc_frame = [fec.Transfer(rng.getrandbits(fec.BUS), sof=index == 0) for index in range(480)]
    payloads = [random_payload(rng, fec.OF) for _ in range(4)]
    frames = [fec.client_frame(words) for words in payloads]

    # empty FIFO at payload slot 30 of frame 1
    stream = switch + sc_frame + frames[0] + frames[1][:30] + [fec.EMPTY] + frames[1][30:]
    stream += frames[2]
    coded, _ = fec.sequence(stream)
    expect(labels(coded) == ["SC #0", "SC closing", "OF #1", "OF #2", "OF #3"],
           f"underflow frames {labels(coded)}")
    expect(coded[3].underflow and coded[3].payload == fec.zero_fill(mode, payloads[1], 30),
           "underflow must zero the rest of the frame")
    expect(coded[4].payload == payloads[2] and not coded[4].underflow, "frame after underflow")

    # client_sof at payload slot 50, the short frame is cut and the next is not shifted
    stream = switch + sc_frame + frames[0] + frames[1][:50] + frames[2] + frames[3]
    coded, _ = fec.sequence(stream)
    expect(labels(coded) == ["SC #0", "SC closing", "OF #1", "OF #2", "OF #3", "OF #4"],
           f"misplaced sof frames {labels(coded)}")
    expect(coded[3].sof_error and coded[3].payload == fec.zero_fill(mode, payloads[1], 50),
           "misplaced sof must zero the rest of the frame")
    expect(coded[4].payload == payloads[2] and coded[5].payload == payloads[3],
           "frames after a misplaced sof")

    # one word too many, so payload slot 0 finds no client_sof
    extra = [fec.Transfer(rng.getrandbits(fec.BUS))]
    stream = switch + sc_frame + frames[0] + extra + frames[1]
    coded, _ = fec.sequence(stream)
    expect(labels(coded) == ["SC #0", "SC closing", "OF #1", "OF zero", "OF #2"],
           f"missing sof frames {labels(coded)}")
    expect(coded[3].sof_error and not any(coded[3].payload), "slot 0 without client_sof")

    # stream ends inside a frame
    coded, _ = fec.sequence(switch + sc_frame + frames[0] + frames[1][:7])
    expect(coded[-1].underflow and coded[-1].payload == fec.zero_fill(mode, payloads[1], 7),
           "end of stream must underflow")
    return "underflow, misplaced client_sof and missing client_sof zero the rest of the frame"


# Committed vectors

@check
def committed_cases():
    messages = []
    built, problems = gen_cases.build_all(report=lambda text: None)
    expect(not problems, f"generator problems: {problems}")
    for name, lines in sorted(built.items()):
        path = os.path.join(gen_cases.CASES, name)
        expect(os.path.isfile(path), f"{path} is missing, run model/gen_cases.py")
        with open(path) as handle:
            committed = handle.read().splitlines()
        expect(committed == lines, f"{name} differs from the generator, run model/gen_cases.py")
        messages.append(name)
    return f"{len(messages)} files match the generator"


@check
def committed_syndromes():
    total = 0
    for name, _, _ in gen_cases.SCENARIOS:
        base = os.path.join(gen_cases.CASES, name)
        coded = fec.read_hex(base + "_coded.hex")
        stim = fec.read_hex(base + "_stim.hex")
        with open(base + "_len.hex") as handle:
            counts = [int(text.split("//")[0], 16) for text in handle
                      if text.split("//")[0].strip()]
        expect(counts == [len(stim), len(coded)], f"{name}_len.hex {counts}")
        frames, problems = fec.check_coded_lines(coded)
        expect(not problems, f"{name}: {problems[:3]}")
        print(f"    {name}: {len(frames)} frames, every syndrome zero")
        total += len(frames)

        # see one flipped data bit caught
        flags, data = coded[len(coded) // 2]
        bad = list(coded)
        bad[len(coded) // 2] = (flags, data ^ (1 << 200))
        _, problems = fec.check_coded_lines(bad)
        expect(problems, f"{name}: flipped bit not caught")
    return f"{total} coded frames checked, one flipped bit caught in every file"


def main():
    start = time.time()
    passed = failed = 0
    for function in CHECKS:
        print(f"running {function.__name__}")
        try:
            detail = function()
            print(f"PASS {function.__name__}: {detail}")
            passed += 1
        except Exception as error:
            if not isinstance(error, AssertionError):
                traceback.print_exc()
            print(f"FAIL {function.__name__}: {error}")
            failed += 1
    # count an overlong run as a failure, since CI expects the checks within 30 s
    elapsed = time.time() - start
    if elapsed > TIME_LIMIT:
        print(f"FAIL run time: {elapsed:.1f} s exceeds {TIME_LIMIT} s")
        failed += 1
    print(f"{passed} passed, {failed} failed in {elapsed:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
