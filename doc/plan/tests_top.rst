Top testbench
=============

The top testbench ``tb/edac_top_tb.sv`` drives ``edac_top`` through its ports only. It stands for the
memory sequencer on the four channels, for the host on both streams and for the ring master, and it
checks every payload and beat that leaves the design against the reference model's vectors in
``tests/cases``. The design stands once, as ``dut``, with its default parameters. The bench reads the
vector files and writes none.

Each run builds the same bench and selects its case with ``+test``. Signoff appends
``+period_ns=6.667``, which sets ``clk``. ``ring_clk`` runs at 40 ns in every run, with a start phase
drawn from ``+seed``, so the two clocks keep no fixed relation between runs.

How the bench checks
--------------------

The bench keeps its own copy of every configuration register that it writes over the ring, and a model
of the 20 queues. The queue model follows the specification's rules for producers, consumers, drops and
flagged entries, and names an entry by its push order, so it needs no view of the bank indices.

- Device in: playback beats are taken from the decode vectors. When a beat is accepted, the expected
  payload of lane l is queued for the channel's main queue of lane l, flagged when the vector marks that
  codeword uncorrectable. A beat that has been offered stays offered until it is accepted, also across a
  reset.
- Host-out: every payload must name the queue that the alternation expects (QA, then QB), come from a queue
  that this stream consumes, and equal the head of that queue. TUSER must equal the flag that the queue
  model gives for the entry.
- Device out: a record beat must equal the encoding of the heads of the channel's two main queues. The
  bench encoder is held to every encode vector at the start of each run, so a record beat is checked
  against the encode vectors.
- Order: a host-out payload or record beat that does not match the head is reported as a repeat of the
  one before it, as an entry taken from further down the queue, or as wrong data, so that a lost, repeated
  or reordered payload reads differently from a corrupted one.
- Scrub: the bench keeps a 64-beat memory image per channel, filled from the decode vectors. It answers
  each read burst with the image's beats and the erase sets of their vectors. A rewrite command must name
  a beat of the open burst that the vectors mark corrected in some codeword and uncorrectable in none, in
  rising address order, and its device-out beat must equal the encoding of that beat's expected payload.
  The image then holds the rewritten beat. Every burst must close with exactly one command with ``last``
  (the last rewrite, or a zero-beat close at the burst's first address), read bursts follow the scrub
  window, and no record beat may leave between a read burst and the acceptance of its last rewrite beat.
  A read burst may be offered only when every beat of the burst before it has been taken and, at one
  lane, 11 cycles or more after the last device-in beat was taken. The offer after a withdrawal (a read
  refused in one cycle and a playback beat taken in the next) is held to the same rules, and every read
  offered after a refusal must carry the refused address and length.
- Counters: CORRECTED, UNCORR, BURSTS, REWRITES and EMPTY of every partition are compared with the counts
  that the bench kept, saturated at 255.
- Resets: while ``rst_n`` is low, ``chC_rx_ready``, ``chC_tx_valid``, ``chC_cmd_valid``,
  ``hostH_in_tready`` and ``hostH_out_tvalid`` must be low in every cycle. While ``ring_rst_n`` is low,
  ``ring_out_frame`` must be low. When the bench sees ``rst_n`` low it empties its queue model, returns its
  register copy to the reset values and ends every open scrub burst, as the sequencer contract asks.
- Ring: every reply must carry the op and the hop count less five, the address unchanged, and zero in the
  upper status bits. A packet to a hop beyond the last node must come back with bytes 2 and 3 unchanged. An
  access has ended when DONE or ERROR is set. A completed write must return the value it carried in byte 2,
  and a write that ends with ERROR is not taken into the register copy and leaves byte 2 at the data of the
  access before it.

A run passes when it ends with ``BENCH PASS``. Any mismatch prints ``ERROR`` with the time and the run
ends with ``BENCH FAIL``. A watchdog ends a run that stalls.

Runs
----

Sign-off runs the bench twelve times, once for each run below.

============================= ======================================================================================= ==================
Plusargs                      What it checks                                                                          Covers
============================= ======================================================================================= ==================
``+test=workload``            Main queues split at 240 entries and host-out disabled over the ring. 224 beats on      ``FIGURE``, power,
                              all four channels at once, rx valid held high. Then the read lanes are made the         DR15
                              consumers of the main queues and record runs on all four channels with tx_ready
                              held high, until the same 224 payload pairs per channel have left on device-out.
                              Prints ``FIGURE channel_beat_rate_pct`` (section Verification) and fails below 50.
                              Every main queue must end empty.
``+test=playback``            Playback of 100 beats on every channel with random gaps, scrub of a                     DR1, DR2, DR3,
                              64-beat window on all four channels at SCRUB_RATE 0, tx_ready low about                 DR5, DR7, DR8,
                              30 % of the time in runs of 1 to 16 cycles, host-out tready low about 40 %              S1
                              of the time in runs of 1 to 24 cycles. Three f = 5 beats per channel. Two
                              full passes of the window: each corrected beat rewritten once, none other,
                              the second pass closing every burst with a zero-beat write. No host-out
                              payload may be lost, repeated or reordered. Counters compared at the end.
                              Then channel 0 alone, with host-out 0 draining its main queues and 4-beat bursts at     SQ1, SQ6, SQ7
                              SCRUB_RATE 0, meets a handover-first sequencer, which raises cmd_ready only without a
                              playback beat on offer. In *command wait* it starts no new playback beat while a
                              command waits and sends playback right after each burst's beats (300 beats). In
                              *unbroken handover* it offers the next beat in the cycle after each transfer (600
                              beats), and playback must keep at least 40 beats per 100 cycles (44 measured, host-out
                              pops share the banks). In both, every beat must be taken, bursts must close after the
                              playback and every payload must leave host-out 0 in order. In *withdrawn after clear*
                              the same sequencer, first on channel 0 and then on channel 2 with host-out 1, sends 600
                              clean beats with no new beat while a command is offered or refused and not yet
                              accepted. After two bursts host-out stops until both main queues hold 128 entries and
                              device-in has stopped for 300 cycles with a beat offered. CTRL.scrub is then cleared
                              and host-out resumes. The read command offered once the queues drain must be withdrawn,
                              offered again with the same address and length and accepted, and its burst must close.
                              STATE must then read 0 and no other read may be offered in the next 320 cycles. Every
                              beat must be taken and every payload must leave host-out in order.
``+test=record``              Host-in feeds the main queues, whose consumers are set to the read                      DR3, S2, S3
                              lanes, and 64 pairs per channel leave on device-out with tx_ready low
                              about 40 % of the time in runs of 1 to 16 cycles and host-in tvalid at
                              70 %. Scrub runs at the same time at SCRUB_RATE 1. No record beat may be
                              lost, repeated or reordered. Host-out, no longer a consumer, must stay
                              silent.
                              Then channel 2 records its own playback from main queues of 8 entries, with SCRUB_BEATS SQ2
                              8 at SCRUB_RATE 1 and tx_ready high about half of the time, and the sequencer keeps the
                              offered beat when it accepts a read burst. All 600 beats must be taken and recorded in
                              order, and bursts must go on closing.
``+test=record_cross``        The record case with every channel's main queues moved to the                           cross link
                              main queues of the channel in the other half, so every push of
                              host-in and every record pop crosses the link while scrub runs
                              in the own half. Host-in starts after record is enabled, so far
                              pushes and far pops meet at the send arbiters. Last each channel
                              plays back 64 beats into the queues that it recorded from, so
                              every write lane pushes across the link, and host-out drains them.
                              Then the own-record case of channel 2 with the default split, tx_ready high about 5 %   SQ2
                              of the time and SCRUB_RATE 3: 200 beats with a sequencer that takes back the offered
                              beat at a read burst's acceptance, then 600 beats with one that keeps it.
``+test=link_share``          Channel 3 plays back 128 beats into channel 1's main queues while                       cross link, DR16
                              channel 2 records 64 pairs from channel 0's, so channel 3's write
                              lanes and channel 2's read lanes share the east sender, and record
                              starts on empty queues. Every beat and pair must pass exactly once,
                              at least half the pairs while the pushes run, and the four queues
                              must end empty. Then channel 2 pops 64 more pairs from the far queues
                              while channel 3's playback, host-in 1 and host-out 1 (600 beats
                              through queues 16 and 17 of bank 8) keep the cross link busy. Both
                              other flows must still be running when the far pops end, every pair
                              must leave once and in order, and two scrub bursts of channel 2 must
                              then close, so both read lanes are idle again.
``+test=host_rate``           Host-in 0 and 1 each fill two queues of their own half with 240 beats                   host stream
                              at one beat per cycle. Host-out h then drains them with tready held                     buffers
                              high while host-in fills two more, and last each host-out drains the
                              other half's second pair over the cross link. Last each host-in
                              fills the other half's first pair at one beat per cycle, which
                              needs four far pushes in flight, and host-out drains it. Between
                              the first and the last transfer of a burst any cycle without a
                              transfer on a stream fails, and every payload is checked in order.
``+test=overflow``            Six f = 5 beats among 16 in channel 0's queues with host-out off.                       DR8, S5
                              FLAGS reads four indices and the sticky bit. Clearing the bit over
                              the ring changes no flag: the first ten payloads of each queue (up
                              to the newest unindexed flagged entry) leave with TUSER, the rest
                              without. Then three flagged among eight leave with TUSER on exactly
                              those. Then exactly four flagged entries in each of the odd queues
                              1 and 5 fill the index slots without overflow.
``+test=queues``              Reset values of every PRODUCER, CONSUMER, SPLIT and HOUT register.                      queue rules
                              Queue 16 split to four entries makes host-in wait (tready low, LEVEL
                              4). Host-out 1, not the consumer, pops and gets nothing, and LEVEL
                              is unchanged. The consumer drains and host-in goes on. A push by a
                              foreign producer and a TDEST of 25 are dropped and counted (DROPS,
                              HIN_DROPS, cleared by a write), and one foreign push to each of the
                              20 queues counts once in its DROPS. 130 pairs in queues 17 and 19
                              show the moved split points, while host-in 0 floods bank 8 with
                              300 dropped pushes and host-out 1 must still drain queue 17 over
                              the link (round robin). Foreign pushes over the link meet the
                              producer and consumer of queue 16 at bank 8, DROPS[16] and
                              HIN_DROPS (both streams dropping together) saturate at 255, and
                              SPLIT 0 gives queue 17 all 256 entries with LEVEL at 255 until a
                              core reset empties it.
``+test=ring``                Reset values read from every node, writes that reach their own node                     ring rules
                              only, hops 5 to 15 that address nothing, unlisted addresses, two
                              patterns in every partition register of ``u_codec2`` and its
                              counters cleared by a write, a frame of seven bytes whose bytes after
                              the fourth pass every node unchanged, a command one cycle behind a
                              pending one refused at every node, and every access to every node
                              ending with ERROR while ``rst_n`` is low.
``+test=reset_core``          Three rounds of full traffic with scrub running and host-in active,                     resets, DR5
                              each cut by ``rst_n`` alone: 200 ns in the first round, longer in
                              the others, with ring accesses ending in ERROR during the second.
                              Held beats are taken in the first ready cycle after the reset, the
                              held host-in beat is dropped for want of a producer, registers
                              read their reset values, and LEVEL of queues 0 to 15 equals the
                              queue model after each round, so no request held across the reset
                              reaches a queue.
``+test=reset_ring``          ``ring_rst_n`` alone for 200 ns in the middle of a packet while                         resets
                              playback goes on: the core keeps its registers and its traffic, and
                              the first packet at the earliest ring cycle after the reset is
                              answered. Then both resets together for 200 ns from a random state,
                              and ``ring_rst_n`` alone once more at its minimum length.
``+test=reset_cross``         ``rst_n`` for 200 ns asserted in each core cycle from 40 cycles                         resets
                              before to 50 cycles after a ring write reaches its node (top node,
                              ``u_codec0`` and ``u_codec3``), so the reset starts and ends in every cycle of
                              the handshake. Then ``ring_rst_n`` for 200 ns in each of 14 ring
                              cycles of a write. The cut access must end, an access that ended
                              in ERROR must leave no effect, and the next command at the earliest
                              cycle is not refused.
============================= ======================================================================================= ==================

The runs have not been timed at one lane. Together they must stay under 40 s.

Latency bench
-------------

``tb/latency_tb.sv`` drives the same ports with the same ring and host tasks, and watches the bank port
of each partition through the hierarchy. For every partition and bank it points the partition's main
queue of lane 0 at queue 2b and that of lane 1 at a queue in another bank of its own half, fills both
through host-in 0 with host-out disabled, and turns record on. No other requester is active, so the pops
meet no contention at a bank or on the cross link. Each pop is matched to its response in issue order. The
latency in clock edges is the number of cycles from ``bank_rd_valid`` seen to ``bank_rsp_valid`` seen,
plus one, which counts from the launch of the request at the partition's output register to the capture
of the response at its input register. The bench prints the 4 x 10 table of worst cases and
``LATENCY PASS`` when every entry is at most 7, as the requirements ask.
