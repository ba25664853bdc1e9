module epoch_probe(input logic clk);
  int cycle = 0;
  int last = 0;
  logic [4:0] previous = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (palermo_peq_tb.dut.u_lms_solver.sequence_epochs != previous) begin
      $display("EPOCHPROBE cycle %0d epochs %0d -> %0d length %0d delta %0d", cycle, previous,
               palermo_peq_tb.dut.u_lms_solver.sequence_epochs, palermo_peq_tb.dut.u_lms_solver.job_length, cycle - last);
      last <= cycle;
      previous <= palermo_peq_tb.dut.u_lms_solver.sequence_epochs;
    end
  end
endmodule
bind palermo_peq_tb epoch_probe u_epoch_probe (.clk(palermo_peq_tb.dut.core_clock));
