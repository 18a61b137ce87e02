# Crosby-ROS

Crosby-ROS is the range-overlay separator of a dual-polarization weather
radar processor. It compresses each 512-sample receive window against the
up- and down-chirp replicas and separates the first-trip echo from the
second-trip echo by iterative cancellation. The block `ros` is closed flat on
IHP SG13G2 at 120 MHz with eight SRAM macros, using only the yield-approved
cell list.

![layout](runs/layout.png)

## Targets and results

RESULTS_TABLE

## Status

STATUS

## Using the repository

| Command | What it does |
|---|---|
| `make test` | model checks and the off-list check's self-test (the test command) |
| `make bench` | `signoff` on the testbench: lock, design, bench |
| `make function` | the same with mutants |
| `make synth`, `make place` | the flow to synthesis and to detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | everything CI runs (`.ci/run`) |

Build results go to `build/`, which may be a link to a cache folder.

## Required tools

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  counts as signed off.
- OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with
  `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3 with NumPy and pytest.

## Documents

The specification and the plan are in `doc/` (reStructuredText): the
specification, the interface specification, the unit interfaces and the
design review. Run records are in `runs/`.
