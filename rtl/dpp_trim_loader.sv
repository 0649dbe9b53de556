// Copies the 128 trim words from the trim memory into the tiles.
module dpp_trim_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        busy,
  output logic        read_request,
  output logic [6:0]  read_address,
  input  logic        read_grant,
  input  logic [31:0] read_data,
  output logic [3:0]  trim_wr,
  output logic [4:0]  trim_addr,
  output logic [27:0] trim_data
);

  logic       issue_done;
  logic [2:0] returning;          // reads in flight, by age
  logic [6:0] load_address;
  logic       trim_clk;

  // ISSUE
  assign read_request = busy & ~issue_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issue_done <= 1'b0;
      read_address <= 7'd0;
      returning <= 3'd0;
      load_address <= 7'd0;
    end else begin
      returning <= {returning[1:0], read_grant};
      if (start) begin
        busy <= 1'b1;
        issue_done <= 1'b0;
        read_address <= 7'd0;
        load_address <= 7'd0;
      end else begin
        if (read_grant) begin
          read_address <= read_address + 7'd1;
          if (read_address == 7'd127) begin
            issue_done <= 1'b1;
          end
        end
        if (returning[2]) begin
          load_address <= load_address + 7'd1;
          if (load_address == 7'd127) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  // TILE WRITE
  // Trim word a goes to tile a[6:5] at trim address a[4:0], in the tile's own layout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_wr <= 4'd0;
    end else if (returning[2]) begin
      trim_wr <= 4'b0001 << load_address[6:5];
    end else begin
      trim_wr <= 4'd0;
    end
  end

  dpp_clock_gate u_trim_gate (
    .clk     (clk),
    .en      (returning[2]),
    .test_en (scan_en),
    .gclk    (trim_clk)
  );

  always_ff @(posedge trim_clk) begin
    trim_addr <= load_address[4:0];
    trim_data <= read_data[27:0];
  end

endmodule
