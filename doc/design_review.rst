=============
Design review
=============

The plan was reviewed before any design work against the requirements alone, by working concrete cases
through it. A second review of the plan added cases S1 to S6, and the change of the bank round trip to a
register on every long hop (C1), the change of the top's floorplan to bank columns (B1 to B5) and
revision 2 of the outline (DR12 to DR17) and the scrub sequencer's device-in flush and pops per pair
(SQ1 to SQ5) were reviewed the same way. Each row names the failing case, its severity,
the fix, and the test or run of this project that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - With a single scrub queue per channel only one lane can push, so in a four-beat burst lane 1's payloads
       are dropped and a corrected beat is rewritten with a wrong codeword B.
     - serious
     - One scrub queue per lane.
     - partition bench ``+test=scrub``, top bench ``+test=playback``
   * - DR2
     - Ten single-queue banks cannot hold playback on four channels together with scrub queues, which need 16
       lane queues.
     - serious
     - Two queues per bank, 20 in all, four per channel on its own side.
     - top bench ``+test=playback``
   * - DR3
     - A read lane had nowhere to put popped data when ``tx_ready`` fell, so up to seven payloads in flight
       were lost. Host-out had the same fault.
     - serious
     - A return buffer as deep as the bank latency on every read lane and host-out stream, and a pop only
       against a free entry.
     - partition bench ``+test=record``, top bench ``+test=record``
   * - DR4
     - The uncorrectable test ignored the error locator. With three erasures and one error, 16 of the 255
       error values give a degree-4 Psi with four roots, and the codeword left as corrected with wrong data.
       One erasure with two errors fails the same way.
     - serious
     - Flag on the locator as well as on f > 4 and on a root-count mismatch (made exact by S1).
     - model brute-force check; partition bench ``+test=decode``
   * - DR5
     - The scrub exclusion window had no end. A clean burst sent no rewrite and blocked record writes for
       ever, closing on the first rewrite let stale scrub data overwrite a record write, and a reset between
       read and rewrite left the window open.
     - serious
     - Exactly one command with ``last`` closes every burst, a zero-beat write when nothing is rewritten, and
       the sequencer ends open bursts on ``rst_n``.
     - partition bench ``+test=scrub``, top bench ``+test=playback``, top bench ``+test=reset_core``
   * - DR6
     - A scrub pop could overtake its own push when the write path was blocked by a full playback queue, and
       the burst was rewritten with an empty payload or at the wrong address.
     - serious
     - Pop each pair of a burst only after both of its pushes have been granted. An empty response ends
       the burst.
     - partition bench ``+test=scrub`` (the bank model fails an empty response to a pop whose own push
       still waits)
   * - DR7
     - One uncorrectable beat stopped the rewrite of its whole burst, so a correctable beat next to a
       permanently bad one was never scrubbed.
     - moderate
     - Rewrite per beat, skipping only beats with an uncorrectable codeword.
     - partition bench ``+test=scrub``, top bench ``+test=playback``
   * - DR8
     - An uncorrectable playback payload reached the host unmarked, because a bank entry holds no status bit.
     - moderate
     - Each queue stores up to four flagged indices and an overflow state, and host-out sets TUSER.
     - top bench ``+test=playback``, top bench ``+test=overflow``
   * - DR9
     - The partition did not fit its first outline at 68 % once scan flops and the payload line were counted.
     - serious
     - Size by area with scan flops and growth, fill each decoder stage to the period, and report both values
       of ``LANES`` with the die each gives before choosing the outline.
     - first synthesis and placement, per level (*First synthesis of both levels*, *Placement and global
       route*)
   * - DR10
     - A single crossbar at the corridor centre needed about 2,000 east-west wires through 690 tracks and
       more cell area than the corridor holds.
     - serious
     - Two half crossbars joined by a cross link of about 540 wires, with equal latency for near and far
       banks.
     - top global route with congestion map (*Placement and global route*); latency bench, near and far
       equal (*Bank read latency*)
   * - DR11
     - The vertical gaps between bank columns were loaded to 73 to 76 % of their tracks.
     - serious
     - Gaps sized for at most 65 %: west 200, middle 400, east 200 um. Superseded by the bank columns
       (B1 to B5).
     - top global route with congestion map (*Placement and global route*). Overflow was never brought
       to zero before detailed routing: 1,868 on the build of a1ca0b0 (2,005 after its first route),
       and 267 on the build of f0c48f1, which the detailed router closes with no marker.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With two erasures and two further errors, one error value in 255 gives Forney syndromes with T0
       nonzero and T1 = T2 = 0. The locator collapses to a constant, the degree test passes, and wrong data
       leaves unflagged, after which scrub makes it permanent. Syndromes (S0, 0, 0, 0) without erasures pass
       the same way.
     - serious
     - Use the Berlekamp-Massey length L: flag when f + 2L > 4 or the root count differs from f + L.
     - model brute-force check; partition bench ``+test=decode``, top bench ``+test=playback``
   * - S2
     - Record beats waiting in the sequencer's buffer during an open scrub burst fill it, ``tx_ready``
       falls, and the next record beat on device-out blocks the rewrite that would close the burst. The
       channel hangs.
     - serious
     - Record beats stop before the read command and resume after the last rewrite is accepted, and the
       sequencer writes every earlier record beat before it executes the read.
     - partition bench ``+test=review``, top bench ``+test=record``
   * - S3
     - A record payload popped alone on one lane pairs with a scrub payload of the other lane, or the pair
       waits for ever while scrub payloads fill the other lane's return buffer.
     - serious
     - Record pops go in pairs, an empty lane pops again alone, and no scrub pop is issued until the pair is
       complete.
     - partition bench ``+test=record``, partition bench ``+test=review``, top bench ``+test=record``
   * - S4
     - Two bank links enter each SRAM channel at one end, about 540 wires in a 70 um channel of 333 tracks.
     - serious
     - Each SRAM's half of a link enters through its nearest gap, and the channels are sized for 270 wires at
       each end.
     - top placement and global route of the SRAM rows, channels of 87.36 um (no record of that run is
       kept); superseded by the bank columns (B1 to B5)
   * - S5
     - Clearing the sticky overflow bit over the ring lets unindexed uncorrectable payloads leave without
       TUSER, while keeping it until reset marks every later good payload.
     - serious
     - The overflow state holds the index of the newest unindexed flagged entry, and hardware ends the
       override when that entry is popped. The status bit is separate.
     - top bench ``+test=overflow``
   * - S6
     - A burst ended by an empty response on one lane leaves the other lane's payloads queued, and every
       later burst rewrites each beat with the codeword of another address.
     - serious
     - After an empty response the burst closes, and both scrub queues are popped and discarded until both
       are empty with nothing outstanding.
     - partition bench ``+test=review``

Changes after review
====================

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - In the six-edge round trip a far request is arbitrated at a bank in the other half and its grant must
       return across the centre in the same cycle, about 3 mm each way plus a 20-way arbiter.
     - moderate
     - A far request passes a cross-link request register and a near request a pad register, so every
       request reaches its bank arbiter at edge 3 and every response reaches the partition at edge 7. That
       is within the requirement of 7.
     - latency bench (4 x 10 table), 7 edges for every pair on the build of a1ca0b0 (*Outline: three
       attempts at revision 2*, section Closure at the outline)

Bank columns
============

The top's field of SRAM rows was replaced by upright bank columns (the specification, section Floorplan),
because its global route overflowed by about 700,000. The changed plan was reviewed against the
requirements and the rest of the plan, with the figures of a built layout at hand.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The channel width counts 570 raw Metal2 and Metal4 tracks at the mouth, but after the router's
       reserve and the supply via stacks under the TopMetal1 straps about 372 remain. The 370 nets fill 99%,
       and global routing overflows across the mouths of banks 2 to 7 (up to 486 against 371).
     - serious
     - At the outline of revision 2 the channels share the width that the die leaves beyond the band,
       180.00 um each (DR17). From commit f0c48f1 the rail stacks under the straps have three cuts in
       place of fourteen, which gives most of their tracks back. About 60 of overflow stays in the two
       gcell rows under the SRAMs at the mouths of banks 4, 5 and 7 (*Outline: three attempts at
       revision 2*, section Rail stacks and routing rounds). Open in ``signoff/pending``.
     - ``edac_top-route`` (router markers), top sign-off ``routing``
   * - B2
     - The corridor is sized by area and by the cross link, not by its east-west wiring. At x = 1410 the
       payloads alone need at least 1,280 wires against about 1,790 router tracks (72%), and the corridor
       overflows on Metal3 and Metal5 at x 500 to 1500 and 2250 to 3250.
     - moderate
     - At the outline of revision 2 the corridor is sized from the nets counted across its busiest cut
       (2,286 on the placement of trial f4500), on the Metal3 and Metal5 tracks that global routing can
       use (DR13).
     - ``edac_top-groute`` overflow, ``edac_top-route``
   * - B3
     - The plan gave no top power grid and no split of the drop, and whether a strap reaches every SRAM
       supply pin was not shown. Only 4 of the 69 ``VDD!`` shapes run the SRAM's full height.
     - moderate
     - The specification now gives the top's grid, the SRAM and partition landings and the drop limits of
       each level (section Power grid).
     - top sign-off ``grid`` and ``ir``
   * - B4
     - The spine's 544 port wires fill about 84% of its vertical tracks, and global routing overflows in
       its top 150 um.
     - minor
     - None yet. The detailed router closes it (0 markers on the build of a1ca0b0). Open in
       ``signoff/pending``.
     - ``edac_top-route``
   * - B5
     - The die height was rounded to the nearest 0.42 um, here downwards, so the north margin was 7.94 um
       and the SRAM halo cleared the core edge by 0.16 um.
     - minor
     - The die height is rounded up.
     - ``edac_top-floorplan`` report

Revision 2: the outline
=======================

The outline of the first signed-off build (10.78 mm2 at 1.48:1) missed the requirements' under 7 mm2 at
about 2.2:1, so the plan was revised: one lane, buffers sized from their turnaround, three measured
attempts at the outline (*Outline: three attempts at revision 2*). The revision was reviewed against the
requirements and the project as built.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR12
     - Bank controllers moved up into the band would each need about 1,130 nets from the corridor (six
       128-bit push sources of the write-data select, requests, grants, response, status), 11,300 in all
       against about 6,450 vertical tracks beside the columns.
     - serious
     - The arbiter, the queue state and the write-data select stay in the corridor. Only the granted
       access, about 370 nets, climbs each bank channel.
     - ``edac_top-groute`` overflow and congestion map (2,214 on the build of 78986b7 in *Outline:
       three attempts at revision 2*, 1,868 on the build of a1ca0b0, 267 on that of f0c48f1)
   * - DR13
     - A corridor of 174 um cannot hold the half crossbars and host-out: after storage sizing their
       scan flops alone need 233 um at 65% with growth.
     - serious
     - The corridor is the larger of its wire need and its cell need at 65%. The wire need counts every
       net across its busiest cut, which gave 623.70 um on the build of a1ca0b0.
     - layout check ``corridor_height`` and ``corridor_utilization`` (``make edac_top-check``)
   * - DR14
     - A partition budget of 420,000 um2 would need most of the decoder removed, and with storage sizing
       alone the die is about 10 mm2, so an outline fixed ahead of synthesis cannot close.
     - serious
     - No outline is fixed ahead of measurement. Three attempts (storage, unit area, floorplan), each
       measured to global route with the per-unit breakdown, and the best outline stands open if 7 mm2 is
       missed.
     - *Per-unit area breakdown* and *Outline: three attempts at revision 2*; ``make area``
   * - DR15
     - Four return entries hold a record or scrub pop stream to 40 beats per 100 cycles, because an entry
       reserved at edge 0 is free for a new pop only at edge 10.
     - serious
     - Entries are the turnaround over the issue interval, 5 for a read lane at one pop per two cycles.
       The beat-rate figure takes the lower of a sustained playback and a sustained record burst.
     - partition bench ``+test=workload`` and ``+test=stalls``, top bench ``+test=workload`` (50 at both
       levels in the sign-off runs on the frozen RTL)
   * - DR16
     - Four pop credits against a two-entry read ingress: four far pops of one lane while the cross link
       is held by other requesters overflow the ingress, the third pop is lost, its entry never fills, and
       scrub STOP waits for ever.
     - moderate
     - Pop and push credits equal the ingress entries that they guard, two for a partition lane.
     - top bench ``+test=link_share`` (far pops beside a held cross link, then two scrub bursts must close)
   * - DR17
     - The outline arithmetic did not close: 3924 x 1784 um is above 7 mm2, and four partitions of 893 um
       with the channels, spine, strips and halos need 3,939 um.
     - moderate
     - The die width is set first and the partition width follows from it less the built margins. The
       outline of the build of a1ca0b0 is 4499.52 x 2233.14 um at 2.01:1, and its area stays open.
     - layout check ``outline_area`` and ``outline_ratio``; ``signoff/pending``

Scrub flush and pops per pair
=============================

The scrub sequencer was changed so that every burst ends with a scrub queue smaller than the burst and on
a channel whose record consumes its own playback: device-in closes from the burst request until
everything already taken reaches its queue, and a scrub pair is popped as soon as both of its pushes are in
their queues. The change was reviewed against the requirements and the specification alone. The fixes of
SQ1 and SQ2 first took the form of contract rules, which forbade sequencer behaviour that the interface
allowed. They were replaced by a change of the design: device-in no longer waits on the command port, a
playback beat taken before the read burst is accepted withdraws the command until record has landed it,
and a playback payload decoded while record is stopped is held in its write lane until the burst ends.
That change was reviewed in the same way (SQ6 onwards).

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SQ1
     - A memory sequencer that accepts a read burst only once its read-ahead playback beats have been
       taken, or whose ``cmd_ready`` follows the ``cmd_valid`` of the cycle before, never accepts the
       command while device-in is closed, and the channel hangs.
     - serious
     - Device-in never waits on the command port. While the read burst is offered, device-in takes beats
       between the offers, and a playback beat taken before the acceptance withdraws the command until
       record has landed the beat.
     - top bench ``+test=playback``, phase command wait (a sequencer that accepts a command only with no
       beat offered), partition bench ``+test=scrub``, phase handover
   * - SQ2
     - A playback beat offered during the flush and still offered when the read burst is accepted is taken
       ahead of the burst's beats. With the main queues full and record stopped, the burst never gets its
       beats.
     - serious
     - The write lanes hold a playback payload decoded while record is stopped, let the burst's scrub
       payloads pass it and push it once the burst's pushes have landed. The contract keeps one rule: the
       only playback beat sent before a burst's last beat is the one offered at the acceptance.
     - top bench ``+test=record`` and ``+test=record_cross`` (a channel recording its own playback), whose
       sequencer keeps the offered beat, partition bench ``+test=stalls``, phase own record, and the held
       playback check of every partition run
   * - SQ3
     - Beats of a burst ended by ``rst_n`` and sent after the reset arrive outside any burst, are pushed to
       the scrub queues and are popped by the next burst as its own, which rewrites them at wrong addresses.
     - serious
     - The contract asks the sequencer to send none of an ended burst's remaining beats. The partition still
       pushes a scrub beat that arrives outside a burst, as the plan states.
     - partition bench ``+test=resets``, whose sequencer drops them
   * - SQ4
     - The documents gave three instants for record resuming: the acceptance of ``last``, that and the last
       rewrite beat, or the return of every pop.
     - minor
     - One wording: when every pair is handled or the drain has ended, and the command with ``last`` and the
       last rewrite beat are accepted.
     - partition bench ``+test=review`` (no record beat before the last rewrite beat)
   * - SQ5
     - A scrub queue whose consumer is not its lane's read lane gives empty responses to every pop. Each
       burst drains with entries left, and after eight bursts a push waits for ever and device-in stays
       closed.
     - minor
     - A rule: SCRUB_Q[l] has write lane l as producer, read lane l as consumer and at least one entry.
     - none (a configuration rule)
   * - SQ6
     - A memory sequencer that accepts a command only while it offers no playback beat sends playback right
       after a burst's beats. The first playback payload is held until the burst ends, the next one waits
       in the skid and stalls the decoder, and the sequencer refuses the rewrite or close while its next
       beat waits. The channel hangs even with host-out draining its main queues.
     - serious
     - The held payload is pushed once every push of the burst has its credit back, since no scrub push can
       then wait behind it. Where record empties the main queues, they can fill while record is stopped,
       and a scrub queue smaller than the burst takes its later pushes only as pairs are handled, so in
       both cases the contract asks that the acceptance of a burst's rewrite or close never waits on a
       device-in transfer.
     - top bench ``+test=playback``, phase command wait, partition bench ``+test=scrub``, phase handover
   * - SQ7
     - The same sequencer with unbroken playback finds a beat offered at every offer of the read command.
       Each withdrawal takes one beat and flushes again, so playback falls to about a sixth of its rate,
       and clearing the scrub enable does not end the retries.
     - serious
     - After a withdrawal, device-in stays open until the sequencer offers no beat for a cycle. The burst
       waits while the sequencer keeps offering playback and refusing the command, which the contract
       allows. The withdrawn command is offered again after the flush even when the scrub enable has been
       cleared, because the sequencer may be waiting for it before it starts another beat.
     - top bench ``+test=playback``, phases unbroken handover and withdrawn after clear, partition bench
       ``+test=scrub``, phases unbroken handover and withdrawn after clear
   * - SQ8
     - A sequencer whose ``cmd_ready`` follows the ``cmd_valid`` of the cycle before never meets an offer,
       because a command is offered every other cycle.
     - serious
     - The contract states that a refused command comes back two cycles later for one cycle, so
       ``cmd_ready`` must be high in a cycle of an offer, which a ready that follows the ``cmd_valid`` of
       the cycle before never is.
     - none at the ports; the bench sequencers' ``cmd_ready`` never follows ``cmd_valid``
   * - SQ9
     - A sequencer offers a playback beat, drops it, offers another, accepts the read burst with the second
       one offered and then sends the first before the burst. That beat waits behind the held one, and the
       burst never gets its beats.
     - serious
     - The contract names the one playback beat that may come before a burst's last beat: the one offered
       in the cycle of the acceptance, which stays offered until it is taken.
     - none at the ports; the bench sequencers follow the rule
   * - SQ10
     - One memory sequencer serves all four channels. With channel 1 recording channel 0's playback, a
       channel 1 burst stops the record that empties queue 0, and a sequencer that makes channel 1's read
       burst wait on channel 0's stuck beat hangs both channels.
     - serious
     - The contract states that the ports of one channel never wait on those of another. Record has stopped
       for every burst since the first plan, so the case was open before the flush.
     - none at the ports
   * - SQ11
     - The rate statements left out the stall behind a held playback payload and the repeated flush after a
       withdrawal.
     - minor
     - The interface's Device ports and the plan's rates name both.
     - none (a document fix)
