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

The array is built in ASAP7 at 960 MHz with about 239,000 placed cells and no
macros. Each shader core has one array, and a GPU has 64.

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
     - Scan shift at both levels, ``clk`` at 10 ns, ``scan_en`` and ``test_mode`` at 1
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

Data formats
------------

Floating-point fields are IEEE 754 binary32. Bit 0 is the least significant
bit of every field, and a vector of three values is packed x first, at the
low end.

Ray
~~~

.. list-table:: ``ray_in_data[271:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - origin x, y, z (x in 31:0)
   * - 191:96
     - inverse direction x, y, z (x in 127:96)
   * - 223:192
     - tmin
   * - 255:224
     - tmax
   * - 271:256
     - ray id

The shader core computes the inverse direction. A component whose exponent
field is 255 (infinity or NaN) marks an axis that the ray runs parallel to,
and the box test treats that axis apart. How every other value is read is
given under the box test. Ray ids
are the shader core's; the array returns them unchanged and never compares
them, so two rays in flight may share an id.

Node
~~~~

A node is one 64-byte cache line (512 bits) with a four-wide compressed box
per child.

.. list-table:: Node line ``node_rsp_data[511:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - p: box origin x, y, z (binary32)
   * - 119:96
     - e: scale exponent x, y, z (8 bits each, x in 103:96)
   * - 311:120
     - Box planes of children 0 to 3, 48 bits each. Child c starts at 120 + 48c and holds q_lo x, y, z then q_hi x, y, z, 8 bits each
   * - 503:312
     - Child pointers of children 0 to 3, 48 bits each. Child c starts at 312 + 48c
   * - 511:504
     - Zero

.. list-table:: Child pointer (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - Inner child: line address of the child node. Leaf child: first primitive id in bits 31:0, bits 39:32 zero
   * - 43:40
     - Primitive count. 0 marks an inner child, 1 to 15 a leaf with that many primitives
   * - 44
     - Valid. An invalid child is never hit
   * - 47:45
     - Zero

A child box spans, on axis a, from p_a + q_lo_a * 2^(e_a - 127) to
p_a + q_hi_a * 2^(e_a - 127). The BVH builder rounds q_lo down and q_hi up,
so the quantized box always contains the exact one.

Node request and tag
~~~~~~~~~~~~~~~~~~~~

``node_req_data[47:0]`` is {tag[7:0], line address[39:0]}. The tag is
{tile[2:0], slot[3:0], 1'b0}. A slot has at most one node request
outstanding, so a tag is never in use twice. The line address counts 64-byte
lines.

Leaf request and hit return
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``leaf_req_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - First primitive id
   * - 35:32
     - Primitive count, 1 to 15
   * - 40:36
     - Zero
   * - 44:41
     - Slot
   * - 47:45
     - Tile
   * - 63:48
     - Ray id

The triangle unit holds each ray's geometry under its ray id, as the shader
core hands it the same ray. It tests primitives first to first + count - 1
against the ray with the ray's own tmin and tmax and answers each leaf
request with exactly one hit return, in any order.

.. list-table:: ``hit_ret_data[79:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Primitive id of the closest hit in the leaf
   * - 63:32
     - Hit distance t (binary32)
   * - 64
     - Hit. With 0, bits 63:0 are not read
   * - 71:65
     - Zero
   * - 75:72
     - Slot
   * - 78:76
     - Tile
   * - 79
     - Zero

Within one leaf the triangle unit reports the least t, and of equal t the
least primitive id.

Result
~~~~~~

.. list-table:: ``result_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - Zero
   * - 45:14
     - Primitive id of the closest hit, zero unless the status is hit
   * - 47:46
     - Status: 0 miss, 1 hit, 2 error
   * - 63:48
     - Ray id

The closest hit is the least t over all hit returns of the ray, and of equal
t the least primitive id, so the result does not depend on the order of
traversal or of the hit returns. Distances compare as numbers read the way
the box test reads binary32 fields, so -0, +0 and denormals are equal. The
triangle unit returns a positive normal t for every hit. The distance is not
returned.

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
integer with 2^(k(v) - 1) <= |v| < 2^k(v), and k(0) = -400. sat(v, n)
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
of distance: when the sign bit of d is 0 and S_dn >= 2^15, or when it is 1
and S_up <= -2^15. Every other axis that is not parallel is sloped, and then
both steps lie within 2^15 + 32 in magnitude.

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

tcur is the slot's current limit: the ray's tmax until a hit is accepted,
then the closest hit's t. The four hit bits form the child-hit mask.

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
index first. Leaf children that are hit are postponed: they wait in the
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
   first, then the leaves left over in index order, and the slot pops. The leaf entries are
   then on top of the stack, and they are popped into the leaf buffer before
   the slot goes deeper.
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
outstanding.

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
and returns the error status with a primitive id of zero.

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

``rt_array`` ports are valid/ready unless noted. A transfer happens in a
cycle where valid and ready are both high.

.. list-table:: ``rt_array`` ports
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - North
     - ``node_req_valid``, ``node_req_ready``, ``node_req_data``
     - out, in, out
     - 1, 1, 48
     - Node request {tag, line address}
   * - North
     - ``node_rsp_valid``, ``node_rsp_tag``, ``node_rsp_data``
     - in
     - 1, 8, 512
     - Node response, sent only against a credit
   * - North
     - ``node_rsp_credit``
     - out
     - 1
     - One pulse per credit
   * - West
     - ``ray_in_valid``, ``ray_in_ready``, ``ray_in_data``
     - in, out, in
     - 1, 1, 272
     - Ray input
   * - West
     - ``result_valid``, ``result_ready``, ``result_data``
     - out, in, out
     - 1, 1, 64
     - Result
   * - West
     - ``clk``
     - in
     - 1
     - Core clock
   * - East
     - ``leaf_req_valid``, ``leaf_req_ready``, ``leaf_req_data``
     - out, in, out
     - 1, 1, 64
     - Leaf request to the triangle unit
   * - East
     - ``hit_ret_valid``, ``hit_ret_ready``, ``hit_ret_data``
     - in, out, in
     - 1, 1, 80
     - Hit return from the triangle unit
   * - South
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, no prot or strobe ports
   * - South
     - ``s_axi_aresetn``
     - in
     - 1
     - AXI4-Lite reset, asynchronous, active low
   * - South
     - ``s_axi_clk_en``
     - in
     - 1
     - Phase of ``clk_axi``, high two ``clk`` edges ahead of each ``clk_axi`` edge
   * - South
     - ``irq``
     - out
     - 1
     - Interrupt, level, high while an enabled status bit is set
   * - South
     - ``rst_n``
     - in
     - 1
     - Array reset, asynchronous assertion is allowed, active low
   * - South
     - ``rt_pwr_req``, ``rt_pwr_good``
     - out, in
     - 1, 1
     - Request for VDD_RT and the regulator's answer (asynchronous)
   * - South
     - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode
   * - South
     - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` each
     - Chains of tile i at bits 44i to 44i + 43, the top's own chains above them

AXI4-Lite ports are timed against ``clk_axi``: the master samples and drives
them on the rising edges of ``clk_axi``.

Spine units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rt_ray_dispatch``
     - Takes a ray from ``ray_in``, picks a tile that has a slot credit (round robin from the tile after the last one served) and sends the ray to it in two beats on the ray bus. Counts rays per tile (dispatched minus results returned)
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
row: each row stage takes the two tiles of its row and the stage upstream, in
round robin, into a registered, credit-based output, so that exactly one bus
of each kind crosses any cut of the spine. Node requests merge from south to
north and leave at the north edge. Leaf requests and results merge from north
to south and leave near the south end, where they turn to the east and west
edges. A ray counts against its tile until its result leaves the array.

Node responses
~~~~~~~~~~~~~~

The cache sends a response only against a credit, so ``node_rsp`` has no
ready. After ``rst_n`` the array hands out its ``NRSP_DEPTH`` credits, one
per cycle, once it has seen ``node_req_ready`` high. The cache must hold
``node_req_ready`` low until its own credit counter is out of reset, so no
credit is sent to a cache that cannot count it. Afterwards every entry that
leaves the buffer returns one credit pulse. Two entries can be freed in one
cycle (one sent and one dropped), and a counter keeps the pulses that are
still owed, so no credit is lost.

A response whose tag names no outstanding request (a tag with bit 0 set, a
tile or slot out of range, or a slot with no request outstanding) is dropped,
credited and counted in the status register. Responses may return in any
order. Node credits are handed out only while the tiles are on (ON or DRAIN).

When the tiles lose their supply, node and leaf requests already sent stay
outstanding at the top. Their answers are dropped and credited without being
counted as unexpected, and dispatch waits until every one is back, so that no
tag is reused while an old answer is still on its way. A hit return for no
outstanding leaf request is dropped without a count or flag.

Each cycle ``rt_node_rsp_dist`` sends the oldest buffered response whose tile
did not receive a node in the previous cycle, so every tile gets at most one
node every two cycles and the port can take a node every cycle. A response
that arrives while no buffered response can go, and whose tile did not
receive a node in the previous cycle, bypasses the buffer and goes straight
onto the spine bus register in its own cycle.

.. list-table:: Node response latency without contention
   :header-rows: 1

   * - Cycle
     - Place
     - Step
   * - 0
     - North spine
     - ``node_rsp_valid`` is on the port. The response is checked against the outstanding tags and registered onto the spine bus, or written into ``rt_node_rsp_buf`` when it must wait
   * - 1
     - Spine, row pairs
     - Row register, one for rows 0 and 1 and one for rows 2 and 3, fed from the bus as it runs south
   * - 2
     - Tile
     - Tile input register
   * - 3 to 10
     - Tile
     - Box test in eight stages: ray-to-node terms, the node's grid and codes, the near planes of all four children, then their far planes, the slab compares and the mask register

The child-hit mask of all four children is written by the end of cycle 10.
Every per-node unit of the box tester is used twice per node, near planes in
the first cycle and far planes in the second, so the twelve plane evaluators
cover two children per cycle on average. Each cycle that a response waits in the buffer adds one cycle. The cycle-0
path has the 520 ps input budget of the node ports in front of it, so it
holds only the tag check and the bus multiplexer.

Registers
~~~~~~~~~

The registers sit in ``rt_axi_regs`` on ``clk_axi``. Addresses are byte
addresses of 32-bit words. A write takes effect at the end of the cycle in
which it is accepted, and a read in the same cycle returns the value from
before the write. An access to an address not in the table gets SLVERR, reads
zero and changes nothing. Writes to read-only registers are ignored with
OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5254_0001
     - Block identifier
   * - 0x004
     - CONFIG
     - RO
     - from ``rt_pkg``
     - [3:0] TILES, [7:4] SLOTS, [11:8] STACK_DEPTH, [15:12] NRSP_DEPTH
   * - 0x008
     - CTRL
     - RW
     - 0x3
     - [0] DISPATCH_EN: rays are taken from ``ray_in``. [1] PWR_ON: VDD_RT requested on
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0x0
     - [2:0] power state (RO), [3] tiles on (RO), [4] array idle (RO), [8] BAD_TAG, [9] PWR_TIMEOUT, [10] PWR_LOST (W1C)
   * - 0x010
     - IRQ_EN
     - RW
     - 0x0
     - [8], [9], [10] enable the STATUS bit of the same position onto ``irq``
   * - 0x014
     - ROOT_LO
     - RW
     - 0x0
     - Root line address [31:0]
   * - 0x018
     - ROOT_HI
     - RW
     - 0x0
     - [7:0] root line address [39:32]
   * - 0x01C
     - PWR_LIMIT
     - RW
     - 0x0001_0000
     - Time limit of each power wait, in ``clk`` cycles
   * - 0x020
     - BAD_TAGS
     - RO
     - 0x0
     - Responses dropped for an unexpected tag, saturating
   * - 0x024
     - RAYS_DONE
     - RO
     - 0x0
     - Results returned, wrapping
   * - 0x028
     - NODES_IN
     - RO
     - 0x0
     - Node responses accepted, wrapping

When hardware sets a W1C bit in the cycle that software clears it, the bit
stays set. Software may change ROOT only while the array is idle: a ray takes
the root at its first node request.

The channel logic accepts a write when AWVALID and WVALID are both high and no
write response is waiting, and a read when ARVALID is high and no read data is
waiting. Each response follows in the next ``clk_axi`` cycle. A write and a
read in the same cycle are both taken.

Resets
------

Every flop has a synchronous reset or none. No flop has an asynchronous reset.
``rst_n`` must be held low for at least four ``clk`` cycles, so that a credit
sent just before the array sees the reset cannot reach a partner that has
already left it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Resets
     - Leaves running
   * - ``rst_n``
     - Pin, through ``rt_sync2`` and stretched to at least four ``clk`` cycles
     - The whole array: dispatch, merge stages, response buffer, registers, power controller, and the tiles through the tile reset
     - The AXI4-Lite channel logic and the ``u_cg_axi`` enable register
   * - ``s_axi_aresetn``
     - Pin, through its own ``rt_sync2``
     - The AXI4-Lite channel logic alone
     - Register values, power state and traversal
   * - Tile reset
     - ``rt_power_ctrl``
     - The tiles and the top's credit counters for them
     - The top

While ``rst_n`` is asserted, and until the tiles are on and out of reset, no
port accepts a transfer: ``ray_in_ready``, ``hit_ret_ready``, and the AXI
ready signals are low, ``node_req_valid``, ``leaf_req_valid`` and
``result_valid`` are low, and no node credit is handed out. An AXI access that
was accepted before ``rst_n`` keeps its response, which the master can take
during or after the reset. A write taken on the ``clk_axi`` edge on which
``rst_n`` takes hold gets its response, but the register keeps its reset
value. ``s_axi_aresetn`` drops any waiting response,
because the master is reset with it.

The node-response and triangle-unit partners share ``rst_n`` with the array.
They drop their transfers in flight with it and send nothing until the array
hands out credits or raises ready again.

Every functional clock gate is forced open while its domain's reset is
asserted, so that every flop sees the reset. The enable register of
``u_cg_axi`` has no reset, because ``clk_axi`` must run during reset.

Power
-----

The tiles share VDD_RT, which the board regulator switches at the array's
request. The top stays on VDD. ``rt_power_ctrl`` is always on and follows
CTRL.PWR_ON.

.. list-table:: Power states
   :header-rows: 1

   * - Code
     - State
     - Action
   * - 0
     - OFF
     - Isolation on, tile reset, tile clocks stopped, ``rt_pwr_req`` low
   * - 1
     - WAIT_ON
     - ``rt_pwr_req`` high, waiting for the synchronised ``rt_pwr_good`` to rise
   * - 2
     - RESET
     - Tile clocks running with the tile reset held for 16 cycles
   * - 3
     - ON
     - Reset released, isolation off, dispatch allowed
   * - 4
     - DRAIN
     - Dispatch stopped, waiting until every tile is idle, every per-tile ray count is zero and no node, leaf or hit transfer is outstanding
   * - 5
     - WAIT_OFF
     - Isolation on, tile reset, clocks stopped, ``rt_pwr_req`` low, waiting for the synchronised ``rt_pwr_good`` to fall

After ``rst_n`` the controller is in OFF. A reset drops ``rt_pwr_req``, so
the supply may be about to fall: OFF waits until the synchronised
``rt_pwr_good`` is low, or for PWR_LIMIT cycles, before it moves to WAIT_ON,
and because PWR_ON resets to 1 the switch-on then follows at once. Clearing
PWR_ON in WAIT_ON or RESET finishes the switch-on and then drains. A software
write to CTRL wins over a change of PWR_ON by the controller on the same
edge. Clearing PWR_ON in ON moves to DRAIN. Setting
it again in DRAIN returns to ON, but once WAIT_OFF has dropped
``rt_pwr_req`` the controller finishes the switch-off and waits for
``rt_pwr_good`` to fall before it starts a new switch-on, so the tiles never
run on a supply that is about to fall.

Each wait (WAIT_ON, DRAIN, WAIT_OFF) is limited to PWR_LIMIT cycles. On the
limit the controller sets PWR_TIMEOUT and moves on: from WAIT_ON to OFF with
PWR_ON cleared, from DRAIN back to ON with PWR_ON set, and from WAIT_OFF to
OFF. If the synchronised ``rt_pwr_good`` falls in RESET or ON, the tiles are
isolated and reset at once, PWR_LOST is set, PWR_ON is cleared, the per-tile
ray counts are cleared and the controller goes to OFF. The rays in the tiles
are lost and software must send them again.

Whenever the synchronised ``rt_pwr_good`` is low the tiles are isolated and
in reset. With ``test_mode`` high, ``rt_pwr_req`` is held high and isolation
is off, but the override above is then taken from the ``rt_pwr_good`` pin
directly, because the synchroniser's flops carry scan data during shift.

Isolation is an ``rt_iso_clamp`` AND gate in ``rt_array`` on every tile
output, scan outputs included, built from ordinary cells and kept through
synthesis. A clamped output reads 0.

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

Each level has full scan. Flops are swapped to scan flops and stitched in
placement order by the project's own scripts, into balanced chains of at most
256 flops. Each chain holds flops of one clock domain (``clk`` or ``clk_axi``)
and one level. Every clock gate's SE pin is driven by ``scan_en``. The scan
ports are in the RTL at both levels, with outputs tied low until they are
stitched, and the top passes each tile chain to its own ``scan_in`` and
``scan_out`` pair.

Size
----

The plan estimated 28,000 cells per tile at eight slots and about 15,000 to
17,000 at the top, 239,000 in all. The first synthesis of the whole RTL
(``flow/synth.tcl`` on the first complete netlists) gave 57,076 cells for
``rt_tile`` at ``SLOTS`` = 8 and 31,658 for the top's own logic, so the array
came to about 488,000. Of the tile, about 36,000 cells were the box tester of
the first arithmetic contract, which has since been replaced. At the top,
13,400 cells are the 33 link queues that the credit loops need, which the
estimate left out. The slot-dependent part of the tile is about 1,900 cells a
slot, so even six slots leave the array above 239,000. Six slots, however,
leave too few rays in flight to keep the node port busy: the workload run of
the testbench (``+test=workload``, cache latency 4 to 24 cycles) accepted
87.6 node responses per 100 cycles at six slots, against the specification's
90, and 97.5 at seven. ``SLOTS`` is therefore 7, the value nearest 239,000
that meets the throughput target.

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
     - M4, M5

``clk`` enters in the middle channel so that the trunk starts at the centre of
the spine, which halves the longest trunk against a south-edge entry. Bits k
and k + 136 of the ray share a channel because they feed one beat
multiplexer, and leaf requests and results leave by the southern channel,
where their merge chains end.

Sizes
~~~~~

The sizes are derived by ``flow/floorplan_tile.tcl`` and
``flow/floorplan_array.tcl`` from the netlist, so they follow the RTL.

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
   * - Tile outline
     - Synthesized cell area, plus the growth of the scan swap (DFFHQNx1 at 0.2916 um2 to SDFHx1 at 0.3645 um2) and the taps, over 0.58, at 1.5:1 with the long edge north-south, snapped to 0.432 x 2.16 um
   * - Spine
     - Nets across a row boundary at 60% of the 64.2 vertical tracks per micron of M3, M5 and M7. The placed top has 1,892 to 1,946 such nets, not the 1,050 of the first estimate, because the row registers carry a second copy of the node bus between the rows they feed and the tile scan chains and links run along the spine. 1,950 nets give 51 um
   * - Channels
     - Half the ray bus (137 wires) at 60% of the 36.5 tracks per micron of M4 and M6, 6.48 um
   * - North and south bands
     - 2.16 um, because every north and south pin fits over the spine

At the netlist of the first top placement (tile outline 87.3 x 129.6 um) the
die is 233.28 x 568.08 um, larger than the 200 x 480 um of the first plan
because the tile and the spine both are. Soft placement blockages keep the
channel mouths beside the tiles free of spine cells, which the detailed placer
otherwise could not legalize.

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
