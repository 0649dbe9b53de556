`timescale 1ns/1ps

module dpp_top_reset_tb;

  localparam real PERIOD = 7.142;
  localparam int  CORE_RESET_CYCLES = 10;  // minimum 4
  localparam int  AXI_RESET_CYCLES = 14;   // clk cycles, minimum 4
  localparam int  IDLE_CYCLES = 64;
  localparam int  REPORT_LIMIT = 10;

  logic        clk;
  logic        rst_n;
  logic [95:0] adc_data;
  logic [31:0] rd_data;
  logic        rd_valid;
  logic        rd_last;
  logic        rd_ready;
  logic        line_strobe;
  logic        frame_strobe;
  logic        axi_phase;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  dpp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .adc_data      (adc_data),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_last       (rd_last),
    .rd_ready      (rd_ready),
    .line_strobe   (line_strobe),
    .frame_strobe  (frame_strobe),
    .axi_phase     (axi_phase),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // PHASE DEPOSIT
  // The divider toggle has no reset, so it is given a start value here. Its partner register
  // copies it at the first clk edge, so axi_clk is known from the second edge on.
  initial dut.u_clock_reset.axi_phase = 1'b0;

  // CHECKS
  localparam int CONTROL_COUNT = 11;

  string control_name[CONTROL_COUNT];
  int    unknown_count[CONTROL_COUNT];
  int    first_unknown[CONTROL_COUNT];
  int cycle;
  int checked;
  int checking;
  int printed;
  int rd_data_unknown;
  int rdata_unknown;
  int data_failures;

  function automatic logic [CONTROL_COUNT-1:0] control_unknown();
    control_unknown[0] = $isunknown(rd_valid);
    control_unknown[1] = $isunknown(rd_last);
    control_unknown[2] = $isunknown(axi_phase);
    control_unknown[3] = $isunknown(s_axi_awready);
    control_unknown[4] = $isunknown(s_axi_wready);
    control_unknown[5] = $isunknown(s_axi_arready);
    control_unknown[6] = $isunknown(s_axi_bvalid);
    control_unknown[7] = $isunknown(s_axi_rvalid);
    control_unknown[8] = $isunknown(s_axi_bresp);
    control_unknown[9] = $isunknown(s_axi_rresp);
    control_unknown[10] = $isunknown(scan_out);
  endfunction

  initial begin
    control_name[0] = "rd_valid";
    control_name[1] = "rd_last";
    control_name[2] = "axi_phase";
    control_name[3] = "s_axi_awready";
    control_name[4] = "s_axi_wready";
    control_name[5] = "s_axi_arready";
    control_name[6] = "s_axi_bvalid";
    control_name[7] = "s_axi_rvalid";
    control_name[8] = "s_axi_bresp";
    control_name[9] = "s_axi_rresp";
    control_name[10] = "scan_out";
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1;
    end
  end

  // Outputs are sampled a quarter period before the rising edge, away from the stimulus at the falling edge.
  always @(negedge clk) begin
    logic [CONTROL_COUNT-1:0] unknown;

    #(PERIOD / 4.0);
    if (checking) begin
      unknown = control_unknown();
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        if (unknown[i]) begin
          unknown_count[i]++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
          end
          if (printed < REPORT_LIMIT) begin
            $display("unknown: %s at cycle %0d", control_name[i], cycle);
            printed++;
          end
        end
      end

      if ($isunknown(rd_data)) begin
        rd_data_unknown++;
        if (rd_valid === 1'b1) begin
          data_failures++;
          $display("unknown: rd_data with rd_valid high at cycle %0d", cycle);
        end
      end
      if ($isunknown(s_axi_rdata)) begin
        rdata_unknown++;
        if (s_axi_rvalid === 1'b1) begin
          data_failures++;
          $display("unknown: s_axi_rdata with s_axi_rvalid high at cycle %0d", cycle);
        end
      end
      checked++;
    end
  end

  // STIMULUS
  // Cycles are counted from the release of rst_n, so the reset hold has negative numbers.
  initial begin : stimulus
    int failed;

    checking = 0;
    checked = 0;
    printed = 0;
    rd_data_unknown = 0;
    rdata_unknown = 0;
    data_failures = 0;
    cycle = -CORE_RESET_CYCLES - 2;

    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'bx;
    s_axi_aresetn = 1'bx;
    adc_data = 'x;
    rd_ready = 1'bx;
    line_strobe = 1'bx;
    frame_strobe = 1'bx;
    s_axi_awvalid = 1'bx;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'bx;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'bx;
    s_axi_arvalid = 1'bx;
    s_axi_araddr = 'x;
    s_axi_rready = 1'bx;
    scan_in = 'x;

    // Reset assertion
    // rst_n must fall from X to 0, because flops on gated clocks see only that edge.
    repeat (2) @(negedge clk);
    cycle = -CORE_RESET_CYCLES;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;

    // Idle controls
    // The valids stay unknown for the first edges of the reset, so that the reset alone clears them.
    repeat (2) @(negedge clk);
    cycle += 2;
    rd_ready = 1'b0;
    line_strobe = 1'b0;
    frame_strobe = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    // Reset release
    while (cycle < 0) begin
      @(negedge clk);
      cycle++;
    end
    rst_n = 1'b1;
    checking = 1;

    // s_axi_aresetn changes only at clk falling edges, away from every axi_clk edge.
    while (cycle < AXI_RESET_CYCLES - CORE_RESET_CYCLES) begin
      @(negedge clk);
      cycle++;
    end
    s_axi_aresetn = 1'b1;

    // Idle with the readies low, then high
    while (cycle < IDLE_CYCLES / 2) begin
      @(negedge clk);
      cycle++;
    end
    rd_ready = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    while (cycle < IDLE_CYCLES) begin
      @(negedge clk);
      cycle++;
    end
    checking = 0;

    // Summary
    failed = data_failures;
    $display("checked %0d cycles from the release of rst_n (cycle 0), s_axi_aresetn released at cycle %0d",
             checked, AXI_RESET_CYCLES - CORE_RESET_CYCLES);
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (unknown_count[i] > 0) begin
        failed++;
        $display("  %-14s unknown in %0d cycles, first at cycle %0d", control_name[i], unknown_count[i],
                 first_unknown[i]);
      end
    end
    $display("  rd_data unknown in %0d cycles, s_axi_rdata unknown in %0d cycles (data, valid low)",
             rd_data_unknown, rdata_unknown);

    if (failed == 0 && checked > 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end else begin
      $display("FOUR-STATE FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
  end : stimulus

endmodule
