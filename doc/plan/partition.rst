Partition control
-----------------

Around the decoder the partition has a device-in stage, two write lanes and two read lanes toward the
banks, a device-out stage with the encoder, the scrub sequencer, and the register ring node with the
partition registers. Every unit runs on ``clk`` and is reset by the synchronized ``rst_n``, except the ring
side of ``ring_node``, which runs on ``ring_clk``.

=============================== ================== ===================================================================
Unit                            Instance           Job
=============================== ================== ===================================================================
``codec_rx_port``               ``u_rx_port``      registered ``ch_rx_ready``
``bank_port``                   ``u_bank_port``    decoder stall register, two ``write_lane``, two ``read_lane``
``write_lane``                  ``u_write`` (x2)   one-entry skid buffer, held playback entry, push credits, push port register
``read_lane``                   ``u_read`` (x2)    pop credits, pop port register, return buffer
``codec_tx``                    ``u_tx``           record pops and pairs, ``codec_encoder``, device-out port register
``scrub_sequencer`` ``u_scrub`` burst timer, scrub state machine, rewrite mask, command port
``codec_regs``                  ``u_regs``         partition registers and counters
``ring_node``                   ``u_ring_node``    ring framing and the handshake into the core domain
=============================== ================== ===================================================================

Every output of the partition comes from a flop. Every input goes to a flop first: ``ch_rx_*`` to the
decoder's port register, ``bank_rsp_*`` to the entries of the return buffers, and ``ch_tx_ready``,
``ch_cmd_ready``, the credit pulses and ``chan_id`` to registers of their own.

Device-in and stall
-------------------

The decode pipeline moves only in cycles where the registered signal ``advance`` is high. It is the
clock-gate enable of every decoder stage, and nothing else stalls the decoder. ``advance`` is set for the
next cycle when each write lane will still have a free skid entry after the current edge. The beat that
leaves the decoder in the cycle that ``advance`` falls therefore always has a place.

The decoder takes a beat every other cycle, and its port register is the only register that holds the
beat. ``ch_rx_ready`` is raised only in a cycle where ``advance`` is high and the port register holds no
beat whose codeword A is still to be issued, so a transferred beat always lands in the port register at
the same edge. Ready is also low in the cycle after it was high, because that cycle may issue codeword A
of a beat just taken. Codeword B is issued in the next cycle with ``advance`` high, in which the next
beat can be transferred. With rx valid held high this gives one beat every two cycles.

In the two-lane build, which is for area comparison only, the decoder's port register loads the pins in
every cycle of ``advance``. ``ch_rx_ready`` is a register of its own, high only in cycles of ``advance``,
and the beat is marked valid in the port register only when it is transferred, so a beat offered while
ready is low is never decoded.

Write lanes
-----------

A decoded beat gives one payload to each lane, with ``bank_wr_flag`` set when that codeword was
uncorrectable. A playback beat (``scrub`` low) is pushed to MAIN_Q[l], a scrub beat to SCRUB_Q[l].

Each lane holds 2 credits after reset, one for each entry of its ingress buffer in the top. The credit
pulse is captured in a register and counted in the same cycle, so a lane with no stored credit may still
push in the cycle its captured credit is seen. With the round trip of the top (push at edge 0, credit
captured at edge 3, next push at edge 4), 2 credits keep one push every two cycles.

When the lane has a credit, its skid entry is pushed, or the arriving payload goes straight to the push
register when the skid is empty. Without a credit, the payload enters the skid. The skid holds one entry,
which the stall rule above keeps from overflowing, and one entry carries one payload every two cycles
(section Buffers and credits). The two-lane build has a skid of two entries.

Each lane tags every push that still awaits its credit with the push's scrub bit. Credits return in push
order, because the ingress buffer of the top is in order, so the oldest tag tells the sequencer whether a
returned credit belongs to a scrub push.

A playback payload that arrives while record is stopped for a scrub burst, and before every push of the
burst has its credit back, is held in an entry of its own instead of being pushed. Its main queue may be
full, and only record may empty it, so a push would wait in the top's ingress buffer with the burst's
scrub pushes behind it. Scrub payloads pass the held entry. A later playback payload waits in the skid
behind it, which stalls the decoder, because playback must reach its main queue in order. The held entry
is pushed first once every push of the burst has its credit back, since no scrub push can then wait
behind it, or once record resumes. A lane is idle when its skid and held entry are empty and both credits
are back.

Read lanes
----------

Each read lane holds 2 pop credits, counted in the same way as push credits, and a return buffer of 5
entries, which carries one pop every two cycles (section Buffers and credits). A pop reserves the next
entry and writes its record or scrub tag there. A pop is issued only when a credit is available and an
entry is free, so every response has a place. The payload and the empty bit of ``bank_rsp_*`` are
captured straight into the oldest reserved entry, at edge 7 of the bank round trip. That entry is written
from the port in every cycle until its response comes, and the response's cycle is its last write,
because ``bank_rsp_valid`` moves the fill pointer on. The wide write enable therefore comes from
registers alone, and ``bank_rsp_valid`` drives only the pointer and the counts. The head entry of each
lane, with its tag and empty bit, is visible to ``codec_tx`` and ``scrub_sequencer``, which take it.

Record and scrub pops never share a lane at the same time. Record pops stop before a scrub burst pops, and
they resume only after every pop of the burst has returned.

Device-out
----------

``codec_tx`` pops both MAIN queues while CTRL.record is set and the sequencer does not hold record
stopped. Pops go out in pairs, one on each lane in the same cycle. At the heads of the lanes:

- an empty record response is discarded;
- two record payloads form a pair, which is encoded and loaded into the device-out register;
- a payload whose partner lane has no payload at its head waits there.

While a payload waits, no pair is popped. The other lane pops alone, once it has no pop in flight and no
entry, and repeats until a payload comes back. These single pops go on while record is stopped or disabled, so a pair
is complete before any scrub pop.

The device-out register is loaded when it is free. ``ch_tx_ready`` is seen only through its port register,
one cycle late. Each beat is therefore shown with ``ch_tx_valid`` high for one cycle, followed by one cycle
with ``ch_tx_valid`` low. If ``ch_tx_ready`` was low in the shown cycle, the same beat is shown again in
the next cycle. Otherwise the register takes the next beat. Device-out thus carries at most one beat every
two cycles, and ``ch_tx_valid`` can fall without a transfer. The command port works in the same way.

One encoder serves both codewords of a beat. It encodes the payload at the head of lane 0 in the first
cycle that the entry is at the head, and the 32 parity bits are kept in a register. A record pair or a
scrub rewrite is loaded only while that parity is held, and in the loading cycle the encoder takes the
payload at the head of lane 1. The device-out register is never free in the cycle after a load, so the
next codeword A is encoded in that cycle, and record beats and scrub rewrites keep one beat every two
cycles. A pair that reaches the heads while the register is free waits one cycle for its parity.

Scrub sequencer
---------------

A timer runs while CTRL.scrub is set and requests a burst every (SCRUB_RATE + 1) x 64 cycles, counted from
the cycle the bit was set. A request waits while a burst is in progress, and a later request while one is
waiting is dropped.

=========== =================================================================== ======================
State       Work                                                                Next
=========== =================================================================== ======================
IDLE        record runs                                                         FLUSH on a request
FLUSH       device-in ready held low, record runs; waits until every beat       STOP
            taken has left the decoder and both write lanes are idle; after a
            withdrawal, ready is held low only from a cycle without rx valid
STOP        record stopped; waits until no record pop, entry or beat is left    READ after the read
            in the lanes or the device-out register; loads the read command     command is loaded
READ        offers the read command; device-in ready may be high only in the    POP once the command
            cycle after an offer; a beat taken before the acceptance withdraws  is accepted, FLUSH
            the command and restarts record                                     on a withdrawal
POP         builds the rewrite mask from the first SCRUB_BEATS scrub beats      DRAIN on an empty
            out of the decoder; pops both SCRUB queues in pairs, SCRUB_BEATS    response, else CLOSE
            pairs, each once both its pushes have their credit back; handles    or FINISH
            the pairs in order (see below)
CLOSE       loads the zero-beat close                                           FINISH
DRAIN       loads the zero-beat close if the burst is open; pops each lane      FINISH
            until every push of the burst has its credit back, then until it
            returns an empty response; discards every scrub entry
FINISH      waits until the last command and the last rewrite beat are          IDLE
            accepted; advances the scrub address; record resumes
=========== =================================================================== ======================

A scrub beat joins the rewrite mask when it has a corrected codeword and no uncorrectable one. In POP the
k-th pair (k from 0) is handled as follows:

- if either lane is empty, the pair is discarded, EMPTY is counted and the state goes to DRAIN;
- if beat k is in the mask, a rewrite command (``write`` 1, ``addr`` burst address + k, ``beats`` 1) and
  the re-encoded beat with ``ch_tx_scrub`` high are loaded together, once both port registers are free;
- otherwise the pair is dropped.

``last`` is set on the rewrite of the highest masked beat when all SCRUB_BEATS beats have left the decoder
before the cycle in which it is loaded. Otherwise, and in a burst without a masked beat, the burst ends with the
zero-beat close (``write`` 1, ``addr`` burst address, ``beats`` 0, ``last`` 1) after all its pairs have
been handled. After an empty response the zero-beat close is sent unless ``last`` has already been sent,
so every burst has exactly one command with ``last``. DRAIN counts an empty response only for a pop issued
after every push of the burst has its credit back and every earlier pop has returned. It ends when each
lane has returned such a response and no pop is outstanding. The scrub queues are then empty, because no
scrub beat arrives outside a burst.

A pair is popped only when both of its pushes are in their queues, so an empty response means a lost
entry, and pops and pushes of one burst overlap. A scrub queue can therefore hold fewer entries than the
burst. FLUSH lets every playback beat already taken reach its main queue while record can still drain that
queue. Without it, a channel whose record consumes its own main queues would hold the burst's beats behind
a playback push to a full queue, with record waiting for the burst.

Device-in is never held waiting on the command port, because a memory sequencer may accept a command only
once it has handed over the beat that it is offering. In READ the command is offered every other cycle,
and ``ch_rx_ready`` may be high only in the cycles between, so a beat and the command are never transferred
in one cycle. A beat taken in such a cycle before the command is accepted is ahead of the burst, and record
must land it, so the command is withdrawn, record resumes and the sequencer returns to FLUSH, whether or
not the scrub enable is still set. There device-in stays open until the memory sequencer offers no beat
for a cycle, so a sequencer that hands over its playback before it takes a command keeps its rate, and the
same command is then offered again from STOP. A beat taken after the acceptance is either the playback beat that the
memory sequencer was offering, which the write lanes hold until the burst's pushes have landed, or a beat
of the burst.

The burst address is the scrub address, or SCRUB_START when the scrub address lies outside
[SCRUB_START, SCRUB_END). At FINISH the scrub address becomes the burst address plus SCRUB_BEATS, or
SCRUB_START once that sum reaches SCRUB_END. A burst is always SCRUB_BEATS long, so a window whose length
is not a multiple of it is read past SCRUB_END at its last burst. SCRUB_BEATS is taken at the burst
request, and the scrub address survives a clear of CTRL.scrub.

A scrub beat that arrives outside a burst, or beyond SCRUB_BEATS, is pushed to the scrub queue but not
counted. The memory sequencer must not send one, because the next burst would pop it.

Register node
-------------

``ring_node`` is used by the partition and by the top. Its ring side has one register stage, the output
flops, so a node delays the ring by one ring cycle. It counts bytes from the rising frame, decrements the
hop field of byte 0 (bits [3:0], modulo 16) and marks itself addressed when the hop it received is 0.
Bytes after the fourth are forwarded unchanged.

An addressed read or write is refused at byte 1 when the previous access is still pending. Otherwise
byte 1 is taken as the address and byte 2 as the write data, and the access starts as byte 2 passes. The
addressed node replaces byte 2 by the data of its last completed access (the read data, or the written
value after a write) and byte 3 by the status after this packet's command.

============= ==================================================================================
Status        Value in byte 3
============= ==================================================================================
DONE          the last access completed; cleared when an access starts
ERROR         the last access ended without effect; set at once when an access is sent while the
              core is in reset, cleared when an access starts
REFUSED       this packet's read or write was refused; nothing else changed
WRITE         the last access, pending or not, was a write
============= ==================================================================================

DONE and ERROR are never set together, and both are low while an access is pending. A read is finished
by sending any packet to the node (a status packet, op 0) once the access has completed. Completion is
held off by one ring cycle while byte 2 of a packet passes, so bytes 2 and 3 of one packet always agree.

The crossing is a four-phase handshake. The ring side raises ``request`` with the address, data and
direction held in ring-side registers. The core side sees it through ``sync_2ff``, copies the fields into
core registers, pulses ``reg_access`` for one cycle with ``reg_addr``, ``reg_write`` and ``reg_wdata``
stable, samples ``reg_rdata`` in that cycle, and raises ``acknowledge``. The ring side sees the acknowledge
through ``sync_2ff`` and drops the request. The core side drops the acknowledge, and the access completes
when the ring side sees it low. At 25 MHz and 150 MHz an access completes at most 6 ring cycles after its
byte 2 is taken, or 7 when another byte 2 passes at that moment. A status packet that follows the access
packet after three idle ring cycles (frame low) therefore finds it done, and one after two idle cycles does
not.

Each side synchronizes the reset state of the other. The ring side ends a pending access with ERROR when
it sees the core in reset, and waits for the acknowledge to fall before it accepts another. The core side
starts an access only while it sees the ring out of reset.

Registers and counters
----------------------

``codec_regs`` holds the partition registers of the Moundou-EDAC interface (section Partition registers).
The queue registers store their difference from the channel default, so their reset value is a constant
and they read the default of ``chan_id`` after reset. SCRUB_BEATS stores the clamped value (a write of 0
reads back 1, above 16 reads back 16). The counters count at the decoder output for both playback and
scrub beats (CORRECTED, UNCORR, one per codeword), at the acceptance of a command with ``last`` (BURSTS),
at the acceptance of a rewrite beat on device-out (REWRITES) and at the empty pair (EMPTY). A write to a
counter clears it, and the write wins over a count in the same cycle.

Flows of a channel
------------------

Latencies are in core clock edges, counted from the edge that launches or captures the first event.

======================================================== ===================================================
Path                                                     Edges
======================================================== ===================================================
device-in transfer to push launched on ``bank_wr_valid`` LATENCY of the decoder (6 at one lane)
credit pulse captured to next push launched              1
pop launched on ``bank_rd_valid`` to its record beat     9 without contention (response captured into
launched on ``ch_tx_valid``                              the return buffer at 7, codeword A encoded at 8)
======================================================== ===================================================

Playback: with rx valid held high and every push granted, a channel takes one beat every two cycles,
except in FLUSH, STOP and READ of each scrub burst and while a playback payload waits behind a held one.

Record: pairs are popped as long as both lanes have credits and free entries. Because of the device-out
handshake a channel sends at most one record beat every two cycles, which matches the 128-bit rate of one
host-in stream. With 5 return entries and 2 pop credits a lane keeps one pop every two cycles, so a record
burst also runs at one beat every two cycles when the two main queues lie in different banks and at most
one of them is in the far half.

Scrub: a burst of n beats takes the device-in flush, the record drain, the read command, the memory
sequencer's read time, the decoder latency, the push credits, n pairs of pops and one command and one
device-out beat per masked beat, each at most one every two cycles. Pops start with the first pair that
has its credits back.

Resets
------

``rst_n`` passes ``reset_sync`` into ``core_rst_n``, which resets every control register of the partition:
decoder valid bits, ``advance``, skid, credit and return-buffer pointers, the sequencer, both port
handshakes and the registers. Wide data registers (payloads, return-buffer entries, port data) are not
reset. While ``core_rst_n`` is low, ``ch_rx_ready``, ``ch_tx_valid``, ``ch_cmd_valid``, ``bank_wr_valid`` and
``bank_rd_valid`` are low. Credits restart at 2, which matches the top, whose ingress buffers are reset by
the same ``rst_n``. A burst cut by the reset is not closed by the partition, because the memory sequencer
ends open bursts on ``rst_n``.

``ring_rst_n`` passes a ``reset_sync`` inside ``ring_node`` and resets the ring side only. ``ring_out_frame``
is low during it, and the core side keeps its registers. A ring reset during an access drops the request.
An access whose ``reg_access`` cycle has already passed keeps its effect, and the ring side has lost its
status.

After ``rst_n`` rises, ``ch_rx_ready`` rises at the third edge (two synchronizer edges and the ready
register), and the registers keep their reset values until the first ring access.
