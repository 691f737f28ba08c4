# Tilefish-BSE

Tilefish-BSE is a sidelobe-aware beam SINR estimator, built as a flat hard macro `bse` in ASAP7
at 1.41 GHz. For each 8-PRB subband it takes per-beam channel estimates of up to 16 candidate
users on 32 beams, accumulates their cross-correlations and per-beam powers in eight
multiply-accumulate lanes, estimates each candidate's SINR against per-beam noise floors and the
leakage of co-scheduled users, and picks up to 8 users greedily. Estimates arrive on a 128-bit
AXI4-Stream, results leave on a 64-bit AXI4-Stream, and configuration is on APB. The macro holds
about 73,600 synthesized cells (86,900 after layout and the ECOs) and twelve SRAM macros.

![bse after routing: the twelve SRAMs in green in the south band with the routing channels between them, the VDD straps on M8 and M9 over the die, the stream port registers in orange at the west and east edges](doc/images/bse_layout.png)

The picture is the routed layout of release 1.2 (`make eco2-picture`, run eco2-4). It is the same
image as release 1.1's, since release 1.2 changed nine short nets.

**Status: signed off, release 1.2.** `make signoff` on a clean clone of commit `e548c9b` rebuilt
releases 1.0 and 1.1 and the scan ECO of release 1.2 and gave SIGNOFF PASS on
`signoff/bse_eco2.toml`, in both modes at every corner, with the goals, the frozen check and the
record met, and the project's own checks all passed on the 1.2 layout (run signoff-13 in
`runs/signoff.rst`). Every flop stands on a scan chain, every stream port meets its registers
within 20 um of its pin, and `signoff/pending` is empty.

Release 1.2 is a metal-only ECO on release 1.1's final database (`flow/eco_scan.tcl`,
`flow/eco2.mk`). It puts the three reset registers that release 1.1 added on the clk_core scan
chains by rewiring scan inputs alone, and reroutes only the nine nets that changed. Its sign-off
configuration is `signoff/bse_eco2.toml`, with a frozen start at release 1.1's final DEF that keeps
cells, fill, places, clock tree, logic (the six rewired scan inputs aside), pins and outline. The
survivor checks of release 1.2 stand in `tb/` beside the locked testbench, in files of their own. Release 1.1 is an ECO on release 1.0's final
database (`flow/eco_ports.tcl`, `flow/eco1.mk`) that moves the registers of every stream port to
within 20 um of its pin, with the RTL patch `eco/rtl.patch` that adds a reset stage and its copies
at the `est_tready` and `res_tvalid` pins. The released RTL in `rtl/` and testbench `tb/bse_tb.sv`
stay as they were, and make applies the patches in `eco/` to copies under `build/eco1/src`. `make
signoff-1.1` runs release 1.1's configuration on its rebuilt layout (signoff-14) and `make
signoff-1.0` release 1.0's (signoff-8, SIGNOFF PASS). `doc/release.rst` names the three releases
and their runs.

RTL freeze: the RTL was frozen at commit `33190d7` and changed twice since, both for failing orders
of the four-state reset run (commits `bd1eb0f` and `8245cb2`). The outline is frozen at the core
and die of run reset-2 (commit `5ff3043`). The RTL, testbench and bench cases of release 1.0 are
locked, and release 1.1 changes them only through `eco/`.

## Targets and results

"signoff" is the whole run of `signoff/bse_eco2.toml` on the layout of release 1.2 (signoff-12 on
commit `1a32b99`, whose figures signoff-13 repeated in a clean clone of commit `e548c9b`), "flow"
the ECO's own report (run eco2-4 in `runs/runs.rst`), and the `make` targets the project's own
checks that `make signoff` ran on the same layout after signoff-13.

| target | limit | result | run |
|---|---|---|---|
| clk_core period at SS with OCV, setup | 709 ps, 25 ps uncertainty | WNS +16.2 ps in func, +491.7 ps in shift (flow: +10.2 ps) | signoff |
| hold at FF, func and shift | 8 ps uncertainty | WNS +8.1 ps on the new scan link into `u_writer.entries[14]` (flow: +8.7 ps) | signoff |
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
| mutants caught | 85% of all, 70% in control | 28 of 30, 19 of 20; two of the three survivors caught by own checks on the RTL | signoff, make survivor-checks |
| DRC, router violations | 0 | 0, 0 | signoff, flow |
| SLVT share of cells | 35% | 16.8% | make metrics |
| flops behind clock gates | at least 90% | 99.1% (15,824 of 15,961) | make metrics |
| starting utilization on the frozen core | 60% to 66% | 63.1% | make metrics |
| idle standard-cell power / full load | 15% | 11.8% (1.489 of 12.579 mW) | make power |
| quarter load / full load | 40% | 34.0% (4.271 of 12.579 mW) | make power |
| full scan, shift through all 8 chains | every flop on a chain | 15,961 of 15,961 flops, 2,298 shifts, pass, and the three registers of release 1.1 seen shifting | make scan-shift |
| four-state reset run | no unknown control output, gate enable or unit flag | pass in all three orders, patched RTL and 1.2 netlist | make reset-x |
| frozen database | cells, fill, places, clock tree, logic, pins, pin order and outline of release 1.1 kept | kept, the six rewired scan inputs excepted from logic; 0 cells added, removed, resized or moved, 9 nets rerouted | signoff |
| hand-off views | equal to the layout and within the port budgets | pass, `views/1.2` equal to a fresh build | make views-check, signoff rebuilt |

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

Closed: specification, interface, review table, integration notes and hand-off views of the three
releases (`doc/`, `views/`, `views/1.1/`, `views/1.2/`), bit-exact reference model (`model/`), RTL
at full size with eight lanes (`rtl/`), the self-checking testbench with eleven runs (`tb/`),
constraints for `func` and `shift` (`constraints/`), synthesis, the frozen floorplan, power grid,
scan insertion with eight chains, clock tree, routing and GDS (`flow/`, `scripts/`), the ECO of
release 1.1 with its patches (`eco/`) and port check, the scan ECO of release 1.2, equivalence of
the routed netlists to their RTL, the scan shift run, the four-state reset run with its negative
cases, the survivor checks, the power ratios, the clock report and the design metrics.

Open, with nothing listed in `signoff/pending`:

- the sign-off's mutant check still counts three survivors (the power bank's SRAM write enable, a
  fetch cursor bit and a lane gate's reset term), since its bench may see only the ports and none
  of them changes a port. `make survivor-checks` catches the first and the third with checks
  inside the design, which the sign-off's design check refuses in its bench, so they run on the
  RTL alone in the project's own simulation. The fetch cursor bit stays listed: no stated
  behaviour sees it, and an equivalence attempt on the fetch unit was undecided
  (`doc/verification.rst`, run survivors-1).
- the least hold slack, +8.1 ps at FF, is the new scan link from the writer's reset register,
  which is clocked from the ungated tree while its neighbours sit behind the writer's gate.
- `res_tready` has the least port slack, 13.4 ps at SS in the port check (26.7 ps in release
  1.0), since the ECO of release 1.1 repaired to a 15 ps margin.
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
| `make ci` | the test command: model self-test, then the bench beside synthesis, the flow to GDS, the ECOs of releases 1.1 and 1.2, early sign-off, layout and route checks, crossings and the equivalence of the routed netlist |
| `make bench` | lock, design, the eleven bench runs, coverage and mutants in the sign-off command |
| `make synth`, `make place`, `make route`, `make layout` | the flow stage by stage |
| `make metrics`, `make power`, `make reset-x`, `make scan-shift`, `make clock-check`, `make survivor-checks`, `make unit-picture` | the project's own measurements, checks and the picture by unit |
| `make views` | the hand-off views of `doc/views.rst`: GDS, LEF, netlists, SPEF, both SDCs, Liberty at SS, TT and FF, database |
| `make views-check` | the views against the layout, the floorplan, the port budgets and the RTL (`make views-check-fails` shows it failing) |
| `make integration-tables LAYOUT_RUN=name` | the pin, feed point and scan chain tables of `doc/integration.rst`, from the layout of that run |
| `make eco1` | the ECO of release 1.1 on release 1.0's final database, to its own GDS under `build/eco1/final` |
| `make port-check` | the distance from each stream port's pin to its registers on the ECO layout (`make port-check-fails` shows it failing on release 1.0's) |
| `make views-1.1` | the hand-off views of release 1.1 from the ECO layout, into `build/views_1.1` |
| `make eco2` | the scan ECO of release 1.2 on release 1.1's final database, to its own GDS under `build/eco2/final` |
| `make views-1.2` | the hand-off views of release 1.2, into `build/views_1.2` |
| `make signoff` | rebuild release 1.0 and both ECOs to GDS and the views, run the sign-off of `signoff/bse_eco2.toml` and then the project's own checks on the 1.2 layout (`make own-checks-1.2`) |
| `make signoff-1.1`, `make signoff-1.0` | the sign-off of release 1.1's or 1.0's configuration on its rebuilt layout |
| `make release` | `make signoff` with the sign-off's release bars |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. The bench, its coverage and
its mutants run beside the flow, and the flow goes on through the ECOs of releases 1.1 and 1.2 and
their route checks. The last CI run, on commit `4b60707`, passed in 1,202 s. A rehearsal of
`.ci/run` on a clean clone of commit `ad92edc`, with an empty HOME, 4 cores for the bench and two
sign-off runs sharing the machine, passed in 2,903 s with the ECO of release 1.2 and its route
check.
