// RB accumulators

module iqa_acc (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_all,
  input  logic        rb_valid,
  output logic        rb_ready,
  input  logic        rb_stream,
  input  logic [8:0]  rb_index,
  input  logic [34:0] rb_power,
  input  logic        rb_occupied,
  input  logic        rb_pass,
  input  logic        clear,
  output logic        clear_busy,
  output logic        clear_toggle,
  input  logic        rd_req,
  input  logic        rd_stream,
  input  logic [8:0]  rd_rb,
  output logic        rd_ack,
  output logic [63:0] rd_data
);

  // Clear pass
  logic        clearing;
  logic        clear_pending;
  logic        clear_requested;
  logic [7:0]  clear_address;
  logic        clear_write;

  // Update waiting for its macro
  logic        entry_valid;
  logic [1:0]  entry_macro;
  logic [7:0]  entry_address;
  logic [34:0] entry_power;
  logic        entry_occupied;
  logic        entry_issue;

  // Host read waiting for its macro
  logic        read_pending;
  logic [1:0]  read_macro;
  logic [7:0]  read_address;
  logic        read_issue;

  // Read-modify-write in flight, one stage per cycle of the macro read
  logic [2:0]  update_valid;
  logic [1:0]  update_macro   [3];
  logic [7:0]  update_address [3];
  logic [34:0] update_power   [3];
  logic        update_occupied [3];
  logic [2:0]  host_valid;
  logic [1:0]  host_macro [3];

  logic        sum_valid;
  logic [1:0]  sum_macro;
  logic [7:0]  sum_address;
  logic [34:0] sum_power;
  logic        sum_occupied;

  logic        write_valid;
  logic [1:0]  write_macro;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  logic [2:0]  bank_req;
  logic [2:0]  bank_we;
  logic [7:0]  bank_addr  [3];
  logic [63:0] bank_wdata [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  bank_rvalid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] bank_rdata [3];

  logic [63:0] old_word;
  logic [48:0] power_sum;
  logic [16:0] count_sum;

  function automatic logic [48:0] prefix_add(input logic [47:0] a, input logic [47:0] b, input logic carry_in);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    generate_bits    = a & b;
    propagate_bits   = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 48; span = span * 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ~(~propagate_bits << span);
    end
    return {generate_bits[47], a ^ b ^ {generate_bits[46:0], carry_in}};
  endfunction

  // Stream s, RB r lies in macro r mod 3 at word 91*s + r div 3. The
  // quotient is (r * 171) >> 9, exact for every 9-bit r.
  function automatic logic [7:0] word_of(input logic stream, input logic [8:0] rb);
    logic [5:0][17:0] rows;
    logic [1:0][17:0] level_1;
    logic [1:0][17:0] level_2;
    logic [1:0][17:0] level_3;
    logic [1:0][17:0] level_4;
    rows    = {18'(rb), 18'(rb) << 1, 18'(rb) << 3, 18'(rb) << 5, 18'(rb) << 7,
               stream ? 18'(91 * 512) : 18'd0};
    level_1 = carry_save(rows[0], rows[1], rows[2]);
    level_2 = carry_save(rows[3], rows[4], rows[5]);
    level_3 = carry_save(level_1[0], level_1[1], level_2[0]);
    level_4 = carry_save(level_3[0], level_3[1], level_2[1]);
    return 8'(prefix_add(48'(level_4[0]), 48'(level_4[1]), 1'b0) >> 9);
  endfunction

  function automatic logic [35:0] carry_save(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Sum the base-4 digits, since 4 is 1 mod 3
  function automatic logic [1:0] macro_of(input logic [8:0] rb);
    logic [3:0] digits;
    digits = 4'(rb[8]) + 4'(rb[7:6]) + 4'(rb[5:4]) + 4'(rb[3:2]) + 4'(rb[1:0]);
    case (digits)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // Give each macro to a due write first, then a host read, then an update
  assign read_issue  = read_pending && !(write_valid && write_macro == read_macro);
  assign entry_issue = entry_valid && !clearing
                     && !(write_valid && write_macro == entry_macro)
                     && !(read_issue && read_macro == entry_macro);
  assign clear_write = clearing && !read_issue;
  assign rb_ready    = !clearing && (!entry_valid || entry_issue);

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      bank_req[m]   = clear_write
                   || (write_valid && write_macro == 2'(m))
                   || (read_issue && read_macro == 2'(m))
                   || (entry_issue && entry_macro == 2'(m));
      bank_we[m]    = clear_write || (write_valid && write_macro == 2'(m));
      bank_wdata[m] = clear_write ? 64'd0 : write_data;
      if (clear_write) begin
        bank_addr[m] = clear_address;
      end else if (write_valid && write_macro == 2'(m)) begin
        bank_addr[m] = write_address;
      end else if (read_issue && read_macro == 2'(m)) begin
        bank_addr[m] = read_address;
      end else begin
        bank_addr[m] = entry_address;
      end
    end
  end

  iqa_sram_256x64 u_bank_0 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[0]),
    .we     (bank_we[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata[0]),
    .rvalid (bank_rvalid[0]),
    .rdata  (bank_rdata[0])
  );

  iqa_sram_256x64 u_bank_1 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[1]),
    .we     (bank_we[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata[1]),
    .rvalid (bank_rvalid[1]),
    .rdata  (bank_rdata[1])
  );

  iqa_sram_256x64 u_bank_2 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[2]),
    .we     (bank_we[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata[2]),
    .rvalid (bank_rvalid[2]),
    .rdata  (bank_rdata[2])
  );

  // Take an RB and a host read
  always_ff @(posedge clk) begin
    if (rb_valid && rb_ready) begin
      entry_macro    <= macro_of(rb_index);
      entry_address  <= word_of(rb_stream, rb_index);
      entry_power    <= rb_power;
      entry_occupied <= rb_occupied;
    end
    if (rd_req) begin
      read_macro   <= macro_of(rd_rb);
      read_address <= word_of(rd_stream, rd_rb);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (rb_valid && rb_ready) begin
        entry_valid <= 1'b1;
      end else if (entry_issue) begin
        entry_valid <= 1'b0;
      end
      if (rd_req) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= '0;
      host_valid   <= '0;
      sum_valid    <= 1'b0;
      write_valid  <= 1'b0;
      rd_ack       <= 1'b0;
    end else begin
      update_valid <= {update_valid[1:0], entry_issue};
      host_valid   <= {host_valid[1:0], read_issue};
      sum_valid    <= update_valid[2];
      write_valid  <= sum_valid;
      rd_ack       <= host_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    update_macro[0]    <= entry_macro;
    update_address[0]  <= entry_address;
    update_power[0]    <= entry_power;
    update_occupied[0] <= entry_occupied;
    host_macro[0]      <= read_macro;
    for (int i = 1; i < 3; i++) begin
      update_macro[i]    <= update_macro[i-1];
      update_address[i]  <= update_address[i-1];
      update_power[i]    <= update_power[i-1];
      update_occupied[i] <= update_occupied[i-1];
      host_macro[i]      <= host_macro[i-1];
    end
  end

  // Take the stored word in the cycle after the read, so that the macro
  // select and the add fall in separate cycles
  always_ff @(posedge clk) begin
    old_word     <= bank_rdata[update_macro[2]];
    sum_macro    <= update_macro[2];
    sum_address  <= update_address[2];
    sum_power    <= update_power[2];
    sum_occupied <= update_occupied[2];
    if (host_valid[2]) begin
      rd_data <= bank_rdata[host_macro[2]];
    end
  end

  // Add to the stored word, saturating both fields
  assign power_sum = prefix_add(old_word[47:0], 48'(sum_power), 1'b0);
  assign count_sum = {1'b0, old_word[63:48]} + 17'(sum_occupied);

  always_ff @(posedge clk) begin
    write_macro   <= sum_macro;
    write_address <= sum_address;
    write_data    <= {count_sum[16] ? 16'hFFFF : count_sum[15:0],
                      power_sum[48] ? 48'hFFFF_FFFF_FFFF : power_sum[47:0]};
  end

  // Clear after reset and on request, never while an update pass runs.
  // A request during a pass joins it, since no update can land meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing        <= 1'b1;
      clear_busy      <= 1'b1;
      clear_pending   <= 1'b0;
      clear_requested <= 1'b0;
      clear_address   <= '0;
    end else if (clearing) begin
      if (clear) begin
        clear_requested <= 1'b1;
      end
      if (clear_write) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'd255) begin
          clearing        <= 1'b0;
          clear_busy      <= 1'b0;
          clear_requested <= 1'b0;
        end
      end
    end else begin
      if (clear) begin
        clear_pending <= 1'b1;
      end
      if ((clear_pending || clear) && !rb_pass && !entry_valid && update_valid == 3'b000 && !sum_valid && !write_valid) begin
        clearing        <= 1'b1;
        clear_pending   <= 1'b0;
        clear_requested <= 1'b1;
      end
    end
  end

  // Flip the clear toggle at the end of a requested pass
  // It holds through a core reset, so that the reset gives the fabric no edge.
  always_ff @(posedge clk) begin
    if (rst_all) begin
      clear_toggle <= 1'b0;
    end else if (!rst && clearing && clear_write && clear_address == 8'd255 && (clear_requested || clear)) begin
      clear_toggle <= !clear_toggle;
    end
  end

endmodule
