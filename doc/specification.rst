Tilefish-BSE specification
==========================

The beam SINR estimator (BSE) is a flat hard macro in ASAP7 that runs at 1.41 GHz in the uplink
receiver, between the DMRS channel estimator and the uplink scheduler. One instance serves one
100 MHz carrier. For every 8-PRB subband it receives per-beam channel estimates for up to 16
candidate users on 32 beams, accumulates the users' cross-correlations and per-beam powers,
estimates each candidate's SINR against per-beam noise floors and the leakage of users already
co-scheduled, and picks up to 8 users greedily. Each pick leaves as one 64-bit result beat.
Configuration and status are on APB.

The level and its top module are both named ``bse``. The ports, beat formats and registers are
specified in the document Tilefish-BSE interface. The reference model
(``model/bse_model.py``) is the executable form of the arithmetic in this document, and the RTL
is bit-exact against it.

Function
--------

Estimates and accumulation
^^^^^^^^^^^^^^^^^^^^^^^^^^

A subband carries complex estimates h[u,b,p] for candidates u < U, beams b < 32 and PRBs p < 8,
with U from 1 to 16. I and Q are 16-bit two's complement. The block forms two sets of exact sums.

=================  =============================================================  ==================
sum                definition                                                     width
=================  =============================================================  ==================
R[u][v], u <= v    sum over b, p of h[u,b,p] conj(h[v,b,p])                       41-bit signed I, Q
P[u][b]            sum over p of Iu^2 + Qu^2                                      35-bit unsigned
=================  =============================================================  ==================

The real part of a term is Iu Iv + Qu Qv and the imaginary part Qu Iv - Iu Qv. Each of the 256
terms of R is at most 2^31 in magnitude, so the 41-bit sums never overflow. P is at most
8 x 2^31 = 2^34.

Rounding and storage
^^^^^^^^^^^^^^^^^^^^

``rne_shift(x, s)`` divides a signed integer x by 2^s and rounds to nearest with ties to even.
For s = 0 it returns x. ``sat24`` clamps to [-2^23, 2^23 - 1].

Each correlation is stored as Rs = sat24(rne_shift(R, CORR_SHIFT)), I and Q separately. CORR_SHIFT
runs from 0 to 17 and is taken from the subband's own configuration snapshot. The entry at
16v + u (u < v) holds the conjugate of the entry at 16u + v, with the real part unchanged and the
imaginary part sat24(-Im), so only -2^23 changes (to 2^23 - 1). The diagonal is written once.
Entries with u or v >= U are not written and keep whatever an earlier subband left.

Each power is stored as Ps = rne_shift(P, 3). The result is at most 2^31, so it always fits in
32 bits without saturation.

SINR estimate
^^^^^^^^^^^^^

For each candidate u < U the estimator forms a signal, a noise term and a leakage term. Their
physical meaning is the SINR after maximum-ratio combining over the candidate's own beams, with
each picked user acting as an interferer through its beam-pattern overlap R[u][k].

=========  ===================================================================================
term       integer definition
=========  ===================================================================================
sq_u       S_u x S_u, where S_u is the signed 24-bit real part of the entry 16u + u (exact,
           below 2^47)
N_raw_u    sum over b of Ps[u][b] x NOISE_FLOOR[b] (exact, below 2^61)
N_fx_u     N_raw_u shifted left by 11 - 2s and saturated to 2^64 - 1 when 2s <= 11, otherwise
           N_raw_u shifted right by 2s - 11 with truncation (s is the snapshot's CORR_SHIFT)
D_u        N_fx_u at the start of selection. For every pick k other than u,
           D_u becomes min(D_u + ((Re^2 + Im^2) << 8), 2^64 - 1), where Re and Im are the signed
           24-bit fields of the entry 16k + u
=========  ===================================================================================

NOISE_FLOOR[b] is the noise variance of one estimate sample on beam b, in LSB^2. D_u has 8
fractional bits. The factor 2^(11 - 2s) is 2^8 times the scale 2^(3 - 2 CORR_SHIFT), which puts
the noise on the scale of S^2 and of the leakage, so the metric does not move with CORR_SHIFT
beyond rounding. For example, a single user with I = 4096 and Q = 0 on every sample and
NOISE_FLOOR 2^16 on every beam has a true SINR of 2^16. At CORR_SHIFT 14, 15 and 16 the metric
is 0xFFFF x 2^-15 x 2^15, within one mantissa step of 2^16 at every shift.

Number format
^^^^^^^^^^^^^

The metric and the reported SINR are unsigned floating-point numbers with a 16-bit mantissa M and
a 6-bit exponent E. A nonzero value has bit 15 of M set and represents (M / 2^15) x 2^(E - 32),
so the range is 2^-32 up to just below 2^32. The pair (0, 0) represents zero. Two metrics are
compared as the 22-bit unsigned number {E, M}, which orders every value correctly, and SINR_MIN
uses the same encoding.

Metric
^^^^^^

The metric of a candidate is sq_u / (D_u / 2^8), computed as follows from sq and D.

#. If sq is 0, the result is (0, 0). This is checked first, so a zero signal gives zero even
   when D is also 0.
#. If D is 0, the result is (0xFFFF, 63).
#. Both operands are normalized. For a positive X, e = floor(log2 X), and the 17-bit mantissa x
   is X shifted right by e - 16 when e >= 16 (the bits shifted out are dropped), or shifted left
   by 16 - e otherwise. This gives (es, ms) for sq and (ed, d) for D.
#. q is the reciprocal of d, computed as given below.
#. prod = ms x q, a 34-bit product. If prod >= 2^33, M = prod >> 18 and k = 1. Otherwise
   M = prod >> 17 and k = 0. In both cases bit 15 of M is set.
#. E = es - ed + 39 + k. If E > 63 the result is (0xFFFF, 63) (overflow). If E < 0 the result
   is (0, 0) (underflow). Otherwise it is (M, E).

==========================  ================  =========================================
case                        result (M, E)     condition
==========================  ================  =========================================
zero signal                 (0, 0)            sq = 0, whatever D
zero denominator            (0xFFFF, 63)      sq > 0, D = 0
overflow                    (0xFFFF, 63)      es - ed + 39 + k > 63
underflow                   (0, 0)            es - ed + 39 + k < 0
normal                      (M, E)            otherwise
==========================  ================  =========================================

Normalized reciprocal
^^^^^^^^^^^^^^^^^^^^^

The reciprocal takes a normalized 17-bit d in [2^16, 2^17) and returns a 17-bit q close to
2^33 / d. It uses a 129-entry table and linear interpolation.

* T0[j] = floor((2^33 - 1) / (2^16 + 512 j)) for j = 0 to 128, so T0[0] = 131071 and
  T0[128] = 65535.
* T1[j] = T0[j] - T0[j + 1] for j = 0 to 127.
* f = d - 2^16, i = f >> 9 (0 to 127), t = f & 511.
* q = T0[i] - ((T1[i] x t) >> 9).

The tables are defined by these formulas and are generated, never typed in. Over all 2^16 inputs
q lies in [2^16, 2^17), never increases with d, and has a relative error q d / 2^33 - 1 between
-1.41 x 10^-5 and +2.05 x 10^-5, within 2^-15. Because q >= 2^16 and ms >= 2^16, prod is never
below 2^32, so M is always normalized. Including the truncations of normalization and of M, a
normal metric lies within 2^-14 of sq / (D / 2^8). The model's self-test checks the reciprocal
bounds over every input and the metric bound on 20,000 random operand pairs.

Selection
^^^^^^^^^

Selection runs once per subband under that subband's snapshot of MAX_PICKS, SINR_MIN and the
noise floors.

#. For every candidate u < U the metric is formed from sq_u and D_u = N_fx_u. Users u >= U take
   no part, and their stale memory entries are never read.
#. While the number of picks is below min(U, MAX_PICKS), the unpicked candidate u < U with the
   largest metric is found, the lowest index winning a tie. If its {E, M} is below SINR_MIN,
   selection stops. Otherwise the candidate becomes pick number j, counting from 0.
#. The pick's correlation row is read. For every candidate v < U other than the pick, picked
   candidates included, D_v gains the leakage from that row and the metric of v is formed again.
#. When selection stops, the reported SINR of each pick is its metric at that point, so it counts
   the leakage of every other pick, whether picked earlier or later.

The result is one beat per pick in pick order, with the last one marked. A subband with no pick
still gives one beat, flagged EMPTY. With the reset value SINR_MIN = 0 every candidate passes the
threshold, so exactly min(U, MAX_PICKS) picks are made. With the reset noise floors of 0, every
candidate with a nonzero signal starts at (0xFFFF, 63).

Subbands that break the framing rules of the estimate stream are discarded and give one beat
flagged ERROR instead. Results leave in the order in which the subbands' frames ended, discarded
subbands included.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - unit
     - module
     - contents
   * - ingest
     - ``bse_ingest``
     - stream slave, skid buffer, framing and protocol errors, write addressing, estimate bank state
   * - estimate memory
     - ``bse_sram_256x128`` x 8
     - two banks of four macros
   * - fetch
     - ``bse_fetch``
     - pass sequencer, pair assignment, bank multiplexer, read capture, broadcast
   * - lanes
     - ``bse_lane`` x LANES
     - operand select, complex multiply, 41-bit accumulate, per-beam power, dump register
   * - store
     - ``bse_store``
     - rounding, saturation, correlation and power writes, bank descriptors with the snapshot
   * - correlation and power memory
     - ``bse_sram_256x64`` x 4
     - two correlation and two power macros
   * - SINR estimator
     - ``bse_sinr``, ``bse_reciprocal``
     - noise sums, leakage, reciprocal, metric
   * - selection
     - ``bse_select``
     - argmax, pick sequence, row addressing, stop rules
   * - result writer
     - ``bse_writer``
     - 8-entry result FIFO, stream master
   * - registers
     - ``bse_registers``
     - APB register file, configuration transfer, error and status crossings, interrupt

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``bse_sram_256x128``, ``bse_sram_256x64``, ``bse_clock_gate``, ``bse_sync`` and
``bse_reset_sync``. LANES is a parameter of the package ``bse_pkg``, planned at 6 and allowed from
2 to 8. Trial synthesis fixes it at the value whose logic cell count lies nearest 80,000.

Data flow and schedule
----------------------

Ingest
^^^^^^

Beats carry b outermost, then p, then the user group g, as given in the interface document.
A subband of U candidates has G = ceil(U / 4) groups and 256 G beats. Beat n writes group
g = n mod G of sample word w = n div G, where w = 8b + p, into macro g of the estimate bank being
filled, at address w. The estimate banks are filled alternately. A bank is handed to fetch when
the frame's last beat is written and is freed when the last pass has read it. A discarded frame
is handed over as an error entry, which fetch releases at once and passes on, so it keeps its
place in the order of subbands. Ingest accepts one beat a cycle, so the 1,024 beats of a U = 16
subband take 1,024 cycles, fewer than any accumulation time.

Accumulation passes
^^^^^^^^^^^^^^^^^^^

The U(U + 1)/2 pairs u <= v are dealt to the lanes in order, u outer and v inner, so pass k takes
pairs kL to kL + L - 1 for L = LANES. A pass reads the bank at one address a cycle for 256 cycles.
The four macros of the bank together give all 16 users of one (b, p) sample, and the 512-bit
vector is broadcast to every lane. Each lane selects its u and v, multiplies and accumulates. At
the end of the pass it moves its sums to a dump register, from which the store unit takes them,
while the next pass starts without a bubble. A lane holding a diagonal pair also emits P[u][b]
after every eighth sample. A lane without a pair in the last pass holds its operand registers.

Throughput
^^^^^^^^^^

The sustained interval between subbands is set by the accumulation time, 256 ceil(U(U + 1) / 2L)
cycles. Ingest and selection overlap it through the estimate and correlation ping-pong. At every U
the interval is at most the accumulation time plus 400 cycles. At U = 16 the limit is
34816 / LANES + 400 cycles, which leaves the room in the table for pipeline fill, dump and bank
turnaround.

======  ======  ===============  ==================  =======================  ====================
LANES   passes  cycles           34816 / LANES       excess over 34816 / L    room within 400
======  ======  ===============  ==================  =======================  ====================
2       68      17,408           17,408.0            0.0                      400.0
3       46      11,776           11,605.3            170.7                    229.3
4       34      8,704            8,704.0             0.0                      400.0
5       28      7,168            6,963.2             204.8                    195.2
6       23      5,888            5,802.7             85.3                     314.7
7       20      5,120            4,973.7             146.3                    253.7
8       17      4,352            4,352.0             0.0                      400.0
======  ======  ===============  ==================  =======================  ====================

The testbench measures the interval as the mean spacing of successive subbands' last result
beats over 32 subbands at U = 16 sent back to back with ``res_tready`` held at 1. LANES changes
only the timing, never a result.

A 256-PRB slot has 32 subbands. At 6 lanes it takes 32 x 5,888 = 188,416 cycles, 27% of the
705,000 cycles of a 0.5 ms slot. At 2 lanes it takes 557,056 cycles (79%), which still fits.

Selection overlaps the next accumulation. The noise pass reads the power words of the U
candidates, one word and two products a cycle, and forms the initial metrics about 24 cycles after
its last read, about 280 cycles in all at U = 16. Eight picks take at most 8 x 28 cycles and the
final metrics about 20 more, so a subband's selection takes about 524 cycles.

Backpressure
^^^^^^^^^^^^

Selection starts a subband only when the writer's FIFO has 8 free entries, so a started subband
never stalls. Accumulation waits while its target correlation and power bank is still held by
selection, fetch keeps the estimate bank until its last pass, and ``est_tready`` is low while
neither estimate bank is free. Each stage waits only on the one after it, so the chain cannot
deadlock, and no beat is lost or reordered while ``res_tready`` is low.

Pick loop
^^^^^^^^^

A pick takes at most 28 clk_core cycles from its first row read to the next pick's first row read.
The loop carries an SRAM read and the reciprocal, so no clock gate, isolation cell or retiming may
add a stage to it. The row of pick k holds the entries 16k + v for the other candidates, read one
a cycle, 15 at U = 16.

==================================  ======  ==================
step                                cycles  ends at cycle
==================================  ======  ==================
row reads, cycles 0 to 14           15      14
memory read and capture             2       16
square of the correlation           2       18
leakage add                         1       19
normalize and reciprocal            3       22
metric multiply                     2       24
argmax and next address             2       26
next pick's first row read                  27
==================================  ======  ==================

The last candidate's metric reaches the argmax at cycle 24. The comparison and the address
multiplexer take two more cycles, so the next pick's first read is at cycle 27, one cycle inside
the budget. The RTL holds a simulation assertion on this bound.

Memories
--------

===========================  =================  =======================  =================================
memory                       macros             address                  word
===========================  =================  =======================  =================================
estimate, bank 0 and 1       fakeram_256x128    8b + p                   users 4g to 4g + 3 of group g,
                             x 4 each                                    user 4g + k in bits 32k + 31 to
                                                                         32k, I in the low half
correlation, bank 0 and 1    fakeram_256x64     16u + v                  bits 23:0 Re, 47:24 Im,
                             x 1 each                                    63:48 zero
power, bank 0 and 1          fakeram_256x64     16u + (b >> 1)           bits 31:0 Ps for even b,
                             x 1 each                                    63:32 for odd b
===========================  =================  =======================  =================================

Macro g of an estimate bank holds group g. In the layout, macro 2g holds group g of bank 0 and
macro 2g + 1 group g of bank 1. The macros read in one cycle, and their read data is valid only in
the cycle after a read with the chip enable asserted. A correlation bank and its power bank form
one unit with one descriptor, which holds the subband id, U, the error flag and causes, and the
configuration snapshot.

Configuration
-------------

Software writes CORR_SHIFT, MAX_PICKS, SINR_MIN and the 32 noise floors in pclk, then writes
COMMIT. The commit loads a separate committed copy in pclk in the same cycle, and a four-phase
request and acknowledge moves that copy into staging registers in clk_core. While the transfer is
pending, every configuration write is refused, so the committed copy is stable whenever clk_core
samples it.

Each subband takes a snapshot of the staging registers when its accumulation starts, or for a
discarded subband when it takes its correlation bank. The snapshot is kept in the descriptor of
the subband's correlation and power bank. The store rounds with the bank's CORR_SHIFT, and the
SINR estimator scales the noise with the same bank's CORR_SHIFT and uses its noise floors,
SINR_MIN and MAX_PICKS. A subband therefore sees a commit if and only if its accumulation starts
after the staging registers were loaded. Every subband is computed under exactly one committed
set, and once one subband sees a commit, every later subband does.

The staging registers are loaded within 2 pclk cycles of the COMMIT write. The same transfer runs
without software after ``presetn`` ends and whenever clk_core has no staged set, which is the case
after a core reset alone. ``est_tready`` stays low until a set has been staged after the last core
reset.

Clocks and resets
-----------------

clk_core (709 ps) and pclk (10 ns) are asynchronous. The only crossings are the configuration
transfer, the error events, the subband counter, two status levels and two hold levels, all in
``bse_registers``, and the two reset synchronizers.

=============================  ======================================================================
crossing                       method
=============================  ======================================================================
configuration                  four-phase request and acknowledge, data held in pclk while pending
error events                   pending bits in clk_core, four-phase request and acknowledge, data
                               held in clk_core during the handshake
SUBBAND_COUNT                  continuous request and acknowledge into a pclk mirror
CORE_BUSY, CONFIG_STAGED       two-flop synchronizers
core_hold, apb_hold            two-flop synchronizers of a register level: each reset ends the
                               other domain's side of the handshakes
=============================  ======================================================================

Both resets are active low. Each is synchronized by two flops in its own domain and applied
synchronously. The core reset is applied from one further register stage (``rst_stage_q``), and
copies of that stage in ingest and the writer stand at the ``est_tready`` and ``res_tvalid`` pins
and drive their masks. A copy of the synchronizer's own last stage would make its first stage feed
more than one flip-flop. The stage and its copies came with release 1.1 (``eco/rtl.patch``). The synchronized reset also forces every clock gate of its domain open, so every
register with a reset sees clock edges during reset. In ``test_mode`` each synchronizer output, the core
reset and both port masks are taken straight from the reset ports.

=============  ==========================  =======================================================
reset          minimum length              reason
=============  ==========================  =======================================================
core_rst_n     8 clk_core cycles           2 synchronizer cycles, 1 cycle of reset stage, 1 cycle
                                           of clock gate latency and at most 2 cycles of reset
                                           pipeline (registers that take their reset value from
                                           other registers' reset state), 6 in all, with 2 cycles
                                           of margin
presetn        4 pclk cycles               2 synchronizer cycles, 1 cycle of clock gate latency
                                           and 1 cycle for the registers
=============  ==========================  =======================================================

A core reset alone returns every clk_core register to its reset value. Subbands in flight, the
staged set, pending error events, the subband counter and the results in the FIFO are lost.
``est_tready`` and ``res_tvalid`` are 0 from the third clk_core edge after ``core_rst_n`` falls
until after it rises. The pclk side sees the reset through ``core_hold`` (below) and ends any
handshake in flight: the configuration request and its delivered flag return to 0, COMMIT_PENDING
is set (outside an access's setup phase, as for the automatic transfer), and error and counter
requests are not taken while ``core_hold`` is seen. The pclk side then transfers the committed set
again, and ``est_tready`` rises only once it has been staged. A frame cut by the reset continues on the stream
as a new frame, which the framing rules discard. The ERROR bits in pclk are kept, and the
counter mirror keeps its old value until its first update after the reset, which the interface
document bounds in its section Subband counter.

A pclk reset alone returns the APB registers, the committed copy, ERROR, IRQ_ENABLE, the counter
mirror and ``irq`` to their reset values, and ``apb_pready`` is 0 while it is applied. clk_core
sees the applied reset through a two-flop synchronizer (``apb_hold``) and ends its side of every
handshake: the configuration acknowledge, the error request and pending error events, and the
counter request return to 0, and the staged set is dropped, so ``est_tready`` is 0 until the
reset configuration has been staged. Subbands whose accumulation has started continue with their
snapshots. After the reset ends, the reset values of the configuration are transferred, and they
apply from the first subband whose accumulation starts after they are staged.

With both resets applied together, both domains return to reset. After both end, the reset
configuration is transferred and ``est_tready`` rises. The handshakes tolerate either side being
reset in any cycle. The interface document gives the outcome for each case.

Each reset thus also clears the other domain's side of the handshakes, so at power-up the two
resets may come in either order. Every register of a domain that has not been reset holds an
unknown value, which reaches the other domain through the synchronizers, and the reset that comes
second clears both sides again. The interface document gives the state of the outputs until then
and the rule for the first estimate beats in its section Resets.

``core_hold`` is a clk_core register, 1 during the core reset and during the wait below, and 0
otherwise. It is high for at least 8 + 127 clk_core cycles (96 ns), so pclk sees it for at least
three of its cycles at periods up to 30 ns. ``apb_hold`` follows the synchronized pclk reset,
which is applied for at least 4 pclk cycles (40 ns), 56 clk_core cycles.

After a core reset ends, clk_core waits 127 clk_core cycles (90 ns) before it takes a
configuration request or starts an error or counter handshake, and it takes none while
``apb_hold`` is 1. The wait covers the three pclk cycles in which the pclk side can still act on
a handshake from before the reset, until it sees ``core_hold``. With 11 cycles of core reset,
synchronizer and reset stage, the wait holds for pclk periods up to 30 ns.

Modes
-----

=======  ==========  ============  =====================================================
mode     scan_en     test_mode     clocks
=======  ==========  ============  =====================================================
func     0           0             clk_core 709 ps, pclk 10 ns, asynchronous
shift    1           1             both 10 ns
=======  ==========  ============  =====================================================

Every flop is scan-replaced. There are eight chains, seven in clk_core and one in pclk, with no
domain mixed in a chain. They are stitched after placement and end on no synchronizer's first
stage. ``scan_in`` and ``scan_out`` are unconnected in the RTL (``scan_out`` tied to 0) and are
connected by the flow.

Clock gating
------------

Clock gates are ASAP7 integrated clock gate cells, instantiated only through ``bse_clock_gate``.
Their test enable is driven by ``scan_en``, so every gate is open in shift. There are at most two
levels of gating below the root.

* Unit gates near the root serve ingest, fetch, each lane, store, the SINR estimator with
  selection, and the writer. Each is closed when its unit is idle.
* Fine gates are inferred by synthesis on register groups with enables.
* In pclk, the editable configuration registers have a gate that opens for a configuration
  write or the reset, and the committed copy a gate that opens in the cycle that loads it and
  while ``presetn`` is applied, when the copy follows the editable registers to their reset values.
* The reset synchronizers, the core reset stage and its two copies, the synchronizers of the
  crossings and the gate-enable registers are never gated. In clk_core, a gate's enable comes from a register on the ungated clock or from a
  signal registered one cycle ahead of the first load. In pclk, the two enables are decoded from
  the APB access, which leaves most of the 10 ns period.
* A lane's operand registers load only valid samples of a live pass for that lane, so the
  multiplier inputs of unused lanes and of empty cycles hold still.
* No gate or isolation cell adds a cycle to the pick loop.

At least 90% of flops are behind a clock gate. At full load the block is busy about 27% of a slot
at 6 lanes, so idle power must stay below about 4.5% of busy power to meet the idle ratio of 15%
of full load. The clock tree above the unit gates, the ungated flops and leakage share that
allowance.

Clock tree and timing
---------------------

The clk_core tree has at most 380 ps of insertion delay at SS and at most 60 ps of skew over all
its sinks, SRAM clock pins included. The design target is 340 ps. Each SRAM clock pin has a
BUFx8 of its own, driven from the branch one level above the leaf buffer of its nearest channel
registers, so the SRAM is clocked up to about 25 ps ahead of its channel. Beside the leaf buffer the
extra stage made the SRAMs the latest sinks of the tree. The SRAMs need 50 ps of hold (55 ps
derated), which a flop in the channel clocked with the SRAM misses by up to about 25 ps at FF. The
lead covers part of that, and every SRAM input keeps room for one hold buffer (about 1,400 pins and
81 um^2 in all). The read and write paths of the SRAMs have more than 80 ps of setup slack, which
pays for the lead.

The critical paths are the broadcast from the channels to the lanes and the accumulator feedback.
Both have a register at each end and nothing else in the cycle. Port budgets refer to the mean
clock arrival at the registers. The stream inputs have 285 ps and the stream outputs 355 ps, and
APB and ``irq`` have 4.5 ns each way.

Every stream port meets its registers next to its pin, so that the neighbours' timing does not
depend on where the placer puts them. An input's registers are every flip-flop and clock gate
enable that it reaches within the cycle. An output is driven by registers through at most its reset
mask gate and the test-mode bypass of the reset, whose register then also stands at the pin. The
largest distance from the pin to any of these registers, along x plus along y between the pin's
centre and the cell's centre, is at most 20 um. ``make port-check`` measures it on a layout
(``scripts/port_distance.tcl``). The rule does not apply to APB and ``irq``. Their paths have
more than 4 ns of slack against the 4.5 ns budgets in a 10 ns period, so the distance to the
register file costs wire alone, and APB's data inputs meet several hundred configuration
registers, which no placement can hold at the pins.
SLVT cells are held to at most 35% of cells, and flops and clock buffers are LVT.

Floorplan
---------

The core is a 3:2 rectangle whose area is (logic area + macro area) / 0.63. The macro area is
8 x 16.72 x 84 um^2 for the estimate macros and 4 x 16.72 x 42 um^2 for the correlation and power
macros, 14,045 um^2 in all, as the macros' abstracts give. With 80,000 cells of about 0.13 um^2
(10,400 um^2) the core is 38,800 um^2, about 241 x 161 um. The standard-cell density in the area
that the macros leave is then about 42%.

The outline is frozen at the core and die of run reset-2 (commit 5ff3043): a core of
245.808 x 164.160 um inside a die of 250.128 x 168.480 um, with a margin of 2.16 um. The floorplan
script places pins, macros and channels from these values and refuses a netlist that fills less
than 60% or more than 66% of the core. The synthesized netlist of commit a9c0240 fills 63.1%.

::

               north: clk_core pclk core_rst_n presetn scan test APB irq
     +-----------------------------------------------------------------+
     | ingest |      lane array and broadcast bus       | SINR and     |
   w |        |                                         | selection    | e
   e |        |                                         | writer       | a
   s |        |                                         | registers    | s
   t +--+--+--+--+--+--+--+--+--+--+--+--+--+--+--+--+--+--+           | t
     |M0|c0|M1|M2|c1|M3|M4|c2|M5|M6|c3|M7|C0|c4|C1|                    |
     |MY|  |R0|MY|  |R0|MY|  |R0|MY|  |R0|P0|  |P1|                    |
     +-----------------------------------------------------------------+
                                   south

The eight estimate macros stand in one row flush with the south core edge, because two rows
(168 um) would exceed the core height. Macro 2g (mirrored, pins facing east) and macro 2g + 1
(unmirrored, pins facing west) face channel cg, which holds their shared write-data register, the
bank multiplexer, the read capture register and their hold buffers. The correlation macros C0
and C1 stand above the power macros P0 and P1, facing channel c4, beside the selection logic.

===========================================  =================================================
dimension                                    value, as placed by the floorplan script
===========================================  =================================================
macro columns                                10 x 16.72 um = 167.2 um
channels c0 to c4                            5 x 10 um = 50 um
gaps between macro backs (4)                 4 x 0.236 um
row width, macros, channels and gaps         218.194 um of 245.808 um, from x = 2.16 um
free at the east end of the row              27.614 um
row height                                   84 um (C0 and C1 stacked to 84.48 um), leaving a
                                             north band of 80.16 um
===========================================  =================================================

Each channel of 10 um by 84 um holds about 256 flops and 128 multiplexers, near 100 um^2, so
there is room for taps in its short rows and for the hold buffers. Should the core come out too
narrow for one row, the 2 x 2 block moves to the north-east corner. The north band holds ingest
next to the estimate pins, the lanes above the estimate row, and the SINR estimator, selection,
writer and registers to the east. The 147 estimate stream pins stand on the west edge of the
north band, the 67 result pins on the east edge, and the 104 APB, clock, reset, scan and test
pins on the north edge.

Placement by unit
^^^^^^^^^^^^^^^^^

.. figure:: images/bse_units.png
   :width: 100%
   :alt: placed standard cells of the final layout, coloured by unit

   Placed standard cells of the closure-5 layout by unit, with the macros outlined and the signal
   pins in the colour of the unit that they serve. The picture is drawn by ``make unit-picture``
   (``scripts/unit_picture.py``) from the final layout.

The placement follows the plan in its main lines. The macro row stands flush with the south edge
with each channel's logic between its two macros, the lanes fill the north band above the row,
ingest's data registers stand along the west edge at the estimate pins, and the SINR estimator,
selection and writer lie to the east, the writer at the result pins. Ingest's frame control (bank
state, write address and frame checks) stands near x = 130 um at the top of the north band, among
the lanes. The register file lies in the east half below the selection logic, with the store's
bank descriptors, and the SINR estimator fills the 28 um strip east of the macro row.

In release 1.0 the registers behind ``est_tuser``, ``est_tvalid`` and ``est_tready`` followed the
frame control, and the reset masks of ``est_tready`` and ``res_tvalid`` took the synchronizer's
last stage, about 140 um from their pins. Release 1.1 moves them by an ECO on the routed database
(``flow/eco_ports.tcl``). The table gives the largest distance from a pin of each group to the
registers that it meets or that drive it, as ``make port-check`` measures it, and the worst setup
slack at SS from the place-and-route tool's timing of the extracted layout, for the 1.0 layout
(closure-5) and the ECO layout (eco1-5).

=================  ==============  ==============  =============  =============
port               1.0 distance    1.1 distance    1.0 slack      1.1 slack
=================  ==============  ==============  =============  =============
``est_tdata``      6.2 um          6.2 um          136.7 ps       133.7 ps
``est_tuser``      137.2 um        15.7 um         142.2 ps       134.8 ps
``est_tvalid``     157.7 um        16.9 um         100.1 ps       115.8 ps
``est_tlast``      13.4 um         13.4 um         159.3 ps       166.2 ps
``est_tready``     153.0 um        6.6 um          72.5 ps        161.5 ps
``res_tdata``      44.2 um         19.5 um         126.8 ps       113.8 ps
``res_tlast``      15.5 um         15.5 um         146.1 ps       141.0 ps
``res_tvalid``     139.1 um        8.4 um          50.8 ps        88.4 ps
``res_tready``     44.5 um         19.6 um         26.7 ps        11.5 ps
APB inputs         177.0 um        177.0 um        4.26 ns        4.26 ns
APB outputs        56.2 um         56.2 um         5.05 ns        5.05 ns
=================  ==============  ==============  =============  =============

``est_tvalid`` meets 23 registers, the port's valid and the unit gate's enable register among them
and 21 clock gates of the data registers, which now stand at the pin and drive their registers
along the west edge through a buffer each. ``res_tready`` meets the writer's count, pointers and
valid and 11 clock gates, and keeps the least slack of the stream ports. Its registers now stand
within 20 um of the pin, but the ECO repaired the moved paths to 15 ps alone, where the flow of
release 1.0 kept 20.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has rails on M1 and M2 along
the cell rows, straps on M5 to M7, and straps on M8 and M9 with feed points on a 50 um pitch for
each rail, which stand in for the chip's bumps. The macros bring their supplies on M4, and the M5
straps crossing them connect to those pins.

=====  ==========  ===============  ======================================================
layer  direction   width, pitch     per rail
=====  ==========  ===============  ======================================================
M1     horizontal  0.018 um rails   every row
M2     horizontal  0.018 um rails   every row
M5     vertical    0.12 um          every 5.4 um
M6     horizontal  0.288 um         every 5.4 um
M7     vertical    0.544 um         every 10.8 um
M8     horizontal  1.5 um           every 5 um
M9     vertical    1.5 um           every 5 um
=====  ==========  ===============  ======================================================

The feed points of the two rails interleave on a 25 um checkerboard that is point-symmetric about
the die centre, so that VDD and VSS leave the same margins at the edges. Each point is moved to the
nearest crossing of its rail's M9 and M8 straps. The M8 and M9 straps take the current sideways
from a feed point to the straps below, and the lanes draw about 4 W/mm^2 in the workload, so these
straps are as wide as the 1 um spacing of wide metal allows at a 5 um pitch (60% of each layer).

Static IR drop stays within 3% of the supply per rail, measured from the feed points. For the IR
analysis every macro is counted as active, at 3 mW for a 256x128 and 2 mW for a 256x64, 32 mW in
all. These figures rest on an abstract SRAM model and are estimates.

Verification
------------

The reference model ``model/bse_model.py`` implements every rule above in Python integers. Its
self-test (``tests/test_model.py``) checks the reciprocal over all inputs, the rounding and
saturation corners, the special cases of the metric, ties, small candidate counts and the scale
cases. Its command line reads a case description (JSON) and writes the estimate beats, the
configurations and the expected result beats as hex files for the testbench, as described in the
model. The cases kept in ``tests/cases/model`` were written with it.

Random estimates come from a generator that a testbench can reproduce exactly. It is the 32-bit
xorshift generator, whose step is x ^= x << 13, x ^= x >> 17, x ^= x << 5 (modulo 2^32). A
subband with seed x draws one value per user slot of every beat, in beat order and within a beat
for user 4g, 4g + 1, 4g + 2 and 4g + 3, slots beyond U included. I is bits 15:0 and Q bits 31:16
of the value, each as a signed number shifted right arithmetically by the user's shift (0 to 15).
Unless a case gives a seed, subband i of a case with seed S uses (S + 0x9E3779B9 (i + 1)) mod
2^32, or 1 if that is 0. From seed 1 the first three values are 270369, 67634689 and 2647435461.

The testbench runs are ``test=workload`` (32 subbands at U = 16 back to back, measuring the
interval), ``test=random``, ``test=scale``, ``test=commit``, ``test=errors``, ``test=small`` and
``test=resets``. The document Tilefish-BSE design review names the run that covers each
finding.
