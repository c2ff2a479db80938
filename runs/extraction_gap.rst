Extraction of the top's clock trunk
===================================

The partitions' clock pins of the top are 11.6 ps apart on sign-off's extraction and 5.5 ps apart on
the flow's own. This record traces the difference on the layout of the working build, whose layout
scripts are those of commit 70db9aa. Sign-off's extraction is that of a run limited to parasitics
(``signoff run signoff/ekf_top.toml --only parasitics``) on the build's final DEF, and the flow's is
a session that extracts ``final.odb`` as the final stage does and writes the result as SPEF. Arrivals
are late arrivals at SS with the 5% derate, from the ``core_clk`` port. Both files reproduce the
recorded figures: the flat clock check reads 250.7 to 262.3 ps on sign-off's files, and the flow's
final report reads 246.2 to 251.7 ps.

Finding
-------

Both extractions count the same metal. They read the same cuts on every trunk net, at the same
resistance for each cut (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 and V7 8.2 ohm). The flow's
cut layers take these values from the platform's ``setRC.tcl``, and sign-off sets them before it
extracts. Total resistance agrees within 10 ohm on each net and total capacitance within 10%, and
both timers count coupling as ground. With the cut resistances set to zero the flow's extraction
loses 150 ohm on ``core_clk_trunk_west_out`` (ten cuts) and 242 ohm on ``core_clk_root_out``, and
the pins arrive 5 to 6 ps earlier, so the flow does count the vias.

The nets differ in where the capacitance sits. Sign-off's extractor makes each straight trunk wire
on M6 (about 130 um) one resistor of 1,520 to 1,550 ohm, splits its ground capacitance between the
two ends, and puts all of its coupling on the far end. The flow's extraction spreads the coupling
along the wire. Coupling at the far end of such a resistor costs R times Cc/2 more than spread
coupling. Five of the nine long wires carry 3.0 to 4.2 fF of coupling, and their excess delays add
up to 5.6, 8.4, 5.2 and 2.6 ps on the paths to columns 0 to 3. The path to column 1 passes three
of them, and the path to column 3 only one. By Elmore's estimate that adds 5.8 ps to the spread,
which accounts for the difference between 5.5 and 11.6 ps.

=================================  =============  ================  =================  ====================  ==============
net (long wire)                    cuts           R, flow / so      C, flow / so       far-end coupling, so  delay, flow / so
=================================  =============  ================  =================  ====================  ==============
``core_clk_root_out`` (west arm)   3 x V1-V5, 2   3,331 / 3,341     29.5 / 28.1 + 3.1  3.05 fF on 1,544 ohm  16.8 / 19.2 ps
                                   x V6
``core_clk_root_out`` (east arm)   as above       as above          as above           0.02 fF on 1,522 ohm  15.4 / 16.0 ps
``core_clk_trunk_west_out``        2 x V1-V5      1,707 / 1,712     15.6 / 11.4 + 4.2  4.22 fF on 1,548 ohm  14.3 / 16.9 ps
``core_clk_trunk_east_out``        2 x V1-V5      1,678 / 1,683     15.1 / 10.4 + 3.4  3.38 fF on 1,522 ohm  13.8 / 14.9 ps
``core_clk_west_out`` (column 0)   3 x V1-V5, 2   3,332 / 3,342     29.4 / 23.6 + 3.7  0.05 fF on 1,548 ohm  16.0 / 14.9 ps
                                   x V6
``core_clk_west_out`` (column 1)   as above       as above          as above           3.65 fF on 1,522 ohm  15.7 / 16.9 ps
``core_clk_east_out`` (column 2)   3 x V1-V5, 1   3,329 / 3,337     29.3 / 24.7 + 3.4  3.38 fF on 1,548 ohm  16.2 / 17.4 ps
                                   x V5
``core_clk_east_out`` (column 3)   as above       as above          as above           0.00 fF on 1,522 ohm  14.9 / 14.4 ps
=================================  =============  ================  =================  ====================  ==============

Resistance is in ohm and capacitance in fF, the sign-off figure given as ground plus coupling. The
delay of a net runs from its driver's output to the input of the buffer behind it, timed on the top
with the partitions' Liberty views. The port net ``core_clk`` (2,126 / 2,132 ohm, 0.14 fF of
coupling at its far end) and the tap nets to the partition pins differ by under 2 ps and 0.1 ps.

Two checks isolate the cause. The sign-off file with the coupling of the six trunk nets moved half
to each end of its long resistor, everything else unchanged, reads the pins 6.1 ps apart. The flat
clock check on the flow's top file with sign-off's partition file reads 5.5 ps, so the partition
pin's load plays no part (the partition's clock net is 0.26 fF and 107 ohm in the flow's file, 0.23
fF and 109 ohm in sign-off's). The earlier OpenROAD extraction of ``clock_trunk.rst`` reproduced
sign-off because it ran the same extractor. Its via resistances match the flow's.

============================================  =================  ===================  ========================
figure                                        flow extraction    sign-off extraction  sign-off, coupling split
============================================  =================  ===================  ========================
partition pins, top on the partition's views  246.2 to 251.7 ps  250.5 to 262.1 ps    249.2 to 255.3 ps
pins spread, top on the partition's views     5.5 ps             11.7 ps              6.1 ps
pins, flat check (sign-off's partition file)  246.5 to 251.9 ps  250.7 to 262.3 ps    not run
pins spread, flat check                       5.5 ps             11.6 ps              not run
setup at SS, top on the partition's views     +169.2 ps          +170.1 ps            +173.3 ps
hold at FF, top on the partition's views      +11.2 ps           +10.6 ps             +10.0 ps
============================================  =================  ===================  ========================

Decision
--------

The flow is not changed. Its extraction leaves out nothing that sign-off counts, and sign-off's
larger spread comes from its own representation of long wires, not from missing resistance or
capacitance. No setting of the flow's extraction moves the coupling to the end of a wire. An
extraction with ``-max_res 5000``, which made every trunk wire one resistor, read the pins 250.7 to
256.1 ps (5.4 ps apart), later but no wider. The clock step times the trunk on placement estimates
and keeps it untouched afterwards, so a different final extraction would move no cell. The 20 ps
limit is judged on sign-off's figure, which leaves 8.4 ps of margin. A wider trunk spacing on the
western pair would narrow sign-off's reading. That would be a layout change, and it was not tried.

Not checked
-----------

- Only the SS files were compared. Sign-off's FF and TT files are copies of the SS file.
- No field solver was run, so it is not known which of the two readings is closer to the silicon.
- The split of the coupling was tried only in a copy of sign-off's file, not in a flat check.
