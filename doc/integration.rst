Tilefish-BSE integration
========================

``bse`` is the beam SINR estimator of Tilefish-BSE, a flat hard macro in ASAP7. Its datapath and
both AXI4-Stream ports run on clk_core at 709 ps (1.41 GHz), and its APB port on pclk at 10 ns.
This document describes release 1.2, whose ports, pins, budgets, resets and test access every
later release keeps. The sections Release 1.6 and Release 1.7 give the clock tree, power and drop
of the two parts that the chip receives, at 1.41 GHz and at 1.5 GHz, and the section The 1.5 GHz
grade the grade's constraints.
Release 1.2's layout is release 1.0's (run closure-5, built by ``make
layout`` from commit d7062fd and signed off in signoff-5) with the ECO of release 1.1 (run eco1-5,
``make eco1``), which moves the registers of the stream ports to their pins and adds the reset
stage of the RTL patch ``eco/rtl.patch``, and the ECO of release 1.2 (run eco2-4, ``make eco2``),
which puts the three registers of that stage on the scan chains in metal alone. Its cells, pins,
ports and timing budgets are those of release 1.1. It holds 86,930 placed cells (signoff-10) and
twelve SRAM macros. The function, ports and registers are specified in the documents Tilefish-BSE specification
and Tilefish-BSE interface. The runs named here are recorded in the documents Tilefish-BSE runs and
Sign-off runs.

The chip receives the views below, which ``make views-1.2`` writes from release 1.2's layout into
``build/views_1.2`` (``make views-1.1`` and ``make views`` write those of the earlier releases). The document
Tilefish-BSE hand-off views describes them and their check.

===================  ================================  ============================================
view                 files                             contents
===================  ================================  ============================================
layout               ``bse.gds``                       the routed block. The SRAMs are empty cells,
                                                       because the kit gives them as abstracts only
abstract             ``bse.lef``                       outline, pins and obstructions
netlist              ``bse.v``                         the routed netlist
parasitics           ``bse.spef``                      extracted from the routed layout
constraints          ``bse_func.sdc``,                 functional and shift modes
                     ``bse_shift.sdc``
timing models        ``bse_SS.lib``, ``bse_TT.lib``,   one corner each, written without the input
                     ``bse_FF.lib``                    drivers, whose delay the chip adds itself
===================  ================================  ============================================

Outline and pins
----------------

The outline is a 3:2 rectangle, frozen at the core and die of run reset-2 (commit 5ff3043). Standard cells and SRAMs lie
in the core, inside a margin on every side. The estimate stream has its pins on the west edge,
the result stream on the east edge, and APB, the clocks, resets, scan and test ports on the north
edge. The south edge has no pins, because the row of estimate SRAMs stands on the core's south
edge.

A pin's position is the centre of its shape, measured from the die origin at the south-west
corner. It is taken along y on the west and east edges and along x on the north edge. For a bus,
"from" gives bit 0 and "to" the highest bit. The pins sit on routing tracks, so their pitch varies
within the range given. The section Pin positions lists every pin.

.. include:: pin_table.rst

Layers and keep-out
^^^^^^^^^^^^^^^^^^^

The block uses every metal layer over its whole outline. Signals are routed on M2 to M7. The power
grid has rails on M1 and M2 and straps on M5 to M9, and M8 and M9 carry nothing else (specification,
section Power grid). The abstract marks M1 to M9 and the threshold-voltage layers as obstructed over
the whole outline. The chip therefore routes nothing across the block, and connects to it only at
the signal pins on the edges and at the M9 supply straps from above.

The specification sets no halo around the outline. The block's cells stop at the core edge, but
its wires may run in the margin, so the chip's spacing rules apply from the outline itself. The
halo of 1.08 um around each SRAM and the partial placement blockages over the SRAM channels lie
inside the core.

Clocks
------

clk_core and pclk are asynchronous. Every crossing between them is made inside the block, by
two-flop synchronizers and four-phase handshakes (specification, section Clocks and resets), so
the chip needs no phase or frequency relation between the two clocks. pclk is signed off at
10 ns, and the reset handshakes hold for pclk periods up to 30 ns. In the shift mode both clocks
run at 10 ns.

==========  ==========  ==========  ==================  ==================  ====================
clock       func        shift       setup uncertainty   hold uncertainty    driver at the pin
==========  ==========  ==========  ==================  ==================  ====================
clk_core    709 ps      10 ns       25 ps               8 ps                BUFx4_ASAP7_75t_R
pclk        10 ns       10 ns       25 ps               8 ps                BUFx4_ASAP7_75t_R
==========  ==========  ==========  ==================  ==================  ====================

Both modes apply an on-chip variation derate of 5% to cells and nets, and 10% to the SRAMs.

The clock trees were measured at SS in two ways. The flow's clock report takes the late arrival
at every sink, SRAM clock pins included. The sign-off timing takes each register's arrival midway
between early and late, and leaves the SRAMs out. The port budgets count from the sign-off's mean.

===================================================  ==========  ==========  ========  ==========
figure at SS                                         clk_core    pclk        limit     run
===================================================  ==========  ==========  ========  ==========
insertion delay, latest sink (flow)                  324.5 ps    202.6 ps    380 ps    eco1-5
insertion delay, mean over all sinks (flow)          303.5 ps    198.2 ps              eco1-5
insertion delay, earliest sink (flow)                272.5 ps    190.6 ps              eco1-5
skew over all sinks (flow)                           52.0 ps     12.0 ps     60 ps     eco1-5
insertion delay, mean over the registers (sign-off)  282.6 ps    182.9 ps              signoff-9
skew over the registers (sign-off)                   46.8 ps     not given   60 ps     signoff-9
largest offset of a port register from that mean     25.0 ps     4.8 ps      35.5 ps   signoff-9
levels of clock gating                               2           1           2         eco1-5
===================================================  ==========  ==========  ========  ==========

The design target of the specification for the clk_core insertion delay is 340 ps. The SRAM
clock pins are clocked up to about 25 ps ahead of their channel registers, and they are the
earliest sinks. At FF the flow's clock report (``make clock-check``) and the sign-off read:

===================================================  ==========  ==========  ==========
figure at FF                                         clk_core    pclk        run
===================================================  ==========  ==========  ==========
insertion delay, latest sink (flow)                  195.4 ps    127.9 ps    eco1-5
insertion delay, mean over all sinks (flow)          183.0 ps    123.3 ps    eco1-5
skew over all sinks (flow)                           30.3 ps     11.5 ps     eco1-5
insertion delay, mean over the registers (sign-off)  171.5 ps    114.6 ps    signoff-9
largest offset of a port register from that mean     14.2 ps     4.7 ps      signoff-9
===================================================  ==========  ==========  ==========

The largest offset at SS is that of the copies of the core reset stage at the ``est_tready`` and
``res_tvalid`` pins, which hang on the leaf buffers nearest the pins and see the clock 25 ps ahead
of the mean (12 to 15 ps in release 1.0, signoff-5).

The specification caps clk_core insertion delay at 380 ps at SS, and the block's neighbours can
be balanced to that cap. The port budgets count from the mean arrival at the block's registers,
however, which was 282.6 ps at SS (signoff-9). A chip register that sees clk_core later than that
mean loses the difference from the input budget and from the hold margin of the block's outputs,
and gains it on the output budget. At 380 ps the difference is 97.4 ps at SS. The timing models
carry the block's own latency at each corner.

Port timing
-----------

Each port budget is the chip's share of a path between a chip register and the block. It counts
from the clock edge as it arrives, on average, at the block's registers, and not from the clock
pin. For an input, the budget is the latest time after that edge at which the data may reach the
pin. For an output, it is the time that the chip may take from the pin to its capturing register,
setup included. Every minimum is 0 ps. An input may thus change right at
the reference edge, and an output may change right after it, so the chip's own path must cover
the hold time of its capturing register.

==========================================================  ========  ==========  ==========  ======
ports                                                       clock     direction   budget      mode
==========================================================  ========  ==========  ==========  ======
est_tvalid, est_tdata, est_tlast, est_tuser, res_tready     clk_core  in          285 ps      func
est_tready, res_tvalid, res_tdata, res_tlast                clk_core  out         355 ps      func
apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata    pclk      in          4.5 ns      func
apb_prdata, apb_pready, apb_pslverr, irq                    pclk      out         4.5 ns      func
scan_in[6:0]                                                clk_core  in          200 ps      func
scan_out[6:0]                                               clk_core  out         200 ps      func
scan_in[7]                                                  pclk      in          4.5 ns      func
scan_out[7]                                                 pclk      out         4.5 ns      func
every port but the clocks, resets, scan_en and test_mode    both      in and out  4.0 ns      shift
==========================================================  ========  ==========  ==========  ======

Every stream port meets its registers within 20 um of its pin in release 1.1, measured from the
pin to the farthest register that an input reaches or that drives an output, clock gate enables
included (``make port-check``, largest 19.6 um at ``res_tready``, run eco1-5). ``est_tready`` and
``res_tvalid`` are driven through their reset mask gate alone, whose reset comes from a copy of
the core reset stage at the pin. In release 1.0 the ``est_tuser``, ``est_tvalid`` and
``est_tready`` registers stood 119 to 158 um from their pins. The APB registers stand up to 177 um
from their pins, which the specification allows for APB, whose paths keep more than 4 ns of
slack. The budgets were signed off in signoff-9 and signoff-10 with every input driven by a
BUFx2_ASAP7_75t_R, the clocks by a BUFx4_ASAP7_75t_R and 4 fF on every output. Those runs read
setup at +16.2 ps at SS in the functional mode and hold at +9.1 ps at FF in both modes.

core_rst_n and presetn are asynchronous to their clocks. Each enters a two-flop synchronizer, and
its wire inside the block is bounded to 709 ps, so the chip can drive it from any clock or none.
scan_en and test_mode are constant in each mode, and the constraints time no path from them.

The project's constraint files take the reference register for the budgets from a procedure of
the sign-off command (``at_mean_arrival``), which they source by its installed path. The SDC views
that ``make views`` writes carry the reference pin that the procedure chose instead, so a chip
timer reads them without it.

Resets
------

Both resets are active low. Each is synchronized by two flops of its own clock and applied
synchronously, so each clock must run while its reset is low.

==============  ======================  ============================
reset           minimum length          at the signed-off period
==============  ======================  ============================
core_rst_n      8 clk_core cycles       5.7 ns
presetn         4 pclk cycles           40 ns
==============  ======================  ============================

At power-up the resets may come in either order, each for at least its minimum length, and no
estimate beat may be sent until both have ended. The interface's section Resets gives the reason
and the state of the outputs until then. The four-state reset run (``make reset-x``) applied both
resets at their minimum lengths in three orders (together, core first and APB first), in run
reset-3 on the RTL and the synthesized netlist, for release 1.1 on the patched RTL and the ECO's
routed netlist (the own checks after signoff-9), and for release 1.2 on the same RTL and its
routed netlist (the own checks after signoff-13). In every order the control outputs were known
after their own reset, every clock gate enable and unit flag was known once both resets had
ended, and ``est_tready`` rose within the run's bound of 1.5 us.

A core reset alone clears the estimate and result streams. ``est_tready`` and ``res_tvalid`` are 0
from the third clk_core edge after ``core_rst_n`` falls (the second in release 1.0). Subbands in
flight and results waiting in the FIFO are lost, and the rest of a frame cut by the reset arrives
as a new frame, which is discarded and reported by one ERROR beat. The APB registers and ERROR are
kept. The committed configuration is transferred again after the reset, and ``est_tready`` rises
once it has been staged. Configuration writes return ``apb_pslverr`` from within 4 pclk cycles of
the fall until COMMIT_PENDING clears. The interface's section Resets bounds both.

An APB reset alone returns the APB registers, the committed configuration, ERROR, IRQ_ENABLE and
``irq`` to their reset values, and ``apb_pready`` is 0 while it is applied. ``est_tready`` falls
within 2 pclk and 4 clk_core edges after ``presetn`` falls and stays 0 until the reset
configuration has been staged after the reset. Subbands whose accumulation has started finish
with their own configuration, and later subbands use the reset values until software commits
its configuration again.

The interface's section Resets gives every case, including accesses and handshakes that meet a
reset. In ``test_mode`` each synchronizer passes its port straight through, so a reset acts at
the next clock edge.

Power
-----

The block has one supply, VDD and VSS, at a nominal 0.7 V. Both rails are brought out as the M9
straps in the table Supply pins above. The chip feeds each rail at the feed points below, which
stand in for its bumps in the block's drop analysis. Each rail has one point every 50 um in both
directions, the two rails interleave on a 25 um checkerboard, and each point lies on a crossing of
its rail's M9 and M8 straps. The block's drop figures hold only for a chip grid that supplies each
rail at these points or on a finer pitch.

.. include:: feed_points.rst

The drop analysis held each feed point at the supply and found the drops below. The chip's own
drop to the feed points adds to them, so against the specification's limit of 3% per rail the
chip's grid may drop only the remainder.

=====  =================  ============  ===================  ==========
rail   drop in the block  limit         left for the chip    run
=====  =================  ============  ===================  ==========
VDD    2.05% (14.4 mV)    3% (21 mV)    0.95% (6.6 mV)       signoff-9
VSS    1.97% (13.8 mV)    3% (21 mV)    1.03% (7.2 mV)       signoff-9
=====  =================  ============  ===================  ==========

That analysis used 124.9 mW at TT from the workload run at full activity (signoff-9). Of this,
69.9 mW was in the SRAMs. That share is their Liberty power in the workload run plus 3 mW for
each 256x128 and 2 mW for each 256x64 macro, which the specification adds so that every SRAM
counts as active. These SRAM figures rest on the kit's abstract SRAM model and are estimates.

The tables below give release 1.6's power at TT for three workloads over one 0.5 ms slot of
705,000 clk_core cycles: full load with 32 subbands at U = 16, quarter load with 8 and idle with
none, and the split of full load by unit. The drop figures above are release 1.2's, and the section
Release 1.6 gives release 1.6's. Standard-cell power comes from the gate-level activity of the routed
netlist with extracted parasitics. SRAM power rests on the kit's abstract SRAM model, so the SRAM
figures are estimates and are given apart.

The tables are generated by ``make power-table-1.6``.

.. include:: power_table.rst

Test
----

Every flop is a scan flop. scan_en selects the scan input of every flop and opens every clock
gate. test_mode takes each synchronized reset straight from its port. Both are held at 0 in
functional operation.

=======  ========  ==========  ====================  =========================================
mode     scan_en   test_mode   core_rst_n, presetn   clocks
=======  ========  ==========  ====================  =========================================
func     0         0           as the chip drives    clk_core 709 ps, pclk 10 ns, asynchronous
shift    1         1           held at 1             both 10 ns, in phase
=======  ========  ==========  ====================  =========================================

The flops stand on eight chains, seven in clk_core and one in pclk. No chain mixes the two
domains or ends on a synchronizer's first stage, and each scan output has a buffer at its pin.
The chains are stitched by location at placement and reordered by clock leaf once the clock tree
is built. Release 1.2 puts the three reset registers that release 1.1 added on chains 2 and 6
(run eco2-4), so every one of the 15,961 flops stands on a chain. The table below is generated
from the chain list of release 1.2's ECO and gives lengths, not order.

.. include:: scan_chains.rst

Shift was signed off at 10 ns on both clocks, with the 4.0 ns port budgets of the table in
section Port timing. signoff-12 read setup in shift at +491.7 ps at SS, and hold at FF at +8.1 ps
on the new link from the writer's reset register to ``u_writer.entries[14]``. ``make scan-shift``
shifted a random pattern through all eight chains of release 1.2's routed netlist in 2,298 shifts
at 10 ns, the longest chain plus 256 compared bits, and every chain passed. The same run watches
the three registers that release 1.2 put on the chains, at positions 890 and 315 of chain 2 and
532 of chain 6, and each gave the pattern shifted in that many cycles before (the own checks
beside signoff-12).

Release 1.6
-----------

Release 1.6 is the 1.41 GHz part that the chip receives. It is release 1.2's patched RTL with the
error event patch (document Tilefish-BSE releases), rebuilt from synthesis for power with release
1.4's settings, and it replaces releases 1.2 and 1.4. It keeps release 1.2's constraints,
outline, pins, pin order and feed points, so everything above holds for it but the clock tree,
the power, the drop and the flop count. Its abstract equals release 1.2's byte for byte. The chip
receives its views from ``make views-1.6`` (``build/views_1.6``, committed under ``views/1.6``),
and its timing models replace release 1.4's.

Synthesis puts up to 32 bits of one enable behind each inferred clock gate, so 591 gates stand
where release 1.2 has 2,155, and the tree builder takes BUFx6f for the cell below each gate and
BUFx4 to BUFx12f for the rest of the tree, under a 40 ps skew bound. The 15,993 flops stand on
the eight chains, 1,690 of them on the pclk chain (``make scan-shift``, 2,302 shifts in
signoff-24).

===================================================  ==========  ==========  ==========
clk_core figure, release 1.6                         SS          FF          run
===================================================  ==========  ==========  ==========
insertion delay, latest sink (flow)                  331.0 ps    190.2 ps    lp-4
insertion delay, mean over all sinks (flow)          309.6 ps    171.9 ps    lp-4
insertion delay, earliest sink (flow)                286.7 ps    161.1 ps    lp-4
skew over all sinks (flow)                           44.2 ps     29.1 ps     lp-4
insertion delay, mean over the registers (sign-off)  283.4 ps    158.7 ps    signoff-22
largest offset of a port register from that mean     18.8 ps     15.9 ps     signoff-22
===================================================  ==========  ==========  ==========

The latest sinks at SS are channel registers and the SRAM clock pins beside them, and the earliest
are synchronizers of the APB registers and stream port registers on short branches near the pins.
The insertion cap of 380 ps and the skew limit of 60 ps are those of release 1.2, and the tree
keeps two levels of clock gating. The mean arrival at the registers lies 0.1 ps later than
release 1.4's (283.4 against 283.3 ps at SS), so a chip balanced to release 1.4 needs no change
for it.

==========================  ==============  ==============  ==============  ==============
standard-cell power at TT   full load       quarter load    idle            run
==========================  ==============  ==============  ==============  ==============
release 1.6                 10.607 mW       3.411 mW        1.000 mW        lp-4
share of full load                          32.2%           9.4%
release 1.4                 10.618 mW       3.409 mW        0.996 mW        lp-2
release 1.2                 12.579 mW       4.271 mW        1.489 mW        eco2-4
==========================  ==============  ==============  ==============  ==============

Power is taken over one 0.5 ms slot of 705,000 cycles from the gate-level activity of the routed
netlist with extracted parasitics (``make power``). At full load the clock tree takes 1.968 mW,
the flops 3.156 mW, the other logic 5.433 mW and the hold buffers 0.050 mW (``make
power-breakdown``). The SRAMs add about 8.9 mW at
full load, an estimate from their typical-only views. The static drop with the sign-off's workload
power of 117.2 mW, SRAM figures of the specification included, is 1.81% on VDD and
1.96% on VSS (signoff-22), so the chip's grid may drop only 1.19% on VDD and
1.04% on VSS to the feed points.

Release 1.7
-----------

Release 1.7 is the 1.5 GHz part: release 1.6's RTL at the grade's clock, rebuilt from synthesis
with release 1.5's settings, and it replaces releases 1.3 and 1.5. It keeps release 1.3's
constraints, outline, pins, pin order and feed points, so the section The 1.5 GHz grade holds for
it but for the clock tree, the power, the drop and the flop count. Its abstract equals release
1.2's byte for byte. The chip receives its views from ``make views-1.7`` (``build/views_1.7``,
committed under ``views/1.7``), and its timing models replace release 1.5's.

Its clock tree is built as release 1.6's, and after the tree is built the root buffers of both
clocks are moved to the core edge below their pins (document Tilefish-BSE runs, gp-3 to gp-4).

====================================================  ==========  ==========  ==========  ===========
clk_core figure                                       1.7, SS     1.7, FF     1.6, SS     run (1.7)
====================================================  ==========  ==========  ==========  ===========
insertion delay, latest sink (flow)                   345.0 ps    196.9 ps    331.0 ps    gp-4
insertion delay, mean over all sinks (flow)           321.2 ps    183.8 ps    309.6 ps    gp-4
insertion delay, earliest sink (flow)                 301.3 ps    171.3 ps    286.7 ps    gp-4
skew over all sinks (flow)                            43.7 ps     25.6 ps     44.2 ps     gp-4
insertion delay, mean over the registers (sign-off)   296.2 ps    171.0 ps    283.4 ps    signoff-23
largest offset of a port register from that mean      15.9 ps     11.4 ps     18.8 ps     signoff-23
====================================================  ==========  ==========  ==========  ===========

The insertion cap of 380 ps and the skew limit of 60 ps hold, and the tree keeps two levels of
clock gating. The mean arrival at the registers lies 19.6 ps later than
release 1.5's and 24.1 ps later than release 1.3's (296.2 against 276.6 and 272.1 ps at SS), so a
chip balanced to release 1.5 sees the part's port paths shift by 19.6 ps.

==========================  ==============  ==============  ==============  ==============
standard-cell power at TT   full load       quarter load    idle            run
==========================  ==============  ==============  ==============  ==============
release 1.7, 667 ps         11.198 mW       3.755 mW        1.290 mW        gp-4
share of full load                          33.5%           11.5%
release 1.5, 667 ps         11.036 mW       3.610 mW        1.150 mW        gp-2
release 1.3, 667 ps         13.771 mW       4.709 mW        1.699 mW        grade-5
==========================  ==============  ==============  ==============  ==============

Power is taken over one 0.5 ms slot of 749,625 cycles from the gate-level activity of the routed
netlist with extracted parasitics (``make power``). At full load the clock tree takes 2.225 mW,
the flops 3.243 mW, the other logic 5.680 mW and the hold buffers 0.050 mW (``make
power-breakdown``). The SRAMs add about 8.9 mW at
full load, an estimate from their typical-only views. The static drop with the sign-off's workload
power of 124.1 mW, SRAM figures of the specification included, is 2.05% on VDD and
2.39% on VSS (signoff-23), so the chip's grid may drop only 0.95% on VDD and
0.61% on VSS to the feed points. The tables below are generated by ``make
power-table-1.7``.

.. include:: power_table_1.7.rst

The 1.5 GHz grade
-----------------

Release 1.3 is a 1.5 GHz grade of release 1.2, built from the same patched RTL in the same outline,
pins, pin order and feed points. Its abstract equals release 1.2's, so it drops into release 1.2's
place on the chip. The chip receives its views from ``make views-1500`` (``build/views_1500``,
committed under ``views/1500``), and its timing models replace release 1.2's.

clk_core runs at 667 ps in the functional mode. pclk, the shift mode at 10 ns on both clocks, the
uncertainties, the derates and the drivers at the pins are release 1.2's. The port budgets stay in
absolute time (table of the section Port timing), since the neighbours' delays do not scale with
this block's clock. The reset inputs and the crossings between the clocks are bounded to one
clk_core period, 667 ps.

===================================================  ==========  ==========  ==========
clk_core figure, release 1.3                         SS          FF          run
===================================================  ==========  ==========  ==========
insertion delay, latest sink (flow)                  309.3 ps    193.5 ps    grade-5
insertion delay, mean over all sinks (flow)          295.4 ps    180.7 ps    grade-5
insertion delay, earliest sink (flow)                279.7 ps    163.3 ps    grade-5
skew over all sinks (flow)                           29.7 ps     30.1 ps     grade-5
insertion delay, mean over the registers (sign-off)  272.1 ps    167.8 ps    signoff-15
skew over the registers (sign-off)                   28.2 ps     not given   signoff-15
largest offset of a port register from that mean     14.6 ps     13.8 ps     signoff-15
===================================================  ==========  ==========  ==========

The insertion cap of 380 ps and the skew limit of 60 ps are those of release 1.2, and the tree
keeps two levels of clock gating. A chip register that sees clk_core later than the block's mean
arrival loses the difference from the input budgets, as in release 1.2. The grade's mean lies
10.5 ps earlier than release 1.2's (272.1 against 282.6 ps at SS), so a chip balanced to release
1.2 sees the grade's port paths shift by that much.

The grade draws 13.771 mW of standard-cell power at TT at full load over one 0.5 ms slot of
749,625 cycles, 4.709 mW at quarter load and 1.699 mW idle (``make power`` on grade-5), against
12.579 mW at full load for release 1.2. The SRAMs add about 8.9 mW at full load, an estimate from
their typical-only views. The static drop with the sign-off's workload power of 135.7 mW, SRAM
figures of the specification included, is 2.44% on VDD and 2.44% on VSS (signoff-15), so the
chip's grid may drop only 0.56% per rail to the feed points, against 0.95% on VDD and 1.03% on VSS
for release 1.2.

Limits of the sign-off
----------------------

The items below were not checked, or rest on estimates.

* The SRAMs have typical timing views only. Every path into or out of an SRAM was timed on that
  view with a 10% derate at each corner, so its slack is an estimate. In release 1.0 the least
  hold slack of the block, +7.7 ps at FF in signoff-5, was at an SRAM input.
* SRAM power rests on the kit's abstract SRAM model, and the drop analysis adds the
  specification's SRAM figures. The power of the SRAMs and the drop figures are therefore
  estimates.
* The kit gives the SRAMs as abstracts only. The GDS holds them as empty cells, and the design
  rule check of signoff-10 saw none of their shapes.
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the cells' pins
  without device extraction, and took each SRAM as a black box with its LEF pins (signoff-2 to
  signoff-10).
* The kit has no antenna rules, so the antenna check did not apply (signoff-10). The abstract
  carries no antenna data for the block's pins.
* Only the static drop was analysed. Neither the dynamic drop nor current density was checked,
  and the kit gives no current limits.
* Power was analysed at TT only.
* No capture mode is constrained. The setting scan_en 0 with test_mode 1 was not timed, and no
  test patterns or fault coverage were produced. The testbench's ``+test=test_mode`` run drives
  traffic in that setting on the RTL.
* The equivalence check of the routed netlist holds scan_en at 0, so the chains are shown by the
  shift run and the shift timing alone.
* The four-state reset run checks control outputs, clock gate enables and unit flags, not the
  datapath. For releases 1.1 and 1.2 it ran on the patched RTL and on the ECOs' routed netlists.
* ``res_tready`` keeps the least port slack of release 1.1, 13.6 ps at SS in the flow's timing
  (26.7 ps in release 1.0), since its registers moved 25 um closer to the pin but the ECO repaired
  to a 15 ps margin.

Pin positions
-------------

.. include:: pin_list.rst
