=================================
Scan flush and reset-state checks
=================================

We added two short simulations that the sign-off command does not make, for both levels. Both run in the
four-state simulator from ``make`` and end with a PASS or FAIL line and a nonzero exit on failure.

========================== ================================================================================
Target                     What it does
========================== ================================================================================
``scan-flush-<level>``     Traces every chain in the layout's netlist, holds the lengths to the placement's
                           chain report, then shifts a pattern through all nine chains at once on the
                           gate-level netlist and checks it at ``scan_out[k]`` after exactly the chain's length
``reset-x-<level>``        Runs the RTL through both resets at 200 ns from an unknown start and checks
                           that no control output is X or Z at the end of reset or in the 300 core cycles after
========================== ================================================================================

The netlists are ``NETLIST_SCAN_rs_codec`` and ``NETLIST_SCAN_edac_top``, by default the last netlist
of each level's layout flow (``final.v`` of the routed partition, ``4_groute.v`` of the top). At the top the partition's netlist runs in
all four instances, so a top chain is checked across ``u_codec0`` to ``u_codec3`` and the top's own segment.
The inputs are copied to ``build/checks/`` before the run, because the layout flow rewrites them.

Scan flush
==========

The trace (``scripts/scan_chains.py``) follows each chain from ``scan_in[k]`` through ``SCD`` and ``Q``,
across buffers and delay cells, and fails on a fork, a loop, an inversion, a chain that ends at another
output, a scan flop on no chain, a top chain that does not pass the four partitions first and in order, and
a segment length that differs from ``scan_chains.rpt``. It writes the lengths and the port list into the
testbench's include.

The testbench (``tb/scan_flush_tb.sv``) sets ``scan_en`` and ``test_mode``, pulses both resets and releases
them, since ``test_mode`` passes the reset ports straight to the flops. Both clocks run at 40 ns. Each chain
gets its own 160-bit pattern: 128 bits of an LFSR seeded apart for each chain, a run of twelve ones, a run of
twelve zeros and eight alternating bits. After the e-th shift, bit e - L must be at ``scan_out[k]``, so a
chain one flop short or long fails at its first bit. The ring clock lags the core clock by 10 ns, so a
``ring_clk`` flop inside a core chain takes its bit early and the chain shows one flop short.

================ ============================== ================= ====================== ===========
Level            Netlist                        Chains 0 to 7     Chain 8 (``ring_clk``) Result
================ ============================== ================= ====================== ===========
``rs_codec``     ``5_route.v``, ``final.v``     710, 7 x 711      55                     PASS
``edac_top``     ``2_place.v``, ``4_groute.v``  4900 to 4905      275                    PASS
================ ============================== ================= ====================== ===========

The last pair of runs used the routed partition (``final.v``, with fill cells) and the top's global-route
netlist, both with the port buffers of the flow at commit fdb19f9, which added this record. The top's own
segments are 2060 or 2061 flops (55 on the ring chain), as its report states. Every chain
carried all 160 bits with no error. A run takes 4 s at the partition and 12 to 18 s at the top, of which
the trace takes about 3 and 8 s.

Reset state
===========

The port script (``scripts/reset_x_ports.py``) reads the port list from the level's RTL header and fails
on a line it cannot read. Every output is a control output unless it is one of the wide data buses that the
script names with its valid (``ch_tx_data``, ``ch_cmd_addr``, ``bank_wr_data``, ``hostH_out_tdata``). A data
bus may be unknown only in a lane whose valid is 0. A new port is therefore checked without being listed.
The wide data inputs (``ch_rx_data``, ``ch_rx_erase``, ``bank_rsp_data``, ``hostH_in_tdata``) are held
unknown and all other inputs at 0, with ``test_mode`` low.

The testbench (``tb/reset_x_tb.sv``) holds ``rst_n`` and ``ring_rst_n`` low together from time 0 for 200 ns,
with ``clk`` at 6.667 ns and ``ring_clk`` at 40 ns (13.3 ns phase), then samples every output at the end of
reset and at each falling edge of either clock for 300 core cycles.

============ ========================= ==================================== ========
Level        Control outputs checked   Result                               Time
============ ========================= ==================================== ========
``rs_codec`` 15 (and 3 data buses)     RESET X PASS                         0.8 s
``edac_top`` 39 (and 10 data buses)    RESET X FAIL, 4 outputs              0.8 s
``edac_top`` 39 (and 10 data buses)    RESET X PASS, after the fix below    0.3 s
============ ========================= ==================================== ========

.. code-block:: text

   ERROR at the end of reset: host0_out_tdest has 5 of 5 bits X or Z
   ERROR at the end of reset: host0_out_tuser has 1 of 1 bits X or Z
   ERROR at the end of reset: host1_out_tdest has 5 of 5 bits X or Z
   ERROR at the end of reset: host1_out_tuser has 1 of 1 bits X or Z
   RESET X FAIL in 351 of 351 samples, 4 outputs

``host_egress`` loads ``{tuser, tdest, tdata}`` in one register on its gated clock, without reset, so
``tdest`` and ``tuser`` stay unknown until the first payload leaves. ``tvalid`` is low meanwhile, so a host
that follows AXI4-Stream ignores them, but the check counts them as control outputs. A copy of
``host_egress.sv`` in the build folder with ``tuser`` and ``tdest`` in a register of their own with an
asynchronous reset passed (39 control outputs, RESET X PASS), so this register is the only cause.
We made that change in ``rtl/host_egress.sv``: ``tdest`` and ``tuser`` now have their own register on the
same gated clock, reset to 0, and ``tdata`` keeps the register without reset. The top then passes.
Phases of 0.5, 20 and 39.5 ns for the ring clock gave the same results at both levels.

Failing inputs
==============

Each check was run on bad inputs in ``build/checks/mutants/``. The scan mutants were made from the netlists
above. The lengths of the good runs were passed as ``SCAN_EXPECTED`` to show the simulation failing
alone, with the trace skipped.

=============================================== ============================================================
Bad input                                       Outcome
=============================================== ============================================================
partition netlist, ``SCD`` of the 300th flop    trace: ``chain 3: broken after 299 flops``. Simulation with
of chain 3 tied to ``1'b0``                     the good lengths: chain 3, 72 of 160 bits wrong, FAIL
top netlist, ``SCD`` of the 1000th own flop of  trace: ``chain 1: ends at scan_out[2], not scan_out[1]``.
chain 1 and the 500th of chain 2 swapped        Simulation: chain 1 94 and chain 2 160 bits wrong, FAIL
partition report, chain 5 stated as 712         trace: ``rs_codec chain 5: 711 own flops ... 712 in ...``
good partition netlist, chain 5 expected at 712 simulation: chain 5, 72 bits wrong, FAIL
partition netlist, ``CLK`` of the 400th flop of trace passes, simulation: chain 3, 78 bits wrong, FAIL
chain 3 on ``ring_clk``
partition netlist, ``SCE`` of the decoder's     trace passes, simulation: chains 0 to 7 all 160 bits wrong
clock gate tied to ``1'b0``                     (unknown), FAIL
partition RTL, reset of the write lane's skid   ``ch_rx_ready``, ``bank_wr_valid`` unknown 20 ns after release,
buffer ``count`` removed                        RESET X FAIL
partition RTL, new output ``ring_spare_flag``   ``ring_spare_flag`` unknown, RESET X FAIL
left undriven
top RTL with the fixed ``host_egress`` copy,    ``host0_in_tready``, ``host1_in_tready`` unknown,
reset of ``host_ingress`` ``credit`` removed    RESET X FAIL
=============================================== ============================================================

On the build of a1ca0b0
=======================

``make scan-flush`` and ``make reset-x`` pass at both levels on the build of a1ca0b0, the flush on the
last netlist of each level with 0 errors in every chain (*Outline: three attempts at revision 2*, section
Closure at the outline).

Not checked
===========

- The shift runs in plain functional timing with zero-delay cells, so hold in shift mode and clock skew are
  left to timing analysis. The top was simulated as placed, before its clock tree and hold repair.
- A flop of the other clock at the head of a chain shifts in step with the chain and is not seen. Only a
  ``ring_clk`` flop inside a core chain was tried.
- The trace follows only buffers, delay cells and inverters. A lockup latch or any other cell in a chain
  would fail the trace even where the chain shifts correctly.
- The trace holds the netlist to the chain report next to it. After a new placement of the partition
  without a new route, ``5_route.v`` and the report can differ, and the check fails until both are rebuilt.
- The reset check covers one unknown start, both resets together, idle inputs and ``chan_id`` 0. A reset
  of one domain alone and resets in mid-traffic are left to the benches.
- Narrow fields that travel with a valid (queue numbers, ``tdest``, ``ch_cmd_beats``) are control outputs
  here and must be known. Only ``hostH_out_tdest`` fails on that rule.
