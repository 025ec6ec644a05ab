# rwe: graph random-walk engine

`rwe` takes walk queries on a 64-bit AXI4-Stream, walks each query through a
graph in memory by two dependent reads a step (row entry, then column entry),
and returns the visited vertices as path records on a 256-bit AXI4-Stream.
Four lanes each retire one uniform or alias step per cycle while the read
latency stays under about 110 cycles. It is one flat ASAP7 block of 93,328
placed cells after routing and the ECO stage (78,079 at synthesis, run r12)
and 24 SRAM macros, built for 1.0 GHz at SS (0.63 V, 100 C). The specification's Size section
gives the count by unit against the plan's estimate of about 50,000.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the
run records in `runs/`.

## Status

![routed layout of run r12: macros grey, cells by kind, signal wires on M6 and M7 pale, clock trunk red](doc/route.png)

**Release 1.1 is signed off.** Its layout run r12 at 43777a8 gives
`SIGNOFF PASS rwe: 28 passed` in both modes at every corner, and every own
check passes, the throughput goal among them (section Release 1.1). Run r12
is run r11's layout with the ECO stage in two passes; r11's own ECO left
FF hold, clock slew and the trunk share short (`runs/r10-release.rst`).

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
tests of the six cases, which fail on release 1.0 and pass on 1.1. Release
1.1 was laid out anew (run r11, from an empty build folder), not as an ECO
on release 1.0's database, so no ECO script or metal patch of release 1.0's
layout is left outside the flow.

The picture shows r12's routed block, drawn by `flow/scripts/route_picture.py`
(the recipe of `make route-picture`) from the rule checks' layout facts:
SRAM macros dark grey, flops blue, other cells tan, signal wires on M6 and
M7 pale grey, clock wires on M6 and M7 orange (leaves) and red (trunk).

The table gives the targets against measured results; each figure names the
run and commit that made it. Runs r11 (stages to the detailed route) and
r12 (its ECO stage and sign-off) are release 1.1; rows that name r9 or an
earlier run are release 1.0's and were not measured again.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at SS and FF | SIGNOFF PASS: 28 passed (not applicable: frozen, antenna, rebuilt, levels, faults, record); every own check passes | r12, 43777a8 |
| Timing after extraction, `func` | setup and hold >= 0 at 1.0 ns, SS, TT and FF, 5% OCV | `slack` 36 of 36 items: setup SS +5.8 ps (`u_core_reset_sync.synchronized` to `u_counters.steps[81]`), TT +136.2, FF +199.7 ps; hold SS +9.3, TT +11.8, FF +5.4 ps (`u_packer.skid_data[116]` to the scan input of `u_lane1.u_sampler.s5_hash[21]`); second ECO pass's report: setup SS +5.8 ps, hold SS +11.2, TT +12.1, FF +5.4 ps | r12, 43777a8 |
| Timing, `shift` | setup and hold >= 0 at 10 ns | setup +4.81 ns (SS); hold as in `func` (FF +5.4 ps) | r12, 43777a8 |
| Slew | Liberty's 320 ps; clock pins 60 ps at TT (sign-off's `clocks`) | 0 pins over their Liberty limit at any corner; clock pins: 0 of 15,159 over 60 ps at TT, worst 59.1 ps at `u_lane3.u_sampler.u_multiply.sum[35]/CLK` (second ECO pass's report; `clocks` passes) | r12, 43777a8 |
| Timing after global route, `func` | estimate | SS setup +4.3 ps; hold SS +27.2, TT +20.2, FF +13.3 ps | r11, f57e6b5 |
| Global route | no overflow, reserved tracks blocked | no overflow, 28.12% of resources; repair added 891 cells | r11, f57e6b5 |
| Detailed route | no violation | 0 violations, 0 antenna violations, 1,938 s on 14 threads at 17.2 GB | r11, f57e6b5 |
| ECO stage | repairs the last misses on the routed database | first pass: 40 instances new or resized (29 hold buffers, 9 copies of split clock leaves, 1 clock repeater, 1 sized clock driver), 20 SLVT twins without new wire, core skew at SS 98.0 to 73.0 ps, route 6 then 0 violations, 394 s and 1,470 s (16.7 GB); second pass on its routed database: 1 hold buffer, 2 nets routed without violation, 295 s and 783 s | r12, 43777a8 (8a4e7d7) |
| Power | (recorded) | 208.50 mW at TT on the bench's workload run at 1.0 GHz | r12, 43777a8 |
| Throughput, cache off, latency 100 | >= 3,900 steps per 1,000 cycles | 4,000 (sign-off's `bench`, 16 of 16 items, on release 1.1) | r12, 43777a8 |
| Throughput, cache on, low hit rate | >= 3,900 (design review S5) | 3,969 (sign-off's `bench`) | r12, 43777a8 |
| Loop latency | <= 7 cycles | 6 cycles (`sim-checks`; sign-off's `bench` also reads 6) | r12, 43777a8 |
| Feedthrough | exactly two cycles | 2 cycles on all 576 bits, RTL and the final netlist (`sim-checks`) | r12, 43777a8 |
| Scan chains | 16, within 10% | 16 chains, 14,242 flops, 1,051 shift cycles with length and polarity in the final netlist (`sim-checks`) | r12, 43777a8 |
| Reset | no control output unknown after reset | 27 outputs defined, 20 payloads unknown only while their valid is low, RTL and synthesized netlist (`sim-checks`) | r12, 43777a8 |
| Cells at synthesis | about 45,000 | 78,079 standard cells and 24 macros | r11, f57e6b5 |
| Cells | about 50,000 placed | 80,621 placed, 92,397 after the tree, 93,288 after global route and detailed route, 93,328 after the ECO's two passes (taps aside) | r11, f57e6b5; r12, 43777a8 |
| `TAGS` | 64 to 128 | 128 (throughput needs it) | i1, 9b5613a |
| SLVT share | <= 28% | 2.04% on the final database (1,908 of 93,328 cells) | r12, 43777a8 (own check) |
| Starting utilization, outline | 48%, 2:1, at most 44,430 um2 | 48.09%, die 297.984 x 149.040 um (44,411 um2), core 296.904 x 147.960 um | r11, f57e6b5 |
| Core skew | <= 80 ps | SS 73.0, TT 56.8, FF 50.7 ps over 14,059 registers; macros -38.9 to -7.5 ps from the register mean at SS (window -40 to 0) | r12, 43777a8 (own check) |
| Static IR drop | <= 2% per rail | VDD 0.88% (6.15 mV), VSS 1.05% (7.36 mV) (`ir` passes) | r12, 43777a8 |
| Rule figures | 95% of trunk wire on M6 and M7; no padded cells abutting; no shape on a reserved track | trunk share 95.44% of 7,565.8 um in 174 trunk nets (estimate at global route 95.52%); 0 abutting padded cells of 21,439; 0 shapes on the 583 M6 and 1,164 M7 reserved tracks (178,144 shapes read) | r12, 43777a8 (own check) |
| Netlist checks | signoff function and logic groups | lock, design, bench, coverage, mutants, gatesim (24 of 24), size, crossings, structure, equiv, rtl, lvs, drc and routing pass | r12, 43777a8 |
| Mutants, coverage | signoff bars | signoff mutants (2 of 2 items) and coverage (3 of 3 items) pass | r12, 43777a8 |

## RTL freeze

Release 1.0's RTL is frozen at commit 9b5613a and locked: `rtl/` and `sim/`
are unchanged since. Release 1.1 changes the RTL only through
`eco/release-1.1.patch` (`rwe_response_capture`, `rwe_row_response`,
`rwe_column_response`, `rwe_lane`, `rwe_hash_round`, `rwe_sampler`,
`rwe_control_registers`, `rwe`), for the three faults whose failing tests
are listed in `runs/r10-release.rst`. On release 1.1 coverage stands at
99.3% of lines and 99.1% of branches and the bench catches 30 of 30 and 20
of 20 mutants (fbed538), and sign-off's `coverage` and `mutants` pass again in runs r11 and r12; both run in CI. Any later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

The 2:1 outline at 48% starting utilization gives a die of 297.984 x
149.040 um (44,411 um2, inside the locked 44,430) and a core of 296.904 x
147.960 um (43,930 um2). The floorplan never lets the die exceed the
specification's 44,430 um2 (`FLOOR_DIE_MAX_UM2`); release 1.1 fits release
1.0's outline at 48.09% by the floorplan report of runs r10 and r11 (48.49% with the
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
threads at most); one whole `.ci/run` at 0a4d93a took 18:37 in a clean
clone with an empty HOME on the replacement machine (Debian 13.6), with the
machine otherwise idle (at f57e6b5: 17:49 beside run r11's clock tree
stage; at fbed538 on the earlier machine: 19:20;
release 1.0: 33:02, `runs/c2-ci.rst`; the CI service reported 1,573 s for
the last landing of release 1.0). Most of it is timing-driven global
placement and the two Verilator builds of the bench.

## Sign-off

    make signoff

It builds every stage from synthesis to the routed database, GDS and views
(in `build/rwe/views/`: GDS, LEF abstract with the reserved M6 and M7 tracks
free and the pins in placement order, Liberty and SPEF for SS, TT and FF,
each corner in a session of its own, the scan-inserted netlist, the scan
chain description, and the SDC of both modes; `doc/integration.rst`, section
Views), with the ECO stage in two passes on the routed database before the finish, then runs
`signoff run signoff/rwe.toml` in full (both modes, every corner) beside the
project's own checks:

| Own check | make target | Judges |
|---|---|---|
| floorplan, scan and constraints | `checks` | outline, utilization, macros, chains, both modes' constraints |
| rule figures, SLVT, skew | `backend-checks` | trunk wire on M6 and M7, padded cells, reserved tracks, SLVT share, core skew |
| ECO stage | `eco-checks` | in each of its two passes: its nets routed without fall-back, no router or antenna violation left, timing and clock slew read at every corner |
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
with 8 jobs, most of them in its SDC audits. The ECO's route runs in rounds,
each in a session of its own on the previous round's database: the first
routes the ECO's nets, and each later one (up to `ECO_ROUTE_ROUNDS` +
`ECO_ROUTE_WIDE_ROUNDS`) takes up the nets that the router's violations
name; in run r11 two rounds took 1,269 s in all. The ECO stage then runs a
second time, in `build/rwe/eco2`, on the first pass's routed database:
its repairs are timed there on extracted wires, whereas the first pass
times the nets that it makes without wires. The second pass's database
(`11_eco.odb`) goes to the finish; in run r12 the second pass took 51 s
to extract, 295 s to repair (one hold buffer) and 783 s to route its two
nets. Detailed routing needs the machine's memory to itself.

The supply is fed over the block's M9 pins, which cover every M9 strap over
its full length; sign-off's static drop analysis feeds each rail there.

`rwe` is the only level, so no flat timing across a hierarchy is needed.

## Release 1.1

Release 1.1 is commit 43777a8 as built by runs r11 and r12
(`runs/r10-release.rst`, sections Run r11 and Run r12). Run r11 built every
stage from synthesis to the detailed route at f57e6b5 in one build folder,
empty at the start, in a clean clone of the repository on the replacement
machine (runs r10 and r11 gave equal figures at every stage from empty
folders). Run r12 took a copy of that folder into a clean clone, where
those stages were found up to date by their content signatures; `make eco`
at 8a4e7d7 built the ECO stage's two passes (later commits change only the
order of two definitions in `flow/backend.mk` and `signoff/pending`);
`make signoff SIGNOFF_FLAGS=--record` at 41c0933 built the finish, the
views and the own checks, and its sign-off command failed only on the rows
left in `signoff/pending` for misses that no longer occurred; at 43777a8,
with those rows gone, the same command found every stage up to date, ran
the own checks again and the sign-off command in full. Its verdict:

    SIGNOFF PASS rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing. `runs/signoff.csv` is its record. Later
commits change only the README, the run records and the documents.

Views as r12 built them in `build/rwe/views/` (SHA-256). The GDS and SPEF
files carry the date of their writing (the GDS in its library and structure
records, the SPEF in `*DATE`), so a rebuild gives other sums for them; the
LEF abstract, the netlist, the scan chain description, the SDC and the
Liberty files carry no date. The LEF abstract equals release 1.0's.

    7db636d57d88240226fa6fa06fd5667612a7f6d420c2bd6db92bf1b5add39615  rwe.gds
    a1aeb9b8be3be5d71426d21775d7696e9796567aad4359a5a3a5da9b6bf9855e  rwe.lef
    cdcd180e928fe0314d7903bb9611bd276f8b7642a8ff763b96090d73983a6ff0  rwe.v
    a1d8b871a30963b464e353b9981ef1df1e6cdf87a460395bffe3b992419df9c7  rwe_chains.txt
    d1de20baff704cd3484a25f08be15b397fdf6baf28509240ca1f9580946c8254  rwe_func.sdc
    7f2ea3165efe92469ec2d2e2a3347c09577f749c5e1adaac2e5c451a53752632  rwe_shift.sdc
    920d5a3f01ce03568ecb76d95ee07c52468c5eab7471862d128e444cad5d2ded  rwe_SS.lib
    a7101ee175a84842395921ff40b8e0dab9e0c0669416329d27e00cf53415141b  rwe_TT.lib
    0f17a440083268d3e28f52fd3ac347ab3efacee1d2427a881ddca5890f80de51  rwe_FF.lib
    4c40423776075d336e8a36d4556dcd4436ae5601e16df6854cece753ac1d6e3e  rwe_SS.spef
    84558874c3134f87fdbec06ee02cec65c401c23ce13620f26dc5c28b259e01b4  rwe_TT.spef
    0bfbdd7acb35221d7dbd7b3a5391f86304357667e57373fd97bc45104ff87e99  rwe_FF.spef

## Release 1.0

Release 1.0 is commit 6fcdfdd as built by run r9 (`runs/r9-release.rst`):
one build folder, empty at the start, in a clean clone of the repository;
`make route` at e0e5538 built synthesis to the detailed route, and
`make signoff SIGNOFF_FLAGS=--record` at 6fcdfdd, whose changes against
e0e5538 lie only in the ECO stage's files, found those stages up to date by
their content signatures and built the ECO stage, the finish, the views and
the own checks, with the sign-off command in full. Its verdict:

    SIGNOFF PASS rwe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0 was signed off; its record in `runs/signoff.csv` was replaced
by release 1.1's (run r12). An earlier declaration of release 1.0 named commit 544e749
and run r1, SIGNOFF FAIL (`runs/r1-release.rst`); run r9 replaces it.

Views as r9 built them in `build/rwe/views/` (SHA-256; the GDS and SPEF
files carry the date of their writing, so a rebuild gives other sums for
them):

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
check (`views-checks`). Open in 1.0: nothing (`signoff/pending` held no
row at r9); the
estimates that the integration notes list (section What rests on
estimates) stand.

## Closed and open

Closed: the specification, interface and design review; the reference
model and the two Murphi models (`make model`, outside CI); the full-size
RTL, frozen at 9b5613a, and release 1.1's RTL change as a patch; the bench
(12 runs and release 1.1's six cases, exact compare, throughput figures);
mutants and coverage; both modes' constraints; the flow from synthesis to
the routed database, the ECO stage, GDS and views in `make`, one script and
one saved database a stage; the own checks and their faulty inputs; the
views and integration notes (`doc/integration.rst`); release 1.0 (run r9,
6fcdfdd) and release 1.1 (run r12, 43777a8): SIGNOFF PASS in both modes at
every corner, with every own check passing.

Open: nothing in `signoff/pending`. Release 1.1 (run r12, 43777a8)
passes the sign-off command and every own check.

Weaknesses left, from the ECO stage (`runs/r10-release.rst`, section Run
r12): its first pass times the nets that it makes without wires, and the
second pass, which reads them on their routed wires, makes its own few
changes (one hold buffer in r12) on the same kind of estimate, which only
its report and the sign-off then read; a setup repair's pin swap keeps its
nets' wires, which the route's second round mends; the clock repeater's
cell is one setting (`ECO_CLOCK_REPEATER`), chosen from r11's one
repeater, not by the stage for each net.

Recorded against the specification's estimate, not a miss of a limit:

- Cell count: synthesis gives 78,079 cells and the block has 93,288 after
  global route (r11), against the specification's estimate of about 50,000
  placed cells. `TAGS` stays at 128 because 64 tags cannot sustain the
  throughput goal at a latency of 100 cycles (`runs/i1-place.rst`).
