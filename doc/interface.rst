Protea-RTT interface
====================

``rt_array`` takes rays from the shader core on its west edge, fetches BVH
nodes from the cache through the node ports on its north edge, sends leaf
requests to the triangle unit on its east edge and returns one result per ray
on the west edge. Software reaches its registers through the AXI4-Lite slave
on the south edge. What is seen at these ports and registers is given here
fully enough for you to verify the array from outside. How the array works
inside, the box-test arithmetic and the traversal included, is given in the
Protea-RTT specification.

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
given under "Box test" in the Protea-RTT specification. Ray ids belong to
the shader core. The array returns them unchanged and never compares them,
so two rays in flight may share an id.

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

Ports
-----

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

AXI4-Lite ports are timed against ``clk_axi``, and the master samples and
drives them on the rising edges of ``clk_axi``.

The scan ports carry test data only in scan shift, with ``scan_en`` and
``test_mode`` high. There they are timed at 100 MHz, with 5 ns outside the
array on each side. In functional operation the chip's test controller must
hold ``scan_en``, ``test_mode`` and every ``scan_in`` low, and the functional
constraints take these inputs as constants. ``scan_out`` still switches then,
because each chain ends on a flop that also holds functional data. Sample it
only while ``test_mode`` is high. In functional operation the array keeps it
valid 100 ps before the next ``clk`` edge, which is enough for a test
multiplexer and a register on ``clk`` beside the south edge.

Ray input
---------

``ray_in_ready`` comes from a register. It rises in the cycle after
``ray_in_valid`` is seen high, when DISPATCH_EN is set, the power state is ON
and the dispatcher's holding register will be free in that cycle, and it stays
low while no ray is offered. The source must therefore raise ``ray_in_valid``
without waiting for ``ray_in_ready``, and must keep ``ray_in_valid`` high and
``ray_in_data`` unchanged until the transfer. A ray offered after a cycle with
``ray_in_valid`` low is taken one cycle later at the earliest. A ray that
waits behind another is taken in the cycle in which the previous ray's last
beat leaves the holding register. The array takes at most one ray every
four cycles, and two cycles more when the chosen tile's clock must start
first. DISPATCH_EN and the end of ON stop only the taking of rays. A ray already taken goes to its tile and finishes.

Node responses
--------------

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

The tag is checked in cycle 0 and a response found unexpected is removed in
cycle 1, from the bus register or from its buffer entry. BAD_TAGS counts a
dropped response and NODES_IN a delivered one, one cycle after the port. A
read taken on a ``clk_axi`` edge at least two ``clk`` edges after a
response's port edge sees it in BAD_TAGS or NODES_IN, and one at least four
``clk`` edges after it sees STATUS.BAD_TAG.

When the tiles lose their supply, node and leaf requests already sent stay
outstanding at the top. Their answers are dropped and credited without being
counted as unexpected or in NODES_IN, and dispatch waits until every one is back, so that no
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
cover two children per cycle on average. Each cycle that a response waits
in the buffer adds one cycle. The cycle-0 path has the 520 ps input budget of
the node ports in front of it, so it holds only the tag check and the bus
multiplexer.

Registers
---------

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
     - [2:0] power state (RO). [3] tiles on (RO): 1 in ON and DRAIN. [4] array idle (RO): every ray taken from ``ray_in`` has left as a result or was lost at a supply loss. [8] BAD_TAG, [9] PWR_TIMEOUT, [10] PWR_LOST (W1C)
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
     - Time limit of each power wait, in ``clk`` cycles. A limit of 0 acts as 1. A new limit applies at once, also to a wait under way, which ends at once if it has already lasted that long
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
     - Node responses delivered to a tile, wrapping. A dropped response is not counted

Bits outside the fields read as zero and ignore writes. When hardware sets
a W1C bit in the cycle that software clears it, the bit stays set. A change
from the ``clk`` logic (a STATUS set, the controller's change of PWR_ON)
lands on the first ``clk_axi`` edge after it. Software may change ROOT only while the array is idle, because a
ray takes the root at its first node request.

AWREADY, WREADY and ARREADY come from registers. The write address and the
write data are each held in a register of their own, so they may arrive in
different cycles, and the write is performed once both are held and no write
response is waiting. A read is taken when ARVALID is high and no read data is
waiting. Each response follows in the next ``clk_axi`` cycle. A write and a
read in the same cycle are both taken.

Resets
------

Every flop has a synchronous reset or none. No flop has an asynchronous reset.
``rst_n`` must be held low for at least four ``clk`` cycles, so that a credit
sent just before the array sees the reset cannot reach a partner that has
already left it. A transfer can still take place on the fourth ``clk`` edge
after ``rst_n`` falls. From the fifth edge no traversal port takes a transfer
and no node credit is sent, and from the first ``clk_axi`` edge after that no
AXI channel takes a transfer.
``s_axi_aresetn`` must be held low for at least eight ``clk`` cycles (four
``clk_axi`` cycles). The channel logic takes it on ``clk_axi`` edges, after
its synchroniser, so a shorter pulse from power-up can leave the AXI ready and
response signals unknown for a few cycles after it.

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
traversal port accepts a transfer. ``ray_in_ready`` and ``hit_ret_ready`` are
low, ``node_req_valid``, ``leaf_req_valid`` and ``result_valid`` are low, and
no node credit is handed out. The AXI ready signals are low only while the
array reset from ``rst_n`` is asserted, so software can reach the registers
before the tiles are on. An AXI access that
was accepted before ``rst_n`` keeps its response, which the master can take
during or after the reset. A write taken on the ``clk_axi`` edge on which
``rst_n`` takes hold gets its response, but the register keeps its reset
value. ``s_axi_aresetn`` drops any waiting response, because the master is
reset with it.

The node-response and triangle-unit partners share ``rst_n`` with the array.
They drop their transfers in flight with it and send nothing until the array
hands out credits or raises ready again.

A clock gate whose registers have a reset value is forced open while its
domain's reset is asserted, so that those registers see the reset. Gates that
clock only data registers without a reset (the spine queues, the response
buffer entries and the dispatch holding register, for example) keep their
functional enable. The tile gates at the top are a special case. They stay
closed during ``rst_n`` and in the OFF, WAIT_ON and WAIT_OFF states, and open
in the RESET state of the power sequence, which is where the tiles take their
reset. A tile therefore leaves reset only through the power-on sequence. The
enable register of ``u_cg_axi`` has no reset, because ``clk_axi`` must run
during reset.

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
     - No ray taken from ``ray_in`` after the first cycle, whose ``ray_in_ready`` was set in ON, waiting until the ray held in the dispatcher has gone to its tile, every tile is idle, every per-tile ray count is zero and no node, leaf or hit transfer is outstanding
   * - 5
     - WAIT_OFF
     - Isolation on, tile reset, clocks stopped, ``rt_pwr_req`` low, waiting for the synchronised ``rt_pwr_good`` to fall

After ``rst_n`` the controller is in OFF. A reset drops ``rt_pwr_req``, so
the supply may be about to fall. OFF therefore waits until the synchronised
``rt_pwr_good`` is low, or for PWR_LIMIT cycles, before it moves to WAIT_ON.
Because PWR_ON resets to 1, the switch-on then follows at once. Clearing
PWR_ON in ON moves to DRAIN, and clearing it in WAIT_ON or RESET finishes
the switch-on and then drains. Setting PWR_ON again in DRAIN returns to ON,
but once WAIT_OFF has dropped ``rt_pwr_req`` the controller finishes the
switch-off and waits for ``rt_pwr_good`` to fall before it starts a new
switch-on, so the tiles never run on a supply that is about to fall. A
software write to CTRL wins over a change of PWR_ON by the controller on the
same edge.

Each wait (WAIT_ON, DRAIN, WAIT_OFF) is limited to PWR_LIMIT cycles. On the
limit the controller sets PWR_TIMEOUT and moves from WAIT_ON to OFF with
PWR_ON cleared, from DRAIN back to ON with PWR_ON set, and from WAIT_OFF to
OFF. If the synchronised ``rt_pwr_good`` falls in RESET, ON or DRAIN, the
tiles are reset at once, PWR_LOST is set, PWR_ON is cleared,
the per-tile ray counts are cleared and the controller goes to OFF. Every ray
taken from ``ray_in`` without a result, including one still held in the
dispatcher, is lost and software must send it again.

The isolation clamps close on a ``clk`` edge, from the synchronised
``rt_pwr_good`` through the isolation register, so that each register
behind them takes a tile transfer whole or not at all. The regulator must
therefore keep VDD_RT in its operating range for a stated time after
``rt_pwr_good`` falls, which the Protea-RTT integration guide gives in its
Power sequence. Whenever the synchronised ``rt_pwr_good`` is low the tiles
are also in reset. With ``test_mode`` high, ``rt_pwr_req`` is held high and
isolation is off, but the tile reset is then also taken from the
``rt_pwr_good`` pin directly, because the synchroniser's flops carry scan
data during shift.
The tester must hold ``rt_pwr_good`` high through the shift, so that the tile
chains reach their scan outputs, and the shift mode's constraints hold it
there. Hold ``rst_n`` low for at least four ``clk`` cycles before you raise
``scan_en``, so that the synchronised array reset holds the top before the
tile chains shift.

Isolation is an ``rt_iso_clamp`` AND gate in ``rt_array`` on every tile
output, scan outputs included, built from ordinary cells and kept through
synthesis. A clamped output reads 0.

Where requests meet
-------------------

Wherever two requests can meet on one resource, the outcome is fixed as
below, or the order is free and a testbench must accept every order.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Node responses for different tags
     - Taken in any order. Each frees its buffer entry and returns one credit
   * - Two buffer entries freed in one cycle (one sent, one dropped)
     - Both credits are returned, one per cycle, from the count of credits owed
   * - A response whose tag is not outstanding
     - Dropped and credited, BAD_TAGS counts it and STATUS.BAD_TAG is set
   * - Responses ready for one tile in consecutive cycles
     - The tile gets one every two cycles, and responses for other tiles go in between
   * - Requests from several tiles in one cycle (node, leaf or result)
     - Each row stage takes its sources in round robin. The order at the port between tiles is free, and the order of one tile's own transfers is kept
   * - Hit returns for different slots
     - Taken in any order. A hit with the same t as the best so far is taken when its primitive id is lower, so the result does not depend on the order
   * - Two rays with one ray id
     - Both are traversed. Ray ids are returned unchanged and never compared
   * - AXI write and read of one register in one cycle
     - Both are taken. The read returns the value from before the write
   * - Hardware set and software clear of a STATUS bit on one ``clk_axi`` edge
     - The bit stays set
   * - Software write of CTRL and a change of PWR_ON by the controller on one ``clk_axi`` edge
     - The software write wins
   * - PWR_ON cleared while a ray is in flight
     - No ray is taken after the first cycle of DRAIN. The controller waits in DRAIN until the ray held in the dispatcher has gone to its tile and every ray's result has left, then switches off
   * - PWR_ON set again during DRAIN
     - The controller returns to ON and dispatch resumes
   * - PWR_ON set again after ``rt_pwr_req`` has dropped
     - The switch-off finishes, and the controller waits for ``rt_pwr_good`` to fall, then switches on
   * - ROOT written while rays are in flight
     - Not allowed. A ray takes the root at its first node request, so rays already started keep the old root
