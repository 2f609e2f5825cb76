==============================
Coverage and surviving mutants
==============================

We ran the sign-off command's coverage and mutant checks at both levels, first with the benches of commit
c41024f and then after the bench changes below. Every run used 4 threads and its own output folder. The
bench changes touched no RTL; the later runs include the reset of host-out TDEST and TUSER (fdb19f9).

Results
=======

========================== ================ ================ ================ ================
Figure                     rs_codec before  rs_codec after   edac_top before  edac_top after
========================== ================ ================ ================ ================
lines                      94.61 %          94.61 %          92.20 %          95.14 %
branches                   96.33 %          96.67 %          89.88 % (fail)   96.32 %
mutants, all (bar 26/30)   29 of 30         30 of 30         27 of 30         30 of 30
mutants, control (14/20)   15 of 20         18 of 20         15 of 20         19 of 20
bench runs                 11               11               9                10
bench run time, all runs   about 6.1 s      7.1 s            about 6.1 s      10.8 to 12.0 s
========================== ================ ================ ================ ================

The before times are the unmutated reference runs of the mutant check, the after times the bench check's
``rtl_simulation_s`` (two runs of the top on a loaded machine). All are Verilator run times without the
build, well under the 40 s limit.

The top failed its branch bar by one branch::

    FAIL  coverage     2 of 3 items passed, 124 s
            fail branches: 89.883 % (at least 90), 462 of 514 covered

and now passes with 497 of 516. Most of the gain is partition logic that the top bench never reached,
because module instances count once at the top as well: the partition registers except CTRL, SCRUB_RATE and
the queue defaults, the counter clears, STATE, and the ring node's forwarding of a frame longer than four
bytes. The rest is the top's own: LEVEL at 255, the HIN_DROPS saturation with both streams dropping in
one cycle, and the cross link's skid entry.

No coverage exclusion was added. CI on commit 1f351e5 gave the same after figures at both levels.

Bench changes
=============

Partition, against the six survivors of the first CI sequence:

- ``read_lane.sv`` line 51 (captured credit not counted): the record run adds 64 pairs with pop credits
  returned 12 cycles late. A lane that has spent its 4 credits must pop in the cycle after its pulse.
- ``processed[4]`` stuck at 0: no run used the default 16-beat burst. The scrub run now ends with two
  16-beat bursts over a corrupted window.
- ``scrub_enable`` stuck at 1 in the start condition: the ring run sets and clears CTRL.scrub with two
  writes 21, 32 and 64 ring cycles apart and counts the core cycles between the two bytes 2. At 32 ring
  cycles (192 core cycles) the clear lands in the cycle of the third request, which must start no burst.
- ``ring_state == RING_IDLE`` stuck at 1 in ``accepted``: after a refused second command, byte 2 of the
  next packet must still hold the first write's data. The ring model also checks this echo after every
  completed write.

Top, against the eight survivors of our first mutant run:

- free-slot search of the flag store (bank 2, odd queue): exactly four flagged entries in queues 1 and 5
  must fill the index slots without overflow (overflow run).
- cross link skid enable: the new run ``+test=record_cross`` moves every channel's main queues to the
  other half, so every host-in push and record pop crosses the link.
- ``!aborted`` in the ring node's read data: in ``reset_cross`` a write ended by ERROR must leave byte 2
  at the data of the access before it, now also swept at ``u_codec0``.
- reset of a push ingress head's valid bit: ``reset_core`` reads LEVEL of queues 0 to 15 after each round
  and compares it with the queue model.
- the bank arbiter's request test: host-in 0 floods bank 8 with 300 dropped pushes while host-out 1 drains
  queue 17 over the link, which must still deliver (119 payloads in the 360 cycles of the flood).
- the drop counter's enable at bank 0: one foreign push to each of the 20 queues must count once in its
  DROPS.

Remaining survivors
===================

=========================================================== ==============================================
Survivor                                                    Reason
=========================================================== ==============================================
rs_codec: ``scrub_sequencer.sv`` line 110, ``timer[4]``     No effect at the ports. We stepped the timer
inverted                                                    for every SCRUB_RATE from 0 to 255 with and
                                                            without the inversion: the expiries fall in
                                                            the same cycles. The timer reloads while
                                                            CTRL.scrub is clear, and CTRL resets to 0.
rs_codec: ``scrub_sequencer.sv`` line 221, ``counting``     No effect at the ports. ``decoded`` equals
stuck at 1 in ``collect``                                   the burst length from COLLECT to FINISH, and
                                                            STOP clears the mask and the count before the
                                                            next use. Only a stray scrub beat in IDLE,
                                                            which the sequencer contract forbids, moves
                                                            them.
edac_top: ``ring_node.sv`` line 237, ``core_stage``         No effect at the ports. The ring side holds
inverted as the load condition of ``reg_addr``,             address, data and direction stable from the
``reg_wdata`` and ``reg_write``                             request until the acknowledge, so the fields
                                                            loaded in any cycle before ``reg_access`` are
                                                            the same.
=========================================================== ==============================================

Survivors of the release run
----------------------------

The mutant check of the release run (commit 60e60a5) left four survivors at each level. Three of them are
the rows above: ``timer[4]``, ``counting`` in ``counting && beat_out``, and ``core_stage``. For each of the
others we sharpened a check or found the reason below. We applied each of them by hand to a copy of the
RTL and ran the bench on it, with and without the mutation, except the one in ``gf_pkg.sv``. That one
rests on the reasoning in its row and on one lemma proved by a SAT run on the key solver's next-state
logic. The run's scripts were kept outside the project, and a SAT run on the whole decision with the
flags left free did not finish within its time limit.

=========================================================== ==============================================
Survivor                                                    Test or reason
=========================================================== ==============================================
rs_codec: ``write_lane.sv`` line 168, ``push`` stuck at 1   The partition bench's bank model now checks in
as the load condition of ``bank_wr_data`` (lane 0)          every cycle that a write lane without a push
                                                            holds ``bank_wr_queue``, ``bank_wr_data`` and
                                                            ``bank_wr_flag``, and that a read lane without
                                                            a pop holds ``bank_rd_queue``. With the
                                                            mutation 11 of the 12 runs fail (``write lane
                                                            0 changed its push fields without
                                                            bank_wr_valid``). Only ``record`` passes.
rs_codec: ``gf_pkg.sv`` line 153, the update of             No effect at the ports. The mutation changes
``seen_two`` inverted in ``error_selection``                only the low-end two-below flags, which reach
                                                            the decision through ``at_least[2]`` alone.
                                                            That bit needs three roots of sigma, and the
                                                            decision reads it only at ``bm_length`` 2. A
                                                            SAT run on the key solver's next-state logic
                                                            proved that length 2 never comes with a zero
                                                            sigma (the same run at length 3 finds one).
                                                            A nonzero sigma of degree 2 or less has at
                                                            most two roots among the 20 distinct Chien
                                                            points.
edac_top: ``read_lane.sv`` line 67, ``bank_rd_valid`` of    No effect at the top's ports. Without its
``u_codec0`` read lane 1 never reset                        reset the flop loads ``pop`` at every edge,
                                                            and ``pop`` is 0 while the partition's core
                                                            reset is low. Both clocks run during a reset,
                                                            so the flop differs only from the fall of
                                                            ``rst_n`` to the next clock edge. Its only
                                                            load, the pop ingress of requester 9 in the
                                                            west half, is reset by the same ``rst_n`` in
                                                            that time and released at the same edge as
                                                            the partition. In ``reset_core`` the mutated
                                                            flop was high as ``rst_n`` fell and at the
                                                            next edge, and every run passed.
edac_top: ``xbar_half.sv`` line 251, the test               No west write lane ever pushed far. The run
``pending != FLIGHT`` stuck at 0 in the west                ``record_cross`` now ends with far playback:
``send_candidate``                                          each channel plays back 64 beats into the
                                                            other half's queues that it recorded from,
                                                            and host-out drains them in order. With the
                                                            mutation at any of the four west write lanes
                                                            the run fails (``playback stalled, accepted
                                                            6/64``).
edac_top: ``xbar_half.sv`` line 224, ``pending == v``       The mutation allows only three far pushes of
inverted at v = 3 in the east host-in's                     host-in 1 in flight where the queue has room
``room_ok``                                                 for four. The run ``host_rate`` now ends with
                                                            each host-in stream filling the other half's
                                                            first pair of queues at one beat per cycle,
                                                            which needs all four. With the mutation
                                                            host-in 1 misses 78 cycles and the run fails.
=========================================================== ==============================================

The two runs grew from 5173 to 6851 cycles (``host_rate``) and from 9191 to 12354 (``record_cross``),
well within the bench's time limit.

Cross-link sharing
==================

The east send arbiter's survivor (``xbar_arbiter.sv`` line 25, ``after_last[5]`` inverted) was not
equivalent. The mutation changes only the rivalry of request 2 (channel 3's write lane 0) against
request 5 (channel 2's read lane 0). After a pop's grant the two block each other, the sender offers a
request that names no bank, and the cross link stalls for good. After a grant of push 2, 3 or 4 both
can be granted in one cycle. No earlier run let channel 3's write lanes push far while channel 2's read
lanes popped far.

The run ``+test=link_share`` does exactly that. Channel 3 plays back 128 beats into channel 1's main
queues, and channel 2 records 64 pairs from channel 0's, starting on empty queues. It checks that every
beat and pair passes once, that at least half the pairs leave while the pushes run, and that the queues
end empty. With the mutation applied by hand it fails (``61 payloads of queue 0 never left``), and the
mutant check then caught 30 of 30 mutants, 19 of 20 of the control draw, in 477 s. The bound of half the
pairs is our choice, looser than a strict round robin, and the same mutation in the west sender is
outside the draw and is not exercised by this run.

Findings
========

- With HOUT1_QA and HOUT1_QB both set to queue 17, host-out 1 delivered 4 of 128 entry pairs of a
  256-entry queue swapped. The egress pops into the side that has room and leaves the sides alternately,
  which keeps the order of each of two different queues but not the order of one queue that is named
  twice. The plan already required different queues, and the interface note now states the rule at the
  host-out stream. The queues run empties that queue with a core reset instead.
- ``ring_partial`` in the top bench counted cut packets but was never checked. The ring run now expects
  exactly one, from its frame of seven bytes.

The mutant check of a clean-clone CI rehearsal on commit 436bfcd, which carries these bench changes,
caught 29 of 30 and 18 of 20 of the control draw in the partition, and 29 of 30 and 19 of 20 at the top.
The three survivors that got a sharper check were caught. What survived were ``gf_pkg.sv`` line 153,
``scrub_sequencer.sv`` lines 110 and 221, ``read_lane.sv`` line 67 and ``ring_node.sv`` line 237, each
with its reason above. Coverage in that run: partition lines 94.63% and branches 96.85%, top lines
95.19% and branches 96.44%. Every bench run passed at both levels.

Not run here: gate-level simulation, and mutant draws with other seeds.
