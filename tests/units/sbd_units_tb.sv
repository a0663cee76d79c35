`timescale 1ns/1ps

module sbd_units_tb #(
  parameter int CORR_WIDTH = 4
);

  localparam int FIELD_WORDS = 18;
  localparam int MAX_FIELDS = 1024;
  localparam int MAX_DIRECT = 1024;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #0.4445 clk = !clk;

  logic [63:0] fields [1 + FIELD_WORDS * MAX_FIELDS];
  logic [63:0] field_results [MAX_FIELDS];
  logic [63:0] pairs [3 + 4 * MAX_FIELDS];
  logic [63:0] direct [1 + 3 * MAX_DIRECT];
  int field_count;
  int pair_count;
  int direct_count;
  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input int index, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %s %0d: got %h, expected %h (cycle %0d)", what, index, actual, expected, cycle);
      end
    end
  endtask

  // devices under test
  logic               field_valid;
  logic               field_take;
  logic               field_burst;
  logic [1:0]         field_slot;
  logic [6:0]         field_beats;
  logic [7:0]         field_wedge;
  logic [3:0]         field_drops;
  logic [4:0]         zone_applied;
  logic [15:0]        freq_n_applied;
  logic [15:0]        freq_q_applied;
  logic               read_enable;
  logic               read_buffer;
  logic [5:0]         read_address;
  logic               read_done;
  logic [63:0]        read_data;
  logic               unpaired_pulse;
  logic [3:0]         drops_add;
  logic               drops_valid;
  logic               pair_valid;
  logic               pair_ready;
  logic signed [23:0] n_i;
  logic signed [23:0] n_q;
  logic signed [23:0] q_i;
  logic signed [23:0] q_q;
  logic [7:0]         pair_wedge;
  logic [4:0]         pair_zone;
  logic               result_valid;
  logic               result_ready;
  logic signed [15:0] position;
  logic [15:0]        amp_n;
  logic [15:0]        amp_q;
  logic [15:0]        quality;
  logic [7:0]         result_wedge;
  logic [4:0]         result_zone;

  sbd_correlator #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_correlator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .field_valid    (field_valid),
    .field_take     (field_take),
    .field_burst    (field_burst),
    .field_slot     (field_slot),
    .field_beats    (field_beats),
    .field_wedge    (field_wedge),
    .field_drops    (field_drops),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_address   (read_address),
    .read_done      (read_done),
    .read_data      (read_data),
    .zone_applied   (zone_applied),
    .freq_n_applied (freq_n_applied),
    .freq_q_applied (freq_q_applied),
    .unpaired_pulse (unpaired_pulse),
    .drops_add      (drops_add),
    .drops_valid    (drops_valid),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .n_i            (n_i),
    .n_q            (n_q),
    .q_i            (q_i),
    .q_q            (q_q),
    .pair_wedge     (pair_wedge),
    .pair_zone      (pair_zone)
  );

  sbd_metric u_metric (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .n_i          (n_i),
    .n_q          (n_q),
    .q_i          (q_i),
    .q_q          (q_q),
    .pair_wedge   (pair_wedge),
    .pair_zone    (pair_zone),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .position     (position),
    .amp_n        (amp_n),
    .amp_q        (amp_q),
    .quality      (quality),
    .result_wedge (result_wedge),
    .result_zone  (result_zone)
  );

  logic               direct_valid;
  logic               direct_ready;
  logic               direct_result_valid;
  logic signed [15:0] direct_position;
  logic [15:0]        direct_amp_n;
  logic [15:0]        direct_amp_q;
  logic [15:0]        direct_quality;
  logic [7:0]         direct_wedge;
  logic [4:0]         direct_zone;
  int                 direct_sent;
  int                 direct_seen;

  sbd_metric u_metric_direct (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .pair_valid   (direct_valid),
    .pair_ready   (direct_ready),
    .n_i          (direct[1 + 3 * direct_sent][47:24]),
    .n_q          (direct[1 + 3 * direct_sent][23:0]),
    .q_i          (direct[2 + 3 * direct_sent][47:24]),
    .q_q          (direct[2 + 3 * direct_sent][23:0]),
    .pair_wedge   (8'(direct_sent)),
    .pair_zone    (5'(direct_sent)),
    .result_valid (direct_result_valid),
    .result_ready (1'b1),
    .position     (direct_position),
    .amp_n        (direct_amp_n),
    .amp_q        (direct_amp_q),
    .quality      (direct_quality),
    .result_wedge (direct_wedge),
    .result_zone  (direct_zone)
  );

  // field source
  int          present_index = 0;
  int          taken_index = 0;
  int          wait_count = 0;
  int          read_field;
  logic [63:0] record;
  logic [63:0] frequencies;
  logic [63:0] read_word;
  longint      take_cycle [MAX_FIELDS];

  assign record = fields[1 + FIELD_WORDS * present_index];
  assign frequencies = fields[2 + FIELD_WORDS * present_index];
  assign field_burst = record[0];
  assign field_slot = record[9:8];
  assign field_beats = record[22:16];
  assign field_wedge = record[31:24];
  assign field_drops = record[35:32];
  assign zone_applied = record[44:40];
  assign freq_n_applied = frequencies[15:0];
  assign freq_q_applied = frequencies[31:16];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      field_valid <= 1'b0;
      wait_count <= int'(record[63:48]);
    end else if (field_valid && field_take) begin
      take_cycle[present_index] <= cycle;
      taken_index <= present_index;
      present_index <= present_index + 1;
      if (present_index + 1 < field_count && fields[1 + FIELD_WORDS * (present_index + 1)][63:48] == 16'd0) begin
        field_valid <= 1'b1;
      end else begin
        field_valid <= 1'b0;
        wait_count <= int'(fields[1 + FIELD_WORDS * (present_index + 1)][63:48]) - 1;
      end
    end else if (!field_valid && present_index < field_count) begin
      if (wait_count <= 0) begin
        field_valid <= 1'b1;
      end else begin
        wait_count <= wait_count - 1;
      end
    end
  end

  // buffer read port, data one cycle after the request as from the macro
  assign read_field = field_take ? present_index : taken_index;

  always @(posedge clk) begin
    if (read_enable) begin
      logic [63:0] owner;
      owner = fields[1 + FIELD_WORDS * read_field];
      check("read buffer", read_field, 64'(read_buffer), 64'(owner[0]));
      check("read slot", read_field, 64'(read_address[5:4]), 64'(owner[9:8]));
      check("read past field", read_field, 64'(read_address[3:0] > 4'((owner[22:16] - 1) >> 2)), 64'd0);
      read_word <= fields[3 + FIELD_WORDS * read_field + int'(read_address[3:0])];
    end
  end

  assign read_data = read_word;

  // releases
  // each field is released once, with the read of its last word or at its own take, and every earlier
  // field before that take, because the capture unit frees slots by counting releases in take order
  int released = 0;
  int taken = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (field_valid && field_take) begin
        check("released before take", taken, 64'(released), 64'(taken));
        taken <= taken + 1;
      end
      if (read_done) begin
        logic [63:0] owner;
        owner = fields[1 + FIELD_WORDS * read_field];
        check("release order", released, 64'(read_field), 64'(released));
        check("release read", released, 64'(read_enable), 64'd1);
        check("release word", released, 64'(read_address[3:0]), 64'((owner[22:16] - 1) >> 2));
        released <= released + 1;
      end
    end
  end

  // correlator results
  int     complete_index = 0;
  longint latency = 0;
  longint interval = 0;

  always @(posedge clk) begin
    if (!reset && u_correlator.complete) begin
      check("field i/q", complete_index, {16'd0, 24'(u_correlator.accumulator_i), 24'(u_correlator.accumulator_q)}, field_results[complete_index]);
      if (complete_index == 1) begin
        latency <= cycle - take_cycle[1];
      end
      complete_index <= complete_index + 1;
    end
    if (!reset && field_valid && field_take && present_index >= 3 && present_index <= 7) begin
      if (cycle - take_cycle[present_index - 1] > interval) begin
        interval <= cycle - take_cycle[present_index - 1];
      end
    end
  end

  // pairs and metric results
  int   pair_index = 0;
  int   result_index = 0;
  int   unpaired = 0;
  int   drops = 0;
  logic [15:0] lfsr = 16'hace1;

  assign result_ready = lfsr[1:0] != 2'b00;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (!reset) begin
      if (unpaired_pulse) begin
        unpaired <= unpaired + 1;
      end
      if (drops_valid) begin
        drops <= drops + int'(drops_add);
      end
      if (pair_valid && pair_ready) begin
        check("pair n", pair_index, {16'd0, 24'(n_i), 24'(n_q)}, pairs[3 + 4 * pair_index]);
        check("pair q", pair_index, {16'd0, 24'(q_i), 24'(q_q)}, pairs[4 + 4 * pair_index]);
        check("pair wedge/zone", pair_index, {48'd0, pair_wedge, 3'd0, pair_zone}, pairs[6 + 4 * pair_index]);
        pair_index <= pair_index + 1;
      end
      if (result_valid && result_ready) begin
        check("metric", result_index, {position, amp_n, amp_q, quality}, pairs[5 + 4 * result_index]);
        check("metric wedge/zone", result_index, {48'd0, result_wedge, 3'd0, result_zone}, pairs[6 + 4 * result_index]);
        result_index <= result_index + 1;
      end
    end
  end

  // direct metric cases
  always @(posedge clk) begin
    if (reset) begin
      direct_valid <= 1'b0;
      direct_sent <= 0;
      direct_seen <= 0;
    end else begin
      if (direct_valid && direct_ready) begin
        direct_valid <= 1'b0;
        direct_sent <= direct_sent + 1;
      end else if (!direct_valid && direct_sent < direct_count && lfsr[3]) begin
        direct_valid <= 1'b1;
      end
      if (direct_result_valid) begin
        check("direct metric", direct_seen, {direct_position, direct_amp_n, direct_amp_q, direct_quality}, direct[3 + 3 * direct_seen]);
        check("direct wedge/zone", direct_seen, {48'd0, direct_wedge, 3'd0, direct_zone}, {48'd0, 8'(direct_seen), 3'd0, 5'(direct_seen)});
        direct_seen <= direct_seen + 1;
      end
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/units";
    end
    $readmemh({folder, "/fields.hex"}, fields);
    $readmemh({folder, "/field_results.hex"}, field_results);
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/metric_direct.hex"}, direct);
    field_count = int'(fields[0]);
    pair_count = int'(pairs[0]);
    direct_count = int'(direct[0]);

    repeat (8) @(posedge clk);
    reset <= 1'b0;

    while (cycle < 200000 && (complete_index < field_count || result_index < pair_count || direct_seen < direct_count)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    check("fields completed", 0, 64'(complete_index), 64'(field_count));
    check("pairs", 0, 64'(pair_index), 64'(pair_count));
    check("metric results", 0, 64'(result_index), 64'(pair_count));
    check("direct results", 0, 64'(direct_seen), 64'(direct_count));
    check("releases", 0, 64'(released), 64'(field_count));
    check("unpaired", 0, 64'(unpaired), pairs[1]);
    check("drops", 0, 64'(drops), pairs[2]);

    $display("width %0d: take to i/q done %0d cycles, take to take %0d cycles (128-sample fields)", CORR_WIDTH, latency, interval);
    $display("width %0d: %0d fields, %0d pairs, %0d direct metric cases, %0d checks, %0d errors", CORR_WIDTH, complete_index, result_index, direct_seen, checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL width %0d", CORR_WIDTH);
    end
    $display("PASS width %0d", CORR_WIDTH);
    $finish;
  end

endmodule
