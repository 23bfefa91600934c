// Tracker and equalizer

module tracker_eq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             leak_adapt,
  input  logic             timing_track,
  input  logic [6:0]       repetitions,
  input  logic [3:0]       leak_shift,
  input  logic [3:0]       eq_shift,
  input  logic [15:0]      pilot_pattern,
  input  logic [31:0]      gain_init,
  input  logic             align_lost,
  input  logic             bin_valid,
  output logic             bin_ready,
  input  logic [1:0]       bin_branch,
  input  logic [3:0]       bin_symbol,
  input  logic             bin_first,
  input  logic [3:0]       bin_index,
  input  logic [15:0]      bin_i,
  input  logic [15:0]      bin_q,
  output logic             step_valid,
  output logic [1:0]       step_branch,
  output logic             step_later,
  output logic             pkt_valid,
  output logic             pkt_first,
  output logic             pkt_last,
  output logic [4:0]       pkt_length,
  output logic [31:0]      pkt_data,
  input  logic             leak_req,
  input  logic             leak_write,
  input  logic [7:0]       leak_addr,
  input  logic [31:0]      leak_wdata,
  output logic             leak_ack,
  output logic [31:0]      leak_rdata,
  output logic [2:0]       acc_cs0,
  output logic [2:0]       acc_we0,
  output logic [2:0][8:0]  acc_addr0,
  output logic [2:0][31:0] acc_din0,
  input  logic [2:0][31:0] acc_dout0,
  output logic             coef_cs0,
  output logic             coef_we0,
  output logic [7:0]       coef_addr0,
  output logic [31:0]      coef_din0,
  input  logic [31:0]      coef_dout0
);

  typedef enum logic [2:0] {
    IDLE,
    HEAD,
    SUB,
    WAIT,
    TAIL,
    LEAK
  } phase_t;

  // Step numbers within a phase
  localparam logic [4:0] HEAD_LAST = 5'd12;
  localparam logic [4:0] SUB_LAST  = 5'd20;
  localparam logic [4:0] TAIL_LAST = 5'd13;
  localparam logic [4:0] LEAK_LAST = 5'd2;

  phase_t     phase;
  logic [4:0] step;
  logic       halted;
  logic       leak_served;

  logic [1:0] branch;
  logic [3:0] symbol;
  logic [3:0] subcarrier;
  logic       last_subcarrier;

  // Decode the handshakes
  logic leak_pending;
  logic take;
  logic begin_symbol;
  logic init_branch;
  logic next_bin;

  assign leak_pending = leak_req && !leak_served;
  assign bin_ready    = (phase == IDLE && !leak_pending) || phase == WAIT;
  assign take         = bin_valid && bin_ready;
  assign begin_symbol = take && phase == IDLE && (bin_first || !halted);
  assign init_branch  = begin_symbol && bin_first;
  assign next_bin     = take && phase == WAIT;

  // Decode the steps
  logic in_head;
  logic in_sub;
  logic in_tail;

  assign in_head = phase == HEAD;
  assign in_sub  = phase == SUB;
  assign in_tail = phase == TAIL;

  // Classify the symbol
  logic pilot_symbol;
  logic odd_pilots;
  logic last_symbol;
  logic slot_end;

  assign pilot_symbol    = symbol == 4'd5 || symbol == 4'd6 || symbol == 4'd12 || symbol == 4'd13;
  assign odd_pilots      = symbol == 4'd6 || symbol == 4'd13;
  assign last_symbol     = symbol == 4'd13;
  assign slot_end        = odd_pilots;
  assign last_subcarrier = subcarrier == 4'd11;

  // Sequence the phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step  <= 5'd0;
    end else begin
      step <= step + 5'd1;
      case (phase)
        IDLE: begin
          step <= 5'd0;
          if (leak_pending) begin
            phase <= LEAK;
          end else if (begin_symbol) begin
            phase <= HEAD;
          end
        end
        HEAD: begin
          if (step == HEAD_LAST) begin
            phase <= SUB;
            step  <= 5'd0;
          end
        end
        SUB: begin
          if (step == SUB_LAST) begin
            step <= 5'd0;
            if (!last_subcarrier) begin
              phase <= WAIT;
            end else if (pilot_symbol) begin
              phase <= TAIL;
            end else begin
              phase <= IDLE;
            end
          end
        end
        WAIT: begin
          step <= 5'd0;
          if (next_bin) begin
            phase <= SUB;
          end
        end
        TAIL: begin
          if (step == TAIL_LAST) begin
            phase <= IDLE;
            step  <= 5'd0;
          end
        end
        LEAK: begin
          if (step == LEAK_LAST) begin
            phase <= IDLE;
            step  <= 5'd0;
          end
        end
        default: begin
          phase <= IDLE;
          step  <= 5'd0;
        end
      endcase
    end
  end

  // Finish the branch-symbol in progress after a loss, then wait for a start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else if (align_lost) begin
      halted <= 1'b1;
    end else if (init_branch) begin
      halted <= 1'b0;
    end
  end

  // Serve one leakage memory access per request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leak_served <= 1'b0;
      leak_ack    <= 1'b0;
    end else begin
      leak_ack <= phase == LEAK && step == LEAK_LAST - 5'd1;
      if (leak_ack) begin
        leak_served <= 1'b1;
      end else if (!leak_req) begin
        leak_served <= 1'b0;
      end
    end
  end

  // Hold the branch-symbol and the bin
  logic [15:0] bin_re;
  logic [15:0] bin_im;

  always_ff @(posedge clk) begin
    if (begin_symbol) begin
      branch <= bin_branch;
      symbol <= bin_symbol;
    end
  end

  gated_register #(.WIDTH(36)) u_bin (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (take),
    .d      ({bin_index, bin_i, bin_q}),
    .q      ({subcarrier, bin_re, bin_im})
  );

  // Per-branch state
  logic [3:0][31:0] gain_bank;
  logic [3:0][47:0] error_bank;
  logic [3:0][47:0] reference_bank;
  logic [3:0][39:0] slope_re_bank;
  logic [3:0][39:0] slope_im_bank;
  logic [3:0][6:0]  repetition_bank;

  logic [31:0] gain_next;
  logic [47:0] error_next;
  logic [47:0] reference_next;
  logic [39:0] slope_re_next;
  logic [39:0] slope_im_next;
  logic [6:0]  repetition_next;

  logic gain_update;
  logic error_update;
  logic reference_update;
  logic slope_re_update;
  logic slope_im_update;
  logic evm_clear;
  logic slope_clear;

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic init_this;
    logic this_branch;

    assign init_this   = init_branch && bin_branch == b;
    assign this_branch = branch == b;

    gated_register #(.WIDTH(32)) u_gain (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (init_this || (this_branch && gain_update)),
      .d      (gain_next),
      .q      (gain_bank[b])
    );

    gated_register #(.WIDTH(48)) u_error (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (init_this || (this_branch && error_update)),
      .d      (error_next),
      .q      (error_bank[b])
    );

    gated_register #(.WIDTH(48)) u_reference (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (init_this || (this_branch && reference_update)),
      .d      (reference_next),
      .q      (reference_bank[b])
    );

    gated_register #(.WIDTH(40)) u_slope_re (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (init_this || (this_branch && slope_re_update)),
      .d      (slope_re_next),
      .q      (slope_re_bank[b])
    );

    gated_register #(.WIDTH(40)) u_slope_im (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (init_this || (this_branch && slope_im_update)),
      .d      (slope_im_next),
      .q      (slope_im_bank[b])
    );

    always_ff @(posedge clk) begin
      if (init_this || (this_branch && evm_clear)) begin
        repetition_bank[b] <= repetition_next;
      end
    end
  end

  // Copy the branch's state at the start of each branch-symbol
  // The arithmetic works on these copies so that the branch select stays off
  // the adders. Every update also writes the bank, which then always matches.
  logic load_work;

  assign load_work = in_head && step == 5'd0;

  // Select the branch's sums ahead of the port connections below, because
  // Icarus cannot elaborate a part of a variable word select in a port
  // connection
  logic [47:0] error_saved;
  logic [47:0] reference_saved;
  logic [39:0] slope_re_saved;
  logic [39:0] slope_im_saved;

  assign error_saved     = error_bank[branch];
  assign reference_saved = reference_bank[branch];
  assign slope_re_saved  = slope_re_bank[branch];
  assign slope_im_saved  = slope_im_bank[branch];

  logic [31:0]        gain_work;
  logic [31:0]        gain_new;
  logic signed [15:0] gain_re;
  logic signed [15:0] gain_im;

  gated_register #(.WIDTH(32)) u_gain_work (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_work || gain_update),
    .d      (load_work ? gain_bank[branch] : gain_new),
    .q      (gain_work)
  );

  assign gain_re = gain_work[31:16];
  assign gain_im = gain_work[15:0];

  logic [23:0] error_low;
  logic [23:0] error_high;
  logic [23:0] error_low_sum;
  logic [23:0] error_high_sum;
  logic        error_low_update;
  logic        error_carry_out;
  logic        error_carry;
  logic [6:0]  error_addend_high;

  gated_register #(.WIDTH(24)) u_error_low (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_work || error_low_update),
    .d      (load_work ? error_saved[23:0] : error_low_sum),
    .q      (error_low)
  );

  gated_register #(.WIDTH(24)) u_error_high (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_work || error_update),
    .d      (load_work ? error_saved[47:24] : error_high_sum),
    .q      (error_high)
  );

  logic [23:0] reference_low;
  logic [23:0] reference_high;
  logic [23:0] reference_low_sum;
  logic [23:0] reference_high_sum;
  logic        reference_low_update;
  logic        reference_carry_out;
  logic        reference_carry;

  gated_register #(.WIDTH(24)) u_reference_low (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_work || reference_low_update),
    .d      (load_work ? reference_saved[23:0] : reference_low_sum),
    .q      (reference_low)
  );

  gated_register #(.WIDTH(24)) u_reference_high (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_work || reference_update),
    .d      (load_work ? reference_saved[47:24] : reference_high_sum),
    .q      (reference_high)
  );

  logic [19:0] slope_re_low;
  logic [19:0] slope_re_high;
  logic [19:0] slope_re_low_sum;
  logic [19:0] slope_re_high_sum;
  logic        slope_re_low_update;
  logic        slope_re_carry_out;
  logic        slope_re_carry;

  gated_register #(.WIDTH(20)) u_slope_re_low (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_work || slope_re_low_update),
    .d      (load_work ? slope_re_saved[19:0] : slope_re_low_sum),
    .q      (slope_re_low)
  );

  gated_register #(.WIDTH(20)) u_slope_re_high (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_work || slope_re_update),
    .d      (load_work ? slope_re_saved[39:20] : slope_re_high_sum),
    .q      (slope_re_high)
  );

  logic [19:0] slope_im_low;
  logic [19:0] slope_im_high;
  logic [19:0] slope_im_low_sum;
  logic [19:0] slope_im_high_sum;
  logic        slope_im_low_update;
  logic        slope_im_carry_out;
  logic        slope_im_carry;

  gated_register #(.WIDTH(20)) u_slope_im_low (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_work || slope_im_low_update),
    .d      (load_work ? slope_im_saved[19:0] : slope_im_low_sum),
    .q      (slope_im_low)
  );

  gated_register #(.WIDTH(20)) u_slope_im_high (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (load_work || slope_im_update),
    .d      (load_work ? slope_im_saved[39:20] : slope_im_high_sum),
    .q      (slope_im_high)
  );

  // Join the working halves
  logic [47:0]        error_sum;
  logic [47:0]        reference_sum;
  logic signed [39:0] slope_re;
  logic signed [39:0] slope_im;
  logic [6:0]         repetition;

  assign error_sum     = {error_high, error_low};
  assign reference_sum = {reference_high, reference_low};
  assign slope_re      = {slope_re_high, slope_re_low};
  assign slope_im      = {slope_im_high, slope_im_low};
  assign repetition    = repetition_bank[branch];

  // Count repetitions; a count of 0 behaves as 1
  logic [7:0] repetition_plus;

  assign repetition_plus = {1'b0, repetition} + 8'd1;
  assign evm_clear       = in_tail && step == TAIL_LAST && last_symbol;

  always_comb begin
    repetition_next = repetition_plus[6:0];
    if (init_branch || repetition_plus >= {1'b0, repetitions}) begin
      repetition_next = 7'd0;
    end
  end

  // Derive the repetition shift and overwrite flag once per branch-symbol
  logic [2:0] combine_shift;
  logic       overwrite;

  always_ff @(posedge clk) begin
    if (in_head && step == 5'd0) begin
      overwrite <= repetition == 7'd0;
      combine_shift <= 3'd0;
      for (int position = 0; position < 7; position++) begin
        if (repetition[position]) begin
          combine_shift <= 3'(position + 1);
        end
      end
    end
  end

  // Issue memory requests
  localparam logic [4:0] LEAK_WRITE_STEP = 5'd19;

  logic       issue_reads;
  logic [3:0] read_subcarrier;
  logic       coef_read_pending;
  logic [2:0] acc_read_pending;
  logic       coef_load;
  logic       acc_load;
  logic [31:0] leak_new;
  logic [31:0] acc_new;

  assign issue_reads     = (in_head && step == HEAD_LAST) || next_bin;
  assign read_subcarrier = next_bin ? bin_index : subcarrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_cs0          <= 1'b0;
      coef_we0          <= 1'b0;
      acc_cs0           <= 3'b000;
      acc_we0           <= 3'b000;
      coef_read_pending <= 1'b0;
      acc_read_pending  <= 3'b000;
    end else begin
      coef_read_pending <= coef_cs0 && !coef_we0;
      acc_read_pending  <= acc_cs0 & ~acc_we0;
      coef_cs0 <= 1'b0;
      coef_we0 <= 1'b0;
      acc_cs0  <= 3'b000;
      acc_we0  <= 3'b000;
      if (phase == IDLE && leak_pending) begin
        coef_cs0 <= 1'b1;
        coef_we0 <= leak_write;
      end
      if (issue_reads) begin
        coef_cs0 <= 1'b1;
        acc_cs0[read_subcarrier[3:2]] <= 1'b1;
      end
      if (in_sub && step == 5'd0) begin
        coef_cs0 <= 1'b1;
        acc_cs0[subcarrier[3:2]] <= 1'b1;
      end
      if (in_sub && (step == 5'd3 || step == 5'd4)) begin
        acc_cs0[subcarrier[3:2]] <= 1'b1;
        acc_we0[subcarrier[3:2]] <= 1'b1;
      end
      if (in_sub && step == LEAK_WRITE_STEP && leak_adapt) begin
        coef_cs0 <= 1'b1;
        coef_we0 <= 1'b1;
      end
    end
  end

  // Address the leakage word, its limits or the register file's word
  always_ff @(posedge clk) begin
    if (phase == IDLE && leak_pending) begin
      coef_addr0 <= leak_addr;
    end else if (issue_reads) begin
      coef_addr0 <= {2'b00, branch, read_subcarrier};
    end else if (in_sub && step == 5'd0) begin
      coef_addr0 <= {2'b01, branch, subcarrier};
    end else if (in_sub && step == LEAK_WRITE_STEP) begin
      coef_addr0 <= {2'b00, branch, subcarrier};
    end
  end

  // Address the accumulator part: bank from subcarrier bits 3:2
  logic [8:0] acc_address;

  always_ff @(posedge clk) begin
    if (issue_reads) begin
      acc_address <= {branch, symbol, read_subcarrier[1:0], 1'b0};
    end else if (in_sub && (step == 5'd0 || step == 5'd4)) begin
      acc_address <= {branch, symbol, subcarrier[1:0], 1'b1};
    end else if (in_sub && step == 5'd3) begin
      acc_address <= {branch, symbol, subcarrier[1:0], 1'b0};
    end
  end

  assign acc_addr0 = {3{acc_address}};

  assign coef_load = (phase == IDLE && leak_pending && leak_write) || (in_sub && step == LEAK_WRITE_STEP);
  assign acc_load  = in_sub && (step == 5'd3 || step == 5'd4);

  gated_register #(.WIDTH(32)) u_coef_din (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (coef_load),
    .d      (phase == IDLE ? leak_wdata : leak_new),
    .q      (coef_din0)
  );

  gated_register #(.WIDTH(32)) u_acc_din (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (acc_load),
    .d      (acc_new),
    .q      (acc_din0[0])
  );

  assign acc_din0[1] = acc_din0[0];
  assign acc_din0[2] = acc_din0[0];

  // Capture read data straight from the macros
  logic [31:0]      coef_data;
  logic [2:0][23:0] acc_data;

  gated_register #(.WIDTH(32)) u_coef_capture (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (coef_read_pending),
    .d      (coef_dout0),
    .q      (coef_data)
  );

  // Accumulators hold at most 127 sums of 16-bit values, so 24 bits are read back
  for (genvar bank = 0; bank < 3; bank++) begin : g_acc_capture
    gated_register #(.WIDTH(24)) u_capture (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (acc_read_pending[bank]),
      .d      (acc_dout0[bank][23:0]),
      .q      (acc_data[bank])
    );
  end

  assign leak_rdata = coef_data;

  // Subtract leakage
  logic signed [15:0] leak_re;
  logic signed [15:0] leak_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic [31:0]        y_new;

  assign difference_re = 17'(signed'(bin_re)) - 17'(signed'(coef_data[31:16]));
  assign difference_im = 17'(signed'(bin_im)) - 17'(signed'(coef_data[15:0]));
  assign y_new = {saturate16(37'(difference_re)), saturate16(37'(difference_im))};

  gated_register #(.WIDTH(64)) u_leak (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && step == 5'd2),
    .d      ({coef_data, y_new}),
    .q      ({leak_re, leak_im, y_re, y_im})
  );

  logic [14:0] limit_re;
  logic [14:0] limit_im;

  gated_register #(.WIDTH(30)) u_limit (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && step == 5'd3),
    .d      ({coef_data[30:16], coef_data[14:0]}),
    .q      ({limit_re, limit_im})
  );

  // Combine repetitions, the real part at step 3 and the imaginary at step 4
  logic signed [23:0] acc_old;
  logic signed [23:0] acc_base;
  logic signed [23:0] acc_sum;
  logic               acc_imaginary;

  always_ff @(posedge clk) begin
    acc_imaginary <= in_sub && step == 5'd3;
  end

  gated_register #(.WIDTH(24)) u_acc_old (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && (step == 5'd2 || step == 5'd3)),
    .d      (acc_data[subcarrier[3:2]]),
    .q      (acc_old)
  );

  assign acc_base = overwrite ? 24'sd0 : acc_old;
  assign acc_sum  = acc_base + 24'(acc_imaginary ? y_im : y_re);
  assign acc_new  = 32'(acc_sum);

  // Scale the combined value; acc_din0 holds the real part at step 4, the imaginary at step 5
  logic signed [23:0] scaled;
  logic signed [15:0] c_re;
  logic signed [15:0] c_im;

  assign scaled = signed'(acc_din0[0][23:0]) >>> combine_shift;

  gated_register #(.WIDTH(16)) u_c_re (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && step == 5'd4),
    .d      (saturate16(37'(scaled))),
    .q      (c_re)
  );

  gated_register #(.WIDTH(16)) u_c_im (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && step == 5'd5),
    .d      (saturate16(37'(scaled))),
    .q      (c_im)
  );

  // Multiply pilots by their conjugate pattern
  logic [2:0]         pilot_number;
  logic               pilot_upper;
  logic               pilot_here;
  logic               sign_re;
  logic               sign_im;
  logic signed [17:0] c_re_signed;
  logic signed [17:0] c_im_signed;
  logic signed [17:0] q_re;
  logic signed [17:0] q_im;
  logic signed [17:0] lower_re;
  logic signed [17:0] lower_im;
  logic signed [17:0] upper_re;
  logic signed [17:0] upper_im;

  logic               upper_subcarrier;

  assign upper_subcarrier = subcarrier == (odd_pilots ? 4'd9 : 4'd6);
  assign pilot_number     = {symbol >= 4'd12, odd_pilots, upper_subcarrier};

  always_ff @(posedge clk) begin
    if (in_sub && step == 5'd0) begin
      pilot_upper <= upper_subcarrier;
      pilot_here  <= pilot_symbol && (upper_subcarrier || subcarrier == (odd_pilots ? 4'd3 : 4'd0));
      sign_re     <= pilot_pattern[{pilot_number, 1'b0}];
      sign_im     <= pilot_pattern[{pilot_number, 1'b1}];
    end
  end
  assign c_re_signed  = 18'(c_re);
  assign c_im_signed  = 18'(c_im);
  assign q_re = (sign_re ? -c_re_signed : c_re_signed) + (sign_im ? -c_im_signed : c_im_signed);
  assign q_im = (sign_re ? -c_im_signed : c_im_signed) + (sign_im ? c_re_signed : -c_re_signed);

  gated_register #(.WIDTH(36)) u_lower (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && step == 5'd6 && pilot_here && !pilot_upper),
    .d      ({q_re, q_im}),
    .q      ({lower_re, lower_im})
  );

  gated_register #(.WIDTH(36)) u_upper (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && step == 5'd6 && pilot_here && pilot_upper),
    .d      ({q_re, q_im}),
    .q      ({upper_re, upper_im})
  );

  // Select multiplier operands
  // A product loaded at step n is ready at step n + 4. Differences are formed
  // by negating the second operand, so that the product sum only ever adds.
  logic               operand_load;
  logic               operand_negate;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [17:0] multiplicand;
  logic signed [17:0] multiplier;
  logic signed [35:0] product;
  logic signed [14:0] amplitude;
  logic signed [17:0] amplitude_signed;
  logic signed [17:0] gain_re_signed;
  logic signed [17:0] gain_im_signed;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [15:0] z_select;
  logic signed [17:0] error_point;

  assign amplitude_signed = 18'({1'b0, amplitude});
  assign gain_re_signed   = 18'(gain_re);
  assign gain_im_signed   = 18'(gain_im);

  always_comb begin
    operand_load   = 1'b1;
    operand_negate = 1'b0;
    operand_a      = gain_re_signed;
    operand_b      = gain_re_signed;
    case ({phase, step})
      {HEAD, 5'd1}: begin
        operand_a = gain_re_signed;
        operand_b = gain_re_signed;
      end
      {HEAD, 5'd2}: begin
        operand_a = gain_im_signed;
        operand_b = gain_im_signed;
      end
      {HEAD, 5'd8}: begin
        operand_a = amplitude_signed;
        operand_b = amplitude_signed;
      end
      {SUB, 5'd5}: begin
        operand_a = c_re_signed;
        operand_b = gain_re_signed;
      end
      {SUB, 5'd6}: begin
        operand_a = c_im_signed;
        operand_b = gain_im_signed;
      end
      {SUB, 5'd7}: begin
        operand_a = c_im_signed;
        operand_b = gain_re_signed;
      end
      {SUB, 5'd8}: begin
        operand_a      = c_re_signed;
        operand_b      = gain_im_signed;
        operand_negate = 1'b1;
      end
      {SUB, 5'd13},
      {SUB, 5'd15}: begin
        operand_a = error_point;
        operand_b = error_point;
      end
      {TAIL, 5'd0}: begin
        operand_a = upper_re;
        operand_b = lower_re;
      end
      {TAIL, 5'd1}: begin
        operand_a = upper_im;
        operand_b = lower_im;
      end
      {TAIL, 5'd4}: begin
        operand_a = upper_im;
        operand_b = lower_re;
      end
      {TAIL, 5'd5}: begin
        operand_a      = upper_re;
        operand_b      = lower_im;
        operand_negate = 1'b1;
      end
      default: begin
        operand_load = 1'b0;
      end
    endcase
  end

  gated_register #(.WIDTH(36)) u_operands (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (operand_load),
    .d      ({operand_a, operand_negate ? -operand_b : operand_b}),
    .q      ({multiplicand, multiplier})
  );

  signed_multiplier u_multiplier (
    .clk         (clk),
    .multiplicand(multiplicand),
    .multiplier  (multiplier),
    .product     (product)
  );

  // Sum two products; the start flag is decoded a step ahead
  logic               sum_start;
  logic               sum_update;
  logic signed [36:0] product_sum;
  logic signed [36:0] sum_next;

  always_ff @(posedge clk) begin
    sum_start <= (in_head && step == 5'd4) || (in_sub && (step == 5'd8 || step == 5'd10)) || (in_tail && (step == 5'd3 || step == 5'd7));
  end

  assign sum_update = (in_head && (step == 5'd5 || step == 5'd6)) || (in_sub && step >= 5'd9 && step <= 5'd12) || (in_tail && (step == 5'd4 || step == 5'd5 || step == 5'd8 || step == 5'd9));
  assign sum_next   = sum_start ? 37'(product) : product_sum + 37'(product);

  gated_register #(.WIDTH(37)) u_product_sum (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (sum_update),
    .d      (sum_next),
    .q      (product_sum)
  );

  // Scale the gain power into the ideal amplitude
  logic [31:0] power_scaled;
  logic [14:0] amplitude_new;
  logic [30:0] reference_step;

  assign power_scaled  = product_sum[32:1] >> eq_shift;
  assign amplitude_new = power_scaled[31:15] != 17'd0 ? 15'h7fff : power_scaled[14:0];

  gated_register #(.WIDTH(15)) u_amplitude (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_head && step == 5'd7),
    .d      (amplitude_new),
    .q      (amplitude)
  );

  gated_register #(.WIDTH(31)) u_reference_step (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_head && step == HEAD_LAST),
    .d      ({product[29:0], 1'b0}),
    .q      (reference_step)
  );

  // Equalize
  logic signed [15:0] z_new;

  assign z_new = saturate16(product_sum >>> eq_shift);

  gated_register #(.WIDTH(16)) u_z_re (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && step == 5'd11),
    .d      (z_new),
    .q      (z_re)
  );

  gated_register #(.WIDTH(16)) u_z_im (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && step == 5'd13),
    .d      (z_new),
    .q      (z_im)
  );

  // Measure each point from its decided ideal point, the real part at step 12
  logic imaginary_point;

  always_ff @(posedge clk) begin
    imaginary_point <= in_sub && step == 5'd13;
  end

  assign z_select = imaginary_point ? z_im : z_re;

  gated_register #(.WIDTH(18)) u_error_point (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && (step == 5'd12 || step == 5'd14)),
    .d      (z_select[15] ? 18'(z_select) + amplitude_signed : 18'(z_select) - amplitude_signed),
    .q      (error_point)
  );

  // Accumulate EVM sums in 24-bit halves, the high half a step after the low
  always_ff @(posedge clk) begin
    if (error_low_update) begin
      error_carry       <= error_carry_out;
      error_addend_high <= product[30:24];
    end
    if (reference_low_update) begin
      reference_carry <= reference_carry_out;
    end
  end

  assign error_low_update     = in_sub && (step == 5'd17 || step == 5'd19);
  assign error_update         = (in_sub && (step == 5'd18 || step == SUB_LAST)) || evm_clear;
  assign reference_low_update = in_sub && step == 5'd17;
  assign reference_update     = (in_sub && step == 5'd18) || evm_clear;

  assign {error_carry_out, error_low_sum}         = {1'b0, error_low} + {1'b0, product[23:0]};
  assign error_high_sum                           = error_high + 24'(error_addend_high) + 24'(error_carry);
  assign {reference_carry_out, reference_low_sum} = {1'b0, reference_low} + {1'b0, reference_step[23:0]};
  assign reference_high_sum                       = reference_high + 24'(reference_step[30:24]) + 24'(reference_carry);

  assign error_next     = (init_branch || evm_clear) ? 48'd0 : {error_high_sum, error_low};
  assign reference_next = (init_branch || evm_clear) ? 48'd0 : {reference_high_sum, reference_low};

  // Adapt leakage toward the decided point
  logic signed [17:0] gain_sum;
  logic signed [17:0] gain_difference;
  logic               same_signs;
  logic               negate_re;
  logic               negate_im;
  logic signed [17:0] expected_re;
  logic signed [17:0] expected_im;
  logic signed [17:0] error_re;
  logic signed [17:0] error_im;
  logic signed [18:0] leak_sum_re;
  logic signed [18:0] leak_sum_im;
  logic               shift_error;

  // Pick G_re -/+ G_im by the decided signs at step 14, then apply the sign
  // of d_re or d_im and halve at step 15 in the same register
  assign gain_sum        = 18'(gain_re) + 18'(gain_im);
  assign gain_difference = 18'(gain_re) - 18'(gain_im);
  assign same_signs      = z_re[15] == z_im[15];

  always_ff @(posedge clk) begin
    if (in_sub && step == 5'd14) begin
      negate_re <= z_re[15];
      negate_im <= z_im[15];
    end
  end

  gated_register #(.WIDTH(36)) u_expected (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && (step == 5'd14 || step == 5'd15)),
    .d      (step == 5'd14 ? {same_signs ? gain_difference : gain_sum, same_signs ? gain_sum : gain_difference} : {(negate_re ? -expected_re : expected_re) >>> 1, (negate_im ? -expected_im : expected_im) >>> 1}),
    .q      ({expected_re, expected_im})
  );

  // Form the error at step 16, then shift it in place at step 17
  assign shift_error = step == 5'd17;

  gated_register #(.WIDTH(36)) u_error (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && (step == 5'd16 || step == 5'd17)),
    .d      (shift_error ? {error_re >>> leak_shift, error_im >>> leak_shift} : {18'(c_re) - expected_re, 18'(c_im) - expected_im}),
    .q      ({error_re, error_im})
  );

  gated_register #(.WIDTH(38)) u_leak_sum (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_sub && step == 5'd18),
    .d      ({19'(leak_re) + 19'(error_re), 19'(leak_im) + 19'(error_im)}),
    .q      ({leak_sum_re, leak_sum_im})
  );

  assign leak_new = {clamp_limit(leak_sum_re, limit_re), clamp_limit(leak_sum_im, limit_im)};

  // Update the gain from the two pilots
  logic signed [18:0] pilot_sum_re;
  logic signed [18:0] pilot_sum_im;

  gated_register #(.WIDTH(38)) u_pilot_sum (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (in_tail && step == 5'd0),
    .d      ({19'(lower_re) + 19'(upper_re), 19'(lower_im) + 19'(upper_im)}),
    .q      ({pilot_sum_re, pilot_sum_im})
  );

  assign gain_update = in_tail && step == 5'd1;
  assign gain_new    = {saturate16(37'(pilot_sum_re >>> 1)), saturate16(37'(pilot_sum_im >>> 1))};
  assign gain_next   = init_branch ? gain_init : gain_new;

  // Accumulate the slope in 20-bit halves, then clear it at the end of each slot
  logic [39:0] slope_addend;

  always_ff @(posedge clk) begin
    if (slope_re_low_update) begin
      slope_re_carry <= slope_re_carry_out;
    end
    if (slope_im_low_update) begin
      slope_im_carry <= slope_im_carry_out;
    end
  end

  assign slope_addend        = 40'(product_sum);
  assign slope_clear         = in_tail && step == TAIL_LAST && slot_end;
  assign slope_re_low_update = in_tail && step == 5'd6;
  assign slope_re_update     = (in_tail && step == 5'd7) || slope_clear;
  assign slope_im_low_update = in_tail && step == 5'd10;
  assign slope_im_update     = (in_tail && step == 5'd11) || slope_clear;

  assign {slope_re_carry_out, slope_re_low_sum} = {1'b0, slope_re_low} + {1'b0, slope_addend[19:0]};
  assign slope_re_high_sum                      = slope_re_high + slope_addend[39:20] + 20'(slope_re_carry);
  assign {slope_im_carry_out, slope_im_low_sum} = {1'b0, slope_im_low} + {1'b0, slope_addend[19:0]};
  assign slope_im_high_sum                      = slope_im_high + slope_addend[39:20] + 20'(slope_im_carry);

  assign slope_re_next = (init_branch || slope_clear) ? 40'd0 : {slope_re_high_sum, slope_re_low};
  assign slope_im_next = (init_branch || slope_clear) ? 40'd0 : {slope_im_high_sum, slope_im_low};

  // Decide the timing step from the slope of the slot
  // Both tests are signs of 41-bit sums: S_im + S_re/4 for a later window and
  // S_re/4 - S_im for an earlier one. The low 20 bits are added at step 12 and
  // the high bits with their carries at step 13.
  logic signed [40:0] slope_quarter;
  logic signed [40:0] slope_im_wide;
  logic [20:0]        later_low;
  logic [20:0]        earlier_low;
  logic               later_carry;
  logic               earlier_carry;
  logic [20:0]        later_high;
  logic [20:0]        earlier_high;
  logic               slope_positive;
  logic               move_later;
  logic               move_earlier;

  assign slope_quarter = 41'(slope_re >>> 2);
  assign slope_im_wide = 41'(slope_im);
  assign later_low     = {1'b0, slope_im_wide[19:0]} + {1'b0, slope_quarter[19:0]};
  assign earlier_low   = {1'b0, slope_quarter[19:0]} + {1'b0, ~slope_im_wide[19:0]} + 21'd1;

  always_ff @(posedge clk) begin
    if (in_tail && step == 5'd12) begin
      later_carry   <= later_low[20];
      earlier_carry <= earlier_low[20];
    end
  end

  assign later_high     = slope_im_wide[40:20] + slope_quarter[40:20] + 21'(later_carry);
  assign earlier_high   = slope_quarter[40:20] + ~slope_im_wide[40:20] + 21'(earlier_carry);
  assign slope_positive = !slope_re[39] && slope_re != 40'd0;
  assign move_later     = slope_positive && later_high[20];
  assign move_earlier   = slope_positive && earlier_high[20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid  <= 1'b0;
      step_branch <= 2'd0;
      step_later  <= 1'b0;
    end else begin
      step_valid <= slope_clear && timing_track && (move_later || move_earlier);
      if (slope_clear) begin
        step_branch <= branch;
        step_later  <= move_later;
      end
    end
  end

  // Emit the symbol packet as its points are ready, then the EVM packet
  logic        emit_header;
  logic        emit_point;
  logic        emit_evm;
  logic        emit;
  logic [31:0] emit_data;
  logic [5:0]  header_repetition;

  assign emit_header       = in_head && step == 5'd0;
  assign emit_point        = in_sub && step == 5'd14;
  assign emit_evm          = in_tail && last_symbol && step <= 5'd4;
  assign emit              = emit_header || emit_point || emit_evm;
  assign header_repetition = repetition[5:0];

  always_comb begin
    emit_data = {z_re, z_im};
    if (emit_header) begin
      emit_data = {4'd1, branch, header_repetition, symbol, 16'd0};
    end else if (emit_evm) begin
      case (step[2:0])
        3'd0: emit_data = {4'd2, branch, header_repetition, symbol, 16'd0};
        3'd1: emit_data = {16'd0, error_sum[47:32]};
        3'd2: emit_data = error_sum[31:0];
        3'd3: emit_data = {16'd0, reference_sum[47:32]};
        default: emit_data = reference_sum[31:0];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid  <= 1'b0;
      pkt_first  <= 1'b0;
      pkt_last   <= 1'b0;
      pkt_length <= 5'd0;
    end else begin
      pkt_valid  <= emit;
      pkt_first  <= emit_header || (emit_evm && step == 5'd0);
      pkt_last   <= (emit_point && last_subcarrier) || (emit_evm && step == 5'd4);
      pkt_length <= emit_header ? 5'd13 : 5'd5;
    end
  end

  gated_register #(.WIDTH(32)) u_pkt_data (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (emit),
    .d      (emit_data),
    .q      (pkt_data)
  );

  function automatic logic [15:0] saturate16(input logic signed [36:0] value);
    if (value > 37'sd32767) begin
      return 16'h7fff;
    end else if (value < -37'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [15:0] clamp_limit(input logic signed [18:0] value, input logic [14:0] limit);
    logic signed [18:0] high;
    high = 19'({1'b0, limit});
    if (value > high) begin
      return high[15:0];
    end else if (value < -high) begin
      return 16'(-high);
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
