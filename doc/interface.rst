Quinault-EKF interface
======================

``ekf_top`` keeps 2,048 point tracks and runs one extended Kalman filter
step for each track and frame. Measurements arrive on a 128-bit valid/ready
link on the core clock and are routed by track ID to one of eight partitions
(``ekf_partition``, instances ``u_part0`` to ``u_part7``) of 256 tracks each.
Each measurement produces one 256-bit result word on a second valid/ready
link. The parameter set of a frame is written over a 32-bit AHB-Lite slave on
the fabric clock and takes effect at a frame start. Results are bit for bit
those of the reference model in ``model/``, which implements the filter step
and the arithmetic rules of the Quinault-EKF specification (sections Function
and Arithmetic). The word layouts and indices below are also held as
constants in the package ``ekf_pkg``.


Clocks, resets and modes
------------------------

============== ========= ======== ================================================
clock          frequency period   domain
============== ========= ======== ================================================
``core_clk``   800 MHz   1.25 ns  measurement and result links, partitions,
                                  parameter copy
``fabric_clk`` 400 MHz   2.5 ns   AHB-Lite slave and the shadow parameter words
============== ========= ======== ================================================

The two clocks are asynchronous to each other. ``core_rst_n`` resets the
core domain and ``fabric_rst_n`` the fabric domain. Both are active low, can
be asserted at any time, and must be held low for at least two cycles of
their own clock. Each is released inside the design on an edge of that
clock (section Resets).

========== ============ ============= ==========================================
mode       ``scan_en``  ``test_mode`` clocks
========== ============ ============= ==========================================
``func``   0            0             both at full frequency
``shift``  1            1             both at 100 MHz, scan chains shifting
========== ============ ============= ==========================================

Other combinations of ``scan_en`` and ``test_mode`` are not supported.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 64

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``meas_valid``
     - in
     - 1
     - core
     - a measurement word is offered
   * - ``meas_ready``
     - out
     - 1
     - core
     - the top can take a measurement word
   * - ``meas_data``
     - in
     - 128
     - core
     - measurement word
   * - ``res_valid``
     - out
     - 1
     - core
     - a result word is offered
   * - ``res_ready``
     - in
     - 1
     - core
     - the receiver can take a result word
   * - ``res_data``
     - out
     - 256
     - core
     - result word
   * - ``ahb_sel``
     - in
     - 1
     - fabric
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - fabric
     - HADDR[11:0]
   * - ``ahb_trans``
     - in
     - 2
     - fabric
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - fabric
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - fabric
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - fabric
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - fabric
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - 1
     - fabric
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - fabric
     - HRESP (1 = ERROR)
   * - ``ahb_rdata``
     - out
     - 32
     - fabric
     - HRDATA
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``scan_in``
     - in
     - 6
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - shift
     - scan chain outputs

Scan chains 0 to 3 each run through the partition chain of the same number
in ``u_part0``, ``u_part1`` and so on to ``u_part7``. Chain 4 holds the top
flops of the core domain and chain 5 those of the fabric domain. The chains
are stitched in the layout, so in RTL simulation all ``scan_out`` bits are
low. Chain lengths are given by the netlist.


Measurement link
----------------

A word transfers on a rising edge of ``core_clk`` at which ``meas_valid``
and ``meas_ready`` are both high. ``meas_ready`` comes from a flop. The top
places no other condition on the sender, which may change ``meas_data`` or
drop ``meas_valid`` in any cycle without a transfer. A sender must not wait
for ``meas_ready`` before raising ``meas_valid``.

``meas_ready`` is low during a core reset and after it until a parameter
set has been copied (section Resets). In normal operation it falls only when
the spine is full, which happens when the intake of the partition that the
next word is routed to has no room, that is, when that partition holds 16
measurements whose results have not been taken (a frame marker counts as
one). It can stay low for up to 24 cycles after that partition has room
again. It also falls for two cycles when a start-of-frame measurement with
a commit pending reaches the distributor, while the frame marker is sent
ahead of it.

.. list-table:: Measurement word (top link)
   :header-rows: 1
   :widths: 14 22 64

   * - bits
     - field
     - meaning
   * - [31:0]
     - ``u``
     - image column in pixels (FP32)
   * - [63:32]
     - ``v``
     - image row in pixels (FP32)
   * - [95:64]
     - ``d``
     - disparity in pixels (FP32)
   * - [106:96]
     - track ID
     - ID[2:0] selects the partition, ID[10:3] the record address in it
   * - [107]
     - new track
     - start the track afresh (initialization), whatever the record holds
   * - [108]
     - start of frame
     - first measurement of a frame, which applies a pending commit
       (section Frame change)
   * - [127:109]
     - zero
     - ignored by the top

A measurement runs the initialization program when its new-track bit is set
or when the stored record of its track is not valid, and the update program
otherwise. The same track may appear any number of times in a frame. Its
measurements are then filtered one after the other in arrival order.


Result link
-----------

A word transfers on a rising edge of ``core_clk`` at which ``res_valid`` and
``res_ready`` are both high. ``res_valid`` and ``res_data`` come from flops.
Once ``res_valid`` is high, it stays high and ``res_data`` stays unchanged
until the word has been taken. ``res_ready`` may change in any cycle. A
result that cannot leave holds back the partition that made it, and the
stall reaches ``meas_ready`` through the intakes and the spine. No result is
lost or repeated.

Each measurement gives one result. The results of one partition
leave in the order of their measurements. The order between partitions is
free (section Ordering).

.. list-table:: Result word (top link and partition alike)
   :header-rows: 1
   :widths: 14 22 64

   * - bits
     - field
     - meaning
   * - [191:0]
     - state
     - word i at [32i+31:32i] for i = 0 to 5 (X, Y, Z, VX, VY, VZ in FP32),
       as written to the record, so zero after an initialization fault
   * - [202:192]
     - track ID
     - ID of the measurement. A partition leaves ID[2:0] at zero and the top
       fills in the partition number.
   * - [207:203]
     - zero
     -
   * - [223:208]
     - age
     - age as written to the record
   * - [224]
     - valid
     - the record is valid after this update
   * - [225]
     - initialization
     - the initialization program ran
   * - [226]
     - fault
     - a fault was detected in this update
   * - [229:227]
     - fault cause
     - code of the table below, 0 when no fault
   * - [255:230]
     - zero
     -

====== ===================================================================
cause  condition
====== ===================================================================
0      none
1      initialization with a disparity that is not positive
2      initialization result not finite
3      prediction not finite
4      predicted depth not positive
5      innovation determinant not positive
6      update result not finite
====== ===================================================================

What each fault writes to the record is given in the specification
(section Faults). In short, no fault ever stores a value that is not finite
and an initialization fault leaves the record invalid. An update fault keeps
the track valid in release 1.0. Release 1.1 drops the track at its third
update fault of cause 4, 5 or 6 without a successful update or an
initialization between them (section Track record).


Parameter set
-------------

The parameter set holds 28 FP32 words. The units are the user's choice, as
long as they agree with each other (metres, seconds and pixels are usual).

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 50

   * - index
     - constant
     - symbol
     - meaning
   * - 0 to 8
     - ``P_ROT``
     - r00 to r22
     - ego rotation R, row-major
   * - 9 to 11
     - ``P_TRANS``
     - tx, ty, tz
     - ego translation t
   * - 12
     - ``P_DT``
     - dt
     - frame interval
   * - 13, 14
     - ``P_FX``, ``P_FY``
     - fx, fy
     - focal lengths in pixels
   * - 15, 16
     - ``P_CX``, ``P_CY``
     - cx, cy
     - principal point
   * - 17
     - ``P_FB``
     - fB
     - focal length times stereo baseline
   * - 18 to 20
     - ``P_R_U``, ``P_R_V``, ``P_R_D``
     - r_u, r_v, r_d
     - measurement noise variances of u, v and d
   * - 21, 22
     - ``P_Q_POS_XY``, ``P_Q_POS_Z``
     - q_pos_xy, q_pos_z
     - process noise of position (X and Y, Z)
   * - 23, 24
     - ``P_Q_VEL_XY``, ``P_Q_VEL_Z``
     - q_vel_xy, q_vel_z
     - process noise of velocity (VX and VY, VZ)
   * - 25, 26
     - ``P_P0_POS_XY``, ``P_P0_POS_Z``
     - p0_pos_xy, p0_pos_z
     - initial position variance (X and Y, Z)
   * - 27
     - ``P_P0_VEL``
     - p0_vel
     - initial velocity variance

The words are not checked. A parameter that is not finite makes the updates
that use it fault until a corrected set has been committed. In release 1.1
a measurement noise or camera term that is not finite also drops the tracks
that are measured in three frames under it (section Track record).


AHB register map
----------------

The slave is a 32-bit AHB-Lite slave on ``fabric_clk``. The bus hands it an
address phase on a rising edge at which ``ahb_sel``, ``ahb_trans[1]``
(NONSEQ or SEQ) and ``ahb_ready`` are high. IDLE and BUSY transfers, and
cycles without ``ahb_sel``, change nothing. ``ahb_addr[11:2]`` selects a
word and ``ahb_addr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 12 48

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000 + 4k, k = 0 to 27
     - SHADOW k
     - read/write
     - none
     - shadow of parameter word k
   * - 0x080
     - COMMIT
     - read/write
     - 0
     - A write of 1 to bit 0 requests a commit, and a write of 0 does
       nothing. Bit 0 reads as the commit pending flag (STATUS bit 0).
   * - 0x084
     - STATUS
     - read only
     - see below
     - status bits below
   * - all others
     -
     - read only
     -
     - read as zero, writes ignored

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 28 64

   * - bit
     - name
     - set while
   * - 0
     - commit pending
     - a commit has been requested and the core has not yet acknowledged
       it. Cleared by the acknowledge and by a fabric reset.
   * - 1
     - copy busy
     - the core has started a commit (the first frame marker has been
       sent, or the commit is the first after a core reset) and has not yet
       finished it. It falls after bit 0.
   * - 2
     - core in reset
     - the core domain is in reset
   * - 3
     - waiting for parameters
     - the core has not copied a parameter set since its last reset (set
       during the core reset too)
   * - 4
     - all waiting
     - all eight partitions wait at a frame marker
   * - 5
     - write lockout
     - from a fabric reset until the third rising edge after its release.
       Shadow and COMMIT writes are refused while it is set.
   * - 31:6
     - zero
     -

Bits 1 to 4 come from the core domain through two-flop synchronizers and
follow the core with a delay of up to four fabric cycles. While bit 5 is
set, bits 1 to 4 are not valid. A read returns the registers as they stand
in its data phase. Bits 1 and 4 stay set for at least 14 fabric cycles in
every commit (bit 4 only when markers are sent), so reads back to back see
them. The unused bits of COMMIT and STATUS read as zero.

An OKAY response has no wait state, with ``ahb_readyout`` high and
``ahb_resp`` low in the single data-phase cycle. An ERROR response takes two
cycles, the first with ``ahb_readyout`` low and ``ahb_resp`` high, the
second with both high. ``ahb_rdata`` is defined only in the cycle that
completes an OKAY read. A write takes ``ahb_wdata`` in its data phase and
takes effect at its end, so the next transfer already sees it. A read that
follows a write to the same word returns the written value, and a COMMIT
write sets STATUS bit 0 for the next transfer.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 14 36

   * - transfer
     - response
     - effect
   * - IDLE or BUSY transfer
     - OKAY
     - none
   * - read, any address, any size
     - OKAY
     - returns the word
   * - word write to SHADOW k or COMMIT, with STATUS bits 0, 1 and 5 clear
     - OKAY
     - written
   * - word write to SHADOW k or COMMIT, with STATUS bit 0, 1 or 5 set
     - ERROR
     - nothing changes
   * - write of a size other than a word (``ahb_size`` not 2), any address
     - ERROR
     - nothing changes
   * - word write to STATUS or to an unmapped address
     - OKAY
     - ignored
   * - NONSEQ or SEQ transfer taken while the slave is in a fabric reset
     - ERROR
     - nothing changes (section Resets)

Reads are refused only during a fabric reset. A write whose address phase
meets a change of STATUS bit 0, 1 or 5 can be taken or refused. Its
response says which, and a refused write changes nothing.


Frame change
------------

Software changes the parameter set as follows:

1. Wait until STATUS bits 0, 1 and 5 are clear.
2. Write the 28 SHADOW words.
3. Write 1 to COMMIT.
4. To know that the set is in use, wait until STATUS bits 0 and 1 are clear.

A commit takes effect at the next measurement with the start-of-frame bit.
When that measurement reaches the distributor at the west end of the spine
with a commit pending, the core sets copy busy and sends a frame marker to
all eight partitions, ahead of the measurement. Each partition finishes the
measurements that are ahead of the marker in its intake, stops, and raises
``frame_wait``. When all eight wait (STATUS bit 4), the core copies the 28
shadow words to the partitions, acknowledges the commit (STATUS bit 0 falls),
and releases them with ``frame_go``. Copy busy then falls. Intakes keep
accepting measurements while their partition waits. A start-of-frame
measurement with no commit pending changes nothing.

Measurements ahead of the start-of-frame measurement are filtered with the
old set, and that measurement and those after it with the new set.
Seen from the pins:

* The commit applies to a start-of-frame measurement that the top accepts 16
  or more core cycles after the end of the COMMIT write's data phase.
* A commit whose COMMIT write begins after the result of a start-of-frame
  measurement, or of any later measurement, has left the top does not apply
  to that frame.
* Between these bounds the frame that a commit applies to is free. Note that
  a start-of-frame measurement can wait in the top's input stage for a long
  time while the spine is stalled.

After a core reset, the first commit is copied as soon as it is pending,
without a frame marker, and measurements are accepted only from then on.


Resets
------

A reset of one domain leaves the other domain running. The reset pin acts
through a synchronizer that both asserts and releases the internal reset on
an edge of the domain's clock:

* The internal reset is asserted at the second rising edge of the domain's
  clock after the pin falls. Ports show their reset state from the third
  rising edge at the latest.
* The internal reset is released at the fourth or the fifth rising edge
  after the pin rises (the fifth when the release misses the first edge).
  The partitions follow one or two core cycles later.

A transfer that completes before the internal reset is asserted counts as
taken, and what becomes of its content is given in the second table below.

.. list-table:: Port states during a reset
   :header-rows: 1
   :widths: 30 35 35

   * - port
     - core reset
     - fabric reset
   * - ``meas_ready``
     - low
     - unaffected
   * - ``res_valid``
     - low
     - unaffected
   * - ``res_data``
     - not defined
     - unaffected
   * - ``ahb_readyout``
     - unaffected, STATUS bit 2 set
     - high, low in the first cycle of an ERROR
   * - ``ahb_resp``
     - unaffected
     - low, high in an ERROR
   * - ``ahb_rdata``
     - unaffected
     - not defined
   * - partition ``meas_ready``, ``res_valid``, ``frame_wait``
     - low
     - unaffected

.. list-table:: What a reset keeps
   :header-rows: 1
   :widths: 34 33 33

   * - state
     - core reset
     - fabric reset
   * - tracks in the stores
     - lost, stores cleared after the reset
     - kept, filtering goes on
   * - measurements taken but without a result yet, results not yet taken
     - lost
     - kept
   * - parameter set held by the partitions
     - lost, a commit must be copied
     - kept
   * - SHADOW words
     - kept
     - kept (they have no reset)
   * - commit pending, no frame marker sent
     - kept, copied after the reset
     - dropped
   * - commit started and not yet acknowledged (STATUS bits 0 and 1 set)
     - copy abandoned, the commit stays pending and is copied in full after
       the reset
     - completes
   * - AHB response under way when the reset takes effect
     - completes
     - completes
   * - AHB transfer taken during the reset
     - answered normally
     - answered with ERROR at once, nothing changes

After a core reset, each partition clears its 256 records (256 core cycles)
with its ``meas_ready`` low. The top raises ``meas_ready`` once a parameter
set has been copied, so a measurement offered in the first cycle after the
reset is not taken. Words that it takes while the partitions still clear
wait in the spine. The first commit after the reset is copied without a
marker (section Frame change). STATUS bit 2 falls within four fabric cycles
of the release and bit 3 stays set until that copy has finished. The AHB
slave answers normally during and after a core reset.

During a fabric reset the slave answers the bus and takes no transfer.
IDLE and BUSY transfers get a zero-wait OKAY, as at any time. A NONSEQ or
SEQ transfer whose address phase the slave takes in reset, from the third
rising edge after the pin falls up to the edge that releases the internal
reset, gets a two-cycle ERROR at once. A reset does not cut a response. An
ERROR that has begun gets its second cycle, and a write whose OKAY data
phase ends at the first edge of the reset takes effect. After the reset,
STATUS bit 0 reads zero and the pending commit (if no marker was sent for
it) is dropped. Reads get OKAY with the word from the first edge after the
release. The slave refuses a shadow or COMMIT write (STATUS bit 5) whose
address phase it takes up to the third rising edge after the internal reset
is released, and takes one from the fourth edge on. The STATUS
synchronizers are valid again by then, so no write lands during a copy. A
shadow or COMMIT write offered in the first cycle after a fabric reset
therefore ends with ERROR and changes nothing, whether the slave takes its
address phase during the reset or after it. A
fabric reset does not disturb the core. Results keep coming, and the
partitions keep the parameter set they hold.


Ordering
--------

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - the same track twice in a row in one partition
     - the second update reads the record written by the first. The
       write-back of one update and the record read of the next are in
       consecutive cycles, and the just-written-track bypass supplies the
       new record.
   * - results of several partitions at the collector
     - within a partition in measurement order, across partitions free.
       Each column stage alternates priority between the results of its own
       partitions and those coming from the west.
   * - measurements for a full intake
     - the spine stops and all later measurements wait, whatever their
       partition. Order is kept.
   * - commit and start-of-frame measurement
     - a commit pending when the start-of-frame measurement passes the
       distributor applies to it and to all measurements after it. One that
       becomes pending later waits for the next start-of-frame measurement,
       or is copied at once if it is the first after a core reset. Bounds
       seen from the pins are in section Frame change.
   * - two start-of-frame measurements with one commit pending
     - the first takes the commit, and the second finds none pending.
   * - AHB write to SHADOW or COMMIT while a commit is pending or a copy
       runs
     - ERROR, nothing changes. The copy reads stable words.
   * - fabric reset during a copy
     - the copy completes
   * - fabric reset between the frame marker and the copy
     - the copy still happens and completes, because copy busy was set
       before the first marker
   * - fabric reset with a commit pending and no marker sent
     - the commit is dropped. A start-of-frame measurement that reaches the
       distributor within ten core cycles after ``fabric_rst_n`` falls may
       still take it.
   * - AHB transfer taken while the slave is in a fabric reset
     - answered at once with a two-cycle ERROR, nothing changes
   * - fabric reset during an ERROR response
     - the ERROR gets its second cycle
   * - core reset during a copy
     - the copy is abandoned and every track is lost. The partitions wait
       for a parameter set, and the commit, still pending, is copied in full
       once the reset has ended. A core reset after the acknowledge loses the
       set, as a later one does.
   * - core reset with a commit pending
     - the commit is copied as soon as the core is out of reset


Throughput
----------

Each partition runs one update every 512 / ``FMA_COUNT`` core cycles, which
is 512 cycles with the default ``FMA_COUNT`` of 1. It does so whenever its
intake holds a measurement and its result register is free. A frame
marker takes no update slot. The collector can shift single results by up
to 24 cycles (``res_ready`` high) when results of several partitions meet,
so the interval seen at the top between two results of one partition is
512 cycles on average. Frame times run from the first measurement taken,
with the stores cleared and the partitions idle, to the last result taken,
with ``res_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - frame of 2,048 measurements
     - frame time
   * - in ID order
     - at most 131,086 core cycles (163.9 us)
   * - in random ID order
     - 169.0 to 183.7 us over 20 random orders
   * - budget
     - 200 us


Partition interface
-------------------

All partition inputs are captured in flops next to their pins, and all
outputs leave from flops. ``core_rst_n`` of a partition is a registered
copy of the top's synchronized core reset, so the partition uses it as a
synchronous reset. The partition leaves reset one cycle after it first
samples ``core_rst_n`` high. Inputs sampled at that edge are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``meas_valid``
     - in
     - 1
     - a partition measurement word is offered
   * - ``meas_ready``
     - out
     - 1
     - the intake has room
   * - ``meas_data``
     - in
     - 106
     - partition measurement word
   * - ``res_valid``
     - out
     - 1
     - a result word is offered (single-cycle pulses)
   * - ``res_ready``
     - in
     - 1
     - the top can take a result word
   * - ``res_data``
     - out
     - 256
     - result word, with ID[2:0] zero
   * - ``param_valid``
     - in
     - 1
     - write parameter word ``param_index``
   * - ``param_index``
     - in
     - 6
     - parameter index. Indices 28 to 63 are ignored.
   * - ``param_data``
     - in
     - 32
     - parameter word
   * - ``frame_go``
     - in
     - 1
     - one-cycle pulse that releases a partition waiting at a marker. A
       pulse sampled at an edge after which ``frame_wait`` is high releases
       the partition. Others are ignored.
   * - ``frame_wait``
     - out
     - 1
     - the partition has stopped at a frame marker
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains 0 to 3. ``scan_out`` is tied low in RTL.

.. list-table:: Partition measurement word
   :header-rows: 1
   :widths: 14 22 64

   * - bits
     - field
     - meaning
   * - [31:0]
     - ``u``
     - as in the top word
   * - [63:32]
     - ``v``
     - as in the top word
   * - [95:64]
     - ``d``
     - as in the top word
   * - [103:96]
     - address
     - record address, ID[10:3]
   * - [104]
     - new track
     - as in the top word
   * - [105]
     - frame marker
     - a marker entry, which has only this bit set

A measurement transfers on an edge at which ``meas_valid`` (from a top
flop) and ``meas_ready`` (a partition flop) are both high at the pins, and
the partition's pin register captures it. ``meas_ready`` is set only when
every word that can still arrive has room in the 16-entry intake, and all
16 entries can be used. It is low in reset and while the store is clearing.

A result transfers on an edge at which ``res_valid`` (a partition flop) and
``res_ready`` (from a top flop) are both high at the pins. The partition
sees ``res_ready`` only through its pin flop, so ``res_valid`` is high for
single cycles. After each such cycle it is low for at least one cycle, in
which the partition learns from the captured ``res_ready`` whether the word
was taken. If it was not, the same word is offered again. The top takes a
word only in a cycle in which ``res_valid`` is high. A measurement that
finds the partition idle has ``res_valid`` sampled high 423 cycles after its
transfer (219 with ``FMA_COUNT`` = 2).

When a frame marker reaches the head of the intake and no update is
running, the partition raises ``frame_wait`` and holds it until a
``frame_go`` pulse. The marker then leaves the intake and ``frame_wait``
falls. Parameter words written while the partition waits, or before its
first measurement after a reset, apply to the measurements that follow. A
word sampled with ``frame_go`` also applies.


Track record
------------

Each partition holds 256 records of 896 bits, one per address. A record is
cleared to zero (not valid) by the clear that follows a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bits
     - field
     - contents
   * - [191:0]
     - state
     - X, Y, Z, VX, VY, VZ, as in the result word
   * - [863:192]
     - covariance
     - the 21 upper-triangle terms, term j at [192+32j+31:192+32j]
   * - [879:864]
     - age
     - 0 after initialization, plus one for each update (faulted or not),
       held at 65535
   * - [880]
     - valid
     - the record holds a track
   * - [881]
     - fault
     - the last update of this record faulted (specification, section
       Faults)
   * - [883:882]
     - fault run
     - release 1.1: 0 after an initialization or a successful update, plus
       one for an update fault of cause 4, 5 or 6, as read after cause 3. The
       update that writes 3 also writes valid 0, so the track is dropped and
       its next measurement initializes it. A measurement noise or camera term
       that is not finite gives cause 5 or 6, so a parameter set with one drops
       every track measured in three frames under it. Zero in release 1.0.
   * - [895:884]
     - zero
     -

The covariance terms are in row-major order of the upper triangle, P00 P01
to P05, then P11 to P15, and so on to P55. Row r starts at term j = 0, 6,
11, 15, 18 and 20 for r = 0 to 5, and term Prc (c at least r) is term
j = 6r - r(r-1)/2 + c - r. The record is stored on fourteen 64-bit macros
as given in the Quinault-EKF bank map.
