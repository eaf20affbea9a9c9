Design review
=============

The plan was reviewed twice against the requirements. Each row gives a case
that broke the plan, how bad it was, what changed, and the test or run that
shows it. Rows 1 to 14 come from the first review and rows R1 to R6 from the
second. Runs are named by their testbench argument (``+test=NAME``), and the
protocol models are run by ``make model``. No run of the testbench or of the
models has been made against the RTL yet, so every entry in the last column
is planned.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - Ingress writes each ray to its tail block and egress reads one block
       to the end, so both want the same bank in about half the cycles. That
       leaves about 1.5 pool accesses a cycle, short of the 1.6 that 0.8
       rays each way need.
     - high
     - Egress reads from the head or the next block, which lie in opposite
       banks, and ingress writes any ray of a four-ray window whose bank is
       free. A fixed priority decides each bank (specification, Pool
       arbitration).
     - planned: ``workload`` and ``peak`` (rate figures); bank model in
       the throughput analysis
   * - 2
     - One node fill takes at least 109 core cycles, so a 30-ray stream
       gives about 0.28 rays a cycle.
     - high
     - A stream starts only at STREAM_MIN rays, on age, or with its nodes
       still loaded. The minimum length is derived (see R6).
     - planned: ``workload``, logging stream lengths and fill waits
   * - 3
     - A buffer is refilled with the next treelet within a few cycles of
       its last ray leaving, while traversal units still read its nodes.
     - high
     - A buffer keeps its tag until no request has named it for RELEASE
       cycles (widened by R2). The tag is cleared before any fill write.
     - planned: ``node_port``, with reads 20 to 60 cycles after each ray
   * - 4
     - A ray looks up entry e, then e is freed and given to another
       treelet before the ray's tail write, so the ray leaves with the wrong
       tag. A spilled treelet could also get two entries.
     - high
     - Entry states. An entry is freed only when no ingress stage holds its
       treelet. A treelet lives in one entry or in the spilled map, never
       both, and a new entry takes over the spilled count.
     - planned: ``entries``; queue table assertions (one entry for each
       treelet, entry or spilled map); queue table model
   * - 5
     - The draining stream ranks lowest and is spilled while egress reads
       it, or a stale ranking names an entry already reused.
     - high
     - Only spillable entries are ranked, and the claim checks treelet,
       state and current or next in one cycle. Ingress stalls when nothing
       can be spilled.
     - planned: ``spill``; assertion that a spill never claims the current
       or next stream
   * - 6
     - A core reset alone clears the write pointer of a Gray FIFO while the
       noc side keeps its read pointer, so stale requests are replayed.
     - high
     - Each reset is passed to the other domain, which closes its bursts,
       clears its pointers and acknowledges. Ports stay not ready until
       then.
     - planned: ``reset_alone`` and ``reset_crossing`` (every FIFO
       occupancy, pointer wrap and crossing cycle)
   * - 7
     - A noc reset before B leaves spilled blocks owned by nobody, SLVERR
       frees blocks and loses rays, and R errors enter the pool as rays.
     - high
     - The spill table and spilled map change only on an OKAY B, one burst
       at a time. Held blocks are rewritten after a noc reset, errors
       return the blocks and set sticky bits, and read-back advances per
       beat.
     - planned: ``axi_errors`` and ``fabric_reset``; spill protocol model
   * - 8
     - The next stream changes during a fetch, and the old fetch's beats
       land in the new fetch's buffer.
     - medium
     - A fetch is never retargeted. Data of fetches started before a core
       reset is dropped by the noc side before it acknowledges.
     - planned: ``backpressure`` (slow R while rankings change)
   * - 9
     - A core reset drops node responses in flight, so later responses pair
       with the wrong requests.
     - medium
     - ``node_rsp_valid`` follows ``node_req_valid`` by three cycles in
       every cycle, and hit is 0 in reset.
     - planned: ``reset_alone`` (requests every cycle through the reset)
   * - 10
     - Read-back beats wait for pool space at the head of the R FIFO, and
       the next buffer's node beats wait behind them: deadlock.
     - medium
     - Every read is issued only against space reserved for all its beats,
       so ``m_axi_rready`` never waits for the pool.
     - planned: ``reserve`` (ray beats ahead of node beats, pool full);
       reserved-space assertion; spill protocol model
   * - 11
     - With ``arready`` held low, read-back requests fill a shared request
       FIFO and a node fetch misses its eight-cycle bound.
     - medium
     - Node fetches have their own two-entry FIFO, served first on AR.
     - planned: ``backpressure`` (``arready`` low for 200 cycles during
       read-back); eight-cycle bound assertion
   * - 12
     - The macro powers give about 2.2 W/mm2 over the pool, and one feed
       point per bump on a 50 um pitch gives about 3.7% drop.
     - medium
     - Full-density M8 and M9 over the macro columns, each bump fed as
       several points, and the drop checked as soon as the grid exists.
     - planned: IR check of the first grid with the stated macro powers
   * - 13
     - A one-cycle core event falls between cfg_clk edges and is not
       counted.
     - low
     - Counters and error bits live in the core domain and are read whole.
     - planned: ``registers``
   * - 14
     - The plan routed the eastward ray bus on M5 and M7, which are
       vertical.
     - low
     - The floorplan names M6 over the macros.
     - none needed
   * - R1
     - T is current with 300 rays in memory and U, the next stream, is hot.
       Blocks that T frees go to U until U holds all 128, and T's read-back
       can never reserve space, so the block hangs.
     - high
     - Read-back's two ready registers, one block per bank, are a reserve
       that ingress never takes. With no other block free, only one
       read-back burst is outstanding.
     - planned: ``reserve``; allocator assertions; spill protocol model
   * - R2
     - The last ray of T waits 200 cycles on ``ray_out`` with RELEASE at
       64, no request names T meanwhile, and the tag is cleared before the
       ray's first node read.
     - high
     - A buffer is also held while any ray of its treelet is in egress or
       on ``ray_out``, and each ``ray_out`` handshake restarts the release
       count.
     - planned: ``node_port`` (long output stall at the end of a stream)
   * - R3
     - One error beat in the next stream's node fetch leaves it not
       loaded, and because a fetch is never retargeted no stream can start
       again.
     - high
     - A failed fetch frees the buffer, sets a sticky error and drops the
       treelet as next stream with its age cleared. It is chosen again only
       when no other treelet can start.
     - planned: ``axi_errors`` (error beat in a node fetch, then traffic
       for other treelets)
   * - R4
     - Read-back of eight rays with beat 3 in error advanced only for
       written beats, so ray 7 was fetched twice and left twice.
     - high
     - The read index and count advance for every beat taken, written or
       dropped, and the dropped beat's reserved slot is given back.
     - planned: ``axi_errors`` (error beat inside a read-back burst, then
       a noc reset)
   * - R5
     - A noc reset after 60 of 128 fetch beats, with the fabric not reset,
       delivers 68 old beats as the start of the retry, and the buffer is
       marked loaded with wrong nodes.
     - high
     - ``noc_rst_n`` must also reset the block's fabric port, so nothing
       from before the reset arrives after it (integration notes, Resets).
       The memory model drops all it holds on a noc reset and fails on a
       late beat.
     - planned: ``fabric_reset``
   * - R6
     - The minimum stream length left out the time that the old buffer is
       held. With 40 cycles of late reads, RELEASE 32 and L 50, streams of
       142 rays give 0.57 rays a cycle.
     - medium
     - N = 0.8 x (H + L + 128/(1 - r)), with H the time from a stream's
       end to its tag being cleared, used in the scheduler threshold, the
       model and the workload.
     - planned: ``workload``; throughput model
