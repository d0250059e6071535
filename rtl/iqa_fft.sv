// Transform engine

module iqa_fft #(
  parameter int NUM_CMUL = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_next,
  input  logic                   scan_en,
  input  logic                   cfg_acc_en,
  input  logic [31:0]            cfg_occ_thr,
  input  logic [1:0]             freq_load,
  input  logic [15:0]            freq_word [2],
  input  logic [1:0]             sym_end,
  input  logic [31:0]            sym_end_index [2],
  input  logic [1:0]             sym_lock,
  output logic [1:0]             xform_started,
  output logic [1:0]             xform_skipped,
  output logic [1:0]             ld_start,
  output logic [31:0]            ld_end [2],
  input  logic [1:0]             ld_valid,
  output logic [1:0]             ld_ready,
  input  logic [NUM_CMUL*32-1:0] ld_data [2],
  input  logic [1:0]             ld_count [2],
  output logic                   rb_valid,
  input  logic                   rb_ready,
  output logic                   rb_stream,
  output logic [8:0]             rb_index,
  output logic [34:0]            rb_power,
  output logic                   rb_occupied,
  output logic                   rb_pass,
  output logic                   busy,
  output logic                   twiddle_done,
  output logic [31:0]            stat_transforms [2],
  output logic [31:0]            stat_xform_cycles [2],
  output logic [31:0]            stat_bfly_cycles [2]
);

  // Two multipliers need six cycles per group instead of four, so their
  // reservation is longer. D1 follows it and still reads stream 1's window
  // before the delay line overwrites it.
  localparam int T_MAX  = (NUM_CMUL >= 3) ? 8192 : 12288;
  localparam int D0     = 32;
  localparam int D1     = D0 + T_MAX + 2240;
  localparam int Phases = 12 / NUM_CMUL;
  localparam int Slots  = NUM_CMUL + 3;

  typedef enum logic [1:0] {
    PassIdle,
    PassLoad,
    PassStages,
    PassLast
  } pass_t;

  // Scheduler and control
  logic        start;
  logic        start_stream;
  logic        running;
  pass_t       pass;
  logic        stream;
  logic        acc_enable;
  logic [31:0] occupancy_threshold;
  logic        datapath_clk;
  logic        power_active;

  // Load pass
  logic                   load_active;
  logic [12:0]            samples_left;
  logic                   accept;
  logic [1:0]             accept_count;
  logic [NUM_CMUL*32-1:0] load_data [5];
  logic [8:0]             load_valid;
  logic [1:0]             load_count [9];
  logic [NUM_CMUL*12-1:0] nco_index [2];
  logic [1:0]             fill;
  logic [31:0]            held [3];
  logic [31:0]            merged [Slots];
  logic [3:0]             merged_total;
  logic                   word_ready;
  logic [9:0]             load_word;

  // Stages 0 to 4
  logic [2:0]  stage;
  logic        issuing;
  logic [7:0]  group;
  logic [2:0]  phase;
  logic [7:0]  group_delayed;
  logic [8:0]  issue_valid;
  logic [2:0]  issue_phase [10];
  logic [1:0]  rotation [5];
  logic [1:0]  bank_slot [4][2];
  logic        write_now;
  logic [7:0]  write_group;
  logic [11:0] exponent [NUM_CMUL];
  logic [9:0]  twiddle_base [4];

  // Stage 5
  logic       issuing_last;
  logic [9:0] position;
  logic [3:0] position_phase;
  logic [3:0] issue_end;
  logic       issue_word;
  logic [5:0] last_valid;
  logic [3:0] quarter_busy;
  logic       sums_done;
  logic       rbs_done;

  // Working memory
  logic         word_read;
  logic         word_write;
  logic [9:0]   word_index;
  logic         group_read;
  logic [127:0] group_data [4];
  logic [127:0] read_data  [4];
  logic [1:0]   read_bank;

  // Butterfly datapath
  logic signed [15:0] x_re [4];
  logic signed [15:0] x_im [4];
  logic signed [17:0] u_re [4];
  logic signed [17:0] u_im [4];
  logic signed [17:0] prior_re [4];
  logic signed [17:0] prior_im [4];
  logic [31:0]        y [4];
  logic [31:0]        y0_delay [3];
  logic [1:0]         slot_lane [4];
  logic [3:0]         slot_valid;
  logic [31:0]        slot_value [4];
  logic [31:0]        collection [4][4];

  // Multipliers
  logic        cmul_lookup;
  logic [11:0] cmul_exponent [NUM_CMUL];
  logic        cmul_butterfly;
  logic [17:0] cmul_re [NUM_CMUL];
  logic [17:0] cmul_im [NUM_CMUL];
  logic [15:0] product_re [NUM_CMUL];
  logic [15:0] product_im [NUM_CMUL];
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_data;

  // Status
  logic [15:0] xform_count;
  logic [15:0] bfly_count;
  logic [15:0] xform_cycles [2];
  logic [15:0] bfly_cycles  [2];

  // Job j = phase * NUM_CMUL + m of a group is leg (j mod 3) + 1 of lane
  // j div 3. The adders serve the newest lane of the phase.
  function automatic logic [1:0] job_lane(input logic [2:0] phase_number, input int m);
    job_lane = '0;
    for (int c = 0; c < Phases; c++) begin
      if (phase_number == 3'(c)) begin
        job_lane = 2'((c * NUM_CMUL + m) / 3);
      end
    end
  endfunction

  function automatic logic [1:0] job_leg(input logic [2:0] phase_number, input int m);
    job_leg = '0;
    for (int c = 0; c < Phases; c++) begin
      if (phase_number == 3'(c)) begin
        job_leg = 2'((c * NUM_CMUL + m) % 3 + 1);
      end
    end
  endfunction

  function automatic logic [1:0] adder_lane(input logic [2:0] phase_number);
    return job_lane(phase_number, NUM_CMUL - 1);
  endfunction

  function automatic logic lane_first(input logic [2:0] phase_number);
    lane_first = 1'b0;
    for (int c = 0; c < Phases; c++) begin
      if (phase_number == 3'(c)) begin
        lane_first = (c == 0) || ((c * NUM_CMUL + NUM_CMUL - 1) / 3 != ((c - 1) * NUM_CMUL + NUM_CMUL - 1) / 3);
      end
    end
  endfunction

  function automatic logic [18:0] prefix_add(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    generate_bits    = a & b;
    propagate_bits   = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 18; span = span * 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ~(~propagate_bits << span);
    end
    return {generate_bits[17], a ^ b ^ {generate_bits[16:0], carry_in}};
  endfunction

  function automatic logic [17:0] add_four(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c,
                                           input logic [17:0] d, input logic add_two);
    logic [16:0] majority_1;
    logic [16:0] majority_2;
    logic [17:0] sum_1;
    logic [17:0] carry_1;
    logic [17:0] sum_2;
    logic [17:0] carry_2;
    sum_1      = a ^ b ^ c;
    majority_1 = (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]);
    carry_1    = {majority_1, add_two};
    sum_2      = sum_1 ^ carry_1 ^ d;
    majority_2 = (sum_1[16:0] & carry_1[16:0]) | (sum_1[16:0] & d[16:0]) | (carry_1[16:0] & d[16:0]);
    carry_2    = {majority_2, add_two};
    return 18'(prefix_add(sum_2, carry_2, 1'b0));
  endfunction

  function automatic logic [15:0] round_quarter(input logic signed [17:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((19'(value) + 19'sd2) >>> 2);
    if (rounded > 17'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -17'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  iqa_fft_sched #(
    .T_MAX (T_MAX),
    .D0    (D0),
    .D1    (D1)
  ) u_sched (
    .clk             (clk),
    .rst             (rst),
    .twiddle_done    (twiddle_done),
    .sym_end         (sym_end),
    .sym_end_index   (sym_end_index),
    .sym_lock        (sym_lock),
    .idle            (!running),
    .xform_started   (xform_started),
    .xform_skipped   (xform_skipped),
    .start           (start),
    .start_stream    (start_stream),
    .ld_end          (ld_end),
    .stat_transforms (stat_transforms)
  );

  iqa_nco #(
    .NUM_CMUL (NUM_CMUL)
  ) u_nco_0 (
    .clk       (clk),
    .rst       (rst),
    .freq_load (freq_load[0]),
    .freq_word (freq_word[0]),
    .start     (start && !start_stream),
    .advance   (accept && !stream),
    .index     (nco_index[0])
  );

  iqa_nco #(
    .NUM_CMUL (NUM_CMUL)
  ) u_nco_1 (
    .clk       (clk),
    .rst       (rst),
    .freq_load (freq_load[1]),
    .freq_word (freq_word[1]),
    .start     (start && start_stream),
    .advance   (accept && stream),
    .index     (nco_index[1])
  );

  iqa_twiddle_init u_twiddle_init (
    .clk           (clk),
    .rst           (rst),
    .rst_next      (rst_next),
    .scan_en       (scan_en),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .done          (twiddle_done)
  );

  iqa_clock_gate u_gate (
    .clk      (clk),
    .enable   (running),
    .rst_next (rst_next),
    .scan_en  (scan_en),
    .gclk     (datapath_clk)
  );

  assign ld_start[0] = start && !start_stream;
  assign ld_start[1] = start && start_stream;
  assign ld_ready[0] = load_active && !stream;
  assign ld_ready[1] = load_active && stream;
  assign busy        = running;
  assign rb_stream   = stream;

  // Latch the configuration at the start
  always_ff @(posedge clk) begin
    if (start) begin
      occupancy_threshold <= cfg_occ_thr;
    end
  end

  // Step through the passes
  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      pass         <= PassIdle;
      stream       <= 1'b0;
      acc_enable   <= 1'b0;
      load_active  <= 1'b0;
      load_word    <= '0;
      stage        <= '0;
      issuing      <= 1'b0;
      write_group  <= '0;
      issuing_last <= 1'b0;
      rb_pass      <= 1'b0;
      power_active <= 1'b0;
    end else begin
      if (start) begin
        running      <= 1'b1;
        pass         <= PassLoad;
        stream       <= start_stream;
        acc_enable   <= cfg_acc_en;
        load_active  <= 1'b1;
        samples_left <= 13'd4096;
        load_word    <= '0;
      end

      // Take samples until the window is complete
      if (accept) begin
        samples_left <= samples_left - 13'(accept_count);
        if (samples_left == 13'(accept_count)) begin
          load_active <= 1'b0;
        end
      end

      // Begin stage 0 after the last word of the load
      if (word_write) begin
        load_word <= load_word + 10'd1;
        if (load_word == 10'd1023) begin
          pass    <= PassStages;
          stage   <= '0;
          issuing <= 1'b1;
        end
      end

      // Begin the next stage after the last write of this one
      if (issuing && group == 8'd255 && phase == 3'(Phases - 1)) begin
        issuing <= 1'b0;
      end
      if (write_now) begin
        write_group <= write_group + 8'd1;
        if (write_group == 8'd255) begin
          if (stage == 3'd4) begin
            pass         <= PassLast;
            issuing_last <= 1'b1;
            rb_pass      <= acc_enable;
            power_active <= acc_enable;
          end else begin
            stage   <= stage + 3'd1;
            issuing <= 1'b1;
          end
        end
      end

      // Read stage 5 in word order
      if (issue_word && position == 10'd1023) begin
        issuing_last <= 1'b0;
      end

      // Finish once every RB is accepted
      if (rbs_done) begin
        rb_pass <= 1'b0;
      end
      if (acc_enable ? rbs_done : sums_done) begin
        running      <= 1'b0;
        pass         <= PassIdle;
        power_active <= 1'b0;
      end
    end
  end

  // Load port of the running stream
  assign accept       = load_active && ld_valid[stream];
  assign accept_count = ld_count[stream];

  // Delay the samples to meet their twiddles. The NCO index trails the
  // accept by two cycles, and the table read takes three more.
  always_ff @(posedge datapath_clk) begin
    load_data[0] <= ld_data[stream];
    for (int i = 1; i < 5; i++) begin
      load_data[i] <= load_data[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[7:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    load_count[0] <= accept_count;
    for (int i = 1; i < 9; i++) begin
      load_count[i] <= load_count[i-1];
    end
  end

  // Pack the derotated samples four to a word
  always_comb begin
    merged_total = 4'(fill) + 4'(load_count[8]);
    for (int k = 0; k < Slots; k++) begin
      merged[k] = '0;
      for (int f = 0; f < 4; f++) begin
        if (fill == 2'(f)) begin
          if (k < f) begin
            merged[k] = held[k];
          end else if (k - f < NUM_CMUL) begin
            merged[k] = {product_im[k-f], product_re[k-f]};
          end
        end
      end
    end
  end

  assign word_ready = load_valid[8] && merged_total >= 4'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else if (load_valid[8]) begin
      fill <= 2'(word_ready ? merged_total - 4'd4 : merged_total);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (load_valid[8]) begin
      for (int k = 0; k < 3; k++) begin
        if (word_ready) begin
          held[k] <= (k + 4 < Slots) ? merged[(k + 4) % Slots] : '0;
        end else begin
          held[k] <= merged[k];
        end
      end
    end
  end

  // Issue the groups of stages 0 to 4
  assign group_read = issuing && phase == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      group <= '0;
      phase <= '0;
    end else if (issuing) begin
      if (phase == 3'(Phases - 1)) begin
        phase <= '0;
        group <= group + 8'd1;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // A group is written 8 + Phases cycles after its read, never a multiple
  // of Phases, so no bank is read and written in the same cycle. The write
  // is requested as its last leg enters the collection, which then serves
  // as the banks' write data register.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      write_now   <= 1'b0;
    end else begin
      issue_valid <= {issue_valid[7:0], issuing};
      write_now   <= issue_valid[7] && issue_phase[7] == 3'(Phases - 1);
    end
  end

  // Carry the phase and bank rotation down the pipeline
  always_ff @(posedge clk) begin
    issue_phase[0] <= phase;
    group_delayed  <= group;
    for (int i = 1; i < 10; i++) begin
      issue_phase[i] <= issue_phase[i-1];
    end
    rotation[0] <= read_bank;
    for (int i = 1; i < 5; i++) begin
      rotation[i] <= rotation[i-1];
    end
  end

  // Select the slot of each bank half a cycle ahead
  // One register per half word of each bank, kept apart in synthesis. A
  // single rotation register drove 335 loads here, and placement buffered
  // that select into a slow tree.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [1:0] slot;

      (* keep *)
      always_ff @(posedge clk) begin
        slot <= 2'(b) - rotation[4];
      end

      assign bank_slot[b][h] = slot;
    end
  end

  // Form the twiddle exponents q * k * 4^s
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case (stage)
        3'd0:    twiddle_base[lane] = {group_delayed, 2'(lane)};
        3'd1:    twiddle_base[lane] = {group_delayed[5:0], 2'(lane), 2'b00};
        3'd2:    twiddle_base[lane] = {group_delayed[3:0], 2'(lane), 4'b0000};
        3'd3:    twiddle_base[lane] = {group_delayed[1:0], 2'(lane), 6'b000000};
        default: twiddle_base[lane] = {2'(lane), 8'b00000000};
      endcase
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int m = 0; m < NUM_CMUL; m++) begin
      case (job_leg(issue_phase[0], m))
        2'd1:    exponent[m] <= {2'b00, twiddle_base[job_lane(issue_phase[0], m)]};
        2'd2:    exponent[m] <= {1'b0, twiddle_base[job_lane(issue_phase[0], m)], 1'b0};
        default: exponent[m] <= {2'b00, twiddle_base[job_lane(issue_phase[0], m)]}
                              + {1'b0, twiddle_base[job_lane(issue_phase[0], m)], 1'b0};
      endcase
    end
  end

  // Issue stage 5 one word a cycle. A word that ends an RB waits while its
  // quarter still holds an unsent RB, since each quarter keeps only one.
  /* verilator lint_off PINCONNECTEMPTY */
  iqa_fft_rb_map u_map (
    .position   (position),
    .phase      (position_phase),
    .head_add   (),
    .rb_add     (),
    .rb_start   (),
    .tail_start (),
    .rb_end     (issue_end)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign issue_word = issuing_last && !(acc_enable && |(issue_end & quarter_busy));

  always_ff @(posedge clk) begin
    if (pass != PassLast) begin
      position       <= '0;
      position_phase <= '0;
    end else if (issue_word) begin
      position       <= position + 10'd1;
      position_phase <= (position_phase == 4'd11) ? 4'd0 : position_phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= '0;
    end else begin
      last_valid <= {last_valid[4:0], issue_word};
    end
  end

  // Drive the working memory
  assign word_read  = issue_word;
  assign word_write = word_ready;
  assign word_index = (pass == PassLast) ? {position[1:0], position[3:2], position[5:4], position[7:6], position[9:8]}
                                         : load_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      group_data[b] = {collection[b][3], collection[b][2], collection[b][1], collection[b][0]};
    end
  end

  iqa_wmem u_wmem (
    .clk         (clk),
    .rst         (rst),
    .stage       (stage),
    .word_read   (word_read),
    .word_write  (word_write),
    .word_index  (word_index),
    .group_read  (group_read),
    .read_group  (group),
    .group_write (write_now),
    .write_group (write_group),
    .group_data  (group_data),
    .read_data   (read_data),
    .read_bank   (read_bank)
  );

  // Take lane d of each bank, or the four points of a stage 5 word
  always_ff @(posedge datapath_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (pass == PassLast) begin
        {x_im[q], x_re[q]} <= read_data[read_bank][32*q +: 32];
      end else begin
        {x_im[q], x_re[q]} <= read_data[2'(read_bank + 2'(q))][32*adder_lane(issue_phase[2]) +: 32];
      end
    end
  end

  // Run the radix-4 butterfly. A subtracted point enters inverted, and
  // the two ones this owes are the low carry bits of add_four.
  always_ff @(posedge datapath_clk) begin
    u_re[0] <= add_four(18'(x_re[0]), 18'(x_re[1]), 18'(x_re[2]), 18'(x_re[3]), 1'b0);
    u_im[0] <= add_four(18'(x_im[0]), 18'(x_im[1]), 18'(x_im[2]), 18'(x_im[3]), 1'b0);
    u_re[1] <= add_four(18'(x_re[0]), 18'(x_im[1]), ~18'(x_re[2]), ~18'(x_im[3]), 1'b1);
    u_im[1] <= add_four(18'(x_im[0]), ~18'(x_re[1]), ~18'(x_im[2]), 18'(x_re[3]), 1'b1);
    u_re[2] <= add_four(18'(x_re[0]), ~18'(x_re[1]), 18'(x_re[2]), ~18'(x_re[3]), 1'b1);
    u_im[2] <= add_four(18'(x_im[0]), ~18'(x_im[1]), 18'(x_im[2]), ~18'(x_im[3]), 1'b1);
    u_re[3] <= add_four(18'(x_re[0]), ~18'(x_im[1]), ~18'(x_re[2]), 18'(x_im[3]), 1'b1);
    u_im[3] <= add_four(18'(x_im[0]), 18'(x_re[1]), ~18'(x_im[2]), ~18'(x_re[3]), 1'b1);
  end

  // Scale the untwiddled outputs
  always_ff @(posedge datapath_clk) begin
    for (int q = 0; q < 4; q++) begin
      y[q] <= {round_quarter(u_im[q]), round_quarter(u_re[q])};
    end
    y0_delay[0] <= y[0];
    y0_delay[1] <= y0_delay[0];
    y0_delay[2] <= y0_delay[1];
  end

  // Keep the previous lane for legs that straddle two cycles
  if (Phases > 4) begin : g_prior
    always_ff @(posedge datapath_clk) begin
      prior_re <= u_re;
      prior_im <= u_im;
    end
  end else begin : g_no_prior
    assign prior_re = u_re;
    assign prior_im = u_im;
  end

  // Feed the multipliers
  assign cmul_lookup    = (pass == PassLoad) ? load_valid[1] : issue_valid[1];
  assign cmul_butterfly = pass != PassLoad;

  always_comb begin
    for (int m = 0; m < NUM_CMUL; m++) begin
      cmul_exponent[m] = (pass == PassLoad) ? nco_index[stream][12*m +: 12] : exponent[m];
      if (pass == PassLoad) begin
        cmul_re[m] = 18'($signed(load_data[4][32*m +: 16]));
        cmul_im[m] = 18'($signed(load_data[4][32*m+16 +: 16]));
      end else if (job_lane(issue_phase[4], m) != adder_lane(issue_phase[4])) begin
        cmul_re[m] = prior_re[job_leg(issue_phase[4], m)];
        cmul_im[m] = prior_im[job_leg(issue_phase[4], m)];
      end else begin
        cmul_re[m] = u_re[job_leg(issue_phase[4], m)];
        cmul_im[m] = u_im[job_leg(issue_phase[4], m)];
      end
    end
  end

  for (genvar i = 0; i < NUM_CMUL; i++) begin : g_cmul
    iqa_cmul u_cmul (
      .clk           (clk),
      .rst           (rst),
      .rst_next      (rst_next),
      .scan_en       (scan_en),
      .active        (running),
      .table_write   (table_write),
      .table_address (table_address),
      .table_data    (table_data),
      .lookup        (cmul_lookup),
      .exponent      (cmul_exponent[i]),
      .butterfly     (cmul_butterfly),
      .data_re       (cmul_re[i]),
      .data_im       (cmul_im[i]),
      .product_re    (product_re[i]),
      .product_im    (product_im[i])
    );
  end

  // Gather the outputs of each phase by leg
  always_comb begin
    slot_value[0] = y0_delay[2];
    slot_lane[0]  = adder_lane(issue_phase[8]);
    slot_valid    = {3'b000, lane_first(issue_phase[8])};
    for (int k = 1; k < 4; k++) begin
      slot_value[k] = '0;
      slot_lane[k]  = '0;
    end
    for (int m = 0; m < NUM_CMUL; m++) begin
      slot_value[job_leg(issue_phase[8], m)] = {product_im[m], product_re[m]};
      slot_lane[job_leg(issue_phase[8], m)]  = job_lane(issue_phase[8], m);
      slot_valid[job_leg(issue_phase[8], m)] = 1'b1;
    end
  end

  // Put each leg into the word of its bank, or a loaded word into every
  // bank. The collection is the banks' write data register, so it loads in
  // the cycle of the write request.
  always_ff @(posedge datapath_clk) begin
    if (word_ready) begin
      for (int b = 0; b < 4; b++) begin
        for (int lane = 0; lane < 4; lane++) begin
          collection[b][lane] <= merged[lane];
        end
      end
    end else if (issue_valid[8]) begin
      for (int b = 0; b < 4; b++) begin
        for (int h = 0; h < 2; h++) begin
          if (slot_valid[bank_slot[b][h]]) begin
            collection[b][slot_lane[bank_slot[b][h]]][16*h +: 16] <= slot_value[bank_slot[b][h]][16*h +: 16];
          end
        end
      end
    end
  end

  // Sum the bin powers and RBs
  iqa_fft_power u_power (
    .clk          (clk),
    .rst          (rst),
    .rst_next     (rst_next),
    .scan_en      (scan_en),
    .active       (power_active),
    .start        (start),
    .enable       (acc_enable),
    .threshold    (occupancy_threshold),
    .word_valid   (last_valid[5]),
    .points       (y),
    .issue_end    (issue_word && acc_enable ? issue_end : 4'b0000),
    .quarter_busy (quarter_busy),
    .sums_done    (sums_done),
    .rbs_done     (rbs_done),
    .rb_valid     (rb_valid),
    .rb_ready     (rb_ready),
    .rb_index     (rb_index),
    .rb_power     (rb_power),
    .rb_occupied  (rb_occupied)
  );

  // Count the busy and butterfly cycles
  always_ff @(posedge clk) begin
    if (start) begin
      xform_count <= 16'd1;
    end else if (running) begin
      xform_count <= xform_count + 16'd1;
    end
    if (word_write && load_word == 10'd1023) begin
      bfly_count <= '0;
    end else if (running) begin
      bfly_count <= bfly_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xform_cycles <= '{default: '0};
      bfly_cycles  <= '{default: '0};
    end else begin
      if (sums_done) begin
        bfly_cycles[stream] <= bfly_count + 16'd1;
      end
      if (running && (acc_enable ? rbs_done : sums_done)) begin
        xform_cycles[stream] <= xform_count + 16'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      stat_xform_cycles[s] = {16'd0, xform_cycles[s]};
      stat_bfly_cycles[s]  = {16'd0, bfly_cycles[s]};
    end
  end

endmodule
