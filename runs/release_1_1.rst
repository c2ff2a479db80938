Release 1.1: ``make signoff`` from a fresh clone
================================================

This is release 1.1's release record. A fresh clone of commit 8a7708f, with ``build/`` linked to a
new, empty folder and the locked limits beside the clone where the lock check reads them, ran
``/usr/bin/time -v make signoff`` alone on the machine (15 cores, 47 GB), from 19:02:54 to 23:21:30
UTC on 2026-12-23. The goal rebuilt release 1.0 and ECO 1 from the committed files, ran the four whole
sign-offs two at a time with ``-j 7`` each, release 1.1's two levels under the release bars
(``--release``), and then the project's checks on both builds side by side. It ended ``make
signoff: PASS`` with exit status 0, after 4 hours 18 minutes 36 seconds of wall time and 142,236 s
of user CPU (931% of one core); the largest process held 12.1 GB.

Commit 8a7708f differs from the first release 1.1 candidate, ea0f9cb, only in the goal's flags,
the records and CI: every file that the build reads is the same. Its first run (below) left two
things unjudged, which this run judges: the lock, and release 1.1's figures against the record
under the release bars.

=============================================  ========  ========  ===============================
step                                           started   ended     result
=============================================  ========  ========  ===============================
``make all eco1``: both releases to GDS        19:02:54  19:14:45  rebuilt byte for byte (below)
``ekf_partition`` whole sign-off               19:14:45  20:22:56  SIGNOFF OPEN (mutants)
``ekf_partition_eco1`` release run             19:14:45  20:37:07  SIGNOFF PASS
``ekf_top`` whole sign-off                     20:37:15  22:43:33  SIGNOFF OPEN (levels)
``ekf_top_eco1`` release run                   20:37:15  23:02:00  SIGNOFF PASS
``make checks`` (release 1.0 build)            23:02:04  23:21:29  14 of 14 pass
``make eco1-checks`` (ECO 1 build)             23:02:04  23:06:01  12 of 12 pass
=============================================  ========  ========  ===============================

All four runs compared the lock (``PASS lock 3 of 3 items passed``) and the record (``PASS record
17 of 17 items passed`` at the partitions, 18 of 18 at the tops), so the figures of every level lie
within 2% of ``runs/signoff.csv``. Release 1.1's reports say ``"release": true``. The command's
release bars, under which nothing may be open, were not put to release 1.0's levels, since their
two pending rows fail there (``runs/release.rst``).

Verdicts
--------

The four verdict lines, and the goal's reading of them (``scripts/signoff_verdict.py``; release
1.0's levels may be OPEN only on their rows in ``signoff/pending``)::

    SIGNOFF OPEN ekf_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS ekf_partition: SIGNOFF OPEN only on its rows in signoff/pending (mutants)
    SIGNOFF PASS ekf_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS ekf_partition_eco1: SIGNOFF PASS
    SIGNOFF OPEN ekf_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
    PASS ekf_top: SIGNOFF OPEN only on its rows in signoff/pending (levels)
    SIGNOFF PASS ekf_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS ekf_top_eco1: SIGNOFF PASS

Release 1.0's two open items are those of its release run. The partition's mutant draw is caught 25
of 30 against 26 (``ekf_partition:mutants``, a fault of the sign-off command), and the top's levels
check reads that OPEN partition run (``ekf_top:levels``). The tool row was tried again with signoff
1.6d in this run and still fails the same way: the five survivors' bounded proofs end ``Reached
limit on the number of timeframes (8).`` or run out of their ``prlimit --cpu=20``, and their
``pdr`` runs under ``prlimit --cpu=16`` stop with no verdict (``mutants/proofs`` of the run).
``ekf_top_eco1`` has no frozen item, since its configuration has no frozen table, and its levels
check read the ECO partition's run.

Project checks
--------------

Each check's result as the goal printed it::

    == project checks on release 1.0 (build/signoff/checks.log)
    check vt-share: PASS
    check withdrawn-macro: PASS
    check floorplan-check: PASS
    check scan-check: PASS
    check flat-timing: PASS
    check clock-insertion: PASS
    check ir-split: PASS
    check partition-utilization: PASS
    check channel-check: PASS
    check scan-shift: PASS
    check reset-x: PASS
    check top-views-check: PASS
    check survivor-proofs: PASS
    check survivor-outputs: PASS
    == project checks on ECO 1 (build/signoff/eco1_checks.log)
    check vt-share: PASS
    check vt-share-routed: PASS
    check withdrawn-macro: PASS
    check flat-timing: PASS
    check clock-insertion: PASS
    check ir-split: PASS
    check partition-utilization: PASS
    check channel-check: PASS
    check scan-shift: PASS
    check reset-x: PASS
    check top-views-check: PASS
    check eco1-top-unchanged: PASS

``make ir-split`` on the ECO build read the two ECO runs' reports::

    PASS ir ekf_partition: 0.36% of the supply (limit 1%; sign-off, estimate with 1.5 mW a macro)
    PASS ir ekf_top: 1.23% of the supply (limit 2%; sign-off, estimate with 1.5 mW a macro)
    PASS ir both levels: 1.59% (limit 3%)

Rebuild
-------

The clone's release 1.0 synthesized netlists, final DEFs and netlists, partition LEF and SS and FF
Liberty, and its ECO 1 synthesized netlist, final DEF and netlist, SS, TT and FF Liberty, top SS
timing model and top DEF were compared with ``cmp`` against those of the first run's clone of
ea0f9cb: all seventeen files are byte for byte equal.

Each corner's timing view of the partition is written in a laypnr session of its own, from the
functional constraints without their driving cells (``flow/ekf_partition/abstract.tcl``), so that
the fast view does not take the slow corner's delays. In this run's views the clock-to-output of
``res_valid`` at the smallest load and slew reads 322.3 ps at SS, 232.1 ps at TT and 183.4 ps at FF,
on both builds.

Figures of the four runs
------------------------

Written by ``python3 scripts/release_figures.py`` on the four ``report.json`` files of this run. The
top's utilization is the command's figure of cell area over the core rows, which the partitions
overlap, so it is not a utilization of the top. DRC is judged on the default draw of windows (65 of
the partition's 325, 624 of the top's 3,120).

======================  ======  =================  ======================  ===========  ================
figure                  unit    ``ekf_partition``  ``ekf_partition_eco1``  ``ekf_top``  ``ekf_top_eco1``
======================  ======  =================  ======================  ===========  ================
verdict                         OPEN               PASS                    OPEN         PASS
setup slack, worst      ps      53.4               53.4                    180.4        180.4
hold slack, worst       ps      7.6                7.5                     9.4          9.4
setup slack, func SS    ps      53.4               53.4                    180.4        180.4
hold slack, func FF     ps      7.6                7.5                     9.4          9.4
clock insertion         ps      195.9              196.0                   428.7        428.7
clock skew              ps      26.7               26.7                    26.6         26.6
static IR drop          %       0.36               0.36                    1.23         1.23
power                   mW      29.29              29.29                   244.22       244.22
die area                um2     31,086             31,086                  299,607      299,607
die width               um      248.13             248.13                  1,030.32     1,030.32
die height              um      125.28             125.28                  290.79       290.79
utilization             %       52.8               52.8                    773.3        773.3
placed cells                    34,743             34,757                  20,920       20,920
synthesized cells               27,192             27,202                  14,466       14,466
wire length             um      414,157            415,190                 568,291      568,291
router violations               0                  0                       0            0
DRC markers judged              0                  0                       0            0
line coverage           %       99.79              99.79                   99.83        99.83
branch coverage         %       99.85              99.85                   99.87        99.87
update interval         cycles  512                512                     512          512
ECO cells added                 -                  20                      -            -
ECO cells removed               -                  6                       -            -
ECO cells moved                 -                  0                       -            -
ECO nets rerouted               -                  59                      -            -
mutants caught                  25 of 30           26 of 30                26 of 30     27 of 30
control mutants caught          19 of 20           19 of 20                20 of 20     20 of 20
======================  ======  =================  ======================  ===========  ================

The README's targets against this run
-------------------------------------

Every figure of the README's targets table, as this run gave it. Rows marked "not in this run" come
from the run named beside them.

===========================================  ==================  ================================  ================================
target                                       limit               release 1.0, this run             release 1.1, this run
===========================================  ==================  ================================  ================================
update interval (bench ``workload``)         512 cycles          512 cycles                        512 cycles
64-track frame against the model             bit for bit         bit for bit (bench passes)        bit for bit (bench passes)
2,048-track frame, ID order (queue model)    200 us              not in this run (6604213)         not in this run (6604213)
2,048-track frame, random order              200 us              not in this run (6604213)         not in this run (6604213)
partition setup / hold at SS / FF, sign-off  0 ps                +53.4 / +7.6 ps                   +53.4 / +7.5 ps
partition clock insertion / skew, sign-off   250 / 50 ps         195.9 / 26.7 ps                   196.0 / 26.7 ps
top setup / hold at SS / FF, sign-off        0 ps                +180.4 / +9.4 ps                  +180.4 / +9.4 ps
top port to partition clock pins, flat       310 ps, 20 ps       262.3 ps, 11.6 ps                 262.3 ps, 11.6 ps
insertion / skew across the hierarchy, flat  600 / 100 ps        480.0 / 43.3 ps                   480.0 / 43.3 ps
flat setup / hold, all modes and corners     0 ps                +52.1 / +7.5 ps                   +52.1 / +7.5 ps
partition static IR drop, sign-off           1.0%                0.36% (estimate)                  0.36% (estimate)
top static IR drop (VDD / VSS), sign-off     2.0%                1.16% / 1.23% (estimate)          1.16% / 1.23% (estimate)
partition outline, sign-off                  31,400 um2          31,086 um2 (248.13 x 125.28)      31,086 um2
top outline, sign-off                        302,000 um2         299,607 um2 (1,030.32 x 290.79)   299,607 um2
partition utilization, routed                53% +- 2%           52.8%                             52.8%
channels between partitions                  12 um               11.07 um                          11.07 um
SLVT share, routed partition / top / block   32%                 not in this run (377c22c)         3.8% / 0.7% / 3.6%
line / branch coverage, partition            90% / 90%           99.79% / 99.85%                   99.79% / 99.85%
line / branch coverage, top                  90% / 90%           99.83% / 99.87%                   99.83% / 99.87%
mutants caught, partition                    26 of 30, 14 of 20  25 of 30, 19 of 20                26 of 30, 19 of 20
mutants caught, top                          26 of 30, 14 of 20  26 of 30, 20 of 20                27 of 30, 20 of 20
router violations / DRC markers, partition   0                   0 / 0 (default draw)              0 / 0 (default draw)
router violations / DRC markers, top         0                   0 / 0 (default draw)              0 / 0 (default draw)
ECO cells added / removed / moved            40 / 8 / 0          -                                 20 / 6 / 0
withdrawn ``fakeram_256x128`` in any view    none                none (1,518 files)                none (1,518 files)
===========================================  ==================  ================================  ================================

Every figure of this run equals that of the first run at ea0f9cb, to the digits printed. The top's
drop on VDD (1.16%) and VSS (1.23%) are the two items of the ir check; the report's figure is the
larger. Release 1.0's routed SLVT share is not a check of ``make checks`` (which judges the
synthesized and placed netlists), so it stays that of commit 377c22c; on this run's ECO build
``make vt-share-routed`` read 3.8% of 34,757 cells in the partition, 0.7% of 20,920 in the top and
3.6% of 298,976 in the whole block.

First run (ea0f9cb)
-------------------

The first candidate, commit ea0f9cb, ran ``make signoff`` from a fresh clone from 12:43:44 to
17:16:18 UTC on the same day (4 hours 32 minutes 34 seconds, exit status 0, ``make signoff:
PASS``). Release 1.1's levels then ran with ``--record``, which wrote ``ekf_top_eco1``'s figures to
``runs/signoff.csv`` for the first time. The command refuses ``--record`` beside ``--release`` ("CI
and releases compare figures with the record; write it in a run of your own"), so that run had no
release bars and no record comparison for release 1.1. The clone stood in a folder with no locked
limits beside it, so each of its four runs judged the lock not applicable and compared nothing. Its
verdicts were this run's, with one check fewer passed at each level (lock) and two fewer at release
1.1's (lock and record), and every check result and figure equalled this run's.
