Runs
====

One row per run that decided something. Times are at SS in ``func`` with
5% OCV and 30 ps setup uncertainty; hold before the clock tree is with ideal
clocks, and after it the worst at SS and FF. Area is standard-cell area without taps.

====== ======== ============ ========== ========= ============ ========= ========= ============ =============================================
Run    Commit   Stage        WNS (ns)   TNS (ns)  Hold (ns)    Overflow  DRC       Area (um2)   Note
====== ======== ============ ========== ========= ============ ========= ========= ============ =============================================
fn2    9b5613a  bench        n/a        n/a       n/a          n/a       n/a       n/a          signoff lock, design, bench pass; 4,000 steps per 1,000 cycles
mut2   9b5613a  mutants      n/a        n/a       n/a          n/a       n/a       n/a          coverage and mutants pass, 4 survivors
i1     9b5613a  placement    -0.000     -0.000    +0.011 ideal not run   not run   12,021       78,036 cells at synthesis, 81,453 placed
tb2    42ed034  bench        n/a        n/a       n/a          n/a       n/a       n/a          12 runs pass; mutants 30 of 30 and 20 of 20 (tb2m)
i2     108aaac  placement    -0.000     -0.000    +0.011 ideal not run   not run   12,021       same figures as i1; stopped before writing, see i2-place.rst
c1     1c44e3f  placement    -0.000     -0.000    +0.011 ideal not run   not run   12,021       CI parts from a separate checkout; checks pass from c740e8c
ft1    e98303a  netlist      n/a        n/a       n/a          n/a       n/a       n/a          signoff size, structure, crossings, equiv, gatesim, rtl pass on an earlier tree of p1's placement
s1     a7f275b  netlist      n/a        n/a       n/a          n/a       n/a       n/a          own checks pass: scan shift (16 chains), reset, feedthrough 2 cycles, loop latency 6
p1     61ff020  groute       +0.004     0.000     +0.005       0         n/a       13,871       first make signoff from a clean checkout; tree added 18,187 cells
p1     e98303a  droute       n/a        n/a       n/a          0         22        13,871       router violations after 8 passes; stopped unfinished, no verdict
p1g    37f1f18  netlist      n/a        n/a       n/a          n/a       n/a       n/a          signoff lock, size, design, structure, bench, coverage, crossings, equiv pass on p1 after groute
x1     f3e2410  groute       +0.002     0.000     +0.005       0         not run   13,482       delay cells for hold: tree added 10,542 cells; not detail-routed
x1     e435e38  droute       n/a        n/a       n/a          0         0         13,482       router clean after its seventh pass, 8,334 s on 14 threads, 34.7 GB
x1     e435e38  signoff      -0.016     -0.616    -0.007       0         0         13,481       SIGNOFF FAIL: ir (3.43% VDD), slack, electrical (slew); 25 checks pass
x1     0d2d862  own checks   -0.016     -0.616    -0.007       0         0         13,481       trunk share 85.84% (miss); skew 73.6 ps, SLVT 1.15%, scan, feedthrough, reset pass
y1     d9f9f1a  placement    -0.000     -0.000    +0.011 ideal not run   not run   n/a          new grid: drop estimate 0.95% VDD, 0.87% VSS; 5,682 synthesis buffers removed
y1     d9f9f1a  cts          +0.009     0.000     +0.015       not run   not run   n/a          partner-balanced gates (worst mean offset 18.3 ps); skew 68.2 ps SS; 12,189 cells added
y1     d9f9f1a  groute       -0.009     -0.017    +0.010       0         not run   n/a          by hand from y1's tree; trunk estimate 92.27%; drop 0.95% / 0.87%; superseded floorplan
e1     see rec  eco          see rec    see rec   see rec      n/a       see rec   n/a          ECO on x1's routed db: 564 violations at 30% of pass 0 (was 1,427,274); stopped by DRT-1231
y2     1374f3c  cts          n/r        n/r       n/r          not run   not run   n/a          macros in window; skew 83.5 ps SS (miss); gates 25.7 ps off partners; 11,571 cells added
y2     1374f3c  groute       +0.022     0.000     +0.015       0         not run   n/a          trunk estimate 90.63%; drop 0.88% VDD, 0.97% VSS; 92,263 std cells
y3     e796052* groute       +0.022     0.000     +0.015       0         not run   n/a          *first leaf test; skew 84.2 ps SS (miss); trunk estimate 90.27%
t3     trial    cts          n/a        n/a       n/a          not run   not run   n/a          gated groups in one level: registers 154.7 ps apart; rejected, stopped
t4     trial    cts          n/a        n/a       n/a          not run   not run   n/a          gated groups with root kept: registers 111.5 ps apart at SS; rejected, stopped
y4     e796052  cts          +0.005     0.000     +0.015       not run   not run   n/a          leaf band: skew 72.9 ps SS, 56.8 TT, 50.0 FF; SLVT 1.29%; 11,610 cells added
y4     e796052  groute       +0.023     0.000     +0.015       0         not run   n/a          trunk estimate 92.46%; drop 0.88% VDD, 0.97% VSS; 585 cells added
r1     544e749  groute       +0.023     0.000     +0.015       0         not run   n/a          release run from an empty folder: every figure equals y4's
r1     544e749  droute       +0.011     0.000     -0.001       0         0         n/a          clean after pass 7, 10,609 s, 35.7 GB; extracted: FF hold -0.6 ps, 306 slew pins
r1     544e749  eco          n/a        n/a       n/a          n/a       n/a       n/a          16 changes; route stopped by hand at 873.8 s (session time), fell back to 9_route
r1     544e749  signoff      +0.011     0.000     -0.001       0         0         13,411       SIGNOFF FAIL: equiv, rtl, structure, ir (stale rows), slack, clocks; drop 1.02% / 0.97%
r1     544e749  own checks   +0.011     0.000     -0.001       0         0         13,411       trunk 90.99%, SS skew 86.6 ps (miss); eco, sim checks fail; padding, tracks, SLVT pass
r2     88eca0c  cts          +0.005     0.000     +0.015       not run   not run   n/a          test_mode freed for repair_design: 567 buffers (r1 556); skew estimate 72.5 ps SS as r1
r2     a066307  groute       +0.012     0.000     +0.015       0         not run   n/a          hold margin 15 (20 stopped: 3,814 endpoints); 391 hold buffers; 92,266 cells
r2     a066307  droute       +0.016     0.000     -0.004       0         0         n/a          clean after pass 7, 9,466 s, 35.6 GB; extracted: FF hold -4.2 ps, 0 slew pins (r1 306)
r2     a066307  eco          n/a        n/a       n/a          n/a       n/a       n/a          10 clock nets over 56 ps TT, 11 copies, 3 drivers sized; route stopped at landing time
t5     9a14c4a  eco trial    n/a        n/a       n/a          n/a       n/a       n/a          clock leaf split on r1's routed db: 9 nets over 56 ps TT, 11 copies, 46 hold buffers; not routed
t6     9a14c4a  logic trial  n/a        n/a       n/a          n/a       n/a       n/a          signoff rtl, structure, equiv pass on r1's final db with port nets renamed
r2     468c9a3  eco route    n/a        n/a       n/a          n/a       n/a       n/a          802 violations after pass 0; DRT-1231 twice in pass 2; try 3 stopped; fell back
r2     468c9a3  signoff      +0.016     0.000     -0.004       0         0         13,411       SIGNOFF OPEN: 26 passed; open slack (FF hold, 4 endpoints), clocks (TT slew 89.2 ps)
t7     468c9a3  cts trial    n/a        n/a       n/a          n/a       n/a       n/a          short trunk levels removed at the tree stage: 18 buffers, 887 to 851 trunk pins; stopped
t8     468c9a3  eco trial    n/a        n/a       n/a          n/a       n/a       n/a          r2's ECO route to pass 1 with its report: 801, 250; 225 M1/M2 spacing on untouched trunk nets
t12    5c56eaf  eco trial    n/a        n/a       n/a          n/a       n/a       n/a          their tree rule cleared for the route: 566 after pass 0, no M1 spacing; stopped in pass 1
r3     5c56eaf  eco route    n/a        n/a       n/a          n/a       1         n/a          566 to 1 violation (one M2 short) in 3,583 s, 33.6 GB; no DRT-1231; FF hold +2.1 ps
r3     5c56eaf  signoff      +0.015     0.000     +0.002       0         1         13,418       SIGNOFF FAIL: routing, lvs (the short); slack and clocks met (rows stale); 24 passed
r3     5c56eaf  own checks   +0.015     0.000     +0.002       0         1         13,418       trunk 88.87% (miss); SS skew 75.8 ps (pass); eco-checks fail on the short; sim checks pass
t9     5c56eaf  groute trial n/a        n/a       n/a          n/a       n/a       n/a          delaynet_4_clk 230 um below M6 on r2's first global route; t11, t13 likewise
t10    5c56eaf  cts trial    n/a        n/a       n/a          not run   not run   n/a          clusters of 40, 48, 64: 947 to 837 trunk pins, 117 to 251 TT clock pins over 60 ps; rejected
r4     e24e6f8  cts          +0.005     0.000     +0.015       not run   not run   n/a          trunk rule (double spacing on M6, M7 only) on 210 nets; other figures r2's
r4     e24e6f8  groute       +0.019     0.000     +0.015       0         not run   n/a          trunk estimate 94.14%; nothing below M6 to lift; 368 hold buffers, 551 cells added
r5     88afc8f  groute       +0.019     0.000     +0.015       0         not run   n/a          new machine, from synthesis: every figure r4's; trunk estimate 94.14% (1,126 pins)
t14    88afc8f  cts trial    n/a        n/a       n/a          not run   not run   n/a          296 of 662 leaves hold 4 to 27 registers: the builder clusters no net under ~200 sinks
t15    8a52737  cts trial    n/a        n/a       n/a          not run   not run   n/a          20 small gated trees rebuilt in clusters: 240 leaves to 78, trunk pins 1,084 to 890
r6     8a52737  cts          n/a        n/a       n/a          not run   not run   n/a          signal 11 in the first repair_design, twice (also add7701); t16, t17 in a new session pass
r5     88afc8f  droute       n/a        n/a       n/a          0         0         n/a          clean after pass 5 in 89.1 min, 16.6 GB; make stopped in post-processing, no database
r6     a24c302  cts          +0.003     0.000     +0.015       not run   not run   n/a          tree in two sessions; skew 74.9 ps SS; 11,459 cells added (r5 11,617)
r6     a24c302  groute       +0.006     0.000     +0.015       0         not run   n/a          trunk estimate 95.04% (922 pins at 0.43 um); worst setup from a macro's rdata_out[40]
r6     a24c302  droute       n/a        n/a       n/a          0         0         n/a          clean after pass 5, 5,493 s, 17.0 GB; trunk 92.92% (0.59 um below M6 a pin)
r6     a24c302  eco          -0.014     -0.034    +0.006       n/a       0         n/a          35 changes, clean in one round (559, 9, 5, 0); TT clock slew met; 31 slew pins; no verdict
r6     a24c302  signoff      -0.014     -0.034    +0.006       0         0         n/a          FAIL: slack (SS -14.2 ps) and electrical (31 slew pins) from the ECO; short gone; skew SS 85.9 ps
t20    a24c302  sta trial    n/a        n/a       n/a          not run   not run   n/a          ECO sized place10139 (wire-held, 78 loads); its rerouted net lost 52 ps; misses at FF only
t21    7a1ca60  eco trial    +0.012     0.000     +0.006       n/a       0         n/a          new ECO on r6: far loads buffered; SS +11.5 ps, 0 slew pins
r7     7a1ca60  groute       +0.018     0.000     +0.012       0         not run   n/a          no trunk rule, 35% slew margin; trunk estimate 95.30% (922 pins at 0.40 um)
r7     7a1ca60  droute       n/a        n/a       n/a          0         0         n/a          clean after pass 5, 4,176 s, 16.9 GB; trunk 95.20% on 9_route (t22)
r8     447e08c  eco          +0.009     0.000     -0.001       n/a       0         n/a          trunk nets given M6/M7 guides: trunk 91.23%, clock slew 88.3 ps; reverted
r7     b9da8ce  eco          +0.009     0.000     +0.004       n/a       0         n/a          54 changes, one round (369, 8, 3, 0); 0 slew pins; trunk 94.89%
r7     b9d86f4  signoff      +0.009     0.000     +0.004       0         0         n/a          SIGNOFF PASS, 28 passed; own: trunk 94.89%, SS skew 89.6 ps miss
t26    trial    eco trial    +0.006     0.000     +0.003       n/a       0         n/a          SLVT twins for skew on r7: skew 71.3 ps SS, trunk 95.03%; one clock pin 70.2 ps
r9     e0e5538  droute       n/a        n/a       n/a          0         0         n/a          release run from an empty folder; 9_route equals r7's (SHA-256), 4,120 s
r9     6fcdfdd  eco          +0.012     0.000     +0.005       n/a       0         n/a          31 changes, 17 SLVT twins; skew 70.7 ps SS; trunk 95.04%; clock slew 55.8 ps
r9     6fcdfdd  signoff      +0.012     0.000     +0.005       0         0         n/a          SIGNOFF PASS, 28 passed; every own check passes
r10    646310f  groute       +0.004     0.000     +0.013       0         not run   n/a          release 1.1 from an empty folder; 93,288 cells; worst path in hash round one
r10    646310f  droute       n/a        n/a       n/a          0         0         n/a          clean, 1,955 s, 17.0 GB
r10    646310f  eco          n/a        n/a       n/a          n/a       7         n/a          54 changes; 7 shorts and min-area left after 3 rounds; build lost with the machine
r11    f57e6b5  groute       +0.004     0.000     +0.013       0         not run   13,468       release 1.1 on the replacement machine from an empty folder; equals r10
r11    f57e6b5  droute       n/a        n/a       n/a          0         0         n/a          clean after pass 5, 1,938 s, 17.2 GB
r11    fd6a7ef  eco          n/a        n/a       n/a          n/a       7         n/a          rounds 2 and 3 in round 1's session gave back the same 7; stopped
t28    trial    eco trial    n/a        n/a       n/a          n/a       0         n/a          round 2 in a session of its own on round 1's database: 6 nets, 7 to 0
r11    51513bb  eco          +0.004     0.000     +0.004       n/a       0         n/a          rounds 7, 0; 3 clock pins over 60 ps at TT (117.3 ps, macro_clock_buffer_1/A)
r11    ff395d9  eco          +0.004     0.000     -0.012       n/a       0         n/a          repeater before the skew balance: FF hold -11.8 ps, clock pins 65.2 ps
r11    5e9e057  eco          +0.004     0.000     -0.005       n/a       0         n/a          repeater after the balance: FF hold -5.3 ps, clock pins 65.2 ps, trunk 94.39%
r11    5e9e057  signoff      +0.004     0.000     -0.005       0         0         n/a          FAIL: slack (FF hold -5.3 ps) and clocks (65.2 ps at TT); own trunk 94.39%; 26 passed
t29    3776be3  eco trial    +0.006     0.000     +0.006       n/a       0         n/a          two passes, repeater a copy of its SLVT driver: macro 47.7 ps ahead at SS (window 40)
r12    8a4e7d7  eco          +0.006     0.000     +0.005       n/a       0         n/a          r11's route; pass 1: 40 changes, BUFx4 repeater; pass 2: 1 hold buffer; clock 59.1 ps
r12    41c0933  signoff      +0.006     0.000     +0.005       0         0         n/a          slack and clocks fail only on stale pending rows; every own check passes, trunk 95.44%
r12    43777a8  signoff      +0.006     0.000     +0.005       0         0         n/a          SIGNOFF PASS, 28 passed; every own check passes; release 1.1
====== ======== ============ ========== ========= ============ ========= ========= ============ =============================================

Records: ``i1-place.rst``, ``i2-place.rst``, ``c1-ci.rst``, ``p1-signoff.rst``
(runs ft1, s1, p1, p1g and x1 to global route), ``x1-signoff.rst`` (x1's
detailed route and sign-off verdict), ``c2-ci.rst`` (CI times),
``y2-closure.rst`` (runs y1 to y4, e1 and trials t3 and t4), ``r1-release.rst``
(the release run r1), ``r2-release.rst`` (run r2 and trials t5 to t7), ``r3-eco.rst`` (run r3,
runs r4 to global route, trials t8 to t13), ``r5-r6-tree.rst`` (runs r5 and r6 on a new machine,
trials t14 to t18), ``r7-eco.rst`` (r6's verdict, runs r7 and r8, trials t20 to t23), ``r9-release.rst``
(trials t24 to t27 and the release run r9), ``r10-release.rst`` (release 1.1: its
faults and tests, runs r10 to r12, trials t28 and t29).
