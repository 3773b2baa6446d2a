import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
FLOW = ROOT / "flow"
MAKE_WIRES = ROOT / "tests" / "cases" / "clock_wires" / "make_wires.py"
OUT = ROOT / "build" / "checks" / "tests"
RELEASE_CASES = ROOT / "tests" / "cases" / "release_record"

# The routed database once it exists, the clock tree before.
FINAL = ROOT / "build" / "flow" / "final" / "dme.odb"
TREE = Path(os.environ.get("CHECK_TEST_DB", FINAL if FINAL.exists() else ROOT / "build" / "flow" / "cts" / "dme.odb"))


# The checks' own settings are left out of the caller's environment, so that each test
# sets exactly those it needs.
SETTINGS = ("CHECK_", "CLOCK_", "TIMING_SLACK_PS", "SLVT_PCT", "PIN_ACCESS_UM")


def run(script, out, **settings):
    environment = {key: value for key, value in os.environ.items() if not key.startswith(SETTINGS)}
    environment.update(CHECK_DB=str(TREE), CHECK_OUT=str(out), CHECK_JOBS="2")
    environment.update({key: str(value) for key, value in settings.items()})
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(FLOW / script)]
    return subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1800)


@pytest.fixture(scope="module", autouse=True)
def tree_exists():
    assert TREE.exists(), f"{TREE} does not exist; build the clock tree first"


# CLOCK SLEW AND SKEW
@pytest.fixture(scope="module")
def lowered_clock_limits():
    return run("check_clocks.tcl", OUT / "clocks_lowered", CHECK_MODES="func", CHECK_CORNERS="SS_eol",
               CLOCK_SLEW_PS=5, CLOCK_SKEW_PS=1)


def test_clock_slew_over_limit_fails(lowered_clock_limits):
    result = lowered_clock_limits
    assert result.returncode != 0, result.stdout
    for clock in ["core_clk", "reg_clk"]:
        pattern = rf"^FAIL slew: func SS_eol {clock}: \d+ pins over 5 ps, worst \d+\.\d ps at \S+$"
        assert re.search(pattern, result.stdout, re.M), result.stdout + result.stderr


def test_clock_slew_report_has_every_clock(lowered_clock_limits):
    report = (OUT / "clocks_lowered" / "slew.rpt").read_text()
    for clock in ["core_clk", "reg_clk"]:
        match = re.search(rf"^func\s+SS_eol\s+{clock}\s+(\d+)\s+(\d+)\s+(\d+\.\d)", report, re.M)
        assert match, report
        assert int(match.group(1)) > 2, report
        assert float(match.group(3)) > 5.0, report


def test_skew_over_limit_fails(lowered_clock_limits):
    result = lowered_clock_limits
    for clock in ["core_clk", "reg_clk"]:
        pattern = rf"^FAIL skew: SS_eol {clock}: spread \d+\.\d ps over 1 ps, from \S+ to \S+$"
        assert re.search(pattern, result.stdout, re.M), result.stdout + result.stderr
    report = (OUT / "clocks_lowered" / "skew.rpt").read_text()
    assert re.search(r"^core_clk\s+SS_eol\s+\d{3,}\s", report, re.M), report


# Parasitics estimated from placement and written as SPEF must give the figures of the
# estimate itself.
def test_spef_is_read(lowered_clock_limits, tmp_path):
    script = tmp_path / "write_spef.tcl"
    script.write_text(f"""source {FLOW}/common.tcl
read_kit_lefs
read_db {TREE}
read_kit_libs SS_eol
set_kit_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file {tmp_path}/estimate_SS.spef
""")
    environment = dict(os.environ, STAGE_DIR=str(tmp_path), FLOW_THREADS="1")
    written = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT,
                             env=environment, capture_output=True, text=True, timeout=600)
    assert (tmp_path / "estimate_SS.spef").exists(), written.stdout + written.stderr
    result = run("check_clocks.tcl", tmp_path / "out", CHECK_MODES="func", CHECK_CORNERS="SS_eol",
                 CHECK_SPEF=tmp_path / "estimate_CORNER.spef", CLOCK_SLEW_PS=5, CLOCK_SKEW_PS=1)
    assert "Parasitics: SPEF from" in (tmp_path / "out" / "slew.rpt").read_text()

    def rows(path):
        return re.findall(r"^func\s+SS_eol\s+\S+\s+.*$", path.read_text(), re.M)

    estimated = rows(OUT / "clocks_lowered" / "slew.rpt")
    assert estimated and rows(tmp_path / "out" / "slew.rpt") == estimated, result.stdout


def test_missing_spef_fails(tmp_path):
    result = run("check_clocks.tcl", tmp_path / "out", CHECK_SPEF=tmp_path)
    assert result.returncode != 0
    assert re.search(r"^FAIL input: \S+/SS\.spef does not exist$", result.stdout, re.M), result.stdout


def test_missing_database_fails(tmp_path):
    for script in ["check_clocks.tcl", "report_timing.tcl", "check_cells.tcl"]:
        result = run(script, tmp_path / script, CHECK_DB=tmp_path / "absent.odb")
        assert result.returncode != 0, script
        assert re.search(r"^FAIL input: \S+absent\.odb does not exist$", result.stdout, re.M), result.stdout


# CLOCK WIRES BY LAYER
@pytest.fixture(scope="module")
def hand_made_wires():
    made = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(MAKE_WIRES), "--good", str(TREE),
                           "--out", str(OUT / "wires")], cwd=ROOT, capture_output=True, text=True, timeout=600)
    match = re.search(r"make_wires: wrote trunk_m3\.odb, trunk_m5\.odb and trunk_m8\.odb, net (\S+) at", made.stdout)
    assert match, made.stdout + made.stderr
    return match.group(1)


def layers_only(name):
    return run("check_clocks.tcl", OUT / name, CHECK_DB=OUT / "wires" / f"{name}.odb", CHECK_MODES=" ")


def test_trunk_wire_on_m3_fails(hand_made_wires):
    net = re.escape(hand_made_wires)
    result = layers_only("trunk_m3")
    assert result.returncode != 0
    pattern = rf"^FAIL layers: trunk net {net} has 20\.0 um below M5 beyond pin access \(M3 20\.0\)$"
    assert re.search(pattern, result.stdout, re.M), result.stdout + result.stderr


def test_trunk_wire_on_m5_with_pin_access_passes(hand_made_wires):
    net = re.escape(hand_made_wires)
    result = layers_only("trunk_m5")
    assert not re.search(rf"^FAIL layers: trunk net {net} ", result.stdout, re.M), result.stdout
    detail = (OUT / "trunk_m5" / "layers_by_net.rpt").read_text()
    row = r"^core_clk\s+trunk\s+0\.0\s+1\.0\s+1\.0\s+0\.0\s+20\.0(\s+0\.0){4}\s+" + net + "$"
    assert re.search(row, detail, re.M), detail
    report = (OUT / "trunk_m5" / "layers.rpt").read_text()
    assert re.search(r"^\s+pin access\s+0\.0\s+1\.0\s+1\.0\s", report, re.M), report


def test_clock_wire_on_m8_fails(hand_made_wires):
    net = re.escape(hand_made_wires)
    result = layers_only("trunk_m8")
    assert result.returncode != 0
    pattern = rf"^FAIL layers: clock net {net} has 20\.0 um above M7, where only power may run$"
    assert re.search(pattern, result.stdout, re.M), result.stdout + result.stderr


# TIMING TABLE
def test_timing_under_least_slack_fails():
    result = run("report_timing.tcl", OUT / "timing_lowered", CHECK_MODES="func", CHECK_CORNERS="SS_eol FF",
                 TIMING_SLACK_PS=100000)
    assert result.returncode != 0
    for side in ["setup", "hold"]:
        for corner in ["SS_eol", "FF"]:
            pattern = rf"^FAIL {side}: func {corner} worst slack -?\d+\.\d ps, under 100000 ps, at \S+$"
            assert re.search(pattern, result.stdout, re.M), result.stdout + result.stderr
    report = (OUT / "timing_lowered" / "timing.rpt").read_text()
    for corner in ["SS_eol", "FF"]:
        assert re.search(rf"^func\s+{corner}(\s+-?\d+\.\d\s+-?\d+\.\d\s+\d+){{2}}$", report, re.M), report


def test_timing_missing_spef_fails(tmp_path):
    result = run("report_timing.tcl", tmp_path / "out", CHECK_SPEF=tmp_path)
    assert result.returncode != 0
    assert re.search(r"^FAIL input: \S+/SS\.spef does not exist$", result.stdout, re.M), result.stdout


# REGISTER PORT BOUND
# One register input bounded to 40 ns, as before the bound of one reg_clk period, must fail; the
# rest of the report still gives the worst register input against its bound.
def test_register_input_over_period_fails():
    result = run("report_timing.tcl", OUT / "timing_register_loose", CHECK_MODES="func", CHECK_CORNERS="SS_eol",
                 CHECK_EXTRA_SDC=ROOT / "tests" / "cases" / "register_bound" / "loose.sdc", TIMING_SLACK_PS=-1000000)
    assert result.returncode != 0, result.stdout
    failures = re.findall(r"^FAIL .*$", result.stdout, re.M)
    assert failures == ["FAIL register inputs: func SS_eol reg_wdata[3] is bounded to 40000.0 ps, "
                        "over one reg_clk period (10000.0 ps)"], result.stdout + result.stderr
    report = (OUT / "timing_register_loose" / "timing.rpt").read_text()
    assert re.search(r"^func\s+SS_eol\s+26/42\s+\d+\.\d\s+10000\.0\s+\d+\.\d\s+reg_\S+ -> u_reg_front\.\S+$",
                     report, re.M), report


# CELLS
def test_slvt_share_over_limit_fails():
    result = run("check_cells.tcl", OUT / "cells_lowered", SLVT_PCT=0)
    assert result.returncode != 0
    assert re.search(r"^FAIL slvt: \d+ of \d+ cells are SLVT \(\d+\.\d%\), over 0%$", result.stdout, re.M), \
        result.stdout + result.stderr
    assert re.search(r"^utilization_pct\s+\d+\.\d$", result.stdout, re.M), result.stdout


# RELEASE RECORD
def release_record(out, signoff="signoff", flow="flow", *more, path=None):
    command = [sys.executable, str(FLOW / "release_record.py"), "--signoff", str(RELEASE_CASES / signoff),
               "--flow", str(RELEASE_CASES / flow), "--output", str(out), *more]
    environment = dict(os.environ, PATH=f"{path}:{os.environ['PATH']}") if path else None
    return subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)


def test_release_record_lists_times_checks_and_gaps(tmp_path):
    result = release_record(tmp_path / "release.rst", "signoff", "flow", "--not-run", "make signoff own checks")
    assert result.returncode == 0, result.stderr
    record = (tmp_path / "release.rst").read_text()
    assert re.search(r"^Commit [0-9a-f]{40}, tree ", record, re.M), record
    assert "by signoff 1.6d, with the release bars: SIGNOFF OPEN." in record, record
    for tool in ["OpenROAD", "Yosys", "KLayout", "Verilator", "Icarus Verilog", "Python", "signoff"]:
        assert re.search(rf"^{tool}\s+\S", record, re.M), record
    for stage, seconds, threads in [("place", 554, 8), ("drt", 20311, 12), ("views/lef", 95, 8)]:
        assert re.search(rf"^{stage}\s+{seconds}\s+{threads}$", record, re.M), record
    assert "The 5 recorded stages took 21375 s (5.9 h) in all." in record, record
    assert re.search(r"^electrical\s+open$", record, re.M), record
    assert "    electrical slew/func/SS fail: 18 pins over;" in record, record
    assert re.search(r"^slack\s+setup_slack_func_SS_eol_ns\s+0\.004686$", record, re.M), record
    assert re.search(r"^drc\s+drc_violations\s+0$", record, re.M), record
    for gap in ["Stage cts: not run.", "Stage final: built with no time recorded.",
                "Check antenna: N/A, the kit has no antenna rules.", "Check faults: left out of the run.",
                "make signoff own checks."]:
        assert f"- {gap}" in record, record
    assert "- Stage place:" not in record, record


def test_release_record_without_verdict_fails(tmp_path):
    result = release_record(tmp_path / "release.rst", "no_verdict")
    assert result.returncode != 0
    assert re.search(r"^release_record: \S+/no_verdict/report\.json has no verdict$", result.stderr, re.M), \
        result.stderr
    assert not (tmp_path / "release.rst").exists()


def test_release_record_missing_report_fails(tmp_path):
    result = release_record(tmp_path / "release.rst", "absent")
    assert result.returncode != 0
    assert re.search(r"^release_record: cannot read \S+/absent/report\.json: ", result.stderr, re.M), result.stderr
    assert not (tmp_path / "release.rst").exists()


def test_release_record_malformed_seconds_fails(tmp_path):
    result = release_record(tmp_path / "release.rst", "signoff", "bad_seconds")
    assert result.returncode != 0
    assert re.search(r"^release_record: cannot parse \S+/bad_seconds/place/seconds: ", result.stderr, re.M), \
        result.stderr
    assert not (tmp_path / "release.rst").exists()


def test_release_record_silent_tool_fails(tmp_path):
    (tmp_path / "klayout").write_text("#!/bin/sh\nexit 1\n")
    (tmp_path / "klayout").chmod(0o755)
    result = release_record(tmp_path / "release.rst", path=tmp_path)
    assert result.returncode != 0
    assert re.search(r"^release_record: klayout -v exited with 1", result.stderr, re.M), result.stderr
    assert not (tmp_path / "release.rst").exists()


# LEAF DRIVERS
# The tree stage stops on a leaf driver over 15 um beyond its flip-flops' centre (FLW-0106); its
# measurement must see a driver moved 40 um away.
def test_leaf_driver_moved_away_is_seen():
    environment = dict(os.environ, CHECK_DB=str(TREE))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                             str(ROOT / "tests" / "cases" / "leaf_driver" / "displace.tcl")],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1800)
    assert result.returncode == 0, result.stdout + result.stderr
    before = re.search(r"^before (\S+) (-?[\d.]+) worst", result.stdout, re.M)
    after = re.search(r"^after (\S+) (-?[\d.]+)$", result.stdout, re.M)
    assert before and after, result.stdout
    assert after.group(1) == before.group(1)
    assert float(after.group(2)) > 15.0, result.stdout
    assert float(after.group(2)) - float(before.group(2)) >= 30.0, result.stdout
