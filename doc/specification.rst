Quinault-EKF specification
==========================

Quinault-EKF is the stereo point-track filter bank of the automotive stereo
camera SoC. It keeps 2,048 point tracks and, for each track and frame, runs
one extended Kalman filter step, an ego-motion prediction with process
noise followed by an update from the track's stereo measurement (u, v and
disparity). The bank is built in ASAP7 at 800 MHz as eight hardened
partitions (``ekf_partition``, instances ``u_part0`` to ``u_part7``) of 256
tracks and a top level (``ekf_top``) that distributes measurements, collects
results and holds the AHB-Lite register interface. Ports, word layouts,
registers and reset behaviour are defined in the Quinault-EKF interface.


Function
--------

The filter is the Kalman predict and update step of "Dynamically and
Partially Reconfigurable Embedded System Architecture for Automotive and
Multimedia Applications" (section 3.2.b), a constant-velocity tracker, here
linearized around a stereo pinhole measurement. The state of a track is its
position and velocity in the camera frame, x = (X, Y, Z, VX, VY, VZ), with Z
the depth along the optical axis. Parameter names are those of the
interface (section Parameter set).

Prediction moves the track by its velocity over the frame interval and then
applies the ego motion (R, t) of the camera::

    p' = R (p + dt v) + t
    v' = R v
    P' = F P F^T + Q
    F  = [[R, dt R], [0, R]]
    Q  = diag(q_pos_xy, q_pos_xy, q_pos_z, q_vel_xy, q_vel_xy, q_vel_z)

The measurement is the pinhole projection of the predicted position and its
disparity::

    h(x) = (fx X/Z + cx, fy Y/Z + cy, fB/Z)

Its Jacobian H has five non-zero terms (du/dX, du/dZ, dv/dY, dv/dZ and
dd/dZ), all formed from 1/Z. The update is the usual one::

    y = z - h(x')
    S = H P' H^T + diag(r_u, r_v, r_d)
    K = P' H^T S^-1
    x = x' + K y
    P = P' - K (P' H^T)^T

S is a symmetric 3x3 matrix and is inverted through its adjugate and one
reciprocal of its determinant. Only the 21 upper-triangle terms of P are
computed and stored.

A new track (new-track bit set, or a stored record that is not valid) is
initialized from its measurement instead::

    Z = fB / d
    X = (u - cx) Z / fx
    Y = (v - cy) Z / fy
    v = 0
    P = diag(p0_pos_xy, p0_pos_xy, p0_pos_z, p0_vel, p0_vel, p0_vel)

with age 0 and the valid flag set.

All arithmetic is IEEE-754 single precision. The precision comparison of the
same document (section 3.3.b) measures fixed-point variants of its filter
against a single-precision reference, and it can settle on 18-bit fixed
point because the radar's range of 200 m needs only 9 integer bits. A stereo
track lacks that property. Depth is fB divided by disparity, so the state
and its variances grow steeply with depth, the covariance terms span many
decades between a new and a settled track, and the gain divides by the
determinant of S. A fixed-point format that covered those ranges with the
fraction that the comparison needed would be wider than 32 bits, so the bank
keeps to FP32, the precision used there as the reference.

The reference model also runs the step in double precision
(``python3 -m model.ekf_program``). Over eight frames of 256 tracks of its
default scene, the FP32 positions stay within 8.5e-6 of the track's range
and the velocities within 7.5e-4 m/s of the double-precision results.


Arithmetic
----------

Every operation of the filter is an FP32 fused multiply-add (a*b + c with
one rounding) or an FP32 reciprocal. The rules below are shared by the RTL
and the reference model (``model/fp32.py``), which computes them in exact
integer arithmetic so that the two agree bit for bit.

* Rounding is to nearest, ties to even.
* A subnormal input is read as zero of its sign.
* A result whose magnitude, after rounding to 24 significant bits at
  unbounded exponent range, is below 2^-126 is flushed to zero with the sign
  of the exact result.
* A result too large for FP32 is infinity of its sign.
* A NaN input, infinity times zero and infinity minus infinity give the
  canonical quiet NaN 0x7FC00000.
* An exact zero sum is +0, except that (-0) + (-0) is -0. The sign of a zero
  product is the exclusive OR of the operand signs and the negate bit.
* Either the product or the addend can be negated by a bit of the
  operation.
* The reciprocal returns the correctly rounded 1/x under the same rules,
  with 1/(+-0) = +-inf and 1/(+-inf) = +-0.


Partition
---------

A partition runs one update at a time in a fixed slot of 512 / ``FMA_COUNT``
core cycles. The intake hands the next measurement to the sequencer, the
track's record is read from the store into the record register, the
sequencer issues the static schedule of the program, and the new record is
written back in one cycle while the result word is loaded into the result
register. A slot starts when the head of the intake is a measurement and the
result register is free.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - unit
     - function
     - estimated instances
     - synthesized cells
   * - ``ekf_intake``
     - 16-entry measurement FIFO with its pin registers, frame marker
     - 2,300
     - 2,964
   * - ``ekf_track_store``
     - fourteen SRAM wrappers, record register, just-written-track bypass,
       clear after reset
     - 2,500
     - 3,701
   * - ``ekf_regfile``
     - 80 words of 32 bits, three read ports and one write port per
       pipeline, one clock gate per word
     - 10,000
     - 9,225
   * - ``ekf_fma``
     - FP32 fused multiply-add, operand registers and four execute stages,
       ``FMA_COUNT`` copies
     - 7,000
     - 4,483
   * - ``ekf_recip``
     - FP32 reciprocal, iterative, fixed latency
     - 1,500
     - 661
   * - ``ekf_sequencer``
     - program counter, microcode table, slot control, fault decision,
       write-back record, frame marker handling
     - 2,500
     - 5,379
   * - ``ekf_params``
     - 28 parameter words written by the parameter bus, release pulse
     - 1,100
     - 1,909
   * - ``ekf_result``
     - result register on the pins
     - not estimated
     - 520
   * - partition level
     - the FMA's leading-one encoder and the cells outside the units
     -
     - 297
   * - total
     -
     - 27,400
     - 29,139

The synthesized counts come from a run at the slow corner with every unit
kept apart and every register kept one to one with the RTL (commit fc1a5a1,
the reciprocal from commit 4417f67). The sequencer's count includes its
microcode table. The flat netlist that the layout takes is smaller, since
logic is shared across the unit borders there.

``FMA_COUNT`` (1 or 2) is the sizing parameter of the partition. It was set
after the first synthesis to the value whose count lay nearest the planned
24,000 cells. That is 1, with 36,488 cells against 50,610 for 2 (units
apart, commit 4417f67), and it is the parameter's default, because the top
instantiates the partition without an override.

Even with one pipeline both levels stay over the planned 24,000 and 12,000
cells, so the planned size is corrected to about 27,200 cells per partition
and 14,500 at the top, not counting the store macros and the partitions
(27,192 and 14,466 at commit 70db9aa). The planned 24,000 came before the
design review deepened the intake to 16 entries and enlarged the register
file to 80 words, which the unit estimates above already carry. The intake,
store, parameter registers and sequencer then came out 29% to 115% above
their estimates, since most of their cells are registers kept as written,
each with an inverter that restores its polarity (every ASAP7 flop has only
an inverted output).

FMA pipeline
~~~~~~~~~~~~

An FMA result must feed the next operation within five cycles of operand
read, because the schedule depends on it.

===== ==========================================================================
cycle work
===== ==========================================================================
0     operand read from the register file ports into the operand registers
1     radix-4 Booth partial products, first compression, addend alignment
2     compression to two rows, addend merge
3     carry-propagate add, leading-zero anticipation
4     normalization, rounding, exceptions. The result is written to the
      register file at the end of the cycle.
===== ==========================================================================

An operation that reads in cycle 5 sees the result. Stage 4 drives the
write port of the 80 words, so it must leave about 150 ps of the 1.25 ns
cycle for that fan-out.

The reciprocal unit is iterative with a fixed latency. Its result is written
at the end of cycle 15, so a dependent read in cycle 16 after the operand
read sees it. One reciprocal runs at a time, and its result shares the
register file's write port with the FMA.

Sequencer and schedule
~~~~~~~~~~~~~~~~~~~~~~

The filter step is written once, in the reference model
(``model/ekf_program.py``), as an ordered list of FMA and reciprocal
operations on named values, one list for the initialization program and one
for the update. The prediction uses the structure of F (a shear by dt, then
the rotation of the position and velocity blocks) and the update the five
terms of H, because a dense 6x6 product would not fit the slot. The
reference model executes these lists.

============== ============= ============ ==============================
program        FMA           reciprocal   reciprocals of
============== ============= ============ ==============================
initialization 13            3            d, fx, fy
update         396           2            predicted Z, determinant of S
============== ============= ============ ==============================

The 396 FMA operations of the update are 186 for the prediction and 210
for the measurement update.

A scheduler (``model/schedule.py``) gives each operation a cycle and a
register-file word and writes the sequencer's microcode table
(``rtl/ekf_microcode.sv``, generated and committed with its generator). It
keeps every dependent read at least five cycles after the producing read,
and at least 16 cycles after a reciprocal's read. Both programs last the
full slot, so the update interval does not depend on data. The schedule
fixes the cycles of the slot below (``python3 -m model.schedule``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - slot cycle
     - ``FMA_COUNT`` = 1
     - ``FMA_COUNT`` = 2
   * - record read
     - 0
     - 0
   * - program chosen (init or update)
     - 2
     - 2
   * - first issue
     - 4
     - 4
   * - last issue of the update
     - 403
     - 203
   * - write-back record assembled
     - 410 to 418
     - 210 to 214
   * - result register loaded
     - 419
     - 215
   * - record written back
     - 511
     - 255
   * - peak live values (update)
     - 78
     - 74

The write-back is the last cycle of a slot and the record read of the next
slot follows in the next cycle, so the just-written-track bypass covers a
track updated in consecutive slots. The result is loaded well before the
write-back so that the result register is normally free again when the next
slot starts. The register file has 80 words. Its size is taken from the
scheduler's peak count of live values, with the predicted state and
covariance held for the fault fallback included, and the scheduler fails if
the peak exceeds the file. With ``FMA_COUNT`` = 1 the FMA issues in 77% of
the cycles of an update slot.

Faults
~~~~~~

No fault ever writes a value that is not finite into the store. The checks
run in cause order, and the first that fails decides the outcome. Cause
codes are those of the result word.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - cause
     - check
     - record written
   * - 1
     - initialization, disparity not positive
     - all zero, not valid
   * - 2
     - initialization, a result not finite
     - all zero, not valid
   * - 3
     - update, a predicted state or covariance term not finite
     - as it was read
   * - 4
     - update, predicted Z not positive
     - predicted state and covariance
   * - 5
     - update, determinant of S not positive
     - predicted state and covariance
   * - 6
     - update, an updated state or covariance term not finite
     - predicted state and covariance

After an update fault the age is still counted up and the fault flag is
set, and a successful update clears the flag. In release 1.0 the record
stays valid after every update fault. An initialization fault leaves the
record invalid, so the next measurement of that track initializes it again.

Release 1.1 (ECO 1) drops a track that keeps failing. Record bits 883:882
hold the track's fault run, which each slot writes as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - outcome
     - fault run written
   * - initialization, with or without a fault
     - 0
   * - update without a fault
     - 0
   * - update fault of cause 3
     - as read
   * - update fault of cause 4, 5 or 6
     - as read plus one

Cause 3 leaves the run as read because it writes the record back
unchanged, so that tracks carry on once a finite ego motion is committed.
An update fault of cause 4, 5 or 6 that reads a run of 2 writes the record
with valid 0 and run 3, and with the words, age and fault flag that the
table of causes gives. The result word of that update has valid 0, fault 1
and the cause, in the format of release 1.0. The next measurement of the
track initializes it, as for any record that is not valid, so a valid record
never holds a run of 3. The records cleared after a core reset start with a
run of 0.

A measurement noise term (``r_u``, ``r_v``, ``r_d``) or a camera term
(``fx``, ``fy``, ``cx``, ``cy``, ``fb``) that is not finite gives cause 5 or
6 in every update that passes the checks of causes 3 and 4. A parameter set
with such a term therefore drops every track that is measured in three
frames under it. A rotation, translation, ``dt`` or process noise term that
is not finite gives cause 3 instead, which keeps every track and its run, and
the tracks resume from their stored state once a finite set is committed.

Track store and the memory release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 896-bit record (layout in the interface, section Track record) is stored
on fourteen ``fakeram_256x64`` macros, macro k holding record bits 64k+63 to
64k. All fourteen share address, chip enable and write enable, so an update
still makes one read and one write of the whole record. The withdrawn
``fakeram_256x128`` shape held the same record on seven macros, and the map
from the old macros to the new ones is the Quinault-EKF bank map. The flow
builds its run-time macro set from the installed ASAP7 platform without the
withdrawn shape and changes nothing else, and a script of the project checks
that no netlist, DEF or GDS of either level contains it.

Read timing is the same as with the old macros. The macro's data reaches the
record register in the cycle after the read through at most four gates of
bypass. The bypass select is a flop, loaded one cycle ahead from a
registered address compare, so only a 2:1 selection follows the macro. When
the write-back and the next read address the same record, the select takes
the written data. That data is the sequencer's write-back register, which
holds the record from the write-back until the next slot starts assembling
its own (cycle 410 of 512), so the store keeps no copy of it.

The macros' clock passes one clock gate, enabled by the access (test enable
on ``scan_en``). The macro's kit model shows unknown read data when its
enable was low and ORs write data into the array. The record register is
therefore loaded only in the cycle after a read, and the project's
simulations use a model of the macro that writes correctly. The macro has a
typical view only, so timing and power figures that involve it are
estimates.

After a core reset the store writes zero to all 256 addresses (256 cycles)
and the partition holds its ``meas_ready`` low until that clear has
finished.


Top
---

The west input stage registers the measurement link, decodes the track ID
into the 106-bit partition word and a partition number, and drives one
measurement bus east along the spine. Each of the four column stages
registers the bus and offers the word to its upper or lower partition, or
passes it on. Ready is registered at each stage behind a two-entry skid
buffer, so no combinational path runs along the spine. The measurement for
partition p passes column stages 0 to floor(p/2).

The collector runs the other way. Each column stage merges the results of
its two partitions with the result bus from the west, alternating priority
between local and through traffic, and writes the partition number into
ID[2:0]. The east output stage holds a skid buffer and drives ``res_valid``
and ``res_data`` from flops.

The AHB-Lite slave, the 28 shadow words and the COMMIT and STATUS registers
are in the fabric domain. The shadow words have no reset. Everything else
is in the core domain. The crossings are:

* the commit request, a level from the fabric domain, and its acknowledge,
  both through two-flop synchronizers (``ekf_sync``),
* the shadow words, read by the core's parameter copy only while the
  synchronized request is set and writes are refused, so they are stable,
* the STATUS bits that come from the core, each through a synchronizer,
* the two reset synchronizers (``ekf_reset_sync``).

Frame change
~~~~~~~~~~~~

A frame change travels in order with the data. When a start-of-frame
measurement reaches the distributor and the synchronized commit request is
set, the core sets copy busy and then sends a frame marker to all eight
intakes ahead of the measurement. A partition stops when the marker is at
the head of its intake and its current update has finished, so all
measurements of the old frame have been filtered with the old set. When all
eight wait, the core copies the shadow words over the parameter bus,
acknowledges the request and pulses ``frame_go`` in the same cycle. Copy
busy falls a few cycles after the release, once the fabric has dropped the
request.

Copy busy is set before the first marker, and from then on the copy no
longer depends on the request. A commit is therefore started from the marker
on, and it completes even if a fabric reset clears the request in the middle
(the shadow words keep their values). A request that a fabric reset clears
before any marker has been sent is dropped. The slave refuses shadow and
COMMIT writes while the request or the synchronized copy busy is set, and
during the lockout after a fabric reset, which lasts until the synchronized
flags are valid again.

After a core reset the partitions hold no valid parameter set. The top keeps
``meas_ready`` low until a commit has been copied, and copies the first
commit as soon as it is pending, with no marker, because the partitions are
empty. A core reset abandons a copy in progress. The request stays set in
the fabric domain, so the same commit is copied again from its first word
once the core is out of reset. A core reset after the acknowledge finds no
request, so the set is lost and software commits again.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` each pass an ``ekf_reset_sync``, two
asynchronously cleared flops followed by two plain flops. The plain flops
make the assertion synchronous as well as the release, so a flop with a
synchronous reset does not see its reset change at an arbitrary time. All
other flops have a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. Each partition gets a registered copy of the
synchronized core reset on its ``core_rst_n`` pin.

No port takes a transfer while the logic behind it is in reset. During a
fabric reset the AHB slave answers every NONSEQ or SEQ transfer with a
two-cycle ERROR and gives IDLE and BUSY a zero-wait OKAY, as at any time.
Its response flops have no reset, so that a reset never cuts an ERROR. Low
HREADY means the first cycle of an ERROR or another slave's wait state, and
either is followed by ``ahb_readyout`` high with ``ahb_resp`` kept. From
any power-up state, ``ahb_readyout`` is known after one edge without a
transfer, and ``ahb_resp`` after the next edge with HREADY high. The
port-level behaviour of both resets is tabled in the interface (section
Resets).


Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle with its pins on the long edge that faces
the spine (south in its own frame). Its core is sized for 53% utilization,
counted as standard cells, taps and macros over the core area of the routed
layout. Taps take about 0.5% of the core. The clock tree, port buffers and
timing repair add about 16% to the cell area of the scan netlist (5,231 to
6,092 um2 in the routed layout of commit 1c9e784), so the core is sized for
the grown cells. The figures below are those of the scan netlist at RTL
freeze.

============================================== ==================
item                                           size
============================================== ==================
fourteen macros of 16.72 x 42 um               9,831 um2
27,192 cells of the scan netlist               5,231 um2
the same grown by 16%                          6,068 um2
core, (6,068 + 9,831) um2 / (0.53 - 0.005)     30,284 um2
2:1 core in 456 rows of 0.27 um                245.97 x 123.12 um
outline with 1.08 um margins                   248.13 x 125.28 um
============================================== ==================

The outline covers 31,086 um2, inside the locked goal of 31,400 um2. The
routed layout of commit 70db9aa reads 52.8% utilization with 6,046 um2 of
cells, so the layout grew the cells by 15.6%.

The fourteen macros stand in two rows of seven against the north edge, with
1 um between the rows so that the upper macros' lowest pins can be reached.
Rows of cells keep 2 um clear of every macro. Each macro has its 139 signal
pins on M4 along one 42 um side. Columns are mirrored in pairs, so the pins
of two columns (four macros, 556 pins) face one shared channel, and the
record register and bypass bits of those macros stand in it. The read and
write data of the four macros, 512 wires, run north to south in the channel.
M3 and M5 give about 48 vertical tracks per um, about 26 of which are usable
beside the cells' pin access and the M5 straps, so the channel is 20 um
wide. The seventh column faces east into the open core. The macro block is
then 7 x 16.72 + 3 x 20 = 177 um wide and 2 x 42 + 1 = 85 um high, and it is
centred on the core as if a fourth channel stood east of it. The register
file and the FMA stand between the macros and the pins, and the intake,
parameter and result registers at the pins.

The 419 signal pins are on M5, 0.24 um deep, in four groups along the south
edge in data flow order from west to east: the measurement link, the
parameter bus with the frame handshake, the clock, reset and test pins, and
the result link. The partition routes its signals on M1 to M6, and its power
pins are its top straps on M6.

Top
~~~

The top is 1,030.32 x 290.79 um (299,607 um2, about 7:2), inside the locked
goal of 302,000 um2. Two rows of four partitions face a central spine, and
the lower row is mirrored about the x axis so that its pins also face the
spine. Column c (0 to 3, west to east) holds ``u_part(2c)`` in the upper row
and ``u_part(2c+1)`` in the lower row. Partition origins stay on a 0.432 um
grid, a whole number of sites and of M5 tracks, so that the partitions' pins
fall on the top's tracks.

========== ================================================== ============
direction  sum                                                size
========== ================================================== ============
width      2.16 + 4 x 248.13 + 3 x 11.07 channels + 2.43      1,030.32 um
height     2.16 + 2 x 125.28 + 35.91 spine + 2.16             290.79 um
========== ================================================== ============

The east margin is 0.27 um wider than the others, because the width is
rounded up to the grid.

The top routes on M1 to M7 and over a partition only on M7, which runs north
to south, so every east-west wire of the top runs in the spine. The spine
carries about 420 such wires (the measurement bus with its partition number,
the 256-bit result bus, the parameter bus, their handshakes and the
controls). M4 and M6 give about 36 horizontal tracks per um, so at half use
those wires need about 23 um. The spine is 133 rows high (35.91 um). Its
registers are held to a band of 16 um in the middle, the input stage at the
west end, the column stages under their partitions, the output stage at the
east end, and the AHB slave, parameter copy and synchronizers in the middle.
The rows above and below the band take the logic between the registers, the
buffers that repair adds and the clock trunk. Measurements enter at the west
end of the spine and results leave at the east end.

The channels between partitions hold no rows. The middle one carries about
100 wires from the north edge to the spine (the AHB port, the clocks, resets
and test ports, and the scan ports of chains 4 and 5). M5 and M7 give about
36 vertical tracks per um, so those wires need about 6 um at half use, and
the input nets among them take double spacing against coupling. The column
pitch is the least step of the grid that leaves at least 10.8 um between
partitions. That is 259.2 um, which gives channels of 11.07 um under the
12 um limit. M8 and M9 carry power.


Clocking
--------

Insertion delay from ``core_clk`` at the top port to every flop and SRAM
clock pin is at most 600 ps at the slow corner, and skew across the whole
hierarchy is at most 100 ps, because the stereo matcher and flow engine
beside the bank are balanced to the same figures. The budget is split
between the levels as late arrivals at SS with the 5% derate applied.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - segment
     - budget
   * - top port to each partition's clock pin
     - 310 ps, partition pins within 20 ps of each other
   * - partition pin to its flops and SRAMs
     - 250 ps, skew within 50 ps with the SRAM clock pins included
   * - top flops
     - within 30 ps of the mean flop arrival inside the partitions, and at
       most 570 ps

The two segments add up to 560 ps, which leaves 40 ps for the difference
between the partition's timing view and the flat layout. A nominal split of
330 + 250 ps would read 609 ps once derated, which is why the budget is set
on derated arrivals. The flops inside all partitions lie within 20 + 50 =
70 ps of each other, and a top flop within 30 ps of their mean is then at
most 100 ps from any of them.

The core clock enters on M7 above the middle channel and runs straight down
it to the root buffer in the spine, between columns 1 and 2. From there the
top tree is an H-tree along the spine. One repeater halfway and one
half-tree buffer on each side bring the clock to a tap under each column,
every tap 1.5 column pitches of wire from the root, and the clock pins of
both partitions of a column hang straight on its tap. The trunk is built of
BUFx16f, and its wires run on M6 and M7 at the default width and double
spacing. At the default spacing the coupling of two trunk wires that run
side by side west of the root spread the partitions' clock pins by 17.7 ps
(run record Spacing of the top's clock trunk).

The top flops hang on a second buffer beside each tap, with a tree of their
own. Delay buffers in front of that buffer, and its size, bring the mean
arrival at each column's flops to its partitions' clock pins plus the mean
latency inside the routed partition. Inside the partition the tree is built
of SLVT BUFx12f with a BUFx16f root, and the store macros stay behind their
clock gate on the same tree as the flops. The SRAM inputs need 50 ps of hold
in the macro's view, which is met with delay cells, and SRAM clocks may be
advanced only within the skew budget. Insertion delay and skew across the
hierarchy are measured by a script of the project on the flat design with
the sign-off derates (``make clock-insertion``).

``fabric_clk`` drives only the top's fabric flops, which sit with the AHB
slave in the middle of the spine, through a tree of its own. In shift mode
both clocks run at 100 MHz, and each domain has separate scan chains, so no
chain crosses between the clocks.


Power
-----

The partition grid has M1 and M2 rails, M5 straps of 0.12 um every 4.32 um
over the whole core, and M6 straps of 0.416 um every 8.64 um, which are the
partition's supply pins. The M5 straps also cross the macros and take up
their M4 supply pins. The top grid is a mesh over the whole die of M8 straps
of 1.6 um every 20 um and M9 straps of 1 um every 5 um for each net. It
reaches the spine's rails through M5 straps of 0.216 um every 2.16 um, and
the partitions' M6 straps through via stacks under every M9 strap that
crosses them. Each stack keeps five rows or columns of cuts, so that its
pads on M6 and M7 stay under the 0.64 um maximum width of those layers.

The top is fed at the SoC's bump sites, one per rail every 50 um in each
direction, each with a 16 um pad on the M9 straps. The M9 straps of each net
stand 5 um apart, so every pad covers straps of its own net.

The 3% static drop allowed per rail is shared between the levels, because
their drops add at the partitions' M6 straps. A partition gets 1.0%, since
its straps are short and carry only its own current. At about 1.6 W/mm2 that
budget asks for a strap pair every 4.32 um on M5 and every 8.64 um on M6.
The top grid gets the other 2.0%, because it carries the current of the
whole block from the bumps.

Each macro is taken at 1.5 mW with all macros active, which is 21 mW per
partition and 168 mW for the 112 macros. The macro's view charges about
1.3 pJ on every clock edge, about 2.2 mW at 800 MHz on a free-running clock,
and sign-off adds the 1.5 mW on top. The clock gate in the store stops the
macros' clock outside the two accesses of a slot, so the view's share is
small and the IR figures rest on the 1.5 mW. All IR figures are estimates.


Timing budgets
--------------

The corners are SS (0.63 V, 100 C) for setup and hold and FF for hold, with
5% on-chip variation early and late on cells and nets, and 10% on the
macro, which has a typical view only.

============== ======== ================ ================ ==============
clock          period   setup            hold             shift mode
                        uncertainty      uncertainty      period
============== ======== ================ ================ ==============
``core_clk``   1.25 ns  30 ps            8 ps             10 ns
``fabric_clk`` 2.5 ns   75 ps            8 ps             10 ns
============== ======== ================ ================ ==============

The top's port budgets are those of the locked limits. They count from the
mean clock arrival at the registers and are tabled with their drivers and
loads in the integration notes (section Port timing).

Each partition pin has a flop on both sides, one in the partition next to
the pin and one in a top column stage in the spine. The longest run between
them is from a column stage to the far end of its partition's pin edge,
about half the partition width plus half the spine, some 124 + 18 = 142 um.
The cycle is split in half at the pin, so each side has 625 ps for its
clock-to-output or setup and its part of that wire, which a buffered
142 um wire fits with room (under 100 ps at SS, estimated). The shortest
outside path is a top flop and a short wire at the fast corner, taken as
30 ps.

============================ ============ ============
partition ports              -max         -min
============================ ============ ============
input delay                  625 ps       30 ps
output delay                 625 ps       30 ps
============================ ============ ============

Inside each clock domain there is no false or multicycle path. The
crossings listed under Top are bounded by ``set_max_delay
-ignore_clock_latency`` with the hold check removed, each with its written
reason. SLVT cells are held to 32% of the cells at each level, and LVT is
unrestricted.


Throughput
----------

Each partition completes one update every 512 / ``FMA_COUNT`` core cycles.
A frame of 2,048 tracks in ID order gives each partition 256 updates, which
take 256 x 512 = 131,072 cycles or 164 us with ``FMA_COUNT`` = 1, inside the
200 us between the last disparity row and object fusion. With
``FMA_COUNT`` = 2 the same frame takes 82 us.

The spine delivers measurements in arrival order, so a measurement for a
partition whose intake is full stops all measurements behind it. The low
ID bits select the partition, which keeps all eight busy on an ID-ordered
stream. The queue model (``python3 -m model.queue``) follows the input
stage, the column stages with their skid buffers and the intakes cycle by
cycle, with one update per 512 cycles in each partition.

============================ ====================== ======================
frame of 2,048 measurements  16-entry intakes       4-entry intakes
============================ ====================== ======================
ID order                     163.9 us               163.9 us
random ID order, 20 seeds    169.0 to 183.7 us      195.4 to 214.6 us
============================ ====================== ======================

The 14 cycles above 131,072 in ID order are the fill of the spine. With 4
entries most random frames miss the 200 us budget, which is why the intake
has 16. The limits hold the update interval measured by the testbench's
workload run to 512 cycles.
