# Tilefish-BSE

Tilefish-BSE is a sidelobe-aware beam SINR estimator, built as a flat hard macro `bse` in ASAP7
at 1.41 GHz. For each 8-PRB subband it takes per-beam channel estimates of up to 16 candidate
users on 32 beams, accumulates their cross-correlations and per-beam powers in eight
multiply-accumulate lanes, estimates each candidate's SINR against per-beam noise floors and the
leakage of co-scheduled users, and picks up to 8 users greedily. Estimates arrive on a 128-bit
AXI4-Stream, results leave on a 64-bit AXI4-Stream, and configuration is on APB. The macro holds
about 74,000 synthesized cells (92,000 after layout) and twelve SRAM macros.

![bse after routing](doc/images/bse_layout.png)

**Status: not signed off.** The layout is routed to GDS and meets setup and hold in the flow's
own timing, but the whole sign-off run is not clean yet and the gated-flop share misses its
target. Open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from commit `85357ad` unless a row says otherwise. The run that made each figure is
named. "flow" is the flow's own report on the final layout (`runs/runs.rst`, run final),
"signoff" the whole run of the sign-off command, which has not yet finished on this layout.

| target | limit | result | run |
|---|---|---|---|
| clk_core period at SS with OCV, setup | 709 ps, 25 ps uncertainty | WNS +8.7 ps, TNS 0 (extracted parasitics) | flow, run final |
| hold at FF | 8 ps uncertainty | WNS +6.4 ps in func and shift; SRAM inputs +12.9 ps | flow, run final |
| subband interval at U = 16 | 34816/LANES + 400 = 4,752 cycles | 4,372 cycles at 8 lanes | bench, test=workload |
| pick loop | 28 cycles | 27 cycles at U = 16 (assertion in the RTL) | bench |
| clk_core insertion delay at SS | 380 ps (design target 340) | 365.0 ps max, 336.1 mean | flow, scripts/clock_skew.tcl |
| clk_core skew, all sinks with SRAM clock pins | 60 ps | 46.8 ps | flow, scripts/clock_skew.tcl |
| SLVT share of cells | 35% | 11.3% | make metrics |
| flops behind clock gates | at least 90% | 89.2% (missed) | make metrics |
| starting utilization | 63% | 62.9% | make metrics |
| idle standard-cell power / full load | 15% | 12.3% (1.568 of 12.758 mW) | make power |
| quarter load / full load | 40% | 34.3% (4.375 of 12.758 mW) | make power |
| static IR drop per rail | 3% | not yet read from a finished whole run | signoff |
| router DRC violations, overflow | 0 | 0, 0 | flow |

Power is standard-cell power at TT from gate-level activity of the routed netlist with extracted
parasitics over one 0.5 ms slot of 705,000 cycles. SRAM power (8.9 mW at full load) rests on the
kit's abstract SRAM model and is an estimate. It is reported apart and not counted in the ratios.

## What is closed and what is open

Closed: specification, interface and review table (`doc/`), bit-exact reference model
(`model/`), RTL at full size with eight lanes (`rtl/`), the self-checking testbench with ten runs
(`tb/`), constraints for `func` and `shift` (`constraints/`), synthesis, floorplan, power grid,
scan insertion with eight chains, clock tree, routing, ECO stage and GDS (`flow/`, `scripts/`),
equivalence of the synthesized and routed netlists to the RTL, the four-state reset run, and the
power ratios.

Open, each with its figure in `signoff/pending`:

- the gated-flop share, 89.2% against 90%: the pclk configuration registers get no inferred gate;
- the whole sign-off run: it has not finished on this layout, so its timing, power, IR, DRC and
  mutant checks are not read yet;
- coverage and mutants, which are measured but not yet at their bars;
- the scan shift simulation through every chain ran once on the placed netlist (8 chains, 2,295
  shifts, pass) but is not yet a make target, and it has not been shown failing on a broken chain;
- RTL freeze has not been declared.

`bse` is the only level, so there is no hierarchy to time flat.

## Use

Required tools: the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator and the installed synthesis, place-and-route,
simulation and equivalence tools described in `tools/README.rst`. The build folder `build/` may
be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, synthesis, equivalence, the flow to GDS, early sign-off, layout check, crossings and the bench |
| `make bench` | lock, design and the ten bench runs in the sign-off command |
| `make synth`, `make place`, `make route`, `make layout` | the flow stage by stage |
| `make metrics`, `make power`, `make reset-x` | the project's own measurements and checks |
| `make signoff` | rebuild to GDS and run the whole sign-off |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
