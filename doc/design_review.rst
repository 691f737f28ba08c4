Tilefish-BSE design review
==========================

Every change of the architecture is reviewed before design work on it starts. The plan is read
against the requirements by reviewers who had no part in it, who work concrete cases through it
and report only faults that they can show with a failing case. The plan is then fixed, and the
document Tilefish-BSE specification contains every fix below. Findings R1 to R7 come from the
review of the first plan, R8 to R11 from the review of the revised plan, and R12 to R14 from the
review of the reset stage of release 1.1 (``eco/rtl.patch``), which changes when ``est_tready``
and ``res_tvalid`` fall at a core reset. That reviewer had the requirements, the specification,
the interface document and the patch, ran a directed simulation and an elaboration of their own,
and found the reset timing, the minimum lengths, the 127-cycle wait, the handshakes, test mode,
scan, the clock gates and the crossings sound with the patch.

Release 1.1 also amends the specification's rule of a register next to every port: it gives the
rule a number (20 um) and leaves out APB and ``irq``. Their paths keep more than 4 ns of slack
against the 4.5 ns budgets, so the distance to the register file costs wire alone, and the APB
data inputs meet several hundred configuration registers, which cannot stand at the pins.

The last column names the testbench run (by its plusarg) or the flow run that covers each
finding. The model's self-test also covers R1 and R5 on the model alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - U = 1, CORR_SHIFT 16, I = 4096 and Q = 0 on every sample, noise variance 2^16 on every
       beam. The true SINR is 2^16, but with the powers shifted like the correlations the metric
       came out as 1. A weak user (I = Q = 40) had every power rounded to 0 and fell into the
       zero-denominator case.
     - high
     - Powers are stored at a fixed shift of 3, NOISE_FLOOR is the per-sample noise variance, and
       the noise is scaled by 2^(3 - 2 CORR_SHIFT), so signal, noise and leakage share one scale.
     - test=scale (CORR_SHIFT 14, 15 and 16, both users)
   * - R2
     - LANES 6, U = 16, subbands back to back. One shadow copy loaded at any cycle gave a subband
       two shifts across its passes. Waiting for an idle boundary waited a whole burst, and a
       write during the wait could be sampled half changed.
     - high
     - COMMIT freezes the set and refuses configuration writes until acknowledged. The set is
       staged in clk_core on arrival, and each subband takes a snapshot at its accumulation
       start, kept with its correlation and power bank.
     - test=commit
   * - R3
     - core_rst_n low for 20 cycles with no traffic. The unit clock gates were closed, so the
       synchronous reset never reached the writer, and ``res_tvalid`` could keep a power-up 1.
     - high
     - The synchronized reset forces every gate open. Reset synchronizers and gate-enable
       registers are never gated, and each reset's minimum length counts the gate latency.
     - four-state simulation from an unknown start at the minimum reset lengths, with every
       gate enable and unit flag checked (make reset-x), the same run on a lane gate without its
       reset term, which must miss (make reset-x-r3-fails), gate-level simulation from random
       starts, test=resets
   * - R4
     - A one-cycle error event from an early ``est_tlast`` was caught in pclk by a two-flop
       synchronizer only about 7% of the time. Held in clk_core instead, it could not be
       cleared from pclk.
     - medium
     - Sticky ERROR bits are kept in pclk and cleared there alone. Events cross by a handshake
       (see R11).
     - test=errors (single events at random pclk phases, each followed by a clear)
   * - R5
     - U = 3, MAX_PICKS 8, SINR_MIN 0 in a bank last written by a U = 16 subband. Stale power
       words formed 13 metrics, and after three picks user 0 or a stale user was picked again.
     - medium
     - Users u >= U and picked users are masked in the noise pass and the argmax, and selection
       stops at min(U, MAX_PICKS) picks.
     - test=small (U = 1, 2, 3, 5, 13 after a U = 16 subband in the same bank and first after
       reset)
   * - R6
     - core_rst_n pulsed at beat 400 of a U = 16 subband. Ingest counted the remainder from
       beat 0 and mixed two subbands in every later bank. An early or missing ``est_tlast`` and
       U from 17 to 31 did the same.
     - medium
     - ``est_tuser`` is latched at the first beat and the frame ends at ``est_tlast``. A count
       mismatch, a changed ``est_tuser`` or U out of range discards the subband, sets an ERROR
       bit and sends one ERROR result beat.
     - test=errors (each protocol error once in a sustained run, and core reset at beats 0, 1,
       400 and 1,023)
   * - R7
     - ``we_in`` of an estimate macro driven from its channel flop at FF. A 30 to 40 ps clock lead
       on the SRAM left -8 to +3 ps of hold slack and spent most of the 60 ps skew limit.
     - medium
     - SRAM clock pins are balanced with their channel registers, and every SRAM input has room
       for one hold buffer (about 1,400 pins, 81 um^2).
     - flow: hold at FF to the SRAM pins after clock tree synthesis in func and shift, the
       sign-off hold items at FF and the skew measurement over all sinks. On the final layout
       of run final-2 the 1,400 SRAM input pins have +10.8 ps of hold slack at worst. The skew
       over all 14,289 clk_core sinks is 40.2 ps after the tree, 40.9 ps after hold repair and
       44.0 ps with extracted parasitics
   * - R8
     - CORR_SHIFT taken from a single staged copy at selection time. When a commit landed between
       the accumulation of subband n and its selection, the noise of n was scaled with the shift
       meant for n + 1 while its correlations were stored with the old one.
     - high
     - CORR_SHIFT is part of each bank's snapshot, and both the store and the SINR estimator use
       the bank's own copy.
     - test=commit
   * - R9
     - A discarded subband produced its ERROR beat outside the bank queue, so its order against
       the results of valid subbands was undefined, and the beat could be dropped while the
       writer was full.
     - medium
     - Results leave in the order in which the frames ended. A discarded subband passes through
       the bank queue as an error entry and takes its place in the writer like any subband.
     - test=errors
   * - R10
     - core_rst_n alone while software was editing the noise floors. After the reset the core
       copied the editable registers, so it could run with a half-edited configuration that no
       COMMIT had approved.
     - high
     - pclk keeps a separate committed copy, loaded only by COMMIT. After a core reset alone that
       copy is transferred, and ``est_tready`` rises only after it is staged.
     - test=commit (core reset alone with an edit in progress, then traffic)
   * - R11
     - Toggle synchronizers for the error events. Two events of one cause within a few pclk
       cycles cancelled as a double toggle, and a core reset that returned a toggle to 0 looked
       like a new event in pclk.
     - medium
     - Events set pending bits in clk_core, and a four-phase request and acknowledge carries them
       to pclk. Events during a handshake stay pending for the next one, and a reset of either
       side can lose an event in transfer but never makes one.
     - test=errors (back-to-back events, events at random pclk phases), test=resets (either
       reset during an event transfer)
   * - R12
     - The reset stage and its two port copies have the same input, clock and no enable. A flat
       synthesis that merges equal registers keeps one of them, which then drives the whole
       core reset and both masks and cannot stand at two pins 245 um apart.
     - high
     - None needed in this flow. Synthesis keeps every register by name (register policy keep),
       and the patched netlist holds ``rst_stage_q``, ``u_ingest.port_rst_q`` and
       ``u_writer.port_rst_q``. The ECO builds the same three cells into the database.
     - make port-check (both copies within 7 um of their pins, run eco1-5), the sign-off
       equivalence and RTL checks of the ECO's netlist
   * - R13
     - ``ready_q`` drives ``est_tready`` from about 145 um, and a distance measured to the
       nearest register would hide it once the mask's copy stands at the pin.
     - high
     - The ECO moves ``ready_q`` with the copy to the pin, and the distance check takes the
       farthest of all registers that drive an output or that an input meets.
     - make port-check (``ready_q`` 6.6 um, ``valid_q`` 8.4 um, run eco1-5), make
       port-check-fails on the 1.0 layout
   * - R14
     - The test-mode multiplexer between each copy and its mask gate keeps a structural leg
       from the synchronizer, about 140 um away, to the pin, and its functional leg cannot be
       tested in test mode.
     - medium
     - None. The functional constraints hold ``test_mode`` at 0, so the leg is not timed in
       func, and in the layout the multiplexer's test leg takes ``core_rst_n`` and
       ``test_mode`` themselves. The bypass stays because test mode must reset the ports from
       the first edge, which the bench checks. Stuck-at faults of the deselected leg are
       untestable, as for every reset bypass; no capture mode is constrained.
     - signoff slack items of both modes (ECO configuration), test=test_mode, make port-check
