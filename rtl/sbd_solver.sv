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
  input  logic             capture_reset,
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

  localparam logic [5:0] STEP_FLOOR = 6'd1;
  localparam logic [5:0] STEP_OFFSET = 6'd2;
  localparam logic [5:0] STEP_GAIN = 6'd3;
  localparam logic [5:0] STEP_BIAS = 6'd4;
  localparam logic [5:0] STEP_AMPLITUDE_LAST = 6'd7;
  localparam logic [5:0] STEP_WEIGHT_LOAD = 6'd7;
  localparam logic [5:0] STEP_PAIR = 6'd10;
  localparam logic [5:0] STEP_TOTAL = 6'd11;
  localparam logic [5:0] STEP_DIVIDE_LAST = 6'd35;
  localparam logic [5:0] STEP_NORMAL_FEED = 6'd40;
  localparam logic [5:0] STEP_NORMAL_LOAD = 6'd43;
  localparam logic [5:0] STEP_LOOP = 6'd46;

  logic        open;
  logic        busy;
  logic [7:0]  open_wedge;
  logic [4:0]  open_zone;
  logic [2:0]  present;
  logic [15:0] timer;
  logic        timer_due;
  logic [2:0]  held;
  logic [2:0]  settled;
  logic [2:0]  fresh;
  logic        forget;
  logic [2:0]  discard_new;
  logic        solve_clock;
  logic [1:0]  solve_iterations;
  logic [15:0] solve_threshold;
  logic [2:0][7:0] held_wedge;
  logic [2:0]  held_enable;
  logic [7:0]  first_wedge;
  logic [4:0]  first_zone;
  logic [2:0]  match;
  logic [2:0]  fill;
  logic [2:0]  later;
  logic [2:0]  stale;
  logic [2:0]  stale_take;
  logic [2:0]  discard;
  logic [2:0]  take;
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
  logic        amplitude_clock;
  logic        weight_clock;
  logic        pair_clock;
  logic        total_clock;
  logic        divider_clock;
  logic        normal_clock;
  logic        offset_read;
  logic [1:0]  offset_word;
  logic [63:0] offset_data;
  logic [2:0][15:0] offset;
  logic [2:0][15:0] gain;
  logic [2:0][15:0] distance;
  logic [15:0] bias;
  logic [2:0]  used;
  logic [2:0]  amplitude_pick;
  logic [15:0] amplitude_term;
  logic [10:0] amplitude_low;
  logic [8:0]  amplitude_high;
  logic [7:0]  amplitude;
  logic [2:0][15:0] weight;
  logic [2:0][15:0] normal;
  logic [16:0] pair;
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
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] weight_value;
  logic [15:0] normal_value;

  logic [3:0]  phase;
  logic        first_pass;
  logic [2:0]  iteration;
  logic        last_iteration;
  logic        finish;
  logic        converged;
  logic        address_clock;
  logic        pipe_clock;
  logic        estimate_clock;
  logic        test_clock;
  logic        start_clock;
  logic        result_clock;
  logic [2:0][15:0] address;
  logic [2:0][31:0] weighted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] estimate;
  logic [15:0] previous;
  logic [15:0] estimate_start;
  logic [15:0] threshold_less;
  logic        threshold_zero;
  logic [8:0]  change_low;
  logic [7:0]  change_high;
  logic [15:0] change;
  logic [8:0]  position_low;
  logic [7:0]  position_high;
  logic [15:0] position_sum;
  logic [1:0]  below_high;
  logic [1:0]  equal_high;
  logic [1:0]  below_low;
  logic [1:0]  below;
  logic        negative;

  logic        fw_free;
  logic        fw_access;
  logic        fw_write_access;
  logic [63:0] merged;

  // wedge collection
  // a result is first registered here and judged one cycle later, and result_ready is a register,
  // so no compare reaches the metric units. freshness is judged on the previous cycle's last
  // wedge, which is why a result is not judged in the cycle after a solve.
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 3'b000;
      settled <= 3'b000;
      result_ready <= 3'b000;
    end else begin
      held <= (held & ~take) | (result_valid & ~result_ready & ~held);
      settled <= held & ~take & {3{!finish}};
      result_ready <= take;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_collect
    logic [7:0] age;

    always_ff @(posedge clk) begin
      if (!held[r]) begin
        held_wedge[r] <= wedge[r];
      end
    end

    // enable is taken with the result, or while it waits for a solve, so that a result is
    // judged on the enable of the cycle it could first be accepted in
    always_ff @(posedge clk) begin
      if (!held[r] || busy) begin
        held_enable[r] <= enable;
      end
    end

    assign age = held_wedge[r] - last_wedge;

    always_ff @(posedge clk) begin
      fresh[r] <= (forget && !capture_reset) || (age != 8'd0 && !age[7]);
    end
  end

  // the first new result sets the wedge, lowest reader first
  always_comb begin
    first_wedge = held_wedge[2];
    first_zone = zone[2];
    if (fresh[0] && settled[0]) begin
      first_wedge = held_wedge[0];
      first_zone = zone[0];
    end else if (fresh[1] && settled[1]) begin
      first_wedge = held_wedge[1];
      first_zone = zone[1];
    end
  end

  for (genvar r = 0; r < 3; r++) begin : g_judge
    logic [2:0] same;
    logic       judged;

    for (genvar k = 0; k < 3; k++) begin : g_same
      assign same[k] = held_wedge[r] == held_wedge[k];
    end

    always_comb begin
      if (open) begin
        match[r] = held_wedge[r] == open_wedge;
      end else if (fresh[0] && settled[0]) begin
        match[r] = same[0];
      end else if (fresh[1] && settled[1]) begin
        match[r] = same[1];
      end else begin
        match[r] = same[2];
      end
    end

    assign judged = accepting && settled[r];
    assign fill[r] = judged && held_enable[r] && fresh[r] && match[r] && !present[r];
    assign later[r] = judged && held_enable[r] && fresh[r] && !match[r];
    assign stale[r] = judged && held_enable[r] && (!fresh[r] || (match[r] && present[r]));
    assign discard[r] = judged && !held_enable[r];
    assign discard_new[r] = discard[r] && fresh[r];
  end

  assign accepting = !busy;

  // one stale result a cycle, so that each one is counted
  assign stale_take[0] = stale[0];
  assign stale_take[1] = stale[1] && !stale[0];
  assign stale_take[2] = stale[2] && !stale[1] && !stale[0];

  assign take = fill | stale_take | discard;

  assign complete = (present | fill) == 3'b111;
  assign expired = open && timer_due;
  assign close = accepting && (complete || |later || expired);

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      busy <= 1'b0;
      present <= 3'b000;
      last_wedge <= 8'd0;
      forget <= 1'b0;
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
        if (discard_new[0]) begin
          last_wedge <= held_wedge[0];
        end else if (discard_new[1]) begin
          last_wedge <= held_wedge[1];
        end else if (discard_new[2]) begin
          last_wedge <= held_wedge[2];
        end
      end

      // wedges keep being numbered while capture is held in reset, so after the release every
      // result is new whatever its distance from the last solved wedge, until a wedge sets it
      if (capture_reset) begin
        forget <= 1'b1;
      end else if (finish || |discard_new) begin
        forget <= 1'b0;
      end
    end
  end

  // the count and the threshold hold for the whole solve, so that a register write during it
  // neither skips the end test nor starts a pass without its table read
  sbd_clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (reset || close),
    .test_enable (scan_en),
    .gated_clk   (solve_clock)
  );

  always_ff @(posedge solve_clock) begin
    solve_iterations <= iterations;
    solve_threshold <= threshold;
  end

  // the timer runs one count ahead and the compare is registered, so timer_due tells whether
  // TIMEOUT.cycles have passed by the current cycle
  always_ff @(posedge clk) begin
    if (!open) begin
      timer <= 16'd2;
      timer_due <= timeout_cycles <= 16'd1;
    end else begin
      timer <= timer + 16'd1;
      timer_due <= timer >= timeout_cycles;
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

  // offset macro, read as floors, offsets, gains and bias in the first four steps, so that the
  // floor compare starts from a register
  assign offset_read = busy && step[5:2] == 4'd0;
  assign offset_word = {step[1] ~^ step[0], step[1]};
  assign fw_free = !offset_read;

  sbd_sram_128x64 u_offset (
    .clk        (clk),
    .enable     (offset_read || fw_access),
    .write      (!offset_read && fw_write_access),
    .address    (offset_read ? {open_zone, offset_word} : fw_offset_word),
    .write_data (merged),
    .read_data  (offset_data)
  );

  sbd_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (busy && step == STEP_OFFSET),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    for (int r = 0; r < 3; r++) begin
      offset[r] <= offset_data[16*r +: 16];
      used[r] <= present[r] && slot_amp_n[r] >= gain[r] && slot_amp_q[r] >= gain[r];
    end
  end

  // the gain registers hold the floors for one step
  sbd_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (busy && (step == STEP_FLOOR || step == STEP_GAIN)),
    .test_enable (scan_en),
    .gated_clk   (gain_clock)
  );

  always_ff @(posedge gain_clock) begin
    for (int r = 0; r < 3; r++) begin
      gain[r] <= offset_data[16*r +: 16];
      distance[r] <= (present[r] ? slot_position[r] : 16'd0) - offset[r];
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

  // amplitude sum, one amplitude a step with the carry out of bit 10 added a step later
  assign amplitude_pick = step[2:0] - 3'd1;

  always_comb begin
    amplitude_term = 16'd0;
    for (int k = 0; k < 6; k++) begin
      if (amplitude_pick == 3'(k) && present[k / 2]) begin
        amplitude_term = k % 2 == 0 ? slot_amp_n[k / 2] : slot_amp_q[k / 2];
      end
    end
  end

  sbd_clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (busy && step <= STEP_AMPLITUDE_LAST),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clock)
  );

  always_ff @(posedge amplitude_clock) begin
    if (step == 6'd0) begin
      amplitude_low <= 11'd0;
      amplitude_high <= 9'd0;
    end else begin
      amplitude_low <= {1'b0, amplitude_low[9:0]} + {1'b0, amplitude_term[9:0]};
      amplitude_high <= amplitude_high + {3'd0, amplitude_term[15:10]} + {8'd0, amplitude_low[10]};
    end
  end

  assign amplitude = amplitude_high[8] ? 8'hFF : amplitude_high[7:0];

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

  // weight sum in two steps
  sbd_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (busy && step == STEP_PAIR),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair <= 17'(weight[0]) + 17'(weight[1]);
  end

  sbd_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (busy && step == STEP_TOTAL),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total <= 18'(pair) + 18'(weight[2]);
  end

  // reciprocal of the weight sum, one quotient bit a step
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
  // yields est_0. the convergence test takes cycles 1 to 3 of the next pass and the loop stops
  // in cycle 3. the read that this pass has already started is harmless and is not used.
  assign last_iteration = !fit_valid || iteration == {1'b0, solve_iterations} + 3'd1;
  assign finish = looping && phase == 4'd2 && !first_pass
                  && (!fit_valid || (iteration != 3'd0 && (converged || last_iteration)));

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 4'd0;
      first_pass <= 1'b1;
      iteration <= 3'd0;
      tp_enable <= 3'b000;
      res_valid <= 1'b0;
    end else begin
      tp_enable <= {3{looping && phase == 4'd0 && !first_pass && !last_iteration}};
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
    logic [31:0]      entry;
    logic [25:0]      slope;
    logic [12:0]      fraction;
    logic [8:0][31:0] term;
    logic [11:0][31:0] level;
    logic [25:0]      corrected_sum;
    logic [25:0]      corrected_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0]      corrected;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]      residual;
    logic [16:0]      multiplier_bits;
    logic [31:0]      scale;
    logic [8:0][31:0] product_term;
    logic [11:0][31:0] product_level;
    logic [31:0]      product_sum;
    logic [31:0]      product_carry;

    assign slope = 26'($signed(entry[31:16]));
    assign fraction = {2'b00, address[r][9:0], 1'b0};

    // cycle 6, x_r in carry-save form as bits 25:10 of 1024 * (distance - v) + 1023 - s * frac
    // modulo 2**26. s * frac goes in negated radix-4 booth digits of frac, and the +1 of each
    // digit sits in a free low bit of the next term.
    for (genvar j = 0; j < 6; j++) begin : g_slope_digit
      logic        low;
      logic        middle;
      logic        high;
      logic        one;
      logic        two;
      logic [25:0] chosen;
      logic [25:0] flipped;

      assign low = fraction[2*j];
      assign middle = fraction[2*j+1];
      assign high = fraction[2*j+2];
      assign one = middle ^ low;
      assign two = (high && !middle && !low) || (!high && middle && low);
      assign chosen = one ? slope : two ? {slope[24:0], 1'b0} : 26'd0;
      assign flipped = chosen ^ {26{!high}};

      if (j == 0) begin : g_first
        assign term[j] = {6'd0, flipped};
      end else begin : g_next
        assign term[j] = {6'd0, flipped << (2*j)} | (32'(!fraction[2*j]) << (2*(j-1)));
      end
    end

    // the last digit is never negative, and its +1 joins the constant with the rest of 2047
    assign term[6] = {6'd0, distance[r], 10'h3FF};
    assign term[7] = {6'd0, ~entry[15:0], 10'd0};
    assign term[8] = 32'd2048;

    assign level[0] = compress_sum(term[0], term[1], term[2]);
    assign level[1] = compress_carry(term[0], term[1], term[2]);
    assign level[2] = compress_sum(term[3], term[4], term[5]);
    assign level[3] = compress_carry(term[3], term[4], term[5]);
    assign level[4] = compress_sum(term[6], term[7], term[8]);
    assign level[5] = compress_carry(term[6], term[7], term[8]);
    assign level[6] = compress_sum(level[0], level[1], level[2]);
    assign level[7] = compress_carry(level[0], level[1], level[2]);
    assign level[8] = compress_sum(level[3], level[4], level[5]);
    assign level[9] = compress_carry(level[3], level[4], level[5]);
    assign level[10] = compress_sum(level[6], level[7], level[8]);
    assign level[11] = compress_carry(level[6], level[7], level[8]);

    assign corrected = corrected_sum + corrected_carry;

    // cycle 8, wn_r * x_r in carry-save form, radix-4 booth digits of x_r
    assign scale = {16'd0, normal[r]};
    assign multiplier_bits = {residual, 1'b0};

    for (genvar j = 0; j < 8; j++) begin : g_scale_digit
      logic        low;
      logic        middle;
      logic        high;
      logic        one;
      logic        two;
      logic [31:0] chosen;
      logic [31:0] flipped;

      assign low = multiplier_bits[2*j];
      assign middle = multiplier_bits[2*j+1];
      assign high = multiplier_bits[2*j+2];
      assign one = middle ^ low;
      assign two = (high && !middle && !low) || (!high && middle && low);
      assign chosen = one ? scale : two ? {scale[30:0], 1'b0} : 32'd0;
      assign flipped = chosen ^ {32{high}};

      if (j == 0) begin : g_first
        assign product_term[j] = flipped;
      end else begin : g_next
        assign product_term[j] = (flipped << (2*j)) | (32'(residual[2*j-1]) << (2*(j-1)));
      end
    end

    assign product_term[8] = {17'd0, residual[15], 14'd0};

    assign product_level[0] = compress_sum(product_term[0], product_term[1], product_term[2]);
    assign product_level[1] = compress_carry(product_term[0], product_term[1], product_term[2]);
    assign product_level[2] = compress_sum(product_term[3], product_term[4], product_term[5]);
    assign product_level[3] = compress_carry(product_term[3], product_term[4], product_term[5]);
    assign product_level[4] = compress_sum(product_term[6], product_term[7], product_term[8]);
    assign product_level[5] = compress_carry(product_term[6], product_term[7], product_term[8]);
    assign product_level[6] = compress_sum(product_level[0], product_level[1], product_level[2]);
    assign product_level[7] = compress_carry(product_level[0], product_level[1], product_level[2]);
    assign product_level[8] = compress_sum(product_level[3], product_level[4], product_level[5]);
    assign product_level[9] = compress_carry(product_level[3], product_level[4], product_level[5]);
    assign product_level[10] = compress_sum(product_level[6], product_level[7], product_level[8]);
    assign product_level[11] = compress_carry(product_level[6], product_level[7], product_level[8]);

    always_ff @(posedge pipe_clock) begin
      entry <= tp_data[2*r] | tp_data[2*r+1];

      corrected_sum <= 26'(compress_sum(level[10], level[11], level[9]));
      corrected_carry <= 26'(compress_carry(level[10], level[11], level[9]));

      residual <= corrected[25:10];

      product_sum <= compress_sum(product_level[10], product_level[11], product_level[9]);
      product_carry <= compress_carry(product_level[10], product_level[11], product_level[9]);

      weighted[r] <= product_sum + product_carry;
    end
  end

  // cycle 10, new estimate
  assign sum = weighted[0] + weighted[1] + weighted[2];

  sbd_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (looping && phase == 4'd9),
    .test_enable (scan_en),
    .gated_clk   (estimate_clock)
  );

  always_ff @(posedge estimate_clock) begin
    estimate <= sum[31:16];
    previous <= estimate;
  end

  // convergence test and position, split at byte boundaries over cycles 1 to 3
  always_ff @(posedge clk) begin
    threshold_less <= solve_threshold - 16'd1;
    threshold_zero <= solve_threshold == 16'd0;
  end

  sbd_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (looping && phase <= 4'd1),
    .test_enable (scan_en),
    .gated_clk   (test_clock)
  );

  assign change = {change_high - {7'd0, change_low[8]}, change_low[7:0]};
  assign position_sum = {position_high + {7'd0, position_low[8]}, position_low[7:0]};
  assign negative = change[15];

  always_ff @(posedge test_clock) begin
    if (phase == 4'd0) begin
      change_low <= {1'b0, estimate[7:0]} - {1'b0, previous[7:0]};
      change_high <= estimate[15:8] - previous[15:8];
      position_low <= {1'b0, estimate[7:0]} + {1'b0, bias[7:0]};
      position_high <= estimate[15:8] + bias[15:8];
    end else begin
      below_high[0] <= change[15:8] < solve_threshold[15:8];
      equal_high[0] <= change[15:8] == solve_threshold[15:8];
      below_low[0] <= change[7:0] < solve_threshold[7:0];
      below_high[1] <= ~change[15:8] < threshold_less[15:8];
      equal_high[1] <= ~change[15:8] == threshold_less[15:8];
      below_low[1] <= ~change[7:0] < threshold_less[7:0];
      below[0] <= !negative;
      below[1] <= negative && !threshold_zero;
    end
  end

  // |change| < T is change < T when positive and ~change < T - 1 when negative
  assign converged = (below[0] && (below_high[0] || (equal_high[0] && below_low[0])))
                     || (below[1] && (below_high[1] || (equal_high[1] && below_low[1])));

  sbd_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (looping && phase == 4'd0 && !first_pass && iteration == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    estimate_start <= estimate;
  end

  // result and log record
  sbd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_data[15:0] <= position_sum;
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

  function automatic logic [31:0] compress_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] compress_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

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
