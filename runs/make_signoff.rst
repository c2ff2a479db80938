``make signoff`` from an empty build
====================================

``make signoff`` builds every result from the committed files (synthesis of both levels, both
layouts to GDS, the partition's hand-off views), runs the whole sign-off of the partition and then of
the top, and then the project's own checks. It was run twice from an empty build folder.

First run: a fresh clone at 470cfa3
-----------------------------------

A fresh clone at commit 470cfa3 stopped at the partition's GDS stream. The stream's DEF reader also
read every LEF in the DEF's folder, where the partition's abstract and its pin-extended copy both
define ``ekf_partition``::

    Duplicate MACRO name: ekf_partition

The working build had never met this, since its folder had been filled in another order. Commit
192e3bd makes the stream read only the LEFs that it is given (``flow/gds.py``). The clone was then
brought to commit bd7076c and the build went on: its synthesized netlists, the partition's final
DEF, netlist, SS Liberty and LEF, and the top's final DEF and netlist were bit-identical to those of
the working build. Its sign-off runs did not end, since the machine was stopped during them.

Second run: commit 70db9aa, empty build folder
----------------------------------------------

``/usr/bin/time -v make signoff`` ran at commit 70db9aa with ``build/`` linked to a new, empty folder.
It took 52 min 33 s of wall time and 30,500 s of user CPU (981% of one core); the largest process
held 12.0 GB. The steps ended at these times after the start:

==========================================  =============  =======================================
step                                        ended after    result
==========================================  =============  =======================================
synthesis of both levels                    0 min 30 s     27,192 and 14,466 cells
partition layout, views and GDS             1 min 40 s     0 router violations
top layout and GDS merge                    3 min          0 router violations
partition whole sign-off                    22 min         SIGNOFF OPEN: mutants (25 of 30)
top whole sign-off                          52 min         SIGNOFF OPEN: levels
project checks                              53 min         all pass (``project_checks.rst``)
==========================================  =============  =======================================

The partition's run took 1,161 s and the top's 1,759 s, most of it in the top's DRC. Both record
checks passed (17 and 18 items), so every recorded figure was met within its tolerance. The verdicts
are those of the earlier runs: the partition passes every check but mutants, and the top every
check but levels, which needs a passing run of the partition. Report lines::

    SIGNOFF OPEN ekf_partition (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN ekf_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Figures of the top's run: setup +180.5 ps (func, SS, from the input ``meas_valid``), hold +9.4 ps
(FF), IR drop 1.16% on VDD and 1.23% on VSS (estimates), 244.2 mW, 568,291 um of wire, 0 DRC
markers judged on 624 of 3,120 windows, 26 of 30 mutants and 20 of 20 control mutants caught. The
partition's figures are those of its run at commit 8c95cee: setup +53.4 ps, hold +7.6 ps, clock
insertion 195.9 ps and skew 26.7 ps, IR 0.36%, 29.29 mW.

The command ends with status 0 on an OPEN verdict, and so did ``make signoff``. The goal now reads
each level's verdict (``scripts/signoff_verdict.py``) and fails unless both are SIGNOFF PASS; on the
reports of this run it prints::

    FAIL ekf_partition: SIGNOFF OPEN, not signed off
    FAIL ekf_top: SIGNOFF OPEN, not signed off

The step that reads the verdicts was run on these reports, on a missing report and on a report
without a verdict (each fails), and on a copy whose verdict was set to PASS (it passes). The whole
goal has not been run again since.

Second draw of the top's DRC windows
------------------------------------

The deck runs on a sample of windows. After the second run, ``signoff run signoff/ekf_top.toml
--seed 2 --only drc`` drew another 624 of the 3,120 windows of the same layout and GDS. It passed in
1,759 s with 0 markers judged and 385,183 markers in the 16 rules that stock blocks break too
(384,739 in the default draw)::

    PASS  drc          3 of 3 items passed, 1759 s
    SIGNOFF PARTIAL ekf_top (not signed off): 1 passed; not run: lock, design, ...

Further draws were not run, so about two thirds of the windows may still never have been checked.
