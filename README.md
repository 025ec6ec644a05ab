# rwe: graph random-walk engine

`rwe` takes walk queries on a 64-bit AXI4-Stream, walks each query through a
graph in memory by two dependent reads a step (row entry, then column entry),
and returns the visited vertices as path records on a 256-bit AXI4-Stream.
Four lanes each retire one uniform or alias step per cycle while the read
latency stays under about 110 cycles. It is one flat ASAP7 block of 92,252
placed cells after routing (78,012 at synthesis, run r1) and 24 SRAM macros,
built for 1.0 GHz at SS (0.63 V, 100 C). The specification's Size section
gives the count by unit against the plan's estimate of about 50,000.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the
run records in `runs/`.

## Status

![routed layout of run r7: macros grey, cells by kind, signal wires on M6 and M7 pale, clock trunk red](doc/route.png)

**Signed off by the sign-off command: run r7 gives SIGNOFF PASS in both
modes at every corner.** Two own checks do not pass, so issue 9's closure
is not complete: `backend-checks` misses the trunk share (94.89% against
95%) and the core skew at SS (89.6 ps against 80), both listed in
`signoff/pending`. The own check `checks` failed in the run on a log of the
constraints session that had been cut short when r6's folder was copied
(no 'done' section); the session was run again alone in r7's folder and the
check passed (`runs/r7-eco.rst`).

Run r7 (`runs/r7-eco.rst`) is `make signoff SIGNOFF_FLAGS=--record` at
commit b9d86f4, from a working tree without local changes. Its stages up to
placement were copied from run r6's folder (built from synthesis, same
content) and reused by their content signatures; the tree stage to the
detailed route ran at 7a1ca60, the ECO stage and the finish at b9da8ce, and
the views, the own checks and the sign-off at b9d86f4, where make found every
stage up to date. Its verdict:

    SIGNOFF PASS rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What r7 changed against run r6 (SIGNOFF FAIL on `slack` and `electrical`,
both from its ECO stage):

- The ECO stage's slew repair sized up the driver of a net whose far loads
  missed while the driver's own slew was low. The net was routed again,
  its far loads got worse (324.7 ps at SS) and the path through it lost
  52 ps (r6: SS setup -14.2 ps, 31 slew pins). Such a net's far loads now
  move to a buffer placed amid them. On r6's database (trial t21) this gave
  SS setup +11.5 ps and no slew pin; on r7, +9.3 ps and none.
- The global-route repair aims 35% below the slew limit, from r6's
  extraction against its guides (1.32 to 1.41 times).
- The trunk nets carry no rule of their own: each trunk pin takes 0.40 um
  below M6, against 0.59 um under the trunk rule of r6. r7's routed
  database measured 95.20%; the ECO's clock leaf copies then routed 12
  trunk nets again and left 94.89% (own check `backend-checks`, a miss).
  A run that gave those nets guides on M6 and M7 (r8, 447e08c) made it
  worse, 91.23%, and was not signed off.

The picture shows r7's routed block, drawn by `make route-picture`
(`flow/scripts/route_picture.py`) from the rule checks' layout facts: SRAM
macros dark grey, flops blue, other cells tan, signal wires on M6 and M7
pale grey, clock wires on M6 and M7 orange (leaves) and red (trunk).

The table gives the targets against measured results; each figure names the
run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at SS and FF | SIGNOFF PASS: 28 passed (r6: FAIL on slack and electrical; r3: FAIL on one short) | r7, b9d86f4 |
| Timing after extraction, `func` | setup and hold >= 0 at 1.0 ns, SS, TT and FF, 5% OCV | `slack` passes, 36 of 36 items: worst setup +9.3 ps (SS), worst hold +4.0 ps; ECO report: hold SS +5.5, TT +6.8, FF +4.0 ps, TT setup +145.4, FF +206.9 ps (r6: SS setup -14.2 ps) | r7, b9d86f4 |
| Timing, `shift` | setup and hold >= 0 at 10 ns | every item of `slack` passes | r7, b9d86f4 |
| Slew | Liberty's 320 ps | 0 pins over at every corner in both modes (`electrical` 13 of 13; r6: 15 / 24 / 31 pins at SS / TT / FF) | r7, b9d86f4 |
| Timing after global route, `func` | estimate | r7: SS setup +17.7 ps; hold SS +27.0, TT +21.9, FF +11.9 ps (r6: +5.9 ps; +28.3, +22.0, +14.9 ps) | r7, 7a1ca60; r6, a24c302 |
| Global route | no overflow, reserved tracks blocked | no overflow, 28.31% of resources; repair at 35% slew margin put 348 buffers on 200 nets | r7, 7a1ca60 |
| Detailed route | no violation | 0 violations after the fifth pass (29,943, 5,080, 4,059, 134, 12, 0), 0 antenna violations, 4,176 s on 14 threads at 16.9 GB | r7, 7a1ca60 |
| ECO stage | repairs the last misses on the routed database | 54 instances new or resized (12 clock leaf copies, 3 clock drivers sized, 25 far loads of one wire-held net on a buffer, 38 hold buffers); 109 nets routed in one round (369, 8, 3, 0 violations), 1,662 s; after it SS setup +9.3 ps, hold +5.5 / +6.8 / +4.0 ps, 0 slew pins, clock slew at TT 58.1 ps worst (before: +8.1 ps, 16 slew pins) | r7, b9da8ce |
| Power | (recorded) | 207.8 mW at TT on the bench's workload run at 1.0 GHz | r7, b9d86f4 |
| Throughput, cache off, latency 100 | >= 3,900 steps per 1,000 cycles | 4,000 (signoff bench, 16 of 16 items) | r1, 544e749 |
| Throughput, cache on, low hit rate | >= 3,900 (design review S5) | 3,969 | r1, 544e749 |
| Loop latency | <= 7 cycles | 6 cycles | r3, 5c56eaf |
| Feedthrough | exactly two cycles | 2 cycles on all 576 bits, RTL and the final netlist (`sim-checks`) | r3, 5c56eaf |
| Scan chains | 16, within 10% | 16 chains, 14,162 flops, 1,046 shift cycles with length and polarity in the final netlist (`sim-checks`) | r3, 5c56eaf |
| Reset | no control output unknown after reset | 27 outputs defined, 20 payloads unknown only while their valid is low (`sim-checks`) | r3, 5c56eaf |
| Cells at synthesis | about 45,000 | 78,012 (open: see runs/i1-place.rst) | r1, 544e749 |
| Cells | about 50,000 placed | 80,057 placed, 91,667 after the tree, 92,252 after global route (taps aside) | r1, 544e749 |
| `TAGS` | 64 to 128 | 128 (throughput needs it) | i1, 9b5613a |
| SLVT share | <= 28% | 1.50% on the final database (1,385 of 92,402 cells) | r7, b9d86f4 (own check) |
| Starting utilization, outline | 48%, 2:1, at most 44,430 um2 | 48.08%, die 297.984 x 149.040 um (44,411 um2), core 296.904 x 147.960 um | r1, 544e749 |
| Core skew | <= 80 ps | SS 89.6 ps over 13,979 registers (miss; 74.9 ps after the tree on placement parasitics), TT 71.5, FF 61.8 ps; r6's final: SS 85.9 ps (miss); r3: 75.8 ps | r7, b9d86f4 (own check) |
| Static IR drop | <= 2% per rail | 1.01% (7.07 mV) on the worse rail (`ir` passes) | r7, b9d86f4 |
| Rule figures | 95% of trunk wire on M6 and M7; no padded cells abutting; no shape on a reserved track | trunk share 94.89% of 7,912.3 um in 189 trunk nets after the ECO (miss; 95.20% on the routed database; r6 91.96%, r3 88.87%); 0 abutting padded cells of 21,669; 0 shapes on the 583 M6 and 1,164 M7 reserved tracks (180,709 shapes read) | r7, b9d86f4 (own check) |
| Netlist checks | signoff function and logic groups | lock, design, bench, coverage, mutants, gatesim, size, crossings, structure, equiv and rtl pass | r3, 5c56eaf |
| Mutants, coverage | signoff bars | signoff mutants (2 of 2 items) and coverage (3 of 3 items) pass | r1, 544e749 |

## RTL freeze

The RTL is frozen at commit 9b5613a: `rtl/` and `sim/` are unchanged since,
and the runs so far (p1, p1g, ft1, x1, y1 to y4, r1) called for no RTL
change; r1's `rtl` differences are not traced to the RTL (Status). Coverage stands
at 99.3% of lines and 99.1% of branches (run mut2), and runs in CI. Any later
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

The 2:1 outline at 48% starting utilization gives a die of 297.984 x
149.040 um (44,411 um2, inside the locked 44,430) and a core of 296.904 x
147.960 um (43,930 um2), with a starting utilization of 48.08%, from the
floorplan report of run r1. The width is a whole number of M7 pitch groups.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, whose
Liberty, LEF, GDS and cell models are read where they lie. The Murphi
models need Debian's `rumur`.

## Test command

    make ci

It runs `signoff run signoff/rwe.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its checks, `signoff run --early` on
the placed database, the floorplan and scan check, and the four-state reset
simulation. `.ci/run` installs what it uses and runs the same command.
`make ci` runs its parts side by side in three jobs of two threads (eight
threads at most); one whole `make ci` took 33:02 in a clean clone on this
machine with other runs beside it, against 44:35 before the parts ran side
by side (`runs/c2-ci.rst`), and the CI service reported 744 s for its run at
0f3f2a6. Most of it is timing-driven global placement.

## Sign-off

    make signoff

It builds every stage from synthesis to the routed database, GDS and views
(in `build/rwe/views/`: GDS, LEF abstract with the reserved M6 and M7 tracks
free and the pins in placement order, Liberty and SPEF for SS, TT and FF,
each corner in a session of its own, the scan-inserted netlist, the scan
chain description, and the SDC of both modes; `doc/integration.rst`, section
Views), with the ECO stage on the routed database before the finish, then runs
`signoff run signoff/rwe.toml` in full (both modes, every corner) beside the
project's own checks:

| Own check | make target | Judges |
|---|---|---|
| floorplan, scan and constraints | `checks` | outline, utilization, macros, chains, both modes' constraints |
| rule figures, SLVT, skew | `backend-checks` | trunk wire on M6 and M7, padded cells, reserved tracks, SLVT share, core skew |
| ECO stage | `eco-checks` | its nets routed without fall-back, no router or antenna violation left, timing and clock slew read at every corner |
| LEF abstract | `views-checks` | no shape on a reserved track, every port once, pin sides and order, supply pins on M9 (each Liberty view is compared with the block's own port timing as `make views` builds it) |
| scan shift | `scan-sim` | every chain shifts a pattern with its length and polarity |
| four-state reset | `reset-sim` | no control output unknown after reset (Icarus) |
| feedthrough | `feedthrough-sim` | 576 bits, exactly two cycles, RTL and final netlist |
| loop latency | `loop-latency` | at most 7 cycles in the bench |

`backend-checks-bad`, `sim-checks-bad` and `views-checks-bad` run each own
check on a faulty input and fail unless every one fails (`eco-checks` is
run on four faulty report sets inside `backend-checks-bad`). A miss of either kind stands in
`signoff/pending` with its figure. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, which run r1 wrote. In run r1 the stages through
global route took 74 minutes on 8 threads (placement 13, tree 42, global
route 18), detailed routing 2 hours 57 minutes on 14 threads at up to
35.7 GB (on the machine of runs r5 and r6, 88 to 92 minutes at 17 GB), the ECO's repair 8 minutes, and the sign-off command 105 minutes
with 8 jobs, most of them in its SDC audits. The ECO's route reroutes over
the whole die, about 40 minutes a pass. Detailed routing needs the
machine's memory to itself.

The supply is fed over the block's M9 pins, which cover every M9 strap over
its full length; sign-off's static drop analysis feeds each rail there.

`rwe` is the only level, so no flat timing across a hierarchy is needed.

## Release 1.0

Release 1.0 is commit 544e749 as built by run r1: one `make signoff` from an
empty build folder on a new machine, every stage from synthesis to the
routed database, the ECO stage, the finish, the views and the own checks,
with the sign-off in full (`runs/r1-release.rst`). Its verdict:

    SIGNOFF FAIL rwe (not signed off): 21 passed; failed: equiv, rtl, structure, ir, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

**The block is not signed off.** The release records where 1.0 stands; its
`runs/signoff.csv` is the record that later runs are compared with.

Views as r1 built them in `build/rwe/views/` (SHA-256 after the own checks,
which rebuilt the SPEF and Liberty views by date, see `runs/r1-release.rst`;
the SPEF files carry the date of their writing, so a rebuild gives other sums
for them). `rwe.v` carries the port-net fault:

    6e2b952fb585bea8ad6ee2cf336c0ce1779a7f57b95a4c9569a43c88335357e3  rwe.gds
    a1aeb9b8be3be5d71426d21775d7696e9796567aad4359a5a3a5da9b6bf9855e  rwe.lef
    836a3dfb97a151bed74e98229aa0d1def3dcf789e4cf5e27a15424697c23a8e8  rwe.v
    128bb95077dc7a837dfca2f9e6b74a6bac7c52f85e1c7dcb07f57a350ed5cd1b  rwe_chains.txt
    c70924534ca77616ecf7d7a817836643a385e3f2a3f9a6a58e18a87ed23dea8c  rwe_func.sdc
    0076754678071393867c636b817fd8bf779abd34f303c9a877275e68a0e5c252  rwe_shift.sdc
    78253ab558bc4cef842fc34aef7d29c529bc315f86d58fbab3871ae1e62dc8ff  rwe_SS.lib
    c4fa8c4c816d47570257e547eefce9dedebe11fb088b13aa7cb87b88aa9907cc  rwe_TT.lib
    846a208bad0ebbb48d51877e6a09ef76fb7f5c1baba1ea3329abff2fa42f3518  rwe_FF.lib
    730df81132311be7bff2461f65bfa8008301c341ffd6f4db7a259f62c811d131  rwe_SS.spef
    724877e413c2a9d6f6e1f90af6da77bdd0fb22b987e38e0ced749a6c18de33cd  rwe_TT.spef
    f09dbe7295b31e2471d3c52e8775dc29056c4078fb8003d30ccf7999ea098782  rwe_FF.spef

Closed in 1.0: setup at every corner in both modes, hold at SS and TT, the
static IR drop (1.02% / 0.97%), detailed routing with no violation, no
padded cells abutting, no shape on a reserved track, SLVT share, the macro
clock window, the function and logic checks but the three of the port-net
fault, and the own simulation checks (Status table).

Open in 1.0, each in `signoff/pending`: the FF hold endpoint (-0.6 ps), the
306 slew pins behind `test_mode`, the port-net fault (`structure`, `equiv`,
`rtl`, and the simulation checks that could not compile the netlist) with
`rtl`'s 22 untraced registers, the ECO route (stopped for session time), the
leaf whose far loads break the clock slew at TT and the core skew at SS
(86.6 ps), and the trunk share (90.99%).
Fixes for all but the trunk share are committed after the release commit
(9ef3b1b, bdd5c23, 9a14c4a, a066307); runs r2 and r3 build them
(`runs/r2-release.rst`, `runs/r3-eco.rst`).

### Run r7's views, a release candidate

Run r7 is the first run with SIGNOFF PASS. It is not yet made release 1.0:
its own checks miss the trunk share and the core skew at SS, and
`doc/integration.rst` still gives r1's figures. The views as r7 built them
in `build/rwe/views/` (SHA-256; the SPEF files carry the date of their
writing):

    3a305e5412dbd5fb6bc0bc69782ec9350fc3539b0e9cebf7e0c616500e62d027  rwe.gds
    a1aeb9b8be3be5d71426d21775d7696e9796567aad4359a5a3a5da9b6bf9855e  rwe.lef
    50931c81d801171812eac2487853a4b1d4b4a192798b5941526a56ff38c564be  rwe.v
    128bb95077dc7a837dfca2f9e6b74a6bac7c52f85e1c7dcb07f57a350ed5cd1b  rwe_chains.txt
    dc70db2cc134c8731ae9642f84f6b18be1dcd6fd9bb8006cf99cd3f9e31b1a57  rwe_func.sdc
    039add64b5f2db7780c5de0761e7fc6c11bb1f66ff4c9c8fc0885d44ebd1d068  rwe_shift.sdc
    f853d789a8189954dc5c8d40e0b507511835c46d3b9140feca3638ef4071ac7a  rwe_SS.lib
    d1585ec06616353fab7a29022063adc1b57b73787bfee030bd21b26b576f343f  rwe_TT.lib
    c32ddc3d55650fff3c7ef04e1329aeee3126b9457205f5de347482c362e11c7b  rwe_FF.lib
    ba573e029eed22ba2238457a6e3bad6639b00dcc3a1e02bbe96113472b1f16a1  rwe_SS.spef
    43042e9aa290e64db0a82b681fcd1d17522c9272c469aae67c470a44883fc3f4  rwe_TT.spef
    51c21b0dc9156a4e8443fee0e57b57dbd0f899ed2a87cc44bda2489c27bb997a  rwe_FF.spef

## Closed and open

Closed: the specification, interface and design review; the reference
model and the two Murphi models (`make model`, outside CI); the full-size
RTL, frozen at 9b5613a; the bench (12 runs, exact compare, throughput
figures); mutants and coverage; both modes' constraints; the flow from
synthesis to the routed database, GDS and views in `make`, one script and
one saved database a stage, routed clean (x1, r1); setup at every corner
and the static IR drop (r1); the own checks and their faulty inputs; the
views and integration notes (`doc/integration.rst`).

Open now (run r7, b9d86f4, SIGNOFF PASS; `signoff/pending`): the trunk
share, 94.89% against 95%, and the core skew at SS, 89.6 ps against 80
(own check `backend-checks`). r3's short and r6's setup and slew misses are
closed. The items below are r3's record (figures of run r3 at 5c56eaf,
`runs/r3-eco.rst`). r2's hold miss at FF, its clock slew miss at TT and its
core skew at SS are closed there by the ECO stage, whose route now ends.

- The ECO route left one short on M2, between `_003553_` (a net it routed)
  and `_047065_` (untouched, without guides), after 566, 24, 7, 3, 3 and 1
  violations in its passes. It fails `routing`, `lvs` and `eco-checks`.
  7d8f687 adds routing rounds that take up the nets that the router's report
  names; they have not run yet.
- Trunk share 88.87% against 95% (`backend-checks`). The ECO stage rerouted
  `delaynet_4_clk` with 193.8 um below M6. Attempts so far:
  - measured: x1 85.84%, r1 90.99%, r2 89.83%;
  - global route estimates: y1 92.27%, y2 90.63%, y4 92.46%;
  - trial t7, short trunk levels removed at the tree stage: 36 of 887 pins,
    too few;
  - trial t10, larger clusters: up to 23% fewer trunk pins, but ten times
    the clock pins over 60 ps at TT;
  - run r4, the trunk rule (double spacing on M6 and M7 only, where the
    tree builder's rule on every layer cost 0.72 um below M6 a pin against
    0.40) and the lift of trunk guides below M6: 94.14% at global route;
  - run r6, the small gated trees rebuilt in clusters: 1,126 to 922 trunk
    pins, 95.04% at global route, 92.92% on the routed database.

  What limits it now is the wire below M6 at each pin: 0.59 um on r6,
  where every trunk net carries the trunk rule, against 0.40 um for r2's
  trunk nets without a rule. At 0.40 um a pin r6 would reach about 95.1%.
  The next attempt builds the trunk without a rule; the estimate's pin drop
  (`CTS_TRUNK_PIN_DROP_UM`, 0.43) is to be set from the measured figure with
  that change.
- Cell count: synthesis gives 78,012 cells and the block has 92,266 after
  global route (r2), against the specification's estimate of about 50,000
  placed cells. `TAGS` stays at 128 because 64 tags cannot sustain the
  throughput goal at a latency of 100 cycles (`runs/i1-place.rst`).
- Release 1.0's run r1 is SIGNOFF FAIL. r2, built in r1's folder, is
  SIGNOFF OPEN, r3 is SIGNOFF FAIL on one short, and r6 SIGNOFF FAIL on
  slack and slew. Run r7 (b9d86f4) is the first SIGNOFF PASS; it is not yet
  made the release (section Release 1.0).
