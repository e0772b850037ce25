// Ingress pipe driver

module tb_ingress (
  input  logic         clk,
  input  int           pipe,
  input  logic         ready,
  output logic         valid,
  output logic         first,
  output logic [511:0] data,
  output logic [8:0]   dest,
  output logic [7:0]   len
);

  timeunit 1ns;
  timeprecision 1ps;

  import rseq_pkg::*;
  import tb_pkg::*;

  int words;
  int word_index;
  int gap_left = 0;
  bit in_packet;
  bit alternate = 0;
  int local_epoch = 0;

  initial begin
    valid = 1'b0;
    first = 1'b0;
    data = '0;
    dest = '0;
    len = '0;
  end

  // Destination of the next packet
  function automatic logic [8:0] pick_dest();
    logic [8:0] value;
    value = 9'(random32());
    case (dest_mode[pipe])
      DEST_ALTERNATE_MACRO: begin
        value[0] = alternate ^ 1'(pipe);
        alternate = ~alternate;
      end
      DEST_ONE_MACRO: value[0] = 1'b0;
      DEST_FEW: value = few_dests[random_range(0, 3)];
      default: ;
    endcase
    return value;
  endfunction

  // Present the first word of a new packet
  function automatic void start_packet();
    int count;
    count = random_range(min_words[pipe], max_words[pipe]);
    words = count;
    word_index = 0;
    in_packet = 1;
    valid <= 1'b1;
    first <= 1'b1;
    data <= random_word();
    dest <= pick_dest();
    len <= 8'((count - 1) * 64 + random_range(0, 63));
  endfunction

  // Present the next word of the open packet
  function automatic void next_word();
    valid <= 1'b1;
    first <= 1'b0;
    data <= random_word();
    dest <= 9'(random32());
    len <= 8'(random32());
  endfunction

  function automatic bit may_start();
    if (offer_mode[pipe] == OFFER_OFF) begin
      return 0;
    end
    if (packet_budget[pipe] == 0) begin
      return 0;
    end
    if (offer_mode[pipe] == OFFER_GAPS && chance(gap_permille[pipe])) begin
      return 0;
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    // A core reset drops the open packet
    if (local_epoch != epoch) begin
      local_epoch = epoch;
      in_packet = 0;
      valid <= 1'b0;
      first <= 1'b0;
    end

    // Report a word taken during a core reset
    if (valid && ready && core_reset_pin) begin
      fail($sformatf("pipe %0d: word taken during a core reset", pipe));
    end else if (valid && ready) begin
      if (first && packet_budget[pipe] > 0) begin
        packet_budget[pipe]--;
      end
      word_index++;
      if (word_index == words) begin
        in_packet = 0;
      end
      gap_left = word_gap[pipe];
      if (window_open) begin
        window_words[pipe]++;
        if (first) begin
          window_packets[pipe]++;
        end
      end
      valid <= 1'b0;
      first <= 1'b0;
    end

    // Hold an offered word until it is taken
    if (!(valid && !ready) || core_reset_pin) begin
      if (in_packet) begin
        if (gap_left > 0) begin
          gap_left--;
          valid <= 1'b0;
        end else if (offer_mode[pipe] == OFFER_GAPS && word_index > 0 && chance(gap_permille[pipe])) begin
          valid <= 1'b0;
        end else if (word_index == 0) begin
          valid <= 1'b1;
        end else begin
          next_word();
        end
      end else if (may_start()) begin
        start_packet();
      end else begin
        valid <= 1'b0;
        first <= 1'b0;
      end
    end
  end

endmodule
