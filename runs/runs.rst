Runs
====

One row for each run that decided something. Slacks are in ps at SS (setup) and FF (hold), with the
5% derates and the uncertainties of the constraints. Placed runs are timed with ideal clocks and
estimated wires, later runs with the built tree and, from detailed routing on, extracted wires.
Area is the die outline (or the core, where so marked), with the utilization of cells, taps and
macros over the core. The record of each run is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 9 7 9 8 7 14 12

   * - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 4417f67
     - partition
     - synthesis, units apart
     - +1 (estimate)
     -
     -
     -
     -
     - 36,488 cells
     - ``first_synthesis.rst``
   * - fc1a5a1
     - partition
     - synthesis, units apart
     - +6 (estimate)
     -
     -
     -
     -
     - 29,139 cells
     - ``first_synthesis.rst``, specification unit table
   * - 9f53309
     - partition
     - placement
     - +15.1
     - 0
     -
     -
     -
     - 239.3 x 119.9 um core, 54.0%
     - ``placement.rst``
   * - 9f53309
     - top
     - placement (scratch netlist)
     - +94.7
     - 0
     -
     -
     -
     - 1002.7 x 284.6 um die
     - ``placement.rst``
   * - 676b035
     - partition
     - routed, extracted
     - +40.1
     - 0
     - +6.8
     - 0
     - 0
     - 241.5 x 122.0 um die, 56.0%
     - ``ekf_partition_signoff.rst``
   * - b5f4146
     - partition
     - whole sign-off, first run
     - +85
     -
     - +8
     - 0
     - 0
     - 241.5 x 122.0 um die
     - ``ekf_partition_signoff.rst`` (SIGNOFF FAIL)
   * - 129f393
     - top
     - routed, extracted, GDS merged
     - +183.7
     - 0
     - +10.7
     - 0
     - 92
     - 1002.7 x 284.6 um die
     - ``ekf_top_layout.rst``
   * - 676b035
     - partition
     - whole sign-off, second run
     - +50.0
     -
     - +6.9
     - 0
     - 0
     - 241.5 x 122.0 um die
     - ``ekf_partition_signoff.rst`` (SIGNOFF FAIL: rtl, mutants)
   * - 1c9e784
     - partition
     - routed, extracted, views with wire delays
     - +40.1
     - 0
     - +6.8
     - 0
     - 0
     - 241.5 x 122.0 um die, 56.0%
     - ``ekf_partition_signoff.rst``
   * - 1c9e784
     - top
     - routed, extracted, GDS merged
     - +97.5
     - 0
     - +10.5
     - 0
     - 0
     - 1002.7 x 284.6 um die
     - ``ekf_top_layout.rst``
   * - a3fb6cb
     - partition
     - routed, extracted, resized core
     - +58.6
     - 0
     - +8.5
     - 0
     - 0
     - 248.1 x 125.3 um die, 53.0%
     - ``outline_and_grid.rst``
   * - 26fb8ae
     - top
     - routed, extracted; whole sign-off stopped in routing
     - +144.0
     - 0
     - +12.1
     - 0
     - 0 (router); 2,266 markers (sign-off, first tile)
     - 1030.3 x 290.8 um die
     - ``outline_and_grid.rst``
   * - 8c95cee
     - partition
     - whole sign-off, third run
     - +53.4
     -
     - +7.6
     - 0
     - 0
     - 248.1 x 125.3 um die, 52.8%
     - ``ekf_partition_signoff.rst`` (SIGNOFF OPEN: mutants)
   * - 088169c
     - top
     - routed, extracted, GDS merged
     - +170.4
     - 0
     - +8.9
     - 0
     - 0 (router)
     - 1030.3 x 290.8 um die
     - ``outline_and_grid.rst``
   * - 088169c
     - top
     - whole sign-off, second run (DRC unfinished, no verdict)
     - met
     -
     - met
     - 0
     - 0 (routing check)
     - 1030.3 x 290.8 um die
     - ``outline_and_grid.rst`` (IR fails: VDD 3.52%)
   * - 9f4c16b
     - top
     - routed with M9 straps of 2 um every 10 um, GDS merged
     - +138.8
     - 0
     - +14.0
     - 0
     - 0 (router)
     - 1030.3 x 290.8 um die
     - ``outline_and_grid.rst`` (IR 1.61% and 0.93% from ``--only power,ir``; slew 320.8 ps at two AHB inputs)
   * - 6b6c0f5
     - top
     - routed, north-edge inputs at double spacing, GDS merged
     - +140.9
     - 0
     - +12.3
     - 0
     - 0 (router)
     - 1030.3 x 290.8 um die
     - ``outline_and_grid.rst`` (electrical passes, worst slew 266 ps)
   * - 7e779a7
     - top
     - whole sign-off, fourth run
     - +146.6
     - 0
     - +7.3
     - 0
     - 2,031 markers
     - 1030.3 x 290.8 um die
     - ``outline_and_grid.rst`` (SIGNOFF FAIL: DRC; IR 1.61%)
   * - 48f6817
     - top
     - routed with narrowed via stacks, M9 of 1 um every 5 um, V4 kept out of the partitions
     - +138.0
     - 0
     - +9.3
     - 0
     - 0 (router)
     - 1030.3 x 290.8 um die
     - ``outline_and_grid.rst``
   * - 3977ec2
     - top
     - whole sign-off, fifth run (layout of 48f6817)
     - +149.6
     - 0
     - +5.5
     - 0
     - 0 judged
     - 1030.3 x 290.8 um die
     - ``outline_and_grid.rst`` (SIGNOFF OPEN: levels; IR 1.16% and 1.23%)
   * - bd7076c
     - top
     - routed, clock trunk at double spacing and default width, GDS merged
     - +169.2
     - 0
     - +11.2
     - 0
     - 0 (router)
     - 1030.3 x 290.8 um die
     - ``clock_trunk.rst`` (partition pins 11.6 ps apart on the sign-off extraction)
   * - 70db9aa
     - partition
     - ``make signoff`` from an empty build, whole sign-off
     - +53.4
     -
     - +7.6
     - 0
     - 0
     - 248.1 x 125.3 um die, 52.8%
     - ``make_signoff.rst`` (SIGNOFF OPEN: mutants)
   * - 70db9aa
     - top
     - ``make signoff`` from an empty build, whole sign-off (sixth run)
     - +180.5
     -
     - +9.4
     - 0
     - 0 judged
     - 1030.3 x 290.8 um die
     - ``make_signoff.rst`` (SIGNOFF OPEN: levels; IR 1.16% and 1.23%; DRC of a second draw passes)
   * - 98b037b
     - partition
     - mutants alone with ``patience = 4``
     -
     -
     -
     -
     -
     -
     - ``mutant_survivors.rst`` (25 of 30, proof limits unchanged)
   * - 98b037b
     - both
     - DRC draws ``--seed 2`` to ``5`` (partition), ``--seed 3`` and ``4`` (top)
     -
     -
     -
     -
     - 0 judged
     -
     - ``drc_draws.rst``
   * - 266eec8
     - partition
     - release 1.0, ``make signoff`` from a fresh clone, whole sign-off
     - +53.4
     -
     - +7.6
     - 0
     - 0
     - 248.1 x 125.3 um die, 52.8%
     - ``release.rst`` (SIGNOFF OPEN: mutants)
   * - 266eec8
     - top
     - release 1.0, ``make signoff`` from a fresh clone, whole sign-off
     - +180.5
     -
     - +9.4
     - 0
     - 0 judged
     - 1030.3 x 290.8 um die
     - ``release.rst`` (SIGNOFF OPEN: levels; IR 1.16% and 1.23%; every project check passes)
   * - 266eec8
     - top
     - DRC draw ``--seed 5`` on the release build
     -
     -
     -
     -
     - 0 judged
     -
     - ``drc_draws.rst``
   * - d244800
     - partition
     - surviving mutants' outputs in every cycle, ``make survivor-outputs``, seeds 1 and 2
     -
     -
     -
     -
     -
     -
     - ``mutant_survivors.rst`` (no survivor changes an output bit, both controls caught)
   * - 26a1ad0
     - partition
     - ECO 1 stage on release 1.0's routed database, sign-off groups logic, layout and timing
     - +53.4
     -
     - +7.5
     - 0
     - 0
     - 248.1 x 125.3 um die, 20 cells added, 6 removed
     - ``eco1_partition.rst``
   * - 9bdc27c
     - partition
     - ECO 1, whole sign-off of ``ekf_partition_eco1`` on the working build
     - +53.4
     -
     - +7.5
     - 0
     - 0
     - 248.1 x 125.3 um die, 52.8%
     - ``eco1_signoff.rst`` (SIGNOFF PASS)
   * - bccbfdf
     - top
     - ECO 1, whole sign-off of ``ekf_top_eco1``, not finished (DRC outstanding)
     - +180.4
     -
     - +9.4
     - 0
     - not finished
     - 1030.3 x 290.8 um die
     - ``eco1_signoff.rst`` (frozen open as a fault of the command, every other finished check passing)
   * - ea0f9cb
     - partition
     - release 1.0, ``make signoff`` of release 1.1 from a fresh clone, whole sign-off
     - +53.4
     -
     - +7.6
     - 0
     - 0
     - 248.1 x 125.3 um die, 52.8%
     - ``release_1_1.rst`` (SIGNOFF OPEN: mutants; lock not compared)
   * - ea0f9cb
     - partition
     - ECO 1, ``make signoff`` of release 1.1 from a fresh clone, whole sign-off with ``--record``
     - +53.4
     -
     - +7.5
     - 0
     - 0
     - 248.1 x 125.3 um die, 52.8%, 20 cells added, 6 removed
     - ``release_1_1.rst`` (SIGNOFF PASS; lock not compared)
   * - ea0f9cb
     - top
     - release 1.0, ``make signoff`` of release 1.1 from a fresh clone, whole sign-off
     - +180.4
     -
     - +9.4
     - 0
     - 0 judged
     - 1030.3 x 290.8 um die
     - ``release_1_1.rst`` (SIGNOFF OPEN: levels; lock not compared)
   * - ea0f9cb
     - top
     - ECO 1, ``make signoff`` of release 1.1 from a fresh clone, whole sign-off with ``--record``
     - +180.4
     -
     - +9.4
     - 0
     - 0 judged
     - 1030.3 x 290.8 um die
     - ``release_1_1.rst`` (SIGNOFF PASS, no frozen table; IR 1.16% and 1.23%; every project check of
       both builds passes; lock not compared)
   * - 8a7708f
     - partition
     - release 1.0, ``make signoff`` of release 1.1 from a fresh clone, whole sign-off
     - +53.4
     -
     - +7.6
     - 0
     - 0
     - 248.1 x 125.3 um die, 52.8%
     - ``release_1_1.rst`` (SIGNOFF OPEN: mutants; lock and record pass)
   * - 8a7708f
     - partition
     - ECO 1, ``make signoff`` of release 1.1 from a fresh clone, release run (``--release``)
     - +53.4
     -
     - +7.5
     - 0
     - 0
     - 248.1 x 125.3 um die, 52.8%, 20 cells added, 6 removed
     - ``release_1_1.rst`` (SIGNOFF PASS, 30 checks, lock and record among them)
   * - 8a7708f
     - top
     - release 1.0, ``make signoff`` of release 1.1 from a fresh clone, whole sign-off
     - +180.4
     -
     - +9.4
     - 0
     - 0 judged
     - 1030.3 x 290.8 um die
     - ``release_1_1.rst`` (SIGNOFF OPEN: levels; lock and record pass)
   * - 8a7708f
     - top
     - ECO 1, ``make signoff`` of release 1.1 from a fresh clone, release run (``--release``)
     - +180.4
     -
     - +9.4
     - 0
     - 0 judged
     - 1030.3 x 290.8 um die
     - ``release_1_1.rst`` (SIGNOFF PASS, 30 checks, lock and record among them; every project check of
       both builds passes)
   * - 29cd89c
     - top
     - ECO 2, ``make signoff`` of release 1.2 from a fresh clone, ``--record``
     - +180.4
     -
     - +9.4
     - 0
     - 0 judged
     - 1030.3 x 290.8 um die
     - ``release_1_2.rst`` (SIGNOFF PASS, 30 checks; record written, not compared; every project check
       of the three builds passes), ``eco2_top.rst`` (7 cells added, 13 removed)
   * - 412d005
     - partition
     - mutants alone, release 1.0's draw again
     -
     -
     -
     -
     -
     -
     - ``mutant_survivors.rst`` (25 of 30, the same five survivors, proofs undecided)
   * - 412d005
     - top
     - ECO 2, release run (``--release``) on the build of 29cd89c
     - +180.4
     -
     - +9.4
     - 0
     - 0 judged
     - 1030.3 x 290.8 um die
     - ``release_1_2_bars.rst`` (SIGNOFF PASS, 31 checks, record compared)
