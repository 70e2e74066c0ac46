// Register ring driver and monitor

  localparam logic [31:0] TOP_IDENTITY    = 32'h0DC0_0101;
  localparam logic [31:0] ENGINE_IDENTITY = 32'h0DC0_0201;

  typedef struct {
    bit         valid;
    logic [7:0] data;
  } flit_t;

  typedef struct {
    logic [7:0] flit [6];
    int         length;
  } packet_t;

  // Driver
  flit_t      ring_tx_queue [$];
  flit_t      ring_tx_current;
  bit         ring_tx_busy;
  bit         ring_flush;
  int         ring_gap_percent;
  int         ring_flits_accepted;
  longint     ring_sent_cycle;
  longint     ring_accept_edges [$];

  // Monitor
  longint     ring_cycle;
  bit         ring_checks_on;
  bit         ring_up;
  longint     ring_up_edge;
  bit         ring_resetting;
  int         ring_reset_count;
  logic [7:0] ring_rx_flits [$];
  packet_t    ring_rx_queue [$];
  int         ring_expected;
  longint     ring_first_flit_cycle;

  function automatic int packet_length(logic [7:0] header);
    if (header[7]) begin
      return 5;
    end
    return header[6] ? 6 : 2;
  endfunction

  function automatic void ring_monitor();
    packet_t packet;
    bit      up;

    up = ring_in_ready;
    if (!up && ring_out_valid) begin
      fail("ring_out_valid high while ring_in_ready is low");
    end
    if (ring_up && !up && !ring_resetting) begin
      fail("ring_in_ready fell with no ring reset");
    end
    if (!ring_up && up) begin
      ring_up_edge = ring_cycle;
    end
    ring_up = up;

    // Packets that left before a ring reset are dropped with it
    if (ring_resetting) begin
      ring_rx_flits.delete();
      return;
    end
    if (!ring_out_valid) begin
      return;
    end
    if (ring_rx_flits.size() == 0) begin
      ring_first_flit_cycle = cycle;
    end
    ring_rx_flits.push_back(ring_out_data);
    if (ring_rx_flits.size() == packet_length(ring_rx_flits[0])) begin
      if (ring_expected == 0) begin
        fail($sformatf("ring_out sent a packet with header %02h while no request was outstanding", ring_rx_flits[0]));
      end
      packet.length = ring_rx_flits.size();
      for (int i = 0; i < 6; i++) begin
        packet.flit[i] = i < packet.length ? ring_rx_flits[i] : 8'h00;
      end
      ring_rx_queue.push_back(packet);
      ring_expected--;
      ring_rx_flits.delete();
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_checks_on) begin
      ring_monitor();
      if (ring_tx_busy && (!ring_tx_current.valid || (ring_in_valid && ring_in_ready))) begin
        if (ring_tx_current.valid) begin
          ring_flits_accepted++;
          ring_accept_edges.push_back(ring_cycle);
          if (ring_tx_queue.size() == 0) begin
            ring_sent_cycle = cycle;
          end
        end
        ring_tx_busy = 1'b0;
      end
    end
    -> ring_tick;
  end

  always @(negedge ring_clk) begin
    if (ring_flush) begin
      ring_tx_queue.delete();
      ring_tx_busy = 1'b0;
      ring_flush = 1'b0;
    end
    if (!ring_tx_busy && ring_tx_queue.size() != 0) begin
      ring_tx_current = ring_tx_queue.pop_front();
      ring_tx_busy = 1'b1;
    end
    ring_in_valid = ring_tx_busy && ring_tx_current.valid;
    ring_in_data  = ring_in_valid ? ring_tx_current.data : 8'(random_below(256));
  end

  // Queue a packet, with idle cycles between flits when asked
  function automatic void ring_send(logic [7:0] flits [$]);
    flit_t item;

    ring_accept_edges.delete();
    ring_sent_cycle = -1;
    foreach (flits[i]) begin
      if (i > 0 && ring_gap_percent != 0 && chance(ring_gap_percent)) begin
        item.valid = 1'b0;
        item.data  = 8'h00;
        repeat (random_range(1, 3)) begin
          ring_tx_queue.push_back(item);
        end
      end
      item.valid = 1'b1;
      item.data  = flits[i];
      ring_tx_queue.push_back(item);
    end
  endfunction

  function automatic void ring_request(int hop, bit write, logic [7:0] address, logic [31:0] wdata,
                                       ref logic [7:0] flits [$]);
    flits.delete();
    flits.push_back({1'b0, write, 3'b000, 3'(hop)});
    flits.push_back(address);
    if (write) begin
      for (int b = 0; b < 4; b++) begin
        flits.push_back(wdata[8*b +: 8]);
      end
    end
  endfunction

  // One ring access, answered on ring_out
  // A ring reset during the access makes it lost, and the caller resends it.
  task automatic ring_access(int hop, bit write, logic [7:0] address, logic [31:0] wdata,
                             output logic [1:0] status, output logic [31:0] rdata, output bit lost);
    logic [7:0] flits [$];
    packet_t    packet;
    int         resets;
    int         waited;

    status = 2'd0;
    rdata = '0;
    lost = 1'b0;
    ring_request(hop, write, address, wdata, flits);
    resets = ring_reset_count;
    ring_rx_queue.delete();
    ring_expected = 1;
    ring_send(flits);

    waited = 0;
    while (ring_rx_queue.size() == 0) begin
      @(ring_tick);
      if (ring_reset_count != resets) begin
        lost = 1'b1;
        return;
      end
      if (++waited > 2000) begin
        fail($sformatf("no answer on ring_out to a request for node %0d address %02h", hop, address));
      end
    end
    packet = ring_rx_queue.pop_front();

    // A hop count of five or more passes every node
    if (hop >= 5) begin
      flits[0] = {1'b0, write, 3'b000, 3'(hop - 5)};
      if (packet.length != flits.size()) begin
        fail($sformatf("request with hop %0d left ring_out as %0d flits, expected %0d", hop, packet.length, flits.size()));
      end
      foreach (flits[i]) begin
        if (packet.flit[i] != flits[i]) begin
          fail($sformatf("request with hop %0d left ring_out with flit %0d %02h, expected %02h", hop, i, packet.flit[i], flits[i]));
        end
      end
      return;
    end

    if (packet.length != 5 || !packet.flit[0][7]) begin
      fail($sformatf("answer from node %0d is not a response (header %02h)", hop, packet.flit[0]));
    end
    if (packet.flit[0][6] != write || packet.flit[0][3:0] != 4'd0) begin
      fail($sformatf("answer from node %0d has header %02h for a %s", hop, packet.flit[0], write ? "write" : "read"));
    end
    status = packet.flit[0][5:4];
    rdata = {packet.flit[4], packet.flit[3], packet.flit[2], packet.flit[1]};
    if ((write || status != 2'd0) && rdata != 32'd0) begin
      fail($sformatf("answer from node %0d address %02h with status %0d carries data %08h", hop, address, status, rdata));
    end
  endtask

  task automatic ring_check(int hop, bit write, logic [7:0] address, logic [31:0] wdata,
                            logic [1:0] expected_status, logic [31:0] expected_data);
    logic [1:0]  status;
    logic [31:0] rdata;
    bit          lost;

    ring_access(hop, write, address, wdata, status, rdata, lost);
    if (lost) begin
      fail("ring access lost without a ring reset");
    end
    if (status != expected_status || rdata != expected_data) begin
      fail($sformatf("%s of node %0d address %02h: status %0d data %08h, expected status %0d data %08h",
                     write ? "write" : "read", hop, address, status, rdata, expected_status, expected_data));
    end
  endtask

  // Read a register with a second request for the same node right behind it
  // The second request reaches the node while it is still answering the read,
  // so the node must drop it and answer the read alone.
  task automatic ring_check_busy(int hop, logic [7:0] address, logic [31:0] expected,
                                 bit write, logic [7:0] second_address, logic [31:0] second_wdata);
    logic [7:0] flits [$];
    logic [7:0] second [$];
    packet_t    packet;
    int         gap_percent;
    int         waited;

    ring_request(hop, 1'b0, address, '0, flits);
    ring_request(hop, write, second_address, second_wdata, second);
    flits = {flits, second};

    // Send both packets with no idle flits
    gap_percent = ring_gap_percent;
    ring_gap_percent = 0;
    ring_rx_queue.delete();
    ring_expected = 1;
    ring_send(flits);
    ring_gap_percent = gap_percent;

    waited = 0;
    while (ring_rx_queue.size() == 0) begin
      @(ring_tick);
      if (++waited > 2000) begin
        fail($sformatf("no answer on ring_out to a read of node %0d with a second request behind it", hop));
      end
    end
    packet = ring_rx_queue.pop_front();
    if (packet.length != 5 || packet.flit[0] != 8'h80
        || {packet.flit[4], packet.flit[3], packet.flit[2], packet.flit[1]} != expected) begin
      fail($sformatf("read of node %0d address %02h with a second request behind it: header %02h data %08h, expected 80 and %08h",
                     hop, address, packet.flit[0], {packet.flit[4], packet.flit[3], packet.flit[2], packet.flit[1]},
                     expected));
    end

    // Wait long enough for an answer to the second request to show
    wait_ring_cycles(40);
    if (ring_rx_flits.size() != 0 || ring_rx_queue.size() != 0) begin
      fail($sformatf("node %0d answered a request that reached it while it was still answering", hop));
    end
  endtask

  // Counter value that the model gives, as a range
  function automatic bit counter_expect(int hop, int address, output int low, output int high);
    int e;

    e = hop - 1;
    low = 0;
    high = 0;
    if (hop == 0) begin
      case (address)
        2: low = count_unexpected;
        3: begin
          low = count_double;
          high = count_double + count_double_unsure;
          return 1'b1;
        end
        4: low = count_parity;
        5: low = count_framing;
        default: return 1'b0;
      endcase
    end else begin
      case (address)
        2: low = count_released[e];
        3: low = count_poisoned[e];
        4: begin
          low = count_crc[e];
          high = count_format_unsure[e] ? 65535 : count_crc[e];
          return 1'b1;
        end
        5: begin
          low = count_format[e];
          high = count_format_unsure[e] ? 65535 : count_format[e];
          return 1'b1;
        end
        6: low = count_conflict[e];
        default: return 1'b0;
      endcase
    end
    high = low;
    return 1'b1;
  endfunction

  function automatic string counter_name(int hop, int address);
    string top_names [6] = '{"identity", "control", "unexpected responses", "double allocations",
                             "parity mismatches", "framing errors"};
    string engine_names [7] = '{"identity", "control", "lines released", "poisoned lines", "CRC errors",
                                "format errors", "slot conflicts"};
    if (hop == 0) begin
      return $sformatf("top %s", top_names[address]);
    end
    return $sformatf("engine %0d %s", hop - 1, engine_names[address]);
  endfunction

  function automatic logic [31:0] identity_of(int hop);
    return hop == 0 ? TOP_IDENTITY : ENGINE_IDENTITY;
  endfunction

  // Read the counters of a node and compare with the model
  task automatic check_node_counters(int hop, string what);
    logic [1:0]  status;
    logic [31:0] rdata;
    bit          lost;
    int          low;
    int          high;

    for (int address = 2; address <= (hop == 0 ? 5 : 6); address++) begin
      ring_access(hop, 1'b0, 8'(address), '0, status, rdata, lost);
      void'(counter_expect(hop, address, low, high));
      if (lost || status != 2'd0 || rdata[31:16] != 16'd0
          || 16'(rdata[15:0] - 16'(low)) > 16'(high - low)) begin
        fail($sformatf("%s: %s reads status %0d value %0d, expected status 0 and %0d to %0d",
                       what, counter_name(hop, address), status, rdata, low, high));
      end
    end
  endtask

  task automatic check_counters(string what);
    say($sformatf("%s: reading the counters of every node", what));
    for (int hop = 0; hop < 5; hop++) begin
      check_node_counters(hop, what);
    end
  endtask

  // Ring reset by the user
  // The user abandons a packet only once ring_in_ready has fallen, so flits
  // may still be taken between the reset pin and the ready output.
  task automatic ring_reset_pin();
    int waited;

    ring_resetting = 1'b1;
    ring_reset_count++;
    ring_expected = 0;
    ring_rx_queue.delete();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    waited = 0;
    while (ring_up) begin
      @(ring_tick);
      if (++waited > 20) begin
        fail("ring_in_ready still high 20 ring cycles after ring_rst_n fell");
      end
    end
  endtask

  task automatic ring_abandon();
    ring_flush = 1'b1;
    wait (ring_flush == 1'b0);
    wait_ring_cycles(4);
  endtask

  task automatic ring_reset_assert();
    ring_reset_pin();
    ring_abandon();
  endtask

  task automatic ring_reset_release();
    int waited;

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    waited = 0;
    while (!ring_up) begin
      @(ring_tick);
      if (++waited > 20) begin
        fail("ring_in_ready still low 20 ring cycles after ring_rst_n rose");
      end
    end
    ring_resetting = 1'b0;
  endtask
