#!/usr/bin/env python3
"""Before-and-after table of an ECO revision against the revision that it starts from.

Each revision is given as NAME=SIGNOFF_REPORT,REVISION_REPORT,CHECK_FINAL_LOG,REPORT_CLOCKS_LOG:
the report.json of its sign-off run, the report.txt of make revision-report, and the logs of
make check-final and make report-clocks (slow corner). Worst slack and transition come from
sign-off; total negative slack and the named nets from the revision report, whose worst slack
must equal sign-off's to 0.5 ps, or the two did not time the same layout. The change figures
(cells added, resized and moved, added area, nets routed again) are the later revision's own,
against the earlier one. The table is written to stdout as reStructuredText. Anything missing or
unparsed stops the script with an error.
"""
import argparse
import json
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"revision_table: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def one(pattern, text, path):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail(f"{path}: {len(found)} lines match {pattern!r}, expected one")
    return found[0]


def slack(text):
    return float("inf") if text == "untimed" else float(text)


class Revision:
    def __init__(self, spec):
        name, _, paths = spec.partition("=")
        parts = paths.split(",")
        if not name or len(parts) != 4:
            fail(f"bad revision {spec!r}: NAME=SIGNOFF,REPORT,CHECK_FINAL,REPORT_CLOCKS")
        self.name = name
        signoff_path, report_path, final_path, clocks_path = parts
        report = json.loads(read(signoff_path))
        if report.get("verdict") is None:
            fail(f"{signoff_path}: no verdict")
        self.verdict = report["verdict"]
        self.figures = report["figures"]
        self.electrical = {item["name"]: item["text"]
                           for item in report["checks"].get("electrical", {}).get("items", [])}
        self.slack = {}
        self.nets = []
        text = read(report_path)
        for line in text.splitlines():
            match = re.match(r"revision_report: (\w+) (\w+) (setup|hold) wns (\S+) tns (\S+)$", line)
            if match:
                mode, corner, kind, wns, tns = match.groups()
                self.slack[mode, corner, kind] = (float(wns), float(tns))
                continue
            match = re.match(r"revision_report: (\w+) (\w+) net (\S+) root (\S+) depth (\d+) driver (\S+) loads (\d+) "
                             r"transition (\S+) setup (\S+) hold (\S+)$", line)
            if match:
                mode, corner, net, root, depth, driver, loads, slew, setup, hold = match.groups()
                self.nets.append(dict(mode=mode, corner=corner, net=net, root=root,
                                      depth=int(depth), driver=driver,
                                      loads=int(loads), slew=float(slew), setup=slack(setup),
                                      hold=slack(hold)))
                continue
            fail(f"{report_path}: unparsed line {line!r}")
        for mode in MODES:
            for corner in CORNERS:
                for kind in ("setup", "hold"):
                    if (mode, corner, kind) not in self.slack:
                        fail(f"{report_path}: no {kind} slack for {mode} {corner}")
                    ours = self.slack[mode, corner, kind][0]
                    key = f"{kind}_slack_{mode}_{corner}_ns"
                    if key not in self.figures:
                        fail(f"{signoff_path}: no figure {key}")
                    theirs = 1000.0 * self.figures[key]
                    if abs(ours - theirs) > 0.5:
                        fail(f"{self.name}: {kind} {mode} {corner} WNS {ours} ps in the revision "
                             f"report, {theirs:.1f} ps in sign-off")
        final = read(final_path)
        cells, slvt, share = one(r"^check_floorplan: (\d+) logic cells, (\d+) SLVT \(([\d.]+)%",
                                 final, final_path)
        self.slvt = f"{share} % ({slvt} of {cells})"
        clocks = read(clocks_path)
        count, area, pct = one(r"^hold buffers total (\d+), ([\d.]+) um2, ([\d.]+)% of",
                               clocks, clocks_path)
        self.hold_buffers = f"{pct} % ({count}, {area} um2)"

    def figure(self, key):
        if key not in self.figures:
            fail(f"{self.name}: no figure {key}")
        return self.figures[key]

    def worst_slew(self, mode, corner):
        key = f"slew/{mode}/{corner}"
        if key not in self.electrical:
            fail(f"{self.name}: no electrical item {key}")
        match = re.search(r"worst (\S+) ([\d.]+) ns", self.electrical[key])
        if not match:
            fail(f"{self.name}: unparsed electrical item {key}: {self.electrical[key]!r}")
        return f"{1000.0 * float(match.group(2)):.1f} ps at {match.group(1)}"

    def net_rows(self, root):
        """Worst transition and slack of the nets under a root pin pattern, over both modes and
        every corner."""
        rows = {}
        for entry in self.nets:
            if not re.match(root, entry["root"]):
                continue
            row = rows.setdefault(entry["net"], dict(driver=entry["driver"], loads=entry["loads"],
                                                     depth=entry["depth"], slew=0.0, setup=1e9,
                                                     hold=1e9))
            row["slew"] = max(row["slew"], entry["slew"])
            row["setup"] = min(row["setup"], entry["setup"])
            row["hold"] = min(row["hold"], entry["hold"])
        return rows


def cell(text):
    return "     - " + str(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = Revision(args.before), Revision(args.after)

    rows = []
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                values = []
                for revision in (before, after):
                    wns = 1000.0 * revision.figure(f"{kind}_slack_{mode}_{corner}_ns")
                    tns = revision.slack[mode, corner, kind][1]
                    values.append(f"{wns:+.1f} / {tns:.1f}")
                rows.append((f"{kind} WNS / TNS (ps), {mode} {corner}", *values))
    for mode in MODES:
        for corner in CORNERS:
            rows.append((f"worst transition, {mode} {corner} (limit 120 ps)",
                         before.worst_slew(mode, corner), after.worst_slew(mode, corner)))

    def describe(revision, root):
        """The nets up to the first buffer or inverter one by one, and the rest as one."""
        found = revision.net_rows(root)
        if not found:
            fail(f"{revision.name}: no net under {root}")
        near = sorted(((net, row) for net, row in found.items() if row["depth"] <= 1),
                      key=lambda item: (item[1]["depth"], item[0]))
        far = [row for row in found.values() if row["depth"] > 1]
        parts = [f"``{net}`` from ``{row['driver']}`` ({row['loads']} loads): {row['slew']:.1f}, "
                 f"{row['setup']:+.1f}, {row['hold']:+.1f}" for net, row in near]
        if far:
            parts.append(f"{len(far)} nets further down: {max(r['slew'] for r in far):.1f}, "
                         f"{min(r['setup'] for r in far):+.1f}, {min(r['hold'] for r in far):+.1f}")
        return "; ".join(parts)

    address = r"regs\.address\[2\]"
    rows.append(("``address[2]`` nets: worst transition, setup and hold slack (ps), every mode "
                 "and corner", describe(before, address), describe(after, address)))
    mute = after.net_rows(r"regs\.stream_mute")
    if not mute:
        fail(f"{after.name}: no MUTE net reported")
    worst_slew = max(row["slew"] for row in mute.values())
    worst_setup = min(row["setup"] for row in mute.values())
    worst_hold = min(row["hold"] for row in mute.values())
    rows.append(("MUTE nets (``regs.stream_mute`` outputs and the nets of their repeaters): worst "
                 "transition, setup and hold slack (ps)", "(none)",
                 f"{len(mute)} nets: {worst_slew:.1f}, {worst_setup:+.1f}, {worst_hold:+.1f}"))
    for key, label in (("cells_added", "cells added"), ("cells_resized", "cells resized"),
                       ("cells_moved", "cells moved"), ("cells_removed", "cells removed"),
                       ("added_cell_area_um2", "added cell area (um2)"),
                       ("nets_rerouted", "nets routed again")):
        value = after.figure(key)
        rows.append((f"{label}, against {before.name}", "",
                     f"{value:.2f}" if isinstance(value, float) and not value.is_integer()
                     else f"{int(value)}"))
    rows.append(("cell area (um2)", f"{before.figure('cell_area_um2'):.2f}",
                 f"{after.figure('cell_area_um2'):.2f}"))
    rows.append(("SLVT share of logic cells", before.slvt, after.slvt))
    rows.append(("hold-buffer share of cell area", before.hold_buffers, after.hold_buffers))
    rows.append(("sign-off verdict", before.verdict, after.verdict))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    print(cell(before.name))
    print(cell(after.name))
    for label, first, second in rows:
        print("   * - " + label)
        print(cell(first if first != "" else "(start)"))
        print(cell(second))


if __name__ == "__main__":
    main()
