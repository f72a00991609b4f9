module rgn_estimate_landing;
  logic [3:0] take;

  assign take = {rgn_tb.dut.u_path3.take_estimate, rgn_tb.dut.u_path2.take_estimate,
                 rgn_tb.dut.u_path1.take_estimate, rgn_tb.dut.u_path0.take_estimate};

  // each estimate that a partition takes, with the first chip and parity of the interval
  always @(posedge rgn_tb.dut.core_clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      if (take[partition] === 1'b1) begin
        $display("LANDING partition %0d chip %0d parity %0d", partition,
                 rgn_tb.dut.u_path0.time_chip_q, rgn_tb.dut.u_path0.time_parity_q);
      end
    end
  end
endmodule

bind rgn_tb rgn_estimate_landing u_landing ();
