`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 256;
  localparam int DEPTH = 4096;
  localparam real PERIOD = 5.0;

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
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mondulkiri_sbd dut (.*);

  int length [CHAINS];
  int invert [CHAINS];
  logic sent [CHAINS][DEPTH];
  logic seen [CHAINS][DEPTH];
  logic [30:0] lfsr [CHAINS];
  int cycles;
  int failures = 0;

  task automatic report(input bit passed, input string message);
    if (passed) begin
      $display("PASS %s", message);
    end else begin
      $display("FAIL %s", message);
      failures++;
    end
  endtask

  // one scan_clk period, outputs sampled just before the falling edge
  task automatic shift(output logic [7:0] value);
    #(PERIOD / 2);
    scan_clk = 1'b1;
    #(PERIOD * 0.4);
    value = scan_out;
    #(PERIOD * 0.1);
    scan_clk = 1'b0;
  endtask

  // the smallest delay at which the output repeats the input in the window, or -1
  // Icarus crashes on a variable declared inside a loop of an automatic function, so both live at the top.
  function automatic int delay_of(int chain, bit inverted);
    bit match;
    int k;
    for (int delay = 1; delay + WINDOW <= cycles; delay++) begin
      match = 1;
      for (k = delay - 1; k < cycles && match; k++) begin
        match = seen[chain][k] === (sent[chain][k - delay + 1] ^ inverted);
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    logic [7:0] value;
    int longest;
    int measured;
    bit inverted;
    bit low;
    int given;
    string expected;
    string found;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      invert[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), given)) length[chain] = given;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), given)) invert[chain] = given;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 31'h5a5a_1234 ^ (31'h0101_0101 * (chain + 1));
    end
    if (longest <= 0) longest = DEPTH / 2;
    cycles = longest + WINDOW;
    if (cycles > DEPTH) begin
      report(0, $sformatf("chains of %0d flops exceed the bench depth", longest));
      $finish;
    end

    // mission mode first, with every flop unknown
    low = 1;
    repeat (8) begin
      shift(value);
      if (value !== 8'h00) low = 0;
    end
    report(low, "scan_out low with scan_mode 0 before the shift");

    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain][k] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][k] = value[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = delay_of(chain, invert[chain]);
      inverted = invert[chain];
      if (measured < 0) begin
        measured = delay_of(chain, !invert[chain]);
        inverted = !invert[chain];
      end
      if (length[chain] < 0) expected = "trace broken";
      else if (invert[chain]) expected = $sformatf("%0d flops inverting", length[chain]);
      else expected = $sformatf("%0d flops not inverting", length[chain]);
      if (measured < 0) found = "no delay that repeats the input";
      else if (inverted) found = $sformatf("%0d flops inverting", measured);
      else found = $sformatf("%0d flops not inverting", measured);
      report(measured == length[chain] && inverted == invert[chain] && measured > 0,
             $sformatf("chain %0d: netlist %s, shift over %0d cycles gives %s", chain, expected, cycles, found));
    end

    // back to mission mode with loaded chains and scan_in still moving
    scan_mode = 1'b0;
    low = 1;
    repeat (32) begin
      scan_in = ~scan_in;
      shift(value);
      if (value !== 8'h00) low = 0;
    end
    report(low, "scan_out low with scan_mode 0 after the shift");

    $display("SHIFT %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
