// Peak detection, loop gates and charge-sharing decision against the neighbouring strips.
module dpp_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid_5,
  input  logic [1:0]         slot_5,
  input  logic signed [13:0] y2_5,
  input  logic [12:0]        gate_threshold,
  input  logic [5:0]         holdoff,
  input  logic [5:0]         tail_window,
  input  logic               valid_8,
  input  logic [1:0]         slot_8,
  input  logic signed [13:0] w_8,
  input  logic [55:0]        low_threshold,     // lowest bin's low threshold, strip k at [14k +: 14]
  input  logic               valid_9,
  input  logic [1:0]         slot_9,
  input  logic [1:0]         slot_11,
  input  logic [1:0]         slot_14,
  input  logic [14:0]        neighbour_low_in,  // edge word of the strip below, at stage 11
  input  logic [14:0]        neighbour_high_in, // edge word of the strip above, at stage 11
  output logic [14:0]        edge_low_out,      // {flag, amplitude} of slot 0, at stage 10
  output logic [14:0]        edge_high_out,     // {flag, amplitude} of slot 3, at stage 10
  output logic [3:0]         baseline_gate,
  output logic [3:0]         pole_gate,
  output logic               hit_15,
  output logic signed [13:0] amplitude_14
);

  // HOLD-OFF
  // The baseline update of sample n already sees the count after sample n - 1, so a short history
  // per strip delays the gate to the required lag.
  localparam int HOLD_HISTORY = dpp_pkg::GATE_LAG_BASELINE - 1;
  localparam int WINDOW_HISTORY = dpp_pkg::GATE_LAG_POLE - 2;

  // A lag shorter than this pipeline's own would need a faster loop, so it stops elaboration.
  if (HOLD_HISTORY < 1 || WINDOW_HISTORY < 1) begin : g_lag_check
    $error("gate lags below the pipeline's own lags of 1 and 2 samples");
  end

  logic [5:0] hold [4];
  logic [5:0] hold_read;
  logic [5:0] hold_next;

  assign hold_read = hold[slot_5];

  always_comb begin
    if (y2_5 > $signed({1'b0, gate_threshold})) begin
      hold_next = holdoff;
    end else if (hold_read != '0) begin
      hold_next = hold_read - 6'd1;
    end else begin
      hold_next = '0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_hold
    logic                    hold_clock;
    logic [5:0]              hold_value;
    logic [HOLD_HISTORY:1]   hold_clear;   // bit j: count was zero j samples before the last

    dpp_clock_gate u_hold_gate (
      .clk     (clk),
      .en      (valid_5 && slot_5 == 2'(k)),
      .test_en (scan_en),
      .gclk    (hold_clock)
    );

    always_ff @(posedge hold_clock or negedge rst_n) begin
      if (!rst_n) begin
        hold_value <= '0;
        hold_clear <= '1;
      end else begin
        hold_value <= hold_next;
        hold_clear[1] <= hold_value == '0;
        for (int j = 2; j <= HOLD_HISTORY; j++) begin
          hold_clear[j] <= hold_clear[j - 1];
        end
      end
    end

    assign hold[k] = hold_value;
    assign baseline_gate[k] = hold_clear[HOLD_HISTORY];
  end

  // LOCAL MAXIMUM
  logic signed [13:0] recent [4];
  logic signed [13:0] older [4];
  logic signed [13:0] recent_read;
  logic signed [13:0] older_read;
  logic signed [13:0] low_read;
  logic               candidate;

  assign recent_read = recent[slot_8];
  assign older_read = older[slot_8];
  assign low_read = low_threshold[14 * slot_8 +: 14];
  assign candidate = valid_8 && recent_read > older_read && recent_read >= w_8 && recent_read >= low_read;

  for (genvar k = 0; k < 4; k++) begin : g_maximum
    logic               maximum_clock;
    logic signed [13:0] recent_value;
    logic signed [13:0] older_value;

    dpp_clock_gate u_maximum_gate (
      .clk     (clk),
      .en      (valid_8 && slot_8 == 2'(k)),
      .test_en (scan_en),
      .gclk    (maximum_clock)
    );

    always_ff @(posedge maximum_clock or negedge rst_n) begin
      if (!rst_n) begin
        recent_value <= '0;
        older_value <= '0;
      end else begin
        recent_value <= w_8;
        older_value <= recent_value;
      end
    end

    assign recent[k] = recent_value;
    assign older[k] = older_value;
  end

  // CANDIDATE STREAM
  // Stage s of the stream holds the candidate of the sample now at pipeline stage s.
  logic               flag_stream [9:14];
  logic signed [13:0] amplitude_stream [9:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 9; s <= 14; s++) begin
        flag_stream[s] <= 1'b0;
      end
    end else begin
      flag_stream[9] <= candidate;
      for (int s = 10; s <= 14; s++) begin
        flag_stream[s] <= flag_stream[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    amplitude_stream[9] <= recent_read;
    for (int s = 10; s <= 14; s++) begin
      amplitude_stream[s] <= amplitude_stream[s - 1];
    end
  end

  assign amplitude_14 = amplitude_stream[14];

  // TAIL WINDOW
  // The LMS step of sample n reads the window after sample n - 2, and a short history per strip
  // takes it back to the required lag.

  logic [5:0] window [4];
  logic [5:0] window_read;
  logic [5:0] window_next;

  assign window_read = window[slot_9];

  always_comb begin
    if (flag_stream[9]) begin
      window_next = tail_window;
    end else if (window_read != '0) begin
      window_next = window_read - 6'd1;
    end else begin
      window_next = '0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_window
    logic                    window_clock;
    logic [5:0]              window_value;
    logic [WINDOW_HISTORY:1] window_open;   // bit j: window was open j samples before the last

    dpp_clock_gate u_window_gate (
      .clk     (clk),
      .en      (valid_9 && slot_9 == 2'(k)),
      .test_en (scan_en),
      .gclk    (window_clock)
    );

    always_ff @(posedge window_clock or negedge rst_n) begin
      if (!rst_n) begin
        window_value <= '0;
        window_open <= '0;
      end else begin
        window_value <= window_next;
        window_open[1] <= window_value != '0;
        for (int j = 2; j <= WINDOW_HISTORY; j++) begin
          window_open[j] <= window_open[j - 1];
        end
      end
    end

    assign window[k] = window_value;
    assign pole_gate[k] = window_open[WINDOW_HISTORY];
  end

  // EDGE WORDS
  // Only the edge strip's candidate leaves the lane, and the word is zero in every other cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_low_out <= '0;
      edge_high_out <= '0;
    end else begin
      edge_low_out <= (flag_stream[9] && slot_9 == 2'd0) ? {1'b1, amplitude_stream[9]} : '0;
      edge_high_out <= (flag_stream[9] && slot_9 == 2'd3) ? {1'b1, amplitude_stream[9]} : '0;
    end
  end

  // NEIGHBOUR HISTORY
  // The lower neighbour's words are needed one cycle late. The upper neighbour's word arrives in
  // the cycle where stage 11 holds slot 0 and is held for a rotation.
  logic [14:0] neighbour_low_delay;
  logic [14:0] neighbour_high_hold;
  logic        neighbour_high_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_low_delay <= '0;
    end else begin
      neighbour_low_delay <= neighbour_low_in;
    end
  end

  dpp_clock_gate u_neighbour_gate (
    .clk     (clk),
    .en      (slot_11 == 2'd0),
    .test_en (scan_en),
    .gclk    (neighbour_high_clock)
  );

  always_ff @(posedge neighbour_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_high_hold <= '0;
    end else begin
      neighbour_high_hold <= neighbour_high_in;
    end
  end

  // EARLIER NEIGHBOURS
  // The candidate at stage 11 (time tau) meets the strip below at tau - 1 and the strip above at
  // tau - 3. A strip beats its lower neighbour only with a larger amplitude and its upper
  // neighbour also on a tie.
  logic               early_low_flag;
  logic signed [13:0] early_low_amplitude;
  logic               early_high_flag;
  logic signed [13:0] early_high_amplitude;
  logic               early_win;
  logic               early_12;
  logic               early_13;
  logic               early_14;

  always_comb begin
    if (slot_11 == 2'd0) begin
      early_low_flag = neighbour_low_delay[14];
      early_low_amplitude = neighbour_low_delay[13:0];
    end else begin
      early_low_flag = flag_stream[12];
      early_low_amplitude = amplitude_stream[12];
    end
    if (slot_11 == 2'd3) begin
      early_high_flag = neighbour_high_hold[14];
      early_high_amplitude = neighbour_high_hold[13:0];
    end else begin
      early_high_flag = flag_stream[14];
      early_high_amplitude = amplitude_stream[14];
    end
  end

  assign early_win = flag_stream[11]
                     && (!early_low_flag || amplitude_stream[11] > early_low_amplitude)
                     && (!early_high_flag || amplitude_stream[11] >= early_high_amplitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_12 <= 1'b0;
      early_13 <= 1'b0;
      early_14 <= 1'b0;
    end else begin
      early_12 <= early_win;
      early_13 <= early_12;
      early_14 <= early_13;
    end
  end

  // LATER NEIGHBOURS
  // The candidate at stage 14 (time tau) meets the strip below at tau + 3 and the strip above at
  // tau + 1.
  logic               late_low_flag;
  logic signed [13:0] late_low_amplitude;
  logic               late_high_flag;
  logic signed [13:0] late_high_amplitude;
  logic               late_win;

  always_comb begin
    if (slot_14 == 2'd0) begin
      late_low_flag = neighbour_low_in[14];
      late_low_amplitude = neighbour_low_in[13:0];
    end else begin
      late_low_flag = flag_stream[11];
      late_low_amplitude = amplitude_stream[11];
    end
    if (slot_14 == 2'd3) begin
      late_high_flag = neighbour_high_hold[14];
      late_high_amplitude = neighbour_high_hold[13:0];
    end else begin
      late_high_flag = flag_stream[13];
      late_high_amplitude = amplitude_stream[13];
    end
  end

  assign late_win = early_14
                    && (!late_low_flag || amplitude_stream[14] > late_low_amplitude)
                    && (!late_high_flag || amplitude_stream[14] >= late_high_amplitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_15 <= 1'b0;
    end else begin
      hit_15 <= late_win;
    end
  end

endmodule
