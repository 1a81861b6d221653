# Matamata-EVB event builder

`evb` is the out-of-order event builder of a detector readout hub. It takes eight 8b/10b-decoded front-end links, one byte per link per 120 MHz cycle, keeps each fragment's payload in its link's own SRAM bank, tracks every open event in an SRAM directory, and sends each complete event as a header beat and the payload words of links 0 to 7 on a 64-bit valid/ready stream. Configuration and counters sit behind AHB-Lite on a 100 MHz fabric clock. It is built flat in IHP SG13G2 with twelve SRAM macros, full scan, clock gating and MBIST.

![routed design](runs/evb_routed.png)

The routed design of runs r05 to r08: the eight fragment banks in two rows along the long edges, the directory and completion macros at the centre, logic in the band between.

## Targets and results

The RTL is frozen and the outline fixed (r05). A whole sign-off run from a clean checkout (r08) gives **SIGNOFF PASS** from the sign-off command, with 29 checks passed. The design is still **not signed off**, because the project's own clock check fails: register skew after routing and the SRAM clock advance of four banks miss the plan's targets. `signoff/pending` lists every open item with its figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, 32-byte fragments | 784 beats per kcycle or more | 785 | r08 (testbench `workload`), 1c191ae |
| fragments dropped at peak load | 0 | 0 | r08, 1c191ae |
| latency without contention | 14 cycles or fewer | 13 | r08 (testbench `latency`), 1c191ae |
| core_clk 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup slack 0 or more | +0.045 ns (func, mbist), +16.04 ns (shift) | r08, 1c191ae |
| fab_clk 100 MHz | setup slack 0 or more | met in the same modes | r08, 1c191ae |
| hold at slow and fast, 50 ps uncertainty | slack 0 or more | +0.254 ns slow, +0.072 ns fast | r08, 1c191ae |
| port budgets, exceptions, constraints | as specified | sdc, constrained, exceptions, clocks pass | r08, 1c191ae |
| register skew at slow | under 200 ps (plan) | 299 ps, open | r08, 1c191ae |
| SRAM clock advance at slow | 0.8 to 1.0 ns (plan) | 0.938 to 1.026 ns, open | r08, 1c191ae |
| outline | 3:1 at 52% utilization, fixed at RTL freeze | 3948.96 x 1326.78 µm die, 51.7% after placement and repair | r05, 835583a |
| instances | about 38,000 (planned at RTL freeze, ceiling 76,000) | 38,150 synthesized, 55,185 placed | r01, r08 |
| routing layers | Metal1 to TopMetal1 | nothing above TopMetal1 | r08, 1c191ae |
| supply | five taps per rail | ten TopMetal1 pins at the chip's taps, the sign-off's sources | r08, 1c191ae |
| static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 0.19% (2.29 mV) at 38.44 mW | r08, 1c191ae |
| DC current density | under 70% of the LEF limit at 1.25 times the workload's power | worst Metal1 segment 37% of that share, worst via 4% | r08, 1c191ae |
| MBIST power | below the workload's | 26.0 mW per bank against 38.44 mW | r08, 1c191ae |
| DRC and LVS | clean, no waiver | 0 markers (main rules; extra rules not run), LVS clean | r08, 1c191ae |

## Building and testing

The test command, which CI runs, is `make ci`. It runs the sign-off's lock, design, testbench and mutant checks on the RTL, the flow from synthesis through global placement and scan stitching, the floorplan check and its failing case, the failing case of the abstract's read-back, equivalence of the stitched netlist with the RTL, and the early sign-off of the placed design in every mode.

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and testbench checks on the RTL |
| `make synth` | synthesized netlist in `build/synth/` (`FRAG_BLOCKS=16`, `32` or `64` for a trial) |
| `make equiv` | equivalence of a netlist with the RTL |
| `make pnr-place` | floorplan, grid, scan, placement, repair, timing by mode and the placed picture |
| `make pnr-route` | clock tree, routing, fill, GDS, final views and the routed picture |
| `make views` | hand-off views in `build/pnr/views/`: GDS, abstract LEF, Liberty and SPEF at three corners, netlists, SDC by mode |
| `make views-check` | read-back of the views against the design, and `make views-check-bad` for its failing case |
| `make checks` | the project's own checks: scan shift, reset, gate-level MBIST, clock, MBIST power, current density |
| `make signoff` | everything to GDS, the whole sign-off run and the own checks |
| `make early` | early sign-off of the scan-stitched placement |
| `make model` | the protocol models (outside CI) |

A stage is redone when the content of its inputs changes. Results go to `build/`, which may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 PDK in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, OpenROAD, Verilator and the synthesis, layout, simulation and equivalence programs that [tools/README.rst](tools/README.rst) names with their versions.

## Documents

- `doc/specification.rst`: the plan, with units, memories, pipeline, clocks, modes, floorplan and power grid.
- `doc/interface.rst`: ports, framing, outcomes, registers and reset behaviour.
- `doc/integration.rst`: placement in the chip, supply, clocks, test and the hand-off views.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `runs/README.rst`: the table of runs and their records.

## Open

- Register skew after routing (299 ps) and the SRAM clock advance of four banks (up to 1.026 ns) miss the plan's targets. Three attempts on the tree missed the skew.
- Global routing overflows on 32 gcell edges that still have free tracks. Detailed routing is clean.
- The kit's extra DRC rules and its density rules were not run.
- The timing models are written in functional mode only. Scan and MBIST timing at the top needs the block's netlist and SPEF with the SDC of that mode.
- The timing models do not carry the reset pins' bound of half a `core_clk` period. At the slow corner they let `core_rst_n` arrive 5.9 ns later than the block's constraints allow, so the top has to keep the bound itself.
