Project checks on the signed-off layouts
========================================

``make signoff`` ran from an empty build folder at commit 70db9aa (the layout scripts of bd7076c):
every layout was rebuilt, both levels went through a whole sign-off, and ``make checks`` then ran on
the two sign-off folders. The flat checks took both netlists and the SS and FF extractions from those
folders. Every check passed. Figures of the earlier run, on the partition of commit 8c95cee and the
top of commit 48f6817 (before the clock trunk's spacing was doubled, ``clock_trunk.rst``), are given
where they differ.

Flat timing
-----------

Both netlists are read flat, each partition's SPEF by path, with the sign-off constraints of the top.

=======  ==========================  ==========================
Mode     SS (setup, hold, ps)        FF (setup, hold, ps)
=======  ==========================  ==========================
func     +52.1, +35.1                +360.4, +7.5
shift    +749.6, +35.1               +1011.9, +7.5
=======  ==========================  ==========================

The total negative slack is zero in every case. The worst setup path lies inside a partition, and
FF hold inside a partition is +7.5 ps, against +7.6 ps in the partition's own sign-off. On the
top of 48f6817 FF setup read +332.3 and +1008.0 ps and SS shift setup +746.3 ps; the rest is unchanged.

Clock insertion and skew
------------------------

Late arrivals at SS with the 5% derate, from the ``core_clk`` port to every flop and SRAM clock pin
(69,952 pins)::

    PASS clock insertion: 480.0 ps (limit 600 ps) at u_part2/u_regfile.words[1658]$_DFF_P_/CLK of 69952 pins
    PASS clock skew: 43.3 ps (limit 100 ps) from u_part7/u_sequencer.write_data[411]$_DFFE_PP_/CLK
    PASS clock port_to_partition: 262.3 ps (limit 310 ps) at u_part2
    PASS clock partition_pins: 11.6 ps (limit 20 ps) between u_part7 and u_part2
    PASS clock partition_insertion: 217.7 ps (limit 250 ps) from the pin to u_part2/u_regfile.words[1658]$_DFF_P_/CLK
    PASS clock partition_skew: 31.1 ps (limit 50 ps) in u_part0
    PASS clock top_to_partition_mean: 16.4 ps (limit 30 ps) (partition mean 458.6 ps, top 448.0 to 475.0 ps)
    PASS clock top_insertion: 475.0 ps (limit 570 ps) at g_column[1].u_param.part_rst_n$_DFF_P_/CLK

The partitions' clock pins arrive at 259.5, 257.9, 262.3, 260.6, 256.2, 254.5, 252.4 and 250.7 ps
(u_part0 to u_part7). On the top of 48f6817 the same check read 485.0 ps of insertion, 49.5 ps of
skew, 267.3 ps from the port to the partitions, 17.7 ps between the partitions' clock pins and
19.6 ps between the top's latest flops and the partitions' mean; ``clock_trunk.rst`` traces the
17.7 ps to the coupling of the western trunk wires. At commit 088169c it had read 477.1, 47.5, 254.4,
10.7 and 26.3 ps.

On estimated wires the port-to-partition figure had read 357.4 ps. On the sign-off extraction of
48f6817 it was 267.3 ps, and it is 262.3 ps now.

Floorplan, scan and the rest
----------------------------

==============================  ============================================================
check                           result
==============================  ============================================================
partition utilization           52.8% routed (51.2% placed) of a 246.0 x 123.1 um core
channels between partitions     11.07 um everywhere (limit 12 um)
macro rows and columns          14 macros in two rows of seven, every pin edge on a channel
partition pins                  419 of 419 signal pins on the south edge, up to M6
routing layers                  M6 (partition) and M7 (top) in the layout scripts
scan swap and chains            8,365 scan flops on 4 chains, 8,493 SE pins on ``scan_en``
scan shift, partition           4 chains, 1,027 bits compared, 0 wrong, 0 unknown
scan shift, top                 6 chains, 31,190 bits compared, 0 wrong, 0 unknown
SLVT share                      4.7% (partition synthesis), 0.3% (top), 5.3% (placed partition)
withdrawn macro                 none in 770 netlists, DEFs and GDS files
four-state reset run            no unknown control output, RTL and synthesized netlists
==============================  ============================================================

The scan shift runs on the routed netlists of both sign-off folders with the kit's cell models. The
IR split reads both sign-off reports::

    PASS ir ekf_partition: 0.36% of the supply (limit 1%; sign-off, estimate with 1.5 mW a macro)
    PASS ir ekf_top: 1.23% of the supply (limit 2%; sign-off, estimate with 1.5 mW a macro)
    PASS ir both levels: 1.59% (limit 3%)

Before both reports exist, the split falls back to an own estimate on the placed layouts. That
estimate read 7.08% at the top on commit 6b6c0f5, against 1.61% from sign-off, so it is far too
pessimistic to stand in for the sign-off figure.
