======================
Moundou-EDAC interface
======================

This note specifies what is seen at the ports and registers of the two levels, ``edac_top`` and the
partition ``rs_codec``. Times are in core clock cycles (``clk``, 6.667 ns) unless a ring cycle
(``ring_clk``, 40 ns) is named. All ports are synchronous to ``clk`` except the ring ports, which are
synchronous to ``ring_clk``, and the two resets.

Top ports
=========

``C`` is 0 to 3 and ``H`` is 0 or 1.

=========================== ========= ====== ===============================================================
Port                        Dir       Width  Meaning
=========================== ========= ====== ===============================================================
``clk``                     in        1      core clock, 150 MHz
``rst_n``                   in        1      core reset, active low, asynchronous assert
``ring_clk``                in        1      register ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``              in        1      ring reset, active low, asynchronous assert
``chC_rx_valid``            in        1      device-in beat valid
``chC_rx_ready``            out       1      device-in beat accepted when high with valid
``chC_rx_data``             in        320    device-in beat, device ``d`` on bits [16d+15:16d]
``chC_rx_erase``            in        20     per-beat erasure flag of each device
``chC_rx_scrub``            in        1      beat answers a scrub read command
``chC_tx_valid``            out       1      device-out beat valid
``chC_tx_ready``            in        1      memory sequencer has buffer space
``chC_tx_data``             out       320    device-out beat, same layout as ``chC_rx_data``
``chC_tx_scrub``            out       1      beat is a scrub rewrite
``chC_cmd_valid``           out       1      scrub command valid
``chC_cmd_ready``           in        1      scrub command accepted when high with valid
``chC_cmd_write``           out       1      0 read burst, 1 write
``chC_cmd_last``            out       1      closing command of a scrub burst
``chC_cmd_addr``            out       24     beat address in the channel
``chC_cmd_beats``           out       5      beats of the command (0 to 16)
``hostH_in_tvalid``         in        1      AXI4-Stream
``hostH_in_tready``         out       1      AXI4-Stream
``hostH_in_tdata``          in        128    payload, byte k is codeword byte k
``hostH_in_tdest``          in        5      destination queue (0 to 19)
``hostH_out_tvalid``        out       1      AXI4-Stream
``hostH_out_tready``        in        1      AXI4-Stream
``hostH_out_tdata``         out       128    payload
``hostH_out_tdest``         out       5      queue the payload was popped from
``hostH_out_tuser``         out       1      payload holds an uncorrectable codeword
``ring_in_data``            in        8      ring byte, from the previous node (west edge)
``ring_in_frame``           in        1      ring frame, high during a packet
``ring_out_data``           out       8      ring byte, to the next node (east edge)
``ring_out_frame``          out       1      ring frame
``scan_en``                 in        1      scan shift enable
``test_mode``               in        1      scan test mode (clock gates open, reset synchronizers bypassed)
``scan_in``                 in        9      scan chain inputs, chain 8 on ``ring_clk``
``scan_out``                out       9      scan chain outputs
=========================== ========= ====== ===============================================================

Partition ports
===============

The partition ``rs_codec`` has the device, command, ring and test ports of one channel under the
prefixes below, a bank port toward the top, and a channel number strap. The four copies are identical,
so every difference between channels comes from ``chan_id`` and from ring registers.

=============================== ====== ====== =====================================================================
Port                            Dir    Width  Meaning
=============================== ====== ====== =====================================================================
``clk``, ``rst_n``              in     1      as at the top
``ring_clk``, ``ring_rst_n``    in     1      as at the top
``chan_id``                     in     2      channel number, tied at the top; selects register defaults
``ch_rx_*``                     \-     \-     device-in port (``valid``, ``ready``, ``data``, ``erase``, ``scrub``)
``ch_tx_*``                     \-     \-     device-out port (``valid``, ``ready``, ``data``, ``scrub``)
``ch_cmd_*``                    \-     \-     scrub command port, as at the top
``bank_wr_valid``               out    2      push request, lane l on bit l
``bank_wr_queue``               out    10     destination queue, lane l on [5l+4:5l]
``bank_wr_data``                out    256    payload, lane l on [128l+127:128l]
``bank_wr_flag``                out    2      payload holds an uncorrectable codeword
``bank_wr_credit``              in     2      one push credit returned
``bank_rd_valid``               out    2      pop request
``bank_rd_queue``               out    10     queue to pop, lane l on [5l+4:5l]
``bank_rd_credit``              in     2      one pop credit returned
``bank_rsp_valid``              in     2      pop response, one for each pop, in order
``bank_rsp_empty``              in     2      the queue was empty, or the lane is not its consumer
``bank_rsp_data``               in     256    popped payload, lane l on [128l+127:128l]
``ring_in_data``                in     8      ring byte from the previous node (west edge)
``ring_in_frame``               in     1      ring frame from the previous node
``ring_out_data``               out    8      ring byte to the next node (east edge)
``ring_out_frame``              out    1      ring frame to the next node
``scan_en``, ``test_mode``      in     1      as at the top
``scan_in``, ``scan_out``       in/out 9      as at the top
=============================== ====== ====== =====================================================================

Every partition output is driven directly by a flop. Every input is captured by a flop with at most a
few gates before it: the erasure OR on ``ch_rx_erase``, the transfer test (valid and the ready register)
on ``ch_rx_valid``, and the return buffer's pointer and counts on ``bank_rsp_valid``. The ring ports,
which are registered in ``ring_clk``, and the scan ports are the exceptions.

Device ports
============

A device-in beat is transferred in a cycle where ``ch_rx_valid`` and ``ch_rx_ready`` are both high.
``ch_rx_valid`` may fall, and the offered beat change, without a transfer.
Beats with ``ch_rx_scrub`` low are playback beats. Beats with ``ch_rx_scrub`` high answer the last scrub
read command, in address order, exactly ``chC_cmd_beats`` of them. At one lane (the delivered build),
``ch_rx_ready`` is high at most every other cycle, so a channel takes at most one beat every two cycles, and it does so as long as the playback
and scrub queues accept pushes. The exceptions are the flush, record drain and read command of each scrub
burst, again after each withdrawal of that command (section Channel flows, step 1), and a playback beat
that waits behind a held one (step 2). None of them waits on the command port.

A device-out beat is transferred when ``ch_tx_valid`` and ``ch_tx_ready`` are both high. The partition registers
``ch_tx_ready`` before using it, so it sends at most one device-out beat every other cycle.
``ch_tx_valid`` can fall without a transfer, and a refused beat is offered again unchanged. Record beats have
``ch_tx_scrub`` low. Scrub rewrites have it high, and the k-th scrub beat after a scrub read command holds
the data of the k-th write command of that burst.

Scrub commands
==============

A command is transferred when ``ch_cmd_valid`` and ``ch_cmd_ready`` are both high. The partition registers ``ch_cmd_ready``
before using it, so it sends at most one command every other cycle. ``ch_cmd_valid`` can fall without a
transfer, and a refused command is offered again unchanged.

========================= ==============================================================================
Command                   Fields
========================= ==============================================================================
read burst                ``write`` 0, ``addr`` first beat, ``beats`` 1 to 16, ``last`` 0
rewrite of one beat       ``write`` 1, ``addr`` beat address, ``beats`` 1, ``last`` as in Channel flows
zero-beat close           ``write`` 1, ``addr`` first beat of the burst, ``beats`` 0, ``last`` 1
========================= ==============================================================================

Contract with the memory sequencer:

- It executes commands in order.
- From a read burst until the command with ``last`` it keeps every other write away from the burst's
  addresses. Every burst ends with exactly one command that has ``last`` set.
- It writes every record beat that it accepted before a read burst command before it executes that
  command. The partition sends no record beat between a read burst command and the acceptance of the
  burst's last rewrite beat, so record beats can never block a rewrite.
- After it accepts a read burst command, the only playback beat that it sends before the last beat of
  that burst is the one that it was offering in the cycle of the acceptance, if any. That beat stays
  offered until it is taken. The partition holds it until every beat of the burst has reached its scrub
  queue, and it has room for one such beat only, because record is stopped for the burst and may be the
  only consumer of the main queue.
- A refused command is offered again two cycles later, one cycle at a time, until it is accepted (a
  withdrawn read burst comes back after the flush, Channel flows, step 1), so ``ch_cmd_ready`` must be
  high in a cycle of an offer. A ready that follows the ``ch_cmd_valid`` of the cycle before never is.
- ``ch_tx_ready`` depends only on its own buffer space.
- Where a channel's main queues are emptied by record, or a scrub queue holds fewer entries than a
  burst, the sequencer does not make the acceptance of a burst's rewrite or zero-beat close wait on a
  device-in transfer. Record is stopped while a burst is open, so those main queues can fill, and a
  small scrub queue takes the burst's later pushes only as the pairs are handled. Either can stop
  device-in until the burst's commands are accepted.
- The ports of one channel never wait on those of another. A burst stops its channel's record, which can
  be the consumer of another channel's playback.
- It ends every open burst when ``rst_n`` is asserted, and it sends none of that burst's remaining beats.
  A scrub beat that arrives outside a burst would be popped by the next one.

Bank port
=========

Each partition has two write lanes and two read lanes toward the banks of the top. Lane 0 carries
codeword A, lane 1 codeword B. A lane's request fields (``bank_wr_queue``, ``bank_wr_data`` and
``bank_wr_flag`` of a write lane, ``bank_rd_queue`` of a read lane) change only in a cycle with a request
and hold their values between requests.

Write lanes use credits. After reset a partition holds 2 credits for each write lane. Each push
(``bank_wr_valid`` high) spends one. The top returns it with a one-cycle pulse on ``bank_wr_credit``
when the push leaves the lane's ingress buffer: when the bank takes it, or when it is dropped because
the lane is not the queue's producer. A push to a full queue stays in the ingress buffer, so its credit
returns only once the queue has room. Without contention the credit reaches the partition's input register 3 edges
after the partition's output register launched the push (edge 1 ingress buffer, edge 2 the bank takes the
push), so 2 credits sustain one push every two cycles, the most that a lane carries.

Read lanes use credits the same way (2 after reset, returned by ``bank_rd_credit``). A read lane issues a
pop only against a free entry of its return buffer, which has 5 entries. Every pop gets exactly one
response on ``bank_rsp_valid``, in issue order. The response is empty when the queue is empty or the lane
is not the queue's consumer.

Read latency
------------

Without contention a response reaches the partition a fixed 7 cycles after its request, for every
partition, lane and bank. Counted in clock edges, the partition's output register launches the request at
edge 0, and the partition's input register, an entry of the lane's return buffer, captures the response
at edge 7. Seen at the partition's ports, ``bank_rsp_valid`` rises 6 cycles after ``bank_rd_valid``
rises. Contention at a bank or on the cross link adds cycles, and responses of one lane still arrive in
issue order.

Requesters
----------

Every bank access comes from one of 20 requesters, numbered as below. These numbers are what the
producer and consumer registers hold.

=============== ===================================
Number          Requester
=============== ===================================
2c + l          channel c, write lane l
8 + 2c + l      channel c, read lane l
16 + h          host-in stream h
18 + h          host-out stream h
31              none
=============== ===================================

Queues and banks
================

Bank b (0 to 9) holds queues 2b and 2b+1. Each bank is two 256 x 64 SRAMs side by side, one 128-bit payload
an entry. Queue 2b uses entries 0 to SPLIT-1 and queue 2b+1 entries SPLIT to 255, where SPLIT is the bank's
split register. Banks 0, 2, 4, 6, 8 are in the west half with channels 0 and 1 and host stream 0. Banks
1, 3, 5, 7, 9 are in the east half with channels 2 and 3 and host stream 1.

A push from the queue's producer is written at the tail. A push from any other requester is dropped and
counted. A pop from the queue's consumer reads the head. A pop from any other requester, or from an empty
queue, gets an empty response and changes nothing. A push to a full queue waits in the lane's ingress
buffer until the queue has room.

A split of 0 leaves queue 2b without entries, so it is always both full and empty. Software must change a
bank's SPLIT only while both of its queues are empty, and a queue's PRODUCER or CONSUMER only while no
request of the old or new requester to that queue is in flight. Otherwise the outcome is undefined. A lane's scrub queue must be in a bank of the partition's own
half, because a far push returns its credit when it enters the cross link, before the far bank takes it,
and the scrub sequencer pops a scrub entry once the credit of its push has returned. SCRUB_Q[l] must have
write lane l of its channel as producer and read lane l as consumer, and at least one entry.

Each bank serves one access per cycle and arbitrates round robin among the requests that name it. The
order between a push and a pop of one queue in one cycle is decided by arbitration. A pop never returns
a payload whose push the bank has not yet taken.

Default configuration
---------------------

After reset each channel owns four queues, so the design runs without configuration. Host-out 0 drains
channel 0 and host-out 1 drains channel 2.

========== ============== =============== ============== ===============
Channel    Main, lane 0   Scrub, lane 0   Main, lane 1   Scrub, lane 1
========== ============== =============== ============== ===============
0          0 (bank 0)     1               4 (bank 2)     5
1          8 (bank 4)     9               12 (bank 6)    13
2          2 (bank 1)     3               6 (bank 3)     7
3          10 (bank 5)    11              14 (bank 7)    15
========== ============== =============== ============== ===============

The main queue of lane l has the channel's write lane l as producer and the host-out stream of its half
as consumer (playback). Its scrub queue has write lane l as producer and read lane l as consumer. Queues
16 to 19 have no producer and no consumer. Every split register is 128.

Flagged entries
---------------

A push carries a flag for a payload with an uncorrectable codeword. Each queue keeps the indices of up
to four flagged entries that are still queued. A flagged push takes a free index slot whenever fewer than four are stored, even while the overflow
state is active. A flagged push while four are stored sets the
queue's overflow state, which holds the index of the newest unindexed flagged entry. While the overflow
state is active every popped entry is flagged. The state ends when the entry at its stored index is
popped, because every unindexed flagged entry was pushed before it. A sticky overflow status bit, read
and cleared over the ring, is kept apart and changes no flag.

Host streams
============

``hostH_in`` pushes each beat to the queue named by ``tdest``, as requester 16 + h. A beat with
``tdest`` above 19 is dropped and counted. ``tready`` falls when the stream's ingress buffer of 3 entries
is full, and a stream that is not held up takes one beat a cycle.

``hostH_out`` drains two configured queues alternately (QA, then QB, then QA), as requester 18 + h, when
its enable bit is set. An empty response is discarded and the same queue is popped again, so payloads
leave in pairs. ``tdest`` gives the queue of each payload, and ``tuser`` is high on a flagged entry.
Host-out has a return buffer of 8 entries and pops only against a free entry, so lowering ``tready``
loses nothing. Whatever pushes to a host-out stream's QA and QB must push them in pairs, as host-in must
for record. QA and QB must name different queues: both sides pop without waiting for each other, so
one queue named twice can leave its entries out of order.

Channel flows
=============

Playback: a decoded beat with ``scrub`` low pushes lane l's payload to its main queue, flagged when the
codeword was uncorrectable. Record: when the record enable is set, the partition pops both lanes' main
queues, encodes each pair and sends it on device-out. Pops are issued in pairs. When one lane's pop comes
back empty and the other's does not, the popped payload waits and only the empty lane pops again, and no
scrub pop is issued until the pair is complete. Host-in must therefore deliver record payloads in pairs.

Scrub, when enabled:

1. Once every scrub interval the partition stops taking device-in beats and waits, with record running,
   until every beat it has taken is decoded and every push has its credit back. It then stops issuing
   record pops, waits until every popped record pair has left on device-out, and offers a read burst of
   SCRUB_BEATS beats at the current scrub address. While the command waits, device-in takes beats only in
   the cycles between two offers of it. A playback beat taken there, before the command is accepted,
   withdraws the command and record resumes. Once a cycle has passed without an offered device-in beat,
   step 1 starts again from the flush, so that record lands the beat, and the command is then offered
   again unchanged, also when the scrub enable has been cleared in the meantime. Once the command is
   accepted, device-in takes beats as usual.
2. The returned beats are decoded and pushed to the scrub queues. A beat joins the rewrite mask when it was
   corrected and holds no uncorrectable codeword. A playback beat decoded while record is stopped and
   before every push of the burst has its credit back (the beat offered at the acceptance, or one after
   the burst's beats) is held in the partition. Scrub beats pass it, later playback beats wait behind it,
   and it is pushed once every push of the burst has its credit back.
3. The partition pops the burst in pairs, each pair once the credits of both its pushes have returned, so
   a scrub queue may hold fewer entries than a burst. Each masked beat gets a rewrite command and a
   device-out beat with ``scrub`` high. Other beats are dropped.
4. The final rewrite carries ``last`` when every beat of the burst was decoded before the cycle in which
   the rewrite command is loaded. Otherwise, and when nothing is rewritten, the burst closes with a
   zero-beat close after its pairs. The burst ends, and record pops resume, when every pair has been
   handled (or step 5 has ended) and the command with ``last`` and the last rewrite beat have been
   accepted.
5. An empty response in either lane during the pops ends the burst. The partition sends a zero-beat
   close unless a rewrite has already carried ``last``, and counts the event. It then pops and discards
   both scrub queues until every push of the burst has its credit back, both queues return empty and no
   pop is outstanding, so the next burst starts from empty queues.

The scrub address advances by the burst length and wraps from SCRUB_END back to SCRUB_START.

Record pops stop from the end of the flush in step 1 until the burst ends or its read command is
withdrawn, so the scrub rate sets how much of the time record can run. SCRUB_BEATS is taken at the burst request. Clearing the scrub enable stops
further requests, and a burst already requested runs to its end, its read command offered again after
every withdrawal. At one lane a burst of 4 beats takes nearly all of the 64-cycle interval
that SCRUB_RATE 0 gives, so record is starved at that rate. For bursts of 4 beats beside record,
SCRUB_RATE should be 1 or more.

Register ring
=============

The ring is a chain of nodes clocked by ``ring_clk``: the top's node first, then ``u_codec0`` to
``u_codec3``. Each node delays the ring by one ring cycle. A packet is four bytes with ``frame`` high on
each, and ``frame`` is low between packets. Data bytes with ``frame`` low are ignored.

====== ======================= =================================================================
Byte   Sent                    Returned by the addressed node
====== ======================= =================================================================
0      op [7:6], hop [3:0]     hop count as forwarded
1      register address        unchanged
2      write data              data of the node's last completed access, kept through
                               ``ring_rst_n`` and undefined before the first access after power-up
3      0                       status of the node
====== ======================= =================================================================

Each node decrements the hop field as the packet passes (modulo 16), and the node that receives hop 0
is addressed. The top's node is hop 0, ``u_codec0`` hop 1, and so on. Ops: 0 status only, 1 read,
2 write, 3 status only.

An access crosses into the core domain by a four-phase handshake and completes several ring cycles
later, so a read returns its data in the next packet sent to that node. A command that arrives while the
node's previous access is still pending is refused.

====== ============= =========================================================================
Bit    Name          Meaning
====== ============= =========================================================================
0      DONE          the last access has completed (data in byte 2 is valid for a read)
1      ERROR         the last access ended without effect, because the core was in reset
2      REFUSED       this packet's command was refused because an access was pending
3      WRITE         the last access was a write
7:4    -             0
====== ============= =========================================================================

Partition registers
-------------------

========= ============ ===== ======= ================================================================
Address   Name         Bits  Reset   Meaning
========= ============ ===== ======= ================================================================
0x00      CTRL         2     0       [0] scrub enable, [1] record enable
0x01      FAILED0      8     0       failed-device mask, devices 7 to 0
0x02      FAILED1      8     0       failed-device mask, devices 15 to 8
0x03      FAILED2      4     0       failed-device mask, devices 19 to 16
0x04      SCRUB_RATE   8     0x0f    a burst starts every (SCRUB_RATE + 1) x 64 cycles
0x05      SCRUB_BEATS  5     16      beats per burst, 1 to 16 (0 reads as 1, above 16 as 16)
0x06-08   SCRUB_START  24    0       first address of the window, low byte first
0x09-0b   SCRUB_END    24    0x100   address after the window, low byte first
0x0c      MAIN_Q0      5     table   main queue of lane 0
0x0d      MAIN_Q1      5     table   main queue of lane 1
0x0e      SCRUB_Q0     5     table   scrub queue of lane 0
0x0f      SCRUB_Q1     5     table   scrub queue of lane 1
0x10      CORRECTED    8     0       codewords corrected, saturating; a write clears
0x11      UNCORR       8     0       codewords flagged uncorrectable, saturating; a write clears
0x12      BURSTS       8     0       scrub bursts closed, saturating; a write clears
0x13      REWRITES     8     0       beats rewritten, saturating; a write clears
0x14      EMPTY        8     0       bursts ended by an empty response, saturating; a write clears
0x15      STATE        3     0       read only: [0] burst open, [1] record stopped, [2] draining
========= ============ ===== ======= ================================================================

Each STATE bit is high during one part of a scrub burst:

===== ============== ===========================================================================
Bit   Name           High
===== ============== ===========================================================================
0     burst open     from the offer of the read burst command until the command with ``last`` is
                     accepted, or until the command is withdrawn (Channel flows, step 1)
1     record stopped from the end of the device-in flush (Channel flows, step 1) until the burst
                     ends (step 4) or its read command is withdrawn
2     draining       from an empty response until every push of the burst has its credit back, both
                     scrub queues have returned empty, no pop is outstanding and the zero-beat close,
                     where one is due, is loaded
===== ============== ===========================================================================

Top registers
-------------

========= ============ ===== ======= ============================================================================
Address   Name         Bits  Reset   Meaning
========= ============ ===== ======= ============================================================================
0x00-09   SPLIT[b]     8     0x80    split entry of bank b
0x10-23   PRODUCER[q]  5     table   producer requester of queue q
0x30-43   CONSUMER[q]  5     table   consumer requester of queue q
0x50      HOUT0_QA     5     0       first queue of host-out 0
0x51      HOUT0_QB     5     4       second queue of host-out 0
0x52      HOUT1_QA     5     2       first queue of host-out 1
0x53      HOUT1_QB     5     6       second queue of host-out 1
0x54      HOUT_EN      2     0x3     [h] enable of host-out h. Clearing bit h stops host-out h's pops, and
                                     payloads already popped still leave.
0x60-73   FLAGS[q]     4     0       [2:0] flagged indices stored, [3] sticky overflow status; a write clears [3]
0x80-93   DROPS[q]     8     0       pushes dropped at queue q, saturating; a write clears
0xa0-b3   LEVEL[q]     8     0       read only: entries in queue q, 255 when 255 or more
0xc0      HIN_DROPS    8     0       host-in beats with tdest above 19, saturating; a write clears
========= ============ ===== ======= ============================================================================

Unlisted addresses read as 0 and ignore writes.

Resets
======

``rst_n`` resets the core domain of both levels: decoders, queues, crossbar, host ports, scrub state and
every configuration register. ``ring_rst_n`` resets the ring domain: ring registers and the ring side of
every handshake. Each is asserted asynchronously and released through a reset synchronizer in its own
domain at each level, so the logic leaves reset two cycles of its own clock after the port rises.

While ``rst_n`` is low, ``chC_rx_ready``, ``chC_tx_valid``, ``chC_cmd_valid``, ``hostH_in_tready`` and
``hostH_out_tvalid`` are low, and the ring still forwards packets. A packet to a node whose core is in
reset ends with ERROR set. An access whose byte 2 passes less than 4 ring cycles after ``rst_n`` rises may
still end with ERROR. While ``ring_rst_n`` is low, ``ring_out_frame`` is low, packets are lost, and the
core keeps running with its registers unchanged. A handshake cut by ``rst_n`` ends without effect. An
access cut by ``ring_rst_n`` ends without effect unless the core has already performed it, and the ring
side loses its status either way.

Each reset must be held low for at least 200 ns (5 ring cycles, 30 core cycles), alone or together.
That covers the two synchronizer stages that each side needs to see the other side's reset and to end a
pending handshake, and every pipeline, which is cleared by the asynchronous assertion itself. Both
clocks must run during that time. The first transfer may start in the first cycle after the port's
ready (or, on the ring, the first ring cycle after ``ring_rst_n`` rises plus two).

Scan
====

Chains 0 to 7 are on ``clk`` and chain 8 is on ``ring_clk``. At the top, chain k runs through ``u_codec0``,
``u_codec1``, ``u_codec2``, ``u_codec3`` and then the top's own segment. In ``shift`` mode both clocks run at
25 MHz with ``scan_en`` and ``test_mode`` high.
