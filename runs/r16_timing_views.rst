==================================================
r16: the flow's timing against the sign-off's
==================================================

The r15 sign-off found setup -0.736 ns at the slow corner where the flow's own extraction of the same routed
database gave -0.374 ns. ``scripts/slack_views.tcl`` timed the r15 final database at the slow corner under each
Liberty view and each SPEF, in one session a view, with ``constraints/func.sdc``:

.. list-table::
   :header-rows: 1

   * - Standard-cell Liberty
     - SPEF
     - Setup WNS (ns)
     - Setup TNS (ns)
   * - kit ``libs.ref`` (revision 0.1.4)
     - sign-off, slow corner
     - -0.944
     - -26.42
   * - flow platform copy (revision 0.1.3)
     - sign-off, slow corner
     - -0.736
     - -10.01
   * - flow platform copy
     - sign-off, typical corner
     - -0.168
     - -0.28
   * - flow platform copy
     - flow's own extraction (r15)
     - -0.168
     - -0.28

The sign-off's three SPEF files hold the same values for all 64,766 nets as the flow's own extraction, and differ
only in the capacitance unit: ``*C_UNIT 1.12 PF`` at the slow corner, ``1 PF`` at the typical corner and ``0.88 PF``
at the fast corner, the kit flow's RC spread. The sign-off reads the flow platform's copies of the standard-cell
views, which are an earlier revision than the kit's ``libs.ref`` views and 0.21 ns faster on the worst path. The SRAM
views in ``libs.ref`` are identical to the ones the sign-off reads.

The flow was therefore timing a different block from the one the sign-off judges: 12% less wire capacitance at the
slow corner and 12% more at the fast corner, so every repair stopped short on setup and on hold, and the slew and
capacitance repairs missed the long nets. The worst path of r15 is such a net: a drive-1 ``a22oi`` cell that drives
187 fF from the Hessian stage to solver multiplier 3, with a 2.4 ns edge.

Changes that follow (``flow/corners.tcl``, ``flow/config.tcl``):

* the flow reads the flow platform's standard-cell views, as the sign-off does;
* placement and global-route estimates use the platform's layer RC with the capacitance scaled by 1.12 at the slow
  corner and 0.88 at the fast corner;
* each extraction is written once and read for each corner through a copy with the scaled capacitance unit;
* electrical repair keeps 20% of every slew and capacitance limit free;
* the clock tree gets larger drivers, or a buffer beside the far sinks, where a sink's slow-corner slew exceeds
  0.18 ns;
* each ``scan_in`` port gets a buffer beside its pin when the chains are stitched.

With the new corners, the flow's own extraction of the r15 routed database gives the sign-off's figures exactly:

.. code-block:: text

   corner   setup_wns_ns setup_tns_ns  hold_wns_ns  hold_tns_ns
   slow           -0.736      -10.015       -0.036       -0.036
   fast            0.000        0.000       -0.076       -0.188

Post-route repair in a new session (stopped)
---------------------------------------------

A repair stage of its own read the r15 routed database, extracted it, and repaired it on those parasitics:

* electrical repair: 113 slew, 36 fanout and 327 capacitance violations, 406 buffers in 456 nets, 18 cells resized;
* setup repair: 20 cells upsized and 17 pin swaps, WNS +0.157 ns on the repair's own estimate;
* hold repair: 95 endpoints, 93 hold buffers, WNS +0.051 ns;
* 537 instances changed. The wires of the 1,111 changed nets and of the 3,558 nets at macro or port pins (where r11
  met ``DRT-1010``) were removed.

The detailed router, started in that new session, took every net up again: its first pass ended with 720,636
violations, and the second still had 701,220 at 80%, against about 38,000 after the first pass of a full route.
The run was stopped. The repair now runs at the end of the route stage, in the session whose router has just
routed the block, as the antenna rounds already do; that is run r17.
