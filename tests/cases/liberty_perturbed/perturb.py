import argparse
import re
import sys
from pathlib import Path


# Scales every delay and constraint value of the stream ports by 1.05, as a model 5% off the
# block would be; the transition tables stay.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    lines = args.model.read_text().splitlines(keepends=True)
    pin = ""
    table = ""
    scaled = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(", line)
        if match:
            table = match.group(1)
        match = re.match(r'(\s*values\(")([^"]+)("\).*)', line, re.S)
        if match and re.match(r"[sm]_axis_", pin) and not table.endswith("_transition"):
            values = ",".join(f"{float(value) * 1.05:.5f}" for value in match.group(2).split(","))
            lines[number] = f"{match.group(1)}{values}{match.group(3)}"
            scaled += 1
    if not scaled:
        raise SystemExit(f"perturb: no stream port table in {args.model}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"perturb: {scaled} stream port tables scaled by 1.05 in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
