// 256x32 dual-port SRAM

module sram_256x32 (
  input  logic        clk,
  input  logic        cs0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        cs1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic              csb0_pin;
  logic              web0_pin;
  logic [3:0]        wmask0_pin;
  logic [7:0]        addr0_pin;
  logic              csb1_pin;
  logic [7:0]        addr1_pin;

  // Drive each select, mask and address pin from its own strong buffer.
  // The macro's 0.04 ns transition limit on these pins is met only by a
  // buffer placed at the pin, so the flow keeps these from the resizer.
  sky130_fd_sc_hd__buf_16 u_pin_csb0 (.A(~cs0), .X(csb0_pin));
  sky130_fd_sc_hd__buf_16 u_pin_web0 (.A(~we0), .X(web0_pin));
  sky130_fd_sc_hd__buf_16 u_pin_csb1 (.A(~cs1), .X(csb1_pin));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_mask0
    sky130_fd_sc_hd__buf_16 u_pin (.A(wmask0[bit_index]), .X(wmask0_pin[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_addr
    sky130_fd_sc_hd__buf_16 u_pin0 (.A(addr0[bit_index]), .X(addr0_pin[bit_index]));
    sky130_fd_sc_hd__buf_16 u_pin1 (.A(addr1[bit_index]), .X(addr1_pin[bit_index]));
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (clk),
    .csb0  (csb0_pin),
    .web0  (web0_pin),
    .wmask0(wmask0_pin),
    .addr0 (addr0_pin),
    .din0  (din0),
    .dout0 (dout0),
    .clk1  (clk),
    .csb1  (csb1_pin),
    .addr1 (addr1_pin),
    .dout1 (dout1)
  );

endmodule
