// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 13.0208;
  localparam real LANE_PERIOD = 65.1041;
  localparam real APB_PERIOD  = 20.0;
  localparam real RESET_MIN   = 521.0;
  localparam real RUN_TIME    = 4000.0;
  localparam int      APB_TIMEOUT = 200;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_NCO_FREQ = 12'h00C;
  localparam logic [31:0] ID_VALUE      = 32'h4D45_0100;
  localparam logic [31:0] TEST_WORD     = 32'h1357_9BDF;

  // Every input starts unknown
  logic        core_clk;
  logic        pclk;
  logic [3:0]  lck;
  logic        rst_core_n;
  logic [3:0]  rst_lane_n;
  logic        rst_apb_n;
  logic [3:0][31:0] lane_iq;
  logic [3:0]  lane_valid;
  logic [3:0]  lane_frame_start;
  logic        axis_tready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;

  wire  [31:0] axis_tdata;
  wire         axis_tvalid;
  wire         axis_tlast;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [15:0] scan_out;

  molasse_evm dut (
    .lck0             (lck[0]),
    .lck1             (lck[1]),
    .lck2             (lck[2]),
    .lck3             (lck[3]),
    .lane0_iq         (lane_iq[0]),
    .lane1_iq         (lane_iq[1]),
    .lane2_iq         (lane_iq[2]),
    .lane3_iq         (lane_iq[3]),
    .lane0_valid      (lane_valid[0]),
    .lane1_valid      (lane_valid[1]),
    .lane2_valid      (lane_valid[2]),
    .lane3_valid      (lane_valid[3]),
    .lane0_frame_start(lane_frame_start[0]),
    .lane1_frame_start(lane_frame_start[1]),
    .lane2_frame_start(lane_frame_start[2]),
    .lane3_frame_start(lane_frame_start[3]),
    .core_clk         (core_clk),
    .axis_tdata       (axis_tdata),
    .axis_tvalid      (axis_tvalid),
    .axis_tlast       (axis_tlast),
    .axis_tready      (axis_tready),
    .pclk             (pclk),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .rst_core_n       (rst_core_n),
    .rst_lane0_n      (rst_lane_n[0]),
    .rst_lane1_n      (rst_lane_n[1]),
    .rst_lane2_n      (rst_lane_n[2]),
    .rst_lane3_n      (rst_lane_n[3]),
    .rst_apb_n        (rst_apb_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Clocks, each lane at its own phase
  initial begin
    #(CORE_PERIOD / 4);
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #(APB_PERIOD / 3);
    pclk = 1'b0;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.0 + lane * 17.3);
      lck[lane] = 1'b0;
      forever #(LANE_PERIOD / 2) lck[lane] = ~lck[lane];
    end
  end

  // Count every unknown control output once its domain is out of reset
  localparam int OUTPUTS = 5;

  int unknowns = 0;
  int checks = 0;
  int unknown_count [OUTPUTS];
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;

  function automatic string output_name(int index);
    case (index)
      0: return "axis_tvalid";
      1: return "axis_tlast";
      2: return "scan_out";
      3: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  task automatic expect_known(int index, logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      unknown_count[index]++;
      if (unknowns <= 10) begin
        $display("four_state: %0t ns: %s is %b", $realtime, output_name(index), value);
      end
    end
  endtask

  always @(posedge core_clk or axis_tvalid or axis_tlast or scan_out) begin
    if (core_armed) begin
      expect_known(0, {15'd0, axis_tvalid});
      expect_known(1, {15'd0, axis_tlast});
      expect_known(2, scan_out);
    end
  end

  always @(posedge pclk or apb_pready or apb_pslverr) begin
    if (apb_armed) begin
      expect_known(3, {15'd0, apb_pready});
      expect_known(4, {15'd0, apb_pslverr});
    end
  end

  // One APB3 transfer, driven after each rising edge
  int failures = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'hx;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && $isunknown(apb_pready) == 0 && cycles < APB_TIMEOUT);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("four_state: access to %03h gave pready %b after %0d cycles", address, apb_pready, cycles);
      failures++;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 12'hx;
    apb_pwdata = 32'hx;
  endtask

  task automatic apb_check(string what, logic [31:0] read_data, logic error, logic [31:0] expected);
    if ($isunknown(error) || error !== 1'b0 || $isunknown(read_data) || read_data !== expected) begin
      $display("four_state: %s: pslverr %b, prdata %h, expected %h without error", what, error, read_data, expected);
      failures++;
    end else begin
      $display("four_state: %s: prdata %h, pslverr 0", what, read_data);
    end
  endtask

  // Hold every reset for at least the minimum length, the first lane reset
  // for exactly that, and check each domain's outputs from the first rising
  // edge of its clock after its reset is released

  initial begin
    logic [31:0] read_data;
    logic        error;

    $timeformat(-9, 1, "", 0);
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
    end
    #5;
    $display("four_state: inputs unknown, asserting every reset at %0t ns", $realtime);
    rst_core_n = 1'b0;
    rst_lane_n = 4'b0000;
    rst_apb_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    lane_valid = 4'b0000;
    lane_frame_start = 4'b0000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    axis_tready = 1'b0;

    #(RESET_MIN);
    for (int lane = 0; lane < 4; lane++) begin
      rst_lane_n[lane] = 1'b1;
      $display("four_state: rst_lane%0d_n released at %0t ns", lane, $realtime);
      #(7.0);
    end
    #(4.0);
    rst_apb_n = 1'b1;
    $display("four_state: rst_apb_n released at %0t ns", $realtime);
    @(posedge pclk);
    apb_armed = 1'b1;
    $display("four_state: APB outputs checked from %0t ns", $realtime);
    #(23.0);
    rst_core_n = 1'b1;
    $display("four_state: rst_core_n released at %0t ns", $realtime);
    @(posedge core_clk);
    core_armed = 1'b1;
    $display("four_state: stream outputs and scan_out checked from %0t ns", $realtime);

    // Run with the lane and APB data unknown
    for (int step = 1; step <= 4; step++) begin
      #(RUN_TIME / 4);
      $display("four_state: %0t ns, %0d checks, %0d unknown", $realtime, checks, unknowns);
      axis_tready = step[0];
    end

    apb_access(1'b1, ADDR_NCO_FREQ, TEST_WORD, read_data, error);
    if ($isunknown(error) || error !== 1'b0) begin
      $display("four_state: write of NCO_FREQ: pslverr %b", error);
      failures++;
    end else begin
      $display("four_state: write of NCO_FREQ: pslverr 0");
    end
    apb_access(1'b0, ADDR_NCO_FREQ, 32'd0, read_data, error);
    apb_check("read of NCO_FREQ", read_data, error, TEST_WORD);
    apb_access(1'b0, ADDR_ID, 32'd0, read_data, error);
    apb_check("read of ID", read_data, error, ID_VALUE);

    repeat (20) @(posedge core_clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("four_state: %-11s %0d unknown samples", output_name(index), unknown_count[index]);
    end
    $display("four_state: %0d checks, %0d unknown outputs, %0d APB failures", checks, unknowns, failures);
    if (unknowns != 0 || failures != 0 || checks == 0) begin
      $display("four_state: FAIL");
      $fatal(1, "four_state: control outputs unknown after reset");
    end
    $display("four_state: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(RESET_MIN + RUN_TIME + 20000.0);
    $display("four_state: FAIL, no end after %0t ns", $realtime);
    $fatal(1, "four_state: watchdog");
  end

endmodule
