// Retransmit request queue
module rcc_retransmit_queue
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // holes from the slices
  input  logic [SLICES-1:0] hole_valid,
  input  logic [SLICES-1:0][HOLE_W-1:0] hole_data,
  output logic [SLICES-1:0] hole_credit,

  // configuration responses
  input  logic resp_valid,
  input  logic [7:0] resp_tag,
  input  logic [31:0] resp_data,
  output logic resp_ready,

  // south pins
  output logic rtx_valid,
  input  logic rtx_ready,
  output logic [RTX_W-1:0] rtx_data,

  // queue SRAMs, A for slices 0 and 1, B for slices 2 and 3
  output logic [1:0] sram_wen,
  output logic [1:0][6:0] sram_waddr,
  output logic [1:0][RTX_W-1:0] sram_wdata,
  output logic [1:0] sram_ren,
  output logic [1:0][6:0] sram_raddr,
  input  logic [1:0][RTX_W-1:0] sram_rdata
);

  localparam int FIFO_DEPTH = HOLE_CREDITS - 1;
  localparam int FIFO_PTR_W = $clog2(FIFO_DEPTH);
  localparam logic [FIFO_PTR_W-1:0] FIFO_LAST = FIFO_PTR_W'(FIFO_DEPTH - 1);
  localparam int RTX_PTR_W = $clog2(RTX_DEPTH);

  // south repeaters
  logic [SLICES-1:0] repeater_valid;
  logic [SLICES-1:0][HOLE_W-1:0] repeater_data;

  // staging FIFOs, HOLE_CREDITS entries with the repeater
  logic [HOLE_W-1:0] fifo_entry [SLICES][FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0] fifo_write_ptr [SLICES];
  logic [FIFO_PTR_W-1:0] fifo_read_ptr [SLICES];
  logic [FIFO_PTR_W:0] fifo_used [SLICES];
  logic [SLICES-1:0] fifo_push;
  logic [SLICES-1:0] candidate_valid;
  logic [SLICES-1:0][RTX_W-1:0] candidate_word;
  logic [SLICES-1:0] bypass_take;
  logic [SLICES-1:0] write_take;
  logic [SLICES-1:0] consume;

  // queue SRAM state
  logic [RTX_PTR_W-1:0] queue_write_ptr [2];
  logic [RTX_PTR_W-1:0] queue_read_ptr [2];
  logic [RTX_PTR_W:0] queue_stored [2];
  logic [1:0] read_valid;
  logic [1:0] queue_empty;
  logic [1:0] write_turn;
  logic [1:0] bypass_turn;
  logic [1:0] queue_valid;
  logic [1:0][RTX_W-1:0] queue_word;
  logic [1:0] queue_bypass;
  logic [1:0] bypass_slice;
  logic [1:0] queue_grant;
  logic [1:0] read_issue;

  // output arbitration
  logic resp_held;
  logic [RTX_W-1:0] resp_word;
  logic output_free;
  logic [1:0] output_turn;
  logic grant_resp;
  logic [1:0] arbiter_grant;
  logic arbiter_resp;

  // capture holes next to the slices
  // The repeater register is the tail entry of its slice's staging FIFO, so the FIFO itself holds one entry less.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [FIFO_DEPTH-1:0] entry_clk;
    logic fifo_any;
    logic fifo_pop;
    logic direct;
    logic fifo_room;

    always_ff @(posedge clk) begin
      if (hole_valid[s]) begin
        repeater_data[s] <= hole_data[s];
      end
    end

    // staging FIFO entries behind clock gates
    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      logic [HOLE_W-1:0] stored;

      rcc_clock_gate u_gate (
        .clk(clk),
        .enable(fifo_push[s] && fifo_write_ptr[s] == e[FIFO_PTR_W-1:0]),
        .scan_en(scan_en),
        .gated_clk(entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        stored <= repeater_data[s];
      end

      assign fifo_entry[s][e] = stored;
    end

    // oldest hole of the slice
    assign fifo_any = (fifo_used[s] != '0);
    assign candidate_valid[s] = fifo_any | repeater_valid[s];
    assign candidate_word[s] = {RTX_KIND_HOLE, fifo_any ? fifo_entry[s][fifo_read_ptr[s]] : repeater_data[s], 8'd0};
    assign consume[s] = bypass_take[s] | write_take[s];
    assign fifo_pop = consume[s] & fifo_any;
    assign direct = consume[s] & ~fifo_any;
    assign fifo_room = (fifo_used[s] != FIFO_DEPTH[FIFO_PTR_W:0]) | fifo_pop;
    assign fifo_push[s] = repeater_valid[s] & ~direct & fifo_room;

    always_ff @(posedge clk) begin
      if (rst) begin
        repeater_valid[s] <= 1'b0;
        fifo_write_ptr[s] <= '0;
        fifo_read_ptr[s] <= '0;
        fifo_used[s] <= '0;
      end else begin
        repeater_valid[s] <= (repeater_valid[s] & ~direct & ~fifo_push[s]) | hole_valid[s];
        if (fifo_push[s]) begin
          fifo_write_ptr[s] <= (fifo_write_ptr[s] == FIFO_LAST) ? '0 : fifo_write_ptr[s] + 1'b1;
        end
        if (fifo_pop) begin
          fifo_read_ptr[s] <= (fifo_read_ptr[s] == FIFO_LAST) ? '0 : fifo_read_ptr[s] + 1'b1;
        end
        fifo_used[s] <= fifo_used[s] + {{FIFO_PTR_W{1'b0}}, fifo_push[s]} - {{FIFO_PTR_W{1'b0}}, fifo_pop};
      end
    end
  end

  // return a hole credit when an entry leaves its FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      hole_credit <= '0;
    end else begin
      hole_credit <= consume;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [1:0] pair_valid;
    logic write_slice;
    logic write_any;
    logic [1:0] write_left;

    assign pair_valid = candidate_valid[2*q+1:2*q];
    assign queue_empty[q] = (queue_stored[q] == '0) & ~read_valid[q];

    // bypass the SRAM only into an empty output register, so that staging writes never wait on rtx_ready
    assign bypass_slice[q] = pair_valid[bypass_turn[q]] ? bypass_turn[q] : ~bypass_turn[q];
    assign queue_bypass[q] = queue_empty[q] & (pair_valid != 2'b00) & ~rtx_valid;
    assign queue_valid[q] = read_valid[q] | queue_bypass[q];
    assign queue_word[q] = read_valid[q] ? sram_rdata[q] : candidate_word[2*q + {1'b0, bypass_slice[q]}];
    assign bypass_take[2*q] = arbiter_grant[q] & ~read_valid[q] & (bypass_slice[q] == 1'b0);
    assign bypass_take[2*q+1] = arbiter_grant[q] & ~read_valid[q] & (bypass_slice[q] == 1'b1);

    // write one staged hole a cycle, round robin between the two slices
    assign write_left = pair_valid & ~bypass_take[2*q+1:2*q];
    assign write_any = (write_left != 2'b00) & (queue_stored[q] != RTX_DEPTH[RTX_PTR_W:0]);
    assign write_slice = write_left[write_turn[q]] ? write_turn[q] : ~write_turn[q];
    assign write_take[2*q] = write_any & (write_slice == 1'b0);
    assign write_take[2*q+1] = write_any & (write_slice == 1'b1);

    assign sram_wen[q] = write_any;
    assign sram_waddr[q] = queue_write_ptr[q];
    assign sram_wdata[q] = candidate_word[2*q + {1'b0, write_slice}];

    // read ahead whenever the read register is free or being emptied
    assign read_issue[q] = (queue_stored[q] != '0) & (~read_valid[q] | queue_grant[q]);
    assign sram_ren[q] = read_issue[q];
    assign sram_raddr[q] = queue_read_ptr[q];

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_write_ptr[q] <= '0;
        queue_read_ptr[q] <= '0;
        queue_stored[q] <= '0;
        read_valid[q] <= 1'b0;
        write_turn[q] <= 1'b0;
        bypass_turn[q] <= 1'b0;
      end else begin
        queue_write_ptr[q] <= queue_write_ptr[q] + {{(RTX_PTR_W-1){1'b0}}, write_any};
        queue_read_ptr[q] <= queue_read_ptr[q] + {{(RTX_PTR_W-1){1'b0}}, read_issue[q]};
        queue_stored[q] <= queue_stored[q] + {{RTX_PTR_W{1'b0}}, write_any} - {{RTX_PTR_W{1'b0}}, read_issue[q]};
        read_valid[q] <= read_issue[q] | (read_valid[q] & ~queue_grant[q]);
        if (write_any) begin
          write_turn[q] <= ~write_slice;
        end
        if (queue_grant[q] && !read_valid[q]) begin
          bypass_turn[q] <= ~bypass_slice[q];
        end
      end
    end
  end

  // hold one configuration response
  assign resp_ready = ~resp_held;
  assign resp_word = {RTX_KIND_CFG_RESP, resp_tag, resp_data, 22'd0};

  // round robin among queue A, queue B and the configuration response
  always_comb begin
    arbiter_grant = 2'b00;
    arbiter_resp = 1'b0;
    case (output_turn)
      2'd0: begin
        if (queue_valid[0]) begin
          arbiter_grant[0] = 1'b1;
        end else if (queue_valid[1]) begin
          arbiter_grant[1] = 1'b1;
        end else begin
          arbiter_resp = resp_held;
        end
      end
      2'd1: begin
        if (queue_valid[1]) begin
          arbiter_grant[1] = 1'b1;
        end else if (resp_held) begin
          arbiter_resp = 1'b1;
        end else begin
          arbiter_grant[0] = queue_valid[0];
        end
      end
      default: begin
        if (resp_held) begin
          arbiter_resp = 1'b1;
        end else if (queue_valid[0]) begin
          arbiter_grant[0] = 1'b1;
        end else begin
          arbiter_grant[1] = queue_valid[1];
        end
      end
    endcase
  end

  // rtx_ready reaches only the output register and the read enables
  assign output_free = ~rtx_valid | rtx_ready;
  assign queue_grant = arbiter_grant & {2{output_free}};
  assign grant_resp = arbiter_resp & output_free;

  logic [RTX_W-1:0] resp_stored;
  logic [RTX_W-1:0] next_word;
  logic next_any;

  // choose the next word before rtx_ready arrives, so that rtx_ready drives only the load enable
  always_comb begin
    if (arbiter_grant[0]) begin
      next_word = queue_word[0];
    end else if (arbiter_grant[1]) begin
      next_word = queue_word[1];
    end else begin
      next_word = resp_stored;
    end
  end

  assign next_any = (arbiter_grant != 2'b00) | arbiter_resp;

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_held <= 1'b0;
      rtx_valid <= 1'b0;
      rtx_data <= '0;
      output_turn <= 2'd0;
    end else begin
      if (grant_resp) begin
        resp_held <= 1'b0;
      end else if (resp_valid && !resp_held) begin
        resp_held <= 1'b1;
      end
      if (output_free) begin
        rtx_valid <= next_any;
      end
      if (output_free && next_any) begin
        rtx_data <= next_word;
      end
      if (queue_grant[0]) begin
        output_turn <= 2'd1;
      end else if (queue_grant[1]) begin
        output_turn <= 2'd2;
      end else if (grant_resp) begin
        output_turn <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resp_valid && !resp_held) begin
      resp_stored <= resp_word;
    end
  end

endmodule
