Run r1: the release run of 1.0
==============================

Run r1 is one ``make signoff`` from an empty build folder on a new machine:
every stage from synthesis to the routed database, the ECO stage, the
finish, the views and the own checks, beside ``signoff run
signoff/rwe.toml`` in full. RTL at 9b5613a. Command::

  make signoff SIGNOFF_FLAGS="--record"

make started at commit 0f3f2a6. Two commits landed while the early stages
ran, before make reached the stages that read their files: 544e749 changed
``flow/scripts/eco_route.sh`` (the fall-back when no try of the ECO's route
finishes) and added the own check ``eco-checks``, which the own checks' make
reads when it starts; 4cce4c6 changed documents only. Every script that r1
ran is that of 544e749, and no stage was reused from an earlier run.

Stages through global route
---------------------------

8 threads, one OpenROAD or Yosys session a stage:

=============== ========= ============
Stage           Time (s)  Peak memory
=============== ========= ============
synthesis       103.5     0.4 GB
floorplan       14.6      0.5 GB
macros          13.9      0.4 GB
pins            11.3      0.4 GB
grid            30.7      0.5 GB
scan            11.1      0.5 GB
placement       792.5     1.1 GB
clock tree      2,512.8   3.2 GB
global route    1,102.4   3.9 GB
=============== ========= ============

The floorplan gives a die of 297.984 x 149.040 um and a core of 296.904 x
147.960 um (43,930 um2) at a starting utilization of 48.08%. Synthesis gives
78,012 standard cells (14,166 flops, 29 clock gates, 5,682 buffers, which
placement removes); placement 80,057 (taps aside), the tree stage 91,667 and
global route 92,252.

Every figure of the tree stage and of global route equals that of run y4
(e796052, ``runs/y2-closure.rst``), which ran the same scripts: SS setup
+5.0 ps and hold +29.4 / +21.9 / +14.5 ps at SS / TT / FF after the tree;
registers 317.1 to 389.6 ps at SS (72.5 ps apart) in the tree stage's own
report, every macro 5.6 to 33.1 ps ahead of the register mean; global route
without overflow (28.70% of resources), SS setup +23.3 ps and hold +33.4 /
+21.6 / +14.8 ps after repair, 585 cells added.

Trunk pins by kind
------------------

``8_cts.odb`` of r1, read by a one-off script outside the flow (the tracing
of ``flow/scripts/dump_rules.py``): 210 trunk nets with 916 load pins, 1,126
pins with their drivers. The gated groups hold 477 of the loads. Of the
ungated loads, 343 are the tree builder's buffers (244 of them leaf buffers),
29 the clock gates, 24 the macros' clock buffers, 16 the root's delay
buffers, 11 the control tree's chain, and 16 dummy loads. The tree builder
inserted 365 dummy loads in all, but only 22 stand on trunk nets; the rest
are on leaf nets, which the rule does not count, so leaving dummy loads out
would lift the estimate by about one point only.

Detailed route
--------------

14 threads, 10,609 s for the stage, peak 35.7 GB, nothing else running
beside it. No violation after the seventh pass:

===== ========== ============
Pass  Minutes    Violations
===== ========== ============
0     50.6       30,338
1     56.9       5,373
2     35.9       3,819
3     21.5       223
4     3.6        16
5     0.6        5
6     0.6        5
7     2.7        0
===== ========== ============

Against x1 (``runs/x1-signoff.rst``: 29,030 after pass 0, 135 after pass 3,
8,334 s), r1's passes 0 to 3 took 55 minutes more. ``check_antennas``: 0
violations. Wire: 913,316 um, of which M2 151,540, M3 328,232, M4 194,312,
M5 127,480, M6 96,839 and M7 14,911 um; 1,033,327 vias.

ECO stage
---------

``eco_extract`` extracted the routed database (75.9 s), and ``eco`` timed it
on those parasitics at every corner (479.5 s, 6.6 GB). Before the change:

====== =========== ============ ==================================
Corner Setup (ps)  Hold (ps)    Note
====== =========== ============ ==================================
SS     +10.9       +13.4
TT     +153.4      +8.7
FF     +218.3      -0.6         one endpoint, -0.6 ps in all
====== =========== ============ ==================================

It counted 306 pins over their slew limit at some corner, behind only three
drivers; four rounds of sizing took each of them up one step and buffered
two, without clearing the misses. Setup and hold repair followed: 16
instances new or resized, 14 cells more; 15 of the 29 nets whose pins
changed lost their wires, and 28 unrouted nets got guides.

``eco_route`` was stopped by hand 873.8 s in. Its router had spent about 6
minutes on pin access and 8 minutes on the first fifth of its first pass
(0 violations so far, 32.8 GB), so that pass alone would have taken about
40 minutes, as in run e1, and the sign-off would not have ended inside the
session. ``eco_route.sh`` then fell back as it is written to: it wrote
``reports/eco_route_failed.txt`` ("try 1 stopped (status 143) without
DRT-1231") and copied ``9_route.odb`` to ``10_eco.odb``, so the finish and
the sign-off read the routed database without the ECO's 16 changes. The
own check ``eco-checks`` fails on that, and stands in ``signoff/pending``.
The ECO's route has still not been run to its end on a routed database.

Finish and sign-off
-------------------

The finish stage (fill, DEF, GDS and picture) took 55.6 s. ``eco_report``
timed the final database on new extraction, with the figures of the table
above (the database is the routed one) and 306 pins over their slew limit at
some corner. ``signoff run signoff/rwe.toml`` started at 00:05 beside the
own checks.

Items as they ended (the full verdict follows the timing tables):

=========== ======= ========================================================
Check       Result  Tool's figure or reason
=========== ======= ========================================================
lock, size, pass    also placement, lvs, grid, macros, parasitics, corners,
design,             gatesim (24 of 24), power, mutants, drc (90 of 450
bench,              windows, as drawn by the tool)
crossings,
coverage
slack       FAIL    hold/func/FF and hold/shift/FF: -0.587 ps, 1 of 30,066
                    endpoints, u_lane1.u_row_capture.head_data[62]/QN to
                    u_lane1.u_row_response.entry[62]/D; the other five
                    failing items are x1's pending rows, under which nothing
                    fails any more ("remove the row")
ir          FAIL    only x1's two pending rows ("remove the row"): drop
                    VDD 1.02% (7.12 mV), VSS 0.97% (6.78 mV), both under 2%
structure   FAIL    a loop (_076323_, place6575) and a net with drivers that
                    can fight (m_path_tkeep[8])
equiv       FAIL    8 of 1,300 outputs differ from the synthesized netlist
                    (m_path_tkeep[8] to [15]); loops through m_path_tkeep[8]
                    and net16835 only in the final netlist
rtl         FAIL    the same 8 outputs and loops; 22 of 14,187 registers'
                    next states differ or are undecided
                    (u_lane0.u_count.live, u_lane2.u_count.live,
                    u_counters.walk_done_pulse[1] and [3] among them)
=========== ======= ========================================================

Signoff's timing, worst slack by mode and corner (ps):

======= ====== =========== ============
Mode    Corner Setup       Hold
======= ====== =========== ============
func    SS     +10.9       +13.3
func    TT     +153.7      +8.7
func    FF     +218.5      -0.6
shift   SS     +4,799.3    +13.3
shift   TT     +4,846.7    +8.7
shift   FF     +4,874.6    -0.6
======= ====== =========== ============

Against x1: setup at SS went from -16.1 to +10.9 ps, hold at SS and TT from
-6.8 and -3.2 to +13.3 and +8.7 ps, hold at FF from -5.2 ps (77 endpoints)
to -0.6 ps (one endpoint), and the static drop from 3.43% / 2.19% to 1.02% /
0.97%.

Causes found in r1's reports, and their fixes (committed after r1, not yet
run):

* The netlist fault. ``final.odb`` holds a net named ``m_path_tkeep[8]``
  that is not the port's net: the inverter ``_076323_`` drives it into
  ``place6575``, whose output feeds the output buffers of
  ``m_path_tkeep[8]`` to ``[15]``, and the port itself is on the net
  ``m_path_tkeep[8]16838``. The layout is right (lvs passes), but
  ``write_verilog`` writes the first net under the port's name, which joins
  the two: a second driver on the port and a loop through it. Placement made
  it: its buffer removal merged the nets of the eight equal outputs, and
  ``buffer_ports`` gave each port a new net and left the merged one under
  the first port's name (``7_place.odb`` also had ``scan_out[0]`` on a tie
  net; ``6_scan.odb`` had none). x1 kept the synthesis buffers and passed.
  Fix: ``rename_port_named_nets`` (``flow/scripts/load.tcl``) after
  ``buffer_ports`` and again at the finish; on r1's ``7_place.odb`` it
  renames the two nets, and the netlist then writes them apart. The 22
  register differences of ``rtl`` were not traced: the cones of the named
  registers do not read the looped nets, and ``equiv`` matched every
  register of the final netlist with the synthesized one. They stand as a
  listed miss until a run with the fix shows whether they remain.
* The slew misses. All 306 pins lie in the cone of ``test_mode``'s inverter
  ``_091016_`` (INVx1, 282 loads; 5.7 ns at its loads) and of two NAND gates
  behind it. Case analysis holds ``test_mode`` in both modes, so no repair
  saw the net, and since placement removes the synthesis buffers nothing
  buffered it. Fix: the tree stage frees ``test_mode`` with ``scan_en`` for
  its ``repair_design``; a trial of that step on r1's placement buffered the
  inverter's net down to one load (506 buffers on the two ports' nets).
* The FF hold miss. Global route left +14.8 ps at FF and extraction -0.6 ps;
  r1 lost 20.1, 12.9 and 15.4 ps at SS, TT and FF on the way. Fix: the
  global-route repair aims 20 ps above (``GRT_HOLD_MARGIN_PS``), the tree
  stage still 15. The ECO stage, had its route run to the end, would have
  repaired this endpoint with a margin of 5 ps.

Own checks
----------

Run by ``make own-checks`` beside the sign-off. As they stood when this part
was written:

* ``checks``: pass (floorplan, scan, both modes' constraints).
* ``backend-checks``: FAIL on two figures. Trunk share 90.99% of 7,989.1 um
  of clock trunk wire on 210 nets, against 95% (x1: 85.84% of 13,352 um; the
  estimate at global route was 92.46%). Core skew at SS 86.6 ps over 13,979
  registers (297.4 ps at u_lane3.u_column_capture.spare_data[98] to 383.9 ps
  at u_lane3.u_column_response.retry_tag[2], mean 330.8 ps), against 80; at
  TT 70.8 ps and at FF 63.6 ps, the same register latest at every corner.
  The tree stage had estimated 72.5 ps at SS. Only two registers lie above
  368.3 ps: u_lane3.u_column_response.retry_tag[1] and [2], both at 383.9
  ps. They are loads of the leaf clkbuf_leaf_169_clk_regs (BUFx8, 32 loads)
  and sit about 30 um west of it, at the far end of its net; without them
  the registers span 297.4 to 368.3 ps (70.9 ps). The tree stage times
  clock wires with M5's resistance, and a leaf net is routed on M2 to M4,
  so the far loads of a wide leaf come out later than it estimated. Passed: no padded cells abutting (21,669 padded cells), no shape
  on any of the 583 reserved M6 and 1,164 reserved M7 tracks (177,770 shapes
  read), SLVT 1.64% (1,512 of 92,252 cells), every macro 4.3 to 34.0 ps
  ahead of the register mean at every corner (window -40 to 0 ps).

A fault of this run's own making: ``flow/scripts/load.tcl`` was edited in
the checkout while the own checks ran and restored from a stash four
minutes later. The rules of the ECO's extraction, the views and the timing
reports depend on the common scripts by date, not by content, so make rebuilt
``9_route.spef``, then the ECO's repair (its signature reads that SPEF, whose
header carries a date) and the views; the repair gave a database on which
the ECO route's signature was unchanged, so nothing after it was rebuilt,
and the sign-off reads ``final.odb``, ``final.gds`` and the synthesized
netlist, none of which changed. Those date-based rules break the project's
rule that a stage is redone when its inputs' content changes; they are
listed to be moved to content signatures.

The remaining own checks: ``backend-checks-bad`` pass (every check failed on
its faulty input, the ECO check on three report sets among them),
``views-checks`` and ``views-checks-bad`` pass, ``eco-checks`` FAIL (the
fall-back above), ``sim-checks`` FAIL: ``scan-sim`` could not compile the
netlist ("uwire m_path_tkeep must have a single driver, found (2)", the
port-net fault), and make stopped there, so ``reset-sim``,
``feedthrough-sim`` and ``loop-latency`` did not run on r1.
``sim-checks-bad`` FAIL: ``sim_faults.py`` found no buffer driving
``scan_out[0]``, which the netlist reached through an ``assign`` (four
ports did).

A trial on r1's final database (not a run of the flow): the nets were
renamed as ``rename_port_named_nets`` now does (five nets: the net under
``m_path_tkeep[8]``'s name, and four port nets that take their port's
name), and the netlist written from it has no ``assign`` and drives
``m_path_tkeep[8]`` from its output buffer alone. On that netlist
``scan-sim`` passed (16 chains, 14,162 flops, 1,046 shift cycles),
``feedthrough-sim`` passed (2 cycles on all 576 bits, RTL and netlist),
and ``sim_faults.py`` wrote its faulty inputs. The sign-off command was not
run on it.

Verdict
-------

The sign-off ran 6,285 s with 8 jobs; its SDC audits of both modes at SS
took about 85 minutes of it. The tool's last lines::

  FAIL  clocks       14 of 16 items passed, 5678 s
          fail slew/func/TT: 79.392 ps (at most 60), u_lane3.u_column_response.retry_tag[2]/CLK; 42 of 14169 pins over
          fail slew/shift/TT: 79.392 ps (at most 60), u_lane3.u_column_response.retry_tag[2]/CLK; 42 of 14169 pins over
  PASS  sdc          21 of 21 items passed, 5683 s
  PASS  routing      6 of 6 items passed, 6285 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rwe (not signed off): 21 passed; failed: equiv, rtl, structure, ir, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` is open, not failed: its 306 slew pins fell under x1's
pending slew rows. ``ir`` failed only on x1's two pending rows, under which
nothing failed any more. Also passed: exceptions, constrained, sdc and
routing. ``record`` wrote 24 figures to ``runs/signoff.csv``: among them
power 208.53 mW at TT on the bench's workload (x1 216.65), 4,000 and 3,969
steps per 1,000 cycles without and with the cache, loop latency 6 cycles,
78,012 cells at synthesis, die 44,411.5 um2, cell area 13,410.9 um2 and
910,730 um of wire.

The clock slew miss is at the same leaf as the SS skew miss: 42 pins of the
leaf clkbuf_leaf_169_clk_regs (BUFx8, 32 loads over about 30 um) see more
than 60 ps at TT. Whether the tree stage's leaf step sized this buffer down
to move it into its band was not read; the stage's report does not name the
leaves it resized.

make ended with status 1: its own-check step also found ``sim-checks`` and
``sim-checks-bad`` failed without a row in ``signoff/pending``; both are
listed now.

After the verdict, ``make place`` at 41a1f5e in a scratch build folder ran
synthesis to placement with the renaming in place: placement renamed four
nets (``m_path_tkeep[8]`` and ``scan_out[0]`` to ``*_internal``, and the two
ports' own nets to the ports' names) and gave the same figures as r1's
placement (80,057 cells, setup -0.0 ps, hold +11.0 ps with ideal clocks).
No later stage was run on it.
