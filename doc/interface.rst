Interface
=========

Every handshake follows AXI rules: a transfer takes place at a rising clock
edge at which both valid and ready are high, and a source holds valid and its
payload until the transfer. Every output of the block comes from a register,
and every input is registered next to its pin. Ready outputs are registered,
so each receiving port keeps room for the transfers that can arrive before
its ready falls.

Ports
-----

Clocks, resets and test

=============== ====== ========= ===============================================
Port            Dir    Clock     Meaning
=============== ====== ========= ===============================================
``clk``         in               core clock, 1.0 ns
``rst_n``       in     async     core reset, active low
``axil_clk``    in               control clock, 2.0 ns, aligned to ``clk``
``axil_rst_n``  in     async     control reset, active low
``scan_en``     in               scan shift enable
``test_mode``   in               holds both synchronized resets inactive
``scan_in[15:0]``  in            scan chain inputs
``scan_out[15:0]`` out           scan chain outputs (low until scan insertion)
=============== ====== ========= ===============================================

Query stream (slave, ``clk``)

==================== ==== =========================================
``s_query_tvalid``   in   query valid
``s_query_tready``   out  query taken
``s_query_tdata``    in   64-bit query
==================== ==== =========================================

Path stream (master, ``clk``)

==================== ==== ====================================================
``m_path_tvalid``    out  beat valid
``m_path_tready``    in   beat taken
``m_path_tdata``     out  slot i (bits [64i+63:64i]) holds a record of lane i
``m_path_tkeep``     out  bytes [8i+7:8i] are all 1 when slot i holds a record
``m_path_tlast``     out  at least one record of the beat has its last bit set
==================== ==== ====================================================

Each beat holds the head record of every lane that has one. A beat is never
empty. ``m_path_tdata`` bits of an empty slot are zero.

Memory ports (``clk``), lane i = 0 to 3

============================== ==== ================================================
``mem_row<i>_req_valid``        out  row read request valid
``mem_row<i>_req_ready``        in   request taken
``mem_row<i>_req_tag[6:0]``     out  request tag
``mem_row<i>_req_addr[39:0]``   out  vertex number
``mem_row<i>_rsp_valid``        in   response valid
``mem_row<i>_rsp_ready``        out  response taken
``mem_row<i>_rsp_tag[6:0]``     in   tag of the request answered
``mem_row<i>_rsp_data[63:0]``   in   row entry
``mem_col<i>_req_*``            out  as the row port; address is the column entry index
``mem_col<i>_rsp_data[127:0]``  in   column entry
============================== ==== ================================================

Memory side requirements

* Responses can come in any order, at least one cycle after their request's
  transfer.
* Each port must accept up to ``TAGS`` outstanding reads, even while all of
  its responses are held back by a low ``rsp_ready``. A port that stops
  taking requests because its responses are stalled can deadlock the lane.
* After a core reset, every response to a request issued before the reset
  must arrive within 1,024 cycles after the last reset ends.
* A tag is in flight from its request's transfer until its response is
  taken. A response on a tag that is free, whose request is still waiting in
  the block's request register, or whose response has already been taken,
  is unexpected.
* A response whose tag has no read in flight on that port is accepted,
  dropped, counted in ``UNEXPECTED_TAGS`` and sets ``STATUS.unexpected``.
  Responses dropped during the drain window after a core reset are not
  counted.

Feedthrough (``clk``)

================= ==== ==================================================
``ft_in[575:0]``  in   west edge
``ft_out[575:0]`` out  east edge, ``ft_in`` delayed by exactly two cycles
================= ==== ==================================================

The feedthrough has no reset; it carries data in every mode of the core.

Control slave (AXI4-Lite, ``axil_clk``)

================== ==== ===================== ==================
``s_axil_aw*``     AW   ``awaddr[11:0]``
``s_axil_w*``      W    ``wdata[31:0]``, ``wstrb[3:0]``
``s_axil_b*``      B    ``bresp[1:0]``
``s_axil_ar*``     AR   ``araddr[11:0]``
``s_axil_r*``      R    ``rdata[31:0]``, ``rresp[1:0]``
================== ==== ===================== ==================

AW and W may arrive in either order or together; the write takes place when
both have been taken, and one B response follows. One read and one write can
be outstanding at a time. ``wstrb`` selects the bytes written. An address
that is not in the map, or not a multiple of 4, gives SLVERR (2'b10), reads
as zero and writes nothing; other accesses give OKAY.

Registers
---------

================= ======== ==== ============ ==============================================
Name              Offset   Type Reset        Meaning
================= ======== ==== ============ ==============================================
``ID``            0x000    RO   0x52574531   block identification
``CONTROL``       0x004    RW   0            [0] enable, [1] cache enable, [2] invalidate
``SEED_LO``       0x008    RW   0x00000001   seed [31:0]
``SEED_HI``       0x00C    RW   0            seed [63:32]
``WALKER_LIMIT``  0x010    RW   2 x TAGS     [8:0] live walkers per lane
``RETRY_LIMIT``   0x014    RW   16           [7:0] draws per rejection step
``STATUS``        0x018    RO/W1C            see below
``QUERIES``       0x020    RO   0            queries accepted
``WALKS``         0x024    RO   0            walks completed (records with last set)
``UNEXPECTED_TAGS`` 0x028  RO   0            responses with a tag not in flight
``PARITY_ERRORS`` 0x02C    RO   0            cache tag words with a parity error
``STEPS<i>``      0x100+0x20i RO 0           accepted steps of lane i
``ROW_READS<i>``  0x104+0x20i RO 0           row requests of lane i
``COLUMN_READS<i>`` 0x108+0x20i RO 0         column requests of lane i
``CACHE_HITS<i>`` 0x10C+0x20i RO 0           lookups of lane i that hit and went to the sampler
``REJECTIONS<i>`` 0x110+0x20i RO 0           rejected draws of lane i
================= ======== ==== ============ ==============================================

``CONTROL.enable`` lets the block take queries. Clearing it stops new queries
only; walks in flight finish. ``CONTROL.cache_enable`` can change at any
time. Writing 1 to ``CONTROL.invalidate`` requests a sweep of every cache; the
bit reads 1 until the sweep has ended, and a write of 1 meanwhile is ignored.

``WALKER_LIMIT`` writes above 2 x ``TAGS`` (256) store 2 x ``TAGS``. A limit of 0 stops admission to
every lane.

``STATUS`` bits: [0] idle (no walker alive, queues, input register and path
buffers empty), [1] sweeping (cache sweep running or waiting), [2] draining
(the 1,024-cycle window after a core reset), [8] unexpected tag seen,
[9] parity error seen. Bits 8 and 9 are sticky and cleared by writing 1.

Counters are 32 bits, wrap, and are cleared by a core reset only. Counters,
status bits and the invalidate handshake live on ``clk`` and are read
across the synchronous clock boundary.

Outcomes where requests meet
----------------------------

=========================================== =====================================================
Case                                        Outcome
=========================================== =====================================================
cache lookup and fill on one index          A fill is written only in a cycle without a lookup.
                                            A lookup before the write misses, after it hits.
                                            Records are the same either way.
fill waiting behind a stalled R2            No fill is written while R2 holds a lookup; R2 uses
                                            its held SRAM outputs.
tag freed and handed out in one cycle       The freed tag is not handed out in that cycle; it is
                                            free from the next cycle on. A different free tag
                                            can be handed out in the same cycle.
state store read and write on one tag       Cannot meet: the word is written before the request
                                            leaves and read after its response arrives, at least
                                            two cycles later.
path buffer full                            Column response ready is low until there is room.
                                            Abnormal ends wait in the sampler.
path buffer empty                           The lane's slot is empty in the beat.
returning walker and new query              The returning walker enters the row stage; the query
                                            waits in its queue.
AXI4-Lite read and write of one register    The read returns the value before the write.
counter read during its increment           The read returns the count before that cycle's
                                            increment.
sticky bit set and cleared in one cycle     The set wins.
seed or retry limit written while walkers   The core copy changes only in a cycle with no walker
alive                                       alive; walks in flight keep their values.
core reset alone                            Walkers, queues, path buffers and counters are
                                            dropped; registers keep their values; 1,024 cycles of
                                            drain follow, with ``s_query_tready`` low.
control reset alone                         Registers return to their reset values; walks in
                                            flight finish with the core's copies.
length 0                                    One abnormal record, vertex = start, remaining 0.
mode 3                                      One abnormal record, vertex = start, remaining =
                                            length.
degree 0                                    The walk ends with an abnormal record at the
                                            current vertex, remaining unchanged.
retry limit reached                         The draw with ``a + 1 >= RETRY_LIMIT`` is accepted.
=========================================== =====================================================

Each ready and valid of a domain's ports is low from the first edge of that
domain's clock at which its synchronized reset is asserted, to the first edge
at which it is released. No port takes a transfer while the logic behind it
is in reset.
