# Tilefish-BSE

Tilefish-BSE is a sidelobe-aware beam SINR estimator, built as a flat hard macro `bse` in ASAP7
at 1.41 GHz. For each 8-PRB subband it takes per-beam channel estimates of up to 16 candidate
users on 32 beams, accumulates their cross-correlations and per-beam powers in eight
multiply-accumulate lanes, estimates each candidate's SINR against per-beam noise floors and the
leakage of co-scheduled users, and picks up to 8 users greedily. Estimates arrive on a 128-bit
AXI4-Stream, results leave on a 64-bit AXI4-Stream, and configuration is on APB. The macro holds
about 73,000 synthesized cells (92,000 after layout) and twelve SRAM macros.

![bse after routing](doc/images/bse_layout.png)

**Status: signed off.** The whole run `signoff run signoff/bse.toml` gave SIGNOFF PASS on
commit `5c3aca1` (run signoff-4 in `runs/signoff.rst`), in both modes at every corner, and the
project's own checks all pass on the same layout. `signoff/pending` is empty.

RTL freeze: the RTL was frozen at commit `33190d7`. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit and its run record. There has been one
since, commit `bd1eb0f`, for the failing orders of the four-state reset run (run reset-2 in
`runs/runs.rst`).

## Targets and results

Figures come from commit `5c3aca1` and its layout (run reset-2). "signoff" is the whole run
signoff-4, "flow" the flow's own report on the final layout (`runs/runs.rst`, run reset-2).

| target | limit | result | run |
|---|---|---|---|
| clk_core period at SS with OCV, setup | 709 ps, 25 ps uncertainty | WNS +14.2 ps in func (flow: +6.5 ps) | signoff |
| hold at FF, func and shift | 8 ps uncertainty | WNS +7.4 ps (flow: +8.6 ps, SRAM inputs +10.4 ps) | signoff |
| subband interval at U = 16 | 34816/LANES + 400 = 4,752 cycles | 4,372 cycles at 8 lanes | signoff, bench test=workload |
| pick loop | 28 cycles | 27 cycles at U = 16 (assertion in the RTL) | signoff, bench |
| clk_core insertion delay at SS | 380 ps (design target 340) | 345.9 ps max, 319.4 mean | flow, scripts/clock_skew.tcl |
| clk_core skew, all sinks with SRAM clock pins | 60 ps | 46.9 ps (signoff: 42.0 ps) | flow, scripts/clock_skew.tcl |
| clock gating levels | 2 | 2 on clk_core, 1 on pclk | flow, scripts/clock_skew.tcl |
| static IR drop per rail | 3% | VDD 2.17%, VSS 2.25% at 126.4 mW | signoff |
| line and branch coverage | 90% | 99.8%, 99.3% | signoff |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff |
| DRC, router violations, overflow | 0 | 0, 0, 0 | signoff, flow |
| SLVT share of cells | 35% | 10.8% | make metrics |
| flops behind clock gates | at least 90% | 99.2% | make metrics |
| starting utilization | 63% | 62.9% | make metrics |
| idle standard-cell power / full load | 15% | 10.7% (1.365 of 12.809 mW) | make power |
| quarter load / full load | 40% | 33.1% (4.237 of 12.809 mW) | make power |
| scan shift through all 8 chains | every chain | 2,298 shifts, pass | make scan-shift |
| four-state reset run | no unknown control output | pass in all three orders, RTL and netlist | make reset-x |

Power in the ratios is standard-cell power at TT from gate-level activity of the routed netlist
with extracted parasitics, averaged over one 0.5 ms slot of 705,000 cycles. SRAM power (8.9 mW at
full load) rests on the kit's abstract SRAM model and is an estimate, reported apart and not
counted in the ratios. The sign-off power figure of 126.4 mW is the workload run alone at full
activity, with the SRAM powers of the specification added for the IR analysis.

`make power` also splits the full-load standard-cell power by unit. It writes both tables to
`build/power/power.txt` and, for a document to pull in with `.. include::`, to
`build/power/power.rst`. Registers keep their RTL names and are grouped by them. Clock buffers and
clock gates are found by tracing the clock nets from `clk_core` and `pclk`. Every other cell goes
with the one unit that its fan-out reaches, and logic that feeds several units, such as the
repeaters of the broadcast bus, with the unit that drives it. The store's memory ports (its write
registers, read bank selects and the logic in front of the memory pins) count with the channels as
SRAM access. `build/power/units.tsv` holds the unit of every cell, and `make unit-picture` draws
the placed cells by unit into `doc/images/bse_units.png`. From a new layout `make power` takes
about 20 minutes, most of it in the three gate-level simulations.

## What is closed and what is open

Closed: specification, interface, review table and integration notes (`doc/`), bit-exact reference
model (`model/`), RTL at full size with eight lanes (`rtl/`), the self-checking testbench with
eleven runs (`tb/`), constraints for `func` and `shift` (`constraints/`), synthesis, floorplan,
power grid, scan insertion with eight chains, clock tree, routing, ECO stage and GDS (`flow/`,
`scripts/`), hand-off views (`make views`), equivalence of the synthesized and routed netlists to
the RTL, the whole sign-off run, the scan shift run, the four-state reset run in three reset orders,
the power ratios and the design metrics.

Open, with nothing listed in `signoff/pending`:

- three mutants survive (an SRAM write enable, a fetch cursor bit and a lane gate's reset term).
  `doc/verification.rst` gives the reason that none of them changes a port.
- the four-state reset run checks control outputs only. By reasoning, not by a run, the committed
  configuration can stay unknown in four-state simulation when `presetn` ends before the first
  core reset after power-up, and ERROR can hold bits that the core reported before its reset,
  as the specification states. From a two-state start the committed configuration then holds
  the reset values.
- the timing views of both SRAMs are typical only, so paths that touch them are estimates, and
  the kit has no LVS deck or antenna rules, so those checks are the command's reduced forms.

`bse` is the only level, so there is no hierarchy to time flat.

## Use

Required tools: the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator and the installed synthesis, place-and-route,
simulation and equivalence tools described in `tools/README.rst`. The build folder `build/` may
be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, then the bench beside synthesis, the flow to GDS, early sign-off, layout check, crossings and the equivalence of the routed netlist |
| `make bench` | lock, design, the eleven bench runs, coverage and mutants in the sign-off command |
| `make synth`, `make place`, `make route`, `make layout` | the flow stage by stage |
| `make metrics`, `make power`, `make reset-x`, `make scan-shift`, `make clock-check`, `make unit-picture` | the project's own measurements, checks and the picture by unit |
| `make views` | the hand-off views of `doc/views.rst`: GDS, LEF, netlists, SPEF, both SDCs, Liberty at SS, TT and FF, database |
| `make views-check` | the views against the layout, the floorplan, the port budgets and the RTL (`make views-check-fails` shows it failing) |
| `make integration-tables LAYOUT_RUN=name` | the pin, feed point and scan chain tables of `doc/integration.rst`, from the layout of that run |
| `make signoff` | rebuild to GDS and the views, run the whole sign-off and then the project's own checks |
| `make release` | the same with the sign-off's release bars |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
