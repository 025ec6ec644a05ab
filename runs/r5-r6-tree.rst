Runs r5 and r6: a new machine, and the small gated trees rebuilt in clusters
==========================================================================

This session started on a new machine: the build folders of runs r1 to r4
were gone, so every stage was built again from synthesis.

* Run r5 is ``make groute-checks`` and then ``make route`` at 88afc8f (the
  flow of run r4, e24e6f8, with records only added) in an empty build
  folder, 8 threads, 14 for the detailed route.
* Run r6 is the same flow with the tree stage changed (8a52737, add7701,
  a24c302), in a second build folder whose stages up to placement are
  copies of r5's, which make reused by their content signatures.

Run r5: synthesis to global route
---------------------------------

=============== ========= ============
Stage           Time (s)  Peak memory
=============== ========= ============
synthesis       93.6      0.4 GB
floorplan       16.3      0.5 GB
macros          13.5      0.4 GB
pins            8.1       0.4 GB
grid            23.5      0.5 GB
scan            9.6       0.5 GB
placement       822.3     1.1 GB
clock tree      2,325.1   3.2 GB
global route    1,128.7   3.9 GB
=============== ========= ============

Every figure is run r4's (``runs/r3-eco.rst``): 80,057 placed cells; after
the tree SS setup +4.5 ps and hold +29.4 / +21.9 / +14.5 ps at SS / TT / FF,
registers 317.1 to 389.6 ps at SS (72.5 ps apart), 11,617 cells added;
global route without overflow (28.91% of resources), SS setup +19.3 ps and
hold +34.0 / +22.4 / +14.7 ps after repair. ``groute-checks``::

  trunk estimate at 9_groute: 94.14% on M6 and M7 (210 nets, 7786.1 um of guides on M6 and M7, 0.5 um below, 1126 pins at 0.43 um each)

Trial t14: where the trunk pins come from
-----------------------------------------

Trial t14 ran the tree stage's first part on r5's placement, through
``clock_tree_synthesis``, and counted the trunk nets (clock nets whose loads
are all tree cells), their pins, and the registers on each leaf net:

=================== =====
Registers on a leaf Leaves
=================== =====
4 to 7              106
8 to 11             149
12 to 15            41
16 to 27            8
32 to 35            358
=================== =====

1,084 trunk pins on 202 trunk nets (the stage's later steps bring them to
r4's 1,126 on 210). The builder's log shows why 296 leaves are small: it
clusters the sinks of a net only when the net has many of them. The nets of
``clk_regs`` (7,792 registers), the four samplers' stage clocks (about 820
each) and the packer's (261) were clustered in groups of up to 32; the nets
behind the clock gates of 64 to 150 registers (row capture, column capture,
column response, distributor, control) were not, and the builder split them
as H-trees until at most 15 sinks were left, in regions of 10 to 20 um a
side (``u_lane0.u_row_capture.head_clock``: 71 registers in 10.6 x 8.0 um,
leaves of about nine). Every leaf buffer's input is a trunk pin.

Trial t15: the small gated trees rebuilt
----------------------------------------

``flow/scripts/gated_leaves.tcl`` (8a52737) keeps the root buffer behind
each such gate, removes every tree cell below it (buffers and the builder's
dummy loads) and splits the registers into clusters of at most
``CTS_CLUSTER_SIZE`` (32) by bisection along the wider side, each with one
leaf buffer at its centre on the root's net. A tree is rebuilt only when all
its sinks are register clock pins, its leaves average fewer than 16
registers, and its registers lie within ``CTS_CLUSTER_DIAMETER_UM`` (70 um,
width plus height). On t14's tree:

* 20 trees rebuilt, 240 leaves to 78, 455 tree cells removed;
* trunk pins 1,084 to 890 (-194), trunk nets 202 to 186;
* clock slew at TT with the stage's wire estimate: 11 of the clock pins over
  60 ps before and after, worst 94.7 ps at
  ``u_lane0.u_path.write_pointer[3]/CLK``, outside the rebuilt trees.

At 0.43 um a pin, 890 pins would leave about 383 um below M6 against about
7,700 um on M6 and M7, a share of about 95.3%.

Run r6: the tree stage stopped twice
------------------------------------

The first tree stage with the rebuild (8a52737) stopped with signal 11 in
its first ``repair_design``, 33 minutes in::

  2# sta::dbNetwork::net(sta::Term const*) const
  3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
  4# rsz::RepairDesign::repairDriver(...)

The rebuild had destroyed each net with the tree cells still connected to
it. add7701 destroys the cells first; the stage stopped at the same place
again. Trials t16 and t17 read t14's tree from its database in a new
session, rebuilt the trees in both orders, and ran ``repair_design``, in
t17 after legalization and the built constraints as in the stage: neither
stopped. a24c302 therefore splits the tree stage in two sessions:

* ``tree.tcl`` repairs the test ports and ties, takes the macros' clock pins
  off the net, runs the tree builder and the rebuild, and writes
  ``8_tree.odb`` with ``reports/tree_cells.txt`` (the cell count before
  the tree and the macros' clock pins);
* ``cts.tcl`` goes on from ``8_tree.odb`` in a new session: balancing of the
  gated branches, macro clocks, leaves, the control tree, repair and the
  trunk rule, as before.

Which state of the single session the crash came from is not traced.

Run r6: tree stage and global route
-----------------------------------

``make groute-checks`` at a24c302 in r6's folder. The first session
(``tree``, 204.8 s, 2.1 GB) printed "gated trees rebuilt in clusters: 20,
240 leaves before and 78 after, 455 tree cells removed"; the second
(``cts``, 2,433.6 s, 3.2 GB) went through its first ``repair_design``.
After the tree, with r5's figures beside them:

============================== ================== ==================
Figure                         r6 (a24c302)       r5 (88afc8f)
============================== ================== ==================
SS setup after legalization    +2.9 ps            +4.5 ps
hold at SS / TT / FF           +29.4 / +22.0 /    +29.4 / +21.9 /
                               +14.7 ps           +14.5 ps
registers at SS                317.6 to 389.6 ps  317.1 to 389.6 ps
gated against partners, worst  39.7 ps            25.7 ps
mean offset
cells added by the stage       11,459             11,617
idle delay buffers removed     8                  3
============================== ================== ==================

``cts-checks`` on r6's tree: core skew 74.9 ps at SS over 13,979 registers,
macros 30.5 to 4.4 ps ahead of the register mean at SS (window 0 to 40),
SLVT share 1.25%, 0 failures.

Global route (1,505.3 s, 3.9 GB): no overflow (29.02% of resources). After repair SS
setup +5.9 ps and hold +28.3 / +22.0 / +14.9 ps at SS / TT / FF, 837 cells
added (r5: +19.3 ps; +34.0 / +22.4 / +14.7 ps; 551 cells). The worst setup
paths run from ``u_lane1.u_draw_state.u_macro/rdata_out[40]`` (21 paths to
``u_lane1.u_path.pending_data[*]`` at +5.9 ps, the rest from +22.1 ps).
``groute-checks``::

  trunk estimate at 9_groute: 95.04% on M6 and M7 (189 nets, 7600.3 um of guides on M6 and M7, 0.5 um below, 922 pins at 0.43 um each)

The estimate clears the bar by 0.04 points, at the 0.43 um a pin measured
on run x1; r2's trunk nets at the default rule took 0.40 um a pin, which
would give about 95.4%. Only the detailed route tells.

Run r5: detailed route, stopped after it had ended
---------------------------------------------------

r5's ``make route`` (14 threads) started at 23:00 beside r6's tree stage,
as a fall-back while r6 was judged. Its router ended clean in 89.1 minutes
at a peak of 16.6 GB (runs r1 and r2 took 2.9 and 2.6 hours at up to
35.7 GB, on the machine before this one):

===== ========== ===================
Pass  Minutes    Violations after it
===== ========== ===================
0     27.6       31,363
1     29.4       5,047
2     19.5       3,693
3     10.8       176
4     1.6        12
5     0.1        0
===== ========== ===================

When r6's global route met the trunk bar, r5's make was stopped to give the
machine to r6's detailed route. The router had finished and the stage was
in its post-processing; ``9_route.odb`` was not written. The log was read
only after the stop. r5 therefore has no routed database, and r6 is the run
that goes on.

Run r6: detailed route
----------------------

``make route`` at a24c302 in r6's folder, 14 threads, nothing beside it:
5,492.8 s, peak 17.0 GB, clean, 0 antenna violations.

===== ========== ===================
Pass  Minutes    Violations after it
===== ========== ===================
0     25.8       30,860
1     29.3       5,147
2     20.0       3,691
3     11.0       176
4     1.5        4
5     0.1        0
===== ========== ===================

Trunk share on the routed database
----------------------------------

``dump_rules.py`` was run on ``9_route.odb`` (trial t18, outside make, into
a folder of its own) and ``flow/checks/rules.py`` read it::

  FAIL  clock trunk on M6 and M7: 92.92% of 7716.4 um of clock trunk wire (189 nets) on M6 and M7, at least 95% needed
  pass  padded cells: 0 abutting pairs of padded cells, 0 padded cells closer than one site to another cell, 21669 padded cells
  pass  reserved tracks: 0 shapes on a reserved track (none); 583 of 583 tracks held on M6; 1164 of 1164 tracks held on M7; 178068 shapes on M6 and M7 looked at

The 922 pins of the 189 trunk nets carry 546.7 um of wire below M6,
0.59 um a pin, against the 0.43 um of run x1 that the estimate assumes
(M2 66.8 um, M3 94.9, M4 245.3, M5 139.7; M6 3,607.2, M7 3,562.5). No net
runs low over a distance: the worst, ``clknet_0_u_lane3.u_column_response.decide_clock``,
has 15.7 um below M6 on 17 pins, and the next ones 7 to 12 um on 10 to 16
pins. What grew is the drop at each pin, mostly on M4.

Every trunk net of r6 carries the trunk rule of cf7e19a (double spacing on
M6 and M7, the default below). r2's trunk nets without a rule took 0.40 um
a pin, its nets under the tree builder's rule (double spacing on every
layer) 0.72. That the rule's double spacing on M6 and M7 moves the via stack
of each pin aside on M4 and M5, as the builder's rule did on M1 to M5, is
inferred from these figures, not traced in the router. At 0.40 um a pin,
r6's 922 pins would give about 95.1%.

The rebuild of the small gated trees did what it was for: 922 trunk pins
against r5's 1,126. The share is still under the bar, because each pin now
costs more. The estimate's ``CTS_TRUNK_PIN_DROP_UM`` stays at 0.43 in this
commit: it is one of the tree stage's settings, and changing it would make
r6's stages stale while its sign-off runs.

Run r6: the ECO stage
---------------------

``make signoff SIGNOFF_FLAGS=--record`` at a24c302 in r6's folder, from a
working tree whose only changes were these records, started at 02:13 on
the routed database. ``eco_extract`` took 91.3 s, ``eco`` 526.3 s (6.6 GB).

On the extracted routed database, before the change:

* SS setup +11.9 ps; hold +6.7 / +7.8 / +1.7 ps at SS / TT / FF;
* 9 pins over their slew limit at some corner;
* 8 clock nets with a load over 56 ps of slew at TT.

The change: 35 instances new or resized. Five clock leaves were split into
7 copies, three clock drivers were sized up, and the slew repair sized one
driver up and buffered one (the summary does not name them).

``eco_route`` (1,618.1 s, 16.6 GB) routed the 73 nets in one round.
Violations after each pass: 559, 9, 5, 0; no DRT-1231, 0 antenna
violations. The further rounds of 7d8f687 were not needed, so they have
still not run with the router.

``eco_report`` after the change, on its own extraction:

* SS setup -14.2 ps (TNS -33.8 ps); TT +143.6 ps; FF +206.7 ps;
* hold +6.9 / +7.9 / +5.8 ps at SS / TT / FF;
* clock slew at TT: 0 of 15,093 clock pins over 60 ps, worst 57.6 ps;
* 31 pins over their slew limit at some corner.

The ECO stage thus closed the clock slew and FF hold margins, but it lost
26 ps of SS setup and added 22 slew misses. Trial t19 read ``final.odb``
with the SS view's SPEF. The worst path, ``u_lane1.u_path.stored[5]`` to
``u_lane1.u_row_stage.lookup_walker[62]``, runs through ``place10139``
(BUFx12, fanout 78, 75.0 fF) and takes 133.2 ps at its load ``_103651_``.
The 12 worst slew pins (320 to 324.7 ps against 320) are inputs of the
``_1037xx_`` gates on that buffer's net. The stage's summary does not say
which driver its slew repair sized or buffered, so it is not known whether
that net is one the ECO changed. This is the next thing to read.

The finish (50.9 s), ``eco_report`` (396.3 s) and the sign-off command
followed. The sign-off started at about 02:58 and was still running when
this record landed, inside the session's landing time. The stop ends it, so
r6 has no verdict and ``runs/signoff.csv`` is unchanged.
