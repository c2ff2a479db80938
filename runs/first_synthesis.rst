First synthesis of the partition
================================

The partition was synthesized from commit 4417f67 at the slow corner (SS, 0.63 V, 100 C) with
RVT, LVT and SLVT cells and a 1.25 ns clock, with every register kept one to one with the RTL.
The counts per unit come from a run that keeps each module apart (``make synth-units``). The flat
netlist that the layout takes is smaller, since logic is shared across the unit borders there.

Cells per unit
--------------

==============================  ========  ==================  ==================  =========
Unit                            Plan      ``FMA_COUNT`` = 1   ``FMA_COUNT`` = 2   Registers
==============================  ========  ==================  ==================  =========
``ekf_intake``                  2,300     6,387               6,313               1,818
``ekf_track_store``             2,500     5,512               5,501               1,812
``ekf_regfile``                 10,000    10,228              20,411              2,560
``ekf_fma``, each               7,000     4,676               4,689 and 4,607     598
``ekf_recip``                   1,500     661                 652                 121
``ekf_sequencer`` and microcode 2,500     5,394               4,783               1,156
``ekf_params``                  1,100     2,844               2,838               936
``ekf_result``                            777                 777                 259
partition glue                            9                   39
total, units kept apart         27,400    36,488              50,610              9,261
flat netlist                              34,424
==============================  ========  ==================  ==================  =========

The register column is for ``FMA_COUNT`` = 1. The store's count holds its fourteen macros and
three clock gates, and the register file's its clock gates.

Choice of ``FMA_COUNT``
-----------------------

Neither value comes near the planned 24,000 cells. One pipeline gives 36,488 cells, 12,488 over,
and two give 50,610, 26,610 over, because the second pipeline also needs three more read ports on
the register file, which doubles it. One pipeline is therefore the nearer value, and it is the
default of the partition's parameter. The flat count of 34,424 lies within the size check's
ceiling of 1.5 times the locked 48,000 cells.

The intake, the store, the parameter registers and the sequencer each come out at two to three
times their plan estimates, and most of their cells are registers kept as written. The register
file and the arithmetic units come out near or below theirs.

Timing and threshold mix
------------------------

==============================  ==========  =========  ================================
Netlist                         Cells       Registers  Setup slack, layout estimate
==============================  ==========  =========  ================================
``FMA_COUNT`` = 1, units apart  36,488      9,261      +1 ps
``FMA_COUNT`` = 2, units apart  50,610      9,936      +54 ps
``FMA_COUNT`` = 1, flat         34,424      9,261      +15 ps
==============================  ==========  =========  ================================

The slack in the table is synthesis's own estimate of the placed and buffered design. The flat
netlist's timing report, with ideal clocks, wires by fan-out and before any repair, gives a worst
slack of -578 ps. That path runs from the FMA's normalization stage into the register file, and
531 ps of it is its last gate, which drives 81 register inputs unbuffered. Synthesis leaves such
nets (32 of them) to the layout's buffering. SLVT cells are 3.8% of the flat netlist's 34,410
standard cells (limit 32%). The log lines behind these figures are kept with the tool files, in
``tools/logs/first_synthesis.txt``.

Not checked here: the counts after the scan flop swap and placement, and the counts with the
partition RTL that was still being edited when this run was made.
