=========================================
Biratnagar-SYNC sync refiner interface
=========================================

.. sectnum::

Ports
=====

The block ``sync_refiner`` has the ports below. Every input is driven by
``sg13g2_buf_4`` and every output drives 20 fF. Port delays count from the
mean clock arrival at the block's registers, because the FFT and
sync-controller neighbours are balanced to the same clock root.

================  ===  =====  =====  ========  ===========================  ==========================
Port              Dir  Width  Edge   Clock     Function                     Budget in func (max)
================  ===  =====  =====  ========  ===========================  ==========================
clk               in   1      north  \-        main clock, 115 MHz          \-
rst_n             in   1      west   async     clk domain reset, low        asynchronous
fft_tdata         in   32     west   clk       I in 31:16, Q in 15:0        3.9 ns input delay
fft_tvalid        in   1      west   clk       beat valid                   3.9 ns input delay
fft_tlast         in   1      west   clk       last beat of a symbol        3.9 ns input delay
fft_tuser         in   16     west   clk       cell, symbol, burst          3.9 ns input delay
fft_tready        out  1      west   clk       beat accepted                3.9 ns output delay
res_tdata         out  64     east   clk       result record                4.3 ns output delay
res_tvalid        out  1      east   clk       record valid                 4.3 ns output delay
res_tready        in   1      east   clk       record accepted              4.3 ns input delay
ring_clk          in   1      north  \-        ring clock, 20 MHz           \-
ring_rst_n        in   1      north  async     ring domain reset, low       asynchronous
ring_in_data      in   8      north  ring_clk  ring byte in                 20 ns input delay
ring_in_valid     in   1      north  ring_clk  ring byte valid              20 ns input delay
ring_out_data     out  8      north  ring_clk  ring byte out                20 ns output delay
ring_out_valid    out  1      north  ring_clk  ring byte valid              20 ns output delay
scan_en           in   1      west   \-        scan shift enable            0 in func
scan_mode         in   1      west   \-        test mode                    0 in func
scan_in           in   8      west   chain     chain inputs                 no path in func
scan_out          out  8      east   chain     chain outputs                4.3 ns output delay
================  ===  =====  =====  ========  ===========================  ==========================

All minimum input and output delays are 0 ns. Scan chains 0 to 6 are clocked
by clk and chain 7 by ring_clk. In the shift mode both clocks have a period of
40 ns, ``scan_mode`` and ``scan_en`` are 1, and ``scan_in``, ``scan_out`` and
``scan_en`` have 10 ns of input or output delay, as do all other data ports.

FFT stream
==========

The fields of ``fft_tuser`` are given in the table below. A beat whose cell
field or symbol field is 3 is accepted and ignored.

=====  =========  ==================================================
Bits   Field      Meaning
=====  =========  ==================================================
1:0    cell       cell slot 0 to 2
3:2    symbol     PBCH symbol 0 to 2 of the SSB block
15:4   burst      burst number, modulo 4096
=====  =========  ==================================================

The burst number is the one that the sync controller counts for the SSB
burst period. It is stored with each block and survives a clk reset, so the
predicted ramp always refers to the burst's own number.

Result record
=============

A record leaves on ``res_tdata`` when ``res_tvalid`` and ``res_tready`` are
both high. ``res_tdata`` and ``res_tvalid`` hold while ``res_tready`` is low.
The fields are given in the table below.

=====  ==========  ================================================================
Bits   Field       Meaning
=====  ==========  ================================================================
63:48  tc          timing centre after the decision, turns x 2^16 per subcarrier
47:32  fc          frequency centre after the decision, turns x 2^16 per burst
31:16  metric      M[23:8] of the winner, 0 for an overrun
15:14  cell        cell of the step
13     overrun     the step was abandoned
12     lock        metric at or above THRESH
11     tracking    the cell tracks after the decision
10:8   level       level at which the step ran
7:5    hypothesis  winning SSB-index hypothesis, 0 for an overrun
4:0    vote        timing vote counter after the decision
=====  ==========  ================================================================

Records leave in the order in which their steps end. The FIFO holds eight.

Register ring
=============

Frames
------

A frame is three bytes on consecutive cycles with ``ring_in_valid`` high:
the header {operation[1:0], hop count[5:0]}, the address and the data. The
node passes each byte to ``ring_out_data`` exactly two ring_clk cycles later.
Operation 01 writes and 10 reads. The node with hop count 0 carries the
operation out, replaces the operation by 11 and, for a read, replaces the
data by the register's value. A node that sees a hop count above 0 forwards
the header with the count less one. Operations 00 and 11 pass unchanged.

Register map
------------

Registers are eight bits wide. Cell c (0 to 2) has its set at base
0x20 x c. Multi-byte values are little endian. Unused bits and unlisted
addresses read 0. Writes to read-only or unlisted addresses are ignored.
Every register of a set resets to 0, so a cell starts disabled.

The registers of one cell's set are listed in the table below.

======  ===========  ====  ===============================================
Offset  Name         Bits  Meaning
======  ===========  ====  ===============================================
0x00    CTRL         0     ENABLE, 1 tracks the cell
0x01    NID_LO       7:0   N_ID[7:0], physical cell identity
0x02    NID_HI       1:0   N_ID[9:8]
0x03    TC0_LO       7:0   configured timing centre TC0[7:0]
0x04    TC0_HI       7:0   TC0[15:8]
0x05    FC0_LO       7:0   configured frequency centre FC0[7:0]
0x06    FC0_HI       7:0   FC0[15:8]
0x07    TH0_LO       7:0   timing half spacing at level 0, TH0[7:0]
0x08    TH0_HI       7:0   TH0[15:8]
0x09    FH0_LO       7:0   frequency half spacing at level 0, FH0[7:0]
0x0A    FH0_HI       7:0   FH0[15:8]
0x0B    LEVELS       2:0   finest level LF, 0 is taken as 1
0x0C    THRESH_LO    7:0   lock threshold on the metric, THRESH[7:0]
0x0D    THRESH_HI    7:0   THRESH[15:8]
0x0E    DA_LO        7:0   burst phase advance at NREF, DA[7:0]
0x0F    DA_HI        7:0   DA[15:8]
0x10    DR_LO        7:0   change of DA per burst, DR[7:0]
0x11    DR_HI        7:0   DR[15:8]
0x12    SA_LO        7:0   symbol phase advance at NREF, SA[7:0]
0x13    SA_HI        7:0   SA[15:8]
0x14    SR_LO        7:0   change of SA per burst, SR[7:0]
0x15    SR_HI        7:0   SR[15:8]
0x16    NREF_LO      7:0   burst number at which DA and SA hold, NREF[7:0]
0x17    NREF_HI      3:0   NREF[11:8]
======  ===========  ====  ===============================================

A write to offsets 0x00 to 0x17 of cell c clears the cell's committed mark.

The global and status registers are listed in the table below.

=============  ==========  ====  ===  ===============================================
Address        Name        Bits  R/W  Meaning
=============  ==========  ====  ===  ===============================================
0x60           COMMIT      2:0   W    1 in bit c commits cell c's set, reads 0
0x61           COMMITTED   2:0   R    committed marks
0x61           QUEUED      6:4   R    sets waiting for transfer
0x62           IDENT       7:0   R    0xB5
0x63           CLK_STATE   0     R    1 when the clk domain is out of reset
0x70 + 8c      STATE       0     R    cell c enabled
0x70 + 8c      STATE       1     R    cell c tracks
0x70 + 8c      STATE       2     R    lock flag of cell c's last step
0x70 + 8c      STATE       5:3   R    cell c's level
0x70 + 8c      STATE       6     R    overrun flag of cell c's last step
0x71 + 8c      TC_LO       7:0   R    cell c's timing centre Tc[7:0]
0x72 + 8c      TC_HI       7:0   R    Tc[15:8]
0x73 + 8c      FC_LO       7:0   R    cell c's frequency centre Fc[7:0]
0x74 + 8c      FC_HI       7:0   R    Fc[15:8]
0x75 + 8c      VOTE        4:0   R    cell c's vote counter
=============  ==========  ====  ===  ===============================================

Status registers read 0 until the first status transfer after either reset.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is given
in the table below.

==================================================  ==================================================================
Requests                                            Outcome
==================================================  ==================================================================
Element write and another cell's rewrite, one bank  The element write goes first. The rewrite waits, so no beat waits.
Block start and its cell's rewrite, one bank        The rewrite stops and sets no flag (specification, section 3.3).
New write bank and a rewrite in it                  The rewrite stops and sets no flag (specification, section 3.2).
Capture and a step on one bank                      Capture goes ahead. A step that reads is reported with the overrun flag.
Ring write to a set during a step                   The step runs on the applied set. The write clears the committed mark.
Commit of a cell during its transfer                The transfer ends, then the set is queued and sent again.
Commits of several cells at once                    Sets are sent in cell order 0, 1, 2.
Set received for a cell with a step                 Applied when the step ends, before the cell's next step.
Read and write frames to one register               Frames act in ring order. A read returns the value before any later frame.
Full result FIFO and a finished step                No record is lost. The next step waits at its start.
rst_n during a transfer                             Both sides clear the handshake. The clk side applies nothing partly.
ring_rst_n during a transfer                        The clk side applies the set whole or not at all and keeps its sets.
rst_n and ring_rst_n together                       Both domains start as after power-up.
==================================================  ==================================================================

Weak-step rule
==============

Release 1.3 changed the tracking decision in metal alone on release 1.2's
base layers, and every later release keeps the rule. The sections above
hold for every release, apart from the two rows of section 5 in which a
rewrite stops, which hold from release 3.0. The specification gives the
rule in its section on the weak-step rule. The first tracking step below
THRESH holds the cell, and only a second consecutive one is loss of lock.

Result records
--------------

A held step gives one more combination of the record's overrun, lock and
tracking bits. The combinations of each release are given in the table
below. The level field carries the level at which the step ran in every
record. The metric and hypothesis fields carry the step's winner in every
record except an overrun, which carries 0 in both.

=============================  ========  ============  =======  =====  ========  =====================================
Step                           Release   Decision      overrun  lock   tracking  tc, fc and vote
=============================  ========  ============  =======  =====  ========  =====================================
step at or above THRESH        1.2, 1.3  strong        0        1      0 or 1    centre and counter after the decision
weak tracking step             1.2       loss of lock  0        0      0         TC0, FC0 and 16
first weak tracking step       1.3       held          0        0      1         unchanged centre and counter
second consecutive weak step   1.3       loss of lock  0        0      0         TC0, FC0 and 16
search step below THRESH       1.2, 1.3  loss of lock  0        0      0         TC0, FC0 and 16
overrun                        1.2, 1.3  \-            1        0 (1)  0 or 1    unchanged centre and counter
=============================  ========  ============  =======  =====  ========  =====================================

Releases 2.0, 2.1 and 3.0 give the records of release 1.3.

Overrun records
---------------

Release 3.0 reports only a step that has begun to read (specification,
sections 5.5 Overrun and 5.7 Overrun timing). The overrun records of each
release are given in the table below.

=============================================  ===============  ===============
Step that loses its banks                      1.2 to 2.1       3.0
=============================================  ===============  ===============
step that reads                                overrun record   overrun record
prepared step, another step reading            no record        no record
prepared step, another step finishing          no record        no record
prepared step, no step running or finishing    overrun record   no record
=============================================  ===============  ===============

In releases 1.2 to 2.1 the overrun record of a prepared step with no step
running was no turn of the round robin, because the last served cell is
taken only at a step's start, so the same cell was prepared again and its
records showed it twice in a row. That record also cleared the cell's
fresh flag and set its overrun status with the lock flag that a metric of
0 gives. Release 3.0 prepares the step again with the cell's state as it
was. A burst whose first beat comes after a step's last read leaves that
step's record as it would have been. In releases 1.2 to 2.1 such a burst
could, on the cycle of the step's last take or decision, lose the step's
record and stop the block until ``rst_n`` (integration notes, section 15
Release 3.0).

An overrun record carries lock 1 only when THRESH is 0, and its tracking
bit is the cell's own. In release 1.2 lock 0 with tracking 1 therefore
appears only in the overrun record of a tracking cell. In release 1.3 the
overrun bit tells a held step from such a record.

Status registers and ports
--------------------------

The status registers keep their meaning. After a held step ``STATE`` of the
cell shows lock 0 from that decision, tracking 1 and overrun 0, and
``TC_LO`` to ``VOTE`` read the unchanged centre and counter. The ports,
their timing, the register map, the ring frames, the record format and the
step overhead are those of release 1.2.
