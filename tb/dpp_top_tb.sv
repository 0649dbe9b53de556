`timescale 1ns/1ps

module dpp_top_tb;

  import dpp_pkg::*;

  // SIZES AND LIMITS
  localparam int ADC_DEPTH = 4096;
  localparam int LINE_DEPTH = 4096;
  localparam int INFO_DEPTH = 16384;
  localparam int LEARNED_DEPTH = 12288;
  localparam int MAX_LINES = 1024;          // accepted line strobes in one core reset epoch
  localparam int MAX_CASE_LINES = 128;
  localparam int MAX_FRAMES = 64;
  localparam int STRIPS = 32;
  localparam int LINE_SPACING = 32;         // shortest accepted line strobe period
  localparam int COMPLETE_BOUND = 64;       // a line is complete in the line buffer this long after its strobe
  localparam int SYNC_EDGES = 4;            // core reset latency from the pin, in clk edges
  localparam int ERROR_LIMIT = 20;
  localparam int RESPONSE_TIMEOUT = 3000;   // clk cycles
  localparam int LEARNED_PASS_LIMIT = 160;  // run cycles from a frame strobe to the end of the writer's pass
  localparam logic [31:0] VECTOR_MAGIC = 32'h54425631;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LINES_STORED = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_PILEUP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_BASE_SHIFT = 12'h020;
  localparam logic [11:0] ADDR_GATE_THR = 12'h034;
  localparam logic [11:0] ADDR_COEF0 = 12'h040;
  localparam logic [11:0] ADDR_TRIM = 12'h400;
  localparam logic [11:0] ADDR_LEARNED = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h44505031;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_ALIGNED = 0;
  localparam int STATUS_MISALIGNED = 1;
  localparam int STATUS_TOO_SOON = 2;
  localparam int STATUS_DROPPED = 3;
  localparam int STATUS_TRIM_BUSY = 4;
  localparam int STATUS_LEARNED_BUSY = 5;

  // RECORD TAGS
  localparam logic [7:0] TAG_MAGIC = 8'h01;
  localparam logic [7:0] TAG_PACKAGE = 8'h02;
  localparam logic [7:0] TAG_CYCLES = 8'h03;
  localparam logic [7:0] TAG_LINES = 8'h04;
  localparam logic [7:0] TAG_PILEUP = 8'h05;
  localparam logic [7:0] TAG_DROPS = 8'h06;
  localparam logic [7:0] TAG_REGISTER = 8'h10;
  localparam logic [7:0] TAG_TRIM = 8'h11;
  localparam logic [7:0] TAG_LINE_STROBE = 8'h20;
  localparam logic [7:0] TAG_FRAME_STROBE = 8'h21;
  localparam logic [7:0] TAG_HEADER = 8'h30;
  localparam logic [7:0] TAG_PILEUP_EVENT = 8'h31;
  localparam logic [7:0] TAG_LEARNED = 8'h40;
  localparam logic [7:0] TAG_LEARNED_SPAN = 8'h41;
  localparam logic [7:0] TAG_READY_LOW = 8'h50;
  localparam logic [7:0] TAG_END = 8'hFF;

  // rd_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_WORKLOAD = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_CASE = 3;
  localparam int READY_RANDOM = 4;
  localparam int READY_HOLD_LOW = 5;

  // DUT PORTS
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
  real period_ns;
  real sample_offset_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    sample_offset_ns = 0.3 * period_ns;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // RUN STATE
  string  test_name;
  string  case_folder;
  int     seed;
  longint cycle;
  longint cycle_limit;
  int     errors;
  int     error_limit;
  bit     checks_on;
  bit     bench_started;
  logic [31:0] random_state;

  // VECTORS
  logic [95:0] adc_mem [ADC_DEPTH];
  logic [63:0] line_mem [LINE_DEPTH];
  logic [63:0] info_mem [INFO_DEPTH];
  string  case_name;
  int     case_cycles;
  int     case_lines;
  int     case_pileup;
  int     case_drops;
  int     reg_count;
  logic [11:0] reg_address [64];
  logic [31:0] reg_value [64];
  logic [31:0] case_trim [128];
  int     strobe_count;
  int     strobe_cycle [MAX_CASE_LINES];
  bit     strobe_dropped [MAX_CASE_LINES];
  logic [31:0] case_header [MAX_CASE_LINES];
  int     frame_count;
  int     frame_cycle [MAX_FRAMES];
  int     learned_count;
  logic [63:0] learned_record [LEARNED_DEPTH];
  int     span_count;
  int     span_first [MAX_FRAMES];
  int     span_last [MAX_FRAMES];
  int     pass_end [MAX_FRAMES];         // run cycle by which the learned writer's pass had ended
  logic [31:0] learned_read [MAX_FRAMES][64];
  int     window_count;
  int     window_start [8];
  int     window_length [8];
  bit     line_at [ADC_DEPTH];
  bit     frame_at [ADC_DEPTH];
  int     pre_first;
  bit     pre_done;
  int     pileup_event_count;
  int     pileup_event [1024];

  // STIMULUS STATE
  bit     stream_on;
  int     stream_cycle;
  int     stream_stop;        // run cycle at which playback stops
  int     line_limit;         // case line strobes at or after this run cycle are not driven
  bit     pre_on;
  int     pre_cycle;
  longint play_start;
  bit     playing;
  bit     inject_line;
  bit     inject_frame;
  int     ready_mode;
  int     stall_target;
  int     stall_line;
  int     stall_drops;

  // LINE EXPECTATIONS OF THE CURRENT EPOCH
  int     accepted_count;
  int     line_source [MAX_LINES];      // case line index, or -1 for a line with no valid samples
  logic [31:0] line_header [MAX_LINES];
  bit     line_planned_drop [MAX_LINES];
  longint line_edge [MAX_LINES];
  longint last_accept_edge;
  bit     have_accept;
  int     frame_line_count;
  bit     run_set;
  bit     aligned;
  longint align_edge;
  bit     expect_misaligned;
  bit     expect_too_soon;
  int     planned_drops;

  // READOUT MONITOR
  int     monitor_next;       // next line to be received
  int     monitor_word;       // 0 header, 1 to 64 data
  int     monitor_line;
  int     lines_received;
  longint words_received;
  bit     hold_check;
  logic [33:0] hold_value;
  longint ready_cycles;
  longint ready_words;
  longint line_sent_edge [MAX_LINES];

  // CORE RESET
  int     rst_low_age;
  int     rst_high_age;
  int     rst_low_length;
  longint core_assert_cycle;
  longint core_release_cycle;

  // AXI MASTER
  bit     phase_last;
  bit     at_boundary;
  bit     pending_aw;
  bit     pending_w;
  bit     pending_b;
  bit     pending_ar;
  bit     pending_r;
  bit     pending_reset;
  logic [1:0]  pending_bresp;
  logic [1:0]  pending_rresp;
  logic [31:0] pending_rdata;
  bit     last_edge_reset;
  bit     b_hold;
  bit     bvalid_last;
  bit     rvalid_last;
  longint wr_b_first;
  longint rd_r_first;
  logic [1:0] b_hold_resp;
  bit     r_hold;
  logic [33:0] r_hold_value;
  bit     bready_low;
  bit     rready_low;
  int     axi_reset_edges;

  bit     wr_active;
  bit     wr_aw_done;
  bit     wr_w_done;
  int     wr_aw_wait;
  int     wr_w_wait;
  longint wr_aw_edge;
  longint wr_w_edge;
  longint wr_b_edge;
  logic [1:0] wr_resp;
  bit     wr_abandoned;

  bit     rd_active;
  bit     rd_ar_done;
  int     rd_ar_wait;
  longint rd_ar_edge;
  longint rd_r_edge;
  logic [1:0] rd_resp;
  logic [31:0] rd_value;
  bit     rd_abandoned;

  // a request raised while apply_resets holds a reset
  int     request_delay;
  bit     request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  // REGISTER SHADOW
  logic [31:0] shadow [1024];
  bit     shadow_known [1024];
  logic [31:0] trim_shadow [128];
  bit     trim_known [128];

  // REPORTING

  function automatic void finish_run();
    if (errors > 0) begin
      $display("BENCH FAIL (%0d error(s), test %s)", errors, test_name);
      $error("dpp_top_tb %s: %0d check(s) failed", test_name, errors);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void report(string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= error_limit) begin
      $display("error limit reached");
      finish_run();
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // REGISTER MODEL

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      12'h004: return 32'h0000_0001;
      12'h020: return 32'h0000_000F;
      12'h024: return 32'h0000_003F;
      12'h028: return 32'h0000_00FF;
      12'h02C: return 32'h0000_003F;
      12'h030: return 32'h0000_003F;
      12'h034: return 32'h0000_1FFF;
      12'h040: return 32'h0000_03FF;
      12'h044: return 32'h0000_03FF;
      12'h048: return 32'h0000_03FF;
      12'h04C: return 32'h0000_03FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_rw(logic [11:0] address);
    return register_mask(address) != 32'h0;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    if (address <= 12'h014)
      return 1'b1;
    if (is_rw(address))
      return 1'b1;
    if (address >= ADDR_TRIM && address <= 12'h5FC)
      return 1'b1;
    if (address >= ADDR_LEARNED && address <= 12'h8FC)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] byte_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] merged;
    merged = old_value;
    for (int index = 0; index < 4; index++)
      if (strobes[index])
        merged[8*index +: 8] = data[8*index +: 8];
    return merged;
  endfunction

  function automatic void shadow_reset();
    for (int index = 0; index < 1024; index++) begin
      shadow[index] = 32'h0;
      shadow_known[index] = 1'b1;
    end
  endfunction

  // CORE RESET WINDOW

  // The synchronizer asserts and releases the internal reset SYNC_EDGES edges after the pin.
  function automatic bit core_in_reset();
    if (!rst_n)
      return rst_low_age >= SYNC_EDGES;
    return rst_high_age < SYNC_EDGES && rst_low_length >= SYNC_EDGES;
  endfunction

  // EPOCH

  function automatic void epoch_reset();
    accepted_count = 0;
    have_accept = 1'b0;
    frame_line_count = 0;
    run_set = 1'b0;
    aligned = 1'b0;
    expect_misaligned = 1'b0;
    expect_too_soon = 1'b0;
    planned_drops = 0;
    monitor_next = 0;
    monitor_word = 0;
    hold_check = 1'b0;
    stream_on = 1'b0;
    pre_on = 1'b0;
    playing = 1'b0;
    inject_line = 1'b0;
    inject_frame = 1'b0;
    shadow_reset();
    if (wr_active && is_rw(s_axi_awaddr))
      shadow_known[s_axi_awaddr[11:2]] = 1'b0;
  endfunction

  // STROBE BOOKKEEPING

  function automatic void note_frame(longint strobe_edge);
    frame_line_count = 0;
    if (run_set && !aligned) begin
      aligned = 1'b1;
      align_edge = strobe_edge;
    end
    else if (aligned && ((strobe_edge - align_edge) % 4) != 0) begin
      expect_misaligned = 1'b1;
    end
  endfunction

  function automatic void note_line(longint strobe_edge, int source);
    logic [31:0] rule_header;
    if (have_accept && strobe_edge - last_accept_edge < LINE_SPACING) begin
      expect_too_soon = 1'b1;
      if (source >= 0)
        report($sformatf("vector line strobe %0d falls %0d cycles after the last accepted one", source,
                         strobe_edge - last_accept_edge));
      return;
    end
    if (accepted_count >= MAX_LINES) begin
      report("too many lines in one epoch");
      return;
    end
    have_accept = 1'b1;
    last_accept_edge = strobe_edge;
    rule_header = {accepted_count[15:0], frame_line_count[15:0]};
    line_source[accepted_count] = source;
    line_edge[accepted_count] = strobe_edge;
    line_planned_drop[accepted_count] = 1'b0;
    if (source >= 0) begin
      line_header[accepted_count] = case_header[source] + ((accepted_count - source) << 16);
      line_planned_drop[accepted_count] = strobe_dropped[source];
      if (line_header[accepted_count] != rule_header)
        report($sformatf("vector header %08h of line %0d differs from the numbering rule (%08h)",
                         line_header[accepted_count], source, rule_header));
      if (strobe_dropped[source])
        planned_drops++;
    end
    else begin
      line_header[accepted_count] = rule_header;
    end
    accepted_count++;
    frame_line_count++;
  endfunction

  // STIMULUS

  function automatic void drive_stimulus();
    bit line_value;
    bit frame_value;
    int source;
    longint strobe_edge;
    line_value = 1'b0;
    frame_value = 1'b0;
    source = -1;
    strobe_edge = cycle + 1;
    adc_data = {8{12'h800}};
    if (pre_on) begin
      for (int index = 0; index < strobe_count; index++)
        if (strobe_cycle[index] == pre_cycle) begin
          line_value = 1'b1;
          source = index;
        end
      for (int index = 0; index < frame_count; index++)
        if (frame_cycle[index] == pre_cycle)
          frame_value = 1'b1;
      pre_cycle++;
      if (pre_cycle >= 0)
        pre_on = 1'b0;
    end
    else if (stream_on) begin
      if (stream_cycle < case_cycles)
        adc_data = adc_mem[stream_cycle];
      else
        adc_data = adc_mem[case_cycles - 4 + (stream_cycle % 4)];
      if (stream_cycle < case_cycles) begin
        if (line_at[stream_cycle] && stream_cycle < line_limit) begin
          line_value = 1'b1;
          for (int index = 0; index < strobe_count; index++)
            if (strobe_cycle[index] == stream_cycle)
              source = index;
        end
        frame_value = frame_at[stream_cycle];
      end
      stream_cycle++;
      if (stream_cycle >= stream_stop)
        stream_on = 1'b0;
    end
    if (inject_line) begin
      line_value = 1'b1;
      inject_line = 1'b0;
    end
    if (inject_frame) begin
      frame_value = 1'b1;
      inject_frame = 1'b0;
    end
    if ((line_value || frame_value) && (!rst_n || rst_high_age <= SYNC_EDGES + 1)) begin
      report("bench drove a strobe during a core reset");
      line_value = 1'b0;
      frame_value = 1'b0;
    end
    line_strobe = line_value;
    frame_strobe = frame_value;
    // a frame strobe acts first when both come in one cycle
    if (frame_value)
      note_frame(strobe_edge);
    if (line_value)
      note_line(strobe_edge, source);
  endfunction

  // READY PATTERNS

  function automatic bit ready_value();
    longint t;
    t = cycle - play_start;
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_HOLD_LOW: return 1'b0;
      READY_RANDOM: return random_below(4) != 0;
      READY_CASE: begin
        if (!playing)
          return 1'b1;
        for (int index = 0; index < window_count; index++)
          if (t >= window_start[index] && t < window_start[index] + window_length[index])
            return 1'b0;
        return 1'b1;
      end
      READY_WORKLOAD: begin
        if (!playing || t < 700)
          return 1'b1;
        if (t < 1500)
          return random_below(10) != 0;
        if (t < 1650)
          return 1'b0;
        if (t < 2300)
          return 1'b1;
        if (t < 3000)
          return random_below(10) < 7;
        return 1'b1;
      end
      READY_STALLS: begin
        if (!playing)
          return 1'b1;
        if (t < 600)
          return t[0];
        if (t < 1200)
          return (t % 3) != 0;
        if (t < 2000) begin
          // one single-cycle drop per line, at a word position that moves by seven each line
          if (monitor_word == stall_target && stall_line != monitor_line) begin
            stall_line = monitor_line;
            stall_target = (stall_target + 7) % 65;
            stall_drops++;
            return 1'b0;
          end
          return 1'b1;
        end
        if (t < 2800)
          return random_below(2) != 0;
        if (t < 3600)
          return random_below(8) < 5;
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  // READOUT MONITOR

  function automatic logic [31:0] expected_word(int line, int word);
    int source;
    logic [63:0] value;
    source = line_source[line];
    if (word == 0)
      return line_header[line];
    if (source < 0)
      return 32'h0;
    value = line_mem[32 * source + (word - 1) / 2];
    return ((word - 1) % 2 == 0) ? value[31:0] : value[63:32];
  endfunction

  function automatic int next_stored_line(int from);
    int line;
    line = from;
    while (line < accepted_count && line_planned_drop[line])
      line++;
    return line;
  endfunction

  function automatic void monitor_readout();
    bit transfer;
    bit waiting;
    int next_line;
    logic [31:0] expected;

    // nothing is judged before the first reset has acted
    if (!checks_on) begin
      rd_ready = 1'b0;
      hold_check = 1'b0;
      return;
    end

    if (core_in_reset() && rd_valid)
      report("rd_valid is high during a core reset");

    if (hold_check && !core_in_reset()) begin
      if (!rd_valid)
        report("rd_valid fell before its word was taken");
      else if ({rd_last, rd_data} != hold_value)
        report($sformatf("rd_data or rd_last changed while waiting for rd_ready (%09h to %09h)",
                         hold_value, {rd_last, rd_data}));
    end
    hold_check = 1'b0;

    rd_ready = ready_value();
    transfer = rd_valid && rd_ready && !core_in_reset();

    // throughput: ready cycles while a complete line waits or is being sent
    next_line = next_stored_line(monitor_next);
    waiting = monitor_word != 0;
    if (next_line < accepted_count && line_edge[next_line] + COMPLETE_BOUND <= cycle)
      waiting = 1'b1;
    if (rd_ready && waiting) begin
      ready_cycles++;
      if (transfer)
        ready_words++;
    end

    if (rd_valid && !rd_ready) begin
      hold_check = 1'b1;
      hold_value = {rd_last, rd_data};
    end

    if (!transfer)
      return;
    words_received++;
    if (monitor_word == 0) begin
      next_line = next_stored_line(monitor_next);
      if (next_line >= accepted_count) begin
        report($sformatf("word %08h sent with no line waiting (header expected)", rd_data));
        return;
      end
      if (rd_data[31:16] != line_header[next_line][31:16]) begin
        report($sformatf("header line_count %0d, expected %0d (line lost, repeated or dropped unexpectedly)",
                         rd_data[31:16], line_header[next_line][31:16]));
        // follow the design so that one fault gives one message
        for (int line = monitor_next; line < accepted_count; line++)
          if (line_header[line][31:16] == rd_data[31:16])
            next_line = line;
      end
      else if (rd_data != line_header[next_line]) begin
        report($sformatf("header %08h (line_count %0d, frame_line %0d), expected %08h (frame_line %0d)",
                         rd_data, rd_data[31:16], rd_data[15:0], line_header[next_line],
                         line_header[next_line][15:0]));
      end
      if (rd_last)
        report("rd_last is high on a header");
      monitor_line = next_line;
      monitor_word = 1;
      return;
    end
    expected = expected_word(monitor_line, monitor_word);
    if (rd_data !== expected)
      report($sformatf("line %0d word %0d (strip %0d, %s half): %08h, expected %08h", monitor_line,
                       monitor_word, (monitor_word - 1) / 2, ((monitor_word - 1) % 2 == 0) ? "low" : "high",
                       rd_data, expected));
    if (rd_last != (monitor_word == 64))
      report($sformatf("rd_last is %0b on data word %0d of line %0d", rd_last, monitor_word, monitor_line));
    if (monitor_word == 64) begin
      line_sent_edge[monitor_line] = cycle + 1;
      monitor_next = monitor_line + 1;
      monitor_word = 0;
      lines_received++;
    end
    else begin
      monitor_word++;
    end
  endfunction

  // AXI MASTER

  // Runs in the cycle after an axi_clk edge: publishes that edge's handshakes and moves the master.
  function automatic void axi_after_edge();
    last_edge_reset = pending_reset;
    if (pending_reset) begin
      axi_reset_edges++;
      return;
    end
    axi_reset_edges = 0;
    if (pending_b) begin
      if (!wr_active || !wr_aw_done || !wr_w_done)
        report("write response with no write owed, or before its address and data were both taken");
      wr_resp = pending_bresp;
      wr_b_edge = cycle;
      wr_active = 1'b0;
    end
    if (pending_aw) begin
      s_axi_awvalid = 1'b0;
      wr_aw_done = 1'b1;
      wr_aw_edge = cycle;
    end
    if (pending_w) begin
      s_axi_wvalid = 1'b0;
      wr_w_done = 1'b1;
      wr_w_edge = cycle;
    end
    if (pending_r) begin
      if (!rd_active || !rd_ar_done)
        report("read response with no read owed");
      rd_resp = pending_rresp;
      rd_value = pending_rdata;
      rd_r_edge = cycle;
      rd_active = 1'b0;
    end
    if (pending_ar) begin
      s_axi_arvalid = 1'b0;
      rd_ar_done = 1'b1;
      rd_ar_edge = cycle;
    end
    if (wr_active && !wr_aw_done && !s_axi_awvalid) begin
      if (wr_aw_wait > 0)
        wr_aw_wait--;
      if (wr_aw_wait == 0)
        s_axi_awvalid = 1'b1;
    end
    if (wr_active && !wr_w_done && !s_axi_wvalid) begin
      if (wr_w_wait > 0)
        wr_w_wait--;
      if (wr_w_wait == 0)
        s_axi_wvalid = 1'b1;
    end
    if (rd_active && !rd_ar_done && !s_axi_arvalid) begin
      if (rd_ar_wait > 0)
        rd_ar_wait--;
      if (rd_ar_wait == 0)
        s_axi_arvalid = 1'b1;
    end
    s_axi_bready = s_axi_aresetn && !bready_low;
    s_axi_rready = s_axi_aresetn && !rready_low;
  endfunction

  // Runs in the cycle that ends on an axi_clk edge: samples what the slave sees at that edge.
  function automatic void axi_before_edge();
    pending_reset = !s_axi_aresetn;
    pending_aw = s_axi_awvalid && s_axi_awready;
    pending_w = s_axi_wvalid && s_axi_wready;
    pending_b = s_axi_bvalid && s_axi_bready;
    pending_ar = s_axi_arvalid && s_axi_arready;
    pending_r = s_axi_rvalid && s_axi_rready;
    pending_bresp = s_axi_bresp;
    pending_rresp = s_axi_rresp;
    pending_rdata = s_axi_rdata;
    if (!checks_on)
      return;
    if (core_in_reset() && (s_axi_awready || s_axi_wready || s_axi_arready))
      report($sformatf("AXI ready high during a core reset (awready %0b wready %0b arready %0b)",
                       s_axi_awready, s_axi_wready, s_axi_arready));
    if (last_edge_reset && (s_axi_bvalid || s_axi_rvalid))
      report($sformatf("response valid after an AXI reset (bvalid %0b rvalid %0b)", s_axi_bvalid,
                       s_axi_rvalid));
    if (b_hold && !last_edge_reset && !(s_axi_bvalid && s_axi_bresp == b_hold_resp))
      report("BVALID or BRESP changed before the response was taken");
    if (r_hold && !last_edge_reset && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_hold_value))
      report("RVALID, RRESP or RDATA changed before the response was taken");
    b_hold = s_axi_bvalid && !s_axi_bready && s_axi_aresetn;
    b_hold_resp = s_axi_bresp;
    r_hold = s_axi_rvalid && !s_axi_rready && s_axi_aresetn;
    r_hold_value = {s_axi_rresp, s_axi_rdata};
    if (s_axi_aresetn && s_axi_bvalid && s_axi_bready && (pending_aw || pending_w))
      report("write response in the same cycle as its address or data handshake");
  endfunction

  // CYCLE

  function automatic void cycle_work();
    cycle++;
    if (cycle > cycle_limit) begin
      report($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (rst_n) begin
      rst_high_age++;
    end
    else begin
      rst_low_age++;
      rst_low_length = rst_low_age;
      if (rst_low_age == SYNC_EDGES)
        epoch_reset();
    end

    if (checks_on && axi_phase == phase_last)
      report("axi_phase did not toggle");

    // first cycle of each response, and responses raised inside a core reset
    if (wr_active && s_axi_bvalid && wr_b_first < 0)
      wr_b_first = cycle;
    if (rd_active && s_axi_rvalid && rd_r_first < 0)
      rd_r_first = cycle;
    if (checks_on && core_in_reset() && s_axi_bvalid && !bvalid_last)
      report($sformatf("BVALID raised during a core reset (BRESP %02b); a cut-off request is answered after the release",
                       s_axi_bresp));
    if (checks_on && core_in_reset() && s_axi_rvalid && !rvalid_last)
      report($sformatf("RVALID raised during a core reset (RRESP %02b); a cut-off request is answered after the release",
                       s_axi_rresp));
    bvalid_last = s_axi_bvalid;
    rvalid_last = s_axi_rvalid;
    at_boundary = phase_last;
    phase_last = axi_phase;
    if (at_boundary)
      axi_after_edge();

    drive_stimulus();
    monitor_readout();
    if (axi_phase)
      axi_before_edge();
  endfunction

  // Every cycle's sampling and driving runs here, once, and the test thread follows it.
  event cycle_done;

  always begin
    @(posedge clk);
    #(sample_offset_ns);
    if (bench_started) begin
      cycle_work();
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic steps(int count);
    for (int index = 0; index < count; index++)
      step();
  endtask

  task automatic axi_sync();
    while (!at_boundary)
      step();
  endtask

  task automatic axi_tick();
    do
      step();
    while (!at_boundary);
  endtask

  // AXI TRANSACTIONS

  task automatic write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, int aw_delay, int w_delay);
    axi_sync();
    if (wr_active)
      report("bench started a write while one is open");
    wr_active = 1'b1;
    wr_aw_done = 1'b0;
    wr_w_done = 1'b0;
    wr_abandoned = 1'b0;
    wr_aw_edge = -1;
    wr_w_edge = -1;
    wr_b_edge = -1;
    wr_b_first = -1;
    wr_resp = 2'bxx;
    wr_aw_wait = aw_delay;
    wr_w_wait = w_delay;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = aw_delay == 0;
    s_axi_wvalid = w_delay == 0;
  endtask

  task automatic read_start(logic [11:0] address, int ar_delay);
    axi_sync();
    if (rd_active)
      report("bench started a read while one is open");
    rd_active = 1'b1;
    rd_ar_done = 1'b0;
    rd_abandoned = 1'b0;
    rd_ar_edge = -1;
    rd_r_edge = -1;
    rd_r_first = -1;
    rd_resp = 2'bxx;
    rd_value = 32'hx;
    rd_ar_wait = ar_delay;
    s_axi_araddr = address;
    s_axi_arvalid = ar_delay == 0;
  endtask

  task automatic write_wait(string what);
    longint start;
    start = cycle;
    while (wr_active && !wr_abandoned) begin
      step();
      if (cycle - start > RESPONSE_TIMEOUT) begin
        report($sformatf("no write response for %s within %0d cycles (awvalid %0b wvalid %0b)", what,
                         RESPONSE_TIMEOUT, s_axi_awvalid, s_axi_wvalid));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        wr_active = 1'b0;
        wr_resp = 2'bxx;
        return;
      end
    end
  endtask

  task automatic read_wait(string what);
    longint start;
    start = cycle;
    while (rd_active && !rd_abandoned) begin
      step();
      if (cycle - start > RESPONSE_TIMEOUT) begin
        report($sformatf("no read response for %s within %0d cycles", what, RESPONSE_TIMEOUT));
        s_axi_arvalid = 1'b0;
        rd_active = 1'b0;
        rd_resp = 2'bxx;
        return;
      end
    end
  endtask

  // BLOCKING TRANSFERS

  // The tests hand each blocking transfer to one process and wait for it. Verilator inlines a task at
  // every call, so transfers written out at each call made the bench one very long function to compile.
  bit          transfer_pending = 1'b0;
  bit          transfer_write;
  int          transfer_check;      // 0 none, 1 the response, 2 the response and the read data
  logic [11:0] transfer_address;
  logic [31:0] transfer_data;       // write data, or the expected read data
  logic [3:0]  transfer_strobes;
  logic [31:0] transfer_mask;
  logic [1:0]  transfer_expected;
  string       transfer_what;
  logic [31:0] transfer_value;
  logic [1:0]  transfer_response;

  initial forever begin
    wait (transfer_pending);
    if (transfer_write) begin
      write_start(transfer_address, transfer_data, transfer_strobes, 0, 0);
      write_wait($sformatf("address %03h", transfer_address));
      transfer_response = wr_resp;
      if (wr_resp == OKAY)
        note_write(transfer_address, transfer_data, transfer_strobes);
      if (transfer_check > 0 && wr_resp !== transfer_expected)
        report($sformatf("write %08h to %03h (strobes %04b): response %02b, expected %02b", transfer_data,
                         transfer_address, transfer_strobes, wr_resp, transfer_expected));
    end
    else begin
      read_start(transfer_address, 0);
      read_wait($sformatf("address %03h", transfer_address));
      transfer_value = rd_value;
      transfer_response = rd_resp;
      if (transfer_check == 1 && rd_resp !== OKAY)
        report($sformatf("read %03h: response %02b, expected OKAY", transfer_address, rd_resp));
      else if (transfer_check == 2 && rd_resp !== transfer_expected)
        report($sformatf("read %03h (%s): response %02b, expected %02b", transfer_address, transfer_what, rd_resp,
                         transfer_expected));
      else if (transfer_check == 2 && (rd_value & transfer_mask) !== (transfer_data & transfer_mask))
        report($sformatf("read %03h (%s): %08h, expected %08h (mask %08h)", transfer_address, transfer_what,
                         rd_value, transfer_data, transfer_mask));
    end
    transfer_pending = 1'b0;
  end

  task automatic hand_over();
    transfer_pending = 1'b1;
    wait (!transfer_pending);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, output logic [1:0] response);
    transfer_write = 1'b1;
    transfer_check = 0;
    transfer_address = address;
    transfer_data = data;
    transfer_strobes = strobes;
    hand_over();
    response = transfer_response;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    transfer_write = 1'b0;
    transfer_check = 0;
    transfer_address = address;
    hand_over();
    data = transfer_value;
    response = transfer_response;
  endtask

  function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    if (is_rw(address))
      shadow[address[11:2]] = byte_merge(shadow[address[11:2]], data, strobes) & register_mask(address);
    if (address >= ADDR_TRIM && address <= 12'h5FC) begin
      trim_shadow[(address - ADDR_TRIM) >> 2] = byte_merge(trim_shadow[(address - ADDR_TRIM) >> 2], data, strobes);
    end
  endfunction

  task automatic write_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, logic [1:0] expected);
    transfer_write = 1'b1;
    transfer_check = 1;
    transfer_address = address;
    transfer_data = data;
    transfer_strobes = strobes;
    transfer_expected = expected;
    hand_over();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    write_check(address, data, 4'hF, OKAY);
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, logic [1:0] expected_response, string what);
    transfer_write = 1'b0;
    transfer_check = 2;
    transfer_address = address;
    transfer_data = expected;
    transfer_mask = mask;
    transfer_expected = expected_response;
    transfer_what = what;
    hand_over();
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    transfer_write = 1'b0;
    transfer_check = 1;
    transfer_address = address;
    hand_over();
    data = transfer_value;
  endtask

  task automatic check_registers(string what);
    logic [11:0] address;
    for (int index = 0; index < 20; index++) begin
      address = 12'(4 * index);
      if (is_rw(address) && address != ADDR_CTRL && shadow_known[index])
        read_check(address, shadow[index], 32'hFFFF_FFFF, OKAY, what);
    end
  endtask

  // RESETS

  task automatic core_reset_assert();
    rst_n = 1'b0;
    rst_low_age = 0;
    core_assert_cycle = cycle;
    stream_on = 1'b0;
    pre_on = 1'b0;
    inject_line = 1'b0;
    inject_frame = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    rst_high_age = 0;
    core_release_cycle = cycle;
  endtask

  task automatic core_reset(int length);
    core_reset_assert();
    steps(length);
    core_reset_release();
  endtask

  // Called right after an axi_clk edge: the master drops its requests with the slave.
  task automatic axi_reset_assert();
    axi_sync();
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (wr_active)
      wr_abandoned = 1'b1;
    if (rd_active)
      rd_abandoned = 1'b1;
    wr_active = 1'b0;
    rd_active = 1'b0;
  endtask

  task automatic axi_reset_release();
    axi_sync();
    s_axi_aresetn = 1'b1;
    s_axi_bready = !bready_low;
    s_axi_rready = !rready_low;
  endtask

  // edges counts axi_clk edges with s_axi_aresetn low
  task automatic axi_reset(int edges);
    axi_reset_assert();
    for (int index = 0; index < edges; index++)
      axi_tick();
    axi_reset_release();
  endtask

  task automatic wait_core_ready();
    while (core_in_reset() || !rst_n)
      step();
  endtask

  // VECTOR FILES

  task automatic load_case(string name, string stream);
    string path;
    int index;
    logic [63:0] entry;
    bit ended;
    case_name = name;
    for (index = 0; index < ADC_DEPTH; index++)
      adc_mem[index] = 96'h0;
    for (index = 0; index < LINE_DEPTH; index++)
      line_mem[index] = 64'h0;
    for (index = 0; index < INFO_DEPTH; index++)
      info_mem[index] = 64'h0;
    path = {case_folder, "/top_", name, "_info.hex"};
    $readmemh(path, info_mem);
    path = {case_folder, "/top_", name, "_lines.hex"};
    $readmemh(path, line_mem);
    path = {case_folder, "/top_", stream, "_adc.hex"};
    $readmemh(path, adc_mem);

    if (info_mem[0] != {TAG_MAGIC, 24'h0, VECTOR_MAGIC}) begin
      report($sformatf("%s/top_%s_info.hex is missing or not a vector file", case_folder, name));
      finish_run();
    end
    case_cycles = 0;
    case_lines = 0;
    case_pileup = 0;
    case_drops = 0;
    reg_count = 0;
    strobe_count = 0;
    frame_count = 0;
    learned_count = 0;
    span_count = 0;
    window_count = 0;
    pre_first = 0;
    pre_done = 1'b0;
    pileup_event_count = 0;
    for (index = 0; index < ADC_DEPTH; index++) begin
      line_at[index] = 1'b0;
      frame_at[index] = 1'b0;
    end
    ended = 1'b0;
    for (index = 1; index < INFO_DEPTH && !ended; index++) begin
      entry = info_mem[index];
      case (entry[63:56])
        TAG_PACKAGE: begin
          if (entry[7:0] != 8'(WIENER_TAPS) || entry[15:8] != 8'(BASELINE_DELAY)
              || entry[23:16] != 8'(GATE_LAG_BASELINE) || entry[31:24] != 8'(GATE_LAG_POLE))
            report($sformatf("vectors %s were made for taps %0d, delay %0d, lags %0d and %0d; the design has %0d, %0d, %0d and %0d (rerun tests/gen_top_cases.py)",
                             name, entry[7:0], entry[15:8], entry[23:16], entry[31:24], WIENER_TAPS, BASELINE_DELAY,
                             GATE_LAG_BASELINE, GATE_LAG_POLE));
        end
        TAG_CYCLES: case_cycles = int'(entry[31:0]);
        TAG_LINES: case_lines = int'(entry[31:0]);
        TAG_PILEUP: case_pileup = int'(entry[31:0]);
        TAG_DROPS: case_drops = int'(entry[31:0]);
        TAG_REGISTER: begin
          reg_address[reg_count] = entry[43:32];
          reg_value[reg_count] = entry[31:0];
          reg_count++;
        end
        TAG_TRIM: case_trim[entry[38:32]] = entry[31:0];
        TAG_LINE_STROBE: begin
          strobe_cycle[strobe_count] = 32'(signed'(entry[55:32]));
          strobe_dropped[strobe_count] = entry[1];
          if (entry[31:16] != 16'(strobe_count) || !entry[0])
            report("line strobe records out of order");
          if (strobe_cycle[strobe_count] >= 0)
            line_at[strobe_cycle[strobe_count]] = 1'b1;
          else if (strobe_cycle[strobe_count] < pre_first)
            pre_first = strobe_cycle[strobe_count];
          strobe_count++;
        end
        TAG_FRAME_STROBE: begin
          frame_cycle[frame_count] = 32'(signed'(entry[55:32]));
          if (frame_cycle[frame_count] >= 0)
            frame_at[frame_cycle[frame_count]] = 1'b1;
          else if (frame_cycle[frame_count] < pre_first)
            pre_first = frame_cycle[frame_count];
          frame_count++;
        end
        TAG_HEADER: case_header[entry[47:32]] = entry[31:0];
        TAG_PILEUP_EVENT: begin
          pileup_event[pileup_event_count] = int'(entry[31:0]);
          pileup_event_count++;
        end
        TAG_LEARNED: begin
          if (learned_count < LEARNED_DEPTH)
            learned_record[learned_count] = entry;
          learned_count++;
        end
        TAG_LEARNED_SPAN: begin
          span_first[entry[55:48]] = 32'(signed'(entry[47:24]));
          span_last[entry[55:48]] = 32'(signed'(entry[23:0]));
          span_count++;
        end
        TAG_READY_LOW: begin
          window_start[window_count] = 32'(signed'(entry[55:32]));
          window_length[window_count] = int'(entry[23:0]);
          window_count++;
        end
        TAG_END: begin
          ended = 1'b1;
          if (entry[31:0] != 32'(index))
            report($sformatf("vector file %s ends after %0d records, its end record says %0d", name, index,
                             entry[31:0]));
        end
        default: report($sformatf("vector file %s: unknown record %016h at %0d", name, entry, index));
      endcase
    end
    if (!ended)
      report($sformatf("vector file %s has no end record", name));
    if (learned_count > LEARNED_DEPTH)
      report($sformatf("vector file %s has %0d learned records, the bench holds %0d", name, learned_count,
                       LEARNED_DEPTH));
    if (case_lines != strobe_count || case_cycles < 8 || case_cycles > ADC_DEPTH || case_cycles % 4 != 0)
      report($sformatf("vector file %s: %0d lines, %0d strobes, %0d cycles", name, case_lines, strobe_count,
                       case_cycles));
    if (adc_mem[case_cycles - 1] === 96'h0 && adc_mem[case_cycles - 2] === 96'h0)
      report($sformatf("ADC stream %s looks empty or short", stream));
    $display("case %s: %0d ADC cycles, %0d lines, %0d frame strobes, %0d pile-ups, %0d planned drops",
             name, case_cycles, case_lines, frame_count, case_pileup, case_drops);
  endtask

  // CASE PLAYBACK

  task automatic wait_trim_load();
    logic [31:0] data;
    longint start;
    start = cycle;
    read_value(ADDR_CTRL, data);
    if (!data[1])
      report("CTRL.TRIM_LOAD does not read 1 right after a trim load starts");
    read_value(ADDR_STATUS, data);
    if (!data[STATUS_TRIM_BUSY] && cycle - start < 100)
      report("STATUS.TRIM_BUSY does not read 1 right after a trim load starts");
    do begin
      read_value(ADDR_CTRL, data);
      if (cycle - start > 5000) begin
        report("trim load still busy after 5000 cycles");
        return;
      end
    end while (data[1]);
    read_value(ADDR_STATUS, data);
    if (data[STATUS_TRIM_BUSY])
      report("STATUS.TRIM_BUSY still set after CTRL.TRIM_LOAD reads 0");
  endtask

  task automatic setup_case(bit write_trims);
    for (int index = 0; index < reg_count; index++)
      write_register(reg_address[index], reg_value[index]);
    if (write_trims)
      for (int index = 0; index < 128; index++)
        write_register(ADDR_TRIM + 12'(4 * index), case_trim[index]);
    write_register(ADDR_CTRL, 32'h2);
    wait_trim_load();
  endtask

  // Plays the strobes before run cycle 0, sets RUN, then streams the case from its aligning frame strobe.
  task automatic play_pre_run();
    if (pre_first < 0 && !pre_done) begin
      pre_cycle = pre_first;
      pre_on = 1'b1;
      while (pre_on)
        step();
      steps(4);
    end
    pre_done = 1'b1;
  endtask

  task automatic start_case(int stop_cycle, int last_line_cycle);
    play_pre_run();
    write_register(ADDR_CTRL, 32'h1);
    run_set = 1'b1;
    steps(4 + random_below(8));
    stream_cycle = 0;
    stream_stop = stop_cycle;
    line_limit = last_line_cycle;
    stream_on = 1'b1;
    playing = 1'b1;
    play_start = cycle + 1;
    stall_target = 0;
    stall_line = -1;
    stall_drops = 0;
  endtask

  task automatic wait_run_cycle(int j);
    while (playing && cycle + 1 - play_start < j)
      step();
  endtask

  task automatic wait_lines(int timeout, string what);
    longint start;
    start = cycle;
    while (next_stored_line(monitor_next) < accepted_count || monitor_word != 0 || stream_on || pre_on) begin
      step();
      if (cycle - start > timeout) begin
        report($sformatf("%s: readout incomplete after %0d cycles: %0d of %0d lines received, word %0d of line %0d",
                         what, timeout, monitor_next, accepted_count, monitor_word, monitor_line));
        return;
      end
    end
    steps(40);
  endtask

  task automatic check_status(logic [5:0] mask, string what);
    logic [31:0] expected;
    expected = 32'h0;
    expected[STATUS_ALIGNED] = aligned;
    expected[STATUS_MISALIGNED] = expect_misaligned;
    expected[STATUS_TOO_SOON] = expect_too_soon;
    expected[STATUS_DROPPED] = planned_drops > 0;
    read_check(ADDR_STATUS, expected, {26'h0, mask}, OKAY, what);
  endtask

  // Pile-ups of the played part; a stop close to an event would leave the count open, so it is skipped.
  task automatic check_pileups();
    int expected;
    bit near;
    expected = 0;
    near = 1'b0;
    for (int index = 0; index < pileup_event_count; index++) begin
      if (pileup_event[index] < stream_stop)
        expected++;
      if (stream_stop < case_cycles && pileup_event[index] >= stream_stop - 64 && pileup_event[index] < stream_stop + 64)
        near = 1'b1;
    end
    if (stream_stop >= case_cycles && expected != case_pileup)
      report($sformatf("vector pile-up events %0d, total record %0d", expected, case_pileup));
    if (near)
      $display("note: pile-up count not checked, the stream stops within 64 cycles of a pile-up");
    else
      read_check(ADDR_PILEUP_COUNT, 32'(expected), 32'hFFFF_FFFF, OKAY, "pile-up events of the played stream");
  endtask

  // First run cycle from a given one with no pile-up event within 64 cycles, so the count is exact.
  function automatic int quiet_stop(int from);
    bit near;
    for (int stop = from; stop < case_cycles; stop++) begin
      near = 1'b0;
      for (int index = 0; index < pileup_event_count; index++)
        if (pileup_event[index] >= stop - 64 && pileup_event[index] < stop + 64)
          near = 1'b1;
      if (!near)
        return stop;
    end
    return case_cycles;
  endfunction

  task automatic finish_case();
    logic [31:0] data;
    wait_lines(12000, case_name);
    if (stream_stop >= case_cycles && line_limit >= case_cycles && planned_drops != case_drops)
      report($sformatf("%s: %0d lines were planned to drop, the vectors say %0d", case_name, planned_drops, case_drops));
    if (monitor_next < accepted_count)
      report($sformatf("%s: %0d lines received of %0d", case_name, monitor_next, accepted_count));
    check_pileups();
    read_check(ADDR_DROP_COUNT, 32'(planned_drops), 32'h0000_FFFF, OKAY, "dropped lines of the case");
    read_check(ADDR_LINES_STORED, 32'h0, 32'h3F, OKAY, "line buffer empty at the end");
    check_status(6'b00_1111, "status at the end of the case");
    $display("case %s: %0d lines received, %0d words, ends at cycle %0d", case_name, lines_received,
             words_received, cycle);
  endtask

  // LEARNED VALUES

  // A learned word holds its strip's state after some sample taken during the writer's pass. The pass
  // reads lrn_data from the edge after the frame strobe's capture edge f up to the end of the pass, and
  // B reaches lrn_data six cycles after its sample's capture (p seven), so a word taken at edge t holds
  // the state after a sample captured at t - 7 or earlier (t - 8 for p). The newest sample that the pass
  // can see at f + 1 was captured after f - 10 (f - 11 for p).
  function automatic bit learned_allowed(int ordinal, int word, logic [31:0] value);
    int lag;
    int first;
    int last;
    int sample_cycle;
    lag = word % 2 == 0 ? 7 : 8;
    first = frame_cycle[ordinal] + 1 - lag - 3;
    last = pass_end[ordinal] - lag;
    for (int index = 0; index < learned_count; index++) begin
      sample_cycle = 32'(signed'(learned_record[index][49:32]));
      if (learned_record[index][55:50] == 6'(word) && sample_cycle >= first && sample_cycle <= last
          && learned_record[index][31:0] == value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The pass must be seen running in the first STATUS read after the strobe.
  task automatic learned_pass_start(int ordinal);
    logic [31:0] data;
    wait_run_cycle(frame_cycle[ordinal] + 1);
    read_value(ADDR_STATUS, data);
    if (!data[STATUS_LEARNED_BUSY])
      report($sformatf("STATUS.LEARNED_BUSY is not set right after frame strobe %0d", ordinal));
  endtask

  // The pass has ended by the edge at which a STATUS read with LEARNED_BUSY clear transfers its data.
  task automatic learned_pass_finish(int ordinal);
    logic [31:0] data;
    do begin
      read_value(ADDR_STATUS, data);
      pass_end[ordinal] = int'(rd_r_edge - play_start);
    end while (data[STATUS_LEARNED_BUSY] && pass_end[ordinal] < frame_cycle[ordinal] + LEARNED_PASS_LIMIT);
    if (data[STATUS_LEARNED_BUSY])
      report($sformatf("STATUS.LEARNED_BUSY still set %0d cycles after frame strobe %0d", LEARNED_PASS_LIMIT,
                       ordinal));
  endtask

  task automatic check_learned(int ordinal, bit pass_watched);
    logic [31:0] data;
    logic [1:0] response;
    int next_frame;
    string kind;
    if (!pass_watched) begin
      learned_pass_start(ordinal);
      learned_pass_finish(ordinal);
    end
    if (ordinal >= span_count || span_first[ordinal] > frame_cycle[ordinal] - 10
        || span_last[ordinal] < pass_end[ordinal] - 7)
      report($sformatf("bench: vectors hold no learned span for run cycles %0d to %0d", frame_cycle[ordinal] - 10,
                       pass_end[ordinal] - 7));
    next_frame = ADC_DEPTH;
    for (int index = 0; index < frame_count; index++)
      if (frame_cycle[index] > frame_cycle[ordinal] && frame_cycle[index] < next_frame)
        next_frame = frame_cycle[index];
    for (int word = 0; word < 64; word++) begin
      axi_read(ADDR_LEARNED + 12'(4 * word), data, response);
      learned_read[ordinal][word] = data;
      kind = word % 2 == 0 ? "baseline" : "pole";
      if (response !== OKAY)
        report($sformatf("learned word %0d: response %02b", word, response));
      else if (!learned_allowed(ordinal, word, data))
        report($sformatf("learned word %0d (strip %0d %s) after frame strobe %0d at run cycle %0d: %08h is not the model's state after a sample captured in run cycles %0d to %0d (the pass ended by %0d)",
                         word, word / 2, kind, ordinal, frame_cycle[ordinal], data,
                         frame_cycle[ordinal] - 9 - word % 2, pass_end[ordinal] - 7 - word % 2, pass_end[ordinal]));
    end
    if (cycle + 1 - play_start >= next_frame)
      report("bench: learned read-back ran into the next frame strobe");
    $display("learned words after frame strobe %0d at run cycle %0d checked, pass ended by run cycle %0d",
             ordinal, frame_cycle[ordinal], pass_end[ordinal]);
  endtask

  // INITIAL RESET

  task automatic bench_init();
    cycle = 0;
    errors = 0;
    checks_on = 1'b0;
    rst_n = 1'b0;
    rst_low_age = 0;
    rst_high_age = 0;
    rst_low_length = 0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b0;
    adc_data = {8{12'h800}};
    rd_ready = 1'b0;
    line_strobe = 1'b0;
    frame_strobe = 1'b0;
    scan_in = 10'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    phase_last = 1'b0;
    at_boundary = 1'b0;
    pending_aw = 1'b0;
    pending_w = 1'b0;
    pending_b = 1'b0;
    pending_ar = 1'b0;
    pending_r = 1'b0;
    pending_reset = 1'b1;
    last_edge_reset = 1'b1;
    b_hold = 1'b0;
    r_hold = 1'b0;
    bvalid_last = 1'b0;
    rvalid_last = 1'b0;
    bready_low = 1'b0;
    rready_low = 1'b0;
    axi_reset_edges = 0;
    wr_active = 1'b0;
    rd_active = 1'b0;
    request_delay = -1;
    wr_abandoned = 1'b0;
    rd_abandoned = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_cycles = 0;
    ready_words = 0;
    lines_received = 0;
    words_received = 0;
    monitor_line = 0;
    stream_on = 1'b0;
    pre_on = 1'b0;
    playing = 1'b0;
    inject_line = 1'b0;
    inject_frame = 1'b0;
    play_start = 0;
    hold_check = 1'b0;
    for (int index = 0; index < 128; index++) begin
      trim_shadow[index] = 32'h0;
      trim_known[index] = 1'b0;
    end
    epoch_reset();
    bench_started = 1'b1;

    // both resets from time zero; the phase register has no reset, so wait for it first
    steps(12);
    checks_on = 1'b1;
    axi_tick();
    axi_tick();
    axi_reset_release();
    core_reset_release();
    wait_core_ready();
    axi_tick();
  endtask

  // LINE BUFFER OCCUPANCY

  // Bounds on LINES_STORED over a read that ran from cycle first to cycle last.
  task automatic check_lines_stored(string what);
    longint first;
    longint last;
    logic [31:0] data;
    int upper;
    int lower;
    first = cycle;
    read_value(ADDR_LINES_STORED, data);
    last = cycle;
    upper = 0;
    lower = 0;
    for (int line = 0; line < accepted_count; line++) begin
      if (line_planned_drop[line])
        continue;
      if (line_edge[line] <= last && !(line < monitor_next && line_sent_edge[line] <= first - 8))
        upper++;
      if (line_edge[line] + COMPLETE_BOUND <= first && !(line < monitor_next && line_sent_edge[line] <= last))
        lower++;
    end
    if (upper > 32)
      upper = 32;
    if (data[5:0] < lower || data[5:0] > upper || data[31:6] != 0)
      report($sformatf("LINES_STORED %0d (%s), expected %0d to %0d", data, what, lower, upper));
  endtask

  // WAIT FOR A LINE STROBE

  task automatic wait_accept();
    int count;
    count = accepted_count;
    while (accepted_count == count)
      step();
  endtask

  // Injects a line strobe at a given distance from the last accepted one.
  task automatic inject_line_after(int distance);
    longint target;
    target = last_accept_edge + distance;
    while (cycle + 2 < target)
      step();
    if (cycle + 2 != target)
      report("bench missed its line strobe injection cycle");
    inject_line = 1'b1;
    step();
  endtask

  // TESTS

  task automatic test_workload();
    cycle_limit = 30000;
    load_case("workload", "workload");
    setup_case(1'b1);
    ready_mode = READY_WORKLOAD;
    ready_cycles = 0;
    ready_words = 0;
    start_case(case_cycles + 64, case_cycles);
    for (int probe = 1; probe <= 5; probe++) begin
      wait_run_cycle(450 * probe);
      check_lines_stored($sformatf("run cycle %0d", 450 * probe));
    end
    finish_case();
    if (ready_cycles == 0) begin
      report("no ready cycle with a line waiting");
    end
    else begin
      $display("FIGURE words_per_ready_cycle %0.4f", real'(ready_words) / real'(ready_cycles));
      $display("words %0d in %0d ready cycles with a line waiting", ready_words, ready_cycles);
      if (ready_words < ready_cycles)
        report($sformatf("words_per_ready_cycle %0.4f is below 1.0 (%0d idle ready cycles with a line waiting)",
                         real'(ready_words) / real'(ready_cycles), ready_cycles - ready_words));
    end
  endtask

  task automatic test_stalls();
    cycle_limit = 30000;
    load_case("workload", "workload");
    setup_case(1'b1);
    ready_mode = READY_STALLS;
    start_case(case_cycles + 64, case_cycles);
    finish_case();
    $display("single-cycle rd_ready drops placed in %0d lines", stall_drops);
    if (stall_drops < 10)
      report("single-cycle stall sweep reached fewer than 10 lines");
  endtask

  task automatic test_drops();
    logic [31:0] data;
    cycle_limit = 30000;
    load_case("drops", "workload");
    setup_case(1'b1);
    ready_mode = READY_CASE;
    start_case(case_cycles + 64, case_cycles);
    wait_run_cycle(1300);
    read_check(ADDR_LINES_STORED, 32, 32'hFFFF_FFFF, OKAY, "line buffer full during the first stall");
    wait_run_cycle(1450);
    read_check(ADDR_DROP_COUNT, 8, 32'hFFFF_FFFF, OKAY, "lines dropped by the first stall");
    check_status(6'b00_1000, "LINE_DROPPED after the first stall");
    wait_run_cycle(1770);
    read_check(ADDR_LINES_STORED, 32, 32'hFFFF_FFFF, OKAY, "line buffer full during the second stall");
    finish_case();
    write_register(ADDR_STATUS, 32'h8);
    read_check(ADDR_STATUS, 32'h0, 32'h8, OKAY, "LINE_DROPPED after write 1 to clear");
    write_register(ADDR_DROP_COUNT, 32'h0);
    read_check(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "DROP_COUNT after a write");
  endtask

  task automatic clear_misaligned();
    write_register(ADDR_STATUS, 32'h2);
    expect_misaligned = 1'b0;
    check_status(6'b00_0011, "FRAME_MISALIGNED after write 1 to clear");
  endtask

  task automatic test_align();
    cycle_limit = 30000;
    load_case("align", "workload");
    setup_case(1'b1);
    // the strobes before run cycle 0 include a frame strobe while RUN is clear
    play_pre_run();
    steps(8);
    check_status(6'b00_0011, "a frame strobe before RUN neither aligns nor flags");
    start_case(case_cycles + 64, case_cycles);
    wait_run_cycle(60);
    check_status(6'b00_0011, "after the aligning frame strobe");
    wait_run_cycle(360);
    check_status(6'b00_0011, "after a frame strobe at slot 1");
    clear_misaligned();
    wait_run_cycle(660);
    check_status(6'b00_0011, "after a frame strobe at slot 3");
    clear_misaligned();
    wait_run_cycle(960);
    check_status(6'b00_0011, "after a frame strobe at slot 2");
    clear_misaligned();
    wait_run_cycle(1260);
    check_status(6'b00_0011, "after a frame strobe at slot 0");
    wait_run_cycle(1560);
    check_status(6'b00_0011, "after a frame strobe at slot 2");
    if (!expect_misaligned)
      report("align case has no misaligned strobe where the bench expects one");
    finish_case();
  endtask

  task automatic test_sharing();
    cycle_limit = 30000;
    load_case("sharing", "sharing");
    setup_case(1'b1);
    ready_mode = READY_RANDOM;
    start_case(case_cycles + 64, case_cycles);
    finish_case();

    // the pole case after a core reset, because the model starts every strip from its reset state
    axi_sync();
    core_reset(SYNC_EDGES + 4);
    wait_core_ready();
    load_case("pole", "pole");
    setup_case(1'b1);
    start_case(case_cycles + 64, case_cycles);
    check_learned(1, 1'b0);
    finish_case();
  endtask

  // AXI REGISTERS

  task automatic check_reset_values(string what);
    read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, {what, ", ID"});
    read_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", CTRL"});
    read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", STATUS"});
    read_check(ADDR_LINES_STORED, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", LINES_STORED"});
    read_check(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", DROP_COUNT"});
    read_check(ADDR_PILEUP_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", PILEUP_COUNT"});
    for (int index = 8; index < 20; index++)
      if (is_rw(12'(4 * index)))
        read_check(12'(4 * index), 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", setting"});
  endtask

  task automatic check_trims(string what);
    for (int index = 0; index < 128; index++)
      if (trim_known[index])
        read_check(ADDR_TRIM + 12'(4 * index), trim_shadow[index], 32'hFFFF_FFFF, OKAY,
                   $sformatf("%s, trim word %0d", what, index));
  endtask

  task automatic write_trim(int index, logic [31:0] data);
    write_register(ADDR_TRIM + 12'(4 * index), data);
    trim_known[index] = 1'b1;
  endtask

  // A write and a read presented at one edge: the write is carried out first if both are taken together.
  task automatic write_read_meet(logic [11:0] address, logic [31:0] data, logic [31:0] mask);
    logic [31:0] old_value;
    longint write_edge;
    logic [31:0] expected;
    read_value(address, old_value);
    axi_sync();
    write_start(address, data, 4'hF, 0, 0);
    read_start(address, 0);
    write_wait("write meeting a read");
    read_wait("read meeting a write");
    write_edge = wr_aw_edge > wr_w_edge ? wr_aw_edge : wr_w_edge;
    expected = rd_ar_edge < write_edge ? old_value : (data & mask);
    if (wr_resp !== OKAY || rd_resp !== OKAY)
      report("write and read in one cycle: response not OKAY");
    else if ((rd_value & mask) !== (expected & mask))
      report($sformatf("read of %03h taken at edge %0d, write at edge %0d: %08h, expected %08h", address,
                       rd_ar_edge, write_edge, rd_value, expected));
    if (rd_ar_edge == write_edge)
      $display("write and read of %03h taken in one cycle", address);
    note_write(address, data, 4'hF);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] learned_value;
    logic [1:0] response;
    logic [11:0] address;
    logic [11:0] unmapped [12];
    cycle_limit = 60000;

    // reset values
    check_reset_values("after reset");

    // read and write every setting
    for (int index = 8; index < 20; index++) begin
      address = 12'(4 * index);
      if (!is_rw(address))
        continue;
      write_register(address, 32'hFFFF_FFFF);
      read_check(address, register_mask(address), 32'hFFFF_FFFF, OKAY, "all ones written");
      data = next_random();
      write_register(address, data);
      read_check(address, data & register_mask(address), 32'hFFFF_FFFF, OKAY, "random value written");
    end
    check_registers("settings after writes to all");
    write_register(ADDR_CTRL, 32'hFFFF_FFFC);
    read_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, "CTRL with RUN and TRIM_LOAD written 0");

    // byte strobes
    write_register(ADDR_GATE_THR, 32'h0000_1FFF);
    write_check(ADDR_GATE_THR, 32'h0000_0000, 4'b0010, OKAY);
    read_check(ADDR_GATE_THR, 32'h0000_00FF, 32'hFFFF_FFFF, OKAY, "byte 1 cleared");
    write_check(ADDR_GATE_THR, 32'h0000_0012, 4'b0001, OKAY);
    read_check(ADDR_GATE_THR, 32'h0000_0012, 32'hFFFF_FFFF, OKAY, "byte 0 written");
    write_check(ADDR_GATE_THR, 32'hFFFF_FFFF, 4'b1100, OKAY);
    read_check(ADDR_GATE_THR, 32'h0000_0012, 32'hFFFF_FFFF, OKAY, "bytes 2 and 3 written");
    write_check(ADDR_GATE_THR, 32'hFFFF_FFFF, 4'b0000, OKAY);
    read_check(ADDR_GATE_THR, 32'h0000_0012, 32'hFFFF_FFFF, OKAY, "no byte strobe");
    write_register(ADDR_COEF0 + 12'h4, 32'h0000_03FF);
    write_check(ADDR_COEF0 + 12'h4, 32'h0000_0100, 4'b0010, OKAY);
    read_check(ADDR_COEF0 + 12'h4, 32'h0000_01FF, 32'hFFFF_FFFF, OKAY, "COEF1 byte 1 written");

    // unmapped and read-only addresses
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h038;
    unmapped[3] = 12'h03C;
    unmapped[4] = 12'h050;
    unmapped[5] = 12'h100;
    unmapped[6] = 12'h3FC;
    unmapped[7] = 12'h600;
    unmapped[8] = 12'h7FC;
    unmapped[9] = 12'h900;
    unmapped[10] = 12'hC00;
    unmapped[11] = 12'hFFC;
    for (int index = 0; index < 128; index++)
      write_trim(index, next_random());
    for (int index = 0; index < 12; index++) begin
      read_check(unmapped[index], 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped address");
      write_check(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    write_check(ADDR_ID, 32'h0, 4'hF, SLVERR);
    write_check(ADDR_LINES_STORED, 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after a write");
    read_check(ADDR_LINES_STORED, 32'h0, 32'hFFFF_FFFF, OKAY, "LINES_STORED after a write");
    check_registers("settings after writes to unmapped addresses");
    check_trims("after writes to unmapped addresses");
    write_check(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_check(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_check(ADDR_PILEUP_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after writes");

    // trim window byte strobes
    for (int index = 0; index < 8; index++) begin
      write_check(ADDR_TRIM + 12'(4 * (17 * index)), next_random(), 4'(index * 5 + 1), OKAY);
      trim_known[17 * index] = 1'b1;
    end
    write_check(ADDR_TRIM + 12'h1FC, 32'hA5A5_5A5A, 4'b0101, OKAY);
    write_check(ADDR_TRIM + 12'h1FC, 32'h0F0F_F0F0, 4'b1010, OKAY);
    write_check(ADDR_TRIM + 12'h000, 32'hFFFF_FFFF, 4'b0000, OKAY);
    check_trims("trim window after byte writes");

    // learned window: read-only; contents are undefined until a frame strobe
    read_value(ADDR_LEARNED + 12'h4, learned_value);
    write_check(ADDR_LEARNED + 12'h4, ~learned_value, 4'hF, SLVERR);
    read_check(ADDR_LEARNED + 12'h4, learned_value, 32'hFFFF_FFFF, OKAY, "learned word after a write");
    write_check(ADDR_LEARNED + 12'hFC, 32'h0, 4'hF, SLVERR);

    // a write and a read that meet
    write_read_meet(ADDR_GATE_THR, 32'h0000_0ABC, 32'h0000_1FFF);
    write_read_meet(ADDR_GATE_THR, 32'h0000_1234, 32'h0000_1FFF);
    write_read_meet(ADDR_TRIM + 12'h154, 32'h1357_9BDF, 32'hFFFF_FFFF);
    trim_shadow[85] = 32'h1357_9BDF;

    // line strobes with no valid samples, one too soon, and a frame strobe
    inject_line = 1'b1;
    step();
    inject_line_after(1);
    inject_line_after(31);
    inject_line_after(32);
    check_status(6'b00_0100, "LINE_TOO_SOON after a strobe 31 cycles after an accepted one");
    write_register(ADDR_STATUS, 32'h4);
    expect_too_soon = 1'b0;
    check_status(6'b00_0100, "LINE_TOO_SOON after write 1 to clear");
    inject_frame = 1'b1;
    step();
    inject_line_after(40);
    inject_line_after(33);
    wait_lines(2000, "lines with no valid samples");
    if (accepted_count != 4 || monitor_next != 4)
      report($sformatf("%0d lines accepted, %0d received, expected 4", accepted_count, monitor_next));

    // the workload with learned read-back after each frame strobe
    load_case("workload", "workload");
    setup_case(1'b1);
    start_case(case_cycles + 64, case_cycles);
    check_learned(0, 1'b0);
    wait_accept();
    inject_line_after(31);
    wait_accept();
    inject_line_after(1);

    // a read of a word that the pass rewrites returns the old or the new word
    learned_pass_start(1);
    read_start(ADDR_LEARNED + 12'hFC, 0);
    read_wait("learned word during a write");
    learned_value = rd_value;
    response = rd_resp;
    learned_pass_finish(1);
    check_learned(1, 1'b1);
    if (response !== OKAY || (learned_value !== learned_read[0][63] && learned_value !== learned_read[1][63]))
      report($sformatf("learned word 63 read while the writer runs: %08h, response %02b; old %08h, new %08h",
                       learned_value, response, learned_read[0][63], learned_read[1][63]));
    check_learned(2, 1'b0);
    if (!expect_too_soon)
      report("bench did not inject its too-soon strobes");
    finish_case();
    write_register(ADDR_STATUS, 32'h4);
    expect_too_soon = 1'b0;
    check_status(6'b00_1111, "after clearing LINE_TOO_SOON");
    write_register(ADDR_PILEUP_COUNT, 32'h0);
    read_check(ADDR_PILEUP_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "PILEUP_COUNT after a write");
  endtask

  // CORE RESET

  // A request taken up to the edge where the internal reset asserts, whose response was first valid after
  // that edge, was cut off: it must be answered with SLVERR (and zero read data).
  function automatic bit cut_off(longint accept_edge, longint response_first);
    return accept_edge <= core_assert_cycle + SYNC_EDGES && response_first > core_assert_cycle + SYNC_EDGES;
  endfunction

  function automatic bit accepted_before_reset(longint accept_edge);
    return accept_edge <= core_assert_cycle + SYNC_EDGES;
  endfunction

  task automatic check_core_registers(string what);
    read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, {what, ", ID"});
    read_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", CTRL"});
    read_check(ADDR_STATUS, 32'h0, 32'h0000_000F, OKAY, {what, ", STATUS"});
    read_check(ADDR_LINES_STORED, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", LINES_STORED"});
    read_check(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", DROP_COUNT"});
    read_check(ADDR_PILEUP_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, {what, ", PILEUP_COUNT"});
    check_registers(what);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    longint start;
    cycle_limit = 60000;
    load_case("workload", "workload");
    setup_case(1'b1);
    for (int index = 0; index < 128; index++) begin
      trim_shadow[index] = case_trim[index];
      trim_known[index] = 1'b1;
    end

    // lines pile up, then the readout runs at full rate
    ready_mode = READY_HOLD_LOW;
    start_case(case_cycles + 64, case_cycles);
    wait_run_cycle(700);
    ready_mode = READY_ALWAYS;

    // a read that waits behind the learned writer is cut off by the reset
    wait_run_cycle(frame_cycle[1] + 2);
    read_start(ADDR_LEARNED + 12'h0F8, 0);
    start = cycle;
    while (!rd_ar_done && cycle - start < 400)
      step();
    steps(2);
    if (!rd_active)
      report("learned read was answered before the core reset could cut it off");
    if (monitor_word == 0)
      $display("note: core reset asserted between lines");
    $display("core reset at cycle %0d, readout at word %0d of line %0d, read taken at edge %0d", cycle,
             monitor_word, monitor_line, rd_ar_edge);
    axi_sync();
    core_reset_assert();
    steps(6);
    axi_sync();
    core_reset_release();

    // an access in the first cycle after release
    write_start(ADDR_COEF0 + 12'h8, 32'h0000_0155, 4'hF, 0, 0);
    write_wait("first write after a core reset");
    if (wr_resp !== OKAY)
      report($sformatf("first write after a core reset: response %02b", wr_resp));
    else
      note_write(ADDR_COEF0 + 12'h8, 32'h0000_0155, 4'hF);
    read_wait("read cut off by a core reset");
    if (cut_off(rd_ar_edge, rd_r_first) && !(rd_resp === SLVERR && rd_value === 32'h0))
      report($sformatf("read taken at edge %0d, core reset at edge %0d, response valid from cycle %0d: response %02b data %08h, expected SLVERR and 0",
                       rd_ar_edge, core_assert_cycle + SYNC_EDGES, rd_r_first, rd_resp, rd_value));
    if (!cut_off(rd_ar_edge, rd_r_first))
      report("bench could not place the core reset inside the read");
    check_core_registers("after a core reset in mid-traffic");
    check_trims("trim SRAM after a core reset");

    // a core reset between the address and the data of a write
    write_register(ADDR_GATE_THR, 32'h0000_0321);
    axi_sync();
    write_start(ADDR_GATE_THR, 32'h0000_0ABC, 4'hF, 0, 14);
    while (!wr_aw_done)
      step();
    core_reset_assert();
    steps(6);
    core_reset_release();
    write_wait("write whose address came before a core reset");
    if (!wr_w_done || wr_w_edge <= core_release_cycle + SYNC_EDGES)
      report("bench did not send the write data after the core reset");
    if (wr_resp !== SLVERR)
      report($sformatf("write with its address taken before a core reset and its data after: response %02b, expected SLVERR",
                       wr_resp));
    read_value(ADDR_GATE_THR, data);
    if (data !== 32'h0 && data !== 32'h0000_0ABC)
      report($sformatf("GATE_THR %08h after a cut-off write", data));
    if (data === 32'h0000_0ABC)
      $display("note: the cut-off write to GATE_THR took effect although answered with SLVERR");
    shadow[ADDR_GATE_THR >> 2] = data;
    write_register(ADDR_COEF0 + 12'h4, 32'h0000_02AA);
    write_register(ADDR_COEF0 + 12'hC, 32'h0000_0177);
    check_core_registers("no write off by one after the cut-off write");

    // lines with no valid samples, then the workload again from a clean state
    inject_frame = 1'b1;
    step();
    inject_line = 1'b1;
    step();
    inject_line_after(40);
    wait_lines(2000, "lines after a core reset");
    setup_case(1'b0);
    start_case(quiet_stop(900), 700);
    finish_case();
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [11:0] address;
    cycle_limit = 40000;
    for (int index = 8; index < 20; index++) begin
      address = 12'(4 * index);
      if (is_rw(address))
        write_register(address, next_random());
    end
    for (int index = 0; index < 128; index += 9)
      write_trim(index, next_random());

    // address and data taken, response not yet given: the write is still carried out
    write_start(ADDR_GATE_THR, 32'h0000_0A5A, 4'hF, 0, 0);
    while (!(wr_aw_done && wr_w_done))
      axi_tick();
    if (!wr_active)
      $display("note: write answered in the cycle after its handshake");
    axi_reset(2);
    note_write(ADDR_GATE_THR, 32'h0000_0A5A, 4'hF);
    axi_tick();
    write_start(ADDR_COEF0, 32'h0000_0111, 4'hF, 0, 0);
    write_wait("first write after an AXI reset");
    if (wr_resp !== OKAY)
      report($sformatf("first write after an AXI reset: response %02b", wr_resp));
    note_write(ADDR_COEF0, 32'h0000_0111, 4'hF);
    check_registers("after an AXI reset with a write owed");

    // address taken, data not sent: nothing is written
    write_start(ADDR_GATE_THR, 32'h0000_0777, 4'hF, 0, 12);
    while (!wr_aw_done)
      axi_tick();
    axi_reset(2);
    axi_tick();
    read_start(ADDR_GATE_THR, 0);
    read_wait("first read after an AXI reset");
    if (rd_resp !== OKAY || rd_value !== shadow[ADDR_GATE_THR >> 2])
      report($sformatf("GATE_THR after an AXI reset cut a write between address and data: %08h response %02b, expected %08h",
                       rd_value, rd_resp, shadow[ADDR_GATE_THR >> 2]));

    // data taken, address not sent
    write_start(ADDR_COEF0 + 12'h4, 32'h0000_0222, 4'hF, 12, 0);
    while (!wr_w_done)
      axi_tick();
    axi_reset(3);
    write_register(ADDR_COEF0 + 12'hC, 32'h0000_0333);
    check_registers("after an AXI reset cut a write between data and address");

    // a read taken and not answered
    read_start(ADDR_TRIM + 12'h24, 0);
    while (!rd_ar_done)
      axi_tick();
    if (rd_active) begin
      axi_reset(2);
    end
    else begin
      $display("note: read answered before the AXI reset");
    end
    read_check(ADDR_TRIM + 12'h24, trim_shadow[9], 32'hFFFF_FFFF, OKAY, "trim word after an AXI reset");

    // an answered read held by RREADY low is cleared by an AXI reset
    rready_low = 1'b1;
    s_axi_rready = 1'b0;
    read_start(ADDR_ID, 0);
    while (!r_hold)
      step();
    axi_tick();
    axi_reset(2);
    rready_low = 1'b0;
    axi_tick();
    read_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after an AXI reset cleared a held read");

    // an answered write held by BREADY low survives a core reset, and an AXI reset during it clears it
    bready_low = 1'b1;
    s_axi_bready = 1'b0;
    write_start(ADDR_COEF0 + 12'h8, 32'h0000_0099, 4'hF, 0, 0);
    while (!b_hold)
      step();
    note_write(ADDR_COEF0 + 12'h8, 32'h0000_0099, 4'hF);
    core_reset_assert();
    steps(12);
    if (!s_axi_bvalid)
      report("BVALID of an answered write was lost in a core reset");
    axi_reset(2);
    steps(6);
    bready_low = 1'b0;
    axi_sync();
    s_axi_bready = 1'b1;
    core_reset_release();
    write_start(ADDR_COEF0, 32'h0000_0044, 4'hF, 0, 0);
    write_wait("first write after both resets");
    if (wr_resp !== OKAY)
      report($sformatf("first write after an AXI reset inside a core reset: response %02b", wr_resp));
    note_write(ADDR_COEF0, 32'h0000_0044, 4'hF);
    check_core_registers("after an AXI reset inside a core reset");
    check_trims("trim SRAM after both resets");
  endtask

  // BOTH RESETS

  // Asserts the chosen resets now (the AXI reset at the next axi_clk edge) and holds each for its minimum length.
  task automatic apply_resets(bit core, bit axi);
    bit core_done;
    bit axi_done;
    int axi_edges;
    longint start;
    start = cycle;
    core_done = !core;
    axi_done = !axi;
    axi_edges = 0;
    if (core)
      core_reset_assert();
    if (axi && at_boundary)
      axi_reset_assert();
    while (!core_done || !axi_done) begin
      step();
      if (request_delay >= 0 && cycle - start >= request_delay && at_boundary) begin
        request_delay = -1;
        if (request_write)
          write_start(request_address, request_data, 4'hF, 0, 0);
        else
          read_start(request_address, 0);
      end
      if (core && !core_done && rst_low_age >= 4) begin
        core_reset_release();
        core_done = 1'b1;
      end
      if (axi && !axi_done && at_boundary) begin
        if (s_axi_aresetn) begin
          axi_reset_assert();
        end
        else begin
          axi_edges++;
          if (axi_edges == 2) begin
            axi_reset_release();
            axi_done = 1'b1;
          end
        end
      end
    end
  endtask

  // Judges a register or trim write that a reset met, from the state of the write when the resets ended.
  task automatic check_write_outcome(bit core, bit axi, logic [11:0] address, logic [31:0] old_value,
                                     logic [31:0] new_value, bit abandoned, bit aw_taken, bit w_taken,
                                     longint aw_edge, longint w_edge, longint b_edge, longint b_first,
                                     logic [1:0] response, string what);
    logic [31:0] data;
    longint reset_edge;
    longint taken_edge;
    bit answered_before;
    bit new_allowed;
    bit old_allowed;
    bit zero_allowed;
    reset_edge = core_assert_cycle + SYNC_EDGES;
    taken_edge = aw_edge > w_edge ? aw_edge : w_edge;
    answered_before = b_edge >= 0 && (!core || b_first <= reset_edge);
    new_allowed = 1'b0;
    old_allowed = 1'b0;
    zero_allowed = 1'b0;
    if (core && !axi) begin
      if (answered_before) begin
        if (response !== OKAY)
          report($sformatf("%s: answered before the reset with %02b", what, response));
        zero_allowed = is_rw(address);
        new_allowed = !is_rw(address);
      end
      else if (accepted_before_reset(aw_edge) || accepted_before_reset(w_edge)) begin
        if (response !== SLVERR)
          report($sformatf("%s: address taken at edge %0d, data at edge %0d, core reset at edge %0d, response valid from cycle %0d, answered %02b, expected SLVERR",
                           what, aw_edge, w_edge, reset_edge, b_first, response));
        zero_allowed = is_rw(address);
        old_allowed = !is_rw(address);
        new_allowed = 1'b1;
      end
      else begin
        if (response !== OKAY)
          report($sformatf("%s: taken at edge %0d after the reset, answered %02b", what, taken_edge, response));
        new_allowed = 1'b1;
      end
    end
    else if (axi && !core) begin
      if (answered_before || (aw_taken && w_taken))
        new_allowed = 1'b1;
      else
        old_allowed = 1'b1;
    end
    else begin
      zero_allowed = is_rw(address);
      old_allowed = !is_rw(address);
      if (answered_before || (aw_taken && w_taken))
        new_allowed = 1'b1;
    end
    read_value(address, data);
    if (!((new_allowed && data === new_value) || (old_allowed && data === old_value)
          || (zero_allowed && data === 32'h0)))
      report($sformatf("%s: %03h reads %08h (old %08h, new %08h; address taken %0b at edge %0d, data taken %0b at edge %0d, answered at edge %0d, allowed old %0b new %0b reset %0b)",
                       what, address, data, old_value, new_value, aw_taken, aw_edge, w_taken, w_edge, b_edge,
                       old_allowed, new_allowed, zero_allowed));
    if (is_rw(address))
      shadow[address >> 2] = data;
    else
      trim_shadow[(address - ADDR_TRIM) >> 2] = data;
  endtask

  task automatic reset_during_write(bit core, bit axi, int offset, logic [11:0] address, string what);
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit abandoned;
    bit aw_taken;
    bit w_taken;
    longint aw_edge;
    longint w_edge;
    longint b_edge;
    longint b_first;
    logic [1:0] response;
    old_value = next_random() & (is_rw(address) ? register_mask(address) : 32'hFFFF_FFFF);
    new_value = next_random() & (is_rw(address) ? register_mask(address) : 32'hFFFF_FFFF);
    write_register(address, old_value);
    if (offset >= 0) begin
      write_start(address, new_value, 4'hF, 0, 0);
      steps(offset);
    end
    else begin
      request_delay = -offset - 1;
      request_write = 1'b1;
      request_address = address;
      request_data = new_value;
    end
    apply_resets(core, axi);
    abandoned = wr_abandoned;
    if (wr_active && !wr_abandoned) begin
      // the write is still owed, so the first access after the release is a read
      read_start(ADDR_ID, 0);
      read_wait({what, ", first read after the reset"});
      if (rd_resp !== OKAY || rd_value !== ID_VALUE)
        report($sformatf("%s: first read after the reset %08h response %02b", what, rd_value, rd_resp));
      write_wait({what, ", write owed through the reset"});
    end
    aw_taken = wr_aw_done;
    w_taken = wr_w_done;
    aw_edge = wr_aw_edge;
    w_edge = wr_w_edge;
    b_edge = abandoned ? -1 : wr_b_edge;
    b_first = wr_b_first;
    response = wr_resp;
    if (abandoned || b_edge < 0 || offset % 2 == 0) begin
      axi_sync();
      write_start(ADDR_COEF0 + 12'hC, 32'(offset + 1), 4'hF, 0, 0);
      write_wait({what, ", write after the reset"});
      if (wr_resp !== OKAY)
        report($sformatf("%s: write after the reset answered %02b", what, wr_resp));
      note_write(ADDR_COEF0 + 12'hC, 32'(offset + 1), 4'hF);
    end
    check_write_outcome(core, axi, address, old_value, new_value, abandoned, aw_taken, w_taken, aw_edge, w_edge,
                        b_edge, b_first, response, what);
    check_registers({what, ", registers"});
  endtask

  task automatic reset_during_read(bit core, bit axi, int offset, logic [11:0] address, logic [31:0] value,
                                   string what);
    if (offset >= 0) begin
      read_start(address, 0);
      steps(offset);
    end
    else begin
      request_delay = -offset - 1;
      request_write = 1'b0;
      request_address = address;
    end
    apply_resets(core, axi);
    if (rd_abandoned) begin
      read_start(ADDR_ID, 0);
      read_wait({what, ", first read after the reset"});
      if (rd_resp !== OKAY || rd_value !== ID_VALUE)
        report($sformatf("%s: first read after the reset %08h response %02b", what, rd_value, rd_resp));
      return;
    end
    if (rd_active) begin
      write_start(ADDR_COEF0 + 12'hC, 32'(offset + 7), 4'hF, 0, 0);
      write_wait({what, ", first write after the reset"});
      if (wr_resp !== OKAY)
        report($sformatf("%s: first write after the reset answered %02b", what, wr_resp));
      note_write(ADDR_COEF0 + 12'hC, 32'(offset + 7), 4'hF);
      read_wait({what, ", read owed through the reset"});
    end
    if (core && cut_off(rd_ar_edge, rd_r_first)) begin
      if (rd_resp !== SLVERR || rd_value !== 32'h0)
        report($sformatf("%s: read taken at edge %0d, core reset at edge %0d, response valid from cycle %0d, answered %02b with %08h, expected SLVERR and 0",
                         what, rd_ar_edge, core_assert_cycle + SYNC_EDGES, rd_r_first, rd_resp, rd_value));
    end
    else if (rd_resp !== OKAY || rd_value !== value) begin
      report($sformatf("%s: read %08h response %02b, expected %08h", what, rd_value, rd_resp, value));
    end
    read_start(ADDR_ID, 0);
    read_wait({what, ", read after the reset"});
    if (rd_resp !== OKAY || rd_value !== ID_VALUE)
      report($sformatf("%s: read after the reset %08h response %02b", what, rd_value, rd_resp));
    check_registers({what, ", registers"});
  endtask

  task automatic random_traffic(int length);
    longint stop;
    logic [11:0] address;
    stop = cycle + length;
    ready_mode = READY_RANDOM;
    while (cycle < stop) begin
      if (!wr_active && random_below(3) == 0) begin
        address = ADDR_BASE_SHIFT + 12'(4 * random_below(12));
        if (!is_rw(address))
          address = ADDR_GATE_THR;
        write_start(address, next_random(), 4'hF, random_below(3), random_below(3));
        shadow_known[address >> 2] = 1'b0;
      end
      if (!rd_active && random_below(3) == 0)
        read_start(ADDR_TRIM + 12'(4 * random_below(128)), random_below(2));
      bready_low = random_below(4) == 0;
      rready_low = random_below(4) == 0;
      if (random_below(40) == 0 && (!have_accept || cycle + 1 - last_accept_edge >= LINE_SPACING))
        inject_line = 1'b1;
      if (random_below(200) == 0)
        inject_frame = 1'b1;
      step();
    end
    bready_low = 1'b0;
    rready_low = 1'b0;
  endtask

  task automatic settle_after_random(string what);
    logic [31:0] data;
    logic [11:0] address;
    ready_mode = READY_ALWAYS;
    axi_sync();
    s_axi_bready = s_axi_aresetn;
    s_axi_rready = s_axi_aresetn;
    write_wait({what, ", open write"});
    read_wait({what, ", open read"});
    wait_lines(3000, what);
    // learn the registers whose last write a reset may have cut
    for (int index = 8; index < 20; index++) begin
      address = 12'(4 * index);
      if (is_rw(address) && !shadow_known[index]) begin
        read_value(address, data);
        shadow[index] = data;
        shadow_known[index] = 1'b1;
      end
    end
    check_registers(what);
    write_register(ADDR_GATE_THR, next_random() & 32'h1FFF);
    read_check(ADDR_GATE_THR, shadow[ADDR_GATE_THR >> 2], 32'hFFFF_FFFF, OKAY, {what, ", working access"});
  endtask

  task automatic test_both_resets();
    string kind_name [3];
    bit core;
    bit axi;
    int kind;
    cycle_limit = 200000;
    kind_name[0] = "core reset";
    kind_name[1] = "AXI reset";
    kind_name[2] = "both resets";
    for (int index = 0; index < 128; index += 5)
      write_trim(index, next_random());

    // every cycle offset of a write and of a read
    for (kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      axi = kind != 0;
      // negative offsets raise the request inside a core reset
      for (int offset = core && !axi ? -5 : 0; offset < 14; offset++) begin
        reset_during_write(core, axi, offset, ADDR_GATE_THR,
                           $sformatf("%s %0d cycles into a register write", kind_name[kind], offset));
        reset_during_write(core, axi, offset, ADDR_TRIM + 12'h50,
                           $sformatf("%s %0d cycles into a trim write", kind_name[kind], offset));
        reset_during_read(core, axi, offset, ADDR_ID, ID_VALUE,
                          $sformatf("%s %0d cycles into a register read", kind_name[kind], offset));
        reset_during_read(core, axi, offset, ADDR_TRIM + 12'h50, trim_shadow[20],
                          $sformatf("%s %0d cycles into a trim read", kind_name[kind], offset));
      end
    end

    // from random traffic
    for (int round = 0; round < 24; round++) begin
      kind = random_below(3);
      random_traffic(20 + random_below(150));
      apply_resets(kind != 1, kind != 0);
      settle_after_random($sformatf("%s after random traffic, round %0d", kind_name[kind], round));
    end
    check_trims("trim SRAM at the end");
  endtask

  // SRAM WRITE UNDER CORE RESET

  task automatic test_sram_reset();
    int target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    cycle_limit = 200000;
    for (int index = 0; index < 128; index++)
      write_trim(index, next_random());
    for (int round = 0; round < 2; round++) begin
      target = round == 0 ? 85 : 77;
      for (int offset = 0; offset < 14; offset++) begin
        old_value = trim_shadow[target];
        new_value = next_random();
        write_start(ADDR_TRIM + 12'(4 * target), new_value, 4'hF, 0, 0);
        steps(offset);
        core_reset(4);
        write_wait("trim write cut by a core reset");
        read_value(ADDR_TRIM + 12'(4 * target), data);
        if (wr_resp === OKAY) begin
          if (data !== new_value)
            report($sformatf("trim word %0d: write answered OKAY around a core reset at offset %0d, reads %08h, expected %08h",
                             target, offset, data, new_value));
        end
        else if (wr_resp === SLVERR) begin
          if (data !== new_value && data !== old_value)
            report($sformatf("trim word %0d after a cut-off write at offset %0d: %08h, neither old %08h nor new %08h",
                             target, offset, data, old_value, new_value));
        end
        else begin
          report($sformatf("trim write at offset %0d: response %02b", offset, wr_resp));
        end
        trim_shadow[target] = data;
        check_trims($sformatf("core reset %0d cycles into a write of trim word %0d", offset, target));
      end
    end
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = ERROR_LIMIT;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h2545_F491);
    if (random_state == 32'h0)
      random_state = 32'h1;
    cycle_limit = 1000000;
    bench_started = 1'b0;
    bench_init();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "drops": test_drops();
      "align": test_align();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "sram_reset": test_sram_reset();
      "sharing": test_sharing();
      default: report($sformatf("unknown test %s", test_name));
    endcase
    steps(20);
    $display("test %s done at cycle %0d", test_name, cycle);
    finish_run();
  end

  // simulation time bound in case the clock stops
  initial begin
    #50ms;
    report("watchdog: simulation time limit");
    finish_run();
  end

endmodule
