=================================================
Full sign-off of the frozen sync_refiner
=================================================

.. sectnum::

Run
===

``make signoff`` was run at commit d3c6ff7 from an emptied build folder. It
synthesized the RTL frozen at commit 5acb712, rebuilt every layout stage to
the final DEF and GDS, ran ``signoff run signoff/sync_refiner.toml`` with
eight jobs and then the own checks. The whole run took 36 minutes, of which
DRC took 33 in the sign-off run.

The sign-off command ended ``SIGNOFF PASS sync_refiner: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, and every own check passed.
The summary lines of the report are kept in runs/excerpts. The testbench was
improved afterwards (commit bdd3ecb) to catch three more mutants; that bench
passed the bench and mutants checks on its own (28 of 30 and 17 of 20) and
was not part of this run.

Figures
=======

The main figures of the run are given in the table below.

=====================================  ==================  ==================
Figure                                 Value               Limit
=====================================  ==================  ==================
Setup, func, slow / typ / fast         +1.256 / +2.580 /   0
                                       +3.137 ns
Hold, func, slow / typ / fast          +0.290 / +0.150 /   0
                                       +0.071 ns
Setup, shift, slow / fast              +7.624 / +8.280 ns  0
Hold, shift, fast                      +0.065 ns           0
clk insertion, slow (own check)        1.164 to 1.671 ns   2.7 ns
clk skew with SRAM pins, slow / fast   0.507 / 0.230 ns    0.6 ns
Static IR drop, VDD / VSS              0.056 / 0.042 %     3 %
Worst current density ratio            0.094 (Metal1)      1
Power, workload at typical             50.59 mW
Router markers, DRC markers            0, 0                0
LVS                                    clean               clean
Mutants, all / control                 90 % / 75 %         85 % / 70 %
Coverage, lines / branches             99.9 % / 99.2 %     90 %
step_cycles - 1152 x passes            22                  0 to 24
Cells after synthesis                  49,042              about 31,000
Placed cells, registers                59,243, 10,110
=====================================  ==================  ==================

The rule report on the routed DEF found 8,552 of 8,552 padded cells kept
clear, 79,058 um of clock trunk on Metal4 and 84,232 um on Metal5, no trunk
wire below Metal4 beyond pin access, and 0 of 47,122 Metal5 shapes on the
928 reserved tracks. The scan shift passed all eight chains (11,192 bits
compared, 0 wrong).

Not checked
===========

The static IR drop assumes that the chip feeds every TopMetal1 pin shape of
each supply; the chip's own drop adds to it. The activity comes from a run
without cell delays, so glitch power is left out. The extraction rules are
nominal, with max and min RC taken as 1.12 and 0.88 of the nominal
capacitance. Metal density was not checked, and the SRAMs were checked as
black boxes in DRC. The fast corner times the SRAM with its -55 C view,
since the kit has none at -40 C. The equivalence checks took x of the RTL's
reference as don't care, because its reference reports x on parallel selects
whose source was not traced. 203 of 10,110 registers' next states rest on
the rtl check's random runs rather than a proof. No capture mode
(scan_mode 1, scan_en 0) is timed, since the specification defines only
the modes func and shift.

RTL freeze
==========

The RTL is frozen at commit 5acb712. Its last changes were the area round
and the guarded reads of cell and bank state (runs/rtl_area.rst), which the
synthesis findings and the equivalence job called for. The frozen outline is
given in the table below and is held unchanged from here on.

==================  ==========================  ==============
Outline             Width x height              Area
==================  ==========================  ==============
Die                 2,180.16 x 1,557.36 um      3.395 mm2
Core                2,159.04 x 1,542.24 um      3.330 mm2
==================  ==========================  ==============

The starting utilization is 52.06% (cells after the scan swap and the nine
banks over the core), and 55.4% after placement, tree and repair.
