module sbd_wedge_count (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [2:0] gate_q,
  input  logic [2:0] field_open,
  input  logic [2:0] handover_busy,
  input  logic [7:0] quiet_applied,
  input  logic       pause_request,
  output logic [7:0] wedge,
  output logic       paused,
  output logic       pause_ack
);

  logic [2:0] gate_previous;
  logic [7:0] quiet_count;
  logic [7:0] quiet_cycles;
  logic       pause_release;
  logic       quiet_clock;
  logic       quiet_reached;
  logic       wedge_advance;
  logic       wedge_load;
  logic       wedge_clock;
  logic [7:0] wedge_q;
  logic       pause_request_sync;

  // gap detection
  always_ff @(posedge clk) begin
    gate_previous <= gate_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= 8'd255;
    end else if (|gate_q) begin
      quiet_count <= 8'd0;
    end else if (quiet_count != 8'd255) begin
      quiet_count <= quiet_count + 8'd1;
    end
  end

  assign quiet_reached = quiet_count >= quiet_cycles;
  assign wedge_advance = |(gate_q & ~gate_previous) & quiet_reached;

  // wedge number
  assign wedge_load = wedge_advance | reset;

  sbd_clock_gate u_wedge_gate (
    .clk         (clk),
    .enable      (wedge_load),
    .test_enable (scan_en),
    .gated_clk   (wedge_clock)
  );

  always_ff @(posedge wedge_clock) begin
    if (reset) begin
      wedge_q <= 8'd0;
    end else begin
      wedge_q <= wedge;
    end
  end

  // a field that starts on the advancing beat already takes the new number
  assign wedge = wedge_q + {7'd0, wedge_advance};

  // pause handshake
  sbd_sync u_sync_pause (
    .clk (clk),
    .d   (pause_request),
    .q   (pause_request_sync)
  );

  assign pause_release = paused & ~pause_request_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      paused <= 1'b0;
    end else if (!pause_request_sync) begin
      paused <= 1'b0;
    end else if (~|gate_q & quiet_reached & ~|field_open & ~|handover_busy) begin
      paused <= 1'b1;
    end
  end

  assign pause_ack = paused;

  // GAP.quiet is copied at the end of a pause, when the register file has held its applied
  // value since before the request fell
  sbd_clock_gate u_quiet_gate (
    .clk         (clk),
    .enable      (reset | pause_release),
    .test_enable (scan_en),
    .gated_clk   (quiet_clock)
  );

  always_ff @(posedge quiet_clock) begin
    if (reset) begin
      quiet_cycles <= 8'd32;
    end else begin
      quiet_cycles <= quiet_applied;
    end
  end

endmodule
