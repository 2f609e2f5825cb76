======================================================
Top: host-out margin and corner-scaled partition views
======================================================

Flat timing on the build of commit 50d5481 missed setup by 0.342 ns on nine host-out ports while the
top's sign-off, which times the partitions by their views, passed them (*Top: reset trees, abstract,
ECO*). This record covers that miss, a second one that a consistent flat run then showed, the fixes in
commits 40266e7 and 07254bb, and the sign-off runs on the builds of 50d5481 and 07254bb. Every layout run
used 4 threads a stage. The partition's layout is the one of 50d5481 throughout (same final DEF); only
its timing views changed.

Causes
======

Host-out ports
    The port budgets count from the clock's mean arrival at the registers. Flat timing counts the
    partitions' registers in, and its reference (a ``u_codec0`` register) lay at 2.53 ns, against
    3.02 ns for the top's own (``u_bank1.head[5]``) at the slow corner. An output budget therefore
    ends about 0.5 ns sooner flat. The host-out registers stand in the corridor, up to 1.9 mm of
    wire from their pins in the foot, and the worst path carried that wire on a ``sg13g2_buf_1``
    (0.85 ns) and a ``sg13g2_buf_2`` (1.11 ns): the top saw +0.15 ns on it, so repair never took it.

Partition views at nominal capacitance
    Sign-off times the slow corner with 1.12 times the nominal extraction and the fast corner with
    0.88 times it. The top's ECO and the final report did so, but the partition's views were
    written from its nominal SPEF, and flat timing scaled only the top's SPEF. With both levels
    scaled, flat timing on the build of 40266e7 read -0.140 ns from ``u_codec3``
    ``bank_rd_queue[2]`` to ``u_xbar_east.g_pop[3].u_ingress.head_data[12]`` (ten ends under zero,
    all from a partition into a half crossbar), which the top, on the nominal views, passed.

Fixes
=====

=========================== ====================================================================
Commit                      Change
=========================== ====================================================================
40266e7                     the host budget is a variable of the constraints; the repair after
                            the clock tree, on the global routes and in the ECO takes the host
                            outputs against it plus 0.7 ns (``host_out_setup_margin``); reports
                            and sign-off keep 3.3 ns
07254bb                     the partition's slow, typical and fast views are written from its
                            SPEF scaled by 1.12, 1.0 and 0.88; flat timing scales both levels'
                            SPEF the same way (``CAP_FACTOR_*`` in ``flow/flow.mk``)
=========================== ====================================================================

A first try of 40266e7 also tightened the budget for the timing-driven placement. It moved the
corridor's cells: global-route overflow 42,918 and final setup -0.036 ns with the slow capacitance
scaled. It was dropped; 40266e7 keeps the plain budget for placement, whose result is then the same
as on 50d5481 (same ``2_place.def`` checksum). Its commit message and a comment in
``flow/edac_top/setup.tcl`` quote the router's last log line for these overflows (41,996, 41,025 and
34,351); the figures below are the stage reports' (42,918, 41,892 and 35,875).

Builds
======

Setup at the slow corner and hold at the fast corner, in ns, from the stage reports; "scaled" is the
final stage's setup with the slow corner's capacitance x1.12.

========================== ============ ============ ============ ============
Stage                      50d5481      40266e7,     40266e7      07254bb
                                        placement
                                        margin too
========================== ============ ============ ============ ============
placement setup            -0.139       -0.159       -0.139       -0.217
clock tree setup           +0.125       +0.044       +0.109       -2.212
global route setup         -0.049       -0.315       -0.413       -0.273
global-route overflow      23,241       42,918       41,892       35,875
detailed route setup       -0.042       -0.247       -0.406       -0.816
router markers             0            0            0            0
final setup, nominal       +0.187       +0.169       +0.122       +0.032
final setup, scaled        +0.051       -0.036       +0.004       -0.011
final hold                 +0.112       +0.106       +0.115       +0.097
instances                  275,612      275,948      278,212      275,768
========================== ============ ============ ============ ============

On 07254bb the new slow view gave the top a new netlist from synthesis. Its clock-tree stage reports
-2.212 ns, which its repair had left at -0.132 ns on ``u_xbar_east.g_push[4]`` clock-gate enables
before hold repair; the routes then bring it back, and the ECO closes to the figures above. The
worst final paths on 07254bb leave ``u_codec0`` for ``ch0_tx_data[307]`` and ``[61]``: the
partition's clock-to-output of 4.49 ns (its own tree included) and 0.26 ns of foot buffering to the
port, with nothing left to repair at the top.

Flat timing
===========

``make flat-timing``; setup in func and shift at the slow corner, hold at the fast corner, in ns.

============================================= ============= ============= ============= =============
Build, flat script                            func setup    func hold     shift setup   shift hold
============================================= ============= ============= ============= =============
50d5481, top SPEF scaled only                 -0.342        +0.091        +4.324        +0.091
40266e7, top SPEF scaled only                 +0.004        +0.112        +4.367        +0.112
40266e7, both levels scaled (07254bb script)  -0.140        +0.107        +4.338        +0.107
07254bb, both levels scaled                   +0.002        +0.101        +3.981        +0.101
============================================= ============= ============= ============= =============

On 40266e7 the worst host-out port read +0.350 ns flat (was -0.342 ns), on 07254bb +0.671 ns
(``host1_out_tdata[83]``). The worst ends on 07254bb::

    0.002 u_codec0/u_tx.ch_tx_data[307]$_DFFE_PP_ -> ch0_tx_data[307]
    0.003 u_codec0/u_tx.ch_tx_data[61]$_DFFE_PP_ -> ch0_tx_data[61]
    0.028 u_codec0/u_tx.ch_tx_data[282]$_DFFE_PP_ -> ch0_tx_data[282]
    0.032 u_link_east_west.head_record[134]$_DFF_P_ -> u_bank4.sram_wdata[62]$_DFF_P_
    0.042 u_codec0/u_bank_port.g_lane[1].u_write.bank_wr_queue[4]$_DFFE_PP0P_ -> u_xbar_west...

Sign-off runs
=============

Full run on the build of 50d5481
    Started from the working tree of 07c1498 (records only after 50d5481) beside a partition
    sign-off run and two top builds. It passed 25 checks (among them slack 42 of 42, electrical,
    clocks, sdc, constrained, exceptions, macros, routing, power, gatesim, ir, rtl, coverage), and
    ``lvs`` stopped with an error::

        ERROR lvs          11 of 12 items passed, 1649 s
                error inside/rs_codec: nothing shows that this macro is clean: give its SPICE as
                netlist, or give its gds and sign that off first

    The partition's own run was not yet under ``build/signoff`` (it was written to another folder,
    and had not ended). The run then ended without a verdict: the machine's memory ran out during
    DRC and the kernel killed its DRC and merge processes. It gave no DRC figure. The top's sign-off
    must run alone, after the partition's run into ``build/signoff``.

Partition, build of 50d5481 (same GDS as on 07254bb)
    Two full runs, one into a folder of its own and one into ``build/signoff/rs_codec`` of the
    build of 07254bb: both SIGNOFF PASS (29 and 28 passed; setup +0.252 ns, hold +0.005 ns).

Partial run on the build of 07254bb (timing and antenna)
    slack 42 of 42, electrical 19 of 19, antenna, corners and parasitics passed; the run was stopped
    before its clocks, sdc, constrained and exceptions checks to start the full run.

Full run on the build of 07254bb
    ``signoff run signoff/edac_top.toml --record`` from the working tree of 07254bb, alone on the
    machine (6 jobs), after the partition's run into ``build/signoff``; 87 minutes::

        PASS  slack        42 of 42 items passed, 538 s
        PASS  lvs          11 of 11 items passed, 1750 s
                note: black boxes, not checked inside: rs_codec (passed in .../report.json)
        PASS  ir           2 of 2 items passed, 1956 s
        PASS  drc          3 of 3 items passed, 5183 s
                note: density was not checked
        PASS  levels       1 of 1 items passed, 0 s
        N/A   record       14 figures were written to runs/signoff.csv, not compared
        SIGNOFF PASS edac_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

    Figures: setup +0.045 ns at the slow corner (``u_codec0/bank_wr_queue[9]`` to
    ``u_xbar_west.g_push[1].u_ingress.head_data[142]``), hold +0.098 ns at the fast corner, recovery
    +1.552 ns, device outputs +0.237 ns (``ch0_tx_data[61]``); shift setup +4.005 ns, hold +0.098 ns;
    IR drop 0.85% (10.1 mV at ``u_codec3``) from the 111 points of ``power.sources``; 0 DRC markers
    from 862 rules; clock skew 0.310 ns, port skew 0.158 ns; 333 mW. The figures are in
    ``runs/signoff.csv``. The working tree lies outside the project's parent folder, so the check
    ``lock`` had nothing to compare (N/A); it passed (2 of 2) in the run on 50d5481, whose locked
    files are the same. DRC does not check density here (its note), and
    the partition stands as a black box in DRC and LVS, judged by its own run.

Sign-off's slack (+0.045 ns) reads 0.056 ns kinder than the flow's final report with the slow
capacitance scaled (-0.011 ns) and 0.043 ns kinder than flat timing (+0.002 ns), on ends that leave
the partition: the top times it by its view, flat timing by its netlist.
