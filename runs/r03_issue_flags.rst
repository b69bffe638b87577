================================================
r03: registered issue flags and setup repair
================================================

Each multiplier now has its own registered issue flags. The flag of a product issued in cycle c is loaded at the
end of cycle c - 1 from the stage valid of that cycle, and the flag of cycle 10 from the derivative unit's pending
flag (``deriv_pending``), so no phase decode lies on the operand path. Placement also runs ``repair_timing -setup``
after the electrical repair. The bench passes on the changed RTL with both figures unchanged (4.000 and 28).

Placement::

    worst slack max -0.06
    tns max -0.29

The remaining paths end in the first stage of the multipliers, from issue flags that synthesis merged across
multipliers (equal registers of different multipliers become one flop in flat synthesis). Hold at placement is
-0.72 ns with ideal clocks and no hold repair. The floorplan check passes (53.00% over the L, channels 100.02 um,
every macro upright in its arm, pins on their edges, no Metal5 supply over the macros).

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - cells
     - 41,774
     - 42,114
   * - WNS (ns)
     - -3.10
     - -0.06
   * - TNS (ns)
     - -257.54
     - -0.29

.. image:: placement.png

Not run: clock tree, routing, timing at the fast corner.
