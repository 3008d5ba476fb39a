// Network transmit and credits

module odc_netif
  import odc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // network transmit
  output logic                   net_tx_valid,
  output logic                   net_tx_vc,
  output logic [FLIT_BITS-1:0]   net_tx_flit,
  input  logic [1:0]             net_tx_credit,

  // receive credit return
  output logic [1:0]             net_rx_credit,
  input  logic                   ch0_pop,
  input  logic                   ch1_pop_one,
  input  logic                   ch1_pop_two,
  input  logic                   initial_credit_open,

  // stub fetch on channel 0
  input  logic                   fetch_send_valid,
  input  logic [FLIT_BITS-1:0]   fetch_flit,
  output logic                   fetch_credit,
  output logic                   fetch_sent,

  // channel 1 messages, in commit order
  input  logic                   ch1_reserve,
  input  logic [1:0]             ch1_release,
  input  logic                   ch1_push,
  input  logic [87:0]            ch1_payload,
  input  logic [3:0]             ch1_fence,
  input  logic                   rsp_pop,
  output logic                   ch1_place_free,

  output logic                   count_ack
);

  localparam int QUEUE_DEPTH = 4;
  localparam int INITIAL_CREDITS = 4;

  // Transmit credits
  logic [1:0][3:0] credit_q;
  logic [1:0]      send;

  for (genvar vc = 0; vc < 2; vc++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_q[vc] <= '0;
      end else begin
        credit_q[vc] <= credit_q[vc] + 4'(net_tx_credit[vc]) - 4'(send[vc]);
      end
    end
  end

  // Channel 1 queue
  logic [QUEUE_DEPTH-1:0][87:0] queue_q;
  logic [QUEUE_DEPTH-1:0][3:0]  fence_q;
  logic [1:0]                   head_q;
  logic [1:0]                   tail_q;
  logic [2:0]                   count_q;
  logic                         head_ready;
  logic [87:0]                  head_payload;

  assign head_payload = queue_q[head_q];
  assign head_ready = (count_q != '0) & (fence_q[head_q] == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + 2'(send[1]);
      tail_q <= tail_q + 2'(ch1_push);
      count_q <= count_q + 3'(ch1_push) - 3'(send[1]);
    end
  end

  // Count down the responses that an acknowledgement waits for
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic slot_clock;
    logic push_here;

    assign push_here = ch1_push & (tail_q == 2'(slot));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fence_q[slot] <= '0;
      end else if (push_here) begin
        fence_q[slot] <= (ch1_payload[3:0] == MESSAGE_ACK) ? ch1_fence : '0;
      end else if (rsp_pop && fence_q[slot] != '0) begin
        fence_q[slot] <= fence_q[slot] - 1'b1;
      end
    end

    odc_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (push_here),
      .SE   (scan_en),
      .GCLK (slot_clock)
    );

    logic [87:0] slot_q;

    always_ff @(posedge slot_clock) begin
      slot_q <= ch1_payload;
    end

    assign queue_q[slot] = slot_q;
  end

  // Channel 1 places, reserved at issue and freed when the message leaves
  logic [2:0] places_used_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      places_used_q <= '0;
    end else begin
      places_used_q <= places_used_q + 3'(ch1_reserve) - 3'(ch1_release) - 3'(send[1]);
    end
  end

  assign ch1_place_free = places_used_q < 3'(QUEUE_DEPTH);

  // Take the two channels in turn when both can send
  logic [1:0] want;
  logic       turn_ch1_q;

  assign want[0] = fetch_send_valid & (credit_q[0] != '0);
  assign want[1] = head_ready & (credit_q[1] != '0);
  assign send[0] = want[0] & (~want[1] | ~turn_ch1_q);
  assign send[1] = want[1] & (~want[0] | turn_ch1_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn_ch1_q <= 1'b0;
    end else if (send[0]) begin
      turn_ch1_q <= 1'b1;
    end else if (send[1]) begin
      turn_ch1_q <= 1'b0;
    end
  end

  assign fetch_credit = credit_q[0] != '0;
  assign fetch_sent = send[0];
  assign count_ack = send[1] & (head_payload[3:0] == MESSAGE_ACK);

  // Transmit registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      net_tx_valid <= 1'b0;
      net_tx_vc <= 1'b0;
      net_tx_flit <= '0;
    end else begin
      net_tx_valid <= send != '0;
      net_tx_vc <= send[1];
      if (send[0]) begin
        net_tx_flit <= fetch_flit;
      end else if (send[1]) begin
        net_tx_flit <= {40'h0, head_payload};
      end else begin
        net_tx_flit <= '0;
      end
    end
  end

  // Receive credits: the initial ones after reset, then one per freed buffer
  logic [1:0][2:0] credit_owed_q;
  logic [1:0][2:0] credit_owed;
  logic            initial_done_q;
  logic            initial_now;

  assign initial_now = initial_credit_open & ~initial_done_q;
  assign credit_owed[0] = credit_owed_q[0] + 3'(ch0_pop) + (initial_now ? 3'(INITIAL_CREDITS) : '0);
  assign credit_owed[1] = credit_owed_q[1] + 3'(ch1_pop_one) + (ch1_pop_two ? 3'd2 : '0) + (initial_now ? 3'(INITIAL_CREDITS) : '0);

  for (genvar vc = 0; vc < 2; vc++) begin : g_return
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_owed_q[vc] <= '0;
        net_rx_credit[vc] <= 1'b0;
      end else begin
        credit_owed_q[vc] <= credit_owed[vc] - 3'(credit_owed[vc] != '0);
        net_rx_credit[vc] <= credit_owed[vc] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      initial_done_q <= 1'b0;
    end else if (initial_now) begin
      initial_done_q <= 1'b1;
    end
  end

endmodule
