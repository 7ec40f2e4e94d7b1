// Reset synchronizer and a toggle flop cleared through it, for the four-state reset check.
module reset_probe(clk, rst_n, scan_en, test_mode, ready, toggle, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  output ready;
  output toggle;
  output scan_out;
  wire sync1_n;
  wire toggle_n;
  wire toggle_next;
  wire spare_n;

  // SYNCHRONIZER
  DFFHQNx1_ASAP7_75t_L \u_reset_sync.sync1_reg  (.CLK(clk), .D(rst_n), .QN(sync1_n));
  DFFHQNx1_ASAP7_75t_L \u_reset_sync.sync2_reg  (.CLK(clk), .D(sync1_n), .QN(ready));

  // TOGGLE
  AND2x2_ASAP7_75t_SL clear_gate (.A(ready), .B(toggle_n), .Y(toggle_next));
  DFFHQNx1_ASAP7_75t_L toggle_reg (.CLK(clk), .D(toggle_next), .QN(toggle_n));
  INVx1_ASAP7_75t_L toggle_inv (.A(toggle_n), .Y(toggle));

  // Left without reset on purpose: the check must not watch scan_out.
  DFFHQNx1_ASAP7_75t_L spare_reg (.CLK(clk), .D(spare_n), .QN(spare_n));
  BUFx2_ASAP7_75t_L scan_buf (.A(spare_n), .Y(scan_out));
endmodule
