// Tracking loop

module iqa_loop #(
  parameter int STREAM = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_all,
  input  logic         restart,
  input  logic [7:0]   cfg_long_min,
  input  logic [15:0]  cfg_lock,
  input  logic         sum_valid,
  input  logic [31:0]  sum_index,
  input  logic [27:0]  sum_re,
  input  logic [27:0]  sum_im,
  input  logic         sum_ready,
  input  logic         test_valid,
  input  logic [31:0]  test_index,
  input  logic         test_pass,
  input  logic [35:0]  test_mag,
  input  logic         used_sgl_err,
  input  logic         used_dbl_err,
  input  logic         load_sgl_err,
  input  logic         load_dbl_err,
  output logic         cordic_req,
  output logic [27:0]  cordic_x,
  output logic [27:0]  cordic_y,
  input  logic         cordic_valid,
  input  logic [15:0]  cordic_freq,
  output logic         freq_load,
  output logic [15:0]  freq_word,
  output logic         sym_end,
  output logic [31:0]  sym_end_index,
  output logic         sym_lock,
  input  logic         xform_started,
  input  logic         xform_skipped,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  output logic         lock,
  output logic         track,
  output logic [31:0]  stat_records,
  output logic [31:0]  stat_skips,
  output logic [31:0]  stat_ecc_corr,
  output logic [31:0]  stat_ecc_det,
  output logic [15:0]  stat_freq,
  output logic [31:0]  stat_last_end,
  output logic         lock_toggle,
  output logic         ecc_toggle,
  output logic         skip_toggle
);

  localparam logic [31:0] SYMBOL_LENGTH = 32'd4384;
  localparam logic [12:0] SHORT_STEP    = 13'd4384;
  localparam logic [12:0] LONG_STEP     = 13'd4448;

  // Unpack the lock settings
  logic [3:0] lock_count;
  logic [3:0] miss_count;
  logic [3:0] time_shift;
  logic [3:0] freq_shift;

  assign lock_count = (cfg_lock[3:0] == 4'd0) ? 4'd1 : cfg_lock[3:0];
  assign miss_count = (cfg_lock[7:4] == 4'd0) ? 4'd1 : cfg_lock[7:4];
  assign time_shift = cfg_lock[11:8];
  assign freq_shift = cfg_lock[15:12];

  // Drop to acquisition
  logic drop;

  assign drop = restart || used_dbl_err;

  // Derive the window bounds from the predicted end
  // The bounds trail the predicted end by a cycle. The next test result
  // comes at least five cycles after a step, so they are always in time.
  logic [31:0] predicted_end;
  logic [31:0] window_start;
  logic [23:0] window_after;

  always_ff @(posedge clk) begin
    window_start <= predicted_end - 32'd128;
    window_after <= 24'((predicted_end + 32'd128) >> 8);
  end

  // Place the sample against the search window
  // The correlator holds a sample's index and magnitude from its sums until
  // its next sample, so the comparisons are registered a cycle before
  // test_valid. The window is 256 samples from window_start, so the upper
  // index bits match window_start or, after a borrow from the low byte,
  // window_after. The three parts are registered apart and combined in the
  // test_valid cycle, which keeps the borrow off the wide compares. The last
  // sample of the window is found the same way from its low byte, one below
  // that of window_start.
  logic [7:0]  count;
  logic [35:0] peak_mag;
  logic [31:0] peak_index;
  logic        low_borrow;
  logic        start_match;
  logic        after_match;
  logic        in_window;
  logic        last_low;
  logic        window_last;
  logic        mag_larger;
  logic        better;

  always_ff @(posedge clk) begin
    low_borrow  <= test_index[7:0] < window_start[7:0];
    start_match <= test_index[31:8] == window_start[31:8];
    after_match <= test_index[31:8] == window_after;
    last_low    <= test_index[7:0] == window_start[7:0] - 8'd1;
    mag_larger  <= test_mag > peak_mag;
  end

  assign in_window   = low_borrow ? after_match : start_match;
  assign window_last = last_low && ((window_start[7:0] == 8'd0) ? start_match : after_match);
  assign better      = (count == 8'd0) || mag_larger;

  // Judge the closed window
  logic               close_pending;
  logic               record_pending;
  logic               window_hit;
  logic               window_long;
  logic signed [7:0]  window_err;
  logic signed [7:0]  err_shifted;
  logic [12:0]        window_step;
  logic [3:0]         hits;
  logic [3:0]         misses;
  logic [3:0]         hits_after;
  logic [3:0]         misses_after;

  always_comb begin
    window_hit  = count != 8'd0;
    window_long = window_hit && (count >= cfg_long_min);
    if (window_hit && !window_long) begin
      window_err = $signed(peak_index[7:0] - predicted_end[7:0]);
    end else begin
      window_err = '0;
    end
    err_shifted  = window_err >>> time_shift;
    window_step  = (window_long ? LONG_STEP : SHORT_STEP) + 13'(err_shifted);
    hits_after   = (hits == 4'd15) ? hits : hits + 4'd1;
    misses_after = (misses == 4'd15) ? misses : misses + 4'd1;
  end

  // Work out the next lock flag
  logic lock_next;

  always_comb begin
    lock_next = lock;
    if (drop) begin
      lock_next = 1'b0;
    end else if (close_pending) begin
      if (window_hit) begin
        if (hits_after >= lock_count) begin
          lock_next = 1'b1;
        end
      end else if (misses_after >= miss_count) begin
        lock_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lock <= 1'b0;
    end else begin
      lock <= lock_next;
    end
  end

  // The lock toggle holds through a core reset, so that the reset gives the
  // fabric no edge. Only the overlap of all three resets clears it.
  always_ff @(posedge clk) begin
    if (rst_all) begin
      lock_toggle <= 1'b0;
    end else if (!rst) begin
      lock_toggle <= lock_toggle ^ (lock_next != lock);
    end
  end

  // Hold the judgement for the record
  logic              close_hit;
  logic              close_long;
  logic signed [7:0] close_err;
  logic [12:0]       window_step_held;

  always_ff @(posedge clk) begin
    if (close_pending) begin
      close_hit        <= window_hit;
      close_long       <= window_long;
      close_err        <= window_err;
      window_step_held <= window_step;
    end
  end

  // Run acquisition and tracking
  // A drop in the cycle after a window closes also cancels its record.
  logic first_freq;
  logic freq_update;

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      track          <= 1'b0;
      hits           <= '0;
      misses         <= '0;
      count          <= '0;
      close_pending  <= 1'b0;
      record_pending <= 1'b0;
      if (rst) begin
        predicted_end <= '0;
        first_freq    <= 1'b0;
      end
    end else begin
      close_pending  <= track && test_valid && window_last;
      record_pending <= close_pending;

      // Update the hit and miss counts
      if (close_pending) begin
        if (window_hit) begin
          hits   <= hits_after;
          misses <= '0;
        end else begin
          hits   <= '0;
          misses <= misses_after;
          if (misses_after >= miss_count) begin
            track <= 1'b0;
          end
        end
      end

      // Step to the next symbol
      if (record_pending) begin
        predicted_end <= predicted_end + 32'(window_step_held);
        count         <= '0;
      end

      // Take the test result
      if (test_valid) begin
        if (track) begin
          if (in_window && test_pass && count != 8'd255) begin
            count <= count + 8'd1;
          end
        end else if (test_pass) begin
          if (count != 8'd255) begin
            count <= count + 8'd1;
          end
        end else if (count != 8'd0) begin
          count <= '0;
          if (count < cfg_long_min) begin
            track         <= 1'b1;
            predicted_end <= peak_index + SYMBOL_LENGTH;
            hits          <= '0;
            misses        <= '0;
            first_freq    <= 1'b1;
          end
        end
      end

      if (freq_update && first_freq) begin
        first_freq <= 1'b0;
      end
    end
  end

  // Keep the first largest peak
  always_ff @(posedge clk) begin
    if (test_valid && test_pass && better && (in_window || !track)) begin
      peak_mag   <= test_mag;
      peak_index <= test_index;
    end
  end

  // Send the vector at the predicted end
  // An end whose sums are not ready comes from a correlator that has just
  // restarted on a double-bit error, and the loop drops when that sample's
  // test arrives, so no vector is sent for it.
  logic end_found;

  assign end_found = sum_valid && sum_ready && track
                  && (sum_index == predicted_end) && !drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_end <= 1'b0;
    end else begin
      sym_end <= end_found;
    end
  end

  // The correlator writes its sums at the end of the sum_valid cycle and
  // holds them until its next sample, at least five cycles on, so the
  // vector goes to the CORDIC without a register.
  assign cordic_req    = sym_end;
  assign cordic_x      = sum_re;
  assign cordic_y      = sum_im;
  assign sym_end_index = predicted_end;
  assign sym_lock      = lock;

  // Pass the frequency word straight to the NCO
  assign freq_load = cordic_valid;
  assign freq_word = cordic_freq;

  // Smooth the reported frequency
  // The step is registered before it is added. The record that reads the
  // result follows more than a hundred samples later.
  logic        [15:0] freq_value;
  logic        [15:0] freq_report;
  logic               freq_new;
  logic               freq_apply;
  logic               freq_replace;
  logic signed [16:0] freq_difference;
  logic        [15:0] freq_correction;

  assign freq_update     = freq_new && track && !drop;
  assign freq_difference = $signed({freq_value[15], freq_value})
                         - $signed({freq_report[15], freq_report});

  always_ff @(posedge clk) begin
    freq_correction <= 16'(freq_difference >>> freq_shift);
    freq_replace    <= first_freq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freq_value  <= '0;
      freq_report <= '0;
      freq_new    <= 1'b0;
      freq_apply  <= 1'b0;
    end else begin
      freq_new   <= cordic_valid && track && !drop;
      freq_apply <= freq_update;
      if (cordic_valid) begin
        freq_value <= cordic_freq;
      end
      if (freq_apply) begin
        if (freq_replace) begin
          freq_report <= freq_value;
        end else begin
          freq_report <= freq_report + freq_correction;
        end
      end
    end
  end

  // Note the transform answer and errors
  logic xform_flag;
  logic skip_flag;
  logic ecc_flag;
  logic dbl_event;

  assign dbl_event = used_dbl_err || load_dbl_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      xform_flag <= 1'b0;
      skip_flag  <= 1'b0;
      ecc_flag   <= 1'b0;
    end else begin
      xform_flag <= (xform_flag && !sym_end) || xform_started;
      skip_flag  <= (skip_flag && !sym_end) || xform_skipped;
      ecc_flag   <= (ecc_flag && !rec_valid) || dbl_event;
    end
  end

  // Emit the record
  // The error lies within the search window, -128 to 127, so the 16-bit
  // field needs no saturation.
  logic [63:0] beat0;
  logic [63:0] beat1;

  assign rec_valid = record_pending;

  assign beat0 = {predicted_end, stat_records[15:0], 4'd0, ecc_flag, skip_flag,
                  xform_flag, close_hit, close_long, lock, 5'd0, 1'(STREAM)};
  assign beat1 = {8'd0, 16'(close_err), count, freq_report, freq_value};

  assign rec_data = {beat1, beat0};

  // Register the events ahead of the counters
  logic       skip_event;
  logic [1:0] corrected_new;
  logic [1:0] detected_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_event    <= 1'b0;
      corrected_new <= 2'd0;
      detected_new  <= 2'd0;
    end else begin
      skip_event    <= xform_skipped;
      corrected_new <= 2'(used_sgl_err) + 2'(load_sgl_err);
      detected_new  <= 2'(used_dbl_err) + 2'(load_dbl_err);
    end
  end

  // Count the events and keep the last record's end and frequency
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_records  <= '0;
      stat_last_end <= '0;
      stat_freq     <= '0;
      stat_skips    <= '0;
      stat_ecc_corr <= '0;
      stat_ecc_det  <= '0;
    end else begin
      if (rec_valid) begin
        stat_records  <= stat_records + 32'd1;
        stat_last_end <= predicted_end;
        stat_freq     <= freq_report;
      end
      if (skip_event) begin
        stat_skips <= stat_skips + 32'd1;
      end
      stat_ecc_corr <= stat_ecc_corr + 32'(corrected_new);
      stat_ecc_det  <= stat_ecc_det + 32'(detected_new);
    end
  end

  // The event toggles hold through a core reset, as the lock toggle does
  always_ff @(posedge clk) begin
    if (rst_all) begin
      ecc_toggle  <= 1'b0;
      skip_toggle <= 1'b0;
    end else if (!rst) begin
      ecc_toggle  <= ecc_toggle ^ dbl_event;
      skip_toggle <= skip_toggle ^ skip_event;
    end
  end

endmodule
