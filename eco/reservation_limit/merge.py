import argparse
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import odb
import openroad

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlists import anonymous_pairs, read_netlist  # noqa: E402

# registers of the patched netlist whose next state the change rewrites or adds
CHANGED_REGISTERS = [
    r"u_scheduler\.bank_resv_q\[\d+\]\$.*",
    r"u_scheduler\.bank\[\d+\]\.hold_count_q\[\d+\]\$.*",
    r"u_ring\.u_registers\.reservation_override_q\$.*",
    r"u_ring\.response_data\[14\]\$.*",
]

PREFIX = "eco_rl_"
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
FILLER = re.compile(r"^FILLER\w*_ASAP7_75t_\w+$")
TAP = re.compile(r"^TAPCELL\w*_ASAP7_75t_\w+$")
FIRST_STAGE = re.compile(r"\.stage1(\$.*)?$")


class MergeError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def loads(net):
    return [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def port_center(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def connections(block):
    table = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
        pins += [bterm.getName() for bterm in net.getBTerms()]
        table[net.getName()] = tuple(sorted(pins))
    return table


class Merge:
    def __init__(self, block, netlist_path):
        self.block = block
        self.masters = {}
        for library in openroad.get_db().getLibs():
            for master in library.getMasters():
                self.masters[master.getName()] = master
        directions = {name: {mterm.getName(): "output" if mterm.getIoType() == "OUTPUT" else "input"
                             for mterm in master.getMTerms()} for name, master in self.masters.items()}
        self.netlist = read_netlist(netlist_path, directions)
        unknown = sorted(self.netlist.masters() - set(self.masters))
        if unknown:
            raise MergeError(f"{netlist_path}: masters {' '.join(unknown)} are not in the database")
        self.insts = {plain(inst.getName()): inst for inst in self.block.getInsts()}
        self.new_insts = []
        self.new_nets = []
        self.net_of = {}
        self.gate_of = {}
        self.new_flops = {}
        self.released = []
        self.ties = 0
        self.pairs = {}

    def new_net(self):
        net = odb.dbNet_create(self.block, f"{PREFIX}net{len(self.new_nets)}")
        self.new_nets.append(net)
        return net

    def new_inst(self, master_name, name):
        inst = odb.dbInst_create(self.block, self.masters[master_name], name)
        if inst is None:
            raise MergeError(f"cannot create {name}")
        self.new_insts.append(inst)
        return inst

    # registers to take over, by name, and the database's own register of each name
    def registers(self):
        flops = [name for name, (master, _) in self.netlist.instances.items() if FLOP.match(master)]
        patterns = [re.compile(pattern) for pattern in CHANGED_REGISTERS]
        targets = sorted(name for name in flops if any(pattern.fullmatch(name) for pattern in patterns))
        for pattern in patterns:
            if not any(pattern.fullmatch(name) for name in targets):
                raise MergeError(f"no register of the patched netlist matches {pattern.pattern}")
        released = {name for name, inst in self.insts.items() if FLOP.match(inst.getMaster().getName())}
        try:
            self.pairs = anonymous_pairs(flops, released)
        except ValueError as error:
            raise MergeError(str(error)) from None
        strangers = sorted(set(flops) - released - set(targets) - set(self.pairs))
        if strangers:
            raise MergeError(f"{len(strangers)} registers of the patched netlist are neither in the database nor "
                             f"matched as changed: {' '.join(strangers[:5])}")
        lost = sorted(released - set(flops) - set(self.pairs.values()))
        if lost:
            raise MergeError(f"{len(lost)} registers of the database are not in the patched netlist: "
                             f"{' '.join(lost[:5])}")
        for name in targets:
            clock = self.netlist.net(name, "CLK")
            if name not in released and clock != "core_clk":
                raise MergeError(f"new register {name} is clocked by {clock}, not core_clk")
        changed = [name for name in targets if name in released]
        new = [name for name in targets if name not in released]
        return changed, new

    # the database net that stands for a net of the patched netlist; combinational drivers are copied
    def database_net(self, name):
        if name in self.net_of:
            return self.net_of[name]
        source = self.netlist.drivers.get(name)
        if source is None:
            net = self.port_net(name)
        else:
            inst_name, pin = source
            master = self.netlist.instances[inst_name][0]
            if FLOP.match(master):
                net = self.register_output(inst_name, pin)
            elif self.masters[master].isBlock():
                net = self.existing_output(inst_name, pin)
            elif CLOCK_GATE.match(master):
                raise MergeError(f"{name} is a gated clock in a data cone")
            elif TIE.match(master):
                raise MergeError(f"{name} is a constant and needs a tie cell of its own at each load")
            else:
                net = self.copy_gate(inst_name, pin)
        self.net_of[name] = net
        return net

    def port_net(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None or bterm.getIoType() != "INPUT":
            raise MergeError(f"{name} has no driver in the patched netlist and is no input port")
        net = bterm.getNet()
        sinks = loads(net)
        if len(sinks) == 1 and BUFFER.match(sinks[0].getInst().getMaster().getName()):
            net = sinks[0].getInst().findITerm("Y").getNet()
        return net

    def register_output(self, inst_name, pin):
        if inst_name in self.new_flops:
            inst = self.new_flops[inst_name]
        else:
            inst = self.insts.get(self.pairs.get(inst_name, inst_name))
            if inst is None:
                raise MergeError(f"register {inst_name} of the patched netlist is not in the database")
        return self.existing_output(inst_name, pin, inst)

    def existing_output(self, inst_name, pin, inst=None):
        inst = inst or self.insts.get(inst_name)
        if inst is None:
            raise MergeError(f"{inst_name} of the patched netlist is not in the database")
        iterm = inst.findITerm(pin)
        if iterm is None:
            raise MergeError(f"{inst.getName()} ({inst.getMaster().getName()}) has no pin {pin}")
        if iterm.getNet() is None:
            iterm.connect(self.new_net())
        return iterm.getNet()

    def copy_gate(self, inst_name, pin):
        master, pins = self.netlist.instances[inst_name]
        inst = self.gate_of.get(inst_name)
        if inst is None:
            number = re.fullmatch(r"_(\d+)_", inst_name)
            suffix = number.group(1) if number else re.sub(r"\W", "_", inst_name)
            inst = self.new_inst(master, PREFIX + suffix)
            self.gate_of[inst_name] = inst
            for input_pin, net_name in pins.items():
                if self.netlist.directions[master].get(input_pin) == "output":
                    continue
                self.connect_input(inst.findITerm(input_pin), net_name)
        output = inst.findITerm(pin)
        if output.getNet() is None:
            output.connect(self.new_net())
        return output.getNet()

    # a constant gets a tie cell beside each load, as the release has
    def connect_input(self, iterm, net_name):
        net_name = self.netlist.aliases.get(net_name, net_name)
        source = self.netlist.drivers.get(net_name)
        if source is not None and TIE.match(self.netlist.instances[source[0]][0]):
            tie_master = self.netlist.instances[source[0]][0]
            tie = self.new_inst(tie_master, f"{PREFIX}tie{self.ties}")
            self.ties += 1
            net = self.new_net()
            tie.findITerm(source[1]).connect(net)
            iterm.connect(net)
            return
        iterm.connect(self.database_net(net_name))

    def take_over(self, changed, new, scan_master):
        for name in new:
            inst = self.new_inst(scan_master, escaped(name))
            self.new_flops[name] = inst
        for name in changed + new:
            inst = self.new_flops.get(name) or self.insts[name]
            data = inst.findITerm("D")
            old = data.getNet()
            if old is not None:
                data.disconnect()
                self.released.append(old)
            self.connect_input(data, self.netlist.net(name, "D"))
            output = inst.findITerm("QN")
            if output.getNet() is None:
                output.connect(self.new_net())
            self.net_of.setdefault(self.netlist.net(name, "QN"), output.getNet())

    # gates of the release that drive nothing any more, until none is left
    def sweep(self):
        new = {inst.getName() for inst in self.new_insts}
        pending = [driver(net) for net in self.released]
        removed = defaultdict(int)
        kept = set()
        while pending:
            source = pending.pop()
            if source is None:
                continue
            inst = source.getInst()
            name = inst.getName()
            if name in new or name in kept or self.block.findInst(name) is None:
                continue
            master = inst.getMaster()
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if any(iterm.getNet() is not None and (loads(iterm.getNet()) or iterm.getNet().getBTerms())
                   for iterm in outputs):
                continue
            nets = [iterm.getNet() for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
            protected = (master.isBlock() or FLOP.match(master.getName()) or CLOCK_GATE.match(master.getName())
                         or TAP.match(master.getName()) or inst.findITerm("CLK") is not None
                         or any(net.getSigType() == "CLOCK" or net.getBTerms() for net in nets)
                         or inst.isDoNotTouch())
            if protected:
                kept.add(name)
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms()
                      if not iterm.isOutputSignal() and iterm.getNet() is not None
                      and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
            dangling = [iterm.getNet() for iterm in outputs if iterm.getNet() is not None]
            removed[master.getName()] += 1
            odb.dbInst_destroy(inst)
            for net in dangling:
                if not net.getITerms() and not net.getBTerms():
                    odb.dbNet_destroy(net)
            pending += [driver(net) for net in inputs]
        return removed, sorted(kept)


def report_line(report, text):
    print(text, flush=True)
    report.append(text)


def main():
    parser = argparse.ArgumentParser(description="take the patched netlist's changed registers into the release "
                                                 "database")
    parser.add_argument("--start", required=True, help="release database")
    parser.add_argument("--netlist", required=True, help="patched synthesis netlist")
    parser.add_argument("--chains", required=True, help="release scan chain listing")
    parser.add_argument("--out", required=True, type=Path, help="ECO flow folder")
    arguments = parser.parse_args()
    start_time = time.monotonic()
    report = []

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(arguments.start)
    block = design.getBlock()
    dbu = block.getDefUnits()
    if design.evalTclString("catch {source flow/eco_route.tcl} message") != "0":
        raise MergeError(design.evalTclString("set message"))

    fillers = [inst for inst in block.getInsts() if FILLER.match(inst.getMaster().getName())]
    for inst in fillers:
        odb.dbInst_destroy(inst)
    report_line(report, f"fillers removed: {len(fillers)}")

    before = connections(block)
    places = {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())
              for inst in block.getInsts()}
    design.evalTclString("set names_before [inst_names]")
    cell_count = len(places)

    # release chains, walked through the database
    chains = trace_chains(block)
    listed = read_listing(arguments.chains)
    for chain, members in chains.items():
        if [inst.getName() for inst in members] != listed.get(chain):
            raise MergeError(f"chain {chain} of the database differs from {arguments.chains}")
    core = [chain for chain in sorted(chains) if chain != max(chains)]
    core_flops = [inst for chain in core for inst in chains[chain]]
    scan_masters = defaultdict(int)
    for inst in core_flops:
        scan_masters[inst.getMaster().getName()] += 1
    scan_master = max(scan_masters, key=scan_masters.get)

    # cones of the changed and new registers
    merge = Merge(block, arguments.netlist)
    changed, new = merge.registers()
    report_line(report, f"registers taken from the patched netlist: {len(changed)} changed, {len(new)} new")
    for name in changed:
        print(f"  changed {name}")
    for name in new:
        print(f"  new {name}")
    merge.take_over(changed, new, scan_master)
    design.evalTclString("global_connect")

    removed, kept = merge.sweep()
    for name in kept:
        print(f"  dead but kept: {name}")
    report_line(report, f"cells added: {len(merge.new_insts)} ({len(new)} flops of {scan_master}, "
                        f"{merge.ties} tie cells, {len(merge.new_insts) - len(new) - merge.ties} gates)")
    report_line(report, f"cells removed: {sum(removed.values())} "
                        f"({', '.join(f'{count} {master}' for master, count in sorted(removed.items()))})")

    # each new cell at the centroid of the placed pins around it, then legalized with every other cell locked
    wanted = centroids(merge.new_insts)
    for inst in merge.new_insts:
        x, y = wanted[inst.getName()]
        master = inst.getMaster()
        inst.setOrient("R0")
        inst.setLocation(x - master.getWidth() // 2, y - master.getHeight() // 2)
        inst.setPlacementStatus("PLACED")
    if design.evalTclString("catch {place_changed $names_before {}} message") != "0":
        raise MergeError(f"legalization failed: {design.evalTclString('set message')}")

    moved = [name for name, (location, orient, status) in places.items()
             if block.findInst(name) is not None and (block.findInst(name).getLocation() != location
                                                      or block.findInst(name).getOrient() != orient
                                                      or block.findInst(name).getPlacementStatus() != status)]
    if moved:
        raise MergeError(f"{len(moved)} unchanged cells moved: {' '.join(moved[:5])}")
    shifts = sorted(((distance(center(inst), wanted[inst.getName()]), inst.getName()) for inst in merge.new_insts),
                    reverse=True)
    boxes = [inst.getBBox() for inst in merge.new_insts]
    core_area = block.getCoreArea()
    report_line(report, f"unchanged cells moved: 0 of {cell_count - sum(removed.values())}")
    report_line(report, f"largest displacement: {shifts[0][0] / dbu:.2f} um ({shifts[0][1]}), "
                        f"median {shifts[len(shifts) // 2][0] / dbu:.2f} um")
    quarter = (core_area.xMax() - core_area.xMin()) / 4
    bands = [0] * 4
    for inst in merge.new_insts:
        bands[min(3, int((center(inst)[0] - core_area.xMin()) // quarter))] += 1
    registers = [center(inst) for inst in block.getInsts() if plain(inst.getName()) in changed]
    report_line(report, f"new cells by quarter of the core width from west to east: {' '.join(map(str, bands))}; "
                        f"changed registers at x {min(x for x, _ in registers) / dbu:.1f} to "
                        f"{max(x for x, _ in registers) / dbu:.1f} um")
    report_line(report, f"new cells within x {min(box.xMin() for box in boxes) / dbu:.1f} to "
                        f"{max(box.xMax() for box in boxes) / dbu:.1f} um, y {min(box.yMin() for box in boxes) / dbu:.1f} "
                        f"to {max(box.yMax() for box in boxes) / dbu:.1f} um (core x {core_area.xMin() / dbu:.1f} to "
                        f"{core_area.xMax() / dbu:.1f} um)")

    # scan enable from the nearest placed scan flop, then the chains
    flop_points = [(center(inst), inst) for inst in core_flops]
    enables = set()
    for name in new:
        inst = merge.new_flops[name]
        point = center(inst)
        _, neighbour = min(flop_points, key=lambda item: distance(item[0], point))
        inst.findITerm("SE").connect(neighbour.findITerm("SE").getNet())
        enables.add(neighbour.findITerm("SE").getNet().getName())
    report_line(report, f"new flops: {len(new)}, clock pins open, scan enable from the nearest scan flop "
                        f"({len(enables)} nets)")
    lengths_before = {chain: len(members) for chain, members in chains.items()}
    for line in stitch(block, chains, core, [merge.new_flops[name] for name in new]):
        report_line(report, line)
    lengths_after = {chain: len(members) for chain, members in chains.items()}
    report_line(report, "chain lengths before: " + " ".join(f"{lengths_before[chain]}" for chain in sorted(chains)))
    report_line(report, "chain lengths after:  " + " ".join(f"{lengths_after[chain]}" for chain in sorted(chains)))

    open_pins = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in merge.new_insts
                 for iterm in inst.getITerms() if iterm.getNet() is None and iterm.getMTerm().getName() != "CLK"
                 and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    if open_pins:
        raise MergeError(f"{len(open_pins)} pins of new cells are left open: {' '.join(open_pins[:5])}")

    after = connections(block)
    nets_changed = sorted(name for name in after if name in before and after[name] != before[name])
    nets_new = sorted(name for name in after if name not in before)
    nets_removed = sorted(name for name in before if name not in after)
    report_line(report, f"nets changed: {len(nets_changed)}, new: {len(nets_new)}, removed: {len(nets_removed)}")

    out = arguments.out
    out.joinpath("reports").mkdir(parents=True, exist_ok=True)
    with open(out / "7_1_scan_chains.txt", "w") as listing:
        for chain in sorted(chains):
            for inst in chains[chain]:
                listing.write(f"{chain} {inst.getName()}\n")
    (out / "7_1_new_flops.txt").write_text("".join(f"{merge.new_flops[name].getName()}\n" for name in new))
    (out / "7_1_changed_nets.txt").write_text("".join(f"{name}\n" for name in nets_changed + nets_new))
    report_line(report, f"run time: {time.monotonic() - start_time:.0f} s")
    (out / "reports" / "7_1_merge.txt").write_text("\n".join(report) + "\n")
    design.evalTclString(f"write_verilog {out / '7_1_merge.v'}")
    design.writeDb(str(out / "7_1_merge.odb"))


# A cell with no placed neighbour takes the centroid of the new cells around it, until these settle.
def centroids(insts):
    added = {inst.getName() for inst in insts}
    fixed = {}
    for inst in insts:
        points = []
        for net in signal_nets(inst):
            points += [center(other.getInst()) for other in net.getITerms() if other.getInst().getName() not in added]
            points += [port_center(bterm) for bterm in net.getBTerms()]
        if points:
            fixed[inst.getName()] = mean(points)
    wanted = dict(fixed)
    for _ in range(50):
        moved = False
        for inst in insts:
            if inst.getName() in fixed:
                continue
            points = [wanted[other.getInst().getName()] for net in signal_nets(inst) for other in net.getITerms()
                      if other.getInst().getName() in wanted and other.getInst().getName() != inst.getName()]
            if points and wanted.get(inst.getName()) != mean(points):
                wanted[inst.getName()] = mean(points)
                moved = True
        if not moved:
            break
    stray = [inst.getName() for inst in insts if inst.getName() not in wanted]
    if stray:
        raise MergeError(f"{len(stray)} new cells connect to nothing placed: {' '.join(stray[:5])}")
    return wanted


def signal_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]


def mean(points):
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)


# flops from scan_in[chain] to scan_out[chain], through buffers and inverters
def trace_chains(block):
    chains = {}
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]") is not None:
        flops = []
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        while True:
            inputs, ports = scan_loads(net)
            if len(inputs) + len(ports) != 1:
                raise MergeError(f"chain {chain}: after {len(flops)} flops the scan path reaches "
                                 f"{len(inputs)} scan inputs and ports {' '.join(ports) or 'none'}")
            if ports:
                if ports[0] != f"scan_out[{chain}]":
                    raise MergeError(f"chain {chain} ends on {ports[0]}")
                break
            flops.append(inputs[0])
            if len(flops) > 100000:
                raise MergeError(f"chain {chain} does not end")
            net = inputs[0].findITerm("QN").getNet()
        chains[chain] = flops
        chain += 1
    return chains


def scan_loads(net, seen=None):
    seen = set() if seen is None else seen
    if net is None or net.getName() in seen:
        return [], []
    seen.add(net.getName())
    inputs = []
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            inputs.append(inst)
        elif (BUFFER.match(master) or INVERTER.match(master)) and iterm.getMTerm().getName() == "A":
            more_inputs, more_ports = scan_loads(inst.findITerm("Y").getNet(), seen)
            inputs += more_inputs
            ports += more_ports
    return inputs, ports


def read_listing(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise MergeError(f"{path}:{number}: cannot read '{line}'")
        chains[int(fields[0])].append(fields[1].strip())
    return chains


# New flops go to the core chains that pass nearest, as many to each as keeps the chains within one flop of
# each other. Each chain's group is inserted at the link where it adds the least wire; the link to scan_out
# stays, so that every chain keeps its last flop.
def stitch(block, chains, core, flops):
    total = sum(len(chains[chain]) for chain in core) + len(flops)
    base, extra = divmod(total, len(core))
    order = sorted(core, key=lambda chain: (-len(chains[chain]), chain))
    room = {chain: base + (1 if rank < extra else 0) - len(chains[chain]) for rank, chain in enumerate(order)}
    if min(room.values()) < 0:
        raise MergeError("the new flops cannot balance the chains")

    points = {chain: [center(inst) for inst in chains[chain]] for chain in core}
    pairs = sorted((min(distance(center(flop), point) for point in points[chain]), index, chain)
                   for index, flop in enumerate(flops) for chain in core)
    groups = defaultdict(list)
    joins = []
    taken = set()
    for _, index, chain in pairs:
        if index in taken or room[chain] == 0:
            continue
        groups[chain].append(flops[index])
        taken.add(index)
        room[chain] -= 1

    for chain, group in sorted(groups.items()):
        members = chains[chain]
        start = port_center(block.findBTerm(f"scan_in[{chain}]"))
        stops = [start] + [center(inst) for inst in members]
        middle = (sum(center(inst)[0] for inst in group) // len(group),
                  sum(center(inst)[1] for inst in group) // len(group))
        link = min(range(len(members)), key=lambda index: distance(stops[index], middle)
                   + distance(middle, stops[index + 1]) - distance(stops[index], stops[index + 1]))
        ordered = []
        point = stops[link]
        remaining = list(group)
        while remaining:
            nearest = min(remaining, key=lambda inst: distance(center(inst), point))
            ordered.append(nearest)
            remaining.remove(nearest)
            point = center(nearest)

        following = members[link].findITerm("SI")
        net = following.getNet()
        following.disconnect()
        for inst in ordered:
            inst.findITerm("SI").connect(net)
            net = inst.findITerm("QN").getNet()
        following.connect(net)
        path = [stops[link]] + [center(inst) for inst in ordered] + [stops[link + 1]]
        added = sum(distance(a, b) for a, b in zip(path, path[1:])) - distance(stops[link], stops[link + 1])
        chains[chain] = members[:link] + ordered + members[link:]
        joins.append(f"chain {chain}: {len(ordered)} flops at position {link}, before {members[link].getName()}, "
                     f"{added / block.getDefUnits():.0f} um of scan path added")
    return joins


if __name__ == "__main__":
    try:
        main()
    except MergeError as error:
        print(f"merge: {error}", flush=True)
        os._exit(1)
