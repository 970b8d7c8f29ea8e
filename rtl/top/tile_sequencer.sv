// Tile sequencer

module tile_sequencer (
  input  logic        clk,
  input  logic        rst,

  // configuration transfers and the pending copy
  input  logic        config_valid,
  input  logic        config_start,
  input  logic [10:0] config_voxels,
  input  logic [4:0]  config_groups,

  // {tiles, pairs, runs, configured, phase, done, busy}
  output logic [42:0] status,
  output logic [10:0] tile_voxels,

  // clear
  output logic        hash_clear,
  output logic        bank_clear,
  input  logic        hash_busy,
  input  logic [3:0]  bank_idle,

  // loads
  output logic        load_start,
  output logic        load_kind,
  output logic        insert_enable,
  input  logic        load_busy,

  // rulebook
  output logic        count_start,
  output logic        place_start,
  input  logic        builder_busy,
  input  logic [4:0]  runs,
  input  logic [14:0] pairs,
  input  logic        last_run,

  // gather-scatter
  output logic        gather_active,
  output logic        gs_start,
  output logic [3:0]  gs_group,
  input  logic        gs_done,

  // drain
  input  logic        drain_request_seen,
  output logic        drain_start,
  input  logic        drain_busy
);

  localparam logic [10:0] MAX_VOXELS = 11'(gs_pkg::MAX_VOXELS);

  // the state codes are the phase codes of STATUS
  typedef enum logic [3:0] {
    IDLE         = 4'd0,
    CLEAR        = 4'd1,
    COORD_LOAD   = 4'd2,
    COUNT        = 4'd3,
    PLACE        = 4'd4,
    FEATURE_LOAD = 4'd5,
    GATHER       = 4'd6,
    WAIT_DRAIN   = 4'd7,
    DRAIN        = 4'd8
  } phase_t;

  phase_t      phase;
  logic        start_held;
  logic        configured;
  logic        done;
  logic [4:0]  status_runs;
  logic [14:0] status_pairs;
  logic [15:0] tiles;
  logic [4:0]  tile_groups;
  logic        drain_seen;
  logic        last_group;
  logic        gather_end;
  logic        final_gather_end;
  logic        drain_ready;
  logic        tile_start;

  assign status = {tiles, status_pairs, status_runs, configured, phase, done, phase != IDLE};

  assign last_group       = ({1'b0, gs_group} == tile_groups - 5'd1);
  assign gather_end       = (phase == GATHER) && gs_done && !gs_start;
  assign final_gather_end = gather_end && last_group && last_run;
  assign tile_start       = (phase == IDLE) && start_held;

  // Start the drain from the registered ready of every bank and the sampled DMA start,
  // so it follows either edge by the same number of cycles.
  assign drain_ready = ((phase == WAIT_DRAIN) || final_gather_end) &&
                       (drain_seen || drain_request_seen) && gs_done && (bank_idle == 4'hf);

  // take transfers and hold one start
  always_ff @(posedge clk) begin
    if (rst) begin
      configured <= 1'b0;
      start_held <= 1'b0;
    end else begin
      if (config_valid) begin
        configured <= 1'b1;
      end
      if (config_valid && config_start) begin
        start_held <= 1'b1;
      end else if (tile_start) begin
        start_held <= 1'b0;
      end
    end
  end

  // step through the phases of a tile
  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= IDLE;
      done          <= 1'b0;
      tiles         <= '0;
      status_runs   <= '0;
      status_pairs  <= '0;
      tile_voxels   <= MAX_VOXELS;
      tile_groups   <= 5'd1;
      drain_seen    <= 1'b0;
      hash_clear    <= 1'b0;
      bank_clear    <= 1'b0;
      load_start    <= 1'b0;
      load_kind     <= 1'b0;
      insert_enable <= 1'b0;
      count_start   <= 1'b0;
      place_start   <= 1'b0;
      gather_active <= 1'b0;
      gs_start      <= 1'b0;
      gs_group      <= '0;
      drain_start   <= 1'b0;
    end else begin
      hash_clear  <= 1'b0;
      bank_clear  <= 1'b0;
      load_start  <= 1'b0;
      count_start <= 1'b0;
      place_start <= 1'b0;
      gs_start    <= 1'b0;
      drain_start <= 1'b0;
      if (phase != IDLE && drain_request_seen) begin
        drain_seen <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (tile_start) begin
            phase       <= CLEAR;
            done        <= 1'b0;
            drain_seen  <= 1'b0;
            hash_clear  <= 1'b1;
            bank_clear  <= 1'b1;
            tile_voxels <= (config_voxels == 11'd0) ? 11'd1 :
                           (config_voxels > MAX_VOXELS) ? MAX_VOXELS : config_voxels;
            tile_groups <= (config_groups == 5'd0) ? 5'd1 :
                           (config_groups > 5'd16) ? 5'd16 : config_groups;
          end
        end

        CLEAR: begin
          if (!hash_clear && !hash_busy && bank_idle == 4'hf) begin
            phase         <= COORD_LOAD;
            load_start    <= 1'b1;
            load_kind     <= 1'b0;
            insert_enable <= 1'b1;
          end
        end

        COORD_LOAD: begin
          if (!load_busy && !hash_busy) begin
            phase         <= COUNT;
            insert_enable <= 1'b0;
            count_start   <= 1'b1;
          end
        end

        COUNT: begin
          if (!builder_busy) begin
            phase        <= PLACE;
            status_runs  <= runs;
            status_pairs <= pairs;
            place_start  <= 1'b1;
          end
        end

        PLACE: begin
          if (!builder_busy) begin
            phase      <= FEATURE_LOAD;
            load_start <= 1'b1;
            load_kind  <= 1'b1;
            gs_group   <= '0;
          end
        end

        FEATURE_LOAD: begin
          if (!load_busy) begin
            phase         <= GATHER;
            gather_active <= 1'b1;
            gs_start      <= 1'b1;
          end
        end

        GATHER: begin
          if (gather_end) begin
            gather_active <= 1'b0;
            if (!last_group) begin
              phase      <= FEATURE_LOAD;
              load_start <= 1'b1;
              gs_group   <= gs_group + 4'd1;
            end else if (!last_run) begin
              phase       <= PLACE;
              place_start <= 1'b1;
            end else if (drain_ready) begin
              phase       <= DRAIN;
              drain_start <= 1'b1;
            end else begin
              phase <= WAIT_DRAIN;
            end
          end
        end

        WAIT_DRAIN: begin
          if (drain_ready) begin
            phase       <= DRAIN;
            drain_start <= 1'b1;
          end
        end

        DRAIN: begin
          if (!drain_busy) begin
            phase <= IDLE;
            done  <= 1'b1;
            tiles <= tiles + 16'd1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
