# Moundou-EDAC

Moundou-EDAC is the cross-device Reed-Solomon error-correction and scrubbing subsystem of a space
mass-memory controller, in IHP SG13G2 at 150 MHz. Each of four channels is a stripe of twenty x16 SDRAMs,
and every device beat carries two interleaved RS(20,16) codewords. Four hardened codec partitions
(`rs_codec`) decode device-in beats, encode device-out beats and scrub their channel. The buffer top
(`edac_top`) holds ten banks of two 256 x 64 SRAMs, a crossbar split into two halves with a cross link,
two AXI4-Stream host streams and the first node of the register ring.

![edac_top routed](doc/images/edac_top_final.png)

The routed top `edac_top`, 3950 x 2726.64 um: the four partitions along the south edge, the corridor
above them, and the ten bank columns of upright SRAMs facing their channels (commit `8206589`,
`runs/top_route.rst`).

## Status

Both levels are routed to GDS. The partition is **signed off**: `signoff run signoff/rs_codec.toml` gave
SIGNOFF PASS on the layout of commit `4b9f96b`. The top's full sign-off run on the layout of `8206589`
passed timing, routing, LVS, the grid and IR drop, and failed six checks (listed below and in
`signoff/pending`), so the design as a whole is **not signed off**. Flat timing across both levels meets
setup and hold in both modes at both corners. The RTL is not frozen. Figures below name the run that
made them; `runs/runs.csv` has every run.

| Target (requirements) | Measured | State |
|---|---|---|
| Core clock 150 MHz at the slow corner, setup | partition +0.171 ns, top +0.011 ns at sign-off | met |
| Hold at the fast corner | partition +0.016 ns, top +0.069 ns at sign-off | met |
| Flat timing with extracted parasitics | func: setup +0.261 ns (slow), hold +0.030 ns (fast); shift: setup +4.274 ns, hold +0.030 ns (`8206589`, `runs/top_route.rst`) | met |
| Bank read latency at most 7 cycles, every partition and bank | 7 for all 4 x 10 pairs (latency bench, RTL) | met |
| One device beat per cycle per channel | `channel_beat_rate_pct` 100 in both benches | met |
| Outline about 2.2:1 and under 7 mm2 | 3950 x 2726.64 um, 10.77 mm2, 1.45:1 | open: the two-lane partitions alone take 5.3 mm2 with the spine |
| Partitions at 68% utilization after routing | 67.0% (905.28 x 1353.24 um) | met |
| Plain channels at most 30 um | 29.76 um | met |
| Top routes Metal1 to Metal5 | 0 router markers; global-route overflow 19,950 on the derated tracks | routed; 4 DRC markers (M4.e) at sign-off |
| Static IR drop within 3% (1% partition, 2% top) | partition 0.07% at its pins; top 0.92% fed at the north and west edges | met |
| Every port buffered | top: 2,814 device and ring ports wired straight to partition pins | open |
| Antenna rules | partition clean; top: 9 scan_in nets | open |
| Gate-level simulation | partition passes; top fails at 3.3 ns (`cmd_valid` high in reset) | open |
| Scan: chains 0 to 8, flushed on the last netlist | both levels pass the chain trace (`make edac_top-check`) | met |
| No control output unknown after reset | both levels pass | met |
| Cells, partition / top own logic | 41,255 / 65,026 (synthesis) | above the estimates of 28,000 / 24,000 |

![edac_top global-route congestion](doc/images/edac_top_congestion.png)

The top's global-route congestion from its clock tree (commit `8206589`): what remains sits at the bank
channels' mouths, in the corridor under them and at the top of the spine. The detailed router closes
all of it. A clean build does not yet reproduce this top: it synthesizes the top against the
partition's final timing views, where the build above had synthesized against the views written with
ideal clocks, and its global route then overflowed by 187,501 and its detailed route did not converge.
CI therefore takes the top only through global route (listed in `signoff/pending`).

![rs_codec routed](doc/images/rs_codec_final.png)

The routed partition `rs_codec`, 905.28 x 1353.24 um, signed off (commit `4b9f96b`).

Every miss stands in `signoff/pending` with its figure and cause.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's check, the sign-off command's lock, design, bench, coverage and mutants checks at
both levels, the latency bench, synthesis, the partition through detailed routing, fill and GDS with its
abstract, the top's placement and global route from its clock tree, the early sign-off checks on each placed DEF, the stage
checks (slack, overflow, router DRC and unrouted nets against `signoff/pending`), the layout checks, the
scan flush and reset-state simulations, and the equivalence check of the last netlist of each level.

Other targets: `make synth`, `make lanes`, `make rs_codec-final` (routed partition and GDS),
`make edac_top-final` (routed top and GDS), `make flat-timing`, `make latency`,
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
