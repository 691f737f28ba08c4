Tilefish-BSE verification
=========================

The top-level testbench ``bse_tb`` (``tb/bse_tb.sv``) checks ``bse`` at its ports alone. It was
written from the documents Tilefish-BSE specification and Tilefish-BSE interface, without
reference to the RTL. It drives clk_core at the period given by ``+period_ns`` and pclk at
10 ns with a start phase that follows ``+seed``, so the two clocks stay asynchronous. It reads
its stimulus and expected results from case files in ``tests/cases/bench`` and writes no file.
Every result beat is compared bit for bit with the reference model's beat. A run passes when
its last line is ``BENCH PASS``. Each mismatch or broken rule prints a line that starts with
``BENCH FAIL`` and gives the run, the clk_core cycle and the simulation time. A watchdog ends
every run.

The testbench keeps to plain SystemVerilog without classes, so it runs both in Verilator and in
the four-state simulator.

Case files
----------

``tests/gen_cases.py`` writes one case file for each run (``random_N.hex`` for each seed). It
takes every expected beat from the reference model: the result beats of a subband from
``subband()``, and the causes of a discarded frame from ``frame_causes()``. The workload file
also carries LANES, which the generator reads from the package ``bse_pkg``. The files are
regenerated with ``python3 tests/gen_cases.py`` whenever the model, the package's LANES or the
generator changes.

A case file is a list of 64-bit words for ``$readmemh``. It holds up to eight configurations
(CORR_SHIFT, MAX_PICKS, SINR_MIN and the 32 noise floors) and up to 256 subband records. A
record gives the est_tuser value, the frame length, the first sample word (for the rest of a
frame cut by a core reset), the generator seed, per-user shifts and modes, up to two est_tuser
changes, the actions before the frame (drain, core reset, commit) and the expected beats under
up to four configurations.

The estimate samples are not stored. The testbench and the generator both produce them with the
32-bit xorshift generator of the specification (section Verification), one value per user slot
in beat order. A user's mode can replace its value by the previous slot's value, by that value
with I and Q swapped, or by that value with its low 12 bits of I and Q randomized, which gives
correlated users and large leakage terms. A constant mode gives the same I and Q on every
sample. Slots of users at or above U carry random data.

Checks
------

Results leave in the order in which frames ended, so the testbench queues each frame at its
``est_tlast`` transfer and compares the result stream against the head of the queue. A core
reset empties the queue at the edge from which ``res_tvalid`` must be 0. A record may list
several configurations when a commit can land near its accumulation. Each beat removes the
configurations that it does not match, and a subband fails when none is left. The commit rules
of the interface (section Configuration commit) narrow the list before the first beat:

* a subband whose last estimate beat is transferred more than 2 pclk cycles after a COMMIT
  write can only use that set or a later one,
* a set cannot be used by a subband whose first result beat came before the set's COMMIT write,
* a subband never uses an older set than an earlier subband did.

Other checks run in every cycle as immediate assertions:

* ``res_tvalid``, ``res_tdata`` and ``res_tlast`` hold while ``res_tvalid`` is 1 and
  ``res_tready`` is 0,
* ``est_tready`` and ``res_tvalid`` are 0 from the third clk_core edge after ``core_rst_n``
  falls, and ``est_tready`` is still 0 in the first three edges after it rises (the second and
  the first two with the bench of release 1.0; ``eco/tb.patch`` moves both by one edge),
* ``apb_pready`` is 0 while the synchronized APB reset is applied and 1 otherwise, and ``irq``
  is 0 during the APB reset,
* no control output of either stream, ``irq`` or ``apb_pslverr`` is unknown after reset,
* no result beat names a user at or above its U,
* with ``test_mode`` at 1, ``est_tready`` and ``res_tvalid`` are 0 at every clk_core edge at
  which ``core_rst_n`` is 0, and ``apb_pready`` equals ``presetn`` at every pclk edge, because
  each reset synchronizer then passes its port straight through.

A result beat must be offered while ``res_tready`` is 0, since an AXI4-Stream master may not
wait for ``tready`` before it asserts ``tvalid``. The runs that hold ``res_tready`` at 0 check
that ``res_tvalid`` is 1 once results are waiting.

APB reads are compared with a model of the editable registers. Every STATUS read is checked
against the stream: CORE_BUSY must be 1 when a frame has been in flight for the last 8 pclk
cycles and 0 when none has, and CONFIG_STAGED must be 1 more than 6 pclk cycles after
``est_tready`` rose and 0 during a long core reset. ``irq`` is compared with ERROR
and IRQ_ENABLE three pclk cycles after ERROR reaches an expected value and after every clear. Each SUBBAND_COUNT read must lie
between the lowest and highest completed-subband counts of the last 14 pclk cycles and must not
go back between resets.

Runs
----

The runs are selected by plusargs. Wall times are those of the Verilator runs on the RTL with
LANES 8, in the bench check of the sign-off command on a machine shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 18 10 62 10

   * - run
     - finding
     - contents
     - seconds
   * - ``+test=workload``
     -
     - 32 subbands at U = 16 back to back with ``res_tready`` at 1. Prints
       ``FIGURE subband_cycles`` (the mean interval between the last result beats of successive
       subbands), ``FIGURE lanes`` (LANES of the package, from the case file) and
       ``FIGURE cycles`` (first estimate beat to last result beat).
     - 0.5
   * - ``+test=random +seed=N`` (N = 1, 2, 3)
     -
     - 24 subbands of random U from 1 to 16 with random data modes. Four random configurations
       are committed over APB while traffic flows, one of them with a SINR_MIN high enough to
       give EMPTY beats. Random gaps on ``est_tvalid``, random backpressure on ``res_tready``
       and background reads of STATUS, ERROR and SUBBAND_COUNT.
     - 0.2
   * - ``+test=scale``
     - R1
     - U = 1 with I = 4096 and Q = 0, and U = 1 with I = Q = 40, at CORR_SHIFT 14, 15 and 16 with
       noise floors of 2^16. The strong user's SINR must be 2^16 within one mantissa step at
       every shift.
     - 0.01
   * - ``+test=commit``
     - R2, R8, R10
     - 32 subbands at U = 16 with commits written at beat 64 of subband 5, in its estimated
       accumulation and in its estimated selection. 32 more with ``res_tready`` held at 0 for
       20,000 cycles, a commit in the hold and a CORR_SHIFT write right after it, which must be
       refused. ``res_tvalid`` must be 1 at the end of the hold. A CORR_SHIFT change while the
       earlier subband is in selection, timed from a measured subband. A core reset after
       uncommitted edits, which must leave the core on the committed set.
     - 1.0
   * - ``+test=errors``
     - R4, R6, R9, R11
     - 12 single errors at random pclk phases, each set in ERROR within 16 pclk cycles and
       cleared by writing 1. Two errors in consecutive cycles. No ERROR bit after a core reset
       alone or an APB reset alone. Early and missing ``est_tlast``, est_tuser changes and
       U = 0, 17 and 31 in a sustained stream. A core reset at beats 0, 1, 400 and 1,023 of a
       U = 16 subband, with the rest of the frame sent after it. 96 one-beat bad subbands sent
       while ``res_tready`` is 0, until ``est_tready`` stays 0, with ``res_tvalid`` at 1 by then.
       est_tuser changed on the second-to-last beat of a U = 5 frame (subband id) and of a U = 4
       frame (U to 5), and on the two beats before the last of a U = 16 frame (U to 24). Each
       ERROR beat must carry TUSER_CHANGE alone with the U and subband id of the first beat.
     - 0.2
   * - ``+test=error_timing``
     -
     - Releases 1.6 and 1.7 only (``eco/error_events_tb.patch``). Each framing error must be read
       in ERROR within 16 pclk cycles of the transfer of the beat that reveals it, and not before
       that transfer, with ERROR read back to back. A U = 16 frame whose beat 1 carries another
       subband id, a U = 4 frame with no ``est_tlast`` until beat 1,755 (revealed at beat 256),
       and a one-beat frame with U = 0 behind five and then four U = 16 frames with
       ``res_tready`` held at 0 from a reset of both domains. ``make error-timing-fails`` runs it
       on the RTL without ``eco/error_events.patch`` and needs it to fail.
     - 0.2
   * - ``+test=small``
     - R5
     - U = 1, 2, 3, 5 and 13 with MAX_PICKS 8 and SINR_MIN 0, each after a U = 16 subband in the
       same bank and each as the first subband after a core reset.
     - 0.2
   * - ``+test=resets``
     - R3, R6, R11
     - Core resets alone during ingest, after a frame and with results held in the FIFO. An APB
       reset alone in mid-traffic, with a read set up in the cycle of its release. Both resets
       at their minimum lengths (8 clk_core and 4 pclk cycles), alone and together, each
       followed by a beat that waits for ``est_tready``. A core reset started in each of 96
       successive clk_core cycles of a commit, an APB reset in each of 12 pclk cycles of a
       commit, and resets in 40 positions of an error transfer. Each is followed by traffic
       that must use the expected set or set the expected ERROR bit. A COMMIT set up in each
       pclk cycle from 3 before to 14 after the fall of an 8-cycle core reset, after edits of
       CORR_SHIFT, MAX_PICKS and SINR_MIN. A COMMIT that returns ``apb_pslverr`` = 0 must give
       the new set to the first subband after ``est_tready`` rises, and one that returns 1 must
       leave the old set in use. An APB reset at its minimum length in mid-traffic and when
       idle, during which ``est_tready`` must be 0 from the fourth clk_core edge after the second
       pclk edge until ``apb_pready`` is 1 again. STATUS must then show the set staged, and the
       next subband must use the reset values.
     - 0.8
   * - ``+test=test_mode``
     -
     - ``test_mode`` at 1 and ``scan_en`` at 0 from power-up. Two subbands with ``res_tready``
       at 0, which must be offered, then a core reset with ``est_tready`` and ``res_tvalid`` at 1
       that must clear both at the first clk_core edge. An APB reset alone and both resets
       together at their minimum lengths, each followed by a read in the cycle of the release
       and by traffic.
     - 0.05
   * - ``+test=registers``
     -
     - Reset values, every field with reserved bits set, range limits, unmapped and unaligned
       offsets, writes to read-only registers, configuration writes refused during
       the transfer that a held core reset leaves pending, a write right after COMMIT, and
       SUBBAND_COUNT after traffic.
     - 0.04

The ``+test=resets`` run passes on the present RTL with seeds 1, 2 and 3. After an APB reset alone,
``est_tready`` is 0 from the fourth clk_core edge that follows the second pclk edge of the reset,
which is the latest edge that the interface's reset table allows. Every COMMIT of the sweep around
a core reset behaves as the interface requires. The six set up from 3 pclk cycles before the fall
to 2 after it are accepted, and the twelve from 3 to 14 cycles after it are refused.

The eleven runs of release 1.0's bench, and the twelve of releases 1.6 and 1.7, take about 3
seconds together. The workload run gave
``FIGURE subband_cycles 4372`` and ``FIGURE cycles 141427`` at LANES 8, 20 cycles above
34816 / LANES against the specification's limit of 400.

Mutants
-------

The mutant check of the sign-off command, run with the eleven runs above, caught 28 of 30 mutants
over all modules and 19 of 20 in control logic. On the patched RTL of releases 1.6 and 1.7, with
the twelve runs, it caught the same 28 and 19, and the same three survived (signoff-22 and
signoff-23). The ``+test=resets`` run failed on an earlier RTL,
in which ``res_tvalid`` was still 1 at the third clk_core edge after ``core_rst_n`` fell. It has
passed since ``res_tvalid`` was masked with the synchronized reset.

Three mutants survive the sign-off check, and none of them changes a port from any state that
the design reaches. Two of them break behaviour that the specification states inside the design,
and ``make survivor-checks`` catches them:

* The power bank's SRAM write enable stuck at 1 turns the selection's power reads of bank 0 into
  writes of a stale word. Each word that selection reads is read once per subband and rewritten
  by the next subband in that bank before it is read again, so no result changes. The store
  writes each correlation and power word once a subband and selection reads the bank before the
  next subband in it (specification, sections Rounding and storage, Memories and Backpressure).
  ``tb/bse_memory_checks.sv`` therefore fails a second write to one address of a correlation or
  power memory with no read of it between.
* A lane clock gate without the reset term in its enable stays closed during a reset when the
  lane is already idle, and the lane's one live flag is reloaded by the next pass start before
  any sample arrives. The specification requires every clock gate of a domain to be open during
  its synchronized reset (section Clocks and resets, review finding R3).
  ``tb/bse_gate_checks.sv`` fails a unit gate whose enable is not 1 from the fifth clk_core edge
  (the fourth pclk edge) of its domain's reset. The four-state reset run shows the same mutant:
  ``make reset-x-r3-fails`` finds the lane gate enables and flags unknown after the resets.

Both checks bind to the kit's macro and clock gate cells, which the sign-off command's bench may
not do (its design check fails them as reaching inside the design). They therefore run as the
project's own check: ``make survivor-checks`` runs the eleven runs with both checks in the
four-state simulator on the RTL, with memory models of ``tests/survivors`` in place of the kit's,
which OR each write into the stored word. ``make survivor-checks-fails`` writes each of the two
mutants into a copy of the RTL and shows that the testbench alone passes it and that the new
checks fail it (run survivors-1). The sign-off mutant check still counts both as survivors.

A comparison of the ports in every cycle between the RTL and each of the three mutated netlists,
over the eleven runs from five random start states, showed no difference, while it showed
differences for the mutants that the ``+test=test_mode`` and ``+test=errors`` runs catch.

The third mutant, a fetch cursor bit stuck at 0 in the pair counter, changes only the v index
staged after the last pair of a pass, which reaches only lanes with no pair in that pass. Those
lanes are loaded not live and never read the index, and hold their operand registers as the
specification requires. No stated behaviour sees it, so it stays listed. An equivalence attempt
of the fetch unit against the mutated copy ended undecided (run survivors-1), which proves
nothing either way.

Four-state reset run
--------------------

``make reset-x`` runs ``tests/reset_x/reset_x_tb.sv`` in the four-state simulator, on the RTL and
on the synthesized netlist with the kit's cell models, from a start in which every register and
memory word is unknown. Each reset is applied at its minimum length (8 clk_core cycles, 4 pclk
cycles) in three orders:

=============  =====================================================================
order          sequence
=============  =====================================================================
together       both resets, then ``core_rst_n`` alone, ``presetn`` alone and both again
core_first     ``core_rst_n`` alone, ``presetn`` 200 ns later, then ``core_rst_n`` alone
apb_first      ``presetn`` alone, ``core_rst_n`` 200 ns later, then ``presetn`` alone
=============  =====================================================================

``est_tready``, ``res_tvalid``, ``res_tlast``, ``apb_pready``, ``apb_pslverr`` and ``irq`` must
be known in the first cycle after their own reset rises, and ``est_tready`` and ``res_tvalid``
must be 0 then. From the end of a domain's own reset, once the other domain's reset has also
ended, its control outputs must stay known in every cycle. A status read starts in the first
pclk cycle after each ``presetn`` and must complete with known data, and ``est_tready`` must rise
within 1.5 us of each reset.

The run also checks the control state inside the units. From 3 pclk and 2 clk_core cycles after
both resets have ended, every signal listed in ``tests/reset_x/flags.txt`` must be known at each
falling edge of its own clock. The delay covers the pclk cycles in which the pclk side still acts
on a handshake from before a core reset, until it sees ``core_hold``. The list holds the enable of
every ``bse_clock_gate`` instance (13 in clk_core, 2 in pclk) and these flags:

=========  ===========================================================================================
unit       flags
=========  ===========================================================================================
resets     ``hold_q`` of both reset synchronizers
ingest     ``gate_en_q``, ``ready_q``, ``port_valid_q``, ``skid_valid_q``, ``in_frame_q``,
           ``write_bank_q``, ``est_wr_valid``, ``est_bank_full``, ``err_event``, ``ingest_busy``
fetch      ``gate_en_q`` (which is ``fetch_busy``), ``running_q``, ``take_bank_q``, ``corr_bank_q``,
           ``tail_q``, ``acc_start``, ``est_bank_release``, ``step_q``, ``staged_full_q``,
           ``staged_final_q``, ``fill_stop_q``, ``lane_live``, ``addr_valid_q``, ``read_valid_q``,
           ``bc_valid``, ``lane_load``, ``macro_ce_q``, ``macro_we_q``
lanes      ``gate_en_q``, ``live_q``, ``valid0``, ``valid1``, ``valid2``, ``dump_valid``,
           ``power_valid`` and ``power_fresh_q`` of each of the eight lanes
store      ``gate_en_q``, ``writing_q``, ``full_q``, ``core_busy``, ``lane_final``, ``dumping_q``,
           ``final_pending_q``, ``round_valid_q``, ``shifted_valid_q``, ``clamp_valid_q``,
           ``corr_wr_q``, ``power_pend_q``, ``power_wr_q``
select     ``state``, ``bank``, ``corr_bank_release``, ``read_signal``, ``read_power``, ``read_row``,
           ``read_last``, ``best_valid``, ``res_push``
SINR       the signal, power and row flags of the issued, capture, operand, partial and product
           stages, ``square_valid``, ``aligned_valid``, ``noise_done``, ``scaled_valid``,
           ``denominator_valid``, ``delayed_valid``, ``quotient_valid``, ``metric_valid``, and
           ``normal_valid``, ``lookup_valid`` and ``out_valid`` of the reciprocal
writer     ``active``, ``count``, ``valid_q``, ``subband_done``, ``res_pending``
registers  in pclk ``commit_pending``, ``config_request``, ``config_delivered``, ``config_reload``,
           ``error_acknowledge``, ``count_acknowledge``, ``irq_enable`` and the outputs of the five
           synchronizers into pclk; in clk_core ``config_acknowledge``, ``cfg_staged_valid``,
           ``error_pending``, ``error_request``, ``count_request``, ``core_hold``, ``holdoff`` and
           the outputs of the four synchronizers into clk_core
=========  ===========================================================================================

The ERROR bits are not listed, because the specification lets them hold events that a core not
yet reset reported. The RTL run probes 227 clk_core and 18 pclk signals by hierarchical
reference. ``tests/reset_x/flag_probes.py`` writes the probes, and for the netlist it finds each
flag by name at the output of the flip-flop that keeps the RTL name, and each gate enable at the
enable pin of the gate cell inside the ``bse_clock_gate`` instance. It adds the enable of every
clock gate that synthesis inferred (2,155, all in clk_core), so the netlist run probes 2,380
clk_core and 18 pclk signals. Releases 1.4 and 1.5 infer 589 gates, and their netlist runs probe
814 clk_core signals. ``ingest_busy`` and ``res_pending`` are combinational and have no
counterpart in the netlist, where the flip-flops that drive them are checked. A listed flag that
the netlist lacks, a line of the list that cannot be read, or a path that the RTL lacks stops the
run with an error. Each stretch in which a signal is unknown gives one ``RESET-X MISS`` line with
its path, the time and the order, and a signal still unknown at the end gives one more. The
``RESET-X PASS`` line gives the number of probed signals.

The RTL run uses its own model of the clock gate cell (``tests/reset_x/ICGx2_ASAP7_75t_L.v``),
which keeps the gate closed while its latched enable is unknown. With the testbench's model, a
gated clock that rises from 0 to X counts as an edge in the RTL, so the reset is applied behind a
gate that the reset never opened, and finding R3 cannot show.

Two negative cases run the check on a modified copy of the RTL and pass only when it misses.
``make reset-x-fails`` uses a reset synchronizer that never applies its reset, in the order
together. ``make reset-x-r3-fails`` removes ``rst`` from the lane clock gate's enable in
``rtl/bse_lane.sv`` and runs all three orders, each of which must miss on a lane signal.

=============  ===========  ===========  =================================
order          RTL          netlist      lane gate without ``rst`` (RTL)
=============  ===========  ===========  =================================
together       pass         pass         miss, 184 lines on 74 signals
core_first     pass         pass         miss, 166 lines on 74 signals
apb_first      pass         pass         miss, 148 lines on 74 signals
=============  ===========  ===========  =================================

These results come from ``make reset-x``, ``make reset-x-fails`` and ``make reset-x-r3-fails`` on
commit a9c0240, with its synthesized netlist (73,641 cells). The RTL runs take under a second for
the three orders, and the netlist runs about 5 seconds.

With the mutant, the eight lane gates stay closed through each reset. Their enables,
``gate_en_q``, ``live_q``, ``valid0`` to ``valid2``, ``dump_valid``, ``power_valid`` and
``power_fresh_q`` are unknown, and so are the store unit's gate enable and ``gate_en_q``, which
follow ``dump_valid`` and ``power_valid``. All 74 are still unknown at the end of every order. A
later reset makes the gate enables known only while it is applied, which gives the further miss
lines. No port output is unknown, which is why the testbench runs pass this mutant. With the
testbench's clock gate model the mutant passes all three orders.

The first run of the extended check missed on the netlist in apb_first. ``config_reload`` was
unknown from 340 to 420 ns, and so was the enable of the committed copy's gate in the pclk cycle
at 410 ns. Between the end of ``presetn`` (66 ns) and of ``core_rst_n`` (301 ns) the pclk side ran
the configuration handshake against the unknown acknowledge of a core not yet reset, and the
later core reset left the reload flag as that handshake had. The committed copy now follows the
editable registers while ``presetn`` is applied, so it holds the reset values when the reset ends
and the reset owes no reload (commit 8245cb2). All three orders have passed on the netlist since.

On the frozen RTL the netlist run missed at the ports in core_first (``est_tready`` unknown from
276 to 308 ns) and in apb_first (from 394 to 1,878 ns), because the clk_core and pclk sides of the
handshakes took unknown values from a domain not yet reset. Since each reset also ends the other
domain's side of the handshakes, no port output is unknown in any order on the RTL or the netlist.
