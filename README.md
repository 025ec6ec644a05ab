# rwe: graph random-walk engine

`rwe` takes walk queries on a 64-bit AXI4-Stream, walks each query through a
graph in memory by two dependent reads a step (row entry, then column entry),
and returns the visited vertices as path records on a 256-bit AXI4-Stream.
Four lanes each retire one uniform or alias step per cycle while the read
latency stays under about 110 cycles. It is one flat ASAP7 block of about
50,000 placed cells and 24 SRAM macros, built for 1.0 GHz at SS (0.63 V,
100 C).

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the
run records in `runs/`.

## Status

![cell placement after global route, run p1](doc/groute.png)

Not signed off, and no full sign-off run has reached its verdict yet. Run
p1, the first `make signoff` from a clean checkout, reached detailed
routing; the router had not finished when the session ended, so there is no
routed database, GDS or verdict yet. The picture shows p1's cells after
global route (flops blue, clock gates red, buffers green, other logic
orange, macros grey).

The table gives the targets against measured results; each figure names the
run and commit that made it. Run p1 is one `make signoff` from a clean
checkout (`runs/p1-signoff.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at SS and FF | no verdict: detailed routing unfinished | p1, e98303a |
| Timing after global route, `func` | setup and hold >= 0 at 1.0 ns, SS and FF, 5% OCV | SS setup +3.7 ps, FF hold +4.9 ps (p1); SS setup +2.2 ps, FF hold +5.0 ps (x1) | p1, 61ff020; x1, f3e2410 |
| Global route | no overflow, reserved tracks blocked | no overflow, 29.32% of resources (p1), 28.07% (x1) | p1, 61ff020; x1, f3e2410 |
| Detailed route | no violation | 32,739 violations after the first pass, 278 after the fourth, 22 after the eighth; stopped unfinished | p1, e98303a |
| Throughput, cache off, latency 100 | >= 3,900 steps per 1,000 cycles | 4,000 | p1g, 37f1f18 |
| Throughput, cache on, low hit rate | >= 3,900 (design review S5) | 3,969 | p1g, 37f1f18 |
| Loop latency | <= 7 cycles | 6 cycles (bench; `loop-latency` check) | p1g, 37f1f18; s1, a7f275b |
| Feedthrough | exactly two cycles | 2 cycles on all 576 bits, RTL and the clock-tree netlist (`feedthrough-sim`) | s1, a7f275b |
| Scan chains | 16, within 10% | 16 chains of 885 and 886 flops, 3 lockup latches; all 16 shift with their length and polarity (`scan-sim`) | p1, 61ff020; s1, a7f275b |
| Reset | no control output unknown after reset | 27 outputs defined, 20 payloads unknown only while their valid is low (`reset-sim`) | s1, a7f275b |
| Cells at synthesis | about 45,000 | 78,012 (open: see runs/i1-place.rst) | p1, 61ff020 |
| Cells | about 50,000 placed | 81,453 placed; after global route 99,893 (p1) and 92,302 (x1) | p1, 61ff020; x1, f3e2410 |
| `TAGS` | 64 to 128 | 128 (throughput needs it) | i1, 9b5613a |
| SLVT share | <= 28% | 1.0% (p1), 1.15% (x1) after global route | p1, 61ff020; x1, f3e2410 |
| Starting utilization, outline | 48%, 2:1 | 48.06%, 298.08 x 149.04 um die | p1, 61ff020 |
| Core skew | <= 80 ps | not measured on the routed design; register arrivals at SS after the tree (estimated wires) span 338.2 to 407.0 ps | p1, 61ff020 |
| Static IR drop | <= 2% per rail | not measured: needs the routed database | |
| Rule figures | 95% of trunk wire on M6 and M7; no padded cells abutting; no shape on a reserved track | trunk share not measured (needs routed wires); 0 abutting padded cells of 21,669; 0 shapes on the 583 M6 and 1,165 M7 reserved tracks | x1, f3e2410 |
| Netlist checks | signoff function and logic groups | lock, size, design, structure, bench, coverage, crossings, equiv pass on p1's netlist after global route; gatesim and rtl pass on an earlier netlist of the same tree | p1g, 37f1f18; ft1, e98303a |
| Mutants, coverage | signoff bars | mutants 30 of 30 and 20 of 20; 99.3% of lines, 99.1% of branches | mut2, tb2m, 9b5613a |

## RTL freeze

The RTL is frozen at commit 9b5613a: `rtl/` and `sim/` are unchanged since,
and the runs so far (p1, p1g, ft1) called for no RTL change. Coverage stands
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
simulation. `.ci/run` installs what it uses and runs the same command. It
takes about 45 minutes on 8 threads, most of it in timing-driven global
placement and the constraint checks of both modes.

## Sign-off

    make signoff

It builds every stage from synthesis to the routed database, GDS and views
(in `build/rwe/views/`: GDS, LEF abstract with the reserved M6 and M7 tracks
free and the pins in placement order, Liberty for SS and FF, the
scan-inserted netlist, SPEF for SS and FF, SDC), then runs
`signoff run signoff/rwe.toml` in full (both modes, every corner) beside the
project's own checks:

| Own check | make target | Judges |
|---|---|---|
| floorplan, scan and constraints | `checks` | outline, utilization, macros, chains, both modes' constraints |
| rule figures, SLVT, skew | `backend-checks` | trunk wire on M6 and M7, padded cells, reserved tracks, SLVT share, core skew |
| scan shift | `scan-sim` | every chain shifts a pattern with its length and polarity |
| four-state reset | `reset-sim` | no control output unknown after reset (Icarus) |
| feedthrough | `feedthrough-sim` | 576 bits, exactly two cycles, RTL and final netlist |
| loop latency | `loop-latency` | at most 7 cycles in the bench |

`backend-checks-bad` and `sim-checks-bad` run each own check on a faulty
input and fail unless every one fails. A miss of either kind stands in
`signoff/pending` with its figure. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. In run p1 the stages through global route took 1.5
hours on 8 threads, and each pass of detailed routing about an hour, at up
to 35 GB.

The supply is fed over the block's M9 pins, which cover every M9 strap over
its full length; sign-off's static drop analysis feeds each rail there.

`rwe` is the only level, so no flat timing across a hierarchy is needed.

## Closed and open

Closed: the specification, interface and design review; the reference
model and the two Murphi models (`make model`, outside CI); the full-size
RTL, frozen at 9b5613a; the bench (12 runs, exact compare, throughput
figures); mutants and coverage; both modes' constraints; the flow from
synthesis through clock tree and global route in `make`, one script and
one saved database a stage; the own checks and their faulty inputs.

Open:

- Sign-off. No `make signoff` has reached its verdict, so `signoff/pending`
  is not written yet. Run p1 reached detailed routing, which came down to
  22 violations in eight passes (about three hours on 8 threads) and was
  stopped unfinished when the session's time ran out.
  Run x1 (commit f3e2410, hold repair with the kit's delay cells) has the
  clock tree and global route of the current commit and is the next to be
  routed (`runs/p1-signoff.rst`).
- Routed figures: core skew, static IR drop, the clock-trunk share on M6
  and M7, SLVT share and timing after extraction, DRC and LVS, and the
  hand-off views, which all need the routed database.
- Cell count. Synthesis gives 78,012 cells and the clock tree and its hold
  repair bring the block to 92,302 after global route (x1), against the
  specification's estimate of about 50,000 placed cells. `TAGS` stays at
  128 because 64 tags cannot sustain the throughput goal at a latency of 100
  cycles (`runs/i1-place.rst`).
- Macro clock window. One macro (`u_lane0.u_row_stage.u_data`) is clocked
  23.5 ps after the register mean, outside the planned window of 0 to 40 ps
  early (design review R10); the other 23 are 2.5 to 33.7 ps early.

