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
   * - closure-1
     - GDS
     - +14.5
     - 0
     - +5.9
     - 0
     - 0
     - not recorded
     - chains by clock leaf, memory clocks a level up
   * - closure-2
     - GDS
     - +12.3
     - 0
     - +9.3
     - 0
     - 0
     - not recorded
     - no bound on leaf span
   * - closure-3
     - GDS
     - +2.1
     - 0
     - +8.1
     - 0
     - 0
     - not recorded
     - tree skew bound 40 ps
   * - closure-4
     - GDS
     - +32.6
     - 0
     - +6.7
     - 0
     - 0
     - not recorded
     - repair 20 ps above the period
   * - closure-5
     - GDS
     - +24.6
     - 0
     - +9.3
     - 0
     - 0
     - 28,260
     - memory clock BUFx8, closure layout
   * - eco1-1
     - ECO, placement
     - -574.2
     - -31,069
     - -150.2
     -
     -
     -
     - path cells from the start point only
   * - eco1-2
     - ECO, placement
     - +22.3
     - 0
     - +9.1
     -
     -
     -
     - repair of failing paths alone
   * - eco1-3
     - ECO, GDS
     - +15.6
     - 0
     - +10.1
     - 0
     - 0
     -
     - no copy of the synchronizer stage
   * - eco1-4
     - ECO, GDS
     - +15.1
     - 0
     - +10.1
     - 0
     - 0
     -
     - reset stage by RTL patch
   * - eco1-5
     - ECO, GDS
     - +10.4
     - 0
     - +10.1
     - 0
     - 0
     - 28,320
     - release 1.1 layout
   * - eco2-1
     - ECO, routed
     - see record
     -
     - -10.0
     - 0
     - 0
     -
     - time each join on trial
   * - eco2-2
     - ECO, routed
     - see record
     -
     - -4.6
     - 0
     - 0
     -
     - neighbours up to 60 um of detour
   * - eco2-3
     - ECO, routed
     - see record
     -
     - +5.6
     - 0
     - 0
     -
     - 80 um and 15 ps of trial margin
   * - eco2-4
     - ECO, GDS
     - +10.2
     - 0
     - +8.7
     - 0
     - 0
     - 28,320
     - release 1.2 layout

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

closure-1 to closure-5
----------------------

These runs close the layout on the frozen outline. The floorplan now takes the core and die of
reset-2 as committed values (commit 5ff3043). On the netlist of commit a9c0240, which differs from
reset-2 by the committed-copy change in ``bse_registers`` (73,641 cells against 72,931), the
floorplan script wrote pin, macro and outline files byte-identical to those of reset-2, and the
netlist fills 63.1% of the core. No layout was run with the freeze alone, since the floorplan it
feeds was unchanged. Each run below is a whole layout from that netlist, in 2 to 5 minutes at 8
threads.

Clock insertion
~~~~~~~~~~~~~~~

The clock report now gives the late arrival at SS by sink class and by tree level. On reset-2 the
memory clock pins were the latest class, with the registers at most 342.5 ps:

=======================  ====================  ====================
class (late, SS, ps)     reset-2: min / max    closure-5: min / max
=======================  ====================  ====================
memory clock pins        327.0 / 345.9         274.8 / 302.8
channel registers        308.5 / 342.5         278.9 / 317.1
lane registers           301.2 / 333.8         286.9 / 324.5
port registers           308.8 / 331.6         287.1 / 307.3
store                    299.0 / 328.0         285.1 / 313.2
sinr and selection       309.5 / 331.8         288.3 / 312.0
=======================  ====================  ====================

The cells above the latest sink of reset-2 were the clock root (74.3 ps), the fetch gate (128.2),
four levels of the fetch tree (169.8, 220.6, 259.4, 299.4 ps) and the memory's own BUFx16f
(342.3 ps). The post-tree hook had hung that buffer beside the leaf buffer of the nearest channel
registers, so the memory had one stage more than its registers, and the BUFx16f driving the
25 fF clock pin took 43 ps where a leaf buffer and its wire took 20 to 35. The memory buffer now
hangs one level higher. A BUFx16f there made the memories the earliest sinks, 15 ps ahead of any
register, and a BUFx8 brings them 12 ps later, still ahead of their channel registers. Their read
and write paths have more than 80 ps of setup slack, and their inputs gain the lead for hold.

The growth of about 45 ps between route-2 and final, which the final record left unexplained,
cannot be re-run, because neither build was kept. Both causes found here were present in both
runs, and a new netlist moves the builder's padding by up to 20 ps (below). By reasoning, not by a
run, that is the likely source of that growth.

The register tree was the other part. A bound of 25 um on the leaf span (closure-1), meant for a
46 um leaf of six macro-control flops that came 40 ps after its branch, added a level to the
tree and raised the mean insertion by 15 ps, so it was dropped. Without it (closure-2) the builder
put a single-load BUFx8 ahead of the fetch gate to balance it against the other branches, and
insertion reached 358.7 ps at 42.8 ps of skew. The builder's skew bound of 25 ps, set on route-2
when the memories were late, forced such padding into every branch. At 40 ps (closure-3) the
padding went and insertion fell by 50 ps. The skew measured over every sink stays under the 60 ps
limit because the memories no longer lead by a whole stage.

===========  ==========  =========  =========  ==========  ===============================
run          max (ps)    mean       skew       memories    change
===========  ==========  =========  =========  ==========  ===============================
reset-2      345.9       319.4      46.9       latest      before
closure-1    354.0       334.0      53.3       earliest    memory BUFx16f a level up,
                                                           leaf span 25 um, chains
closure-2    358.7       341.3      42.8       earliest    no leaf span bound
closure-3    307.9       288.6      54.6       earliest    tree skew bound 40 ps
closure-4    323.3       302.8      58.4       earliest    repair 20 ps above the period
closure-5    324.5       303.0      49.6       lead 0-25   memory BUFx8
===========  ==========  =========  =========  ==========  ===============================

On closure-5 the clock report at FF reads 195.4 ps max, 182.6 ps mean and 30.3 ps of skew, and pclk
202.6 ps max with 12.0 ps of skew at SS. The tree has two gating levels and eight cell levels below
the port. The figures come from ``make clock-check`` (build/bse/final/clock_tree.txt and
clock_tree_ff.txt). The tree builder's choices move the insertion by up to 20 ps between netlists
that differ by a few hundred cells (reset-2 against closure-2 shows about that), so the 15 ps
below the 340 ps design target is a margin against such changes, not a guarantee.

Setup margin
~~~~~~~~~~~~

``scripts/report_paths.tcl`` lists the worst setup endpoints with the clock arrival at both ends,
cell count, pin-box wire length and threshold voltages. On reset-2 the worst 20 were 15 lane
multiplier paths (``b_q``, ``a_i`` to ``part_*_q``) and 3 reciprocal lookups, all between +6.5 and
+12.8 ps, with 15 to 21 cells, 22 to 65 um of wire and 6 to 17 SLVT cells each. That flat wall is
where repair stops: it repaired to a margin of 0, so whichever path the netlist and placement left
last set the figure, and the swing from +18.5 ps (ir-1) to +6.5 ps (reset-2) came from the new
netlist, not from any path that the change touched. Repair now aims 20 ps above the period at
every stage (15 ps in the ECO stage). On closure-5 the worst 20 lie between +24.6 and +36.9 ps:
12 in the SINR multipliers (``multiplier_odd``, ``multiplier_even`` to ``odd_low``, ``even_high``),
6 in the lanes' partial-product sums and the multiplier inputs, and one lane power path into the
store. The lane paths start at +29.7 ps. SLVT rose from 10.8% to 16.9% of cells (limit 35%).

On reset-2 the flow read +6.5 ps and the sign-off +14.2 ps. The flow's report loads the slow and
fast corners in one session and extracts with the kit's single rule set, as the sign-off does; the
comparison on closure-5 with the sign-off's own parasitics is in the signoff-5 record
(runs/signoff.rst).

Hold buffers
~~~~~~~~~~~~

Hold buffers were counted by what they drive, following chains of hold buffers to their end
pins. A scan input is timed in shift only, a memory input in both modes, and the rest in func.

===================================  =========  ===============  ===============
class                                mode       reset-2          closure-5
===================================  =========  ===============  ===============
scan QN to SI                        shift      6,506 (32.1)     1,779 (8.9)
functional logic, then a register    func       2,191 (11.7)     1,854 (9.9)
functional D pin                     func       1,422 (7.4)      1,603 (8.6)
logic shared with a scan input       both       624 (3.4)        48 (0.2)
memory inputs                        both       382 (1.9)        176 (0.8)
other                                           15 (0.1)         0
total                                           11,140 (56.6)    5,460 (28.4)
===================================  =========  ===============  ===============

Counts are cells named by hold repair, with their area in um^2 in brackets. Before repair on
reset-2, 1,405 of the 15,811 direct QN to SI links missed hold at FF in shift, and 5,023 lay under
the 10 ps repair margin. Every one of them crossed from one clock leaf to another, and none of the
6,174 links inside a leaf did: two flops on one leaf see the same clock, and the 40 ps
clock-to-output at FF covers the SI hold and the 8 ps uncertainty. The chains had been stitched by
location at placement, before the tree existed, and 61% of the links crossed leaves. Once the tree
is built, each chain is now reordered leaf by leaf (``scripts/scan_order.tcl``), which cut the
crossings from 987 to 1,562 a core chain to 323 to 420 (9,770 to 2,695 over the eight chains), and
the scan hold buffers by 73%.
``make scan-shift`` passes on the final layout, 8 chains and 2,298 shifts. The placed cells fell
from 91,551 to 86,216. The memory inputs lost half their buffers to the memory clock lead. The
functional classes moved within noise, as the tree and the repair margin changed.

``make power`` on the two layouts (standard cells at TT over a 705,000-cycle slot):

==========================  =================  =================
figure                      reset-2            closure-5
==========================  =================  =================
full load                   12.809 mW          12.520 mW
quarter load / full         33.1%              33.7%
idle / full                 10.7%              11.5%
leakage at idle             0.240 mW           0.303 mW
clock tree at full load     4.402 mW           3.926 mW
==========================  =================  =================

The clock tree lost 11% of its power with the shallower tree. Idle rose against full load because
leakage rose with the SLVT share (10.8% to 16.9%) that the repair margin brought, and leakage is a
fifth of idle power. Both ratios stay inside the specification's limits of 15% and 40%.

reset-3
-------

The four-state reset run now also checks, once both resets have ended in each order, the enable
of every clock gate and the valid, busy, live and pending flags of every unit (227 signals in
clk_core and 18 in pclk on the RTL, 2,380 and 18 on the netlist, where the enables of all 2,155
inferred gates are included). ``make reset-x-r3-fails`` runs it on a copy of the RTL whose lane
clock gates lose the reset term, the surviving mutant of review finding R3, and passes only when
every order misses on a lane signal. It does (184, 166 and 148 miss lines in the three orders).

The first netlist run missed in apb_first: ``config_reload`` was unknown from 340 to 420 ns and
the enable of the committed copy's gate at 410 ns, left by a configuration handshake that pclk had
run against a core not yet reset. The committed copy now follows the editable registers while
``presetn`` is applied, so the reset owes no reload (commit 8245cb2, the RTL's second change after
the freeze, with this run as its reason).

=====================  ===========================  ===========================
order                  before 8245cb2 (netlist)     after (RTL and netlist)
=====================  ===========================  ===========================
together               pass                         pass
core_first             pass                         pass
apb_first              miss, config_reload          pass
lane gate mutant       not shown by any run         misses in all three orders
=====================  ===========================  ===========================

The figures come from ``make reset-x``, ``make reset-x-fails`` and ``make reset-x-r3-fails`` on
commit a9c0240 and its synthesized netlist. The bench passed on 8245cb2 (``signoff run --only
lock,design,bench``, 15 of 15 runs). The sign-off mutant check was not rerun for this record; its
figures are those of the whole runs in runs/signoff.rst.

eco1-1 to eco1-5
----------------

Release 1.1 moves the registers of the stream ports to their pins by an ECO on release 1.0's
final database (``flow/eco_ports.tcl``, ``make eco1``). The script finds by timing query, with
``scan_en`` and ``test_mode`` held at 0, every cell on a path between a stream port and its
registers, moves each that stands more than 16 um from the pin's point to the pin, legalizes only
what moved, repairs on the placement and then on the extracted routes, and reroutes the changed
nets. A whole run takes about 1.5 minutes. ``make port-check`` measures the farthest register
of each stream port (``scripts/port_distance.tcl``) and fails on the 1.0 layout with 37 ports over
20 um, up to 157.7 um (``est_tvalid``).

eco1-1 took the cells of each path from the tool's path object, whose pins run back through the
clock network. The clock buffers above the port registers went to the pins with them, the
latency of clk_core grew by 100 ps, and setup read -574.2 ps before repair. The path cells are now
taken from the start point on.

eco1-2 repaired 57 failing ends, but the placement-based repair sized all cells together for
slack and area (33,551 resized, 27,398 of them to another Vt) and rebuilt two cones of logic:
13,625 cells changed. The repair commands now stand in a hook (``tools/eco_repair.tcl``) that
keeps the logic, changes only cells of failing paths and moves no cell that met. The ECO then
changed 246 cells in its placement repair and about 610 in its first routed round.

eco1-3 copied the synchronizer's last stage at the ``est_tready`` and ``res_tvalid`` pins for
their masks. Along the way the clock of the moved cells was settled. Hung on the nearest leaf,
21 clock gates overloaded it: insertion 422.9 ps and skew 148 ps. Copies of the leaf buffers,
driven from the same net, brought 381.3 ps and 106.5 ps. Clock gates whose registers stay 20 to
70 um away now drive them through a buffer and take their clock one level higher (345.5 ps,
78.9 ps), the writer's gates from the net above their leaf (337.1 ps, 64.0 ps), and cells already
within 16 um of their pin's point stay (324.5 ps, 52.0 ps). The sign-off checks of that layout
then failed (``--only frozen,equiv,rtl,crossings,structure``)::

    FAIL  crossings    11 of 12 items passed, 136 s
        fail reset/core_rst_n: core_rst_n to u_core_reset.meta_q: stage 1 of 2 (u_core_reset.meta_q)
        must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.hold_q,
        u_core_reset.hold_q$_DFF_P__est_tready, u_core_reset.hold_q$_DFF_P__res_tvalid
    FAIL  frozen       ... fail logic: 226 changes

eco1-4 (commit 402955c) left the masks on the synchronizer. Every other stream port came within
20 um, and ``est_tready`` and ``res_tvalid`` stayed at 144.8 and 139.1 um, listed as open. A
synchronizer of its own at each pin was not tried: two synchronizers of one asynchronous reset
can leave reset a cycle apart, and ``est_tready`` would then accept a beat in the first cycle of
the core's reset.

eco1-5 carries the RTL patch ``eco/rtl.patch``. The core reset acts one register stage after its
synchronizer, and ingest and the writer hold copies of that stage, which mask their pins alone
while the units' own logic keeps the core reset. The ECO script builds the same change into the
database first (9 cells). The first form of the patch masked the units' own logic with the copies
too, and the equivalence of the ECO's netlist failed on ``u_store.core_busy``,
``u_writer.subband_done`` and ``u_writer.valid_q``, whose cones in the 1.0 netlist take the core
reset directly. The port behaviour changed by one clk_core edge, so the released bench failed in
five runs ("est_tready is not 0 during core reset") and ``eco/tb.patch`` moves its core reset
edges by one. The patch was reviewed (R12 to R14 in the review table).

=======================================  ===============  ===============
item (SS, flow timing)                   1.0 closure-5    1.1 eco1-5
=======================================  ===============  ===============
stream ports over 20 um                  37               0
farthest stream register                 157.7 um         19.6 um
``est_tready`` / ``res_tvalid`` slack    72.5 / 50.8 ps   110.8 / 100.3 ps
``res_tready`` slack                     26.7 ps          13.6 ps
setup WNS / hold WNS                     +24.6 / +9.3 ps  +10.4 / +10.1 ps
clk_core insertion max / mean            324.5 / 303.0    324.5 / 303.5
clk_core skew, all sinks                 49.6 ps          52.0 ps
router violations                        0                0
design area                              28,260 um^2      28,320 um^2
=======================================  ===============  ===============

Port by port, ``make port-check`` on the clean clone of signoff-9 gave the farthest register and
the least slack at SS (flow timing) on both layouts:

==============  =====  ========================  ========================
port            pins   1.0 closure-5             1.1 eco1-5
==============  =====  ========================  ========================
``est_tvalid``  1      157.7 um, 100.1 ps        16.9 um, 114.0 ps
``est_tuser``   16     137.2 um, 142.2 ps        15.7 um, 134.8 ps
``est_tready``  1      153.0 um, 72.5 ps         6.6 um, 110.8 ps
``est_tdata``   128    6.2 um, 136.7 ps          6.2 um, 133.3 ps
``est_tlast``   1      13.4 um, 159.3 ps         13.4 um, 165.8 ps
``res_tvalid``  1      139.1 um, 50.8 ps         8.4 um, 100.3 ps
``res_tready``  1      44.5 um, 26.7 ps          19.6 um, 13.6 ps
``res_tdata``   64     44.2 um, 126.8 ps         19.5 um, 112.7 ps
``res_tlast``   1      15.5 um, 146.1 ps         15.5 um, 141.1 ps
APB             73     177.0 um, 4,263.3 ps      177.0 um, 4,262.0 ps
``irq``         1      55.7 um, 5,273.9 ps       55.7 um, 5,273.8 ps
==============  =====  ========================  ========================

The APB registers and ``irq`` were left where they were, as the specification's rule now allows.

Setup fell to +10.4 ps because the ECO's repair aims 15 ps above the period where the flow aimed
20, and the rounds stop once the worst path is 5 ps clear. The worst path runs from
``port_user_q[3]``, now at the west edge, through the frame checks to a clock gate of the frame
control near x = 130 um, whose clock arrives at 164 ps against 319 ps at the register.

eco2-1 to eco2-4
----------------

Release 1.1 added three reset registers (``rst_stage_q``, ``u_ingest.port_rst_q`` and
``u_writer.port_rst_q``) as scan flip-flops outside the eight chains, with the scan input on the
data input. Release 1.2 puts each of them on a clk_core chain by an ECO on release 1.1's final
database (``flow/eco_scan.tcl``, ``make eco2``) that changes metal alone. The script traces the
chains from the scan ports, finds the scan flops that no chain reaches, and for each one takes a
link between two flops of its clock's chains: the link into the flop behind now feeds the new
register, whose output feeds that flop. Only scan inputs move, so every cell, fill included, stays
where it is, and only the three nets at each join are routed again. A run takes about 3 minutes,
and the flow's final steps and the GDS another 4.

The neighbour behind a new register is now driven by the register directly, while the hold
buffers of the old link stay in front of the register. eco2-1 chose links by leaf, clock gate,
arrival spread and detour alone, and shift hold at FF failed on two joins: -4.1 ps at
``u_ingest.frame_user_q[14]`` and -10.0 ps at ``u_writer.entries[443]``. The script now connects
each candidate on trial, times hold in shift at both corners and keeps the first that holds a
margin. With 40 um of detour (eco2-2) none of the 282 links near the writer's register held (best
-2.1 ps on trial, -4.6 ps once routed). That register is clocked from a copied leaf buffer of the
ungated tree, while its neighbours sit behind the writer's unit gate, about 10 ps later at FF.
With 60 um (eco2-3) a link at 53.9 um held 11.8 ps on trial and 5.6 ps routed. The trial reads
up to 8 ps more hold than the routed and extracted nets give, so eco2-4 asks 15 ps on trial within
80 um. No delay cell was needed, and the frozen table keeps ``base_layers``.

====================================  ==============================  =============================
register                              1.1 scan input                  1.2 (eco2-4)
====================================  ==============================  =============================
``rst_stage_q``                       its data input                  chain 2, position 890, after
                                                                      ``u_ingest.est_bank_full[1]``
``u_ingest.port_rst_q``               its data input                  chain 2, position 315, after
                                                                      ``u_ingest.gate_en_q``
``u_writer.port_rst_q``               its data input                  chain 6, position 532, after
                                                                      ``u_writer.entries[144]``
====================================  ==============================  =============================

===========================================  ===========  =========  =============  ============
connection (shift, flow's extraction)        detour (um)  same leaf  setup SS (ps)  hold FF (ps)
===========================================  ===========  =========  =============  ============
``est_bank_full[1]`` to ``rst_stage_q``      35.1         0 of 2     +9,851.0       +21.0
``rst_stage_q`` to ``est_bank_full[0]``                              +9,848.4       +23.8
``gate_en_q`` to ``u_ingest.port_rst_q``     2.0          2 of 2     +9,829.2       +35.4
``u_ingest.port_rst_q`` to ``ready_q``                               +9,882.8       +16.9
``entries[144]`` to ``u_writer.port_rst_q``  73.4         0 of 2     +9,785.7       +40.0
``u_writer.port_rst_q`` to ``entries[14]``                           +9,847.2       +8.7
===========================================  ===========  =========  =============  ============

The chains went from 2,037 / 2,038 / 2,038 / 2,038 / 2,037 / 2,042 / 2,038 / 1,690 flops to
2,037 / 2,038 / 2,040 / 2,038 / 2,037 / 2,042 / 2,039 / 1,690, so the spread between the
clk_core chains stays at 5 flops, and all 15,961 flops are on a chain. ``scripts/route_changes.py``
compares the DEF of 1.1 and 1.2 net by net: 9 nets have other pins and the same 9 have other
wires, on M1 to M7 with the vias VIA12 to VIA67. M8, M9 and the vias between them did not change.
The router touched no other net, unlike the ECO of release 1.1. In the sign-off configuration the
first run of the ``frozen`` check (``--only frozen,equiv,structure,crossings,timing``) failed
``logic`` on exactly the six registers whose scan input moved ("its cell or an input differs"),
and they are now excepted from it by name, with the reason in the table. The same run passed
``base_layers``, ``placement``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` and
gave 0 cells added, removed, resized or moved and 9 nets rerouted.

``make scan-shift`` on the 1.2 netlist shifts 2,298 cycles through all eight chains and now
watches the three registers: each gave the bits shifted in 890, 315 and 532 cycles before it.
``make scan-shift-fails`` cuts the writer register's new scan input and fails with chain 6 and
the watch of that register missing. Both runs take about 10 minutes each.

survivors-1
-----------

Three mutants of the sign-off command's mutant check have survived since the first landing
(numbers 14, 27 and 90 in the draw of the 1.1 record). Two checks of stated behaviour now catch
two of them, and the third stays listed.

``tb/bse_memory_checks.sv`` holds that a correlation or power word is not written twice at one
address without a read of its memory between (specification, sections Rounding and storage,
Memories and Backpressure), from a core reset on. It catches mutant 14, the write enable of bank
0's power memory stuck at 1, which turns selection's reads into writes of a stale word that the
next subband overwrites before it is read again. ``tb/bse_gate_checks.sv`` holds that every unit
clock gate is open from the fifth clk_core edge (fourth pclk edge) of its domain's reset
(specification, section Clocks and resets, and review finding R3). It catches mutant 90, lane 6's
gate without the reset term in its enable.

Both checks bind to the kit's macro and clock gate cells. With them in the bench of a
configuration, the sign-off design check fails::

    fail bench/inside: 2 places where the bench reaches inside the design:
    tb/bse_memory_checks.sv:33 bind fakeram_256x64, tb/bse_gate_checks.sv:46 bind ICGx2_ASAP7_75t_L

The command's bench may see the ports alone, and at the ports neither mutant differs from the
design from any state that the design reaches. The checks therefore run as the project's own
check, ``make survivor-checks``, in the four-state simulator on the RTL of release 1.1 (which 1.2
keeps) with the locked testbench, all eleven runs, and the sign-off mutant check still counts 14
and 90 as survivors. The kit's memory models OR each write into the old word, and the testbench
then failed on the design in every subband of ``+test=small``, so the check uses memory models of
its own (``tests/survivors``). ``make survivor-checks-fails`` writes each mutant into a copy of
the RTL, shows that the testbench alone passes it, and that the new checks fail it::

    power_write: the testbench alone passes
    power_write: caught, BENCH FAIL: bse_tb.dut.u_store.g_memory[0].u_power.u_macro.u_memory_check
      written twice at address 0 with no read between, at 4866000
    lane_gate: the testbench alone passes
    lane_gate: caught, BENCH FAIL: clk_core gate bse_tb.dut.g_lane[6].g_mutant.u_lane.u_gate.u_icg.u_gate_check
      closed 5 edges into the core reset, at 4000

With the command's own mutant build of the 1.1 record and both files added, the same two checks
failed mutants 14 and 90 in ``+test=small``, ``+test=workload`` and ``+test=resets``, and all
eleven runs passed with no mutant from all ones and from three random starts (33 of 33). On the
synthesized netlist the eleven runs passed from one random start. There the gate check has
nothing to bind to, since gate simulation inlines the cells. The command's whole mutant check was
not run with the new files.

Mutant 27 (``u_fetch.cursor_v_q[2]`` stuck at 0 when the pair cursor ends) changes only the v
index staged for lanes with no pair in the pass. A lane reads its v index only for samples of a
live pass, and such a lane is loaded not live, so it holds its operand registers as the
specification requires. No stated behaviour sees the index. A sequential equivalence attempt of
the fetch unit against the mutated copy, from a start of zeros with the macros replaced by a
stub, stopped undecided at its 1,500 s limit (PDR at frame 61), and again at 360 s after
register correspondence. It is not a proof, its miter was not tried on a planted difference, and
its scratch files are not in the repository. The lane half of the argument rests on reading
``rtl/bse_lane.sv``. The sign-off command's own proof of this mutant was undecided within its
limit too.

Weaknesses of the new checks: the memory check assumes that the store writes each power word once
a subband, which the specification states for the diagonal but not as plainly for power words.
The gate check covers the 15 unit gates and not the 2,155 gates that synthesis infers, which
"every clock gate of its domain" also covers. Both run on the RTL alone.

