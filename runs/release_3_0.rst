=====================================================
Release 3.0: block rules mended on new base layers
=====================================================

.. sectnum::

Faults
======

Directed inputs at the ports found five faults in the RTL of release 2.2
(rtl/ with the overrun fix), design review BR-1 to BR-5. Release 2.2 had
been built and signed off as a metal change on the dies of releases 2.0
and 2.1, and it was never released. The five mends touch the capture
writer's state, the bank array's flag logic and the test enable of all
139 clock gates, which in metal would have meant spare flip-flops in
three units and 139 rerouted gate pins across the die. Release 3.0 is
therefore a new layout of both dies from the mended RTL, with the overrun
fix folded into rtl/ and the flow, outline, pins and settings of release
2.1.

The faults and their mends are given in the table below.

=====  =========================================  ===============================================
ID     Cause in release 2.2's RTL                 Mend in release 3.0's RTL
=====  =========================================  ===============================================
BR-1   ``block_valid`` compared a 2-bit           A stale bit for the block in capture and one
       generation, which four identity changes    for the block in rewrite, set by any identity
       brought back to its value                  change of their cell; the generation is gone
BR-2   a block's first beat neither cleared its   ``block_clear`` clears the flag at the first
       cell's flag nor stopped the running        beat, and the rewrite of that cell in that
       rewrite of that cell in the same bank      bank stops (``rewrite_abort``)
BR-3   a rewrite whose bank became the write      the rewrite stops and sets no flag
       bank again went on and set its flag
BR-4   ``lost`` saw a burst switch only from the  a switch in either of the two cycles before
       snapshot on, while the work decision       ``prepare`` drops the step as well
       read the window two cycles earlier         (``switch_before``)
BR-5   every gate's ``SCE`` on ``scan_mode``      every gate's ``SCE`` on ``scan_en``
=====  =========================================  ===============================================

A review of the mends (design review RV-1 to RV-4) worked the cases
through the new RTL cycle by cycle and ran directed inputs. It found that a
rewrite stopped in the cycle after its metadata write still set its flag
(RV-1): the bank array takes a new write bank one cycle after the capture
writer, so the bank sat for one cycle as a valid window bank, and a
tracking cell became fresh and gave a step with no new block when the
reclaiming burst's first beat came 290 edges after the block's last beat.
``block_valid`` now carries ``~rewrite_abort``. A symbol-0 beat with
``fft_tlast`` never started a block (RV-2), and the specification now says
so. RV-3 (a cell made fresh by a bank that is reclaimed before any step
reads it) and RV-4 (a restart near F + 44 against the bound of F + 45 by
a count by hand) are listed and were not run.

Tests
=====

tb/ and model/ hold the locked testbench and model. The project's cases
and the model's part of the new rules are patches in tests/bench, which
``make bench-design`` applies to copies in build/bench/src for every
sign-off run and for CI. The cases join three of the locked bench's runs,
and the overrun sweep is the twelfth run. The cases are listed in the
table below with the line each printed on the RTL before its mend.

=======================================  ========  ====================================================
Case                                     Run       On the RTL before the mend
=======================================  ========  ====================================================
four identity changes in one block       identity  MISS, 1 record with the stale block in the window
later block replaces the earlier one     identity  MISS, metric 0x2217, hypothesis 5
later block cut short, 500 and 0 idle    identity  MISS, a tracking step without a new burst
bank back in the write role in its       tracking  MISS, 1 record when the bank left the write role
rewrite
rewrite end and bank return, offsets     tracking  MISS at offset 290 with RV-1's term put back
288, 289, 290
slot lost 1 to 6, 21, 22 cycles after    overrun   MISS at spacings 1 and 2
the window filled
=======================================  ========  ====================================================

The cases of BR-1 to BR-4 fail on release 2.2's RTL in Verilator and in
the team's four-state simulator at 8.695 and 7.692 ns. The offset cases
were run on rtl/ with RV-1's term taken out, in Verilator at 8.695 ns, and
fail at offset 290 only. The twelve runs pass on rtl/ in Verilator at both
periods (1.0 to 13.5 s each), and the three changed runs in the
four-state simulator at both periods before RV-1's mend. The 115 MHz configuration plants ten faults
one at a time, release 2.0's three overrun terms and the old term of each
mend of BR-1 to BR-4 and RV-1, and the bench must catch each.

The model counts identity changes without wrapping and clears a cell's
flag in the write bank at a block's first beat. It still sets a block's
flag at its last beat, not at the end of its rewrite, so an identity
change during a rewrite and a busy bank entering the window are not
modelled. No case needs them. A change in the cycle of a block's first
beat is not tested.

The scan capture check (``make check-scan-capture``) shifts a pattern into
every chain of a netlist, pulses both clocks with ``scan_en`` 0 and
``scan_mode`` 1, shifts out and compares every flip-flop: one behind a
closed gate must keep its bit and every other one must take its D. Its bad
case moves every gate's ``SCE`` back onto ``scan_mode`` and must fail.

Port traces
===========

The locked bench's eleven runs on rtl/ equal release 1.3's traces in 20 of
22 runs (``make check-outputs``). The weak run differs at both periods from
the cycle where release 1.3 reported a prepared step of cell 2 with nothing
running as an overrun, which release 3.0 no longer reports, and the
changes file lists both (tests/cases/output_traces/changes.txt).

Layout
======

Both dies were first built by the flow of release 2.1, unchanged but for
the placed-design check, which now counts the 139 clock gates on the scan
enable tree apart from the 10,115 scan registers. Synthesis gives 47,153
cells. The figures of the flow's own reports are given in the table below
(slack at 7.692 ns for the block, 8.695 ns for the derivative).

====================================  ==================  ====================
Figure                                Block               Compact derivative
====================================  ==================  ====================
placement WNS                         -0.067 ns           +1.174 ns
setup and hold after routing          +0.36 / +0.10 ns    +1.50 / +0.10 ns
route DRC, antenna nets               0, 0                0, 0
placed density at the spare clusters  0.745               0.829 (limit 0.85)
bank read registers to a gate group   400.9 um, failed    27.7 um (limit 30)
cells in the final layout             60,266              57,449
====================================  ==================  ====================

The derivative's placement at its density target of 0.70 first stopped at
0.860 around spare group bank7g1, on the netlist before RV-1's mend. The
windows held lane 1's and a Gold generator's flip-flops at the banks' gate
groups and no scan-enable buffer. A target of 0.68 passed that check, but
on the final netlist it left two of bank 8's read registers east of the
macro's corner, 61.9 um from the nearest gate group. The final netlist
passes both checks at 0.70 (and at 0.69; 0.66 fails the reach), so the
released setting stays. Both figures sit close to their limits.

The final DEFs (sha256 94f2eec2... for the block, 3b9c2b51... for the
derivative) are committed as release 3.0's checksums. A clean clone of
commit f5dd251 with the default four threads rebuilt both byte for byte.

Sign-off
========

``signoff run ... --record`` for the three configurations on the main
build, side by side at -j 5, 5 and 4, took 90 to 108 minutes and ended as
below (runs/excerpts/signoff_3_0_main.txt).

::

  SIGNOFF PASS sync_refiner: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS sync_refiner_130: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS sync_refiner_compact: 30 passed; not applicable: frozen, levels, faults, record

The main figures are set beside release 2.0's and 2.1's in the table
below.

==================================  ================  ================  ================
Figure                              115 MHz           130 MHz           compact
==================================  ================  ================  ================
setup at slow, ``func``             +1.373 (+1.559)   +0.370 (+0.556)   +1.465 (+1.560)
hold at fast                        +0.056 (+0.059)   +0.056 (+0.059)   +0.061 (+0.085)
shift setup at slow                 +7.594            +6.591            +7.718
power at the workload, mW           42.707 (42.61)    48.194 (48.08)    40.832 (40.76)
workload run length, ns             992,457.089       879,287.905       992,457.089
IR drop                             0.038%            0.043%            0.044%
mutants all / control               96.7% / 95%       96.7% / 95%       96.7% / 95%
coverage lines / branches           99.9% / 99.2%     99.9% / 99.2%     99.9% / 99.2%
planted faults caught               10 of 10          not planted       not planted
==================================  ================  ================  ================

The values in parentheses are release 2.0's and 2.1's. The run lengths
equal release 1.3's, so the workload's schedule is unchanged, and power
rises by 0.1 mW. Mutants survive in two places: ``cfg_apply`` of the
decision unit never reset, and lane 1's ``idle_wait != 0`` stuck at 1.

Every own check passed on both dies (``make own-checks`` with the 130 MHz
currents, ``make own-checks-compact``): scan shift of 11,192 bits with
none wrong, scan capture with 76 and 82 gates closed and none wrong and
both bad cases failing (2,287 wrong bits on the block), four-state reset,
the weak-step netlist cases, the clock check (clk skew at slow 0.524 ns
on the block and 0.454 ns on the derivative, against 0.6 ns), current
density (worst ratio 0.146 and 0.112, Metal1), the port traces and the
abstract against release 1.3's.

Read registers out of reach
===========================

The placed-design check (``make check-floorplan``), run on the block's
signed-off placement after the runs above, failed in two banks::

  FAIL  bank 6 spare groups  32 read registers within 400.9 um of one of 11 groups (at most 30 um)
  FAIL  bank 8 spare groups  32 read registers within 61.9 um of one of 11 groups (at most 30 um)

Bank 6's ``read_data[9]`` sat 300 um above its row, beside the bank's read
gate and ``read_pending`` flip-flop, and the gate's test enable shared a
repair-buffered leaf net with five gates of banks 5 to 7 spread over 500
um. Two of bank 8's registers sat past the macro's corner, as on the
derivative's 0.68 trial. The placement that passed the check at 20:07 was
of the netlist before RV-1's mend, so nothing had run it on the signed-off
layout, and CI would have failed on it. The signed-off layouts of
29e4be9 are therefore superseded.

The place stage now moves every bank read register that lies more than
``read_row_reach`` (20 um, Manhattan) from its place in its bank's row,
under the macro output pin that feeds it through any repair buffers, back
there after the timing-driven placement and again after repair, each time
before detailed placement (commit e5ace54). The results are given in the
table below.

================================  ==================  ====================
Figure                            Block               Compact, 0.68
================================  ==================  ====================
registers moved, two passes       5, 0                5, 0
worst bank group reach            27.7 um             27.7 um
placed density at spare clusters  0.745               0.819 (0.857 at 0.70)
placement WNS                     +0.252 ns           +1.243 ns
flow slack after routing          +0.53 / +0.10 ns    +1.55 / +0.10 ns
placed-design check               105 passed          108 passed
================================  ==================  ====================

At 0.70 the moved registers raised the derivative's density around
bank5g9 to 0.857, and 0.69 gave 0.829, so the derivative places at 0.68.

Sign-off of the replacing layouts
=================================

The layouts of commit 9ffdb03 (block) and 295f37c (derivative) were judged
by ``signoff run ... --record`` on the main build of the inputs of commit
0d074f3, side by side at -j 5, in 86 to 103 minutes
(runs/excerpts/signoff_3_0_record.txt), and the record was committed at
1aa91f4.

::

  SIGNOFF PASS sync_refiner: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS sync_refiner_130: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS sync_refiner_compact: 30 passed; not applicable: frozen, levels, faults, record

The main figures are set beside those of the first layouts of 29e4be9 in
the table below.

==================================  ================  ================  ================
Figure                              115 MHz           130 MHz           compact
==================================  ================  ================  ================
setup at slow, ``func``             +1.585 (+1.373)   +0.582 (+0.370)   +1.538 (+1.465)
hold at fast                        +0.092 (+0.056)   +0.092 (+0.056)   +0.097 (+0.061)
shift setup at slow                 +7.599            +6.596            +7.733
power at the workload, mW           42.390 (42.707)   47.836 (48.194)   40.419 (40.832)
IR drop                             0.038%            0.043%            0.051%
cells in the final layout           59,425 (60,266)   the same          58,460 (57,449)
mutants all / control               96.7% / 95%       96.7% / 95%       96.7% / 95%
coverage lines / branches           99.9% / 99.2%     99.9% / 99.2%     99.9% / 99.2%
planted faults caught               10 of 10          not planted       not planted
==================================  ================  ================  ================

The workload's run lengths are unchanged. Setup at slow is bound by a
bank read path in both layouts (bank 4's ``A_DOUT[25]`` to its read
register on the block, bank 7's ``A_DOUT[22]`` on the derivative), and
the block's thinnest hold lies at bank 5's write data (+0.092 ns at
fast).

Every own check passed on both dies (``make own-checks`` with the 130 MHz
currents, ``make own-checks-compact``), with their bad cases failing as
they must. The clock check gives a clk skew at slow of 0.466 ns on the
block and 0.459 ns on the derivative (limit 0.6 ns), the current density a
worst ratio of 0.152 and 0.128 (Metal1), and the scan capture check 9,955
bits with none wrong on each die (2,287 and 3,008 wrong in the bad case).
The port traces equal release 1.3's but for the listed change of the weak
run.

Release run
===========

A clean clone of commit 0d074f3 with an empty build folder built both
layouts (``make signoff-build``, ``check-release-layout``,
``signoff-build-compact``, ``check-release-layout-compact``) in 31 and 20
minutes, beside the record runs above, and both final DEFs equalled their
checksums. The clone was then brought to commit 1aa91f4, which adds only
the record, and no stage was redone. ``signoff run ... --release`` for the
three configurations, side by side at -j 5, took 48 to 59 minutes, and
``make own-checks`` and ``make own-checks-compact`` passed afterwards
(runs/excerpts/signoff_release_3_0.txt).

::

  SIGNOFF PASS sync_refiner: 31 passed; not applicable: lock, frozen, levels
  SIGNOFF PASS sync_refiner_130: 30 passed; not applicable: lock, frozen, levels, faults
  SIGNOFF PASS sync_refiner_compact: 30 passed; not applicable: lock, frozen, levels, faults

The record check passed in each run (18 of 18 items). The lock check has
no locked copy to compare in a clone outside the project's folder, and it
passed in the record runs. Release 3.0 is commit 1aa91f4.

Six lanes
=========

The faults of BR-1 to BR-4 were first seen with three and with six lanes.
A copy of rtl/ with ``LANES = 6`` in the package ran the project's twelve
bench runs in the second simulator (``make bench-verilator`` with that
copy as ``RTL_FILES``, not part of the build or CI). Eleven runs pass.
The ``winners`` run gives all its 96 records as the model does, and fails
25 of its own goals of the form "lane 3 never won under hypothesis 0
without a tie", since its stimulus places the winning candidates for three
lanes. The block is built with three lanes only.

Open
====

* RV-3 and RV-4 were not run, and the model sets a block's flag at its
  last beat. A change in the cycle of a block's first beat is not tested.
* The two mutant survivors above.
* The ``winners`` run's lane goals do not reach lanes 3 to 5 with six
  lanes.
* The derivative's two local placement figures are close to their limits.
* Carried from release 2.0: IR with an ideal feed at every TopMetal1 pin
  shape, metal density unchecked, the SRAMs as black boxes in DRC and LVS,
  the SRAM's -55 C view at fast, the abstract checked by script only.
