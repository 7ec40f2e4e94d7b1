// Simulation model of the 64-word by 64-bit register file with masked writes.
module fakeregfile_64x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [5:0]  waddr_in,
  input      [5:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the word written at the same edge returns the old word here, which the real
  // macro does not promise.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
