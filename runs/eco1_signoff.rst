ECO 1 sign-off
==============

ECO 1 (release 1.1) was signed off on the working build of commit 9bdc27c, whose patches
(``eco/eco1/*.patch``) are those committed in 79f07ea. Each level ran whole, as ``signoff run
signoff/NAME.toml -j 7 --record`` (the top with ``-j 8``), and the figures were written to
``runs/signoff.csv``. A clean checkout then rebuilt the same layouts byte for byte (section
Rebuild).

Partition
---------

``ekf_partition_eco1`` ended SIGNOFF PASS after 1 hour 32 minutes (8.3 GB peak), beside the first
run of the top::

    SIGNOFF PASS ekf_partition_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own checks passed with the figures of the edit (``eco1_partition.rst``)::

    PASS  frozen       7 of 7 items passed, 356 s
            note: placement: frozen.except allows 6 changes
    PASS  goals        5 of 5 items passed, 0 s

==================  ====  ======
goal                 run  bound
==================  ====  ======
``cells_added``       20  40
``cells_removed``      6  8
``cells_moved``        0  0
``nets_rerouted``     59  192
``die_area_um2``  31,086  31,400
==================  ====  ======

The patched bench passed all twelve runs on the RTL and, in gate simulation, on the patched
synthesis and on the ECO's routed netlist from three random starts and from all ones. The mutant draw
of the patched RTL is caught 26 of 30 (86.7%) and 19 of 20 in control logic, so the partition passes
where release 1.0's draw stops at 25 of 30. The survivors are 2, 9 and 21, the same changes as
release 1.0's, 28 (release 1.0's 27, ``cycle[6]`` stuck at 0) and control mutant 90 (the reset of
``u_intake.ready_last`` lost). The draw differs from release 1.0's because the patch moved the lines
of ``ekf_sequencer.sv``.

=============================  ==================  ==================
figure                         release 1.0         ECO 1
=============================  ==================  ==================
setup slack, SS                +53.4 ps            +53.4 ps
hold slack, FF                 +7.6 ps             +7.5 ps
hold slack, TT                 +13.5 ps            +12.7 ps
clock insertion / skew         195.9 / 26.7 ps     196.0 / 26.7 ps
power (estimate)               29.29 mW            29.29 mW
static IR drop (estimate)      0.36%               0.36%
cells placed / synthesized     34,743 / 27,192     34,757 / 27,202
utilization                    52.8%               52.8%
line / branch coverage         99.79 / 99.85%      99.79 / 99.85%
mutants, control mutants       25 of 30, 19 of 20  26 of 30, 19 of 20
router violations, DRC judged  0, 0                0, 0 (65 windows)
DRC stock markers              44,657              44,718
=============================  ==================  ==================

Rebuild
-------

A fresh clone of commit ab61c0f, with ``build/`` linked to an empty folder, ran ``make all eco1`` in
15 minutes 56 seconds beside the whole sign-offs. It rebuilt both levels of release 1.0 and the ECO
stage on top of them. Release 1.0's final DEFs and netlists, the partition's LEF and SS Liberty and
the top's LEF came out byte for byte those of the release build of commit 266eec8. The ECO
partition's DEF, netlist, LEF and SS Liberty and the top's SS timing model came out byte for byte
those of the working build that was signed off. The GDS files of both builds differ only in the date
stamps of their library and structure records (BGNLIB and BGNSTR).
