"""make signoff runs every own check with its bad inputs (README, section Tests).

The recipe of make signoff is read by a dry run, so nothing is built. Each test names one own
check's run on its good input, or one of its bad inputs, whose command must be in the recipe; a
bad input's run must be one that is required to fail (a leading '!').
"""
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


@pytest.fixture(scope="module")
def recipe():
    result = subprocess.run(["make", "-n", "-B", "signoff"], cwd=ROOT, capture_output=True, text=True,
                            timeout=300)
    assert result.returncode == 0, result.stderr
    # A recipe line continued with a backslash is read as one command.
    return result.stdout.replace("\\\n", " ")


def test_sign_off_command_runs_in_full(recipe):
    assert re.search(r"^signoff run signoff/dme\.toml -j \d+ --out build/signoff/full$", recipe, re.M), recipe


# GOOD INPUTS
@pytest.mark.parametrize("command", [
    r"flow/stage\.py check_derates$",
    r"CHECK_DB=build/flow/final/dme\.odb .*flow/check_clocks\.tcl$",
    r"CHECK_DB=build/flow/cts_repair/dme\.odb CHECK_SPEF= CHECK_WIRES=0 .*flow/check_clocks\.tcl$",
    r"CHECK_DB=build/flow/final/dme\.odb .*flow/report_timing\.tcl$",
    r"CHECK_DB=build/flow/final/dme\.odb .*flow/check_cells\.tcl$",
    r"CHECK_DB=build/flow/final/dme\.odb .*flow/report_detours\.tcl$",
    r"CHECK_DB=build/flow/final/dme\.odb .*flow/report_clock_wires\.tcl$",
    r"CHECK_DB=build/flow/grt/dme\.odb .*flow/report_clock_wires\.tcl$",
    r"flow/scan_shift\.py build/flow/final/dme\.odb ",
    r"flow/four_state_gate\.py build/flow/final/dme\.odb ",
])
def test_good_input_runs(recipe, command):
    assert re.search(r"^(.* )?" + command, recipe, re.M), command


# BAD INPUTS
@pytest.mark.parametrize("command", [
    r"STAGE_DIR=build/checks/derates_bad/constant/run DERATE_CONSTRAINTS=\S+ .*flow/check_derates\.tcl ",
    r"STAGE_DIR=build/checks/derates_bad/sdc/run DERATE_CONSTRAINTS=\S+ .*flow/check_derates\.tcl ",
    r"flow/scan_shift\.py --netlist build/checks/scan_broken/dme\.v ",
    r"flow/four_state_gate\.py --netlist build/checks/four_state_unreset/dme\.v ",
    r"SIGNOFF_CORNER=SS_eol ECO_CHECK=after .*flow/eco_check\.tcl ",
    r"SIGNOFF_CORNER=FF_eol ECO_CHECK=after .*flow/eco_check\.tcl ",
    r"CHECK_DB=build/checks/clock_wire_cases/trunk_low\.odb .*flow/report_clock_wires\.tcl ",
    r"CHECK_DB=build/checks/clock_wire_cases/mixed\.odb .*flow/report_clock_wires\.tcl ",
    r"CHECK_DB=build/checks/clock_wire_cases/unread\.odb .*flow/report_clock_wires\.tcl ",
    r"STAGE_DIR=build/checks/sdc_changed .*flow/views\.tcl ",
    r"STAGE_DIR=build/checks/liberty_perturbed .*flow/views\.tcl ",
])
def test_bad_input_must_fail(recipe, command):
    assert re.search(r"^\s*! .*" + command, recipe, re.M), command


# The clock check's, the timing report's and the cell check's bad inputs are in tests/test_checks.py.
def test_check_bad_inputs_run(recipe):
    assert re.search(r"^CHECK_TEST_DB=build/flow/cts_repair/dme\.odb \S+ -m pytest -q tests/test_checks\.py$",
                     recipe, re.M), recipe
