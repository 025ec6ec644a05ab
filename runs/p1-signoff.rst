Runs p1 and x1: first pass through the clock tree and routing
=============================================================

Run p1 is the first ``make signoff`` of the full-size design from a
separate, clean checkout of the repository (``git worktree``, empty build
folder). Synthesis to global route ran at commit 61ff020. The checkout was
then moved to e98303a, whose changes touch only the picture, the sign-off
target and the own checks, so no earlier stage was rebuilt, and ``make
signoff SIGNOFF_FLAGS=--record`` went on into detailed routing. Every stage
ran on 8 threads. RTL at 9b5613a.

Detailed routing came down to 22 violations but had not ended when the
session's time ran out (see below), so p1 has no routed database and no
sign-off verdict. Run x1 repeats the clock tree
and global route from p1's placement with the hold repair of f3e2410.

============= ========= ======== =========
Stage         Seconds   Peak GB  Cells
============= ========= ======== =========
synthesis     98        0.4      78,012
placement     1,393     1.1      81,453
clock tree    2,466     2.4      99,640
global route  1,360     3.3      99,893
============= ========= ======== =========

Clock tree
----------

``clk`` is rooted at its pin. The tree builder clusters the sinks itself,
and the router is given M6 and M7 for the trunk nets. Macro clock pins leave the net
before the tree is built and hang afterwards on ungated nets of the register
tree, each macro behind a buffer of its own; clock gates whose registers
missed the register mean by more than 15 ps were moved to another source.
``axil_clk`` got 14 delay buffers at its pin, which bring its registers to
385.3 ps against 377.3 ps on ``clk`` at SS.

::

  tree built     SS  setup wns   -138.0 ps  tns    -7218.8 ps  hold wns    -60.8 ps  tns   -89792.4 ps
  tree built     FF  setup wns    225.4 ps  tns        0.0 ps  hold wns    -47.6 ps  tns   -90763.4 ps
  setup repaired SS  setup wns      5.2 ps  tns        0.0 ps  hold wns    -60.8 ps  tns   -89572.7 ps
  hold repaired  SS  setup wns      5.2 ps  tns        0.0 ps  hold wns      9.6 ps  tns        0.0 ps
  hold repaired  FF  setup wns    225.4 ps  tns        0.0 ps  hold wns      5.0 ps  tns        0.0 ps
  legalized      SS  setup wns      4.6 ps  tns        0.0 ps  hold wns      9.6 ps  tns        0.0 ps
  legalized      FF  setup wns    225.4 ps  tns        0.0 ps  hold wns      4.5 ps  tns        0.0 ps

The worst setup path once the tree was built ended at a clock gate's enable
(``u_lane3.u_column_capture.u_head_gate``), which the gate's early clock
leaves short. Hold missed at 5,329 endpoints, and repair added 12,998 hold
buffers (``BUFx2``), about four an endpoint. Counted on run ft1's tree,
which gave the same figures, the buffered endpoints were 1,660 scan
inputs spread over the lanes, 825 data inputs of the row and column
response capture registers (whose ports have a minimum input delay of 0 ps
at the register mean), and 239 macro inputs, which need 50 ps of
hold. The register arrivals at SS spread from
338.2 to 407.0 ps (mean 377.7 ps, 13,979 registers). Macros came out between
33.7 ps early and 23.5 ps late against the register mean; one
(``u_lane0.u_row_stage.u_data``) is outside the planned window of 0 to
40 ps early.

============================= ======== ========
Cells (taps aside)            Placed   Tree
============================= ======== ========
all                           81,453   99,640
buffers and inverters         16,466   33,526
SLVT share                    0.3%     0.9%
cell area (um2)               12,021   13,851
============================= ======== ========

Global route
------------

No overflow (29.32% of the resources used). Repair at global route:

::

  routed         SS  setup wns    -38.7 ps  tns    -2236.0 ps  hold wns      5.6 ps  tns        0.0 ps
  routed         FF  setup wns    205.3 ps  tns        0.0 ps  hold wns     -2.1 ps  tns       -3.2 ps
  repaired       SS  setup wns      3.7 ps  tns        0.0 ps  hold wns      5.6 ps  tns        0.0 ps
  repaired       FF  setup wns    205.3 ps  tns        0.0 ps  hold wns      4.9 ps  tns        0.0 ps
  cells added 253

Detailed route
--------------

The router's passes on p1, with the violations each left:

===== ========== ============ ==========
Pass  Minutes    Violations   Peak GB
===== ========== ============ ==========
0     57         32,739       32.2
1     67         5,524        34.8
2     42         4,109        34.8
3     17         278          34.8
4     4          42           34.8
5     1          23           34.8
6     1          22           34.8
7     1          22           34.8
===== ========== ============ ==========

The ninth pass (the router's stubborn-tile repair) was still running when
the session's time ran out, so run p1 was stopped at 22
violations with no routed database written, and ``make signoff`` never
reached its own checks or the sign-off command.

After the first pass almost all violations were on M2 and M3 (end-of-line
keep-out 9,060 and shorts 2,789 on M2, spacing 1,857 on M3), in the dense
middle band between the macro rows that the picture shows. Each pass over
the whole block took about an hour on 8 threads, at up to 34.8 GB.

Hold cells and run x1
---------------------

Fewer cells at the lanes' inputs should ease M2 there; whether they do is
for detailed routing of x1 to show. Commit f3e2410 frees the kit's delay cells
HB1xp67 to HB4xp67 for hold repair alone (HB4xp67 gives 2.6 times the delay
of BUFx2 at FF in 1.4 times its area) and gives detailed routing 14
threads. Run x1 repeated the clock tree and global route on p1's placement
with it:

==================================== =============== ===============
Figure                               p1 (61ff020)    x1 (f3e2410)
==================================== =============== ===============
hold cells added by the tree stage   12,998          5,356
cells added by the tree stage        18,187          10,542
area added by hold repair            +4.3%           +2.5%
cells after global route             99,893          92,302
global route resources used          29.32%          28.07%
SS setup after global-route repair   +3.7 ps         +2.2 ps
FF hold after global-route repair    +4.9 ps         +5.0 ps
SLVT share                           1.0%            1.15%
==================================== =============== ===============

x1 was not detail-routed in this session.

Checks on the netlists
----------------------

``signoff run --only`` on p1's database after global route with fill added
(run p1g, configuration at 37f1f18) passed lock, size, design, structure,
bench, coverage, crossings and equiv; gatesim and mutants were stopped
before they ended, to keep memory for the router. On the netlist of an
earlier clock tree of the same placement (run ft1, the tree script before
the shift-path hold repair) size, structure, crossings, equiv, gatesim (24
of 24) and rtl passed; rtl proved all but 4 of 46,663 compare points
(``retry_state[22]`` of each lane's column response rests on 20,000 random
cycles). Rule figures on x1 after global route: 0 of 21,669 padded cells
abut another, and no shape lies on the 583 M6 and 1,165 M7 reserved tracks;
the trunk share needs routed wires. The own simulation checks (run s1, on a
netlist written from that earlier tree) passed: all 16 chains shift with
their length and polarity, the feedthrough measures 2 cycles on 576 bits,
no control output is unknown after reset, and the loop latency is 6
cycles.

Not run
-------

No routed database, GDS, views, extraction, timing at sign-off, IR drop,
DRC, LVS, skew or trunk-share figure exists yet, and ``signoff/pending`` is
not written, since no full run has given a verdict. The next step is
detailed routing of x1's database on 14 threads, then the rest of ``make
signoff``.

