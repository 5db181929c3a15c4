=============================================
Floorplan on the frozen outline
=============================================

.. sectnum::

Cause
=====

Until the freeze the floorplan stage derived the outline from the netlist's
own area, so every later netlist change would have moved the die, the banks
and the pins. The locked limits now hold the frozen outline as goals on the
die area (2,180.16 x 1,557.36 um, 3,395,294 um2) and the core area
(2,159.04 x 1,542.24 um, 3,329,758 um2).

Fix
===

The die size and the core margins (10.56 um at each side, 7.56 um at top
and bottom) are settings of the floorplan stage since commit 06c5b7c. The
stage reports the starting utilization that the current netlist gives in
the frozen core, with every register counted as its scan flip-flop, and
stops above 52% plus the rounding of the outline to whole rows and sites,
52% x (3.78 / 1,542.24 + 0.48 / 2,159.04) = 0.13 points. The floorplan
check holds the placed design to the same die and core boxes. The
derivation of the outline stays in the floorplan document as the record of
how it was found.

Figures
=======

The starting utilization before and after is given in the table below.
Both rows come from the floorplan report of ``make place`` (the second row
at commit d09280e, RTL of commit dc31936).

==============================  ===============  ===============
Figure                          Derived outline  Frozen outline
==============================  ===============  ===============
RTL                             5acb712          dc31936
cell area after scan swap       1,015,884 um2    1,015,879 um2
die                             2,180.16 x       2,180.16 x
                                1,557.36 um      1,557.36 um
start utilization               52.06%           52.06%
limit of the stage              none             52.14%
==============================  ===============  ===============

Checks seen to fail
===================

Two targets of ``make ci-flow`` show each check failing on a bad input.

* ``make check-floorplan-moved`` grows the placed DEF's die by ten rows
  (tests/move_outline.py). The floorplan check then fails, among others::

      FAIL  die outline                  die 0.0 0.0 2180.16 1595.16 um, frozen 0 0 2180.16 1557.36

* ``make check-floorplan-full`` synthesizes the design with a fourth lane
  into build/tests and runs the floorplan stage on it, which stops::

      start utilization 56.88 % is above 52.14 %: the netlist no longer fits the frozen outline

Both ran at commit 06c5b7c. The goals of the locked limits are judged by
the sign-off command's goals check in the full run.
