// Core register file

module csr (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            req,
  output logic            ack,
  input  logic            req_write,
  input  logic [11:0]     req_addr,
  input  logic [31:0]     req_wdata,
  output logic [31:0]     ack_rdata,
  output logic            ack_error,
  output logic            cfg_enable,
  output logic            cfg_leak_adapt,
  output logic            cfg_timing_track,
  output logic [31:0]     cfg_nco_freq,
  output logic [6:0]      cfg_repetitions,
  output logic [3:0]      cfg_leak_shift,
  output logic [3:0]      cfg_eq_shift,
  output logic [15:0]     cfg_pilot_pattern,
  output logic [31:0]     cfg_gain_init,
  input  logic [3:0]      lane_overflow,
  input  logic [3:0]      lane_in_reset,
  input  logic            deskew_aligned,
  input  logic            deskew_mismatch,
  input  logic            deskew_underflow,
  input  logic            deskew_invalid,
  input  logic            align_lost,
  input  logic [15:0]     drop_count,
  input  logic [3:0][4:0] timing_offset,
  output logic            leak_req,
  output logic            leak_write,
  output logic [7:0]      leak_addr,
  output logic [31:0]     leak_wdata,
  input  logic            leak_ack,
  input  logic [31:0]     leak_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4D45_0100;

  // Synchronize the request
  // The synchronizer is not cleared by the core reset. A cleared stage
  // would read low at once, and a request still held from before the
  // reset would then be taken again after it.
  logic req_seen;

  sync_2ff u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (req),
    .q    (req_seen)
  );

  // Arm once the request has been seen low since reset
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= armed || !req_seen;
    end
  end

  // Capture the held request
  // The APB side holds these fields while the request is high, and they
  // enter the core here with no logic in front, so that the decode below
  // starts from core registers and the crossing path stays short.
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    LEAK_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        take;
  logic        request_clk;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;

  assign take = (state == IDLE) && armed && req_seen;

  clock_gate u_request_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= req_write;
    request_address <= req_addr[11:2];
    request_data    <= req_wdata;
  end

  // Decode the captured address
  logic       leak_window;
  logic [7:0] word;
  logic       mapped;
  logic       register_access;
  logic       register_write;
  logic       leak_start;
  logic       leak_done;

  assign leak_window     = (request_address[11:10] == 2'b01);
  assign word            = request_address[9:2];
  assign mapped          = (request_address[11:10] == 2'b00) && (word <= 8'd9);
  assign register_access = (state == DECODE) && !leak_window;
  assign register_write  = register_access && request_write && mapped;
  assign leak_start      = (state == DECODE) && leak_window;
  assign leak_done       = (state == LEAK_WAIT) && leak_ack;

  // Note a request withdrawn during a memory access
  // An APB reset can drop the request while the tracker holds the access.
  // The access then finishes without an acknowledge, so that a request
  // raised after the reset is not answered with this one's data.
  logic withdrawn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      withdrawn <= 1'b0;
    end else if (leak_start) begin
      withdrawn <= 1'b0;
    end else if ((state == LEAK_WAIT) && !req_seen) begin
      withdrawn <= 1'b1;
    end
  end

  // Step the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      ack      <= 1'b0;
      leak_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (leak_window) begin
            state    <= LEAK_WAIT;
            leak_req <= 1'b1;
          end else begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end
        end
        LEAK_WAIT: begin
          if (leak_ack) begin
            leak_req <= 1'b0;
            if (withdrawn || !req_seen) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGE;
              ack   <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Present the memory access to the tracker
  // The captured request holds until the handshake is back in IDLE, which
  // covers the whole memory access.
  assign leak_write = request_write;
  assign leak_addr  = word;
  assign leak_wdata = request_data;

  // Write the control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable       <= 1'b0;
      cfg_leak_adapt   <= 1'b0;
      cfg_timing_track <= 1'b0;
    end else if (register_write && (word == 8'd1)) begin
      cfg_enable       <= request_data[0];
      cfg_leak_adapt   <= request_data[1];
      cfg_timing_track <= request_data[2];
    end
  end

  // Write the wide configuration registers
  logic nco_clk;
  logic repetition_clk;
  logic pilot_clk;
  logic gain_clk;

  clock_gate u_nco_gate (
    .clk      (clk),
    .enable   (register_write && (word == 8'd3)),
    .scan_en  (scan_en),
    .gated_clk(nco_clk)
  );

  clock_gate u_repetition_gate (
    .clk      (clk),
    .enable   (register_write && (word == 8'd4)),
    .scan_en  (scan_en),
    .gated_clk(repetition_clk)
  );

  clock_gate u_pilot_gate (
    .clk      (clk),
    .enable   (register_write && (word == 8'd5)),
    .scan_en  (scan_en),
    .gated_clk(pilot_clk)
  );

  clock_gate u_gain_gate (
    .clk      (clk),
    .enable   (register_write && (word == 8'd6)),
    .scan_en  (scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_nco_freq <= '0;
    end else begin
      cfg_nco_freq <= request_data;
    end
  end

  always_ff @(posedge repetition_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_repetitions <= 7'd1;
      cfg_leak_shift  <= 4'd4;
      cfg_eq_shift    <= 4'd15;
    end else begin
      cfg_repetitions <= request_data[6:0];
      cfg_leak_shift  <= request_data[11:8];
      cfg_eq_shift    <= request_data[19:16];
    end
  end

  always_ff @(posedge pilot_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pilot_pattern <= '0;
    end else begin
      cfg_pilot_pattern <= request_data[15:0];
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gain_init <= 32'h4000_0000;
    end else begin
      cfg_gain_init <= request_data;
    end
  end

  // Set sticky status bits, an event winning over a clear
  // A loss counts only when the deskew decided it with enable set. The
  // deskew registers align_lost, so enable is delayed by one cycle to match,
  // and clearing enable while aligned sends a lost packet without a bit.
  logic [6:0] sticky;
  logic [6:0] sticky_event;
  logic [6:0] sticky_clear;
  logic       enable_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_before <= 1'b0;
    end else begin
      enable_before <= cfg_enable;
    end
  end

  assign sticky_event = {align_lost && enable_before, deskew_underflow, deskew_mismatch, lane_overflow};
  assign sticky_clear = (register_write && (word == 8'd2)) ? request_data[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_event;
    end
  end

  // Count invalid samples, saturating
  logic [15:0] invalid_count;
  logic        invalid_clk;

  clock_gate u_invalid_gate (
    .clk      (clk),
    .enable   (deskew_invalid && (invalid_count != 16'hFFFF)),
    .scan_en  (scan_en),
    .gated_clk(invalid_clk)
  );

  always_ff @(posedge invalid_clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_count <= '0;
    end else begin
      invalid_count <= invalid_count + 16'd1;
    end
  end

  // Select the read value
  logic [31:0] status_value;
  logic [31:0] timing_value;
  logic [31:0] read_value;

  assign status_value = {16'd0, lane_in_reset, 3'd0, deskew_aligned, 1'b0, sticky};

  for (genvar branch = 0; branch < 4; branch++) begin : g_timing
    assign timing_value[8 * branch +: 8] = {{3{timing_offset[branch][4]}}, timing_offset[branch]};
  end

  always_comb begin
    case (word)
      8'd0:    read_value = BLOCK_ID;
      8'd1:    read_value = {29'd0, cfg_timing_track, cfg_leak_adapt, cfg_enable};
      8'd2:    read_value = status_value;
      8'd3:    read_value = cfg_nco_freq;
      8'd4:    read_value = {12'd0, cfg_eq_shift, 4'd0, cfg_leak_shift, 1'b0, cfg_repetitions};
      8'd5:    read_value = {16'd0, cfg_pilot_pattern};
      8'd6:    read_value = cfg_gain_init;
      8'd7:    read_value = timing_value;
      8'd8:    read_value = {16'd0, drop_count};
      8'd9:    read_value = {16'd0, invalid_count};
      default: read_value = '0;
    endcase
  end

  // Hold the response while the acknowledge is high
  // The response is not on the reset, so that the APB side never samples
  // it while a core reset is clearing it.
  logic response_clk;

  clock_gate u_response_gate (
    .clk      (clk),
    .enable   (register_access || leak_done),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (leak_done) begin
      ack_rdata <= leak_write ? 32'd0 : leak_rdata;
      ack_error <= 1'b0;
    end else begin
      ack_rdata <= (request_write || !mapped) ? 32'd0 : read_value;
      ack_error <= !mapped;
    end
  end

endmodule
