=========================================
Withdrawn read burst after a scrub clear
=========================================

Since fa15198 a read burst command that is refused while a playback beat is offered, and then
withdrawn because that beat is taken, goes back to the flush and is offered again. With CTRL.scrub
cleared in the meantime, the sequencer went to IDLE instead and dropped the burst. A memory sequencer
that starts no new playback beat while a command of the partition is refused and not yet offered
again then waited for ever, and its channel took no further playback. The mend is commit c8c985f, and
both levels were laid out again from it and signed off.

Fault and mend
==============

In state READ, a withdrawal set ``state <= scrub_enable ? S_FLUSH : S_IDLE``. The interface lets a
refused command be offered again unchanged, and a burst already requested runs to its end, so the
drop broke the contract. Channel 0 in the default configuration, with host-out held off until both
main queues held 128 entries and the flush had waited 300 cycles with a beat offered, then CTRL
written 0x00 and host-out released, left STATE at 0x00 with ``ch0_cmd_valid`` low and most of the
playback with the sequencer.

A withdrawal now always returns to FLUSH. Once the flush has landed the beat and a cycle has passed
without an offered beat, the same command is offered again from STOP, with the scrub enable set or
cleared, and the burst runs to its end. Channel flows step 1, the scrub-enable rule, the READ state of
the plan and review row SQ7 say so (b546fb5). The contract's ``cmd_ready`` rule was narrowed at the
same time to the one case that fails, a ready that follows the ``cmd_valid`` of the cycle before
(69e6f3e).

Tests
=====

Both benches got a phase with the handover-first sequencer, which starts no beat while a command is
offered or refused and not yet accepted, and both hold every read offered after a refusal to the
refused address and length.

====================================== ====================================== ==========================================
Case                                   Run and phase                          On the sequencer RTL of 3d86218
====================================== ====================================== ==========================================
the issue's input on channel 0, and on top ``+test=playback``, phase          "channel 0 never offered again the read
channel 2 with host-out 1, 600 beats   withdrawn after clear                  burst at 116 of 4 beats withdrawn in cycle
                                                                              19762", "took 196 of 600 playback beats";
                                                                              channel 2 took 201 of 600
withdrawal with CTRL.scrub clear at    partition ``+test=scrub``, phase       "device-in stalled with 1389 playback beats
the partition                          withdrawn after clear (in place of     left", "accepted 0 times, expected once"
                                       withdrawn drop)
====================================== ====================================== ==========================================

On c8c985f both pass. The top phase prints "read burst at 116 withdrawn in cycle 19762, offered again
in cycle 19775, accepted in cycle 19775" and then 600 beats, 1 read burst and 1 close after the clear,
STATE 00, on each channel. The offer rule was seen to fail on a scratch copy of the mended RTL whose
burst address moved by one at each withdrawal (top "read burst offered at 65 of 4 beats after the one
at 64 of 4 beats was refused", and the same at the partition). All 12 sign-off runs of each bench pass
in the simulator and in Verilator, and ``make bench-lanes`` passes.

Not covered: the phases run SCRUB_BEATS 4 and one seed, not the lengths 1 to 8; "no further request"
is watched for 320 cycles (top) and 300 (partition) after the burst closes; a refused command's
``write`` and ``last`` are checked only at its acceptance; the partition's STATE check and the top
phase's host-out and BURSTS comparisons of this phase were not seen to fail on a bad input.

Layout
======

Both levels were built from c8c985f with ``make rs_codec-final rs_codec-abstract edac_top-final
edac_top-congestion`` (PNR_THREADS=4). The outline is that of fa15198.

========================================= =================== ===================
Figure                                    fa15198             c8c985f (top 8c30505)
========================================= =================== ===================
partition cells after routing             70,136              69,105
partition setup at global route           -0.230 ns           -0.421 ns
partition global-route overflow           0                   63
partition final setup, x1.12              +0.132 ns           +0.034 ns
partition final hold, x0.88               +0.050 ns           +0.053 ns
top setup at global route                 +0.228 ns           +0.213 ns
top global-route overflow                 205                 1,127
top final setup, x1.12                    +0.306 ns           +0.110 ns
top final hold, x0.88                     +0.138 ns           +0.142 ns
========================================= =================== ===================

The one-line change moved the partition's placement, and with it the timing views that the top is
built on. Both global-route overflows are listed (``rs_codec_4_groute_overflow``,
``edac_top_4_groute_overflow``). The top's lies in the same columns of gcells beside both half
crossbars and at the bank mouths as before, more of it, and the detailed router closed both levels
with no marker. The cause of the rise was not looked into.

The reset-noise check then found two nets of the core reset, each behind a ``sg13g2_buf_8``
(``load_slew37199`` and ``load_slew37210``), that switching neighbours could flip on the top's final
layout, and its design repair resized both to ``sg13g2_buf_16``. The ECO's rounds had not seen them,
because they read the fast corner at 0.88 times the extracted capacitance. A design repair in the last
design-rule round found nothing either, and one after it on the same scaled extraction changed no cell.
Commit 8c30505 adds a round after the last design-rule round that repairs on the nominal extraction at
every corner, as the check does. On this build it resized the same two cells. Final setup and hold
stayed as they were, with 44 um2 more cell area and 6 fewer instances.

The project's checks
====================

======================================== =======================================================
Check                                    Result on the build of 8c30505
======================================== =======================================================
``flat-check``, func slow                setup +0.034 ns, hold +0.192 ns
``flat-check``, func fast                setup +2.024 ns, hold +0.097 ns
``flat-check``, shift slow and fast      setup +3.753 ns, hold +0.097 ns
``latency``                              7 edges for all 4 x 10 pairs
``scan-flush``, ``reset-x``              both levels pass
``rs_codec-check``, ``edac_top-check``   all pass but ``outline_area`` and ``outline_ratio``
                                         (open)
``reset-noise``                          no net at either level (two at the top before 8c30505)
``equivalence``                          both final netlists and the partition's synthesized
                                         one proved equal (exit 0); the partition's final one in
                                         164 s beside a layout run of the top, of its 300 s cut
======================================== =======================================================

Sign-off
========

The partition's run was made at commit 0bcfb65 on the build of c8c985f (``signoff run
signoff/rs_codec.toml -j 10 --record``), and the top's alone at commit 56deac4 on the build of 8c30505,
once the partition's had passed (``signoff run signoff/edac_top.toml -j 6 --record``):

.. code-block:: text

    PASS  bench        16 of 16 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 771 s
    PASS  drc          3 of 3 items passed, 998 s
    figures: ... power_mw=43.475 period_ns=6.667 setup_slack_ns=0.073057 hold_slack_ns=0.02699 ...
    SIGNOFF PASS rs_codec: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

    PASS  slack        42 of 42 items passed, 1018 s
    PASS  bench        16 of 16 items passed, 1708 s
    PASS  lvs          11 of 11 items passed, 3418 s
            note: black boxes, not checked inside: rs_codec (passed in .../signoff/rs_codec/report.json)
    PASS  ir           2 of 2 items passed, 4648 s
    PASS  mutants      2 of 2 items passed, 5454 s
    PASS  drc          3 of 3 items passed, 10451 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0252e+07 (at most 7e+06) [open: 10,252,156 um2 ...]
    figures: ... power_mw=254.39 period_ns=6.667 setup_slack_ns=0.10646 hold_slack_ns=0.14148 ...
    SIGNOFF OPEN edac_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

================================ ============================= =============================
Figure                           rs_codec                      edac_top
================================ ============================= =============================
verdict                          SIGNOFF PASS, 28 passed       SIGNOFF OPEN, 29 passed, die
                                                               area open
setup, slow corner               +0.073 ns                     +0.106 ns
hold                             +0.027 ns                     +0.141 ns
static IR drop                   0.089% (VDD)                  0.74% on VDD, 0.71% on VSS
lines, branches                  94.89%, 97.37%                96.69%, 98.39%
mutants caught, all and control  29 of 30, 19 of 20            28 of 30, 17 of 20
workload power                   43.5 mW                       254.4 mW
================================ ============================= =============================

The top's DRC ran to its end this time, with nothing beside the run but a picture job in its first
minutes, and found no error. Its single-core deck took about 143 minutes of the command's 180. The
partition's survivors (``gf_pkg.sv:153`` and ``timer[4]``) and the top's five are those of the build
of fa15198, ``write_lane.sv:93`` ``!held_go`` stuck at 1 among them, which no test catches.

The top's workload power reads 254.4 mW, near the 247.6 mW of c4040e2. The 81.5 mW of the run on the
build of fa15198 is not understood, and the drop of 0.22% read then was taken at that power. The cause
was not looked into.

CI rehearsal
============

A CI rehearsal (``.ci/run`` in a clean clone of e63b372 with an empty HOME), run after the top's
sign-off with nothing beside it, passed in 38 minutes 29 seconds. Every stage report of both levels and
the top's final DEF came out identical to the build above, the reset-noise check passed at both
levels, and the equivalence job proved all three netlists (exit 0). Later commits change only run
records, the README, pictures and ``runs/signoff.csv``.
