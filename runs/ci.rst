=======================
First full CI sequence
=======================

We ran ``.ci/run`` on a clean clone of commit 080847a with an empty HOME. The whole sequence took 422 s
on 4 threads a run, and ended with exit 0. Mutant runs were measured apart, on the same RTL and benches.

=================================== ============================================================
Step                                Result
=================================== ============================================================
model check                         0 mismatches against brute-force decoding
partition bench (11 runs)           15 of 15 items passed, beat rate 100
top bench (9 runs)                  13 of 13 items passed, beat rate 100
partition mutants                   2 of 2 items passed, 111 s, 6 survivors
top mutants                         2 of 2 items passed, 428 s, 8 survivors
latency bench                       LATENCY PASS, 7 edges for all 40 pairs
partition placed                    WNS -0.132 ns, TNS -1.457 ns, hold +0.049 ns
top placed                          WNS -1.653 ns, TNS -272.5 ns, hold -0.296 ns
top global route                    WNS -4.300 ns, overflow 311,638
early sign-off, both levels         SIGNOFF PARTIAL (lock N/A without the locked copy, sdc,
                                    constrained and exceptions passed)
layout checks, both levels          every item passed
equivalence, both levels            EQUIVALENT, exit 0 (scan_en and test_mode held at 0)
=================================== ============================================================

The stage check (``scripts/check_stage.py``) was seen to fail on a report with a negative slack and
no pending row, and the layout check on a DEF with one SRAM flipped and on one with two south pins
swapped.

Surviving mutants
=================

The bars were met, but these survivors still need better tests:

- partition: the read lane's registered credit (``read_lane.sv`` line 51), two scrub timer and
  counter bits, the scrub enable term of the start condition, the collect counter's enable, and the ring
  node's idle term of ``accepted``;
- top: a free-slot search bit of the flag store, one send-arbiter priority term, the cross link's skid
  enable, the ring node's abort and core-stage terms, the reset of a push ingress head's valid bit, the
  arbiter's request test, and the saturating drop counter's enable.

Not run here: coverage, gate-level simulation, clock tree at the top, detailed routing and every layout
and timing check of the full sign-off.
