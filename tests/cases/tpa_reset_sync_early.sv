// Bad input for the testbench, compiled in place of rtl/tpa_reset_sync.sv: releases one edge early
module tpa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      rst_out_n <= 1'b0;
    end else begin
      rst_out_n <= 1'b1;
    end
  end

endmodule
