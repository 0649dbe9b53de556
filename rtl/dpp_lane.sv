// One lane of the pulse processor, serving four strips in turn.
module dpp_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  adc_data,
  input  logic         tag_valid,
  input  logic [1:0]   tag_slot,
  input  logic         line_tick,
  input  logic [3:0]   cfg_base_shift,
  input  logic [5:0]   cfg_lms_step,
  input  logic [7:0]   cfg_dead_time,
  input  logic [5:0]   cfg_holdoff,
  input  logic [5:0]   cfg_tail_window,
  input  logic [12:0]  cfg_gate_thr,
  input  logic [39:0]  cfg_coef,
  input  logic [447:0] trim,               // strip k, bin i at [112k + 28i +: 28]
  input  logic [14:0]  neighbour_low_in,   // exchange word of the strip below this lane
  input  logic [14:0]  neighbour_high_in,  // exchange word of the strip above this lane
  output logic [14:0]  edge_low_out,       // exchange word of slot 0
  output logic [14:0]  edge_high_out,      // exchange word of slot 3
  output logic [79:0]  baseline_state,
  output logic [55:0]  pole_state,
  output logic [255:0] shadow,
  output logic         line_done,
  output logic         pileup
);

  // SETTINGS
  // Each lane keeps its own copy of the top's static settings, next to the logic it drives, to keep
  // the port budgets and the wires short. The keep attribute stops synthesis from merging the two
  // lanes' identical copies. The coefficients in use are held as radix-4 Booth digits, by which the
  // filter's multipliers select their rows.
  localparam int COEFFICIENTS = (dpp_pkg::WIENER_TAPS + 1) / 2;

  logic [15 * COEFFICIENTS - 1:0] coef_decoded;

  for (genvar j = 0; j < COEFFICIENTS; j++) begin : g_coefficient
    logic [10:0] coefficient;   // with a zero below the LSB for the first digit

    assign coefficient = {cfg_coef[10 * j +: 10], 1'b0};

    for (genvar i = 0; i < 5; i++) begin : g_digit
      logic [2:0] bits;

      assign bits = coefficient[2 * i +: 3];
      assign coef_decoded[15 * j + 3 * i + 2] = bits[2];
      assign coef_decoded[15 * j + 3 * i + 1] = bits == 3'b100 || bits == 3'b011;
      assign coef_decoded[15 * j + 3 * i] = bits[1] ^ bits[0];
    end
  end

  logic [3:0]  base_shift;
  logic [5:0]  lms_step;
  logic [7:0]  dead_time;
  logic [5:0]  holdoff;
  logic [5:0]  tail_window;
  logic [12:0] gate_threshold;
  logic [15 * COEFFICIENTS - 1:0] coef_digits;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_shift <= '0;
      lms_step <= '0;
      dead_time <= '0;
      holdoff <= '0;
      tail_window <= '0;
      gate_threshold <= '0;
      coef_digits <= '0;
    end else begin
      base_shift <= cfg_base_shift;
      lms_step <= cfg_lms_step;
      dead_time <= cfg_dead_time;
      holdoff <= cfg_holdoff;
      tail_window <= cfg_tail_window;
      gate_threshold <= cfg_gate_thr;
      coef_digits <= coef_decoded;
    end
  end

  // INPUT REGISTER AND CONVERSION
  // The tags describe the word captured one edge earlier, so the word waits one stage for them.
  logic [11:0]        adc_0;
  logic signed [11:0] sample_1;
  logic signed [11:0] sample_2;

  always_ff @(posedge clk) begin
    adc_0 <= adc_data;
    sample_1 <= {~adc_0[11], adc_0[10:0]};
    sample_2 <= sample_1;
  end

  // SAMPLE TAGS
  // Kept per lane like the settings, because the slot selects fan out over the whole lane.
  logic [15:2]      valid;
  logic [15:2][1:0] slot;
  logic [15:2]      line;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      slot <= '0;
      line <= '0;
    end else begin
      valid[2] <= tag_valid;
      slot[2] <= tag_slot;
      line[2] <= line_tick;
      for (int s = 3; s <= 15; s++) begin
        valid[s] <= valid[s - 1];
        slot[s] <= slot[s - 1];
        line[s] <= line[s - 1];
      end
    end
  end

  // BASELINE
  logic signed [12:0] y1_4;
  logic [3:0]         baseline_gate;

  dpp_baseline u_baseline (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid_2        (valid[2]),
    .slot_2         (slot[2]),
    .sample_2       (sample_2),
    .valid_4        (valid[4]),
    .slot_4         (slot[4]),
    .base_shift     (base_shift),
    .update_gate    (baseline_gate),
    .y1_4           (y1_4),
    .baseline_state (baseline_state)
  );

  // TAIL
  logic signed [13:0] y2_5;
  logic [3:0]         pole_gate;

  dpp_tail u_tail (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slot_2     (slot[2]),
    .valid_4    (valid[4]),
    .slot_4     (slot[4]),
    .valid_5    (valid[5]),
    .slot_5     (slot[5]),
    .y1_4       (y1_4),
    .lms_step   (lms_step),
    .adapt_gate (pole_gate),
    .y2_5       (y2_5),
    .pole_state (pole_state)
  );

  // WIENER
  logic signed [13:0] w_8;

  dpp_wiener u_wiener (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .valid_5     (valid[5]),
    .slot_5      (slot[5]),
    .y2_5        (y2_5),
    .coef_digits (coef_digits),
    .w_8         (w_8)
  );

  // PEAK
  logic [55:0]        low_threshold;
  logic               hit_15;
  logic signed [13:0] amplitude_14;

  for (genvar k = 0; k < 4; k++) begin : g_low
    assign low_threshold[14 * k +: 14] = trim[112 * k +: 14];
  end

  dpp_peak u_peak (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .valid_5           (valid[5]),
    .slot_5            (slot[5]),
    .y2_5              (y2_5),
    .gate_threshold    (gate_threshold),
    .holdoff           (holdoff),
    .tail_window       (tail_window),
    .valid_8           (valid[8]),
    .slot_8            (slot[8]),
    .w_8               (w_8),
    .low_threshold     (low_threshold),
    .valid_9           (valid[9]),
    .slot_9            (slot[9]),
    .slot_11           (slot[11]),
    .slot_14           (slot[14]),
    .neighbour_low_in  (neighbour_low_in),
    .neighbour_high_in (neighbour_high_in),
    .edge_low_out      (edge_low_out),
    .edge_high_out     (edge_high_out),
    .baseline_gate     (baseline_gate),
    .pole_gate         (pole_gate),
    .hit_15            (hit_15),
    .amplitude_14      (amplitude_14)
  );

  // BINS
  dpp_bins u_bins (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_14      (slot[14]),
    .amplitude_14 (amplitude_14),
    .trim         (trim),
    .valid_15     (valid[15]),
    .slot_15      (slot[15]),
    .line_15      (line[15]),
    .hit_15       (hit_15),
    .dead_time    (dead_time),
    .shadow       (shadow),
    .line_done    (line_done),
    .pileup       (pileup)
  );

endmodule
