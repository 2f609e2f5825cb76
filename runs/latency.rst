==================
Bank read latency
==================

The interface specification (Bank port, Read latency) fixes the round trip of a bank read at 7 clock
edges for every partition, lane and bank, from the edge at which the partition's output register launches
the request to the edge at which its input register captures the response. The requirements allow at most
7. We measured it in RTL simulation of the whole top, with the working tree on top of commit 51866ed.

Method
======

The latency testbench (``tb/latency_tb.sv``) drives only the top's ports and watches the bank port of each
partition through the hierarchy. For each of the 40 pairs of partition and bank it points lane 0's main
queue at queue 2b and lane 1's at a queue in another bank of the partition's own half, fills both through
host-in 0 with host-out disabled, and turns record on. No other requester is active, so the pops meet no
contention at a bank or on the cross link. Each pop is matched to its response in issue order, and the
latency is the number of cycles from ``bank_rd_valid`` to ``bank_rsp_valid`` seen at the ports, plus one.

The SRAMs run on the kit's behavioral model. The clock gate cell is ``tb/latency_cells.sv``, a latch and an
AND gate in place of the kit's ``sg13g2_slgcp_1``, whose user-defined primitives the open simulator does
not read. From the project root, with ``KIT=$PDK_ROOT/ihp-sg13g2/libs.ref``:

.. code-block:: sh

   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Itb \
     --top-module latency_tb --Mdir build/latency/obj -o latency_tb \
     tb/latency_cells.sv $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
     $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $(python3 -c "import json; print(' '.join(json.load(open('designs/edac_top.json'))['files']))") \
     tb/latency_tb.sv
   build/latency/obj/latency_tb +seed=1

The build takes about a minute on 4 threads and the run 6 s.

Results
=======

Worst case in clock edges, over 7,440 measured pops (empty responses included):

============ ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Partition    b0   b1   b2   b3   b4   b5   b6   b7   b8   b9
============ ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
``u_codec0`` 7    7    7    7    7    7    7    7    7    7
``u_codec1`` 7    7    7    7    7    7    7    7    7    7
``u_codec2`` 7    7    7    7    7    7    7    7    7    7
``u_codec3`` 7    7    7    7    7    7    7    7    7    7
============ ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The testbench printed ``LATENCY PASS``. Every entry is exactly 7, near and far banks alike, so the
requirement is met with no margin and the design's aim of a uniform latency holds. Seeds 2 and 3, which
change the ring clock's phase and the payloads, gave the same table. The four-state simulator of the
tools' notes (*Tools*) gave the same table as well, both with this stand-in and with the kit's own cell
model for the clock gate.

On the frozen RTL
=================

``make latency`` on the RTL frozen at 4639dbe, one lane, gives the same table with 4,800 pops measured
and ``LATENCY PASS``. It is the figure of the build of a1ca0b0 in *Outline: three attempts at revision
2*, section Closure at the outline.

Fixes to the testbench
======================

The testbench did not build at first, because the shared test tasks read ``lanes``, which only the top
testbench declared. It now declares ``lanes`` too. Its final branch printed ``LATENCY FAIL`` and stopped
with an error even after ``LATENCY PASS``, because ``$finish`` ends the run only at the end of the time
step. The two outcomes are now exclusive. A copy built with a limit of 6 printed ``LATENCY FAIL`` and
exited with status 1, so a miss is reported.

Not checked
===========

- Latency under contention, at a bank or on the cross link, is outside this measurement.
- The entries hold for the RTL only. The gate-level netlist and the routed layout were not simulated.
