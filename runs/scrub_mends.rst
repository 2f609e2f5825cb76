===========================
Scrub and flag-slot mends
===========================

Three faults of the RTL frozen at 4639dbe and one weak stage check were mended, and both levels were laid
out again from the mended RTL (commit 123a6e6) and signed off.

Faults and mends
================

A scrub queue smaller than the burst
------------------------------------

Channel 2 with SPLIT[1] = 252 has a lane-0 scrub queue of 4 entries. With SCRUB_BEATS 16 the partition
took 10 beats of the first burst and then held ``ch2_rx_ready`` low for ever (LEVEL[3] 4, LEVEL[7] 7,
STATE 0x03). The sequencer popped nothing until every push of the burst had its credit back, and the fifth
push to queue 3 kept its credit in the top's ingress until a pop made room. The decoder stalled behind it.

Each write lane now tags every push that awaits its credit with its scrub bit and reports the scrub
credits as they return. The sequencer counts the landed pushes per lane and pops a pair once both of its
pushes have landed, so pops and pushes of a burst overlap. The rewrite mask is indexed by beat instead of
shifted. A rewrite carries ``last`` only when every beat of the burst has left the decoder and no later
beat is masked, and otherwise the burst ends with the zero-beat close. DRAIN counts empty responses only
for pops issued once every push of the burst has landed.

A channel that records its own playback
---------------------------------------

With channel 2's main queues consumed by its own read lanes (main queues of 8, SCRUB_RATE 1, ``tx_ready``
half the time), about 20 record beats left, the read burst was accepted and ``ch2_rx_ready`` stayed low
for ever with LEVEL[2] and LEVEL[6] at 8. Record pops stopped at the burst request, playback beats taken
before the read burst filled the main queues, and the burst's beats waited behind a push that only the
stopped record could let in.

A FLUSH state now holds ``ch_rx_ready`` low from the burst request, with record running, until every beat
taken has left the decoder and both write lanes are idle. Record then stops and drains, the read burst
goes out, and device-in opens once it is accepted. The sequencer contract gains the rule that a burst's
beats come before any later playback beat, and a review of the change against the specification alone
added SQ1 to SQ5 to the design review (the contract's ``cmd_ready`` rule, the withdrawal of an offered
beat, and others).

A flagged push during the overflow state
----------------------------------------

``bank_ctrl`` refused a free index slot while the overflow state was active, so a flagged push moved the
overflow index and set the sticky bit again, and clean payloads behind it left with ``tuser`` high. A
flagged push now takes a free slot whenever fewer than four are stored, as the interface and the reference
queue model have it.

The stage check of the finished layout
--------------------------------------

``final.tcl`` of both levels wrote the slack of the nominal extraction, and ``check_stage.py`` judged only
that pair, so run final-9 passed the stage at +0.095 ns while sign-off read -0.117 ns on the same layout.
The stage now also writes hold at the fast corner on the extraction scaled by 0.88, and the check judges
``setup_wns_scaled_ns`` and ``hold_wns_scaled_ns`` for the final stage (a missing figure fails). It was
seen to fail on reports with scaled hold -0.010 ns, scaled setup -0.117 ns and with the hold figure
missing.

Tests
=====

Each new phase runs after a core reset with its own timeouts, inside an existing run of the top bench.

=============================== ======================= ==================================================
Case                            Run                     On the RTL before the mends
=============================== ======================= ==================================================
scrub queue of 4, 16-beat burst ``+test=playback``      ``channel 2 took 10 of the 16 beats of the burst``
own playback recorded, split 8  ``+test=record``        ``channel 2 took 28 of 600 playback beats``
own playback recorded, 5% ready ``+test=record_cross``  ``channel 2 took 143 of 200 playback beats``
flagged push into a free slot   ``+test=overflow``      FLAGS[0] 0x08, expected 0x01; tuser
                                                        ``11111111110``, expected ``11111111010``
=============================== ======================= ==================================================

All four pass on the mended RTL, and so do the other runs of both benches. The benches' models follow the
changed rules: the sequencers send a burst's beats first and withdraw an offered playback beat, a zero-beat
close may follow rewrites, and the partition's bank model fails an empty response to a pop whose own push
still waits. The new checks were seen to fail on scratch copies of the RTL that pop before the credits
return, put ``last`` on the first rewrite, or leave device-in open before the read burst.

Layout
======

Both levels were built from an empty build folder with ``make signoff PNR_THREADS=4 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``. Stage figures, against the build of 333b60b:

========================================= =================== ===================
Figure                                    333b60b             123a6e6
========================================= =================== ===================
partition cells after routing             66,117              66,228
partition setup at global route           -0.457 ns           -0.644 ns
partition global-route overflow           13                  53
partition final setup, x1.12              +0.111 ns           +0.063 ns
partition final hold, x0.88               (not written)       +0.053 ns
top setup at global route                 +0.228 ns           -0.097 ns
top global-route overflow                 267                 502
top final setup, x1.12                    +0.109 ns           +0.309 ns
top final hold, x0.88                     (not written)       +0.133 ns
========================================= =================== ===================

The top's overflow sits in columns of gcells under the TopMetal1 straps beside both half crossbars and
under the SRAMs at the bank mouths, as before (section Rail stacks and routing rounds of *Outline: three
attempts at revision 2*). The detailed router closed both levels with no marker.

Equivalence
===========

The partition's final netlist gave no answer (exit 2) after 2,395 s. The checker found lane 0's read-lane
credits false under its relation in a state that no run reaches. Five variants gave no answer within
780 to 990 s each: more bounds (read and write credits, return-buffer counts, the sequencer's beat count),
pairs for the return-buffer slots, or 4 threads. The same job on the synthesized netlist is EQUIVALENT
(exit 0, 13 s), and sign-off's equiv check (final netlist against the synthesized one) and rtl check
(final netlist against the RTL) pass. The synthesized netlist's job was seen to fail (NOT-EQUIVALENT, exit 1, about 25 s) on a copy with one
input of the gate before ``ch_rx_ready`` tied low. Two deeper changes gave no answer and were stopped: the
inputs of a ring-side write-data multiplexer swapped (after 34 minutes) and two inputs of the rewrite-mask
select swapped (after 12 minutes). The final job stays in ``signoff/pending``
(``rs_codec_equivalence``), cut at 300 s, and ``make equivalence`` also runs the synthesized netlist's
job, which must pass.

Sign-off
========

The partition's run (``signoff run signoff/rs_codec.toml -j 6 --record``, from ``make signoff``):

.. code-block:: text

    PASS  slack        39 of 39 items passed, 326 s
    PASS  rtl          6 of 6 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 1449 s
    figures: ... power_mw=41.413 period_ns=6.667 setup_slack_ns=0.06033 hold_slack_ns=0.02137 ...
    SIGNOFF PASS rs_codec: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The top's run, beside the partition's function checks on the later benches and the CI rehearsal:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 949 s
    PASS  lvs          11 of 11 items passed, 2947 s
    PASS  bench        16 of 16 items passed, 3129 s
    FAIL  gatesim      20 of 24 items passed, 3713 s
            fail synth/test=workload: fails from seed3: BENCH FAIL 224 errors, after: ERROR 7731.5 ns:
            channel 2: device-in beat taken while the read burst at 0 waits for acceptance
    PASS  ir           2 of 2 items passed, 4465 s
    PASS  mutants      2 of 2 items passed, 5991 s

That run's DRC had not ended when the session that started it had to stop: one of its rule decks, on one
core, was still running after 2 hours 10 minutes, beside the other runs, and the stop ended the run. The
27 checks reported by then passed but for gatesim. Setup is +0.335 ns at the slow corner and hold
+0.141 ns at the fast one (the timing check's own tables), and the static drop 0.80% on VDD and 0.77% on
VSS.

The top's gatesim check failed 4 of 24 runs, workload and reset_ring from a random start state
(seed 3), with ``channel 2: device-in beat taken while the read burst at 0 waits for acceptance``. The
same runs failed in RTL simulation with the same random start, and the fault was the bench's: its port
models took the random output of the first reset cycle as a read burst, which nothing cleared again.
The bench now takes no transfer in a cycle that sees ``rst_n`` low (commit 282b4d5), and the check run
alone (``signoff run signoff/edac_top.toml --only gatesim``) passed:

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 526 s

The benches then gained the tests of commit 7309f39. With them, sign-off's bench, coverage, mutants and
gatesim checks were run again at both levels (``--only design,bench,coverage,mutants,gatesim``):

========== ==================================== ================================================
Level      Check                                Result with the benches of 7309f39
========== ==================================== ================================================
rs_codec   bench, coverage, mutants, gatesim    pass: lines 94.8%, branches 97.3%, mutants 29 of
                                                30 and 18 of 20 in control logic, gatesim 24 of 24
edac_top   bench, coverage, mutants, gatesim    pass: lines 96.6%, branches 98.4%, mutants 28 of
                                                30 and 19 of 20 in control logic, gatesim 24 of 24
========== ==================================== ================================================

The survivors at the partition are ``gf_pkg.sv:153``, ``timer[4]`` inverted and ``counting`` stuck at
1, and at the top ``start`` stuck at 1 as the load enable of ``burst_beats``, the lost reset of a read
lane's ``bank_rd_valid`` and ``ring_node.sv:237``. ``counting`` and ``start`` touch the mended sequencer
and change nothing at the ports: STOP clears the mask and count before any burst uses them, and
``burst_beats`` reloads the same SCRUB_BEATS in every idle cycle and is read only outside IDLE. The lost
reset of ``bank_rd_valid`` is seen by the partition bench's check of bank requests in reset, not at the
top's ports. The others are in *Coverage and surviving mutants*.

Both levels were then signed off again at commit c4040e2, whose design, flow, constraints and layout
are those of 123a6e6 and whose benches are those of 7309f39. The partition (``signoff run signoff/rs_codec.toml -j 4 --record``):

.. code-block:: text

    PASS  bench        16 of 16 items passed, 1444 s
    PASS  coverage     3 of 3 items passed, 1453 s
    PASS  gatesim      24 of 24 items passed, 1597 s
    PASS  drc          3 of 3 items passed, 1687 s
    PASS  mutants      2 of 2 items passed, 1767 s
    figures: ... power_mw=41.413 period_ns=6.667 setup_slack_ns=0.06033 hold_slack_ns=0.02137 ...
    SIGNOFF PASS rs_codec: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The top (``signoff run signoff/edac_top.toml -j 8 --record``), started first, with nothing else running
until the partition's run above joined it while its DRC ran:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 1943 s
    PASS  lvs          11 of 11 items passed, 2641 s
    PASS  mutants      2 of 2 items passed, 3008 s
    PASS  drc          3 of 3 items passed, 10669 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0065e+07 (at most 7e+06) [open: 10,065,020 um2 (4499.52 x 2236.92 um) ...]
    figures: ... power_mw=247.56 period_ns=6.667 setup_slack_ns=0.33502 hold_slack_ns=0.14131 ...
    SIGNOFF OPEN edac_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The top's only open item is the die-area goal, listed in ``signoff/pending``. Its DRC took 10,669 s,
against 5,004 s on the build of 333b60b; the single-core front-end deck ran from about 1,200 s into the
run to its end. The cause of the longer run was not looked into. The runs' figures are in
``runs/signoff.csv``, which both runs rewrote (the partition's unchanged).

The project's checks on this build (``make flat-check scan-flush reset-x latency rs_codec-check
edac_top-check reset-noise``) all passed:

======================================== =======================================================
Check                                    Result on the build of 123a6e6
======================================== =======================================================
sign-off setup, func slow                partition +0.060 ns, top +0.335 ns
sign-off hold, fast                      partition +0.021 ns (shift), top +0.141 ns
static drop, top VDD and VSS             9.64 mV (0.80%) and 9.24 mV (0.77%)
``flat-check``, func slow                setup +0.063 ns, hold +0.364 ns
``flat-check``, func fast                setup +1.961 ns, hold +0.125 ns
``flat-check``, shift slow and fast      setup +3.816 ns, hold +0.125 ns
``latency``                              7 edges for all 4 x 10 pairs
``scan-flush``, ``reset-x``              both levels pass
``rs_codec-check``, ``edac_top-check``   all pass but ``outline_area`` (open, 10.07 mm2)
``reset-noise``                          no net at either level
``equivalence-synth-rs_codec``           equivalent (exit 0, 13 s); seen to fail (exit 1, 25 s)
                                         on a copy with one input of the ``ch_rx_ready`` gate
                                         tied low
======================================== =======================================================

The CI rehearsal (``.ci/run`` in a clean clone of 5927b3b with an empty HOME) built the same figures:
every stage figure equal to the ones above, the partition's final-netlist equivalence listed after its
300 s (exit 2), the synthesized netlist and the top proved equal, and ``.ci/run`` ending with exit 0 after
36 minutes on a loaded machine (17 minutes alone before this change).
