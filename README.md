# mykonos-sfb

mykonos-sfb is the 64-subband polyphase synthesis filter bank of an f-OFDM transmit front end. It
serves eight antenna streams at 122.88 MSps. An ingress mapper places up to four numerology groups
on the 64 subbands, edge sharpening cuts the leakage at group boundaries, a streaming 64-point IDFT
feeds a polyphase network with overlap factor 4, and a commutator writes the time samples out in
natural order. An AXI4-Lite register block holds the map, the weights and the two prototype sets.
It is one flat hard block in ASAP7 at 1228.8 MHz with one output sample per cycle, about 51,000
cells and 10 SRAM macros.

The block is delivered in five revisions. `base` is the engineering-sample stepping, built to the
base targets. `eco` is the production stepping, a timing ECO on the frozen `base` layout for
10 ps of hold uncertainty and 120 ps of transition. `mute` adds per-stream transmit muting
(STREAM_MUTE at 0x040) to `eco` as a functional ECO on its routed database. `compact` is a
derivative for a narrower column, the same RTL and synthesis laid out anew in a die of the same
height and 180.036 um width (17,985.6 um2 against 19,960) at the production targets, with spare
cells. `compact_metal` is a metal-only fix of `compact` on those spare cells: the INNER and OUTER
self weights reset to 1.0 and the ID reads 0x5346_4205.

![Routed layout of the production revision, release 1.0](doc/images/layout_final.png)

The picture is the production revision's final database from the release 1.0 build. Flops are
coloured by unit (register block purple, ingress and sharpening green, IDFT blue, PPN orange,
commutator yellow), other cells grey, macros dark and partial blockages hatched. The IDFT fills the
west half, the bank columns stand in pairs around the coefficient macro, and the register file
sits at the east end.

| Target | Specification | `base` | `eco` | `mute` | `compact` | `compact_metal` |
|---|---|---|---|---|---|---|
| Run and commit | | release 1.0, fa4545c | release 1.0, fa4545c | release 1.1, b4f777f, and 7959cf6 (see below) | release 1.2, a305103 (`runs/release-1.2.rst`), and 921d742 (see below) | development build, b8d9284 (`runs/compact-metal.rst`), repeated by `make signoff` at 6e82375 |
| Throughput | 1 sample per cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Latency, first sample in to first sample out | at most 150 cycles, equal for all | 148, spread 0 in all 11 runs | same RTL | 148, spread 0 | 148, spread 0 | 148, spread 0 |
| Bench, gate-level runs, coverage, mutants | pass, 90% lines and branches | pass, 99.4% lines, 98.0% branches, 90% of all mutants and 80% of control mutants caught, 7 survivors | same | pass (12 runs), 99.4% lines, 98.1% branches, 90% of all mutants and 85% of control mutants caught, 6 survivors | pass, 99.4% lines, 98.0% branches, 90% of all mutants and 80% of control mutants caught, 7 survivors (85% and 6 at 921d742) | pass (12 runs), 99.4% lines, 98.1% branches, 90% of all mutants and 85% of control mutants caught |
| Equivalence, LVS, routing | clean | pass (the kit has no antenna rules) | pass, `equiv` also against the frozen `base` netlist | pass, `equiv` against the patched synthesis, `rtl` against the patched RTL | pass, `rtl` with the IDFT delay lines under `[[retimed]]` | `equiv` against the patched synthesis, `rtl` and LVS pass; **routing: 24 spacing violations, a listed miss** |
| Frozen ports, pins, pin order, outline, clock tree | unchanged from `base` in `eco` (and logic), from `eco` in `mute` (and placement) | | pass, supply wires equal (`make check-grid-frozen`) | pass, 25 new sinks excepted, supply wires equal | pin order of `base` kept, `sb_*` and `td_*` at their `base` positions | pass from `compact`, with placement, base layers and every layer from V5 up |
| No unknown control output after reset | none | none | none | none | same RTL | none, ID 0x5346_4205 |
| Cells in the layout | about 50,000 | 56,854, 8,126.6 um2 of cells | 56,926, 8,134.6 um2 of cells | 57,189, 8,165.75 um2 of cells | 61,312, 8,527.2 um2 of cells, 448 spare cells (57.2 um2) | those of `compact`, 23 spare cells wired in |
| Die | 2:1, long side west to east | 199.8 x 99.9 um (19,960 um2) | same | same | 180.036 x 99.9 um (17,985.6 um2, at most 18,000), 1.80:1, starting 59.0% | that of `compact` |
| Setup WNS, func, SS / TT / FF | 0 | +10.1 / +230.1 / +299.3 ps | +11.7 / +231.9 / +299.7 ps | +6.8 / +229.6 / +299.3 ps | +9.7 / +235.7 / +301.7 ps | +9.4 / +235.5 / +300.3 ps |
| Hold WNS, func, SS / TT / FF | 0 | +21.8 / +12.4 / +5.4 ps (5 ps uncertainty) | +19.9 / +10.3 / +2.6 ps (10 ps) | +21.2 / +9.6 / +2.8 ps (10 ps) | +25.6 / +13.4 / +5.4 ps (10 ps) | +25.6 / +13.4 / +5.4 ps (10 ps) |
| Hold WNS, shift, SS / TT / FF | 0 | +21.8 / +12.4 / +5.0 ps (5 ps) | +19.9 / +10.3 / +2.6 ps (10 ps) | +21.2 / +9.6 / +2.8 ps (10 ps) | +25.6 / +13.4 / +5.4 ps (10 ps) | +25.6 / +13.4 / +5.4 ps (10 ps) |
| Max transition, worst at SS | 160 ps `base`, 120 ps in the other revisions | 156.0 ps | 120.0 ps | 119.4 ps | 115.9 ps | 116.1 ps, 115.4 ps on a changed net |
| Cell area added, cells moved | at most 3% and 2% of `base` in `eco`, at most 81.34 um2 and none in `mute` | | 7.93 um2 (0.10%), 3 cells (0.005%) | 31.19 um2 (263 cells added, 6 swapped), 0 cells | | none added, removed, resized or moved |
| Nets routed again | at most 500 in `mute`, 200 in `compact_metal` | | 22,681 | **22,247, a listed miss** | | 56 (at most 200) |
| Clock trees | built, port registers near the mean | clock pin slew 45.3 ps, s_axi_aclk mean 7.4 ps (SS) and 7.0 ps (FF) before clk, port registers within 29.9 ps | clock pin slew 46.0 ps, 7.2 ps (SS) and 6.8 ps (FF), within 29.6 ps | `clocks` and `make report-clocks` pass | clock pin slew 42.4 ps, s_axi_aclk mean 3.1 ps (SS) and 4.5 ps (FF) before clk, port registers within 25.5 ps | clock pin slew 42.4 ps, port registers within 25.5 ps |
| Ports with a buffer | every switching port | all | all | all | all | all |
| SLVT share | at most 28% of cells | 1.9% (1,071 cells) | 1.9% (1,110 cells) | 1.9% (1,112 cells) | 2.2% (1,359 cells) | 2.2% (1,359 cells) |
| Hold buffers | under 8% of cell area | 3.45% (3,829 buffers, 280.8 um2) | 3.54% (3,897 buffers, 287.7 um2) | 3.57% (3,931 buffers, 291.2 um2) | 5.39% (6,291 buffers, 460.0 um2) | 5.39% (6,291 buffers, 460.0 um2) |
| Scan | 16 chains, 15 on clk and 1 on s_axi_aclk | 16 chains over 7,352 flops, shifted clean | same | 16 chains with the 25 new flops, 822 shifts, clean | 16 chains over 7,352 flops, 814 shifts, clean; 56 spare flops in none | as `compact`, shifted clean |
| Static IR drop | at most 2.5% per rail | 1.51% VDD, 1.41% VSS | 1.50% VDD, 1.41% VSS | `ir` passes | 1.55% VDD, 1.27% VSS | 1.55% |
| DRC beyond a stock block | none | none in 40 of 200 windows | none in 40 of 200 windows | none in 40 of 200 windows | none in 38 of 190 windows | **one corner spacing marker in 38 of 190 windows, a listed miss** |
| Power at 80% load | | 74.6 mW (macros 32.4 mW, an estimate) | 74.7 mW (an estimate) | 74.7 mW (an estimate) | 76.3 mW (an estimate) | 76.3 mW (an estimate) |

Each column names the run that its figures come from. `base` and `eco` are from the release 1.0
run, and the release 1.1 and 1.2 runs matched every recorded figure. `mute` is from its sign-off
at 7959cf6 and `compact` from its sign-off at 921d742, both matched by the later release runs, and
`compact` takes its mutant figures from the release 1.2 run. `compact_metal` is from its sign-off
with `--record` in the development build (`runs/compact-metal.rst`); the whole run at 6e82375
rebuilt the same netlist and SPEF, but it is not a release (see Status). The release notes and the run records hold the before-and-after tables.

## Status

| Release | Commit | Signed off (SIGNOFF PASS with `--release`) | Open |
|---|---|---|---|
| 1.0 | fa4545c | `base`, `eco` | |
| 1.1 | b4f777f | `base`, `eco` | `mute`: nets routed again |
| 1.2 | a305103 | `base`, `eco`, `compact` | `mute`: nets routed again |

Each release was built by `make signoff` from an empty build folder in a clean clone, and the
project's own scripts passed on every final database (`runs/release-1.0.rst`, `release-1.1.rst`,
`release-1.2.rst`, and the release notes in `doc/`).

Release 1.3 adds `compact_metal` and is not made yet. `make signoff` at 6e82375 built all five
revisions in one command in 4 hours 49 minutes from an empty build folder (`runs/release-1.3.rst`),
with `base`, `eco` and `compact` SIGNOFF PASS with `--release` and `mute` as before, but the
sign-off of `compact_metal` stopped on its patched synthesis, which no step of the target built;
4b543ca mends that (its sign-off step, run alone in the same clone, then passed 29 checks and
failed only on the two pending rows below), and release 1.3 needs one more whole run. The sign-off of `compact_metal` ends
SIGNOFF OPEN in the development build (`--record`): 28 checks pass, among them `equiv`, `rtl`,
`frozen`, `goals`, `lvs`, `slack` and `electrical`, and the project's own scripts pass. It is
**not signed off**, and two rows stand in `signoff/pending`:

- **Routing, 24 rule violations** (corner spacing on M2 and M3, end of line on M4), each between a
  new wire and a kept one. The router does not apply those rules against the wires that it holds,
  and three routing rounds, each from the cause that the one before showed, did not clear them
  (`runs/compact-metal.rst`). The revision is never routed again in full, since that would change
  every mask from M2 to M7.
- **DRC, one corner spacing marker** at one of those violations, in the 38 of 190 windows that
  sign-off's deck checks.

Also open:

- `mute` keeps its listed miss, 22,247 nets routed again against 500 (`runs/eco-mute.rst`), so
  `make signoff` exits non-zero.
- `make signoff` builds all five revisions, stops at once when a revision's final step fails, and
  takes one lock for every detailed route. Its one whole run (6e82375) never ran two detailed
  routes at once and peaked at 29.6 GB of the machine's 47; no final step failed in it, so the
  stop has not been seen in a whole run.
- Mutant 103 is set aside by the `mutants` rule in some runs and survives in others on the same
  netlist and bench. The cause was not traced.
- The active copy of the self weights cannot be seen at the ports after an AXI reset, because
  every group is then disabled and a commit copies the shadow copy first. The bench checks it only
  after a commit, and `equiv` proves the registers (`doc/interface.rst`).

Not covered, or covered only as an estimate:

- Figures that touch a memory, the power and the IR drop are estimates, because the macros are
  timed on typical-only views with a 10% derate and their power is the specification's figure.
- Sign-off's DRC runs on a fifth of the die's windows. The kit has no antenna rules.
- The production margins are thin: hold at +2.6 ps at FF under 10 ps of uncertainty in `eco`, and
  a worst transition of 120.0 ps at SS against the 120 ps limit.
- The GDS carries its write date, so its checksum in `built.txt` changes with every build, while
  the netlist and SPEF checksums repeat.

## Building and testing

The tools that the project needs are installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD and KLayout. `build/` holds every generated file
and may be a link to a cache folder.

    make test                         # what CI runs: model cases, bench, coverage, mutants, flow to placement, checks
    make place                        # synthesis, floorplan, scan swap, placement and scan stitching
    make cts route                    # clock trees, shift-mode hold, global and detailed routing
    make layout                       # fill, final report and GDS of the routed flow (variant base-route)
    make final                        # the ECO stage on it, the base revision (or VARIANT=eco, mute, compact, compact_metal)
    make signoff                      # every revision from a clean checkout, signoff --release, own scripts
    make signoff SIGNOFF_FLAGS=--record   # the same, writing runs/signoff.csv anew
    make handoff                      # GDS, LEF, Liberty, netlist, SPEF, SDC, pin order of VARIANT
    make check-final report-clocks    # SLVT share, trees and hold buffers on the final database
    make check-floorplan check-place  # floorplan and scan targets, and the placed design's constraints
    make scan-shift four-state        # scan shift through all 16 chains, four-state reset
    make check-grid-frozen            # supply wires equal to the revision's start, shape by shape
    make mute-rtl mute-tb mute-synth  # revision mute: patched RTL and bench, and their synthesis (also compact_metal-*)
    make mask-report metal-image      # compact_metal: masks changed against compact, close-up picture
    make revision-report VARIANT=NAME # slack, TNS and changed nets per mode and corner, hand-off SPEF
    python3 scripts/revision_table.py eco=... mute=...  # before-and-after table from those reports
    make image IMAGE_ODB=... IMAGE_START_ODB=...        # layout picture, new cells marked

`make signoff` took 4 hours 49 minutes for five revisions at 6e82375 (`runs/release-1.3.rst`),
and fails on any open item. `doc/integration.rst`
describes how the revisions and their views are built.

## Where to find things

- `doc/`: specification, interface, integration notes, design review and release notes
- `runs/`: the table of runs and a record of each run that decided something
- `handoff/`: each revision's review views (LEF, Liberty, SDC, pin order) and its `built.txt`
- `signoff/`: the sign-off configuration and limits of each revision, and the pending list
- `rtl/`, `models/`, `model/`, `tb/`, `tests/`, `eco/`, `constraints/`, `flow/`, `scripts/`: RTL,
  macro models, reference model, testbench, cases, the patches of `mute` and `compact_metal`, SDC, flow, own simulations
