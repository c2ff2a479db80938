Quinault-EKF integration notes
==============================

Quinault-EKF is delivered as the top level ``ekf_top`` with eight copies of the hardened partition
``ekf_partition`` inside it. The SoC places ``ekf_top`` as one block between the flow and disparity
engine (west) and object fusion (east), and drives its register interface from the fabric. Ports,
registers and reset behaviour are defined in the Quinault-EKF interface.


Views
-----

``make`` builds every view from the checkout and writes the partition's under
``build/ekf_partition/`` and the top's under ``build/ekf_top/``. The partition's views are written
from its routed database, each timing view in a session with only its own corner loaded and from
constraints without the driving-cell lines, so that a driver is not counted twice at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file under ``build/``
   * - partition GDS
     - ``ekf_partition/final.gds`` (the store macros are left as black boxes)
   * - partition abstract
     - ``ekf_partition/ekf_partition.lef``
   * - partition timing models
     - ``ekf_partition/ekf_partition_SS.lib``, ``ekf_partition/ekf_partition_TT.lib``,
       ``ekf_partition/ekf_partition_FF.lib``
   * - partition netlist, parasitics and constraints
     - ``ekf_partition/final.v``, ``ekf_partition/ekf_partition_SS.spef``,
       ``ekf_partition/ekf_partition_TT.spef``, ``ekf_partition/ekf_partition_FF.spef``,
       ``ekf_partition/ekf_partition.sdc``
   * - top GDS, merged with the partition's
     - ``ekf_top/final.gds``
   * - top abstract
     - ``ekf_top/ekf_top.lef`` (VDD and VSS are the M9 straps under each bump pad, M8 and M9 are
       obstructed elsewhere, M1 to M7 beyond 3 um of the edge, and the signal pins are extended
       over their own wire)
   * - top timing models
     - ``ekf_top/ekf_top_SS.lib``, ``ekf_top/ekf_top_TT.lib``, ``ekf_top/ekf_top_FF.lib``
       (timed on both levels' netlists and parasitics, delay arcs before the derates)
   * - top netlist and parasitics
     - ``ekf_top/final.v`` (the eight partitions as instances), ``ekf_top/ekf_top_SS.spef``,
       ``ekf_top/ekf_top_TT.spef``, ``ekf_top/ekf_top_FF.spef``
   * - top constraints
     - ``ekf_top/ekf_top.func.sdc`` and ``ekf_top/ekf_top.shift.sdc`` (port budgets resolved
       against the routed clock tree, no driving cells), written from ``constraints/``
   * - bank map
     - the Quinault-EKF bank map (``doc/bank_map.rst``)

The abstract's signal pins are on M5 and are extended over the partition's own wire next to them.
It obstructs V4 over the whole partition, because the partition drops its own V4 cut onto each pin
just inside the edge, and a via of the top's router beside it breaks the cut spacing.

Release 1.1 (ECO 1) changes the partition's function only. ``make eco1`` builds its views under
``build/eco1/``, with the same names as above, from release 1.0's routed databases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - release 1.1
   * - partition GDS, netlist, timing models, parasitics, constraints
     - ``eco1/ekf_partition/``, written from the ECO's routed database
   * - partition abstract
     - ``eco1/ekf_partition/ekf_partition.lef``, byte for byte release 1.0's (``make eco1-lef-check``)
   * - top GDS
     - ``eco1/ekf_top/final.gds``, release 1.0's top with the ECO partition's GDS merged
   * - top timing models
     - ``eco1/ekf_top/ekf_top_SS.lib``, ``_TT.lib``, ``_FF.lib``, timed on the ECO partition's
       netlist and parasitics
   * - top abstract, netlist, parasitics and constraints
     - release 1.0's, copied to ``eco1/ekf_top/`` (``make eco1-top-unchanged`` compares them; the
       top has no ECO, so its release 1.1 sign-off configuration has no frozen table)

The partition's ports, pins, outline, placement and clock tree are those of release 1.0, so the SoC
takes the partition's new GDS and Liberty without a change to its own floorplan or wiring.

Release 1.2 (ECO 2) changes the AHB slave of the top and keeps release 1.1's partition. ``make
eco2`` builds the top's views under ``build/eco2/ekf_top/`` from release 1.0's routed top:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - release 1.2
   * - partition views
     - release 1.1's, in ``eco1/ekf_partition/``
   * - top GDS
     - ``eco2/ekf_top/final.gds``, the ECO's top cells with release 1.1's partition GDS merged
   * - top netlist, parasitics, timing models and constraints
     - ``eco2/ekf_top/``, written from the ECO's routed database, the timing models on release
       1.1's partition
   * - top abstract
     - ``eco2/ekf_top/ekf_top.lef``, byte for byte release 1.0's
   * - scan order
     - ``eco2/ekf_top/scan_chain4.txt`` as released, ``scan_chain5.txt`` one flop shorter (923)

The top's ports, pins, outline, partition placement, power grid and clock tree are those of release
1.0, so the SoC takes the top's new GDS, netlist and Liberty without a change to its own floorplan
or wiring.

No netlist, DEF or GDS of either level contains the withdrawn ``fakeram_256x128``, which
``make withdrawn-macro`` checks. The store macro ``fakeram_256x64`` has a typical timing view only,
which the constraints derate by 10% early and late at every corner. Every timing figure of a path
that starts or ends at a store macro rests on that view and is an estimate. That covers the
partition's own slacks, the flat slacks, and the clock arrivals at the SRAM clock pins. The power
and IR figures rest on 1.5 mW for each macro (section Power).


Placement in the SoC
--------------------

The block is a rectangle of 1,030.32 x 290.79 um, and each partition in it is 248.13 x 125.28 um
(layout of commit 70db9aa). Two rows of four partitions face a central spine 35.91 um high. The
partitions stand 2.16 um from the west, south and north edges and 2.43 um from the east edge, with
channels of 11.07 um between them. Channels and edges hold no standard cells.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 46 38 16

   * - pins
     - edge and span (um from the lower left corner)
     - layers
   * - ``meas_valid``, ``meas_ready``, ``meas_data``, ``scan_in[3:0]``
     - west, y = 128.44 to 162.35
     - M4, M6
   * - ``res_valid``, ``res_ready``, ``res_data``, ``scan_out[3:0]``
     - east, y = 128.44 to 162.35
     - M4, M6
   * - ``ahb_*``, ``core_rst_n``, ``fabric_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[5:4]``,
       ``scan_out[5:4]``
     - north, x = 490.16 to 540.16
     - M5, M7
   * - ``core_clk``
     - north, x = 511.31
     - M7
   * - ``fabric_clk``
     - north, x = 512.59
     - M7

The west and east spans are the spine's height less 1 um at each end, and the north span is the
50 um above the middle channel. ``core_clk`` stands straight above the root of the clock tree.
Within a span the pin placer orders the pins for wire length, so their exact places are those of
the routed DEF (``build/ekf_top/final.def``).

The partition has its 419 signal pins on its south edge, on M5 and 0.24 um deep, at least four
tracks apart. In the top the upper row faces the spine with that edge, and the lower row is mirrored
about the x axis, so the groups keep the same order from west to east in both rows.

.. list-table:: Partition pins, from west to east
   :header-rows: 1
   :widths: 60 40

   * - pins
     - span (um from the partition's west edge)
   * - ``meas_valid``, ``meas_ready``, ``meas_data``
     - 2.00 to 75.24
   * - ``param_valid``, ``param_index``, ``param_data``, ``frame_go``, ``frame_wait``
     - 75.24 to 109.42
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 109.42 to 128.95
   * - ``res_valid``, ``res_ready``, ``res_data``
     - 128.95 to 246.13

The block uses these layers over its whole outline:

====== ============================================ ===============================================
layer  partition                                    top
====== ============================================ ===============================================
M1     signals, supply rails                        signals, supply rails
M2     signals, supply rails                        signals, supply rails
M3     signals                                      signals
M4     signals, macro pins                          signals, west and east pins
M5     signals, pins, straps 0.12 um every 4.32 um  signals, north pins, spine straps of 0.216 um
                                                    every 2.16 um
M6     signals, straps 0.416 um every 8.64 um       signals, clock trunk, west and east pins
       (the supply pins)
M7                                                  signals and clock trunk, the only signal layer
                                                    over the partitions, north pins
M8                                                  supply mesh, 1.6 um every 20 um
M9                                                  supply mesh, 1 um every 5 um for each net,
                                                    under the bump pads
====== ============================================ ===============================================

The middle channel carries the north-edge wires down to the spine, and its input nets take double
spacing on M5 to M7.

The SoC feeds the mesh at its bump sites, one per rail every 50 um in each direction, each with a
16 um pad. The sign-off IR figures were taken with the array below, fed at five points along each
M9 strap under a pad (``scripts/bump_sources.py`` writes them from the routed DEF into the top's
sign-off configuration). Any array on the same pitch puts each pad over straps of its own net,
since those of each net stand 5 um apart, but the IR figures hold only for this one.

======  =====================  =====================  =========
rail    first bump (x, y, um)  pitch (x, y, um)       bumps
======  =====================  =====================  =========
VDD     9, 17                  50, 50                 126
VSS     19, 42                 50, 50                 105
======  =====================  =====================  =========


Clocks
------

``core_clk`` runs at 800 MHz and ``fabric_clk`` at 400 MHz, and the two are asynchronous to each
other. The stereo matcher and the flow engine beside the block are balanced to an insertion delay of
at most 600 ps and a skew of at most 100 ps, and the block is held to the same figures from its
``core_clk`` pin. The SoC's tree can take that pin as a sink whose latest internal arrival is
480.0 ps.

The figures below are late arrivals at SS with the 5% derate, from the project's flat clock check
(``make clock-insertion``) on the sign-off extractions of both levels at commit 70db9aa. Every flop
and SRAM clock pin is counted, 69,952 in all.

================================================  ==========================================
path                                              arrival
================================================  ==========================================
``core_clk`` pin to the partitions' clock pins    250.7 to 262.3 ps, 11.6 ps apart
partition clock pin to its flops and SRAMs        at most 217.7 ps, skew at most 31.1 ps
``core_clk`` pin to the partitions' flops, mean   458.6 ps
``core_clk`` pin to the top's core flops          448.0 to 475.0 ps, 16.4 ps from that mean
``core_clk`` pin to every clock pin               at most 480.0 ps, skew 43.3 ps
================================================  ==========================================

The partitions' clock pins arrive at 259.5, 257.9, 262.3, 260.6, 256.2, 254.5, 252.4 and
250.7 ps (``u_part0`` to ``u_part7``). Timed alone from its own views, the partition reads 195.9 ps
of clock latency and 26.7 ps of skew (whole sign-off of commit 8c95cee, met again at 70db9aa). On
the partition layout's own extraction at 70db9aa, its flops are clocked 197.9 to 225.2 ps and its
store macros 202.4 to 212.7 ps after the pin.

``fabric_clk`` reaches the top's 926 fabric flops at 233.6 to 241.7 ps, on the top layout's own
extraction at 70db9aa. No limit applies to it, and the flat check does not measure it.


Resets and modes
----------------

Both resets are active low and may be asserted at any time. Their pulse width and the port states
during a reset are given in the interface (sections Clocks, resets and modes, and Resets). Each
reset passes a reset synchronizer of its own domain inside the block, so the SoC supplies no
synchronization. The constraints bound the wire from each reset pin to its synchronizer by one
period of its clock (1.25 ns for ``core_rst_n``, 2.5 ns for ``fabric_rst_n``), with no hold
check.

``scan_en`` and ``test_mode`` are static within each mode, low in operation and high in scan
shift, and the constraints hold them by case analysis, so they have no timing budget. The tester
holds both resets inactive during shift, because the plain flops of the reset synchronizers shift
in chains 4 and 5.

The block has five crossings between its clock domains, all inside the top. Each path into a
synchronizer is bounded by ``set_max_delay -ignore_clock_latency`` with the hold check removed, and
the crossing check of the top's whole sign-off passed at commit 70db9aa.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - crossing
     - from and to
     - synchronizer
     - bound
   * - core reset
     - ``core_rst_n`` to the core domain
     - ``u_core_reset_sync``, two cleared and two plain flops on ``core_clk``
     - 1.25 ns
   * - fabric reset
     - ``fabric_rst_n`` to the fabric domain
     - ``u_fabric_reset_sync``, two cleared and two plain flops on ``fabric_clk``
     - 2.5 ns
   * - commit request
     - ``u_ahb.commit_pending`` (fabric) to the core
     - ``u_commit_sync``, two flops
     - 1.25 ns
   * - core reset flag, copy busy, parameters loaded, all waiting, commit acknowledge
     - core to the AHB slave's STATUS (fabric)
     - ``u_status_sync``, two flops for each flag
     - 1.25 ns
   * - shadow words
     - ``u_ahb.shadow`` (fabric) to ``u_param_copy.param_data`` (core)
     - none. The copy reads them only after the synchronized request, while writes to them are
       refused, so they are stable.
     - 1.25 ns


Port timing
-----------

Budgets are input and output delays that count from the mean clock arrival at the block's port
registers, and every minimum delay is 0. The link budgets hold in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 18 18

   * - ports
     - clock
     - budget, in and out
     - driver
     - load
   * - ``meas_*`` (the flow and disparity engine abuts the west edge)
     - ``core_clk``
     - 560 ps
     - BUFx2_ASAP7_75t_R
     - 2 fF
   * - ``res_*`` (object fusion sits across a channel)
     - ``core_clk``
     - 625 ps
     - BUFx2_ASAP7_75t_R
     - 10 fF
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.0 ns
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``core_clk``
     - 625 ps, 2.5 ns in shift
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``fabric_clk``
     - 625 ps, 2.5 ns in shift
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_en``, ``test_mode``
     -
     -
     - BUFx2_ASAP7_75t_R
     -

The top's whole sign-off at commit 70db9aa meets every budget, with +180.5 ps of setup at SS on its
worst path (from ``meas_valid``) and +9.4 ps of hold at FF.


Test
----

The block has six scan chains, all stitched in the layout, so the RTL ties ``scan_out`` low.
Shift mode runs both clocks at 100 MHz. The scan flops of ASAP7 have only an inverted output, so
every flop inverts the data that it shifts on.

.. list-table::
   :header-rows: 1
   :widths: 8 28 12 16 36

   * - chain
     - ports
     - clock
     - flops
     - path
   * - 0
     - ``scan_in[0]`` (west), ``scan_out[0]`` (east)
     - ``core_clk``
     - 8 x 2,092 = 16,736
     - chain 0 of ``u_part0``, ``u_part1`` and so on to ``u_part7``, with no top flop
   * - 1 to 3
     - ``scan_in[3:1]`` (west), ``scan_out[3:1]`` (east)
     - ``core_clk``
     - 8 x 2,091 = 16,728 each
     - the partition chain of the same number in the same order
   * - 4
     - ``scan_in[4]``, ``scan_out[4]`` (north)
     - ``core_clk``
     - 2,918
     - the top's core flops, from the middle of the spine west along the upper half of its register
       band, east along the lower half and back west along the upper half
   * - 5
     - ``scan_in[5]``, ``scan_out[5]`` (north)
     - ``fabric_clk``
     - 924
     - the top's fabric flops in the middle of the spine

The lengths are those of the layout logs at commit 70db9aa, the same as recorded for the partition
at a3fb6cb and for the top at 1c9e784. The two flops of each reset synchronizer that have an
asynchronous clear have no scan twin and stay off the chains.

No chain changes clocks. Chains 0 to 3 pass between the clock branches of two columns three times
(``u_part1`` to ``u_part2``, ``u_part3`` to ``u_part4`` and ``u_part5`` to ``u_part6``), where the
partitions' clock pins lie within the 11.6 ps above. Chain 4 passes between the four branches of the
top's core flops, one beside each column's tap, and chain 5 stays on the fabric tree. Flat timing in
shift mode at commit 70db9aa reads +749.6 ps of setup at SS and +7.5 ps of hold at FF, the latter
inside a partition.

``make`` writes the shift order of each chain for the scan shift check (``make scan-shift``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file under ``build/``
     - contents
   * - ``ekf_partition/scan_chains.txt``
     - chains 0 to 3 of the partition, each with a header line (ports, length, inversion ahead of
       the first flop) and then one flop a line from ``scan_in`` on, with 1 where it inverts
   * - ``ekf_top/scan_chain4.txt``
     - chain 4, one flop a line with its position and ``inverting`` or ``non-inverting``
   * - ``ekf_top/scan_chain5.txt``
     - chain 5, in the same form

The partition's file is written after placement and again after routing, and the top's files are
read back from the final layout, each through the buffers and inverters that repair put on the
chain. At commit 70db9aa the shift check compared 1,027 bits on the partition's four chains and
31,190 bits on all six chains of the top, with none wrong or unknown.


Power
-----

Sign-off takes power at the bench's workload run on the final netlist, at the typical corner
(0.7 V). Each store macro adds 1.5 mW, which is 21 mW in each partition and 168 mW over the 112
macros, and the IR figures are static drops at that power. Every figure below is therefore an
estimate.

=================================  ==========  ================  ====================  =======
level                              power       current per rail  static drop           commit
=================================  ==========  ================  ====================  =======
partition                          29.29 mW    41.8 mA           0.36%                 8c95cee
top, eight partitions included     244.2 mW    349 mA            1.16% VDD, 1.23% VSS  70db9aa
both levels, worst rail                                          1.59%                 70db9aa
=================================  ==========  ================  ====================  =======

The partition's figures are those of its whole sign-off at 8c95cee, which ``make signoff`` met again
at 70db9aa. The top's run takes each partition at those 29.29 mW. The figure for both levels is the
sum of the partition's drop and the top's worst rail (``make ir-split``). Over the bump array above,
349 mA is about 2.8 mA for each VDD bump and 3.3 mA for each VSS bump.


Not signed off
--------------

Both whole sign-offs ended SIGNOFF OPEN at commit 70db9aa (``make signoff`` from an empty build
folder). The misses of checks that ran stand in the project's pending list.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - item
     - state
     - reason
   * - partition mutants
     - 25 of 30 caught against 26
     - The five survivors change no output under any legal input, and the sign-off command's proofs
       left them undecided at their limit of 20 s.
   * - top levels check
     - open
     - It needs a passing whole sign-off of the partition.
   * - top DRC
     - 0 judged markers on 624 of 3,120 windows in each of two draws (the default and ``--seed 2``)
     - The other windows were not checked.
   * - partition DRC
     - 0 judged markers on 65 of 325 windows (8c95cee)
     - The other windows were not checked.
   * - DRC rules that stock blocks break too (16 at the top, 12 in the partition)
     - not judged
     - The deck leaves them out at both levels.
   * - antenna
     - not applicable
     - The kit's technology LEF states no antenna rules.
   * - partitions' clock pins
     - 11.6 ps apart on the sign-off extraction, 5.5 ps on the flow's own
     - The gap between the two extractions is not explained.
   * - timing through the store macros, power and IR
     - estimates
     - The macro has a typical timing view only, and its power is taken as 1.5 mW.
