// Control and status registers with the trim and learned memory windows.
module dpp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // slave handshake
  output logic        core_ready,
  input  logic        write_request,
  input  logic [11:2] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_ack,
  output logic        write_error,
  input  logic        read_request,
  input  logic [11:2] read_address,
  output logic        read_ack,
  output logic        read_error,
  output logic [31:0] read_data,
  // settings
  output logic        run,
  output logic        trim_load_start,
  output logic [3:0]  cfg_base_shift,
  output logic [5:0]  cfg_lms_step,
  output logic [7:0]  cfg_dead_time,
  output logic [5:0]  cfg_holdoff,
  output logic [5:0]  cfg_tail_window,
  output logic [12:0] cfg_gate_thr,
  output logic [39:0] cfg_coef,
  // status
  input  logic        aligned,
  input  logic        frame_misaligned,
  input  logic        line_too_soon,
  input  logic        line_dropped,
  input  logic        trim_busy,
  input  logic        learned_busy,
  input  logic [5:0]  lines_stored,
  input  logic [7:0]  pileup,
  // trim memory, loader port
  input  logic        loader_request,
  input  logic [6:0]  loader_address,
  output logic        loader_grant,
  output logic [31:0] trim_read_data,
  // learned memory, writer port
  input  logic        writer_write,
  input  logic [5:0]  writer_address,
  input  logic [31:0] writer_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4450_5031;

  // word addresses
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL        = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h002;
  localparam logic [9:0] ADDRESS_LINES       = 10'h003;
  localparam logic [9:0] ADDRESS_DROP        = 10'h004;
  localparam logic [9:0] ADDRESS_PILEUP      = 10'h005;
  localparam logic [9:0] ADDRESS_BASE_SHIFT  = 10'h008;
  localparam logic [9:0] ADDRESS_LMS_STEP    = 10'h009;
  localparam logic [9:0] ADDRESS_DEAD_TIME   = 10'h00A;
  localparam logic [9:0] ADDRESS_HOLDOFF     = 10'h00B;
  localparam logic [9:0] ADDRESS_TAIL_WINDOW = 10'h00C;
  localparam logic [9:0] ADDRESS_GATE_THR    = 10'h00D;
  localparam logic [9:0] ADDRESS_COEF        = 10'h010;   // four words

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REGISTER,
    READ_TRIM,
    READ_LEARNED,
    READ_WAIT
  } read_state_t;

  read_state_t read_state;

  logic        write_fire;
  logic        write_valid;
  logic        write_trim;
  logic        write_any_strobe;
  logic        write_ctrl;
  logic        write_status;
  logic [1:0]  wait_count;
  logic        read_from_learned;
  logic        read_capture;
  logic        read_trim_hit;
  logic        read_learned_hit;
  logic        read_issue_trim;
  logic        read_issue_learned;
  logic [31:0] register_value;
  logic        register_valid;
  logic [31:0] read_value;
  logic        read_clk;
  logic        frame_misaligned_flag;
  logic        line_too_soon_flag;
  logic        line_dropped_flag;
  logic [15:0] drop_count;
  logic [31:0] pileup_count;
  logic [3:0]  pileup_sum;
  logic        drop_clear;
  logic        pileup_clear;
  logic [32:0] pileup_total;
  logic        pileup_clk;
  logic        trim_request;
  logic [7:0]  trim_address;
  logic        learned_request;
  logic [7:0]  learned_address;
  logic [31:0] learned_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // WRITE DECODE
  // A write is carried out at the first clk edge that sees its request and is answered at the same edge.
  assign write_fire = write_request & ~write_ack;
  assign write_trim = write_address[11:9] == 3'b010;
  assign write_any_strobe = |write_strobe;
  assign write_ctrl = write_fire & (write_address == ADDRESS_CTRL);
  assign write_status = write_fire & (write_address == ADDRESS_STATUS);
  assign drop_clear = write_fire & (write_address == ADDRESS_DROP) & write_any_strobe;
  assign pileup_clear = write_fire & (write_address == ADDRESS_PILEUP) & write_any_strobe;

  always_comb begin
    case (write_address)
      ADDRESS_CTRL,
      ADDRESS_STATUS,
      ADDRESS_DROP,
      ADDRESS_PILEUP,
      ADDRESS_BASE_SHIFT,
      ADDRESS_LMS_STEP,
      ADDRESS_DEAD_TIME,
      ADDRESS_HOLDOFF,
      ADDRESS_TAIL_WINDOW,
      ADDRESS_GATE_THR,
      ADDRESS_COEF,
      ADDRESS_COEF + 10'd1,
      ADDRESS_COEF + 10'd2,
      ADDRESS_COEF + 10'd3: write_valid = 1'b1;
      default:              write_valid = write_trim;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ack <= 1'b0;
      write_error <= 1'b0;
    end else if (write_fire) begin
      write_ack <= 1'b1;
      write_error <= ~write_valid;
    end else if (!write_request) begin
      write_ack <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_ctrl & write_strobe[0]) begin
      run <= write_data[0];
    end
  end

  assign trim_load_start = write_ctrl & write_strobe[0] & write_data[1] & ~trim_busy;

  // SETTINGS
  // Each byte lane of each setting has its own clock gate, enabled by a write with that strobe.
  dpp_config_byte #(.WIDTH(4)) u_base_shift (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_fire & (write_address == ADDRESS_BASE_SHIFT) & write_strobe[0]),
    .data    (write_data[3:0]),
    .value   (cfg_base_shift)
  );

  dpp_config_byte #(.WIDTH(6)) u_lms_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_fire & (write_address == ADDRESS_LMS_STEP) & write_strobe[0]),
    .data    (write_data[5:0]),
    .value   (cfg_lms_step)
  );

  dpp_config_byte #(.WIDTH(8)) u_dead_time (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_fire & (write_address == ADDRESS_DEAD_TIME) & write_strobe[0]),
    .data    (write_data[7:0]),
    .value   (cfg_dead_time)
  );

  dpp_config_byte #(.WIDTH(6)) u_holdoff (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_fire & (write_address == ADDRESS_HOLDOFF) & write_strobe[0]),
    .data    (write_data[5:0]),
    .value   (cfg_holdoff)
  );

  dpp_config_byte #(.WIDTH(6)) u_tail_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_fire & (write_address == ADDRESS_TAIL_WINDOW) & write_strobe[0]),
    .data    (write_data[5:0]),
    .value   (cfg_tail_window)
  );

  dpp_config_byte #(.WIDTH(8)) u_gate_thr_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_fire & (write_address == ADDRESS_GATE_THR) & write_strobe[0]),
    .data    (write_data[7:0]),
    .value   (cfg_gate_thr[7:0])
  );

  dpp_config_byte #(.WIDTH(5)) u_gate_thr_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_fire & (write_address == ADDRESS_GATE_THR) & write_strobe[1]),
    .data    (write_data[12:8]),
    .value   (cfg_gate_thr[12:8])
  );

  for (genvar j = 0; j < 4; j++) begin : g_coef
    dpp_config_byte #(.WIDTH(8)) u_low (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write_fire & (write_address == ADDRESS_COEF + 10'(j)) & write_strobe[0]),
      .data    (write_data[7:0]),
      .value   (cfg_coef[10*j +: 8])
    );

    dpp_config_byte #(.WIDTH(2)) u_high (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write_fire & (write_address == ADDRESS_COEF + 10'(j)) & write_strobe[1]),
      .data    (write_data[9:8]),
      .value   (cfg_coef[10*j+8 +: 2])
    );
  end

  // STICKY STATUS
  // A hardware event in the cycle of a clearing write leaves its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_misaligned_flag <= 1'b0;
      line_too_soon_flag <= 1'b0;
      line_dropped_flag <= 1'b0;
    end else begin
      if (frame_misaligned) begin
        frame_misaligned_flag <= 1'b1;
      end else if (write_status & write_strobe[0] & write_data[1]) begin
        frame_misaligned_flag <= 1'b0;
      end
      if (line_too_soon) begin
        line_too_soon_flag <= 1'b1;
      end else if (write_status & write_strobe[0] & write_data[2]) begin
        line_too_soon_flag <= 1'b0;
      end
      if (line_dropped) begin
        line_dropped_flag <= 1'b1;
      end else if (write_status & write_strobe[0] & write_data[3]) begin
        line_dropped_flag <= 1'b0;
      end
    end
  end

  // EVENT COUNTERS
  // A clearing write keeps the events of its own cycle, so none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, line_dropped};
    end else if (line_dropped & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pileup_sum <= 4'd0;
    end else begin
      pileup_sum <= 4'(pileup[0]) + 4'(pileup[1]) + 4'(pileup[2]) + 4'(pileup[3])
                  + 4'(pileup[4]) + 4'(pileup[5]) + 4'(pileup[6]) + 4'(pileup[7]);
    end
  end

  assign pileup_total = {1'b0, pileup_count} + {29'd0, pileup_sum};

  dpp_clock_gate u_pileup_gate (
    .clk     (clk),
    .en      ((pileup_sum != 4'd0) | pileup_clear),
    .test_en (scan_en),
    .gclk    (pileup_clk)
  );

  always_ff @(posedge pileup_clk or negedge rst_n) begin
    if (!rst_n) begin
      pileup_count <= 32'd0;
    end else if (pileup_clear) begin
      pileup_count <= {28'd0, pileup_sum};
    end else if (pileup_total[32]) begin
      pileup_count <= 32'hFFFF_FFFF;
    end else begin
      pileup_count <= pileup_total[31:0];
    end
  end

  // READ MUX
  always_comb begin
    register_value = 32'd0;
    register_valid = 1'b1;
    case (read_address)
      ADDRESS_ID:          register_value = IDENTIFIER;
      ADDRESS_CTRL:        register_value = {30'd0, trim_busy, run};
      ADDRESS_STATUS:      register_value = {26'd0, learned_busy, trim_busy, line_dropped_flag,
                                             line_too_soon_flag, frame_misaligned_flag, aligned};
      ADDRESS_LINES:       register_value = {26'd0, lines_stored};
      ADDRESS_DROP:        register_value = {16'd0, drop_count};
      ADDRESS_PILEUP:      register_value = pileup_count;
      ADDRESS_BASE_SHIFT:  register_value = {28'd0, cfg_base_shift};
      ADDRESS_LMS_STEP:    register_value = {26'd0, cfg_lms_step};
      ADDRESS_DEAD_TIME:   register_value = {24'd0, cfg_dead_time};
      ADDRESS_HOLDOFF:     register_value = {26'd0, cfg_holdoff};
      ADDRESS_TAIL_WINDOW: register_value = {26'd0, cfg_tail_window};
      ADDRESS_GATE_THR:    register_value = {19'd0, cfg_gate_thr};
      ADDRESS_COEF:        register_value = {22'd0, cfg_coef[9:0]};
      ADDRESS_COEF + 10'd1: register_value = {22'd0, cfg_coef[19:10]};
      ADDRESS_COEF + 10'd2: register_value = {22'd0, cfg_coef[29:20]};
      ADDRESS_COEF + 10'd3: register_value = {22'd0, cfg_coef[39:30]};
      default:             register_valid = 1'b0;
    endcase
  end

  // READ SEQUENCE
  // A register is sampled one cycle after the request is seen, so a write handed over at the same
  // axi_clk edge is already visible. A request withdrawn by the slave abandons the read.
  assign read_trim_hit = read_address[11:9] == 3'b010;
  assign read_learned_hit = read_address[11:8] == 4'h8;
  assign read_issue_trim = (read_state == READ_TRIM) & ~(write_fire & write_trim);
  assign read_issue_learned = (read_state == READ_LEARNED) & ~writer_write;
  assign read_capture = read_request & ((read_state == READ_REGISTER) | ((read_state == READ_WAIT) & (wait_count == 2'd2)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      wait_count <= 2'd0;
      read_from_learned <= 1'b0;
      read_ack <= 1'b0;
      read_error <= 1'b0;
    end else if (!read_request) begin
      read_state <= READ_IDLE;
      read_ack <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (!read_ack) begin
            if (read_trim_hit) begin
              read_state <= READ_TRIM;
            end else if (read_learned_hit) begin
              read_state <= READ_LEARNED;
            end else begin
              read_state <= READ_REGISTER;
            end
          end
        end
        READ_REGISTER: begin
          read_state <= READ_IDLE;
          read_ack <= 1'b1;
          read_error <= ~register_valid;
        end
        READ_TRIM: begin
          if (read_issue_trim) begin
            read_state <= READ_WAIT;
            wait_count <= 2'd0;
            read_from_learned <= 1'b0;
          end
        end
        READ_LEARNED: begin
          if (read_issue_learned) begin
            read_state <= READ_WAIT;
            wait_count <= 2'd0;
            read_from_learned <= 1'b1;
          end
        end
        READ_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            read_state <= READ_IDLE;
            read_ack <= 1'b1;
            read_error <= 1'b0;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    if (read_state == READ_REGISTER) begin
      read_value = register_value;
    end else if (read_from_learned) begin
      read_value = learned_read_data;
    end else begin
      read_value = trim_read_data;
    end
  end

  dpp_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_capture),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // TRIM MEMORY
  // AXI write first, then AXI read, then loader
  assign loader_grant = loader_request & ~(write_fire & write_trim) & ~read_issue_trim;
  assign trim_request = (write_fire & write_trim) | read_issue_trim | loader_request;

  always_comb begin
    if (write_fire & write_trim) begin
      trim_address = {1'b0, write_address[8:2]};
    end else if (read_issue_trim) begin
      trim_address = {1'b0, read_address[8:2]};
    end else begin
      trim_address = {1'b0, loader_address};
    end
  end

  dpp_sram_256x32 u_trim_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .request     (trim_request),
    .write       (write_fire & write_trim),
    .address     (trim_address),
    .write_data  (write_data),
    .byte_enable (write_strobe),
    .read_data   (trim_read_data)
  );

  // LEARNED MEMORY
  // The writer always wins, and an AXI read takes a cycle in which the writer does not write.
  assign learned_request = writer_write | read_issue_learned;

  always_comb begin
    if (writer_write) begin
      learned_address = {2'b00, writer_address};
    end else begin
      learned_address = {2'b00, read_address[7:2]};
    end
  end

  dpp_sram_256x32 u_learned_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .request     (learned_request),
    .write       (writer_write),
    .address     (learned_address),
    .write_data  (writer_data),
    .byte_enable (4'hF),
    .read_data   (learned_read_data)
  );

endmodule
