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
SRAMs facing their channels, with the registers at the SRAM pins in red (build of commit `333b60b`).

## Status

The RTL is frozen at commit `4639dbe` with the outline of revision 2: 4499.52 x 2233.14 um, 10.05 mm2 at
2.01:1, long side south. The figures below come from the build of commit `333b60b`, whose design, flow and
constraints this checkout still has (later commits change documents, run records and
`signoff/pending`). Its partition is byte for byte that of release 1.0. Its top differs from the
release in three places, each recorded in `runs/outline.rst` (sections Rail stacks and routing rounds,
and Closure after the rail stacks):

- the Metal1 rails reach the TopMetal1 straps through stacks of three cuts in place of fourteen, which
  gives the bank links back most of the tracks under the straps;
- the global route runs 200 rounds at first and 100 on each reroute;
- a last ECO round buffers weak drivers on the paths within 0.1 ns of sign-off.

What is signed off and what is not:

- The partition `rs_codec` is signed off: SIGNOFF PASS, 28 passed.
- The top `edac_top` is **not signed off at its targets**: SIGNOFF OPEN, 29 passed, with one open item,
  the die-area goal.
- **The outline's area misses the specification**: 10.05 mm2 against under 7 mm2 after three attempts
  (`runs/outline.rst`). The band of SRAM columns takes 3.53 mm2, the four partitions 3.26 mm2 at 68%,
  and the corridor 2.81 mm2, whose height its 2,286 east-west wires set. It stands in `signoff/pending` as
  `edac_top:goals:die_area_um2` and `edac_top_layout_outline_area`.
- **Global routing of the top still overflows**: 267 tracks before detailed routing, against the
  specification's zero, down from 1,868 on the release build. The detailed router closes it with no
  marker.
- Flat timing across both levels, the scan flush of every chain, the reset-state check, the latency bench,
  the layout checks and the equivalence of both levels' final netlists to their RTL pass on this build.
  The router's crosstalk estimate ahead of reset pins now counts no net at either level (one at the top
  on the release build); sign-off does not judge crosstalk.

Open items, each with its row in `signoff/pending`:

| Item | Where it stands | Row |
|---|---|---|
| Outline under 7 mm2 | 10.05 mm2 after three attempts, limited by the SRAM band, the partitions and the corridor's wires | `edac_top:goals:die_area_um2`, `edac_top_layout_outline_area` |
| Zero global-route overflow before detailed routing | 267 on Metal2 to Metal5, none more than 2 over: about 200 in the corridor beside the west half crossbar's push ingress registers and about 60 under the SRAMs at the mouths of banks 4, 5 and 7; 29 trials are recorded, none reached zero | `edac_top_4_groute_overflow` |
| Timing before detailed routing | placed setup and hold misses, and the partition's setup at global route, that the tree, routing and repair mend; the partition's global route overflows by 13 | `rs_codec_2_place_setup`, `rs_codec_2_place_hold`, `rs_codec_4_groute_setup`, `rs_codec_4_groute_overflow`, `edac_top_2_place_hold` |

Not judged by sign-off and left to the chip: density (the block draws no fill; the top's Activ and every
metal lie under their minimums on the release build, `runs/release.rst`), and DRC, LVS and antennas with
the pad ring (`doc/integration.rst`, section What the chip must still check).

The targets against the build of `333b60b`:

| Target (specification) | Measured | State |
|---|---|---|
| Core clock 150 MHz at the slow corner, setup | partition +0.139 ns, top +0.069 ns at sign-off | met |
| Hold at the fast corner | partition +0.024 ns, top +0.139 ns at sign-off | met |
| Flat timing with extracted parasitics | func setup +0.109 ns (slow), hold +0.104 ns (fast); shift setup +4.235 ns, hold +0.104 ns (`make flat-check`) | met |
| Bank read latency at most 7 cycles, every partition and bank | 7 for all 4 x 10 pairs (latency bench, RTL) | met |
| Channel beat rate, one lane (the locked goal of 50) | 50 in both benches, the lower of a sustained playback and a sustained record burst | met |
| Outline about 2.2:1, long side south | 4499.52 x 2233.14 um, 2.01:1 | met within the layout check's 10% |
| Outline under 7 mm2 | 10.05 mm2 | open |
| Partitions at 68% utilization after routing | 67.5% (1032.96 x 790.02 um) | met |
| Plain channels at most 30 um | 29.76 um | met |
| Top routes Metal1 to Metal5 | 0 router markers; global-route overflow 267 | routed; overflow open |
| Static IR drop within 3% (1% partition, 2% top) | partition 0.08%; top 0.73% on VDD and 0.68% on VSS, fed at the north and west edges | met |
| Every port buffered | sign-off's electrical check passes at both levels | met |
| Antenna rules | sign-off's antenna check at both levels; a stricter copy of the kit's deck found 0 markers in the top's GDS of this build and in the partition's (`runs/outline.rst`) | met at sign-off |
| DRC and LVS | clean at both levels at sign-off (the top with the partition as a black box judged by its own run) | met |
| Metal density | the kit's density deck on the release build: partition Activ and GatPoly pass, metals under their minimums; top Activ 34.28% and every metal under their minimums (no fill drawn in the block) | open: fill is the chip's |
| Gate-level simulation | sign-off's gatesim check passes at both levels (24 of 24 each) | met |
| Coverage and mutants | sign-off's coverage and mutant checks pass at both levels; survivors in `runs/coverage.rst` | met |
| Scan: chains 0 to 8, flushed on the last netlist | both levels pass the chain trace and the flush | met |
| No control output unknown after reset | both levels pass | met |
| Equivalence of each final netlist to its RTL | both proved (`make equivalence`); the partition with checked invariants on the read lanes' pointers (`runs/outline.rst`, section Proof with invariants) | met |
| Cells, partition / top own logic | 27,098 / 58,712 (synthesis) | the partition near the estimate of 28,000; the top above 24,000 |

## Release 1.0

Release 1.0 carries the git tag `v1.0`. Its design, flow and constraints are those of commit `60e60a5`,
which the release run built from a fresh clone in an empty build folder (`runs/release.rst`). There the
partition passed sign-off and its release bars, and the top was SIGNOFF OPEN (30 passed) with the
die-area goal alone open, which fails it under the release bars. `make handoff` builds the views for
chip integration, listed with their sizes and SHA-256 sums in `runs/release.rst` and described in
`doc/integration.rst`.

The top's layout of `333b60b` differs from the release's as listed above, and the partition's
equivalence is now proved. No release run has been made of it, so its hand-off views are not released.

## Layout

![edac_top global-route congestion](doc/images/edac_top_congestion.png)

The top's congestion before detailed routing, over its cells: what remains (267 tracks, none more than
15% over) sits in the corridor over the west part of `u_codec1`, beside the west half crossbar's push
ingress registers, and at a few bank channels' mouths. The detailed router closes it.

![rs_codec placement by unit](doc/images/rs_codec_final.png)

The routed partition `rs_codec`, 1032.96 x 790.02 um, with its cells coloured by unit.

Both pictures, like the one above, were drawn by `make pictures` from the build of commit `333b60b`.
The partition's layout there is byte for byte that of release 1.0.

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
latency bench and the layout checks. The top's run takes about 80 minutes with 6 jobs. Run it alone:
beside a partition run and two layout builds on a 47 GB machine, its DRC was killed for want of memory.

The views for chip integration, described in `doc/integration.rst`:

    make handoff

The release bars, under which nothing may be open (`runs/release.rst`):

    signoff run signoff/rs_codec.toml --release
    signoff run signoff/edac_top.toml --release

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
