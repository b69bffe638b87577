================================================
r31 ECO: the late kit update on the r31 database
================================================

``make signoff`` of r31 went on to the ECO of the late kit update on its signed-off database, at commit c609c03,
whose ECO script replaces the extraction by a placement estimate before each incremental global-route update
(commit eedc5ee). The ECO on the r28 database had stopped with a segmentation fault at that step. This one ran to
its end in 80 minutes.

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step (flow extraction, updated kit)
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
   * - r31 database under the updated kit
     - -0.159
     - met / met
   * - after the swaps (8,408 ``sg13g2_sdfrbpq_1``, 1,344 ``sg13g2_dlygate4sd3_1``), on the frozen wires
     - met
     - -0.525 / -0.266
   * - after the first repair (1,622 hold buffers), routing every net again and the antenna rounds
     - -0.237
     - -0.008 / -0.004
   * - after three repair rounds
     - met
     - met / met

::

    eco changed 11397 instances and touched 20994 nets; the wires of 57105 nets are routed again
    eco repair round 1: setup slow -0.237 ns, hold slow -0.008 ns, hold fast -0.004 ns, slew 2 pins, capacitance 1 pins, fanout 7 pins, macro pins within the margin of a limit 3 pins
    eco repair round 1 put 3 buffers beside macro pins
    eco repair round 2: fanout 1 pins
    eco repair round 3: no miss
    no banned cell remains

Sign-off
========

``signoff run signoff/dundalk_kpr_eco.toml`` from ``make signoff-eco`` judged the ECO database under the updated
kit: 28 checks passed, and frozen and record failed. Frozen found the outline, macros, ports, pins, pin order,
logic, clock tree and placement unchanged, and failed only on the configuration's list of exceptions::

    fail listed: 4 frozen.except names that match no change: fanout*, place*, input*, eco_clock_slew*

The ECO of r31 resized no fanout, port or placement buffer and put no clock buffer beside a slow sink, so those
four names go from the list. Record failed because ``runs/signoff.csv`` held the figures of r27's ECO. With the
corrected list, ``signoff run signoff/dundalk_kpr_eco.toml --record`` in the same checkout gave::

    SIGNOFF PASS dundalk_kpr_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

::

    pass setup/func/slow_1p08V_125C 0.17325 ns (at least 0), kp_ready to u_outfifo.g_entry[0].u_entry_gate.u_cell/GATE
    pass hold/func/fast_1p32V_m40C 0.034698 ns (at least 0), cand_data[12] to u_queue.g_entry[7].entry_q[12]$_DFF_P_/D
    pass capacitance/func/slow_1p08V_125C 0 pins over; worst g_bank[3].u_bank.u_sram.u_macro/A_DOUT[0] 57.28 fF (at most 64)
    pass slew/func/typ_1p20V_25C 123.25 ps (at most 150), g_bank[0].u_bank.x_phase_q[1]$_DFF_P_/CLK; 0 of 8503 pins over

The scan shift and four-state simulations of the ECO netlist pass, and ``make handoff-eco`` builds and checks the
views of the ECO database. The floorplan script reads the utilization over the L of the ECO database at 59.25%; its
item for the utilization at floorplan needs the frozen floorplan database and was not run on the ECO.

Slack the update cost
=====================

Under the updated kit the flow's extraction of the unchanged r31 layout reads -0.159 ns of setup slack at the slow
corner, where the sign-off of the frozen block reads +0.248 ns. The two come from different extractions, and the
sign-off was not run on the unchanged layout under the updated kit. After the ECO the sign-off reads +0.173 ns, so the
update costs the delivered block 0.075 ns of setup slack at the slow corner, within the plan's margin of 150 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r31 (frozen)
     - r31 ECO (updated kit)
   * - setup slack slow / typical / fast (ns)
     - +0.248 / +1.705 / +2.514
     - +0.173 / +1.659 / +2.480
   * - hold slack slow / typical / fast (ns)
     - +0.079 / +0.080 / +0.050
     - +0.078 / +0.068 / +0.035
   * - cell area
     - 1,165,913 um2
     - 1,188,104 um2
   * - wire length
     - 4,928,047 um
     - 5,049,237 um
   * - clock-pin slew, typical
     - 96.4 ps
     - 123.2 ps
   * - power
     - 45.8 mW
     - 46.9 mW
   * - banned cells
     - 8,408 flops, 1,344 delay cells
     - 0

``runs/r31_eco_layout.png`` is the ECO database.
