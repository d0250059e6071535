// Transform slot scheduler

module iqa_fft_sched #(
  parameter int T_MAX = 8192,
  parameter int D0    = 32,
  parameter int D1    = 32 + 8192 + 2240
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        twiddle_done,
  input  logic [1:0]  sym_end,
  input  logic [31:0] sym_end_index [2],
  input  logic [1:0]  sym_lock,
  input  logic        idle,
  output logic [1:0]  xform_started,
  output logic [1:0]  xform_skipped,
  output logic        start,
  output logic        start_stream,
  output logic [31:0] ld_end [2],
  output logic [31:0] stat_transforms [2]
);

  // Due times are held one cycle early so that start, a register, is high
  // in the due cycle itself. The offsets also take off the 6 cycles from
  // the pop to sym_end.
  localparam logic [15:0] DueOffset [2] = '{16'(D0 - 7), 16'(D1 - 7)};
  localparam logic signed [15:0] Span = 16'(T_MAX);

  logic [15:0] now;
  logic [1:0]  request;
  logic [15:0] request_due   [2];
  logic [31:0] request_index [2];

  logic [1:0]  reserved;
  logic [15:0] due     [2];
  logic [15:0] release_time [2];
  logic [1:0]  waiting;
  logic [1:0]  due_now;

  logic        pick;
  logic        other;
  logic [15:0] distance;
  logic        overlap;
  logic        grant;
  logic        decided;
  logic        decided_stream;
  logic        decided_grant;
  logic [1:0]  low_full;
  logic        launch;
  logic        launch_stream;

  // Count cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // Note each locked symbol end with its due time
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (sym_end[s]) begin
        request_due[s]   <= now + DueOffset[s];
        request_index[s] <= sym_end_index[s];
      end
    end
  end

  // Decide one request at a time, stream 0 first, and commit it in the
  // next cycle so that the following decision sees its reservation
  assign pick     = !request[0];
  assign other    = !pick;
  assign distance = request_due[pick] - due[other];
  assign overlap  = ($signed(distance) > -Span) && ($signed(distance) < Span);
  assign grant    = twiddle_done && !reserved[pick] && !(reserved[other] && overlap);

  always_ff @(posedge clk) begin
    if (rst) begin
      request         <= '0;
      reserved        <= '0;
      waiting         <= '0;
      xform_started   <= '0;
      xform_skipped   <= '0;
      start           <= 1'b0;
      start_stream    <= 1'b0;
      decided         <= 1'b0;
      low_full        <= '0;
      stat_transforms <= '{default: '0};
    end else begin
      xform_started <= '0;
      xform_skipped <= '0;

      // Release a reservation that has run its length
      for (int s = 0; s < 2; s++) begin
        if (reserved[s] && now == release_time[s]) begin
          reserved[s] <= 1'b0;
        end
      end

      // Evaluate a request
      decided <= 1'b0;
      if (request[pick] && !decided) begin
        request[pick]  <= 1'b0;
        decided        <= 1'b1;
        decided_stream <= pick;
        decided_grant  <= grant;
      end

      // Answer it
      if (decided) begin
        if (decided_grant) begin
          reserved[decided_stream]        <= 1'b1;
          due[decided_stream]             <= request_due[decided_stream];
          release_time[decided_stream]    <= request_due[decided_stream] + 16'(T_MAX);
          ld_end[decided_stream]          <= request_index[decided_stream];
          xform_started[decided_stream]   <= 1'b1;
        end else begin
          xform_skipped[decided_stream] <= 1'b1;
        end
      end

      // Count each stream's grants. Decisions are at least two cycles
      // apart, so the carry into the upper half is registered beforehand.
      for (int s = 0; s < 2; s++) begin
        low_full[s] <= &stat_transforms[s][15:0];
        if (decided && decided_grant && decided_stream == 1'(s)) begin
          stat_transforms[s][15:0] <= stat_transforms[s][15:0] + 16'd1;
          if (low_full[s]) begin
            stat_transforms[s][31:16] <= stat_transforms[s][31:16] + 16'd1;
          end
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (sym_end[s] && sym_lock[s]) begin
          request[s] <= 1'b1;
        end
      end

      // Start a due transform once the engine is idle
      waiting <= (waiting | due_now) & ~(launch ? (2'b01 << launch_stream) : 2'b00);
      start        <= launch;
      start_stream <= launch_stream;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      due_now[s] = reserved[s] && now == due[s];
    end
  end

  assign launch        = idle && !start && |(waiting | due_now);
  assign launch_stream = !(waiting[0] || due_now[0]);

endmodule
