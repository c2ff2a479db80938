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

==================  ======  ======
goal                run     bound
==================  ======  ======
``cells_added``     20      40
``cells_removed``   6       8
``cells_moved``     0       0
``nets_rerouted``   59      192
``die_area_um2``    31,086  31,400
==================  ======  ======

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

Top
---

The first run of ``ekf_top_eco1`` started beside the partition's and was stopped after 92 minutes,
because its power and IR checks read the ECO partition's power from that run's report, which did
not exist yet::

    ERROR power        0 of 1 items passed, 5053 s
            error run: macro.report: there is no file build/signoff/ekf_partition_eco1/report.json

The second run (commit bccbfdf, ``-j 8``) started once the partition had passed. When this record
was written it had been running for 1 hour 50 minutes, alone for most of it, and every check that
had ended passed but frozen, which the pending list holds as a fault of the sign-off command::

    OPEN  frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  power        4 of 4 items passed, 3633 s
    PASS  ir           2 of 2 items passed, 4872 s
    PASS  gatesim      24 of 24 items passed, 5285 s
    PASS  routing      6 of 6 items passed, 5732 s
    PASS  mutants      2 of 2 items passed, 6472 s

DRC (233 of the default 624 windows done), and then levels, goals and record, had not ended, so the
top of release 1.1 has no verdict and no recorded figures. The top's own layout is release 1.0's,
and its figures match release 1.0's: setup +180.4 ps at SS and hold +9.4 ps at FF in both modes
(the worst slacks of the run's timing reports), 1.16% drop on VDD and 1.23% on VSS. The mutant draw
of the patched RTL at the top is caught 27 of 30 and 20 of 20 in control logic (one more proved
equivalent). Its survivors lie outside the ECO's logic (``eco/eco1/README.rst``).

Project checks
--------------

``make eco1-checks`` runs the project's checks on the ECO build. Its targets ran one by one on the
two ECO runs' layouts and parasitics, and all passed but the IR split, which was not run, since it
reads the top run's report::

    PASS flat setup func SS: WNS 52.1 ps, TNS 0.0 ps
    PASS flat hold func FF: WNS 7.5 ps, TNS 0.0 ps
    PASS flat setup shift SS: WNS 749.6 ps, TNS 0.0 ps
    PASS flat hold shift FF: WNS 7.5 ps, TNS 0.0 ps
    PASS clock insertion: 480.0 ps (limit 600 ps) at u_part2/u_regfile.words[1658]$_DFF_P_/CLK of 69952 pins
    PASS clock skew: 43.3 ps (limit 100 ps) from u_part7/u_sequencer.write_data[411]$_DFFE_PP_/CLK
    PASS clock port_to_partition: 262.3 ps (limit 310 ps) at u_part2
    PASS clock partition_pins: 11.6 ps (limit 20 ps) between u_part7 and u_part2
    SCAN PASS (both levels), XCHECK PASS (RTL and netlist)
    PASS top views SS: 16 of 16 figures within 2 ps   (TT and FF alike)
    PASS whole block: SLVT 3.6% of 298976 cells (limit 32%)
    PASS: none of 1101 netlists, DEFs and GDS files contains fakeram_256x128
    PASS utilization: 52.8% of a 246.0 x 123.1 um core (target 53 +- 2%)
    PASS channels: 8 partitions in rows of [4, 4], channels 11.07 to 11.07 um
    PASS top unchanged: final.def, final.v and the partition abstract equal release 1.0's

``make eco1-top-unchanged`` was seen to fail on a copy of the top's DEF with one die coordinate
changed. Release 1.0's ``make checks`` ran again on the working build after the checks were given
their ``CHECK_`` variables, and passed every check in 24 minutes, the survivors' proofs and output
comparison included.

CI passed all eighteen steps at commit bccbfdf, from a fresh clone with an empty HOME, in 38 minutes
55 seconds beside the top's second run. The ECO's bench and coverage at the top took 2,334 s of it.

The top's whole run of release 1.1 was then made by ``make signoff`` from a fresh clone of commit
ea0f9cb, with no frozen table in the top's configuration: SIGNOFF PASS, with DRC, levels and goals
passing and its figures recorded (``release_1_1.rst``). ``make ir-split`` ran on the ECO build in
that run and passed.
