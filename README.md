# Crosby-ROS

Crosby-ROS is the range-overlay separator of a dual-polarization weather
radar processor. It compresses each 512-sample receive window against the
up- and down-chirp replicas and separates the first-trip echo from the
second-trip echo by iterative cancellation. The block `ros` is built flat on
IHP SG13G2 at 120 MHz with eight SRAM macros, using only the yield-approved
cell list.

![layout](runs/layout.png)

## Release 1.0

Release 1.0 is commit 43f8b32 for everything that the build reads (RTL
frozen at commit 2dea5a1). One `make signoff` run from a clean clone of
that commit, with an empty build folder and 8 threads, gave **SIGNOFF
PASS** and passed every own check of the project (run record R08). The
release 1.0 figures were taken from that run. `signoff/pending` is empty.
The release note is in `doc/release.rst`.

Release 1.1 left the release files as they were, except the Makefile,
which now includes `eco/gain.mk` and runs the gain variant's function in
CI, and the read-back of the views, which now picks the database of the
views' own folder from a report that reads two. A clean clone rebuilt the
release 1.0 database byte for byte (run record R12), and `make signoff`
of release 1.0 ran again at the release 1.1 commit on that database (run
record R13).

## Release 1.1

Release 1.1 adds a per-pulse profile gain (specification, section 2.7):
control bits 6:4 carry a gain exponent P, the last P stages of the pulse's
last inverse transform are left unscaled, and the result header gives P
in bits 30:28. In the bench's gain case, single chirp echoes of 0.8 to
1.0 of full scale compress at P = 6 to peaks of 19,454 to 22,312 LSB
(largest of I and Q), against about 1/78 of full scale for a full-scale
echo in release 1.0. With P = 0 every result beat equals release 1.0's. A source must send 0 in control bits 6:4 unless it wants
the gain, since release 1.0 ignored them.

It was made as a functional ECO on the signed release 1.0 database, the
way a late change reaches a hardened block. The released RTL,
constraints and flow scripts are unchanged; the ECO is the RTL and bench
patches in `eco/`, which make applies to a copy in `build/gain/src`, and
a scripted stage on the signed database that copies the changed register
cones found from the difference of the two synthesized netlists. Its
sign-off configuration is `signoff/ros_gain.toml` (level ros, variant
gain), with the same locked limits and a frozen table whose start is the
signed release 1.0 database. The run record is R12 and the release note
is in `doc/release.rst`, section 5.

![release 1.1 layout, new cells highlighted](runs/gain.png)

## Targets and results

Every figure below comes from the release run R08 (commit 43f8b32) unless
its row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core, setup at slow corner, 5% OCV, 3% uncertainty | 8.333 ns, slack >= 0 | +0.311 ns (func), +16.67 ns (shift) | R08 |
| clk_ddc | 16.667 ns | included in the line above | R08 |
| Hold, 50 ps uncertainty, slow, typical and fast | slack >= 0 | +0.050 ns (fast), +0.069 ns (slow) | R08 |
| Port budgets (west 7.5 ns, east 65%, test 40%) | as specified | sdc and constrained checks pass in both modes | R08 |
| Pulse time, two iterations | <= 17,500 cycles | 16,447 cycles | R08 bench `test=workload` |
| Butterfly read-to-write-back latency | <= 6 cycles | 6 cycles | R08 `make check-latency` |
| Size (logic cells, buffers and ties aside) | planned 32,000, switch point 48,000 | 42,470 | R08 size |
| Off-list instances | 0 in every netlist | 0 in each of the 11 netlists and databases from synthesis to final | R08 `make check-offlist-all` |
| Outline | 1.5:1, 52% starting utilization, die at most 3,464,000 um2 | 2,279.52 x 1,519.56 um = 3,463,867 um2, 52.0% at floorplan, 55.3% final | R08 goals and floorplan log |
| Routing layers | signals Metal1 to Metal5, no TopMetal2 | signals on Metal2 to Metal5, 0 TopMetal2 shapes | R08 routing, `make check-layers` |
| Static IR drop | <= 3% per rail | 0.13% (1.6 mV), chip feed points assumed | R08 ir |
| DRC and LVS (kit decks, no waiver) | clean | 0 markers, LVS pass | R08 |
| Clock slew at typical | <= 150 ps | 111 ps | R08 clocks |
| Coverage | 90% lines and branches | 98.9% and 98.7% | R08 |
| Mutants | 85% all, 70% control | 93% (28 of 30), 90% (18 of 20) | R08 |
| Power, workload | none | 73.3 mW | R08 |

The instance and off-list counts of each netlist and database of the run
are listed below (`make check-offlist-all`).

| Netlist or database | Instances | Off-list |
|---|---|---|
| `1_2_yosys.v` (synthesis) | 87,867 | 0 |
| `2_1_floorplan.odb` (floorplan after the scan swap) | 48,056 | 0 |
| `3_place.odb` (placement) | 54,961 | 0 |
| `4_cts.odb` (clock tree) | 56,598 | 0 |
| `5_1_grt.odb` (global route) | 57,060 | 0 |
| `5_2_route.odb` (detailed route) | 175,980 | 0 |
| `5_3_fillcell.odb` (routed repair round and fill) | 175,985 | 0 |
| `5_route.odb` (route) | 175,985 | 0 |
| `6_1_fill.odb` (fill) | 175,985 | 0 |
| `6_final.odb` (final) | 175,985 | 0 |
| `6_final.v` (final netlist) | 57,012 | 0 |

### Release 1.1 beside release 1.0

The release 1.1 column comes from the clean-clone run R12 (commit
61762a0, views at 1193cda; later commits add only documents, run records
and pictures), the release 1.0 column from R08 (commit 43f8b32). Both
measure with the same locked limits.

| Target | Specification | Release 1.0 (R08) | Release 1.1 (R12) |
|---|---|---|---|
| Setup, func, slow corner | slack >= 0 | +0.311 ns | +0.311 ns |
| Setup, func, typical and fast | slack >= 0 | +1.238 ns, +1.769 ns | +1.239 ns, +1.769 ns |
| Setup, shift, slow corner | slack >= 0 | +16.67 ns | +16.67 ns |
| Hold, func, slow, typical and fast | slack >= 0 | +0.069, +0.065, +0.050 ns | +0.066, +0.063, +0.049 ns |
| Pulse time, two iterations | <= 17,500 cycles | 16,447 | 16,447 |
| Butterfly read-to-write-back latency | <= 6 cycles | 6 | 6 (`make gain-checks`) |
| Logic cells (buffers and ties aside) | planned 32,000 | 42,470 | 42,495 |
| Flip-flops | none | 4,485 | 4,500 |
| Off-list instances | 0 | 0 in 11 files | 0 in the 5 files that the ECO writes |
| Die | at most 3,464,000 um2 | 3,463,867 um2 | unchanged (frozen outline) |
| Utilization, cells and macros | none | 55.28% | 55.33% |
| Static IR drop | <= 3% | 0.13% | 0.13% |
| DRC and LVS | clean | 0, pass | 0, pass |
| Clock slew at typical | <= 150 ps | 111 ps | 111 ps |
| Coverage, lines and branches | 90% | 98.9%, 98.7% | 99.2%, 98.9% |
| Mutants, all and control | 85%, 70% | 28 of 30, 18 of 20 | 30 of 30, 17 of 20 |
| Power, workload | none | 73.3 mW | 73.4 mW |
| ECO: cells moved | 0 | - | 0 |
| ECO: cells added | at most 400 | - | 98 (16 removed, 0 resized, 313 nets rerouted) |
| Scan chains | 8 | 306, 595 x 6, 596 | 306, 598, 601, 595, 595, 598, 595, 599 |

## Status

- Signed off: the whole `signoff` run of R08 on
  `build/flow/results/ihp-sg13g2/ros/signed` (the routed database itself,
  since the ECO stage found nothing to repair) passes every check.
- The project's own checks of R08 pass: off-list cells in every netlist,
  layers and TopMetal2, scan flush through all 8 chains, the four-state
  reset run, the butterfly latency, the ECO measurement (no round was
  needed) and the read-back of the hand-off views (R09).
- The SDC sets no slew limit on clock paths, so no clock-tree slew script
  is needed; sign-off's clock slew check stands.
- The block is flat, so flat timing across a hierarchy does not apply.

- Release 1.1 signed off: the whole `signoff` run of the gain variant in
  R12 on `build/flow/results/ihp-sg13g2/ros/gain` passes every check
  (SIGNOFF PASS, 29 passed; lock, rebuilt, levels, faults and record not
  applicable in a clone), with the frozen table and the goals
  cells_moved = 0 and cells_added <= 400. The project's own checks pass
  on the ECO's results: off-list in the 5 netlists and databases that it
  writes, layers, scan flush with the new chain file, four-state and
  latency on the patched RTL, and the read-back of its views.
- Release 1.0 still signs off at the release 1.1 commit (R13).

Open items and known gaps, none of them a sign-off miss:

- The IR-drop figure rests on assumed chip feed points (TopMetal2 straps at
  151.2 um for each net). The integration notes give the drop for coarser
  feeds (run record R10).
- The density rules of the kit's DRC were not run. The block carries no
  metal fill, which the chip adds.
- The SRAM macros are black boxes in DRC and LVS.
- Decoupling is limited to the decap cells of the fill, which takes
  every gap of four sites or more (74,474 `sg13g2_decap_8` and 12,066
  `sg13g2_decap_4`, about 2.86 nF at 1.2 V by the capacitance simulated
  in run record R06). Decap cells inserted after routing were held to
  break rule M1.b, but run record R06 found no such marker on this block,
  and the R08 layout with them passes DRC.
- The 13 first stages of the synchronizers are not scanned.
- The fixed scaling schedule of release 1.0 leaves compressed peaks of
  about 1/78 of the echo amplitude. Release 1.1 adds the profile gain for
  this; its rounding noise and other weaknesses are in the release note,
  section 5.3.
- 713 of 15,826 RTL compare points rest on random simulation rather than
  proof (multipliers).
- The stand-alone SDC views keep each port delay against a reference
  register pin rather than as a bare number (integration notes, section 8).

### Surviving mutants

Four mutants survive the mutant check. None can be seen by a test at the
ports, and the testbench does not reach inside the design.

| Mutant | Why no test sees it | Meaning for the logic |
|---|---|---|
| 18 (all), `rtl/ros_sequencer.sv:331`, `state == STATE_FLUSH` stuck at 0 in the saturation flag | Only a clip in the last five butterflies of stage 8 of the last inverse pass reaches the flag during flush. The scaled transforms keep those outputs below 0.64 of full scale for every legal input; a scratch run of the model with full-scale tones, codes and replicas at N = 3, not kept, gave at most 108 LSB there. | The term is redundant: header bit 43 is the same for every legal input. |
| 31 (all), `rtl/ros_sequencer.sv:659`, `pipe_valid[4]` inverted in the cancel item count | It only widens two clock-gate enables by cycles in which no valid item is clocked. The gating window is left free by the specification. With `test_mode` at 1 (every gate open) the workload, backpressure, errors and full-scale runs gave the same results in a scratch run. | Only power is affected. |
| 90 (control), `rtl/ros_sram_trip.sv:20`, `write` stuck at 0 in `A_REN = ~write` | Read and write enables together act as write-through in the kit's model, and that happens only during copy-out writes, which never overlap a drain. Every word that reaches `res_data` comes from a drain read with no write in between. | The mutated enable only saves a macro read that nothing uses. |
| 107 (control), `rtl/ros_sequencer.sv:315`, `!cp_pending && !cp_active` inverted as the clear condition of `run_count` | `run_count` is cleared at the end of every pass, at the edge that enters flush, and is 0 in the idle, load and wait states, so clearing it there or not makes no difference. Sign-off's proof attempt did not finish in its time. | The clear is redundant in the states it guards. |

### Surviving mutants of release 1.1

The mutant check of R12 draws from the patched RTL. Mutant 18 of that
draw is the flush term of the saturation flag, which release 1.0 could not
test: the bench case `gain_last` (run `test=fullscale +then=gain_clip`)
clips only in the last butterfly of the last inverse pass at P = 7, and
catches it. Three control mutants survive.

| Mutant | Why no test sees it | Meaning for the logic |
|---|---|---|
| 90 (control), `ros_sram_trip.sv:20`, `write` stuck at 0 in `A_REN = ~write` | as release 1.0's mutant 90 | The mutated enable only saves a macro read that nothing uses. |
| 107 (control), `ros_sequencer.sv:293`, the idle-state case match stuck at 1 for `pulse_gain` | `pulse_gain` then loads on any header transfer, but `hdr_ready` is registered from the idle state and falls with the transfer, so a header is taken only in the idle state. Sign-off's proof attempt did not finish in its time. | The state term is redundant for this register. |
| 109 (control), `ros_sequencer.sv:319`, `!cp_pending && !cp_active` inverted as the clear condition of `run_count` | as release 1.0's mutant 107 | The clear is redundant in the states it guards. |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, off-list, four-state, latency and layer checks and the ECO reader, with their self-tests |
| `make bench` | `signoff` on the testbench: lock, design, bench |
| `make function` | the same with coverage and mutants |
| `make synth`, `make place` | the flow to synthesis and to detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route with its repair round, fill and GDS |
| `make eco` | the ECO stage: sign-off's timing groups measure the routed database, and rounds repair what they report (at most three); the clean database is linked as `signed` |
| `make views`, `make views-check` | hand-off views in `build/views` and their read-back against sign-off |
| `make signoff` | everything from a clean checkout: flow, ECO stage, own checks, the whole `signoff` run and the views (90 minutes on 8 threads in R08) |
| `make early` | `signoff run --early` on the placed database |
| `make check-offlist-all`, `check-floorplan`, `check-scan`, `check-layers` | the project's own checks on the flow's databases |
| `make ci` | everything CI runs (`.ci/run`) |
| `make power-sources`, `make ir-feeds` | the chip feed points for IR drop, and the study of coarser feeds |
| `make pictures` | layout pictures (set `QT_QPA_PLATFORM=offscreen` without a display) |
| `make gain-src` | release 1.1 sources: the `eco/` patches applied to a copy in `build/gain/src`, its vectors regenerated and the release 1.0 cases held byte for byte |
| `make function-gain` | model tests and `signoff` lock, design, bench, coverage and mutants on the patched copy (also in CI) |
| `make gain-synth`, `make gain-plan`, `make gain-eco` | patched RTL synthesized with the release settings; changed cones from the two netlists; the ECO stage on the signed database with its measurement and repair rounds |
| `make signoff-gain` | the signed release 1.0 database where it is missing, the ECO, its own checks and the whole `signoff` run of the gain variant |
| `make views-gain` | hand-off views of the release 1.1 database in `build/views_gain` and their read-back |
| `make gain-picture`, `make gain-noise` | layout picture with the new cells highlighted; rounding noise of the last inverse by stage order |

Build results go to `build/`, which may be a link to a cache folder. Each
flow stage reruns when the content of its own inputs changes, not their
dates. The flow runs at 8 threads (`NUM_CORES` in `flow/flow.mk`,
`JOBS` for sign-off).

## Required tools

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with
  `read_slang`, Verilator, Icarus Verilog 13 and KLayout.
- Python 3 with NumPy and pytest (CI installs pytest).

## Documents

The specification is in `doc/` (reStructuredText): the specification with
its floorplan and clocking, the interface specification, the unit
interfaces, the design review, the integration notes and the release
note. Run records are in `runs/`, with the run table in `runs/runs.rst`.
