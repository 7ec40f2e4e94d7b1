// Integrated clock gate for a register-file clock pin.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

  // The macro clock pin is 25 fF, so the kit cell is placed at x4 rather than left to inference.
  ICGx4_ASAP7_75t_L u_icg (
      .GCLK(gated_clk),
      .ENA(enable),
      .SE(test_enable),
      .CLK(clk)
  );

endmodule
