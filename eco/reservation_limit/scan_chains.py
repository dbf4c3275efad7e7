import argparse
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))

from merge import FIRST_STAGE, FLOP, MergeError, read_listing, trace_chains  # noqa: E402


# two neighbours of a chain change places, which leaves every chain's length as it was
def plant(members):
    first, second, third = members[len(members) // 2:len(members) // 2 + 3]
    nets = [inst.findITerm("SI").getNet() for inst in (first, second, third)]
    for inst in (first, second, third):
        inst.findITerm("SI").disconnect()
    second.findITerm("SI").connect(nets[0])
    first.findITerm("SI").connect(nets[2])
    third.findITerm("SI").connect(nets[1])
    return f"{first.getName()} and {second.getName()} swapped"


def main():
    parser = argparse.ArgumentParser(description="walk every scan chain of a database and compare it with a listing")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--plant", type=int, metavar="CHAIN", help="swap two flops of CHAIN in the copy in memory")
    arguments = parser.parse_args()
    lines = []
    failures = 0

    def item(passed, text):
        nonlocal failures
        failures += 0 if passed else 1
        lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        print(lines[-1], flush=True)

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    try:
        listed = read_listing(arguments.chains)
        if arguments.plant is not None:
            members = [block.findInst(name) for name in listed[arguments.plant]]
            lines.append(f"planted: chain {arguments.plant}, {plant(members)}")
            print(lines[-1], flush=True)
        chains = trace_chains(block)
        item(sorted(chains) == sorted(listed), f"{len(chains)} chains in the database, {len(listed)} listed")
        for chain in sorted(chains):
            walked = [inst.getName() for inst in chains[chain]]
            wanted = listed.get(chain, [])
            first = next((index for index, (a, b) in enumerate(zip(walked, wanted)) if a != b),
                         min(len(walked), len(wanted)))
            same = walked == wanted
            item(same, f"chain {chain}: {len(walked)} flops from scan_in to scan_out"
                       + ("" if same else f", {len(wanted)} listed, first difference at position {first}"))
            item(not FIRST_STAGE.search(walked[-1]), f"chain {chain} ends on {walked[-1]}")
        core = [len(chains[chain]) for chain in sorted(chains)[:-1]]
        item(max(core) - min(core) <= 1, f"core chains hold {min(core)} to {max(core)} flops")
        stitched = [inst.getName() for members in chains.values() for inst in members]
        flops = [inst.getName() for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
        item(sorted(stitched) == sorted(flops), f"{len(set(stitched))} of {len(flops)} flops on chains, "
                                                f"{len(stitched) - len(set(stitched))} twice")
    except MergeError as error:
        item(False, str(error))

    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print(f"{'FAIL' if failures else 'PASS'}: {failures} scan chain items failed", flush=True)
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
