IR drop and current density at peak load
========================================

``make power-reports`` ran on the routed layout of r15 (its clean checkout, with commit 0785dcc's scripts applied) in 70 seconds. The workload's activity came from the gate-level ``workload`` run of the project's power check on the same netlist. Each cell's power at the typical corner, 31.96 mW in all, was scaled by 1.25 and set on the instances, and the router's grid analysis solved each rail fed at its five taps only. Every figure is an estimate, because the SRAMs' Liberty gives their power at the typical corner only.

::

    power     39.95 mW (1.25 times 31.96 mW), of it 6.42 mW in the SRAMs; estimate, as the SRAMs' Liberty is typical only
    corner    typ 1.20 V 25 C
    activity  build/checks/power/final/workload.saif, gate-level testbench run test=workload over 239891 ns, 57239 of 57239 drivers annotated
    sources   10 um squares on the taps at 1.20 V (VDD) and 0 V (VSS)
    limit     2.0% of 1.20 V, 24.0 mV a rail

    rail   drop mV       %  mean mV  layer          x um      y um  cell pin
    VDD       5.09   0.424     1.93  Metal1      2470.99    434.21  u_output.u_store.g_entry[15].data[7]$_DFF_PP0_/VDD
    VSS       5.14   0.428     1.91  Metal1      1658.85    423.57  rebuffer3765/VSS

    VDD: taps 33.291 mA, cells 33.291 mA (39.950 mW at 1.20 V), 230232 pins, worst drop 5.094 mV as the simulator solves the same network

    layer     rail      x um      y um        mA  width um   density unit    LEF limit 70% limit  of 70%
    Metal1    VDD    2548.08    434.70    0.0885      0.44    0.2012 mA/um       1.000     0.700     29%
    Metal5    VSS    1973.67    576.16    0.3106       2.0    0.1553 mA/um       2.000     1.400     11%
    TopMetal1 VSS    1981.50    657.72    5.0835      10.0    0.5083 mA/um      15.000    10.500      5%
    TopVia1   VDD    2559.43    434.70    0.0741    4 cuts    0.0185 mA/cut      1.400     0.980      2%
    Via1      VDD    2559.85    434.70    0.0993    4 cuts    0.0248 mA/cut      0.400     0.280      9%

The tap currents run from 4.5 mA at the ends to 8.5 mA at the centre, and sum to the cells' 33.29 mA on each rail. The database held the platform's wire resistances, which put Metal1 at ten times its sheet resistance and the vias at a tenth of theirs, and gave 14.5 mV at the unscaled power; the report writes the technology LEF's values back before it solves. The router's own current file merges the pieces between two vias, and its worst Metal1 current was under half that of the solved network, so the currents are taken from the network written out by the router and solved by ngspice, whose worst drop agrees with the router's to 4 µV.

The sign-off computes 39.36 mW for the same workload, 23% more, almost all of it in the scan flip-flops' internal power, which its engine reads about twice as high from the same activity. Which is right was not settled. Drop and current are linear in the load, so at 1.25 times the sign-off's figure the worst drop would be about 6.3 mV (0.53%) and Metal1 about 35% of its share. The sign-off's own drop at the workload's power was 0.28% (r15). Not judged: the Metal4 and Metal5 pieces inside SRAM pins (about 61,000 a rail).
