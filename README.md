# Crosby-ROS

Crosby-ROS is the range-overlay separator of a dual-polarization weather
radar processor. It compresses each 512-sample receive window against the
up- and down-chirp replicas and separates the first-trip echo from the
second-trip echo by iterative cancellation. The block `ros` is built flat on
IHP SG13G2 with eight SRAM macros, using only the yield-approved cell list.
Release 3.3 runs clk_core at 133.3 MHz (7.5 ns). It mends what a second
reset of clk_ddc soon after a first did to the next beat that the sample
port takes, and is laid out again with release 3.2's antenna diodes at
the SRAMs. Releases 3.2, 3.1, 3.0 and 2.0 (the 120 MHz grade) are
rebuilt from their own commits.

![release 3.3 layout](runs/layout.png)

## Releases

Each release is rebuilt from its own commit with an empty build folder by
the command in the table below.

| Release | Commit | Content | Rebuild from a clean clone | Run record |
|---|---|---|---|---|
| 1.0 | 43f8b32 | first release | `make signoff` (about 90 minutes at 8 threads) | R08 |
| 1.1 | 9456e82 | profile gain, made as a functional ECO on the signed 1.0 database | `make signoff-gain views-gain` (builds the 1.0 database first, about 2.3 hours) | R12 |
| 2.0 | 0e57d82 | release 1.1's function, power recovered by clock gating, fewer memory reads and an own clock tree | `make signoff` (146 minutes at 8 threads in R18c, beside other runs) | R18 (first signed off at ba16488 in R16, then at 28d37f8 in R17) |
| 3.0 | 3d35295 | release 2.0's function at 133.3 MHz: carry-save multipliers, estimator compare tree, output register behind ten gates, SRAM taps two levels up | `make signoff` (84 minutes at 8 threads from b8bd719 in R20c, exit 0; 87 minutes from 3d35295 in R20b, whose last step, the views' self-test, needed b8bd719) | R20 (trials R19) |
| 3.1 | 8a6b5e7 (design of 0d2c068) | release 3.0 with beats taken after `rst_ddc_n` falls kept from the decoder, 1.0 ns transition limit, test-mode reset rule; new layout on the same outline | `make signoff` (125 minutes at 8 threads from 8a6b5e7 in R22, SIGNOFF PASS with the listed own misses below) | R22 (earlier runs R21) |
| 3.2 | f70a692 (design of 0d2c068) | release 3.1 laid out again with an antenna diode at every SRAM input and beside every gate an SRAM output drives; the GDS antenna check | `make signoff` (133 minutes at 8 threads from f70a692 in R24, SIGNOFF PASS and ANTENNA GDS PASS, with the listed own misses below) | R24 |
| 3.3 | 05cdb9d | release 3.2 with `smp_ready` held low until the flush of a second clk_ddc reset has ended, and its test in the second bench; new layout | `make signoff` (152 minutes at 8 threads from 05cdb9d in R25, SIGNOFF PASS and ANTENNA GDS PASS, with the listed own misses below) | R25 |

As a new user would, the start of each older release was run again from
a clean clone with an empty home folder and a bare environment: at
43f8b32 `make test` and `make bench` passed (bench_pulse_cycles 16,447),
and at 9456e82 `make gain-src` and `make function-gain` passed (lock not
applicable outside this machine's project folder; design, bench,
coverage and mutants passed). At 0e57d82 `make test` and `make bench`
passed in 16 and 19 seconds (bench_pulse_cycles 16,447 at 8.333 ns, lock
not applicable outside the project folder). Inside the project folder,
where the lock holds the 3.0 limits, release 2.0's lock item fails on
`signoff/ros.limits.toml` alone, because its file carries the 120 MHz
limits; its other items are those of R18c. The whole rebuilds were not
repeated for this release. Their clean-clone runs are R08 (1.0), R12
(1.1, at 61762a0; the later 1.1 commits change documents, CI defaults and
the read-back of the views) and R18c (2.0).

## Release 3.3

Release 3.3 is release 3.2 with one function mended and a new layout on
the same outline, pins, grade, flow and antenna diodes. In releases 3.1
and 3.2 a second `rst_ddc_n` reset that fell 0.27 to 2.91 clk_ddc
periods after the release of a first could show `smp_ready` high at a
single edge, and the beat taken there was lost (run record R23). The
changes (specification, section 5.2):

- `smp_ready` is also held low while a reset that has been seen waits
  for its flush request (`rtl/ros_ingress.sv`). It now rises only once
  the flush of the last reset has ended, and the beat taken then
  reaches the decoder. `smp_ready` stays registered and blocked only
  synchronously, and a pulse still takes 16,563 cycles in the workload.
- The second testbench runs two minimum-length clk_ddc resets, the
  second falling 0.25 to 3.0 clk_ddc periods after the first release,
  each followed by a pulse, a control word or a replica load, and checks
  the next packet (`+test=ddc_twice`, one run for each kind). On the
  RTL of release 3.2 all three runs fail.
- `make measure-rtl` measured the bounds on `smp_ready` again (run
  record R25, section 2). A second reset that falls before `smp_ready`
  has risen gives the 13th edge at most (bound 19), and in all 1,568
  trials of the second-reset case the beat taken at the first high edge
  reached the decoder.

No ECO patch or metal-change script was written for this release: it is
a new layout from the RTL, and the ECO stage is the flow's own.

R25, one `make signoff` from a clean clone of 05cdb9d, gives SIGNOFF
PASS (29 checks) and ANTENNA GDS PASS with 0 gates over 200. Setup slack is
+0.254 ns and hold slack +0.046 ns, and the workload takes 64.25 mW at
133.3 MHz: SRAM macros 34.14 mW, flip-flops 12.78 mW, clock tree
buffers 4.96 mW, the 48 gates 0.14 mW and other logic 12.16 mW (`make
power-table`). A fall of `rst_ddc_n` at least 0.131 ns after a clk_ddc
edge at the pins counts as after that edge at every corner (`make
reset-margin`). Release 3.3 is not signed off. The three misses of
release 3.2 stay listed with R25's figures (starting utilization 49.00%,
register arrivals 0.744 ns, insertion 2.17 ns), and one SRAM clock pin
leads its capture registers by 0.393 ns against 0.4 to 0.8 ns, also
listed (Status).

![release 3.3 clock tree: clock wiring, tree buffers and gates](runs/clocktree.png)

## Release 3.2

Release 3.2 is release 3.1's design (RTL and constraints of 0d2c068)
laid out again on the same outline, pins and grade. Sign-off's antenna
item runs `check_antennas` on the routed database, where an SRAM pin
counts only by its LEF figures, not by the metal and gates inside the
macro. Read on the merged GDS with those, and with a diode or driver
counted only from the metal that joins it, nets into and out of the
SRAMs can break the kit's cumulative metal ratio of 200; release 3.1's
signed GDS, read so, shows `u_twiddle.u_sram/A_ADDR[1]` at 221 on Metal4
(not a run of this project's records). The changes:

- An `sg13g2_antennanp` stands just outside the halo at every SRAM signal
  input, and one beside every standard cell that an SRAM output drives,
  where the net has none near (`flow/scripts/macro_diodes.tcl`). In R24
  the global-route stage added 2,369 after its repairs, and the routed
  repair round and the ECO rounds 33 more where buffers or a moved SRAM
  clock pin left one missing.
- `make check-antennas-gds` writes the kit's antenna deck with a diode
  counted only from the metal that joins it, runs it on the signed GDS
  with the SRAMs inside, and fails on a cumulative metal ratio above 220
  or any item of another rule; one from 200 to 220 stands and is listed.
  `make signoff` ends with it, and `make test` runs its self-test. It is
  the project's own check standing in where sign-off cannot judge the
  metal and gates inside the SRAMs, listed as a `tool:` row in
  `signoff/pending`.

R24, one `make signoff` from a clean clone of f70a692, gives SIGNOFF PASS
(29 checks) and ANTENNA GDS PASS with no gate over the limit. Setup slack
is +0.221 ns and hold slack +0.049 ns, and the workload takes 64.31 mW at
133.3 MHz: SRAM macros 34.14 mW, flip-flops 12.78 mW, clock tree 5.10 mW,
the 48 gates 0.14 mW and other logic 12.08 mW (`make power-table`). With
every diode removed from a copy of the GDS before the ECO stage, the
check fails 117 gates, 52 of them inside the SRAMs (run record R24, section 4). Release 3.2 is
still not signed off, for the same three listed own misses as release
3.1.

## Release 3.1

Release 3.1 is release 3.0 with one function corrected and a new layout
at the same grade (clk_core at 7.5 ns), ports, pins, outline, memories
and converter clock. In release 3.0 a beat that the sample port took in
the first two clk_ddc cycles after `rst_ddc_n` fell reached the decoder,
so a control word was applied and a replica header left its replica
invalid, which dropped every later pulse. The changes (specification,
sections 3.3 and 5.2):

- The FIFO shows each beat to the read side two clk_ddc edges after it
  was taken, once the synchronizer tells whether `rst_ddc_n` was still
  high at that edge, and drops unseen the beats taken after the fall.
  The read side applies the flush once the decoder has taken every shown
  beat, so a pulse, replica load or control word whose last beat was
  taken before the fall still takes effect. `smp_ready` is still
  registered and blocked only synchronously. A pulse takes 16,563
  cycles in the workload, 5 more than in release 3.0.
- The second testbench holds the case: a control word and a replica
  header taken at clk_ddc edge 1, 2 and 3 after the fall, each checked on
  the next packet (`+test=ddc_cut`), and a pulse, a replica load and a
  control word whose last beat was taken at the edge before the fall
  (`+test=ddc_kept`). On the release 3.0 RTL `ddc_cut` fails for edges 1
  and 2.
- The SDC limits every transition to 1.0 ns in both modes
  (`set_max_transition`), as the locked limits now ask. An input port's
  buffer that global placement leaves over 800 um from its pin is moved
  beside it, since repair cannot mend a net that a port drives.
- In shift mode the release of `rst_core_n` has no removal check, with
  the reason that the tester changes a reset only while both clocks are
  stopped, which the integration notes (section 5) now require. In
  functional mode both reset pins keep their synchronizer reason.
- The floorplan check holds the starting utilization to 52% within one
  point again. The kept outline starts at 49.04%, which the check
  reports as a miss listed in `signoff/pending`.
- The ECO rounds repair hold to 0.05 ns, the flow's own margin.

No ECO patch or metal-change script was written for this release: it is
a new layout from the RTL, and the ECO stage is the flow's own.

Sign-off measures release 3.1 at 64.22 mW at 133.3 MHz, against the
locked 72.8 mW, with setup slack +0.228 ns and hold slack
+0.050 ns (run R22, commit 8a6b5e7). Its verdict is SIGNOFF PASS: all
29 checks pass, the die-area goal of at most 3,464,000 um2 with the
kept outline of 3,463,867 um2. Release 3.1 is still not signed off,
because the project's own checks do not all pass: the floorplan check
ends OPEN on the 49.04% starting utilization against 52%, and two clock
targets stay missed (register arrivals 0.631 ns against 0.4 ns,
insertion 2.04 ns against 1.5 ns), all three listed in
`signoff/pending`. By kind, the SRAM macros take
34.12 mW, the flip-flops 12.77 mW, the clock tree 5.07 mW, the 48 gates
0.14 mW and other logic 12.06 mW (`make power-table`, run record R22).
Release 3.1's layout has no diodes at the SRAMs and was not read by the
GDS antenna check; release 3.2 replaces it.

## Release 3.0

Release 3.0 is the 133.3 MHz grade of release 2.0: the same function,
ports, pins, outline, eight macros, converter clock and scan mode, with
clk_core at 7.5 ns and its setup uncertainty at 0.225 ns. Every result
beat equals release 2.0's (the held testbench and its 34 vector files are
unchanged), and a pulse takes 16,558 cycles, 124.2 us, against the
specification's 16,666 cycles (125 us). Timed at 7.5 ns, the release 2.0
RTL missed setup in four path classes (run record R19). The changes that
close them (specification, sections 4, 5.1 and 5.4):

- Each complex multiplier's first cycle ends on carry-save words (Booth
  radix-4 rows reduced by full adders), and the carry-propagate add moves
  to the second cycle. The latency stays at two cycles, so the butterfly
  loop stays at six cycles and the cancel path at nine. The first cycle
  holds 130 registers in place of 192 for each multiplier.
- The estimator's threshold compare is a carry-free tree.
- The output register sits behind ten clock gates of at most seven
  registers (48 gates in all), each driving its registers directly.
- The SRAM clock taps join the tree two levels above the leaf buffers,
  for a lead of 0.4 to 0.8 ns, and no delay cell is used in any clock
  path. Each gate joins the tree one level below its own.
- The flow removes runs of more than eight rebuffer cells after each
  repair, routes every net again when the incremental global routes
  leave overflow, and routes the trunk nets again whole in the routed
  repair round.

Sign-off runs the workload at the SDC's period and measures release 3.0
at 64.07 mW at 133.3 MHz, against the locked 72.8 mW (run R20b), or 7.96
uJ a pulse against release 2.0's 8.35 uJ. By kind, the SRAM macros take
34.14 mW, the flip-flops 12.93 mW, the clock tree 5.09 mW, the 48 gates
0.14 mW and other logic 11.71 mW (`make power-table`, run record R20).
Release 2.0's dynamic power scaled by frequency, an estimate and not a
run, gives 67.6 mW at 133.3 MHz: the smaller multipliers save more than
the added gates and compare logic cost.

## Release 2.0

Release 2.0 carries release 1.1's function unchanged: the profile gain is
folded into `rtl/`, the model, the vector generator, the testbench and
`design.json`, and every result beat and pulse cycle count equals release
1.1's (the held testbench and its 34 vector files are unchanged). The
changes recover power on the same function, speed and outline
(specification, sections 5.1 and 5.4):

- 39 clock gates (`ros_clock_gate`), 34 of them new. Each gate whose
  register group held under a load condition has that complete condition
  as its enable, in place of the hold multiplexer. Every gate's test
  enable is `scan_en`, the five release 1.0 gates included, so gates are
  open in shift and functional in capture.
- The twiddle memory is read only when the twiddle exponent changes
  (73,728 to 46,044 reads on the workload run).
- An own clock tree (`flow/scripts/clock_tree.tcl`): a `sg13g2_buf_16`
  trunk from each clock port to a root at its sinks' centroid, with
  double spacing (double width on Metal3 to Metal5) and repeaters spaced
  by the measured slew, leaf clusters of at most 8 sinks within 300 um
  with part-full leaves joined, sized leaf drivers, no dummy loads, and
  each gate at the centroid of the nodes it drives with its own subtree.
  The trunks and the upper tree are routed on Metal4 and Metal5.
- SRAM clock taps beside each macro, one level above the leaves, trimmed
  at the tree and again on the routed database: each ECO round measures
  the leads on sign-off's parasitics and moves every tap off 0.2 ns by
  more than 0.05 ns to a nearby tree net (one whose loads are buffers,
  taps and clock gates) and tap master, a delay cell where a finer step
  is needed (`flow/scripts/retap.tcl`).

Sign-off measures the workload power of release 2.0 at 60.90 mW, against
73.39 mW for release 1.1 and the locked goal of 66.0 mW (run R18c). By
kind, the clock tree fell from 11.35 to 4.82 mW, the flip-flops from
17.80 to 12.62 mW and the SRAM macros from 32.31 to 31.31 mW; the 39
gates take 0.11 mW (`make power-table`, run record R18).

## Targets and results

The release 3.3 column comes from run R25 (commit 05cdb9d), the release
3.2 column from R24 (commit f70a692), the release
3.1 column from R22 (commit 8a6b5e7), the release 3.0 column from R20b (3d35295), the release 2.0 column from R18c
(0e57d82), the release 1.1 column from R12 (61762a0) and the release 1.0
column from R08 (43f8b32). Releases 3.3, 3.2 and 3.1 are measured with the present
locked limits, release 3.0 with those of the 7.5 ns grade at its commit,
and the earlier releases with those in force at their own commits
(clk_core at 8.333 ns).

| Target | Specification (3.3) | Release 1.0 (R08) | Release 1.1 (R12) | Release 2.0 (R18c) | Release 3.0 (R20b) | Release 3.1 (R22) | Release 3.2 (R24) | Release 3.3 (R25) |
|---|---|---|---|---|---|---|---|---|
| clk_core period | 7.5 ns (8.333 ns up to 2.0) | 8.333 ns | 8.333 ns | 8.333 ns | 7.5 ns | 7.5 ns | 7.5 ns | 7.5 ns |
| Setup, func, slow corner, 5% OCV | slack >= 0 | +0.311 ns | +0.311 ns | +0.348 ns | +0.126 ns | +0.228 ns | +0.221 ns | +0.254 ns |
| Setup, func, typical and fast | slack >= 0 | +1.238, +1.769 ns | +1.239, +1.769 ns | +1.241, +1.732 ns | +1.277, +1.651 ns | +1.039, +1.501 ns | +1.035, +1.498 ns | +1.077, +1.544 ns |
| Setup, shift, slow corner | slack >= 0 | +16.67 ns | +16.67 ns | +18.11 ns | +18.88 ns | +18.68 ns | +18.64 ns | +18.42 ns |
| Hold, func, slow, typical and fast | slack >= 0 | +0.069, +0.065, +0.050 ns | +0.066, +0.063, +0.049 ns | +0.143, +0.085, +0.033 ns | +0.116, +0.096, +0.051 ns | +0.133, +0.087, +0.050 ns | +0.169, +0.107, +0.049 ns | +0.150, +0.090, +0.046 ns |
| Port budgets, port skew | as specified | pass | pass | pass | pass | pass | pass | pass |
| Data transition, every mode and corner | at most 1.0 ns (3.1; the library's 2.5 ns before) | - | - | - | not set (the library's 2.5 ns) | at most 1.0 ns (sign-off's electrical item) | at most 1.0 ns (sign-off's electrical item) | at most 1.0 ns (sign-off's electrical item) |
| Pulse time, two iterations | <= 16,666 cycles (17,500 up to 2.0) | 16,447 | 16,447 | 16,447 | 16,558 (124.2 us) | 16,563 (124.2 us) | 16,563 (124.2 us) | 16,563 (124.2 us) |
| Result beats and cycles | equal to release 2.0 | - | - | held bench and 34 vector files unchanged, all pass | held bench and 34 vector files unchanged, all pass | held bench and 34 vector files unchanged, all pass | held bench and 34 vector files unchanged, all pass | held bench and 34 vector files unchanged, all pass |
| Butterfly read-to-write-back latency | <= 6 cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| Logic cells (buffers and ties aside) | planned 32,000 | 42,470 | 42,495 | 40,913 | 36,277 | 36,123 | 36,123 | 36,138 |
| Flip-flops | none | 4,485 | 4,500 | 4,473 | 4,127 | 4,133 | 4,133 | 4,133 |
| Off-list instances | 0 | 0 in 11 files | 0 in 5 files | 0 in 23 files | 0 in 11 files | 0 in 17 files | 0 in 17 files | 0 in 14 files |
| Die | at most 3,464,000 um2 | 3,463,867 um2 | unchanged | unchanged (2,279.52 x 1,519.56 um) | unchanged | 3,463,867 um2 (unchanged) | 3,463,867 um2 (unchanged) | 3,463,867 um2 (unchanged) |
| Starting utilization, cells and macros | 52% within one point | 52.0% | 52.0% (the 1.0 database) | 51.5% | 49.04% | 49.04% (missed, listed) | 49.04% (missed, listed) | 49.00% (missed, listed) |
| Static IR drop, worst rail | <= 3% | 0.13% | 0.13% | 0.08% | 0.08% | 0.12% | 0.12% | 0.11% |
| DRC and LVS | clean | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| Antenna, cumulative metal ratio on the GDS with the SRAMs inside (`make check-antennas-gds`) | the kit's 200 (up to 220 stands) | not run | not run | not run | not run | not run (one SRAM input net at 221 when read outside these records) | 0 gates over 200 | 0 gates over 200 |
| Clock slew at typical | <= 150 ps | 111 ps | 111 ps | 102 ps | 96 ps | 102 ps | 105 ps | 103 ps |
| Coverage, lines and branches | 90% | 98.9%, 98.7% | 99.2%, 98.9% | 99.2%, 98.9% | 99.2%, 98.9% | 99.3%, 98.9% | 99.3%, 98.9% | 99.3%, 98.9% |
| Mutants, all and control | 85%, 70% | 28 of 30, 18 of 20 | 29 of 30 (corrected, below), 17 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Workload power | at most 72.8 mW at 133.3 MHz (66.0 mW at 120 MHz in 2.0) | 73.3 mW | 73.4 mW | 60.9 mW | 64.1 mW | 64.2 mW | 64.3 mW | 64.2 mW |
| Clock levels, pin to register or macro | at most 10 (2.0) | 16 to 20 | 16 to 20 | 6 to 8 | 5 to 8 | 5 to 8 | 5 to 8 | 5 to 8 |
| Clock insertion, slow corner | at most 1.5 ns (2.0) | - | 2.30 to 2.74 ns | 1.32 to 1.99 ns (missed) | 1.05 to 2.10 ns (missed) | 1.04 to 2.04 ns (missed) | 1.04 to 2.05 ns (missed) | 1.05 to 2.17 ns (missed) |
| clk_core register arrivals, slow corner | within 0.4 ns, SRAM pins aside (3.0) | - | - | 1.50 to 1.99 ns (0.49 ns) | 1.44 to 2.10 ns (0.66 ns, missed) | 1.41 to 2.04 ns (0.63 ns) (missed) | 1.40 to 2.05 ns (0.65 ns) (missed) | 1.42 to 2.17 ns (0.74 ns) (missed) |
| clk_core tree buffers | at most 700, no dummy loads (2.0) | - | 986 and 227 dummy loads | 688, no dummy loads | 643, no dummy loads | 644, no dummy loads | 644, no dummy loads | 641, no dummy loads |
| SRAM clock lead, slow corner | 0.4 to 0.8 ns, no delay cell in a clock path (3.0; 0.2 ns within 0.05 ns in 2.0) | - | - | +0.146 to +0.246 ns, 9 delay-cell taps | +0.421 to +0.710 ns, 12 of 12 within, no delay cell | +0.436 to +0.761 ns, 12 of 12 within, no delay cell | +0.435 to +0.760 ns, 12 of 12 within, no delay cell | +0.393 to +0.587 ns, 11 of 12 within (missed, listed), no delay cell |
| Clock gates, gated and ungated clk_core registers | none | 5 | 5; 2,377 and 1,810 | 39; 3,509 and 651 | 48; 3,163 and 651 | 48; 3,163 and 651 | 48; 3,163 and 651 | 48; 3,163 and 651 |
| Scan chains | 8 | 306, 595 x 6, 596 | 306, 598, 601, 595, 595, 598, 595, 599 | 306, 593, 593, 594, 593, 594, 593, 594 | 306, 544 x 7 | 312, 544 x 7 | 312, 544 x 7 | 312, 544 x 7 |

Clock figures of releases 1.1, 2.0 and 3.0 come from `make clock-report`
on sign-off's parasitics (run records R14, R18 and R20). The own checks
of R20b all pass: off-list in the 11 netlists and databases of the flow,
layers, scan flush with the capture case of every closed gate, four-state
with all 48 gate enables, latency, gate enables stuck at 0 and 1, the
power table, the clock report and the read-back of the views.

## Status

- Release 3.3 is the present release, and it is not signed off. The
  whole `signoff` run of R25 on `build/flow/results/ihp-sg13g2/ros/signed`
  gives SIGNOFF PASS: 29 checks pass (frozen, rebuilt, levels, faults and
  record not applicable), the goals check with the die area of
  3,463,867 um2 within the locked 3,464,000 um2. The project's own
  targets are not all met. Four misses stand listed in
  `signoff/pending`:
  - the floorplan check ends OPEN on the starting utilization, 49.00%
    against 52% within one point, since the outline that release 1.0
    sized at 52% is kept so that the chip sees the same block;
  - the clk_core register arrivals spread over 0.744 ns at the slow
    corner against 0.4 ns (own key); four ways to narrow the spread were
    tried (run record R19), and sign-off's setup and hold pass with it;
  - the insertion reaches 2.17 ns against release 2.0's 1.5 ns (own
    key);
  - `u_egress.u_trip_second.u_sram/A_CLK` leads its capture registers by
    0.393 ns against 0.4 to 0.8 ns (own key), where the ECO stage found
    no tree net within reach that brings it nearer; the other 11 SRAM
    clock pins lead by 0.423 to 0.587 ns, with buffer taps only.

  Every own check passes, the GDS antenna check among them, and the
  views are built and read back. R25 is one `make signoff` from a clean
  clone of 05cdb9d with empty build and home folders, 152 minutes
  at 8 threads.
- Sign-off's antenna item cannot judge the nets of the SRAMs: it runs
  `check_antennas` on the routed database, where an SRAM pin counts only
  by its LEF figures. The item stays open as a `tool:` row in
  `signoff/pending`, and the project's own `make check-antennas-gds`
  (the kit's antenna deck with a diode counted only from the metal that
  joins it, on the signed GDS with the SRAMs inside) stands in. In R25
  it passes with 0 gates over 200.
- Releases 3.1 and 3.2 can lose a beat after a second `rst_ddc_n` reset
  that falls soon after a first (run record R23). Release 3.3 mends it.
- Release 3.2 stays as built by R24 (f70a692), with SIGNOFF PASS and the
  three listed misses of release 3.1.
- Release 3.1's layout has no diodes at the SRAMs, and the GDS antenna
  check was not run on it here; read with the same strict deck, its
  signed GDS shows one SRAM input net at 221 on Metal4 against 200.
- Release 3.0 stays signed off at 7.5 ns by R20b and R20c (3d35295 and
  b8bd719), release 2.0 at 120 MHz by R18c (0e57d82), and releases 1.0
  and 1.1 by R08 and R12.

Known gaps, none of them a sign-off miss:

- The canceller's 64 replica bits (`u_canceller.replica_q`) are held in
  128 flip-flops, of which 15 drive more than four loads, all at drive 1
  (counted by Q-pin loads on the signed 3.1 database). Every transition is now
  within 1.0 ns, but the plan asks for such flops to be sized or
  duplicated, and no path report was read for them in this release.
- The IR-drop figure rests on assumed chip feed points (TopMetal2 straps at
  151.2 um for each net). The integration notes give the drop for coarser
  feeds of release 1.0 (run record R10).
- The density rules of the kit's DRC were not run. The block carries no
  metal fill, which the chip adds.
- The SRAM macros are black boxes in DRC and LVS.
- The 13 first stages of the synchronizers are not scanned.
- Part of the RTL compare points rest on random simulation rather than
  proof in sign-off's equivalence (707 of 15,787 in R18c; not counted
  for R20b, R22, R24 or R25).
- The stand-alone SDC views keep each port delay against a reference
  register pin rather than as a bare number (integration notes, section 8).
- The interface's restart bound of 8 cycles after backpressure is checked
  by the second bench only, with the workload vectors.
- The bounds on `smp_ready` after a reset (specification, section 5.2)
  are the latest edge of an RTL simulation (`make measure-rtl`) plus one
  edge for each synchronizer crossing on the longest path. Late-resolving
  synchronizers were not simulated. The held-header and second-reset
  cases were simulated with resets of the minimum length only, and a held
  header together with a second reset, or resets while the decoder takes
  a stream of beats, not at all.
- A beat taken at the clk_ddc edge at which `rst_ddc_n` falls may count
  as before or after the fall when the fall comes within 0.131 ns of the
  edge at the pins (`make reset-margin` on R25's database; 0.233 ns on
  release 3.2's, 0.13 ns on release 3.1's).
- The SRAM diodes are placed by distance from the pin or gate. A diode
  that the router joins to its net only through an upper metal would not
  count, and only the GDS antenna check on the routed layout shows
  whether each one does.
- The new estimator compare was proved equal to the old one by Yosys
  (286 points), and the carry-save multiplier equal to its first
  carry-save form (1,646 points); that form was compared with the release
  2.0 multiplier by simulation only (10 million random and corner vectors,
  and exhaustive sweeps of each product alone), because the formal proof
  did not finish in 25 minutes.

### Surviving mutants and gate enables of releases 3.1 to 3.3

The mutant checks of R22 and R24 (3.1 RTL) and R25 (3.3 RTL) catch 30
of 30 (all) and 18 of 20 (control), with control mutants 90 and 102 set aside by
sign-off's rule; by the held bench alone the count is 29 of 30. The two
control survivors, 96 (`cancel_busy` stuck at 1) and 106 (the clear
condition of `run_count` inverted), are those of release 2.0 (table
below). `make check-gate-stuck` gives 71 of 96 stuck enables failing a
run, with the 25 listed survivors of release 2.0 surviving.

### Surviving mutants and gate enables of release 3.0

The mutant checks of R20b draw from the 3.0 RTL and catch 30 of 30 (all)
and 18 of 20 (control), with control mutants 90 and 102 set aside by
sign-off's rule. Mutant 2 of the draw, one bit of the estimator compare's
all-equal term stuck at 1, is caught only by the second bench's new
`threshold_edge` case; by the held bench alone the count is 29 of 30,
96.7%, which sign-off notes as the figure that binds at a release (at
least 85%). The two control survivors are those of release 2.0 (table
below), numbered 96 and 105 in this draw.

`make check-gate-stuck` forces every gate enable to 0 and to 1 against
both benches. In R20b all 48 gates stuck at 0 fail the workload run, 23
stuck at 1 fail a run, and the 25 listed survivors of release 2.0 still
survive. The ten output-register gates stuck at 1 fail the backpressure
run (seed 3).

### Surviving mutants and gate enables of release 2.0

The mutant checks of R16, R17c and R18c draw from the 2.0 RTL and catch 30 of 30
(all) and 18 of 20 (control). Its mutant 27 of the draw is set aside by
sign-off's rule. Two control mutants survive, and no port-level test can
see either.

| Mutant | Why no test sees it | Meaning for the logic |
|---|---|---|
| 96 (control), `rtl/ros_sequencer.sv:830`, `cancel_busy` stuck at 1 | Its only load is the canceller's gate enable, so it equals that gate stuck at 1. The lanes feed forward without a loop, an engine takes their result only when a cancel item is at the write tap, and outside a cancel pass the valid pipeline and flag load the zeros they hold. | Only power is affected. |
| 106 (control), `rtl/ros_sequencer.sv:308`, `!cp_pending && !cp_active` inverted as the clear condition of `run_count` | as release 1.0's mutant 107 | The clear is redundant in the states it guards. |

Release 1.1's survivor 27, the engines' gate enable term stuck at 1, has
its reason in the gate list: in release 2.0 it is the enable of
`u_butterfly.u_gate_stage`, and `make check-gate-stuck` lists both
engines' stage gates stuck at 1 as survivors, because no hold existed
behind them and stuck at 1 only keeps the gate open.

`make check-gate-stuck` forces every gate enable to 0 and to 1 against
the held bench and the second bench. In R16, R17c and R18c all 39 gates stuck at 0 fail
the workload run, 14 stuck at 1 fail a run (two of them only in the
second bench's `drain_rate` and `header_hold` runs), and 25 stuck at 1
survive. Each survivor is listed with its reason in
`tests/gate_stuck_listed.tsv`: 9 gates replaced a hold that nothing reads
(the value is used only in the cycle after it loads), and 16 are power or
unit-level gates on registers that had no hold.

### Earlier releases

Release 1.0's surviving mutants (R08) are listed below.

| Mutant | Why no test sees it | Meaning for the logic |
|---|---|---|
| 18 (all), `rtl/ros_sequencer.sv:331`, `state == STATE_FLUSH` stuck at 0 in the saturation flag | Only a clip in the last five butterflies of stage 8 of the last inverse pass reaches the flag during flush. The scaled transforms keep those outputs below 0.64 of full scale for every legal input; a scratch run of the model with full-scale tones, codes and replicas at N = 3, not kept, gave at most 108 LSB there. | The term is redundant: header bit 43 is the same for every legal input. |
| 31 (all), `rtl/ros_sequencer.sv:659`, `pipe_valid[4]` inverted in the cancel item count | It only widens two clock-gate enables by cycles in which no valid item is clocked. The gating window is left free by the specification. With `test_mode` at 1 (every gate open) the workload, backpressure, errors and full-scale runs gave the same results in a scratch run. | Only power is affected. |
| 90 (control), `rtl/ros_sram_trip.sv:20`, `write` stuck at 0 in `A_REN = ~write` | Read and write enables together act as write-through in the kit's model, and that happens only during copy-out writes, which never overlap a drain. Every word that reaches `res_data` comes from a drain read with no write in between. | The mutated enable only saves a macro read that nothing uses. |
| 107 (control), `rtl/ros_sequencer.sv:315`, `!cp_pending && !cp_active` inverted as the clear condition of `run_count` | `run_count` is cleared at the end of every pass, at the edge that enters flush, and is 0 in the idle, load and wait states, so clearing it there or not makes no difference. Sign-off's proof attempt did not finish in its time. | The clear is redundant in the states it guards. |

The mutant check of R12 drew from the patched RTL of release 1.1 and
counted 30 of 30 (all) and 17 of 20 (control). That figure is corrected
here: a later reproduction from a clean clone of 9456e82 counted 29 of 30
(all), with survivor 27, the term `(pipe_valid & ~cancel_items) != '0` of
`butterfly_busy` stuck at 1, which is the engines' gate enable. Stuck at 1
it only keeps the engines' gate open, so no output can show it, and its
catch or proof in R12 depended on the proof finishing within its time. A
function run at 9456e82 on this machine (signoff 1.6d, 2 jobs) gave it as
proved equivalent. The figure to count on for release 1.1 is 29 of 30,
with mutant 27 listed. The three control survivors of R12 are listed
below.

| Mutant | Why no test sees it | Meaning for the logic |
|---|---|---|
| 90 (control), `ros_sram_trip.sv:20`, `write` stuck at 0 in `A_REN = ~write` | as release 1.0's mutant 90 | The mutated enable only saves a macro read that nothing uses. |
| 107 (control), `ros_sequencer.sv:293`, the idle-state case match stuck at 1 for `pulse_gain` | `pulse_gain` then loads on any header transfer, but `hdr_ready` is registered from the idle state and falls with the transfer, so a header is taken only in the idle state. Sign-off's proof attempt did not finish in its time. | The state term is redundant for this register. |
| 109 (control), `ros_sequencer.sv:319`, `!cp_pending && !cp_active` inverted as the clear condition of `run_count` | as release 1.0's mutant 107 | The clear is redundant in the states it guards. |

Release 1.1's figures beside release 1.0's are below (R12 and R08).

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

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: model checks, off-list, four-state (outputs and every gate enable), latency, layer, ECO reader and measurement checks, with their self-tests, and the self-test of the GDS antenna check |
| `make bench` | `signoff` on the testbench: lock, design, bench |
| `make function` | the same with coverage and mutants (the held bench and the second bench `tests/ros_extra_tb.sv`, whose runs are the drain rate, the held header, the threshold-edge case, beats cut by rst_ddc_n, beats taken just before it falls, and an item offered after two clk_ddc resets in quick succession) |
| `make check-gate-stuck` | every gate enable forced to 0 and to 1 against both benches; survivors must be listed in `tests/gate_stuck_listed.tsv` with their reason |
| `make synth`, `make place` | the flow to synthesis and to detailed placement |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route with its repair round, fill and GDS |
| `make eco` | the ECO stage: sign-off's timing groups measure the routed database, and rounds repair what they report and tap SRAM clocks again (at most four); the clean database is linked as `signed` |
| `make signoff` | everything from a clean checkout: flow, ECO stage, own checks, the whole `signoff` run, power table and clock report, the views and the GDS antenna check |
| `make power-table`, `make clock-report` | sign-off's instance power by kind and by unit; clock levels, insertion at each corner, register arrivals by unit, tree cells, gates and SRAM leads of the final database (the clock report fails on a delay cell in a clock path) |
| `make measure-rtl` | RTL simulation of the pulse period with 0 to 3 iterations and of the first edge at which `smp_ready` can take a beat after each reset, after a clk_ddc reset that meets a held pulse or replica header and after a second clk_ddc reset soon after a first, with the fate of a beat offered from the second release (specification, sections 3.3 and 5.2) |
| `make reset-margin` | how long after a clk_ddc edge at the pins a fall of `rst_ddc_n` must come for that edge to count as before it, at each corner of the final database |
| `make classes-STAGE` | failing clk_core setup endpoints of a saved stage by path class (SRAM read, multiplier, estimator, output gate, other) |
| `make views`, `make views-check` | hand-off views in `build/views` and their read-back against sign-off |
| `make early` | `signoff run --early` on the placed database |
| `make check-antennas-gds` | the kit's antenna deck, with a diode counted only from the metal that joins it, on the signed GDS with the SRAMs inside (about 16 minutes at 4 threads); fails on a cumulative metal ratio above 220 or any item of another rule, and lists each from 200 to 220 |
| `make check-offlist-all`, `check-floorplan`, `check-scan`, `check-layers` | the project's own checks on the flow's databases (`check-scan` flushes all 8 chains and runs the capture case of a closed gate; `check-floorplan` prints a miss listed in `signoff/pending` under `floorplan:ITEM` as FAIL and ends OPEN) |
| `make ci` | everything CI runs (`.ci/run`) |
| `make power-sources`, `make ir-feeds` | the chip feed points for IR drop, and the study of coarser feeds |
| `make pictures` | layout and clock tree pictures (set `QT_QPA_PLATFORM=offscreen` without a display) |
| `make gain-noise` | rounding noise of the last inverse by stage order |

Build results go to `build/`, which may be a link to a cache folder. Each
flow stage reruns when the content of its own inputs changes, not their
dates. The flow runs at 8 threads (`NUM_CORES` in `flow/flow.mk`,
`JOBS` for sign-off).

## Required tools

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  counts as signed off. Its antenna item does not see the metal and gates
  inside the SRAMs; `make check-antennas-gds` stands in for that part
  (a `tool:` row in `signoff/pending`).
- OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with
  `read_slang`, Verilator, Icarus Verilog 13 and KLayout.
- Python 3 with NumPy and pytest (CI installs pytest).

## Documents

The specification is in `doc/` (reStructuredText): the specification with
its floorplan, clocking and clock gating, the interface specification,
the unit interfaces, the design review, the integration notes and the
release note. Run records are in `runs/`, with the run table in
`runs/runs.rst`.
