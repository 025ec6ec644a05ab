Release 1.1: responses judged at their transfer, an independent hash, and WALKER_LIMIT at 2 x TAGS
==================================================================================================

Release 1.0 (run r9) had three functional faults. Responses were judged when
the lane took them from its response capture, not when they were transferred,
so a second response or one that came before its request's transfer could be
taken as the answer to a later request, and an unexpected response behind a
stalled column decision was counted late. The hash's rounds added only
constants or the seed and XORed rotations, so related keys gave related
draws. ``WALKER_LIMIT`` reset to 256 and was capped there for any ``TAGS``,
which deadlocks a lane at ``TAGS`` = 64.

Release 1.0's RTL and bench are locked, so release 1.1 is release 1.0 with
the patch ``eco/release-1.1.patch``, which ``eco/apply.py`` applies to a copy
under ``build/release-1.1``; the flow and ``signoff/rwe.toml`` read the copy.
Run r10 is a new layout of release 1.1 from an empty build folder, with the
same locked limits.

Fixes
-----

Responses (``rwe_response_capture``, ``rwe_lane``, ``rwe_row_response``,
``rwe_column_response``)
  Each response is judged in the cycle after its transfer from the lane's
  tag state after that edge: its tag must be allocated and held by no other
  place (the request register, the capture's head, and for the column port
  the sampler pipeline, the decision and the retry register). An answer
  keeps a flag in the capture; any other response is dropped there, and its
  event reaches ``UNEXPECTED_TAGS`` 3 edges after the transfer whatever the
  lane is doing. The response stages no longer judge the head. A response
  at the edge of its request's transfer is still the answer, as the
  interface allows. The response path keeps its latency (loop latency 6).

Hash (``rwe_hash_round``, ``rwe_sampler``)
  Rounds one and three add the state to a rotation of itself, so their
  carries depend on the data; rounds two and four XOR a seed word and mix
  by ``~rotl & rotl``. The key, the pipeline (one round a stage in S1 to S4)
  and the draw and coin fields are unchanged.

``WALKER_LIMIT`` (``rwe_control_registers``, ``rwe``)
  Resets to 2 x ``TAGS`` and is capped there.

Floorplan
  The die is held to the specification's 44,430 um2: a row comes off the
  height until the outline fits (``FLOOR_DIE_MAX_UM2``), and the starting
  utilization rises instead. Release 1.1's cells fit release 1.0's outline
  at 48.09%, so r10's die is r9's.

Area of the hash
----------------

The first form of the hash had a data adder in all four rounds. Its area
broke the floorplan, so synthesis alone was run on variants (``make synth``
with another patch, build folders ``v-*`` and ``var-*``)::

  variant                                      area (um2)  cells   abc delay
  release 1.0                                  10,653.1    78,036   955.9 ps
  response fix alone                           10,699.6    78,664   958.0 ps
  four data adders (a + b), hash alone         10,946.8    80,871   989.0 ps
  four data adders and response fix            11,050.0    84,841   986.8 ps
  two data adders, two seed adders with AND    11,012.4    81,444   986.8 ps
  Brent-Kung trees written out                 10,732.7    78,264  1733.6 ps
  the same, each level kept as wires           12,402.5   101,316   963.6 ps
  Han-Carlson for every adder of the block     10,756.3             995.4 ps (hash round one)
  Sklansky for every adder of the block        10,695.6            1335.4 ps
  final: two data adders, seed XOR with AND    10,659.4    78,103   981.6 ps (not the hash)

With four data adders the floorplan gave 48.01% on a die of 305.4 x
152.8 um, over the specification's 44,430 um2; held to 44,430 um2 it gave
49.00%, and the floorplan check reads 49.40% with the taps, over its 49%.
Written out as a Brent-Kung tree the adders were rebuilt by abc into a
carry chain (a run of MAJ, OA211 and OR2 cells, 1.7 ns); placement of that
netlist started at -994 ps at ``u_lane1.u_sampler.s5_hash[58]`` and was
stopped. The final form needs no adder in rounds two and four, where release
1.0 had a seed adder, so its area is release 1.0's.

Statistics of the final hash (model ``SingleVertex`` tests and ten seeds over
40 row offsets, the specification's Hash section): largest deviation 3.2
for case D, 4.1 for case E, 4.1 for avalanche, 2.0 for the draw
correlation. Release 1.0's hash gives 7.4 (case D) and 13.3 (case E) in the
same tests. RTL, model and the bench's ``walk_hash`` agree on 12,800 vectors.

Tests on release 1.0 and 1.1
----------------------------

The six cases are in the bench (part of the patch). Cases A and B run in
``unexpected`` at ``TAGS`` = 128 and, with cases C and F, in ``make
bench-extra`` at ``TAGS`` = 64 (the bench cannot set a parameter, so that
target builds it on a copy of the RTL with ``TAGS`` = 64). Case D is the
last phase of ``modes``, case E the last phase of ``tags``. Every port of
every run checks that no tag is requested while in flight, and every run
fails on 5,000 cycles without a transfer while walks are open.

Release 1.0 (the locked RTL with the new bench and the locked package)::

  A  cycle 10695: lane 2 walk 661 record 0022957d73b22454, expected 002295d97e7999d6 (vertex d97e7999d6 tag 661 remaining 2)
  A  TAGS = 64: cycle 1240: lane 1 walk 65 record 00204100006609a7, expected 0020410000000243
  B  lanes[1].row_port: edge 1367: request with tag 15, which is still in flight (requested at edge 1359, no response since; a response before its request's transfer was transferred at edge 1358)
  C  edge 1495: UNEXPECTED_TAGS reads 14 (AR at edge 1489), but 15 unexpected responses were transferred at or before edge 1487; the first uncounted, on the row port of lane 2, was transferred at edge 1487
  D  rejection at the reset seed: Y2 taken in 18.29 % of the steps from X2 (offset 252aa85afd), not within 5 standard deviations (0.62 %) of 20 %
  E  shared tags, seed 1: offsets 0123400000 and 0123400004 pick the same position for 0.00 % of the tags, not within 5 standard deviations (1.89 %) of 6.25 %
  F  cycle 6718: hang: no transfer on any port for 5000 cycles with 538 walks open
  F  WALKER_LIMIT read 256 after reset, expected 2 x TAGS = 128

Each failure repeats at seeds 1 to 7. Case C counted 2 to 9 of 300 late,
the latest 44 to 260 edges after its transfer. On release 1.1 every case
passes at seeds 1 to 7; the counter loop read ``UNEXPECTED_TAGS`` exactly
over every read. At the issue's vertex X (offset 0x0123456789) release
1.0's hash gives 19.75% (-2.0 standard deviations), so only X2 catches it
there; X and X2 give 20.08% and 19.75% on 1.1.

Weaknesses of these tests, not mended: case F deadlocks release 1.0 only
with degree-0 vertices (2% of them); cases B and C need the memory to hold
back half its responses; second and early responses are sent only while
``rsp_ready`` is high and nothing else arrives; the counter-latency loop
runs only in the new phases; the hang check pauses while the bench itself
holds ``m_path`` or the responses.

Sign-off's function checks on release 1.1 (fbed538 and before)::

  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     lines 99.292 % (561 of 565), branches 99.149 % (233 of 235)
  PASS  mutants      30 of 30 caught; control 20 of 20 caught

Coverage and mutants were run before case D's second vertex was added; the
sign-off run of r10 runs them again.

Run r10
-------

Run r10 was built in the clean clone ``/work/rel11`` at 646310f (whose RTL
equals fbed538's) with an empty build folder, by ``make finish views``.

=============== ======== ========================================================
Stage           Time     Figures
=============== ======== ========================================================
synthesis       51 s     78,103 cells, 10,659.4 um2
floorplan                die 297.984 x 149.040 um, starting utilization 48.09%
placement                80,621 cells; SS setup +0.3 ps after repair (-138.6 ps
                         before, at ``u_lane0.u_sampler.s2_hash[26]``)
clock tree      1,712 s  11,776 cells added; SS setup -1.0 ps, hold +19.4 /
                         +19.4 / +14.3 ps at SS / TT / FF after legalizing
global route    811 s    no overflow, 28.12% of resources; SS setup +4.3 ps,
                         hold +27.2 / +20.2 / +13.3 ps after repair; 93,288
                         cells
detailed route  1,955 s  0 violations, 0 antenna violations, 17.0 GB
ECO             401 s    read on the extracted routed database before the
                         change: SS setup +2.3 ps, FF hold -5.1 ps; 54
                         instances changed, 16 of them SLVT twins; core skew
                         at SS 95.9 to 73.0 ps (TT 59.1, FF 54.2 ps)
ECO route                7 violations left after its three rounds: shorts on
                         M1 (``net10789`` and ``_067939_`` at a NAND2x2 near
                         (170.2, 6.1) um), on M2 (``clknet_leaf_5_clk`` and
                         ``clknet_leaf_203_clk_regs`` at the leaf buffer
                         ``clkbuf_leaf_5_clk``, (161.8, 37.5) um; ``_008864_``
                         and ``net19622`` at (153.3, 135.7) um) and 2 of
                         minimum area
=============== ======== ========================================================

Its worst paths at global route are round one of the hash
(``u_lane1.u_sampler.s1_state[28]`` to ``s2_hash``, +4.3 to +5.2 ps);
release 1.0's were in the response capture.

Each round took up only the nets that the router's report named, and the
same shorts stood through all three. f57e6b5 adds up to two further rounds
that also take up every signal and clock net with a pin on a cell within
2 um of a violation (``ECO_ROUTE_WIDE_ROUNDS``, ``ECO_ROUTE_WINDOW_UM``).
Before that change could run, the machine was replaced and r10's build
folder was lost with it, so r10 has no finish, views or verdict. Run r11
(below) builds release 1.1 again from an empty folder.
