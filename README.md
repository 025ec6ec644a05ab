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

![placed layout](doc/place.png)

Not signed off. The table gives the targets against measured results; each
figure names the run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed timing, `func`, SS, OCV, uncertainty | WNS >= -0.050 ns at 1.0 ns | WNS 0.000 ns, TNS 0.000 ns | i1, 9b5613a |
| Clock at sign-off | 1.0 GHz, all modes and corners | not routed yet | |
| Throughput, cache off, latency 100 | >= 3,900 steps per 1,000 cycles | 4,000 | fn2, 9b5613a |
| Throughput, cache on, low hit rate | >= 3,900 (design review S5) | 3,969 | fn2, 9b5613a |
| Loop latency | <= 7 cycles | 6 cycles | fn2, 9b5613a |
| Cells at synthesis | about 45,000 | 78,036 (open: see runs/i1-place.rst) | i1, 9b5613a |
| Placed cells | about 50,000 after routing | 81,453 after placement | i1, 9b5613a |
| `TAGS` | 64 to 128 | 128 (throughput needs it) | i1, 9b5613a |
| SLVT share | <= 28% | 0.3% after placement | i1, 9b5613a |
| Starting utilization, outline | 48%, 2:1 | 48.06%, 298.08 x 149.04 um die | i1, 9b5613a |
| Feedthrough | exactly two cycles | two cycles in every bench run (RTL) | fn2, 9b5613a |
| Core skew | <= 80 ps | no clock tree yet | |
| Static IR drop | <= 2% per rail | not measured yet | |
| Rule figures | 95% trunk on M6/M7; no padded cells abutting; no shape on a reserved track | padding and reserved-track blockages checked at placement; trunk not built yet | i1, 108aaac |
| Mutants, coverage | signoff bars | pass, 4 survivors listed | mut2, 9b5613a |

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, whose
Liberty, LEF and GDS files are read where they lie. The Murphi models need
Debian's `rumur`.

## Test command

    make ci

It runs `signoff run signoff/rwe.toml --only lock,design,bench,mutants,coverage`, the flow
through global placement with its checks, `signoff run --early` on the
placed database, and the floorplan and scan check. `.ci/run` installs what
it uses and runs the same command.

It takes about 45 minutes on 8 threads, most of it in timing-driven
global placement and the constraint checks of both modes.

`rwe` is the only level, so no flat timing across a hierarchy is needed.

## Closed and open

Closed at placement: the specification, interface and design review; the
reference model and the two Murphi models (`make model`, outside CI); the
full-size RTL; the bench (12 runs, exact compare, throughput figures);
mutants and coverage; both modes' constraints; the flow through placement
with placed WNS at 0 ps at SS, and its floorplan, scan and constraint
checks.

Open:

- Cell count. Synthesis gives 78,036 cells and placement 81,453, against
  the specification's estimate of about 50,000 placed cells. `TAGS` stays at
  128 because 64 tags cannot sustain the throughput goal at a latency of 100
  cycles (`runs/i1-place.rst`).
- Clock tree, routing, GDS, hand-off views and a full `signoff` run. The
  scripts for these stages (`flow/scripts/cts.tcl`, `route.tcl`,
  `finish.tcl`, `views.tcl`, and `flow/backend.mk`) are being written and
  are not yet part of `make`; no figure in this README comes from them.
- Core skew, static IR drop and the clock-trunk rule figure, which need the
  clock tree and the routed grid.

