module sbd_axi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,
  input  logic        scan_en,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_wdata,
  output logic [3:0]  bus_wstrb,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCEPT_WRITE,
    STATE_ACCEPT_READ,
    STATE_REQUEST,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic   write_turn;
  logic   response_error;
  logic   write_waiting;
  logic   read_waiting;
  logic   accept;
  logic   complete;
  logic   request_clock;
  logic   rdata_clock;

  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign read_waiting = s_axi_arvalid;
  assign accept = state == STATE_ACCEPT_WRITE || state == STATE_ACCEPT_READ;

  // a core reset ends the request with SLVERR unless the register file has already acknowledged
  assign complete = state == STATE_REQUEST && (bus_ack || core_in_reset);

  // transaction control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      write_turn <= 1'b1;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      bus_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (!core_in_reset && !bus_ack) begin
            if (write_waiting && (write_turn || !read_waiting)) begin
              state <= STATE_ACCEPT_WRITE;
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
            end else if (read_waiting) begin
              state <= STATE_ACCEPT_READ;
              s_axi_arready <= 1'b1;
            end
          end
        end
        // a master that a bus reset has withdrawn drops its valids before the handshake edge,
        // so without them nothing was transferred and no request is made
        STATE_ACCEPT_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (write_waiting) begin
            state <= STATE_REQUEST;
            write_turn <= 1'b0;
            bus_request <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_ACCEPT_READ: begin
          s_axi_arready <= 1'b0;
          if (read_waiting) begin
            state <= STATE_REQUEST;
            write_turn <= 1'b1;
            bus_request <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_REQUEST: begin
          if (complete) begin
            state <= STATE_RESPOND;
            bus_request <= 1'b0;
            s_axi_bvalid <= bus_write;
            s_axi_rvalid <= !bus_write;
          end
        end
        STATE_RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= STATE_IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // request data
  sbd_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    bus_write <= state == STATE_ACCEPT_WRITE;
    bus_address <= state == STATE_ACCEPT_WRITE ? s_axi_awaddr : s_axi_araddr;
    bus_wdata <= s_axi_wdata;
    bus_wstrb <= s_axi_wstrb;
  end

  // response
  always_ff @(posedge clk) begin
    if (complete) begin
      response_error <= !bus_ack || bus_error;
    end
  end

  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};

  sbd_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (complete && !bus_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    s_axi_rdata <= bus_rdata & {32{bus_ack}};
  end

endmodule
