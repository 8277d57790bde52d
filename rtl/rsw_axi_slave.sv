// AXI4-Lite slave that passes one access at a time to the register file.
module rsw_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sys_rst_n,            // rst_sys_n after a synchronizer on this clock
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        request,              // four-phase handshake to the system clock
  output logic        request_write,
  output logic        request_write_enable, // some byte strobe set
  output logic [11:2] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        sys_alive,
  input  logic        sys_busy              // clk_sys side holds an access
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } phase_t;

  phase_t      phase;
  logic        engine_read;
  logic        alive_synced;
  logic        acknowledge_synced;
  logic        busy_synced;
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        read_older;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic        write_strobe_any;
  logic [11:2] read_address;
  logic        write_busy;
  logic        read_busy;
  logic        write_accept;
  logic        data_accept;
  logic        read_accept;
  logic        start_read;
  logic        start_write;

  // HANDSHAKE SYNCHRONIZERS
  rsw_sync u_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (sys_alive),
    .data_out (alive_synced)
  );

  // Both taken as busy after reset until the system side is seen idle.
  rsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  rsw_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (sys_busy),
    .data_out (busy_synced)
  );

  // CHANNEL ACCEPT
  // One transaction per channel: a channel takes no new address until the
  // response of the last one has been accepted.
  assign write_busy = (phase != IDLE) && !engine_read;
  assign read_busy  = (phase != IDLE) && engine_read;

  // The alive flag reaches this side two edges late, so the synchronized
  // rst_sys_n takes the ready signals down as soon as the pin falls.
  assign s_axi_awready = sys_rst_n && alive_synced && !write_address_held && !write_busy && !s_axi_bvalid;
  assign s_axi_wready  = sys_rst_n && alive_synced && !write_data_held && !write_busy && !s_axi_bvalid;
  assign s_axi_arready = sys_rst_n && alive_synced && !read_address_held && !read_busy && !s_axi_rvalid;

  assign write_accept = s_axi_awvalid && s_axi_awready;
  assign data_accept  = s_axi_wvalid && s_axi_wready;
  assign read_accept  = s_axi_arvalid && s_axi_arready;

  // ORDER
  // A read goes first only if its address came before the write address. A
  // write address in the same cycle counts as earlier. After a reset of this
  // side alone the system side may still be finishing the old access, so a new
  // one waits until it is seen idle.
  assign start_read  = (phase == IDLE) && !acknowledge_synced && !busy_synced && read_address_held &&
                       (read_older || !write_address_held);
  assign start_write = (phase == IDLE) && !acknowledge_synced && !busy_synced && !start_read &&
                       write_address_held && write_data_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      read_older         <= 1'b0;
      write_address      <= 10'd0;
      write_data         <= 32'd0;
      write_strobe_any   <= 1'b0;
      read_address       <= 10'd0;
    end else begin
      if (write_accept) begin
        write_address_held <= 1'b1;
        write_address      <= s_axi_awaddr[11:2];
      end else if (start_write) begin
        write_address_held <= 1'b0;
      end

      if (data_accept) begin
        write_data_held  <= 1'b1;
        write_data       <= s_axi_wdata;
        write_strobe_any <= |s_axi_wstrb;
      end else if (start_write) begin
        write_data_held  <= 1'b0;
      end

      if (read_accept) begin
        read_address_held <= 1'b1;
        read_address      <= s_axi_araddr[11:2];
        read_older        <= !write_address_held && !write_accept;
      end else if (start_read) begin
        read_address_held <= 1'b0;
      end
    end
  end

  // FOUR-PHASE REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      engine_read <= 1'b0;
      request     <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_read) begin
            phase       <= WAIT_ACKNOWLEDGE;
            engine_read <= 1'b1;
            request     <= 1'b1;
          end else if (start_write) begin
            phase       <= WAIT_ACKNOWLEDGE;
            engine_read <= 1'b0;
            request     <= 1'b1;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_synced) begin
            phase   <= WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // These flops have no reset on purpose. The fields stay unchanged from the
  // rise of the request until the next access starts, also through a reset of
  // this side, so the system side never takes a mix of old and cleared bits.
  always_ff @(posedge clk) begin
    if (start_read) begin
      request_write   <= 1'b0;
      request_address <= read_address;
    end else if (start_write) begin
      request_write        <= 1'b1;
      request_write_enable <= write_strobe_any;
      request_address      <= write_address;
      request_write_data   <= write_data;
    end
  end

  // RESPONSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= 32'd0;
    end else begin
      if (phase == WAIT_ACKNOWLEDGE && acknowledge_synced && !engine_read) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (phase == WAIT_ACKNOWLEDGE && acknowledge_synced && engine_read) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= response_data;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

endmodule
