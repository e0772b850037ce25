// Replay store

module replay_store
  import rseq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_rst_n,

  input  logic [PIPES-1:0]              write_valid,
  input  logic [PIPES-1:0][1:0]         write_word,
  input  logic [PIPES-1:0][SLOT_W-1:0]  write_slot,
  input  logic [PIPES-1:0][WORD_W-1:0]  write_data,

  input  logic [PIPES-1:0]              read_valid,
  input  logic [PIPES-1:0][1:0]         read_word,
  input  logic [PIPES-1:0][SLOT_W-1:0]  read_slot,
  output logic [PIPES-1:0][WORD_W-1:0]  read_data
);

  localparam int BANKS = 16;
  localparam int HALF_W = WORD_W / 2;

  logic [BANKS-1:0]              bank_enable;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0]              bank_read;
  logic [BANKS-1:0][SLOT_W-1:0]  bank_addr;
  logic [BANKS-1:0][HALF_W-1:0]  bank_wdata;
  logic [BANKS-1:0][HALF_W-1:0]  bank_rdata;
  logic [PIPES-1:0][3:0]         read_pair_q;

  // Bank 8p + 2k + h holds half h of word k for pipe p
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int PIPE = b / 8;
    localparam int WORD = (b % 8) / 2;
    localparam int HALF = b % 2;

    assign bank_write[b] = write_valid[PIPE] && (write_word[PIPE] == WORD[1:0]);
    assign bank_read[b] = read_valid[PIPE] && (read_word[PIPE] == WORD[1:0]);
    assign bank_enable[b] = bank_write[b] || bank_read[b];
    assign bank_addr[b] = bank_read[b] ? read_slot[PIPE] : write_slot[PIPE];
    assign bank_wdata[b] = write_data[PIPE][HALF*HALF_W +: HALF_W];

    sram_256x256 u_bank (
      .clk   (clk),
      .enable(bank_enable[b]),
      .write (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );

    // Check a bank never takes a read and a write in one cycle
    assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                     !(bank_write[b] && bank_read[b]));
  end

  // Select the bank pair that was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pair_q <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k < 4; k++) begin
          read_pair_q[p][k] <= read_valid[p] && (read_word[p] == k[1:0]);
        end
      end
    end
  end

  // Gate every pair by its read flag, because an idle macro gives X
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      read_data[p] = '0;
      for (int k = 0; k < 4; k++) begin
        read_data[p] = read_data[p] | ({WORD_W{read_pair_q[p][k]}} & {bank_rdata[8*p+2*k+1], bank_rdata[8*p+2*k]});
      end
    end
  end

endmodule
