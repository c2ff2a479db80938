Partition outline and top grid
==============================

The routed partition stood at 56.0% utilization against 53% +- 2%, and the top's own IR estimate at
7.08% against 2.0%. Both layouts were taken again from their floorplans at commit a3fb6cb (the
partition) and 26fb8ae (the top), on eight threads.

Partition outline
-----------------

The floorplan sized the core from the scan netlist's cell area at 53%. The clock tree, port buffers
and timing repair then added 16% to the cell area (5,231 to 6,092 um2), so the routed layout ended at
56.0%. The core is now sized for the routed cells with that growth, as the plan allows from the
synthesized area at RTL freeze.

===========================  ===================  ===================
Partition                    676b035              a3fb6cb
===========================  ===================  ===================
core                         239.3 x 119.9 um     246.0 x 123.1 um
utilization, placed          54.1%                51.4%
utilization, routed          56.0%                53.0%
setup at SS, placed          +12.9                +25.5
setup at SS, global route    -39.2 before repair  -52.3 before repair
setup (SS, FF), routed       +40.1, +311.2        +58.6, +322.5
hold (SS, FF), routed        +18.8, +6.8          +21.5, +8.5
clock insertion, spread      230.5, 30.9          218.5, 24.8
router violations            0                    0
===========================  ===================  ===================

The routed figures are the flow's own, on its extraction. The scan chains hold 2,092, 2,091, 2,091
and 2,091 flops as before, and repair added 1,228 hold buffers.

Top grid and bumps
------------------

The top drew its estimate from feed points at the nominal bump sites, which did not lie on M9 straps
of their own net (the M9 straps of each net stand every 20 um, the bumps every 50 um). The bump array
is now offset so that each 16 um pad covers an M9 strap of its net (VDD from x = 9 um, VSS from
x = 19 um, both every 50 um, staggered by 25 um in y), and the sign-off configuration feeds five
points along each strap under each pad. ``scripts/bump_sources.py`` writes those points from the
routed DEF and fails where a pad covers no strap of its net.

With the feed points on the straps, the estimate on the routed top of commit 1c9e784 showed the
worst drop in the spine, on the rails of the output stage at the east end (24 mV on VSS) and of the
AHB slave in the middle. Variants of the spine's M5 straps were tried on that layout with the grid
drawn again, the partitions at 29.3 mW each and default activity elsewhere (percent of 700 mV):

===========================================  ======  ======
Spine M5 straps                              VDD     VSS
===========================================  ======  ======
0.12 um every 4.32 um (as routed)            1.69    3.47
0.12 um every 2.16 um                        1.42    2.01
0.216 um every 2.16 um                       1.29    1.73
===========================================  ======  ======

The top now has 0.216 um straps every 2.16 um. On the new outline the estimate reads 2.45% (VDD) and
2.11% (VSS), the worst at a partition's supply node of column 1. The estimate takes each partition's
current at one node, so it overstates that drop, and the figure that counts is sign-off's.

===========================  ===================  ===================
Top                          1c9e784              26fb8ae
===========================  ===================  ===================
die                          1,002.7 x 284.6 um   1,030.3 x 290.8 um
cells (taps, fill aside)     20,703               20,754
setup (SS, FF), final        +97.5, +337.6        +144.0, +354.1
hold (SS, FF), final         +38.8, +10.5         +49.6, +12.1
global route overflow        0                    0
router violations            0                    0
partition pins (ps)          235.6 to 242.4       250.3 to 257.4
top core flops (ps)          416.4 to 450.5       445.8 to 466.1
===========================  ===================  ===================

The first global routes overflowed on 23,972 gcell edges, and the congestion rounds cleared them
all. Detailed routing then took 16 minutes: after its first pass it held at 482 violations for 24
iterations before it cleared them. Global routing found the spine's tightest area at 116% of what
detailed routing can fill, next to the AHB slave, where the wider M5 straps take vertical tracks.

First whole sign-off of the top
-------------------------------

The top's first whole run (``signoff run signoff/ekf_top.toml -j 8`` on the layout of commit
26fb8ae) was stopped after 45 minutes, in its routing check. By then it had passed lock, size,
design, placement, grid, electrical, parasitics, slack, corners, LVS, equivalence, crossings, macros,
rtl, power, clocks, constrained, exceptions and sdc, and failed structure::

    FAIL  structure    5 of 6 items passed, 78 s
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input":
            ahb_addr[0], ahb_addr[1], ahb_trans[0], meas_data[109], meas_data[110] and 17 more

Those inputs are unread by design (byte address bits, HTRANS[0] and the zero bits of the
measurement word), and the configuration now lists them with their reasons. The routing check's
first tile, the western third of the die, reported 2,266 markers, 2,260 of them one kind::

    violation type: Lef58EolKeepOut
        srcs: net:_07017_ inst:u_part1
        bbox = (36.4800, 127.3090) - (36.4800, 127.3560) on Layer M5

Every marker stood at a partition pin, 0 to 0.048 um inside the partition beyond the pin's inner
end. The first reading was that the top's wire ended at the pin's inner end, so that its end-of-line
keep-out on M5 (0.048 um ahead of a line end, at the corners) reached the partition's wire behind
the pin. The pins were made 0.24 um deep (commit 8c95cee) and the partition routed again (52.8%
utilization, setup +37.4 ps at SS and hold +9.3 ps at FF in the flow's figures). The routing check's
first tile then gave 1,714 markers, all of them now 0.035 um beyond the 0.24 um pin ends::

    violation type: Lef58EolKeepOut
        srcs: net:_07017_ inst:u_part1
        bbox = (36.5040, 127.1650) - (36.5040, 127.2000) on Layer M5

The top's wire ends 0.048 um inside the pin, so the line end in question is the pin's own. The
partition's wire leaves each pin on M5 and reaches 0.035 um past it to a via down to M4, and the
abstract gives that stretch as an obstruction. The checker then sees a line end at the pin's inner
end with another shape in its keep-out, where the flat layout has one wire. Each pin of the abstract
is now extended over the obstruction of its own wire that overlaps it (``flow/lib/pin_ends.py``;
428 of 506 pins), so the pin ends where the partition's wire ends, which the partition's own check
holds clean.

With the pins extended, the check's first tile still held 13 markers on M3 and 2 on M6 inside the
top, such as::

    violation type: Metal Spacing
        srcs: net:_11584_
        bbox = (14.9760, 139.1810) - (14.9940, 139.1890) on Layer M3

The top's last routing stage repairs timing on extracted wires after the detailed route, and that
extraction drops the small patches the router adds for minimum width and spacing. A last detailed
route after the repair now puts them back (commit 088169c). The top then routed with no violation,
with setup +170.4 ps at SS and hold +8.9 ps at FF (the flow's figures), 20,738 cells, partition clock
pins at 239.1 to 246.1 ps and top core flops at 443.6 to 470.6 ps.

The power check passed, but its note showed the partitions at zero power::

    note: the power of ekf_partition is only what Liberty and power.macro_mw state, if anything

The partition's views carry no power, so the configuration now gives each partition the 29.29 mW
of its own whole sign-off run (commit 8c95cee).

Second whole sign-off of the top
--------------------------------

The second whole run (``signoff run signoff/ekf_top.toml -j 8 --record`` on commit 088169c, with the
extended pins and the restored patches) passed the routing check, which had stopped the first::

    PASS  routing      6 of 6 items passed, 5506 s
    FAIL  ir           1 of 2 items passed, 3864 s
            fail drop/VDD: 3.5171 % (at most 2), 24.6 mV at u_part2 (385.425, 226.91)
    PASS  mutants      2 of 2 items passed, 6501 s

Every other check that had finished passed as well: lock, size, structure, design, placement, grid,
electrical, parasitics, slack, corners, equivalence, crossings, LVS, constrained, exceptions, clocks,
sdc, rtl, macros, power, bench, coverage and gatesim. The mutants caught 26 of 30 and 20 of 20. The
DRC deck had run on 199 of its 624 windows after 95 minutes when work on this pass stopped, so the run
has no verdict, and its figures are not in ``runs/signoff.csv``.

The drop of 3.52% now includes the partitions at 29.29 mW each. The supply nodes of the eight
partitions read:

==========================  ==========  ==========
Partition                   VDD (mV)    VSS (mV)
==========================  ==========  ==========
u_part0, u_part1            12.8, 12.3  8.1, 7.8
u_part2, u_part3            24.6, 24.1  6.0, 5.6
u_part4, u_part5            12.7, 12.2  5.2, 5.0
u_part6, u_part7            13.5, 12.9  8.7, 8.4
==========================  ==========  ==========

Only the second column is over the limit on VDD. The current file shows each partition's power
drawn at one node at the partition's centre, joined by the partition's M6 straps to the nearest via
stacks. The centres of ``u_part2`` and ``u_part3`` (x = 385.4 um) lie 29 um from the nearest M9
strap under a VDD bump (354 and 414 um), while those of the other columns lie 9 to 12 um from one
(114, 654 and 914 um). The own estimate, which also draws a partition at one node, had shown the same
column worst. A denser M9 mesh, or bump sites that put a VDD pad near each partition's centre, has
not been tried.

Denser M9 over the partitions
-----------------------------

The drop at a partition's supply node comes mostly from the few M9 straps near its centre and from
the bumps that feed them. Variants were estimated in the grid solver on the top's floorplan of
commit 088169c, with the grid drawn again, the eight partitions at 29.29 mW each, the cells of the
spine left out, the sheet resistances that sign-off's IR report uses (M6 to M9 near 0.4 ohm a
square), and feed points written by ``scripts/bump_sources.py`` from each variant's DEF. The base
case read 3.49% and 1.24%, against 3.52% and 1.24% from sign-off, so the estimate tracks it. Drop in
percent of 700 mV, and the worst partition node on VDD:

==================================================  ======  ======  ==============
Variant (M9 width and pitch of each pair)           VDD     VSS     worst VDD node
==================================================  ======  ======  ==============
1.6 um every 20 um, VDD bumps from x = 9 um (base)  3.49    1.24    u_part2, 24.5 mV
same, VDD bumps from x = 39 um                      1.93    1.24    u_part4, 13.5 mV
3.2 um every 20 um                                  3.06    0.84    u_part2, 21.4 mV
3.2 um every 20 um, VDD bumps from x = 39 um        1.67    0.84    u_part4, 11.7 mV
4.0 um every 20 um, VDD bumps from x = 39 um        1.59    0.70    u_part4, 11.1 mV
1.6 um every 10 um                                  1.67    1.00    u_part4, 11.7 mV
1.6 um every 10 um, M8 also every 10 um             2.08    0.98    u_part2, 14.6 mV
2.0 um every 10 um                                  1.60    0.94    u_part4, 11.2 mV
==================================================  ======  ======  ==============

Straps every 10 um put a VDD strap under a pad within a few microns of every column's centre without
moving the bump array, and 2 um straps take the rest. The wider straps at 20 um needed a new bump
array to reach the same figure. M8 every 10 um doubled the via stacks in the spine for no gain, and
M8 is limited to 2 um wide. The grid now has M9 straps of 2 um every 10 um (commit 9f4c16b), and
the top was taken again from its grid stage with no router violation.

A sign-off run of the power and IR checks alone on that layout (``--only power,ir``) read::

    note: static, with ideal supplies: VDD at the 630 points of power.sources; VSS at the 1050 points of power.sources
    Percentage drop  : 1.61 %     (VDD)
    Percentage drop  : 0.93 %     (VSS)

==========================  ==========  ==========  ==========  ==========
Partition                   VDD before  VDD after   VSS before  VSS after
==========================  ==========  ==========  ==========  ==========
u_part0, u_part1            12.8, 12.3  9.6, 9.2    8.1, 7.8    6.3, 6.0
u_part2, u_part3            24.6, 24.1  8.1, 3.9    6.0, 5.6    4.0, 3.7
u_part4, u_part5            12.7, 12.2  11.3, 10.5  5.2, 5.0    4.6, 4.3
u_part6, u_part7            13.5, 12.9  9.7, 9.1    8.7, 8.4    6.5, 6.2
==========================  ==========  ==========  ==========  ==========

Figures in mV. The worst VDD node is now ``u_part4`` at 11.3 mV (1.61%), against the top's 2.0%.

Slew on the north-edge inputs
-----------------------------

The same layout failed the electrical check by less than a picosecond::

    fail slew/func/SS: 2 pins over; worst input6423/A 0.3208 ns (at most 0.32), input6418/A 0.3205 ns (at most 0.32)

Both are input buffers of AHB inputs (``ahb_size[2]`` and ``ahb_addr[9]``). The AHB pins are on the
north edge above the middle channel, the channels hold no rows, and so each input runs 130 um down
the channel from a BUFx2 driver to its buffer at the top of the spine, beside its neighbours. The
flow's own extraction read 268 ps at ``input6423/A``, so neither placement nor repair saw a miss.
The coupling between the parallel wires makes up the difference. The north-edge input nets now take
a rule of double spacing on M5 to M7 before global routing (commit 6b6c0f5). The flow then read
129 ps at the same pin, and the sign-off's electrical check alone passed, with the worst slew of the
top at 266 ps (``_24559_/B1``). The flow's figures after the new route are setup +140.9 ps at SS and
hold +12.3 ps at FF, 20,691 cells, with no router violation.

Fourth whole sign-off of the top
--------------------------------

A third whole run, on commit 6b6c0f5, failed its IR check on the pending list alone::

    fail pending/*: nothing fails under the pending row ekf_top:ir: remove the row

The command reads the pending list when a run starts, and the row had been removed only after the
power-and-IR run above. That run was stopped, and the fourth whole run (``signoff run
signoff/ekf_top.toml -j 14 --record`` on commit 7e779a7) finished in 77 minutes with SIGNOFF FAIL.
Every check passed but DRC and levels, the DRC deck among them finished for the first time at the top::

    PASS  ir           2 of 2 items passed, 2154 s
    PASS  mutants      2 of 2 items passed, 3080 s
    PASS  routing      6 of 6 items passed, 4009 s
    FAIL  drc          3 of 6 items passed, 4606 s
            fail rule/M6.W.2: 1186 of 'Max. vertical width of M6 : 640nm' at (526.96, 154.00) in ekf_top, ...
            fail rule/M7.W.2: 839 of 'Max. horizontal width of M7 : 640nm' at (489.00, 283.07) in ekf_top, ...
            fail rule/V4.S.1-2-3: 6 of 'Min. spacing between V4 : 33nm' at (353.48, 163.43) in ekf_top, ...
    OPEN  levels       0 of 1 items passed, 0 s

IR read 1.61% on VDD (11.3 mV at ``u_part4``) and 0.93% on VSS. Setup slack was +146.6 ps and hold
+7.3 ps, the power 244.2 mW, and the mutants caught 26 of 30 and 20 of 20.

The two width rules come from the grid's via stacks. Where a stack joins two straps that cross, the
grid generator fills the whole crossing with cuts, so the pads on the layers between take the
crossing's size. Over the spine the M6 pads of the M5-to-M8 stacks were 1.54 um tall, and over the
partitions the M7 pads of the M6-to-M9 stacks were 2.0 um wide (1.6 um before the new M9 straps,
so the rule was broken there too at commit 088169c, whose DRC never finished). Each stack now keeps
four rows (spine) or four columns (partitions) of cuts, so that the pads are 0.37 um across.

The V4 markers lie 0.05 um inside the lower edge of the upper partitions, on partition pins. Every
signal pin of the partition is on M5, and the partition's own wire reaches each pin from M4 through a
V4 cut just inside the edge. The abstract hides that cut, so the top's router dropped its own V4 onto
the same pin 30 nm away. The abstract now carries a V4 obstruction over the whole partition
(``flow/lib/pin_ends.py``), since the top needs no V4 inside it.

Four columns of cuts left too little margin on VDD. Estimated as before, on the floorplan with the
partitions alone:

==================================================  ======  ======  ==============
Variant                                             VDD     VSS     worst VDD node
==================================================  ======  ======  ==============
2 um every 10 um, full stacks (commit 9f4c16b)      1.60    0.94    u_part4, 11.2 mV
2 um every 10 um, four columns of cuts              1.91    1.20    u_part4, 13.3 mV
2 um every 10 um, five columns                      1.87    1.16    u_part4, 13.1 mV
1.2 um every 8 um, five columns                     1.43    1.63    u_part0, 10.0 mV
1.5 um every 5 um, five columns                     1.08    1.12    u_part0, 7.5 mV
1 um every 5 um, five columns                       1.13    1.19    u_part0, 7.9 mV
==================================================  ======  ======  ==============

More crossings make up for fewer cuts in each. The grid now has M9 straps of 1 um every 5 um for
each net, and stacks of five rows or columns of cuts, whose pads are 0.49 um across.

Fifth whole sign-off of the top
-------------------------------

The fifth whole run (``signoff run signoff/ekf_top.toml -j 14 --record`` on commit 3977ec2, whose
layout is that of 48f6817) took 69 minutes and ended SIGNOFF OPEN. Every check passed, and only the
levels check, which waits on the partition's own verdict, is open::

    PASS  ir           2 of 2 items passed, 2013 s
    PASS  mutants      2 of 2 items passed, 3058 s
    PASS  routing      6 of 6 items passed, 3526 s
    PASS  drc          3 of 3 items passed, 4120 s
            note: the deck ran on 624 of the die's 3120 windows; --seed draws others
            note: 385224 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN ekf_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

============================  ==================  ==================
Figure                        fourth run          fifth run
============================  ==================  ==================
commit                        7e779a7             3977ec2
setup slack (SS)              +146.6 ps           +149.6 ps
hold slack (FF)               +7.3 ps             +5.5 ps
IR drop, VDD                  1.61% (u_part4)     1.16% (u_part0)
IR drop, VSS                  0.93%               1.23% (u_part6)
power                         244.2 mW            244.2 mW
DRC markers judged            2,031               0
mutants                       26 of 30, 20 of 20  26 of 30, 20 of 20
============================  ==================  ==================

The DRC deck ran on its default draw of 624 windows, a fifth of the die, and other draws were not
run. With both levels' reports in place, ``make ir-split`` read 0.36% in the partition and 1.23% at
the top, 1.59% in all against 3%, so the IR split leaves the pending list.
