#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "flow"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

CONSTRAINTS = ["constraints/*.sdc"]
COMMON = ["flow/common.tcl", "build/flow/grade/grade.tcl"]
VIEW_INPUTS = ["build/flow/final/dme.odb", "flow/views.tcl"] + COMMON


def openroad(script):
    return ["openroad", "-no_init", "-no_splash", "-exit", script]


# The final stage streams the ECO stage's database. FINAL_FROM=drt streams the routing stage's
# instead; the setting is part of the stage's key.
FINAL_FROM = os.environ.get("FINAL_FROM") or "eco"

# STAGES
# Each stage is keyed on the content of its inputs and on its settings, never on dates.
STAGES = {
    "grade": {
        "inputs": ["flow/grade.py"],
        "command": [sys.executable, "flow/grade.py", "--out", "build/flow/grade"],
        "outputs": ["grade/grade.tcl", "grade/grade.json"],
    },
    "synth": {
        "inputs": ["rtl/*.sv", "flow/synth.tcl", "flow/synth_report.py"],
        "command": ["yosys", "-c", "flow/synth.tcl"],
        "after": [sys.executable, "flow/synth_report.py"],
        "outputs": ["synth/dme.v"],
    },
    "check_derates": {
        "inputs": ["build/flow/synth/dme.v", "flow/check_derates.tcl"] + CONSTRAINTS + COMMON,
        "command": openroad("flow/check_derates.tcl"),
        "outputs": ["check_derates/derates.rpt"],
    },
    "floorplan": {
        "inputs": ["build/flow/synth/dme.v", "flow/floorplan.tcl"] + COMMON,
        "command": openroad("flow/floorplan.tcl"),
        "outputs": ["floorplan/dme.odb"],
    },
    "scan": {
        "inputs": ["build/flow/floorplan/dme.odb", "flow/scan_replace.tcl"] + COMMON,
        "command": openroad("flow/scan_replace.tcl"),
        "outputs": ["scan/dme.odb"],
    },
    "pdn": {
        "inputs": ["build/flow/scan/dme.odb", "flow/pdn.tcl"] + COMMON,
        "command": openroad("flow/pdn.tcl"),
        "outputs": ["pdn/dme.odb"],
    },
    "ir_floorplan": {
        "inputs": ["build/flow/pdn/dme.odb", "flow/ir_floorplan.tcl"] + COMMON,
        "command": openroad("flow/ir_floorplan.tcl"),
        "outputs": ["ir_floorplan/ir.rpt"],
    },
    "place": {
        "inputs": ["build/flow/pdn/dme.odb", "flow/place.tcl", "flow/scan_stitch.tcl",
                   "flow/layout_image.py"] + CONSTRAINTS + COMMON,
        "command": openroad("flow/place.tcl"),
        "after": ["klayout", "-zz", "-r", "flow/layout_image.py", "-rd", "boxes=build/flow/place/boxes.txt",
                  "-rd", "png=build/flow/place/dme.png"],
        "outputs": ["place/dme.odb", "place/dme.png"],
    },
    "cts": {
        "inputs": ["build/flow/place/dme.odb", "flow/cts.tcl", "flow/clock_tree.tcl", "flow/clock_gate_clone.tcl",
                   "flow/clock_split.tcl", "flow/clock_balance.tcl", "flow/scan_reorder.tcl"] + CONSTRAINTS + COMMON,
        "command": openroad("flow/cts.tcl"),
        "outputs": ["cts/tree.odb"],
    },
    "cts_repair": {
        "inputs": ["build/flow/cts/tree.odb", "flow/cts_repair.tcl", "flow/clock_tree.tcl"] + CONSTRAINTS + COMMON,
        "command": openroad("flow/cts_repair.tcl"),
        "outputs": ["cts_repair/dme.odb"],
    },
    "grt": {
        "inputs": ["build/flow/cts_repair/dme.odb", "flow/grt.tcl", "flow/clock_tree.tcl", "flow/clock_split.tcl",
                   "flow/clock_balance.tcl"] + CONSTRAINTS + COMMON,
        "command": openroad("flow/grt.tcl"),
        "outputs": ["grt/dme.odb"],
    },
    "drt": {
        "inputs": ["build/flow/grt/dme.odb", "flow/drt.tcl"] + COMMON,
        "command": openroad("flow/drt.tcl"),
        "outputs": ["drt/dme.odb"],
    },
    "eco": {
        "inputs": ["build/flow/drt/dme.odb", "build/flow/drt/drc.rpt", "flow/eco_rounds.py", "flow/eco.tcl", "flow/outline_keepout.tcl",
                   "flow/eco_check.tcl", "flow/extract.tcl"] + CONSTRAINTS + COMMON,
        "command": [sys.executable, "flow/eco_rounds.py"],
        "outputs": ["eco/dme.odb", "eco/dme.spef"],
    },
    "final": {
        "inputs": [f"build/flow/{FINAL_FROM}/dme.odb", "flow/final.tcl", "flow/gds.py", "flow/power_sources.py",
                   "flow/layout_image.py"] + COMMON,
        "command": openroad("flow/final.tcl"),
        "after": ["klayout", "-zz", "-r", "flow/layout_image.py", "-rd", "boxes=build/flow/final/boxes.txt",
                  "-rd", "png=build/flow/final/dme.png"],
        "more": [
            ["openroad", "-python", "-no_splash", "-exit", "flow/gds.py", "--database",
             "build/flow/final/dme.odb", "--def", "build/flow/final/dme.def", "--out", "build/flow/final/dme.gds"],
            ["openroad", "-python", "-no_splash", "-exit", "flow/power_sources.py", "build/flow/final/dme.odb",
             "--out", "build/flow/final/dme.sources.toml"],
        ],
        "outputs": ["final/dme.odb", "final/dme.gds", "final/dme.png", "final/dme.sources.toml"],
    },
    "views/spef_SS": {
        "inputs": ["build/flow/final/dme.odb", "flow/extract.tcl"] + COMMON,
        "command": ["env", "SIGNOFF_CORNER=SS"] + openroad("flow/extract.tcl"),
        "outputs": ["views/spef_SS/dme_SS.spef"],
    },
    "views/spef_TT": {
        "inputs": ["build/flow/final/dme.odb", "flow/extract.tcl"] + COMMON,
        "command": ["env", "SIGNOFF_CORNER=TT"] + openroad("flow/extract.tcl"),
        "outputs": ["views/spef_TT/dme_TT.spef"],
    },
    "views/spef_FF": {
        "inputs": ["build/flow/final/dme.odb", "flow/extract.tcl"] + COMMON,
        "command": ["env", "SIGNOFF_CORNER=FF"] + openroad("flow/extract.tcl"),
        "outputs": ["views/spef_FF/dme_FF.spef"],
    },
    "views/lef": {
        "inputs": VIEW_INPUTS,
        "command": ["env", "VIEW=lef"] + openroad("flow/views.tcl"),
        "outputs": ["views/lef/dme.lef"],
    },
    "views/netlist": {
        "inputs": VIEW_INPUTS,
        "command": ["env", "VIEW=netlist"] + openroad("flow/views.tcl"),
        "outputs": ["views/netlist/dme.v", "views/netlist/dme_pg.v"],
    },
    # One SDC for each mode of signoff/dme.toml, checked against its sources at every corner.
    "views/sdc": {
        "inputs": VIEW_INPUTS + [f"build/flow/views/spef_{process}/dme_{process}.spef" for process in ("SS", "TT", "FF")]
        + CONSTRAINTS + ["constraints/signoff/*.sdc", "signoff/dme.toml", "/opt/signoff/sdc.tcl"],
        "command": ["env", "VIEW=sdc"] + openroad("flow/views.tcl"),
        "outputs": ["views/sdc/dme_func.sdc", "views/sdc/dme_scan_shift.sdc", "views/sdc/sdc_check.rpt"],
    },
    # The model's stream port arcs are checked against the block's own timing at SS_eol.
    "views/liberty_SS_eol": {
        "inputs": VIEW_INPUTS + ["build/flow/views/spef_SS/dme_SS.spef"] + CONSTRAINTS,
        "command": ["env", "VIEW=liberty", "SIGNOFF_CORNER=SS_eol"] + openroad("flow/views.tcl"),
        "outputs": ["views/liberty_SS_eol/dme_SS_eol.lib", "views/liberty_SS_eol/model_check.rpt"],
    },
}

# Settings that change a stage's result, beyond those every stage has.
SETTINGS = ["FLOW_HOME"]
STAGE_SETTINGS = {
    "synth": ["RTL_FILES"],
    "check_derates": ["FLOW_THREADS"],
    "floorplan": ["FLOW_THREADS"],
    "scan": ["FLOW_THREADS"],
    "pdn": ["FLOW_THREADS"],
    "ir_floorplan": ["FLOW_THREADS"],
    "place": ["FLOW_THREADS", "SIGNOFF_CORNER", "PLACE_TIMING_DRIVEN"],
    "cts": ["FLOW_THREADS"],
    "cts_repair": ["FLOW_THREADS"],
    "grt": ["FLOW_THREADS", "GRT_DETOUR_RATIO"],
    "drt": ["FLOW_THREADS"],
    "eco": ["FLOW_THREADS"],
    "final": ["FLOW_THREADS", "FINAL_FROM"],
}


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise SystemExit(f"stage: no file matches {pattern}")
        files += found
    return files


def stage_key(name, stage, files, environment):
    digest = hashlib.sha256()
    commands = [name, stage["command"], stage.get("after")]
    if "more" in stage:
        commands.append(stage["more"])
    digest.update(json.dumps(commands).encode())
    for key in SETTINGS + STAGE_SETTINGS.get(name, []):
        digest.update(f"{key}={environment.get(key, '')}\n".encode())
    for path in files:
        digest.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
    return digest.hexdigest()


def run_logged(command, log, environment):
    with open(log, "a") as stream:
        stream.write(f"$ {' '.join(command)}\n")
        stream.flush()
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            stream.flush()
            sys.stdout.write(line)
        return process.wait()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=sorted(STAGES))
    parser.add_argument("--force", action="store_true")
    args = parser.parse_args()

    stage = STAGES[args.stage]
    stage_dir = BUILD / args.stage
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", FLOW_HOME)
    environment.setdefault("FLOW_THREADS", "4")
    environment.setdefault("TMPDIR", "/tmp")
    environment["FINAL_FROM"] = FINAL_FROM
    environment["STAGE_DIR"] = str(stage_dir)
    if args.stage == "synth":
        environment["RTL_FILES"] = environment.get("RTL_FILES") or " ".join(expand(["rtl/*.sv"]))

    inputs = stage["inputs"]
    if args.stage == "synth":
        inputs = [pattern for pattern in inputs if pattern != "rtl/*.sv"]
    files = expand(inputs)
    if args.stage == "synth":
        files = sorted(set(files) | set(environment["RTL_FILES"].split()))
    key = stage_key(args.stage, stage, files, environment)
    stamp = stage_dir / "stamp"
    seconds = stage_dir / "seconds"
    outputs = [BUILD / output for output in stage["outputs"]]
    if (not args.force and stamp.exists() and stamp.read_text().strip() == key
            and all(output.exists() for output in outputs)):
        print(f"stage {args.stage}: up to date")
        return 0

    stage_dir.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    seconds.unlink(missing_ok=True)
    for output in outputs:
        output.unlink(missing_ok=True)
    log = stage_dir / "log.txt"
    log.write_text("")
    started = time.time()
    for command in [stage["command"], stage.get("after")] + stage.get("more", []):
        if command is None:
            continue
        code = run_logged(command, log, environment)
        if code != 0:
            print(f"stage {args.stage}: failed with exit code {code}, see {log}", file=sys.stderr)
            return 1
    missing = [str(output) for output in outputs if not output.exists()]
    if missing:
        print(f"stage {args.stage}: did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    elapsed = time.time() - started
    seconds.write_text(f"seconds {elapsed:.0f}\nthreads {environment['FLOW_THREADS']}\n")
    stamp.write_text(key + "\n")
    print(f"stage {args.stage}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
