import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dme_model as dme  # noqa: E402

CASE_DIR = dme.ROOT / "tests" / "cases"
TRACE_DIR = dme.ROOT / "build" / "model" / "trace"

EXPECT_ADDRESSES = [
    dme.REG_ID, dme.REG_STATUS, dme.REG_ERRORS, dme.REG_POSITIONS, dme.REG_WINDOW_SIZE,
    dme.REG_MIN_MATCH, dme.REG_COPY_WEIGHT, dme.REG_RUN_WEIGHT, dme.REG_LAZY_MARGIN, 0x24,
] + sorted(dme.COUNTERS)


class Source:
    """Seeded choices built on getrandbits alone, whose sequence Python keeps stable."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def below(self, bound):
        bits = max(1, (bound - 1).bit_length())
        while True:
            value = self.random.getrandbits(bits)
            if value < bound:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def data(self, size):
        return bytes(self.random.getrandbits(8) for _ in range(size))


# CONTENT

def edited_copy(source, reference, size, copy_low, copy_high):
    """Target that walks the reference with edits every copy_low..copy_high bytes."""
    out = bytearray()
    pointer = source.below(len(reference) - copy_high)
    while len(out) < size:
        length = source.between(copy_low, copy_high)
        if pointer + length > len(reference):
            pointer = source.below(len(reference) - length)
        out += reference[pointer:pointer + length]
        pointer += length
        edit = source.below(100)
        if edit < 35:
            changed = source.between(1, 6)
            out += source.data(changed)
            pointer += changed
        elif edit < 55:
            out += source.data(source.between(1, 12))
        elif edit < 70:
            out += bytes([source.below(256)]) * source.between(6, 40)
        elif edit < 80:
            pointer += source.between(1, 30)
        else:
            pointer = source.below(len(reference) - copy_high)
    return bytes(out[:size])


def mixed_content(source, reference, size):
    out = bytearray()
    while len(out) < size:
        kind = source.below(100)
        if kind < 30:
            length = source.between(4, 15)
            start = source.below(len(reference) - length)
            out += reference[start:start + length]
        elif kind < 55:
            length = source.between(16, 400)
            start = source.below(len(reference) - length)
            out += reference[start:start + length]
        elif kind < 70:
            out += bytes([source.below(256)]) * source.between(2, 40)
        elif kind < 90:
            out += source.data(source.between(1, 80))
        else:
            length = source.between(8, 64)
            out += reference[len(reference) - length:]
    return bytes(out[:size])


def stored_positions(reference):
    table = dme.BucketTable()
    for position in range(0, len(reference) - 3, 8):
        table.insert(reference, position)
    found = []
    for position in range(0, len(reference) - 3, 16):
        bank, row, check = dme.hash_fields(dme.hash_word(reference, position))
        if table.way_choice(table.rows[bank][row], check) == position:
            found.append(position)
    return found


def sixteen_byte_copies(source, reference, size, positions):
    """Back-to-back 16-byte copies whose next byte never continues the previous copy."""
    out = bytearray()
    previous = None
    while len(out) < size:
        start = positions[source.below(len(positions))]
        if previous is not None:
            follow = previous + 16
            if start == follow or (follow < len(reference) and reference[follow] == reference[start]):
                continue
        out += reference[start:start + 16]
        previous = start
    return bytes(out[:size])


# CASES

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.registers = []
        self.beats = []
        self.targets = 0

    def write(self, address, value):
        self.registers.append((address, value))

    def reference(self, data, **options):
        self.beats += dme.packet_beats(data, False, **options)

    def target(self, data, **options):
        self.beats += dme.packet_beats(data, True, **options)
        self.targets += 1


def case_workload():
    source = Source(101)
    case = Case("workload", "32 KB reference, six 8 KB targets back to back, copies of about 128 bytes")
    reference = source.data(32768)
    case.reference(reference)
    for _ in range(6):
        case.target(edited_copy(source, reference, 8192, 75, 215))
    return case


def case_extended16():
    source = Source(202)
    case = Case("extended16", "back-to-back 16-byte copies that match 16 of 16 and then end")
    reference = source.data(4096)
    positions = stored_positions(reference)
    case.reference(reference)
    for size in (2048, 2048, 1000):
        case.target(sixteen_byte_copies(source, reference, size, positions))
    return case


def case_mixed():
    source = Source(303)
    case = Case("mixed", "16 KB reference, ten targets of mixed copies, runs and literals")
    reference = bytearray(source.data(16384))
    for _ in range(20):
        start = source.below(len(reference) - 64)
        reference[start:start + source.between(8, 40)] = bytes([source.below(256)]) * 40
    reference = bytes(reference[:16384])
    case.reference(reference)
    for size in (1, 3000, 517, 2049, 7, 1500, 2999, 100, 1234, 2500):
        case.target(mixed_content(source, reference, size), tail_fill=0xA5)
    return case


def case_short_targets():
    source = Source(404)
    case = Case("short_targets", "2045-byte reference and forty targets of 0 to 40 bytes")
    reference = source.data(2045)
    case.reference(reference)
    sizes = [0, 1, 40] + [source.between(0, 40) for _ in range(37)]
    for size in sizes:
        case.target(mixed_content(source, reference, size) if size else b"")
    return case


def case_incompressible():
    source = Source(505)
    case = Case("incompressible", "4 KB reference and two random 8 KB targets")
    case.reference(source.data(4096))
    for _ in range(2):
        case.target(source.data(8192))
    return case


def case_limits():
    source = Source(606)
    case = Case("limits", "window of 20000 bytes, oversize reference and target, one-byte, "
                          "zero-length and partial-beat targets")
    case.write(dme.REG_WINDOW_SIZE, 20000)
    case.write(dme.REG_MIN_MATCH, 1)
    reference = source.data(33792)
    case.reference(reference)
    crossing = reference[19900:20100] + source.data(30) + reference[25000:25200]
    case.target(crossing + edited_copy(source, reference[:20000], 8192 - len(crossing), 60, 180))
    case.target(edited_copy(source, reference[:20000], 8200, 60, 180))
    case.target(source.data(1))
    case.target(b"")
    case.target(reference[4000:4050] + bytes(30) + source.data(26), partial_beats=(2, 5))
    case.target(reference[800:846], last_keep=0b00101101)
    return case


def case_full_reference():
    source = Source(707)
    case = Case("full_reference", "32768-byte reference, 8 KB targets copying from its last bytes")
    reference = source.data(32768)
    case.reference(reference)
    for _ in range(2):
        out = bytearray()
        while len(out) < 8192:
            if source.chance(20):
                length = source.between(16, 120)
                out += reference[32768 - length:]
            else:
                length = source.between(40, 250)
                start = source.between(30720, 32768 - length)
                out += reference[start:start + length]
            out += source.data(source.between(20, 120))
        case.target(bytes(out[:8192]))
    return case


def case_noref():
    source = Source(808)
    case = Case("noref", "a target before any reference, then a reference and a target")
    first = bytearray()
    while len(first) < 600:
        first += source.data(source.between(1, 30)) + bytes([source.below(256)]) * source.between(1, 30)
    case.target(bytes(first[:600]))
    reference = source.data(4096)
    case.reference(reference, idle=30)
    case.target(bytes(first[:100]) + edited_copy(source, reference, 900, 40, 160))
    return case


def case_registers():
    source = Source(909)
    case = Case("registers", "MIN_MATCH 8, COPY_WEIGHT 5, RUN_WEIGHT 4 and LAZY_MARGIN 0")
    case.write(dme.REG_MIN_MATCH, 8)
    case.write(dme.REG_COPY_WEIGHT, 5)
    case.write(dme.REG_RUN_WEIGHT, 4)
    case.write(dme.REG_LAZY_MARGIN, 0)
    reference = source.data(3003)
    case.reference(reference)
    for size in (700, 1200, 333):
        out = bytearray()
        while len(out) < size:
            kind = source.below(4)
            if kind == 0:
                length = source.between(4, 12)
                start = source.below(len(reference) - length) & ~7
                out += reference[start:start + length]
            elif kind == 1:
                out += bytes([source.below(256)]) * source.between(4, 24)
            elif kind == 2:
                start = source.below(len(reference) - 40) & ~7
                out += reference[start:start + source.between(16, 40)]
            out += source.data(source.between(1, 5))
        case.target(bytes(out[:size]))
    return case


def case_copy_ends():
    source = Source(1010)
    case = Case("copy_ends", "sixty-four targets ending in an extended copy at every end offset, half with a late last beat")
    reference = source.data(4096)
    case.reference(reference)
    for number in range(64):
        prefix = source.data(source.between(0, 20))
        start = source.below(len(reference) - 160) & ~7
        length = 17 + (number * 7) % 96
        body = bytearray(reference[start:start + length])
        if number % 4 == 3:
            body[-source.between(1, 3)] ^= 0x5A
        beats = dme.packet_beats(prefix + bytes(body), True)
        if number % 2:
            beats[-1].idle = source.between(8, 60)
        case.beats += beats
        case.targets += 1
    return case


def bucket_table(reference):
    table = dme.BucketTable()
    for position in range(0, len(reference) - 3, 8):
        table.insert(reference, position)
    return table


def candidates_found(reference, target, wanted):
    """Each position of wanted gets the given candidate from the bucket lookup at every POSITIONS."""
    table = bucket_table(reference)
    for positions in range(3, 7):
        windows = dme.TargetEncoder(target, reference, True, table, dme.Settings(), positions).lookup_windows()
        for position, candidate in wanted.items():
            if windows[position // positions].cand[position % positions] != candidate:
                return False
    return True


def deferred_copy_data(source):
    """Position 100 copies 16 bytes from 20000 and 101 either copies 16 bytes from 64 or runs 16 bytes,
    so that the extension read requested for 100 never serves the chosen match."""
    reference = bytearray(source.data(32768))
    shared = source.data(48)
    reference[20000:20032] = shared[:32]
    reference[64:80] = shared[1:17]
    if reference[80] == shared[17]:
        reference[80] ^= 0xFF
    beside_copy = bytearray(source.data(400))
    beside_copy[100:133] = shared[:33]

    repeated = source.below(256)
    beside_run = bytearray(source.data(400))
    beside_run[100] = source.below(256)
    beside_run[101:118] = bytes([repeated]) * 17
    if beside_run[118] == repeated:
        beside_run[118] ^= 0xFF
    reference[28000:28032] = beside_run[100:132]
    return bytes(reference), bytes(beside_copy), bytes(beside_run)


def case_deferred_copy():
    source = Source(1111)
    case = Case("deferred_copy", "LAZY_MARGIN 0, the lazy rule moves a 16-byte copy from the lane that "
                                 "requested the extension to the next lane, which holds another copy or a run")
    case.write(dme.REG_LAZY_MARGIN, 0)
    while True:
        reference, beside_copy, beside_run = deferred_copy_data(source)
        if (candidates_found(reference, beside_copy, {99: None, 100: 20000, 101: 64})
                and candidates_found(reference, beside_run, {99: None, 100: 28000})):
            break
    case.reference(reference)
    case.target(beside_copy)
    case.target(beside_run)
    return case


def case_target_boundary():
    source = Source(1212)
    case = Case("target_boundary", "targets whose last copy opens 17 bytes before their end, each followed by a "
                                   "short target whose first copy needs the bank of that copy's second extension "
                                   "read: paused behind its first beat, at once, after 30 idle cycles, and not at all")
    reference = source.data(8192)
    positions = stored_positions(reference)
    case.reference(reference)

    while True:
        ending = positions[source.below(len(positions) // 2)]
        long = edited_copy(source, reference, 8192 - 17, 75, 215) + reference[ending:ending + 17]
        if candidates_found(reference, long, {len(long) - 17: ending}):
            break
    last_read_bank = ((ending + 32) >> 4) & 7
    beside = [position for position in positions
              if (position >> 4) & 7 == last_read_bank and abs(position - ending) > 64]
    start = beside[source.below(len(beside))]
    short = reference[start:start + 24] + source.data(30) + reference[start + 100:start + 140]

    # The pause must cover the drain of the target before it, so that target is the long one's last 392
    # bytes, which keep its lanes at every POSITIONS and are encoded soon after they arrive.
    for first, idle, pause in ((long[-392:], 0, 255), (long, 0, 0), (long, 30, 0)):
        case.target(first)
        beats = dme.packet_beats(short, True, idle=idle)
        beats[1].idle = pause
        case.beats += beats
        case.targets += 1
    case.target(long)
    return case


def case_window_end():
    source = Source(1313)
    case = Case("window_end", "WINDOW_SIZE 2057, whose last byte is the first of an odd beat: references longer "
                              "than the window and of its length, targets copying up to its last byte and on past it")
    window = 2057
    case.write(dme.REG_WINDOW_SIZE, window)
    for size in (2200, window):
        reference = bytearray(source.data(size))
        # The last kept byte is nonzero, so a word that leaves it unwritten shows in the copies.
        reference[window - 1] = 1 + source.below(255)
        reference = bytes(reference)
        case.reference(reference)
        # Copies from an indexed position to the window's end, then the bytes past it, which the
        # reference dropped; then copies of the window's last 9 bytes from position 2048 alone.
        case.target(reference[1984:] + source.data(40))
        case.target(source.data(20) + reference[2048:window] + source.data(30) + reference[2040:window])
    return case

CASES = {
    "workload": case_workload,
    "extended16": case_extended16,
    "mixed": case_mixed,
    "short_targets": case_short_targets,
    "incompressible": case_incompressible,
    "limits": case_limits,
    "full_reference": case_full_reference,
    "noref": case_noref,
    "registers": case_registers,
    "copy_ends": case_copy_ends,
    "deferred_copy": case_deferred_copy,
    "target_boundary": case_target_boundary,
    "window_end": case_window_end,
}


# FILES

def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in [len(words)] + words)


def beat_word(beat):
    return (beat.data | beat.keep << 64 | int(beat.last) << 72 | int(beat.user) << 73
            | (beat.idle & 0xFF) << 74)


def simulate(case, positions, trace=False):
    model = dme.DmeModel(positions=positions)
    for address, value in case.registers:
        model.write_register(address, value)
    model.run_stream(case.beats, trace=trace)
    return model


def write_case(case, model, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "in.hex").write_text(hex_lines([beat_word(beat) for beat in case.beats], 32))
    outputs = [data | keep << 64 | last << 72 for data, keep, last in model.output_beats]
    (folder / "out.hex").write_text(hex_lines(outputs, 32))
    (folder / "regs.hex").write_text(hex_lines([address << 32 | value for address, value in case.registers], 10))
    expect = [address << 32 | model.read_register(address) for address in EXPECT_ADDRESSES]
    (folder / "expect.hex").write_text(hex_lines(expect, 10))
    cycles = [result.stats.cycles for result in model.results]
    lines = [
        f"name = {case.name}",
        f"P = {model.positions}",
        f"targets = {case.targets}",
        f"ref_len = {len(model.reference)}",
        f"description = {case.description}",
        f"input_beats = {len(case.beats)}",
        f"output_beats = {len(model.output_beats)}",
        f"max_target_cycles = {max(cycles) if cycles else 0}",
        f"max_window_latency = {max((result.stats.max_latency for result in model.results), default=0)}",
        "generated by model/make_cases.py",
    ]
    (folder / "case.txt").write_text("".join(line + "\n" for line in lines))


def write_trace(case, model):
    TRACE_DIR.mkdir(parents=True, exist_ok=True)
    with open(TRACE_DIR / f"{case.name}.txt", "w") as handle:
        for number, result in enumerate(model.results):
            handle.write(f"target {number} length {result.stats.length}\n")
            for line in result.trace:
                handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    parser.add_argument("--positions", type=int, default=None)
    parser.add_argument("--trace", action="store_true", help="write run-cycle traces under build/model/trace")
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()
    positions = dme.read_positions() if arguments.positions is None else arguments.positions
    for name, build in CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        case = build()
        model = simulate(case, positions, trace=arguments.trace)
        write_case(case, model, arguments.out / name)
        if arguments.trace:
            write_trace(case, model)
        print(f"{name}: {len(case.beats)} beats in, {len(model.output_beats)} beats out")


if __name__ == "__main__":
    main()
