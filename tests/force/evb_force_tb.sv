// The locked testbench with one new enable or hold forced wrong, chosen by +force=NAME, so that the
// assertion beside it can be seen to fire.
module evb_force_tb;

  evb_tb u_tb ();

  string name;

  initial begin
    if (!$value$plusargs("force=%s", name)) begin
      $display("FORCE none given");
      $finish;
    end
    $display("FORCE %s", name);
    case (name)
      "group_open": force u_tb.dut.u_output.u_store.group_load[1] = 1'b1;
      "group_shut": force u_tb.dut.u_output.u_store.group_load[0] = 1'b0;
      "event_open": force u_tb.dut.u_control.event_load = 1'b1;
      "sum_open": force u_tb.dut.u_control.sum_load = 1'b1;
      "directory_bist_open": force u_tb.dut.u_directory.bist_load = 1'b1;
      "completion_bist_open": force u_tb.dut.u_completion.bist_load = 1'b1;
      "bank_test_open": force u_tb.dut.g_link[3].u_bank_port.test_load = 1'b1;
      default: begin
        $display("FORCE unknown %s", name);
        $fatal(1);
      end
    endcase
  end

endmodule
