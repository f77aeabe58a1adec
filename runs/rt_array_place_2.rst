rt_array placement with setup repair
====================================

The top at ``SLOTS`` = 7, with the eight-stage box tester in the tiles and
``repair_timing -setup`` in ``flow/place.tcl``, placed three times. The die is
237.600 x 576.720 um around tiles of 93.312 x 138.240 um, with a 50.976 um
spine and 6.48 um channels. Timing is at SS in the functional mode with
placement parasitics and ideal clocks; the tiles are timed by the Liberty
view of the placed tile.

Run 1: scan outputs
-------------------

The first run stopped in repair with ``RSZ-0025 max utilization reached``,
because the utilization cap of 80% counted the tiles. Without the cap::

  place: setup WNS -53.8 ps, TNS -1768.9 ps, hold WNS 23.2 ps
  place: 0.6% of the cells are SLVT (235)
  place: 36725 cells and 5540 taps, 8037.0 um2, utilization 81.5%

The 50 worst endpoints were ``scan_out`` ports, from the isolation register
copies through the clamps beside the tiles to the south edge, up to 500 um.
The SDC gave them the node ports' 520 ps outside the array in the functional
modes. Outside shift mode only the chip's test multiplexer beside the south
edge reads them, so they now get 300 ps (``constraints/rt_array.sdc`` and the
budget in ``signoff/rt_array.toml``). The register paths were all within
-33.4 ps.

Run 2: spine busy
-----------------

With the scan budget changed, one endpoint failed::

  spine_busy_q$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)  987.96 1080.78  -92.82 (VIOLATED)
  place: setup WNS -92.8 ps, TNS -92.8 ps, hold WNS 24.9 ps

``spine_busy_q`` ORs busy flags of the row registers, merge stages and tag
tables along the whole spine into one flop at the south end for the
power-off drain: an AND-OR tree with three pairs of repeaters on its way
south. The terms are now registered before the OR. The drain also waits for
every ray count to reach zero, and a ray's count drops only after all of its
transfers are answered, so the extra cycle cannot let a power-off through
with a transfer in flight.

Run 3
-----

On commit 4611967, with the busy terms registered and the tile views from
runs/rt_tile_place_3.rst (release run), 30,406 synthesized cells::

  place:   u_node_req_arb.u_chain          178 endpoints, worst -21.8 ps
  place:   u_leaf_arb.u_chain               60 endpoints, worst -19.5 ps
  place: setup WNS -21.8 ps, TNS -4153.1 ps, hold WNS 23.1 ps
  place: 0.0% of the cells are SLVT (15)
  place: 36929 cells and 5540 taps, 8046.7 um2, utilization 81.5%
  Total          5224447       1965719           37.63%             0 /  0 /  0

The slack is inside the 5% of the period allowed at this stage, and global
route has no overflow. The failing endpoints are the entry registers of the
northern merge stages, whose queue select reaches across the spine; they are
the first to look at once the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Setup WNS
     - -53.8 ps
     - -92.8 ps
     - -21.8 ps
   * - Setup TNS
     - -1.77 ns
     - -0.09 ns
     - -4.15 ns
   * - Hold WNS (estimate)
     - 23.2 ps
     - 24.9 ps
     - 23.1 ps
   * - Worst endpoint
     - ``scan_out`` ports
     - ``spine_busy_q``
     - northern merge stage


Not checked at this stage: hold beyond the placement estimate, clock trees,
corners other than SS, and IR drop.
