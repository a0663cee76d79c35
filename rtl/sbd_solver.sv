module sbd_solver (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [2:0]       result_valid,
  output logic [2:0]       result_ready,
  input  logic [2:0][15:0] position,
  input  logic [2:0][15:0] amp_n,
  input  logic [2:0][15:0] amp_q,
  input  logic [2:0][15:0] quality,
  input  logic [2:0][7:0]  wedge,
  input  logic [2:0][4:0]  zone,
  input  logic             enable,
  input  logic [1:0]       iterations,
  input  logic [15:0]      timeout_cycles,
  input  logic [15:0]      threshold,
  input  logic             fw_offset_request,
  input  logic             fw_offset_write,
  input  logic [6:0]       fw_offset_word,
  input  logic             fw_offset_half,
  input  logic [31:0]      fw_offset_wdata,
  input  logic [3:0]       fw_offset_wstrb,
  output logic             fw_offset_done,
  output logic [31:0]      fw_offset_rdata,
  output logic [2:0]       tp_enable,
  output logic [2:0][1:0]  tp_macro,
  output logic [2:0][7:0]  tp_word,
  output logic [2:0]       tp_half,
  input  logic [5:0][31:0] tp_data,
  output logic             res_valid,
  output logic [47:0]      res_data,
  output logic             log_write,
  output logic [127:0]     log_record,
  output logic             stale_pulse,
  output logic             timeout_pulse,
  output logic [7:0]       last_wedge
);

  localparam logic [5:0] STEP_OFFSET = 6'd1;
  localparam logic [5:0] STEP_GAIN = 6'd2;
  localparam logic [5:0] STEP_FLOOR = 6'd3;
  localparam logic [5:0] STEP_BIAS = 6'd4;
  localparam logic [5:0] STEP_WEIGHT_LOAD = 6'd7;
  localparam logic [5:0] STEP_TOTAL = 6'd10;
  localparam logic [5:0] STEP_DIVIDE_LAST = 6'd34;
  localparam logic [5:0] STEP_NORMAL_FEED = 6'd36;
  localparam logic [5:0] STEP_NORMAL_LOAD = 6'd39;
  localparam logic [5:0] STEP_LOOP = 6'd42;

  logic        open;
  logic        busy;
  logic [7:0]  open_wedge;
  logic [4:0]  open_zone;
  logic [2:0]  present;
  logic [15:0] timer;
  logic [7:0]  first_wedge;
  logic [4:0]  first_zone;
  logic [7:0]  current_wedge;
  logic [2:0]  fresh;
  logic [2:0]  match;
  logic [2:0]  fill;
  logic [2:0]  later;
  logic [2:0]  stale;
  logic [2:0]  stale_take;
  logic [2:0]  discard;
  logic        accepting;
  logic        complete;
  logic        expired;
  logic        close;
  logic        open_clock;
  logic [2:0]  slot_clock;
  logic [2:0][15:0] slot_position;
  logic [2:0][15:0] slot_amp_n;
  logic [2:0][15:0] slot_amp_q;
  logic [2:0][15:0] slot_quality;

  logic [5:0]  step;
  logic        looping;
  logic        setup_clock;
  logic        offset_clock;
  logic        gain_clock;
  logic        bias_clock;
  logic        weight_clock;
  logic        total_clock;
  logic        divider_clock;
  logic        normal_clock;
  logic        offset_read;
  logic [63:0] offset_data;
  logic [2:0][15:0] offset;
  logic [2:0][15:0] gain;
  logic [2:0][15:0] distance;
  logic [15:0] bias;
  logic [2:0]  used;
  logic [7:0]  amplitude;
  logic [18:0] amplitude_sum;
  logic [2:0][15:0] weight;
  logic [2:0][15:0] normal;
  logic [17:0] total;
  logic        fit_valid;
  logic [17:0] remainder;
  logic [23:0] reciprocal;
  logic [18:0] shifted;
  logic        fits;
  logic [1:0]  feed_reader;
  logic [15:0] feed_multiplicand;
  logic [23:0] feed_multiplier;
  logic [15:0] multiplicand;
  logic [23:0] multiplier;
  logic [4:0][15:0] setup_partial;
  logic [7:0]  setup_partial_top;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] setup_product;
  logic [31:0] change;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] weight_value;
  logic [15:0] normal_value;

  logic [3:0]  phase;
  logic        first_pass;
  logic [2:0]  iteration;
  logic        finish;
  logic        converged;
  logic [15:0] magnitude;
  logic        address_clock;
  logic        pipe_clock;
  logic        estimate_clock;
  logic        start_clock;
  logic        result_clock;
  logic [2:0][15:0] address;
  logic [2:0][31:0] weighted;
  logic [31:0] sum;
  logic [15:0] estimate;
  logic [15:0] estimate_change;
  logic [15:0] estimate_start;

  logic        fw_free;
  logic        fw_access;
  logic        fw_write_access;
  logic [63:0] merged;

  // wedge collection
  assign accepting = !busy;

  for (genvar r = 0; r < 3; r++) begin : g_collect
    logic [7:0] age;

    assign age = wedge[r] - last_wedge;
    assign fresh[r] = result_valid[r] && age != 8'd0 && !age[7];
    assign match[r] = wedge[r] == current_wedge;
    assign fill[r] = accepting && enable && fresh[r] && match[r] && !present[r];
    assign later[r] = accepting && enable && fresh[r] && !match[r];
    assign stale[r] = accepting && enable && result_valid[r] && (!fresh[r] || (match[r] && present[r]));
    assign discard[r] = accepting && !enable && result_valid[r];
  end

  always_comb begin
    first_wedge = wedge[2];
    first_zone = zone[2];
    if (fresh[0]) begin
      first_wedge = wedge[0];
      first_zone = zone[0];
    end else if (fresh[1]) begin
      first_wedge = wedge[1];
      first_zone = zone[1];
    end
  end

  assign current_wedge = open ? open_wedge : first_wedge;

  // one stale result a cycle, so that each one is counted
  assign stale_take[0] = stale[0];
  assign stale_take[1] = stale[1] && !stale[0];
  assign stale_take[2] = stale[2] && !stale[1] && !stale[0];

  assign result_ready = fill | stale_take | discard;

  assign complete = (present | fill) == 3'b111;
  assign expired = open && timer >= timeout_cycles;
  assign close = accepting && (complete || |later || expired);

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      busy <= 1'b0;
      present <= 3'b000;
      last_wedge <= 8'd0;
      stale_pulse <= 1'b0;
      timeout_pulse <= 1'b0;
    end else begin
      stale_pulse <= |stale_take;
      timeout_pulse <= close && expired && !complete && !(|later);
      if (finish) begin
        open <= 1'b0;
        busy <= 1'b0;
        present <= 3'b000;
        last_wedge <= open_wedge;
      end else begin
        open <= open || |fill;
        busy <= busy || close;
        present <= present | fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      timer <= 16'd1;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  sbd_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (!open && |fill),
    .test_enable (scan_en),
    .gated_clk   (open_clock)
  );

  always_ff @(posedge open_clock) begin
    open_wedge <= first_wedge;
    open_zone <= first_zone;
  end

  for (genvar r = 0; r < 3; r++) begin : g_slot
    logic [63:0] slot;

    sbd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (fill[r]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[r])
    );

    always_ff @(posedge slot_clock[r]) begin
      slot <= {quality[r], amp_q[r], amp_n[r], position[r]};
    end

    assign {slot_quality[r], slot_amp_q[r], slot_amp_n[r], slot_position[r]} = slot;
  end

  // setup sequence
  assign looping = busy && step == STEP_LOOP;

  always_ff @(posedge clk) begin
    if (reset || !busy) begin
      step <= 6'd0;
    end else if (!looping) begin
      step <= step + 6'd1;
    end
  end

  // offset macro, words 0 to 3 of the zone in the first four steps
  assign offset_read = busy && step[5:2] == 4'd0;
  assign fw_free = !offset_read;

  sbd_sram_128x64 u_offset (
    .clk        (clk),
    .enable     (offset_read || fw_access),
    .write      (!offset_read && fw_write_access),
    .address    (offset_read ? {open_zone, step[1:0]} : fw_offset_word),
    .write_data (merged),
    .read_data  (offset_data)
  );

  always_comb begin
    amplitude_sum = 19'd0;
    for (int r = 0; r < 3; r++) begin
      if (present[r]) begin
        amplitude_sum = amplitude_sum + 19'(slot_amp_n[r]) + 19'(slot_amp_q[r]);
      end
    end
  end

  sbd_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (busy && step == STEP_OFFSET),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    for (int r = 0; r < 3; r++) begin
      offset[r] <= offset_data[16*r +: 16];
    end
    amplitude <= amplitude_sum[18] ? 8'hFF : amplitude_sum[17:10];
  end

  sbd_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (busy && step == STEP_GAIN),
    .test_enable (scan_en),
    .gated_clk   (gain_clock)
  );

  always_ff @(posedge gain_clock) begin
    for (int r = 0; r < 3; r++) begin
      gain[r] <= offset_data[16*r +: 16];
      distance[r] <= (present[r] ? slot_position[r] : 16'd0) - offset[r];
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == STEP_FLOOR) begin
      for (int r = 0; r < 3; r++) begin
        used[r] <= present[r] && slot_amp_n[r] >= offset_data[16*r +: 16] && slot_amp_q[r] >= offset_data[16*r +: 16];
      end
    end
  end

  sbd_clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (busy && step == STEP_BIAS),
    .test_enable (scan_en),
    .gated_clk   (bias_clock)
  );

  always_ff @(posedge bias_clock) begin
    bias <= offset_data[15:0];
  end

  // shared multiplier for the weights and their normalisation
  assign feed_reader = step[1:0];

  always_comb begin
    if (step >= STEP_NORMAL_FEED) begin
      feed_multiplicand = weight[feed_reader];
      feed_multiplier = reciprocal;
    end else begin
      feed_multiplicand = used[feed_reader] ? slot_quality[feed_reader] : 16'd0;
      feed_multiplier = {8'd0, gain[feed_reader]};
    end
  end

  sbd_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (busy && !looping),
    .test_enable (scan_en),
    .gated_clk   (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    multiplicand <= feed_multiplicand;
    multiplier <= feed_multiplier;
    setup_partial[0] <= multiplicand[7:0] * multiplier[7:0];
    setup_partial[1] <= multiplicand[7:0] * multiplier[15:8];
    setup_partial[2] <= multiplicand[7:0] * multiplier[23:16];
    setup_partial[3] <= multiplicand[15:8] * multiplier[7:0];
    setup_partial[4] <= multiplicand[15:8] * multiplier[15:8];
    setup_partial_top <= 8'(multiplicand[15:8] * multiplier[23:16]);
    setup_product <= 32'(setup_partial[0])
                   + {8'd0, setup_partial[1], 8'd0}
                   + {8'd0, setup_partial[3], 8'd0}
                   + {setup_partial[2], 16'd0}
                   + {setup_partial[4], 16'd0}
                   + {setup_partial_top, 24'd0};
  end

  assign weight_value = setup_product[31] ? 16'hFFFF : setup_product[30:15];
  assign normal_value = |setup_product[31:24] ? 16'hFFFF : setup_product[23:8];

  sbd_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (busy && step >= STEP_WEIGHT_LOAD && step < STEP_WEIGHT_LOAD + 6'd3),
    .test_enable (scan_en),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight <= {weight_value, weight[2], weight[1]};
  end

  // reciprocal of the weight sum, one quotient bit a step
  sbd_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (busy && step == STEP_TOTAL),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total <= 18'(weight[0]) + 18'(weight[1]) + 18'(weight[2]);
  end

  assign fit_valid = total != 18'd0;
  assign shifted = {remainder, 1'b0};
  assign fits = shifted >= {1'b0, total};

  sbd_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (busy && step >= STEP_TOTAL && step <= STEP_DIVIDE_LAST),
    .test_enable (scan_en),
    .gated_clk   (divider_clock)
  );

  // the remainder starts at 1 with the first quotient bit already taken, which also saturates
  // the reciprocal to 0xFFFFFF for a sum of 1
  always_ff @(posedge divider_clock) begin
    if (step == STEP_TOTAL) begin
      remainder <= 18'd1;
    end else begin
      remainder <= fits ? 18'(shifted - {1'b0, total}) : shifted[17:0];
    end
    reciprocal <= {reciprocal[22:0], fits};
  end

  sbd_clock_gate u_normal_gate (
    .clk         (clk),
    .enable      (busy && step >= STEP_NORMAL_LOAD && step < STEP_NORMAL_LOAD + 6'd3),
    .test_enable (scan_en),
    .gated_clk   (normal_clock)
  );

  always_ff @(posedge normal_clock) begin
    normal <= {normal_value, normal[2], normal[1]};
  end

  // iteration control
  // the first pass runs with the table reads off, so the idle ports return zero and the pass
  // yields est_0. the convergence test is made in the cycle after the estimate register, in
  // parallel with the next table address, and tp_enable stays low when the loop ends there.
  assign magnitude = estimate_change[15] ? -estimate_change : estimate_change;
  assign converged = magnitude < threshold;
  assign finish = looping && phase == 4'd0 && !first_pass
                  && (!fit_valid || (iteration != 3'd0 && (converged || iteration == {1'b0, iterations} + 3'd1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 4'd0;
      first_pass <= 1'b1;
      iteration <= 3'd0;
      tp_enable <= 3'b000;
      res_valid <= 1'b0;
    end else begin
      tp_enable <= {3{looping && phase == 4'd0 && !first_pass && !finish}};
      res_valid <= finish;
      if (!looping) begin
        phase <= 4'd0;
        first_pass <= 1'b1;
      end else if (phase == 4'd9) begin
        phase <= 4'd0;
        first_pass <= 1'b0;
      end else begin
        phase <= phase + 4'd1;
      end
      if (busy && !looping) begin
        iteration <= 3'd0;
      end else if (looping && phase == 4'd9 && !first_pass) begin
        iteration <= iteration + 3'd1;
      end
    end
  end

  assign log_write = res_valid;

  // cycle 1, table address
  sbd_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (looping && phase == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  for (genvar r = 0; r < 3; r++) begin : g_address
    always_ff @(posedge address_clock) begin
      address[r] <= estimate + offset[r];
    end

    assign tp_macro[r] = open_zone[4:3];
    assign tp_word[r] = {open_zone[2:0], address[r][15:11]};
    assign tp_half[r] = address[r][10];
  end

  // cycles 5 to 9 of each reader
  sbd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (looping),
    .test_enable (scan_en),
    .gated_clk   (pipe_clock)
  );

  for (genvar r = 0; r < 3; r++) begin : g_pipe
    logic [31:0]        entry;
    logic signed [15:0] slope;
    logic [15:0]        value;
    logic [9:0]         fraction;
    logic signed [20:0] scaled_low;
    logic signed [20:0] scaled_high;
    logic [15:0]        difference;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0]        correction;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        residual;
    logic [3:0][15:0]   partial;

    assign slope = entry[31:16];
    assign value = entry[15:0];
    assign fraction = address[r][9:0];

    // the shift of s * frac is folded into the subtraction, because d - floor(a / 1024) equals
    // floor((1024 * d + 1023 - a) / 1024), which keeps cycle 7 to one three-input add
    assign correction = {difference, 10'h3FF} - {{5{scaled_low[20]}}, scaled_low} - {scaled_high, 5'd0};

    always_ff @(posedge pipe_clock) begin
      entry <= tp_data[2*r] | tp_data[2*r+1];

      scaled_low <= slope * $signed({1'b0, fraction[4:0]});
      scaled_high <= slope * $signed({1'b0, fraction[9:5]});
      difference <= distance[r] - value;

      residual <= correction[25:10];

      partial[0] <= residual[7:0] * normal[r][7:0];
      partial[1] <= residual[7:0] * normal[r][15:8];
      partial[2] <= $signed(residual[15:8]) * $signed({1'b0, normal[r][7:0]});
      partial[3] <= $signed(residual[15:8]) * $signed({1'b0, normal[r][15:8]});

      weighted[r] <= 32'(partial[0])
                   + {8'd0, partial[1], 8'd0}
                   + {{8{partial[2][15]}}, partial[2], 8'd0}
                   + {partial[3], 16'd0};
    end
  end

  // cycle 10, new estimate
  assign sum = weighted[0] + weighted[1] + weighted[2];
  assign change = sum - {estimate, 16'd0};

  sbd_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (looping && phase == 4'd9),
    .test_enable (scan_en),
    .gated_clk   (estimate_clock)
  );

  always_ff @(posedge estimate_clock) begin
    estimate <= sum[31:16];
    estimate_change <= change[31:16];
  end

  sbd_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (looping && phase == 4'd9 && first_pass),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    estimate_start <= sum[31:16];
  end

  // result and log record
  sbd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_data[15:0] <= estimate + bias;
    res_data[23:16] <= |total[17:16] ? 8'hFF : total[15:8];
    res_data[31:24] <= amplitude;
    res_data[39:32] <= open_wedge;
    res_data[42:40] <= present;
    res_data[45:43] <= used;
    res_data[46] <= iteration != 3'd0 && converged;
    res_data[47] <= fit_valid;
  end

  always_comb begin
    log_record = {estimate_start, 48'd0, 8'd0, iteration, open_zone, res_data};
    for (int r = 0; r < 3; r++) begin
      if (res_data[40+r]) begin
        log_record[64+16*r +: 16] = slot_position[r];
      end
    end
  end

  // firmware read-modify-write of the offset macro
  sbd_rmw_port u_offset_rmw (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .request      (fw_offset_request),
    .write        (fw_offset_write),
    .half         (fw_offset_half),
    .wdata        (fw_offset_wdata),
    .wstrb        (fw_offset_wstrb),
    .free         (fw_free),
    .read_word    (offset_data),
    .access       (fw_access),
    .write_access (fw_write_access),
    .merged       (merged),
    .done         (fw_offset_done),
    .rdata        (fw_offset_rdata)
  );

endmodule
