Integration
===========

The chip places ``rwe`` 16 times. Each copy sits with its south edge, which
holds the memory ports of its four lanes, toward the controller of four HBM3
pseudo-channel pairs. A neighbour slice's 576-bit bus enters each copy on its west
edge and leaves on its east edge two ``clk`` cycles later, so copies abut east
to west. The chip's own routing crosses every copy on the reserved tracks of
M6 and M7. The block is a hard macro of 297.984 x 149.040 um with its origin at
the lower left corner. Signals use M1 to M7, M8 and M9 carry the block's grid,
and the supply pins are on M9.

Coordinates below are in um from the block's origin, in orientation R0, and
give pin centres. They were read from the abstract of run r9 (release 1.0);
run r12's abstract (release 1.1) is the same file (SHA-256 in the README), and they follow
from ``flow/scripts/pins.tcl`` and ``flow/settings.mk``, so a later run with
the same netlist, floorplan and pin settings places the pins at the same
points.

Placement and abutment
----------------------

Every copy is placed in R0. A mirror about the x axis would turn the memory
pins away from the controller, and one about the y axis would swap the
feedthrough's input and output edges. Copies of one row share their y origin and abut, so that the
east edge of one copy lies on the west edge of the next.

=========== ======== ======================================== ====== =========
Edge        Pins     Contents                                 Layer  Pitch
=========== ======== ======================================== ====== =========
south       1,232    ``mem_*`` of lanes 0 to 3                M5     0.144 um
north       501      streams, clocks, resets, control, test   M5     0.144 um
west        576      ``ft_in[575:0]``                         M4     0.192 um
east        576      ``ft_out[575:0]``                        M4     0.192 um
=========== ======== ======================================== ====== =========

Each signal pin is a rectangle of 0.024 x 0.192 um that touches its edge and
reaches 0.192 um into the block, centred on a track of its layer.

Note that the width, 297.984 um, is a whole number of pitches of M5 and M7
(6,208 of 0.048 um and 4,656 of 0.064 um), so the tracks of those layers,
the reserved ones among them, continue from copy to copy. It is not a whole
number of the 0.036 um pitch of M1 and M3 (8,277 1/3), so the M3 track grid
of each copy follows its own origin.

Feedthrough
~~~~~~~~~~~

``ft_in[i]`` and ``ft_out[i]`` sit at the same height, y = 19.308 +
0.192 x i (bit 0 at 19.308, bit 575 at 129.708), on M4. The pins of two
abutting copies therefore meet bit for bit at the shared edge with no wire
between them. ``ft_out`` is ``ft_in`` delayed by exactly two ``clk`` cycles.
The first register stage sits in a 12 um column along the west edge, the
second in one along the east edge, and the bus crosses the block on M6 with
repeaters. The feedthrough has no reset.

The registers of the feedthrough are scan flops. While ``scan_en`` is high
they shift with the chains, so ``ft_out`` carries scan data and the
neighbour's bus does not pass through.

At the shared edge the output budget of one copy (500 ps) and the input
budget of the next (500 ps) add up to one cycle. The clocks of neighbouring
copies must reach their registers together, within the clock uncertainty
(30 ps for setup, 8 ps for hold).

Memory ports
~~~~~~~~~~~~

Each lane's 308 memory pins form one group on the south edge, centred under
the lane. Within a group the pins run from west to east in this order: the
row port (``req_valid``, ``req_ready``, ``req_tag[0:6]``,
``req_addr[0:39]``, ``rsp_valid``, ``rsp_ready``, ``rsp_tag[0:6]``,
``rsp_data[0:63]``) and then the column port in the same order with
``rsp_data[0:127]``.

======= ================= ================ ======
Lane    First pin (x)     Last pin (x)     Pins
======= ================= ================ ======
0       24.540            68.748           308
1       92.748            136.956          308
2       161.004           205.212          308
3       229.212           273.420          308
======= ================= ================ ======

Streams, control and test
~~~~~~~~~~~~~~~~~~~~~~~~~

The north edge holds three groups. Buses run from bit 0 at their west end.

============ ========= ========= ===== ===============================================
Group        From (x)  To (x)    Pins  Order from west to east
============ ========= ========= ===== ===============================================
test         72.108    76.860    34    ``scan_en``, ``test_mode``, ``scan_in[0:15]``,
                                       ``scan_out[0:15]``
streams      139.356   190.908   359   ``s_query_tvalid``, ``s_query_tready``,
                                       ``s_query_tdata[0:63]``, ``rst_n``, ``clk``
                                       (x 149.004), ``m_path_tvalid``,
                                       ``m_path_tready``, ``m_path_tlast``,
                                       ``m_path_tkeep[0:31]``, ``m_path_tdata[0:255]``
control      215.772   231.180   108   ``axil_rst_n``, ``axil_clk`` (x 215.916), then
                                       the AW, W, B, AR and R channels, each with its
                                       ports in alphabetical order
============ ========= ========= ===== ===============================================

The handshakes of every port are given in Interface, section Ports.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz. ``axil_clk`` runs at 500 MHz and is divided from
``clk``'s source outside the block, so that its rising edges coincide with
every other rising edge of ``clk`` at the pins. Paths between the two domains
are timed as ordinary synchronous paths.

The constraints in ``flow/constraints/`` create both clocks at their pins
with no latency or offset between them. The block is therefore closed for
pins that are edge-aligned, and the only allowance for skew between them is
the clock uncertainty of 30 ps for setup and 8 ps for hold, which applies to
every path and must also cover jitter. A later ``axil_clk`` takes from hold
on paths from ``clk`` to ``axil_clk`` and from setup on the paths back, and an
earlier one does the reverse. A skew outside the uncertainty is not covered
by the views.

Inside the block a chain of delay buffers at the ``axil_clk`` pin brings the
control registers to the core tree's insertion delay as the clock tree stage
builds it. The ECO stage on the routed database then gives some drivers of
the ``clk`` tree their faster SLVT twins, to hold the core skew within
80 ps, so the ``clk`` registers arrive earlier than the tree stage planned:
by about 17 ps at SS. In run r12 (release 1.1) the registers' mean clock
arrival on the final database was:

========= ============================ ================================ ============
Corner    ``clk``, 14,059 registers    ``axil_clk``, 190 registers      Difference
========= ============================ ================================ ============
SS        323.2 ps                     345.7 ps                         +22.5 ps
TT        242.8 ps                     251.7 ps                         +8.9 ps
FF        197.9 ps                     197.6 ps                         -0.3 ps
========= ============================ ================================ ============

The port budgets count from these mean arrivals, not from the clock pins, so
the chip's logic on the other side of a port must be clocked at the block's
insertion delay. The Liberty views give every port arc from the clock pin.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins. Each is
synchronized on both edges by two flops on its own clock, and the domain's
registers and handshakes act on the synchronized reset. The reset is sampled
by its clock, so a pulse shorter than one cycle of that clock can be missed.

================ ============ =======================================================
Reset            Clock        Effect of this reset alone
================ ============ =======================================================
``rst_n``        ``clk``      Drops every walker, frees every tag, empties the
                              queues and path buffers, sweeps the cache and clears
                              the counters. The registers keep their values. For
                              1,024 cycles after the synchronized reset ends, no
                              request is issued and no query is taken. Every
                              response transferred at or before the 1,025th
                              ``clk`` edge after ``rst_n`` rises is taken and
                              dropped.
``axil_rst_n``   ``axil_clk`` Returns the registers to their defaults, so the
                              engine is disabled. Walks in flight finish with the
                              core's copies of the seed and retry limit.
================ ============ =======================================================

The HBM controller must answer every request issued before a core reset by
the 1,025th ``clk`` edge after ``rst_n`` rises, counting the first edge that
samples it high as edge 1. A later answer is counted as unexpected, or taken
as the answer to a new request on its tag.
``test_mode`` holds both synchronized resets inactive and must be low in
functional operation.

Port timing budgets
-------------------

Data outputs come straight from registers. Each valid and ready output is a
register gated by the synchronized reset of its domain and by ``test_mode``,
and handshake inputs drive register load and clock-gate enables within the
cycle. The table gives the part of the cycle that lies outside the block, as
input and output delay from the registers' mean clock arrival. The minimum
delay is 0 ps on every port. Every output is loaded with 10 fF, and every
input is driven by a BUFx4.

================================= ============ ============================ ==============================
Ports                             Clock        Outside the block            Inside the block
================================= ============ ============================ ==============================
``mem_*``                         ``clk``      350 ps                       650 ps less uncertainty
``s_query_*``, ``m_path_*``       ``clk``      450 ps                       550 ps less uncertainty
``ft_*``                          ``clk``      500 ps                       500 ps less uncertainty
``scan_en``, ``test_mode``,       ``clk``      500 ps                       500 ps less uncertainty
``scan_in``, ``scan_out``
``rst_n``                         ``clk``      500 ps                       at most 1,000 ps from the pin,
                                                                            no hold check
``s_axil_*``                      ``axil_clk`` 1,100 ps of 2,000 ps         900 ps less uncertainty
``axil_rst_n``                    ``axil_clk`` 500 ps                       at most 2,000 ps from the pin,
                                                                            no hold check
================================= ============ ============================ ==============================

In ``shift`` mode both clocks have a period of 10 ns, and every port has
4,000 ps outside the block.

Supply
------

The block is fed over its M9 pins, ``VDD`` and ``VSS``. Each pin covers
every M9 strap of its net over the strap's full length, from y 0.531 to
148.509. The straps are 1.6 um wide and repeat every 12.8 um for each net.

======== ======== ========================= ============================
Net      Straps   First strap (x)           Last strap (x)
======== ======== ========================= ============================
``VSS``  24       1.740 to 3.340            296.140 to 297.740
``VDD``  23       4.940 to 6.540            286.540 to 288.140
======== ======== ========================= ============================

Below M9 the grid has horizontal M8 straps, vertical M5 straps, and M1 and
M2 rails. The macros' M4 supply pins join
the M5 straps. M6 and M7 carry only single-cut via stacks between M5 and M8,
all off the reserved tracks. The abstract leaves M9 open apart from the
supply pins.

The static drop from the chip's supply to any cell must stay within 2% of
the 0.70 V supply on each rail. The share of that budget that the block's own
grid takes is analysed with each rail fed over its M9 pins.

Measured by the sign-off in run r12 (release 1.1): VDD 0.88% (6.15 mV),
VSS 1.05% (7.36 mV). The chip's grid up to the M9 pins keeps the rest of the
2%, about 1.12% (7.8 mV) on VDD and 0.95% on VSS.

The power of run r12 on the bench's workload at 1.0 GHz was 208.50 mW at TT,
about 0.30 A per copy.

Routing over the block
----------------------

One track in four of M6 and M7 is reserved for the chip
(``FLOOR_RESERVED_LAYERS`` and ``FLOOR_RESERVED_STRIDE`` in
``flow/settings.mk``). The floorplan covers each reserved track with an
obstruction from edge to edge, so that the block's router never uses it. The
abstract blocks M1 to M5 and M8 over the whole outline, and M6 and M7 except
a gap of 0.096 um centred on each reserved track.

======= =========== ========= ============================ ======== =========
Layer   Direction   Pitch     Positions                    Count    Width
======= =========== ========= ============================ ======== =========
M6      horizontal  0.256 um  y = 0.016 + 0.256 x k        583      0.032 um
M7      vertical    0.256 um  x = 0.016 + 0.256 x k        1,164    0.032 um
======= =========== ========= ============================ ======== =========

Each reserved track spans the full outline. On the final database of run
r12, no shape of the block lay on any of them (178,144 shapes on M6 and M7
read by the own check ``backend-checks``). The other tracks of M6 and M7
carry the feedthrough, the clock trunk and the grid's via stacks.

Scan
----

The block has full scan in 16 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Every flop is a scan flop except the four flops of the two
reset synchronizers. The chains are stitched by placement and balanced in
length, with the ``clk`` flops first in each chain. Where ``axil_clk`` flops
follow, a lockup latch on ``clk`` joins the two trees. Every flop passes its
inverted output to the next, so each chain inverts the shifted data once per
flop.

=========== ============ ============== ======================== ====================
Mode        ``scan_en``  ``test_mode``  Clocks                   Constraints
=========== ============ ============== ======================== ====================
``func``    0            0              1.0 ns and 2.0 ns        ``rwe_func.sdc``
``shift``   1            1              both 10 ns (100 MHz)     ``rwe_shift.sdc``
=========== ============ ============== ======================== ====================

In ``shift`` mode the chip must drive both ``clk`` and ``axil_clk`` with the
shift clock. The clock gates take ``scan_en`` as their test enable.
``test_mode`` holds the synchronized resets inactive while the chains shift.
No capture mode is constrained apart from ``func``.

In runs r11 and r12 (release 1.1) the chains held 890 or 891 flops each, 14,242 in
all, with three lockup latches (chains 10, 11 and 15 end in 118, 57 and 13
``axil_clk`` flops); ``rwe_chains.txt`` gives each chain's flops in order.
``scan-sim`` shifted a pattern through every chain of r12's final netlist
with the expected length and polarity: 16 chains, 1,051 shift cycles
(``runs/r10-release.rst``, section Run r12).

Views
-----

All views come from one database, the final database of the release run,
which the README's section on the release names. ``make views`` builds them
in ``$(BUILD_DIR)/views/`` after the finish stage. It runs one OpenROAD
session of ``flow/scripts/views.tcl`` for each corner that ``STA_CORNERS``
(``flow/backend_settings.mk``) names: SS, TT and FF. A session reads only its
own corner's Liberty, extracts the routed database with OpenRCX and the kit's
rules, writes the SPEF, and writes a Liberty timing model from the functional
constraints without their driving cells, so that no view carries another
corner's delays. A Liberty view reaches the views folder only once its port
setup, hold and clock-to-output agree with the block's own timing at that
corner (``flow/scripts/liberty.py compare``, report
``reports/views_liberty_<corner>.txt``).

======================== ========================= =================================================
View                     File                      Source
======================== ========================= =================================================
GDS                      ``rwe.gds``               finish stage, the routed DEF merged with the
                                                   kit's cell layouts by KLayout
LEF abstract             ``rwe.lef``               pins in placement order, M9 supply pins,
                                                   obstructions with the reserved tracks open
                                                   (``flow/scripts/abstract.py``)
Liberty                  ``rwe_<corner>.lib``      ``write_timing_model`` at each corner, from the
                                                   corner's SPEF, in a session of its own
scan-inserted netlist    ``rwe.v``                 the final database without fill and tap cells
scan chains              ``rwe_chains.txt``        each chain traced from ``scan_in`` to
                                                   ``scan_out`` in the final database: ports,
                                                   length, clock domains, lockup latches and the
                                                   order of its flops (``flow/scripts/chains.py``)
SPEF                     ``rwe_<corner>.spef``     OpenRCX at each corner
SDC                      ``rwe_func.sdc``,         each mode's constraints as OpenSTA holds them
                         ``rwe_shift.sdc``         after reading them, without the driving cells
======================== ========================= =================================================

The files in ``flow/constraints/`` read the sign-off command's own Tcl, so
the SDC views, which OpenSTA writes out after reading them, are the ones to
hand over. The own check ``views-checks`` (``flow/checks/lef.py``) reads the
abstract against the netlist, the final DEF and the kit's technology LEF:
no obstruction or pin shape on a reserved track, every port once, pin sides
and order as in this document, supply pins on M9. ``views-checks-bad`` shows
it failing on eight faulty abstracts, and the Liberty comparison failing on
a view with a hold arc cut short and on one with an early arc made late.

Estimates
---------

The following rest on estimates, and so does every figure derived from them.

* The SRAM macros (``fakeram_256x64``, ``fakeram7_256x34``,
  ``fakeregfile_128x64``) have only the kit's abstract. The kit has no layout
  of them, so their cells are empty in the GDS.
* Their Liberty views are typical only (about 218 ps clock to output and
  50 ps setup). Every corner reads them and derates them by 10%, so every
  timing figure through a macro, and every view that contains one, is an
  estimate.
* The static drop analysis takes 2.5 mW for each ``fakeram_256x64`` and
  1.5 mW for every other macro, 40 mW for the 24 macros.
* The netlist's macros are simulated with the project's own models in
  ``sim/``, because the kit ships no correct model of ``fakeregfile_128x64``.
