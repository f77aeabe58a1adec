Protea-RTT specification
========================

Protea-RTT is the ray traversal array of a GPU ray-tracing core. It takes rays
from the shader core, walks a four-wide bounding volume hierarchy (BVH) by
fetching nodes from the cache, sends the leaves that a ray reaches to the
triangle unit, keeps the closest hit and returns one result per ray. Eight
hardened ``rt_tile`` blocks do the traversal. The ``rt_array`` top holds the
spine logic between them: ray dispatch, node-request arbitration, the node
response buffer and its distribution bus, the triangle-unit links, result
return, the AXI4-Lite registers, power control and isolation.

The array is built in ASAP7 at 960 MHz with no macros. It was planned at
about 239,000 cells, and the current netlist is larger (see "Size"). Each shader core has one array, and a GPU has 64.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - ``rt_tile``
     - Hardened block with one LEF, GDS and Liberty, placed as ``u_tile0`` to ``u_tile7``
   * - ``rt_array``
     - Top level with the spine logic, isolation, power control and registers, and the tiles as macros
   * - ``clk``
     - Core clock on port ``clk``, 1041.667 ps (960 MHz), at both levels. It is an eighth of the 7,680 MT/s LPDDR5X rate
   * - ``clk_axi``
     - ``rt_array`` only. Generated clock of 2083.333 ps on the output of the clock-gate wrapper ``u_cg_axi``, edges {1 2 5} of ``clk``
   * - ``func``
     - Functional mode at both levels
   * - ``rt_off``
     - ``rt_array`` only. VDD_RT is off and isolation is on, by case analysis on the isolation register
   * - ``shift``
     - Scan shift at both levels, ``clk`` at 10 ns, ``test_mode`` at 1 and the scan flops' SE pins at 1. ``scan_en`` itself stays free, because the timer passes no clock through a clock gate whose test enable is constant
   * - VDD, VDD_RT, VSS
     - Always-on top supply, the tiles' switched supply, and the shared ground

The gate enable of ``u_cg_axi`` is ``s_axi_clk_en`` registered once on
``clk``. That register has no reset, because ``clk_axi`` must run while the
array is in reset. ``clk`` and ``clk_axi`` are synchronous, so every path
between them is timed and none is synchronised. The AXI4-Lite master sees
``clk_axi`` as its clock. Because the enable is registered once before the
gate, ``clk_axi`` rises on the second ``clk`` edge after a cycle in which
``s_axi_clk_en`` is high, and the master chooses the phase by the cycles in
which it drives ``s_axi_clk_en``.

Sizing parameters
-----------------

All sizes are set in the package ``rt_pkg`` and are never overridden at
instantiation.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``SLOTS``
     - 7 (accepted 6 to 10)
     - Ray slots per tile, set from the first synthesis (see "Size")
   * - ``TILES``
     - 8
     - Tiles in the array
   * - ``STACK_DEPTH``
     - 6
     - Node-stack entries per slot
   * - ``TRAIL_LEVELS``
     - 16
     - Levels of the restart trail, and the deepest inner node level plus one
   * - ``LEAF_ENTRIES``
     - 2
     - Postponed-leaf entries per slot
   * - ``NRSP_DEPTH``
     - 8
     - Entries of the node response buffer, and the node credits handed to the cache
   * - ``TILE_SCAN_CHAINS``
     - 44
     - Scan chains of one tile
   * - ``TOP_SCAN_CHAINS``
     - 64
     - Scan chains of the top's own flops

Box test
--------

``rt_box_tester`` decides for each child of a node whether the ray's
interval [tmin, tcur] meets the child's quantized box. It must never report
a miss for a child whose exact box the ray meets, and it may report a hit
for a child that the ray passes close by. The arithmetic below is the
contract between the RTL and the reference model, which must agree on every
hit mask bit for bit.

The test runs in two number systems. Per node and axis, the ray-to-node terms
are formed in floating point with 12-bit significands and directed rounding.
They are then converted to integer codes on one fixed-point grid for the
node, on which the twelve plane distances of a child pair are a multiply-add
each and the slab test is integer compares. Every step rounds outward, and
every code saturates only where the order against the relevant distances is
kept, which is what makes the test conservative.

Reading binary32 fields
~~~~~~~~~~~~~~~~~~~~~~~

A binary32 field with sign s, exponent field x and fraction m reads as
(-1)^s * (1 + m / 2^23) * 2^(x - 127) for x from 1 to 255, and as zero for
x = 0. Denormals are read as zero (flushed), and an exponent field of 255 is
read as an ordinary number, except on an inverse direction d, where it marks
a parallel axis. The guarantee of no false miss holds for the values as read.

Notation
~~~~~~~~

RD(v) and RU(v) round v toward minus and plus infinity to a significand of
12 bits (an 11-bit fraction), with no limit on the exponent. Zero is exact.
floor and ceil are the integer roundings. For a non-zero v, k(v) is the
integer with 2^(k(v) - 1) <= abs(v) < 2^k(v), and k(0) = -400. sat(v, n)
clamps v to the range -2^n to 2^n.

Per node and axis
~~~~~~~~~~~~~~~~~

For each axis a with origin o, inverse direction d, node origin p and scale
exponent e:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - Difference
     - D_dn = RD(p - o), D_up = RU(p - o), with p - o exact
   * - Inverse
     - I_dn = RD(d), I_up = RU(d)
   * - Products
     - P, the four exact products of {D_dn, D_up} and {I_dn, I_up}
   * - Step
     - C_dn = I_dn * 2^(e - 127), C_up = I_up * 2^(e - 127)
   * - Range exponent
     - k_a = max(kD + kI, kI + e - 119) + 1, with kD = max(k(D_dn), k(D_up)) and kI = max(k(I_dn), k(I_up))

An axis is parallel when the exponent field of d is 255. Over the node's
whole grid (q from 0 to 255) the plane distance on axis a lies within
2^k_a in magnitude, so any distance at which the ray is inside the node lies
within 2^k_a for every axis that is not parallel.

Grid of the node
~~~~~~~~~~~~~~~~

The node's distances are coded on a grid of step u = 2^(E - 14), where

E = clamp(min(k_a over axes that are not parallel, max(x_tmin, x_tcur) - 126), -300, 130)

and x_tmin and x_tcur are the exponent fields of tmin and tcur. With
R = 2^E, every distance at which the ray can meet the node inside
[tmin, tcur] lies within R in magnitude. The codes are:

.. list-table::
   :header-rows: 1

   * - Code
     - Value
   * - Interval
     - X_min = sat(floor(tmin / u), 15), X_cur = sat(ceil(tcur / u), 15)
   * - Base, per axis
     - B_dn = sat(floor(min P / u), 24), B_up = sat(ceil(max P / u), 24)
   * - Step, per axis
     - S_dn = floor(C_dn / u), S_up = ceil(C_up / u)
   * - Origin on the grid, per axis
     - W_dn = sat2(floor(-2 * D_up * 2^(127 - e))), W_up = sat2(ceil(-2 * D_dn * 2^(127 - e))), where sat2 clamps to -2 to 512

W codes the origin's position on the node's own grid in half steps. An axis
that is not parallel is steep when one step of the grid takes more than 2R
of distance, which is the case when the sign bit of d is 0 and
S_dn >= 2^15, or when it is 1 and S_up <= -2^15. Every other axis that is
not parallel is sloped, and then both steps lie within 2^15 + 32 in
magnitude.

Per child
~~~~~~~~~

On a sloped axis the plane codes of a child are

T_dn(q) = sat(B_dn + q * S_dn, 15), T_up(q) = sat(B_up + q * S_up, 15),

and the near and far codes are near_a = T_dn(q_lo), far_a = T_up(q_hi) when
the sign bit of d is 0, and near_a = T_dn(q_hi), far_a = T_up(q_lo) when it
is 1.

A parallel or steep axis sets no near or far code. Along it the ray stays
within half a step of its origin's grid position over every distance up to
R, so the child passes the axis when W_up >= 2 * q_lo - m and
W_dn <= 2 * q_hi + m, with the margin m = 0 on a parallel axis and m = 1 on
a steep one.

Child c is hit when its valid bit is 1, it passes every parallel and steep
axis, and

max(X_min, near_a over sloped axes) <= min(X_cur, far_a over sloped axes).

tcur is the slot's current limit. It is the ray's tmax until a hit is
accepted, and the closest hit's t after that. The four hit bits form the
child-hit mask.

Why no child is missed
~~~~~~~~~~~~~~~~~~~~~~

Each lower code is at most, and each upper code at least, the exact value
that it stands for, because every rounding goes outward and q is never
negative. A saturated code stays on the same side of every distance within
2R that it is compared with, so the order of every comparison that can
decide a hit is kept. A base code beyond 2^24 saturates only where every
plane of the axis lies beyond 2^15, on the same side.

The price is looseness. Each axis's plane codes carry the rounding of that
axis's own base, which can be much larger than the node's range, so a child
missed by a small fraction of its distance is often reported hit. The model's
tightness test reports about half of the children missed by 2^-8 of their
distance as hits, a quarter of those missed by 2^-6, and almost none beyond
2^-4. On the workload case this costs about 4% more node visits than an exact
test.

Traversal
---------

Each slot holds one ray and walks the BVH depth first, taking the children of
a node in index order. Inner children that are hit are entered, the lowest
index first. Leaf children that are hit are postponed. They wait in the
slot's two-entry postponed-leaf buffer until the group turns to the leaf
phase, and go onto the stack when the buffer is full. The root node sits at
level 0, and its children at level 1.

Slot state
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Meaning
   * - Ray
     - 272
     - The ray as received
   * - Best hit
     - 1 + 32 + 32
     - Hit seen, its t and primitive id
   * - Current node
     - 40 + 4
     - Line address and level of the node to fetch or being tested
   * - Stack
     - 6 x 48
     - Entries {kind, pointer 40, count 4, level 4 or leaf, child index 2}
   * - Trail
     - 16 x 2
     - For each level, the index of the child on the current path
   * - Overflow
     - 1
     - An entry was dropped since the last restart

Node step
~~~~~~~~~

When the mask of a node at level L arrives:

#. Every hit leaf child goes to the leaf buffer, in index order, until the
   buffer is full.
#. The hit inner children with an index at least trail[L] are the
   candidates.
#. When no leaf was left over, the lowest candidate c is entered and the
   others are pushed, highest index first, so that they pop in index order.
#. When leaves were left over, every candidate is pushed, highest index
   first, then the leaves left over in index order, and the slot pops. The
   leaf entries are then on top of the stack, and they are popped into the
   leaf buffer before the slot goes deeper.
#. With no candidate and no leaf left over the slot pops.

Entering child c of a node at level L sets trail[L] to c and clears the trail
below L if c differs from the old trail[L]. The child becomes the current
node at level L + 1. A node at level 15 with an inner candidate ends the ray
with the error status, because the BVH is deeper than the trail can follow.
No entry of level 16 is ever pushed, so the level field of a stack entry
needs four bits.

A push onto a full stack drops the oldest entry and sets the overflow bit.
Because leaf entries are always on top and are popped before anything else
is pushed, a dropped entry is always an inner one.

Pop
~~~

A popped inner entry of level L and index c is entered as above, as child c
of the node at level L - 1. A popped leaf entry goes to the leaf buffer, and
the slot pops again once it has room.

When the stack is empty and the overflow bit is clear, the ray is done once
its leaves are finished. When the stack is empty and the overflow bit is set,
the slot restarts. Let L be the level of the last node tested. trail[L - 1]
is advanced by one, and a level that passes 3 returns to 0 and carries into
the level above. The trail below the level that was advanced is cleared. A
carry out of level 0 means the whole tree is finished. Otherwise the overflow
bit is cleared and the root becomes the current node again.

On the way down the trail selects the same path, the inner siblings of the
path that are still ahead are pushed again, and the leaf children of nodes on
the path are issued again. The stack only ever holds children of nodes on the
current path, and a carry passes a level only when the path child there is
the last child (index 3), so every dropped entry is found again on the way
down. A leaf found twice returns the same hit, which the closest-hit rule
takes once.

Leaf phase and the phase vote
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slots of a tile form one group, which is in the inner phase or the leaf
phase. In the inner phase a slot with a current node fetches and tests it.
In the leaf phase a slot with a postponed leaf sends a leaf request for it
and frees the entry once it is sent. A slot has at most one leaf request
outstanding. A slot's postponed leaves may be sent in either order.

``rt_phase_sched`` votes every cycle. A slot votes inner when it has inner
work (a current node, a non-empty stack or a restart) and room in its leaf
buffer. It votes leaf when it has a postponed leaf and either its buffer is
full or it has no inner work. The group goes to the leaf phase when the leaf
votes outnumber the inner votes, and stays in or returns to the inner phase
otherwise. The vote and the stack pop that it selects close in one cycle,
from the slot states through the vote, pop select and stack read to the
next-node register.

Hits and the end of a ray
~~~~~~~~~~~~~~~~~~~~~~~~~

A hit return with hit = 1 is taken when the slot has no hit yet, or when its
t is less than the best t, or equal to it with a lower primitive id. A ray is
done when it has no inner work, no postponed leaf and no leaf request
outstanding. Its result then goes out and the slot is free for the next ray.
A ray ended by the depth limit also waits for its outstanding leaf request,
and returns the error status with a primitive id of zero. Leaves still
postponed are dropped.

Tile interface
--------------

Every ``rt_tile`` input is registered at the pin and every output comes from
a register, so a tile boundary costs one cycle in each direction and no path
crosses it combinationally. The pins sit on the long edge that faces the
spine.

.. list-table:: ``rt_tile`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Tile clock, gated at the top
   * - ``rst_n``
     - in
     - 1
     - Synchronous tile reset from the power controller, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test bypass of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_SCAN_CHAINS`` each
     - Scan chains, outputs tied low in the RTL until stitched
   * - ``root_addr``
     - in
     - 40
     - Line address of the BVH root, from the ROOT registers
   * - ``ray_in_valid``, ``ray_in_data``
     - in
     - 1, 136
     - A ray in two beats in consecutive cycles, bits 135:0 first
   * - ``ray_credit``
     - out
     - 1
     - One pulse per slot freed
   * - ``node_req_valid``, ``node_req_data``
     - out
     - 1, 44
     - {slot[3:0], line address[39:0]}
   * - ``node_req_credit``
     - in
     - 1
     - One pulse per entry freed in the spine's node-request queue for this tile
   * - ``node_rsp_valid``, ``node_rsp_slot``, ``node_rsp_data``
     - in
     - 1, 4, 512
     - A node for a slot, at most one every two cycles
   * - ``leaf_req_valid``, ``leaf_req_data``
     - out
     - 1, 64
     - Leaf request in the port layout, tile field zero
   * - ``leaf_req_credit``
     - in
     - 1
     - One pulse per entry freed in the spine's leaf-request queue for this tile
   * - ``hit_ret_valid``, ``hit_ret_data``
     - in
     - 1, 80
     - Hit return in the port layout
   * - ``result_valid``, ``result_data``
     - out
     - 1, 64
     - Result in the port layout
   * - ``result_credit``
     - in
     - 1
     - One pulse per entry freed in the spine's result queue for this tile
   * - ``idle``
     - out
     - 1
     - No slot holds a ray and no output is pending

Credit rules
~~~~~~~~~~~~

A link that can be held back (node requests, leaf requests and results from a
tile, rays into a tile) is credit based. The sender counts credits and sends
only while it has one, and the receiver frees an entry and returns a credit
pulse for it. Nothing is ever lost or sent twice, however long the port
behind the receiver is held back.

.. list-table::
   :header-rows: 1

   * - Link
     - Sender
     - Credits after reset
     - Credit returned when
   * - Ray
     - ``rt_ray_dispatch``
     - ``SLOTS`` per tile
     - A slot is freed after its result is sent
   * - Node request
     - Tile
     - ``LINK_DEPTH``
     - The spine queue entry for the tile moves on
   * - Leaf request
     - Tile
     - ``LINK_DEPTH``
     - The spine queue entry for the tile moves on
   * - Result
     - Tile
     - ``LINK_DEPTH``
     - The spine queue entry for the tile moves on

``LINK_DEPTH`` is 4, the length of the credit loop: the tile's output
register, the spine queue write, the credit pulse register and the tile's
credit input register. Node responses and hit returns need no credits,
because the slot that asked for each is waiting for it and has room.

Every merge stage along the spine that forwards requests or results between
rows is credit based in the same way, with queues of ``LINK_DEPTH`` entries.
A tile's reset returns its credit counters to their reset values, and the
top's counters for that tile are reset with it, so both sides agree.

Top level
---------

The spine logic sits behind the ports, formats, registers, resets and power
sequence of ``rt_array``, which are given in the Protea-RTT interface
document.

Spine units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rt_ray_dispatch``
     - Takes a ray from ``ray_in``, picks a tile that has a slot credit (round robin from the tile after the last one served) and sends the ray to it in two beats on the ray bus. After ``rst_n`` the first ray goes to tile 0. Counts rays per tile (dispatched minus results returned)
   * - ``rt_node_req_arb``
     - Merges node requests row by row on their way north, adds the tile to the tag, records each outstanding tag and drives ``node_req``
   * - ``rt_node_rsp_buf``
     - Holds ``NRSP_DEPTH`` responses of 520 bits (tag and line) and hands out the node credits
   * - ``rt_node_rsp_dist``
     - Drives the one 512-bit spine bus that reaches every tile
   * - ``rt_leaf_arb``, ``rt_result_arb``
     - Merge leaf requests and results row by row, add the tile number to leaf requests, and drive ``leaf_req`` and ``result``
   * - ``rt_hit_route``
     - Sends a hit return to the tile that its tile field names
   * - ``rt_axi_regs``
     - AXI4-Lite channel logic and the register file
   * - ``rt_power_ctrl``
     - Power sequence, tile reset, tile clock enables and isolation
   * - ``rt_cg``, ``rt_sync2``, ``rt_iso_clamp``
     - Wrappers of the clock-gate cell (test bypass on SE), the two-flop synchroniser and the AND clamp

A tile row r holds ``u_tile{r}`` in the west column and ``u_tile{r+4}`` in
the east column. Node requests, leaf requests and results are merged row by
row. Each row stage takes the two tiles of its row and the stage upstream, in
round robin, into a registered, credit-based output, so that exactly one bus of
each kind crosses any cut of the spine. Node requests merge from south to
north and leave at the north edge. Leaf requests and results merge from north
to south and leave near the south end, where they turn to the east and west
edges. A ray stays in its tile's ray count, which the drain and the tile
clock gate use, until its result leaves the array. Its slot credit returns
when the tile sends the result.

Tile clocks
~~~~~~~~~~~

Each tile clock is gated at the top by its own ``rt_cg``. The gate is open
while the tile is on and either its reset is asserted or it is active. A tile
is active from two cycles before the dispatcher sends it the first beat of a
ray until it has been quiet for eight cycles, where quiet means that its
``idle`` output is high, its ray count is zero, no node request, leaf request
or result of the tile is in a spine queue or in flight, and no credit pulse is
on its way to it. A stopped tile therefore never misses a credit or a
transfer.

Inside the tile every enabled register group (the ray registers, stack and
trail of each slot) has its own ``rt_cg``.

Test
----

Each level has full scan. Flops are swapped to scan flops and stitched after
placement by the project's own scripts, into balanced chains of at most 256
flops. Each chain holds flops of one clock domain (``clk`` or ``clk_axi``)
and one level. Every clock gate's SE pin is driven by ``scan_en``. The scan
ports are in the RTL at both levels, with outputs tied low until they are
stitched, and the top passes each tile chain to its own ``scan_in`` and
``scan_out`` pair.

``flow/scan_stitch.tcl`` stitches each level after placement and before the
clock tree. It tries three orders of each domain's flops and keeps the
cheapest, counting each hop from the leaves of one clock gate to those of
another as 40 um of wire. Such a hop needs hold cells once the tree is built,
because the two gates' clocks arrive apart, so a chain may take up to 40 um
of extra wire to stay within one gate. Two orders cut the flops into bands, parallel to or
across the edge that holds the scan ports, and walk each band in lanes out
and back so that a chain starts near its ``scan_in`` pin and ends near its
``scan_out`` pin. The third visits the clock gates nearest first, takes each
gate's flops nearest first, and cuts that sequence into chains, so that a
chain leaves a gate's leaves only where the gate runs out. Short stretches of
every chain are then reversed where that makes it cheaper. A synchroniser's
first stage is put just ahead of its own second stage, so no chain ends on
one. SDFHx1 has only QN, so a chain inverts at every flop.

On the placed tile of runs/rt_tile_route_6.rst ("rt_tile rebuilt with chains
kept within clock gates' leaves") the third order wins:

.. list-table:: Tile chain orders
   :header-rows: 1

   * - Order
     - Chain wire (um)
     - Hops between two gates' leaves
   * - Bands across the spine edge, hops weighted by wire alone (previous flow)
     - 17,824
     - 5,975
   * - Bands parallel to the spine edge
     - 41,460
     - 2,570
   * - Bands across the spine edge
     - 31,221
     - 2,629
   * - Gate by gate
     - 35,926
     - 110

At the top the chains are stitched again once the clock tree is built,
branch by branch, and a lock-up latch (DLLx1, open while ``clk`` is low)
sits at each hop from one branch to the next, so that scan hold is met by
the order of the chain rather than by hold cells. The clock trees section
gives the details. The tile's chains keep the order of their stitching.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Domain
     - Chains
     - Flops per chain
   * - ``rt_tile``
     - ``clk``
     - 44
     - 221 to 222
   * - ``rt_array``
     - ``clk``
     - 63
     - 234 to 235
   * - ``rt_array``
     - ``clk_axi``
     - 1
     - 166

The top's own scan pins are on the south edge, so its chains reach their
first and last flops over wires of up to 570 um, which shift at 100 MHz
tolerates. ``scripts/scan_shift.py`` shifts a pseudo-random pattern through
every chain of a stitched netlist in Icarus, four-state, and checks each
``scan_out`` from exactly the chain's length on, with the chain's polarity.

Size
----

The first estimate was 28,000 cells per tile at eight slots and about 15,000
to 17,000 at the top, 239,000 in all. The first synthesis of the whole RTL
(``flow/synth.tcl`` on the first complete netlists) gave 57,076 cells for
``rt_tile`` at ``SLOTS`` = 8 and 31,658 for the top's own logic, so the array
came to about 488,000. Of the tile, about 36,000 cells were the box tester of
the first arithmetic contract, which has since been replaced. At the top,
13,400 cells are the 33 link queues that the credit loops need, which the
estimate left out. The slot-dependent part of the tile is about 1,900 cells a
slot, so even six slots leave the array above 239,000. Six slots, however,
leave too few rays in flight to keep the node port busy. The workload run of
the testbench (``+test=workload``, cache latency 4 to 24 cycles) accepted
87.6 node responses per 100 cycles at six slots and 97.5 at seven, against a
target of 90. ``SLOTS`` is therefore 7, the value nearest 239,000 that meets
the throughput target.

The throughput figure is measured on the ``workload`` case of
``tests/cases``: incoherent secondary rays with a tmin of 1e-3 in a
clustered scene of 2,500 triangles inside a tiled room of 640 more, with a
BVH of 824 nodes built by binned SAH. The testbench queues the first 240 rays
of the case with no gaps on ``ray_in``. The cache answers each node request
after 4 to 24 cycles and the triangle unit each leaf request after 2 to 10
cycles, both drawn uniformly, and neither they nor the result consumer ever
hold ready low. The window opens 200 cycles after every slot has taken a ray
and lasts 2,000 cycles, and the figure is the number of cycles in it with
``node_rsp_valid`` high at the port, per 100 cycles.

.. list-table:: Cells by level, ``flow/synth.tcl``
   :header-rows: 1

   * - Netlist
     - ``rt_tile``
     - ``rt_array`` own logic
     - Array
   * - First synthesis, ``SLOTS`` = 8
     - 57,076
     - 31,658
     - 488,266
   * - Eight-stage box tester, ``&nf`` mapping, ``SLOTS`` = 7 (commit 4611967)
     - 43,055
     - 30,406
     - 374,846

The second row is the netlist of the placements recorded in the run table.
Of its tile, about 22,500 cells are the box tester, three times the 7,000 of
the estimate, because the twelve plane evaluators, the per-axis multipliers
and the shifters that convert to the node's grid do not fit in less at this
clock.

Scan, the clock trees and timing repair add to these counts. The routed tile
holds 56,298 cells (3,226 of them hold delay cells), and the top after global
route 48,948 (8,488 hold delay cells, most on scan hops between registers of
different gated branches), as the run records "rt_tile clock tree, global
and detailed route" and "rt_array clock tree and route" show.

Floorplan
---------

The die holds two columns of four tiles on either side of a north-south
spine of top logic. The west column holds ``u_tile0`` to ``u_tile3`` and the
east column ``u_tile4`` to ``u_tile7``, north to south. The east tiles are the
west tile mirrored about its vertical axis, so every tile has its pins on the
edge that faces the spine.

Along the spine, north to south, are the node ports with the response buffer
and the request arbiter, then the row registers and row merge stages between
the tile rows, then power control, registers and test at the south end. The
isolation clamps sit on the spine side of each tile's pins.

.. list-table:: Pin placement
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - North, over the spine and the north band
     - ``node_req_*``, ``node_rsp_*``
     - M5, M7
   * - West, opposite the channels
     - ``ray_in_*``, ``result_*``, ``clk`` (middle channel)
     - M4, M6
   * - East, opposite the channels
     - ``leaf_req_*``, ``hit_ret_*``
     - M4, M6
   * - South
     - AXI4-Lite, ``irq``, ``rst_n``, power, scan and test
     - M5, M7

``clk`` enters in the middle channel so that the trunk starts at the centre
of the spine, which halves the longest trunk against a south-edge entry.
Bits k and k + 136 of the ray share a channel because they feed one beat
multiplexer, and leaf requests and results leave by the southern channel,
where their merge chains end.

Every ``rt_tile`` pin is on the east edge, which faces the spine in the west
column and, mirrored, in the east column. The groups follow the data flow.
A ray comes in, its node requests go out and the responses come back, and
then leaf requests, hits and the result follow. The node response group holds
about half of the pins and is alone on M4, and the other groups share M2 in
that order. Each layer's pins are spread evenly from 2 um inside the north
corner to 2 um inside the south corner, with a gap of four pitches between
groups, so the node response registers spread along the whole edge instead
of crowding one half of it.

.. list-table:: Tile pins on the spine edge
   :header-rows: 1

   * - Group
     - Ports
     - Layer
     - Order on the layer, north to south
     - Pins
   * - Ray
     - ``ray_in_*``
     - M2
     - 1
     - 137
   * - Node request
     - ``node_req_valid``, ``node_req_data``
     - M2
     - 2
     - 45
   * - Node response
     - ``node_rsp_*``
     - M4
     - 1, alone
     - 517
   * - Leaf request
     - ``leaf_req_valid``, ``leaf_req_data``
     - M2
     - 3
     - 65
   * - Hit return
     - ``hit_ret_*``
     - M2
     - 4
     - 81
   * - Result
     - ``result_valid``, ``result_data``
     - M2
     - 5
     - 65
   * - Credits
     - ``*_credit``
     - M2
     - 6
     - 4
   * - Control
     - ``clk``, ``rst_n``, ``root_addr``, ``idle``
     - M2
     - 7
     - 43
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M2
     - 8
     - 89

At this outline the M2 pins are 0.265 um apart and the M4 pins 0.285 um.

Sizes
~~~~~

The sizes are derived by ``flow/floorplan_tile.tcl`` and
``flow/floorplan_array.tcl`` from the netlist, so they follow the RTL.

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
   * - Tile outline
     - Synthesized cell area, plus the growth of the scan swap (DFFHQNx1 at 0.2916 um2 to SDFHx1 at 0.3645 um2) and the taps, times the growth to route of 1.184, over 0.58, at 1.5:1 with the long edge north-south. The die width is snapped down to 0.432 um and the height to the nearest 2.16 um, with a 1.08 um core margin
   * - Spine
     - Nets across a row boundary at 60% of the 64.2 vertical tracks per micron of M3, M5 and M7. The placed top has 1,892 to 1,946 such nets, not the 1,050 of the first estimate, because the row registers carry a second copy of the node bus between the rows they feed and the tile scan chains and links run along the spine. 1,950 nets give 51 um
   * - Channels
     - Half the ray bus (137 wires) at 60% of the 36.5 tracks per micron of M4 and M6 gives 6.48 um. The channels are then widened in 2.16 um steps until each mouth, 0.5 um clear of the tile corners, holds its pins at every other track with the tracks of the M6 strap pairs (5.4 um pitch) left out, which gives 10.8 um
   * - North and south bands
     - 2.16 um, because every north and south pin fits over the spine

The tile's 58% utilization is a target for the routed tile. It is
standard-cell area over core area, with taps and the repair, clock-tree and
hold cells counted and fillers left out. The routed tile holds more cells
than its netlist, so the outline is sized for the netlist grown by the ratio
that the first routed tile showed (run record "rt_tile clock tree, global and
detailed route"). That tile held 68.9% of a core sized for 58.19% of its
netlist, scan growth and taps, a growth of 1.184. The die width is snapped
down rather than to the nearest step, which keeps the die within its limit
of 15,300 um2.

.. list-table:: Tile outline from the current netlist
   :header-rows: 1

   * - Figure
     - Value
   * - Cells with scan growth and taps
     - 7,222 um2 (9,733 flops)
   * - Die
     - 101.088 x 151.200 um, 15,285 um2
   * - Core
     - 98.928 x 149.040 um, 14,744 um2
   * - Netlist utilization
     - 49.0%
   * - Routed estimate
     - 58.0% (8,551 um2)

``scripts/check_floorplan.py`` holds the routed estimate to 58% within one
point before placement, and sign-off judges the die against its limit.
``make layout-figures`` judges the routed tile itself against 58%, with the
placed figure beside it. Note that the growth comes from one routed tile,
so a tile whose repair or hold cells grow more can miss the target on an
outline that passed.

The top's die must stay within 163,400 um2, and its channels and bands
within 12 um. With this tile the rules of ``flow/floorplan_array.tcl`` give a
spine of 50.976 um, channels of 10.8 um, bands of 2.16 um and a die of
253.152 x 641.520 um (162,402 um2), as the floorplan of routed run 3 of
``rt_array`` produced them. The die is larger than the 200 x 480 um of the
first estimate because the tile and the spine both are.

The top's pins are placed after the power grid, on tracks clear of the
straps of their layer, and the M5 and M6 straps stop 2.16 um short of the
west and east edges. Soft placement blockages keep the channel mouths beside
the tiles free of spine cells, which the detailed placer otherwise could not
legalize.

Tile signals use M1 to M5. The tile grid has M1 and M2 rails, M5 and M6
straps and its power pins on M6. Top signals go up to M7. M7 straps over the
tiles land on the tile M6 pins, and M8 and M9 carry VDD, VDD_RT and VSS. Bumps
sit on a 50 um array, VDD and VSS over the spine and VDD_RT and VSS over the
tiles, and sign-off takes them as the power sources on M9.

The static IR-drop target of 3% at 1.25 times peak power is 2.4% at the peak
workload. It is shared as 0.4% inside ``rt_tile`` below its pins and 2.0% in
``rt_array`` from the bumps, because the drops of the two levels add.

Vt plan
-------

Flops and clock buffers are LVT, logic off the critical paths is RVT, and SLVT
is used only where a path needs it, well below the limit of 32% of the cells
at each level. SLVT leaks about 40 times more than RVT at SS 100 C, so it is
the first thing that the idle-power budget of 15% of full load pays for.

Power figures, full load and idle alike, are taken at the typical corner (TT,
0.7 V, 25 C), which sign-off's power check uses, and idle power at SS 100 C is
reported beside them.

Clock trees
-----------

The tile's tree starts at its ``clk`` pin and is built by OpenROAD's tree
builder from LVT buffers (BUFx4, BUFx8 and BUFx12, with a BUFx12 root), in
clusters of at most 20 sinks within 30 um. Each of the tile's 110 clock gates
drives a subtree of its own, and the builder delays the ungated branch to
balance them. Clock wires are estimated at the resistance of M5, which carries
them with M4, because the platform's default clock wire is almost three
times as resistive and would oversize the tree.

At the top the clock is laid by script down to the clock gates, and the
tree builder builds only the branches below them. ``clk`` enters at the
middle of the west edge, in the middle channel. A BUFx16f stands at the pin,
and BUFx16f repeaters at most 170 um apart carry the clock east along the
channel into the spine. The tile clock pins sit 37.8 um above the south edge
of their tiles, so the northern rows' clock pins lie closer to the channel
than the southern rows'. The trunk therefore turns south along the spine to
the point halfway between the middles of the two pairs of rows, and splits
there. Each side runs to the middle of its pair of rows, where its last
repeater drives the clock to both rows. Every tile gate is then the same
wire length (about 430 um) and the same two repeaters after the pin's
buffer from the port, and all eight tiles see the same edge.

The last repeater of each side drives the tile gates of its two rows
(``u_cg_tile0`` to ``u_cg_tile7``) directly, and one BUFx16f at each of the
two row taps, which stand on the spine's centre line at the height of their
tiles' clock pins. The tile gates stand on the spine beside their tiles'
clock pins. They are ICGx5 rather than the wrapper's ICGx2, because each
drives a tile clock pin of 12.6 fF. The buffer at a row tap drives the
row's feeders, BUFx8 cells that each serve at most 12 gate pins within
40 um, and every spine clock gate hangs on a feeder of the row nearest to
it. A tile's registers and the spine registers of its row share the clock
down to that last repeater. The tile side has two stages fewer above its
gate, because the tile adds its own insertion below its pin.

Below every spine gate the tree builder builds a tree of its own, in
clusters of at most 20 sinks within 30 um, with no delay of its own for
balance. Gates of more than 200 registers are first split by location into
copies of at most 64, since the builder would otherwise copy such a gate by
itself and leave the copy's registers without a tree. Between each gate's
``GCLK`` and its tree stands a chain of BUFx2 (LVT), which brings the
branch's registers to the latency of the tile registers. The chain lies
behind the gate, so a closed gate stops its chain as well as its registers.
The free registers of each row (those behind no gate) hang under a root
buffer on the row's feeders, with a chain of their own. These four chains,
the feeders and the hand-laid tree are all the clock cells that run while
the array idles with its gates closed.

``flow/balance_array.tcl`` sizes the chains with SS and FF loaded and only
``clk`` defined, so that the AXI registers are one more gated branch and no
generated clock mixes the corners. The tile registers' latency is the
latency at the tile clock pins plus the mean of the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` of the tile's view at
each corner. For every branch the script takes the stage count that leaves
the smaller error at the worse of SS and FF, then measures again and
corrects once. A BUFx2 stage adds 17.7 ps at SS and 9.8 ps at FF. The
chain is built from LVT buffers like the tile's own tree, so that it follows
the tile from corner to corner. It still scales more than the tile's
insertion (268 ps at SS against 173 ps at FF), which holds more wire, and
the balance leaves the spine branches up to 22 ps early at FF where they
are up to 19 ps late at SS.

The global-route stage balances the chains a second time, after its slew
repair and before setup and hold repair, on the route's parasitics at SS
alone, in two rounds with an incremental route of the changed nets after
each. On the placement estimate the northern spine nets, one long M4 and
M5 tree each, came out about 150 ps faster than on the route, and the
whole north row captured late. On the routed tile's views the branch means
spread from 517 to 688 ps on the route before this balance and from 568 to
608 ps after it, against the tile registers' 579 ps
(runs/rt_array_route_6.rst). A branch that arrives late with no chain left
cannot be balanced by the chain; the feeders and spine nets set its
latency.

Because the chain stands behind the gate, a gate's clock arrives a whole
chain ahead of its registers, and an enable from far away or from a port
can then miss setup at the gate. Such a gate takes stages from behind it to
ahead of it, as many as its enable needs to keep 20 ps of setup slack at
SS. The stages ahead of a gate run while it is closed, so only these gates
(13 of 262 in the current netlist) pay for them in idle power.

The budget below is for the func mode on placement parasitics. Latency is
counted from the ``clk`` port, and skew is the spread of the branch means
at the top and of the registers in the tile.

.. list-table:: Clock insertion and skew budget
   :header-rows: 1

   * - Level
     - Corner
     - Insertion
     - Skew
   * - ``rt_tile``, pin to registers
     - SS
     - 320 ps at most (mean 268 ps)
     - 100 ps
   * - ``rt_tile``, pin to registers
     - FF
     - 210 ps at most (mean 173 ps)
     - 65 ps
   * - ``rt_array``, port to tile pins
     - SS
     - 300 ps
     - 10 ps
   * - ``rt_array``, port to tile pins
     - FF
     - 220 ps
     - 10 ps
   * - ``rt_array``, port to spine registers
     - SS
     - tile registers' mean, within 20 ps
     - 30 ps
   * - ``rt_array``, port to spine registers
     - FF
     - tile registers' mean, within 25 ps
     - 30 ps

The ``s_axi_clk_en`` register ``axi_clk_en_q`` stands beside its pin and
has a clock root of its own on the feeders of the southern row. Its budget
(830 ps, and 0 ps for hold) counts from the mean clock arrival, which at one
corner is a number, so only the register's own clock path takes the 5%
derates. Counted from the reference register nearest the mean, which shares
only the trunk with it, the derates on both clock paths took about 42 ps of
the window, and the window was -13.8 ps at SS on the top's first route
(setup +14.2 ps, hold -28.0 ps); with the mean as a number it is about
+70 ps there (hold +14.2 ps, setup +56.4 ps, runs/rt_array_route_7.rst).
The budgets on ``clk_axi`` keep the reference register, because the timer
gives a port on that generated clock the clock's latency up to its gate
already. Sessions that load several corners cannot use one number and
fall back to the reference register,
which can lie some tens of picoseconds off one corner's mean; their port
slack is an estimate. ``flow/global_route_array.tcl`` still moves the
register's root by whole stages until setup and hold slack at SS are as
even as a stage allows, in a session of the slow corner alone.

After the trees are built, ``flow/scan_reorder_array.tcl`` stitches the
top's own chains again. A domain's flops are taken branch by branch, the
branches in strips of 40 um from north to south and each branch nearest
flop first, and the sequence is cut into the chains that stitching made,
with their ports, domains and lengths. Each hop from one branch to another
passes a lock-up latch (DLLx1, open while its clock is low) clocked from
the launching flop's leaf, so that the next flop takes the bit half a cycle
after it left, whatever the skew between the two branches. Every other hop
stays within one gate's leaves. ``scan_chains.txt`` lists the chains as
stitched again, and the chains placed by location stay in
``scan_chains_placed.txt``.

The tree is built with the slow corner alone, the chains are sized at SS
and FF, hold is repaired in a session of the fast corner, and setup on the
global-route parasitics at SS.

``make flat-timing`` also times the top with each tile as its Liberty view,
one corner a session, and compares the worst setup and hold slack through
each tile port (a bus or a single bit) in every mode at SS and FF. The flat
slack may fall below the hierarchical slack by at most 20 ps for setup and
for hold, and a port that is timed in one run only fails. The bounds follow
from how the view models the tile. Its check arcs are tables over the
transitions at the clock pin and at the data pin, and its clock-to-output
arcs tables over the clock pin's transition and the load. Each output has
two clock-to-output arcs, the latest arrival for setup and the earliest for
hold, so the top's derates act on them as they act on the tile's own cells
in the flat run. The check arcs take the capture register's insertion at
its nominal delay, and the top's derates do not reach into them, so at a
tile input the flat run loses 5% of the insertion for setup and for hold,
16 ps at the SS limit of 320 ps. The view also lumps the pin's wire into
its load. Each bound rounds the 16 ps up by 4 ps for that. A port past its
bound means a view that no longer matches the routed tile, so write the
views again before you judge the top.

Hold
----

Every tile input comes from a spine register, so it cannot change earlier
than that register's clock-to-output after the top's balanced clock edge, 25
to 30 ps for SDFHx1 at FF. The tile's inputs are held for 20 ps in its SDC
and in its sign-off port budget. With zero, hold repair put about 2,400
delay cells in front of the input registers along the tile's east edge.

The scan flops check hold on SI whatever ``scan_en`` is, so every hop of a
chain is a hold path in every mode. Neighbours in a chain often sit on
different leaves of the tree, so hold repair is run with a margin of 4 ps over
the 8 ps hold uncertainty in the functional mode and 2 ps in shift, with the
HB delay cells allowed. A 10 ps margin cost 6,077 delay cells in the tile
against 2,755 at 4 ps, for no gain that sign-off or flat timing asks for.

The routed ECO (``flow/eco.tcl``) repairs the routed database on its
extracted parasitics one corner and one mode a session, as sign-off times
them: setup, slew and hold at SS in the functional mode, hold at FF in the
functional mode and at FF and SS in shift, and hold at TT, where it also
relieves the clock leaves near the clock-pin slew limit. With several
corners in one session the timer gives the generated ``clk_axi`` the slow
corner's latency up to its gate at the fast corner too, and the top's
port budgets would count from a register nearest the mean of all loaded
corners rather than from each corner's own mean. A session of FF or TT
cannot see setup at SS, so its hold repair keeps 250 ps (FF) or 120 ps
(TT) of setup slack at its own corner. That keeps its delay cells off the
paths near their setup limit, but it is no bound on setup at SS. An SS
session after the hold sessions therefore repairs slew and setup again with
every hold cell kept, and a last FF session takes up the hold misses that
this leaves.

Each session times a net on its extracted network where the net's pins are
those it had when it was extracted, and on the placement estimate where an
earlier session changed them (``flow/spef_merge.py``); the timer's own
SPEF reader drops the estimate of every net that the SPEF leaves out, so
such nets had been timed with no wire at all. After the ECO's route the
routed result is extracted again and timed: setup and slew at SS, hold at
FF. On a miss, a second round edits that result on its own extraction and
routes it again.

Registers on port paths stay within 5% of the period (52.1 ps) of the
mean clock arrival at every corner. The global-route stage, which shares
the window of ``axi_clk_en_q`` between setup and hold by whole delay
stages, keeps its clock within 46 ps of the mean at SS.
