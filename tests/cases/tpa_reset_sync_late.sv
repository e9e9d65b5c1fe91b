// Bad input for the testbench, compiled in place of rtl/tpa_reset_sync.sv: releases one edge late
module tpa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= '0;
      rst_out_n <= 1'b0;
    end else begin
      stages <= {stages[0], 1'b1};
      rst_out_n <= stages[1];
    end
  end

endmodule
