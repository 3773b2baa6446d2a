"""Copies a SPEF with the parasitics of the listed nets multiplied, so that they read as heavy wires."""
import re
import sys

FACTOR = 20.0


# The database escapes only brackets in a hierarchical net name, and the SPEF its dots as well, so
# names are compared without their escapes.
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main(source, names_file, target):
    names = {plain(name) for name in open(names_file).read().split()}
    indices = set()
    scaled = 0
    current = None
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if line.startswith("*D_NET "):
                fields = line.split()
                current = fields[1] in indices or plain(fields[1]) in names
                if current:
                    fields[2] = f"{float(fields[2]) * FACTOR:g}"
                    line = " ".join(fields) + "\n"
                    scaled += 1
            elif line.startswith("*END"):
                current = False
            elif current and re.match(r"^\d+ ", line):
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * FACTOR:g}"
                line = " ".join(fields) + "\n"
            elif current is None and line.startswith("*") and " " in line:
                index, name = line.rstrip("\n").split(" ", 1)
                if plain(name) in names:
                    indices.add(index)
            out.write(line)
    if scaled != len(names):
        sys.exit(f"heavy_nets: {scaled} of {len(names)} nets found in {source}")


if __name__ == "__main__":
    main(*sys.argv[1:])
