module sbd_table_port #(
  parameter logic PAIR = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        hw_enable,
  input  logic [1:0]  hw_macro,
  input  logic [7:0]  hw_word,
  input  logic        hw_half,
  output logic [31:0] hw_data,
  input  logic        fw_request,
  input  logic        fw_write,
  input  logic        fw_macro,
  input  logic [7:0]  fw_word,
  input  logic        fw_half,
  input  logic [31:0] fw_wdata,
  input  logic [3:0]  fw_wstrb,
  output logic        fw_done,
  output logic [31:0] fw_rdata
);

  logic        flight_valid;
  logic        flight_macro;
  logic [7:0]  flight_word;
  logic        flight_half;
  logic        read_valid;
  logic        read_macro;
  logic        read_half;
  logic        data_valid;
  logic        data_clock;
  logic        fw_free;
  logic        fw_access;
  logic        fw_write_access;
  logic [1:0]  hw_select;
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [1:0][7:0]  macro_address;
  logic [1:0][63:0] macro_data;
  logic [63:0] read_word;
  logic [63:0] fw_word_data;
  logic [63:0] merged;

  // address flight
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= hw_enable && hw_macro[1] == PAIR;
    end
  end

  always_ff @(posedge clk) begin
    flight_macro <= hw_macro[0];
    flight_word <= hw_word;
    flight_half <= hw_half;
  end

  // macro access
  assign hw_select[0] = flight_valid && !flight_macro;
  assign hw_select[1] = flight_valid && flight_macro;
  assign fw_free = !hw_select[fw_macro];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_enable[m] = hw_select[m] || (fw_access && fw_macro == m);
    assign macro_write[m] = !hw_select[m] && fw_write_access;
    assign macro_address[m] = hw_select[m] ? flight_word : fw_word;

    sbd_sram_256x64 u_macro (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (merged),
      .read_data  (macro_data[m])
    );
  end

  // select, half and zero
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= flight_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= flight_macro;
    read_half <= flight_half;
  end

  assign read_word = read_macro ? macro_data[1] : macro_data[0];

  // cleared in reset as well, because the solver reads an idle port as zero
  sbd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid || data_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (reset || !read_valid) begin
      hw_data <= '0;
    end else if (read_half) begin
      hw_data <= read_word[63:32];
    end else begin
      hw_data <= read_word[31:0];
    end
  end

  // firmware read-modify-write
  assign fw_word_data = fw_macro ? macro_data[1] : macro_data[0];

  sbd_rmw_port u_rmw (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .request      (fw_request),
    .write        (fw_write),
    .half         (fw_half),
    .wdata        (fw_wdata),
    .wstrb        (fw_wstrb),
    .free         (fw_free),
    .read_word    (fw_word_data),
    .access       (fw_access),
    .write_access (fw_write_access),
    .merged       (merged),
    .done         (fw_done),
    .rdata        (fw_rdata)
  );

endmodule
