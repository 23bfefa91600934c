// FFT engine

module fft_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             align_lost,
  input  logic             in_valid,
  input  logic [1:0]       in_branch,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic             in_start,
  input  logic             step_valid,
  input  logic [1:0]       step_branch,
  input  logic             step_later,
  output logic [3:0][4:0]  timing_offset,
  output logic             bin_valid,
  input  logic             bin_ready,
  output logic [1:0]       bin_branch,
  output logic [3:0]       bin_symbol,
  output logic             bin_first,
  output logic [3:0]       bin_index,
  output logic [15:0]      bin_i,
  output logic [15:0]      bin_q,
  output logic [1:0]       buf_cs0,
  output logic [1:0]       buf_we0,
  output logic [1:0][8:0]  buf_addr0,
  output logic [1:0][31:0] buf_din0,
  input  logic [1:0][31:0] buf_dout0,
  output logic [1:0]       buf_cs1,
  output logic [1:0][8:0]  buf_addr1,
  input  logic [1:0][31:0] buf_dout1
);

  // Drop everything on a loss of alignment and on a new start. All four
  // branches restart in one group, so branch 0's start sample stands for it.
  logic restart;
  logic flush;

  assign restart = in_valid && in_start && (in_branch == 2'd0);
  assign flush   = align_lost || restart;

  // Window timing per branch
  logic [3:0]      branch_window;
  logic [3:0][6:0] branch_position;
  logic [3:0][3:0] branch_symbol;
  logic [3:0]      branch_first;

  for (genvar branch = 0; branch < 4; branch++) begin : g_timing
    fft_symbol_timing u_timing (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .flush     (flush),
      .sample    (in_valid && (in_branch == 2'(branch))),
      .start     (in_start),
      .step_valid(step_valid && (step_branch == 2'(branch))),
      .step_later(step_later),
      .in_window (branch_window[branch]),
      .position  (branch_position[branch]),
      .symbol    (branch_symbol[branch]),
      .first     (branch_first[branch]),
      .offset    (timing_offset[branch])
    );
  end

  // Accept a window sample
  logic       fill_new;
  logic [6:0] fill_position;
  logic [3:0] fill_symbol;

  assign fill_position = branch_position[in_branch];
  assign fill_symbol   = branch_symbol[in_branch];
  assign fill_new      = in_valid && !in_start && !flush && branch_window[in_branch];

  // Hold the sample until the rotator has a free slot
  logic        fill_pending;
  logic        fill_take;
  logic [15:0] fill_re;
  logic [15:0] fill_im;
  logic        fill_buffer;
  logic [8:0]  fill_address;
  logic        fill_clk;

  clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_new),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_re      <= in_i;
    fill_im      <= in_q;
    fill_buffer  <= fill_symbol[0];
    fill_address <= {in_branch, fill_position};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
    end else if (flush) begin
      fill_pending <= 1'b0;
    end else if (fill_new) begin
      fill_pending <= 1'b1;
    end else if (fill_take) begin
      fill_pending <= 1'b0;
    end
  end

  // Note each buffer's symbol as its last window sample arrives
  logic [1:0][3:0] buffer_symbol;
  logic [1:0]      buffer_first;

  for (genvar index = 0; index < 2; index++) begin : g_buffer_symbol
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_symbol[index] <= 4'd0;
        buffer_first[index]  <= 1'b0;
      end else if (fill_new && fill_position == 7'd127 && fill_symbol[0] == index) begin
        buffer_symbol[index] <= fill_symbol;
        buffer_first[index]  <= branch_first[in_branch];
      end
    end
  end

  // Engine control: one buffer at a time is transformed and read out
  logic            busy;
  logic            work_buffer;
  logic            draining;
  logic            transforming;
  logic [1:0]      transform_branch;
  logic [1:0]      pass;
  logic [2:0]      transformed;
  logic [8:0]      read_count;
  logic [8:0]      alu_count;
  logic [8:0]      write_count;
  logic [1:0][3:0] filled;
  logic            engine_start;
  logic            start_buffer;
  logic            pass_end;
  logic            radix4;
  logic            release_buffer;
  logic            readout_begun;
  logic            fill_write;
  logic            fill_write_buffer;
  logic [8:0]      fill_write_address;

  assign radix4       = (pass != 2'd3);
  assign pass_end     = (read_count == 9'd263);
  assign start_buffer = (filled[0] != 4'hf);
  assign engine_start = !busy && !flush && ((filled[0] == 4'hf) || (filled[1] == 4'hf));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      work_buffer <= 1'b0;
      draining    <= 1'b0;
    end else if (engine_start) begin
      busy        <= 1'b1;
      work_buffer <= start_buffer;
    end else if (release_buffer) begin
      busy     <= 1'b0;
      draining <= 1'b0;
    end else if (flush && busy) begin
      draining <= 1'b1;
    end
  end

  // Step through four passes of each branch. A pass ends when its last
  // write is issued, so the next pass never reads a word still in flight.
  // The butterfly outputs trail the reads by 8 cycles in a radix-4 pass
  // and 6 in the radix-2 pass, and the writes trail them by 4 more. The
  // write lag must stay 12 (radix-4) and 10 (radix-2), because only then
  // do the write slots fall in the gaps between the read slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transforming     <= 1'b0;
      transform_branch <= 2'd0;
      pass             <= 2'd0;
      transformed      <= 3'd0;
      read_count       <= 9'd0;
      alu_count        <= 9'd0;
      write_count      <= 9'd0;
    end else if (flush) begin
      transforming <= 1'b0;
    end else if (engine_start) begin
      transforming     <= 1'b1;
      transform_branch <= 2'd0;
      pass             <= 2'd0;
      transformed      <= 3'd0;
      read_count       <= 9'd0;
      alu_count        <= -9'sd8;
      write_count      <= -9'sd12;
    end else if (transforming && pass_end) begin
      read_count <= 9'd0;
      pass       <= pass + 2'd1;
      if (pass == 2'd2) begin
        alu_count   <= -9'sd6;
        write_count <= -9'sd10;
      end else begin
        alu_count   <= -9'sd8;
        write_count <= -9'sd12;
      end
      if (pass == 2'd3) begin
        transform_branch <= transform_branch + 2'd1;
        transformed      <= transformed + 3'd1;
        if (transform_branch == 2'd3) begin
          transforming <= 1'b0;
        end
      end
    end else if (transforming) begin
      read_count  <= read_count + 9'd1;
      alu_count   <= alu_count + 9'd1;
      write_count <= write_count + 9'd1;
    end
  end

  // Map a butterfly number and output index to a buffer position
  function automatic logic [6:0] butterfly_position(input logic [1:0] pass_number,
                                                    input logic [5:0] butterfly,
                                                    input logic [1:0] k);
    case (pass_number)
      2'd0:    return {k, butterfly[4:0]};
      2'd1:    return {butterfly[4:3], k, butterfly[2:0]};
      2'd2:    return {butterfly[4:1], k, butterfly[0]};
      default: return {butterfly[5:0], k[0]};
    endcase
  endfunction

  // Decode the read slots. A radix-4 butterfly reads x0, x2, x1, x3 in
  // slots 0 to 3 of eight, a radix-2 butterfly x0, x1 in slots 0 and 1 of four.
  logic       read_slot;
  logic [1:0] read_k;
  logic [5:0] read_butterfly;
  logic [8:0] read_address;

  always_comb begin
    if (radix4) begin
      read_slot      = transforming && !read_count[8] && !read_count[2];
      read_k         = {read_count[0], read_count[1]};
      read_butterfly = {1'b0, read_count[7:3]};
    end else begin
      read_slot      = transforming && !read_count[8] && !read_count[1];
      read_k         = {1'b0, read_count[0]};
      read_butterfly = read_count[7:2];
    end
    read_address = {transform_branch, butterfly_position(pass, read_butterfly, read_k)};
  end

  // Decode the write slots
  logic       write_slot;
  logic [1:0] write_k;
  logic [5:0] write_butterfly;
  logic [8:0] write_address;

  always_comb begin
    if (radix4) begin
      write_slot      = transforming && !write_count[8] && !write_count[2];
      write_k         = write_count[1:0];
      write_butterfly = {1'b0, write_count[7:3]};
    end else begin
      write_slot      = transforming && !write_count[8] && !write_count[1];
      write_k         = {1'b0, write_count[0]};
      write_butterfly = write_count[7:2];
    end
    write_address = {transform_branch, butterfly_position(pass, write_butterfly, write_k)};
  end

  // Capture the read data straight from the macros
  logic [1:0][31:0] port0_data;
  logic [1:0][31:0] port1_data;

  always_ff @(posedge clk) begin
    port0_data <= buf_dout0;
    port1_data <= buf_dout1;
  end

  // Register the word of the working buffer, then pair it with the one
  // read before it. This keeps the fanout of the buffer select out of the
  // pair adders.
  logic signed [15:0] read_re;
  logic signed [15:0] read_im;
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;

  always_ff @(posedge clk) begin
    read_re <= work_buffer ? port0_data[1][31:16] : port0_data[0][31:16];
    read_im <= work_buffer ? port0_data[1][15:0] : port0_data[0][15:0];
    held_re <= read_re;
    held_im <= read_im;
  end

  logic signed [16:0] pair_sum_re;
  logic signed [16:0] pair_sum_im;
  logic signed [16:0] pair_difference_re;
  logic signed [16:0] pair_difference_im;

  assign pair_sum_re        = 17'(held_re) + 17'(read_re);
  assign pair_sum_im        = 17'(held_im) + 17'(read_im);
  assign pair_difference_re = 17'(held_re) - 17'(read_re);
  assign pair_difference_im = 17'(held_im) - 17'(read_im);

  // Keep a = x0 + x2, b = x0 - x2 and c = x1 + x3, d = x1 - x3
  logic load_ab;
  logic load_cd;

  assign load_ab = transforming && (radix4 ? (read_count[2:0] == 3'd5) : (read_count[1:0] == 2'd1));
  assign load_cd = transforming && radix4 && (read_count[2:0] == 3'd7);

  logic               ab_clk;
  logic               cd_clk;
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic signed [16:0] c_re;
  logic signed [16:0] c_im;
  logic signed [16:0] d_re;
  logic signed [16:0] d_im;

  clock_gate u_ab_gate (
    .clk      (clk),
    .enable   (load_ab),
    .scan_en  (scan_en),
    .gated_clk(ab_clk)
  );

  clock_gate u_cd_gate (
    .clk      (clk),
    .enable   (load_cd),
    .scan_en  (scan_en),
    .gated_clk(cd_clk)
  );

  always_ff @(posedge ab_clk) begin
    a_re <= pair_sum_re;
    a_im <= pair_sum_im;
    b_re <= pair_difference_re;
    b_im <= pair_difference_im;
  end

  always_ff @(posedge cd_clk) begin
    c_re <= pair_sum_re;
    c_im <= pair_sum_im;
    d_re <= pair_difference_re;
    d_im <= pair_difference_im;
  end

  // Decode the butterfly outputs
  logic       alu_slot;
  logic [1:0] alu_k;
  logic [4:0] alu_butterfly;

  always_comb begin
    if (radix4) begin
      alu_slot = transforming && !alu_count[8] && !alu_count[2];
      alu_k    = alu_count[1:0];
    end else begin
      alu_slot = transforming && !alu_count[8] && !alu_count[1];
      alu_k    = {1'b0, alu_count[0]};
    end
  end

  assign alu_butterfly = alu_count[7:3];

  // Twiddle index 2 e_k = 2 k j 4^pass
  logic [4:0] twiddle_step;
  logic [7:0] twiddle_index;

  always_comb begin
    case (pass)
      2'd0:    twiddle_step = alu_butterfly[4:0];
      2'd1:    twiddle_step = {alu_butterfly[2:0], 2'b00};
      2'd2:    twiddle_step = {alu_butterfly[0], 4'b0000};
      default: twiddle_step = 5'd0;
    endcase
    case (alu_k)
      2'd0:    twiddle_index = 8'd0;
      2'd1:    twiddle_index = {2'b00, twiddle_step, 1'b0};
      2'd2:    twiddle_index = {1'b0, twiddle_step, 2'b00};
      default: twiddle_index = {2'b00, twiddle_step, 1'b0} + {1'b0, twiddle_step, 2'b00};
    endcase
  end

  // Choose the operands of y_k = p + q, or pass a fill sample scaled by 4,
  // since the adder output is shifted right by 2.
  //   radix-4: y0 = a + c, y1 = b - j d, y2 = a - c, y3 = b + j d
  //   radix-2: y0 = a + a, y1 = b + b
  logic               select_b;
  logic               swap_d;
  logic               subtract_re;
  logic               subtract_im;
  logic signed [17:0] operand_p_re;
  logic signed [17:0] operand_p_im;
  logic signed [17:0] operand_q_re;
  logic signed [17:0] operand_q_im;

  assign fill_take = fill_pending && !alu_slot;
  assign select_b  = alu_k[0];
  assign swap_d    = radix4 && alu_k[0];

  always_comb begin
    subtract_re = alu_slot && radix4 && alu_k[1];
    subtract_im = alu_slot && radix4 && (alu_k == 2'd1 || alu_k == 2'd2);

    if (!alu_slot) begin
      operand_p_re = {fill_re, 2'b00};
      operand_p_im = {fill_im, 2'b00};
    end else if (select_b) begin
      operand_p_re = 18'(b_re);
      operand_p_im = 18'(b_im);
    end else begin
      operand_p_re = 18'(a_re);
      operand_p_im = 18'(a_im);
    end

    if (!alu_slot) begin
      operand_q_re = 18'sd0;
      operand_q_im = 18'sd0;
    end else if (!radix4) begin
      operand_q_re = select_b ? 18'(b_re) : 18'(a_re);
      operand_q_im = select_b ? 18'(b_im) : 18'(a_im);
    end else if (swap_d) begin
      operand_q_re = 18'(d_im);
      operand_q_im = 18'(d_re);
    end else begin
      operand_q_re = 18'(c_re);
      operand_q_im = 18'(c_im);
    end
  end

  logic signed [17:0] alu_p_re;
  logic signed [17:0] alu_p_im;
  logic signed [17:0] alu_q_re;
  logic signed [17:0] alu_q_im;
  logic               alu_carry_re;
  logic               alu_carry_im;
  logic [7:0]         rotate_index;

  always_ff @(posedge clk) begin
    alu_p_re     <= operand_p_re;
    alu_p_im     <= operand_p_im;
    alu_q_re     <= subtract_re ? ~operand_q_re : operand_q_re;
    alu_q_im     <= subtract_im ? ~operand_q_im : operand_q_im;
    alu_carry_re <= subtract_re;
    alu_carry_im <= subtract_im;
    rotate_index <= alu_slot ? twiddle_index : {1'b0, fill_address[6:0]};
  end

  // Add and shift right by 2
  logic signed [17:0] alu_sum_re;
  logic signed [17:0] alu_sum_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  assign alu_sum_re = alu_p_re + alu_q_re + 18'(alu_carry_re);
  assign alu_sum_im = alu_p_im + alu_q_im + 18'(alu_carry_im);

  always_ff @(posedge clk) begin
    y_re <= alu_sum_re[17:2];
    y_im <= alu_sum_im[17:2];
  end

  // Rotate by the twiddle or by the -7.5 kHz shift of a window sample
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  fft_rotator u_rotator (
    .clk        (clk),
    .table_index(rotate_index),
    .operand_re (y_re),
    .operand_im (y_im),
    .result_re  (result_re),
    .result_im  (result_im)
  );

  // Carry the fill write address alongside the rotator
  logic [3:0]      fill_tag_valid;
  logic [3:0]      fill_tag_buffer;
  logic [3:0][8:0] fill_tag_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_tag_valid <= 4'd0;
    end else if (flush) begin
      fill_tag_valid <= 4'd0;
    end else begin
      fill_tag_valid <= {fill_tag_valid[2:0], fill_take};
    end
  end

  always_ff @(posedge clk) begin
    fill_tag_buffer  <= {fill_tag_buffer[2:0], fill_buffer};
    fill_tag_address <= {fill_tag_address[2:0], fill_address};
  end

  assign fill_write         = fill_tag_valid[3];
  assign fill_write_buffer  = fill_tag_buffer[3];
  assign fill_write_address = fill_tag_address[3];

  // Drive port 0 of each buffer
  logic [1:0] read_here;
  logic [1:0] butterfly_write_here;
  logic [1:0] fill_write_here;

  for (genvar index = 0; index < 2; index++) begin : g_port0
    assign read_here[index]            = read_slot && (work_buffer == index);
    assign butterfly_write_here[index] = write_slot && (work_buffer == index);
    assign fill_write_here[index]      = fill_write && (fill_write_buffer == index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buf_cs0[index] <= 1'b0;
        buf_we0[index] <= 1'b0;
      end else begin
        buf_cs0[index] <= read_here[index] || butterfly_write_here[index] || fill_write_here[index];
        buf_we0[index] <= butterfly_write_here[index] || fill_write_here[index];
      end
    end

    always_ff @(posedge clk) begin
      if (read_here[index]) begin
        buf_addr0[index] <= read_address;
      end else if (butterfly_write_here[index]) begin
        buf_addr0[index] <= write_address;
      end else begin
        buf_addr0[index] <= fill_write_address;
      end
    end

    assign buf_din0[index] = {result_re, result_im};
  end

  // Mark each branch of a buffer as its last window word is written
  for (genvar index = 0; index < 2; index++) begin : g_filled
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filled[index] <= 4'h0;
      end else if (flush) begin
        filled[index] <= 4'h0;
      end else if (release_buffer && work_buffer == index) begin
        filled[index] <= 4'h0;
      end else if (fill_write_here[index] && fill_write_address[6:0] == 7'd127) begin
        filled[index][fill_write_address[8:7]] <= 1'b1;
      end
    end
  end

  // Read the bins out on port 1, subcarriers 0 to 11 of each branch
  function automatic logic [6:0] subcarrier_position(input logic [3:0] subcarrier);
    logic [6:0] bin;
    bin = 7'(subcarrier) + 7'd122;
    return {bin[1:0], bin[3:2], bin[5:4], bin[6]};
  endfunction

  logic       readout_outstanding;
  logic       readout_issue;
  logic [1:0] readout_delay;
  logic       bin_load;
  logic       bin_taken;
  logic       last_bin;

  assign readout_issue = busy && !readout_outstanding && ({1'b0, bin_branch} < transformed);
  assign bin_taken     = bin_valid && bin_ready;
  assign last_bin      = bin_taken && (bin_index == 4'd11);
  assign readout_begun = readout_outstanding || (bin_index != 4'd0);
  assign bin_load      = readout_delay[1];

  // A buffer is released after its last bin, or at once when alignment is
  // lost before its readout has begun
  assign release_buffer = busy && ((last_bin && (bin_branch == 2'd3 || draining || flush)) ||
                                   (flush && !readout_begun));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_cs1             <= 2'b00;
      readout_delay       <= 2'b00;
      readout_outstanding <= 1'b0;
      bin_valid           <= 1'b0;
      bin_branch          <= 2'd0;
      bin_index           <= 4'd0;
      bin_symbol          <= 4'd0;
      bin_first           <= 1'b0;
    end else begin
      buf_cs1[0]    <= readout_issue && !work_buffer;
      buf_cs1[1]    <= readout_issue && work_buffer;
      readout_delay <= {readout_delay[0], |buf_cs1};

      if (readout_issue) begin
        readout_outstanding <= 1'b1;
      end else if (bin_taken) begin
        readout_outstanding <= 1'b0;
      end

      if (bin_load) begin
        bin_valid <= 1'b1;
      end else if (bin_taken) begin
        bin_valid <= 1'b0;
      end

      if (engine_start) begin
        bin_branch <= 2'd0;
        bin_index  <= 4'd0;
        bin_symbol <= buffer_symbol[start_buffer];
        bin_first  <= buffer_first[start_buffer];
      end else if (last_bin) begin
        bin_index  <= 4'd0;
        bin_branch <= bin_branch + 2'd1;
      end else if (bin_taken) begin
        bin_index <= bin_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    buf_addr1[0] <= {bin_branch, subcarrier_position(bin_index)};
    buf_addr1[1] <= {bin_branch, subcarrier_position(bin_index)};
  end

  // Hold the bin for the tracker
  logic bin_clk;

  clock_gate u_bin_gate (
    .clk      (clk),
    .enable   (bin_load),
    .scan_en  (scan_en),
    .gated_clk(bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_i <= work_buffer ? port1_data[1][31:16] : port1_data[0][31:16];
    bin_q <= work_buffer ? port1_data[1][15:0] : port1_data[0][15:0];
  end

  // A buffer must not be refilled before its transform and readout end
  for (genvar index = 0; index < 2; index++) begin : g_check
    buffer_refill : assert property (@(posedge clk) disable iff (!rst_n)
      !(fill_write_here[index] && ((filled[index] == 4'hf) || (busy && work_buffer == index))));

    port0_collision : assert property (@(posedge clk) disable iff (!rst_n)
      !(read_here[index] && fill_write_here[index]));
  end

  fill_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_new && fill_pending && !fill_take));

endmodule
