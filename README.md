# Moundou-EDAC

Moundou-EDAC is the cross-device Reed-Solomon error-correction and scrubbing subsystem of a space
mass-memory controller, in IHP SG13G2 at 150 MHz. Each of four channels is a stripe of twenty x16 SDRAMs,
and every device beat carries two interleaved RS(20,16) codewords. Four hardened codec partitions
(`rs_codec`) decode device-in beats, encode device-out beats and scrub their channel. The buffer top
(`edac_top`) holds ten banks of two 256 x 64 SRAMs, a crossbar split into two halves with a cross link,
two AXI4-Stream host streams and the first node of the register ring.

![edac_top routed](doc/images/edac_top_final.png)

The routed top `edac_top`, 3988.32 x 2701.86 um, with its signal wires: the four partitions (labelled) on
a foot of port-buffer rows along the south edge, the corridor above them, and the ten bank columns of
upright SRAMs facing their channels (build of commit `3bd2c1c`, `runs/reset_crosstalk.rst`).

## Status

Both levels are routed to GDS from a clean build, and CI runs that build in full. The RTL is frozen at
commit `6ce3bf0` (`doc/plan.rst`, section RTL freeze). **Both levels are signed off.** The layout built
from commit `3bd2c1c` gave SIGNOFF PASS for `rs_codec` (29 passed) and then for `edac_top` (31 passed,
DRC and LVS included), and passed flat timing, the scan flush, the reset-state check, the latency bench
and the layout checks (`runs/reset_crosstalk.rst`, section Sign-off of the new layouts). The figures
below are from that build. Flat timing across both levels meets setup by +0.081 ns at the slow corner and
hold by +0.107 ns at the fast. The top's first run, on `beab23f`, failed the electrical check on four
pins (three scan-enable pins and one SRAM clock pin, up to 0.052 ns over their slew limits), which a last
ECO round now mends (`1b36c35`). A second run ended in an LVS error because a rebuilt partition stream
carried a new timestamp; streams now have none (`3bd2c1c`).

Commit `beab23f` gave the reset trees repeaters against crosstalk, which sign-off does not judge, after the
router's repair had estimated that switching neighbours could move four nets of the `rst_n` tree by up
to 0.75 of the supply. The partition's estimate is now clean. The top's still counts one net ahead of
reset pins or into a block that it does not mend or name (`signoff/pending`, `edac_top_reset_noise`).

Open (`signoff/pending`): the outline (area and ratio), the global-route overflow that the detailed router
closes, and that one net. Figures below name the run that made them; `runs/runs.csv` has every run.

| Target (requirements) | Measured | State |
|---|---|---|
| Core clock 150 MHz at the slow corner, setup | partition +0.204 ns, top +0.046 ns, top recovery +2.873 ns at sign-off | met |
| Hold at the fast corner | partition +0.005 ns, top +0.121 ns at sign-off | met |
| Flat timing with extracted parasitics | both levels' capacitance scaled as sign-off scales it: func setup +0.081 ns (slow, `u_xbar_east` to `u_link_east_west`), hold +0.107 ns (fast); shift setup +3.660 ns, hold +0.107 ns (`make flat-check`) | met |
| Bank read latency at most 7 cycles, every partition and bank | 7 for all 4 x 10 pairs (latency bench, RTL) | met |
| One device beat per cycle per channel | `channel_beat_rate_pct` 100 in both benches | met |
| Outline about 2.2:1 and under 7 mm2 | 3988.32 x 2701.86 um, 10.78 mm2, 1.48:1 | open: the two-lane partitions alone take 5.3 mm2 with the spine |
| Partitions at 68% utilization after routing | 67.9% (905.28 x 1353.24 um) | met |
| Plain channels at most 30 um | 29.76 um | met |
| Top routes Metal1 to Metal5 | 0 router markers, sign-off's routing check passes; global-route overflow 33,119 on the derated tracks | routed |
| Static IR drop within 3% (1% partition, 2% top) | partition 0.08% at its pins; top 0.85% (10.2 mV at `u_codec3`) fed at the north and west edges | met |
| Every port buffered | sign-off's electrical check, port buffers included, passes | met |
| Antenna rules | clean at sign-off's antenna check at both levels; a stricter copy of the kit's deck, without credit for drivers joined only above, found 0 markers in the top's GDS of `07254bb` (probe, `runs/signoff_clean.rst`; not repeated on the new GDS) | met at sign-off |
| Gate-level simulation | both levels pass every run from three random starts and all ones, on the synthesized and the final netlists (22 of 22 each) | met |
| DRC and LVS | clean at both levels: the top 0 markers from 862 rules, LVS 11 of 11 (273,146 instances, 108,852 nets), with the partition as a black box judged by its own run | met |
| Scan: chains 0 to 8, flushed on the last netlist | both levels pass the chain trace and the flush | met |
| No control output unknown after reset | both levels pass | met |
| Cells, partition / top own logic | 41,236 / 64,954 (synthesis) | above the estimates of 28,000 / 24,000 |

![edac_top global-route congestion](doc/images/edac_top_congestion.png)

The top's congestion at global route, laid over its placement (build of commit `3bd2c1c`, the same as on `beab23f`): what remains sits
at the bank channels' mouths, in the corridor under them, at the top of the spine and in the foot. The
detailed router closes all of it.

![rs_codec routed](doc/images/rs_codec_final.png)

The routed partition `rs_codec`, 905.28 x 1353.24 um, signed off (build of commit `3bd2c1c`, the same layout as
on `beab23f`).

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

The sign-off of the whole design:

    make signoff

It builds both levels to GDS, runs `signoff run` on the partition and then on the top (the top's DRC and
LVS look for the partition's passing run under `build/signoff`), and then the project's own checks: flat
timing held to `signoff/pending` (`make flat-check`), the scan flush, the reset-state simulation, the
latency bench and the layout checks. The top's run takes about 95 minutes with 6 jobs. Run it alone:
beside a partition run and two layout builds on a 47 GB machine, its DRC was killed for want of memory.

The views for chip integration, described in `doc/integration.rst`:

    make handoff

Other targets: `make synth`, `make lanes`, `make rs_codec-final` (routed partition and GDS),
`make edac_top-final` (routed top and GDS), `make flat-timing`, `make latency`,
`make scan-flush`, `make reset-x`, `make equivalence`.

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
- `doc/integration.rst`: the hand-off views, outline, pins, power, clocks, budgets and what the chip
  must still check.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.
