// Energy bins, dead time, live count and line shadows of the four strips of a lane.
module dpp_bins (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         slot_14,
  input  logic signed [13:0] amplitude_14,
  input  logic [447:0]       trim,          // strip k, bin i at [112k + 28i +: 28], low [13:0], high [27:14]
  input  logic               valid_15,
  input  logic [1:0]         slot_15,
  input  logic               line_15,
  input  logic               hit_15,
  input  logic [7:0]         dead_time,
  output logic [255:0]       shadow,        // strip k line word at [64k +: 64]
  output logic               line_done,
  output logic               pileup
);

  // BIN WINDOWS
  logic [111:0] trim_read;
  logic [3:0]   in_window;
  logic [3:0]   in_window_15;

  assign trim_read = trim[112 * slot_14 +: 112];

  for (genvar i = 0; i < 4; i++) begin : g_window
    logic signed [13:0] low;
    logic signed [13:0] high;

    assign low = trim_read[28 * i +: 14];
    assign high = trim_read[28 * i + 14 +: 14];
    assign in_window[i] = amplitude_14 >= low && amplitude_14 <= high;
  end

  always_ff @(posedge clk) begin
    in_window_15 <= in_window;
  end

  // DEAD TIME
  // The strip's dead time was last written four cycles before this stage, so it is read one stage
  // early.
  logic [7:0] dead [4];
  logic [7:0] dead_15;
  logic       dead_clear_15;
  logic [7:0] dead_next;
  logic       live_sample;
  logic       binned;
  logic       pileup_event;

  always_ff @(posedge clk) begin
    dead_15 <= dead[slot_14];
    dead_clear_15 <= dead[slot_14] == '0;
  end

  assign live_sample = valid_15 && dead_clear_15;
  assign binned = live_sample && hit_15;
  assign pileup_event = valid_15 && hit_15 && !dead_clear_15;

  always_comb begin
    if (hit_15) begin
      dead_next = dead_time;
    end else if (!dead_clear_15) begin
      dead_next = dead_15 - 8'd1;
    end else begin
      dead_next = '0;
    end
  end

  // COUNTERS
  // Line word layout: bin3, bin2, bin1, bin0 (12 bits each), live (16 bits). The increment bits
  // arrive late, so every field is incremented in advance and the bits only select.
  logic [63:0] count [4];
  logic [63:0] count_read;
  logic [63:0] count_raised;
  logic [4:0]  count_full;
  logic [4:0]  increment;
  logic [63:0] count_next;
  logic [63:0] increment_word;
  logic [63:0] count_load;

  assign count_read = count[slot_15];
  assign count_raised[15:0] = count_read[15:0] + 16'd1;
  assign count_full[0] = count_read[15:0] == 16'hffff;
  assign increment[0] = live_sample;

  for (genvar i = 0; i < 4; i++) begin : g_field
    assign count_raised[16 + 12 * i +: 12] = count_read[16 + 12 * i +: 12] + 12'd1;
    assign count_full[i + 1] = count_read[16 + 12 * i +: 12] == 12'hfff;
    assign increment[i + 1] = binned && in_window_15[i];
  end

  always_comb begin
    count_next = count_read;
    increment_word = '0;
    if (increment[0] && !count_full[0]) begin
      count_next[15:0] = count_raised[15:0];
    end
    increment_word[0] = increment[0];
    for (int i = 0; i < 4; i++) begin
      if (increment[i + 1] && !count_full[i + 1]) begin
        count_next[16 + 12 * i +: 12] = count_raised[16 + 12 * i +: 12];
      end
      increment_word[16 + 12 * i] = increment[i + 1];
    end
  end

  // At a line strobe every counter restarts and the strip at this stage keeps its own increment,
  // because its sample is the first of the new line.
  assign count_load = line_15 ? increment_word : count_next;

  // PER-STRIP REGISTERS
  logic shadow_clock;

  dpp_clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (line_15),
    .test_en (scan_en),
    .gclk    (shadow_clock)
  );

  for (genvar k = 0; k < 4; k++) begin : g_strip
    logic        dead_clock;
    logic        count_clock;
    logic        selected;
    logic [7:0]  dead_value;
    logic [63:0] count_value;
    logic [63:0] shadow_word;

    assign selected = slot_15 == 2'(k);

    dpp_clock_gate u_dead_gate (
      .clk     (clk),
      .en      (valid_15 && selected),
      .test_en (scan_en),
      .gclk    (dead_clock)
    );

    dpp_clock_gate u_count_gate (
      .clk     (clk),
      .en      (line_15 || (valid_15 && selected)),
      .test_en (scan_en),
      .gclk    (count_clock)
    );

    always_ff @(posedge dead_clock or negedge rst_n) begin
      if (!rst_n) begin
        dead_value <= '0;
      end else begin
        dead_value <= dead_next;
      end
    end

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        count_value <= '0;
      end else if (selected) begin
        count_value <= count_load;
      end else begin
        count_value <= '0;
      end
    end

    always_ff @(posedge shadow_clock or negedge rst_n) begin
      if (!rst_n) begin
        shadow_word <= '0;
      end else begin
        shadow_word <= count_value;
      end
    end

    assign dead[k] = dead_value;
    assign count[k] = count_value;
    assign shadow[64 * k +: 64] = shadow_word;
  end

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done <= 1'b0;
      pileup <= 1'b0;
    end else begin
      line_done <= line_15;
      pileup <= pileup_event;
    end
  end

endmodule
