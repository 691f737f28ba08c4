Tilefish-BSE releases
=====================

Every release of ``bse`` keeps the outline frozen at the core and die of run reset-2 (commit
5ff3043) and the same pins. The RTL was frozen at commit 33190d7 and changed twice since, both for
failing orders of the four-state reset run (commits bd1eb0f and 8245cb2). Every later change to
RTL and testbench is a patch in ``eco/``, which make applies to copies: ``eco/rtl.patch`` and
``eco/tb.patch`` from release 1.1 on (``build/eco1/src``), and with them ``eco/error_events.patch``
and ``eco/error_events_tb.patch`` from release 1.6 on (``build/patched/src``). Release 1.6 is the
1.41 GHz part that the chip receives and release 1.7 its 1.5 GHz grade. Releases 1.4 and 1.5, the
parts before them, build and sign off from commit a088482 (``make low-power``, ``make
grade-power``, ``make signoff``), and their views stay committed under ``views/1.4`` and
``views/1.5``. Releases 1.1 to 1.3 keep their own targets (``make eco1``, ``make eco2``, ``make
grade-1500`` and their ``signoff-`` targets), which ``make signoff`` last ran at commit 5336ebb
(signoff-21).

Releases 1.6 and 1.7
--------------------

Releases 1.6 and 1.7 of ``bse`` are releases 1.4 and 1.5 with one RTL change, taken through every
stage of the flow from synthesis again (``make low-power``, run lp-4, and ``make grade-power``,
run gp-4). In releases 1.0 to 1.5 ingest raised a framing error event only when it took the
frame's last beat, and it takes a frame's first beat only once an estimate bank is free. An error
therefore reached ERROR only after the frame's end, and not at all while the result stream
stalled, against the interface's bound of 16 pclk cycles from the revealing beat.
``eco/error_events.patch`` applies a second copy of the framing rules to each beat in the cycle
after its transfer, and raises each cause once per frame from there. Which frames are discarded,
their ERROR result beats, the order of results and every other timing are unchanged. The bench
gains ``+test=error_timing`` (``eco/error_events_tb.patch``), which fails on the RTL without the
patch (``make error-timing-fails``) and passes with it.

Both parts keep their configurations, ``signoff/bse_low_power.toml`` and
``signoff/bse_1500_low_power.toml``, with the locked limits unchanged, and their abstracts equal
``views/1.2/bse.lef`` byte for byte. Release 1.6 now also holds its stream port registers after
global placement, as release 1.5 did, and release 1.7 moves the clock root buffers to their ports
after the tree is built (document Tilefish-BSE runs, lp-3 to lp-4 and gp-3 to gp-4).

Sign-off
~~~~~~~~

==============================================  ==================================================
run                                             result
==============================================  ==================================================
signoff-24, ``make signoff``, clean clone of    SIGNOFF PASS on both configurations, 29 checks
                                                passed each, record 21 of 21; every own check
                                                passed on both layouts
commit 9f3edf6
signoff-22 and signoff-23, ``--record`` on      SIGNOFF PASS on both configurations, 29 checks
runs lp-4 and gp-4                              passed each, the lock included, and the 19 figures
                                                of each written to ``runs/signoff.csv``
==============================================  ==================================================

=======================================  =========================  =========================
figure                                   release 1.6, 709 ps        release 1.7, 667 ps
=======================================  =========================  =========================
standard-cell power at TT, full load     10.607 mW (1.4: 10.618)    11.198 mW (1.5: 11.036)
quarter load, idle                       3.411 mW (32.2%),          3.755 mW (33.5%),
                                         1.000 mW (9.4%)            1.290 mW (11.5%)
setup, func, SS                          +35.9 ps                   +31.6 ps
hold, func and shift, FF                 +10.7 ps, power SRAM       +11.2 ps, correlation
                                         write data                 SRAM write data
setup, shift, SS                         +454.3 ps                  +367.2 ps
clk_core insertion at SS, flow report    331.0 ps max, 309.6 ps     345.0 ps max, 321.2 ps
                                         mean, 44.2 ps skew         mean, 43.7 ps skew
port register skew at SS                 18.8 of 35.5 ps            15.9 of 33.4 ps
static IR drop                           VDD 1.81%, VSS 1.96%       VDD 2.05%, VSS 2.39%
SLVT share, gated flops                  14.4%, 99.0% of 15,993     23.0%, 99.0% of 15,993
flops on scan chains                     15,993 of 15,993, 2,302    15,993 of 15,993, 2,301
                                         shifts                     shifts
stream port to register, farthest        9.7 um (``res_tready``)    9.7 um (``res_tready``)
ERROR from the revealing beat            at most 4.6 pclk cycles    at most 4.4 pclk cycles
=======================================  =========================  =========================

The timing, drop and clock figures come from signoff-22, signoff-23 and the flow's reports of runs
lp-4 and gp-4, and the rest from the own checks of signoff-24.

Views
~~~~~

``make views-1.6`` and ``make views-1.7`` write every view of the two parts to
``build/views_1.6/`` and ``build/views_1.7/``. Their abstracts and SS and FF timing models are
committed under ``views/1.6/`` and ``views/1.7/`` and listed as rebuilt views of the two
configurations. Their timing models replace those of releases 1.4 and 1.5 on the chip.

Open in these releases
~~~~~~~~~~~~~~~~~~~~~~

* ``+test=error_timing`` measures each case at one pclk phase (seed 1) and resolves the delay to
  about 2 pclk cycles, since ERROR is read back to back. It sees a bit set too early only when
  the bit comes more than 3 to 4 pclk cycles before the revealing beat. In its CAND_RANGE cases
  the one-beat frame is transferred at once and waits for a bank, not for ``est_tready``, and
  their result beats are not checked, since the reset that ends each case drops them.
* The error event copy of the framing rules repeats ingest's counters and comparators, 32
  registers in all, rather than carrying the causes with each beat through the skid buffer.
* Release 1.7's mean clock arrival at the registers is 19.6 ps later than release 1.5's. With the
  root at its pin, the top of its tree is still about 14 ps later than release 1.5's, because the
  tree builder placed the second level differently. The chip must balance to the new mean.
* ``CLOCK_ROOT_REACH`` is set for release 1.7 alone, from the root distances of runs lp-3, gp-2
  and gp-3 (30, 28 and 83 um). Release 1.6 does not set it, and its clk_core root stands 47 um
  from the pin, with the latest sink 49 ps under the cap.
* The flow times the routed database on the router's own extraction. Its hold figures read 1.1 ps
  (1.6) and 0.6 ps (1.7) better than the sign-off's, within the 8 ps margin of the repair.
* CI runs the bench at 709 ps alone. The run at 667 ps is part of release 1.7's sign-off only.
* As in releases 1.4 and 1.5, the broadcast registers ``u_fetch.bc_data`` drive the lanes'
  operand selects directly and the layout buffers them, the memory clock hook aims at the leaf
  nearest each memory, the three survivors of the mutant check are release 1.2's,
  ``u_select.state[2:0]`` are ungated, the SRAMs have typical timing views and abstract layouts
  only, the kit has no LVS deck or antenna rules, and no capture mode is constrained.

Release 1.5
-----------

Release 1.5 of ``bse`` is the 1.5 GHz grade rebuilt from synthesis for power: release 1.2's
patched RTL and testbench with the grade's constraints (``constraints/bse_1500_func.sdc`` and
``bse_1500_shift.sdc``), taken through every stage of the flow at 667 ps (``make grade-power`` at
commit a088482, runs gp-1 to gp-2). It replaces release 1.3 as the 1.5 GHz part and is a drop-in for the same
footprint. Its abstract ``views/1.5/bse.lef`` equals ``views/1.2/bse.lef`` byte for byte. Its
configuration is ``signoff/bse_1500_low_power.toml``, which includes the locked
``signoff/bse_1500.limits.toml`` unchanged.

It takes release 1.3's steps with release 1.4's two changes. Synthesis puts up to 32 bits of one
enable behind each inferred clock gate, so 589 gates stand where release 1.3 has 2,154, and the
tree builder takes BUFx6f for the cell below each gate and BUFx4 to BUFx12f for the rest of the
tree, under a 40 ps skew bound. The stream port registers are also held at their pins after
global placement, as their clock gates are. Full-load standard-cell power at TT fell from
13.771 mW in release 1.3 to 11.036 mW, 19.9% less, against an aim of at most 12.39 mW, with
quarter load and idle lower as well. The repair margins are release 1.3's.

Sign-off
~~~~~~~~

==============================================  ==================================================
run                                             result
==============================================  ==================================================
signoff-21, ``make signoff``, clean clone of    SIGNOFF PASS, 29 checks passed, record 21 of 21,
                                                beside ``signoff/bse_low_power.toml`` (SIGNOFF
                                                PASS); every own check passed on both layouts
commit 5336ebb, beside release 1.4
signoff-20, ``--record`` on run gp-2            SIGNOFF PASS, 29 checks passed, the lock included,
                                                and the 19 figures written to ``runs/signoff.csv``;
                                                the own checks passed on the same layout
==============================================  ==================================================

=======================================  ==============================================
figure                                   value
=======================================  ==============================================
standard-cell power at TT, full load     11.036 mW (release 1.3: 13.771 mW)
quarter load, idle                       3.610 mW (32.7%), 1.150 mW (10.4%)
setup, func, SS                          +21.2 ps
hold, func and shift, FF                 +8.6 ps, on a power SRAM's write data
setup, shift, SS                         +371.2 ps
clk_core insertion at SS, flow report    331.2 ps max, 300.3 ps mean, 51.3 ps skew
port register skew at SS                 14.3 ps against 33.4 ps
static IR drop                           VDD 1.96%, VSS 2.19% at 123.8 mW
SLVT share, gated flops                  24.2%, 99.1% (15,821 of 15,961)
flops on scan chains                     15,961 of 15,961, +371.2 psS
stream port to register, farthest        9.7 um (``res_tready``), 20 um allowed
=======================================  ==============================================

The timing, drop and clock figures come from signoff-20 and the flow's report of run gp-2, and
the rest from ``make own-checks-1.5`` beside signoff-20.

Views
~~~~~

At commit a088482, ``make views-1.5`` writes every view of release 1.5 to ``build/views_1.5/``. Its abstract and SS
and FF timing models are committed under ``views/1.5/`` and listed as rebuilt views of
``signoff/bse_1500_low_power.toml``. Its timing models replace release 1.3's on the chip.

Open in this release
~~~~~~~~~~~~~~~~~~~~

* The broadcast registers ``u_fetch.bc_data`` drive the lanes' operand selects directly, about 22
  loads each, and the layout buffers them: 981 repair buffers and 0.64 mW at full load in gp-1
  against 204 and 0.13 mW in release 1.3, where synthesis put an inverter behind each register.
  The same holds for release 1.4. No setting of the flow was found to change it.
* The tree's root has 87 buffers against 35 in run gp-1, 0.17 mW at every workload, after the
  port registers were held. This was not traced.
* The memory clock hook aims at the one leaf nearest each memory, not at the registers that drive
  the memory's inputs. The estimate memories come 9.6 ps after their channel registers at SS on
  average.
* Framing error events reach ERROR late, which releases 1.6 and 1.7 mend.
* As in release 1.4, the flow times the routed database on the router's own extraction, the three
  survivors of the mutant check are release 1.2's, ``u_select.state[2:0]`` are ungated, the SRAMs
  have typical timing views and abstract layouts only, the kit has no LVS deck or antenna rules,
  and no capture mode is constrained.

Release 1.4
-----------

Release 1.4 of ``bse`` is the 1.41 GHz part rebuilt from synthesis for power: release 1.2's
patched RTL, testbench and constraints (``constraints/bse_func.sdc`` and ``bse_shift.sdc``), taken
through every stage of the flow at 709 ps (``make low-power`` at commit a088482, runs lp-0 to lp-2). It is a drop-in
for release 1.2. Its abstract ``views/1.4/bse.lef`` equals ``views/1.2/bse.lef`` byte for byte, so
outline, pins, pin order and power feed points are release 1.2's. Its configuration is
``signoff/bse_low_power.toml``, which includes the locked ``signoff/bse.limits.toml`` unchanged.

It takes release 1.3's steps at 709 ps, with two changes that the power breakdown of the first
run called for. Synthesis puts up to 32 bits of one enable behind each inferred clock gate, so 589
gates stand where release 1.2 has 2,155. The tree builder takes BUFx6f for the cell below each
gate and BUFx4 to BUFx12f for the rest of the tree, under release 1.2's skew bound of 40 ps.
Full-load standard-cell power at TT fell from 12.579 mW in release 1.2 to 10.618 mW, 15.6% less,
against an aim of at most 11.32 mW, with quarter load and idle lower as well. The repair margins
are release 1.3's: setup repair to 20 ps after the tree and 15 ps on the routed database, hold
repair to 10 ps after the tree and 8 ps on the routed database.

Sign-off
~~~~~~~~

==============================================  ==================================================
run                                             result
==============================================  ==================================================
signoff-21, ``make signoff``, clean clone of    SIGNOFF PASS, 29 checks passed, record 21 of 21,
commit 5336ebb, beside release 1.5              beside ``signoff/bse_1500_low_power.toml`` (SIGNOFF
                                                PASS); every own check passed on both layouts
signoff-18, ``make signoff``, clean clone of    SIGNOFF PASS, 29 checks passed, record 21 of 21,
commit c038ef1, beside release 1.3              beside ``signoff/bse_1500.toml`` (SIGNOFF PASS);
                                                the own checks of 1.3 passed, and 1.4's passed
                                                once the power breakdown's comparison with 1.2
                                                left them (commit 74432d8, rerun in the clone)
signoff-17, ``--record`` on run lp-2            SIGNOFF PASS, 29 checks passed, the lock included,
                                                and the 19 figures written to ``runs/signoff.csv``;
                                                the own checks passed on the same layout
==============================================  ==================================================

=======================================  ==============================================
figure                                   value
=======================================  ==============================================
standard-cell power at TT, full load     10.618 mW (release 1.2: 12.579 mW)
quarter load, idle                       3.409 mW (32.1%), 0.996 mW (9.4%)
setup, func, SS                          +28.4 ps
hold, func and shift, FF                 +11.7 ps, on a scan input; +14.5 ps at the
                                         SRAM inputs
setup, shift, SS                         +402.4 ps
clk_core insertion at SS, flow report    335.2 ps max, 307.7 ps mean, 52.1 ps skew
port register skew at SS                 19.9 ps against 35.5 ps
static IR drop                           VDD 1.85%, VSS 1.97% at 117.3 mW
SLVT share, gated flops                  18.0%, 99.1% (15,821 of 15,961)
flops on scan chains                     15,961 of 15,961, 2,298 shifts through eight chains
stream port to register, farthest        9.4 um (``res_tready``), 20 um allowed
=======================================  ==============================================

The timing, drop and clock figures come from signoff-17 and the flow's report of run lp-2, and
the rest from ``make own-checks-1.4`` beside signoff-17.

Views
~~~~~

At commit a088482, ``make views-1.4`` writes every view of release 1.4 to ``build/views_1.4/``. Its abstract and SS
and FF timing models are committed under ``views/1.4/`` and listed as rebuilt views of
``signoff/bse_low_power.toml``. Its timing models replace release 1.2's on the chip.

Open in this release
~~~~~~~~~~~~~~~~~~~~

* Framing error events reach ERROR late, which releases 1.6 and 1.7 mend.
* The flow times the routed database on the router's own extraction, which reads SRAM inputs up
  to about 6 ps better at FF than the sign-off's (document Tilefish-BSE runs, lp-0 to lp-2). The
  8 ps hold margin of the repair covers it, and the flow's timing was not moved to the sign-off's
  extraction.
* The memories are clocked about 10 ps after their channel registers at SS on average, not ahead
  of them as the memory clock hook aims, and the hold buffers at their write data doubled against
  run lp-0. The hook's aim was not revisited.
* The clk_core skew over all sinks is 52.1 ps in the flow's report, 8 ps under the limit.
* The three survivors of the sign-off's mutant check are those of release 1.2, and so are the
  survivor checks on the RTL, which release 1.4 shares.
* ``u_select.state[2:0]`` are ungated, as in release 1.3, since the design rule of the synthesis
  builds that register's hold condition as logic in front of it.
* The SRAMs have typical timing views and abstract layouts only, and the kit has no LVS deck or
  antenna rules, as in release 1.2. No capture mode is constrained.

Release 1.3
-----------

Release 1.3 of ``bse`` is a 1.5 GHz speed grade of release 1.2: the same patched RTL and testbench,
synthesized afresh with clk_core at 667 ps and taken through every stage of the flow (``make
grade-1500``, runs grade-trial to grade-5). It is a drop-in for release 1.2's footprint. Its
abstract ``views/1500/bse.lef`` equals ``views/1.2/bse.lef`` byte for byte, so outline, pins, pin
order and power feed points are release 1.2's. Port budgets stay in absolute time (285 ps in,
355 ps out on the streams, 4.5 ns on APB) and the scan shift stays at 10 ns. Its configuration is
``signoff/bse_1500.toml``, which includes the locked ``signoff/bse_1500.limits.toml`` with its goal
of a clk_core period of at most 667 ps.

What differs from release 1.2 is the implementation alone. Synthesis targets 667 ps and builds
choices with an unknown select from the bits on which their arms agree where a four-state run
needs it. The registers of every stream port are held at their pins through global placement and
their clock gates stay there. The memory clocks take the branch and buffer that put them 10 ps ahead
of their registers, and the tree builder works to a 30 ps skew bound. The routed database gets one
forced round of repair to an 8 ps hold margin. Release 1.2's scan ECO is not needed, since the
three reset registers of release 1.1 are stitched by the flow.

Sign-off
~~~~~~~~

==============================================  ==================================================
run                                             result
==============================================  ==================================================
signoff-16, ``make signoff``, clean clone of    SIGNOFF PASS, 29 checks passed, record 21 of 21,
commit b75fe3f                                  beside ``signoff/bse_eco2.toml`` (SIGNOFF PASS,
                                                30 checks); every own check
                                                passed on both layouts
signoff-15, ``--record`` on run grade-5         SIGNOFF PASS, 29 checks passed, the lock included,
                                                and the 19 figures written to ``runs/signoff.csv``;
                                                the own checks passed on the same layout
==============================================  ==================================================

=======================================  ==============================================
figure                                   value
=======================================  ==============================================
clk_core period                          667 ps (goal at most 667 ps)
setup, func, SS                          +30.1 ps
hold, func and shift, FF                 +6.6 ps, on a power SRAM's write data
setup, shift, SS                         +374.5 ps
clk_core insertion at SS, flow report    309.3 ps max, 295.4 ps mean, 29.7 ps skew
port register skew at SS                 14.6 ps against 33.4 ps
static IR drop                           VDD 2.44%, VSS 2.44% at 135.7 mW
idle and quarter load against full       12.3% and 34.2% of 13.771 mW
SLVT share, gated flops                  23.5%, 99.1% (15,821 of 15,961)
flops on scan chains                     15,961 of 15,961, chain lengths 2,038 to 2,041
                                         in clk_core and 1,690 in pclk
stream port to register, farthest        11.8 um (``est_tvalid``), 20 um allowed
=======================================  ==============================================

The timing, drop and clock figures come from signoff-15 and the flow's report of run grade-5, and
the rest from ``make own-checks-1500`` beside signoff-15.

Views
~~~~~

``make views-1500`` writes every view of release 1.3 to ``build/views_1500/``. Its abstract and SS
and FF timing models are committed under ``views/1500/`` and listed as rebuilt views of
``signoff/bse_1500.toml``. ``make views-check`` on the grade also holds the abstract to release
1.2's (document Tilefish-BSE hand-off views).

Open in this release
~~~~~~~~~~~~~~~~~~~~

* The least hold slack, +6.6 ps at FF on a power SRAM's write data, is thinner than release
  1.2's +8.1 ps, and the flow's report reads +12.2 ps there. The difference was not traced.
* The three survivors of the sign-off's mutant check are those of release 1.2, and so are the
  reasons and the survivor checks on the RTL, which the grade shares.
* Idle power is 12.3% of full load against release 1.2's 11.8%, since the clock tree takes 33.1%
  of full load at 667 ps against 31.6%.
* The APB registers stand up to 194 um from their pins, which the specification allows for APB.
* The SRAMs have typical timing views and abstract layouts only, and the kit has no LVS deck or
  antenna rules, as in release 1.2. No capture mode is constrained.

Release 1.2
-----------

Release 1.2 of ``bse`` is a metal-only ECO on release 1.1's final database. ``make layout`` and
``make eco1`` rebuild releases 1.0 and 1.1 from their committed scripts, and ``make eco2`` then
runs ``flow/eco_scan.tcl`` on release 1.1's database (run eco2-4). The three reset registers that
release 1.1 added (``rst_stage_q``, ``u_ingest.port_rst_q`` and ``u_writer.port_rst_q``) join
chains 2 and 6, each between two neighbours chosen by leaf, detour and the shift hold of the new
links, so every flop stands on a chain again. Only the scan inputs of those three registers and of
the neighbour behind each changed, and only their nine nets were routed again, on M1 to M7. No
cell, fill cell, clock tree cell, pin or outline changed, and no delay cell was needed. The RTL,
testbench and port behaviour are those of release 1.1.

Release 1.2 also adds two checks inside the design, ``make survivor-checks``, which catch two of
the three mutants that survive the sign-off's mutant check, and lists the third with its reasons
(document Tilefish-BSE verification, section Mutants).

Sign-off
~~~~~~~~

==============================================  ==================================================
run                                             result
==============================================  ==================================================
signoff-16, ``make signoff``, clean clone of    SIGNOFF PASS, 30 checks passed, record 21 of 21,
commit b75fe3f, beside release 1.3              the layout byte for byte that of signoff-13
signoff-13, ``make signoff``, clean clone of    SIGNOFF PASS, 30 checks passed, the figures within
commit e548c9b                                  2% of ``runs/signoff.csv``, and every own check
                                                passed on the 1.2 layout
signoff-12, ``--record`` on commit 1a32b99      SIGNOFF PASS, 30 checks passed, the lock included,
                                                and the 19 figures written to ``runs/signoff.csv``;
                                                the own checks passed on the same layout
signoff-14, ``make signoff-1.1`` on the         SIGNOFF PASS on ``signoff/bse_eco1.toml``, 31
rebuilt 1.1 layout                              checks passed, the figures equal to signoff-10's
==============================================  ==================================================

=======================================  ==============================================
figure                                   value
=======================================  ==============================================
setup, func, SS                          +16.2 ps
hold, func and shift, FF                 +8.1 ps, on the writer register's new scan link
setup, shift, SS                         +491.7 ps
clk_core insertion at SS, flow report    324.5 ps max, 303.5 ps mean, 52.0 ps skew
static IR drop                           VDD 2.05%, VSS 1.97%
idle and quarter load against full       11.8% and 34.0% of 12.579 mW
SLVT share, gated flops                  16.8%, 99.1% (15,824 of 15,961)
flops on scan chains                     15,961 of 15,961, chain lengths 2,037 to 2,042
                                         in clk_core and 1,690 in pclk
stream port to register, farthest        19.6 um (``res_tready``), 20 um allowed
frozen check                             0 cells added, removed, resized or moved,
                                         9 nets rerouted
=======================================  ==============================================

The timing, drop and frozen figures come from signoff-12 and signoff-13, which agree, and the rest
from the project's own checks that ``make signoff`` ran after signoff-13 (``make
own-checks-1.2``), with the same results as beside signoff-12.

Views
~~~~~

``make views-1.2`` writes every view of release 1.2 to ``build/views_1.2/``, from the ECO's
layout. Its abstract and SS and FF timing models are committed under ``views/1.2/``, and the
sign-off's rebuilt check of ``signoff/bse_eco2.toml`` holds them equal to a fresh build. They
describe the same pins and arcs as release 1.1's.

Open in this release
~~~~~~~~~~~~~~~~~~~~

* The sign-off's mutant check still counts the three mutants as survivors, since its bench may
  see only the ports. Two of them are caught by ``make survivor-checks``, which runs on the RTL
  alone; the third (a fetch cursor bit) stays listed, and an equivalence attempt on it was
  undecided.
* The least hold slack, +8.1 ps at FF, is the new scan link into ``u_writer.entries[14]``, whose
  register is clocked from the ungated tree while its neighbours sit behind the writer's gate.
* The kit has one extraction rule set, so one SPEF serves every corner.
* The SRAMs have typical timing views and abstract layouts only, so their paths and power are
  estimates, the GDS holds them as empty cells, and the LVS and antenna checks are the sign-off
  command's reduced forms.
* ``res_tready`` keeps the least port slack, 13.4 ps at SS in the port check.
* The APB registers stand up to 177 um from their pins. The specification's distance rule covers
  the stream ports only, since the APB paths keep more than 4 ns of slack against their 4.5 ns
  budgets.
* The clock tree builder moves the insertion delay by up to 20 ps between netlists that differ by
  a few hundred cells, so the 15 ps left under the 340 ps design target is no guarantee.
* No capture mode is constrained, and no test patterns or fault coverage were produced.

Release 1.1
-----------

Release 1.1 of ``bse`` is an ECO on release 1.0's final database. ``make layout`` rebuilds release
1.0 from its committed scripts, and ``make eco1`` then runs ``flow/eco_ports.tcl`` on that
database (run eco1-5). The ECO moves the registers of every stream port, their clock gates and the
gates between them and the pin to within 20 um of the pin, and builds in the RTL patch
``eco/rtl.patch``: the core reset acts one register stage after its synchronizer, and copies of
that stage at the ``est_tready`` and ``res_tvalid`` pins drive their masks. ``eco/tb.patch`` moves
the testbench's core reset edges by one to follow. The released RTL and testbench stay as they are
in ``rtl/`` and ``tb/``, and make applies both patches to copies under ``build/eco1/src``. Pins,
ports and outline are those of release 1.0, which the sign-off's frozen check holds.

The port cycle behaviour changes in one respect: ``est_tready`` and ``res_tvalid`` fall from the
third clk_core edge after ``core_rst_n`` falls (the second in release 1.0), and the clk_core domain
leaves reset one edge later. The change was reviewed (findings R12 to R14 of the review table).

Sign-off
~~~~~~~~

==============================================  ==================================================
run                                             result
==============================================  ==================================================
signoff-11, ``make signoff``, clean clone of    SIGNOFF PASS, 30 checks passed, the figures within
commit b3e0e8d                                  2% of ``runs/signoff.csv``, and every own check
                                                passed on the ECO layout
signoff-10, ``--record`` on commit 6c244e7      SIGNOFF PASS, 30 checks passed, the lock included,
                                                and the 19 figures written to ``runs/signoff.csv``
signoff-9, ``make signoff``, clean clone of     29 checks passed; the record failed, since
commit 6c244e7                                  ``runs/signoff.csv`` had no rows for the ECO's
                                                configuration yet. The own checks then passed.
signoff-8, ``make signoff-1.0`` on the rebuilt  SIGNOFF PASS, 30 checks passed, the figures within
1.0 layout                                      2% of ``runs/signoff.csv``
==============================================  ==================================================

=======================================  ==============================================
figure                                   value
=======================================  ==============================================
setup, func, SS                          +16.2 ps
hold, func and shift, FF                 +9.1 ps
clk_core insertion at SS, flow report    324.5 ps max, 303.5 ps mean, 52.0 ps skew
port register skew at SS                 25.0 ps against 35.5 ps
static IR drop                           VDD 2.05%, VSS 1.97%
idle and quarter load against full       11.8% and 34.0% of 12.579 mW
SLVT share, gated flops                  16.8%, 99.1%
stream port to register, farthest        19.6 um (``res_tready``), 20 um allowed
frozen check                             714 cells added, 0 removed, 171 resized,
                                         163 moved, 1,744 nets rerouted
die                                      250.128 x 168.480 um (42,142 um^2)
=======================================  ==============================================

The timing, drop and frozen figures come from signoff-9 to signoff-11, which agree, and the rest
from the project's own checks that ``make signoff`` ran after signoff-11 (``make
own-checks-1.1``), with the same results as after signoff-9.

Views
~~~~~

``make views-1.1`` writes every view of release 1.1 to ``build/views_1.1/``, from the ECO's
layout. Its abstract and SS and FF timing models are committed under ``views/1.1/``, and the
sign-off's rebuilt check of ``signoff/bse_eco1.toml`` holds them equal to a fresh build. The
document Tilefish-BSE hand-off views describes each view and its check, and the document
Tilefish-BSE integration gives the chip team the outline, pins, clocks, budgets, resets, power and
test of release 1.1.

Open in this release
~~~~~~~~~~~~~~~~~~~~

* The kit has one extraction rule set, so one SPEF serves every corner.
* The SRAMs have typical timing views and abstract layouts only, so their paths and power are
  estimates, the GDS holds them as empty cells, and the LVS and antenna checks are the sign-off
  command's reduced forms.
* Three mutants survive the sign-off's mutant check. One of them, the lane gate without its reset
  term, is shown by the four-state reset run instead.
* The three reset registers that release 1.1 adds are scan flip-flops outside the eight chains.
* ``res_tready`` keeps the least port slack, since the ECO repaired to a 15 ps margin where the
  flow of release 1.0 kept 20.
* No capture mode is constrained, and no test patterns or fault coverage were produced.

Release 1.0
-----------

Release 1.0 of ``bse`` is the closure-5 layout, built by ``make layout`` from commit d7062fd. Its
RTL is the frozen RTL with the two changes that the four-state reset runs gave reasons for
(commits bd1eb0f and 8245cb2), and its outline is the one frozen at commit 5ff3043. Its views are
committed under ``views/`` and its sign-off configuration is ``signoff/bse.toml``.

==============================================  ==================================================
run                                             result
==============================================  ==================================================
signoff-5, ``--record``, on commit f2e6cfd      SIGNOFF PASS, 29 checks passed
signoff-6, ``make signoff``, clean clone        SIGNOFF PASS, 29 checks passed, the figures within
of d7062fd                                      2% of ``runs/signoff.csv``
signoff-7, ``--release``, same clone            SIGNOFF PASS under the release bars, 29 checks
                                                passed, nothing open
==============================================  ==================================================

=======================================  ==============================================
figure                                   value
=======================================  ==============================================
setup, func, SS                          +32.5 ps
hold, func and shift, FF                 +7.7 ps
clk_core insertion at SS, flow report    324.5 ps max, 303.0 ps mean, 49.6 ps skew
static IR drop                           VDD 2.05%, VSS 1.97%
idle and quarter load against full       11.5% and 33.7% of 12.520 mW
SLVT share, gated flops                  16.9%, 99.2%
die                                      250.128 x 168.480 um (42,142 um^2)
=======================================  ==============================================

The figures come from signoff-5 and from run closure-5 with ``make clock-check``, ``make power``
and ``make metrics``. In release 1.0 the frame control's port registers and the APB registers stood
58 to 158 um from their pins, which release 1.1 mends for the stream ports.
