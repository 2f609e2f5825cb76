# Moundou-EDAC

Moundou-EDAC is the cross-device Reed-Solomon error-correction and scrubbing subsystem of a space
mass-memory controller, in IHP SG13G2 at 150 MHz. Each of four channels is a stripe of twenty x16 SDRAMs,
and every device beat carries two interleaved RS(20,16) codewords. Four hardened codec partitions
(`rs_codec`) decode device-in beats, encode device-out beats and scrub their channel. The buffer top
(`edac_top`) holds ten banks of two 256 x 64 SRAMs, a crossbar split into two halves with a cross link,
two AXI4-Stream host streams and the first node of the register ring.

![edac_top routed](doc/images/edac_top_final.png)

The routed top `edac_top`, 3988.32 x 2701.86 um, with its signal wires: the four partitions (dark) on a
foot of port-buffer rows along the south edge, the corridor above them, and the ten bank columns of
upright SRAMs facing their channels (build of commit `50d5481`, `runs/top_reset_trees.rst`).

## Status

Both levels are routed to GDS from a clean build, and CI runs that build in full. The RTL is frozen at
commit `6ce3bf0` (`doc/plan.rst`, section RTL freeze). The partition is **signed off**: `signoff run
signoff/rs_codec.toml` gave SIGNOFF PASS on the clean build of commit `28cacb6`, and its layout has not
changed since (same final DEF). The top's full run on that build failed slack, antenna and DRC
(`runs/top_port_buffers.rst`). Commits `d51543c` to `50d5481` fix those causes (reset trees, the
partition's abstract, antenna repair after the ECO, a third ECO round; `runs/top_reset_trees.rst`). On
the build of `50d5481`, two partial sign-off runs passed every check they ran (slack, electrical,
clocks, sdc, constrained, exceptions, corners, parasitics, antenna, structure, crossings, equiv,
placement, grid); DRC, LVS, routing, macros, gate-level simulation, power, IR drop and the function and
project groups have **not yet been run** on that build, so the design as a whole is **not signed off**. Figures below name the run that made them;
`runs/runs.csv` has every run.

| Target (requirements) | Measured | State |
|---|---|---|
| Core clock 150 MHz at the slow corner, setup | partition +0.252 ns at sign-off (`28cacb6`); top +0.063 ns, recovery +3.597 ns at sign-off's slack check (`50d5481`) | met in the slack check; top's full run open |
| Hold at the fast corner | partition +0.005 ns (`28cacb6`), top +0.113 ns (`50d5481`) at sign-off | met |
| Flat timing with extracted parasitics | build of `50d5481`: func setup -0.342 ns (slow, nine host-out ports, budgeted from a `u_codec0` register), hold +0.091 ns (fast); shift setup +4.324 ns, hold +0.091 ns. The `rst_n` bound that missed by 0.197 ns on `28cacb6` meets | open |
| Bank read latency at most 7 cycles, every partition and bank | 7 for all 4 x 10 pairs (latency bench, RTL) | met |
| One device beat per cycle per channel | `channel_beat_rate_pct` 100 in both benches | met |
| Outline about 2.2:1 and under 7 mm2 | 3988.32 x 2701.86 um, 10.78 mm2, 1.48:1 | open: the two-lane partitions alone take 5.3 mm2 with the spine |
| Partitions at 68% utilization after routing | 67.9% (905.28 x 1353.24 um) | met |
| Plain channels at most 30 um | 29.76 um | met |
| Top routes Metal1 to Metal5 | 0 router markers; global-route overflow 23,241 on the derated tracks (`50d5481`) | routed |
| Static IR drop within 3% (1% partition, 2% top) | partition 0.08% at its pins; top 0.85% (10.2 mV) fed at the north and west edges (`28cacb6`; not yet run on `50d5481`) | met on `28cacb6` |
| Every port buffered | sign-off's electrical check, port buffers included, passes (`50d5481`) | met |
| Antenna rules | partition clean; top clean at sign-off's antenna check (`50d5481`; one net on `28cacb6`) | met |
| Gate-level simulation | both levels pass every run from three random starts and all ones, on the synthesized and the final netlists (22 of 22 each, `28cacb6`; the top's not yet run on `50d5481`) | met on `28cacb6` |
| DRC and LVS | partition clean; top on `28cacb6`: LVS passed, DRC one M4.e marker at the north edge of `u_codec1` (cause fixed in `d51543c`); not yet run on `50d5481` | open |
| Scan: chains 0 to 8, flushed on the last netlist | both levels pass the chain trace and the flush | met |
| No control output unknown after reset | both levels pass | met |
| Cells, partition / top own logic | 41,236 / 64,958 (synthesis) | above the estimates of 28,000 / 24,000 |

![edac_top global-route congestion](doc/images/edac_top_congestion.png)

The top's global-route congestion from its clock tree (build of commit `50d5481`): what remains sits
at the bank channels' mouths, in the corridor under them, at the top of the spine and in the foot. The
detailed router closes all of it.

![rs_codec routed](doc/images/rs_codec_final.png)

The routed partition `rs_codec`, 905.28 x 1353.24 um, signed off (build of commit `28cacb6`).

Every miss stands in `signoff/pending` with its figure and cause.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's check, the sign-off command's lock, design, bench, coverage and mutants checks at
both levels, the latency bench, synthesis, the partition through detailed routing, fill and GDS with its
abstract, the top through detailed routing, its ECO, fill and GDS, the early sign-off checks on each
placed DEF, the stage checks (slack, overflow, router DRC and unrouted nets against `signoff/pending`),
the layout checks (outline, channels, pins, keep-outs and scan chains), the scan flush and reset-state
simulations, and the equivalence check of the last netlist of each level. It does not run the full
sign-off or flat timing, which take longer (`make flat-timing`, `signoff run`).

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
