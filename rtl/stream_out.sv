// Output stream

module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pkt_valid,
  input  logic        pkt_first,
  input  logic        pkt_last,
  input  logic [4:0]  pkt_length,
  input  logic [31:0] pkt_data,
  input  logic        align_acquired,
  input  logic        align_lost,
  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,
  output logic [15:0] drop_count
);

  localparam int FIFO_WORDS = 32;
  localparam int HOLD_WORDS = 4;

  // Count core cycles from reset
  logic [31:0] timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= 32'd0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // Queue alignment events; the head slot is 0
  // Three slots are enough. An acquisition takes a fresh frame-start word on
  // every lane, which conforming lanes carry once per radio frame, so within
  // one packet at most a loss, an acquisition and a second loss can arrive.
  localparam int EVENT_SLOTS = 3;

  logic [EVENT_SLOTS-1:0]       event_valid;
  logic [EVENT_SLOTS-1:0]       event_lost;
  logic [EVENT_SLOTS-1:0][31:0] event_stamp;
  logic [EVENT_SLOTS-1:0]       event_shifted;
  logic [EVENT_SLOTS-1:0]       event_take;
  logic                         event_push;
  logic                         event_pop;

  assign event_push = align_acquired || align_lost;

  for (genvar slot = 0; slot < EVENT_SLOTS; slot++) begin : g_event
    logic        next_valid;
    logic        next_lost;
    logic [31:0] next_stamp;

    // Find the slot that a new event fills after this cycle's pop
    if (slot == EVENT_SLOTS - 1) begin : g_last
      assign next_valid = 1'b0;
      assign next_lost  = 1'b0;
      assign next_stamp = timestamp;
    end else begin : g_inner
      assign next_valid = event_valid[slot + 1];
      assign next_lost  = event_lost[slot + 1];
      assign next_stamp = event_stamp[slot + 1];
    end

    assign event_shifted[slot] = event_pop ? next_valid : event_valid[slot];

    if (slot == 0) begin : g_head
      assign event_take[slot] = event_push && !event_shifted[slot];
    end else begin : g_tail
      assign event_take[slot] = event_push && !event_shifted[slot] && event_shifted[slot - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_valid[slot] <= 1'b0;
        event_lost[slot]  <= 1'b0;
      end else begin
        event_valid[slot] <= event_shifted[slot] || event_take[slot];
        if (event_take[slot]) begin
          event_lost[slot] <= align_lost;
        end else if (event_pop) begin
          event_lost[slot] <= next_lost;
        end
      end
    end

    gated_register #(.WIDTH(32)) u_stamp (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (event_take[slot] || (event_pop && next_valid)),
      .d      (event_take[slot] ? timestamp : next_stamp),
      .q      (event_stamp[slot])
    );
  end

  // Hold packet words while an event is written ahead of them
  logic [HOLD_WORDS-1:0][38:0] hold_word;
  logic [2:0]                  hold_write;
  logic [2:0]                  hold_read;
  logic                        hold_empty;
  logic                        hold_pop;
  logic                        hold_first;
  logic                        hold_last;
  logic [4:0]                  hold_length;
  logic [31:0]                 hold_data;

  for (genvar entry = 0; entry < HOLD_WORDS; entry++) begin : g_hold
    gated_register #(.WIDTH(39)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (pkt_valid && hold_write[1:0] == 2'(entry)),
      .d      ({pkt_first, pkt_last, pkt_length, pkt_data}),
      .q      (hold_word[entry])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_write <= 3'd0;
      hold_read  <= 3'd0;
    end else begin
      if (pkt_valid) begin
        hold_write <= hold_write + 3'd1;
      end
      if (hold_pop) begin
        hold_read <= hold_read + 3'd1;
      end
    end
  end

  assign hold_empty = hold_write == hold_read;
  assign {hold_first, hold_last, hold_length, hold_data} = hold_word[hold_read[1:0]];

  // Choose the next word: an event between packets, else the held packet word
  logic [5:0]  fifo_write;
  logic [5:0]  fifo_read;
  logic [5:0]  fifo_count;
  logic [5:0]  fifo_free;
  logic        group_open;
  logic        evm_follows;
  logic        dropping;
  logic        event_second;
  logic        event_kept;
  logic [15:0] sequence_number;
  logic        start_event;
  logic        event_fits;
  logic        packet_fits;
  logic        offer;
  logic        offer_dropped;
  logic        store;
  logic [32:0] store_word;

  assign fifo_count  = fifo_write - fifo_read;
  assign fifo_free   = 6'(FIFO_WORDS) - fifo_count;
  assign start_event = !event_second && !group_open && event_valid[0];
  assign hold_pop    = !event_second && !start_event && !hold_empty;
  assign event_pop   = event_second;
  assign event_fits  = fifo_free >= 6'd2;
  assign packet_fits = fifo_free >= {1'b0, hold_length};

  assign offer         = start_event || (hold_pop && hold_first);
  assign offer_dropped = start_event ? !event_fits : hold_pop && hold_first && !packet_fits;

  always_comb begin
    store      = 1'b0;
    store_word = {hold_last, hold_data};
    if (event_second) begin
      store      = event_kept;
      store_word = {1'b1, event_stamp[0]};
    end else if (start_event) begin
      store      = event_fits;
      store_word = {1'b0, event_lost[0] ? 4'd4 : 4'd3, 12'd0, sequence_number};
    end else if (hold_pop && hold_first) begin
      store      = packet_fits;
      store_word = {hold_last, hold_data[31:16], sequence_number};
    end else if (hold_pop) begin
      store      = !dropping;
    end
  end

  // Track packets, sequence numbers and drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open      <= 1'b0;
      evm_follows     <= 1'b0;
      dropping        <= 1'b0;
      event_second    <= 1'b0;
      event_kept      <= 1'b0;
      sequence_number <= 16'd0;
      drop_count      <= 16'd0;
    end else begin
      event_second <= start_event;
      if (start_event) begin
        event_kept <= event_fits;
      end
      if (offer) begin
        sequence_number <= sequence_number + 16'd1;
      end
      if (offer_dropped && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end

      // A symbol 13 packet and its EVM packet form one group, so no event falls between them
      if (hold_pop && hold_first) begin
        group_open  <= 1'b1;
        dropping    <= !packet_fits;
        evm_follows <= hold_data[31:28] == 4'd1 && hold_data[19:16] == 4'd13;
      end
      if (hold_pop && hold_last) begin
        group_open  <= evm_follows && !hold_first;
        evm_follows <= 1'b0;
      end
    end
  end

  // Store words in the FIFO
  logic [FIFO_WORDS-1:0][32:0] fifo_word;

  for (genvar entry = 0; entry < FIFO_WORDS; entry++) begin : g_fifo
    gated_register #(.WIDTH(33)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (store && fifo_write[4:0] == 5'(entry)),
      .d      (store_word),
      .q      (fifo_word[entry])
    );
  end

  // Load the stream register whenever it is empty or taken
  logic        fifo_empty;
  logic        output_load;
  logic [32:0] fifo_head;

  assign fifo_empty  = fifo_count == 6'd0;
  assign fifo_head   = fifo_word[fifo_read[4:0]];
  assign output_load = !axis_tvalid || axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write  <= 6'd0;
      fifo_read   <= 6'd0;
      axis_tvalid <= 1'b0;
      axis_tlast  <= 1'b0;
    end else begin
      if (store) begin
        fifo_write <= fifo_write + 6'd1;
      end
      if (output_load) begin
        axis_tvalid <= !fifo_empty;
      end
      if (output_load && !fifo_empty) begin
        fifo_read  <= fifo_read + 6'd1;
        axis_tlast <= fifo_head[32];
      end
    end
  end

  gated_register #(.WIDTH(32)) u_output (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (output_load && !fifo_empty),
    .d      (fifo_head[31:0]),
    .q      (axis_tdata)
  );

  // Check the sizing assumptions
  hold_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
    !pkt_valid || (hold_write - hold_read) < 3'(HOLD_WORDS) || hold_pop);

  events_never_collide : assert property (@(posedge clk) disable iff (!rst_n)
    !(align_acquired && align_lost));

  event_queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
    !event_push || !event_valid[EVENT_SLOTS-1] || event_pop);

endmodule
