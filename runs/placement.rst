Placement and global route
==========================

We ran the layout chain from empty layout folders, with the netlists of the RTL of commit e7cac2b, which
added this record: both levels synthesized, the partition placed and abstracted, then the top placed and
globally routed. Every step ran with 4 threads, pinned to 4 cores. The chain is the CI sequence below,
and it took 7 minutes.

========================== ========== ================================================================
Target                     Wall time  Output
========================== ========== ================================================================
``synth-rs_codec``         7.9 s      ``build/synth/rs_codec/synth.v``
``rs_codec-floorplan``     0.5 s      ``build/rs_codec/1_floorplan.odb``
``rs_codec-place``         12.4 s     ``2_place.odb``, ``2_place.def``, ``2_place.png``
``rs_codec-abstract``      3.8 s      LEF and slow, typical and fast Liberty, one session each
``synth-edac_top``         6.5 s      ``build/synth/edac_top/synth.v``, with the partition's slow view
``edac_top-floorplan``     2.8 s      ``build/edac_top/1_floorplan.odb``
``edac_top-place``         33.6 s     ``2_place.odb``, ``2_place.def``, ``2_place.png``
``edac_top-groute``        351.6 s    clock tree, repair and global route, ``4_groute.odb``
``edac_top-congestion``    3.4 s      ``build/edac_top/congestion.png``
========================== ========== ================================================================

The two synthesis times are from the first pass of the day, because the second pass found the netlists
up to date. The top's global route starts from the clock-tree stage, and most of its time goes to the
hold repair there.

Results
-------

Slack is at the slow corner, hold at the fast one, from ``build/<level>/reports/<stage>.rpt``.

=============================== ============ ============ =============
Figure                          rs_codec     edac_top     edac_top
                                placed       placed       global route
=============================== ============ ============ =============
setup WNS (ns)                  -0.277       -2.545       -11.185
setup TNS (ns)                  -0.530       -660.488     -12520.815
hold WNS (ns)                   0.049        -0.293       -5.016
instances                       46,359       91,571       111,714
=============================== ============ ============ =============

The router's final congestion report at the top::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2         1320360        505181           38.26%             0 / 11 / 88448
    Metal3         1240648        554499           44.69%            27 /  0 / 65227
    Metal4         1859382        769525           41.39%             0 / 15 / 88133
    Metal5         2122049       1016316           47.89%            14 /  0 / 57635
    Total          6542439       2845521           43.49%            41 / 26 / 299443

The router judged 39% of the die to be above what detailed routing can fill, worst at (3715, 2016) um
in the east part of the bank field.

Worst paths
-----------

- Partition: ``u_key_solver.sigma`` to ``u_chien_forney.slot_odd`` in decoder lane 0 (-0.28 ns). It is an
  RTL path (synthesis gives the partition -0.63 ns), within the -0.33 ns that placement may show.
- Top: inside the half crossbars, ``u_ingress.head_data`` to ``push_request`` (-2.54 ns), and in the
  first run ``u_xbar_west.push_pending`` to ``u_link_west_east.head_record`` (-2.25 ns). Synthesis
  already misses these by 0.89 ns. Placement adds the rest, because the crossbar cells are spread over
  the bank field. The path of -2.54 ns starts in the corridor (y = 1588 um), runs through channel A
  (y = 1950 um) and ends in channel B (y = 2272 um).

Each half crossbar has about 14,100 cells and would fill its part of the 240 um corridor to 71%. That is
above the 70% that a guide may hold, so no guide is made and the placer spreads the cells into the gaps
and channels. We tried a corridor of 270 um, which makes the guides, but the router's regions are closed
to every other cell, and the cells left outside them then needed 102.7% of the remaining rows
(GPL-0301). The top is at 71.4% of its rows after placement, so a fix needs a taller die, or guides that
do not keep other cells out. We kept the corridor at 240 um.

After the clock tree the top's hold misses by 4.6 ns at the fast corner, and repair inserts 15,865 hold
buffers, which costs setup (-9.7 ns). This points at the tree's balance between the flops, the SRAMs'
clock pins and the partitions' clock pins, and has not been looked into yet.

Changes
-------

- The scan enable gets its own buffer tree (``sg13g2_buf_4``, 24 loads a buffer) after the scan chains
  are stitched. Before, repair strung more than 32 buffers and inverters in series on 7,873 of the top's
  scan flops. Repair still inserts cells along the tree's long wires, and the deepest path from
  ``scan_en`` to a flop is 48 stages at the top and 14 in the partition.
- The partition's typical view (``rs_codec_typ.lib``) is written too, because sign-off reads a view at
  each corner.
- The layout check reads the enable tree through buffers and inverters only and requires an even number
  of inversions, and its channel-width test no longer stops with a Tcl error.

Checks
------

``make rs_codec-check`` passes every item. ``make edac_top-check`` fails one item: utilization is 71.4%
of the rows after placement, against a target of 68%. The check was also run on a copy of the placed DEF
in which ``u_bank0.u_sram.u_low`` was flipped (``N`` to ``FN``), and it exited 1 on
``macro_orientation``.

The early sign-off run on each placed DEF gave SIGNOFF FAIL at both levels, on the same two items:

- constrained: in the func mode the nine ``scan_out`` ports have no ``set_output_delay``;
- exceptions: the ``set_false_path -to [get_ports scan_out*]`` of the func mode matches no path
  (``constraints/rs_codec.sdc`` line 83, ``constraints/edac_top.sdc`` line 80).

Lock and sdc passed at both levels. Detailed route, timing with the real clock tree and the full
sign-off were not run.
