====================================
Top: reset trees, abstract, ECO
====================================

The top's full sign-off run on the clean build of commit 28cacb6 (*Top from a clean build, port buffers*)
failed three checks: slack, antenna and DRC. This record covers the causes found, the fixes in
commits d51543c, 9bb7d28, 7c8d498 and 50d5481, and the sign-off runs on the builds that followed.
Every layout run used 4 threads a stage; each build below ran from the top's placement (the
partition's layout is unchanged: its final DEF has the same checksum as in the signed build).

Causes
======

Recovery and the flat-timing reset bound
    The core reset behind ``u_core_reset`` reaches about 2,450 reset pins. Repair had buffered it as
    a string of over 30 small buffers from the synchronizer to ``u_bank1.sram_write`` (6.2 ns of the
    period), which missed recovery by 0.014 ns. ``rst_n`` reached ``u_codec0`` through 25 buffers
    and inverters, 5.4 ns after the port, which missed the 6 ns bound in flat timing by 0.197 ns.

Setup
    The 106 failing ends ran between the bank field and the half crossbars and cross links, on long
    wires with weak drivers (a ``sg13g2_buf_1`` driving 217 fF at 1.36 ns of slew on the worst
    path). The ECO's setup repair stopped at -0.155 ns in its own timing, with buffering rejected as
    not worth its area, and more rounds, a higher area price for a period (30 and 100), the repair's
    phases (LEGACY; WNS and TNS) and a tighter slew limit on the routed top (0.8 ns: 5,400 buffers,
    and a detailed route that did not converge in 15 minutes) did not close it. A tighter slew
    limit from placement on (0.6 and 0.8 ns) added 13,000 to 19,000 buffers and made placement and
    clock-tree setup worse (-0.556 to -2.078 ns); none of these were kept.

Antenna
    The partition's abstract gives an input's gate area with the layer at which the partition's own
    wire joins the gate (``ANTENNAGATEAREA 0.1092 LAYER Metal3`` at ``bank_rsp_data[14]``). The
    router's check therefore did not count that gate behind the top's Metal2 wire; sign-off does
    (230.5 against 200).

DRC
    The M4.e marker lay between a top Metal4 wire and a partition strap 0.225 um away, under an
    obstruction edge off the routing tracks. The deck asks 0.24 um once either line is wider than
    0.195 um along a run of over 1 um; the technology LEF asks it only from 0.39 um.

Fixes
=====

=========================== ====================================================================
Commit                      Change
=========================== ====================================================================
d51543c                     partition abstract: obstructions on Metal3 to Metal5 grown by
                            0.04 um; input gate areas on every layer
9bb7d28                     reset trees for the core reset and ``rst_n`` on the timing-driven
                            placement, held from repair; antenna check and repair after the
                            ECO's rounds; the final stage also reports setup with the slow
                            corner's capacitance scaled by 1.12, as sign-off scales it
7c8d498                     reset tree leaves drive at most 8 pins (the cells' Liberty limit)
50d5481                     three ECO rounds in place of two
=========================== ====================================================================

Builds and checks
=================

==================================== ================= ===================== ===============
Figure                               tree of 9bb7d28   tree of 7c8d498       tree of 50d5481
==================================== ================= ===================== ===============
placed setup, hold                   -0.169, -0.293 ns -0.139, -0.293 ns     as 7c8d498
clock tree setup, hold               +0.093, +0.065 ns +0.125, +0.066 ns     as 7c8d498
global route setup, overflow         -0.554 ns, 41,915 -0.049 ns, 23,241     as 7c8d498
detailed route setup, markers        -0.125 ns, 0      -0.042 ns, 0          as 7c8d498
ECO rounds, last repair              2, +0.149 ns      2, -0.027 ns (2 ends) 3, +0.055 ns
final setup, nominal extraction      +0.262 ns         +0.186 ns             +0.187 ns
final setup, capacitance x 1.12      +0.165 ns         -0.057 ns             +0.051 ns
final hold                           +0.102 ns         +0.112 ns             +0.112 ns
router's antenna check after the ECO 0 nets            0 nets                0 nets
==================================== ================= ===================== ===============

Global-route overflow fell from 44,624 on the build of 28cacb6 to 41,915 and then to 23,241; what in
the change of leaf size brought the second fall was not traced.

Sign-off on the tree of 9bb7d28, ``signoff run signoff/edac_top.toml --only timing,antenna``:
slack passed (42 of 42 items), antenna passed, corners and parasitics passed, electrical failed
on fanout (all 256 leaves of the core reset tree, up to 10 against 8). The other timing checks did
not finish: the run was stopped when the build folder was rebuilt under it. Flat timing on the same
build (``make flat-timing``):

====== ====== =========== ==========
Mode   Corner Setup WNS   Hold WNS
====== ====== =========== ==========
func   slow   +0.057 ns   +0.329 ns
func   fast   +1.815 ns   +0.102 ns
shift  slow   +4.277 ns   +0.329 ns
shift  fast   +5.329 ns   +0.102 ns
====== ====== =========== ==========

The ``rst_n`` bound that missed by 0.197 ns now meets.

Sign-off and flat timing on the tree of 50d5481, the same commands. Sign-off's timing checks that
finished before this record (``--only timing,antenna``, 4 jobs)::

    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed

========================= ============ =========== ===========
Group (func)              slow setup   fast setup  fast hold
========================= ============ =========== ===========
clk                       +0.063 ns    +1.721 ns   +0.113 ns
asynchronous (recovery,   +3.597 ns    +5.121 ns   +0.642 ns
removal)
ring_clk                  +14.801 ns   +19.379 ns  +0.147 ns
========================= ============ =========== ===========

A second run on the same build (``--only clocks,sdc,constrained,exceptions,structure,crossings,equiv,placement,grid``,
6 jobs) ended::

    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  grid         7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL edac_top (not signed off): 9 passed

Not run on this build: DRC, LVS, routing, macros, gate-level simulation, power, IR drop, rtl, size,
the function group and the project group. Flat timing:

====== ====== =========== ==========
Mode   Corner Setup WNS   Hold WNS
====== ====== =========== ==========
func   slow   -0.342 ns   +0.293 ns
func   fast   +1.747 ns   +0.091 ns
shift  slow   +4.324 ns   +0.293 ns
shift  fast   +5.329 ns   +0.091 ns
====== ====== =========== ==========

The func miss is on nine host-out ports (``host0_out_tdata[53]`` the worst, -0.342 ns): their output
budget counts from a register in ``u_codec0``, which flat timing clocks 2.53 ns after the edge, and the
worst path is a ``sg13g2_buf_2`` driving a long wire to the port's buffer (1.1 ns). Sign-off's slack
check, which times the partition by its view, passes these ports. The build of 9bb7d28 met them
(+0.057 ns at its worst end). This is open and listed in ``signoff/pending``.

CI on a clean clone of commit 50d5481 passed (``.ci/run``, 28 minutes) and built the same top
``final.def`` as the build above (equal checksum).
