ECO 2 on the routed top
=======================

ECO 2 (release 1.2) changes the AHB slave of the top (``u_ahb``, ``fabric_clk``). The register
``release_error`` is removed, and ``ahb_readyout``, ``ahb_resp``, ``data_read`` and ``data_write``
take a new next state. The top takes it as a scripted stage on release 1.0's routed database,
``build/ekf_top/final.odb``, which release 1.1 kept, timed against ECO 1's partition views. ``make
eco2`` builds the patched synthesis, the changed-register list, the ECO database, DEF, netlist, scan
order files, GDS, views and timing logs in ``build/eco2`` from it. The figures are those of the
scripts at commit 62bac3e. From a ``build/`` that held only ``make all eco1`` the stage took 3
minutes, and a second build from empty gave the same DEF, netlist, scan files, views and cone script
byte for byte.

Changed registers
-----------------

The two syntheses keep the same registers except ``u_ahb.release_error``, which only the release has
(3,846 against 3,845), and ``make eco2-changed`` fails when the lists differ in any other way. It was
seen to fail with another register named as the removed one. For the sweep, ``release_error`` is cut
into a free input of the released netlist and the same unread input is added to the patched one, so
that every other register pairs by name. Without the cut the sweep stops on the unpaired register
and compares nothing. It compared every point and left none undecided. Four differ, the four that
the change was expected to touch:

========================  ==================================
register                  finding
========================  ==================================
``u_ahb.ahb_readyout``    next state differs
``u_ahb.ahb_resp``        next state differs
``u_ahb.data_read``       next state differs
``u_ahb.data_write``      next state differs
``u_ahb.release_error``   removed
========================  ==================================

The patched synthesis is equivalent to the patched RTL, with the partitions as black boxes and
``scan_en`` at 0, and the ECO layout's netlist is equivalent to the patched synthesis, register by
register with ``scan_en`` at 0 and the scan outputs taken off (``make eco2-eq``). The RTL job reads
an unknown where a read of the shadow words passes their end, so it treats unknowns of the RTL as
free to match. A copy of the synthesis with one AND2 made an OR2 was found not equivalent.

Edit
----

================  =====  ==========================================================================
change            cells  names
================  =====  ==========================================================================
added, cones      7      ``eco2__26562_``, ``eco2__26563_`` (INVx1), ``eco2__26564_`` (AND5x1),
                         ``eco2__26565_``, ``eco2__26616_`` (AND3x1), ``eco2__26684_`` (AO221x1),
                         ``eco2__26685_`` (OAI21x1)
added, repair     0
removed           13     ``u_ahb.release_error$_DFFE_PP_``, ``_26764_`` to ``_26769_``, ``_26818_``,
                         ``_26863_`` to ``_26866_``, ``rebuffer7937``
resized, moved    0
================  =====  ==========================================================================

The removed logic cells are the released next-state logic of the four registers and of
``release_error``, with ``rebuffer7937``, an inverter of ``ahb_resp`` that only that logic read.
Chain 5 is joined across the removed flop, from the output of ``u_ahb.shadow[611]`` to the scan input
of ``u_ahb.shadow[547]``. The new ``scan_chain5.txt`` is the release's without ``release_error`` (923
flops), and ``scan_chain4.txt`` equals the release's.

The frozen check counts 63 rerouted nets: 7 new, 13 removed, 18 with changed pins (the fabric clock
leaf ``clknet_leaf_1_fabric_clk`` lost the removed flop's clock pin) and 25 whose wires the router
moved. The detailed route ended with 0 violations, and ``check_drc`` on the final database found 0.
Ports, pins, die, partition placement, power grid and ``ekf_top.lef`` equal the release's.

Timing
------

Worst slacks in ps on the flow's extraction, each mode in a session of its own
(``timing_released.MODE.log``, ``timing.MODE.log``):

============  =====  ===========  ========
mode, corner  check  release 1.1  ECO 2
============  =====  ===========  ========
func, SS      setup  +169.21      +169.21
func, SS      hold   +44.83       +44.83
func, FF      setup  +380.67      +380.67
func, FF      hold   +11.23       +11.23
shift, SS     setup  +743.41      +743.41
shift, SS     hold   +44.83       +44.83
shift, FF     setup  +1,009.07    +1,009.07
shift, FF     hold   +11.23       +11.23
============  =====  ===========  ========

The worst paths are core paths, which the ECO does not touch. In the ``fabric_clk`` group, setup at SS
went from +700.40 to +701.56 ps and hold at FF from +19.46 to +19.18 ps, on ``u_ahb.data_index[1]`` to
``u_status_sync.stage2[0]``, whose launching clock arrives 0.22 ps earlier since its leaf net was
routed again. The new cones have +862.2 ps of setup (``ahb_addr[7]`` to ``ahb_resp``) and +40.3 ps of
hold (``ahb_ready`` to ``ahb_resp``).

Causes and fixes
----------------

The first ECO layout was not equivalent to the patched synthesis (``data_read``, ``ahb_readyout``,
``ahb_resp``). The cone walk took layout nets by their names in the synthesis, but in release 1.0 the
repair had moved the input of ``_26764_`` (INVx1, ``_16146_`` = not ``ahb_write`` in the synthesis)
onto ``rebuffer271``, the complement of ``ahb_write``, so ``_16146_`` carries ``ahb_write`` in the
layout. The cone script now matches nets by their function in the layout's own netlist, where buffers
pass through and inverter pairs cancel, and the layout then proved equivalent. ECO 1's cone script
still matches by name; its layout was proved equivalent in release 1.1.

The proc that finds the buffer behind an input port (``eco_net`` in ``flow/lib/eco.tcl``) had
misplaced brackets in a branch that ECO 1 never took. After the fix, ECO 1 rebuilt to the same DEF,
netlist, scan file, LEF, Liberty and SPEF byte for byte, and a GDS equal in content.

Not checked here
----------------

The stage's own checks are the flow's extraction and router. The top's whole sign-off, with its DRC,
LVS, power, IR and gate-level bench, is recorded in ``runs/release_1_2.rst``.
