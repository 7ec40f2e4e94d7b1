// Reorder storage for two ports in one 64x64 register file.
module reorder_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

  logic write_clock;
  logic read_clock;

  // CLOCK GATES
  clock_gate u_write_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(scan_en),
      .gated_clk(write_clock)
  );

  clock_gate u_read_gate (
      .clk(clk),
      .enable(read_enable),
      .test_enable(scan_en),
      .gated_clk(read_clock)
  );

  // MACRO
  // Completions always fill a whole word, so the mask is tied high.
  fakeregfile_64x64 u_macro (
      .wclk(write_clock),
      .rclk(read_clock),
      .wen_in(write_enable),
      .ren_in(read_enable),
      .waddr_in(write_address),
      .raddr_in(read_address),
      .wdata_in(write_data),
      .wmask_in({64{1'b1}}),
      .rdata_out(read_data)
  );

endmodule
