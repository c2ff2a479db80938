Layout and sign-off of the partition
====================================

The partition was taken from its synthesized netlist (27,192 cells) through placement, scan
stitching, clock tree, global and detailed routing, fill, the GDS merge and its hand-off views, and
then through one whole sign-off run. Each stage ran on eight threads, and the clock tree and routing
stages loaded the SS and FF corners together. The figures are those of the scripts at commit 676b035.

Stages
------

Slacks are in ps. Placement is timed with ideal clocks at SS, every later stage with the built tree.
The total negative slack was 0 at every stage but the first global routes (-83 ps over two
endpoints). Cells leave out taps, fill and the 14 macros, and utilization counts cells, taps and
macros over the core.

===========================  ======  ======  ===========  ==============  ===============  ========  =====
Stage                        Time    Cells   Utilization  Setup (SS, FF)  Hold (SS, FF)    Overflow  DRC
===========================  ======  ======  ===========  ==============  ===============  ========  =====
placement and scan           25 s    31,362  54.1%        +12.9
clock tree and repair        22 s    34,194  55.7%        +58.9, +297.2   +12.9, +10.0
global route, before repair                               -39.2, +303.8                    0
global route and repair                                   +32.4, +297.4   +25.0, +6.3      0
detailed route, extracted    43 s    35,416  56.0%        +40.1, +311.2   +18.8, +6.8                0
===========================  ======  ======  ===========  ==============  ===============  ========  =====

The first global routes overflowed on 4,050 gcell edges, and the congestion rounds cleared them all.
The antenna check found nothing after global and after detailed routing, because the kit's technology
LEF states no antenna rules. The views took 11 s (SS) and 8 s (FF), and the GDS merge 75 s. The four
scan chains hold 2,092, 2,091, 2,091 and 2,091 flops, and every flop inverts, since SDFH has only QN.

Clock tree
----------

Arrivals are the latest at SS with the derates of the constraints, from the partition's clock pin.

==========================  ================  ================  ==========  ======
Stage                       Flops (ps)        Macros (ps)       Insertion   Spread
==========================  ================  ================  ==========  ======
clock tree, placement RC    211.3 to 233.2    215.0 to 233.5    233.5       22.1
final, extracted            201.3 to 230.5    199.5 to 212.9    230.5       30.9
==========================  ================  ================  ==========  ======

The tree is built of SLVT BUFx12f with a BUFx16f root, clock wires estimated on M5, and a skew limit
of 30 ps. The store macros stay on their clock gate while the tree is built. Two other ways were
tried on the same placement, with their figures at the clock tree stage before repair:

=======================================================  ==============  ==============
Tree                                                     Flops (ps)      Macros (ps)
=======================================================  ==============  ==============
LVT, macros on their gate                                236.0 to 265.6  251.4 to 265.9
LVT, macros taken off and hung back behind the gate      237.3 to 279.2  310.1 to 318.7
SLVT, macros on their gate (kept)                        208.6 to 229.0  213.0 to 225.4
=======================================================  ==============  ==============

Taking the macros off the tree and hanging them back is the usual cure where the tree builder clocks
SRAMs early. Here the macros sit behind one clock gate that spans the whole store, so their own tree
behind the gate took 170 ps, and the gate had to be moved to the root buffer's output, which slowed
the flops too. With the macros left on, the gated branch is balanced with the other 127 gates.

Router violations at the macro rows
-----------------------------------

The first detailed route ended with ten violations that the router could not clear::

    violation type: Metal Spacing
        srcs: net:_08430_ inst:u_store.u_bank\[0\].u_macro
        bbox = (38.9440, 78.9600) - (38.9680, 79.0080) on Layer M4
    [WARNING DRT-9910] 10 violations are left after 7 rounds; this layout does not close.

All ten lay on the line where the two macro rows met. Each upper macro's ``rd_out[0]`` pin stands
0.048 um above its lower edge, so its M4 access wire came within spacing of the lower macro's
obstruction. The rows now stand 1 um apart, and the next route had no violation.

Sign-off
--------

The first whole run (``signoff run signoff/ekf_partition.toml -j 8``, 57 minutes) ended::

    FAIL  electrical   12 of 13 items passed, 347 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: frame_go, param_valid, scan_in[0]
    ERROR rtl          0 of 1 items passed, 737 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/ekf_fma.sv:30: ERROR: syntax error, unexpected TOK_ID
    FAIL  mutants      1 of 2 items passed, 2982 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ekf_partition: run once with --record, and commit it
    SIGNOFF FAIL ekf_partition (not signed off): 24 passed; failed: mutants, rtl, electrical, record

Most inputs had a buffer from hold repair, but these three went straight into their flops, so the
placement stage now buffers every switching port. That cost 36 ps of routed setup slack at SS and
no router violation. The second whole run, with ``--record`` (56 minutes), ended::

    PASS  electrical   13 of 13 items passed, 713 s
    ERROR rtl          0 of 1 items passed, 391 s
    FAIL  mutants      1 of 2 items passed, 3326 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ekf_partition (not signed off): 25 passed; failed: mutants, rtl

==============================  =========  ==========
Figure                          First run  Second run
==============================  =========  ==========
setup slack (ps)                85.4       50.0
hold slack (ps)                 8.2        6.9
clock latency (ps)              189.3      198.2
clock skew (ps)                 25.8       28.1
port skew (ps)                  10.7       15.7
clock slew (ps)                 23.5       29.0
IR drop (%)                     0.48       0.35
power (mW)                      29.3       29.3
wire length (um)                419,830    435,150
placed cells                    34,773     35,416
utilization (%)                 55.7       56.0
router and DRC violations       0, 0       0, 0
ports without a buffer          3          0
==============================  =========  ==========

Placement, routing, macros, grid, ir, power, drc, lvs, slack, corners, clocks, sdc, equivalence,
gatesim and the bench passed in both runs. The rtl and mutants items concern the RTL and the bench,
not the layout, and stay open. The DRC deck ran on 65 of the die's 325 windows, and the markers in
the 12 rules that stock blocks also break (41,843 in the second run) were not judged. The IR figures
rest on the 1.5 mW a macro of the specification, and every timing figure that touches the macros
rests on their typical view, so both are estimates. The final utilization of 56.0% lies above the
53% (plus or minus 2%) of the floorplan, after 17% of cell area was added by scan, the tree, port
buffers and repair. Hold at FF keeps 6.9 ps of the 10 ps margin that repair aimed for.

Placement checks
----------------

The placement stage stops on a macro that is not fixed, overlaps another, lies outside the core or
off the manufacturing grid, and on a supply pin that is not on VDD or VSS. Each was seen to fail once,
on copies of the power grid database with one macro moved onto its neighbour, one moved to x = 0,
the manufacturing grid set to 5 nm, and one cell's VDD pin left open with the global connections
cleared::

    macro check: u_store.u_bank\[1\].u_macro overlaps u_store.u_bank\[0\].u_macro
    macro check: u_store.u_bank\[0\].u_macro reaches outside the core
    macro check: u_store.u_bank\[0\].u_macro at (38968 36960) is off the manufacturing grid of 5
    supply check: _28190_/VDD is on no net, not VDD

With ASAP7's 1 nm grid at 1000 database units a micron, the grid check can only fail where the units
or the grid change.

Refresh at commit 1c9e784
-------------------------

The partition was rebuilt by ``make layout`` after the intake was changed to hold each entry in a
register of its own, on six threads per stage. Synthesis gave 27,206 cells with 8,365 registers. The
new netlist differs from the last one only in register names (``u_intake.entries[3][71]`` is now
``u_intake.g_entry[3].value[71]``), and the layout came out the same to the last figure of every log:
31,362 placed cells, +12.9 ps setup at placement, 0 global route overflow, 0 router violations,
435,150 um of wire, and the same clock tree (insertion 230.5 ps, spread 30.9 ps).

======================  ===================  ===================
Routed, extracted       676b035              1c9e784
======================  ===================  ===================
setup (SS, FF, ps)      +40.1, +311.2        +40.1, +311.2
hold (SS, FF, ps)       +18.8, +6.8          +18.8, +6.8
clock at SS, flops      201.3 to 230.5 ps    201.3 to 230.5 ps
clock at SS, macros     199.5 to 212.9 ps    199.5 to 212.9 ps
======================  ===================  ===================

Two things changed in the hand-off views. The abstract is written with ``-bloat_factor 0 -edge_detail
3``, which keeps the exact shapes within 3 um of the edge in place of the wide M5 and M6 obstructions
that covered the pins. A typical view (``ekf_partition_TT.lib`` and its SPEF) is written like the SS
and FF ones, in a session with only the kit's TT libraries loaded.

The timing models had held no wire delay. The layout tool hands an extraction to the timer only when
the SPEF is read back, and the views script wrote the model straight after extracting::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction

The script now writes the SPEF, reads it back, and then writes the model. The arcs grew as follows
(first table entry of each, SS):

===============================================  ===========  ==========
Arc                                              No wires     With wires
===============================================  ===========  ==========
core_clk to res_valid, rise (ps)                 222.3        317.1
meas_valid setup constraint, rise (ps)           92.1         141.9
max clock tree path, rise (ps)                   140.5        189.5
===============================================  ===========  ==========

The clock tree path with wires lies close to the 187.0 ps mean that the top now measures on the routed
partition, where the model without wires had been 30 ps short of it. The routed partition was not
signed off again, and its rtl check was not run after the refresh.

Third whole run, resized outline (commit 8c95cee)
-------------------------------------------------

The partition was laid out again on its resized core (``runs/outline_and_grid.rst``) with 0.24 um
pins, and signed off whole with ``--record`` (``signoff run signoff/ekf_partition.toml -j 8
--record``, 74 minutes beside the top's layout runs). It ended::

    PASS  routing      6 of 6 items passed, 3429 s
    PASS  drc          3 of 3 items passed, 4025 s
    PASS  gatesim      24 of 24 items passed, 4132 s
    OPEN  mutants      1 of 2 items passed, 4294 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed, 4388 s
    SIGNOFF OPEN ekf_partition (not signed off): 26 passed; open: mutants

==============================  ============  ============
Figure                          676b035       8c95cee
==============================  ============  ============
setup slack at SS (ps)          50.0          53.4
hold slack at FF (ps)           6.9           7.6
clock latency (ps)              198.2         195.9
clock skew (ps)                 28.1          26.7
IR drop (%)                     0.35          0.36
power (mW)                      29.3          29.3
wire length (um)                435,150       414,160
placed cells                    35,416        34,743
utilization (%)                 56.0          52.8
core area (um2)                 28,691        30,284
line / branch coverage (%)      99.79, 99.85  99.79, 99.85
mutants (all, control)          24, 19        25, 19
==============================  ============  ============

Every check but mutants passed, and the mutants miss stands in ``signoff/pending`` with the reasons
of its five survivors (``tb/README.rst``). The DRC deck ran on 65 of the 325 windows, and 44,657
markers in the 12 rules that stock blocks also break were not judged. The figures that touch the
macros rest on their typical view and 1.5 mW each, so timing through them, power and IR are
estimates.
