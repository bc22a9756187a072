#!/usr/bin/env python3
# Yosys can name the registers of an unchanged delay line from another alias once other modules
# change, so a resynthesised netlist is compared with the released one only after its registers
# take the released names. A register fed by another register through inverters or buffers alone
# is named by its place in that chain, counted from the first register of the chain, whose D
# cone holds logic and whose name is kept.
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_patch import SEQUENTIAL, family, parse  # noqa: E402


class Netlist:
    def __init__(self, path):
        self.cells, self.drivers, self.loads, self.ports = parse(path)
        self.registers = sorted(name for name, (master, pins) in self.cells.items()
                                if SEQUENTIAL.match(master) and not master.startswith("fake"))
        self.source = {}
        for register in self.registers:
            master, pins = self.cells[register]
            net = pins.get("D")
            inversions = 0
            while net in self.drivers:
                cell, pin = self.drivers[net]
                cell_master, cell_pins = self.cells[cell]
                if cell in self.source or (SEQUENTIAL.match(cell_master) and not cell_master.startswith("fake")):
                    self.source[register] = (cell, inversions % 2, pins.get("CLK"))
                    break
                if family(cell_master) == "INV":
                    inversions += 1
                elif family(cell_master) != "BUF":
                    break
                net = cell_pins["A"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new = Netlist(args.netlist)
    reference = Netlist(args.reference)

    # CHAIN SUCCESSORS IN THE REFERENCE
    successors = {}
    for register, key in reference.source.items():
        successors.setdefault(key, []).append(register)

    # NAMES BY CHAIN
    names = {register: register for register in new.registers if register not in new.source}
    pending = [register for register in new.registers if register in new.source]
    unmatched = []
    while pending:
        progress = False
        waiting = []
        for register in pending:
            source, parity, clock = new.source[register]
            if source not in names:
                waiting.append(register)
                continue
            candidates = successors.get((names[source], parity, clock), [])
            if len(candidates) > 1 and register in candidates:
                candidates = [register]
            if len(candidates) == 1:
                names[register] = candidates[0]
            else:
                names[register] = register
                unmatched.append(register)
            progress = True
        if not progress:
            unmatched.extend(waiting)
            for register in waiting:
                names[register] = register
            break
        pending = waiting

    renames = {old: name for old, name in names.items() if old != name}
    targets = list(names.values())
    if len(set(targets)) != len(targets):
        duplicate = next(name for name in targets if targets.count(name) > 1)
        sys.exit(f"register_names: two registers would take the name {duplicate}")

    text = open(args.netlist).read()
    count = 0

    def rename(match_object):
        nonlocal count
        name = match_object.group(2)
        if name in renames:
            count += 1
            target = renames[name]
            return match_object.group(1) + target + (" " if target.startswith("\\") else "")
        return match_object.group(0)

    text = re.sub(r"^(\s*\w+\s+)(\\\S+|\w+)(?=\s*\()", rename, text, flags=re.M)
    if count != len(renames):
        sys.exit(f"register_names: {count} of {len(renames)} renames applied")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"register_names: {len(renames)} registers renamed, {len(unmatched)} chain registers "
          f"without a unique partner")
    for name in sorted(unmatched)[:20]:
        print(f"register_names: no unique partner for {name}")


if __name__ == "__main__":
    main()
