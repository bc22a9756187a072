#!/usr/bin/env python3
import argparse
import re
import sys


def clock_nets(path):
    """Net name to (connections, sorted routing segments) for every net with USE CLOCK."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for statement in match.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        if "+ USE CLOCK" not in statement:
            continue
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED ")
        connections = sorted(re.findall(r"\( (\S+ \S+) \)", head.split(" + ")[0]))
        routing = routing.split(" + ")[0]
        segments = sorted(part.strip() for part in routing.split(" NEW "))
        nets[name] = (connections, segments)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("current")
    args = parser.parse_args()
    try:
        frozen = clock_nets(args.frozen)
        current = clock_nets(args.current)
    except (OSError, ValueError) as error:
        print(f"check_clock_wires: FAIL {error}")
        return 1
    for path, nets in ((args.frozen, frozen), (args.current, current)):
        routed = sum(1 for connections, segments in nets.values() if segments != [""])
        if routed == 0:
            print(f"check_clock_wires: FAIL {path} has no routed clock net")
            return 1
        print(f"check_clock_wires: {path} has {len(nets)} clock nets, {routed} routed")

    # A net that only gains sinks (new registers on a leaf) must take new wires, so it is listed
    # apart. Every other clock net keeps its pins and every wire segment.
    missing = sorted(set(frozen) - set(current))
    added = sorted(set(current) - set(frozen))
    kept = set(frozen) & set(current)
    grown = sorted(name for name in kept if set(frozen[name][0]) < set(current[name][0]))
    pins = sorted(name for name in kept if frozen[name][0] != current[name][0] and name not in grown)
    wires = sorted(name for name in kept if frozen[name][1] != current[name][1] and name not in grown)
    for name in wires[:10]:
        before = set(frozen[name][1])
        after = set(current[name][1])
        print(f"check_clock_wires: {name}: {len(before - after)} of {len(before)} segments gone, "
              f"{len(after - before)} new")
    for name in grown:
        print(f"check_clock_wires: {name} gains {len(current[name][0]) - len(frozen[name][0])} sinks "
              "and takes new wires")
    # A segment that differs only in DEF's TAPER mark (the default rule's width and spacing on a
    # net with a non-default rule) has the same points and vias. Such nets still fail, and are
    # counted apart, so that a lost mark is not taken for a moved wire.
    def untapered(segments):
        return sorted(segment.replace(" TAPER ", " ") for segment in segments)
    taper = [name for name in wires if untapered(frozen[name][1]) == untapered(current[name][1])]
    print(f"check_clock_wires: {len(missing)} clock nets gone, {len(added)} new, {len(pins)} with other pins, "
          f"{len(wires)} with other wires, {len(grown)} with new sinks")
    if wires:
        print(f"check_clock_wires: {len(taper)} of the {len(wires)} differ only in TAPER marks, with the same "
              f"points and vias; {len(wires) - len(taper)} have other points or vias")
    if missing or added or pins or wires:
        print(f"check_clock_wires: FAIL {len(wires)} of {len(frozen)} clock nets have other wires")
        return 1
    print("check_clock_wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
