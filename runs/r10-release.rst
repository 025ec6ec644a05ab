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

Run r11
-------

Run r11 was built on the replacement machine (Debian 13.6, OpenROAD 26Q2,
15 cores, 47 GB) in the clean clone ``/work/rel11``, with its build folder
empty at the start (a link to a new folder under ``/var/cache``). ``make
eco`` at f57e6b5 built every stage from synthesis to the ECO stage; the
clone was then brought to each later commit by ``git pull``, and each
``make eco`` redid only the ECO stage and its route, which the commits
between change (their content signatures). The RTL is fbed538's.

=============== ======== ========================================================
Stage           Time     Figures
=============== ======== ========================================================
synthesis       42.7 s   78,079 standard cells and 24 macros, 10,659.4 um2
floorplan       7.7 s    die 297.984 x 149.040 um, starting utilization 48.09%
placement       759.3 s  80,621 cells, 11,973.3 um2; SS setup +0.3 ps
tree            100.1 s
clock tree      1,485 s  92,397 cells, 13,361.3 um2; SS setup +2.0 ps, hold
                         +19.4 ps at SS after repair
global route    807.0 s  no overflow, 28.12% of resources; SS setup +4.3 ps,
                         hold +27.2 / +20.2 / +13.3 ps; 93,288 cells
detailed route  1,938 s  0 violations after pass 5, 0 antenna violations,
                         17.2 GB on 14 threads
=============== ======== ========================================================

Every figure of these stages equals run r10's, so the flow repeats on the
replacement machine with its thread counts pinned.

The ECO stage on r11's routed database, read on extracted wires before the
change: SS setup +2.3 ps, hold +6.4 / +9.0 / -5.1 ps at SS / TT / FF, 12
clock nets over 56 ps at TT, core skew 95.9 ps at SS. Its tries:

================ ======================================================================
Commit           Result
================ ======================================================================
fd6a7ef          54 instances changed; route round 1 left the 7 violations of r10,
                 and rounds 2 (341 nets taken up) and 3 in round 1's session gave
                 back the same 7; stopped in round 3
trial t28        round 1 alone (7 violations, the report kept), then round 2 in a
                 session of its own on round 1's database: 6 nets taken up, 0
                 violations
51513bb          rounds in sessions of their own: 7, then 0 violations (1,240 s);
                 after it SS setup +4.2 ps, hold +10.7 / +12.1 / +3.8 ps, but 3 clock
                 pins over 60 ps at TT, worst 117.3 ps at ``macro_clock_buffer_1/A``;
                 the sign-off command was started and stopped
ff395d9          a repeater for that macro clock buffer placed before the skew
                 balance, setup repair without pin swaps: 2, then 0 violations; FF
                 hold -11.8 ps and 2 clock pins at 65.2 ps
5e9e057          the repeater after the skew balance, pin swaps kept: 46 instances new
                 or resized, 16 SLVT twins, skew 73.0 ps at SS; route rounds 7, then
                 0 violations (338 s and 1,269 s, 16.7 GB); after it SS setup +3.9 ps,
                 hold +10.6 / +11.9 / -5.3 ps, 2 clock pins at 65.2 ps at TT
================ ======================================================================

The seven violations of round 1 were: three shorts and two minimum-area
violations on M1 at the NAND2x2 ``_130575_``, whose inputs the setup repair
had swapped while its nets kept their wires (a pin swap keeps the
instance, which the ECO then counts as unchanged); a short on M2 between
``clknet_leaf_5_clk`` and the kept wire of ``clknet_leaf_203_clk_regs``,
where the resized ``clkbuf_leaf_5_clk`` was legalized three rows up onto
that wire; and a short on M2 between the new hold buffer ``hold29824`` and
the kept wire of ``net19622``. Each is mended by rerouting the two nets it
names, which a round in a session of its own does.

``clknet_leaf_1_clk`` drives three loads within 3 um of its buffer and
``macro_clock_buffer_1``, 137 um west, which the tree stage hung on the tree
after building it. The ECO takes that net for a net of the trunk, since one
load is a buffer that drives a net, so it neither splits it nor moves
its loads; sizing its driver left 117.3 ps at the far load, against
sign-off's 60 ps for clock pins at the typical corner.

``make signoff SIGNOFF_FLAGS=--record`` at 5e9e057 built the finish, the
views and the own checks and ran the sign-off command in full:

::

  SIGNOFF FAIL rwe (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: synth_cells=78079 die_area_um2=44412 core_area_um2=43928 cell_area_um2=13473 wire_length_um=8.9391e+05 power_mw=208.51 period_ns=1 setup_slack_ns=0.003858 hold_slack_ns=-0.005293 timed_endpoints=63084

The command took 2,130 s with 8 jobs. ``ir``: VDD 0.88% (6.15 mV), VSS
1.05% (7.35 mV). ``drc`` 3 of 3 (on 90 of the die's 450 windows),
``lvs`` 7 of 7, ``electrical`` 13 of 13, ``equiv``, ``rtl``, ``gatesim``,
``routing`` and the rest pass. Its ``--record`` output was not committed:
``runs/signoff.csv`` stays release 1.0's record.

Its misses:

* ``hold/func/FF`` and ``hold/shift/FF``: -5.3 ps,
  ``u_lane0.u_path.read_pointer[0]/QN`` to
  ``u_lane0.u_path.u_buffer.u_macro/raddr_in[0]``, 4 of 30,226 endpoints,
  15.8 ps in all. That macro is clocked through ``macro_clock_buffer_1``,
  which now hangs on the ECO's repeater. The ECO's hold repair timed the
  repeater's two nets without wires and ended with every hold endpoint at
  +5.19 ps or more. Timed later on the extracted wires (at FF, run r12's
  diagnosis below), the macro's clock arrived at 182.1 ps after the ECO
  against 195.1 ps before it, so the repeater made it earlier, not later;
  the path from ``read_pointer[0]`` arrived at 234.8 ps against 251.4 ps
  before the ECO, and why its data path became 16.6 ps faster was not
  traced. Release 1.0's worst FF hold was +4.9 ps.
* ``clocks``, ``slew/func/TT`` and ``slew/shift/TT``: 65.2 ps at
  ``u_lane0.u_sampler.s1_state[26]/CLK``, 2 of 14,249 clock pins over 60
  ps. Their leaf ``clknet_leaf_18_u_lane0.u_sampler.stage_clock`` (33
  loads, about 25 by 23 um) had 60.7 ps before the ECO and 57.7 ps after its
  driver's SLVT swap; the ECO then sized the driver (BUFx8 to BUFx10, aiming
  at 56 ps), which moved it a site and routed the net again, and the new
  route gives 65.2 ps. 51513bb's report counted 3 clock pins over 60 ps,
  the worst at ``macro_clock_buffer_1/A``; that the other two were these is
  inferred from the same sizing there, not read.
* own check ``backend-checks``: trunk share 94.39% of 7,573.7 um in 174
  nets, at least 95%. The repeater's output net ``net29753`` has all of its
  71.3 um on M2 to M4; without it the share is 95.29%. The estimate at
  global route was 95.52% (173 nets, 867 pins).

Own checks in the same make (``reports/own_checks.txt``): ``checks``,
``backend-checks-bad``, ``eco-checks``, ``sim-checks``, ``sim-checks-bad``,
``views-checks`` and ``views-checks-bad`` pass; ``backend-checks`` fails
on the trunk share alone::

  FAIL  clock trunk on M6 and M7: 94.39% of 7573.7 um of clock trunk wire (174 nets) on M6 and M7, at least 95% needed
  pass  padded cells: 0 abutting pairs of padded cells, 0 padded cells closer than one site to another cell, 21439 padded cells
  pass  reserved tracks: 0 shapes on a reserved track (none); 583 of 583 tracks held on M6; 1164 of 1164 tracks held on M7; 178152 shapes on M6 and M7 looked at
  pass  SLVT share at final: 2.05% (1910 of 93330 cells, fill and taps aside), at most 28%
  SS: core skew 73.0 ps over 14059 registers (u_lane0.u_column_capture.spare_data[35]/CLK 276.0 ps to u_core_control.seed[40]/CLK 349.0 ps), mean 322.9 ps
  SS: macros -38.6 to -7.2 ps from the register mean (40 clock pins), spread with macros 73.0 ps
  TT: core skew 58.8 ps over 14059 registers, mean 242.7 ps; macros -26.9 to -8.1 ps
  FF: core skew 53.9 ps over 14059 registers, mean 197.9 ps; macros -23.5 to -8.7 ps
  PASS scan-sim 16 chains, 14242 flops, 1051 shift cycles
  PASS reset-sim 27 outputs defined and 20 payloads unknown only while their valid is low, 24 cycles after release (rtl, synthesized netlist)
  PASS feedthrough-sim latency 2 cycles on all 576 bits (rtl, final netlist)
  PASS loop-latency loop latency 6 cycles (bound 7)

The sign-off command's bench on release 1.1 read 4,000 steps per 1,000
cycles (cache off, latency 100), 3,969 with the cache at a low hit rate,
and a loop latency of 6 cycles.

The repeater's output net got no global route: the ECO makes its new
cells before the global router starts tracking, and gives each net the
router has not routed a guide over its pins on M1 to M4 (``eco.tcl``, 15
such nets in this run). So its 68 um run on M2 and M4 lowers the trunk
share. The ECO's hold repair had timed that net on no wire at all. Weaknesses noticed and left: the
ECO takes a setup repair's pin swap for an unchanged instance, so the
swapped nets keep their wires and only the route's second round mends
them; the ECO's view of a new clock net has no extracted wire.

Run r12
-------

Run r12 is run r11's layout with the ECO stage in two passes. Its build
folder is a copy of r11's, in the clean clone ``/work/t30``: every stage up
to the detailed route was found up to date by its content signature, so its
routed database is r11's. ``make eco`` at 8a4e7d7 redid the ECO stage's
first pass and its route and ran the second pass; the sign-off at 41c0933
(whose only change against 8a4e7d7 is the order of two definitions in
``flow/backend.mk``) and again at 43777a8 (``signoff/pending`` emptied)
built the finish, the views and the own checks.

Changes against r11's ECO stage (3776be3, 8a4e7d7):

* A second pass of the same scripts runs on the first pass's routed
  database in ``build/rwe/eco2``, so that its repairs are timed on
  extracted wires; its routed database (``11_eco.odb``) goes to the
  finish, and ``eco-checks`` judges both passes.
* The clock repeater is made once the global router tracks changes, and
  its output net is marked as a clock net, so that the net gets a global
  route, which the trunk guides then lift to M6 and M7.
* The repeater is an LVT BUFx4 (``ECO_CLOCK_REPEATER``), not a copy of its
  driver (trial t29 below).
* A clock net within 0.5 ps of the 60 ps limit after its driver's SLVT swap
  keeps its driver and its wires.

Diagnosis of r11's hold miss, timed at FF on extracted wires in sessions of
their own (r11's ``9_route.odb`` with its SPEF, and r11's ``10_eco.odb``
with sign-off's FF SPEF): before the ECO the worst hold path was
``u_lane0.u_path.read_pointer[3]`` to the same macro, -5.07 ps, with the
macro's clock pin at 195.1 ps, late behind the 137 um wire of
``clknet_leaf_1_clk``; after r11's ECO the macro's clock arrived at 182.1
ps. The ECO's hold repair, which had timed the repeater's nets without
wires, reported every hold endpoint at +5.19 ps or more.

Trial t29 at 3776be3, in another copy of r11's build folder, with the
repeater a copy of its driver (BUFx10, SLVT):

================ ======================================================================
Step             Result
================ ======================================================================
first pass       40 instances new or resized (39 cells more, 29 hold buffers), 20
                 SLVT twins keeping their wires, core skew 98.0 to 73.0 ps at SS in 7
                 swaps; 356 s; the repeater's output net got a global route, and 12
                 runs (66.7 um) of it were lifted to M6 and M7
its route        6, then 0 violations (1,491 s, 16.7 GB); after it SS setup +5.8 ps,
                 hold +11.2 / +11.9 / +3.9 ps, 0 of 15,159 clock pins over 60 ps at
                 TT (worst 59.1 ps, ``u_lane3.u_sampler.u_multiply.sum[35]/CLK``)
second pass      extraction 43 s; 1 hold buffer (296 s); 2 nets routed, 0
                 violations (758 s); after it hold +11.2 / +12.1 / +5.6 ps
macro window     the repeater on M6 and M7 put lane 0's path buffer macro 47.7 ps
                 ahead of the register mean at SS, outside the 40 ps window of
                 ``backend-checks``
================ ======================================================================

With the repeater swapped in place on t29's first-pass wires (one session,
SS, TT and FF), that macro stood 41.1 ps ahead with an LVT BUFx10, 43.0 ps
with an LVT BUFx6f and 24.4 ps with an LVT BUFx4 (the earliest macro is
then another, 38.9 ps ahead, as before the ECO), and the slew at
``macro_clock_buffer_1/A`` at TT was 30.8 ps with the BUFx4. 8a4e7d7 makes
the repeater an LVT BUFx4.

Run r12's ECO stage:

================ ======== ========================================================
Step             Time     Figures
================ ======== ========================================================
first pass       394 s    as t29's, with the LVT BUFx4 repeater
                          ``eco_clock_repeater_129830``; 40 instances new or
                          resized, 20 SLVT twins, 29 hold buffers
its route        1,470 s  6, then 0 violations (round 2 on 4 nets), 16.7 GB; after
                          it SS setup +5.8 ps, hold +11.2 / +11.7 / +3.7 ps, 0 clock
                          pins over 60 ps at TT (worst 59.1 ps)
second pass      51 s,    read: SS setup +5.8 ps, hold +3.7 ps at FF, 5 clock nets
                 295 s    over 56 ps and none over 59.5 ps at TT, core skew 73.0 ps
                          at SS, macros -38.9 to -7.5 ps; 1 hold buffer
its route        783 s    2 nets, 0 violations
report           252 s    SS setup +5.8 ps, hold +11.2 / +12.1 / +5.4 ps; 0 of
                          15,159 clock pins over 60 ps at TT (worst 59.1 ps); 0
                          pins over their slew limit
================ ======== ========================================================

``make signoff SIGNOFF_FLAGS=--record`` at 41c0933 built the finish, the
views and the own checks and ran the sign-off command in full (2,879 s for
its last items). Every own check passed, and so did every item of the
command but two: ``slack`` and ``clocks`` failed only on their pending rows
(``nothing fails under the pending row ...: remove the row``) for
``hold/func/FF``, ``hold/shift/FF``, ``slew/func/TT`` and
``slew/shift/TT``. 43777a8 emptied ``signoff/pending``, and ``make signoff
SIGNOFF_FLAGS=--record`` at 43777a8 found every stage up to date and ran
the command again (2,757 s for the whole make, with the own checks beside it)::

  SIGNOFF PASS rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=78079 die_area_um2=44412 core_area_um2=43928 cell_area_um2=13473 wire_length_um=8.9397e+05 power_mw=208.5 period_ns=1 setup_slack_ns=0.005836 hold_slack_ns=0.005447 timed_endpoints=63084 exceptions=12 excepted_endpoints=8 max_delays_ns=13

``slack`` 36 of 36: setup +5.8 ps at SS (``u_core_reset_sync.synchronized``
to ``u_counters.steps[81]``), +136.2 ps at TT, +199.7 ps at FF; hold +9.3,
+11.8 and +5.4 ps (FF: ``u_packer.skid_data[116]`` to the scan input of
``u_lane1.u_sampler.s5_hash[21]``); ``shift`` setup +4.81 ns. ``ir``: VDD
0.88% (6.15 mV), VSS 1.05% (7.36 mV). ``bench`` 16 of 16: 4,000 steps per
1,000 cycles with the cache off at latency 100, 3,969 with the cache at a
low hit rate, loop latency 6 cycles. ``drc`` 3 of 3 (90 of 450 windows),
``lvs`` 7 of 7, ``electrical`` 13 of 13, ``clocks`` 18 of 18, ``gatesim``
24 of 24. ``runs/signoff.csv`` is this run's record.

Own checks (``reports/own_checks.txt``: all eight targets pass)::

  pass  clock trunk on M6 and M7: 95.44% of 7565.8 um of clock trunk wire (174 nets) on M6 and M7, at least 95% needed
  pass  padded cells: 0 abutting pairs of padded cells, 0 padded cells closer than one site to another cell, 21439 padded cells
  pass  reserved tracks: 0 shapes on a reserved track (none); 583 of 583 tracks held on M6; 1164 of 1164 tracks held on M7; 178144 shapes on M6 and M7 looked at
  pass  SLVT share at final: 2.04% (1908 of 93328 cells, fill and taps aside), at most 28%
  SS: core skew 73.0 ps over 14059 registers (u_lane0.u_column_capture.spare_data[35]/CLK 276.0 ps to u_core_control.seed[40]/CLK 349.0 ps), mean 323.2 ps
  SS: macros -38.9 to -7.5 ps from the register mean (40 clock pins), spread with macros 73.0 ps
  TT: core skew 56.8 ps over 14059 registers, mean 242.8 ps; macros -27.0 to -8.2 ps
  FF: core skew 50.7 ps over 14059 registers, mean 197.9 ps; macros -20.3 to -8.7 ps
  PASS  the ECO's nets routed without violation, timing read at SS, TT, FF, clock slew read at TT   (first pass)
  PASS  the ECO's nets routed without violation, timing read at SS, TT, FF, clock slew read at TT   (second pass)
  PASS scan-sim 16 chains, 14242 flops, 1051 shift cycles
  PASS reset-sim 27 outputs defined and 20 payloads unknown only while their valid is low, 24 cycles after release (rtl, synthesized netlist)
  PASS feedthrough-sim latency 2 cycles on all 576 bits (rtl, final netlist)
  PASS loop-latency loop latency 6 cycles (bound 7)

Weaknesses left: the first pass times the nets that it makes without wires,
and the second pass makes its own few changes (one hold buffer here) on the
same kind of estimate, read afterwards only by its report and the sign-off;
a setup repair's pin swap keeps its nets' wires until the route's second
round; the repeater's cell is one setting, chosen from this one repeater's
figures, not by the stage for each net; the kept clock leaf of lane 3's
multiplier stands at 59.1 ps against the 60 ps limit, on the ECO's
extraction, which gave sign-off's figure to 0.1 ps on run r11.
