# Tilefish-BSE

Tilefish-BSE is a sidelobe-aware beam SINR estimator, built as a flat hard macro `bse` in ASAP7.
For each 8-PRB subband it takes per-beam channel estimates of up to 16 candidate users on 32
beams, accumulates their cross-correlations and per-beam powers in eight multiply-accumulate
lanes, estimates each candidate's SINR against per-beam noise floors and the leakage of
co-scheduled users, and picks up to 8 users greedily. Estimates arrive on a 128-bit AXI4-Stream,
results leave on a 64-bit AXI4-Stream, and configuration is on APB. The macro holds about 87,000
cells after layout and twelve SRAM macros.

Two parts share one RTL, one outline and one set of pins: release 1.6 at 1.41 GHz (709 ps) and
release 1.7 at 1.5 GHz (667 ps), the hand-offs of the two grades. Both carry the RTL patch that
sets each framing error in ERROR from the beat that reveals it (`eco/error_events.patch`).

<img src="doc/images/bse_layout_1.6.png" width="560" alt="bse after routing, release 1.6: the twelve SRAMs in green in the south band with the routing channels between them, the VDD straps on M8 and M9 over the die, and the stream port registers in orange at the west and east edges">

The picture is the routed layout of release 1.6 (`make picture-1.6`, run lp-4).

## Status

**Releases 1.6 (1.41 GHz) and 1.7 (1.5 GHz) are signed off.** `make signoff` on a clean clone of
commit `9f3edf6`, with an empty HOME, rebuilt release 1.0 and both parts and gave SIGNOFF PASS on
`signoff/bse_low_power.toml` and `signoff/bse_1500_low_power.toml` (29 checks each, record 21 of
21), and the own checks passed on both layouts, in 2 hours 34 minutes (run signoff-24).
`signoff/pending` is empty.

Release 1.6 draws 10.607 mW of full-load standard-cell power at 709 ps, and release 1.7 11.198 mW
at 667 ps. Against releases 1.4 and 1.5, which they replace, that is 0.1% less and 1.5% more, the
latter in release 1.7's clock tree. The abstracts of both equal release 1.2's byte for byte.
Still open, and listed in `doc/release.rst`: release 1.7's mean clock arrival at the registers
lies 19.6 ps later than release 1.5's, the error timing test measures at one pclk phase, the SRAMs
have typical-only timing views and abstract layouts, the kit has no LVS deck or antenna rules,
and no capture mode is constrained.

## Targets and results

Figures are from the sign-off command (`signoff`), the flow's own reports (`flow`) or the
project's own checks (`make` targets), each on the layout of its release. Release 1.6's come from
signoff-22 on run lp-4, the flow report of lp-4 and the own checks of signoff-24. Release 1.7's
come from signoff-23 on run gp-4, the flow report of gp-4 and the own checks of signoff-24.
Commit `9f3edf6` builds both layouts.

| target | limit | release 1.6, 709 ps | release 1.7, 667 ps |
|---|---|---|---|
| full-load standard-cell power | 1.41 GHz: 11.32 mW at 709 ps; 1.5 GHz: 12.39 mW at 667 ps | 10.607 mW (make power) | 11.198 mW (make power) |
| setup at SS with 5% OCV, 25 ps uncertainty, func | 0 ps | +35.9 ps (signoff) | +31.6 ps (signoff) |
| hold at FF, 8 ps uncertainty, func and shift | 0 ps | +10.7 ps, a power SRAM's write data (signoff) | +11.2 ps, a correlation SRAM's write data (signoff) |
| subband interval at U = 16, 8 lanes | 4,752 cycles | 4,372 (signoff bench) | 4,372 (signoff bench) |
| ERROR set from the revealing beat | 16 pclk cycles | at most 4.6 (signoff bench, `+test=error_timing`) | at most 4.4 (signoff bench, `+test=error_timing`) |
| clk_core insertion at SS | 380 ps | 331.0 ps max (make clock-check) | 345.0 ps max (make clock-check) |
| clk_core skew, all sinks with SRAM clock pins | 60 ps | 44.2 ps (make clock-check) | 43.7 ps (make clock-check) |
| clock gating levels | 2 | 2 (make clock-check) | 2 (make clock-check) |
| port register skew | 5% of the period | 18.8 of 35.5 ps (signoff) | 15.9 of 33.4 ps (signoff) |
| stream port to its registers | 20 um | 9.7 um (make port-check) | 9.7 um (make port-check) |
| static IR drop per rail | 3% | VDD 1.81%, VSS 1.96% (signoff) | VDD 2.05%, VSS 2.39% (signoff) |
| SLVT share of cells | 35% | 14.4% (make metrics) | 23.0% (make metrics) |
| flops behind clock gates | 90% | 99.0% (make metrics) | 99.0% (make metrics) |
| starting utilization | 60% to 66% | 62.3% (make metrics) | 62.4% (make metrics) |
| idle standard-cell power / full load | 15%, and at most the earlier part's (1.2: 1.489 mW, 1.3: 1.699 mW) | 9.4%, 1.000 mW (make power) | 11.5%, 1.290 mW (make power) |
| quarter load / full load | 40%, and at most the earlier part's (1.2: 4.271 mW, 1.3: 4.709 mW) | 32.2%, 3.411 mW (make power) | 33.5%, 3.755 mW (make power) |
| full scan, 8 chains | every flop | 15,993 of 15,993 (make scan-shift) | 15,993 of 15,993 (make scan-shift) |
| four-state reset | no unknown control output | pass, all three orders (make reset-x) | pass, all three orders (make reset-x) |
| line and branch coverage | 90% | 99.8%, 99.3% (signoff) | 99.8%, 99.3% (signoff) |
| mutants caught | 85%, 70% in control | 28 of 30, 19 of 20 (signoff) | 28 of 30, 19 of 20 (signoff) |
| DRC, router violations | 0 | 0, 0 (signoff, flow) | 0, 0 (signoff, flow) |
| outline and pins | release 1.2's | equal to release 1.2's abstract (make views-check) | equal to release 1.2's abstract (make views-check) |

Power is standard-cell power at TT from gate-level activity of the routed netlist with extracted
parasitics, over one 0.5 ms slot (705,000 cycles at 709 ps, 749,625 at 667 ps). SRAM power rests
on the kit's abstract models and is an estimate, kept out of the ratios.

## Build and sign-off

Required tools: the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, ImageMagick for the small picture, and the
synthesis, place-and-route, simulation and equivalence tools of `tools/README.rst`. `build/` may
be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the error timing test's negative case, the bench with coverage and mutants on the patched RTL, and releases 1.6 and 1.7 to routing with place, route and layout checks, early sign-off, crossings and equivalence |
| `make low-power`, `make grade-power` | release 1.6 in `build/low_power` or release 1.7 in `build/grade_power` from synthesis to GDS (`-place`, `-cts`, `-grt` and so on stop earlier) |
| `make views-1.6`, `make views-1.7` | the hand-off views of a part (`doc/views.rst`) |
| `make own-checks-1.6`, `make own-checks-1.7` | the project's own checks on a part's layout |
| `make power-1.6`, `make power-1.7` | power with its breakdown by cause beside an earlier part, also at an earlier stage (`LOW_POWER_STAGE=cts`, `GRADE_POWER_STAGE=cts`) |
| `make signoff` | rebuild release 1.0 and both parts, run the sign-off of `signoff/bse_low_power.toml` and `signoff/bse_1500_low_power.toml` side by side, then the own checks on both layouts |
| `make signoff-1.6`, `make signoff-1.7` | one configuration on its rebuilt layout |
| `make layout`, `make eco1`, `make eco2`, `make grade-1500` | releases 1.0 to 1.3, with `signoff-1.0` to `signoff-1.2` and `signoff-1500` |

Releases 1.4 and 1.5, the parts before 1.6 and 1.7, build and sign off from commit `a088482`,
where `make low-power` and `make grade-power` still build them. The ECO scripts of releases 1.1 and
1.2 and the flow of release 1.3 stay in the tree outside `make signoff` and CI, and were last run
by `make signoff` at commit `5336ebb` (signoff-21). `doc/release.rst` gives the release history
and what stays open in each release, `runs/runs.rst` and `runs/signoff.rst` the runs, and
`tools/README.rst` the tools that run each step.

CI runs `.ci/run`, which installs what it needs and calls `make ci`. It builds releases 1.6 and
1.7 in two chains beside the bench. A rehearsal of `.ci/run` in a clean clone of commit `9f3edf6` passed in
1,168 s, while the own checks of signoff-24 ran beside it.
