import argparse
import importlib.util
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# PLAN FIGURES
ASPECT_RATIO = 1.5
DIE_SIZE = (323.244, 215.460)
UTILIZATION_RANGE = (40.0, 60.0)
EDGE_CLEARANCE = 14.0
FLUSH_TOLERANCE = 0.3
GROUP_GAP = 14.0
CHAIN_COUNT = 8
CORE_CHAINS = 7
CHAIN_BALANCE = 0.10
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYER = "M9"
PIN_LAYERS = {f"M{level}" for level in range(1, 8)}

MACROS = {f"u_ref_bank[{index}]": "fakeram_256x128" for index in range(8)}
MACROS.update({f"u_bucket_bank[{index}]": "fakeram7_256x32" for index in range(8)})
MACROS.update({f"u_ring_bank[{index}]": "fakeram_256x64" for index in range(2)})
MACROS["u_out_fifo_ram"] = "fakeram_256x64"
MACRO_NAME = re.compile(r"^(u_(?:ref|bucket|ring)_bank\[\d+\]|u_out_fifo_ram)\.")

WEST_PORTS = re.compile(r"^(reg_.*|core_clk|core_rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$")
CLOCK_PORTS = ("core_clk", "reg_clk")
RESET_PORTS = ("core_rst_n", "reg_rst_n")

FLOP_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP_MASTER = re.compile(r"^SDFH")
PASS_MASTER = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
AREA_EXCLUDED = re.compile(r"^(FILLER|DECAP)")

failures = []


def fail(message):
    failures.append(message)


# GEOMETRY
# Rectangles are (x0, y0, x1, y1) tuples in microns.
def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def overlaps(a, b, margin=1e-3):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def subtract(rect, cutter):
    if not overlaps(rect, cutter, 0.0):
        return [rect]
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = intersection(rect, cutter)
    pieces = [(x0, y0, x1, cy0), (x0, cy1, x1, y1), (x0, cy0, cx0, cy1), (cx1, cy0, x1, cy1)]
    return [piece for piece in pieces if area(piece) > 1e-9]


def uncovered(rects, cutters):
    left = list(rects)
    for cutter in cutters:
        left = [piece for rect in left for piece in subtract(rect, cutter)]
    return [rect for rect in left if area(rect) > 1e-6]


def bloat(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def simplify(points):
    clean = []
    for point in points:
        if not clean or point != clean[-1]:
            clean.append(point)
    if len(clean) > 1 and clean[0] == clean[-1]:
        clean.pop()
    changed = True
    while changed and len(clean) > 3:
        changed = False
        for index in range(len(clean)):
            before, point, after = clean[index - 1], clean[index], clean[(index + 1) % len(clean)]
            if (before[0] == point[0] == after[0]) or (before[1] == point[1] == after[1]):
                del clean[index]
                changed = True
                break
    return clean


class Outline:
    """A rectangle or a rectangle without its north-east corner, in microns."""

    def __init__(self, points):
        xs = sorted({x for x, _ in points}) or [0.0]
        ys = sorted({y for _, y in points}) or [0.0]
        self.box = (xs[0], ys[0], xs[-1], ys[-1])
        self.elbow = None
        if len(points) == 6 and len(xs) == 3 and len(ys) == 3:
            x0, y0, x1, y1 = self.box
            elbow = (xs[1], ys[1])
            expected = {(x0, y0), (x1, y0), (x1, ys[1]), elbow, (xs[1], y1), (x0, y1)}
            if set(points) == expected:
                self.elbow = elbow
        self.valid = (len(points) == 4 and len(xs) == 2 and len(ys) == 2) or self.elbow is not None

    def rects(self):
        x0, y0, x1, y1 = self.box
        if self.elbow is None:
            return [self.box]
        ex, ey = self.elbow
        return [(x0, y0, x1, ey), (x0, ey, ex, y1)]

    def notch(self):
        if self.elbow is None:
            return None
        return (self.elbow[0], self.elbow[1], self.box[2], self.box[3])


# DATABASE
def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    return db, block


def clean_name(name):
    return name.replace("\\", "")


# FLOW SETTINGS
def tcl_sources(flow_dir):
    return sorted(flow_dir.glob("*.tcl"))


def tcl_variables(paths):
    variables = {}
    for path in paths:
        for match in re.finditer(r"^\s*set\s+(\w+)\s+([^\s#][^#\n]*?)\s*$", path.read_text(), re.M):
            variables.setdefault(match.group(1), match.group(2))
    return variables


def resolve(word, variables, depth=0):
    word = word.strip("{}\"")
    match = re.fullmatch(r"\$\{?(\w+)\}?", word)
    if match and depth < 5:
        value = variables.get(match.group(1))
        return None if value is None else resolve(value, variables, depth + 1)
    return word


def halo_widths(flow_dir):
    paths = tcl_sources(flow_dir)
    shared = tcl_variables(paths)
    widths = {}
    for path in paths:
        variables = {**shared, **tcl_variables([path])}
        text = re.sub(r"#[^\n]*", "", path.read_text())
        for match in re.finditer(r"(-halo(?:_width)?(?:_[xy])?)\s+(\{[^}]*\}|\S+)", text):
            words = match.group(2).strip("{}").split()
            for index, word in enumerate(words):
                widths[f"{path.name}: {match.group(1)} {match.group(2)} ({index})"] = resolve(word, variables)
        for match in re.finditer(r"^\s*set\s+((?:macro_)?halo(?:_width)?)\s+(\S+)", text, re.M):
            widths[f"{path.name}: set {match.group(1)}"] = resolve(match.group(2), variables)
    return widths


def grade_signal_layers(flow_dir):
    grade = flow_dir / "grade.py"
    if not grade.exists():
        return None
    spec = importlib.util.spec_from_file_location("flow_grade", grade)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return list(getattr(module, "SIGNAL_LAYERS", []) or [])


def expand(word, variables, signal_layers):
    """Substitutes variables and the grade's layer list into a Tcl word."""
    for _ in range(5):
        word = re.sub(r"\[join \$grade_signal_layers -\]", "-".join(signal_layers), word)
        word = re.sub(r"\[lindex \$grade_signal_layers (?:end|1)\]", signal_layers[-1], word)
        word = re.sub(r"\[lindex \$grade_signal_layers 0\]", signal_layers[0], word)
        word = re.sub(r"\$\{?(\w+)\}?", lambda match: variables.get(match.group(1), "?"), word)
    return word


def routing_settings(flow_dir, signal_layers):
    """Top signal layer of every routing-layer setting in the flow scripts."""
    paths = tcl_sources(flow_dir)
    shared = tcl_variables(paths)
    settings = {}
    pattern = (r"(set_routing_layers[^\n]*?-signal|-max_routing_layer|-top_routing_layer"
               r"|set_max_routing_layer|-max_layer)\s+(\[[^\]]*\]-\[[^\]]*\]|\[[^\]]*\]|\S+)")
    for path in paths:
        variables = {**shared, **tcl_variables([path])}
        text = re.sub(r"#[^\n]*", "", path.read_text())
        for match in re.finditer(pattern, text):
            word = expand(match.group(2), variables, signal_layers or ["?"])
            top = re.findall(r"M\d+", word)
            settings[f"{path.name}: {match.group(0).strip()}"] = top[-1] if top else None
    return settings


# OUTLINE AND UTILIZATION
def check_outline(block, dbu):
    die_points = [(p.getX() / dbu, p.getY() / dbu) for p in block.getDieAreaPolygon().getPoints()]
    die = Outline(simplify(die_points))
    core_points = [(p.getX() / dbu, p.getY() / dbu) for p in block.getCoreAreaPolygon().getPoints()]
    core = Outline(simplify(core_points))

    x0, y0, x1, y1 = die.box
    width, height = x1 - x0, y1 - y0
    print(f"die {width:.3f} x {height:.3f} um")
    if abs(width - DIE_SIZE[0]) > 1e-3 or abs(height - DIE_SIZE[1]) > 1e-3:
        fail(f"outline: bounding box is {width:.3f} x {height:.3f} um, not the fixed "
             f"{DIE_SIZE[0]:.3f} x {DIE_SIZE[1]:.3f} um")
    if abs(width / height - ASPECT_RATIO) > 0.01 * ASPECT_RATIO:
        fail(f"outline: bounding box is {width:.3f} x {height:.3f} um, ratio {width / height:.3f}, not 1.5:1")
    if not die.valid or not core.valid:
        fail("outline: die or core is neither a rectangle nor an L")
        return die, core, (x0 + width / 2, y0 + height / 2, x1, y1)

    quarter = (x0 + width / 2, y0 + height / 2, x1, y1)
    if die.elbow is not None:
        ex, ey = die.elbow
        if abs(ex - quarter[0]) > 0.01 * width or abs(ey - quarter[1]) > 0.01 * height:
            fail(f"outline: die notch starts at ({ex:.3f}, {ey:.3f}), not at the north-east quarter "
                 f"({quarter[0]:.3f}, {quarter[1]:.3f})")
        notch = die.notch()
        if core.elbow is None:
            fail("outline: die is an L but the core is a rectangle")
        elif core.elbow[0] > ex + 1e-3 or core.elbow[1] > ey + 1e-3:
            fail("outline: core reaches into the die notch")
        print(f"notch {x1 - ex:.3f} x {y1 - ey:.3f} um (polygon die)")
    else:
        notch = quarter
        check_notch_blockages(block, dbu, notch)
        print(f"notch {x1 - notch[0]:.3f} x {y1 - notch[1]:.3f} um (blockages)")
        # A rectangular core with a blocked notch is judged as the L that remains.
        cx0, cy0, cx1, cy1 = core.box
        if core.elbow is None and cx0 < notch[0] < cx1 and cy0 < notch[1] < cy1:
            nx, ny = notch[0], notch[1]
            core = Outline([(cx0, cy0), (cx1, cy0), (cx1, ny), (nx, ny), (nx, cy1), (cx0, cy1)])

    keep_out = notch
    if core.elbow is not None:
        keep_out = (core.elbow[0], core.elbow[1], x1, y1)
    return die, core, keep_out


def check_notch_blockages(block, dbu, notch):
    placement = [box_rect(blockage.getBBox(), dbu) for blockage in block.getBlockages()
                 if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    if uncovered([notch], placement):
        fail("outline: die is a rectangle and no hard placement blockage covers the whole notch")
    by_layer = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None:
            by_layer.setdefault(layer.getName(), []).append(box_rect(box, dbu))
    for layer in block.getTech().getLayers():
        if layer.getType() != "ROUTING" or not re.fullmatch(r"M\d+", layer.getName()):
            continue
        if uncovered([notch], by_layer.get(layer.getName(), [])):
            fail(f"outline: die is a rectangle and no routing blockage covers the whole notch on {layer.getName()}")


def box_rect(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def check_notch_contents(block, dbu, keep_out):
    inside = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        if overlaps(box_rect(inst.getBBox(), dbu), keep_out):
            inside.append(clean_name(inst.getName()))
    for name in inside[:5]:
        fail(f"notch: {name} lies in the notch")
    if len(inside) > 5:
        fail(f"notch: further instances in the notch: {len(inside) - 5}")
    rows = [row for row in block.getRows() if overlaps(box_rect(row.getBBox(), dbu), keep_out)]
    if rows:
        fail(f"notch: placement rows reaching into the notch: {len(rows)}")


def check_utilization(block, dbu, core):
    core_area = sum(area(rect) for rect in core.rects())
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if AREA_EXCLUDED.match(master.getName()):
            continue
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += size
        else:
            cell_area += size
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization {utilization:.1f}% (cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"L-shaped core {core_area:.0f} um2)")
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        fail(f"utilization: {utilization:.1f}% over the L-shaped core is outside {low:.0f}% to {high:.0f}%")


# MACROS
class Macro:
    def __init__(self, name, inst, dbu):
        self.name = name
        self.inst = inst
        self.box = box_rect(inst.getBBox(), dbu)

    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def core_edges(core):
    """Each edge of the core as (label, axis, position, span, inward sign)."""
    x0, y0, x1, y1 = core.box
    if core.elbow is None:
        return [("south", "y", y0, (x0, x1), 1), ("east", "x", x1, (y0, y1), -1),
                ("north", "y", y1, (x0, x1), -1), ("west", "x", x0, (y0, y1), 1)]
    ex, ey = core.elbow
    return [("south", "y", y0, (x0, x1), 1), ("east", "x", x1, (y0, ey), -1),
            ("notch south", "y", ey, (ex, x1), -1), ("notch west", "x", ex, (ey, y1), -1),
            ("north", "y", y1, (x0, ex), -1), ("west", "x", x0, (y0, y1), 1)]


def edge_gaps(box, core):
    gaps = {}
    for label, axis, position, (low, high), sign in core_edges(core):
        if axis == "y":
            if not (box[0] < high - 1e-3 and box[2] > low + 1e-3):
                continue
            gap = box[1] - position if sign > 0 else position - box[3]
        else:
            if not (box[1] < high - 1e-3 and box[3] > low + 1e-3):
                continue
            gap = box[0] - position if sign > 0 else position - box[2]
        gaps[label] = gap
    return gaps


def find_macros(block, dbu):
    found = {name: [] for name in MACROS}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = clean_name(inst.getName())
        match = MACRO_NAME.match(name)
        if match is None or match.group(1) not in found:
            fail(f"macro: {name} is not one of the plan's macros")
            continue
        found[match.group(1)].append(inst)
    macros = {}
    for name, insts in found.items():
        if len(insts) != 1:
            fail(f"macro: {name} matches {len(insts)} macro instances")
            continue
        inst = insts[0]
        if inst.getMaster().getName() != MACROS[name]:
            fail(f"macro: {name} is {inst.getMaster().getName()}, expected {MACROS[name]}")
        macros[name] = Macro(name, inst, dbu)
    return macros


def check_macro_rules(block, dbu, core, macros):
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    core_rects = core.rects()
    for macro in macros.values():
        inst = macro.inst
        # The database calls DEF's FIXED status FIRM, and LOCKED is fixed as well.
        status = inst.getPlacementStatus()
        if status not in ("FIRM", "LOCKED"):
            fail(f"macro: {macro.name} is {status}, not FIXED")
        orientation = inst.getOrient()
        if orientation not in ("R0", "MY"):
            fail(f"macro: {macro.name} has orientation {orientation}, not R0 or MY")
        box = inst.getBBox()
        if any(value % grid for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            fail(f"macro: {macro.name} is off the manufacturing grid")
        if uncovered([macro.box], core_rects):
            fail(f"macro: {macro.name} is not inside the core")
        for label, gap in edge_gaps(macro.box, core).items():
            if FLUSH_TOLERANCE < gap < EDGE_CLEARANCE - 1e-3:
                fail(f"macro: {macro.name} lies {gap:.3f} um from the {label} core edge "
                     f"(flush or at least {EDGE_CLEARANCE:.0f} um)")

    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(macros[name].box, macros[other].box):
                fail(f"macro: {name} overlaps {other}")

    crossing = {name: [] for name in macros}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_rect(inst.getBBox(), dbu)
        for macro in macros.values():
            if overlaps(box, macro.box):
                crossing[macro.name].append(clean_name(inst.getName()))
    for name, insts in sorted(crossing.items()):
        if insts:
            fail(f"macro: {name} overlaps standard cells: {len(insts)}, such as {insts[0]}")


def in_area(box, region):
    return (box[0] >= region[0] - FLUSH_TOLERANCE and box[1] >= region[1] - FLUSH_TOLERANCE
            and box[2] <= region[2] + FLUSH_TOLERANCE and box[3] <= region[3] + FLUSH_TOLERANCE)


def pins_face_east(macro):
    centre = macro.centre()[0]
    xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in macro.inst.getITerms()
          if iterm.getMTerm().getSigType() == "SIGNAL"]
    if not xs:
        return False
    dbu = macro.inst.getBlock().getDbUnitsPerMicron()
    return sum(xs) / len(xs) / dbu > centre


def check_regions(core, macros):
    if core.elbow is None:
        fail("region: the core has no elbow, so the arms cannot be told apart")
        return
    x0, y0, x1, y1 = core.box
    ex, ey = core.elbow
    north_west = (x0, ey, ex, y1)
    south_east = (ex, y0, x1, ey)
    south_west = (x0, y0, ex, ey)
    south = (x0, y0, x1, ey)

    def present(names):
        return [macros[name] for name in names if name in macros]

    north_refs = present([f"u_ref_bank[{index}]" for index in range(4)])
    for macro in north_refs:
        if not in_area(macro.box, north_west):
            fail(f"region: {macro.name} is not in the north-west arm")
        elif y1 - macro.box[3] > FLUSH_TOLERANCE:
            fail(f"region: {macro.name} is not against the north edge")

    east_refs = present([f"u_ref_bank[{index}]" for index in range(4, 8)])
    for macro in east_refs:
        if not in_area(macro.box, south_east):
            fail(f"region: {macro.name} is not in the south-east arm")
    if east_refs and x1 - max(macro.box[2] for macro in east_refs) > FLUSH_TOLERANCE:
        fail("region: u_ref_bank[4..7] are not against the east edge")

    ref_east = max((macro.box[2] for macro in north_refs), default=x0)
    for macro in present(["u_ring_bank[0]", "u_ring_bank[1]"]):
        if not in_area(macro.box, north_west):
            fail(f"region: {macro.name} is not in the north-west arm")
        elif macro.box[0] < ref_east - 1e-3 or ex - macro.box[2] > macro.box[0] - x0:
            fail(f"region: {macro.name} is not beside the notch edge")
        elif not pins_face_east(macro):
            fail(f"region: {macro.name} does not face its pins east toward the notch edge")

    buckets = present([f"u_bucket_bank[{index}]" for index in range(8)])
    for macro in buckets:
        if not in_area(macro.box, south_west):
            fail(f"region: {macro.name} is not in the south-west corner")
    if len(buckets) == 8:
        check_bucket_groups(buckets)

    for macro in present(["u_out_fifo_ram"]):
        if not in_area(macro.box, south):
            fail("region: u_out_fifo_ram is not in the south part of the core")
        elif macro.box[1] - y0 > ey - macro.box[3]:
            fail("region: u_out_fifo_ram is nearer the arm boundary than the south edge")


def separation(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3], 0.0)


def check_bucket_groups(buckets):
    # The widest link of a single-linkage spanning tree separates the two groups.
    linked = [buckets[0]]
    links = []
    rest = buckets[1:]
    while rest:
        gap, new, old = min(((separation(a.box, b.box), index, b) for index, a in enumerate(rest) for b in linked),
                            key=lambda item: item[0])
        macro = rest.pop(new)
        links.append((gap, macro, old))
        linked.append(macro)
    links.sort(key=lambda item: item[0])
    widest = links[-1]
    groups = {macro.name: {macro.name} for macro in buckets}
    for gap, macro, other in links[:-1]:
        merged = groups[macro.name] | groups[other.name]
        for name in merged:
            groups[name] = merged
    sizes = sorted({frozenset(group) for group in groups.values()}, key=len)
    inner = links[-2][0] if len(links) > 1 else 0.0
    if [len(group) for group in sizes] != [4, 4] or widest[0] <= inner + 1e-3:
        fail("region: the bucket banks do not form two groups of four with a gap between")
    elif widest[0] < GROUP_GAP:
        fail(f"region: the bucket groups are {widest[0]:.3f} um apart, less than {GROUP_GAP:.0f} um")
    else:
        print(f"bucket groups {widest[0]:.3f} um apart")


def check_keep_outs(block, dbu, macros, widths):
    values = {}
    for source, value in widths.items():
        try:
            values[source] = float(value)
        except (TypeError, ValueError):
            fail(f"keep-out: cannot read the halo width from {source}")
    if not values and not failures_about("keep-out"):
        fail("keep-out: the flow states no macro halo width")
        return
    distinct = sorted(set(values.values()))
    if len(distinct) != 1:
        if distinct:
            fail(f"keep-out: the flow states different halo widths {distinct}")
        return
    halo = distinct[0]
    print(f"macro halo {halo:.3f} um")

    rows = [box_rect(row.getBBox(), dbu) for row in block.getRows()]
    hard = [box_rect(blockage.getBBox(), dbu) for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    macro_boxes = [macro.box for macro in macros.values()]
    for macro in macros.values():
        cutters = hard + macro_boxes
        inst_halo = macro.inst.getTransformedHalo()
        if inst_halo is not None:
            cutters.append(box_rect(inst_halo, dbu))
        ring = bloat(macro.box, halo - 1e-3)
        open_rows = uncovered([intersection(row, ring) for row in rows if overlaps(row, ring)], cutters)
        if open_rows:
            fail(f"keep-out: {macro.name} has placement rows within its {halo:.3f} um halo")

    ring_boxes = {name: bloat(macro.box, halo - 1e-3) for name, macro in macros.items()}
    crowded = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_rect(inst.getBBox(), dbu)
        for name, ring in ring_boxes.items():
            if overlaps(box, ring):
                crowded.setdefault(name, []).append(clean_name(inst.getName()))
    for name, insts in sorted(crowded.items()):
        fail(f"keep-out: cells within the halo of {name}: {len(insts)}, such as {insts[0]}")


def failures_about(topic):
    return [line for line in failures if line.startswith(topic)]


# PINS AND LAYERS
def pin_edge(rect, die, tolerance=0.01):
    x0, y0, x1, y1 = die.box
    ex, ey = die.elbow if die.elbow is not None else ((x0 + x1) / 2, (y0 + y1) / 2)

    def on_vertical(x, low, high):
        return rect[0] <= x + tolerance and rect[2] >= x - tolerance and rect[1] >= low - tolerance \
            and rect[3] <= high + tolerance

    def on_horizontal(y, low, high):
        return rect[1] <= y + tolerance and rect[3] >= y - tolerance and rect[0] >= low - tolerance \
            and rect[2] <= high + tolerance

    if on_vertical(x0, y0, y1):
        return "west"
    if on_horizontal(y0, x0, x1):
        return "south"
    if on_vertical(ex, ey, y1):
        return "notch east-facing"
    if on_horizontal(ey, ex, x1):
        return "notch north-facing"
    if on_vertical(x1, y0, ey):
        return "east"
    if on_horizontal(y1, x0, ex):
        return "north"
    return "inside"


def inside_die(rect, die, tolerance=1e-3):
    x0, y0, x1, y1 = die.box
    if rect[0] < x0 - tolerance or rect[1] < y0 - tolerance or rect[2] > x1 + tolerance \
            or rect[3] > y1 + tolerance:
        return False
    if die.elbow is None:
        return True
    ex, ey = die.elbow
    return not overlaps(rect, (ex, ey, x1, y1), tolerance)


def wanted_edge(name):
    if name.startswith("s_axis_"):
        return "notch east-facing"
    if name.startswith("m_axis_"):
        return "south"
    if WEST_PORTS.match(name):
        return "west"
    return None


def check_pins(block, dbu, die):
    supplies = {"POWER": 0, "GROUND": 0}
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        kind = net.getSigType() if net is not None else bterm.getSigType()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()
                 if bpin.getPlacementStatus() != "NONE"]
        if kind in supplies:
            supplies[kind] += 1
            layers = sorted({box.getTechLayer().getName() for box in boxes})
            if not boxes:
                fail(f"pins: supply pin {name} has no shape")
            elif layers != [SUPPLY_LAYER]:
                fail(f"pins: supply pin {name} is on {' '.join(layers)}, not only {SUPPLY_LAYER}")
            continue
        if not boxes:
            fail(f"pins: {name} is not placed")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            if layer not in PIN_LAYERS:
                fail(f"pins: {name} is on {layer}, outside M1 to M7")
        for box in boxes:
            if not inside_die(box_rect(box, dbu), die):
                fail(f"pins: {name} reaches outside the die")
        wanted = wanted_edge(name)
        edges = sorted({pin_edge(box_rect(box, dbu), die) for box in boxes})
        if wanted is None:
            fail(f"pins: {name} is not a port of the plan")
        elif edges != [wanted]:
            fail(f"pins: {name} is on the {' and '.join(edges)} edge, expected the {wanted} edge")
    for kind, count in supplies.items():
        if count == 0:
            fail(f"pins: no {kind.lower()} supply pin")


def check_routing(block, flow_dir):
    signal_layers = grade_signal_layers(flow_dir)
    if signal_layers is None:
        fail("routing: flow/grade.py is missing, so the signal layer range is not stated")
    elif not signal_layers or signal_layers[-1] != SIGNAL_TOP_LAYER:
        fail(f"routing: the grade's signal layers {signal_layers} do not end at {SIGNAL_TOP_LAYER}")

    top = block.getMaxRoutingLayer()
    tech = block.getTech()
    stored = None
    if top is not None and top > 0:
        for layer in tech.getLayers():
            if layer.getType() == "ROUTING" and layer.getRoutingLevel() == top:
                stored = layer.getName()
        print(f"max routing layer in the database {stored}")
        if stored != SIGNAL_TOP_LAYER:
            fail(f"routing: the database's max routing layer is {stored}, not {SIGNAL_TOP_LAYER}")

    settings = routing_settings(flow_dir, signal_layers)
    for source, layer in sorted(settings.items()):
        if layer is None:
            fail(f"routing: cannot read the top layer from {source}")
        elif layer != SIGNAL_TOP_LAYER:
            fail(f"routing: {source} ends at {layer}, not {SIGNAL_TOP_LAYER}")
    if not settings and stored is None:
        fail("routing: no max routing layer setting in the flow scripts or the database")


# NETLIST
def is_flop(inst):
    return bool(FLOP_MASTER.match(inst.getMaster().getName()))


def is_pass(inst):
    return bool(PASS_MASTER.match(inst.getMaster().getName()))


def signal_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def signal_output(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def driver(net, through_gates=False):
    """Port name or instance that drives a net, looking through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("INPUT", "INOUT"):
                return bterm.getName()
        source = None
        for term in net.getITerms():
            if term.isOutputSignal():
                source = term.getInst()
        if source is None:
            return None
        name = source.getMaster().getName()
        if is_pass(source):
            net = signal_input(source).getNet()
        elif through_gates and name.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        else:
            return source
    return None


def clock_domain(inst):
    clock = inst.findITerm("CLK")
    root = driver(clock.getNet() if clock else None, through_gates=True)
    return root if isinstance(root, str) else "unknown"


def scan_sinks(net, seen):
    """Scan inputs and scan-out ports reached from a net through buffers and inverters."""
    flops = []
    ports = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                ports.append(bterm.getName())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI" and is_flop(inst):
                flops.append(inst)
            elif is_pass(inst):
                pending.append(signal_output(inst).getNet())
    return flops, ports


def trace_chain(bterm):
    chain = []
    seen = set()
    visited = set()
    flops, ports = scan_sinks(bterm.getNet(), seen)
    while True:
        if len(flops) + len(ports) > 1:
            return chain, f"branches after {len(chain)} flip-flops"
        if ports:
            return chain, ports[0]
        if not flops:
            return chain, None
        flop = flops[0]
        if flop.getId() in visited:
            return chain, "loops"
        visited.add(flop.getId())
        chain.append(flop)
        output = signal_output(flop)
        flops, ports = scan_sinks(output.getNet() if output else None, seen)


def synchronizer_first_stages(flops, domains):
    first = set()
    for inst in flops:
        if re.search(r"_sync\.first\b", clean_name(inst.getName())):
            first.add(inst.getId())
            continue
        data = inst.findITerm("D")
        source = driver(data.getNet() if data else None)
        if isinstance(source, str):
            if source not in CLOCK_PORTS and not source.startswith("scan"):
                foreign = source.startswith("reg_") and domains[inst.getId()] != "reg_clk"
                if source == "reg_req" or foreign:
                    first.add(inst.getId())
        elif source is not None and is_flop(source) and domains.get(source.getId()) not in (None,
                                                                                            domains[inst.getId()]):
            first.add(inst.getId())
    return first


def reset_synchronizer(inst):
    for pin in ("SETN", "RESETN"):
        term = inst.findITerm(pin)
        if term is None or term.getNet() is None:
            continue
        source = driver(term.getNet())
        if source in RESET_PORTS:
            return True
    return False


def check_scan(block, before_scan):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    scan_in = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                     key=lambda bterm: bterm.getName())
    stitched = any(scan_sinks(bterm.getNet(), set())[0] for bterm in scan_in)
    if not stitched:
        if before_scan:
            print("scan: chains not stitched, skipped before scan")
            return
        fail("scan: scan chains not stitched")

    plain = [inst for inst in flops if not SCAN_FLOP_MASTER.match(inst.getMaster().getName())
             and not reset_synchronizer(inst)]
    if plain:
        fail(f"scan: plain flip-flops outside the reset synchronizers: {len(plain)}, such as "
             f"{clean_name(plain[0].getName())} ({plain[0].getMaster().getName()})")
    if not stitched:
        return

    domains = {inst.getId(): clock_domain(inst) for inst in flops}
    first_stages = synchronizer_first_stages(flops, domains)
    chains = []
    for bterm in scan_in:
        chain, end = trace_chain(bterm)
        if not chain:
            fail(f"scan: {bterm.getName()} drives no scan flip-flop")
            continue
        if end is None or not end.startswith("scan_out"):
            fail(f"scan: chain from {bterm.getName()} {end or 'reaches no scan output'}")
        chain_domains = sorted({domains[inst.getId()] for inst in chain})
        if len(chain_domains) != 1:
            fail(f"scan: chain from {bterm.getName()} mixes clocks {' '.join(chain_domains)}")
        if chain[-1].getId() in first_stages:
            fail(f"scan: chain from {bterm.getName()} ends on the synchronizer stage "
                 f"{clean_name(chain[-1].getName())}")
        chains.append((bterm.getName(), chain_domains[0] if len(chain_domains) == 1 else "mixed", len(chain)))
        print(f"chain {bterm.getName()} -> {end}: {len(chain)} flip-flops on {chain_domains[0]}"
              if len(chain_domains) == 1 else f"chain {bterm.getName()}: {len(chain)} flip-flops, mixed")

    if len(chains) != CHAIN_COUNT:
        fail(f"scan: {len(chains)} chains, expected {CHAIN_COUNT}")
    register_chains = [chain for chain in chains if chain[1] == "reg_clk"]
    core_chains = [chain for chain in chains if chain[1] == "core_clk"]
    if len(register_chains) != 1 or len(core_chains) != CORE_CHAINS:
        fail(f"scan: {len(register_chains)} reg_clk chains and {len(core_chains)} core_clk chains, "
             f"expected 1 and {CORE_CHAINS}")
    if core_chains:
        lengths = [chain[2] for chain in core_chains]
        if max(lengths) > (1 + CHAIN_BALANCE) * min(lengths):
            fail(f"scan: core_clk chains hold {min(lengths)} to {max(lengths)} flip-flops, "
                 f"not within {CHAIN_BALANCE:.0%}")

    on_chain = set()
    for bterm in scan_in:
        on_chain |= {inst.getId() for inst in trace_chain(bterm)[0]}
    loose = [inst for inst in flops if SCAN_FLOP_MASTER.match(inst.getMaster().getName())
             and inst.getId() not in on_chain]
    if loose:
        fail(f"scan: scan flip-flops on no chain: {len(loose)}, such as {clean_name(loose[0].getName())}")

    enables = [inst for inst in flops if SCAN_FLOP_MASTER.match(inst.getMaster().getName())
               and driver(inst.findITerm("SE").getNet()) != "scan_en"]
    if enables:
        fail(f"scan: scan flip-flops whose SE is not driven by scan_en: {len(enables)}, such as "
             f"{clean_name(enables[0].getName())}")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(ROOT / "build" / "flow" / "place" / "dme.odb"))
    parser.add_argument("--flow", default=str(ROOT / "flow"), help="folder of the flow scripts")
    parser.add_argument("--before-scan", action="store_true")
    args = parser.parse_args()

    database = Path(args.database)
    if not database.exists():
        print(f"FAIL database: {database} does not exist")
        return 1
    _, block = load(database)
    if block is None:
        print(f"FAIL database: {database} holds no block")
        return 1
    dbu = block.getDbUnitsPerMicron()
    flow_dir = Path(args.flow)

    die, core, keep_out = check_outline(block, dbu)
    check_notch_contents(block, dbu, keep_out)
    check_utilization(block, dbu, core)
    macros = find_macros(block, dbu)
    check_macro_rules(block, dbu, core, macros)
    check_regions(core, macros)
    check_keep_outs(block, dbu, macros, halo_widths(flow_dir))
    check_pins(block, dbu, die)
    check_routing(block, flow_dir)
    check_scan(block, args.before_scan)

    for line in failures:
        print(f"FAIL {line}")
    print(f"check_floorplan: {len(failures)} failures in {database}" if failures
          else f"check_floorplan: {database} meets the floorplan and scan targets")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
