# rwe: graph random-walk engine

`rwe` takes walk queries on a 64-bit AXI4-Stream, walks each query through a
graph in memory by two dependent reads a step (row entry, then column entry),
and returns the visited vertices as path records on a 256-bit AXI4-Stream.
Four lanes each retire one uniform or alias step per cycle while the read
latency stays under about 110 cycles. It is one flat ASAP7 block of 92,302
placed cells after routing (78,012 at synthesis, run x1) and 24 SRAM macros,
built for 1.0 GHz at SS (0.63 V, 100 C). The specification's Size section
gives the count by unit against the plan's estimate of about 50,000.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the
run records in `runs/`.

## Status

![routed layout of run x1 (M3, M4, M6, M7)](doc/route.png)

Not signed off. Run x1, one `make signoff` at commit e435e38 (synthesis to
global route reused by signature, see `runs/x1-signoff.rst`), routed the
full-size design with no violation and ran `signoff run signoff/rwe.toml`
in full, both modes at SS, TT and FF, to its verdict:

    SIGNOFF FAIL rwe (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of its misses stands in `signoff/pending` with its figure. The own
checks did not run in that make (a fault of the views script, fixed in
0d2d862); run afterwards on the same database, all pass but the clock
trunk share (85.84% against 95%), which is listed too. The picture shows
x1's routed layout (M3, M4, M6 and M7; the kit has no layout of the SRAM
macros, which show as dark rectangles).

Since x1, the closure changes of `runs/y2-closure.rst` (new grid and
macro channels, partner-balanced clock gates, a register band in the tree,
repair at SS, TT and FF, synthesis buffers removed, the ECO stage in make)
have been judged through global route on runs y2 to y4; none of them has
been detail-routed or signed off yet. Run y4 (e796052) stands at global
route with no overflow, SS setup +23.3 ps and hold +14.8 ps or more at every
corner after repair, core skew 72.9 ps at SS, a static drop estimate of
0.88% (VDD) and 0.97% (VSS), and a trunk share estimate of 92.46%, which
still misses 95%. The x1 figures below remain the last measured after
routing.

The table gives the targets against measured results; each figure names the
run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at SS and FF | SIGNOFF FAIL: ir, slack, electrical; 25 checks pass | x1, e435e38 |
| Timing after extraction, `func` | setup and hold >= 0 at 1.0 ns, SS, TT and FF, 5% OCV | SS setup -16.1 ps (98 endpoints); hold SS -6.8 ps (2), TT -3.2 ps (2), FF -5.2 ps (77); TT setup +162.7 ps, FF setup +224.3 ps | x1, e435e38 |
| Timing, `shift` | setup and hold >= 0 at 10 ns | setup +4,830.3 ps at SS; hold as in `func` (-6.8 ps at SS) | x1, e435e38 |
| Slew | Liberty's 320 ps | 36 pins over at SS, worst 618.5 ps; 13 over at TT and at FF | x1, e435e38 |
| Timing after global route, `func` | estimate | SS setup +3.7 ps, FF hold +4.9 ps (p1); SS setup +2.2 ps, FF hold +5.0 ps (x1) | p1, 61ff020; x1, f3e2410 |
| Global route | no overflow, reserved tracks blocked | no overflow, 29.32% of resources (p1), 28.07% (x1) | p1, 61ff020; x1, f3e2410 |
| Detailed route | no violation | 0 violations after the seventh pass, 0 antenna violations; signoff routing, drc and lvs pass | x1, e435e38 |
| Power | (recorded) | 216.65 mW at TT on the bench's workload run at 1.0 GHz (macros 152.2 mW, leakage 3.2 mW) | x1, e435e38 |
| Throughput, cache off, latency 100 | >= 3,900 steps per 1,000 cycles | 4,000 | x1, e435e38 |
| Throughput, cache on, low hit rate | >= 3,900 (design review S5) | 3,969 | x1, e435e38 |
| Loop latency | <= 7 cycles | 6 cycles (bench and `loop-latency` check) | x1, e435e38 and 0d2d862 |
| Feedthrough | exactly two cycles | 2 cycles on all 576 bits, RTL and the final netlist (`feedthrough-sim`) | x1, 0d2d862 |
| Scan chains | 16, within 10% | 16 chains of 885 and 886 flops, 3 lockup latches (p1); all 16 shift with their length and polarity in the final netlist, 14,162 flops, 1,046 shift cycles (`scan-sim`) | p1, 61ff020; x1, 0d2d862 |
| Reset | no control output unknown after reset | 27 outputs defined, 20 payloads unknown only while their valid is low, RTL and synthesized netlist (`reset-sim`) | x1, 0d2d862 |
| Cells at synthesis | about 45,000 | 78,012 (open: see runs/i1-place.rst) | p1, 61ff020 |
| Cells | about 50,000 placed | 81,453 placed; after global route 99,893 (p1) and 92,302 (x1) | p1, 61ff020; x1, f3e2410 |
| `TAGS` | 64 to 128 | 128 (throughput needs it) | i1, 9b5613a |
| SLVT share | <= 28% | 1.15% on the routed database (1,062 of 92,302 cells) | x1, 0d2d862 (own check) |
| Starting utilization, outline | 48%, 2:1 | 48.06%, 298.08 x 149.04 um die | p1, 61ff020 |
| Core skew | <= 80 ps | 73.6 ps at SS over 13,979 registers (mean 359.5 ps), 57.1 ps at FF; macros -38.5 to +20.2 ps from the register mean at SS | x1, 0d2d862 (own check) |
| Core skew after the tree (estimate) | <= 80 ps | 72.9 ps at SS, 56.8 ps at TT, 50.0 ps at FF; macros -35.0 to -4.6 ps from the register mean (y2 was 83.5 ps at SS) | y4, e796052 (own check `cts-checks`) |
| Static IR drop (own estimate) | <= 2% per rail | VDD 0.88%, VSS 0.97% at global route, new grid, x1's workload power | y4, e796052 (`make ir`) |
| Trunk share (estimate from global-route guides) | 95% on M6 and M7 | 92.46% (1,126 trunk pins, 144.2 um of guides below M6); 575 of the pins lie in the gated groups' trees | y4, e796052 (`groute-checks`) |
| Timing after global route, `func` (new flow) | estimate | SS setup +23.3 ps; hold SS +33.4, TT +21.6, FF +14.8 ps; no overflow, 28.70% | y4, e796052 |
| Static IR drop | <= 2% per rail | VDD 3.43% (24.0 mV), VSS 2.19% (15.3 mV) | x1, e435e38 |
| Rule figures | 95% of trunk wire on M6 and M7; no padded cells abutting; no shape on a reserved track | trunk share 85.84% of 13,352 um in 392 trunk nets (miss); 0 abutting padded cells of 21,669; 0 shapes on the 583 M6 and 1,165 M7 reserved tracks; on the routed database | x1, 0d2d862 (own check) |
| Netlist checks | signoff function and logic groups | lock, design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings pass on the final netlist | x1, e435e38 |
| Mutants, coverage | signoff bars | mutants 30 of 30 and 20 of 20; 99.27% of lines (546 of 550), 99.13% of branches (227 of 229) | x1, e435e38 |

## RTL freeze

The RTL is frozen at commit 9b5613a: `rtl/` and `sim/` are unchanged since,
and the runs so far (p1, p1g, ft1, x1) called for no RTL change. Coverage stands
at 99.3% of lines and 99.1% of branches (run mut2), and runs in CI. Any later
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

The 2:1 outline at 48% starting utilization gives a die of 298.08 x
149.04 um (44,426 um2) and a core of 297.00 x 147.96 um (43,944 um2), with
a starting utilization of 48.06%, measured on the placed database of run p1.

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
| ECO stage | `eco-checks` | the ECO's nets routed with no violation and no fall-back to the unchanged routed database; timing after it read at every corner |
| LEF abstract | `views-checks` | no shape on a reserved track, every port once, pin sides and order, supply pins on M9 (each Liberty view is compared with the block's own port timing as `make views` builds it) |
| scan shift | `scan-sim` | every chain shifts a pattern with its length and polarity |
| four-state reset | `reset-sim` | no control output unknown after reset (Icarus) |
| feedthrough | `feedthrough-sim` | 576 bits, exactly two cycles, RTL and final netlist |
| loop latency | `loop-latency` | at most 7 cycles in the bench |

`backend-checks-bad`, `sim-checks-bad` and `views-checks-bad` run each own
check on a faulty input and fail unless every one fails (`eco-checks` is
run on three faulty report sets inside `backend-checks-bad`). A miss of either kind stands in
`signoff/pending` with its figure. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, which run x1 wrote. In run p1 the stages through
global route took 1.5 hours on 8 threads; in run x1 detailed routing took
2 hours 19 minutes on 14 threads at up to 34.7 GB, and the sign-off command
93 minutes with 8 jobs, 82 of them in its SDC audits. Detailed routing
needs the machine's memory to itself.

The supply is fed over the block's M9 pins, which cover every M9 strap over
its full length; sign-off's static drop analysis feeds each rail there.

`rwe` is the only level, so no flat timing across a hierarchy is needed.

## Closed and open

Closed: the specification, interface and design review; the reference
model and the two Murphi models (`make model`, outside CI); the full-size
RTL, frozen at 9b5613a; the bench (12 runs, exact compare, throughput
figures); mutants and coverage; both modes' constraints; the flow from
synthesis to the routed database, GDS and views in `make`, one script and
one saved database a stage, routed clean (x1); the own checks and their
faulty inputs.

Open:

- Sign-off. Run x1's verdict is SIGNOFF FAIL on three checks, each item
  listed in `signoff/pending` (`runs/x1-signoff.rst`):
  - slack: setup -16.1 ps at SS (98 endpoints) and hold -3.2 to -6.8 ps at
    SS, TT and FF in both modes; both worst paths start behind a lane's
    row-capture clock gate, whose registers sit 57 to 68 ps from the
    registers they talk to;
  - electrical: 36 pins over Liberty's 320 ps slew at SS, on nets that a
    BUFx2 of the synthesized netlist drives over routed wires;
  - ir: static drop 3.43% on VDD in the channel between two macros at
    the west end of the upper macro row, and 2.19% on VSS at macro pins,
    against 2%. The cure changes the grid and reruns the flow from the
    grid stage.
- Clock trunk share (own check `backend-checks`, in `signoff/pending`):
  85.84% of the trunk wire on M6 and M7 against 95%; 1,891 um of 13,352 um
  lies on M2 to M5. The other own checks pass on x1's final database
  (run at 0d2d862, after the views fix).
- ECO stage. `make signoff` now runs it on the routed database in four
  stages (extract, repair, route, report). On x1's routed database (run e1)
  its route stood at 564 violations at 30% of the first pass, against 1.4
  million before, but stopped twice with DRT-1231 (a scan enable pin without
  access point, on a net it had not touched). The route stage now takes up
  the nets that the router names and routes again, up to three tries; that
  retry has not yet run on a routed database (`runs/y2-closure.rst`).
- Cell count. Synthesis gives 78,012 cells and the clock tree and its hold
  repair bring the block to 92,302 after global route (x1), against the
  specification's estimate of about 50,000 placed cells. `TAGS` stays at
  128 because 64 tags cannot sustain the throughput goal at a latency of 100
  cycles (`runs/i1-place.rst`).
- Macro clock window. One macro (`u_lane0.u_row_stage.u_data`) is clocked
  23.5 ps after the register mean, outside the planned window of 0 to 40 ps
  early (design review R10); the other 23 are 2.5 to 33.7 ps early.

