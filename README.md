# Moundou-EDAC

Moundou-EDAC is the cross-device Reed-Solomon error-correction and scrubbing subsystem of a space
mass-memory controller, in IHP SG13G2 at 150 MHz. Each of four channels is a stripe of twenty x16 SDRAMs,
and every device beat carries two interleaved RS(20,16) codewords. Four hardened codec partitions
(`rs_codec`) decode device-in beats, encode device-out beats and scrub their channel. The buffer top
(`edac_top`) holds ten banks of two 256 x 64 SRAMs, a crossbar split into two halves with a cross link,
two AXI4-Stream host streams and the first node of the register ring.

![edac_top placed](doc/images/edac_top_place.png)

The placed top from the same run: the four partitions along the south edge, the corridor with
the half crossbars above them, and the field of 20 SRAMs (banks of two) at the top.

## Status

This is the trial netlist: specification, reference model, the full RTL of both levels, both
testbenches, constraints for both modes, and both levels placed at full size on the floorplan. The
design is **not signed off**. The figures below come from the CI sequence on commit `080847a`
(`runs/ci.rst`), with `LANES` = 2.

| Target (requirements) | Measured | State |
|---|---|---|
| Core clock 150 MHz at the slow corner, setup | partition placed WNS -0.132 ns; top placed WNS -1.653 ns, -4.30 ns after global route | partition within 5% of the period; top open |
| Hold at the fast corner | partition +0.049 ns placed; top -0.296 ns placed, before hold repair | top open |
| Bank read latency at most 7 cycles, every partition and bank | 7 for all 4 x 10 pairs (latency bench, RTL) | met |
| One device beat per cycle per channel | `channel_beat_rate_pct` 100 in both benches | met |
| Outline about 2.2:1 and under 7 mm2 | 3950 x 2506 um, 9.90 mm2, 1.58:1 | open: the RTL is 1.8 times the area that the plan's partition holds |
| Partitions at 68% utilization after routing | 57.9% placed, sized for 68% after growth | not routed yet |
| Top routes Metal1 to Metal5 | global-route overflow 311,638 | open |
| Cells, partition / top own logic | 46,887 / 64,803 (synthesis) | above the estimates of 28,000 / 24,000 |
| Static IR drop within 3% | not run | open |
| Flat timing with extracted parasitics | not run | open |

![edac_top global-route congestion](doc/images/edac_top_congestion.png)

The top's global-route congestion from the same run, over the placed cells: the overflow sits where the
corridor meets the first SRAM rows and in the middle gap.

Every miss stands in `signoff/pending` with its figure and cause. The sign-off command has run only its
lock, design, bench and mutants checks, and its early checks on the placed layouts.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's check, the sign-off command's lock, design and bench checks at both
levels, the latency bench, synthesis, the partition's placement and abstract, the top's placement and
global route, the early sign-off checks on each placed DEF, the layout and stage checks, and the
equivalence check of the last netlist of the flow.

Other targets: `make synth`, `make lanes`, `make rs_codec-place`, `make edac_top-groute`,
`make latency`, `make equivalence`.

Tools the project needs:

- the sign-off command `signoff`, configured in `signoff/` (only its SIGNOFF PASS counts as signed off);
- the synthesis tool, the router, the simulator and the equivalence checker named in `tools/README.rst`,
  which also gives their versions and which one runs each step;
- OpenROAD for pictures and checks, Verilator, Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

- `doc/plan.rst`: the specification, with the code, every unit and its pipeline, clocking, resets,
  modes, scan, floorplan and budgets.
- `doc/interface.rst`: every port, protocol and register, fully enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.
