// AHB-Lite slave and register file

module iqa_ahb (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         rst_all,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // Status from other domains
  input  logic         core_ready,
  input  logic [1:0]   lock,
  input  logic [1:0]   track,
  input  logic         busy,
  input  logic [1:0]   lock_toggle,
  input  logic [1:0]   ovf_toggle,
  input  logic [1:0]   ecc_toggle,
  input  logic [1:0]   skip_toggle,
  input  logic         drop_toggle,
  input  logic         clear_toggle,

  // Bridge
  output logic         fabric_core_ready,
  output logic         read_request,
  output logic         read_accumulator,
  output logic [10:0]  read_address,
  input  logic         read_done,
  input  logic         read_error,
  input  logic [63:0]  held_data,
  output logic         apply_request,
  input  logic         apply_taken,
  output logic         clear_request,
  input  logic         clear_taken,
  output logic [130:0] configuration
);

  localparam logic [31:0] BLOCK_ID = 32'h4951_4101;

  localparam logic [3:0] INDEX_ID            = 4'h0;
  localparam logic [3:0] INDEX_CTRL          = 4'h1;
  localparam logic [3:0] INDEX_STATUS        = 4'h2;
  localparam logic [3:0] INDEX_IRQ_STATUS    = 4'h3;
  localparam logic [3:0] INDEX_IRQ_ENABLE    = 4'h4;
  localparam logic [3:0] INDEX_WINDOW        = 4'h8;
  localparam logic [3:0] INDEX_PLATEAU_THR   = 4'h9;
  localparam logic [3:0] INDEX_POWER_MIN     = 4'hA;
  localparam logic [3:0] INDEX_LONG_MIN      = 4'hB;
  localparam logic [3:0] INDEX_LOCK_CFG      = 4'hC;
  localparam logic [3:0] INDEX_OCC_THR       = 4'hD;
  localparam logic [3:0] INDEX_ECC_INJ_CTRL  = 4'hE;
  localparam logic [3:0] INDEX_ECC_INJ_INDEX = 4'hF;

  // Synchronize status levels and event toggles
  logic [5:0] status_sync;
  logic [9:0] event_sync;
  logic [9:0] event_last;
  logic [9:0] events;

  iqa_sync #(
    .WIDTH (6)
  ) u_status_sync (
    .clk (clk),
    .d   ({busy, track, lock, core_ready}),
    .q   (status_sync)
  );

  iqa_sync #(
    .WIDTH (10)
  ) u_event_sync (
    .clk (clk),
    .d   ({clear_toggle, drop_toggle, skip_toggle, ecc_toggle, ovf_toggle, lock_toggle}),
    .q   (event_sync)
  );

  // Load the last toggle values in reset too, so that a toggle left at 1 gives no event afterwards
  always_ff @(posedge clk) begin
    event_last <= event_sync;
  end

  assign events            = event_sync ^ event_last;
  assign fabric_core_ready = status_sync[0];

  // Decode the address phase
  logic select;
  logic legal;
  logic fabric_mapped;
  logic core_mapped;
  logic accumulator_mapped;
  logic held_hit;

  logic        held_valid;
  logic [10:0] held_word;

  assign select = ahb_hsel && ahb_htrans[1] && ahb_hready;

  assign fabric_mapped = (ahb_haddr[15:6] == '0) && ((ahb_haddr[5:2] < 4'h5) || (ahb_haddr[5:2] > 4'h7));

  assign core_mapped = (ahb_haddr[15:8] == 8'h01)
                     && (ahb_haddr[7] ? (ahb_haddr[6:2] == '0) : (ahb_haddr[5:2] <= 4'd9));

  assign accumulator_mapped = (ahb_haddr >= 16'h1000) && (ahb_haddr < 16'h2110);

  assign legal = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00)
               && (fabric_mapped || core_mapped || accumulator_mapped);

  assign held_hit = accumulator_mapped && ahb_haddr[2] && held_valid && (ahb_haddr[13:3] == held_word);

  // Data phase and response
  logic        phase_open;
  logic        phase_write;
  logic        phase_local;
  logic        phase_held;
  logic        phase_bridge;
  logic        phase_accumulator;
  logic [11:0] phase_address;
  logic        error_first;
  logic        bridge_finished;

  assign bridge_finished = phase_bridge && read_done && !read_error;

  // Remember an open data phase of this slave through a fabric reset
  // Only the overlap of all three resets clears it, so that a reset of this domain alone still ends a stalled access.
  always_ff @(posedge clk) begin
    if (rst_all) begin
      phase_open <= 1'b0;
    end else if (select) begin
      phase_open <= 1'b1;
    end else if (ahb_hready) begin
      phase_open <= 1'b0;
    end
  end

  // The response flops take their reset one cycle early from rst_next, so ahb_hreadyout is low in every cycle of a fabric reset.
  always_ff @(posedge clk) begin
    if (rst_next) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      error_first   <= 1'b0;
      phase_write   <= 1'b0;
      phase_local   <= 1'b0;
      phase_bridge  <= 1'b0;
    end else if (rst && phase_open && !ahb_hready) begin
      // End an access stalled over the reset with ERROR
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
      error_first   <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      error_first   <= 1'b0;
      phase_write   <= 1'b0;
      phase_local   <= 1'b0;
      if (select) begin
        phase_bridge <= 1'b0;
        if (!legal) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp     <= 1'b1;
          error_first   <= 1'b1;
        end else if (ahb_hwrite) begin
          phase_write   <= fabric_mapped;
        end else if (fabric_mapped || held_hit) begin
          ahb_hreadyout <= 1'b0;
          phase_local   <= 1'b1;
        end else begin
          ahb_hreadyout <= 1'b0;
          phase_bridge  <= 1'b1;
        end
      end else if (error_first) begin
        ahb_hresp <= 1'b1;
      end else if (phase_bridge) begin
        if (!read_done) begin
          ahb_hreadyout <= 1'b0;
        end else begin
          phase_bridge <= 1'b0;
          if (read_error) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
            error_first   <= 1'b1;
          end
        end
      end
    end
  end

  // Register the address of the data phase
  always_ff @(posedge clk) begin
    if (select) begin
      phase_address     <= ahb_haddr[13:2];
      phase_accumulator <= accumulator_mapped;
      phase_held        <= held_hit;
    end
  end

  assign read_request     = phase_bridge;
  assign read_accumulator = phase_accumulator;
  assign read_address     = phase_address[10:0];

  // Register file
  logic [8:0]  window;
  logic [7:0]  plateau_thr;
  logic [16:0] power_min;
  logic [7:0]  long_min;
  logic [15:0] lock_cfg;
  logic [31:0] occ_thr;
  logic        acc_en;
  logic [6:0]  inj_mask;
  logic        inj_stream;
  logic [31:0] inj_index;
  logic [9:0]  irq_enable;
  logic [9:0]  irq_status;
  logic        apply_pending;
  logic        clear_pending;
  logic        clear_sent;
  logic [15:0] write_select;
  logic [9:0]  irq_clear;

  // Decode the write
  always_comb begin
    write_select = '0;
    if (phase_write) begin
      write_select[phase_address[3:0]] = 1'b1;
    end
  end

  assign irq_clear = write_select[INDEX_IRQ_STATUS] ? ahb_hwdata[9:0] : '0;

  // Update the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      window        <= 9'd288;
      plateau_thr   <= 8'd128;
      power_min     <= 17'd16;
      long_min      <= 8'd190;
      lock_cfg      <= 16'h2132;
      occ_thr       <= 32'h0000_1000;
      acc_en        <= 1'b1;
      inj_mask      <= 7'd0;
      inj_stream    <= 1'b0;
      inj_index     <= 32'd0;
      irq_enable    <= 10'd0;
      irq_status    <= 10'd0;
      apply_pending <= 1'b0;
      clear_pending <= 1'b0;
      clear_sent    <= 1'b0;
      irq           <= 1'b0;
    end else begin
      if (write_select[INDEX_WINDOW]) begin
        window <= ahb_hwdata[8:0];
      end
      if (write_select[INDEX_PLATEAU_THR]) begin
        plateau_thr <= ahb_hwdata[7:0];
      end
      if (write_select[INDEX_POWER_MIN]) begin
        power_min <= ahb_hwdata[16:0];
      end
      if (write_select[INDEX_LONG_MIN]) begin
        long_min <= ahb_hwdata[7:0];
      end
      if (write_select[INDEX_LOCK_CFG]) begin
        lock_cfg <= ahb_hwdata[15:0];
      end
      if (write_select[INDEX_OCC_THR]) begin
        occ_thr <= ahb_hwdata;
      end
      if (write_select[INDEX_ECC_INJ_CTRL]) begin
        inj_mask   <= ahb_hwdata[6:0];
        inj_stream <= ahb_hwdata[8];
      end
      if (write_select[INDEX_ECC_INJ_INDEX]) begin
        inj_index <= ahb_hwdata;
      end
      if (write_select[INDEX_IRQ_ENABLE]) begin
        irq_enable <= ahb_hwdata[9:0];
      end
      if (write_select[INDEX_CTRL]) begin
        acc_en <= ahb_hwdata[8];
      end

      // Track the apply until the core took its copy
      if (apply_taken) begin
        apply_pending <= 1'b0;
      end
      if (write_select[INDEX_CTRL] && ahb_hwdata[0] && !apply_pending) begin
        apply_pending <= 1'b1;
      end

      // Track the clear until its pass ended
      if (clear_taken) begin
        clear_sent <= 1'b1;
      end
      // A core reset also ends a clear that was sent, because the core clears the accumulators after its reset and flips no toggle.
      if (clear_sent && (events[9] || !fabric_core_ready)) begin
        clear_pending <= 1'b0;
        clear_sent    <= 1'b0;
      end
      if (write_select[INDEX_CTRL] && ahb_hwdata[1] && !clear_pending) begin
        clear_pending <= 1'b1;
        clear_sent    <= 1'b0;
      end

      // Set on events and clear on a written 1, the event winning
      irq_status <= (irq_status & ~irq_clear) | events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  assign apply_request = apply_pending;
  assign clear_request = clear_pending && !clear_sent;

  assign configuration = {inj_index, inj_stream, inj_mask, acc_en, occ_thr,
                          lock_cfg, long_min, power_min, plateau_thr, window};

  // Track the held high half of an accumulator word
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (select && !ahb_hwrite) begin
      held_valid <= 1'b0;
    end else if (bridge_finished && phase_accumulator && !phase_address[0]) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_finished && phase_accumulator && !phase_address[0]) begin
      held_word <= phase_address[11:1];
    end
  end

  // Select the read data
  logic [31:0] register_value;

  always_comb begin
    case (phase_address[3:0])
      INDEX_ID:            register_value = BLOCK_ID;
      INDEX_CTRL:          register_value = {23'd0, acc_en, 6'd0, clear_pending, apply_pending};
      INDEX_STATUS:        register_value = {26'd0, status_sync};
      INDEX_IRQ_STATUS:    register_value = {22'd0, irq_status};
      INDEX_IRQ_ENABLE:    register_value = {22'd0, irq_enable};
      INDEX_WINDOW:        register_value = {23'd0, window};
      INDEX_PLATEAU_THR:   register_value = {24'd0, plateau_thr};
      INDEX_POWER_MIN:     register_value = {15'd0, power_min};
      INDEX_LONG_MIN:      register_value = {24'd0, long_min};
      INDEX_LOCK_CFG:      register_value = {16'd0, lock_cfg};
      INDEX_OCC_THR:       register_value = occ_thr;
      INDEX_ECC_INJ_CTRL:  register_value = {23'd0, inj_stream, 1'b0, inj_mask};
      INDEX_ECC_INJ_INDEX: register_value = inj_index;
      default:             register_value = '0;
    endcase
  end

  // The held data comes from core flops that stay stable while no request is up
  always_ff @(posedge clk) begin
    if (phase_local) begin
      ahb_hrdata <= phase_held ? held_data[63:32] : register_value;
    end else if (bridge_finished) begin
      ahb_hrdata <= (phase_accumulator && phase_address[0]) ? held_data[63:32] : held_data[31:0];
    end
  end

endmodule
