Tilefish-BSE hand-off views
===========================

``bse`` is handed to chip integration as a flat hard macro. Its views are written by
``make views`` from the final layout (``build/bse/final/bse.odb``) into ``build/views/``. The
place-and-route tool writes them with ``flow/write_views.tcl``, one session for the layout views,
one for each mode's constraints and one for each corner's timing model. The abstract and the SS and
FF timing models are also committed under ``views/``. The sign-off configuration lists these three
as rebuilt views, so the whole sign-off run fails when a fresh ``make views`` does not reproduce
them, with Liberty figures allowed to move by 1% or 0.5 ps. Their first line says that they are
generated, and they carry no date, user or path of the build machine.

Release 1.1 has views of its own. ``make views-1.1`` writes them by the same script from the ECO's
final layout (``build/eco1/final/bse.odb``) into ``build/views_1.1/``, and its abstract and SS and
FF models are committed under ``views/1.1/`` and listed as rebuilt views in the ECO's sign-off
configuration ``signoff/bse_eco1.toml``. ``make signoff`` checks them with ``make views-check``
against the ECO's layout and the patched RTL. Release 1.2 has its own in the same way: ``make
views-1.2`` writes them from its ECO's final layout (``build/eco2/final/bse.odb``) into
``build/views_1.2/``, and ``views/1.2/`` holds the committed abstract and SS and FF models, which
``signoff/bse_eco2.toml`` lists as rebuilt views. Release 1.2 changes only scan wiring, so its
views describe the same pins and arcs as release 1.1's. Release 1.0's views stay under ``views/``
and rebuild from its commit.

Release 1.3, the 1.5 GHz grade, is a layout of its own. ``make views-1500`` writes its views from
``build/1500/final/bse.odb`` into ``build/views_1500/``, with the grade's constraints
(``constraints/bse_1500_func.sdc`` and ``constraints/bse_1500_shift.sdc``) in the SDC and model
sessions. ``views/1500/`` holds its abstract and SS and FF models, listed as rebuilt views in
``signoff/bse_1500.toml``. The grade is a drop-in for release 1.2, so its views check also holds
the abstract to ``views/1.2/bse.lef``: the same size and every pin with the same direction, layer
and shapes (item ``lef against reference``, with a moved pin as its negative case). The abstract
of the grade's first layout, run grade-4, is byte-identical to release 1.2's. Its timing models
differ, since the clock, the cells and the tree are new.

Release 1.4, the 1.41 GHz part rebuilt for power, is a layout of its own too. At commit a088482,
``make views-1.4`` writes its views from ``build/low_power/final/bse.odb`` into ``build/views_1.4/``, with release
1.2's constraints. ``views/1.4/`` holds its abstract and SS and FF models, listed as rebuilt views
in ``signoff/bse_low_power.toml``, and its views check holds the abstract to ``views/1.2/bse.lef``
as the grade's does. The abstract of run lp-2 is byte-identical to release 1.2's. Its timing
models differ from release 1.2's, since cells and tree are new, and they replace release 1.2's on
the chip.

Release 1.5, the 1.5 GHz grade rebuilt for power, is written the same way. At commit a088482,
``make views-1.5`` writes its views from ``build/grade_power/final/bse.odb`` into ``build/views_1.5/``, with the
grade's constraints. ``views/1.5/`` holds its abstract and SS and FF models, listed as rebuilt
views in ``signoff/bse_1500_low_power.toml``, and its views check holds the abstract to
``views/1.2/bse.lef``. The abstract of run gp-2 is byte-identical to release 1.2's. Its timing
models replace release 1.3's on the chip.

Releases 1.6 and 1.7, the two parts with the error event patch, are written the same way from
``build/low_power`` and ``build/grade_power``. ``make views-1.6`` writes release 1.6's views into
``build/views_1.6/`` with release 1.2's constraints, and ``make views-1.7`` release 1.7's into
``build/views_1.7/`` with the grade's. ``views/1.6/`` and ``views/1.7/`` hold their abstracts and
SS and FF models, listed as rebuilt views in ``signoff/bse_low_power.toml`` and
``signoff/bse_1500_low_power.toml``, and each views check holds its abstract to
``views/1.2/bse.lef``. The abstracts of runs lp-4 and gp-4 are byte-identical to release 1.2's.
Their timing models replace those of releases 1.4 and 1.5 on the chip.

Views
-----

=============================  ===========================================================  =========
file                           contents                                                     committed
=============================  ===========================================================  =========
``bse.gds``                    layout of the final stage, the SRAM macros as empty cells    no
``bse.lef``                    abstract: size, pins, obstructions                           yes
``bse.v``                      routed netlist without fill, tap and decap cells             no
``bse_physical.v``             routed netlist with every cell and the VDD and VSS pins      no
``bse.spef``                   extracted parasitics of every net                            no
``bse_func.sdc``               func constraints with the port budgets resolved              no
``bse_shift.sdc``              shift constraints with the port budgets resolved             no
``bse_SS.lib``                 timing model at SS (0.63 V, 100 C)                           yes
``bse_TT.lib``                 timing model at TT                                           no
``bse_FF.lib``                 timing model at FF                                           yes
``bse.odb``                    routed database of the final stage                           no
``*.log``                      log of each session                                          no
=============================  ===========================================================  =========

The SRAM macros are empty in the GDS because the kit's memories have abstracts alone.

Abstract
--------

The abstract's SIZE is the die, and each port is a pin on the edge that the floorplan script
planned for it.

=========  =====  ==============================================================================
edge       layer  ports
=========  =====  ==============================================================================
west       M4     estimate stream (``est_*``)
east       M4     result stream (``res_*``)
north      M5     ``clk_core``, ``pclk``, both resets, APB, ``irq``, ``scan_en``, ``test_mode``,
                  ``scan_in``, ``scan_out``
=========  =====  ==============================================================================

M1 to M7 are blocked over the whole die, since signals are routed on all of them. M8 and M9 carry
only the power straps. M8 is blocked exactly where its straps lie, and the M9 straps are the VDD
and VSS pins with no obstruction over them, so the supply pins stay reachable from above. The
tool's own abstract blocks M8 and M9 over the die as well, and ``flow/write_views.tcl`` replaces
those two layers by the straps of the layout.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that has loaded the libraries of its
own corner alone, because with several corners loaded the fast model takes the slow corner's
clock-to-output. The session reads the views' SPEF and the handed-off func constraints without
their ``set_driving_cell`` lines, since the integrating level adds the delay of its own drivers.
The SRAM macros have typical timing views only, at every corner.

The model counts from the clock pins. The setup and hold of an input and the clock-to-output of an
output include the clock tree inside the block, and each clock pin carries that tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which give the insertion delay at the
earliest and at the latest register over the clock's input transition. Sign-off counts the port
budgets from the mean clock arrival at the registers instead.

The model carries no clock uncertainty and no input driver. The writer leaves out exceptions
with ``-through`` or ``-to`` and warns so. The arcs of ``core_rst_n`` and ``presetn`` into their
synchronizers therefore keep a setup and a hold check that the constraints relax, and
integration must treat both resets as asynchronous inputs. The early figures of each output stand
in the timing groups that have an ``sdf_cond``, and the late figures in the groups without one.

Parasitics and constraints
--------------------------

The kit has a single extraction rules file with one model, so one SPEF is written and serves the
SS, TT and FF views alike. Parasitics at the SS and FF extraction corners (maximum and minimum RC)
cannot be written from this kit. Sign-off extracts with the same rules.

The project's constraints source a script of the sign-off command that places each port delay at
the mean clock arrival at the registers, by a reference register chosen once the clock tree is
built. That script is not handed off. In ``bse_func.sdc`` and ``bse_shift.sdc`` its result stands
in its place as a plain ``-reference_pin`` on the register that it chose with the SS and FF
libraries and the views' SPEF loaded, and ``set_propagated_clock [all_clocks]`` stands where the
script was sourced. The reference pins lie inside the block, so these files serve timing of the
flat netlist with its SPEF, not of the timing model. They keep the layout flow's switch
``BSE_SCAN_FREE``, which must stay unset at integration so that func holds ``scan_en`` and
``test_mode`` at 0.

Netlists
--------

``bse.v`` holds the logic cells, the tie cells and the SRAM macros without supply pins. It serves
simulation, timing with the SPEF and the equivalence check. ``bse_physical.v`` adds every fill, tap
and decap cell and connects VDD and VSS on every cell, for LVS and power analysis.

Check
-----

``make views-check`` runs ``scripts/check_views.py`` on the built views and then proves ``bse.v``
equivalent to the RTL with the scan outputs aside, by the same machinery as ``make equiv-layout``.
It fails on any mismatch, and also when a file is missing or a line of a view cannot be read.

=====================  ===================================================================  ==========================================
item                   compares                                                             with
=====================  ===================================================================  ==========================================
lef size               SIZE of the abstract                                                 DIEAREA of the final DEF
lef pins               each port's pin: direction, layer, edge                              floorplan, floorplan script, final DEF
lef obstructions       M1 to M7                                                             the whole die
lef M8, lef M9         obstructions and pins on the layer, both ways                        straps in the final DEF
liberty ports          every port, its direction and clock attribute                        final DEF, clocks of the func SDC
liberty budgets        setup, hold and clock-to-output of each port with a budget           sign-off limits
liberty FF against SS  clock insertion and clock-to-output                                  SS model
netlists               instances and ports of both netlists                                 each other, final DEF
equivalence            ``bse.v`` without scan outputs                                       RTL
=====================  ===================================================================  ==========================================

The budgets come from the sign-off limits: 285 ps in and 355 ps out for ``est_*`` and ``res_*``
against the 709 ps of clk_core, and 4.5 ns both ways for APB and ``irq`` against the 10 ns of
pclk. Every table is read at clock and data transitions from 0 to 60 ps, the clock slew limit of
sign-off in ASAP7, and at the 4 fF output load of the limits. The insertion delay is taken out on
the safe side. With the input delays *d*\ :sub:`min` and *d*\ :sub:`max`, the output delays
*o*\ :sub:`min` and *o*\ :sub:`max`, the period *T* and the earliest and latest insertion delays
*I*\ :sub:`min` and *I*\ :sub:`max`, every table value must meet:

* setup + *I*\ :sub:`max` + *d*\ :sub:`max` <= *T*,
* hold - *I*\ :sub:`min` <= *d*\ :sub:`min`,
* clock-to-output - *I*\ :sub:`min` <= *T* - *o*\ :sub:`max`,
* clock-to-output - *I*\ :sub:`max` >= -*o*\ :sub:`min`.

This is stricter than sign-off by the spread of the clock tree, since sign-off takes the mean
arrival. Inputs that no logic reads (``apb_pwdata[31:24]``) have no arc and are listed in a note.

The check does not read the GDS, the SPEF, the TT model or the database, and it does not read the
constraints back. It does not compare the model's arcs with timing of the netlist and SPEF, and it
compares ``bse_physical.v`` with ``bse.v`` only by its instances and ports. The scan ports and the
shift mode, whose budgets are set in the sign-off configuration, are not checked against the
models, which are written for func alone.

``make views-check-fails`` feeds the check eight bad copies and passes only when each one fails
its item: a LEF with another SIZE, ``est_tdata[0]`` moved to the south edge on M5, an M8
obstruction away from the straps, ``res_tlast`` removed from the SS model, ``clk_core`` not
marked as a clock, the SS model given as the FF model, a 600 ps output budget, and a scan
flip-flop of another cell in ``bse_physical.v``.

Results
-------

``make views-check`` on the closure-5 layout (commit f2e6cfd, signed off in signoff-5) gave these
figures. The worst port of each figure is named.

===================================================  ======================  ======================
figure (ps)                                          SS                      FF
===================================================  ======================  ======================
clk_core insertion, earliest and latest, at 0 ps     223.1, 282.5            140.3, 175.9
pclk insertion, earliest and latest, at 0 ps         160.6, 182.3            101.3, 117.0
setup + insertion + 285, at most 709                 670.9 (res_tready)      498.1 (res_tready)
hold - insertion, at most 0                          -13.9 (est_tuser[9])    -10.1 (est_tuser[9])
clock-to-output - insertion, at most 354             265.4 (res_tvalid)      150.2 (res_tvalid)
clock-to-output - insertion, at least 0              69.7 (res_tdata[37])    30.0 (res_tdata[37])
===================================================  ======================  ======================

The abstract matched the die of 250.128 by 168.480 um, 318 ports, and the 65 M8 and 98 M9 straps.
The equivalence checker found ``bse.v`` equivalent to the RTL. At 8 threads ``make views``,
``make views-check`` and ``make views-check-fails`` took 90 s together.

Regeneration
------------

After a new final layout the committed views are rebuilt and compared::

    make views
    make views-check
    make views-check-fails
    make views-commit
    git add views
    git commit

``make views-commit`` copies the abstract and the SS and FF models from ``build/views/`` to
``views/``. Rebuilds from the same layout gave byte-identical views at 1 and at 4 threads and
from another build folder.
