===================================================================
r24: the route stage again with the database written first, stopped
===================================================================

Commit cd75365 writes each routed database ahead of its extraction, in the post-route repair and in the ECO. Its
route stage ran again in the r23 checkout (``make signoff``, which took up the route stage because
``flow/fix.tcl`` had changed). The run repeated r23 to the figure through its first two rounds, since the runs are
pinned to four threads for repair and eight for the router::

    post-route repair round 1 on 8_first_route: setup slow -0.577 ns, hold slow -0.041 ns, hold fast -0.014 ns, slew 2 pins, capacitance 5 pins, fanout 29 pins
    post-route repair round 1 changed 255 instances and 491 nets
    post-route repair round 2 on 8_fix1: setup slow -0.400 ns, capacitance 5 pins, fanout 2 pins
    post-route repair round 2 changed 16 instances and 51 nets

The run was stopped in the detailed router of round 2, when every run on the machine was ended. It gave no routed database
and no sign-off, so the routing rule markers of r23 are still not measured with the database written first. The
flow that r26 runs holds this change.
