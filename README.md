# Crosby-ROS

Crosby-ROS is the range-overlay separator of a dual-polarization weather
radar processor. It compresses each 512-sample receive window against the
up- and down-chirp replicas and separates the first-trip echo from the
second-trip echo by iterative cancellation. The block `ros` is built flat on
IHP SG13G2 at 120 MHz with eight SRAM macros, using only the yield-approved
cell list.

![layout](runs/layout.png)

## Targets and results

The whole `signoff` run on the routed and ECO-repaired database gave
**SIGNOFF PASS** (run `ros`, flow and scripts of commit 649bbdf, RTL of
commit 2dea5a1; record R05). Each figure below names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core, setup at slow corner, 5% OCV, 3% uncertainty | 8.333 ns, slack >= 0 | +0.113 ns (func), +17.66 ns (shift) | sign-off `ros`, R05 |
| clk_ddc | 16.667 ns | included in the line above | sign-off `ros`, R05 |
| Hold, 50 ps uncertainty, slow, typical and fast | slack >= 0 | +0.031 ns (fast), +0.074 ns (slow) | sign-off `ros`, R05 |
| Port budgets (west 7.5 ns, east 65%, test 40%) | as specified | sdc and constrained checks pass in both modes | sign-off `ros`, R05 |
| Pulse time, two iterations | <= 17,500 cycles | 16,447 cycles | bench `test=workload`, commit 2dea5a1 |
| Butterfly read-to-write-back latency | <= 6 cycles | 6 cycles (56,320 write-backs) | `make check-latency`, commit 5c3633d |
| Size (logic cells, buffers and ties aside) | planned 32,000, switch point 48,000 | 42,470 | sign-off `ros` size, R01 |
| Off-list instances | 0 in every netlist | 0 from synthesis to the final ECO round | `make check-offlist`, R05 |
| Outline | 1.5:1, 52% starting utilization | 2,279.52 x 1,519.56 um (1.5001:1), 52.0% at floorplan, 54.9% final | flow floorplan, R02; sign-off `ros` |
| Routing layers | signals Metal1 to Metal5, no TopMetal2 | signals on Metal2 to Metal5, 0 TopMetal2 shapes | sign-off `ros` routing; `make check-layers`, R05 |
| Static IR drop | <= 3% per rail | 0.09% (1.1 mV), chip feed points assumed | sign-off `ros` ir, R05 |
| DRC and LVS (kit decks, no waiver) | clean | 0 markers, LVS pass | sign-off `ros`, R05 |
| Clock slew at typical | <= 150 ps | 114 ps | sign-off `ros` clocks, R05 |
| Coverage | 90% lines and branches | 98.9% and 98.7% | sign-off `ros`, R05 |
| Mutants | 85% all, 70% control | 93% (28 of 30), 90% (18 of 20) | sign-off `ros`, R05 |
| Power, workload | none | 74.0 mW | sign-off `ros`, R05 |

## Status

- RTL freeze: commit 2dea5a1. Later commits change only the flow, the
  checks and the documents.
- Signed off: the whole `signoff` run on `build/flow/results/ihp-sg13g2/ros/eco3`
  passes every check (SIGNOFF PASS). `signoff/pending` is empty.
- The project's own checks on the final database: off-list cells, layers
  and TopMetal2, scan flush through all 8 chains (record R05), and on the
  RTL the four-state reset run and the butterfly latency.
- The SDC sets no slew limit on clock paths, so no clock-tree slew script
  is needed; sign-off's clock slew check stands (114 ps against 150 ps).
- The block is flat, so flat timing across a hierarchy does not apply.
- The IR-drop figure rests on assumed chip feed points (TopMetal2 straps at
  151.2 um for each net); see the integration notes.
- The layout picture shows the routed database before the ECO rounds,
  which changed 72 cells in all.
- The 13 first stages of the synchronizers are not scanned.
- Known weaknesses: the fixed scaling schedule leaves compressed peaks of
  about 1/78 of the echo amplitude (specification, section 2); four
  mutants survive (three judged unobservable at the ports, one reachable
  only in test mode); 713 of 15,826 RTL compare points rest on random
  simulation rather than proof (multipliers).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, off-list, four-state, latency and layer checks with their self-tests |
| `make bench` | `signoff` on the testbench: lock, design, bench |
| `make function` | the same with coverage and mutants |
| `make synth`, `make place` | the flow to synthesis and to detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route, fill and GDS |
| `make eco`, `make eco2`, `make eco3` | the ECO rounds on the routed database, each on sign-off's parasitics of the one before |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, Liberty and SPEF at each corner, SDC by mode |
| `make signoff` | everything from a clean checkout to the signed-off database, the whole `signoff` run and the own checks (hours) |
| `make early` | `signoff run --early` on the placed database |
| `make check-offlist`, `check-floorplan`, `check-scan`, `check-layers` | the project's own checks on the flow's databases |
| `make ci` | everything CI runs (`.ci/run`) |
| `make power-sources` | regenerates the chip feed points for IR drop from the routed database |

Build results go to `build/`, which may be a link to a cache folder. The
block is flat, so flat timing across a hierarchy does not apply.

## Required tools

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with
  `read_slang`, Verilator, Icarus Verilog 13 and KLayout.
- Python 3 with NumPy and pytest (CI installs pytest).

## Documents

The specification is in `doc/` (reStructuredText): the specification with
its floorplan and clocking, the interface specification, the unit
interfaces and the design review. Run records are in `runs/`.
