Hand-off figures
================

The block is eight ``ekf_partition`` instances (``u_part0`` to ``u_part7``) under ``ekf_top``. The
figures below describe the routed layouts of both levels in ``build/``, built at commit 98b037b with
a clean working tree. Its layout scripts and constraints are those of bd7076c, and nothing that the
layout reads has changed since 81e2d95. Cell counts and the threshold share are read from
``build/ekf_partition/final.odb`` and ``build/ekf_top/final.odb`` and their netlists. Flat timing
reads the netlists and SS and FF extractions that the sign-off command wrote for the same two layouts
in a run of its parasitics step alone, which ended ``SIGNOFF PARTIAL`` with that one step passed at
both levels. The partition's DEF in that run is byte-identical to the build's. The top's differs
only in the order of the members of its seven groups.

Threshold share
---------------

The share counts every standard cell of the routed netlist, including tie cells, clock tree and
repair buffers. Fillers, decaps and the tap cells (taps and end caps alike) are left out, as in
``make vt-share``. The store macros and the partition instances are not standard cells. The whole
block counts the partition eight times and the top once.

========================  ==========  =========  ======  =======  ==========
netlist                   cells       RVT        LVT     SLVT     SLVT share
========================  ==========  =========  ======  =======  ==========
partition, routed         34,743      31,621     1,806   1,316    3.8%
top, routed               20,920      20,389     391     140      0.7%
whole block               298,864     273,357    14,839  10,668   3.6%
========================  ==========  =========  ======  =======  ==========

All three pass the limit of 32%. The placed partition read 5.3% and its synthesis 4.7%. The routed
netlist adds 3,206 hold buffers, all RVT, and holds 347 fewer SLVT cells than the placed one::

    PASS build/ekf_partition/final.v: SLVT 3.8% of 34743 cells (limit 32%; RVT 31621, LVT 1806, SLVT 1316)
    PASS build/ekf_top/final.v: SLVT 0.7% of 20920 cells (limit 32%; RVT 20389, LVT 391, SLVT 140)
    PASS whole block: SLVT 3.6% of 298864 cells (limit 32%; RVT 273357, LVT 14839, SLVT 10668)

Instances
---------

Every instance of each routed database is put in one class by its master's LEF class, its master's
name and its own name (``scripts/instance_classes.tcl``). The first matching rule decides:

==================================  ==============================================================
class                               recognized by
==================================  ==============================================================
store macros, partitions            class BLOCK, master ``fakeram_256x64`` or ``ekf_partition``
fillers, decaps                     class CORE SPACER, master ``FILLER*`` or ``DECAP*``
taps                                class CORE WELLTAP, instance ``TAP_*``
end caps                            class CORE WELLTAP, instance ``PHY_EDGE_ROW_*``
tie cells                           class CORE TIEHIGH or TIELOW
clock tree, tree builder            instance ``clkbuf_*``
clock tree, top trunk and delays    instance ``core_clk_root``, ``core_clk_trunk_*``,
                                    ``core_clk_west``, ``core_clk_east``, ``core_clk_column<n>``,
                                    ``core_clk_flops<n>``, ``core_clk_delay<n>_<m>``
port buffers                        instance ``input<n>``, ``output<n>``
design repair buffers               instance ``load_slew<n>``
setup repair buffers and inverters  instance ``rebuffer<n>``
hold repair buffers                 instance ``hold<n>``
gates remapped by setup repair      instance ``remap<n>``
logic from synthesis                class CORE, name found in the synthesized netlist
unrecognized                        anything else
==================================  ==============================================================

The end caps are ``TAPCELL_ASAP7_75t_R``, the same master as the taps, which the floorplan places at
both ends of every row piece. The top's trunk names come from ``flow/ekf_top/cts.tcl``. The remapped
gates are logic cells (``AO21x1``, ``OAI22x1`` and others) that setup repair put in, so they are
kept apart from the buffers. The whole block is the top with each of its eight partition instances
replaced by the partition's instances.

==================================  ==========  ========  ============
class                               partition   top       whole block
==================================  ==========  ========  ============
logic from synthesis                26,933      14,081    229,545
tie cells                           35          3         283
clock tree, tree builder            675         183       5,583
clock tree, top trunk and delays    0           19        19
port buffers                        417         435       3,771
design repair buffers               76          349       957
setup repair buffers and inverters  3,367       5,366     32,302
hold repair buffers                 3,206       484       26,132
gates remapped by setup repair      34          0         272
taps                                769         2,439     8,591
end caps                            3,496       234       28,202
fillers                             434,463     14,188    3,489,892
decaps                              0           100,222   100,222
store macros                        14          0         112
partitions                          0           8
unrecognized                        0           0         0
all instances                       473,485     138,011   3,925,883
all but taps and fill               34,757      20,928    298,976
==================================  ==========  ========  ============

By group, the partition holds 26,968 logic cells with the tie cells, 675 clock tree cells, 7,100
repair cells and 438,728 taps and fill. The top holds 14,084, 202, 6,634 and 117,083. No instance
of either database is unrecognized. Of the synthesized instances, 26,948 of 27,206 in the
partition and 14,090 of 14,474 in the top are found under their own names (the macros, the
partitions and one tie cell at each level among them). The others are not in the routed databases.

Without taps and fill the block places 298,864 standard cells and 112 store macros, against the
204,112 of the requirements' estimate (24,000 for each partition, 12,000 for the top and 112
macros). The partition places 34,743 standard cells against 24,000, and the top 20,920 against
12,000. Synthesis had already given 27,192 and 14,466.

Worst hold paths at FF
----------------------

Flat timing reads both netlists with each partition's SPEF by path and the top's sign-off
constraints, as ``make flat-timing`` does. The levels report lists the five worst paths whose
endpoint lies inside a partition and the five worst whose endpoint lies in the top. A path that
the eight partitions repeat is listed once, by its worst copy. The last row is the worst path with
any pin on a store macro. The verdict lines are unchanged::

    PASS flat hold func FF: WNS 7.5 ps, TNS 0.0 ps
    PASS flat hold shift FF: WNS 7.5 ps, TNS 0.0 ps

=========  =======  ===========  ===============================================================
level      slack    store macro  startpoint to endpoint
=========  =======  ===========  ===============================================================
partition  7.5 ps   no           ``u_part7/u_store.record[812]$_DFF_P_/QN`` to
                                 ``u_part7/u_recip.fraction[16]$_DFFE_PP_/SI``
partition  7.9 ps   no           ``u_part1/u_params.params[879]$_DFF_P_/QN`` to
                                 ``u_part1/u_params.params[126]$_DFF_P_/SI``
partition  7.9 ps   no           ``u_part1/u_intake.g_entry[15].value[3]$_DFF_P_/QN`` to
                                 ``u_part1/u_intake.g_entry[9].value[3]$_DFF_P_/SI``
partition  8.1 ps   no           ``u_part7/u_params.params[694]$_DFF_P_/QN`` to
                                 ``u_part7/u_params.params[114]$_DFF_P_/SI``
partition  8.6 ps   no           ``u_part7/u_params.params[725]$_DFF_P_/QN`` to
                                 ``u_part7/u_params.params[565]$_DFF_P_/SI``
top        10.6 ps  no           ``g_column[1].u_res.east_data[106]$_DFFE_PP_/QN`` to
                                 ``g_column[1].u_res.east_data[179]$_DFFE_PP_/SI``
top        13.2 ps  no           ``u_res_output.spare_data[72]$_DFFE_PP_/QN`` to
                                 ``u_res_output.spare_data[100]$_DFFE_PP_/SI``
top        13.3 ps  no           ``g_column[1].u_res.east_data[113]$_DFFE_PP_/QN`` to
                                 ``g_column[1].u_res.east_data[211]$_DFFE_PP_/SI``
top        14.0 ps  no           ``g_column[0].u_meas.main_data[9]$_DFFE_PP_/QN`` to
                                 ``g_column[0].u_meas.spare_data[80]$_DFFE_PP_/SI``
top        14.3 ps  no           ``g_column[0].u_res.east_data[223]$_DFFE_PP_/QN`` to
                                 ``g_column[0].u_res.east_data[214]$_DFFE_PP_/SI``
macro      16.7 ps  yes          ``u_part4/u_sequencer.write_data[479]$_DFFE_PP_/QN`` to
                                 ``u_part4/u_store.u_bank[7].u_macro/wd_in[31]``
=========  =======  ===========  ===============================================================

The functional and shift modes give the same ten paths and the same macro path. Every one of the
ten is a scan hop from a flop's QN to the next flop's SI, and none passes through a store macro, so
none rests on the macro's typical-only view. The worst path into a macro has 16.7 ps of slack at a
write data pin, and that figure is an estimate.

Commands
--------

The figures were made with these commands from the project root, with the checks folder outside
the build folder. The goals ``vt-share-routed`` and ``instance-classes`` run these scripts::

    vt-share-routed: $(PARTITION_DIR)/final.v $(TOP_DIR)/final.v
    	python3 scripts/vt_share.py --max-pct 32 --whole "whole block" $(PARTITION_DIR)/final.v:8 $(TOP_DIR)/final.v

    instance-classes:
    	@mkdir -p $(CHECKS_DIR)/instances
    	@for level in ekf_partition ekf_top; do \
    		CHECK_ODB=$(BUILD)/$$level/final.odb CHECK_SYNTH_NETLIST=$(BUILD)/synth/$$level/$$level.v \
    		CHECK_OUT=$(CHECKS_DIR)/instances/$$level.tsv $(CHECK_TCL) scripts/instance_classes.tcl \
    			> $(CHECKS_DIR)/instances/$$level.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/instances/$$level.log; exit 1; }; \
    	done
    	python3 scripts/instance_table.py --partition $(CHECKS_DIR)/instances/ekf_partition.tsv \
    		--top $(CHECKS_DIR)/instances/ekf_top.tsv

The hold paths come from the flat timing goals with ``CHECK_LEVEL_PATHS`` set, which writes
``$(CHECKS_DIR)/flat/<mode>_<corner>.levels.rpt`` beside the usual reports, with ``SIGNOFF_DIR``
naming the folder of the sign-off run::

    CHECK_LEVEL_PATHS=5 make flat-timing-func-FF flat-timing-shift-FF SIGNOFF_DIR=<sign-off run> CHECKS_DIR=<checks> CHECK_STAGE=routed

Not checked here
----------------

The SS corner was not run again, so the flat setup figures stay those of ``project_checks.rst``. The
sign-off run that gave the extractions ran its parasitics step alone, so these layouts have no whole
sign-off verdict of their own. The instance classes rest on the flow's naming. A class that the
flow names in another way would appear as unrecognized.
