module sbd_metric (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               pair_valid,
  output logic               pair_ready,
  input  logic signed [23:0] n_i,
  input  logic signed [23:0] n_q,
  input  logic signed [23:0] q_i,
  input  logic signed [23:0] q_q,
  input  logic [7:0]         pair_wedge,
  input  logic [4:0]         pair_zone,
  output logic               result_valid,
  input  logic               result_ready,
  output logic signed [15:0] position,
  output logic [15:0]        amp_n,
  output logic [15:0]        amp_q,
  output logic [15:0]        quality,
  output logic [7:0]         result_wedge,
  output logic [4:0]         result_zone
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    DIVIDE,
    FINISH,
    RESULT
  } state_t;

  state_t      state;
  logic [3:0]  count;
  logic        accept;
  logic        input_clock;
  logic        n_negative;
  logic [23:0] magnitude_n_q;
  logic [23:0] magnitude_q_i;
  logic [23:0] magnitude_q_q;
  logic        prepare_clock;
  logic [24:0] divisor;
  logic        swap_n;
  logic        swap_q;
  logic        q_zero;
  logic        divisor_zero;
  logic        divide_clock;
  logic [24:0] remainder;
  logic [25:0] trial;
  logic [15:0] quotient;
  logic        amplitude_clock;
  logic [23:0] larger_n;
  logic [21:0] smaller_n;
  logic [23:0] larger_q;
  logic [21:0] smaller_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] sum_n;
  logic [24:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign accept = pair_valid && pair_ready;
  assign pair_ready = state == IDLE;
  assign result_valid = state == RESULT;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (pair_valid) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= DIVIDE;
          count <= 4'd0;
        end
        DIVIDE: begin
          count <= count + 4'd1;
          if (count == 4'd14) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= RESULT;
        end
        default: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // magnitudes
  sbd_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    n_negative <= n_i[23];
    magnitude_n_q <= n_q[23] ? 24'(-n_q) : 24'(n_q);
    magnitude_q_i <= q_i[23] ? 24'(-q_i) : 24'(q_i);
    magnitude_q_q <= q_q[23] ? 24'(-q_q) : 24'(q_q);
    result_wedge <= pair_wedge;
    result_zone <= pair_zone;
  end

  // divisor and comparisons, the remainder still holds |n_i| here
  sbd_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (state == PREPARE),
    .test_enable (scan_en),
    .gated_clk   (prepare_clock)
  );

  always_ff @(posedge prepare_clock) begin
    divisor <= {1'b0, remainder[23:0]} + {1'b0, magnitude_q_i};
    swap_n <= magnitude_n_q > remainder[23:0];
    swap_q <= magnitude_q_q > magnitude_q_i;
    q_zero <= magnitude_q_i == 24'd0;
    divisor_zero <= remainder[23:0] == 24'd0 && magnitude_q_i == 24'd0;
  end

  // restoring division
  assign trial = {remainder, 1'b0} - {1'b0, divisor};

  sbd_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (accept || state == DIVIDE || state == FINISH),
    .test_enable (scan_en),
    .gated_clk   (divide_clock)
  );

  // a zero q burst makes the quotient exactly 32768, so only 15 bits are divided
  // and that case saturates directly
  always_ff @(posedge divide_clock) begin
    if (accept) begin
      remainder <= {1'b0, n_i[23] ? 24'(-n_i) : 24'(n_i)};
    end else if (state == DIVIDE) begin
      remainder <= trial[25] ? {remainder[23:0], 1'b0} : trial[24:0];
      quotient <= {quotient[14:0], !trial[25]};
    end else begin
      if (divisor_zero) begin
        quotient <= 16'd0;
      end else if (q_zero) begin
        quotient <= n_negative ? -16'd32767 : 16'd32767;
      end else begin
        quotient <= n_negative ? -{1'b0, quotient[14:0]} : {1'b0, quotient[14:0]};
      end
    end
  end

  assign position = quotient;

  // amplitudes and quality
  assign larger_n = swap_n ? magnitude_n_q : remainder[23:0];
  assign smaller_n = swap_n ? remainder[23:2] : magnitude_n_q[23:2];
  assign larger_q = swap_q ? magnitude_q_q : magnitude_q_i;
  assign smaller_q = swap_q ? magnitude_q_i[23:2] : magnitude_q_q[23:2];
  assign sum_n = {1'b0, larger_n} + {3'b000, smaller_n};
  assign sum_q = {1'b0, larger_q} + {3'b000, smaller_q};

  sbd_clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (state == DIVIDE && count == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clock)
  );

  always_ff @(posedge amplitude_clock) begin
    amp_n <= (sum_n[24:22] != 3'd0) ? 16'hffff : sum_n[21:6];
    amp_q <= (sum_q[24:22] != 3'd0) ? 16'hffff : sum_q[21:6];
    quality <= (divisor[24:22] != 3'd0) ? 16'hffff : divisor[21:6];
  end

endmodule
