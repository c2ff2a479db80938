Release 1.2: the top under the release bars
===========================================

``make signoff`` at 29cd89c ran ``ekf_top_eco2`` with ``--record``, since it had no recorded
figures, so the release bars and the comparison with ``runs/signoff.csv`` were not put to it
(``release_1_2.rst``). They were put to it here, on the build that that run made in its fresh clone,
after the clone was brought forward to commit 412d005. Between 29cd89c and 412d005 only documents
and run records changed (``README.rst``, ``doc/``, ``eco/eco2/README.rst``, ``runs/``), so no build
input differs and nothing was rebuilt. The run's levels check read the report of that same ``make
signoff``'s ``ekf_partition_eco1`` run, which had passed under ``--release``.

.. code-block:: text

   signoff run signoff/ekf_top_eco2.toml -j 7 --release --out build/signoff_release/ekf_top_eco2
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 4741 s
   PASS  drc          3 of 3 items passed, 5943 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ekf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The run took 1 h 39 min on seven cores (30,341 s of user time, 12.3 GB at most). Every figure
equals the one recorded at 29cd89c within the command's bounds, and all but the cell area (2,925.5
against 2,925.6 um2) to the last digit:

======================================  =====================  =====================
figure                                  ``--record``, 29cd89c  ``--release``, here
======================================  =====================  =====================
setup slack, func SS                    +180.4 ps              +180.4 ps
hold slack, func FF                     +9.4 ps                +9.4 ps
IR drop VDD / VSS                       1.16% / 1.23%          1.16% / 1.23%
mutants, all / control                  27 of 30 / 20 of 20    27 of 30 / 20 of 20
ECO cells added / removed / moved       7 / 13 / 0             7 / 13 / 0
nets rerouted                           63                     63
bench cycles / random frame             33,071 / 19,461        33,071 / 19,461
======================================  =====================  =====================

The mutants' survivors are the same three (2, 11 and 14), and DRC ran on the default draw of 624 of
the 3,120 windows, with no judged marker.

Not run
-------

The other four levels and the project's checks were not run again here; their verdicts are those of
``release_1_2.rst``. The run used the clone's build of 29cd89c, not a build from 412d005.
