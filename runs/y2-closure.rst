Runs y1 to y4 and e1: closure changes to global route, and the ECO stage
=======================================================================

Run x1 (``runs/x1-signoff.rst``) signed off with misses in ``ir``,
``slack`` and ``electrical``, and the own check of the clock trunk share.
The changes of this session address each class at its cause. They were
judged at placement, after the clock tree and at global route on runs y1
and y2, and the ECO stage was shown on x1's routed database (run e1). No
detailed route of y1 or y2 was run in this session, and no sign-off.

Runs:

====== ================= =========================================================
Run    Commit            What it is
====== ================= =========================================================
y1     d9f9f1a, b40d550  first build of the new grid and tree settings, synthesis
                         to global route; its floorplan is superseded (strips of
                         rows at lane boundaries, wide M3 via landings), so its
                         global route was run by hand from its clock tree
y2     1374f3c           the same with the floorplan fixes of e175b9c and
                         5cf5344 and the tree changes of 1374f3c, built by
                         ``make BUILD_DIR=build/y2 groute``
e1     this record       the ECO stage on x1's routed database (9_route.odb)
y3     e796052 with the  y2's flow on a new machine (y2's build folder was lost
       first leaf test   with its machine), with the tree's leaf band in its
                         first form (leaves with registers alone); synthesis to
                         global route, ``make BUILD_DIR=build/t2``
y4     e796052           the same with the leaf band as committed (leaves with
                         the tree builder's delay buffers on their net count
                         too), synthesis to global route, ``make groute``
====== ================= =========================================================

IR drop
-------

x1's worst VDD drop (3.43%) lay in the 6.3 um channel between lane 0's path
buffer and tag SRAM, where a row of cells (clock and hold buffers among
them) hung on a 0.12 um M5 strap that pdngen had added and that no stack
joined to M8. Its worst VSS drop (2.19%) lay at a register file crossed by
one strap of each net, with M8 crossings every 10.24 um.

The own estimate (``flow/scripts/ir.tcl``, ``make ir``) solves both rails
with run x1's workload power by instance and the macro figures of the
specification. With Liberty loaded in the same session, the solver's drops
came out about forty times those of the same grid without it (909% against
2.13% on x1's placement), so the script reads no Liberty. On x1's final
database it reproduces the sign-off's figures:

================= ============== ============== =================================
Database          VDD            VSS            Worst node
================= ============== ============== =================================
x1 final (sign-   3.43%          2.19%          place11294 (27.9, 115.8);
off)                                            lane 3 walker state
x1 final          3.35%          2.19%          FILLER_426_508 (28.0, 115.8);
(estimate)                                      lane 3 walker state
x1 placement      2.13%          2.19%          lane 1 path buffer; lane 3
                                                walker state
y1 placement      0.95%          0.87%          lane 0 and lane 3 draw state
y1 global route   0.95%          0.87%          the same
y2 placement      0.88%          0.97%          macro channels of the lanes
y2 global route   0.88%          0.97%          the same
================= ============== ============== =================================

Both rails of y2 stay under the 1.6% aimed at, with 92,263 standard cells
after global route; no sign-off of y2's grid has run yet.

Changes (b40d550, e175b9c, 5cf5344): macros two halos apart with no row
between them, M5 straps of 0.216 um with stacks on two free M7 tracks each,
M8 straps of 0.8 um at 5.12 um pitch, M2-to-M5 vias of two columns, and the
grid stage stops on a strap that crosses M8 of its net without a stack or on
a strap of minimum width. The first build of the grid stopped there (42
crossings on four 0.024 um straps in the lane-boundary gaps), which is how
the check was seen to fail. An independent read of the plan
(``doc/design_review.rst``, G1 to G12) found strips of rows left at the lane
boundaries of y1 and M3 via landings widened to 0.198 um; both are fixed in
y2.

Clock tree and slack
--------------------

x1's worst setup path started behind a lane's row-capture clock gate, whose
registers were clocked 57 ps after the registers they talk to. The tree stage
now aims each gated group at the mean arrival of its partners (the registers
that launch into it or capture from it, found with ``get_fanin`` and
``get_fanout``) and reports the offsets in ``cts_branches.txt``. On x1's
tree the same search shows a lane's stage gate 39 ps ahead of its 1,359
partners.

Repair now covers SS, TT and FF (``STA_CORNERS``), with margins set from
x1's shift between global route and extraction (setup 18.3 ps, hold
10.2 ps): 25 ps of setup and 15 ps of hold at the tree and global-route
stages. The ECO stage repairs on extracted wires with 5 ps.

y2's tree and global route (``make BUILD_DIR=build/y2 groute`` at 1374f3c;
figures from the stage reports, whose build folder was lost with its
machine):

=================================== =============================================
Figure                              y2
=================================== =============================================
macros against the register mean    -35.0 to -4.6 ps at SS, all inside the window
gated groups against partners       worst mean offset 25.7 ps
core skew after the tree            83.5 ps at SS (limit 80; latest registers in
                                    ``u_feedthrough.stage_west``), 64.5 ps at TT,
                                    54.8 ps at FF
cells added by the tree stage       11,571
global route                        no overflow, 28.70% of resources
slack after global-route repair     SS setup +22.0 ps; hold SS +32.9, TT +21.7,
                                    FF +14.9 ps
cells after global route            92,263 standard cells (635 added there)
=================================== =============================================

The skew at SS misses its limit by 3.5 ps on y2; run y3 below holds the
registers in a band.

Slew
----

x1's slew misses sat on nets of up to ten loads driven by the synthesis
netlist's BUFx2 cells over routed wires. Placement now removes the 5,682
synthesis buffers before global placement, and repair_design runs with a
20% slew and capacitance margin at placement, after the tree and after
global route. In the ECO stage, repair_design sees almost no miss, because
with no global route in the session it re-estimates each net it visits with
wire load models; the stage sizes up the drivers of the pins that miss on
extracted wires instead, and buffers those it cannot size.

Trunk share
-----------

x1's trunk had 392 nets and 2,567 pins. Each pin cost about 0.43 um of wire
below M6, and global route had put 800 um of trunk guides on M4 and M5: the
repairs of global route legalized clock buffers, and the incremental route
that followed ignored the clock layer range. The global-route stage now holds
every clock tree cell in place, and larger sink clusters (32 registers within
70 um) cut the trunk's pins. ``make groute-checks`` estimates the share from
the guides and 0.43 um a pin (on x1's guides 86.54%, against 85.84% measured
after routing).

=========================== ======= ====== ========== ========== ===========
Run, clusters               Nets    Pins   M6-M7 (um) Below (um) Estimate
=========================== ======= ====== ========== ========== ===========
x1, builder's own           392     2,567  12,234     800        86.54%
y1, 32 within 70 um         211     1,129  7,789      167        92.27%
y2, 32 within 70 um         210     1,126  n/r        296.9      90.63%
=========================== ======= ====== ========== ========== ===========

(n/r: not recorded; y2's build folder was lost with its machine.) The
estimate stays under 95% on both: the pin drops alone (1,126 pins at
0.43 um) cost about 5 points of a trunk of this length, so the target needs
fewer trunk pins or shorter drops as well as no low guides.

In y1, 167 um of trunk guides still lie below M6 on four nets that feed the
macros' clock buffers (``clknet_4_2_0_clk_regs`` has no guide above M5).
A trial of y2 with clusters of 48 within 80 um and no dummy loads was stopped
after the tree: its gated groups sat up to 73.9 ps from their partners (y1:
18.3 ps) and one macro 117 ps ahead of the register mean, so y2 was rebuilt
from the tree with 32 within 70 um.

ECO stage (run e1)
------------------

The stage of ``flow/scripts/eco.tcl`` is now run by ``make``: ``eco_extract``
writes the routed database's SPEF in a session that writes no database,
``eco`` repairs slew, setup and hold on those parasitics at every corner,
legalizes with every other cell locked, takes up the wires of every net whose
pins changed and keeps guides on those nets only, ``eco_route`` routes them in
a session of its own, and ``eco_report`` times the result on new extraction.

Two faults explained x1's trial, which stood at 1,427,274 violations at 30%
of the router's first pass. The router routes every net that has a guide,
and the database keeps the guides of the first global route, so it routed
all 93,917 nets again over their own wires; only the touched nets now keep
guides. And the trial extracted parasitics in the session that it then
routed, which drops the router's patches from every net: with guides cleared
but extraction in the session, e1's first attempt still stood at 1,475,735
violations at 30%. With the extraction in a session of its own, the first
pass stood at 564 violations at 30%. The router session alone also needs less
memory: 41.9 GB with three corners' parasitics held in the session, about 31
GB without.

Figures of e1 (x1's routed database at e435e38):

================================ ==================== ====================
Figure                           Before (extracted)   After the ECO
================================ ==================== ====================
SS setup WNS, TNS                -16.1 ps, -616.1 ps  not reached
TT hold WNS                      -2.7 ps              not reached
FF hold WNS, TNS                 -5.2 ps, -147.7 ps   not reached
SS hold WNS                      -6.1 ps              not reached
pins over their slew limit       36                   not reached
cells                            92,302               +286
instances changed                                     292
router's violations              0                    564 at 30% of pass 0
================================ ==================== ====================

The route did not finish. Both tries of e1's ``eco_route`` stopped with

::

    [ERROR DRT-1231] Pin u_lane1.u_sampler.s1_state[40]/SE does not have access point

after 1,272 s (try 1, the touched nets only) and 1,396 s (try 2, with the
other signal nets of every instance on a touched net, 1,798 more nets, which
stood at 2,692 violations at 50% of pass 0), at 32.7 and 32.9 GB. The pin
is a scan enable pin of a flop whose net the change did not touch, and
routing the nets of the instances on touched nets again did not prevent the
stop, so that expansion is taken out again. 'signoff help closing' (asap7,
at 20,000 cells and more) gives the cure met elsewhere: take up the wires of
the nets that the router names too, and route again. ``eco_route.sh`` now
does that, up to ``ECO_ROUTE_TRIES`` (3) times: each try that stops with
DRT-1231 adds the pins it names to ``reports/eco_access_pins.txt``, and the
next try starts again from ``10_eco_place.odb`` with those nets' wires
taken up and a guide over their pins. This retry has not yet run on a routed
database. e1's slew sizing found 6 drivers behind the misses and could size
only 2, and the misses stayed; in the stage's current code a driver that
cannot be sized gets a buffer amid its loads, which has not yet run on a
routed database either.

Runs y3 and y4: the skew band
-----------------------------

y2 missed the core skew limit at SS by 3.5 ps. The tree stage now holds the
registers inside a band of ``CTS_LEAF_BAND_PS`` (72 ps) around their mean,
after the gated groups and the macros have been placed on the tree: a leaf
buffer with a register outside the band is sized one step toward it
(``CTS_BUFFERS``), and a leaf still outside would take its clock from
another source, aimed to bring its outermost register 2 ps inside.

In y3 the latest register stayed at 401.0 ps (84.2 ps of skew at SS in
``cts-checks``) because its leaf net, ``clknet_leaf_66_clk_regs`` (32
registers of ``u_feedthrough.stage_west``, driven by a BUFx8), also carries
two buffers that the tree builder hangs there (one BUFx4, one BUFx8), and
the first form of the step took only nets with registers alone as leaves.
The earliest registers (318.3 ps) lie behind lane 3's column-capture clock
gates. With every buffer-driven net that has registers counted as a leaf
(y4), the stage's own estimate after sizing is:

=================================== ============================ ============================
Figure (tree stage's estimate, SS)  y3                           y4
=================================== ============================ ============================
leaves                              188                          244
leaves outside the band, resized    3 (first step), 0            4 (first step), 1
registers' arrival                  317.1 to 401.0 ps (83.9)     317.1 to 389.6 ps (72.5)
leaves moved to another source      0                            0
=================================== ============================ ============================

y4 through global route (``make groute cts-checks groute-checks`` at
e796052):

=================================== =============================================
Figure                              y4
=================================== =============================================
core skew after the tree            72.9 ps at SS (passes 80; 318.3 ps at
(``cts-checks``)                    ``u_lane3.u_column_capture.spare_data[97]``
                                    to 391.3 ps at ``u_feedthrough.stage_east
                                    [156]``), 56.8 ps at TT, 50.0 ps at FF;
                                    macros -35.0 to -4.6 ps at SS, inside the
                                    window; clock skew: 0 failures
SLVT share after the tree           1.29% (1,182 of 91,667 cells)
slack after the tree (legalized)    SS setup +5.0 ps; hold SS +29.4, TT +21.9,
                                    FF +14.5 ps; 11,610 cells added
global route                        no overflow, 28.70% of resources
slack at global route, as routed    SS setup -16.5 ps (TNS -211.3 ps); hold SS
                                    +24.7, TT +15.0, FF +4.6 ps
slack after global-route repair     SS setup +23.3 ps; hold SS +33.4, TT +21.6,
                                    FF +14.8 ps; 585 cells added
trunk share estimate                92.46% (210 nets, 1,126 pins, 7,705.8 um of
                                    guides on M6 and M7, 144.2 um below)
drop estimate at global route       VDD 0.88%, VSS 0.97% (``make ir
                                    IR_STAGE=9_groute``), 0 nodes over 2%
=================================== =============================================

y4 is the candidate for the next detailed route and sign-off; none of it
has run yet. A full ``make signoff`` from synthesis takes about six hours on
this machine (tree 23 minutes, global route 10, detailed route about 2.3
hours, the ECO stage, sign-off about 1.5 hours), so it has to start at the
beginning of a session.

y3 through global route (``make BUILD_DIR=build/t2 cts-checks groute
groute-checks``):

=================================== =============================================
Figure                              y3
=================================== =============================================
core skew after the tree            84.2 ps at SS (fails 80), 64.9 ps at TT,
(``cts-checks``)                    54.8 ps at FF; macros -35.0 to -4.6 ps at SS
SLVT share after the tree           1.40% (1,286 of 91,651 cells)
gated groups against partners       worst mean offset 25.7 ps, widest 63.8 ps
slack after the tree (legalized)    SS setup +8.3 ps; hold SS +29.4, TT +21.9,
                                    FF +14.5 ps; 11,594 cells added
global route                        no overflow, 28.72% of resources
slack at global route, as routed    SS setup -15.9 ps (TNS -413.5 ps); hold SS
                                    +24.5, TT +15.0, FF +4.6 ps
slack after global-route repair     SS setup +21.7 ps; hold SS +30.9, TT +20.6,
                                    FF +15.0 ps; 544 cells added
trunk share estimate                90.27% (210 nets, 1,126 pins, 7,534.8 um of
                                    guides on M6 and M7, 328.3 um below)
drop estimate at placement          VDD 0.88%, VSS 0.97% (``make ir``, y4's
                                    placement, the same grid)
=================================== =============================================

The trunk estimate, read by net on y3's guides: the 29 gated groups hold 98
of the 210 trunk nets and 575 of the 1,126 trunk pins (about 247 um of the
estimate's pin drops), because the tree builder builds each gate's tree as
an H-tree that splits down to 15 sinks a leaf (CTS-0032, "Max number of
sinks is 15"): 71 to 135 registers get up to 17 buffers in four levels,
with 7 to 15 dummy loads. The ungated root has 16 delay buffers
(``delaybuf_*_clk``, BUFx16f) whose nets are clock nets, yet
``delaynet_4_clk`` has 229 um of guides on M4 and M5. These two parts are
about 476 um of the 812 um that the estimate puts below M6 (328.3 um of
guides and 484.2 um of pin drops). The next tree change builds each gated
group with one or two levels and no delay chain on the root; it has not
been tried, and is to be judged by this estimate at global route.

Trials t3 and t4: fewer levels in the gated groups (rejected)
-------------------------------------------------------------

A trial tree stage on y3's placement (not committed) took up the tree
builder's cells below each of the 29 clock gates (756 cells, dummy loads
among them) and clustered each group's registers again, 32 to a cluster,
with one BUFx12f a cluster driven by the gate (207 buffers). The gates then
sat far from their partners: after five rounds of moving them, one was still
outside its window and the rounds' total miss stood at 401.1 ps; the leaf
band then held only 37 of the leaves it moved, and the registers spread from
347.0 to 501.7 ps (154.7 ps) at SS. The trial was stopped before its repairs
and global route; its trunk share was not measured. The gated groups'
arrivals need a tree of their own depth, so fewer levels there call for a
delay placed ahead of the gate rather than below it; that has not been tried.

Trial t4 (on y4's placement, not committed) kept the tree builder's root
buffer below each gate and hung the new cluster buffers on it, so that each
group kept two buffer levels (727 cells taken up, 207 buffers added). The
gates then came inside their windows after five rounds (44.4 ps of miss in
all at the last round, against 72.6 ps on y3), but the registers behind the
gates spread: the earliest came at 270.2 ps against a mean of about 348 ps,
and after the leaf band the registers lay 270.2 to 381.7 ps apart (111.5 ps)
at SS. A cluster buffer beside the root clocks its registers far earlier
than one at the group's edge, which the H-tree had balanced. The trial
stopped on an error in its report step (ORD-2018, a pin of a removed cell)
and was not taken further. The gated groups' trees stay as the tree
builder makes them, and the trunk share stays listed as a miss at y4's
estimate of 92.46%.
