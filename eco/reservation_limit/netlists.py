import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from gate_level import Netlist, net_name  # noqa: E402


# a flat netlist with every bus connection split into bits, so that an SRAM pin bit reads like any other pin
def read_netlist(path, directions):
    netlist = Netlist(path)
    for master, pins in netlist.instances.values():
        for pin, net in list(pins.items()):
            if not net.startswith("{"):
                continue
            bits = [net_name(part) for part in net.strip("{} ").split(",")]
            del pins[pin]
            for offset, bit in enumerate(bits):
                name = f"{pin}[{len(bits) - 1 - offset}]"
                pins[name] = bit
                kinds = directions.setdefault(master, {})
                kinds.setdefault(name, kinds.get(pin, "input"))
    netlist.connect(directions)
    return netlist


def ports(path):
    found = {"input": [], "output": []}
    text = Path(path).read_text()
    for kind, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;", text, re.M):
        name = name.lstrip("\\")
        if high:
            step = 1 if int(low) <= int(high) else -1
            found[kind] += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        else:
            found[kind].append(name)
    return found


# Synthesis names a few registers after no signal (_128772_); between two syntheses they pair up in order.
def anonymous_pairs(patched, released):
    pattern = re.compile(r"_(\d+)_")
    first = sorted((name for name in patched if pattern.fullmatch(name)), key=lambda name: int(name[1:-1]))
    second = sorted((name for name in released if pattern.fullmatch(name)), key=lambda name: int(name[1:-1]))
    if len(first) != len(second):
        raise ValueError(f"{len(first)} registers without a signal name in one netlist, {len(second)} in the other")
    return dict(zip(first, second))
