// Response skid buffer

module dcu_skid #(
  parameter int DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Response port
  input  logic         data_write,
  input  logic [255:0] data,
  input  logic         commit_beat,
  input  logic         beat_raw,
  input  logic         beat_last,
  input  logic [1:0]   beat_host,
  input  logic [5:0]   beat_slot,
  input  logic         commit_close,
  input  logic         close_raw,
  input  logic [1:0]   close_host,
  input  logic [5:0]   close_slot,
  input  logic         pin_busy,
  input  logic         look_busy,
  input  logic         stage_busy,
  output logic         rsp_ready,

  // Distributor
  output logic         item_valid,
  output logic [255:0] item_data,
  output logic         item_raw,
  output logic         item_last,
  output logic         item_poison,
  output logic [1:0]   item_host,
  output logic [5:0]   item_slot,
  input  logic         item_take
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] INDEX_LAST = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = COUNT_BITS'(DEPTH);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic                  close_sent;

  // Entry storage
  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0]        entry_beat;
  logic [DEPTH-1:0]        entry_raw;
  logic [DEPTH-1:0]        entry_last;
  logic [DEPTH-1:0][1:0]   entry_host;
  logic [DEPTH-1:0][5:0]   entry_slot;
  logic [DEPTH-1:0]        entry_close;
  logic [DEPTH-1:0]        entry_close_raw;
  logic [DEPTH-1:0][1:0]   entry_close_host;
  logic [DEPTH-1:0][5:0]   entry_close_slot;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == INDEX_LAST) ? '0 : index + 1'b1;
  endfunction

  logic                  commit;
  logic                  head_close;
  logic                  pop;
  logic [INDEX_BITS-1:0] data_index;

  assign commit = commit_beat | commit_close;

  // Beat data lands one cycle ahead of its lookup result, in the entry after
  // the one being committed. An entry that is not committed is written over.
  assign data_index = commit ? next_index(write_index) : write_index;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic data_enable;
    logic data_clk;

    assign data_enable = data_write & (data_index == INDEX_BITS'(i));

    dcu_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_enable),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    logic [255:0] data_stored;

    always_ff @(posedge data_clk) begin
      data_stored <= data;
    end

    assign entry_data[i] = data_stored;

    always_ff @(posedge clk) begin
      if (commit & (write_index == INDEX_BITS'(i))) begin
        entry_beat[i] <= commit_beat;
        entry_raw[i] <= beat_raw;
        entry_last[i] <= beat_last;
        entry_host[i] <= beat_host;
        entry_slot[i] <= beat_slot;
        entry_close[i] <= commit_close;
        entry_close_raw[i] <= close_raw;
        entry_close_host[i] <= close_host;
        entry_close_slot[i] <= close_slot;
      end
    end
  end

  // Present the head item
  // An entry that closes an open line first sends the closing beat, then the
  // beat that caused the close.
  assign head_close = entry_close[read_index] & !close_sent;

  // Select the data with a one-hot AND-OR, so a closing beat reads zero
  // without a gate of its own.
  logic [DEPTH-1:0] data_select;

  always_comb begin
    item_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      data_select[i] = (read_index == INDEX_BITS'(i)) & !head_close;
      item_data = item_data | (entry_data[i] & {256{data_select[i]}});
    end
  end

  // Hold a first beat until the entry behind it is in
  // A two-beat line goes to its engine only once its second beat, or the beat
  // or close that ends it, has been committed behind it. The distributor keeps
  // an engine for one port from the first beat to the last, so a line still
  // waiting on the fabric would otherwise hold the engine against the other
  // port, and that port's frame window, counted in cycles with rsp_ready high,
  // could then stretch to a tag's reuse.
  assign item_valid = (count != '0) & (item_last | (count > COUNT_BITS'(1)));
  assign item_raw = head_close ? entry_close_raw[read_index] : entry_raw[read_index];
  assign item_last = head_close | entry_last[read_index];
  assign item_poison = head_close;
  assign item_host = head_close ? entry_close_host[read_index] : entry_host[read_index];
  assign item_slot = head_close ? entry_close_slot[read_index] : entry_slot[read_index];

  assign pop = item_take & !(head_close & entry_beat[read_index]);

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      close_sent <= 1'b0;
    end else begin
      if (commit) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + COUNT_BITS'(commit) - COUNT_BITS'(pop);
      if (item_take) begin
        close_sent <= !pop;
      end
    end
  end

  // Compute ready
  // Room is kept for one entry from the pin register, the lookup register and
  // the lookup result each, from the beat that can be accepted at this edge and
  // from one more at the next edge. Entries leaving at this edge are not counted.
  // DEPTH must exceed these five by two, for the head entry and for a first beat
  // held for its second, or a port streaming two-beat lines drops rsp_ready.
  logic [COUNT_BITS+1:0] demand;

  assign demand = (COUNT_BITS+2)'(count)
                + (COUNT_BITS+2)'(stage_busy)
                + (COUNT_BITS+2)'(look_busy)
                + (COUNT_BITS+2)'(pin_busy)
                + (COUNT_BITS+2)'(rsp_ready)
                + (COUNT_BITS+2)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= (demand <= (COUNT_BITS+2)'(DEPTH));
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until a reset has been seen
  // Gate-level starts fill every flop with ones or random values while rst_n
  // is already high, so the checks wait for the reset to act first.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check for overflow
  skid_overflow : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (COUNT_BITS+1)'(count) + (COUNT_BITS+1)'(commit) + (COUNT_BITS+1)'(data_write) <= (COUNT_BITS+1)'(COUNT_FULL)
  );
`endif

endmodule
