# Moundou-EDAC

Moundou-EDAC is the cross-device Reed-Solomon error-correction and scrubbing subsystem of a space
mass-memory controller, in IHP SG13G2 at 150 MHz. Each of four channels is a stripe of twenty x16 SDRAMs,
and every device beat carries two interleaved RS(20,16) codewords. Four hardened codec partitions
(`rs_codec`) decode device-in beats, encode device-out beats and scrub their channel. Each has one decode
lane, which takes codeword A and then codeword B of a beat, so a channel takes a beat every other cycle.
The buffer top (`edac_top`) holds ten banks of two 256 x 64 SRAMs, a crossbar split into two halves with
a cross link, two AXI4-Stream host streams and the first node of the register ring.

![edac_top placement by unit](doc/images/edac_top_final.png)

The routed top `edac_top`, 4499.52 x 2278.50 um, with its cells coloured by unit and the routing hidden:
the four partitions on a foot of port-buffer rows along the south edge, the corridor above them with the
half crossbars, bank controllers, cross links and host streams, and the ten bank columns of upright
SRAMs facing their channels, with the registers at the SRAM pins in red (build of commit `8c30505`).

## Status

The RTL is frozen at commit `c8c985f`. It follows the scrub and flag-slot mends of `123a6e6`
(`runs/scrub_mends.rst`) with a device-in flush that no longer waits on the command port
(`runs/scrub_handover.rst`): a channel recording its own playback, or a memory sequencer that takes a
command only once its offered beat is taken, hung the channel at a scrub burst, and the two-lane build
decoded beats that were never transferred. Each write lane now holds a playback payload that arrives
while record is stopped for a burst, which made the partitions 41.58 um taller. A read burst withdrawn
after the scrub enable is cleared is now offered again rather than dropped, which had stopped a
sequencer that waits for a refused command (`runs/scrub_withdrawn_clear.rst`). The figures below come
from the build of `8c30505`, the RTL of `c8c985f` with a reset-noise round in the top's ECO, whose
design, flow and constraints this checkout still has (later commits change documents, run records and
`signoff/pending`). The outline is 4499.52 x 2278.50 um, 10.25 mm2 at 1.97:1, long side south.

What is signed off and what is not:

- The partition `rs_codec` is signed off: SIGNOFF PASS, 28 passed, in a full run at commit `0bcfb65`
  (the layout of `c8c985f` with the final benches).
- The top `edac_top` is **not signed off**: its full run at commit `56deac4`, alone and after the
  partition's had passed on the same GDS, ended SIGNOFF OPEN, 29 passed, with only the die-area goal
  open. DRC, LVS, levels, timing, IR, gatesim, coverage and mutants pass.
- **The outline's area misses the specification**: 10.25 mm2 against under 7 mm2 after three attempts
  (`runs/outline.rst`), limited by the band of SRAM columns, the four partitions at 68% and the corridor,
  whose height its 2,286 east-west wires set. It stands in `signoff/pending` as
  `edac_top:goals:die_area_um2` and `edac_top_layout_outline_area`.
- **The outline's ratio misses the layout check's reading of about 2.2:1**: 1.97:1, just outside 10%,
  since the partitions grew. The one wider outline built through routing left router markers at the
  SRAM pins. Row `edac_top_layout_outline_ratio`.
- **Global routing still overflows at both levels**: 1,127 tracks at the top before detailed routing on
  this build (205 on the build of `fa15198`, 502 on that of `123a6e6`, 1,868 on the release build), and
  63 in the partition (0 on the build of `fa15198`), against the specification's zero. The detailed
  router closes both with no marker.
- **The memory-sequencer contract forbids four behaviours that no design with finite buffers can serve
  while record is stopped for a burst** (`doc/interface.rst`, Scrub commands; design review SQ6, SQ8 to
  SQ10): `cmd_ready` that follows `cmd_valid`, more than one playback beat ahead of a burst's beats, a
  wait on device-in for a burst's rewrite or close where record empties the main queues or a scrub queue
  is smaller than the burst, and a wait across channels.
- The equivalence check proves the final netlists of both levels and the partition's synthesized netlist
  equal to the RTL. The partition's final netlist gave no answer on the build of `123a6e6`, and on this
  one it is proved in 164 s beside a layout run, of its 300 s cut, so its row stays listed.
- Flat timing across both levels, the scan flush of every chain, the reset-state check, the latency bench,
  the layout checks (but the two outline rows) and the router's crosstalk estimate at reset pins (no net
  at either level) pass on this build. Sign-off does not judge crosstalk.

Open items, each with its row in `signoff/pending`:

| Item | Where it stands | Row |
|---|---|---|
| Outline under 7 mm2 | 10.25 mm2 after three attempts, limited by the SRAM band, the partitions and the corridor's wires | `edac_top:goals:die_area_um2`, `edac_top_layout_outline_area` |
| Outline about 2.2:1 | 1.97:1, outside the layout check's 10% | `edac_top_layout_outline_ratio` |
| Zero global-route overflow before detailed routing | top 1,127 on Metal2 to Metal5, in columns of gcells beside both half crossbars and at the bank mouths; 29 trials on an earlier netlist are recorded in `runs/outline.rst`, none reached zero; partition 63 | `edac_top_4_groute_overflow`, `rs_codec_4_groute_overflow` |
| Equivalence of the partition's final netlist within CI's cut | proved on this build (164 s beside a layout run, of 300 s), no answer on the build of `123a6e6` | `rs_codec_equivalence` |
| Timing before detailed routing | placed setup and hold misses at both levels and setup at the partition's global route, which the tree, routing and repair mend | `rs_codec_2_place_setup`, `rs_codec_2_place_hold`, `rs_codec_4_groute_setup`, `edac_top_2_place_hold` |

Not judged by sign-off and left to the chip: density (the block draws no fill; the top's Activ and every
metal lie under their minimums on the release build, `runs/release.rst`), and DRC, LVS and antennas with
the pad ring (`doc/integration.rst`, section What the chip must still check).

The targets against the build of `8c30505`:

| Target (specification) | Measured | State |
|---|---|---|
| Core clock 150 MHz at the slow corner, setup | partition +0.073 ns, top +0.106 ns at sign-off | met |
| Hold at the fast corner | partition +0.027 ns, top +0.141 ns at sign-off | met |
| Flat timing with extracted parasitics | func setup +0.034 ns (slow), hold +0.097 ns (fast); shift setup +3.753 ns, hold +0.097 ns (`make flat-check`) | met |
| Bank read latency at most 7 cycles, every partition and bank | 7 for all 4 x 10 pairs (latency bench, RTL) | met |
| Channel beat rate, one lane (the locked goal of 50) | 50 in both benches, the lower of a sustained playback and a sustained record burst | met |
| Outline about 2.2:1, long side south | 4499.52 x 2278.50 um, 1.97:1 | open: outside the layout check's 10% |
| Outline under 7 mm2 | 10.25 mm2 | open |
| Partitions at 68% utilization after routing | 67.7% (1032.96 x 835.38 um) | met |
| Plain channels at most 30 um | 29.76 um | met |
| Top routes Metal1 to Metal5 | 0 router markers; global-route overflow 1,127 (partition 63) | routed; overflow open |
| Static IR drop within 3% (1% partition, 2% top) | partition 0.09%; top 0.74% on VDD and 0.71% on VSS at 254.4 mW, fed at the north and west edges | met |
| Every port buffered | sign-off's electrical check passes at both levels | met |
| Antenna rules | sign-off's antenna check at both levels | met at sign-off |
| DRC and LVS | both levels clean at sign-off (the top with the partition and the SRAMs as black boxes) | met |
| Metal density | the kit's density deck on the release build: partition Activ and GatPoly pass, metals under their minimums; top Activ 34.28% and every metal under their minimums (no fill drawn in the block) | open: fill is the chip's |
| Gate-level simulation | sign-off's gatesim check passes at both levels | met |
| Coverage and mutants | sign-off's coverage and mutant checks pass at both levels (partition 94.9% lines, 97.4% branches, 29 of 30 and 19 of 20 mutants caught; top 96.7%, 98.4%, 28 of 30 and 17 of 20); survivors in `runs/scrub_withdrawn_clear.rst`, `runs/scrub_handover.rst` and `runs/coverage.rst` | met |
| Scan: chains 0 to 8, flushed on the last netlist | both levels pass the chain trace and the flush | met |
| No control output unknown after reset | both levels pass | met |
| Equivalence of each final netlist to its RTL | both proved (`make equivalence`); the partition's within CI's cut not assured (see above) | met |
| Cells, partition / top own logic | 28,392 / 58,674 (synthesis) | the partition near the estimate of 28,000; the top above 24,000 |

## Release 1.0

Release 1.0 carries the git tag `v1.0`. Its design, flow and constraints are those of commit `60e60a5`,
which the release run built from a fresh clone in an empty build folder (`runs/release.rst`). There the
partition passed sign-off and its release bars, and the top was SIGNOFF OPEN (30 passed) with the
die-area goal alone open, which fails it under the release bars. `make handoff` builds the views for
chip integration, listed with their sizes and SHA-256 sums in `runs/release.rst` and described in
`doc/integration.rst`.

Release 1.0 predates the scrub, flag-slot and flush mends, so its netlists and GDS carry those faults. No
release run has been made of the mended design, so its hand-off views are not released.

## Layout

![edac_top global-route congestion](doc/images/edac_top_congestion.png)

The top's congestion before detailed routing, over its cells: the 1,127 overflowing tracks sit in columns
of gcells beside both half crossbars and at a few bank channels' mouths. The detailed router closes them.

![rs_codec placement by unit](doc/images/rs_codec_final.png)

The routed partition `rs_codec`, 1032.96 x 835.38 um, with its cells coloured by unit.

Both pictures, like the one above, were drawn by `make pictures` from the build of commit `8c30505`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's check, the sign-off command's lock, design, bench, coverage and mutants checks at
both levels, the latency bench, synthesis, the partition through detailed routing, fill and GDS with its
abstract, the top through detailed routing, its ECO, fill and GDS, the early sign-off checks on each
placed DEF, the stage checks (slack, overflow, router DRC and unrouted nets against `signoff/pending`),
the layout checks (outline, channels, pins, keep-outs and scan chains), the scan flush and reset-state
simulations, the partition bench's flush run at two lanes, and the equivalence checks of the last netlist of each level and of the partition's
synthesized netlist. It does not run the full sign-off or flat timing, which take longer
(`make flat-timing`, `signoff run`).

The sign-off of the whole design:

    make signoff

It builds both levels to GDS, runs `signoff run` on the partition and then on the top (the top's DRC and
LVS look for the partition's passing run under `build/signoff`), and then the project's own checks: flat
timing held to `signoff/pending` (`make flat-check`), the scan flush, the reset-state simulation, the
latency bench and the layout checks. The top's run took about 85 minutes with 6 jobs alone on the build
of `333b60b`, and 2 hours 58 minutes with 8 jobs on the build of `123a6e6`, where one single-core DRC deck
ran for most of it. On the build of `fa15198`, beside the partition's run and a CI rehearsal, that deck
passed the command's 180-minute limit and the DRC was not judged. Alone with 6 jobs on the build of
`8c30505`, the run took 2 hours 54 minutes, that deck about 143 minutes. Run the top alone, and only once the
partition's run has passed on the same GDS, because its levels check and its LVS inside the partition
read that run when they start. Beside a partition run and two layout builds on a 47 GB machine, its DRC
was once killed for want of memory.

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
  three attempts at the outline (`runs/outline.rst`), the per-unit area of each (`runs/area.rst`), the
  scrub and flag-slot mends (`runs/scrub_mends.rst`), the flush without a wait on the command port
  (`runs/scrub_handover.rst`) and the withdrawn read burst after a scrub clear
  (`runs/scrub_withdrawn_clear.rst`).
