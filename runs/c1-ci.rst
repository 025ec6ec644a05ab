Run c1: the CI command from a separate checkout
===============================================

``make ci-function`` and ``make ci-flow`` were run in a separate checkout of
commit 1c44e3f, so that edits in the working tree could not reach them.

``ci-function`` (``signoff run --only lock,design,bench,mutants,coverage``)
passed in 4 min 18 s: design 14 of 14, bench 16 of 16 (12 runs), coverage 3
of 3, mutants 2 of 2. Lock read N/A there only because that checkout had no
neighbouring lock folder to compare with.

``ci-flow`` repeated run i1 exactly: 78,036 cells at synthesis, placed WNS
and TNS 0 ps, worst hold +11 ps with ideal clocks, 81,453 placed cells, in
1,506 s of placement. The func constraint check took 158 s. The shift check
then ran check_setup for over ten minutes without ending and was stopped:
that commit's check modelled every clock gate by a generated clock. Commit
c740e8c holds the gates' test enables at 0 instead, and the checks and
``signoff --early`` were run again on c1's databases from that commit
(results below).

From commit c740e8c on c1's databases: the shift constraint check took
138 s, the floorplan and scan check gave 0 failures and 12,045 passes, and
the constraint check gave 0 failures in both modes. ``signoff run --early``
on c1's placed database passed lock (N/A, as above), placement, exceptions,
constrained and sdc.

A whole ``make ci`` from one clean checkout of the final commit was not run
in this session; its parts were run as described here.
