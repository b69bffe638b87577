===========================================
r39: release 1.1, both configurations pass
===========================================

r39 is the release run of release 1.1: ``make signoff SIGNOFF_FLAGS=--release RUN=r39`` from a clean checkout of
commit e6705f4 with the locked files present. Its build folder was a copy of r38's (:doc:`r38_release`). The flow
inputs of e6705f4 equal those of cc198c3, which r38 built from synthesis, so make kept r38's stage databases and its
ECO database by their input stamps, and ran the sign-off of both databases, the project's own scripts, both hand-off
packages and both clock tree reports. The run went from 08:07 to 08:46 (39 min) and ended with exit status 0.
e6705f4 differs from cc198c3 in the recorded sign-off figures (``runs/signoff.csv``, renewed from r38), the SDC
check of the packages, and documents.

Verdicts
========

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dundalk_kpr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dundalk_kpr_eco: 31 passed; not applicable: rebuilt, levels, faults

Lock passed in both. The release bars leave out the kit's extra DRC rules at this size, and no item was open.

Own scripts
===========

==========================================  ===================  ===================
Script                                      Frozen               ECO
==========================================  ===================  ===================
scan shift simulation, eight chains         pass                 pass
four-state simulation                       pass                 pass
floorplan check (56.78% after routing)      pass                 not run
chain check                                 pass                 not run
feed points against the committed file      equal                not run
clock reports at three corners              written              not run
files left in the working directory         none                 none
hand-off package check                      pass                 pass
resolved SDC against the source (1 ps)      pass (0.000 ps)      pass (0.000 ps)
model arcs against the port arrivals        pass (0.00001 ns)    pass (0.00001 ns)
clock tree report                           written              written
==========================================  ===================  ===================

Every selftest of the package, SDC, model arc, scan chain and clock tree checks failed on its bad input as it must.

Packages
========

Each package holds 17 files and ``MANIFEST.txt`` with ``run r39`` and commit
e6705f45975129db89aaa73d80b92524846c5f39.

=================================  ===========  ================  ===========  ================
File                               Frozen size  Frozen sha256     ECO size     ECO sha256
=================================  ===========  ================  ===========  ================
``dundalk_kpr.v``                  13,109,856   dfb7b0fe1435891e  13,109,730   3343f08f5fef524a
``dundalk_kpr_slow.lib``           180,562      3f91cd7589d2a28c  180,571      228518988fc0be6e
``dundalk_kpr_fast.lib``           180,560      ffe38589ba13a73d  180,571      f35acd09232f1c04
``dundalk_kpr_scan_chains.txt``    545,514      09d5ccdc6d63053e  545,518      a65f8bef0d484195
=================================  ===========  ================  ===========  ================

The sha256 column gives the first 16 digits. The output hold report of each package gives no hold margin at the
frozen database's outputs and 1 ps at ``kp_valid``, ``kp_data`` and the AHB-Lite outputs of the ECO database.

Figures
=======

The sign-off figures equal r38's, because the databases are the same:

=============================  ============  ============
Figure                         Frozen        ECO
=============================  ============  ============
setup slack, slow (ns)         +0.285        +0.297
setup slack, typical (ns)      +1.782        +1.749
setup slack, fast (ns)         +2.565        +2.553
hold slack, slow (ns)          +0.053        +0.054
hold slack, typical (ns)       +0.066        +0.062
hold slack, fast (ns)          +0.019        +0.021
cell area (um2)                1,075,823     1,090,732
power (mW)                     36.06         37.07
clock power (mW)               7.19          7.44
static IR drop                 0.10%         0.11%
=============================  ============  ============

The late kit update gains 0.012 ns of setup slack at the slow corner, against a cost of 0.041 ns in release 1.0.

Clock tree against release 1.0
==============================

Slow corner, routed frozen database, unless stated. The release 1.0 figures are those of r35, and the ECO hold
cells of release 1.0 those of the r33 ECO that the clock tree diagnosis counts.

======================================  ================  =====================  =====================  ========
Figure                                  Target            Release 1.0 (r35)      Release 1.1 (r38)      Met
======================================  ================  =====================  =====================  ========
``clk`` skew, own report / sign-off     at most 0.35 ns   0.937 / 0.892 ns       0.802 / 0.764 ns       no
latest ``clk`` arrival                  at most 2.8 ns    4.358 ns               2.761 ns               yes
clock tree buffers                      at most 1,571     3,143                  1,497                  yes
clock tree buffer area                  at most 53,691    107,382 um2            29,624 um2             yes
SRAM clock lead                         0.6 to 0.8 ns     0.56 to 1.05 ns        0.44 to 0.75 ns        no
hold cells, frozen                      at most 672       1,344                  605                    yes
hold cells added by the ECO             at most 848       1,697                  325                    yes
``clock_power_mw``, frozen              at most 11.0      16.57 mW               7.19 mW                yes
``power_mw``, frozen / ECO              below r35's       45.75 / 46.92 mW       36.06 / 37.07 mW       yes
setup slack, frozen / ECO               at least r35's    +0.248 / +0.207 ns     +0.285 / +0.297 ns     yes
hold, every corner, both modes          met               +0.050 ns worst        +0.019 ns worst        yes
======================================  ================  =====================  =====================  ========

The skew and the SRAM clock lead stay open (``signoff/pending``, :doc:`r37_clock_tree_trials`, :doc:`r38_release`).
Every other target of release 1.0 holds: outline goal, macro placement, pins, utilization, IR drop, layers, no DRC
error, LVS clean, scan and the bench goals.

Not run
=======

The flow stages and the ECO were not run again in r39. r38 ran them from synthesis on a clean checkout of cc198c3,
and a second build of cc198c3 in another folder gave equal databases through routing. The kit's extra DRC and
density rules were not run on the release 1.1 layout.
