==========================
Moundou-EDAC specification
==========================

Moundou-EDAC sits between the memory sequencer of a space mass-memory controller and two host streams.
The controller drives four channels, and each channel is a stripe of twenty x16 SDRAMs. Every device
contributes one 8-bit symbol to each of two interleaved RS(20,16) codewords per beat, so a dead device costs
each codeword one erasure. We decode on the way in, encode on the way out, buffer payloads in ten SRAM
banks, and scrub each channel in the background. The design is in IHP SG13G2 with a 150 MHz core clock.

Ports, registers and every protocol that can be seen from outside are specified in the Moundou-EDAC
interface. This document gives the structure behind them.

Levels
======

========== ============= ================================ =======================================================
Level      Module        Instances                        Contents
========== ============= ================================ =======================================================
partition  ``rs_codec``  ``u_codec0`` to ``u_codec3``, R0 one channel's codec, hardened once, placed four times
top        ``edac_top``  one                              crossbar, ten banks (20 SRAMs), host streams, ring node
========== ============= ================================ =======================================================

``rs_codec`` has the sizing parameter ``LANES`` (1 or 2), which is 1. At the first synthesis, on commit
e59099f, one lane came nearest the requirements' estimate of 28,000 cells per partition (36,161 cells
against 45,643 at two lanes). The frozen RTL synthesizes to 27,098 cells at one lane (build of a1ca0b0).
A channel then takes a device beat every other cycle, and the decoder takes codeword A and then codeword B
of a beat through its one lane. The channel ports stay two codewords wide, so each write lane and each
read lane carries at most one request every two cycles. Two lanes remain in the RTL for area comparison
only, because the top's buffers are sized for one (section Buffers and credits).

.. include:: plan/code.rst

Partition ``rs_codec``
======================

The partition holds one channel's decoder, encoder, scrub sequencer, bank port and ring node. Device-in
beats enter at the south edge, payloads leave toward the banks at the north edge, and record and scrub
payloads come back the same way to the encoder and device-out.

.. include:: plan/decoder.rst

.. include:: plan/partition.rst

Top ``edac_top``
================

.. include:: plan/top.rst

.. include:: plan/storage.rst

Clocks
======

============ ============ ========= =============================================
Clock        Port         Period    Domain
============ ============ ========= =============================================
``clk``      ``clk``      6.667 ns  core, both levels
``ring_clk`` ``ring_clk`` 40 ns     register ring, both levels
============ ============ ========= =============================================

The two clocks are asynchronous. Every crossing between them is inside a ``ring_node``: a four-phase
request and acknowledge handshake through ``sync_2ff`` synchronizers, with the address and data held stable
while the request is up (a qualified crossing). Each side also synchronizes the other side's reset state.
Nothing else crosses.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with the scan enable (SCE) on
``test_mode`` so that every gated register shifts in scan mode. The decode pipeline, the payload line and the
return buffers are clock gated.

Each level builds its own tree. The partition's tree runs from its ``clk`` pin on the north edge. At the
top, the tree for the registers starts at the ``clk`` port in the spine, and the macros hang on branches
of their own from the same port. In flat timing of the first routed tops, the partitions' registers sat
1.5 to 1.6 ns behind their clock pins at the slow corner, and the shortest branch to the pins took about
0.8 ns (*Top clock tree and flat timing trial* and *Top routed in bank columns*, section Timing on the
routes). The top's own tree therefore starts behind three buffers in series to meet them. The SRAMs'
branch has no such buffers, so that the SRAMs sample early and the read-data registers gain the
difference on the read path.

Resets
======

``rst_n`` resets the core domain at both levels and ``ring_rst_n`` resets the ring domain. Each is asserted
asynchronously and released through a ``reset_sync`` in its own domain at each level. In ``test_mode`` the
synchronizers pass the port directly, so scan controls every reset.

A reset of the core alone clears every decoder stage, queue pointer, ingress buffer, return buffer, scrub
state, counter and configuration register, and holds every core port closed (ready and valid outputs low).
The ring keeps forwarding packets, and an access to a node whose core is in reset ends with ERROR. A reset
of the ring alone clears the ring registers and the ring side of every handshake, and keeps the data of
each node's last completed access. The core keeps running and its configuration is unchanged. An access
cut by the ring reset ends without effect unless the core has already performed it, because the core side
sees the request fall and drops its acknowledge, and the ring side loses its status either way.

The minimum length of each reset is 200 ns (5 ring cycles or 30 core cycles), alone or together, with
both clocks running:

- the ring side needs up to 3 ring cycles to see the core's reset state through its synchronizer and one
  more to drop a pending request, so that the core cannot repeat an access after its reset ends;
- the core side needs 2 core cycles to see a ring reset;
- every pipeline and buffer is cleared by the asynchronous assertion itself, so its depth adds nothing.

Modes
=====

=========== ==================================== =========================================
Mode        Case analysis                        Clocks
=========== ==================================== =========================================
``func``    ``scan_en`` = 0, ``test_mode`` = 0   ``clk`` 6.667 ns, ``ring_clk`` 40 ns
``shift``   ``scan_en`` = 1, ``test_mode`` = 1   both 40 ns (25 MHz)
=========== ==================================== =========================================

Scan
====

Full scan with mux-D scan flops (``sg13g2_sdfrbpq_1``), swapped in after the floorplan and stitched by
location after a first global placement. Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``, at both
levels, so no chain mixes clocks. No chain ends on the first stage of a synchronizer. At the top, chain k runs
through ``u_codec0`` to ``u_codec3`` and then the top's own segment before ``scan_out[k]``. The scan ports are
declared in the RTL of both levels, with the outputs tied low until the chains are stitched.

.. include:: plan/floorplan.rst

.. include:: plan/budgets.rst

Verification
============

Each testbench has a workload run that measures the beat rate and prints it as the goal figure
``FIGURE channel_beat_rate_pct``. The run takes two bursts on every channel:

- a sustained playback burst of at least 200 beats with rx valid held high;
- a sustained record burst of at least 200 beats with tx ready held high.

The rate of a burst on one channel is (beats - 1) x 100 divided by the cycles from its first to its last
beat, rounded down. The figure takes the slowest channel of each burst and reports the lower of the two.
At one lane it must be 50, and both benches read 50 in the sign-off runs on the frozen RTL. At two lanes,
which are built for area comparison only, it would stay 50, because device-out still carries one beat
every two cycles through the one encoder, and the two push credits of a write lane hold playback to the
same rate. Of the benches, only the partition's flush run is run at two lanes (``make bench-lanes``).

.. include:: plan/tests_partition.rst

.. include:: plan/tests_top.rst

RTL freeze
==========

The RTL is frozen again at commit 4639dbe, the last of revision 2 of the outline (one lane, buffers
sized from their turnaround, and the three unit-area changes recorded in *Per-unit area breakdown*,
section Attempt 2). The first freeze, at 6ce3bf0, held the two-lane design of the first signed-off
build. A later RTL change needs a reason from
a report, a review or a failing test, given in its commit message. Three such changes followed, each
from failing tests of the scrub sequencer: 123a6e6 (scrub and flag-slot mends), fa15198 (the flush no
longer waits on the command port, and the write lanes hold a playback payload during a burst) and c8c985f
(a read burst withdrawn after the scrub enable is cleared is offered again).

The outline frozen with fa15198 and kept by c8c985f, as the floorplan report of its build gives it:

=============================== =========================================
Figure                          Value
=============================== =========================================
die                             4499.52 x 2278.50 um
core                            4489.92 x 2270.94 um (inset 4.80 x 3.78 um)
area                            10.25 mm2
ratio                           1.97:1, long side south
partition                       1032.96 x 835.38 um, four in a row, R0
=============================== =========================================

The outline misses the specification's area of under 7 mm2 after three attempts (*Outline: three
attempts at revision 2*), and the layout check and sign-off's goal hold it as an open item. Its ratio
lies just outside the layout check's 10% around 2.2:1 since the partitions grew for fa15198, and is
listed as well.
