# Fuzhou-MMSE

Fuzhou-MMSE is the 4x4 MIMO MMSE detector of a 5G NR handset modem, built as
one flat ASAP7 macro (`fuzhou_mmse`) at 1.0 GHz. For every resource block it
computes the regularized pseudo-inverse filter of the channel by the
row-recursive (Greville) method, divides each row by its diagonal gain, stores
the filter in SRAM, and equalizes the received vectors of that block with
QPSK to 256-QAM hard decisions. The macro holds about 51,000 placed cells and
ten 256x128 SRAMs, and is configured over APB. The hand-off views (LEF and
Liberty at SS and FF) are in `views/`.

![layout](doc/layout.png)

## Releases

Release 1.1 gates the clocks of the ten SRAMs and of the sequencer's
per-block state, which brings the workload power from 70.19 to 41.80 mW
(goal: at most 50 mW) with function, timing, outline, pins and every
signed-off limit held. It is the commit that adds the record of run 11
(`runs/r11_release.rst`), and its figures come from run 11, made from a
fresh clone of commit 4f7b2b5 with an empty build folder: `make signoff`
gave SIGNOFF PASS with every own check passing, `signoff run
signoff/fuzhou_mmse.toml --release` gave SIGNOFF PASS with nothing open,
and `make views` found the hand-off views that `make signoff` had written up
to date and equal to the committed ones. Run 11 rebuilt the routed
database of run 10 byte for byte, so the figures of run 10 in the documents
are those of the release. Later commits up to the release commit change the
README and run records only.

Release 1.0 is commit 853593e, with its figures from run 8, made from a
fresh clone of commit a45ce02 (SIGNOFF PASS, and the release bars passed).
It stays buildable from that commit. No tag marks either release; each is
named by its commit.

The hand-off is the GDS, the LEF and the Liberty models at SS and FF
(`views/`, rebuilt by `make views`), the written constraint views, the
block specification, the model (`model/`) and the stage slack report
(`doc/stage_slack.rst`). The LEF of release 1.1 is the same file as that
of release 1.0.

## Targets and results

The table compares the targets of the requirements with the figures of
release 1.1 (run 10 in `runs/`, rebuilt by the release run 11), made with
the RTL, flow, constraints and checks of commit 4f7b2b5, and gives release
1.0 (run 8) beside them. Figures that rest on the typical-only SRAM model are
estimates.

| Target | Limit | Release 1.1 (run 10) | Release 1.0 (run 8) | Status |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | setup slack +37.6 ps (func, SS) | +41.9 ps | met |
| Hold, SS / TT / FF, both modes | >= 0 | +17.9 / +9.3 / +3.9 ps | +16.5 / +10.5 / +4.5 ps | met |
| Scan shift, both clocks | 100 MHz | setup +818 ps, hold +3.9 ps | +778 ps, +4.5 ps | met |
| scan_en in shift, 3 ns budget | >= 0 | setup +6,571 ps, hold +40.7 ps, transition 130 ps | +6,539 ps, +39.8 ps, 152 ps | met |
| Utilization of the routed core | 56% | 56.07% | 56.01% | met |
| Die area (goal) | at most 40,450 um2 | 39,893 um2 (244.62 x 163.08 um) | same | met |
| Aspect ratio | 1.5 : 1 (1.485 to 1.515) | 1.500 | 1.500 | met |
| Placed cells | about 50,000 | 51,359 (46,797 synthesized, 480 hold buffers) | 51,362 | met within 3% |
| SLVT share | at most 35% of cells | 10.1% | 10.2% | met |
| Static IR drop, each rail | at most 3% | VDD 0.88%, VSS 0.89% (estimate) | 1.61%, 1.56% | met |
| Power, workload at TT (goal) | at most 50 mW | 41.80 mW in all (estimate) | 70.19 mW | met |
| of it SRAMs, by their Liberty view | | 2.50 mW (1.29 mW of it leakage) | 28.28 mW, 26.90 of it clock pins | recorded |
| of it SRAMs, added by sign-off | 3 mW per SRAM | 30.00 mW | 30.00 mW | recorded |
| of it standard cells | | 9.29 mW (clock network 1.47, registers 2.34, logic 5.48) | 11.91 mW (2.45, 3.93, 5.53) | recorded |
| Filter latency | at most 160 cycles | 130 (register), 131 at the ports | same | met |
| Apply latency | at most 24 cycles | 13 | 13 | met |
| Slot of 273 blocks | at most 50 us | 18,630 cycles (18.6 us) | same | met |
| Vector interval | at most 8 cycles | 8.000 | 8.000 | met |
| Stage balance after routing | all > 0, spread <= 250 ps | 32.0 to 226.7 ps, spread 194.6 ps | 35.2 to 216.2 ps, 181.0 ps | met |
| Model accuracy, 256-QAM, 30 dB | pass figure 95.0% | 95.07% of decisions equal to double precision | same model | met |
| Mutants, all / control | 85% / 70% | 93.3% / 95% | 93.3% / 95% | met |

Where the power goes in release 1.0 is in run 9's record; what each change
of release 1.1 gained is in run 10's.

## Status

Closed: the release run of the complete sign-off command gave SIGNOFF PASS
with 31 checks passed (timing in both modes at SS, TT and FF, clocks,
electrical rules, routing, placement, grid, power, static drop, DRC, LVS,
equivalence, gate simulation, bench, coverage, mutants, crossings, the
rebuilt views, the goals, the planted faults of the own checks and the
recorded figures) and 3 not applicable, and passed again under the release
bars. The project's own checks pass on the same routed database: stage
slack and clock insertion (`doc/stage_slack.rst`), floorplan and scan
targets (with each SRAM clock gate beside its SRAM's clock pin), the scan
shift through all 16 chains, the four-state reset simulation on the RTL and
the routed netlist, the comparison of the hand-off Liberty models with flat
timing, and the comparison of the written constraint views with the source
constraints. Each own check is seen to fail on a planted fault
(`signoff/faults.toml`, 9 of 9 caught). The SRAM clock gates, hold buffers,
clock insertion and scan_en paths have reports of their own (`make
ram_gates`, `make hold_buffers`, `make clock_insertion`, `make
scan_enable`).

`signoff/pending` is empty. Open or left out, with their reasons in the run
records: on the synthesized netlist of release 1.1 seven datapath stages lie
outside their windows, up to 98.5 ps above the 850 ps bound (E2) and 6.4 ps
below the 600 ps one (E1), which the block specification (section 11)
treats as a prediction (four stages, up to 18.5 ps above, in release 1.0),
while the placed and routed designs hold every stage inside its window. The
routed design of release 1.1 carries 90 hold buffers on SRAM write data
against 51 in release 1.0, although the SRAM clock pins keep their place
against the registers; the cause of the rise was not traced (run 10
record). Two mutants survive that no port can show (run 4 record). The DRC
deck checks a draw of windows of the die in each run (run 8 record). The
SRAMs are black boxes in DRC and LVS. The scan pins sit in two clusters on
the north edge, because holding them to their chains' stripes broke the
stage balance (run 7 record).

RTL freeze is declared at commit 4f120df. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Release 1.1
made two: the SRAM clock gates (commit ecc9154) and the gates of the
sequencer's per-block state (commit a52385b), both for the power report of
run 9.

Known weakness: with the 16-bit filter format, a layer 20 to 30 dB weaker
than the others saturates its rows and raises the symbol error rate of the
other layers (block specification, section 15).

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks and the four-state reset simulation of the RTL, then synthesis and
the layout flow through scan stitching and placement repair, proves the
placed netlist equal to the RTL, and runs the early sign-off checks, the
floorplan and scan target check and the scan shift simulation on the placed
design. `make signoff` rebuilds the design
from a clean checkout to GDS and runs the complete sign-off and the project's
own checks. Other targets: `make synth`, `make place_repair`, `make route`,
`make eco`, `make gds`, `make views`, `make picture`, `make check_stages`,
`make stage_report`, `make check_views`, `make check_sdc_views`,
`make check_scan`, `make check_reset_x`, `make ram_gates`, `make
hold_buffers`, `make clock_insertion`, `make scan_enable`, `make pins`
(which writes the pin positions of release 1.0 from the abstract), and
`tests/accuracy/run.sh` for the model's accuracy.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs the design off. Synthesis, place and route,
four-state simulation and equivalence run on the tools listed with their
versions in `tools/README.rst`, which is the only place that names them.
Verilator runs the benches, and KLayout merges the GDS and draws the layout
picture. The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | block specification: formats, arithmetic, schedule, stages, floorplan, accuracy |
| `doc/interface.rst` | ports, registers, binding, error cases and resets |
| `doc/design_review.rst` | faults found in the plan and the runs that cover them |
| `doc/integration.rst` | integration notes for the modem's top level |
| `doc/stage_slack.rst` | stage slack report of the routed macro (generated by `make stage_report`) |
| `runs/` | table of runs and a record of each run that decided something |
| `signoff/pending` | sign-off items that are not met yet, with their figures |
