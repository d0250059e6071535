// Fabric to core bridge

module iqa_bridge (
  // Fabric side
  input  logic         clk_fabric,
  input  logic         rst_fabric,
  input  logic         fabric_core_ready,
  input  logic         read_request,
  input  logic         read_accumulator,
  input  logic [10:0]  read_address,
  output logic         read_done,
  output logic         read_error,
  output logic [63:0]  held_data,
  input  logic         apply_request,
  output logic         apply_taken,
  input  logic         clear_request,
  output logic         clear_taken,
  input  logic [130:0] configuration,

  // Core side
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         core_ready,
  output logic         ready_level,
  output logic [8:0]   cfg_window,
  output logic [7:0]   cfg_thr,
  output logic [16:0]  cfg_power_min,
  output logic [7:0]   cfg_long_min,
  output logic [15:0]  cfg_lock,
  output logic [31:0]  cfg_occ_thr,
  output logic         cfg_acc_en,
  output logic [6:0]   cfg_inj_mask,
  output logic         cfg_inj_stream,
  output logic [31:0]  cfg_inj_index,
  output logic         cfg_apply,
  output logic         acc_clear,
  output logic         acc_rd_req,
  output logic         acc_rd_stream,
  output logic [8:0]   acc_rd_rb,
  input  logic         acc_rd_ack,
  input  logic [63:0]  acc_rd_data,
  input  logic [31:0]  stat_records      [2],
  input  logic [31:0]  stat_transforms   [2],
  input  logic [31:0]  stat_skips        [2],
  input  logic [31:0]  stat_ecc_corr     [2],
  input  logic [31:0]  stat_ecc_det      [2],
  input  logic [15:0]  stat_freq         [2],
  input  logic [31:0]  stat_last_end     [2],
  input  logic [31:0]  stat_xform_cycles [2],
  input  logic [31:0]  stat_bfly_cycles  [2],
  input  logic [31:0]  samples           [2],
  input  logic [31:0]  stat_rec_dropped
);

  localparam logic [1:0] COMMAND_READ  = 2'd0;
  localparam logic [1:0] COMMAND_APPLY = 2'd1;
  localparam logic [1:0] COMMAND_CLEAR = 2'd2;

  localparam int RB_PER_STREAM = 273;

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_LOAD,
    FABRIC_REQUEST,
    FABRIC_RELEASE
  } fabric_state_t;

  typedef enum logic [2:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_STATUS,
    CORE_ACCUMULATOR,
    CORE_ACKNOWLEDGE
  } core_state_t;

  // Handshake levels
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic load_wanted;
  logic load_wanted_sync;
  logic request_stale;
  logic request_stale_sync;

  iqa_sync u_acknowledge_sync (
    .clk (clk_fabric),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  iqa_sync #(
    .WIDTH (2)
  ) u_load_sync (
    .clk (clk_fabric),
    .d   ({request_stale, load_wanted}),
    .q   ({request_stale_sync, load_wanted_sync})
  );

  iqa_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  // Fabric side
  fabric_state_t fabric_state;
  logic          start;
  logic          answered;
  logic [1:0]    next_command;
  logic [9:0]    word_index;
  logic          word_stream;
  logic [8:0]    word_rb;

  logic [1:0]    request_command;
  logic          request_load;
  logic          request_apply;
  logic [130:0]  request_configuration;
  logic          request_accumulator;
  logic          request_stream;
  logic [8:0]    request_rb;
  logic [5:0]    request_offset;

  // Choose the next command
  // A load after a core reset is an apply of the current registers and goes ahead of everything else.
  always_comb begin
    if (load_wanted_sync || apply_request) begin
      next_command = COMMAND_APPLY;
    end else if (clear_request) begin
      next_command = COMMAND_CLEAR;
    end else begin
      next_command = COMMAND_READ;
    end
  end

  assign start = (fabric_state == FABRIC_IDLE) && !acknowledge_sync
               && (load_wanted_sync || (fabric_core_ready && (apply_request || clear_request || read_request)));

  // Split the accumulator word into stream and RB
  assign word_index  = read_address[10:1] - 10'd512;
  assign word_stream = word_index >= 10'(RB_PER_STREAM);
  assign word_rb     = word_stream ? word_index[8:0] - 9'(RB_PER_STREAM) : word_index[8:0];

  // Report finished commands
  assign answered    = (fabric_state == FABRIC_REQUEST) && acknowledge_sync && (fabric_core_ready || request_load);
  assign read_done   = read_request && (!fabric_core_ready || (answered && request_command == COMMAND_READ));
  assign read_error  = !fabric_core_ready;
  assign apply_taken = answered && request_command == COMMAND_APPLY && request_apply;
  assign clear_taken = answered && request_command == COMMAND_CLEAR;

  // Step the request handshake
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      // Leave reset through the release state, so that an acknowledge still on its way from the core is never taken as the answer to the next request.
      fabric_state <= FABRIC_RELEASE;
      request      <= 1'b0;
    end else begin
      case (fabric_state)
        FABRIC_IDLE: begin
          if (start) begin
            fabric_state <= FABRIC_LOAD;
          end
        end
        FABRIC_LOAD: begin
          if (fabric_core_ready || request_load) begin
            fabric_state <= FABRIC_REQUEST;
            request      <= 1'b1;
          end else begin
            fabric_state <= FABRIC_IDLE;
          end
        end
        // Drop a load that the core will never answer because it was reset after seeing the request
        FABRIC_REQUEST: begin
          if (acknowledge_sync || (request_load ? request_stale_sync : !fabric_core_ready)) begin
            fabric_state <= FABRIC_RELEASE;
            request      <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  // Load the request data one cycle ahead of the request
  // These flops have no reset, so a fabric reset cannot change them while the core captures them.
  always_ff @(posedge clk_fabric) begin
    if (start) begin
      request_command     <= next_command;
      request_load        <= load_wanted_sync;
      request_apply       <= apply_request;
      request_accumulator <= read_accumulator;
      request_stream      <= word_stream;
      request_rb          <= word_rb;
      request_offset      <= read_address[5:0];
      if (next_command == COMMAND_APPLY) begin
        request_configuration <= configuration;
      end
    end
  end

  // Core side
  core_state_t core_state;
  logic        abandoned;
  logic [5:0]  status_offset;
  logic        status_stream;
  logic [31:0] status_value;

  // Select the status register
  assign status_stream = status_offset[4];

  always_comb begin
    case (status_offset[3:0])
      4'd0:    status_value = stat_records[status_stream];
      4'd1:    status_value = stat_transforms[status_stream];
      4'd2:    status_value = stat_skips[status_stream];
      4'd3:    status_value = stat_ecc_corr[status_stream];
      4'd4:    status_value = stat_ecc_det[status_stream];
      4'd5:    status_value = {{16{stat_freq[status_stream][15]}}, stat_freq[status_stream]};
      4'd6:    status_value = stat_last_end[status_stream];
      4'd7:    status_value = stat_xform_cycles[status_stream];
      4'd8:    status_value = stat_bfly_cycles[status_stream];
      4'd9:    status_value = samples[status_stream];
      default: status_value = '0;
    endcase
    if (status_offset[5]) begin
      status_value = stat_rec_dropped;
    end
  end

  // Serve one command per request
  always_ff @(posedge clk_core) begin
    cfg_apply  <= 1'b0;
    acc_clear  <= 1'b0;
    acc_rd_req <= 1'b0;
    if (rst_core) begin
      core_state     <= CORE_WAIT_LOW;
      acknowledge    <= 1'b0;
      abandoned      <= 1'b0;
      load_wanted    <= 1'b1;
      cfg_window     <= 9'd288;
      cfg_thr        <= 8'd128;
      cfg_power_min  <= 17'd16;
      cfg_long_min   <= 8'd190;
      cfg_lock       <= 16'h2132;
      cfg_occ_thr    <= 32'h0000_1000;
      cfg_acc_en     <= 1'b1;
      cfg_inj_mask   <= 7'd0;
      cfg_inj_stream <= 1'b0;
      cfg_inj_index  <= 32'd0;
    end else begin
      case (core_state)
        CORE_WAIT_LOW: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_sync) begin
            case (request_command)
              COMMAND_APPLY: begin
                {cfg_inj_index, cfg_inj_stream, cfg_inj_mask, cfg_acc_en, cfg_occ_thr,
                 cfg_lock, cfg_long_min, cfg_power_min, cfg_thr, cfg_window} <= request_configuration;
                cfg_apply   <= 1'b1;
                load_wanted <= 1'b0;
                acknowledge <= 1'b1;
                core_state  <= CORE_ACKNOWLEDGE;
              end
              COMMAND_CLEAR: begin
                acc_clear   <= 1'b1;
                acknowledge <= 1'b1;
                core_state  <= CORE_ACKNOWLEDGE;
              end
              default: begin
                if (request_accumulator) begin
                  acc_rd_req <= 1'b1;
                  abandoned  <= 1'b0;
                  core_state <= CORE_ACCUMULATOR;
                end else begin
                  core_state <= CORE_STATUS;
                end
              end
            endcase
          end
        end
        CORE_STATUS: begin
          if (request_sync) begin
            acknowledge <= 1'b1;
            core_state  <= CORE_ACKNOWLEDGE;
          end else begin
            core_state  <= CORE_IDLE;
          end
        end
        CORE_ACCUMULATOR: begin
          // Finish an abandoned read silently, so that its late answer meets no request
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (acc_rd_ack) begin
            if (abandoned || !request_sync) begin
              core_state  <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state  <= CORE_ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Mark a request left over from before the reset until it falls
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_stale <= 1'b1;
    end else if (!request_sync) begin
      request_stale <= 1'b0;
    end
  end

  // Report ready only once the configuration is loaded
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ready_level <= 1'b0;
    end else begin
      ready_level <= core_ready & ~load_wanted;
    end
  end

  // Capture the read address and hold the read data
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_sync) begin
      acc_rd_stream <= request_stream;
      acc_rd_rb     <= request_rb;
      status_offset <= request_offset;
    end
    if (core_state == CORE_STATUS) begin
      held_data[31:0] <= status_value;
    end
    if (core_state == CORE_ACCUMULATOR && acc_rd_ack) begin
      held_data <= acc_rd_data;
    end
  end

endmodule
