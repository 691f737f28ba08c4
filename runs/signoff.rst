Sign-off runs
=============

These are the whole runs of the sign-off command, ``signoff run signoff/bse.toml`` for release 1.0,
``signoff/bse_eco1.toml`` for release 1.1, ``signoff/bse_eco2.toml`` for release 1.2 and
``signoff/bse_1500.toml`` for release 1.3, on layouts rebuilt from the committed scripts. The lines below are excerpts of the command's output and of
``build/signoff/report.json``. ``runs/signoff.csv`` holds the main figures of the last run, as
the command wrote them with ``--record``.

signoff-1: final-2 layout, commit dbea19b
-----------------------------------------

Every check passed but the static IR drop::

    FAIL  ir           0 of 2 items passed, 2550 s
            fail drop/VDD: 4.3219 % (at most 3), 30.3 mV at clkbuf_leaf_0__017245_ (60.642, 154.17)
            fail drop/VSS: 6.768 % (at most 3), 47.4 mV at clock_memory_buffer_0 (20.682, 85.86)
    SIGNOFF FAIL bse (not signed off): 27 passed; failed: ir

A run of the electrical, slack, corners and parasitics checks on the layout before it, in which
the scan outputs had no buffer, had failed the port buffer item::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[7]

The cause and fix of the drop are in the run record ir-1 of ``runs/runs.rst``.

signoff-2: ir-1 layout, commit 120687d
--------------------------------------

::

    PASS  equiv        6 of 6 items passed, 604 s
    PASS  slack        36 of 36 items passed, 855 s
    PASS  clocks       16 of 16 items passed, 1775 s
    PASS  bench        15 of 15 items passed, 2089 s
    PASS  coverage     3 of 3 items passed, 2334 s
    PASS  power        4 of 4 items passed, 2482 s
    PASS  ir           2 of 2 items passed, 2691 s
    PASS  gatesim      22 of 22 items passed, 3239 s
    PASS  drc          3 of 3 items passed, 3240 s
    PASS  mutants      2 of 2 items passed, 3327 s
    N/A   antenna      the kit has no antenna rules
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================  =========================================================
item                                      result
========================================  =========================================================
setup, func, SS                           +23.3 ps, g_lane[3].u_lane.b_i[1] to part_qi_low_q[18]
setup, func, TT and FF                    +149.5 ps and +205.5 ps
setup, shift, SS                          +458.5 ps
hold, func and shift, FF                  +6.0 ps, u_store.corr_wr_data_q[1] to the correlation
                                          SRAM's wd_in[1]
hold, func and shift, SS and TT           +21.7 ps and +13.9 ps
clk_core latency at SS, skew              311.2 ps mean at the port registers, 30.4 ps
port register skew, clk_core at SS        6.5 ps against 35.5 ps
clock slew                                39.8 ps against 60 ps
static IR drop                            VDD 2.07% (14.5 mV), VSS 2.10% (14.7 mV) against 3%
workload power at TT                      125.7 mW, of which 69.8 mW in the macros
DRC                                       258 rules, 0 violations
coverage                                  99.8% of lines, 99.3% of branches
mutants                                   28 of 30 over all modules, 19 of 20 in control logic
synthesized cells, placed cells           74,309 and 91,619
core, die                                 246.7 x 164.7 um, 251.0 x 169.0 um
========================================  =========================================================

The timing views of both SRAMs are typical only, so paths that touch them are estimates, as the
command notes. ASAP7 has no LVS deck, so the lvs check traced the GDS's metal and vias to the
cells' pins without device extraction. The macros are black boxes taken as their LEF pins. The
antenna check does not apply, since the kit has no antenna rules.

The project's own checks on the same layout were listed in the README of that commit. The
four-state reset run missed in one order, which ``signoff/pending`` listed then.

signoff-3: reset-2 layout, commit d64fd1b
-----------------------------------------

The first whole run after the reset change (run reset-2 of ``runs/runs.rst``) failed two checks::

    FAIL  exceptions   2 of 3 items passed, 2877 s
            fail paths: 2 of 58 exceptions match no path in any mode: set_max_delay at constraints/bse_shift.sdc:120, set_false_path at constraints/bse_shift.sdc:122
    FAIL  record       18 of 21 items passed, 0 s
            fail bench_slot_start_ns: 1018, recorded as 978 (within 19.6)
            fail excepted_endpoints: 3382, recorded as 3376 (within 0.02)
            fail exceptions: 58, recorded as 50 (within 0.02)
    SIGNOFF FAIL bse (not signed off): 27 passed; failed: exceptions, record

The two shift constraints bounded the synchronized APB reset into clk_core, which case analysis
holds constant in shift, so they were removed. The record only compared the figures of signoff-2,
which the change moved on purpose: est_tready now rises later after reset, since the pclk side
waits for the core hold, and the new crossings bring new exceptions. Every other check passed,
with setup at +14.2 ps and hold at +7.4 ps.

signoff-4: reset-2 layout, commit 5c3aca1
-----------------------------------------

The layout is that of signoff-3 with the shift constraint fix. The bench had gained the COMMIT
sweep around a core reset and the ``est_tready`` window after ``presetn``. The command was run
with ``-j 8 --record``::

    PASS  crossings    12 of 12 items passed, 311 s
    PASS  slack        36 of 36 items passed, 561 s
    PASS  exceptions   3 of 3 items passed, 1987 s
    PASS  bench        15 of 15 items passed, 2496 s
    PASS  power        4 of 4 items passed, 3234 s
    PASS  ir           2 of 2 items passed, 3598 s
    PASS  drc          3 of 3 items passed, 3723 s
    PASS  gatesim      22 of 22 items passed, 3883 s
    PASS  mutants      2 of 2 items passed, 3948 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================  =========================================================
item                                      result
========================================  =========================================================
setup, func, SS                           +14.2 ps, g_lane[2].u_lane.b_q[10] to part_iq_high_q[22]
setup, func, TT and FF                    +151.8 ps and +192.4 ps
setup, shift, SS                          +504.7 ps
hold, func and shift, FF                  +7.4 ps, scan_in[5] to a scan input in u_select
hold, func and shift, SS and TT           +22.4 ps and +14.3 ps
clk_core latency at SS, skew              295.4 ps mean at the port registers, 42.0 ps
port register skew, clk_core at SS        13.8 ps against 35.5 ps
clock slew                                41.7 ps against 60 ps
static IR drop                            VDD 2.17% (15.2 mV), VSS 2.25% (15.8 mV) against 3%
workload power at TT                      126.4 mW, of which 69.8 mW in the macros
DRC                                       258 rules, 0 violations
coverage                                  99.8% of lines, 99.3% of branches
mutants                                   28 of 30 over all modules, 19 of 20 in control logic
synthesized cells, placed cells           72,919 and 91,551
core, die                                 245.8 x 164.2 um, 250.1 x 168.5 um
========================================  =========================================================

The notes of signoff-2 on the SRAM views, LVS and antennas hold here too. The project's own
checks on the same layout are listed in the README, and all of them pass.

signoff-5: closure-5 layout, commit f2e6cfd
-------------------------------------------

The layout is that of run closure-5 (chains reordered by clock leaf, memory clocks one level up,
tree skew bound 40 ps, repair 20 ps above the period) on the RTL with the committed-copy change.
The committed views had been rebuilt from it. The command was run with ``-j 8 --record`` and took
61 minutes::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  crossings    12 of 12 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 858 s
    PASS  slack        36 of 36 items passed, 1092 s
    PASS  clocks       16 of 16 items passed, 2574 s
    PASS  bench        15 of 15 items passed, 2786 s
    PASS  ir           2 of 2 items passed, 3049 s
    PASS  gatesim      22 of 22 items passed, 3538 s
    PASS  drc          3 of 3 items passed, 3560 s
    PASS  mutants      2 of 2 items passed, 3652 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

========================================  =========================================================
item                                      result
========================================  =========================================================
setup, func, SS                           +32.5 ps, u_select.u_sinr.multiplier_odd[7] to odd_low[32]
setup, func, TT and FF                    +141.6 ps and +195.1 ps
setup, shift, SS                          +491.6 ps
hold, func and shift, FF                  +7.7 ps, u_store.corr_wr_data_q[25] to a correlation
                                          memory's wd_in[25]
hold, func and shift, SS and TT           +22.9 ps and +15.9 ps
clk_core latency at SS, skew              282.3 ps mean over the registers, 41.1 ps
port register skew, clk_core at SS        14.7 ps against 35.5 ps
clock slew                                43.4 ps against 60 ps
static IR drop                            VDD 2.05% (14.3 mV), VSS 1.97% (13.8 mV) against 3%
workload power at TT                      124.7 mW, of which 69.9 mW in the macros
DRC                                       258 rules, 0 violations
coverage                                  99.8% of lines, 99.3% of branches
mutants                                   28 of 30 over all modules, 19 of 20 in control logic
goals                                     subband interval 20 cycles over 34816/8 (at most
                                          400), die 42,142 um^2 (at most 42,150)
rebuilt views                             LEF, SS and FF Liberty equal to a fresh make views
synthesized cells, placed cells           73,629 and 86,216
core, die                                 245.8 x 164.2 um, 250.1 x 168.5 um
========================================  =========================================================

Against signoff-4, setup rose from +14.2 to +32.5 ps, with the repair margin, and the worst path
moved from a lane multiplier to the SINR estimator's odd multiplier. Hold at FF is set by a
correlation memory input, which the memory clock lead did not reach at that memory. The placed
cells fell by 5,335 with the scan hold buffers.

The flow's own report on the same layout read +24.6 ps. ``scripts/report_paths.tcl`` on the same
database with one corner loaded gave +24.6 ps with the flow's extraction and +31.8 ps with the
sign-off's SS parasitics (build/signoff/parasitics/SS.spef). Over the 92,396 nets that both
extractions hold, the sign-off's net capacitance is 8.4% lower (median ratio 0.917) and its
resistance 2% higher, from the same rule file. The difference between the timers lies in those
parasitics, not in corners, derates or the SRAM views, which both take from the same constraints
and libraries.

signoff-6 and signoff-7: make signoff and the release run on a clean clone of d7062fd
-------------------------------------------------------------------------------------

A fresh clone of commit d7062fd, with its build folder empty, ran ``make signoff`` (layout, views,
the sign-off command with ``-j 8`` and without ``--record``, then the project's own checks). Once
the layout and views existed, ``signoff run signoff/bse.toml -j 6 --release`` ran in the same
clone beside it. The layout came out byte-identical to that of signoff-5 (the same final DEF),
and both runs gave the figures of signoff-5 exactly. The lock check had nothing to compare in the
clone's folder, which has no locked copy beside it; on the working repository it passes
(signoff-5).

signoff-6, ``make signoff``, 65 minutes for the layout, views and sign-off command::

    N/A   lock         (the clone had no locked copy to compare with)
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 965 s
    PASS  bench        15 of 15 items passed, 2545 s
    PASS  ir           2 of 2 items passed, 3324 s
    PASS  drc          3 of 3 items passed, 3364 s
    PASS  mutants      2 of 2 items passed, 3444 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

signoff-7, ``--release``, 75 minutes beside signoff-6 and the own checks::

    PASS  power        4 of 4 items passed, 3469 s
    PASS  drc          3 of 3 items passed, 4320 s
    PASS  gatesim      22 of 22 items passed, 4349 s
    PASS  mutants      2 of 2 items passed, 4466 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

========================================  =========================================================
item                                      signoff-6 and signoff-7
========================================  =========================================================
setup, func, SS                           +32.5 ps
hold, func and shift, FF                  +7.7 ps
clk_core latency at SS, skew              282.3 ps mean over the registers, 41.1 ps
port register skew, clk_core at SS        14.7 ps against 35.5 ps
static IR drop                            2.05% worst rail against 3%
workload power at TT                      124.7 mW
coverage                                  99.8% of lines, 99.3% of branches
mutants                                   28 of 30 over all modules, 19 of 20 in control logic
goals                                     subband interval 20 cycles over (at most 400),
                                          die 42,142 um^2 (at most 42,150)
record                                    21 figures within 2% of runs/signoff.csv
placed cells                              86,216
========================================  =========================================================

``make signoff`` then ran the project's own checks on the same layout, each with its negative
case, and all passed: ``make clock-check`` (324.5 ps max insertion, 49.6 ps skew at SS), ``make
metrics`` (SLVT 16.9%, gated flops 99.2%, starting utilization 63.1%), ``make power`` (idle 11.5%,
quarter 33.7%), ``make scan-shift`` (8 chains, 2,298 shifts), ``make reset-x`` (three orders on
the RTL and the netlist, and the two negative cases), and ``make views-check`` (the views
equivalent to the RTL). The whole target took 104 minutes with the release run beside it.

signoff-8: release 1.0's configuration on its rebuilt layout, commit 10c8ea9
----------------------------------------------------------------------------

``make signoff-1.0`` (``signoff run signoff/bse.toml -j 6``, 74 minutes) ran on the 1.0 layout of
the working build folder, which the committed 1.0 scripts had built, and which is the start of the
ECO of release 1.1. It passed with the figures of signoff-5, the lock and the record included::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 2350 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse: 30 passed; not applicable: frozen, antenna, levels, faults

    figures: ... die_area_um2=42142 ... power_mw=124.74 period_ns=0.709 setup_slack_ns=0.032493
    hold_slack_ns=0.007722 ... subband_cycle_excess=20


signoff-9: release 1.1, ``make signoff`` in a clean clone of commit 6c244e7
----------------------------------------------------------------------------

The first whole run of ``signoff/bse_eco1.toml`` rebuilt release 1.0 and the ECO from a clean
clone and ran the command on the ECO's layout (77 minutes for the target, of which 70 in the
command). Every check of the layout passed, and the record failed, since ``runs/signoff.csv`` had
no rows for the new configuration yet::

    PASS  frozen       4 of 4 items passed, 306 s
    PASS  slack        36 of 36 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 4202 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bse_eco1: run once with --record, and commit it
    SIGNOFF FAIL bse_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, antenna, levels, faults

The clone had no locked copy to compare, so the lock check did not apply there. ``make signoff``
stops at the command's failure, so the project's own checks were run after it in the same clone
with ``make own-checks-1.1`` (45 minutes), and all passed with their negative cases:

==================================  ==========================================================
own check on the ECO layout         result
==================================  ==========================================================
``make clock-check``                clk_core at SS 324.5 ps max, 303.5 ps mean, 52.0 ps skew,
                                    2 gate levels
``make metrics``                    SLVT 16.8%, gated flops 99.1%, starting utilization 63.1%
``make power``                      idle 11.8%, quarter 34.0% of 12.579 mW full load
``make scan-shift``                 8 chains, 2,298 shifts at 10 ns
``make reset-x``                    three orders pass on the patched RTL and the ECO netlist,
                                    both negative cases fail as they must
``make views-check``                ``views/1.1`` against the ECO layout, the limits and the
                                    patched RTL (equivalent, with scan_en held at 0)
``make port-check``                 0 of 214 stream ports over 20 um, farthest 19.6 um
                                    (res_tready), least slack 13.6 ps (res_tready); on the 1.0
                                    layout 37 over, farthest 157.7 um (est_tvalid)
==================================  ==========================================================

signoff-10: release 1.1 with ``--record``, commit 6c244e7
----------------------------------------------------------

``signoff run signoff/bse_eco1.toml -j 8 --record`` on the ECO layout of the working build folder,
whose DEF equals the clean clone's, wrote the 19 figures of ``bse_eco1`` to ``runs/signoff.csv``
(64 minutes). With the lock in place it passed every check::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 220 s
    PASS  slack        36 of 36 items passed, 1189 s
    PASS  goals        2 of 2 items passed, 0 s
            note: cells_added = 714, with no bound
            note: cells_resized = 171, with no bound
            note: cells_moved = 163, with no bound
            note: nets_rerouted = 1744, with no bound
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bse_eco1: 30 passed; not applicable: antenna, levels, faults, record

========================================  =========================================================
item                                      signoff-9 and signoff-10 (equal)
========================================  =========================================================
setup, func, SS                           +16.2 ps, port_user_q[5] to a clock gate enable
hold, func and shift, FF                  +9.1 ps
clk_core latency at SS, skew              282.6 ps mean over the registers, 46.8 ps
port register skew, clk_core at SS        25.0 ps against 35.5 ps
static IR drop                            VDD 2.05% (14.4 mV), VSS 1.97% against 3%
workload power at TT                      124.9 mW
coverage                                  99.8% of lines, 99.3% of branches
mutants                                   28 of 30 over all modules, 19 of 20 in control logic
frozen                                    714 cells added, 0 removed, 171 resized, 163 moved,
                                          1,744 nets rerouted
die, placed cells                         42,142 um^2, 86,930
========================================  =========================================================

Against release 1.0 (signoff-6) the ECO lost 16.3 ps of setup, on a path from the new ingest port
registers, and gained 1.4 ps of hold. The port register skew rose from 14.7 to 25.0 ps, within the
limit. The copies of the reset stage at the pins are the earliest port registers.

signoff-11: release 1.1, ``make signoff`` in a clean clone of commit b3e0e8d
-----------------------------------------------------------------------------

With the record rows of signoff-10 committed, ``make signoff`` in a clean clone, with an empty
HOME, rebuilt release 1.0 and the ECO, ran the command on the ECO's layout and then the project's
own checks, and ended with status 0 after 133.6 minutes (71 minutes in the command)::

    PASS  frozen       4 of 4 items passed, 267 s
    PASS  slack        36 of 36 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 4266 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse_eco1: 30 passed; not applicable: lock, antenna, levels, faults

    figures: ... die_area_um2=42142 ... power_mw=124.86 period_ns=0.709 setup_slack_ns=0.0162
    hold_slack_ns=0.009106 ... subband_cycle_excess=20

The clone had no locked copy to compare, so the lock check did not apply there; signoff-10 passed
it in the working checkout. Every figure equals signoff-10's. The own checks gave the results of
the table under signoff-9, each negative case failing as it must::

    corner SS clock clk_core sinks 14283 insertion_max 324.5 insertion_mean 303.5 insertion_min 272.5 skew 52.0 gate_levels 2 pass
    metrics: PASS
    power_ratio_idle 0.1184 limit 0.15 pass
    power_ratio_quarter 0.3396 limit 0.40 pass
    SCAN PASS: 8 chains, 2298 shifts at 10 ns
    RESET-X PASS together at 6245000 ps, 8715 clk_core and 618 pclk cycles checked with 2380 and 18 flags
    VIEWS CHECK PASS
    stream: 214 ports, 0 over 20 um, farthest 19.6 um (res_tready), worst slack 13.6 ps (res_tready) PASS

signoff-12: release 1.2, whole run with ``--record``
----------------------------------------------------

``signoff run signoff/bse_eco2.toml -j 8 --record`` on the working checkout of commit 1a32b99,
with the ECO layout of run eco2-4 and the views of ``views/1.2``, passed in 65 minutes and wrote
the configuration's 19 figures to ``runs/signoff.csv``::

    PASS  frozen       8 of 8 items passed, 287 s
            note: logic: frozen.except allows 6 changes
    PASS  slack        36 of 36 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 3895 s
            note: survivor 14 (all): ... u_store.power_wr_q[0] stuck at 1 at pin we_in of u_store.g_memory[0].u_power.u_macro
            note: survivor 27 (all): ... u_fetch.cursor_v_q[2] stuck at 0 ...
            note: survivor 90 (control): ... stuck at 0 in 'gate_en_q | lane_load | rst', in the logic of g_lane[6].u_lane.u_gate.en
    PASS  goals        2 of 2 items passed, 0 s
            note: cells_added = 0, with no bound
            note: cells_removed = 0, with no bound
            note: cells_resized = 0, with no bound
            note: cells_moved = 0, with no bound
            note: nets_rerouted = 9, with no bound
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bse_eco2: 30 passed; not applicable: antenna, levels, faults, record

The least hold slack of the block is now the writer register's new scan link, in both modes at FF
(the scan input is timed in func too, since the multiplexer is inside the cell)::

    hold/func/FF   0.008057 ns, u_writer.port_rst_q$_DFF_P_/QN to u_writer.entries[14]$_DFFE_PP_/SI
    hold/shift/FF  0.008057 ns, u_writer.port_rst_q$_DFF_P_/QN to u_writer.entries[14]$_DFFE_PP_/SI
    setup/shift/SS 0.49165 ns, u_registers.error_vector[2]$_DFFE_PP_/QN to u_registers.irq$_DFF_P_/D

=====================================  ===================================  ===========================
item                                   release 1.1 (signoff-10)             release 1.2 (signoff-12)
=====================================  ===================================  ===========================
setup, func, SS                        +16.2 ps                             +16.2 ps
hold, func and shift, FF               +9.1 ps                              +8.1 ps, the new scan link
setup, shift, SS                       +491.7 ps                            +491.7 ps
static IR drop, power                  VDD 2.05%, VSS 1.97%, 124.9 mW       equal
coverage                               99.8% of lines, 99.3% of branches    equal
mutants                                28 of 30, 19 of 20                   equal, same survivors
frozen                                 714 added, 171 resized, 163 moved,   0 added, removed, resized
                                       1,744 nets rerouted                  or moved, 9 nets rerouted
timed endpoints                        71,124                               71,127
=====================================  ===================================  ===========================

The mutant check ran the released bench alone, so it counts 14 and 90 as survivors; the checks
that catch them run as ``make survivor-checks`` (run survivors-1 in the document Tilefish-BSE
runs). The own checks on the 1.2 layout, run in the working checkout beside signoff-12, all
passed, with the figures of release 1.1 but for ``res_tready``'s port slack (13.4 ps against 13.6,
not traced further) and the scan shift, which now watches the three registers::

    corner SS clock clk_core sinks 14283 insertion_max 324.5 insertion_mean 303.5 insertion_min 272.5 skew 52.0 gate_levels 2 pass
    gated_flop_share 0.9914 (15824 of 15961 flops behind a clock gate) minimum 0.90 pass
    power_ratio_idle 0.1184 limit 0.15 pass
    power_ratio_quarter 0.3396 limit 0.40 pass
    SCAN watch rst_stage_q$_DFF_P_: position 890 of chain 2, 1409 bits as expected
    SCAN watch u_ingest.port_rst_q$_DFF_P_: position 315 of chain 2, 1984 bits as expected
    SCAN watch u_writer.port_rst_q$_DFF_P_: position 532 of chain 6, 1767 bits as expected
    SCAN PASS: 8 chains, 2298 shifts at 10 ns
    stream: 214 ports, 0 over 20 um, farthest 19.6 um (res_tready), worst slack 13.4 ps (res_tready) PASS

signoff-13: release 1.2, ``make signoff`` in a clean clone of commit e548c9b
-----------------------------------------------------------------------------

With the record rows of signoff-12 committed, ``make signoff`` in a clean clone, with an empty
HOME, rebuilt releases 1.0 and 1.1 and the scan ECO of release 1.2, ran the command on the 1.2
layout and then the project's own checks (``make own-checks-1.2``), and ended with status 0
after 126 minutes (71 minutes in the command, with signoff-14 and a CI rehearsal sharing
the machine)::

    PASS  frozen       8 of 8 items passed, 357 s
    PASS  slack        36 of 36 items passed, 369 s
    PASS  gatesim      22 of 22 items passed, 4178 s
    PASS  mutants      2 of 2 items passed, 4269 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse_eco2: 30 passed; not applicable: lock, antenna, levels, faults

The rebuilt DEFs of releases 1.1 and 1.2 are byte for byte those of the working build, the ECO
chose the same three joins, and every figure equals signoff-12's. The clone had no locked copy to
compare, so the lock check did not apply there; signoff-12 passed it. The own checks gave the
results listed under signoff-12, and each negative case failed as it must::

    corner SS clock clk_core sinks 14283 insertion_max 324.5 insertion_mean 303.5 insertion_min 272.5 skew 52.0 gate_levels 2 pass
    metrics: PASS
    power_ratio_idle 0.1184 limit 0.15 pass
    power_ratio_quarter 0.3396 limit 0.40 pass
    SCAN watch rst_stage_q$_DFF_P_: position 890 of chain 2, 1409 bits as expected
    SCAN watch u_ingest.port_rst_q$_DFF_P_: position 315 of chain 2, 1984 bits as expected
    SCAN watch u_writer.port_rst_q$_DFF_P_: position 532 of chain 6, 1767 bits as expected
    SCAN PASS: 8 chains, 2298 shifts at 10 ns
    SCAN watch u_writer.port_rst_q$_DFF_P_ MISS: position 532 of chain 6, 885 of 1767 bits wrong  (negative case)
    RESET-X PASS together at 6245000 ps, 8715 clk_core and 618 pclk cycles checked with 2380 and 18 flags
    VIEWS CHECK PASS
    stream: 214 ports, 0 over 20 um, farthest 19.6 um (res_tready), worst slack 13.4 ps (res_tready) PASS
    +test=workload: BENCH PASS  (and the ten other runs, with the survivor checks)
    power_write: caught, BENCH FAIL: ... u_power.u_macro.u_memory_check written twice at address 0 with no read between
    lane_gate: caught, BENCH FAIL: clk_core gate ... g_lane[6] ... closed 5 edges into the core reset

signoff-14: release 1.1's configuration on its rebuilt layout
-------------------------------------------------------------

``make signoff-1.1`` ran ``signoff/bse_eco1.toml`` on release 1.1's layout in the working build,
whose DEF equals the one that signoff-13's clean rebuild made. It passed with every figure equal
to signoff-10's, the lock and the record included::

    PASS  frozen       4 of 4 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 8040 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse_eco1: 31 passed; not applicable: antenna, levels, faults

    figures: ... setup_slack_ns=0.0162 hold_slack_ns=0.009106 timed_endpoints=71124 ...

signoff-15: release 1.3, ``--record`` on run grade-5
----------------------------------------------------

``signoff run signoff/bse_1500.toml -j 8 --record`` on the grade-5 layout in the working build, on the
files of commit 63b350a, beside the own checks, took 66 minutes with a largest process of 12.3 GB::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 462 s
    PASS  bench        15 of 15 items passed, 1794 s
    PASS  ir           2 of 2 items passed, 3684 s
    PASS  mutants      2 of 2 items passed, 3968 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bse_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ===================================  ===========================
item                                   release 1.2 (signoff-12), 709 ps     release 1.3 (signoff-15), 667 ps
=====================================  ===================================  ===========================
period goal                            none                                 0.667 ns, met
setup, func, SS                        +16.2 ps                             +30.1 ps
hold, func and shift, FF               +8.1 ps, the new scan link           +6.6 ps, a power SRAM's
                                                                            write data
setup, shift, SS                       +491.7 ps                            +374.5 ps
clk_core at the registers, SS          282.6 ps mean, 46.8 ps skew          272.1 ps mean, 28.2 ps skew
port register skew, clk_core, SS       25.0 of 35.5 ps                      14.6 of 33.4 ps
static IR drop, power                  VDD 2.05%, VSS 1.97%, 124.9 mW       VDD 2.44%, VSS 2.44%,
                                                                            135.7 mW
coverage                               99.8% of lines, 99.3% of branches    equal
mutants                                28 of 30, 19 of 20                   equal, survivors 14, 27
                                                                            and 90 as before
DRC, router violations                 0 of 258 rules, 0                    0 of 258 rules, 0
subband interval at U = 16             4,372 cycles                         equal
timed endpoints                        71,127                               71,125
=====================================  ===================================  ===========================

A first start of this run stopped at once on a missing ``views/1500/bse.lef`` and was started
again once the views were committed. An earlier run on grade-4 passed 20 checks, timing among
them with setup at +34.5 ps and hold at +8.5 ps, and was stopped when the own reset run failed on
that netlist (run grade-4 in the document Tilefish-BSE runs). The own checks on the grade-5
layout, run in the working checkout beside signoff-15 (``make own-checks-1500``, 44 minutes), all
passed, and each negative case failed as it must::

    corner SS clock clk_core sinks 14283 insertion_max 309.3 insertion_mean 295.4 insertion_min 279.7 skew 29.7 gate_levels 2 pass
    slvt_share 0.2349 (21078 of 89714 standard cells, taps, fill and memories aside) limit 0.35 pass
    gated_flop_share 0.9912 (15821 of 15961 flops behind a clock gate) minimum 0.90 pass
    start_utilization 0.6356 ((synthesized cells 11602 + memories 14045 um2) / frozen core 245.81 x 164.16 um) range 0.60 to 0.66 pass
    power_ratio_idle 0.1234 limit 0.15 pass
    power_ratio_quarter 0.3420 limit 0.40 pass
    SCAN watch rst_stage_q$_DFF_P_: position 583 of chain 3, 1715 bits as expected
    SCAN watch u_ingest.port_rst_q$_DFF_P_: position 2021 of chain 0, 277 bits as expected
    SCAN watch u_writer.port_rst_q$_DFF_P_: position 125 of chain 6, 2173 bits as expected
    SCAN PASS: 8 chains, 2297 shifts at 10 ns
    RESET-X PASS apb_first at 3375000 ps, 4336 clk_core and 307 pclk cycles checked with 2379 and 18 flags
    lef against reference: 320 pins and the outline of views/1.2/bse.lef: 0 missing, 0 added, 0 changed: pass
    VIEWS CHECK PASS
    stream: 214 ports, 0 over 20 um, farthest 11.8 um (est_tvalid), worst slack 29.3 ps (res_tready) PASS

The least hold slack is +12.2 ps in the flow's report and +6.6 ps in the command's, on the write
data of a power SRAM. The difference was not traced. In release 1.2 the two read +8.7 and
+8.1 ps.

signoff-16: releases 1.2 and 1.3, ``make signoff`` in a clean clone of commit b75fe3f
-------------------------------------------------------------------------------------

With the record rows of signoff-15 committed, ``make signoff`` in a clean clone, with an empty
HOME and ``SIGNOFF_CORES=6``, rebuilt releases 1.0 and 1.1, the scan ECO of release 1.2 and the
grade from synthesis, ran the command on ``signoff/bse_eco2.toml`` and ``signoff/bse_1500.toml``
side by side, and then both sets of own checks side by side. A CI rehearsal shared the machine
for its first 48 minutes. The rebuild took 12 minutes and the two sign-off runs 90 minutes
together. The highest memory in use on the machine among the samples taken was 27 GB, the CI
rehearsal included::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse_1500: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse_eco2: 30 passed; not applicable: lock, antenna, levels, faults

The rebuilt DEFs of releases 1.0, 1.1, 1.2 and 1.3 and the SS models of 1.2 and 1.3 are byte for
byte those of the working build. The DEFs of releases 1.0 to 1.2 in that build were made before
the grade's changes to the shared scripts, so those changes left release 1.2 as it was, and
``signoff/bse_eco2.toml`` passed with its record unchanged. Every figure of both runs equals
signoff-12's and signoff-15's. The clone had no locked copy to compare, so the lock check did not
apply there; signoff-15 passed it.

The own checks then ran on both layouts side by side (``make own-checks-1.2`` and ``make
own-checks-1500``, 52 minutes), and ``make signoff`` ended with status 0 after 2 hours 34 minutes.
Every check passed with the figures of signoff-13 and signoff-15, and each negative case failed as
it must::

    corner SS clock clk_core sinks 14283 insertion_max 324.5 insertion_mean 303.5 insertion_min 272.5 skew 52.0 gate_levels 2 pass    (1.2)
    corner SS clock clk_core sinks 14283 insertion_max 309.3 insertion_mean 295.4 insertion_min 279.7 skew 29.7 gate_levels 2 pass    (1.3)
    power_ratio_idle 0.1184 limit 0.15 pass / power_ratio_quarter 0.3396 limit 0.40 pass    (1.2)
    power_ratio_idle 0.1234 limit 0.15 pass / power_ratio_quarter 0.3420 limit 0.40 pass    (1.3)
    SCAN PASS: 8 chains, 2298 shifts at 10 ns    (1.2)
    SCAN PASS: 8 chains, 2297 shifts at 10 ns    (1.3)
    SCAN watch u_writer.port_rst_q$_DFF_P_ MISS: position 125 of chain 6, 1092 of 2173 bits wrong    (1.3, negative case)
    stream: 214 ports, 0 over 20 um, farthest 19.6 um (res_tready), worst slack 13.4 ps (res_tready) PASS    (1.2)
    stream: 214 ports, 0 over 20 um, farthest 11.8 um (est_tvalid), worst slack 29.3 ps (res_tready) PASS    (1.3)
    metrics: PASS, VIEWS CHECK PASS, RESET-X PASS in all three orders    (both)
    power_write: caught, lane_gate: caught    (survivor checks, RTL of both)

signoff-17: release 1.4, ``--record`` on run lp-2
-------------------------------------------------

``signoff run signoff/bse_low_power.toml -j 8 --record`` on the lp-2 layout in the working build,
on the files of commit 6259459, beside the own checks and a CI rehearsal, took 62 minutes with a
largest process of 12.1 GB::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        36 of 36 items passed, 551 s
    PASS  bench        15 of 15 items passed, 2712 s
    PASS  drc          3 of 3 items passed, 3611 s
    PASS  mutants      2 of 2 items passed, 3723 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bse_low_power: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ===================================  ===================================
item                                   release 1.2 (signoff-12)             release 1.4 (signoff-17)
=====================================  ===================================  ===================================
setup, func, SS                        +16.2 ps                             +28.4 ps
hold, func and shift, FF               +8.1 ps, the new scan link           +11.7 ps, the scan input of
                                                                            ``u_store.power_even_q[50]``
least hold at an SRAM input, FF        not recorded                         +14.5 ps, write data in channel 3
setup, shift, SS                       +491.7 ps                            +402.4 ps
clk_core at the registers, SS          282.6 ps mean, 46.8 ps skew          283.3 ps mean, 49.1 ps skew
port register skew, clk_core, SS       25.0 of 35.5 ps                      19.9 of 35.5 ps
static IR drop, power                  VDD 2.05%, VSS 1.97%, 124.9 mW       VDD 1.85%, VSS 1.97%, 117.3 mW
coverage                               99.8% of lines, 99.3% of branches    equal
mutants                                28 of 30, 19 of 20                   equal, survivors 14, 27 and 90
DRC, router violations                 0 of 258 rules, 0                    0 of 258 rules, 0
subband interval at U = 16             4,372 cycles                         equal
timed endpoints                        71,127                               67,995
=====================================  ===================================  ===================================

The own checks on the lp-2 layout, run in the working checkout beside signoff-17 (``make
own-checks-1.4``, 46 minutes), all passed, and each negative case failed as it must::

    corner SS clock clk_core sinks 14283 insertion_max 335.2 insertion_mean 307.7 insertion_min 283.1 skew 52.1 gate_levels 2 pass
    slvt_share 0.1804 (15634 of 86660 standard cells, taps, fill and memories aside) limit 0.35 pass
    gated_flop_share 0.9912 (15821 of 15961 flops behind a clock gate) minimum 0.90 pass
    start_utilization 0.6192 ((synthesized cells 10942 + memories 14045 um2) / frozen core 245.81 x 164.16 um) range 0.60 to 0.66 pass
    power_ratio_idle 0.0938 limit 0.15 pass
    power_ratio_quarter 0.3211 limit 0.40 pass
    power breakdown: PASS
    SCAN PASS: 8 chains, 2298 shifts at 10 ns
    SCAN watch u_writer.port_rst_q$_DFF_P_ MISS: position 1 of chain 6, 1159 of 2298 bits wrong    (negative case)
    RESET-X PASS apb_first at 3375000 ps, 4336 clk_core and 307 pclk cycles checked with 814 and 18 flags
    lef against reference: 320 pins and the outline of views/1.2/bse.lef: 0 missing, 0 added, 0 changed: pass
    VIEWS CHECK PASS
    stream: 214 ports, 0 over 20 um, farthest 9.4 um (res_tready), worst slack 31.9 ps (res_tready) PASS

Full-load standard-cell power is 10.618 mW against the 11.32 mW aim, with 3.409 mW at quarter load
and 0.996 mW idle. The four-state reset run passed in all three orders on the patched RTL and on
the routed netlist. The record check had no rows of ``bse_low_power`` to compare and was not
applied; the figures it wrote are committed.

signoff-18: releases 1.4 and 1.3, ``make signoff`` in a clean clone of commit c038ef1
-------------------------------------------------------------------------------------

With the record rows of signoff-17 committed, ``make signoff`` ran in a clean clone with an empty
HOME. It rebuilt releases 1.0 to 1.4 from synthesis in 16 minutes, and every final DEF, with the
abstracts and SS models of 1.3 and 1.4, is byte for byte that of the working build. The DEFs of
releases 1.0 to 1.3 in that build date from before this release's changes to the shared scripts,
so those changes left the older releases as they were. The two sign-off runs then took 60 minutes
side by side, with a largest process of 9.7 GB::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse_low_power: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bse_1500: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure equals signoff-17's and signoff-15's. The clone had no locked copy to compare, so the
lock check did not apply there; signoff-17 passed it.

The own checks then ran on both layouts side by side for 46 minutes, and ``make signoff`` ended
with status 2 after 2 hours 2 minutes. Every check of release 1.3 passed, and every check of
release 1.4 but one, each negative case failing as it must::

    power breakdown: FAIL missing build/power_1.2

The breakdown of the own checks compared release 1.4 with release 1.2's power folder, which only
release 1.2's own checks make, and ``make signoff`` no longer runs those. Commit 74432d8 takes the
comparison out of the own checks and leaves it to ``make power-1.4``, which measures release 1.2
first. ``make own-checks-1.4`` then ran again in the same clone at that commit, in 21 minutes with status
0, and every check passed with the figures of the own checks beside signoff-17::

    power breakdown: PASS
    SCAN PASS: 8 chains, 2298 shifts at 10 ns
    RESET-X PASS apb_first at 3375000 ps, 4336 clk_core and 307 pclk cycles checked with 814 and 18 flags
    VIEWS CHECK PASS
    stream: 214 ports, 0 over 20 um, farthest 9.4 um (res_tready), worst slack 31.9 ps (res_tready) PASS

The sign-off runs were not repeated after that commit, which changes only the own checks' make
include.

signoff-19: release 1.5, ``--record`` on run gp-1, stopped
------------------------------------------------------------

``signoff run signoff/bse_1500_low_power.toml -j 8 --record`` started on the gp-1 layout, beside
its own checks. The port check of those own checks failed (``u_ingest.gate_en_q`` 23.6 um from
``est_tvalid``, runs record gp-1 to gp-2), and gp-2 was built into the same folder while the
sign-off ran. The run was stopped after its gatesim item, since the layout under it had changed.
Every item up to then had passed, slack, clocks, equivalence and gatesim among them, and it wrote
no figures.

signoff-20: release 1.5, ``--record`` on run gp-2
-------------------------------------------------

``signoff run signoff/bse_1500_low_power.toml -j 8 --record`` on the gp-2 layout in the working
build, on the files of commit 1218f8d, beside the own checks, took 73 minutes::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        36 of 36 items passed, 2148 s
    PASS  bench        15 of 15 items passed, 2664 s
    PASS  clocks       16 of 16 items passed, 2876 s
    PASS  drc          3 of 3 items passed, 4186 s
    PASS  mutants      2 of 2 items passed, 4291 s
    PASS  ir           2 of 2 items passed, 4372 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bse_1500_low_power: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ===================================  ===================================
item                                   release 1.3 (signoff-15)             release 1.5 (signoff-20)
=====================================  ===================================  ===================================
setup, func, SS                        +30.1 ps                             +21.2 ps
hold, func and shift, FF               +6.6 ps, a power SRAM's write data   +8.6 ps, ``wd_in[21]`` of power
                                                                            SRAM 0
setup, shift, SS                       +374.5 ps                            +371.2 ps
clk_core at the registers, SS          272.1 ps mean, 28.2 ps skew          276.6 ps mean, 47.1 ps skew
port register skew, clk_core, SS       14.6 of 33.4 ps                      14.3 of 33.4 ps
static IR drop, power                  VDD 2.44%, VSS 2.44%, 135.7 mW       VDD 1.96%, VSS 2.19%, 123.8 mW
coverage                               99.8% of lines, 99.3% of branches    equal
mutants                                28 of 30, 19 of 20                   equal, survivors 14, 27 and 90
DRC, router violations                 0 of 258 rules, 0                    0 of 258 rules, 0
subband interval at U = 16             4,372 cycles                         equal
timed endpoints                        71,125                               67,995
=====================================  ===================================  ===================================

The own checks on the gp-2 layout, run in the working checkout beside signoff-20 (``make
own-checks-1.5``, 56 minutes), all passed, and each negative case failed as it must::

    corner SS clock clk_core sinks 14283 insertion_max 331.2 insertion_mean 300.3 insertion_min 280.0 skew 51.3 gate_levels 2 pass
    slvt_share 0.2422 (20966 of 86557 standard cells, taps, fill and memories aside) limit 0.35 pass
    gated_flop_share 0.9912 (15821 of 15961 flops behind a clock gate) minimum 0.90 pass
    start_utilization 0.6221 ((synthesized cells 11057 + memories 14045 um2) / frozen core 245.81 x 164.16 um) range 0.60 to 0.66 pass
    power_ratio_idle 0.1042 limit 0.15 pass
    power_ratio_quarter 0.3271 limit 0.40 pass
    power breakdown: PASS
    SCAN PASS: 8 chains, 2298 shifts at 10 ns
    SCAN watch u_writer.port_rst_q$_DFF_P_ MISS: position 986 of chain 6, 659 of 1313 bits wrong    (negative case)
    RESET-X PASS apb_first at 3375000 ps, 4336 clk_core and 307 pclk cycles checked with 814 and 18 flags
    lef against reference: 320 pins and the outline of views/1.2/bse.lef: 0 missing, 0 added, 0 changed: pass
    VIEWS CHECK PASS
    stream: 214 ports, 0 over 20 um, farthest 9.7 um (res_tready), worst slack 26.4 ps (res_tready) PASS

Full-load standard-cell power is 11.036 mW at 667 ps against the 12.39 mW aim, with 3.610 mW at
quarter load and 1.150 mW idle, each below release 1.3's. The four-state reset run passed in all
three orders on the patched RTL and on the routed netlist. The flow's report read hold at +11.2 ps
where the sign-off read +8.6 ps, a gap within the 8 ps hold margin of the repair.
