==========================================
First full sign-off run of sync_refiner
==========================================

.. sectnum::

Run
===

The layout was built by ``make final gds`` from the netlist of the RTL at
commit aeb2697 (LANES = 3, 52,208 cells, 10,366 registers), with the flow of
commit 5c976b5. That flow times the slow and fast corners in every stage,
reads the constraints again once the tree is built, and adds the final stage
(plain fill cells, checks, final DEF) and the merged GDS. The GDS held as
many cuts on Via1 to Via4 and TopVia1 as the database (297,136 on Via1).

The run was ``signoff run signoff/sync_refiner.toml --out build/signoff/full
-j 8`` on a frozen copy of the netlist, DEF and GDS. It took 39 minutes 46
seconds, most of it in DRC (40 minutes from the start, with the extra
rules), the mutants (24) and the RTL comparison (23).

Results
=======

The run ended ``SIGNOFF FAIL``, with 25 checks passed and 5 failed. The
failing lines of the report are these.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 300 s
           fail port_buffers: 81 ports meet logic with no buffer or pad between: fft_tvalid,
           res_tdata[0], res_tdata[10], res_tdata[12], res_tdata[13] and 76 more
   FAIL  slack        39 of 42 items passed, 302 s
           fail setup/shift/slow_1p08V_125C: -6.428 ns (at least 0), rst_n to
           u_config_sync.u_clk_reset_sync.stage_first$_DFF_PN0_/D; 2 of 31508 endpoints miss
   FAIL  rtl          5 of 6 items passed, 1366 s
           fail registers: 512 of 8774 registers' next states differ from the RTL
   FAIL  mutants      1 of 2 items passed, 1432 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sync_refiner

The failures fall into the classes in the table below.

=============  ====================================  ===================================
Class          Items                                 Cause
=============  ====================================  ===================================
layout flow    electrical port_buffers               no port buffers in the flow
constraints    slack setup/shift at three corners    bound of the crossings on reset ports
RTL            rtl registers                         RTL changed after the netlist
testbench      mutants all                           seven surviving mutants
project        record                                no recorded figures yet
=============  ====================================  ===================================

Placement, routing (0 router markers), antennas, the grid, power, IR drop,
DRC (862 rules, 0 markers), LVS (0 opens, 0 shorts), equivalence,
crossings, clocks and the gate simulation passed.

Diagnosis and fixes
===================

A first start of the run stopped at once, because the scan enable's buffers
and their nets had the same names (``scan_enable_0_0``), which the sign-off
netlist reader refuses. The nets were renamed before the run above.

Port buffers
------------

The flow put no buffer on its ports. Placement now runs ``buffer_ports`` and
then gives a buffer by hand to any port that still meets another cell, since
``buffer_ports`` leaves out inputs under case analysis. It buffered 70 inputs
and 83 outputs, and the item passed.

Reset ports in scan mode
------------------------

In scan mode the resets pass their synchronizers, so ``rst_n`` and
``ring_rst_n`` reach the other domain's ready synchronizer straight from
their ports. Their 10 ns port budget alone exceeds the one-clk-period bound
of the functional crossings. The shift constraints now bound these two
paths by one shift period of 40 ns, with the reason beside them.

Hold into the banks
-------------------

After the ports were buffered, a check of slack alone found two bank data
inputs short of hold at the fast corner, where the flow estimated +0.10 ns.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.002282 ns (at least 0),
   u_bank_array.bank_data[4][1]$_DFF_P_/Q to u_bank_array.gen_bank[4].u_bank.u_macro/A_DIN[1]

A flat hold margin of 0.2 ns took 7,563 hold buffers, where 0.1 ns had taken
300, so that run was dropped. Repair now sees 0.15 ns of hold uncertainty at the
nine bank clock pins only (0.1 ns over the constraints), while the committed
constraints keep their 50 ps. That took 385 hold buffers.

Antenna on a rerouted trunk
---------------------------

A trial of ``make signoff-build`` on the netlist of the next RTL stopped in
the final stage on one antenna fault. The trunk ``clknet_3_0_0_clk`` had
been routed again alone on Metal4 and Metal5 to keep the clock layer rule,
and reached a cumulative Metal4 ratio of 212 at a buffer input, against 200.
Trunks carry no diodes from the global-route repair. Routing now checks
antennas after the trunk rounds, places a diode beside each failing sink
pin and routes again, and it stops if a trunk then leaves its layers. That
layout ended with no antenna fault and a clean rule report.

Figures
=======

The layout after the first three fixes (flow of commit c9cbd74, same
netlist) was checked with ``--only slack,electrical`` and then by a second
full run with ``--record``, which took 39 minutes 4 seconds. The figures
before and after are given in the table below.

===============================  ================  ================
Figure                           First run         After the fixes
===============================  ================  ================
Setup, func, slow (ns)           +1.277            +1.041
Setup, func, typical (ns)        +2.405            +2.486
Setup, func, fast (ns)           +3.018            +3.076
Setup, shift, slow (ns)          -6.428            +7.650
Setup, shift, fast (ns)          -3.426            +8.292
Hold, func, slow (ns)            +0.166            +0.263
Hold, func, fast (ns)            +0.028            +0.081
Hold, shift, fast (ns)           +0.027            +0.073
Ports without a buffer           81                0
clk insertion delay, slow (ns)   1.673             1.819
clk skew (ns)                    0.154             0.129
Static IR drop                   0.044 %           0.043 %
Power (mW)                       52.75             53.31
Placed cells                     63,832            63,238
Cell area (um2)                  1,189,089         1,186,100
Utilization                      55.6 %            55.5 %
Router markers                   0                 0
DRC markers, LVS faults          0, 0              0, 0
===============================  ================  ================

The rule report on the final DEF after the fixes found the counts in the
table below.

=====================================  ==========
Item                                   Value
=====================================  ==========
Padded instances kept clear            8,583 of 8,583
Trunk wire below Metal4, not access    0 um
Trunk wire above Metal5                0 um
Trunk wire on Metal4 and Metal5        164,813 um
Metal5 shapes on reserved tracks       0 of 47,578
=====================================  ==========

Run times
=========

The wall times of the stages, at four threads, and of the sign-off runs, at
eight jobs, are given in the table below.

========================================  ==============
Step                                      Wall time
========================================  ==============
Synthesis                                 10 s
Floorplan                                 2 s
Placement and scan                        11 s
Clock tree and repair                     28 s
Routing                                   18 s
Final stage                               4 s
GDS merge and via check                   14 s
First full sign-off run                   39 min 46 s
Second full sign-off run                  39 min 4 s
========================================  ==============

Second run
==========

The second full run passed 27 checks. Its last lines are these.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1234 s
           fail pending/all: nothing fails under the pending row sync_refiner:mutants:all: remove the row
   PASS  drc          3 of 3 items passed, 2343 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sync_refiner (not signed off): 27 passed; failed: mutants; open: rtl

The testbench had gained tests in the meantime and caught 90% of the
mutants, so the pending row for them was removed. The verdict with the
pending list as committed was not run again.

Netlist of the area round
=========================

The layout was then rebuilt with the flow of commit e4f9db4 on the netlist
of the area round (RTL of commit 5acb712, 49,042 cells, 10,110 registers).
``--only logic,timing,layout --record`` passed every check that it ran.
The RTL comparison proved 9,907 of 10,110 registers and failed only on its
pending row, which was then removed, and runs/signoff.csv now holds this
layout's figures. They are given in the
table below.

===============================  ================
Figure                           Area round
===============================  ================
Setup, func, slow (ns)           +1.256
Setup, shift, slow (ns)          +7.624
Hold, func, fast (ns)            +0.071
Hold, shift, fast (ns)           +0.065
clk insertion delay, slow (ns)   1.726
clk skew (ns)                    0.146
Static IR drop                   0.056 %
Power (mW)                       50.59
Placed cells                     59,243
Cell area (um2)                  1,128,139
Utilization                      55.4 %
Router markers                   0
===============================  ================

Not run
=======

DRC, LVS, the gate simulation and the function group were not run on the
area round's layout, and no whole sign-off run has been made of it, so
``make signoff`` has not yet been run from start to end. Its build part
(``make signoff-build``) passed on that netlist.

The IR drop was computed with the block fed over all 29 TopMetal1 pin
shapes of each net, with activity from a run without cell delays. Metal
density was not checked, and the SRAMs were checked as black boxes. The own
checks (scan shift, clock tree report, current density) were not run here.
