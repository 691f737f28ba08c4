# Tilefish-BSE

Tilefish-BSE is a sidelobe-aware beam SINR estimator, built as a flat hard macro `bse` in ASAP7
at 1.41 GHz. For each 8-PRB subband it takes per-beam channel estimates of up to 16 candidate
users on 32 beams, accumulates their cross-correlations and per-beam powers in eight
multiply-accumulate lanes, estimates each candidate's SINR against per-beam noise floors and the
leakage of co-scheduled users, and picks up to 8 users greedily. Estimates arrive on a 128-bit
AXI4-Stream, results leave on a 64-bit AXI4-Stream, and configuration is on APB. The macro holds
about 73,600 synthesized cells (86,200 after layout) and twelve SRAM macros.

![bse after routing](doc/images/bse_layout.png)

**Status: signed off, release 1.0.** The whole run `signoff run signoff/bse.toml` gave SIGNOFF PASS
on commit `f2e6cfd` (run signoff-5 in `runs/signoff.rst`), in both modes at every corner, with both
goals of the locked limits met, and the project's own checks all pass on the same layout.
`make signoff` on a clean clone of commit `d7062fd` and the release run are recorded in
`runs/signoff.rst` and `doc/release.rst`. `signoff/pending` is empty.

RTL freeze: the RTL was frozen at commit `33190d7`. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit and its run record. There have been two
since, both for failing orders of the four-state reset run: commit `bd1eb0f` (run reset-2) and
commit `8245cb2` (run reset-3). The outline is frozen at the core and die of run reset-2
(commit `5ff3043`).

## Targets and results

Figures come from the closure-5 layout of commit `d9c5fe9`, which commits up to `d7062fd` rebuild
unchanged. "signoff" is the whole run signoff-5, "flow" the flow's own report on the final layout
(`runs/runs.rst`, run closure-5), and the `make` targets are the project's own checks on it.

| target | limit | result | run |
|---|---|---|---|
| clk_core period at SS with OCV, setup | 709 ps, 25 ps uncertainty | WNS +32.5 ps in func (flow: +24.6 ps) | signoff |
| hold at FF, func and shift | 8 ps uncertainty | WNS +7.7 ps (flow: +9.3 ps, SRAM inputs +9.5 ps) | signoff |
| subband interval at U = 16 | 34816/LANES + 400 = 4,752 cycles | 4,372 cycles at 8 lanes | signoff, bench test=workload |
| pick loop | 28 cycles | 27 cycles at U = 16 (assertion in the RTL) | signoff, bench |
| die area (locked goal) | 42,150 um^2 | 42,142 um^2 (250.1 x 168.5 um) | signoff |
| clk_core insertion delay at SS | 380 ps (design target 340) | 324.5 ps max, 303.0 mean (signoff: 282.3 mean) | flow, make clock-check |
| clk_core skew, all sinks with SRAM clock pins | 60 ps | 49.6 ps (signoff: 41.1 ps) | flow, make clock-check |
| clock gating levels | 2 | 2 on clk_core, 1 on pclk | flow, make clock-check |
| port register skew | 35.5 ps | 14.7 ps | signoff |
| static IR drop per rail | 3% | VDD 2.05%, VSS 1.97% at 124.7 mW | signoff |
| line and branch coverage | 90% | 99.8%, 99.3% | signoff |
| mutants caught | 85% of all, 70% in control | 28 of 30, 19 of 20 | signoff |
| DRC, router violations, overflow | 0 | 0, 0, 0 | signoff, flow |
| SLVT share of cells | 35% | 16.9% | make metrics |
| flops behind clock gates | at least 90% | 99.2% | make metrics |
| starting utilization on the frozen core | 60% to 66% | 63.1% | make metrics |
| idle standard-cell power / full load | 15% | 11.5% (1.444 of 12.520 mW) | make power |
| quarter load / full load | 40% | 33.7% (4.222 of 12.520 mW) | make power |
| scan shift through all 8 chains | every chain | 2,298 shifts, pass | make scan-shift |
| four-state reset run | no unknown control output, gate enable or unit flag | pass in all three orders, RTL and netlist | make reset-x |
| hand-off views | equal to the layout and within the port budgets | pass, LEF and Liberty equal to the committed ones | make views-check, signoff rebuilt |

Power in the ratios is standard-cell power at TT from gate-level activity of the routed netlist
with extracted parasitics, averaged over one 0.5 ms slot of 705,000 cycles. SRAM power (8.9 mW at
full load) rests on the kit's abstract SRAM model and is an estimate, reported apart and not
counted in the ratios. The sign-off power figure of 124.7 mW is the workload run alone at full
activity, with the SRAM powers of the specification added for the IR analysis.

`make power` also splits the full-load standard-cell power by unit (lanes 56.0%, clock tree 31.4%,
channels and SRAM access 9.6% on closure-5). It writes both tables to `build/power/power.txt` and
`build/power/power.rst`, and `make power-table` copies the second into `doc/power_table.rst` for the
integration notes. Registers keep their RTL names and are grouped by them. Clock buffers and clock
gates are found by tracing the clock nets from `clk_core` and `pclk`. Every other cell goes with
the one unit that its fan-out reaches. `make unit-picture` draws the placed cells by unit into
`doc/images/bse_units.png`. From a new layout `make power` takes 12 to 20 minutes.

## What is closed and what is open

Closed: specification, interface, review table, integration notes and hand-off views (`doc/`,
`views/`), bit-exact reference model (`model/`), RTL at full size with eight lanes (`rtl/`), the
self-checking testbench with eleven runs (`tb/`), constraints for `func` and `shift`
(`constraints/`), synthesis, the frozen floorplan, power grid, scan insertion with eight chains
reordered by clock leaf, clock tree, routing, ECO stage and GDS (`flow/`, `scripts/`), equivalence
of the routed netlist to the RTL, the whole sign-off run and the release run, the scan shift run,
the four-state reset run in three reset orders with its R3 negative case, the power ratios, the
clock report and the design metrics.

Open, with nothing listed in `signoff/pending`:

- three mutants survive the sign-off's mutant check (the power bank's SRAM write enable, a fetch
  cursor bit and a lane gate's reset term). `doc/verification.rst` gives the reason that none of
  them changes a port. The third is the fault of review finding R3, and the extended four-state
  reset run shows it (`make reset-x-r3-fails`, run reset-3), but the sign-off's check runs the
  two-state bench only, so it still counts the mutant as a survivor.
- the specification places a register next to every stream and APB port, and the placer put the
  `est_tuser`, `est_tvalid`, `est_tready` and APB registers 58 to 155 um from their pins. They meet
  their budgets with 66 ps or more (specification, section Floorplan). No placement constraint
  holds them, and no check measures the distance beyond `make unit-picture`.
- the timing views of both SRAMs are typical only, so paths that touch them are estimates, and
  the kit has no LVS deck or antenna rules, so those checks are the command's reduced forms.
- the clock tree builder moves the insertion delay by up to 20 ps between netlists that differ by
  a few hundred cells, so the 15 ps left under the 340 ps design target is no guarantee.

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

CI runs `.ci/run`, which installs what it needs and calls `make ci`. The bench, its coverage and
its mutants run beside the flow. On a clean clone of commit `faf1441`, with an empty HOME and the
machine's full PATH, `.ci/run` passed in 17 min 26 s; the last CI run before the bench moved beside
the flow took 31 min 10 s, and a rehearsal with 6 cores for the bench 28 min 48 s, while other runs
still shared the machine.
