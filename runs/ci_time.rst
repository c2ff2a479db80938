CI time of release 1.1
======================

``.ci/run`` was timed alone on this machine (15 cores), each time from a fresh clone with
``build/`` linked to an empty folder and an empty HOME, with ``/usr/bin/time -v``, after ``make
signoff`` of release 1.1 had ended. Both runs passed all eighteen steps.

==========================================  ================  ==================  ===============
run                                         wall time         user CPU            CPU use
==========================================  ================  ==================  ===============
before: ``.ci/run`` of commit ea0f9cb       35 min 35 s       11,186 s            538%
after: steps side by side (this commit)     26 min 22 s       10,618 s            688%
==========================================  ================  ==================  ===============

Before, the three RTL steps ran beside one chain of the other fifteen steps. ``rtl_top_eco1`` took
2,132 s of the 35 minutes: at ``-j 4`` the sign-off command builds the bench and the coverage bench
(four cores each) one after the other, and the bench runs wait for the coverage build.

After, no step was left out or changed in what it checks:

- The top's RTL step (lock, design, bench, coverage and mutants) keeps ``-j 6`` at normal priority.
  Every other step runs at ``nice 10``, so it only fills the cores that the top's step leaves.
- ``rtl_partition`` and ``rtl_top_eco1`` run at ``-j 5``, so that both bench builds start together
  and the bench runs don't wait: 754 s and 1,162 s against 1,301 s and 2,132 s.
- Synthesis of both levels runs first; then release 1.0's chain (placement, equivalence, the early
  runs, the floorplan, scan, threshold and withdrawn-macro checks) and ECO 1's chain (its cases,
  synthesis, equivalence and early runs) run side by side, their early runs pinned at ``-j 2``.

The run is still over the 20-minute aim. Its longest chain is now the top's mutant check, 1,576 s of
the 1,580 s of ``rtl_top``: the command reads the RTL (1 minute), writes the mutated design in one
single-threaded synthesis pass (9 minutes), builds its bench with at most four compile jobs and then
runs the draw. That chain is the command's own, and CI can't shorten it short of leaving the top's
mutants out, which was not done.

Step times of the second run::

    --- synthesis passed in 15 s
    --- cases passed in 5 s
    --- placement passed in 72 s
    --- equivalence passed in 74 s
    --- early_partition passed in 523 s
    --- early_top passed in 111 s
    --- floorplan passed in 3 s
    --- scan_chains passed in 4 s
    --- vt_share passed in 2 s
    --- withdrawn_macro passed in 2 s
    --- eco1_cases passed in 8 s
    --- eco1_synthesis passed in 39 s
    --- eco1_equivalence passed in 82 s
    --- early_partition_eco1 passed in 207 s
    --- early_top_eco1 passed in 118 s
    --- rtl_partition passed in 754 s
    --- rtl_top_eco1 passed in 1162 s
    --- rtl_top passed in 1580 s
    18 passed, 0 failed, 0 open


CI time of release 1.2
----------------------

Release 1.2 added ECO 2's RTL step (``rtl_top_eco2``) and its synthesis, equivalence and early run,
and ``rtl_top_eco2`` was given ``-j 4``. Timed from a fresh clone of e3384b7 in the same way (bash's
``time``, nothing else running), ``.ci/run`` passed all 22 steps in 32 min 37 s, and
``rtl_top_eco2`` took 1,955 s of it. Its bench was built 15 minutes after the start, and its
twelve runs, of 2 to 4 s each, ended only when its coverage build did, 17 minutes later: at four
cores the command builds the two one after the other and the bench runs wait, as ``rtl_top_eco1``
did before.

With ``-j 5`` for ``rtl_top_eco2``, as for the other two RTL steps (e8be582), the same run passed
all 22 steps in 21 min 4 s:

==========================================  ================  ==================
run                                         wall time         user CPU
==========================================  ================  ==================
e3384b7, ``rtl_top_eco2`` at ``-j 4``       32 min 37 s       9,576 s
e8be582, ``rtl_top_eco2`` at ``-j 5``       21 min 4 s        10,346 s
==========================================  ================  ==================

``rtl_top_eco2`` took 1,115 s, and the longest step is again ``rtl_top`` with the top's mutants
(1,262 s). The run is still about a minute over the 20-minute aim, for the reason given above.

Step times of the second run::

    --- rtl_partition passed in 619 s
    --- rtl_top passed in 1262 s
    --- rtl_top_eco1 passed in 930 s
    --- rtl_top_eco2 passed in 1115 s
    --- early_partition passed in 366 s
    --- early_top_eco2 passed in 161 s
    22 passed, 0 failed, 0 open
