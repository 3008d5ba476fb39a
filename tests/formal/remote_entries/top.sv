// Formal top of the remote entries proof

module formal_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         lsu_req_valid,
  input  logic [115:0] lsu_req_data,
  input  logic         lsu_rsp_ready,
  input  logic         net_rx_valid,
  input  logic         net_rx_vc,
  input  logic [127:0] net_rx_flit,
  input  logic [1:0]   net_tx_credit,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in
);
  odc dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .lsu_req_valid(lsu_req_valid), .lsu_req_ready(), .lsu_req_data(lsu_req_data),
    .lsu_rsp_valid(), .lsu_rsp_ready(lsu_rsp_ready), .lsu_rsp_data(),
    .net_rx_valid(net_rx_valid), .net_rx_vc(net_rx_vc), .net_rx_flit(net_rx_flit), .net_rx_credit(),
    .net_tx_valid(), .net_tx_vc(), .net_tx_flit(), .net_tx_credit(net_tx_credit),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(), .ring_out_data(),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out()
  );
endmodule
