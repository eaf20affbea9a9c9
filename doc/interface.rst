Interface
=========

This page gives what is seen at the ports and registers of ``rss``, the
treelet ray-stream scheduler. Rays enter on ``ray_in``, tagged with the
treelet they visit next, and leave on ``ray_out`` one treelet stream at a
time. Traversal units read the nodes of the streaming treelets on the node
port. The block fetches nodes and moves spilled rays over the AXI4 master
``m_axi``, and software sets it up through the AXI4-Lite slave ``s_axil``.
How the block works inside is in the specification.

Conventions
-----------

Timing is counted in rising edges of the interface's own clock. A signal
"at edge n" is the value sampled at that edge. Every output comes straight
from a flop, so an output loaded at edge n is first seen by the other side
at edge n+1. A transfer takes place at an edge where both valid and ready
are 1.

Every valid/ready pair follows the AXI rules in both directions. Once valid
is 1, it stays 1 and the payload stays unchanged until the transfer. Ready
may change in any cycle, and the block's ready never depends on the same
cycle's valid. The block relies on these rules at its inputs, and the
testbench checks them at its outputs.

Ports
-----

All ports are scalars or packed vectors. The port list holds clocks, resets
and scan first, then the interfaces in north-edge order. The reset value is
the value that an output takes from the first edge of its clock after its
domain's reset input falls. Payload outputs marked "none" have no reset
value and mean something only while their valid is 1.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 56

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - 850 MHz, for the pool, queues, scheduler, node cache and the ray and
       node ports
   * - ``cfg_clk``
     - in
     - 1
     -
     - 425 MHz, rising edges aligned with every second ``core_clk`` edge,
       for the registers
   * - ``noc_clk``
     - in
     - 1
     -
     - 1.0 GHz, asynchronous to the other two, for the AXI4 master
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz, scan shift only
   * - ``core_rst_n``, ``cfg_rst_n``, ``noc_rst_n``
     - in
     - 1
     - none
     - Active low, asserted asynchronously, released synchronously inside
       the block
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode. Selects ``scan_clk`` at every
       clock root and holds SRAM chip enables low.
   * - ``scan_enable``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in shift mode. Scan flop select and clock
       gate test enable.
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - One input for each scan chain
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - One output for each scan chain. Tied to 0 in the RTL. In the laid-out
       netlist each bit is the last flop of its chain ANDed with
       ``scan_mode``: 0 in functional mode, the chain's output in shift
       mode.

Ray input (core_clk)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - reset
     - use
   * - ``ray_in_valid``
     - in
     - 1
     -
     - A ray is offered
   * - ``ray_in_ready``
     - out
     - 1
     - 0
     - The block accepts the offered ray
   * - ``ray_in_treelet``
     - in
     - 8
     -
     - Treelet that the ray visits next
   * - ``ray_in_data``
     - in
     - 256
     -
     - Ray contents, carried unchanged

Node port (core_clk)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - reset
     - use
   * - ``node_req_valid``
     - in
     - 1
     -
     - A node read is requested. There is no ready.
   * - ``node_req_treelet``
     - in
     - 8
     -
     - Treelet of the node
   * - ``node_req_index``
     - in
     - 6
     -
     - Node number within the treelet, 0 to 63
   * - ``node_rsp_valid``
     - out
     - 1
     - none
     - ``node_req_valid`` delayed by three edges, in reset as well
   * - ``node_rsp_hit``
     - out
     - 1
     - 0
     - The node was in a loaded buffer and ``node_rsp_data`` holds it
   * - ``node_rsp_data``
     - out
     - 512
     - 0
     - The node, or 0 when ``node_rsp_hit`` is 0

Ray output (core_clk)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - reset
     - use
   * - ``ray_out_valid``
     - out
     - 1
     - 0
     - A ray is offered
   * - ``ray_out_ready``
     - in
     - 1
     -
     - The traversal side takes the ray
   * - ``ray_out_treelet``
     - out
     - 8
     - none
     - The ray's treelet, as it came in
   * - ``ray_out_data``
     - out
     - 256
     - none
     - The ray's contents, as they came in

AXI4 master (noc_clk)
~~~~~~~~~~~~~~~~~~~~~

The master has 256-bit data, 40-bit byte addresses and 4-bit IDs. Signals
not listed (``region``, ``user``) are not present. Reset values apply while
the noc domain is in reset. During a core reset alone the noc side keeps
running, as described under Resets.

.. list-table::
   :header-rows: 1
   :widths: 34 6 6 10 44

   * - port
     - dir
     - width
     - reset
     - use
   * - ``m_axi_awid``, ``m_axi_awaddr``, ``m_axi_awlen``
     - out
     - 4, 40, 8
     - none
     - Spill write address, see the transaction table
   * - ``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_awlock``,
       ``m_axi_awcache``, ``m_axi_awprot``, ``m_axi_awqos``
     - out
     - 3, 2, 1, 4, 3, 4
     - fixed
     - Constant 3'b101, 2'b01, 0, 4'b0011, 3'b000, 4'b0000
   * - ``m_axi_awvalid``
     - out
     - 1
     - 0
     -
   * - ``m_axi_awready``
     - in
     - 1
     -
     -
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 256, 32, 1
     - none
     - One ray per beat
   * - ``m_axi_wvalid``
     - out
     - 1
     - 0
     -
   * - ``m_axi_wready``
     - in
     - 1
     -
     -
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 4, 2
     -
     - Write response
   * - ``m_axi_bvalid``
     - in
     - 1
     -
     -
   * - ``m_axi_bready``
     - out
     - 1
     - 0
     - 1 outside reset, see Write channel
   * - ``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arlen``
     - out
     - 4, 40, 8
     - none
     - Node fetch or read-back address
   * - ``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_arlock``,
       ``m_axi_arcache``, ``m_axi_arprot``, ``m_axi_arqos``
     - out
     - 3, 2, 1, 4, 3, 4
     - fixed
     - Constant, as for AW
   * - ``m_axi_arvalid``
     - out
     - 1
     - 0
     -
   * - ``m_axi_arready``
     - in
     - 1
     -
     -
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 4, 256, 2, 1
     -
     - Read data
   * - ``m_axi_rvalid``
     - in
     - 1
     -
     -
   * - ``m_axi_rready``
     - out
     - 1
     - 0
     - See Read channel

AXI4-Lite slave (cfg_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 6 6 10 44

   * - port
     - dir
     - width
     - reset
     - use
   * - ``s_axil_awaddr``, ``s_axil_awprot``
     - in
     - 12, 3
     -
     - Byte address; ``prot`` is ignored
   * - ``s_axil_awvalid``
     - in
     - 1
     -
     -
   * - ``s_axil_awready``
     - out
     - 1
     - 0
     -
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     -
     - Write data, byte strobes honoured
   * - ``s_axil_wvalid``
     - in
     - 1
     -
     -
   * - ``s_axil_wready``
     - out
     - 1
     - 0
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - 0
     - Always OKAY
   * - ``s_axil_bvalid``
     - out
     - 1
     - 0
     -
   * - ``s_axil_bready``
     - in
     - 1
     -
     -
   * - ``s_axil_araddr``, ``s_axil_arprot``
     - in
     - 12, 3
     -
     - Byte address; ``prot`` is ignored
   * - ``s_axil_arvalid``
     - in
     - 1
     -
     -
   * - ``s_axil_arready``
     - out
     - 1
     - 0
     -
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - none, 0
     - Read data; ``rresp`` is always OKAY
   * - ``s_axil_rvalid``
     - out
     - 1
     - 0
     -
   * - ``s_axil_rready``
     - in
     - 1
     -
     -

Ray streams
-----------

A ray is accepted at an edge where ``ray_in_valid`` and ``ray_in_ready``
are both 1. Every accepted ray leaves on ``ray_out`` exactly once, with the
treelet and data that it came in with, unless a core reset discards it or
its read-back beat returns an error (it is then counted in RAYS_LOST). The
order of rays within one treelet is free, and so is the latency from input
to output. Rays leave in streams, one treelet after another, and a treelet
can stream again later.

``ray_in_ready`` is 0 while the core is in reset or disabled, while the
input window is full, while a ray waits for a queue entry and none can be
freed, and while the pool has no block for it and no queue can be spilled.
It does not depend on the same cycle's ``ray_out_ready``. With output
always ready and the filling and draining blocks in different banks, one
ray is accepted and one ray leaves at every edge.

A write to CTRL reaches the core three core edges after the edge n of its
later AXI4-Lite handshake (see Core-domain registers), counting core edges
from n. After a write that clears ENABLE, ``ray_in_ready`` is loaded with 0
at core edge n+5 at the latest. After a write that sets ENABLE,
``ray_in_ready`` is not loaded with 1 before core edge n+4. A ray accepted
in between is kept and leaves as usual.

A ray is offered on ``ray_out`` only while its treelet's node buffer is
loaded, and that buffer stays loaded while any ray of the treelet is offered
(see Node port). ``ray_out_ready`` may stay 0 for any length of time, and
the block then holds the offered ray.

Node port
---------

A request sampled at edge n gets its response at edge n+3, with no
back-pressure. ``node_rsp_valid`` at edge n+3 equals ``node_req_valid`` at
edge n in every cycle, whatever the reset state of any domain. The delay
flops have no reset, so ``node_rsp_valid`` is known three edges after
``node_req_valid`` is; any reset of the minimum length covers that. A request
with ``node_req_valid`` at 0 is ignored, and its response has hit and data
at 0.

``node_rsp_hit`` is 1 when one of the two buffers holds the requested
treelet and is loaded, as the buffers stand after edge n. The data is then
node ``node_req_index`` of that treelet as fetched from memory. The node
lies at byte address NODE_BASE + treelet x 4096 + index x 64, and
``node_rsp_data[8j+7:8j]`` is the byte at offset j. When hit is 0 the data
is 0. A buffer that is being filled answers with hit 0 until its last beat
is written, so a hit never returns part of a fill. At most one buffer holds
a given treelet.

A buffer keeps its treelet, and requests for it hit, while any of these
holds:

- the treelet is the current or the next stream;
- a ray of the treelet is in egress, in the output FIFO or offered on
  ``ray_out``;
- fewer than RELEASE edges have passed since the later of the last edge at
  which the treelet was the current or next stream and the last edge at
  which a request named it or a ray of it was handed over on ``ray_out``.

So a request sampled at most RELEASE edges after such an event always hits.
Once none of the conditions holds, the buffer is released within four more
edges: its tag is cleared and later requests for it miss until the treelet
is fetched again. RELEASE is the core's copy of the RELEASE register.

A buffer keeps the nodes of the fetch that loaded it until it is released,
whatever NODE_BASE says later. Disabling and enabling the core does not
release a buffer, so after an enable with a new NODE_BASE a buffer that
still holds a treelet fetched from the old base answers hits with those
nodes until it is released. Only fetches issued after the enable use the
new base. A core reset releases both buffers, so software that must see
only nodes of the new base resets the core before it enables it again.

The testbench checks the data of every hit against memory at the base that
its fetch used, requires a hit in every case above, and requires a miss for
a treelet that has not been fetched since the last core reset.

AXI4 master
-----------

Transactions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 20 48

   * - use
     - channel
     - ID
     - length (beats)
     - address
   * - node fetch into buffer A
     - AR
     - 0
     - 128 (``arlen`` 127)
     - NODE_BASE + treelet x 4096
   * - node fetch into buffer B
     - AR
     - 1
     - 128 (``arlen`` 127)
     - NODE_BASE + treelet x 4096
   * - read-back
     - AR
     - 2
     - 1 to 4
     - SPILL_BASE + treelet x 65536 + (i mod 2048) x 32, for ray index i
   * - spill write
     - AW, W
     - 3
     - 1 to 4
     - SPILL_BASE + treelet x 65536 + (i mod 2048) x 32, for ray index i

Every transfer has ``size`` 32 bytes and ``burst`` INCR, and the other
fixed fields of the port table. Addresses are summed modulo 2^40. Node
fetches are 4 KB aligned, and read-back and spill bursts never cross a
128-byte line (four rays), so no burst crosses a 4 KB boundary. Each treelet
has a 64 KB spill region used as a ring of 2048 rays. Its read index and
count are kept in the spill table, and its write index is the read index
plus the count. A spill into a ring that holds no ray starts at index 0.
A spill burst writes the rays of one pool block, or of part of one where
the block would cross a line.

At most one node fetch is outstanding on each of IDs 0 and 1, at most two
read-back bursts on ID 2 and at most four spill bursts on ID 3. A request is
outstanding from its address handshake until its last R beat or its B
response. The AR channel serves node fetches before read-back. Within one
ID the block issues requests in order, as AXI4 requires.

With a buffer free, the core enabled, the crossing up, the AR channel idle
and no other ray or read-back beat in ingress, the node fetch's AR is
presented within 11 core cycles and four noc cycles of the ``ray_in``
handshake of the ray that makes its treelet the best entry, which is 15
core cycles at the specified clocks. The four noc cycles are the
synchroniser of the fetch FIFO's write pointer, the FIFO's empty flag and
the AR register slice.

Write channel
~~~~~~~~~~~~~

W beats follow their AW bursts in order. As AXI4 allows, the beats of a
burst can be presented before its AW while an earlier AW waits for
``m_axi_awready``. ``wlast`` marks the last beat. ``wstrb`` is all ones,
except for the closing beats of a burst that was open when the core was
reset (see Resets), which carry ``wstrb`` 0 and ``wdata`` 0. Each beat
carries one ray's 256 data bits.

A B response with OKAY commits its burst. The rays become part of the
treelet's spilled count and their pool slots are freed only then. A
response with ``bresp[1]`` at 1 (SLVERR or DECERR) sets ERROR.SPILL_WRITE,
adds one to WRITE_ERRORS and returns every ray that is not yet committed to
the queue of its own treelet. B responses that follow it for bursts issued
before the error are taken without commit, and the data they wrote lies
beyond the committed count, so it is never read back. An error response
among them sets ERROR.SPILL_WRITE again, so software clears it once every
burst issued before the first error is answered. EXOKAY is treated as
OKAY. ``m_axi_bready`` is 1 whenever the noc domain is out of
reset and a reset handshake is not clearing the FIFOs (nothing is
outstanding then), since the response FIFO holds as many entries as bursts
can be outstanding.

Read channel
~~~~~~~~~~~~

R beats are routed by RID. Beats of different IDs may interleave in any
way, and beats of one ID arrive in the order of their requests, as AXI4
requires. The block counts beats itself for each ID. A fabric that ends a
burst early or late, or returns an ID that has no read outstanding, breaks
AXI4; such beats are dropped and the outcome for the transfer is undefined.

Every read is issued only against space already reserved for all its beats,
either a node buffer or a pool block, so ``m_axi_rready`` never waits for
the pool or for the traversal side. It is 0 only in noc reset, while a
reset handshake clears the FIFOs (nothing is outstanding then), or while
the eight-entry read data FIFO towards the core is full. The core takes one
beat from that FIFO at every core edge at which one is waiting, and beats
can arrive at one a noc cycle, 1.176 a core cycle, so the FIFO fills during
a long burst and ``m_axi_rready`` falls for single cycles. For a check at
the port: a 128-beat node fetch whose beats are offered at every noc edge,
with no other read outstanding, has its last beat accepted within 136 core
cycles of its first.

Beat k of a node fetch (k from 0 to 127) holds half of node k/2, the low
half (bytes 0 to 31) for even k. A fetch with any beat answered with
``rresp[1]`` at 1 leaves its buffer not loaded after its last beat, sets
ERROR.NODE_FETCH and adds one to FETCH_ERRORS. The treelet is then dropped
as the next stream and fetched again later.

A read-back beat with ``rresp[1]`` at 1 is dropped and its slot in the
burst's pool block stays empty. That ray is lost and counted in RAYS_LOST,
and ERROR.READ_BACK is set. The read index and count
advance by one for every read-back beat taken from the fabric, whether it
was written into the pool or dropped, so no other ray is lost or repeated.

Spill and read-back of one treelet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read-back AR for a treelet is never issued while a spill burst of that
treelet is waiting or outstanding, and a treelet with read-back outstanding
is never spilled. So every read-back of an address follows the B response
of the write that put the ray there, and the order of reads after writes
does not depend on the fabric.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time, and a write and a read
may be in progress together. Every response is OKAY. Out of reset and idle,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are 1.

A write's address and data are accepted separately, in either order or at
the same edge. Let n be the later of the two handshake edges. The register
takes the new value at edge n+1, and ``s_axil_bvalid`` is loaded at edge
n+1. ``s_axil_awready`` stays 0 from the AW handshake and ``s_axil_wready``
stays 0 from the W handshake until the B handshake; both are 1 again after
it. With ``s_axil_bready`` held at 1 a write takes three cycles.

A read accepted at edge r has ``s_axil_rvalid`` and ``s_axil_rdata`` loaded
at edge r+2. ``s_axil_arready`` stays 0 from the AR handshake until the R
handshake and is 1 again after it.

A read sees every write whose later handshake edge is at or before its AR
handshake edge. In particular, when a write and a read of one address are
accepted at the same edge, the read returns the written value.

Unmapped addresses read 0, and writes to them or to read-only registers are
ignored, all with OKAY. Address bits [1:0] are ignored. ``wstrb`` selects
the bytes written, and a W1C bit is cleared only when its byte's strobe is
1.

Core-domain registers
~~~~~~~~~~~~~~~~~~~~~

STATUS, ERROR and the counters live in the core domain, because core events
last one core cycle and could fall between cfg_clk edges. core_clk and
cfg_clk are synchronous, so the cfg side reads them directly. A read
accepted at cfg edge r returns the value as it stands after the core edge
three core edges after r, which lies half a cfg cycle before ``rvalid`` is
loaded. That value includes every event at that core edge and before it,
for example a ray handed over at that edge. All 32 bits come from that one
core edge, so a counter that changes while it is read is never returned
torn. A W1C write to ERROR and a write to
CTRL reach the core at the core edge three core edges after n (n as above),
once. STATUS.RUNNING changes one core edge after a CTRL write reaches the
core, so a read accepted at the write's edge n returns the old value.

Counting core edges from the ``m_axi`` handshake of a B response or of the
last R beat of a node fetch, the counters include it at edge 5 at the
latest, and a read-back beat is in RAYS_READ_BACK or RAYS_LOST at edge 6.
The ERROR bit that a response sets is 1 from one core edge after its
counter changes. Since ``noc_clk`` is faster than ``core_clk``, the
response enters the crossing FIFO at the next noc edge, before core edge 2.
Its write pointer then passes the two synchroniser flops by edge 3, the
FIFO's output register at edge 4 and the counters' event register at edge
5, and a read-back beat passes one more register in the ingress lane.
Responses of one channel leave the crossing in order, so each earlier
response of the channel still in the block adds at most one core cycle for
an R beat and four for a B response.

Register map
~~~~~~~~~~~~

Offsets are byte addresses. Fields not listed read 0 and ignore writes. The
reset column gives the value after the reset of the domain that holds the
register: cfg_rst_n for RW registers, core_rst_n for the others.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5253_0001
     - [31:16] 0x5253, [15:0] version 1
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0002
     - [0] ENABLE, [1] SPILL_ENABLE
   * - 0x008
     - STATUS
     - RO
     - 0x4000_0000
     - [0] RUNNING, [1] NOC_RESET, [2] CORE_RESET, [15:8] CURRENT_TREELET,
       [16] CURRENT_VALID, [31:24] FREE_BLOCKS_HALF
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - [0] SPILL_WRITE, [1] READ_BACK, [2] NODE_FETCH
   * - 0x010
     - SPILL_BASE_LO
     - RW
     - 0
     - [31:16] SPILL_BASE[31:16]
   * - 0x014
     - SPILL_BASE_HI
     - RW
     - 0
     - [7:0] SPILL_BASE[39:32]
   * - 0x018
     - NODE_BASE_LO
     - RW
     - 0
     - [31:12] NODE_BASE[31:12]
   * - 0x01C
     - NODE_BASE_HI
     - RW
     - 0
     - [7:0] NODE_BASE[39:32]
   * - 0x020
     - STREAM_MIN
     - RW
     - 248 (0xF8)
     - [9:0] occupancy at which a treelet may start a stream
   * - 0x024
     - AGE_LIMIT
     - RW
     - 64 (0x40)
     - [7:0] age at which a treelet may start a stream
   * - 0x028
     - RELEASE
     - RW
     - 64 (0x40)
     - [7:0] idle core cycles before a node buffer is released
   * - 0x02C
     - SPILL_LOW
     - RW
     - 16 (0x10)
     - [6:0] low-water mark, compared with twice the free blocks of the
       emptier bank
   * - 0x030
     - SPILL_MAX
     - RW
     - 16 (0x10)
     - [9:0] rays in the pool from which a queue is no longer spilled
   * - 0x040
     - RAYS_IN
     - RO
     - 0
     - Rays accepted on ``ray_in``
   * - 0x044
     - RAYS_OUT
     - RO
     - 0
     - Rays handed over on ``ray_out``
   * - 0x048
     - RAYS_SPILLED
     - RO
     - 0
     - Rays committed to memory by an OKAY B response
   * - 0x04C
     - RAYS_READ_BACK
     - RO
     - 0
     - Read-back rays written into the pool
   * - 0x050
     - RAYS_LOST
     - RO
     - 0
     - Read-back beats dropped on an error response
   * - 0x054
     - NODE_FETCHES
     - RO
     - 0
     - Node fetches completed without error
   * - 0x058
     - WRITE_ERRORS
     - RO
     - 0
     - Spill bursts answered with SLVERR or DECERR, including bursts
       dropped after an earlier error
   * - 0x05C
     - FETCH_ERRORS
     - RO
     - 0
     - Node fetches with at least one error beat
   * - 0x060
     - STREAMS
     - RO
     - 0
     - Streams started, with or without a fetch

ENABLE starts and stops the core. The core follows the value of every write
to CTRL that includes byte 0, and when its enable goes from 0 to 1 it takes
a copy of SPILL_ENABLE, SPILL_BASE, NODE_BASE, STREAM_MIN, AGE_LIMIT,
RELEASE, SPILL_LOW and SPILL_MAX. It runs on that copy until it is disabled,
so writes to those registers while it runs take effect at the next enable.
When a core reset ends, the core takes CTRL.ENABLE as it stands (0 if the
cfg domain is then in reset) and copies the configuration if it is 1. A cfg
reset alone does not change the core's enable or its copy.

While disabled, the core accepts no ray and issues no new AXI4 request.
Transfers already outstanding complete and commit as usual, and rays of a
loaded stream still leave. No ray is discarded by disabling. SPILL_BASE must
not change while any ray is in memory (RAYS_SPILLED minus RAYS_READ_BACK
minus RAYS_LOST is not 0), since read-back would then read the wrong region.

SPILL_ENABLE at 0 stops new spill bursts, and ERROR.SPILL_WRITE at 1 does
the same until software clears it. Spilling starts when twice the free
blocks of the emptier bank fall below SPILL_LOW (at the reset value, when a
bank has fewer than eight free blocks) and stops when twice that count
rises above SPILL_LOW + 8. It also runs while ingress is starved, that is,
while a ray has waited 16 cycles or more for a queue entry, or the input
window has been full for 16 cycles or more with no block for any of its
rays. A queue is spilled only while it holds fewer than SPILL_MAX rays in
the pool, except when a ray needs its entry.

STATUS.RUNNING is 1 while the core is enabled and out of reset. After a
core reset RUNNING can read 1 while CORE_RESET is still 1, and rays are
accepted only once CORE_RESET is 0. STATUS.NOC_RESET is 1 while the noc
domain's reset, seen through a two-flop synchroniser on core_clk, is
asserted. It does not cover the handshake that follows, and it is 0 during
a core reset alone. STATUS.CORE_RESET is 1 from a core reset until the
crossing is up again after it. CURRENT_TREELET is the current stream's
treelet when CURRENT_VALID is 1 and 0 otherwise. FREE_BLOCKS_HALF is the
number of blocks that hold no ray and belong to no queue and no spill or
read-back burst, divided by two and rounded down. Blocks waiting in the
allocator's ready registers count as free, so with the pool empty it reads
64, or 63 while the current stream keeps its empty tail block. During a
core reset STATUS reads 0x4000_0004, with bit 1 set as well if the noc
domain is also in reset.

ERROR bits are sticky. Writing 1 clears a bit, and writing 0 leaves it. If
an error sets a bit at the same core edge at which a W1C clears it, the bit
stays 1, so no error is lost; the matching counter counts it either way.
Counters are 32 bits, add one for each event (RAYS_SPILLED adds the beats of
the committed burst), wrap at 2^32, and are cleared only by a core reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A ray of treelet T accepted at the edge where a ray of T is handed
       over on ``ray_out``
     - Both transfers happen. The new ray joins T's queue. If T is the
       current stream it leaves in this stream; if the stream has already
       ended it leaves in a later stream of T.
   * - A node request for T sampled at the edge at which T's buffer would
       be released
     - The request counts as an event, the buffer is not released, and the
       request hits.
   * - A node request for the treelet whose buffer is being filled
     - Hit 0 until the edge after the last beat is written. A fill never
       writes a buffer that answers hits, so reads and fill writes never
       meet on one SRAM.
   * - A node request for T while T is released and fetched again into the
       other buffer
     - Hit 0 from the release until the new fill is complete.
   * - AXI4-Lite write and read accepted at the same edge, same address
     - The write is done first and the read returns the new value.
   * - Read of a counter or STATUS while it changes
     - The value after one stated core edge, all bits from that edge.
   * - W1C of an ERROR bit at the core edge where the same error occurs
       again
     - The bit stays 1 and the counter counts the event.
   * - R beats of two IDs interleaved
     - Each beat goes to its own transfer by RID. Order between IDs is free.
   * - Two read-back bursts outstanding on ID 2
     - Their beats arrive in request order, and each burst fills its own
       pool block, beat k into slot k.
   * - Spill write and read-back of the same treelet
     - They never overlap, see Spill and read-back of one treelet.
   * - An error on one burst of a two-burst block
     - The committed burst's rays stay in memory and leave the block; only
       the uncommitted rays return to the queue.
   * - A disable write while rays are inside
     - Ingress stops, rays of a loaded stream still leave, and nothing is
       discarded.
   * - Disable, a new NODE_BASE, and enable while a buffer holds T
     - T's buffer keeps its old nodes and requests for T hit until it is
       released. Fetches after the enable use the new base.

Resets
------

Each reset input is active low and may be asserted at any time, without
regard to its clock. Each domain synchronises its reset (asserted at once,
released through two flops) and also passes it to the other domain of the
core and noc crossing. The logic behind the ports takes the reset two
edges later through two more flops, while the port outputs hold their reset
values from the first edge. Every clock must run while a reset is asserted and
until the ports of its domain are ready again (see After release). After a
core reset that includes ``noc_clk`` and the fabric, which must answer what
is outstanding.

Minimum length
~~~~~~~~~~~~~~

Every reset must be held low for at least 16 cycles of ``cfg_clk``
(37.7 ns). That is 32 ``core_clk`` and 37 ``noc_clk`` cycles, enough for
the synchronisers of both domains of the crossing, the pipelines behind
each port and the three-stage node response path. A reset shorter than this
has no defined outcome. The handshake that follows a core or noc reset is
not bounded by the reset length, and the ports stay not ready until it ends.

One domain alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - reset
     - clears
     - the other side
     - ports meanwhile
   * - ``core_rst_n``
     - Pool state, queues, allocator, scheduler, node buffer tags, spill
       engine and spilled map, STATUS, ERROR, counters, the core's enable
       and configuration copy. Every ray inside the block or in memory is
       discarded.
     - The noc side keeps every AW and AR already presented until accepted,
       sends the rest of every open write burst with ``wstrb`` 0 and
       ``wdata`` 0, takes and drops every outstanding R beat and B
       response, and then clears its FIFO halves together with the core.
     - ``ray_in_ready``, ``ray_out_valid``, ``node_rsp_hit`` 0;
       ``node_rsp_valid`` still follows requests; ``m_axi_rready`` and
       ``m_axi_bready`` 1 while the noc side drains; ``s_axil`` works, with
       core-domain registers at their reset values.
   * - ``noc_rst_n``
     - The AXI4 master and the noc halves of the FIFOs. Outstanding
       transfers are abandoned.
     - The core side stops and clears its halves of the FIFOs together
       with the noc side. It will
       fetch again from beat 0 into the same buffer every node fetch that
       was in flight, write again to the same address every spill burst
       without a B response, and restart read-back from its read index.
       No ray is lost.
     - Every ``m_axi`` valid and ready 0. The ray and node ports keep
       working as far as the pool allows, without spill or read-back.
   * - ``cfg_rst_n``
     - The RW registers, which return to their reset values, and the
       AXI4-Lite state. A transaction in progress is abandoned.
     - The core keeps its enable and configuration copy and runs on.
       Core-domain registers keep their values.
     - Every ``s_axil`` ready and valid 0.

When resets overlap, each domain comes out as if reset alone, and the
handshake completes after the later release. With all three together the
block comes out empty and disabled.

No port accepts a transfer while the logic behind it is in reset. From the
first edge after its reset input falls, each port of that domain holds the
reset values of the port tables. A transfer completed at that first edge
counts as accepted and, for ``ray_in``, its ray is discarded with the rest.
There are two exceptions. The node port keeps answering every request, with
hit 0. During a core reset alone the noc side of ``m_axi`` is not in reset,
and it completes what the fabric has started and drops the data.

A core reset reaches the noc side through two staging flops and the phase
flop on core_clk (at most 3.53 ns), then a two-flop synchroniser and the
phase flop on noc_clk, so the noc side can still move requests out of its
FIFOs into its register slices for a few noc cycles. A request pushed
before the reset can therefore still be presented on AW or AR for the first
time up to noc edge 9 after ``core_rst_n`` falls, never later, and its
response is dropped.

After release
~~~~~~~~~~~~~

A port whose domain was reset stays not ready until its domain has released
its synchroniser and the handshake with the other domain is complete.

- After ``cfg_rst_n`` rises, ``s_axil_awready``, ``s_axil_wready`` and
  ``s_axil_arready`` are 1 within six cfg_clk edges.
- After ``noc_rst_n`` rises, the crossing is up again within 32 core
  cycles, and the AXI4 master then issues the retries.
- After ``core_rst_n`` rises, the crossing comes back only once the noc
  side has closed every open burst and the fabric has answered every
  request outstanding at the reset. That can take as long as the fabric's
  slowest response, so the core reset release has no fixed bound. With
  nothing outstanding it takes about ten core cycles, and with a 128-beat
  node fetch in flight a few hundred. STATUS.CORE_RESET stays 1 until then,
  and ``ray_in_ready`` can then rise if CTRL.ENABLE is 1.

The fabric port of this block must be reset with ``noc_rst_n``, so that no
R beat or B response of a transfer issued before a noc reset arrives after
it (see the integration notes). Likewise the AXI4-Lite master must not
expect a response to a transaction in progress at a cfg reset.

Scan
----

``scan_mode`` and ``scan_enable`` are 0 in functional mode and 1 in shift
mode. In shift mode every clock root takes ``scan_clk`` and the eight
chains shift on it: chains 0 to 5 hold core_clk flops, chain 6 noc_clk flops
and chain 7 cfg_clk flops, each entering at ``scan_in[c]`` and leaving at
``scan_out[c]``. The SRAMs are not enabled while ``scan_mode`` is 1. The
chains are stitched after placement, so their order and length come from
the layout. The scan flops give only an inverted output, so each chain
inverts according to its flops, and the layout flow reports every chain's
order and inversion.
