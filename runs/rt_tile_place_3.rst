rt_tile placement at SLOTS = 7
==============================

``make place-tile`` on the netlist with seven slots, the eight-stage box
tester and the ``&nf`` mapping, with setup repair at placement. The RTL was
commit 6db6863 with the timing changes to ``rt_tile_node_step.sv`` that the
next commit holds.

The floorplan sizes the tile from 6,439 um2 of logic, 709.5 um2 of scan
growth (9,733 flops) and 51.5 um2 of taps at 58%, which gives a die of
93.312 x 138.240 um (planned utilization 58.05%). After repair the cells fill
64.5% of the core::

  place: 51714 cells and 1767 taps, 7995.3 um2, utilization 64.5%
  place: setup WNS -20.8 ps, TNS -277.1 ps, hold WNS 18.4 ps
  place: 6.1% of the cells are SLVT (3258)
  Total          1406295        444708           31.62%             0 /  0 /  0

Every failing endpoint is in ``u_box_tester`` (32 endpoints, the worst in the
base and step codes of stage 2 and the child compares). The slack is inside
the 5% of the period (-52 ps) that this stage allows, and global route has no
overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/rt_tile_place_2.rst (``&nf``)
     - This run
   * - Setup WNS, TNS
     - 0.0 ps, 0.0 ns
     - -20.8 ps, -0.28 ns
   * - SLVT share
     - 7.3%
     - 6.1%
   * - Placed cells, utilization
     - 51,593, 64.4%
     - 51,714, 64.5%

The difference between the two runs is within the run-to-run movement of ABC
and repair (about 20 ps). The clock is ideal, hold is the placement estimate,
and only the SS corner was timed.

Release run on commit 4611967
-----------------------------

The same flow on commit 4611967, which adds the trail fix in
``rt_node_stack.sv`` (43,055 synthesized cells)::

  place: setup WNS -10.5 ps, TNS -50.6 ps, hold WNS 18.3 ps
  place: 6.2% of the cells are SLVT (3312)
  place: 51491 cells and 1767 taps, 7916.8 um2, utilization 63.8%
  Total          1406321        434237           30.88%             0 /  0 /  0

The planned utilization is 58.19% of the 93.312 x 138.240 um die.
