Run i1: first full-size placement
=================================

The first run of the real RTL from synthesis to placement, at 1.0 ns in
``func`` at SS (LVT and SLVT SS Liberty, macros derated by 10%, 5% OCV on
cells and nets, 30 ps setup uncertainty). RTL at commit 9b5613a; flow
scripts as they stood at the start of the run (09:18), before the later
changes to synthesis, floorplan, power grid and placement that the next
run carries.

Synthesis
---------

=================== ========
Count               Cells
=================== ========
all cells           78,036
macros              24
flops               14,166
clock gates         29
logic               63,817
of which buffers    5,682
of which inverters  7,346
=================== ========

The plan expected about 45,000 cells at synthesis. Flops are close to the
plan (14,166 against 13,500), but logic is 1.7 times the plan's estimate.
The largest parts of a lane are the index multiply (about 4,500 cells), the
four hash rounds (about 2,300), the row stage (about 2,300) and each tag
pool (about 1,300). Many inverters come from mapping every flop to the
QN-only ``DFFHQNx1``, the flop that has a scan twin.

``TAGS`` stays at 128. At a read latency of 100 cycles a column tag is held
for about 113 cycles, so 64 tags would sustain only about 0.57 steps per
cycle per lane (about 2,260 per 1,000 cycles for four lanes), far below the
3,900 goal. Halving the tag pools would save only about 5,000 cells of the
78,000. The cell count is therefore an open item against the
specification's estimate of about 50,000 placed cells; the locked limit
(``cells = 100000``) holds.

Floorplan and placement
-----------------------

::

  die 298.080 x 149.040 um, core 297.000 x 147.960 um, 43944 um2, starting utilization 48.06%
  cells 10653.1 um2, scan flops +1032.7 um2, padding 632.0 um2 (21673 cells), macros 8803.5 um2

  standard cells 81453 (taps aside)
    buffer or inverter   16466
    logic                50787
    flop                 14166
    clock gate           29
    tap                  9948
  slvt share 0.3%
  cell area 12021.3 um2

  wns -0.0 ps
  tns -0.0 ps
  worst hold slack 11.0 ps (ideal clocks)

Before timing repair the worst setup slack was -136.5 ps (686 endpoints,
``u_lane3.u_queue.query_ready``). Repair with SLVT allowed reached 0 ps
with 0.3% SLVT cells.

============================================ ========= =======
Worst path group after placement              Slack     Paths
============================================ ========= =======
``u_lane3.u_path`` to ``u_lane3.u_row_stage``  -0.0 ps   34
``u_lane3.u_draw_state`` to row stage          0.3 ps    31
``u_core_control`` (seed) to sampler           0.3 ps    31
``u_lane1.u_draw_state`` to row stage          0.5 ps    40
``u_lane0.u_path`` to ``u_lane0.u_queue``      1.2 ps    1
multiply to column request                     2.2 ps    32
============================================ ========= =======

``signoff run signoff/rwe.toml --early build/i1/7_place.odb`` gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing (62,764 timed endpoints, 12 exceptions).

Run times on 8 threads: synthesis 143 s, floorplan to scan 94 s,
placement 2,151 s (most of it in setup repair of all endpoints), peak
memory 1.1 GB.

The project's checks were run afterwards on this database with the flow
of commit 108aaac (``make checks``, the two databases taken as built):
the floorplan and scan check gave 0 failures and 12,045 passes (outline,
starting utilization, pin sides and pitches, macro lanes, orientation and
keep-outs, feedthrough columns, reserved tracks, padding, 16 scan chains
balanced, signal layers), and the constraint check found no unconstrained
endpoint, unmatched constraint, illegal macro or unconnected supply pin in
either mode.

Not checked in this run: hold with a built clock tree, and anything after
placement.
