// Aging sweep sequencer
module rcc_sweep
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic [15:0] interval,

  // north chain toward the slices
  output logic [SLICES-1:0] sweep_valid,
  output logic [SLICES-1:0][7:0] sweep_set,
  input  logic [SLICES-1:0] sweep_credit
);

  logic [15:0] timer;
  logic [15:0] period;
  logic due;
  logic expired;
  logic [SLICES-1:0] credit_held;
  logic [SLICES-1:0] credit_back;
  logic send;
  logic [7:0] next_set;

  // treat an interval below 8 as 8
  assign period = (interval < 16'd8) ? 16'd8 : interval;

  // count the interval, then wait for every slice's credit
  assign expired = due | (timer >= period - 16'd1);
  assign send = enable & expired & (&credit_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= 16'd0;
      due <= 1'b0;
      next_set <= 8'd0;
    end else if (!enable) begin
      timer <= 16'd0;
      due <= 1'b0;
    end else if (send) begin
      timer <= 16'd0;
      due <= 1'b0;
      next_set <= next_set + 8'd1;
    end else if (expired) begin
      due <= 1'b1;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // hold one credit per slice
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_held <= '1;
    end else begin
      credit_held <= (credit_held & ~{SLICES{send}}) | credit_back;
    end
  end

  // carry credits back through the strip repeaters
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    localparam int STAGES = west_stages(s);
    logic [STAGES-1:0] pipe;

    always_ff @(posedge clk) begin
      if (rst) begin
        pipe <= '0;
      end else begin
        pipe <= STAGES'({pipe, sweep_credit[s]});
      end
    end

    assign credit_back[s] = pipe[STAGES-1];
  end

  // pass visits along the north strip, one stage at each slice
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid <= '0;
    end else begin
      sweep_valid <= {sweep_valid[SLICES-2:0], send};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sweep_set[0] <= next_set;
    end
    for (int i = 1; i < SLICES; i++) begin
      if (sweep_valid[i-1]) begin
        sweep_set[i] <= sweep_set[i-1];
      end
    end
  end

endmodule
