=====================================
r44: route stage fixes after r43
=====================================

r44 ran the route stage and ``make final`` of commit 3b5441e on r43's clock tree database (``7_cts.odb``, whose
stamp equals r43's), then ``make clock-tree``, the frozen sign-off and ``scripts/check_spares.py``. It checks the
fixes that r43 called for in the post-route rounds: setup repaired to 0.3 ns, a fifth round, and the spares set
FIRM again after each round. A first start from r43's ``6_stitch.odb`` with the spare flops marked dont_touch at
the clock tree stage stopped in that stage's hold repair:

.. code-block:: text

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'g_bank\[6\].u_bank.staging_load_q\[2\]$_DFF_PN0_/Q'.

so the mark was dropped again (commit 3b5441e) and each repair round restores FIRM instead.

.. code-block:: text

   post-route repair round 1: spare_g18_flop_1 set FIRM again
   post-route repair round 4 on 8_fix3: hold slow -0.004 ns, fanout 2 pins
   post-route repair round 5 on 8_fix4: hold slow -0.004 ns, fanout 2 pins
   post-route repair round 5: the last round left the same misses, so the rounds stop
   SIGNOFF FAIL dundalk_kpr (not signed off): 27 passed; failed: slack, record
     fail hold/func/slow_1p08V_125C: -0.004103 ns, g_bank[1].u_bank.write_data_q[41]$_DFF_P_/Q to
          g_bank[1].u_bank.u_sram.u_macro/A_DIN[41]
   spares pass

==============================  ==================  ==================
Figure                          r43                 r44
==============================  ==================  ==================
setup slack, slow (sign-off)    +0.149 ns           +0.353 ns
hold slack, slow (sign-off)     -0.005 ns           -0.004 ns
hold cells                      725                 725
SRAM clock leads, slow          0.48 to 0.74 ns     0.48 to 0.74 ns
latest ``clk`` arrival          2.769 ns            2.769 ns
cell area (sign-off)            1,100,065 um2       1,100,100 um2
spare check                     2 faults            pass
==============================  ==================  ==================

The wider setup margin cleared the ``kp_ready`` paths. The slow-corner hold miss at bank 1's ``A_DIN[41]`` is left
by every round from the fourth on, so hold repair does not take it: the next step is a delay cell put before that
pin by ``insert_buffer -load_pins`` when a round leaves the same hold miss, as the closing notes of the sign-off
describe for RSZ-0064. Not run in r44: the kit-update ECO, A1, the packages and the project's other scripts.
