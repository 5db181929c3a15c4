=============================================
Equivalence without don't-care values
=============================================

.. sectnum::

Cause
=====

The equivalence job proves each netlist of sync_refiner equal to a
reference written from the RTL. Until commit 653b02b the job took every x of
that reference as don't care whenever the reference's findings named an x,
an undriven net or a full or parallel case, so that any value of the netlist
passed there. The reference of the RTL at commit 5dc99b6 listed x from
indexes, constants and memory reads, with 17 reads that could pass the end
of an array. Sign-off's RTL comparison of the area round's layout proved
9,907 of 10,110 registers, and 203 compare points rested on its random runs.

Every finding was traced to its line by writing the reference of each unit
on its own and by reading the x constants and index reads in the written
reference. Reads past an array's end, and indexes wider than their array,
were closed in the RTL. What remains comes from the way the reference is
written, and the job now treats every x of the reference as free, so the
netlist has to agree for each value that the x can take.

Findings
========

The findings of the reference are listed in the table below with the RTL
line that causes each, at the commit named in the first column.

=============================  ===================================  ==================================  =====================================
Finding (RTL commit)           RTL line                             Cause                               Fix
=============================  ===================================  ==================================  =====================================
Read past end (5dc99b6)        capture_writer.sv:141, 146, 422      three cells indexed by a 2-bit      padded to 4 entries, cell 3 reads as
                               (cell_enable, cell_offset,           cell number                         disabled (commit 5acb712)
                               cell_generation)
Read past end (5dc99b6)        bank_array.sv:178 (valid_flag)       three cells, 2-bit prepare_cell     padded by cell_bit (5acb712)
Read past end (5dc99b6)        bank_array.sv:383, 395               nine banks indexed by a 4-bit       padded to 16 by bank_bit (5acb712)
                               (prep_valid, run_valid)              bank number
Memory read (5dc99b6)          bank_array.sv:474 (read_data)        nine banks, 4-bit rewrite_bank      compare with each bank number
                                                                                                        (5acb712)
Read past end (5dc99b6)        decision_unit.sv:106 (busy)          three cells, 2-bit cfg_cell         busy[3] held at 1 (commit 30cfcc4)
Read past end (5dc99b6)        decision_unit.sv:289, 316 to 325     three cells, 2-bit prep_cell        case with cell 2 as default (30cfcc4)
                               (applied, cell_tc to cell_vote)
Memory read (5dc99b6)          result_stream.sv:44 (store)          seven entries, 3-bit head           compare with each entry number
                                                                                                        (commit fa84d79)
x from an index (5acb712)      config_sync.sv:135                   three sets, 2-bit start_cell        case with cell 2 as default
                               (ring_sets[start_cell])                                                  (commit dc31936)
x from an index (5acb712)      decision_unit.sv:250                 three cells, 2-bit next_cell        case with cell 2 as default
                               (has_work[next_cell])                                                    (dc31936)
x from an index (dc31936)      correlator_lane.sv:426 to 429        none in the RTL: 8 totals, 3-bit    tool reason, section 3
                               (pass_total_i, pass_total_q)         index {pick, u}
x from a constant (dc31936)    bank_array.sv:390, 401 (reading,     none in the RTL: exclusive if       tool reason, section 3
                               pass, slot, element, read_bank,      branches
                               read_slot_valid)
x from a constant (dc31936)    config_sync.sv:110 to 113, 175 to    none in the RTL: exclusive if       tool reason, section 3
                               177, 231 to 233 (request,            branches
                               acknowledge_owed, status_request)
=============================  ===================================  ==================================  =====================================

Neither start_cell nor next_cell ever reaches 3. start_cell comes from a
priority choice among three candidates, and next_cell is taken modulo 3.
Synthesis therefore saw an index wider than the array, not a reachable x.
Both reads now go through a case whose default arm is cell 2, as the
decision unit's other reads of cell state do, so behaviour is unchanged for
every input. A padded copy of each array was tried first and was not kept,
because the reference writer drops an entry that the index cannot reach and
then lists the x again.

Findings of the reference writer
================================

Two kinds of finding remain at commit dc31936, in three units. None of them
is an x of the RTL.

- x from an index in correlator_lane.sv:426 to 429. The even metric unit
  (u = 0) reads the totals at {pick, 0}, which are the entries 0, 2, 4 and
  6 of an eight-entry array. The reference keeps only entries 0 to 6 for
  that read, and its index word still spans an eighth entry. That entry is
  never addressed.
- x from a constant in bank_array.sv:390 and 401 and in config_sync.sv:110
  to 113, 175 to 177 and 231 to 233. Each is an if chain whose branches the
  reference proves exclusive (for example ``start`` contains
  ``clk_ready_ring``, and ``copy`` contains ``~acknowledge_owed``). It
  writes them as a parallel select with an x default, and an outer select
  keeps the old value whenever no branch is taken, so the x never reaches a
  register.

No setting of the job was needed for them. With every x of the reference
free, the proof of each netlist passes, which it could not do if one of
these x reached a register or an output.

Verdicts of the equivalence job
===============================

The verdicts of the job before and after the change are given in the table
below. Only exit 0 passes.

========================================  ============  =====================  ===============================
Netlist (RTL commit)                      x taken as    Verdict, exit          Run (commit of the job)
========================================  ============  =====================  ===============================
Placed, scan stitched (5dc99b6)           don't care    inconclusive, 2        job of 7a76572,
                                                                               build/eq/sync_refiner_placed
Same job                                  free          inconclusive, 2        the same inputs, 2 min 39 s
Synthesized, build/synth (5acb712)        don't care    equal, 0               job of 5acb712
Synthesized, same netlist (5acb712)       free          equal, 0 (9 s)         job of 06c5b7c with
                                                                               EQ_OPEN_KINDS=nomatch
Synthesized, 49,025 cells (dc31936)       free          equal, 0 (16 s)        job of 653b02b,
                                                                               SYNTH_DIR=build/eq_h/synth
Placed, scan stitched (dc31936)           free          equal, 0 (16 s)        job of 653b02b,
                                                                               PLACE_DIR=build/eq_h/place
Synthesized, reference with a reachable   free          inconclusive, 2        bad case of the job of
x in the round robin                                    (12 min 33 s)          baa5866, section 7
========================================  ============  =====================  ===============================

The placed netlist came from ``make place PLACE_DIR=build/eq_h/place
NETLIST=build/eq_h/synth/sync_refiner.v`` (placement WNS +0.963 ns), run on
a checkout whose layout scripts held changes not yet committed beside
commit 06c5b7c, so the placement itself is not tied to one commit.
Synthesis of the changed RTL (``make synth SYNTH_DIR=build/eq_h/synth``)
gives 49,025 cells with 10,110 registers, against 49,042 at commit 5acb712.
The layout estimate meets the clock with 0.003 ns to spare, against 0.03 ns
before.

The frozen RTL already passed with every x free, because its reads past an
end were not reachable. The change makes the job say so by proof instead of
by the findings.

RTL comparison of sign-off
==========================

The register counts of sign-off's RTL comparison are given in the table
below. The figure before comes from ``--only logic,timing,layout --record``
on the layout that the flow of commit e4f9db4 built from the RTL of commit
5acb712. Every run after it used ``signoff run signoff/sync_refiner.toml
--only rtl,equiv -j 8`` with the settings shown, on the RTL of commit
dc31936.

==========================================  ===================  ====================  ========================
Layout judged (settings)                    rtl registers        equiv registers       Run
==========================================  ===================  ====================  ========================
Area round's layout, RTL 5acb712            9,907 of 10,110      not run               runs/signoff_first.rst
(before)
build/final, -D synth_dir=build/eq_h/synth  9,907 of 10,110      10,110 of 10,110      build/signoff/eq_rtl
Placed DEF of build/eq_h/place,             9,907 of 10,110      10,110 of 10,110      build/signoff/
-D synth_dir=build/eq_h/synth                                                          eq_rtl_placed
-D final=build/eq_h/final_placed
-D final=build/eq_h/nodef (no DEF)          error                error                 build/signoff/
                                                                                       eq_rtl_synth
==========================================  ===================  ====================  ========================

The comparison judges the netlist that sign-off writes from the DEF of
``files.def``, so ``synth_dir`` alone changes only the equiv check's side.
To judge the netlist of build/eq_h/synth, its scan-stitched placement was
linked as ``build/eq_h/final_placed/sync_refiner.def``. Without a DEF both
checks stop on ``error run: files.def: there is no file
build/eq_h/nodef/sync_refiner.def``.

In every run the same 203 compare points rest on random runs. The report of
the run on the placed DEF reads as follows.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 274 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 203 of 31809 compare points rest on 20000 random cycles (gen_lane[0].u_correlator_lane.product_ic[10], gen_lane[0].u_correlator_lane.product_ic[11], gen_lane[0].u_correlator_lane.product_ic[12] and 200 more)

They are the upper 16 bits (6 to 21) of the four rotator products
``product_ic``, ``product_qs``, ``product_qc`` and ``product_is`` in each of
the three lanes (192 points) and bits 6 to 16 of the ramp generator's
``product`` (11 points). All are outputs of multipliers (12 by 10 bits in the
lanes, 17 by 17 in the ramp generator), and none is fed by an x. The random
runs found no difference in 64 runs of 20,000 cycles. The design was not
restructured for the comparison, and no register was listed as retimed.

Testbench
=========

The ten testbench runs pass in the Verilator build (``make sim-verilator
SIM_BUILD=build/eq_h/sim``) on the RTL of commit dc31936, and ``signoff run
signoff/sync_refiner.toml --only design,bench --out build/signoff/eq_bench
-j 4`` passed design (14 of 14) and bench (14 of 14, 113 s).

Bad case of the job
===================

The bad case of the job makes the round robin's default arm x in a copy of
the RTL and runs the job against the synthesized netlist, which cannot
match both values. ``make equivalence-x-bad`` must see the job fail. At
commit baa5866, with ``SYNTH_DIR=build/eq_h/synth``, the job ended
inconclusive (exit 2) with the diagnosis that a difference may rest on an
open bit of the reference, so the target passed. The same job on an
unchanged copy of the RTL is equal (exit 0, 13 s).

Not checked
===========

The placed netlist was not routed, and no whole sign-off was run on it. The
floorplan and placement stages ran into build/eq_h/place, and build/place,
build/synth and build/final were left as they were. The
gate-level simulation was not repeated on the new netlist. The two kinds of
findings in section 3 stay in the reference, so the job's log still lists
them.
