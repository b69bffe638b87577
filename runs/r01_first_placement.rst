===========================
r01: first placement, M = 9
===========================

The first synthesis of the full RTL with nine solver multipliers gave 49,264 cells after the 50,831 buffers that
ABC had left on long nets were removed (40,712 logic, 8,550 flops, 2 ties). Logic and flops take 807,189 um2, and
scan replacement adds 139,618 um2 with drive-2 scan flops. The outline computed from that area at 53% over the L
was a core bounding box of 3039.36 x 2026.08 um.

Placement without setup repair ended with::

    wns max -4.26
    tns max -1737.77

The worst paths start at the solver's ring phase counter, pass the operand selection of a multiplier and end in
its first stage (``u_solver.g_multiplier[6].u_multiplier.sum_q``). The 37-bit adders of the cofactors, the
determinant and the adjugate sums came next. Unit synthesis of the solver showed that the stock ABC script turns
these adders into ripple chains.

The planned size of 31,000 cells is not reached at any multiplier count, so the next run takes eight multipliers
(the count nearest the plan) and corrects the planned size in the specification, with no function removed.

Not run: clock tree, routing, hold analysis.
