// Top level of the 32-strip pulse processor with four tiles, line buffers, readout and AXI4-Lite registers.
module dpp_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] adc_data,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic        rd_last,
  input  logic        rd_ready,
  input  logic        line_strobe,
  input  logic        frame_strobe,
  output logic        axi_phase,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // CLOCKS, RESET AND TAGS
  logic       axi_clk;
  logic       core_rst_n;
  logic       reset_warning;
  logic       line_captured;
  logic       frame_captured;
  logic       tag_valid;
  logic [1:0] tag_slot;
  logic       aligned;
  logic       frame_misaligned;
  logic       run;

  dpp_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .line_strobe      (line_strobe),
    .frame_strobe     (frame_strobe),
    .run              (run),
    .axi_clk          (axi_clk),
    .axi_phase        (axi_phase),
    .core_rst_n       (core_rst_n),
    .reset_warning    (reset_warning),
    .line_captured    (line_captured),
    .frame_captured   (frame_captured),
    .tag_valid        (tag_valid),
    .tag_slot         (tag_slot),
    .aligned          (aligned),
    .frame_misaligned (frame_misaligned)
  );

  // AXI SLAVE
  logic        core_ready;
  logic        write_request;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_ack;
  logic        write_error;
  logic        read_request;
  logic [11:2] read_address;
  logic        read_ack;
  logic        read_error;
  logic [31:0] read_data;

  dpp_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .scan_en       (scan_en),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_ready    (core_ready),
    .reset_warning (reset_warning),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_ack     (write_ack),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_ack      (read_ack),
    .read_error    (read_error),
    .read_data     (read_data)
  );

  // REGISTERS
  logic        trim_load_start;
  logic [3:0]  cfg_base_shift;
  logic [5:0]  cfg_lms_step;
  logic [7:0]  cfg_dead_time;
  logic [5:0]  cfg_holdoff;
  logic [5:0]  cfg_tail_window;
  logic [12:0] cfg_gate_thr;
  logic [39:0] cfg_coef;
  logic        line_too_soon;
  logic        line_dropped;
  logic        trim_busy;
  logic        learned_busy;
  logic [5:0]  lines_stored;
  logic [3:0][1:0] pileup;
  logic        loader_request;
  logic [6:0]  loader_address;
  logic        loader_grant;
  logic [31:0] trim_read_data;
  logic        writer_write;
  logic [5:0]  writer_address;
  logic [31:0] writer_data;

  dpp_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_strobe     (write_strobe),
    .write_ack        (write_ack),
    .write_error      (write_error),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_ack         (read_ack),
    .read_error       (read_error),
    .read_data        (read_data),
    .run              (run),
    .trim_load_start  (trim_load_start),
    .cfg_base_shift   (cfg_base_shift),
    .cfg_lms_step     (cfg_lms_step),
    .cfg_dead_time    (cfg_dead_time),
    .cfg_holdoff      (cfg_holdoff),
    .cfg_tail_window  (cfg_tail_window),
    .cfg_gate_thr     (cfg_gate_thr),
    .cfg_coef         (cfg_coef),
    .aligned          (aligned),
    .frame_misaligned (frame_misaligned),
    .line_too_soon    (line_too_soon),
    .line_dropped     (line_dropped),
    .trim_busy        (trim_busy),
    .learned_busy     (learned_busy),
    .lines_stored     (lines_stored),
    .pileup           (pileup),
    .loader_request   (loader_request),
    .loader_address   (loader_address),
    .loader_grant     (loader_grant),
    .trim_read_data   (trim_read_data),
    .writer_write     (writer_write),
    .writer_address   (writer_address),
    .writer_data      (writer_data)
  );

  // TRIM LOADER
  logic [3:0]  trim_wr;
  logic [4:0]  trim_addr;
  logic [27:0] trim_data;

  dpp_trim_loader u_trim_loader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (trim_load_start),
    .busy         (trim_busy),
    .read_request (loader_request),
    .read_address (loader_address),
    .read_grant   (loader_grant),
    .read_data    (trim_read_data),
    .trim_wr      (trim_wr),
    .trim_addr    (trim_addr),
    .trim_data    (trim_data)
  );

  // LEARNED WRITER
  logic [2:0]       lrn_sel;
  logic [3:0][33:0] lrn_data;

  dpp_learned_writer u_learned_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (frame_captured),
    .busy          (learned_busy),
    .lrn_sel       (lrn_sel),
    .lrn_data      (lrn_data),
    .write         (writer_write),
    .write_address (writer_address),
    .write_data    (writer_data)
  );

  // LINE BUFFER
  logic             line_tick;
  logic [3:0]       line_done;
  logic [3:0]       collect_start;
  logic [3:0]       collect_request;
  logic [3:0][2:0]  collect_word;
  logic [3:0][63:0] collect_data;
  logic [3:0]       collect_grant;
  logic [3:0]       collect_done;
  logic             line_available;
  logic [31:0]      head_header;
  logic             buffer_read_request;
  logic [1:0]       buffer_read_tile;
  logic [2:0]       buffer_read_word;
  logic [3:0][63:0] buffer_read_data;
  logic             line_issued;
  logic             line_sent;

  dpp_line_buffer u_line_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .line_captured   (line_captured),
    .frame_captured  (frame_captured),
    .line_tick       (line_tick),
    .line_too_soon   (line_too_soon),
    .line_dropped    (line_dropped),
    .lines_stored    (lines_stored),
    .line_done       (line_done),
    .collect_start   (collect_start),
    .collect_request (collect_request),
    .collect_word    (collect_word),
    .collect_data    (collect_data),
    .collect_grant   (collect_grant),
    .collect_done    (collect_done),
    .line_available  (line_available),
    .head_header     (head_header),
    .read_request    (buffer_read_request),
    .read_tile       (buffer_read_tile),
    .read_word       (buffer_read_word),
    .read_data       (buffer_read_data),
    .line_issued     (line_issued),
    .line_sent       (line_sent)
  );

  // READOUT
  logic [31:0] readout_data;
  logic        readout_valid;
  logic        readout_last;
  logic        readout_ready;

  dpp_readout u_readout (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .line_available (line_available),
    .head_header    (head_header),
    .read_request   (buffer_read_request),
    .read_tile      (buffer_read_tile),
    .read_word      (buffer_read_word),
    .read_data      (buffer_read_data),
    .line_issued    (line_issued),
    .line_sent      (line_sent),
    .rd_data        (readout_data),
    .rd_valid       (readout_valid),
    .rd_last        (readout_last),
    .rd_ready       (readout_ready)
  );

  // TILES
  // Tile t's east exchange output meets tile t+1's west input, and the outer inputs are tied to zero.
  // The readout bus crosses u_tile1 through its feedthrough, and the other tiles' feedthrough inputs are tied.
  logic [3:0][14:0]  west_in;
  logic [3:0][14:0]  west_out;
  logic [3:0][14:0]  east_in;
  logic [3:0][14:0]  east_out;
  logic [3:0][2:0]   line_sel;
  logic [3:0][63:0]  line_data;
  logic [3:0][33:0]  feedthrough_down;
  logic [3:0]        feedthrough_up;

  assign west_in[0] = 15'd0;
  assign east_in[3] = 15'd0;

  for (genvar t = 1; t < 4; t++) begin : g_neighbour
    assign west_in[t] = east_out[t-1];
    assign east_in[t-1] = west_out[t];
  end

  assign rd_data = feedthrough_down[1][31:0];
  assign rd_valid = feedthrough_down[1][32];
  assign rd_last = feedthrough_down[1][33];
  assign readout_ready = feedthrough_up[1];

  assign scan_out = 10'd0;

  for (genvar t = 0; t < 4; t++) begin : g_collector
    dpp_line_collector u_collector (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .start         (collect_start[t]),
      .line_sel      (line_sel[t]),
      .line_data     (line_data[t]),
      .write_request (collect_request[t]),
      .write_word    (collect_word[t]),
      .write_data    (collect_data[t]),
      .write_grant   (collect_grant[t]),
      .done          (collect_done[t])
    );
  end

  dpp_tile u_tile0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (),
    .adc_data        (adc_data[23:0]),
    .tag_valid       (tag_valid),
    .tag_slot        (tag_slot),
    .line_tick       (line_tick),
    .cfg_base_shift  (cfg_base_shift),
    .cfg_lms_step    (cfg_lms_step),
    .cfg_dead_time   (cfg_dead_time),
    .cfg_holdoff     (cfg_holdoff),
    .cfg_tail_window (cfg_tail_window),
    .cfg_gate_thr    (cfg_gate_thr),
    .cfg_coef        (cfg_coef),
    .trim_wr         (trim_wr[0]),
    .trim_addr       (trim_addr),
    .trim_data       (trim_data),
    .lrn_sel         (lrn_sel),
    .lrn_data        (lrn_data[0]),
    .line_sel        (line_sel[0]),
    .line_data       (line_data[0]),
    .line_done       (line_done[0]),
    .pileup          (pileup[0]),
    .nbr_w_in        (west_in[0]),
    .nbr_e_in        (east_in[0]),
    .nbr_w_out       (west_out[0]),
    .nbr_e_out       (east_out[0]),
    .ft_down_in      (34'd0),
    .ft_down_out     (feedthrough_down[0]),
    .ft_up_in        (1'b0),
    .ft_up_out       (feedthrough_up[0])
  );

  dpp_tile u_tile1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (),
    .adc_data        (adc_data[47:24]),
    .tag_valid       (tag_valid),
    .tag_slot        (tag_slot),
    .line_tick       (line_tick),
    .cfg_base_shift  (cfg_base_shift),
    .cfg_lms_step    (cfg_lms_step),
    .cfg_dead_time   (cfg_dead_time),
    .cfg_holdoff     (cfg_holdoff),
    .cfg_tail_window (cfg_tail_window),
    .cfg_gate_thr    (cfg_gate_thr),
    .cfg_coef        (cfg_coef),
    .trim_wr         (trim_wr[1]),
    .trim_addr       (trim_addr),
    .trim_data       (trim_data),
    .lrn_sel         (lrn_sel),
    .lrn_data        (lrn_data[1]),
    .line_sel        (line_sel[1]),
    .line_data       (line_data[1]),
    .line_done       (line_done[1]),
    .pileup          (pileup[1]),
    .nbr_w_in        (west_in[1]),
    .nbr_e_in        (east_in[1]),
    .nbr_w_out       (west_out[1]),
    .nbr_e_out       (east_out[1]),
    .ft_down_in      ({readout_last, readout_valid, readout_data}),
    .ft_down_out     (feedthrough_down[1]),
    .ft_up_in        (rd_ready),
    .ft_up_out       (feedthrough_up[1])
  );

  dpp_tile u_tile2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (),
    .adc_data        (adc_data[71:48]),
    .tag_valid       (tag_valid),
    .tag_slot        (tag_slot),
    .line_tick       (line_tick),
    .cfg_base_shift  (cfg_base_shift),
    .cfg_lms_step    (cfg_lms_step),
    .cfg_dead_time   (cfg_dead_time),
    .cfg_holdoff     (cfg_holdoff),
    .cfg_tail_window (cfg_tail_window),
    .cfg_gate_thr    (cfg_gate_thr),
    .cfg_coef        (cfg_coef),
    .trim_wr         (trim_wr[2]),
    .trim_addr       (trim_addr),
    .trim_data       (trim_data),
    .lrn_sel         (lrn_sel),
    .lrn_data        (lrn_data[2]),
    .line_sel        (line_sel[2]),
    .line_data       (line_data[2]),
    .line_done       (line_done[2]),
    .pileup          (pileup[2]),
    .nbr_w_in        (west_in[2]),
    .nbr_e_in        (east_in[2]),
    .nbr_w_out       (west_out[2]),
    .nbr_e_out       (east_out[2]),
    .ft_down_in      (34'd0),
    .ft_down_out     (feedthrough_down[2]),
    .ft_up_in        (1'b0),
    .ft_up_out       (feedthrough_up[2])
  );

  dpp_tile u_tile3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (),
    .adc_data        (adc_data[95:72]),
    .tag_valid       (tag_valid),
    .tag_slot        (tag_slot),
    .line_tick       (line_tick),
    .cfg_base_shift  (cfg_base_shift),
    .cfg_lms_step    (cfg_lms_step),
    .cfg_dead_time   (cfg_dead_time),
    .cfg_holdoff     (cfg_holdoff),
    .cfg_tail_window (cfg_tail_window),
    .cfg_gate_thr    (cfg_gate_thr),
    .cfg_coef        (cfg_coef),
    .trim_wr         (trim_wr[3]),
    .trim_addr       (trim_addr),
    .trim_data       (trim_data),
    .lrn_sel         (lrn_sel),
    .lrn_data        (lrn_data[3]),
    .line_sel        (line_sel[3]),
    .line_data       (line_data[3]),
    .line_done       (line_done[3]),
    .pileup          (pileup[3]),
    .nbr_w_in        (west_in[3]),
    .nbr_e_in        (east_in[3]),
    .nbr_w_out       (west_out[3]),
    .nbr_e_out       (east_out[3]),
    .ft_down_in      (34'd0),
    .ft_down_out     (feedthrough_down[3]),
    .ft_up_in        (1'b0),
    .ft_up_out       (feedthrough_up[3])
  );

endmodule
