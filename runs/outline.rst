=====================================
Outline: three attempts at revision 2
=====================================

The signed-off build of commit 3bd2c1c met timing at two lanes on a die of 3988.32 x 2701.86 um
(10.78 mm2, 1.48:1), against the specification's outline of under 7 mm2 at about 2.2:1 with the long
side south. We made three attempts, each measured to global route at both levels, with the per-unit
breakdown of each level in the area record (*Per-unit area breakdown*).

The figures below come from builds in folders of their own, each from an export of the commit named
(with the flow files of the working tree where the row says so). Areas with scan flops are those of the
flat synthesis. WNS is the slow corner at global route, with the estimates that the flow uses there.

Attempt 1: one lane and storage
===============================

``LANES`` = 1, and every buffer and credit sized from its turnaround and the rate it carries (commits
1b13f64 to 84bce10). The floorplan rules stayed those of 3bd2c1c: partitions 905.28 um wide, and the
corridor sized for the top's cells at 68% with 17.5% of growth.

Attempt 2: unit area
====================

The partition's port register now holds the device-in beat once, each response goes straight into its
return entry, and one encoder serves both codewords (commits 4ef998f to 6536640). The top's three largest
units were read and left as they are (*Per-unit area breakdown*, section Attempt 2). Same floorplan
rules.

============================ ============== ============== ============== ==============
Figure                       3bd2c1c        Attempt 1      Attempt 2      Attempt 3
============================ ============== ============== ============== ==============
partition, um2 with scan     743,582        544,829        484,175        484,175
top's own logic, um2         1,506,262      1,297,722      1,297,669      1,297,669
partition, um                905.28 x       905.28 x       905.28 x       1032.96 x
                             1353.24        994.14         884.52         790.02
corridor, um                 529.20         442.26         442.26         623.70
bank channels, um            136.80         136.80         136.80         180.00
die, um                      3988.32 x      3988.32 x      3988.32 x      4499.52 x
                             2701.86        2255.82        2146.20        2233.14
die, mm2                     10.78          9.00           8.56           10.05
ratio                        1.48:1         1.77:1         1.86:1         2.01:1
global route WNS, ns         (see note)     -0.968         -1.340         +0.238
global route overflow        33,119         47,531         65,397         2,214
============================ ============== ============== ============== ==============

The 3bd2c1c column is the signed-off build (its global route ran with that commit's flow), and the
attempt 3 column is the build kept, of commit 78986b7 (below). Attempts 1
and 2 shrink the die by 16% and 21% but leave it at 1.77:1 and 1.86:1. Both lower the corridor with
the top's cells, and global routing then overflows more, because the corridor's east-west wires do not
shrink with its cells.

Attempt 3: floorplan
====================

The die width is now set first, and the partition's width follows from it (four partitions, two plain
channels, the spine, and a strip and a halo at each end). The partition's height follows from its area
at 68% after routing, and the corridor is the larger of its wire need and its cell need at 65%. The
trials below are in the order run. The first six used the RTL of attempt 1, the rest that of attempt 2.

========= ========== ============================================= ============ ======== ========= ==========
Trial     Die width  Change                                        Die, mm2     Ratio    WNS, ns   Overflow
========= ========== ============================================= ============ ======== ========= ==========
fp1       4499.52    corridor for cells (347.76 um), end bays of   9.16         2.21     -0.988    70,749
                     216 um beside the band
c550      4499.52    corridor 551.88 um                            10.08        2.01     -0.344    22,648
c650      4499.52    corridor 650.16 um                            10.52        1.92     -0.670    107,858
da        4499.52    placement density 0.52, routability, guides   9.16         2.21     -1.123    183,133
                     for the host streams
db        4499.52    as da, corridor 551.88 um                     10.08        2.01     -0.711    69,581
e1        4499.52    no end bays (channels 180 um), corridor       10.08        2.01     +0.407    8,572
                     551.88 um
f4500     4499.52    as e1, corridor from 2,140 measured wires     9.79         2.07     +0.455    3,974
                     (582.12 um)
f4700     4699.20    as f4500                                      10.07        2.19     -1.158    107,902
g1        4499.52    corridor from 2,286 wires (623.70 um)         9.98         2.03     -1.790    108,279
h4500     4499.52    as g1, cross-link guide removed               9.98         2.03     +0.153    2,679
h4700     4699.20    as g1, cross-link guide removed               10.26        2.15     +0.355    2,723
========= ========== ============================================= ============ ======== ========= ==========

What each trial showed:

- fp1: the corridor sized for its cells is 348 um, and its east-west wires do not fit. We counted the
  nets that cross the corridor at vertical cuts 100 um apart on the placed design: up to 2,140 at
  x = 1,100 um, against 540 for the cross link alone. The rows left at the ends of the band drew the
  host streams' logic there, 2 mm from its pins.
- c550 and c650: a taller corridor helped at 552 um and hurt at 650 um. In c650 the placement left an
  empty box over the spine and the congestion gathered around it.
- da and db: a lower density and a routability-driven placement spread the cells, the wires grew
  longer (Metal3 use 62% against 44%), and overflow rose. Guides for the host streams took the centre
  and pushed the half crossbars to the ends. Both ideas were dropped.
- e1 and f4500: without end bays the channels take the spare width (180 um), and the corridor sized
  from the measured wires closes almost all overflow. f4500 went on to a routed top with 0 router
  markers, setup +0.236 ns (+0.155 ns with the slow capacitance scaled) and hold +0.139 ns.
- f4700 and g1 again left an empty box over the spine. The floorplan logs show why: in every run with
  that box (c650, f4700, g1) the cross links' placement guide was applied, and in every other run it
  had been left free because the cross links filled more than 70% of it. The guide had therefore never
  acted in a signed-off build. It was removed.
- h4500 and h4700: with the guide gone, both widths route with under 2,800 overflow. The busiest cut
  of f4500 counted 2,286 nets, so the corridor is sized from that count.

We first kept h4700, the width nearest 2.2:1. Built through detailed routing (commit 6afffc5, and again
with the partition's growth set to the measured 12%), it left 206 and then 213 router markers, half of
them at the pin edge of ``u_bank7.u_sram.u_high``, where a column of the core grid's via stacks under a
TopMetal1 strap stands 0.5 um from the pins, and the rest as shorts on Metal5 over the band. The ECO's
extraction stopped on them both times. The same flow at 4499.52 um routed with no marker, so we keep that
width (commit 78986b7):

=================================== ==========================
Figure                              Build of 78986b7
=================================== ==========================
partition                           1032.96 x 790.02 um, final setup +0.276 ns, hold +0.046 ns
die                                 4499.52 x 2233.14 um, 10.05 mm2, 2.01:1
corridor                            623.70 um (wires 620 um, cells 420 um)
global route                        +0.238 ns, overflow 2,214
detailed route                      +0.327 ns, 0 markers
final, slow capacitance x1.12       +0.363 ns (+0.114 ns), hold +0.137 ns
=================================== ==========================

Why 7 mm2 is not reached
========================

Near 2.2:1 the die area hardly depends on the width (9.98 mm2 at 4,500 um, 10.26 at 4,700 um in h4500
and h4700), because the partitions change height as the die widens. What fills the die kept:

============================================ ============
Item                                         Area, mm2
============================================ ============
four partitions at 68% (1032.96 x 790.02)    3.26
band of SRAM columns and channels            3.53
corridor (623.70 um across the die)          2.81
foot, strips, spine, margins                 0.45
die                                          10.05
============================================ ============

The band alone holds 1.86 mm2 of SRAM, and the corridor's height is set by its wires, not its cells.
Under 7 mm2 would need the corridor and the partitions near half their present size at once, which
the RTL of attempt 2 does not allow. The outline therefore stays open at 10.05 mm2 (signoff/pending).

Global route overflow
=====================

The remaining overflow (2,214 on the build kept) lies at the mouths of the bank channels, where their
wires turn into the corridor, and in a few Metal2 and Metal4 columns of the corridor. The detailed
router closes it with no marker. Zero overflow before detailed routing was not reached.

On the final build (a1ca0b0, and the release run) the global router's last table gives 2,005: 634 on
Metal2, 483 on Metal3, 631 on Metal4 and 257 on Metal5, no edge more than 3 tracks over. After the
release we tried one cause in a scratch build of f06e3c9: soft keep-outs 40 um deep under each bank
channel's mouth during global placement, so that the corridor's logic stands back from the mouths. The
overflow fell only to 1,759 (Metal2 642, Metal3 328, Metal4 613, Metal5 176), with setup +0.144 ns at
global route against +0.181 ns, and the trial was not kept. Its congestion report shows where the rest
sits:

- Vertical overflow lies mostly inside the channels, in their lowest 70 um (y = 1,425 to 1,500 um; the
  SRAMs start at 1,440.6 um), in gcells that the SRAMs' obstructions leave 2 to 24 tracks. These are the
  bank links climbing to the registers at the SRAM pins, not corridor logic.
- Horizontal overflow lies along the row at y = 1,433 um under the SRAMs' south edges (response data of
  banks 6 and 8 among its nets), and in the corridor at x = 3,000 to 3,250 um and 1,250 to 1,750 um.

The next step is therefore in the channels themselves (where the registers at the SRAM pins stand and
how the link enters), not in the corridor's density.

Rail stacks and routing rounds
------------------------------

Two findings changed the reading of that overflow:

- The figure of 2,005 was the table of the first global route only. The stage reroutes three more
  times (after design repair, after timing and hold repair, after the antenna diodes), and the router's
  last count before detailed routing on that build was 1,868. From commit f0c48f1 the stage report
  takes the total of the last route's congestion report, which is what detailed routing receives.
- The gcells with 2 to 24 tracks in the channels were not narrowed by the SRAMs alone. Every rail of
  the top met every TopMetal1 strap (6 um wide, every 30 um, power and ground in turn) with a stack of
  14 cuts across the strap's width on Via1 to Via4, and the stack's pads closed about 12 of the 125
  Metal2 and Metal4 tracks under each strap, rail after rail. In a 180 um channel that is three straps.

The trials below ran in scratch folders from the netlists of the build of a1ca0b0, each changing what
its row names. "Kept" is the configuration kept (three cuts, 200 and 100 rounds), and "padded 4" has the
crossbar's ingress registers padded by 4 sites. The figures are the router's counts after the first
route and before detailed routing, and setup at global route.

================================================ ============ ============= ============
Trial                                            First route  Before detail Setup, ns
================================================ ============ ============= ============
flow of 68cc4ff (build of a1ca0b0)               2,005        1,868         +0.181
200 rounds on every route                        1,481        1,605         +0.131
``-routability_driven`` placement                2,005        1,868         +0.181
placement density 0.55                           7,220        7,500         +0.013
rail stacks of 4 cuts                            449          454           +0.175
rail stacks of 2 cuts                            387          381           +0.277
rail stacks of 3 cuts                            347          312           +0.250
3 cuts, 200 and 100 rounds (kept)                248          267           +0.228
4 cuts, corridor for 2,410 wires (657.72 um)     709          665           +0.079
4 cuts, corridor for 2,470 wires (672.84 um)     916          842           +0.150
4 cuts, density 0.55, 200 rounds                 195          179           +0.077
4 cuts, 200 rounds                                458          412           +0.177
2 cuts, 200 and 100 rounds                       608          606           +0.181
kept, crossbar ingress registers padded 2 sites  429          521           -0.288
kept, crossbar ingress registers padded 4 sites  76           154           +0.162
kept, crossbar ingress registers padded 6 sites  206          201           +0.271
kept, every crossbar register padded 4 sites     174          229           +0.237
kept, every cell padded 1 site                   329          328           +0.448
kept, TopMetal1 straps on the gcell grid         212          315           +0.147
kept, stacks' Metal3 and Metal5 at least width   248          267           +0.228
kept, placement swelling coefficient 4           192          304           +0.443
3 cuts, routability-driven, target 0.9           461          462           +0.431
kept, Metal3 and Metal5 tracks off the rails     234          277           +0.430
kept, padded 4, stacks' Metal2 to 5 least width  720          749           +0.044
kept, non-default rule on the clock root only    436          452           +0.230
kept, padded 4, straps on the gcell grid         220          346           +0.133
4 cuts, kept rounds, padded 4, straps on grid    722          713           +0.276
kept, padded 4, stacks' Metal3, 5 least width    76           154           +0.162
kept, Metal5 tracks off the rails, Metal3 least  580          617           +0.282
================================================ ============ ============= ============

The rail stacks are the one change with a large and steady effect: every trial with short stacks ends
between 150 and 850, against 1,600 to 7,500 without. We kept three cuts (commit f0c48f1), with 200
rounds on the first route and 100 on each reroute, since the first route was still gaining when the
default of 50 stopped it. The trials after it move the figure between 154 and 749 and none reaches zero.
Their spread is that of the placement itself, so we kept none of them.

On the build kept, the overflow before detailed routing is 267 tracks on 260 gcell edges, none more
than 2 over. Its congestion report places it so:

- About 200 on Metal3 and Metal5 in the corridor at x = 1,250 to 1,600 um and y = 800 to 1,100 um,
  beside the west half crossbar's push ingress registers above ``u_codec1``. The nets there are mostly
  short ones between those registers, their selects and the repair buffers, and the gcells over full are
  the ones under TopMetal1 straps, whose rail stacks take 3 of about 25 horizontal tracks.
- About 60 on Metal2 and Metal4 in the two gcell rows under the SRAMs' south edges at the mouths of
  banks 4, 5 and 7.

A taller corridor did not help (the two corridor trials), because the crowding is local to the ingress
registers and not the east-west count across the corridor.

Closure at the outline
======================

The build kept was finished in two steps, each from the routed stage that it changed:

- Commit 37e9b41. The partition of 78986b7 read +0.023 ns of setup at sign-off and -0.004 ns in flat
  timing, on a decoder path of ``u_codec1`` (``lane_b_pending`` to ``syndromes[28]``), and a ring-reset
  removal check inside ``u_codec0`` read -0.003 ns in flat timing at the slow corner. Its ECO now
  repairs setup on the scaled extraction with 0.1 ns of margin, and hold with 0.05 ns. The partition then
  read +0.111 ns with the slow capacitance scaled, and the top was built again on its new views.
- Commit a1ca0b0. A first sign-off run of the top's slack and electrical checks failed on fanout: the
  ECO's last round had moved three SRAM clock pins off the SRAM trunk onto one buffer, which then drove
  9 pins against the Liberty limit of 8. Passing over full buffers left ``u_bank7.u_sram.u_high`` 927 um
  from the next one, so each such pin now gets a ``sg13g2_buf_8`` of its own beside it.

Sign-off on that build, partition first, each with ``--record``:

.. code-block:: text

    SIGNOFF PASS rs_codec: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.13892 hold_slack_ns=0.024171 ... power_mw=41.611

    PASS  drc          3 of 3 items passed, 5106 s
    PASS  lvs          11 of 11 items passed, 2124 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0048e+07 (at most 7e+06)
    SIGNOFF OPEN edac_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt,
    faults, record

The top's run took 85 minutes with 6 jobs, alone on the machine. Its static drop was 0.70% on VDD and
0.67% on VSS (8.4 mV), the partition's 0.08%, and its power 248 mW.

============================================ =========================================================
Check (``make``)                             Result on the build of a1ca0b0
============================================ =========================================================
``flat-check``, func slow                    setup +0.111 ns, hold +0.236 ns
``flat-check``, func fast                    setup +1.955 ns, hold +0.104 ns
``flat-check``, shift slow and fast          setup +4.173 ns, hold +0.104 ns
``latency``                                  7 edges for all 4 x 10 pairs
``scan-flush``                               every chain of both levels, 0 errors
``reset-x``                                  both levels pass
``rs_codec-check``, ``edac_top-check``       all pass but ``outline_area`` (open)
``reset-noise``                              partition clean; top 1 unnamed net (open)
============================================ =========================================================

Sign-off judges neither density nor the antenna ratios that the kit's deck credits to drivers joined
only above, so both were probed on this build's GDS:

- A stricter copy of the kit's antenna deck, without that credit, found 0 markers in the partition's
  GDS (6 minutes) and 0 in the top's GDS with the partitions merged (54 minutes).
- The kit's density deck on the partition's GDS: Activ 37.1% and GatPoly 21.0% pass; Metal1 to Metal5
  (31.1, 12.0, 21.5, 21.0 and 7.2%) and TopMetal1 and TopMetal2 (0%) lie under their minimums, because
  the block draws no metal fill. The run on the top's GDS was stopped before it finished, to free the
  machine for the equivalence runs below, so the top's density was not checked.

Closure after the rail stacks
=============================

The top of commit f0c48f1 (rail stacks of three cuts, more routing rounds, the partition as before) was
built from an empty stage state with ``make signoff PNR_THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``.
Its global route reproduced the scratch trial above exactly (248 after the first route, 267 before
detailed routing), detailed routing left 0 markers, and the partition's layout came out byte for byte
that of release 1.0 (SIGNOFF PASS, 28 passed, setup +0.139 ns, hold +0.024 ns).

The ECO ended at +0.017 ns of setup on the scaled extraction, against +0.245 ns on the release build, and
sign-off's slack check failed by 0.0004 ns:

.. code-block:: text

    FAIL  slack        41 of 42 items passed, 665 s
            fail setup/func/slow_1p08V_125C: -0.000398 ns (at least 0),
            u_link_east_west.head_record[141]$_DFF_P_/Q to u_bank4.sram_wdata[103]$_DFF_P_/D

The path ends in a ``sg13g2_a22oi_1`` driving 74 fF at a slew of 1.0 ns and a ``sg13g2_nand3_1``, put in
by the first ECO round's remap, driving 134 fF into bank 4's channel at a slew of 1.84 ns (1.88 ns of
delay). The library has neither cell in a stronger size, and the repair of the second and third rounds
was taken back each time once timed in full. We stopped that run and added a last setup round to the
ECO (commit 333b60b). On every path within 0.1 ns of sign-off at the slow corner, with the capacitance
scaled, a driver whose output slew passes 0.75 ns gets a ``sg13g2_buf_8`` beside it that drives its net.
On this build the round found 8 such ends and buffered 13 drivers, and the scaled setup rose to +0.109
ns. A first version of the round that only sized cells changed nothing on that path.

Sign-off of the top of 333b60b (``signoff run signoff/edac_top.toml -j 6 --record``), beside the stricter
antenna probe and a few short runs, and then the project's checks (``make flat-check scan-flush reset-x
latency rs_codec-check edac_top-check reset-noise``), which all passed:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 622 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 5004 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0048e+07 (at most 7e+06)
    figures: ... power_mw=247.39 period_ns=6.667 setup_slack_ns=0.069072 hold_slack_ns=0.13896 ...
    SIGNOFF OPEN edac_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt,
    faults, record

======================================== =======================================================
Check                                    Result on the build of 333b60b
======================================== =======================================================
sign-off setup, func slow                +0.069 ns (+0.265 on the release build)
sign-off hold, func fast                 +0.139 ns (+0.143)
static drop, VDD and VSS                 8.79 mV (0.73%) and 8.10 mV (0.68%), against 8.38 and 8.07
``flat-check``, func slow                setup +0.109 ns, hold +0.278 ns
``flat-check``, func fast                setup +1.981 ns, hold +0.104 ns
``flat-check``, shift slow and fast      setup +4.235 ns, hold +0.104 ns
``equivalence-edac_top``                 equivalent (exit 0, 7 s)
``latency``                              7 edges for all 4 x 10 pairs
``scan-flush``                           every chain of both levels, 0 errors
``reset-x``                              both levels pass
``rs_codec-check``, ``edac_top-check``   all pass but ``outline_area`` (open)
``reset-noise``                          no net at either level (the top had 1 on the release build)
stricter antenna deck, top GDS           0 markers (40 minutes, beside the sign-off run)
======================================== =======================================================

Equivalence
===========

The clean-clone rehearsal of CI on f1b4536 built both levels byte for byte as above (same final DEFs)
and passed every step up to the equivalence check, which gave no answer for the partition after 316 s
(exit code 2). It found no relation between the registers of the reference and the netlist, named eight
reference bits without a partner, the top byte of ``u_decoder.u_erasure_locator.gamma``, which the
netlist does not keep, and asked for the resets to be named (the checker's lines are in
``tools/equivalence_rs_codec.txt``).

The same check gave the same answer on the partition's final netlist of 78986b7, before the ECO
repaired setup, and on the synthesized netlist (after 6 minutes, with 1,229 registers of the reference
left unknown), so the cause lies in the one-lane RTL and its synthesis, not in the layout. The top's
netlist was proved equal in about two minutes. A run with the resets named gave no answer after 43
minutes, when its search used up its share, and one in the mode that starts both designs from the reset
none after 13 minutes, when it was stopped. The partition's equivalence stays open in ``signoff/pending``
(``rs_codec_equivalence``), CI reports it as listed, and sign-off's own equivalence check passes on both
levels.

Four more runs on the final netlist of a1ca0b0 (4 threads, one at a time, under 2.1 GB each) looked for
the cause. Their log lines are in the tools' equivalence excerpt.

=========================================================== ==========================================
Run                                                         Result
=========================================================== ==========================================
job as in CI, with the reference's x values as don't care   no answer after 291 s, 438 points of
                                                            ``u_tx.ch_tx_data`` not decided
the checker's open-goal report on that job                  15,738 of 16,228 goals proved; the rest
                                                            fail in a state that no run reaches
resets named, 3 cycles, unset registers chosen after reset  no answer after 1,752 s, 474 points differ
                                                            under the relation found
the same with the x values as don't care                    no answer after 1,721 s
=========================================================== ==========================================

- The eight reference bits without a partner are ``gamma[4]`` of the erasure locator, which the key
  solver never reads (its loops stop at ``gamma[3]``). Synthesis removes that register as unused, and the
  checker classes it as dead. It does not block the proof.
- What blocks it is an x in the reference. The read lane's return buffer has 5 entries and a 3-bit head
  pointer, and ``head_empty``, ``head_scrub`` and ``head_data`` read the entry at that pointer. For the
  values 5 to 7 the reference reads x. The pointer wraps at 4 and never reaches them from reset, but the
  checker has to know that as an invariant, and it does not find one. Every point that it could not
  decide lies downstream of that read (``u_regs.count_empty``, ``u_tx.ch_tx_data``, ``ch_tx_valid``).
- A side-by-side simulation of the RTL and the synthesized netlist over 3,000 random cycles from reset
  saw no output differ. Its stimulus did not write the ring registers, so record and scrub never ran, and
  it is no substitute for the proof.

The RTL is frozen, so the out-of-range read stays as it is. Either a return buffer of a power of two
entries or a defined value for an out-of-range read would give the checker nothing to assume, and either
is a change of the RTL for a later revision.

Proof with invariants
---------------------

The checker takes hint files whose lines it proves along with the design and believes none of. From
commit 236a293 the partition's job gives it two kinds, written from the reference by a script under
``tools/``:

- Every reserve, fill and head pointer of the read lanes stays at 4 or below (6 lines). With these alone
  the open-goal report proved 16,174 of 16,228 goals, against 15,738 before.
- The skid entry of each write lane (payload, flag and scrub bit) equals its namesake in the netlist (6
  lines). Random runs seldom load that entry, and the search left it without a partner. With these the
  step holds on all 16,228 goals.

The job also takes the reference's x as don't care, and starts from ``rst_n`` and ``ring_rst_n`` held
low for 2 cycles. From there the checker showed that the reset leads into the invariants, which it had
not with 3 cycles. On the final netlist of the build of f0c48f1 (equal to the release's) ``make
equivalence-rs_codec`` now passes in 35 s with exit 0. Its pass line names what it lets off: registers free
rather than paired, ``scan_en`` and ``test_mode`` held at 0, the reset, the golden's unreset registers
powering up as serves, x as don't care, no glitch rule, and the 33,116 fill cells dropped.

- The job runs on 2 threads. The same job on 4 threads ended with no answer after 259 s, and two more
  runs on 4 threads were stopped after 4 and 30 minutes. On 2 threads it passed five times in five, in
  33 to 52 s. The thread count is pinned in the tools' make include, and a later version of the
  checker may need another.
- The check was seen to fail (exit 1, 96 s) on a copy of the final netlist with the two slot inputs of
  one head-data gate of lane 0 swapped, and it named that gate.
- The hints name registers of the one-lane RTL, and the script stops when a name matches none.

The partition's equivalence is therefore closed, and its row left ``signoff/pending``. The top's netlist
of the build of 333b60b was proved equal too (7 s).
