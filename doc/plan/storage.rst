Buffers and credits
===================

Every buffer is sized from the rate that it carries and the turnaround of one entry, counted from the
edge at which the entry is reserved to the first edge at which it can be reserved again:

.. math::

   \mathrm{entries} = \left\lceil \frac{\mathrm{turnaround}}{\mathrm{issue\ interval}} \right\rceil

Edges are counted as in the bank round trip, from the register that launches the request at edge 0,
without contention. At one decode lane a partition lane carries at most one request every two cycles,
so its interval is 2. The host streams carry one beat a cycle, so theirs is 1. The near pad is the
exception. A lane may spend its two credits on pops in two cycles in a row, and no pop may wait for the
pad if every read is to return in 7 edges, so the pad sees an interval of 1.

A credit count equals the entries of the buffer that it guards, never more. The registers of the
round-trip table (port registers, ingress head, pad, cross-link head, access, read-data and response
registers) are pipeline registers and count as no buffer. Where one of them is the first place of a
buffer, as the ingress head and the pad are, it is counted among that buffer's entries. The partition's
input register at edge 7 is the return-buffer entry itself.

Derivation
----------

================================== ====================================================================== ======== ======= ======
Buffer or count (unit)             Turnaround of one entry, edges                                         Interval Entries Before
================================== ====================================================================== ======== ======= ======
write-lane skid (``write_lane``)   ``advance`` loaded at 0 promises the entry, the payload is written at  2        1       2
                                   1 and pushed at 2 at the earliest, where ``advance`` can promise it
                                   again: 2
push credits (``write_lane``)      equal to the entries of the partition lane's push ingress buffer       --       2       4
partition push ingress             push launched at 0, head at 1, taken by its bank or the cross link in  2        2       4
(``xbar_ingress``)                 the next cycle with the credit pulse at 2, captured by the partition
                                   at 3 and spent at once by the push launched at 4: 4
pop credits (``read_lane``)        equal to the entries of the partition lane's pop ingress buffer        --       2       4
partition pop ingress              as the push ingress, the pop leaving for its pad or the cross link in  2        2       4
(``xbar_ingress``)                 the cycle after the head loads: 4
near pad of a partition lane       pad loaded at 2, granted in the next cycle and seen free by the        1        2       2
(``xbar_half``)                    registered ready at 3, so the next pop is loaded at 4: 2
return buffer (``read_lane``)      reserved at the pop (0), response captured into the entry at 7, parity 2        5       8
                                   of codeword A held at 8, taken by the device-out load at 9, free for a
                                   pop launched at 10: 10
far requests in flight of a        counted at 2 as the request enters the cross-link head, granted in the 2        2       4
partition lane (``xbar_half``)     next cycle, the grant notice registered at 3 and 4 lowers the count at
                                   5, where the room register also shows the grant, so the next request
                                   is counted at 6: 4
host-in ingress and credits        beat transferred into the head at 0, taken in the next cycle with the  1        3       4
(``xbar_ingress``,                 credit pulse at 1, counted with ``tready`` loaded at 2, next beat
``host_ingress``)                  transferred at 3: 3
host-out pop ingress and credits   pop launched at 0, head at 1, leaves in the next cycle with the credit 1        3       4
(``xbar_ingress``,                 pulse at 2, which the pop launched at 3 spends at once: 3
``host_egress``)
near pad of host-out               as for a partition lane: 2                                             1        2       2
(``xbar_half``)
far requests in flight of a host   as for a partition lane: 4                                             1        4       4
stream (``xbar_half``)
cross-link receive buffer          request written at 2 against a registered ready, granted in the next   1        2       2
(``xbar_link``)                    cycle, seen free by the ready at 3, so the next request in its place
                                   is written at 4: 2
host-out return buffer             reserved at the pop (0), captured at 7, taken by the output register   1        8       8
(``host_egress``)                  at 8, which frees it for the pop launched at 8: 8
================================== ====================================================================== ======== ======= ======

A few counts follow from those above rather than from a turnaround of their own:

- The free space of a far queue (``far_free`` in the cross link) tells whether it exceeds 0, 1, 2 or 3,
  because a host stream may have up to three far pushes in flight at its send check. A partition lane's
  room register keeps only the first two of those bits, for up to one push in flight at its check.
- Host-out's record of pops in flight has one line for each of the 8 return entries. Contention can hold
  every reserved entry in flight, so the record follows the reservations, not the uncontended rate.
- The bank controller has no buffer. Its access, read and read-data registers are the round trip's
  pipeline, the queues are in the SRAM, and the four flag slots of a queue are set by the interface.

At two decode lanes a write lane pushes once a cycle. It would then need a skid of 2, and 4 push credits
against push ingress buffers of 4 entries. The top is sized for one lane only, so the partition keeps 2
push credits at either value of ``LANES``, and a two-lane partition is built for area comparison only.

One buffer per value
--------------------

A 128-bit value is held in one buffer along its path, and where a partition buffer and a top buffer
covered the same loop one of them would go. We traced each path for that case. No loop is covered twice,
so every buffer stays, at the size derived above.

- Playback write path: decoder output register, write-lane skid, push port register (edge 0), ingress
  head and stored entry, bank access register, SRAM. The skid covers the decoder's stall loop, because
  ``advance`` is registered. The ingress covers the credit loop between the levels. Without the skid the
  stall would have to wait for a credit captured at edge 3 to reach ``advance``, the credit loop would grow
  to 5 edges and the ingress to 3 entries, so the entry would only move to the top. The skid stays.
- Far pushes add the cross-link buffer, which covers the registered ready of the link, a loop shared by
  the ten requesters of a half. It stays.
- Read path of a partition lane: SRAM, read-data register (edge 5), response register of the half
  (edge 6), return buffer (edge 7), device-out register. The return buffer is the only buffer on it, and
  its entries are the partition's input registers for the response. The top holds no payload on the way
  back, because a pop is issued only against a reserved return entry. The pop ingress holds only the
  13-bit request, and its credits are still needed, because the return buffer does not bound the
  requests that wait in the ingress while the cross link is busy.
- Device-in beat: port pins, decoder port register, which holds the 320-bit beat while codeword A and
  then codeword B are issued. No other register holds the beat, because ``ch_rx_ready`` is raised only
  when the port register can take it.
- Host-in: port, ingress head and two stored entries, bank access register, SRAM. One buffer.
- Host-out: SRAM, read-data register, response register, return buffer (written at edge 7), output
  register. One buffer.
- The near pad's second entry covers the pad's registered ready. It holds 7 bits of a pop, no payload,
  and it stays for partition lanes too. With the pad alone, a lane's second pop of two in a row waited
  a cycle for the pad, and the latency bench measured 8 edges to every near bank.
