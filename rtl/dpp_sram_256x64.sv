// Line buffer memory with registered pins and a registered read port.
module dpp_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,          // synchronous clear of the enables
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic        read_returning;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;
  logic        pin_clk;
  logic        data_clk;

  // PIN REGISTERS
  // The enables are cleared synchronously and the address and data carry no reset,
  // so a reset edge can never change the address of an access already under way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      memory_enable <= request;
      write_enable <= request & write;
      read_enable <= request & ~write;
      read_returning <= read_enable;
    end
  end

  dpp_clock_gate u_pin_gate (
    .clk     (clk),
    .en      (request),
    .test_en (scan_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ REGISTER
  // Nothing but this register may follow A_DOUT, because the macro's clock-to-output takes most of the cycle.
  dpp_clock_gate u_data_gate (
    .clk     (clk),
    .en      (read_returning),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
