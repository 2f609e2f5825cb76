================================
First full sign-off of rs_codec
================================

We took the partition from its placed database through the clock tree, global and detailed routing,
fill, extraction and a GDS merge, then ran the sign-off command in full on ``build/rs_codec/final.def``
and ``final.gds``. The layout came from the working tree of commit ac7f1b6 (4 threads a stage). The chain
from the floorplan to the GDS and the timing views took 58 s, and the sign-off run 17 minutes.

First run
=========

The first full run failed four checks::

    FAIL  crossings    fail unlisted/func: 33 crossings with no [[crossing]] entry
    FAIL  electrical   fail port_buffers: 182 ports meet logic with no buffer or pad between
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.26024 ns, bank_rsp_data[45] to
                       u_bank_port.g_lane[0].u_read.response_data[45]$_DFF_P_/D; 256 of 11476 endpoints miss
                       fail hold/shift/fast_1p32V_m40C: -0.014924 ns, scan_in[4] to
                       u_bank_port.g_lane[1].u_read.response_data[0]$_DFF_P_/SCD
    ERROR record       runs/signoff.csv has no row for rs_codec

An earlier attempt had stopped before these checks, because the scan enable tree gave a net the name of
the buffer that drives it, which Verilog does not allow.

The setup miss came from the flow, not the design. The clock-tree stage timed the ports with the clock
still ideal, so hold repair saw the bank inputs arriving 1.5 ns ahead of their registers and put three
``sg13g2_dlygate4sd3_1`` on each (2.2 ns). Sign-off counts the port budgets from the mean clock arrival,
as the constraints ask, and those delay cells then missed setup by 0.26 ns.

Fixes
=====

- Every stage after the clock tree reads the constraints with the tree built, so the budgets follow the
  mean clock arrival in the flow as they do in sign-off.
- Every switching port gets a buffer. The scan and test inputs, which case analysis holds in ``func``,
  get one each by name.
- The ring node's crossings are listed: request and acknowledge and each domain's reset state as
  synchronizers, both raw resets, and the held address, write data and read data as qualified words.
- The run was repeated with ``--record``, which wrote ``runs/signoff.csv``.

Second run
==========

::

    SIGNOFF PASS rs_codec: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

============================== ==============================
Figure                         Value
============================== ==============================
die                            905.28 x 1443.96 um
placed cells, cell area        49,491, 809,222 um2 (62.9%)
setup slack, slow corner       +0.107 ns (func)
hold slack, fast corner        +0.014 ns (func and shift)
clock latency, skew            1.470 ns, 0.089 ns (slow)
port skew                      0.050 ns
clock slew                     55 ps
static IR drop                 0.07% (0.8 mV), fed over the Metal5 pins
power                          59.6 mW on the workload run
wire length, vias              2.99 m, 363,395
router violations, DRC         0, 0
============================== ==============================

The partition is signed off on this RTL and bench. The notes of the run still say what was not judged:
the DRC deck did not check density, the equivalence and RTL checks compared with ``scan_en`` at 0 and
without ``scan_out``, 433 of 17,872 compare points of the RTL check rest on random simulation (the Chien
and Forney outputs), and glitch power is left out. The IR drop is fed at the partition's own Metal5 pins,
so the top's grid adds to it.

Rebuilding the chain at the same thread count gave the same ``final.def`` and ``final.v`` (equal SHA-256),
also in CI on a clean clone of 1f351e5. On that commit, with the benches that reach the coverage bar, a
second full run gave SIGNOFF PASS again (28 passed, the same figures in ``runs/signoff.csv``, 16 minutes).

Run at the RTL freeze
=====================

The decoder's clock gate now stays open in reset (commit 6ce3bf0), the flow counts via resistance in
extraction, and an ECO stage repairs hold on the extracted routes, since the first run after the RTL
change missed hold by 0.016 ns (``ch_rx_scrub`` to ``u_decoder.u_rx.beat_scrub``). The full run on the
clean build of commit 28cacb6 (6 jobs, 19 minutes) ended::

    SIGNOFF PASS rs_codec: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

============================== ==============================
Figure                         Value
============================== ==============================
setup slack, slow corner       +0.252 ns (func)
hold slack, fast corner        +0.005 ns (shift), +0.017 ns (func)
static IR drop                 0.08% (0.96 mV)
power                          60.2 mW on the workload run
cell area, utilization         818,264 um2, 67.9% of the rows
============================== ==============================

The mutant check left the two control survivors of the coverage record (*Coverage and surviving
mutants*), and the RTL check again rests 434 of 17,872 compare points on random simulation.