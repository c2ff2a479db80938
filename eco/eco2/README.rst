ECO 2
=====

ECO 2 (release 1.2) mends the AHB slave's response during and right after a fabric reset
(Quinault-EKF interface, section Resets). The slave of release 1.1 holds ``ahb_readyout`` low for
the whole reset and ends every reset with a two-cycle ERROR, whatever the bus does, and an address
phase that it takes in the first cycle of that ERROR gets the second cycle alone. IDLE transfers
then see wait states and ERRORs, and a transfer taken in that cycle sees an ERROR of one cycle,
against AMBA AHB-Lite (ARM IHI 0033A), sections 3.2 and 5.1.3. The slave of release 1.2 gives
IDLE and BUSY a zero-wait OKAY at every time, refuses each NONSEQ or SEQ transfer that it takes in
reset with a two-cycle ERROR at once, and lets no reset cut an ERROR. The write lockout keeps its
edges, and nothing changes in the core domain.

The released sources stay as they are. ``make eco2-source`` copies ``rtl/``, ``tb/`` and ``model/``
to ``build/eco2/source``, applies ECO 1's patches and then the patches of this folder, each set in
name order:

===============  ============================================================================
patch            changes
===============  ============================================================================
``rtl.patch``    ``ekf_ahb_slave``: the response flops without reset, their next state from
                 HREADY and the transfer taken, ``release_error`` removed
``tb.patch``     a bus monitor in every run, the reset cases of ``ahb_reset``, and the
                 expectations of ``fabric_reset``, ``copy_reset`` and the port monitors during a
                 fabric reset
===============  ============================================================================

====================  ========================================================================
goal                  does
====================  ========================================================================
``eco2-synth``        synthesis of the patched top with the release's script and constraints
``eco2-changed``      the registers whose next state differs between the released and the
                      patched synthesis, ``release_error`` being the only register removed
``eco2``              the ECO on release 1.0's routed top (which release 1.1 kept), its GDS with
                      ECO 1's partition, views and timing
``eco2-eq``           the patched synthesis against the patched RTL, and the ECO layout's netlist
                      against the patched synthesis
``eco2-sim``          every run of ``designs/ekf_top_eco2.json`` in the team's simulator
``eco2-sim-control``  the same runs on release 1.1's RTL, which must all fail and report each of
                      the ECO's cases in ``ahb_reset``
``eco2-checks``       the project's checks on the ECO 2 build
====================  ========================================================================


Bench
-----

The sign-off command allows a bench twelve runs, so the ECO's cases are part of ``ahb_reset``. The
bench names fabric edges after two of them: F, the last rising edge before ``fabric_rst_n`` falls,
and R, the fourth rising edge after it rises, which releases the slave's internal reset in the
simulator. The slave is in reset for address phases taken from F+3 to R and refuses shadow and
COMMIT writes taken up to R+3.

A bus monitor runs in every run from the first reset on. A data phase starts at each edge with
``ahb_ready`` high. It is the slave's own transfer when ``ahb_sel`` and ``ahb_trans[1]`` are high at
that edge, and an IDLE, BUSY or unselected phase otherwise, which must show ``ahb_readyout`` 1 and
``ahb_resp`` 0. A transfer may wait with (0, 0) and must then end with (1, 0), or with (0, 1)
followed by exactly (1, 1).

After its released first part, ``ahb_reset`` writes SHADOW 0 to 5 and pulses ``fabric_rst_n`` low
for eight edges five times. Each transfer is placed at one edge, and its response is compared
cycle by cycle:

=====  ===================================================  ===============  ===============  =========================
reset  transfer                                             edge             response         then
=====  ===================================================  ===============  ===============  =========================
1      IDLE with ``ahb_sel`` high, write, to SHADOW 3,      each edge from   (1, 0) each      SHADOW 3 unchanged, no
       COMMIT, STATUS and 0x070 in turn                     F+3 to R+3                        commit pending
2      word write to SHADOW 1                               F+3              (0, 1), (1, 1)   SHADOW 1 unchanged
3      byte write to SHADOW 2, its ERROR's first cycle      F+2              (0, 1), (1, 1)
       ending at F+3
3      word read of SHADOW 1                                R                (0, 1), (1, 1)
3      word write to SHADOW 2                               R+3              (0, 1), (1, 1)   SHADOW 2 unchanged
4      word write to SHADOW 3 (0x00C), the bus idle and     R+2              (0, 1), (1, 1)   SHADOW 3 holds its word
       HREADY from another slave through the reset                                            from before the reset
5      word write to SHADOW 5, its OKAY ending at F+3       F+2              (1, 0)           SHADOW 5 holds the new word
5      STATUS read                                          R+1              (1, 0), bit 5
5      word write to SHADOW 4                               R+4              (1, 0)           SHADOW 4 holds the new word
=====  ===================================================  ===============  ===============  =========================

The transfer that the released part of ``ahb_reset`` hands the slave through another slave's
HREADY at F+3 now expects a two-cycle ERROR at once. The first access after the reset in
``fabric_reset`` and ``copy_reset`` is taken while the slave is still in reset, so a read there
ends with ERROR and is made again.

``make eco2-sim-control`` runs the patched bench on release 1.1's RTL. Every run fails, because the
released slave holds ``ahb_readyout`` low with the bus idle through the first reset of each run,
and ``ahb_reset`` reports each of the ECO's cases except three that release 1.1 also meets (the
write refused at R+3, the write whose OKAY ends at F+3 and the write at R+4). Those three were seen
to fail in runs of ``ahb_reset`` on the patched RTL with the slave's internal reset moved by one edge
from the bench, which are not kept. BUSY transfers are held to the IDLE rule by the monitor, but no
run drives one, and the bench models only the fourth edge of the two at which the interface lets
the reset be released.


Layout and sign-off
-------------------

The ECO stage (``flow/eco2.mk``, ``flow/ekf_top/eco2*.tcl``, ``flow/ekf_top/eco2_cones.py``) copies
the cones of the four changed registers (``u_ahb.ahb_readyout``, ``ahb_resp``, ``data_read`` and
``data_write``) from the patched synthesis into release 1.0's routed top. It removes
``release_error`` and the released cells that then drive nothing, joins fabric chain 5 across the
removed flop, places the new cells without moving a released one, and routes incrementally
(``runs/eco2_top.rst``). The cone script matches the layout's nets by their function in the layout's
own netlist, since the layout's repair can leave a net of the synthesis carrying its complement.

``signoff/ekf_top_eco2.toml`` takes the locked ``ekf_top_eco2.limits.toml`` (the top's released
limits), ECO 1's partition views and the ECO partition run's report, a frozen table started on
release 1.0's routed top with the thirteen removed cells named as exceptions, and the ECO's goals
for cells added, removed and moved and nets rerouted.
