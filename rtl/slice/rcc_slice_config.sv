// Slice configuration registers
module rcc_slice_config
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // access from the pins
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_resp_valid,
  output logic [31:0] cfg_resp_data,

  // events and status
  input  logic count_hit,
  input  logic count_miss,
  input  logic count_hole,
  input  logic count_evict,
  input  logic tag_clear_done,
  input  logic [3:0] mshrs_busy,
  input  logic [6:0] entries_used,
  input  logic [2:0] hole_credits,

  output logic post_enable
);

  // register the access
  logic access_valid;
  logic access_write;
  logic [11:0] access_addr;
  logic access_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata[0];
    end
  end

  logic [30:0] unused_wdata;
  assign unused_wdata = cfg_wdata[31:1];

  // write the control register
  always_ff @(posedge clk) begin
    if (rst) begin
      post_enable <= 1'b1;
    end else if (access_valid && access_write && access_addr == SLICE_REG_CONTROL) begin
      post_enable <= access_wdata;
    end
  end

  // count events
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] hole_count;
  logic [31:0] evict_count;

  // register the events, and count them one cycle later
  logic hit_event;
  logic miss_event;
  logic evict_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      evict_event <= 1'b0;
    end else begin
      hit_event <= count_hit;
      miss_event <= count_miss;
      evict_event <= count_evict;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_count <= '0;
      miss_count <= '0;
      hole_count <= '0;
      evict_count <= '0;
    end else begin
      hit_count <= hit_count + {31'd0, hit_event};
      miss_count <= miss_count + {31'd0, miss_event};
      hole_count <= hole_count + {31'd0, count_hole};
      evict_count <= evict_count + {31'd0, evict_event};
    end
  end

  // select read data
  logic [31:0] read_data;

  always_comb begin
    case (access_addr)
      SLICE_REG_INFO: read_data = {8'd0, 8'(MISSQ_DEPTH), 4'd0, 4'(MSHRS), 8'(WINDOW)};
      SLICE_REG_CONTROL: read_data = {31'd0, post_enable};
      SLICE_REG_STATUS: read_data = {16'd0, 1'b0, hole_credits, entries_used, mshrs_busy, tag_clear_done};
      SLICE_REG_HIT_COUNT: read_data = hit_count;
      SLICE_REG_MISS_COUNT: read_data = miss_count;
      SLICE_REG_HOLE_COUNT: read_data = hole_count;
      SLICE_REG_EVICT_COUNT: read_data = evict_count;
      default: read_data = '0;
    endcase
  end

  // answer, with 0 for a write
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_resp_valid <= 1'b0;
      cfg_resp_data <= '0;
    end else begin
      cfg_resp_valid <= access_valid;
      if (access_valid) begin
        cfg_resp_data <= access_write ? 32'd0 : read_data;
      end
    end
  end

endmodule
