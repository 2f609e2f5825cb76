===========
CI sequence
===========

We ran ``.ci/run`` on a clean clone of commit 1f351e5 with an empty HOME. The whole sequence took 16 min
15 s on 4 threads a run and ended with exit 0. It builds the partition through detailed routing, fill and
GDS, and the top through placement and global route.

=================================== ============================================================
Step                                Result
=================================== ============================================================
model check                         0 mismatches against brute-force decoding
partition bench (11 runs)           15 of 15 items passed, beat rate 100
partition coverage                  lines 94.61 %, branches 96.67 % (290 of 300)
partition mutants                   30 of 30, control 18 of 20 (146 s)
top bench (10 runs)                 14 of 14 items passed, beat rate 100
top coverage                        lines 95.14 %, branches 96.32 % (497 of 516)
top mutants                         29 of 30, control 19 of 20 (491 s)
latency bench                       LATENCY PASS, 7 edges for all 40 pairs
partition placed                    WNS -0.133 ns, TNS -1.309 ns, hold +0.090 ns
partition routed                    WNS +0.232 ns, hold +0.051 ns, router DRC 0, unrouted 0
partition final, extracted          WNS +1.002 ns, hold -0.000 ns (the flow's own extraction)
top placed                          WNS +0.246 ns, TNS 0, hold -0.292 ns
top global route                    WNS -1.741 ns, hold -0.289 ns, overflow 699,175
early sign-off, both levels         SIGNOFF PARTIAL (lock N/A without the locked copy; sdc,
                                    constrained and exceptions passed)
stage checks                        every figure at or above zero, or pending
layout checks, both levels          every item passed
scan flush, both levels             SCAN FLUSH PASS on ``final.v`` and ``4_groute.v``
reset state, both levels            RESET X PASS
equivalence, both levels            EQUIVALENT, exit 0 (scan_en and test_mode held at 0)
=================================== ============================================================

The partition's ``final.def`` from this clone has the same SHA-256 as the one that passed the full
sign-off. The remaining mutant survivors and their reasons are in the coverage record (*Coverage and
surviving mutants*).

The stage check was seen to fail on a report with a negative slack and no pending row, and on reports
with three router DRC markers and with two unrouted nets. The layout check was seen to fail on a DEF with
one SRAM flipped and on one with two south pins swapped.

Not run in CI: the top's clock tree, detailed routing and GDS, flat timing and the full sign-off runs,
which take longer than the CI budget (*First full sign-off of rs_codec*, *Top clock tree and flat timing
trial*).
Rehearsal after release 1.0
===========================

We ran ``.ci/run`` on a clean clone of commit 436bfcd, with an empty HOME and an empty build folder. It
took 21 min 37 s and ended with exit 0. Function checks with the new benches: bench 16 of 16 at each
level, coverage and mutants as in the coverage record (section Survivors of the release run). Both final
DEFs have the MD5 sums of the release run (``0da3718b...`` top, ``4ab55ada...`` partition). The
partition's equivalence printed LISTED (no answer, exit 2) and the top's EQUIVALENT (exit 0).

Rehearsal of the build of 333b60b
=================================

We ran ``.ci/run`` on a clean clone of commit 22e8161 (the design of 333b60b with its records), with an
empty HOME and an empty build folder. It took 17 min 18 s and ended with exit 0. The final DEFs have the
MD5 sums of the signed-off build (``9c8736c2...`` top, ``4ab55ada...`` partition, the latter that of
release 1.0). The stage checks now include the partition's global route (setup -0.457 ns and overflow
13, both listed), and the top's read overflow 267. Both equivalence checks printed EQUIVALENT (exit 0),
the partition's in 35 s on 2 threads.
