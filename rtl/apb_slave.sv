// APB front end

module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  input  logic        ack,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // Synchronize the core reset level and the acknowledge
  // Neither synchronizer is cleared by the APB reset. Both follow their
  // source through an APB reset, so that the first access after it sees
  // the true core state and waits for a handshake still returning to idle.
  logic core_running;
  logic ack_seen;

  sync_2ff u_core_reset_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_running)
  );

  sync_2ff u_ack_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (ack),
    .q    (ack_seen)
  );

  // Decide launch and response
  // A selected transfer is taken in its setup phase or, when the setup
  // phase fell within the release of the APB reset, in its access phase.
  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    WAIT_ACK
  } state_t;

  state_t state;
  logic   waiting;
  logic   refuse;
  logic   launch;
  logic   answered;
  logic   aborted;
  logic   respond;

  assign waiting  = ((state == IDLE) && apb_psel && !apb_pready) || (state == WAIT_IDLE);
  assign refuse   = waiting && !core_running;
  assign launch   = waiting && core_running && !ack_seen;
  assign answered = (state == WAIT_ACK) && core_running && ack_seen;
  assign aborted  = (state == WAIT_ACK) && !core_running;
  assign respond  = refuse || answered || aborted;

  // Step the handshake
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      if (launch) begin
        state <= WAIT_ACK;
        req   <= 1'b1;
      end else if (respond) begin
        state <= IDLE;
        req   <= 1'b0;
      end else if (waiting) begin
        state <= WAIT_IDLE;
      end
    end
  end

  // Register the response for one cycle
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= refuse || aborted || (answered && ack_error);
      apb_prdata  <= answered ? ack_rdata : 32'd0;
    end
  end

  // Hold the access for the core while the request is high
  // These registers are kept off the reset, so that an APB reset cannot
  // change them while the core may be taking the access.
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

endmodule
