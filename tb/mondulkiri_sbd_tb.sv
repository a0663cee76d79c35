`timescale 1ns/1ps

module mondulkiri_sbd_tb;

  localparam int PROGRAM_DEPTH = 2048;
  localparam int SAMPLE_DEPTH = 131072;
  localparam int EXPECT_DEPTH = 256;
  localparam int BURST_STRIDE = 128;

  localparam logic [7:0] OP_END = 8'h00, OP_WRITE = 8'h01, OP_READ = 8'h02, OP_POLL = 8'h03;
  localparam logic [7:0] OP_WEDGE = 8'h04, OP_WAIT_IDLE = 8'h05, OP_WAIT_RESULTS = 8'h06;
  localparam logic [7:0] OP_DELAY = 8'h07, OP_LOG_CHECK = 8'h08, OP_FIGURE = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A, OP_BUS_RESET = 8'h0B, OP_HELD_RESPONSE = 8'h0C;
  localparam logic [7:0] OP_FIELDS = 8'h0D, OP_SCAN = 8'h0E, OP_AFE_B = 8'h0F, OP_LOG_FOLLOW = 8'h10;
  localparam logic [7:0] OP_WITHDRAWN = 8'h11;

  localparam logic [15:0] ADDR_ID = 16'h0000, ADDR_LOG = 16'h002C;
  localparam logic [1:0] RESP_OKAY = 2'b00, RESP_SLVERR = 2'b10;

  logic core_clk = 0, aclk = 0, afe_a = 0, afe_b = 0, scan_mode = 0;
  logic core_rst_n = 0, aclk_rst_n = 0;
  logic [2:0] rc_gate = '0, rc_burst = '0;
  logic [15:0] rc_smp [3] = '{default: '0};
  logic res_valid;
  logic [47:0] res_data;

  logic [15:0] awaddr = '0, araddr = '0;
  logic awvalid = 0, wvalid = 0, bready = 0, arvalid = 0, rready = 0;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic awready, wready, bvalid, arready, rvalid;
  logic [1:0] bresp, rresp;
  logic [31:0] rdata;
  logic [7:0] scan_out;

  mondulkiri_sbd dut (
    .core_clk(core_clk), .aclk(aclk), .core_rst_n(core_rst_n), .aclk_rst_n(aclk_rst_n),
    .afe_a(afe_a), .afe_b(afe_b),
    .rc_smp0(rc_smp[0]), .rc_smp1(rc_smp[1]), .rc_smp2(rc_smp[2]),
    .rc_gate(rc_gate), .rc_burst(rc_burst),
    .res_valid(res_valid), .res_data(res_data),
    .s_axi_awaddr(awaddr), .s_axi_awprot(3'b000), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
    .s_axi_wdata(wdata), .s_axi_wstrb(wstrb), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
    .s_axi_araddr(araddr), .s_axi_arprot(3'b000), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready),
    .scan_clk(1'b0), .scan_mode(scan_mode), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  string test_name = "workload";
  real core_period = 0.8889;
  int errors = 0;

  logic [127:0] program_memory [PROGRAM_DEPTH];
  logic [15:0] sample_memory [SAMPLE_DEPTH];
  logic [255:0] expect_memory [EXPECT_DEPTH];
  int expect_total = 0;

  task automatic fail(input string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    errors++;
  endtask

  task automatic abort(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      core_clk = 1;
      aclk = !aclk;
      #(core_period / 2);
      core_clk = 0;
      #(core_period / 2);
    end
  end

  // the synthesizer clocks start off the core grid so that no edges coincide
  initial begin
    #0.137;
    forever #0.5 afe_a = !afe_a;
  end

  // afe_b keeps its phase while stopped, so it restarts on the same grid
  bit afe_b_stopped = 0;

  initial begin
    logic phase = 0;
    #0.291;
    forever begin
      #0.625;
      phase = !phase;
      afe_b = phase && !afe_b_stopped;
    end
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  initial begin
    #300us;
    abort("watchdog expired");
  end

  // sample side
  logic [127:0] wedge_queue [64];
  int wedges_pushed = 0, wedges_done = 0;
  longint fall_cycle [EXPECT_DEPTH];

  task automatic sample_edge(input bit rate);
    if (rate) @(negedge afe_b);
    else @(negedge afe_a);
  endtask

  task automatic drive_wedge(input logic [127:0] command);
    int base, gap, after, finish, expect_index, t;
    int n [3], q [3], skew [3];
    bit rate;
    base = int'(command[119:100]);
    gap = int'(command[45:40]);
    after = int'(command[39:32]);
    rate = command[31];
    expect_index = int'(command[15:0]);
    finish = 0;
    for (int r = 0; r < 3; r++) begin
      n[r] = int'(command[99 - 18 * r -: 7]);
      q[r] = int'(command[92 - 18 * r -: 7]);
      skew[r] = int'(command[85 - 18 * r -: 4]);
      if (q[r] != 0 && skew[r] + n[r] + gap + q[r] > finish) finish = skew[r] + n[r] + gap + q[r];
      if (q[r] == 0 && n[r] != 0 && skew[r] + n[r] > finish) finish = skew[r] + n[r];
    end

    for (t = 0; t < finish + after; t++) begin
      sample_edge(rate);
      for (int r = 0; r < 3; r++) begin
        int beat;
        beat = t - skew[r];
        if (n[r] != 0 && beat >= 0 && beat < n[r]) begin
          rc_gate[r] = 1;
          rc_burst[r] = 0;
          rc_smp[r] = sample_memory[base + (2 * r) * BURST_STRIDE + beat];
        end else if (q[r] != 0 && beat >= n[r] + gap && beat < n[r] + gap + q[r]) begin
          rc_gate[r] = 1;
          rc_burst[r] = 1;
          rc_smp[r] = sample_memory[base + (2 * r + 1) * BURST_STRIDE + beat - n[r] - gap];
        end else begin
          rc_gate[r] = 0;
          rc_smp[r] = 16'($urandom);
        end
      end
      if (t == finish && expect_index < EXPECT_DEPTH) fall_cycle[expect_index] = cycle;
    end
  endtask

  // fields of one reader, each after its own low gap, then a low tail; the other gates fall
  task automatic drive_fields(input logic [127:0] command);
    int base, reader, beats, count, gap, after;
    bit burst, rate;
    base = int'(command[119:100]);
    reader = int'(command[99:98]);
    burst = command[97];
    beats = int'(command[96:90]);
    count = int'(command[89:82]);
    gap = int'(command[81:74]);
    after = int'(command[73:66]);
    rate = command[31];
    for (int field = 0; field < count; field++)
      for (int t = 0; t < gap + beats; t++) begin
        sample_edge(rate);
        rc_gate = 3'(t >= gap) << reader;
        rc_burst[reader] = burst;
        rc_smp[reader] = t >= gap ? sample_memory[base + t - gap] : 16'($urandom);
      end
    for (int t = 0; t < after; t++) begin
      sample_edge(rate);
      rc_gate = '0;
      rc_smp[reader] = 16'($urandom);
    end
  endtask

  initial begin
    forever begin
      wait (wedges_done != wedges_pushed);
      if (wedge_queue[wedges_done % 64][127:120] == OP_FIELDS) drive_fields(wedge_queue[wedges_done % 64]);
      else drive_wedge(wedge_queue[wedges_done % 64]);
      wedges_done++;
    end
  end

  // results
  bit monitor_on = 0;
  int expect_pointer = 0;
  int log_count = 0;
  int idle_write_steps = 0;
  int log_expect [256];
  longint latency [EXPECT_DEPTH];

  function automatic logic [127:0] expected_record(input int index);
    return expect_memory[index][127:0];
  endfunction

  function automatic logic [127:0] expected_mask(input int index);
    return expect_memory[index][255:128];
  endfunction

  task automatic check_result(input logic [47:0] data);
    logic [127:0] record, mask;
    if (expect_pointer >= expect_total) begin
      fail($sformatf("result %012h beyond the %0d expected", data, expect_total));
      return;
    end
    record = expected_record(expect_pointer);
    mask = expected_mask(expect_pointer);
    if (record[39:32] != data[39:32])
      fail($sformatf("result %012h of wedge %0d where wedge %0d was expected", data, data[39:32], record[39:32]));
    else if (((record[47:0] ^ data) & mask[47:0]) != 0)
      fail($sformatf("result %0d of wedge %0d: got %012h, expected %012h", expect_pointer, data[39:32], data,
                     record[47:0]));
    latency[expect_pointer] = cycle - fall_cycle[expect_pointer];
    log_expect[log_count % 256] = expect_pointer;
    log_count++;
    expect_pointer++;
  endtask

  always @(negedge core_clk) begin
    if (monitor_on && core_rst_n && res_valid === 1'b1) check_result(res_data);
    if (monitor_on && core_rst_n && res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown");
  end

  // bus
  logic read_waiting = 0, write_waiting = 0;
  logic [31:0] waiting_rdata;
  logic [1:0] waiting_rresp, waiting_bresp;

  // a response must hold while it waits for ready, whatever happens in the core
  always @(negedge aclk) begin
    if (!aclk_rst_n || scan_mode) begin
      read_waiting = 0;
      write_waiting = 0;
    end else begin
      if (read_waiting && (rvalid !== 1'b1 || rdata !== waiting_rdata || rresp !== waiting_rresp))
        fail($sformatf("read response %08h/%0d changed to %08h/%0d, valid %b, before rready", waiting_rdata,
                       waiting_rresp, rdata, rresp, rvalid));
      if (write_waiting && (bvalid !== 1'b1 || bresp !== waiting_bresp))
        fail($sformatf("write response %0d changed to %0d, valid %b, before bready", waiting_bresp, bresp, bvalid));
      read_waiting = rvalid === 1'b1 && !rready;
      write_waiting = bvalid === 1'b1 && !bready;
      waiting_rdata = rdata;
      waiting_rresp = rresp;
      waiting_bresp = bresp;
    end
  end

  task automatic bus_step();
    @(posedge aclk);
    #0.1;
  endtask

  task automatic before_edge();
    #(2 * core_period - 0.2);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int steps);
    bit aw_done = 0, w_done = 0, b_done = 0;
    int guard = 0;
    steps = 0;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1;
    wvalid = 1;
    bready = 1;
    while (!b_done) begin
      bit aw_take, w_take, b_take;
      before_edge();
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      b_take = bvalid && bready;
      if (b_take) response = bresp;
      bus_step();
      if (aw_take) begin awvalid = 0; aw_done = 1; end
      if (w_take) begin wvalid = 0; w_done = 1; end
      if (b_take) begin
        if (!(aw_done && w_done)) fail("write response ahead of its address or data");
        b_done = 1;
      end
      if (aw_done && w_done) steps++;
      if (++guard > 2000) abort($sformatf("write to %04h never completes", address));
    end
    bready = 0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit r_done = 0;
    int guard = 0;
    araddr = address;
    arvalid = 1;
    rready = 1;
    while (!r_done) begin
      bit ar_take, r_take;
      before_edge();
      ar_take = arvalid && arready;
      r_take = rvalid && rready;
      if (r_take) begin
        data = rdata;
        response = rresp;
      end
      bus_step();
      if (ar_take) arvalid = 0;
      if (r_take) r_done = 1;
      if (++guard > 2000) abort($sformatf("read of %04h never completes", address));
    end
    rready = 0;
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read of %04h: response %0d, expected %0d", address, response, expected_response));
    else if (((data ^ expected) & mask) != 0)
      fail($sformatf("read of %04h: got %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    bus_step();
  endtask

  // commands
  task automatic log_check(input int count);
    int first;
    check_read(ADDR_LOG, 32'(log_count % 256), 32'hFF, RESP_OKAY);
    first = log_count > count ? log_count - count : 0;
    for (int n = first; n < log_count; n++) begin
      int index;
      logic [127:0] record, mask;
      index = log_expect[n % 256];
      record = expected_record(index);
      mask = expected_mask(index);
      for (int w = 0; w < 4; w++)
        check_read(16'h2000 + 16'(16 * (n % 256) + 4 * w), record[32 * w +: 32], mask[32 * w +: 32], RESP_OKAY);
    end
  endtask

  // the newest record is read back to back while results arrive, so that some reads meet a record write
  task automatic log_follow(input int count);
    int reads = 0, waited = 0;
    while (expect_pointer < count) begin
      if (log_count > 0) begin
        int n, index;
        logic [127:0] record, mask;
        n = log_count - 1;
        index = log_expect[n % 256];
        record = expected_record(index);
        mask = expected_mask(index);
        check_read(16'h2000 + 16'(16 * (n % 256) + 4 * (reads % 4)), record[32 * (reads % 4) +: 32],
                   mask[32 * (reads % 4) +: 32], RESP_OKAY);
        reads++;
      end else begin
        bus_step();
      end
      if (++waited > 20000) abort($sformatf("result %0d never arrives, %0d received", expect_pointer, log_count));
    end
    $display("%0d log reads while results arrived", reads);
  endtask

  // the core reset is asserted on the edge that takes the write, so the write is in flight when the
  // reset reaches the core; only a response already given by then may be OKAY
  task automatic core_reset_test(input logic [15:0] address, input logic [31:0] data,
                                 input logic [31:0] old_data);
    int guard = 0, count = 0;
    bit b_done = 0, r_done = 0;
    logic [31:0] value;
    logic [1:0] response;
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    bready = 1;
    while (awvalid || wvalid) begin
      bit aw_take, w_take;
      before_edge();
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      if (bvalid) fail("write answered before it was taken");
      bus_step();
      if (aw_take) awvalid = 0;
      if (w_take) wvalid = 0;
      if (++guard > 2000) abort("write ahead of the core reset never taken");
    end

    core_rst_n = 0;
    while (count < 40 || wedges_done != wedges_pushed) begin
      bit b_take;
      if (count == 3) begin
        araddr = ADDR_ID;
        arvalid = 1;
        rready = 1;
      end
      before_edge();
      b_take = bvalid && bready;
      if (b_take && bresp !== RESP_SLVERR && count > 0)
        fail($sformatf("write cut by the core reset ended with response %0d", bresp));
      if (count >= 3 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        fail("bus ready high during core reset");
      if (count >= 3 && rvalid !== 1'b0) fail("read response during core reset");
      bus_step();
      if (b_take) begin
        bready = 0;
        b_done = 1;
        $display("write cut by the core reset answered %0d, %0d cycles into the reset", bresp, count);
      end
      count++;
    end
    core_rst_n = 1;
    log_count = 0;

    guard = 0;
    while (!(b_done && r_done)) begin
      bit b_take, ar_take, r_take;
      before_edge();
      b_take = bvalid && bready;
      ar_take = arvalid && arready;
      r_take = rvalid && rready;
      if (b_take && bresp !== RESP_SLVERR)
        fail($sformatf("write cut by the core reset ended with response %0d", bresp));
      if (r_take && (rresp !== RESP_OKAY || rdata !== 32'h5BD0_0001))
        fail($sformatf("read after core reset: %08h response %0d", rdata, rresp));
      bus_step();
      if (b_take) begin bready = 0; b_done = 1; end
      if (ar_take) arvalid = 0;
      if (r_take) begin rready = 0; r_done = 1; end
      if (++guard > 2000) abort("bus access after core reset never completes");
    end

    axi_read(address, value, response);
    if (response !== RESP_OKAY || (value !== data && value !== old_data))
      fail($sformatf("entry %04h reads %08h after the cut write, neither %08h nor %08h", address, value,
                     old_data, data));
  endtask

  // the bus reset comes either while the response waits for bready or right after the data phase;
  // the register file finishes the write in both cases and the response is lost
  task automatic bus_reset_test(input logic [15:0] address, input logic [31:0] data, input bit early);
    int guard = 0;
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    bready = 0;
    while (awvalid || wvalid || !(early || bvalid)) begin
      bit aw_take, w_take;
      before_edge();
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      bus_step();
      if (aw_take) awvalid = 0;
      if (w_take) wvalid = 0;
      if (++guard > 2000) abort("write ahead of the bus reset never answered");
    end

    aclk_rst_n = 0;
    for (int count = 0; count < 8; count++) begin
      before_edge();
      if (count >= 3 && bvalid !== 1'b0) fail("write response held through the bus reset");
      bus_step();
    end
    aclk_rst_n = 1;
    bready = 1;
    check_read(address, data, 32'hFFFF_FFFF, RESP_OKAY);
    for (int count = 0; count < 8; count++) begin
      before_edge();
      if (bvalid !== 1'b0) fail("write response after the bus reset");
      bus_step();
    end
    bready = 0;
  endtask

  // the slave raises awready and wready, and before the next edge the bus reset falls and the master,
  // reset with it, drops its valids. no transfer took place, so the target keeps its old value. with
  // after_read the write waits behind a read of the same address
  task automatic withdrawn_write_test(input logic [15:0] address, input logic [31:0] data,
                                      input logic [31:0] old_data, input bit after_read);
    int guard = 0;
    bit read_done = !after_read;
    if (after_read) begin
      araddr = address;
      arvalid = 1;
      rready = 1;
      while (arvalid) begin
        bit ar_take;
        before_edge();
        ar_take = arvalid && arready;
        bus_step();
        if (ar_take) arvalid = 0;
        if (++guard > 2000) abort("read ahead of the withdrawn write never taken");
      end
    end
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    bready = 1;
    while (awready !== 1'b1) begin
      bit r_take;
      before_edge();
      r_take = rvalid && rready;
      if (r_take && (rresp !== RESP_OKAY || rdata !== old_data))
        fail($sformatf("read of %04h ahead of the withdrawn write: %08h response %0d", address, rdata, rresp));
      bus_step();
      if (r_take) begin
        rready = 0;
        read_done = 1;
      end
      if (++guard > 2000) abort("withdrawn write never sees awready");
    end
    if (!read_done) fail("write readies ahead of the read the write waited behind");
    if (wready !== 1'b1) fail("awready without wready");

    aclk_rst_n = 0;
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    for (int count = 0; count < 8; count++) begin
      before_edge();
      if (count >= 3 && (awready !== 1'b0 || wready !== 1'b0 || bvalid !== 1'b0))
        fail("bus outputs high through the bus reset");
      bus_step();
    end
    aclk_rst_n = 1;
    bready = 1;
    check_read(address, old_data, 32'hFFFF_FFFF, RESP_OKAY);
    for (int count = 0; count < 8; count++) begin
      before_edge();
      if (bvalid !== 1'b0) fail("write response after the bus reset");
      bus_step();
    end
    bready = 0;
  endtask

  // the slave raises arready, and before the next edge the bus reset falls and the master, reset with
  // it, drops arvalid. no transfer took place, so no response follows. with after_write the read waits
  // behind a write of data to the same address
  task automatic withdrawn_read_test(input logic [15:0] address, input logic [31:0] data, input bit after_write);
    int guard = 0;
    bit write_done = !after_write;
    if (after_write) begin
      awaddr = address;
      wdata = data;
      wstrb = 4'hF;
      awvalid = 1;
      wvalid = 1;
      bready = 1;
      while (awvalid || wvalid) begin
        bit aw_take, w_take;
        before_edge();
        aw_take = awvalid && awready;
        w_take = wvalid && wready;
        bus_step();
        if (aw_take) awvalid = 0;
        if (w_take) wvalid = 0;
        if (++guard > 2000) abort("write ahead of the withdrawn read never taken");
      end
    end
    araddr = address;
    arvalid = 1;
    rready = 1;
    while (arready !== 1'b1) begin
      bit b_take;
      before_edge();
      b_take = bvalid && bready;
      if (b_take && bresp !== RESP_OKAY)
        fail($sformatf("write of %04h ahead of the withdrawn read: response %0d", address, bresp));
      if (rvalid !== 1'b0) fail("read answered before it was taken");
      bus_step();
      if (b_take) begin
        bready = 0;
        write_done = 1;
      end
      if (++guard > 2000) abort("withdrawn read never sees arready");
    end
    if (!write_done) fail("read ready ahead of the write the read waited behind");

    aclk_rst_n = 0;
    arvalid = 0;
    rready = 0;
    bready = 0;
    for (int count = 0; count < 8; count++) begin
      before_edge();
      if (count >= 3 && (arready !== 1'b0 || rvalid !== 1'b0 || awready !== 1'b0 || wready !== 1'b0
                         || bvalid !== 1'b0))
        fail("bus outputs high through the bus reset");
      bus_step();
    end
    aclk_rst_n = 1;
    rready = 1;
    bready = 1;
    for (int count = 0; count < 12; count++) begin
      before_edge();
      if (rvalid !== 1'b0 || bvalid !== 1'b0) fail("response after the bus reset");
      bus_step();
    end
    rready = 0;
    bready = 0;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 0;
    for (int count = 0; count < 40; count++) begin
      before_edge();
      if (count >= 3 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        fail("bus ready high during core reset");
      bus_step();
    end
    core_rst_n = 1;
    log_count = 0;
    repeat (20) bus_step();
  endtask

  // a read of ID and then a write each wait with ready low while the core is reset; neither answer
  // may change, and the write has already reached the entry
  task automatic held_response_test(input logic [15:0] address, input logic [31:0] data);
    int guard = 0;
    logic [31:0] value;
    logic [1:0] response;
    araddr = ADDR_ID;
    arvalid = 1;
    rready = 0;
    while (rvalid !== 1'b1) begin
      bit ar_take;
      before_edge();
      ar_take = arvalid && arready;
      bus_step();
      if (ar_take) arvalid = 0;
      if (++guard > 2000) abort("read ahead of the held response never answered");
    end
    repeat (4) bus_step();
    pulse_core_reset();
    rready = 1;
    before_edge();
    if (rvalid !== 1'b1 || rresp !== RESP_OKAY || rdata !== 32'h5BD0_0001)
      fail($sformatf("held read answered %08h response %0d valid %b after the core reset", rdata, rresp, rvalid));
    bus_step();
    rready = 0;

    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    bready = 0;
    guard = 0;
    while (bvalid !== 1'b1) begin
      bit aw_take, w_take;
      before_edge();
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      bus_step();
      if (aw_take) awvalid = 0;
      if (w_take) wvalid = 0;
      if (++guard > 2000) abort("write ahead of the held response never answered");
    end
    repeat (4) bus_step();
    pulse_core_reset();
    bready = 1;
    before_edge();
    if (bvalid !== 1'b1 || bresp !== RESP_OKAY)
      fail($sformatf("held write answered %0d valid %b after the core reset", bresp, bvalid));
    bus_step();
    bready = 0;

    axi_read(address, value, response);
    if (response !== RESP_OKAY || value !== data)
      fail($sformatf("entry %04h reads %08h after the held write of %08h", address, value, data));
  endtask

  // switch scan_mode only while every clock is low, so that no root sees a false edge
  task automatic all_clocks_low();
    do @(negedge core_clk);
    while (aclk || afe_a || afe_b);
  endtask

  // with scan_mode high every root takes scan_clk, which rests low here. the result in flight must not
  // appear and a read of ID must wait until scan_mode falls
  task automatic scan_test(input int cycles);
    int results = expect_pointer;
    all_clocks_low();
    scan_mode = 1;
    araddr = ADDR_ID;
    arvalid = 1;
    rready = 1;
    repeat (cycles) @(posedge core_clk);
    if (expect_pointer != results) fail("result with scan_mode high and scan_clk stopped");
    if (arready !== 1'b0 || rvalid !== 1'b0) fail("bus handshake with scan_mode high and scan_clk stopped");

    all_clocks_low();
    scan_mode = 0;
    bus_step();
    check_read(ADDR_ID, 32'h5BD0_0001, 32'hFFFF_FFFF, RESP_OKAY);
  endtask

  // latency runs from the last gate fall of a wedge to its res_valid. field_cycles compares full
  // fields with one-beat fields and iteration_cycles compares four iterations with one, at THRESH 0.
  // each side takes the shortest of its repeats because the crossing into core_clk varies by a cycle
  // or two with the phase of the sample clock
  task automatic figure(input int kind, input int repeats, input int first, input int second);
    longint long_latency, short_latency;
    long_latency = latency[first];
    short_latency = latency[second];
    for (int i = 1; i < repeats; i++) begin
      if (latency[first + i] < long_latency) long_latency = latency[first + i];
      if (latency[second + i] < short_latency) short_latency = latency[second + i];
    end
    // a one-beat field still spends one cycle in the correlator, so it is added back
    if (kind == 0) $display("FIGURE field_cycles %0d", long_latency - short_latency + 1);
    else $display("FIGURE iteration_cycles %0d", (long_latency - short_latency) / 3);
    $display("latency %0d against %0d cycles", long_latency, short_latency);
  endtask

  task automatic run_program();
    int pc = 0;
    while (1) begin
      logic [127:0] command;
      logic [7:0] op;
      logic [1:0] response;
      logic [15:0] address;
      logic [31:0] data, mask;
      if (pc >= PROGRAM_DEPTH) abort("program runs off its end");
      command = program_memory[pc];
      pc++;
      op = command[127:120];
      address = command[119:104];
      data = command[103:72];
      mask = command[71:40];
      case (op)
        OP_WRITE: begin
          int steps;
          axi_write(address, data, command[71:68], response, steps);
          if (response !== command[67:66])
            fail($sformatf("write of %08h to %04h: response %0d, expected %0d", data, address, response,
                           command[67:66]));
          // a write to a macro that the solver is not reading must not wait for it
          if (command[64]) begin
            idle_write_steps = steps;
            $display("table write on an idle block answered in %0d bus cycles", steps);
          end
          if (command[65] && steps != idle_write_steps)
            fail($sformatf("write to %04h answered in %0d bus cycles, %0d on an idle block", address, steps,
                           idle_write_steps));
        end
        OP_READ: check_read(address, data, mask, command[39:38]);
        OP_POLL: begin
          logic [31:0] value;
          int polls = 0;
          do begin
            axi_read(address, value, response);
            if (++polls > 3000) abort($sformatf("%04h never reads %08h", address, data));
          end while ((value & mask) != data);
        end
        OP_WEDGE, OP_FIELDS: begin
          if (wedges_pushed - wedges_done >= 64) abort("wedge queue full");
          wedge_queue[wedges_pushed % 64] = command;
          wedges_pushed++;
        end
        OP_WAIT_IDLE: begin
          wait (wedges_done == wedges_pushed);
          bus_step();
        end
        OP_WAIT_RESULTS: begin
          int waited = 0;
          while (expect_pointer < int'(command[15:0])) begin
            @(posedge core_clk);
            if (++waited > 20000)
              abort($sformatf("result %0d never arrives, %0d received", expect_pointer, log_count));
          end
          bus_step();
        end
        OP_DELAY: wait_cycles(int'(command[31:0]));
        OP_LOG_CHECK: log_check(int'(command[15:0]));
        OP_LOG_FOLLOW: log_follow(int'(command[15:0]));
        OP_FIGURE: figure(int'(command[119:112]), int'(command[111:104]), int'(command[31:16]), int'(command[15:0]));
        OP_CORE_RESET: core_reset_test(address, data, mask);
        OP_BUS_RESET: bus_reset_test(address, data, command[68]);
        OP_WITHDRAWN: begin
          if (command[37]) withdrawn_read_test(address, data, command[36]);
          else withdrawn_write_test(address, data, mask, command[36]);
        end
        OP_HELD_RESPONSE: held_response_test(address, data);
        OP_SCAN: scan_test(int'(command[31:0]));
        OP_AFE_B: afe_b_stopped = command[0];
        OP_END: return;
        default: abort($sformatf("unknown command %02h at %0d", op, pc - 1));
      endcase
    end
  endtask

  initial begin
    string prefix;
    void'($value$plusargs("test=%s", test_name));
    prefix = {"tests/cases/", test_name};
    for (int i = 0; i < PROGRAM_DEPTH; i++) program_memory[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_memory[i] = '0;
      fall_cycle[i] = 0;
      latency[i] = 0;
    end
    for (int i = 0; i < 256; i++) log_expect[i] = 0;
    $readmemh({prefix, "_program.hex"}, program_memory);
    $readmemh({prefix, "_samples.hex"}, sample_memory);
    $readmemh({prefix, "_expect.hex"}, expect_memory);
    for (int i = 0; i < PROGRAM_DEPTH; i++)
      if (program_memory[i][127:120] == OP_END) begin
        expect_total = int'(program_memory[i][15:0]);
        break;
      end
    if (program_memory[0] == '0) abort({"no program for test ", test_name});

    repeat (40) @(posedge aclk);
    #0.1;
    core_rst_n = 1;
    aclk_rst_n = 1;
    repeat (10) bus_step();
    monitor_on = 1;

    run_program();
    if (expect_pointer != expect_total)
      fail($sformatf("%0d of %0d results received", expect_pointer, expect_total));
    $display("%s: %0d results checked", test_name, expect_pointer);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
