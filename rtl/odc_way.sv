// Directory way compare

module odc_way
  import odc_pkg::*;
(
  input  logic                     clk,

  // read data of this way's macros
  input  logic [WORD_BITS-1:0]     tag_read,
  input  logic [WORD_BITS-1:0]     location_read,
  input  logic [WORD_BITS-1:0]     bounds_read,

  // fill data, used in place of the read data on a fill pass into this way
  input  logic [WORD_BITS-1:0]     fill_tag,
  input  logic [WORD_BITS-1:0]     fill_location,
  input  logic [WORD_BITS-1:0]     fill_bounds,

  // operation in R
  input  logic                     read_valid,
  input  logic                     fill_pass,
  input  logic                     fill_here,
  input  logic                     pass_here,
  input  logic [TAG_BITS-1:0]      tag,
  input  logic [OFFSET_BITS-1:0]   offset,
  input  logic [MASK_BITS-1:0]     mask,

  // migration epoch from the clk-side configuration
  input  logic [EPOCH_BITS-1:0]    config_epoch,

  // registered results for S
  output logic                     holds_q,
  output logic                     hit_q,
  output logic                     forward_q,
  output logic                     vacant_q,
  output logic                     bounds_ok_q,
  output logic                     rights_ok_q,
  output logic [59:0]              location_q,
  output logic [SET_BITS-1:0]      successor_set_q,
  output logic [EPOCH_BITS-1:0]    epoch_q
);

  // The reserved bits of the words are never read, and the entry's epoch is
  // read only by the stale-forward revision.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0]  tag_word;
  logic [WORD_BITS-1:0]  location_word;
  logic [WORD_BITS-1:0]  bounds_word;
  logic [EPOCH_BITS-1:0] entry_epoch;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  masked;
  logic                  holds;
  logic                  forward;
  logic                  upper_below;
  logic                  upper_equal;
  logic                  lower_below;

  // Choose read or fill data
  assign tag_word = fill_here ? fill_tag : tag_read;
  assign location_word = fill_here ? fill_location : location_read;
  assign bounds_word = fill_here ? fill_bounds : bounds_read;

  // Hide the ways other than the fill's on a pass
  assign masked = fill_pass & ~pass_here;

  // Compare tag and state
  assign holds = read_valid & ~masked & tag_word[TAG_VALID] & (tag_word[TAG_BITS-1:0] == tag);
  assign forward = tag_word[TAG_FORWARD];

  // Compare the offset with the limit in two halves side by side, because a
  // single chain from the macro's low bits leaves R too little slack
  assign upper_below = offset[OFFSET_BITS-1:OFFSET_BITS/2] < bounds_word[ADDRESS_BITS-1:ADDRESS_BITS/2];
  assign upper_equal = offset[OFFSET_BITS-1:OFFSET_BITS/2] == bounds_word[ADDRESS_BITS-1:ADDRESS_BITS/2];
  assign lower_below = offset[OFFSET_BITS/2-1:0] < bounds_word[ADDRESS_BITS/2-1:0];

  // Decode the epoch for the stale-forward compare against epoch_q
  assign entry_epoch = tag_word[WORD_BITS-1:TAG_EPOCH_LOW];

  // Register the way's results beside the way
  always_ff @(posedge clk) begin
    holds_q <= holds;
    hit_q <= holds & ~forward;
    forward_q <= holds & forward;
    vacant_q <= read_valid & ~masked & ~tag_word[TAG_VALID];
    bounds_ok_q <= upper_below | (upper_equal & lower_below);
    rights_ok_q <= (mask & ~bounds_word[BOUNDS_RIGHTS_LOW+MASK_BITS-1:BOUNDS_RIGHTS_LOW]) == '0;
    location_q <= location_word[59:0];
    successor_set_q <= location_word[SET_BITS-1:0];
    epoch_q <= config_epoch;
  end

endmodule
