module sbd_correlator #(
  parameter int CORR_WIDTH = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               field_valid,
  output logic               field_take,
  input  logic               field_burst,
  input  logic [1:0]         field_slot,
  input  logic [6:0]         field_beats,
  input  logic [7:0]         field_wedge,
  input  logic [3:0]         field_drops,
  output logic               read_enable,
  output logic               read_buffer,
  output logic [5:0]         read_address,
  output logic               read_done,
  input  logic [63:0]        read_data,
  input  logic [4:0]         zone_applied,
  input  logic [15:0]        freq_n_applied,
  input  logic [15:0]        freq_q_applied,
  output logic               unpaired_pulse,
  output logic [3:0]         drops_add,
  output logic               drops_valid,
  output logic               pair_valid,
  input  logic               pair_ready,
  output logic signed [23:0] n_i,
  output logic signed [23:0] n_q,
  output logic signed [23:0] q_i,
  output logic signed [23:0] q_q,
  output logic [7:0]         pair_wedge,
  output logic [4:0]         pair_zone
);

  localparam int WINDOW_WORDS = (8 % CORR_WIDTH == 0) ? 1 : 2;
  localparam int INDEX_BITS = (WINDOW_WORDS == 2) ? 4 : 3;
  localparam int PARTIALS = (CORR_WIDTH + 1) / 2;
  localparam int TREE_LEVELS = (CORR_WIDTH > 2) ? 2 : 1;
  localparam int DEPTH = 2 + TREE_LEVELS;
  localparam int SUM_BITS = 16 + TREE_LEVELS;

  // quarter wave of round(127 * sin), 256 points per turn
  function automatic logic [6:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0: return 7'd0;
      7'd1: return 7'd3;
      7'd2: return 7'd6;
      7'd3: return 7'd9;
      7'd4: return 7'd12;
      7'd5: return 7'd16;
      7'd6: return 7'd19;
      7'd7: return 7'd22;
      7'd8: return 7'd25;
      7'd9: return 7'd28;
      7'd10: return 7'd31;
      7'd11: return 7'd34;
      7'd12: return 7'd37;
      7'd13: return 7'd40;
      7'd14: return 7'd43;
      7'd15: return 7'd46;
      7'd16: return 7'd49;
      7'd17: return 7'd51;
      7'd18: return 7'd54;
      7'd19: return 7'd57;
      7'd20: return 7'd60;
      7'd21: return 7'd63;
      7'd22: return 7'd65;
      7'd23: return 7'd68;
      7'd24: return 7'd71;
      7'd25: return 7'd73;
      7'd26: return 7'd76;
      7'd27: return 7'd78;
      7'd28: return 7'd81;
      7'd29: return 7'd83;
      7'd30: return 7'd85;
      7'd31: return 7'd88;
      7'd32: return 7'd90;
      7'd33: return 7'd92;
      7'd34: return 7'd94;
      7'd35: return 7'd96;
      7'd36: return 7'd98;
      7'd37: return 7'd100;
      7'd38: return 7'd102;
      7'd39: return 7'd104;
      7'd40: return 7'd106;
      7'd41: return 7'd107;
      7'd42: return 7'd109;
      7'd43: return 7'd111;
      7'd44: return 7'd112;
      7'd45: return 7'd113;
      7'd46: return 7'd115;
      7'd47: return 7'd116;
      7'd48: return 7'd117;
      7'd49: return 7'd118;
      7'd50: return 7'd120;
      7'd51: return 7'd121;
      7'd52: return 7'd122;
      7'd53: return 7'd122;
      7'd54: return 7'd123;
      7'd55: return 7'd124;
      7'd56: return 7'd125;
      7'd57: return 7'd125;
      7'd58: return 7'd126;
      7'd59: return 7'd126;
      7'd60: return 7'd126;
      7'd61: return 7'd127;
      7'd62: return 7'd127;
      7'd63: return 7'd127;
      7'd64: return 7'd127;
      default: return 7'd0;
    endcase
  endfunction

  logic                        take_entry;
  logic [1:0]                  entry_busy;
  logic [1:0]                  entry_burst;
  logic [7:0]                  entry_wedge [2];
  logic [4:0]                  entry_zone [2];
  logic                        front_free;
  logic                        q_in_flight;
  logic                        take_clock;
  logic                        read_burst;
  logic [1:0]                  read_slot;
  logic [15:0]                 frequency;
  logic [6:0]                  beats;
  logic [3:0]                  read_word;
  logic [3:0]                  words_left;
  logic                        read_more;
  logic                        start;
  logic                        read_arrival;
  logic                        window_low_load;
  logic                        window_low_clock;
  logic [63:0]                 window_low;
  logic [7:0]                  window_bytes [8 * WINDOW_WORDS];
  logic                        group_active;
  logic                        first_group;
  logic                        group_entry;
  logic [7:0]                  remaining;
  logic [2:0]                  offset;
  logic [2:0]                  next_offset;
  logic                        group_last;
  logic                        crossing;
  logic                        next_crossing;
  logic                        phase_clock;
  logic [15:0]                 triple_frequency;
  logic [15:0]                 step;
  logic [15:0]                 phase [CORR_WIDTH];
  logic signed [7:0]           lane_sample [CORR_WIDTH];
  logic signed [7:0]           lane_cosine [CORR_WIDTH];
  logic signed [7:0]           lane_sine [CORR_WIDTH];
  logic signed [15:0]          product_i [CORR_WIDTH];
  logic signed [15:0]          product_q [CORR_WIDTH];
  logic signed [16:0]          partial_i [PARTIALS];
  logic signed [16:0]          partial_q [PARTIALS];
  logic signed [SUM_BITS-1:0]  tree_i;
  logic signed [SUM_BITS-1:0]  tree_q;
  logic [DEPTH-1:0]            stage_valid;
  logic [DEPTH-1:0]            stage_first;
  logic [DEPTH-1:0]            stage_last;
  logic [DEPTH-1:0]            stage_entry;
  logic                        accumulator_clock;
  logic signed [23:0]          accumulator_i;
  logic signed [23:0]          accumulator_q;
  logic                        complete;
  logic                        complete_entry;
  logic                        complete_burst;
  logic [7:0]                  complete_wedge;
  logic                        pair_match;
  logic                        hold_n;
  logic                        make_pair;
  logic [1:0]                  discarded;
  logic [1:0]                  unpaired_pending;
  logic                        held_clock;
  logic                        held_valid;
  logic signed [23:0]          held_i;
  logic signed [23:0]          held_q;
  logic [7:0]                  held_wedge;
  logic [4:0]                  held_zone;
  logic                        pair_clock;

  // field take
  // The next field is taken as the current one reaches its second-to-last group, so both
  // can be in the pipeline. A q field also waits for a free pair register and no other q
  // field in flight, because nothing after the accumulators can stall.
  assign front_free = !start && (!group_active || remaining <= 8'(2 * CORR_WIDTH));
  assign q_in_flight = |(entry_busy & entry_burst);
  assign field_take = field_valid && front_free && !entry_busy[take_entry] && !(field_burst && (pair_valid || q_in_flight));
  assign drops_valid = field_take;
  assign drops_add = field_drops;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_entry <= 1'b0;
      entry_busy <= 2'b00;
    end else begin
      if (field_take) begin
        take_entry <= !take_entry;
      end
      for (int e = 0; e < 2; e++) begin
        if (field_take && take_entry == 1'(e)) begin
          entry_busy[e] <= 1'b1;
        end else if (complete && complete_entry == 1'(e)) begin
          entry_busy[e] <= 1'b0;
        end
      end
    end
  end

  sbd_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (field_take),
    .test_enable (scan_en),
    .gated_clk   (take_clock)
  );

  always_ff @(posedge take_clock) begin
    read_burst <= field_burst;
    read_slot <= field_slot;
    frequency <= field_burst ? freq_q_applied : freq_n_applied;
    beats <= field_beats;
  end

  // wedge context, two fields may be in flight
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic       entry_clock;
    logic       burst;
    logic [7:0] wedge;
    logic [4:0] zone;

    sbd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (field_take && take_entry == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      burst <= field_burst;
      wedge <= field_wedge;
      zone <= zone_applied;
    end

    assign entry_burst[e] = burst;
    assign entry_wedge[e] = wedge;
    assign entry_zone[e] = zone;
  end

  // word reads, each in the cycle before the group that moves onto the word
  assign read_more = words_left != 4'd0 && ((WINDOW_WORDS == 2 && start) || (group_active && !group_last && next_crossing));
  assign read_enable = field_take || read_more;
  assign read_buffer = field_take ? field_burst : read_burst;
  assign read_address = field_take ? {field_slot, 4'd0} : {read_slot, read_word};
  assign read_done = (field_take && field_beats <= 7'd4) || (read_more && words_left == 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      words_left <= 4'd0;
      read_word <= 4'd0;
      start <= 1'b0;
      read_arrival <= 1'b0;
    end else begin
      if (field_take) begin
        words_left <= 4'((field_beats - 7'd1) >> 2);
        read_word <= 4'd1;
      end else if (read_more) begin
        words_left <= words_left - 4'd1;
        read_word <= read_word + 4'd1;
      end
      start <= field_take;
      read_arrival <= read_enable;
    end
  end

  // sample window, a second word when a group can straddle two
  assign window_low_load = (WINDOW_WORDS == 2) ? (start || crossing) : read_arrival;

  sbd_clock_gate u_window_low_gate (
    .clk         (clk),
    .enable      (window_low_load),
    .test_enable (scan_en),
    .gated_clk   (window_low_clock)
  );

  for (genvar b = 0; b < 8; b++) begin : g_low_byte
    assign window_bytes[b] = window_low[8*b +: 8];
  end

  if (WINDOW_WORDS == 2) begin : g_window_high
    logic        second_arrival;
    logic        window_high_clock;
    logic [63:0] window_high;

    always_ff @(posedge clk) begin
      if (reset) begin
        second_arrival <= 1'b0;
      end else begin
        second_arrival <= start && read_more;
      end
    end

    sbd_clock_gate u_window_high_gate (
      .clk         (clk),
      .enable      (second_arrival || crossing),
      .test_enable (scan_en),
      .gated_clk   (window_high_clock)
    );

    // the word of a new field lands in the cycle of the previous field's last group
    always_ff @(posedge window_low_clock) begin
      window_low <= start ? read_data : window_high;
    end

    always_ff @(posedge window_high_clock) begin
      window_high <= read_data;
    end

    for (genvar b = 0; b < 8; b++) begin : g_high_byte
      assign window_bytes[8+b] = window_high[8*b +: 8];
    end
  end else begin : g_window_single
    always_ff @(posedge window_low_clock) begin
      window_low <= read_data;
    end
  end

  // group sequence
  assign group_last = remaining <= 8'(CORR_WIDTH);
  assign next_offset = offset + 3'(CORR_WIDTH);
  assign crossing = group_active && 4'(offset) + 4'(CORR_WIDTH) >= 4'd8;
  assign next_crossing = 4'(next_offset) + 4'(CORR_WIDTH) >= 4'd8;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_active <= 1'b0;
      first_group <= 1'b0;
    end else begin
      if (start) begin
        group_active <= 1'b1;
      end else if (group_last) begin
        group_active <= 1'b0;
      end
      if (start) begin
        first_group <= 1'b1;
      end else if (group_active) begin
        first_group <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= {beats, 1'b0};
      offset <= 3'd0;
      group_entry <= !take_entry;
    end else if (group_active) begin
      remaining <= remaining - 8'(CORR_WIDTH);
      offset <= next_offset;
    end
  end

  // lane phases
  assign triple_frequency = frequency + {frequency[14:0], 1'b0};

  sbd_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (start || group_active),
    .test_enable (scan_en),
    .gated_clk   (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    if (start) begin
      case (CORR_WIDTH)
        2: step <= {frequency[14:0], 1'b0};
        3: step <= triple_frequency;
        default: step <= {frequency[13:0], 2'b00};
      endcase
    end
  end

  for (genvar j = 0; j < CORR_WIDTH; j++) begin : g_lane
    logic [15:0]           start_phase;
    logic [7:0]            angle;
    logic [6:0]            direct;
    logic [6:0]            mirror;
    logic [6:0]            sine_magnitude;
    logic [6:0]            cosine_magnitude;
    logic [INDEX_BITS-1:0] byte_index;

    if (j == 0) begin : g_zero
      assign start_phase = 16'd0;
    end else if (j == 1) begin : g_single
      assign start_phase = frequency;
    end else if (j == 2) begin : g_double
      assign start_phase = {frequency[14:0], 1'b0};
    end else begin : g_triple
      assign start_phase = triple_frequency;
    end

    always_ff @(posedge phase_clock) begin
      if (start) begin
        phase[j] <= start_phase;
      end else begin
        phase[j] <= phase[j] + step;
      end
    end

    // sample select and sine lookup
    assign angle = phase[j][15:8];
    assign direct = quarter_sine({1'b0, angle[5:0]});
    assign mirror = quarter_sine(7'd64 - {1'b0, angle[5:0]});
    assign sine_magnitude = angle[6] ? mirror : direct;
    assign cosine_magnitude = angle[6] ? direct : mirror;
    assign byte_index = INDEX_BITS'(offset) + INDEX_BITS'(j);

    always_ff @(posedge clk) begin
      lane_sample[j] <= (remaining > 8'(j)) ? window_bytes[byte_index] : 8'd0;
      lane_sine[j] <= angle[7] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
      lane_cosine[j] <= (angle[7] ^ angle[6]) ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    end

    // multiply
    always_ff @(posedge clk) begin
      product_i[j] <= 16'(lane_sample[j]) * 16'(lane_cosine[j]);
      product_q[j] <= 16'(lane_sample[j]) * 16'(lane_sine[j]);
    end
  end

  // adder tree
  for (genvar k = 0; k < PARTIALS; k++) begin : g_partial
    if (2 * k + 1 < CORR_WIDTH) begin : g_pair
      always_ff @(posedge clk) begin
        partial_i[k] <= 17'(product_i[2*k]) + 17'(product_i[2*k+1]);
        partial_q[k] <= 17'(product_q[2*k]) + 17'(product_q[2*k+1]);
      end
    end else begin : g_single
      always_ff @(posedge clk) begin
        partial_i[k] <= 17'(product_i[2*k]);
        partial_q[k] <= 17'(product_q[2*k]);
      end
    end
  end

  if (TREE_LEVELS == 2) begin : g_second_level
    always_ff @(posedge clk) begin
      tree_i <= SUM_BITS'(partial_i[0]) + SUM_BITS'(partial_i[1]);
      tree_q <= SUM_BITS'(partial_q[0]) + SUM_BITS'(partial_q[1]);
    end
  end else begin : g_first_level
    assign tree_i = partial_i[0];
    assign tree_q = partial_q[0];
  end

  // stage tags
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], group_active};
    end
    stage_first <= {stage_first[DEPTH-2:0], first_group};
    stage_last <= {stage_last[DEPTH-2:0], group_last};
    stage_entry <= {stage_entry[DEPTH-2:0], group_entry};
  end

  // accumulate
  sbd_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (stage_valid[DEPTH-1]),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (stage_first[DEPTH-1]) begin
      accumulator_i <= 24'(tree_i);
      accumulator_q <= 24'(tree_q);
    end else begin
      accumulator_i <= accumulator_i + 24'(tree_i);
      accumulator_q <= accumulator_q + 24'(tree_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 1'b0;
    end else begin
      complete <= stage_valid[DEPTH-1] && stage_last[DEPTH-1];
    end
    complete_entry <= stage_entry[DEPTH-1];
  end

  // pairing
  assign complete_burst = entry_burst[complete_entry];
  assign complete_wedge = entry_wedge[complete_entry];
  assign pair_match = held_valid && held_wedge == complete_wedge;
  assign hold_n = complete && !complete_burst;
  assign make_pair = complete && complete_burst && pair_match;

  always_comb begin
    if (!complete || make_pair) begin
      discarded = 2'd0;
    end else if (!complete_burst) begin
      discarded = {1'b0, held_valid};
    end else begin
      discarded = 2'd1 + {1'b0, held_valid};
    end
  end

  // a q field against a stale n discards both, so pulses can queue up
  always_ff @(posedge clk) begin
    if (reset) begin
      unpaired_pending <= 2'd0;
      held_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      unpaired_pending <= unpaired_pending - {1'b0, unpaired_pulse} + discarded;
      if (hold_n) begin
        held_valid <= 1'b1;
      end else if (complete) begin
        held_valid <= 1'b0;
      end
      if (make_pair) begin
        pair_valid <= 1'b1;
      end else if (pair_ready) begin
        pair_valid <= 1'b0;
      end
    end
  end

  assign unpaired_pulse = unpaired_pending != 2'd0;

  sbd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold_n),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_i <= accumulator_i;
    held_q <= accumulator_q;
    held_wedge <= complete_wedge;
    held_zone <= entry_zone[complete_entry];
  end

  sbd_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (make_pair),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    n_i <= held_i;
    n_q <= held_q;
    q_i <= accumulator_i;
    q_q <= accumulator_q;
    pair_wedge <= held_wedge;
    pair_zone <= held_zone;
  end

endmodule
