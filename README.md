# Moundou-EDAC

Moundou-EDAC is the cross-device Reed-Solomon error-correction and scrubbing subsystem of a space
mass-memory controller, in IHP SG13G2 at 150 MHz. Each of four channels is a stripe of twenty x16 SDRAMs,
and every device beat carries two interleaved RS(20,16) codewords. Four hardened codec partitions
(`rs_codec`) decode device-in beats, encode device-out beats and scrub their channel. Each has one decode
lane, which takes codeword A and then codeword B of a beat, so a channel takes a beat every other cycle.
The buffer top (`edac_top`) holds ten banks of two 256 x 64 SRAMs, a crossbar split into two halves with
a cross link, two AXI4-Stream host streams and the first node of the register ring.

![edac_top placement by unit](doc/images/edac_top_final.png)

The routed top `edac_top`, 4499.52 x 2233.14 um, with its cells coloured by unit and the routing hidden:
the four partitions on a foot of port-buffer rows along the south edge, the corridor above them with the
half crossbars, bank controllers, cross links and host streams, and the ten bank columns of upright
SRAMs facing their channels, with the registers at the SRAM pins in red (build of commit `a1ca0b0`).

## Status

The RTL is frozen again at commit `4639dbe`, after revision 2 of the plan: one decode lane, every buffer
sized from its turnaround, and three unit-area changes (`runs/area.rst`). Three attempts at the
specification's outline are recorded in `runs/outline.rst`. The frozen outline is 4499.52 x 2233.14 um,
10.05 mm2 at 2.01:1, with the long side south.

What is met and what is not:

- **Not met: the outline's area.** 10.05 mm2 against under 7 mm2. The band of SRAM columns takes 3.53 mm2,
  the four partitions 3.26 mm2 at 68%, and the corridor 2.81 mm2, whose height is set by its 2,286
  east-west wires. It stands open in `signoff/pending` (`edac_top:goals:die_area_um2` and
  `edac_top_layout_outline_area`), so the top is not signed off at its targets.
- The partition `rs_codec` gave SIGNOFF PASS (28 passed) on the build of `37e9b41`, whose partition layout
  is the one in the build of `a1ca0b0`.
- The top `edac_top` gave SIGNOFF OPEN on the build of `a1ca0b0`: 29 checks passed, DRC and LVS
  included, and only the die-area goal is open.
- Flat timing across both levels, the scan flush of every chain, the reset-state check, the latency
  bench and the layout checks pass on the build of `a1ca0b0`.
- Global routing of the top leaves 2,005 of overflow on the derated tracks, which the detailed router
  closes with no marker (`edac_top_4_groute_overflow`). Zero overflow before detailed routing was not
  reached.
- The router's crosstalk estimate still counts one unnamed top net ahead of reset pins
  (`edac_top_reset_noise`). Sign-off does not judge crosstalk.
- The equivalence checker named in `tools/README.rst` gives no answer for the one-lane partition, on its
  synthesized and its final netlist (`rs_codec_equivalence`, `runs/outline.rst`, section Equivalence).
  The top's final netlist is proved equal, and sign-off's own equivalence check passes at both levels.

The figures below are from the build of `a1ca0b0` (the sign-off runs and `make flat-check`,
`make scan-flush`, `make reset-x`, `make latency`, `make edac_top-check`), unless a row says otherwise.
`runs/runs.csv` has every run.

| Target (specification) | Measured | State |
|---|---|---|
| Core clock 150 MHz at the slow corner, setup | partition +0.139 ns, top +0.265 ns at sign-off | met |
| Hold at the fast corner | partition +0.024 ns, top +0.143 ns at sign-off | met |
| Flat timing with extracted parasitics | both levels' capacitance scaled as sign-off scales it: func setup +0.111 ns (slow), hold +0.104 ns (fast); shift setup +4.173 ns, hold +0.104 ns (`make flat-check`) | met |
| Bank read latency at most 7 cycles, every partition and bank | 7 for all 4 x 10 pairs (latency bench, RTL) | met |
| Channel beat rate, one lane (the locked goal of 50) | 50 in both benches, the lower of a sustained playback and a sustained record burst | met |
| Outline about 2.2:1, long side south | 4499.52 x 2233.14 um, 2.01:1 | met within the layout check's 10% |
| Outline under 7 mm2 | 10.05 mm2 after three attempts (`runs/outline.rst`) | open |
| Partitions at 68% utilization after routing | 67.5% (1032.96 x 790.02 um) | met |
| Plain channels at most 30 um | 29.76 um | met |
| Top routes Metal1 to Metal5 | 0 router markers; global-route overflow 2,005 | routed; overflow open |
| Static IR drop within 3% (1% partition, 2% top) | partition 0.08%; top 0.70% on VDD and 0.67% on VSS (8.4 mV), fed at the north and west edges | met |
| Every port buffered | sign-off's electrical check passes at both levels | met |
| Antenna rules | sign-off's antenna check at both levels; a stricter copy of the kit's deck, without credit for drivers joined only above, found 0 markers in the partition's GDS and in the top's GDS with the partitions merged (probes on the build of `a1ca0b0`, `runs/outline.rst`) | met at sign-off |
| DRC and LVS | clean at both levels at sign-off (the top with the partition as a black box judged by its own run); LVS 11 of 11 at the top, 8 of 8 in the partition | met |
| Metal density | the kit's density deck on the partition's GDS: Activ 37.1% and GatPoly 21.0% pass, Metal1 to TopMetal2 lie under their minimums, since no metal fill is drawn in the block; the top's GDS was not run through it | open: fill is the chip's |
| Gate-level simulation | sign-off's gatesim check passes at both levels (24 of 24 each) | met |
| Coverage and mutants | sign-off's coverage and mutant checks pass at both levels | met |
| Scan: chains 0 to 8, flushed on the last netlist | both levels pass the chain trace and the flush | met |
| No control output unknown after reset | both levels pass | met |
| Cells, partition / top own logic | 27,098 / 58,745 (synthesis) | the partition near the estimate of 28,000; the top above 24,000 |

![edac_top global-route congestion](doc/images/edac_top_congestion.png)

The top's congestion at global route over its cells (build of commit `a1ca0b0`): what remains sits at the
mouths of the bank channels and in a few columns of the corridor over `u_codec1`, and the detailed router
closes it.

![rs_codec placement by unit](doc/images/rs_codec_final.png)

The routed partition `rs_codec`, 1032.96 x 790.02 um, with its cells coloured by unit (build of commit
`a1ca0b0`).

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
latency bench and the layout checks. The top's run takes about 85 minutes with 6 jobs. Run it alone:
beside a partition run and two layout builds on a 47 GB machine, its DRC was killed for want of memory.

The views for chip integration, described in `doc/integration.rst`:

    make handoff

Other targets: `make synth`, `make lanes`, `make area` (per-unit breakdown of both levels),
`make rs_codec-final` (routed partition and GDS), `make edac_top-final` (routed top and GDS),
`make pictures` (the layout pictures above), `make flat-timing`, `make latency`, `make scan-flush`,
`make reset-x`, `make equivalence`.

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
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something, among them the
  three attempts at the outline (`runs/outline.rst`) and the per-unit area of each (`runs/area.rst`).
