module sbd_csr (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             bus_request,
  input  logic             bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      bus_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      bus_wdata,
  input  logic [3:0]       bus_wstrb,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,
  output logic             bus_error,

  output logic             enable,
  output logic             capture_reset,
  output logic [1:0]       iterations,
  output logic [15:0]      timeout_cycles,
  output logic [15:0]      threshold,
  output logic [7:0]       quiet_applied,
  output logic [4:0]       zone_applied,
  output logic             rate_applied,
  output logic [15:0]      freq_n_applied,
  output logic [15:0]      freq_q_applied,

  output logic             pause_request,
  input  logic             pause_ack,
  input  logic             switch_done,
  input  logic             select_applied,

  input  logic [2:0]       unpaired_pulse,
  input  logic [2:0]       drops_valid,
  input  logic [2:0][3:0]  drops_add,
  input  logic             stale_pulse,
  input  logic             timeout_pulse,
  input  logic [7:0]       last_wedge,
  input  logic [7:0]       log_next,

  output logic [5:0]       fw_table_request,
  output logic             fw_offset_request,
  output logic             fw_log_request,
  output logic             fw_write,
  output logic             fw_macro,
  output logic [7:0]       fw_word,
  output logic             fw_half,
  output logic [7:0]       fw_record,
  output logic [1:0]       fw_record_word,
  output logic [31:0]      fw_wdata,
  output logic [3:0]       fw_wstrb,
  input  logic [5:0]       fw_table_done,
  input  logic [5:0][31:0] fw_table_rdata,
  input  logic             fw_offset_done,
  input  logic [31:0]      fw_offset_rdata,
  input  logic             fw_log_done,
  input  logic [31:0]      fw_log_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5BD0_0001;

  localparam logic [3:0] REG_ID           = 4'd0;
  localparam logic [3:0] REG_CTRL         = 4'd1;
  localparam logic [3:0] REG_STATUS       = 4'd2;
  localparam logic [3:0] REG_ZONE         = 4'd3;
  localparam logic [3:0] REG_FREQ         = 4'd4;
  localparam logic [3:0] REG_ZONE_APPLIED = 4'd5;
  localparam logic [3:0] REG_FREQ_APPLIED = 4'd6;
  localparam logic [3:0] REG_TIMEOUT      = 4'd7;
  localparam logic [3:0] REG_THRESH       = 4'd8;
  localparam logic [3:0] REG_GAP          = 4'd9;
  localparam logic [3:0] REG_COUNTS       = 4'd10;
  localparam logic [3:0] REG_LOG          = 4'd11;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_EXECUTE,
    OP_WAIT,
    OP_ACK
  } op_state_t;

  typedef enum logic [1:0] {
    ZONE_IDLE,
    ZONE_PAUSE,
    ZONE_SWITCH,
    ZONE_RELEASE
  } zone_state_t;

  function automatic logic [7:0] saturating_add(input logic [7:0] count, input logic [5:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {3'b000, increment};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  op_state_t   op_state;
  zone_state_t zone_state;

  logic op_clock;
  logic config_clock;
  logic applied_clock;
  logic result_clock;

  logic        op_write;
  logic [15:2] op_address;
  logic [31:0] op_wdata;
  logic [3:0]  op_wstrb;
  logic        request_dropped;

  logic [3:0] register_index;
  logic       register_window;
  logic       register_read_only;
  logic       offset_window;
  logic       log_window;
  logic       table_window;
  logic [5:0] table_select;
  logic       op_error;

  logic        op_start;
  logic        register_access;
  logic        register_write;
  logic        memory_start;
  logic        memory_done;
  logic        op_finish;
  logic        op_abandon;
  logic [31:0] register_value;
  logic [31:0] memory_rdata;

  logic [4:0]  zone_staged;
  logic [7:0]  quiet_cycles;
  logic        rate_staged;
  logic [15:0] freq_n_staged;
  logic [15:0] freq_q_staged;
  logic        staged_dirty;
  logic        staged_write;
  logic        apply_context;
  logic        pause_acknowledged;
  logic        pending;

  logic [1:0] unpaired_events;
  logic [5:0] dropped_events;
  logic       stale_event;
  logic       timeout_event;
  logic [7:0] unpaired_count;
  logic [7:0] stale_count;
  logic [7:0] dropped_count;
  logic [7:0] timeout_count;
  logic [3:0] counts_clear;
  logic       counts_load;
  logic       counts_clock;

  // bus operation
  assign op_start = op_state == OP_IDLE && bus_request;

  sbd_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_start),
    .test_enable (scan_en),
    .gated_clk   (op_clock)
  );

  // copy the operation so that it still completes if the bus slave is reset under it
  always_ff @(posedge op_clock) begin
    op_write <= bus_write;
    op_address <= bus_address[15:2];
    op_wdata <= bus_wdata;
    op_wstrb <= bus_wstrb;
  end

  // address decode
  assign register_index = op_address[5:2];
  assign register_window = op_address[15:6] == '0 && register_index <= REG_LOG;
  assign register_read_only = register_index == REG_ID
                              || register_index == REG_STATUS
                              || register_index == REG_ZONE_APPLIED
                              || register_index == REG_FREQ_APPLIED
                              || register_index == REG_LOG;
  assign offset_window = op_address[15:10] == 6'b000100;
  assign log_window = op_address[15:12] == 4'h2;
  assign table_window = op_address[15:13] == 3'd2 || op_address[15:13] == 3'd3 || op_address[15:13] == 3'd4;

  assign op_error = !(register_window || offset_window || log_window || table_window)
                    || (op_write && ((register_window && register_read_only) || log_window));

  // port 2r serves zones 0 to 15 of reader r, port 2r+1 zones 16 to 31
  always_comb begin
    table_select = '0;
    case (op_address[15:13])
      3'd2: table_select[1:0] = op_address[12] ? 2'b10 : 2'b01;
      3'd3: table_select[3:2] = op_address[12] ? 2'b10 : 2'b01;
      3'd4: table_select[5:4] = op_address[12] ? 2'b10 : 2'b01;
      default: table_select = '0;
    endcase
  end

  assign register_access = op_state == OP_EXECUTE && (op_error || register_window);
  assign register_write = register_access && op_write && !op_error;
  assign memory_start = op_state == OP_EXECUTE && !op_error && !register_window;
  assign memory_done = |fw_table_done || fw_offset_done || fw_log_done;
  assign op_finish = register_access || (op_state == OP_WAIT && memory_done);
  assign op_abandon = request_dropped || !bus_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_state <= OP_IDLE;
      bus_ack <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      if (op_start) begin
        request_dropped <= 1'b0;
      end else if (!bus_request) begin
        request_dropped <= 1'b1;
      end

      case (op_state)
        OP_IDLE: begin
          if (bus_request) begin
            op_state <= OP_EXECUTE;
          end
        end
        OP_EXECUTE, OP_WAIT: begin
          // no acknowledge when the request fell during the operation, because the slave has dropped it
          if (op_finish && op_abandon) begin
            op_state <= OP_IDLE;
          end else if (op_finish) begin
            op_state <= OP_ACK;
            bus_ack <= 1'b1;
          end else begin
            op_state <= OP_WAIT;
          end
        end
        OP_ACK: begin
          if (!bus_request) begin
            op_state <= OP_IDLE;
            bus_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // firmware requests to the memories
  always_ff @(posedge clk) begin
    if (reset) begin
      fw_table_request <= '0;
      fw_offset_request <= 1'b0;
      fw_log_request <= 1'b0;
    end else begin
      fw_table_request <= memory_start ? table_select : '0;
      fw_offset_request <= memory_start && offset_window;
      fw_log_request <= memory_start && log_window;
    end
  end

  assign fw_write = op_write;
  assign fw_macro = op_address[11];
  assign fw_word = op_address[10:3];
  assign fw_half = op_address[2];
  assign fw_record = op_address[11:4];
  assign fw_record_word = op_address[3:2];
  assign fw_wdata = op_wdata;
  assign fw_wstrb = op_wstrb;

  always_comb begin
    memory_rdata = ({32{fw_offset_done}} & fw_offset_rdata) | ({32{fw_log_done}} & fw_log_rdata);
    for (int port = 0; port < 6; port++) begin
      memory_rdata = memory_rdata | ({32{fw_table_done[port]}} & fw_table_rdata[port]);
    end
  end

  // read data
  always_comb begin
    register_value = '0;
    case (register_index)
      REG_ID: register_value = ID_VALUE;
      REG_CTRL: register_value[5:0] = {iterations, 2'b00, capture_reset, enable};
      REG_STATUS: register_value[15:0] = {last_wedge, 5'b00000, switch_done, rate_applied, pending};
      REG_ZONE: register_value[8:0] = {rate_staged, 3'b000, zone_staged};
      REG_FREQ: register_value = {freq_q_staged, freq_n_staged};
      REG_ZONE_APPLIED: register_value[8:0] = {rate_applied, 3'b000, zone_applied};
      REG_FREQ_APPLIED: register_value = {freq_q_applied, freq_n_applied};
      REG_TIMEOUT: register_value[15:0] = timeout_cycles;
      REG_THRESH: register_value[15:0] = threshold;
      REG_GAP: register_value[7:0] = quiet_cycles;
      REG_COUNTS: register_value = {timeout_count, dropped_count, stale_count, unpaired_count};
      REG_LOG: register_value[7:0] = log_next;
      default: register_value = '0;
    endcase
  end

  sbd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (op_finish),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    bus_error <= op_error;
    bus_rdata <= op_state == OP_WAIT ? memory_rdata : register_value & {32{!op_error}};
  end

  // configuration registers
  sbd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset || register_write),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  // the gate opens only for reset or a register write, so the loads need no write enable
  always_ff @(posedge config_clock) begin
    if (reset) begin
      enable <= 1'b0;
      capture_reset <= 1'b0;
      iterations <= 2'd3;
      zone_staged <= '0;
      rate_staged <= 1'b0;
      freq_n_staged <= '0;
      freq_q_staged <= '0;
      timeout_cycles <= 16'd1024;
      threshold <= 16'd4;
      quiet_cycles <= 8'd32;
    end else begin
      case (register_index)
        REG_CTRL: begin
          if (op_wstrb[0]) begin
            enable <= op_wdata[0];
            capture_reset <= op_wdata[1];
            iterations <= op_wdata[5:4];
          end
        end
        REG_ZONE: begin
          if (op_wstrb[0]) begin
            zone_staged <= op_wdata[4:0];
          end
          if (op_wstrb[1]) begin
            rate_staged <= op_wdata[8];
          end
        end
        REG_FREQ: begin
          if (op_wstrb[0]) begin
            freq_n_staged[7:0] <= op_wdata[7:0];
          end
          if (op_wstrb[1]) begin
            freq_n_staged[15:8] <= op_wdata[15:8];
          end
          if (op_wstrb[2]) begin
            freq_q_staged[7:0] <= op_wdata[23:16];
          end
          if (op_wstrb[3]) begin
            freq_q_staged[15:8] <= op_wdata[31:24];
          end
        end
        REG_TIMEOUT: begin
          if (op_wstrb[0]) begin
            timeout_cycles[7:0] <= op_wdata[7:0];
          end
          if (op_wstrb[1]) begin
            timeout_cycles[15:8] <= op_wdata[15:8];
          end
        end
        REG_THRESH: begin
          if (op_wstrb[0]) begin
            threshold[7:0] <= op_wdata[7:0];
          end
          if (op_wstrb[1]) begin
            threshold[15:8] <= op_wdata[15:8];
          end
        end
        REG_GAP: begin
          if (op_wstrb[0]) begin
            quiet_cycles <= op_wdata[7:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // zone change
  sbd_sync u_sync_pause_ack (
    .clk (clk),
    .d   (pause_ack),
    .q   (pause_acknowledged)
  );

  assign staged_write = register_write
                        && (register_index == REG_ZONE || register_index == REG_FREQ || register_index == REG_GAP);
  assign apply_context = zone_state == ZONE_PAUSE && pause_acknowledged;
  assign pending = staged_dirty || zone_state != ZONE_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      zone_state <= ZONE_IDLE;
      pause_request <= 1'b0;
      staged_dirty <= 1'b0;
    end else begin
      case (zone_state)
        ZONE_IDLE: begin
          if (staged_dirty) begin
            zone_state <= ZONE_PAUSE;
            pause_request <= 1'b1;
          end
        end
        ZONE_PAUSE: begin
          if (pause_acknowledged) begin
            zone_state <= ZONE_SWITCH;
          end
        end
        ZONE_SWITCH: begin
          if (switch_done && select_applied == rate_applied) begin
            zone_state <= ZONE_RELEASE;
            pause_request <= 1'b0;
          end
        end
        ZONE_RELEASE: begin
          if (!pause_acknowledged) begin
            zone_state <= ZONE_IDLE;
          end
        end
      endcase

      // a write after the copy starts another round
      if (staged_write) begin
        staged_dirty <= 1'b1;
      end else if (apply_context) begin
        staged_dirty <= 1'b0;
      end
    end
  end

  sbd_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (reset || apply_context),
    .test_enable (scan_en),
    .gated_clk   (applied_clock)
  );

  always_ff @(posedge applied_clock) begin
    if (reset) begin
      zone_applied <= '0;
      rate_applied <= 1'b0;
      freq_n_applied <= '0;
      freq_q_applied <= '0;
      quiet_applied <= 8'd32;
    end else begin
      zone_applied <= zone_staged;
      rate_applied <= rate_staged;
      freq_n_applied <= freq_n_staged;
      freq_q_applied <= freq_q_staged;
      quiet_applied <= quiet_cycles;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (reset) begin
      unpaired_events <= '0;
      dropped_events <= '0;
      stale_event <= 1'b0;
      timeout_event <= 1'b0;
    end else begin
      unpaired_events <= 2'(unpaired_pulse[0]) + 2'(unpaired_pulse[1]) + 2'(unpaired_pulse[2]);
      dropped_events <= 6'(drops_add[0] & {4{drops_valid[0]}})
                        + 6'(drops_add[1] & {4{drops_valid[1]}})
                        + 6'(drops_add[2] & {4{drops_valid[2]}});
      stale_event <= stale_pulse;
      timeout_event <= timeout_pulse;
    end
  end

  // a write clears the strobed bytes, and events of the same cycle still count
  assign counts_clear = {4{register_write && register_index == REG_COUNTS}} & op_wstrb;

  assign counts_load = reset
                       || unpaired_events != '0
                       || dropped_events != '0
                       || stale_event
                       || timeout_event
                       || counts_clear != '0;

  sbd_clock_gate u_counts_gate (
    .clk         (clk),
    .enable      (counts_load),
    .test_enable (scan_en),
    .gated_clk   (counts_clock)
  );

  // counters without an event add zero when the gate opens for another one
  always_ff @(posedge counts_clock) begin
    if (reset) begin
      unpaired_count <= '0;
      stale_count <= '0;
      dropped_count <= '0;
      timeout_count <= '0;
    end else begin
      unpaired_count <= saturating_add(counts_clear[0] ? 8'd0 : unpaired_count, 6'(unpaired_events));
      stale_count <= saturating_add(counts_clear[1] ? 8'd0 : stale_count, 6'(stale_event));
      dropped_count <= saturating_add(counts_clear[2] ? 8'd0 : dropped_count, dropped_events);
      timeout_count <= saturating_add(counts_clear[3] ? 8'd0 : timeout_count, 6'(timeout_event));
    end
  end

endmodule
