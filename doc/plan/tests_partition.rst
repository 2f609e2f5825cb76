Partition testbench
===================

The partition testbench ``tb/rs_codec_tb.sv`` drives one ``rs_codec`` through its ports. It stands for
the top's side of the bank port (queues with credits, responses 7 edges after the request, empty
responses, full queues), for the memory sequencer on the device and command ports (commands in order,
the exclusion window until ``last``, record beats accepted before a read burst written before it,
``ch_tx_ready`` from its own buffer space with random drops), and for the ring master. Every payload
pushed toward the banks and every device-out beat is checked against the reference model's decode and
encode vectors in ``tests/cases``. A watchdog ends a run that stalls.

============================= ================================================================================== ==================
Plusargs                      What it checks                                                                     Covers
============================= ================================================================================== ==================
``+test=workload``            Sustained playback of more than 200 beats with rx valid held high                  ``FIGURE``
                              and the queues not drained. Prints ``FIGURE channel_beat_rate_pct``.
``+test=decode``              Every decode vector, with random rx gaps and bursts of              DR4, S1
                              back-pressure: the exhaustive f = 3, e = 1 magnitude sweep, f = 1
                              with two errors, the collapsed Forney-syndrome cases, f = 5.
``+test=record``              Host payload pairs through the emulated main queues to device-out,  DR3, S3
                              tx_ready dropped at random, lane 0 leading lane 1 by long times.
``+test=scrub``               Two passes over the scrub window beside playback, an error only in  DR1, DR5, DR6,
                              codeword B, a burst with one uncorrectable and one corrected beat,  DR7
                              the playback queue full while a corrected burst waits, a reset
                              between a read burst and its rewrites.
``+test=review``              Record beats held back by an open burst, half a record pair across  S2, S3, S6
                              a scrub interval, an empty response in one lane during the pops
                              followed by the right queue again.
``+test=ring``                Register defaults for every channel strap, every writable register, ring rules
                              refused commands, posted reads, counters, STATE, burst spacing.
``+test=resets``              ``rst_n`` and ``ring_rst_n`` alone in mid-traffic, both together at resets, DR5
                              the minimum length, an access in the first cycle after each reset,
                              ``rst_n`` in every core cycle of a ring-to-core handshake and
                              ``ring_rst_n`` at every quarter ring cycle of one.
============================= ================================================================================== ==================
