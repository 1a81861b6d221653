# Matamata-EVB event builder

`evb` is the out-of-order event builder of a detector readout hub. It takes eight 8b/10b-decoded front-end links, one byte per link per 120 MHz cycle, keeps each fragment's payload in its link's own SRAM bank, tracks every open event in an SRAM directory, and sends each complete event as a header beat and the payload words of links 0 to 7 on a 64-bit valid/ready stream. Configuration and counters sit behind AHB-Lite on a 100 MHz fabric clock. It is built flat in IHP SG13G2 with twelve SRAM macros, full scan, clock gating and MBIST.

![routed design](runs/evb_routed.png)

The routed design of run r45, release 1.6: the eight fragment banks in two rows along the long edges, the directory and completion macros at the centre, logic and 94 groups of spare cells in the band between, and the read-ahead store, its group copies included, in its region by the south edge.

## Release 1.6

Release 1.6 mends two faults of the AHB-Lite crossing that appear when one clock domain is reset alone, on release 1.5's RTL. Its ports, outline, pin order, floorplan, grid, spare cells, full scan and MBIST are release 1.5's, and so are its throughput and latency. The layout is new.

- A core reset that met a core register read in its last two `fab_clk` cycles ended the read OKAY with 0, because the reset cleared the read-data register while the fabric side's synchronizers still showed the acknowledge. The register now has no reset and loads only in a read, so such a read ends OKAY with the value read or with ERROR.
- A fabric reset while the core was in reset let `STATUS.core_ready` read 1 in the third and fourth cycles after the release, and a core access there got a late ERROR, because the second pair of the core-ready synchronizer reset to 1. That pair now has no reset and follows the core through a fabric reset, so `core_ready` reads 0 and a core access gets the two-cycle ERROR while the core is in reset, and transfers from the third cycle complete while it runs (*Event builder specification*, section Clocks, resets and modes).

The testbench's `resets` run gains both cases: a core reset swept across 73 core register reads in steps of 1.5 ns, and a fabric reset of 1 to 6 cycles with the core in reset, with `STATUS` and a core access in every cycle after the release. On release 1.5's RTL the run fails (13 reads OKAY with 0, `core_ready` 1 in cycles 3 and 4, ERROR after 3 and 2 wait states), and on release 1.6's it passes. The scan shift check accepts any value from the 34 registers without a reset before its pattern arrives, at the positions that it traces in the layout. `make equiv-base` still proves release 1.5's RTL against release 1.4's; release 1.6's two changes pair with release 1.5's registers only by behaviour, so its RTL has no register-by-register proof against release 1.5's ([tools/README.rst](tools/README.rst)).

The first layout of the new RTL missed the utilization bound (54.038%) and the wire margin (0.230 ns). The cause, found among five layouts (run r43), was partly a shared tie net that placement and repair had buffered out to the new tied reset pins. Tree repair now takes such tie nets apart and gives each cluster of loads a tie cell of its own.

The figures below come from run r45, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 60acdf7, unless a row names another run. The sign-off gives **SIGNOFF PASS** with 29 checks, and the release bars (`signoff run --release`) on the same build pass 30 with the renewed record. Every own check and its failing case passes, and so does the views' read-back with its 687 checks. The kit's extra DRC rules and the density variant ran on the GDS of the same layout in the working build (its routed DEF equals r45's): the extra rules pass, and the density variant leaves only TM2.c, the chip's, open. Setup at slow loses 0.122 ns with 10% more wire capacitance, within the aim of 0.15 ns, and utilization is 53.999% against the bound of 54%. Release 1.6 is therefore **signed off** at the specification's targets. Run r44 signed off the same layout at commit a79f2e0, where the scan shift check still expected a reset value from every register and failed on the 34 without one.

| figure | release 1.5 (r42) | release 1.6 (r45) |
|---|---|---|
| power, sign-off's and router's engines | 30.76, 25.78 mW | 31.30, 26.34 mW |
| cells after synthesis; placed instances | 38,875; 57,410 | 38,569; 57,066 |
| cell area routed, utilization | 1,298,466 µm², 53.970% | 1,299,952 µm², 53.999% |
| setup slack at slow, func and mbist; fast; shift at slow | +1.003, +2.879, +16.832 ns | +0.940, +2.777, +16.715 ns |
| hold slack at slow, typical, fast | +0.179, +0.112, +0.032 ns | +0.087, +0.063, +0.033 ns |
| setup at slow with 10% more wire capacitance | +1.040 to +0.922 ns (0.118 ns) | +0.981 to +0.859 ns (0.122 ns) |
| register skew, sign-off and own check; clock slew at typical | 175, 176 ps; 119 ps | 197, 168 ps; 118 ps |
| SRAM clock advance at slow | 0.883 to 0.925 ns | 0.855 to 0.891 ns |
| static IR drop, sign-off and own grid report | 4.02, 6.21 mV | 4.00, 5.33 mV |
| DC current density, worst Metal1 and via share (own check) | 42%, 13% | 35%, 10% |
| MBIST power, worst macro window | 25.3 mW | 26.0 mW |
| throughput, latency | 785 beats per kcycle, 14 cycles | 785 beats per kcycle, 14 cycles |

## Release 1.6: targets and results

| target | specification | release 1.6 | run, commit |
|---|---|---|---|
| sustained throughput, 32-byte fragments | 784 beats per kcycle or more | 785 | r45 (testbench `workload`) |
| fragments dropped at peak load | 0 | 0 | r45 |
| latency without contention | 14 cycles or fewer | 14 | r45 (testbench `latency`) |
| core_clk 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup slack 0 or more | +0.940 ns (func, mbist), +16.72 ns (shift) | r45 |
| fab_clk 100 MHz | setup slack 0 or more | met in the same modes | r45 |
| hold at slow, typical and fast, 50 ps uncertainty | slack 0 or more | +0.087 ns slow, +0.063 ns typical, +0.033 ns fast, in every mode | r45 |
| data slew at slow | 1.04 ns at most (plan), SRAM inputs 0.595 ns (Liberty) | met in every mode (sign-off's electrical check) | r45 |
| registers' clock slew at typical | 150 ps at most (sign-off) | 118 ps | r45 |
| register skew at slow | under 200 ps (plan) | 197 ps in the sign-off's clock_skew_ns, 168 ps in the own clock check | r45 |
| SRAM clock advance at slow | 0.8 to 1.0 ns (plan) | 0.855 to 0.891 ns | r45 (own clock check) |
| setup at slow with 10% more wire capacitance | loses at most 0.15 ns (plan) | 0.122 ns (+0.981 to +0.859 ns, `make wire-margin`); the fill costs 0.046 ns floating, as drawn, and 0.054 ns grounded (`make fill-capacitance`) | r45 |
| port budgets, exceptions, constraints | as specified | sdc, constrained, exceptions, clocks pass | r45 |
| outline | 3:1 at 52 ± 2% utilization, fixed at RTL freeze | 3948.96 x 1326.78 µm die (5,239,401 µm²), 53.999% routed | r05, r45 |
| instances | about 38,000 (planned at RTL freeze, ceiling 76,000) | 57,066 placed, 38,569 after synthesis | r45 |
| routing layers | Metal1 to TopMetal1 | nothing above TopMetal1 | r45 |
| supply | five taps per rail | ten TopMetal1 pins at the chip's taps, the sign-off's sources | r45 |
| static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 0.33% (4.00 mV) at 31.30 mW in the sign-off; 0.44% (5.33 mV) in the own grid report at 39.12 mW, 1.25 times the sign-off's power of the workload | r45 |
| DC current density | under 70% of the LEF limit at 1.25 times the workload's power | worst Metal1 segment 35% of that share and worst via 10% on the sign-off's currents (own check) | r45 |
| MBIST power | below the workload's | 26.0 mW at most per macro window against 31.30 mW | r45 |
| workload power, typical corner | at least 10% below release 1.4's (aim of release 1.5) | 31.30 mW in the sign-off's engine (−15.9%), 26.34 mW in the router's (−11.3%) | r45 |
| DRC and LVS | clean, no waiver | main rules clean, LVS clean; extra rules clean and density rules clean but for TM2.c, the chip's, on the same layout | r45 |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all built by `make views`, with the spare-cell list; the read-back passes 687 checks | r45 |

## Release 1.5

Release 1.5 is a new base that carries release 1.4's function, `EVICT_ERR` included, in its RTL and testbench, and recovers power in the RTL. Its ports, outline, pin order, floorplan, grid, spare cells, full scan and MBIST are release 1.4's, and so are its throughput and latency. Two RTL changes make the saving (*Event builder specification*, section Power):

- The read-ahead store's write data and tag reach each quarter of its 48 entries through a copy of their own, which loads only in the cycle before one of that quarter's entries is written. It takes the place of the register after the bank-select OR, so a returned word no longer reaches all 3,696 entry data and tag pins.
- Clock gates on registers that were clocked every cycle but hold their value in most: the control block's counter events and their sums, and the self-test pipelines of the directory, the completion queue and the bank ports.

Each new gate has `scan_en` as its test enable and is enabled during reset, and each gate and hold has an assertion beside it in the RTL, shown firing with its enable forced wrong (`make check-assertions-bad`). The RTL is proved equivalent to release 1.4's (commit 6b7537c) by `make equiv-base`, register by register for the gates and from reset for the store's copies, which have no partner (*Design review*, W1). Each change was judged at placement against release 1.4's RTL placed by the same flow (run r40).

The figures below come from run r42, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 3b42318, unless a row names another run. Later commits change documents, run records and `runs/signoff.csv`, which `make signoff` does not build, and two scripts of the views' read-back (a shared search for a pin in the models, and the folder of its failing case's report), which leave its reports as they were on r42's build. The sign-off gives **SIGNOFF PASS** with 29 checks (the record renewed by that run), and the release bars (`signoff run --release`) on the same build pass 30 with that record. Every own check and its failing case passes, and so does the views' read-back with its 687 checks. The kit's extra DRC rules pass on the same GDS in a run of their own, and the density variant leaves only TM2.c, the chip's TopMetal2, open, as in release 1.4. Setup at slow loses 0.118 ns with 10% more wire capacitance, within the aim of 0.15 ns. The workload's power is 30.76 mW in the sign-off's engine, 17.4% below release 1.4's 37.23 mW, and 25.78 mW in the router's (`make power-reports`), 13.2% below 29.69 mW, so the aim of 10% in both engines is met. Release 1.5 is therefore **signed off** at the specification's targets.

Run r41 (commit 95067f4) built the same RTL first. Its layout missed the wire-margin aim by 2 ps, because the timing ECO measured the loss against the bounded paths of the reset and test inputs, which no mode times so, and its views' read-back failed on `out_data[0]`, because the check read the model's tables without the output pin's own capacitance, which a top's timer adds. Both are mended in the flow and the check, and r42 is the release's run. The RTL and the testbench are r41's, and so is the layout up to the timing ECO: the synthesized netlist and the clock ECO's DEF of both runs are the same.

### Before and after

Release 1.4's figures are those of run r38 on its own layout. Its power by class, flip-flop pins and registers are those of its function rebuilt on the flow of this branch (commit 6b7537c, runs r39 and r40), since r38's network report gives no per-pin or per-group figures. Power is the workload's at the typical corner, in the sign-off's engine unless named.

| figure | release 1.4 | release 1.5 (r42) |
|---|---|---|
| power, sign-off's engine | 37.23 mW (r38; 37.29 rebuilt, r40) | 30.76 mW (−17.4%) |
| power, router's engine (`make power-reports`) | 29.69 mW (r38) | 25.78 mW (−13.2%) |
| register tree: cells, power | 3,861 cells, 7.79 mW | 4,216 cells, 6.96 mW |
| flip-flops | 18.21 mW | 13.08 mW |
| flip-flops' clock pins and data pins, router's engine | 4.39 and 4.43 mW | 3.87 and 2.32 mW |
| clock gates: count, power | 610, 1.29 mW | 626, 1.31 mW |
| macros | 5.14 mW | 5.14 mW |
| logic, and other buffers and inverters | 1.07 and 3.24 mW | 1.15 and 2.64 mW |
| registers, behind a clock gate | 13,357, 12,206 (91.4%) | 13,588, 12,702 (93.5%) |
| register clock pins on ungated leaves (`make gate-report`) | 1,665 | 1,460 |
| cells after synthesis; placed instances | 38,407; 56,894 | 38,875; 57,410 |
| cell area routed, utilization | 1,281,280 µm², 53.6% | 1,298,466 µm², 53.97% |
| setup slack at slow, func and mbist; fast; shift at slow | +0.833, +2.707, +16.537 ns | +1.003, +2.879, +16.832 ns |
| hold slack at slow, typical, fast | +0.239, +0.124, +0.036 ns | +0.179, +0.112, +0.032 ns |
| setup at slow with 10% more wire capacitance (`make wire-margin`) | +0.816 to +0.689 ns (0.127 ns, r36) | +1.040 to +0.922 ns (0.118 ns) |
| fill's cost to setup at slow (`make fill-capacitance`) | 0.136 ns floating, 0.154 ns grounded (r36) | none floating (+1.001 to +1.006 ns), 0.018 ns grounded; the fill adds 8.6 to 9.7% to the wire capacitance |
| register skew, sign-off and own check | 173, 168 ps | 175, 176 ps |
| SRAM clock advance at slow | 0.885 to 0.933 ns | 0.883 to 0.925 ns |
| clock slew at typical | 127 ps | 119 ps |
| static IR drop, sign-off and own grid report | 4.76, 7.01 mV | 4.02, 6.21 mV |
| DC current density, worst Metal1 and via share (own check) | 40%, 11% | 42%, 13% |
| MBIST power, worst macro window | 24.9 mW | 25.3 mW |
| throughput, latency | 785 beats per kcycle, 14 cycles | 785 beats per kcycle, 14 cycles |
| new clock gates' worst enable slack at slow | \- | +2.175 ns (`make gate-report`) |

## Release 1.5: targets and results

| target | specification | release 1.5 | run, commit |
|---|---|---|---|
| sustained throughput, 32-byte fragments | 784 beats per kcycle or more | 785 | r42 (testbench `workload`) |
| fragments dropped at peak load | 0 | 0 | r42 |
| latency without contention | 14 cycles or fewer | 14 | r42 (testbench `latency`) |
| core_clk 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup slack 0 or more | +1.003 ns (func, mbist), +16.83 ns (shift) | r42 |
| fab_clk 100 MHz | setup slack 0 or more | met in the same modes | r42 |
| hold at slow, typical and fast, 50 ps uncertainty | slack 0 or more | +0.179 ns slow, +0.112 ns typical, +0.032 ns fast, in every mode | r42 |
| data slew at slow | 1.04 ns at most (plan), SRAM inputs 0.595 ns (Liberty) | met in every mode (sign-off's electrical check) | r42 |
| registers' clock slew at typical | 150 ps at most (sign-off) | 119 ps | r42 |
| register skew at slow | under 200 ps (plan) | 175 ps in the sign-off's clock_skew_ns, 176 ps in the own clock check | r42 |
| SRAM clock advance at slow | 0.8 to 1.0 ns (plan) | 0.883 to 0.925 ns | r42 (own clock check) |
| port budgets, exceptions, constraints | as specified | sdc, constrained, exceptions, clocks pass | r42 |
| outline | 3:1 at 52 ± 2% utilization, fixed at RTL freeze | 3948.96 x 1326.78 µm die (5,239,401 µm²), 53.97% routed | r05, r42 |
| instances | about 38,000 (planned at RTL freeze, ceiling 76,000) | 57,410 placed, 38,875 after synthesis | r42 |
| routing layers | Metal1 to TopMetal1 | nothing above TopMetal1 | r42 |
| supply | five taps per rail | ten TopMetal1 pins at the chip's taps, the sign-off's sources | r42 |
| static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 0.33% (4.02 mV) at 30.76 mW in the sign-off; 0.52% (6.21 mV) in the own grid report at 38.45 mW, 1.25 times the sign-off's power of the workload | r42 |
| DC current density | under 70% of the LEF limit at 1.25 times the workload's power | worst Metal1 segment 42% of that share and worst via 13% on the sign-off's currents (own check); 36% and 13% in the own grid report | r42 |
| MBIST power | below the workload's | 25.3 mW at most per macro window against 30.76 mW | r42 |
| workload power, typical corner | at least 10% below release 1.4's (aim of release 1.5) | 30.76 mW in the sign-off's engine (−17.4%), 25.78 mW in the router's (−13.2%) | r42 |
| DRC and LVS | clean, no waiver | main rules clean, LVS clean, extra rules clean; density rules clean but for TM2.c, the chip's | r42 |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all built by `make views`, with the spare-cell list; the read-back passes 687 checks | r42 |

Earlier releases are built from their own commits, each with `make signoff` in a clean checkout: release 1.5 from 3b42318, release 1.4 (and release 1.3 with it) from e2e183e, release 1.3 alone from 918be72, release 1.2 from 8a0f057 and release 1.1 from ac6b790. The sign-off's lock item compares the project with the locked files of the day, which for release 1.6 are the limits alone; it was not rerun at those commits.

## Release 1.4: targets and results

Release 1.4 adds `EVICT_ERR` (bit 1 of `CTRL`) on the metal layers alone, on release 1.3's base layers. While the bit is set, the last beat of an evicted event carries `out_err`, so a readout board that reads only `out_err` sees every event that the aging scan evicted. The figures below come from run r38, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit e2e183e, unless a row names another run. That run builds release 1.3 from this checkout and signs it off, then applies the change's patch to a copy of the RTL and testbench, makes the change on a copy of release 1.3's routed database and signs off release 1.4 (`signoff/evb-evict.toml`). Later commits change documents, run records and `runs/signoff.csv`, which `make signoff` does not build, let the grid and network reports take a change's sign-off figure by the layout's path (8434223, which `make signoff` does not run), fold the held-wire routing of the change and the spare trial into one procedure (2612e7e), and the two recipes of the base-layer record into one macro (7b2adc9). Rerun there, the change's DEF and report equal r38's, the spare trial's report equals r36's, and the rebuilt base's record equals the committed one. Release 1.3 was built from that checkout with r36's layout, and is built from its own commit, 918be72; release 1.2 from 8a0f057 and release 1.1 from ac6b790.

Both sign-offs of r38 give **SIGNOFF PASS**. Release 1.3's passes 29 checks, its layout equal to r36's, and with its record check against r36's figures the release bars (`signoff run --release`) pass 30. Release 1.4's passes 31: its testbench, coverage and mutants on the patched RTL, gate-level runs of the resynthesized and the final netlist, equivalence with the resynthesized netlist, the frozen check (no cell added, removed, resized or moved, 40 nets rerouted against a bound of 40, TopMetal1 and TopVia1 unchanged), the rebuilt check of release 1.3's base layers against their committed record, timing in every mode and corner, electrical, grid, IR drop, DRC with the kit's main rules on the GDS with its fill drawn again, and LVS. Its record check had nothing to compare with, because that run wrote release 1.4's first record, and the release bars of the same build then compared with it. In r38's `make signoff` the first run of release 1.4's sign-off was stopped by the machine's memory limit while two other sign-off runs of the same build ran beside it, so `make evict-signoff SIGNOFF_FLAGS=--record` ran it again in the same build, alone, with the own checks after it; the record (*runs/r38_release.rst*) gives both. Every own check passes on both releases' layouts and fails on its bad input (`make check-cases`), and the views' read-back of both passes, release 1.4's spare-cell list naming the 15 spare cells it uses. The kit's extra DRC rules pass on release 1.4's GDS, and the density rules pass in `evb-evict-density` but for TM2.c, the chip's, as in release 1.3. Release 1.4 is therefore **signed off** at the specification's targets.

| target | specification | release 1.4 | run, commit |
|---|---|---|---|
| sustained throughput, 32-byte fragments | 784 beats per kcycle or more | 785 | r38 (testbench `workload`) |
| fragments dropped at peak load | 0 | 0 | r38 |
| latency without contention | 14 cycles or fewer | 14 | r38 (testbench `latency`) |
| core_clk 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup slack 0 or more | +0.833 ns (func, mbist), +16.54 ns (shift) | r38 |
| fab_clk 100 MHz | setup slack 0 or more | met in the same modes | r38 |
| hold at slow, typical and fast, 50 ps uncertainty | slack 0 or more | +0.239 ns slow, +0.124 ns typical, +0.036 ns fast, in every mode | r38 |
| data slew at slow | 1.04 ns at most (plan), SRAM inputs 0.595 ns (Liberty) | met in every mode (sign-off's electrical check) | r38 |
| registers' clock slew at typical | 150 ps at most (sign-off) | 127 ps | r38 |
| register skew at slow | under 200 ps (plan) | 173 ps in the sign-off's clock_skew_ns, 168 ps in the own clock check | r38 |
| SRAM clock advance at slow | 0.8 to 1.0 ns (plan) | 0.885 to 0.933 ns | r38 (own clock check) |
| port budgets, exceptions, constraints | as specified | sdc, constrained, exceptions, clocks pass | r38 |
| outline | 3:1 at 52% utilization, fixed at RTL freeze | 3948.96 x 1326.78 µm die (5,239,401 µm²), 53.6% routed, release 1.3's cells | r05, r36, r38 |
| instances | about 38,000 (planned at RTL freeze, ceiling 76,000) | 56,894 placed, as in release 1.3; 38,407 in the resynthesized patched RTL | r38 |
| change on the metal layers | no cell added, removed, resized or moved; base layers as released | 0, 0, 0, 0; 40 nets rerouted (bound 40); base layers equal to the committed record | r38 (frozen, rebuilt) |
| routing layers | Metal1 to TopMetal1 | nothing above TopMetal1; the change stays on Metal2 to Metal5 | r38 |
| supply | five taps per rail | ten TopMetal1 pins at the chip's taps, the sign-off's sources | r38 |
| static IR drop | 1.6% at the workload's power (2% at 1.25 times) | 0.40% (4.76 mV) at 37.23 mW in the sign-off; 0.58% (7.01 mV) in the own grid report at 46.54 mW, 1.25 times the sign-off's power of the workload | r38 |
| DC current density | under 70% of the LEF limit at 1.25 times the workload's power | worst Metal1 segment 40% of that share and worst via 11% on the sign-off's currents (own check); 30% and 12% in the own grid report | r38 |
| MBIST power | below the workload's | 24.9 mW at most per macro window against 37.23 mW | r38 |
| DRC and LVS | clean, no waiver | main rules clean, LVS clean, extra rules clean; density rules clean but for TM2.c, the chip's | r38 |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all built by `make views` for each release, with the spare-cell list; release 1.4's read-back passes 687 checks | r38 |

## Release 1.4: the change

`EVICT_ERR` is a read-write bit of `CTRL`, reset to 0 by `core_rst_n` alone and kept through the self-test like `AGE_ENABLE` (*Event builder interface*, sections Event output and Registers). The output stage takes the evicted flag of the event whose last beat it forms, from the same context as that event's payload error, so a complete event next to an evicted one never takes its flag. A complete event with an overflow fragment keeps `out_err` low, and its overflow stays in the header's overflow mask. A `CTRL` write changes the bit at one `core_clk` edge between the write's address phase and the end of its data phase, and `out_err` never changes while `out_ready` holds a beat.

The files and make targets named in this section are those of commit e2e183e, and have left this branch. The change is made as it would be after the base masks: the released RTL, testbench and scripts stay as they are, and release 1.3 is rebuilt exactly.

- `eco/evict_err.patch` holds the RTL and testbench change. `make evict-source` applies it to a copy in `build/evict/src/`, which is synthesized for the equivalence check. The testbench keeps its twelve runs and checks the cases of *Design review*, rows E1 to E4 and M1 to M12.
- `flow/evict_eco.tcl` makes the change on a copy of release 1.3's routed database (run r37). It finds every base net it uses by query and checks its fan-in, maps the new logic onto the nearest free spare cells whose outputs no wire crosses, puts spare buffers on connections longer than 450 µm, and keeps every net at eight loads or fewer. The new register takes `AGE_ENABLE`'s clock leaf, behind no clock gate, its core reset and scan-enable nets, and follows it in scan chain 0. Only the changed nets are routed again, with every other net near them held, and TopMetal1 is left as it was. The GDS fill is drawn again around the new wires.
- `signoff/evb-evict.toml` is the change's sign-off: the locked limits, a `[frozen]` table whose start is release 1.3's routed layout, goals of 0 cells added, removed, resized and moved and at most 40 nets rerouted, and the rebuilt check of release 1.3's base layers against `eco/evb_base_layers.txt`, which was shown once to fail on a base with one cell moved by a site (r37).
- `make evict-masks` compares both releases' GDS layer by layer. The masks to remake are Via1 to Via4 and Metal2 to Metal5, with their fill (*Integration notes*, section Release 1.4).

![the change](runs/evict_change.png)

The change in run r38: wiring that differs from release 1.3 in red over the layout, the 15 spare cells used outlined in blue, the control block's registers at the west (left) and the output stage at the south centre. `runs/evict_change_zoom.png` shows the new register's group.

| figure (r36 → r38) | release 1.3 | release 1.4 |
|---|---|---|
| setup slack at slow and fast (sign-off, func) | +0.833, +2.707 ns | +0.833, +2.707 ns |
| hold slack at slow, typical and fast (sign-off, func) | +0.245, +0.124, +0.036 ns | +0.239 ns slow, +0.124 ns typical, +0.036 ns fast |
| worst slack through the change, setup at slow | \- | +3.08 ns (read-back of `CTRL`, flow's timer) |
| worst slack through the change, hold at fast | \- | +0.23 ns (flow's timer) |
| register skew, sign-off | 173 ps | 173 ps |
| power, sign-off's engine | 37.22 mW | 37.23 mW |
| power, router's engine | 29.68 mW | 29.69 mW |
| spare cells used | none of 1,598 | 15, in 9 groups |
| nets rerouted | \- | 40 (20 of the new logic, 7 repeater outputs, 13 tie nets), bound 40 |
| cells added, removed, resized, moved | \- | 0, 0, 0, 0 |
| masks that differ | \- | 8 (Via1 to Via4, Metal2 to Metal5) |
| DRC markers, main and extra rules | 0 | 0 |
| scan chain 0 | 886 flip-flops | 887 |

Power figures are the workload's at the typical corner, from `make power-reports` on each release's build.

## Release 1.3, the base

These are release 1.3's changes and figures, of run r36, and remain those of release 1.4's base layers. Release 1.3 lays spare cells into the base layers for changes on the metal layers alone, and restores the wire margin of the output path. The RTL, the outline, the testbench and the locked limits are unchanged (runs r32 to r36).

- 94 groups of spare cells stand on a staggered grid over the logic band, with a further group at the registers of each of 13 units and one beside any register still farther than 145 µm. Each holds a scan flip-flop of the registers' kind, two-input NAND and NOR gates, inverters, an AND-OR and an OR-AND gate, a multiplexer, an XOR gate, two buffers and four tie cells. They are placed fixed and dont_touch before repair, with every input tied low, the flip-flops' clocks included, and every output open (runs r34, r35). `make check-spare-reach` measures the distance from every register to its nearest group on the routed layout, `make views` writes the spare-cell list, and the views' read-back checks it against the layout and against the placement of the repair stage.
- A metal-only connection of a spare buffer, routed incrementally on a copy of the routed database with the other wires held, passes the sign-off's frozen check of the base layers with no cell added, removed, resized or moved (`make spare-trial`, runs r33 and r36).
- The output store, its lookup and output registers and the logic between them are held in a region at the south centre during global placement, next to the beat ports, so that the match and select nets no longer cross 2 mm of the band. Repair bounds wires at 2,024 µm, the repeater length on the project's wire table (run r32).
- After its first round the timing ECO times the extracted wires with 10% more capacitance, and where setup at slow then loses more than 0.12 ns it repairs setup on those wires (run r35).
- The clock ECO goes on, up to five rounds, until a routed result keeps the register skew within 0.18 ns and every SRAM advance within its window (run r35).
- `make signoff` also runs the own checks' failing cases (`make check-cases`).

| figure (r31 → r36) | release 1.2 | release 1.3 | change |
|---|---|---|---|
| spare cells | none | 94 groups, 1,598 cells, 19,443 µm², 0.23 µW | |
| largest distance from a register to a spare group | \- | 143.5 µm (u_directory) | aim 150 µm |
| cell area after placement and repair | 1,192,986 µm² (51.9%) | 1,208,931 µm² (52.2%) | +15,945 µm² |
| cell area, routed | 1,262,313 µm² (53.3%) | 1,281,280 µm² (53.6%) | +18,967 µm², +1.5% |
| setup slack at slow, sign-off | +0.960 ns | +0.833 ns | |
| setup at slow with 10% more wire capacitance | +0.983 to +0.625 ns (−0.358) | +0.816 to +0.689 ns (−0.127) | aim −0.15 ns |
| setup at slow with the fill | +0.959 to +0.685 ns (−0.274, grounded) | +0.809 to +0.673 ns (−0.136, floating), +0.655 ns (−0.154, grounded) | aim −0.15 ns |
| timing ECO's setup margin | 0.28 ns | 0.28 ns in r36, 0.16 ns from commit 3325c2c | the fill's cost on each layout; the same layout at either |
| hold slack at slow, typical, fast | +0.062, +0.049, +0.034 ns | +0.245, +0.124, +0.036 ns | |
| register skew, sign-off | 180 ps | 173 ps | |
| register clock tree | 4,176 cells, 47,454 µm² | 4,265 cells, 46,498 µm² | |
| hold buffers | 1,135 cells, 9,765 µm² | 1,029 cells, 11,875 µm² | |
| power, sign-off's engine | 37.83 mW | 37.22 mW | −1.6% |
| power, router's engine | 30.31 mW | 29.68 mW | −2.1% |
| of it the register clock tree | 8.14 mW | 7.88 mW | |

Power figures are the workload's at the typical corner, from `make power-reports` and `make network-report` on each release's build.

## Changes in release 1.2

Release 1.2 recovers area and power in the clock network and the repair cells, with the RTL, the outline, the testbench and the locked limits unchanged (runs r28 to r31).

- The register clock tree aims at 0.15 ns of clock slew at slow, a third inside the sign-off's 150 ps at typical, and its leaves are `sg13g2_buf_2` and `_4`. The clock ECO makes no change that takes a register's clock slew past 0.185 ns at slow, 20% inside the same bound. 24 of 2,763 buffer leaves are an `sg13g2_buf_8` or `_16`, against 908 of 2,447 (runs r30, r31).
- r26's setup loss with slower clock edges lay in the reset trees: the recovery checks from `core_rst_n` ended behind a chain of sixteen repeaters, and the repair that followed spent the register paths' slack for area. The reset trees are now built by level from `sg13g2_buf_2`, `_4` and `_8`, and the scan-enable tree from `sg13g2_buf_1`, `_2` and `_4` under half the shift period, which is all that `scan_en` needs (run r30).
- Hold is repaired to 0.1 ns at the macros' inputs and to 0.07 ns elsewhere, from the hold correlation between the flow and the sign-off (run r29).
- The flow's extraction uses the router's older engine and estimates use the project's wire table, both fitted to the sign-off's extraction: the flow's timer reads the sign-off's 20 worst setup endpoints within 0.056 ns, against 0.168 ns (run r28). The timing ECO's setup margin is 0.28 ns, the fill's measured cost on release 1.2's layout (run r31), and the ECO repairs hold only where an endpoint misses its 30 ps.
- The router's own options for the tree builder and for the timing ECO's hold repair stand in hooks under `tools/`, so that the layout scripts keep to OpenROAD's commands.
- `make network-report` gives the clock network's and the repair cells' area and power by class, the tree's levels and leaves, and the clock slews.

| figure (r27 → r31) | release 1.1 | release 1.2 | change |
|---|---|---|---|
| cell area, routed | 1,303,799 µm² (54.1%) | 1,262,313 µm² (53.3%) | −41,486 µm², −3.2% |
| cell area after placement and repair | 1,217,744 µm² (52.4%) | 1,192,986 µm² (51.9%) | −24,758 µm² |
| register clock tree | 3,760 cells, 65,714 µm² | 4,176 cells, 47,454 µm² | −27.8% of area (aim −33%) |
| register tree levels, from the port | 10 to 13 | 10 to 14 | |
| clock slew at the registers, slow / typical | 0.155 / 0.100 ns | 0.196 / 0.127 ns | within 150 ps at typical |
| hold buffers | 1,941 cells, 17,752 µm² | 1,135 cells, 9,765 µm² | −45% of area |
| reset trees | 3,142 cells, 43,820 µm², worst recovery slack +0.652 ns | 3,162 cells, 37,540 µm², +1.006 ns | −14% of area |
| scan-enable tree | 2,907 cells, 24,583 µm², latest arrival 2.54 ns (bound 4.17 ns) | 2,786 cells, 20,372 µm², 5.05 ns (bound 20 ns) | −17% of area |
| other repair buffers and inverters | 8,763 cells, 63,673 µm² | 8,144 cells, 58,979 µm² | −7% |
| power, sign-off's engine | 38.92 mW | 37.83 mW | −2.8% (aim about −9%) |
| power, router's engine | 31.53 mW | 30.31 mW | −3.9% (aim about −9%) |
| register clock tree's power, sign-off / router | 8.97 / 8.97 mW | 8.14 / 8.14 mW | −9.3% (aim −33%) |
| of it internal / switching (sign-off) | 4.32 / 4.64 mW | 3.65 / 4.48 mW | −15.5% / −3.5% |
| clock gates, flip-flops, macros, logic (sign-off) | 1.28, 18.22, 5.14, 1.05 mW | 1.29, 18.19, 5.14, 1.10 mW | |
| setup slack at slow, hold slack at fast | +0.628, +0.080 ns | +0.960, +0.034 ns | |
| register skew, sign-off | 175 ps | 180 ps | |
| setup with 10% more wire capacitance | +0.614 to +0.467 ns (−0.147) | +0.983 to +0.625 ns (−0.358) | restored in release 1.3 |

Power figures are the workload's at the typical corner, from `make power-reports` and `make network-report` on each release's build. The register tree's figures are the network report's classes, traced by connectivity.

## Changes in release 1.1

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

The test command, which CI runs, is `make ci`. It runs the forced-wrong assertions of the new clock gates and holds, the sign-off's lock, design, testbench and mutant checks on the RTL, the flow from synthesis through global placement and scan stitching, the floorplan check and its failing case, the failing cases of the abstract's, the timing models' and the spare-cell list's read-back, equivalence of the stitched netlist with the RTL, and the early sign-off of the placed design in every mode.

| target | what it does |
|---|---|
| `make bench` | sign-off lock, design and testbench checks on the RTL |
| `make synth` | synthesized netlist in `build/synth/` (`FRAG_BLOCKS=16`, `32` or `64` for a trial) |
| `make equiv` | equivalence of a netlist with the RTL |
| `make equiv-base` | equivalence of release 1.5's RTL (commit 3b42318, `EQUIV_RELEASE=`) with the RTL of commit 6b7537c (`EQUIV_BASE=`) in two steps: register by register with every clock gate taken as an enable against commit 786f716 (`EQUIV_STORE=`), which changed the output store alone, and that commit against 6b7537c from reset at the ports and the macros' pins; the points and registers left out are listed with their reasons under tools/ ([tools/README.rst](tools/README.rst)), and `make equiv-base-bad` and `make equiv-base-store-bad` are the failing cases of its two steps |
| `make pnr-place` | floorplan, grid, scan, placement, repair, timing by mode and the placed picture |
| `make pnr-route` | clock tree, routing, fill, GDS, final views and the routed picture |
| `make views` | hand-off views in `build/pnr/views/`: GDS, abstract LEF, Liberty for each mode at three corners, SPEF at three corners, netlists, SDC by mode, the spare-cell list |
| `make views-check` | read-back of the views against the design, with `make views-check-bad` for its failing cases and `make views-check-timing-bad` for that of the models' comparison with the routed block |
| `make checks` | the project's own checks: the equivalence with release 1.4's RTL (`make equiv-base`), scan shift, reset, gate-level MBIST, MBIST status, clock, MBIST power, current density, the spare cells' reach, and `make check-cases` for their failing cases |
| `make wire-margin` | timing of the routed layout with every wire capacitance 0% and 10% higher, the fill's measured effect |
| `make wire-fit` | the layers' wire values fitted to the sign-off's extraction of a built layout (`WIRE_FIT_BUILD=` a build with `pnr/` and `signoff/evb/`), with the slack of the sign-off's worst endpoints on each extraction and estimate |
| `make fill-capacitance` | the fill's capacitance on a built layout (`FILL_CAP_BUILD=` a build with `pnr/` and `signoff/evb/`), with the setup and slew slack it leaves |
| `make network-report` | area, cells and workload power by class of the clock network and the repair cells, the register tree's levels and leaves, clock slews and utilization, of a routed build with its sign-off run (`NETWORK_BUILD=`, `NETWORK_RUN=`) |
| `make spare-trial` | a metal-only connection of a spare buffer on a copy of the routed database, in `SPARE_TRIAL_DIR`; no part of the release's layout |
| `make placed-power` | workload power of a placed stage (`PLACED_STAGE`, default `11_tree_repair`) of this or another build (`PLACED_BUILD=`, `PLACED_NAME=`) in the router's engine by class, flip-flop pin, register group and macro, from that stage's own netlist simulated on the workload; the sign-off's power step needs a routed layout and stops at extraction on a placed one (`make placed-signoff` shows it) |
| `make gate-report` | every clock gate's enable slack at slow on the routed database, the worst enable path and the register tree's leaves behind a gate |
| `make check-assertions-bad` | each clock gate and hold of release 1.5 forced wrong in turn under the locked testbench, with the assertion beside it seen to fire |
| `make power-reports` | IR drop and current density of the routed grid at 1.25 times the workload's power, in `build/pnr/power/` |
| `make signoff` | release 1.6 on this commit: everything to GDS, the views, the whole sign-off run with the main DRC rules, the own checks with their failing cases and the views' read-back with its failing case on the routed block; `DRC_RULES=all` adds the kit's extra rules, about one more hour |
| `make signoff-density` | the kit's density rules on the GDS, in the sign-off variant `evb-density` |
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

- Utilization is 53.999% routed in release 1.6, 46 µm² of cells under the bound of 54%, and setup at slow loses 0.122 ns of the 0.15 ns allowed for 10% more wire capacitance (run r43). Release 1.5's store copies and gates added 19,087 µm² of cells against release 1.4's function rebuilt (r39), and five layouts of release 1.6's RTL spread over 6,000 µm², more than the tie-net step saves (about 320 µm²). A later change must recover area before it adds any.
- Release 1.6's RTL has no register-by-register proof against release 1.5's: the checker pairs the two changed register groups by behaviour alone and stops at `ahb_hresp`, which they change by design ([tools/README.rst](tools/README.rst)). The changes are judged by the testbench's `resets` run, and the netlists are proved equal to release 1.6's RTL.
- A core reset asserted within a cell delay of the `core_clk` edge at which the core side raises its acknowledge could leave a runt pulse on `hs_ack` and a read-data register loaded in part. The zero-delay simulations do not reach that window, and the fabric side would need to sample the runt for the read to end OKAY with the torn value.
- The equivalence with release 1.4's RTL (`make equiv-base`) proves the store's change only at the ports and macro pins from reset, because its copies have no partner. A fault inside the store shows at the ports only after an event has passed through the block, so whether the comparison from reset finds it depends on how far its search runs. A store that writes each entry from the next group's copy ends undecided (581 s and 1,036 s), and one that holds entry 0 from reset is named at `out_data[12]` with 4 threads but ends undecided with 2. An undecided result still fails the target. The failing case of that step (`make equiv-base-store-bad`) therefore sets the event output's valid from reset, beside the store, which the comparison names at once. The register-by-register step has its own failing case (`make equiv-base-bad`).
- The sign-off's power step needs routed wires, so the RTL changes were judged at placement in the router's engine only, and the sign-off's engine judged the routed release alone (run r40). The register tree's power moved by 0.9 mW between two placements of nearly the same RTL, so the clock gates' saving in the tree (0.83 mW at placement) is not attributed to them; their flip-flop clock-pin saving (0.46 mW) is.
- The store's `entry_valid` and `free_next` (96 bits) stay clocked every cycle, since they change on three writes in four cycles, and with them 697 flip-flops clocked every cycle change their output in under a tenth of the cycles, mostly single status bits (run r41, `make network-report`); `rx_byte` still reaches the seven lanes of its link (512 D pins, 0.457 toggles a cycle). A gate per status bit draws about as much as it saves (*Event builder specification*, section Power).
- Three aims of release 1.2 stay missed after four attempts at the clock tree (run r30): the register tree's area fell by 27.8% against an aim of a third, its power by 9.3% against a third, and the block's power by 2.8% in the sign-off's engine and 3.9% in the router's against about 9%. The tree's switching power is the charge of the 13,284 registers' clock pins and the leaf wires, which the register count, their gating and the library's fanout limit of eight set, and which sizing does not move. Flip-flops take 49% of the block's power (18.22 mW in r36), which the RTL sets.
- The block meets the wire-margin aim because the timing ECO repairs the paths that set the figure on wires with 10% more capacitance, not because the sensitive paths are gone. On the spare layout of r34, the directory's forwarding path to `result_tag`, the output register, the store's bank state and the tag macro's address each still lost 0.3 to 0.37 ns for 10% more wire capacitance, where small cells drive long nets (run r35). The output store still spans about 1.9 mm of the 222 µm band with its tag compare at one end (run r32). Registering the match vector would give the compare and the select a cycle each, and is an RTL change for a later release. The region's density of 0.68 is the best of three layouts tried (0.66, 0.68 and 0.70), not a derived value.
- The fill costs the worst setup path 0.136 ns at slow when it floats, as drawn (0.113 ns with the lowest floating share that the Magic windows gave), within the aim of 0.15 ns, and 0.154 ns if it were grounded (r36, `make fill-capacitance`). It also takes hold at fast from +0.029 to +0.012 ns (floating) and +0.008 ns (grounded) in the flow's timer on the sign-off's extraction, which the sign-off does not see.
- Hold at fast is +0.033 ns in the sign-off (run r45; +0.032 ns in release 1.5's r42), because hold is repaired to 0.07 ns off the macros and the timing ECO mends only the endpoints under 30 ps. The flow's extraction reads hold at fast within 3 ps of the sign-off's (run r28).
- The spare cells' outputs were open when the block was routed, so other wires cross some of their pins. Release 1.4 took only spares whose outputs no wire crosses, and left one of their own tie nets free, which kept its wiring (run r37). A later change that needs a spare under another net must let the router move that net, and the frozen check's bound must count it. The spare-cell list gives each spare flip-flop's nearest leaves, but not their arrival in the skew window, nor the reset and scan-enable nets that can take one more load (*Design review*, S1 and S2). Release 1.4 found those by query and by its own timing and electrical checks.
- Release 1.4's testbench leaves gaps that *Design review* lists (M6, M7, M10, M11): no test reads data during a fabric reset, the bound on a fabric reset during a `CTRL` write is not measured, no case races a completing header against an eviction with `EVICT_ERR` set, and the self-test's entry and exit edges are not checked. At the ports a `CTRL` write takes about 11 `core_clk` edges from its address phase to the end of its data phase and the bit changes about 8 edges in, so a change that delayed the bit by up to about 3 cycles would still fall inside the allowed window and pass the testbench.
- The sign-off's mutant draw on the patched RTL held no mutant in the `EVICT_ERR` logic (26 of 30 caught, the six survivors of release 1.3). Ten mutants of that logic were put in by hand in the simulator, and the testbench caught each (run r37 lists them).
- The change's repeaters are the spare buffers that exist, so its long connections are not straight: `EVICT_ERR` runs 1,497 µm from the control block in five buffers, first south then east, and its slack is +3.08 ns at slow (run r37). The bound of 40 rerouted nets is the count of this change on this base; a change on another base counts its own.
- The frozen check keeps TopVia1 and TopMetal1 and reads a change on Metal1 where new Via1 cuts land on cell pins, although the Metal1 mask itself is unchanged (release 1.4's mask comparison at e2e183e, run r38).
- The kit's global TopMetal2 density rule (TM2.c) reads 0% on the block and stands open in the density variant as the chip's. The chip's trunks and fill must bring TopMetal2 over the block to 25%.
- The tag macro's address drivers still stand north of the pointer macros. Their net is buffered, not shortened (run r23).
- The clock ECO's result varied with the layout: layouts of runs r26, r29 and r34 ended with 212 to 268 ps of register skew, because the routing of its last round went unmeasured or a late leaf could not be sped up. It now goes on until a routed result keeps the skew within 0.18 ns, up to five rounds (run r35), and the release layout settled after three at 169 ps. A layout whose late leaf no round can speed up would still end above the aim.
- The latency run reaches the 14-cycle limit, with a zero-length and a normal header of one event ending in the same cycle (r12). The store's pace margins are thin (r12): 46 idle cycles against 48 in the bank-bound case, and 2,064 cycles an event against the pace check's 2,066 at 2 KB.
- Six mutants survive the bench (r07): three registers without reset that are loaded before any use, a clock pin inverted on one pointer macro, which a zero-delay simulation cannot see, and two ingress conditions that the ports cannot reach. The mutant check passes with 26 of 30 and 18 of 20.
- The sign-off's power engine reads the workload 19% above the router's in release 1.5 (30.76 against 25.78 mW, run r42) and 25% above it in release 1.4 (r38), because it counts the flip-flops' unconditional internal-power groups on top of their conditional ones (run r19). The router's figure is the better reading, but the grid reports use the larger until that is settled. The sign-off's power step gives one internal figure per instance, so its flip-flop power can't be split by pin.
- The timing models' removal arcs on the reset pins are the early side of the block's bound, not a check that the block times (run r22).
