#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

from stage import BUILD, ROOT, STAGES

TOOLS = [
    ("OpenROAD", ["openroad", "-version"]),
    ("Yosys", ["yosys", "-V"]),
    ("KLayout", ["klayout", "-v"]),
    ("Verilator", ["verilator", "--version"]),
    ("Icarus Verilog", ["iverilog", "-V"]),
    ("Python", ["python3", "--version"]),
    ("signoff", ["signoff", "--version"]),
]


def fail(message):
    raise SystemExit(f"release_record: {message}")


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def run(command):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{' '.join(command)}: {error}")
    if result.returncode != 0:
        fail(f"{' '.join(command)} exited with {result.returncode}: {result.stderr.strip()}")
    return result


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def read_seconds(path):
    fields = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if [field[0] for field in fields] != ["seconds", "threads"] or not all(
            len(field) == 2 and field[1].isdigit() for field in fields):
        fail(f"cannot parse {path}: expected the lines 'seconds N' and 'threads N'")
    return int(fields[0][1]), int(fields[1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a signoff run")
    parser.add_argument("--flow", default=BUILD, type=Path, help="stage folders (build/flow)")
    parser.add_argument("--not-run", action="append", default=[], help="something else left out of the release")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    # CHECKOUT
    commit = run(["git", "rev-parse", "HEAD"]).stdout.strip()
    changed = run(["git", "status", "--porcelain"]).stdout.splitlines()
    tree = f"with {len(changed)} changed or untracked files" if changed else "clean"

    # TOOLS
    versions = []
    for tool, command in TOOLS:
        result = run(command)
        lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        if not lines:
            fail(f"{' '.join(command)} printed no version")
        versions.append((tool, lines[0]))

    # STAGE TIMES
    times = []
    not_run = []
    for name in STAGES:
        path = args.flow / name / "seconds"
        try:
            times.append((name, *read_seconds(path)))
        except FileNotFoundError:
            built = (args.flow / name / "stamp").exists()
            not_run.append(f"Stage {name}: {'built with no time recorded' if built else 'not run'}.")
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")

    # SIGN-OFF REPORT
    report_path = Path(args.signoff) / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    if not isinstance(report, dict):
        fail(f"{report_path} is not a sign-off report")
    for key in ["verdict", "version", "release", "checks", "not_run"]:
        if report.get(key) in (None, ""):
            fail(f"{report_path} has no {key}")

    checks = []
    figures = []
    misses = []
    try:
        for name, check in report["checks"].items():
            status = check["status"]
            checks.append((name, status))
            for figure, entry in check["figures"].items():
                value = entry["value"]
                if isinstance(value, bool) or not isinstance(value, (int, float)):
                    fail(f"{report_path}: figure {figure} of check {name} has no number")
                figures.append((name, figure, f"{value:.6g}"))
            if status == "n/a":
                not_run.append(f"Check {name}: N/A, {'; '.join(check['notes']) or 'no reason given'}.")
            misses += [f"{name} {item['name']} {item['status']}: {item['text']}"
                       for item in check["items"] if item["status"] != "pass"]
        not_run += [f"Check {name}: left out of the run." for name in report["not_run"]]
    except (KeyError, TypeError, AttributeError) as error:
        fail(f"cannot read {report_path}: {type(error).__name__} {error}")
    not_run += [f"{text.rstrip('.')}." for text in args.not_run]

    # RECORD
    lines = ["Release record", "==============", "",
             f"Commit {commit}, tree {tree}.",
             f"Sign-off run ``{shown(args.signoff)}`` by signoff {report['version']}, "
             f"{'with' if report['release'] else 'without'} the release bars: SIGNOFF {report['verdict']}.", "",
             "Tools", "-----", ""]
    lines += table(["Tool", "Version"], versions)

    lines += ["Stage times", "-----------", "",
              f"Wall time of each stage at the thread count it ran at, from ``{shown(args.flow)}``.", ""]
    if times:
        lines += table(["Stage", "Seconds", "Threads"], times)
        total = sum(seconds for _, seconds, _ in times)
        lines += [f"The {len(times)} recorded stages took {total} s ({total / 3600:.1f} h) in all.", ""]
    else:
        lines += ["No stage has a recorded time.", ""]

    lines += ["Sign-off checks", "---------------", ""]
    lines += table(["Check", "Status"], checks)
    lines += ["The project's own checks of ``make signoff`` are not part of this report.", ""]
    if misses:
        lines += ["Items that did not pass::", ""] + [f"    {miss}" for miss in misses] + [""]

    lines += ["Figures", "-------", ""]
    lines += table(["Check", "Figure", "Value"], figures) if figures else ["The report gives no figures.", ""]

    lines += ["Not run", "-------", ""]
    lines += [f"- {text}" for text in not_run] if not_run else ["Nothing was left out."]
    text = "\n".join(lines) + "\n"

    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
