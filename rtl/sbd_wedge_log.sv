module sbd_wedge_log (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         log_write,
  input  logic [127:0] log_record,
  output logic [7:0]   next_index,
  input  logic         fw_request,
  input  logic [7:0]   fw_record,
  input  logic [1:0]   fw_word,
  output logic         fw_done,
  output logic [31:0]  fw_rdata
);

  logic         fw_pending;
  logic         fw_read;
  logic         fw_capture;
  logic         rdata_clock;
  logic [127:0] record_data;

  // ring pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= 8'd0;
    end else if (log_write) begin
      next_index <= next_index + 8'd1;
    end
  end

  // firmware reads wait for a cycle without a log write
  assign fw_read = fw_pending && !log_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      fw_pending <= 1'b0;
      fw_capture <= 1'b0;
      fw_done <= 1'b0;
    end else begin
      fw_pending <= fw_request || (fw_pending && log_write);
      fw_capture <= fw_read;
      fw_done <= fw_capture;
    end
  end

  sbd_sram_256x128 u_log (
    .clk        (clk),
    .enable     (log_write || fw_read),
    .write      (log_write),
    .address    (log_write ? next_index : fw_record),
    .write_data (log_record),
    .read_data  (record_data)
  );

  sbd_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (fw_capture),
    .test_enable (scan_en),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    fw_rdata <= record_data[32*fw_word +: 32];
  end

endmodule
