Tilefish-BSE interface
======================

``bse`` receives channel estimates on a 128-bit AXI4-Stream slave in clk_core, sends one 64-bit
result beat per selected user on an AXI4-Stream master in clk_core, and is configured over APB3 in
pclk. The two clocks are asynchronous. The cycle bounds of this document hold with clk_core at its
rated period (709 ps, 667 ps in the 1.5 GHz grade) and pclk from 10 to 30 ns. The arithmetic
behind the results is given in the document Tilefish-BSE specification and, bit-exact, in the
reference model.

Ports
-----

==================  =====  =====  ==========  ===========================================================
port                dir    width  clock       description
==================  =====  =====  ==========  ===========================================================
clk_core            in     1                  core clock
pclk                in     1                  APB clock
core_rst_n          in     1      clk_core    core reset, active low, synchronized inside
presetn             in     1      pclk        APB reset, active low, synchronized inside
est_tvalid          in     1      clk_core    estimate beat valid
est_tready          out    1      clk_core    estimate beat accepted
est_tdata           in     128    clk_core    four estimate samples
est_tlast           in     1      clk_core    last beat of a subband
est_tuser           in     16     clk_core    candidate count and subband id
res_tvalid          out    1      clk_core    result beat valid
res_tready          in     1      clk_core    result beat accepted
res_tdata           out    64     clk_core    result beat
res_tlast           out    1      clk_core    last result beat of a subband
apb_paddr           in     12     pclk        byte address
apb_psel            in     1      pclk        select
apb_penable         in     1      pclk        access phase
apb_pwrite          in     1      pclk        write
apb_pwdata          in     32     pclk        write data
apb_prdata          out    32     pclk        read data
apb_pready          out    1      pclk        1 except while the APB reset is applied
apb_pslverr         out    1      pclk        access refused
irq                 out    1      pclk        interrupt, level, active high
scan_en             in     1                  scan enable, 0 in func
test_mode           in     1                  test mode, 0 in func
scan_in             in     8                  scan chain inputs, connected by the flow
scan_out            out    8                  scan chain outputs, tied to 0 in the RTL
==================  =====  =====  ==========  ===========================================================

Estimate stream
---------------

A beat is transferred in a clk_core cycle in which ``est_tvalid`` and ``est_tready`` are both 1.
Cycles without a transfer carry no meaning, and only transferred beats are counted. A frame is the
sequence of beats from the first beat after an ``est_tlast`` (or after a core reset) up to and
including the next beat with ``est_tlast`` = 1. A frame carries one subband of U candidates
(1 to 16) in G = ceil(U / 4) user groups and 256 G beats.

Beat order
^^^^^^^^^^

Beat n of a frame, counting from 0, carries group g = n mod G of sample word w = n div G, where
w = 8b + p for beam b (0 to 31) and PRB p (0 to 7). The beam is outermost, then the PRB, then
the group. At U = 16 the frame has 1,024 beats. At U = 5 beat 0 carries users 0 to 3 of b = 0,
p = 0, beat 1 users 4 to 7 of the same sample, and beat 2 users 0 to 3 of b = 0, p = 1.

=====================  ===========================================================
est_tdata bits         contents
=====================  ===========================================================
32k + 15 to 32k        I of user 4g + k (k = 0 to 3), two's complement
32k + 31 to 32k + 16   Q of user 4g + k, two's complement
=====================  ===========================================================

Slots of users 4g + k >= U in the last group carry data that is ignored.

=====================  ===========================================================
est_tuser bits         contents
=====================  ===========================================================
4:0                    U, the candidate count
12:5                   subband id
15:13                  reserved, value ignored, must hold over the frame
=====================  ===========================================================

``est_tuser`` is latched from the first beat of a frame and must hold on every beat of it.

Framing errors
^^^^^^^^^^^^^^

A frame is discarded when one of the following holds. Each cause sets its ERROR event once per
frame, and several causes can be set for one frame.

=============  ===  ======================================================================
cause          bit  condition
=============  ===  ======================================================================
BEAT_COUNT     0    U is in range and the frame does not have 256 G beats. An early
                    ``est_tlast`` is seen at the last beat, and a missing one at beat
                    256 G, after which beats are accepted and dropped until ``est_tlast``
TUSER_CHANGE   1    any bit of ``est_tuser`` on a later beat of the frame differs from the
                    latched value, the last beat included
CAND_RANGE     2    the latched U is 0 or 17 to 31. BEAT_COUNT is then not checked
=============  ===  ======================================================================

A discarded frame produces exactly one result beat, flagged ERROR, in its place in the order of
frames. Its data never reaches the correlation memories.

Flow control
^^^^^^^^^^^^

``est_tready`` is 0 in these cases, and can be 0 in any cycle:

* from the third clk_core edge after ``core_rst_n`` falls until the core reset has ended (the
  second in release 1.0),
* after a core reset, until a configuration has been staged in clk_core,
* while neither estimate bank is free, because both hold subbands that accumulation has not
  finished reading.

Beats held off by ``est_tready`` = 0 must be held by the sender under the AXI4-Stream rules.

Result stream
-------------

A beat is transferred in a clk_core cycle in which ``res_tvalid`` and ``res_tready`` are both 1.
Once ``res_tvalid`` is 1, it and ``res_tdata`` and ``res_tlast`` hold until the beat is
transferred, except across a core reset. Subbands leave in the order in which their frames ended
on the estimate stream, discarded ones included. A selected subband gives one beat per pick in
pick order, a subband with no pick one EMPTY beat, and a discarded subband one ERROR beat.
``res_tlast`` is 1 on the last beat of a subband.

==========  ======================================================================================
res_tdata   field
==========  ======================================================================================
15:0        SINR mantissa M
21:16       SINR exponent E. The value is (M / 2^15) x 2^(E - 32), and (0, 0) is zero
23:22       0
27:24       user index
30:28       pick order, 0 for the first pick
31          0
39:32       subband id
44:40       U as latched, out of range in a CAND_RANGE beat
47:45       0
48          EMPTY, no user passed SINR_MIN. M, E, user and order are 0
49          ERROR, the frame was discarded. M, E, user and order are 0
50          BEAT_COUNT cause (ERROR beats only)
51          TUSER_CHANGE cause (ERROR beats only)
52          CAND_RANGE cause (ERROR beats only)
63:53       0
==========  ======================================================================================

A selected subband of U candidates gives between 1 and min(U, MAX_PICKS) beats, never a user
index >= U and never a user twice. With SINR_MIN = 0 it gives exactly min(U, MAX_PICKS) beats.

While ``res_tready`` is 0 the result FIFO fills, selection waits for room for a whole subband,
accumulation waits for a free correlation bank and ``est_tready`` falls once both estimate banks
are full. No beat is lost or reordered, and traffic resumes when ``res_tready`` returns to 1.

Registers
---------

APB
^^^

The register file is APB3 with 32-bit data in pclk. ``apb_paddr[11:2]`` selects the register.
An access with ``apb_paddr[1:0]`` not zero is treated as an access to an unmapped offset. A
transfer completes in its first access phase, since ``apb_pready`` is 1 except while the
synchronized APB reset is applied. A write takes effect at the pclk edge that ends the access
phase. A read returns the register's value in the setup phase. The data is valid on
``apb_prdata`` in the access phase, and reads have no side effects. Configuration registers read
back their editable values, which may differ from the set that the core uses.

==========  ================  ======  ========  ==============================================================
offset      name              access  reset     fields
==========  ================  ======  ========  ==============================================================
0x000       CTRL              RW      0         bit 0 COMMIT. Writing 1 commits the configuration. Reads 1
                                                while a transfer to clk_core is pending
0x004       CORR_SHIFT        RW      16        bits 4:0, 0 to 17
0x008       MAX_PICKS         RW      8         bits 3:0, 1 to 8
0x00C       SINR_MIN          RW      0         bits 15:0 mantissa, bits 21:16 exponent
0x010       STATUS            RO      0         bit 0 COMMIT_PENDING, bit 1 CORE_BUSY, bit 2 CONFIG_STAGED
0x014       ERROR             W1C     0         bit 0 BEAT_COUNT, bit 1 TUSER_CHANGE, bit 2 CAND_RANGE
0x018       IRQ_ENABLE        RW      0         bits 2:0, one enable per ERROR bit
0x01C       SUBBAND_COUNT     RO      0         bits 31:0, subbands whose last result beat was transferred,
                                                modulo 2^32
0x100 + 4b  NOISE_FLOOR[b]    RW      0         bits 23:0, noise variance of one estimate sample on beam b
                                                (b = 0 to 31) in LSB^2
==========  ================  ======  ========  ==============================================================

Reserved bits read 0 and are ignored on write. SINR_MIN is compared with a metric as the 22-bit
number {E, M}. COMMIT_PENDING equals CTRL bit 0. CORE_BUSY is 1 while any subband is in flight,
from the first transferred beat of its frame until its last result beat is transferred.
CONFIG_STAGED is 1 once clk_core holds a staged configuration and is cleared by a core reset.
Both cross through two-flop synchronizers and so lag the core by up to 3 pclk cycles.

An access returns ``apb_pslverr`` = 1 and changes nothing in these cases:

=============================================================  =====================================
access                                                         condition
=============================================================  =====================================
write to CTRL, CORR_SHIFT, MAX_PICKS, SINR_MIN, NOISE_FLOOR    COMMIT_PENDING is 1
write to CORR_SHIFT                                            value above 17
write to MAX_PICKS                                             value 0 or above 8
write to STATUS or SUBBAND_COUNT                               always
read or write of an unmapped offset (read data 0)              always
=============================================================  =====================================

Configuration commit
^^^^^^^^^^^^^^^^^^^^

CORR_SHIFT, MAX_PICKS, SINR_MIN and NOISE_FLOOR form the configuration. Software writes them and
then writes CTRL with bit 0 set. That write loads a separate committed copy in pclk in the same
cycle, sets COMMIT_PENDING and starts a four-phase request and acknowledge that copies the
committed copy into staging registers in clk_core. COMMIT_PENDING clears when the acknowledge is
seen low again in pclk. A CTRL write with bit 0 clear does nothing.

The same transfer starts without software after the APB reset ends, and whenever clk_core reports
that it has no staged configuration, which is the case after a core reset alone, and
COMMIT_PENDING is 1 during these transfers too. COMMIT_PENDING clears at most 8 pclk cycles after
the COMMIT write (or after the end of an APB reset alone) when the core is out of reset, and at
most 12 pclk cycles after ``est_tready`` rises after a reset. The second bound is longer because,
with both resets together, the first transfer can be taken just before the pclk side sees the core
reset and is then made again. While ``core_rst_n`` is held low the transfer cannot complete, so
configuration writes return ``apb_pslverr`` until the core has left reset and acknowledged.

Each subband uses the staged set that it found when its accumulation started. At the ports this
gives three rules, which hold for every COMMIT write:

* the staging registers are loaded within 2 pclk cycles of the end of the COMMIT write, unless
  the core is in reset,
* a subband whose last estimate beat is transferred after that uses the new set,
* a subband of which a result beat was transferred before the COMMIT write uses the old set.

A subband between these bounds uses either set. In every case a subband is computed under exactly
one set, and once one subband uses the new set every later subband does.

Errors and interrupt
^^^^^^^^^^^^^^^^^^^^

Each cause of a discarded frame raises an event in clk_core, which sets a pending bit there. A
four-phase request and acknowledge carries the pending bits to pclk, where they are ORed into the
sticky ERROR bits. Events that arrive during a handshake stay pending and start the next one, so
no event is lost. Two events of one cause during one handshake set the bit once. An event is
revealed by the frame's first beat for CAND_RANGE, by the first beat whose ``est_tuser`` differs
for TUSER_CHANGE, and by the early last beat or beat 256 G for BEAT_COUNT. An event sets its ERROR
bit within 16 pclk cycles of the transfer of the beat that revealed it. Writing 1 to an ERROR bit
clears it, and writing 0 leaves it.

``irq`` is a register in pclk loaded with the OR over i of the new ERROR[i] AND IRQ_ENABLE[i], so
it changes at the same pclk edge as either. The order of an ERROR bit and the matching ERROR result
beat is free.

Subband counter
^^^^^^^^^^^^^^^

The counter is in clk_core and counts each subband whose last result beat is transferred, EMPTY
and ERROR beats included. A continuous request and acknowledge copies it as a whole into a pclk
mirror, which reads return. Once the mirror has been updated after the last reset, a read returns
a value that the counter held at some point in the last 12 pclk cycles, and reads never go
backwards. After a core reset, reads return the mirror's old value until its first update, at most
140 clk_core cycles plus 3 pclk cycles after ``core_rst_n`` rises, and that update is the only
step back.

Resets
------

==================  ==========================================  ==========================================
item                core_rst_n alone                            presetn alone
==================  ==========================================  ==========================================
minimum length      8 clk_core cycles                           4 pclk cycles
est_tready          0 from the third clk_core edge after the    0 from at most 2 pclk and 4 clk_core edges
                    fall, until a configuration is staged       after the fall, until the reset
                    after the rise, at least 127 clk_core       configuration is staged after the rise,
                    cycles later and at most 140 clk_core       at most 4 pclk cycles after the rise when
                    cycles plus 3 pclk cycles after the rise    no subband is in flight
res_tvalid          0 from the third clk_core edge after the    unaffected
                    fall until after the rise
subbands in flight  lost, results in the FIFO included          continue with their snapshots
staged set          lost, the committed set is transferred      dropped, the reset values are transferred
                    again after the rise                        after the rise
handshakes          the pclk side ends the one in flight        the clk_core side ends the one in flight
                    within 4 pclk cycles of the fall.           within 3 clk_core cycles of the reset
                    COMMIT_PENDING reads 1 from then until      being applied in pclk
                    the transfer after the rise clears it
                    (section Configuration commit)
pending errors      lost                                        lost
ERROR               kept                                        0
SUBBAND_COUNT       counter 0, reads return the mirror's old    mirror 0 until its next update
                    value until its first update (section
                    Subband counter)
APB registers       kept                                        reset values, committed copy included
apb_pready          1                                           0 while the reset is applied
irq                 follows ERROR                               0
==================  ==========================================  ==========================================

In release 1.0 ``est_tready`` and ``res_tvalid`` fell from the second clk_core edge after the fall
of ``core_rst_n``, and the clk_core domain left reset one edge earlier. Release 1.1 applies the core
reset one register stage after its synchronizer, so that both ports take their masks from copies
of that stage at their pins.

With both resets together, every register returns to its reset value. After both end, the reset
configuration is transferred and ``est_tready`` rises. At power-up the resets may come in either
order, each for at least its minimum length, but no estimate beat may be sent until both resets
have ended, because ``est_tready`` can rise under an undefined configuration before then. Each
reset also ends the other domain's side of the handshakes, so a domain that starts unknown is
cleared by whichever reset comes second. Until both domains have been reset, the outputs of the
one not yet reset are undefined. ERROR may hold bits from events that a core not yet reset
reported, and SUBBAND_COUNT a count from it until the mirror's first update after the core reset
(section Subband counter). An APB access in the first pclk cycle after the APB reset ends, and an
estimate beat in the first cycle in which ``est_tready`` is 1 after a core reset, are served
normally.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - situation
     - outcome
   * - configuration or COMMIT write while a transfer is pending
     - ``apb_pslverr``, nothing written, including during an automatic transfer
   * - ERROR or IRQ_ENABLE write while a transfer is pending
     - accepted
   * - ERROR write of 1 in the pclk cycle in which a new event for the same bit arrives
     - that bit stays set, other bits written as usual
   * - IRQ_ENABLE write while an ERROR bit is set
     - ``irq`` follows the new enables from the edge that ends the write
   * - SUBBAND_COUNT read while the counter changes
     - the old or a newer whole value, never a mix of bits
   * - STATUS read while CORE_BUSY or CONFIG_STAGED changes
     - the old or the new value
   * - COMMIT during the ingest of a subband
     - the subband uses the new set if its accumulation starts after the staging load, which the three rules of the commit bound
   * - COMMIT during the accumulation or the selection of a subband
     - the subband keeps its snapshot (the old set), and the next subband to start accumulation uses the new set if the staging load came first
   * - ``est_tuser`` change on the last beat
     - TUSER_CHANGE, the frame is discarded, and the next frame latches its own ``est_tuser``
   * - ``est_tlast`` on beat 0
     - a one-beat frame, BEAT_COUNT (CAND_RANGE alone if U is out of range)
   * - ``est_tlast`` missing
     - BEAT_COUNT at beat 256 G, beats dropped until ``est_tlast``, then one ERROR beat
   * - several causes in one frame
     - one ERROR beat with every cause bit, one event per cause
   * - ``res_tready`` held low
     - beats hold, upstream stalls in turn, nothing is lost
   * - core reset during an estimate frame
     - accepted beats are lost. The rest of the frame, sent after the reset, is a new frame that is discarded with BEAT_COUNT
   * - core reset while a result beat waits
     - the beat is lost and ``res_tvalid`` falls
   * - core reset during the configuration handshake
     - the committed set is staged again after the reset ends, then ``est_tready`` rises
   * - APB reset during the configuration handshake
     - clk_core loads the old committed set intact or not at all, and the reset values follow once the acknowledge has been seen low
   * - core reset during the error handshake
     - events in transfer set their ERROR bits or are lost, and no false event is made
   * - APB reset during the error handshake
     - ERROR clears, and events in transfer can set their bits after the reset ends
   * - APB access whose access phase meets the APB reset
     - held by ``apb_pready`` = 0, completed after the reset ends against the reset values
   * - APB access during a core reset alone
     - served, configuration writes refused while the automatic transfer is pending

The committed copy is held for at least one pclk cycle after the request rises, and clk_core loads
it within 4 clk_core cycles of the request, so an APB reset cannot tear the load.
