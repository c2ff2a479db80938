Release 1.2: ``make signoff`` from a fresh clone
================================================

This is release 1.2's release record. A fresh clone of commit 29cd89c, with ``build/`` linked to a
new, empty folder and the locked limits beside the clone where the lock check reads them, ran
``/usr/bin/time -v make signoff SIGNOFF_RECORDED=ekf_top_eco2`` alone on the machine (15 cores, 47
GB), from 08:09:49 to 11:28:17 UTC on 2026-12-24. The goal rebuilt release 1.0, ECO 1 and ECO 2 from
the committed files, ran the five whole sign-offs at most three at a time, each top after the
partition run that its levels check reads (seven cores for each partition run, five for each top
run), and then the project's checks on the three builds side by side. It ended ``make signoff:
PASS`` with exit status 0, after 3 hours 18 minutes 28 seconds of wall time and 112,003 s of user
CPU (962% of one core); the largest process held 12.4 GB.

Release 1.1's levels ran under the release bars (``--release``). ``ekf_top_eco2`` had no recorded
figures, so it ran with ``--record``, which wrote its 16 figures to ``runs/signoff.csv`` and compared
none; the release bars were not put to it in this run. The records commit after 29cd89c changes no
file that the build reads.

=============================================  ========  ========  ===============================
step                                           started   ended     result
=============================================  ========  ========  ===============================
``make all eco1 eco2``: three builds to GDS    08:09:49  08:19:44  rebuilt from the committed files
``ekf_partition`` whole sign-off               08:19:44  08:55:03  SIGNOFF OPEN (mutants)
``ekf_partition_eco1`` release run             08:19:44  09:07:50  SIGNOFF PASS
``ekf_top`` whole sign-off                     08:55:03  10:32:05  SIGNOFF OPEN (levels)
``ekf_top_eco1`` release run                   09:07:50  11:01:10  SIGNOFF PASS
``ekf_top_eco2`` whole sign-off, ``--record``  09:07:50  11:14:15  SIGNOFF PASS
``make checks`` (release 1.0 build)            11:14:15  11:28:13  15 of 15 pass
``make eco1-checks`` (ECO 1 build)             11:14:15  11:17:23  13 of 13 pass
``make eco2-checks`` (ECO 2 build)             11:14:15  11:17:19  12 of 12 pass
=============================================  ========  ========  ===============================

All five runs compared the lock (``PASS lock 3 of 3 items passed``). The record was compared in the
four runs other than ``ekf_top_eco2`` (17 of 17 items at the partitions, 18 of 18 at the tops), so
their figures lie within 2% of ``runs/signoff.csv``. ``ekf_partition_eco1`` and ``ekf_top_eco1``
report ``"release": true``.

Verdicts
--------

The five verdict lines, and the goal's reading of them (``scripts/signoff_verdict.py``; release
1.0's levels may be OPEN only on their rows in ``signoff/pending``)::

    SIGNOFF OPEN ekf_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS ekf_partition: SIGNOFF OPEN only on its rows in signoff/pending (mutants)
    SIGNOFF PASS ekf_partition_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS ekf_partition_eco1: SIGNOFF PASS
    SIGNOFF OPEN ekf_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
    PASS ekf_top: SIGNOFF OPEN only on its rows in signoff/pending (levels)
    SIGNOFF PASS ekf_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS ekf_top_eco1: SIGNOFF PASS
    SIGNOFF PASS ekf_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS ekf_top_eco2: SIGNOFF PASS

``ekf_top_eco2``'s frozen check, started on release 1.0's routed top, found no change of ports,
pins, pin order, outline, placement or clock tree beyond the thirteen removed cells that its table
names, and its goals read 7 cells added (at most 40), 13 removed (at most 21), 0 moved and 63 nets
rerouted (at most 244). Its levels check read ``ekf_partition_eco1``'s PASS. Its bench passed the
twelve runs on the patched RTL and on the netlists (gatesim, 24 of 24), and its mutant draw of the
patched sources was caught 27 of 30 and 20 of 20 controls. The three survivors are those of
``ekf_top_eco1`` (2, 11 and 14, in the partitions). The three mutants drawn in the AHB slave, one in
the draw and two among the controls, were caught. Release 1.0's tool row was not tried again in this run beyond the draw itself, which
ended as before (25 of 30).

Project checks
--------------

Each check's result as the goal printed it::

    == project checks (build/signoff/checks.log)
    check vt-share: PASS
    check withdrawn-macro: PASS
    check floorplan-check: PASS
    check scan-check: PASS
    check flat-timing: PASS
    check clock-insertion: PASS
    check ir-split: PASS
    check partition-utilization: PASS
    check channel-check: PASS
    check bypass: PASS
    check scan-shift: PASS
    check reset-x: PASS
    check top-views-check: PASS
    check survivor-proofs: PASS
    check survivor-outputs: PASS
    == project checks (build/signoff/eco1_checks.log)
    check vt-share: PASS
    check vt-share-routed: PASS
    check withdrawn-macro: PASS
    check flat-timing: PASS
    check clock-insertion: PASS
    check ir-split: PASS
    check partition-utilization: PASS
    check channel-check: PASS
    check bypass: PASS
    check scan-shift: PASS
    check reset-x: PASS
    check top-views-check: PASS
    check eco1-top-unchanged: PASS
    == project checks (build/signoff/eco2_checks.log)
    check vt-share: PASS
    check vt-share-routed: PASS
    check withdrawn-macro: PASS
    check flat-timing: PASS
    check clock-insertion: PASS
    check ir-split: PASS
    check partition-utilization: PASS
    check channel-check: PASS
    check bypass: PASS
    check scan-shift: PASS
    check reset-x: PASS
    check top-views-check: PASS

The bypass check, new in this run, read the same on the three builds' partitions (release 1.0's and
ECO 1's, which ECO 2 keeps)::

    bypass   891 registers, 1 logic cells and 1 cells in all from a macro output
    bypass     2 registers, 1 logic cells and 2 cells in all from a macro output
    bypass     3 registers, 3 logic cells and 3 cells in all from a macro output
    bypass most logic cells 3 (3 in all), at u_store.record[834]$_DFF_P_

On the ECO 2 build the scan shift ran through chain 5 with the removed flop left out, the four-state
reset run took the patched slave (0 unknown outputs), and the top's timing models matched flat
timing of the ECO top at each corner. ``make ir-split`` read 0.36% and 1.23%, 1.59% of the 3%
shared between the levels, on each build.

Rebuild
-------

The clone's release 1.0 synthesized netlists and final DEFs and netlists of both levels, and its ECO
1 synthesized netlist, final DEF and netlist, nine files, are byte for byte equal to those that the
same goals built from release 1.1's record commit b55392b earlier on the same day. ECO 2's top LEF
and ``scan_chain4.txt`` equal release 1.0's.

Figures of the five runs
------------------------

Written by ``python3 scripts/release_figures.py`` on the five ``report.json`` files of this run. The
top's utilization is the command's figure of cell area over the core rows, which the partitions
overlap, so it is not a utilization of the top. DRC is judged on the default draw of windows (65 of
the partition's 325, 624 of the top's 3,120).

======================  ======  =================  ======================  ===========  ================  ================
figure                  unit    ``ekf_partition``  ``ekf_partition_eco1``  ``ekf_top``  ``ekf_top_eco1``  ``ekf_top_eco2``
======================  ======  =================  ======================  ===========  ================  ================
verdict                         OPEN               PASS                    OPEN         PASS              PASS
setup slack, worst      ps      53.4               53.4                    180.4        180.4             180.4
hold slack, worst       ps      7.6                7.5                     9.4          9.4               9.4
setup slack, func SS    ps      53.4               53.4                    180.4        180.4             180.4
hold slack, func FF     ps      7.6                7.5                     9.4          9.4               9.4
clock insertion         ps      195.9              196.0                   428.7        428.7             428.7
clock skew              ps      26.7               26.7                    26.6         26.6              26.6
static IR drop          %       0.36               0.36                    1.23         1.23              1.23
power                   mW      29.29              29.29                   244.22       244.22            244.22
die area                um2     31,086             31,086                  299,607      299,607           299,607
die width               um      248.13             248.13                  1,030.32     1,030.32          1,030.32
die height              um      125.28             125.28                  290.79       290.79            290.79
utilization             %       52.8               52.8                    773.3        773.3             773.3
placed cells                    34,743             34,757                  20,920       20,920            20,914
synthesized cells               27,192             27,202                  14,466       14,466            14,364
wire length             um      414,157            415,190                 568,291      568,291           568,314
router violations               0                  0                       0            0                 0
DRC markers judged              0                  0                       0            0                 0
line coverage           %       99.79              99.79                   99.83        99.83             99.83
branch coverage         %       99.85              99.85                   99.87        99.87             99.87
update interval         cycles  512                512                     512          512               512
ECO cells added                 -                  20                      -            -                 7
ECO cells removed               -                  6                       -            -                 13
ECO cells moved                 -                  0                       -            -                 0
ECO nets rerouted               -                  59                      -            -                 63
mutants caught                  25 of 30           26 of 30                26 of 30     27 of 30          27 of 30
control mutants caught          19 of 20           19 of 20                20 of 20     20 of 20          20 of 20
======================  ======  =================  ======================  ===========  ================  ================

Every figure of release 1.0's and release 1.1's levels equals that of release 1.1's record run at
8a7708f. ``ekf_top_eco2`` differs from ``ekf_top_eco1`` only in its cell counts, its wire length
(23 um more) and its ECO figures. The top's drop on VDD is 1.16% and on VSS 1.23% in all three top
runs.

Flat figures
------------

The ECO 2 build's flat timing and clock figures, on the sign-off extraction of ``ekf_partition_eco1``
and ``ekf_top_eco2``:

============================================  =========================================
figure                                        ECO 2 build
============================================  =========================================
flat setup / hold, func SS                    +52.1 / +35.1 ps
flat setup / hold, func FF                    +360.6 / +7.5 ps
flat setup / hold, shift SS                   +749.6 / +35.1 ps
flat setup / hold, shift FF                   +1,011.9 / +7.5 ps
insertion / skew across the hierarchy         480.0 / 43.3 ps
top port to partition clock pins              262.3 ps, pins 11.6 ps apart
SLVT share, routed partition / top / block    3.8% / 0.7% (20,914 cells) / 3.6% (298,970 cells)
channels between partitions                   11.07 um
withdrawn ``fakeram_256x128``                 none of 2,181 netlists, DEFs and GDS files
============================================  =========================================

Not run
-------

``ekf_top_eco2`` ran with ``--record``, so it was not judged against the record or under the
release bars here. A later run on this build did both and passed (``release_1_2_bars.rst``). DRC was judged on the default
draw of windows only. The ECO's bench runs in the team's simulator (``make eco2-sim`` and ``make
eco2-sim-control``) are not part of ``make signoff`` and were run on the working tree before the
clone (twelve of twelve passing on the patched RTL, twelve of twelve failing on release 1.1's).
