Random-walk engine specification
================================

The random-walk engine (``rwe``) takes walk queries on a 64-bit AXI4-Stream,
walks each query through a graph held in memory by two dependent reads a step,
and returns the visited vertices as 64-bit path records on a 256-bit
AXI4-Stream. Four identical lanes walk in parallel. Each lane retires one
uniform or alias step per cycle while the read latency stays under about
110 cycles. The block is one flat ASAP7 level of about 50,000 placed standard
cells and 24 SRAM macros, closed at 1.0 GHz at the SS corner (0.63 V, 100 C).

The graph is stored in compressed sparse row form, as in "RidgeWalker:
Perfectly Pipelined Graph Random Walks on FPGAs", sections II.A and IV.B. The
row array holds one 64-bit entry per vertex (first column entry and degree).
The column array holds one 128-bit entry per edge.

Parameters
----------

================ ======= ==========================================================
Name             Value   Meaning
================ ======= ==========================================================
``LANES``        4       lanes, fixed
``TAGS``         128     read tags per memory port (64 to 128 accepted)
``WALKER_LIMIT`` 256     default and largest admission limit per lane, 2 x ``TAGS``
================ ======= ==========================================================

Data formats
------------

All fields are unsigned. Bit ranges are inclusive.

Query (64 bits)

=========== ========= ===================================================
Field       Bits      Meaning
=========== ========= ===================================================
vertex      [39:0]    start vertex
length      [49:40]   steps to take, 1 to 1023 (0 see below)
query tag   [61:50]   returned in every record of the walk
mode        [63:62]   0 uniform, 1 alias, 2 rejection, 3 reserved
=========== ========= ===================================================

Row entry (64 bits, row port data)

=========== ========= ===================================================
offset      [39:0]    index of the vertex's first column entry
degree      [63:40]   number of column entries
=========== ========= ===================================================

Column entry (128 bits, column port data)

================== =========== ============================================
neighbor           [39:0]      neighbor vertex
alias neighbor     [79:40]     alias vertex of this entry
alias threshold    [103:80]    coin threshold of the alias method
normalized weight  [127:104]   acceptance threshold of rejection sampling
================== =========== ============================================

Path record (64 bits)

================== =========== ============================================
vertex             [39:0]      vertex reached by this step
query tag          [51:40]     the query's tag
remaining          [61:52]     steps remaining after this record
abnormal           [62]        the walk ended without taking this step
last               [63]        last record of the walk
================== =========== ============================================

Walk definition
---------------

A walk has a current vertex ``v`` (initially the query's vertex), a remaining
step count ``r`` (initially the query's length), the query tag ``q`` and the
mode ``m``. Each step reads the row entry of ``v``, giving ``offset`` and
``degree``. The walk then ends with an abnormal record when any of the
following holds, checked in this order: ``m`` = 3, ``r`` = 0, ``degree`` = 0.
The abnormal record carries vertex ``v``, tag ``q``, remaining ``r``,
abnormal 1 and last 1.

Otherwise the step draws with attempt number ``a`` = 0, 1, 2 and so on:

1. ``h = hash(seed, offset, q, r, a)``; ``draw = h[39:0]``, ``coin = h[63:40]``.
2. ``index = (draw * degree) >> 40`` (exact 64-bit product).
3. The column entry at ``(offset + index) mod 2**40`` is read.
4. Uniform: the next vertex is the neighbor. Alias: the neighbor if
   ``coin < alias threshold``, else the alias neighbor. Rejection: the
   neighbor is accepted if ``coin < weight`` or ``a + 1 >= retry limit``;
   otherwise the draw is rejected and the step draws again with ``a + 1``
   and the same row entry (no new row read).

An accepted step writes the record (vertex = next vertex, tag ``q``,
remaining ``r - 1``, abnormal 0, last 1 when ``r - 1`` = 0), sets ``v`` to the
next vertex and ``r`` to ``r - 1``, and continues while ``r`` is above 0.

A walk of length L therefore produces L records, or fewer when it ends
abnormally. The start vertex is not returned, except in an abnormal record
before the first step. A query with length 0 or mode 3 still makes one row
lookup of its start vertex (a cache hit or a row read) before its single
abnormal record. The retry limit ``RETRY_LIMIT`` is 8 bits; 0 and 1 both
accept the first draw.

Hash
----

The hash is 64 bits wide. All additions are modulo 2**64 and ``rotl`` is a
left rotation of a 64-bit word. ``seed`` is the core copy of the 64-bit seed
register. The sampler runs one round in each of S1 to S4. Rounds one and
three are of kind ``A`` and add the state to a rotation of itself. Their
64-bit adders are written as a plain sum and built by synthesis. Rounds two
and four are of kind ``B``, which XOR a seed word into the state and have no
adder.

::

  key = {q[11:0], r[9:0], 2'b0, offset[39:0]} ^ {8{a[7:0]}}
  A(x, k, b, c, K) = s ^ rotl(s, b) ^ rotl(s, c) ^ K,              where s = x + rotl(x, k)
  B(x, w, b, c, d) = t ^ rotl(t, b) ^ (~rotl(t, c) & rotl(t, d)),  where t = x ^ w
  x0 = key ^ seed
  x1 = A(x0, 17, 19, 41, 64'h9E3779B97F4A7C15)
  x2 = B(x1, rotl(seed, 32), 13, 29, 51)
  x3 = A(x2, 43, 23, 47, 64'h94D049BB133111EB)
  h  = B(x3, seed, 7, 37, 59)

The draw is ``h[39:0]`` and the coin ``h[63:40]``. The row offset is part of
the key, and the attempt number is repeated in every byte of the key. The
carries of a kind ``A`` sum depend on the data, and the AND term of a kind
``B`` round is not linear over GF(2), so a fixed difference between two keys
(another attempt, tag, remaining count or row offset) does not pass through
the rounds as a fixed difference of the outputs. Walks that share a query tag
therefore draw independently once they stand on different vertices, and
successive attempts draw independently, at every seed, the reset value
included.

Two walks with the same start vertex, tag and length under one seed repeat
each other exactly. Software must change the seed between passes that reuse
tags.

The index draw takes 40 bits, so every neighbor of a vertex of degree ``d``
is chosen with a probability within ``d / 2**40`` of ``1/d`` in relative
terms (at most 2**-16 for ``d`` below 2**24).

Statistics
~~~~~~~~~~

The hash must keep every figure below within 5 standard deviations of its
expected value. The tests of class ``SingleVertex`` in the reference model
check them at seeds 1, 0, 2**63, 3, 2**40 + 2**20, 0x1A7EFE3994553765 and
0x5DEECE66D2B7E151 (avalanche at seeds 1 and 0x1A7EFE3994553765, attempt
correlation at seeds 1 and 0).

Case D (rejection) uses a vertex X of degree 2 with entry 0 of weight 2**22
and entry 1 of weight 2**24 - 1 and a retry limit of 16. One step is taken
for each of the 4,096 tags and 8 remaining counts, at 36 row offsets
(0x0123456789 among them), and the share of entry 0 is compared with 20%.
Case E (shared tags) takes a one-step uniform walk on a vertex of degree 16
for every tag, against a walk whose row offset differs by 1, 4, 2**8, 2**20
or 2**39, whose tag differs in bit 0 or bit 11, whose remaining count
differs by 2 or 512, or whose attempt is 1, at three base offsets. The share
of tags where both pick the same position is compared with 1/16.

=============================  ====================================  =================
Figure                         Measured                              Largest deviation
=============================  ====================================  =================
Case D, share of entry 0       19.35% to 20.69% per vertex           3.1
Case E, same position          6.23% (O, O + 4) and 6.25%            4.1
                               (O, O + 2**20) at seed 1 and base
                               0x0123400000
Avalanche, flip rate of each   48.0% to 51.8%                        3.7
bit of ``h`` per key bit or
attempt change
Draw correlation, attempt 0    at most 0.0026 in magnitude           1.3
against attempts 1 to 3
=============================  ====================================  =================

Over a wider set of ten seeds (those above, 2, 2**63 + 1 and one random odd
seed), with 40 row offsets, 16 remaining counts and eight case E bases drawn
apart from those of the tests, the largest deviation is 3.2 for case D, 3.9
for case E, 4.1 for avalanche (seed 2**40 + 2**20) and 2.0 for the draw
correlation.

Determinism
-----------

A walk's records depend only on its query, the graph and the seed in force
when the walk was admitted. They never depend on timing, the lane, the cache
contents or the memory latency. The seed and the retry limit used by the
core are copies that are loaded from the control registers in every cycle in
which no walker is alive in any lane, and frozen otherwise. A control reset
leaves the copies alone.

Records of one walk leave in step order. Records of different walks
interleave in any order, and the lane that takes a query is not specified.

Lane pipeline
-------------

Each lane keeps its walkers in a ring: merger, row stage, row port, sampler,
column port, column response stage, and back to the merger.

Merger
  Takes one walker per cycle into the row stage. A returning walker always
  wins over a new query from the lane's query queue.

Row stage (R1, R2)
  R1 presents vertex [7:0] to the cache tag and data SRAMs. R2 compares the
  stored tag with vertex [39:8]. A hit goes to the sampler with the cached
  offset and degree. A hit that finds no free column tag, or loses the
  sampler's entry to a retry, is sent out as a miss, so R2 never waits for a
  column tag. A miss takes a free row tag, writes the row state word at that
  tag and issues the row request. R2 stalls only while it needs a row tag and
  none is free, or while the row request register is full. While R2 is
  stalled the SRAM outputs of its lookup are kept in a holding register, and
  no fill is written.

Response check
  Each response is judged in the cycle after its transfer, from the lane's
  tag state as it stands after that edge. Its tag is in flight when it is
  allocated and held by no other place of the lane: the request register,
  the head of the response capture, and for the column port also the
  sampler pipeline, the decision and the retry register. A tag is therefore
  in flight from its request's transfer (a response at that same edge
  included) until the first response on it. A response on a tag in flight
  is the answer and is kept in the port's response capture until the lane
  takes it. Any other response (tag ``TAGS`` or above, free, still waiting
  in the request register, or already answered) is unexpected. It is
  dropped at once, counted in ``UNEXPECTED_TAGS`` exactly 3 cycles after
  its transfer whatever the lane is doing, and sets ``STATUS.unexpected``.
  Responses dropped in the drain window after a core reset are not counted.

Row response
  The head of the row response capture is an answer. Its tag addresses the
  row state store, and reading the word frees the tag. The row entry fills
  the cache (when the cache is enabled) and goes to the sampler with the
  walker.

Sampler (S1 onward)
  Takes a free column tag on entry, so that nothing inside it ever waits for
  a tag. Entry priority: rejection retries (which keep their column tag),
  then cache hits, then row responses. A walker that ends abnormally (mode 3,
  remaining 0, degree 0) takes no column tag and is passed to the record
  writer. The sampler computes the hash, the index multiply and the address
  add in a pipeline, writes both column state words at the walker's tag and
  issues the column request.

Column response
  The head of the column response capture is an answer. Its tag addresses
  both column state stores. The step is decided as in the walk definition.
  An accepted step frees the column tag, writes a path record and returns
  the walker to the merger, unless the walk has ended. A rejection goes back
  to the sampler with ``a + 1``, keeping its column tag.

Record writer
  Each lane writes its records into its own 128-entry path buffer. An
  abnormal end from the sampler has priority over the column response stage
  for the buffer's write port; the column response port's ready is then low
  for that cycle.

Free tags
  Each port keeps a 128-bit bitmap of free tags. The lowest free tag is found
  from the registered bitmap every cycle, so one tag can be handed out per
  cycle, and a tag freed in cycle n can be handed out from cycle n + 1 on.

Admission
  Each lane counts its live walkers, from the cycle a query enters its query
  queue to the cycle its last record is written. The distributor hands the
  next query to a lane whose count is below ``WALKER_LIMIT`` and whose queue
  has room, round robin. A walker that waits for a tag of the other pool
  holds at most a pin register's place, never a tag of the pool it waits
  for, so a lane can only deadlock with every row tag and every column tag
  held and further walkers waiting in the row stage and the row response
  register. The lane model finds the smallest such deadlock at
  2 x ``TAGS`` + 3 walkers (at two and three tags), so ``WALKER_LIMIT`` of
  at most 2 x ``TAGS`` rules it out with a margin. A hit that waited in R2
  for a column tag would deadlock at exactly 2 x ``TAGS``.

Loop latency
  Counted from the cycle in which a column response's valid and ready are
  both high (cycle n) to the first cycle in which that walker's row request
  valid is high, the latency is at most 7 cycles without contention (cache
  disabled or missing, row tag free, row port ready, no competing walker).
  The plan is 6: edge n registers the response, n + 1 addresses the state
  stores, n + 2 registers the next vertex through the merger, n + 3 addresses
  the cache, n + 4 registers the tag compare, n + 5 registers the row
  request, which is valid in cycle n + 6.

Degree cache
------------

Each lane has a 256-entry direct-mapped cache of row entries, indexed by
vertex [7:0]. The tag word (34 bits) holds vertex [39:8] in bits [31:0], a
valid bit in bit 32 and even parity over bits [32:0] in bit 33. The data word
is the row entry. The SRAMs are single ported: a lookup has the port, and a
fill is written only in a cycle without a lookup and without a stalled R2.
One fill waits in a fill register; a newer row response replaces it without
restarting its age. When the fill register has been occupied for 128 cycles
the merger is held for one cycle so that the fill is written. A parity error
reads as a miss and is counted. For a graph that does not change, the cache
never changes a result. Disabling the cache keeps its entries, so after the
graph in memory changes an invalidate must run before walks use the new
graph.

A core reset and an invalidate sweep all 256 tag words invalid, one per
cycle; lookups miss and fills are dropped meanwhile. An invalidate is taken
only while no walker is alive in any lane; while it waits, no query is
admitted.

Reset and clock domains
-----------------------

``rst_n`` resets the core (``clk``) and ``axil_rst_n`` the control slave
(``axil_clk``). Each reset is synchronized on both edges to its own clock by
a two-stage synchronizer, and the domain's registers and port handshakes are
driven from the synchronized reset, so every handshake changes only after a
clock edge. In ``test_mode`` the synchronized resets are held inactive.

A core reset alone drops every walker, frees every tag, empties the path
buffers, the query queues and the input register, sweeps the cache and clears
the counters. The control registers keep their values. Responses to requests
issued before the reset can still arrive, so for 1,024 cycles after the
synchronized reset ends (the drain window) the block issues no request and
takes no query. Every response transferred at or before the 1,025th ``clk``
edge after ``rst_n`` rises, where edge 1 is the first edge that samples it
high, is taken and dropped uncounted.

A control reset alone returns the registers to their defaults, so the engine
is disabled and takes no new query. Walks in flight finish with the core's
own copies of the seed and retry limit.

The control clock ``axil_clk`` runs at half the core frequency, from the same
source, with rising edges aligned to every other ``clk`` rising edge. Paths
between the domains are timed as ordinary synchronous paths. Only levels held
for at least one ``axil_clk`` cycle, or toggles detected by the receiving
domain, cross the boundary.

Memories
--------

Every macro sits behind a wrapper (``rwe_ram_cache_data``,
``rwe_ram_cache_tag``, ``rwe_ram_state``). The kit's Liberty views of these
macros are typical only (about 218 ps clock to output and 50 ps setup), so
the flow and sign-off derate them by 10%, and every figure that rests on them
is an estimate. The project keeps its own simulation models of the three
macros with the LEF's pins, because the kit ships no correct model of
``fakeregfile_128x64`` and its other models OR each write into the old word.

================== ====================== ================== ======== =======
Use                Macro                  Size (um)          Per lane Total
================== ====================== ================== ======== =======
cache data         ``fakeram_256x64``     16.72 x 42.00 1RW  1        4
cache tags         ``fakeram7_256x34``    8.93 x 42.00 1RW   1        4
row state          ``fakeregfile_128x64`` 8.36 x 33.60 1R1W  1        4
column state       ``fakeregfile_128x64``                    2        8
path buffer        ``fakeregfile_128x64``                    1        4
================== ====================== ================== ======== =======

All macro pins are on the macro's left edge on M4, which faces the lane's
logic. The macros block M1 to M4.

Sizing
------

Tags per port
  A port issues one request per cycle, so it needs as many tags as cycles
  from tag allocation to tag release. For the column port that is the
  sampler depth (about 9 cycles), the request register, the read latency L
  and the three cycles of the response stage. At L = 100 this is about
  113 tags, so ``TAGS`` = 128 sustains one step per cycle up to about
  L = 115. By the same rule 64 tags sustain one step per cycle up to about
  L = 50 (four lanes at 64 tags give 4,000 steps per 1,000 cycles up to
  L = 52 and 3,939 at L = 55), and only about 64 / 113 of a step per cycle
  at L = 100, below the throughput goal, so ``TAGS`` stays at 128.

Walkers per lane
  A lane at full rate holds about one walker per row tag and one per column
  tag in flight, about 2 x 118 at L = 100. ``WALKER_LIMIT`` resets to and
  is capped at 2 x ``TAGS`` = 256, which keeps the lane free of deadlock
  (see Admission).

Fill wait
  With a lookup in every cycle a fill is forced after 128 cycles, which
  costs one cycle in 129 (four lanes then retire at most about 3,969 steps
  per 1,000 cycles, above the 3,900 goal).

Cell count
  The specification planned about 50,000 placed cells after routing (fill,
  decap and taps aside). About a tenth of that was to be added by layout
  (feedthrough repeaters, clock tree, hold buffers at macro inputs), so
  synthesis aimed at about 45,000 cells. The measured count is given under
  Size.

Size
----

The block holds 93,328 standard cells after routing and the ECO stage
(fill, decap and taps aside), against the plan's estimate of about 50,000.
Synthesis gives 78,079 cells, 1.7 times the planned 45,000, and layout adds
15,249, which is 20% of the synthesized count against the tenth that the
plan set aside. The figures by stage are those of runs r11 and r12 (release 1.1).

=============== ========= ========= ============= ======================
Stage           Cells     Added     Area (um2)    Run, commit
=============== ========= ========= ============= ======================
synthesis       78,079              10,659        r11, f57e6b5
placement       80,621    2,542     11,973        r11, f57e6b5
clock tree      92,397    11,776    13,361        r11, f57e6b5
global route    93,288    891       13,468        r11, f57e6b5
detailed route  93,288    0                       r11, f57e6b5
ECO stage       93,328    40                      r12, 43777a8
=============== ========= ========= ============= ======================

Placement adds the port buffers (BUFx2), repair buffers and the three
lockup latches of the scan chains. The clock-tree stage adds the clock
buffers, the hold delay cells, 1,068 tie cells and repair buffers. Global
route adds 891 repair cells.

The synthesized cells are broken down by unit below (run u1, release 1.0's
RTL; release 1.1 adds 67 cells, most of them in the hash rounds). Run u1
synthesizes the RTL frozen at 9b5613a with the settings of the flow's
synthesis, but keeps every instance as a module of its own. The boundaries
stop optimization across instances, so its total of 87,840 cells is 12.6%
above the flat netlist's 78,012, and its shares rather than its counts carry
over to the flat netlist. The table is generated by
``flow/scripts/unit_cells.tcl``, which is run with ``yosys -c`` from an empty
folder and writes ``unit_cells.txt`` there.

============================= ======== ========= ======= =======
Unit                          Cells    Per lane  Flops   Share
============================= ======== ========= ======= =======
index multiply                18,024   4,506     672     20.5%
hash rounds                   9,104    2,276     0       10.4%
rest of the sampler           9,128    2,282     2,628   10.4%
row stage                     9,124    2,281     1,796   10.4%
tag pools                     9,992    2,498     1,032   11.4%
request registers             3,560    890       768     4.1%
response capture              4,432    1,108     1,672   5.0%
response stages               6,688    1,672     1,480   7.6%
path buffer                   2,172    543       612     2.5%
queue and walker count        3,196    799       576     3.6%
rest of the lane              716      179       36      0.8%
streams                       2,422              657     2.8%
feedthrough                   2,880              1,152   3.3%
control                       6,367              1,089   7.2%
top level                     35                 0       0.0%
total                         87,840             14,170
============================= ======== ========= ======= =======

The four lanes hold 87% of the cells. Flops are close to the plan (14,166 in
the flat netlist against 13,500), so the excess lies in logic. The index
multiply alone takes a fifth of the cells, and the hash rounds, the row
stage and the tag pools (two a lane) each take about a tenth. Control holds the
control slave, the registers, the counters, the core control and the reset
synchronizers.

``TAGS`` stays at 128, because the throughput goal needs it. At a read
latency of 100 cycles a column tag is held for about 113 cycles, so 64 tags
would sustain only about 0.57 steps per cycle in a lane (about 2,260 steps
per 1,000 cycles for four lanes), far below the 3,900 goal (see Tags per
port). Pools of 64 tags would save about half of the pools' cells, some
5,000 of the 87,840.

Floorplan
---------

The outline is 2:1 with the long edges north and south (1.9994:1 once the
width is snapped, see below). The core is sized
so that cells and macros fill 48% of it at the start of placement. The
plan's estimate was about 8,400 um2 of cells, 600 um2 of padding and
8,800 um2 of macros, a core of about 272 x 136 um; the synthesized netlist
sets the final figure (see the run records). The die is 149.04 um high and
297.984 um wide, at most 44,430 um2. Its width is a whole number of groups
of four M7 tracks (0.256 um), so that the reserved tracks of abutted copies
line up. A width of exactly twice the height (298.08 um) would put every
other copy's reserved M7 tracks half a pitch off its neighbour's.

==================== ======== ===============================================
Band (south first)   Height   Contents
==================== ======== ===============================================
port band            16 um    memory pins, pin registers, tag bitmaps,
                              response capture
state-store row      34 um    per lane the row store and two column stores
middle band          30 um    sampler, column response stage, merger, row
                              stage
cache row            42 um    per lane the cache data and tag SRAMs and the
                              path buffer
north band           14 um    distributor, packer, control registers, and
                              the stream, control, clock, reset and scan pins
==================== ======== ===============================================

Lanes are vertical slices of about a quarter of the width, lane 0 in the
west. Each lane's 308 memory pins sit on the south edge on M5 at 0.144 um
(about 44 um), centred under the lane. A 12 um column along the west edge
holds the feedthrough's first register stage, and one along the east edge
the second. The feedthrough pins are on M4 at 0.192 um, about 111 um centred
on each edge, and each bit runs straight across at its pin's height on M6.
Macros sit flush with a core edge or at least 14 um from it, because
shorter rows get no tap cells.

Neighbouring macros stand two halos apart (4 um, a 2 um halo each), both
inside a lane and across a lane boundary, so no row and no cell lies between
them. Where two macros of one side face each other, the outer macro's pins
face the back of the inner one and are reached on M4 and M5 in the gap and
on M5 and M6 above the inner macro. Run x1 had 6 um channels with a row of
cells in each, fed only by the straps that crossed the channel, and its
worst supply drop (3.43% on VDD) lay in the channel between lane 0's path
buffer and cache tag SRAM.

============ ======= ===================================================
Edge         Pins    Contents
============ ======= ===================================================
south        1,232   ``mem_*`` of lanes 0 to 3
north        about   ``s_query_*`` and ``m_path_*`` at the centre, ``clk``
             510     at the centre, ``s_axil_*`` and ``axil_clk`` to the
                     east, scan and test pins to the west, resets
west         576     ``ft_in``
east         576     ``ft_out``
============ ======= ===================================================

Manufacturability rules
-----------------------

These rules are applied by the flow's scripts and measured on the layout:

* Clock nets above the last buffer level route on M6 and M7, on free tracks
  only; at least 95% of the clock trunk wire is on M6 and M7.
* One site of placement padding lies on each side of every scan flop, every
  clock gate and every cell with four or more inputs, so no two padded cells
  abut.
* One track in four on M6 and M7 is kept free of every shape over the whole
  outline, for the chip's routing over the block.

Signals use M1 to M7. M8 and M9 carry power only.

Clocking
--------

================= =========== ============ ===================================
Clock             ``func``    ``shift``    Source
================= =========== ============ ===================================
``clk``           1.000 ns    10.000 ns    north-centre pin
``axil_clk``      2.000 ns    10.000 ns    north-east pin, divided outside the
                                           block from the core clock's source
================= =========== ============ ===================================

The ``clk`` tree is rooted at its pin. Skew at the core registers is held to
80 ps. The ``axil_clk`` tree is balanced to the core tree's insertion delay,
so the paths between the domains see less than 50 ps between the two
clocks. Macros hang on the register tree and are clocked up to 40 ps ahead
of the register mean, inside the skew limit, to reduce hold buffering at
their inputs (the macros need 50 ps of hold, 55 ps derated).

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. Scan is full scan in
16 chains balanced within 10%, stitched by placement, with a lockup latch
where a chain changes clock tree. The two reset synchronizers stay off the
chains. Clock gates (``rwe_clock_gate``, ICG cells) take ``scan_en`` as
their test enable.

Timing budget
-------------

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Cells and nets are
derated by 5% early and late, and the macros by 10%. Data outputs come
straight from registers. Each valid and ready output is a register gated by
the synchronized reset of its domain and by ``test_mode``, and handshake
inputs drive register load and clock-gate enables within the cycle.

================= ========================== =====================================
Port group        Outside the block           Inside the block (of 1,000 ps)
================= ========================== =====================================
``mem_*``         350 ps                      650 ps less uncertainty
``s_query_*``,    450 ps                      550 ps less uncertainty
``m_path_*``
``ft_*``          500 ps                      500 ps less uncertainty
``s_axil_*``      1,100 ps of 2,000 ps        900 ps less uncertainty
================= ========================== =====================================

================================= =============================================
Path                              Plan
================================= =============================================
tag SRAM to hit register          240 ps macro, 33-bit compare and parity,
                                  about 550 ps in all
free-tag search and bitmap update one cycle, find-first over the registered
                                  128-bit bitmap
index multiply                    partial products over two or three pipeline
                                  stages in the sampler, outside the loop
response pins to state store      pin register, then one cycle to the macro
feedthrough                       pin to the first stage in the west column,
                                  one cycle across the block on M6 with
                                  repeaters, second stage to the pin in the
                                  east column
================================= =============================================

Power
-----

The grid has M1 and M2 rails, M5 vertical straps, M8 horizontal and M9
vertical straps, and the block's supply pins on M9. M6 and M7 carry only the
via landings between M5 and M8, placed off the reserved tracks. Macro supply
pins (M4) join the M5 straps. The static drop must stay within 2% per rail,
with an estimated 2.5 mW for each ``fakeram_256x64`` and 1.5 mW for each
other macro.

The supply is fed from the chip's grid over the block's M9 pins, which
cover every M9 strap over its full length. The static drop is analysed with
each rail fed there, at the power of the workload run on the final netlist.

The grid is sized from the current of each rail at 0.70 V and the 2% budget
(14 mV), aiming at about 1.6% (11 mV) so that routing and the final cell
count leave room. Run x1's workload drew 216.7 mW, or 310 mA a rail, of
which the macros drew 152 mW (their Liberty power plus the estimate above)
and the logic 65 mW, about 2.6 uA per um2 of the core outside the macros. A register-file
macro draws about 10 mA through its 44 M4 supply stripes of each net and is the
heaviest load on the grid.

================ ========= ========= =========================================
Layer            Width     Pitch     Reason
================ ========= ========= =========================================
M1, M2 rails     0.018 um  0.54 um   cell rows; under 0.5 mV between straps
M5 straps        0.216 um  5.376 um  2.1 ohm/um, 56% of the resistance of
                                     the 0.12 um of run x1; covers two free
                                     M7 tracks for the via stacks
M8 straps        0.8 um    5.12 um   halves the M5 span between stacks
                                     against run x1's 10.24 um, with the same
                                     share of M6 tracks under the straps
M9 straps        1.6 um    12.8 um   supply pins
================ ========= ========= =========================================

Each crossing of an M5 and an M8 strap of one net has single-cut stacks
(V5, V6, V7, about 28 ohm each) on two free M7 tracks inside the M5 strap
and on every other M6 track inside the M8 strap, about twelve in all, and
the flow stops if a strap crosses M8 of its net without one. With a
register file fed by two VDD straps, 5 mA runs along each over 33.6 um. The
M5 segment between stacks then drops about 1 mV, the stacks at one crossing
about 1.8 mV, the M4 stripes and their vias to M5 about 2 mV and M8 with its
vias to M9 about 1.5 mV, some 6 mV (0.9%) in all. A register file crossed by
one VDD strap only doubles most of these, near 1.7%. In the logic bands the
drop stays under 0.5%. These sums are a bound: on run x1's grid the same
arithmetic gives 27.9 mV at the worst register file, where sign-off found
15.3 mV. The flow estimates the drop of any stage with the workload's power
of run x1 by instance and the macro estimates above (``make ir``). On run
x1's final database the estimate gives 3.35% on VDD and 2.19% on VSS at the
sign-off's worst nodes (sign-off: 3.43% and 2.19%). The vias from the M2
rails to M5 take two columns of cuts, so that their M3 and M4 landings stay
narrow on the cells' pin-access layers.
