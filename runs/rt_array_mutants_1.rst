rt_array mutants of the main testbench
======================================

At a release only the main testbench (``rt_array_tb``, the runs of
``designs/rt_array.json``) counts against the mutant bars, so these runs
use a configuration of their own that is ``signoff/rt_array.toml`` without
its ``[[extra_bench]]`` tables. Each was run from the project's root as
``signoff run -j 4 CONFIG --only bench,mutants --out FOLDER`` on the
unchanged RTL, with the default draw.

The first run (folder ``out_before``) caught 22 of 30 mutants over all
modules and 13 of 20 in control logic:

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Six survivors sat in the box testers of single tiles (``rt_box_plane``,
``rt_box_difference``, ``rt_box_multiply``, ``rt_box_grid``,
``rt_box_base``, ``rt_box_interval``) and a seventh in the load enable of a
stage-2 register of ``rt_box_tester``. The main testbench reached the box
tester only through its traversal cases, which rarely sit on a rounding
boundary of the integer codes. One survivor cleared bit 39 of the hit
bus of rows 2 and 3 (bit 7 of t), and no case had two hits of a ray that
differ only there. Another let node answers through to the tiles while
answers to requests from before a supply loss were still due, and no run
had such an answer arrive after the tiles were on again.

Changes
-------

``+test=registers`` now also sends the 234 rounding-corner vectors of
``tb/rt_box_corner_vectors.hex`` through all eight tiles (``+box_vectors``,
``+box_count``, ``+box_repeat=8``). Each vector becomes a ray whose tree is
one node, the vector's node with every child turned into a leaf. The array
is reset first, so ray k goes to tile k mod 8, and the cache model answers
each tile's root request with the node of that tile's ray. The testbench
compares the leaves that each ray asks for with the vector's mask, and it
draws hits for the leaves whose distances are close together or equal, so
that the low bits of t and the primitive id decide the closest hit.

``+test=power_faults`` now holds every node answer back from the moment the
supply is dropped in ON until 100 cycles after the tiles are on again. It
checks that no ray is taken until the last of those answers is back, and
that they leave BAD_TAGS, STATUS.BAD_TAG and NODES_IN unchanged.

The second run (folder ``out_after``) passed both bars:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``out_before``)
     - After (``out_after``)
   * - Caught over all modules
     - 22 of 30 (73.3%)
     - 28 of 30 (93.3%)
   * - Caught in control logic
     - 13 of 20 (65.0%)
     - 15 of 20 (75.0%)
   * - Main testbench, 12 runs, sum of wall time
     - 16.0 s
     - 14.7 s
   * - ``+test=registers`` wall time
     - 0.1 s
     - 1.5 s

The wall times come from the run logs of each folder's bench check. The
machine carried other long runs at the same time, so the sums differ by
more than the 1.4 s that the box vectors add to ``+test=registers``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it stays
   * - 14, ``rt_box_multiply`` of ``u_tile2``, stage 3, the rounding select of one inverse product
     - Not reached by the main testbench. With every vector of ``tests/cases/box_test`` sent
       through each tile in turn, only vector 1932 (grazing class) in ``u_tile2`` showed it
   * - 24, ``rt_merge_chain`` of the result chain, activity of the last stage left out of the drain
     - A result in that stage still counts against its tile until it leaves the port, and
       DRAIN also waits for every ray count to reach zero. The change moves the end of DRAIN
       by a cycle at most, which the specification leaves free
   * - 94, ``rt_node_stack`` of ``u_tile6`` slot 2, reset value of the fill count
     - Every ray load clears the count before anything is pushed, so no input can show it
   * - 95, ``rt_node_stack`` of ``u_tile6`` slot 6, trail digits above the entered level
     - The trail is read only by a restart, so the ray must overflow and restart in that slot.
       The testbench cannot steer a ray to a slot, and the overflow case did not show it there
   * - 96, ``rt_slot_state`` of ``u_tile6`` slot 5, child entered on a depth-limit error
     - Needs a ray ending on the depth limit in that slot. The deep17 rays of ``+test=deep``
       did not show it, and it was not analysed further
   * - 99, ``rt_node_stack`` of ``u_tile5`` slot 3, trail advance at level 12
     - Needs a restart that advances level 12 in that slot. The overflow case restarts nearer
       the root
   * - 107, ``rt_node_stack`` of ``u_tile4`` slot 1, entry 3 written by every double push
     - Needs entry 3 live under a double push in that slot, with the lost entry deciding the
       result. Not shown by the overflow case and not analysed further

The whole configuration, box bench included, was then run as
``signoff run -j 4 signoff/rt_array.toml --only bench,mutants,coverage``
(folder ``full``). Every check passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 246 s
   PASS  coverage     6 of 6 items passed, 282 s
           note: branches: 99.5% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 987 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release

With both benches 29 of 30 and 17 of 20 were caught, and mutants 14, 94, 96
and 99 survived.

Not run here: gate-level simulation of the new runs, and the main testbench
with every vector of ``tests/cases/box_test``, which takes about 10 s and
was tried only in a mutant build outside sign-off.
