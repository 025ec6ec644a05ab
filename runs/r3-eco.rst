Run r3: the ECO route on r2, and the tree stage for the trunk share (r4)
========================================================================

Run r3 is ``make signoff`` at commit 5c56eaf in the build folder of runs
r1 and r2, from a working tree without local changes. Every stage up to the
ECO stage's placement (``10_eco_place.odb``) was reused by its content
signature, since 5c56eaf changes only ``flow/scripts/eco_route.tcl``; the
ECO route, the ECO report, the finish, the views, the own checks and the
sign-off ran again. Command::

  make signoff SIGNOFF_FLAGS="--record"

Trial t8: where r2's ECO route stood after its first passes
-----------------------------------------------------------

r2's ECO route stopped twice with DRT-1231 in its third pass, after 801
and 802 violations in the first (``runs/r2-release.rst``). Trial t8 read
r2's ``10_eco_place.odb`` in a scratch worktree and ran the stage's
``detailed_route`` with ``-droute_end_iter 1 -output_drc`` (14 threads,
44.9 minutes, up to 36.7 GB, nothing beside it). It routed the same 109
nets and gave the same counts as r2's tries: 801 violations after pass 0
and 250 after pass 1.

The report of pass 1 held these violations:

* 98 metal spacing on M1 and 127 on M2, out of 250;
* 88 of them name VDD and 61 name VSS;
* the other nets named are untouched clock trunk nets, for example
  ``control_clock_019060`` (12), ``clknet_0_u_lane3.u_column_response.decide_clock``
  (8) and ``u_lane2.u_row_capture.head_clock`` (6);
* on M1, a net's wire stands against its own driver's shapes, for example
  ``u_lane0.u_row_capture.u_head_gate.u_cell`` against
  ``u_lane0.u_row_capture.head_clock``.

Three of those nets were compared with ``9_route.odb``: their wires had
the same length and the same shape count there. The detailed route had left
them clean. What they have
in common:

* each carries the tree builder's non-default rule (``CTS_NDR_*``), which
  doubles the spacing on every layer, M1 and M2 included;
* the stage clears the guides of every net that keeps its wires, so each
  of them had no guide.

The router does not take up a net without guides. The 98 and 127 did not
move from pass 0 to pass 1. Where the router did take up such a net, there
was no access point for its pins, and that is DRT-1231. The mechanism is
inferred from these counts; the router's code was not read.

Trial t12: the same route with those nets at the default rule
--------------------------------------------------------------

``eco_route.sh`` was run with ``eco_route.tcl`` changed as 5c56eaf lands
it: 82 nets keep their wires, have no guide and carry a non-default rule,
and their rule is cleared for the route and put back before the database
is written. Pass 0 left 566 violations:

* none of them metal spacing on M1 (98 before), and 14 on M2 (141 before);
* the rest are shorts and end-of-line rules of the new routes.

The trial was stopped during pass 1, so that make could run the stage in
the build folder.

ECO route of r3
---------------

``eco_route`` ran 3,582.8 s, up to 33.6 GB on 14 threads:

* violations after each pass: 566, 24, 7, 3, 3, 1, 1, 1, 1;
* no DRT-1231;
* one short on M2, between ``_003553_`` (routed by the stage) and
  ``_047065_`` (untouched, no guide), at (188.42, 12.26) um, which stood
  through the last passes.

The stage wrote ``10_eco.odb`` with the change and that one violation.
``eco-checks`` fails on it ("the router left 1 violations").

The ECO report after the change (``reports/eco_after.txt``, 410.6 s):

====== =========== =========== ==========================================
Corner Setup (ps)  Hold (ps)   Before the change (r2's routed database)
====== =========== =========== ==========================================
SS     +14.7       +13.1       +15.6 / +12.7
TT     +131.7      +11.3       +137.8 / +6.6
FF     +197.0      +2.1        +202.8 / -4.2
====== =========== =========== ==========================================

* No pin is over its slew limit.
* Clock slew at TT: 6 of 15,479 clock pins are over 60 ps (r2: 49). The
  worst is 85.8 ps at ``clkbuf_leaf_3_clk/A``, a load of ``delaynet_4_clk``.
* The stage sized that net's driver up, and its incremental global route
  guided the net on M4 and M5 again (next sections).

Sign-off of r3
--------------

``make signoff SIGNOFF_FLAGS="--record"`` ran the sign-off and the own
checks beside it, from 18:52 to 19:55. Verdict line::

  SIGNOFF FAIL rwe (not signed off): 24 passed; failed: routing, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

What failed:

* ``routing`` and ``lvs`` fail on the ECO route's one short (M2,
  ``_003553_`` to ``_047065_``, 188.45 12.27 um).
* ``slack`` and ``clocks`` fail only on their pending rows ("nothing fails
  under the pending row ... remove the row"): hold at FF and the clock slew
  at TT, r2's misses, are met. The recorded figures are setup slack
  +14.8 ps and hold slack +2.1 ps over 62,764 timed endpoints. Those rows
  are removed.
* ``electrical`` (13 of 13 items), ``ir``, ``drc``, ``equiv``, ``rtl``,
  ``structure`` and the rest pass.
* ``runs/signoff.csv`` is this run's ``--record``: 24 figures, among them
  power 208.55 mW and a wire length of 909,840 um.

Own checks (``build/rwe/reports/own_checks.txt``):

* pass: ``checks``, ``backend-checks-bad``, ``sim-checks``,
  ``sim-checks-bad``, ``views-checks`` and ``views-checks-bad``;
* ``eco-checks`` fails: "the router left 1 violations after the change";
* ``backend-checks`` fails on the trunk share, 88.87% of 8,236.5 um in 210
  nets (r2: 89.83% of 8,006.0 um). The ECO's reroute of ``delaynet_4_clk``
  put 193.8 um of it below M6 (M4 61.3, M5 131.6 um), and 917.1 um of the
  trunk lies below M6 in all, over 1,137 pins.

Figures of ``backend-checks`` that pass:

* core skew: SS 75.8 ps over 13,979 registers (r2: 84.6, a miss), TT 62.6,
  FF 55.4 ps. The leaf split moved the two far loads of
  ``clknet_leaf_169_clk_regs``, which were r2's latest registers
  (u_lane3.u_column_response.retry_tag[1] and [2]), to a buffer of their
  own.
* macros -36.2 to -9.0 ps from the register mean at SS, inside the window.
* axil_clk mean +8.0 ps from the clk mean.
* SLVT 1.72%; no padded cells abutting; no shape on a reserved track.

The delaynet_4_clk trunk net below M6
-------------------------------------

``delaynet_4_clk`` is the one trunk net that global route guides on M4 and
M5: 230 um of its guides in r2.

* Trial t9 read r2's ``8_cts.odb`` with the stage's layer ranges,
  adjustments and SDC, and ran ``global_route`` alone (1 thread): the same
  230.3 um below M6. Every other trunk net had under 2 um.
* On r2's first global route, M6 and M7 held 23% and 4% of their
  resources. Along the net's path they carry no supply shape and only the
  reserved tracks' obstructions. The macros there obstruct M1 to M4 only.
* Trial t11 marked the net as changed in an incremental global route. The
  guides did not change.
* Trial t13 ran the first global route on trial t10's tree with 64-sink
  clusters: 170 um below M6 on this net again, and 13 um on one other net.

The cause inside the router is not traced. Two changes answer it, on
branch commits cf7e19a and e24e6f8 (run r4 below):

* a lift of such runs in the global route and ECO stages
  (``flow/scripts/trunk_guides.tcl``): each trunk guide longer than two
  gcells below M6 moves to M6 or M7 by its direction, and guides on the
  layers between join it to its pins. On r2's first global route (outside
  make) it lifted 9 runs on 2 nets (237.1 um), and left no trunk guide
  below M6.
* the trunk rule below.

Trunk wire below M6 per pin, by rule
------------------------------------

Read from r2's ``final_rules.json`` and ``9_route.odb`` (outside make), for
r2's 210 trunk nets:

================================ ===== ===== ============= =========== ===========
Trunk nets                       Nets  Pins  Below M6 (um) Total (um)  Per pin (um)
================================ ===== ===== ============= =========== ===========
tree builder's rule (CTS_NDR_*)  84    421   304.6         1,856.4     0.72
default rule                     126   705   509.9         6,149.6     0.72
default rule, delaynet_4 aside   125   701   278.0         5,896.6     0.40
================================ ===== ===== ============= =========== ===========

The tree builder's rule doubles the spacing on M1 to M5 as well, which
pushes each pin's via stack aside.

cf7e19a builds the tree without that rule (``-apply_ndr none``). It gives
every trunk net a rule ``trunk`` instead:

* double spacing on M6 and M7;
* the default spacing on M1 to M5.

At 0.40 um a pin, r2's trunk would have had about 450 um below M6 with
``delaynet_4_clk`` on M6 and M7, a share of about 94.4%.

Trial t10: larger clusters
--------------------------

Trial t10 started each tree from r2's ``7_place.odb`` and ran only the tree
stage's first part, through ``clock_tree_synthesis``. It varied the cluster
size and diameter. The slew was read at every clock pin at TT, with the
stage's clock wire estimate (M5):

========== ===== ===== ====== ================ ========== ===========
Clusters   Trunk Trunk Leaf   Worst clock slew Pins over  Pins over
           nets  pins  nets   at TT (ps)       56 ps      60 ps
========== ===== ===== ====== ================ ========== ===========
32, 70 um  202   1,086 662    94.7 (a leaf)    86         11
40, 50 um  172   947   590    103.3 (trunk)    251        119
48, 40 um  173   903   546    91.2 (trunk)     437        251
64, 40 um  169   837   486    104.9 (trunk)    184        117
========== ===== ===== ====== ================ ========== ===========

The 64-sink run also offered BUFx16f to the tree builder.

* Larger clusters cut the trunk pins by up to 23%.
* They overload the trunk nets that feed the leaves: the worst slews sit on
  ``clknet_4_*`` nets at leaf buffers' inputs, ten times more pins over
  60 ps.
* The clusters stay at 32 and 70 um.

Run r4: tree and global route with the trunk rule
-------------------------------------------------

``make groute`` at e24e6f8 (branch r4, not yet on main while r3's make ran)
in a new build folder. Its first seven stages are copies of r2's, which
make reused by their signatures. The tree stage (2,864.6 s, 3.2 GB) gave
r2's figures: SS setup +4.5 ps, hold +29.4 / +21.9 / +14.5 ps, registers
72.5 ps apart at SS, and 11,617 cells added. It printed "trunk rule (spacing
M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.064 M7 0.064) on 210 nets".

Global route ran twice. The second run was needed because
``make groute-checks`` found the stage's signature changed: e24e6f8 added
``trunk_guides.tcl`` to its inputs after the first run had started. Both
runs gave the same summary (1,290.8 and 1,328.8 s, 3.9 GB):

* no overflow, 28.91% of resources (r2: 28.67%);
* after repair, SS setup +19.3 ps and hold +34.0 / +22.4 / +14.7 ps at
  SS / TT / FF (r2: +12.4; +32.6 / +21.6 / +15.0);
* 368 hold buffers, 551 cells added;
* "trunk guides below M6 lifted: 0 runs on 0 nets". With every trunk net
  under the trunk rule, the router guided ``delaynet_4_clk`` on M6 and M7
  itself.

``groute-checks``: "trunk estimate at 9_groute: 94.14% on M6 and M7 (210
nets, 7786.1 um of guides on M6 and M7, 0.5 um below, 1126 pins at 0.43 um
each)". r2's global route estimate was below 90%, by the 230 um of
``delaynet_4_clk``. At the 0.40 um a pin measured at the default rule it
would be about 94.5%. Either way it is under 95%.

What limits the share is the count of trunk pins, 1,126 at about 0.4 um
each. The bar needs about 200 fewer. The gated groups' roots are the next
lever:

* each of the 29 clock gates (ICGx2) drives one BUFx16f root buffer;
* that root drives 2 to 16 buffers;
* removing the root needs a stronger gate, and the tree stage's balancing
  built again around it.

Detailed route of r4 started at 20:02 with nothing beside it (``make
route`` at e24e6f8 on r4's build folder, 14 threads). Its ECO stage and
sign-off are for the next session.

Where r3 stands
---------------

r3 is not signed off (SIGNOFF FAIL). Its only failing sign-off checks are
``routing`` and ``lvs``, both on the one short that the ECO route left,
and ``eco-checks`` fails on the same short. ``backend-checks`` fails on the
trunk share alone, at 88.87%.

The ECO stage now routes. It closed hold at FF (+2.1 ps), the clock slew at
TT and the core skew at SS (75.8 ps). e24e6f8 adds further routing rounds
for a violation the router leaves between a routed net and one without
guides; they have not run yet.
