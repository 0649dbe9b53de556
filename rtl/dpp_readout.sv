// Sends each stored line as a header and 64 words on the valid/ready readout bus.
module dpp_readout #(
  parameter int FIFO_WORDS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // line buffer
  input  logic             line_available,
  input  logic [31:0]      head_header,
  output logic             read_request,
  output logic [1:0]       read_tile,
  output logic [2:0]       read_word,
  input  logic [3:0][63:0] read_data,
  output logic             line_issued,     // the line's last memory read is issued
  output logic             line_sent,       // one-cycle pulse after the line's last word is taken
  // bus
  output logic [31:0]      rd_data,
  output logic             rd_valid,
  output logic             rd_last,
  input  logic             rd_ready
);

  localparam int POINTER_BITS = $clog2(FIFO_WORDS);
  localparam int CREDIT_BITS = $clog2(FIFO_WORDS + 1);

  typedef struct packed {
    logic       header;
    logic       read;
    logic [1:0] tile;
    logic       last;
  } item_t;

  logic                    header_next;
  logic [4:0]              strip;
  logic                    read_before;      // a memory read was issued last cycle
  logic [CREDIT_BITS-1:0]  credit;           // free FIFO words not yet promised to an item in flight
  logic                    issue_header;
  logic                    issue_read;
  item_t                   issued;
  item_t                   in_memory;
  item_t                   arriving;
  logic [63:0]             arriving_data;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_second;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0]  count;
  logic                    pop;
  logic [FIFO_WORDS-1:0][31:0] entry_data;
  logic [FIFO_WORDS-1:0]   entry_last;
  logic [FIFO_WORDS-1:0]   entry_clk;
  logic [31:0]             head_data;
  logic                    head_last;
  logic                    skid_valid;
  logic [31:0]             skid_data;
  logic                    skid_last;
  logic                    skid_clk;
  logic                    output_free;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                      input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= FIFO_WORDS) begin
      sum = sum - FIFO_WORDS;
    end
    return POINTER_BITS'(sum);
  endfunction

  // ISSUE
  // One memory read gives two bus words, so reads are issued at most every second cycle and the
  // collectors always find a free cycle. A header takes no memory cycle.
  assign issue_header = line_available & header_next & (credit >= CREDIT_BITS'(1));
  assign issue_read = ~header_next & ~read_before & (credit >= CREDIT_BITS'(2));
  assign read_request = issue_read;
  assign read_tile = strip[4:3];
  assign read_word = strip[2:0];
  assign line_issued = issue_read & (strip == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_next <= 1'b1;
      strip <= 5'd0;
      read_before <= 1'b0;
    end else begin
      read_before <= issue_read;
      if (issue_header) begin
        header_next <= 1'b0;
      end
      if (issue_read) begin
        strip <= strip + 5'd1;
        if (strip == 5'd31) begin
          header_next <= 1'b1;
        end
      end
    end
  end

  // ROUND TRIP
  // Items follow the memory's latency of three cycles from the request to its registered data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      in_memory <= '0;
      arriving <= '0;
    end else begin
      issued.header <= issue_header;
      issued.read <= issue_read;
      issued.tile <= strip[4:3];
      issued.last <= strip == 5'd31;
      in_memory <= issued;
      arriving <= in_memory;
    end
  end
  assign arriving_data = read_data[arriving.tile];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(FIFO_WORDS);
    end else begin
      credit <= credit - CREDIT_BITS'(issue_header) - (issue_read ? CREDIT_BITS'(2) : '0) + CREDIT_BITS'(pop);
    end
  end

  // PREFETCH FIFO
  assign write_pointer_second = advance(write_pointer, 1);

  for (genvar k = 0; k < FIFO_WORDS; k++) begin : g_entry
    logic first;
    logic second;

    assign first = (arriving.header | arriving.read) & (write_pointer == POINTER_BITS'(k));
    assign second = arriving.read & (write_pointer_second == POINTER_BITS'(k));

    dpp_clock_gate u_gate (
      .clk     (clk),
      .en      (first | second),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    logic [31:0] data;
    logic        last;

    always_ff @(posedge entry_clk[k]) begin
      if (second) begin
        data <= arriving_data[63:32];
        last <= arriving.last;
      end else if (arriving.header) begin
        data <= head_header;
        last <= 1'b0;
      end else begin
        data <= arriving_data[31:0];
        last <= 1'b0;
      end
    end

    assign entry_data[k] = data;
    assign entry_last[k] = last;
  end

  assign pop = (count != '0) & ~skid_valid;
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (arriving.read) begin
        write_pointer <= advance(write_pointer, 2);
      end else if (arriving.header) begin
        write_pointer <= write_pointer_second;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer, 1);
      end
      count <= count + CREDIT_BITS'(arriving.header) + (arriving.read ? CREDIT_BITS'(2) : '0) - CREDIT_BITS'(pop);
    end
  end

  // SKID BUFFER AND OUTPUT REGISTERS
  // The FIFO never looks at rd_ready. A word taken while the output holds goes into the skid register.
  // rd_ready only steers the output registers, the skid flag and line_sent, so its late arrival
  // through the feedthrough meets a short path. The output registers drive the feedthrough directly.
  assign output_free = ~rd_valid | rd_ready;

  dpp_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (~skid_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_last <= head_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= 32'd0;
      rd_last <= 1'b0;
      line_sent <= 1'b0;
    end else begin
      line_sent <= rd_valid & rd_ready & rd_last;
      if (output_free) begin
        skid_valid <= 1'b0;
        rd_valid <= skid_valid | pop;
        if (skid_valid) begin
          rd_data <= skid_data;
          rd_last <= skid_last;
        end else if (pop) begin
          rd_data <= head_data;
          rd_last <= head_last;
        end else begin
          rd_last <= 1'b0;
        end
      end else begin
        skid_valid <= skid_valid | pop;
      end
    end
  end

endmodule
