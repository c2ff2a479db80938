Hand-off views of the top
=========================

The SoC places ``ekf_top`` as one block, so the top now has views of its own beside the partition's.
``make views`` builds both levels' views, and ``make`` builds them as part of the layout. All figures
below come from the routed layouts of the build at commit 98b037b, for which make had no layout
step left to run, and from the scripts of this change.

Views
-----

Each view is written from the routed top (``build/ekf_top``).

==============================================  ===================================  =========
view                                            written by                           time
==============================================  ===================================  =========
``ekf_top_SS.spef`` and the raw abstract        ``flow/ekf_top/abstract.tcl``        10 s
``ekf_top_TT.spef``, ``ekf_top_FF.spef``        ``flow/ekf_top/abstract.tcl``        6 s each
``ekf_top.lef``                                 ``flow/ekf_top/bump_pins.py``        2 s
``ekf_top_SS.lib``, ``_TT``, ``_FF``            ``flow/ekf_top/timing_model.tcl``    45 s each
``ekf_top.func.sdc``, ``ekf_top.shift.sdc``     ``flow/ekf_top/constraints.tcl``     3 s each
==============================================  ===================================  =========

The parasitics are extracted from ``final.odb`` with the kit's ``rcx_patterns.rules``, as at the
final stage, but with couplings so that they can be written: 23,189 nets, 669,805 pieces of metal
and 590,098 couplings.

The abstract is written as the partition's is, with shapes not grown and only those within 3 um of
the edge kept. ``bump_pins.py`` then extends 448 of the 492 signal pin shapes over their own wire and
drops the 470 obstructions under them. It makes VDD and VSS the M9 straps under each 16 um bump pad,
one port for each bump, at the sites of ``scripts/bump_sources.py``: 126 VDD bumps with 498 strap
pieces and 105 VSS bumps with 315. Every one of the 2,490 VDD and 1,575 VSS feed points of the IR
sign-off in ``signoff/ekf_top.toml`` lies on such a piece, and every piece holds feed points. M8 is
obstructed over the whole block and M9 everywhere but on the bump pins (1,106 rectangles). The other
supply metal, the rails at the edges, stands as obstruction. OpenROAD reads the LEF with the kit's
technology LEF as one block of 1030.32 x 290.79 um with 494 pins.

Each timing model is written in a session with only its corner's Liberty, from both levels'
routed netlists linked under ``ekf_top``, the top's SPEF of that corner, and the partition's SPEF of
that corner for each of ``u_part0`` to ``u_part7`` (``read_spef -path``). The constraints are the
functional ones without the driving-cell lines. The writer warned that it leaves out the exceptions
with ``-to``, which end at the synchronizers' first stages inside the block and touch no port.

The mode constraints are written from the routed top with the partition's SS view and the top's SS
parasitics, so each port budget names its reference register (for example
``u_ahb.shadow[760]$_DFFE_PP_/CLK`` for the AHB inputs) and the file no longer sources
``/opt/signoff/sdc.tcl``. The two files differ only in the clock periods, the case analysis and the
scan ports' budgets.

Check of the timing models
--------------------------

``make top-views-check`` times both the models and the flat layout at eight ports with the clocks,
modes, loads and derates of the constraints that the models were written from. Each port has a zero
delay against its own clock edge, so input setup and hold are the period less the slack and the
negated early slack, and clock to output is the arrival at the port. The layout side reads both
netlists and both levels' SPEFs of the corner, and the model side a one-instance wrapper of the
model. A figure passes within 2 ps, since the model comes from the same timer and parasitics, so
only its table interpolation can differ, and 2 ps keeps that under a quarter of the top's hold slack
at FF (+9.4 ps). A missing path, file or unparsed line fails the check. The three corners took
48 s.

The first runs applied the derates to the layout side only and failed at every output by up to
35 ps. The model writes its delay arcs before the derates and its setup and hold arcs with them,
so the SoC is expected to derate the model as the top's constraints derate the partition's. With
the derates on both sides, the outputs agree:

============================  ===============  ===============
SS, layout / model (ps)       derates on       derates on
                              layout only      both sides
============================  ===============  ===============
``res_valid`` late            580.2 / 553.1    580.2 / 580.8
``res_valid`` early           499.5 / 525.7    499.5 / 499.4
``ahb_rdata[0]`` late         729.6 / 694.9    729.6 / 729.6
``res_data[0]`` late          614.3 / 585.8    614.3 / 615.1
============================  ===============  ===============

The check then passed at all three corners, 16 of 16 figures each, the largest difference 0.8 ps
(``res_data[0]`` late at SS)::

    PASS top views SS: 16 of 16 figures within 2 ps
    PASS top views TT: 16 of 16 figures within 2 ps
    PASS top views FF: 16 of 16 figures within 2 ps

==================  ======================  =================  =================  =================
port                figure (ps)             SS layout / model  TT layout / model  FF layout / model
==================  ======================  =================  =================  =================
``meas_data[0]``    setup, late             -83.8 / -83.8      -98.9 / -98.9      -102.5 / -102.5
``meas_data[0]``    hold, early             209.7 / 209.7      186.5 / 186.5      175.4 / 175.4
``meas_data[108]``  setup, late             -89.2 / -89.2      -100.2 / -100.2    -101.8 / -101.8
``meas_data[108]``  hold, early             220.4 / 220.4      193.1 / 193.1      177.8 / 177.8
``ahb_sel``         setup, late             206.6 / 206.6      132.9 / 132.9      93.0 / 93.0
``ahb_sel``         hold, early             42.5 / 42.5        33.3 / 33.3        30.3 / 30.3
``ahb_wdata[0]``    setup, late             260.9 / 260.9      166.0 / 166.0      117.4 / 117.4
``ahb_wdata[0]``    hold, early             54.5 / 54.5        42.2 / 42.2        36.4 / 36.4
``res_valid``       clock to output, late   580.2 / 580.8      427.8 / 428.1      343.1 / 343.5
``res_valid``       clock to output, early  499.5 / 499.4      369.7 / 369.6      297.7 / 297.7
``res_data[0]``     clock to output, late   614.3 / 615.1      446.4 / 446.8      354.4 / 354.6
``res_data[0]``     clock to output, early  514.4 / 514.0      380.9 / 380.9      305.4 / 305.2
``ahb_readyout``    clock to output, late   427.4 / 427.4      293.8 / 293.8      219.4 / 219.4
``ahb_readyout``    clock to output, early  355.4 / 355.2      248.2 / 248.1      188.0 / 187.8
``ahb_rdata[0]``    clock to output, late   729.6 / 729.6      504.6 / 504.9      378.9 / 379.1
``ahb_rdata[0]``    clock to output, early  340.2 / 339.7      240.3 / 240.1      184.3 / 184.0
==================  ======================  =================  =================  =================

The inputs' setup figures at ``meas_data`` are negative because the capture clock reaches the
link registers later than the data. None of the 16 paths at any corner passes through a store
macro, so none of these figures rests on the macro's typical-only view. The check marks such paths,
and the same test marked a path from ``u_part0/u_store.u_bank[0].u_macro/rd_out[29]`` in a separate
session at SS. Arcs of the models that pass through a store macro are estimates.

Wrong corner
------------

The SS model was copied in place of the FF model and checked at FF
(``make top-views-check TOP_MODEL_DIR=... TOP_VIEW_CORNERS=FF``). Every figure failed, and make
ended with status 2::

    meas_data[0]     setup            late      -102.5     -83.8   +18.7  cells  OVER
    ahb_sel          hold             early       30.3      42.5   +12.1  cells  OVER
    res_valid        clock_to_output  late       343.1     580.8  +237.7  cells  OVER
    ahb_rdata[0]     clock_to_output  late       378.9     729.6  +350.8  cells  OVER
    FAIL top views FF: 0 of 16 figures within 2 ps

The FF model checked at TT failed in 15 of 16 figures. Only ``meas_data[108]`` setup stayed within
2 ps (-1.6 ps), where the two corners lie close. A corner name without a model also fails, with no
figures written.

Not checked
-----------

- the abstract in a router or against the GDS, and the signal pins' access from outside;
- the written SDC files in a sign-off run, and the shift mode's timing, which has no model;
- the model at any port but the eight above, the scan, reset and test ports among them;
- the models against the sign-off extraction. They rest on the flow's extraction, which puts the
  partitions' clock pins 5.5 ps apart against 11.6 ps at sign-off (``extraction_gap.rst``).

Both levels and all views were then built again from the scripts as committed, after a pass over
the constraints that changed only comments. The final DEFs and netlists, the partition's LEF and its
SS and FF Liberty came out byte for byte the same, and the check passed again at all three corners
with the same figures.
