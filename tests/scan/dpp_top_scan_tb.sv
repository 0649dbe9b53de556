`timescale 1ns/1ps

module dpp_top_scan_tb;

  localparam real PERIOD = 40.0;            // shift clock, 25 MHz
  localparam int MARGIN = 64;               // bits checked behind the longest chain
  localparam int ROUNDS = 2;                // captures, with the AXI gate's enable at 1 and then 0
  localparam int REPORT_LIMIT = 10;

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

  // Chain table, hierarchical samples and the AXI gate's path, written by the tracer.
  `include "scan_chains.svh"

  localparam int STREAM = MAX_LENGTH + MARGIN;

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // STATE
  bit   stream [CHAIN_COUNT][STREAM];
  logic expected [FLOP_COUNT];
  int   errors;
  int   printed;
  int   checked [CHAIN_COUNT];
  int   captured_flops;
  int   held_flops;
  int   capture_round;
  logic enable_at_capture;

  task automatic fail(input string message);
    errors++;
    if (printed < REPORT_LIMIT) begin
      $display("error: %s", message);
      printed++;
    end
  endtask

  // AXI CLOCK EDGES
  // Every window between scan_en changes counts clk and gate edges. A gate edge must come with
  // a clk edge at the gate, and a gate pulse must end with the clk pulse.
  string window_name;
  bit    window_shift;
  int    clock_edges;
  int    gate_edges;
  int    period_clock;
  int    period_gate;
  int    extra_edges;
  int    missing_edges;
  int    clipped_pulses;

  always @(posedge clk) begin
    clock_edges++;
    period_clock++;
  end

  always @(posedge axi_gate_output) begin
    gate_edges++;
    period_gate++;
    if (axi_gate_clock !== 1'b1) begin
      extra_edges++;
      fail($sformatf("AXI gate output rose while its clock was low at %0.1f ns (%s)", $realtime, window_name));
    end
  end

  always @(negedge axi_gate_output) begin
    if (axi_gate_clock !== 1'b0) begin
      clipped_pulses++;
      fail($sformatf("AXI gate output fell while its clock was high at %0.1f ns (%s)", $realtime, window_name));
    end
  end

  // Each period is judged in the low phase, after the falling edge has settled.
  always @(negedge clk) begin
    #(PERIOD / 8.0);
    if (period_gate > period_clock) begin
      extra_edges++;
      fail($sformatf("%0d AXI gate edges against %0d clk edges in one period before %0.1f ns (%s)",
                     period_gate, period_clock, $realtime, window_name));
    end
    if (window_shift && period_gate < period_clock) begin
      missing_edges++;
      fail($sformatf("AXI gate missed a shift edge before %0.1f ns (%s)", $realtime, window_name));
    end
    period_clock = 0;
    period_gate = 0;
  end

  // A shift window must pass every clk edge; a capture window passes one when the gate's enable is set.
  task automatic close_window(input int expected_gate);
    string verdict;
    int want;

    want = window_shift ? clock_edges : expected_gate;
    verdict = "ok";
    if (gate_edges > clock_edges) begin
      verdict = "EXTRA EDGE";
      fail($sformatf("%s: %0d AXI gate edges against %0d clk edges", window_name, gate_edges, clock_edges));
    end else if (want >= 0 && gate_edges != want) begin
      verdict = "WRONG COUNT";
      fail($sformatf("%s: %0d AXI gate edges, expected %0d", window_name, gate_edges, want));
    end
    $display("window %-10s clk edges %5d  AXI gate edges %5d  expected %5d  %s",
             window_name, clock_edges, gate_edges, want, verdict);
    clock_edges = 0;
    gate_edges = 0;
  endtask

  task automatic open_window(input string name, input bit shift);
    window_name = name;
    window_shift = shift;
  endtask

  // SHIFT
  // Drives one stream bit per chain in the low phase and samples scan_out just before the rising
  // edge. Bits that left the chain before the window are checked against the capture when asked.
  // After a capture, scan_en rises in the first low phase, so the first bit out is the capture
  // of the last flop.
  task automatic shift(input bit check_capture);
    for (int cycle = 0; cycle < STREAM; cycle++) begin
      @(negedge clk);
      #(PERIOD / 8.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD / 8.0);
      if (!scan_en) begin
        close_window(ENABLE_CHAIN >= 0 ? int'(enable_at_capture) : -1);
        scan_en = 1'b1;
        open_window($sformatf("unload %0d", capture_round), 1'b1);
      end
      #(PERIOD / 8.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int length;
        logic want;
        string source;

        length = CHAIN_LENGTH[chain];
        if (cycle >= length) begin
          want = stream[chain][cycle - length] ^ CHAIN_PARITY[chain];
          source = "pattern";
        end else if (check_capture) begin
          int index;

          index = CHAIN_BASE[chain] + length - 1 - cycle;
          want = expected[index] ^ parity_out[index];
          source = $sformatf("capture of flop %0d", index);
        end else begin
          continue;
        end
        checked[chain]++;
        if (scan_out[chain] !== want) begin
          fail($sformatf("chain %0d cycle %0d: scan_out %b, expected %b (%s)",
                         chain, cycle, scan_out[chain], want, source));
        end
      end
    end
  endtask

  // A new random stream; the AXI gate's enable flop is set to enable_value after the shift.
  task automatic new_stream(input bit enable_value);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < STREAM; cycle++) begin
        stream[chain][cycle] = 1'($urandom);
      end
    end
    if (ENABLE_CHAIN >= 0) begin
      int index;

      index = CHAIN_BASE[ENABLE_CHAIN] + ENABLE_POSITION;
      stream[ENABLE_CHAIN][STREAM - 1 - ENABLE_POSITION] = enable_value ^ ENABLE_PARITY ^ parity_in[index];
    end
  endtask

  // SAMPLES
  // The generated sample tasks have one call site, because the simulator copies a task into every
  // caller and these are large.
  event sample_request;
  bit   sampled;

  always @(sample_request) begin
    sample_data();
    sample_state();
    sample_clock();
    sampled = 1'b1;
  end

  task automatic sample_flops();
    sampled = 1'b0;
    -> sample_request;
    wait (sampled);
  endtask

  // CAPTURE
  // scan_en falls and rises in the low phase. D is sampled before the capture edge; a flop whose
  // clock pin is high after the edge was clocked, any other flop must hold its state.
  logic held [FLOP_COUNT];

  task automatic capture(input int round);
    @(negedge clk);
    #(PERIOD / 4.0);
    close_window(-1);
    scan_en = 1'b0;
    open_window($sformatf("capture %0d", round), 1'b0);
    capture_round = round;

    #(PERIOD / 8.0);
    sample_flops();
    for (int index = 0; index < FLOP_COUNT; index++) begin
      expected[index] = captured[index];
      held[index] = state[index];
      if (clock_level[index] !== 1'b0) begin
        fail($sformatf("clock of flop %0d is %b in the low phase", index, clock_level[index]));
      end
    end
    enable_at_capture = 1'bx;
    if (ENABLE_CHAIN >= 0) begin
      enable_at_capture = state[CHAIN_BASE[ENABLE_CHAIN] + ENABLE_POSITION] ^ ENABLE_PARITY;
    end

    @(posedge clk);
    #(PERIOD / 8.0);
    sample_flops();
    captured_flops = 0;
    held_flops = 0;
    for (int index = 0; index < FLOP_COUNT; index++) begin
      if (clock_level[index] === 1'b1) begin
        captured_flops++;
      end else begin
        expected[index] = held[index];
        held_flops++;
      end
      if (state[index] !== expected[index]) begin
        fail($sformatf("capture %0d: flop %0d holds %b, expected %b", round, index, state[index], expected[index]));
      end
    end
    $display("capture %0d: %0d flops clocked, %0d held, AXI gate enable %b", round, captured_flops, held_flops,
             enable_at_capture);
  endtask

  // GLITCH AND DROPPED EDGE
  // The negative tests force one pulse on the gate output while clk is low, just after scan_en
  // falls, or hold the output low through one shift pulse after the first capture.
  initial begin
    if ($test$plusargs("glitch")) begin
      wait (capture_round == 1);
      #(PERIOD / 20.0);
      $display("glitch forced on the AXI gate output at %0.1f ns", $realtime);
      force_gate_output(1'b1);
      #1;
      release_gate_output();
    end
    if ($test$plusargs("drop")) begin
      wait (capture_round == 1 && window_shift);
      @(negedge clk);
      #(PERIOD / 8.0);
      $display("AXI gate output held low from %0.1f ns", $realtime);
      force_gate_output(1'b0);
      @(negedge clk);
      #(PERIOD / 16.0);
      release_gate_output();
    end
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (STREAM * (ROUNDS + 1) + 100));
    $display("error: watchdog expired");
    $display("SCAN SIM FAIL: watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    adc_data = {$urandom, $urandom, $urandom};
    rd_ready = 1'b1;
    line_strobe = 1'b0;
    frame_strobe = 1'b0;
    s_axi_aresetn = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    errors = 0;
    printed = 0;
    open_window("load", 1'b1);
    $display("chains %0d, longest %0d flops, %0d flops, stream %0d bits, seed %0d", CHAIN_COUNT, MAX_LENGTH,
             FLOP_COUNT, STREAM, seed);
    if (ENABLE_CHAIN < 0) begin
      fail("the AXI gate's enable flop is not in a chain, so the capture edge count is not predicted");
    end

    new_stream(1'b1);
    shift(1'b0);
    for (int round = 1; round <= ROUNDS; round++) begin
      capture(round);
      new_stream(round < ROUNDS ? 1'b0 : 1'b1);
      shift(1'b1);
    end
    @(negedge clk);
    #(PERIOD / 4.0);
    close_window(-1);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked", chain, CHAIN_LENGTH[chain], checked[chain]);
      if (checked[chain] != STREAM - CHAIN_LENGTH[chain] + ROUNDS * STREAM) begin
        fail($sformatf("chain %0d: %0d bits checked, expected %0d", chain, checked[chain],
                       STREAM - CHAIN_LENGTH[chain] + ROUNDS * STREAM));
      end
    end
    if (errors == 0) begin
      $display("SCAN SIM PASS: %0d chains, %0d captures, no extra or missing AXI clock edge", CHAIN_COUNT, ROUNDS);
    end else begin
      $display("SCAN SIM FAIL: %0d errors, of which AXI clock findings: %0d extra edge, %0d missing edge, %0d clipped",
               errors, extra_edges, missing_edges, clipped_pulses);
    end
    $finish;
  end

endmodule
