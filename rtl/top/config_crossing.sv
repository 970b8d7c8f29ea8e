// Configuration crossing, ring to core

module config_crossing (
  // ring side
  input  logic        clk_ring,
  input  logic        ring_handshake_rst,
  input  logic        register_write,
  input  logic        start_write,
  input  logic [10:0] ring_voxels,
  input  logic [4:0]  ring_groups,

  // core side
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        core_handshake_rst,
  output logic        transfer_valid,
  output logic        transfer_start,
  output logic [10:0] transfer_voxels,
  output logic [4:0]  transfer_groups
);

  typedef enum logic [2:0] {
    PAUSE,
    IDLE,
    RAISE,
    WAIT_HIGH,
    WAIT_LOW
  } send_state_t;

  send_state_t send_state;
  logic        dirty;
  logic        start_pending;
  logic        request;
  logic        hold_start;
  logic [10:0] hold_voxels;
  logic [4:0]  hold_groups;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        request_core;
  logic        capture;

  // Send after every write. A reset leaves one transfer due, and the sender waits one
  // cycle after reset so that a write in the first cycle joins that transfer.
  assign capture = (send_state == IDLE) && dirty;

  always_ff @(posedge clk_ring) begin
    if (ring_handshake_rst) begin
      send_state    <= PAUSE;
      dirty         <= 1'b1;
      start_pending <= 1'b0;
      request       <= 1'b0;
    end else begin
      dirty         <= register_write || (dirty && !capture);
      start_pending <= start_write || (start_pending && !capture);
      case (send_state)
        PAUSE: begin
          send_state <= IDLE;
        end
        IDLE: begin
          if (capture) begin
            send_state <= RAISE;
          end
        end
        RAISE: begin
          send_state <= WAIT_HIGH;
          request    <= 1'b1;
        end
        WAIT_HIGH: begin
          if (acknowledge_ring) begin
            send_state <= WAIT_LOW;
            request    <= 1'b0;
          end
        end
        WAIT_LOW: begin
          if (!acknowledge_ring) begin
            send_state <= IDLE;
          end
        end
        default: begin
          send_state <= IDLE;
        end
      endcase
    end
  end

  // The held bank is read by the core only under the request, so no reset clears it: a
  // reset of the ring side leaves a bank that the core may still be taking as it was.
  always_ff @(posedge clk_ring) begin
    if (!ring_handshake_rst && capture) begin
      hold_start  <= start_pending;
      hold_voxels <= ring_voxels;
      hold_groups <= ring_groups;
    end
  end

  bit_sync u_acknowledge_sync (
    .clk      (clk_ring),
    .rst      (ring_handshake_rst),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  bit_sync u_request_sync (
    .clk      (clk_core),
    .rst      (core_handshake_rst),
    .data_in  (request),
    .data_out (request_core)
  );

  // After a core reset, take no transfer until the ring side's handshake reset has been seen
  // to assert and release, so that a transfer which the ring side raised before it saw the
  // core reset, a START among them, is never taken. The ring side's reset always outlasts the
  // core's own (core_rst), so ring_reset_seen records it whether it rises before or after.
  logic ring_wait;
  logic ring_reset_seen;
  logic take;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ring_wait       <= 1'b1;
      ring_reset_seen <= core_handshake_rst;
    end else begin
      ring_reset_seen <= ring_reset_seen || core_handshake_rst;
      if (ring_reset_seen && !core_handshake_rst) begin
        ring_wait <= 1'b0;
      end
    end
  end

  assign take = request_core && !acknowledge && !ring_wait;

  // acknowledge every transfer at once
  always_ff @(posedge clk_core) begin
    if (core_handshake_rst) begin
      acknowledge    <= 1'b0;
      transfer_valid <= 1'b0;
    end else begin
      transfer_valid <= take;
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_core && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The held bank is stable from one ring cycle before the request rises until the
  // acknowledge returns, so it is sampled here without a synchronizer. Every term of the
  // load enable, and of transfer_valid, is a clk_core register.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      transfer_start  <= 1'b0;
      transfer_voxels <= 11'h400;
      transfer_groups <= 5'h01;
    end else if (take && !core_handshake_rst) begin
      transfer_start  <= hold_start;
      transfer_voxels <= hold_voxels;
      transfer_groups <= hold_groups;
    end
  end

endmodule
