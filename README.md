# Fuzhou-MMSE

Fuzhou-MMSE is the 4x4 MIMO MMSE detector of a 5G NR handset modem, built as
one flat ASAP7 macro (`fuzhou_mmse`) and signed off with the core clock at
1.0 GHz and at 1.1 GHz. For every resource block it computes the regularized
pseudo-inverse filter of the channel by the row-recursive (Greville) method,
divides each row by its diagonal gain, stores the filter in SRAM, and
equalizes the block's received vectors with QPSK to 256-QAM hard decisions.
The macro holds about 52,000 placed cells and ten 256x128 SRAMs, and is
configured over APB. A derivative with the same function and ports comes in
a portrait outline (163.62 x 245.43 um) for a modem floorplan whose data
flow from south to north, with spare cells, in a revision of that layout
changed in metal alone, and in release 1.6, a new layout of the portrait
whose links hold no transfer at a core reset and drop an abandoned estimate
(revision 0x464D0004).

![layout](doc/layout_eco3.png)

The picture shows the portrait of release 1.6 with its 62 spare islands
(red), none of them used.

## Targets and results

Each column is one database, signed off at both grades (1.0 GHz / 1.1 GHz
where the two differ). The figures come from runs 13 and 15 (releases 1.2
and 1.3) and from runs 18 and 19 (release 1.5), whose databases run 22, a fresh
clone of commit 76406ae, rebuilt byte for byte, and from run 23 (release
1.6), whose database run 24, a fresh clone of commit 053ebcd, rebuilt byte
for byte. Hold at SS and TT and
the stage slack are from the records of runs 14, 18, 19 and 23, and latency and
throughput from `runs/signoff.csv`. Power, drop and
SRAM paths are estimates. The portrait's aspect is height over width, as
its limits state it.

| Target | Limit | `fuzhou_mmse`, `_g1100`: release 1.2 layout | `fuzhou_mmse_eco1`, `_g1100`: release 1.3 ECO | `fuzhou_mmse_portrait`, `_g1100`: release 1.5 part A, spares | `fuzhou_mmse_portrait_eco2`, `_g1100`: release 1.5 part B, metal ECO | `fuzhou_mmse_portrait_eco3`, `_g1100`: release 1.6, link repairs |
|---|---|---|---|---|---|---|
| Setup, functional, SS 0.63 V 100 C | >= 0 at 1.0 or 0.909 ns, 30 ps uncertainty | +142.1 / +51.1 ps | +143.8 / +52.8 ps | +138.9 / +47.9 ps | +138.9 / +47.9 ps | +126.1 / +35.1 ps |
| Setup, scan shift, SS | >= 0 at 100 MHz | +824.5 / +733.5 ps | +821.8 / +730.8 ps | +819.7 / +728.7 ps | +819.7 / +728.7 ps | +834.8 / +743.8 ps |
| Hold, SS / TT / FF, both modes | >= 0, 10 ps uncertainty | +19.2 / +10.5 / +2.5 ps | +18.7 / +9.2 / +2.4 ps | +9.2 / +10.1 / +4.6 ps | +7.9 / +10.6 / +4.6 ps | +19.8 / +11.3 / +3.6 ps |
| Utilization of the routed core | 56% | 56.34% | 56.50% | 56.30% | 56.30% | 56.24% |
| SLVT share of cells | at most 35% | 27.1% | 27.1% | 18.4% | 18.4% | 13.7% |
| Static drop, VDD / VSS | at most 3% per rail | 0.88 / 0.89%, 0.96 / 0.90% | 0.88 / 0.90%, 0.96 / 0.90% | 0.87 / 0.84%, 0.95 / 0.84% | 0.87 / 0.84%, 0.95 / 0.84% | 0.85 / 0.83%, 0.88 / 0.84% |
| Workload power at TT | at most 50 mW | 42.53 / 43.60 mW | 42.60 / 43.68 mW | 42.37 / 43.43 mW | 42.37 / 43.43 mW | 42.33 / 43.39 mW |
| Die area | at most 40,450 um2 | 39,893 um2 | 39,893 um2 | 40,157 um2 | 40,157 um2 | 40,157 um2 |
| Aspect | 1.485 to 1.515 | 1.500 (244.62 x 163.08 um) | 1.500 | 1.500 (163.62 x 245.43 um) | 1.500 | 1.500 |
| Placed cells | about 50,000 | 52,012 | 52,587 | 54,075, 744 of them spares | 54,075, 7 spares used | 53,858, 744 of them spares |
| Stage slack at 0.909 ns, routed | all > 0, spread at most 250 ps | 55.9 to 144.2 ps | 46.3 to 144.2 ps | 29.4 to 257.8 ps (spread 228.5) | 29.4 to 257.8 ps (spread 228.5) | 27.5 to 233.8 ps over 18 stages with G1 (spread 206.3) |
| Scan chains | 16 | 16, shift passed | 16 (7,439 flip-flops), shift passed | 16 (7,439 flip-flops), shift passed | 16 (7,439 flip-flops), shift passed | 16 (7,449 flip-flops), shift passed |
| Cells changed, nets routed again | ECO goals | n/a | 711 added, 136 removed, 229 resized, 268 moved; 2,488 nets | n/a | 0 added, removed, moved, resized; 18 nets, the plan's | n/a, new layout |
| Filter / apply latency | at most 160 / 24 cycles | 131 / 13 | 131 / 13 | 131 / 13 | 131 / 13 | 131 / 13 |
| Slot of 273 blocks / vector interval | at most 50,000 / 8 cycles | 18,630 / 8 | 18,630 / 8 | 18,630 / 8 | 18,630 / 8 | 18,630 / 8 |
| Sign-off | SIGNOFF PASS | PASS at both grades (run 22) | PASS at both grades (run 22) | PASS at both grades, also under the release bars (run 22) | PASS at both grades, also under the release bars (run 22) | PASS at both grades, also under the release bars (run 24) |

## Open items

`signoff/pending` is empty. These limits stand, and Fuzhou-MMSE releases
(section 10) gives each in full:

- A layer 20 to 30 dB weaker than the others saturates the 16-bit filter
  format (block specification, section 15), shown by `COUNT_FILTER_SAT`.
- Nine stages lie outside their windows on the netlist synthesized for
  0.909 ns, but the routed designs hold them all.
- Hold at FF is 2.5 ps in release 1.2 and 2.4 ps in release 1.3.
- Two mutants survive that no port can show, in every configuration.
- DRC covers a draw of windows, and the SRAMs are black boxes in DRC and LVS.
- The locked slot limit of 50,000 cycles is 45.5 us at 1.1 GHz, below 50 us.
- The ECO of release 1.3 added 711 cells against an expected 150 to 300.
- Part A's power is 0.29 and 0.31 mW above release 1.4's, against less than
  0.05 mW expected, and its utilization 56.30% against about 56.15%: the
  logic legalized around the islands has 2.7% more wire. Three layouts were
  tried (run 18 record).
- Hold at SS fell to 9.2 ps in part A and 7.9 ps in part B (16.7 ps in
  release 1.4).
- The placed stage check of the portrait finds E6, A3 and H1 outside their
  windows; its routed stages all pass.
- The SLVT share falls in the first sizing pass of the tree stage's setup
  repair, traced in the run 18 record.
- The busy hand-over assertion samples the snapshot's loads only and runs in
  an own wrapper; the bench leaves three corner cases unreached (run 19
  record).
- Release 1.6 has 3.6 ps of hold at FF and 35.1 ps of setup at 1.1 GHz,
  against 4.6 and 47.9 ps in part B, and its placed stage check finds H1
  below its window; every routed stage passes.
- An estimate whose source goes idle while `enable` is 0 is abandoned as
  well, and no test offers that case with the H port's skid buffer full.
- The Liberty view gave `h_valid` a setup 14 ps below the routed netlist's
  while an adder sat on its path; the cause in the timing model writer was
  not traced, and the skid buffer count is written without an adder.
- The ECOs of releases 1.3 and 1.5 keep their rules, scripts and patches,
  but the release build and CI no longer run them. Their release build is
  `make signoff` at commit 226c778.
- Run 24 signed off release 1.6's two configurations. The base and part A
  were rebuilt byte for byte with their own checks, and their sign-off is
  that of run 22.

## Releases

Release 1.0 is commit 853593e, with its figures from run 8, made from a
fresh clone of commit a45ce02. No tag marks a release.

Release 1.1 is commit e3980a6, with its figures from runs 10 and 11 (run 11
from a fresh clone of commit 4f7b2b5). It gates the clocks of the ten SRAMs
and of the sequencer's per-block state (41.80 mW against 70.19 mW).

Release 1.2 is commit 5f5ef19 and adds the 1.1 GHz grade on the same layout.
Its figures come from run 13 (a fresh clone of commit d85ce45).

Release 1.3 is commit 9682a79. It adds the status of clipped filter
estimates as an ECO on the layout of release 1.2 (run 14), and its figures
come from run 15 (a fresh clone of commit 87f2a07).

Release 1.4 is commit 2502581. It adds a derivative with the function of
release 1.3 in a portrait outline, 163.62 x 245.43 um, for a modem
floorplan with the FFT buffer and channel estimator to the south and the
demapper to the north (run 16). Its figures come from run 17 (a fresh clone
of commit e41b66a), and it stays buildable from its commit.

Release 1.5 gives the portrait 62 islands of spare cells within 15 um of
every logic cell (part A, run 18), and on that layout makes STATUS.busy
cover an incomplete estimate and ID read 0x464D0003 in metal and vias
alone, with seven spares and no cell changed (part B, run 19). Release
1.5 is commit e19c220, which adds the record of run 22, a fresh clone of commit
76406ae, which gave SIGNOFF PASS in all eight configurations, passed every
own check, rebuilt the four databases byte for byte and passed the release
bars in the four portrait configurations.

Release 1.6 makes revision 0x464D0004: both input links close at the first
edge that samples `rst_n` low, the output register holds at the edge where
a core reset acts, and the H port drops an estimate that no column has
followed for 1,024 cycles, which releases a vector waiting for it. The
change adds flip-flops, so the portrait is laid out afresh with its spare
islands (run 23), and the stage tables gain the G write stage G1. Release
1.6 is commit e9bad67, which adds the record of run 24, a fresh clone of commit
053ebcd, which gave SIGNOFF PASS in both of its configurations, also under
the release bars. CI holds release 1.3's files and part A's files and
placed database to their signed-off builds.

## Build and test

The test command, which continuous integration runs, is `make ci`. It runs
six lanes side by side: the sign-off command's lock, design, bench,
coverage and mutant checks (the bench also at 0.909 ns); the bench of
release 1.3 against part A's configurations and the reset simulation; the
bench of release 1.6 and its busy hand-over check; the base flow through
placement repair with the frozen check of release 1.3, the equivalence,
early sign-off, floorplan and scan checks; the portrait flow with its spare
stage through placement repair, with the frozen check of part A, the spare
check, the floorplan check and early sign-off; and release 1.6's flow
through placement repair with its early sign-off. It passed 17 steps in
390 s on an idle machine (run 24 record).
`make signoff` rebuilds the base, part A and release 1.6 from a clean
checkout to GDS and runs the complete sign-off in their six configurations
and the own checks. Fuzhou-MMSE releases (section 11) lists the other
targets.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs the design off. Synthesis, place and route,
four-state simulation and equivalence run on the tools that
`tools/README.rst` lists with their versions, the only place that names
them. Verilator runs the benches, KLayout merges the GDS and draws the
picture, and the ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

## Documents

| Document | Content |
|---|---|---|
| [Block specification](doc/specification.rst) | formats, arithmetic, schedule, stages, floorplan, accuracy |
| [Interface specification](doc/interface.rst) | ports, registers, binding, error cases and resets |
| [Releases](doc/releases.rst) | each release's runs, figures and checks, and the open items in full |
| [Design review record](doc/design_review.rst) | faults found in the plan and the runs that cover them |
| [Integration notes](doc/integration.rst) | the macro in the modem's top level |
| [Stage slack of release 1.2](doc/stage_slack.rst) | stage slack report of the routed macro (generated by `make stage_report`) |
| [Register stages of release 1.3](doc/stages_release_1_3.rst) | register stage table that the ECO's stage check reads |
| [Stage slack of release 1.3](doc/stage_slack_release_1_3.rst) | stage slack report of the ECO database (generated by `make eco1_stage_report`) |
| [Register stages of the portrait](doc/stages_portrait.rst) | register stage table that the portrait's stage check reads |
| [Stage slack of the portrait](doc/stage_slack_portrait.rst) | stage slack report of part A (generated by `make portrait_stage_report`) |
| [Stage slack of the portrait ECO](doc/stage_slack_portrait_eco2.rst) | stage slack report of part B (generated by `make eco2_stage_report`) |
| [Stage slack of release 1.6](doc/stage_slack_portrait_eco3.rst) | stage slack report of release 1.6 (generated by `make eco3_stage_report`) |
| [`eco/`](eco/) | the changes of release 1.3 and, in `eco/eco2/` and `eco/eco3/`, of releases 1.5 and 1.6, as patches against the frozen sources |
| [`views/`](views/) | hand-off LEF and Liberty at SS and FF, with the timing models of release 1.3 in `views/release_1_3/`, part A's in `views/portrait/`, part B's in `views/portrait_eco2/` and release 1.6's in `views/portrait_eco3/` |
| [`runs/`](runs/) | table of runs and a record of each run that decided something |
| [`signoff/pending`](signoff/pending) | sign-off items that are not met yet, with their figures |
