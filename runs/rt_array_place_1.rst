rt_array placement, first netlist
=================================

The first top netlist (32,079 cells, 15,007 flops, the eight tiles as
``rt_tile`` blocks from ``flow/views_tile.tcl``) was taken through
``flow/floorplan_array.tcl``, ``flow/pdn_array.tcl``, ``flow/scan_swap.tcl``
and ``flow/place.tcl`` four times. Timing is at SS with the functional
constraints, placement parasitics and ideal clocks.

Legalization in the channels
----------------------------

The first ``make place-array`` stopped in detailed placement::

  [INFO DPL-0034] Detailed placement failed on the following 117 instances:
  [INFO DPL-0035]  input20346
  [INFO DPL-0035]  u_ray_dispatch.hold_data_q\[85\]$_DFF_P_
  [ERROR DPL-0036] Detailed placement failed.

Global placement had pulled the ray dispatch holding register towards the
ray pins, into the west mouth of the middle channel. With the 137 port
buffers added there, the first 30 um of the channel held 581 cells and 99 um2
in 130 um2 of rows, more than legalization could spread within its 27 um
reach. Soft placement blockages over every channel and band beside the
tiles keep global placement out of them. Port buffers and repeaters still
legalize there, and the run went through.

Spine width
-----------

With the spine at 30.24 um (the larger of the specification's cut count of
1,050 wires at 60% of the vertical tracks, and the top's cells at 40%),
global route overflowed on every layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              947940        929773           98.08%             1 / 13 / 307984
   M5              696240        516786           74.23%             1 /  8 / 72781
   Total          3923862       2427177           61.86%            25 / 31 / 446272

``scripts/check_floorplan.py`` counts the nets whose placed pins lie on both
sides of each row boundary. They were 1,892, 1,898 and 1,946, not 1,050: the
row registers carry a second copy of the node bus between the rows they feed,
and the tile scan chains and per-tile links run the length of the spine.
At 60% of 64.2 vertical tracks per micron that needs 50.5 um. The floorplan
now sizes the spine from 1,950 wires, which gives 50.98 um, and the bands
shrink to 2.16 um because the north and south pins then fit over the spine.

The remaining overflow (968 gcells on M3) lay on four vertical lines over
tile 1 of each column. They were repeater nets of the ray beat multiplexer,
whose inputs (bits k and k + 136 of the ray) had pins in different channels.
With both bits of each pair in one channel, 1,936 gcells still overflowed, now
on eight nets over tile 5 from the leaf request output register
``u_leaf_arb.g_stage[3].u_merge.out_data``, which sits at the south end of the
merge chain, to pins in the northern channel. Leaf requests now leave through
the southern channel, as results do, and global route has no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spine 30.24 um
     - Spine 50.98 um
     - Pins by data flow
   * - Die
     - 223.78 x 611.28 um
     - 240.19 x 585.36 um
     - 240.19 x 585.36 um
   * - Setup WNS
     - -439 ps
     - -385 ps
     - -304 ps
   * - Setup TNS
     - -172 ns
     - -97 ns
     - -94 ns
   * - Hold WNS
     - 19.9 ps
     - 20.1 ps
     - 23.3 ps
   * - Placed cells, taps aside
     - 41,143
     - 39,353
     - 39,065
   * - Cell area with taps
     - 8,787 um2
     - 8,353 um2
     - 8,280 um2
   * - Global route overflow
     - 446,272
     - 968
     - 0
   * - Wires across the worst row boundary
     - 1,946
     - 1,723
     - 1,721

Timing
------

In the last run 858 endpoints fail. The worst paths run from ``node_rsp_tag``
through 15 cells into the age matrix of ``u_node_rsp_buf``
(``g_entry[k].g_age[j].g_pair.older_bit_q``) and its ``entry_tile`` and
``entry_slot`` registers, -304 ps after the port's 520 ps budget. The
response port is not registered before the buffer's write and age logic, so
this is for the RTL, not placement. ``u_node_rsp_dist`` misses by up to
-184 ps at 518 endpoints, where the node bus register drives the row
registers 300 um away. In the functional mode 172 ``scan_out`` ports miss by
up to -139 ps, since the tile scan outputs run the length of the spine to
the south edge against a 520 ps output budget.

Scan
----

The check fails on chains: 14,907 flops on ``clk`` and 120 on ``clk_axi``
need 60 chains of at most 256, and the top has 32 (``TOP_SCAN_CHAINS``).

The flow as it now stands
-------------------------

``make place-array`` on the next netlists (top 28,622 cells, tile 36,800
cells, tile outline 87.264 x 129.600 um) gave a die of 225.50 x 542.16 um
with the 50.98 um spine, no global route overflow, setup WNS -308 ps, TNS
-33 ns and hold WNS 27 ps over 333 failing endpoints, the worst still behind
the node response port (``node_in``, ``u_node_rsp_buf``, ``bad_tag``,
``entry_valid``). The worst row boundary carried 1,768 wires, 45.9 um of
spine at 60%. 36,201 cells fill 25.4% of the area outside the tiles. The
next rebuild (die 233.28 x 568.08 um) gave -195 ps, -12.9 ns and 26 ps of
hold, 36,478 cells and no overflow. ``signoff run --early`` passed on the
first of the two, taps included, and ``scripts/check_floorplan.py`` passes
every item on both except the chain count (59 needed, 32 available).

What was not checked
--------------------

The global routes above ran 2 and 5 rounds of rip-up, not the default 50,
so their overflow is an estimate. The tiles were placed from the abstract of
the tile netlist current at the time, which changed between runs.
