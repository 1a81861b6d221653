# Matamata-EVB event builder

`evb` is the out-of-order event builder of a detector readout hub. It takes eight 8b/10b-decoded front-end links, one byte per link per 120 MHz cycle, keeps each fragment's payload in its link's own SRAM bank, tracks every open event in an SRAM directory, and sends each complete event as a header beat and the payload words of links 0 to 7 on a 64-bit valid/ready stream. Configuration and counters sit behind AHB-Lite on a 100 MHz fabric clock. It is built flat in IHP SG13G2 with twelve SRAM macros, full scan, clock gating and MBIST.

![routed design](runs/evb_routed.png)

The routed design of run r18, release 1.0: the eight fragment banks in two rows along the long edges, the directory and completion macros at the centre, logic in the band between.

## Targets and results

This commit is release 1.0. Its layout and the figures below come from run r18, unless a row names another run. r18 ran `make signoff` on a clean checkout of commit 3947da2. The design, constraints, flow, checks and sign-off configuration of this commit are those of 3947da2. Later commits changed only documents, run records, the tools notes and the wire-margin script, whose rerun on the r18 build gave the same figures. The release is built by `make signoff` from this checkout alone.

The whole sign-off of r18 gives **SIGNOFF OPEN**: 28 checks pass, and the DRC check is open on one rule, the kit's global TopMetal2 density (TM2.c), which the block cannot meet because TopMetal2 belongs to the chip. It stands in `signoff/pending` with a reason that starts with `tool:`, and the floorplan check's test that nothing lies above TopMetal1 stands in for it. The kit's extra DRC rules ran on the same GDS in a run of their own and found nothing more. The sign-off command's release bars (`signoff run --release`) accept no open item and give SIGNOFF FAIL on the same rule alone. Every own check passes. The design is therefore **not signed off** by the sign-off command's verdict, and TM2.c is the only item open.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, 32-byte fragments | 784 beats per kcycle or more | 785 | r18 (testbench `workload`), 3947da2 |
| fragments dropped at peak load | 0 | 0 | r18, 3947da2 |
| latency without contention | 14 cycles or fewer | 14 | r18 (testbench `latency`), 3947da2 |
| core_clk 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup slack 0 or more | +0.617 ns (func, mbist), +16.44 ns (shift) | r18, 3947da2 |
| fab_clk 100 MHz | setup slack 0 or more | met in the same modes | r18, 3947da2 |
| hold at slow and fast, 50 ps uncertainty | slack 0 or more | +0.252 ns slow, +0.054 ns fast | r18, 3947da2 |
| setup with 10% more wire capacitance (fill not extracted) | slack 0 or more (own margin) | +0.027 ns in the flow's timer, which reads 0.2 ns below the sign-off | r17, r18, 3947da2 |
| port budgets, exceptions, constraints | as specified | sdc, constrained, exceptions, clocks pass | r18, 3947da2 |
| register skew at slow | under 200 ps (plan) | 170 ps | r18 (own clock check), 3947da2 |
| SRAM clock advance at slow | 0.8 to 1.0 ns (plan) | 0.873 to 0.924 ns | r18 (own clock check), 3947da2 |
| outline | 3:1 at 52% utilization, fixed at RTL freeze | 3948.96 x 1326.78 µm die (5,239,401 µm²), 53.8% after the ECOs | r05, r18 |
| instances | about 38,000 (planned at RTL freeze, ceiling 76,000) | 38,023 synthesized, 56,606 placed | r18, 3947da2 |
| routing layers | Metal1 to TopMetal1 | nothing above TopMetal1; no global-route overflow | r10, r18 |
| supply | five taps per rail | ten TopMetal1 pins at the chip's taps, the sign-off's sources | r18, 3947da2 |
| static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 0.28% (3.40 mV) at 39.36 mW; 0.43% (5.14 mV) in the own grid report at 39.95 mW, 1.25 times the router's power of the workload | r18, 3947da2 |
| DC current density | under 70% of the LEF limit at 1.25 times the workload's power | worst Metal1 segment 30% of that share, worst via 10% | r18, 3947da2 |
| MBIST power | below the workload's | 26.4 mW at most per macro window against 39.36 mW | r18, 3947da2 |
| DRC and LVS | clean, no waiver | main, density and extra rules: TM2.c only (open, see above); LVS clean | r18, 3947da2 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built by `make views`; the read-back passes 64 of 64 checks | r18, 3947da2 |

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
| `make checks` | the project's own checks: scan shift, reset, gate-level MBIST, MBIST status, clock, MBIST power, current density, and `make check-cases` for their failing cases |
| `make wire-margin` | timing of the routed layout with every wire capacitance 0% and 10% higher, as a bound on the fill's effect |
| `make power-reports` | IR drop and current density of the routed grid at 1.25 times the workload's power, in `build/pnr/power/` |
| `make signoff` | everything to GDS, the views, the whole sign-off run with the main and density DRC rules, the own checks and the views' read-back; `DRC_RULES=all` adds the kit's extra rules, about two more hours |
| `make early` | early sign-off of the scan-stitched placement |
| `make model` | the protocol models (outside CI) |

A stage is redone when the content of its inputs changes. Results go to `build/`, which may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off, the IHP SG13G2 PDK in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, OpenROAD, Verilator, ngspice and the synthesis, layout, simulation and equivalence programs that [tools/README.rst](tools/README.rst) names with their versions.

## Documents

- `doc/specification.rst`: the plan, with units, memories, pipeline, clocks, modes, floorplan and power grid.
- `doc/interface.rst`: ports, framing, outcomes, registers and reset behaviour.
- `doc/integration.rst`: placement in the chip, supply, clocks, test and the hand-off views.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `runs/README.rst`: the table of runs and their records.

## Open

- The kit's global TopMetal2 density rule (TM2.c) fails at 0%, because the requirements leave TopMetal2 to the chip. Every other density rule passes after fill.
- The metal fill is in the GDS only, so the extracted parasitics and the timing views leave out its capacitance. It is bounded, not measured: with every wire capacitance 10% higher the flow's timer still reads +0.027 ns of setup slack at slow (r17, r18), where the sign-off reads +0.617 ns without the margin. The worst path loses about 50 ps for each 1% of wire capacitance.
- The timing models are written in functional mode only. Scan and MBIST timing at the top needs the block's netlist and SPEF with the SDC of that mode.
- The timing models do not carry the reset pins' bound of half a `core_clk` period. At the slow corner they let `core_rst_n` arrive 5.9 ns later than the block's constraints allow, so the top has to keep the bound itself.
- The latency run reaches the 14-cycle limit, with a zero-length and a normal header of one event ending in the same cycle (r12). The store's pace margins are thin (r12): 46 idle cycles against 48 in the bank-bound case, and 2,064 cycles an event against the pace check's 2,066 at 2 KB.
- Six mutants survive the bench (r07): three registers without reset that are loaded before any use, a clock pin inverted on one pointer macro, which a zero-delay simulation cannot see, and two ingress conditions that the ports cannot reach. The mutant check passes with 26 of 30 and 18 of 20.
- The router's power engine reads the workload at 31.96 mW and the sign-off's at 39.36 mW. The grid reports use the router's figure and state the other (integration notes, Power).
