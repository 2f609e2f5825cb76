Buffer top
==========

The top ``edac_top`` holds ten buffer banks, the crossbar that joins them to the four partitions and the two
host streams, the host stream ports, the top register block and the first node of the register ring. The
crossbar is split into a west half and an east half that meet at a cross link in the centre of the corridor.
Every bank access takes one bank cycle, and every read returns a fixed 7 edges after its request when
nothing contends.

Units
-----

================== =========================== ========================================================
Unit               Instances                   Job
================== =========================== ========================================================
``xbar_half``      ``u_xbar_west``,            ingress buffers, near pads, cross-link sender and
                   ``u_xbar_east``             response registers of the requesters of one half
``xbar_ingress``   20, inside the halves       ingress buffer of one requester
``xbar_link``      ``u_link_west_east``,       one direction of the cross link: receive buffer, grant
                   ``u_link_east_west``        notices and free-space view sent back
``xbar_arbiter``   one per bank, one per half  round-robin arbiter
``bank_ctrl``      ``u_bank0`` to ``u_bank9``  arbitration, two circular queues, flagged entries,
                                               access and read-data registers of one bank
``sram_256x64``    ``u_sram`` in each bank     two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (``u_low``,
                                               ``u_high``), 128 bits by 256 entries
``host_ingress``   ``u_host_in0``, ``_in1``    AXI4-Stream in, requester 16 + h
``host_egress``    ``u_host_out0``, ``_out1``  AXI4-Stream out, requester 18 + h, return buffer
``top_regs``       ``u_regs``                  top registers behind the ring node
``ring_node``      ``u_ring_node``             first node of the register ring
================== =========================== ========================================================

Half h serves partitions 2h and 2h+1, host stream h and banks h, h+2, h+4, h+6 and h+8. Inside a half the
five push requesters are the four write lanes and host-in, and the five pop requesters are the four read
lanes and host-out. Queue q lives in bank q/2, which lies in half q[1] at local position q[4:2].

The SRAM macros take ``clk`` in the RTL. The layout may feed them from an earlier clock tap to give the read
path more room. The macro data output changes after the edge that samples the address, so the read-data
register captures it one cycle later.

Pipeline
--------

Edges are counted from the partition's output register. The table is the uncontended path of a pop. A near
pop stays in its own half, and a far pop crosses the centre once each way. The number of registers is the
same on both routes, so every partition and bank pair sees the same latency.

==== ======================================================================== =================================================
Edge Near pop                                                                 Far pop
==== ======================================================================== =================================================
0    partition output register                                                partition output register
1    ingress head register (own half)                                         ingress head register (own half)
2    pad register (own half)                                                  cross-link head register (far half)
3    bank access register: address, controls, bank access register (far half)
     write data, response tag
4    SRAM samples the address                                                 SRAM samples the address
5    read-data register beside the SRAM pins                                  read-data register beside the SRAM pins
6    response register of the requester                                       response register of the requester (own half),
     (own half)                                                               through the far half's cross-link response select
7    partition input register                                                 partition input register
==== ======================================================================== =================================================

At the partition's ports ``bank_rsp_valid`` therefore rises 6 cycles after ``bank_rd_valid``. Host-out
runs the same pipeline, and its return buffer captures at edge 7.

Pushes have no latency target. A near push is arbitrated straight from its ingress head, so its bank access
register loads at edge 2 and the SRAM writes at edge 3. A far push crosses the link at edge 2 and reaches
the access register at edge 3. A pop granted in the cycle after a push of the same queue reads the new
entry, because the SRAM writes before it reads.

Each long hop is a single register-to-register cycle with only selection logic on it: ingress head to
cross-link register (across the centre), pad or cross-link register to access register (corridor to bank
field), read-data register to response register (bank field to corridor, and across the centre for a
far read) and the free-space register of the link to the room register of a far push (across the centre).

Ingress and credits
-------------------

Every requester has an ingress buffer, of 2 entries for a partition lane and 3 for a host stream
(section Buffers and credits). Its oldest entry sits in a fixed head register, and the
route of the request (local bank, near or far, queue above 19) and its owner bit are decoded on entry. The
owner bit tells whether the requester is the producer (push) or consumer (pop) of the named queue, from
the PRODUCER and CONSUMER registers at the time the request enters its buffer. Those registers are compared
with the requester's number ahead of time, so a request that arrives late in the cycle (host-in, from its
port) only selects one bit.

An entry leaves the ingress buffer as follows, and a one-cycle credit pulse is registered at the edge it
leaves:

- a near push leaves when its bank grants it, so a push to a full queue holds its entry and its credit
  until the queue has room;
- a far push leaves into the cross link, and a push by the producer does so only when the far queue has
  room for it and for the requester's far pushes still in flight (see Cross link);
- a push to a queue above 19 leaves at once and is dropped, host-in counts it in HIN_DROPS;
- a near pop leaves into the requester's pad, a far pop into the cross link.

An uncontended push launched at edge 0 returns its credit at edge 2, and the partition captures it at
edge 3. A lane that uses the captured credit at once pushes again at edge 4, so two credits keep one push
every two cycles. A host stream's beat enters the head at the edge of its transfer and its credit is
counted one edge after the pulse, so three credits keep one beat a cycle.

Pop ordering
------------

Responses of one requester come back in issue order. A bank answers every grant after the same number of
cycles, so it is enough to grant each requester's pops in order. The near pad is a two-entry queue with a
registered ready, and the cross-link buffer is in order. A pop leaves for its pad only while none of the
requester's far pops awaits its grant notice, and leaves for the cross link only while its pad is empty.
A requester that switches between near and far queues loses up to three cycles at the switch.

Bank arbitration
----------------

A bank sees up to eleven requests a cycle: the heads of the five local push requesters, the pads of the five
local pop requesters and the head of the incoming cross-link buffer. Round-robin arbitration starts after
the last grant. The only request that is not eligible is a push by the producer to a full queue. The
ingress check keeps such a push away from the cross link, so the link head never waits for space.

The loop from the full flag through the arbiter back to the full flag must close in one cycle, so every
input of the arbiter comes from a register through at most two gates:

- Each push requester keeps a registered request to each local bank (its head is valid, near and names
  that bank). It is formed for the head of the next cycle, and the pop of the head only selects.
- The owner bit of a request is stored per queue and direction (producer of queue 0 or 1, consumer of
  queue 0 or 1), decoded on entry, so the bank forms each outcome (write, drop, read of queue j) as a
  vector over its sources and the grant is only ANDed with it and reduced.
- The arbiter keeps a thermometer of the requesters above the last grant. A priority matrix is formed from
  it alone, and each grant is one AND of its request with a NOR of the requests that beat it.
- The write data select uses only grants of producer pushes, and the requester select only grants of pops,
  so the 128-bit select has its own drivers and the grant stays lightly loaded.

================================= ================================================================
Granted request                   Effect
================================= ================================================================
push, owner                       written at the tail, count + 1, flag recorded
push, not the producer            dropped, DROPS[q] + 1 (saturating)
pop, owner, queue not empty       read at the head, count - 1, response with data and flag
pop, not the consumer, or empty   empty response, nothing changes
================================= ================================================================

Queues
------

Bank b holds queue 2b in entries 0 to SPLIT-1 and queue 2b+1 in entries SPLIT to 255, so queue 2b holds
SPLIT entries and queue 2b+1 holds 256 - SPLIT. The top registers load SPLIT - 1 and 256 - SPLIT together
with SPLIT, so the banks take the last entry and the size of their queues from registers. A queue is full when its count equals its size. With SPLIT
= 0 queue 2b holds nothing, and pushes by its producer wait for ever. A write to SPLIT[b] empties both
queues of bank b (pointers, counts, flag slots and overflow state). The sticky overflow status and the
drop counters are kept. LEVEL[q] is the count, 255 for 255 and 256.

The wide queue state (head, tail, count, flag slots, overflow state, sticky bit and drop counter) is
written one cycle after the grant. The bank registers the outcome of each grant (pushed, popped, flagged,
dropped, split, one-hot per queue) and its state registers hold the queues as they stood in the cycle
before. Every reader (address, flag of a popped entry, empty and full, status and free space) uses the
current state, an AND-OR of the state registers and their neighbours selected by the registered outcome.
Only the full flag follows the grant at once, from the room register (size - count), so the arbiter loop
has no adder. In the cycle of a SPLIT write the free space sent to the other half is the new size, which
is exact because SPLIT is written only while both queues are empty.

SPLIT, PRODUCER and CONSUMER are meant to be written while the queues they touch are idle. Requests already
in an ingress buffer keep the owner bit that they were given on entry.

Flagged entries
---------------

Each queue has four flag slots and an overflow state, as in the Moundou-EDAC interface, section Flagged
entries. The rules below are exactly those of the reference queue model.

- A flagged push takes the lowest free slot, also while the overflow state is active. A flagged push
  while every slot is in use sets (or keeps) the overflow state, moves its index to the new entry and sets
  the sticky status bit.
- A popped entry is flagged when its index is in a slot or the overflow state is active. A matching slot is
  freed. Popping the entry at the overflow index ends the overflow state.
- FLAGS[q][2:0] is the number of slots in use. A write to FLAGS[q] clears bit 3. A status set in the same
  cycle wins over the clear.

Cross link
----------

Each direction carries one request and one response a cycle. A half's sender arbitrates round robin among
its requesters whose heads name a far bank and may leave. The request is written into a two-entry buffer at
the receiving half, whose ready is registered, so the sender never waits for the far arbitration within a
cycle. The buffer head is the eleventh request of its bank.

Two registered signals return from the receiving half, each passing one register on each side of the
centre:

- a grant notice with the requester number, which ends the requester's far request in flight;
- the free space of each of the ten far queues, as four bits that tell whether it exceeds 0, 1, 2 or 3.
  It is registered in the link, and on the sending side the space of the queue named by the next head of
  each push requester is selected into that requester's room register.

A producer's far push may leave when the far queue's free space exceeds the requester's far pushes in
flight. The room register and the count in flight are both registers, so the send check is two gates deep. The free space is counted from the bank's registered count, and a push stays in flight until its
grant is visible in that space, so the check never admits a push that finds its queue full. At most four far
requests of a host stream are in flight, enough for one a cycle, and at most two of a partition lane,
enough for one every two cycles. Far responses need no arbitration,
because at most one far request a cycle is granted in each direction.

Host streams
------------

``hostH_in_tready`` is registered and is high while host-in holds a credit of its ingress buffer. The beat
goes straight into that buffer, which is its first register. TDEST is checked at the buffer head: a beat
with TDEST above 19 is dropped and counted in HIN_DROPS (both streams, saturating at 255).

Host-out is enabled by HOUT_EN[h]. It holds three credits and a return buffer of eight entries, four for QA
and four for QB, and pops only against a free entry of the side it pops. Pops alternate between QA and QB,
and a side with no free entry is skipped. Payloads leave strictly QA, QB, QA, so a QB payload waits in the
buffer until the next QA payload is out. An empty response frees its entry. TDEST is the queue named by the
pop, and TUSER is the flag of the popped entry. QA and QB must name different queues, because two sides
popping one queue can deliver its entries out of order.

``hostH_out_tready`` drives the enables of the output register and of the return buffer read side directly.
An AXI4-Stream source with registered outputs has to see the ready in the cycle it is sampled, so this is the
one input of the top that reaches logic before a register. Its budget leaves about 3 ns, so the pop issue
and every counter of host-out are formed for both values of the output register's load enable, which then
only selects. The record of a pop in flight (side and queue) is written from the pop register a cycle after
the issue, well before its response.

Resets
------

``rst_n`` enters the top through ``reset_sync`` and resets the whole core domain of the top: ingress buffers,
pads, cross link, arbiter pointers, queue pointers, counters, flag state, host ports and every top register
(to the values of the Moundou-EDAC interface, section Default configuration). Wide data registers (payload
entries, access and read-data registers, response data) have no reset and are qualified by their valid
bits. During reset ``hostH_in_tready`` and ``hostH_out_tvalid`` are low, every credit and response pulse
toward the partitions is low, and no bank is accessed. Host-in ready rises at the first edge after the
synchronizer releases, and the first beat may be taken in that cycle. The partitions receive the raw
``rst_n`` and synchronize it themselves. ``ring_rst_n`` reaches only the ring node, so the banks keep their
contents and traffic continues through a ring reset.

Size
----

A synthesis of the top against the partition's slow view, on the slow library and without scan, gives the
figures below, from the per-unit breakdown of commit 84bce10, whose top RTL is the frozen one (*Per-unit
area breakdown*, section Attempt 1). The synthesis of the build of a1ca0b0 gives 58,712 cells
and the same 13,785 registers. Most registers are required by the interface or by the derivation in
section Buffers and credits: the ingress buffers (2 entries of 143 bits for each partition lane, 3 for
host-in), eight return entries per host-out stream, the access and read-data registers of each bank and a
response register per read lane.

=================================== ===============
Figure                              Value
=================================== ===============
standard cells                      58,758
registers                           13,785
clock gates                         66
ingress buffers                     3,304 registers
banks (stages and queue state)      4,950 registers
host-out ports                      2,584 registers
response registers                  1,302 registers
cross link                          690 registers
top registers                       530 registers
=================================== ===============

These are figures from synthesis, not sign-off results.
