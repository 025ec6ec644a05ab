Interface
=========

The block has two clock domains. The core domain (``clk``) holds the query
stream, the path stream, the eight memory ports and the feedthrough. The
control domain (``axil_clk``) holds the AXI4-Lite slave and its registers.
Every handshake follows the AXI rule. A transfer takes place at a rising edge
of the port's clock at which valid and ready are both high, and a source holds
valid and its payload until the transfer. The block itself breaks that rule
only when its own domain is reset (see Resets).

Data outputs come straight from registers. Each valid and ready output is a
register ANDed with the inverted synchronized reset of its domain, which
``test_mode`` also gates (see Test). Handshake inputs (``s_query_tvalid``,
``m_path_tready``, ``mem_*_req_ready``, ``mem_*_rsp_valid`` and the AXI4-Lite
valids and readies) drive register load and clock-gate enables within the
cycle. Ready outputs are registered, so each receiving port keeps room for
the transfers that can arrive before its ready falls.

Parameters
----------

==================== ========== ==================================================
Name                 Value      Meaning
==================== ========== ==================================================
``LANES``            4          lanes, fixed
``TAGS``             128        read tags per memory port, parameter of ``rwe``
                                (the specification accepts 64 to 128)
tag width            7 bits     for any ``TAGS``
walker limit         256        reset value and largest value of ``WALKER_LIMIT``,
                                2 x ``TAGS``
input register       2          queries held by the input register and its skid
                                entry
lane queue           2          queries held by each lane's queue
path buffer          128        records a lane
drain window         1,024      ``clk`` cycles after a core reset ends
                                (``STATUS.draining``)
drain deadline       1,025      ``clk`` edge after ``rst_n`` rises, the last at
                                which a response is dropped uncounted (see Resets)
cache sweep          256        ``clk`` cycles, after a core reset or an
                                invalidate
==================== ========== ==================================================

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================== ==== ================ =========================================
Port                 Dir  Sampled by       Meaning
==================== ==== ================ =========================================
``clk``              in                    core clock, 1.0 ns
``axil_clk``         in                    control clock, 2.0 ns (see Clocks)
``rst_n``            in   ``clk``          core reset, active low, asynchronous,
                          synchronizer     synchronized on both edges
``axil_rst_n``       in   ``axil_clk``     control reset, active low, asynchronous,
                          synchronizer     synchronized on both edges
``scan_en``          in                    scan shift enable, 0 outside test
``test_mode``        in                    holds both synchronized resets
                                           inactive, 0 outside test
``scan_in[15:0]``    in                    scan chain inputs
``scan_out[15:0]``   out                   scan chain outputs, tied low in the RTL
==================== ==== ================ =========================================

Query stream (slave, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ==== ===========================================
Port                    Dir  Meaning
======================= ==== ===========================================
``s_query_tvalid``      in   query valid
``s_query_tready``      out  query taken
``s_query_tdata[63:0]`` in   query (see Data formats)
======================= ==== ===========================================

The stream has no ``tlast``, ``tkeep`` or other sideband signals. Every
transfer is one query. The block does not use the query tag, so tags need not
be unique. A testbench that matches records to queries by tag needs tags that
are unique among the walks in flight.

Path stream (master, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ==== ======================================================
Port                     Dir  Meaning
======================== ==== ======================================================
``m_path_tvalid``        out  beat valid
``m_path_tready``        in   beat taken
``m_path_tdata[255:0]``  out  slot i (bits [64i+63:64i]) holds a record of lane i
``m_path_tkeep[31:0]``   out  bits [8i+7:8i] are all 1 when slot i holds a record,
                              all 0 otherwise
``m_path_tlast``         out  OR of the last bits of the beat's records
======================== ==== ======================================================

There are no ``tstrb``, ``tid``, ``tdest`` or ``tuser`` signals. A beat
always holds at least one record, and the data bits of an empty slot are zero.
``m_path_tlast`` marks no packet boundary. A walk stays in the lane that
admitted it, so all its records appear in one slot, in step order. Which lane
takes a query is not specified, and which records share a beat depends on
timing. Records of different walks interleave in any order.

Memory ports (``clk``), lane i = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ==== =================================================
Port                             Dir  Meaning
================================ ==== =================================================
``mem_row<i>_req_valid``         out  row read valid
``mem_row<i>_req_ready``         in   row read taken
``mem_row<i>_req_tag[6:0]``      out  request tag, 0 to ``TAGS`` - 1
``mem_row<i>_req_addr[39:0]``    out  vertex number, the index of its row entry
``mem_row<i>_rsp_valid``         in   response valid
``mem_row<i>_rsp_ready``         out  response taken
``mem_row<i>_rsp_tag[6:0]``      in   tag of the request answered
``mem_row<i>_rsp_data[63:0]``    in   row entry
``mem_col<i>_req_valid``         out  column read valid
``mem_col<i>_req_ready``         in   column read taken
``mem_col<i>_req_tag[6:0]``      out  request tag, 0 to ``TAGS`` - 1
``mem_col<i>_req_addr[39:0]``    out  column entry index, offset + index modulo 2**40
``mem_col<i>_rsp_valid``         in   response valid
``mem_col<i>_rsp_ready``         out  response taken
``mem_col<i>_rsp_tag[6:0]``      in   tag of the request answered
``mem_col<i>_rsp_data[127:0]``   in   column entry
================================ ==== =================================================

Addresses are entry indices, not byte addresses. The mapping of entries to
the chip's memory is outside the block.

Memory side requirements
~~~~~~~~~~~~~~~~~~~~~~~~

* Each request must receive exactly one response, carrying the request's
  tag. Responses can come in any order.
* A response can be transferred at the edge at which its request is
  transferred or at any later edge, never earlier.
* Each port must accept up to ``TAGS`` outstanding reads, even while all of
  its responses are held back by a low ``rsp_ready``. The ``rsp_ready`` of
  either port can be low at any time and for any number of cycles, for
  example while ``m_path_tready`` is low or while every row tag of the lane
  is in flight. A port that stops taking requests because its responses are
  stalled can deadlock the lane.
* After a core reset, every response to a request issued before the reset
  must be transferred at or before the 1,025th ``clk`` edge, counting the
  first edge that samples ``rst_n`` high as edge 1 (see Resets).

A tag is in flight from its request's transfer until the first response on
that tag is transferred. Each response is classified by the state of its tag
at its transfer. A response on a tag in flight, one at the same edge as its
request included, is the answer and is kept in the port's response capture
until the lane takes it. Any other response is unexpected, whether its tag is
``TAGS`` or above, free, still waiting in the block's request register or
already answered. An unexpected response is taken at once and dropped, is
counted in ``UNEXPECTED_TAGS`` exactly 3 edges after its transfer whatever the
lane is doing, and sets ``STATUS.unexpected``. Responses dropped in the drain
window are not counted. Note that a second response that arrives after its
tag's next request has been transferred is taken as the answer to that
request and cannot be detected.

The block never reissues a tag while it is in flight, and hands a tag out
again only after the lane has used its response. A rejected draw reissues
its column read on the same tag after the previous response has been used.

With the cache disabled, no contention, ``m_path_tready`` high and a read
latency of L cycles on both ports (from a request's transfer to its
response's transfer), the first record of a walk is transferred on
``m_path`` 2L + 22 ``clk`` edges after its query's transfer, and each
further record 2L + 15 edges after the one before. The time from the last
query to ``STATUS.idle`` has no fixed bound, because it grows with the walk
lengths, the read latency and back-pressure on ``m_path``.

Feedthrough (``clk``)
~~~~~~~~~~~~~~~~~~~~~

=================== ==== ==================================================
Port                Dir  Meaning
=================== ==== ==================================================
``ft_in[575:0]``    in   west edge
``ft_out[575:0]``   out  east edge, ``ft_in`` delayed by exactly two cycles
=================== ==== ==================================================

The feedthrough is two register stages with no reset. In functional operation
it carries data whether or not either domain is in reset. In simulation
``ft_out`` is unknown until two ``clk`` edges after ``ft_in`` is known. Its
1,152 flops are scan flops on the chains, so while ``scan_en`` is high
``ft_out`` carries scan data and the neighbour's bus does not pass through.

Control slave (AXI4-Lite, ``axil_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ==== =============================================
Port                    Dir  Meaning
======================= ==== =============================================
``s_axil_awvalid``      in   write address valid
``s_axil_awready``      out  write address taken
``s_axil_awaddr[11:0]`` in   byte address
``s_axil_wvalid``       in   write data valid
``s_axil_wready``       out  write data taken
``s_axil_wdata[31:0]``  in   write data
``s_axil_wstrb[3:0]``   in   byte strobes
``s_axil_bvalid``       out  write response valid
``s_axil_bready``       in   write response taken
``s_axil_bresp[1:0]``   out  write response
``s_axil_arvalid``      in   read address valid
``s_axil_arready``      out  read address taken
``s_axil_araddr[11:0]`` in   byte address
``s_axil_rvalid``       out  read data valid
``s_axil_rready``       in   read data taken
``s_axil_rdata[31:0]``  out  read data
``s_axil_rresp[1:0]``   out  read response
======================= ==== =============================================

``AWPROT`` and ``ARPROT`` are not present, so the interconnect leaves them
unconnected.

AW and W can arrive in either order or together. The write takes effect at
the ``axil_clk`` edge after both have been taken, and ``s_axil_bvalid`` rises
at that edge. Read data are sampled at the ``axil_clk`` edge after AR has been
taken, and ``s_axil_rvalid`` rises at that edge. One read and one write can be
outstanding at a time. With B transferred at ``axil_clk`` edge E,
``s_axil_awready`` and ``s_axil_wready`` are low after E and high after
E + 1, so the next AW and W are taken at E + 2 at the earliest.
``s_axil_arready`` does the same around the R transfer.

Only OKAY (2'b00) and SLVERR (2'b10) are returned. An address that is not in
the map or not a multiple of 4 gives SLVERR. Such a read returns zero and such
a write changes nothing. Writes to read-only registers and read-only bits give
OKAY and change nothing. Reads have no side effects.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 10 14 12 24

   * - Name
     - Offset
     - Bits
     - Access
     - Reset value
     - Reset by
     - Meaning
   * - ``ID``
     - 0x000
     - [31:0]
     - RO
     - 0x52574531
     - none
     - block identification ("RWE1")
   * - ``CONTROL``
     - 0x004
     - [2:0]
     - see below
     - 0x0
     - control
     - enable, cache enable, invalidate
   * - ``SEED_LO``
     - 0x008
     - [31:0]
     - RW
     - 0x00000001
     - control
     - seed [31:0]
   * - ``SEED_HI``
     - 0x00C
     - [31:0]
     - RW
     - 0x00000000
     - control
     - seed [63:32]
   * - ``WALKER_LIMIT``
     - 0x010
     - [8:0]
     - RW
     - 2 x ``TAGS`` (0x100)
     - control
     - live walkers a lane
   * - ``RETRY_LIMIT``
     - 0x014
     - [7:0]
     - RW
     - 0x10 (16)
     - control
     - draws a rejection step
   * - ``STATUS``
     - 0x018
     - [9:8], [2:0]
     - see below
     - 0x006
     - core
     - state and sticky error bits
   * - ``QUERIES``
     - 0x020
     - [31:0]
     - RO
     - 0
     - core
     - counter
   * - ``WALKS``
     - 0x024
     - [31:0]
     - RO
     - 0
     - core
     - counter
   * - ``UNEXPECTED_TAGS``
     - 0x028
     - [31:0]
     - RO
     - 0
     - core
     - counter
   * - ``PARITY_ERRORS``
     - 0x02C
     - [31:0]
     - RO
     - 0
     - core
     - counter
   * - ``STEPS<i>``
     - 0x100 + 0x20i
     - [31:0]
     - RO
     - 0
     - core
     - counter of lane i
   * - ``ROW_READS<i>``
     - 0x104 + 0x20i
     - [31:0]
     - RO
     - 0
     - core
     - counter of lane i
   * - ``COLUMN_READS<i>``
     - 0x108 + 0x20i
     - [31:0]
     - RO
     - 0
     - core
     - counter of lane i
   * - ``CACHE_HITS<i>``
     - 0x10C + 0x20i
     - [31:0]
     - RO
     - 0
     - core
     - counter of lane i
   * - ``REJECTIONS<i>``
     - 0x110 + 0x20i
     - [31:0]
     - RO
     - 0
     - core
     - counter of lane i

The mapped addresses are therefore 0x000 to 0x02C without 0x01C, and
0x100 + 0x20i + 4k for i = 0 to 3 and k = 0 to 4. Bits not listed read 0,
and writes to them are ignored. ``ID`` is a constant. A register reset by the
control reset keeps its value through a core reset, and one reset by the
core reset keeps its value through a control reset.

Byte strobes apply per register:

* ``CONTROL`` and ``RETRY_LIMIT`` change only when ``wstrb[0]`` is set.
* ``SEED_LO`` and ``SEED_HI`` take each byte whose strobe is set.
* A ``STATUS`` clear takes effect only when ``wstrb[1]`` is set.
* ``WALKER_LIMIT`` merges the strobed bytes into its old value, zero-extended
  to 32 bits, and then stores the result or 2 x ``TAGS``, whichever is
  smaller. At ``TAGS`` = 128 a write of 0x10 with ``wstrb`` = 4'b0001 over
  the reset value gives 0x110 and therefore stores 256.

CONTROL
~~~~~~~

===== ================ ====== ===================================================
Bit   Name             Access Meaning
===== ================ ====== ===================================================
[0]   ``enable``       RW     the block takes queries
[1]   ``cache_enable`` RW     the degree caches are used and filled
[2]   ``invalidate``   W1S    write 1 to request a sweep of every cache, reads 1
                              until the sweep has ended
===== ================ ====== ===================================================

``s_query_tready`` is registered from ``enable``, so a query can still be
transferred at the first ``clk`` edge after the ``axil_clk`` edge at which a
write clears it. Queries already in the input register and the lane queues
are still dispatched and walked, and walks in flight finish.

``cache_enable`` can change at any time, and for a graph that does not change
the records are the same either way. Clearing it keeps the cache's entries.
After the graph in memory changes, software must invalidate the caches before
walks use the new graph, or cached row entries of the old graph are used.

An invalidate is taken only while no walker is alive in any lane. As for
``enable``, ``s_query_tready`` falls one ``clk`` edge after the write of 1
takes effect. It stays low, and no query leaves the input register, until the
bit has cleared, so the lanes empty and the sweep can start. Writing 0 does
not cancel a request, and a write of 1 while the bit is 1 has no effect. A
write of 1 that takes effect at the ``axil_clk`` edge at which the bit clears
is lost. A control reset drops a request that is still waiting, and a sweep
that is already running then finishes with the bit already 0. A core reset
completes a waiting or running invalidate with the sweep that follows it,
after which the bit and ``STATUS.sweeping`` read 0.

WALKER_LIMIT and RETRY_LIMIT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walker is live from the cycle its query enters a lane's queue to the cycle
its last record is written into the lane's path buffer. A lane admits a query
while its live count is below ``WALKER_LIMIT``. Lowering the limit below the
live count drops no walker, and admission resumes once the count is below the
new limit. At 0 no lane admits, but the input register and its skid entry
still take two queries and hold them, so ``STATUS.idle`` stays 0.

The reset value and the largest stored value are 2 x ``TAGS`` (256 at
``TAGS`` = 128, 128 at ``TAGS`` = 64). That is the bound that keeps a lane
free of deadlock (specification, Lane pipeline), so no value the register
can hold deadlocks a lane.

A rejection step accepts the draw with ``a + 1 >= RETRY_LIMIT``, where ``a``
counts from 0, so 0 and 1 both accept the first draw.

The core works with copies of ``SEED_LO``, ``SEED_HI`` and ``RETRY_LIMIT``.
The copies load in every ``clk`` cycle in which no walker is alive in any
lane. Queries in a lane queue hold the copies, queries in the input register
do not. Because the seed is two registers, a walk admitted between the
``SEED_LO`` and ``SEED_HI`` writes uses a mixed seed. Software must therefore
clear ``CONTROL.enable``, wait for ``STATUS.idle`` to read 1, write ``SEED_LO``,
``SEED_HI`` and ``RETRY_LIMIT``, and then set ``CONTROL.enable`` again. The
copies are not visible at the pins.

STATUS
~~~~~~

===== ================ ====== =====================================================
Bit   Name             Access Meaning
===== ================ ====== =====================================================
[0]   ``idle``         RO     no work left in the block (see below)
[1]   ``sweeping``     RO     a cache sweep is running or waits for the lanes to
                              empty
[2]   ``draining``     RO     the drain window after a core reset
[8]   ``unexpected``   W1C    an unexpected response was taken
[9]   ``parity``       W1C    a cache tag word with a parity error was read
===== ================ ====== =====================================================

``idle`` is 1 after three ``clk`` cycles in a row in which no walker is alive
and the input register, the lane queues, the path buffers and the path
stream's output and skid registers are empty. When it reads 1, the last beat
has therefore been transferred on ``m_path``. It falls at the first ``clk``
edge after a query transfer, so a read whose AR is taken at or after the edge
of the last query transfer cannot return a stale 1. ``idle`` covers neither
the memory ports nor the sweep and the drain window, and can read 1 while
``sweeping`` or ``draining`` is 1.

After a core reset without traffic, with edges counted from the first that
samples ``rst_n`` high, ``STATUS`` reads 0x006 up to edge 4 and 0x007 from
edge 5. ``sweeping`` reads 1 up to edge 259 and 0 from edge 260, and
``draining`` reads 1 up to edge 1,025 and 0 from edge 1,026, so ``STATUS``
then reads 0x005 and finally 0x001.

Bits 8 and 9 are cleared by writing 1 to them. The bit reads 0 from the
``clk`` edge after the write takes effect, which is before the next
``axil_clk`` edge. When an event sets the bit in the ``clk`` cycle in which
the clear arrives, the bit stays set and the clear is consumed, so software
must write 1 again. For ``unexpected``, with the later of AW and W taken at
an ``axil_clk`` edge, an unexpected response transferred at that edge or
earlier is cleared by the write, and one transferred at the next ``clk`` edge
or later leaves the bit set.

``STATUS.parity`` and ``PARITY_ERRORS`` cannot be provoked from the pins,
because the block writes every tag word with its parity and has no error
injection. A chip testbench can only check that both stay 0.

Counters
~~~~~~~~

Counters are 32 bits, wrap and are cleared by the core reset only. The
counters are cleared, and ``STATUS`` becomes 0x006, at edge 3 after ``rst_n``
falls, so a read can still return the old values while the core domain is
already in reset. Counters, status bits and the invalidate handshake live on
``clk`` and are read across the synchronous clock boundary. A read returns
the value just before the ``axil_clk`` edge that follows the AR transfer.

===================== ===================================================== ========
Counter               Counts                                                Latency
===================== ===================================================== ========
``QUERIES``           ``s_query`` transfers                                 1
``WALKS``             walks whose last record was written into a path
                      buffer, which is before it leaves on ``m_path``
``UNEXPECTED_TAGS``   unexpected responses on all eight ports, up to 8 a    3
                      cycle
``PARITY_ERRORS``     lookups that read a tag word with a parity error, so
                      a bad word is counted at every lookup that reads it
``STEPS<i>``          accepted steps of lane i (records with abnormal 0)
``ROW_READS<i>``      ``mem_row<i>`` request transfers                      2
``COLUMN_READS<i>``   ``mem_col<i>`` request transfers                      2
``CACHE_HITS<i>``     lookups of lane i that hit and entered the sampler
``REJECTIONS<i>``     rejected draws of lane i
===================== ===================================================== ========

Latency is the number of ``clk`` edges from the pin transfer to the edge at
which the counter shows it. The other counters show their internal events two
edges later and have no fixed latency to the pins. ``STATUS.unexpected`` is
set one edge before ``UNEXPECTED_TAGS`` counts. Once ``STATUS.idle`` is 1,
``COLUMN_READS<i>`` = ``STEPS<i>`` + ``REJECTIONS<i>``, and ``ROW_READS<i>`` +
``CACHE_HITS<i>`` = ``STEPS<i>`` + the abnormal records of lane i.

Data formats
------------

All fields are unsigned, and bit ranges are inclusive. The walk that produces
the records is defined in the specification (Walk definition, Hash).

Query (``s_query_tdata``)

=========== ========= ===================================================
Field       Bits      Meaning
=========== ========= ===================================================
vertex      [39:0]    start vertex
length      [49:40]   steps to take, 0 to 1023
query tag   [61:50]   returned in every record of the walk
mode        [63:62]   0 uniform, 1 alias, 2 rejection, 3 reserved
=========== ========= ===================================================

Row entry (``mem_row<i>_rsp_data``)

=========== ========= ===================================================
Field       Bits      Meaning
=========== ========= ===================================================
offset      [39:0]    index of the vertex's first column entry
degree      [63:40]   number of column entries
=========== ========= ===================================================

Column entry (``mem_col<i>_rsp_data``)

================== =========== ============================================
Field              Bits        Meaning
================== =========== ============================================
neighbor           [39:0]      neighbor vertex
alias neighbor     [79:40]     alias vertex of this entry
alias threshold    [103:80]    coin threshold of the alias method
normalized weight  [127:104]   acceptance threshold of rejection sampling
================== =========== ============================================

Path record (one slot of ``m_path_tdata``)

================== =========== ============================================
Field              Bits        Meaning
================== =========== ============================================
vertex             [39:0]      vertex reached by this step
query tag          [51:40]     the query's tag
remaining          [61:52]     steps remaining after this record
abnormal           [62]        the walk ended without taking this step
last               [63]        last record of the walk
================== =========== ============================================

Clocks
------

``axil_clk`` runs at exactly half the frequency of ``clk``, from the same
source, and each of its rising edges coincides with a ``clk`` rising edge.
Paths between the domains have no synchronizer and are timed as ordinary
synchronous paths, so an ``axil_clk`` that is not derived in this way is not
supported. Both clocks must run for a reset to take effect and to end.

Resets
------

Each reset pin is sampled by two plain flops on its own clock. A domain is in
reset from its second rising edge that samples the pin low to its second
rising edge that samples it high. A reset must be held low for at least two
rising edges of its clock. Both domains behave in the same way at the pins,
with edges counted on the domain's own clock from the first edge that samples
the pin at its new level:

* Transfers still take place at edges 1 and 2 after the pin falls.
* Every valid and ready output of the domain is low from edge 2 on.
* The ready outputs that are high at rest (``mem_*_rsp_ready``,
  ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``) rise after edge 3
  after the pin rises.

In a four-state simulation the valid and ready outputs are unknown until edge
2 of the first reset. ``m_path_tdata``, ``m_path_tkeep`` and ``m_path_tlast``
are known from the fourth ``clk`` edge and ``s_axil_rdata`` from the third
``axil_clk`` edge of that reset. The memory request tags and addresses are
unknown until the first request.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Port
     - Own domain in reset
     - Other domain in reset
   * - ``s_query``
     - ``s_query_tready`` is low. The queries transferred at edges 1 and 2
       are lost. With ``CONTROL.enable`` set, ``s_query_tready`` rises after
       edge 1,027 after ``rst_n`` rises.
     - A control reset clears ``CONTROL.enable``, so ``s_query_tready`` falls
       and stays low until software sets it again.
   * - ``m_path``
     - ``m_path_tvalid`` falls without a transfer. The beat and every record
       in the block are lost. ``m_path_tdata``, ``m_path_tkeep`` and
       ``m_path_tlast`` read 0 from edge 4 after the pin falls, and at edges 2
       and 3 they can still change while ``m_path_tvalid`` is low.
     - Records continue.
   * - ``mem_row<i>``, ``mem_col<i>``
     - ``req_valid`` falls without a transfer, and ``rsp_ready`` is low.
       After the reset ``rsp_ready`` is high, every response up to the drain
       deadline is taken and dropped, and no request is issued in the drain
       window.
     - Walks continue with the core copies of the seed and retry limit. The
       cache is disabled, the walker limit returns to 2 x ``TAGS`` and a
       waiting invalidate is dropped. The seed copy becomes 1 at the next
       cycle with every lane idle, unless software writes the seed first.
   * - ``s_axil``
     - A pending B or R response is lost without a transfer. The control
       registers return to their reset values.
     - The slave answers. Counters read 0 and ``STATUS`` reads 0x006 (see
       Counters for the edge). Writes take effect, and an invalidate written
       during the reset is completed by the sweep that follows it.
   * - ``ft_in``, ``ft_out``
     - No reset, data pass.
     - Data pass.

A core reset alone drops every walker, frees every tag, empties the queues,
the input register and the path buffers, starts a cache sweep and clears the
counters. A walk in flight can therefore end without a last record, and a
scoreboard must count every query without a last record as lost, including
the queries transferred at edges 1 and 2. For 1,024 cycles after the
synchronized reset ends, ``STATUS.draining`` is 1, no request is issued and
no query is taken. A response transferred at or before the 1,025th ``clk``
edge after ``rst_n`` rises is dropped uncounted, and one at edge 1,026 is
counted in ``UNEXPECTED_TAGS``.

A control reset alone returns the registers to their reset values, so the
engine takes no new query. Walks in flight finish.

At power-up both resets must be asserted, and ``axil_rst_n`` must stay low
until ``rst_n`` has been low for at least three ``clk`` rising edges. A control
reset loads the clear toggles of the sticky bits from the core domain. If the
control domain leaves its first reset before the core domain has been reset,
a four-state simulation keeps them unknown, and ``STATUS.unexpected`` and
``STATUS.parity`` can then never be cleared. After power-up the two resets
can be applied independently.

Test
----

=========== ============ ============== ============ ====================
Mode        ``scan_en``  ``test_mode``  ``clk``      ``axil_clk``
=========== ============ ============== ============ ====================
``func``    0            0              1.000 ns     2.000 ns, aligned
``shift``   1            1              10.000 ns    10.000 ns, in phase
=========== ============ ============== ============ ====================

No capture mode is defined or timed. Timing treats ``scan_en`` and
``test_mode`` as constants in each mode, so both must stay static in
functional operation.

``scan_en`` must be 0 outside test. It is the test enable of every clock gate,
so with ``scan_en`` at 1 and ``test_mode`` at 0 the gated registers load in
every cycle. ``m_path_tdata`` then changes while ``m_path_tvalid`` is high and
``m_path_tready`` low, and the seed copy loads in every cycle. In the netlist
every flop also shifts.

``test_mode`` acts between clock edges, because each domain's reset is the
synchronized reset gated by ``~test_mode``. Raising it releases both resets at
once, and lowering it asserts them at once while the reset pins are low.
``rst_n`` and ``axil_rst_n`` have no effect while ``test_mode`` is 1. Test mode
must therefore be left with both reset pins held low, and the resets then
released as at power-up.

Scan insertion is done in the flow, so ``scan_out`` is tied low in the RTL and
scan can only be simulated on a netlist. The netlist of run r12 (release
1.1) has 16 chains of 890 or 891 flops, chain k running from ``scan_in[k]``
to ``scan_out[k]``. Chains 10, 11 and 15 end with 118, 57 and 13
``axil_clk`` flops behind one lockup latch each. Each flop takes its scan input from the inverted output of
the flop before it, so data are inverted at every stage. The four flops of the
reset synchronizers, the clock gates and the SRAM macros are not on the
chains. The chains are stitched by placement, so their order belongs to the
netlist of a run. In the netlist ``scan_out[k]`` follows the last flop of chain
k in every mode, unlike the RTL.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - AXI4-Lite read and write of one register
     - An AR taken at the same ``axil_clk`` edge as the later of AW and W
       returns the old value. An AR taken one edge later returns the new
       value.
   * - counter read during its increment
     - The read returns the count just before the ``axil_clk`` edge after the
       AR transfer, without an increment made at that edge.
   * - sticky bit set and cleared in one ``clk`` cycle
     - The set wins and the clear is consumed, so the bit stays 1 until it is
       written again.
   * - ``CONTROL.enable`` cleared while a query is offered
     - One more transfer can take place at the first ``clk`` edge after the
       write takes effect. Held queries are still walked.
   * - ``CONTROL.invalidate`` written while walkers are alive
     - The sweep waits for every lane to empty, with ``s_query_tready`` low
       and ``STATUS.sweeping`` 1.
   * - ``WALKER_LIMIT`` lowered below the live count, or 0
     - No walker is dropped. At 0 two queries are taken and held.
   * - seed or retry limit written while walkers are alive
     - The core copies change only in a cycle with no walker alive, and walks
       in flight keep their values. Queries in the input register do not hold
       the copies.
   * - response at the edge of its request's transfer
     - Taken as the answer.
   * - response before its request's transfer, or a second response before
       the tag's next request is transferred
     - Unexpected. Taken at once, dropped and counted 3 edges after its
       transfer.
   * - ``m_path_tready`` low with full path buffers
     - The column decision and the abnormal ends stop, so
       ``mem_col<i>_rsp_ready`` and ``mem_row<i>_rsp_ready`` can fall and
       stay low until there is room. The ports must still take requests.
   * - lane with no record
     - Its slot is empty in the beat, with ``m_path_tkeep`` 0 for it.
   * - length 0
     - One abnormal record, vertex = start, remaining 0.
   * - mode 3
     - One abnormal record, vertex = start, remaining = length.
   * - degree 0
     - The walk ends with an abnormal record at the current vertex,
       remaining unchanged.
   * - retry limit reached
     - The draw with ``a + 1 >= RETRY_LIMIT`` is accepted.
   * - core reset or control reset alone
     - See Resets.

Requests that meet inside a lane (a cache lookup against a fill, a tag freed
and handed out in one cycle, a state store read and write) are resolved as the
specification describes (Lane pipeline, Degree cache) and change no record.

Differences from the specification
----------------------------------

The rules above follow the RTL where it differs from the specification:

* The reset order at power-up matters in four-state simulation, which the
  specification does not mention.
* ``scan_en`` enables every clock gate in functional operation, so it must be
  0 outside test.
* ``test_mode`` gates the valid and ready outputs between clock edges, where
  the specification has every handshake changing only after a clock edge.
