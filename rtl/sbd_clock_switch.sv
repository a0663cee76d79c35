module sbd_clock_switch (
  input  logic afe_a,
  input  logic afe_b,
  input  logic core_clk,
  input  logic select_request,
  output logic clk_out,
  output logic select_applied,
  output logic switch_done
);

  logic [15:0] select_history;
  logic        select_in_a;
  logic        enable_b_in_a;
  logic        enable_a;
  logic        clock_a;
  logic        select_in_b;
  logic        enable_a_in_b;
  logic        enable_b;
  logic        clock_b;
  logic        enable_a_core;
  logic        enable_b_core;

  // select filter, no reset
  always_ff @(posedge core_clk) begin
    select_history <= {select_history[14:0], select_request};
    if (&select_history) begin
      select_applied <= 1'b1;
    end else if (~|select_history) begin
      select_applied <= 1'b0;
    end
  end

  // afe_a side
  sbd_sync u_sync_select_a (
    .clk (afe_a),
    .d   (select_applied),
    .q   (select_in_a)
  );

  sbd_sync u_sync_enable_b_in_a (
    .clk (afe_a),
    .d   (enable_b),
    .q   (enable_b_in_a)
  );

  always_ff @(negedge afe_a) begin
    enable_a <= ~select_in_a & ~enable_b_in_a;
  end

  AND2x2_ASAP7_75t_SL u_clock_and_a (
    .A (afe_a),
    .B (enable_a),
    .Y (clock_a)
  );

  // afe_b side
  sbd_sync u_sync_select_b (
    .clk (afe_b),
    .d   (select_applied),
    .q   (select_in_b)
  );

  sbd_sync u_sync_enable_a_in_b (
    .clk (afe_b),
    .d   (enable_a),
    .q   (enable_a_in_b)
  );

  always_ff @(negedge afe_b) begin
    enable_b <= select_in_b & ~enable_a_in_b;
  end

  AND2x2_ASAP7_75t_SL u_clock_and_b (
    .A (afe_b),
    .B (enable_b),
    .Y (clock_b)
  );

  OR2x2_ASAP7_75t_SL u_clock_or (
    .A (clock_a),
    .B (clock_b),
    .Y (clk_out)
  );

  // done status in core_clk
  sbd_sync u_sync_enable_a_core (
    .clk (core_clk),
    .d   (enable_a),
    .q   (enable_a_core)
  );

  sbd_sync u_sync_enable_b_core (
    .clk (core_clk),
    .d   (enable_b),
    .q   (enable_b_core)
  );

  assign switch_done = select_applied ? (enable_b_core & ~enable_a_core) : (enable_a_core & ~enable_b_core);

endmodule
