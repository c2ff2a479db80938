ECO 1
=====

ECO 1 (release 1.1) adds the fault run to the partition's track record, record bits 883:882, and
drops a track at its third update fault of cause 4, 5 or 6 (Quinault-EKF specification, section
Faults). The released sources stay as they are. ``make eco1-source`` copies ``rtl/``, ``tb/`` and
``model/`` to ``build/eco1/source`` and applies the patches of this folder in name order:

===============  ============================================================================
patch            changes
===============  ============================================================================
``model.patch``  the reference model with the fault run (``Record.run``, ``WRITE_BACK``), a
                 hand-worked run in the self-check of ``model.ekf_program``, and the ECO's
                 cases in ``model.cases``
``rtl.patch``    ``ekf_pkg`` and ``ekf_sequencer``
``tb.patch``     the ECO's cases in the bench runs ``faults`` and ``core_reset``
===============  ============================================================================

The goals of ``bench.mk`` need ``eco1.mk`` and the simulator recipes of ``tools/tools.mk``, so the
Makefile includes it after ``eco1.mk``:

========================  ===================================================================
goal                      does
========================  ===================================================================
``eco1-cases``            writes ``tests/cases`` with the patched model
``eco1-cases-check``      runs the patched model's self-check and compares every case, the
                          released ones included, with the committed files
``eco1-sim``              every run of ``designs/ekf_top_eco1.json`` in the team's simulator
``eco1-sim-control``      the same runs with the released RTL and the patched bench and model,
                          which must fail ``faults`` and ``core_reset`` and pass the others
========================  ===================================================================

``ECO1_BENCH_DIR`` moves the logs of the last two goals (default ``build/eco1``).


Cases
-----

The patched model writes the released cases unchanged, since no track of theirs reaches a third
counted fault, so the released runs keep their expectations on the patched RTL. The ECO's cases are
in ``tests/cases/eco1`` and start from a reset bank like every case. Each builder checks the cause,
valid and initialization bits of its scenario tracks and stops with an error when one differs from
what the case was built for.

``eco1/faults`` has one healthy track in every partition and these tracks on partition 0, of which
the last is on partition 1:

================  =====================================================================================
track             sequence
================  =====================================================================================
consecutive (24)  initialized far away, then four measurements in consecutive slots: depth faults
                  (cause 4) with runs 1 and 2, a third that drops it, and one that initializes it again,
                  every read taking the record through the write-back bypass
dropped (8)       three depth faults and then a measurement that initializes it, the slots of partition
                  0 alternating between tracks so that each record comes from the store
recovering (16)   two faults of NaN or infinite measurements (cause 6), a successful update, and then
                  three more faults, of which the third drops it
renewed (32)      two depth faults, a measurement with the new-track bit on the run of 2, and three
                  depth faults, of which the third drops it
kept (40)         two depth faults, three frames of a NaN rotation (cause 3, run kept at 2), and then a
                  depth fault under the finite set, which drops it
partial (9)       measured in the first and third of three frames under a NaN noise term (cause 5),
                  and updated without a fault under the finite set that follows
================  =====================================================================================

After the three frames of a NaN rotation every healthy track resumes from its stored record. Three
frames under a NaN ``r_u`` (cause 5) drop every healthy track, and three under an infinite ``cx``
(cause 6) drop them again after they have been initialized under the finite set.

``eco1/reset_before`` leaves two tracks on partition 0 with depth faults and two on partition 2
with NaN measurements, at runs of 1 and 2. ``eco1/reset_after`` measures the same tracks after a
core reset without the new-track bit, so each is initialized from its cleared record, and then
faults three times, the third fault dropping it.


Bench
-----

The patched bench keeps the twelve runs and their names. ``faults`` goes on after its released
part with a core reset, and then runs ``eco1/faults`` from the cleared store. It fails when the
case drops no track with one of the causes 4, 5 and 6. ``core_reset`` goes on after
``after_reset`` with a core reset, ``eco1/reset_before``, another core reset with those tracks in
the middle of their fault runs, and ``eco1/reset_after``. Each core reset starts with every result
of the case before it taken and ends when STATUS bit 2 reads clear. Every result is compared bit for
bit with the model, as in the released runs.

Every run passes on the patched RTL, in the sign-off command's simulator and in the team's
(``make eco1-sim``). ``faults`` takes 45,318 core cycles instead of 20,270 and ``core_reset``
13,071 instead of 5,847. The other runs take the cycles of release 1.0, ``workload`` with an update
interval of 512 cycles over every pair.

On the released RTL (``make eco1-sim-control ECO1_BENCH_DIR=build/h_bench/eco1``) the ten runs
without ECO cases pass and ``faults`` and ``core_reset`` fail on the results that the ECO changes
(the first lines of each):

.. code-block:: text

   error at core cycle 12489: result 6 of partition 0 differs in valid
   error at core cycle 12492: result 6 of partition 2 differs in valid
   error at core cycle 25093: result 8 of partition 0 differs in valid
   error at core cycle 25605: result 9 of partition 0 differs in x0 x1 x2 age init fault cause
   error at core cycle 30213: result 18 of partition 0 differs in valid
   error at core cycle 31749: result 21 of partition 0 differs in x0 x1 x2 age init fault cause
   error at core cycle 34309: result 26 of partition 0 differs in valid
   error at core cycle 34821: result 27 of partition 0 differs in valid
   error at core cycle 39142: result 35 of partition 0 differs in valid

The first two lines are from ``core_reset`` (the third faults of ``eco1/reset_after``, which the
released RTL does not drop), the others from ``faults``: the consecutive track's drop and its initialization through the bypass (results 8
and 9 of partition 0), the dropped track's drop and initialization (18 and 21), the recovering and
renewed tracks' drops (26 and 27), and the kept track's drop after the NaN rotation (35). The drops
under the NaN noise term follow in every partition, and the run stops at the error limit of 40 in
the frame after them.

The released RTL keeps every track valid, so it shows only that a missing drop is seen. Each rule of
the fault run was therefore also changed in a copy of the patched model, the cases written with the
builders' own checks turned off, and the patched RTL run against them with ``+cases``. The released
cases came out unchanged in every copy, and the runs failed as follows (the copies are not kept):

==================================================  ====================  ===========================================
model changed so that                               run                   first failing line
==================================================  ====================  ===========================================
a successful update keeps the run                   ``faults``            result 22 of partition 0 differs in valid
cause 3 counts                                      ``faults``            result 29 of partition 0 differs in valid
cause 3 clears the run                              ``faults``            result 35 of partition 0 differs in valid
an initialization keeps the run                     ``faults``            result 9 of partition 0 differs in valid
a new track on a valid record keeps the run         ``faults``            result 23 of partition 0 differs in valid
the track is dropped at a run of 2                  both                  result 4 of partition 0 differs in valid
cause 5 does not count                              ``faults``            case eco1/faults drops no track with fault
                                                                          cause 5
cause 6 does not count                              both                  result 6 of partition 2 differs in valid
the dropping update keeps the age                   both                  result 6 of partition 0 differs in age
==================================================  ====================  ===========================================

A run that a core reset fails to clear cannot be seen at the ports, since every record is cleared
and each initialization writes a run of 0. ``eco1/reset_after`` shows that the tracks of
``eco1/reset_before`` are initialized again from cleared records and then counted from 0.


Sign-off
--------

``signoff/ekf_partition_eco1.toml`` holds the ECO's frozen table, started on release 1.0's routed
partition with the six removed cells named as exceptions, and its goals for cells added, removed
and moved and nets rerouted. ``signoff/ekf_top_eco1.toml`` has no frozen table, since the top has no
ECO: its DEF is release 1.0's, and a frozen check of a layout against itself is a configuration
error of the sign-off command ("frozen.start is the final layout itself"). ``make
eco1-top-unchanged``, part of ``make eco1-checks``, compares the top's DEF and netlist and the
partition abstract with release 1.0's, and fails on a DEF with one coordinate changed. The top's
configuration gives its ``ekf_partition`` macro the ECO's views and the ECO partition run's report.

Each figure comes from the sign-off command on the patched sources of commit 79f07ea, after ``make
eco1-source``, with the commands below.

======================  ======================  ======================  ======================================
check                   ``ekf_top_eco1``        ``ekf_partition_eco1``  command
======================  ======================  ======================  ======================================
bench, twelve runs      pass, 24.6 s            pass, 28.5 s            ``--only lock,design,bench,coverage``
                                                                        at the top and ``--only
                                                                        design,bench,coverage`` at the
                                                                        partition, both ``-j 4``
line coverage           99.83 %                 99.79 %                 the same runs
branch coverage         99.87 %                 99.85 %                 the same runs
mutants caught          27 of 30, 20 of 20      26 of 30, 19 of 20      ``--only mutants -j 6``
======================  ======================  ======================  ======================================

The only line left uncovered at both levels is the age saturation of release 1.0 (``ekf_sequencer``,
``else if (&age)``). The partition's survivors are release 1.0's, with the same changes: 2 (the
initialization row of cause 2 at cycle 418 moved to 426), 9, 21, 28 (bit 6 of the slot cycle counter
stuck at 0, release 1.0's 27) and the control 90, whose findings are in the top-level testbench
notes (section Coverage and mutants). Mutant 25 of the partition's draw is the only one in the ECO's
logic (the initialization condition of the fault run stuck at 1, so that no track is ever dropped),
and only ``faults`` and ``core_reset`` catch it. The top's survivors are 2 (the clock of the clock
gate of parameter word 1 of ``u_part0`` inverted), 11 (bit 11 of the microcode row of cause 2 at
cycle 414 in ``u_part1``) and 14 (a found flag of the leading-one tree stuck at 1 in ``u_part4``).
None of them is in the ECO's logic, and no test was written for them. The five tracks of ``cancel``,
moved to partition 4, do not catch 14.
