// Baseline subtraction with a recursive average of each strip's delayed raw sample.
module dpp_baseline
  import dpp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid_2,
  input  logic [1:0]         slot_2,
  input  logic signed [11:0] sample_2,
  input  logic               valid_4,
  input  logic [1:0]         slot_4,
  input  logic [3:0]         base_shift,
  input  logic [3:0]         update_gate,     // per strip, open when the hold-off count allows an update
  output logic signed [12:0] y1_4,
  output logic [79:0]        baseline_state   // strip k at [20k +: 20]
);

  // PER-STRIP STATE
  logic signed [19:0] baseline [4];
  logic signed [11:0] delayed [4];   // raw sample BASELINE_DELAY samples back

  // READ AND SUBTRACT
  logic signed [19:0] baseline_read;
  logic signed [19:0] delayed_scaled;
  logic signed [19:0] baseline_3;
  logic signed [11:0] sample_3;
  logic signed [20:0] difference_3;

  assign baseline_read = baseline[slot_2];
  assign delayed_scaled = {delayed[slot_2], 8'b0};

  always_ff @(posedge clk) begin
    baseline_3 <= baseline_read;
    sample_3 <= sample_2;
    difference_3 <= 21'(delayed_scaled) - 21'(baseline_read);
  end

  // SCALE
  // The new average lies between the old one and the delayed sample, so it always fits 20 bits and
  // the step is kept modulo 2^20.
  logic signed [19:0] step_4;
  logic signed [19:0] baseline_4;

  always_ff @(posedge clk) begin
    y1_4 <= 13'(sample_3) - 13'(baseline_3 >>> 8);
    step_4 <= 20'(difference_3 >>> base_shift);
    baseline_4 <= baseline_3;
  end

  // AVERAGE UPDATE
  logic signed [19:0] baseline_sum;

  assign baseline_sum = baseline_4 + step_4;

  for (genvar k = 0; k < 4; k++) begin : g_strip
    logic               delay_clock;
    logic               baseline_clock;
    logic signed [11:0] delay_line [BASELINE_DELAY];
    logic signed [19:0] baseline_value;

    dpp_clock_gate u_delay_gate (
      .clk     (clk),
      .en      (valid_2 && slot_2 == 2'(k)),
      .test_en (scan_en),
      .gclk    (delay_clock)
    );

    dpp_clock_gate u_baseline_gate (
      .clk     (clk),
      .en      (valid_4 && slot_4 == 2'(k) && update_gate[k]),
      .test_en (scan_en),
      .gclk    (baseline_clock)
    );

    always_ff @(posedge delay_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < BASELINE_DELAY; i++) begin
          delay_line[i] <= '0;
        end
      end else begin
        delay_line[0] <= sample_2;
        for (int i = 1; i < BASELINE_DELAY; i++) begin
          delay_line[i] <= delay_line[i - 1];
        end
      end
    end

    always_ff @(posedge baseline_clock or negedge rst_n) begin
      if (!rst_n) begin
        baseline_value <= '0;
      end else begin
        baseline_value <= baseline_sum;
      end
    end

    assign delayed[k] = delay_line[BASELINE_DELAY - 1];
    assign baseline[k] = baseline_value;
    assign baseline_state[20 * k +: 20] = baseline_value;
  end

endmodule
