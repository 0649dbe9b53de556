// Writes every strip's learned baseline and pole into the learned memory at a frame strobe.
module dpp_learned_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        busy,
  output logic [2:0]  lrn_sel,
  input  logic [3:0][33:0] lrn_data,
  output logic        write,
  output logic [5:0]  write_address,
  output logic [31:0] write_data
);

  logic        primed;              // lrn_data shows the selected strip
  logic [33:0] selected;
  logic [13:0] pole_hold;
  logic        pole_clk;

  // SEQUENCE
  // Word 2s is strip s's baseline and word 2s+1 its pole, both taken from the same cycle's lrn_data.
  // lrn_sel moves on when the baseline is written, so the next strip is ready two cycles later.
  assign write = busy & primed;
  assign selected = lrn_data[write_address[5:4]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      primed <= 1'b0;
      write_address <= 6'd0;
      lrn_sel <= 3'd0;
    end else if (start & ~busy) begin
      busy <= 1'b1;
      primed <= 1'b0;
      write_address <= 6'd0;
      lrn_sel <= 3'd0;
    end else if (busy) begin
      primed <= 1'b1;
      if (primed) begin
        write_address <= write_address + 6'd1;
        if (!write_address[0]) begin
          lrn_sel <= write_address[3:1] + 3'd1;
        end
        if (write_address == 6'd63) begin
          busy <= 1'b0;
        end
      end
    end
  end

  dpp_clock_gate u_pole_gate (
    .clk     (clk),
    .en      (write & ~write_address[0]),
    .test_en (scan_en),
    .gclk    (pole_clk)
  );

  always_ff @(posedge pole_clk) begin
    pole_hold <= selected[33:20];
  end

  always_comb begin
    if (write_address[0]) begin
      write_data = {18'd0, pole_hold};
    end else begin
      write_data = {{12{selected[19]}}, selected[19:0]};
    end
  end

endmodule
