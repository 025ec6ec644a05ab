Runs
====

One row per run that decided something. Times are at SS in ``func`` with
5% OCV and 30 ps setup uncertainty; hold before the clock tree is with ideal
clocks. Area is standard-cell area without taps.

====== ======== ============ ========== ========= ============ ========= ========= ============ =============================================
Run    Commit   Stage        WNS (ns)   TNS (ns)  Hold (ns)    Overflow  DRC       Area (um2)   Note
====== ======== ============ ========== ========= ============ ========= ========= ============ =============================================
fn2    9b5613a  bench        n/a        n/a       n/a          n/a       n/a       n/a          signoff lock, design, bench pass; 4,000 steps per 1,000 cycles
mut2   9b5613a  mutants      n/a        n/a       n/a          n/a       n/a       n/a          coverage and mutants pass, 4 survivors
i1     9b5613a  placement    -0.000     -0.000    +0.011 ideal not run   not run   12,021       78,036 cells at synthesis, 81,453 placed
tb2    42ed034  bench        n/a        n/a       n/a          n/a       n/a       n/a          12 runs pass; mutants 30 of 30 and 20 of 20 (tb2m)
i2     108aaac  placement    -0.000     -0.000    +0.011 ideal not run   not run   12,021       same figures as i1; stopped before writing, see i2-place.rst
c1     1c44e3f  placement    -0.000     -0.000    +0.011 ideal not run   not run   12,021       CI parts from a separate checkout; checks pass from c740e8c
====== ======== ============ ========== ========= ============ ========= ========= ============ =============================================

Records: ``i1-place.rst``, ``i2-place.rst``, ``c1-ci.rst``.
