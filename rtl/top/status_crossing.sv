// Status crossing, core to ring

module status_crossing (
  // core side
  input  logic        clk_core,
  input  logic        core_handshake_rst,
  input  logic [42:0] core_status,

  // ring side
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        ring_handshake_rst,
  input  logic        scan_en,
  output logic [42:0] ring_status
);

  typedef enum logic [2:0] {
    PAUSE,
    IDLE,
    RAISE,
    WAIT_HIGH,
    WAIT_LOW
  } send_state_t;

  send_state_t send_state;
  logic        resend;
  logic        request;
  logic [42:0] hold_status;
  logic        acknowledge;
  logic        acknowledge_core;
  logic        request_ring;
  logic        capture;
  logic        receive;

  // send the newest status once the previous handshake has completed
  assign capture = (send_state == IDLE) && (resend || (core_status != hold_status));

  always_ff @(posedge clk_core) begin
    if (core_handshake_rst) begin
      send_state <= PAUSE;
      resend     <= 1'b1;
      request    <= 1'b0;
    end else begin
      case (send_state)
        PAUSE: begin
          send_state <= IDLE;
        end
        IDLE: begin
          if (capture) begin
            send_state <= RAISE;
            resend     <= 1'b0;
          end
        end
        RAISE: begin
          send_state <= WAIT_HIGH;
          request    <= 1'b1;
        end
        WAIT_HIGH: begin
          if (acknowledge_core) begin
            send_state <= WAIT_LOW;
            request    <= 1'b0;
          end
        end
        WAIT_LOW: begin
          if (!acknowledge_core) begin
            send_state <= IDLE;
          end
        end
        default: begin
          send_state <= IDLE;
        end
      endcase
    end
  end

  // The held status is read by the ring side only under the request, so no reset clears it:
  // a reset leaves a word that the ring side may still be taking as it was.
  always_ff @(posedge clk_core) begin
    if (!core_handshake_rst && capture) begin
      hold_status <= core_status;
    end
  end

  bit_sync u_request_sync (
    .clk      (clk_ring),
    .rst      (ring_handshake_rst),
    .data_in  (request),
    .data_out (request_ring)
  );

  bit_sync u_acknowledge_sync (
    .clk      (clk_core),
    .rst      (core_handshake_rst),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

  assign receive = request_ring && !acknowledge;

  always_ff @(posedge clk_ring) begin
    if (ring_handshake_rst) begin
      acknowledge <= 1'b0;
    end else if (receive) begin
      acknowledge <= 1'b1;
    end else if (!request_ring) begin
      acknowledge <= 1'b0;
    end
  end

  // gate the status copy between transfers
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk_ring),
    .enable    (ring_rst || receive),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The held status is stable while the request is high, so it is sampled directly
  always_ff @(posedge gated_clk) begin
    if (ring_rst) begin
      ring_status <= '0;
    end else if (receive && !ring_handshake_rst) begin
      ring_status <= hold_status;
    end
  end

endmodule
