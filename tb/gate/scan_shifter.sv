// Scan chain shifter

module scan_shifter #(
  parameter int CHAINS = 10,
  parameter int LIMIT = 4096,
  parameter int MARGIN = 128,
  parameter int WINDOW = 64
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  timeunit 1ns;
  timeprecision 1ps;

  int length[CHAINS];
  bit parity[CHAINS];
  int longest;
  int cycles;
  logic sent[CHAINS][2 * LIMIT];
  logic seen[CHAINS][2 * LIMIT];
  logic [31:0] random_state[CHAINS];

  // Read the chain table traced from the netlist
  task automatic read_table();
    string path;
    int file;
    int count;
    int chain_length;
    int chain_parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain table %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d\n", chain_length, chain_parity);
      if (count != 2) begin
        $fatal(1, "chain table %s ends before chain %0d of %0d", path, chain, CHAINS);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      longest = chain_length > longest ? chain_length : longest;
    end
    if ($fscanf(file, "%d %d\n", chain_length, chain_parity) == 2) begin
      $fatal(1, "chain table %s holds more than the bench's %0d chains", path, CHAINS);
    end
    $fclose(file);
    if (longest + MARGIN > LIMIT) begin
      $fatal(1, "longest chain of %0d flops exceeds the bench limit of %0d", longest, LIMIT - MARGIN);
    end
    cycles = 2 * (longest + MARGIN);
  endtask

  // Draw the next bit of a chain's own xorshift sequence
  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = random_state[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[chain] = state;
    return state[0];
  endfunction

  // Find the delay and polarity at which a window of the random part comes out
  function automatic void measure(int chain, output int delay, output bit inverted);
    int base;
    bit match;
    base = longest + MARGIN;
    delay = -1;
    inverted = 0;
    for (int candidate = 1; base + candidate + WINDOW <= cycles; candidate++) begin
      inverted = seen[chain][base + candidate] ^ sent[chain][base];
      match = 1;
      for (int offset = 0; offset < WINDOW && match; offset++) begin
        if (seen[chain][base + candidate + offset] !== (sent[chain][base + offset] ^ inverted)) begin
          match = 0;
        end
      end
      if (match) begin
        delay = candidate;
        return;
      end
    end
  endfunction

  initial begin
    int delay;
    bit inverted;
    int first_unknown;
    int first_wrong;
    string verdict;
    scan_in = '0;
    done = 0;
    failures = 0;
    wait (start);
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end
    $display("shifting %0d chains for %0d cycles, the longest holding %0d flops", CHAINS, cycles, longest);

    // Flush with 0011, then shift the random part
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < longest + MARGIN) begin
          sent[chain][cycle] = (cycle % 4) >= 2;
        end else begin
          sent[chain][cycle] = next_bit(chain);
        end
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 500 == 499) begin
        $display("  %0d of %0d shift cycles, %0.0f ns", cycle + 1, cycles, $realtime);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_unknown = -1;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle])) begin
          if (first_unknown < 0) begin
            first_unknown = cycle;
          end
        end else if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ parity[chain])) begin
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      measure(chain, delay, inverted);
      if (first_unknown < 0 && first_wrong < 0 && delay == length[chain] && inverted == parity[chain]) begin
        verdict = "pass";
      end else begin
        failures++;
        verdict = "FAIL";
        if (first_unknown >= 0) begin
          verdict = $sformatf("%s, X from cycle %0d", verdict, first_unknown);
        end
        if (first_wrong >= 0) begin
          verdict = $sformatf("%s, wrong bit at cycle %0d", verdict, first_wrong);
        end
      end
      $display("chain %2d: measured %s, expected %0d %s, %s", chain,
               delay < 0 ? "no delay" : $sformatf("%0d %s", delay, inverted ? "inverting" : "non-inverting"),
               length[chain], parity[chain] ? "inverting" : "non-inverting", verdict);
    end
    done = 1;
  end

endmodule
