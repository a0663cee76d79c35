module tb_clock_switch;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int SWITCHES = 200;
  localparam int HALF_A = 500;
  localparam int HALF_B = 625;
  localparam int MIN_PHASE = 500;
  localparam int MAX_CYCLES = 8;
  localparam int DONE_CORE_CYCLES = 4;

  logic afe_a = 1'b0;
  logic afe_b = 1'b0;
  logic core_clk = 1'b0;
  logic select_request = 1'b0;
  logic clk_out;
  logic select_applied;
  logic switch_done;

  sbd_clock_switch u_switch (
    .afe_a          (afe_a),
    .afe_b          (afe_b),
    .core_clk       (core_clk),
    .select_request (select_request),
    .clk_out        (clk_out),
    .select_applied (select_applied),
    .switch_done    (switch_done)
  );

  int phase_a;
  int phase_b;
  int phase_core;
  longint rise_a = -1;
  longint fall_a = -1;
  longint rise_b = -1;
  longint fall_b = -1;

  bit checking = 0;
  bit switching = 0;
  bit target = 0;
  int new_edges = 0;
  longint switch_start = 0;
  longint switch_end = 0;
  int switch_count = 0;
  bit switch_failed = 0;
  int passed = 0;
  int failed = 0;
  int core_cycles_since_end = 0;

  longint last_rise_out = -1;
  longint last_fall_out = -1;
  bit out_source = 0;
  longint min_high = 1000000;
  longint min_low = 1000000;
  int max_edges = 0;
  real max_periods = 0.0;

  bit [15:0] model_history;
  bit model_applied;
  int model_cycles = 0;

  function automatic void fail(string message);
    $display("FAIL at %0t ps (switch %0d): %s", $time, switch_count, message);
    if (switch_count == 0) begin
      failed++;
    end else begin
      switch_failed = 1;
    end
  endfunction

  // clocks at random relative phase
  initial begin
    phase_a = $urandom_range(999);
    do begin
      phase_b = $urandom_range(1249);
    end while ((phase_b - phase_a) % 125 == 0);
    phase_core = $urandom_range(888);
    $display("phases: afe_a %0d ps, afe_b %0d ps, core_clk %0d ps", phase_a, phase_b, phase_core);
    fork
      begin
        #(phase_a);
        forever begin
          if (switching && target == 1'b0) new_edges++;
          rise_a = $time;
          afe_a = 1'b1;
          #(HALF_A);
          fall_a = $time;
          afe_a = 1'b0;
          #(HALF_A);
        end
      end
      begin
        #(phase_b);
        forever begin
          if (switching && target == 1'b1) new_edges++;
          rise_b = $time;
          afe_b = 1'b1;
          #(HALF_B);
          fall_b = $time;
          afe_b = 1'b0;
          #(HALF_B);
        end
      end
      begin
        #(phase_core);
        forever begin
          core_clk = 1'b1;
          #444;
          core_clk = 1'b0;
          #445;
        end
      end
    join_none
  end

  // clk_out edges and phases
  always @(posedge clk_out) begin
    if (checking) begin
      if (rise_a == $time) begin
        out_source = 1'b0;
      end else if (rise_b == $time) begin
        out_source = 1'b1;
      end else begin
        fail("clk_out rose without a rising source clock");
      end
      if (last_fall_out >= 0) begin
        if ($time - last_fall_out < MIN_PHASE) fail($sformatf("low phase of %0d ps", $time - last_fall_out));
        if ($time - last_fall_out < min_low) min_low = $time - last_fall_out;
      end
      if (switching && out_source == target) begin
        switching = 0;
        switch_end = $time;
        core_cycles_since_end = 0;
        if (new_edges > max_edges) max_edges = new_edges;
        if (real'($time - switch_start) / real'(target ? 2 * HALF_B : 2 * HALF_A) > max_periods) begin
          max_periods = real'($time - switch_start) / real'(target ? 2 * HALF_B : 2 * HALF_A);
        end
      end else if (!switching && out_source != target) begin
        fail("edge of the deselected clock after the switch");
      end
    end
    last_rise_out = $time;
  end

  always @(negedge clk_out) begin
    if (checking && last_rise_out >= 0) begin
      if ((out_source ? fall_b : fall_a) != $time) fail("clk_out fell without its source clock");
      if ($time - last_rise_out < MIN_PHASE) fail($sformatf("high phase of %0d ps", $time - last_rise_out));
      if ($time - last_rise_out < min_high) min_high = $time - last_rise_out;
    end
    last_fall_out = $time;
  end

  // switch start and time limit
  always @(select_applied) begin
    if (checking) begin
      if (switching) fail("select changed before the previous switch completed");
      if (switch_count > 0) begin
        if (switch_failed) failed++;
        else passed++;
      end
      switch_count++;
      switch_failed = 0;
      switching = 1;
      target = select_applied;
      new_edges = 0;
      switch_start = $time;
    end
  end

  always @(posedge afe_a or posedge afe_b) begin
    if (switching && new_edges > MAX_CYCLES) begin
      fail($sformatf("switch not complete after %0d cycles of the new clock", MAX_CYCLES));
      switching = 0;
      core_cycles_since_end = 0;
    end
  end

  // filter reference and done status
  always @(posedge core_clk) begin
    model_history <= {model_history[14:0], select_request};
    if (&model_history) model_applied <= 1'b1;
    else if (~|model_history) model_applied <= 1'b0;
    model_cycles++;
  end

  always @(negedge core_clk) begin
    if (model_cycles > 20 && select_applied !== model_applied) fail("select_applied differs from the 16-cycle filter");
    if (checking) begin
      if (switching && switch_done) fail("switch_done before the new clock reached clk_out");
      if (!switching) begin
        core_cycles_since_end++;
        if (core_cycles_since_end > DONE_CORE_CYCLES && !switch_done) fail("switch_done missing after the switch");
      end
    end
  end

  // stimulus
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    int kind;
    select_request = 1'b0;
    core_cycles(24);
    fork
      begin
        wait (switch_done === 1'b1);
      end
      begin
        core_cycles(60);
        fail("no switch_done after start-up");
      end
    join_any
    disable fork;
    target = select_applied;
    core_cycles(4);
    checking = 1;

    while (switch_count < SWITCHES) begin
      kind = $urandom_range(9);
      if (kind < 4) begin
        select_request = ~select_request;
        core_cycles($urandom_range(60, 16));
      end else if (kind < 6) begin
        select_request = ~select_request;
        core_cycles($urandom_range(17, 16));
      end else if (kind < 7) begin
        select_request = ~select_request;
        core_cycles($urandom_range(15, 1));
        select_request = ~select_request;
        core_cycles($urandom_range(40, 16));
      end else begin
        // core reset during a switch to afe_b returns the request to afe_a
        if (select_applied == 1'b0) begin
          select_request = 1'b1;
          wait (select_applied == 1'b1);
          core_cycles($urandom_range(6));
        end
        select_request = 1'b0;
        core_cycles($urandom_range(40, 16));
      end
    end

    core_cycles(40);
    if (switching) fail("last switch did not complete");
    if (switch_failed) failed++;
    else passed++;
    $display("switches %0d, min high phase %0d ps, min low phase %0d ps, max switch %0d new-clock edges (%.2f periods)",
             switch_count, min_high, min_low, max_edges, max_periods);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #(1000 * 1000 * 100);
    fail("simulation time limit");
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
