// Equivalence map cases: a synthesized netlist with one register
module odc(clk, ring_clk, scan_en, d, q, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input d;
  output q;
  output [7:0] scan_out;
  wire qn;
  DFFHQNx1_ASAP7_75t_L \u_core.flag_q$_DFF_P_  (.CLK(clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_L g0 (.A(qn), .Y(q));
  assign scan_out = 8'h00;
endmodule
