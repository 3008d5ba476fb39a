// ODC shared constants

package odc_pkg;

  // field widths
  localparam int HANDLE_BITS = 56;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 48;
  localparam int OFFSET_BITS = 48;
  localparam int ADDRESS_BITS = 48;
  localparam int ID_BITS = 8;
  localparam int MASK_BITS = 4;
  localparam int NODE_BITS = 12;
  localparam int EPOCH_BITS = 12;
  localparam int STATUS_BITS = 4;
  localparam int HOP_BITS = 4;
  localparam int ENTRY_BITS = 6;
  localparam int RESET_NUMBER_BITS = 4;
  localparam int FLIT_BITS = 128;
  localparam int WORD_BITS = 64;
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int REQUEST_BITS = 116;
  localparam int RESPONSE_BITS = 72;
  localparam int RING_BITS = 48;
  localparam int COUNTERS = 8;

  // largest hop limit
  localparam logic [HOP_BITS-1:0] MAX_HOP_LIMIT = 4'd8;

  // response status
  localparam logic [STATUS_BITS-1:0] STATUS_OK = 4'd0;
  localparam logic [STATUS_BITS-1:0] STATUS_MISS = 4'd1;
  localparam logic [STATUS_BITS-1:0] STATUS_BOUNDS = 4'd2;
  localparam logic [STATUS_BITS-1:0] STATUS_RIGHTS = 4'd3;
  localparam logic [STATUS_BITS-1:0] STATUS_HOP_LIMIT = 4'd4;
  localparam logic [STATUS_BITS-1:0] STATUS_NO_OBJECT = 4'd5;

  // message types
  localparam logic [3:0] MESSAGE_REMOTE_LOOKUP = 4'd1;
  localparam logic [3:0] MESSAGE_INVALIDATE = 4'd2;
  localparam logic [3:0] MESSAGE_MIGRATE = 4'd3;
  localparam logic [3:0] MESSAGE_STUB_FETCH = 4'd5;
  localparam logic [3:0] MESSAGE_FILL = 4'd6;
  localparam logic [3:0] MESSAGE_REMOTE_RESPONSE = 4'd7;
  localparam logic [3:0] MESSAGE_ACK = 4'd8;

  // kinds of directory operation
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_REMOTE = 2'd1;
  localparam logic [1:0] KIND_INVALIDATE = 2'd2;
  localparam logic [1:0] KIND_MIGRATE = 2'd3;

  // tag word fields
  localparam int TAG_VALID = 48;
  localparam int TAG_FORWARD = 49;
  localparam int TAG_EPOCH_LOW = 52;

  // bounds word fields
  localparam int BOUNDS_RIGHTS_LOW = 48;

  // ring word ops
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_DATA = 2'd2;
  localparam logic [1:0] RING_WRITE_DONE = 2'd3;

  // ring registers
  localparam logic [5:0] REGISTER_ID = 6'h00;
  localparam logic [5:0] REGISTER_HOP_LIMIT = 6'h01;
  localparam logic [5:0] REGISTER_EPOCH = 6'h02;
  localparam logic [5:0] REGISTER_STUB_NODE = 6'h03;
  localparam logic [5:0] REGISTER_STATUS = 6'h04;
  localparam logic [5:0] REGISTER_COUNTER_BASE = 6'h08;
  localparam logic [31:0] BLOCK_ID = 32'h0DC0_0001;

  // counter slots
  localparam int COUNT_LOOKUPS = 0;
  localparam int COUNT_REMOTE_LOOKUPS = 1;
  localparam int COUNT_HITS = 2;
  localparam int COUNT_HOPS = 3;
  localparam int COUNT_FILLS = 4;
  localparam int COUNT_FAULTS = 5;
  localparam int COUNT_INVALIDATIONS = 6;
  localparam int COUNT_REPLAYS = 7;

  // one directory operation as it moves down the pipeline
  typedef struct packed {
    logic [1:0] kind;
    logic [ENTRY_BITS-1:0] entry;
    logic [HANDLE_BITS-1:0] handle;
    logic [OFFSET_BITS-1:0] offset;
    logic [MASK_BITS-1:0] mask;
    logic [ID_BITS-1:0] id;
    logic [NODE_BITS-1:0] node;
    logic [HOP_BITS-1:0] hops;
    logic fill;
    logic pass;
    logic none;
    logic [1:0] fill_way;
    logic has_place;
  } access_t;

  // the stored original request of an in-flight entry
  typedef struct packed {
    logic [HANDLE_BITS-1:0] handle;
    logic [OFFSET_BITS-1:0] offset;
    logic [MASK_BITS-1:0] mask;
    logic [ID_BITS-1:0] id;
    logic [NODE_BITS-1:0] node;
  } request_t;

endpackage
