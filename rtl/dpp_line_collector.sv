// Moves one tile's eight shadow words of a line into that tile's line buffer.
module dpp_line_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic [2:0]  line_sel,
  input  logic [63:0] line_data,
  output logic        write_request,
  output logic [2:0]  write_word,
  output logic [63:0] write_data,
  input  logic        write_grant,
  output logic        done               // one-cycle pulse after the eighth write
);

  logic active;
  logic data_ready;                      // line_data shows the word of line_sel

  // SEQUENCE
  // The tile registers line_data from the previous cycle's line_sel, so each word is written at the
  // earliest two cycles after the previous one, and a write lost to the readout is retried next cycle.
  assign write_request = active & data_ready;
  assign write_word = line_sel;
  assign write_data = line_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      data_ready <= 1'b0;
      line_sel <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= write_grant & (line_sel == 3'd7);
      if (start) begin
        active <= 1'b1;
        data_ready <= 1'b0;
        line_sel <= 3'd0;
      end else if (active) begin
        if (!data_ready) begin
          data_ready <= 1'b1;
        end else if (write_grant) begin
          data_ready <= 1'b0;
          line_sel <= line_sel + 3'd1;
          if (line_sel == 3'd7) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

endmodule
