# Moundou-EDAC

Moundou-EDAC is the cross-device Reed-Solomon error-correction and scrubbing subsystem of a space
mass-memory controller, in IHP SG13G2 at 150 MHz. Each of four channels is a stripe of twenty x16 SDRAMs,
and every device beat carries two interleaved RS(20,16) codewords. Four hardened codec partitions
(`rs_codec`) decode device-in beats, encode device-out beats and scrub their channel. The buffer top
(`edac_top`) holds ten banks of two 256 x 64 SRAMs, a crossbar split into two halves with a cross link,
two AXI4-Stream host streams and the first node of the register ring.

![rs_codec routed](doc/images/rs_codec_final.png)

The routed partition `rs_codec`, 905.28 x 1443.96 um, signed off (commit `ac7f1b6`, `runs/partition_signoff.rst`).

## Status

The partition is routed to GDS and **signed off**: `signoff run signoff/rs_codec.toml` gave
SIGNOFF PASS on the layout of commit `ac7f1b6`, and again with the benches and layout of `1f351e5`. The top is placed at the mission's clock but does not route:
its global route overflows, so it has no GDS and no full sign-off run, and the design as a whole is
**not signed off**. The RTL is not frozen. Figures below name the run that made them; `runs/runs.csv` has
every run.

| Target (requirements) | Measured | State |
|---|---|---|
| Core clock 150 MHz at the slow corner, setup | partition +0.107 ns at sign-off; top placed +0.246 ns and -1.741 ns at global route (CI on `1f351e5`), -0.244 ns after its clock-tree trial (`0bce4a7`) | partition met; top open |
| Hold at the fast corner | partition +0.014 ns at sign-off; top -0.692 ns after its clock-tree trial | partition met; top open |
| Flat timing with extracted parasitics | setup -2.437 ns (func, slow), hold -0.268 ns (func, fast), top at global route (`0bce4a7`, `runs/top_clock.rst`) | open |
| Bank read latency at most 7 cycles, every partition and bank | 7 for all 4 x 10 pairs (latency bench, RTL) | met |
| One device beat per cycle per channel | `channel_beat_rate_pct` 100 in both benches | met |
| Outline about 2.2:1 and under 7 mm2 | 3950 x 2509.92 um, 9.91 mm2, 1.57:1 | open: the RTL is about 1.8 times the area the plan's partition holds |
| Partitions at 68% utilization after routing | 62.9% at sign-off | open: sized for 68% with 17.5% growth, and the tree and repair added less; the height can shrink at the freeze |
| Plain channels at most 30 um | 29.76 um | met |
| Top routes Metal1 to Metal5 | global-route overflow 699,175 (CI on `1f351e5`) | open |
| Static IR drop within 3% | partition 0.07% at its own pins; top not run | partition met; top open |
| Scan: chains 0 to 8, flushed on the last netlist | both levels pass (`runs/checks.rst`) | met |
| No control output unknown after reset | both levels pass | met |
| Cells, partition / top own logic | 41,255 / 65,061 (synthesis) | above the estimates of 28,000 / 24,000 |

![edac_top global-route congestion](doc/images/edac_top_congestion.png)

The top's global-route congestion over its placement (CI on `1f351e5`): the overflow sits at the centre of the
corridor, over SRAM row 0, in the spine and over partitions 1 and 2 beside it, where the cross links, the
middle gap and the host streams meet.
About 7,000 nets cross from the corridor into the bank field, where the gaps hold about 2,600 vertical
tracks (`runs/top_placement.rst`).

![edac_top placed](doc/images/edac_top_place.png)

The placed top: the four partitions along the south edge, the corridor with the half crossbars above them,
and the field of 20 SRAMs (banks of two) at the top.

Every miss stands in `signoff/pending` with its figure and cause.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's check, the sign-off command's lock, design, bench, coverage and mutants checks at
both levels, the latency bench, synthesis, the partition through detailed routing, fill and GDS with its
abstract, the top's placement and global route, the early sign-off checks on each placed DEF, the stage
checks (slack, overflow, router DRC and unrouted nets against `signoff/pending`), the layout checks, the
scan flush and reset-state simulations, and the equivalence check of the last netlist of each level.

Other targets: `make synth`, `make lanes`, `make rs_codec-final` (routed partition and GDS),
`make edac_top-groute`, `make edac_top-cts`, `make flat-timing GROUTE_FROM_edac_top=3_cts`, `make latency`,
`make scan-flush`, `make reset-x`, `make equivalence`. The full sign-off of a level is
`signoff run signoff/<level>.toml`, partition first.

Tools the project needs:

- the sign-off command `signoff`, configured in `signoff/` (only its SIGNOFF PASS counts as signed off);
- the synthesis tool, the router, the simulator and the equivalence checker named in `tools/README.rst`,
  which also gives their versions and which one runs each step;
- OpenROAD for pictures and checks, KLayout's Python module for the GDS merge, Verilator, Python 3 and the
  IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

- `doc/plan.rst`: the specification, with the code, every unit and its pipeline, clocking, resets,
  modes, scan, floorplan and budgets.
- `doc/interface.rst`: every port, protocol and register, fully enough to verify from.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.
