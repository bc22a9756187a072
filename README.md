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

![Routed layout of the production revision, development build rebuild-8efdff7](doc/images/layout_final.png)

The picture is the production revision's final database from development build rebuild-8efdff7
(`make image`). Flops are coloured by unit (register block purple, ingress and sharpening green,
IDFT blue, PPN orange, commutator yellow), the 55 cells that the production ECO added magenta,
other cells grey, macros dark and partial blockages hatched. The IDFT fills the west half, the
bank columns stand in pairs around the coefficient macro, and the register file sits at the east
end.

| Target | Specification | `base` | `eco` | `mute` | `compact` | `compact_metal` |
|---|---|---|---|---|---|---|
| Run and commit | | rebuild-8efdff7 at 8efdff7 (`runs/rebuild-8efdff7.rst`), development build | rebuild-8efdff7, signed off at 896217f | rebuild-8efdff7, built again at 896217f and signed off at 6434434 | rebuild-8efdff7 at 8efdff7 | rebuild-8efdff7, built and signed off at 6434434 (routing round 1) |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 30 checks | **open** on `electrical` and `goals` (nets routed again); 28 checks pass | **open** on `electrical` alone | **open** on `routing`, `drc` and `electrical`; 27 checks pass |
| Throughput | 1 sample per cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Latency, first sample in to first sample out | at most 150 cycles, equal for all | 148, spread 0 | 148, spread 0 | 148, spread 0 | 148, spread 0 | 148, spread 0 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass, 99.4% lines, 98.4% branches, 90% of all and 85% of control mutants caught | pass, 90% and 85% | pass, 90% and 85% | pass, 90% and 80% | pass, 90% and 80% |
| Setup WNS, func, SS / TT / FF | 0 | +10.1 / +235.9 / +293.6 ps | +11.1 / +236.6 / +293.9 ps | +11.0 / +237.6 / +292.4 ps | +5.7 / +227.2 / +297.3 ps | +5.6 / +227.2 / +295.8 ps |
| Hold WNS, func, SS / TT / FF | 0 | +22.3 / +12.9 / +6.2 ps (5 ps uncertainty) | +18.5 / +6.6 / +1.1 ps (10 ps) | +18.3 / +10.0 / +3.2 ps (10 ps) | +18.1 / +13.0 / +4.5 ps (10 ps) | +18.1 / +13.0 / +4.5 ps (10 ps) |
| Max transition | 160 ps `base`, 120 ps in the other revisions | 156.0 ps | 119.7 ps | **123.1 ps, 2 pins over** | **121.5 ps at FF, 6 pins over** | **133.6 ps at SS, 8 pins over** |
| Frozen clock tree | wires and cells of `base` in `eco` and `mute` | | `frozen` and `check-clock-frozen` pass: every clock net keeps its segments | `frozen` and `check-clock-frozen` pass with the 25 new sinks | | |
| Routing and DRC | clean | clean | clean | clean | clean | **21 violations, 3 DRC markers** |
| Cells in the layout | about 50,000 | 57,696, 8,197.3 um2 of cells | 57,751, 8,203.8 um2 (55 added, 6 moved, 6.5 um2 added) | 57,982, 8,231.9 um2 (231 added, 28.1 um2 added, 0.34% of `eco`) | 62,183, 8,609.4 um2 | those of `compact` |
| Die | 2:1, long side west to east | 199.8 x 99.9 um (19,960 um2) | same | same | 180.036 x 99.9 um (17,985.6 um2) | that of `compact` |
| Static IR drop at SS | at most 2.5% per rail (15.75 mV) | 2.11% (13.3 mV) | 2.11% (13.3 mV) | 2.11% (13.3 mV) | 1.66% (10.4 mV) | 1.66% (10.4 mV) |
| Power at SS, 80% load | | 67.6 mW (an estimate) | 67.6 mW (an estimate) | 67.7 mW (an estimate) | 69.2 mW (an estimate) | 69.2 mW (an estimate) |
| Hold buffers | under 8% of cell area | 3.40% | 3.46% | 3.46% | 5.39% | 5.39% |
| Clock pin slew at TT | at most 60 ps | 25.4 ps | 25.9 ps | 30.3 ps | 36.1 ps | 36.1 ps |
| AXI tree against the clk tree at SS (own script) | within 10 ps | 8.4 ps before | 7.8 ps before | 7.7 ps before | 1.5 ps after | 1.9 ps after |
| Nets routed again | at most 200 in `compact_metal` | | 36,474 (every signal net routed again, clock nets held) | **28,061 against 500** | | 57 (at most 200) |

Every figure comes from sign-off and the project's own scripts on development build
rebuild-8efdff7 (`runs/rebuild-8efdff7.rst`), in which every revision was built from an empty
build folder on a new machine: `base`, `eco` and `compact` at 8efdff7, `mute` again at 896217f
and `compact_metal` at 6434434, which change no input of the first three. `base` and `compact`
were signed off at 8efdff7, `eco` again at 896217f, and `mute` and `compact_metal` at 6434434,
each in a whole run with `--record`, not `--release`. Empty cells were not measured.
The figures of the released layouts stand in the release notes in `doc/` and in
`runs/release-1.0.rst` to `release-1.3.rst`; they are of the RTL before the AXI reset mend.

## Status

| Release | Commit | Signed off (SIGNOFF PASS with `--release`) | Open |
|---|---|---|---|
| 1.0 | fa4545c | `base`, `eco` | |
| 1.1 | b4f777f | `base`, `eco` | `mute`: nets routed again |
| 1.2 | a305103 | `base`, `eco`, `compact` | `mute`: nets routed again |

Each release was built by `make signoff` from an empty build folder in a clean clone. The
released revisions carry the AXI reset fault that the RTL now mends: after `s_axi_aresetn` falls
they hold a response for up to two aclk edges and perform a request whose handshake edge sees the
reset. Release 1.3 was never made.

The RTL now gates the five AXI ready and valid outputs with the `s_axi_aresetn` pin and resets the
register block's control state at the first aclk edge that samples it low; the locked bench's
`axi_reset` run passes on it in all three benches. Every revision was built from it in
development build rebuild-8efdff7:

- `base` ends SIGNOFF PASS with 28 checks passed, in a whole run (without `--release`). It is
  not a release, because no `make signoff` from an empty build folder has built it.
- `eco` ends SIGNOFF PASS with 30 checks passed. Its routing round keeps every clock net's wires
  (attempt 3 of 3): the router gets a copy of each clock net's wire, and the net's own wire is
  attached again afterwards. The project's `check-clock-frozen` finds all 929 clock nets equal to
  `base`, segment by segment, and the mean clock arrival moves by -0.3 to +0.2 ps. The nets that
  keep their wires keep the base layout's guides, so the routed layout meets 120 ps (worst
  119.7 ps). It adds 6.49 um2 of cells to the base layout's 8,197.28 um2 (at most 245.91).
- `mute` ends SIGNOFF OPEN with 28 checks passed, the bench, coverage and mutants among them. Its
  added cell area is counted against the production revision's database as built (28.14 um2,
  0.34% against at most 1%). It misses transition (2 pins at up to 123.1 ps on clock-gate
  enables, whose wires the full routing round moved) and nets routed again (28,061 against 500,
  since every signal net is routed again beside the held clock nets).
- `compact` misses transition alone: 6 pins at up to 121.5 ps at FF (119.6 ps at SS) on one
  buffered net, whose wires the full routing round moved. With an RVT delay buffer at the root of
  its AXI tree, `report-clocks` finds that tree 1.5 ps after the clk tree at SS (limit 10).
- `compact_metal` ends SIGNOFF OPEN with 27 checks passed. Its routing round holds every other
  net as special wires and leaves 21 routing violations and 3 DRC markers between its new wires
  and held ones; held instead as routed nets without guides, the router stopped in its third
  pass on pins of held nets without an access point. It misses transition on the register net
  that its patch lengthens (8 pins at up to 133.6 ps at SS) and keeps `compact`'s 6 pins at FF.
  Its AXI tree reads 1.9 ps after the clk tree at SS, so `report-clocks` passes.

Each miss stands with its figure and cause in `signoff/pending` and in the run record. The
static IR drop is judged at SS now and every revision meets it.

Also open:

- Mutant 103 is set aside by the `mutants` rule in some runs and survives in others on the same
  netlist and bench. The cause was not traced.
- The active copy of the self weights cannot be seen at the ports after an AXI reset, because
  every group is then disabled and a commit copies the shadow copy first. The bench checks it only
  after a commit, and `equiv` proves the registers (`doc/interface.rst`).
- The pin now reaches the register block's control flops without a synchroniser. A fall of
  `s_axi_aresetn` inside the setup window of an aclk edge can reset some of them at that edge and
  the rest at the next; the five outputs are low from the fall in either case.

Not covered, or covered only as an estimate:

- Figures that touch a memory, the power and the IR drop are estimates, because the macros are
  timed on typical-only views with a 10% derate and their power is the specification's figure.
- Sign-off's DRC runs on a fifth of the die's windows. The kit has no antenna rules.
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
    make check-clock-frozen           # clock nets' wires equal to the revision's start, segment by segment
    make check-route-report           # the ECO route stage's reading of the router's report, on two cases
    make mute-rtl mute-tb mute-synth  # revision mute: patched RTL and bench, and their synthesis (also compact_metal-*)
    make mask-report metal-image      # compact_metal: masks changed against compact, close-up picture
    make revision-report VARIANT=NAME # slack, TNS and changed nets per mode and corner, hand-off SPEF
    python3 scripts/revision_table.py eco=... mute=...  # before-and-after table from those reports
    make image IMAGE_ODB=... IMAGE_START_ODB=...        # layout picture, new cells marked

`make signoff` took 4 hours 49 minutes for five revisions at 6e82375 (`runs/release-1.3.rst`),
and fails on any open item. It has not been run on the mended RTL. `doc/integration.rst`
describes how the revisions and their views are built.

## Where to find things

- `doc/`: specification, interface, integration notes, design review and release notes
- `runs/`: the table of runs and a record of each run that decided something
- `handoff/`: each revision's review views (LEF, Liberty, SDC, pin order) and its `built.txt`
- `signoff/`: the sign-off configuration and limits of each revision, and the pending list
- `rtl/`, `models/`, `model/`, `tb/`, `tests/`, `eco/`, `constraints/`, `flow/`, `scripts/`: RTL,
  macro models, reference model, testbench, cases, the patches of `mute` and `compact_metal`, SDC, flow, own simulations
