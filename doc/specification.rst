==========================================
Biratnagar-SYNC sync refiner specification
==========================================

.. sectnum::

Design
======

The sync refiner sharpens the fractional timing and residual frequency of up
to three tracked satellite cells after PSS and SSS lock. It keeps the PBCH
DMRS elements of the eight most recent SSB bursts in nine single-port SRAM
banks and correlates them coherently under the phase ramp predicted from the
cell's ephemeris Doppler and Doppler rate. A search step evaluates sixteen
timing and frequency candidates against eight SSB-index hypotheses, picks the
winner, re-centres the grid on it and halves its spacing. A converged cell is
tracked with a saturating vote filter. Every step produces one 64-bit result
record.

The block is the flat level ``sync_refiner`` on IHP SG13G2. Its ports,
register map, ring frames and result record are given in the interface
specification. This document gives the behaviour that the reference model and
the testbench check, bit for bit.

The sizes used throughout are listed in the table below.

========================  =====  ==========================================
Name                      Value  Meaning
========================  =====  ==========================================
``LANES``                 3      correlator lanes, 3, 4 or 6 allowed
``PASSES``                6      ceil(16 / LANES) passes a step
``CELLS``                 3      tracked cells
``HYPOTHESES``            8      SSB-index hypotheses
``BANKS``                 9      SRAM banks of 512 x 32 bits
``WINDOW``                8      bursts correlated in one pass
``ELEMENTS``              144    DMRS elements of one block
``PASS_CYCLES``           1152   cycles of one pass (WINDOW x ELEMENTS)
========================  =====  ==========================================

Size
----

The plan's estimate of about 31,000 cells was corrected from the first
synthesis by unit. After the area round the planned size is about 49,000
cells at ``LANES`` = 3, before scan and the layout's buffers, and 3 is the
allowed lane count nearest the original estimate. The planned cells by unit
are given in the table below (synthesis at the slow corner, RTL of commit
5acb712).

=====================  ======  =======================================
Unit                   Cells   Content
=====================  ======  =======================================
correlator_lane (3)    26,617  despread, rotation, metrics, one a lane
decision_unit          4,048   search, vote filter, records
gold_generator (8)     3,624   Gold sequences of the hypotheses
bank_array             5,228   nine banks with read registers
ring_node              2,857   ring node and register file
ramp_generator         1,968   phase ramp
capture_writer         1,818   capture and bank metadata
config_sync            1,433   configuration and status transfer
result_stream          1,068   result FIFO
gold_common, top       381     shared Gold state, top level
total                  49,042
=====================  ======  =======================================

Clocks, resets and modes
========================

Clocks
------

The block has two clock domains, asynchronous to each other.

===========  ==========  ====================  ============  ==================================
Clock        Port        Functional period     Shift period  Logic
===========  ==========  ====================  ============  ==================================
clk          clk         8.695 ns or 7.692 ns  40 ns         capture, banks, search, results
ring_clk     ring_clk    50 ns                 40 ns         ring node and register file
===========  ==========  ====================  ============  ==================================

One layout serves two speed grades, which differ only in the clk period:
115 MHz (8.695 ns) and 130 MHz (7.692 ns). Every cycle count in this
specification holds for both, so a step of 16 candidates, 6,934 cycles,
takes 60.3 us at 115 MHz and 53.3 us at 130 MHz. The port budgets are
absolute times and do not change with the grade.

Resets
------

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are active low, asserted asynchronously and released through a two-flop
reset synchronizer in their own domain. Each reset must be held low for at
least 250 ns, which is 5 ring_clk periods and 29 clk periods at 115 MHz
(32.5 at 130 MHz). This length lets the reset reach the other domain through
its two-flop synchronizer and clears an open handshake on both sides.

While clk is in reset, ``fft_tready`` and ``res_tvalid`` are low. While
ring_clk is in reset, ``ring_out_valid`` is low and ring input is ignored.
``fft_tready`` is first high at the fourth rising edge of clk after
``rst_n`` rises, and the first beat can transfer at that edge. The ring
node takes its first byte at the third rising edge of ring_clk after
``ring_rst_n`` rises. Each is one edge later when the release falls within
the setup time of the reset synchronizer.

A reset of one domain alone leaves the other running. Its effect on the
configuration transfer is given in section 6.5.

Modes
-----

In the functional mode ``func`` both ``scan_en`` and ``scan_mode`` are 0. In
the scan shift mode ``shift`` both are 1 and both clocks run at 25 MHz.
``scan_en`` is the test enable of every clock gate, so every gate is open
in shift. ``scan_mode`` takes each domain's reset straight from its port,
past the synchronizer. Full scan replaces every flip-flop. There are eight
chains. Chains 0 to 6 hold clk-domain registers only and chain 7 holds
ring_clk-domain registers only. No chain ends on the first stage of a
synchronizer.

In capture (``scan_mode`` 1, ``scan_en`` 0) each clock gate follows its
functional enable, and both resets are taken from their ports. Capture has
no mode of its own. The ``shift`` constraints hold only ``scan_mode`` at 1
and leave ``scan_en`` free, so every path into a scan flip-flop is timed in
``shift`` at 25 MHz, the functional data input as well as the scan input.
This covers capture with setup at 40 ns and hold at both corners, and the
paths into the SRAMs.
Capture at the functional rate in scan mode (an at-speed test) is not timed
and is not supported.

Capture
=======

FFT stream
----------

The capture writer takes the FFT output on the ``fft_`` AXI4-Stream. A beat
transfers when ``fft_tvalid`` and ``fft_tready`` are both high. Each beat
carries one subcarrier, I in ``fft_tdata[31:16]`` and Q in
``fft_tdata[15:0]``, both signed. ``fft_tuser`` names the cell slot, the PBCH
symbol and the burst number, as the interface specification gives.
``fft_tlast`` marks the last beat of a symbol. A symbol has 240 beats, for
subcarriers k = 0 to 239 of the PBCH span in increasing order. Symbols are
delimited by ``fft_tlast`` alone, and a new burst number does not start a
symbol.

``fft_tready`` is high whenever the clk domain is out of reset. Capture never
waits for the search.

Beats whose symbol field is 3 or whose cell field is 3 are not PBCH beats.
They are accepted and ignored, and they do not count as subcarriers.

Bursts and the bank ring
------------------------

One bank holds one burst for all three cells. Cell c uses words 144c to
144c + 143 for its elements and word 432 + c for its metadata. The other
words are unused.

The write bank takes the burst being captured. The other eight banks form
the window, ordered by age. With the write bank number w, window slot p
(p = 0 oldest to 7 newest) is bank (w + 1 + p) mod 9. After reset w is 8, so
slots 0 to 7 are banks 0 to 7.

The first PBCH beat after reset sets the write bank's burst number. A later
PBCH beat whose burst number differs from it starts a new burst. The write
bank becomes the newest window bank, and bank (w + 1) mod 9, the oldest
window bank, becomes the write bank and takes the new burst number. Its
three valid flags are cleared, and a rewrite still running in it stops and
sets no flag. A block in progress is abandoned.

Blocks and elements
-------------------

A block is one cell's three PBCH symbols of one burst, symbol fields 0, 1 and
2 in that order. Each symbol is 240 beats ending with ``fft_tlast`` on the
240th. A block starts at the first beat of a symbol-0 symbol of an enabled
cell, unless that beat carries ``fft_tlast``. At that beat the capture
writer takes the cell's DMRS offset v = N_ID mod 4 and keeps it for the
whole block. A symbol-0 beat with ``fft_tlast`` and no block in progress
starts nothing and writes nothing.

The elements are the beats at subcarriers k = 4m' + v, as in the table below.

======  ========================================  ========  ===============
Symbol  Subcarriers                               Elements  Element index n
======  ========================================  ========  ===============
0       k = v, v + 4, ... v + 236                 60        0 to 59
1       as symbol 0, but only k < 48 or k >= 192  24        60 to 83
2       k = v, v + 4, ... v + 236                 60        84 to 143
======  ========================================  ========  ===============

Element n is written as received, I in bits 31:16 and Q in bits 15:0, at
word 144c + n of the write bank.

The block is abandoned, and never becomes valid, when any of these occurs
before its last beat: a PBCH beat of another cell, another burst or an
unexpected symbol field; ``fft_tlast`` on a beat other than the 240th of a
symbol; a 240th beat without ``fft_tlast``; a reset. The words it wrote stay
in the bank. The beat that abandons it is not written.

The first beat of a block clears its cell's valid flag in the write bank,
which is the bank that the block goes to. A rewrite of that cell's words in
that bank that is still running (section 3.4) stops and sets no flag. A
valid slot therefore holds exactly one block, rescaled by its own exponent.
A later block of the cell in the same burst replaces the earlier one, and
if the later block is abandoned, the bank holds no valid block for the
cell.

Block exponent and rewrite
--------------------------

The block exponent depends on all 144 elements, so each block is rewritten
in place after its last beat.

For every I and Q value x of the block, let u = x when x >= 0 and u = -x - 1
when x < 0 (the bitwise inverse). With P the largest u of the block, the
exponent e is the smallest value in 0 to 4 for which P < 2^(11 + e). Each
value becomes the 12-bit mantissa x >>> e (arithmetic shift right). The word
is rewritten as I mantissa in bits 23:12, Q mantissa in bits 11:0 and zeros
in bits 31:24. After the last element, the metadata word 432 + c is written
with the burst number in bits 14:3, e in bits 2:0 and zeros elsewhere.

The rewrite reads and writes each of the 144 words once. Element writes of
the write bank take priority over it, so no beat waits. It finishes within
432 cycles of the block's last beat. A bank whose rewrite is in progress is
busy.

Valid flags and identity changes
--------------------------------

27 flags record which bank holds a valid block for which cell. They are
cleared by ``rst_n``. A bank's three flags are cleared when it becomes the
write bank (section 3.2), and a cell's flag in the write bank at the first
beat of the cell's block (section 3.3). A cell's flags are cleared in every
bank when its identity changes, which is when a set is applied whose N_ID
differs from the cell's current N_ID or whose enable bit differs from the
cell's current one.

A block's flag is set when its rewrite ends, and only when the cell is
still enabled and no identity change of the cell was applied between the
block's first beat and the end of its rewrite. A change applied in the
cycle of the block's first beat is already in the offset that the block
takes and does not make the block stale. A block of an identity that
changed during its capture or rewrite therefore never becomes valid,
however many changes there were.

A bank enters the window for reading when it is no longer the write bank and
no rewrite in it is in progress. A busy bank is read as invalid for every
cell. When a bank enters the window and holds a valid block for cell c, cell
c is marked fresh.

Search
======

Steps and passes
----------------

A step evaluates 16 candidates for one cell in ``PASSES`` passes. In pass q
lane l evaluates candidate index n = q x LANES + l. A lane whose n is 16 or
more is idle in that pass. Candidate n lies on the four by four grid at
timing column i = n mod 4 and frequency column j = n div 4.

A step is prepared while the last pass of the step before it reads, or at
once when no step runs. Its window is snapshot when it is prepared and kept
for all of its passes. Slot p of the snapshot is valid when the bank holds a valid block for
the cell and is not busy. The metadata words of all eight slots are read
together, giving each slot's burst number b(p) and exponent e(p). E is the
largest e(p) of the valid slots, or 0 when none is valid.

A pass reads slot p = 0 to 7 in turn and, within each slot, elements n = 0 to
143 in turn, 1,152 cycles in all. An invalid slot is not read and gives
zeros for I and Q. A valid slot's mantissas are shifted right arithmetically
by E - e(p), so every lane sees one scale.

Gold sequences
--------------

Hypothesis h (0 to 7) uses the PBCH DMRS Gold sequence c of the cell's N_ID
with the initial value

    c_init = 2^11 (h + 1) (floor(N_ID / 4) + 1) + 2^6 (h + 1) + (N_ID mod 4)

and the usual length-31 generators x1 and x2 with Nc = 1600: x1(0) = 1,
x1(1..30) = 0, the bits of c_init give x2(0..30), and
c(n) = x1(n + 1600) xor x2(n + 1600). Element n of every slot uses the bits
s0 = 1 - 2 c(2n) and s1 = 1 - 2 c(2n + 1). The sequence restarts at the
first element of every slot.

The start states x2(1600..1630) of the 24 hypotheses of the three cells are
computed when a set with a new identity is applied. A cell has no step until
its start states are ready, at most 1,700 cycles after the set is applied.

Predicted phase ramp
--------------------

Phases are unsigned 16-bit numbers in which 2^16 is one turn, and every
phase sum and product below is taken modulo 2^16. For slot p let
D = b(p) - NREF taken as a signed 12-bit number (-2048 to 2047), and
T = D (D - 1) / 2, an exact integer. The ramp of symbol s (0, 1, 2) of slot p
is

    A(p) = DA x D + DR x T
    B(p) = SA + SR x D
    R(p, s) = A(p) + s x B(p)

where DA, DR, SA, SR and NREF come from the cell's applied set (DA, DR, SA
and SR read as signed 16-bit values). DA is the phase advance from one burst
to the next at burst NREF and DR its change per burst. SA is the phase
advance from one symbol to the next at burst NREF and SR its change per
burst.

Candidates
----------

A cell at search level L has the half spacings Th = TH0 >> L and
Fh = FH0 >> L (logical shifts of the 16-bit values) around its centre Tc, Fc.
Candidate n has the timing and frequency

    tau(n) = Tc + (2i - 3) x Th
    f(n)   = Fc + (2j - 3) x Fh

The phase of element n at subcarrier k of symbol s in slot p is

    phi = R(p, s) + (p - 7) x f(n) - k x tau(n)

Timing is thus a phase slope across subcarriers in turns per subcarrier, and
frequency a phase step from burst to burst in turns per burst period.

Rotation and despreading
------------------------

The quarter-wave table holds Q(r) = round(511 sin(2 pi (r + 0.5) / 1024))
for r = 0 to 255. With the table index t = phi[15:6], the quadrant
t[9:8] and r = t[7:0], the sine S and cosine C are given below.

========  =============  =============
Quadrant  S              C
========  =============  =============
0         Q(r)           Q(255 - r)
1         Q(255 - r)     -Q(r)
2         -Q(r)          -Q(255 - r)
3         -Q(255 - r)    Q(r)
========  =============  =============

The element (I, Q) is rotated back by the phase, and the 13-bit results are

    yI = (I C + Q S) >>> 9
    yQ = (Q C - I S) >>> 9

For each hypothesis the element is despread into

    zI = s0 yI + s1 yQ
    zQ = s0 yQ - s1 yI

and zI and zQ are added into that hypothesis's two 25-bit accumulators,
which start from zero at the first element of the pass. No value overflows
its width.

Metric
------

After the pass, hypothesis h of the lane has the magnitude
M(h) = max(a, b) + (min(a, b) >> 1), with a and b the absolute values of its
two accumulators. The lane's metric is the largest M(h), and its hypothesis
the lowest h that reaches it.

The step's winner is the candidate with the largest metric. A tie goes to the
lower candidate index. The winner's metric M, its hypothesis H and its
columns i* and j* decide the step. The reported metric is M[23:8].

Decision
========

Search
------

A searching cell at level L with a reported metric at or above THRESH moves
its centre to the winner, Tc = tau(winner) and Fc = f(winner), and goes to
level L + 1. When L + 1 equals the finest level LF, the cell has converged.
It then tracks at level LF with its vote counter at 16.

LF is the field ``LEVELS[2:0]``. A value of 0 is taken as 1.

Tracking
--------

A tracking cell runs one step for each burst that makes it fresh, at level
LF, so that every vote comes from a new window.

The timing vote counter has five bits. It counts up when i* is 2 or 3 (the
winner is later than the centre) and down when i* is 0 or 1. When it reaches
31, Tc steps by +2 Th and the counter returns to 16. When it reaches 0, Tc
steps by -2 Th and the counter returns to 16.

The grid has no centre column, so the frequency centre moves only when the
winner lies in an outer column. Fc steps by -2 Fh when j* is 0 and by +2 Fh
when j* is 3.

Loss of lock
------------

A step whose reported metric is below THRESH counts as loss of lock, in
search and in tracking. The cell returns to search at level 0 from its
configured centre TC0, FC0 with its vote counter at 16.

Scheduling
----------

Steps run one at a time. A cell has work when it is enabled, its start states
are ready, no set is waiting for it, and one of these holds:

* it searches at level 0 and all eight window slots are valid for it;
* it searches at a level above 0;
* it tracks and is fresh.

The cells with work are served round-robin, starting after the cell of the
last step. After ``rst_n``, cell 0 is served first. The choice of the next
step's cell, the work decision, reads the window two cycles before the bank
array takes the step's snapshot (section 4.1). Fresh is cleared when the
cell's step begins to read. A search at level 0 needs all eight bursts, so
a cell never converges on a partly filled window.
A slot lost later, by an abandoned block or a missed burst, is read as zeros.

A step starts only when the records in the result FIFO and the steps started
but not yet reported number fewer than eight. A full FIFO therefore holds the
next step at its start, loses no record and never stops capture.

Overrun
-------

A step holds the eight banks of its snapshot until its last read. When a new
burst makes one of them the write bank, capture goes ahead, and the step is
abandoned and reported with the overrun flag. Its record carries the metric
0, the hypothesis 0, the lock flag that a metric of 0 gives, and the cell's
unchanged state. A step that is prepared but has not begun to read when this
happens gives no record and is prepared again. A searching cell repeats
the same level at its next step. A tracking cell waits until it is fresh
again.

A burst switch in the cycle of the work decision or in the cycle before it
also drops the prepared step, as does any later switch before the step
begins to read. The step gives no record and is prepared again if the cell
still has work. A search at level 0 therefore never runs on fewer than
eight valid slots.

Throughput
----------

With steps running back to back, consecutive result records are at most
PASSES x 1,152 + 24 cycles apart. Steps are not back to back where the
decision of the running step leaves the prepared step's cell without work,
for example because a set waits for it, since the next step is then
prepared from idle and starts up to 27 cycles later. The record of such a
step comes at most PASSES x 1,152 + 51 cycles after the one before. The
time from a step's last accumulate to the next step's first rotated
element is at most 24 cycles.

Overrun timing
--------------

From release 3.0 the overrun of section 5.5 has the port timing below, for
use by tests. Cycles are rising edges of clk. A beat is counted at the edge
at which ``fft_tvalid`` and ``fft_tready`` are both high, and a record at
the edge at which ``res_tvalid`` and ``res_tready`` are both high, with the
result FIFO empty. F is the edge of the first beat of a burst with a new
burst number, and R is the edge at which a step's record leaves, or would
leave without the burst. P is the edge at which a step's preparation
begins, where the internal prepare strobe rises. The events of a step and
of a burst are given in the table below.

================================================================  ==========================
Event                                                             Edge
================================================================  ==========================
the burst's bank becomes the write bank                           F + 1
the banks of a held or prepared step are lost                     F + 2
a step prepared at P = F + 2 or F + 3 is dropped                  P + 1
a step's last read                                                R - 22
the decision unit takes the step's last pass                      R - 6
last first beat F that abandons the step                          R - 24
overrun record of an abandoned step                               F + 5
start of the next step of back-to-back steps                      R - 1
start of the next step after a drop, at the latest                F + 30
start of a step from idle that a burst gives work, at the latest  F + 31
record of a step, after its start                                 PASSES x 1,152 + 24
================================================================  ==========================

A burst whose first beat comes at R - 23 or later leaves the step's record
as it would have been, because the step no longer reads its banks. Up to
R - 4 it drops only the prepared step, which gives no record. From R - 3 on
it finds the next step of back-to-back steps started, and a started step
has begun to read in the sense of section 5.5 (its first read follows two
cycles later), so that step is abandoned with an overrun record at F + 5. With steps back to back, records are
PASSES x 1,152 + 22 cycles apart, so a step's last read comes 6,912 cycles
after the record before it, and the last first beat that abandons the step
6,910 cycles after that record.

A step prepared at F + 1 or earlier loses its banks at F + 2. A step
prepared at F + 2 or F + 3 took its work decision from the window before
the switch, so it is dropped as well (section 5.5), one edge after its
preparation begins.

After a drop or an abandon the next step starts at the latest at F + 30,
when a cell has work, fewer than eight records are pending and the bank
array had answered the prepared step. This holds for every burst after the
running step's last read with steps back to back. The start varies by
eight cycles with the write bank, because the bank array turns its
metadata ring by up to eight places, one a cycle, and a decision in the
cycle of the drop holds the new preparation for one cycle. The next record
then leaves at the latest at F + PASSES x 1,152 + 54 (F + 6,966).

A step whose preparation the bank array had not yet answered when its
banks were lost is prepared again only after that answer, which comes at
most 26 cycles after the preparation began. This happens to a burst
during the running step's last pass, and to a step prepared from idle,
for example after a decision has cancelled the prepared step. The next
step then starts at the latest at F + 45, and its record leaves at the
latest at F + PASSES x 1,152 + 69 (F + 6,981).

Register ring
=============

Frames
------

Configuration and ephemeris arrive on a daisy-chained ring in ring_clk. A
frame is three bytes on consecutive valid cycles: a header, an address and a
data byte. The header holds the operation in bits 7:6 and a hop count in
bits 5:0. The node forwards every byte two ring_clk cycles after it arrives,
with the changes below.

==============  ============  ==========================================
Operation       Hop count     Action of this node
==============  ============  ==========================================
01 (write)      0             writes data at address, forwards op 11
10 (read)       0             forwards op 11 with the register's value
01 or 10        above 0       forwards the frame with the hop count less 1
00 or 11        any           forwards the frame unchanged
==============  ============  ==========================================

A cycle with ``ring_in_valid`` low ends any frame in progress, and the next
valid byte is a header. A frame cut short by such a gap has no effect and is
forwarded as it came, with its header changed as above.

Configuration sets
------------------

Each cell has a set of registers in the ring domain. A write to any register
of cell c's set clears its committed mark. Writing 1 to bit c of COMMIT sets
the mark and queues the set for transfer. Only a committed set is ever
transferred, so a set is applied either whole or not at all.

Transfer
--------

The ring side transfers one set at a time, in cell order among those queued.
It copies the set into a holding register, which stays constant until the
transfer ends, and toggles a request. The clk side synchronizes the toggle in
two flops, copies the held set and returns an acknowledge toggle through two
flops. The request passes a third flop on the clk side, so that a clear from
the other domain's reset is never later than the copy.

The clk side applies a received set at once when the cell has no step
started or prepared, and otherwise when that step ends. It acknowledges after
applying. Applying a set returns the cell to search at level 0 from TC0, FC0
with its vote counter at 16 and clears its fresh mark. The lock and overrun
bits of its ``STATE`` keep the values of its last step. An identity change
(section 3.5) also clears the cell's flags and recomputes its start states.

Status
------

The clk side sends each cell's status to the ring domain by the same
handshake, continuously, one snapshot of all three cells per transfer. The
status registers are read-only.

Reset behaviour
---------------

Both resets clear the handshake on both sides. Each side's request and
acknowledge flops, and the third flop of the request, are cleared by its own
reset, and synchronously, with priority over any copy, by the other domain's
reset brought in through a two-flop synchronizer. The two synchronizer flops
of a toggle follow the other side's flop, which that side's reset has already
cleared. The held data is not reset.

After ``ring_rst_n`` alone, the register file returns to its reset values,
every committed mark and queued transfer is cleared, and the clk side keeps
its applied sets and goes on. Nothing is sent until the next commit.

After ``rst_n`` alone, the clk side starts with every cell disabled at level
0 with its centre at 0 and its vote counter at 16, every
valid flag clear, the write bank at 8 and the result FIFO empty. Once the
ring side sees the clk domain out of reset, it queues every cell whose set is
still committed, and sends them in cell order. A cell whose set was written
after its last commit stays disabled until it is committed again.

Test
====

In shift mode the chains load through ``scan_in[7:0]`` and unload through
``scan_out[7:0]``, with ``scan_en`` high. Chain lengths follow the layout and
are listed in the integration notes. In functional mode ``scan_out`` follows
the last register of its chain.

Weak-step rule
==============

Release 1.3 changed the tracking decision in metal alone on release 1.2's
base layers, and from release 2.0 the rule is part of the RTL, the
reference model and the testbench. The sections above specify release 3.0,
apart from the tracking decision given in this section. Sections 5.1 to
5.3 give the decision of release 1.2.

Weak tracking steps
-------------------

A tracking step whose reported metric is below THRESH is weak. In release
1.3 a tracking cell returns to search only after two consecutive weak
steps.

The first weak step holds the cell. Its centre Tc and Fc, its spacing, its
level and its vote counter stay as they were. The step's record carries the
step's own metric and hypothesis with lock 0, tracking 1 and overrun 0, and
the unchanged centre and vote counter. A second consecutive weak step is
loss of lock as in section 5.3. A search step below THRESH restarts the
search as in section 5.3.

A fading burst or a cell near the edge of its beam can give one marginal
window, and that window should not discard the timing and frequency that
tracking has followed since convergence. Applying the weak step as a
tracking step would let noise move the centre instead. A vote counter at 30
or 1 steps Tc on the noise vote and needs 16 locked steps to step back, and
a noise winner in an outer column moves Fc to where no locked step moves it
back (design review, finding EC-1).

Weak flag
---------

Each cell has one weak flag. Its response to each event of the cell is
given in the table below.

==========================  =========  ==================
Event of the cell           Weak flag  Cell
==========================  =========  ==================
weak step, flag clear       set        held
weak step, flag set         cleared    loss of lock
any other decision          cleared    as in release 1.2
set applied                 cleared    as in release 1.2
``rst_n``                   cleared    as in release 1.2
overrun                     unchanged  as in release 1.2
``ring_rst_n`` alone        unchanged  as in release 1.2
==========================  =========  ==================

Only decided steps count, so two weak steps with an overrun between them
are consecutive. With THRESH at 0 no reported metric is below it, and no
step is weak. The flag adds no cycle to a step, and back-to-back steps
keep their overhead of 22 cycles over PASSES x 1,152 (section 5.6).

Records and status
------------------

A record with overrun 0, lock 0 and tracking 1 is a held step. In release
1.2 lock 0 with tracking 1 appears only in the record of an overrun, which
carries overrun 1 (section 5.5), so the overrun bit tells the two apart.
After a held step the cell's status shows lock 0 from that decision,
tracking 1 and overrun 0. The interface specification lists the record
fields of each release.

Registers
---------

The rule adds four flip-flops to the decision unit, listed in the table
below. All four are cleared by ``rst_n``.

=========================  =====  =========================  =======================================
Register                   Count  Clock                      Content
=========================  =====  =========================  =======================================
``gen_cell[c].weak_flag``  3      position clock of cell c   weak flag of cell c
``step_weak``              1      step broadcast clock       flag of the cell whose step starts
=========================  =====  =========================  =======================================

The position clock of a cell ticks only on a decision of that cell or a
set applied to it, so the flag needs no enable of its own. The hold is
decided from registers alone: the decision's lock bit, the step's tracking
bit (``step_tracking``) and the step's copy of the flag. The copy keeps the
select on the running cell off the decision path (EC-2). The step's
tracking bit is used because the overrun path's per-cell tracking select
follows the prepared cell once the run ends, and at the decision that is
already the next cell (EC-6).

A cell's flag cannot change during its own step, since a set waits for the
step to end and the decision ends it. The decision unit asserts at every
decision that ``step_weak`` equals the running cell's flag.
