// Radar cube: eight 512x32 banks holding both channels of one sequence.
// A cell index {ramp, bin} selects the bank {channel, parity of the index, ramp[0]}
// and a 9-bit address, so the two operands of a butterfly and the two channels
// of a cell always sit in different banks. Reads return on the slot's own
// operand register two edges after the address is taken, and writes from the
// four write slots or the input port pass one register before the banks.
module rsp_cube (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fine,

  input  logic [3:0]       rd_valid,
  input  logic [3:0]       rd_channel,
  input  logic [3:0][10:0] rd_index,
  output logic [3:0][31:0] rd_data,

  input  logic [3:0]       wr_valid,
  input  logic [3:0]       wr_channel,
  input  logic [3:0][10:0] wr_index,
  input  logic [3:0][31:0] wr_data,

  input  logic             in_valid,
  input  logic [10:0]      in_index,
  input  logic [31:0]      in_data0,
  input  logic [31:0]      in_data1,
  output logic             in_ready
);

  // Cell mapping
  function automatic logic [1:0] bank_of_index(input logic [10:0] index, input logic fine_cube);
    logic parity;
    logic half;
    parity = ^index;
    half = fine_cube ? index[7] : index[5];
    return {parity, half};
  endfunction

  function automatic logic [8:0] address_of_index(input logic [10:0] index, input logic fine_cube);
    return fine_cube ? {index[10:8], index[6:1]} : {index[10:6], index[4:1]};
  endfunction

  logic [3:0][2:0] read_bank;
  logic [3:0][8:0] read_address;
  logic [3:0][2:0] write_bank;
  logic [3:0][8:0] write_address;
  logic [1:0]      input_bank;
  logic [8:0]      input_address;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      read_bank[slot] = {rd_channel[slot], bank_of_index(rd_index[slot], fine)};
      read_address[slot] = address_of_index(rd_index[slot], fine);
      write_bank[slot] = {wr_channel[slot], bank_of_index(wr_index[slot], fine)};
      write_address[slot] = address_of_index(wr_index[slot], fine);
    end
    input_bank = bank_of_index(in_index, fine);
    input_address = address_of_index(in_index, fine);
  end

  // Read crossbar, slots to banks
  logic [7:0][3:0]  read_hit;
  logic [7:0]       bank_rd_en;
  logic [7:0][8:0]  bank_rd_addr;
  logic [7:0][31:0] bank_rd_data;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_rd_addr[bank] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        read_hit[bank][slot] = rd_valid[slot] & (read_bank[slot] == bank[2:0]);
        bank_rd_addr[bank] = bank_rd_addr[bank] | ({9{read_hit[bank][slot]}} & read_address[slot]);
      end
      bank_rd_en[bank] = |read_hit[bank];
    end
  end

  // Write crossbar, slots and input to banks
  logic [3:0]       slot_blocks_input;
  logic             input_write;
  logic [7:0][3:0]  write_hit;
  logic [7:0]       input_hit;
  logic [7:0]       bank_write_next;
  logic [7:0][8:0]  bank_address_next;
  logic [7:0][31:0] bank_data_next;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_blocks_input[slot] = wr_valid[slot] & (write_bank[slot][1:0] == input_bank);
    end
    in_ready = ~|slot_blocks_input;
    input_write = in_valid & in_ready;

    for (int bank = 0; bank < 8; bank++) begin
      input_hit[bank] = input_write & (bank[1:0] == input_bank);
      bank_address_next[bank] = {9{input_hit[bank]}} & input_address;
      bank_data_next[bank] = {32{input_hit[bank]}} & (bank[2] ? in_data1 : in_data0);
      for (int slot = 0; slot < 4; slot++) begin
        write_hit[bank][slot] = wr_valid[slot] & (write_bank[slot] == bank[2:0]);
        bank_address_next[bank] = bank_address_next[bank] | ({9{write_hit[bank][slot]}} & write_address[slot]);
        bank_data_next[bank] = bank_data_next[bank] | ({32{write_hit[bank][slot]}} & wr_data[slot]);
      end
      bank_write_next[bank] = input_hit[bank] | (|write_hit[bank]);
    end
  end

  // Write registers
  logic [7:0]       bank_wr_en;
  logic [7:0][8:0]  bank_wr_addr;
  logic [7:0][31:0] bank_wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= '0;
    end else begin
      bank_wr_en <= bank_write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_write_next[bank]) begin
        bank_wr_addr[bank] <= bank_address_next[bank];
        bank_wr_data[bank] <= bank_data_next[bank];
      end
    end
  end

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rsp_sram_512x32 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .wr_en   (bank_wr_en[bank]),
      .wr_addr (bank_wr_addr[bank]),
      .wr_data (bank_wr_data[bank]),
      .rd_en   (bank_rd_en[bank]),
      .rd_addr (bank_rd_addr[bank]),
      .rd_data (bank_rd_data[bank])
    );
  end

  // Read return, banks to operand registers
  logic [3:0]      return_valid_first;
  logic [3:0]      return_valid_second;
  logic [3:0][2:0] return_bank_first;
  logic [3:0][2:0] return_bank_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_first <= '0;
      return_valid_second <= '0;
    end else begin
      return_valid_first <= rd_valid;
      return_valid_second <= return_valid_first;
    end
  end

  always_ff @(posedge clk) begin
    return_bank_first <= read_bank;
    return_bank_second <= return_bank_first;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (return_valid_second[slot]) begin
        rd_data[slot] <= bank_rd_data[return_bank_second[slot]];
      end
    end
  end

  // Access checks
  for (genvar bank = 0; bank < 8; bank++) begin : g_check
    read_conflict : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(read_hit[bank]));

    write_conflict : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(write_hit[bank]));

    read_write_same_address : assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_rd_en[bank] && bank_wr_en[bank] && bank_rd_addr[bank] == bank_wr_addr[bank]));
  end

endmodule
