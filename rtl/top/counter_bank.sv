// Event counter bank

module counter_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               check_rst_n,
  input  logic               test_enable,

  input  logic               lookup,
  input  logic               access,
  input  logic [5:0]         access_index,
  input  logic               write,
  input  logic [31:0]        wdata,
  input  logic [63:0][1:0]   step,
  output logic [31:0]        read_value
);

  // Entry {q, k} is plane q's register k (k = 0 to 6), and entries {0, 7}
  // and {1, 7} are the two block counters. Registers 0 and 1 of a plane hold two
  // 16-bit fields, all others one 32-bit field.
  localparam int LOW_W = 7;

  function automatic logic present(input int entry);
    present = ((entry % 8) != 7) || (entry == 7) || (entry == 15);
  endfunction

  function automatic logic halves(input int entry);
    halves = ((entry % 8) == 0) || ((entry % 8) == 1);
  endfunction

  logic [63:0][31:0]  count;
  logic [63:0][1:0]   pending;
  logic [63:0][1:0]   saturated;

  logic [5:0]         visit;
  logic [5:0]         index;
  logic               captured_visit;
  logic [5:0]         captured_index;
  logic [31:0]        raw;
  logic [1:0]         raw_pending;
  logic [1:0]         raw_saturated;
  logic               raw_halves;
  logic [31:0]        corrected;
  logic [1:0]         field_full;
  logic [31:LOW_W]    high_bus;
  logic [1:0][LOW_W-1:0] wlow;
  logic [1:0][LOW_W-1:0] wlow_plus;
  logic [1:0]         wlow_full;

  // Visit every entry once in 64 cycles, pausing for a register access
  // A low part wraps no sooner than every 128 events, so each carry is taken
  // into the high part before the next one comes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit <= '0;
    end else if (!lookup && !access) begin
      visit <= visit + 6'd1;
    end
  end

  // Capture the entry of a visit or of an access's lookup
  assign index = lookup ? access_index : visit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_visit <= 1'b0;
    end else begin
      captured_visit <= !lookup && !access;
    end
  end

  always_ff @(posedge clk) begin
    captured_index <= index;
    raw <= count[index];
    raw_pending <= pending[index];
    raw_saturated <= saturated[index];
  end

  // Add the pending carries to the captured entry
  assign raw_halves = (captured_index[2:1] == 2'b00);

  always_comb begin
    corrected = raw;
    field_full = 2'b00;
    if (raw_halves) begin
      for (int f = 0; f < 2; f++) begin
        field_full[f] = &raw[16*f+LOW_W +: 16-LOW_W];
        if (raw_saturated[f] || (raw_pending[f] && field_full[f])) begin
          corrected[16*f +: 16] = 16'hFFFF;
        end else if (raw_pending[f]) begin
          corrected[16*f+LOW_W +: 16-LOW_W] = raw[16*f+LOW_W +: 16-LOW_W] + 1'b1;
        end
      end
    end else begin
      field_full[0] = &raw[31:LOW_W];
      if (raw_saturated[0] || (raw_pending[0] && field_full[0])) begin
        corrected = 32'hFFFF_FFFF;
      end else if (raw_pending[0]) begin
        corrected[31:LOW_W] = raw[31:LOW_W] + 1'b1;
      end
    end
  end

  assign read_value = corrected;

  // Share the write value and the carried high parts among the entries
  assign high_bus = !rst_n ? '0 : (write ? wdata[31:LOW_W] : corrected[31:LOW_W]);
  assign wlow[0] = wdata[LOW_W-1:0];
  assign wlow[1] = wdata[16 +: LOW_W];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      wlow_plus[f] = wlow[f] + 1'b1;
      wlow_full[f] = &wlow[f];
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_entry
    if (present(e)) begin : g_present
      localparam int FIELDS = halves(e) ? 2 : 1;
      localparam int FIELD_W = halves(e) ? 16 : 32;

      logic selected;
      logic load;
      logic high_clock;

      assign selected = captured_visit && (captured_index == e[5:0]);
      assign load = write && (access_index == e[5:0]);

      // Load the high parts on a write, a carry or the reset
      clock_gate u_high_gate (
        .clk        (clk),
        .enable     (!rst_n || load || (selected && (raw_pending != 2'b00))),
        .test_enable(test_enable),
        .clk_gated  (high_clock)
      );

      for (genvar f = 0; f < FIELDS; f++) begin : g_field
        localparam int BASE = FIELD_W * f;

        logic [LOW_W-1:0] low;
        logic [FIELD_W-LOW_W-1:0] high;
        logic carry;
        logic full;
        logic serve_carry;
        logic serve_full;

        assign serve_carry = selected && raw_pending[f];
        assign serve_full = serve_carry && field_full[f];

        always_ff @(posedge high_clock) begin
          high <= high_bus[BASE+LOW_W +: FIELD_W-LOW_W];
        end

        // Count in the low part and raise a carry for the shared incrementer
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            low <= '0;
            carry <= 1'b0;
            full <= 1'b0;
          end else if (load) begin
            low <= step[e][f] ? wlow_plus[f] : wlow[f];
            carry <= step[e][f] && wlow_full[f];
            full <= 1'b0;
          end else if (serve_full || full) begin
            low <= '1;
            carry <= 1'b0;
            full <= 1'b1;
          end else begin
            if (step[e][f]) begin
              low <= low + 1'b1;
            end
            carry <= (carry && !serve_carry) || (step[e][f] && (&low));
          end
        end

        assign count[e][BASE +: FIELD_W] = {high, low};
        assign pending[e][f] = carry;
        assign saturated[e][f] = full;

        // Check that a carry is always taken before the next one
        assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || (check_rst_n !== 1'b1))
                         !(carry && !serve_carry && step[e][f] && (&low)));
      end

      if (FIELDS == 1) begin : g_single
        assign pending[e][1] = 1'b0;
        assign saturated[e][1] = 1'b0;
      end
    end else begin : g_absent
      assign count[e] = '0;
      assign pending[e] = 2'b00;
      assign saturated[e] = 2'b00;

      // Leave the steps of absent entries unread
      logic unused_step;
      assign unused_step = ^step[e];
    end
  end

endmodule
