# Fuzhou-MMSE

Fuzhou-MMSE is the 4x4 MIMO MMSE detector of a 5G NR handset modem, built as
one flat ASAP7 macro (`fuzhou_mmse`) at 1.0 GHz. For every resource block it
computes the regularized pseudo-inverse filter of the channel by the
row-recursive (Greville) method, divides each row by its diagonal gain, stores
the filter in SRAM, and equalizes the received vectors of that block with
QPSK to 256-QAM hard decisions. The macro holds about 55,000 placed cells and
ten 256x128 SRAMs, and is configured over APB. The hand-off views (LEF and
Liberty at SS and FF) are in `views/`.

![layout](doc/layout.png)

## Targets and results

The table compares the targets of the requirements with the figures of the
last full sign-off run (run 4 in `runs/`), made on the RTL of commit 4f120df
with the flow and bench of commit b122a9e. Figures that rest on the typical-only SRAM
model are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | setup slack +43.6 ps (func, SS) | met |
| Hold, SS / TT / FF, both modes | >= 0 | +28.0 / +15.2 / +4.4 ps | met |
| Scan shift, both clocks | 100 MHz | setup +821 ps, hold +4.4 ps | met |
| Utilization of the routed core | 56% | 55.2% | met within 1 point |
| Aspect ratio | 1.5 : 1 (1.485 to 1.515) | 1.491 (247.2 x 165.8 um die) | met |
| Placed cells | about 50,000 | 54,935 (46,687 synthesized) | 10% over, see runs |
| SLVT share | at most 35% of cells | 8.1% | met |
| Static IR drop, each rail | at most 3% | VDD 1.69%, VSS 1.52% (estimate) | met |
| Power, workload at TT | none | 70.4 mW, of it 58.3 mW SRAMs (estimate) | recorded |
| Filter latency | at most 160 cycles | 130 (register), 131 at the ports | met |
| Apply latency | at most 24 cycles | 13 | met |
| Slot of 273 blocks | at most 50 us | 18,630 cycles (18.6 us) | met |
| Vector interval | at most 8 cycles | 8.000 | met |
| Stage balance after routing | all > 0, spread <= 250 ps | 35.5 to 208.7 ps, spread 173.2 ps | met |
| Model accuracy, 256-QAM, 30 dB | pass figure 95.0% | 95.07% of decisions equal to double precision | met |
| Mutants, all / control | 85% / 70% | 93.3% / 95% | met |

## Status

Run 4 of the complete sign-off command gave SIGNOFF PASS: 29 checks passed
(timing in both modes at SS, TT and FF, clocks, electrical rules, routing,
placement, grid, power, static drop, DRC, LVS, equivalence, gate simulation,
bench, coverage, mutants, crossings, the rebuilt views and the goals) and 5
were not applicable. The project's own checks pass on the same routed
database: stage slack and clock insertion, floorplan and scan targets, the
scan shift through all 16 chains, the four-state reset simulation and the
comparison of the hand-off Liberty models with flat timing.

One item stays open in `signoff/pending`: on the synthesized netlist four
datapath stages lie up to 18.5 ps above the 850 ps bound of their windows,
with wires estimated by synthesis. The placed and routed designs meet the
windows and the stage balance. Two mutants survive that no port can show
(run 4 record).

RTL freeze is declared at commit 4f120df. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Known weakness: with the 16-bit filter format, a layer 20 to 30 dB weaker
than the others saturates its rows and raises the symbol error rate of the
other layers (block specification, section 15).

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, then
synthesis and the layout flow through scan stitching and placement repair,
proves the placed netlist equal to the RTL, runs the early sign-off checks on
the placed design and the floorplan check. `make signoff` rebuilds the design
from a clean checkout to GDS and runs the complete sign-off and the project's
own checks. Other targets: `make synth`, `make place_repair`, `make route`,
`make eco`, `make gds`, `make views`, `make picture`, `make check_stages`,
`make check_views`, `make check_scan`, `make check_reset_x`, and
`tests/accuracy/run.sh` for the model's accuracy.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs the design off. Synthesis, place and route,
four-state simulation and equivalence run on the tools listed with their
versions in `tools/README.rst`, which is the only place that names them.
Verilator runs the benches, KLayout merges the GDS, and OpenROAD draws the
layout picture. The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | block specification: formats, arithmetic, schedule, stages, floorplan, accuracy |
| `doc/interface.rst` | ports, registers, binding, error cases and resets |
| `doc/design_review.rst` | faults found in the plan and the runs that cover them |
| `doc/integration.rst` | integration notes for the modem's top level |
| `runs/` | table of runs and a record of each run that decided something |
| `signoff/pending` | sign-off items that are not met yet, with their figures |
