// AXI4-Lite slave on the divided clock with a request handshake into the core.
module dpp_axi_slave (
  input  logic        axi_clk,
  input  logic        scan_en,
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
  // core side, all on clk
  input  logic        core_ready,
  input  logic        reset_warning,
  output logic        write_request,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_ack,
  input  logic        write_error,
  output logic        read_request,
  output logic [11:2] read_address,
  input  logic        read_ack,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  logic address_held;
  logic data_held;
  logic write_cut;
  logic write_response_error;
  logic read_held;
  logic read_cut;
  logic read_response_error;
  logic address_accept;
  logic data_accept;
  logic read_accept;
  logic address_full;
  logic data_full;
  logic read_full;
  logic read_return;
  logic address_held_next;
  logic data_held_next;
  logic write_request_next;
  logic write_cut_next;
  logic bvalid_next;
  logic read_held_next;
  logic read_request_next;
  logic read_cut_next;
  logic rvalid_next;
  logic address_clk;
  logic data_clk;
  logic read_address_clk;
  logic read_data_clk;
  logic core_open;

  // The port is open only while the core is out of reset and no reset is on its way.
  assign core_open = core_ready & ~reset_warning;

  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;
  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign address_full = address_held | address_accept;
  assign data_full = data_held | data_accept;
  assign read_full = read_held | read_accept;

  // WRITE CHANNEL
  // A write goes to the core once address and data are both in. A write that is open when a core reset is
  // on its way (either half accepted, no response yet) is cut: it is withdrawn from the core, its missing
  // half is still taken after the release, and it is answered with SLVERR once the core is ready again.
  // No response is raised while a reset is on its way or in progress.
  always_comb begin
    address_held_next = address_full;
    data_held_next = data_full;
    write_request_next = write_request;
    write_cut_next = write_cut;
    bvalid_next = s_axi_bvalid & ~s_axi_bready;
    if (write_cut) begin
      write_request_next = 1'b0;
      if (core_open & address_full & data_full) begin
        write_cut_next = 1'b0;
        address_held_next = 1'b0;
        data_held_next = 1'b0;
        bvalid_next = 1'b1;
      end
    end else if (~core_open & (address_held | data_held | write_request) & ~s_axi_bvalid) begin
      write_request_next = 1'b0;
      write_cut_next = 1'b1;
    end else if (write_request) begin
      if (write_ack) begin
        write_request_next = 1'b0;
        address_held_next = 1'b0;
        data_held_next = 1'b0;
        bvalid_next = 1'b1;
      end
    end else if (address_full & data_full & ~s_axi_bvalid & core_open & ~write_ack) begin
      write_request_next = 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_request <= 1'b0;
      write_cut <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_response_error <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      write_request <= write_request_next;
      write_cut <= write_cut_next;
      s_axi_bvalid <= bvalid_next;
      if (write_cut) begin
        write_response_error <= 1'b1;
      end else if (write_request & write_ack) begin
        write_response_error <= write_error;
      end
      s_axi_awready <= core_open & ~address_held_next & ~bvalid_next;
      s_axi_wready <= core_open & ~data_held_next & ~bvalid_next;
    end
  end

  assign s_axi_bresp = {write_response_error, 1'b0};

  // WRITE FIELDS
  dpp_clock_gate u_address_gate (
    .clk     (axi_clk),
    .en      (address_accept),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= s_axi_awaddr[11:2];
  end

  dpp_clock_gate u_data_gate (
    .clk     (axi_clk),
    .en      (data_accept),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // READ CHANNEL
  // A read that is open when a core reset is on its way is cut in the same way and answered with SLVERR
  // and zero data once the core is ready again.
  always_comb begin
    read_held_next = read_full;
    read_request_next = read_request;
    read_cut_next = read_cut;
    rvalid_next = s_axi_rvalid & ~s_axi_rready;
    read_return = 1'b0;
    if (read_cut) begin
      read_request_next = 1'b0;
      if (core_open) begin
        read_cut_next = 1'b0;
        read_held_next = 1'b0;
        rvalid_next = 1'b1;
        read_return = 1'b1;
      end
    end else if (~core_open & (read_held | read_request) & ~s_axi_rvalid) begin
      read_request_next = 1'b0;
      read_cut_next = 1'b1;
    end else if (read_request) begin
      if (read_ack) begin
        read_request_next = 1'b0;
        read_held_next = 1'b0;
        rvalid_next = 1'b1;
        read_return = 1'b1;
      end
    end else if (read_full & ~s_axi_rvalid & core_open & ~read_ack) begin
      read_request_next = 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      read_held <= 1'b0;
      read_request <= 1'b0;
      read_cut <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_response_error <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_held <= read_held_next;
      read_request <= read_request_next;
      read_cut <= read_cut_next;
      s_axi_rvalid <= rvalid_next;
      if (read_return) begin
        read_response_error <= read_cut | read_error;
      end
      s_axi_arready <= core_open & ~read_held_next & ~rvalid_next & ~read_cut_next;
    end
  end

  assign s_axi_rresp = {read_response_error, 1'b0};

  // READ FIELDS
  dpp_clock_gate u_read_address_gate (
    .clk     (axi_clk),
    .en      (read_accept),
    .test_en (scan_en),
    .gclk    (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= s_axi_araddr[11:2];
  end

  // The data register is reset with the channel so that rdata is never unknown after a reset.
  dpp_clock_gate u_read_data_gate (
    .clk     (axi_clk),
    .en      (read_return | ~s_axi_aresetn),
    .test_en (scan_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!s_axi_aresetn | read_cut) begin
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rdata <= read_data;
    end
  end

endmodule
