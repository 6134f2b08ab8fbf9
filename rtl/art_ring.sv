module art_ring
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  ring_clk,
  input  logic                  ring_reset,
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  ring_in_valid,
  output logic                  ring_in_ready,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  input  logic                  ring_out_ready,
  output logic [7:0]            ring_out_data,
  output pointer_t              config_root,
  output region_t               config_region,
  output logic [LANES-1:0]      config_lane_enable,
  output logic                  config_valid,
  input  logic [LANES-1:0]      lane_drained,
  input  logic [COUNT_BITS-1:0] stale_count,
  input  logic [COUNT_BITS-1:0] bus_error_count,
  input  logic [COUNT_BITS-1:0] fault_count
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  localparam logic [5:0] ADDRESS_ROOT = 6'h00;
  localparam logic [5:0] ADDRESS_ONCHIP_BASE = 6'h01;
  localparam logic [5:0] ADDRESS_OFFCHIP_LOW = 6'h02;
  localparam logic [5:0] ADDRESS_OFFCHIP_HIGH = 6'h03;
  localparam logic [5:0] ADDRESS_AXI_HIGH = 6'h04;
  localparam logic [5:0] ADDRESS_LANE_ENABLE = 6'h05;
  localparam logic [5:0] ADDRESS_LANE_DRAINED = 6'h10;
  localparam logic [5:0] ADDRESS_STALE_COUNT = 6'h11;
  localparam logic [5:0] ADDRESS_BUS_ERROR_COUNT = 6'h12;
  localparam logic [5:0] ADDRESS_FAULT_COUNT = 6'h13;
  localparam logic [5:0] ADDRESS_STATUS = 6'h14;

  localparam pointer_t ROOT_RESET = '0;
  // onchip_base, offchip_low, offchip_high, axi_high
  localparam region_t REGION_RESET = {18'd0, 29'h0000_0800, 29'h1FFF_FFFF, 6'd0};

  localparam logic [2:0] BYTE_SKIP = 3'd5;

  // frame position
  // A frame moves one byte at each transfer (valid and ready high). A cycle without a byte ends it,
  // and a byte held off by a low ready leaves it where it is. A ring reset that comes in the middle
  // of a frame must not take the rest of that frame as a new one, so if the byte stream is still
  // going in reset, the position is parked at BYTE_SKIP, which passes bytes through untouched until
  // the first cycle without a byte. A byte first offered in reset, between frames, starts a frame.
  logic        take;
  logic [2:0]  position;
  logic [1:0]  frame_op;
  logic [5:0]  frame_address;
  logic [31:0] frame_data;
  logic        frame_start;
  logic        frame_body;
  logic        frame_last;
  logic        frame_read;
  logic        write_now;
  logic [31:0] write_value;
  logic [31:0] read_value;
  logic [7:0]  forward_data;

  assign take = ring_in_valid && ring_in_ready;
  assign frame_start = take && position == 3'd0;
  assign frame_body = take && position != 3'd0 && position != BYTE_SKIP;
  assign frame_last = take && position == 3'd4;
  assign frame_read = frame_body && frame_op == OP_READ;
  assign write_now = frame_last && frame_op == OP_WRITE;
  assign write_value = {ring_in_data, frame_data[31:8]};
  assign forward_data = frame_read ? frame_data[7:0] : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      position <= (ring_in_valid && position != 3'd0) ? BYTE_SKIP : 3'd0;
      frame_op <= 2'b00;
      frame_address <= '0;
    end else begin
      if (!ring_in_valid) begin
        position <= 3'd0;
      end else if (frame_last) begin
        position <= 3'd0;
      end else if (take && position != BYTE_SKIP) begin
        position <= position + 3'd1;
      end
      if (frame_start) begin
        frame_op <= ring_in_data[7:6];
        frame_address <= ring_in_data[5:0];
      end
    end
  end

  // a read takes its value at the address byte and shifts it out least significant byte first
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_data <= '0;
    end else if (frame_start) begin
      frame_data <= read_value;
    end else if (frame_body) begin
      frame_data <= write_value;
    end
  end

  // ring stage: output register and a skid register behind it
  // ring_in_ready comes from a register, so it never waits on ring_out_ready in the same cycle. It falls
  // when the skid register fills and rises again when the output register passes the skid byte on.
  logic       skid_valid;
  logic [7:0] skid_data;
  logic       out_open;
  logic       out_taken;
  logic       skid_valid_next;

  assign out_taken = ring_out_valid && ring_out_ready;
  assign out_open = !ring_out_valid || ring_out_ready;
  assign skid_valid_next = skid_valid ? !out_taken : take && !out_open;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (out_taken) begin
          ring_out_data <= skid_data;
        end
      end else if (take && out_open) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= forward_data;
      end else if (out_taken) begin
        ring_out_valid <= 1'b0;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!skid_valid) begin
      skid_data <= forward_data;
    end
  end

  // The ready falls with the synchronized reset and rises one cycle after the ring logic leaves
  // it. It is not taken from the synchronizer's first stage, which may feed nothing but the second.
  logic in_open;

  always_ff @(posedge ring_clk) begin
    in_open <= !ring_reset && !skid_valid_next;
  end

  assign ring_in_ready = in_open && !ring_reset;

  // configuration registers
  pointer_t         root;
  region_t          region;
  logic [LANES-1:0] lane_enable;
  logic             config_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      root <= ROOT_RESET;
      region <= REGION_RESET;
      lane_enable <= '1;
    end else if (write_now) begin
      case (frame_address)
        ADDRESS_ROOT: root <= pointer_t'(write_value);
        ADDRESS_ONCHIP_BASE: region.onchip_base <= write_value[17:0];
        ADDRESS_OFFCHIP_LOW: region.offchip_low <= write_value[LINE_BITS-1:0];
        ADDRESS_OFFCHIP_HIGH: region.offchip_high <= write_value[LINE_BITS-1:0];
        ADDRESS_AXI_HIGH: region.axi_high <= write_value[5:0];
        ADDRESS_LANE_ENABLE: lane_enable <= write_value[LANES-1:0];
        default: ;
      endcase
    end
  end

  assign config_write = write_now && frame_address <= ADDRESS_LANE_ENABLE;

  // configuration transfer, ring side
  logic             config_request;
  logic             config_acknowledge_ring;
  logic             resend_ring;
  logic             config_dirty;
  logic             config_idle;
  logic             config_start;
  logic             config_busy;
  pointer_t         held_root;
  region_t          held_region;
  logic [LANES-1:0] held_lane_enable;
  logic             config_acknowledge;
  logic             resend;

  art_sync u_config_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (config_acknowledge),
    .q     (config_acknowledge_ring)
  );

  art_sync u_resend_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (resend),
    .q     (resend_ring)
  );

  assign config_idle = !config_request && !config_acknowledge_ring;
  assign config_start = config_idle && (config_dirty || resend_ring);
  assign config_busy = config_dirty || resend_ring || !config_idle;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_dirty <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_dirty <= (config_dirty && !config_start) || config_write;
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_ring) begin
        config_request <= 1'b0;
      end
    end
  end

  // The held copy has no reset, so a ring reset in mid-transfer cannot change it under the core.
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      held_root <= root;
      held_region <= region;
      held_lane_enable <= lane_enable;
    end
  end

  // configuration transfer, core side
  // The held copy is taken only at the edge where the synchronized request is first seen high,
  // and it is stable from before the request rose until the acknowledge has returned.
  logic config_request_core;
  logic config_take;

  art_sync u_config_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (config_request),
    .q     (config_request_core)
  );

  assign config_take = config_request_core && !config_acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_acknowledge <= 1'b0;
      resend <= 1'b1;
      config_valid <= 1'b0;
      config_root <= ROOT_RESET;
      config_region <= REGION_RESET;
      config_lane_enable <= '1;
    end else begin
      config_acknowledge <= config_request_core;
      if (config_take) begin
        resend <= 1'b0;
        config_valid <= 1'b1;
        config_root <= held_root;
        config_region <= held_region;
        config_lane_enable <= held_lane_enable;
      end
    end
  end

  // status transfer, core side
  logic                  status_request;
  logic                  status_acknowledge;
  logic                  status_acknowledge_core;
  logic [LANES-1:0]      snapshot_drained;
  logic [COUNT_BITS-1:0] snapshot_stale;
  logic [COUNT_BITS-1:0] snapshot_bus_error;
  logic [COUNT_BITS-1:0] snapshot_fault;
  logic                  status_start;

  art_sync u_status_acknowledge_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  assign status_start = !status_request && !status_acknowledge_core;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_core) begin
      status_request <= 1'b0;
    end
  end

  // The snapshot has no reset, so a core reset in mid-transfer cannot change it under the ring.
  always_ff @(posedge clk) begin
    if (!core_reset && status_start) begin
      snapshot_drained <= lane_drained;
      snapshot_stale <= stale_count;
      snapshot_bus_error <= bus_error_count;
      snapshot_fault <= fault_count;
    end
  end

  // status transfer, ring side
  logic                  status_request_ring;
  logic                  status_take;
  logic [LANES-1:0]      ring_drained;
  logic [COUNT_BITS-1:0] ring_stale;
  logic [COUNT_BITS-1:0] ring_bus_error;
  logic [COUNT_BITS-1:0] ring_fault;

  art_sync u_status_request_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (status_request),
    .q     (status_request_ring)
  );

  assign status_take = status_request_ring && !status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_acknowledge <= 1'b0;
      ring_drained <= '0;
      ring_stale <= '0;
      ring_bus_error <= '0;
      ring_fault <= '0;
    end else begin
      status_acknowledge <= status_request_ring;
      if (status_take) begin
        ring_drained <= snapshot_drained;
        ring_stale <= snapshot_stale;
        ring_bus_error <= snapshot_bus_error;
        ring_fault <= snapshot_fault;
      end
    end
  end

  // register read
  always_comb begin
    read_value = '0;
    case (ring_in_data[5:0])
      ADDRESS_ROOT: read_value = 32'(root);
      ADDRESS_ONCHIP_BASE: read_value = 32'(region.onchip_base);
      ADDRESS_OFFCHIP_LOW: read_value = 32'(region.offchip_low);
      ADDRESS_OFFCHIP_HIGH: read_value = 32'(region.offchip_high);
      ADDRESS_AXI_HIGH: read_value = 32'(region.axi_high);
      ADDRESS_LANE_ENABLE: read_value = 32'(lane_enable);
      ADDRESS_LANE_DRAINED: read_value = 32'(ring_drained);
      ADDRESS_STALE_COUNT: read_value = 32'(ring_stale);
      ADDRESS_BUS_ERROR_COUNT: read_value = 32'(ring_bus_error);
      ADDRESS_FAULT_COUNT: read_value = 32'(ring_fault);
      ADDRESS_STATUS: read_value = 32'(config_busy);
      default: read_value = '0;
    endcase
  end

endmodule
