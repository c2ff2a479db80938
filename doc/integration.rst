Quinault-EKF integration notes
==============================

Quinault-EKF is delivered as the top level ``ekf_top`` with eight copies of the hardened partition
``ekf_partition`` inside it. The SoC places ``ekf_top`` as one block between the flow and disparity
engine (west) and object fusion (east), and drives its register interface from the fabric. Ports,
registers and reset behaviour are defined in the Quinault-EKF interface. This page covers what the
SoC must provide and what it receives.


Views
-----

``make`` builds every view from the checkout. The partition's views are written from its routed
database, each timing view in a session with only its own corner loaded and from constraints
without the driving-cell lines, so that a driver is not counted twice at the top.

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
       ``ekf_partition/ekf_partition_FF.spef``, ``ekf_partition/ekf_partition.sdc``
   * - top GDS, merged with the partition's
     - ``ekf_top/final.gds``
   * - top netlist
     - ``ekf_top/final.v``
   * - top constraints
     - ``constraints/ekf_top.func.sdc`` and ``constraints/ekf_top.shift.sdc`` (committed)
   * - bank map
     - the Quinault-EKF bank map (``doc/bank_map.rst``)

The abstract's signal pins are on M5 and are extended over the partition's own wire next to them.
It obstructs V4 over the whole partition, because the partition drops its own V4 cut onto each pin
just inside the edge, and a via of the top's router beside it breaks the cut spacing.

No netlist, DEF or GDS of either level contains the withdrawn ``fakeram_256x128``, which
``make withdrawn-macro`` checks. The store macro ``fakeram_256x64`` has a typical timing view only,
so every timing figure through it is an estimate.


Placement in the SoC
--------------------

The block is a rectangle of 1,030.3 x 290.8 um at the last layout. The plan's 966 x 276 um grew
because the partition outline was sized again from the synthesized area, to 248.1 x 125.3 um, so
that the routed partition keeps 53% utilization. Measurement pins are on the west edge, result
pins on the east edge, and the AHB, clock, reset and test pins on the north edge above the middle
channel. The scan pins of chains 0 to 3 stand at the west and east ends of the spine. Top signals
use M1 to M7, and M8 and M9 carry the supply mesh.

The SoC feeds the mesh at its bump sites, one per rail every 50 um in each direction, on the M9
straps under a 16 um pad. The M9 straps are 1 um wide, and those of each net stand every 5 um, so
the bump array must keep to the offsets below, which put each pad over straps of its own net. The sign-off IR figures are
taken with exactly these bumps.

======  =====================  =====================  =========
rail    first bump (x, y, um)  pitch (x, y, um)       bumps
======  =====================  =====================  =========
VDD     9, 17                  50, 50                 126
VSS     19, 42                 50, 50                 105
======  =====================  =====================  =========


Clocks and resets
-----------------

``core_clk`` runs at 800 MHz and ``fabric_clk`` at 400 MHz, asynchronous to each other. The insertion
delay from the ``core_clk`` pin to every flop and SRAM clock pin is at most 600 ps at the slow corner
with the 5% derate, and the skew across the hierarchy at most 100 ps, the same figures as the stereo
matcher and the flow engine beside the block. The SoC's clock tree should therefore treat the
``core_clk`` pin as a sink with 600 ps of internal latency.

Both resets are active low and may be asserted asynchronously. Each must be held low for at least
two cycles of its own clock. A reset of one domain leaves the other running.


Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget (ns)
     - note
   * - ``meas_*``
     - 0.56 in and out
     - the flow and disparity engine abuts the west edge
   * - ``res_*``
     - 0.625 in and out
     - fusion sits across a channel
   * - ``ahb_*``
     - 1.0 in and out
     - on ``fabric_clk``
   * - ``scan_*``
     - set in the top's constraints
     - shift at 100 MHz on both clocks

Budgets count from the mean clock arrival at the block's port registers.


Test
----

The block has six scan chains. Chains 0 to 3 each run through the matching chain of all eight
partitions in order, chain 4 holds the top's core flops and chain 5 its fabric flops. Shift mode
holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at 100 MHz. The scan flops of ASAP7
have only an inverted output, so a chain inverts its data wherever the stitching uses that output.
The chain order of each level is written by the layout flow for the scan shift simulation
(``make scan-shift``).


Power
-----

Static IR drop is held to 3% of the supply in all, shared as 1.0% inside a partition and 2.0% in
the top grid. Each store macro is taken at 1.5 mW with all macros active, so every IR figure is an
estimate.
