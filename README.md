# Crosby-ROS

Crosby-ROS is the range-overlay separator of a dual-polarization weather
radar processor. It compresses each 512-sample receive window against the
up- and down-chirp replicas and separates the first-trip echo from the
second-trip echo by iterative cancellation. The block `ros` is built flat on
IHP SG13G2 at 120 MHz with eight SRAM macros, using only the yield-approved
cell list.

![layout](runs/layout.png)

## Targets and results

Each figure names the run that made it and the commit it ran on. The block
is **not signed off**: no whole `signoff` run has given SIGNOFF PASS yet.

RESULTS_TABLE

## Status

STATUS

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, off-list, four-state, latency and layer checks with their self-tests |
| `make bench` | `signoff` on the testbench: lock, design, bench |
| `make function` | the same with coverage and mutants |
| `make synth`, `make place` | the flow to synthesis and to detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route, fill and GDS |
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
