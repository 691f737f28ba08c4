Tilefish-BSE runs
=================

Each row is one run of the flow that decided something. Slack is in ps at SS (setup) and FF
(hold), from the flow's own timing report of that stage, with the 5% derate and the specified
uncertainty. Figures before detailed routing use placement or global-route parasitics. Area is
the design area with the macros, and utilization is over the core.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 8 9 9 9 12 19

   * - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - router DRC
     - area (um^2)
     - decided
   * - syn-lanes
     - synthesis
     - see record
     -
     -
     -
     -
     -
     - LANES = 8
   * - place-1
     - placement
     - +21.3
     - 0
     -
     - 318
     -
     -
     - soft blockages over the channels
   * - place-2
     - placement
     - +15.0
     - 0
     - ideal clocks
     - 18
     -
     - 27,306
     - floorplan kept
   * - grt-1
     - global route
     -
     -
     -
     - 86
     -
     - 28,686
     - lower M4 to M7 reserve
   * - grt-2
     - global route
     - +18.0
     - 0
     - +10.0
     - 0
     -
     - 28,617
     - start detailed routing
   * - route-1
     - detailed route
     - +18.8
     - 0
     - +8.2
     - 0
     - 7
     - 28,617
     - gaps between macros
   * - route-2
     - GDS
     - +13.4
     - 0
     - +8.4
     - 0
     - 0
     - 28,626
     - memory clock buffers, skew bound 25 ps
   * - final
     - GDS
     - +8.7
     - 0
     - +6.4
     - 0
     - 0
     - 28,842
     - sign-off candidate
   * - final-2
     - GDS
     - +8.0
     - 0
     - +6.2
     - 0
     - 0
     - 28,773
     - pclk gates, scan output buffers
   * - ir-1
     - GDS
     - +18.5
     - 0
     - +6.2
     - 0
     - 0
     - 28,715
     - feed points at crossings, M8 and M9 doubled
   * - reset-2
     - GDS
     - +6.5
     - 0
     - +8.6
     - 0
     - 0
     - 28,659
     - each reset ends both sides of the handshakes

syn-lanes
---------

The first synthesis of the full RTL at 709 ps gave these logic cell counts (buffers and ties
aside), with the other figures at synthesis. Eight lanes come nearest the planned 80,000 cells,
and LANES was set to 8. The gated-flop share already sat under 90% here, because the pclk
configuration registers were left without an inferred gate.

=====  ===========  ======  ============  =====
LANES  logic cells  flops   gated flops   SLVT
=====  ===========  ======  ============  =====
2      42,165       11,437  85.0%         14.2%
3      47,309       12,190  85.9%         15.2%
4      53,180       12,943  86.7%         16.9%
5      58,736       13,696  87.4%         16.9%
6      64,173       14,448  88.1%         20.1%
7      69,902       15,200  88.6%         18.5%
8      73,136       15,953  89.2%         16.7%
=====  ===========  ======  ============  =====

place-1 and place-2
-------------------

The first placement overflowed 318 global-route tracks, mostly on M6 inside channel c1. The
placer had filled c1 with the lanes' operand-select logic (1,991 cells and 827 buffers) and c3
with multiplier logic, so the channels' own capture and write-data registers competed with them
for the tracks at the channel mouths. Soft blockages at 40% density over the five channels kept
that logic in the north band. The channels then held 8 to 12% of cells, mostly their own
registers, overflow fell to 18 tracks and setup slack rose from +21.3 to +26.1 ps on the same
netlist. On the netlist of the LANES = 8 synthesis the placed slack was +15.0 ps with no
negative endpoint, inside the trial target of -35 ps. The worst paths were logic-bound:

========================================================  =====================  =======
start                                                     end                    slack
========================================================  =====================  =======
u_select.u_sinr.u_reciprocal.lookup_offset[4]             out_reciprocal[13]     +15.0
u_select.u_sinr.multiplier_odd[2]                         odd_low[30]            +16.9
g_lane[1].u_lane.b_q[1]                                   part_iq_low_q[19]      +18.7
========================================================  =====================  =======

grt-1 and grt-2
---------------

With the platform's routing reserve of 0.25 on M2 to M7, global routing left 86 tracks of
overflow on 85 edges, 62 of them on M4 over the lanes, while M4 was 33% and M5 17% used overall.
The overflow was local, so the reserve on M4 to M7 was lowered to 0.15 with more congestion
iterations. Overflow went to 0 on every layer.

route-1
-------

Detailed routing converged to 7 violations and stopped. Five were M4 spacing between memories
placed back to back, whose obstructions stood 0.020 um apart because the macro x was snapped to
the 0.054 um site after a zero gap. Two were at the joint of a stacked correlation and power
memory, where the first pin's access wire met the memory below. The floorplan now leaves 0.2 to
0.254 um between memories side by side and 0.48 um between stacked ones, and the next route was
clean.

route-2 and final
-----------------

On route-2 the clock skew measured over every sink with the memory clock pins was 63.7 ps,
over the 60 ps limit, because the memories' clock pins arrived late. Each memory clock pin now
has its own BUFx16f on the branch of its channel's registers, and the tree builder's skew bound
is 25 ps. Skew came to 49.8 ps with insertion at most 320.9 ps.

The final layout was rebuilt from the netlist with the res_tvalid reset mask. Its figures, from
the flow's reports (build/bse/final/timing.txt, clock_tree.txt):

==========================================  ==========================
item                                        value
==========================================  ==========================
setup WNS, TNS (SS, extracted)              +8.7 ps, 0
hold WNS (FF, func and shift)               +6.4 ps
memory inputs, hold at FF (1,400 pins)      +12.9 ps worst
clk_core insertion max, mean, min (SS)      365.0, 336.1, 318.2 ps
clk_core skew over 14,289 sinks             46.8 ps
pclk insertion, skew                        166.5 ps, 8.0 ps
router violations, overflow                 0, 0
hold buffers, clock buffers                 11,513, 2,071 (route-2)
==========================================  ==========================

Insertion delay is inside the 380 ps limit but about 45 ps later than route-2 and over the
340 ps design target. The cause has not been found. The ECO stage found nothing to repair and
ran no round. A forced round with a 12 ps hold margin added 3,066 hold buffers and routed clean
in 33 s, which shows that the stage works.

final-2
-------

The four-state reset run on the synthesized netlist showed ``est_tready`` unknown from 36 to 98 ns
when both resets fell together. The core reset, at 8 clk_core cycles, ended about 30 ns before
``presetn`` had been synchronized and had cleared the pclk request flop, and the core copied on
that unknown request. The configuration copy now waits for the 127-cycle hold-off that the error
and counter handshakes already had. The same build gave the editable and committed configuration
registers a pclk clock gate each, and buffered every scan output at its pin, since the sign-off
electrical check had found five scan outputs driven straight by the last flop of a chain.

==========================================  ===============  ===============
item                                        final            final-2
==========================================  ===============  ===============
synthesized cells                           73,692           74,309
setup WNS, TNS (SS, extracted)              +8.7 ps, 0       +8.0 ps, 0
hold WNS (FF, func and shift)               +6.4 ps          +6.2 ps
SRAM inputs, hold at FF (1,400 pins)        +12.9 ps         +10.8 ps
clk_core insertion max, mean (SS)           365.0, 336.1 ps  343.4, 316.3 ps
clk_core skew over 14,289 sinks             46.8 ps          44.0 ps
pclk insertion, skew                        166.5, 8.0 ps    228.1, 7.7 ps
flops behind clock gates                    89.2%            99.2%
SLVT share                                  11.3%            8.9%
final utilization                           71%              71%
router violations, overflow                 0, 0             0, 0
==========================================  ===============  ===============

The figures come from the flow's reports (build/bse/final/timing.txt and clock_tree.txt) and
``make metrics``. The reset run with both resets together now passes on the netlist. The run in
which ``presetn`` is pulsed alone from an all-unknown start, before clk_core has ever been reset,
still leaves ``est_tready`` unknown for 1.5 us after the later core reset. That order breaks the
power-up rule of the specification, and it stays in the check as a listed miss.

ir-1
----

The whole sign-off run on final-2 passed every check but the static IR drop, with 4.32% on VDD
(30.3 mV at a clock leaf buffer at 60.6, 154.2 um) and 6.77% on VSS (47.4 mV at the memory clock
buffer at 20.7, 85.9 um), against 3%. The analysis counted 126 mW, of which the lanes in the west
half of the north band draw most. The drop map of the run's cell voltages rose smoothly from about
5 mV in the east to 45 mV in the west on both rails, and cells right under a feed point saw
25 mV on VDD, so the sideways resistance of the M8 and M9 straps, not the lower layers, held most
of the drop. The VSS feed points also began 54 um from the west edge.

Three changes were tried, one on top of the other. The feed points were moved to a checkerboard
point-symmetric about the die centre, each on a crossing of its rail's M9 and M8 straps. M8 and
M9 then got a strap of each rail every 5 um. A first try at 3.2 um straps stopped in the grid
step at the 2 um width limit of M8, and 1.6 um straps 0.9 um apart gave 161 router spacing
violations on M8 and M9, whose wide-metal rule wants 1 um. Straps of 1.5 um at 1 um spacing
routed clean.

==================================  ===========  ============  =============
run                                 VDD drop     VSS drop      drc, routing
==================================  ===========  ============  =============
final-2 (sign-off)                  4.32%        6.77%         pass
feed points moved (ir only)         3.01%        under 3%      not run
feed points moved, M8 and M9 at 5   2.07%        2.10%         pass
==================================  ===========  ============  =============

The last row comes from ``signoff run --only ir,drc,grid,routing`` on a trial build of the same
commit. The flow's own setup slack moved from +8.0 to +18.5 ps with the new grid, and hold stayed
at +6.2 ps.


reset-2
-------

The four-state reset run in the order core_first, which had dropped out of ``make reset-x``, was
put back, and both it and apb_first failed on the netlist of the frozen RTL. In each, the domain
reset first took unknown values from the other domain's side of a handshake, and the second reset
did not clear them, since it only reset its own side. With core_first, clk_core copied an unknown
configuration request and ``est_tready`` stayed unknown until 308 ns, after ``presetn`` had
ended at 271 ns. With apb_first, the pclk request, delivered and pending flags became unknown
from the acknowledge of a core not yet reset, and stayed so from 394 to 1,878 ns, past the later
core reset.

Each reset now ends the other domain's side too (commit bd1eb0f, the first RTL change after the
freeze). clk_core sends ``core_hold``, a register at 1 during its reset and the 127-cycle wait,
through a synchronizer into pclk, which then drops the request in flight and sets the transfer
pending. The synchronized pclk reset crosses into clk_core as ``apb_hold``, which clears the
acknowledge, the staged set and the error and counter requests. The two new crossings got the
bound of the others (d64fd1b), and the shift constraints lost the APB one again, since it matched
no path there.

==========================================  ===============  ===============
item                                        ir-1             reset-2
==========================================  ===============  ===============
make reset-x, netlist: together             pass             pass
make reset-x, netlist: core_first           not run          pass
make reset-x, netlist: apb_first            miss             pass
synthesized cells                           74,309           72,931
setup WNS, TNS (SS, extracted)              +18.5 ps, 0      +6.5 ps, 0
hold WNS (FF, func and shift)               +6.2 ps          +8.6 ps
SRAM inputs, hold at FF (1,400 pins)        +8.3 ps          +10.4 ps
clk_core insertion max, mean (SS)           355.7, 336.7 ps  345.9, 319.4 ps
clk_core skew over all sinks                33.8 ps          46.9 ps
pclk insertion, skew                        not recorded     236.7, 16.2 ps
flops behind clock gates                    99.2%            99.2%
SLVT share                                  9.1%             10.8%
router violations, overflow                 0, 0             0, 0
==========================================  ===============  ===============

The reset-2 figures come from the flow's reports (build/bse/final/timing.txt and clock_tree.txt)
and ``make metrics`` on the layout with the shift constraint fix. The bench passed on bd1eb0f
with 99.7% of lines and 99.1% of branches covered (``make bench``). The one new line left
uncovered was a COMMIT accepted in the pclk cycle in which the core hold is first seen. Setup
lost 12 ps against ir-1, on a lane multiplier path as before. The cause was not looked into,
since the sign-off run on d64fd1b read setup at +14.2 ps, 8 ps better than the flow.
