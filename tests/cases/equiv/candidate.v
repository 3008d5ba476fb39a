// Equivalence map cases: a layout netlist whose spare flop took the register
module odc(clk, ring_clk, scan_en, d, q, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input d;
  output q;
  output [7:0] scan_out;
  wire qn;
  SDFHx1_ASAP7_75t_L spare_core_SDFHx1_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(1'b0), .QN(qn));
  INVx1_ASAP7_75t_L g0 (.A(qn), .Y(q));
  assign scan_out = {7'h00, qn};
endmodule
