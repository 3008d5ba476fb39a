// Hop limit, stub fetches and fills

module odc_chase
  import odc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // clk-side configuration
  input  logic [HOP_BITS-1:0]            hop_limit,
  input  logic [NODE_BITS-1:0]           stub_node,
  input  logic [RESET_NUMBER_BITS-1:0]   reset_number,

  // hop count of the operation in R
  input  logic [HOP_BITS-1:0]            r_hops,
  output logic                           hop_allowed,

  // channel 1 receive buffer
  input  logic [2:0]                     ch1_count,
  // The first flit of a fill leaves its other fields unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_BITS-1:0]           ch1_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [FLIT_BITS-1:0]           ch1_second,
  output logic                           ch1_pop_one,
  output logic                           ch1_pop_two,

  // held fill and its standing in the in-flight table
  output logic                           fill_held,
  output logic                           fill_request,
  output logic [ENTRY_BITS-1:0]          fill_entry,
  output logic                           fill_generation,
  output logic [WORD_BITS-1:0]           fill_tag,
  output logic [WORD_BITS-1:0]           fill_location,
  output logic [WORD_BITS-1:0]           fill_bounds,
  input  logic                           fill_expected,
  input  logic                           fill_stale,
  input  logic                           fill_blocked,
  input  logic                           issue_fill,
  output logic                           stale_clear,

  // stub fetch read from the in-flight table
  output logic                           fetch_request,
  input  logic                           fetch_valid,
  input  logic [ENTRY_BITS-1:0]          fetch_entry,
  input  logic                           fetch_generation,
  input  logic [HANDLE_BITS-1:0]         fetch_handle,

  // stub fetch to channel 0
  output logic                           fetch_send_valid,
  output logic [FLIT_BITS-1:0]           fetch_flit,
  input  logic                           fetch_credit,
  input  logic                           fetch_sent
);

  // Hop count against the hop limit, registered for S
  always_ff @(posedge clk) begin
    hop_allowed <= r_hops < hop_limit;
  end

  // Fill register
  logic                         held_q;
  logic                         issued_q;
  logic [ENTRY_BITS-1:0]        entry_q;
  logic                         generation_q;
  logic [RESET_NUMBER_BITS-1:0] number_q;
  logic                         head_fill;
  logic                         head_unknown;
  logic                         take;
  logic                         drop;
  logic                         release_fill;
  logic                         data_clock;

  assign head_fill = (ch1_count != '0) & (ch1_first[3:0] == MESSAGE_FILL);
  assign head_unknown = (ch1_count != '0) & (ch1_first[3:0] != MESSAGE_FILL);

  // Drop a fill of an earlier reset, a stale fetch or no fetch at all. Wait
  // while a change marks the entry, since the fetch becomes stale only then.
  assign drop = held_q & ~issued_q & ((number_q != reset_number) | (~fill_expected & ~fill_blocked));
  assign release_fill = drop | issued_q;

  // Take both flits as soon as the register is free, so that the receive
  // buffers never wait for a slot
  assign take = head_fill & (ch1_count >= 3'd2) & (~held_q | release_fill);

  assign ch1_pop_two = take;
  assign ch1_pop_one = head_unknown;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_q <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      if (take) begin
        held_q <= 1'b1;
      end else if (release_fill) begin
        held_q <= 1'b0;
      end
      issued_q <= issue_fill;
    end
  end

  odc_clock_gate u_fill_gate (
    .CLK  (clk),
    .ENA  (take),
    .SE   (scan_en),
    .GCLK (data_clock)
  );

  always_ff @(posedge data_clock) begin
    entry_q <= ch1_first[21:16];
    generation_q <= ch1_first[22];
    number_q <= ch1_first[26:23];
    fill_tag <= ch1_first[127:64];
    fill_location <= ch1_second[63:0];
    fill_bounds <= ch1_second[127:64];
  end

  assign fill_held = held_q & ~issued_q;
  assign fill_entry = entry_q;
  assign fill_generation = generation_q;
  assign fill_request = held_q & ~issued_q & ~issue_fill & (number_q == reset_number) & fill_expected;
  assign stale_clear = drop & (number_q == reset_number) & fill_stale;

  // Stub fetch register
  logic                   fetch_held_q;
  logic [ENTRY_BITS-1:0]  fetch_entry_q;
  logic                   fetch_generation_q;
  logic [HANDLE_BITS-1:0] fetch_handle_q;
  logic                   fetch_clock;

  // Read a fetch from the table only with a channel 0 credit in hand. A
  // fetch held here for want of credit would still leave after a change had
  // made it stale, and after that change's acknowledgement.
  assign fetch_request = ~fetch_held_q & fetch_credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_held_q <= 1'b0;
    end else if (fetch_valid) begin
      fetch_held_q <= 1'b1;
    end else if (fetch_sent) begin
      fetch_held_q <= 1'b0;
    end
  end

  odc_clock_gate u_fetch_gate (
    .CLK  (clk),
    .ENA  (fetch_valid),
    .SE   (scan_en),
    .GCLK (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_entry_q <= fetch_entry;
    fetch_generation_q <= fetch_generation;
    fetch_handle_q <= fetch_handle;
  end

  always_comb begin
    fetch_flit = '0;
    fetch_flit[3:0] = MESSAGE_STUB_FETCH;
    fetch_flit[15:4] = stub_node;
    fetch_flit[21:16] = fetch_entry_q;
    fetch_flit[22] = fetch_generation_q;
    fetch_flit[26:23] = reset_number;
    fetch_flit[83:28] = fetch_handle_q;
  end

  assign fetch_send_valid = fetch_held_q;

endmodule
