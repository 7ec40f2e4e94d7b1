// A clock gate and the two scan flops it clocks, for the timing report check.
module gated_flops(clk, en, scan_en, test_mode, scan_in, d0, d1, q);
  input clk;
  input en;
  input scan_en;
  input test_mode;
  input scan_in;
  input d0;
  input d1;
  output q;
  wire gclk;
  wire q0;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L first (.CLK(gclk), .D(d0), .SI(scan_in), .SE(scan_en), .QN(q0));
  SDFHx1_ASAP7_75t_L second (.CLK(gclk), .D(d1), .SI(q0), .SE(scan_en), .QN(q));
endmodule
