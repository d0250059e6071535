// Sample FIFO, sample to core

module iqa_async_fifo #(
  parameter int WIDTH     = 34,
  parameter int ADDR_BITS = 4
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,

  input  logic             rclk,
  input  logic             rrst,
  input  logic             rrst_all,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             rd_flush
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  // Write side state
  logic [WIDTH-1:0]   memory [DEPTH];
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray;
  logic               wr_open;
  logic               wr_write;
  logic               wr_request;
  logic               wr_acknowledge;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic               rd_request_sync;

  // Read side state
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic               rd_request;
  logic               rd_release;
  logic               rd_pending;
  logic               rd_start;
  logic               rd_clear;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic               wr_request_sync;
  logic               wr_acknowledge_sync;

  // Bring the read pointer and flush request to the write clock
  iqa_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk (wclk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  iqa_sync u_rd_request_sync (
    .clk (wclk),
    .d   (rd_request),
    .q   (rd_request_sync)
  );

  // Bring the write pointer and flush levels to the read clock
  iqa_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk (rclk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  iqa_sync #(
    .WIDTH (2)
  ) u_wr_flush_sync (
    .clk (rclk),
    .d   ({wr_acknowledge, wr_request}),
    .q   ({wr_acknowledge_sync, wr_request_sync})
  );

  // Write side

  // Report readiness one cycle ahead of wr_open, so that a registered tready can match it
  assign wr_ready = ~wrst & ~wr_request & ~rd_request_sync;

  // Compare against the read pointer with its two top bits inverted
  assign wr_full = (wr_gray == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]});

  // Write only while open and not full
  assign wr_write       = wr_en & wr_open & ~wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  // Track the flush levels
  // The acknowledge echoes the read side's request even in reset, because a reset must not end an exchange early.
  always_ff @(posedge wclk) begin
    wr_open        <= wr_ready;
    wr_request     <= ~rd_request_sync & (wr_request | wrst);
    wr_acknowledge <= rd_request_sync;
  end

  // Advance the write pointer
  // Only the exchange clears it. A clear in reset would change the Gray code under a reader that has not yet seen the flush.
  always_ff @(posedge wclk) begin
    if (rd_request_sync) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_write) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Store the entry
  always_ff @(posedge wclk) begin
    if (wr_write) begin
      memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Read side

  // Start an exchange on a core reset or a write-side request
  assign rd_start = rrst | rd_pending | wr_request_sync;

  // Clear the read pointer only once the write side has stopped looking at it
  assign rd_clear = wr_acknowledge_sync & (rd_request | rd_release);

  // Offer the head entry only outside an exchange
  assign rd_flush       = rrst | rd_request | rd_release | wr_request_sync;
  assign rd_valid       = ~rd_flush & (rd_gray != wr_gray_sync);
  assign rd_data        = memory[rd_binary[ADDR_BITS-1:0]];
  assign rd_binary_next = rd_binary + 1'b1;

  // Run the flush exchange
  // The read side drives every exchange and a write-side reset only asks for one, so two resets at once cannot deadlock.
  // Power-up, with every reset in effect, starts a fresh exchange from a known state, since the exchange flops have no plain reset.
  always_ff @(posedge rclk) begin
    if (rrst_all) begin
      rd_request <= 1'b1;
      rd_release <= 1'b0;
      rd_pending <= 1'b0;
    end else if (rd_release) begin
      // Leave once the acknowledge has fallen, keeping the request low until then
      if (!wr_acknowledge_sync) begin
        rd_request <= rd_start;
        rd_release <= 1'b0;
      end else begin
        rd_request <= 1'b0;
      end

      // Hold a reset that arrives while the acknowledge is still high
      // Its request must wait for the old acknowledge to fall, or it would look answered at once.
      if (rrst) begin
        rd_pending <= 1'b1;
      end else if (!wr_acknowledge_sync) begin
        rd_pending <= 1'b0;
      end
    end else if (rd_request) begin
      // Drop the request once it is answered and the reset is over
      if (!rrst && wr_acknowledge_sync) begin
        rd_request <= 1'b0;
        rd_release <= 1'b1;
        rd_pending <= 1'b0;
      end
    end else begin
      rd_request <= rd_start;
    end
  end

  // Advance the read pointer
  // Only the exchange clears it, for the same reason as the write pointer.
  always_ff @(posedge rclk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
