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
     - For 1,024 cycles after a core reset no request is issued. Every
       response up to the 1,025th ``clk`` edge after ``rst_n`` rises is
       accepted and dropped, and the memory side must answer every request by
       that edge (interface requirement).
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

Interface read
--------------

The interface document was read in full as a chip verification engineer
would read it, as the basis for the chip's own testbench and assertions, by a
reader who had no part in writing it. The specification and every RTL file in
the design's file list were read only to check what the interface states, and
the scan chain report and the routed netlist of run x1 were read for the test
ports. A scratch testbench outside the repository was run on the RTL with
Verilator 5.046 and, for the reset order, with Icarus Verilog 13.0, because
Verilator is 2-state. It covered the register map, the AXI4-Lite responses,
the pin-level reset latency of the core domain, the drain window, a row
response at its request's own edge, ``scan_en`` in functional operation and
the order of the two resets. It answered row requests with degree 0 entries
only, so the column ports, rejection sampling, the cache and the
control-domain reset latency were not exercised. Nothing was run on a
netlist, and no scan pattern was simulated.

The read found 28 gaps (I1 to I28) and six contradictions between the
documents and the RTL (I29 to I34). The RTL is frozen, so each gap was closed
in ``doc/interface.rst`` from what the RTL does, with the rule that the
integrator must follow. Where the RTL and the specification disagree, the
finding stays open until a change with its own reason and run.

For the fix, the edge counts and register values that the interface states
were run again on the RTL in a scratch testbench (Verilator 5.046, and Icarus
Verilog 13.0 for the reset order and the unknown outputs at power-up). That
run also covered the control-domain reset latency, walks over degree 1
entries with both ports answering at the request's own edge, cache hits, the
step time at read latencies of 20 and 60 cycles, ``CONTROL.enable`` cleared
under traffic, ``WALKER_LIMIT`` at 0 and a waiting invalidate dropped by a
control reset. The latencies of ``ROW_READS`` and ``COLUMN_READS``, the
AXI4-Lite ready timing after a response and an invalidate written during a
core reset were taken from the RTL without a run. Rejection sampling and the
parity error path were not run, and nothing was run on a netlist. In the x1
netlist all 1,152 feedthrough flops were found on the chains by
connectivity, each with its scan input driven by another scan flop or a
``scan_in`` pin. Docutils 0.19 reports no message on ``doc/interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 17 44 34

   * - Id
     - Section
     - Finding
     - Disposition
   * - I1
     - Registers
     - ``STATUS`` had no reset value, and ``idle`` can read 1 while
       ``draining`` is 1.
     - Fixed. The values during and after a core reset are given.
   * - I2
     - Registers
     - The reset that applies to each register was not named.
     - Fixed. The map names the control or core reset for each register.
   * - I3
     - Registers, Control slave
     - Reserved bits, partial strobes, the byte merge of ``WALKER_LIMIT`` and
       the absence of read side effects were not stated.
     - Fixed.
   * - I4
     - Control slave
     - The decoded addresses, writes to read-only registers, the full pin
       list and the absent ``AWPROT`` and ``ARPROT`` were missing.
     - Fixed.
   * - I5
     - Outcomes, Control slave
     - A read and a write "together" and the read and write latencies were
       undefined.
     - Fixed. Both are given in ``axil_clk`` edges.
   * - I6
     - Registers
     - A write of 0 to ``CONTROL.invalidate``, the stopped query stream and a
       control reset during a pending invalidate were not described.
     - Fixed.
   * - I7
     - Registers
     - ``STATUS.idle`` left out the path stream's output and skid registers
       and the three-cycle filter.
     - Fixed.
   * - I8
     - Registers, Outcomes
     - What each counter counts at the pins, and its latency, were missing.
     - Fixed. A counter table gives the events and latencies.
   * - I9
     - Registers
     - Parity errors cannot be provoked from the pins, and a bad word counts
       at every lookup.
     - Fixed.
   * - I10
     - Outcomes
     - The 64-bit seed has no atomic update, and when the core copy loads was
       not visible.
     - Fixed. Software changes ``SEED_*`` and ``RETRY_LIMIT`` only with
       ``enable`` clear and ``idle`` set.
   * - I11
     - Registers
     - Queries taken after ``enable`` clears, a limit below the live count
       and a limit of 0 were not described.
     - Fixed.
   * - I12
     - Ports, Outcomes
     - No pin-level reset latency, pulse width or clock requirement was
       given.
     - Fixed. Edge counts are given for both domains.
   * - I13
     - Memory side requirements
     - The 1,024-cycle response deadline had no reference point.
     - Fixed. The deadline is the 1,025th ``clk`` edge after ``rst_n``
       rises.
   * - I14
     - Ports
     - No power-up order of the two resets was given.
     - Open. The interface requires ``axil_rst_n`` to stay low until
       ``rst_n`` has been low for three ``clk`` edges. The RTL leaves the
       sticky bits uncleared in four-state simulation when the order is not
       kept.
   * - I15
     - Introduction, Outcomes
     - The block's own reset breaks the hold rule, and the lost records and
       queries were not stated.
     - Fixed.
   * - I16
     - Outcomes
     - Each port's behaviour while the other domain is in reset was missing.
     - Fixed. A table gives each port in both resets.
   * - I17
     - Memory ports
     - The column response pins, ``TAGS`` and responses on tags at or above
       ``TAGS`` were missing.
     - Fixed.
   * - I18
     - Memory side requirements
     - A response at its request's edge, the block's tag guarantees and the
       one-response rule were not stated.
     - Fixed.
   * - I19
     - Memory side requirements, Outcomes
     - Both ``rsp_ready`` outputs can stay low while ``m_path_tready`` is
       low, and no bound on the time to ``idle`` was given.
     - Fixed. The uncontended step time is given, and the absence of a fixed
       bound is stated.
   * - I20
     - Query stream, Path stream, Memory ports
     - The stream and memory data formats were missing.
     - Fixed. The format tables are given.
   * - I21
     - Path stream
     - The meaning of ``tlast``, the absent sideband signals, slots, step
       order and tag uniqueness were not stated.
     - Fixed.
   * - I22
     - Feedthrough
     - The data claim failed in scan shift, and ``ft_out`` is unknown after
       power-up.
     - Fixed.
   * - I23
     - Ports
     - No modes table, chain figures or capture mode was given.
     - Fixed. No capture mode is defined, and the document says so.
   * - I24
     - Ports
     - ``scan_en`` at 0 outside test was not required.
     - Open. The interface now requires it, but the RTL lets ``scan_en``
       enable every clock gate in functional operation.
   * - I25
     - Ports
     - ``test_mode`` acts between clock edges.
     - Fixed. ``test_mode`` must be static, and test mode is left with both
       resets held.
   * - I26
     - Ports
     - The exact 2:1 clock ratio and the edge relation were not stated.
     - Fixed.
   * - I27
     - Outcomes
     - Most rows were internal, pin-visible cases were missing, and a set
       meeting a sticky-bit clear was unclear.
     - Fixed. The table lists only pin-visible cases.
   * - I28
     - Ports, Control slave, Registers
     - Three tables did not parse.
     - Fixed. The specification's Parameters and Memories tables still fail
       to parse, which lies outside this change.
   * - I29
     - Registers
     - ``WALKER_LIMIT`` resets to 256 and is capped at 256 for any ``TAGS``,
       against 2 x ``TAGS`` in the specification.
     - Fixed. ``WALKER_LIMIT`` resets to 2 x ``TAGS`` and writes are capped
       there.
   * - I30
     - Introduction
     - Valid and ready outputs are gated by the synchronized reset, and
       handshake inputs drive enables, against every port registered next to
       its pin in the specification.
     - Fixed. The specification and the integration notes say what the
       interface says.
   * - I31
     - Ports
     - ``test_mode`` changes the resets between clock edges, against every
       handshake changing only after an edge in the specification.
     - Open. The interface requires ``test_mode`` to be static.
   * - I32
     - Resets
     - The last response dropped uncounted is at edge 1,025 after ``rst_n``
       rises, the 1,023rd after the synchronized reset ends, against 1,024
       cycles in the specification.
     - Fixed. Every document gives the deadline as the 1,025th ``clk`` edge
       after ``rst_n`` rises, and ``STATUS.draining`` keeps its 1,024 cycles.
   * - I33
     - Registers
     - ``STATUS.idle`` also covers the path stream's registers and a
       three-cycle filter, and the specification does not define it.
     - Fixed.
   * - I34
     - Feedthrough
     - The feedthrough flops are scan flops, against data in every mode.
     - Fixed. The interface describes scan shift.

Floorplan and power grid of the closure run
-------------------------------------------

The floorplan and grid planned for the closure run (the Floorplan and Power
sections of the specification, and the floorplan, macro and grid scripts as
committed in b40d550) were read against the requirements and the kit's
technology LEF before the run by a reader who had no part in the change. The
databases of run y1 (floorplan to placement) and x1 were opened read-only,
each placement was routed globally in memory to compare routing resources,
and the drop arithmetic of the Power section was evaluated for each macro. No
drop analysis, detailed route, pin access step or DRC was run for the read.

.. list-table::
   :header-rows: 1
   :widths: 5 8 50 37

   * - Id
     - Severity
     - Finding
     - Disposition
   * - G1
     - high
     - The macros at a lane boundary stood 4.448 to 4.600 um apart and pairs
       inside a lane 4.168 um, because each position was snapped away from its
       neighbour. Strips of rows remained at the boundaries, with 98 logic
       cells after placement, fed by 0.024 um straps that pdngen adds there
       and that no stack joins to M8.
     - Fixed for run y2: every position is snapped towards its neighbour
       (gaps 3.58 to 3.74 um, no rows), and the grid stage stops on any strap
       of minimum width. Run y1 keeps the strips.
   * - G2
     - medium
     - Seven of the 16 register files are crossed by one strap of each net
       only, and hold the worst nodes of the estimate at placement (0.95% VDD,
       0.87% VSS on y1).
     - Open. The estimate stays well inside 2%; the drop is judged again after
       the tree and global route, and at sign-off.
   * - G3
     - low
     - The arithmetic of the Power section is a bound (27.9 mV against x1's
       15.3 mV at sign-off) and the section did not quote the estimate.
     - Fixed in the specification.
   * - G4
     - medium
     - The wider M5 straps widened the M2-to-M5 via landings on M3 from about
       0.09 to 0.198 um at 21,038 crossings, and the global route of y1 counted
       3.8% less M3 resource than x1's.
     - Fixed for run y2: two columns of cuts (M3 landings 0.054 um, M4
       0.080 um).
   * - G5
     - medium
     - An outer store's 210 pins face the back of the inner macro across a gap
       with 70 free M5 tracks, against 97 to 119 in x1's channels. Pin access
       is not shown by a global route.
     - Open. The first detailed route shows the access; no pin access step
       is run before it.
   * - G6
     - low
     - The grid stage does not count the straps joined to each macro; one
       strap over lane 3's cache data SRAM gets none of its vias (PDN-0110).
     - Open. That macro keeps three other straps per net.
   * - G7
     - low
     - The M6 and M7 landings of the M5-to-M8 stacks are below the layers'
       minimum area (0.00173 against 0.0021875 um2), as on x1, whose DRC
       passed at sign-off.
     - Open. Sign-off's DRC judges them.
   * - G8
     - low
     - More M5 edge pins lie under the wider straps and must jog (south 173,
       north 71, against 130 and 54 on x1).
     - Open. The detailed route shows the jogs.
   * - G9
     - low
     - Figures in the text were off (44 stripes of each net, not 45; 56% of
       the resistance, not half; 2.6 uA per um2 of core outside the macros;
       the outline 1.9994:1).
     - Fixed in the specification.
   * - G10
     - note
     - The chosen widths and spacings meet the kit's rules that were read.
     - None.
   * - G11
     - note
     - The reserved tracks and the feedthrough are as on x1; the stacks take
       the same 348 M6 tracks, none of them reserved.
     - None.
   * - G12
     - note
     - Snapping the width down to whole groups of four M7 tracks is the
       smallest change that aligns abutted copies (44,411 um2), but the
       integration chapter still gives x1's 298.08 um.
     - Open until the release run, whose figures replace x1's there.
