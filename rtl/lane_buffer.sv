// Lane elastic buffer

module lane_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [31:0] lane_iq,
  input  logic        lane_valid,
  input  logic        lane_frame_start,
  output logic [4:0]  rd_count,
  output logic [33:0] rd_word,
  input  logic        rd_pop,
  output logic        overflow_event,
  output logic        lane_in_reset
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int index = 3; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [33:0]       entry [16];
  logic [4:0]        wr_gray;
  logic [4:0]        rd_gray;
  logic [4:0]        rd_binary;
  logic              hold;
  logic              overflow_toggle;

  // ---------------------------------------------------------------
  // Lane side

  // Synchronize the core reset level and the read pointer
  // These synchronizers have no reset. Were they cleared by the lane
  // reset, a lane reset alone would show the core in reset as well and
  // clear the write pointer while the core still reads from it.
  logic       core_running;
  logic [4:0] rd_gray_seen;

  sync_2ff u_core_reset_sync (
    .clk  (lane_clk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_running)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rd_sync
    sync_2ff u_rd_sync (
      .clk  (lane_clk),
      .rst_n(1'b1),
      .d    (rd_gray[bit_index]),
      .q    (rd_gray_seen[bit_index])
    );
  end

  // Clear the write pointer while both sides are in reset
  // The clear waits for a second lane edge in reset, so that the hold
  // level below has reached the core before the pointer jumps to zero.
  logic reset_held;
  logic clear_write;

  always_ff @(posedge lane_clk) begin
    reset_held <= !lane_rst_n;
  end

  assign clear_write = !lane_rst_n && reset_held && !core_running;

  // Hold the lane after a clear until the read pointer is seen at zero
  // The overlap of the two resets may be too short for the core to clear
  // its read pointer as well. The lane then stays held, and the core steps
  // its read pointer round to zero, so the two pointers meet again.
  logic clear_pending;
  logic clear_pending_next;

  assign clear_pending_next = clear_write || (clear_pending && (rd_gray_seen != 5'd0));

  always_ff @(posedge lane_clk) begin
    clear_pending <= clear_pending_next;
  end

  // Raise the hold level at once on reset, drop it with the first write
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= clear_pending_next;
    end
  end

  // Judge full from the synchronized read pointer
  logic       full;
  logic       write_attempt;
  logic       write_enable;
  logic       overflow;
  logic       core_absent;
  logic [4:0] wr_binary;

  assign full          = (wr_gray == {~rd_gray_seen[4:3], rd_gray_seen[2:0]});
  assign write_attempt = lane_rst_n && !clear_pending_next;
  assign write_enable  = write_attempt && !full;
  assign overflow      = write_attempt && full && !core_absent;
  assign wr_binary     = gray_to_binary(wr_gray);

  // Keep a core reset's backlog out of the overflow report
  // A buffer fills while the core is in reset, and it stays full on this
  // side until the core's first reads cross back. A toggle made then would
  // reach the core after its reset and set STATUS, so writes are dropped
  // silently from the core reset until the first write goes through.
  always_ff @(posedge lane_clk) begin
    if (!core_running) begin
      core_absent <= 1'b1;
    end else if (write_enable) begin
      core_absent <= 1'b0;
    end
  end

  // Step the write pointer and the overflow toggle
  always_ff @(posedge lane_clk) begin
    if (clear_write) begin
      wr_gray         <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        wr_gray <= binary_to_gray(wr_binary + 5'd1);
      end
      if (overflow) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // Write the lane word into its entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    gated_register #(.WIDTH(34)) u_entry (
      .clk    (lane_clk),
      .scan_en(scan_en),
      .enable (write_enable && (wr_binary[3:0] == 4'(index))),
      .d      ({lane_frame_start, lane_valid, lane_iq}),
      .q      (entry[index])
    );
  end

  // ---------------------------------------------------------------
  // Core side

  // Synchronize the write pointer, hold level and overflow toggle
  // No reset here either, for the same reason as on the lane side.
  logic [4:0] wr_gray_seen;
  logic       overflow_seen;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_wr_sync
    sync_2ff u_wr_sync (
      .clk  (core_clk),
      .rst_n(1'b1),
      .d    (wr_gray[bit_index]),
      .q    (wr_gray_seen[bit_index])
    );
  end

  sync_2ff u_hold_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (hold),
    .q    (lane_in_reset)
  );

  sync_2ff u_overflow_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (overflow_toggle),
    .q    (overflow_seen)
  );

  // Delay the write pointer and toggle by one more cycle
  // The drain stops at the delayed pointer. The first write after a
  // lane reset and the fall of the hold level may cross one cycle apart,
  // and the delay keeps the drain from taking that word.
  logic [4:0] wr_gray_last;
  logic       overflow_last;

  always_ff @(posedge core_clk) begin
    wr_gray_last  <= wr_gray_seen;
    overflow_last <= overflow_seen;
  end

  assign overflow_event = core_rst_n && (overflow_seen != overflow_last);

  // Step the read pointer on a pop, or drain while the lane is held
  logic drain;
  logic pop;
  logic clear_read;

  assign drain      = lane_in_reset && (rd_gray != wr_gray_last);
  assign pop        = core_rst_n && !lane_in_reset && rd_pop;
  assign clear_read = !core_rst_n && lane_in_reset && (wr_gray_last == 5'd0);

  always_ff @(posedge core_clk) begin
    if (clear_read) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (drain || pop) begin
      rd_binary <= rd_binary + 5'd1;
      rd_gray   <= binary_to_gray(rd_binary + 5'd1);
    end
  end

  // Present the head word and the fill count
  assign rd_count = gray_to_binary(wr_gray_seen) - rd_binary;
  assign rd_word  = entry[rd_binary[3:0]];

  // Check that a pointer jumps only while both sides show reset
  assert property (@(posedge lane_clk) $past(!lane_rst_n && !core_running) || ($countones(wr_gray ^ $past(wr_gray)) <= 1));
  assert property (@(posedge core_clk) $past(!core_rst_n && lane_in_reset) || ($countones(rd_gray ^ $past(rd_gray)) <= 1));
  assert property (@(posedge core_clk) !pop || (rd_gray != wr_gray_seen));

endmodule
