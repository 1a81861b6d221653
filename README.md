# Matamata-EVB event builder

`evb` is the out-of-order event builder of a detector readout hub. It takes eight 8b/10b-decoded front-end links, one byte per link per 120 MHz cycle, keeps each fragment's payload in its link's own SRAM bank, tracks every open event in an SRAM directory, and sends each complete event as a header beat and the payload words of links 0 to 7 on a 64-bit valid/ready stream. Configuration and counters sit behind AHB-Lite on a 100 MHz fabric clock. It is built flat in IHP SG13G2 with twelve SRAM macros, full scan, clock gating and MBIST.

![placed design](runs/evb_placed.png)

The placed design of run r04: the eight fragment banks in two rows along the long edges, the directory and completion macros at the centre, logic in the band between.

## Targets and results

The design is **not signed off**. It has been placed, not yet routed, and no whole sign-off run has been made.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, 32-byte fragments | 784 beats per kcycle or more | 785 | testbench `workload`, 4ffa589 |
| fragments dropped at peak load | 0 | 0 | testbench `workload`, 4ffa589 |
| latency without contention | 14 cycles or fewer | 13 | testbench `latency`, 4ffa589 |
| core_clk 120 MHz, slow corner, OCV, 250 ps uncertainty | setup slack 0 or more | +0.420 ns after placement, ideal clocks | r04, 4ffa589 |
| fab_clk 100 MHz | setup slack 0 or more | met in the same run | r04, 4ffa589 |
| modes func, shift (25 MHz), mbist | every mode met | +0.420, +16.265, +0.420 ns after placement | r04, 4ffa589 |
| hold at slow and fast | 50 ps uncertainty, slack 0 or more | not run (no clock tree yet) | |
| port budgets, exceptions, constraints | as specified | early sign-off passes sdc, constrained, exceptions | r03, d5edd26 |
| outline | 3:1 at 52% utilization | 3953.76 x 1326.78 µm die, 51.9%, not yet frozen | r04, 4ffa589 |
| instances | about 31,000 | 38,007 synthesized, 48,701 placed | r01, r04 |
| routing layers | Metal1 to TopMetal1 | held by the floorplan check | r04, 4ffa589 |
| supply | five taps per rail | ten TopMetal1 pins under the chip's taps | r04, 4ffa589 |
| static IR drop | 1.6% at the workload's power | not run | |
| DC current density | under 70% of the LEF limit at 1.25 times that power | not run | |
| DRC and LVS | clean, no waiver | not run | |

## Building and testing

The test command, which CI runs, is `make ci`. It runs the sign-off's lock, design, testbench and mutant checks on the RTL, the flow from synthesis through global placement and scan stitching, the floorplan check and its failing case, equivalence of the stitched netlist with the RTL, and the early sign-off of the placed design in every mode.

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and testbench checks on the RTL |
| `make synth` | synthesized netlist in `build/synth/` (`FRAG_BLOCKS=16`, `32` or `64` for a trial) |
| `make equiv` | equivalence of a netlist with the RTL |
| `make pnr-place` | floorplan, grid, scan, placement, repair, timing by mode and the placed picture |
| `make early` | early sign-off of the scan-stitched placement |
| `make model` | the protocol models (outside CI) |

A stage is redone when the content of its inputs changes. Results go to `build/`, which may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 PDK in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, OpenROAD, Verilator and the synthesis, layout, simulation and equivalence programs that [tools/README.rst](tools/README.rst) names with their versions.

## Documents

- `doc/specification.rst`: the plan, with units, memories, pipeline, clocks, modes, floorplan and power grid.
- `doc/interface.rst`: ports, framing, outcomes, registers and reset behaviour.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `runs/README.rst`: the table of runs and their records.

## Open

- Clock tree, routing, GDS and a whole sign-off run are not done, so hold, IR drop, current density, DRC and LVS are unmeasured.
- The outline comes from the plan's cell-area estimate and is frozen only at RTL freeze.
- The instance count is above the planned 31,000 (r01 gives the reasons).
- Coverage is not yet held in CI.
