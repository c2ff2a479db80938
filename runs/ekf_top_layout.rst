Layout of the top
=================

The top was taken from the synthesis target's netlist (``make build/synth/ekf_top/ekf_top.v``, 14,460
cells with 3,847 registers) through placement, clock tree, global and detailed routing, fill and the
GDS merge, against the partition's routed views, database and GDS of commit b5f4146. Every stage ran
on four threads, and both corners were loaded from the clock tree on. The figures below are those of
the scripts as committed at 1b66df5.

Clock tree
----------

The core clock enters above the middle channel and runs straight down to the root of an H-tree in
the free rows below the register band. One repeater halfway and one half-tree buffer on each side
bring it to a tap under each column, 1.5 column pitches of wire from the root for every tap. The
partitions' clock pins hang straight on the taps. The top flops hang on a second buffer beside the
nearest tap, whose tree is built by the tree builder. Delay buffers and the size of that buffer then
bring the mean arrival at each column's flops to its partitions' pins plus their internal latency,
the mean late arrival at the clock sinks of the routed partition driven by the tap's cell (179.4 ps).
The fabric clock has its own tree. Arrivals are late arrivals at SS with the derates of the
constraints.

==========================  ==============  ========  =================  ===============  ==============
Stage                       Partition pins  Spread    Top core flops     Partition flops  Fabric flops
                            (ps)            (ps)      (ps, mean)         (mean, ps)       (ps)
==========================  ==============  ========  =================  ===============  ==============
clock tree, placement RC    298.3 to 303.7  5.4       481.7 to 502.2     480.4            260.8 to 265.5
                                                      (490.4)
global route                264.5 to 268.1  3.6       458.7 to 483.9     445.6            255.9 to 263.6
                                                      (471.2)
final, extracted            230.6 to 235.2  4.6       410.2 to 433.4     412.7            228.8 to 236.6
                                                      (422.2)
flat, both levels routed    239.4 to 249.7  10.3      419.8 to 449.3     423.6
==========================  ==============  ========  =================  ===============  ==============

The flat row comes from the project's clock insertion check on the sign-off extraction of the top and
the partition's own netlist and parasitics. It passes every limit of the split: pins under 310 ps and
within 20 ps of each other, top flops within 30 ps of the partitions' mean (25.6 ps) and under 570 ps,
449.3 ps of insertion and 46.8 ps of skew over 69,952 clock pins. The flat check counts a partition's
pin at the first cell inside it, about 10 ps past the pin itself. At global route the latest top flop
was 8.3 ps past the window of that stage's estimate, which the routed wires closed.

Stages
------

Slacks are in ps, setup at SS and FF and hold at SS and FF. The total negative slack was 0 at every
stage. Cells leave out the partitions, taps and fill. Placement is timed with ideal clocks.

=========================  ======  ======  =================  =================  ========  =====
Stage                      Time    Cells   Setup (SS, FF)     Hold (SS, FF)      Overflow  DRC
=========================  ======  ======  =================  =================  ========  =====
placement                  17 s    21,128  +128.3, +391.8     +41.1, +18.7
clock tree and repair      33 s    20,604  +126.8, +378.6     +18.7, +6.4
global route and repair    20 s    21,707  +166.0, +370.4     +32.8, +10.9       0
detailed route and repair  142 s   21,707  +184.5, +384.2     +33.7, +10.7                 92
final, extracted           13 s    21,707  +183.7, +384.0     +33.8, +10.7                 92
=========================  ======  ======  =================  =================  ========  =====

The first global routes overflowed on 21,065 gcell edges, and the congestion rounds cleared them
all. The tightest spot, in the spine at (411.5, 131.1) um, was at 114% of what detailed routing can
fill. The antenna check found no violation after global and after detailed routing, since the kit's
technology LEF states no antenna rules, so no repair was made. The GDS merge took 81 s.

Sign-off's slack and electrical checks were run on the final DEF (``--only slack,electrical``) with a
copy of the configuration whose partition entry names the SS view as its typical view too, because the
configuration has no typical view of the partition. Both passed, with a worst setup slack of +189.6 ps
(``meas_valid`` to ``u_meas_input.u_link.spare_data[44]`` at SS) and a worst hold slack of +7.3 ps
(``scan_in[4]`` to the first flop of chain 4 at FF). The typical-corner items of that run rest on the
stand-in view.

Partition latency
-----------------

The top flops were first balanced to the clock tree path of the partition's timing view, 142 ps at
the pin's slew and 149 ps with the late derate. Flat timing then failed the split::

    FAIL clock top_to_partition_mean: 45.7 ps (limit 30 ps) (partition mean 424.4 ps, top 378.6 to 417.2 ps)

The routed partition, timed alone with the tap's cell driving its clock pin, has its clock sinks 163.9
to 193.2 ps after the pin, 179.4 ps on average, so the view's figure is 30 ps short of the mean. The
top now takes the measured mean. Trimming each column with its flop buffer's size also narrowed the
spread of the top flops from 36 to 23 ps.

Trunk resistance
----------------

The findings on the trunk, the noise cures and the scan pins were made before the partition's routed
views existed, on a copy of its placed view whose clock pin had the load of a buffer and whose arcs
carried 220 ps of internal latency. The first trunk had plain wires, and the taps came 346 ps late and
the pins up to 352 ps, against 310 ps. The clock reached the root 151 ps after the port, and each 126 um
leg cost 17 to 20 ps of wire besides its buffer. Inverters of the same drive in place of the buffers
made it worse (taps at 384 ps), since their larger input loaded each leg. Double width and spacing on
the pin's wire and the trunk brought the root to 128 ps and the pins to 297.6 to 302.5 ps. These were
estimates from the rule as written; the router later drew the doubled width at the default width
and spacing, so no routed layout had it, and from commit bd7076c the rule keeps the default width
and doubles only the spacing (``clock_trunk.rst``).

Noise cures
-----------

Repair on the first global routes inserted 8,750 buffers in 7,543 nets and resized 5,226 cells::

    [INFO RSZ-9972] Found 7113 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 8750 buffers in 7543 nets.

No slew, load or timing limit asked for them, and setup had met before the repair. With noise cures
off from placement on, the same step inserted 120 buffers, and the top came to 19,607 cells at global
route in place of 28,247.

Scan pins of chains 0 to 3
--------------------------

Chains 0 to 3 enter ``u_part0`` and leave ``u_part7`` with no top flop between the port and the
partition. With their pins on the north edge, the wire from ``scan_in[0]`` to ``u_part0`` took eight
buffers and 321 ps, and the path missed setup by 114 ps at SS after the tree. The ``scan_out[0..3]``
ports missed by up to 19 ps. Their pins now stand at the west and east ends of the spine beside the
measurement and result pins, and both paths meet.

Port buffers
------------

The electrical check first failed with ``17 ports meet logic with no buffer or pad between``
(``ahb_addr[10]`` and 16 more). Placement now puts a buffer on every port that switches, 136 inputs
and 298 outputs, and the check passes.

Router violations at the partition pins
---------------------------------------

Detailed routing leaves 92 violations (88 metal spacing and 4 end-of-line keep-out, on M5 and M6) at
the partitions' pin edges, 15 at each lower partition and 8 at each upper one, at the same places in
every column. The partition's abstract merges its own wires near the pins into wide obstructions that
touch or cover the pins, for example an M5 obstruction from x = 37.392 to 51.048 um along the pin
edge, over ``meas_data[103]`` and its neighbours. An abstract written from the same routed partition
with ``-bloat_factor 0 -edge_detail 3`` keeps the exact shapes near the edge. With it the top routed
with 0 violations, met setup and hold at both corners (+140.5 ps and +14.3 ps), and kept its clock
within the split (pins 230.5 to 237.0 ps, top flops 409.5 to 437.5 ps).

Not run or open
---------------

- The 92 router violations stand until the partition's abstract is written with exact edge shapes,
  so the top's routing check and DRC would fail now.
- The configuration of the top has no typical view of the partition, so its slack and electrical
  checks do not run unchanged. Its power and clock checks need that view too.
- DRC, LVS, IR and the rest of the top's sign-off were not run. The merged GDS has not been checked
  beyond its cells: the partition's layout takes the place of its abstract, the store macro stays a
  black box, and no cell other than the store macro is empty.
- The top flops lie 25.6 ps from the partitions' mean in flat timing, 4.4 ps inside the limit.
- The scan order of chains 4 and 5 is read back from the final database into ``scan_chain4.txt`` and
  ``scan_chain5.txt`` (2,918 and 925 flops, every flop inverting). The shift simulation itself was
  not run here.

Refresh at commit 1c9e784
-------------------------

Both levels were rebuilt by ``make layout`` after the AHB slave and the intake changed, the top on
four threads and the partition on six. The top's netlist has 14,474 cells with 3,846 registers. The
partition's views changed in two ways: the abstract keeps the exact shapes within 3 um of its edge
(``-bloat_factor 0 -edge_detail 3``), and the timing models now carry the partition's wire delays,
which the earlier ones left out (clock to ``res_valid`` 317 ps at SS in place of 222 ps). The mean
clock latency inside the routed partition is now 187.0 ps (169.2 to 203.6 ps over 8,379 sinks), and
the top flops are balanced to it.

With the exact edges, detailed routing converged to 0 violations, and the final DRC check found none.
The top's setup slack at SS fell by 86 ps. Its worst path now runs from ``res_ready`` to
``u_res_output.main_data[180]`` inside the top, which synthesis also names as its latest path. The
cause of the drop was not traced further.

=======================================  =================  =================
Final, extracted                         1b66df5            1c9e784
=======================================  =================  =================
cells (partitions, taps, fill aside)     21,707             20,703
setup (SS, FF, ps)                       +183.7, +384.0     +97.5, +337.6
hold (SS, FF, ps)                        +33.8, +10.7       +38.8, +10.5
global route overflow                    0                  0
router violations                        92                 0
partition pins (ps)                      230.6 to 235.2     235.6 to 242.4
top core flops (ps)                      410.2 to 433.4     416.4 to 450.5
partition flops, mean (ps)               412.7              426.3
fabric flops (ps)                        228.8 to 236.6     247.4 to 256.5
=======================================  =================  =================

Stages of the new run, slacks in ps (placement with ideal clocks, in the functional mode at SS):

=========================  ======  =================  =================  ========  =====
Stage                      Cells   Setup (SS, FF)     Hold (SS, FF)      Overflow  DRC
=========================  ======  =================  =================  ========  =====
placement                  20,854  +109.8
clock tree and repair              +122.5, +352.1     +33.2, +10.3
global route and repair    20,703  +85.3, +335.8      +35.8, +13.1       0
detailed route and repair  20,703  +97.8, +337.5      +38.9, +10.0                 0
final, extracted           20,703  +97.5, +337.6      +38.8, +10.5                 0
=========================  ======  =================  =================  ========  =====

The first global routes overflowed on 20,789 gcell edges, and the congestion rounds cleared them all.
The total negative slack was 0 at every stage, and the antenna check found nothing. The clock budget
of the final stage, as the flow prints it::

    partition pins       235.6 to  242.4, spread   6.8 (limits 310, 20)
    partition flops      426.3 mean (pins plus 187.0 inside)
    top core flops       416.4 to  450.5, mean  433.8, 2920 flops (limits 570, 396.3 to 456.3)
    top fabric flops     247.4 to  256.5, mean  253.2, 926 flops

The latest top flop is 5.8 ps inside the window of 30 ps around the partitions' mean. Chain 4 traces
2,918 flops and chain 5 traces 924, one fewer than before.

Sign-off's placement, electrical and slack checks passed on the final DEF with the partition's SS, FF
and TT views (``--only slack,electrical,routing,placement``). Slack was timed on the views, not flat.

=======  ================  ================  ================
Mode     SS (setup, hold)  FF (setup, hold)  TT (setup, hold)
=======  ================  ================  ================
func     +90.3, +38.3      +336.7, +11.0     +251.8, +24.3
shift    +769.5, +38.3     +1019.6, +11.0    +933.0, +24.3
=======  ================  ================  ================

The worst hold path is ``scan_in[2]`` into ``u_part0`` at FF.

Not run or open
---------------

- The routing check of that sign-off run had not finished when the run was stopped, so the 0 router
  violations rest on the router's own final check.
- The flat clock check was not run again. The latest top flop lies 24.2 ps from the partitions' mean in the
  flow's own budget, against 25.6 ps in the last flat check.
- DRC, LVS, IR and the rest of the top's sign-off were not run, and the merged GDS was not checked
  beyond its cells.
