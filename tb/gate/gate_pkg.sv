// Output watch for the reset benches

package gate_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Clock periods of the main bench
  localparam longint CORE_PERIOD_FS = 914280;
  localparam longint CFG_PERIOD_FS = 4000000;
  localparam longint LANE_PERIOD_FS = 1280000;
  localparam longint SCAN_PERIOD_FS = 10000000;

  // Reset lengths of the main bench, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int LANE_RESET_CYCLES = 4;

  typedef struct {
    bit     control;
    string  qualifier;
    longint first_unknown;
    longint unknown_idle;
    longint qualified;
    longint samples;
  } watch_t;

  watch_t watched[string];

  // An output given a qualifier is data and fails only when unknown while the qualifier is high.
  // Data registers have no reset and are read only with their valid, so an idle X is counted but
  // harmless. Every other output is control and must be known in every sample.
  function automatic void add(string name, string qualifier);
    watched[name].control = qualifier == "";
    watched[name].qualifier = qualifier;
    watched[name].first_unknown = -1;
    watched[name].unknown_idle = 0;
    watched[name].qualified = 0;
    watched[name].samples = 0;
  endfunction

  // Take one sample of an output, with the level of its qualifier for data
  function automatic void sample(string name, bit unknown, bit qualified, longint cycle);
    watched[name].samples++;
    watched[name].qualified += qualified;
    if (!unknown) begin
      return;
    end
    if (watched[name].control || qualified) begin
      if (watched[name].first_unknown < 0) begin
        watched[name].first_unknown = cycle;
      end
    end else begin
      watched[name].unknown_idle++;
    end
  endfunction

  // Pad a name to a column
  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // List every output and return how many failed
  function automatic int report();
    int failed;
    string state;
    failed = 0;
    foreach (watched[name]) begin
      if (watched[name].samples == 0) begin
        state = "FAIL, never sampled";
        failed++;
      end else if (watched[name].first_unknown >= 0) begin
        state = $sformatf("FAIL, unknown at core cycle %0d", watched[name].first_unknown);
        failed++;
      end else if (!watched[name].control) begin
        state = $sformatf("%s high in %0d of %0d samples, unknown in %0d with it low", watched[name].qualifier,
                          watched[name].qualified, watched[name].samples, watched[name].unknown_idle);
      end else begin
        state = "known";
      end
      $display("  %s %s %s", pad(name, 22), pad(watched[name].control ? "control" : "data", 8), state);
    end
    return failed;
  endfunction

endpackage
