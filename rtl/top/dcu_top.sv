// Okanagan-DCU top level

module dcu_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 0 to 4 of the top are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out,

  // Response port 0
  input  logic         rsp0_valid,
  input  logic         rsp0_raw,
  input  logic [255:0] rsp0_data,
  input  logic [7:0]   rsp0_tag,
  output logic         rsp0_ready,

  // Response port 1
  input  logic         rsp1_valid,
  input  logic         rsp1_raw,
  input  logic [255:0] rsp1_data,
  input  logic [7:0]   rsp1_tag,
  output logic         rsp1_ready,

  // Allocation
  input  logic         alloc_even_valid,
  input  logic [15:0]  alloc_even_data,
  output logic         alloc_even_ready,
  input  logic         alloc_odd_valid,
  input  logic [15:0]  alloc_odd_data,
  output logic         alloc_odd_ready,

  // Egress port 0
  output logic         eg0_valid,
  output logic         eg0_last,
  output logic         eg0_poison,
  output logic [255:0] eg0_data,
  input  logic         eg0_credit,

  // Egress port 1
  output logic         eg1_valid,
  output logic         eg1_last,
  output logic         eg1_poison,
  output logic [255:0] eg1_data,
  input  logic         eg1_credit,

  // Egress port 2
  output logic         eg2_valid,
  output logic         eg2_last,
  output logic         eg2_poison,
  output logic [255:0] eg2_data,
  input  logic         eg2_credit,

  // Egress port 3
  output logic         eg3_valid,
  output logic         eg3_last,
  output logic         eg3_poison,
  output logic [255:0] eg3_data,
  input  logic         eg3_credit,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // Synchronize and distribute the resets
  logic       core_reset_n;
  logic       ring_reset_n;
  logic [3:0] engine_core_rst_n;
  logic [3:0] engine_ring_rst_n;

  dcu_reset_ctrl u_reset (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .top_core_rst_n    (core_reset_n),
    .top_ring_rst_n    (ring_reset_n),
    .engine_core_rst_n (engine_core_rst_n),
    .engine_ring_rst_n (engine_ring_rst_n)
  );

  // Frame the responses
  logic [1:0]        lookup_read;
  logic [1:0]        lookup_valid;
  logic [1:0][7:0]   lookup_tag;
  logic [1:0][15:0]  lookup_upper;
  logic [1:0][15:0]  lookup_lower;
  logic [1:0]        lookup_hit;
  logic [1:0][1:0]   lookup_host;
  logic [1:0][5:0]   lookup_slot;
  logic [1:0]        data_write;
  logic [1:0][255:0] beat_data;
  logic [1:0]        commit_beat;
  logic [1:0]        beat_raw;
  logic [1:0]        beat_last;
  logic [1:0][1:0]   beat_host;
  logic [1:0][5:0]   beat_slot;
  logic [1:0]        commit_close;
  logic [1:0]        close_raw;
  logic [1:0][1:0]   close_host;
  logic [1:0][5:0]   close_slot;
  logic [1:0]        pin_busy;
  logic [1:0]        look_busy;
  logic [1:0]        stage_busy;
  logic [1:0]        unexpected_event;
  logic [1:0]        framing_event;

  dcu_rsp_port u_rsp0 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .rsp_valid        (rsp0_valid),
    .rsp_raw          (rsp0_raw),
    .rsp_data         (rsp0_data),
    .rsp_tag          (rsp0_tag),
    .rsp_ready        (rsp0_ready),
    .lookup_read      (lookup_read[0]),
    .lookup_valid     (lookup_valid[0]),
    .lookup_tag       (lookup_tag[0]),
    .lookup_upper     (lookup_upper[0]),
    .lookup_lower     (lookup_lower[0]),
    .lookup_hit       (lookup_hit[0]),
    .lookup_host      (lookup_host[0]),
    .lookup_slot      (lookup_slot[0]),
    .data_write       (data_write[0]),
    .data             (beat_data[0]),
    .commit_beat      (commit_beat[0]),
    .beat_raw         (beat_raw[0]),
    .beat_last        (beat_last[0]),
    .beat_host        (beat_host[0]),
    .beat_slot        (beat_slot[0]),
    .commit_close     (commit_close[0]),
    .close_raw        (close_raw[0]),
    .close_host       (close_host[0]),
    .close_slot       (close_slot[0]),
    .pin_busy         (pin_busy[0]),
    .look_busy        (look_busy[0]),
    .stage_busy       (stage_busy[0]),
    .unexpected_event (unexpected_event[0]),
    .framing_event    (framing_event[0])
  );

  dcu_rsp_port u_rsp1 (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .rsp_valid        (rsp1_valid),
    .rsp_raw          (rsp1_raw),
    .rsp_data         (rsp1_data),
    .rsp_tag          (rsp1_tag),
    .rsp_ready        (rsp1_ready),
    .lookup_read      (lookup_read[1]),
    .lookup_valid     (lookup_valid[1]),
    .lookup_tag       (lookup_tag[1]),
    .lookup_upper     (lookup_upper[1]),
    .lookup_lower     (lookup_lower[1]),
    .lookup_hit       (lookup_hit[1]),
    .lookup_host      (lookup_host[1]),
    .lookup_slot      (lookup_slot[1]),
    .data_write       (data_write[1]),
    .data             (beat_data[1]),
    .commit_beat      (commit_beat[1]),
    .beat_raw         (beat_raw[1]),
    .beat_last        (beat_last[1]),
    .beat_host        (beat_host[1]),
    .beat_slot        (beat_slot[1]),
    .commit_close     (commit_close[1]),
    .close_raw        (close_raw[1]),
    .close_host       (close_host[1]),
    .close_slot       (close_slot[1]),
    .pin_busy         (pin_busy[1]),
    .look_busy        (look_busy[1]),
    .stage_busy       (stage_busy[1]),
    .unexpected_event (unexpected_event[1]),
    .framing_event    (framing_event[1])
  );

  // Look up the tags
  logic       alloc_ready;
  logic [1:0] double_event;
  logic [1:0] parity_event;

  dcu_scoreboard u_scoreboard (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .alloc_even_valid (alloc_even_valid),
    .alloc_even_data  (alloc_even_data),
    .alloc_odd_valid  (alloc_odd_valid),
    .alloc_odd_data   (alloc_odd_data),
    .alloc_ready      (alloc_ready),
    .lookup_read      (lookup_read),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_upper     (lookup_upper),
    .lookup_lower     (lookup_lower),
    .lookup_hit       (lookup_hit),
    .lookup_host      (lookup_host),
    .lookup_slot      (lookup_slot),
    .double_event     (double_event),
    .parity_event     (parity_event)
  );

  assign alloc_even_ready = alloc_ready;
  assign alloc_odd_ready = alloc_ready;

  // Buffer behind the lookup
  logic [1:0]        item_valid;
  logic [1:0][255:0] item_data;
  logic [1:0]        item_raw;
  logic [1:0]        item_last;
  logic [1:0]        item_poison;
  logic [1:0][1:0]   item_host;
  logic [1:0][5:0]   item_slot;
  logic [1:0]        item_take;

  dcu_skid #(
    .DEPTH (7)
  ) u_skid0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .data_write   (data_write[0]),
    .data         (beat_data[0]),
    .commit_beat  (commit_beat[0]),
    .beat_raw     (beat_raw[0]),
    .beat_last    (beat_last[0]),
    .beat_host    (beat_host[0]),
    .beat_slot    (beat_slot[0]),
    .commit_close (commit_close[0]),
    .close_raw    (close_raw[0]),
    .close_host   (close_host[0]),
    .close_slot   (close_slot[0]),
    .pin_busy     (pin_busy[0]),
    .look_busy    (look_busy[0]),
    .stage_busy   (stage_busy[0]),
    .rsp_ready    (rsp0_ready),
    .item_valid   (item_valid[0]),
    .item_data    (item_data[0]),
    .item_raw     (item_raw[0]),
    .item_last    (item_last[0]),
    .item_poison  (item_poison[0]),
    .item_host    (item_host[0]),
    .item_slot    (item_slot[0]),
    .item_take    (item_take[0])
  );

  dcu_skid #(
    .DEPTH (7)
  ) u_skid1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .data_write   (data_write[1]),
    .data         (beat_data[1]),
    .commit_beat  (commit_beat[1]),
    .beat_raw     (beat_raw[1]),
    .beat_last    (beat_last[1]),
    .beat_host    (beat_host[1]),
    .beat_slot    (beat_slot[1]),
    .commit_close (commit_close[1]),
    .close_raw    (close_raw[1]),
    .close_host   (close_host[1]),
    .close_slot   (close_slot[1]),
    .pin_busy     (pin_busy[1]),
    .look_busy    (look_busy[1]),
    .stage_busy   (stage_busy[1]),
    .rsp_ready    (rsp1_ready),
    .item_valid   (item_valid[1]),
    .item_data    (item_data[1]),
    .item_raw     (item_raw[1]),
    .item_last    (item_last[1]),
    .item_poison  (item_poison[1]),
    .item_host    (item_host[1]),
    .item_slot    (item_slot[1]),
    .item_take    (item_take[1])
  );

  // Steer beats to the engines
  logic [3:0]        in_valid;
  logic [3:0][255:0] in_data;
  logic [3:0]        in_raw;
  logic [3:0]        in_last;
  logic [3:0]        in_poison;
  logic [3:0][5:0]   in_slot;
  logic [3:0]        in_credit;

  dcu_distributor u_distributor (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .item0_valid  (item_valid[0]),
    .item0_data   (item_data[0]),
    .item0_raw    (item_raw[0]),
    .item0_last   (item_last[0]),
    .item0_poison (item_poison[0]),
    .item0_host   (item_host[0]),
    .item0_slot   (item_slot[0]),
    .item0_take   (item_take[0]),
    .item1_valid  (item_valid[1]),
    .item1_data   (item_data[1]),
    .item1_raw    (item_raw[1]),
    .item1_last   (item_last[1]),
    .item1_poison (item_poison[1]),
    .item1_host   (item_host[1]),
    .item1_slot   (item_slot[1]),
    .item1_take   (item_take[1]),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_raw       (in_raw),
    .in_last      (in_last),
    .in_poison    (in_poison),
    .in_slot      (in_slot),
    .in_credit    (in_credit)
  );

  // Connect the engines and the ring links
  logic [3:0]        engine_eg_valid;
  logic [3:0]        engine_eg_last;
  logic [3:0]        engine_eg_poison;
  logic [3:0][255:0] engine_eg_data;
  logic [3:0]        engine_eg_credit;
  logic [4:0]        link_valid;
  logic [4:0][7:0]   link_data;

  dcu_engine u_engine0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (engine_core_rst_n[0]),
    .ring_rst_n     (engine_ring_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5]),
    .in_valid       (in_valid[0]),
    .in_raw         (in_raw[0]),
    .in_last        (in_last[0]),
    .in_poison      (in_poison[0]),
    .in_data        (in_data[0]),
    .in_slot        (in_slot[0]),
    .in_credit      (in_credit[0]),
    .eg_valid       (engine_eg_valid[0]),
    .eg_last        (engine_eg_last[0]),
    .eg_poison      (engine_eg_poison[0]),
    .eg_data        (engine_eg_data[0]),
    .eg_credit      (engine_eg_credit[0]),
    .ring_in_valid  (link_valid[0]),
    .ring_in_data   (link_data[0]),
    .ring_out_valid (link_valid[1]),
    .ring_out_data  (link_data[1])
  );

  dcu_engine u_engine1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (engine_core_rst_n[1]),
    .ring_rst_n     (engine_ring_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10]),
    .in_valid       (in_valid[1]),
    .in_raw         (in_raw[1]),
    .in_last        (in_last[1]),
    .in_poison      (in_poison[1]),
    .in_data        (in_data[1]),
    .in_slot        (in_slot[1]),
    .in_credit      (in_credit[1]),
    .eg_valid       (engine_eg_valid[1]),
    .eg_last        (engine_eg_last[1]),
    .eg_poison      (engine_eg_poison[1]),
    .eg_data        (engine_eg_data[1]),
    .eg_credit      (engine_eg_credit[1]),
    .ring_in_valid  (link_valid[1]),
    .ring_in_data   (link_data[1]),
    .ring_out_valid (link_valid[2]),
    .ring_out_data  (link_data[2])
  );

  dcu_engine u_engine2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (engine_core_rst_n[2]),
    .ring_rst_n     (engine_ring_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15]),
    .in_valid       (in_valid[2]),
    .in_raw         (in_raw[2]),
    .in_last        (in_last[2]),
    .in_poison      (in_poison[2]),
    .in_data        (in_data[2]),
    .in_slot        (in_slot[2]),
    .in_credit      (in_credit[2]),
    .eg_valid       (engine_eg_valid[2]),
    .eg_last        (engine_eg_last[2]),
    .eg_poison      (engine_eg_poison[2]),
    .eg_data        (engine_eg_data[2]),
    .eg_credit      (engine_eg_credit[2]),
    .ring_in_valid  (link_valid[2]),
    .ring_in_data   (link_data[2]),
    .ring_out_valid (link_valid[3]),
    .ring_out_data  (link_data[3])
  );

  dcu_engine u_engine3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (engine_core_rst_n[3]),
    .ring_rst_n     (engine_ring_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[24:20]),
    .scan_out       (scan_out[24:20]),
    .in_valid       (in_valid[3]),
    .in_raw         (in_raw[3]),
    .in_last        (in_last[3]),
    .in_poison      (in_poison[3]),
    .in_data        (in_data[3]),
    .in_slot        (in_slot[3]),
    .in_credit      (in_credit[3]),
    .eg_valid       (engine_eg_valid[3]),
    .eg_last        (engine_eg_last[3]),
    .eg_poison      (engine_eg_poison[3]),
    .eg_data        (engine_eg_data[3]),
    .eg_credit      (engine_eg_credit[3]),
    .ring_in_valid  (link_valid[3]),
    .ring_in_data   (link_data[3]),
    .ring_out_valid (link_valid[4]),
    .ring_out_data  (link_data[4])
  );

  // Tie off the top's own chains
  assign scan_out[4:0] = 5'd0;

  // Register the egress ports
  dcu_egress_station u_egress0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .alloc_ready   (alloc_ready),
    .engine_valid  (engine_eg_valid[0]),
    .engine_last   (engine_eg_last[0]),
    .engine_poison (engine_eg_poison[0]),
    .engine_data   (engine_eg_data[0]),
    .engine_credit (engine_eg_credit[0]),
    .eg_valid      (eg0_valid),
    .eg_last       (eg0_last),
    .eg_poison     (eg0_poison),
    .eg_data       (eg0_data),
    .eg_credit     (eg0_credit)
  );

  dcu_egress_station u_egress1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .alloc_ready   (alloc_ready),
    .engine_valid  (engine_eg_valid[1]),
    .engine_last   (engine_eg_last[1]),
    .engine_poison (engine_eg_poison[1]),
    .engine_data   (engine_eg_data[1]),
    .engine_credit (engine_eg_credit[1]),
    .eg_valid      (eg1_valid),
    .eg_last       (eg1_last),
    .eg_poison     (eg1_poison),
    .eg_data       (eg1_data),
    .eg_credit     (eg1_credit)
  );

  dcu_egress_station u_egress2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .alloc_ready   (alloc_ready),
    .engine_valid  (engine_eg_valid[2]),
    .engine_last   (engine_eg_last[2]),
    .engine_poison (engine_eg_poison[2]),
    .engine_data   (engine_eg_data[2]),
    .engine_credit (engine_eg_credit[2]),
    .eg_valid      (eg2_valid),
    .eg_last       (eg2_last),
    .eg_poison     (eg2_poison),
    .eg_data       (eg2_data),
    .eg_credit     (eg2_credit)
  );

  dcu_egress_station u_egress3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .alloc_ready   (alloc_ready),
    .engine_valid  (engine_eg_valid[3]),
    .engine_last   (engine_eg_last[3]),
    .engine_poison (engine_eg_poison[3]),
    .engine_data   (engine_eg_data[3]),
    .engine_credit (engine_eg_credit[3]),
    .eg_valid      (eg3_valid),
    .eg_last       (eg3_last),
    .eg_poison     (eg3_poison),
    .eg_data       (eg3_data),
    .eg_credit     (eg3_credit)
  );

  // Count errors
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_mapped;

  dcu_top_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .unexpected_event (unexpected_event),
    .double_event     (double_event),
    .parity_event     (parity_event),
    .framing_event    (framing_event),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_mapped       (reg_mapped)
  );

  // Register the ring input
  logic       node_in_valid;
  logic [7:0] node_in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_in_ready <= 1'b0;
      node_in_valid <= 1'b0;
    end else begin
      ring_in_ready <= 1'b1;
      node_in_valid <= ring_in_valid & ring_in_ready;
    end
  end

  always_ff @(posedge ring_clk) begin
    node_in_data <= ring_in_data;
  end

  dcu_ring_node #(
    .IDENTITY (32'h0DC0_0101)
  ) u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .in_valid   (node_in_valid),
    .in_data    (node_in_data),
    .out_valid  (link_valid[0]),
    .out_data   (link_data[0]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_mapped (reg_mapped)
  );

  // Register the ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= link_valid[4];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= link_data[4];
  end

endmodule
