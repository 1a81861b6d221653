Reference build of the folded RTL
=================================

Release 1.5's power work is judged against release 1.4's function with its RTL folded in, synthesized, placed and routed by the flow at its own settings. This run built that reference from commit 6b7537c in a clean build folder: ``make pnr-route PNR_THREADS=8 THREADS=8``, then the workload on the final netlist (``make build/checks/power/final/workload.saif THREADS=4``), then the router's power step on the final database with that activity alone (``scripts/power_report.tcl`` with the functional constraints, as ``make check-power`` runs it for the workload).

Results
-------

The workload passed on the final netlist (``BENCH PASS``, 28,785 cycles). The layout's last stage reports::

    17_eco: 56632 instances and 171166 fill cells, cells 1279216 um2, macros 1486157 um2, utilization 53.6%

.. list-table:: Workload power at the typical corner, router's engine
   :header-rows: 1

   * - group
     - release 1.4 (r38)
     - reference (this run), mW
   * - total
     - 29.69
     - 30.00
   * - sequential
     - \-
     - 10.70
   * - clock network
     - \-
     - 9.71
   * - logic
     - \-
     - 4.46
   * - macros
     - \-
     - 5.14

The total is 1.0% above release 1.4's, which was made on another layout by a change on the metal layers alone. That difference is of the size that layout and the clock ECO give on their own, which is why each power change is compared with this build and not with release 1.4's figure.

Not run
-------

The whole sign-off of the reference, the sign-off engine's power, the split by class and by pin (``make network-report`` needs a whole sign-off run), the per-register toggle tables and the macros' accesses were not run. The layout's timing reports were written by the flow and not read for this record.
