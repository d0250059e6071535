// Record formatter and port

module iqa_rec (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         rst_all,
  input  logic         scan_en,
  input  logic [1:0]   rec_valid,
  input  logic [127:0] rec_data [2],
  output logic [63:0]  m_rec_tdata,
  output logic         m_rec_tlast,
  output logic         m_rec_tvalid,
  input  logic         m_rec_tready,
  output logic [31:0]  dropped,
  output logic         drop_toggle
);

  localparam int DEPTH = 4;

  // Store only the named fields of beat 1 (without ABORT) and beat 0
  localparam logic [127:0] RECORD_FIELDS = {64'h00FF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_0FC1};

  localparam logic [63:0] ABORT_BEAT = {1'b1, 63'd0};

  // Admit records, stream 0 first
  logic [2:0] count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] accept;
  logic [1:0] drop;
  logic [1:0] write_slot [2];
  logic       pop;

  assign accept[0] = rec_valid[0] && (count != 3'd4);
  assign accept[1] = rec_valid[1] && ((count < 3'd3) || (count == 3'd3 && !accept[0]));
  assign drop      = rec_valid & ~accept;

  assign write_slot[0] = write_pointer;
  assign write_slot[1] = write_pointer + {1'b0, accept[0]};

  // Store each entry behind its own clock gate
  logic [127:0] entries [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         entry_clock;
    logic         entry_write;
    logic         entry_first;
    logic [127:0] entry_data;

    assign entry_first = accept[0] && (write_slot[0] == k);
    assign entry_write = entry_first || (accept[1] && (write_slot[1] == k));

    iqa_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write),
      .rst_next (rst_next),
      .scan_en  (scan_en),
      .gclk     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= (entry_first ? rec_data[0] : rec_data[1]) & RECORD_FIELDS;
    end

    assign entries[k] = entry_data;
  end

  // Count, pointers and drops
  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      dropped       <= '0;
    end else begin
      count         <= count + {2'd0, accept[0]} + {2'd0, accept[1]} - {2'd0, pop};
      write_pointer <= write_pointer + {1'b0, accept[0]} + {1'b0, accept[1]};
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      dropped <= dropped + {31'd0, drop[0]} + {31'd0, drop[1]};
    end
  end

  // Hold the drop toggle through a core reset, so that it gives the fabric no edge
  always_ff @(posedge clk) begin
    if (rst_all) begin
      drop_toggle <= 1'b0;
    end else if (!rst && |drop) begin
      drop_toggle <= ~drop_toggle;
    end
  end

  // Output stage
  logic         closing;
  logic [127:0] head;

  assign head = entries[read_pointer];

  // Free the entry when its second beat moves to the port
  assign pop = !(rst || closing) && m_rec_tvalid && m_rec_tready && !m_rec_tlast;

  // A core reset alone waits for the beat on offer and closes a cut record before it takes effect.
  // When all three resets overlap, as at power-up, the stage is cleared at once, because its own state is not yet defined.
  always_ff @(posedge clk) begin
    if (rst_all) begin
      m_rec_tvalid <= 1'b0;
      m_rec_tlast  <= 1'b0;
      closing      <= 1'b0;
    end else if (rst || closing) begin
      if (m_rec_tvalid && !m_rec_tready) begin
        closing <= 1'b1;
      end else if (m_rec_tvalid && !m_rec_tlast) begin
        m_rec_tlast <= 1'b1;
        closing     <= 1'b1;
      end else begin
        m_rec_tvalid <= 1'b0;
        m_rec_tlast  <= 1'b0;
        closing      <= 1'b0;
      end
    end else if (!m_rec_tvalid || m_rec_tready) begin
      if (m_rec_tvalid && !m_rec_tlast) begin
        m_rec_tlast  <= 1'b1;
      end else begin
        m_rec_tvalid <= count != 3'd0;
        m_rec_tlast  <= 1'b0;
      end
    end
  end

  // Load the next beat
  always_ff @(posedge clk) begin
    if (rst || closing) begin
      if (m_rec_tvalid && m_rec_tready && !m_rec_tlast) begin
        m_rec_tdata <= ABORT_BEAT;
      end
    end else if (!m_rec_tvalid || m_rec_tready) begin
      m_rec_tdata <= (m_rec_tvalid && !m_rec_tlast) ? head[127:64] : head[63:0];
    end
  end

endmodule
