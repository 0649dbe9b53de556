`timescale 1ns/1ps

module dpp_tile_tb;

  import dpp_pkg::*;

  localparam int VECTOR_WORDS = 65536;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_MARKS = 128;
  localparam int LATENCY_MAX = 64;         // run cycles, any output against its sample
  localparam int RESET_CYCLES = 6;
  localparam int TRIM_START = RESET_CYCLES + 4;
  localparam int RUN_START = 128;          // bench cycle whose edge captures run cycle 0
  localparam int DRAIN_CYCLES = 160;
  localparam int FEEDTHROUGH_CYCLES = 400;
  localparam int REPORT_LIMIT = 12;        // messages printed per check

  // HEADER LAYOUT (written by tests/gen_tile_cases.py)
  localparam int H_MAGIC = 0;
  localparam int H_SAMPLES = 1;
  localparam int H_CYCLES = 2;
  localparam int H_TAPS = 3;
  localparam int H_DELAY = 4;
  localparam int H_LAG_BASELINE = 5;
  localparam int H_LAG_POLE = 6;
  localparam int H_BASE_SHIFT = 7;
  localparam int H_LMS_STEP = 8;
  localparam int H_DEAD_TIME = 9;
  localparam int H_HOLDOFF = 10;
  localparam int H_TAIL_WINDOW = 11;
  localparam int H_GATE_THR = 12;
  localparam int H_COEF = 13;
  localparam int H_TRIM_ADDR = 14;
  localparam int H_ADC_ADDR = 15;
  localparam int H_MARKS = 16;
  localparam int H_MARK_ADDR = 17;
  localparam int H_LINE_ADDR = 18;
  localparam int H_LEARN_STEP = 19;
  localparam int H_LEARN_ADDR = 20;
  localparam int H_LEARN_LEN = 21;
  localparam int H_FINAL_ADDR = 22;
  localparam int H_FIRST_B_STRIP = 23;
  localparam int H_FIRST_B_SAMPLE = 24;
  localparam int H_FIRST_B_VALUE = 25;
  localparam int H_FIRST_P_STRIP = 26;
  localparam int H_FIRST_P_SAMPLE = 27;
  localparam int H_FIRST_P_VALUE = 28;
  localparam int H_PILEUP_TOTAL = 29;
  localparam int H_PILEUP0_COUNT = 30;
  localparam int H_PILEUP0_ADDR = 31;
  localparam int H_PILEUP1_COUNT = 32;
  localparam int H_PILEUP1_ADDR = 33;
  localparam int H_CAND_W_COUNT = 34;
  localparam int H_CAND_W_ADDR = 35;
  localparam int H_CAND_E_COUNT = 36;
  localparam int H_CAND_E_ADDR = 37;
  localparam int H_INJECT_W_COUNT = 38;
  localparam int H_INJECT_W_ADDR = 39;
  localparam int H_INJECT_E_COUNT = 40;
  localparam int H_INJECT_E_ADDR = 41;
  localparam int H_CONVERGE = 42;
  localparam int H_POLE_TARGET = 43;
  localparam int H_POLE_TOLERANCE = 44;
  localparam int H_BASE_TOLERANCE = 45;
  localparam int H_PEDESTAL_ADDR = 46;
  localparam int H_BASE_FROM = 47;
  localparam int H_GAP_SEED = 48;
  localparam longint MAGIC = 64'h54494C4501;
  localparam int NONE = 'hFF;

  // CHECK GROUPS
  localparam int C_SETUP = 0;
  localparam int C_LINE = 1;
  localparam int C_LEARN = 2;
  localparam int C_PILEUP = 3;
  localparam int C_EXCHANGE = 4;
  localparam int C_FEEDTHROUGH = 5;
  localparam int C_IDLE = 6;
  localparam int C_CONVERGE = 7;
  localparam int C_FINAL = 8;
  localparam int C_COUNT = 9;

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

  function automatic string group_name(int group);
    case (group)
      C_SETUP:       return "setup";
      C_LINE:        return "line words";
      C_LEARN:       return "learned B and p";
      C_PILEUP:      return "pile-up pulses";
      C_EXCHANGE:    return "neighbour exchange";
      C_FEEDTHROUGH: return "feedthrough";
      C_IDLE:        return "idle outputs";
      C_FINAL:       return "final B and p";
      default:       return "convergence";
    endcase
  endfunction

  task automatic pass(int group);
    checked[group]++;
  endtask

  task automatic fail(int group, string message);
    checked[group]++;
    failed[group]++;
    if (failed[group] <= REPORT_LIMIT)
      $display("MISMATCH %s: %s", group_name(group), message);
    if (failed[group] == REPORT_LIMIT)
      $display("MISMATCH %s: further messages of this check are not printed", group_name(group));
  endtask

  bit finished;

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
      $error("tile bench: %0d comparisons failed in run %s", total, test_name);
    end
    $finish;
  endtask

  // VECTORS
  logic [63:0] vector [VECTOR_WORDS];

  function automatic logic [63:0] header(int index);
    return vector[index];
  endfunction

  function automatic logic [63:0] word_at(int section, int index);
    return vector[int'(header(section)) + index];
  endfunction

  int n_samples;
  int n_cycles;
  int n_marks;
  int end_cycle;
  longint marks [MAX_MARKS];

  // per-sample candidate and injection tables of the edge strips
  bit          candidate_flag [2][MAX_SAMPLES];
  logic [13:0] candidate_amp [2][MAX_SAMPLES];
  bit          inject_flag [2][MAX_SAMPLES];
  logic [13:0] inject_amp [2][MAX_SAMPLES];
  int          first_candidate [2];
  int          first_inject [2];

  // STIMULUS STATE
  int unsigned seed;

  function automatic int floor_div4(int value);
    return (value >= 0) ? value / 4 : -((3 - value) / 4);
  endfunction

  function automatic int mod4(int value);
    return value - 4 * floor_div4(value);
  endfunction

  // LINE READING
  int  pending_marks [$];
  int  tick_cycle [MAX_MARKS];
  int  done_latency;
  bit  done_latency_known;
  bit  line_done_previous;
  int  lines_done;
  bit  reading;
  int  read_line;
  int  read_step;
  bit  line_check_pending;
  int  line_check_line;
  int  line_check_strip;

  function automatic string line_text(logic [63:0] word);
    return $sformatf("bins %0d/%0d/%0d/%0d live %0d", word[27:16], word[39:28], word[51:40], word[63:52],
                     word[15:0]);
  endfunction

  // LEARNED READ-BACK
  // The specification leaves the read-back latency of B and p free, so the bench measures each one at the first change
  // of its strip (polled every cycle) and then holds it: any later read must match the model's value after the
  // sample n = floor((r - latency - k) / 4), where r is the run cycle of the read and k the strip's slot.
  bit          field_known [2];
  bit          field_constant [2];
  bit          field_lost [2];
  int          field_latency [2];
  int          field_strip [2];
  int          field_sample [2];
  logic [19:0] field_value [2];
  logic [2:0]  lrn_sel_previous;
  bit          lrn_sel_previous_valid;
  int          learn_step;
  int          learn_length;
  logic [13:0] last_pole [8];
  int          last_pole_cycle [8];
  bit          last_pole_valid [8];
  int          pole_reached [8];
  int          base_worst [8];
  bit          final_phase;

  function automatic logic [19:0] field_of(logic [33:0] word, int field);
    return (field == 0) ? word[19:0] : {6'd0, word[33:20]};
  endfunction

  function automatic string field_name(int field);
    return (field == 0) ? "B" : "p";
  endfunction

  // PILE-UP
  int pileup_index [2];
  int pileup_seen [2];
  int pileup_latency;
  bit pileup_known;

  // NEIGHBOUR EXCHANGE (0: nbr_w_out of strip 0, 1: nbr_e_out of strip 7)
  bit exchange_known [2];
  bit exchange_lost [2];
  int exchange_latency [2];
  int exchange_width [2];
  int exchange_run [2];
  bit exchange_width_known [2];
  bit inject_warned [2];

  // SETUP
  task automatic apply_settings();
    cfg_base_shift = header(H_BASE_SHIFT);
    cfg_lms_step = header(H_LMS_STEP);
    cfg_dead_time = header(H_DEAD_TIME);
    cfg_holdoff = header(H_HOLDOFF);
    cfg_tail_window = header(H_TAIL_WINDOW);
    cfg_gate_thr = header(H_GATE_THR);
    cfg_coef = header(H_COEF);
  endtask

  task automatic load_case(string name);
    string path;
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    path = $sformatf("%s/tile_%s.hex", folder, name);
    for (int index = 0; index < VECTOR_WORDS; index++)
      vector[index] = '0;
    $readmemh(path, vector);
    if (header(H_MAGIC) != MAGIC) begin
      fail(C_SETUP, $sformatf("%s is missing or not a tile vector file", path));
      finish_bench();
      return;
    end
    if (header(H_TAPS) != WIENER_TAPS || header(H_DELAY) != BASELINE_DELAY
        || header(H_LAG_BASELINE) != GATE_LAG_BASELINE || header(H_LAG_POLE) != GATE_LAG_POLE) begin
      fail(C_SETUP, $sformatf("%s was generated for taps %0d delay %0d lags %0d/%0d, the package has %0d %0d %0d/%0d",
                              path, header(H_TAPS), header(H_DELAY), header(H_LAG_BASELINE), header(H_LAG_POLE),
                              WIENER_TAPS, BASELINE_DELAY, GATE_LAG_BASELINE, GATE_LAG_POLE));
      finish_bench();
      return;
    end
    n_samples = header(H_SAMPLES);
    n_cycles = header(H_CYCLES);
    n_marks = header(H_MARKS);
    if (n_samples > MAX_SAMPLES || n_marks > MAX_MARKS || n_cycles != 4 * n_samples) begin
      fail(C_SETUP, $sformatf("%s: %0d samples and %0d strobes exceed the bench's tables", path, n_samples, n_marks));
      finish_bench();
      return;
    end
    pass(C_SETUP);
    $display("vectors %s: %0d samples per strip, %0d line strobes", path, n_samples, n_marks);

    // Each case can draw its own invalid words ahead of the run.
    if (header(H_GAP_SEED) != 0)
      void'($urandom(seed + int'(header(H_GAP_SEED))));

    end_cycle = RUN_START + n_cycles + DRAIN_CYCLES;
    for (int index = 0; index < n_marks; index++) begin
      marks[index] = longint'(word_at(H_MARK_ADDR, index));
      if (RUN_START + marks[index] < TRIM_START + 72) begin
        fail(C_SETUP, $sformatf("line strobe at run cycle %0d is too early for the bench", marks[index]));
        finish_bench();
        return;
      end
      if (RUN_START + int'(marks[index]) + DRAIN_CYCLES > end_cycle)
        end_cycle = RUN_START + int'(marks[index]) + DRAIN_CYCLES;
    end

    for (int side = 0; side < 2; side++) begin
      int count;
      int inject_count;
      for (int sample = 0; sample < MAX_SAMPLES; sample++) begin
        candidate_flag[side][sample] = 1'b0;
        candidate_amp[side][sample] = '0;
        inject_flag[side][sample] = 1'b0;
        inject_amp[side][sample] = '0;
      end
      count = header(side == 0 ? H_CAND_W_COUNT : H_CAND_E_COUNT);
      first_candidate[side] = -1;
      for (int index = 0; index < count; index++) begin
        logic [63:0] entry;
        entry = word_at(side == 0 ? H_CAND_W_ADDR : H_CAND_E_ADDR, index);
        candidate_flag[side][entry[31:0]] = 1'b1;
        candidate_amp[side][entry[31:0]] = entry[45:32];
        if (first_candidate[side] < 0)
          first_candidate[side] = entry[31:0];
      end
      inject_count = header(side == 0 ? H_INJECT_W_COUNT : H_INJECT_E_COUNT);
      first_inject[side] = -1;
      for (int index = 0; index < inject_count; index++) begin
        logic [63:0] entry;
        entry = word_at(side == 0 ? H_INJECT_W_ADDR : H_INJECT_E_ADDR, index);
        inject_flag[side][entry[31:0]] = 1'b1;
        inject_amp[side][entry[31:0]] = entry[45:32];
        if (first_inject[side] < 0 || entry[31:0] < first_inject[side])
          first_inject[side] = entry[31:0];
      end
    end

    field_strip[0] = header(H_FIRST_B_STRIP);
    field_sample[0] = header(H_FIRST_B_SAMPLE);
    field_value[0] = header(H_FIRST_B_VALUE);
    field_strip[1] = header(H_FIRST_P_STRIP);
    field_sample[1] = header(H_FIRST_P_SAMPLE);
    field_value[1] = header(H_FIRST_P_VALUE);
    for (int field = 0; field < 2; field++) begin
      field_constant[field] = (field_strip[field] == NONE);
      field_known[field] = 1'b0;
      field_lost[field] = 1'b0;
    end
    learn_step = header(H_LEARN_STEP);
    learn_length = header(H_LEARN_LEN);
  endtask

  // EXPECTED LEARNED VALUE
  // Returns 0 when the read cannot be checked (sample not stored), 1 with the value otherwise.
  function automatic bit expected_field(int field, int strip, int run_cycle, output logic [19:0] value);
    int sample;
    logic [33:0] word;
    if (field_constant[field]) begin
      value = field_of(word_at(H_FINAL_ADDR, strip), field);
      return 1'b1;
    end
    if (!field_known[field])
      return 1'b0;
    sample = floor_div4(run_cycle - field_latency[field] - (strip % 4));
    if (sample < 0) begin
      value = '0;
      return 1'b1;
    end
    if (sample >= n_samples) begin
      value = field_of(word_at(H_FINAL_ADDR, strip), field);
      return 1'b1;
    end
    if (sample % learn_step != 0)
      return 1'b0;
    word = word_at(H_LEARN_ADDR, strip * learn_length + sample / learn_step);
    value = field_of(word, field);
    return 1'b1;
  endfunction

  function automatic int learned_sample(int field, int strip, int run_cycle);
    return floor_div4(run_cycle - field_latency[field] - (strip % 4));
  endfunction

  // OBSERVE LEARNED
  task automatic observe_learned(int cycle);
    int run_cycle;
    int strip;
    run_cycle = cycle - RUN_START;
    if (!lrn_sel_previous_valid)
      return;
    strip = lrn_sel_previous;

    for (int field = 0; field < 2; field++) begin
      logic [19:0] observed;
      logic [19:0] expected;
      observed = field_of(lrn_data, field);

      // first change: measure the latency
      if (!field_constant[field] && !field_known[field] && !field_lost[field] && strip == field_strip[field]) begin
        if (observed != '0) begin
          field_known[field] = 1'b1;
          field_latency[field] = run_cycle - (strip % 4) - 4 * field_sample[field];
          $display("learned %s of strip %0d first changed at run cycle %0d: latency %0d cycles after the capture of sample %0d",
                   field_name(field), strip, run_cycle, field_latency[field], field_sample[field]);
          if (observed != field_value[field])
            fail(C_LEARN, $sformatf("first change of %s on strip %0d at run cycle %0d: expected %0d (after sample %0d), got %0d",
                                    field_name(field), strip, run_cycle, $signed(field_value[field]),
                                    field_sample[field], $signed(observed)));
          else
            pass(C_LEARN);
          if (field_latency[field] < 1 || field_latency[field] > LATENCY_MAX)
            fail(C_LEARN, $sformatf("%s read-back latency %0d cycles is outside 1..%0d",
                                    field_name(field), field_latency[field], LATENCY_MAX));
        end else if (run_cycle > 4 * field_sample[field] + 3 + LATENCY_MAX) begin
          field_lost[field] = 1'b1;
          fail(C_LEARN, $sformatf("%s of strip %0d still 0 at run cycle %0d; the model changes it to %0d at sample %0d",
                                  field_name(field), strip, run_cycle, $signed(field_value[field]), field_sample[field]));
        end
        continue;
      end

      if (expected_field(field, strip, run_cycle, expected)) begin
        if (observed !== expected)
          fail(C_LEARN, $sformatf("%s of strip %0d read at run cycle %0d (model sample %0d): expected %0d, got %0d",
                                  field_name(field), strip, run_cycle, learned_sample(field, strip, run_cycle),
                                  (field == 0) ? $signed(expected) : int'(expected),
                                  (field == 0) ? $signed(observed) : int'(observed)));
        else
          pass(C_LEARN);
      end
    end

    // pole steps are bounded, so a wrap shows as a jump (model-free)
    if (last_pole_valid[strip]) begin
      int jump;
      int allowed;
      jump = int'(lrn_data[33:20]) - int'(last_pole[strip]);
      if (jump < 0)
        jump = -jump;
      allowed = int'(cfg_lms_step) * ((cycle - last_pole_cycle[strip]) / 4 + 1);
      if (jump > allowed)
        fail(C_LEARN, $sformatf("pole of strip %0d jumped from %0d to %0d within %0d cycles (wrap?)", strip,
                                last_pole[strip], lrn_data[33:20], cycle - last_pole_cycle[strip]));
    end
    last_pole[strip] = lrn_data[33:20];
    last_pole_cycle[strip] = cycle;
    last_pole_valid[strip] = 1'b1;

    // convergence figures
    if (header(H_CONVERGE) != 0 && field_known[1] && field_known[0]) begin
      int sample;
      int base_error;
      int pedestal;
      sample = learned_sample(1, strip, run_cycle);
      if (pole_reached[strip] < 0 && sample >= 0 && sample < n_samples) begin
        int distance;
        distance = int'(lrn_data[33:20]) - int'(header(H_POLE_TARGET));
        if (distance < 0)
          distance = -distance;
        if (distance * 100 <= int'(header(H_POLE_TARGET)))
          pole_reached[strip] = sample;
      end
      sample = learned_sample(0, strip, run_cycle);
      pedestal = int'($signed(word_at(H_PEDESTAL_ADDR, strip)));
      if (sample >= int'(header(H_BASE_FROM))) begin
        base_error = int'($signed(lrn_data[19:0])) - 256 * pedestal;
        if (base_error < 0)
          base_error = -base_error;
        if (base_error > base_worst[strip])
          base_worst[strip] = base_error;
        if (base_error > int'(header(H_BASE_TOLERANCE)))
          fail(C_CONVERGE, $sformatf("baseline of strip %0d at sample %0d is %0.2f LSB from the pedestal %0d (limit %0.1f)",
                                     strip, sample, real'(base_error) / 256.0, pedestal,
                                     real'(header(H_BASE_TOLERANCE)) / 256.0));
        else
          pass(C_CONVERGE);
      end
    end
  endtask

  function automatic logic [2:0] next_lrn_sel(int cycle);
    // first changes are polled every cycle on their strip
    for (int field = 0; field < 2; field++)
      if (!field_constant[field] && !field_known[field] && !field_lost[field]) begin
        int other;
        other = 1 - field;
        if (!field_constant[other] && !field_known[other] && !field_lost[other]
            && field_sample[other] < field_sample[field])
          return field_strip[other];
        return field_strip[field];
      end
    // a permutation of the eight strips in every eight cycles, rotated so that each meets every slot phase
    return 3'((3 * cycle + (cycle >> 3)) & 7);
  endfunction

  // OBSERVE LINE WORDS
  task automatic observe_lines(int cycle);
    if (line_check_pending) begin
      logic [63:0] expected;
      expected = word_at(H_LINE_ADDR, 8 * line_check_line + line_check_strip);
      if (line_data !== expected)
        fail(C_LINE, $sformatf("line %0d (closed by the strobe at run cycle %0d) strip %0d: expected %s, got %s",
                               line_check_line, marks[line_check_line], line_check_strip, line_text(expected),
                               line_text(line_data)));
      else
        pass(C_LINE);
      line_check_pending = 1'b0;
    end

    if (line_done === 1'b1) begin
      if (line_done_previous)
        fail(C_LINE, $sformatf("line_done high for more than one cycle at bench cycle %0d", cycle));
      else if (pending_marks.size() == 0)
        fail(C_LINE, $sformatf("line_done at bench cycle %0d without a line strobe", cycle));
      else begin
        int line;
        int latency;
        line = pending_marks.pop_front();
        latency = cycle - tick_cycle[line];
        if (!done_latency_known) begin
          done_latency_known = 1'b1;
          done_latency = latency;
          $display("line_done follows line_tick by %0d cycles", latency);
        end else if (latency != done_latency)
          fail(C_LINE, $sformatf("line_done of line %0d came %0d cycles after line_tick, earlier lines %0d",
                                 line, latency, done_latency));
        if (reading)
          fail(C_LINE, $sformatf("line_done of line %0d while line %0d is still read", line, read_line));
        reading = 1'b1;
        read_line = line;
        read_step = 0;
        lines_done++;
      end
    end else if (line_done !== 1'b0)
      fail(C_LINE, $sformatf("line_done is %b at bench cycle %0d", line_done, cycle));
    line_done_previous = (line_done === 1'b1);

    if (pending_marks.size() > 0)
      if (cycle - tick_cycle[pending_marks[0]] > LATENCY_MAX) begin
        fail(C_LINE, $sformatf("no line_done within %0d cycles of the line strobe at run cycle %0d", LATENCY_MAX,
                               marks[pending_marks[0]]));
        void'(pending_marks.pop_front());
      end
  endtask

  // OBSERVE PILE-UP
  task automatic observe_pileup(int cycle);
    int run_cycle;
    int count [2];
    run_cycle = cycle - RUN_START;
    count[0] = header(H_PILEUP0_COUNT);
    count[1] = header(H_PILEUP1_COUNT);

    for (int lane = 0; lane < 2; lane++) begin
      if (pileup[lane] === 1'bx || pileup[lane] === 1'bz)
        fail(C_PILEUP, $sformatf("pileup[%0d] is %b at bench cycle %0d", lane, pileup[lane], cycle));
      if (pileup[lane] !== 1'b1)
        continue;
      pileup_seen[lane]++;
      if (!pileup_known) begin
        int first;
        int first_lane;
        first = -1;
        first_lane = -1;
        for (int other = 0; other < 2; other++)
          if (count[other] > 0)
            if (first < 0 || int'(word_at(other == 0 ? H_PILEUP0_ADDR : H_PILEUP1_ADDR, 0)) < first) begin
              first = word_at(other == 0 ? H_PILEUP0_ADDR : H_PILEUP1_ADDR, 0);
              first_lane = other;
            end
        if (first < 0) begin
          fail(C_PILEUP, $sformatf("pile-up pulse on lane %0d at run cycle %0d; the model has none", lane, run_cycle));
          continue;
        end
        pileup_known = 1'b1;
        pileup_latency = run_cycle - first;
        $display("first pile-up pulse at run cycle %0d: latency %0d cycles after the capture of its sample",
                 run_cycle, pileup_latency);
        if (pileup_latency < 1 || pileup_latency > LATENCY_MAX)
          fail(C_PILEUP, $sformatf("pile-up latency %0d cycles is outside 1..%0d", pileup_latency, LATENCY_MAX));
      end
      if (pileup_index[lane] < count[lane]
          && int'(word_at(lane == 0 ? H_PILEUP0_ADDR : H_PILEUP1_ADDR, pileup_index[lane])) + pileup_latency
             == run_cycle) begin
        pass(C_PILEUP);
        pileup_index[lane]++;
      end else
        fail(C_PILEUP, $sformatf("unexpected pile-up pulse on lane %0d at run cycle %0d (sample cycle %0d)", lane,
                                 run_cycle, run_cycle - pileup_latency));
    end

    // missed pulses
    if (pileup_known)
      for (int lane = 0; lane < 2; lane++)
        while (pileup_index[lane] < count[lane]
               && int'(word_at(lane == 0 ? H_PILEUP0_ADDR : H_PILEUP1_ADDR, pileup_index[lane])) + pileup_latency
                  < run_cycle) begin
          fail(C_PILEUP, $sformatf("missing pile-up pulse on lane %0d for the sample captured at run cycle %0d", lane,
                                   word_at(lane == 0 ? H_PILEUP0_ADDR : H_PILEUP1_ADDR, pileup_index[lane])));
          pileup_index[lane]++;
        end
  endtask

  // OBSERVE NEIGHBOUR EXCHANGE
  task automatic observe_exchange(int cycle);
    int run_cycle;
    run_cycle = cycle - RUN_START;
    for (int side = 0; side < 2; side++) begin
      logic [14:0] word;
      int slot;
      int position;
      int sample;
      int phase;
      bit expected_flag;
      string port;
      word = (side == 0) ? nbr_w_out : nbr_e_out;
      port = (side == 0) ? "nbr_w_out (strip 0)" : "nbr_e_out (strip 7)";
      slot = (side == 0) ? 0 : 3;
      if (word[14] !== 1'b0 && word[14] !== 1'b1) begin
        fail(C_EXCHANGE, $sformatf("%s flag is %b at bench cycle %0d", port, word[14], cycle));
        continue;
      end

      if (!exchange_known[side]) begin
        if (exchange_lost[side])
          continue;
        if (word[14]) begin
          if (first_candidate[side] < 0) begin
            fail(C_EXCHANGE, $sformatf("%s flag at run cycle %0d; the model has no candidate", port, run_cycle));
            continue;
          end
          exchange_known[side] = 1'b1;
          exchange_latency[side] = run_cycle - slot - 4 * first_candidate[side];
          exchange_run[side] = 0;
          $display("%s: first candidate at run cycle %0d, latency %0d cycles after the capture of sample %0d",
                   port, run_cycle, exchange_latency[side], first_candidate[side]);
          if (exchange_latency[side] < 1 || exchange_latency[side] > LATENCY_MAX)
            fail(C_EXCHANGE, $sformatf("%s latency %0d cycles is outside 1..%0d", port, exchange_latency[side],
                                       LATENCY_MAX));
        end else begin
          if (first_candidate[side] >= 0 && run_cycle > 4 * first_candidate[side] + slot + LATENCY_MAX) begin
            exchange_lost[side] = 1'b1;
            fail(C_EXCHANGE, $sformatf("%s never flagged the candidate of sample %0d", port, first_candidate[side]));
          end
          continue;
        end
      end

      position = run_cycle - exchange_latency[side] - slot;
      sample = floor_div4(position);
      phase = mod4(position);
      expected_flag = (sample >= 0 && sample < n_samples) ? candidate_flag[side][sample] : 1'b0;
      if (phase == 0 || word[14]) begin
        if (word[14] !== expected_flag)
          fail(C_EXCHANGE, $sformatf("%s at run cycle %0d (sample %0d, phase %0d): expected flag %0d, got %0d", port,
                                     run_cycle, sample, phase, expected_flag, word[14]));
        else if (expected_flag && word[13:0] !== candidate_amp[side][sample])
          fail(C_EXCHANGE, $sformatf("%s at run cycle %0d (sample %0d): expected amplitude %0d, got %0d", port,
                                     run_cycle, sample, $signed(candidate_amp[side][sample]), $signed(word[13:0])));
        else
          pass(C_EXCHANGE);
      end

      // flag width, copied by the outside candidates that the bench drives
      if (!exchange_width_known[side]) begin
        if (word[14])
          exchange_run[side]++;
        else if (exchange_run[side] > 0) begin
          exchange_width_known[side] = 1'b1;
          exchange_width[side] = exchange_run[side];
          if (exchange_width[side] > 4)
            fail(C_EXCHANGE, $sformatf("%s flag stays high for %0d cycles", port, exchange_width[side]));
        end
      end
    end
  endtask

  // DRIVE NEIGHBOUR INPUTS
  // An outside candidate of sample m is driven as the partner tile would drive it: the partner's strip -1 (slot 3)
  // or strip 8 (slot 0) shows on its output pin with the latency and flag width measured on this tile's own
  // nbr_e_out and nbr_w_out.
  function automatic logic [14:0] outside_word(int cycle, int side);
    int run_cycle;
    int measured;
    int slot;
    int position;
    int sample;
    run_cycle = cycle - RUN_START;
    measured = 1 - side;     // west input comes from a partner's nbr_e_out, east input from a nbr_w_out
    slot = (side == 0) ? 3 : 0;
    if (!exchange_known[measured] || !exchange_width_known[measured])
      return {1'b0, 14'($urandom)};
    position = run_cycle - exchange_latency[measured] - slot;
    sample = floor_div4(position);
    if (sample < 0 || sample >= n_samples || mod4(position) >= exchange_width[measured])
      return {1'b0, 14'($urandom)};
    if (!inject_flag[side][sample])
      return {1'b0, 14'($urandom)};
    return {1'b1, inject_amp[side][sample]};
  endfunction

  task automatic check_injection_ready(int cycle);
    int run_cycle;
    run_cycle = cycle - RUN_START;
    for (int side = 0; side < 2; side++) begin
      int measured;
      measured = 1 - side;
      if (inject_warned[side] || first_inject[side] < 0
          || (exchange_known[measured] && exchange_width_known[measured]))
        continue;
      if (run_cycle >= 4 * first_inject[side]) begin
        inject_warned[side] = 1'b1;
        fail(C_EXCHANGE, $sformatf("outside candidate of sample %0d on %s cannot be placed: latency of %s unknown",
                                   first_inject[side], side == 0 ? "nbr_w_in" : "nbr_e_in",
                                   measured == 0 ? "nbr_w_out" : "nbr_e_out"));
      end
    end
  endtask

  // FEEDTHROUGH
  task automatic observe_feedthrough();
    if (ft_down_out !== ft_down_in)
      fail(C_FEEDTHROUGH, $sformatf("ft_down_out %h differs from ft_down_in %h", ft_down_out, ft_down_in));
    else
      pass(C_FEEDTHROUGH);
    if (ft_up_out !== ft_up_in)
      fail(C_FEEDTHROUGH, $sformatf("ft_up_out %b differs from ft_up_in %b", ft_up_out, ft_up_in));
    else
      pass(C_FEEDTHROUGH);
  endtask

  task automatic drive_feedthrough(int cycle);
    if (cycle < 34) begin
      // walking one, then random words
      ft_down_in = 34'd1 << cycle;
      ft_up_in = cycle[0];
    end else begin
      ft_down_in = {2'($urandom), $urandom};
      ft_up_in = 1'($urandom);
    end
  endtask

  // RESET AND TRIMS
  task automatic drive_reset_and_trims(int cycle);
    rst_n = (cycle >= RESET_CYCLES);
    trim_wr = 1'b0;
    trim_addr = 5'($urandom);
    trim_data = 28'($urandom);
    if (cycle >= TRIM_START && cycle < TRIM_START + 32) begin
      // arbitrary words first, so that the real ones must overwrite them
      trim_wr = 1'b1;
      trim_addr = 5'(cycle - TRIM_START);
    end else if (cycle >= TRIM_START + 32 && cycle < TRIM_START + 64) begin
      trim_wr = 1'b1;
      trim_addr = 5'((13 * (cycle - TRIM_START - 32) + 5) % 32);
      trim_data = word_at(H_TRIM_ADDR, trim_addr);
    end
  endtask

  // SAMPLES, TAGS AND STROBES
  int next_mark;

  // Invalid words carry full-scale samples of either sign (at least 1024 LSB), so that any state
  // loaded from them moves the first results of the run.
  function automatic logic [11:0] large_code();
    int value;
    value = 1024 + int'($urandom_range(1023));
    if ($urandom_range(1) != 0)
      value = -value;
    return 12'(value) ^ 12'h800;
  endfunction

  task automatic drive_samples(int cycle);
    int run_cycle;
    int tag_cycle;
    run_cycle = cycle - RUN_START;

    // word captured at the next edge
    if (run_cycle + 1 >= 0 && run_cycle + 1 < n_cycles)
      adc_data = word_at(H_ADC_ADDR, run_cycle + 1);
    else
      adc_data = {large_code(), large_code()};

    // tags reach the tile one edge after their word, as the top's own tag registers deliver them
    tag_cycle = run_cycle - 1;
    tag_valid = (tag_cycle >= 0 && tag_cycle < n_cycles);
    tag_slot = tag_valid ? 2'(tag_cycle) : 2'($urandom);
    line_tick = 1'b0;
    if (next_mark < n_marks && longint'(tag_cycle) == marks[next_mark]) begin
      line_tick = 1'b1;
      tick_cycle[next_mark] = cycle + 1;
      pending_marks.push_back(next_mark);
      next_mark++;
    end
  endtask

  task automatic drive_line_sel();
    line_sel = 3'($urandom);
    if (reading) begin
      // forward, then backward, so that every word is read twice
      line_check_strip = (read_step < 8) ? read_step : 15 - read_step;
      line_sel = 3'(line_check_strip);
      line_check_line = read_line;
      line_check_pending = 1'b1;
      read_step++;
      if (read_step == 16)
        reading = 1'b0;
    end
  endtask

  // VECTOR RUN
  task automatic run_vectors();
    int final_start;
    apply_settings();
    fork
      begin : watchdog
        #((end_cycle + 2000) * period_ns);
        fail(C_SETUP, "watchdog: the run did not finish");
        finish_bench();
      end
    join_none

    final_start = end_cycle - 10;
    for (int cycle = 0; cycle < end_cycle; cycle++) begin
      @(negedge clk);

      // OBSERVE
      if (cycle > RESET_CYCLES + 1) begin
        observe_feedthrough();
        observe_lines(cycle);
        observe_pileup(cycle);
        observe_exchange(cycle);
        if (lrn_sel_previous_valid && final_phase) begin
          logic [33:0] expected;
          expected = word_at(H_FINAL_ADDR, lrn_sel_previous);
          if (lrn_data !== expected)
            fail(C_FINAL, $sformatf("final state of strip %0d: expected B %0d p %0d, got B %0d p %0d",
                                    lrn_sel_previous, $signed(expected[19:0]), expected[33:20],
                                    $signed(lrn_data[19:0]), lrn_data[33:20]));
          else
            pass(C_FINAL);
          if (header(H_CONVERGE) != 0)
            report_convergence(lrn_sel_previous, lrn_data);
        end else if (cycle >= RUN_START)
          observe_learned(cycle);
        check_injection_ready(cycle);
      end

      // DRIVE
      drive_reset_and_trims(cycle);
      drive_feedthrough(cycle);
      drive_samples(cycle);
      drive_line_sel();
      nbr_w_in = outside_word(cycle, 0);
      nbr_e_in = outside_word(cycle, 1);
      final_phase = (cycle > final_start && cycle <= final_start + 8);
      lrn_sel = final_phase ? 3'(cycle - final_start - 1) : next_lrn_sel(cycle);
      lrn_sel_previous = lrn_sel;
      lrn_sel_previous_valid = (cycle >= RUN_START - 1);
    end

    // COMPLETION
    if (pending_marks.size() != 0 || lines_done != n_marks)
      fail(C_LINE, $sformatf("%0d of %0d line strobes gave line_done", lines_done, n_marks));
    if (reading)
      fail(C_LINE, "the last line was not read completely");
    for (int lane = 0; lane < 2; lane++) begin
      int expected;
      expected = header(lane == 0 ? H_PILEUP0_COUNT : H_PILEUP1_COUNT);
      if (pileup_seen[lane] != expected)
        fail(C_PILEUP, $sformatf("lane %0d gave %0d pile-up pulses, the model counts %0d", lane, pileup_seen[lane],
                                 expected));
    end
    if (pileup_seen[0] + pileup_seen[1] != int'(header(H_PILEUP_TOTAL)))
      fail(C_PILEUP, $sformatf("%0d pile-up pulses in all, the model's pileup_total is %0d",
                               pileup_seen[0] + pileup_seen[1], header(H_PILEUP_TOTAL)));
    else
      pass(C_PILEUP);
    $display("pile-up pulses: lane 0 %0d, lane 1 %0d, model total %0d", pileup_seen[0], pileup_seen[1],
             header(H_PILEUP_TOTAL));
    for (int field = 0; field < 2; field++)
      if (!field_constant[field] && !field_known[field] && !field_lost[field])
        fail(C_LEARN, $sformatf("first change of %s never seen", field_name(field)));
    if (checked[C_LEARN] == 0)
      fail(C_LEARN, "no learned value was compared");
    if (checked[C_FINAL] != 8)
      fail(C_FINAL, $sformatf("%0d of 8 final states were compared", checked[C_FINAL]));
    if (n_marks > 0 && checked[C_LINE] == 0)
      fail(C_LINE, "no line word was compared");
    if ((first_candidate[0] >= 0 || first_candidate[1] >= 0) && checked[C_EXCHANGE] == 0)
      fail(C_EXCHANGE, "no exchange word was compared");
    if (header(H_CONVERGE) != 0 && checked[C_CONVERGE] == 0)
      fail(C_CONVERGE, "no baseline value was compared");
  endtask

  task automatic report_convergence(int strip, logic [33:0] word);
    int target;
    int distance;
    int pedestal;
    target = header(H_POLE_TARGET);
    distance = int'(word[33:20]) - target;
    pedestal = int'($signed(word_at(H_PEDESTAL_ADDR, strip)));
    $display("CONVERGE strip %0d: pole %0d (%0.4f) target %0d (%0.4f), within 1%% from about sample %0d; baseline %0.2f, pedestal %0d, worst error %0.2f LSB from sample %0d on",
             strip, word[33:20], real'(word[33:20]) / 16384.0, target, real'(target) / 16384.0, pole_reached[strip],
             real'($signed(word[19:0])) / 256.0, pedestal, real'(base_worst[strip]) / 256.0, header(H_BASE_FROM));
    if (distance > int'(header(H_POLE_TOLERANCE)) || -distance > int'(header(H_POLE_TOLERANCE)))
      fail(C_CONVERGE, $sformatf("final pole of strip %0d is %0d, more than %0d from %0d", strip, word[33:20],
                                 header(H_POLE_TOLERANCE), target));
    else
      pass(C_CONVERGE);
    if (pole_reached[strip] < 0)
      fail(C_CONVERGE, $sformatf("pole of strip %0d was never seen within 1%% of the target", strip));
  endtask

  // FEEDTHROUGH RUN
  // Also checks that an idle tile (no valid sample) keeps every output quiet and its state at reset values.
  task automatic run_feedthrough();
    for (int cycle = 0; cycle < FEEDTHROUGH_CYCLES; cycle++) begin
      @(negedge clk);
      observe_feedthrough();
      if (cycle > RESET_CYCLES + 1) begin
        if (line_done !== 1'b0 || pileup !== 2'b00 || nbr_w_out[14] !== 1'b0 || nbr_e_out[14] !== 1'b0)
          fail(C_IDLE, $sformatf("idle tile: line_done %b pileup %b nbr flags %b %b at cycle %0d", line_done, pileup,
                                 nbr_w_out[14], nbr_e_out[14], cycle));
        else
          pass(C_IDLE);
        if (lrn_data !== '0 || line_data !== '0)
          fail(C_IDLE, $sformatf("idle tile: lrn_data %h line_data %h after reset at cycle %0d", lrn_data, line_data,
                                 cycle));
        else
          pass(C_IDLE);
      end
      rst_n = (cycle >= RESET_CYCLES);
      drive_feedthrough(cycle);
      adc_data = 24'($urandom);
      tag_valid = 1'b0;
      tag_slot = 2'($urandom);
      line_tick = 1'b0;
      trim_wr = 1'b0;
      trim_addr = 5'($urandom);
      trim_data = 28'($urandom);
      lrn_sel = 3'($urandom);
      line_sel = 3'($urandom);
      nbr_w_in = {1'b0, 14'($urandom)};
      nbr_e_in = {1'b0, 14'($urandom)};
    end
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
    cfg_base_shift = '0;
    cfg_lms_step = '0;
    cfg_dead_time = '0;
    cfg_holdoff = '0;
    cfg_tail_window = '0;
    cfg_gate_thr = '0;
    cfg_coef = '0;
    trim_wr = 1'b0;
    trim_addr = '0;
    trim_data = '0;
    lrn_sel = '0;
    line_sel = '0;
    nbr_w_in = '0;
    nbr_e_in = '0;
    ft_down_in = '0;
    ft_up_in = 1'b0;
    for (int group = 0; group < C_COUNT; group++) begin
      checked[group] = 0;
      failed[group] = 0;
    end
    for (int strip = 0; strip < 8; strip++) begin
      last_pole_valid[strip] = 1'b0;
      last_pole[strip] = '0;
      last_pole_cycle[strip] = 0;
      pole_reached[strip] = -1;
      base_worst[strip] = 0;
    end
    for (int side = 0; side < 2; side++) begin
      exchange_known[side] = 1'b0;
      exchange_lost[side] = 1'b0;
      exchange_latency[side] = 0;
      exchange_width[side] = 0;
      exchange_run[side] = 0;
      exchange_width_known[side] = 1'b0;
      inject_warned[side] = 1'b0;
      pileup_index[side] = 0;
      pileup_seen[side] = 0;
      field_latency[side] = 0;
    end
    pileup_known = 1'b0;
    pileup_latency = 0;
    done_latency = 0;
    done_latency_known = 1'b0;
    line_done_previous = 1'b0;
    lines_done = 0;
    reading = 1'b0;
    read_line = 0;
    read_step = 0;
    line_check_pending = 1'b0;
    line_check_line = 0;
    line_check_strip = 0;
    lrn_sel_previous = '0;
    lrn_sel_previous_valid = 1'b0;
    final_phase = 1'b0;
    finished = 1'b0;
    next_mark = 0;
    n_samples = 0;
    n_cycles = 0;
    n_marks = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "arith";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("tile bench: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "arith", "pole", "strobe", "converge", "sharing", "booth_a", "booth_b", "booth_c", "booth_d", "saturation": begin
        load_case(test_name);
        if (!finished)
          run_vectors();
      end
      "feedthrough": begin
        fork
          begin : watchdog
            #((FEEDTHROUGH_CYCLES + 2000) * period_ns);
            fail(C_SETUP, "watchdog: the run did not finish");
            finish_bench();
          end
        join_none
        run_feedthrough();
      end
      default:
        fail(C_SETUP, $sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
