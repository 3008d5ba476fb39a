// Formal models of the kit cells and the SRAM

module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module INVx1_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Read data is left free, which covers every content of the directory
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  (* anyseq *) logic [63:0] free_data;
  assign rd_out = free_data;
endmodule
