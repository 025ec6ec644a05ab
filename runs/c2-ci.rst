Run c2: the CI parts side by side
=================================

One ``make ci`` was timed in a clean clone of commit 25797ec with a build
folder of its own, and again in fresh clones of the same commit with the new
``ci`` targets copied into the Makefile. The table compares the first run with
the final one, and every part passed in every run. Other flow runs shared the
15-core machine, so every run was held to 8 threads at any one time. The load
average was about 3 to 8 during the first run and 7 to 16 during the final
one, and the times below carry that load. They come from the output of make,
stamped every second, and from the stages' own time files.

In the serial run placement took 1,433 of the 2,675 s. The checks on the
placed design added 517 s, the early sign-off 228 s and the function checks
282 s, each waiting for the one before. Every flow stage but placement ran on
about one core, and placement used 2,052 s of CPU in its 1,433 s on 8 threads.
The two sign-off runs spread single-thread jobs over their 8 jobs.

==================== ========== ========= ========== =========
Part                 Before,    Before,   After,     After,
                     start (s)  time (s)  start (s)  time (s)
==================== ========== ========= ========== =========
function checks      0          282       1          709
synthesis            283        107       2          125
floorplan to scan    391        68        127        109
placement            460        1,433     236        1,508
scan dump            1,965      53        236        64
reset-sim            2,638      36        128        48
placed dump          1,893      62        1,744      49
picture              1,955      10        1,921      9
constraints, func    2,018      154       1,744      177
constraints, shift   2,172      202       1,793      162
check scripts        2,374      36        1,955      26
early sign-off       2,410      228       1,744      236
make ci              0          2,675     0          1,982
==================== ========== ========= ========== =========

The whole make took 44:34.65 before and 33:01.88 after, with 4,770 s and
4,389 s of CPU time.

``make ci`` now starts a second make of three jobs, with THREADS set to 2 for
the whole flow. That make keeps going after a failure, so that every part
reports. The function checks run on 2 jobs from the start, the reset
simulation starts when synthesis ends (through the new ``ci-reset`` target),
and the scan dump runs beside placement. When placement ends, the early
sign-off runs on 4 jobs beside the constraint sessions and the placed dump.
With at most two jobs of 2 threads beside it, no more than 8 threads are in
use. ``ci-early`` is listed before ``ci-flow``, so that make gives it a job as
soon as placement ends. ``make ci-function`` alone still runs on 8 jobs, and
``make ci-early`` alone now runs on 4.

The flow's thread count does not change the placed database. Two more clones
of 25797ec were run to placement side by side, on 2 and on 4 threads. Their
``7_place.odb`` has the same SHA-256 as that of the 8-thread run (81c07982),
as does the one of the final run, and the placement reports are the same line
for line::

    wns -0.0 ps
    worst hold slack 11.0 ps (ideal clocks)
    standard cells 81453 (taps aside)
    cell area 12021.3 um2

Placement took 1,638 s on 2 threads and 1,608 s on 4, with 2,065 s and
2,087 s of CPU. The gap to 1,433 s on 8 threads could not be told apart from
the heavier load of those runs. A ``make ci`` in a tree built on another
thread count reruns the whole flow, because THREADS is part of every stage's
signature.

A first version, with four jobs of 2 threads and the early sign-off on 2 jobs,
ran once at commit ecd219c, whose floorplan, grid and placement script differ
from 25797ec. It passed in 1,785 s, with placement at 1,115 s. Its early
sign-off took 445 s after placement, while the other checks on the placed
design were done after 216 s. The final version gives the early sign-off 4
jobs. A run of it at 25797ec with ``ci-flow`` still listed first passed in
2,158 s, but its early sign-off waited 52 s after placement for a job. Commit
41f131c holds the first version.

The aim of 20 minutes is not met. At 25797ec placement alone takes about
25 minutes, and everything else now runs beside it or within 4 minutes after
it. In the final run the first timing-driven pass of global placement took
707 s, of which 497 s went to one resizer table, and repair_timing took
426 s::

       Iter   |    Area   | Removed | Inserted |   Pins
              |           | Buffers | Buffers  | Remaining
    -------------------------------------------------------
            0 |     +0.0% |       0 |        0 |     74989
        final |     -1.0% |    6273 |     4910 |         0
    [INFO RSZ-0094] Found 686 endpoints with setup violations.

CI will only get much shorter if placement does, and that is a change to the
flow rather than to the CI targets.

A failing part still fails ``make ci``. With the flow of the final run up to
date, ``make ci SIGNOFF=false`` exited with status 2 after both sign-off parts
failed, while the check scripts and the reset simulation ran and passed::

    make[1]: *** [Makefile:149: ci-function] Error 1
    make[1]: *** [Makefile:152: ci-early] Error 1
    make[1]: Target 'ci-parts' not remade because of errors.
    make: *** [Makefile:143: ci] Error 2

``.ci/run`` itself was not run, so its package installation and tool lookup
are not in these times. No run was made on an idle machine, with more than 8
threads, or with another split of the 8 threads for the whole of CI, and
``make ci-early`` alone on 4 jobs was not timed. Sampled every 5 s from its
81st second on, the final run used at most 7.0 cores (5.4 over a minute), just
after placement.
