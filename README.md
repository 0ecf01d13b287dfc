# Fuzhou-MMSE

Fuzhou-MMSE is the 4x4 MIMO MMSE detector of a 5G NR handset modem, built as
one flat ASAP7 macro (`fuzhou_mmse`). One layout is signed off at two speed
grades, with the core clock at 1.0 GHz and at 1.1 GHz. For every resource
block it computes the regularized pseudo-inverse filter of the channel by
the row-recursive (Greville) method, divides each row by its diagonal gain,
stores the filter in SRAM, and equalizes the received vectors of that block
with QPSK to 256-QAM hard decisions. The macro holds about 52,000 placed
cells and ten 256x128 SRAMs, and is configured over APB. The hand-off views
(LEF and Liberty at SS and FF) are in `views/`, with the timing models of
release 1.3 in `views/release_1_3/`.

![layout](doc/layout.png)

## Releases

Release 1.3 adds a status for the one known weakness of the 16-bit formats:
an estimate in which saturation changed a stored value of the filter
computation now counts in `COUNT_FILTER_SAT` (APB 0x02C) and sets the
sticky `ERRORS[6]`, and `ID` reads 0x464D0002, so that the modem's link
adaptation can lower the rank when a layer is too weak. Cycle counts,
output words, ports, outline, pins and the LEF stay as in release 1.2. The
change was made as an ECO on the routed database of release 1.2 (run 14):
the frozen design's RTL, bench, model, constraints and flow are unchanged
and still rebuild release 1.2's routed database byte for byte, the RTL,
model and bench change is a patch in `eco/` that make applies to a copy,
and the ECO stages (`make eco1_synth eco1_netlist eco1_update eco1_route
eco1 eco1_gds eco1_views`) take the base layout to the patched design. Two
sign-off configurations judge the ECO database, `signoff/fuzhou_mmse_eco1.toml`
at 1.0 GHz and `signoff/fuzhou_mmse_eco1_g1100.toml` at 1.1 GHz, with a
frozen table whose start is the routed DEF of release 1.2. Release 1.3 is
the commit that adds the record of run 15 (`runs/r15_release.rst`), and its
figures come from run 15, made from a fresh clone of commit 87f2a07 with an
empty build folder: `make signoff` gave SIGNOFF PASS in all four
configurations with every own check passing, `signoff run ... --release`
gave SIGNOFF PASS in both ECO configurations with nothing open, and `make
views eco1_views` found the views up to date. Run 15 rebuilt the routed
databases of run 13 (release 1.2) and run 14 (the ECO) byte for byte, so
the figures of run 14 below and in the documents are those of the release.
Later commits up to the release commit change documents and run records
only.

| Figure (run 14 against run 12) | Release 1.2 | Release 1.3 |
|---|---|---|
| Setup at SS, 1.1 GHz / 1.0 GHz | +51.1 / +142.1 ps | +52.8 / +143.8 ps |
| Hold at SS / TT / FF, both modes | +19.2 / +10.5 / +2.5 ps | +18.7 / +9.2 / +2.4 ps |
| Power at TT, 1.1 GHz / 1.0 GHz | 43.60 / 42.53 mW | 43.68 / 42.60 mW |
| Static drop VDD / VSS, 1.1 GHz | 0.96 / 0.90% | 0.96 / 0.90% |
| Stage slack at 909 ps, spread | 55.9 to 144.2 ps, 88.4 ps | 46.3 to 144.2 ps, 98.0 ps |
| Placed cells, utilization | 52,012, 56.34% | 52,587, 56.50% |
| Cells added, removed, resized, moved | | 711, 136, 229, 268 (2,488 nets routed again) |
| Flip-flops, clock gates | 7,379, 108 | 7,439, 109 |
| Hold buffers, of them on SRAM write data | 360, 19 | 359, 19 |

The change added 711 cells where 150 to 300 were expected: the netlist of
the change adds 455 (60 flip-flops, a clock gate and the clip compares,
flags, counter and read multiplexer), and the update rebuilt the cones in
which synthesis did not follow the base and repaired them back to the base
setup margin (run 14 record). The picture of the ECO layout marks the new
cells in red.

![ECO layout](doc/layout_release_1_3.png)

Release 1.2 is commit 5f5ef19. It adds the 1.1 GHz grade: the same function, cycle counts,
outline, pins and power goal, with `clk` signed off at 0.909 ns, while the
same layout stays signed off at 1.0 ns. It is the commit that adds the
record of run 13 (`runs/r13_release.rst`), and its figures come from run
13, made from a fresh clone of commit d85ce45 with an empty build folder:
`make signoff` gave SIGNOFF PASS in both configurations
(`signoff/fuzhou_mmse.toml` at 1.0 GHz, `signoff/fuzhou_mmse_g1100.toml` at
1.1 GHz) with every own check passing, `signoff run ... --release` gave
SIGNOFF PASS in both with nothing open, and `make views` found the views
up to date. Run 13 rebuilt the routed database of run 12 byte for byte, so
the figures of run 12 in the documents are those of the release. Later
commits up to the release commit change the README and run records only.
The run 12 record (`runs/r12_speed_grade.rst`) was written after the
release commit, in commit 3da7880, from rebuilds of each trial; it changes
no figure of the release.

Release 1.1 is commit e3980a6, with its figures from runs 10 and 11 (run 11
from a fresh clone of commit 4f7b2b5). It gates the clocks of the ten SRAMs
and of the sequencer's per-block state (41.80 mW against 70.19 mW). Release
1.0 is commit 853593e, with its figures from run 8, made from a fresh clone
of commit a45ce02. Both stay buildable from their commits. No tag marks a
release; each is named by its commit.

The hand-off is the GDS, the LEF and the Liberty models at SS and FF
(`views/`, rebuilt by `make views`), the written constraint views of each
grade, the block specification, the model (`model/`) and the stage slack
report (`doc/stage_slack.rst`). The LEF of release 1.2 is the same file as
that of releases 1.0 and 1.1. The integration notes give which constraint
views serve each grade.

## Targets and results

The table compares the targets of the requirements with the figures of
release 1.3 at 1.1 GHz (run 14, made with the patches and ECO flow of
commit b480383 and rebuilt by the release run 15) and of release 1.2 at
both grades (run 12 in `runs/`, rebuilt by the release run 13), made with
the RTL, flow and constraints of commit 4ed37c9 (the checks of 85f75c7),
and gives release 1.1 (run 10) beside them. Slacks
and power are sign-off's; figures that rest on the typical-only SRAM model
are estimates.

| Target | Limit | Release 1.3, 1.1 GHz (run 14) | 1.1 GHz grade (run 12) | 1.0 GHz grade (run 12) | Release 1.1 (run 10) | Status |
|---|---| --- |---|---|---|---|
| Core clock, SS 0.63 V 100 C | 0.909 ns / 1.0 ns | +52.8 ps (+143.8 ps at 1.0 ns) | setup slack +51.1 ps | +142.1 ps | +37.6 ps at 1.0 ns | met |
| Hold, SS / TT / FF, both modes | >= 0 | +18.7 / +9.2 / +2.4 ps | +19.2 / +10.5 / +2.5 ps | same layout, same | +17.9 / +9.3 / +3.9 ps | met |
| Scan shift, both clocks | 100 MHz | setup +730.8 ps, hold +2.4 ps | setup +733.5 ps, hold +2.5 ps | +824.5 ps, +2.5 ps | +818 ps, +3.9 ps | met |
| scan_en in shift, 3 ns budget | >= 0 | setup +6,596 ps, hold +33.1 ps | setup +6,596 ps, hold +32.3 ps | same | +6,571 ps, +40.7 ps | met |
| Utilization of the routed core | 56% | 56.50% | 56.34% | same | 56.07% | met |
| Die area (goal) | at most 40,450 um2 | same | 39,893 um2 (244.62 x 163.08 um) | same | same | met |
| Aspect ratio | 1.5 : 1 (1.485 to 1.515) | 1.500 | 1.500 | same | 1.500 | met |
| Placed cells | about 50,000 | 52,587 (47,623 synthesized, 359 hold buffers) | 52,012 (47,226 synthesized, 360 hold buffers) | same | 51,359 | met within 5% |
| SLVT share | at most 35% of cells | 27.1% | 27.1% | same | 10.1% | met |
| Static IR drop, each rail | at most 3% | VDD 0.96%, VSS 0.90% (estimate) | VDD 0.96%, VSS 0.90% (estimate) | 0.88%, 0.89% | 0.88%, 0.89% | met |
| Power, workload at TT (goal) | at most 50 mW | 43.68 mW (42.60 mW at 1.0 GHz, estimate) | 43.60 mW (estimate) | 42.53 mW | 41.80 mW | met |
| of it SRAMs, Liberty view and 3 mW each | | 32.62 mW | 32.62 mW | 32.51 mW | 32.50 mW | recorded |
| of it standard cells | | 11.05 mW | 10.98 mW (clock 1.64, registers 2.56, logic 6.77) | 10.02 mW | 9.29 mW | recorded |
| Filter latency | at most 160 cycles | 130 (register), 131 at the ports | 130 (register), 131 at the ports | same | same | met |
| Apply latency | at most 24 cycles | 13 | 13 | 13 | 13 | met |
| Slot of 273 blocks | at most 50 us | 18,630 cycles (16.9 us) | 18,630 cycles (16.9 us) | 18.6 us | 18.6 us | met |
| Vector interval | at most 8 cycles | 8.000 (137.5 M/s) | 8.000 (137.5 M/s) | 8.000 (125 M/s) | 8.000 | met |
| Stage balance after routing | all > 0, spread <= 250 ps | 46.3 to 144.2 ps, spread 98.0 ps | 55.9 to 144.2 ps, spread 88.4 ps | 146.9 to 235.2 ps | 32.0 to 226.7 ps at 1.0 ns | met |
| Model accuracy, 256-QAM, 30 dB | pass figure 95.0% | 95.07% with the patched model | 95.07% of decisions equal to double precision | same model | same | met |
| Mutants, all / control | 85% / 70% | 93.3% / 100% | 93.3% / 95% | same RTL | same | met |

What each lever of the closure at 0.909 ns gained, and the trace of the
hold buffers on the SRAM write data, are in run 12's record (sections 3
and 2).

## Status

Release 1.3, runs 14 and 15: both ECO configurations gave SIGNOFF PASS,
with 31 checks passed and 3 not applicable (antenna, levels, and faults,
since the ECO lists no planted fault of its own) in the release run 15, and
passed again under the release bars. The frozen check kept ports, pins, pin order and
outline, and the ECO's goals on cells and nets held. The ECO's own checks
passed on its database: the stage check against the stage table of release
1.3 (`doc/stage_slack_release_1_3.rst`), the routed floorplan and scan
targets, the scan shift through all 16 chains, the reset simulation on the
patched RTL and the ECO's routed netlist, the timing models against flat
timing and the written constraint views against their sources. The update
stage's checks of the new sinks and of the `scan_en` port net passed, and
each was seen to fail on a bad input. Known limits of the ECO: it
added 711 cells against an expected 150 to 300, a clip of the Q part alone
of a divisor or gain operation was found in no channel, so the bench does
not exercise that case of the rule, the draw of mutants placed none in the
new logic, the new counter's registers are the latest group behind a clock
gate (spread of group means 21.9 ps against 14.3 ps), and chain 1 holds 505
flip-flops against 482 before.

Release 1.2: the release run of the complete sign-off command gave SIGNOFF PASS
in each configuration with 31 checks passed (the lock, timing in both modes
at SS, TT and FF, clocks, electrical rules, routing, placement, grid, power,
static drop, DRC, LVS, equivalence, gate simulation, bench, coverage,
mutants, crossings, the rebuilt views, the goals, the planted faults of the
own checks and the recorded figures) and 3 not applicable, and passed again
under the release bars (run 13). The project's own checks pass on the same
routed database: stage slack and clock insertion (`doc/stage_slack.rst`),
floorplan and scan targets, the scan shift through all 16 chains, the
four-state reset simulation on the RTL and the routed netlist, the
comparison of the hand-off Liberty models with flat timing, and the
comparison of the written constraint views of both grades with the source
constraints. The SRAM clock gates, hold buffers, clock insertion, scan_en
paths and input port paths have reports of their own (`make ram_gates`,
`make hold_buffers`, `make clock_insertion`, `make scan_enable`, `make
port_paths`).

`signoff/pending` is empty. Known limits, with their reasons in the run
records: on the netlist synthesized for 0.909 ns nine datapath stages lie
outside their windows, up to 83.6 ps above (E5), which the block
specification (section 11) treats as a prediction, while the placed and
routed designs hold every stage. Hold at FF has 2.5 ps, the least of any
release. The tree's insertion delay is about 24 ps later than in release
1.1, which the models carry. Two mutants survive that no port can show (run
4 record). The DRC deck checks a draw of windows of the die in each run (run
8 record). The SRAMs are black boxes in DRC and LVS. The scan pins sit in
two clusters on the north edge, because holding them to their chains'
stripes broke the stage balance (run 7 record). The limit on the slot of
the grade's locked limits is 50,000 core cycles, which at 1.1 GHz is
45.5 us against the requirement's 50 us; it is tighter than the
requirement, and the design's 18,630 cycles meet both.

RTL freeze is declared at commit 4f120df. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Release 1.1
made two: the SRAM clock gates (commit ecc9154) and the gates of the
sequencer's per-block state (commit a52385b), both for the power report of
run 9. Release 1.2 changes no RTL: the layout levers closed every stage at
0.909 ns. Release 1.3 changes the RTL by a patch in `eco/` (commit d1f0101),
for the status of clipped filter estimates that the weakness below asks
for, and leaves `rtl/` as release 1.2 froze it.

Known weakness: with the 16-bit filter format, a layer 20 to 30 dB weaker
than the others saturates its rows and raises the symbol error rate of the
other layers (block specification, section 15). From release 1.3 on,
software sees it through `COUNT_FILTER_SAT` and `ERRORS[6]`.

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bench again with the core clock at 0.909 ns in the
configuration of the 1.1 GHz grade, the patched bench of release 1.3 in both
ECO configurations (the lock, design and bench checks, after make has
applied the patches in `eco/` to a copy), and the four-state reset
simulation of the RTL, then synthesis and the layout flow through scan stitching and
placement repair, proves the placed netlist equal to the RTL, and runs the
early sign-off checks of both configurations, the floorplan and scan target
check and the scan shift simulation on the placed design. `make signoff`
rebuilds the design from a clean checkout to GDS, lays the ECO of release
1.3 into its routed database, runs the complete sign-off in all four
configurations, two at a time, and runs the project's own checks on both
databases (`make eco1_checks eco1_reports` for the ECO). The layout is
built for the 1.1 GHz grade (`CORE_PERIOD` = 909 ps). Other targets: `make
synth`, `make place_repair`, `make route`, `make eco`, `make gds`, `make
views`, `make picture`, `make check_stages`, `make check_stages_cts`, `make
stage_report`, `make check_views`, `make check_sdc_views`, `make
check_scan`, `make check_reset_x`, `make ram_gates`, `make hold_buffers`,
`make clock_insertion`, `make scan_enable`, `make port_paths`, `make pins`
(which writes the pin positions of release 1.0 from the abstract), `make
sram_write_hold`, `make cell_count`, `tests/accuracy/run.sh` for the model's
accuracy, and for the ECO `make eco1_difference` (the cells that its netlist
keeps, removes and adds), `make eco1_counter` (the counter driven to
0xFFFF), `make eco1_accuracy` (the flagged estimates of each class) and
`make eco1_picture`.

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
| `doc/stage_slack.rst` | stage slack report of the routed macro of release 1.2 (generated by `make stage_report`) |
| `doc/stages_release_1_3.rst` | register stage table of release 1.3, which the ECO's stage check reads |
| `doc/stage_slack_release_1_3.rst` | stage slack report of the ECO database (generated by `make eco1_stage_report`) |
| `eco/` | the RTL, model and bench change of release 1.3, as patches against the frozen sources |
| `runs/` | table of runs and a record of each run that decided something |
| `signoff/pending` | sign-off items that are not met yet, with their figures |
