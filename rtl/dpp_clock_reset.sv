// Clock divider gate, core reset, strobe capture and the slot counter.
module dpp_clock_reset (
  input  logic       clk,
  input  logic       rst_n,              // pin, asynchronous
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       line_strobe,
  input  logic       frame_strobe,
  input  logic       run,
  output logic       axi_clk,
  output logic       axi_phase,
  output logic       core_rst_n,
  output logic       reset_warning,      // the core reset asserts two clk edges later, or is asserted
  output logic       line_captured,
  output logic       frame_captured,
  output logic       tag_valid,
  output logic [1:0] tag_slot,
  output logic       aligned,
  output logic       frame_misaligned    // one-cycle pulse
);

  logic phase;
  logic synchronized_rst_n;
  logic [1:0] reset_delay;
  logic align;
  logic [1:0] captured_slot;

  // AXI CLOCK
  // The phase register and axi_phase have no reset, so a core reset can never stop or clip axi_clk.
  // axi_phase is the root of the toggle and phase follows it, so both agree from the second edge on.
  always_ff @(posedge clk) begin
    axi_phase <= ~axi_phase;
    phase <= ~axi_phase;
  end

  dpp_clock_gate u_axi_gate (
    .clk     (clk),
    .en      (phase),
    .test_en (scan_en),
    .gclk    (axi_clk)
  );

  // CORE RESET
  // Assertion and release are both taken on clk edges. Test mode drives the tree from the pin.
  // The core reset follows the synchronizer two edges late, so the AXI slave, whose readys are
  // registered one axi_clk cycle ahead, can close its port before the core enters reset.
  dpp_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synchronized_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], synchronized_rst_n};
  end

  assign reset_warning = ~synchronized_rst_n;
  assign core_rst_n = test_mode ? rst_n : reset_delay[1];

  // STROBE CAPTURE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_captured <= 1'b0;
      frame_captured <= 1'b0;
    end else begin
      line_captured <= line_strobe;
      frame_captured <= frame_strobe;
    end
  end

  // SLOT COUNTER
  // tag_slot is the slot of the word that the tiles captured one edge earlier, so the word captured
  // with the strobe has slot tag_slot + 1.
  assign captured_slot = tag_slot + 2'd1;
  assign align = run & ~aligned & frame_captured;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_slot <= 2'd0;
      tag_valid <= 1'b0;
      aligned <= 1'b0;
      frame_misaligned <= 1'b0;
    end else begin
      if (align) begin
        tag_slot <= 2'd0;
      end else begin
        tag_slot <= captured_slot;
      end
      tag_valid <= align | (aligned & run);
      aligned <= run & (aligned | align);
      frame_misaligned <= aligned & run & frame_captured & (captured_slot != 2'd0);
    end
  end

endmodule
