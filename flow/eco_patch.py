#!/usr/bin/env python3
# Netlist edits that add the registers of a resynthesised netlist to a routed start netlist,
# with the logic cones of their D inputs. A cone gate whose function and inputs match a gate of
# the start netlist reuses that gate's output, so only logic that is really new becomes cells.
import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$")


def parse(path):
    text = open(path).read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            ports[name.strip()] = match.group(1)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", body):
            if pin.group(2).strip():
                pins[pin.group(1)] = pin.group(2).strip()
        cells[name] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads, ports


def family(master):
    match = re.match(r"^([A-Z0-9]+?)x\d", master)
    return match.group(1) if match else master


def port_name(net):
    return re.sub(r"\[\d+\]$", "", net)


def odb_name(name):
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--prefix", default="mute_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synth_cells, synth_drivers, synth_loads, synth_ports = parse(args.synth)
    start_cells, start_drivers, start_loads, start_ports = parse(args.start)

    def registers(cells):
        return {name for name, (master, pins) in cells.items()
                if SEQUENTIAL.match(master) and not master.startswith("fake")}

    synth_registers = registers(synth_cells)
    start_registers = registers(start_cells)
    new_registers = sorted(synth_registers - start_registers)
    lost = sorted(start_registers - synth_registers)
    if lost:
        sys.exit(f"eco_patch: {len(lost)} registers of the start netlist are missing from the synthesis, "
                 f"first {lost[0]}")
    if not new_registers:
        sys.exit("eco_patch: the synthesis has no new register")

    # Gates of the start netlist by function and input nets, where a net stands for the net at
    # the head of its buffer chain, since placement and repair buffered many of them
    def root(net):
        seen = set()
        while net in start_drivers and net not in seen:
            seen.add(net)
            cell, pin = start_drivers[net]
            master, pins = start_cells[cell]
            if family(master) != "BUF":
                break
            net = pins["A"]
        return net

    start_index = {}
    for name, (master, pins) in start_cells.items():
        if SEQUENTIAL.match(master):
            continue
        inputs = tuple(sorted((pin, root(net)) for pin, net in pins.items() if pin not in OUTPUTS))
        outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
        if len(outputs) != 1:
            continue
        key_family = family(master)
        if SYMMETRIC.match(key_family):
            inputs = tuple(sorted(net for pin, net in inputs))
        start_index.setdefault((key_family, inputs), outputs[0])

    # A start net is named by its driver pin, or by its port
    mapping = {}
    lines = []
    created_nets = set()

    def start_input(net):
        """The start netlist's net for a port, behind its input buffer."""
        name = port_name(net)
        if synth_ports.get(name) != "input":
            sys.exit(f"eco_patch: cone leaf {net} is neither a register nor an input port")
        users = start_loads.get(net, [])
        if len(users) == 1 and family(start_cells[users[0][0]][0]) == "BUF":
            return ("pin", users[0][0], "Y", start_cells[users[0][0]][1]["Y"])
        return ("port", net, None, net)

    def resolve(net):
        if net in mapping:
            return mapping[net]
        if net not in synth_drivers:
            mapping[net] = start_input(net)
            return mapping[net]
        cell, pin = synth_drivers[net]
        master, pins = synth_cells[cell]
        if SEQUENTIAL.match(master):
            if cell in start_registers:
                mapping[net] = ("pin", cell, pin, start_cells[cell][1][pin])
            else:
                mapping[net] = ("new", args.prefix + "net" + re.sub(r"\W", "_", net.lstrip("\\")), None, None)
            return mapping[net]
        inputs = {p: resolve(n) for p, n in pins.items() if p not in OUTPUTS}
        if family(master) == "BUF":
            mapping[net] = inputs["A"]
            return mapping[net]
        if all(value[0] != "new" for value in inputs.values()):
            key_inputs = tuple(sorted((p, root(value[3])) for p, value in inputs.items()))
            if SYMMETRIC.match(family(master)):
                key_inputs = tuple(sorted(net for p, net in key_inputs))
            found = start_index.get((family(master), key_inputs))
            if found is not None:
                driver, driver_pin = start_drivers[found]
                mapping[net] = ("pin", driver, driver_pin, found)
                return mapping[net]
        new_net = args.prefix + "net" + re.sub(r"\W", "_", net.lstrip("\\"))
        instance = args.prefix + cell.lstrip("\\").strip("_")
        lines.append(f"eco_cell {tcl_word(instance)} {master}")
        for p, value in sorted(inputs.items()):
            lines.append(f"eco_hook {tcl_word(instance)} {p} {net_reference(value)}")
        mapping[net] = ("new", new_net, None, None)
        lines.append(f"eco_hook {tcl_word(instance)} {pin} {net_reference(mapping[net])}")
        return mapping[net]

    def net_reference(value):
        kind, first, pin, net = value
        if kind == "new":
            if first not in created_nets:
                created_nets.add(first)
                lines.append(f"eco_new_net {tcl_word(first)}")
            return f"[eco_net {tcl_word(first)}]"
        if kind == "port":
            return f"[eco_port_net {tcl_word(odb_name(first))}]"
        return f"[eco_pin_net {tcl_word(odb_name(first))} {pin}]"

    registers_out = []
    for register in new_registers:
        master, pins = synth_cells[register]
        if not master.startswith("DFFHQN"):
            sys.exit(f"eco_patch: new register {register} is a {master}")
        scan_master = master.replace("DFFHQNx", "SDFHx")
        clock = pins["CLK"]
        if clock not in synth_ports:
            sys.exit(f"eco_patch: new register {register} is clocked by {clock}, not by a clock port")
        name = odb_name(register)
        lines.append(f"eco_cell {tcl_word(name)} {scan_master}")
        registers_out.append((name, clock))
    for register in new_registers:
        master, pins = synth_cells[register]
        name = odb_name(register)
        output = resolve(pins["QN"])
        lines.append(f"eco_hook {tcl_word(name)} QN {net_reference(output)}")
        data = resolve(pins["D"])
        lines.append(f"eco_hook {tcl_word(name)} D {net_reference(data)}")

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/eco_patch.py from {args.synth} and {args.start}\n")
        for name, clock in registers_out:
            out.write(f"lappend eco_registers {tcl_word(name)} {clock}\n")
        out.write("\n".join(lines) + "\n")
    cells = sum(1 for line in lines if line.startswith("eco_cell"))
    print(f"eco_patch: {len(new_registers)} new registers, {cells - len(new_registers)} new gates, "
          f"{len(created_nets)} new nets")


if __name__ == "__main__":
    main()
