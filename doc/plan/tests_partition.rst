Partition testbench
===================

The partition testbench drives one ``rs_codec`` through its ports, with its default parameters and
``chan_id`` 0 unless a case says otherwise. It stands for the three neighbours of the partition: the top
on the bank port, the memory sequencer on the device and command ports, and the ring master. The design
stands once, as ``dut``. Every payload that the partition pushes toward the banks and every beat that it
sends on device-out is checked against the reference model's vectors in ``tests/cases``. The bench reads
those files and writes none.

============================================ ================================================================
File                                         Contents
============================================ ================================================================
``tb/rs_codec_tb.sv``                        clocks, resets, the design, the checker and the cases
``tb/rs_codec_bank_model.sv``                the top's side of the bank port
``tb/rs_codec_sequencer_model.sv``           memory sequencer: device-in, device-out, commands, memory image
``tb/rs_codec_ring_model.sv``                ring driver and monitor, register accesses
``tb/rs_codec_tb_pkg.sv``                    beat records, random source, GF(2^8) and the encoder
============================================ ================================================================

Each run selects its case with ``+test`` and its random draws with ``+seed``. Sign-off appends
``+period_ns=6.667``, which sets ``clk``. ``ring_clk`` runs at 40 ns in every run. The models change the
design's inputs 0.5 ns after a clock edge, because flops on gated clocks would otherwise see a new input
at the edge that launched it.

Models
------

Bank port. We keep the queues as the top does: 20 queues with producer, consumer and capacity, each bank
serving one access per cycle and arbitrating round robin among its requesters (two write lanes, two read
lanes, host-in and host-out). A request is taken into the lane's ingress buffer at the edge after the
partition launched it, and the bank serves it at the following edge at the earliest. The credit pulse
leaves in that same cycle. A pop's response reaches the port 6 cycles after ``bank_rd_valid`` rose, and
later when a bank is busy. A push to a full queue waits in its ingress buffer and blocks the pushes behind
it. A pop from an empty queue, or by a lane that is not the queue's consumer, gets an empty response. Some
cases add random busy cycles at every bank, random credit delays and random response delays. The host
side pushes record payloads into the main queues, or finds them queued before the run, and drains queues
at a set rate. A case can also loop the main queues back, so that the partition's read lanes pop the
payloads that its write lanes pushed.

Memory sequencer. Device-in beats are offered from a list and stay offered until accepted, also across
a reset. After a read burst is accepted, the next playback beat waits until every beat of that burst has
been taken. Two settings give a handover-first sequencer: ``ch_cmd_ready`` is high only in cycles
without a playback beat on offer, and, unless the playback is unbroken, no new playback beat is started
while a command is offered or refused and not yet accepted. Read bursts are answered from a memory image, each beat with its erase flags. Commands and
device-out beats are executed in acceptance order from a buffer of a set depth, and ``ch_tx_ready``
follows that buffer's free space, with random drops on top. A drop lasts one cycle, or, where a case sets
a run length, ready keeps each drawn level for 1 to that many cycles. When a case asks for it, a record beat that
reaches execution while a scrub burst is open is held until the burst closes and keeps its buffer entry,
which is the case in which record beats could block the rewrite. On ``rst_n`` the sequencer ends the open
burst and drops the rest of its read data.

Ring. One process sends every packet, four bytes with ``frame`` high and at least one idle cycle between
packets, and matches the packet that leaves the node. An access is a command packet followed by status
packets until DONE or ERROR is set.

How the bench checks
--------------------

- Pushes: when a device-in beat is accepted, the expected push of each lane is queued: the vector's
  payload for that codeword, the main or scrub queue that the registers name, and for playback the
  vector's uncorrectable flag. Main-queue pushes must follow transfer order, and so must scrub-queue
  pushes. At the end of a run no expected push may be left.
- Held playback: a scrub push may go ahead of one playback push of its lane only, the playback beat taken
  after its own burst's read command was accepted. That payload must then be pushed after every scrub
  push of the burst, and at least two cycles after the credit of the last one on each lane. A playback
  push never goes ahead of a scrub push. Each run prints how many scrub pushes went ahead of a held
  payload.
- Read command withdrawal: a read command offered and refused in one cycle, followed by a playback beat
  taken in the next, is a withdrawal. The command must not be offered in the cycle after, and no beat may
  be taken in a cycle in which a read command is offered. In the handover phases, once a withdrawal has
  happened and until the sequencer offers no beat for a cycle, ``ch_rx_ready`` must not stay low for two
  cycles in a row while a beat is offered.
  Every read command offered after a refusal must carry the refused command's address and length.
- Credits: a lane's ingress buffer must never hold more than 2 requests. A pop of a queue must not be issued
  while a push of the same lane to that queue still waits in the ingress buffer (DR6), except on a
  looped-back queue. Where a case asks
  for it, a read lane that has spent its 2 credits must launch its next pop in the cycle after the one in
  which its credit pulse arrived, because the captured pulse is counted at once.
- Idle lanes: a write lane without ``bank_wr_valid`` must hold ``bank_wr_queue``, ``bank_wr_data`` and
  ``bank_wr_flag`` as they were in the cycle before, and a read lane without ``bank_rd_valid`` its
  ``bank_rd_queue`` (interface, section Bank port).
- Record: a device-out beat with ``scrub`` low must equal the encode vector of the next payload pair that
  the host pushed, or with looped-back queues the encoding of the next playback beat's payloads. Every
  pair must leave once and in order, and a beat that does not is named as a repeat of the beat before it,
  as a beat sent after later ones, as a beat sent ahead of earlier ones (which count as lost unless they
  follow), or as a corrupted beat. The bench's encoder is first held to all 458 encode vectors, and then
  predicts rewrites.
- Scrub: a read burst must have SCRUB_BEATS beats, follow the window (advance by the burst length, wrap at
  SCRUB_END to SCRUB_START) and start only after the previous burst closed. A rewrite must name a beat of
  the open burst that is corrected in some codeword and uncorrectable in none, in rising address order, and
  its device-out beat must equal the encoding of that beat's expected payload. Every burst closes with
  exactly one command with ``last``: the final rewrite, or a zero-beat close at the first beat. At the close
  every beat of the rewrite mask must have been rewritten, except after an empty response. No record beat
  may be accepted between a read burst and the acceptance of its last rewrite beat.
- Counters: CORRECTED and UNCORR are compared with the vectors' counts per chunk of about 100 beats, and
  saturate at 255 in the workload. BURSTS, REWRITES and EMPTY are compared with the sequencer's counts.
- Resets: while ``rst_n`` is low, ``ch_rx_ready``, ``ch_tx_valid``, ``ch_cmd_valid`` and both bank
  request valids must be low at every edge, and in the first two edges after it rises. While
  ``ring_rst_n`` is low, ``ring_out_frame`` must be low.
- Ring: a packet leaves the node exactly one ring cycle after it entered, with the hop field less one and
  the op unchanged. A packet for another node keeps bytes 1 to 3. The addressed node returns byte 1
  unchanged and zero in status bits 7 to 4. After a completed write, byte 2 of the next packet holds the
  value that the write carried.
- Assertions check the command fields and that no control output is unknown after reset.

A run passes when its last line is ``BENCH PASS``. A mismatch prints ``ERROR`` with the time and the run
ends with ``BENCH FAIL``. A watchdog ends a run at 3 ms of simulated time. ``+trace_from`` and
``+trace_to`` print the ports for a window of core cycles, for failure reports.

Runs
----

Sign-off runs the bench twelve times, once for each run and seed below.

======================== ============================================================================ ============
Plusargs                 What it does and checks                                                      Covers
======================== ============================================================================ ============
``+test=workload``       480 playback beats from the decode vectors with rx valid held high and the   beat rate,
                         queues never drained, then 224 record pairs queued in the main queues        DR15
                         before the record enable, with ``ch_tx_ready`` held high. Prints
                         ``FIGURE channel_beat_rate_pct`` (section Verification) and fails below
                         50. Counters saturate at 255, and a write clears.
``+test=decode``         Every decode vector (2070), with random gaps on rx valid, busy banks,        DR4, DR8, S1
(seeds 1 and 2)          late credits and main queues of 48 entries drained at a changing rate, so
                         rx_ready falls. This includes the exhaustive f = 3, e = 1 magnitude
                         sweeps, f = 1 with two errors, and the collapsed Forney syndromes (f = 0
                         with S = (S0, 0, 0, 0), f = 1 and f = 2). Then the failed-device mask in
                         each FAILED register, with the per-beat flag both set and clear.
``+test=record``         All 458 encode vectors as host payload pairs through the main queues, lane   DR3, S3
(seed 1)                 0 sometimes leading lane 1 by up to 80 cycles, a sequencer buffer of 4
                         beats executing 60 % of cycles, ``ch_tx_ready`` dropped in runs of 1 to 16
                         cycles about a quarter of the time, busy banks and late responses. No beat
                         may be lost, repeated, reordered or mispaired. Then 64 pairs with pop
                         credits returned 12 cycles late, so the credits bound the pops: every pop
                         after an exhausting credit pulse follows it by one cycle.
``+test=scrub``          Two passes at SCRUB_RATE 0 over a window of 8 bursts of 4 beats beside       DR1, DR5,
(seeds 1 and 2)          playback, with ``ch_tx_ready`` dropped in runs of 1 to 12 cycles: a clean    DR6, DR7
                         burst, an error in codeword B only, one uncorrectable and one corrected
                         beat, an uncorrectable burst, errors and erasures in both codewords, and
                         vectors. Then a corrected burst whose pushes wait behind a full playback
                         queue for 400 cycles (no scrub pop and no rewrite allowed meanwhile),
                         three resets after a read burst, at least one inside an open burst, and
                         bursts of the default 16 beats over a corrupted window. Three phases         SQ6, SQ7
                         follow, each from ``rst_n``, with 4-beat bursts at SCRUB_RATE 0.
                         *handover*: the handover-first sequencer sends 400 playback beats into
                         drained main queues, right after each burst's beats. Every beat must be
                         taken, at least four bursts must close and a withdrawal must occur.
                         *unbroken handover*: the same sequencer with unbroken playback, 600 beats
                         into deep undrained queues. Playback must keep 48 beats per 100 cycles or
                         more (49 is measured), a withdrawal must occur and two bursts must close
                         after the playback. *withdrawn after clear*: unbroken playback until a
                         withdrawal, then CTRL.scrub is cleared and one cycle without a beat lets the
                         flush run, so the next read offer is withdrawn. From then on the sequencer
                         starts no beat while a command is offered or refused and not yet accepted.
                         The withdrawn command must be offered again with the same address and length
                         and accepted once, its burst must close and all 1500 beats must be taken.
                         After 300 more cycles no other read may have been offered and STATE must
                         read 0.
``+test=review``         Record and scrub together at SCRUB_RATE 1, with a sequencer buffer of 2      S2, S3, S6
(seeds 1 and 2)          beats that holds record beats meeting an open burst. At SCRUB_RATE 0 the
                         bursts would starve record (the Moundou-EDAC interface, section Channel
                         flows). Then half a record pair across three scrub intervals (no scrub pop
                         until the pair completes), and SCRUB_Q1 set to a queue the lane may not
                         use, so the pops come back empty and the burst ends, then the right queue
                         and four bursts that must rewrite the right data.
``+test=ring``           Reset values for every ``chan_id``, two patterns and all ones in every       ring rules
                         writable register, SCRUB_BEATS limits, STATE and unlisted addresses,
                         packets for hops 1 to 15, status-only ops, a frame of seven bytes (bytes
                         after the fourth pass unchanged), a posted read, 8 pairs of commands one
                         idle cycle apart (the second is refused and changes neither a register
                         nor the data of the first), counters from a playback batch, STATE during
                         an open burst, and bursts 128 cycles apart at SCRUB_RATE 1. Then
                         CTRL.scrub set and cleared by two writes 21, 32 and 64 ring cycles apart
                         at SCRUB_RATE 0. The bench counts the core cycles between the edges that
                         take the two bytes 2, and expects a burst for each request that falls
                         64k cycles after the set and before the clear. At 32 ring cycles the
                         clear lands in the cycle of the third request, which must start nothing.
``+test=resets``         Three rounds from random traffic (playback, scrub, ring): ``rst_n`` alone    DR5, resets
(seeds 1 and 2)          for 200 ns with a packet to the node or past it, a beat held through the
                         reset and taken in the first ready cycle, ``ring_rst_n`` alone for 200 ns
                         with a packet cut by it and the first packet two ring cycles after it,
                         both together for 200 ns. Then a record flow across ``rst_n``, ``rst_n`` in
                         each of 64 core cycles from the start of a write handshake, and
                         ``ring_rst_n`` at 28 quarter ring cycles of one. Each access must end with
                         DONE or ERROR, take effect at most once, and leave the node working.
``+test=stalls``         The main queues loop back, with the read lanes as their consumers, so 500    DR3, DR15
(seed 1)                 playback beats come back as record beats while scrub runs at SCRUB_RATE 1
                         over a corrupted window. ``ch_tx_ready`` is dropped in runs of 1 to 40
                         cycles nearly half of the time, beside busy banks, late credits and
                         responses, command ready dropped and a sequencer buffer of 4 beats. Every
                         playback beat must leave device-out once and in order, so no return
                         entry is lost or overwritten. At least four bursts must close, and ready
                         must stay low for 20 cycles or more at least once, long enough to fill a     SQ2
                         return buffer. Then, from ``rst_n``, *own record*: main queues of 8
                         entries that record empties, SCRUB_BEATS 8 at SCRUB_RATE 1, ``ch_tx_ready``
                         at 50 % and command ready high, so the read burst is accepted with a beat
                         offered. All 600 beats must be taken and recorded in order, at least four
                         bursts must close, and scrub pushes must pass a held payload.
======================== ============================================================================ ============

``+test=handover`` and ``+test=own_record`` run those phases alone. ``+test=flush`` offers 600
playback beats back to back into drained main queues with 4-beat bursts at SCRUB_RATE 0, and ``make
bench-lanes`` runs it with the partition built at LANES = 2.

The runs have not been timed at one lane. Together they must stay under 40 s. DR2 (four channels in
playback with scrub running), DR16 (far pops beside a held cross link) and the flagged-entry part of DR8
beyond the push flag need the top, and its testbench covers them.

Limits
------

- The flag of a push to a scrub queue is not checked, because the specification names it only for
  playback pushes.
- The bench does not check the spacing of read bursts under traffic, only without other traffic at
  SCRUB_RATE 1.
- With the bank's credit returned in the cycle that the bank takes a push, the credit loop is as short as
  the top can make it. The real top can return it later, which the random credit delays cover for
  correctness but not for the beat rate.
