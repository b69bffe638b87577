=====================================
r08: TopMetal1 strap pitch at 60 um
=====================================

Every crossing of a TopMetal1 strap with a Metal1 rail carries a via stack through Metal2 to Metal5, and every
crossing with a macro's Metal4 stripe a stack through Metal5. At a strap pitch of 30 um these stacks take routing
resources on every signal layer. This run doubles the pitch to 60 um (straps stay 5 um wide) and compares global
routing against the r03 placement, both with ideal clocks, the same layer adjustments and two congestion iterations
(``global_route -verbose``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource, 30 um
     - Overflow, 30 um
     - Resource, 60 um
     - Overflow, 60 um
   * - Metal2
     - 192,812
     - 7,284
     - 248,941
     - 4,498
   * - Metal3
     - 488,930
     - 19,327
     - 490,905
     - 17,664
   * - Metal4
     - 496,624
     - 26,809
     - 609,090
     - 17,988
   * - Metal5
     - 848,768
     - 22,780
     - 889,962
     - 15,331
   * - total
     - 2,027,134
     - 76,200
     - 2,238,898
     - 55,481

The wider pitch frees 10% of the routing resources and removes 27% of the overflow, and placed setup is unchanged
(WNS -0.06 ns, TNS -0.29 ns). ``check_power_grid`` finds every shape on VDD and VSS connected, and the floorplan
check passes. The flow keeps 60 um. The static drop at this pitch has not been analysed yet.

The remaining overflow is still far from routable. It is spread over Metal3 to Metal5 around the SRAM arms, where
the bank-slice nets of r05 cross the macros.

Not run: clock tree, detailed routing, IR drop.
