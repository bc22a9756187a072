# mykonos-sfb

mykonos-sfb is the 64-subband polyphase synthesis filter bank of an f-OFDM transmit front end. It
serves eight antenna streams at 122.88 MSps: an ingress mapper places up to four numerology groups
on the 64 subbands, edge sharpening cuts the leakage at group boundaries, a streaming 64-point IDFT
feeds a polyphase network with overlap factor 4, and a commutator writes the time samples out in
natural order. An AXI4-Lite register block holds the map, the weights and the two prototype sets.
It is one flat hard block in ASAP7 at 1228.8 MHz with one output sample per cycle, about 51,000
cells and 10 SRAM macros.

![Placed layout, run real-7](doc/images/layout_place.png)

The picture is the placed database of run real-7. Flops are coloured by unit (register block
purple, ingress and sharpening green, IDFT blue, PPN orange, commutator yellow), other cells are
grey, macros dark and the partial blockages hatched. The IDFT fills the west half under its
lower-density region, the four bank columns stand in pairs with the coefficient macro between
them, and the register file sits at the east end.

## Status

The figures below come from commit 755d810 (flow runs) and the sign-off runs on the commits after it,
as named beside them; records are in `runs/`. The RTL, the bench and the flow through global routing
exist. Detailed routing, GDS and the whole sign-off run have not been made yet, so the design is
**not signed off**, and the ECO has not been started. The block has one level, so flat timing
across a hierarchy does not apply.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.0 | signoff bench, `+test=workload` |
| Latency, first sample in to first sample out | at most 150 cycles, equal for all | 148, spread 0 in all 11 runs | signoff bench |
| Bench, coverage, mutants | pass | pass, 7 survivors (see below) | signoff `--only lock,design,bench,coverage,mutants,goals` |
| No unknown control output after reset | none | none | `make four-state` |
| Cells at synthesis | about 50,000 | 51,583 (OVERLAP 4) | real-7 |
| Cells placed | about 50,000 | 51,178, 7,371 um2 of cells and 3,404 um2 of macros | real-7 |
| Starting utilisation | 53% | 52.8% | real-7 |
| Die | 2:1, long side west to east | 199.8 x 99.9 um | real-7 |
| Setup WNS at SS, placed, func | no worse than -41 ps | -16.9 ps (TNS -282 ps) | real-7 |
| Setup WNS at SS after the clock tree, func | 0 | -2.1 ps (TNS -7.7 ps) | real-7 CTS |
| Hold WNS after the clock tree | 0 | +9.5 ps | real-7 CTS |
| Global route | no overflow, timing nearly met | 0 overflow; setup -2.1 ps, hold +10.0 ps after repair | real-7 GRT |
| SLVT share | at most 28% of cells | 1.1% | real-7 CTS |
| Hold buffers | under 8% of cell area | 2.9% (3,228 buffers) | real-7 CTS |
| Scan | 16 chains, 15 on clk and 1 on s_axi_aclk | 16 chains over 7,352 flops, shifted clean | real-7, `make scan-shift` |
| Max transition | 160 ps | not measured on a routed layout yet | |
| Static IR drop | at most 2.5% per rail | not run yet | |
| Routing, DRC, LVS, antennas | clean | not run yet | |
| Setup and hold with extracted parasitics, both modes, SS and FF | 0 | not run yet | |
| ECO revision (10 ps hold, 120 ps slew) | signs off | not started | |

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

Closed so far in sign-off: lock, design, bench, coverage, mutants, goals, size, and the early check
of the placed database in both modes. Every check that needs the routed layout is open and listed,
with its figure where one exists, in `signoff/pending`.

## Using the repository

    make test          # what CI runs: model cases, bench, coverage, mutants, flow to placement, checks
    make place         # synthesis, floorplan, scan swap, placement and scan stitching
    make cts route     # clock trees, shift-mode hold, global and detailed routing
    make final         # fill, final report and GDS
    make signoff       # all of the above from a clean checkout, then signoff and the own scripts
    make check-final report-clocks   # the own scripts on the final database

`make signoff` should take about four hours on 8 threads, judging by the stage times of runs
real-7 and real-8, and writes the sign-off figures to `runs/signoff.csv`. The flow variant is chosen with `VARIANT=` (default `base`), and sign-off
follows it with `-D variant=NAME`. A flow stage is rebuilt when the content of its inputs changes.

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
