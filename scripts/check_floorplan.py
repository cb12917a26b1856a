# Floorplan and scan targets of savona_rx

import re
import sys

import odb

UTILIZATION = 0.56
ASPECT = 1.3
# The outline frozen with the RTL (specification, section "RTL freeze")
FROZEN_DIE = (1837.84, 1413.72)
FROZEN_CORE = (1817.28, 1391.04)
MACRO_HEIGHT_2P = 136.97
CHANNEL = 100.0
PAIR_GAP = 20.0
STACK_HEIGHT = 6 * MACRO_HEIGHT_2P + 3 * CHANNEL + 2 * PAIR_GAP
PAIRS = [
    ("u_disc/u_prev_bin", "u_disc/u_soft_hist"),
    ("u_corr/u_win_hi", "u_corr/u_win_lo"),
    ("u_tracker/u_pkt_state", "u_packer/u_rec_buf"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SCAN_CHAINS = 8

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
stitched = "--stitched" in sys.argv
if len(arguments) != 2:
    sys.exit("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb [--stitched]")
failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def load(path):
    print(f"check_floorplan: reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


floorplan_db, floorplan = load(arguments[0])
database, block = load(arguments[1])
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def utilization(design):
    insts = [inst for inst in design.getInsts() if not inst.getMaster().isFiller()]
    return sum(area(inst.getBBox()) for inst in insts) / area(design.getCoreArea())


def macro(path):
    return block.findInst(path.replace("/", ".") + ".u_mem")


# Outline and utilization
die = block.getDieArea()
core = block.getCoreArea()
aspect = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
check("frozen outline", abs(um(die.xMax() - die.xMin()) - FROZEN_DIE[0]) < 0.005 and abs(um(die.yMax() - die.yMin()) - FROZEN_DIE[1]) < 0.005
      and abs(um(core.xMax() - core.xMin()) - FROZEN_CORE[0]) < 0.005 and abs(um(core.yMax() - core.yMin()) - FROZEN_CORE[1]) < 0.005,
      f"die {um(die.xMax() - die.xMin()):.2f} x {um(die.yMax() - die.yMin()):.2f} um, core {um(core.xMax() - core.xMin()):.2f} x {um(core.yMax() - core.yMin()):.2f} um,"
      f" frozen die {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um, core {FROZEN_CORE[0]:.2f} x {FROZEN_CORE[1]:.2f} um")
check("aspect", abs(aspect - ASPECT) < 0.001, f"die {um(die.xMax() - die.xMin()):.2f} x {um(die.yMax() - die.yMin()):.2f} um, {aspect:.4f} wide for tall")
check("least height", um(core.yMax() - core.yMin()) >= STACK_HEIGHT, f"core {um(core.yMax() - core.yMin()):.2f} um tall, east stack {STACK_HEIGHT:.2f} um")
start = utilization(floorplan)
stack_bound = um(core.yMax() - core.yMin()) - STACK_HEIGHT < 3.78
if stack_bound:
    check("floorplan utilization", start <= UTILIZATION + 0.005, f"{100 * start:.1f}%, the stack sets the core height")
else:
    check("floorplan utilization", abs(start - UTILIZATION) <= 0.01, f"{100 * start:.1f}% against {100 * UTILIZATION:.0f}%")
placed = utilization(block)
check("placed utilization", start <= placed <= start + 0.15, f"{100 * placed:.1f}% after placement and repair")

# Macros, each placed, fixed and facing its channel
core_top, core_right = core.yMax(), core.xMax()
found = {path: macro(path) for pair in PAIRS for path in pair} | {"u_fft/u_fft_dly": macro("u_fft/u_fft_dly")}
check("macros found", all(inst is not None for inst in found.values()), ", ".join(path for path, inst in found.items() if inst is None) or "all seven by name")
if any(inst is None for inst in found.values()):
    sys.exit(f"check_floorplan: FAIL ({len(failures)} checks)")


def pin_side(inst):
    """The side of the placed macro that its signal pins touch."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = iterm.getBBox()
        distances = {"south": pin.yMin() - box.yMin(), "north": box.yMax() - pin.yMax(),
                     "west": pin.xMin() - box.xMin(), "east": box.xMax() - pin.xMax()}
        sides.add(min(distances, key=distances.get))
    return "/".join(sorted(sides))


for path, inst in found.items():
    check(f"{path} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED"), inst.getPlacementStatus())
fft = found["u_fft/u_fft_dly"]
box = fft.getBBox()
check("u_fft/u_fft_dly place", box.xMin() == core.xMin() and box.yMax() == core_top, f"{fft.getOrient()} at the north-west corner ({um(box.xMin()):.2f}, {um(box.yMax()):.2f})")
check("u_fft/u_fft_dly pins", pin_side(fft) == "south", f"face {pin_side(fft)}")
top = core_top
for number, (upper, lower) in enumerate(PAIRS, 1):
    high, low = found[upper].getBBox(), found[lower].getBBox()
    flush = high.xMax() == core_right and low.xMax() == core_right
    check(f"pair {number} east edge", flush, f"right edges at {um(high.xMax()):.2f} and {um(low.xMax()):.2f}, core edge {um(core_right):.2f}")
    check(f"pair {number} order", high.yMax() == top, f"{upper} tops the pair at {um(high.yMax()):.2f}, expected {um(top):.2f}")
    channel = um(high.yMin() - low.yMax())
    check(f"pair {number} channel", abs(channel - CHANNEL) <= 5.0, f"{channel:.2f} um between {upper} and {lower}")
    check(f"pair {number} pins", pin_side(found[upper]) == "south" and pin_side(found[lower]) == "north",
          f"{upper} {found[upper].getOrient()} faces {pin_side(found[upper])}, {lower} {found[lower].getOrient()} faces {pin_side(found[lower])}")
    top = low.yMin() - int(PAIR_GAP * dbu)
    if number < len(PAIRS):
        gap = um(low.yMin() - found[PAIRS[number][0]].getBBox().yMax())
        check(f"gap after pair {number}", abs(gap - PAIR_GAP) <= 0.01, f"{gap:.2f} um")

# Pins by interface side
stack_left = found[PAIRS[0][0]].getBBox().xMin()
fft_right = box.xMax()
record_low, record_high = found[PAIRS[2][1]].getBBox().yMax(), found[PAIRS[2][0]].getBBox().yMin()
sides = [
    (r"core_clk|core_rst_n|scan_.*", "north", lambda x, y: fft_right <= x <= stack_left),
    (r"adc_.*", "west", lambda x, y: y >= (core.yMin() + core.yMax()) / 2),
    (r"rec_.*", "east", lambda x, y: record_low <= y <= record_high),
    (r"ring_.*", "south", lambda x, y: x <= stack_left),
]
for pattern, side, within in sides:
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if not re.fullmatch(pattern, bterm.getName()):
            continue
        count += 1
        for pin in bterm.getBPins():
            pin_box = pin.getBBox()
            x, y = (pin_box.xMin() + pin_box.xMax()) // 2, (pin_box.yMin() + pin_box.yMax()) // 2
            edge = {"north": pin_box.yMax() == die.yMax(), "south": pin_box.yMin() == die.yMin(),
                    "east": pin_box.xMax() == die.xMax(), "west": pin_box.xMin() == die.xMin()}[side]
            layers = {shape.getTechLayer().getName() for shape in pin.getBoxes()}
            if not edge or not within(x, y) or not layers <= set(SIGNAL_LAYERS):
                wrong.append(bterm.getName())
        if not bterm.getBPins():
            wrong.append(bterm.getName())
    check(f"{side} pins", count > 0 and not wrong, f"{count} ports {pattern}" + (f", misplaced: {' '.join(wrong[:6])}" if wrong else ""))

# Supply pins only on TopMetal1, nothing on TopMetal2
supply = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
layers = {shape.getTechLayer().getName() for bterm in supply for pin in bterm.getBPins() for shape in pin.getBoxes()}
check("supply pins", sorted(bterm.getName() for bterm in supply) == ["VDD", "VSS"] and layers == {SUPPLY_PIN_LAYER}, f"{' '.join(sorted(bterm.getName() for bterm in supply))} on {' '.join(sorted(layers))}")
top_metal2 = 0
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.getTechLayer() is not None and wire.getTechLayer().getName() == "TopMetal2":
                top_metal2 += 1
    wire = net.getWire()
    if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                top_metal2 += 1
check("top layers", top_metal2 == 0, f"{top_metal2} shapes above the grid's layers or signal wires above Metal5")

# Routing layers the flow sets
setup = open("flow/setup.tcl").read()
match = re.search(r"set_routing_layers -signal (\w+)-(\w+)", setup)
check("routing layers", bool(match) and match.group(2) in SIGNAL_LAYERS and match.group(1) in SIGNAL_LAYERS,
      f"signals on {match.group(1)} to {match.group(2)}" if match else "flow/setup.tcl sets no signal layers")

# Every supply pin on its net
unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts() for iterm in inst.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
check("supply connections", not unconnected, f"{len(unconnected)} supply pins without a net" + (f": {' '.join(unconnected[:4])}" if unconnected else ""))

# Channels hold only their macros' registers, gates, ties and repair cells, and spare clusters
# in their fences
SPARE = re.compile(r"spare_c\d+_")
FLOP = re.compile(r"sg13g2_s?dfr")
ALLOWED = re.compile(r"sg13g2_(s?dfr|tie|buf|inv|dlygate|and|nand|nor|or|antennanp|fill|decap)")
# The antenna stage lifts the fences once every cell is placed and routed, so a routed
# database is judged by the fences and members of its floorplan.
fenced = block if block.getRegions() else floorplan
regions = {region.getName(): region for region in fenced.getRegions()}
members = {inst.getName(): group.getRegion().getName() for group in fenced.getGroups()
           if group.getRegion() is not None for inst in group.getInsts()}


def reached(inst, depth=4):
    """Names of the instances that share a net with inst, through one gate and any buffers or inverters."""
    seen, frontier = set(), [(inst, False)]
    for _ in range(depth):
        following = []
        for cell, crossed in frontier:
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if net is None or iterm.getSigType() != "SIGNAL":
                    continue
                for other in net.getITerms():
                    name = other.getInst().getName()
                    if name in seen:
                        continue
                    seen.add(name)
                    master = other.getInst().getMaster()
                    buffer = re.match(r"sg13g2_(buf|inv)", master.getName()) is not None
                    if not master.isBlock() and (buffer or not crossed):
                        following.append((other.getInst(), crossed or not buffer))
        frontier = following
    return seen


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net is not None else []
    return drivers[0].getInst() if drivers else None


def port_register(name):
    """The register that drives an output port, through its port buffers, and those buffers."""
    cell, buffers = driver_of(block.findBTerm(name).getNet()), []
    while cell is not None and re.match(r"sg13g2_buf", cell.getMaster().getName()):
        buffers.append(cell)
        cell = driver_of(cell.findITerm("A").getNet())
    return (cell if cell is not None and FLOP.match(cell.getMaster().getName()) else None), buffers


def hold_loop(flop, depth=4):
    """Gates within a few levels both after a register's Q and before its D.

    The flow takes three levels (flow/legalize.tcl) before the floorplan splits the loop's
    select under buffers; four levels take those buffers in."""
    after, front = set(), [flop.findITerm("Q").getNet()]
    for _ in range(depth):
        following = []
        for net in front:
            for iterm in net.getITerms():
                cell = iterm.getInst()
                if not iterm.isInputSignal() or cell.getMaster().isBlock() or re.match(r"sg13g2_s?df", cell.getMaster().getName()):
                    continue
                if cell.getName() in after:
                    continue
                after.add(cell.getName())
                following += [pin.getNet() for pin in cell.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
        front = following
    loop, seen, front = set(), set(), [flop.findITerm("D").getNet()]
    for _ in range(depth):
        following = []
        for net in front:
            cell = driver_of(net)
            if cell is None or cell.getName() in seen or cell.getName() not in after:
                continue
            seen.add(cell.getName())
            loop.add(cell.getName())
            following += [pin.getNet() for pin in cell.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        front = following
    return loop


def combinational(cell):
    return not cell.getMaster().isBlock() and not re.match(r"sg13g2_s?df", cell.getMaster().getName())


def cells_after(nets, depth=12):
    found, front = set(), list(nets)
    for _ in range(depth):
        following = []
        for net in front:
            for iterm in net.getITerms():
                cell = iterm.getInst()
                if iterm.isInputSignal() and combinational(cell) and cell.getName() not in found:
                    found.add(cell.getName())
                    following += [pin.getNet() for pin in cell.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
        front = following
    return found


def cells_before(net, depth=12):
    found, front = set(), [net]
    for _ in range(depth):
        following = []
        for each in front:
            cell = driver_of(each)
            if cell is not None and combinational(cell) and cell.getName() not in found:
                found.add(cell.getName())
                following += [pin.getNet() for pin in cell.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        front = following
    return found


# The record port's cells as the flow takes them (flow/legalize.tcl, record_port_cells): each
# register with its port buffers, its hold loop and the cells on rec_ready's paths to its D,
# and the cells that take rec_ready.
RECORD_OUTPUTS = ["rec_valid"] + [f"rec_data[{bit}]" for bit in range(32)]
ready = block.findBTerm("rec_ready").getNet()
after_ready = cells_after([ready])
record_cells = set()
for name in RECORD_OUTPUTS:
    register, buffers = port_register(name)
    if register is not None:
        record_cells |= {register.getName()} | hold_loop(register) | {buffer.getName() for buffer in buffers}
        record_cells |= cells_before(register.findITerm("D").getNet()) & after_ready
front = [ready]
while front:
    net = front.pop()
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            record_cells.add(iterm.getInst().getName())
            if re.match(r"sg13g2_buf", iterm.getInst().getMaster().getName()):
                front.append(iterm.getInst().findITerm("X").getNet())

for number, (upper, lower) in enumerate(PAIRS, 1):
    high, low = found[upper].getBBox(), found[lower].getBBox()
    x0, y0, x1, y1 = high.xMin(), low.yMax(), core_right, high.yMin()
    fence = [region for region in regions.values() if any(
        bound.xMin() >= x0 and bound.xMax() <= x1 and bound.yMin() >= y0 and bound.yMax() <= y1 for bound in region.getBoundaries())]
    check(f"channel {number} fence", len(fence) == 1 and fence[0].getRegionType() == "EXCLUSIVE", f"{len(fence)} exclusive fence over the channel")
    macros = {found[upper].getName(), found[lower].getName()}
    strangers = []
    inside = 0
    for inst in block.getInsts():
        cell = inst.getBBox()
        if inst.getMaster().isBlock() or cell.xMax() <= x0 or cell.xMin() >= x1 or cell.yMax() <= y0 or cell.yMin() >= y1:
            continue
        inside += 1
        master = inst.getMaster().getName()
        touches = macros & reached(inst)
        if fenced is block:
            grouped = inst.getGroup() is not None and fence and inst.getGroup().getRegion().getName() == fence[0].getName()
        else:
            grouped = members.get(inst.getName()) == fence[0].getName() if fence else False
            grouped = grouped or (not FLOP.match(master) and inst.getName() not in members)
        if number == 3 and inst.getName() in record_cells:
            continue
        if SPARE.match(inst.getName()):
            grouped = grouped or fenced is not block
            if not grouped:
                strangers.append(inst.getName())
            continue
        if not grouped or not ALLOWED.match(master) or (FLOP.match(master) and not touches):
            strangers.append(inst.getName())
    check(f"channel {number} keep-out", not strangers, f"{inside} cells inside" + (f", strangers: {' '.join(strangers[:4])}" if strangers else ", all of the pair's own"))

# The record port at its pins
# Every register that drives a record output stands at the record channel's east end, within
# RECORD_REACH_UM of the core edge, where the record pins are.
RECORD_REACH_UM = 60.0
far = []
reach = 0.0
for name in RECORD_OUTPUTS:
    register, _ = port_register(name)
    if register is None or register.getPlacementStatus() in ("NONE", "UNPLACED"):
        far.append(name)
        continue
    distance = um(core_right - register.getBBox().xMin())
    reach = max(reach, distance)
    low, high = found[PAIRS[2][1]].getBBox().yMax(), found[PAIRS[2][0]].getBBox().yMin()
    if distance > RECORD_REACH_UM or not low <= register.getBBox().yMin() <= high:
        far.append(name)
check("record port registers", not far, f"{len(RECORD_OUTPUTS) - len(far)} of {len(RECORD_OUTPUTS)} registers at the record channel's east end,"
      f" at most {reach:.1f} um from the core edge (bar {RECORD_REACH_UM:.0f} um)" + (f"; not {' '.join(far[:6])}" if far else ""))

# Nothing placed in the gaps between pairs
for number in (1, 2):
    y1, y0 = found[PAIRS[number - 1][1]].getBBox().yMin(), found[PAIRS[number][0]].getBBox().yMax()
    crowd = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getBBox().xMax() > stack_left and inst.getBBox().yMax() > y0 and inst.getBBox().yMin() < y1]
    check(f"gap {number} empty", not crowd, f"{len(crowd)} cells between pairs {number} and {number + 1}")

# Scan: every flop a scan flop, and the chains once stitched
# Spare flops stay out of the chains until an ECO uses them.
flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName()) and not SPARE.match(inst.getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
check("scan flops", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops have scan inputs")
scan_ports = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith(("scan_in", "scan_out")))
check("scan ports", len(scan_ports) == 2 * SCAN_CHAINS, f"{len(scan_ports)} scan data ports")
loose = [inst.getName() for inst in flops if inst.findITerm("SCD").getNet() is None]
PASSING = re.compile(r"sg13g2_(buf|dlygate)")


def scan_loads(net):
    """The scan inputs and ports that a net reaches, through buffers and delay cells."""
    pins, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                pins.append(iterm)
            elif iterm.isInputSignal() and PASSING.match(inst.getMaster().getName()):
                output = [pin for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
                nets.extend(pin.getNet() for pin in output)
    return pins, ports


if stitched:
    chained = set()
    lengths = []
    for index in range(SCAN_CHAINS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        length = 0
        ends = False
        while net is not None:
            sinks, ports = scan_loads(net)
            if f"scan_out[{index}]" in ports and not sinks:
                ends = True
                break
            if len(sinks) != 1:
                break
            inst = sinks[0].getInst()
            if inst.getName() in chained:
                break
            chained.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        lengths.append(length if ends else -length)
    check("scan chains", len(chained) == len(flops) and all(length > 0 for length in lengths),
          f"{len(chained)} of {len(flops)} flops on chains of {' '.join(map(str, lengths))}")
else:
    check("scan chains", len(loose) == len(flops), f"not stitched yet at this stage, {len(loose)} of {len(flops)} scan inputs open")

print(f"check_floorplan: {'PASS' if not failures else 'FAIL'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
