=====================================
Sign-off from a clean checkout
=====================================

Until now each level was signed off by calling the sign-off command by hand on a build that had grown
over several runs. We added ``make signoff``, which builds every level to GDS from the checkout, runs the
command on the partition and then on the top, and then the project's own checks. We ran it once on a
fresh clone of commit 2f4c8a3, in a clone placed where the command's lock check can reach the locked
limits, with 4 router threads and ``-j 6`` for the command, and nothing else on the machine during the
top's run.

The build gave the same final DEF at both levels as the signed-off build of 07254bb (MD5 ``a6d78d1e`` for
the top, ``38fe7aec`` for the partition), so the layout is unchanged and the figures repeat.

Results
=======

======================== ===================================================================================
Step                     Result
======================== ===================================================================================
``rs_codec`` sign-off    SIGNOFF PASS, 28 passed, 1,116 s. Setup +0.252 ns, hold +0.005 ns, 60.17 mW
``edac_top`` sign-off    SIGNOFF PASS, 30 passed (lock 2 of 2 included), 5,718 s. Setup +0.045 ns, hold
                         +0.098 ns, 333.04 mW, DRC 3 of 3, LVS 11 of 11, IR 2 of 2
flat timing              func slow setup +0.002 ns, func fast hold +0.101 ns, shift slow setup +3.981 ns,
                         shift fast hold +0.101 ns; all four pass ``make flat-check``
own checks               scan flush PASS at both levels, reset state PASS at both levels, latency bench
                         PASS, layout checks PASS with ``outline_area`` and ``outline_ratio`` open (pending)
whole run                130.7 minutes of wall time, ``make`` exit 0
======================== ===================================================================================

The command's last lines::

    SIGNOFF PASS rs_codec: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 5718 s
            note: density was not checked
    SIGNOFF PASS edac_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make flat-check`` uses the stage check on the four flat reports, each of which now names its stage
(``flat_func`` or ``flat_shift``). On a report with setup -0.014 ns it failed with
``setup_wns_ns -0.014 is negative and edac_top_flat_func_setup is not pending``, and on a report without a
hold line it failed with ``no hold_wns_ns``.

``make handoff`` then ran on the same build in 102 s and wrote 31 files (771 MB) with a manifest that
names commit 2f4c8a3 and no local changes.

Probes beyond the sign-off command
==================================

Two things that the sign-off command does not judge were looked at on the same layout.

Antennas across the partition edge. The kit's antenna deck gives a net credit for a diode wherever any
driver's diffusion joins it, even when only a higher metal makes the join, so a top wire that reaches a
partition gate before the partition's driver is joined can pass. We ran a copy of the deck with that credit
taken away, made at run time and not kept in the project, on the top's GDS of the build of 07254bb (same
DEF). It took 70 minutes and 7.9 GB and reported 0 markers in all 31 rule categories. The copy was not
seen to fail on a bad input, so this is a probe and not a check.

Crosstalk on the reset nets. The router's repair estimates how far switching neighbours can move a net
that feeds a set or reset pin, and leaves the reset trees alone because they are held out of repair. A
repair run on the final layouts, not saved, reported:

======================== ==================================================================================
Level                    Report
======================== ==================================================================================
``edac_top``             4 nets ahead of reset pins could flip; ``rst_n_tree_1_1_out`` may move by 0.75 of
                         the supply
``rs_codec``             1 net ahead of a reset pin or into a block could flip; the same run resized one
                         cell and warned no further
======================== ==================================================================================

The top's ``rst_n`` tree has few buffers because it has few loads, so its nets are long single wires
from one ``sg13g2_buf_16``: ``rst_n_tree_1_1_out`` is 2,488 um and ``rst_n_tree_0_3_out``, which reaches
the ``rst_n`` pins of ``u_codec2`` and ``u_codec3``, is 3,401 um. A glitch there large enough to cross
the threshold would assert the partitions' reset asynchronously. Sign-off does not check crosstalk, and
the estimate has not been compared with any other analysis, but we list it as a weakness. The fix is
repeaters on the long ``rst_n`` tree nets every few hundred microns and wider spacing for them, built
with the tree, and a resize on the partition's net. Both change the layout and need a new sign-off at
both levels, so they were not made here.

A trial repair of the reset nets
================================

The trees are held out of repair because free repair had strung small buffers along them and sized their
upper levels down. As a trial, ``flow/edac_top/eco_reset_crosstalk.tcl`` (commit 8d69a02) freed only the
trees' nets, kept their buffers held, and ran the default ECO's repairs on the routed top. It never
became the default ECO, and it was removed once the trees got repeaters (*Crosstalk at the reset pins*).
It ran as:

.. code-block:: text

    make edac_top-final ECO_SCRIPT_edac_top=flow/edac_top/eco_reset_crosstalk.tcl ECO_ROUNDS=4

======================================== ================== ==================
Figure                                   Default ECO        Trial, 4 rounds
======================================== ================== ==================
nets ahead of reset pins that could flip 4                  0
final setup, slow capacitance x1.12      -0.011 ns          -0.087 ns
final hold                               +0.097 ns          +0.098 ns
flat timing, func slow setup             +0.002 ns          -0.101 ns
======================================== ================== ==================

The first round buffered the flagged nets (114 buffers in 95 nets, against 82 in 82), and the repair on
the final layout then found no net that switching neighbours could flip. Setup got worse on ends where
the margin was already nothing: host-in paths into the west half crossbar's ingress buffers
(``u_xbar_west.g_push[4].u_ingress.head_data[14]``, -0.09 ns) and the device outputs of ``u_codec0``.
The added buffers take sites and tracks in the corridor and the foot, and the wires that the ECO routes
again come out longer. A fourth round was added because each round repairs what the reroute of the one
before left. The trial does not meet timing, so it is not in the flow. A fix needs the trees' long nets
split where the tree is built, before the timing-driven stages, and then a new sign-off. Commit beab23f
made that change, and its layouts were signed off again (*Crosstalk at the reset pins*).

Not run
=======

- Density, which the DRC check leaves out.
- Crosstalk, beyond the router's own estimate above.
- The release bars (``signoff run --release``), which fail while the outline stands in ``signoff/pending``.
