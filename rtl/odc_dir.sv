// Directory macros

module odc_dir
  import odc_pkg::*;
(
  input  logic                               clk,

  // slot control
  input  logic                               chip_enable,
  input  logic [SET_BITS-1:0]                address,
  input  logic [WAYS-1:0]                    tag_write,
  input  logic [WAYS-1:0]                    location_write,
  input  logic [WAYS-1:0]                    bounds_write,
  input  logic [WORD_BITS-1:0]               tag_data,
  input  logic [WORD_BITS-1:0]               location_data,
  input  logic [WORD_BITS-1:0]               bounds_data,

  // a migration writes each way's own copy of the epoch
  input  logic                               way_epoch_select,
  input  logic [WAYS-1:0][EPOCH_BITS-1:0]    way_epoch,

  // read data of every way
  output logic [WAYS-1:0][WORD_BITS-1:0]     tag_read,
  output logic [WAYS-1:0][WORD_BITS-1:0]     location_read,
  output logic [WAYS-1:0][WORD_BITS-1:0]     bounds_read
);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [WORD_BITS-1:0] way_tag_data;

    // Insert the way's epoch into a migration's tag word
    assign way_tag_data[TAG_EPOCH_LOW-1:0] = tag_data[TAG_EPOCH_LOW-1:0];
    assign way_tag_data[WORD_BITS-1:TAG_EPOCH_LOW] = way_epoch_select ? way_epoch[way] : tag_data[WORD_BITS-1:TAG_EPOCH_LOW];

    odc_sram u_tag (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (tag_write[way]),
      .address      (address),
      .write_data   (way_tag_data),
      .read_data    (tag_read[way])
    );

    odc_sram u_location (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (location_write[way]),
      .address      (address),
      .write_data   (location_data),
      .read_data    (location_read[way])
    );

    odc_sram u_bounds (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (bounds_write[way]),
      .address      (address),
      .write_data   (bounds_data),
      .read_data    (bounds_read[way])
    );
  end

endmodule
