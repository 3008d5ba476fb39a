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

// Keeps bit 48 (the valid bit of a tag word) of set 0xA5 and reads every
// other bit free, and all of a read without chip enable. The fill way proof
// needs the valid bits of one set, and every set is handled alike. The zero
// start matches the directory after its sweep.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  localparam logic [7:0] KEPT_SET = 8'hA5;

  (* anyseq *) logic [63:0] free_data;
  logic kept_q;
  logic read_kept_q;
  logic read_bit_q;

  // Read before write, as the macro does
  always_ff @(posedge clk) begin
    read_kept_q <= ce_in && addr_in == KEPT_SET;
    read_bit_q <= kept_q;
    if (ce_in && we_in && addr_in == KEPT_SET) begin
      kept_q <= wd_in[48];
    end
  end

  always_comb begin
    rd_out = free_data;
    if (read_kept_q) begin
      rd_out[48] = read_bit_q;
    end
  end
endmodule
