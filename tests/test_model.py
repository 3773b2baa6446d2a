import filecmp
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dme_decode as decode  # noqa: E402
import dme_model as dme  # noqa: E402
import make_cases  # noqa: E402

CASE_DIR = ROOT / "tests" / "cases"
CASE_NAMES = sorted(make_cases.CASES)


# VECTOR FILES

def read_hex(path):
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    assert len(words) == count, f"{path}: header says {count}, file holds {len(words)}"
    return words


def read_case(name):
    folder = CASE_DIR / name
    beats = [dme.Beat(data=word & (1 << 64) - 1, keep=(word >> 64) & 0xFF, last=bool(word >> 72 & 1),
                      user=bool(word >> 73 & 1), idle=(word >> 74) & 0xFF)
             for word in read_hex(folder / "in.hex")]
    outputs = [(word & (1 << 64) - 1, (word >> 64) & 0xFF, (word >> 72) & 1) for word in read_hex(folder / "out.hex")]
    registers = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "regs.hex")]
    expect = {word >> 32: word & 0xFFFFFFFF for word in read_hex(folder / "expect.hex")}
    return beats, outputs, registers, expect


def replay_inputs(beats, registers):
    """References and targets as the loader keeps them, without the encoder."""
    window = dme.REF_BYTES
    for address, value in registers:
        if address == dme.REG_WINDOW_SIZE:
            window = value & 0xFFFF
    reference = None
    pairs = []
    for packet in dme.parse_stream(beats):
        if packet.is_target:
            pairs.append((packet.data[:dme.TARGET_BYTES], reference))
        else:
            reference = packet.data[:min(window, dme.REF_BYTES)]
    return pairs


# ROUND TRIP OF THE CASES

def test_cases_exist():
    present = sorted(path.name for path in CASE_DIR.iterdir() if (path / "in.hex").exists())
    assert present == CASE_NAMES


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_round_trip(name):
    beats, outputs, registers, expect = read_case(name)
    packets = decode.split_packets(outputs)
    pairs = replay_inputs(beats, registers)
    assert len(packets) == len(pairs)
    for number, (packet, (target, reference)) in enumerate(zip(packets, pairs)):
        rebuilt = decode.rebuild(packet, reference or b"")
        assert rebuilt == target, f"{name}: target {number} differs"
        if reference is None:
            assert all(kind != "copy" for kind, *_ in decode.parse_instructions(packet))

    # counters that follow from the files alone
    instructions = [item for packet in packets for item in decode.parse_instructions(packet)]
    assert expect[0x44] == sum(len(packet) for packet in packets)
    assert expect[0x5C] == sum(1 for item in instructions if item[0] == "add")
    assert expect[0x60] == sum(1 for item in instructions if item[0] == "copy")
    assert expect[0x64] == sum(1 for item in instructions if item[0] == "run")
    assert expect[0x68] == len(pairs)
    assert expect[dme.REG_ID] == 0x444D4501
    assert expect[dme.REG_STATUS] & ~1 == 0

    # loader counters and settings read back
    window = dme.REF_BYTES
    settings = {dme.REG_WINDOW_SIZE: dme.REF_BYTES, dme.REG_MIN_MATCH: 4, dme.REG_COPY_WEIGHT: 3,
                dme.REG_RUN_WEIGHT: 2, dme.REG_LAZY_MARGIN: 1}
    for address, value in registers:
        if address == dme.REG_MIN_MATCH:
            value = min(max(value & 0x1F, 4), 16)
        settings[address] = value
        if address == dme.REG_WINDOW_SIZE:
            window = min(value & 0xFFFF, dme.REF_BYTES)
    for address, value in settings.items():
        assert expect[address] == value, f"register {address:#04x}"
    stream = dme.parse_stream(beats)
    references = [packet.data for packet in stream if not packet.is_target]
    targets = [packet.data for packet in stream if packet.is_target]
    kept = sum(min(len(data), window) for data in references) + sum(min(len(data), 8192) for data in targets)
    assert expect[0x40] == kept
    assert expect[0x48] == sum(max(len(data) - window, 0) for data in references)
    assert expect[0x4C] == sum(max(len(data) - 8192, 0) for data in targets)
    assert expect[0x6C] == len(references)
    assert expect[dme.REG_STATUS] == (1 if references else 0)
    info = dict(line.split(" = ", 1) for line in (CASE_DIR / name / "case.txt").read_text().splitlines() if " = " in line)
    assert expect[dme.REG_POSITIONS] == int(info["P"])


@pytest.mark.parametrize("positions", [3, 4, 5, 6])
def test_round_trip_every_positions(positions):
    for name in CASE_NAMES:
        case = make_cases.CASES[name]()
        model = make_cases.simulate(case, positions)
        packets = decode.split_packets(model.output_beats)
        pairs = replay_inputs(case.beats, case.registers)
        assert len(packets) == len(pairs), name
        for packet, (target, reference) in zip(packets, pairs):
            assert decode.rebuild(packet, reference or b"") == target, f"{name} at P = {positions}"


def test_cases_up_to_date(tmp_path):
    positions = dme.read_positions()
    for name in CASE_NAMES:
        case = make_cases.CASES[name]()
        make_cases.write_case(case, make_cases.simulate(case, positions), tmp_path / name)
        files = sorted(path.name for path in (tmp_path / name).iterdir())
        assert sorted(path.name for path in (CASE_DIR / name).iterdir()) == files, name
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, CASE_DIR / name, files, shallow=False)
        assert not mismatch and not errors, f"{name}: stale {mismatch + errors}, run model/make_cases.py"


def test_positions_from_package(tmp_path):
    package = tmp_path / "dme_pkg.sv"
    package.write_text("package dme_pkg;\n  localparam int POSITIONS = 5;\nendpackage\n")
    assert dme.read_positions(package) == 5
    package.write_text("package dme_pkg;\n  localparam int POSITIONS = 7;\nendpackage\n")
    with pytest.raises(ValueError):
        dme.read_positions(package)


# HASH, VARINT AND TABLE

@pytest.mark.parametrize("data, value, fields", [
    (bytes(4), 0x000, (0, 0, 0)),
    (bytes([1, 0, 0, 0]), 0x9E3, (3, 60, 1)),
    (b"abcd", 0x630, (0, 198, 0)),
    (bytes([0xFF] * 4), 0x61C, (4, 195, 0)),
    (bytes([0x12, 0x34, 0x56, 0x78]), 0x3E1, (1, 124, 0)),
])
def test_hash(data, value, fields):
    assert dme.hash_word(data, 0) == value
    assert dme.hash_fields(value) == fields


@pytest.mark.parametrize("value, encoded", [
    (0, "00"), (127, "7f"), (128, "8100"), (16383, "ff7f"), (16384, "818000"), (32767, "81ff7f"),
])
def test_varint(value, encoded):
    assert dme.varint(value).hex() == encoded
    assert decode.read_varint(bytes.fromhex(encoded), 0) == (value, len(encoded) // 2)


def colliding_positions(data, count):
    rows = {}
    for position in range(0, len(data) - 3, 8):
        key = dme.hash_fields(dme.hash_word(data, position))[:2]
        rows.setdefault(key, []).append(position)
        if len(rows[key]) == count:
            return key, rows[key]
    raise AssertionError("no row with enough positions")


def test_insertion_moves_way0_to_way1():
    data = make_cases.Source(1).data(32768)
    (bank, row), (first, second, third) = colliding_positions(data, 3)
    table = dme.BucketTable()
    assert table.rows[bank][row] == 0x7FFF7FFF
    checks = [dme.hash_fields(dme.hash_word(data, position))[2] for position in (first, second, third)]
    table.insert(data, first)
    assert table.rows[bank][row] == dme.pack_row(0, 0x7FFF, checks[0], first)
    table.insert(data, second)
    assert table.rows[bank][row] == dme.pack_row(checks[0], first, checks[1], second)
    table.insert(data, third)
    assert table.rows[bank][row] == dme.pack_row(checks[1], second, checks[2], third)


def test_way_choice():
    table = dme.BucketTable()
    row = dme.pack_row(1, 40, 0, 80)
    assert table.way_choice(row, 0) == 80
    assert table.way_choice(row, 1) == 40
    assert table.way_choice(dme.pack_row(1, 0x7FFF, 1, 0x7FFF), 1) is None
    assert table.way_choice(dme.pack_row(0, 16, 1, 0x7FFF), 0) == 16


def find_arbiter_target():
    """Eight bytes whose lanes 0 and 1 share one row and whose lane 2 wants another row of that bank."""
    source = make_cases.Source(7)
    while True:
        data = source.data(8)
        lanes = [dme.hash_fields(dme.hash_word(data, position)) for position in range(3)]
        if lanes[0][:2] == lanes[1][:2] and lanes[2][0] == lanes[0][0] and lanes[2][1] != lanes[0][1]:
            return data, lanes


def test_bucket_arbiter_shares_and_drops():
    data, lanes = find_arbiter_target()
    table = dme.BucketTable()
    for bank, row, check in lanes:
        table.rows[bank][row] = dme.pack_row(check, 64, check, 128)
    encoder = dme.TargetEncoder(data, bytes(256), True, table, dme.Settings(), 4)
    window = encoder.lookup_windows()[0]
    assert window.cand[0] == 128
    assert window.cand[1] == 128
    assert window.cand[2] is None
    assert encoder.stats.lookups_dropped == 1


def test_no_lookup_without_reference():
    data, lanes = find_arbiter_target()
    encoder = dme.TargetEncoder(data, b"", False, dme.BucketTable(), dme.Settings(), 4)
    assert all(cand is None for cand in encoder.lookup_windows()[0].cand)
    assert encoder.stats.lookups_dropped == 0


# ENCODER BEHAVIOUR

def test_zero_length_target():
    model = dme.DmeModel(positions=4)
    model.run_stream(dme.packet_beats(bytes(64), False) + dme.packet_beats(b"", True))
    assert model.output_beats == [(0, 0x01, 1)]


def test_add_closes_at_64_literals():
    beats, outputs, registers, expect = read_case("incompressible")
    for packet in decode.split_packets(outputs):
        sizes = [len(item[1]) for item in decode.parse_instructions(packet) if item[0] == "add"]
        assert sizes == [64] * 128


def test_registers_change_output():
    case = make_cases.case_registers()
    tuned = make_cases.simulate(case, 4)
    case.registers = []
    plain = make_cases.simulate(case, 4)
    assert tuned.output_beats != plain.output_beats
    copies = [op[1] for result in tuned.results for op in result.ops if op[0] == "copy"]
    assert copies and min(copies) >= 8


def test_error_bits():
    expected = {
        "limits": dme.ERROR_PARTIAL_BEAT | dme.ERROR_REF_OVERSIZE | dme.ERROR_TGT_OVERSIZE,
        "noref": dme.ERROR_NO_REFERENCE,
        "workload": 0,
    }
    for name, errors in expected.items():
        model = make_cases.simulate(make_cases.CASES[name](), 4)
        assert model.read_register(dme.REG_ERRORS) == errors, name
    model = make_cases.simulate(make_cases.case_limits(), 4)
    assert model.read_register(0x48) == 33792 - 20000
    assert model.read_register(0x4C) == 8
    assert model.read_register(dme.REG_MIN_MATCH) == 4
    model.write_register(dme.REG_ERRORS, dme.ERROR_TGT_OVERSIZE)
    assert model.read_register(dme.REG_ERRORS) == dme.ERROR_PARTIAL_BEAT | dme.ERROR_REF_OVERSIZE



# WINDOW END ON AN ODD BEAT

@pytest.mark.parametrize("positions", [3, 4, 5, 6])
def test_window_end_copies_reach_the_last_kept_byte(positions):
    """The window ends one byte into an odd beat, and every target copies its last kept byte,
    which is not zero, so a reference word written without that byte changes the output."""
    case = make_cases.case_window_end()
    window = dict(case.registers)[dme.REG_WINDOW_SIZE]
    assert window % 16 == 9
    model = make_cases.simulate(case, positions)
    assert model.read_register(0x48) == 2200 - window
    assert model.read_register(dme.REG_ERRORS) == 0
    assert len(model.results) == 4
    for result in model.results:
        assert len(result.reference) == window and result.reference[window - 1] != 0
        ends = [op[2] + op[1] for op in result.ops if op[0] == "copy"]
        assert ends.count(window) >= 1, f"P = {positions}: no copy reaches the window's end"


# TWENTY-CYCLE BOUND

@pytest.mark.parametrize("positions", [3, 4, 5, 6])
def test_bytes_decided_within_20_cycles(positions):
    for name in ("extended16", "workload", "mixed"):
        model = make_cases.simulate(make_cases.CASES[name](), positions)
        if positions >= 4:
            assert sum(result.stats.holds for result in model.results) > 0, name
        for result in model.results:
            latencies = result.stats.word_latency
            assert latencies, name
            assert min(latencies) >= 13, f"{name} at P = {positions}: a word decided {min(latencies)} cycles after its read"
            assert max(latencies) <= 20, f"{name} at P = {positions}: a word decided {max(latencies)} cycles after its read"


def test_one_hold_per_extended_copy():
    for name in ("workload", "extended16"):
        model = make_cases.simulate(make_cases.CASES[name](), 4)
        for result in model.results:
            assert result.stats.extensions > 0
            assert result.stats.holds == result.stats.extensions, name
            assert result.stats.force_closes == 0


# LAZY CHOICE OFF THE REQUESTING LANE

def instruction_at(ops, position):
    """The instruction that starts at a target position, or None."""
    cursor = 0
    for op in ops:
        if cursor == position and op[0] != "lit":
            return op
        if op[0] == "lit":
            cursor += 1
        elif op[0] in ("copy", "run"):
            cursor += op[1]
    return None


@pytest.mark.parametrize("positions", [3, 4, 5, 6])
def test_deferred_copy_keeps_its_compared_bytes(positions):
    case = make_cases.case_deferred_copy()
    model = make_cases.simulate(case, positions, trace=True)
    beside_copy, beside_run = model.results

    # position 100 requested the stream and read 1 was issued for it
    for result, address in ((beside_copy, 20016), (beside_run, 28016)):
        assert any(f"ext_read k=1 addr={address}" in line for line in result.trace)
        assert any("result k=1 ignored" in line for line in result.trace)
        assert instruction_at(result.ops, 100) is None

    assert instruction_at(beside_copy.ops, 101) == ("copy", 16, 64)
    assert all(op[2] != 20000 for op in beside_copy.ops if op[0] == "copy")
    assert instruction_at(beside_run.ops, 101) == ("run", 16, beside_run.target[101])
    for result in model.results:
        assert decode.rebuild(result.output, model.reference) == result.target


# TARGET BOUNDARY

@pytest.mark.parametrize("positions", [3, 4, 5, 6])
def test_target_after_boundary_starts_clean(positions):
    case = make_cases.case_target_boundary()
    reference, _, short = [packet.data for packet in dme.parse_stream(case.beats)][:3]
    alone = dme.DmeModel(positions=positions)
    alone.load_reference(dme.Packet(is_target=False, data=reference, partial=False))
    expected = alone.encode_target(dme.Packet(is_target=True, data=short, partial=False))

    model = make_cases.simulate(case, positions, trace=True)
    firsts = model.results[0::2]
    seconds = model.results[1::2]
    assert len(firsts) == 4 and len(seconds) == 3
    assert len(firsts[0].target) == 392 and all(len(result.target) == 8192 for result in firsts[1:])

    # every first target closes its last copy, 17 bytes from its end, before its END
    for result in firsts:
        close = result.ops[-2]
        assert result.ops[-1] == ("end",)
        assert close[0] == "copy" and close[1] == 17
        assert reference[close[2]:close[2] + 17] == result.target[-17:]
        reads = [line for line in result.trace if "ext_read" in line]
        assert "s8 -" in reads[-1]
        last_read = int(reads[-1].split("addr=")[1].split(",")[0])
    for result in firsts[2:]:
        assert result.ops == firsts[1].ops

    # the short target's first copy needs that read's bank, and it is the same in every placement
    opening = expected.ops[0]
    assert opening[0] == "copy" and opening[1] >= 16
    assert (opening[2] >> 4) & 7 == (last_read >> 4) & 7
    for result in seconds:
        assert result.ops == expected.ops
        assert result.output == expected.output
        assert result.stats.candidates_dropped == expected.stats.candidates_dropped
