// SACK and configuration ingress
module rcc_ingress
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // north pins
  input  logic sack_valid,
  output logic sack_ready,
  input  logic [SACK_W-1:0] sack_data,

  // configuration access
  output logic cfg_valid,
  output logic cfg_write,
  output logic [2:0] cfg_target,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [7:0] cfg_tag,
  input  logic cfg_busy,

  // slice requests
  output logic [SLICES-1:0] req_valid,
  output logic [REQ_W-1:0] req_data_west,
  output logic [REQ_W-1:0] req_data_east,
  input  logic [SLICES-1:0] req_credit,
  output logic [SLICES-1:0] slice_ready
);

  logic main_valid;
  logic [SACK_W-1:8] main_data;
  logic spare_valid;
  logic [SACK_W-1:8] spare_data;
  logic main_take;
  logic accept;
  logic ready_register;
  logic main_load;
  logic spare_valid_next;

  logic [1:0] kind;
  logic [QPN_W-1:0] qpn;
  logic [PATH_W-1:0] path;
  logic [PSN_W-1:0] ack_psn;
  logic [PSN_W-1:0] sack_first;
  logic [7:0] sack_count;
  logic [PSN_W-1:0] first_delta;
  logic [PSN_W-1:0] end_delta;
  logic no_range;
  logic [7:0] room;
  logic [7:0] offset;
  logic [7:0] count;

  logic decode_valid;
  logic decode_is_cfg;
  logic [1:0] decode_slice;
  logic [REQ_W-1:0] decode_word;
  logic decode_free;
  logic decode_leave;
  logic decode_send;

  logic [SLICES-1:0] credit_seen;
  logic [3:0] credit_count [SLICES];
  logic [SLICES-1:0] send;

  // skid buffer at the pins; ready falls in the first cycle of reset, a
  // cycle before its own register would, so no record enters a logic in reset
  assign sack_ready = ready_register & ~rst;
  assign accept = sack_valid & sack_ready;
  assign main_take = main_valid & decode_free;
  assign main_load = (main_take | ~main_valid) & (spare_valid | accept);

  always_comb begin
    spare_valid_next = spare_valid;
    if (spare_valid && (main_take || !main_valid)) begin
      spare_valid_next = 1'b0;
    end else if (accept && main_valid && !main_take) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      if (main_take || !main_valid) begin
        main_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      ready_register <= ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= spare_valid ? spare_data : sack_data[SACK_W-1:8];
    end
    if (accept && main_valid && !main_take) begin
      spare_data <= sack_data[SACK_W-1:8];
    end
  end

  // split the record
  assign kind = main_data[87:86];
  assign qpn = main_data[85:70];
  assign path = main_data[69:64];
  assign ack_psn = main_data[63:40];
  assign sack_first = main_data[39:16];
  assign sack_count = main_data[15:8];

  // convert the SACK range to offset and count against ack_psn
  assign first_delta = sack_first - ack_psn;
  assign end_delta = first_delta + {16'd0, sack_count};
  assign no_range = (sack_count == 8'd0) | end_delta[PSN_W-1] | (end_delta == '0);
  assign room = 8'd255 - first_delta[7:0];

  always_comb begin
    offset = 8'd0;
    count = 8'd0;
    if (no_range) begin
      offset = 8'd0;
      count = 8'd0;
    end else if (first_delta[PSN_W-1]) begin
      offset = 8'd0;
      count = (end_delta[PSN_W-1:8] != '0) ? 8'd255 : end_delta[7:0];
    end else if (first_delta[PSN_W-1:8] != '0) begin
      offset = 8'd0;
      count = 8'd0;
    end else begin
      offset = first_delta[7:0];
      count = (sack_count > room) ? room : sack_count;
    end
  end

  // load the decode register
  assign decode_send = decode_valid & ~decode_is_cfg & (credit_count[decode_slice] != 4'd0);
  assign decode_leave = decode_send | (decode_valid & decode_is_cfg & ~cfg_busy);
  assign decode_free = ~decode_valid | decode_leave;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else if (decode_free) begin
      decode_valid <= main_valid & (kind != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (main_take && kind != 2'd3) begin
      decode_is_cfg <= (kind != SACK_KIND_SACK);
      decode_slice <= qpn_slice(qpn);
      if (kind == SACK_KIND_SACK) begin
        decode_word <= {REQ_KIND_SACK, qpn, ack_psn, offset, count, path};
      end else begin
        decode_word <= {8'd0, kind == SACK_KIND_CFG_WRITE, main_data[85:31]};
      end
    end
  end

  // hand configuration packets over
  assign cfg_valid = decode_valid & decode_is_cfg & ~cfg_busy;
  assign cfg_write = decode_word[55];
  assign cfg_target = decode_word[54:52];
  assign cfg_addr = decode_word[51:40];
  assign cfg_wdata = decode_word[39:8];
  assign cfg_tag = decode_word[7:0];

  // north repeaters toward the slices
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      send[i] = decode_send & (decode_slice == i[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_send && !decode_slice[1]) begin
      req_data_west <= decode_word;
    end
    if (decode_send && decode_slice[1]) begin
      req_data_east <= decode_word;
    end
  end

  // count SACK credits of each slice
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_seen <= '0;
      slice_ready <= '0;
      for (int i = 0; i < SLICES; i++) begin
        credit_count[i] <= 4'd0;
      end
    end else begin
      credit_seen <= req_credit;
      slice_ready <= slice_ready | credit_seen;
      for (int i = 0; i < SLICES; i++) begin
        credit_count[i] <= credit_count[i] + {3'd0, credit_seen[i]} - {3'd0, send[i]};
      end
    end
  end

endmodule
