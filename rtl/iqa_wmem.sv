// Transform working memory

module iqa_wmem (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   stage,
  input  logic         word_read,
  input  logic         word_write,
  input  logic [9:0]   word_index,
  input  logic         group_read,
  input  logic [7:0]   read_group,
  input  logic         group_write,
  input  logic [7:0]   write_group,
  input  logic [127:0] group_data [4],
  output logic [127:0] read_data  [4],
  output logic [1:0]   read_bank
);

  logic         word_access;
  logic [1:0]   word_bank;
  logic [1:0]   read_rotation;
  logic [1:0]   write_rotation;
  logic [9:0]   read_word     [4];
  logic [9:0]   write_word    [4];

  logic [3:0]   bank_req;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr  [4];
  logic [127:0] bank_wdata [4];

  logic [3:0]   read_valid;
  logic [1:0]   tag_delay [3];
  logic [1:0]   held_bank;

  // Map a word to its bank by the sum of its digits
  function automatic logic [1:0] bank_of(input logic [9:0] word);
    return word[9:8] + word[7:6] + word[5:4] + word[3:2] + word[1:0];
  endfunction

  // Insert digit q of the stage into a group number
  function automatic logic [9:0] group_word(input logic [2:0] stage_number,
                                            input logic [7:0] group,
                                            input logic [1:0] digit);
    case (stage_number)
      3'd0:    return {digit, group};
      3'd1:    return {group[7:6], digit, group[5:0]};
      3'd2:    return {group[7:4], digit, group[3:0]};
      3'd3:    return {group[7:2], digit, group[1:0]};
      default: return {group, digit};
    endcase
  endfunction

  assign word_access    = word_read | word_write;
  assign word_bank      = bank_of(word_index);
  assign read_rotation  = bank_of(group_word(stage, read_group, 2'd0));
  assign write_rotation = bank_of(group_word(stage, write_group, 2'd0));

  // Rotate the four words of a group onto the banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_word[b]  = group_word(stage, read_group, 2'(b) - read_rotation);
      write_word[b] = group_word(stage, write_group, 2'(b) - write_rotation);
    end
  end

  // Select each bank's request
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_req[b]   = (word_access && word_bank == 2'(b)) || group_read || group_write;
      bank_we[b]    = (word_write && word_bank == 2'(b)) || group_write;
      bank_wdata[b] = group_data[b];
      if (word_access) begin
        bank_addr[b] = word_index[7:0];
      end else if (group_write) begin
        bank_addr[b] = write_word[b][7:0];
      end else begin
        bank_addr[b] = read_word[b][7:0];
      end
    end
  end

  iqa_sram_256x128 #(
    .REGISTER_WDATA (1'b0)
  ) u_bank_0 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[0]),
    .we     (bank_we[0]),
    .addr   (bank_addr[0]),
    .wdata  (bank_wdata[0]),
    .rvalid (read_valid[0]),
    .rdata  (read_data[0])
  );

  iqa_sram_256x128 #(
    .REGISTER_WDATA (1'b0)
  ) u_bank_1 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[1]),
    .we     (bank_we[1]),
    .addr   (bank_addr[1]),
    .wdata  (bank_wdata[1]),
    .rvalid (read_valid[1]),
    .rdata  (read_data[1])
  );

  iqa_sram_256x128 #(
    .REGISTER_WDATA (1'b0)
  ) u_bank_2 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[2]),
    .we     (bank_we[2]),
    .addr   (bank_addr[2]),
    .wdata  (bank_wdata[2]),
    .rvalid (read_valid[2]),
    .rdata  (read_data[2])
  );

  iqa_sram_256x128 #(
    .REGISTER_WDATA (1'b0)
  ) u_bank_3 (
    .clk    (clk),
    .rst    (rst),
    .req    (bank_req[3]),
    .we     (bank_we[3]),
    .addr   (bank_addr[3]),
    .wdata  (bank_wdata[3]),
    .rvalid (read_valid[3]),
    .rdata  (read_data[3])
  );

  // Hold the bank of the last read beside its data
  always_ff @(posedge clk) begin
    tag_delay[0] <= word_read ? word_bank : read_rotation;
    tag_delay[1] <= tag_delay[0];
    tag_delay[2] <= tag_delay[1];
    held_bank    <= read_bank;
  end

  assign read_bank = |read_valid ? tag_delay[2] : held_bank;

endmodule
