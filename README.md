# mykonos-sfb

mykonos-sfb is the 64-subband polyphase synthesis filter bank of an f-OFDM transmit front end. It
serves eight antenna streams at 122.88 MSps: an ingress mapper places up to four numerology groups
on the 64 subbands, edge sharpening cuts the leakage at group boundaries, a streaming 64-point IDFT
feeds a polyphase network with overlap factor 4, and a commutator writes the time samples out in
natural order. An AXI4-Lite register block holds the map, the weights and the two prototype sets.
It is one flat hard block in ASAP7 at 1228.8 MHz with one output sample per cycle, about 51,000
cells and 10 SRAM macros.

![Routed layout, run real-8](doc/images/layout_final.png)

The picture is the final database of run real-8. Flops are coloured by unit (register block
purple, ingress and sharpening green, IDFT blue, PPN orange, commutator yellow), other cells are
grey, macros dark and the partial blockages hatched. The IDFT fills the west half under its
lower-density region, the four bank columns stand in pairs with the coefficient macro between
them, and the register file sits at the east end.

## Status

The design is **not signed off**. `make signoff` has been run once from a clean checkout
(`runs/signoff-make-b0baa44.rst`, commit b0baa44), and every check measured clean except slack:
hold misses at five scan chain heads in shift mode and at one coefficient macro data pin at FF.
That miss stands in `signoff/pending` with its figures. Two earlier whole sign-off runs, on the
real-7 and real-8 layouts, are in `runs/signoff-real7.rst` and `runs/signoff-real8.rst`. The ECO
revision has not been started. Figures below are from the make signoff run unless another run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.0 | signoff bench, `+test=workload` |
| Latency, first sample in to first sample out | at most 150 cycles, equal for all | 148, spread 0 in all 11 runs | signoff bench |
| Bench, gate-level runs, coverage, mutants | pass, 90% lines and branches | pass; 99.4% lines, 98.0% branches; 7 survivors (see below) | make signoff |
| Equivalence, LVS, routing | clean | pass (the kit has no antenna rules) | make signoff |
| No unknown control output after reset | none | none | `make four-state` |
| Cells at synthesis | about 50,000 | 51,573 (OVERLAP 4), 6,788 um2 | make signoff |
| Cells in the layout | about 50,000 | 56,427, 8,095 um2 of cells and 3,404 um2 of macros | make signoff |
| Starting utilisation | 53% | 52.8% | make signoff |
| Die | 2:1, long side west to east | 199.8 x 99.9 um | make signoff |
| Setup WNS, func, SS / TT / FF | 0 | +11.8 / +232.8 / +299.8 ps | make signoff |
| Hold WNS, func, SS / TT / FF | 0 | +24.1 / +12.2 / **-3.0 ps** (one endpoint) | make signoff |
| Hold WNS, shift, SS / TT / FF | 0 | **-37.3 / -27.8 / -24.1 ps** at 4 to 5 chain heads | make signoff |
| Max transition | 160 ps | met | make signoff |
| Clock trees | built, port registers near the mean | clock pin slew 45 ps; s_axi_aclk mean 7.8 ps (SS) and 7.2 ps (FF) before clk; port registers within 27.7 ps of their mean | make signoff, `make report-clocks` |
| Ports with a buffer | every switching port | all | make signoff |
| SLVT share | at most 28% of cells | 1.9% | make signoff, `make check-final` |
| Hold buffers | under 8% of cell area | 3.07% (3,397 buffers) | make signoff, `make report-clocks` |
| Scan | 16 chains, 15 on clk and 1 on s_axi_aclk | 16 chains over 7,352 flops, shifted clean | make signoff, `make scan-shift` |
| Static IR drop | at most 2.5% per rail | 1.50% VDD, 1.41% VSS | make signoff |
| DRC beyond a stock block | none | none in 40 of 200 windows | make signoff |
| Power at 80% load | | 74.6 mW (macros 32.4 mW, an estimate) | make signoff |
| ECO revision (10 ps hold, 120 ps slew) | signs off | not started | |

The RTL is frozen at this commit. The block synthesises to 51,573 cells with 6,788 um2 of cell
area, beside 3,404 um2 in the ten macros. At 53% starting utilisation that gives a core of
197.64 x 97.74 um in a die of 199.8 x 99.9 um (2:1), and placement holds 51,178 cells before
the clock trees (real-7). From here an RTL change needs a reason from a report, a review or a
failing test.

The synthesised count at OVERLAP 3 was about 8% lower in a generic Yosys mapping (42,558 against
46,470 generic cells at OVERLAP 4), and OVERLAP 5 would need a second coefficient macro that the
register map cannot write, so OVERLAP stays at 4, the value nearest 50,000 cells.

The seven surviving mutants of the last run are a clock pin of the register file inverted (no
read meets a write of the same word, so a half-cycle shift cannot be seen), the reset value of
the write-bank pointer (two draws; the banks are symmetric under rotation and unwritten history
reads as zero), the clear flag copied at every cycle instead of at the start in two butterflies
(the flag is only read at the start), the sharpening pipeline's clock-gate enable stuck on (power
only), and the error-clear level inverted, which shifts the clear by two core cycles, inside the
window that the interface leaves open. No test was found that tells these apart at the ports.

Closed in sign-off (make signoff at b0baa44): design, size, bench, goals, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, routing, drc, lvs,
power, ir, parasitics, corners, clocks, electrical, sdc, constrained and exceptions, with setup
in both modes at every corner. Open: slack (hold, above), in `signoff/pending`. The run's clone
lay outside the project's home, so lock was not compared there, and `make function` compares it
at every landing.

## Using the repository

    make test          # what CI runs: model cases, bench, coverage, mutants, flow to placement, checks
    make place         # synthesis, floorplan, scan swap, placement and scan stitching
    make cts route     # clock trees, shift-mode hold, global and detailed routing
    make final         # fill, final report and GDS
    make signoff       # all of the above from a clean checkout, then signoff and the own scripts
    make check-final report-clocks   # the own scripts on the final database

`make signoff` took about two and a half hours on 8 threads (`runs/signoff-make-b0baa44.rst`)
and writes the sign-off figures to `runs/signoff.csv`. The flow variant is chosen with
`VARIANT=` (default `base`), and sign-off follows it with `-D variant=NAME`. A flow stage is
rebuilt when the content of its inputs changes.

The tools that the project needs are installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD and KLayout. `build/` holds every generated file
and may be a link to a cache folder.

The project's own scripts cover what `signoff` does not measure.

| Script | Checks | Make target |
|---|---|---|
| `scripts/scan_shift_sim.tcl` | a pattern shifted through all 16 chains of the layout's netlist | `make scan-shift` |
| `scripts/four_state_reset.sh` | no control output unknown after reset (Icarus, four-state) | `make four-state` |
| `flow/check_floorplan.tcl` | flow settings, outline, starting utilisation, macros and keep-outs, pin sides, supply and routing layers, scan chains, SLVT share (at most 28%) | `make check-floorplan`, `make check-final` |
| `flow/check_place.tcl` | constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies | `make check-place` |
| `flow/report_clocks.tcl` | insertion delay of both trees at SS and FF, their match (10 ps), port-register skew, hold buffers by endpoint group (under 8% of cell area) | `make report-clocks` |

The block has one level, so flat timing across a hierarchy does not apply.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `models/` | the RTL, one module per file, and the behavioural models of the three macros |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench (11 runs) |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | the ORFS configuration, the floorplan, pin, macro, grid, scan, clock and repair hooks, and the own checks |
| `scripts/`, `tests/` | the scan shift and four-state simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
