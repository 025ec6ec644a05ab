Run r2: the fixes of r1 through detailed route and the ECO stage
==================================================================

Run r2 is ``make signoff`` in the build folder of run r1, so that each stage
whose inputs' content is unchanged is reused and every other stage is built
again. RTL at 9b5613a. Command::

  make signoff SIGNOFF_FLAGS="--record"

It builds the fixes that r1's reports called for (``runs/r1-release.rst``):
the port nets renamed after ``buffer_ports`` and at the finish (9ef3b1b,
7fc3d3e), the tree stage's ``repair_design`` with ``test_mode`` free
(bdd5c23), and the ECO stage's clock leaf split (9a14c4a, below).

make first started at commit 88eca0c. Synthesis was reused (its signature
was unchanged); floorplan to global route were built again, since the port
net renaming changed ``flow/scripts/load.tcl``. While the tree stage ran,
9a14c4a landed, which changes only ``flow/scripts/eco.tcl`` and
``flow/scripts/eco_route.sh``; no stage reads them before the ECO stage,
and the ECO stage's signature reads their content.

Global route with a hold margin of 20 ps (31f0ff6) found 3,814 endpoints
under it, against 398 in r1 at 15 ps, and its hold repair had not ended
after 30 minutes. make was stopped there, the margin set back to 15
(a066307), and make started again at a066307: synthesis to the tree stage
were reused by their signatures, and global route ran again.

Stages through global route
---------------------------

8 threads, one OpenROAD or Yosys session a stage:

=============== ========= ============
Stage           Time (s)  Peak memory
=============== ========= ============
synthesis       reused (r1: 103.5 s)
floorplan       12.3      0.5 GB
macros          8.8       0.4 GB
pins            7.1       0.4 GB
grid            20.1      0.5 GB
scan            11.6      0.5 GB
placement       799.2     1.1 GB
clock tree      2,792.8   3.1 GB
global route    1,133.7   3.9 GB
=============== ========= ============

Placement gives r1's figures (80,057 cells; the renaming changed four net
names). The tree stage's ``repair_design``, now with ``test_mode`` free as
well as ``scan_en``, inserted 567 buffers (r1: 556), and every other figure
of the stage is r1's: SS setup +4.5 ps and hold +29.4 / +21.9 / +14.5 ps at
SS / TT / FF after legalization, registers 317.1 to 389.6 ps at SS (72.5 ps
apart) in the stage's own report, 11,617 cells added (r1 11,610).

Global route: no overflow (28.67% of resources); after repair SS setup
+12.4 ps, hold +32.6 / +21.6 / +15.0 ps at SS / TT / FF; 434 endpoints
under the hold margin of 15 ps got 391 hold buffers; 592 cells added, 92,266
standard cells (taps aside). r1 had SS setup +23.3 ps, 398 endpoints and
286 hold buffers.

Detailed route
--------------

14 threads. The first start, at 04:59, was killed by the kernel's
out-of-memory killer 47 minutes in (pass 1 had just begun, at 30.4 GB):
beside it, a dry run (``make -n signoff``) in a scratch worktree ran the
recipe of ``signoff``, because make runs a recipe line that holds
``$(MAKE)`` even under ``-n``, and that line also starts the sign-off
command, whose compilers took the rest of the memory. make was started
again at 06:19 with nothing beside it; global route and everything before
it were reused by their signatures. Pass 0 of the first start had ended
at 30,074 violations after 47 minutes (r1: 30,338 after 50.6 minutes).

The second start took 9,465.9 s at up to 35.6 GB and left no violation
after pass 7 (passes 0 to 7: 30,074, 5,168, 3,944, 159, 8, 3, 3, 0; r1
30,338 to 0 in 10,609 s), with 0 antenna violations.

ECO stage on r2
---------------

``eco_extract`` (81.9 s) and ``eco`` (469.4 s, 6.6 GB) ran at a066307's
scripts, which hold 9a14c4a's ECO stage. Before the change, on the extracted
wires:

====== =========== ============ ==================================
Corner Setup (ps)  Hold (ps)    Note
====== =========== ============ ==================================
SS     +15.6       +12.7
TT     +137.8      +6.6
FF     +202.8      -4.2         -9.9 ps in all
====== =========== ============ ==================================

No pin is over its slew limit at any corner (r1: 306 behind
``test_mode``'s inverter), so the tree stage's repair with ``test_mode``
free closed that miss at its cause. Ten clock nets have a load over 56 ps
at TT; the worst are ``clknet_leaf_70_clk_regs`` at 89.2 ps,
``delaynet_4_clk`` 74.5, ``clknet_leaf_184_clk_regs`` 69.4 and
``clknet_leaf_169_clk_regs`` 63.6 ps. The stage made the same 11 copies on
the same 7 leaves as trial t5 on r1, and sized up three drivers
(``delaybuf_4_clk`` and ``clkbuf_0_u_lane3.u_column_response.decide_clock``
BUFx16f to BUFx24, ``clkbuf_leaf_6_u_lane0.u_sampler.stage_clock`` BUFx8 to
BUFx10, a leaf in one group); in all 53 instances new or resized, 109 nets
to route. Its route (``eco_route``) started at 09:07 and was stopped
with make a minute later, since it takes about 45 minutes and the
session's landing time had passed; nothing after it ran.

ECO stage: the clock leaf split, tried on r1's routed database
--------------------------------------------------------------

r1 signed off with 42 clock pins over the 60 ps clock slew at TT (79.4 ps
at u_lane3.u_column_response.retry_tag[2]/CLK). Read on r1's routed
database with its extracted parasitics at TT (``report_slews``, the figure
at that pin is signoff's to 0.01 ps), 43 pins are over 60 ps on six clock
nets, and 9 nets have a load over 56 ps:

================================================ ======== ===============================================
Net                                              Worst    Loads along the longer side of their box (um)
================================================ ======== ===============================================
clknet_leaf_169_clk_regs (BUFx8 at x 289.1)      79.4 ps  2 at x 259.1, then 30 from 285.7 to 296.0
clknet_leaf_70_clk_regs (BUFx8 at x 115.5)       77.0 ps  x 22.4; 90.6 to 95.1; 115.6 to 138.5; 148.4
delaynet_4_clk (BUFx16f, trunk, 3 buffers)       76.8 ps  across the die (a net of the trunk)
clknet_leaf_184_clk_regs (BUFx8 at x 217.7)      68.4 ps  11 from x 186.0 to 191.0, 21 from 229.9 to 235.9
clknet_leaf_12_u_lane3.u_sampler.stage_clock     66.4 ps  11 from y 59.8 to 64.9, 22 from 75.2 to 87.9
clknet_leaf_7_u_packer.skid_clock                66.2 ps  27 from x 123.1 to 126.7, 5 from 173.7 to 178.1
clknet_leaf_65_clk_regs                          57.2 ps  three groups, 28 and 10 um apart
clknet_leaf_53_clk_regs                          56.6 ps  three groups, 32 and 15 um apart
macro_clock_13                                   56.1 ps  2 loads
================================================ ======== ===============================================

Each leaf holds groups of loads that macros set apart: the tree stage
clusters leaves up to 70 um across (``CTS_CLUSTER_DIAMETER_UM``), and the
worst leaf's two far loads stand west of u_lane3.u_draw_state's macro, the
other 30 east of u_lane3.u_walker_state's, so its wire (102.6 um, for a box
of 41.5 um half-perimeter) runs around both. The same two loads were the
latest registers of r1's SS core skew (383.9 ps).

``flow/scripts/eco.tcl`` (9a14c4a) now cuts such a leaf into the groups of
its loads that stand more than 8 um apart along the longer side of their
box; the group nearest the buffer stays, and each other group gets a copy
of the buffer on the same input net, placed at the group's load nearest the
centre of the group's box. A net of the trunk, and a leaf in one group,
gets a stronger driver instead. On r1's routed database (outside make, the
stage's script as landed) it made 11 copies on 7 leaves and sized up
``delaybuf_4_clk`` (BUFx16f to BUFx24) and ``macro_clock_buffer_13`` (BUFx8
to BUFx10); legalization left each copy within about 0.6 um of its spot.
The leaves' new clock arrivals, timed without wires on the new nets, called
for 46 hold buffers at 47 endpoints (margin 5 ps); setup repair found no
violation. The stage ended with 63 instances new or resized and 125 nets to
route. Its route was not tried on r1: it needs the machine's memory, which r2's
detailed route held.

An earlier form of the split, which also cut the trunk net
``delaynet_4_clk``, crashed OpenROAD in ``global_route -end_incremental``
(signal 11 in ``dbBlockCallBackObj::removeOwner``); its cause was not
traced, and the landed form, which leaves trunk nets whole, ran through. The stage therefore
runs in a child session; when that stops, ``10_eco_place.odb`` is the
routed database unchanged, ``reports/eco_failed.txt`` says why, and
``eco_route.sh`` falls back, so that ``eco-checks`` fails and the sign-off
still reads a routed design. Seen once on a bad input: on a scratch folder
whose ``9_route.odb`` is not a database, the stage wrote
``eco_failed.txt`` ("child process exited abnormally") and
``eco_route.sh`` fell back with status 0.

Port-net fault: the sign-off's logic checks on r1's renamed database
--------------------------------------------------------------------

``signoff run signoff/rwe.toml --only rtl`` and ``--only structure,equiv``
(outside make, each with its own ``--out``) on r1's ``final.odb`` with its
port nets renamed as ``rename_port_named_nets`` now does (five nets), with
r1's synthesized netlist:

* ``rtl``: every item passed, the 22 registers of r1 among them; 4 of
  46,663 compare points rest on 20,000 random cycles
  (u_laneN.u_column_response.retry_state[22]), as the tool notes. 511 s.
* ``structure`` (61 s) and ``equiv`` (110 s): every item passed.

The only failures were the seven pending rows of the fault ("nothing fails
under the pending row"), which a066307 removes. So r1's register
differences came from the looped netlist, and the renaming clears all
three checks on r1's layout.

Clock trunk share: where the wire below M6 lies
-----------------------------------------------

Read from r1's ``final_rules.json`` (outside make): 720.0 um of the
7,989.1 um of trunk wire lies below M6 (M2 92.7, M3 162.8, M4 253.6, M5
210.9 um). One net, ``delaynet_4_clk``, holds 137.7 um of it (M4 53.3 and
M5 84.2 um, of 242.4 um): it is the only trunk net that global route guided
on M4 and M5, and it does so again in r2 (``9_groute.odb``: M4 107.2 and
M5 134.5 um of guides). The other 209 nets hold 582 um below M6, 0.52 um
a pin, in the pin drops. With that one net on M6 and M7 the share would be
about 92.6%; the 95% bar needs the pin drops cut by about a third as well.
It is low from the first global route on: a session that read r2's
``8_cts.odb`` with the stage's layer ranges and SDC and ran only
``global_route`` (1 thread, outside make) gave it the same guides (M4
107.2, M5 134.5, M6 and M7 12.0 um each), while the router counted 896
clock nets. The net is a clock net, has no non-default rule, and drives
only buffers (``delaybuf_2_clk``, ``clkbuf_leaf_3_clk``,
``clkbuf_leaf_1_clk``, over 95 by 130 um); why the router takes it below
its clock layer range is not traced.

What limits the share: the pin drops alone, at 0.52 um a pin over r1's
1,126 trunk pins, are 7.3% of r1's 7,989.1 um of trunk wire, so with every
net routed on M6 and M7 between its pins the share would still be about
92.7%. The 95% bar needs about 1.5 times the trunk wire per trunk pin, or
fewer pins for the same wire: fewer and longer trunk nets, as issue 9
asks, most of all in the 29 gated groups, which hold 477 of the 916 load
pins. That is a change of the tree stage, for a later run.

ECO report: clock slew after the change
---------------------------------------

The ECO stage's report (``eco_report.tcl``, 6f67afc)
now writes the clock slew at TT after the change, read as ``eco.tcl`` reads
it (``flow/scripts/clock_slew.tcl``), and ``eco-checks`` prints it and
fails when the line is missing (a fourth faulty report set in
``backend-checks-bad``). On r1's routed database, with TT alone loaded
(outside make): "clock slew at TT: 43 of 15468 clock pins over 60 ps, worst
79.4 ps at u_lane3.u_column_response.retry_tag[2]/CLK", the pin and figure
of r1's ``clocks`` miss (the sign-off counts 42 of its 14,169 register clock
pins). The check passed a report set with the line and failed each of the
four faulty sets.

Rules by content
----------------

462e71d makes the rules without a signature (the ECO's extraction and
report, the timing and rule reports, the views, the placement checks, the
drop estimate and the picture) name their source files by a content stamp
under ``build/rwe/stamp/``, which is rewritten only when the file's hash
changes. Tried in a scratch build folder on r2's placement with
``make checks``: a second make, and one after touching ``dump.tcl``, ran no
stage; a changed ``dump.tcl`` ran both dumps again, and so did restoring it.
``make ci-flow`` (placement and its checks, the part of CI that the change
touches) from an empty build folder at 4caa681 with one thread: every stage
ran and both checks passed (floorplan and scan 12,045 passes, constraints
0 failures); placement took 1,026.8 s and gave r2's cell counts and
timing; a second ``make ci-flow`` ran no stage.
r2's own make started before this change and runs the date-based rules; the
first make after it rebuilds each such rule once, since no stamp exists
yet, and with it the ECO stage (the extraction's SPEF carries its date).

ECO route, finish, views and own checks (468c9a3)
-------------------------------------------------

``make eco finish`` at 468c9a3 in the same folder. The content stamps were
new, so the extraction ran again (62.1 s) and with it the ECO stage (385.7
s, 6.6 GB), which made the same change as before: 53 instances new or
resized, 109 nets to route, 59 of them with their wires taken up, 20 new
nets given a guide over their pins.

Its route (``eco_route.sh``, 14 threads, up to 34.8 GB) did not end:

* try 1: pass 0 of the router left 801 violations (31.8 minutes), pass 1
  250; in pass 2 the router stopped with DRT-1231 (no access point) on
  ``u_lane3.u_row_request.req_addr[29]/SE``, a scan-enable pin on a net the
  change did not touch;
* try 2, with that net's wires taken up as well: 802 and 250 violations,
  then DRT-1231 in pass 2 on ``u_axil_slave.write_address[5]/SE``;
* try 3 was stopped by hand 19 minutes in, at 12:15, because a third full
  try and the sign-off would not both have ended inside the session.

The stage fell back to the routed database (``reports/eco_route_failed.txt``),
so r2's final database is ``9_route.odb`` without the ECO's change, and
``eco-checks`` fails. The cause of the 802 violations in pass 0 is not
traced: on r1's database an ECO of 16 instances had 0 violations at 20% of
pass 0. The violation report of pass 0 (a trial that routes one pass with
``-output_drc``) is the next step; it needs the machine's memory alone.

The ECO report on the fallback (414.2 s): SS setup +15.6 ps, hold +12.7 /
+6.6 / -4.2 ps at SS / TT / FF (-9.9 ps in all), 0 pins over their slew
limit, and "clock slew at TT: 49 of 15468 clock pins over 60 ps, worst
89.2 ps at u_lane0.u_path.write_pointer[3]/CLK". The finish took 52.9 s.

Sign-off of r2
--------------

``make signoff SIGNOFF_FLAGS="--record"`` at 468c9a3 with ``signoff/pending``
set to r2's misses (12:24 to 14:35; the views and own checks beside it).
Verdict line::

  SIGNOFF OPEN rwe (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that r1 failed on the port-net fault now passes: ``structure``,
``equiv``, ``rtl`` (7 of 7 items, 2,126 s; 4 of 46,663 compare points rest
on 20,000 random cycles, as the tool notes), and ``electrical``. ``ir``:
VDD 1.01% (7.09 mV), VSS 0.97% (6.78 mV). Open, both in
``signoff/pending``:

* ``slack``: hold/func/FF and hold/shift/FF -4.2 ps,
  u_lane1.u_row_capture.head_data[62]/QN to u_lane1.u_row_response.entry[62]/D,
  4 of 30,066 endpoints, -9.9 ps in all. SS setup +15.6 ps.
* ``clocks``: slew/func/TT and slew/shift/TT 89.2 ps at
  u_lane0.u_path.write_pointer[3]/CLK, 47 of 14,169 pins over 60 ps.

Both are what the ECO stage's change repairs; its route is what failed.

Own checks (``build/rwe/reports/own_checks.txt``): ``checks``,
``backend-checks-bad``, ``sim-checks`` (16 chains, 14,162 flops, 1,046
shift cycles; reset 27 outputs defined; feedthrough 2 cycles on all 576
bits; loop latency 6 cycles), ``sim-checks-bad``, ``views-checks`` and
``views-checks-bad`` pass; ``backend-checks`` fails (trunk share 89.83% of
8,006.0 um in 210 nets, against 95%; core skew at SS 84.6 ps against 80, TT
69.5 and FF 61.8 ps; padding, reserved tracks and SLVT 1.72% pass) and
``eco-checks`` fails (the fallback). ``runs/signoff.csv`` is written by
this run's ``--record``.

Trial t7: short trunk levels removed at the tree stage
------------------------------------------------------

In a scratch worktree and build folder, from r2's ``7_place.odb``, 4
threads: right after ``clock_tree_synthesis``, every tree buffer whose
output net drives only buffers and spans less than 10 um (half-perimeter)
was removed and its loads joined its input net. The stage printed "trunk
before collapse: 170 nets, 887 pins, 4675.8 um of half-perimeter" and
"after collapse: 18 buffers removed; 152 nets, 851 pins". 36 pins at about
0.5 um each is under half a point of share, so that is not the lever; most
of the 1,126 routed trunk pins of r1 come after the tree builder (delay and
macro buffers, the gated groups' roots). The trial was stopped after the
gated branches had been hung again, to leave the cores to the sign-off;
the change is not landed.

Where r2 stands
---------------

r2 is signed off OPEN, not PASS: slack (FF hold, -4.2 ps) and clocks (TT
clock slew, 89.2 ps) are open, and both wait for an ECO route that ends.
The own checks ``backend-checks`` (trunk share, SS core skew) and
``eco-checks`` fail. Next: read pass 0's violations of the ECO route on
r2's ``10_eco_place.odb``, and change the tree stage for the trunk share
and for leaves that macros set apart, so that the clock slew is met before
routing rather than by the ECO.
