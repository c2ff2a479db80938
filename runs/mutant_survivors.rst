Surviving mutants of the partition
==================================

The partition's draw of 30 mutants (``signoff run signoff/ekf_partition.toml --only mutants``) is
caught 25 times against a bar of 26. The five survivors (2, 9, 21, 27 and 29) were checked here in
two ways: every output of ``ekf_top`` was compared in every cycle between the RTL and each mutant over
the twelve bench runs, and the two survivors that a single-frame comparison can decide were proved
with the equivalence checker. The RTL and the sign-off configuration were not changed.

Each mutant is written as a patch of ``rtl/`` in ``tests/cases/survivors/``, applied to a copy. A
patch changes the module, so the mutant sits in all eight partitions, where the sign-off command
mutates ``u_part0`` alone.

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

The bench (``tb/ekf_tb.sv``, unchanged) ran under a wrapper in the build folder that wrote every
output of ``ekf_top`` (``meas_ready``, ``res_valid``, ``res_data``, ``ahb_readyout``, ``ahb_resp``,
``ahb_rdata``, ``scan_out``) at each falling edge of ``core_clk`` and of ``fabric_clk``, where the bench
samples, and again at every change with its time. All twelve runs of ``designs/ekf_top.json`` ran in
Verilator 5.046 on the RTL and on each survivor, with ``+verilator+seed+1`` and the plusargs of the
design file, and the logs were compared line by line.

No output bit differed in any cycle of any run, whether the bench judges it there or not, and every
run ended ``BENCH PASS``. The changed logic of three survivors is reached: ``faults`` has two
initializations that end with cause 2 (survivor 2) and flushes the reciprocals of +inf and 2^127
(survivor 9), and every slot of every run passes cycle 66 (survivor 27). Whether the changed term of
survivor 21 was ever active was not recorded, and the case of survivor 29 (a pop with an empty
intake) is not reachable by the argument of ``tb/README.rst``. Since no survivor changes a bit that
the bench leaves unjudged, no check was added to the bench and nothing was added to the interface
specification.

================  ==========  ==========  ==========  ==========  ==========
run               2           9           21          27          29
================  ==========  ==========  ==========  ==========  ==========
``workload``      none        none        none        none        none
``frame64``       none        none        none        none        none
``random256``     none        none        none        none        none
``backpressure``  none        none        none        none        none
``same_track``    none        none        none        none        none
``core_reset``    none        none        none        none        none
``fabric_reset``  none        none        none        none        none
``commit``        none        none        none        none        none
``copy_reset``    none        none        none        none        none
``faults``        none        none        none        none        none
``ahb_reset``     none        none        none        none        none
``cancel``        none        none        none        none        none
================  ==========  ==========  ==========  ==========  ==========

The same comparison sees a change where one exists. With ``control_09`` the log of ``faults`` differs
from the RTL's in 15,447 of its 30,634 lines, first in ``res_data`` sampled at core cycle 7,879, where
the bench also fails (``result 13 of partition 0 differs in x0 x1 x2``). ``frame64``,
which flushes no reciprocal, shows no difference with that control.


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

Two sequential attempts were made with harnesses kept only in the build folder, so they cannot be
repeated from the checkout. The sequential FMA against survivor 21 (300 s) and the intake with its
sequencer against survivor 29, from reset (600 s, run twice, the second time with the unreset
registers chosen after the reset), all ended without an answer (exit 2), with no relation found
between the registers.

The simulations ran in Verilator only, not in the team's simulator, and only with the runs' own seed
and a zero initial state. The mutants were compared in all eight partitions at once, not in
``u_part0`` alone as the sign-off command draws them.
