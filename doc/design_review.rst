Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
added five more cases (S1 to S5). Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs (``test=NAME``); run records are
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Cache on, most steps hit, latency 100. Hits hold all 128 column tags
       at about 130 walkers. A hit waiting in R2 for a column tag backs up
       the merger and the column response stage, column response ready
       falls, no column tag is freed, and the lane stops. Giving a row
       response priority over the hit only moves the same stop.
     - high
     - A hit that finds no free column tag, or loses the sampler entry, is
       sent out as a row miss, so R2 never waits for a column tag. Tags are
       freed when their state word is read. Sampler priority is retries,
       hits, row responses. ``WALKER_LIMIT`` is at most 2 x ``TAGS``.
     - Lane model at 2 and 3 tags (``make model``); ``test=cache`` with
       more than 128 walkers a lane
   * - R2
     - Row tags 0 to 104 are in flight when ``rst_n`` pulses. Find-first
       hands out tag 0 again after the reset, and the old response for tag
       0 arriving 90 cycles later is taken as the new walker's row entry.
     - high
     - For 1,024 cycles after a core reset no request is issued and every
       response is accepted and dropped. The memory side must answer every
       request within 1,024 cycles (interface requirement).
     - ``test=core_reset``, with the memory model answering old reads
       after the reset
   * - R3
     - A one-bit epoch repeats after two invalidates, so an untouched
       graph-A entry hits again under graph C. An invalidate pulse on
       ``axil_clk`` is seen at two ``clk`` edges and flips the epoch twice.
       A one-cycle core event between ``axil_clk`` edges is missed by a
       sticky bit kept on ``axil_clk``.
     - high
     - No epoch. An invalidate, taken only while no walker is alive, runs
       the 256-cycle sweep. The 34th tag bit is parity. Only held levels and
       toggles cross the clock boundary. Counters and sticky bits live on
       ``clk``.
     - ``test=invalidate`` (three graphs, two invalidates, an untouched
       index); ``test=unexpected`` (events on both ``axil_clk`` phases)
   * - R4
     - ``rst_n`` falls at 0.4 ns while ``s_query_tready`` is a registered
       output with a synchronous reset, still high at 1.0 ns, so the source
       counts a query that the reset discards. On AXI4-Lite, AWREADY stays
       high at the first edge of ``axil_rst_n`` and BVALID never comes.
     - high
     - Superseded by S1. Each reset is synchronized on both edges, and the
       domain's logic and its port handshakes are driven from the same
       synchronized reset, so a transfer is taken only by logic that is not
       in reset.
     - ``test=core_reset``, ``test=control_reset`` (resets at random points
       in the cycle, transfers counted at both ends)
   * - R5
     - A control reset after step 3 of a 10-step walk returns the seed to
       its default, so steps 4 to 10 draw differently. A lower retry limit
       compared with equality lets a walker retry forever.
     - medium
     - Core copies of the seed and retry limit, loaded only while no walker
       is alive and kept through a control reset. Attempts are compared
       with greater-or-equal.
     - ``test=control_reset`` (control reset and seed write in mid traffic,
       exact compare); ``test=modes`` (retry limit reached)
   * - R6
     - ``index = (u24 x d) >> 24`` gives each neighbor 16 or 17 of the 2^24
       values at d = 1,000,000 (6% bias) and 2 to 1 at d = 9,000,000. A
       model that copies the formula cannot see it.
     - high
     - A 40-bit draw, ``(u40 x d) >> 40``, pipelined in the sampler. The
       bias is at most 2^-16.
     - Model test: histogram of the draw at d = 3,000,000 against uniform;
       exact compare in every bench run
   * - R7
     - With a lookup in every cycle a pending fill is never written, so the
       cache stays cold under load.
     - medium
     - A fill that has waited holds the merger for one cycle. Changed by S5
       to a wait of 128 cycles counted from when the fill register became
       occupied.
     - ``test=cache`` and ``test=cache_workload`` print the hit rate and
       steps per 1,000 cycles
   * - R8
     - The 576 feedthrough bits do not fit the 30 um middle channel on M6,
       so 225 bits fall onto M4 through the densest logic.
     - high
     - Every bit runs straight across at its pin's height on M6 over the
       full height (576 of about 1,590 free tracks), with repeaters in the
       lanes' macro-free gaps.
     - First routed run: congestion map and feedthrough timing
   * - R9
     - South pins at 0.22 um need 271 um of 272, and a lane's 308 pins need
       68 um of a 62 um slice. West pins at 0.24 um need 138 um of 136.
     - medium
     - South pins on M5 at 0.144 um, 44 um a lane. West and east pins on M4
       at 0.192 um, 111 um.
     - Pin script and the CI floorplan check
   * - R10
     - Hold buffers at 1,752 macro inputs, the feedthrough repeaters and the
       clock tree add 3,600 to 9,400 cells to a plan that gave all 50,000
       to logic.
     - medium
     - The count is the placed count after routing. About 10% is set aside
       for cells that layout adds, so synthesis aims at about 45,000. Macro
       clock pins are planned up to 40 ps early.
     - Cell counts at synthesis, placement and route in ``runs/``
   * - R11
     - Counted at the ports, the loop was 7 cycles, not 6, leaving no
       spare cycle.
     - medium
     - The next-vertex choice and the merger share one cycle, so the row
       request is valid in cycle n + 6.
     - Bench assertion on every uncontended step in ``test=modes``
   * - S1
     - The core alone is reset in mid traffic. ``rst_n`` falls 10 ps before
       a ``clk`` edge, and handshakes gated by the asynchronous reset fall
       inside the neighbours' setup window, so one neighbour register sees
       a transfer and another misses it. The control reset likewise reaches
       control registers that the core samples at any time.
     - high
     - Both edges of each reset are synchronized to its own clock. The
       domain's registers and port handshakes are driven from the
       synchronized reset and timed as ordinary paths, with no exception
       on the handshakes.
     - ``test=core_reset``, ``test=control_reset``; sign-off timing of the
       handshake paths
   * - S2
     - A memory port that holds request ready low while its responses are
       stalled can hang the ring below ``WALKER_LIMIT``: path stream stall,
       full path buffer, column port stops, sampler full, row port stops,
       and the merger then waits on the row port for good.
     - high
     - The interface requires each memory port to accept up to ``TAGS``
       outstanding reads even while all responses are stalled.
     - Protocol model; ``test=stall`` and ``test=tags`` with memory ports
       of exactly 128 entries
   * - S3
     - During a row-stage stall a fill for 0x109 uses the cache port while
       the lookup of 0x105 waits for its compare. The SRAM output changes to
       index 0x09, both tags are 0x1, and 0x105 takes 0x109's row entry.
     - high
     - R2 keeps its lookup's SRAM outputs in a holding register while
       stalled, and no fill is written while R2 stalls. The project's SRAM
       models return wrong data in any cycle that is not a clean read.
     - ``test=cache`` (row port stalls with pending fills on shared
       indices, exact compare, and hits required on every lane)
   * - S4
     - Walks that reuse a 12-bit query tag reuse the same random draws, so
       walks from different start vertices with equal tags pick the same
       neighbor positions at every step.
     - medium
     - The row offset is part of the hash key. Equal start vertex, tag and
       length repeat a walk under one seed, so software changes the seed
       between passes.
     - Model tests; exact compare in every bench run
   * - S5
     - Cache on, almost no hits, latency 100. A fill forced after 16 cycles
       costs one cycle in 17, so four lanes retire 3,765 steps per 1,000
       cycles, below 3,900. Restarting the wait on each replacement would
       leave the cache empty.
     - medium
     - The wait is counted from when the fill register became occupied, is
       not restarted by a replacement, and is 128 cycles (about 3,969 steps
       per 1,000 cycles).
     - ``test=cache_workload`` prints its steps per 1,000 cycles
