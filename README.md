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
flow from south to north.

![layout](doc/layout.png)

## Targets and results

Each column is one sign-off configuration, release 1.2's from run 13,
release 1.3's from run 15, which rebuilt runs 12 and 14 byte for byte, and
release 1.4's from run 17, which rebuilt run 16 byte for byte. Hold at SS and
TT is from the records of runs 14 and 16, and latency and throughput from
`runs/signoff.csv`. Power, drop and SRAM paths are estimates. The portrait's
aspect is height over width, as its limits state it.

| Target | Limit | `fuzhou_mmse`, 1.0 GHz, release 1.2 (run 13) | `fuzhou_mmse_g1100`, 1.1 GHz, release 1.2 (run 13) | `fuzhou_mmse_eco1`, 1.0 GHz, release 1.3 (run 15) | `fuzhou_mmse_eco1_g1100`, 1.1 GHz, release 1.3 (run 15) | `fuzhou_mmse_portrait`, 1.0 GHz, release 1.4 (run 17) | `fuzhou_mmse_portrait_g1100`, 1.1 GHz, release 1.4 (run 17) |
|---|---|---|---|---|---|---|---|
| Setup, functional, SS 0.63 V 100 C | >= 0 at 1.0 or 0.909 ns, 30 ps uncertainty | +142.1 ps | +51.1 ps | +143.8 ps | +52.8 ps | +130.9 ps | +39.9 ps |
| Setup, scan shift, SS | >= 0 at 100 MHz | +824.5 ps | +733.5 ps | +821.8 ps | +730.8 ps | +819.7 ps | +728.7 ps |
| Hold, SS / TT / FF, both modes | >= 0, 10 ps uncertainty | +19.2 / +10.5 / +2.5 ps | +19.2 / +10.5 / +2.5 ps | +18.7 / +9.2 / +2.4 ps | +18.7 / +9.2 / +2.4 ps | +16.7 / +8.8 / +4.6 ps | +16.7 / +8.8 / +4.6 ps |
| Utilization of the routed core | 56% | 56.34% | 56.34% | 56.50% | 56.50% | 55.97% | 55.97% |
| SLVT share of cells | at most 35% | 27.1% | 27.1% | 27.1% | 27.1% | 15.3% | 15.3% |
| Static drop, VDD / VSS | at most 3% per rail | 0.88 / 0.89% | 0.96 / 0.90% | 0.88 / 0.90% | 0.96 / 0.90% | 0.85 / 1.09% | 0.94 / 1.19% |
| Workload power at TT | at most 50 mW | 42.53 mW | 43.60 mW | 42.60 mW | 43.68 mW | 42.09 mW | 43.12 mW |
| Die area | at most 40,450 um2 | 39,893 um2 | 39,893 um2 | 39,893 um2 | 39,893 um2 | 40,157 um2 | 40,157 um2 |
| Aspect | 1.485 to 1.515 | 1.500 (244.62 x 163.08 um) | 1.500 | 1.500 | 1.500 | 1.500 (163.62 x 245.43 um) | 1.500 |
| Placed cells | about 50,000 | 52,012 | 52,012 | 52,587 | 52,587 | 52,428 | 52,428 |
| Stage slack at 0.909 ns, routed | all > 0, spread at most 250 ps | not run at 1.0 ns (layout of the next column) | 55.9 to 144.2 ps, spread 88.4 ps | not run at 1.0 ns (layout of the next column) | 46.3 to 144.2 ps, spread 98.0 ps | not run at 1.0 ns (layout of the next column) | 30.7 to 206.5 ps, spread 175.8 ps |
| Scan chains | 16 | 16, shift passed | 16, shift passed | 16 (7,439 flip-flops), shift passed | 16 (7,439 flip-flops), shift passed | 16 (7,439 flip-flops), shift passed | 16 (7,439 flip-flops), shift passed |
| Filter / apply latency | at most 160 / 24 cycles | 131 / 13 | 131 / 13 | 131 / 13 | 131 / 13 | 131 / 13 | 131 / 13 |
| Slot of 273 blocks / vector interval | at most 50,000 / 8 cycles | 18,630 / 8 | 18,630 / 8 | 18,630 / 8 | 18,630 / 8 | 18,630 / 8 | 18,630 / 8 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars passed | SIGNOFF PASS, release bars passed | SIGNOFF PASS, release bars passed | SIGNOFF PASS, release bars passed | SIGNOFF PASS, release bars passed | SIGNOFF PASS, release bars passed |

## Open items

`signoff/pending` is empty. These limits stand, and Fuzhou-MMSE releases
(section 8) gives each in full:

- A layer 20 to 30 dB weaker than the others saturates the 16-bit filter
  format (block specification, section 15), shown by `COUNT_FILTER_SAT`.
- Nine stages lie outside their windows on the netlist synthesized for
  0.909 ns (up to 83.6 ps above, E5), but the routed designs hold them all.
- Hold at FF is 2.5 ps in release 1.2 and 2.4 ps in release 1.3.
- The clock tree's insertion delay is about 24 ps later than in release 1.1.
- Two mutants survive that no port can show, and none was drawn in the ECO.
- DRC covers a draw of windows, and the SRAMs are black boxes in DRC and LVS.
- The scan pins sit in two clusters on the north edge.
- The locked slot limit of 50,000 cycles is 45.5 us at 1.1 GHz, below 50 us.
- The ECO of release 1.3 added 711 cells against an expected 150 to 300.
- The bench neither exercises a Q-only clip nor observes the F4 stall.
- The ECO's counter is the latest gated group, and chain 1 grew from 482 to 505.
- The portrait fills 55.97% of its core, 0.03 points under the 56.0 to 56.5%
  expected, and its power is 0.51 and 0.56 mW under release 1.3's, a little
  more than the 0.5 mW expected.
- The portrait's placed stage check finds E6 below its window (524.9 ps
  against 559 ps). Its routed stages are judged by slack and all pass.
- The portrait's SLVT share fell from 30.9% placed to 15.3% in the clock tree
  stage, for reasons not analyzed, and it carries 414 hold buffers against
  359.
- No planted fault is listed for the ECO or the portrait, so the faults check
  does not apply to them.

## Releases

Release 1.0 is commit 853593e, with its figures from run 8, made from a
fresh clone of commit a45ce02. No tag marks a release.

Release 1.1 is commit e3980a6, with its figures from runs 10 and 11 (run 11
from a fresh clone of commit 4f7b2b5). It gates the clocks of the ten SRAMs
and of the sequencer's per-block state (41.80 mW against 70.19 mW).

Release 1.2 is commit 5f5ef19 and adds the 1.1 GHz grade on the same layout.
Its figures come from run 13 (a fresh clone of commit d85ce45).

Release 1.3 is the commit that adds the record of run 15. It adds the status
of clipped filter estimates as an ECO on the layout of release 1.2 (run 14),
and its figures come from run 15 (a fresh clone of commit 87f2a07).

Release 1.4 is commit 2502581, which adds the record of run 17. It adds a
derivative with the function of release 1.3 in a portrait outline, for a
modem floorplan with the FFT buffer and channel estimator to the south and
the demapper to the north (run 16, block specification, section 16). Its
figures come from run 17 (a fresh clone of commit e41b66a), which also
rebuilt the routed databases of releases 1.2 and 1.3. Release 1.3's files
stay as they were, and CI holds them to that release.

## Build and test

The test command, which continuous integration runs, is `make ci`. It runs
four lanes side by side: the sign-off command's lock, design, bench,
coverage and mutant checks (the bench also at 0.909 ns), the patched bench
of release 1.3 and the reset simulation, the base flow through placement
repair with the frozen check of release 1.3's files and placed database and
the equivalence, early sign-off, floorplan and scan checks, and the portrait
flow through placement with its floorplan check and early sign-off. On an
idle machine it took 6 min 49 s, 12 steps passed (run 16 record). `make
signoff` rebuilds the three databases from a clean checkout to GDS and runs
the complete sign-off in all six configurations and the own checks.
Fuzhou-MMSE releases (section 9) lists the other targets.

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
|---|---|
| [Block specification](doc/specification.rst) | formats, arithmetic, schedule, stages, floorplan, accuracy |
| [Interface specification](doc/interface.rst) | ports, registers, binding, error cases and resets |
| [Releases](doc/releases.rst) | each release's runs, figures and checks, and the open items in full |
| [Design review record](doc/design_review.rst) | faults found in the plan and the runs that cover them |
| [Integration notes](doc/integration.rst) | the macro in the modem's top level |
| [Stage slack of release 1.2](doc/stage_slack.rst) | stage slack report of the routed macro (generated by `make stage_report`) |
| [Register stages of release 1.3](doc/stages_release_1_3.rst) | register stage table that the ECO's stage check reads |
| [Stage slack of release 1.3](doc/stage_slack_release_1_3.rst) | stage slack report of the ECO database (generated by `make eco1_stage_report`) |
| [Register stages of the portrait](doc/stages_portrait.rst) | register stage table that the portrait's stage check reads |
| [Stage slack of the portrait](doc/stage_slack_portrait.rst) | stage slack report of the portrait database (generated by `make portrait_stage_report`) |
| [`eco/`](eco/) | the RTL, model and bench change of release 1.3, as patches against the frozen sources |
| [`views/`](views/) | hand-off LEF and Liberty at SS and FF, with the timing models of release 1.3 in `views/release_1_3/` and the portrait's views in `views/portrait/` |
| [`runs/`](runs/) | table of runs and a record of each run that decided something |
| [`signoff/pending`](signoff/pending) | sign-off items that are not met yet, with their figures |
