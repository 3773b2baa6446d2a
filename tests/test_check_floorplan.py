import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_floorplan.py"
MAKE_BAD = ROOT / "tests" / "cases" / "floorplan_bad" / "make_bad.py"
GOOD = Path(os.environ.get("PLACED_DB", ROOT / "build" / "flow" / "place" / "dme.odb"))
BAD = ROOT / "build" / "checks"

# Each bad database and the failure line that it must give.
CASES = {
    "macro_in_notch": r"^FAIL notch: u_ref_bank\[4\]\S* lies in the notch$",
    "macro_r90": r"^FAIL macro: u_bucket_bank\[2\] has orientation R90, not R0 or MY$",
    "macro_not_fixed": r"^FAIL macro: u_ring_bank\[0\] is PLACED, not FIXED$",
    "macro_near_edge": r"^FAIL macro: u_out_fifo_ram lies 5\.000 um from the south core edge",
    "macro_overlap": r"^FAIL macro: u_bucket_bank\[0\] overlaps u_bucket_bank\[1\]$",
    "macro_renamed": r"^FAIL macro: u_ref_bank\[7\] matches 0 macro instances$",
    "ring_faces_west": r"^FAIL region: u_ring_bank\[1\] does not face its pins east",
    "ref_bank_off_north": r"^FAIL region: u_ref_bank\[0\] is not (in the north-west arm|against the north edge)$",
    "bucket_groups_merged": r"^FAIL region: the bucket banks do not form two groups of four",
    "s_axis_pin_south": r"^FAIL pins: s_axis_tvalid is on the south edge, expected the notch east-facing edge$",
    "pin_half_outside": r"^FAIL pins: reg_addr\[0\] reaches outside the die$",
    "pin_on_m8": r"^FAIL pins: reg_addr\[0\] is on M8, outside M1 to M7$",
    "supply_pin_on_m8": r"^FAIL pins: supply pin \S+ is on M8, not only M9$",
    "low_utilization": r"^FAIL utilization: \d+\.\d% over the L-shaped core is outside 40% to 60%$",
    "rectangle_die": r"^FAIL outline: die is a rectangle and no routing blockage covers the whole notch on M3$",
    "die_taller": r"^FAIL outline: bounding box is 323\.244 x 218\.160 um, not the fixed 323\.244 x 215\.460 um$",
    "cell_in_halo": r"^FAIL keep-out: cells within the halo of u_ref_bank\[4\]: 1, such as ",
    "row_in_halo": r"^FAIL keep-out: u_ref_bank\[4\] has placement rows within its \d+\.\d+ um halo$",
    "max_layer_m9": r"^FAIL routing: the database's max routing layer is M9, not M7$",
    "unstitched": r"^FAIL scan: scan chains not stitched$",
    "plain_flop": (r"^FAIL scan: plain flip-flops outside the reset synchronizers: 1, "
                   r"such as .* \(DFFHQNx1_ASAP7_75t_L\)$"),
    "short_chain": r"^FAIL scan: core_clk chains hold \d+ to \d+ flip-flops, not within 10%$",
    "synchronizer_last": r"^FAIL scan: chain from scan_in\[\d\] ends on the synchronizer stage ",
    "mixed_chain": r"^FAIL scan: chain from scan_in\[\d\] mixes clocks core_clk reg_clk$",
}


def openroad(script, *args):
    command = ["openroad", "-python", "-no_splash", "-exit", str(script)] + [str(arg) for arg in args]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


@pytest.fixture(scope="session")
def good_report():
    assert GOOD.exists(), f"the placed database {GOOD} does not exist; build it with make place"
    made = openroad(MAKE_BAD, "--good", GOOD, "--out", BAD)
    assert "make_bad: wrote" in made.stdout, made.stdout + made.stderr
    return {"check": openroad(CHECK, GOOD).stdout, "make_bad": made.stdout + made.stderr}


@pytest.mark.parametrize("case", sorted(CASES))
def test_bad_database_fails(good_report, case):
    pattern = CASES[case]
    assert (BAD / f"{case}.odb").exists(), good_report["make_bad"]
    assert not re.search(pattern, good_report["check"], re.M), \
        f"the good database already fails this way:\n{good_report['check']}"
    result = openroad(CHECK, BAD / f"{case}.odb")
    assert result.returncode != 0, result.stdout
    assert re.search(pattern, result.stdout, re.M), result.stdout + result.stderr


def copy_flow(target):
    target.mkdir()
    for path in list((ROOT / "flow").glob("*.tcl")) + [ROOT / "flow" / "grade.py"]:
        shutil.copy(path, target)
    return target


def test_wide_routing_setting_fails(good_report, tmp_path):
    flow = copy_flow(tmp_path / "flow")
    (flow / "wide_routing.tcl").write_text("set_routing_layers -signal M2-M9 -clock M5-M7\n")
    result = openroad(CHECK, GOOD, "--flow", flow)
    assert result.returncode != 0, result.stdout
    pattern = r"^FAIL routing: wide_routing\.tcl: set_routing_layers -signal M2-M9 ends at M9, not M7$"
    assert re.search(pattern, result.stdout, re.M), result.stdout


def test_missing_halo_fails(good_report, tmp_path):
    flow = tmp_path / "flow"
    flow.mkdir()
    shutil.copy(ROOT / "flow" / "grade.py", flow)
    result = openroad(CHECK, GOOD, "--flow", flow)
    assert result.returncode != 0, result.stdout
    assert re.search(r"^FAIL keep-out: the flow states no macro halo width$", result.stdout, re.M), result.stdout


def test_before_scan_passes_unstitched_chains(good_report):
    result = openroad(CHECK, BAD / "unstitched.odb", "--before-scan")
    assert "scan: chains not stitched, skipped before scan" in result.stdout, result.stdout
    assert not re.search(r"^FAIL scan:", result.stdout, re.M), result.stdout


def test_missing_database_fails(tmp_path):
    result = openroad(CHECK, tmp_path / "absent.odb")
    assert result.returncode != 0
    assert "does not exist" in result.stdout
