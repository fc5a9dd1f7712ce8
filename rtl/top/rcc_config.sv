// Configuration registers and routing
module rcc_config
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // access from the ingress
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [2:0] cfg_target,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [7:0] cfg_tag,
  output logic cfg_busy,
  input  logic [SLICES-1:0] slice_ready,

  // slice register access
  output logic [SLICES-1:0] slice_cfg_valid,
  output logic slice_cfg_write,
  output logic [11:0] slice_cfg_addr,
  output logic [31:0] slice_cfg_wdata,
  input  logic [SLICES-1:0] slice_resp_valid,
  input  logic [SLICES-1:0][31:0] slice_resp_data,

  // response toward the retransmit port
  output logic resp_valid,
  output logic [7:0] resp_tag,
  output logic [31:0] resp_data,
  input  logic resp_ready,

  // top registers
  output logic sweep_enable,
  output logic [15:0] sweep_interval,
  output logic [AXI_ADDR_W-1:4] ctx_base,
  input  logic [7:0] victim_slots,
  input  logic [5:0] reads_outstanding,
  input  logic axi_error_set,
  input  logic fill_served,
  input  logic victim_hit,
  input  logic writeback_done
);

  typedef enum logic [2:0] {
    IDLE,
    TOP_READ,
    SLICE_WAIT,
    SLICE_RESP,
    RESPOND
  } state_t;

  state_t state;
  logic access_write;
  logic [1:0] access_slice;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] top_read;
  logic axi_error;
  logic [31:0] fill_count;
  logic [31:0] victim_hit_count;
  logic [31:0] writeback_count;
  logic [2:0] event_seen;
  logic slice_resp_seen;
  logic [31:0] slice_resp_seen_data;
  logic [31:0] slice_resp_merged;

  assign cfg_busy = (state != IDLE);
  assign resp_valid = (state == RESPOND);

  // sequence one access at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      slice_cfg_valid <= '0;
    end else begin
      slice_cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (cfg_valid) begin
            if (cfg_target == CFG_TARGET_TOP) begin
              state <= TOP_READ;
            end else if (cfg_target[2]) begin
              state <= RESPOND;
            end else begin
              state <= SLICE_WAIT;
            end
          end
        end
        TOP_READ: begin
          state <= RESPOND;
        end
        SLICE_WAIT: begin
          if (slice_ready[access_slice]) begin
            slice_cfg_valid[access_slice] <= 1'b1;
            state <= SLICE_RESP;
          end
        end
        SLICE_RESP: begin
          if (slice_resp_seen) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (resp_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // latch the access and drive the slice bus
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_cfg_write <= 1'b0;
      slice_cfg_addr <= '0;
      slice_cfg_wdata <= '0;
    end else if (cfg_valid && state == IDLE) begin
      slice_cfg_write <= cfg_write;
      slice_cfg_addr <= cfg_addr;
      slice_cfg_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && state == IDLE) begin
      access_write <= cfg_write;
      access_slice <= cfg_target[1:0];
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
      resp_tag <= cfg_tag;
    end
  end

  // load the response data
  always_ff @(posedge clk) begin
    if (cfg_valid && state == IDLE) begin
      resp_data <= 32'd0;
    end else if (state == TOP_READ && !access_write) begin
      resp_data <= top_read;
    end else if (state == SLICE_RESP && slice_resp_seen) begin
      resp_data <= slice_resp_seen_data;
    end
  end

  // capture slice responses
  always_comb begin
    slice_resp_merged = 32'd0;
    for (int i = 0; i < SLICES; i++) begin
      slice_resp_merged = slice_resp_merged | (slice_resp_valid[i] ? slice_resp_data[i] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_resp_seen <= 1'b0;
    end else begin
      slice_resp_seen <= |slice_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|slice_resp_valid) begin
      slice_resp_seen_data <= slice_resp_merged;
    end
  end

  // write top registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_enable <= 1'b1;
      sweep_interval <= 16'd64;
      ctx_base <= '0;
    end else if (state == TOP_READ && access_write) begin
      case (access_addr)
        TOP_REG_CONTROL: begin
          sweep_enable <= access_wdata[0];
        end
        TOP_REG_SWEEP_INTERVAL: begin
          sweep_interval <= access_wdata[15:0];
        end
        TOP_REG_CTX_BASE_LO: begin
          ctx_base[31:4] <= access_wdata[31:4];
        end
        TOP_REG_CTX_BASE_HI: begin
          ctx_base[39:32] <= access_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // read top registers
  always_comb begin
    case (access_addr)
      TOP_REG_INFO: top_read = {8'd0, WINDOW[7:0], 4'd0, 4'd4, 8'd1};
      TOP_REG_CONTROL: top_read = {31'd0, sweep_enable};
      TOP_REG_SWEEP_INTERVAL: top_read = {16'd0, sweep_interval};
      TOP_REG_CTX_BASE_LO: top_read = {ctx_base[31:4], 4'd0};
      TOP_REG_CTX_BASE_HI: top_read = {24'd0, ctx_base[39:32]};
      TOP_REG_STATUS: top_read = {15'd0, axi_error, 2'd0, reads_outstanding, victim_slots};
      TOP_REG_FILL_COUNT: top_read = fill_count;
      TOP_REG_VICTIM_HIT_COUNT: top_read = victim_hit_count;
      TOP_REG_WRITEBACK_COUNT: top_read = writeback_count;
      default: top_read = 32'd0;
    endcase
  end

  // count events and hold the AXI error
  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= '0;
      axi_error <= 1'b0;
      fill_count <= '0;
      victim_hit_count <= '0;
      writeback_count <= '0;
    end else begin
      event_seen <= {writeback_done, victim_hit, fill_served};
      axi_error <= axi_error | axi_error_set;
      fill_count <= fill_count + {31'd0, event_seen[0]};
      victim_hit_count <= victim_hit_count + {31'd0, event_seen[1]};
      writeback_count <= writeback_count + {31'd0, event_seen[2]};
    end
  end

endmodule
