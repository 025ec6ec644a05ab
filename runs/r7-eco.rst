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
