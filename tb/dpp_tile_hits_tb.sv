// Trim registers, bin windows and neighbour decisions of the tile, checked on isolated spikes.
`timescale 1ns/1ps

module dpp_tile_hits_tb;

  import dpp_pkg::*;

  localparam int MAX_SAMPLES = 1024;
  localparam int MAX_LINES = 128;
  localparam int STEP = 8;                 // samples per line
  localparam int LEAD = 80;                // edges before run cycle 0, for the trim writes
  localparam int DRAIN = 64;
  localparam int RESET_CYCLES = 3;
  localparam int REPORT_LIMIT = 12;
  localparam int FILTER_DELAY = (WIENER_TAPS - 1) / 2;
  localparam int EXCHANGE_STAGE = 10;      // stage that drives nbr_w_out and nbr_e_out
  localparam int DEAD_SAMPLES = 2;
  localparam int WATCHDOG_CYCLES = 20000;

  // CHECK GROUPS
  localparam int C_SETUP = 0;
  localparam int C_LINE = 1;
  localparam int C_EXCHANGE = 2;
  localparam int C_PILEUP = 3;
  localparam int C_COUNT = 4;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic [23:0] adc_data;
  logic        tag_valid;
  logic [1:0]  tag_slot;
  logic        line_tick;
  logic [3:0]  cfg_base_shift;
  logic [5:0]  cfg_lms_step;
  logic [7:0]  cfg_dead_time;
  logic [5:0]  cfg_holdoff;
  logic [5:0]  cfg_tail_window;
  logic [12:0] cfg_gate_thr;
  logic [39:0] cfg_coef;
  logic        trim_wr;
  logic [4:0]  trim_addr;
  logic [27:0] trim_data;
  logic [2:0]  lrn_sel;
  logic [33:0] lrn_data;
  logic [2:0]  line_sel;
  logic [63:0] line_data;
  logic        line_done;
  logic [1:0]  pileup;
  logic [14:0] nbr_w_in;
  logic [14:0] nbr_e_in;
  logic [14:0] nbr_w_out;
  logic [14:0] nbr_e_out;
  logic [33:0] ft_down_in;
  logic [33:0] ft_down_out;
  logic        ft_up_in;
  logic        ft_up_out;

  dpp_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .adc_data        (adc_data),
    .tag_valid       (tag_valid),
    .tag_slot        (tag_slot),
    .line_tick       (line_tick),
    .cfg_base_shift  (cfg_base_shift),
    .cfg_lms_step    (cfg_lms_step),
    .cfg_dead_time   (cfg_dead_time),
    .cfg_holdoff     (cfg_holdoff),
    .cfg_tail_window (cfg_tail_window),
    .cfg_gate_thr    (cfg_gate_thr),
    .cfg_coef        (cfg_coef),
    .trim_wr         (trim_wr),
    .trim_addr       (trim_addr),
    .trim_data       (trim_data),
    .lrn_sel         (lrn_sel),
    .lrn_data        (lrn_data),
    .line_sel        (line_sel),
    .line_data       (line_data),
    .line_done       (line_done),
    .pileup          (pileup),
    .nbr_w_in        (nbr_w_in),
    .nbr_e_in        (nbr_e_in),
    .nbr_w_out       (nbr_w_out),
    .nbr_e_out       (nbr_e_out),
    .ft_down_in      (ft_down_in),
    .ft_down_out     (ft_down_out),
    .ft_up_in        (ft_up_in),
    .ft_up_out       (ft_up_out)
  );

  // CLOCK
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RESULTS
  int checked [C_COUNT];
  int failed [C_COUNT];
  string test_name;
  string phase_name;
  bit finished;

  function automatic string group_name(int group);
    case (group)
      C_SETUP:    return "setup";
      C_LINE:     return "line words";
      C_EXCHANGE: return "neighbour exchange";
      default:    return "pile-up pulses";
    endcase
  endfunction

  task automatic pass(int group);
    checked[group]++;
  endtask

  task automatic fail(int group, string message);
    checked[group]++;
    failed[group]++;
    if (failed[group] <= REPORT_LIMIT)
      $display("MISMATCH %s: %s: %s", group_name(group), phase_name, message);
    if (failed[group] == REPORT_LIMIT)
      $display("MISMATCH %s: further messages of this check are not printed", group_name(group));
  endtask

  task automatic finish_bench();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = 0;
    $display("SUMMARY %s", test_name);
    for (int group = 0; group < C_COUNT; group++) begin
      if (checked[group] > 0)
        $display("  %s: %0d compared, %0d failed", group_name(group), checked[group], failed[group]);
      total += failed[group];
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("hits bench: %0d comparisons failed in run %s", total, test_name);
    end
    $finish;
  endtask

  // STIMULUS
  // Strips -1 and 8 belong to the partner tiles and exist only as the candidates that they send.
  int          spike [8][MAX_SAMPLES];
  bit          outside_flag [2][MAX_SAMPLES];
  int          outside_amplitude [2][MAX_SAMPLES];
  int          n_samples;
  int          line_start [MAX_LINES];   // sample that each line strobe starts
  int          n_lines;
  logic [27:0] trim_word [32];           // what the tile must hold
  logic [4:0]  write_address [$];
  logic [27:0] write_data [$];

  task automatic clear_stimulus();
    for (int sample = 0; sample < MAX_SAMPLES; sample++) begin
      for (int strip = 0; strip < 8; strip++)
        spike[strip][sample] = 0;
      for (int side = 0; side < 2; side++) begin
        outside_flag[side][sample] = 1'b0;
        outside_amplitude[side][sample] = 0;
      end
    end
    n_samples = 0;
    n_lines = 0;
  endtask

  task automatic queue_trim(int address, logic [27:0] data);
    write_address.push_back(5'(address));
    write_data.push_back(data);
    trim_word[address] = data;
  endtask

  // TRIM TABLES
  // Windows of every pair differ, and their ends fall on every residue modulo 4.
  function automatic logic [27:0] table_word(int table_id, int address);
    int strip;
    int bin;
    int low;
    int high;
    strip = address / 4;
    bin = address % 4;
    case (table_id)
      1: begin
        low = 40 + 480 * bin + 9 * strip + bin;
        high = low + 200 + 3 * strip + bin;
      end
      2: begin
        low = 60 + 470 * bin + 7 * strip + 2 * bin;
        high = low + 150 + 5 * strip + 2 * bin;
      end
      default: begin
        // bin 0 takes every hit, bins 1 to 3 tell its amplitude
        case (bin)
          0: begin low = 1; high = 2047; end
          1: begin low = 1; high = 681; end
          2: begin low = 682; high = 1364; end
          default: begin low = 1365; high = 2047; end
        endcase
      end
    endcase
    return {14'(high), 14'(low)};
  endfunction

  // REFERENCE
  function automatic int slot_of(int strip);
    return (strip + 4) % 4;
  endfunction

  function automatic int low_of(int strip, int bin);
    return int'($signed(trim_word[4 * strip + bin][13:0]));
  endfunction

  function automatic int high_of(int strip, int bin);
    return int'($signed(trim_word[4 * strip + bin][27:14]));
  endfunction

  // B and p stay 0 and the filter has only a unit centre tap, so w[n] = x[n - M].
  function automatic int filtered(int strip, int sample);
    int index;
    index = sample - FILTER_DELAY;
    if (index < 0 || index >= n_samples)
      return 0;
    return spike[strip][index];
  endfunction

  function automatic bit candidate(int strip, int sample, output int amplitude);
    amplitude = 0;
    if (sample < 0 || sample >= n_samples)
      return 1'b0;
    if (strip < 0 || strip > 7) begin
      amplitude = outside_amplitude[strip < 0 ? 0 : 1][sample];
      return outside_flag[strip < 0 ? 0 : 1][sample];
    end
    amplitude = filtered(strip, sample - 1);
    return amplitude > filtered(strip, sample - 2) && amplitude >= filtered(strip, sample)
           && amplitude >= low_of(strip, 0);
  endfunction

  function automatic bit kept(int strip, int sample, int amplitude);
    for (int side = 0; side < 2; side++) begin
      int neighbour;
      neighbour = (side == 0) ? strip - 1 : strip + 1;
      for (int other = sample - 1; other <= sample + 1; other++) begin
        int other_amplitude;
        int distance;
        if (!candidate(neighbour, other, other_amplitude))
          continue;
        distance = 4 * other + slot_of(neighbour) - 4 * sample - slot_of(strip);
        if (side == 0 && distance != -1 && distance != 3)
          continue;
        if (side == 1 && distance != 1 && distance != -3)
          continue;
        if (amplitude < other_amplitude || (amplitude == other_amplitude && neighbour < strip))
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  logic [63:0] expected_line [MAX_LINES][8];
  int          expected_pileup [2];

  function automatic logic [63:0] counted(logic [63:0] word, int field);
    if (field == 0)
      word[15:0] = word[15:0] + 16'd1;
    else
      word[16 + 12 * (field - 1) +: 12] = word[16 + 12 * (field - 1) +: 12] + 12'd1;
    return word;
  endfunction

  task automatic expect_phase();
    int candidates;
    int hits;
    candidates = 0;
    hits = 0;
    expected_pileup[0] = 0;
    expected_pileup[1] = 0;
    for (int strip = 0; strip < 8; strip++) begin
      int dead;
      int line;
      logic [63:0] word;
      dead = 0;
      line = 0;
      word = '0;
      for (int sample = 0; sample < n_samples; sample++) begin
        int amplitude;
        bit hit;
        while (line < n_lines && line_start[line] == sample) begin
          expected_line[line][strip] = word;
          word = '0;
          line++;
        end
        hit = 1'b0;
        if (candidate(strip, sample, amplitude)) begin
          candidates++;
          hit = kept(strip, sample, amplitude);
        end
        if (hit)
          hits++;
        if (dead == 0)
          word = counted(word, 0);
        if (hit && dead == 0) begin
          for (int bin = 0; bin < 4; bin++)
            if (amplitude >= low_of(strip, bin) && amplitude <= high_of(strip, bin))
              word = counted(word, bin + 1);
          dead = DEAD_SAMPLES;
        end else if (hit) begin
          expected_pileup[strip / 4]++;
          dead = DEAD_SAMPLES;
        end else if (dead > 0) begin
          dead--;
        end
      end
      if (line != n_lines)
        fail(C_SETUP, $sformatf("line strobe %0d lies outside the %0d samples of the phase", line, n_samples));
    end
    $display("%s: %0d samples, %0d lines, %0d candidates, %0d kept", phase_name, n_samples, n_lines, candidates, hits);
  endtask

  // Word on an exchange pin after an edge. The candidate of sample n leaves at stage 10, so the word of
  // strip s shows after the edge of run cycle 4n + slot + 10.
  function automatic logic [14:0] exchange_word(int strip, int after_edge);
    int position;
    int amplitude;
    position = after_edge - EXCHANGE_STAGE - slot_of(strip);
    if (position < 0 || position % 4 != 0)
      return '0;
    if (!candidate(strip, position / 4, amplitude))
      return '0;
    return {1'b1, 14'(amplitude)};
  endfunction

  // EDGES
  int edge_index;      // run cycle of the word that the coming edge captures
  int lines_done;
  bit reading;
  int read_line;
  int read_strip;
  bit read_pending;
  int pileup_seen [2];

  function automatic string line_text(logic [63:0] word);
    return $sformatf("bins %0d/%0d/%0d/%0d live %0d", word[27:16], word[39:28], word[51:40], word[63:52],
                     word[15:0]);
  endfunction

  task automatic observe(int after_edge);
    logic [14:0] expected;

    // exchange pins
    expected = exchange_word(0, after_edge);
    if (nbr_w_out !== expected)
      fail(C_EXCHANGE, $sformatf("nbr_w_out after run cycle %0d: expected %h, got %h", after_edge, expected, nbr_w_out));
    else
      pass(C_EXCHANGE);
    expected = exchange_word(7, after_edge);
    if (nbr_e_out !== expected)
      fail(C_EXCHANGE, $sformatf("nbr_e_out after run cycle %0d: expected %h, got %h", after_edge, expected, nbr_e_out));
    else
      pass(C_EXCHANGE);

    // pile-up
    for (int lane = 0; lane < 2; lane++)
      if (pileup[lane] === 1'b1)
        pileup_seen[lane]++;
      else if (pileup[lane] !== 1'b0)
        fail(C_PILEUP, $sformatf("pileup[%0d] is %b after run cycle %0d", lane, pileup[lane], after_edge));

    // line words
    if (read_pending) begin
      logic [63:0] word;
      word = expected_line[read_line][read_strip - 1];
      if (line_data !== word)
        fail(C_LINE, $sformatf("line %0d strip %0d: expected %s, got %s", read_line, read_strip - 1, line_text(word),
                               line_text(line_data)));
      else
        pass(C_LINE);
      read_pending = 1'b0;
    end
    if (line_done === 1'b1) begin
      if (reading || lines_done >= n_lines)
        fail(C_LINE, $sformatf("line_done after run cycle %0d, with %0d of %0d lines done", after_edge, lines_done,
                               n_lines));
      else begin
        reading = 1'b1;
        read_line = lines_done;
        read_strip = 0;
      end
      lines_done++;
    end else if (line_done !== 1'b0)
      fail(C_LINE, $sformatf("line_done is %b after run cycle %0d", line_done, after_edge));
  endtask

  function automatic logic [11:0] code_of(int value);
    return 12'(value) ^ 12'h800;
  endfunction

  task automatic drive(int capture_edge);
    int tag_edge;

    // samples, with random invalid words around the run
    for (int lane = 0; lane < 2; lane++)
      if (capture_edge >= 0 && capture_edge < 4 * n_samples)
        adc_data[12 * lane +: 12] = code_of(spike[4 * lane + capture_edge % 4][capture_edge / 4]);
      else
        adc_data[12 * lane +: 12] = 12'($urandom);

    // the top's tag registers load at the edge after the word's capture, so the tile takes them one edge later
    tag_edge = capture_edge - 2;
    tag_valid = (tag_edge >= 0 && tag_edge < 4 * n_samples);
    tag_slot = tag_valid ? 2'(tag_edge) : 2'($urandom);
    line_tick = 1'b0;
    for (int line = 0; line < n_lines; line++)
      if (tag_edge == 4 * line_start[line])
        line_tick = 1'b1;

    // trims
    trim_wr = 1'b0;
    trim_addr = 5'($urandom);
    trim_data = 28'($urandom);
    if (write_address.size() > 0) begin
      trim_wr = 1'b1;
      trim_addr = write_address.pop_front();
      trim_data = write_data.pop_front();
    end

    // partner tiles, as their own exchange registers drive the pins
    nbr_w_in = exchange_word(-1, capture_edge - 1);
    nbr_e_in = exchange_word(8, capture_edge - 1);

    // line port
    line_sel = 3'($urandom);
    if (reading) begin
      line_sel = 3'(read_strip);
      read_pending = 1'b1;
      read_strip++;
      if (read_strip == 8)
        reading = 1'b0;
    end
    lrn_sel = 3'($urandom);
    ft_down_in = {2'($urandom), $urandom};
    ft_up_in = 1'($urandom);
  endtask

  task automatic run_phase(string name);
    phase_name = name;
    expect_phase();
    lines_done = 0;
    reading = 1'b0;
    read_pending = 1'b0;
    pileup_seen[0] = 0;
    pileup_seen[1] = 0;
    for (edge_index = -LEAD; edge_index < 4 * n_samples + DRAIN; edge_index++) begin
      @(negedge clk);
      observe(edge_index - 1);
      if (edge_index == -8 && write_address.size() > 0)
        fail(C_SETUP, $sformatf("%0d trim writes left at the start of the run", write_address.size()));
      drive(edge_index);
    end
    if (lines_done != n_lines || reading)
      fail(C_LINE, $sformatf("%0d of %0d lines done and read", lines_done - int'(reading), n_lines));
    for (int lane = 0; lane < 2; lane++)
      if (pileup_seen[lane] != expected_pileup[lane])
        fail(C_PILEUP, $sformatf("lane %0d gave %0d pile-up pulses, expected %0d", lane, pileup_seen[lane],
                                 expected_pileup[lane]));
      else
        pass(C_PILEUP);
  endtask

  // The reset is as long as the core reset that the top's synchronizer makes from a minimum pulse.
  task automatic core_reset();
    for (int cycle = 0; cycle < RESET_CYCLES + 2; cycle++) begin
      @(negedge clk);
      rst_n = (cycle >= RESET_CYCLES);
      tag_valid = 1'b0;
      line_tick = 1'b0;
      trim_wr = 1'b0;
      adc_data = 24'($urandom);
      nbr_w_in = '0;
      nbr_e_in = '0;
    end
    for (int address = 0; address < 32; address++)
      trim_word[address] = '0;
  endtask

  // PHASES
  // One spike per strip and line, at each end of each window and one step outside it. Neighbouring
  // strips spike two samples apart, so no two candidates meet.
  task automatic boundary_stimulus(int table_id);
    clear_stimulus();
    n_lines = 17;
    for (int line = 0; line < n_lines; line++)
      line_start[line] = STEP * line;
    n_samples = 16 * STEP + 4;
    for (int step = 0; step < 16; step++)
      for (int strip = 0; strip < 8; strip++) begin
        logic [27:0] word;
        int amplitude;
        word = table_word(table_id, 4 * strip + step / 4);
        case (step % 4)
          0: amplitude = int'($signed(word[13:0])) - 1;
          1: amplitude = int'($signed(word[13:0]));
          2: amplitude = int'($signed(word[27:14]));
          default: amplitude = int'($signed(word[27:14])) + 1;
        endcase
        spike[strip][STEP * step + 1 + 2 * (strip % 2)] = amplitude;
      end
  endtask

  task automatic place_candidate(int strip, int sample, int amplitude);
    if (strip < 0 || strip > 7) begin
      outside_flag[strip < 0 ? 0 : 1][sample] = 1'b1;
      outside_amplitude[strip < 0 ? 0 : 1][sample] = amplitude;
    end else
      spike[strip][sample - FILTER_DELAY - 1] = amplitude;
  endtask

  // Every pair of neighbours, the partner tiles' edge strips included, meets at tau + 1 and tau - 3 with
  // equal amplitudes and amplitudes one apart. The amplitudes 682 and 1365 hold alternate bits.
  task automatic tie_stimulus();
    int amplitudes [6][2];
    int line;
    amplitudes = '{'{682, 682}, '{1365, 1365}, '{681, 682}, '{682, 681}, '{1364, 1365}, '{1365, 1364}};
    clear_stimulus();
    line = 0;
    line_start[0] = 0;
    for (int lower = -1; lower < 8; lower++)
      for (int phase = 0; phase < 2; phase++)
        for (int pattern = 0; pattern < 6; pattern++) begin
          int lower_sample;
          int upper_sample;
          lower_sample = STEP * line + 3 + FILTER_DELAY;
          if (slot_of(lower) == 3)
            upper_sample = lower_sample + ((phase == 0) ? 1 : 0);
          else
            upper_sample = lower_sample - ((phase == 0) ? 0 : 1);
          place_candidate(lower, lower_sample, amplitudes[pattern][0]);
          place_candidate(lower + 1, upper_sample, amplitudes[pattern][1]);
          line++;
          line_start[line] = STEP * line;
        end
    n_lines = line + 1;
    n_samples = STEP * line + 4;
  endtask

  task automatic apply_settings();
    cfg_base_shift = 4'd0;
    cfg_lms_step = 6'd0;
    cfg_dead_time = 8'(DEAD_SAMPLES);
    cfg_holdoff = 6'd16;       // closes the baseline gate before a spike reaches the average
    cfg_tail_window = 6'd0;
    cfg_gate_thr = 13'd0;
    cfg_coef = 40'd256;
  endtask

  // MAIN
  // The reset falls just after time 0, so that flops on gated clocks see a reset event.
  initial begin
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    adc_data = '0;
    tag_valid = 1'b0;
    tag_slot = '0;
    line_tick = 1'b0;
    trim_wr = 1'b0;
    trim_addr = '0;
    trim_data = '0;
    lrn_sel = '0;
    line_sel = '0;
    nbr_w_in = '0;
    nbr_e_in = '0;
    ft_down_in = '0;
    ft_up_in = 1'b0;
    apply_settings();
    for (int group = 0; group < C_COUNT; group++) begin
      checked[group] = 0;
      failed[group] = 0;
    end
    finished = 1'b0;
    phase_name = "start";
    clear_stimulus();
    for (int address = 0; address < 32; address++)
      trim_word[address] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "windows";
    void'($urandom(1));
    $display("hits bench: test %s, clock period %0.3f ns", test_name, period_ns);
    fork
      begin : watchdog
        #(WATCHDOG_CYCLES * period_ns);
        fail(C_SETUP, "watchdog: the run did not finish");
        finish_bench();
      end
    join_none
    core_reset();

    case (test_name)
      // Two loads in opposite orders, so that a write that also reaches another pair is seen.
      "windows": begin
        for (int address = 0; address < 32; address++)
          queue_trim(address, 28'($urandom));
        for (int address = 0; address < 32; address++)
          queue_trim(address, table_word(1, address));
        boundary_stimulus(1);
        run_phase("first table, ascending");
        core_reset();
        for (int address = 31; address >= 0; address--)
          queue_trim(address, table_word(2, address));
        boundary_stimulus(2);
        run_phase("second table, descending");
      end

      // After a core reset every trim reads 0, so no spike lies in a window.
      "trim_reset": begin
        for (int address = 0; address < 32; address++)
          queue_trim(address, table_word(1, address));
        boundary_stimulus(1);
        run_phase("loaded");
        core_reset();
        boundary_stimulus(1);
        run_phase("after a core reset");
      end

      "ties": begin
        for (int address = 0; address < 32; address++)
          queue_trim(address, table_word(0, address));
        tie_stimulus();
        run_phase("ties");
      end

      // NEGATIVE INPUTS
      // Not listed in the sign-off configurations: tests/hits_bench/run.sh runs them to see the
      // bench's own checks fail. Each must end in BENCH FAIL with its check's message.
      // Waits for a line that is never strobed, so only the watchdog ends the run.
      "stall":
        @(posedge line_done);

      // Three tables of trim writes, more than the lead of the run can take.
      "trim_overrun": begin
        for (int table_id = 0; table_id < 3; table_id++)
          for (int address = 0; address < 32; address++)
            queue_trim(address, table_word(table_id, address));
        boundary_stimulus(1);
        run_phase("overrun");
      end

      default:
        fail(C_SETUP, $sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
