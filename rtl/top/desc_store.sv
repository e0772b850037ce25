// Descriptor store

module desc_store
  import rseq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_rst_n,
  input  logic                          init_busy,
  input  logic [7:0]                    init_row,
  input  logic [21:0]                   deadline_base,

  input  logic                          arb_valid,
  input  logic                          arb_pipe,
  input  logic [SLOT_W-1:0]             arb_slot,

  input  logic [PIPES-1:0]              sweep_request,
  input  logic [PIPES-1:0]              sweep_urgent,
  input  logic [SLOT_W-1:0]             sweep_slot,
  output logic [PIPES-1:0]              sweep_grant,

  output logic [PIPES-1:0]              port_free,
  input  logic [PIPES-1:0]              new_valid,
  input  logic [PIPES-1:0][SLOT_W-1:0]  new_slot,
  input  logic [PIPES-1:0][SEQ_W-1:0]   new_seq,
  input  logic [PIPES-1:0][DEST_W-1:0]  new_dest,
  input  logic [PIPES-1:0][LEN_W-1:0]   new_len,
  input  logic [PIPES-1:0][2:0]         new_plane,

  output logic [PIPES-1:0]              resend_room,
  input  logic                          resend_valid,
  input  logic                          resend_pipe,
  input  logic [PIPES-1:0][SLOT_W-1:0]  resend_slot,
  input  logic [PIPES-1:0][SEQ_W-1:0]   resend_seq,
  input  logic [PIPES-1:0][DEST_W-1:0]  resend_dest,
  input  logic [PIPES-1:0][LEN_W-1:0]   resend_len,
  input  logic [PIPES-1:0][2:0]         resend_plane,

  output logic [PIPES-1:0]              complete_valid,
  output logic [PIPES-1:0][SLOT_W-1:0]  complete_slot,

  output logic [PIPES-1:0][SEQ_W-1:0]   read_seq,
  output logic [PIPES-1:0][DEST_W-1:0]  read_dest,
  output logic [PIPES-1:0][LEN_W-1:0]   read_len,
  output logic [PIPES-1:0][2:0]         read_plane,
  output logic [PIPES-1:0][11:0]        read_deadline
);

  localparam int DESC_W = 64;

  logic [PIPES-1:0]              macro_enable;
  logic [PIPES-1:0]              macro_write;
  logic [PIPES-1:0][SLOT_W-1:0]  macro_addr;
  logic [PIPES-1:0][DESC_W-1:0]  macro_wdata;
  logic [PIPES-1:0][DESC_W-1:0]  macro_rdata;

  logic [PIPES-1:0]              held_valid;
  logic [PIPES-1:0][11:0]        held_deadline;
  logic [PIPES-1:0]              new_taken;
  logic [PIPES-1:0][DESC_W-1:0]  new_row;
  logic [PIPES-1:0][DESC_W-1:0]  held_row;
  logic [PIPES-1:0]              sweep_held;
  logic [21:0]                   resend_base;

  // Compute the deadline unit of a slot
  // The sweep reads slot s in the four cycles from 1024u + 4s of unit u, so
  // the deadline is the first unit whose visit of s lies at or after the
  // cell's reference time plus the timeout.
  function automatic logic [11:0] deadline_of(input logic [21:0] base, input logic [SLOT_W-1:0] slot);
    deadline_of = base[21:10] + {11'd0, (base[9:0] > {slot, 2'b00})};
  endfunction

  // Pack the rows
  for (genvar p = 0; p < PIPES; p++) begin : g_new_row
    assign new_row[p] = {deadline_of(deadline_base, new_slot[p]), new_plane[p], new_len[p], new_dest[p], new_seq[p]};
  end

  // Restart the timeout when the resend reads its last word
  // The rest of the row stays in the resend's context until the row is written.
  assign resend_base = deadline_base + {20'd0, resend_len[resend_pipe][7:6]};

  for (genvar p = 0; p < PIPES; p++) begin : g_held_row
    assign held_row[p] = {held_deadline[p], resend_plane[p], resend_len[p], resend_dest[p], resend_seq[p]};
  end

  // Arbitrate each port: sweep, arbiter read, urgent sweep, resend write, new write, sweep
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      port_free[p] = !init_busy && !(arb_valid && (arb_pipe == p[0])) && !(sweep_request[p] && sweep_urgent[p]) && !held_valid[p];
      resend_room[p] = !held_valid[p] && !(resend_valid && (resend_pipe == p[0]));
      macro_enable[p] = 1'b0;
      macro_write[p] = 1'b0;
      macro_addr[p] = sweep_slot;
      macro_wdata[p] = new_row[p];
      sweep_grant[p] = 1'b0;
      new_taken[p] = 1'b0;
      if (init_busy) begin
        macro_enable[p] = 1'b1;
        macro_write[p] = 1'b1;
        macro_addr[p] = init_row;
        macro_wdata[p] = '0;
      end else if (arb_valid && (arb_pipe == p[0])) begin
        macro_enable[p] = 1'b1;
        macro_addr[p] = arb_slot;
      end else if (sweep_request[p] && sweep_urgent[p]) begin
        macro_enable[p] = 1'b1;
        sweep_grant[p] = 1'b1;
      end else if (held_valid[p]) begin
        macro_enable[p] = 1'b1;
        macro_write[p] = 1'b1;
        macro_addr[p] = resend_slot[p];
        macro_wdata[p] = held_row[p];
      end else if (new_valid[p]) begin
        macro_enable[p] = 1'b1;
        macro_write[p] = 1'b1;
        macro_addr[p] = new_slot[p];
        new_taken[p] = 1'b1;
      end else if (sweep_request[p]) begin
        macro_enable[p] = 1'b1;
        sweep_grant[p] = 1'b1;
      end
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_macro
    sram_256x64 u_macro (
      .clk   (clk),
      .enable(macro_enable[p]),
      .write (macro_write[p]),
      .addr  (macro_addr[p]),
      .wdata (macro_wdata[p]),
      .rdata (macro_rdata[p])
    );

    assign read_seq[p] = macro_rdata[p][31:0];
    assign read_dest[p] = macro_rdata[p][40:32];
    assign read_len[p] = macro_rdata[p][48:41];
    assign read_plane[p] = macro_rdata[p][51:49];
    assign read_deadline[p] = sweep_held[p] ? held_deadline[p] : macro_rdata[p][63:52];

  end

  // Hold a resend row until its port is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      complete_valid <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (resend_valid && (resend_pipe == p[0])) begin
          held_valid[p] <= 1'b1;
        end else if (!init_busy && !(arb_valid && (arb_pipe == p[0])) && !(sweep_request[p] && sweep_urgent[p])) begin
          held_valid[p] <= 1'b0;
        end
      end
      complete_valid <= new_taken;
    end
  end

  // Give the sweep the deadline of a row still held
  // Arbiter reads in every cycle can hold a resend's row past its deadline
  // visit, and the sweep would then read the old deadline and never time the
  // cell out again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_held <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        sweep_held[p] <= sweep_grant[p] && held_valid[p] && (sweep_slot == resend_slot[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (resend_valid && (resend_pipe == p[0])) begin
        held_deadline[p] <= deadline_of(resend_base, resend_slot[p]);
      end
      complete_slot[p] <= new_slot[p];
    end
  end

  // Check a resend row never arrives while one is held
  assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                   resend_valid |-> !held_valid[resend_pipe]);

endmodule
