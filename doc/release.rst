Tilefish-BSE release 1.0
========================

Release 1.0 of ``bse`` is the closure-5 layout, built by ``make layout`` from commit d7062fd. Its
RTL is the frozen RTL with the two changes that the four-state reset runs gave reasons for
(commits bd1eb0f and 8245cb2), and its outline is the one frozen at commit 5ff3043. Later commits
change documents and scripts that do not enter the layout, which rebuilds byte for byte.

Sign-off
--------

==============================================  ==================================================
run                                             result
==============================================  ==================================================
signoff-5, ``--record``, on commit f2e6cfd      SIGNOFF PASS, 29 checks passed
signoff-6, ``make signoff``, clean clone        SIGNOFF PASS, 29 checks passed, the figures within
of d7062fd                                      2% of ``runs/signoff.csv``
signoff-7, ``--release``, same clone            SIGNOFF PASS under the release bars, 29 checks
                                                passed, nothing open
==============================================  ==================================================

The runs are recorded in the document Sign-off runs. The project's own checks ran after the
sign-off command in ``make signoff`` (clock report, design metrics, power ratios, scan shift,
four-state reset run and the views check, each with its negative case).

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
and ``make metrics``.

Views
-----

``make views`` writes every view to ``build/views/``. The abstract and the SS and FF timing
models are also committed under ``views/``, and the sign-off's rebuilt check holds them equal to
a fresh build. The document Tilefish-BSE hand-off views describes each view and its check, and
the document Tilefish-BSE integration gives the chip team the outline, pins, clocks, budgets,
resets, power and test.

==============  ==================================================  ==================
view            file in ``build/views/``                            committed
==============  ==================================================  ==================
layout          ``bse.gds``, ``bse.odb``                            no
abstract        ``bse.lef``                                         ``views/bse.lef``
netlists        ``bse.v``, ``bse_physical.v``                       no
parasitics      ``bse.spef``                                        no
constraints     ``bse_func.sdc``, ``bse_shift.sdc``                 no
timing models   ``bse_SS.lib``, ``bse_TT.lib``, ``bse_FF.lib``      SS and FF
==============  ==================================================  ==================

Open in this release
--------------------

* The kit has one extraction rule set, so one SPEF serves every corner.
* The SRAMs have typical timing views and abstract layouts only, so their paths and power are
  estimates, the GDS holds them as empty cells, and the LVS and antenna checks are the sign-off
  command's reduced forms.
* Three mutants survive the sign-off's mutant check. One of them, the lane gate without its reset
  term, is shown by the four-state reset run instead.
* The frame control and APB registers were placed 58 to 155 um from their pins, against the
  specification's rule of a register next to every stream and APB port. Their budgets are met.
* No capture mode is constrained, and no test patterns or fault coverage were produced.
