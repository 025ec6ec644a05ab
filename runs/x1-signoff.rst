Run x1: detailed route and the first full sign-off verdict
==========================================================

Run x1 continues ``runs/p1-signoff.rst``: p1's synthesis to placement
(61ff020), and the clock tree and global route of f3e2410 (hold repair with
the kit's delay cells). Detailed route, fill, GDS and the sign-off run
followed at e435e38, which stops the router after ten passes. Before the
route, the stage signatures of x1's synthesis to global route were
recomputed at e435e38 in a scratch folder and equal those stored with the
stages, so ``make`` reused them rather than rebuilding; x1 holds what one
``make signoff`` from a clean checkout at e435e38 builds. RTL at 9b5613a.
Command::

  make BUILD_DIR=build/x1 signoff SIGNOFF_FLAGS="--record -D build=build/x1"

Detailed route
--------------

14 threads, 8,334 s for the stage, peak 34.7 GB. No violation after the
seventh pass, so the router ended there:

===== ========== ============
Pass  Minutes    Violations
===== ========== ============
0     35         29,030
1     48         4,078
2     32         2,774
3     15         135
4     2          15
5     1          2
6     1          2
7     1          0
===== ========== ============

Against p1 (``runs/p1-signoff.rst``), which had 32,739 violations after its
first pass and stood at 22 from the sixth on, x1 carries 7,591 fewer cells
(5,356 hold cells against 12,998), and its passes ended clean.
``check_antennas``: 0 violations (the kit has no antenna rules). Wire:
896,246 um, of which M2 145,265, M3 326,880, M4 194,396, M5 122,883, M6
96,096 and M7 10,726 um. The finish stage (583,962 filler cells, DEF, GDS and picture) took 46 s.

.. image:: ../doc/route.png
   :alt: routed layout of run x1, layers M3, M4, M6 and M7

Sign-off verdict
----------------

``signoff run signoff/rwe.toml`` in full, both modes, corners SS, TT and
FF, 5,553 s with 8 jobs (the SDC audits of ``sdc``, ``clocks``,
``constrained`` and ``exceptions`` took 4,900 s of it). The tool's last
lines::

  FAIL  ir           0 of 2 items passed, 1426 s
          fail drop/VDD: 3.4309 % (at most 2), 24 mV at place11294 (27.918, 115.83)
          fail drop/VSS: 2.188 % (at most 2), 15.3 mV at u_lane3.u_walker_state.u_macro (278.068, 33.84)
  FAIL  slack        29 of 36 items passed, 941 s
          fail setup/func/SS: -0.016085 ns (at least 0), u_lane3.u_row_capture.head_tag[1]/QN to u_lane3.u_row_tags.free[29]/D; 98 of 30068 endpoints miss, by 0.6161 ns in all
          fail hold/func/FF: -0.005187 ns (at least 0), u_lane1.u_row_capture.head_data[15]/QN to u_lane1.u_row_response.entry[15]/D; 77 of 30066 endpoints miss, by 0.1484 ns in all
  FAIL  electrical   7 of 13 items passed, 939 s
          fail slew/func/SS: 36 pins over; worst _130213_/A1 0.6185 ns (at most 0.32), _128483_/A1 0.5946 ns (at most 0.32)
  SIGNOFF FAIL rwe (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24), size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power
(216.65 mW), drc, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions, goals. ``record`` wrote the 24 figures to ``runs/signoff.csv``
(run with ``--record``). Every miss stands in ``signoff/pending`` with its
figure.

The slack items in full (the shift mode's hold items give the same
paths as the functional mode's, since both time the same netlist at the
same corners):

======= ====== =========== ============ =======================================================
Mode    Corner Setup (ps)  Hold (ps)    Worst hold path
======= ====== =========== ============ =======================================================
func    SS     -16.1       -6.8         scan_in[2] to u_lane1.u_row_stage.lookup_walker[2]/SI
func    TT     +162.7      -3.2         the same
func    FF     +224.3      -5.2         u_lane1.u_row_capture.head_data[15] to ...row_response.entry[15]
shift   SS     +4,830.3    -6.8         as func
shift   TT     +4,870.7    -3.2         as func
shift   FF     +4,895.1    -5.2         as func
======= ====== =========== ============ =======================================================

Worst paths
-----------

Setup at SS, ``func`` (excerpt of the tool's ``setup.rpt``)::

  Startpoint: u_lane3.u_row_capture.head_tag[1] (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_lane3.u_row_tags.free[29] (rising edge-triggered flip-flop clocked by clk)
     0.3084 ^ u_lane3.u_row_capture.u_head_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
     0.3722 ^ u_lane3.u_row_capture.head_tag[1]/CLK (SDFHx1_ASAP7_75t_L)
     0.4763 v u_lane3.u_row_capture.head_tag[1]/QN (SDFHx1_ASAP7_75t_L)
     0.6785 ^ _080065_/Y (NAND2x1_ASAP7_75t_L)        fanout 17
     ...    12 more stages
     1.2988 ^ u_lane3.u_row_tags.free[29]/D           data arrival time
     1.3156 ^ u_lane3.u_row_tags.free[29]/CLK (capture, through clkbuf_leaf_472_clk_regs)
    -0.0300   clock uncertainty    +0.0227 reconvergence pessimism    -0.0255 setup
    -0.0161   slack (VIOLATED)

Hold at FF, ``func``::

  Startpoint: u_lane1.u_row_capture.head_data[15]
  Endpoint: u_lane1.u_row_response.entry[15]
     0.1412 ^ u_lane1.u_row_capture.u_head_gate.u_cell/GCLK (gate on clkbuf_leaf_6_clk)
     0.1705 ^ u_lane1.u_row_capture.head_data[15]/CLK
     0.2416 ^ hold19019/Y (HB4xp67_ASAP7_75t_L)
     0.2470 v u_lane1.u_row_response.entry[15]/D      data arrival time
     0.2384 ^ u_lane1.u_row_response.entry[15]/CLK (capture, through clkbuf_leaf_841_clk_regs)
     0.0080   clock uncertainty    +0.0057 hold
    -0.0052   slack (VIOLATED)

Diagnosis
---------

- Slack. The flow's own extraction (OpenRCX with the platform's rules, in
  the first report of the ECO stage under trial) gives SS setup -16.1 ps
  with -616.1 ps in all and FF hold -5.2 ps with -147.7 ps in all, within
  1 ps of the tool's figures;
  global route had estimated +2.2 ps and +5.0 ps. Both worst paths start
  behind the row capture's clock gate ``u_head_gate``: in lane 3 its
  registers are clocked 57 ps after the capture register at SS, in lane 1
  68 ps before it at FF. The gate re-hanging of the tree stage balances a
  gate's registers against the register mean, not against the registers
  they talk to, so these pairs keep the tree's spread. The hold misses on
  ``scan_in[2]`` (SS, TT) are a port path, whose minimum input delay of 0
  counts from the register mean. TT is not repaired by the flow (it
  repairs SS and FF), and shows 2 endpoints short by up to 3.2 ps.
- Slew. The 36 pins over 320 ps at SS are the loads of a few nets that a
  BUFx2 of the synthesized netlist drives, ten loads each over routed
  wires (``_095536_`` drives ``_039318_``, whose loads include
  ``_130213_``, ``_128483_`` and ``_108004_``); global route's repair had
  not seen them.
- Static IR drop. The average drop is 1.5 mV on VDD and 1.2 mV on VSS, but
  VDD reaches 24.0 mV in the 6.3 um channel between the macros
  ``u_lane0.u_path.u_buffer`` (x 15.6 to 23.9 um) and
  ``u_lane0.u_row_stage.u_tags`` (x 30.2 to 39.2 um), y 99 to 133 um;
  2,418 of 686,236 nodes are over 2%, 2,224 of them in the window of
  x 20 to 40 um, y 100 to 150 um. VSS reaches 14 to 15 mV only at
  macro supply pins (7 nodes). Read on x1's grid database: that channel
  has the M5 straps at x 24.468 and 29.844 um, which pass within the
  macros' 1 um halo, and one strap that the grid generator added in the
  channel (x 26.832 um, y 96.9 to 134.8 um); M5 meets M8 only by
  single-cut stacks on free M6 and M7 tracks, since no grid shape may lie
  on a reserved track. Which of these links carries too little was not
  traced. A cure changes the grid, which reruns the flow from the grid
  stage.

Own checks
----------

``make signoff`` runs the own checks beside the tool. In that make they did
not run: ``views.tcl`` stopped the FF session with ``invoked "return"
outside of a proc``, so ``own-checks`` ended at its ``views`` prerequisite
and wrote no report, and the signoff target read the missing report as no
miss. Both are fixed in 0d2d862, and ``make BUILD_DIR=build/x1
own-checks`` then ran them on x1's final database at 0d2d862 (no stage
rebuilt; views 172 s at SS and 267 s at FF):

==================== ======= ==============================================================
Target               Result  Figures
==================== ======= ==============================================================
checks               pass    floorplan, scan and constraints: 0 failures, 12,045 passes
backend-checks       fail    trunk share 85.84% of 13,352 um (at least 95%); 0 abutting
                             padded cells of 21,669; 0 shapes on the 583 M6 and 1,165 M7
                             reserved tracks
(by hand) slvt.py    pass    SLVT 1.15% (1,062 of 92,302 cells), at most 28%
(by hand) skew.py    pass    core skew 73.6 ps at SS (320.8 to 394.5 ps, mean 359.5 ps,
                             13,979 registers), 57.1 ps at FF; macros -38.5 to +20.2 ps
                             from the register mean at SS
backend-checks-bad   pass    every rule, SLVT and skew check failed on its faulty input
sim-checks           pass    scan-sim: 16 chains, 14,162 flops, 1,046 shift cycles;
                             reset-sim: 27 outputs defined, 20 payloads unknown only while
                             their valid is low (RTL, synthesized netlist); feedthrough-sim:
                             2 cycles on 576 of 576 bits (RTL, final netlist); loop latency 6
sim-checks-bad       pass    every simulation check failed on its faulty input
==================== ======= ==============================================================

``backend-checks`` stops at its first miss, so its SLVT and skew checks
were run by hand afterwards on the same reports (``slvt.py``, ``skew.py``),
with the results above. The flow's timing of the final database, from the
views' SPEF, gives SS setup -16.1 ps (-616.1 ps in all), SS hold -6.8 ps
(-10.1 ps), FF hold -5.2 ps (-148.4 ps), the tool's figures.

The trunk share misses because 1,891 um of the 13,352 um of trunk wire
lies on M2 to M5 (M4 800, M5 589, M3 332, M2 170 um). Some trunk nets lie
off M6 and M7 entirely, among them ``clknet_7_31__leaf_clk_regs``
(57.9 um) and ``clknet_1_1__leaf_u_packer.out_clock`` (67.3 um), and
``delaynet_10_clk`` has 97.2 of its 108.7 um below M6; the rest is the
drop from M6 to each buffer's pins. All 392 are clock nets in the
database (signal type CLOCK), to which the route stage gives M6 and M7 as
the clock layer range. 62 of them, 938 um in all (15 um each on average),
lie more than half below M6 (823 um); the other 330 carry 1,068 um below
M6, their drops to the pins. 144 of the 392 are shorter than 20 um. Why
the router left the short nets low was not traced.

ECO trial
---------

A stage on the routed database (``flow/scripts/eco.tcl``, not run by
make) read x1's routed database, extracted it with OpenRCX, and reported
SS setup -16.1 ps and FF hold -5.2 ps, as the tool did. ``repair_design``
found 4 slew violations against the tool's 36, although the same
extraction gives the tool's slack figures; why was not traced. Repair
then touched 1,631 instances (288 more cells, 282 of them hold buffers),
the wires of the 2,612 nets on them were taken up, and ``detailed_route``
ran again. A first attempt was stopped beside the sign-off run for
memory; the second stood at 1,427,274 violations at 40% of its first pass
after 17 minutes, at 41.9 GB, and was stopped. The cause was not traced;
the verdict above is of the database before any ECO.

Not run or open
---------------

- The ECO stage: not working yet (above).
- The three misses of the tool (slack, electrical, ir) and the trunk
  share, all listed in ``signoff/pending``.
- One macro clock pin set is 20.2 ps after the register mean at SS
  (``skew.py``), outside the planned window of 0 to 40 ps early (design
  review R10); no check judges that window yet.
