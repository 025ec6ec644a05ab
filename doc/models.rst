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

  python3 model/rwe_model.py golden tests/cases
  python3 model/rwe_model.py expect --rows R --columns C --queries Q \
      --seed S --retry-limit N --out expected.hex

The second form reads ``$readmemh`` files (``@`` address lines make the array
sparse, as needed for column addresses near 2**40). The model also counts
lookups, draws, rejections, steps and walks. Lookups equal ``ROW_READS`` plus
``CACHE_HITS``, draws equal ``COLUMN_READS``, and the remaining counts map to
``REJECTIONS``, ``STEPS`` and ``WALKS``.

The golden case in ``tests/cases`` is written by the first command. Every
file starts with a comment line that names the command, followed by one hex
word a line. Some words carry a comment that decodes them.

===================== ====== ============================================================
File                  Width  Contents
===================== ====== ============================================================
``graph_rows.hex``    64     row entries, indexed by vertex (32 vertices)
``graph_columns.hex`` 128    column entries, indexed by entry (79 entries)
``queries.hex``       64     queries in order (28)
``expected.hex``      64     records of every walk, in query order and step order (86)
``settings.hex``      64     row entries, column entries, queries, records, seed, retry limit
===================== ====== ============================================================

The case uses the seed ``0x5DEECE66D2B7E151`` and a retry limit of 3. It has
every mode, a length-0 query, a mode-3 query, a start on a degree-0 vertex, a
walk that reaches a degree-0 vertex, the query tags 0x000 and 0xFFF, and
rejected draws up to the retry limit. Query tags are unique, so the records
of a walk can be picked out by tag.

``model/test_model.py`` runs with ``python3 model/test_model.py`` in about
4 s. It checks the field layouts, the hash against a second implementation
written from the text of the specification, known hash values for the
testbench, hand-worked walks in every mode and every kind of end, retry limits
of 0, 1, 2, 5 and 255, the 40-bit wrap of the column address, and that the
golden case on disk is current. Each of eight faults put into a copy of the
model (no address wrap, ``>`` in the retry compare, the 24-bit index, a wrong
last flag, a wrong rotation, a wrong key position, a wrong coin position, a
clear last flag on abnormal records) made tests fail.

Index draw
^^^^^^^^^^

The index draw is tested from the hash over 2,097,152 inputs (query tags 0 to
4095, remaining counts 1 to 256, two offsets, attempt 0). Each chi-square
statistic is turned into a normal deviate. Wide bins use the Wilson-Hilferty
transform. With one bin a neighbor the mean (``d - 1``) and the variance
(``2 (d - 1) (n - 1) / n``) of the statistic are exact under uniform draws,
although the chi-square law does not hold at fewer than one sample a bin. A
draw passes below 3.09 for wide bins and below 4.0 for one bin a neighbor.

==================================== ============ ======================= =========
Draw                                 Degree       Bins                    Deviate
==================================== ============ ======================= =========
specified, seed 1                    3,000,000    1,000                   -3.07
specified, seed 0x5DEECE66D2B7E151   3,000,000    1,000                   -1.50
specified, seed 1                    3,000,000    one a neighbor          0.60
specified, seed 1                    9,000,000    one a neighbor          0.01
specified, seed 0x5DEECE66D2B7E151   3,000,000    one a neighbor          -1.19
specified, seed 0x5DEECE66D2B7E151   9,000,000    one a neighbor          -2.24
``(u24 x d) >> 24``, seed 1          3,000,000    one a neighbor          5.80
``(u24 x d) >> 24``, seed 1          9,000,000    one a neighbor          17.10
first hash round only                3,000,000    1,000                   1119.72
==================================== ============ ======================= =========

The 24-bit draw gives each neighbor one or two of the 2**24 values at
9,000,000 neighbors. Wide bins average this out, so only the test with one bin
a neighbor finds it.

Rejection draws
^^^^^^^^^^^^^^^

Rejection sampling needs the draws of one step to be independent. With the
attempt in key bits [63:56] alone, they were not. Over 524,288 random
offsets, tags and remaining counts at seed 1, the index draws of attempts 0
and 1 correlated by -0.27, and those of attempts 0 and 2 by -0.75. With two
neighbors of weight 1 and 1/4 and a retry limit of 12, the low-weight
neighbor was taken in 15.6% of the steps instead of 20.0% (a deviate of
-79). The key now repeats the attempt in every byte. The same test then
gives correlations of -0.004 and 0.003 and a share of 20.01% (a deviate of
0.1), and it passes. Independent draws from a software generator give
19.99%.

Note that the wide-bin statistic at seed 1 (-3.07) lies close to the bound
of 3.09 on the uniform side, which means the histogram over these ordered
inputs is more even than random draws would make it.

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
reset is left in the memory, which stands for the requirement that the memory
answers within 1,024 cycles. The environment has two resets and two stray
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

The model had to decide two points that the specification leaves open.

* A response is judged when it is taken at the pins, by a per-tag issued bit
  that is set when the request is taken by the memory and cleared when the
  response is taken. Judged by the free-tag bitmap when the state store is
  read, a stray response on a tag that has been handed out but whose request
  has not yet been taken is read as that walker's data
  (``protocol_stray_by_bitmap``).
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
with other jobs, so the times can vary.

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
