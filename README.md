# Matamata-EVB event builder

`evb` is the out-of-order event builder of a detector readout hub. It takes eight 8b/10b-decoded front-end links, one byte per link per 120 MHz cycle, keeps each fragment's payload in its link's own SRAM bank, tracks every open event in an SRAM directory, and sends each complete event as a header beat and the payload words of links 0 to 7 on a 64-bit valid/ready stream. Configuration and counters sit behind AHB-Lite on a 100 MHz fabric clock. It is built flat in IHP SG13G2 with twelve SRAM macros, full scan, clock gating and MBIST.

![routed design](runs/evb_routed.png)

The routed design of run r27, release 1.1: the eight fragment banks in two rows along the long edges, the directory and completion macros at the centre, logic in the band between.

## Targets and results

This commit is release 1.1. Its layout and the figures below come from run r27, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit ac6b790, unless a row names another run. Later commits change documents, run records and the pending list, which `make signoff` does not build, and fold the clock ECO's two copies of its resizing trials into one procedure (6e78237); rebuilt from the clock ECO on, that gives the release's database, DEF and netlist byte for byte, and its GDS but for the dates in the GDS headers (run r27). The release is built by `make signoff` from this checkout alone.

The whole sign-off of r27 gives **SIGNOFF PASS**: 28 checks pass, with the kit's main DRC rules on the filled GDS; the lock check is not applicable in a clean checkout. The kit's extra rules ran on the same GDS in a run of their own and found nothing. The sign-off command's release bars (`signoff run --release`) pass on the same build, with 29 items and the record check against `runs/signoff.csv`. The kit's density rules run on the same GDS in the configuration variant `evb-density` (`make signoff-density`), because their global windows and TopMetal2 belong to the chip. Every density rule passes there except the global TopMetal2 density (TM2.c, 25%), which stands open in `signoff/pending` as the chip's: the block draws nothing on TopMetal2, and the chip's trunks and fill must bring that layer to its density. Every own check passes but one: the clock check's bound on the routed layout's utilization, 52% within 2 points, is missed at 54.1%, by 3,800 µm² of cells, and stands in `signoff/pending`. Placement and repair, the specification's measure of utilization, give 52.4%. Because the block counts as signed off only when the command passes and every own check passes, release 1.1 is **not fully signed off** until that bound is met or area is recovered (see Open).

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, 32-byte fragments | 784 beats per kcycle or more | 785 | r27 (testbench `workload`) |
| fragments dropped at peak load | 0 | 0 | r27 |
| latency without contention | 14 cycles or fewer | 14 | r27 (testbench `latency`) |
| core_clk 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup slack 0 or more | +0.628 ns (func, mbist), +16.49 ns (shift) | r27 |
| fab_clk 100 MHz | setup slack 0 or more | met in the same modes | r27 |
| hold at slow and fast, 50 ps uncertainty | slack 0 or more | +0.203 ns slow, +0.080 ns fast | r27 |
| data slew at slow | 1.04 ns at most (plan), SRAM inputs 0.595 ns (Liberty) | met in every mode (sign-off's electrical check), worst 0.890 ns | r27 |
| setup with 10% more wire capacitance | a loss well under 0.2 ns (own aim) | 0.147 ns: +0.614 to +0.467 ns in the flow's timer on its own extraction (`make wire-margin`) | r27 |
| setup with the fill's capacitance | slack 0 or more (own measure) | +0.551 ns with the fill floating, +0.525 ns with it grounded, against +0.671 ns without it, in the flow's timer on the sign-off's extraction | r27 (`make fill-capacitance`) |
| register skew at slow | under 200 ps (plan) | 175 ps in the sign-off's clock_skew_ns and in the own clock check | r27 |
| SRAM clock advance at slow | 0.8 to 1.0 ns (plan) | 0.878 to 0.917 ns | r27 (own clock check) |
| port budgets, exceptions, constraints | as specified | sdc, constrained, exceptions, clocks pass | r27 |
| outline | 3:1 at 52% utilization, fixed at RTL freeze | 3948.96 x 1326.78 µm die (5,239,401 µm²), 52.4% after placement and repair; 54.1% after the ECOs, over the clock check's 54% (see Open) | r05, r27 |
| instances | about 38,000 (planned at RTL freeze, ceiling 76,000) | 38,023 synthesized, 56,400 placed | r27 |
| routing layers | Metal1 to TopMetal1 | nothing above TopMetal1; no global-route overflow | r27 |
| supply | five taps per rail | ten TopMetal1 pins at the chip's taps, the sign-off's sources | r27 |
| static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 0.29% (3.49 mV) at 38.92 mW in the sign-off; 0.51% (6.09 mV) in the own grid report at 48.66 mW, 1.25 times the sign-off's power of the workload | r27 |
| DC current density | under 70% of the LEF limit at 1.25 times the workload's power | worst Metal1 segment 32% of that share and worst via 10% on the sign-off's currents (own check); 37% and 10% in the own grid report | r27 |
| MBIST power | below the workload's | 25.8 mW at most per macro window against 38.92 mW | r27 |
| DRC and LVS | clean, no waiver | main and extra rules clean, LVS clean; density rules clean but for TM2.c, the chip's | r27 |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all built by `make views`; the read-back passes 665 checks | r27 |

## Changes since release 1.0

- The block's sign-off runs the main DRC rules, and the density rules run in a variant of their own, `evb-density`. The `tool:` row for TM2.c is gone.
- Every mode's constraints set a data slew limit of 1.04 ns. The tag macro's address net, which detoured 901 µm round the pointer macros behind a 2.25 ns slew, is buffered at global route (run r23).
- Repair buffers nets longer than 1,392 µm, the repeater length for this library. A first bound of 400 µm (run r24) filled long nets with one-drive buffers, and the slow corner then lost 0.316 ns for 10% more wire capacitance; it now loses 0.147 ns, and placement needs 1,839 fewer buffers (run r26).
- The flow's extraction and the clock check use the technology LEF's via resistances, as the sign-off does (runs r20, r23).
- The timing ECO repairs slew, and works in rounds until no slew, capacitance or fanout limit is broken on the extracted wires. Its setup margin is 0.1 ns, from the fill's measured cost (runs r24, r26).
- The clock ECO speeds up SRAM macros that routing leaves late, as it does late register leaves (run r26).
- The fill's capacitance is measured (runs r21, r24 and r27, `make fill-capacitance`). On the release layout it adds 8.6% (floating) to 10.5% (grounded) to the wire capacitance, which the sign-off's extraction does not see.
- The timing models cover the functional, scan-shift and MBIST modes at three corners, with recovery and removal arcs on the reset pins (run r22).
- The grid reports use 1.25 times the larger of the router's and the sign-off's workload power, and the difference between the two engines is traced to the flip-flops' unconditional internal-power groups (run r19).

## Building and testing

The test command, which CI runs, is `make ci`. It runs the sign-off's lock, design, testbench and mutant checks on the RTL, the flow from synthesis through global placement and scan stitching, the floorplan check and its failing case, the failing cases of the abstract's and the timing models' read-back, equivalence of the stitched netlist with the RTL, and the early sign-off of the placed design in every mode.

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and testbench checks on the RTL |
| `make synth` | synthesized netlist in `build/synth/` (`FRAG_BLOCKS=16`, `32` or `64` for a trial) |
| `make equiv` | equivalence of a netlist with the RTL |
| `make pnr-place` | floorplan, grid, scan, placement, repair, timing by mode and the placed picture |
| `make pnr-route` | clock tree, routing, fill, GDS, final views and the routed picture |
| `make views` | hand-off views in `build/pnr/views/`: GDS, abstract LEF, Liberty for each mode at three corners, SPEF at three corners, netlists, SDC by mode |
| `make views-check` | read-back of the views against the design, and `make views-check-bad` for its failing case |
| `make checks` | the project's own checks: scan shift, reset, gate-level MBIST, MBIST status, clock, MBIST power, current density, and `make check-cases` for their failing cases |
| `make wire-margin` | timing of the routed layout with every wire capacitance 0% and 10% higher, the fill's measured effect |
| `make wire-fit` | the layers' wire values fitted to the sign-off's extraction of a built layout (`WIRE_FIT_BUILD=` a build with `pnr/` and `signoff/evb/`), with the slack of the sign-off's worst endpoints on each extraction and estimate |
| `make fill-capacitance` | the fill's capacitance on a built layout (`FILL_CAP_BUILD=` a build with `pnr/` and `signoff/evb/`), with the setup and slew slack it leaves |
| `make power-reports` | IR drop and current density of the routed grid at 1.25 times the workload's power, in `build/pnr/power/` |
| `make signoff` | everything to GDS, the views, the whole sign-off run with the main DRC rules, the own checks and the views' read-back; `DRC_RULES=all` adds the kit's extra rules, about two more hours |
| `make signoff-density` | the kit's density rules on the same GDS, in the sign-off variant `evb-density` |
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

- The routed layout's utilization is 54.1%, over the clock check's bound of 52% within 2 points by 3,800 µm² (run r27). The register clock tree holds 3,452 buffers of 63,950 µm², and 1,001 of its 2,366 leaves are an `sg13g2_buf_8` or `_16` for at most eight sinks; hold repair keeps 1,941 buffers of 17,752 µm² under a margin of 0.1 ns at every endpoint, a margin set for the macros' data inputs. A tree built for slower clock edges cost about 0.75 ns of setup (run r26). A hold margin by endpoint, 0.07 ns off the macros, kept 1,623 hold buffers of 15,430 µm² and 54.0% in run r29, whose layout missed the skew bound at 212 ps. The leaves' sizes are the next area recovery.
- The kit's global TopMetal2 density rule (TM2.c) reads 0% on the block and stands open in the density variant as the chip's. The chip's trunks and fill must bring TopMetal2 over the block to 25%.
- The fill is drawn in the GDS only, so the sign-off's extraction and the timing models leave out its capacitance. It is measured instead (`make fill-capacitance`, r27): it costs the release layout 0.12 to 0.15 ns of setup at slow, on the port path from `out_ready`, more than the timing ECO's setup margin of 0.1 ns, which was set from the 0.07 to 0.09 ns of r24's layout. The margin did not bind here, as the ECO found no setup path under it, but it should follow the new measurement.
- The flow's extraction now takes the router's older engine, and estimates take the project's wire table, with the sign-off's resistances and TopMetal1's capacitance (run r28). On the release layout the flow's timer then reads the sign-off's 20 worst setup endpoints within 0.056 ns of the sign-off's extraction, against 0.168 ns before, and hold at global route 0.069 ns above it on average, against 0.132 ns. No layout has been built with either yet, and the repair margins before routing were set on the platform's table.
- The tag macro's address drivers still stand north of the pointer macros. Their net is buffered, not shortened (run r23).
- The clock ECO's result varies with the layout: in run r26 one layout ended with 230 ps of register skew, behind a clock gate whose single size drove a buffer that the ECO itself had grown. The release layout ends at 175 ps.
- The latency run reaches the 14-cycle limit, with a zero-length and a normal header of one event ending in the same cycle (r12). The store's pace margins are thin (r12): 46 idle cycles against 48 in the bank-bound case, and 2,064 cycles an event against the pace check's 2,066 at 2 KB.
- Six mutants survive the bench (r07): three registers without reset that are loaded before any use, a clock pin inverted on one pointer macro, which a zero-delay simulation cannot see, and two ingress conditions that the ports cannot reach. The mutant check passes with 26 of 30 and 18 of 20.
- The sign-off's power engine reads the workload 23% above the router's, because it counts the flip-flops' unconditional internal-power groups on top of their conditional ones. The router's figure is the better reading (run r19), but the grid reports use the larger until that is settled.
- The timing models' removal arcs on the reset pins are the early side of the block's bound, not a check that the block times (run r22).
