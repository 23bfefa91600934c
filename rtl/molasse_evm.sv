// Molasse-EVM top level

module molasse_evm (
  // lanes
  input  logic        lck0,
  input  logic        lck1,
  input  logic        lck2,
  input  logic        lck3,
  input  logic [31:0] lane0_iq,
  input  logic [31:0] lane1_iq,
  input  logic [31:0] lane2_iq,
  input  logic [31:0] lane3_iq,
  input  logic        lane0_valid,
  input  logic        lane1_valid,
  input  logic        lane2_valid,
  input  logic        lane3_valid,
  input  logic        lane0_frame_start,
  input  logic        lane1_frame_start,
  input  logic        lane2_frame_start,
  input  logic        lane3_frame_start,

  // output stream
  input  logic        core_clk,
  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,

  // configuration
  input  logic        pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // resets
  input  logic        rst_core_n,
  input  logic        rst_lane0_n,
  input  logic        rst_lane1_n,
  input  logic        rst_lane2_n,
  input  logic        rst_lane3_n,
  input  logic        rst_apb_n,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Group the lane ports
  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_port_n;
  logic [3:0][31:0] lane_iq;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_frame_start;

  assign lane_clk         = {lck3, lck2, lck1, lck0};
  assign lane_rst_port_n  = {rst_lane3_n, rst_lane2_n, rst_lane1_n, rst_lane0_n};
  assign lane_iq          = {lane3_iq, lane2_iq, lane1_iq, lane0_iq};
  assign lane_valid       = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_frame_start = {lane3_frame_start, lane2_frame_start, lane1_frame_start, lane0_frame_start};

  // Synchronize the resets
  logic       core_rst_n;
  logic       apb_rst_n;
  logic [3:0] lane_rst_n;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_in_n (rst_apb_n),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // Configuration and status
  logic        cfg_enable;
  logic        cfg_leak_adapt;
  logic        cfg_timing_track;
  logic [31:0] cfg_nco_freq;
  logic [6:0]  cfg_repetitions;
  logic [3:0]  cfg_leak_shift;
  logic [3:0]  cfg_eq_shift;
  logic [15:0] cfg_pilot_pattern;
  logic [31:0] cfg_gain_init;
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_in_reset;
  logic        deskew_aligned;
  logic        deskew_mismatch;
  logic        deskew_underflow;
  logic        deskew_invalid;
  logic        align_lost;
  logic        align_acquired;
  logic [15:0] drop_count;
  logic [3:0][4:0] timing_offset;
  logic        leak_req;
  logic        leak_write;
  logic [7:0]  leak_addr;
  logic [31:0] leak_wdata;
  logic        leak_ack;
  logic [31:0] leak_rdata;

  // Lane buffers
  logic [3:0][4:0]  lane_count;
  logic [3:0][33:0] lane_word;
  logic [3:0]       lane_pop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    reset_sync u_lane_reset (
      .clk      (lane_clk[lane]),
      .rst_in_n (lane_rst_port_n[lane]),
      .test_mode(test_mode),
      .rst_out_n(lane_rst_n[lane])
    );

    lane_buffer u_buffer (
      .lane_clk        (lane_clk[lane]),
      .lane_rst_n      (lane_rst_n[lane]),
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .lane_iq         (lane_iq[lane]),
      .lane_valid      (lane_valid[lane]),
      .lane_frame_start(lane_frame_start[lane]),
      .rd_count        (lane_count[lane]),
      .rd_word         (lane_word[lane]),
      .rd_pop          (lane_pop[lane]),
      .overflow_event  (lane_overflow[lane]),
      .lane_in_reset   (lane_in_reset[lane])
    );
  end

  // Deskew into the core; its output register is the mixer's input register
  logic        mix_in_valid;
  logic [1:0]  mix_in_branch;
  logic [15:0] mix_in_i;
  logic [15:0] mix_in_q;
  logic        mix_in_start;

  lane_deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (cfg_enable),
    .lane_count    (lane_count),
    .lane_word     (lane_word),
    .lane_pop      (lane_pop),
    .lane_overflow (lane_overflow),
    .lane_in_reset (lane_in_reset),
    .sample_valid  (mix_in_valid),
    .sample_branch (mix_in_branch),
    .sample_i      (mix_in_i),
    .sample_q      (mix_in_q),
    .sample_start  (mix_in_start),
    .aligned       (deskew_aligned),
    .align_acquired(align_acquired),
    .align_lost    (align_lost),
    .mismatch      (deskew_mismatch),
    .underflow     (deskew_underflow),
    .invalid_sample(deskew_invalid)
  );

  // Mixer
  logic        mix_out_valid;
  logic [1:0]  mix_out_branch;
  logic [17:0] mix_out_i;
  logic [17:0] mix_out_q;
  logic        mix_out_start;

  nco_mixer u_mixer (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .freq_word (cfg_nco_freq),
    .in_valid  (mix_in_valid),
    .in_branch (mix_in_branch),
    .in_i      (mix_in_i),
    .in_q      (mix_in_q),
    .in_start  (mix_in_start),
    .out_valid (mix_out_valid),
    .out_branch(mix_out_branch),
    .out_i     (mix_out_i),
    .out_q     (mix_out_q),
    .out_start (mix_out_start)
  );

  // Decimator
  logic        cic_out_valid;
  logic [1:0]  cic_out_branch;
  logic [15:0] cic_out_i;
  logic [15:0] cic_out_q;
  logic        cic_out_start;

  cic_decimator u_cic (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (mix_out_valid),
    .in_branch (mix_out_branch),
    .in_i      (mix_out_i),
    .in_q      (mix_out_q),
    .in_start  (mix_out_start),
    .out_valid (cic_out_valid),
    .out_branch(cic_out_branch),
    .out_i     (cic_out_i),
    .out_q     (cic_out_q),
    .out_start (cic_out_start)
  );

  // Channel filter and its delay lines
  logic        fir_out_valid;
  logic [1:0]  fir_out_branch;
  logic [15:0] fir_out_i;
  logic [15:0] fir_out_q;
  logic        fir_out_start;
  logic [1:0]       fir_cs0;
  logic [1:0]       fir_we0;
  logic [1:0][7:0]  fir_addr0;
  logic [1:0][31:0] fir_din0;
  logic [1:0][31:0] fir_dout0;
  logic [1:0]       fir_cs1;
  logic [1:0][7:0]  fir_addr1;
  logic [1:0][31:0] fir_dout1;

  channel_filter u_filter (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (cic_out_valid),
    .in_branch (cic_out_branch),
    .in_i      (cic_out_i),
    .in_q      (cic_out_q),
    .in_start  (cic_out_start),
    .out_valid (fir_out_valid),
    .out_branch(fir_out_branch),
    .out_i     (fir_out_i),
    .out_q     (fir_out_q),
    .out_start (fir_out_start),
    .line_cs0  (fir_cs0),
    .line_we0  (fir_we0),
    .line_addr0(fir_addr0),
    .line_din0 (fir_din0),
    .line_dout0(fir_dout0),
    .line_cs1  (fir_cs1),
    .line_addr1(fir_addr1),
    .line_dout1(fir_dout1)
  );

  sram_256x32 u_fir_line_a (
    .clk   (core_clk),
    .cs0   (fir_cs0[0]),
    .we0   (fir_we0[0]),
    .wmask0(4'hf),
    .addr0 (fir_addr0[0]),
    .din0  (fir_din0[0]),
    .dout0 (fir_dout0[0]),
    .cs1   (fir_cs1[0]),
    .addr1 (fir_addr1[0]),
    .dout1 (fir_dout1[0])
  );

  sram_256x32 u_fir_line_b (
    .clk   (core_clk),
    .cs0   (fir_cs0[1]),
    .we0   (fir_we0[1]),
    .wmask0(4'hf),
    .addr0 (fir_addr0[1]),
    .din0  (fir_din0[1]),
    .dout0 (fir_dout0[1]),
    .cs1   (fir_cs1[1]),
    .addr1 (fir_addr1[1]),
    .dout1 (fir_dout1[1])
  );

  // FFT and its ping-pong buffers
  logic        bin_valid;
  logic        bin_ready;
  logic [1:0]  bin_branch;
  logic [3:0]  bin_symbol;
  logic        bin_first;
  logic [3:0]  bin_index;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic        step_valid;
  logic [1:0]  step_branch;
  logic        step_later;
  logic [1:0]       fft_cs0;
  logic [1:0]       fft_we0;
  logic [1:0][8:0]  fft_addr0;
  logic [1:0][31:0] fft_din0;
  logic [1:0][31:0] fft_dout0;
  logic [1:0]       fft_cs1;
  logic [1:0][8:0]  fft_addr1;
  logic [1:0][31:0] fft_dout1;

  fft_engine u_fft (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .align_lost   (align_lost),
    .in_valid     (fir_out_valid),
    .in_branch    (fir_out_branch),
    .in_i         (fir_out_i),
    .in_q         (fir_out_q),
    .in_start     (fir_out_start),
    .step_valid   (step_valid),
    .step_branch  (step_branch),
    .step_later   (step_later),
    .timing_offset(timing_offset),
    .bin_valid    (bin_valid),
    .bin_ready    (bin_ready),
    .bin_branch   (bin_branch),
    .bin_symbol   (bin_symbol),
    .bin_first    (bin_first),
    .bin_index    (bin_index),
    .bin_i        (bin_i),
    .bin_q        (bin_q),
    .buf_cs0      (fft_cs0),
    .buf_we0      (fft_we0),
    .buf_addr0    (fft_addr0),
    .buf_din0     (fft_din0),
    .buf_dout0    (fft_dout0),
    .buf_cs1      (fft_cs1),
    .buf_addr1    (fft_addr1),
    .buf_dout1    (fft_dout1)
  );

  sram_512x32 u_fft_buf0 (
    .clk   (core_clk),
    .cs0   (fft_cs0[0]),
    .we0   (fft_we0[0]),
    .wmask0(4'hf),
    .addr0 (fft_addr0[0]),
    .din0  (fft_din0[0]),
    .dout0 (fft_dout0[0]),
    .cs1   (fft_cs1[0]),
    .addr1 (fft_addr1[0]),
    .dout1 (fft_dout1[0])
  );

  sram_512x32 u_fft_buf1 (
    .clk   (core_clk),
    .cs0   (fft_cs0[1]),
    .we0   (fft_we0[1]),
    .wmask0(4'hf),
    .addr0 (fft_addr0[1]),
    .din0  (fft_din0[1]),
    .dout0 (fft_dout0[1]),
    .cs1   (fft_cs1[1]),
    .addr1 (fft_addr1[1]),
    .dout1 (fft_dout1[1])
  );

  // Tracker, equalizer and their memories
  logic        pkt_valid;
  logic        pkt_first;
  logic        pkt_last;
  logic [4:0]  pkt_length;
  logic [31:0] pkt_data;
  logic [2:0]       acc_cs0;
  logic [2:0]       acc_we0;
  logic [2:0][8:0]  acc_addr0;
  logic [2:0][31:0] acc_din0;
  logic [2:0][31:0] acc_dout0;
  logic        coef_cs0;
  logic        coef_we0;
  logic [7:0]  coef_addr0;
  logic [31:0] coef_din0;
  logic [31:0] coef_dout0;

  tracker_eq u_tracker (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .leak_adapt   (cfg_leak_adapt),
    .timing_track (cfg_timing_track),
    .repetitions  (cfg_repetitions),
    .leak_shift   (cfg_leak_shift),
    .eq_shift     (cfg_eq_shift),
    .pilot_pattern(cfg_pilot_pattern),
    .gain_init    (cfg_gain_init),
    .align_lost   (align_lost),
    .bin_valid    (bin_valid),
    .bin_ready    (bin_ready),
    .bin_branch   (bin_branch),
    .bin_symbol   (bin_symbol),
    .bin_first    (bin_first),
    .bin_index    (bin_index),
    .bin_i        (bin_i),
    .bin_q        (bin_q),
    .step_valid   (step_valid),
    .step_branch  (step_branch),
    .step_later   (step_later),
    .pkt_valid    (pkt_valid),
    .pkt_first    (pkt_first),
    .pkt_last     (pkt_last),
    .pkt_length   (pkt_length),
    .pkt_data     (pkt_data),
    .leak_req     (leak_req),
    .leak_write   (leak_write),
    .leak_addr    (leak_addr),
    .leak_wdata   (leak_wdata),
    .leak_ack     (leak_ack),
    .leak_rdata   (leak_rdata),
    .acc_cs0      (acc_cs0),
    .acc_we0      (acc_we0),
    .acc_addr0    (acc_addr0),
    .acc_din0     (acc_din0),
    .acc_dout0    (acc_dout0),
    .coef_cs0     (coef_cs0),
    .coef_we0     (coef_we0),
    .coef_addr0   (coef_addr0),
    .coef_din0    (coef_din0),
    .coef_dout0   (coef_dout0)
  );

  for (genvar bank = 0; bank < 3; bank++) begin : g_re_acc
    sram_512x32 u_re_acc (
      .clk   (core_clk),
      .cs0   (acc_cs0[bank]),
      .we0   (acc_we0[bank]),
      .wmask0(4'hf),
      .addr0 (acc_addr0[bank]),
      .din0  (acc_din0[bank]),
      .dout0 (acc_dout0[bank]),
      .cs1   (1'b0),
      .addr1 (9'd0),
      .dout1 ()
    );
  end

  sram_256x32 u_leak_coef (
    .clk   (core_clk),
    .cs0   (coef_cs0),
    .we0   (coef_we0),
    .wmask0(4'hf),
    .addr0 (coef_addr0),
    .din0  (coef_din0),
    .dout0 (coef_dout0),
    .cs1   (1'b0),
    .addr1 (8'd0),
    .dout1 ()
  );

  // Output stream
  stream_out u_stream (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pkt_valid     (pkt_valid),
    .pkt_first     (pkt_first),
    .pkt_last      (pkt_last),
    .pkt_length    (pkt_length),
    .pkt_data      (pkt_data),
    .align_acquired(align_acquired),
    .align_lost    (align_lost),
    .axis_tdata    (axis_tdata),
    .axis_tvalid   (axis_tvalid),
    .axis_tlast    (axis_tlast),
    .axis_tready   (axis_tready),
    .drop_count    (drop_count)
  );

  // APB front end and core register file
  logic        csr_req;
  logic        csr_ack;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        csr_error;

  apb_slave u_apb (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_rst_n (core_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req        (csr_req),
    .ack        (csr_ack),
    .req_write  (csr_write),
    .req_addr   (csr_addr),
    .req_wdata  (csr_wdata),
    .ack_rdata  (csr_rdata),
    .ack_error  (csr_error)
  );

  csr u_csr (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req             (csr_req),
    .ack             (csr_ack),
    .req_write       (csr_write),
    .req_addr        (csr_addr),
    .req_wdata       (csr_wdata),
    .ack_rdata       (csr_rdata),
    .ack_error       (csr_error),
    .cfg_enable      (cfg_enable),
    .cfg_leak_adapt  (cfg_leak_adapt),
    .cfg_timing_track(cfg_timing_track),
    .cfg_nco_freq    (cfg_nco_freq),
    .cfg_repetitions (cfg_repetitions),
    .cfg_leak_shift  (cfg_leak_shift),
    .cfg_eq_shift    (cfg_eq_shift),
    .cfg_pilot_pattern(cfg_pilot_pattern),
    .cfg_gain_init   (cfg_gain_init),
    .lane_overflow   (lane_overflow),
    .lane_in_reset   (lane_in_reset),
    .deskew_aligned  (deskew_aligned),
    .deskew_mismatch (deskew_mismatch),
    .deskew_underflow(deskew_underflow),
    .deskew_invalid  (deskew_invalid),
    .align_lost      (align_lost),
    .drop_count      (drop_count),
    .timing_offset   (timing_offset),
    .leak_req        (leak_req),
    .leak_write      (leak_write),
    .leak_addr       (leak_addr),
    .leak_wdata      (leak_wdata),
    .leak_ack        (leak_ack),
    .leak_rdata      (leak_rdata)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
