f2: coverage and the ECO's four-state check in CI
=================================================

CI's function steps ran sign-off's lock, design, bench and mutant checks of ``bedale_ctp`` and ``bedale_ctp_eco1``,
and the four-state check only on ``rtl/``, so no CI step judged coverage or the four-state behaviour of the ECO's
patched RTL. ``make function`` and ``make eco1-function`` now add sign-off's coverage check, and CI runs
``make eco1-xcheck`` on the copy that ``make eco1-src`` writes. These runs judged whether CI then stays within its
20 minutes.

Every run below is ``.ci/run`` in a fresh clone under /var/cache with an empty ``HOME`` and ``env -i``, on one
machine (15 cores), one at a time with nothing else running. That machine was slower than the one of the earlier
runs: the CI of ff9b75e, which the landing CI had passed in 834 s and a clean clone on the earlier machine in
11 min 26 s, took 17 min 45 s on it.

Coverage alone
--------------

``make coverage CORES=4`` and ``make eco1-coverage CORES=4`` side by side, before any CI change::

    PASS  coverage     3 of 3 items passed, 87 s     (bedale_ctp, rtl/)
    PASS  coverage     3 of 3 items passed, 99 s     (bedale_ctp_eco1, build/eco1/src)

The four-state check
--------------------

``make xcheck`` and ``make eco1-xcheck``, each about 1 s::

    design: design.json (18 files)
    checked 212 samples, 0 with an unknown control output, 3 answer words
    XCHECK PASS (design.json)
    design: eco/eco1/design.json (18 files)
    checked 212 samples, 0 with an unknown control output, 3 answer words
    XCHECK PASS (eco/eco1/design.json)

Seen to fail: a copy of the ECO's RTL with ``cfg_in_ready``'s reset value made unknown gave ``checked 212 samples,
15 with an unknown control output`` and ``XCHECK FAIL``; a missing copy gave ``XCHECK FAIL: build/eco1/src/rtl/...
is missing``, and a missing design description ``XCHECK FAIL: cannot read the file list``.

``scripts/own_checks.sh`` has the step ``four-state``, which ``make own-checks`` (the last part of ``make signoff``)
runs with ``design.json`` for release 1.1's top and ``eco/eco1/design.json`` for the ECO's top. It was run here
without routed databases (``OWN_DIR=/tmp/owntest XCHECK_DESIGN=eco/eco1/design.json``): ``PASS four-state`` with
the lines above, every step that needs a database failing as not run. ``make signoff`` itself was not run with this
change; on this machine it would take about five hours.

CI runs
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 44

   * - run
     - commit and change
     - CI time
     - longest steps
   * - ci0
     - ff9b75e, the landed CI (no coverage)
     - 17 min 45 s
     - top-place 819 s (global placement 5 min 59 s, resizing 3 min 00 s, detailed placement 50 s)
   * - ci1
     - 7a703d7, coverage at both levels, ``make eco1-xcheck``
     - 19 min 27 s
     - top-place 889 s (global placement 7 min 17 s, resizing 3 min 09 s); the ECO level's function checks 12 min
   * - ci2
     - dd909c4, function checks at nice 15, the ECO level's at -j 6
     - 17 min 51 s
     - top-place 816 s (global placement 5 min 51 s, resizing 3 min 28 s, detailed placement 67 s)
   * - ci3
     - 5165cf9, the top through global placement only
     - 17 min 02 s
     - top-global-place 765 s (global placement 8 min 53 s); function checks 7 min 44 s, the ECO level's 9 min 50 s
   * - ci4
     - 5c7cb87, record and README only after ci3
     - 14 min 46 s
     - top-global-place 616 s, early-top 149 s; every step passed

All five passed every step (8 in ci0, 10 from ci1 on). The flow is the longest chain: the partition's placement
(about 110 s), the top's placement, the top's early checks (about 2 minutes) and the floorplan check. In ci1 the
coverage checks kept the function runs going through the top's global placement, at the same priority, and CI took
1 min 42 s longer than ci0. In ci2 they run at nice 15 and take the cores that the flow leaves idle; the top's
global placement, which uses about two of its eight threads on average, still varied from 5 min 51 s to 8 min 53 s
between runs, with and without function runs beside it, so the machine's own speed dominates.

The requirements ask CI for the flow through global placement. From ci3 on the top stops there as the partition
does, and the early checks and the floorplan check read the global placement's database (``TOP_PLACED``), which
holds the scan chains, pins and macros: every early and floorplan item passed as on the detailed placement
(constrained 19 of 19, sdc 22 of 22, exceptions 3 of 3, placement 2 of 2; 8 chains, 2,383 scan flops). That
removes the resizing and detailed placement, about 4 minutes, from CI.

Function checks in ci3::

    bedale_ctp:      PASS design 14 of 14, bench 17 of 17 (115 s), coverage 3 of 3 (119 s), mutants 2 of 2 (461 s)
    bedale_ctp_eco1: PASS design 14 of 14, bench 17 of 17 (143 s), coverage 3 of 3 (150 s), mutants 2 of 2 (589 s)

ci3 is 43 s shorter than ci0 on the same machine, and ci4 2 min 59 s shorter, so CI with coverage at both levels and
the ECO's four-state check takes no longer than the CI that last landed in 834 s.
