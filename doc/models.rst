Models
======

Three models stand beside the RTL. The reference model in Python computes
the exact path records of every query, so that the testbench can compare
records bit for bit. Two Murphi models, checked with Rumur, cover the tagged
read protocol of one lane and the cycle-by-cycle pipeline of one lane. They
check tag ownership, walker data, record order and deadlock at the smallest
sizes at which requests collide.

Reference model
---------------

``model/rwe_model.py`` follows the walk definition and the hash of the
specification. It can be imported (``walk``, ``run``, ``step_hash``) or run
from the command line:

::

  python3 model/rwe_model.py golden tests/cases --suffix -1.1
  python3 model/rwe_model.py expect --rows R --columns C --queries Q \
      --seed S --retry-limit N --out expected.hex

The second form reads ``$readmemh`` files (``@`` address lines make the array
sparse, as needed for column addresses near 2**40). The model also counts
lookups, draws, rejections, steps and walks. Lookups equal ``ROW_READS`` plus
``CACHE_HITS``, draws equal ``COLUMN_READS``, and the remaining counts map to
``REJECTIONS``, ``STEPS`` and ``WALKS``.

Golden case
^^^^^^^^^^^

The golden case is held in ``tests/cases``. Every file starts with a comment
line that names the command that wrote it, followed by one hex word a line.
Some words carry a comment that decodes them.

======================== ====== =========================================================
File                     Width  Contents
======================== ====== =========================================================
``graph_rows.hex``       64     row entries, indexed by vertex (32)
``graph_columns.hex``    128    column entries, indexed by entry (79)
``queries.hex``          64     queries in order (28)
``expected-1.1.hex``     64     records of every walk, in query order and step order (91)
``settings-1.1.hex``     64     row entries, column entries, queries, records, seed,
                                retry limit
======================== ====== =========================================================

The graph and query files do not depend on the hash and serve both releases.
They are written by ``golden tests/cases`` without a suffix. The command with
``--suffix -1.1`` writes only ``expected-1.1.hex`` and ``settings-1.1.hex``,
which are release 1.1's results. ``expected.hex`` (86 records) and
``settings.hex`` hold release 1.0's results and are read by release 1.0's
locked testbench. The model computes release 1.1's hash and cannot reproduce
them. Only the suffixed command is run in ``tests/cases``, because the plain
command also rewrites ``expected.hex`` and ``settings.hex`` with release 1.1's
records.

Release 1.1's testbench must read ``expected-1.1.hex`` and
``settings-1.1.hex`` beside the graph and query files. Note that the testbench
built from release 1.1's patch still names ``expected.hex`` and
``settings.hex``, both in its ``$readmemh`` calls and in the bench data list,
so it compares its records with release 1.0's until the patch names the 1.1
files.

The case uses the seed ``0x5DEECE66D2B7E151`` and a retry limit of 3. It has
every mode, a length-0 query, a mode-3 query, a start on a degree-0 vertex, a
walk that reaches a degree-0 vertex, the query tags 0x000 and 0xFFF, and
rejected draws up to the retry limit (13 rejections and 5 draws taken at the
limit under release 1.1's hash). Query tags are unique, so the records of a
walk can be picked out by tag.

Tests
^^^^^

``model/test_model.py`` runs with ``python3 model/test_model.py`` in about
4 s (40 tests). It checks the field layouts, the key layout, the hash against
a second implementation written from the text of the specification, known
hash values for the testbench, hand-worked walks in every mode and every kind
of end, retry limits of 0, 1, 2, 5 and 255, the 40-bit wrap of the column
address and the ends of the index draw. It also checks that the golden case
on disk is current. The case is written into a scratch directory, the graph
and query files by the plain command and the 1.1 files by the suffixed one,
and each is compared with its copy in ``tests/cases``. The ``expect`` command
must reproduce ``expected-1.1.hex`` from the case files and
``settings-1.1.hex``.

The hash statistics of the specification (section Hash, Statistics) are
checked by the tests of class ``SingleVertex``, and each figure must lie
within 5 standard deviations of its expected value.

* Case D (rejection at a single vertex) runs at seeds 1, 0, 2**63, 3,
  2**40 + 2**20, 0x1A7EFE3994553765 and 0x5DEECE66D2B7E151. It takes one step
  for each of the 4,096 tags and the remaining counts 1 to 897 in steps of
  128, at 36 row offsets, which are 0x0123456789 and 35 offsets drawn by
  numpy's ``default_rng(1101)``.
* Case E (shared tags) runs at the same seeds, at the base offsets
  0x0123400000, 0x5A5A500000 and 0xF0F0F00000, for ten related pairs (row
  offset + 1, + 4, + 2**8, + 2**20 and + 2**39, tag bit 0 or bit 11 flipped,
  remaining count + 2 and + 512, attempt 1).
* Avalanche runs at seeds 1 and 0x1A7EFE3994553765 over 8,192 random keys.
  Each of the 62 key bits is flipped, and the attempt is set to 1, 2, 3 and
  0x80.
* Attempt correlation runs at seeds 1 and 0 over 262,144 random keys, between
  the draw of attempt 0 and those of attempts 1, 2 and 3.

The same class runs case D and case E on release 1.0's hash and requires
them to fail (case D at seed 1, case E at offsets + 4 and + 2**20 at seeds 1
and 0x1A7EFE3994553765), so the checks are known to find a weak hash.

Each of thirteen faults put into a scratch copy of the model made tests fail:

* no wrap of the column address
* ``>`` in the retry compare
* the 24-bit index draw
* the last flag set one step early
* a clear last flag on abnormal records
* a wrong rotation (19 to 18 in round one)
* a wrong key position (the remaining count at bit 41)
* a wrong coin position (``h[55:32]``)
* the AND term of the kind ``B`` rounds replaced by a plain rotation
* a kind ``A`` round that adds its constant instead of a rotation of the state
* the attempt in the top byte of the key only
* the two seed words swapped
* a kind ``B`` round that adds its seed word instead of XORing it

All thirteen were run on release 1.1's model. Each fails the comparison with
the spelled-out hash, the known values, the hand-worked walks or the golden
case. Only the kind ``A`` fault also fails ``SingleVertex`` (avalanche and
case E), so the statistics tests are not the ones that guard the exact hash.

Index draw
^^^^^^^^^^

The index draw is tested from the hash over 2,097,152 inputs (query tags 0 to
4095, remaining counts 1 to 256, the offsets 0x1234567890 and 0xFFFFFFFF00,
attempt 0). Each chi-square statistic is turned into a normal deviate. Wide
bins use the Wilson-Hilferty transform. With one bin a neighbor the mean
(``d - 1``) and the variance (``2 (d - 1) (n - 1) / n``) of the statistic are
exact under uniform draws, although the chi-square law does not hold at fewer
than one sample a bin. A draw passes below 3.09 for wide bins and below 4.0
for one bin a neighbor.

Every row below was rerun on release 1.1's model. The last row keeps the
input of its test, which is release 1.0's first round alone at seed 1, over
tags 0 to 4095 and remaining counts 1 to 512 placed at key bits 34 and 46.

==================================== ============ ================ ========= ===============
Draw                                 Degree       Bins             Deviate   Hash
==================================== ============ ================ ========= ===============
specified, seed 1                    3,000,000    1,000            -0.62     1.1
specified, seed 0x5DEECE66D2B7E151   3,000,000    1,000            -0.19     1.1
specified, seed 1                    3,000,000    one a neighbor   -0.98     1.1
specified, seed 1                    9,000,000    one a neighbor   -0.38     1.1
specified, seed 0x5DEECE66D2B7E151   3,000,000    one a neighbor   1.51      1.1
specified, seed 0x5DEECE66D2B7E151   9,000,000    one a neighbor   -0.32     1.1
``(u24 x d) >> 24``, seed 1          3,000,000    one a neighbor   7.67      1.1
``(u24 x d) >> 24``, seed 1          9,000,000    one a neighbor   18.05     1.1
first hash round only                3,000,000    1,000            1119.72   1.0, round one
==================================== ============ ================ ========= ===============

The 24-bit draw gives each neighbor one or two of the 2**24 values at
9,000,000 neighbors. Wide bins average this out, so only the test with one bin
a neighbor finds it.

Rejection draws
^^^^^^^^^^^^^^^

Rejection sampling takes each neighbor in proportion to its weight only if
the draws of successive attempts at one vertex are independent. Two neighbors
of weight 1 (0xFFFFFF) and 1/4 (0x400000) with a retry limit of 12 must give
the low-weight neighbor 20% of the steps. Over 524,288 random offsets, tags
and remaining counts at seed 1, the draw of attempt 0 correlates with those of
attempts 1 and 2 by 0.0013 and 0.0016, and the low-weight neighbor is taken
in 19.96% of the steps (a deviate of -0.79, bound 4.0). Independent draws from
numpy's ``default_rng(3)`` give 19.99% (a deviate of -0.26).

Case D fixes the vertex and the seed, so that every step differs from the
others only in its tag and remaining count. Entry 0 has weight 2**22 and
entry 1 weight 2**24 - 1, so entry 0 must be taken in 20% of the 32,768 steps
at each offset (one standard deviation is 0.22%). The deviate is the largest
over the 36 offsets.

=============================  ====================  ===============
Seed                           Share of entry 0      Largest deviate
=============================  ====================  ===============
1                              19.35% to 20.59%      2.95
0                              19.70% to 20.58%      2.64
2**63                          19.67% to 20.69%      3.13
3                              19.44% to 20.35%      2.54
2**40 + 2**20                  19.56% to 20.36%      1.97
0x1A7EFE3994553765             19.57% to 20.41%      1.96
0x5DEECE66D2B7E151             19.65% to 20.36%      1.61
=============================  ====================  ===============

On release 1.0's hash the same check gives 18.37% to 21.27% at seed 1 (a
deviate of 7.36) and fails, as the test requires.

Read protocol model
-------------------

``model/protocol.m`` holds the row and the column port of one lane at two
tags each, with five walkers that each make a row read and then a column
read, over and over. A walker takes the lowest free tag, writes the state
word at that tag and presents the request. The memory takes a request into
one of ``TAGS`` slots and answers any slot in any order, or holds it. A faulty
memory can also send a response with any tag that it has no read for. A core
reset frees every tag, drops every walker and the request and response
registers, and starts the drain. During the drain no request is issued and
every response is dropped. The drain ends only when no read from before a
reset is left in the memory. This stands for the requirement that every
response to a read issued before a core reset is transferred at or before
the 1,025th ``clk`` edge after ``rst_n`` rises, where edge 1 is the first edge
that samples ``rst_n`` high. The environment has two resets and two stray
responses to spend, so that the deadlock and liveness checks cannot rely on
either.

A response that a state does not expect is an error. The model asserts that
no tag is handed out twice, that the memory never gets a request for a tag it
still holds, that no current read is dropped in the drain or as unexpected,
that neither a stray response nor a response from before a reset is taken as
data, and that the state word read for a response names the walker that sent
the request. Invariants check that every busy tag has exactly one owner, that
every walker in flight holds a busy tag and that every issued tag is busy. The liveness property is that
the lane can always return to idle.

Two rules of the model are those of the specification's response check, and
release 1.1's RTL follows them too.

* A response is classified at its transfer, by a per-tag issued bit that is
  set when the memory takes the request and cleared when the response is
  taken (``take_response`` copies ``issued[tag]`` into the response's
  ``expected`` flag). A tag is thus in flight from its request's transfer
  until the first response on it. Judged instead by the free-tag bitmap when
  the state store is read, a stray response on a tag that has been handed out
  but whose request the memory has not yet taken is read as that walker's
  data (``protocol_stray_by_bitmap``).
* Responses dropped during the drain are not counted in ``UNEXPECTED_TAGS``
  and do not set ``STATUS.unexpected``.

Lane model
----------

``model/lane.m`` is one lane, one rule a clock cycle. The rule computes every
stage's move from the registers at the start of the cycle, as the
specification gives them, and then applies all moves at once. The environment chooses in each
cycle which row and which column read the memory answers (or none), the data
bit of that answer (degree 0 on the row port, reject on the column port),
whether a lookup hits, whether the output takes a record and whether a query
arrives.

=================== =========================================== ==================
Model stage         Specification                               Holds
=================== =========================================== ==================
``queue``           query queue, one entry                      nothing
``r1``              merger output, cache addressed (R1)         nothing
``r2``              tag compare result, kept while R2 stalls    nothing
row memory          reads in flight on the row port             row tag
``row_response``    row response pin register                   row tag
``row_read``        row state word read, waiting for sampler    nothing
``sampler``         sampler, S1 onward as one stage             column tag
column memory       reads in flight on the column port          column tag
``column_response`` column response pin register                column tag
``column_read``     column state words read, step decided       column tag
path buffer         record count                                nothing
=================== =========================================== ==================

Every stage holds while the next one is full. Beyond that the model contains
the stalls and priorities of the specification and no others.

* The merger gives a returning walker priority over the queue.
* A hit that finds no free column tag, or loses the sampler's entry to a
  retry, goes out as a miss. R2 stalls only for a row tag.
* The sampler takes retries, then hits, then row responses. An abnormal end
  takes no column tag.
* An abnormal end has the path buffer's write port before the column
  response stage, whose ready is then low. A full path buffer also holds that
  ready low.
* A tag freed in one cycle is handed out from the next.
* Admission counts a walker from the cycle it enters the queue to the cycle
  its last record is written.

The model decides the following points, which the specification does not fix.

* An accepted walker frees its column tag when it leaves the column response
  stage. A walker held there by a full path buffer or a busy merger keeps its
  tag.
* When the returning walker is held by a full path buffer, the queue may
  enter the merger.
* A rejection leaves the column response stage even while the path buffer is
  full, since it writes no record.
* Path buffer room is counted at the start of the cycle, so a record taken by
  the output frees its entry for the next cycle.

Walker identities are ghost values (a scalarset, so that symmetry reduction
applies). The checks are that a tag is handed out only while free and is then
held in exactly one place, that the state word read for a response names the
walker that sent the request and its step count, that every live walker is in
exactly one place and every stage carries its walker's step count, that every
record has the step count that follows the walker's previous record, and that
no state is stuck (every successor equal to the state itself). At two tags
the liveness property is also checked: from every state, every walk can
finish.

What the lane model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The cache contents: any lookup can hit or miss, and a hit can carry
  degree 0. The fill register, the merger hold for a waiting fill, the sweep
  and parity are not modelled.
* Data: every walk has two steps, and a row entry is only degree 0 or not.
  Length 0 and mode 3 take the degree-0 path. Any column response can reject,
  which covers uniform and alias steps.
* Registered ready outputs and the entries they need behind them, the
  sampler's internal stages, and the request registers. The memory takes every
  request in the cycle it is presented, as it must while fewer than ``TAGS``
  reads are outstanding.
* Core reset, the drain and unexpected tags, which are in the protocol model.
* The path buffer has two entries instead of 128.
* At three tags, to finish in time: no degree-0 ends, a one-entry path buffer,
  an output that takes a record in every cycle, and no liveness pass.

Results
-------

``make model`` builds every configuration with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads, with a limit of 300 s a run. It
fails unless every verdict is the expected one. The figures are from one run
of ``make model`` (6 min 17 s in all, compiles included) on a machine shared
with other jobs, so the times can vary. ``model/protocol.m`` and
``model/lane.m`` are the same in release 1.1 as in release 1.0, and
``make model`` was not rerun for release 1.1.

============================ ============================================ =========== ========= ================
Configuration                Settings                                     States      Time      Verdict
============================ ============================================ =========== ========= ================
``protocol``                 2 tags a port, 5 walkers                     30,492      4 s       pass
``protocol_short_drain``     drain may end with old reads in memory       338         0 s       error, expected
``protocol_stray_by_bitmap`` stray judged by the free-tag bitmap          36          0 s       error, expected
``lane_tags2``               TAGS 2, WALKER_LIMIT 4, with liveness        194,384     61 s      pass
``lane_tags3``               TAGS 3, WALKER_LIMIT 6, cut down             1,875,206   172 s     pass
``lane_limit5``              TAGS 2, WALKER_LIMIT 5                       713,952     53 s      pass
``lane_limit7``              TAGS 2, WALKER_LIMIT 7                       53,028      7 s       deadlock, expected
``lane_hit_waits``           TAGS 2, WALKER_LIMIT 4, a hit waits in R2    4,898       0 s       deadlock, expected
============================ ============================================ =========== ========= ================

State counts of the failing configurations are those explored when the error
was found and vary from run to run. Every check of both models was also seen
to fail once on a deliberately broken copy of the model.

At two tags, ``WALKER_LIMIT`` of 5 and 6 does not deadlock, and 7 does. The
limit of 6 was run once outside ``make model``, with the same rules and a
600 s limit (1,747,672 states in 183 s). A deadlock needs every row tag and
every column tag held and three more walkers, in R1, in R2 (waiting for a row
tag) and in the row response stage (waiting for a column tag). Two tag holders wait on tagless stages: the row response pin
register waits for the row response stage, and the column response stage
waits for the merger. A run at three tags with 9 walkers gave no verdict in
900 s, so the threshold of 2 x ``TAGS`` + 3 is shown at two tags only. Note
that with ``TAGS`` below 128 the reset value and the upper clamp of
``WALKER_LIMIT`` (256) exceed 2 x ``TAGS``, so they must follow ``TAGS``.

Counterexamples
---------------

====================================== ================================================== ===========================================================
Configuration                          Failing case                                       Testbench test
====================================== ================================================== ===========================================================
``protocol_short_drain``               Row tag 0 is outstanding at a core reset. The      Core reset with reads in flight on every port. The memory
                                       drain ends, a new walker takes tag 0, and the      model answers the old reads late in the 1,024-cycle window,
                                       memory then answers the old read, which is         the first requests after the drain reuse their tags, and
                                       taken as the new walker's row entry.               every later record matches the model.
``protocol_stray_by_bitmap``           A walker takes row tag 0 and presents its          Hold ``mem_row0_req_ready`` low with a request presented,
                                       request. Before the memory takes it, the memory    send a response with that request's tag, then release.
                                       sends a response with tag 0, which is read as      ``UNEXPECTED_TAGS`` counts 1, ``STATUS.unexpected`` is set
                                       the walker's row entry.                            and every record matches the model.
``lane_hit_waits``                     Both column tags are held, one by a walker in the  Cache on, high hit rate, more than 128 walkers a lane,
                                       column response stage that waits for the merger.   read latency 100; and a directed run that holds every column
                                       A hit waits in R2 for a column tag and a walker    response until all column tags are out with hits in R1 and
                                       waits in R1. Four walkers, no row tag in use.      R2. The lane finishes, and the hits show as row reads.
``lane_limit7``                        Seven walkers: both row tags (one in the pin       Register test: a write of more than 2 x ``TAGS`` to
                                       register), both column tags (one in the column     ``WALKER_LIMIT`` reads back 2 x ``TAGS``. Directed run at
                                       response stage), and R1, R2 and the row response   the limit with every response held until every tag is out,
                                       stage.                                             then released in reverse order, finishes exactly.
====================================== ================================================== ===========================================================
