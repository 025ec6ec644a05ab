Skew and trunk in the ECO stage, and the release run r9
========================================================

Run r7 (``r7-eco.rst``) gave SIGNOFF PASS, but two own checks missed, both
because of the ECO stage's clock changes on the routed database:

* core skew at SS: 89.6 ps against at most 80 ps (74.9 ps after the tree on
  placement parasitics);
* trunk share: 94.89% against at least 95% (95.20% on the routed database;
  the ECO's split copies and sized clock drivers routed 12 trunk nets
  again, one of them, ``clknet_1_0__leaf_u_packer.skid_clock``, with 22.1 um
  more below M6, 21.0 um of it on M4).

Trials t24 to t27 read r7's routed database and its extraction
(``9_route.odb``, ``9_route.spef``) outside make. Run r9 is the release run.

Trial t24: SLVT twins for the clock slew
----------------------------------------

The ECO of the working tree swapped each clock net's driver over the slew
target (56 ps at TT) for its SLVT twin before any split. ASAP7's LVT and
SLVT cells have the same outline, pins and wiring shapes (the technology
LEF's macros differ only in the threshold-voltage layer of their
obstructions), so a swap needs no new wire; the ECO now leaves an instance
whose master changed only in flavour out of the changed instances, and its
nets keep their wires.

The swap moved the worst slews by 1 to 3 ps only: the leaves over the
target are held up by their wires. 10 drivers became SLVT, and 6 nets
stayed over the target (``clknet_leaf_66_clk_regs`` 79.2 to 77.8 ps,
``clknet_leaf_7_u_packer.skid_clock`` 64.3 to 61.5 ps), so they were still
split. Its first balancing of the skew swapped nothing: its acceptance asked
for the skew to fall at each swap, and the next latest register stood in
another leaf. t24 did not route.

Trial t25: balancing the skew
-----------------------------

``clock_skew.tcl`` alone on r7's routed database (no other change): each
round takes the latest register and tries the drivers on its clock path
from the top down for their SLVT twins, skipping those above the earliest
register; a swap stands if the core skew does not grow and the macros stay
in their window, pulling the latest macros by the drivers that clock only
macros. The search is brought up to date (``sta::find_timing``) before each
batch of reads: without it the clock paths of a pin were not found.

::

  core skew at SS on extracted wires: 93.1 ps (u_lane0.u_column_capture.spare_data[108]/CLK 286.3 to u_lane3.u_column_response.retry_tag[1]/CLK 379.4 ps), macros -32.2 to -2.0 ps from the register mean
  skew round 1: delaybuf_16_clk (BUFx16f_ASAP7_75t_L, 10900 sinks) to BUFx16f_ASAP7_75t_SL
  skew round 1: macro_clock_buffer_11 (BUFx8_ASAP7_75t_L, 2 sinks) to BUFx8_ASAP7_75t_SL
  skew round 1: macro_clock_buffer_6 (BUFx8_ASAP7_75t_L, 2 sinks) to BUFx8_ASAP7_75t_SL
  skew round 1: core skew 93.1 to 87.0 ps
  skew round 2: delaybuf_17_clk: 87.0 to 83.3 ps
  skew round 3: clkbuf_regs_0_clk: 83.3 to 80.3 ps
  skew round 4: clkbuf_0_clk_regs: 80.3 to 76.2 ps
  skew round 8: clkbuf_4_10_0_clk_regs (814 sinks): 76.2 to 70.7 ps
  core skew at SS after 7 swaps in 8 rounds: 70.7 ps, macros -34.3 to -2.2 ps from the register mean

TT 58.3 ps, FF 55.3 ps; 184 s. The 10,900 registers of the register tree
(``clk_regs``) arrive later than the gated trees (the column capture
registers of lanes 0 and 1 are the earliest); SLVT twins on the register
tree's root chain made it about 17 ps earlier. The kit's RVT cells are not
read by the flow or by sign-off, so no driver can be made slower.

Trial t26: the whole ECO stage
------------------------------

The ECO stage with both changes (``eco.tcl``, ``eco_route.sh``,
``eco_report.tcl``; 6 threads), then the latencies of the routed result at
each corner (one session, own extraction), and the rule figures of
``10_eco.odb``. The split copies stood beside the nearest pin of their own
input net.

=============================== ===================== =====================
Figure                          r7 (b9d86f4, final)   t26 (10_eco)
=============================== ===================== =====================
instances new or resized        54                    33 (16 SLVT swaps)
core skew SS / TT / FF          89.6 / 71.5 / 61.8    71.3 / 57.4 / 54.6
macros from the register mean   -38.6 to -1.1 ps      -33.9 to -1.5 ps
trunk share                     94.89%                95.03% of 7,765.9 um
SS setup (ECO report)           +9.3 ps               +6.3 ps
hold SS / TT / FF               +5.5 / +6.8 / +4.0    +9.3 / +8.6 / +3.1
slew pins, any corner           0                     0
clock slew at TT                58.1 ps worst         70.2 ps at eco_clock_split_2/A (1 pin over 60)
=============================== ===================== =====================

The route took one round (0 violations, 0 antenna violations, 27 minutes
on 6 threads). The skew changes cost setup at SS: the ECO's repair found
16 endpoints under its 5 ps margin (worst -6.8 ps against it) and fixed
them with one swap of flavour; 23 hold buffers.

The clock slew miss: the leaf ``clknet_leaf_70_clk_regs`` had one load 93 um
west of its buffer. Its copy stood at that load, since no pin of its input
net ``clknet_5_14__leaf_clk_regs`` lay within 40 um, and that trunk net then
reached it with 116 um on M6: 70.2 ps at the copy's input. In r7 the same
copy had passed.

Trial t27: copies on the nearest trunk net of their level
---------------------------------------------------------

A split copy is now driven from the trunk net, among those of the leaf
buffer's level (same clock, same clock gate, same number of buffers below
it), whose pin lies nearest to the group, and stands beside that pin, if
it lies within 40 um. The first version also took nets that clock macros
(``macro_clock_2``, ``macro_clock_3``, ``macro_clock_9`` were chosen); the
second takes only nets whose loads are all the tree's cells. t27 was
stopped after the first version's ECO step and again at the start of the
second, since the release run's ECO stage runs the second version (6fcdfdd)
on the same database (r9's routed database equals r7's, see below). In r9
the copy for the load 93 um west of its buffer is driven from
``clknet_5_11__leaf_clk_regs``, 21 um from it, and two other copies from
``clknet_5_26__leaf_clk_regs`` and ``clknet_1_1__leaf_u_packer.skid_clock``.

Run r9: the release run
-----------------------

Run r9 is the release run, in a clean clone of the repository under
``/work`` with its build folder empty at the start (a link to a new folder
under ``/var/cache``):

* ``make route`` at e0e5538 built every stage from synthesis to the
  detailed route (09:35 to 12:16 UTC);
* the clone was then brought to 6fcdfdd, which changes only the ECO
  stage's files, and ``make route`` found every stage up to date;
* ``make signoff SIGNOFF_FLAGS=--record`` at 6fcdfdd built the ECO stage,
  the finish, the views and the own checks and ran the sign-off command.

Every stage up to the detailed route gave the same database as run r7's
(SHA-256 of ``1_synth.v``, ``6_scan.odb``, ``7_place.odb``, ``8_tree.odb``
and ``9_route.odb`` equal), so the flow repeats exactly on this machine
with its thread counts pinned.

=============== ========= ============
Stage           Time (s)  Peak memory
=============== ========= ============
synthesis       118.1     0.5 GB
placement       1,123.6   1.1 GB
tree            259.1     2.1 GB
clock tree      2,917.7   3.2 GB
global route    1,311.3   3.9 GB
detailed route  4,119.7   16.7 GB
=============== ========= ============

The ECO stage at 6fcdfdd on r9's routed database (``eco`` 571.9 s on
8 threads, ``eco_route`` 1,323.6 s on 14 threads, 16.4 GB):

* 10 clock drivers over the slew target got SLVT twins; 6 nets stayed over
  it and were split into 8 copies, 3 of them driven from another trunk net
  of their level (``clknet_5_11__leaf_clk_regs``,
  ``clknet_5_26__leaf_clk_regs``, ``clknet_1_1__leaf_u_packer.skid_clock``);
  one clock driver was sized.
* Skew, from ``reports/eco_summary.txt``::

    core skew at SS on extracted wires: 91.5 ps (u_packer.skid_data[181]/CLK 282.3 to u_lane3.u_sampler.s1_state[7]/CLK 373.8 ps), macros -40.5 to -0.6 ps from the register mean
    skew round 1: delaybuf_16_clk (BUFx16f_ASAP7_75t_L, 10900 sinks) to BUFx16f_ASAP7_75t_SL
    skew round 1: macro_clock_buffer_11 (BUFx8_ASAP7_75t_L, 2 sinks) to BUFx8_ASAP7_75t_SL
    skew round 1: macro_clock_buffer_6 (BUFx8_ASAP7_75t_L, 2 sinks) to BUFx8_ASAP7_75t_SL
    skew round 1: core skew 91.5 to 85.4 ps
    skew round 2: delaybuf_17_clk: 85.4 to 81.7 ps
    skew round 3: clkbuf_regs_0_clk: 81.7 to 78.7 ps
    skew round 4: clkbuf_0_clk_regs: 78.7 to 76.4 ps
    skew round 6: delaybuf_15_clk (2050 sinks): 76.4 to 76.3 ps
    skew round 7: clkbuf_2_2_0_clk_regs (4695 sinks): 76.3 to 72.8 ps
    core skew at SS after 8 swaps in 7 rounds: 72.7 ps (u_packer.skid_valid/CLK 280.7 to u_distributor.skid_data[35]/CLK 353.4 ps), macros -34.3 to -3.0 ps from the register mean

  The earliest registers in the ECO's own view sit on the split copies,
  whose new nets have no extracted wire in that session; the final
  extraction (own check) put the earliest register back in lane 0's
  column capture.
* The slew repair buffered the 25 far loads of ``place10317`` as in r7.
* Setup repair: 25 endpoints under the 5 ps margin, 2 cells resized (one up,
  one in flavour), worst +13.6 ps against the margin after it; hold repair:
  21 endpoints, 20 buffers.
* 31 instances new or resized, 17 flavour swaps with their wires kept; 65
  nets routed in one round (217, 3, 2, 0 violations; 0 antenna
  violations).

``reports/eco_after.txt``::

  after the change SS  setup wns     12.1 ps  tns        0.0 ps  hold wns      8.1 ps  tns        0.0 ps
  after the change TT  setup wns    150.7 ps  tns        0.0 ps  hold wns      8.3 ps  tns        0.0 ps
  after the change FF  setup wns    210.6 ps  tns        0.0 ps  hold wns      4.9 ps  tns        0.0 ps
  clock slew at TT: 0 of 15094 clock pins over 60 ps, worst 55.8 ps at u_lane3.u_path.u_buffer.u_macro/wclk
  pins over their slew limit at some corner: 0

Own checks in the same make (``reports/own_checks.txt``): ``checks``,
``backend-checks``, ``backend-checks-bad``, ``eco-checks``, ``sim-checks``,
``sim-checks-bad``, ``views-checks`` and ``views-checks-bad`` pass.

::

  pass  clock trunk on M6 and M7: 95.04% of 7667.2 um of clock trunk wire (189 nets) on M6 and M7, at least 95% needed
  pass  padded cells: 0 abutting pairs of padded cells, 0 padded cells closer than one site to another cell, 21669 padded cells
  pass  reserved tracks: 0 shapes on a reserved track (none); 583 of 583 tracks held on M6; 1164 of 1164 tracks held on M7; 180562 shapes on M6 and M7 looked at
  pass  SLVT share at final: 1.53% (1411 of 92380 cells, fill and taps aside), at most 28%
  SS: core skew 70.7 ps over 13979 registers (u_lane0.u_column_capture.spare_data[108]/CLK 282.7 ps to u_distributor.skid_data[35]/CLK 353.4 ps), mean 316.4 ps
  SS: macros -36.5 to -3.1 ps from the register mean (40 clock pins), spread with macros 73.5 ps
  SS: axil_clk mean +25.2 ps from the clk mean
  TT: core skew 56.7 ps over 13979 registers, mean 239.6 ps; macros -28.2 to -6.6 ps; axil_clk +8.6 ps
  FF: core skew 54.1 ps over 13979 registers, mean 197.2 ps; macros -22.7 to -5.7 ps; axil_clk -3.0 ps
  PASS scan-sim 16 chains, 14162 flops, 1046 shift cycles
  PASS reset-sim 27 outputs defined and 20 payloads unknown only while their valid is low, 24 cycles after release (rtl, synthesized netlist)
  PASS feedthrough-sim latency 2 cycles on all 576 bits (rtl, final netlist)
  PASS loop-latency loop latency 6 cycles (bound 7)

The ``axil_clk`` registers now arrive 25.2 ps after the ``clk`` registers'
mean at SS (r7: 8.5 ps), because the SLVT twins made the ``clk`` register
tree earlier after the tree stage had matched the two; the paths between
the domains are timed as synchronous paths and meet setup and hold in the
ECO report and in sign-off.

The sign-off command (``make signoff SIGNOFF_FLAGS=--record``, its own
``runs/signoff.csv`` copied into this commit) took 4,797 s::

  SIGNOFF PASS rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=44412 core_area_um2=43928 cell_area_um2=13398 wire_length_um=8.9971e+05 power_mw=207.81 period_ns=1 setup_slack_ns=0.012181 hold_slack_ns=0.004855 timed_endpoints=62764

* ``slack``, worst paths (``report.json`` of the command)::

    setup/func/SS 0.014375 ns (at least 0), u_lane2.u_row_capture.head_tag[0]/QN to u_lane2.u_row_response.entry[59]/D
    output_setup/func/SS 0.012181 ns (at least 0), u_control_registers.seed[53]/QN to scan_out[10]
    hold/func/SS 0.008171 ns (at least 0), scan_in[1] to u_lane0.u_column_response.retry_offset[0]/SI
    hold/func/TT 0.00756 ns (at least 0), scan_in[1] to u_lane0.u_column_response.retry_offset[0]/SI
    hold/func/FF 0.004855 ns (at least 0), u_feedthrough.stage_east[564]/QN to u_lane3.u_sampler.u_multiply.carry[3]/SI
    setup/shift/SS 4.797 ns (at least 0), u_feedthrough.stage_east[575]/QN to scan_lockup_15/D

* ``ir``: VDD 1.0103% (7.07 mV at ``macro_clock_buffer_0``), VSS 0.96857%
  (6.78 mV at ``u_lane3.u_draw_state.u_macro``), at most 2%.
* ``slack`` 36 of 36, ``electrical`` 13 of 13, ``drc`` 3 of 3 (on 90 of
  the die's 450 windows, as the command draws them), ``lvs``, ``routing``,
  ``equiv``, ``rtl`` and the rest pass.

The view sums are in the README's section on release 1.0. The picture
``doc/route.png`` is r9's, drawn by ``flow/scripts/route_picture.py`` with
the command of ``make route-picture`` from r9's ``final_rules.json``.
``signoff/pending`` holds no row.
