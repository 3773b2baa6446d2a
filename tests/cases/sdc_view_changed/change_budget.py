import argparse
import re
import shutil
import sys
from pathlib import Path


# Copies the SDC views and moves the input stream's setup budget in the func view from 450 to
# 440 ps, a change that the view check must see.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    views = sorted(args.views.glob("dme_*.sdc"))
    if not views:
        raise SystemExit(f"change_budget: no dme_*.sdc in {args.views}")
    for view in views:
        shutil.copy(view, args.out / view.name)
    func = args.out / "dme_func.sdc"
    text, count = re.subn(r"(set_input_delay \{\*\}\$outside -max) 450 ", r"\g<1> 440 ", func.read_text())
    if count != 1:
        raise SystemExit(f"change_budget: found {count} input stream setup budgets in {func}, expected 1")
    func.write_text(text)
    print(f"change_budget: {func} holds a 440 ps input stream budget")


if __name__ == "__main__":
    sys.exit(main())
