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

![routed layout of run r10: macros grey, cells by kind, signal wires on M6 and M7 pale, clock trunk red](doc/route.png)

**Release 1.1 has no verdict yet.** Its layout run r10 reached the detailed
route with no overflow and +4.3 ps of SS setup at global route; the ECO
stage, the views and the sign-off command have not yet run on it. The last
signed-off block is release 1.0 (run r9, section Release 1.0), whose layout
does not hold release 1.1's RTL. The table below gives release 1.0's
figures except where a row names run r10.

Release 1.1 mends three faults of release 1.0 (section Release 1.1,
`runs/r10-release.rst`):

- A response is judged at its transfer, from the state of its tag after
  that edge, and an unexpected one is dropped at once and counted 3 edges
  after its transfer. Release 1.0 judged a response only when the lane took
  it, so a second response, or one sent before its request's transfer,
  could answer a later request.
- The hash's rounds one and three add the state to a rotation of itself, and
  rounds two and four mix with an AND term, so draws of related keys are
  independent at every seed. Release 1.0's rounds were nearly linear over
  GF(2).
- `WALKER_LIMIT` resets to 2 x `TAGS` and is capped there, so no value it
  can hold deadlocks a lane at `TAGS` = 64.

Release 1.0's RTL and bench are locked, so release 1.1 is that RTL and bench
with `eco/release-1.1.patch`, which `make sources` applies to a copy under
`build/release-1.1`; the flow and `signoff/rwe.toml` read the copy. The
patch's RTL part is the whole of the RTL change, and its bench part adds the
tests of the six cases, which fail on release 1.0 and pass on 1.1. Run r10
laid the block out again from an empty build folder.

The picture shows r10's routed block, drawn by `flow/scripts/route_picture.py`
(the recipe of `make route-picture`) from the rule checks' layout facts:
SRAM macros dark grey, flops blue, other cells tan, signal wires on M6 and
M7 pale grey, clock wires on M6 and M7 orange (leaves) and red (trunk).

The table gives the targets against measured results; each figure names the
run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at SS and FF | SIGNOFF PASS: 28 passed, every own check passes (r7: PASS with two own checks missed; r6: FAIL on slack and electrical) | r9, 6fcdfdd |
| Timing after extraction, `func` | setup and hold >= 0 at 1.0 ns, SS, TT and FF, 5% OCV | `slack` passes, 36 of 36 items: worst setup +12.2 ps (SS), worst hold +4.9 ps; ECO report: hold SS +8.1, TT +8.3, FF +4.9 ps, TT setup +150.7, FF +210.6 ps (r7: SS setup +9.3 ps) | r9, 6fcdfdd |
| Timing, `shift` | setup and hold >= 0 at 10 ns | every item of `slack` passes | r9, 6fcdfdd |
| Slew | Liberty's 320 ps | 0 pins over at every corner in both modes (`electrical` 13 of 13); clock pins at most 55.8 ps at TT (limit 60) | r9, 6fcdfdd |
| Timing after global route, `func` | estimate | r7: SS setup +17.7 ps; hold SS +27.0, TT +21.9, FF +11.9 ps (r6: +5.9 ps; +28.3, +22.0, +14.9 ps) | r7, 7a1ca60; r6, a24c302 |
| Global route | no overflow, reserved tracks blocked | no overflow, 28.31% of resources; repair at 35% slew margin put 348 buffers on 200 nets | r7, 7a1ca60 |
| Detailed route | no violation | 0 violations, 0 antenna violations, 4,120 s on 14 threads at 16.7 GB; the database equals r7's (29,943, 5,080, 4,059, 134, 12, 0 violations in r7's passes) | r9, e0e5538 |
| ECO stage | repairs the last misses on the routed database | 31 instances new or resized (8 clock leaf copies, 1 clock driver sized, 25 far loads of one wire-held net on a buffer, 20 hold buffers, 1 setup resize) and 17 given SLVT twins without new wire (10 for clock slew, 7 for skew); 65 nets routed in one round (217, 3, 2, 0 violations), 1,324 s; after it SS setup +12.1 ps, hold +8.1 / +8.3 / +4.9 ps, 0 slew pins, clock slew at TT 55.8 ps worst (before: +8.1 ps, 16 slew pins, 79.2 ps) | r9, 6fcdfdd |
| Power | (recorded) | 207.81 mW at TT on the bench's workload run at 1.0 GHz | r9, 6fcdfdd |
| Throughput, cache off, latency 100 | >= 3,900 steps per 1,000 cycles | 4,000 (signoff bench, 16 of 16 items) | r1, 544e749 |
| Throughput, cache on, low hit rate | >= 3,900 (design review S5) | 3,969 | r1, 544e749 |
| Loop latency | <= 7 cycles | 6 cycles (`sim-checks`) | r9, 6fcdfdd |
| Feedthrough | exactly two cycles | 2 cycles on all 576 bits, RTL and the final netlist (`sim-checks`) | r9, 6fcdfdd |
| Scan chains | 16, within 10% | 16 chains of 885 or 886, 14,162 flops, 3 lockup latches, 1,046 shift cycles with length and polarity in the final netlist (`sim-checks`) | r9, 6fcdfdd |
| Reset | no control output unknown after reset | 27 outputs defined, 20 payloads unknown only while their valid is low, RTL and synthesized netlist (`sim-checks`) | r9, 6fcdfdd |
| Cells at synthesis | about 45,000 | 78,012 (open: see runs/i1-place.rst) | r1, 544e749 |
| Cells | about 50,000 placed | 80,057 placed, 91,667 after the tree, 92,252 after global route (taps aside) | r1, 544e749 |
| `TAGS` | 64 to 128 | 128 (throughput needs it) | i1, 9b5613a |
| SLVT share | <= 28% | 1.53% on the final database (1,411 of 92,380 cells) | r9, 6fcdfdd (own check) |
| Starting utilization, outline | 48%, 2:1, at most 44,430 um2 | 48.08%, die 297.984 x 149.040 um (44,411 um2), core 296.904 x 147.960 um | r1, 544e749 |
| Core skew | <= 80 ps | SS 70.7, TT 56.7, FF 54.1 ps over 13,979 registers; macros -36.5 to -3.1 ps from the register mean at SS (window -40 to 0); r7: SS 89.6 ps (miss) | r9, 6fcdfdd (own check) |
| Static IR drop | <= 2% per rail | VDD 1.01% (7.07 mV), VSS 0.97% (6.78 mV) (`ir` passes) | r9, 6fcdfdd |
| Rule figures | 95% of trunk wire on M6 and M7; no padded cells abutting; no shape on a reserved track | trunk share 95.04% of 7,667.2 um in 189 trunk nets (r7: 94.89%, miss); 0 abutting padded cells of 21,669; 0 shapes on the 583 M6 and 1,164 M7 reserved tracks (180,562 shapes read) | r9, 6fcdfdd (own check) |
| Netlist checks | signoff function and logic groups | lock, design, bench, coverage, mutants, gatesim, size, crossings, structure, equiv and rtl pass | r3, 5c56eaf |
| Mutants, coverage | signoff bars | signoff mutants (2 of 2 items) and coverage (3 of 3 items) pass | r1, 544e749 |

## RTL freeze

Release 1.0's RTL is frozen at commit 9b5613a and locked: `rtl/` and `sim/`
are unchanged since. Release 1.1 changes the RTL only through
`eco/release-1.1.patch` (`rwe_response_capture`, `rwe_row_response`,
`rwe_column_response`, `rwe_lane`, `rwe_hash_round`, `rwe_sampler`,
`rwe_control_registers`, `rwe`), for the three faults whose failing tests
are listed in `runs/r10-release.rst`. On release 1.1 coverage stands at
99.3% of lines and 99.1% of branches and the bench catches 30 of 30 and 20
of 20 mutants (fbed538); both run in CI. Any later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

The 2:1 outline at 48% starting utilization gives a die of 297.984 x
149.040 um (44,411 um2, inside the locked 44,430) and a core of 296.904 x
147.960 um (43,930 um2). The floorplan never lets the die exceed the
specification's 44,430 um2 (`FLOOR_DIE_MAX_UM2`); release 1.1 fits release
1.0's outline at 48.09% by the floorplan report of run r10 (48.49% with the
taps and padding, by the floorplan check). The width is a whole number of M7
pitch groups.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
GNU make, GNU patch, bc,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, whose
Liberty, LEF, GDS and cell models are read where they lie. The Murphi
models need Debian's `rumur`.

## Test command

    make ci

It builds release 1.1's sources (`make sources`: release 1.0's locked
`rtl/`, `tb/` and `design.json` patched by `eco/release-1.1.patch` into
`build/release-1.1`) and runs `signoff run signoff/rwe.toml --only
lock,design,bench,mutants,coverage` on them, the bench's runs at `TAGS` = 64
(`make bench-extra`, on a copy of the RTL with that default, since the bench
cannot set a parameter), the reference model's tests (`make model-test`),
the flow through global placement with its checks, `signoff run --early` on
the placed database, the floorplan and scan check, and the four-state reset
simulation. `.ci/run` installs what it uses and runs the same command.
`make ci` runs its parts side by side in three jobs of two threads (eight
threads at most); one whole `make ci` at fbed538 took 19:20 in a clean
clone on this machine, run at lower priority beside run r10's global route
(release 1.0: 33:02, `runs/c2-ci.rst`; the CI service reported 1,573 s for
the last landing of release 1.0). Most of it is timing-driven global
placement and the two Verilator builds of the bench.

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

Release 1.0 is commit 6fcdfdd as built by run r9 (`runs/r9-release.rst`):
one build folder, empty at the start, in a clean clone of the repository;
`make route` at e0e5538 built synthesis to the detailed route, and
`make signoff SIGNOFF_FLAGS=--record` at 6fcdfdd, whose changes against
e0e5538 lie only in the ECO stage's files, found those stages up to date by
their content signatures and built the ECO stage, the finish, the views and
the own checks, with the sign-off command in full. Its verdict:

    SIGNOFF PASS rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

**The block is signed off.** Its `runs/signoff.csv` is the record that later runs are
compared with. An earlier declaration of release 1.0 named commit 544e749
and run r1, SIGNOFF FAIL (`runs/r1-release.rst`); run r9 replaces it.

Views as r9 built them in `build/rwe/views/` (SHA-256; the SPEF files carry
the date of their writing, so a rebuild gives other sums for them):

    16143ba5b325d7a73404dbbc7f70baa95284de2e605a24dbcdc8efc909bf79d0  rwe.gds
    a1aeb9b8be3be5d71426d21775d7696e9796567aad4359a5a3a5da9b6bf9855e  rwe.lef
    a6d6dafd34dc6ed28028e57edd258de76b673efc7fa86d8c949d197290c9bfa6  rwe.v
    128bb95077dc7a837dfca2f9e6b74a6bac7c52f85e1c7dcb07f57a350ed5cd1b  rwe_chains.txt
    6b40e40a4fe1658085cbdd8697af7a543f0a09a5d3e241b5c006799db07f0936  rwe_func.sdc
    1935019975a459def15b660f7eba27d0c09017779975d102f210a1e8a1de2bba  rwe_shift.sdc
    c960867f9fde7ef4ab6e86c5effa53c7c7a8d8e797e3c752aad5aa74af55b796  rwe_SS.lib
    82cc7755b79393f384bc612afcc111650235a6aa10b2c8cdc8206b2583c4d1af  rwe_TT.lib
    36f056e401b2ffb63205d7d4e20911739f6b027563bbdd3bc927a17b95f87253  rwe_FF.lib
    8551ec9dca2275ccdb0513d9f57fb9df90e102ad1a7d15fe6307cdc38acfb776  rwe_SS.spef
    984dfa552115dd3604772e34dfb2a943fb2fb0433c8caffd5ea1f3f82f238b67  rwe_TT.spef
    047faff910b5ca7bac6d79a169a72d150873bcafc8aa3aeb12f61844a037e3f6  rwe_FF.spef

Closed in 1.0: every item of the sign-off command in both modes at every
corner; the ECO stage (`eco-checks`); the rule figures (trunk share 95.04%,
no padded cells abutting, no shape on a reserved track); the core skew
(70.7 ps at SS) and the macro window; the SLVT share; the static IR drop;
the feedthrough's two cycles, the loop latency, the scan shift through all
16 chains and the four-state reset (`sim-checks`); the LEF abstract's own
check (`views-checks`). Open in 1.0: nothing in `signoff/pending`; the
estimates that the integration notes list (section What rests on
estimates) stand.

## Closed and open

Closed: the specification, interface and design review; the reference
model and the two Murphi models (`make model`, outside CI); the full-size
RTL, frozen at 9b5613a; the bench (12 runs, exact compare, throughput
figures); mutants and coverage; both modes' constraints; the flow from
synthesis to the routed database, the ECO stage, GDS and views in `make`,
one script and one saved database a stage; the own checks and their faulty
inputs; the views and integration notes (`doc/integration.rst`); release
1.0 (run r9, 6fcdfdd): SIGNOFF PASS in both modes at every corner, with every own check passing.

Open now: nothing in `signoff/pending`. Run r7's misses (trunk share
94.89%, core skew at SS 89.6 ps) are closed by r9; the records of the
earlier attempts at the trunk share (x1 85.84% to r7 94.89%) are in
`runs/r3-eco.rst`, `runs/r5-r6-tree.rst` and `runs/r7-eco.rst`.

Recorded against the specification's estimate, not a miss of a limit:

- Cell count: synthesis gives 78,012 cells and the block has 92,266 after
  global route (r2), against the specification's estimate of about 50,000
  placed cells. `TAGS` stays at 128 because 64 tags cannot sustain the
  throughput goal at a latency of 100 cycles (`runs/i1-place.rst`).
