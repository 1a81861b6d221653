// spare_g01_nand2_1_1/B is off its tie net, spare_g00_buf_2_0/X drives a net and clkbuf_leaf_1 drives 8 registers
module evb (core_clk);
 input core_clk;

 wire clk_leaf_0;
 wire clk_leaf_1;
 wire spare_g00_tie_0;
 wire spare_g00_tie_1;
 wire spare_g01_tie_0;
 wire spare_g01_tie_1;
 wire \u_control.count_next ;
 wire \u_control.enable ;

 sg13g2_buf_2 spare_g00_buf_2_0 (.A(spare_g00_tie_0),
    .X(\u_control.enable ));
 sg13g2_inv_1 spare_g00_inv_1_0 (.A(spare_g00_tie_0));
 sg13g2_nand2_1 spare_g00_nand2_1_0 (.A(spare_g00_tie_0),
    .B(spare_g00_tie_0));
 sg13g2_nand2_1 spare_g00_nand2_1_1 (.A(spare_g00_tie_0),
    .B(spare_g00_tie_0));
 sg13g2_sdfrbpq_1 spare_g00_sdfrbpq_1_0 (.CLK(spare_g00_tie_0),
    .RESET_B(spare_g00_tie_0),
    .SCD(spare_g00_tie_1),
    .D(spare_g00_tie_1),
    .SCE(spare_g00_tie_1));
 sg13g2_tielo spare_g00_tielo_0 (.L_LO(spare_g00_tie_0));
 sg13g2_tielo spare_g00_tielo_1 (.L_LO(spare_g00_tie_1));
 sg13g2_buf_2 spare_g01_buf_2_0 (.A(spare_g01_tie_0));
 sg13g2_inv_2 spare_g01_inv_1_0 (.A(spare_g01_tie_0));
 sg13g2_nand2_1 spare_g01_nand2_1_0 (.A(spare_g01_tie_0),
    .B(spare_g01_tie_0));
 sg13g2_nand2_1 spare_g01_nand2_1_1 (.A(spare_g01_tie_0),
    .B(\u_control.count_next ));
 sg13g2_sdfrbpq_1 spare_g01_sdfrbpq_1_0 (.CLK(spare_g01_tie_0),
    .RESET_B(spare_g01_tie_0),
    .SCD(spare_g01_tie_1),
    .D(spare_g01_tie_1),
    .SCE(spare_g01_tie_1));
 sg13g2_tielo spare_g01_tielo_0 (.L_LO(spare_g01_tie_0));
 sg13g2_tielo spare_g01_tielo_1 (.L_LO(spare_g01_tie_1));
 sg13g2_buf_2 clkbuf_leaf_0 (.A(core_clk),
    .X(clk_leaf_0));
 sg13g2_buf_2 clkbuf_leaf_1 (.A(core_clk),
    .X(clk_leaf_1));
 sg13g2_sdfrbpq_1 \u_control.count_reg[0]  (.CLK(clk_leaf_0));
 sg13g2_sdfrbpq_1 \u_control.count_reg[1]  (.CLK(clk_leaf_0));
 sg13g2_sdfrbpq_1 \u_control.count_reg[2]  (.CLK(clk_leaf_0));
 sg13g2_sdfrbpq_1 \u_output.data_reg[0]  (.CLK(clk_leaf_1));
 sg13g2_sdfrbpq_1 \u_output.data_reg[1]  (.CLK(clk_leaf_1));
 sg13g2_sdfrbpq_1 \u_output.data_reg[2]  (.CLK(clk_leaf_1));
 sg13g2_sdfrbpq_1 \u_output.data_reg[3]  (.CLK(clk_leaf_1));
 sg13g2_sdfrbpq_1 \u_output.data_reg[4]  (.CLK(clk_leaf_1));
 sg13g2_sdfrbpq_1 \u_output.data_reg[5]  (.CLK(clk_leaf_1));
 sg13g2_sdfrbpq_1 \u_output.data_reg[6]  (.CLK(clk_leaf_1));
 sg13g2_sdfrbpq_1 \u_output.data_reg[7]  (.CLK(clk_leaf_1));
endmodule
