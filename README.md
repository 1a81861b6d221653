# Matamata-EVB event builder

`evb` is the out-of-order event builder of a detector readout hub. It takes eight 8b/10b-decoded front-end links, one byte per link per 120 MHz cycle, keeps each fragment's payload in its link's own SRAM bank, tracks every open event in an SRAM directory, and sends each complete event as a header beat and the payload words of links 0 to 7 on a 64-bit valid/ready stream. Configuration and counters sit behind AHB-Lite on a 100 MHz fabric clock. It is built flat in IHP SG13G2 with twelve SRAM macros, full scan, clock gating and MBIST.

![routed design](runs/evb_routed.png)

The routed design of run r15: the eight fragment banks in two rows along the long edges, the directory and completion macros at the centre, logic in the band between.

## Targets and results

The RTL is frozen and the outline fixed (r05). The whole sign-off from a clean checkout of commit 984b78e (run r15) gives **SIGNOFF OPEN**: 28 checks pass, and the DRC check is open on one rule, the kit's global TopMetal2 density, which the block cannot meet because TopMetal2 belongs to the chip. It stands in `signoff/pending` with a reason that starts with `tool:`, and the floorplan check's test that nothing lies above TopMetal1 stands in for it. Every own check passes. The design is therefore **not signed off** by the sign-off command's verdict, and this one rule is the only item open.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, 32-byte fragments | 784 beats per kcycle or more | 785 | r15 (testbench `workload`), 984b78e |
| fragments dropped at peak load | 0 | 0 | r15, 984b78e |
| latency without contention | 14 cycles or fewer | 14 | r15 (testbench `latency`), 984b78e |
| core_clk 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup slack 0 or more | +0.366 ns (func, mbist), +16.45 ns (shift) | r15, 984b78e |
| fab_clk 100 MHz | setup slack 0 or more | met in the same modes | r15, 984b78e |
| hold at slow and fast, 50 ps uncertainty | slack 0 or more | +0.253 ns slow, +0.055 ns fast | r15, 984b78e |
| port budgets, exceptions, constraints | as specified | sdc, constrained, exceptions, clocks pass | r15, 984b78e |
| register skew at slow | under 200 ps (plan) | 169 ps | r15 (own clock check), 984b78e |
| SRAM clock advance at slow | 0.8 to 1.0 ns (plan) | 0.874 to 0.925 ns | r15 (own clock check), 984b78e |
| outline | 3:1 at 52% utilization, fixed at RTL freeze | 3948.96 x 1326.78 µm die (5,239,401 µm²), 53.8% after the ECOs | r05, r15 |
| instances | about 38,000 (planned at RTL freeze, ceiling 76,000) | 38,023 synthesized, 56,606 placed | r15, 984b78e |
| routing layers | Metal1 to TopMetal1 | nothing above TopMetal1; no global-route overflow | r10, r15 |
| supply | five taps per rail | ten TopMetal1 pins at the chip's taps, the sign-off's sources | r15, 984b78e |
| static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 0.28% (3.40 mV) at 39.36 mW | r15, 984b78e |
| DC current density | under 70% of the LEF limit at 1.25 times the workload's power | worst Metal1 segment 30% of that share, worst via 10% | r15, 984b78e |
| MBIST power | below the workload's | 26.3 mW per bank window against 39.36 mW | r15, 984b78e |
| DRC and LVS | clean, no waiver | main and density rules: TM2.c only (open, see above); LVS clean. Extra rules on the same GDS: 95 fill-spacing markers, fixed in the fill script (313ebda) but not yet rerun with the extra rules | r14, r15, 984b78e |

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
| `make power-reports` | IR drop and current density of the routed grid at 1.25 times the workload's power, in `build/pnr/power/` |
| `make signoff` | everything to GDS, the whole sign-off run and the own checks |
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
- The kit's extra rules found fill tiles 0.36 µm apart on r15's GDS (MnFil.b, TM1Fil.b). The fill script now drops such pairs, and the main and density rules were rerun on the fixed GDS, but the extra rules (two hours) were not (r14).
- The metal fill is in the GDS only, so the extracted parasitics and the timing views leave out its coupling, estimated at 3% to 5% more wire capacitance (r14). The setup slack at slow is +0.366 ns.
- The timing models are written in functional mode only. Scan and MBIST timing at the top needs the block's netlist and SPEF with the SDC of that mode.
- The timing models do not carry the reset pins' bound of half a `core_clk` period. At the slow corner they let `core_rst_n` arrive 5.9 ns later than the block's constraints allow, so the top has to keep the bound itself.
- The latency run now reaches the 14-cycle limit, with a zero-length and a normal header of one event ending in the same cycle (r12).
