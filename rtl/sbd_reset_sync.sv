module sbd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] async_q;
  logic [1:0] release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_q <= 2'b00;
    end else begin
      async_q <= {async_q[0], 1'b1};
    end
  end

  // plain stages so that assertion also reaches the synchronous-reset flops on a clock edge
  always_ff @(posedge clk) begin
    release_q <= {release_q[0], async_q[1]};
  end

  assign reset = ~release_q[1];

endmodule
