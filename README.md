# Tilefish-BSE

Tilefish-BSE is a sidelobe-aware beam SINR estimator, built as a flat hard macro `bse` in ASAP7
at 1.41 GHz. For each 8-PRB subband it takes per-beam channel estimates of up to 16 candidate
users on 32 beams, accumulates their cross-correlations and per-beam powers in eight
multiply-accumulate lanes, estimates each candidate's SINR against per-beam noise floors and the
leakage of co-scheduled users, and picks up to 8 users greedily. Estimates arrive on a 128-bit
AXI4-Stream, results leave on a 64-bit AXI4-Stream, and configuration is on APB. The macro holds
about 73,600 synthesized cells (86,900 after layout and the ECO) and twelve SRAM macros.

![bse after routing: the twelve SRAMs in green in the south band with the routing channels between them, the VDD straps on M8 and M9 over the die, the stream port registers in orange at the west and east edges](doc/images/bse_layout.png)

The picture is the routed layout of release 1.1 (`make eco1`, run eco1-5).

**Status: signed off, release 1.1.** `make signoff` on a clean clone of commit `b3e0e8d`
rebuilt release 1.0 and its ECO and gave SIGNOFF PASS on `signoff/bse_eco1.toml`, in both modes at
every corner, with the goals, the frozen check and the record met, and the project's own checks
all passed on the ECO layout (run signoff-11 in `runs/signoff.rst`). Every stream port meets its
registers within 20 um of its pin. `signoff/pending` is empty.

Release 1.1 is an ECO on release 1.0's final database (`flow/eco_ports.tcl`, `flow/eco1.mk`). It
moves the registers of every stream port to within 20 um of its pin, and with the RTL patch
`eco/rtl.patch` the core reset acts one register stage after its synchronizer, so that copies of
that stage at the `est_tready` and `res_tvalid` pins can drive their masks. The released RTL and
testbench in `rtl/` and `tb/` stay as they were, and make applies the patches in `eco/` to copies
under `build/eco1/src`. Its sign-off configuration is `signoff/bse_eco1.toml`, with a frozen
start at release 1.0's final database. Release 1.0 rebuilds from the same commit with `make
layout`, and `make signoff-1.0` runs its own configuration `signoff/bse.toml` on it (signoff-8,
SIGNOFF PASS). `doc/release.rst` names both releases and their runs.

RTL freeze: the RTL was frozen at commit `33190d7` and changed twice since, both for failing orders
of the four-state reset run (commits `bd1eb0f` and `8245cb2`). The outline is frozen at the core
and die of run reset-2 (commit `5ff3043`). The RTL, testbench and bench cases of release 1.0 are
locked, and release 1.1 changes them only through `eco/`.

## Targets and results

"signoff" is the whole run of `signoff/bse_eco1.toml` on the ECO layout (signoff-11 in a clean
clone of commit `b3e0e8d`, whose figures equal those of signoff-9 and signoff-10 on commit
`6c244e7`), "flow" the ECO's own report (run eco1-5 in `runs/runs.rst`), and the `make` targets
the project's own checks that `make signoff` ran on the same layout after signoff-11.

| target | limit | result | run |
|---|---|---|---|
| clk_core period at SS with OCV, setup | 709 ps, 25 ps uncertainty | WNS +16.2 ps in func (flow: +10.4 ps) | signoff |
| hold at FF, func and shift | 8 ps uncertainty | WNS +9.1 ps (flow: +10.1 ps) | signoff |
| subband interval at U = 16 | 34816/LANES + 400 = 4,752 cycles | 4,372 cycles at 8 lanes | signoff, bench test=workload |
| pick loop | 28 cycles | 27 cycles at U = 16 (assertion in the RTL) | signoff, bench |
| die area (locked goal) | 42,150 um^2 | 42,142 um^2 (250.1 x 168.5 um) | signoff |
| clk_core insertion delay at SS | 380 ps (design target 340) | 324.5 ps max, 303.5 mean (signoff: 282.6 mean) | flow, make clock-check |
| clk_core skew, all sinks with SRAM clock pins | 60 ps | 52.0 ps (signoff: 46.8 ps) | flow, make clock-check |
| clock gating levels | 2 | 2 on clk_core, 1 on pclk | make clock-check |
| port register skew | 35.5 ps | 25.0 ps | signoff |
| stream port to its register | 20 um (specification, section Clock tree and timing) | 19.6 um farthest (`res_tready`), 0 of 214 ports over | make port-check |
| static IR drop per rail | 3% | VDD 2.05%, VSS 1.97% at 124.9 mW | signoff |
| line and branch coverage | 90% | 99.8%, 99.3% | signoff |
| mutants caught | 85% of all, 70% in control | 28 of 30, 19 of 20 | signoff |
| DRC, router violations | 0 | 0, 0 | signoff, flow |
| SLVT share of cells | 35% | 16.8% | make metrics |
| flops behind clock gates | at least 90% | 99.1% | make metrics |
| starting utilization on the frozen core | 60% to 66% | 63.1% | make metrics |
| idle standard-cell power / full load | 15% | 11.8% (1.489 of 12.579 mW) | make power |
| quarter load / full load | 40% | 34.0% (4.271 of 12.579 mW) | make power |
| scan shift through all 8 chains | every chain | 2,298 shifts, pass | make scan-shift |
| four-state reset run | no unknown control output, gate enable or unit flag | pass in all three orders, patched RTL and ECO netlist | make reset-x |
| frozen database | pins, ports, pin order and outline kept | kept; 714 cells added, 171 resized, 163 moved, 1,744 nets rerouted | signoff |
| hand-off views | equal to the layout and within the port budgets | pass, `views/1.1` equal to a fresh build | make views-check, signoff rebuilt |

Power in the ratios is standard-cell power at TT from gate-level activity of the routed netlist
with extracted parasitics, averaged over one 0.5 ms slot of 705,000 cycles. SRAM power (8.9 mW at
full load) rests on the kit's abstract SRAM model and is an estimate, reported apart and not
counted in the ratios. The sign-off power figure of 124.9 mW is the workload run alone at full
activity, with the SRAM powers of the specification added for the IR analysis.

`make power` also splits the full-load standard-cell power by unit (lanes 55.8%, clock tree 31.6%,
channels and SRAM access 9.5% on the ECO layout), and `make power-table` copies its tables into
`doc/power_table.rst`. Registers keep their RTL names and are grouped by them, clock buffers and
gates are found by tracing the clock nets, and every other cell goes with the one unit that its
fan-out reaches. `make unit-picture` draws the placed cells by unit into `doc/images/bse_units.png`.

## What is closed and what is open

Closed: specification, interface, review table, integration notes and hand-off views of both
releases (`doc/`, `views/`, `views/1.1/`), bit-exact reference model (`model/`), RTL at full size
with eight lanes (`rtl/`), the self-checking testbench with eleven runs (`tb/`), constraints for
`func` and `shift` (`constraints/`), synthesis, the frozen floorplan, power grid, scan insertion
with eight chains, clock tree, routing and GDS (`flow/`, `scripts/`), the ECO of release 1.1 with
its patches (`eco/`) and port check, equivalence of both routed netlists to their RTL, the scan
shift run, the four-state reset run with its negative cases, the power ratios, the clock report and
the design metrics.

Open, with nothing listed in `signoff/pending`:

- three mutants survive the sign-off's mutant check (the power bank's SRAM write enable, a fetch
  cursor bit and a lane gate's reset term). `doc/verification.rst` gives the reason that none of
  them changes a port. The third is the fault of review finding R3, which the extended four-state
  reset run shows (`make reset-x-r3-fails`), but the sign-off's check runs the two-state bench
  only, so it still counts the mutant as a survivor.
- the three reset registers that release 1.1 adds (`rst_stage_q` and its copies at the two ports)
  are scan flip-flops outside the eight chains, with the scan input tied to the data input.
- `res_tready` has the least port slack of release 1.1, 13.6 ps at SS in the port check (26.7 ps
  in release 1.0), since the ECO repaired to a 15 ps margin.
- the APB registers stand up to 177 um from their pins. The specification's distance rule covers
  the stream ports only, since the APB paths keep more than 4 ns of slack against their 4.5 ns
  budgets (specification, section Clock tree and timing, and the design review).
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
| `make ci` | the test command: model self-test, then the bench beside synthesis, the flow to GDS, the ECO of release 1.1, early sign-off, layout and route checks, crossings and the equivalence of the routed netlist |
| `make bench` | lock, design, the eleven bench runs, coverage and mutants in the sign-off command |
| `make synth`, `make place`, `make route`, `make layout` | the flow stage by stage |
| `make metrics`, `make power`, `make reset-x`, `make scan-shift`, `make clock-check`, `make unit-picture` | the project's own measurements, checks and the picture by unit |
| `make views` | the hand-off views of `doc/views.rst`: GDS, LEF, netlists, SPEF, both SDCs, Liberty at SS, TT and FF, database |
| `make views-check` | the views against the layout, the floorplan, the port budgets and the RTL (`make views-check-fails` shows it failing) |
| `make integration-tables LAYOUT_RUN=name` | the pin, feed point and scan chain tables of `doc/integration.rst`, from the layout of that run |
| `make eco1` | the ECO of release 1.1 on release 1.0's final database, to its own GDS under `build/eco1/final` |
| `make port-check` | the distance from each stream port's pin to its registers on the ECO layout (`make port-check-fails` shows it failing on release 1.0's) |
| `make views-1.1` | the hand-off views of release 1.1 from the ECO layout, into `build/views_1.1` |
| `make signoff` | rebuild release 1.0 and the ECO to GDS and the views, run the sign-off of `signoff/bse_eco1.toml` and then the project's own checks on the ECO layout (`make own-checks-1.1`) |
| `make signoff-1.0` | the sign-off of release 1.0's configuration on the rebuilt 1.0 layout |
| `make release` | `make signoff` with the sign-off's release bars |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. The bench, its coverage and
its mutants run beside the flow, and the flow goes on through the ECO of release 1.1 and its
route check. The last CI run, on commit `6c244e7`, passed in 879 s. A rehearsal of `.ci/run` on a
clean clone of the same commit, with 4 cores for the bench and a sign-off run sharing the machine,
passed in 45 min 22 s, and its flow, ECO included, ended after about 15 minutes.
