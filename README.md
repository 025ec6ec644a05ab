# rwe: graph random-walk engine

`rwe` takes walk queries on a 64-bit AXI4-Stream, walks each query through a
graph in memory by two dependent reads a step (row entry, then column entry),
and returns the visited vertices as path records on a 256-bit AXI4-Stream.
Four lanes each retire one uniform or alias step per cycle while the read
latency stays under about 110 cycles. It is one flat ASAP7 block of 93,330
placed cells after routing and the ECO stage (78,079 at synthesis, run r11)
and 24 SRAM macros, built for 1.0 GHz at SS (0.63 V, 100 C). The specification's Size section
gives the count by unit against the plan's estimate of about 50,000.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the
run records in `runs/`.

## Status

![routed layout of run r11: macros grey, cells by kind, signal wires on M6 and M7 pale, clock trunk red](doc/route.png)

**Release 1.1 is not signed off.** Its layout run r11 at 5e9e057 gives
`SIGNOFF FAIL rwe (not signed off): 26 passed; failed: slack, clocks`, and
the own check `backend-checks` misses the trunk share (94.39%): FF hold
-5.3 ps on 4 endpoints and 65.2 ps of clock slew at TT on 2 pins, each
traced to the ECO stage on r11's routed database (section Closed and open). Every other
item of the command and every other own check passes, the throughput goal
among them. The last signed-off block is release 1.0 (run r9, section
Release 1.0), whose layout does not hold release 1.1's RTL.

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

The picture shows r11's routed block, drawn by `flow/scripts/route_picture.py`
(the recipe of `make route-picture`) from the rule checks' layout facts:
SRAM macros dark grey, flops blue, other cells tan, signal wires on M6 and
M7 pale grey, clock wires on M6 and M7 orange (leaves) and red (trunk).

The table gives the targets against measured results; each figure names the
run and commit that made it. Run r11 is release 1.1; rows that name r9 or
an earlier run are release 1.0's and were not measured again.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in `func` and `shift` at SS and FF | SIGNOFF FAIL: 26 passed; failed `slack` (hold at FF) and `clocks` (clock-pin slew at TT); own check `backend-checks` fails on the trunk share; every other own check passes (release 1.0: SIGNOFF PASS, 28 passed, r9, 6fcdfdd) | r11, 5e9e057 |
| Timing after extraction, `func` | setup and hold >= 0 at 1.0 ns, SS, TT and FF, 5% OCV | `slack` 34 of 36 items: worst setup +3.9 ps (SS); hold SS +9.9, TT +11.1 ps, FF -5.3 ps (miss: `u_lane0.u_path.read_pointer[0]` to the address inputs of lane 0's path buffer macro, 4 of 30,226 endpoints, 15.8 ps in all); ECO report: setup SS +3.9 ps, hold SS +10.6, TT +11.9, FF -5.3 ps (miss, TNS -15.8 ps) | r11, 5e9e057 |
| Timing, `shift` | setup and hold >= 0 at 10 ns | setup +4.81 ns (SS); hold as in `func` (FF -5.3 ps, the same 4 endpoints) | r11, 5e9e057 |
| Slew | Liberty's 320 ps; clock pins 60 ps at TT (sign-off's `clocks`) | 0 pins over their Liberty limit at any corner (ECO report); clock pins: 2 of 15,161 over 60 ps at TT, worst 65.2 ps at `u_lane0.u_sampler.s1_state[26]/CLK` (miss) | r11, 5e9e057 |
| Timing after global route, `func` | estimate | SS setup +4.3 ps; hold SS +27.2, TT +20.2, FF +13.3 ps | r11, f57e6b5 |
| Global route | no overflow, reserved tracks blocked | no overflow, 28.12% of resources; repair added 891 cells | r11, f57e6b5 |
| Detailed route | no violation | 0 violations, 0 antenna violations, 1,938 s on 14 threads at 17.2 GB | r11, f57e6b5 |
| ECO stage | repairs the last misses on the routed database | 46 instances new or resized, 16 SLVT twins without new wire; core skew at SS 95.9 to 73.0 ps; route round 1 left 7 violations, round 2 (its own session, 6 nets) none; 338 s and 1,269 s (16.7 GB) | r11, 5e9e057 |
| Power | (recorded) | 208.51 mW at TT on the bench's workload run at 1.0 GHz | r11, 5e9e057 |
| Throughput, cache off, latency 100 | >= 3,900 steps per 1,000 cycles | 4,000 (sign-off's `bench`, 16 of 16 items, on release 1.1) | r11, 5e9e057 |
| Throughput, cache on, low hit rate | >= 3,900 (design review S5) | 3,969 (sign-off's `bench`) | r11, 5e9e057 |
| Loop latency | <= 7 cycles | 6 cycles (`sim-checks`; sign-off's `bench` also reads 6) | r11, 5e9e057 |
| Feedthrough | exactly two cycles | 2 cycles on all 576 bits, RTL and the final netlist (`sim-checks`) | r11, 5e9e057 |
| Scan chains | 16, within 10% | 16 chains, 14,242 flops, 1,051 shift cycles with length and polarity in the final netlist (`sim-checks`) | r11, 5e9e057 |
| Reset | no control output unknown after reset | 27 outputs defined, 20 payloads unknown only while their valid is low, RTL and synthesized netlist (`sim-checks`) | r11, 5e9e057 |
| Cells at synthesis | about 45,000 | 78,079 standard cells and 24 macros | r11, f57e6b5 |
| Cells | about 50,000 placed | 80,621 placed, 92,397 after the tree, 93,288 after global route and detailed route, 93,330 after the ECO (taps aside) | r11, f57e6b5; 5e9e057 |
| `TAGS` | 64 to 128 | 128 (throughput needs it) | i1, 9b5613a |
| SLVT share | <= 28% | 2.05% on the final database (1,910 of 93,330 cells) | r11, 5e9e057 (own check) |
| Starting utilization, outline | 48%, 2:1, at most 44,430 um2 | 48.09%, die 297.984 x 149.040 um (44,411 um2), core 296.904 x 147.960 um | r11, f57e6b5 |
| Core skew | <= 80 ps | SS 73.0, TT 58.8, FF 53.9 ps over 14,059 registers; macros -38.6 to -7.2 ps from the register mean at SS (window -40 to 0) | r11, 5e9e057 (own check) |
| Static IR drop | <= 2% per rail | VDD 0.88% (6.15 mV), VSS 1.05% (7.35 mV) (`ir` passes) | r11, 5e9e057 |
| Rule figures | 95% of trunk wire on M6 and M7; no padded cells abutting; no shape on a reserved track | trunk share 94.39% of 7,573.7 um in 174 trunk nets (miss; the ECO's repeater net `net29753` has all its 71.3 um on M2 to M4, and without it the share is 95.29%; estimate at global route 95.52%); 0 abutting padded cells of 21,439; 0 shapes on the 583 M6 and 1,164 M7 reserved tracks (178,152 shapes read) | r11, 5e9e057 (own check) |
| Netlist checks | signoff function and logic groups | lock, design, bench, coverage, mutants, gatesim (24 of 24), size, crossings, structure, equiv, rtl, lvs, drc and routing pass | r11, 5e9e057 |
| Mutants, coverage | signoff bars | signoff mutants (2 of 2 items) and coverage (3 of 3 items) pass | r11, 5e9e057 |

## RTL freeze

Release 1.0's RTL is frozen at commit 9b5613a and locked: `rtl/` and `sim/`
are unchanged since. Release 1.1 changes the RTL only through
`eco/release-1.1.patch` (`rwe_response_capture`, `rwe_row_response`,
`rwe_column_response`, `rwe_lane`, `rwe_hash_round`, `rwe_sampler`,
`rwe_control_registers`, `rwe`), for the three faults whose failing tests
are listed in `runs/r10-release.rst`. On release 1.1 coverage stands at
99.3% of lines and 99.1% of branches and the bench catches 30 of 30 and 20
of 20 mutants (fbed538), and sign-off's `coverage` and `mutants` pass again in run r11; both run in CI. Any later RTL change needs a reason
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
threads at most); one whole `.ci/run` at f57e6b5 took 17:49 in a clean
clone with an empty HOME on the replacement machine (Debian 13.6), beside
run r11's clock tree stage (at fbed538 on the earlier machine: 19:20;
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
with 8 jobs, most of them in its SDC audits. The ECO's route runs in rounds,
each in a session of its own on the previous round's database: the first
routes the ECO's nets, and each later one (up to `ECO_ROUTE_ROUNDS` +
`ECO_ROUTE_WIDE_ROUNDS`) takes up the nets that the router's violations
name; in run r11 two rounds took 1,269 s in all. Detailed routing needs the
machine's memory to itself.

The supply is fed over the block's M9 pins, which cover every M9 strap over
its full length; sign-off's static drop analysis feeds each rail there.

`rwe` is the only level, so no flat timing across a hierarchy is needed.

## Release 1.1

Release 1.1's layout so far is commit 5e9e057 as built by run r11
(`runs/r10-release.rst`, section Run r11): one build folder, empty at the start, in a clean clone of
the repository on the replacement machine; `make eco` at f57e6b5 built
synthesis to the ECO stage, later commits changed only the ECO stage's and
its route's files, and `make signoff SIGNOFF_FLAGS=--record` at 5e9e057
built the finish, the views and the own checks and ran the sign-off command
in full. Its verdict:

    SIGNOFF FAIL rwe (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the own check `backend-checks` failing on the trunk share and every
other own check passing. Its `--record` output was not committed, since
`runs/signoff.csv` stays the record of the signed-off release 1.0; r11's
figures are in its run record.

Views as r11 built them in `build/rwe/views/` (SHA-256). The GDS and SPEF
files carry the date of their writing (the GDS in its library and structure
records, the SPEF in `*DATE`), so a rebuild gives other sums for them; the
LEF abstract, the netlist, the scan chain description, the SDC and the
Liberty files carry no date. The LEF abstract equals release 1.0's.

    325e9c760586bd644cacb2f55f2791e75f7881da997cd9c0e05d42d1e5476067  rwe.gds
    a1aeb9b8be3be5d71426d21775d7696e9796567aad4359a5a3a5da9b6bf9855e  rwe.lef
    b1b87e632f1872031b31dbce2a540bd45e8af4fb13a45d2a41235c1c1671ec5c  rwe.v
    a1d8b871a30963b464e353b9981ef1df1e6cdf87a460395bffe3b992419df9c7  rwe_chains.txt
    b7f9d09bb29b59a1d8675ad9a075dc540e80d48e7cada56a97a4591030c40dc8  rwe_func.sdc
    69985ba0a8b52b6cb70f48c482cad371e6a4e619590e3480a2f8af23406114d7  rwe_shift.sdc
    44b505dec620779ff75aeb9d139552d45e904b24ac04faa5aeb2d3658fa50d6c  rwe_SS.lib
    91e56ae0134a80c709050a9b8c315481880eb1badee36eba6794a5c067c69471  rwe_TT.lib
    1386d497f4d75a94da8e3e310cb2809f7d2b62a7b3ccc1c3a661a5cabeea81ec  rwe_FF.lib
    da8ea2ad350b3cc7c640a52950cb3287a3d01dc0987ae771538c423f09f3c60a  rwe_SS.spef
    8595fa6023fe90c96ee27e8213e38fec2c34ebdd6b9c0c016041f4b348e814c3  rwe_TT.spef
    4345a260a1d522355d4e6478791076fd4b89d23db45929f738a00efac11d45b7  rwe_FF.spef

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
6fcdfdd): SIGNOFF PASS in both modes at every corner, with every own check
passing.

Open: release 1.1's sign-off. Run r11 at 5e9e057 misses three limits,
each listed in `signoff/pending` with its figure, and each traced to the
ECO stage's last changes (`runs/r10-release.rst`, section Run r11):

- Hold at FF, -5.3 ps on 4 endpoints at the address inputs of lane 0's
  path buffer macro (`slack`, both modes): the macro's clock now passes the
  ECO's new repeater `eco_clock_repeater_1`, whose nets the ECO's hold
  repair timed on estimated wires, before they were routed.
- Clock slew at TT, 65.2 ps at `u_lane0.u_sampler.s1_state[26]/CLK`
  (`clocks`): the ECO sized the leaf's driver (57.7 ps after its SLVT swap,
  under the 60 ps limit but over the ECO's 56 ps aim), and the net's new
  route is slower than the old.
- Trunk share 94.39% (`backend-checks`): the repeater's output net has its
  71.3 um on M2 to M4. The ECO makes the repeater before the global router
  starts tracking, so the net gets no global route, only a guide over its
  pins on M1 to M4; the same long run on thin metal, by inference not yet
  measured, makes the macro's clock late.

Next: make the repeater once the global router tracks, so that its nets
get trunk-layer guides, time the ECO's hold repair on its routed wires, and
size a clock driver only when its slew after the SLVT swap is over the
limit itself.

Recorded against the specification's estimate, not a miss of a limit:

- Cell count: synthesis gives 78,079 cells and the block has 93,288 after
  global route (r11), against the specification's estimate of about 50,000
  placed cells. `TAGS` stays at 128 because 64 tags cannot sustain the
  throughput goal at a latency of 100 cycles (`runs/i1-place.rst`).
