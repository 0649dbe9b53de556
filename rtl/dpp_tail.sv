// First-order tail cancellation with a sign-sign LMS pole tracker per strip.
module dpp_tail (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         slot_2,
  input  logic               valid_4,
  input  logic [1:0]         slot_4,
  input  logic               valid_5,
  input  logic [1:0]         slot_5,
  input  logic signed [12:0] y1_4,
  input  logic [5:0]         lms_step,
  input  logic [3:0]         adapt_gate,   // per strip, open inside the tail window
  output logic signed [13:0] y2_5,
  output logic [55:0]        pole_state    // strip k at [14k +: 14]
);

  // PER-STRIP STATE
  logic [13:0]        pole [4];
  logic signed [12:0] previous [4];

  // READ
  logic [13:0]        pole_3;
  logic signed [12:0] previous_3;

  always_ff @(posedge clk) begin
    pole_3 <= pole[slot_2];
    previous_3 <= previous[slot_2];
  end

  // PARTIAL PRODUCTS
  // The product pole * previous is split at bit 7 of the sample so that each half fits one cycle.
  logic [20:0]        product_low_4;
  logic signed [20:0] product_high_4;
  logic               previous_negative_4;
  logic               previous_zero_4;

  always_ff @(posedge clk) begin
    product_low_4 <= pole_3 * previous_3[6:0];
    product_high_4 <= $signed({1'b0, pole_3}) * $signed(previous_3[12:7]);
    previous_negative_4 <= previous_3[12];
    previous_zero_4 <= previous_3 == '0;
  end

  // TAIL OUTPUT
  // Adding 2^14 - 1 before the shift gives y1 - floor(product / 2^14) in one sum.
  logic signed [26:0] y1_scaled;
  logic signed [27:0] high_scaled;
  logic signed [27:0] y2_wide;
  logic [13:0]        pole_5;
  logic               previous_negative_5;
  logic               previous_zero_5;

  assign y1_scaled = {y1_4, 14'h3fff};
  assign high_scaled = {product_high_4, 7'b0};
  assign y2_wide = 28'(y1_scaled) - high_scaled - 28'(product_low_4);

  // Only this sample writes the strip's pole before its next read, so the pole is read again for
  // the LMS step instead of being carried down the pipeline.
  always_ff @(posedge clk) begin
    y2_5 <= 14'(y2_wide >>> 14);
    pole_5 <= pole[slot_4];
    previous_negative_5 <= previous_negative_4;
    previous_zero_5 <= previous_zero_4;
  end

  // LMS STEP
  logic [14:0]        pole_raised;
  logic signed [14:0] pole_lowered;
  logic               step_taken;
  logic [13:0]        pole_next;

  assign pole_raised = 15'(pole_5) + 15'(lms_step);
  assign pole_lowered = $signed({1'b0, pole_5}) - $signed({9'b0, lms_step});
  assign step_taken = valid_5 && y2_5 != '0 && !previous_zero_5;

  always_comb begin
    if (y2_5[13] == previous_negative_5) begin
      pole_next = pole_raised[14] ? 14'h3fff : pole_raised[13:0];
    end else begin
      pole_next = pole_lowered[14] ? 14'h0 : pole_lowered[13:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_strip
    logic               previous_clock;
    logic               pole_clock;
    logic signed [12:0] previous_value;
    logic [13:0]        pole_value;

    dpp_clock_gate u_previous_gate (
      .clk     (clk),
      .en      (valid_4 && slot_4 == 2'(k)),
      .test_en (scan_en),
      .gclk    (previous_clock)
    );

    dpp_clock_gate u_pole_gate (
      .clk     (clk),
      .en      (step_taken && slot_5 == 2'(k) && adapt_gate[k]),
      .test_en (scan_en),
      .gclk    (pole_clock)
    );

    always_ff @(posedge previous_clock or negedge rst_n) begin
      if (!rst_n) begin
        previous_value <= '0;
      end else begin
        previous_value <= y1_4;
      end
    end

    always_ff @(posedge pole_clock or negedge rst_n) begin
      if (!rst_n) begin
        pole_value <= '0;
      end else begin
        pole_value <= pole_next;
      end
    end

    assign previous[k] = previous_value;
    assign pole[k] = pole_value;
    assign pole_state[14 * k +: 14] = pole_value;
  end

endmodule
