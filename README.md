# Tilefish-BSE

Tilefish-BSE is a sidelobe-aware beam SINR estimator, built as a flat hard macro `bse` in ASAP7.
For each 8-PRB subband it takes per-beam channel estimates of up to 16 candidate users on 32
beams, accumulates their cross-correlations and per-beam powers in eight multiply-accumulate
lanes, estimates each candidate's SINR against per-beam noise floors and the leakage of
co-scheduled users, and picks up to 8 users greedily. Estimates arrive on a 128-bit AXI4-Stream,
results leave on a 64-bit AXI4-Stream, and configuration is on APB. The macro holds about 87,000
cells after layout and twelve SRAM macros.

Two parts share one RTL, one outline and one set of pins: release 1.4 at 1.41 GHz (709 ps) and
release 1.5 at 1.5 GHz (667 ps), the hand-offs of the two grades. Releases 1.2 and 1.3, the earlier
parts of each grade, stay buildable.

<img src="doc/images/bse_layout_1.4.png" width="560" alt="bse after routing, release 1.4: the twelve SRAMs in green in the south band with the routing channels between them, the VDD straps on M8 and M9 over the die, and the stream port registers in orange at the west and east edges">

The picture is the routed layout of release 1.4 (`make picture-1.4`, run lp-2).

## Status

**Releases 1.4 (1.41 GHz) and 1.5 (1.5 GHz) are signed off.** `make signoff` on a clean clone of
commit `5336ebb`, with an empty HOME, rebuilt every release in 21 minutes and gave SIGNOFF PASS on
`signoff/bse_low_power.toml` and `signoff/bse_1500_low_power.toml` (29 checks each, record 21 of
21), and the own checks passed on both layouts, in 2 hours 19 minutes (run signoff-21). `signoff/pending`
is empty. `doc/release.rst` gives the release history and what stays open in each release,
`runs/runs.rst` and `runs/signoff.rst` the runs, and `tools/README.rst` the tools that run each
step.

Release 1.5 draws 11.036 mW of full-load standard-cell power at 667 ps, 19.9% under release 1.3's
13.771 mW, and release 1.4 10.618 mW at 709 ps, 15.6% under release 1.2's 12.579 mW. The abstracts
of both equal release 1.2's byte for byte. Release 1.3 was signed off in signoff-16 and signoff-18
and keeps its own target, `make signoff-1500`.

## Targets and results

Figures are from the sign-off command (`signoff`), the flow's own reports (`flow`) or the
project's own checks (`make` targets), each on the layout of its release. Release 1.4's come from
signoff-17 on run lp-2, the flow report of lp-2 and the own checks beside signoff-17. Release
1.5's come from signoff-20 on run gp-2, the flow report of gp-2 and the own checks beside
signoff-20. Commit `5336ebb` builds both layouts.

| target | limit | release 1.4, 709 ps | release 1.5, 667 ps |
|---|---|---|---|
| full-load standard-cell power | 1.4: 11.32 mW at 709 ps; 1.5: 12.39 mW at 667 ps | 10.618 mW (make power) | 11.036 mW (make power) |
| setup at SS with 5% OCV, 25 ps uncertainty, func | 0 ps | +28.4 ps (signoff) | +21.2 ps (signoff) |
| hold at FF, 8 ps uncertainty, func and shift | 0 ps | +11.7 ps, a scan input; +14.5 ps at the SRAM inputs (signoff) | +8.6 ps, a power SRAM's write data (signoff) |
| subband interval at U = 16, 8 lanes | 4,752 cycles | 4,372 (signoff bench) | 4,372 (signoff bench) |
| clk_core insertion at SS | 380 ps | 335.2 ps max (make clock-check) | 331.2 ps max (make clock-check) |
| clk_core skew, all sinks with SRAM clock pins | 60 ps | 52.1 ps (make clock-check) | 51.3 ps (make clock-check) |
| clock gating levels | 2 | 2 (make clock-check) | 2 (make clock-check) |
| port register skew | 5% of the period | 19.9 of 35.5 ps (signoff) | 14.3 of 33.4 ps (signoff) |
| stream port to its registers | 20 um | 9.4 um (make port-check) | 9.7 um (make port-check) |
| static IR drop per rail | 3% | VDD 1.85%, VSS 1.97% (signoff) | VDD 1.96%, VSS 2.19% (signoff) |
| SLVT share of cells | 35% | 18.0% (make metrics) | 24.2% (make metrics) |
| flops behind clock gates | 90% | 99.1% (make metrics) | 99.1% (make metrics) |
| starting utilization | 60% to 66% | 61.9% (make metrics) | 62.2% (make metrics) |
| idle standard-cell power / full load | 15%, and at most the earlier part's (1.2: 1.489 mW, 1.3: 1.699 mW) | 9.4%, 0.996 mW (make power) | 10.4%, 1.150 mW (make power) |
| quarter load / full load | 40%, and at most the earlier part's (1.2: 4.271 mW, 1.3: 4.709 mW) | 32.1%, 3.409 mW (make power) | 32.7%, 3.610 mW (make power) |
| full scan, 8 chains | every flop | 15,961 of 15,961 (make scan-shift) | 15,961 of 15,961 (make scan-shift) |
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
| `make ci` | the test command: model self-test, the bench beside the flow of releases 1.0 to 1.2, 1.4 and 1.5 to routing with route checks, early sign-off, crossings and equivalence |
| `make low-power`, `make grade-power` | release 1.4 in `build/low_power` or release 1.5 in `build/grade_power` from synthesis to GDS (`-place`, `-cts`, `-grt` and so on stop earlier) |
| `make grade-1500` | release 1.3 from synthesis to GDS in `build/1500` |
| `make layout`, `make eco1`, `make eco2` | releases 1.0, 1.1 and 1.2 to GDS |
| `make views-1.4`, `make views-1.5`, `make views-1500`, `make views-1.2` | the hand-off views of a release (`doc/views.rst`) |
| `make own-checks-1.4`, `make own-checks-1.5`, `make own-checks-1500` | the project's own checks on a release's layout |
| `make power-1.4`, `make power-1.5` | power with its breakdown by cause beside the earlier part, also at an earlier stage (`LOW_POWER_STAGE=cts`, `GRADE_POWER_STAGE=cts`) |
| `make signoff` | rebuild every release, run the sign-off of `signoff/bse_low_power.toml` and `signoff/bse_1500_low_power.toml` side by side, then the own checks on both layouts |
| `make signoff-1.4`, `make signoff-1.5`, `make signoff-1500`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | one configuration on its rebuilt layout |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. It builds releases 1.0 to 1.2
in one chain and the two current parts, 1.4 and 1.5, in another, beside the bench. Release 1.3 is
left to `make signoff`. The last real CI run, on the landing of release 1.4, built 1.0 to 1.4 and
passed in 1,049 s.
