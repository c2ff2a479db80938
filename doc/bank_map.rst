Quinault-EKF bank map
=====================

Each partition stores its 256 track records of 896 bits on fourteen
``fakeram_256x64`` macros. Macro k holds record bits 64k+63 to 64k, and all
fourteen share address, chip enable and write enable, so the record is read
and written as one word. The withdrawn ``fakeram_256x128`` banking held the
same record on seven macros, old macro j holding bits 128j+127 to 128j. Old
macro j therefore maps to new macro 2j (its low 64 bits) and new macro 2j+1
(its high 64 bits), at the same address. The record fields are those of the
Quinault-EKF interface (section Track record).

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - old j
     - old bits
     - new k
     - new bits
     - record fields
   * - 0
     - [127:0]
     - 0
     - [63:0]
     - X [31:0], Y [63:32]
   * -
     -
     - 1
     - [127:64]
     - Z [95:64], VX [127:96]
   * - 1
     - [255:128]
     - 2
     - [191:128]
     - VY [159:128], VZ [191:160]
   * -
     -
     - 3
     - [255:192]
     - P00 [223:192], P01 [255:224]
   * - 2
     - [383:256]
     - 4
     - [319:256]
     - P02 [287:256], P03 [319:288]
   * -
     -
     - 5
     - [383:320]
     - P04 [351:320], P05 [383:352]
   * - 3
     - [511:384]
     - 6
     - [447:384]
     - P11 [415:384], P12 [447:416]
   * -
     -
     - 7
     - [511:448]
     - P13 [479:448], P14 [511:480]
   * - 4
     - [639:512]
     - 8
     - [575:512]
     - P15 [543:512], P22 [575:544]
   * -
     -
     - 9
     - [639:576]
     - P23 [607:576], P24 [639:608]
   * - 5
     - [767:640]
     - 10
     - [703:640]
     - P25 [671:640], P33 [703:672]
   * -
     -
     - 11
     - [767:704]
     - P34 [735:704], P35 [767:736]
   * - 6
     - [895:768]
     - 12
     - [831:768]
     - P44 [799:768], P45 [831:800]
   * -
     -
     - 13
     - [895:832]
     - P55 [863:832], age [879:864], valid [880], fault [881],
       zero [895:882]

Within each new macro, record bit 64k+i is macro data bit i (``wd_in[i]``
and ``rd_out[i]``), and the macro address is the record address, ID[10:3]
of the track. Data that was held in bit i of old macro j is now in bit i of
new macro 2j for i below 64, and in bit i-64 of new macro 2j+1 otherwise.

Instance names
--------------

The planned path of new macro k inside a partition is
``u_store.u_bank[k].u_sram.u_macro``: the track store ``u_store``, bank k of
its SRAM wrappers (``ekf_sram_256x64``), and the kit macro ``u_macro`` inside
the wrapper. The path that holds for a hand-off is the one in the delivered
netlist of the partition, because synthesis can flatten or rename the
levels above the macro. The fourteen macros are found there as the cells
whose master is ``fakeram_256x64``, and the bank number k is the index in
the name. At the top, each path is prefixed with the partition instance
(``u_part0`` to ``u_part7``), which gives 112 macros in all.
