Spacing of the top's clock trunk
================================

The first whole sign-off that passed DRC at the top (commit 3977ec2, layout of 48f6817) left the
partitions' clock pins 17.7 ps apart on the sign-off extraction, against a limit of 20 ps, where the
flow's own extraction had read 8.7 ps. This record traces the difference and the change of commit
bd7076c. Arrivals are late arrivals at SS with the 5% derate, from the ``core_clk`` port.

Finding
-------

The flat clock check (``make clock-insertion``) on the sign-off extraction of 48f6817 read::

    PASS clock port_to_partition: 267.3 ps (limit 310 ps) at u_part2
    PASS clock partition_pins: 17.7 ps (limit 20 ps) between u_part7 and u_part2

The four western partitions came late, the eastern ones early. The trunk carried the non-default
rule ``clock_trunk`` of double width and double spacing on M5 to M7. The router's log of that
layout said that it keeps the least width on M5 to M7 under any wider rule and writes such wire as
taper, without the rule's spacing: 1,194.6 um of six trunk nets were drawn at the default width and
the default spacing. On each side of the root two trunk wires run side by side for about 130 um (the
half-tree wire and the wire on to the outer column). The sign-off extraction lumps each such wire,
and it gave the western pair (``core_clk_trunk_west_out`` beside ``core_clk_west_out``) 5.5 fF of
coupling, against about 3 fF for the eastern pair, whose wires lie further apart.

To see whether the coupling alone explains the spread, the extraction was repeated outside the
committed scripts in OpenROAD, from the final DEF with the via resistances that the sign-off
command uses. On the layout of 48f6817 it reproduced the sign-off figure exactly (17.7 ps, pins at
249.4 to 267.1 ps). On a layout with the trunk's spacing kept it read 11.7 ps (pins at 250.5 to
262.1 ps).

Change
------

Commit bd7076c gives ``clock_trunk`` the default width (M5 0.024 um, M6 and M7 0.032 um) and double
spacing (``flow/ekf_top/cts.tcl``). The router now draws the rule as written: 19 um of trunk wire
remain taper, at the pins of the trunk cells. The doubled width had been chosen earlier to halve
the trunk's resistance (``ekf_top_layout.rst``, trunk resistance), but it was never drawn, so no
figure of the routed layouts rested on it.

Figures
-------

==========================================  ===================  ===================
figure                                      48f6817              bd7076c
==========================================  ===================  ===================
trunk wire drawn as taper                   1,194.6 um           19 um
pins spread, flow extraction                8.7 ps               5.5 ps
pins, sign-off extraction (flat check)      249.4 to 267.1 ps    250.7 to 262.3 ps
pins spread, sign-off extraction            17.7 ps              11.6 ps
port to partition pins, flat                267.3 ps             262.3 ps
insertion / skew across the hierarchy       485.0 / 49.5 ps      480.0 / 43.3 ps
top setup at SS, flow final                 +138.0 ps            +169.2 ps
top hold at FF, flow final                  +9.3 ps              +11.2 ps
top setup / hold, sign-off                  +149.6 / +5.5 ps     +180.5 / +9.4 ps
top cells, flow final                       20,766               20,920
router violations                           0                    0
==========================================  ===================  ===================

The sign-off figures of 48f6817 come from the whole run of commit 3977ec2 and the flat check on its
extraction; those of bd7076c from ``make signoff`` at commit 70db9aa, which rebuilt the same layout
from an empty build folder (``make_signoff.rst``). The layout scripts were not otherwise changed. The
top's worst setup path now runs from the input ``meas_valid`` into the measurement link; why its
slack grew by 31 ps with the new tree was not traced.

The pins' spread is still more than twice what the flow's own extraction reads, since the sign-off
extraction lumps long wires differently. That gap is not closed.
