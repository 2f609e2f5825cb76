==========================
Partition port budgets
==========================

The partition ``rs_codec`` is hardened once and timed alone, so each of its ports gets a share of the
flat path that crosses it. The top's budgets are fixed by the requirements (section Targets). We derive
the partition's from the floorplan of the plan (section Floorplan), where every flat path through a
partition port is short and known.

Both levels count a port delay from the mean clock arrival at their own registers (``at_mean_arrival``
in the constraints). The top's clock tree brings the partitions' registers to that same mean, using the
insertion delay that the partition's timing views give, so the two references agree within the clock
skew at port registers. The 0.3 ns that we add on the device ports covers that skew together with the
top's port buffer.

Every partition output is driven straight by a flop, and every input is captured by a flop with at most
a few gates before it (the Moundou-EDAC interface, section Partition ports), so the partition's own share
of each path is one clock-to-output or one setup time and those gates, plus its port buffer and the wire
to the register.

Budgets
=======

All budgets are for ``func`` at 6.667 ns on ``clk`` and 40 ns on ``ring_clk``, with 0.2 ns of setup
uncertainty. Minimum delays are 0 ns, except on the device ports (see Device ports).

=================================== ============== ============== ===============================================
Ports                               Clock          Budget (ns)    Flat path outside the partition
=================================== ============== ============== ===============================================
``ch_rx_*``, ``ch_tx_*``,           ``clk``        3.0            top budget 2.7 ns, the top's port buffer and
``ch_cmd_*`` (in and out)                                         about 27 um of wire to the top pin below
``bank_*`` (in and out)             ``clk``        4.0            one register-to-register cycle to or from the
                                                                  half crossbar in the corridor above
``ring_in_*``, ``ring_out_*``       ``ring_clk``   18.0           the neighbouring ring node, across a plain
                                                                  channel or the spine
``chan_id``                         ``clk``        2.7            a tie cell at the top
``scan_in``, ``scan_out`` (shift)   ``clk``,       18.0           the neighbouring partition's chain
                                    ``ring_clk``
``rst_n``, ``ring_rst_n``           none           6.0 bound      asynchronous, released by ``reset_sync``
=================================== ============== ============== ===============================================

Chains 0 to 7 are timed on ``clk`` and chain 8 on ``ring_clk``. Outside ``shift`` the scan inputs are
held low and ``scan_out`` is not sampled, so neither carries a budget in ``func``.

Device ports
------------

The partition stands on the foot of port-buffer rows, 26.88 um above the die's south edge, and its south
pins lie straight above the top's pins in the sequencer's order. A device signal therefore passes the
sequencer's 2.7 ns, the top's port buffer (about 0.2 ns at the slow corner with the 5% derate) and about
27 um of wire before it reaches the partition pin. We give the partition a budget of 3.0 ns, which leaves
3.47 ns inside for the input buffer and the wire to the capture flop, and the same on outputs.

The device ports run between the partition's pins and the top's ports with no cell between, and the
top's port budgets count from the top's registers. The two trees do not track each other across
corners, so the partition keeps hold margin on both sides: its device outputs are held 0.4 ns after its
own edge (a minimum output delay of -0.4 ns) and its device inputs 0.2 ns (a minimum input delay of
-0.2 ns). The margins came with the first routed tops in bank columns (*Top routed in bank columns*,
section Timing on the routes). Without them a routed top missed hold on ``ch2_cmd_*`` by 0.18 ns, and
flat timing on ``ch0_rx_data`` by 0.09 ns, but no run record keeps those two runs.

Bank port
---------

A read request leaves the partition's north-edge register at edge 0 and is captured by the lane ingress
buffer of the half crossbar at edge 1 (section Bank round trip). Responses and credits make
the same trip in the other direction, from the response or pad register in the corridor to the
partition's input register. One cycle holds 6.47 ns after the uncertainty. We split it as follows:

- The partition keeps 2.47 ns: the clock-to-output of its port flop (about 0.45 ns), the output buffer
  and up to 100 um of wire to the north pin.
- The top gets 4.0 ns: the wire from the partition's north pin into the corridor and along it to the
  lane's register, at most about 1.7 mm (the partition's 1,033 um width plus the 624 um corridor of the
  build of a1ca0b0), with repeaters, and the setup of the capture flop.

The far hops of the bank round trip are 2.5 to 3.5 mm in one cycle, so 1.7 mm in 3.85 ns leaves margin
for the repeaters and for the tree's skew between the levels. The sign-off runs of both levels met setup
on the build of a1ca0b0 (partition +0.139 ns, top +0.265 ns).

Register ring
-------------

The ring runs on ``ring_clk`` at 40 ns and every node registers its input and output. A hop from one
partition to the next crosses a 30 um plain channel or the 250 um spine, so 18 ns on each side of the
pin (36 ns in a 39.8 ns window) is far more than the wire needs. The budget matches the top's ring ports,
so the first and last partitions need no special case.

Resets and crossings
--------------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through ``reset_sync`` in each
domain, so they carry a bound of 6.0 ns (``set_max_delay -ignore_clock_latency``) and no hold check. The
same bound applies to every path between ``clk`` and ``ring_clk``, which all pass the ``ring_node``
handshake with the address and data held stable, so each qualified bit settles within one core period of
its request.

The top against flat timing
---------------------------

The top's sign-off times each partition copy by the partition's timing views, and flat timing
(``make flat-timing``) times every copy by its netlist and extracted SPEF. Two things keep the two
close:

- The extraction rules are nominal, and sign-off times the slow corner with 1.12 times their
  capacitance and the fast corner with 0.88 times it (its corners check). The partition's views, flat
  timing and the top's ECO take the same factors (``CAP_FACTOR_slow``, ``_typ`` and ``_fast`` in
  ``flow/flow.mk``). With views from the nominal SPEF the top saw the partition's outputs early, and
  flat timing on the build of 40266e7 missed by 0.140 ns on a bank read queue into the east crossbar,
  which the top passed.
- Flat timing counts the partitions' registers into the mean clock arrival, and there the mean lay
  about 0.5 ns ahead of the top's own on the build of 50d5481, so an output budget ends 0.5 ns sooner
  flat. The device outputs leave from the partitions' own port flops and follow their tree. The host-out
  registers stand in the corridor, up to 1.9 mm of wire from their pins, and on 50d5481 missed flat by
  0.342 ns while the top passed them with +0.15 ns. The top's repair, from the clock tree on, takes the
  host outputs against a budget 0.7 ns tighter (``host_out_setup_margin`` in ``flow/edac_top/setup.tcl``).
  Reports and sign-off keep the constraints' 3.3 ns.

These figures are from the builds of 50d5481 and 40266e7 (*Top: host-out margin and corner-scaled
partition views*). On the build of a1ca0b0 flat timing passes in both modes at both corners, with func
setup +0.111 ns at the slow corner and hold +0.104 ns at the fast corner (*Outline: three attempts at
revision 2*, section Closure at the outline).
