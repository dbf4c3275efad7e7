#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from flow_settings import CheckError, run_logged  # noqa: E402
from gate_level import BUFFER, CLOCK_GATE, INVERTER, PHYSICAL, Netlist, write_cell_models  # noqa: E402
from netlists import anonymous_pairs, ports, read_netlist  # noqa: E402

FLOP = re.compile(r"^(S?DFF|SDF)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fake\w+$")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-F]+$")
CLOCK_PORTS = ("core_clk", "ring_clk")
PREFIX = "eco_rl_"


def plain(name):
    return name.replace("\\", "")


def wire(name):
    return name if CONSTANT.match(name) else f"\\{name} "


# A netlist cut open at every register and SRAM. Their outputs become inputs, and their data inputs and clock
# enables become outputs, so that two netlists with the same registers compare as combinational logic.
class Cut:
    def __init__(self, path, directions):
        self.netlist = read_netlist(path, directions)
        self.ports = ports(path)
        instances = self.netlist.instances
        self.registers = {plain(name): name for name, (master, _) in instances.items() if FLOP.match(master)}
        self.macros = {plain(name): name for name, (master, _) in instances.items() if MACRO.match(master)}

    def resolve(self, net):
        return self.netlist.aliases.get(net, net) if net is not None else None

    # clock enable of a clock net, as a Verilog expression, and the clock port behind it
    def enable(self, net):
        net = self.resolve(net)
        if net in CLOCK_PORTS:
            return "1'b1", net
        source = self.netlist.drivers.get(net)
        if source is None:
            return None, None
        name, pin = source
        master = self.netlist.instances[name][0]
        if CLOCK_GATE.match(master) and pin == "GCLK":
            upstream, root = self.enable(self.netlist.net(name, "CLK"))
            if upstream is None:
                return None, None
            gate = f"({wire(self.resolve(self.netlist.net(name, 'ENA')))} | " \
                   f"{wire(self.resolve(self.netlist.net(name, 'SE')))})"
            return f"({gate} & {upstream})", root
        if BUFFER.match(master) or INVERTER.match(master):
            return self.enable(self.netlist.net(name, "A"))
        return None, None

    def clock_ports(self, registers):
        return {register: self.enable(self.netlist.net(self.registers[register], "CLK"))[1] for register in registers}

    def module(self, name, interface, registers, macro_pins, unclocked, invert=None):
        inputs = [port for port in interface["input"] if port != "scan_en"]
        compared = [port for port in interface["output"] if not port.startswith("scan_out[")]
        lines = []
        body = ["  wire \\scan_en  = 1'b0;"]
        for index, register in enumerate(registers):
            instance = self.registers[register]
            output = self.resolve(self.netlist.net(instance, "QN"))
            data = self.resolve(self.netlist.net(instance, "D"))
            if output is not None:
                body.append(f"  assign {wire(output)} = \\q{index} ;")
            flip = "~" if register == invert else ""
            body.append(f"  assign \\d{index}  = {flip}{wire(data)};" if data else f"  assign \\d{index}  = 1'b0;")
            expression, _ = self.enable(self.netlist.net(instance, "CLK"))
            if register in unclocked:
                expression = "1'b0"
            body.append(f"  assign \\e{index}  = {expression or '1bx'};")
        for index, (macro, pin, kind) in enumerate(macro_pins):
            net = self.resolve(self.netlist.net(self.macros[macro], pin))
            if net is None:
                continue
            if kind == "output":
                body.append(f"  assign {wire(net)} = \\m{index} ;")
            elif "clk" in pin.lower():
                expression, _ = self.enable(net)
                body.append(f"  assign \\m{index}  = {expression or '1bx'};")
            else:
                body.append(f"  assign \\m{index}  = {wire(net)};")
        for port in compared:
            body.append(f"  assign \\o_{port}  = {wire(self.resolve(port))};")

        skipped = set(self.registers.values()) | set(self.macros.values())
        nets = set()
        for instance, (master, pins) in self.netlist.instances.items():
            if instance in skipped or PHYSICAL.match(master) or CLOCK_GATE.match(master):
                continue
            connections = []
            for pin, net in pins.items():
                net = self.resolve(net)
                nets.add(net)
                connections.append(f".{pin}({wire(net)})")
            body.append(f"  {master} {wire('c_' + instance)}({', '.join(connections)});")

        declared = set(inputs)
        outputs = [f"d{index}" for index in range(len(registers))] + [f"e{index}" for index in range(len(registers))] \
            + [f"o_{port}" for port in compared] \
            + [f"m{index}" for index, (_, _, kind) in enumerate(macro_pins) if kind != "output"]
        inputs += [f"q{index}" for index in range(len(registers))] \
            + [f"m{index}" for index, (_, _, kind) in enumerate(macro_pins) if kind == "output"]
        lines.append(f"module {name} ({', '.join(wire(port) for port in inputs + outputs)});")
        lines += [f"  input {wire(port)};" for port in inputs]
        lines += [f"  output {wire(port)};" for port in outputs]
        declared |= set(inputs) | set(outputs) | {"scan_en"}
        lines += [f"  wire {wire(net)};" for net in sorted(nets) if net not in declared and not CONSTANT.match(net)]
        lines += body
        lines.append("endmodule")
        return "\n".join(lines).replace("1bx", "1'bx") + "\n"


def main():
    parser = argparse.ArgumentParser(description="combinational equivalence of two netlists at their registers")
    parser.add_argument("--gold", type=Path, required=True, help="patched synthesis netlist")
    parser.add_argument("--gate", type=Path, required=True, help="merged netlist")
    parser.add_argument("--new-flops", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--plant", action="store_true", help="invert the data input of one changed register in "
                                                             "the merged netlist's copy")
    arguments = parser.parse_args()
    start = time.monotonic()
    lines = []
    failures = 0

    def item(passed, text):
        nonlocal failures
        failures += 0 if passed else 1
        lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        print(lines[-1], flush=True)

    try:
        folder = arguments.out.absolute()
        folder.mkdir(parents=True, exist_ok=True)
        masters = Netlist(arguments.gold).masters() | Netlist(arguments.gate).masters()
        models, directions = write_cell_models(masters, folder)
        gold = Cut(arguments.gold, directions)
        gate = Cut(arguments.gate, directions)

        same = all(sorted(gold.ports[kind]) == sorted(gate.ports[kind]) for kind in gold.ports)
        item(same, f"ports: {len(gold.ports['input'])} input and {len(gold.ports['output'])} output bits in the "
                   f"patched netlist, {len(gate.ports['input'])} and {len(gate.ports['output'])} merged")
        pairs = anonymous_pairs(gold.registers, gate.registers)
        gold.registers = {pairs.get(name, name): instance for name, instance in gold.registers.items()}
        lines.append(f"registers without a signal name, paired in order: "
                     f"{', '.join(f'{first} as {second}' for first, second in pairs.items()) or 'none'}")
        print(lines[-1], flush=True)
        only_gold = sorted(set(gold.registers) - set(gate.registers))
        only_gate = sorted(set(gate.registers) - set(gold.registers))
        item(not only_gold and not only_gate,
             f"registers: {len(gold.registers)} patched, {len(gate.registers)} merged"
             + (f", missing from the merged netlist: {' '.join(only_gold[:3])}" if only_gold else "")
             + (f", not in the patched netlist: {' '.join(only_gate[:3])}" if only_gate else ""))
        registers = sorted(set(gold.registers) & set(gate.registers))
        macros = sorted(set(gold.macros) & set(gate.macros))
        item(set(gold.macros) == set(gate.macros), f"SRAMs: {len(macros)} in both")
        macro_pins = []
        for macro in macros:
            master, pins = gold.netlist.instances[gold.macros[macro]]
            for pin in sorted(pins):
                macro_pins.append((macro, pin, directions[master].get(pin, "input")))

        new = {plain(line.strip()) for line in arguments.new_flops.read_text().splitlines() if line.strip()}
        changed = sorted(name for name in registers if name in new or (
            gate.netlist.drivers.get(gate.resolve(gate.netlist.net(gate.registers[name], "D")), ("",))[0]
            .startswith(PREFIX)))
        planted = next((name for name in changed if name not in new), None) if arguments.plant else None
        if planted:
            lines.append(f"planted: data input of {planted} inverted in the merged netlist's copy")
            print(lines[-1], flush=True)

        gold_roots = gold.clock_ports(registers)
        gate_roots = gate.clock_ports(registers)
        unclocked = sorted(name for name in registers if gate_roots[name] is None)
        item(all(name in new for name in unclocked),
             f"clocks: {len(unclocked)} merged registers without a traced clock, all of them new flops"
             if all(name in new for name in unclocked) else
             f"clocks: registers other than new flops without a traced clock: "
             f"{' '.join(name for name in unclocked if name not in new)[:200]}")
        strangers = [name for name in registers if gate_roots[name] and gold_roots[name] != gate_roots[name]]
        item(not strangers, f"clock ports: {len(registers) - len(unclocked) - len(strangers)} registers on the same "
                            f"clock port in both" + (f", differ: {' '.join(strangers[:3])}" if strangers else ""))

        # the new flops get their clock with the tree, so their enables are left out
        (folder / "gold.v").write_text(gold.module("gold", gold.ports, registers, macro_pins, unclocked))
        (folder / "gate.v").write_text(gate.module("gate", gold.ports, registers, macro_pins, unclocked, invert=planted))
        script = folder / "equivalence.ys"
        steps = [f"read_verilog {models}", f"read_verilog {folder / 'gold.v'}", f"read_verilog {folder / 'gate.v'}",
                 "proc", "design -save cut"]
        for side in ("gold", "gate"):
            steps += ["design -load cut", f"hierarchy -check -top {side}", "flatten", "setundef -undriven -zero",
                      "opt_clean -purge", "select -assert-none t:$_DFF* t:$dff t:$dlatch t:$_DLATCH*", "techmap",
                      "aigmap", f"write_aiger -map {folder / side}.map {folder / side}.aig"]
        script.write_text("\n".join(steps) + "\n")
        run_logged(["yosys", "-q", "-s", str(script)], folder / "yosys.log")
        gold_map = (folder / "gold.map").read_text()
        gate_map = (folder / "gate.map").read_text()
        item(gold_map == gate_map, f"input and output order of the two AIGs "
                                   f"({gold_map.count('input')} inputs, {gold_map.count('output')} outputs)")

        output = run_logged(["yosys-abc", "-c", f"cec {folder / 'gold.aig'} {folder / 'gate.aig'}"],
                            folder / "abc.log")
        equivalent = "Networks are equivalent" in output
        item(equivalent and gold_map == gate_map,
             f"next state of {len(registers)} registers ({len(changed)} of them changed or new), clock enable "
             f"of {len(registers) - len(unclocked)}, {len(macro_pins)} SRAM pins and "
             f"{sum(not port.startswith('scan_out[') for port in gold.ports['output'])} output bits other than "
             f"scan_out, with scan_en low: "
             + ("equivalent" if equivalent else "NOT equivalent, see " + str(folder / "abc.log")))
        if not equivalent:
            failing = re.search(r"Verification failed for at least (\d+) outputs:(.*)", output)
            names = {fields[1]: fields[-1] for fields in (line.split() for line in gold_map.splitlines())
                     if fields[0] == "output"}
            lines.append(f"  {failing.group(1) if failing else 'some'} outputs differ, such as:")
            for index in re.findall(r"po0*(\d+)", failing.group(2) if failing else "")[:5]:
                port = names.get(index, "?")
                kind = {"d": "next state of", "e": "clock enable of"}.get(port[:1], "output")
                register = registers[int(port[1:])] if port[:1] in "de" and port[1:].isdigit() else port
                lines.append(f"  {kind} {register}")
    except (CheckError, ValueError) as error:
        item(False, str(error))

    lines.append(f"run time {time.monotonic() - start:.0f} s")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print(f"{'FAIL' if failures else 'PASS'}: {failures} of the equivalence items failed, see {arguments.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
