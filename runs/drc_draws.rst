DRC draws of both levels
========================

The sign-off command runs the kit's deck on a sample of 10 um windows, a fifth of the die in each
draw, and ``--seed`` draws another sample. Markers in rules that stock blocks of the kit also break
are counted and not judged. Each draw below ran as ``signoff run signoff/NAME.toml --only drc
[--seed N] --out FOLDER``. The top's default and second draws ran on the build of commit 70db9aa,
the others on the build of commit 98b037b, whose layout scripts are those of 70db9aa. The release
build of commit 266eec8 wrote the same final DEFs and netlists byte for byte. The draws ran one
at a time, except that the top's fourth ran beside the release run.

Partition
---------

============  ========  ======  =============  =====  ========
draw          windows   judged  stock markers  rules  time
============  ========  ======  =============  =====  ========
default       65 / 325  0       44,657         12     535 s
``--seed 2``  65 / 325  0       40,870         11     531 s
``--seed 3``  65 / 325  0       41,329         12     592 s
``--seed 4``  65 / 325  0       38,529         12     483 s
``--seed 5``  65 / 325  0       42,614         11     469 s
============  ========  ======  =============  =====  ========

Every draw passed (``PASS drc 3 of 3 items passed``, the GDS matching the database in wires and
cells). The stock markers lie in the same rules in every draw, led by the via enclosure rules
V5.M6.AUX.2 (14,123 to 16,859), V4.M5.AUX.2 (9,489 to 9,991) and V2.M3.AUX.2 (4,298 to 4,765), then
M1.S.2, LIG.S.4-5, M4.S.5 and M5.S.5, with under 240 each in GATE.S.1, V0.S.1, M4.S.3, M4.S.4 and
LIG.LISD.S.7. The store macros are black boxes taken as their LEF pins, so the deck does not see
inside them.

The windows of each draw were located from the extent of the shapes in their clipped GDS files.
The five draws cover about 136 different windows of the 325 (42%), since draws overlap. That count
is an estimate outside the committed scripts, and the other windows were not checked.

Top
---

============  ==========  ======  =============  =====  ==========================
draw          windows     judged  stock markers  rules  run
============  ==========  ======  =============  =====  ==========================
default       624 / 3120  0       384,739        16     whole run, commit 70db9aa
``--seed 2``  624 / 3120  0       385,183        16     ``--only drc``, 1,759 s
``--seed 3``  624 / 3120  0       385,663        16     ``--only drc``, 3,303 s
``--seed 4``  624 / 3120  0       388,216        16     ``--only drc``, 4,995 s
``--seed 5``  624 / 3120  0       393,650        16     ``--only drc``, 5,343 s
============  ==========  ======  =============  =====  ==========================

The top's GDS holds the partitions' own, so each window of the top that falls on a partition checks
the partition's layout as placed. The stock markers are led by V2.M3.AUX.2 (179,164 in the third
draw), V5.M6.AUX.2, V4.M5.AUX.2, V7.M8.AUX.2 and V6.M7.AUX.2, the via enclosures of the grid and the
spine, then M1.S.2, LIG.S.4-5, M4.S.5 and M5.S.5. The third draw took nearly twice as long as the
second because layout and simulation jobs shared the machine. The windows of the top's draws were
not located, so their overlap is not known.

The top's fifth draw was first stopped after about 35 minutes, without a verdict, so that the release
run had the machine. It ran again to the end on the release build of commit 266eec8, with ``-j 6``
beside the layout and bench jobs of ECO 1, and took 1 hour 29 minutes with a peak of 4.6 GB::

    PASS  drc          3 of 3 items passed, 5343 s
            note: the deck ran on 624 of the die's 3120 windows; --seed draws others
            note: 393650 markers lie in 16 rules that stock blocks break too, and are not judged

No draw of either level judged a marker, so nothing in the flow was changed.
