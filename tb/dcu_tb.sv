// Top-level testbench of dcu_top

module dcu_tb;

  // Run options
  real   core_period;
  string test_name;
  int    decode_width;
  int    seed;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // Response ports
  logic [1:0]   rsp_valid;
  logic [1:0]   rsp_raw;
  logic [255:0] rsp_data [2];
  logic [7:0]   rsp_tag [2];
  logic [1:0]   rsp_ready;

  // Allocation ports, index 0 even and 1 odd
  logic [1:0]   alloc_valid;
  logic [15:0]  alloc_data [2];
  logic [1:0]   alloc_ready;

  // Egress ports
  logic [3:0]   eg_valid;
  logic [3:0]   eg_last;
  logic [3:0]   eg_poison;
  logic [255:0] eg_data [4];
  logic [3:0]   eg_credit;

  // Register ring
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic [24:0]  scan_out;

  // Generate the core clock from the period plusarg
  initial begin
    core_period = 0.8888;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Generate the ring clock
  // The start offset keeps ring edges off the core edges at every period.
  initial begin
    ring_clk = 1'b0;
    #1.713;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  dcu_top dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (25'd0),
    .scan_out         (scan_out),
    .rsp0_valid       (rsp_valid[0]),
    .rsp0_raw         (rsp_raw[0]),
    .rsp0_data        (rsp_data[0]),
    .rsp0_tag         (rsp_tag[0]),
    .rsp0_ready       (rsp_ready[0]),
    .rsp1_valid       (rsp_valid[1]),
    .rsp1_raw         (rsp_raw[1]),
    .rsp1_data        (rsp_data[1]),
    .rsp1_tag         (rsp_tag[1]),
    .rsp1_ready       (rsp_ready[1]),
    .alloc_even_valid (alloc_valid[0]),
    .alloc_even_data  (alloc_data[0]),
    .alloc_even_ready (alloc_ready[0]),
    .alloc_odd_valid  (alloc_valid[1]),
    .alloc_odd_data   (alloc_data[1]),
    .alloc_odd_ready  (alloc_ready[1]),
    .eg0_valid        (eg_valid[0]),
    .eg0_data         (eg_data[0]),
    .eg0_last         (eg_last[0]),
    .eg0_poison       (eg_poison[0]),
    .eg0_credit       (eg_credit[0]),
    .eg1_valid        (eg_valid[1]),
    .eg1_data         (eg_data[1]),
    .eg1_last         (eg_last[1]),
    .eg1_poison       (eg_poison[1]),
    .eg1_credit       (eg_credit[1]),
    .eg2_valid        (eg_valid[2]),
    .eg2_data         (eg_data[2]),
    .eg2_last         (eg_last[2]),
    .eg2_poison       (eg_poison[2]),
    .eg2_credit       (eg_credit[2]),
    .eg3_valid        (eg_valid[3]),
    .eg3_data         (eg_data[3]),
    .eg3_last         (eg_last[3]),
    .eg3_poison       (eg_poison[3]),
    .eg3_credit       (eg_credit[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  `include "dcu_tb_util.svh"
  `include "dcu_tb_lines.svh"
  `include "dcu_tb_model.svh"
  `include "dcu_tb_host.svh"
  `include "dcu_tb_ring.svh"
  `include "dcu_tb_tests.svh"

  // Run the test named by the plusarg
  initial begin
    test_name = "workload";
    decode_width = 8;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("decode_width=%d", decode_width));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    bench_init();
    load_all_cases();
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);

    start_run();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "mix":          test_mix();
      "errors":       test_errors();
      "tags":         test_tags();
      "frame_window": test_frame_window();
      "credits":      test_credits();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "ring":         test_ring();
      "random":       test_random();
      "stream":       test_stream();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
