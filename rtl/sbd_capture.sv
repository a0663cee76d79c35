module sbd_capture (
  input  logic        sample_clk,
  input  logic        capture_rst_n,
  input  logic        scan_en,
  input  logic [15:0] smp,
  input  logic        gate,
  input  logic        burst,
  input  logic [7:0]  wedge,
  input  logic        paused,
  output logic        gate_q,
  output logic        field_open,
  output logic        handover_busy,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        field_valid,
  input  logic        field_take,
  output logic        field_burst,
  output logic [1:0]  field_slot,
  output logic [6:0]  field_beats,
  output logic [7:0]  field_wedge,
  output logic [3:0]  field_drops,
  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic [5:0]  read_address,
  input  logic        read_done,
  output logic [63:0] read_data
);

  logic        reset;
  logic        leaving_reset;
  logic [15:0] smp_q;
  logic        burst_q;
  logic        gate_previous;
  logic        field_start;
  logic        start_dropped;
  logic [2:0]  start_slot;
  logic        slot_busy;
  logic [2:0]  handed_slot [3];
  logic [2:0]  earlier_slot [2];
  logic [2:0]  unread;
  logic [2:0]  unread_loaded;
  logic [2:0]  release_gray;
  logic [2:0]  release_gray_in_sample;
  logic [2:0]  released_in_sample;
  logic [2:0]  released_seen;
  logic [2:0]  releases;
  logic        field_accept;
  logic        field_end;
  logic        beat_taken;
  logic [6:0]  beat_count;
  logic        current_load;
  logic        current_clock;
  logic        current_burst;
  logic [7:0]  current_wedge;
  logic [2:0]  lane_load;
  logic [2:0]  lane_clock;
  logic        word_full;
  logic        word_partial;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic        record_load;
  logic        record_clock;
  logic        handover_toggle;
  logic        ack_in_sample;
  logic        end_dropped;
  logic [3:0]  drop_count;
  logic        toggle_in_core;
  logic        sample_running_in_core;
  logic        sample_reset_seen;
  logic        core_side_reset;
  logic        ack_toggle;
  logic        read_buffer_q;
  logic [63:0] buffer_data [2];

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // sample side reset
  sbd_reset_sync u_reset_sync (
    .clk   (sample_clk),
    .rst_n (capture_rst_n),
    .reset (reset)
  );

  always_ff @(posedge sample_clk) begin
    leaving_reset <= reset;
  end

  // pin registers
  always_ff @(posedge sample_clk) begin
    smp_q <= smp;
    gate_q <= gate;
    burst_q <= burst;
    gate_previous <= gate_q;
  end

  // field start and end
  assign field_start = gate_q & (~gate_previous | leaving_reset);
  assign start_dropped = paused | (leaving_reset & gate_previous) | slot_busy;
  assign field_accept = field_start & ~start_dropped;
  assign field_end = field_open & ~gate_q;
  assign beat_taken = field_accept | (field_open & gate_q & ~beat_count[6]);

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      field_open <= 1'b0;
    end else if (field_accept) begin
      field_open <= 1'b1;
    end else if (!gate_q) begin
      field_open <= 1'b0;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (reset | field_end) begin
      beat_count <= 7'd0;
    end else if (beat_taken) begin
      beat_count <= beat_count + 7'd1;
    end
  end

  // burst and wedge of the open field
  assign current_load = field_accept;

  sbd_clock_gate u_current_gate (
    .clk         (sample_clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_burst <= burst_q;
    current_wedge <= wedge;
  end

  // beat packing
  for (genvar i = 0; i < 3; i++) begin : g_lane
    logic [15:0] value;

    assign lane_load[i] = beat_taken & (beat_count[1:0] == i);

    sbd_clock_gate u_lane_gate (
      .clk         (sample_clk),
      .enable      (lane_load[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[i])
    );

    always_ff @(posedge lane_clock[i]) begin
      value <= smp_q;
    end
  end

  // the fourth beat goes straight from the pin register into the word, and lanes
  // beyond the end of a partial word are forced to zero
  assign word_full = beat_taken & (beat_count[1:0] == 2'd3);
  assign word_partial = field_end & (beat_count[1:0] != 2'd0);
  assign write_enable = word_full | word_partial;
  assign write_address = {current_wedge[1:0], beat_count[5:2]};
  assign write_data = {smp_q & {16{gate_q}},
                       g_lane[2].value & {16{beat_count[1:0] == 2'd3}},
                       g_lane[1].value & {16{beat_count[1]}},
                       g_lane[0].value};

  // field buffers
  sbd_rf_64x64 u_buffer0 (
    .write_clk     (sample_clk),
    .write_enable  (write_enable & ~current_burst),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable & ~read_buffer),
    .read_address  (read_address),
    .read_data     (buffer_data[0])
  );

  sbd_rf_64x64 u_buffer1 (
    .write_clk     (sample_clk),
    .write_enable  (write_enable & current_burst),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable & read_buffer),
    .read_address  (read_address),
    .read_data     (buffer_data[1])
  );

  // hand-over record
  assign record_load = field_end & ~handover_busy;
  assign end_dropped = field_end & handover_busy;

  sbd_clock_gate u_record_gate (
    .clk         (sample_clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    field_burst <= current_burst;
    field_wedge <= current_wedge;
    field_beats <= beat_count;
    field_drops <= drop_count;
  end

  assign field_slot = field_wedge[1:0];

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      handover_toggle <= 1'b0;
    end else if (record_load) begin
      handover_toggle <= ~handover_toggle;
    end
  end

  sbd_sync u_sync_ack (
    .clk (sample_clk),
    .d   (ack_toggle),
    .q   (ack_in_sample)
  );

  assign handover_busy = handover_toggle ^ ack_in_sample;

  // slots still to be read
  // a field whose slot holds a handed-over field that the correlator has not read to its end is
  // dropped at its first beat, so that none of its beats overwrites that field. the core side
  // counts the fields read to their end in Gray code, one step at most each core cycle, and the
  // sample side takes the steps it sees in each sample cycle off the count of unread fields.
  // fields are read in the order of their hand-over, so the unread ones are the latest handed over.
  sbd_sync #(
    .WIDTH (3)
  ) u_sync_release (
    .clk (sample_clk),
    .d   (release_gray),
    .q   (release_gray_in_sample)
  );

  assign released_in_sample = gray_to_binary(release_gray_in_sample);

  always_ff @(posedge sample_clk) begin
    released_seen <= released_in_sample;
  end

  assign releases = released_in_sample - released_seen;

  // a new hand-over needs the acknowledgement of the one before, and that field's take comes after
  // the field before it was read to its end, so at most three fields are unread and the count never
  // wraps. steps beyond the unread fields, which only the return of the core side's count to zero
  // after a capture reset makes, are ignored.
  assign unread_loaded = unread + {2'd0, record_load};

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      unread <= 3'd0;
    end else if (releases >= unread_loaded) begin
      unread <= 3'd0;
    end else begin
      unread <= unread_loaded - releases;
    end
  end

  // the record itself holds the latest slot
  always_ff @(posedge record_clock) begin
    earlier_slot[0] <= {field_burst, field_slot};
    earlier_slot[1] <= earlier_slot[0];
  end

  assign handed_slot[0] = {field_burst, field_slot};
  assign handed_slot[1] = earlier_slot[0];
  assign handed_slot[2] = earlier_slot[1];

  assign start_slot = {burst_q, wedge[1:0]};
  assign slot_busy = (unread != 3'd0 && handed_slot[0] == start_slot)
                     || (unread >= 3'd2 && handed_slot[1] == start_slot)
                     || (unread >= 3'd3 && handed_slot[2] == start_slot);

  // dropped fields
  always_ff @(posedge sample_clk) begin
    if (reset | record_load) begin
      drop_count <= 4'd0;
    end else if (((field_start & start_dropped) | end_dropped) & (drop_count != 4'd15)) begin
      drop_count <= drop_count + 4'd1;
    end
  end

  // core side
  sbd_sync u_sync_toggle (
    .clk (core_clk),
    .d   (handover_toggle),
    .q   (toggle_in_core)
  );

  sbd_sync u_sync_running (
    .clk (core_clk),
    .d   (~reset),
    .q   (sample_running_in_core)
  );

  // leave reset only after the sample side has been seen in reset and out again, so
  // that a toggle left over from before the reset is never taken for a new field
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sample_reset_seen <= 1'b0;
    end else if (!sample_running_in_core) begin
      sample_reset_seen <= 1'b1;
    end
  end

  assign core_side_reset = core_reset | ~sample_reset_seen | ~sample_running_in_core;

  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      ack_toggle <= 1'b0;
    end else if (field_take) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  assign field_valid = ~core_side_reset & (toggle_in_core ^ ack_toggle);

  always_ff @(posedge core_clk) begin
    if (core_side_reset) begin
      release_gray <= 3'd0;
    end else if (read_done) begin
      release_gray <= binary_to_gray(gray_to_binary(release_gray) + 3'd1);
    end
  end

  // read port
  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_buffer_q <= read_buffer;
    end
  end

  assign read_data = buffer_data[read_buffer_q];

endmodule
