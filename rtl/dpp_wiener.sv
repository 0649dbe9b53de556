// Symmetric FIR shaping filter with shared signed Q1.8 coefficients.
module dpp_wiener #(
  parameter int TAPS = dpp_pkg::WIENER_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid_5,
  input  logic [1:0]         slot_5,
  input  logic signed [13:0] y2_5,
  input  logic [15 * ((TAPS + 1) / 2) - 1:0] coef_digits,   // COEFj digit i at [15j + 3i +: 3]
  output logic signed [13:0] w_8                            // from the stage 8 register
);

  localparam int HALF = (TAPS - 1) / 2;

  if (TAPS < 3 || TAPS > 7 || TAPS % 2 == 0) begin : g_taps_check
    $error("WIENER_TAPS must be odd, from 3 to 7");
  end

  // PER-STRIP HISTORY
  // Entry i holds y2 of the strip's sample i + 1 samples back.
  logic signed [13:0] history [4][TAPS - 1];

  for (genvar k = 0; k < 4; k++) begin : g_strip
    logic               history_clock;
    logic signed [13:0] samples [TAPS - 1];

    dpp_clock_gate u_history_gate (
      .clk     (clk),
      .en      (valid_5 && slot_5 == 2'(k)),
      .test_en (scan_en),
      .gclk    (history_clock)
    );

    always_ff @(posedge history_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < TAPS - 1; i++) begin
          samples[i] <= '0;
        end
      end else begin
        samples[0] <= y2_5;
        for (int i = 1; i < TAPS - 1; i++) begin
          samples[i] <= samples[i - 1];
        end
      end
    end

    for (genvar i = 0; i < TAPS - 1; i++) begin : g_entry
      assign history[k][i] = samples[i];
    end
  end

  // READ AND PRE-ADD
  logic signed [13:0] taps [TAPS];
  logic signed [14:0] operand_6 [HALF + 1];

  assign taps[0] = y2_5;

  for (genvar i = 1; i < TAPS; i++) begin : g_tap
    assign taps[i] = history[slot_5][i - 1];
  end

  always_ff @(posedge clk) begin
    operand_6[0] <= 15'(taps[HALF]);
    for (int j = 1; j <= HALF; j++) begin
      operand_6[j] <= 15'(taps[HALF - j]) + 15'(taps[HALF + j]);
    end
  end

  // PRODUCTS
  // Every product is five rows of the operand selected by the coefficient's radix-4 Booth digits
  // ({negative, double, single}). A negative row is inverted here, and a row of corrections adds
  // the missing 1 at each row's LSB. Rows 0 to 2 and rows 3 to 4 are summed and registered apart,
  // so that each half fits one cycle.
  logic signed [20:0] product_low [HALF + 1];
  logic signed [18:0] product_high [HALF + 1];
  logic signed [20:0] product_low_7 [HALF + 1];
  logic signed [18:0] product_high_7 [HALF + 1];

  for (genvar j = 0; j <= HALF; j++) begin : g_product
    logic signed [20:0] rows [5];        // row i weighted by 4^i, rows 3 and 4 relative to 4^3
    logic [8:0]         correction;

    for (genvar i = 0; i < 5; i++) begin : g_digit
      logic               negative;
      logic               double;
      logic               single;
      logic signed [16:0] magnitude;
      logic signed [16:0] selected;

      assign {negative, double, single} = coef_digits[15 * j + 3 * i +: 3];
      assign magnitude = single ? 17'(operand_6[j]) : (double ? 17'(operand_6[j]) <<< 1 : 17'sd0);
      assign selected = negative ? ~magnitude : magnitude;
      assign rows[i] = 21'(selected) <<< (2 * (i % 3));
      assign correction[2 * i] = negative;

      if (i < 4) begin : g_gap
        assign correction[2 * i + 1] = 1'b0;
      end
    end

    assign product_low[j] = rows[0] + rows[1] + rows[2] + 21'(correction);
    assign product_high[j] = 19'(rows[3]) + 19'(rows[4]);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j <= HALF; j++) begin
      product_low_7[j] <= product_low[j];
      product_high_7[j] <= product_high[j];
    end
  end

  // SUM WITH ROUNDING OFFSET
  logic signed [26:0] sum;
  logic signed [26:0] sum_8;

  always_comb begin
    sum = 27'sd128;
    for (int j = 0; j <= HALF; j++) begin
      sum = sum + (27'(product_high_7[j]) <<< 6) + 27'(product_low_7[j]);
    end
  end

  always_ff @(posedge clk) begin
    sum_8 <= sum;
  end

  // SHIFT AND SATURATE
  logic signed [18:0] scaled;
  logic               above;
  logic               below;

  assign scaled = 19'(sum_8 >>> 8);
  assign above = !scaled[18] && scaled[17:13] != '0;
  assign below = scaled[18] && scaled[17:13] != '1;

  always_comb begin
    if (above) begin
      w_8 = 14'sd8191;
    end else if (below) begin
      w_8 = -14'sd8192;
    end else begin
      w_8 = scaled[13:0];
    end
  end

endmodule
