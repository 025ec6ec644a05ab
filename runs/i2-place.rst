Run i2: placement from commit 108aaac
=====================================

The flow of commit 108aaac was run from synthesis in a fresh build folder
(``make ci-flow BUILD_DIR=build/i2``) to check that the committed scripts
repeat run i1.

Synthesis, floorplan and placement gave exactly the figures of run i1
(78,036 cells, the same die, setup repair starting from -136.484 ps at
``u_lane3.u_queue.query_ready/D`` and ending at 0 ps). The run then stopped
after the last detailed placement with::

  Error: place.tcl, 74 invalid command name "timate_parasitics"

The placement script had been edited in the working tree while the run
read it, and the tool reads a script as it goes, so the edit shifted the
text under it. No database was written (make deletes a failed target).

Fix: CI-like runs are now made from a separate checkout of the commit
under test, so that edits in the working tree cannot reach them. The next
run (c1) repeats the committed flow that way.
