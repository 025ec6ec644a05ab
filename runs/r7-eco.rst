Run r6's verdict, the ECO's slew repair traced, and run r7
==========================================================

The machine of runs r5 and r6 was kept, with r6's build folder.

* r6's sign-off is ``make signoff SIGNOFF_FLAGS=--record`` at a24c302 in
  r6's folder, with the records of 773c959 only added. Make found every
  stage and view up to date by its content signatures and ran the sign-off
  command and the own checks.
* Trials t20 and t21 read r6's databases outside make, to trace the ECO's
  loss of setup and slew.
* Run r7 is the flow of 7a1ca60 in a third build folder. Its stages up to
  placement are copies of r6's, which make reused by their signatures.

Run r6: the verdict
-------------------

The sign-off command took 4,427 s::

  SIGNOFF FAIL rwe (not signed off): 24 passed; failed: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``routing`` and ``lvs`` failed only on r3's pending rows, under which
  nothing fails any more (r6's routed database has no short); those rows
  and the ``eco-checks`` row are removed.
* ``slack``::

    fail setup/func/SS: -0.014229 ns (at least 0), u_lane1.u_path.stored[5]/QN to u_lane1.u_row_stage.lookup_walker[62]/D; 6 of 30068 endpoints miss, by 0.0338 ns in all

  Hold is +5.8 ps at worst.
* ``electrical``::

    fail slew/func/SS: 15 pins over; worst _103746_/B 0.3247 ns (at most 0.32), _103766_/B 0.3247 ns (at most 0.32)
    fail slew/func/TT: 24 pins over; worst _103746_/B 0.329 ns (at most 0.32), _103766_/B 0.3289 ns (at most 0.32)
    fail slew/func/FF: 31 pins over; worst _103746_/B 0.3498 ns (at most 0.32), _103766_/B 0.3497 ns (at most 0.32)

  and the same in mode ``shift``.
* ``ir``, ``drc``, ``clocks``, ``gatesim``, ``equiv`` and the rest pass.
* Own checks: ``backend-checks`` fails on the trunk share (92.92%, the
  figure of trial t18); ``eco-checks``, ``sim-checks``, ``views-checks``
  and the checks of each on its bad input pass.

Trial t20: why the ECO lost setup and slew
------------------------------------------

Trial t20 timed r6's databases at one corner a session, each with the
extraction that the flow made of it.

=========================== ======================= =======================
Figure                      ``9_route`` (before)    ``final`` (after)
=========================== ======================= =======================
``place10139``              BUFx10 at y 75.06 um    BUFx12 at y 75.60 um
its net ``net10138``        78 loads, 26.89 fF wire 78 loads, 26.80 fF wire
resistance, segments        9,745 ohm, 283          9,733 ohm, 294
slew at ``_103746_/B``, SS  303.2 ps                324.7 ps
worst path through it, SS   +38.0 ps                -14.2 ps
its wire and gate delay     95.2 ps at ``_103651_`` 133.2 ps
SS worst setup              +11.9 ps                -14.2 ps
=========================== ======================= =======================

Before the change, 9 pins missed their slew limit, all at FF and none at
SS or TT (single-corner sessions and the ECO's three-corner session agree):
eight inputs on the net of ``place10246`` (BUFx24, 65 loads) up to
330.6 ps, and ``_103762_/B`` on ``net10138`` at 320.04 ps. FF's input pins
are larger (0.53 to 0.66 fF against 0.43 to 0.55 fF at SS), so these wire-
held nets have their slowest slews at FF.

The ECO's slew repair sized ``place10139`` up one step and buffered
``place10246`` at the centre of all its loads. The larger cell moved one
row in legalization, and its net was routed again. The new route has about
the same wire and resistance but a worse tree: the far loads' slews rose
from 303 to 325 ps at SS, and the path through it lost 52 ps. The sizing
could not help: the driver's own slew was 69 ps at SS, while its far loads
were at 300 ps, so the net is held up by its wire.

At global route (r6's ``9_groute.odb`` timed on its guides at FF), the
same two loads stood at 227.3 and 250.7 ps. Extraction gave 1.41 and 1.32
times that. The global-route repair aims 20% below the limit (256 ps), so
it did not see them. Counting the pins on the guides over lower targets:

=============== ==================
Target at FF    Pins (nets)
=============== ==================
256 ps (20%)    0
224 ps (30%)    498 (120)
208 ps (35%)    1,323 (254)
192 ps (40%)    3,151 (455)
=============== ==================

Changes of 7a1ca60
------------------

* ``route.tcl``: the global-route repair aims 35% below the slew limit
  (``GRT_SLEW_MARGIN``), 1 - 1/1.41 with room; 254 nets of r6 are under it.
* ``eco.tcl``: for each driver behind a slew miss, the summary gives the
  driver's slew, its worst load's and the loads over 90% of the limit
  (``ECO_SLEW_TARGET_PCT``). When the worst load's slew is over twice the
  driver's (a wire-held net of four loads or more), those far loads move to
  a buffer placed amid them; otherwise the driver is sized up, and a driver
  without a stronger cell gets a buffer amid all its loads.
* ``cts.tcl``: the trunk rule is removed, and ``CTS_TRUNK_PIN_DROP_UM`` is
  0.40 um, r2's measure for trunk nets at the default rule (r6: 0.59 um a
  pin under the rule).

Trial t21: the new ECO on r6's routed database
----------------------------------------------

Trial t21 ran the ECO stage of 7a1ca60 (``eco.tcl``, ``eco_route.sh``,
``eco_report.tcl``, 4 threads, 6 for the router) on r6's routed database
and its extraction, in a trial folder outside make, beside r7's tree stage.
The clock changes were r6's. The slew repair's summary::

  slew round 0: driver place10246/Y (BUFx24_ASAP7_75t_L, 65 loads) 35.4 ps, worst load 330.6 ps, 19 loads over 288.0 ps: wire held, its 19 far loads moved to eco_slew_0_0
  slew round 0: driver place10139/Y (BUFx10_ASAP7_75t_L, 78 loads) 99.6 ps, worst load 320.0 ps, 32 loads over 288.0 ps: wire held, its 32 far loads moved to eco_slew_0_1

35 instances were new or resized. The route took one round (504, 9, 4, 0
violations; 0 antenna violations). ``eco_report`` after the change:

====================== ==================== ====================
Figure                 r6 (a24c302)         t21 (7a1ca60's ECO)
====================== ==================== ====================
SS setup               -14.2 ps             +11.5 ps
hold SS / TT / FF      +6.9 / +7.9 / +5.8   +6.9 / +7.9 / +5.8
slew pins, any corner  31                   0
clock slew at TT       57.6 ps worst        57.6 ps worst
====================== ==================== ====================

The trial's database was not signed off: its stages before the ECO are
a24c302's, so no commit's make builds it.

Run r7: tree stage to detailed route
------------------------------------

``make cts``, ``cts-checks``, ``groute``, ``groute-checks`` and ``route`` at
7a1ca60 (8 threads, 14 for the detailed route) in r7's folder, beside the
sign-off of r6 and trials t20 and t21. Make reused synthesis to placement.

=============== ========= ============
Stage           Time (s)  Peak memory
=============== ========= ============
tree            236.7     2.1 GB
clock tree      2,405.5   3.2 GB
global route    1,266.4   3.9 GB
detailed route  4,175.6   16.9 GB
extraction      65.8      0.7 GB
=============== ========= ============

* Tree stage: every figure is r6's (SS setup +2.9 ps, hold +29.4 / +22.0 /
  +14.7 ps, 11,459 cells added; ``cts-checks``: core skew 74.9 / 61.4 /
  56.5 ps at SS / TT / FF, SLVT 1.25%, macro window met). Only the trunk
  rule, applied after these figures, is gone.
* Global route: no overflow (28.31% of resources). The repair at 35% slew
  margin found 201 slew violations and put 348 buffers on 200 nets; SS
  setup -20.1 ps before the repair, +17.7 ps after (r6 +5.9 ps); hold
  +27.0 / +21.9 / +11.9 ps; 835 cells added; trunk guides below M6 lifted:
  31 runs on 5 nets, 196.1 um. ``groute-checks``::

    trunk estimate at 9_groute: 95.30% on M6 and M7 (189 nets, 7594.1 um of guides on M6 and M7, 5.7 um below, 922 pins at 0.4 um each)

* Detailed route: 29,943, 5,080, 4,059, 134, 12, 0 violations after its
  passes; 0 antenna violations; 69.6 minutes at 16.9 GB.
* Trunk share on the routed database (trial t22, ``dump_rules.py`` and
  ``rules.py`` on ``9_route.odb`` outside make)::

    pass  clock trunk on M6 and M7: 95.20% of 7675.1 um of clock trunk wire (189 nets) on M6 and M7, at least 95% needed

  Without the rule, each trunk pin took (7,675.1 x 0.048) / 922 = 0.40 um
  below M6, as r2's trunk nets at the default rule did.
* Extracted, before the ECO: SS setup +8.1 ps; hold +5.8 / +6.8 / +2.3 ps;
  16 pins over their slew limit at some corner, all on the net of
  ``place10317`` (BUFx10, 57 loads, 336.0 ps at its worst load), which the
  global-route repair at 35% did not reach.

Trial t22's measure leaves 15 um of wire below M6 before the share drops
under 95%. r6's ECO had added 88.3 um below M6 on the trunk nets it routed
again (92.92% to 91.96%, measured by ``backend-checks`` on r6's final
database against trial t18):

========================================================== ============ ===========
Trunk net of r6                                            Below M6     All wire
========================================================== ============ ===========
``clknet_1_0__leaf_u_packer.skid_clock`` (6 to 7 pins)     +34.6 um     +34.4 um
``clknet_5_14__leaf_clk_regs`` (8 to 11 pins)              +25.4 um     +131.1 um
``delaynet_10_clk`` (3 pins)                               +17.2 um     +3.0 um
``clknet_0_u_lane3.u_column_response.decide_clock``        +8.1 um      +3.1 um
others                                                     +3.0 um      +11.1 um
========================================================== ============ ===========

The global router starts tracking changes after the ECO's clock copies and
sizings are made, so these nets keep the first global route's guides, which
do not reach the copies' pins, and the router routed the new connections
below M6. Commit 447e08c gives each trunk net that the ECO routes again a
box over its pins on M6 and M7 and a stack at each pin, in place of its old
guides. r7's ECO (``make eco finish`` at b9da8ce, the records of d11e04e
and b9da8ce added to 7a1ca60) and run r8 (the same at 447e08c, in a copy of
r7's folder through extraction, which make reused) ran side by side.

Runs r7 and r8: the ECO stage
-----------------------------

Both ECO stages started from the same extraction of r7's routed database
(SS setup +8.1 ps, hold +5.8 / +6.8 / +2.3 ps, 16 slew pins) and made the
same change: ten clock nets over 56 ps at TT (twelve leaf copies on six
leaves, three drivers sized up), and the far 25 loads of ``place10317``
moved to a buffer (the slew repair's only driver). 54 instances were new or
resized; 109 nets were routed. They differ only in the trunk nets' guides.
The two routers ran side by side, 14 threads each.

============================== ========================= =========================
Figure                         r7 (b9da8ce)              r8 (447e08c)
============================== ========================= =========================
``eco``                        494.8 s, 6.5 GB           575.0 s, 6.5 GB
``eco_route``                  1,662.2 s, 16.4 GB        1,827.1 s, 27.6 GB
violations after each pass     369, 8, 3, 0              387, 10, 5, 0
SS setup                       +9.3 ps                   +8.6 ps
hold SS / TT / FF              +5.5 / +6.8 / +4.0 ps     +6.1 / +7.3 / -0.5 ps
clock slew at TT, worst        58.1 ps (0 over 60)       88.3 ps (8 over 60)
slew pins at any corner        0                         0
trunk share (trial t23)        94.89% of 7,912.3 um      91.23% of 7,943.6 um
============================== ========================= =========================

The trunk shares were measured by ``dump_rules.py`` and ``rules.py`` on
each ``10_eco.odb`` outside make (trial t23). Against r7's routed database,
r7's ECO added 36.0 um below M6 on the trunk nets (22.1 um on
``clknet_1_0__leaf_u_packer.skid_clock``, which gained a pin), and r8's
added 328.6 um: with the new guides the router put ``delaynet_10_clk``
(3 pins) wholly on M3 to M5 (100.3 um) and ``clknet_5_11__leaf_clk_regs``
mostly on M2 and M3. A box guide on M6 and M7 over the pins did not hold
the router to those layers; why was not traced. 447e08c stays in the
history as a failed attempt and is reverted, and r7 went to sign-off.

Run r7: sign-off
----------------

``make signoff SIGNOFF_FLAGS=--record`` at b9d86f4 in /work/main, whose
``build`` link was set to r7's folder (a first start in a worktree outside
/work was stopped after a minute: its ``lock`` check found no lock there
and reported N/A). Make found every stage up to date and ran the views, the
own checks and the sign-off command (4,900 s)::

  SIGNOFF PASS rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup slack +9.3 ps, hold slack +4.0 ps, power 207.8 mW, static IR
drop 1.01% (7.07 mV), wire 899,847 um; ``electrical`` 13 of 13, ``slack`` 36
of 36, ``lvs`` 7 of 7, ``routing`` 6 of 6, ``clocks`` 16 of 16.

Own checks (``reports/own_checks.txt``): ``backend-checks-bad``,
``eco-checks``, ``sim-checks``, ``sim-checks-bad``, ``views-checks`` and
``views-checks-bad`` pass. Two fail:

* ``checks``::

    FAIL  func: the log has no 'done' section, so the session did not finish

  r7's folder took its ``logs/`` from r6's folder at 03:48, while r6's own
  checks were writing ``constraints_func.log``; the copy was cut short and
  newer than its inputs, so make kept it. The check failed on it, as it
  must. The log was removed and ``make checks`` run alone in r7's folder
  (154.2 s): 0 failures in both parts.
* ``backend-checks``::

    FAIL  clock trunk on M6 and M7: 94.89% of 7912.3 um of clock trunk wire (189 nets) on M6 and M7, at least 95% needed
    FAIL  SS: core skew 89.6 ps exceeds 80 ps

  TT 71.5 ps and FF 61.8 ps pass; SLVT 1.50%; padded cells and reserved
  tracks pass. r6's final database had also missed the skew (85.9 ps at
  SS), which r6's records had not said. Against the tree stage's figures
  (74.9 ps, placement parasitics), the registers moved by -24 to +11 ps
  relative to the mean on the extracted database (``u_lane2.u_sampler``'s
  valid flops earliest, the path and sampler registers of lanes 0 to 2
  latest); the earliest register, ``u_lane0.u_column_capture.spare_data[108]``,
  is at 286.3 ps and the latest, ``u_lane3.u_column_response.retry_tag[1]``,
  at 375.9 ps. The cause is not traced.

Trial t23's figure of the trunk share matches ``backend-checks`` on the
final database. The picture ``doc/route.png`` is ``make route-picture`` on
r7's ``final_rules.json``.
