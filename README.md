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

![routed layout of run r1 (M3, M4, M6, M7)](doc/route.png)

Not signed off. Run r1, the release run of 1.0, is one `make signoff` from
an empty build folder at commit 544e749 (`runs/r1-release.rst`). It routed
the full-size design with no violation and ran `signoff run
signoff/rwe.toml` in full, both modes at SS, TT and FF, to its verdict:

    SIGNOFF FAIL rwe (not signed off): 21 passed; failed: equiv, rtl, structure, ir, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against run x1, slack and IR drop have closed at their cause: setup at SS
is +10.9 ps (x1 -16.1), hold at SS and TT +13.3 and +8.7 ps, and the static
drop 1.02% on VDD and 0.97% on VSS (x1 3.43% and 2.19%). What is left:

- one hold endpoint at FF, -0.6 ps, which the ECO stage would have
  repaired; its route was stopped for session time and the stage fell back
  to the routed database (own check `eco-checks`);
- 306 pins over Liberty's 320 ps slew, all in the cone of `test_mode`'s
  inverter (282 loads, 5.7 ns), which case analysis hid from repair once
  placement stopped keeping the synthesis buffers;
- `structure`, `equiv` and `rtl`: the netlist written from the final
  database joins a net named `m_path_tkeep[8]` to that port (a second
  driver and a loop), because placement's buffer removal and port buffering
  left the merged net of eight equal outputs under the port's name; `rtl`
  also finds 22 registers that differ or are undecided, not yet traced;
- `clocks`: 42 clock pins over the 60 ps clock slew at TT (worst 79.4 ps),
  the far loads of one leaf, which also make the core skew at SS 86.6 ps
  against 80 (own check; 70.8 at TT, 63.6 at FF);
- own checks: trunk share 90.99% against 95%; the simulation checks could
  not compile r1's netlist (the port-net fault), and pass on it once its
  port nets are renamed.

Fixes for all but the trunk share are committed after r1, and run r2
(`runs/r2-release.rst`) builds them in r1's build folder: the port nets
renamed (9ef3b1b, 7fc3d3e), the tree stage's repair with `test_mode` free
(bdd5c23), and the ECO stage's clock leaf split with its fall-back
(9a14c4a). r2 has routed clean (no overflow at global route; no violation
after the seventh pass of detailed route) and run the ECO stage's repair.
On its extracted wires no pin is over its slew limit (r1: 306, so the
`test_mode` fix holds and its pending rows are removed), SS setup is +15.6
ps, and hold is +12.7 / +6.6 / -4.2 ps at SS / TT / FF before the ECO's
repair; 10 clock nets have a load over 56 ps at TT, and the ECO stage split
7 leaves and sized up 3 drivers. The ECO's route, the finish, the views, the
own checks and the sign-off on r2 are not yet run, so r2 has no verdict. Trials outside make (`runs/r2-release.rst`):

- on r1's final database with its port nets renamed, the sign-off's `rtl`,
  `structure` and `equiv` pass in full, `rtl`'s 22 registers among them
  (trial t6), so their pending rows are removed (a066307);
- on r1's routed database, the ECO stage found 9 clock nets with a load
  over 56 ps at TT, made 11 buffer copies on 7 leaves whose loads macros set
  apart, and sized up two drivers (trial t5); its route was not tried.

Each miss of r1 that no trial has cleared stands in `signoff/pending` with
its figure. The picture shows r1's routed layout (M3, M4, M6 and M7; the kit
has no layout of the SRAM macros, which show as dark rectangles).

The table gives the targets against measured results; each figure names the
run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at SS and FF | SIGNOFF FAIL: equiv, rtl, structure, ir (only x1's stale pending rows), slack (FF hold), clocks (leaf slew at TT); electrical open (listed); 21 checks pass | r1, 544e749 |
| Timing after extraction, `func` | setup and hold >= 0 at 1.0 ns, SS, TT and FF, 5% OCV | SS setup +10.9 ps; hold SS +13.3, TT +8.7, FF -0.6 ps (1 endpoint); TT setup +153.7 ps, FF setup +218.5 ps (x1: SS setup -16.1, hold -6.8 / -3.2 / -5.2 ps) | r1, 544e749 |
| Timing, `shift` | setup and hold >= 0 at 10 ns | setup +4,799.3 ps at SS; hold as in `func` | r1, 544e749 |
| Slew | Liberty's 320 ps | 306 pins over at every corner, worst 5,714.5 ps at SS, all behind `test_mode`'s inverter (x1: 36 pins) | r1, 544e749 |
| Timing after global route, `func` | estimate | SS setup +23.3 ps; hold SS +33.4, TT +21.6, FF +14.8 ps (r2: +12.4 ps; +32.6, +21.6, +15.0 ps) | r1, 544e749 (equal to y4, e796052); r2, a066307 |
| Global route | no overflow, reserved tracks blocked | no overflow, 28.70% of resources | r1, 544e749 |
| Detailed route | no violation | 0 violations after the seventh pass, 0 antenna violations, 10,609 s on 14 threads; signoff drc and lvs pass | r1, 544e749 |
| ECO stage | repairs the last misses on the routed database | 16 instances changed on extracted timing; route stopped for session time 873.8 s in, fell back (`eco-checks` fails) | r1, 544e749 |
| Power | (recorded) | 208.53 mW at TT on the bench's workload run at 1.0 GHz (x1: 216.65 mW) | r1, 544e749 |
| Throughput, cache off, latency 100 | >= 3,900 steps per 1,000 cycles | 4,000 (signoff bench, 16 of 16 items) | r1, 544e749 |
| Throughput, cache on, low hit rate | >= 3,900 (design review S5) | 3,969 | r1, 544e749 |
| Loop latency | <= 7 cycles | not run on r1 (`sim-checks` stopped at `scan-sim`); 6 cycles on x1 | x1, 0d2d862 |
| Feedthrough | exactly two cycles | 2 cycles on all 576 bits, RTL and r1's final netlist with its port nets renamed (trial outside make; in r1's make the check did not run) | r1, 544e749 and 7fc3d3e |
| Scan chains | 16, within 10% | 16 chains, 14,162 flops, shift with length and polarity in r1's final netlist with its port nets renamed (trial outside make); in r1's make `scan-sim` could not compile the netlist (port-net fault) | r1, 544e749 and 7fc3d3e |
| Reset | no control output unknown after reset | not run on r1 (`sim-checks` stopped at `scan-sim`); pass on x1 | x1, 0d2d862 |
| Cells at synthesis | about 45,000 | 78,012 (open: see runs/i1-place.rst) | r1, 544e749 |
| Cells | about 50,000 placed | 80,057 placed, 91,667 after the tree, 92,252 after global route (taps aside) | r1, 544e749 |
| `TAGS` | 64 to 128 | 128 (throughput needs it) | i1, 9b5613a |
| SLVT share | <= 28% | 1.64% on the final database (1,512 of 92,252 cells) | r1, 544e749 (own check) |
| Starting utilization, outline | 48%, 2:1, at most 44,430 um2 | 48.08%, die 297.984 x 149.040 um (44,411 um2), core 296.904 x 147.960 um | r1, 544e749 |
| Core skew | <= 80 ps | SS 86.6 ps over 13,979 registers (miss; the tree stage estimated 72.5), TT 70.8, FF 63.6 ps; macros 4.3 to 34.0 ps ahead of the register mean | r1, 544e749 (own check) |
| Static IR drop | <= 2% per rail | VDD 1.02% (7.12 mV), VSS 0.97% (6.78 mV) (x1: 3.43%, 2.19%) | r1, 544e749 |
| Rule figures | 95% of trunk wire on M6 and M7; no padded cells abutting; no shape on a reserved track | trunk share 90.99% of 7,989.1 um in 210 trunk nets (miss; x1 85.84%); 0 abutting padded cells of 21,669; 0 shapes on the 583 M6 and 1,164 M7 reserved tracks | r1, 544e749 (own check) |
| Netlist checks | signoff function and logic groups | lock, design, bench, coverage, mutants, gatesim (24 of 24), size, crossings pass; structure, equiv and rtl fail on the port-net fault (r1); with r1's port nets renamed, structure, equiv and rtl pass in full (trial t6) | r1, 544e749; t6, 9a14c4a |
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
| ECO stage | `eco-checks` | the ECO's nets routed with no violation and no fall-back to the unchanged routed database; timing after it read at every corner, and the clock slew at TT (reported, not judged) |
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
35.7 GB, the ECO's repair 8 minutes, and the sign-off command 105 minutes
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
(9ef3b1b, bdd5c23, 9a14c4a, a066307); run r2 builds them and has not yet
reached its sign-off.

## Closed and open

Closed: the specification, interface and design review; the reference
model and the two Murphi models (`make model`, outside CI); the full-size
RTL, frozen at 9b5613a; the bench (12 runs, exact compare, throughput
figures); mutants and coverage; both modes' constraints; the flow from
synthesis to the routed database, GDS and views in `make`, one script and
one saved database a stage, routed clean (x1, r1); setup at every corner
and the static IR drop (r1); the own checks and their faulty inputs; the
views and integration notes (`doc/integration.rst`).

Open (each in `signoff/pending`, figures of run r1, `runs/r1-release.rst`):

- Port-net fault: `structure`, `equiv` and `rtl` fail because the netlist
  joins a net named `m_path_tkeep[8]` to that port. Fixed in 9ef3b1b
  (nets under a port's name are renamed after `buffer_ports` and at the
  finish). On r1's final database with the nets renamed, all three pass in
  full, `rtl`'s 22 registers among them (trial t6); r2 builds the fix, and
  its sign-off has not yet run.
- Slew: 306 pins behind `test_mode`'s inverter in r1. Fixed in bdd5c23 (the
  tree stage repairs with `test_mode` free, as with `scan_en`); r2's routed
  and extracted database has no pin over its slew limit. Sign-off has not
  yet judged it.
- Hold at FF: one endpoint at -0.6 ps. A global-route margin of 20 ps
  (31f0ff6) put 3,814 endpoints under it in r2 and was stopped; the margin
  is 15 again (a066307), and the ECO stage repairs what extraction shows.
- ECO stage: on r1 it changed 16 instances, and its route was stopped 873.8
  s in, because its first pass reroutes over the whole die (about 40
  minutes here) and the sign-off would not have ended inside the session.
  It has still not routed to its end on a routed database. A full `make
  signoff` with the ECO takes about seven hours on this machine.
- Clock slew at TT and core skew at SS: 42 clock pins over 60 ps (79.4
  ps) and 86.6 ps against 80. The ECO stage now splits each leaf whose loads
  macros set apart (9a14c4a, trial t5); not yet routed. Core skew: 86.6 ps
  at SS after routing against the tree stage's 72.5 ps
  estimate. The two latest registers (u_lane3.u_column_response.retry_tag[1]
  and [2], 383.9 ps) are the far loads of one leaf of 32, 30 um from its
  buffer; without them the spread is 70.9 ps. The tree stage times leaf
  wires with M5's resistance, where the router puts them on M2 to M4.
- Clock trunk share: 90.99% against 95%, the fifth attempt (x1 85.84%
  measured; estimates y1 92.27%, y2 90.63%, y4 92.46%). 477 of the trunk's
  916 load pins lie in the 29 gated groups' H-trees and 244 are leaf
  buffers; the tree builder's 365 dummy loads are almost all on leaf nets,
  so they are not the lever (`runs/r1-release.rst`). Of the 720 um of trunk
  wire below M6, 137.7 um is one net, `delaynet_4_clk`, the only trunk net
  that global route guides on M4 and M5 (again in r2); with it on M6 and M7
  the share would be about 92.6%. The pin drops (0.52 um a pin over 1,126
  pins) hold the rest and cap the share near 92.7% for this tree: 95% needs
  about 1.5 times the trunk wire per trunk pin, fewer and longer trunk nets,
  a change of the tree stage (`runs/r2-release.rst`).
- Cell count. Synthesis gives 78,012 cells and the block has 92,252 after
  global route (r1), against the specification's estimate of about 50,000
  placed cells. `TAGS` stays at 128 because 64 tags cannot sustain the
  throughput goal at a latency of 100 cycles (`runs/i1-place.rst`).
- Date-based rules: closed by 462e71d, after r2 started: every rule
  without a signature names its source files by content stamps. r2's own
  make still runs the date-based rules.
