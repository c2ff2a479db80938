Surviving mutants of the partition
==================================

The partition's draw of 30 mutants (``signoff run signoff/ekf_partition.toml --only mutants``) is
caught 25 times against a bar of 26. The five survivors (2, 9, 21, 27 and 29) were checked here in
two ways: every output of ``ekf_top`` was compared in every cycle between the RTL and each mutant over
the twelve bench runs (``make survivor-outputs``), and the two survivors that a single-frame
comparison can decide were proved with the equivalence checker (``make survivor-proofs``). The RTL
and the sign-off configuration were not changed.

Each mutant is written as a patch of ``rtl/`` in ``tests/cases/survivors/``, applied to a copy under
``build/``. A patch changes the module, so the comparison confines it to ``u_part0``, as the sign-off
command draws it: ``scripts/survivor_copy.py`` renames every module of the patched partition and
points only ``u_part0`` of a copy of ``ekf_top`` at the renamed partition. The other seven partitions
and the rest of the top are compiled from ``rtl/``. The proofs take the patched unit on its own.

============  =============================================================================
patch         change
============  =============================================================================
survivor_02   ``ekf_microcode``: the assembly row for init, cause 2, cycle 418 matches cycle 426
survivor_09   ``ekf_recip``: a flushed reciprocal packs as ``{sign, 31'd4}`` in place of zero
survivor_21   ``ekf_fma``: ``k_below`` of anticipator bit 18 read as 0 in the second term
survivor_27   ``ekf_sequencer``: every reader of ``cycle`` sees bit 6 as 0
survivor_29   ``ekf_intake``: ``take = pop``, without ``head_valid``
control_09    ``ekf_recip``: a flushed reciprocal packs as 2^-126 (``31'h0080_0000``)
control_21    ``ekf_fma``: ``k_below`` of anticipator bit 14 read as 1 in the second term
              (mutant 16 of the draw, caught by ``cancel``)
============  =============================================================================


The command's proofs
--------------------

The sign-off command tries to prove each uncaught mutant equivalent, and a proved one leaves the
draw. Its help says that ``patience`` multiplies every tool's time-out, so the draw was run once with
``patience = 4`` in the partition's configuration (``--only mutants``, 727 s, layout of commit
98b037b). The result did not change (``25 of 30 caught (0 others proved equivalent)``), and the proofs
ran with the same limits as before. Each survivor's bounded proof ran as::

    prlimit --cpu=20 yosys-abc -c '...; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
    No output failed in 7 frames.  Time =     0.04 sec
    Reached limit on the number of timeframes (8).

and each unbounded one (``pdr``) under ``prlimit --cpu=16``, whose logs end in mid-run with no verdict.
The patience setting reaches neither limit, so the miss stands as a fault of the command, and the
setting was not kept.

Outputs in every cycle
----------------------

``make survivor-outputs`` (``tools/survivors.mk``) runs the twelve runs of ``designs/ekf_top.json``
with their plusargs on the RTL and on each survivor and control. The bench (``tb/ekf_tb.sv``,
unchanged) runs under a wrapper (``tests/cases/survivors/output_log.sv``) that writes every output of
``ekf_top`` (``meas_ready``, ``res_valid``, ``res_data``, ``ahb_readyout``, ``ahb_resp``,
``ahb_rdata``, ``scan_out``) with both cycle counts at each falling edge of ``core_clk`` and of
``fabric_clk``, where the bench samples, again at every change with its time, and a closing line
when the run ends. ``scripts/survivor_outputs.py`` compares the log of each mutant with the RTL's
line by line and prints a table with the first differing line of each run.

The goal fails when a build fails, when a run exits non-zero or prints no single verdict, when a log
is empty or has no closing line, when a run of the RTL does not end ``BENCH PASS``, when a survivor
differs from the RTL in any run, and when a control differs in none. It runs four variants at a time
(``SURVIVOR_JOBS``), each on one core. The simulator is chosen with ``SURVIVOR_SIMULATOR``:

===========  ===========================================  ==================================================
setting      simulator                                    registers and memories that no reset sets
===========  ===========================================  ==================================================
``signoff``  Verilator 5.046, in which the sign-off       random, drawn from ``SURVIVOR_SEED`` (default 1),
(default)    command runs the bench                       the same values in the RTL and the mutant
``team``     the team's simulator (``tools/README.rst``)  unknown, in four states, whatever the seed
===========  ===========================================  ==================================================

The goal ran three times at commit d244800, beside other jobs, with at most four cores in use:

=================================================  ====  ===========  ========  ========
command                                            seed  wall time    CPU time  verdict
=================================================  ====  ===========  ========  ========
``make survivor-outputs``                          1     10 min 26 s  39.4 min  PASS
``make survivor-outputs SURVIVOR_SEED=2``          2     9 min 7 s    33.5 min  PASS
``make survivor-outputs SURVIVOR_SIMULATOR=team``  1     2 min 2 s    6.6 min   PASS
=================================================  ====  ===========  ========  ========

In all three every run of the RTL and of every survivor ended ``BENCH PASS``, and no output bit of any
survivor differed in any line, whether the bench judges it there or not. The table is that of seed 1,
and seed 2 gave the same:

================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
run               survivor_02  survivor_09  survivor_21  survivor_27  survivor_29  control_09   control_21
================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
``workload``      none         none         none         none         none         none         none
``frame64``       none         none         none         none         none         none         none
``random256``     none         none         none         none         none         none         none
``backpressure``  none         none         none         none         none         none         none
``same_track``    none         none         none         none         none         none         none
``core_reset``    none         none         none         none         none         none         none
``fabric_reset``  none         none         none         none         none         none         none
``commit``        none         none         none         none         none         none         none
``copy_reset``    none         none         none         none         none         none         none
``faults``        none         none         none         none         none         line 12010   none
``ahb_reset``     none         none         none         none         none         none         none
``cancel``        none         none         none         none         none         none         line 4969
================  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The team's simulator logs one more change at the start, where the outputs leave the unknown state, so
its first differing lines are 12011 and 4970, at the same times.

The comparison sees a change where one exists. With ``control_09`` the log of ``faults`` differs from
the RTL's in 15,447 of its 30,637 lines, first in ``res_data`` just after core cycle 7,878, and the
bench fails at the next sample (``result 13 of partition 0 differs in x0 x1 x2`` at cycle 7,879).
With ``control_21`` the log of ``cancel`` differs in 1,640 of its 8,147 lines, first after core cycle
3,288 (``result 5 of partition 0 differs in x3 x4 x5``). No other run shows either control. The goal,
and the comparison alone on a copy of a finished folder, were seen to fail on bad input
(``tools/logs/survivor_outputs.txt``):

==========================================================  ==============================================
input                                                       message
==========================================================  ==============================================
``control_21`` given as a survivor                          ``FAIL control_21: differs from the RTL in
                                                            cancel``, ``SURVIVOR OUTPUTS FAIL``
a patch of ``ekf_recip.sv`` with a ``}`` dropped            the build's syntax error, goal stopped
a finished folder with one log cut to 500 lines             ``output log cut short, no end line``
the same with an emptied log                                ``output log missing or empty``
the same with a run's exit status set to 134                ``exit 134``
the same with a run of the RTL turned to ``BENCH FAIL``     ``the reference run ends BENCH FAIL``
==========================================================  ==============================================

The first comparison, made before the goal existed, ran the same twelve runs in Verilator alone with
``+verilator+seed+1``, a zero start and each mutant in all eight partitions. It found no difference
either, and ``control_09`` differed from the RTL in 15,447 of the 30,634 lines of ``faults``, first in
``res_data`` sampled at core cycle 7,879. With seed 1 the logs of the RTL were the same byte for byte
whether its C++ was built with the compiler's default optimization or without it, as the goal builds
it.

The changed logic of three survivors is reached: ``faults`` has two initializations that end with
cause 2 (survivor 2) and flushes the reciprocals of +inf and 2^127 (survivor 9), and every slot of
every run passes cycle 66 (survivor 27). Whether the changed term of survivor 21 was ever active was
not recorded, and the case of survivor 29 (a pop with an empty intake) is not reachable by the
argument of ``tb/README.rst``. Since no survivor changes a bit that the bench leaves unjudged, no
check was added to the bench and nothing was added to the interface specification.

Proofs
------

``make survivor-proofs`` (``tools/tools.mk``) runs four jobs. Each compares a combinational view made
from ``rtl/`` (the reference) with the synthesized view of a patched copy, in one frame:

* survivor 21 and its control compare ``ekf_fma`` with its stage and operand registers made
  transparent. Every stage register loads on each edge, so the result is a fixed function of the
  operands issued three cycles earlier, and that function is what the view holds.
* survivor 9 and its control compare ``survivor_recip_fma`` (``tests/cases/survivors/recip_fma.sv``),
  in which the rounding and packing of ``ekf_recip``, taken from its source with its inputs free, feeds
  operand a, b and c of three such FMA views, with the other operands free.

``tools/survivor_sources.py`` writes both views and stops if the source no longer has the expected
register blocks. A survivor passes only with exit code 0, and its control must be found not
equivalent (exit 1). The goal ended with exit 0 after 9 min 38 s on two threads, the jobs one after another:

=============  ===================  ===========  ==========================================
job            verdict              wall time    difference found
=============  ===================  ===========  ==========================================
survivor_09    equivalent (0)       206 s
control_09     not equivalent (1)   19 s         ``result[0]``, reciprocal exponent 0xFE
survivor_21    equivalent (0)       51 s
control_21     not equivalent (1)   279 s        ``result[13]``
=============  ===================  ===========  ==========================================

The verdict lines are in ``tools/logs/survivor_proofs.txt``. Each job had also run once on its own on
one thread, with the same verdicts.

The proof of survivor 9 covers the FMA's operand decode only. That no other reader sees the fraction
of a flushed reciprocal rests on the microcode table: the reciprocal is written to registers 18 and
40 (update) and 8 and 9 (initialization), the fault probes judge only the exponent field and the
sign, no assembly row copies one of those registers before an FMA result of the same slot has
replaced it, and the reciprocal itself reads only measurement, parameter and FMA words.

The combinational view is needed because the stage 3 registers of the two designs differ in their
anticipated shift, and no relation between them is found in the sequential design (see below).


Not proved
----------

Survivors 2, 27 and 29 stay argued (``tb/README.rst``) and are not proved here. None can be decided in
one frame, because each needs a property of the reachable states:

* 2 needs the track store's invalid records never to be read, which involves the 256 stored records;
* 27 needs the record register and the new-track bit to stay unchanged from cycle 2 to the end of a
  slot;
* 29 needs the intake to hold the marker at its head while the sequencer waits.

Sequential proofs of 21 and 29 gave no answer, so they are no make goals and their harnesses are not
in the checkout. The FMA alone against survivor 21 ended without an answer (exit 2) from any start
(300 s on one thread) and again with its first four cycles left unjudged (348 s on four threads). Its
stage 3 registers can hold another anticipated shift than the RTL's, and the checker finds no
relation between the registers of the two designs. The intake with its sequencer against survivor
29, from reset, ended the same way three times with 600 s each: the second time with the unreset
registers chosen after the reset, and the third on four threads with the harness written again from
the partition's wiring (the same 2,950 registers). The verdict lines are in
``tools/logs/survivor_sequential.txt``.

The comparison covers the stimulus of the twelve runs alone, with the bench's own random gaps and
ready pattern at their default seed. It ran in Verilator with seeds 1 and 2 and in four states in the
team's simulator. Other seeds, the sign-off command's all-ones start and gate-level netlists were not
run, and a zero start only in the first comparison.


Retry at commit 412d005
-----------------------

The partition's draw was run again with the sign-off command 1.6d (``signoff run
signoff/ekf_partition.toml --only mutants -j 8``, 575 s), with the RTL, bench and configuration
unchanged since the runs above. The result is the same:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 575 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The survivors are again 2, 9, 21, 27 and 29. Each bounded proof ran as ``dprove -r -m -j -F 2 -V 0
-A 8 -E 500`` under ``prlimit --cpu=20`` and ended ``Reached limit on the number of timeframes (8).``,
and each unbounded one (``pdr`` under ``prlimit --cpu=16``) stopped with no verdict after 9 to 13 s
of search. The ``tool:`` row in ``signoff/pending`` stands as it was.
