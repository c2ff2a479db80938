Release 1.0 run
===============

Release 1.0 is commit 266eec8. ``make signoff`` ran from a fresh clone of it with ``build/`` linked to
an empty folder, and rebuilt every result before the whole sign-off of the partition, then of the top,
then ``make checks``. It started at 21:40 UTC. Synthesis, both layouts, the GDS and the views of both
levels took 11.5 minutes, the partition's sign-off 60.5 minutes and the top's 68.7 minutes. CI of the
same commit ran beside it until 22:20, and two DRC draws of the top ran beside it (``drc_draws.rst``),
so the sign-offs took about three times as long as alone.

The final DEFs and netlists of both levels, the partition's LEF and its SS Liberty came out byte for
byte the same as those of the build that the DRC draws and the hand-off figures used
(``drc_draws.rst``, ``handoff_figures.rst``).

Verdicts
--------

::

    SIGNOFF OPEN ekf_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ekf_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

The partition's only miss is the mutants row of ``signoff/pending``::

    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top's only miss is its levels row, which follows from the partition's verdict::

    OPEN  levels       0 of 1 items passed
            ekf_partition: .../signoff/ekf_partition/report.json says OPEN

Both record checks passed (17 and 18 items), so no recorded figure moved by more than its
tolerance and ``--record`` was not needed. The goals check passed at both levels: the partition's
outline is 31,086 um2 against 31,400 and the top's 299,607 um2 against 302,000.

=================================  ===================  ===================
figure                             partition            top
=================================  ===================  ===================
setup slack, SS                    +53.4 ps             +180.5 ps
hold slack, FF                     +7.6 ps              +9.4 ps
clock insertion / skew             195.9 / 26.7 ps      (own flops only)
static IR drop (estimate)          0.36%                1.16% VDD, 1.23% VSS
power (estimate)                   29.29 mW             244.2 mW
outline                            248.13 x 125.28 um   1,030.32 x 290.79 um
utilization                        52.8%                -
cells placed / synthesized         34,743 / 27,192      20,920 / 14,466
line / branch coverage             99.79% / 99.85%      99.83% / 99.87%
mutants, control mutants           25 of 30, 19 of 20   26 of 30, 20 of 20
router violations, DRC judged      0, 0 (65 windows)    0, 0 (624 windows)
DRC stock markers                  44,657 in 12 rules   384,739 in 16 rules
=================================  ===================  ===================

Project checks
--------------

Every project check passed on the two sign-off folders (``make checks``)::

    PASS: none of 770 netlists, DEFs and GDS files contains fakeram_256x128
    PASS flat setup func SS: WNS 52.1 ps, TNS 0.0 ps
    PASS flat hold func FF: WNS 7.5 ps, TNS 0.0 ps
    PASS flat setup shift SS: WNS 749.6 ps, TNS 0.0 ps
    PASS flat hold shift FF: WNS 7.5 ps, TNS 0.0 ps
    PASS clock insertion: 480.0 ps (limit 600 ps) at u_part2/u_regfile.words[1658]$_DFF_P_/CLK of 69952 pins
    PASS clock skew: 43.3 ps (limit 100 ps) from u_part7/u_sequencer.write_data[411]$_DFFE_PP_/CLK
    PASS clock port_to_partition: 262.3 ps (limit 310 ps) at u_part2
    PASS clock partition_pins: 11.6 ps (limit 20 ps) between u_part7 and u_part2
    PASS clock top_to_partition_mean: 16.4 ps (limit 30 ps) (partition mean 458.6 ps, top 448.0 to 475.0 ps)
    PASS ir both levels: 1.59% (limit 3%)
    PASS utilization: 52.8% of a 246.0 x 123.1 um core (target 53 +- 2%)
    PASS channels: 8 partitions in rows of [4, 4], channels 11.07 to 11.07 um, widest between u_part5 and u_part7 (limit 12 um)
    PASS top views SS: 16 of 16 figures within 2 ps
    PASS top views FF: 16 of 16 figures within 2 ps
    SCAN PASS (both levels), XCHECK PASS (RTL and netlist)
    survivor_09: exit 0, expected 0 / control_09: exit 1, expected 1
    survivor_21: exit 0, expected 0 / control_21: exit 1, expected 1

The threshold share, floorplan and scan-rule checks passed as well (SLVT 4.7% and 0.3% of the
synthesized cells, 5.3% of the placed partition).

The goal then read both verdicts (``scripts/signoff_verdict.py``) and ended with status 2 after 2 hours 36 minutes (12.6 GB peak process), since
neither level ended SIGNOFF PASS::

    FAIL ekf_partition: SIGNOFF OPEN, not signed off
    FAIL ekf_top: SIGNOFF OPEN, not signed off

Not run
-------

The top's fifth DRC draw was stopped (``drc_draws.rst``).

Release bars
------------

After the release run, ``signoff run signoff/NAME.toml --release`` ran on the release build, each
with its own ``--out``. Under the release bars nothing may be open, so the pending list no longer
excuses a miss. The partition's run took 2,746 s and failed on its one pending row alone::

    FAIL  mutants      1 of 2 items passed, 2218 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL ekf_partition (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run took 4,028 s and failed on its levels row alone, which reads the partition's verdict::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ekf_partition: .../release_bars/ekf_partition/report.json says FAIL
    SIGNOFF FAIL ekf_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Both levels pass every other check under the release bars, the goals and record checks included.
