Quinault-EKF design review
==========================

The plan of the filter bank was reviewed before design work, against the
requirements and the locked limits, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the levels
and corners, the clock and power plans, and the design's own hazards. Rows 1
to 11 are the faults that review showed. Rows 12 to 14 are three further
cases that also hold for the plan. Every fix is part of the Quinault-EKF
specification and interface as they stand.

Bench runs are runs of the top-level testbench (``tb/ekf_tb.sv``,
``+test=NAME``). All twelve pass in the whole sign-off of the top at commit
70db9aa, on the RTL and on the synthesized and routed netlists. The other
results are also those of commit 70db9aa unless a row names another commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With 4-entry intakes, a full intake stops the whole spine. Frames of
       2,048 measurements in random ID order mostly missed the 200 us
       budget in a queue model, while the update interval still read 512
       cycles.
     - high
     - Intakes of 16 entries. The interface states the frame time for ID
       order and for random order.
     - The queue model (``python3 -m model.queue``, commit 6604213) gives
       169.0 to 183.7 us with 16 entries and 195.4 to 214.6 us with 4,
       over 20 random orders. Bench run random256 takes 19,461 cycles
       (24.3 us) for its frame in random ID order, and workload reads an
       update interval of 512 cycles.
   * - 2
     - The last measurement of a frame goes to ``u_part7`` and the
       start-of-frame measurement follows one cycle later with a commit
       pending. An idle test of the partitions passes while that
       measurement is still on the spine, the copy starts, and it is
       filtered with a mix of two parameter sets.
     - medium
     - A frame marker travels in order to all eight intakes. Each partition
       stops at the marker, and the copy runs when all eight wait.
     - Bench run commit, whose last measurement of a frame goes to a far
       column just before a start of frame, passes against the model.
   * - 3
     - A fabric reset at copy word 10 leaves a mixed set or an applied
       commit. An AHB write in the first cycle after a fabric reset changes
       a word not yet copied. After a core reset alone, the first
       start-of-frame copied the shadow set with no commit while software
       could be rewriting it.
     - high
     - The core owns the copy and reads shadow words that no reset clears.
       The slave refuses shadow and COMMIT writes while a commit is pending
       or a copy runs, and during the lockout after a fabric reset. After a
       core reset nothing is accepted until a commit has been copied.
     - Bench runs copy_reset, core_reset and fabric_reset pass. The last
       two make an access in the first cycle after the reset. The
       project's four-state reset run (``make reset-x``) shows no unknown
       control output on the RTL or the synthesized netlist.
   * - 4
     - A NaN parameter makes every update fault and keep its predicted
       state, which is NaN, so no track recovers once the host corrects
       it. A new track with zero disparity gets Z = +inf and is stored as
       valid.
     - medium
     - No fault writes a value that is not finite. An initialization fault
       leaves the record invalid, an update with a prediction that is not
       finite writes the record back as read, and the other update faults
       write back the predicted values.
     - Bench run faults (a NaN parameter then a corrected commit, zero and
       negative disparity at initialization, a determinant of S and a
       predicted depth that are not positive) passes, with causes 1 to 6
       seen 3, 2, 16, 1, 4 and 2 times.
   * - 5
     - A 64-word register file cannot hold the fault fallback. The
       predicted state and covariance (27 words), with the inverse of S,
       the innovation and P H^T, peak at about 70 live words during the
       covariance update, before parameters and constants.
     - medium
     - The register file is sized from the scheduler's peak count of live
       values (about 80 words), and the scheduler fails if the peak
       exceeds the file.
     - The scheduler's check (``python3 -m model.schedule --check``, run
       at commit 98b037b) finds the update's peak at 78 live values in the
       80-word file, and with ``--words 70`` it fails with 78 values live
       at cycle 339.
   * - 6
     - The shift-mode clock entry of the limits matched every clock, so
       ``fabric_clk`` in shift mode was held to the 30 ps setup
       uncertainty of ``core_clk`` instead of its own 75 ps.
     - medium
     - The limits name ``core_clk`` and ``fabric_clk`` in each mode.
     - The sign-off sdc check in both modes passes in the whole sign-off
       of both levels.
   * - 7
     - The locked cell ceilings (48,000 for a partition, 24,000 for the
       top) are twice the planned counts, so a partition well over its
       plan still passes the size check.
     - not changed
     - Kept as ceilings, because the planned counts are estimates and
       synthesis settings alone move a count by half. ``FMA_COUNT`` was
       chosen at the first synthesis as the value nearest the plan, and the
       planned size was then corrected from the measured counts
       (specification, section Partition).
     - The size check of the whole sign-off passes with 27,192 cells in
       the partition and 14,466 at the top. The first synthesis counted
       36,488 cells at commit 4417f67 and 29,139 after the clock gates and
       the bypass change of commit fc1a5a1, units apart (run record First
       synthesis of the partition).
   * - 8
     - A goal on macro area cannot tell the new banking from the withdrawn
       one. Fourteen 16.72 x 42 um macros and seven 16.72 x 84 um macros
       both cover 9,831.36 um2.
     - medium
     - The goal is removed. A script of the project checks that no
       netlist, DEF or GDS of either level contains ``fakeram_256x128``.
     - ``make withdrawn-macro``, which was seen to fail on a netlist that
       contains the withdrawn macro, finds none in 770 netlists, DEFs and
       GDS files of both levels.
   * - 9
     - IR counted each SRAM at 3.8 mW instead of 1.5 mW. The view charges
       1.345 pJ on every clock edge (2.15 mW at 800 MHz) and 0.13 mW of
       leakage, and sign-off adds the locked 1.5 mW on top.
     - medium
     - The store gates the macros' clock with the chip enable, so the
       view's share is small and the IR figures rest on the 1.5 mW per
       macro.
     - The power and IR checks of the whole sign-offs pass. The partition
       reads 29.29 mW and 0.36% (commit 8c95cee, met again at 70db9aa),
       and the top 244.2 mW with 1.16% on VDD and 1.23% on VSS, all
       estimates. ``make ir-split`` reads 1.59% for both levels.
   * - 10
     - The insertion budget of 330 ps at the top and 250 ps in the
       partition (580 ps nominal) reads 609 ps with the 5% late derate,
       over the 600 ps cap.
     - medium
     - Budgets are late arrivals at SS with the derate, 310 ps at the top,
       250 ps in the partition, top flops at most 570 ps.
     - ``make clock-insertion`` on the flat design with the sign-off
       derates reads 262.3 ps to the partitions' clock pins, 11.6 ps
       apart, at most 217.7 ps and 31.1 ps of skew inside a partition, top
       flops 16.4 ps from the partitions' mean and at most 475.0 ps, and
       480.0 ps with 43.3 ps of skew across the hierarchy.
   * - 11
     - A 2:1 bypass returns the right record only when the next read comes
       one cycle after the write-back. An earlier read of the same track
       returns the old record.
     - medium
     - The write-back and the next record read are in consecutive cycles,
       the read second, and the schedule fixes both.
     - Bench run same_track, with back-to-back updates of one track in one
       partition and no other traffic, passes.
   * - 12
     - A fabric reset between the frame marker and the parameter copy
       clears the pending commit. The core then never copies, and all
       eight partitions wait at the marker forever.
     - high
     - Copy busy is set in the core before the first marker and held until
       the release, so the commit counts as started and completes.
     - Bench run copy_reset, with a fabric reset while the partitions still
       drain and one while all of them wait, passes, and each copy
       completes with the new set.
   * - 13
     - The asynchronous assertion of a reset synchronizer reaches the D
       inputs of synchronous-reset flops at an arbitrary time. Port flops
       such as ``meas_ready``, ``res_valid`` and ``ahb_readyout`` can go
       metastable, and the pending flag can clear a cycle apart from the
       write-phase flag of the slave.
     - high
     - Two plain flops follow the asynchronously cleared pair in each
       reset synchronizer, so the internal reset is asserted on a clock
       edge as well as released on one.
     - The crossing check of the top's whole sign-off passes. Bench runs
       core_reset and fabric_reset, with the reset asserted in mid-traffic,
       pass.
   * - 14
     - An AHB write whose address phase the bus accepted while the slave
       was in reset was answered OKAY and lost.
     - medium
     - ``ahb_readyout`` is held low in reset, and every fabric reset ends
       with a two-cycle ERROR response that answers a transfer accepted
       during the reset. A first version recorded the accepted address
       phase and cleared the record when a reset began, but from a random
       power-up state that record stayed unknown through the first reset,
       and the project's four-state reset run showed ``ahb_readyout``
       unknown for two cycles after it.
     - Bench run ahb_reset passes.

Simulation cannot show metastability, so the runs named in row 13 cover
only the port states around a reset, and the structure itself rests on the
crossing check.

ECO 1 review
------------

The ECO 1 part of the plan (the fault run of release 1.1, made as a functional ECO on the routed
partition of release 1.0) was reviewed in the same way, against the released design, by working
cases of ordinary operation, faults and resets and the ECO's own budgets. Rows 15 to 17 are the
faults it showed, each fixed in the specification before the patch was written. Row 18 is a fault
of the plan's sign-off configuration that the top's first ECO runs showed. In the Quinault-EKF plan
review these are findings 12 to 15, in the same order; the numbers here follow on from rows 12 to 14
of the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 15
     - The register file maps all 28 record words into the operand space, so release 1.0 already
       holds ``u_store.record[895:881]``, their bypass selection and bank 13's read pins. An ECO
       that copies cones by register name adds ``record[883:882]`` a second time, or puts two
       flops on each read pin, and its count of added cells is wrong.
     - medium
     - The changed registers come from comparing the next-state functions of the released and the
       patched synthesis register by register, and the record flops are taken as they stand.
     - ``make eco1-changed`` names four registers, ``u_sequencer.write_data[883]``, ``[882]`` and
       ``[880]`` and ``u_result.res_data[224]``, all existing scan flops, so no flop is added. The
       frozen check of the partition's ECO run counts 20 cells added (15 cone gates and 5 repair
       buffers) and 6 removed (``runs/eco1_partition.rst``).
   * - 16
     - A NaN rotation in frames F to F+2 makes every update fault with cause 3. Release 1.0 writes
       those records back as read so that tracks recover, but a fault run that counted every cause
       would drop up to 2,048 tracks in frame F+2.
     - medium
     - A fault of cause 3 writes the fault run back as read, and only causes 4, 5 and 6 count. The
       specification states that non-finite noise or camera terms (causes 5 and 6) drop every
       track measured in three frames under them.
     - Bench run faults on the patched design, with case ``eco1/faults``: after three frames of a
       NaN rotation every healthy track resumes from its stored record, and tracks with three
       counted faults in a row are dropped, each checked bit for bit against the model. On the
       released RTL the same run fails on every drop (``eco/eco1/README.rst``).
   * - 17
     - The levels check finds a block's run by its macro name, so ``ekf_top_eco1`` would read the
       report of release 1.0's partition run and fail even when the ECO partition passes.
     - low
     - The top's ECO configuration gives its ``ekf_partition`` macro the ECO views and the
       ``report`` of the ECO partition's run (``build/signoff/ekf_partition_eco1/report.json``).
     - The ECO partition's whole run ends SIGNOFF PASS. The top's ECO run reads that report: its
       power and IR checks took the partition's power from it, and a first run of the top, started
       before the partition's run had ended, stopped on both with "there is no file
       build/signoff/ekf_partition_eco1/report.json" (``runs/eco1_signoff.rst``). In ``make
       signoff`` at commits ea0f9cb and 8a7708f the top's levels item read
       ``build/signoff/ekf_partition_eco1/report.json says PASS``, and ``ekf_top_eco1`` ended
       SIGNOFF PASS (``runs/release_1_1.rst``).
   * - 18
     - The plan gave the top's release 1.1 configuration a frozen table, though the top has no ECO.
       The top's DEF is release 1.0's byte for byte, so its frozen check compares a layout with
       itself and ends ``error run: frozen.start is the final layout itself``, and a ``tool:``
       pending row then kept the top of release 1.1 OPEN for a configuration error, not a fault of
       the sign-off command.
     - medium
     - The frozen table and the ECO's goals stay in ``signoff/ekf_partition_eco1.toml``, where the
       ECO is made. ``signoff/ekf_top_eco1.toml`` has none, the ``tool:`` row is removed, and
       ``make eco1-top-unchanged`` (part of ``make eco1-checks``) compares the top's DEF and
       netlist and the partition abstract with release 1.0's.
     - The top's whole release 1.1 runs in ``make signoff`` from fresh clones of commits ea0f9cb
       and 8a7708f (the second under ``--release``): SIGNOFF PASS with no frozen item ("the
       configuration freezes nothing"), and ``make eco1-top-unchanged`` passed in the same runs
       (``runs/release_1_1.rst``). It was seen to fail on a DEF with one coordinate changed (``runs/eco1_signoff.rst``).
