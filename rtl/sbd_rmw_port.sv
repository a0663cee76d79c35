module sbd_rmw_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic        half,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        free,
  input  logic [63:0] read_word,
  output logic        access,
  output logic        write_access,
  output logic [63:0] merged,
  output logic        done,
  output logic [31:0] rdata
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    MERGE,
    WRITE
  } state_t;

  state_t state;
  logic   merge_clock;

  assign access = (state == READ || state == WRITE) && free;
  assign write_access = state == WRITE;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= (state == MERGE && !write) || (state == WRITE && free);
      case (state)
        IDLE:  if (request) state <= READ;
        READ:  if (free) state <= MERGE;
        MERGE: if (write) state <= WRITE;
               else state <= IDLE;
        WRITE: if (free) state <= IDLE;
      endcase
    end
  end

  // strobed bytes of the addressed half
  sbd_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (state == MERGE),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  for (genvar i = 0; i < 8; i++) begin : g_byte
    always_ff @(posedge merge_clock) begin
      if (write && wstrb[i % 4] && half == 1'(i / 4)) begin
        merged[8*i +: 8] <= wdata[8*(i % 4) +: 8];
      end else begin
        merged[8*i +: 8] <= read_word[8*i +: 8];
      end
    end
  end

  assign rdata = half ? merged[63:32] : merged[31:0];

endmodule
