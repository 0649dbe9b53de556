// Line acceptance and numbering, and the 32-line circular buffer over the four line memories.
module dpp_line_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // strobes
  input  logic             line_captured,
  input  logic             frame_captured,
  output logic             line_tick,
  output logic             line_too_soon,       // one-cycle pulse
  output logic             line_dropped,        // one-cycle pulse
  output logic [5:0]       lines_stored,
  // collectors
  input  logic [3:0]       line_done,
  output logic [3:0]       collect_start,
  input  logic [3:0]       collect_request,
  input  logic [3:0][2:0]  collect_word,
  input  logic [3:0][63:0] collect_data,
  output logic [3:0]       collect_grant,
  input  logic [3:0]       collect_done,
  // readout
  output logic             line_available,
  output logic [31:0]      head_header,
  input  logic             read_request,
  input  logic [1:0]       read_tile,
  input  logic [2:0]       read_word,
  output logic [3:0][63:0] read_data,
  input  logic             line_issued,
  input  logic             line_sent
);

  localparam int LINES = 32;

  logic [4:0]  gap;                     // cycles left before a line strobe is accepted again
  logic        accept;
  logic        reserve;
  logic [15:0] frame_line;              // number of the next accepted line within its frame
  logic [15:0] line_count;              // number of the next accepted line since reset
  logic [15:0] line_number;
  logic [4:0]  write_slot;
  logic [4:0]  collect_slot;
  logic [4:0]  read_slot;
  logic [5:0]  ready_lines;             // collected lines not yet fully read
  logic [1:0]  pending_count;
  logic [1:0]  pending_keep;
  logic [1:0]  pending_keep_next;
  logic [1:0]  pending_count_next;
  logic [1:0]  pending_after_pop;
  logic        pending_pop;
  logic [3:0]  collected;
  logic        line_visible;
  logic [LINES-1:0][31:0] header;
  logic [LINES-1:0] header_clk;

  // ACCEPTANCE
  // A line strobe is ignored unless at least 32 cycles have passed since the last accepted one.
  assign accept = line_captured & (gap == 5'd0);
  assign reserve = accept & (lines_stored != 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 5'd0;
      line_tick <= 1'b0;
      line_too_soon <= 1'b0;
      line_dropped <= 1'b0;
    end else begin
      if (accept) begin
        gap <= 5'd31;
      end else if (gap != 5'd0) begin
        gap <= gap - 5'd1;
      end
      line_tick <= accept;
      line_too_soon <= line_captured & ~accept;
      line_dropped <= accept & ~reserve;
    end
  end

  // LINE NUMBERS
  // A frame strobe with a line strobe makes that line number 0 of the new frame.
  assign line_number = frame_captured ? 16'd0 : frame_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_line <= 16'd0;
      line_count <= 16'd0;
    end else if (accept) begin
      frame_line <= line_number + 16'd1;
      line_count <= line_count + 16'd1;
    end else if (frame_captured) begin
      frame_line <= 16'd0;
    end
  end

  // HEADER RECORDS
  for (genvar k = 0; k < LINES; k++) begin : g_header
    dpp_clock_gate u_gate (
      .clk     (clk),
      .en      (reserve & (write_slot == 5'(k))),
      .test_en (scan_en),
      .gclk    (header_clk[k])
    );

    logic [31:0] record;

    always_ff @(posedge header_clk[k]) begin
      record <= {line_count, line_number};
    end

    assign header[k] = record;
  end

  assign head_header = header[read_slot];

  // OCCUPANCY
  // A slot is taken when its line is accepted and given back one cycle after its last word is sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_stored <= 6'd0;
      write_slot <= 5'd0;
    end else begin
      lines_stored <= lines_stored + 6'(reserve) - 6'(line_sent);
      if (reserve) begin
        write_slot <= write_slot + 5'd1;
      end
    end
  end

  // PENDING LINES
  // Each accepted line waits here, kept or dropped, until the tiles report its shadows with line_done.
  // Two entries cover a tile latency of up to 64 cycles, since accepted strobes are 32 cycles apart.
  assign pending_pop = line_done[0] & (pending_count != 2'd0);
  assign pending_after_pop = pending_count - 2'(pending_pop);

  always_comb begin
    pending_keep_next = pending_pop ? {1'b0, pending_keep[1]} : pending_keep;
    pending_count_next = pending_after_pop;
    if (accept & (pending_after_pop != 2'd2)) begin
      pending_keep_next[pending_after_pop[0]] = reserve;
      pending_count_next = pending_after_pop + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      pending_keep <= 2'd0;
    end else begin
      pending_count <= pending_count_next;
      pending_keep <= pending_keep_next;
    end
  end

  assign collect_start = line_done & {4{(pending_count != 2'd0) & pending_keep[0]}};

  // COLLECTION
  // A line becomes visible to the readout once all four collectors have written their words.
  assign line_visible = &(collected | collect_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collected <= 4'd0;
      collect_slot <= 5'd0;
      ready_lines <= 6'd0;
      read_slot <= 5'd0;
    end else begin
      if (line_visible) begin
        collected <= 4'd0;
        collect_slot <= collect_slot + 5'd1;
      end else begin
        collected <= collected | collect_done;
      end
      ready_lines <= ready_lines + 6'(line_visible) - 6'(line_issued);
      if (line_issued) begin
        read_slot <= read_slot + 5'd1;
      end
    end
  end

  assign line_available = ready_lines != 6'd0;

  // MEMORIES
  // The readout has priority, and a collector writes in a cycle in which its memory is not read.
  for (genvar t = 0; t < 4; t++) begin : g_memory
    logic       read_hit;
    logic [7:0] address;

    assign read_hit = read_request & (read_tile == 2'(t));
    assign collect_grant[t] = collect_request[t] & ~read_hit;
    assign address = read_hit ? {read_slot, read_word} : {collect_slot, collect_word[t]};

    dpp_sram_256x64 u_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .request    (read_hit | collect_request[t]),
      .write      (~read_hit),
      .address    (address),
      .write_data (collect_data[t]),
      .read_data  (read_data[t])
    );
  end

endmodule
