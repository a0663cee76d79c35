`timescale 1ns/1ps

module xcheck_tb;

  logic        core_clk = 1'b0;
  logic        aclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        aclk_rst_n = 1'b0;
  logic        afe_a = 1'b0;
  logic        afe_b = 1'b0;
  logic [15:0] rc_smp0 = '0;
  logic [15:0] rc_smp1 = '0;
  logic [15:0] rc_smp2 = '0;
  logic [2:0]  rc_gate = '0;
  logic [2:0]  rc_burst = '0;
  logic        res_valid;
  logic [47:0] res_data;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  integer unknown = 0;
  integer checked = 0;
  logic   checking = 1'b0;

  mondulkiri_sbd dut (.*);

  // aclk rises with every second core_clk edge in the same time step, as one synchronous pair
  always begin
    #0.4445;
    core_clk = 1'b1;
    aclk = ~aclk;
    #0.4444;
    core_clk = 1'b0;
  end
  always #0.5 afe_a = ~afe_a;
  initial begin
    #0.137;
    forever #0.625 afe_b = ~afe_b;
  end

  // control outputs
  always @(negedge core_clk) begin
    if (checking) begin
      checked = checked + 1;
      if ((^{res_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, scan_out}) === 1'bx) begin
        if (unknown < 10) $display("unknown control output at %0t ps: %b res_valid=%b awready=%b wready=%b arready=%b bvalid=%b rvalid=%b scan_out=%b",
                                   $time, {res_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, scan_out}, res_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, scan_out);
        unknown = unknown + 1;
      end
      if (s_axi_bvalid && (^s_axi_bresp) === 1'bx) begin
        $display("unknown bresp at %0t ps", $time);
        unknown = unknown + 1;
      end
      if (s_axi_rvalid && (^{s_axi_rresp, s_axi_rdata}) === 1'bx) begin
        $display("unknown rresp or rdata at %0t ps: %b %h", $time, s_axi_rresp, s_axi_rdata);
        unknown = unknown + 1;
      end
    end
  end

  initial begin
    repeat (40) @(posedge aclk);
    core_rst_n = 1'b1;
    aclk_rst_n = 1'b1;
    repeat (8) @(posedge aclk);
    checking = 1'b1;

    // one register write and one read
    @(posedge aclk);
    s_axi_awaddr <= 16'h0020;
    s_axi_wdata <= 32'h0000_0010;
    s_axi_wstrb <= 4'hf;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do @(posedge aclk); while (!s_axi_awready);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do @(posedge aclk); while (!s_axi_bvalid);
    s_axi_araddr <= 16'h0000;
    s_axi_arvalid <= 1'b1;
    do @(posedge aclk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do @(posedge aclk); while (!s_axi_rvalid);

    repeat (400) @(posedge core_clk);
    if (unknown == 0 && checked > 400) $display("XCHECK PASS: %0d cycles, no unknown control output", checked);
    else $display("XCHECK FAIL: %0d unknown of %0d cycles", unknown, checked);
    $finish;
  end

  initial begin
    #5000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
