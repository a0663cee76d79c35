module mondulkiri_sbd #(
  parameter int CORR_WIDTH = 4
) (
  input  logic        core_clk,
  input  logic        aclk,
  input  logic        core_rst_n,
  input  logic        aclk_rst_n,

  input  logic        afe_a,
  input  logic        afe_b,

  input  logic [15:0] rc_smp0,
  input  logic [15:0] rc_smp1,
  input  logic [15:0] rc_smp2,
  input  logic [2:0]  rc_gate,
  input  logic [2:0]  rc_burst,

  output logic        res_valid,
  output logic [47:0] res_data,

  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic core_clock;
  logic bus_clock;
  logic sample_clock_raw;
  logic sample_clock;

  logic core_reset;
  logic bus_reset;
  logic sample_reset;
  logic capture_rst_n;
  logic capture_core_reset;

  logic        enable;
  logic        capture_reset;
  logic [1:0]  iterations;
  logic [15:0] timeout_cycles;
  logic [15:0] threshold;
  logic [7:0]  quiet_applied;
  logic [4:0]  zone_applied;
  logic        rate_applied;
  logic [15:0] freq_n_applied;
  logic [15:0] freq_q_applied;
  logic        select_applied;
  logic        switch_done;
  logic        pause_request;
  logic        pause_ack;

  logic [7:0] wedge;
  logic       paused;
  logic [2:0] gate_q;
  logic [2:0] field_open;
  logic [2:0] handover_busy;

  logic [2:0]       field_valid;
  logic [2:0]       field_take;
  logic [2:0]       field_burst;
  logic [2:0][1:0]  field_slot;
  logic [2:0][6:0]  field_beats;
  logic [2:0][7:0]  field_wedge;
  logic [2:0][3:0]  field_drops;
  logic [2:0]       read_enable;
  logic [2:0]       read_buffer;
  logic [2:0][5:0]  read_address;
  logic [2:0]       read_done;
  logic [2:0][63:0] read_data;

  logic [2:0]       unpaired_pulse;
  logic [2:0]       drops_valid;
  logic [2:0][3:0]  drops_add;
  logic [2:0]       pair_valid;
  logic [2:0]       pair_ready;
  logic [2:0][23:0] pair_n_i;
  logic [2:0][23:0] pair_n_q;
  logic [2:0][23:0] pair_q_i;
  logic [2:0][23:0] pair_q_q;
  logic [2:0][7:0]  pair_wedge;
  logic [2:0][4:0]  pair_zone;

  logic [2:0]       result_valid;
  logic [2:0]       result_ready;
  logic [2:0][15:0] result_position;
  logic [2:0][15:0] result_amp_n;
  logic [2:0][15:0] result_amp_q;
  logic [2:0][15:0] result_quality;
  logic [2:0][7:0]  result_wedge;
  logic [2:0][4:0]  result_zone;

  logic [2:0]       tp_enable;
  logic [2:0][1:0]  tp_macro;
  logic [2:0][7:0]  tp_word;
  logic [2:0]       tp_half;
  logic [5:0][31:0] tp_data;

  logic         log_write;
  logic [127:0] log_record;
  logic [7:0]   log_next;
  logic         stale_pulse;
  logic         timeout_pulse;
  logic [7:0]   last_wedge;

  logic [5:0]       fw_table_request;
  logic             fw_offset_request;
  logic             fw_log_request;
  logic             fw_write;
  logic             fw_macro;
  logic [7:0]       fw_word;
  logic             fw_half;
  logic [7:0]       fw_record;
  logic [1:0]       fw_record_word;
  logic [31:0]      fw_wdata;
  logic [3:0]       fw_wstrb;
  logic [5:0]       fw_table_done;
  logic [5:0][31:0] fw_table_rdata;
  logic             fw_offset_done;
  logic [31:0]      fw_offset_rdata;
  logic             fw_log_done;
  logic [31:0]      fw_log_rdata;

  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  logic [3:0]  bus_wstrb;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_error;

  assign scan_out = '0;

  // clock roots
  sbd_clock_test_mux u_core_test_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  sbd_clock_test_mux u_aclk_test_mux (
    .clk       (aclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (bus_clock)
  );

  sbd_clock_switch u_switch (
    .afe_a          (afe_a),
    .afe_b          (afe_b),
    .core_clk       (core_clock),
    .select_request (rate_applied),
    .clk_out        (sample_clock_raw),
    .select_applied (select_applied),
    .switch_done    (switch_done)
  );

  sbd_clock_test_mux u_sample_test_mux (
    .clk       (sample_clock_raw),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (sample_clock)
  );

  // resets
  sbd_reset_sync u_core_reset_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  sbd_reset_sync u_bus_reset_sync (
    .clk   (bus_clock),
    .rst_n (aclk_rst_n),
    .reset (bus_reset)
  );

  sbd_reset_sync u_sample_reset_sync (
    .clk   (sample_clock),
    .rst_n (core_rst_n),
    .reset (sample_reset)
  );

  // asynchronous reset driven by logic, a plain AND of the pin and the capture_reset flip-flop
  // of the register file. each capture unit releases it through its own reset synchronizer.
  assign capture_rst_n = core_rst_n & ~capture_reset;

  assign capture_core_reset = core_reset | capture_reset;

  // sample domain
  sbd_wedge_count u_wedge_count (
    .clk           (sample_clock),
    .reset         (sample_reset),
    .scan_en       (scan_en),
    .gate_q        (gate_q),
    .field_open    (field_open),
    .handover_busy (handover_busy),
    .quiet_applied (quiet_applied),
    .pause_request (pause_request),
    .wedge         (wedge),
    .paused        (paused),
    .pause_ack     (pause_ack)
  );

  sbd_capture u_capture0 (
    .sample_clk    (sample_clock),
    .capture_rst_n (capture_rst_n),
    .smp           (rc_smp0),
    .gate          (rc_gate[0]),
    .burst         (rc_burst[0]),
    .wedge         (wedge),
    .paused        (paused),
    .gate_q        (gate_q[0]),
    .field_open    (field_open[0]),
    .handover_busy (handover_busy[0]),
    .core_clk      (core_clock),
    .core_reset    (capture_core_reset),
    .scan_en       (scan_en),
    .field_valid   (field_valid[0]),
    .field_take    (field_take[0]),
    .field_burst   (field_burst[0]),
    .field_slot    (field_slot[0]),
    .field_beats   (field_beats[0]),
    .field_wedge   (field_wedge[0]),
    .field_drops   (field_drops[0]),
    .read_enable   (read_enable[0]),
    .read_buffer   (read_buffer[0]),
    .read_address  (read_address[0]),
    .read_done     (read_done[0]),
    .read_data     (read_data[0])
  );

  sbd_capture u_capture1 (
    .sample_clk    (sample_clock),
    .capture_rst_n (capture_rst_n),
    .smp           (rc_smp1),
    .gate          (rc_gate[1]),
    .burst         (rc_burst[1]),
    .wedge         (wedge),
    .paused        (paused),
    .gate_q        (gate_q[1]),
    .field_open    (field_open[1]),
    .handover_busy (handover_busy[1]),
    .core_clk      (core_clock),
    .core_reset    (capture_core_reset),
    .scan_en       (scan_en),
    .field_valid   (field_valid[1]),
    .field_take    (field_take[1]),
    .field_burst   (field_burst[1]),
    .field_slot    (field_slot[1]),
    .field_beats   (field_beats[1]),
    .field_wedge   (field_wedge[1]),
    .field_drops   (field_drops[1]),
    .read_enable   (read_enable[1]),
    .read_buffer   (read_buffer[1]),
    .read_address  (read_address[1]),
    .read_done     (read_done[1]),
    .read_data     (read_data[1])
  );

  sbd_capture u_capture2 (
    .sample_clk    (sample_clock),
    .capture_rst_n (capture_rst_n),
    .smp           (rc_smp2),
    .gate          (rc_gate[2]),
    .burst         (rc_burst[2]),
    .wedge         (wedge),
    .paused        (paused),
    .gate_q        (gate_q[2]),
    .field_open    (field_open[2]),
    .handover_busy (handover_busy[2]),
    .core_clk      (core_clock),
    .core_reset    (capture_core_reset),
    .scan_en       (scan_en),
    .field_valid   (field_valid[2]),
    .field_take    (field_take[2]),
    .field_burst   (field_burst[2]),
    .field_slot    (field_slot[2]),
    .field_beats   (field_beats[2]),
    .field_wedge   (field_wedge[2]),
    .field_drops   (field_drops[2]),
    .read_enable   (read_enable[2]),
    .read_buffer   (read_buffer[2]),
    .read_address  (read_address[2]),
    .read_done     (read_done[2]),
    .read_data     (read_data[2])
  );

  // correlators
  sbd_correlator #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_correlator0 (
    .clk            (core_clock),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .field_valid    (field_valid[0]),
    .field_take     (field_take[0]),
    .field_burst    (field_burst[0]),
    .field_slot     (field_slot[0]),
    .field_beats    (field_beats[0]),
    .field_wedge    (field_wedge[0]),
    .field_drops    (field_drops[0]),
    .read_enable    (read_enable[0]),
    .read_buffer    (read_buffer[0]),
    .read_address   (read_address[0]),
    .read_done      (read_done[0]),
    .read_data      (read_data[0]),
    .zone_applied   (zone_applied),
    .freq_n_applied (freq_n_applied),
    .freq_q_applied (freq_q_applied),
    .unpaired_pulse (unpaired_pulse[0]),
    .drops_add      (drops_add[0]),
    .drops_valid    (drops_valid[0]),
    .pair_valid     (pair_valid[0]),
    .pair_ready     (pair_ready[0]),
    .n_i            (pair_n_i[0]),
    .n_q            (pair_n_q[0]),
    .q_i            (pair_q_i[0]),
    .q_q            (pair_q_q[0]),
    .pair_wedge     (pair_wedge[0]),
    .pair_zone      (pair_zone[0])
  );

  sbd_correlator #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_correlator1 (
    .clk            (core_clock),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .field_valid    (field_valid[1]),
    .field_take     (field_take[1]),
    .field_burst    (field_burst[1]),
    .field_slot     (field_slot[1]),
    .field_beats    (field_beats[1]),
    .field_wedge    (field_wedge[1]),
    .field_drops    (field_drops[1]),
    .read_enable    (read_enable[1]),
    .read_buffer    (read_buffer[1]),
    .read_address   (read_address[1]),
    .read_done      (read_done[1]),
    .read_data      (read_data[1]),
    .zone_applied   (zone_applied),
    .freq_n_applied (freq_n_applied),
    .freq_q_applied (freq_q_applied),
    .unpaired_pulse (unpaired_pulse[1]),
    .drops_add      (drops_add[1]),
    .drops_valid    (drops_valid[1]),
    .pair_valid     (pair_valid[1]),
    .pair_ready     (pair_ready[1]),
    .n_i            (pair_n_i[1]),
    .n_q            (pair_n_q[1]),
    .q_i            (pair_q_i[1]),
    .q_q            (pair_q_q[1]),
    .pair_wedge     (pair_wedge[1]),
    .pair_zone      (pair_zone[1])
  );

  sbd_correlator #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_correlator2 (
    .clk            (core_clock),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .field_valid    (field_valid[2]),
    .field_take     (field_take[2]),
    .field_burst    (field_burst[2]),
    .field_slot     (field_slot[2]),
    .field_beats    (field_beats[2]),
    .field_wedge    (field_wedge[2]),
    .field_drops    (field_drops[2]),
    .read_enable    (read_enable[2]),
    .read_buffer    (read_buffer[2]),
    .read_address   (read_address[2]),
    .read_done      (read_done[2]),
    .read_data      (read_data[2]),
    .zone_applied   (zone_applied),
    .freq_n_applied (freq_n_applied),
    .freq_q_applied (freq_q_applied),
    .unpaired_pulse (unpaired_pulse[2]),
    .drops_add      (drops_add[2]),
    .drops_valid    (drops_valid[2]),
    .pair_valid     (pair_valid[2]),
    .pair_ready     (pair_ready[2]),
    .n_i            (pair_n_i[2]),
    .n_q            (pair_n_q[2]),
    .q_i            (pair_q_i[2]),
    .q_q            (pair_q_q[2]),
    .pair_wedge     (pair_wedge[2]),
    .pair_zone      (pair_zone[2])
  );

  // metrics
  sbd_metric u_metric0 (
    .clk          (core_clock),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid[0]),
    .pair_ready   (pair_ready[0]),
    .n_i          (pair_n_i[0]),
    .n_q          (pair_n_q[0]),
    .q_i          (pair_q_i[0]),
    .q_q          (pair_q_q[0]),
    .pair_wedge   (pair_wedge[0]),
    .pair_zone    (pair_zone[0]),
    .result_valid (result_valid[0]),
    .result_ready (result_ready[0]),
    .position     (result_position[0]),
    .amp_n        (result_amp_n[0]),
    .amp_q        (result_amp_q[0]),
    .quality      (result_quality[0]),
    .result_wedge (result_wedge[0]),
    .result_zone  (result_zone[0])
  );

  sbd_metric u_metric1 (
    .clk          (core_clock),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid[1]),
    .pair_ready   (pair_ready[1]),
    .n_i          (pair_n_i[1]),
    .n_q          (pair_n_q[1]),
    .q_i          (pair_q_i[1]),
    .q_q          (pair_q_q[1]),
    .pair_wedge   (pair_wedge[1]),
    .pair_zone    (pair_zone[1]),
    .result_valid (result_valid[1]),
    .result_ready (result_ready[1]),
    .position     (result_position[1]),
    .amp_n        (result_amp_n[1]),
    .amp_q        (result_amp_q[1]),
    .quality      (result_quality[1]),
    .result_wedge (result_wedge[1]),
    .result_zone  (result_zone[1])
  );

  sbd_metric u_metric2 (
    .clk          (core_clock),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid[2]),
    .pair_ready   (pair_ready[2]),
    .n_i          (pair_n_i[2]),
    .n_q          (pair_n_q[2]),
    .q_i          (pair_q_i[2]),
    .q_q          (pair_q_q[2]),
    .pair_wedge   (pair_wedge[2]),
    .pair_zone    (pair_zone[2]),
    .result_valid (result_valid[2]),
    .result_ready (result_ready[2]),
    .position     (result_position[2]),
    .amp_n        (result_amp_n[2]),
    .amp_q        (result_amp_q[2]),
    .quality      (result_quality[2]),
    .result_wedge (result_wedge[2]),
    .result_zone  (result_zone[2])
  );

  // solver
  sbd_solver u_solver (
    .clk              (core_clock),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .position         (result_position),
    .amp_n            (result_amp_n),
    .amp_q            (result_amp_q),
    .quality          (result_quality),
    .wedge            (result_wedge),
    .zone             (result_zone),
    .enable           (enable),
    .capture_reset    (capture_reset),
    .iterations       (iterations),
    .timeout_cycles   (timeout_cycles),
    .threshold        (threshold),
    .fw_offset_request(fw_offset_request),
    .fw_offset_write  (fw_write),
    .fw_offset_word   (fw_word[6:0]),
    .fw_offset_half   (fw_half),
    .fw_offset_wdata  (fw_wdata),
    .fw_offset_wstrb  (fw_wstrb),
    .fw_offset_done   (fw_offset_done),
    .fw_offset_rdata  (fw_offset_rdata),
    .tp_enable        (tp_enable),
    .tp_macro         (tp_macro),
    .tp_word          (tp_word),
    .tp_half          (tp_half),
    .tp_data          (tp_data),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .log_write        (log_write),
    .log_record       (log_record),
    .stale_pulse      (stale_pulse),
    .timeout_pulse    (timeout_pulse),
    .last_wedge       (last_wedge)
  );

  // table ports, two for each reader
  sbd_table_port #(
    .PAIR (0)
  ) u_table_port0 (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .hw_enable  (tp_enable[0]),
    .hw_macro   (tp_macro[0]),
    .hw_word    (tp_word[0]),
    .hw_half    (tp_half[0]),
    .hw_data    (tp_data[0]),
    .fw_request (fw_table_request[0]),
    .fw_write   (fw_write),
    .fw_macro   (fw_macro),
    .fw_word    (fw_word),
    .fw_half    (fw_half),
    .fw_wdata   (fw_wdata),
    .fw_wstrb   (fw_wstrb),
    .fw_done    (fw_table_done[0]),
    .fw_rdata   (fw_table_rdata[0])
  );

  sbd_table_port #(
    .PAIR (1)
  ) u_table_port1 (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .hw_enable  (tp_enable[0]),
    .hw_macro   (tp_macro[0]),
    .hw_word    (tp_word[0]),
    .hw_half    (tp_half[0]),
    .hw_data    (tp_data[1]),
    .fw_request (fw_table_request[1]),
    .fw_write   (fw_write),
    .fw_macro   (fw_macro),
    .fw_word    (fw_word),
    .fw_half    (fw_half),
    .fw_wdata   (fw_wdata),
    .fw_wstrb   (fw_wstrb),
    .fw_done    (fw_table_done[1]),
    .fw_rdata   (fw_table_rdata[1])
  );

  sbd_table_port #(
    .PAIR (0)
  ) u_table_port2 (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .hw_enable  (tp_enable[1]),
    .hw_macro   (tp_macro[1]),
    .hw_word    (tp_word[1]),
    .hw_half    (tp_half[1]),
    .hw_data    (tp_data[2]),
    .fw_request (fw_table_request[2]),
    .fw_write   (fw_write),
    .fw_macro   (fw_macro),
    .fw_word    (fw_word),
    .fw_half    (fw_half),
    .fw_wdata   (fw_wdata),
    .fw_wstrb   (fw_wstrb),
    .fw_done    (fw_table_done[2]),
    .fw_rdata   (fw_table_rdata[2])
  );

  sbd_table_port #(
    .PAIR (1)
  ) u_table_port3 (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .hw_enable  (tp_enable[1]),
    .hw_macro   (tp_macro[1]),
    .hw_word    (tp_word[1]),
    .hw_half    (tp_half[1]),
    .hw_data    (tp_data[3]),
    .fw_request (fw_table_request[3]),
    .fw_write   (fw_write),
    .fw_macro   (fw_macro),
    .fw_word    (fw_word),
    .fw_half    (fw_half),
    .fw_wdata   (fw_wdata),
    .fw_wstrb   (fw_wstrb),
    .fw_done    (fw_table_done[3]),
    .fw_rdata   (fw_table_rdata[3])
  );

  sbd_table_port #(
    .PAIR (0)
  ) u_table_port4 (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .hw_enable  (tp_enable[2]),
    .hw_macro   (tp_macro[2]),
    .hw_word    (tp_word[2]),
    .hw_half    (tp_half[2]),
    .hw_data    (tp_data[4]),
    .fw_request (fw_table_request[4]),
    .fw_write   (fw_write),
    .fw_macro   (fw_macro),
    .fw_word    (fw_word),
    .fw_half    (fw_half),
    .fw_wdata   (fw_wdata),
    .fw_wstrb   (fw_wstrb),
    .fw_done    (fw_table_done[4]),
    .fw_rdata   (fw_table_rdata[4])
  );

  sbd_table_port #(
    .PAIR (1)
  ) u_table_port5 (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .hw_enable  (tp_enable[2]),
    .hw_macro   (tp_macro[2]),
    .hw_word    (tp_word[2]),
    .hw_half    (tp_half[2]),
    .hw_data    (tp_data[5]),
    .fw_request (fw_table_request[5]),
    .fw_write   (fw_write),
    .fw_macro   (fw_macro),
    .fw_word    (fw_word),
    .fw_half    (fw_half),
    .fw_wdata   (fw_wdata),
    .fw_wstrb   (fw_wstrb),
    .fw_done    (fw_table_done[5]),
    .fw_rdata   (fw_table_rdata[5])
  );

  // wedge log
  sbd_wedge_log u_wedge_log (
    .clk        (core_clock),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .log_write  (log_write),
    .log_record (log_record),
    .next_index (log_next),
    .fw_request (fw_log_request),
    .fw_record  (fw_record),
    .fw_word    (fw_record_word),
    .fw_done    (fw_log_done),
    .fw_rdata   (fw_log_rdata)
  );

  // registers and bus
  sbd_csr u_csr (
    .clk               (core_clock),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_wdata         (bus_wdata),
    .bus_wstrb         (bus_wstrb),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .bus_error         (bus_error),
    .enable            (enable),
    .capture_reset     (capture_reset),
    .iterations        (iterations),
    .timeout_cycles    (timeout_cycles),
    .threshold         (threshold),
    .quiet_applied     (quiet_applied),
    .zone_applied      (zone_applied),
    .rate_applied      (rate_applied),
    .freq_n_applied    (freq_n_applied),
    .freq_q_applied    (freq_q_applied),
    .pause_request     (pause_request),
    .pause_ack         (pause_ack),
    .switch_done       (switch_done),
    .select_applied    (select_applied),
    .unpaired_pulse    (unpaired_pulse),
    .drops_valid       (drops_valid),
    .drops_add         (drops_add),
    .stale_pulse       (stale_pulse),
    .timeout_pulse     (timeout_pulse),
    .last_wedge        (last_wedge),
    .log_next          (log_next),
    .fw_table_request  (fw_table_request),
    .fw_offset_request (fw_offset_request),
    .fw_log_request    (fw_log_request),
    .fw_write          (fw_write),
    .fw_macro          (fw_macro),
    .fw_word           (fw_word),
    .fw_half           (fw_half),
    .fw_record         (fw_record),
    .fw_record_word    (fw_record_word),
    .fw_wdata          (fw_wdata),
    .fw_wstrb          (fw_wstrb),
    .fw_table_done     (fw_table_done),
    .fw_table_rdata    (fw_table_rdata),
    .fw_offset_done    (fw_offset_done),
    .fw_offset_rdata   (fw_offset_rdata),
    .fw_log_done       (fw_log_done),
    .fw_log_rdata      (fw_log_rdata)
  );

  sbd_axi_slave u_axi_slave (
    .clk           (bus_clock),
    .reset         (bus_reset),
    .core_in_reset (core_reset),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .bus_request   (bus_request),
    .bus_write     (bus_write),
    .bus_address   (bus_address),
    .bus_wdata     (bus_wdata),
    .bus_wstrb     (bus_wstrb),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error)
  );

endmodule
