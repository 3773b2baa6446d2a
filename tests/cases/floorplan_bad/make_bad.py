import argparse
import importlib.util
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[3]

spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "flow" / "check_floorplan.py")
check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check)


class CaseError(Exception):
    pass


# COMMON STEPS
def macro(block, name):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and check.clean_name(inst.getName()).startswith(name + "."):
            return inst
    raise CaseError(f"the good database has no {name}")


def core_outline(block):
    dbu = block.getDbUnitsPerMicron()
    points = [(p.getX() / dbu, p.getY() / dbu) for p in block.getCoreAreaPolygon().getPoints()]
    return check.Outline(check.simplify(points))


def move(inst, x, y):
    """Moves the lower-left corner of an instance to (x, y) in microns."""
    dbu = inst.getBlock().getDbUnitsPerMicron()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    box = inst.getBBox()
    origin_x, origin_y = inst.getLocation()
    inst.setLocation(origin_x + round(x * dbu) - box.xMin(), origin_y + round(y * dbu) - box.yMin())
    inst.setPlacementStatus(status)


def turn(inst, orientation):
    # A database box follows its instance, so the corner is copied before the turn.
    dbu = inst.getBlock().getDbUnitsPerMicron()
    x, y = inst.getBBox().xMin() / dbu, inst.getBBox().yMin() / dbu
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orientation)
    inst.setPlacementStatus(status)
    move(inst, x, y)


def redraw_pin(block, name, layer_name, rect):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise CaseError(f"the good database has no port {name}")
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    layer = block.getTech().findLayer(layer_name)
    odb.dbBox.create(bpin, layer, *rect)
    bpin.setPlacementStatus("PLACED")


def chains(block):
    scan_in = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                     key=lambda bterm: bterm.getName())
    found = [(bterm, check.trace_chain(bterm)[0]) for bterm in scan_in]
    found = [(bterm, chain) for bterm, chain in found if chain]
    if not found:
        raise CaseError("the good database has no stitched chain")
    return found


def scan_input_net(flop):
    return flop.findITerm("SI").getNet()


def scan_output_net(flop):
    return flop.findITerm("QN").getNet()


def chain_of(block, domain):
    for bterm, chain in chains(block):
        if check.clock_domain(chain[0]) == domain:
            return bterm, chain
    raise CaseError(f"no chain on {domain}")


def end_chain_at(block, bterm, net):
    index = bterm.getName()[len("scan_in"):]
    port = block.findBTerm("scan_out" + index)
    port.disconnect()
    port.connect(net)


# CASES
# Each case changes one thing in a copy of the good database.
def macro_in_notch(block):
    core = core_outline(block)
    move(macro(block, "u_ref_bank[4]"), core.elbow[0] + 20.0, core.elbow[1] + 5.0)


def macro_r90(block):
    turn(macro(block, "u_bucket_bank[2]"), "R90")


def macro_not_fixed(block):
    macro(block, "u_ring_bank[0]").setPlacementStatus("PLACED")


def macro_near_edge(block):
    inst = macro(block, "u_out_fifo_ram")
    dbu = block.getDbUnitsPerMicron()
    move(inst, inst.getBBox().xMin() / dbu, core_outline(block).box[1] + 5.0)


def macro_overlap(block):
    dbu = block.getDbUnitsPerMicron()
    box = macro(block, "u_bucket_bank[0]").getBBox()
    move(macro(block, "u_bucket_bank[1]"), box.xMin() / dbu + 2.0, box.yMin() / dbu)


def macro_renamed(block):
    macro(block, "u_ref_bank[7]").rename("u_ref_bank[9].u_macro")


def ring_faces_west(block):
    inst = macro(block, "u_ring_bank[1]")
    turn(inst, "R0" if inst.getOrient() == "MY" else "MY")


def ref_bank_off_north(block):
    inst = macro(block, "u_ref_bank[0]")
    dbu = block.getDbUnitsPerMicron()
    move(inst, inst.getBBox().xMin() / dbu, inst.getBBox().yMin() / dbu - 20.0)


def bucket_groups_merged(block):
    dbu = block.getDbUnitsPerMicron()
    banks = sorted((macro(block, f"u_bucket_bank[{index}]") for index in range(8)),
                   key=lambda inst: inst.getBBox().xMin())
    gap = banks[4].getBBox().xMin() - banks[3].getBBox().xMax()
    for inst in banks[4:]:
        move(inst, (inst.getBBox().xMin() - gap) / dbu + 0.5, inst.getBBox().yMin() / dbu)


def s_axis_pin_south(block):
    dbu = block.getDbUnitsPerMicron()
    x = round(40.0 * dbu)
    redraw_pin(block, "s_axis_tvalid", "M5", (x - 12, 0, x + 12, 240))


def pin_half_outside(block):
    bterm = block.findBTerm("reg_addr[0]")
    box = next(box for bpin in bterm.getBPins() for box in bpin.getBoxes())
    width = box.xMax() - box.xMin()
    redraw_pin(block, "reg_addr[0]", "M4", (box.xMin() - width // 2, box.yMin(), box.xMax() - width // 2,
                                            box.yMax()))


def die_taller(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + round(2.7 * dbu)))


def pin_on_m8(block):
    bterm = block.findBTerm("reg_addr[0]")
    box = next(box for bpin in bterm.getBPins() for box in bpin.getBoxes())
    redraw_pin(block, "reg_addr[0]", "M8", (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def supply_pin_on_m8(block):
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() == "POWER":
            layer = block.getTech().findLayer("M8")
            boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for bpin in bterm.getBPins()
                     for box in bpin.getBoxes()]
            for bpin in list(bterm.getBPins()):
                odb.dbBPin.destroy(bpin)
            bpin = odb.dbBPin.create(bterm)
            for rect in boxes:
                odb.dbBox.create(bpin, layer, *rect)
            bpin.setPlacementStatus("FIRM")
            return
    raise CaseError("the good database has no power pin")


def low_utilization(block):
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE",
                                                              "ENDCAP_POST"):
            odb.dbInst.destroy(inst)


def rectangle_die(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for obstruction in list(block.getObstructions()):
        if obstruction.getBBox().getTechLayer().getName() == "M3":
            odb.dbObstruction.destroy(obstruction)


def cell_in_halo(block):
    dbu = block.getDbUnitsPerMicron()
    box = macro(block, "u_ref_bank[4]").getBBox()
    inst = next(inst for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"
                and inst.getPlacementStatus() == "PLACED")
    move(inst, box.xMax() / dbu + 0.5, box.yMin() / dbu + 10.0)


def row_in_halo(block):
    box = macro(block, "u_ref_bank[4]").getBBox()
    row = block.getRows()[0]
    site = row.getSite()
    odb.dbRow_create(block, "halo_row", site, box.xMax() + 54, box.yMin() + 2700, "R0", "HORIZONTAL",
                     10, site.getWidth())


def max_layer_m9(block):
    block.setMaxRoutingLayer(block.getTech().findLayer("M9").getRoutingLevel())


def unstitched(block):
    for _, chain in chains(block):
        chain[0].findITerm("SI").disconnect()


def plain_flop(block):
    _, chain = chain_of(block, "core_clk")
    flop = chain[len(chain) // 2]
    name = flop.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in flop.getITerms()}
    location = flop.getLocation()
    master = block.getDataBase().findMaster("DFFHQNx1_ASAP7_75t_L")
    odb.dbInst.destroy(flop)
    plain = odb.dbInst.create(block, master, name)
    for pin in ("CLK", "D", "QN", "VDD", "VSS"):
        if nets.get(pin) is not None:
            plain.findITerm(pin).connect(nets[pin])
    plain.setLocation(*location)
    plain.setPlacementStatus("PLACED")


def short_chain(block):
    bterm, chain = chain_of(block, "core_clk")
    middle = len(chain) // 2
    chain[middle + 1].findITerm("SI").disconnect()
    end_chain_at(block, bterm, scan_output_net(chain[middle]))


def synchronizer_last(block):
    flops = [inst for inst in block.getInsts() if check.is_flop(inst)]
    domains = {inst.getId(): check.clock_domain(inst) for inst in flops}
    first = check.synchronizer_first_stages(flops, domains)
    for bterm, chain in chains(block):
        inside = [index for index, flop in enumerate(chain[:-1]) if flop.getId() in first]
        if not inside:
            continue
        index = inside[0]
        stage = chain[index]
        chain[index + 1].findITerm("SI").connect(scan_input_net(stage))
        stage.findITerm("SI").connect(scan_output_net(chain[-1]))
        end_chain_at(block, bterm, scan_output_net(stage))
        return
    raise CaseError("no chain holds a synchronizer first stage before its end")


def mixed_chain(block):
    core_port, core_chain = chain_of(block, "core_clk")
    register_port, register_chain = chain_of(block, "reg_clk")
    register_chain[0].findITerm("SI").connect(scan_output_net(core_chain[-1]))
    block.findBTerm("scan_out" + core_port.getName()[len("scan_in"):]).disconnect()
    end_chain_at(block, core_port, scan_output_net(register_chain[-1]))
    block.findBTerm("scan_out" + register_port.getName()[len("scan_in"):]).disconnect()


CASES = {function.__name__: function for function in [
    macro_in_notch, macro_r90, macro_not_fixed, macro_near_edge, macro_overlap, macro_renamed,
    ring_faces_west, ref_bank_off_north, bucket_groups_merged, s_axis_pin_south, pin_half_outside, pin_on_m8,
    supply_pin_on_m8, low_utilization, rectangle_die, die_taller, cell_in_halo, row_in_halo, max_layer_m9,
    unstitched, plain_flop, short_chain, synchronizer_last, mixed_chain]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--good", default=str(ROOT / "build" / "flow" / "place" / "dme.odb"))
    parser.add_argument("--out", default=str(ROOT / "build" / "checks"))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()

    good = Path(args.good)
    if not good.exists():
        print(f"make_bad: the placed database {good} does not exist; run the flow through placement first")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    missed = 0
    for name in args.cases:
        target = out / f"{name}.odb"
        target.unlink(missing_ok=True)
        db = odb.dbDatabase.create()
        odb.read_db(db, str(good))
        try:
            CASES[name](db.getChip().getBlock())
        except CaseError as error:
            print(f"make_bad: cannot make {name}: {error}")
            missed += 1
            continue
        odb.write_db(db, str(target))
        print(f"make_bad: wrote {target}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
