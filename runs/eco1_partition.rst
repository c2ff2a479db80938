ECO 1 on the routed partition
=============================

ECO 1 (release 1.1) keeps a fault run in record bits 883:882 and drops a track (valid 0) at the
third counted update fault. The partition takes it as a scripted stage on release 1.0's routed
database, ``build/ekf_partition/final.odb``, and ``make eco1-partition`` builds the ECO database,
DEF, netlist, GDS and views in ``build/eco1/ekf_partition`` from it. The figures are those of the
scripts at commit 26a1ad0. The stage took about 2 minutes, views and GDS included.

Changed registers
-----------------

Both syntheses keep the same 8,365 registers under the same names. The released and the patched
synthesized netlists were compared register by register in one sweep of all 18,427 compare points
(``make eco1-changed``). Four points differ and none is left undecided, and all four are data pins
of registers that the release already holds as scan flops:

===============================  ==================================================
register                         next state after the ECO
===============================  ==================================================
``u_sequencer.write_data[883]``  fault run, bit 1
``u_sequencer.write_data[882]``  fault run, bit 0
``u_sequencer.write_data[880]``  record valid, cleared when the track is dropped
``u_result.res_data[224]``       result valid, cleared when the track is dropped
===============================  ==================================================

This is the list that the plan expected, so no flop is added. The same sweep names no register for
the release against itself, and it names ``u_intake.count[4]`` and ``u_intake.meas_ready`` for a copy
of the release with its first XOR2 made an XNOR2 (``make eco1-registers-check``). The verdict lines
of the three sweeps are in ``tools/logs/eco1_registers.txt``. The ECO layout's netlist is
equivalent, register by register, to the patched synthesis, which is equivalent to the patched RTL
(``make eco1-eq ECO1_EQ_NETLIST=build/eco1/ekf_partition/final.v``).

Edit
----

The four cones were walked down from their data pins in the patched netlist. A net whose structure
matches a net of the released netlist, with its driver still in the layout, is taken from the layout,
so 15 gates remain to be copied. The six cells that drove the old data functions were left without a
load and were removed.

=================  =====  ====================================================================
change             cells  cells
=================  =====  ====================================================================
added, cones       15     ``eco1__*``: 5 INVx1, 3 AO32x1, AO332x1, AO221x1, AOI22x1, OR3x1,
                          AND3x1, AND2x2, NAND2x1
added, repair      5      ``load_slew10460`` to ``load_slew10464`` (4 BUFx2, 1 BUFx3)
removed            6      ``_43610_``, ``_43613_``, ``_43614_`` (old data drivers of write_data
                          880, 882, 883), ``rebuffer4874``, ``rebuffer6640``, ``rebuffer6641``
                          (the buffer and inverter pair that carried the old valid bit)
resized, released  0      repair re-flavoured two new cells only (OR3x1 to LVT, INVx1 to SLVT)
moved, released    0
=================  =====  ====================================================================

The new cells were placed at the mean of the cells on their nets and legalized with every released
cell locked. Timing repair at both corners then ran with every released cell and every untouched net
held by dont_touch. It found three slew violations on nets into and inside the cones and put in
five buffers, and it found no setup miss. The released scan chains are unchanged, and ``scan_chains.txt`` is written again
and equals the release's.

Of the 59 nets that the frozen check counts as rerouted, 20 are new and 6 went with the removed
cells. Nine released nets only gained loads, four only lost loads and three did both. The router
moved the wires of 17 nets whose pins did not change. The router ended with no violation.

Timing and checks
-----------------

Release 1.0's figures are those of its sign-off run, and the ECO's those of the three sign-off
groups below. Slacks are in ps.

==========================  =============  =============
figure                      release 1.0    ECO 1
==========================  =============  =============
setup, SS                   +53.4          +53.4
hold, SS                    +17.5          +17.5
hold, FF                    +7.6           +7.5
hold, TT                    +13.5          +12.7
clock skew                  26.7           26.7
router violations           0              0
placed cells                34,743         34,757
signal wire                 414,157 um     415,190 um
==========================  =============  =============

The worst setup path is the release's and is untouched. The worst FF hold path is now
``u_intake.g_entry[15].value[3]`` to ``u_intake.g_entry[9].value[3]`` at +7.5 ps, against +7.9 ps in
the release. The new net ``eco1__11774_`` runs beside the gated clock net ``clknet_0__09381_`` and
adds 1.35 fF of coupling to it, so that clock reaches the capturing flop 0.4 ps later. The TT hold
path from ``param_data[30]`` is the release's. Its input delay counts from the register nearest the
mean clock arrival, which is now another flop 0.8 ps earlier, while the mean moved by 0.02 ps.

The paths from the store macros to the record register still pass at most three logic cells (891
registers one, two registers one and a buffer, three registers three), the same as the release and
inside the four of the specification (``make eco1-bypass``).

The abstract LEF of the ECO partition equals the release's byte for byte (``make eco1-lef-check``),
so the top keeps the released LEF.

Causes and fixes
----------------

The first route changed the abstract LEF at the south edge. Two released nets into the new cones,
``_12112_`` and ``_12115_``, are driven from the result register in the first rows, and an incremental
session removes the wires of every net whose pins change. Routed anew, both nets ran differently
within 3 um of the edge, where the abstract keeps every shape. The edit now parks the wire of each
released net that only gains loads on a holder net during each session and gives it back after, so
the router only adds the new branches. The LEF then matched.

The frozen check failed placement on the six removed cells, as it counts every removed start cell.
They are to be listed under ``except`` in the ECO's sign-off configuration. With them listed, in a
copy of the configuration, the check passed with 7 of 7 items.

The layout tool's own ECO commands were tried first and not kept (``tools/README.rst``, section
ECO 1). One turns the scan flops back into the synthesized flops, and the other leaves the cones
unrepaired.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - groups
     - out folder
     - verdict
   * - frozen, equiv, rtl, structure
     - ``build/h_eco/logic``
     - frozen fails on placement (the six removed cells), the other three pass
   * - placement, routing, antenna, macros, grid
     - ``build/h_eco/layout``
     - pass (antenna N/A, the kit has no antenna rules)
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions
     - ``build/h_eco/timing``
     - pass
   * - frozen alone, the six cells excepted in a copy of the configuration
     - ``build/h_eco/frozen_except``
     - pass

The frozen check gave cells_added 20, cells_removed 6, cells_resized 0, cells_moved 0 and
nets_rerouted 59.

Not checked here: DRC with the kit's deck, LVS, power and IR, the bench, gate-level simulation,
crossings and the whole sign-off of the ECO partition, and every check of the top. The scan shift
through the ECO netlist was not simulated, although the chains are those of the release.
