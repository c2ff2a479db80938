First placement of both levels
==============================

Both levels were placed on their designed floorplans at commit 9f53309, the partition from the
netlist of the synthesis target and the top from a synthesis of the same top RTL with the
partition as a black box, made outside make. The top was placed again from make's own netlist at
commit ba97180 (``ekf_top_layout.rst``). Timing is at SS with ideal clocks, estimated wires, the scan
flops swapped in, the clock gates in place, the 5% derates and the constraints' uncertainty.

===========================  ===========  ========  =========  =================  ===========
Level                        Cells        Util.     Run time   Setup func (ps)    Setup shift
===========================  ===========  ========  =========  =================  ===========
partition, earlier netlist                                     +43.2
partition                    30,957       54.0%     21 s       +15.1, TNS 0       +8,765
top, first try                                                 -37.8
top                          20,189                 28 s       +94.7, TNS 0       +791
===========================  ===========  ========  =========  =================  ===========

The partition's worst path runs inside the multiply-add, from a ``hold_sum`` register to
``magnitude_s3[74]`` in the carry-propagate stage. The earlier netlist, from before the FMA's last
register change, gave +43.2 ps with the same flow.

The top's first try missed by 37.8 ps on the path from the ``res_ready`` port to
``u_res_output.spare_valid``. After the 625 ps input delay, ``res_ready`` passes about four gates
and a buffered net with a heavy load before it reaches a register. The placement that followed
passed it with 94.7 ps to spare, but the path has little room by construction, since a valid/ready
output must use its ready input in the same cycle. It stays on the list of paths to watch.

Both levels met the target of this stage (setup no worse than -62 ps in ``func``, met in ``shift``).
Hold, the clock trees and routing were not judged here. The scan chains were stitched later, at
commit cbcc4a3.
