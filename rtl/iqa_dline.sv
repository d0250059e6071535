// Sample delay line

module iqa_dline #(
  parameter int NUM_CMUL     = 3,
  parameter int BUFFER_DEPTH = (5 * NUM_CMUL + 2) / 3
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   fifo_valid,
  // Frame start and the spare bit are not stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [33:0]            fifo_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   fifo_pop,
  input  logic                   fifo_flush,
  input  logic [8:0]             window,

  input  logic [6:0]             inj_mask,
  input  logic                   inj_enable,
  input  logic [31:0]            inj_index,

  output logic                   smp_valid,
  output logic [31:0]            smp_index,
  output logic [31:0]            smp_r,
  output logic [31:0]            smp_r_n,
  output logic [31:0]            smp_r_l,
  output logic [31:0]            smp_r_ln,
  output logic [2:0]             smp_sgl_err,
  output logic [2:0]             smp_dbl_err,
  output logic                   load_sgl_err,
  output logic                   load_dbl_err,
  output logic [31:0]            samples,

  input  logic                   ld_start,
  input  logic [31:0]            ld_end,
  output logic                   ld_valid,
  input  logic                   ld_ready,
  output logic [NUM_CMUL*32-1:0] ld_data,
  output logic [1:0]             ld_count
);

  // Access kinds of one sample period
  localparam logic [1:0] DEST_WRITE = 2'd0;
  localparam logic [1:0] DEST_N     = 2'd1;
  localparam logic [1:0] DEST_L     = 2'd2;
  localparam logic [1:0] DEST_LN    = 2'd3;

  // A symbol less one sample is exactly 1,365 words of three samples
  localparam logic [10:0] SYMBOL_WORDS = 11'd1365;
  localparam int          RESET_WINDOW = 288;

  localparam int CREDIT_WIDTH = $clog2(BUFFER_DEPTH + 1);
  localparam int GROUPS       = (4096 + NUM_CMUL - 1) / NUM_CMUL;
  localparam int LAST_COUNT   = 4096 - NUM_CMUL * (GROUPS - 1);

  localparam logic [2:0] LOAD_IDLE   = 3'd0;
  localparam logic [2:0] LOAD_DIVIDE = 3'd1;
  localparam logic [2:0] LOAD_ORIGIN = 3'd2;
  localparam logic [2:0] LOAD_SPREAD = 3'd3;
  localparam logic [2:0] LOAD_RUN    = 3'd4;

  // Bank ports
  logic                   bank_req        [3];
  logic                   bank_we         [3];
  logic [10:0]            bank_addr       [3];
  logic [38:0]            bank_wdata;
  logic                   bank_rvalid     [3];
  logic [38:0]            bank_rdata      [3];

  // Code and decoded reads
  logic [6:0]             write_check;
  logic [6:0]             write_mask;
  logic [31:0]            read_data       [3];
  logic [2:0]             read_single;
  logic [2:0]             read_double;

  // Window as words and macros
  logic [7:0]             lag_quotient;
  logic [1:0]             lag_low;
  logic [10:0]            lag_word;
  logic [1:0]             lag_macro;
  logic [10:0]            long_word;
  logic [1:0]             long_macro;

  // Write side
  logic [31:0]            sample_count;
  logic [10:0]            write_word;
  logic [1:0]             write_macro;
  logic [10:0]            next_word;
  logic [1:0]             next_macro;
  logic                   filled;

  // Reads of the next sample
  logic                   l_borrow;
  logic [1:0]             l_macro;
  logic [11:0]            l_word;
  logic                   ln_borrow;
  logic [1:0]             ln_macro;
  logic [11:0]            ln_word;
  logic [2:0][2:0]        plan_valid;
  logic [2:0][2:0][1:0]   plan_dest;

  logic [2:0]             fetch_written;
  logic [2:0][2:0]        fetch_valid;
  logic [2:0][2:0][1:0]   fetch_dest;

  // Sequence after a pop, macro and slot
  logic [3:0][10:0]       slot_word;
  logic [2:0]             slot_written;
  logic [2:0][2:0]        slot_valid;
  logic [2:0][2:0][1:0]   slot_dest;
  logic                   slot_busy;

  logic [2:0]             corr_issue;
  logic [2:0]             corr_read;
  logic [1:0]             corr_dest       [3];
  logic [2:0]             issue_written;

  // Reads in flight, stage 1 in bit 0
  logic [2:0][2:0]        tag_corr;
  logic [2:0][2:0][1:0]   tag_dest;
  logic [2:0][2:0]        tag_written;
  logic [2:0][2:0]        tag_load;
  logic [2:0]             corr_back;
  logic [2:0]             back_kind       [3];
  logic [2:0]             load_back;

  // Prefetched samples
  logic                   prefetch_ready;
  logic [31:0]            prefetch        [3];
  logic [2:0]             prefetch_single;
  logic [2:0]             prefetch_double;

  // Load pass
  logic [2:0]             load_state;
  logic [3:0]             divide_step;
  logic [12:0]            divide_value;
  logic [1:0]             divide_rem;
  logic [2:0]             divide_trial;
  logic                   divide_bit;
  logic                   origin_borrow;
  logic [10:0]            origin_word;
  logic [1:0]             origin_macro;

  logic [10:0]            load_word       [3];
  logic [10:0]            load_left       [3];
  logic [2:0]             load_issue;
  logic [CREDIT_WIDTH-1:0]credit          [3];
  logic [CREDIT_WIDTH-1:0]credit_next     [3];
  logic [2:0]             credit_free;

  logic [2:0]             buffer_valid;
  logic [31:0]            buffer_head     [3];
  logic [2:0]             buffer_pop;

  logic [11:0]            group_left;
  logic [1:0]             group_macro;
  logic [2:0]             group_need;
  logic [1:0]             group_count;
  logic                   group_take;
  logic [1:0]             lane_macro      [NUM_CMUL];
  logic [1:0]             after_macro;
  logic [1:0]             after_count;
  logic [2:0]             after_need;

  logic [1:0]             single_new;
  logic [1:0]             double_new;
  logic [4:0]             single_sum;
  logic [4:0]             double_sum;
  logic [3:0]             single_pending;
  logic [3:0]             double_pending;

  // Add two macro numbers modulo three
  function automatic logic [1:0] macro_sum(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    macro_sum = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Pop when the prefetched reads are in
  assign fifo_pop = fifo_valid & prefetch_ready & ~fifo_flush & ~rst;

  // Split the window into words and macros
  // The quotient is (x * 171) >> 9, which is x / 3 for every x below 512.
  // The window comes from the correlator, so it is registered here first.
  logic [8:0] window_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_held  <= 9'(RESET_WINDOW);
      lag_quotient <= 8'(RESET_WINDOW / 3);
      lag_low      <= 2'(RESET_WINDOW);
      lag_word     <= 11'(RESET_WINDOW / 3);
      lag_macro    <= 2'(RESET_WINDOW % 3);
      long_word    <= 11'((RESET_WINDOW + 4096) / 3);
      long_macro   <= 2'((RESET_WINDOW + 4096) % 3);
    end else begin
      window_held  <= window;
      lag_quotient <= 8'((17'(window_held) * 17'd171) >> 9);
      lag_low      <= window_held[1:0];
      lag_word     <= 11'(lag_quotient);
      lag_macro    <= lag_low - 2'(lag_quotient[1:0] * 2'd3);
      long_word    <= lag_word + SYMBOL_WORDS + 11'(lag_macro == 2'd2);
      long_macro   <= (lag_macro == 2'd2) ? 2'd0 : lag_macro + 2'd1;
    end
  end

  // Count samples and advance the write position
  // Both move in the cycle after the pop, which keeps the 32-bit increment off
  // the path from fifo_valid. The count is still n while smp_valid is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
      write_word   <= '0;
      write_macro  <= 2'd0;
      next_word    <= '0;
      next_macro   <= 2'd1;
      filled       <= 1'b0;
    end else begin
      if (smp_valid) begin
        sample_count <= sample_count + 32'd1;
      end
      if (smp_valid) begin
        write_word  <= next_word;
        write_macro <= next_macro;
        next_word   <= (next_macro == 2'd2) ? next_word + 11'd1 : next_word;
        next_macro  <= (next_macro == 2'd2) ? 2'd0 : next_macro + 2'd1;
        filled      <= filled | ((next_word == 11'd2047) & (next_macro == 2'd2));
      end
    end
  end

  assign samples   = sample_count;
  assign smp_index = sample_count;

  // Place the reads of the next sample
  always_comb begin
    l_borrow  = (next_macro < lag_macro);
    l_macro   = next_macro - lag_macro + (l_borrow ? 2'd3 : 2'd0);
    l_word    = {1'b0, next_word} - {1'b0, lag_word} - 12'(l_borrow);
    ln_borrow = (next_macro < long_macro);
    ln_macro  = next_macro - long_macro + (ln_borrow ? 2'd3 : 2'd0);
    ln_word   = {1'b0, next_word} - {1'b0, long_word} - 12'(ln_borrow);

    // Issue the reads before the write in the home macro, which keeps the
    // pop spacing at five cycles or less
    for (int m = 0; m < 3; m++) begin
      plan_valid[m] = 3'b000;
      plan_dest[m]  = {3{DEST_WRITE}};
      if (write_macro == 2'(m)) begin
        plan_valid[m][0] = 1'b1;
        plan_dest[m][0]  = DEST_N;
        plan_valid[m][1] = 1'b1;
        plan_dest[m][1]  = (l_macro == 2'(m)) ? DEST_L : (ln_macro == 2'(m)) ? DEST_LN : DEST_WRITE;
        plan_valid[m][2] = (l_macro == 2'(m)) | (ln_macro == 2'(m));
      end else begin
        plan_valid[m][0] = (l_macro == 2'(m)) | (ln_macro == 2'(m));
        plan_dest[m][0]  = (l_macro == 2'(m)) ? DEST_L : DEST_LN;
      end
    end
  end

  // Register the plan a cycle ahead of the pop
  // A read behind position 0 before the first wrap was never written.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_written <= 3'b000;
      fetch_valid   <= '0;
      fetch_dest    <= '0;
    end else begin
      fetch_written[0] <= filled | (write_word >= SYMBOL_WORDS);
      fetch_written[1] <= filled | ~l_word[11];
      fetch_written[2] <= filled | ~ln_word[11];
      fetch_valid      <= plan_valid;
      fetch_dest       <= plan_dest;
    end
  end

  // Start the sequence on a pop and step it
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_dest  <= '0;
    end else if (fifo_pop) begin
      slot_valid <= fetch_valid;
      slot_dest  <= fetch_dest;
    end else begin
      for (int m = 0; m < 3; m++) begin
        slot_valid[m]   <= {1'b0, slot_valid[m][2:1]};
        slot_dest[m][0] <= slot_dest[m][1];
        slot_dest[m][1] <= slot_dest[m][2];
      end
    end
  end

  // Follow the plan while idle, so that the pop edge loads the current one
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_written <= 3'b000;
    end else if (!slot_busy) begin
      slot_written <= fetch_written;
    end
  end

  // Take the words straight from the plan, a cycle later than the rest of
  // it. The two can disagree only when the window changes in that cycle, and
  // a window change restarts the correlator, which then uses none of the far
  // reads of the sample.
  always_ff @(posedge clk) begin
    if (!slot_busy) begin
      slot_word[DEST_WRITE] <= write_word;
      slot_word[DEST_N]     <= write_word - SYMBOL_WORDS;
      slot_word[DEST_L]     <= l_word[10:0];
      slot_word[DEST_LN]    <= ln_word[10:0];
    end
  end

  // Capture the popped sample
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= fifo_pop;
    end
  end

  // Take the FIFO head only on the pop, because an empty FIFO's head may still be written
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      smp_r <= fifo_data[31:0];
    end
  end

  // Pick the check bits to flip before the write slot
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      write_mask <= (inj_enable && (sample_count == inj_index)) ? inj_mask : 7'd0;
    end
  end

  // Arbitrate each macro
  always_comb begin
    slot_busy = 1'b0;
    for (int m = 0; m < 3; m++) begin
      slot_busy     = slot_busy | (|slot_valid[m]);
      corr_issue[m] = slot_valid[m][0];
      corr_dest[m]  = slot_dest[m][0];
      corr_read[m]  = corr_issue[m] & (corr_dest[m] != DEST_WRITE);
      load_issue[m] = (load_state == LOAD_RUN) & (load_left[m] != 11'd0) & credit_free[m] & ~corr_issue[m];

      bank_req[m]  = corr_issue[m] | load_issue[m];
      bank_we[m]   = corr_issue[m] & (corr_dest[m] == DEST_WRITE);
      bank_addr[m] = corr_issue[m] ? slot_word[corr_dest[m]] : load_word[m];

      unique case (corr_dest[m])
        DEST_N:  issue_written[m] = slot_written[0];
        DEST_L:  issue_written[m] = slot_written[1];
        DEST_LN: issue_written[m] = slot_written[2];
        default: issue_written[m] = 1'b0;
      endcase
    end
  end

  assign bank_wdata = {write_check ^ write_mask, smp_r};

  // Banks
  iqa_sram_2048x39 u_bank_0 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[0]),
    .we     (bank_we[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata),
    .rvalid (bank_rvalid[0]),
    .rdata  (bank_rdata[0])
  );

  iqa_sram_2048x39 u_bank_1 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[1]),
    .we     (bank_we[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata),
    .rvalid (bank_rvalid[1]),
    .rdata  (bank_rdata[1])
  );

  iqa_sram_2048x39 u_bank_2 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[2]),
    .we     (bank_we[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata),
    .rvalid (bank_rvalid[2]),
    .rdata  (bank_rdata[2])
  );

  // SECDED code
  iqa_dline_ecc u_ecc (
    .write_data  (smp_r),
    .write_check (write_check),
    .read_word   (bank_rdata),
    .read_data   (read_data),
    .read_single (read_single),
    .read_double (read_double)
  );

  // Track the reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_corr <= '0;
      tag_load <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        tag_corr[m] <= {tag_corr[m][1:0], corr_read[m]};
        tag_load[m] <= ld_start ? 3'b000 : {tag_load[m][1:0], load_issue[m]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      tag_dest[m]    <= {tag_dest[m][1], tag_dest[m][0], corr_dest[m]};
      tag_written[m] <= {tag_written[m][1:0], issue_written[m]};
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      corr_back[m] = tag_corr[m][2] & bank_rvalid[m];
      load_back[m] = tag_load[m][2] & bank_rvalid[m];
    end
  end

  // Sort the returning reads by kind
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      back_kind[m] = 3'b000;
      if (corr_back[m]) begin
        unique case (tag_dest[m][2])
          DEST_N:  back_kind[m][0] = 1'b1;
          DEST_L:  back_kind[m][1] = 1'b1;
          DEST_LN: back_kind[m][2] = 1'b1;
          default: back_kind[m] = 3'b000;
        endcase
      end
    end
  end

  // Hold the prefetched reads for the next pop
  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      for (int k = 0; k < 3; k++) begin
        if (back_kind[m][k]) begin
          prefetch[k] <= read_data[m];
        end
      end
    end
  end

  // Flag errors only on positions written since reset
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_single <= 3'b000;
      prefetch_double <= 3'b000;
    end else begin
      for (int m = 0; m < 3; m++) begin
        for (int k = 0; k < 3; k++) begin
          if (back_kind[m][k]) begin
            prefetch_single[k] <= tag_written[m][2] & read_single[m];
            prefetch_double[k] <= tag_written[m][2] & read_double[m];
          end
        end
      end
    end
  end

  // Allow the pop once the slots are empty
  // The write always follows the last read in its macro, so the last read
  // returns in the cycle after the slots run empty, in time for the pop edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_ready <= 1'b0;
    end else if (fifo_pop) begin
      prefetch_ready <= 1'b0;
    end else begin
      prefetch_ready <= ~slot_busy;
    end
  end

  assign smp_r_n     = prefetch[0];
  assign smp_r_l     = prefetch[1];
  assign smp_r_ln    = prefetch[2];
  assign smp_sgl_err = prefetch_single & {3{smp_valid}};
  assign smp_dbl_err = prefetch_double & {3{smp_valid}};

  // Divide the distance back to the end by three
  always_comb begin
    divide_trial  = {divide_rem, divide_value[12]};
    divide_bit    = (divide_trial >= 3'd3);
    origin_borrow = (origin_macro < divide_rem);
  end

  // Sequence the load pass
  always_ff @(posedge clk) begin
    if (rst) begin
      load_state  <= LOAD_IDLE;
      divide_step <= '0;
      group_left  <= '0;
      group_macro <= 2'd0;
      group_need  <= 3'b000;
      group_count <= 2'd0;
      for (int m = 0; m < 3; m++) begin
        load_left[m] <= '0;
      end
    end else if (ld_start) begin
      load_state  <= LOAD_DIVIDE;
      divide_step <= 4'd12;
      group_left  <= '0;
      for (int m = 0; m < 3; m++) begin
        load_left[m] <= '0;
      end
    end else begin
      unique case (load_state)
        LOAD_DIVIDE: begin
          divide_step <= divide_step - 4'd1;
          if (divide_step == 4'd0) begin
            load_state <= LOAD_ORIGIN;
          end
        end
        LOAD_ORIGIN: begin
          load_state <= LOAD_SPREAD;
        end
        LOAD_SPREAD: begin
          load_state  <= LOAD_RUN;
          group_left  <= 12'(GROUPS);
          group_macro <= origin_macro;
          group_count <= 2'(NUM_CMUL);
          group_need  <= '0;
          for (int m = 0; m < 3; m++) begin
            load_left[m] <= (origin_macro == 2'(m)) ? 11'd1366 : 11'd1365;
          end
          for (int i = 0; i < NUM_CMUL; i++) begin
            group_need[macro_sum(origin_macro, 2'(i))] <= 1'b1;
          end
        end
        LOAD_RUN: begin
          for (int m = 0; m < 3; m++) begin
            load_left[m] <= load_left[m] - 11'(load_issue[m]);
          end
          if (group_take) begin
            group_left  <= group_left - 12'd1;
            group_macro <= after_macro;
            group_count <= after_count;
            group_need  <= after_need;
          end
          if (group_left == '0) begin
            load_state <= LOAD_IDLE;
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // Find the first sample and the first word of each macro
  always_ff @(posedge clk) begin
    if (ld_start) begin
      divide_value <= 13'(sample_count - ld_end);
      divide_rem   <= 2'd0;
      origin_word  <= write_word - SYMBOL_WORDS;
      origin_macro <= write_macro;
    end else begin
      unique case (load_state)
        LOAD_DIVIDE: begin
          divide_value <= {divide_value[11:0], divide_bit};
          divide_rem   <= divide_bit ? 2'(divide_trial - 3'd3) : divide_trial[1:0];
        end
        LOAD_ORIGIN: begin
          origin_word  <= origin_word - divide_value[10:0] - 11'(origin_borrow);
          origin_macro <= origin_macro - divide_rem + (origin_borrow ? 2'd3 : 2'd0);
        end
        LOAD_SPREAD: begin
          for (int m = 0; m < 3; m++) begin
            load_word[m] <= origin_word + 11'(2'(m) < origin_macro);
          end
        end
        LOAD_RUN: begin
          for (int m = 0; m < 3; m++) begin
            if (load_issue[m]) begin
              load_word[m] <= load_word[m] + 11'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Keep room in the buffer for every read in flight
  // An entry popped in a cycle is issued again in the same cycle. Each macro
  // gives NUM_CMUL/3 reads a cycle, so the three-cycle read keeps NUM_CMUL
  // entries in flight, and the entries held must cover the two cycles in
  // which a sample takes the macro, another 2*NUM_CMUL/3. This needs
  // ceil(5*NUM_CMUL/3) entries, 4 at NUM_CMUL = 2. One entry fewer makes the
  // load pass about 340 cycles longer.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      credit_free[m] = (credit[m] != CREDIT_WIDTH'(BUFFER_DEPTH)) | buffer_pop[m];
      credit_next[m] = credit[m] + CREDIT_WIDTH'(load_issue[m]) - CREDIT_WIDTH'(buffer_pop[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ld_start) begin
      for (int m = 0; m < 3; m++) begin
        credit[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 3; m++) begin
        credit[m] <= credit_next[m];
      end
    end
  end

  // Reorder buffers
  for (genvar m = 0; m < 3; m++) begin : g_buffer
    iqa_dline_buffer #(
      .DEPTH (BUFFER_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .rst       (rst | ld_start),
      .push      (load_back[m]),
      .push_data (read_data[m]),
      .pop       (buffer_pop[m]),
      .valid     (buffer_valid[m]),
      .head      (buffer_head[m])
    );
  end

  // Assemble a group of consecutive samples
  always_comb begin
    for (int i = 0; i < NUM_CMUL; i++) begin
      lane_macro[i] = macro_sum(group_macro, 2'(i));
    end
    after_macro = macro_sum(group_macro, 2'(NUM_CMUL % 3));
    after_count = (group_left == 12'd2) ? 2'(LAST_COUNT) : 2'(NUM_CMUL);
    after_need  = 3'b000;
    for (int i = 0; i < NUM_CMUL; i++) begin
      if (2'(i) < after_count) begin
        after_need[macro_sum(after_macro, 2'(i))] = 1'b1;
      end
    end
    group_take = (load_state == LOAD_RUN) & (group_left != '0) & (&(buffer_valid | ~group_need)) & (~ld_valid | ld_ready);
    buffer_pop = group_need & {3{group_take}};
  end

  always_ff @(posedge clk) begin
    if (rst || ld_start) begin
      ld_valid <= 1'b0;
      ld_count <= 2'd0;
    end else if (group_take) begin
      ld_valid <= 1'b1;
      ld_count <= group_count;
    end else if (ld_ready) begin
      ld_valid <= 1'b0;
    end
  end

  // Load the output whenever it is free
  // ld_valid marks the cycles in which this holds a group.
  always_ff @(posedge clk) begin
    if (!ld_valid || ld_ready) begin
      for (int i = 0; i < NUM_CMUL; i++) begin
        ld_data[32*i +: 32] <= buffer_head[lane_macro[i]];
      end
    end
  end

  // Count the load read errors of each cycle
  // The flags are registered straight out of the decoder and added a cycle
  // later, which keeps the adder off the path from the macro.
  logic [2:0] load_single;
  logic [2:0] load_double;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_single <= 3'b000;
      load_double <= 3'b000;
      single_new  <= 2'd0;
      double_new  <= 2'd0;
    end else begin
      load_single <= load_back & read_single;
      load_double <= load_back & read_double;
      single_new  <= 2'(load_single[0]) + 2'(load_single[1]) + 2'(load_single[2]);
      double_new  <= 2'(load_double[0]) + 2'(load_double[1]) + 2'(load_double[2]);
    end
  end

  // Pulse once for each of them
  // Saturate at fifteen waiting pulses. Only a failing macro gives that many in a row.
  always_comb begin
    single_sum = 5'(single_pending) + 5'(single_new) - 5'(single_pending != 4'd0);
    double_sum = 5'(double_pending) + 5'(double_new) - 5'(double_pending != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      single_pending <= 4'd0;
      double_pending <= 4'd0;
    end else begin
      single_pending <= (single_sum > 5'd15) ? 4'd15 : single_sum[3:0];
      double_pending <= (double_sum > 5'd15) ? 4'd15 : double_sum[3:0];
    end
  end

  assign load_sgl_err = (single_pending != '0);
  assign load_dbl_err = (double_pending != '0);

  // Check the pop spacing and the held FIFO word in simulation
`ifndef SYNTHESIS
  logic        check_armed;
  logic        check_waiting;
  int unsigned check_since;
  logic [33:0] check_data;

  always @(posedge clk) begin
    if (rst || fifo_flush) begin
      check_armed   <= 1'b0;
      check_waiting <= 1'b0;
      check_since   <= 0;
    end else begin
      if (fifo_pop) begin
        assert (!check_armed || check_since >= 4)
          else $error("%m: fifo_pop %0d cycles after the previous pop at %0t", check_since, $time);
        check_armed <= 1'b1;
        check_since <= 1;
      end else begin
        check_since <= check_since + 1;
      end
      if (check_waiting) begin
        assert (fifo_valid && fifo_data === check_data)
          else $error("%m: fifo_valid or fifo_data changed before the pop at %0t", $time);
      end
      check_waiting <= fifo_valid && !fifo_pop;
      check_data    <= fifo_data;
    end
  end
`endif

endmodule
