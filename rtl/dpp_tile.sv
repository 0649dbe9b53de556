// Hardened tile of two lanes with trims, read-back ports, neighbour exchange and feedthrough.
module dpp_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [23:0] adc_data,
  input  logic        tag_valid,
  input  logic [1:0]  tag_slot,
  input  logic        line_tick,
  input  logic [3:0]  cfg_base_shift,
  input  logic [5:0]  cfg_lms_step,
  input  logic [7:0]  cfg_dead_time,
  input  logic [5:0]  cfg_holdoff,
  input  logic [5:0]  cfg_tail_window,
  input  logic [12:0] cfg_gate_thr,
  input  logic [39:0] cfg_coef,
  input  logic        trim_wr,
  input  logic [4:0]  trim_addr,
  input  logic [27:0] trim_data,
  input  logic [2:0]  lrn_sel,
  output logic [33:0] lrn_data,
  input  logic [2:0]  line_sel,
  output logic [63:0] line_data,
  output logic        line_done,
  output logic [1:0]  pileup,
  input  logic [14:0] nbr_w_in,
  input  logic [14:0] nbr_e_in,
  output logic [14:0] nbr_w_out,
  output logic [14:0] nbr_e_out,
  input  logic [33:0] ft_down_in,
  output logic [33:0] ft_down_out,
  input  logic        ft_up_in,
  output logic        ft_up_out
);

  // SCAN
  // Chains are stitched by the flow, so the outputs are placeholders here.
  assign scan_out = '0;

  // FEEDTHROUGH
  assign ft_down_out = ft_down_in;
  assign ft_up_out = ft_up_in;

  // TRIMS
  logic [895:0] trim;   // pair 4s + i at [28(4s + i) +: 28]

  for (genvar a = 0; a < 32; a++) begin : g_trim
    logic        trim_clock;
    logic [27:0] trim_pair;

    dpp_clock_gate u_trim_gate (
      .clk     (clk),
      .en      (trim_wr && trim_addr == 5'(a)),
      .test_en (scan_en),
      .gclk    (trim_clock)
    );

    always_ff @(posedge trim_clock or negedge rst_n) begin
      if (!rst_n) begin
        trim_pair <= '0;
      end else begin
        trim_pair <= trim_data;
      end
    end

    assign trim[28 * a +: 28] = trim_pair;
  end

  // LANES
  logic [14:0]  edge_low [2];
  logic [14:0]  edge_high [2];
  logic [14:0]  neighbour_low [2];
  logic [14:0]  neighbour_high [2];
  logic [79:0]  baseline_state [2];
  logic [55:0]  pole_state [2];
  logic [255:0] shadow [2];
  logic [1:0]   lane_line_done;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    dpp_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .adc_data          (adc_data[12 * l +: 12]),
      .tag_valid         (tag_valid),
      .tag_slot          (tag_slot),
      .line_tick         (line_tick),
      .cfg_base_shift    (cfg_base_shift),
      .cfg_lms_step      (cfg_lms_step),
      .cfg_dead_time     (cfg_dead_time),
      .cfg_holdoff       (cfg_holdoff),
      .cfg_tail_window   (cfg_tail_window),
      .cfg_gate_thr      (cfg_gate_thr),
      .cfg_coef          (cfg_coef),
      .trim              (trim[448 * l +: 448]),
      .neighbour_low_in  (neighbour_low[l]),
      .neighbour_high_in (neighbour_high[l]),
      .edge_low_out      (edge_low[l]),
      .edge_high_out     (edge_high[l]),
      .baseline_state    (baseline_state[l]),
      .pole_state        (pole_state[l]),
      .shadow            (shadow[l]),
      .line_done         (lane_line_done[l]),
      .pileup            (pileup[l])
    );
  end

  assign line_done = lane_line_done[0];

  // NEIGHBOUR EXCHANGE
  // Edge words go straight from the lane registers to the pins, and incoming words straight into
  // registers. The words between the two lanes pass one register as well, so strips 3 and 4 see
  // the same latency as the strips on either side of a tile boundary.
  assign nbr_w_out = edge_low[0];
  assign nbr_e_out = edge_high[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_low[0] <= '0;
      neighbour_high[1] <= '0;
      neighbour_low[1] <= '0;
      neighbour_high[0] <= '0;
    end else begin
      neighbour_low[0] <= nbr_w_in;
      neighbour_high[1] <= nbr_e_in;
      neighbour_low[1] <= edge_high[0];
      neighbour_high[0] <= edge_low[1];
    end
  end

  // LEARNED READ-BACK
  logic [13:0] learned_pole;
  logic [19:0] learned_baseline;

  assign learned_pole = pole_state[lrn_sel[2]][14 * lrn_sel[1:0] +: 14];
  assign learned_baseline = baseline_state[lrn_sel[2]][20 * lrn_sel[1:0] +: 20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrn_data <= '0;
    end else begin
      lrn_data <= {learned_pole, learned_baseline};
    end
  end

  // LINE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data <= '0;
    end else begin
      line_data <= shadow[line_sel[2]][64 * line_sel[1:0] +: 64];
    end
  end

endmodule
