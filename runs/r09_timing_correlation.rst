Timing correlation between the flow and the sign-off
====================================================

On the layout of r05 and r06 the flow's routed report gave +0.343 ns of setup slack at the slow corner, and the sign-off gave +0.045 ns. Repair and the ECO stage therefore worked on numbers that the sign-off did not agree with.

Cause
-----

The routed database of r08 was timed again in the flow's own timer, with the functional constraints, changing one input at a time:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cell views
     - wires
     - setup slack at slow, ns
   * - kit's Liberty (revision 0.1.4)
     - flow's rule file, nominal
     - +0.372
   * - platform's Liberty (revision 0.1.3)
     - flow's rule file, nominal
     - +0.582
   * - platform's Liberty
     - kit's own rule file, nominal
     - +0.506
   * - platform's Liberty
     - kit's own rule file, capacitance x 1.12
     - +0.014
   * - platform's Liberty
     - the sign-off's SPEF
     - +0.044

Three inputs differed. The sign-off reads the platform's cell Liberty, which is another revision than the kit's, extracts with the kit's own rule file, and writes its slow corner's SPEF with a capacitance unit of 1.12 pF and its fast corner's with 0.88 pF. The capacitance factor is most of the gap. The flow read the kit's Liberty, the flow's rule file and nominal capacitance, at every stage from placement on.

The sign-off's worst paths at that point, grouped by start and end (slack of the worst, number among the 2,000 worst endpoints):

::

    setup, func, slow
       0.045   43  u_output.beat_link[*] -> u_output.out_data[*]
       0.166    5  u_output.slot_count[*] -> u_output.stage_tag[*]
       0.454    7  u_output.beat_sel -> u_output.bank_ready[*]
       0.509   39  g_link[*].u_bank_port.data_valid -> u_output.select_data[*]
       0.659  512  u_bank[*].u_macro/A_DOUT[*] -> g_link[*].u_bank_port.read_word[*]
    hold, func, fast
       0.072   13  u_output.g_context[*].header[*] -> u_output.g_context[*].header[*]
       0.082    3  u_directory.g_transport[*].block[*] -> u_output.g_context[*].words[*]
       0.091  871  u_output.u_store.g_entry[*].data[*] -> u_output.u_store.g_entry[*].data[*]

The worst group, the link number of the current beat into the output word, is a compare and the bank select, with long nets on weak drivers that repair left because it saw 0.3 ns too much slack::

     6  106.6693    0.6767    0.6107    4.2628 ^ _27510_/X (sg13g2_or4_1)
     5  319.7981    1.0151    0.9651    5.2278 ^ rebuffer26181/X (sg13g2_buf_2)
     5   63.2059    0.5519    0.8487    6.0765 v rebuffer4105/Y (sg13g2_inv_1)
     1   77.1794    1.1739    0.9969    8.9844 ^ _35237_/Y (sg13g2_o21ai_1)

The hold groups are short register-to-register paths inside the output stage and the header transport, all above 70 ps at the fast corner.

Fix
---

The layout now reads the platform's Liberty at both corners. Estimates take the platform's wire table with capacitance scaled by the sign-off's corner factors (1.12 slow, 0.88 fast). The routed stages, the ECO stage and the project's clock and power reports extract with the kit's own rule file, write one SPEF, and read it at each corner with its factor (``flow/parasitics.tcl``). Repair and its margins are unchanged.

Result
------

The whole flow ran again on the same netlist (build folder ``pnr_r09``, commit 5dc2c7a), and ``signoff run --only slack,clocks,electrical`` ran on its layout.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - flow, before
     - sign-off, before
     - flow, after
     - sign-off, after
   * - setup slack, slow, ns
     - +0.343
     - +0.045
     - +0.155
     - +0.191
   * - hold slack, fast, ns
     - +0.074
     - +0.072
     - +0.058
     - +0.060

The flow now reads 36 ps below the sign-off in setup and 2 ps below in hold, so its repairs err on the safe side. The flow's setup figure uses the layout's constraints, which leave the test inputs free and so cover more paths than the functional mode. The extraction of the flow's timer reads about 30 ps slower than the sign-off's on the same database.

The worst sign-off groups after the change::

    setup, func, slow
       0.191   11  u_output.g_bank[*].owner -> u_output.stage_tag[*]
       0.205    3  u_output.slot_count[*] -> u_output.bank_ready[*]
       0.516    5  u_output.g_bank[*].owner -> u_output.bank_ready[*]
       0.844  512  u_bank[*].u_macro/A_DOUT[*] -> g_link[*].u_bank_port.read_word[*]
       0.863   38  u_output.beat_link[*] -> u_output.out_data[*]
    hold, func, fast
       0.060  166  g_link[*].u_ingress.wr_data[*] -> u_bank[*].u_macro/A_DIN[*]
       0.067   18  g_link[*].u_bank_port.bist_data -> u_bank[*].u_macro/A_BIST_DIN[*]
       0.068   16  ahb_hwdata[*] -> u_ahb.hs_wdata[*]

The old worst group gained 0.82 ns, because repair now sizes its long nets. The new worst setup group is fourteen levels of the output stage's next-beat choice ending in two long nets, with 0.19 ns to spare. The worst hold group is the bank write data into the macros, which hold repair pads to the flow's 0.1 ns margin and the sign-off reads at 0.06 ns. Neither needs a change.

The project's clock check on this layout, which now extracts the same way, finds every SRAM within its advance window (0.862 to 0.922 ns, against up to 1.026 ns in r08), because the tree's branch is now tuned on the corner-scaled estimates. Register skew is unchanged at 300 ps (1.781 to 2.082 ns), and the check still fails on it.
